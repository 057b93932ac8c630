// ============================================================================
// reset_xcheck_tb.sv   Four-state reset bench on the netlist
// ============================================================================

`timescale 1ps/1ps

module reset_xcheck_tb;

    localparam int CLK_HIGH  = 471;
    localparam int CLK_LOW   = 472;
    localparam int PCLK_HALF = 5000;
    localparam int PCLK_SKEW = 3170;   // ps, keeps the APB edges off the core edges

    logic         clk         = 1'b0;
    logic         apb_pclk    = 1'b0;
    logic         rst_n       = 1'b1;
    logic         apb_presetn = 1'b1;

    wire          rx_ready;
    wire          ce_ready;
    wire          det_valid;
    wire  [39:0]  det_label;
    wire  [111:0] det_value;
    wire          pf_valid;
    wire  [31:0]  pf_data;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [8:0]   scan_out;

    // ------------------------------------------------------------------------
    // Design, idle
    // ------------------------------------------------------------------------

    msp_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .rx_valid    (1'b0),
        .rx_ready    (rx_ready),
        .rx_data     (112'd0),
        .rx_block    (8'd0),
        .ce_valid    (1'b0),
        .ce_ready    (ce_ready),
        .ce_data     (96'd0),
        .ce_block    (8'd0),
        .ce_row      (2'd0),
        .det_valid   (det_valid),
        .det_label   (det_label),
        .det_value   (det_value),
        .pf_valid    (pf_valid),
        .pf_ready    (1'b1),
        .pf_data     (pf_data),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    always begin
        #CLK_LOW  clk = 1'b1;
        #CLK_HIGH clk = 1'b0;
    end

    initial begin
        #PCLK_SKEW;
        forever begin
            #PCLK_HALF apb_pclk = 1'b1;
            #PCLK_HALF apb_pclk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each reset is low for two cycles of its own clock, the least the
    // synchronizers are specified to take, from falling edge to falling edge
    // so that it spans exactly two rising edges. With +no_reset both stay
    // high and the same schedule runs.
    integer core_cycles;
    integer apb_cycles;
    reg     reset_level;
    reg     core_done = 1'b0;
    reg     apb_done  = 1'b0;

    initial begin
        reset_level = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
        if (!$value$plusargs("core_cycles=%d", core_cycles)) begin
            core_cycles = 512;
        end
        if (!$value$plusargs("apb_cycles=%d", apb_cycles)) begin
            apb_cycles = 48;
        end
    end

    initial begin
        repeat (4) @(negedge clk);
        rst_n = reset_level;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;

        // Released at the sixth rising edge after rst_n rises
        repeat (6) @(posedge clk);
        repeat (core_cycles) begin
            @(negedge clk);
            sample(0, rx_ready);
            sample(1, ce_ready);
            sample(2, pf_valid);
            sample(3, det_valid);
        end
        core_done = 1'b1;
    end

    initial begin
        repeat (2) @(negedge apb_pclk);
        apb_presetn = reset_level;
        repeat (2) @(negedge apb_pclk);
        apb_presetn = 1'b1;

        repeat (6) @(posedge apb_pclk);
        repeat (apb_cycles) begin
            @(negedge apb_pclk);
            sample(4, apb_pready);
            sample(5, apb_pslverr);
        end
        apb_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    localparam int OUTPUTS = 6;

    string  names   [OUTPUTS];
    integer checked [OUTPUTS];
    integer unknown [OUTPUTS];
    integer first   [OUTPUTS];

    initial begin
        names[0] = "rx_ready";
        names[1] = "ce_ready";
        names[2] = "pf_valid";
        names[3] = "det_valid";
        names[4] = "apb_pready";
        names[5] = "apb_pslverr";
        for (int index = 0; index < OUTPUTS; index++) begin
            checked[index] = 0;
            unknown[index] = 0;
            first[index]   = 0;
        end
    end

    task automatic sample(input integer index, input logic value);
        checked[index] = checked[index] + 1;
        if (value !== 1'b0 && value !== 1'b1) begin
            if (unknown[index] == 0) begin
                first[index] = checked[index];
            end
            unknown[index] = unknown[index] + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    integer failed = 0;

    initial begin
        wait (core_done && apb_done);
        if (reset_level) begin
            $display("reset_xcheck: rst_n and apb_presetn never asserted");
        end else begin
            $display("reset_xcheck: rst_n low for 2 clk cycles, apb_presetn low for 2 apb_pclk cycles");
        end
        for (int index = 0; index < OUTPUTS; index++) begin
            if (checked[index] == 0) begin
                $display("reset_xcheck: %-12s  not sampled", names[index]);
                failed = failed + 1;
            end else if (unknown[index] != 0) begin
                $display("reset_xcheck: %-12s  X or Z in %0d of %0d cycles, first in cycle %0d",
                         names[index], unknown[index], checked[index], first[index]);
                failed = failed + 1;
            end else begin
                $display("reset_xcheck: %-12s  known in all %0d cycles", names[index], checked[index]);
            end
        end
        $display("reset_xcheck: %s", failed != 0 ? "FAIL" : "PASS");
        $finish;
    end

endmodule
