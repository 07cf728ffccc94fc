// Current and reference buffers of one lane

module buffer_ctrl #(
    parameter int OFFSET_LIMIT = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Baseband samples and line events (front end)
    input  logic        bb_valid,
    input  logic [31:0] bb_data,
    input  logic        bb_first,
    input  logic        line_start,
    input  logic        line_skip,
    input  logic        line_end,
    input  logic [7:0]  line_windows_m1,
    input  logic        window_close,

    // Reference port
    input  logic        ref_valid,
    input  logic [31:0] ref_data,
    input  logic        ref_first,
    output logic        ref_ready,

    // Write-back port
    output logic        wb_valid,
    output logic        wb_first,
    output logic [31:0] wb_data,

    // Status pulses
    output logic        underrun,
    output logic        ref_error,

    // Reads of one pass (tracker)
    input  logic        read_start,
    input  logic [8:0]  read_cur_start,
    input  logic [8:0]  read_ref_start,
    output logic [31:0] cur_bank0_data,
    output logic [31:0] cur_bank1_data,
    output logic [31:0] ref_bank0_data,
    output logic [31:0] ref_bank1_data,

    // Window hand-over (tracker)
    output logic        window_ready,
    output logic        window_underrun,
    output logic [8:0]  window_cur_start,
    output logic [8:0]  window_ref_start,
    output logic [11:0] window_release,

    // Reference ring release (tracker)
    input  logic        release_valid,
    input  logic [11:0] release_pointer
);

    localparam int REACH = 15 + OFFSET_LIMIT;
    localparam int RING_MARGIN = 509;
    localparam int CHECK_DELAY = 33;
    localparam logic signed [15:0] BEHIND_LIMIT = 16'sh7FFF;

    // Read sequencer
    logic       read_busy;
    logic [2:0] read_remaining;
    logic       reading;
    logic       capture_delay;
    logic       capture;

    // Bank pins
    logic        cur_enable0;
    logic        cur_enable1;
    logic        cur_write0;
    logic        cur_write1;
    logic [7:0]  cur_address0;
    logic [7:0]  cur_address1;
    logic [31:0] cur_write_data;
    logic [31:0] cur_read0;
    logic [31:0] cur_read1;
    logic        ref_enable0;
    logic        ref_enable1;
    logic        ref_write0;
    logic        ref_write1;
    logic [7:0]  ref_address0;
    logic [7:0]  ref_address1;
    logic [31:0] ref_write_data;
    logic [31:0] ref_read0;
    logic [31:0] ref_read1;

    // Current ring. The queue and line arrays below are packed, because each
    // word runs on its own gated clock and synthesis cannot map an inferred
    // memory whose write ports have different clocks.
    logic [1:0][8:0]  cur_queue_address;
    logic [1:0][31:0] cur_queue_data;
    logic [1:0]  cur_queue_head;
    logic [1:0]  cur_queue_tail;
    logic        cur_queue_empty;
    logic        cur_queue_full;
    logic        cur_push;
    logic        cur_pop;
    logic [8:0]  cur_head_address;
    logic [11:0] cur_next;
    logic [11:0] cur_written;
    logic [11:0] cur_line_base;

    // Reference input and ring
    logic        ref_in_valid;
    logic [31:0] ref_in_data;
    logic        ref_in_first;
    logic [3:0][8:0]  ref_queue_address;
    logic [3:0][31:0] ref_queue_data;
    logic [2:0]  ref_queue_head;
    logic [2:0]  ref_queue_tail;
    logic [2:0]  ref_queue_count;
    logic        ref_push;
    logic        ref_pop;
    logic [8:0]  ref_head_address;
    logic [11:0] ref_next;
    logic [11:0] ref_written;
    logic [11:0] ring_protect;
    logic [11:0] ring_used;
    logic        ring_room;
    logic [1:0]  pending_windows;
    logic        line_finished;
    logic        next_started;
    logic [11:0] next_base;
    logic        ring_idle;

    // Line pairing
    logic        rf_start;
    logic        ref_start;
    logic signed [15:0] lines_behind;
    logic        lines_far;
    logic signed [4:0]  lines_near;
    logic [1:0]  rf_sequence;
    logic [2:0]  ref_sequence;
    logic [2:0]  check_sequence;
    logic [3:0]       rf_processed;
    logic [3:0][7:0]  rf_windows_m1;
    logic [3:0][11:0] ref_base;
    logic [3:0][11:0] ref_count;
    logic        ref_closed [4];
    logic        ref_line_open;
    logic [11:0] ref_open_count;
    logic [1:0]  closing_sequence;
    logic        first_started;
    logic        open_started;
    logic        first_needed;
    logic        open_needed;
    logic        first_processed;
    logic        open_processed;
    logic [11:0] open_line_words;
    logic        hold_waiting;
    logic        first_write;
    logic        open_write;
    logic        word_write;
    logic [2:0]  check_distance;
    logic signed [5:0]  check_behind;
    logic        check_recent;
    logic [11:0] check_line_words;
    logic        check_now;
    logic        lines_room;
    logic        lines_behind_clk;

    // Window hand-over
    logic [7:0]  window_index;
    logic        hold_busy;
    logic [5:0]  hold_timer;
    logic        hold_checked;
    logic        hold_underrun;
    logic signed [6:0]  hold_lines;
    logic signed [6:0]  hold_lines_start;
    logic [7:0]  hold_index;
    logic [11:0] hold_reach;
    logic [11:0] hold_cur_target;
    logic [8:0]  hold_cur_start;
    logic [11:0] hold_base;
    logic [11:0] hold_reach_address;
    logic [10:0] window_start;
    logic [11:0] window_reach;
    logic        hold_started;
    logic        hold_next_started;
    logic        hold_own_now;
    logic        hold_next_now;
    logic [11:0] hold_own_base;
    logic [11:0] hold_next_base;
    logic [11:0] hold_line_base;
    logic [11:0] release_limit;
    logic [11:0] release_candidate;
    logic [11:0] release_excess;
    logic [11:0] reach_address;
    logic [11:0] accepted_margin;
    logic [11:0] written_margin;
    logic        cur_caught_up;
    logic        hold_done;
    logic [12:0] release_start;
    logic [12:0] reach_start;
    logic [11:0] reach_floor;
    logic [11:0] window_far;
    logic [11:0] window_last;

    // Gated clocks
    logic        cur_address_clk;
    logic        ref_address_clk;
    logic        cur_write_data_clk;
    logic        ref_write_data_clk;
    logic        bank_data_clk;
    logic        cur_push_clk;
    logic        cur_line_base_clk;
    logic        cur_pop_clk;
    logic        ref_line_clk;
    logic        ref_push_clk;
    logic        ref_pop_clk;
    logic        ring_protect_clk;
    logic        window_index_clk;
    logic        hold_state_clk;
    logic        hold_window_clk;
    logic        hold_bases_clk;
    logic        hold_check_clk;
    logic        window_output_clk;

    // Banks
    sram_256x32 u_cur_bank0 (
        .clk       (clk),
        .enable    (cur_enable0),
        .write     (cur_write0),
        .address   (cur_address0),
        .write_data(cur_write_data),
        .read_data (cur_read0)
    );

    sram_256x32 u_cur_bank1 (
        .clk       (clk),
        .enable    (cur_enable1),
        .write     (cur_write1),
        .address   (cur_address1),
        .write_data(cur_write_data),
        .read_data (cur_read1)
    );

    sram_256x32 u_ref_bank0 (
        .clk       (clk),
        .enable    (ref_enable0),
        .write     (ref_write0),
        .address   (ref_address0),
        .write_data(ref_write_data),
        .read_data (ref_read0)
    );

    sram_256x32 u_ref_bank1 (
        .clk       (clk),
        .enable    (ref_enable1),
        .write     (ref_write1),
        .address   (ref_address1),
        .write_data(ref_write_data),
        .read_data (ref_read1)
    );

    // Count out the eight read cycles of a pass
    assign reading = read_start || read_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy <= 1'b0;
            read_remaining <= 3'd0;
            capture_delay <= 1'b0;
            capture <= 1'b0;
        end else begin
            if (read_start) begin
                read_busy <= 1'b1;
                read_remaining <= 3'd6;
            end else if (read_remaining == 3'd0) begin
                read_busy <= 1'b0;
            end else begin
                read_remaining <= read_remaining - 3'd1;
            end
            capture_delay <= reading;
            capture <= capture_delay;
        end
    end

    // Give the bank pins to the tracker, else to the write queues
    assign cur_pop = !reading && !cur_queue_empty;
    assign ref_pop = !reading && ref_queue_count != 3'd0;
    assign cur_head_address = cur_queue_address[cur_queue_head[0]];
    assign ref_head_address = ref_queue_address[ref_queue_head[1:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_enable0 <= 1'b0;
            cur_enable1 <= 1'b0;
            cur_write0 <= 1'b0;
            cur_write1 <= 1'b0;
            ref_enable0 <= 1'b0;
            ref_enable1 <= 1'b0;
            ref_write0 <= 1'b0;
            ref_write1 <= 1'b0;
        end else begin
            cur_enable0 <= reading || (cur_pop && !cur_head_address[0]);
            cur_enable1 <= reading || (cur_pop && cur_head_address[0]);
            cur_write0 <= cur_pop && !cur_head_address[0];
            cur_write1 <= cur_pop && cur_head_address[0];
            ref_enable0 <= reading || (ref_pop && !ref_head_address[0]);
            ref_enable1 <= reading || (ref_pop && ref_head_address[0]);
            ref_write0 <= ref_pop && !ref_head_address[0];
            ref_write1 <= ref_pop && ref_head_address[0];
        end
    end

    // Gate the addresses while neither a pass nor a queued word needs them
    clock_gate u_cur_address_gate (
        .clk      (clk),
        .enable   (reading || !cur_queue_empty),
        .test_mode(test_mode),
        .gated_clk(cur_address_clk)
    );

    clock_gate u_ref_address_gate (
        .clk      (clk),
        .enable   (reading || ref_queue_count != 3'd0),
        .test_mode(test_mode),
        .gated_clk(ref_address_clk)
    );

    // Start bank 0 one word later when the first sample of an odd start is in bank 1
    always_ff @(posedge cur_address_clk) begin
        if (read_start) begin
            cur_address0 <= read_cur_start[8:1] + {7'd0, read_cur_start[0]};
            cur_address1 <= read_cur_start[8:1];
        end else if (read_busy) begin
            cur_address0 <= cur_address0 + 8'd1;
            cur_address1 <= cur_address1 + 8'd1;
        end else if (cur_pop) begin
            cur_address0 <= cur_head_address[8:1];
            cur_address1 <= cur_head_address[8:1];
        end
    end

    always_ff @(posedge ref_address_clk) begin
        if (read_start) begin
            ref_address0 <= read_ref_start[8:1] + {7'd0, read_ref_start[0]};
            ref_address1 <= read_ref_start[8:1];
        end else if (read_busy) begin
            ref_address0 <= ref_address0 + 8'd1;
            ref_address1 <= ref_address1 + 8'd1;
        end else if (ref_pop) begin
            ref_address0 <= ref_head_address[8:1];
            ref_address1 <= ref_head_address[8:1];
        end
    end

    // Load the write data on each pop
    clock_gate u_cur_write_data_gate (
        .clk      (clk),
        .enable   (cur_pop),
        .test_mode(test_mode),
        .gated_clk(cur_write_data_clk)
    );

    clock_gate u_ref_write_data_gate (
        .clk      (clk),
        .enable   (ref_pop),
        .test_mode(test_mode),
        .gated_clk(ref_write_data_clk)
    );

    always_ff @(posedge cur_write_data_clk) begin
        cur_write_data <= cur_queue_data[cur_queue_head[0]];
    end

    always_ff @(posedge ref_write_data_clk) begin
        ref_write_data <= ref_queue_data[ref_queue_head[1:0]];
    end

    // Register the read data at the pins
    clock_gate u_bank_data_gate (
        .clk      (clk),
        .enable   (capture),
        .test_mode(test_mode),
        .gated_clk(bank_data_clk)
    );

    always_ff @(posedge bank_data_clk) begin
        cur_bank0_data <= cur_read0;
        cur_bank1_data <= cur_read1;
        ref_bank0_data <= ref_read0;
        ref_bank1_data <= ref_read1;
    end

    // Register the write-back port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
            wb_first <= 1'b0;
            wb_data <= 32'd0;
        end else begin
            wb_valid <= bb_valid;
            wb_first <= bb_valid && bb_first;
            wb_data <= bb_valid ? bb_data : 32'd0;
        end
    end

    // Queue the current samples
    assign cur_push = bb_valid;
    assign cur_queue_empty = cur_queue_head == cur_queue_tail;
    assign cur_queue_full = cur_queue_head == {~cur_queue_tail[1], cur_queue_tail[0]};

    // Open every gate of registers with an asynchronous reset while rst_n is
    // low too. A simulation that starts with the reset already low sees no
    // falling edge, and only a clock edge then loads the reset values.
    clock_gate u_cur_push_gate (
        .clk      (clk),
        .enable   (cur_push || !rst_n),
        .test_mode(test_mode),
        .gated_clk(cur_push_clk)
    );

    clock_gate u_cur_line_base_gate (
        .clk      (clk),
        .enable   ((cur_push && bb_first) || !rst_n),
        .test_mode(test_mode),
        .gated_clk(cur_line_base_clk)
    );

    clock_gate u_cur_pop_gate (
        .clk      (clk),
        .enable   (cur_pop || !rst_n),
        .test_mode(test_mode),
        .gated_clk(cur_pop_clk)
    );

    always_ff @(posedge cur_push_clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_queue_tail <= 2'd0;
            cur_next <= 12'd0;
        end else begin
            cur_queue_tail <= cur_queue_tail + 2'd1;
            cur_next <= cur_next + 12'd1;
        end
    end

    always_ff @(posedge cur_line_base_clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_line_base <= 12'd0;
        end else begin
            cur_line_base <= cur_next;
        end
    end

    always_ff @(posedge cur_pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_queue_head <= 2'd0;
            cur_written <= 12'd0;
        end else begin
            cur_queue_head <= cur_queue_head + 2'd1;
            cur_written <= cur_written + 12'd1;
        end
    end

    // Gate each queue entry by its own write
    for (genvar w = 0; w < 2; w++) begin : g_cur_entry
        logic cur_entry_clk;

        clock_gate u_cur_entry_gate (
            .clk      (clk),
            .enable   (cur_push && cur_queue_tail[0] == 1'(w)),
            .test_mode(test_mode),
            .gated_clk(cur_entry_clk)
        );

        always_ff @(posedge cur_entry_clk) begin
            cur_queue_address[w] <= cur_next[8:0];
            cur_queue_data[w] <= bb_data;
        end
    end

    // Register the reference port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_in_valid <= 1'b0;
        end else begin
            ref_in_valid <= ref_valid && ref_ready;
        end
    end

    always_ff @(posedge clk) begin
        ref_in_data <= ref_data;
        ref_in_first <= ref_first;
    end

    // Classify the word in the port register by its line. A first word
    // belongs to the line it opens and any other word to the open line. Both
    // cases are decided side by side from registers, and the first flag only
    // selects, because it comes with the word and drives the queue enables.
    assign closing_sequence = ref_sequence[1:0] - 2'd1;
    assign first_started = lines_near > 5'sd0;
    assign open_started = lines_near >= 5'sd0;
    assign first_processed = rf_processed[ref_sequence[1:0]];
    assign open_processed = rf_processed[closing_sequence];
    assign open_line_words = {1'b0, rf_windows_m1[closing_sequence], 3'd0} + 12'd16;

    // Write the words of a line that has not started, and of a started line
    // only while a window can still reach them: the line is the newest,
    // processed and still running, or it is the line of a closed window that
    // waits for its check and the word lies within that window's reach. Any
    // other word is dropped, so a reference that is behind passes at one word
    // a cycle. A first word is always inside its line.
    assign hold_waiting = hold_busy && !hold_checked;
    assign first_needed = (first_processed && lines_near == 5'sd1 && !line_finished)
                          || (hold_waiting && hold_lines == 7'sd0);
    assign open_needed = (open_processed && ref_open_count < open_line_words && lines_near == 5'sd0 && !line_finished)
                         || (hold_waiting && hold_lines == 7'sd1 && ref_open_count <= hold_reach);
    assign first_write = !first_started || first_needed;
    assign open_write = ref_line_open && (!open_started || open_needed);
    assign word_write = ref_in_first ? first_write : open_write;
    assign ref_push = ref_in_valid && word_write;

    // Keep the words of a line ahead of its RF line until the pairing decides
    clock_gate u_ref_line_gate (
        .clk      (clk),
        .enable   (ref_in_valid || !rst_n),
        .test_mode(test_mode),
        .gated_clk(ref_line_clk)
    );

    always_ff @(posedge ref_line_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_sequence <= 3'd0;
            ref_line_open <= 1'b0;
            ref_open_count <= 12'd0;
        end else begin
            if (ref_in_first) begin
                ref_sequence <= ref_sequence + 3'd1;
                ref_line_open <= 1'b1;
                ref_open_count <= 12'd1;
            end else if (ref_line_open) begin
                ref_open_count <= ref_open_count + 12'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                ref_closed[i] <= 1'b0;
            end
        end else if (ref_in_valid && ref_in_first) begin
            ref_closed[ref_sequence[1:0]] <= 1'b0;
            if (ref_line_open) begin
                ref_closed[closing_sequence] <= 1'b1;
            end
        end
    end

    // Gate each line entry by its own write
    for (genvar w = 0; w < 4; w++) begin : g_ref_line_entry
        logic ref_base_clk;
        logic ref_count_clk;

        clock_gate u_ref_base_gate (
            .clk      (clk),
            .enable   (ref_in_valid && ref_in_first && ref_sequence[1:0] == 2'(w)),
            .test_mode(test_mode),
            .gated_clk(ref_base_clk)
        );

        clock_gate u_ref_count_gate (
            .clk      (clk),
            .enable   (ref_in_valid && ref_in_first && closing_sequence == 2'(w)),
            .test_mode(test_mode),
            .gated_clk(ref_count_clk)
        );

        always_ff @(posedge ref_base_clk) begin
            ref_base[w] <= ref_next;
        end

        always_ff @(posedge ref_count_clk) begin
            ref_count[w] <= ref_open_count;
        end
    end

    // Pair RF lines with reference lines by count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rf_sequence <= 2'd0;
        end else if (rf_start) begin
            rf_sequence <= rf_sequence + 2'd1;
        end
    end

    // Count the RF lines that the reference has not reached. At its limit the
    // count stays until reset, so a lag too long to count leaves every later
    // line unpaired, and its windows underrun, rather than mispaired.
    assign rf_start = line_start || line_skip;
    assign ref_start = ref_in_valid && ref_in_first;

    clock_gate u_lines_behind_gate (
        .clk      (clk),
        .enable   (rf_start != ref_start || !rst_n),
        .test_mode(test_mode),
        .gated_clk(lines_behind_clk)
    );

    always_ff @(posedge lines_behind_clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_behind <= 16'sd0;
        end else if (lines_behind != BEHIND_LIMIT) begin
            lines_behind <= lines_behind + {{15{!rf_start}}, 1'b1};
        end
    end

    // Keep a short copy of the count for the compares. Every decision below
    // turns within a few lines of zero, and 8 stands for any longer lag.
    assign lines_far = !lines_behind[15] && |lines_behind[14:3];
    assign lines_near = lines_far ? 5'sd8 : lines_behind[4:0];

    for (genvar w = 0; w < 4; w++) begin : g_rf_line_entry
        logic rf_line_clk;

        clock_gate u_rf_line_gate (
            .clk      (clk),
            .enable   (rf_start && rf_sequence == 2'(w)),
            .test_mode(test_mode),
            .gated_clk(rf_line_clk)
        );

        always_ff @(posedge rf_line_clk) begin
            rf_processed[w] <= line_start;
            rf_windows_m1[w] <= line_windows_m1;
        end
    end

    // Check each reference line length once it is closed and its RF line has
    // started. A line whose RF line has left the line table is passed over.
    assign check_distance = ref_sequence - check_sequence;
    assign check_behind = lines_near + $signed({3'd0, check_distance});
    assign check_recent = check_behind <= 6'sd4;
    assign check_line_words = {1'b0, rf_windows_m1[check_sequence[1:0]], 3'd0} + 12'd16;
    assign check_now = ref_closed[check_sequence[1:0]] && check_distance != 3'd0 && check_behind > 6'sd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_sequence <= 3'd0;
            ref_error <= 1'b0;
        end else begin
            ref_error <= check_now && check_recent && rf_processed[check_sequence[1:0]]
                         && ref_count[check_sequence[1:0]] != check_line_words;
            if (check_now) begin
                check_sequence <= check_sequence + 3'd1;
            end
        end
    end

    // Queue the reference words. The push side is gated by the port's valid
    // flop rather than by ref_push, which comes out of the pairing compares
    // and would be late for the gate's latch.
    clock_gate u_ref_push_gate (
        .clk      (clk),
        .enable   (ref_in_valid || !rst_n),
        .test_mode(test_mode),
        .gated_clk(ref_push_clk)
    );

    clock_gate u_ref_pop_gate (
        .clk      (clk),
        .enable   (ref_pop || !rst_n),
        .test_mode(test_mode),
        .gated_clk(ref_pop_clk)
    );

    always_ff @(posedge ref_push_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_queue_tail <= 3'd0;
            ref_next <= 12'd0;
        end else if (ref_push) begin
            ref_queue_tail <= ref_queue_tail + 3'd1;
            ref_next <= ref_next + 12'd1;
        end
    end

    always_ff @(posedge ref_pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_queue_head <= 3'd0;
            ref_written <= 12'd0;
        end else begin
            ref_queue_head <= ref_queue_head + 3'd1;
            ref_written <= ref_written + 12'd1;
        end
    end

    assign ref_queue_count = ref_queue_tail - ref_queue_head;

    // Check that neither write queue overflows
    always_ff @(posedge clk) begin
        if (window_close) begin
            single_window_held: assert (!hold_busy);
            held_line_in_table: assert (hold_lines_start <= 7'sd4);
        end
        if (cur_push && !cur_pop) begin
            cur_queue_room: assert (!cur_queue_full);
        end
        if (ref_push && !ref_pop) begin
            ref_queue_room: assert (ref_queue_count != 3'd4);
        end
    end

    for (genvar w = 0; w < 4; w++) begin : g_ref_entry
        logic ref_entry_clk;

        clock_gate u_ref_entry_gate (
            .clk      (clk),
            .enable   (ref_in_valid && ref_queue_tail[1:0] == 2'(w)),
            .test_mode(test_mode),
            .gated_clk(ref_entry_clk)
        );

        always_ff @(posedge ref_entry_clk) begin
            if (ref_push) begin
                ref_queue_address[w] <= ref_next[8:0];
                ref_queue_data[w] <= ref_in_data;
            end
        end
    end

    // Drop ready early enough for the three words it can no longer stop
    assign ring_used = ref_next - ring_protect;
    assign ring_room = $signed(ring_used) <= $signed(12'(RING_MARGIN));
    assign lines_room = lines_near >= (ref_start ? 5'sd0 : -5'sd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_ready <= 1'b0;
        end else begin
            ref_ready <= ref_queue_count <= 3'd1 && ring_room && lines_room;
        end
    end

    // Count the windows between close and release. Two bits are enough,
    // because the tracker holds at most two queued windows and one active.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_windows <= 2'd0;
        end else if (window_close && !release_valid) begin
            pending_windows <= pending_windows + 2'd1;
        end else if (release_valid && !window_close) begin
            pending_windows <= pending_windows - 2'd1;
        end
    end

    // Note whether the newest RF line has ended, broken off or been skipped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_finished <= 1'b0;
        end else if (line_start) begin
            line_finished <= 1'b0;
        end else if (line_end || line_skip) begin
            line_finished <= 1'b1;
        end
    end

    // Find the base of the next RF line's reference
    assign next_started = lines_behind[15];
    assign next_base = next_started ? ref_base[rf_sequence] : ref_next;

    // While no window is pending and the newest RF line has finished, no
    // window can reach a word behind the next line's base.
    assign ring_idle = line_finished && pending_windows == 2'd0;

    // Move the protection with each release, or to the next base when idle
    clock_gate u_ring_protect_gate (
        .clk      (clk),
        .enable   (release_valid || ring_idle || !rst_n),
        .test_mode(test_mode),
        .gated_clk(ring_protect_clk)
    );

    always_ff @(posedge ring_protect_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_protect <= 12'd0;
        end else if (release_valid) begin
            ring_protect <= release_pointer;
        end else if (ring_idle) begin
            ring_protect <= next_base;
        end
    end

    // Count the windows of the current line
    clock_gate u_window_index_gate (
        .clk      (clk),
        .enable   (line_start || window_close || !rst_n),
        .test_mode(test_mode),
        .gated_clk(window_index_clk)
    );

    always_ff @(posedge window_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_index <= 8'd0;
        end else if (line_start) begin
            window_index <= 8'd0;
        end else begin
            window_index <= window_index + 8'd1;
        end
    end

    // Hold each closed window until its samples are in the banks
    assign window_start = {window_index, 3'd0};
    assign window_far = {1'b0, window_start} + 12'(REACH);
    assign window_last = {1'b0, line_windows_m1, 3'd0} + 12'd15;
    assign window_reach = window_far < window_last ? window_far : window_last;

    // Count the reference lines started from the held window's line on, up to
    // the next line. The count starts at -64 for a longer lag, which no run of
    // line starts can make up before the window is handed over.
    assign hold_lines_start = (!lines_behind[15] && |lines_behind[14:6] ? -7'sd64 : 7'sd1 - lines_behind[6:0])
                              + $signed({6'd0, ref_start});
    assign hold_started = hold_lines >= 7'sd1;
    assign hold_next_started = hold_lines >= 7'sd2;
    assign hold_line_base = hold_started ? hold_own_base : ref_next;

    // Copy the bases of the held line and the next one out of the line table
    // at the close, or take each as its line starts. Short reference lines can
    // refill the four table entries long before the check.
    assign hold_own_now = ref_start && hold_lines_start == 7'sd1;
    assign hold_next_now = ref_start && hold_lines_start == 7'sd2;

    clock_gate u_hold_bases_gate (
        .clk      (clk),
        .enable   (window_close || (hold_busy && ref_start)),
        .test_mode(test_mode),
        .gated_clk(hold_bases_clk)
    );

    always_ff @(posedge hold_bases_clk) begin
        if (window_close) begin
            hold_own_base <= hold_own_now ? ref_next : ref_base[rf_sequence - 2'd1];
            hold_next_base <= hold_next_now ? ref_next : ref_base[rf_sequence];
        end else begin
            if (hold_lines == 7'sd0) begin
                hold_own_base <= ref_next;
            end
            if (hold_lines == 7'sd1) begin
                hold_next_base <= ref_next;
            end
        end
    end

    // Measure the reach against the accepted and the written words
    assign reach_address = hold_line_base + hold_reach;
    assign accepted_margin = ref_next - reach_address;
    assign written_margin = ref_written - hold_reach_address;
    assign cur_caught_up = $signed(cur_written - hold_cur_target) >= 0;
    assign hold_done = hold_busy && hold_checked && cur_caught_up
                       && (hold_underrun || (written_margin != 12'd0 && !written_margin[11]));
    assign release_start = {2'b0, hold_index, 3'd0} + 13'd8 - 13'(OFFSET_LIMIT);
    assign reach_start = {2'b0, hold_index, 3'd0} - 13'(OFFSET_LIMIT);
    assign reach_floor = reach_start[12] ? hold_base : hold_base + reach_start[11:0];

    // Run the hold state from a close until the window is handed over. The
    // enable also covers the cycle after a set underrun or window_ready
    // pulse, so that both pulses still fall after one cycle.
    clock_gate u_hold_state_gate (
        .clk      (clk),
        .enable   (window_close || hold_busy || underrun || window_ready || !rst_n),
        .test_mode(test_mode),
        .gated_clk(hold_state_clk)
    );

    always_ff @(posedge hold_state_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_busy <= 1'b0;
            hold_timer <= 6'd0;
            hold_checked <= 1'b0;
            hold_underrun <= 1'b0;
            hold_lines <= 7'sd0;
            underrun <= 1'b0;
            window_ready <= 1'b0;
        end else begin
            underrun <= 1'b0;
            window_ready <= hold_done;
            if (window_close) begin
                hold_lines <= hold_lines_start;
            end else if (hold_busy && ref_start && !hold_next_started) begin
                hold_lines <= hold_lines + 7'sd1;
            end
            if (window_close) begin
                hold_busy <= 1'b1;
                hold_timer <= 6'd1;
                hold_checked <= 1'b0;
            end else if (hold_done) begin
                hold_busy <= 1'b0;
            end else if (hold_busy && !hold_checked) begin
                hold_timer <= hold_timer + 6'd1;
                if (hold_timer == 6'(CHECK_DELAY)) begin
                    hold_checked <= 1'b1;
                    hold_underrun <= accepted_margin == 12'd0 || accepted_margin[11];
                    underrun <= accepted_margin == 12'd0 || accepted_margin[11];
                end
            end
        end
    end

    clock_gate u_hold_window_gate (
        .clk      (clk),
        .enable   (window_close),
        .test_mode(test_mode),
        .gated_clk(hold_window_clk)
    );

    clock_gate u_hold_check_gate (
        .clk      (clk),
        .enable   (hold_busy && hold_timer == 6'(CHECK_DELAY)),
        .test_mode(test_mode),
        .gated_clk(hold_check_clk)
    );

    always_ff @(posedge hold_window_clk) begin
        hold_index <= window_index;
        hold_reach <= window_reach;
        hold_cur_target <= cur_line_base + {1'b0, window_start} + 12'd16;
        hold_cur_start <= cur_line_base[8:0] + window_start[8:0];
    end

    always_ff @(posedge hold_check_clk) begin
        hold_base <= hold_line_base;
        hold_reach_address <= reach_address;
    end

    // Release the ring up to the window after this one, but never past the
    // next reference line's base, which a short line would put below it, nor
    // past the newest word while that line has not started
    assign release_candidate = release_start[12] ? hold_base : hold_base + release_start[11:0];
    assign release_limit = hold_next_started ? hold_next_base : ref_next;
    assign release_excess = release_candidate - release_limit;

    // Hand the window to the tracker. The gate opens for the whole checked
    // part of the hold, because hold_done itself comes out of two 12-bit
    // compares and would be late for the gate's latch.
    clock_gate u_window_output_gate (
        .clk      (clk),
        .enable   (hold_busy && hold_checked),
        .test_mode(test_mode),
        .gated_clk(window_output_clk)
    );

    always_ff @(posedge window_output_clk) begin
        if (hold_done) begin
            window_underrun <= hold_underrun;
            window_cur_start <= hold_cur_start;
            window_ref_start <= hold_base[8:0] + {hold_index[5:0], 3'd0};
            if ($signed(release_excess) > 0) begin
                window_release <= release_limit;
            end else begin
                window_release <= release_candidate;
            end
        end
    end

    // Check the ring against the pending windows
    always_ff @(posedge clk) begin
        if (window_close && !release_valid) begin
            pending_window_room: assert (pending_windows != 2'd3);
        end
        if (release_valid && !window_close) begin
            release_of_pending_window: assert (pending_windows != 2'd0);
        end
        if (hold_done && !hold_underrun) begin
            window_reach_protected: assert ($signed(reach_floor - ring_protect) >= 0);
        end
        if (ref_pop) begin
            ring_write_protected: assert ($signed(ref_written - ring_protect) < 512);
        end
    end

endmodule
