// ============================================================================
// msp_top_smoke_tb.sv  Top-level smoke test, reset, ports and registers
// ============================================================================

`timescale 1ps / 1ps

module msp_top_smoke_tb;

    logic         clk = 1'b0;
    logic         apb_pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         apb_presetn = 1'b0;

    logic         rx_valid = 1'b0;
    logic         rx_ready;
    logic [111:0] rx_data = '0;
    logic [7:0]   rx_block = '0;
    logic         ce_valid = 1'b0;
    logic         ce_ready;
    logic [95:0]  ce_data = '0;
    logic [7:0]   ce_block = '0;
    logic [1:0]   ce_row = '0;
    logic         det_valid;
    logic [39:0]  det_label;
    logic [111:0] det_value;
    logic         pf_valid;
    logic         pf_ready = 1'b1;
    logic [31:0]  pf_data;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         scan_en = 1'b0;
    logic [8:0]   scan_in = '0;
    logic [8:0]   scan_out;

    always #471 clk = ~clk;
    always #5000 apb_pclk = ~apb_pclk;

    msp_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .rx_valid    (rx_valid),
        .rx_ready    (rx_ready),
        .rx_data     (rx_data),
        .rx_block    (rx_block),
        .ce_valid    (ce_valid),
        .ce_ready    (ce_ready),
        .ce_data     (ce_data),
        .ce_block    (ce_block),
        .ce_row      (ce_row),
        .det_valid   (det_valid),
        .det_label   (det_label),
        .det_value   (det_value),
        .pf_valid    (pf_valid),
        .pf_ready    (pf_ready),
        .pf_data     (pf_data),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    integer errors = 0;

    task check(input ok, input [8*64-1:0] what);
        begin
            if (ok !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR %0t: %0s", $time, what);
            end
        end
    endtask

    // Control outputs must be known from the end of reset on.
    reg control_check = 1'b0;

    always @(negedge clk) begin
        if (control_check) begin
            check(^{rx_ready, ce_ready, det_valid, pf_valid, scan_out} !== 1'bx, "unknown core control output");
        end
    end

    always @(negedge apb_pclk) begin
        if (control_check) begin
            check(^{apb_pready, apb_pslverr} !== 1'bx, "unknown APB control output");
        end
    end

    // APB master
    reg [31:0] read_data;
    reg        read_error;

    task apb_transfer(input write, input [11:0] addr, input [31:0] wdata);
        begin
            @(posedge apb_pclk);
            apb_psel    <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite  <= write;
            apb_paddr   <= addr;
            apb_pwdata  <= wdata;
            @(posedge apb_pclk);
            apb_penable <= 1'b1;
            @(posedge apb_pclk);
            while (apb_pready !== 1'b1) @(posedge apb_pclk);
            read_data  = apb_prdata;
            read_error = apb_pslverr;
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
        end
    endtask

    integer row;
    integer frames = 0;
    integer beats = 0;

    always @(posedge clk) begin
        if (pf_valid && pf_ready) begin
            beats = beats + 1;
            if (beats == 13) begin
                frames = frames + 1;
                beats  = 0;
            end
        end
    end

    initial begin
        // Reset, both domains
        repeat (6) @(negedge clk);
        check(!ce_ready && !rx_ready && !pf_valid && !det_valid, "port active in reset");
        rst_n       = 1'b1;
        apb_presetn = 1'b1;
        repeat (10) @(negedge clk);
        control_check = 1'b1;
        check(ce_ready === 1'b1, "ce_ready low after reset");
        check(scan_out === 9'd0, "scan_out not tied low");

        // Identity and configuration
        apb_transfer(1'b0, 12'h000, 32'd0);
        check(!read_error && read_data == 32'h4D535031, "ID");
        apb_transfer(1'b0, 12'h004, 32'd0);
        check(!read_error && read_data[1:0] == 2'(dut.NUM_ROTATORS), "CONFIG");
        $display("FIGURE rotators %0d", read_data[1:0]);
        apb_transfer(1'b0, 12'h008, 32'd0);
        check(!read_error && read_data == 32'h3, "CONTROL");

        // One estimate for block 0, twice the identity
        @(negedge clk);
        for (row = 0; row < 4; row = row + 1) begin
            ce_valid = 1'b1;
            ce_block = 8'd0;
            ce_row   = row[1:0];
            ce_data  = 96'd0;
            ce_data[24*row +: 12] = 12'h400;
            @(negedge clk);
        end
        ce_valid = 1'b0;
        repeat (6000) @(negedge clk);
        apb_transfer(1'b0, 12'h020, 32'd0);
        check(!read_error && read_data == 32'd0, "INTAKE_ERRORS");
        apb_transfer(1'b0, 12'h02C, 32'd0);
        check(!read_error && read_data == 32'd1, "COMMITTED_BLOCKS");
        check(frames == 1, "feedback frame for block 0");
        apb_transfer(1'b0, 12'h040, 32'd0);
        check(!read_error && read_data == 32'd1, "VALID0");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
