// ============================================================================
// msp_equalizer_booth.sv  Radix-4 Booth recoder, 14-bit operand
// ============================================================================

module msp_equalizer_booth (
    input  logic [13:0] operand,
    output logic [20:0] digits
);

    // Digit i is {two, one, neg} at [i + 14], [i + 7] and [i].
    logic [6:0] neg;
    logic [6:0] one;
    logic [6:0] two;

    always_comb begin
        for (int i = 0; i < 7; i++) begin
            logic [2:0] bits;
            bits   = {operand[2*i+1], operand[2*i], (i == 0) ? 1'b0 : operand[2*i-1]};
            neg[i] = bits[2];
            one[i] = bits[1] ^ bits[0];
            two[i] = (bits == 3'b011) || (bits == 3'b100);
        end
    end

    assign digits = {two, one, neg};

endmodule
