// ============================================================================
// msp_equalizer_lane.sv  One complex multiply-accumulate lane
// ============================================================================

module msp_equalizer_lane #(
    parameter int FIRST_STREAM  = 3,
    parameter int SECOND_STREAM = 1
) (
    input  logic         gclk,

    input  logic [7:0]   operand_slot,
    input  logic         operand_load,
    input  logic         operand_stage,
    input  logic [447:0] weights,
    input  logic [20:0]  sample_digits,
    input  logic [14:0]  sample_difference,
    input  logic [14:0]  sample_sum,

    input  logic         accumulate_next,
    input  logic         layer_load,
    output logic [33:0]  layer_value
);

    // ------------------------------------------------------------------------
    // Booth partial sums
    // ------------------------------------------------------------------------

    // Sum of digits first .. first + count - 1 times the multiplicand, each
    // row weighted 4^(i - first). Each row enters with its sign bit inverted
    // and no sign extension, and one constant takes the extensions back.
    function automatic logic signed [22:0] booth_sum(
        input logic signed [14:0] multiplicand,
        input logic [20:0]        digits,
        input int                 first,
        input int                 count
    );
        logic [22:0]        sum;
        logic [22:0]        corrections;
        logic signed [16:0] row;
        int                 digit;
        sum         = '0;
        corrections = '0;
        for (int i = 0; i < count; i++) begin
            digit = first + i;
            if (digits[digit + 7]) begin
                row = 17'(multiplicand);
            end else if (digits[digit + 14]) begin
                row = 17'(multiplicand) <<< 1;
            end else begin
                row = '0;
            end
            if (digits[digit]) begin
                row = ~row;
            end
            sum                = sum + ({6'd0, !row[16], row[15:0]} << (2 * i));
            corrections[2 * i] = digits[digit];
            corrections        = corrections - (23'd1 << (16 + 2 * i));
        end
        return $signed(sum + corrections);
    endfunction

    // ------------------------------------------------------------------------
    // Operand stage
    // ------------------------------------------------------------------------

    // Slot k takes W(FIRST_STREAM, k) for k < 4, then W(SECOND_STREAM, k - 4).
    logic [27:0] weight;

    always_comb begin
        weight = '0;
        for (int k = 0; k < 8; k++) begin
            if (operand_slot[k]) begin
                weight = weight | weights[28 * (k < 4 ? 4 * FIRST_STREAM + k : 4 * SECOND_STREAM + k - 4) +: 28];
            end
        end
    end

    // The selected weight is registered before the sum and the Booth
    // recoding, because the 448 captured bits come from four channel mouths.
    logic [27:0]        weight_q;

    always_ff @(posedge gclk) begin
        if (operand_load) begin
            weight_q <= weight;
        end
    end

    logic signed [14:0] weight_sum_q;
    logic [20:0]        weight_re_digits_q;
    logic [20:0]        weight_im_digits_q;

    logic [20:0]        weight_re_digits;
    logic [20:0]        weight_im_digits;

    msp_equalizer_booth u_weight_re_booth (
        .operand (weight_q[13:0]),
        .digits  (weight_re_digits)
    );

    msp_equalizer_booth u_weight_im_booth (
        .operand (weight_q[27:14]),
        .digits  (weight_im_digits)
    );

    always_ff @(posedge gclk) begin
        if (operand_stage) begin
            weight_sum_q       <= 15'($signed(weight_q[13:0])) + 15'($signed(weight_q[27:14]));
            weight_re_digits_q <= weight_re_digits;
            weight_im_digits_q <= weight_im_digits;
        end
    end

    // ------------------------------------------------------------------------
    // Half products
    // ------------------------------------------------------------------------

    // With W = a + jb and y = c + jd the products are
    // k1 = (a + b) c, k2 = (d - c) a, k3 = (c + d) b, re = k1 - k3, im = k1 + k2.
    logic signed [22:0] k1_low_q;
    logic signed [20:0] k1_high_q;
    logic signed [22:0] k2_low_q;
    logic signed [20:0] k2_high_q;
    logic signed [22:0] k3_low_q;
    logic signed [20:0] k3_high_q;

    always_ff @(posedge gclk) begin
        k1_low_q  <= booth_sum(weight_sum_q, sample_digits, 0, 4);
        k1_high_q <= 21'(booth_sum(weight_sum_q, sample_digits, 4, 3));
        k2_low_q  <= booth_sum(sample_difference, weight_re_digits_q, 0, 4);
        k2_high_q <= 21'(booth_sum(sample_difference, weight_re_digits_q, 4, 3));
        k3_low_q  <= booth_sum(sample_sum, weight_im_digits_q, 0, 4);
        k3_high_q <= 21'(booth_sum(sample_sum, weight_im_digits_q, 4, 3));
    end

    // ------------------------------------------------------------------------
    // Complex product
    // ------------------------------------------------------------------------

    // Keep 8 fraction bits of the 13 (floor), so 23 bits hold every product.
    logic signed [27:0] product_re;
    logic signed [27:0] product_im;
    logic signed [22:0] product_re_q;
    logic signed [22:0] product_im_q;

    // The two sums are written without a common term, so that synthesis
    // builds one carry-save tree for each instead of sharing a carry chain.
    assign product_re = 28'(k1_low_q) - 28'(k3_low_q) + (28'(k1_high_q) <<< 8) - (28'(k3_high_q) <<< 8);
    assign product_im = 28'(k2_low_q) + 28'(k1_low_q) + (28'(k2_high_q) <<< 8) + (28'(k1_high_q) <<< 8);

    always_ff @(posedge gclk) begin
        product_re_q <= 23'(product_re >>> 5);
        product_im_q <= 23'(product_im >>> 5);
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    // The start value 3 is 2 for the mean loss of four truncated products
    // plus half an LSB of the layer value, which is then a plain truncation.
    localparam logic signed [24:0] ACCUMULATE_START = 25'sd3;

    // Each lane keeps its own copy of the first-product flag, which selects
    // 50 accumulator bits on a path that is already long.
    logic               accumulate_first_q;
    logic signed [24:0] acc_re_q;
    logic signed [24:0] acc_im_q;

    always_ff @(posedge gclk) begin
        accumulate_first_q <= accumulate_next;
        acc_re_q           <= (accumulate_first_q ? ACCUMULATE_START : acc_re_q) + 25'(product_re_q);
        acc_im_q           <= (accumulate_first_q ? ACCUMULATE_START : acc_im_q) + 25'(product_im_q);
    end

    // ------------------------------------------------------------------------
    // Layer value, S9.7 saturated
    // ------------------------------------------------------------------------

    function automatic logic [16:0] layer_saturate(input logic signed [23:0] value);
        if (value[23:16] != {8{value[16]}}) begin
            return value[23] ? 17'h10000 : 17'h0ffff;
        end
        return value[16:0];
    endfunction

    logic [16:0] layer_re_q;
    logic [16:0] layer_im_q;

    always_ff @(posedge gclk) begin
        if (layer_load) begin
            layer_re_q <= layer_saturate(acc_re_q[24:1]);
            layer_im_q <= layer_saturate(acc_im_q[24:1]);
        end
    end

    assign layer_value = {layer_im_q, layer_re_q};

endmodule
