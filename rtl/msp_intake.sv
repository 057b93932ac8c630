// ============================================================================
// msp_intake.sv        Channel estimate intake
// ============================================================================

module msp_intake (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst,
    input  logic         rst_next,
    output logic         wake,

    input  logic         ce_valid,
    output logic         ce_ready,
    input  logic [95:0]  ce_data,
    input  logic [7:0]   ce_block,
    input  logic [1:0]   ce_row,

    output logic         cs_wr_req,
    output logic [7:0]   cs_wr_block,
    output logic [383:0] cs_wr_data,
    output logic         intake_error
);

    // ------------------------------------------------------------------------
    // Port and beat registers
    // ------------------------------------------------------------------------

    // A beat waits one more cycle on the always-on clock because the unit
    // gate opens two edges after the port register is loaded.
    logic        ready_q;
    logic        port_valid_q;
    logic [95:0] port_data_q;
    logic [7:0]  port_block_q;
    logic [1:0]  port_row_q;

    logic        beat_valid_q;
    logic [95:0] beat_data_q;
    logic [7:0]  beat_block_q;
    logic [1:0]  beat_row_q;

    // ce_ready is low in exactly the cycles in which rst is high.
    always_ff @(posedge clk) begin
        ready_q <= !rst_next;
    end

    assign ce_ready = ready_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid_q <= 1'b0;
            beat_valid_q <= 1'b0;
        end else begin
            port_valid_q <= ce_valid && ready_q;
            beat_valid_q <= port_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (ce_valid) begin
            port_data_q  <= ce_data;
            port_block_q <= ce_block;
            port_row_q   <= ce_row;
        end
    end

    always_ff @(posedge clk) begin
        if (port_valid_q) begin
            beat_data_q  <= port_data_q;
            beat_block_q <= port_block_q;
            beat_row_q   <= port_row_q;
        end
    end

    assign wake = port_valid_q | beat_valid_q;

    // ------------------------------------------------------------------------
    // Row rules
    // ------------------------------------------------------------------------

    logic [1:0] expected_row_q;
    logic [7:0] matrix_block_q;
    logic       beat_in_order;
    logic       beat_taken;
    logic       beat_rejected;

    assign beat_in_order = beat_row_q == expected_row_q
                        && (expected_row_q == 2'd0 || beat_block_q == matrix_block_q);
    assign beat_taken    = beat_valid_q && beat_in_order;
    assign beat_rejected = beat_valid_q && !beat_in_order;

    always_ff @(posedge gclk) begin
        if (rst) begin
            expected_row_q <= 2'd0;
        end else if (beat_taken) begin
            expected_row_q <= expected_row_q + 2'd1;
        end else if (beat_rejected) begin
            expected_row_q <= beat_row_q == 2'd0 ? 2'd1 : 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Row assembly
    // ------------------------------------------------------------------------

    logic [95:0] row0_q;
    logic [95:0] row1_q;
    logic [95:0] row2_q;

    always_ff @(posedge gclk) begin
        if (beat_valid_q && beat_row_q == 2'd0) begin
            row0_q         <= beat_data_q;
            matrix_block_q <= beat_block_q;
        end
    end

    always_ff @(posedge gclk) begin
        if (beat_taken && beat_row_q == 2'd1) begin
            row1_q <= beat_data_q;
        end
    end

    always_ff @(posedge gclk) begin
        if (beat_taken && beat_row_q == 2'd2) begin
            row2_q <= beat_data_q;
        end
    end

    // ------------------------------------------------------------------------
    // Channel store write
    // ------------------------------------------------------------------------

    // Row 3 goes to the store straight from the beat register. The store
    // port registers the word in the same cycle.
    assign cs_wr_req    = beat_taken && beat_row_q == 2'd3;
    assign cs_wr_block  = matrix_block_q;
    assign cs_wr_data   = {beat_data_q, row2_q, row1_q, row0_q};
    assign intake_error = beat_rejected;

endmodule
