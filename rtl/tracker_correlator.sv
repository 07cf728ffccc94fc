// Complex correlator and reference energy

module tracker_correlator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [3:0]         phase,
    input  logic [3:0]         next_phase,

    // Bank data of both lanes at the read pins
    input  logic               lane,
    input  logic               cur_swap,
    input  logic               ref_swap,
    input  logic               next_lane,
    input  logic               next_cur_swap,
    input  logic               next_ref_swap,
    input  logic [31:0]        cur_bank0_data_0,
    input  logic [31:0]        cur_bank1_data_0,
    input  logic [31:0]        ref_bank0_data_0,
    input  logic [31:0]        ref_bank1_data_0,
    input  logic [31:0]        cur_bank0_data_1,
    input  logic [31:0]        cur_bank1_data_1,
    input  logic [31:0]        ref_bank0_data_1,
    input  logic [31:0]        ref_bank1_data_1,

    output logic signed [36:0] corr_re,
    output logic signed [36:0] corr_im,
    output logic [35:0]        energy_ref
);

    logic        next_load;
    logic [2:0]  accumulate;
    logic [2:0]  accumulate_first;

    // Operands, even and odd sample of the pair
    logic signed [15:0] cur_i [2];
    logic signed [15:0] cur_q [2];
    logic signed [15:0] ref_i [2];
    logic signed [15:0] ref_q [2];

    // Factors of the products, a cycle after the operands
    logic signed [15:0] factor_cur_i [2];
    logic signed [15:0] factor_ref_i [2];
    logic signed [15:0] factor_ref_q [2];

    // Pre-added operands, by bytes
    logic [8:0]         ref_sum_low [2];
    logic signed [8:0]  ref_sum_high [2];
    logic [8:0]         cur_sum_low [2];
    logic signed [8:0]  cur_sum_high [2];
    logic signed [8:0]  cur_difference_low [2];
    logic signed [8:0]  cur_difference_high [2];

    // Products by the lower and the upper byte sum of the pre-added operand
    logic signed [24:0] k1_low [2];
    logic signed [24:0] k1_high [2];
    logic signed [24:0] k2_low [2];
    logic signed [24:0] k2_high [2];
    logic signed [24:0] k3_low [2];
    logic signed [24:0] k3_high [2];
    logic [46:0]        ri_square [2];
    logic [46:0]        rq_square [2];

    // Whole products
    logic signed [32:0] k1 [2];
    logic signed [32:0] k2 [2];
    logic signed [32:0] k3 [2];

    // Sums over the pair
    logic signed [33:0] next_pair_re;
    logic signed [33:0] next_pair_im;
    logic signed [33:0] pair_re;
    logic signed [33:0] pair_im;
    logic [32:0]        square_total [2];
    logic [32:0]        pair_ref;

    // Square a byte with each cross product taken once: bit i of the value
    // gives 2^(2i), and each pair i < j gives 2^(i + j + 1)
    function automatic logic [15:0] square_byte(input logic [7:0] value);
        logic [15:0] sum;
        logic [15:0] row;
        sum = '0;
        for (int i = 0; i < 8; i++) begin
            row = 16'(value[i]) << (2 * i);
            for (int j = i + 1; j < 8; j++) begin
                row[i + j + 1] = value[i] & value[j];
            end
            sum = sum + row;
        end
        return sum;
    endfunction

    // Square a sample as three byte products: v = 256 h + l gives
    // v^2 = 65536 h^2 + 512 h l + l^2, which are added in the pair sum
    function automatic logic [46:0] square_parts(input logic signed [15:0] value);
        logic signed [7:0]  high;
        logic [7:0]         low;
        logic [7:0]         high_magnitude;
        logic [14:0]        high_high;
        logic signed [15:0] high_low;
        logic [15:0]        low_low;
        high = value[15:8];
        low = value[7:0];
        high_magnitude = high[7] ? -high : high;
        high_high = 15'(square_byte(high_magnitude));
        high_low = high * $signed({1'b0, low});
        low_low = square_byte(low);
        return {high_high, high_low, low_low};
    endfunction

    function automatic logic [32:0] square_sum(input logic [46:0] parts);
        return {2'd0, parts[46:32], 16'd0} + {{8{parts[31]}}, parts[31:16], 9'd0} + {17'd0, parts[15:0]};
    endfunction

    function automatic logic signed [32:0] product_sum(input logic signed [24:0] low, input logic signed [24:0] high);
        return 33'(low) + {high, 8'd0};
    endfunction

    // Pick one of the four banks by a one-hot select
    function automatic logic [15:0] pick(
        input logic [3:0]  select,
        input logic [15:0] lane0_bank0,
        input logic [15:0] lane0_bank1,
        input logic [15:0] lane1_bank0,
        input logic [15:0] lane1_bank1
    );
        return ({16{select[0]}} & lane0_bank0) | ({16{select[1]}} & lane0_bank1)
             | ({16{select[2]}} & lane1_bank0) | ({16{select[3]}} & lane1_bank1);
    endfunction

    // Decode the operand selects a cycle early, one registered copy for each
    // 16-bit operand, so that no select fans out to all 128 operand bits.
    // The copies are kept apart in synthesis. The read starts behind the
    // swaps hold from phase 1 to the end of the slot, so a copy taken in
    // phase 3 to 10 matches the load cycle after it.
    assign next_load = next_phase >= 4'd4 && next_phase <= 4'd11;

    for (genvar k = 0; k < 8; k++) begin : g_operand_select
        localparam bit REFERENCE = k >= 4;
        localparam bit ODD = k % 4 >= 2;
        logic       swap;
        logic [3:0] select;
        logic       load;

        assign swap = REFERENCE ? next_ref_swap : next_cur_swap;

        (* keep *)
        always_ff @(posedge clk) begin
            select <= 4'd1 << {next_lane, swap ^ ODD};
        end

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                load <= 1'b0;
            end else begin
                load <= next_load;
            end
        end

        // Check the early copy against the slot's own selects
        always_ff @(posedge clk) begin
            if (load) begin
                early_select_matches: assert (select == 4'd1 << {lane, (REFERENCE ? ref_swap : cur_swap) ^ ODD});
            end
        end
    end

    // Load the operands, even sample first
    always_ff @(posedge clk) begin
        if (g_operand_select[0].load) begin
            cur_q[0] <= pick(g_operand_select[0].select, cur_bank0_data_0[15:0], cur_bank1_data_0[15:0], cur_bank0_data_1[15:0], cur_bank1_data_1[15:0]);
        end
        if (g_operand_select[1].load) begin
            cur_i[0] <= pick(g_operand_select[1].select, cur_bank0_data_0[31:16], cur_bank1_data_0[31:16], cur_bank0_data_1[31:16], cur_bank1_data_1[31:16]);
        end
        if (g_operand_select[2].load) begin
            cur_q[1] <= pick(g_operand_select[2].select, cur_bank0_data_0[15:0], cur_bank1_data_0[15:0], cur_bank0_data_1[15:0], cur_bank1_data_1[15:0]);
        end
        if (g_operand_select[3].load) begin
            cur_i[1] <= pick(g_operand_select[3].select, cur_bank0_data_0[31:16], cur_bank1_data_0[31:16], cur_bank0_data_1[31:16], cur_bank1_data_1[31:16]);
        end
        if (g_operand_select[4].load) begin
            ref_q[0] <= pick(g_operand_select[4].select, ref_bank0_data_0[15:0], ref_bank1_data_0[15:0], ref_bank0_data_1[15:0], ref_bank1_data_1[15:0]);
        end
        if (g_operand_select[5].load) begin
            ref_i[0] <= pick(g_operand_select[5].select, ref_bank0_data_0[31:16], ref_bank1_data_0[31:16], ref_bank0_data_1[31:16], ref_bank1_data_1[31:16]);
        end
        if (g_operand_select[6].load) begin
            ref_q[1] <= pick(g_operand_select[6].select, ref_bank0_data_0[15:0], ref_bank1_data_0[15:0], ref_bank0_data_1[15:0], ref_bank1_data_1[15:0]);
        end
        if (g_operand_select[7].load) begin
            ref_i[1] <= pick(g_operand_select[7].select, ref_bank0_data_0[31:16], ref_bank1_data_0[31:16], ref_bank0_data_1[31:16], ref_bank1_data_1[31:16]);
        end
    end

    // Pre-add for three real products per complex product. With
    // k1 = Ic (Ir + Qr), k2 = Ir (Ic + Qc) and k3 = Qr (Ic - Qc),
    // ref x conj(cur) is (k1 - k3) + j (k1 - k2).
    //
    // Add byte by byte without a carry between the bytes, as
    // a + b = 256 (ah + bh) + (al + bl), so that each byte sum is one 8-bit
    // adder. The lower sum keeps its ninth bit, which costs one more
    // partial-product row. The sums are registered, so the multipliers start
    // from flops.
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            factor_cur_i[s] <= cur_i[s];
            factor_ref_i[s] <= ref_i[s];
            factor_ref_q[s] <= ref_q[s];
            ref_sum_low[s] <= {1'b0, ref_i[s][7:0]} + {1'b0, ref_q[s][7:0]};
            ref_sum_high[s] <= 9'($signed(ref_i[s][15:8])) + 9'($signed(ref_q[s][15:8]));
            cur_sum_low[s] <= {1'b0, cur_i[s][7:0]} + {1'b0, cur_q[s][7:0]};
            cur_sum_high[s] <= 9'($signed(cur_i[s][15:8])) + 9'($signed(cur_q[s][15:8]));
            cur_difference_low[s] <= $signed({1'b0, cur_i[s][7:0]}) - $signed({1'b0, cur_q[s][7:0]});
            cur_difference_high[s] <= 9'($signed(cur_i[s][15:8])) - 9'($signed(cur_q[s][15:8]));
            ri_square[s] <= square_parts(ref_i[s]);
            rq_square[s] <= square_parts(ref_q[s]);
        end
    end

    // Multiply
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            k1_low[s] <= factor_cur_i[s] * $signed({1'b0, ref_sum_low[s]});
            k1_high[s] <= factor_cur_i[s] * ref_sum_high[s];
            k2_low[s] <= factor_ref_i[s] * $signed({1'b0, cur_sum_low[s]});
            k2_high[s] <= factor_ref_i[s] * cur_sum_high[s];
            k3_low[s] <= factor_ref_q[s] * cur_difference_low[s];
            k3_high[s] <= factor_ref_q[s] * cur_difference_high[s];
        end
    end

    // Add the parts of each sum over the pair
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            k1[s] = product_sum(k1_low[s], k1_high[s]);
            k2[s] = product_sum(k2_low[s], k2_high[s]);
            k3[s] = product_sum(k3_low[s], k3_high[s]);
        end
    end

    assign next_pair_re = (34'(k1[0]) - 34'(k3[0])) + (34'(k1[1]) - 34'(k3[1]));
    assign next_pair_im = (34'(k1[0]) - 34'(k2[0])) + (34'(k1[1]) - 34'(k2[1]));
    // Register the pair sums. The squares take one stage less than the
    // products, so the reference energy spends it on a sum per sample and
    // reaches the accumulator in step with the correlation.
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            square_total[s] <= square_sum(ri_square[s]) + square_sum(rq_square[s]);
        end
        pair_re <= next_pair_re;
        pair_im <= next_pair_im;
        pair_ref <= square_total[0] + square_total[1];
    end

    // Decode the accumulator controls a cycle early, one copy for each of
    // the three accumulators
    for (genvar c = 0; c < 3; c++) begin : g_accumulate_control
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                accumulate[c] <= 1'b0;
                accumulate_first[c] <= 1'b0;
            end else begin
                accumulate[c] <= next_phase >= 4'd8;
                accumulate_first[c] <= next_phase == 4'd8;
            end
        end
    end

    // Accumulate the eight pairs
    always_ff @(posedge clk) begin
        if (accumulate_first[0]) begin
            corr_re <= 37'(pair_re);
        end else if (accumulate[0]) begin
            corr_re <= corr_re + 37'(pair_re);
        end
    end

    always_ff @(posedge clk) begin
        if (accumulate_first[1]) begin
            corr_im <= 37'(pair_im);
        end else if (accumulate[1]) begin
            corr_im <= corr_im + 37'(pair_im);
        end
    end

    // Accumulate the reference energy beside the correlation
    always_ff @(posedge clk) begin
        if (accumulate_first[2]) begin
            energy_ref <= 36'(pair_ref);
        end else if (accumulate[2]) begin
            energy_ref <= energy_ref + 36'(pair_ref);
        end
    end

endmodule
