// ============================================================================
// msp_engine_tb.sv       Engine unit testbench against the model
// ============================================================================

`timescale 1ns / 1ps

module msp_engine_tb;

    parameter int NUM_ROTATORS = 2;

    localparam int MAX_CASES = 64;
    localparam int ELEMENTS  = 38;

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [383:0] channel_word [MAX_CASES];
    logic [31:0]  expected     [MAX_CASES * (ELEMENTS + 1)];
    logic [31:0]  timing       [6];
    string        directory;
    int           cases;
    int           read_latency;
    int           commit_latency;
    int           block_cycles;
    int           degenerate_cycles;
    int           degenerate_commit_latency;

    initial begin
        if (!$value$plusargs("cases=%s", directory)) begin
            directory = "tests/cases/engine";
        end
        $readmemh({directory, "/channels.hex"}, channel_word);
        $readmemh({directory, "/results.hex"}, expected);
        $readmemh({directory, "/timing.hex"}, timing);
        cases          = int'(timing[0]);
        read_latency   = int'(timing[1]);
        commit_latency = int'(timing[2]);
        block_cycles      = int'(timing[3]);
        degenerate_cycles = int'(timing[4]);
        degenerate_commit_latency = int'(timing[5]);
    end

    // ------------------------------------------------------------------------
    // Clock, reset and unit gate
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic gclk;
    logic wake;
    logic enable_q;
    logic enable_latch;

    always #0.5 clk = ~clk;

    always_ff @(posedge clk) begin
        enable_q <= wake | rst;
    end

    always_latch begin
        if (!clk) begin
            enable_latch = enable_q;
        end
    end

    assign gclk = clk & enable_latch;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic         cs_write_event = 1'b0;
    logic [7:0]   cs_write_block = 8'd0;
    logic         eng_cs_rd_req;
    logic [7:0]   eng_cs_rd_block;
    logic         eng_cs_rd_grant = 1'b0;
    logic         eng_cs_rd_valid = 1'b0;
    logic [383:0] eng_cs_rd_data;
    logic         eng_res_valid;
    logic [1:0]   eng_res_store;
    logic [3:0]   eng_res_index;
    logic [31:0]  eng_res_data;
    logic         eng_commit_req;
    logic [7:0]   eng_commit_block;
    logic         eng_commit_degenerate;
    logic         eng_commit_done = 1'b0;
    logic         eng_read_event;
    logic         eng_commit_event;
    logic         eng_degenerate_event;
    logic [15:0]  eng_block_cycles;
    logic         eng_busy;
    logic         cfg_engine_enable = 1'b1;

    msp_engine #(
        .NUM_ROTATORS (NUM_ROTATORS)
    ) dut (
        .clk                   (clk),
        .gclk                  (gclk),
        .rst                   (rst),
        .wake                  (wake),
        .cs_write_event        (cs_write_event),
        .cs_write_block        (cs_write_block),
        .eng_cs_rd_req         (eng_cs_rd_req),
        .eng_cs_rd_block       (eng_cs_rd_block),
        .eng_cs_rd_grant       (eng_cs_rd_grant),
        .eng_cs_rd_valid       (eng_cs_rd_valid),
        .eng_cs_rd_data        (eng_cs_rd_data),
        .eng_res_valid         (eng_res_valid),
        .eng_res_store         (eng_res_store),
        .eng_res_index         (eng_res_index),
        .eng_res_data          (eng_res_data),
        .eng_commit_req        (eng_commit_req),
        .eng_commit_block      (eng_commit_block),
        .eng_commit_degenerate (eng_commit_degenerate),
        .eng_commit_done       (eng_commit_done),
        .eng_read_event        (eng_read_event),
        .eng_commit_event      (eng_commit_event),
        .eng_degenerate_event  (eng_degenerate_event),
        .eng_block_cycles      (eng_block_cycles),
        .eng_busy              (eng_busy),
        .cfg_engine_enable     (cfg_engine_enable)
    );

    // ------------------------------------------------------------------------
    // Channel store stand-in
    // ------------------------------------------------------------------------
    // A read is granted after a random wait of 0 to 2 cycles, as when the
    // intake write wins, and its data is driven for the valid cycle only.

    logic [383:0] store      [256];
    int           store_case [256];
    int           read_case  [256];
    int           grant_wait = 0;
    int           valid_wait = -1;
    logic [7:0]   read_block;
    int           reads      = 0;

    always @(posedge clk) begin
        eng_cs_rd_grant <= 1'b0;
        eng_cs_rd_valid <= 1'b0;
        eng_cs_rd_data  <= 'x;
        if (eng_cs_rd_req && !eng_cs_rd_grant && valid_wait < 0) begin
            if (grant_wait == 0) begin
                eng_cs_rd_grant       <= 1'b1;
                read_block            <= eng_cs_rd_block;
                read_case[eng_cs_rd_block] <= store_case[eng_cs_rd_block];
                valid_wait            <= read_latency - 1;
                grant_wait            <= $urandom_range(2);
                reads                 <= reads + 1;
            end else begin
                grant_wait <= grant_wait - 1;
            end
        end
        if (valid_wait == 0) begin
            eng_cs_rd_valid <= 1'b1;
            eng_cs_rd_data  <= store[read_block];
            valid_wait      <= -1;
        end else if (valid_wait > 0) begin
            valid_wait <= valid_wait - 1;
        end
    end

    // ------------------------------------------------------------------------
    // Result staging and commit stand-in
    // ------------------------------------------------------------------------

    logic [31:0] staged  [3][16];
    int          beats   = 0;
    int          commit_wait = -1;
    int          commits = 0;
    int          degenerate_commits = 0;
    int          errors  = 0;
    int          longest = 0;
    int          committed_case [256];
    int          last_cycles;
    bit          last_degenerate;

    function automatic int element_count(input int store_index);
        return (store_index == 2) ? 6 : 16;
    endfunction

    task automatic check_commit(input logic [7:0] block, input logic degenerate_flag, input int cycles);
        int  c;
        int  base;
        bit  want_degenerate;
        c = read_case[block];
        base = c * (ELEMENTS + 1);
        want_degenerate = expected[base][0];
        if (degenerate_flag != want_degenerate) begin
            $display("ERROR block %0d case %0d: degenerate %0d, model %0d", block, c, degenerate_flag, want_degenerate);
            errors++;
        end
        if (degenerate_flag) begin
            if (beats != 0) begin
                $display("ERROR block %0d case %0d: %0d result beats on a degenerate block", block, c, beats);
                errors++;
            end
        end else begin
            if (beats != ELEMENTS) begin
                $display("ERROR block %0d case %0d: %0d result beats, expected %0d", block, c, beats, ELEMENTS);
                errors++;
            end
            for (int s = 0; s < 3; s++) begin
                for (int k = 0; k < element_count(s); k++) begin
                    logic [31:0] want;
                    want = expected[base + 1 + 16 * s + k];
                    if (staged[s][k] !== want) begin
                        $display("ERROR block %0d case %0d store %0d element %0d: %08h, model %08h", block, c, s, k, staged[s][k], want);
                        errors++;
                    end
                end
            end
        end
        committed_case[block] = c;
        last_cycles = cycles;
        last_degenerate = degenerate_flag;
        if (cycles > longest) longest = cycles;
    endtask

    always @(posedge clk) begin
        eng_commit_done <= 1'b0;
        if (eng_res_valid) begin
            if (eng_res_store > 2'd2 || int'(eng_res_index) >= element_count(int'(eng_res_store))) begin
                $display("ERROR result beat store %0d index %0d", eng_res_store, eng_res_index);
                errors++;
            end else begin
                staged[eng_res_store][eng_res_index] <= eng_res_data;
            end
            beats <= beats + 1;
        end
        if (eng_commit_req && !eng_commit_done) begin
            if (commit_wait < 0) begin
                commit_wait <= (eng_commit_degenerate ? degenerate_commit_latency : commit_latency) - 2;
            end else if (commit_wait == 0) begin
                eng_commit_done <= 1'b1;
                commit_wait     <= -1;
            end else begin
                commit_wait <= commit_wait - 1;
            end
        end
        if (eng_commit_done) begin
            check_commit(eng_commit_block, eng_commit_degenerate, int'(eng_block_cycles));
            if (eng_commit_event == eng_commit_degenerate || eng_degenerate_event != eng_commit_degenerate) begin
                $display("ERROR commit events %0d %0d for degenerate %0d", eng_commit_event, eng_degenerate_event, eng_commit_degenerate);
                errors++;
            end
            commits            <= commits + 1;
            degenerate_commits <= degenerate_commits + int'(eng_commit_degenerate);
            beats              <= 0;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic write_block(input int block, input int c);
        @(posedge clk);
        store[block]      = channel_word[c];
        store_case[block] = c;
        cs_write_event <= 1'b1;
        cs_write_block <= 8'(block);
        @(posedge clk);
        cs_write_event <= 1'b0;
    endtask

    task automatic wait_idle(input int limit);
        int waited;
        waited = 0;
        while ((wake || eng_busy) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $display("ERROR engine still busy after %0d cycles", limit);
            errors++;
        end
        repeat (4) @(posedge clk);
    endtask

    int commits_before;
    int first_read_cycle;
    int last_commit_cycle;
    int cycle = 0;
    int sustained_blocks;
    int sustained_commits;
    int sequential_longest;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        repeat (6) @(posedge clk);
        rst <= 1'b0;
        repeat (10) @(posedge clk);
        if (gclk !== 1'b0 || wake !== 1'b0) begin
            $display("ERROR unit clock not stopped after reset");
            errors++;
        end

        // one block at a time: exact cycle count
        for (int c = 0; c < cases; c++) begin
            commits_before = commits;
            write_block((c * 37 + 5) % 256, c);
            wait_idle(3 * block_cycles);
            if (commits != commits_before + 1) begin
                $display("ERROR case %0d: %0d commits", c, commits - commits_before);
                errors++;
            end
            if (last_cycles != (last_degenerate ? degenerate_cycles : block_cycles)) begin
                $display("ERROR case %0d: block took %0d cycles, model %0d", c, last_cycles, last_degenerate ? degenerate_cycles : block_cycles);
                errors++;
            end
        end

        // every context busy, blocks rewritten while they are decomposed
        sequential_longest = longest;
        sustained_blocks = 4 * NUM_ROTATORS;
        commits_before = commits;
        first_read_cycle = cycle;
        for (int k = 0; k < sustained_blocks; k++) begin
            write_block(200 + 3 * k, k % cases);
        end
        repeat (block_cycles / 2) @(posedge clk);
        write_block(200, 30);
        write_block(203, 31);
        wait_idle(20 * block_cycles);
        last_commit_cycle = cycle;
        sustained_commits = commits - commits_before;
        if (commits - commits_before < sustained_blocks + 1) begin
            $display("ERROR %0d commits for %0d writes", commits - commits_before, sustained_blocks + 2);
            errors++;
        end
        if (committed_case[200] != 30 || committed_case[203] != 31) begin
            $display("ERROR rewritten blocks last committed with cases %0d and %0d", committed_case[200], committed_case[203]);
            errors++;
        end

        // no new block while disabled
        cfg_engine_enable <= 1'b0;
        commits_before = commits;
        write_block(7, 1);
        repeat (block_cycles) @(posedge clk);
        if (commits != commits_before || eng_busy) begin
            $display("ERROR engine took a block while disabled");
            errors++;
        end
        cfg_engine_enable <= 1'b1;
        wait_idle(3 * block_cycles);
        if (commits != commits_before + 1) begin
            $display("ERROR block written while disabled was not taken after enable");
            errors++;
        end

        $display("FIGURE rotators %0d", NUM_ROTATORS);
        $display("FIGURE block_cycles %0d (model %0d, degenerate %0d, longest under load %0d)", sequential_longest, block_cycles, degenerate_cycles, longest);
        $display("FIGURE decomp_cycles %0d", (last_commit_cycle - first_read_cycle) / sustained_commits);
        $display("commits %0d, degenerate %0d, reads %0d", commits, degenerate_commits, reads);
        if (errors == 0) begin
            $display("PASS msp_engine_tb NUM_ROTATORS=%0d", NUM_ROTATORS);
        end else begin
            $display("FAIL msp_engine_tb NUM_ROTATORS=%0d: %0d errors", NUM_ROTATORS, errors);
        end
        $finish;
    end

endmodule
