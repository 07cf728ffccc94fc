// Correlation angle by CORDIC

module tracker_angle (
    input  logic               clk,
    input  logic [3:0]         phase,
    input  logic signed [36:0] corr_re,
    input  logic signed [36:0] corr_im,
    input  logic [15:0]        nco_term,
    output logic [15:0]        angle
);

    logic               normalize;
    logic               load;
    logic               iterate;
    logic [2:0]         step;

    logic [5:0]         length_re;
    logic [5:0]         length_im;
    logic [5:0]         length;
    logic [4:0]         shift;
    logic signed [16:0] shifted_re;
    logic signed [16:0] shifted_im;

    logic signed [16:0] start_x;
    logic signed [16:0] start_y;
    logic               start_zero;

    logic signed [19:0] x;
    logic signed [19:0] y;
    logic               frozen;
    logic signed [19:0] mid_x;
    logic signed [19:0] mid_y;
    logic [15:0]        mid_angle;
    logic signed [19:0] next_x;
    logic signed [19:0] next_y;
    logic [15:0]        next_angle;

    assign normalize = phase == 4'd15;
    assign load = phase == 4'd0;
    assign iterate = phase >= 4'd1 && phase <= 4'd8;
    assign step = 3'(phase - 4'd1);

    // Take the bit length of |value| from ~value, which is |value| - 1, and add
    // one only when ~value is all ones below its top bit. This avoids a negation.
    function automatic logic [5:0] magnitude_length(input logic signed [36:0] value);
        logic [36:0] folded;
        logic [5:0]  length_folded;
        folded = value[36] ? ~value : value;
        length_folded = 6'd0;
        for (int i = 0; i < 37; i++) begin
            if (folded[i]) begin
                length_folded = 6'(i + 1);
            end
        end
        if (value[36] && ((folded >> 1) & ~folded) == 37'd0) begin
            length_folded = length_folded + 6'd1;
        end
        return length_folded;
    endfunction

    function automatic logic [15:0] alpha(input logic [3:0] index);
        case (index)
            4'd0:    return 16'd8192;
            4'd1:    return 16'd4836;
            4'd2:    return 16'd2555;
            4'd3:    return 16'd1297;
            4'd4:    return 16'd651;
            4'd5:    return 16'd326;
            4'd6:    return 16'd163;
            4'd7:    return 16'd81;
            4'd8:    return 16'd41;
            4'd9:    return 16'd20;
            4'd10:   return 16'd10;
            4'd11:   return 16'd5;
            4'd12:   return 16'd3;
            4'd13:   return 16'd1;
            4'd14:   return 16'd1;
            default: return 16'd0;
        endcase
    endfunction

    // Normalize to 16 bits of magnitude
    assign length_re = magnitude_length(corr_re);
    assign length_im = magnitude_length(corr_im);
    assign length = length_re > length_im ? length_re : length_im;
    assign shift = length > 6'd16 ? 5'(length - 6'd16) : 5'd0;
    assign shifted_re = 17'(corr_re >>> shift);
    assign shifted_im = 17'(corr_im >>> shift);

    always_ff @(posedge clk) begin
        if (normalize) begin
            start_x <= shifted_re;
            start_y <= shifted_im;
            start_zero <= length == 6'd0;
        end
    end

    // Rotate into the right half-plane and start from minus the NCO term
    always_ff @(posedge clk) begin
        if (load) begin
            x <= start_x[16] ? -20'(start_x) : 20'(start_x);
            y <= start_x[16] ? -20'(start_y) : 20'(start_y);
            angle <= (start_x[16] ? 16'h8000 : 16'h0000) - nco_term;
            frozen <= start_zero;
        end else if (iterate) begin
            x <= next_x;
            y <= next_y;
            angle <= next_angle;
        end
    end

    // Two vectoring iterations a cycle
    always_comb begin
        if (!y[19]) begin
            mid_x = x + (y >>> {step, 1'b0});
            mid_y = y - (x >>> {step, 1'b0});
            mid_angle = angle + alpha({step, 1'b0});
        end else begin
            mid_x = x - (y >>> {step, 1'b0});
            mid_y = y + (x >>> {step, 1'b0});
            mid_angle = angle - alpha({step, 1'b0});
        end
        if (!mid_y[19]) begin
            next_x = mid_x + (mid_y >>> {step, 1'b1});
            next_y = mid_y - (mid_x >>> {step, 1'b1});
            next_angle = mid_angle + alpha({step, 1'b1});
        end else begin
            next_x = mid_x - (mid_y >>> {step, 1'b1});
            next_y = mid_y + (mid_x >>> {step, 1'b1});
            next_angle = mid_angle - alpha({step, 1'b1});
        end
        if (frozen) begin
            next_angle = angle;
        end
    end

endmodule
