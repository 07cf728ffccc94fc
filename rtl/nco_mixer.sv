// NCO mixer

module nco_mixer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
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
    logic [14:0]        magnitude;
    logic               negative;

    logic [30:0]        sum_row;
    logic [30:0]        carry_row;

    // Keep only the carry out of the lower sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]        lower_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        upper_sum;
    logic [15:0]        upper_carry;
    logic               lower_carry;
    logic [15:0]        product;
    logic signed [15:0] in_phase;

    logic               frequency_clk;
    logic               phase_clk;
    logic               sample_clk;
    logic               first_clk;
    logic               in_phase_clk;
    logic               output_clk;

    // Add three rows into two
    function automatic logic [61:0] compress(logic [30:0] a, logic [30:0] b, logic [30:0] c);
        logic [30:0] sum;
        logic [30:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // Multiply in radix-4 Booth digits of the factor, negated when asked,
    // and reduce the eight partial products to a sum row and a carry row.
    // Negating every digit negates the product, so the table keeps only
    // magnitudes. Each partial product carries its inverted sign bit, and
    // one constant row replaces all the sign extensions. The rows add up to
    // the product modulo 2^31.
    function automatic logic [61:0] product_rows(
        logic [15:0] factor_bits,
        logic        negate,
        logic [15:0] multiplicand_bits
    );
        logic [16:0]  bits;
        logic [16:0]  chosen;
        logic [16:0]  partial;
        logic         one;
        logic         two;
        logic [7:0]   negative_digit;
        logic [278:0] rows;
        logic [185:0] first_level;
        logic [123:0] second_level;
        logic [92:0]  third_level;

        bits = {factor_bits, 1'b0};
        rows = '0;

        // Select 0, x or 2x per digit
        for (int j = 0; j < 8; j++) begin
            one = bits[2*j+1] ^ bits[2*j];
            two = (bits[2*j+2] && !bits[2*j+1] && !bits[2*j]) || (!bits[2*j+2] && bits[2*j+1] && bits[2*j]);
            negative_digit[j] = bits[2*j+2] ^ negate;
            chosen = '0;
            if (one) begin
                chosen = {multiplicand_bits[15], multiplicand_bits};
            end else if (two) begin
                chosen = {multiplicand_bits, 1'b0};
            end
            partial = chosen ^ {17{negative_digit[j]}};
            rows[31*j +: 31] = rows[31*j +: 31] | (31'({!partial[16], partial[15:0]}) << (2 * j));
            rows[31*(j+1) + 2*j] = negative_digit[j];
        end

        // Add the sign constant
        for (int j = 0; j < 8; j++) begin
            rows[31*8 +: 31] = rows[31*8 +: 31] - (31'(1) << (16 + 2 * j));
        end

        // Reduce nine rows to two
        for (int i = 0; i < 3; i++) begin
            first_level[62*i +: 62] = compress(rows[93*i +: 31], rows[93*i+31 +: 31], rows[93*i+62 +: 31]);
        end
        for (int i = 0; i < 2; i++) begin
            second_level[62*i +: 62] = compress(first_level[93*i +: 31], first_level[93*i+31 +: 31],
                first_level[93*i+62 +: 31]);
        end
        third_level[0 +: 62] = compress(second_level[0 +: 31], second_level[31 +: 31], second_level[62 +: 31]);
        third_level[62 +: 31] = second_level[93 +: 31];
        return compress(third_level[0 +: 31], third_level[31 +: 31], third_level[62 +: 31]);
    endfunction

    // Load the frequency word
    clock_gate u_frequency_gate (
        .clk      (clk),
        .enable   (fe_load),
        .test_mode(test_mode),
        .gated_clk(frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= '0;
        end else begin
            frequency <= cfg_nco_freq;
        end
    end

    // Advance the phase, restarting at every line
    assign next_phase = phase + frequency;

    clock_gate u_phase_gate (
        .clk      (clk),
        .enable   (smp_valid),
        .test_mode(test_mode),
        .gated_clk(phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        phase <= smp_first ? 16'd0 : next_phase;
    end

    // Capture the sample and its table index
    clock_gate u_sample_gate (
        .clk      (clk),
        .enable   (smp_valid && !smp_first),
        .test_mode(test_mode),
        .gated_clk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sample <= smp_data;
        table_index <= next_phase[15:6];
    end

    // Hold a line's first sample apart from the multiplier path. At phase 0
    // the cosine is 32767 and the sine 0, so this sample needs no table or
    // multiplier, and it may follow the previous line's last sample after
    // only one or two cycles. A second first within four cycles overwrites
    // it, which only happens to a line too short to give any output.
    clock_gate u_first_gate (
        .clk      (clk),
        .enable   (smp_valid && smp_first),
        .test_mode(test_mode),
        .gated_clk(first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_sample <= smp_data;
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

    // Register the magnitude and its sign
    always_ff @(posedge clk) begin
        magnitude <= table_magnitude;
        negative <= quadrant[1];
    end

    // Share one multiplier between the cosine and sine products. Only the
    // carry out of bits 14:0 of the rows is kept, and the upper halves are
    // added in the next cycle.
    assign {carry_row, sum_row} = product_rows({1'b0, magnitude}, negative, sample);
    assign lower_sum = 16'(sum_row[14:0]) + 16'(carry_row[14:0]);

    always_ff @(posedge clk) begin
        upper_sum <= sum_row[30:15];
        upper_carry <= carry_row[30:15];
        lower_carry <= lower_sum[15];
    end

    // Add the upper halves and keep the cosine product
    assign product = upper_sum + upper_carry + 16'(lower_carry);

    clock_gate u_in_phase_gate (
        .clk      (clk),
        .enable   (multiply_sine),
        .test_mode(test_mode),
        .gated_clk(in_phase_clk)
    );

    always_ff @(posedge in_phase_clk) begin
        in_phase <= product;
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

    // Load the output word from either path
    clock_gate u_output_gate (
        .clk      (clk),
        .enable   (first_delay[3] || output_sample),
        .test_mode(test_mode),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (first_delay[3]) begin
            mix_i <= first_in_phase;
            mix_q <= '0;
        end else begin
            mix_i <= in_phase;
            mix_q <= product;
        end
    end

endmodule
