// Shared displacement tracker

module tracker #(
    parameter int OFFSET_LIMIT = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Lane 0 front end
    input  logic        line_start_0,
    input  logic        window_close_0,
    input  logic [7:0]  line_windows_m1_0,
    input  logic [7:0]  line_quality_threshold_0,
    input  logic [15:0] line_alias_threshold_0,
    input  logic [15:0] line_nco_freq_0,
    input  logic        recip_valid_0,
    input  logic [14:0] recip_0,
    input  logic [7:0]  recip_window_0,
    input  logic [35:0] energy_0,

    // Lane 1 front end
    input  logic        line_start_1,
    input  logic        window_close_1,
    input  logic [7:0]  line_windows_m1_1,
    input  logic [7:0]  line_quality_threshold_1,
    input  logic [15:0] line_alias_threshold_1,
    input  logic [15:0] line_nco_freq_1,
    input  logic        recip_valid_1,
    input  logic [14:0] recip_1,
    input  logic [7:0]  recip_window_1,
    input  logic [35:0] energy_1,

    // Lane 0 results (strain_fitter)
    output logic        result_valid_0,
    output logic [15:0] result_displacement_0,
    output logic [7:0]  result_quality_0,
    output logic        result_spare_0,
    output logic        result_first_0,
    output logic [7:0]  result_window_0,

    // Lane 1 results (strain_fitter)
    output logic        result_valid_1,
    output logic [15:0] result_displacement_1,
    output logic [7:0]  result_quality_1,
    output logic        result_spare_1,
    output logic        result_first_1,
    output logic [7:0]  result_window_1,

    // Lane 0 buffers (buffer_ctrl)
    output logic        read_start_0,
    output logic [8:0]  read_cur_start_0,
    output logic [8:0]  read_ref_start_0,
    input  logic [31:0] cur_bank0_data_0,
    input  logic [31:0] cur_bank1_data_0,
    input  logic [31:0] ref_bank0_data_0,
    input  logic [31:0] ref_bank1_data_0,
    input  logic        window_ready_0,
    input  logic        window_underrun_0,
    input  logic [8:0]  window_cur_start_0,
    input  logic [8:0]  window_ref_start_0,
    input  logic [11:0] window_release_0,
    output logic        release_valid_0,
    output logic [11:0] release_pointer_0,

    // Lane 1 buffers (buffer_ctrl)
    output logic        read_start_1,
    output logic [8:0]  read_cur_start_1,
    output logic [8:0]  read_ref_start_1,
    input  logic [31:0] cur_bank0_data_1,
    input  logic [31:0] cur_bank1_data_1,
    input  logic [31:0] ref_bank0_data_1,
    input  logic [31:0] ref_bank1_data_1,
    input  logic        window_ready_1,
    input  logic        window_underrun_1,
    input  logic [8:0]  window_cur_start_1,
    input  logic [8:0]  window_ref_start_1,
    input  logic [11:0] window_release_1,
    output logic        release_valid_1,
    output logic [11:0] release_pointer_1,

    // Lane 0 seeds (seed_store)
    output logic        seed_read_0,
    output logic [7:0]  seed_read_index_0,
    output logic [3:0]  seed_read_epoch_0,
    input  logic [6:0]  seed_offset_0,
    input  logic [7:0]  seed_quality_0,
    input  logic        seed_valid_0,
    input  logic        seed_busy_0,
    output logic        seed_write_0,
    output logic [7:0]  seed_write_index_0,
    output logic [6:0]  seed_write_offset_0,
    output logic [7:0]  seed_write_quality_0,
    output logic [3:0]  seed_write_epoch_0,
    output logic        seed_write_completes_0,

    // Lane 1 seeds (seed_store)
    output logic        seed_read_1,
    output logic [7:0]  seed_read_index_1,
    output logic [3:0]  seed_read_epoch_1,
    input  logic [6:0]  seed_offset_1,
    input  logic [7:0]  seed_quality_1,
    input  logic        seed_valid_1,
    input  logic        seed_busy_1,
    output logic        seed_write_1,
    output logic [7:0]  seed_write_index_1,
    output logic [6:0]  seed_write_offset_1,
    output logic [7:0]  seed_write_quality_1,
    output logic [3:0]  seed_write_epoch_1,
    output logic        seed_write_completes_1
);

    logic [6:0] frame_cycle;
    logic [6:0] next_frame_cycle;
    logic [3:0] phase;
    logic       slot_lane;
    logic       next_lane;

    // Pass settings from each lane
    logic [15:0] pass_nco_freq [2];
    logic [6:0]  pass_offset [2];
    logic [7:0]  pass_quality_threshold [2];
    logic [15:0] pass_alias_threshold [2];
    logic [14:0] pass_recip [2];
    logic [35:0] pass_energy [2];

    // Shared datapath
    logic signed [36:0] corr_re;
    logic signed [36:0] corr_im;
    logic               energy_lane;
    logic [35:0]        energy_cur;
    logic [35:0]        energy_ref;
    logic [15:0]        nco_term;
    logic [15:0]        angle;
    logic signed [16:0] norm_re;
    logic signed [16:0] norm_im;
    logic [15:0]        norm_cur;
    logic [15:0]        norm_ref;
    logic               low_quality;
    logic [7:0]         quality;
    logic signed [16:0] next_factor_a;
    logic signed [16:0] next_factor_b;
    logic               load_factors;
    logic               factor_clk;
    logic               partial_clk;
    logic               product_clk;
    logic               nco_term_clk;
    logic               outcome_clk;
    logic signed [16:0] factor_a;
    logic signed [16:0] factor_b;
    logic               multiply;
    logic signed [26:0] partial_low;
    logic signed [24:0] partial_high;
    logic               combine;
    logic signed [33:0] product;
    logic [7:0]         threshold;
    logic [15:0]        alias_threshold;
    logic signed [17:0] alias_high;
    logic signed [17:0] alias_low;
    logic               near_limit;
    logic [15:0]        delta;
    logic [6:0]         whole_shift;
    logic               near_alias;

    // Count the frame of six 16-cycle slots A1 B1 A2 B2 A3 B3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycle <= 7'd0;
        end else begin
            frame_cycle <= next_frame_cycle;
        end
    end

    assign next_frame_cycle = frame_cycle == 7'd95 ? 7'd0 : frame_cycle + 7'd1;
    assign next_lane = next_frame_cycle[4];

    assign phase = frame_cycle[3:0];
    assign slot_lane = frame_cycle[4];

    tracker_lane #(
        .LANE        (0),
        .OFFSET_LIMIT(OFFSET_LIMIT)
    ) u_lane0 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (test_mode),
        .frame_cycle           (frame_cycle),
        .line_start            (line_start_0),
        .window_close          (window_close_0),
        .line_windows_m1       (line_windows_m1_0),
        .line_quality_threshold(line_quality_threshold_0),
        .line_alias_threshold  (line_alias_threshold_0),
        .line_nco_freq         (line_nco_freq_0),
        .recip_valid           (recip_valid_0),
        .recip                 (recip_0),
        .recip_window          (recip_window_0),
        .energy                (energy_0),
        .result_valid          (result_valid_0),
        .result_displacement   (result_displacement_0),
        .result_quality        (result_quality_0),
        .result_spare          (result_spare_0),
        .result_first          (result_first_0),
        .result_window         (result_window_0),
        .window_ready          (window_ready_0),
        .window_underrun       (window_underrun_0),
        .window_cur_start      (window_cur_start_0),
        .window_ref_start      (window_ref_start_0),
        .window_release        (window_release_0),
        .read_start            (read_start_0),
        .read_cur_start        (read_cur_start_0),
        .read_ref_start        (read_ref_start_0),
        .release_valid         (release_valid_0),
        .release_pointer       (release_pointer_0),
        .seed_read             (seed_read_0),
        .seed_read_index       (seed_read_index_0),
        .seed_read_epoch       (seed_read_epoch_0),
        .seed_offset           (seed_offset_0),
        .seed_quality          (seed_quality_0),
        .seed_valid            (seed_valid_0),
        .seed_busy             (seed_busy_0),
        .seed_write            (seed_write_0),
        .seed_write_index      (seed_write_index_0),
        .seed_write_offset     (seed_write_offset_0),
        .seed_write_quality    (seed_write_quality_0),
        .seed_write_epoch      (seed_write_epoch_0),
        .seed_write_completes  (seed_write_completes_0),
        .pass_nco_freq         (pass_nco_freq[0]),
        .pass_offset           (pass_offset[0]),
        .pass_quality_threshold(pass_quality_threshold[0]),
        .pass_alias_threshold  (pass_alias_threshold[0]),
        .pass_recip            (pass_recip[0]),
        .pass_energy           (pass_energy[0]),
        .pass_delta            (delta),
        .pass_whole_shift      (whole_shift),
        .pass_near_alias       (near_alias),
        .pass_low_quality      (low_quality),
        .pass_quality          (quality)
    );

    tracker_lane #(
        .LANE        (1),
        .OFFSET_LIMIT(OFFSET_LIMIT)
    ) u_lane1 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (test_mode),
        .frame_cycle           (frame_cycle),
        .line_start            (line_start_1),
        .window_close          (window_close_1),
        .line_windows_m1       (line_windows_m1_1),
        .line_quality_threshold(line_quality_threshold_1),
        .line_alias_threshold  (line_alias_threshold_1),
        .line_nco_freq         (line_nco_freq_1),
        .recip_valid           (recip_valid_1),
        .recip                 (recip_1),
        .recip_window          (recip_window_1),
        .energy                (energy_1),
        .result_valid          (result_valid_1),
        .result_displacement   (result_displacement_1),
        .result_quality        (result_quality_1),
        .result_spare          (result_spare_1),
        .result_first          (result_first_1),
        .result_window         (result_window_1),
        .window_ready          (window_ready_1),
        .window_underrun       (window_underrun_1),
        .window_cur_start      (window_cur_start_1),
        .window_ref_start      (window_ref_start_1),
        .window_release        (window_release_1),
        .read_start            (read_start_1),
        .read_cur_start        (read_cur_start_1),
        .read_ref_start        (read_ref_start_1),
        .release_valid         (release_valid_1),
        .release_pointer       (release_pointer_1),
        .seed_read             (seed_read_1),
        .seed_read_index       (seed_read_index_1),
        .seed_read_epoch       (seed_read_epoch_1),
        .seed_offset           (seed_offset_1),
        .seed_quality          (seed_quality_1),
        .seed_valid            (seed_valid_1),
        .seed_busy             (seed_busy_1),
        .seed_write            (seed_write_1),
        .seed_write_index      (seed_write_index_1),
        .seed_write_offset     (seed_write_offset_1),
        .seed_write_quality    (seed_write_quality_1),
        .seed_write_epoch      (seed_write_epoch_1),
        .seed_write_completes  (seed_write_completes_1),
        .pass_nco_freq         (pass_nco_freq[1]),
        .pass_offset           (pass_offset[1]),
        .pass_quality_threshold(pass_quality_threshold[1]),
        .pass_alias_threshold  (pass_alias_threshold[1]),
        .pass_recip            (pass_recip[1]),
        .pass_energy           (pass_energy[1]),
        .pass_delta            (delta),
        .pass_whole_shift      (whole_shift),
        .pass_near_alias       (near_alias),
        .pass_low_quality      (low_quality),
        .pass_quality          (quality)
    );

    // Correlate the slot's lane, whose reads land in phases 4 to 11
    tracker_correlator u_correlator (
        .clk             (clk),
        .rst_n           (rst_n),
        .phase           (phase),
        .next_phase      (next_frame_cycle[3:0]),
        .lane            (slot_lane),
        .cur_swap        (slot_lane ? read_cur_start_1[0] : read_cur_start_0[0]),
        .ref_swap        (slot_lane ? read_ref_start_1[0] : read_ref_start_0[0]),
        .next_lane       (next_lane),
        .next_cur_swap   (next_lane ? read_cur_start_1[0] : read_cur_start_0[0]),
        .next_ref_swap   (next_lane ? read_ref_start_1[0] : read_ref_start_0[0]),
        .cur_bank0_data_0(cur_bank0_data_0),
        .cur_bank1_data_0(cur_bank1_data_0),
        .ref_bank0_data_0(ref_bank0_data_0),
        .ref_bank1_data_0(ref_bank1_data_0),
        .cur_bank0_data_1(cur_bank0_data_1),
        .cur_bank1_data_1(cur_bank1_data_1),
        .ref_bank0_data_1(ref_bank0_data_1),
        .ref_bank1_data_1(ref_bank1_data_1),
        .corr_re         (corr_re),
        .corr_im         (corr_im),
        .energy_ref      (energy_ref)
    );

    tracker_angle u_angle (
        .clk      (clk),
        .test_mode(test_mode),
        .phase    (phase),
        .corr_re  (corr_re),
        .corr_im  (corr_im),
        .nco_term (nco_term),
        .angle    (angle)
    );

    // Take the current energy from the window record of the pass's lane. The
    // quality reads it in phases 0 and 1 of the next slot, so the lane is held
    // in a register from phase 15 to keep the slot decode off the bit-length
    // path.
    always_ff @(posedge clk) begin
        if (phase == 4'd15) begin
            energy_lane <= slot_lane;
        end
    end

    assign energy_cur = energy_lane ? pass_energy[1] : pass_energy[0];

    tracker_quality u_quality (
        .clk              (clk),
        .test_mode        (test_mode),
        .phase            (phase),
        .corr_re          (corr_re),
        .corr_im          (corr_im),
        .energy_cur       (energy_cur),
        .energy_ref       (energy_ref),
        .norm_re          (norm_re),
        .norm_im          (norm_im),
        .norm_cur         (norm_cur),
        .norm_ref         (norm_ref),
        .product          (product),
        .threshold        (threshold),
        .low_quality      (low_quality),
        .quality          (quality)
    );

    // Take QT of the pass's lane, whose decision falls in the next slot
    assign threshold = slot_lane ? pass_quality_threshold[0] : pass_quality_threshold[1];

    // Share one 17 x 17 multiplier across the pass. Its factors are loaded by
    // phase: 2 and 3 squares, 4 Qd, 8 F * o, 11 scale by R. The product is
    // ready three cycles after the load.
    always_comb begin
        next_factor_a = 17'sd0;
        next_factor_b = 17'sd0;
        load_factors = 1'b1;
        case (phase)
            4'd2: begin
                next_factor_a = norm_re;
                next_factor_b = norm_re;
            end
            4'd3: begin
                next_factor_a = norm_im;
                next_factor_b = norm_im;
            end
            4'd4: begin
                next_factor_a = {1'b0, norm_cur};
                next_factor_b = {1'b0, norm_ref};
            end
            4'd8: begin
                next_factor_a = {1'b0, slot_lane ? pass_nco_freq[1] : pass_nco_freq[0]};
                next_factor_b = 17'(signed'(slot_lane ? pass_offset[1] : pass_offset[0]));
            end
            4'd11: begin
                next_factor_a = 17'(signed'(angle));
                next_factor_b = {2'd0, slot_lane ? pass_recip[0] : pass_recip[1]};
            end
            default: begin
                load_factors = 1'b0;
            end
        endcase
    end

    // Gate each multiplier stage on its load, five cycles of every 16
    clock_gate u_factor_gate (
        .clk      (clk),
        .enable   (load_factors),
        .test_mode(test_mode),
        .gated_clk(factor_clk)
    );

    clock_gate u_partial_gate (
        .clk      (clk),
        .enable   (multiply),
        .test_mode(test_mode),
        .gated_clk(partial_clk)
    );

    clock_gate u_product_gate (
        .clk      (clk),
        .enable   (combine),
        .test_mode(test_mode),
        .gated_clk(product_clk)
    );

    // Multiply in two stages by the halves of factor b
    always_ff @(posedge factor_clk) begin
        factor_a <= next_factor_a;
        factor_b <= next_factor_b;
    end

    always_ff @(posedge clk) begin
        multiply <= load_factors;
        combine <= multiply;
    end

    always_ff @(posedge partial_clk) begin
        partial_low <= factor_a * $signed({1'b0, factor_b[8:0]});
        partial_high <= factor_a * $signed(factor_b[16:9]);
    end

    always_ff @(posedge product_clk) begin
        product <= 34'(partial_low) + {partial_high, 9'd0};
    end

    // Keep 4 F o modulo 2^16 for the angle start
    clock_gate u_nco_term_gate (
        .clk      (clk),
        .enable   (phase == 4'd11),
        .test_mode(test_mode),
        .gated_clk(nco_term_clk)
    );

    always_ff @(posedge nco_term_clk) begin
        nco_term <= {product[13:0], 2'd0};
    end

    // Round the scaled phase to whole samples and test the alias limit
    assign alias_threshold = slot_lane ? pass_alias_threshold[0] : pass_alias_threshold[1];
    assign alias_high = 18'(signed'(angle)) - $signed({2'd0, alias_threshold});
    assign alias_low = 18'(signed'(angle)) + $signed({2'd0, alias_threshold});
    assign near_limit = alias_high >= 18'sd0 || alias_low <= 18'sd0;

    clock_gate u_outcome_gate (
        .clk      (clk),
        .enable   (phase == 4'd14),
        .test_mode(test_mode),
        .gated_clk(outcome_clk)
    );

    always_ff @(posedge outcome_clk) begin
        delta <= product[31:16];
        whole_shift <= 7'(product[31:24] + {7'd0, product[23]});
        near_alias <= near_limit;
    end

endmodule
