// Center-frequency estimator

module cf_estimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        line_start,
    input  logic [15:0] line_nco_freq,
    input  logic        bb_valid,
    input  logic [31:0] bb_data,
    input  logic        bb_first,
    output logic        recip_valid,
    output logic [14:0] recip,
    output logic [7:0]  recip_window,
    output logic [35:0] energy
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
    logic [3:0]                  select_step;
    logic                        select_first;
    logic                        multiply_active;
    logic [3:0]                  multiply_step;
    logic                        multiply_first;
    logic                        accumulate_active;
    logic [3:0]                  accumulate_step;
    logic                        accumulate_first;
    logic                        pair_start;
    logic                        first_start;
    logic                        pair_last_step;
    logic [11:0]                 pair_count;
    logic [2:0]                  pair_phase;
    logic                        pair_closes;
    logic                        closing;

    logic signed [15:0]          operand_a;
    logic signed [16:0]          addend_a;
    logic signed [16:0]          addend_b;
    logic                        operand_subtract;
    logic signed [16:0]          operand_b;
    logic signed [15:0]          factor_word;
    logic signed [8:0]           factor_byte;
    logic signed [24:0]          product;

    logic [2:0]                  product_index;
    logic signed [SUM_WIDTH-1:0] term;
    logic                        block_start;
    logic                        energy_start;
    logic                        to_energy;
    logic                        to_re;
    logic                        to_im;
    logic                        term_shifted;
    logic                        subtract_a;
    logic                        subtract_b;
    logic                        clear_a;
    logic                        clear_b;
    logic signed [SUM_WIDTH-1:0] addend_term_a;
    logic signed [SUM_WIDTH-1:0] addend_term_b;
    logic signed [SUM_WIDTH-1:0] base_a;
    logic signed [SUM_WIDTH-1:0] base_b;
    logic signed [SUM_WIDTH-1:0] accumulated_a;
    logic signed [SUM_WIDTH-1:0] accumulated_b;
    logic signed [SUM_WIDTH-1:0] partial_re;
    logic signed [SUM_WIDTH-1:0] partial_im;
    logic signed [SUM_WIDTH-1:0] partial_energy;
    logic signed [SUM_WIDTH-1:0] block_re;
    logic signed [SUM_WIDTH-1:0] block_im;
    logic [34:0]                 block_energy;
    logic signed [SUM_WIDTH-1:0] window_re;
    logic signed [SUM_WIDTH-1:0] window_im;
    logic                        block_ready;
    logic                        energy_block_ready;
    logic                        energy_pending;

    logic                        window_ready;
    logic                        angle_done;
    logic [15:0]                 angle;
    logic signed [19:0]          frequency;
    logic [18:0]                 divisor;

    logic                        staged_frequency_clk;
    logic                        line_frequency_clk;
    logic                        sample_clk;
    logic                        pair_clk;
    logic                        window_frequency_clk;
    logic                        partial_energy_clk;
    logic                        partial_re_clk;
    logic                        partial_im_clk;
    logic                        block_clk;
    logic                        block_energy_clk;
    logic                        energy_clk;

    // Switch the frequency word at the line's first baseband sample, because
    // the previous line's last windows are still being estimated when
    // line_start arrives. The gates of these reset registers also open while
    // rst_n is low, so that a simulation that starts inside the reset still
    // loads the reset values on a clock edge.
    clock_gate u_staged_frequency_gate (
        .clk      (clk),
        .enable   (line_start || !rst_n),
        .test_mode(test_mode),
        .gated_clk(staged_frequency_clk)
    );

    clock_gate u_line_frequency_gate (
        .clk      (clk),
        .enable   ((bb_valid && bb_first) || !rst_n),
        .test_mode(test_mode),
        .gated_clk(line_frequency_clk)
    );

    always_ff @(posedge staged_frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_frequency <= '0;
        end else begin
            staged_frequency <= line_nco_freq;
        end
    end

    always_ff @(posedge line_frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_frequency <= '0;
        end else begin
            line_frequency <= staged_frequency;
        end
    end

    // Keep the last two samples
    clock_gate u_sample_gate (
        .clk      (clk),
        .enable   (bb_valid),
        .test_mode(test_mode),
        .gated_clk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        current_i <= bb_data[31:16];
        current_q <= bb_data[15:0];
        previous_i <= current_i;
        previous_q <= current_q;
    end

    // Step through three products of each pair and the two squares of the
    // newer sample, low byte then high byte of the second operand. The pair
    // is (I0, Q0) then (I1, Q1), and with k1 = I0 (I1 + Q1), k2 = I1 (I0 + Q0)
    // and k3 = Q1 (I0 - Q0) the sums take Are = k1 - k3 and Aim = k1 - k2.
    // A line's first sample runs the two squares alone, from step 6. It can
    // arrive 10 cycles after the previous line's last sample, which the ten
    // steps of a pair leave free.
    assign pair_start = bb_valid && !bb_first;
    assign first_start = bb_valid && bb_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_active <= 1'b0;
            select_step <= '0;
            select_first <= 1'b0;
            multiply_active <= 1'b0;
            multiply_step <= '0;
            multiply_first <= 1'b0;
            accumulate_active <= 1'b0;
            accumulate_step <= '0;
            accumulate_first <= 1'b0;
        end else begin
            if (pair_start) begin
                select_active <= 1'b1;
                select_step <= 4'd0;
                select_first <= 1'b0;
            end else if (first_start) begin
                select_active <= 1'b1;
                select_step <= 4'd6;
                select_first <= 1'b1;
            end else if (select_active) begin
                select_active <= select_step != 4'd9;
                select_step <= select_step + 4'd1;
            end
            multiply_active <= select_active;
            multiply_step <= select_step;
            multiply_first <= select_first;
            accumulate_active <= multiply_active;
            accumulate_step <= multiply_step;
            accumulate_first <= multiply_first;
        end
    end

    // Select the word and the pre-added split operand of each product
    always_comb begin
        operand_a = current_i;
        addend_a = 17'(current_i);
        addend_b = 17'(current_q);
        operand_subtract = 1'b0;
        case (select_step[3:1])
            3'd0: begin
                operand_a = previous_i;
            end
            3'd1: begin
                addend_a = 17'(previous_i);
                addend_b = 17'(previous_q);
            end
            3'd2: begin
                operand_a = current_q;
                addend_a = 17'(previous_i);
                addend_b = 17'(previous_q);
                operand_subtract = 1'b1;
            end
            3'd3: begin
                addend_b = 17'sd0;
            end
            default: begin
                operand_a = current_q;
                addend_a = 17'(current_q);
                addend_b = 17'sd0;
            end
        endcase
    end

    assign operand_b = operand_subtract ? addend_a - addend_b : addend_a + addend_b;

    always_ff @(posedge clk) begin
        factor_word <= operand_a;
        factor_byte <= select_step[0] ? operand_b[16:8] : $signed({1'b0, operand_b[7:0]});
        product <= factor_word * factor_byte;
    end

    // Number the pairs as they start. The next line's first sample can come
    // before the last pair of a line is through the pipeline, so each pair
    // takes its position, and a closing window its frequency word, at once.
    assign closing = pair_count[2:0] == 3'd6 && pair_count[11:3] != 9'd0;

    clock_gate u_pair_gate (
        .clk      (clk),
        .enable   (bb_valid || !rst_n),
        .test_mode(test_mode),
        .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= '0;
            pair_phase <= '0;
            pair_closes <= 1'b0;
        end else if (first_start) begin
            pair_count <= '0;
        end else begin
            pair_count <= pair_count + 12'd1;
            pair_phase <= pair_count[2:0];
            pair_closes <= closing;
        end
    end

    clock_gate u_window_frequency_gate (
        .clk      (clk),
        .enable   (pair_start && closing),
        .test_mode(test_mode),
        .gated_clk(window_frequency_clk)
    );

    always_ff @(posedge window_frequency_clk) begin
        window_frequency <= line_frequency;
        recip_window <= 8'(pair_count[11:3] - 9'd1);
    end

    // Accumulate into the running half-window sums. Adder a takes k1 and k3
    // into Are and the squares into the energy, adder b takes k1 and k2 into
    // Aim. The pair's position is taken at its last step, because the next
    // pair can start in the same cycle.

    // Decode the accumulate controls a cycle early from the multiply step,
    // so that the 36-bit adders see flops instead of a decoder. The pair
    // position read at steps 0 and 6 is still that of the pair, because the
    // next pair starts at select step 9 at the earliest.
    assign product_index = multiply_step[3:1];
    assign block_start = pair_phase == 3'd0 && multiply_step == 4'd0;
    assign energy_start = (pair_phase == 3'd7 || multiply_first) && multiply_step == 4'd6;

    always_ff @(posedge clk) begin
        to_energy <= product_index >= 3'd3;
        to_re <= product_index == 3'd0 || product_index == 3'd2;
        to_im <= product_index == 3'd0 || product_index == 3'd1;
        term_shifted <= multiply_step[0];
        subtract_a <= product_index == 3'd2;
        subtract_b <= product_index == 3'd1;
        clear_a <= block_start || energy_start;
        clear_b <= block_start;
    end

    // Subtract by inverting the term and carrying in one
    assign term = term_shifted ? SUM_WIDTH'(product) <<< 8 : SUM_WIDTH'(product);
    assign addend_term_a = term ^ {SUM_WIDTH{subtract_a}};
    assign addend_term_b = term ^ {SUM_WIDTH{subtract_b}};

    always_comb begin
        base_a = to_energy ? partial_energy : partial_re;
        if (clear_a) begin
            base_a = '0;
        end
        base_b = clear_b ? '0 : partial_im;
        accumulated_a = base_a + addend_term_a + SUM_WIDTH'(subtract_a);
        accumulated_b = base_b + addend_term_b + SUM_WIDTH'(subtract_b);
    end

    clock_gate u_partial_energy_gate (
        .clk      (clk),
        .enable   (accumulate_active && to_energy),
        .test_mode(test_mode),
        .gated_clk(partial_energy_clk)
    );

    clock_gate u_partial_re_gate (
        .clk      (clk),
        .enable   (accumulate_active && to_re),
        .test_mode(test_mode),
        .gated_clk(partial_re_clk)
    );

    clock_gate u_partial_im_gate (
        .clk      (clk),
        .enable   (accumulate_active && to_im),
        .test_mode(test_mode),
        .gated_clk(partial_im_clk)
    );

    always_ff @(posedge partial_energy_clk) begin
        partial_energy <= accumulated_a;
    end

    always_ff @(posedge partial_re_clk) begin
        partial_re <= accumulated_a;
    end

    always_ff @(posedge partial_im_clk) begin
        partial_im <= accumulated_b;
    end

    assign pair_last_step = accumulate_active && accumulate_step == 4'd9 && !accumulate_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_ready <= 1'b0;
            block_ready <= 1'b0;
            energy_block_ready <= 1'b0;
        end else begin
            window_ready <= pair_last_step && pair_closes;
            block_ready <= pair_last_step && pair_phase == 3'd7;
            energy_block_ready <= pair_last_step && pair_phase == 3'd6;
        end
    end

    // Close a window after its 15th pair. Pairs 8k to 8k + 7 are kept as the
    // previous block, and pairs 8k + 8 to 8k + 14 are the running sums. The
    // energy blocks hold samples 8k to 8k + 7 and 8k + 8 to 8k + 15.
    clock_gate u_block_gate (
        .clk      (clk),
        .enable   (block_ready),
        .test_mode(test_mode),
        .gated_clk(block_clk)
    );

    clock_gate u_block_energy_gate (
        .clk      (clk),
        .enable   (energy_block_ready),
        .test_mode(test_mode),
        .gated_clk(block_energy_clk)
    );

    clock_gate u_energy_gate (
        .clk      (clk),
        .enable   (window_ready),
        .test_mode(test_mode),
        .gated_clk(energy_clk)
    );

    always_ff @(posedge block_clk) begin
        block_re <= partial_re;
        block_im <= partial_im;
    end

    always_ff @(posedge block_energy_clk) begin
        block_energy <= partial_energy[34:0];
    end

    always_ff @(posedge energy_clk) begin
        energy <= 36'(block_energy) + 36'(partial_energy[34:0]);
    end

    // Add the two halves of the window a cycle ahead of the angle unit. At
    // the pair's last step both halves are final, and neither changes before
    // window_ready, so the registered sum is the window's.
    always_ff @(posedge clk) begin
        window_re <= block_re + partial_re;
        window_im <= block_im + partial_im;
    end

    // Take the angle of the autocorrelation
    cf_estimator_angle #(
        .WIDTH(SUM_WIDTH)
    ) u_angle (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .start    (window_ready),
        .x_in     (window_re),
        .y_in     (window_im),
        .done     (angle_done),
        .angle    (angle)
    );

    // Limit the center frequency below and divide
    assign frequency = 20'($signed(angle)) + 20'({window_frequency, 2'b00});
    assign divisor = frequency < 20'sd1024 ? 19'd1024 : frequency[18:0];

    cf_estimator_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .start    (angle_done),
        .divisor  (divisor),
        .done     (recip_valid),
        .quotient (recip)
    );

    // Track the energy that waits for its reciprocal
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_pending <= 1'b0;
        end else if (window_ready) begin
            energy_pending <= 1'b1;
        end else if (recip_valid) begin
            energy_pending <= 1'b0;
        end
    end

    // Check that sequences do not overlap and that the energy leaves with
    // the reciprocal of its own window
    always_ff @(posedge clk) begin
        if (pair_start || first_start) begin
            multiplier_free: assert (!select_active || select_step == 4'd9);
        end
        if (window_ready) begin
            energy_taken: assert (!energy_pending);
        end
        if (recip_valid) begin
            energy_matches_window: assert (energy_pending);
        end
    end

endmodule
