// Correlation angle by CORDIC

module tracker_angle (
    input  logic               clk,
    input  logic               test_mode,
    input  logic [3:0]         phase,
    input  logic signed [36:0] corr_re,
    input  logic signed [36:0] corr_im,
    input  logic [15:0]        nco_term,
    output logic [15:0]        angle
);

    logic               measure;
    logic               choose_shift;
    logic               normalize;
    logic               iterate;
    logic               measure_clk;

    // Normalization
    logic [36:0]        folded_re;
    logic [36:0]        folded_im;
    logic [5:0]         folded_length_re;
    logic [5:0]         folded_length_im;
    logic [5:0]         measured_re;
    logic [5:0]         measured_im;
    logic               carry_re;
    logic               carry_im;
    logic [5:0]         length_re;
    logic [5:0]         length_im;
    logic [5:0]         length;
    logic [4:0]         shift;
    logic               zero;
    logic signed [16:0] start_x;
    logic signed [16:0] start_y;
    logic               start_left;

    // Iterations
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic               frozen;
    logic [2:0]         step;
    logic [1:0][6:0]    select_x_even;
    logic [1:0][6:0]    select_y_even;
    logic [1:0][6:0]    select_x_odd;
    logic [1:0][6:0]    select_y_odd;
    logic [1:0][6:0]    select_x_both;
    logic [1:0][6:0]    select_y_both;
    logic               turn_down;
    logic               turn_up;
    logic [19:0]        toward_down;
    logic [19:0]        toward_up;
    logic [19:0]        x_even;
    logic [19:0]        y_even;
    logic [19:0]        x_odd;
    logic [19:0]        y_odd;
    logic [19:0]        x_both;
    logic [19:0]        y_both;
    // Only the sign and the carries into the odd bits are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0]        x_carries;
    logic [19:0]        mid_carries;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               x_low_carry;
    logic               y_low_carry;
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
    logic [15:0]        last_term;

    assign measure = phase == 4'd0;
    assign choose_shift = phase == 4'd1;
    assign normalize = phase == 4'd2;
    assign iterate = phase >= 4'd3 && phase <= 4'd9;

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

    // Shift right by scale * k + offset for the one-hot select k, which has
    // one ring for the lower ten bits and one for the upper ten
    function automatic logic [19:0] shift_by_select(
        input logic signed [19:0] value,
        input logic [1:0][6:0]    select,
        input int                 scale,
        input int                 offset
    );
        logic [19:0] result;
        logic [19:0] shifted;
        result = '0;
        for (int k = 0; k < 7; k++) begin
            shifted = 20'(value >>> (scale * k + offset));
            for (int b = 0; b < 10; b++) begin
                result[b] = result[b] | (select[0][k] & shifted[b]);
            end
            for (int b = 10; b < 20; b++) begin
                result[b] = result[b] | (select[1][k] & shifted[b]);
            end
        end
        return result;
    endfunction

    function automatic logic [1:0][6:0] rotate_rings(input logic [1:0][6:0] rings);
        return {rings[1][5:0], rings[1][6], rings[0][5:0], rings[0][6]};
    endfunction

    // Carries into every bit of a + b + carry_in, by a Kogge-Stone prefix
    // with the carry-in merged last. Synthesis keeps this form shallower than
    // the adder that it infers from a plus, which its generic pass ripples.
    function automatic logic [19:0] prefix_carries(
        input logic [19:0] a,
        input logic [19:0] b,
        input logic        carry_in
    );
        logic [19:0] generate_bits;
        logic [19:0] propagate_bits;
        logic [19:0] carries;
        generate_bits = a & b;
        propagate_bits = a | b;
        for (int distance = 1; distance < 20; distance = distance * 2) begin
            for (int i = 19; i >= distance; i--) begin
                generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
            end
        end
        carries[0] = carry_in;
        for (int i = 1; i < 20; i++) begin
            carries[i] = generate_bits[i - 1] | (propagate_bits[i - 1] & carry_in);
        end
        return carries;
    endfunction

    function automatic logic [19:0] prefix_sum(
        input logic [19:0] a,
        input logic [19:0] b,
        input logic        carry_in
    );
        return a ^ b ^ prefix_carries(a, b, carry_in);
    endfunction

    // Carry into bit 2k + 1 for the one-hot select k
    function automatic logic carry_at_select(
        input logic [19:0] carries,
        input logic [6:0]  select
    );
        logic result;
        result = 1'b0;
        for (int k = 0; k < 7; k++) begin
            result = result | (select[k] & carries[2 * k + 1]);
        end
        return result;
    endfunction

    // Sum four rows and up to two units by two carry-save levels. Each unit
    // takes the free lowest bit of a carry row, so that only the late
    // carry-in reaches the prefix adder.
    function automatic logic [19:0] sum_of_four(
        input logic [19:0] base,
        input logic [19:0] first,
        input logic [19:0] second,
        input logic [19:0] third,
        input logic        unit_first,
        input logic        unit_second,
        input logic        carry_in
    );
        logic [19:0] partial_sum;
        logic [19:0] partial_carry;
        logic [19:0] row_sum;
        logic [19:0] row_carry;
        partial_sum = base ^ first ^ second;
        partial_carry = {(base[18:0] & first[18:0]) | (base[18:0] & second[18:0]) | (first[18:0] & second[18:0]), unit_first};
        row_sum = partial_sum ^ partial_carry ^ third;
        row_carry = {(partial_sum[18:0] & partial_carry[18:0]) | (partial_sum[18:0] & third[18:0])
                    | (partial_carry[18:0] & third[18:0]), unit_second};
        return prefix_sum(row_sum, row_carry, carry_in);
    endfunction

    // Take the bit length of |value| from ~value, which is |value| - 1, and add
    // one only when ~value is all ones below its top bit. This avoids a negation.
    assign folded_re = corr_re[36] ? ~corr_re : corr_re;
    assign folded_im = corr_im[36] ? ~corr_im : corr_im;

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

    // Measure both bit lengths, then pick the larger one a cycle later
    clock_gate u_measure_gate (
        .clk      (clk),
        .enable   (measure),
        .test_mode(test_mode),
        .gated_clk(measure_clk)
    );

    always_ff @(posedge measure_clk) begin
        measured_re <= folded_length_re;
        measured_im <= folded_length_im;
        carry_re <= corr_re[36] && ((folded_re >> 1) & ~folded_re) == 37'd0;
        carry_im <= corr_im[36] && ((folded_im >> 1) & ~folded_im) == 37'd0;
        zero <= corr_re == 37'sd0 && corr_im == 37'sd0;
    end

    assign length_re = measured_re + {5'd0, carry_re};
    assign length_im = measured_im + {5'd0, carry_im};
    assign length = length_re > length_im ? length_re : length_im;

    always_ff @(posedge clk) begin
        if (choose_shift) begin
            shift <= length > 6'd16 ? 5'(length - 6'd16) : 5'd0;
        end
    end

    // Rotate into the right half-plane at the start
    assign start_x = 17'(corr_re >>> shift);
    assign start_y = 17'(corr_im >>> shift);
    assign start_left = start_x[16];

    // Hold the direction in flops of its own, apart from the sign of y, and
    // its complement in another, so that each drives half of the operand rows
    always_ff @(posedge clk) begin
        if (normalize) begin
            x <= start_left ? prefix_sum(~20'(start_x), 20'd0, 1'b1) : 20'(start_x);
            y <= start_left ? prefix_sum(~20'(start_y), 20'd0, 1'b1) : 20'(start_y);
            turn_down <= start_left ? start_y <= 17'sd0 : start_y >= 17'sd0;
            turn_up <= start_left ? start_y > 17'sd0 : start_y < 17'sd0;
            frozen <= zero;
        end else if (iterate) begin
            x <= mid_below ? x_minus : x_plus;
            y <= mid_below ? y_minus : y_plus;
            turn_down <= mid_below ? !y_minus[19] : !y_plus[19];
            turn_up <= mid_below ? y_minus[19] : y_plus[19];
        end
    end

    // Keep the step one-hot in two rings of flops for each shifted operand,
    // so that every select bit drives ten gates without a buffer. Synthesis
    // cannot merge the rings, because no flop of one ring has the same
    // inputs as a flop of another.
    always_ff @(posedge clk) begin
        if (normalize) begin
            select_x_even <= {2{7'd1}};
            select_y_even <= {2{7'd1}};
            select_x_odd <= {2{7'd1}};
            select_y_odd <= {2{7'd1}};
            select_x_both <= {2{7'd1}};
            select_y_both <= {2{7'd1}};
        end else if (iterate) begin
            select_x_even <= rotate_rings(select_x_even);
            select_y_even <= rotate_rings(select_y_even);
            select_x_odd <= rotate_rings(select_x_odd);
            select_y_odd <= rotate_rings(select_y_odd);
            select_x_both <= rotate_rings(select_x_both);
            select_y_both <= rotate_rings(select_y_both);
        end
    end

    // Two vectoring iterations a cycle, i = 2c and 2c + 1. The second
    // iteration's shifted operand is rebuilt from the registers as
    // floor((a +- b) / 2^k) = (a >> k) +- (b >> k) + a carry or borrow of the
    // low k bits, so both of its outcomes are summed while the sign of the
    // middle y settles, and that sign only selects.
    assign toward_down = {20{turn_down}};
    assign toward_up = {20{turn_up}};

    assign x_even = shift_by_select(x, select_x_even, 2, 0);
    assign y_even = shift_by_select(y, select_y_even, 2, 0);
    assign x_odd = shift_by_select(x, select_x_odd, 2, 1);
    assign y_odd = shift_by_select(y, select_y_odd, 2, 1);
    assign x_both = shift_by_select(x, select_x_both, 4, 1);
    assign y_both = shift_by_select(y, select_y_both, 4, 1);

    // The carry or borrow of the low k + 1 bits is the carry into bit k + 1
    // of the first iteration's sum, which its prefix already has
    assign x_carries = prefix_carries(x, y_even ^ toward_up, turn_up);
    assign mid_carries = prefix_carries(y, x_even ^ toward_down, turn_down);
    assign x_low_carry = carry_at_select(x_carries, select_x_odd[0]);
    assign y_low_carry = carry_at_select(mid_carries, select_y_odd[0]);

    // Sign of the middle y
    assign mid_below = y[19] ^ x_even[19] ^ turn_down ^ mid_carries[19];

    // Sum the second iteration for a middle y at or above zero, and below it
    assign x_plus = sum_of_four(x, y_even ^ toward_up, y_odd, x_both ^ toward_down,
                                turn_up, 1'b0, y_low_carry);
    assign x_minus = sum_of_four(x, y_even ^ toward_up, ~y_odd, x_both ^ toward_up,
                                 1'b1, turn_up, !y_low_carry);
    assign y_plus = sum_of_four(y, x_even ^ toward_down, ~x_odd, y_both ^ toward_down,
                                1'b1, turn_down, !x_low_carry);
    assign y_minus = sum_of_four(y, x_even ^ toward_down, x_odd, y_both ^ toward_up,
                                 turn_down, 1'b0, x_low_carry);

    // Add the two rotations of a cycle to the angle one cycle later, from
    // registered directions. Iteration 14 adds only its direction, which is
    // the sign of y after the last cycle, and iteration 15 adds nothing
    // because alpha(15) is 0.
    always_ff @(posedge clk) begin
        rotate <= iterate && !frozen;
        rotated_down <= turn_down;
        rotated_below <= mid_below;
    end

    assign even_term = rotated_down ? alpha({step, 1'b0}) : -alpha({step, 1'b0});
    assign odd_term = rotated_below ? -alpha({step, 1'b1}) : alpha({step, 1'b1});
    assign last_term = step != 3'd6 ? 16'd0 : turn_down ? 16'd1 : 16'hffff;

    // Start from minus the NCO term
    always_ff @(posedge clk) begin
        if (normalize) begin
            angle <= (start_left ? 16'h8000 : 16'h0000) - nco_term;
            step <= 3'd0;
        end else if (rotate) begin
            angle <= angle + even_term + odd_term + last_term;
            step <= step + 3'd1;
        end
    end

endmodule
