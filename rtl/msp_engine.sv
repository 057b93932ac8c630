// ============================================================================
// msp_engine.sv        Decomposition engine, contexts and selector
// ============================================================================

module msp_engine #(
    parameter int NUM_ROTATORS = 2
) (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst,
    output logic         wake,

    // channel store writes
    input  logic         cs_write_event,
    input  logic [7:0]   cs_write_block,

    // channel store read
    output logic         eng_cs_rd_req,
    output logic [7:0]   eng_cs_rd_block,
    input  logic         eng_cs_rd_grant,
    input  logic         eng_cs_rd_valid,
    input  logic [383:0] eng_cs_rd_data,

    // result element bus
    output logic         eng_res_valid,
    output logic [1:0]   eng_res_store,
    output logic [3:0]   eng_res_index,
    output logic [31:0]  eng_res_data,

    // commit
    output logic         eng_commit_req,
    output logic [7:0]   eng_commit_block,
    output logic         eng_commit_degenerate,
    input  logic         eng_commit_done,

    // register file
    output logic         eng_read_event,
    output logic         eng_commit_event,
    output logic         eng_degenerate_event,
    output logic [15:0]  eng_block_cycles,
    output logic         eng_busy,
    input  logic         cfg_engine_enable
);

    localparam int N  = NUM_ROTATORS;
    localparam int IW = (N > 2) ? 2 : 1;

    // ------------------------------------------------------------------------
    // Shared slot
    // ------------------------------------------------------------------------
    // The microcode table and the scalar unit serve one context a cycle, in
    // turn.  Every context gets at least one slot in each beat of 4 cycles.

    logic [IW-1:0] slot;

    always_ff @(posedge gclk) begin
        if (rst || slot == IW'(N - 1)) begin
            slot <= '0;
        end else begin
            slot <= slot + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Block ownership
    // ------------------------------------------------------------------------
    // A context is busy from its channel read grant to its commit done.

    logic [N-1:0]        busy;
    logic [N-1:0][7:0]   block;
    logic [N-1:0][15:0]  cycles;
    logic [IW-1:0]       next_free;
    logic [IW-1:0]       reader;
    logic                any_dirty;
    logic                reading;

    always_comb begin
        next_free = '0;
        for (int c = N - 1; c >= 0; c--) begin
            if (!busy[c]) begin
                next_free = IW'(c);
            end
        end
    end

    msp_engine_selector #(
        .NUM_ROTATORS (N)
    ) selector (
        .clk             (clk),
        .gclk            (gclk),
        .rst             (rst),
        .cs_write_event  (cs_write_event),
        .cs_write_block  (cs_write_block),
        .enable          (cfg_engine_enable),
        .context_free    (!(&busy)),
        .held            (busy),
        .held_block      (block),
        .eng_cs_rd_req   (eng_cs_rd_req),
        .eng_cs_rd_block (eng_cs_rd_block),
        .eng_cs_rd_grant (eng_cs_rd_grant),
        .eng_cs_rd_valid (eng_cs_rd_valid),
        .any_dirty       (any_dirty),
        .reading         (reading)
    );

    // ------------------------------------------------------------------------
    // Result bus and commit
    // ------------------------------------------------------------------------

    localparam logic [1:0] BUS_IDLE   = 2'd0;
    localparam logic [1:0] BUS_STREAM = 2'd1;
    localparam logic [1:0] BUS_COMMIT = 2'd2;

    logic [1:0]    bus_state;
    logic [IW-1:0] owner;
    logic          owner_degenerate;
    logic [N-1:0]  finished;
    logic [N-1:0]  degenerate;
    logic [N-1:0]  stream;
    logic [N-1:0]  stream_done;
    logic          pick_valid;
    logic [IW-1:0] pick;

    always_comb begin
        pick_valid = 1'b0;
        pick       = '0;
        for (int c = N - 1; c >= 0; c--) begin
            if (finished[c]) begin
                pick_valid = 1'b1;
                pick       = IW'(c);
            end
        end
        for (int c = 0; c < N; c++) begin
            stream[c] = (bus_state == BUS_IDLE) && pick_valid && pick == IW'(c);
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            bus_state <= BUS_IDLE;
        end else begin
            case (bus_state)
                BUS_IDLE: begin
                    if (pick_valid) begin
                        bus_state <= BUS_STREAM;
                    end
                end
                BUS_STREAM: begin
                    if (stream_done[owner]) begin
                        bus_state <= BUS_COMMIT;
                    end
                end
                default: begin
                    if (eng_commit_done) begin
                        bus_state <= BUS_IDLE;
                    end
                end
            endcase
        end
    end

    // owner has a reset because it selects eng_res_valid
    always_ff @(posedge gclk) begin
        if (rst) begin
            owner <= '0;
        end else if (bus_state == BUS_IDLE && pick_valid) begin
            owner <= pick;
        end
    end

    always_ff @(posedge gclk) begin
        if (bus_state == BUS_IDLE && pick_valid) begin
            owner_degenerate <= degenerate[pick];
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            busy <= '0;
        end else begin
            for (int c = 0; c < N; c++) begin
                if (eng_cs_rd_grant && next_free == IW'(c)) begin
                    busy[c] <= 1'b1;
                end else if (bus_state == BUS_COMMIT && eng_commit_done && owner == IW'(c)) begin
                    busy[c] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            reader <= '0;
        end else if (eng_cs_rd_grant) begin
            reader <= next_free;
        end
    end

    always_ff @(posedge gclk) begin
        for (int c = 0; c < N; c++) begin
            if (eng_cs_rd_grant && next_free == IW'(c)) begin
                block[c]  <= eng_cs_rd_block;
                cycles[c] <= 16'd1;
            end else if (busy[c]) begin
                cycles[c] <= cycles[c] + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------------

    logic [N-1:0][7:0]  code_address;
    logic [44:0]        code_word;
    logic [2:0]         code_passes;

    logic [N-1:0]       scalar_valid;
    logic [N-1:0][1:0]  scalar_op;
    logic [N-1:0][21:0] scalar_a;
    logic [N-1:0][21:0] scalar_b;
    logic [N-1:0][3:0]  scalar_dest;
    logic               result_valid;
    logic [1:0]         result_context;
    logic [IW-1:0]      result_owner;
    logic [3:0]         result_dest;
    logic [21:0]        result;

    logic [N-1:0]       res_valid;
    logic [N-1:0][1:0]  res_store;
    logic [N-1:0][3:0]  res_index;
    logic [N-1:0][31:0] res_data;

    msp_engine_microcode microcode (
        .address (code_address[slot]),
        .word    (code_word),
        .passes  (code_passes)
    );

    for (genvar c = 0; c < N; c++) begin : block_context
        msp_engine_context unit (
            .gclk         (gclk),
            .rst          (rst),
            .slot         (slot == IW'(c)),
            .code_address (code_address[c]),
            .code_word    (code_word),
            .code_passes  (code_passes),
            .load         (eng_cs_rd_valid && reader == IW'(c)),
            .channel      (eng_cs_rd_data),
            .finished     (finished[c]),
            .degenerate   (degenerate[c]),
            .stream       (stream[c]),
            .stream_done  (stream_done[c]),
            .scalar_valid (scalar_valid[c]),
            .scalar_op    (scalar_op[c]),
            .scalar_a     (scalar_a[c]),
            .scalar_b     (scalar_b[c]),
            .scalar_dest  (scalar_dest[c]),
            .result_valid (result_valid && result_owner == IW'(c)),
            .result_dest  (result_dest),
            .result       (result),
            .res_valid    (res_valid[c]),
            .res_store    (res_store[c]),
            .res_index    (res_index[c]),
            .res_data     (res_data[c])
        );
    end

    // ------------------------------------------------------------------------
    // Scalar unit
    // ------------------------------------------------------------------------

    msp_engine_scalar scalar (
        .gclk           (gclk),
        .rst            (rst),
        .issue_valid    (scalar_valid[slot]),
        .issue_op       (scalar_op[slot]),
        .issue_a        (scalar_a[slot]),
        .issue_b        (scalar_b[slot]),
        .issue_dest     (scalar_dest[slot]),
        .issue_context  (2'(slot)),
        .result_valid   (result_valid),
        .result_context (result_context),
        .result_dest    (result_dest),
        .result         (result)
    );

    assign result_owner = result_context[IW-1:0];

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign eng_res_valid         = res_valid[owner];
    assign eng_res_store         = res_store[owner];
    assign eng_res_index         = res_index[owner];
    assign eng_res_data          = res_data[owner];

    assign eng_commit_req        = (bus_state == BUS_COMMIT);
    assign eng_commit_block      = block[owner];
    assign eng_commit_degenerate = owner_degenerate;

    assign eng_read_event        = eng_cs_rd_grant;
    assign eng_commit_event      = eng_commit_req && eng_commit_done && !owner_degenerate;
    assign eng_degenerate_event  = eng_commit_req && eng_commit_done && owner_degenerate;
    assign eng_block_cycles      = cycles[owner];

    assign eng_busy              = reading || (|busy);
    assign wake                  = any_dirty || eng_busy;

endmodule
