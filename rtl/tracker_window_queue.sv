// Pending windows of one lane

module tracker_window_queue (
    input  logic        clk,
    input  logic        rst_n,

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

    logic [1:0] close_pointer;
    logic [1:0] recip_pointer;
    logic [1:0] ready_pointer;
    logic [1:0] head_pointer;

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

    logic full;

    // Number the windows of a line and start a new seed epoch on a change of W
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 8'd0;
            previous_windows_m1 <= 8'd0;
            epoch <= 4'd0;
        end else if (line_start) begin
            window_count <= 8'd0;
            previous_windows_m1 <= line_windows_m1;
            if (line_windows_m1 != previous_windows_m1) begin
                epoch <= epoch + 4'd1;
            end
        end else if (window_close) begin
            window_count <= window_count + 8'd1;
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

    always_ff @(posedge clk) begin
        if (window_close) begin
            entry_index[close_pointer[0]] <= window_count;
            entry_epoch[close_pointer[0]] <= epoch;
            entry_windows_m1[close_pointer[0]] <= line_windows_m1;
            entry_quality_threshold[close_pointer[0]] <= line_quality_threshold;
            entry_alias_threshold[close_pointer[0]] <= line_alias_threshold;
            entry_nco_freq[close_pointer[0]] <= line_nco_freq;
        end
        if (recip_valid) begin
            entry_recip[recip_pointer[0]] <= recip;
            entry_recip_window[recip_pointer[0]] <= recip_window;
            entry_energy[recip_pointer[0]] <= energy;
        end
        if (window_ready) begin
            entry_underrun[ready_pointer[0]] <= window_underrun;
            entry_cur_start[ready_pointer[0]] <= window_cur_start;
            entry_ref_start[ready_pointer[0]] <= window_ref_start;
            entry_release[ready_pointer[0]] <= window_release;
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
