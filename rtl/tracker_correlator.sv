// Complex correlator and energies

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
    output logic [35:0]        energy_cur,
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

    // Products
    logic signed [31:0] ri_ci [2];
    logic signed [31:0] rq_cq [2];
    logic signed [31:0] rq_ci [2];
    logic signed [31:0] ri_cq [2];
    logic [30:0]        ci_ci [2];
    logic [30:0]        cq_cq [2];
    logic [30:0]        ri_ri [2];
    logic [30:0]        rq_rq [2];

    // Sums over the pair
    logic signed [33:0] pair_re;
    logic signed [33:0] pair_im;
    logic [32:0]        pair_cur;
    logic [32:0]        pair_ref;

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

    // Multiply ref x conj(cur) and both energies
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            ri_ci[s] <= ref_i[s] * cur_i[s];
            rq_cq[s] <= ref_q[s] * cur_q[s];
            rq_ci[s] <= ref_q[s] * cur_i[s];
            ri_cq[s] <= ref_i[s] * cur_q[s];
            ci_ci[s] <= 31'(cur_i[s] * cur_i[s]);
            cq_cq[s] <= 31'(cur_q[s] * cur_q[s]);
            ri_ri[s] <= 31'(ref_i[s] * ref_i[s]);
            rq_rq[s] <= 31'(ref_q[s] * ref_q[s]);
        end
    end

    // Add the four terms of each sum
    always_ff @(posedge clk) begin
        pair_re <= 34'(ri_ci[0]) + 34'(rq_cq[0]) + 34'(ri_ci[1]) + 34'(rq_cq[1]);
        pair_im <= 34'(rq_ci[0]) - 34'(ri_cq[0]) + 34'(rq_ci[1]) - 34'(ri_cq[1]);
        pair_cur <= 33'(ci_ci[0]) + 33'(cq_cq[0]) + 33'(ci_ci[1]) + 33'(cq_cq[1]);
        pair_ref <= 33'(ri_ri[0]) + 33'(rq_rq[0]) + 33'(ri_ri[1]) + 33'(rq_rq[1]);
    end

    // Accumulate the eight pairs
    always_ff @(posedge clk) begin
        if (accumulate_first) begin
            corr_re <= 37'(pair_re);
            corr_im <= 37'(pair_im);
            energy_cur <= 36'(pair_cur);
            energy_ref <= 36'(pair_ref);
        end else if (accumulate) begin
            corr_re <= corr_re + 37'(pair_re);
            corr_im <= corr_im + 37'(pair_im);
            energy_cur <= energy_cur + 36'(pair_cur);
            energy_ref <= energy_ref + 36'(pair_ref);
        end
    end

endmodule
