// ============================================================================
// scan_shift_tb.sv     Scan shift bench on the placed netlist
// ============================================================================

module scan_shift_tb;

    localparam int MAX_CYCLES = 16384;

    logic        clk      = 1'b0;
    logic        apb_pclk = 1'b0;
    logic [8:0]  scan_in  = '0;
    wire  [8:0]  scan_out;

    logic [8:0]  pattern [MAX_CYCLES];
    int          cycles;
    int          result;
    string       pattern_file;
    string       result_file;

    // ------------------------------------------------------------------------
    // Design, idle except for scan
    // ------------------------------------------------------------------------

    msp_top dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .rx_valid    (1'b0),
        .rx_ready    (),
        .rx_data     (112'd0),
        .rx_block    (8'd0),
        .ce_valid    (1'b0),
        .ce_ready    (),
        .ce_data     (96'd0),
        .ce_block    (8'd0),
        .ce_row      (2'd0),
        .det_valid   (),
        .det_label   (),
        .det_value   (),
        .pf_valid    (),
        .pf_ready    (1'b0),
        .pf_data     (),
        .apb_pclk    (apb_pclk),
        .apb_presetn (1'b1),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Both clocks rise together at 5 ns into each 10 ns cycle. scan_out is
    // sampled just before the fall, after the edge has settled.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift_tb: +cycles missing or above %0d", MAX_CYCLES);
        end
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)) begin
            $fatal(1, "scan_shift_tb: +pattern and +result are required");
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        result = $fopen(result_file, "w");

        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = pattern[cycle];
            #5;
            clk      = 1'b1;
            apb_pclk = 1'b1;
            #4;
            $fdisplay(result, "%b", scan_out);
            #1;
            clk      = 1'b0;
            apb_pclk = 1'b0;
        end

        $fclose(result);
        $finish;
    end

endmodule
