// ============================================================================
// msp_apb_regs.sv      APB3 register file and core handshake
// ============================================================================

module msp_apb_regs #(
    parameter int NUM_ROTATORS = 2
) (
    // APB domain
    input  logic        apb_pclk,
    input  logic        apb_rst,
    input  logic        apb_rst_next,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // core domain
    input  logic        clk,
    input  logic        rst,
    input  logic        intake_error,
    input  logic        dropped_vector,
    input  logic        eng_read_event,
    input  logic        eng_commit_event,
    input  logic        eng_degenerate_event,
    input  logic [15:0] eng_block_cycles,
    input  logic        eng_busy,
    input  logic        feedback_busy,
    input  logic        receive_busy,
    input  logic        same_cycle_commit,
    output logic        cfg_engine_enable,
    output logic        cfg_feedback_enable,
    output logic [2:0]  valid_window_sel,
    input  logic [31:0] valid_window,
    output logic [2:0]  pending_window_sel,
    input  logic [31:0] pending_window
);

    localparam logic [31:0] ID_VALUE = 32'h4D53_5031;

    localparam logic [11:0] ADDR_ID                = 12'h000;
    localparam logic [11:0] ADDR_CONFIG            = 12'h004;
    localparam logic [11:0] ADDR_CONTROL           = 12'h008;
    localparam logic [11:0] ADDR_STATUS            = 12'h00C;
    localparam logic [11:0] ADDR_STATS_CLEAR       = 12'h010;
    localparam logic [11:0] ADDR_CYCLES            = 12'h014;
    localparam logic [11:0] ADDR_INTAKE_ERRORS     = 12'h020;
    localparam logic [11:0] ADDR_DROPPED_VECTORS   = 12'h024;
    localparam logic [11:0] ADDR_DEGENERATE_BLOCKS = 12'h028;
    localparam logic [11:0] ADDR_COMMITTED_BLOCKS  = 12'h02C;
    localparam logic [11:0] ADDR_FIRST_READ        = 12'h030;
    localparam logic [11:0] ADDR_LAST_COMMIT       = 12'h034;
    localparam logic [11:0] ADDR_BLOCK_CYCLES_MAX  = 12'h038;

    // ------------------------------------------------------------------------
    // APB domain
    // ------------------------------------------------------------------------

    logic        req_q;
    logic [11:0] hold_addr_q;
    logic [1:0]  hold_wdata_q;
    logic        hold_write_q;
    logic        pready_q;
    logic        pslverr_q;
    logic [31:0] prdata_q;

    logic        ack_s;
    logic        nack_s;
    logic        core_rst_s;
    logic        ack_q;
    logic        nack_q;
    logic [31:0] read_hold_q;

    msp_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (apb_pclk),
        .d   (ack_q),
        .q   (ack_s)
    );

    msp_sync #(
        .WIDTH (1)
    ) u_nack_sync (
        .clk (apb_pclk),
        .d   (nack_q),
        .q   (nack_s)
    );

    msp_sync #(
        .WIDTH (1)
    ) u_core_rst_sync (
        .clk (apb_pclk),
        .d   (rst),
        .q   (core_rst_s)
    );

    // Address decode
    logic mapped;
    logic writable;
    logic access_ok;

    assign mapped = hold_addr_q[1:0] == 2'd0
                 && (hold_addr_q <= ADDR_CYCLES
                     || (hold_addr_q >= ADDR_INTAKE_ERRORS && hold_addr_q <= ADDR_BLOCK_CYCLES_MAX)
                     || (hold_addr_q >= 12'h040 && hold_addr_q <= 12'h07C));
    assign writable  = hold_addr_q == ADDR_CONTROL || hold_addr_q == ADDR_STATS_CLEAR;
    assign access_ok = mapped && (writable || !hold_write_q);

    // Transfer handshake
    // A new request waits until both answers of the last one have fallen,
    // so a late ack or nack is never taken for the new transfer.
    logic apb_access;
    logic request_start;
    logic request_end;
    logic reset_refusal;
    logic read_done;

    assign apb_access    = apb_psel && apb_penable && !pready_q;
    assign request_start = !req_q && apb_access && !core_rst_s && !ack_s && !nack_s;
    assign request_end   = req_q && (core_rst_s || ack_s || nack_s);
    assign reset_refusal = !req_q && apb_access && core_rst_s;
    assign read_done     = request_end && ack_s && !core_rst_s && !hold_write_q;

    // The request and the port flops are also cleared from apb_rst_next, the
    // value apb_rst takes at the next edge, so that the edge at which the
    // APB reset is asserted takes no transfer and ends none: apb_pready and
    // apb_pslverr are low in every cycle of the reset.
    always_ff @(posedge apb_pclk) begin
        if (apb_rst || apb_rst_next) begin
            req_q     <= 1'b0;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
        end else if (request_end) begin
            req_q     <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= core_rst_s || !ack_s || !access_ok;
        end else if (reset_refusal) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
        end else begin
            req_q     <= req_q || request_start;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
        end
    end

    always_ff @(posedge apb_pclk) begin
        if (request_start) begin
            hold_addr_q  <= apb_paddr;
            hold_wdata_q <= apb_pwdata[1:0];
            hold_write_q <= apb_pwrite;
        end
    end

    always_ff @(posedge apb_pclk) begin
        if (apb_rst || apb_rst_next) begin
            prdata_q <= 32'd0;
        end else if (request_end || reset_refusal) begin
            prdata_q <= read_done ? read_hold_q : 32'd0;
        end
    end

    assign apb_prdata  = prdata_q;
    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q;

    // ------------------------------------------------------------------------
    // Core answer and register writes
    // ------------------------------------------------------------------------

    logic req_s;
    logic armed_q;
    logic access_fire;

    msp_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .d   (req_q),
        .q   (req_s)
    );

    // armed_q is set only once the request has been seen low after reset.
    // A request that is still high when the core leaves reset is refused,
    // because its access may already have been cut short by the reset.
    assign access_fire = req_s && armed_q && !ack_q && !nack_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            armed_q <= 1'b0;
            ack_q   <= 1'b0;
            nack_q  <= 1'b0;
        end else if (!req_s) begin
            armed_q <= 1'b1;
            ack_q   <= 1'b0;
            nack_q  <= 1'b0;
        end else if (!ack_q && !nack_q) begin
            ack_q  <= armed_q;
            nack_q <= !armed_q;
        end
    end

    // Register writes
    logic [1:0] control_q;
    logic       stats_clear;

    assign stats_clear = access_fire && hold_write_q && hold_addr_q == ADDR_STATS_CLEAR && hold_wdata_q[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            control_q <= 2'b11;
        end else if (access_fire && hold_write_q && hold_addr_q == ADDR_CONTROL) begin
            control_q <= hold_wdata_q;
        end
    end

    assign cfg_engine_enable   = control_q[0];
    assign cfg_feedback_enable = control_q[1];

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // An event in the cycle of a clear is counted after the clear.
    logic [31:0] cycles_q;
    logic [31:0] intake_errors_q;
    logic [31:0] dropped_vectors_q;
    logic [31:0] degenerate_blocks_q;
    logic [31:0] committed_blocks_q;
    logic        first_read_seen_q;
    logic [31:0] first_read_q;
    logic [31:0] last_commit_q;
    logic [15:0] block_cycles_max_q;
    logic        block_done;

    assign block_done = eng_commit_event || eng_degenerate_event;

    always_ff @(posedge clk) begin
        if (rst) begin
            cycles_q <= 32'd0;
        end else begin
            cycles_q <= cycles_q + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            intake_errors_q <= 32'd0;
        end else if (stats_clear) begin
            intake_errors_q <= 32'(intake_error);
        end else if (intake_error) begin
            intake_errors_q <= intake_errors_q + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            dropped_vectors_q <= 32'd0;
        end else if (stats_clear) begin
            dropped_vectors_q <= 32'(dropped_vector);
        end else if (dropped_vector) begin
            dropped_vectors_q <= dropped_vectors_q + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            degenerate_blocks_q <= 32'd0;
        end else if (stats_clear) begin
            degenerate_blocks_q <= 32'(eng_degenerate_event);
        end else if (eng_degenerate_event) begin
            degenerate_blocks_q <= degenerate_blocks_q + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            committed_blocks_q <= 32'd0;
        end else if (stats_clear) begin
            committed_blocks_q <= 32'(eng_commit_event);
        end else if (eng_commit_event) begin
            committed_blocks_q <= committed_blocks_q + 32'd1;
        end
    end

    // Engine timing
    always_ff @(posedge clk) begin
        if (rst) begin
            first_read_seen_q <= 1'b0;
            first_read_q      <= 32'd0;
        end else if (stats_clear) begin
            first_read_seen_q <= eng_read_event;
            first_read_q      <= eng_read_event ? cycles_q : 32'd0;
        end else if (eng_read_event && !first_read_seen_q) begin
            first_read_seen_q <= 1'b1;
            first_read_q      <= cycles_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            last_commit_q <= 32'd0;
        end else if (block_done) begin
            last_commit_q <= cycles_q;
        end else if (stats_clear) begin
            last_commit_q <= 32'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            block_cycles_max_q <= 16'd0;
        end else if (stats_clear) begin
            block_cycles_max_q <= block_done ? eng_block_cycles : 16'd0;
        end else if (block_done && eng_block_cycles > block_cycles_max_q) begin
            block_cycles_max_q <= eng_block_cycles;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // The hold register has no reset. It is loaded only for an accepted read
    // and is stable whenever the APB side samples it after the ack.
    logic [31:0] read_value;

    assign valid_window_sel   = hold_addr_q[4:2];
    assign pending_window_sel = hold_addr_q[4:2];

    always_comb begin
        case (hold_addr_q)
            ADDR_ID:                read_value = ID_VALUE;
            ADDR_CONFIG:            read_value = {27'd0, same_cycle_commit, 2'd0, 2'(NUM_ROTATORS)};
            ADDR_CONTROL:           read_value = {30'd0, control_q};
            ADDR_STATUS:            read_value = {29'd0, receive_busy, feedback_busy, eng_busy};
            ADDR_CYCLES:            read_value = cycles_q;
            ADDR_INTAKE_ERRORS:     read_value = intake_errors_q;
            ADDR_DROPPED_VECTORS:   read_value = dropped_vectors_q;
            ADDR_DEGENERATE_BLOCKS: read_value = degenerate_blocks_q;
            ADDR_COMMITTED_BLOCKS:  read_value = committed_blocks_q;
            ADDR_FIRST_READ:        read_value = first_read_q;
            ADDR_LAST_COMMIT:       read_value = last_commit_q;
            ADDR_BLOCK_CYCLES_MAX:  read_value = {16'd0, block_cycles_max_q};
            default: begin
                if (hold_addr_q[11:5] == 7'h02) begin
                    read_value = valid_window;
                end else if (hold_addr_q[11:5] == 7'h03) begin
                    read_value = pending_window;
                end else begin
                    read_value = 32'd0;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (access_fire && !hold_write_q) begin
            read_hold_q <= read_value;
        end
    end

endmodule
