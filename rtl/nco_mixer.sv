// NCO mixer

module nco_mixer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fe_load,
    input  logic [15:0] cfg_nco_freq,
    input  logic        smp_valid,
    input  logic [15:0] smp_data,
    input  logic        smp_first,
    output logic        mix_valid,
    output logic [15:0] mix_i,
    output logic [15:0] mix_q,
    output logic        mix_first
);

    logic [15:0]        frequency;
    logic [15:0]        phase;
    logic [15:0]        next_phase;

    logic signed [15:0] sample;
    logic [9:0]         table_index;
    logic signed [15:0] first_sample;
    logic signed [15:0] first_in_phase;

    logic               lookup_cosine;
    logic               lookup_sine;
    logic               multiply_sine;
    logic               output_sample;
    logic [3:0]         first_delay;

    logic [1:0]         quadrant;
    logic [7:0]         offset;
    logic [8:0]         table_address;
    logic [14:0]        table_magnitude;
    logic signed [15:0] table_value;
    logic signed [15:0] product;
    logic signed [15:0] in_phase;

    // Keep bits 30:15 of the product, the others are never used
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] multiplied;
    /* verilator lint_on UNUSEDSIGNAL */

    // Load the frequency word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= '0;
        end else if (fe_load) begin
            frequency <= cfg_nco_freq;
        end
    end

    // Advance the phase, restarting at every line
    assign next_phase = phase + frequency;

    always_ff @(posedge clk) begin
        if (smp_valid) begin
            phase <= smp_first ? 16'd0 : next_phase;
        end
    end

    // Capture the sample and its table index
    always_ff @(posedge clk) begin
        if (smp_valid && !smp_first) begin
            sample <= smp_data;
            table_index <= next_phase[15:6];
        end
    end

    // Hold a line's first sample apart from the multiplier path. At phase 0
    // the cosine is 32767 and the sine 0, so this sample needs no table or
    // multiplier, and it may follow the previous line's last sample after
    // only one or two cycles. A second first within four cycles overwrites
    // it, which only happens to a line too short to give any output.
    always_ff @(posedge clk) begin
        if (smp_valid && smp_first) begin
            first_sample <= smp_data;
        end
    end

    // Step the two paths
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_cosine <= 1'b0;
            lookup_sine <= 1'b0;
            multiply_sine <= 1'b0;
            output_sample <= 1'b0;
            first_delay <= '0;
        end else begin
            lookup_cosine <= smp_valid && !smp_first;
            lookup_sine <= lookup_cosine;
            multiply_sine <= lookup_sine;
            output_sample <= multiply_sine;
            first_delay <= {first_delay[2:0], smp_valid && smp_first};
        end
    end

    // Look up c = S[a + 256], then -s = S[a + 512]
    assign quadrant = table_index[9:8] + (lookup_cosine ? 2'd1 : 2'd2);
    assign offset = table_index[7:0];
    assign table_address = quadrant[0] ? 9'd256 - {1'b0, offset} : {1'b0, offset};

    nco_mixer_table u_table (
        .address(table_address),
        .value  (table_magnitude)
    );

    always_ff @(posedge clk) begin
        if (lookup_cosine || lookup_sine) begin
            table_value <= quadrant[1] ? -$signed({1'b0, table_magnitude}) : $signed({1'b0, table_magnitude});
        end
    end

    // Share one multiplier between the cosine and sine products
    assign multiplied = sample * table_value;

    always_ff @(posedge clk) begin
        if (lookup_sine || multiply_sine) begin
            product <= multiplied[30:15];
        end
    end

    always_ff @(posedge clk) begin
        if (multiply_sine) begin
            in_phase <= product;
        end
    end

    // Scale the first sample by 32767 / 32768
    always_comb begin
        if (first_sample == -16'sd32768) begin
            first_in_phase = -16'sd32767;
        end else if (first_sample > 16'sd0) begin
            first_in_phase = first_sample - 16'sd1;
        end else begin
            first_in_phase = first_sample;
        end
    end

    // Register the outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_valid <= 1'b0;
            mix_first <= 1'b0;
        end else begin
            mix_valid <= output_sample || first_delay[3];
            mix_first <= first_delay[3];
        end
    end

    always_ff @(posedge clk) begin
        if (first_delay[3]) begin
            mix_i <= first_in_phase;
            mix_q <= '0;
        end else if (output_sample) begin
            mix_i <= in_phase;
            mix_q <= product;
        end
    end

endmodule
