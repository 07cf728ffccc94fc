// Reciprocal divider

module cf_estimator_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        start,
    input  logic [18:0] divisor,
    output logic        done,
    output logic [14:0] quotient
);

    logic        busy;
    logic [3:0]  bit_index;
    logic [18:0] divisor_value;
    logic [19:0] remainder;
    logic [20:0] trial;
    logic        divisor_clk;
    logic        division_clk;

    // Sequence one quotient bit per cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            bit_index <= '0;
            done <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                bit_index <= 4'd14;
            end else if (busy) begin
                busy <= bit_index != 4'd0;
                bit_index <= bit_index - 4'd1;
            end
            done <= busy && bit_index == 4'd0;
        end
    end

    // Divide 2^24 by restoring steps from quotient bit 14. The divisor is at
    // least 1024, so the quotient has no higher bit and the remainder starts
    // at 2^24 >> 15.
    assign trial = {remainder, 1'b0} - {2'b00, divisor_value};

    clock_gate u_divisor_gate (
        .clk      (clk),
        .enable   (start),
        .test_mode(test_mode),
        .gated_clk(divisor_clk)
    );

    clock_gate u_division_gate (
        .clk      (clk),
        .enable   (start || busy),
        .test_mode(test_mode),
        .gated_clk(division_clk)
    );

    always_ff @(posedge divisor_clk) begin
        divisor_value <= divisor;
    end

    always_ff @(posedge division_clk) begin
        if (start) begin
            remainder <= 20'd512;
        end else begin
            if (!trial[20]) begin
                remainder <= trial[19:0];
            end else begin
                remainder <= {remainder[18:0], 1'b0};
            end
            quotient <= {quotient[13:0], !trial[20]};
        end
    end

endmodule
