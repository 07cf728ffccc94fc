// Vector angle by CORDIC

module cf_estimator_angle #(
    parameter int WIDTH = 36
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic [WIDTH-1:0] x_in,
    input  logic [WIDTH-1:0] y_in,
    output logic             done,
    output logic [15:0]      angle
);

    // Set the arctangent of each step in 2^-16 turns, step 0 lowest
    localparam logic [255:0] ALPHA = {
        16'd0, 16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41,
        16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    logic                    absolute_step;
    logic                    normalize_step;
    logic                    rotate_step;
    logic [3:0]              iteration;

    logic signed [WIDTH-1:0] x_value;
    logic signed [WIDTH-1:0] y_value;
    logic [WIDTH-1:0]        x_magnitude;
    logic [WIDTH-1:0]        y_magnitude;
    logic [WIDTH-1:0]        magnitude;
    logic                    zero;

    logic [5:0]              length;
    logic [5:0]              shift;
    logic signed [16:0]      x_start;
    logic signed [16:0]      y_start;

    logic signed [19:0]      x;
    logic signed [19:0]      y;
    logic [15:0]             z;
    logic signed [19:0]      x_step;
    logic signed [19:0]      y_step;

    // Sequence the steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_step <= 1'b0;
            normalize_step <= 1'b0;
            rotate_step <= 1'b0;
            iteration <= '0;
            done <= 1'b0;
        end else begin
            absolute_step <= start;
            normalize_step <= absolute_step;
            if (normalize_step) begin
                rotate_step <= 1'b1;
            end else if (iteration == 4'd15) begin
                rotate_step <= 1'b0;
            end
            if (rotate_step) begin
                iteration <= iteration + 4'd1;
            end
            done <= rotate_step && iteration == 4'd15;
        end
    end

    // Take the vector and the larger magnitude. An OR of both magnitudes
    // has the same bit length as their maximum.
    always_ff @(posedge clk) begin
        if (start) begin
            x_value <= x_in;
            y_value <= y_in;
        end
    end

    assign x_magnitude = x_value[WIDTH-1] ? -x_value : x_value;
    assign y_magnitude = y_value[WIDTH-1] ? -y_value : y_value;

    assign magnitude = x_magnitude | y_magnitude;

    // Find the normalizing shift
    always_comb begin
        length = '0;
        for (int i = 0; i < WIDTH; i++) begin
            if (magnitude[i]) begin
                length = 6'(i + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (absolute_step) begin
            zero <= magnitude == '0;
            shift <= length > 6'd16 ? length - 6'd16 : 6'd0;
        end
    end

    // Normalize to 16 bits and pre-rotate into the right half plane
    assign x_start = 17'(x_value >>> shift);
    assign y_start = 17'(y_value >>> shift);

    // Rotate in vectoring mode, one iteration per cycle
    assign x_step = x >>> iteration;
    assign y_step = y >>> iteration;

    always_ff @(posedge clk) begin
        if (normalize_step) begin
            if (x_start < 0) begin
                x <= -20'(x_start);
                y <= -20'(y_start);
                z <= 16'd32768;
            end else begin
                x <= 20'(x_start);
                y <= 20'(y_start);
                z <= 16'd0;
            end
        end else if (rotate_step) begin
            if (y >= 0) begin
                x <= x + y_step;
                y <= y - x_step;
                z <= z + ALPHA[16 * iteration +: 16];
            end else begin
                x <= x - y_step;
                y <= y + x_step;
                z <= z - ALPHA[16 * iteration +: 16];
            end
        end
    end

    assign angle = zero ? 16'd0 : z;

    // Check that a new vector waits for the previous angle
    always_ff @(posedge clk) begin
        if (start) begin
            assert (!absolute_step && !normalize_step && !rotate_step);
        end
    end

endmodule
