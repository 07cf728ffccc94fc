// Correlation angle by CORDIC

module tracker_angle (
    input  logic               clk,
    input  logic [3:0]         phase,
    input  logic signed [36:0] corr_re,
    input  logic signed [36:0] corr_im,
    input  logic [15:0]        nco_term,
    output logic [15:0]        angle
);

    logic               measure;
    logic               normalize;
    logic               iterate;

    // Normalization
    logic [36:0]        folded_re;
    logic [36:0]        folded_im;
    logic               carry_re;
    logic               carry_im;
    logic [5:0]         folded_length_re;
    logic [5:0]         folded_length_im;
    logic [5:0]         length_re;
    logic [5:0]         length_im;
    logic [5:0]         length;
    logic [4:0]         shift;
    logic               zero;
    logic signed [16:0] start_x;
    logic signed [16:0] start_y;

    // Iterations
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] next_y;
    logic               frozen;
    logic [2:0]         step;
    logic [7:0]         step_select_x;
    logic [7:0]         step_select_y;
    logic [19:0]        low_mask;
    logic               turn_down;
    logic [19:0]        toward_down;
    logic [19:0]        toward_up;
    logic signed [19:0] x_even;
    logic signed [19:0] y_even;
    logic signed [19:0] x_odd;
    logic signed [19:0] y_odd;
    logic signed [19:0] x_both;
    logic signed [19:0] y_both;
    logic [19:0]        x_low;
    logic [19:0]        y_low;
    logic [19:0]        x_even_low;
    logic [19:0]        y_even_low;
    logic               x_borrow;
    logic               x_carry;
    logic               y_borrow;
    logic               y_carry;
    logic signed [19:0] mid_y;
    logic               mid_below;
    logic [19:0]        x_plus;
    logic [19:0]        x_minus;
    logic [19:0]        y_plus;
    logic [19:0]        y_minus;
    logic               rotate;
    logic               rotated_down;
    logic               rotated_below;
    logic [15:0]        even_term;
    logic [15:0]        odd_term;

    assign measure = phase == 4'd0;
    assign normalize = phase == 4'd1;
    assign iterate = phase >= 4'd2 && phase <= 4'd9;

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

    // Shift right by scale * k + offset for the one-hot select k
    function automatic logic [19:0] shift_by_select(
        input logic signed [19:0] value,
        input logic [7:0]         select,
        input int                 scale,
        input int                 offset
    );
        logic [19:0] result;
        result = '0;
        for (int k = 0; k < 8; k++) begin
            result = result | ({20{select[k]}} & 20'(value >>> (scale * k + offset)));
        end
        return result;
    endfunction

    // Take the bit length of |value| from ~value, which is |value| - 1, and add
    // one only when ~value is all ones below its top bit. This avoids a negation.
    assign folded_re = corr_re[36] ? ~corr_re : corr_re;
    assign folded_im = corr_im[36] ? ~corr_im : corr_im;
    assign carry_re = corr_re[36] && ((folded_re >> 1) & ~folded_re) == 37'd0;
    assign carry_im = corr_im[36] && ((folded_im >> 1) & ~folded_im) == 37'd0;

    tracker_bit_length #(
        .WIDTH(37)
    ) u_length_re (
        .value (folded_re),
        .length(folded_length_re)
    );

    tracker_bit_length #(
        .WIDTH(37)
    ) u_length_im (
        .value (folded_im),
        .length(folded_length_im)
    );

    // Measure the larger magnitude, then shift it to 16 bits a cycle later
    assign length_re = folded_length_re + {5'd0, carry_re};
    assign length_im = folded_length_im + {5'd0, carry_im};
    assign length = length_re > length_im ? length_re : length_im;

    always_ff @(posedge clk) begin
        if (measure) begin
            shift <= length > 6'd16 ? 5'(length - 6'd16) : 5'd0;
            zero <= corr_re == 37'sd0 && corr_im == 37'sd0;
        end
    end

    assign start_x = 17'(corr_re >>> shift);
    assign start_y = 17'(corr_im >>> shift);

    // Rotate into the right half-plane at the start
    always_comb begin
        next_y = mid_below ? y_minus : y_plus;
        if (normalize) begin
            next_y = start_x[16] ? -20'(start_y) : 20'(start_y);
        end
    end

    // Hold the direction in a flop of its own, apart from the sign of y,
    // because the sign already drives the fill of every shifted copy of y.
    always_ff @(posedge clk) begin
        if (normalize) begin
            x <= start_x[16] ? -20'(start_x) : 20'(start_x);
            frozen <= zero;
        end else if (iterate) begin
            x <= mid_below ? x_minus : x_plus;
        end
        if (normalize || iterate) begin
            y <= next_y;
            turn_down <= !next_y[19];
        end
    end

    // Keep the step one-hot in two copies, one for each of x and y, and the
    // mask of the odd shift in a register, so that the shifters start from
    // flops instead of a decoder and its fanout tree.
    always_ff @(posedge clk) begin
        if (normalize) begin
            step_select_x <= 8'd1;
            step_select_y <= 8'd1;
            low_mask <= 20'h00001;
        end else if (iterate) begin
            step_select_x <= {step_select_x[6:0], step_select_x[7]};
            step_select_y <= {step_select_y[6:0], step_select_y[7]};
            low_mask <= {low_mask[17:0], 2'b11};
        end
    end

    // Two vectoring iterations a cycle, i = 2c and 2c + 1. The second
    // iteration's shifted operand is rebuilt from the registers as
    // floor((a +- b) / 2^k) = (a >> k) +- (b >> k) + a carry or borrow of the
    // low k bits, so both of its outcomes are summed while the sign of the
    // middle y settles, and that sign only selects.
    assign toward_down = {20{turn_down}};
    assign toward_up = {20{!turn_down}};

    assign x_even = shift_by_select(x, step_select_x, 2, 0);
    assign y_even = shift_by_select(y, step_select_y, 2, 0);
    assign x_odd = shift_by_select(x, step_select_x, 2, 1);
    assign y_odd = shift_by_select(y, step_select_y, 2, 1);
    assign x_both = shift_by_select(x, step_select_x, 4, 1);
    assign y_both = shift_by_select(y, step_select_y, 4, 1);

    assign x_low = x & low_mask;
    assign y_low = y & low_mask;
    assign x_even_low = x_even & low_mask;
    assign y_even_low = y_even & low_mask;
    assign y_borrow = y_low < x_even_low;
    assign y_carry = y_low > (~x_even & low_mask);
    assign x_borrow = x_low < y_even_low;
    assign x_carry = x_low > (~y_even & low_mask);

    // Sum the middle y for its sign
    assign mid_y = y + (x_even ^ toward_down) + {19'd0, turn_down};
    assign mid_below = mid_y < 20'sd0;

    // Sum the second iteration for a middle y at or above zero, and below it.
    // The carry or borrow of the low bits is folded with the constant into a
    // constant and a single carry bit, so that the compare only adds a
    // carry-in instead of a full row.
    assign x_plus = x + (y_even ^ toward_up) + y_odd + (x_both ^ toward_down)
                  + (turn_down ? 20'd0 : 20'd1) + {19'd0, turn_down ? !y_borrow : y_carry};
    assign x_minus = x + (y_even ^ toward_up) + ~y_odd + (x_both ^ toward_up)
                   + (turn_down ? 20'd1 : 20'd2) + {19'd0, turn_down ? y_borrow : !y_carry};
    assign y_plus = y + (x_even ^ toward_down) + ~x_odd + (y_both ^ toward_down)
                  + (turn_down ? 20'd2 : 20'd1) + {19'd0, turn_down ? !x_carry : x_borrow};
    assign y_minus = y + (x_even ^ toward_down) + x_odd + (y_both ^ toward_up)
                   + (turn_down ? 20'd1 : 20'd0) + {19'd0, turn_down ? x_carry : !x_borrow};

    // Add the two rotations of a cycle to the angle one cycle later, from
    // registered directions, so that the middle sign drives only the x and y
    // selects. The last update lands in phase 10.
    always_ff @(posedge clk) begin
        rotate <= iterate && !frozen;
        rotated_down <= turn_down;
        rotated_below <= mid_below;
    end

    assign even_term = rotated_down ? alpha({step, 1'b0}) : -alpha({step, 1'b0});
    assign odd_term = rotated_below ? -alpha({step, 1'b1}) : alpha({step, 1'b1});

    // Start from minus the NCO term
    always_ff @(posedge clk) begin
        if (normalize) begin
            angle <= (start_x[16] ? 16'h8000 : 16'h0000) - nco_term;
            step <= 3'd0;
        end else if (rotate) begin
            angle <= angle + even_term + odd_term;
            step <= step + 3'd1;
        end
    end

endmodule
