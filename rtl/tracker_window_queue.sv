// Pending windows of one lane

module tracker_window_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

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

    // Buffer state of each window (buffer_ctrl)
    input  logic        window_ready,
    input  logic        window_underrun,
    input  logic [8:0]  window_cur_start,
    input  logic [8:0]  window_ref_start,
    input  logic [11:0] window_release,

    // Oldest pending window
    input  logic        pop,
    output logic        head_valid,
    output logic        head_complete,
    output logic [7:0]  head_index,
    output logic [3:0]  head_epoch,
    output logic [7:0]  head_windows_m1,
    output logic [7:0]  head_quality_threshold,
    output logic [15:0] head_alias_threshold,
    output logic [15:0] head_nco_freq,
    output logic [14:0] head_recip,
    output logic [7:0]  head_recip_window,
    output logic [35:0] head_energy,
    output logic        head_underrun,
    output logic [8:0]  head_cur_start,
    output logic [8:0]  head_ref_start,
    output logic [11:0] head_release
);

    logic [7:0] window_count;
    logic [7:0] previous_windows_m1;
    logic [3:0] epoch;
    logic       epoch_used;

    logic [1:0] close_pointer;
    logic [1:0] recip_pointer;
    logic [1:0] ready_pointer;
    logic [1:0] head_pointer;

    // Each word is written from its own gated clock
    /* verilator lint_off MULTIDRIVEN */
    logic [7:0]  entry_index [2];
    logic [3:0]  entry_epoch [2];
    logic [7:0]  entry_windows_m1 [2];
    logic [7:0]  entry_quality_threshold [2];
    logic [15:0] entry_alias_threshold [2];
    logic [15:0] entry_nco_freq [2];
    logic [14:0] entry_recip [2];
    logic [7:0]  entry_recip_window [2];
    logic [35:0] entry_energy [2];
    logic        entry_underrun [2];
    logic [8:0]  entry_cur_start [2];
    logic [8:0]  entry_ref_start [2];
    logic [11:0] entry_release [2];
    /* verilator lint_on MULTIDRIVEN */

    logic full;
    logic count_clk;

    // Number the windows of a line and start a new seed epoch on a change of W.
    // A change after no closed window keeps the new epoch that an earlier one
    // began. Epochs then step by at most one from window to window, and every
    // window writes its seed entry, so the 4-bit number cannot come round to
    // the epoch of the stored seeds.
    clock_gate u_count_gate (
        .clk      (clk),
        .enable   (line_start || window_close),
        .test_mode(test_mode),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 8'd0;
            previous_windows_m1 <= 8'd0;
            epoch <= 4'd0;
            epoch_used <= 1'b0;
        end else if (line_start) begin
            window_count <= 8'd0;
            previous_windows_m1 <= line_windows_m1;
            if (line_windows_m1 != previous_windows_m1 && epoch_used) begin
                epoch <= epoch + 4'd1;
                epoch_used <= 1'b0;
            end
        end else if (window_close) begin
            window_count <= window_count + 8'd1;
            epoch_used <= 1'b1;
        end
    end

    // Fill each entry from three in-order event streams
    assign full = close_pointer == {~head_pointer[1], head_pointer[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_pointer <= 2'd0;
            recip_pointer <= 2'd0;
            ready_pointer <= 2'd0;
            head_pointer <= 2'd0;
        end else begin
            if (window_close) begin
                close_pointer <= close_pointer + 2'd1;
            end
            if (recip_valid) begin
                recip_pointer <= recip_pointer + 2'd1;
            end
            if (window_ready) begin
                ready_pointer <= ready_pointer + 2'd1;
            end
            if (pop) begin
                head_pointer <= head_pointer + 2'd1;
            end
        end
    end

    // Gate each entry's fields by the stream that writes them. The words are
    // written through a concatenation to keep synthesis from inferring a
    // memory, which cannot take a clock for each word.
    for (genvar w = 0; w < 2; w++) begin : g_entry
        logic close_clk;
        logic recip_clk;
        logic ready_clk;

        clock_gate u_close_gate (
            .clk      (clk),
            .enable   (window_close && close_pointer[0] == 1'(w)),
            .test_mode(test_mode),
            .gated_clk(close_clk)
        );

        clock_gate u_recip_gate (
            .clk      (clk),
            .enable   (recip_valid && recip_pointer[0] == 1'(w)),
            .test_mode(test_mode),
            .gated_clk(recip_clk)
        );

        clock_gate u_ready_gate (
            .clk      (clk),
            .enable   (window_ready && ready_pointer[0] == 1'(w)),
            .test_mode(test_mode),
            .gated_clk(ready_clk)
        );

        always_ff @(posedge close_clk) begin
            {entry_index[w]} <= window_count;
            {entry_epoch[w]} <= epoch;
            {entry_windows_m1[w]} <= line_windows_m1;
            {entry_quality_threshold[w]} <= line_quality_threshold;
            {entry_alias_threshold[w]} <= line_alias_threshold;
            {entry_nco_freq[w]} <= line_nco_freq;
        end

        always_ff @(posedge recip_clk) begin
            {entry_recip[w]} <= recip;
            {entry_recip_window[w]} <= recip_window;
            {entry_energy[w]} <= energy;
        end

        always_ff @(posedge ready_clk) begin
            {entry_underrun[w]} <= window_underrun;
            {entry_cur_start[w]} <= window_cur_start;
            {entry_ref_start[w]} <= window_ref_start;
            {entry_release[w]} <= window_release;
        end
    end

    // Present the oldest entry
    assign head_valid = close_pointer != head_pointer;
    assign head_complete = recip_pointer != head_pointer && ready_pointer != head_pointer;
    assign head_index = entry_index[head_pointer[0]];
    assign head_epoch = entry_epoch[head_pointer[0]];
    assign head_windows_m1 = entry_windows_m1[head_pointer[0]];
    assign head_quality_threshold = entry_quality_threshold[head_pointer[0]];
    assign head_alias_threshold = entry_alias_threshold[head_pointer[0]];
    assign head_nco_freq = entry_nco_freq[head_pointer[0]];
    assign head_recip = entry_recip[head_pointer[0]];
    assign head_recip_window = entry_recip_window[head_pointer[0]];
    assign head_energy = entry_energy[head_pointer[0]];
    assign head_underrun = entry_underrun[head_pointer[0]];
    assign head_cur_start = entry_cur_start[head_pointer[0]];
    assign head_ref_start = entry_ref_start[head_pointer[0]];
    assign head_release = entry_release[head_pointer[0]];

    // Check the order of the event streams
    always_ff @(posedge clk) begin
        if (window_close) begin
            window_room: assert (!full || pop);
        end
        if (recip_valid) begin
            recip_for_closed_window: assert (recip_pointer != close_pointer);
            energy_matches_record: assert (recip_window == entry_index[recip_pointer[0]]);
        end
        if (window_ready) begin
            ready_for_closed_window: assert (ready_pointer != close_pointer);
        end
    end

endmodule
