// ============================================================================
// msp_top.sv           Sprayhead-MSP spatial processor top level
// ============================================================================

module msp_top #(
    parameter int NUM_ROTATORS = 1
) (
    input  logic         clk,
    input  logic         rst_n,

    // west, received vectors
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [111:0] rx_data,
    input  logic [7:0]   rx_block,

    // north, channel estimates
    input  logic         ce_valid,
    output logic         ce_ready,
    input  logic [95:0]  ce_data,
    input  logic [7:0]   ce_block,
    input  logic [1:0]   ce_row,

    // east, decisions
    output logic         det_valid,
    output logic [39:0]  det_label,
    output logic [111:0] det_value,

    // south, precoder feedback
    output logic         pf_valid,
    input  logic         pf_ready,
    output logic [31:0]  pf_data,

    // south, APB3
    input  logic         apb_pclk,
    input  logic         apb_presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // scan
    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst;
    logic rst_next;
    logic apb_rst;
    logic apb_rst_next;

    msp_reset_sync u_core_reset_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .rst      (rst),
        .rst_next (rst_next)
    );

    msp_reset_sync u_apb_reset_sync (
        .clk      (apb_pclk),
        .reset_n  (apb_presetn),
        .rst      (apb_rst),
        .rst_next (apb_rst_next)
    );

    // ------------------------------------------------------------------------
    // Unit clock gates
    // ------------------------------------------------------------------------

    // Each gate is held open in reset so that the synchronous resets behind it
    // act. A gated unit sees its first edge two edges after its wake rises.
    logic intake_wake;
    logic engine_wake;
    logic equalizer_wake;
    logic detector_wake;
    logic feedback_wake;

    logic intake_enable_q;
    logic engine_enable_q;
    logic receive_enable_q;
    logic feedback_enable_q;

    always_ff @(posedge clk) begin
        intake_enable_q   <= intake_wake | rst;
        engine_enable_q   <= engine_wake | rst;
        receive_enable_q  <= equalizer_wake | detector_wake | rst;
        feedback_enable_q <= feedback_wake | rst;
    end

    logic intake_gclk;
    logic engine_gclk;
    logic receive_gclk;
    logic feedback_gclk;

    msp_clock_gate u_intake_gate (
        .clk         (clk),
        .enable      (intake_enable_q),
        .test_enable (scan_en),
        .gclk        (intake_gclk)
    );

    msp_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_enable_q),
        .test_enable (scan_en),
        .gclk        (engine_gclk)
    );

    msp_clock_gate u_receive_gate (
        .clk         (clk),
        .enable      (receive_enable_q),
        .test_enable (scan_en),
        .gclk        (receive_gclk)
    );

    msp_clock_gate u_feedback_gate (
        .clk         (clk),
        .enable      (feedback_enable_q),
        .test_enable (scan_en),
        .gclk        (feedback_gclk)
    );

    // ------------------------------------------------------------------------
    // Channel intake
    // ------------------------------------------------------------------------

    logic         cs_wr_req;
    logic [7:0]   cs_wr_block;
    logic [383:0] cs_wr_data;
    logic         intake_error;

    msp_intake u_intake (
        .clk          (clk),
        .gclk         (intake_gclk),
        .rst          (rst),
        .rst_next     (rst_next),
        .wake         (intake_wake),
        .ce_valid     (ce_valid),
        .ce_ready     (ce_ready),
        .ce_data      (ce_data),
        .ce_block     (ce_block),
        .ce_row       (ce_row),
        .cs_wr_req    (cs_wr_req),
        .cs_wr_block  (cs_wr_block),
        .cs_wr_data   (cs_wr_data),
        .intake_error (intake_error)
    );

    // ------------------------------------------------------------------------
    // Decomposition engine
    // ------------------------------------------------------------------------

    logic         cs_write_event;
    logic [7:0]   cs_write_block;
    logic         eng_cs_rd_req;
    logic [7:0]   eng_cs_rd_block;
    logic         eng_cs_rd_grant;
    logic         eng_cs_rd_valid;
    logic [383:0] eng_cs_rd_data;
    logic         eng_res_valid;
    logic [1:0]   eng_res_store;
    logic [3:0]   eng_res_index;
    logic [31:0]  eng_res_data;
    logic         eng_commit_req;
    logic [7:0]   eng_commit_block;
    logic         eng_commit_degenerate;
    logic         eng_commit_done;
    logic         eng_read_event;
    logic         eng_commit_event;
    logic         eng_degenerate_event;
    logic [15:0]  eng_block_cycles;
    logic         eng_busy;
    logic         cfg_engine_enable;
    logic         cfg_feedback_enable;

    msp_engine #(
        .NUM_ROTATORS (NUM_ROTATORS)
    ) u_engine (
        .clk                   (clk),
        .gclk                  (engine_gclk),
        .rst                   (rst),
        .wake                  (engine_wake),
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
    // Receive path
    // ------------------------------------------------------------------------

    logic         rx_rd_req;
    logic [7:0]   rx_rd_block;
    logic         rx_cap_strobe;
    logic         rx_cap_block_valid;
    logic [447:0] eq_cap_data;
    logic [191:0] fb_cap_data;
    logic         eqd_first;
    logic [33:0]  eqd_lane_a;
    logic [33:0]  eqd_lane_b;
    logic         dropped_vector;

    msp_equalizer u_equalizer (
        .clk                (clk),
        .gclk               (receive_gclk),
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
        .gclk               (receive_gclk),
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
    // Store ports
    // ------------------------------------------------------------------------

    logic         ps_write_event;
    logic [7:0]   ps_write_block;
    logic         pf_rd_req;
    logic [7:0]   pf_rd_block;
    logic         pf_rd_grant;
    logic         pf_rd_valid;
    logic [383:0] pf_rd_data;
    logic [2:0]   valid_window_sel;
    logic [31:0]  valid_window;
    logic         same_cycle_commit;

    msp_store_port u_store (
        .clk                   (clk),
        .rst                   (rst),
        .cs_wr_req             (cs_wr_req),
        .cs_wr_block           (cs_wr_block),
        .cs_wr_data            (cs_wr_data),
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
        .ps_write_event        (ps_write_event),
        .ps_write_block        (ps_write_block),
        .pf_rd_req             (pf_rd_req),
        .pf_rd_block           (pf_rd_block),
        .pf_rd_grant           (pf_rd_grant),
        .pf_rd_valid           (pf_rd_valid),
        .pf_rd_data            (pf_rd_data),
        .rx_rd_req             (rx_rd_req),
        .rx_rd_block           (rx_rd_block),
        .rx_cap_strobe         (rx_cap_strobe),
        .rx_cap_block_valid    (rx_cap_block_valid),
        .eq_cap_data           (eq_cap_data),
        .fb_cap_data           (fb_cap_data),
        .valid_window_sel      (valid_window_sel),
        .valid_window          (valid_window),
        .same_cycle_commit     (same_cycle_commit)
    );

    // ------------------------------------------------------------------------
    // Precoder feedback port
    // ------------------------------------------------------------------------

    logic        feedback_busy;
    logic [2:0]  pending_window_sel;
    logic [31:0] pending_window;

    msp_feedback_port u_feedback (
        .clk                 (clk),
        .gclk                (feedback_gclk),
        .rst                 (rst),
        .rst_next            (rst_next),
        .wake                (feedback_wake),
        .busy                (feedback_busy),
        .ps_write_event      (ps_write_event),
        .ps_write_block      (ps_write_block),
        .pf_rd_req           (pf_rd_req),
        .pf_rd_block         (pf_rd_block),
        .pf_rd_grant         (pf_rd_grant),
        .pf_rd_valid         (pf_rd_valid),
        .pf_rd_data          (pf_rd_data),
        .pf_valid            (pf_valid),
        .pf_ready            (pf_ready),
        .pf_data             (pf_data),
        .cfg_feedback_enable (cfg_feedback_enable),
        .pending_window_sel  (pending_window_sel),
        .pending_window      (pending_window)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    msp_apb_regs #(
        .NUM_ROTATORS (NUM_ROTATORS)
    ) u_regs (
        .apb_pclk             (apb_pclk),
        .apb_rst              (apb_rst),
        .apb_rst_next         (apb_rst_next),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .clk                  (clk),
        .rst                  (rst),
        .intake_error         (intake_error),
        .dropped_vector       (dropped_vector),
        .eng_read_event       (eng_read_event),
        .eng_commit_event     (eng_commit_event),
        .eng_degenerate_event (eng_degenerate_event),
        .eng_block_cycles     (eng_block_cycles),
        .eng_busy             (eng_busy),
        .feedback_busy        (feedback_busy),
        .receive_busy         (equalizer_wake | detector_wake),
        .same_cycle_commit    (same_cycle_commit),
        .cfg_engine_enable    (cfg_engine_enable),
        .cfg_feedback_enable  (cfg_feedback_enable),
        .valid_window_sel     (valid_window_sel),
        .valid_window         (valid_window),
        .pending_window_sel   (pending_window_sel),
        .pending_window       (pending_window)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched by the flow. Until then the outputs are tied low.
    assign scan_out = 9'd0;

endmodule
