// Center-frequency estimator

module cf_estimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        line_start,
    input  logic [15:0] line_nco_freq,
    input  logic        bb_valid,
    input  logic [31:0] bb_data,
    input  logic        bb_first,
    output logic        recip_valid,
    output logic [14:0] recip,
    output logic [7:0]  recip_window
);

    localparam int SUM_WIDTH = 36;

    logic [15:0]                 staged_frequency;
    logic [15:0]                 line_frequency;
    logic [15:0]                 window_frequency;

    logic signed [15:0]          current_i;
    logic signed [15:0]          current_q;
    logic signed [15:0]          previous_i;
    logic signed [15:0]          previous_q;

    logic                        select_active;
    logic [2:0]                  select_step;
    logic                        multiply_active;
    logic [2:0]                  multiply_step;
    logic                        accumulate_active;
    logic [2:0]                  accumulate_step;
    logic                        pair_done;
    logic                        pair_start;
    logic [11:0]                 pair_count;
    logic [2:0]                  pair_phase;
    logic                        pair_closes;
    logic                        closing;

    logic signed [15:0]          operand_a;
    logic [15:0]                 operand_b;
    logic signed [15:0]          factor_word;
    logic signed [8:0]           factor_byte;
    logic signed [24:0]          product;
    logic signed [SUM_WIDTH-1:0] term;
    logic                        block_start;
    logic signed [SUM_WIDTH-1:0] accumulator;
    logic signed [SUM_WIDTH-1:0] accumulated;
    logic signed [SUM_WIDTH-1:0] partial_re;
    logic signed [SUM_WIDTH-1:0] partial_im;
    logic signed [SUM_WIDTH-1:0] block_re;
    logic signed [SUM_WIDTH-1:0] block_im;

    logic                        window_ready;
    logic                        angle_done;
    logic [15:0]                 angle;
    logic signed [19:0]          frequency;
    logic [18:0]                 divisor;

    // Switch the frequency word at the line's first baseband sample, because
    // the previous line's last windows are still being estimated when
    // line_start arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_frequency <= '0;
            line_frequency <= '0;
        end else begin
            if (line_start) begin
                staged_frequency <= line_nco_freq;
            end
            if (bb_valid && bb_first) begin
                line_frequency <= staged_frequency;
            end
        end
    end

    // Keep the last two samples
    always_ff @(posedge clk) begin
        if (bb_valid) begin
            current_i <= bb_data[31:16];
            current_q <= bb_data[15:0];
            previous_i <= current_i;
            previous_q <= current_q;
        end
    end

    // Step through the four products of each pair, low byte then high byte
    // of the second operand. The 16 x 8 multiplier keeps its stage short,
    // and the eight steps still fit between samples.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_active <= 1'b0;
            select_step <= '0;
            multiply_active <= 1'b0;
            multiply_step <= '0;
            accumulate_active <= 1'b0;
            accumulate_step <= '0;
            pair_done <= 1'b0;
        end else begin
            if (pair_start) begin
                select_active <= 1'b1;
                select_step <= '0;
            end else if (select_active) begin
                select_active <= select_step != 3'd7;
                select_step <= select_step + 3'd1;
            end
            multiply_active <= select_active;
            multiply_step <= select_step;
            accumulate_active <= multiply_active;
            accumulate_step <= multiply_step;
            pair_done <= accumulate_active && accumulate_step == 3'd7;
        end
    end

    // Multiply I1 I0, Q1 Q0, Q1 I0, I1 Q0
    assign operand_a = select_step[2:1] == 2'd1 || select_step[2:1] == 2'd2 ? current_q : current_i;
    assign operand_b = select_step[1] ? previous_q : previous_i;

    always_ff @(posedge clk) begin
        factor_word <= operand_a;
        factor_byte <= select_step[0] ? $signed({operand_b[15], operand_b[15:8]}) : $signed({1'b0, operand_b[7:0]});
        product <= factor_word * factor_byte;
    end

    // Number the pairs as they start. The next line's first sample can come
    // before the last pair of a line is through the pipeline, so each pair
    // takes its position, and a closing window its frequency word, at once.
    assign pair_start = bb_valid && !bb_first;
    assign closing = pair_count[2:0] == 3'd6 && pair_count[11:3] != 9'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= '0;
            pair_phase <= '0;
            pair_closes <= 1'b0;
        end else if (bb_valid && bb_first) begin
            pair_count <= '0;
        end else if (pair_start) begin
            pair_count <= pair_count + 12'd1;
            pair_phase <= pair_count[2:0];
            pair_closes <= closing;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_start && closing) begin
            window_frequency <= line_frequency;
            recip_window <= 8'(pair_count[11:3] - 9'd1);
        end
    end

    // Accumulate the pair into the running half-window sums
    assign block_start = pair_phase == 3'd0;
    assign term = accumulate_step[0] ? SUM_WIDTH'(product) <<< 8 : SUM_WIDTH'(product);

    always_comb begin
        accumulator = accumulate_step >= 3'd4 ? partial_im : partial_re;
        if (block_start && (accumulate_step == 3'd0 || accumulate_step == 3'd4)) begin
            accumulator = '0;
        end
        if (accumulate_step >= 3'd6) begin
            accumulated = accumulator - term;
        end else begin
            accumulated = accumulator + term;
        end
    end

    always_ff @(posedge clk) begin
        if (accumulate_active) begin
            if (accumulate_step >= 3'd4) begin
                partial_im <= accumulated;
            end else begin
                partial_re <= accumulated;
            end
        end
    end

    // Close a window after its 15th pair. Pairs 8k to 8k + 7 are kept as the
    // previous block, and pairs 8k + 8 to 8k + 14 are the running sums.
    assign window_ready = pair_done && pair_closes;

    always_ff @(posedge clk) begin
        if (pair_done && pair_phase == 3'd7) begin
            block_re <= partial_re;
            block_im <= partial_im;
        end
    end

    // Take the angle of the autocorrelation
    cf_estimator_angle #(
        .WIDTH(SUM_WIDTH)
    ) u_angle (
        .clk   (clk),
        .rst_n (rst_n),
        .start (window_ready),
        .x_in  (block_re + partial_re),
        .y_in  (block_im + partial_im),
        .done  (angle_done),
        .angle (angle)
    );

    // Limit the center frequency below and divide
    assign frequency = 20'($signed(angle)) + 20'({window_frequency, 2'b00});
    assign divisor = frequency < 20'sd1024 ? 19'd1024 : frequency[18:0];

    cf_estimator_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (angle_done),
        .divisor  (divisor),
        .done     (recip_valid),
        .quotient (recip)
    );

endmodule
