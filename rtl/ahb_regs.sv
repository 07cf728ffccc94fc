// AHB-Lite configuration registers

module ahb_regs #(
    parameter int FIR_TAPS = 24
) (
    input  logic                    hclk,
    input  logic                    hrst_n,
    input  logic                    test_mode,
    input  logic                    hsel,
    input  logic [11:0]             haddr,
    input  logic [1:0]              htrans,
    input  logic                    hwrite,
    input  logic [2:0]              hsize,
    input  logic [31:0]             hwdata,
    input  logic                    hready,
    output logic                    hreadyout,
    output logic [31:0]             hrdata,
    output logic                    hresp,
    output logic                    reg_enable,
    output logic [15:0]             reg_nco_freq,
    output logic [7:0]              reg_line_windows_m1,
    output logic [7:0]              reg_quality_threshold,
    output logic [15:0]             reg_alias_threshold,
    output logic [FIR_TAPS*16-1:0]  reg_coef,
    output logic                    apply_pending,
    input  logic                    status_load,
    input  logic                    status_shadow_valid,
    input  logic [5:0]              status_flags
);

    localparam logic [6:0] INDEX_CTRL = 7'd0;
    localparam logic [6:0] INDEX_STATUS = 7'd1;
    localparam logic [6:0] INDEX_NCO_FREQ = 7'd2;
    localparam logic [6:0] INDEX_LINE_WINDOWS = 7'd3;
    localparam logic [6:0] INDEX_QUALITY_THRESHOLD = 7'd4;
    localparam logic [6:0] INDEX_ALIAS_THRESHOLD = 7'd5;

    logic [9:0]  address_index;
    logic        transfer_taken;
    logic        address_mapped;
    logic        transfer_error;

    logic        error_first;
    logic        data_phase_write;
    logic [6:0]  data_phase_index;

    logic        ctrl_enable;
    logic        status_shadow;
    logic [5:0]  status_sticky;
    logic [15:0] nco_freq;
    logic [7:0]  line_windows_m1;
    logic [7:0]  quality_threshold;
    logic [15:0] alias_threshold;
    logic [15:0] coef [FIR_TAPS];

    logic        write_ctrl;
    logic        write_status;
    logic        write_nco_freq;
    logic        write_line_windows;
    logic        write_quality_threshold;
    logic        write_alias_threshold;

    logic        ctrl_enable_next;
    logic        pending_next;
    logic        status_shadow_next;
    logic [5:0]  status_sticky_next;
    logic [15:0] nco_freq_next;
    logic [7:0]  line_windows_m1_next;
    logic [7:0]  quality_threshold_next;
    logic [15:0] alias_threshold_next;
    logic [15:0] coef_next [FIR_TAPS];
    logic [31:0] read_word;

    logic        nco_freq_clk;
    logic        line_windows_clk;
    logic        quality_threshold_clk;
    logic        alias_threshold_clk;

    // Decode the data-phase write
    assign write_ctrl = data_phase_write && data_phase_index == INDEX_CTRL;
    assign write_status = data_phase_write && data_phase_index == INDEX_STATUS;
    assign write_nco_freq = data_phase_write && data_phase_index == INDEX_NCO_FREQ;
    assign write_line_windows = data_phase_write && data_phase_index == INDEX_LINE_WINDOWS;
    assign write_quality_threshold = data_phase_write && data_phase_index == INDEX_QUALITY_THRESHOLD;
    assign write_alias_threshold = data_phase_write && data_phase_index == INDEX_ALIAS_THRESHOLD;

    // Form every register's next value
    assign ctrl_enable_next = write_ctrl ? hwdata[0] : ctrl_enable;
    assign pending_next = (write_ctrl && hwdata[1]) || (apply_pending && !status_load);
    assign status_shadow_next = status_load ? status_shadow_valid : status_shadow;
    assign nco_freq_next = write_nco_freq ? hwdata[15:0] : nco_freq;
    assign line_windows_m1_next = write_line_windows ? hwdata[7:0] : line_windows_m1;
    assign quality_threshold_next = write_quality_threshold ? hwdata[7:0] : quality_threshold;
    assign alias_threshold_next = write_alias_threshold ? hwdata[15:0] : alias_threshold;

    // Clear sticky flags by W1C and merge the returned snapshot
    always_comb begin
        status_sticky_next = status_sticky;
        if (write_status) begin
            status_sticky_next = status_sticky_next & ~{hwdata[14:12], hwdata[10:8]};
        end
        if (status_load) begin
            status_sticky_next = status_sticky_next | status_flags;
        end
    end

    always_comb begin
        for (int t = 0; t < FIR_TAPS; t++) begin
            if (data_phase_write && data_phase_index == 7'(64 + t)) begin
                coef_next[t] = hwdata[15:0];
            end else begin
                coef_next[t] = coef[t];
            end
        end
    end

    // Check the address phase at the port
    assign address_index = haddr[11:2];
    assign transfer_taken = hsel && hready && htrans[1];
    assign address_mapped = (address_index <= 10'(INDEX_ALIAS_THRESHOLD))
                         || (address_index[9:5] == 5'b00010 && {1'b0, address_index[4:0]} < 6'(FIR_TAPS));
    assign transfer_error = hsize != 3'd2
                         || haddr[1:0] != 2'b00
                         || !address_mapped
                         || (hwrite && pending_next);

    // Read the value the register holds after this cycle, so that a read right after a write returns the written value
    always_comb begin
        read_word = '0;
        case (address_index[6:0])
            INDEX_CTRL: read_word = {30'd0, pending_next, ctrl_enable_next};
            INDEX_STATUS: read_word = {17'd0, status_sticky_next[5:3], 1'b0, status_sticky_next[2:0], 7'd0, status_shadow_next};
            INDEX_NCO_FREQ: read_word = {16'd0, nco_freq_next};
            INDEX_LINE_WINDOWS: read_word = {24'd0, line_windows_m1_next};
            INDEX_QUALITY_THRESHOLD: read_word = {24'd0, quality_threshold_next};
            INDEX_ALIAS_THRESHOLD: read_word = {16'd0, alias_threshold_next};
            default: begin
                for (int t = 0; t < FIR_TAPS; t++) begin
                    if (address_index[4:0] == 5'(t)) begin
                        read_word = {16'd0, coef_next[t]};
                    end
                end
            end
        endcase
    end

    // Respond: zero-wait OKAY, two-cycle ERROR
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            error_first <= 1'b0;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= '0;
            data_phase_write <= 1'b0;
        end else begin
            hrdata <= '0;
            data_phase_write <= 1'b0;
            if (error_first) begin
                error_first <= 1'b0;
                hreadyout <= 1'b1;
                hresp <= 1'b1;
            end else if (transfer_taken && transfer_error) begin
                error_first <= 1'b1;
                hreadyout <= 1'b0;
                hresp <= 1'b1;
            end else begin
                hreadyout <= 1'b1;
                hresp <= 1'b0;
                if (transfer_taken && hwrite) begin
                    data_phase_write <= 1'b1;
                end
                if (transfer_taken && !hwrite) begin
                    hrdata <= read_word;
                end
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (transfer_taken) begin
            data_phase_index <= address_index[6:0];
        end
    end

    // Update the control and status registers
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            ctrl_enable <= 1'b0;
            apply_pending <= 1'b0;
            status_shadow <= 1'b0;
            status_sticky <= '0;
        end else begin
            ctrl_enable <= ctrl_enable_next;
            apply_pending <= pending_next;
            status_shadow <= status_shadow_next;
            status_sticky <= status_sticky_next;
        end
    end

    // Clock each configuration register only on its own write. Every gate
    // also opens while hrst_n is low, because a simulator that starts with
    // the reset already low sees no falling edge, and only a clock edge then
    // loads the reset value.
    clock_gate u_nco_freq_gate (
        .clk      (hclk),
        .enable   (write_nco_freq || !hrst_n),
        .test_mode(test_mode),
        .gated_clk(nco_freq_clk)
    );

    clock_gate u_line_windows_gate (
        .clk      (hclk),
        .enable   (write_line_windows || !hrst_n),
        .test_mode(test_mode),
        .gated_clk(line_windows_clk)
    );

    clock_gate u_quality_threshold_gate (
        .clk      (hclk),
        .enable   (write_quality_threshold || !hrst_n),
        .test_mode(test_mode),
        .gated_clk(quality_threshold_clk)
    );

    clock_gate u_alias_threshold_gate (
        .clk      (hclk),
        .enable   (write_alias_threshold || !hrst_n),
        .test_mode(test_mode),
        .gated_clk(alias_threshold_clk)
    );

    always_ff @(posedge nco_freq_clk or negedge hrst_n) begin
        if (!hrst_n) begin
            nco_freq <= 16'h1CDF;
        end else begin
            nco_freq <= hwdata[15:0];
        end
    end

    always_ff @(posedge line_windows_clk or negedge hrst_n) begin
        if (!hrst_n) begin
            line_windows_m1 <= 8'hFF;
        end else begin
            line_windows_m1 <= hwdata[7:0];
        end
    end

    always_ff @(posedge quality_threshold_clk or negedge hrst_n) begin
        if (!hrst_n) begin
            quality_threshold <= 8'h80;
        end else begin
            quality_threshold <= hwdata[7:0];
        end
    end

    always_ff @(posedge alias_threshold_clk or negedge hrst_n) begin
        if (!hrst_n) begin
            alias_threshold <= 16'h2000;
        end else begin
            alias_threshold <= hwdata[15:0];
        end
    end

    for (genvar t = 0; t < FIR_TAPS; t++) begin : g_coef
        logic coef_clk;

        clock_gate u_coef_gate (
            .clk      (hclk),
            .enable   ((data_phase_write && data_phase_index == 7'(64 + t)) || !hrst_n),
            .test_mode(test_mode),
            .gated_clk(coef_clk)
        );

        always_ff @(posedge coef_clk or negedge hrst_n) begin
            if (!hrst_n) begin
                coef[t] <= '0;
            end else begin
                coef[t] <= hwdata[15:0];
            end
        end
    end

    // Drive the register values
    assign reg_enable = ctrl_enable;
    assign reg_nco_freq = nco_freq;
    assign reg_line_windows_m1 = line_windows_m1;
    assign reg_quality_threshold = quality_threshold;
    assign reg_alias_threshold = alias_threshold;

    always_comb begin
        for (int t = 0; t < FIR_TAPS; t++) begin
            reg_coef[16*t +: 16] = coef[t];
        end
    end

endmodule
