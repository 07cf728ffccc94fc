// Correlation quality

module tracker_quality (
    input  logic               clk,
    input  logic [3:0]         phase,
    input  logic signed [36:0] corr_re,
    input  logic signed [36:0] corr_im,
    input  logic [35:0]        energy_cur,
    input  logic [35:0]        energy_ref,

    // Shared multiplier: normalized operands out, product back one cycle later
    output logic signed [16:0] norm_re,
    output logic signed [16:0] norm_im,
    output logic [15:0]        norm_cur,
    output logic [15:0]        norm_ref,
    output logic [15:0]        norm_product_high,
    input  logic signed [33:0] product,

    output logic               low_quality,
    output logic [7:0]         quality
);

    logic [5:0]         length_cur;
    logic [5:0]         length_ref;
    logic [5:0]         length;
    logic [4:0]         shift;
    logic signed [16:0] shifted_re;
    logic signed [16:0] shifted_im;
    logic [15:0]        shifted_cur;
    logic [15:0]        shifted_ref;

    logic [33:0] power;
    logic [31:0] norm_product;
    logic [23:0] threshold_low;
    logic [39:0] threshold;
    logic        saturated;
    logic        empty;
    logic [31:0] remainder;
    logic [7:0]  quotient;
    logic [32:0] doubled;
    logic        fits;

    function automatic logic [5:0] bit_length(input logic [35:0] value);
        logic [5:0] found;
        found = 6'd0;
        for (int i = 0; i < 36; i++) begin
            if (value[i]) begin
                found = 6'(i + 1);
            end
        end
        return found;
    endfunction

    // Normalize by the larger energy
    assign length_cur = bit_length(energy_cur);
    assign length_ref = bit_length(energy_ref);
    assign length = length_cur > length_ref ? length_cur : length_ref;
    assign shift = length > 6'd16 ? 5'(length - 6'd16) : 5'd0;
    assign shifted_re = 17'(corr_re >>> shift);
    assign shifted_im = 17'(corr_im >>> shift);
    assign shifted_cur = 16'(energy_cur >> shift);
    assign shifted_ref = 16'(energy_ref >> shift);

    always_ff @(posedge clk) begin
        if (phase == 4'd15) begin
            norm_re <= shifted_re;
            norm_im <= shifted_im;
            norm_cur <= shifted_cur;
            norm_ref <= shifted_ref;
        end
    end

    // Collect P, Qd and QT * Qd from the shared multiplier
    always_ff @(posedge clk) begin
        case (phase)
            4'd1: begin
                power <= 34'(product);
            end
            4'd2: begin
                power <= power + 34'(product);
            end
            4'd3: begin
                norm_product <= product[31:0];
                saturated <= power >= 34'(product[31:0]);
                empty <= product[31:0] == 32'd0;
            end
            4'd4: begin
                threshold_low <= product[23:0];
            end
            4'd5: begin
                threshold <= 40'(threshold_low) + {product[23:0], 16'd0};
            end
            4'd6: begin
                low_quality <= empty || {power, 8'd0} < 42'(threshold);
            end
            default: begin
            end
        endcase
    end

    assign norm_product_high = norm_product[31:16];

    // Divide 256 P by Qd one bit a cycle, while P < Qd
    assign doubled = {remainder, 1'b0};
    assign fits = doubled >= {1'b0, norm_product};

    always_ff @(posedge clk) begin
        if (phase == 4'd3) begin
            remainder <= power[31:0];
            quotient <= 8'd0;
        end else if (phase >= 4'd4 && phase <= 4'd11) begin
            if (fits) begin
                remainder <= 32'(doubled - {1'b0, norm_product});
                quotient <= {quotient[6:0], 1'b1};
            end else begin
                remainder <= doubled[31:0];
                quotient <= {quotient[6:0], 1'b0};
            end
        end
    end

    assign quality = empty ? 8'd0 : (saturated ? 8'd255 : quotient);

endmodule
