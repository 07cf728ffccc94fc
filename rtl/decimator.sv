// Polyphase decimate-by-4 filter

module decimator #(
    parameter int FIR_TAPS = 24
) (
    input  logic                   clk,
    input  logic                   rst_n,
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

    // Size the datapath. Every input sample adds into GROUPS open outputs
    // for I and Q, and its products are spread over MULTIPLIERS in three
    // issue cycles.
    localparam int GROUPS = (FIR_TAPS + 3) / 4;
    localparam int PRODUCTS = 2 * GROUPS;
    localparam int MULTIPLIERS = (PRODUCTS + 2) / 3;
    localparam int SUM_WIDTH = 32 + $clog2(FIR_TAPS);

    logic signed [15:0]          staged [FIR_TAPS];
    logic signed [15:0]          active [FIR_TAPS];

    logic signed [15:0]          hold_i;
    logic signed [15:0]          hold_q;
    logic [1:0]                  phase;

    logic                        issue_valid;
    logic [1:0]                  issue_slot;
    logic                        issue_first;
    logic                        operand_valid;
    logic [1:0]                  operand_slot;
    logic [1:0]                  operand_phase;
    logic                        operand_first;
    logic                        product_valid;
    logic [1:0]                  product_slot;
    logic [1:0]                  product_phase;
    logic                        product_first;

    logic signed [15:0]          issue_coef [MULTIPLIERS];
    logic signed [15:0]          issue_sample [MULTIPLIERS];
    logic signed [15:0]          operand_coef [MULTIPLIERS];
    logic signed [15:0]          operand_sample [MULTIPLIERS];
    logic signed [24:0]          product_low [MULTIPLIERS];
    logic signed [23:0]          product_high [MULTIPLIERS];

    logic signed [SUM_WIDTH-1:0] partial [PRODUCTS];
    logic signed [SUM_WIDTH-1:0] addend [MULTIPLIERS];
    logic signed [SUM_WIDTH-1:0] sum [MULTIPLIERS];
    logic signed [SUM_WIDTH-1:0] updated [PRODUCTS];

    logic                        restart;
    logic                        finish;
    logic                        finished;
    logic                        finished_first;
    logic                        shift;
    logic                        first_pending;
    logic [15:0]                 result_i;
    logic [15:0]                 result_q;

    // Map product u of an input of phase r to its tap, or -1 beyond the filter
    function automatic int tap_of(int u, int r);
        int tap;
        tap = 4 * (u / 2) + 3 - r;
        return tap < FIR_TAPS ? tap : -1;
    endfunction

    // Clamp a scaled sum to 16 bits
    function automatic logic [15:0] saturate(logic signed [SUM_WIDTH-16:0] scaled);
        if (scaled > 32767) begin
            return 16'h7fff;
        end else if (scaled < -32768) begin
            return 16'h8000;
        end
        return scaled[15:0];
    endfunction

    // Load the next line's taps, and switch to them when its first sample
    // arrives. The previous line's last samples are then still in the
    // multipliers, and they must finish with the taps of their own line.
    always_ff @(posedge clk) begin
        for (int t = 0; t < FIR_TAPS; t++) begin
            if (fe_load) begin
                staged[t] <= cfg_coef[16*t +: 16];
            end
            if (mix_valid && mix_first) begin
                active[t] <= staged[t];
            end
        end
    end

    // Hold the input sample
    always_ff @(posedge clk) begin
        if (mix_valid) begin
            hold_i <= mix_i;
            hold_q <= mix_q;
        end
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

    // Select operands of each multiplier
    always_comb begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            issue_coef[k] = '0;
            issue_sample[k] = '0;
            for (int s = 0; s < 3; s++) begin
                if (k + MULTIPLIERS * s < PRODUCTS && issue_slot == 2'(s)) begin
                    issue_sample[k] = (k + MULTIPLIERS * s) % 2 == 1 ? hold_q : hold_i;
                    for (int r = 0; r < 4; r++) begin
                        if (tap_of(k + MULTIPLIERS * s, r) >= 0 && phase == 2'(r)) begin
                            issue_coef[k] = issue_coef[k] | active[tap_of(k + MULTIPLIERS * s, r)];
                        end
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            operand_coef[k] <= issue_coef[k];
            operand_sample[k] <= issue_sample[k];
        end
    end

    // Multiply by the low and high coefficient bytes apart, to keep a
    // multiplier stage well inside the clock period
    always_ff @(posedge clk) begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            product_low[k] <= operand_sample[k] * $signed({1'b0, operand_coef[k][7:0]});
            product_high[k] <= operand_sample[k] * $signed(operand_coef[k][15:8]);
        end
    end

    // Carry slot tags along the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_slot <= '0;
            operand_phase <= '0;
            operand_first <= 1'b0;
            product_valid <= 1'b0;
            product_slot <= '0;
            product_phase <= '0;
            product_first <= 1'b0;
        end else begin
            operand_valid <= issue_valid;
            operand_slot <= issue_slot;
            operand_phase <= phase;
            operand_first <= issue_first;
            product_valid <= operand_valid;
            product_slot <= operand_slot;
            product_phase <= operand_phase;
            product_first <= operand_first;
        end
    end

    // Accumulate. Slot 0 of a line's first sample starts from zero, slot 0
    // of phase 3 completes the oldest output, and slot 2 of phase 3 moves
    // every open output one place down.
    assign restart = product_valid && product_first && product_slot == 2'd0;
    assign finish = product_valid && product_phase == 2'd3 && product_slot == 2'd0;
    assign shift = product_valid && product_phase == 2'd3 && product_slot == 2'd2;

    always_comb begin
        for (int k = 0; k < MULTIPLIERS; k++) begin
            addend[k] = '0;
            for (int s = 0; s < 3; s++) begin
                if (k + MULTIPLIERS * s < PRODUCTS && product_slot == 2'(s) && !restart) begin
                    addend[k] = partial[k + MULTIPLIERS * s];
                end
            end
            sum[k] = addend[k] + SUM_WIDTH'(product_low[k]) + (SUM_WIDTH'(product_high[k]) <<< 8);
        end
    end

    always_comb begin
        for (int u = 0; u < PRODUCTS; u++) begin
            if (product_valid && product_slot == 2'(u / MULTIPLIERS)) begin
                updated[u] = sum[u % MULTIPLIERS];
            end else if (restart) begin
                updated[u] = '0;
            end else begin
                updated[u] = partial[u];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int u = 0; u < PRODUCTS; u++) begin
            if (!shift) begin
                partial[u] <= updated[u];
            end else if (u + 2 < PRODUCTS) begin
                partial[u] <= updated[u + 2];
            end else begin
                partial[u] <= '0;
            end
        end
    end

    // Saturate the completed output a cycle later, from the partial sums.
    // They keep it until the shift two cycles on, or a restart one cycle on.
    assign result_i = saturate(partial[0][SUM_WIDTH-1:15]);
    assign result_q = saturate(partial[1][SUM_WIDTH-1:15]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
            finished <= 1'b0;
            finished_first <= 1'b0;
            bb_valid <= 1'b0;
            bb_first <= 1'b0;
        end else begin
            if (restart) begin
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

    always_ff @(posedge clk) begin
        if (finished) begin
            bb_data <= {result_i, result_q};
        end
    end

    // Check that only a line's first sample arrives before all three slots
    // of the previous sample have issued
    always_ff @(posedge clk) begin
        if (mix_valid && !mix_first) begin
            assert (!issue_valid || issue_slot == 2'd2);
        end
    end

endmodule
