// Bit length of an unsigned value

module tracker_bit_length #(
    parameter int WIDTH = 37
) (
    input  logic [WIDTH-1:0] value,
    output logic [5:0]       length
);

    logic [WIDTH-1:0] smear;
    logic [WIDTH-1:0] leading;

    // Spread the top one downwards in log2(WIDTH) steps
    always_comb begin
        smear = value;
        for (int step = 1; step < WIDTH; step = step * 2) begin
            smear = smear | (smear >> step);
        end
    end

    assign leading = smear & ~(smear >> 1);

    // Encode the position of the leading one, counted from one
    always_comb begin
        length = 6'd0;
        for (int i = 0; i < WIDTH; i++) begin
            length = length | ({6{leading[i]}} & 6'(i + 1));
        end
    end

endmodule
