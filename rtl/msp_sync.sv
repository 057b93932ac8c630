// ============================================================================
// msp_sync.sv          Two-flop synchronizer
// ============================================================================

module msp_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // No reset on either stage, so nothing but the foreign signal reaches the
    // first flop. A multi-bit instance is only for buses that are held stable.
    logic [WIDTH-1:0] meta_q;
    logic [WIDTH-1:0] sync_q;

    always_ff @(posedge clk) begin
        meta_q <= d;
        sync_q <= meta_q;
    end

    assign q = sync_q;

endmodule
