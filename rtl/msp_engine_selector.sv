// ============================================================================
// msp_engine_selector.sv Dirty bitmap and next-block choice
// ============================================================================

module msp_engine_selector #(
    parameter int NUM_ROTATORS = 2
) (
    input  logic                         clk,
    input  logic                         gclk,
    input  logic                         rst,

    input  logic                         cs_write_event,
    input  logic [7:0]                   cs_write_block,

    input  logic                         enable,
    input  logic                         context_free,
    input  logic [NUM_ROTATORS-1:0]      held,
    input  logic [NUM_ROTATORS-1:0][7:0] held_block,

    output logic                         eng_cs_rd_req,
    output logic [7:0]                   eng_cs_rd_block,
    input  logic                         eng_cs_rd_grant,
    input  logic                         eng_cs_rd_valid,

    output logic                         any_dirty,
    output logic                         reading
);

    // ------------------------------------------------------------------------
    // Dirty bitmap
    // ------------------------------------------------------------------------
    // Kept on the always-on clock, because a channel write can arrive while
    // the engine clock is still stopped.  A write wins over a grant.

    logic [255:0] dirty;
    logic [255:0] written;
    logic [255:0] granted;

    function automatic logic [255:0] decode(input logic [7:0] block);
        logic [15:0] high;
        logic [15:0] low;
        high = 16'd1 << block[7:4];
        low  = 16'd1 << block[3:0];
        for (int group = 0; group < 16; group++) begin
            decode[16*group +: 16] = high[group] ? low : 16'd0;
        end
    endfunction

    assign written = cs_write_event ? decode(cs_write_block) : 256'd0;
    assign granted = eng_cs_rd_grant ? decode(eng_cs_rd_block) : 256'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            dirty <= 256'd0;
        end else begin
            dirty <= written | (dirty & ~granted);
        end
    end

    assign any_dirty = |dirty;

    // ------------------------------------------------------------------------
    // Search, two stages
    // ------------------------------------------------------------------------
    // Stage 1 finds the first candidate in each group of 16 blocks, both after
    // the last block taken and from the start.  Stage 2 picks the group.

    localparam logic [2:0] IDLE    = 3'd0;
    localparam logic [2:0] GROUPS  = 3'd1;
    localparam logic [2:0] PICK    = 3'd2;
    localparam logic [2:0] REQUEST = 3'd3;
    localparam logic [2:0] WAIT    = 3'd4;

    logic [2:0]   state;
    logic [7:0]   last_taken;
    logic [255:0] candidate;
    logic [255:0] after;
    logic [15:0]  above_low;

    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            above_low[bit_index] = (4'(bit_index) > last_taken[3:0]);
        end
    end

    logic [255:0] busy_blocks;

    always_comb begin
        busy_blocks = 256'd0;
        for (int c = 0; c < NUM_ROTATORS; c++) begin
            if (held[c]) begin
                busy_blocks |= decode(held_block[c]);
            end
        end
        candidate = dirty & ~busy_blocks;
        for (int group = 0; group < 16; group++) begin
            if (4'(group) > last_taken[7:4]) begin
                after[16*group +: 16] = candidate[16*group +: 16];
            end else if (4'(group) == last_taken[7:4]) begin
                after[16*group +: 16] = candidate[16*group +: 16] & above_low;
            end else begin
                after[16*group +: 16] = 16'd0;
            end
        end
    end

    function automatic logic [3:0] lowest(input logic [15:0] bits);
        lowest = 4'd0;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            if (bits[bit_index]) begin
                lowest = 4'(bit_index);
            end
        end
    endfunction

    logic [15:0]      any_after;
    logic [15:0]      any_candidate;
    logic [15:0][3:0] first_after;
    logic [15:0][3:0] first_candidate;

    always_ff @(posedge gclk) begin
        if (state == GROUPS) begin
            for (int group = 0; group < 16; group++) begin
                any_after[group]       <= |after[16*group +: 16];
                any_candidate[group]   <= |candidate[16*group +: 16];
                first_after[group]     <= lowest(after[16*group +: 16]);
                first_candidate[group] <= lowest(candidate[16*group +: 16]);
            end
        end
    end

    logic       found;
    logic [7:0] choice;

    always_comb begin
        found  = 1'b0;
        choice = 8'd0;
        for (int group = 15; group >= 0; group--) begin
            if (any_candidate[group]) begin
                found  = 1'b1;
                choice = {4'(group), first_candidate[group]};
            end
        end
        for (int group = 15; group >= 0; group--) begin
            if (any_after[group]) begin
                choice = {4'(group), first_after[group]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        if (rst) begin
            state      <= IDLE;
            last_taken <= 8'd255;
        end else begin
            case (state)
                IDLE: begin
                    if (enable && context_free && any_dirty) begin
                        state <= GROUPS;
                    end
                end
                GROUPS: begin
                    state <= PICK;
                end
                PICK: begin
                    state <= found ? REQUEST : IDLE;
                end
                REQUEST: begin
                    if (eng_cs_rd_grant) begin
                        state      <= WAIT;
                        last_taken <= eng_cs_rd_block;
                    end
                end
                default: begin
                    if (eng_cs_rd_valid) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge gclk) begin
        if (state == PICK) begin
            eng_cs_rd_block <= choice;
        end
    end

    assign eng_cs_rd_req = (state == REQUEST);
    assign reading       = (state != IDLE);

endmodule
