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
    logic               load;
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
    logic               start_zero;

    // Iterations
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic               frozen;
    logic [2:0]         step;
    logic [4:0]         shift_even;
    logic [4:0]         shift_odd;
    logic [4:0]         shift_both;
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
    logic [15:0]        mid_angle;

    assign measure = phase == 4'd15;
    assign normalize = phase == 4'd0;
    assign load = phase == 4'd1;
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
            zero <= length == 6'd0;
        end
        if (normalize) begin
            start_x <= 17'(corr_re >>> shift);
            start_y <= 17'(corr_im >>> shift);
            start_zero <= zero;
        end
    end

    // Rotate into the right half-plane and start from minus the NCO term
    always_ff @(posedge clk) begin
        if (load) begin
            x <= start_x[16] ? -20'(start_x) : 20'(start_x);
            y <= start_x[16] ? -20'(start_y) : 20'(start_y);
            angle <= (start_x[16] ? 16'h8000 : 16'h0000) - nco_term;
            frozen <= start_zero;
            step <= 3'd0;
        end else if (iterate) begin
            x <= mid_below ? x_minus : x_plus;
            y <= mid_below ? y_minus : y_plus;
            if (!frozen) begin
                angle <= mid_angle + (mid_below ? -alpha({step, 1'b1}) : alpha({step, 1'b1}));
            end
            step <= step + 3'd1;
        end
    end

    // Two vectoring iterations a cycle, i = 2c and 2c + 1. The second
    // iteration's shifted operand is rebuilt from the registers as
    // floor((a +- b) / 2^k) = (a >> k) +- (b >> k) + a carry or borrow of the
    // low k bits, so both of its outcomes are summed while the sign of the
    // middle y settles, and that sign only selects.
    assign shift_even = {1'b0, step, 1'b0};
    assign shift_odd = {1'b0, step, 1'b1};
    assign shift_both = {step, 2'b01};
    assign low_mask = ~(20'hFFFFF << shift_odd);
    assign turn_down = !y[19];
    assign toward_down = {20{turn_down}};
    assign toward_up = {20{!turn_down}};

    assign x_even = x >>> shift_even;
    assign y_even = y >>> shift_even;
    assign x_odd = x >>> shift_odd;
    assign y_odd = y >>> shift_odd;
    assign x_both = x >>> shift_both;
    assign y_both = y >>> shift_both;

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

    // Sum the second iteration for a middle y at or above zero, and below it
    assign x_plus = x + (y_even ^ toward_up) + y_odd + (x_both ^ toward_down)
                  + (turn_down ? {20{y_borrow}} : {19'd0, y_carry}) + 20'd1;
    assign x_minus = x + (y_even ^ toward_up) + ~y_odd + (x_both ^ toward_up)
                   + (turn_down ? {19'd0, y_borrow} : {20{y_carry}}) + (turn_down ? 20'd1 : 20'd3);
    assign y_plus = y + (x_even ^ toward_down) + ~x_odd + (y_both ^ toward_down)
                  + (turn_down ? {20{x_carry}} : {19'd0, x_borrow}) + (turn_down ? 20'd3 : 20'd1);
    assign y_minus = y + (x_even ^ toward_down) + x_odd + (y_both ^ toward_up)
                   + (turn_down ? {19'd0, x_carry} : {20{x_borrow}}) + 20'd1;

    assign mid_angle = turn_down ? angle + alpha({step, 1'b0}) : angle - alpha({step, 1'b0});

endmodule
