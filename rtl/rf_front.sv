// RF input and line control

module rf_front (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        rf_valid,
    input  logic [15:0] rf_data,
    input  logic        rf_first,
    input  logic        shadow_valid,
    input  logic        cfg_enable,
    input  logic [15:0] cfg_nco_freq,
    input  logic [7:0]  cfg_line_windows_m1,
    input  logic [7:0]  cfg_quality_threshold,
    input  logic [15:0] cfg_alias_threshold,
    input  logic        cfg_update,
    output logic        smp_valid,
    output logic [15:0] smp_data,
    output logic        smp_first,
    output logic        fe_load,
    output logic        line_start,
    output logic        line_skip,
    output logic [7:0]  line_windows_m1,
    output logic [7:0]  line_quality_threshold,
    output logic [15:0] line_alias_threshold,
    output logic [15:0] line_nco_freq,
    output logic        window_close,
    output logic        line_end,
    output logic [8:0]  line_window_count,
    output logic        rate_error,
    output logic        lane_idle
);

    logic        input_valid;
    logic [15:0] input_data;
    logic        input_first;

    logic        active;
    logic [13:0] sample_count;
    logic [1:0]  elapsed;

    logic        start;
    logic        processed;
    logic        on_time;
    logic        accept;
    logic        line_break;
    logic        window_end;
    logic        last_sample;
    logic [8:0]  group;
    logic [8:0]  windows;
    logic [8:0]  broken_count;

    logic        count_clk;
    logic        settings_clk;

    // Register the port inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_valid <= rf_valid;
            input_first <= rf_first;
        end
    end

    always_ff @(posedge clk) begin
        input_data <= rf_data;
    end

    // Classify the sample in the port register. Only processed lines are
    // checked, and a first inside one breaks it even on time, because the
    // line then falls short.
    assign start = input_valid && input_first;
    assign processed = start && shadow_valid && cfg_enable;
    assign on_time = elapsed == 2'd3;
    assign accept = active && input_valid && !input_first && on_time;
    assign line_break = active && (input_valid ? (input_first || !on_time) : on_time);

    // Locate the sample in its line
    assign group = sample_count[13:5];
    assign window_end = sample_count[4:0] == 5'd31 && group != 9'd0;
    assign last_sample = accept && window_end && group == windows;

    // Count the windows of a broken line whose last sample, 32k + 63, came
    assign broken_count = group == 9'd0 ? 9'd0 : group - 9'd1;

    // Drive the outputs due one cycle after the port
    assign window_close = accept && window_end;
    assign fe_load = processed || (!active && cfg_update);
    assign lane_idle = !active;

    // Track the line and the sample spacing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            elapsed <= '0;
        end else begin
            if (processed) begin
                active <= 1'b1;
                elapsed <= 2'd1;
            end else if (line_break || last_sample) begin
                active <= 1'b0;
            end else if (accept) begin
                elapsed <= 2'd1;
            end else if (!on_time) begin
                elapsed <= elapsed + 2'd1;
            end
        end
    end

    // Count the samples of a line. The gate also opens on the last sample,
    // which must leave the count unchanged, because line_window_count is
    // loaded from it in every cycle.
    clock_gate u_count_gate (
        .clk      (clk),
        .enable   (processed || accept),
        .test_mode(test_mode),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= '0;
        end else if (processed) begin
            sample_count <= 14'd1;
        end else if (!line_break && !last_sample) begin
            sample_count <= sample_count + 14'd1;
        end
    end

    // Register the samples and line events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
            smp_first <= 1'b0;
            line_start <= 1'b0;
            line_skip <= 1'b0;
            line_end <= 1'b0;
            line_window_count <= '0;
            rate_error <= 1'b0;
        end else begin
            smp_valid <= processed || accept;
            smp_first <= processed;
            line_start <= processed;
            line_skip <= start && !processed;
            line_end <= line_break || last_sample;
            line_window_count <= last_sample ? windows : broken_count;
            rate_error <= line_break;
        end
    end

    always_ff @(posedge clk) begin
        smp_data <= input_data;
    end

    // Capture the line settings at each processed start
    clock_gate u_settings_gate (
        .clk      (clk),
        .enable   (processed),
        .test_mode(test_mode),
        .gated_clk(settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_windows_m1 <= '0;
            windows <= 9'd1;
            line_quality_threshold <= '0;
            line_alias_threshold <= '0;
            line_nco_freq <= '0;
        end else begin
            line_windows_m1 <= cfg_line_windows_m1;
            windows <= {1'b0, cfg_line_windows_m1} + 9'd1;
            line_quality_threshold <= cfg_quality_threshold;
            line_alias_threshold <= cfg_alias_threshold;
            line_nco_freq <= cfg_nco_freq;
        end
    end

endmodule
