// Vector angle by CORDIC

module cf_estimator_angle #(
    parameter int WIDTH = 36
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             start,
    input  logic [WIDTH-1:0] x_in,
    input  logic [WIDTH-1:0] y_in,
    output logic             done,
    output logic [15:0]      angle
);

    // Set the arctangent of step 15 - r in 2^-16 turns at index r
    localparam logic [255:0] ALPHA = {
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
        16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
    };

    logic                    absolute_step;
    logic                    normalize_step;
    logic                    rotate_step;
    logic [3:0]              remaining;
    logic [3:0]              iteration;

    logic signed [WIDTH-1:0] x_value;
    logic signed [WIDTH-1:0] y_value;
    logic                    x_negative;
    logic                    y_negative;
    logic [WIDTH-2:0]        edges;
    logic                    length_carry;
    logic [5:0]              edge_length;
    logic [5:0]              length;
    logic                    zero;
    logic [4:0]              shift_next;
    logic [2:0]              coarse_shift;
    logic [3:0]              fine_shift;
    logic [18:0]             x_window;
    logic [18:0]             y_window;

    logic [15:0]             x_shifted;
    logic [15:0]             y_shifted;
    logic signed [19:0]      x_start;
    logic signed [19:0]      y_start;

    logic signed [19:0]      x;
    logic signed [19:0]      y;
    logic [15:0]             z;
    logic signed [19:0]      x_step;
    logic signed [19:0]      y_step;

    logic                    vector_clk;
    logic                    angle_clk;

    // Sequence the steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_step <= 1'b0;
            normalize_step <= 1'b0;
            rotate_step <= 1'b0;
            remaining <= '0;
            done <= 1'b0;
        end else begin
            absolute_step <= start;
            normalize_step <= absolute_step;
            if (normalize_step) begin
                rotate_step <= 1'b1;
                remaining <= 4'd15;
            end else if (rotate_step) begin
                rotate_step <= remaining != 4'd1;
                remaining <= remaining - 4'd1;
            end
            done <= rotate_step && remaining == 4'd1;
        end
    end

    // Take the vector
    clock_gate u_vector_gate (
        .clk      (clk),
        .enable   (start),
        .test_mode(test_mode),
        .gated_clk(vector_clk)
    );

    always_ff @(posedge vector_clk) begin
        x_value <= x_in;
        y_value <= y_in;
    end

    // Find the bit length b of max(|X|, |Y|). Bit i of the edges is set
    // where bits i and i + 1 differ, so the highest edge of either operand
    // gives the length of ~X for negative X and of X otherwise. |X| = ~X + 1
    // is one bit longer when X is a negative power of two, 1...10...0, and
    // b then grows by one if X is also the longer operand. Both hold when
    // no edge of either operand falls on a one of X below its sign. Lengths
    // up to 16 give no shift, so edges below bit 15 are not encoded.
    assign x_negative = x_value[WIDTH-1];
    assign y_negative = y_value[WIDTH-1];
    assign edges = (x_value[WIDTH-2:0] ^ x_value[WIDTH-1:1]) | (y_value[WIDTH-2:0] ^ y_value[WIDTH-1:1]);
    assign length_carry = (x_negative && (edges & x_value[WIDTH-2:0]) == '0)
        || (y_negative && (edges & y_value[WIDTH-2:0]) == '0);

    always_comb begin
        edge_length = 6'd15;
        for (int i = 15; i < WIDTH - 1; i++) begin
            if (edges[i]) begin
                edge_length = 6'(i + 1);
            end
        end
    end

    assign length = edge_length + 6'(length_carry);
    assign shift_next = length > 6'd16 ? 5'(length - 6'd16) : 5'd0;

    // Register the shift and the zero flag in every cycle, since they follow
    // the held vector
    always_ff @(posedge clk) begin
        zero <= edges == '0 && !x_negative && !y_negative;
        coarse_shift <= shift_next[4:2];
        fine_shift <= 4'b0001 << shift_next[1:0];
    end

    // Normalize to 16 bits. Only bits that the shift keeps below the sign
    // are taken, so inverting the shifted value of a negative operand gives
    // its inverted magnitude w.
    assign x_window = 19'(x_value >> {coarse_shift, 2'b00});
    assign y_window = 19'(y_value >> {coarse_shift, 2'b00});

    always_comb begin
        x_shifted = '0;
        y_shifted = '0;
        for (int k = 0; k < 4; k++) begin
            if (fine_shift[k]) begin
                x_shifted = x_shifted | x_window[k +: 16];
                y_shifted = y_shifted | y_window[k +: 16];
            end
        end
        x_shifted = x_shifted ^ {16{x_negative}};
        y_shifted = y_shifted ^ {16{y_negative}};
    end

    // Pre-rotate into the right half plane. X >>> sh is w for X >= 0 and ~w
    // for X < 0, so x = w + 1 and y = -(Y >>> sh) when X is negative.
    assign x_start = 20'(x_shifted) + 20'(x_negative);
    assign y_start = (20'(y_shifted) ^ {20{x_negative ^ y_negative}}) + 20'(x_negative);

    // Rotate in vectoring mode, one iteration per cycle. Step 15 turns z by
    // alpha(15) = 0, so it is left out. The x shifter counts on its own,
    // and the y shifter takes its count from the step counter, so that
    // each count loads one shifter. Only z is kept after the last step, so
    // x, y and the x count are left running between vectors.
    always_ff @(posedge clk) begin
        if (normalize_step) begin
            iteration <= '0;
        end else begin
            iteration <= iteration + 4'd1;
        end
    end

    assign x_step = x >>> iteration;
    assign y_step = y >>> ~remaining;

    // Turn x and y

    always_ff @(posedge clk) begin
        if (normalize_step) begin
            x <= x_start;
            y <= y_start;
        end else if (y >= 0) begin
            x <= x + y_step;
            y <= y - x_step;
        end else begin
            x <= x - y_step;
            y <= y + x_step;
        end
    end

    // Add up the step angles. A zero vector starts from z = 0 and keeps it.
    clock_gate u_angle_gate (
        .clk      (clk),
        .enable   (normalize_step || (rotate_step && !zero)),
        .test_mode(test_mode),
        .gated_clk(angle_clk)
    );

    always_ff @(posedge angle_clk) begin
        if (normalize_step) begin
            z <= {x_negative, 15'd0};
        end else begin
            z <= y >= 0 ? z + ALPHA[16 * remaining +: 16] : z - ALPHA[16 * remaining +: 16];
        end
    end

    assign angle = z;

    // Check that a new vector waits for the previous angle
    always_ff @(posedge clk) begin
        if (start) begin
            assert (!absolute_step && !normalize_step && !rotate_step);
        end
    end

endmodule
