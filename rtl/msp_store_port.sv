// ============================================================================
// msp_store_port.sv    Store arbitration, macros, capture and staging
// ============================================================================

module msp_store_port (
    input  logic         clk,
    input  logic         rst,

    // channel store write from the intake
    input  logic         cs_wr_req,
    input  logic [7:0]   cs_wr_block,
    input  logic [383:0] cs_wr_data,
    output logic         cs_write_event,
    output logic [7:0]   cs_write_block,

    // channel store read by the engine
    input  logic         eng_cs_rd_req,
    input  logic [7:0]   eng_cs_rd_block,
    output logic         eng_cs_rd_grant,
    output logic         eng_cs_rd_valid,
    output logic [383:0] eng_cs_rd_data,

    // engine results and commit
    input  logic         eng_res_valid,
    input  logic [1:0]   eng_res_store,
    input  logic [3:0]   eng_res_index,
    input  logic [31:0]  eng_res_data,
    input  logic         eng_commit_req,
    input  logic [7:0]   eng_commit_block,
    input  logic         eng_commit_degenerate,
    output logic         eng_commit_done,

    // precoder store read by the feedback port
    output logic         ps_write_event,
    output logic [7:0]   ps_write_block,
    input  logic         pf_rd_req,
    input  logic [7:0]   pf_rd_block,
    output logic         pf_rd_grant,
    output logic         pf_rd_valid,
    output logic [383:0] pf_rd_data,

    // receive read
    input  logic         rx_rd_req,
    input  logic [7:0]   rx_rd_block,
    output logic         rx_cap_strobe,
    output logic         rx_cap_block_valid,
    output logic [447:0] eq_cap_data,
    output logic [191:0] fb_cap_data,

    // register file
    input  logic [2:0]   valid_window_sel,
    output logic [31:0]  valid_window,
    output logic         same_cycle_commit
);

    // Read latency is fixed for every store. A grant in cycle g loads the
    // macro pins at the end of g, the macro reads at the end of g + 1, and the
    // data register is loaded at the end of g + 2, so rd_valid is high in
    // cycle g + 3. The receive read follows the same schedule from rx_rd_req.

    // ------------------------------------------------------------------------
    // Commit sequencing
    // ------------------------------------------------------------------------

    // The base revision writes the precoder word in the first cycle of the
    // request, then the equalizer word and the feedback-term word in the next
    // two cycles without a receive read, and sets valid with the second of
    // them. Every commit decision of the stores is taken here.
    typedef enum logic [1:0] {
        COMMIT_IDLE,
        COMMIT_EQUALIZER,
        COMMIT_TERMS,
        COMMIT_DONE
    } commit_step_t;

    commit_step_t commit_step_q;
    logic         commit_slot_free;
    logic         ps_commit;
    logic         eq_commit;
    logic         fb_commit;
    logic         valid_set;
    logic         valid_clear;

    assign same_cycle_commit = 1'b0;
    assign commit_slot_free  = !rx_rd_req;
    assign ps_commit         = commit_step_q == COMMIT_IDLE && eng_commit_req && !eng_commit_degenerate;
    assign eq_commit         = commit_step_q == COMMIT_EQUALIZER && commit_slot_free && !eng_commit_degenerate;
    assign fb_commit         = commit_step_q == COMMIT_TERMS && commit_slot_free;
    assign valid_set         = fb_commit;
    assign valid_clear       = commit_step_q == COMMIT_EQUALIZER && commit_slot_free && eng_commit_degenerate;
    assign eng_commit_done   = commit_step_q == COMMIT_DONE;

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_step_q <= COMMIT_IDLE;
        end else begin
            case (commit_step_q)
                COMMIT_IDLE: begin
                    if (eng_commit_req) begin
                        commit_step_q <= COMMIT_EQUALIZER;
                    end
                end
                COMMIT_EQUALIZER: begin
                    if (commit_slot_free && eng_commit_degenerate) begin
                        commit_step_q <= COMMIT_DONE;
                    end else if (commit_slot_free) begin
                        commit_step_q <= COMMIT_TERMS;
                    end
                end
                COMMIT_TERMS: begin
                    if (commit_slot_free) begin
                        commit_step_q <= COMMIT_DONE;
                    end
                end
                default: begin
                    commit_step_q <= COMMIT_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Result staging
    // ------------------------------------------------------------------------

    // The staging registers drive the write-data pins of their macros
    // directly. The engine sends no element between a commit request and its
    // done, so the words stay stable for every write of the commit.
    logic [383:0] precoder_word_q;
    logic [447:0] equalizer_word_q;
    logic [191:0] terms_word_q;

    logic         precoder_load;
    logic         equalizer_load;
    logic         terms_load;
    logic [23:0]  precoder_element;
    logic [27:0]  equalizer_element;

    assign precoder_load     = eng_res_valid && eng_res_store == 2'd0;
    assign equalizer_load    = eng_res_valid && eng_res_store == 2'd1;
    assign terms_load        = eng_res_valid && eng_res_store == 2'd2;
    assign precoder_element  = eng_res_data[23:0];
    assign equalizer_element = eng_res_data[27:0];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 16; k++) begin
            if (precoder_load && eng_res_index == 4'(k)) begin
                precoder_word_q[24*k +: 24] <= precoder_element;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 16; k++) begin
            if (equalizer_load && eng_res_index == 4'(k)) begin
                equalizer_word_q[28*k +: 28] <= equalizer_element;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 6; k++) begin
            if (terms_load && eng_res_index == 4'(k)) begin
                terms_word_q[32*k +: 32] <= eng_res_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Channel store
    // ------------------------------------------------------------------------

    logic         cs_ce_q;
    logic         cs_we_q;
    logic [7:0]   cs_addr_q;
    logic [383:0] cs_wdata_q;
    logic         cs_read_q;
    logic         cs_data_valid_q;
    logic [383:0] cs_data_q;
    logic [383:0] cs_rdata;

    assign eng_cs_rd_grant = eng_cs_rd_req && !cs_wr_req;

    always_ff @(posedge clk) begin
        if (rst) begin
            cs_ce_q         <= 1'b0;
            cs_we_q         <= 1'b0;
            cs_read_q       <= 1'b0;
            cs_data_valid_q <= 1'b0;
        end else begin
            cs_ce_q         <= cs_wr_req || eng_cs_rd_grant;
            cs_we_q         <= cs_wr_req;
            cs_read_q       <= cs_ce_q && !cs_we_q;
            cs_data_valid_q <= cs_read_q;
        end
    end

    always_ff @(posedge clk) begin
        if (cs_wr_req) begin
            cs_addr_q  <= cs_wr_block;
            cs_wdata_q <= cs_wr_data;
        end else if (eng_cs_rd_grant) begin
            cs_addr_q  <= eng_cs_rd_block;
        end
    end

    always_ff @(posedge clk) begin
        if (cs_read_q) begin
            cs_data_q <= cs_rdata;
        end
    end

    msp_sram_256x128 u_cs0 (
        .clk   (clk),
        .ce    (cs_ce_q),
        .we    (cs_we_q),
        .addr  (cs_addr_q),
        .wdata (cs_wdata_q[127:0]),
        .rdata (cs_rdata[127:0])
    );

    msp_sram_256x128 u_cs1 (
        .clk   (clk),
        .ce    (cs_ce_q),
        .we    (cs_we_q),
        .addr  (cs_addr_q),
        .wdata (cs_wdata_q[255:128]),
        .rdata (cs_rdata[255:128])
    );

    msp_sram_256x128 u_cs2 (
        .clk   (clk),
        .ce    (cs_ce_q),
        .we    (cs_we_q),
        .addr  (cs_addr_q),
        .wdata (cs_wdata_q[383:256]),
        .rdata (cs_rdata[383:256])
    );

    assign cs_write_event  = cs_we_q;
    assign cs_write_block  = cs_addr_q;
    assign eng_cs_rd_valid = cs_data_valid_q;
    assign eng_cs_rd_data  = cs_data_q;

    // ------------------------------------------------------------------------
    // Precoder store
    // ------------------------------------------------------------------------

    logic         ps_ce_q;
    logic         ps_we_q;
    logic [7:0]   ps_addr_q;
    logic         ps_read_q;
    logic         ps_data_valid_q;
    logic [383:0] ps_data_q;
    logic [383:0] ps_rdata;

    assign pf_rd_grant = pf_rd_req && !ps_commit;

    always_ff @(posedge clk) begin
        if (rst) begin
            ps_ce_q         <= 1'b0;
            ps_we_q         <= 1'b0;
            ps_read_q       <= 1'b0;
            ps_data_valid_q <= 1'b0;
        end else begin
            ps_ce_q         <= ps_commit || pf_rd_grant;
            ps_we_q         <= ps_commit;
            ps_read_q       <= ps_ce_q && !ps_we_q;
            ps_data_valid_q <= ps_read_q;
        end
    end

    always_ff @(posedge clk) begin
        if (ps_commit) begin
            ps_addr_q <= eng_commit_block;
        end else if (pf_rd_grant) begin
            ps_addr_q <= pf_rd_block;
        end
    end

    // The feedback port sends its beats from this register, so it holds its
    // word until the next precoder read.
    always_ff @(posedge clk) begin
        if (ps_read_q) begin
            ps_data_q <= ps_rdata;
        end
    end

    msp_sram_256x128 u_ps0 (
        .clk   (clk),
        .ce    (ps_ce_q),
        .we    (ps_we_q),
        .addr  (ps_addr_q),
        .wdata (precoder_word_q[127:0]),
        .rdata (ps_rdata[127:0])
    );

    msp_sram_256x128 u_ps1 (
        .clk   (clk),
        .ce    (ps_ce_q),
        .we    (ps_we_q),
        .addr  (ps_addr_q),
        .wdata (precoder_word_q[255:128]),
        .rdata (ps_rdata[255:128])
    );

    msp_sram_256x128 u_ps2 (
        .clk   (clk),
        .ce    (ps_ce_q),
        .we    (ps_we_q),
        .addr  (ps_addr_q),
        .wdata (precoder_word_q[383:256]),
        .rdata (ps_rdata[383:256])
    );

    assign ps_write_event = ps_we_q;
    assign ps_write_block = ps_addr_q;
    assign pf_rd_valid    = ps_data_valid_q;
    assign pf_rd_data     = ps_data_q;

    // ------------------------------------------------------------------------
    // Valid bitmap
    // ------------------------------------------------------------------------

    logic [255:0] valid_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= '0;
        end else if (valid_set) begin
            valid_q[eng_commit_block] <= 1'b1;
        end else if (valid_clear) begin
            valid_q[eng_commit_block] <= 1'b0;
        end
    end

    assign valid_window = valid_q[32*valid_window_sel +: 32];

    // ------------------------------------------------------------------------
    // Equalizer and feedback-term stores
    // ------------------------------------------------------------------------

    logic         eq_ce_q;
    logic         eq_we_q;
    logic [7:0]   eq_addr_q;
    logic         fb_ce_q;
    logic         fb_we_q;
    logic [7:0]   fb_addr_q;
    logic         rx_read_q;
    logic         rx_block_valid_q;
    logic         rx_cap_strobe_q;
    logic         rx_cap_block_valid_q;
    logic [447:0] eq_cap_q;
    logic [191:0] fb_cap_q;
    logic [447:0] eq_rdata;
    logic [191:0] fb_rdata;

    always_ff @(posedge clk) begin
        if (rst) begin
            eq_ce_q         <= 1'b0;
            eq_we_q         <= 1'b0;
            fb_ce_q         <= 1'b0;
            fb_we_q         <= 1'b0;
            rx_read_q       <= 1'b0;
            rx_cap_strobe_q <= 1'b0;
        end else begin
            eq_ce_q         <= rx_rd_req || eq_commit;
            eq_we_q         <= eq_commit;
            fb_ce_q         <= rx_rd_req || fb_commit;
            fb_we_q         <= fb_commit;
            rx_read_q       <= eq_ce_q && !eq_we_q;
            rx_cap_strobe_q <= rx_read_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rx_rd_req) begin
            eq_addr_q <= rx_rd_block;
        end else if (eq_commit) begin
            eq_addr_q <= eng_commit_block;
        end
    end

    always_ff @(posedge clk) begin
        if (rx_rd_req) begin
            fb_addr_q <= rx_rd_block;
        end else if (fb_commit) begin
            fb_addr_q <= eng_commit_block;
        end
    end

    // Valid is sampled one edge after the read address is loaded. No commit
    // can change it at that edge, because the read holds the commit back.
    always_ff @(posedge clk) begin
        if (eq_ce_q && !eq_we_q) begin
            rx_block_valid_q <= valid_q[eq_addr_q];
        end
    end

    always_ff @(posedge clk) begin
        if (rx_read_q) begin
            eq_cap_q             <= eq_rdata;
            fb_cap_q             <= fb_rdata;
            rx_cap_block_valid_q <= rx_block_valid_q;
        end
    end

    msp_sram_256x128 u_eq0 (
        .clk   (clk),
        .ce    (eq_ce_q),
        .we    (eq_we_q),
        .addr  (eq_addr_q),
        .wdata (equalizer_word_q[127:0]),
        .rdata (eq_rdata[127:0])
    );

    msp_sram_256x128 u_eq1 (
        .clk   (clk),
        .ce    (eq_ce_q),
        .we    (eq_we_q),
        .addr  (eq_addr_q),
        .wdata (equalizer_word_q[255:128]),
        .rdata (eq_rdata[255:128])
    );

    msp_sram_256x128 u_eq2 (
        .clk   (clk),
        .ce    (eq_ce_q),
        .we    (eq_we_q),
        .addr  (eq_addr_q),
        .wdata (equalizer_word_q[383:256]),
        .rdata (eq_rdata[383:256])
    );

    msp_sram_256x64 u_eq3 (
        .clk   (clk),
        .ce    (eq_ce_q),
        .we    (eq_we_q),
        .addr  (eq_addr_q),
        .wdata (equalizer_word_q[447:384]),
        .rdata (eq_rdata[447:384])
    );

    msp_sram_256x128 u_fb0 (
        .clk   (clk),
        .ce    (fb_ce_q),
        .we    (fb_we_q),
        .addr  (fb_addr_q),
        .wdata (terms_word_q[127:0]),
        .rdata (fb_rdata[127:0])
    );

    msp_sram_256x64 u_fb1 (
        .clk   (clk),
        .ce    (fb_ce_q),
        .we    (fb_we_q),
        .addr  (fb_addr_q),
        .wdata (terms_word_q[191:128]),
        .rdata (fb_rdata[191:128])
    );

    assign rx_cap_strobe      = rx_cap_strobe_q;
    assign rx_cap_block_valid = rx_cap_block_valid_q;
    assign eq_cap_data        = eq_cap_q;
    assign fb_cap_data        = fb_cap_q;

endmodule
