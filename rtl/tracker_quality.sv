// Correlation quality

module tracker_quality (
    input  logic               clk,
    input  logic               test_mode,
    input  logic [3:0]         phase,
    input  logic signed [36:0] corr_re,
    input  logic signed [36:0] corr_im,
    input  logic [35:0]        energy_cur,
    input  logic [35:0]        energy_ref,

    // Shared multiplier: normalized operands out, product back three cycles later
    output logic signed [16:0] norm_re,
    output logic signed [16:0] norm_im,
    output logic [15:0]        norm_cur,
    output logic [15:0]        norm_ref,
    input  logic signed [33:0] product,

    input  logic [7:0]         threshold,
    output logic               low_quality,
    output logic [7:0]         quality
);

    logic [5:0]  length;
    logic [4:0]  shift;

    logic [33:0] power;
    logic [31:0] norm_product;
    logic        saturated;
    logic        empty;
    logic        first_step;
    logic [31:0] remainder;
    logic [7:0]  quotient;
    logic [31:0] divisor;
    logic [32:0] doubled;
    logic        fits;
    logic        normalize_clk;
    logic        power_clk;
    logic        divisor_clk;

    // Measure the larger energy, whose bit length is that of the OR
    tracker_bit_length #(
        .WIDTH(36)
    ) u_length (
        .value (energy_cur | energy_ref),
        .length(length)
    );

    always_ff @(posedge clk) begin
        if (phase == 4'd0) begin
            shift <= length > 6'd16 ? 5'(length - 6'd16) : 5'd0;
        end
    end

    // Normalize to 16 bits a cycle later
    clock_gate u_normalize_gate (
        .clk      (clk),
        .enable   (phase == 4'd1),
        .test_mode(test_mode),
        .gated_clk(normalize_clk)
    );

    always_ff @(posedge normalize_clk) begin
        norm_re <= 17'(corr_re >>> shift);
        norm_im <= 17'(corr_im >>> shift);
        norm_cur <= 16'(energy_cur >> shift);
        norm_ref <= 16'(energy_ref >> shift);
    end

    // Collect P and Qd from the shared multiplier
    clock_gate u_power_gate (
        .clk      (clk),
        .enable   (phase == 4'd5 || phase == 4'd6),
        .test_mode(test_mode),
        .gated_clk(power_clk)
    );

    clock_gate u_divisor_gate (
        .clk      (clk),
        .enable   (phase == 4'd7),
        .test_mode(test_mode),
        .gated_clk(divisor_clk)
    );

    always_ff @(posedge power_clk) begin
        if (phase == 4'd5) begin
            power <= 34'(product);
        end else if (phase == 4'd6) begin
            power <= power + 34'(product);
        end
    end

    always_ff @(posedge divisor_clk) begin
        norm_product <= product[31:0];
        saturated <= power >= 34'(product[31:0]);
        empty <= product[31:0] == 32'd0;
    end

    // Divide 256 P by Qd one bit a cycle, while P < Qd. The first step takes
    // P and Qd straight from their registers so that the quotient is ready
    // at the decision.
    assign first_step = phase == 4'd7;
    assign divisor = first_step ? product[31:0] : norm_product;
    assign doubled = first_step ? {power[31:0], 1'b0} : {remainder, 1'b0};
    assign fits = doubled >= {1'b0, divisor};

    always_ff @(posedge clk) begin
        if (phase >= 4'd7 && phase <= 4'd14) begin
            remainder <= fits ? 32'(doubled - {1'b0, divisor}) : doubled[31:0];
            quotient <= {first_step ? 7'd0 : quotient[6:0], fits};
        end
    end

    assign quality = empty ? 8'd0 : (saturated ? 8'd255 : quotient);

    // Compare the quality with QT instead of 256 P with QT * Qd. The two agree
    // for an 8-bit QT, because floor(256 P / Qd) < QT exactly when
    // 256 P < QT * Qd, and a saturated quality is never below QT.
    assign low_quality = empty || quality < threshold;

endmodule
