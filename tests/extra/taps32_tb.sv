// COEF map at 32 taps

module taps32_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int TAPS = 32;
    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] COEF = 12'h100;
    localparam logic [1:0] NONSEQ = 2'b10;

    real dsp_period;
    real bus_period = 14.99;
    logic clk_dsp = 1'b0;
    logic hclk = 1'b0;
    logic rst_dsp_n = 1'b0;
    logic hresetn = 1'b0;
    int cycle = 0;
    int errors = 0;
    int bus_errors;

    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;

    logic        ref0_ready;
    logic        ref1_ready;
    logic        wb0_valid;
    logic        wb0_first;
    logic [31:0] wb0_data;
    logic        wb1_valid;
    logic        wb1_first;
    logic [31:0] wb1_data;
    logic        res0_valid;
    logic        res0_first;
    logic [15:0] res0_displacement;
    logic [15:0] res0_strain;
    logic [7:0]  res0_quality;
    logic        res0_spare;
    logic        res1_valid;
    logic        res1_first;
    logic [15:0] res1_displacement;
    logic [15:0] res1_strain;
    logic [7:0]  res1_quality;
    logic        res1_spare;
    logic [7:0]  scan_out;

    // Clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", dsp_period)) dsp_period = 7.52;
        forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
    end

    initial begin
        #3.1;
        forever #(bus_period / 2.0) hclk = ~hclk;
    end

    always @(posedge clk_dsp) cycle <= cycle + 1;

    assign hready = hreadyout;

    dse #(
        .FIR_TAPS(TAPS)
    ) dut (
        .clk_dsp          (clk_dsp),
        .hclk             (hclk),
        .rst_dsp_n        (rst_dsp_n),
        .hresetn          (hresetn),
        .rf0_valid        (1'b0),
        .rf0_data         (16'd0),
        .rf0_first        (1'b0),
        .rf1_valid        (1'b0),
        .rf1_data         (16'd0),
        .rf1_first        (1'b0),
        .ref0_valid       (1'b0),
        .ref0_ready       (ref0_ready),
        .ref0_data        (32'd0),
        .ref0_first       (1'b0),
        .ref1_valid       (1'b0),
        .ref1_ready       (ref1_ready),
        .ref1_data        (32'd0),
        .ref1_first       (1'b0),
        .wb0_valid        (wb0_valid),
        .wb0_first        (wb0_first),
        .wb0_data         (wb0_data),
        .wb1_valid        (wb1_valid),
        .wb1_first        (wb1_first),
        .wb1_data         (wb1_data),
        .res0_valid       (res0_valid),
        .res0_first       (res0_first),
        .res0_displacement(res0_displacement),
        .res0_strain      (res0_strain),
        .res0_quality     (res0_quality),
        .res0_spare       (res0_spare),
        .res1_valid       (res1_valid),
        .res1_first       (res1_first),
        .res1_displacement(res1_displacement),
        .res1_strain      (res1_strain),
        .res1_quality     (res1_quality),
        .res1_spare       (res1_spare),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hreadyout        (hreadyout),
        .hrdata           (hrdata),
        .hresp            (hresp),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out)
    );

    ahb_master u_ahb (
        .hclk     (hclk),
        .hresetn  (hresetn),
        .hsel     (hsel),
        .haddr    (haddr),
        .htrans   (htrans),
        .hwrite   (hwrite),
        .hsize    (hsize),
        .hwdata   (hwdata),
        .hready   (hready),
        .hreadyout(hreadyout),
        .hrdata   (hrdata),
        .hresp    (hresp),
        .errors   (bus_errors)
    );

    function automatic logic [15:0] coef_value(int t);
        return 16'(32'hA5C3 - 32'h0507 * t);
    endfunction

    function automatic logic [11:0] coef_address(int t);
        return COEF + 12'(4 * t);
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("ERROR [taps32] %s", message);
    endtask

    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
        logic aborted;
        u_ahb.transfer(write, address, 3'd2, NONSEQ, data, read_data, error, aborted);
        if (aborted) fail($sformatf("transfer to %h cut by hresetn", address));
    endtask

    task automatic finish();
        if (errors + bus_errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors + bus_errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        logic [31:0] value;
        logic error;
        int okay;
        int polls;

        // Release both resets
        repeat (10) @(negedge clk_dsp);
        #1 rst_dsp_n = 1'b1;
        repeat (10) @(negedge hclk);
        #1 hresetn = 1'b1;
        repeat (4) @(negedge hclk);
        $display("[%0d] resets released, FIR_TAPS %0d", cycle, TAPS);

        // Write every coefficient
        okay = 0;
        for (int t = 0; t < TAPS; t++) begin
            access(1'b1, coef_address(t), {16'd0, coef_value(t)}, value, error);
            if (error) fail($sformatf("write of COEF[%0d] at %h answered ERROR", t, coef_address(t)));
            else okay++;
        end
        $display("[%0d] COEF[0] to COEF[%0d] written, %0d of %0d OKAY", cycle, TAPS - 1, okay, TAPS);

        // Read them back after all writes, so that two taps on one register show
        okay = 0;
        for (int t = 0; t < TAPS; t++) begin
            access(1'b0, coef_address(t), 32'd0, value, error);
            if (error) begin
                fail($sformatf("read of COEF[%0d] at %h answered ERROR", t, coef_address(t)));
            end else if (value != {16'd0, coef_value(t)}) begin
                fail($sformatf("COEF[%0d] at %h reads %h, written %h", t, coef_address(t), value, coef_value(t)));
            end else begin
                okay++;
            end
        end
        $display("[%0d] COEF[0] to COEF[%0d] read back, %0d of %0d match", cycle, TAPS - 1, okay, TAPS);

        // Check that the address after the last coefficient is refused
        access(1'b1, coef_address(TAPS), 32'h0000_7777, value, error);
        if (!error) fail($sformatf("write to %h after the last COEF answered OKAY", coef_address(TAPS)));
        access(1'b0, coef_address(TAPS), 32'd0, value, error);
        if (!error) fail($sformatf("read of %h after the last COEF answered OKAY", coef_address(TAPS)));
        access(1'b0, coef_address(0), 32'd0, value, error);
        if (!error && value != {16'd0, coef_value(0)}) begin
            fail($sformatf("COEF[0] reads %h after the refused write to %h", value, coef_address(TAPS)));
        end
        $display("[%0d] %h checked for ERROR", cycle, coef_address(TAPS));

        // Apply and poll until APPLY clears
        access(1'b1, CTRL, 32'h0000_0003, value, error);
        if (error) fail("write of CTRL = 3 answered ERROR");
        value = 32'h2;
        polls = 0;
        while (value[1] && polls < 200) begin
            access(1'b0, CTRL, 32'd0, value, error);
            polls++;
        end
        if (value[1]) fail($sformatf("CTRL.APPLY still reads 1 after %0d reads", polls));
        access(1'b0, STATUS, 32'd0, value, error);
        if (error || !value[0]) fail($sformatf("STATUS reads %h after the apply, SHADOW_VALID expected", value));
        $display("[%0d] apply complete after %0d reads of CTRL, STATUS %h", cycle, polls, value);

        // Compare the clk_dsp side's coefficients
        @(negedge clk_dsp);
        okay = 0;
        for (int t = 0; t < TAPS; t++) begin
            if (dut.cfg_coef[16*t +: 16] !== coef_value(t)) begin
                fail($sformatf("cfg_coef tap %0d is %h, written %h", t, dut.cfg_coef[16*t +: 16], coef_value(t)));
            end else begin
                okay++;
            end
        end
        $display("[%0d] clk_dsp configuration holds %0d of %0d taps", cycle, okay, TAPS);

        finish();
    end

    // Stop a run that hangs
    initial begin
        #200us;
        fail("watchdog expired");
        finish();
    end

endmodule
