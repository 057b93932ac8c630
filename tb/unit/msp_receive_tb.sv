// ============================================================================
// msp_receive_tb.sv    Receive path unit test against the model
// ============================================================================

`timescale 1ns / 1ps

module msp_receive_tb;

    localparam real PERIOD_NS   = 0.943;
    localparam int  MAX_BLOCKS  = 16;
    localparam int  MAX_VECTORS = 1024;
    localparam int  LATENCY     = 22;

    // ------------------------------------------------------------------------
    // Clock, reset and receive gate
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_next = 1'b1;
    logic rst = 1'b1;
    logic gclk;
    logic enable_q;
    logic equalizer_wake;
    logic detector_wake;

    always #(PERIOD_NS / 2.0) clk = !clk;

    // The stimulus drives rst_next, and rst follows it at the next edge as
    // it does behind the reset synchronizer.
    always @(posedge clk) begin
        rst <= rst_next;
    end

    always_ff @(posedge clk) begin
        enable_q <= equalizer_wake || detector_wake || rst;
    end

    msp_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable_q),
        .test_enable (1'b0),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic         rx_valid = 1'b0;
    logic         rx_ready;
    logic [111:0] rx_data  = '0;
    logic [7:0]   rx_block = '0;
    logic         rx_rd_req;
    logic [7:0]   rx_rd_block;
    logic         rx_cap_strobe;
    logic         rx_cap_block_valid;
    logic [447:0] eq_cap_data;
    logic [191:0] fb_cap_data;
    logic         eqd_first;
    logic [33:0]  eqd_lane_a;
    logic [33:0]  eqd_lane_b;
    logic         det_valid;
    logic [39:0]  det_label;
    logic [111:0] det_value;
    logic         dropped_vector;

    msp_equalizer u_equalizer (
        .clk                (clk),
        .gclk               (gclk),
        .rst                (rst),
        .rst_next           (rst_next),
        .wake               (equalizer_wake),
        .rx_valid           (rx_valid),
        .rx_ready           (rx_ready),
        .rx_data            (rx_data),
        .rx_block           (rx_block),
        .rx_rd_req          (rx_rd_req),
        .rx_rd_block        (rx_rd_block),
        .rx_cap_strobe      (rx_cap_strobe),
        .rx_cap_block_valid (rx_cap_block_valid),
        .eq_cap_data        (eq_cap_data),
        .eqd_first          (eqd_first),
        .eqd_lane_a         (eqd_lane_a),
        .eqd_lane_b         (eqd_lane_b)
    );

    msp_detector u_detector (
        .clk                (clk),
        .gclk               (gclk),
        .rst                (rst),
        .rst_next           (rst_next),
        .wake               (detector_wake),
        .rx_cap_strobe      (rx_cap_strobe),
        .rx_cap_block_valid (rx_cap_block_valid),
        .fb_cap_data        (fb_cap_data),
        .eqd_first          (eqd_first),
        .eqd_lane_a         (eqd_lane_a),
        .eqd_lane_b         (eqd_lane_b),
        .det_valid          (det_valid),
        .det_label          (det_label),
        .det_value          (det_value),
        .dropped_vector     (dropped_vector)
    );

    // ------------------------------------------------------------------------
    // Store port stand-in
    // ------------------------------------------------------------------------

    // Address at edge 1, macro read at edge 2, capture and strobe at edge 3.
    // The capture registers hold until the next read, as in the store port.
    logic [447:0] eq_store [256];
    logic [191:0] fb_store [256];
    logic         valid_store [256];
    logic         read_address_q;
    logic         read_macro_q;
    logic [7:0]   address_q;
    logic [7:0]   macro_address_q;
    logic         strobe_q;
    logic [447:0] eq_capture_q;
    logic [191:0] fb_capture_q;
    logic         valid_capture_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_address_q <= 1'b0;
            read_macro_q   <= 1'b0;
            strobe_q       <= 1'b0;
        end else begin
            read_address_q <= rx_rd_req;
            read_macro_q   <= read_address_q;
            strobe_q       <= read_macro_q;
        end
        if (rx_rd_req) begin
            address_q <= rx_rd_block;
        end
        macro_address_q <= address_q;
        if (read_macro_q) begin
            eq_capture_q    <= eq_store[macro_address_q];
            fb_capture_q    <= fb_store[macro_address_q];
            valid_capture_q <= valid_store[macro_address_q];
        end
    end

    assign rx_cap_strobe      = strobe_q;
    assign rx_cap_block_valid = valid_capture_q;
    assign eq_cap_data        = eq_capture_q;
    assign fb_cap_data        = fb_capture_q;

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [651:0] block_lines  [MAX_BLOCKS];
    logic [139:0] vector_lines [MAX_VECTORS];
    logic [155:0] expect_lines [MAX_VECTORS];
    int           vector_count;

    initial begin
        // Lines past the end of a file keep all ones, which no case line has.
        for (int i = 0; i < MAX_BLOCKS; i++) begin
            block_lines[i] = '1;
        end
        for (int i = 0; i < MAX_VECTORS; i++) begin
            vector_lines[i] = '1;
        end
        $readmemh("tests/cases/receive/blocks.hex", block_lines);
        $readmemh("tests/cases/receive/vectors.hex", vector_lines);
        $readmemh("tests/cases/receive/expect.hex", expect_lines);

        for (int a = 0; a < 256; a++) begin
            eq_store[a]    = '1;
            fb_store[a]    = '1;
            valid_store[a] = 1'b0;
        end
        for (int i = 0; i < MAX_BLOCKS; i++) begin
            if (block_lines[i] != '1) begin
                eq_store[block_lines[i][651:644]]    = block_lines[i][447:0];
                fb_store[block_lines[i][651:644]]    = block_lines[i][639:448];
                valid_store[block_lines[i][651:644]] = block_lines[i][640];
            end
        end
        vector_count = 0;
        while (vector_count < MAX_VECTORS && vector_lines[vector_count] != '1) begin
            vector_count++;
        end
    end

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    longint cycle = 0;
    int     pending_index [$];
    longint pending_cycle [$];
    int     compared      = 0;
    int     mismatches    = 0;
    int     dropped_seen  = 0;
    int     discarded     = 0;
    int     latency_min   = 1000;
    int     latency_max   = 0;
    int     next_vector   = 0;
    longint gated_edges   = 0;

    always @(posedge gclk) begin
        gated_edges++;
    end

    // rx_ready and det_valid are the port flops. They must be low in every
    // cycle with rst high, and rx_ready high in the first cycle after it.
    logic rst_q = 1'b1;

    always @(posedge clk) begin
        cycle++;
        rst_q <= rst;

        if (rst && (rx_ready || det_valid)) begin
            $display("FAIL cycle %0d: rx_ready or det_valid high in reset", cycle);
            mismatches++;
        end

        if (rst_q && !rst && !rx_ready) begin
            $display("FAIL cycle %0d: rx_ready low after reset", cycle);
            mismatches++;
        end

        if (dropped_vector && !det_valid) begin
            $display("FAIL cycle %0d: dropped_vector without det_valid", cycle);
            mismatches++;
        end

        if (rst) begin
            discarded += pending_index.size();
            pending_index.delete();
            pending_cycle.delete();
        end else begin
            if (rx_valid && rx_ready) begin
                pending_index.push_back(next_vector);
                pending_cycle.push_back(cycle);
            end

            if (det_valid) begin
                if (pending_index.size() == 0) begin
                    $display("FAIL cycle %0d: det_valid with no vector in flight", cycle);
                    mismatches++;
                end else begin
                    automatic int           index    = pending_index.pop_front();
                    automatic int           latency  = int'(cycle - pending_cycle.pop_front() - 1);
                    automatic logic [155:0] expected = expect_lines[index];
                    if (latency < latency_min) latency_min = latency;
                    if (latency > latency_max) latency_max = latency;
                    compared++;
                    dropped_seen += int'(dropped_vector);
                    if (det_label !== expected[151:112] || det_value !== expected[111:0]
                        || dropped_vector !== expected[152]) begin
                        mismatches++;
                        if (mismatches <= 10) begin
                            $display("FAIL vector %0d: label %h value %h drop %b, expected %h %h %b",
                                     index, det_label, det_value, dropped_vector,
                                     expected[151:112], expected[111:0], expected[152]);
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    longint full_rate_first;
    longint full_rate_last;

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    initial begin
        wait_cycles(6);
        rst_next = 1'b0;
        wait_cycles(4);

        for (int n = 0; n < vector_count; n++) begin
            if (vector_lines[n][136]) begin
                rx_valid = 1'b0;
                wait_cycles(9);
                rst_next = 1'b1;
                wait_cycles(4);
                rst_next = 1'b0;
            end else if (vector_lines[n][135:120] != 0) begin
                rx_valid = 1'b0;
                wait_cycles(int'(vector_lines[n][135:120]));
            end

            rx_valid    = 1'b1;
            rx_block    = vector_lines[n][119:112];
            rx_data     = vector_lines[n][111:0];
            next_vector = n;
            while (!(rx_ready && !rst)) begin
                @(negedge clk);
            end
            if (n == 0) full_rate_first = cycle;
            if (n == 159) full_rate_last = cycle;
            @(negedge clk);
        end
        rx_valid = 1'b0;

        wait_cycles(LATENCY + 10);
        begin
            automatic longint edges_before = gated_edges;
            wait_cycles(50);
            if (gated_edges != edges_before || equalizer_wake || detector_wake) begin
                $display("FAIL receive gate still running when idle");
                mismatches++;
            end
        end

        $display("vectors %0d, compared %0d, dropped %0d, discarded by reset %0d",
                 vector_count, compared, dropped_seen, discarded);
        $display("latency %0d to %0d edges, full-rate interval %0.2f cycles",
                 latency_min, latency_max, real'(full_rate_last - full_rate_first) / 159.0);
        $display("gated edges %0d of %0d cycles", gated_edges, cycle);
        if (compared + discarded != vector_count || latency_max > LATENCY || pending_index.size() != 0) begin
            $display("FAIL count or latency");
            mismatches++;
        end
        if (mismatches == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL %0d", mismatches);
        end
        $finish;
    end

    initial begin
        #(PERIOD_NS * 200000);
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
