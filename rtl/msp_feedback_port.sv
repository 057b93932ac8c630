// ============================================================================
// msp_feedback_port.sv Precoder feedback, pending blocks and framing
// ============================================================================

module msp_feedback_port (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst,
    input  logic         rst_next,
    output logic         wake,
    output logic         busy,

    // precoder store
    input  logic         ps_write_event,
    input  logic [7:0]   ps_write_block,
    output logic         pf_rd_req,
    output logic [7:0]   pf_rd_block,
    input  logic         pf_rd_grant,
    input  logic         pf_rd_valid,
    input  logic [383:0] pf_rd_data,

    // south port
    output logic         pf_valid,
    input  logic         pf_ready,
    output logic [31:0]  pf_data,

    // register file
    input  logic         cfg_feedback_enable,
    input  logic [2:0]   pending_window_sel,
    output logic [31:0]  pending_window
);

    localparam logic [7:0] HEADER_MARK = 8'hC3;
    localparam int         DATA_BEATS  = 12;

    typedef enum logic [2:0] {
        SEND_IDLE,
        SEND_SEARCH,
        SEND_READ,
        SEND_WAIT,
        SEND_BEATS
    } send_state_t;

    send_state_t  state_q;
    logic [255:0] pending_q;
    logic         pending_any;
    logic [7:0]   pick_block_q;
    logic [7:0]   last_block_q;
    logic         write_seen_q;
    logic [7:0]   write_block_q;
    logic         read_taken_q;
    logic [DATA_BEATS:0] beat_q;
    logic         send_done;

    assign pending_any = |pending_q;

    // ------------------------------------------------------------------------
    // Pending bitmap
    // ------------------------------------------------------------------------

    // A set lands two edges after its write is at the macro pins, and a clear
    // one edge after its read. When both land at the same edge the read came
    // after the write, so the clear wins.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_seen_q <= 1'b0;
        end else begin
            write_seen_q <= ps_write_event;
        end
    end

    always_ff @(posedge clk) begin
        if (ps_write_event) begin
            write_block_q <= ps_write_block;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            read_taken_q <= 1'b0;
        end else begin
            read_taken_q <= pf_rd_grant;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            pending_q <= '0;
        end else begin
            for (int i = 0; i < 256; i++) begin
                if (read_taken_q && pick_block_q == 8'(i)) begin
                    pending_q[i] <= 1'b0;
                end else if (write_seen_q && write_block_q == 8'(i)) begin
                    pending_q[i] <= 1'b1;
                end
            end
        end
    end

    assign pending_window = pending_q[32*pending_window_sel +: 32];

    // ------------------------------------------------------------------------
    // Round-robin search
    // ------------------------------------------------------------------------

    // One group of 32 blocks is searched each cycle, starting with the block
    // after the one sent last. The ninth step returns to the first group for
    // the blocks below the starting offset, so a search that starts with any
    // block pending always ends with a pick.
    logic [3:0]  search_step_q;
    logic [7:0]  search_start;
    logic [2:0]  search_group;
    logic [31:0] search_mask;
    logic [31:0] search_bits;
    logic        search_found;
    logic [4:0]  search_index;

    assign search_start = last_block_q + 8'd1;
    assign search_group = search_start[7:5] + search_step_q[2:0];

    always_comb begin
        if (search_step_q == 4'd0) begin
            search_mask = 32'hFFFF_FFFF << search_start[4:0];
        end else if (search_step_q == 4'd8) begin
            search_mask = ~(32'hFFFF_FFFF << search_start[4:0]);
        end else begin
            search_mask = 32'hFFFF_FFFF;
        end
    end

    assign search_bits  = pending_q[32*search_group +: 32] & search_mask;
    assign search_found = |search_bits;

    always_comb begin
        search_index = 5'd0;
        for (int i = 31; i >= 0; i--) begin
            if (search_bits[i]) begin
                search_index = 5'(i);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block sequencing
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (rst) begin
            state_q       <= SEND_IDLE;
            search_step_q <= 4'd0;
            last_block_q  <= 8'hFF;
        end else begin
            case (state_q)
                SEND_IDLE: begin
                    search_step_q <= 4'd0;
                    if (cfg_feedback_enable && pending_any) begin
                        state_q <= SEND_SEARCH;
                    end
                end
                SEND_SEARCH: begin
                    search_step_q <= search_step_q + 4'd1;
                    if (search_found) begin
                        state_q <= SEND_READ;
                    end
                end
                SEND_READ: begin
                    if (pf_rd_grant) begin
                        state_q      <= SEND_WAIT;
                        last_block_q <= pick_block_q;
                    end
                end
                SEND_WAIT: begin
                    if (pf_rd_valid) begin
                        state_q <= SEND_BEATS;
                    end
                end
                default: begin
                    if (send_done) begin
                        state_q <= SEND_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge gclk) begin
        if (state_q == SEND_SEARCH && search_found) begin
            pick_block_q <= {search_group, search_index};
        end
    end

    assign pf_rd_req   = state_q == SEND_READ;
    assign pf_rd_block = pick_block_q;

    // ------------------------------------------------------------------------
    // Beat source
    // ------------------------------------------------------------------------

    // beat_q is one-hot, bit n set when n data beats have been loaded into
    // source_q. next_word_q holds the next data beat, selected one beat ahead
    // so that the wide selection of pf_rd_data does not sit in front of a
    // register. The source advances on source_taken, which depends on flops
    // alone, so pf_ready reaches only the port stage below.
    logic        source_valid_q;
    logic [31:0] source_q;
    logic        source_taken;
    logic        beat_advance;
    logic [31:0] next_word;
    logic [31:0] next_word_q;
    logic        port_valid_q;
    logic        skid_valid_q;

    assign source_taken = source_valid_q && !skid_valid_q;
    assign beat_advance = source_taken && !beat_q[DATA_BEATS];

    always_ff @(posedge gclk) begin
        if (state_q == SEND_WAIT) begin
            beat_q <= (DATA_BEATS + 1)'(1);
        end else if (beat_advance) begin
            beat_q <= beat_q << 1;
        end
    end

    always_comb begin
        next_word = '0;
        for (int n = 0; n < DATA_BEATS - 1; n++) begin
            if (beat_q[n]) begin
                next_word = next_word | pf_rd_data[32*(n + 1) +: 32];
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (state_q == SEND_WAIT) begin
            next_word_q <= pf_rd_data[31:0];
        end else if (beat_advance) begin
            next_word_q <= next_word;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            source_valid_q <= 1'b0;
        end else if (state_q == SEND_WAIT && pf_rd_valid) begin
            source_valid_q <= 1'b1;
        end else if (source_taken && beat_q[DATA_BEATS]) begin
            source_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (state_q == SEND_WAIT && pf_rd_valid) begin
            source_q <= {HEADER_MARK, 16'h0000, pick_block_q};
        end else if (beat_advance) begin
            source_q <= next_word_q;
        end
    end

    assign send_done = !source_valid_q && !port_valid_q && !skid_valid_q;

    // ------------------------------------------------------------------------
    // Port stage
    // ------------------------------------------------------------------------

    // A port register and a skid register. The source is taken while the skid
    // register is empty, and a beat that arrives while the port register is
    // held waits in the skid register. Both valid flops are also cleared from
    // rst_next, so pf_valid is low in exactly the cycles in which rst is high.
    logic [31:0] port_data_q;
    logic [31:0] skid_data_q;
    logic        port_free;

    assign port_free = !port_valid_q || pf_ready;

    always_ff @(posedge clk) begin
        if (rst || rst_next) begin
            port_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (port_free) begin
            port_valid_q <= skid_valid_q || source_taken;
            skid_valid_q <= 1'b0;
        end else if (source_taken) begin
            skid_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (port_free && skid_valid_q) begin
            port_data_q <= skid_data_q;
        end else if (port_free && source_taken) begin
            port_data_q <= source_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!port_free && source_taken) begin
            skid_data_q <= source_q;
        end
    end

    assign pf_valid = port_valid_q;
    assign pf_data  = port_data_q;

    // ------------------------------------------------------------------------
    // Wake and status
    // ------------------------------------------------------------------------

    assign busy = state_q != SEND_IDLE || pending_any;
    assign wake = ps_write_event
               || write_seen_q
               || state_q != SEND_IDLE
               || (cfg_feedback_enable && pending_any);

endmodule
