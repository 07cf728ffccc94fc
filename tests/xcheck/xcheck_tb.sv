// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

    logic        clk_dsp = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_dsp_n = 1'b0;
    logic        hresetn = 1'b0;
    logic        rf0_valid;
    logic [15:0] rf0_data;
    logic        rf0_first;
    logic        rf1_valid;
    logic [15:0] rf1_data;
    logic        rf1_first;
    logic        ref0_valid;
    logic        ref0_ready;
    logic [31:0] ref0_data;
    logic        ref0_first;
    logic        ref1_valid;
    logic        ref1_ready;
    logic [31:0] ref1_data;
    logic        ref1_first;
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
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    logic [7:0]  scan_out;

    integer      errors = 0;
    integer      checked = 0;
    integer      results = 0;
    integer      words = 0;
    logic        judging = 1'b0;

    dse dut (.*);

    always #3.76 clk_dsp = ~clk_dsp;
    always #7.495 hclk = ~hclk;

    // Check control outputs once both domains are out of reset
    always @(posedge clk_dsp) begin
        if (judging) begin
            checked = checked + 1;
            if (((^({ref0_ready, ref1_ready, wb0_valid, wb1_valid, res0_valid, res1_valid})) === 1'bx)) begin
                errors = errors + 1;
                if (errors < 10) $display("XCHECK unknown clk_dsp control output at %0t: %b", $time, {ref0_ready, ref1_ready, wb0_valid, wb1_valid, res0_valid, res1_valid});
            end
            if (wb0_valid && ((^({wb0_first, wb0_data})) === 1'bx)) begin
                errors = errors + 1;
                if (errors < 10) $display("XCHECK unknown write-back word at %0t", $time);
            end
            if (res0_valid && ((^({res0_first, res0_displacement, res0_strain, res0_quality, res0_spare})) === 1'bx)) begin
                errors = errors + 1;
                if (errors < 10) $display("XCHECK unknown result at %0t", $time);
            end
            if (wb0_valid) words = words + 1;
            if (res0_valid) results = results + 1;
        end
    end

    always @(posedge hclk) begin
        if (judging && ((^({hreadyout, hresp})) === 1'bx)) begin
            errors = errors + 1;
            if (errors < 10) $display("XCHECK unknown AHB-Lite control output at %0t: %b", $time, {hreadyout, hresp});
        end
    end

    // Write one register over AHB-Lite
    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        while (!hreadyout) @(negedge hclk);
    endtask

    // Send one RF line of W = 1 on lane 0 with its reference
    task automatic send_line(input integer windows);
        integer n;
        integer samples;
        samples = 32 * (windows + 1);
        fork
            begin
                for (n = 0; n < 8 * (windows + 1); n = n + 1) begin
                    @(negedge clk_dsp);
                    ref0_valid = 1'b1;
                    ref0_first = (n == 0);
                    ref0_data = {16'(n * 300), 16'(-n * 200)};
                    @(posedge clk_dsp);
                    while (!ref0_ready) @(posedge clk_dsp);
                end
                @(negedge clk_dsp);
                ref0_valid = 1'b0;
            end
            begin
                repeat (120) @(negedge clk_dsp);
                for (n = 0; n < samples; n = n + 1) begin
                    rf0_valid = 1'b1;
                    rf0_first = (n == 0);
                    rf0_data = 16'(((n * 7919) % 4001) - 2000);
                    @(negedge clk_dsp);
                    rf0_valid = 1'b0;
                    rf0_first = 1'b0;
                    @(negedge clk_dsp);
                    @(negedge clk_dsp);
                end
            end
        join
    endtask

    initial begin
        integer t;
        $display("XCHECK holding both resets, every data input unknown");
        rf0_valid = 1'b0;
        rf0_first = 1'b0;
        rf0_data = 16'bx;
        rf1_valid = 1'b0;
        rf1_first = 1'b0;
        rf1_data = 16'bx;
        ref0_valid = 1'b0;
        ref0_first = 1'b0;
        ref0_data = 32'bx;
        ref1_valid = 1'b0;
        ref1_first = 1'b0;
        ref1_data = 32'bx;
        hsel = 1'b0;
        haddr = 12'bx;
        htrans = 2'b00;
        hwrite = 1'bx;
        hsize = 3'bx;
        hwdata = 32'bx;
        hready = 1'b1;
        repeat (10) @(negedge hclk);
        rst_dsp_n = 1'b1;
        hresetn = 1'b1;
        repeat (4) @(negedge hclk);
        judging = 1'b1;

        $display("XCHECK both domains out of reset, configuring one short line");
        for (t = 0; t < 16; t = t + 1) begin
            ahb_write(12'h100 + 12'(4 * t), (t == 0) ? 32'h0000_4000 : 32'd0);
        end
        ahb_write(12'h00C, 32'd1);
        ahb_write(12'h000, 32'd3);
        repeat (40) @(negedge hclk);

        send_line(2);
        repeat (900) @(negedge clk_dsp);

        $display("XCHECK %0d cycles judged, %0d write-back words, %0d results, %0d unknown", checked, words, results, errors);
        if (errors == 0 && words == 24 && results == 2) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
