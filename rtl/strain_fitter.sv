// Strain fitter and fixed-latency result release

module strain_fitter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        window_close,
    input  logic        line_end,
    input  logic [8:0]  line_window_count,
    input  logic        result_valid,
    input  logic [15:0] result_displacement,
    input  logic [7:0]  result_quality,
    input  logic        result_spare,
    input  logic        result_first,
    input  logic [7:0]  result_window,
    output logic        res_valid,
    output logic        res_first,
    output logic [15:0] res_displacement,
    output logic [15:0] res_strain,
    output logic [7:0]  res_quality,
    output logic        res_spare
);

    // Cycles from window_close to res_valid, and from the fit start to res_valid
    localparam int RESULT_DELAY = 639;
    localparam int FIT_CYCLES = 29;

    // Match one cycle early because the fit start is registered
    localparam logic [9:0] START_OFFSET = 10'(RESULT_DELAY - FIT_CYCLES - 1);

    localparam int HISTORY_DEPTH = 10;
    localparam int RELEASE_DEPTH = 8;
    localparam int LINE_DEPTH = 4;
    localparam int RECORD_WIDTH = 26;

    localparam logic [4:0] STEP_RANGE = 5'd1;
    localparam logic [4:0] STEP_ABS = 5'd11;
    localparam logic [4:0] STEP_DIVIDE = 5'd12;
    localparam logic [4:0] STEP_LAST = 5'(FIT_CYCLES - 1);

    logic [9:0]              cycle_count;

    // Each word is written from its own gated clock
    /* verilator lint_off MULTIDRIVEN */
    logic [9:0]              release_time [RELEASE_DEPTH];
    /* verilator lint_on MULTIDRIVEN */
    logic [2:0]              release_write;
    logic [2:0]              release_read;
    logic [3:0]              release_count;

    /* verilator lint_off MULTIDRIVEN */
    logic [8:0]              line_count [LINE_DEPTH];
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0]              line_write;
    logic [1:0]              line_read;
    logic [2:0]              line_fill;
    logic                    line_push;
    logic                    line_pop;
    logic                    line_known;
    logic [8:0]              line_head;

    logic                    history_clk;
    logic [RECORD_WIDTH-1:0] history [HISTORY_DEPTH];
    logic [RECORD_WIDTH-1:0] result_record;
    logic [2:0]              backlog;
    logic [3:0]              read_index;
    logic [RECORD_WIDTH-1:0] read_record;

    logic                    release_due;
    logic                    fit_start;
    logic                    fit_busy;
    logic [4:0]              fit_step;
    logic [3:0]              fit_age;
    logic [7:0]              fit_window;
    logic [7:0]              window_next;
    logic                    range_step;
    logic [8:0]              windows_after;
    logic [1:0]              back_next;
    logic [1:0]              forward_next;
    logic [1:0]              fit_back;
    logic [1:0]              fit_forward;
    logic [2:0]              fit_size;
    logic [2:0]              triangle_forward;
    logic [2:0]              triangle_back;
    logic signed [3:0]       fit_sum_u;
    logic [7:0]              fit_den;
    logic                    target_clk;
    logic                    range_clk;
    logic                    numerator_clk;
    logic                    magnitude_clk;
    logic                    divide_clk;

    logic                    hold_first;
    logic [15:0]             hold_displacement;
    logic [7:0]              hold_quality;
    logic                    hold_spare;

    logic signed [2:0]       offset_u;
    logic                    offset_used;
    logic signed [5:0]       size_wide;
    logic signed [5:0]       offset_wide;
    logic signed [5:0]       sum_wide;
    logic signed [5:0]       coefficient_next;
    logic signed [5:0]       coefficient;
    logic signed [15:0]      operand;
    logic signed [21:0]      product;
    logic signed [23:0]      numerator;
    logic                    negative;
    logic [23:0]             magnitude;
    logic                    overflow;
    logic [7:0]              remainder;
    logic [14:0]             dividend;
    logic [14:0]             quotient;
    logic [8:0]              trial;
    logic [15:0]             strain;

    // Count cycles for release times
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 10'd1;
        end
    end

    // Queue the fit start time of every closed window
    assign release_due = release_count != 4'd0 && release_time[release_read] == cycle_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_write <= '0;
            release_read <= '0;
            release_count <= '0;
        end else begin
            if (window_close) begin
                release_write <= release_write + 3'd1;
            end
            if (fit_start) begin
                release_read <= release_read + 3'd1;
            end
            release_count <= release_count + 4'(window_close) - 4'(fit_start);
        end
    end

    // Gate each word by its write. The concatenation keeps synthesis from
    // inferring a memory, which cannot take a clock for each word.
    for (genvar w = 0; w < RELEASE_DEPTH; w++) begin : g_release
        logic release_clk;

        clock_gate u_release_gate (
            .clk      (clk),
            .enable   (window_close && release_write == 3'(w)),
            .test_mode(test_mode),
            .gated_clk(release_clk)
        );

        always_ff @(posedge release_clk) begin
            {release_time[w]} <= cycle_count + START_OFFSET;
        end
    end

    // Queue the window count of every ended line that has windows
    assign line_push = line_end && line_window_count != 9'd0;
    assign line_known = line_fill != 3'd0;
    assign line_head = line_count[line_read];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_write <= '0;
            line_read <= '0;
            line_fill <= '0;
        end else begin
            if (line_push) begin
                line_write <= line_write + 2'd1;
            end
            if (line_pop) begin
                line_read <= line_read + 2'd1;
            end
            line_fill <= line_fill + 3'(line_push) - 3'(line_pop);
        end
    end

    // Gate each word by its write, as for the release times
    for (genvar w = 0; w < LINE_DEPTH; w++) begin : g_line
        logic line_clk;

        clock_gate u_line_gate (
            .clk      (clk),
            .enable   (line_push && line_write == 2'(w)),
            .test_mode(test_mode),
            .gated_clk(line_clk)
        );

        always_ff @(posedge line_clk) begin
            {line_count[w]} <= line_window_count;
        end
    end

    // Shift each result record into the gated history
    clock_gate u_history_gate (
        .clk      (clk),
        .enable   (result_valid),
        .test_mode(test_mode),
        .gated_clk(history_clk)
    );

    assign result_record = {result_spare, result_quality, result_displacement, result_first};

    always_ff @(posedge history_clk) begin
        history[0] <= result_record;
        for (int i = 1; i < HISTORY_DEPTH; i++) begin
            history[i] <= history[i-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backlog <= '0;
        end else begin
            backlog <= backlog + 3'(result_valid) - 3'(fit_start);
        end
    end

    // Read the target record at the start, then its neighbours by age
    assign offset_u = 3'(fit_step - 5'd5);
    assign read_index = fit_busy ? fit_age - 4'(offset_u) : 4'(backlog) - 4'd1;

    always_comb begin
        read_record = '0;
        for (int i = 0; i < HISTORY_DEPTH; i++) begin
            if (read_index == 4'(i)) begin
                read_record = history[i];
            end
        end
    end

    // Find the windows of the line around the target
    assign window_next = read_record[0] ? 8'd0 : fit_window + 8'd1;
    assign range_step = fit_busy && fit_step == STEP_RANGE;
    assign windows_after = line_head - 9'd1 - {1'b0, fit_window};
    assign back_next = fit_window > 8'd3 ? 2'd3 : fit_window[1:0];
    assign forward_next = !line_known || windows_after > 9'd3 ? 2'd3 : windows_after[1:0];
    assign line_pop = range_step && line_known && windows_after == 9'd0;

    // Sum u over the range as f(f+1)/2 - b(b+1)/2
    assign triangle_forward = 3'(({2'b0, forward_next} * ({2'b0, forward_next} + 4'd1)) >> 1);
    assign triangle_back = 3'(({2'b0, back_next} * ({2'b0, back_next} + 4'd1)) >> 1);

    // Step the fit from the start to the release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_start <= 1'b0;
            fit_busy <= 1'b0;
            fit_step <= '0;
        end else begin
            fit_start <= release_due;
            if (fit_start) begin
                fit_busy <= 1'b1;
                fit_step <= 5'd1;
            end else if (fit_step == STEP_LAST) begin
                fit_busy <= 1'b0;
                fit_step <= '0;
            end else if (fit_busy) begin
                fit_step <= fit_step + 5'd1;
            end
        end
    end

    // Hold the target record and its window
    clock_gate u_target_gate (
        .clk      (clk),
        .enable   (fit_start),
        .test_mode(test_mode),
        .gated_clk(target_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_window <= '0;
        end else begin
            fit_window <= window_next;
        end
    end

    always_ff @(posedge target_clk) begin
        hold_first <= read_record[0];
        hold_displacement <= read_record[16:1];
        hold_quality <= read_record[24:17];
        hold_spare <= read_record[25];
    end

    // Set up the range, size and denominator of the fit
    clock_gate u_range_gate (
        .clk      (clk),
        .enable   (range_step),
        .test_mode(test_mode),
        .gated_clk(range_clk)
    );

    always_ff @(posedge range_clk) begin
        fit_back <= back_next;
        fit_forward <= forward_next;
        fit_size <= 3'(back_next) + 3'(forward_next) + 3'd1;
        fit_sum_u <= $signed({1'b0, triangle_forward}) - $signed({1'b0, triangle_back});
    end

    always_ff @(posedge clk) begin
        if (fit_start) begin
            fit_age <= 4'(backlog) - 4'd1 + 4'(result_valid);
        end else begin
            fit_age <= fit_age + 4'(result_valid);
        end
    end

    // Divide by 1 for a single window, whose numerator is always 0
    always_ff @(posedge range_clk) begin
        case (3'(back_next) + 3'(forward_next))
            3'd1: fit_den <= 8'd1;
            3'd2: fit_den <= 8'd6;
            3'd3: fit_den <= 8'd20;
            3'd4: fit_den <= 8'd50;
            3'd5: fit_den <= 8'd105;
            3'd6: fit_den <= 8'd196;
            default: fit_den <= 8'd1;
        endcase
    end

    // Load the weight n*u - Sx and the displacement of each window
    assign offset_used = fit_busy
                      && fit_step >= 5'd2
                      && fit_step <= 5'd8
                      && offset_u >= -$signed({1'b0, fit_back})
                      && offset_u <= $signed({1'b0, fit_forward});
    assign size_wide = {3'b000, fit_size};
    assign offset_wide = {{3{offset_u[2]}}, offset_u};
    assign sum_wide = {{2{fit_sum_u[3]}}, fit_sum_u};
    assign coefficient_next = size_wide * offset_wide - sum_wide;

    always_ff @(posedge clk) begin
        if (offset_used) begin
            coefficient <= coefficient_next;
            operand <= $signed(read_record[16:1]);
        end else begin
            coefficient <= '0;
            operand <= '0;
        end
    end

    // Multiply, then accumulate the numerator
    always_ff @(posedge clk) begin
        product <= coefficient * operand;
    end

    clock_gate u_numerator_gate (
        .clk      (clk),
        .enable   (fit_start || (fit_step >= 5'd4 && fit_step <= 5'd10)),
        .test_mode(test_mode),
        .gated_clk(numerator_clk)
    );

    always_ff @(posedge numerator_clk) begin
        if (fit_start) begin
            numerator <= '0;
        end else if (fit_step >= 5'd4 && fit_step <= 5'd10) begin
            numerator <= numerator + 24'(product);
        end
    end

    // Take the magnitude and check for saturation
    clock_gate u_magnitude_gate (
        .clk      (clk),
        .enable   (fit_step == STEP_ABS),
        .test_mode(test_mode),
        .gated_clk(magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        negative <= numerator[23];
        magnitude <= numerator[23] ? -numerator : numerator;
    end

    // Divide 8 |num| by den, one quotient bit per cycle
    assign trial = {remainder, dividend[14]};

    clock_gate u_divide_gate (
        .clk      (clk),
        .enable   (fit_step >= STEP_DIVIDE && fit_step < STEP_LAST),
        .test_mode(test_mode),
        .gated_clk(divide_clk)
    );

    always_ff @(posedge divide_clk) begin
        if (fit_step == STEP_DIVIDE) begin
            overflow <= magnitude[23:12] >= {4'd0, fit_den};
            remainder <= magnitude[19:12];
            dividend <= {magnitude[11:0], 3'b000};
        end else if (fit_step > STEP_DIVIDE && fit_step < STEP_LAST) begin
            dividend <= {dividend[13:0], 1'b0};
            if (trial >= {1'b0, fit_den}) begin
                remainder <= 8'(trial - {1'b0, fit_den});
                quotient <= {quotient[13:0], 1'b1};
            end else begin
                remainder <= trial[7:0];
                quotient <= {quotient[13:0], 1'b0};
            end
        end
    end

    // Apply the sign and saturate
    always_comb begin
        if (overflow) begin
            strain = negative ? 16'h8000 : 16'h7FFF;
        end else if (negative) begin
            strain = -{1'b0, quotient};
        end else begin
            strain = {1'b0, quotient};
        end
    end

    // Register the outputs, zero outside the release cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_first <= 1'b0;
            res_displacement <= '0;
            res_strain <= '0;
            res_quality <= '0;
            res_spare <= 1'b0;
        end else if (fit_step == STEP_LAST) begin
            res_valid <= 1'b1;
            res_first <= hold_first;
            res_displacement <= hold_displacement;
            res_strain <= strain;
            res_quality <= hold_quality;
            res_spare <= hold_spare;
        end else begin
            res_valid <= 1'b0;
            res_first <= 1'b0;
            res_displacement <= '0;
            res_strain <= '0;
            res_quality <= '0;
            res_spare <= 1'b0;
        end
    end

    // Check result arrival and queue room out of reset
    always @(posedge clk) begin
        if (rst_n) begin
            if (fit_start) begin
                target_present: assert (backlog != 3'd0);
                single_fit: assert (!fit_busy);
            end
            if (range_step) begin
                neighbours_present: assert (fit_age >= 4'(forward_next));
            end
            if (result_valid) begin
                window_order: assert (result_first == (result_window == 8'd0));
                backlog_room: assert (backlog != 3'd7 || fit_start);
            end
            if (window_close) begin
                release_room: assert (release_count != 4'(RELEASE_DEPTH));
            end
            if (line_push) begin
                line_room: assert (line_fill != 3'(LINE_DEPTH) || line_pop);
            end
            if (offset_used) begin
                history_reach: assert (read_index < 4'(HISTORY_DEPTH));
            end
        end
    end

endmodule
