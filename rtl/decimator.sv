// Polyphase decimate-by-4 filter

module decimator #(
    parameter int FIR_TAPS = 24
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_mode,
    input  logic                   fe_load,
    input  logic [FIR_TAPS*16-1:0] cfg_coef,
    input  logic                   mix_valid,
    input  logic [15:0]            mix_i,
    input  logic [15:0]            mix_q,
    input  logic                   mix_first,
    output logic                   bb_valid,
    output logic [31:0]            bb_data,
    output logic                   bb_first
);

    // Size the datapath. Product u of a sample goes to multiplier
    // u % MULTIPLIERS in slot u / MULTIPLIERS, so both products of group 0
    // issue in slot 0. A sum of FIR_TAPS products of at most 2^30 needs
    // SUM_WIDTH signed bits.
    localparam int GROUPS = (FIR_TAPS + 3) / 4;
    localparam int PRODUCTS = 2 * GROUPS;
    localparam int MULTIPLIERS = (PRODUCTS + 2) / 3;
    localparam int SUM_WIDTH = 31 + $clog2(FIR_TAPS);
    localparam int LOW_WIDTH = (SUM_WIDTH + 1) / 2;

    logic [FIR_TAPS-1:0][15:0] coef;
    logic [3:0][15:0]     near_coef;

    logic signed [15:0]   hold_i;
    logic signed [15:0]   hold_q;
    logic [1:0]           phase;
    logic [3:0]           phase_select;
    logic                 issue_valid;
    logic [1:0]           issue_slot;
    logic [2:0]           slot_select;
    logic                 issue_first;

    logic [15:0]          factor [MULTIPLIERS];
    logic [15:0]          multiplicand [MULTIPLIERS];
    logic [15:0]          operand_factor [MULTIPLIERS];
    logic [15:0]          operand_multiplicand [MULTIPLIERS];
    logic                 operand_valid;
    logic [1:0]           operand_slot;
    logic [1:0]           operand_phase;
    logic                 operand_first;
    logic [SUM_WIDTH-1:0] sum_row [MULTIPLIERS];
    logic [SUM_WIDTH-1:0] carry_row [MULTIPLIERS];

    logic                 shift_ahead;
    logic [1:0]           shift;
    logic                 finish;
    logic                 start;
    logic [MULTIPLIERS-1:0] clear;
    logic [MULTIPLIERS-1:0] turn;

    logic [SUM_WIDTH-1:0] ring [MULTIPLIERS][3];
    logic                 ring_carry [MULTIPLIERS][3];
    logic [SUM_WIDTH-1:0] merged_sum [MULTIPLIERS];
    logic [SUM_WIDTH-1:0] merged_carry [MULTIPLIERS];
    logic [SUM_WIDTH-1:0] total [MULTIPLIERS];
    logic                 total_carry [MULTIPLIERS];
    logic [SUM_WIDTH-1:0] moved [MULTIPLIERS][3];
    logic                 moved_carry [MULTIPLIERS][3];

    logic                 finished;
    logic                 finished_first;
    logic                 first_pending;
    logic [SUM_WIDTH-1:0] completed_i;
    logic [SUM_WIDTH-1:0] completed_q;
    logic [15:0]          result_i;
    logic [15:0]          result_q;

    logic                 coef_clk;
    logic                 near_coef_clk;
    logic                 hold_clk;
    logic                 output_clk;

    // Map product u of an input of phase r to its tap, or -1 beyond the filter
    function automatic int tap_of(int u, int r);
        int tap;
        tap = 4 * (u / 2) + 3 - r;
        return tap < FIR_TAPS ? tap : -1;
    endfunction

    // Count the products of multiplier k
    function automatic int ring_length(int k);
        int length;
        length = 0;
        for (int s = 0; s < 3; s++) begin
            if (k + MULTIPLIERS * s < PRODUCTS) begin
                length++;
            end
        end
        return length;
    endfunction

    // Locate the sum that moves to position q of ring k at the shift
    function automatic int source_ring(int k, int q);
        return (k + MULTIPLIERS * q + 2) % MULTIPLIERS;
    endfunction

    function automatic int source_position(int k, int q);
        return (k + MULTIPLIERS * q + 2) / MULTIPLIERS;
    endfunction

    // Add three rows into two
    function automatic logic [2*SUM_WIDTH-1:0] compress(
        logic [SUM_WIDTH-1:0] a,
        logic [SUM_WIDTH-1:0] b,
        logic [SUM_WIDTH-1:0] c
    );
        logic [SUM_WIDTH-1:0] sum;
        logic [SUM_WIDTH-1:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // Multiply in radix-4 Booth digits of the factor and reduce the eight
    // partial products to a sum row and a carry row. Each partial product
    // carries its inverted sign bit, and one constant row replaces all the
    // sign extensions. The rows add up to the product modulo 2^SUM_WIDTH.
    function automatic logic [2*SUM_WIDTH-1:0] product_rows(
        logic [15:0] factor_bits,
        logic [15:0] multiplicand_bits
    );
        logic [16:0]               bits;
        logic [16:0]               chosen;
        logic [16:0]               partial;
        logic                      one;
        logic                      two;
        logic [7:0]                negative;
        logic [9*SUM_WIDTH-1:0]    rows;
        logic [6*SUM_WIDTH-1:0]    first_level;
        logic [4*SUM_WIDTH-1:0]    second_level;
        logic [3*SUM_WIDTH-1:0]    third_level;

        bits = {factor_bits, 1'b0};
        rows = '0;

        // Select 0, x or 2x per digit
        for (int j = 0; j < 8; j++) begin
            one = bits[2*j+1] ^ bits[2*j];
            two = (bits[2*j+2] && !bits[2*j+1] && !bits[2*j]) || (!bits[2*j+2] && bits[2*j+1] && bits[2*j]);
            negative[j] = bits[2*j+2];
            chosen = '0;
            if (one) begin
                chosen = {multiplicand_bits[15], multiplicand_bits};
            end else if (two) begin
                chosen = {multiplicand_bits, 1'b0};
            end
            partial = chosen ^ {17{negative[j]}};
            rows[SUM_WIDTH*j +: SUM_WIDTH] = rows[SUM_WIDTH*j +: SUM_WIDTH]
                | (SUM_WIDTH'({!partial[16], partial[15:0]}) << (2 * j));
            rows[SUM_WIDTH*(j+1) + 2*j] = negative[j];
        end

        // Add the sign constant
        for (int j = 0; j < 8; j++) begin
            rows[SUM_WIDTH*8 +: SUM_WIDTH] = rows[SUM_WIDTH*8 +: SUM_WIDTH] - (SUM_WIDTH'(1) << (16 + 2 * j));
        end

        // Reduce nine rows to two
        for (int i = 0; i < 3; i++) begin
            first_level[2*SUM_WIDTH*i +: 2*SUM_WIDTH] = compress(rows[3*SUM_WIDTH*i +: SUM_WIDTH],
                rows[3*SUM_WIDTH*i+SUM_WIDTH +: SUM_WIDTH], rows[3*SUM_WIDTH*i+2*SUM_WIDTH +: SUM_WIDTH]);
        end
        for (int i = 0; i < 2; i++) begin
            second_level[2*SUM_WIDTH*i +: 2*SUM_WIDTH] = compress(first_level[3*SUM_WIDTH*i +: SUM_WIDTH],
                first_level[3*SUM_WIDTH*i+SUM_WIDTH +: SUM_WIDTH], first_level[3*SUM_WIDTH*i+2*SUM_WIDTH +: SUM_WIDTH]);
        end
        third_level[0 +: 2*SUM_WIDTH] = compress(second_level[0 +: SUM_WIDTH],
            second_level[SUM_WIDTH +: SUM_WIDTH], second_level[2*SUM_WIDTH +: SUM_WIDTH]);
        third_level[2*SUM_WIDTH +: SUM_WIDTH] = second_level[3*SUM_WIDTH +: SUM_WIDTH];
        return compress(third_level[0 +: SUM_WIDTH], third_level[SUM_WIDTH +: SUM_WIDTH],
            third_level[2*SUM_WIDTH +: SUM_WIDTH]);
    endfunction

    // Clamp a scaled sum to 16 bits
    function automatic logic [15:0] saturate(logic [SUM_WIDTH-1:0] value);
        if (value[SUM_WIDTH-1:30] == '0 || value[SUM_WIDTH-1:30] == '1) begin
            return value[30:15];
        end
        return value[SUM_WIDTH-1] ? 16'h8000 : 16'h7fff;
    endfunction

    // Load the next line's taps, and switch taps 0 to 3 to them when its
    // first sample arrives. The previous line's last samples are then still
    // in the mixer. Only their products of group 0 can reach an output that
    // completes, and those use no other tap.
    clock_gate u_coef_gate (
        .clk      (clk),
        .enable   (fe_load),
        .test_mode(test_mode),
        .gated_clk(coef_clk)
    );

    always_ff @(posedge coef_clk) begin
        for (int t = 0; t < FIR_TAPS; t++) begin
            coef[t] <= cfg_coef[16*t +: 16];
        end
    end

    clock_gate u_near_coef_gate (
        .clk      (clk),
        .enable   (mix_valid && mix_first),
        .test_mode(test_mode),
        .gated_clk(near_coef_clk)
    );

    always_ff @(posedge near_coef_clk) begin
        for (int t = 0; t < 4; t++) begin
            near_coef[t] <= coef[t];
        end
    end

    // Hold the input sample
    clock_gate u_hold_gate (
        .clk      (clk),
        .enable   (mix_valid),
        .test_mode(test_mode),
        .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_i <= mix_i;
        hold_q <= mix_q;
    end

    // Count the phase and issue three slots per sample. A new sample
    // restarts slot 0 at once: only a line's first sample can come early,
    // and the products that it cuts off belong to outputs of the previous
    // line that will never complete.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            issue_valid <= 1'b0;
            issue_slot <= '0;
            issue_first <= 1'b0;
        end else if (mix_valid) begin
            phase <= mix_first ? 2'd0 : phase + 2'd1;
            issue_valid <= 1'b1;
            issue_slot <= '0;
            issue_first <= mix_first;
        end else if (issue_valid) begin
            issue_valid <= issue_slot != 2'd2;
            issue_slot <= issue_slot + 2'd1;
        end
    end

    // Keep slot and phase one-hot for the operand selects
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_select <= '0;
            slot_select <= '0;
        end else if (mix_valid) begin
            phase_select <= mix_first ? 4'b0001 : {phase_select[2:0], phase_select[3]};
            slot_select <= 3'b001;
        end else begin
            slot_select <= {slot_select[1:0], 1'b0};
        end
    end

    // Select operands
    always_comb begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            factor[k] = '0;
            multiplicand[k] = '0;
            for (int s = 0; s < 3; s++) begin
                if (k + MULTIPLIERS * s < PRODUCTS && slot_select[s]) begin
                    factor[k] = factor[k] | ((k + MULTIPLIERS * s) % 2 == 1 ? hold_q : hold_i);
                    for (int r = 0; r < 4; r++) begin
                        if (tap_of(k + MULTIPLIERS * s, r) >= 4 && phase_select[r]) begin
                            multiplicand[k] = multiplicand[k] | coef[tap_of(k + MULTIPLIERS * s, r)];
                        end else if (tap_of(k + MULTIPLIERS * s, r) >= 0 && phase_select[r]) begin
                            multiplicand[k] = multiplicand[k] | near_coef[tap_of(k + MULTIPLIERS * s, r)];
                        end
                    end
                end
            end
        end
    end

    // Register operands and tags
    always_ff @(posedge clk) begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            operand_factor[k] <= factor[k];
            operand_multiplicand[k] <= multiplicand[k];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_slot <= '0;
            operand_phase <= '0;
            operand_first <= 1'b0;
        end else begin
            operand_valid <= issue_valid;
            operand_slot <= issue_slot;
            operand_phase <= phase;
            operand_first <= issue_first;
        end
    end

    // Multiply
    always_ff @(posedge clk) begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            {carry_row[k], sum_row[k]} <= product_rows(operand_factor[k], operand_multiplicand[k]);
        end
    end

    // Decode the ring controls along with the products. A sum starts from
    // zero at its first product: every sum on a line's first sample, and the
    // last group on each phase 0 sample. The head is cleared as it enters
    // position 0, one cycle before its add, so clear is decoded a stage
    // earlier than the others. The shift reaches every sum, so it is decoded
    // from both stages and each copy drives half of the rings. Two copies
    // decoded alike would be merged in synthesis.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_ahead <= 1'b0;
            shift <= '0;
            finish <= 1'b0;
            start <= 1'b0;
            clear <= '0;
            turn <= '0;
        end else begin
            shift_ahead <= issue_valid && phase == 2'd3 && issue_slot == 2'd2;
            shift[0] <= operand_valid && operand_phase == 2'd3 && operand_slot == 2'd2;
            shift[1] <= shift_ahead;
            finish <= operand_valid && operand_phase == 2'd3 && operand_slot == 2'd0;
            start <= operand_valid && operand_first && operand_slot == 2'd0;
            for (int k = 0; k < MULTIPLIERS; k++) begin
                clear[k] <= issue_first && issue_slot < 2'(ring_length(k));
                turn[k] <= operand_slot < 2'(ring_length(k));
                for (int s = 0; s < 3; s++) begin
                    if (k + MULTIPLIERS * s >= PRODUCTS - 2 && k + MULTIPLIERS * s < PRODUCTS && issue_slot == 2'(s)
                        && phase == 2'd0) begin
                        clear[k] <= 1'b1;
                    end
                end
            end
        end
    end

    // Accumulate in one ring of partial sums per multiplier. The ring turns
    // at each of its slots, so the slot's sum is always at the head and
    // needs no select. Each sum is kept as two halves with the carry between
    // them pending, so that no add is longer than LOW_WIDTH bits. The carry
    // goes into the upper half at the next add, or into the output.
    always_comb begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            {merged_carry[k], merged_sum[k]} = compress(ring[k][0], sum_row[k], carry_row[k]);
            {total_carry[k], total[k][LOW_WIDTH-1:0]} = (LOW_WIDTH+1)'(merged_sum[k][LOW_WIDTH-1:0])
                + (LOW_WIDTH+1)'(merged_carry[k][LOW_WIDTH-1:0]);
            total[k][SUM_WIDTH-1:LOW_WIDTH] = merged_sum[k][SUM_WIDTH-1:LOW_WIDTH]
                + merged_carry[k][SUM_WIDTH-1:LOW_WIDTH] + (SUM_WIDTH-LOW_WIDTH)'(ring_carry[k][0]);
        end
    end

    // Move every open output one group down after slot 2 of phase 3. At
    // that point a ring of three holds its slot 0 and 1 sums at positions
    // 1 and 2 and takes its slot 2 sum from the adder. A ring of two is
    // back in order. Positions of the last group keep turning, since they
    // restart from zero anyway.
    always_comb begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            for (int q = 0; q < 3; q++) begin
                moved[k][q] = '0;
                moved_carry[k][q] = 1'b0;
                if (q < ring_length(k) && k + MULTIPLIERS * q + 2 < PRODUCTS) begin
                    if (ring_length(source_ring(k, q)) < 3) begin
                        moved[k][q] = ring[source_ring(k, q)][source_position(k, q)];
                        moved_carry[k][q] = ring_carry[source_ring(k, q)][source_position(k, q)];
                    end else if (source_position(k, q) == 2) begin
                        moved[k][q] = total[source_ring(k, q)];
                        moved_carry[k][q] = total_carry[source_ring(k, q)];
                    end else begin
                        moved[k][q] = ring[source_ring(k, q)][source_position(k, q) + 1];
                        moved_carry[k][q] = ring_carry[source_ring(k, q)][source_position(k, q) + 1];
                    end
                end
            end
        end
    end

    // Turn, shift and clear the rings
    always_ff @(posedge clk) begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            if (ring_length(k) == 3 || turn[k]) begin
                for (int q = 0; q < ring_length(k) - 1; q++) begin
                    ring[k][q] <= ring[k][q+1];
                    ring_carry[k][q] <= ring_carry[k][q+1];
                end
                ring[k][ring_length(k)-1] <= total[k];
                ring_carry[k][ring_length(k)-1] <= total_carry[k];
            end
            for (int q = 0; q < ring_length(k); q++) begin
                if (shift[k % 2] && k + MULTIPLIERS * q + 2 < PRODUCTS) begin
                    ring[k][q] <= moved[k][q];
                    ring_carry[k][q] <= moved_carry[k][q];
                end
            end
            if (clear[k]) begin
                ring[k][0] <= '0;
                ring_carry[k][0] <= 1'b0;
            end
        end
    end

    // Saturate the completed output a cycle later, from the tails of rings
    // 0 and 1, which always have three positions
    always_comb begin
        completed_i = ring[0][2];
        completed_q = ring[1][2];
        completed_i[SUM_WIDTH-1:LOW_WIDTH] = ring[0][2][SUM_WIDTH-1:LOW_WIDTH] + (SUM_WIDTH-LOW_WIDTH)'(ring_carry[0][2]);
        completed_q[SUM_WIDTH-1:LOW_WIDTH] = ring[1][2][SUM_WIDTH-1:LOW_WIDTH] + (SUM_WIDTH-LOW_WIDTH)'(ring_carry[1][2]);
        result_i = saturate(completed_i);
        result_q = saturate(completed_q);
    end

    // Flag the outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
            finished <= 1'b0;
            finished_first <= 1'b0;
            bb_valid <= 1'b0;
            bb_first <= 1'b0;
        end else begin
            if (start) begin
                first_pending <= 1'b1;
            end else if (finish) begin
                first_pending <= 1'b0;
            end
            finished <= finish;
            finished_first <= finish && first_pending;
            bb_valid <= finished;
            bb_first <= finished_first;
        end
    end

    // Register the output word
    clock_gate u_output_gate (
        .clk      (clk),
        .enable   (finished),
        .test_mode(test_mode),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        bb_data <= {result_i, result_q};
    end

    // Check that only a line's first sample arrives before all three slots
    // of the previous sample have issued
    always_ff @(posedge clk) begin
        if (mix_valid && !mix_first) begin
            assert (!issue_valid || issue_slot == 2'd2);
        end
    end

endmodule
