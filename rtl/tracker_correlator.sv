// Complex correlator and reference energy

module tracker_correlator (
    input  logic               clk,
    input  logic [3:0]         phase,

    // Bank data of both lanes at the read pins
    input  logic               lane,
    input  logic               cur_swap,
    input  logic               ref_swap,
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

    logic [31:0] cur_bank0;
    logic [31:0] cur_bank1;
    logic [31:0] ref_bank0;
    logic [31:0] ref_bank1;
    logic        load_operands;
    logic        accumulate;
    logic        accumulate_first;

    // Operands, even and odd sample of the pair
    logic signed [15:0] cur_i [2];
    logic signed [15:0] cur_q [2];
    logic signed [15:0] ref_i [2];
    logic signed [15:0] ref_q [2];

    // Products, split by the upper and lower byte of the current sample
    logic signed [24:0] ri_ci_low [2];
    logic signed [23:0] ri_ci_high [2];
    logic signed [24:0] rq_cq_low [2];
    logic signed [23:0] rq_cq_high [2];
    logic signed [24:0] rq_ci_low [2];
    logic signed [23:0] rq_ci_high [2];
    logic signed [24:0] ri_cq_low [2];
    logic signed [23:0] ri_cq_high [2];
    logic [46:0]        ri_square [2];
    logic [46:0]        rq_square [2];

    // Sums over the pair
    logic signed [33:0] pair_re;
    logic signed [33:0] pair_im;
    logic [32:0]        pair_ref;

    // Square a sample as three byte products: v = 256 h + l gives
    // v^2 = 65536 h^2 + 512 h l + l^2, which are added in the pair sum
    function automatic logic [46:0] square_parts(input logic signed [15:0] value);
        logic signed [7:0]  high;
        logic [7:0]         low;
        logic [14:0]        high_high;
        logic signed [15:0] high_low;
        logic [15:0]        low_low;
        high = value[15:8];
        low = value[7:0];
        high_high = 15'(high * high);
        high_low = high * $signed({1'b0, low});
        low_low = low * low;
        return {high_high, high_low, low_low};
    endfunction

    function automatic logic [32:0] square_sum(input logic [46:0] parts);
        return {2'd0, parts[46:32], 16'd0} + {{8{parts[31]}}, parts[31:16], 9'd0} + {17'd0, parts[15:0]};
    endfunction

    function automatic logic [33:0] product_sum(input logic signed [24:0] low, input logic signed [23:0] high);
        return 34'(low) + {{2{high[23]}}, high, 8'd0};
    endfunction

    assign load_operands = phase >= 4'd4 && phase <= 4'd11;
    assign accumulate = phase >= 4'd7 && phase <= 4'd14;
    assign accumulate_first = phase == 4'd7;

    // Select the lane and put the even sample first
    assign cur_bank0 = lane ? cur_bank0_data_1 : cur_bank0_data_0;
    assign cur_bank1 = lane ? cur_bank1_data_1 : cur_bank1_data_0;
    assign ref_bank0 = lane ? ref_bank0_data_1 : ref_bank0_data_0;
    assign ref_bank1 = lane ? ref_bank1_data_1 : ref_bank1_data_0;

    always_ff @(posedge clk) begin
        if (load_operands) begin
            {cur_i[0], cur_q[0]} <= cur_swap ? cur_bank1 : cur_bank0;
            {cur_i[1], cur_q[1]} <= cur_swap ? cur_bank0 : cur_bank1;
            {ref_i[0], ref_q[0]} <= ref_swap ? ref_bank1 : ref_bank0;
            {ref_i[1], ref_q[1]} <= ref_swap ? ref_bank0 : ref_bank1;
        end
    end

    // Multiply ref x conj(cur) and the reference energy in byte-wide parts
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            ri_ci_low[s] <= ref_i[s] * $signed({1'b0, cur_i[s][7:0]});
            ri_ci_high[s] <= ref_i[s] * $signed(cur_i[s][15:8]);
            rq_cq_low[s] <= ref_q[s] * $signed({1'b0, cur_q[s][7:0]});
            rq_cq_high[s] <= ref_q[s] * $signed(cur_q[s][15:8]);
            rq_ci_low[s] <= ref_q[s] * $signed({1'b0, cur_i[s][7:0]});
            rq_ci_high[s] <= ref_q[s] * $signed(cur_i[s][15:8]);
            ri_cq_low[s] <= ref_i[s] * $signed({1'b0, cur_q[s][7:0]});
            ri_cq_high[s] <= ref_i[s] * $signed(cur_q[s][15:8]);
            ri_square[s] <= square_parts(ref_i[s]);
            rq_square[s] <= square_parts(ref_q[s]);
        end
    end

    // Add the parts of each sum over the pair
    always_ff @(posedge clk) begin
        pair_re <= product_sum(ri_ci_low[0], ri_ci_high[0]) + product_sum(rq_cq_low[0], rq_cq_high[0])
                 + product_sum(ri_ci_low[1], ri_ci_high[1]) + product_sum(rq_cq_low[1], rq_cq_high[1]);
        pair_im <= product_sum(rq_ci_low[0], rq_ci_high[0]) - product_sum(ri_cq_low[0], ri_cq_high[0])
                 + product_sum(rq_ci_low[1], rq_ci_high[1]) - product_sum(ri_cq_low[1], ri_cq_high[1]);
        pair_ref <= square_sum(ri_square[0]) + square_sum(rq_square[0])
                  + square_sum(ri_square[1]) + square_sum(rq_square[1]);
    end

    // Accumulate the eight pairs
    always_ff @(posedge clk) begin
        if (accumulate_first) begin
            corr_re <= 37'(pair_re);
            corr_im <= 37'(pair_im);
            energy_ref <= 36'(pair_ref);
        end else if (accumulate) begin
            corr_re <= corr_re + 37'(pair_re);
            corr_im <= corr_im + 37'(pair_im);
            energy_ref <= energy_ref + 36'(pair_ref);
        end
    end

endmodule
