// ============================================================================
// msp_reset_sync.sv    Reset synchronizer with release stretch
// ============================================================================

module msp_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic rst,
    output logic rst_next
);

    logic       sampled_n;
    logic [1:0] release_count_q;
    logic       rst_q;

    // Input sampling
    msp_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .d   (reset_n),
        .q   (sampled_n)
    );

    // Release stretch
    // The counter has no reset because a low sample clears it. reset_n must
    // stay low for two clock cycles to be sampled at all.
    always_ff @(posedge clk) begin
        if (!sampled_n) begin
            release_count_q <= 2'd0;
        end else if (release_count_q != 2'd3) begin
            release_count_q <= release_count_q + 2'd1;
        end
    end

    // rst_next is the value rst takes at the next edge. The port flops load
    // from it, so the ports need no reset mask behind the flop.
    assign rst_next = !sampled_n || release_count_q != 2'd3;

    always_ff @(posedge clk) begin
        rst_q <= rst_next;
    end

    assign rst = rst_q;

endmodule
