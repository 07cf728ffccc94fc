// Seed store

module seed_store (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,

    // Read-ahead of the next window's entry (tracker)
    input  logic       read_request,
    input  logic [7:0] read_index,
    input  logic [3:0] read_epoch,
    output logic [6:0] seed_offset,
    output logic [7:0] seed_quality,
    output logic       seed_valid,
    output logic       seed_busy,

    // Final offset and quality of a finished window (tracker)
    input  logic       write_request,
    input  logic [7:0] write_index,
    input  logic [6:0] write_offset,
    input  logic [7:0] write_quality,
    input  logic [3:0] write_epoch,
    input  logic       write_completes
);

    logic        pin_enable;
    logic        pin_write;
    logic [7:0]  pin_address;
    logic [31:0] pin_write_data;
    // Only the low 15 bits of a seed word are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    logic       read_waiting;
    logic       read_issued;
    logic       read_returning;
    logic       held_forwarded;
    logic [7:0] held_index;
    logic [3:0] held_epoch;
    logic [6:0] held_offset;
    logic [7:0] held_quality;
    logic       set_complete;
    logic [3:0] set_epoch;
    logic       next_complete;
    logic [3:0] next_epoch;

    logic issue_read;
    logic forward_write;

    logic pin_address_clk;
    logic pin_write_data_clk;
    logic held_request_clk;
    logic held_seed_clk;

    sram_256x32 u_seed (
        .clk       (clk),
        .enable    (pin_enable),
        .write     (pin_write),
        .address   (pin_address),
        .write_data(pin_write_data),
        .read_data (read_data)
    );

    // Give a write the port first
    assign issue_read = read_waiting && !write_request;
    assign forward_write = write_request && write_index == held_index;

    // Drive the macro pins from flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_enable <= 1'b0;
            pin_write <= 1'b0;
        end else begin
            pin_enable <= write_request || issue_read;
            pin_write <= write_request;
        end
    end

    clock_gate u_pin_address_gate (
        .clk      (clk),
        .enable   (write_request || read_waiting),
        .test_mode(test_mode),
        .gated_clk(pin_address_clk)
    );

    clock_gate u_pin_write_data_gate (
        .clk      (clk),
        .enable   (write_request),
        .test_mode(test_mode),
        .gated_clk(pin_write_data_clk)
    );

    always_ff @(posedge pin_address_clk) begin
        if (write_request) begin
            pin_address <= write_index;
        end else if (issue_read) begin
            pin_address <= held_index;
        end
    end

    always_ff @(posedge pin_write_data_clk) begin
        pin_write_data <= {17'd0, write_quality, write_offset};
    end

    // Follow the read through the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_waiting <= 1'b0;
            read_issued <= 1'b0;
            read_returning <= 1'b0;
        end else begin
            read_waiting <= read_request || (read_waiting && !issue_read);
            read_issued <= issue_read;
            read_returning <= read_issued;
        end
    end

    assign seed_busy = read_waiting || read_issued || read_returning;

    clock_gate u_held_request_gate (
        .clk      (clk),
        .enable   (read_request),
        .test_mode(test_mode),
        .gated_clk(held_request_clk)
    );

    always_ff @(posedge held_request_clk) begin
        held_index <= read_index;
        held_epoch <= read_epoch;
    end

    // Let a write to the held entry replace the stale macro data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_forwarded <= 1'b0;
        end else if (read_request) begin
            held_forwarded <= 1'b0;
        end else if (forward_write) begin
            held_forwarded <= 1'b1;
        end
    end

    clock_gate u_held_seed_gate (
        .clk      (clk),
        .enable   (forward_write || (read_returning && !held_forwarded)),
        .test_mode(test_mode),
        .gated_clk(held_seed_clk)
    );

    always_ff @(posedge held_seed_clk) begin
        if (forward_write) begin
            held_offset <= write_offset;
            held_quality <= write_quality;
        end else if (read_returning && !held_forwarded) begin
            held_offset <= read_data[6:0];
            held_quality <= read_data[14:7];
        end
    end

    // Keep the seeds valid for the epoch of the last complete line
    always_comb begin
        next_complete = set_complete;
        next_epoch = set_epoch;
        if (write_request) begin
            if (write_completes) begin
                next_complete = 1'b1;
                next_epoch = write_epoch;
            end else if (write_epoch != set_epoch) begin
                next_complete = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_complete <= 1'b0;
            set_epoch <= 4'd0;
        end else begin
            set_complete <= next_complete;
            set_epoch <= next_epoch;
        end
    end

    // Show the seed with this cycle's write already applied, since the next
    // window takes its seed in the cycle of the previous window's write
    assign seed_offset = forward_write ? write_offset : held_offset;
    assign seed_quality = forward_write ? write_quality : held_quality;
    assign seed_valid = next_complete && next_epoch == held_epoch;

endmodule
