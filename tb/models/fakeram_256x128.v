// ============================================================================
// fakeram_256x128.v    Simulation model, 256x128 SRAM with plain write
// ============================================================================

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    // The kit model ORs write data into the word. This one overwrites it, as
    // the macro does, and keeps the kit's read behaviour.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out       <= 128'bx;
            end else begin
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= 128'bx;
        end
    end

endmodule
