// Window control and decision of one lane

module tracker_lane #(
    parameter int LANE = 0,
    parameter int OFFSET_LIMIT = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [6:0]  frame_cycle,

    // Line settings and window events (front end)
    input  logic        line_start,
    input  logic        window_close,
    input  logic [7:0]  line_windows_m1,
    input  logic [7:0]  line_quality_threshold,
    input  logic [15:0] line_alias_threshold,
    input  logic [15:0] line_nco_freq,
    input  logic        recip_valid,
    input  logic [14:0] recip,
    input  logic [7:0]  recip_window,
    input  logic [35:0] energy,

    // Results (strain_fitter)
    output logic        result_valid,
    output logic [15:0] result_displacement,
    output logic [7:0]  result_quality,
    output logic        result_spare,
    output logic        result_first,
    output logic [7:0]  result_window,

    // Windows, reads and ring release (buffer_ctrl)
    input  logic        window_ready,
    input  logic        window_underrun,
    input  logic [8:0]  window_cur_start,
    input  logic [8:0]  window_ref_start,
    input  logic [11:0] window_release,
    output logic        read_start,
    output logic [8:0]  read_cur_start,
    output logic [8:0]  read_ref_start,
    output logic        release_valid,
    output logic [11:0] release_pointer,

    // Seeds (seed_store)
    output logic        seed_read,
    output logic [7:0]  seed_read_index,
    output logic [3:0]  seed_read_epoch,
    input  logic [6:0]  seed_offset,
    input  logic [7:0]  seed_quality,
    input  logic        seed_valid,
    input  logic        seed_busy,
    output logic        seed_write,
    output logic [7:0]  seed_write_index,
    output logic [6:0]  seed_write_offset,
    output logic [7:0]  seed_write_quality,
    output logic [3:0]  seed_write_epoch,
    output logic        seed_write_completes,

    // Settings of the pass in the shared datapath
    output logic [15:0] pass_nco_freq,
    output logic [6:0]  pass_offset,
    output logic [7:0]  pass_quality_threshold,
    output logic [15:0] pass_alias_threshold,
    output logic [14:0] pass_recip,
    output logic [35:0] pass_energy,

    // Pass outcome from the shared datapath
    input  logic [15:0] pass_delta,
    input  logic [6:0]  pass_whole_shift,
    input  logic        pass_near_alias,
    input  logic        pass_low_quality,
    input  logic [7:0]  pass_quality
);

    localparam logic [6:0] LIMIT = 7'(OFFSET_LIMIT);
    localparam int LIMIT_WINDOWS = (OFFSET_LIMIT + 7) / 8;
    localparam logic [4:0] DECIDE_STEP = 5'd31;

    logic [7:0] lane_offset;
    logic [6:0] lane_cycle;
    logic [4:0] pass_step;
    logic [1:0] pass_index;
    logic       activate_step;
    logic       underrun_step;
    logic       decide;
    logic       window_clk;
    logic       pass_start_clk;
    logic       report_clk;

    // Oldest pending window
    logic        head_valid;
    logic        head_complete;
    logic [7:0]  head_index;
    logic [3:0]  head_epoch;
    logic [7:0]  head_windows_m1;
    logic [7:0]  head_quality_threshold;
    logic [15:0] head_alias_threshold;
    logic [15:0] head_nco_freq;
    logic [14:0] head_recip;
    logic [7:0]  head_recip_window;
    logic [35:0] head_energy;
    logic        head_underrun;
    logic [8:0]  head_cur_start;
    logic [8:0]  head_ref_start;
    logic [11:0] head_release;
    logic        seed_requested;
    logic        head_ready;
    logic        pop;

    // Window in this frame
    logic        active;
    logic        finished;
    logic [7:0]  window_index;
    logic [3:0]  window_epoch;
    logic        window_last;
    logic [7:0]  quality_threshold;
    logic [15:0] alias_threshold;
    logic [15:0] nco_freq;
    logic [14:0] window_recip;
    logic [7:0]  window_recip_tag;
    logic [35:0] window_energy;
    logic [8:0]  cur_start;
    logic [8:0]  ref_start;
    logic [11:0] release_address;
    logic [6:0]  clip_low;
    logic [6:0]  clip_high;
    logic        live;

    // Seed choice
    logic [7:0]  span_after;
    logic [6:0]  head_clip_low;
    logic [6:0]  head_clip_high;
    logic        previous_low;
    logic [6:0]  previous_offset;
    logic        previous_usable;
    logic        stored_usable;
    logic [6:0]  seed_choice;
    logic [6:0]  seed_clamped;

    // Offset and decision registers
    logic [6:0]  offset;
    logic [6:0]  offset_effective;
    logic [6:0]  offset_clipped;
    logic [15:0] displacement;
    logic [7:0]  quality;
    logic [6:0]  final_offset;
    logic        low;

    // Window of the reported result
    logic [7:0]  report_index;
    logic [11:0] report_release;

    // Decision of one pass
    logic [7:0]  shifted_sum;
    logic [6:0]  target;
    logic        moved;
    logic        realign_trigger;
    logic        realign;
    logic [15:0] pass_displacement;
    logic        loop_open;

    function automatic logic [6:0] clamp_offset(input logic [7:0] value);
        if ($signed(value) > $signed({1'b0, LIMIT})) begin
            return LIMIT;
        end else if ($signed(value) < -$signed({1'b0, LIMIT})) begin
            return -LIMIT;
        end
        return value[6:0];
    endfunction

    // Place the lane's passes at cycles 0, 32 and 64 of its frame
    assign lane_offset = {1'b0, frame_cycle} - 8'(16 * LANE);
    assign lane_cycle = lane_offset[7] ? 7'(lane_offset + 8'd96) : lane_offset[6:0];
    assign pass_step = lane_cycle[4:0];
    assign pass_index = lane_cycle[6:5];
    assign activate_step = lane_cycle == 7'd95;

    tracker_window_queue u_queue (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (test_mode),
        .line_start            (line_start),
        .window_close          (window_close),
        .line_windows_m1       (line_windows_m1),
        .line_quality_threshold(line_quality_threshold),
        .line_alias_threshold  (line_alias_threshold),
        .line_nco_freq         (line_nco_freq),
        .recip_valid           (recip_valid),
        .recip                 (recip),
        .recip_window          (recip_window),
        .energy                (energy),
        .window_ready          (window_ready),
        .window_underrun       (window_underrun),
        .window_cur_start      (window_cur_start),
        .window_ref_start      (window_ref_start),
        .window_release        (window_release),
        .pop                   (pop),
        .head_valid            (head_valid),
        .head_complete         (head_complete),
        .head_index            (head_index),
        .head_epoch            (head_epoch),
        .head_windows_m1       (head_windows_m1),
        .head_quality_threshold(head_quality_threshold),
        .head_alias_threshold  (head_alias_threshold),
        .head_nco_freq         (head_nco_freq),
        .head_recip            (head_recip),
        .head_recip_window     (head_recip_window),
        .head_energy           (head_energy),
        .head_underrun         (head_underrun),
        .head_cur_start        (head_cur_start),
        .head_ref_start        (head_ref_start),
        .head_release          (head_release)
    );

    // Read the head window's seed entry ahead of its frame
    assign seed_read = head_valid && !seed_requested;
    assign seed_read_index = head_index;
    assign seed_read_epoch = head_epoch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_requested <= 1'b0;
        end else if (pop) begin
            seed_requested <= 1'b0;
        end else if (seed_read) begin
            seed_requested <= 1'b1;
        end
    end

    assign head_ready = head_valid && head_complete && seed_requested && !seed_busy;
    assign pop = activate_step && head_ready;

    // Take the previous window's outcome straight from its last pass when
    // that pass decides in the cycle of the pop, because its low flag and
    // final offset reach their registers only at the end of that cycle.
    assign previous_low = live ? pass_low_quality : low;
    assign previous_offset = live ? target : final_offset;

    // Choose the seed from the previous window, the seed store or zero
    assign previous_usable = head_index != 8'd0 && !previous_low;
    assign stored_usable = seed_valid && seed_quality >= head_quality_threshold;
    assign seed_choice = previous_usable ? previous_offset : (stored_usable ? seed_offset : 7'd0);
    assign seed_clamped = clamp_offset({seed_choice[6], seed_choice});

    // Limit offsets so that the reference start stays inside its line
    assign span_after = head_windows_m1 - head_index;
    assign head_clip_high = head_index >= 8'(LIMIT_WINDOWS) ? LIMIT : {1'b0, head_index[2:0], 3'd0};
    assign head_clip_low = span_after >= 8'(LIMIT_WINDOWS) ? -LIMIT : -{1'b0, span_after[2:0], 3'd0};

    // Take the head window at the frame start
    clock_gate u_report_gate (
        .clk      (clk),
        .enable   (activate_step),
        .test_mode(test_mode),
        .gated_clk(report_clk)
    );

    clock_gate u_window_gate (
        .clk      (clk),
        .enable   (pop),
        .test_mode(test_mode),
        .gated_clk(window_clk)
    );

    always_ff @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= head_ready;
        end
    end

    always_ff @(posedge window_clk) begin
        window_index <= head_index;
        window_epoch <= head_epoch;
        window_last <= head_index == head_windows_m1;
        quality_threshold <= head_quality_threshold;
        alias_threshold <= head_alias_threshold;
        nco_freq <= head_nco_freq;
        window_recip <= head_recip;
        window_recip_tag <= head_recip_window;
        window_energy <= head_energy;
        cur_start <= head_cur_start;
        ref_start <= head_ref_start;
        release_address <= head_release;
        clip_low <= head_clip_low;
        clip_high <= head_clip_high;
    end

    assign live = active && !finished;

    // Issue the reads of a pass
    assign offset_clipped = $signed(offset) > $signed(clip_high) ? clip_high
                          : ($signed(offset) < $signed(clip_low) ? clip_low : offset);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_start <= 1'b0;
        end else begin
            read_start <= pass_step == 5'd0 && live;
        end
    end

    clock_gate u_pass_start_gate (
        .clk      (clk),
        .enable   (pass_step == 5'd0),
        .test_mode(test_mode),
        .gated_clk(pass_start_clk)
    );

    always_ff @(posedge pass_start_clk) begin
        offset_effective <= offset_clipped;
        read_ref_start <= ref_start - {{2{offset_clipped[6]}}, offset_clipped};
    end

    assign read_cur_start = cur_start;

    // Move by the whole-sample shift within the clamp
    assign shifted_sum = {offset_effective[6], offset_effective} + {pass_whole_shift[6], pass_whole_shift};
    assign target = clamp_offset(shifted_sum);
    assign moved = target != offset_effective;
    assign pass_displacement = {offset_effective[6], offset_effective, 8'd0} + pass_delta;

    // Realign only near the alias limit, else finish the window
    assign realign_trigger = pass_near_alias;
    assign realign = realign_trigger && moved && pass_index != 2'd2;

    // Decide in the last step of the pass loop
    assign decide = pass_step == DECIDE_STEP && live;

    // Finish an underrun window from its seed before any pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished <= 1'b0;
            low <= 1'b1;
        end else begin
            if (pop) begin
                finished <= head_underrun;
                if (head_underrun) begin
                    low <= 1'b1;
                end
            end else if (decide && !realign) begin
                finished <= 1'b1;
                low <= pass_low_quality;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            offset <= seed_clamped;
        end else if (decide && realign) begin
            offset <= target;
        end
    end

    // Record the final pass. An underrun window takes its seed as the result
    // a cycle after the pop, because the previous window's result is still
    // reported in that cycle.
    assign underrun_step = lane_cycle == 7'd0;

    always_ff @(posedge clk) begin
        if (decide && !realign) begin
            displacement <= pass_displacement;
            quality <= pass_quality;
            final_offset <= target;
        end else if (underrun_step && active && finished) begin
            displacement <= {offset[6], offset, 8'd0};
            quality <= 8'd0;
            final_offset <= offset;
        end
    end

    // Report the window in the first cycle of the next frame. The last pass
    // decides in the cycle of the pop, so the window's tags are kept apart
    // from those of the window that the pop takes.
    always_ff @(posedge report_clk) begin
        report_index <= window_index;
        report_release <= release_address;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= activate_step && active;
        end
    end

    assign result_displacement = displacement;
    assign result_quality = quality;
    // Leave the spare flag at 0
    assign result_spare = 1'b0;
    assign result_first = report_index == 8'd0;
    assign result_window = report_index;

    // Write the window's seed entry in the last cycle of its frame, which is
    // the cycle of the next window's pop, so that the seed store shows that
    // window the entry and the line's completion
    assign seed_write = activate_step && active;
    assign seed_write_index = window_index;
    assign seed_write_offset = previous_offset;
    assign seed_write_quality = live ? pass_quality : quality;
    assign seed_write_epoch = window_epoch;
    assign seed_write_completes = window_last;

    assign release_valid = result_valid;
    assign release_pointer = report_release;

    // Settings of this lane's pass in the shared datapath
    assign pass_nco_freq = nco_freq;
    assign pass_offset = offset_effective;
    assign pass_quality_threshold = quality_threshold;
    assign pass_alias_threshold = alias_threshold;
    assign pass_recip = window_recip;
    assign pass_energy = window_energy;

    // Check the pass loop and the reciprocal's window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_open <= 1'b0;
        end else if (pass_step == 5'd0) begin
            loop_open <= 1'b1;
        end else if (pass_step == DECIDE_STEP) begin
            loop_open <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pass_step == 5'd0) begin
            pass_loop_closed: assert (!loop_open);
        end
        if (pass_step == 5'd26 && live) begin
            recip_matches_window: assert (window_recip_tag == window_index);
        end
    end

endmodule
