// ============================================================================
// msp_detector.sv      Successive-cancellation detector and east port
// ============================================================================

module msp_detector (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst,
    input  logic         rst_next,
    output logic         wake,

    // Feedback-term store read
    input  logic         rx_cap_strobe,
    input  logic         rx_cap_block_valid,
    input  logic [191:0] fb_cap_data,

    // Layer values from the equalizer
    input  logic         eqd_first,
    input  logic [33:0]  eqd_lane_a,
    input  logic [33:0]  eqd_lane_b,

    // East port
    output logic         det_valid,
    output logic [39:0]  det_label,
    output logic [111:0] det_value,
    output logic         dropped_vector
);

    // ------------------------------------------------------------------------
    // Term copy
    // ------------------------------------------------------------------------

    // strobe_q runs on clk because this unit alone does not open the gate in
    // time for the edge after the strobe.
    logic       strobe_q;
    logic [5:0] copy_wait_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            strobe_q <= 1'b0;
        end else begin
            strobe_q <= rx_cap_strobe;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            copy_wait_q <= '0;
        end else begin
            copy_wait_q <= {copy_wait_q[4:0], strobe_q};
        end
    end

    // The terms and the valid bit are copied at edge 11, the last edge before
    // the next vector can change the capture registers. They are used up to
    // edge 18.
    logic [191:0] terms_q;
    logic         drop_copy_q;

    always_ff @(posedge gclk) begin
        if (copy_wait_q[5]) begin
            terms_q     <= fb_cap_data;
            drop_copy_q <= !rx_cap_block_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Layer sequence
    // ------------------------------------------------------------------------

    // Slot 0 is the cycle of eqd_first, slot k + 1 the cycle of slot_q[k].
    // Decisions are taken in slots 0, 3, 6 and 9, one layer each.
    logic [8:0] slot_q;

    always_ff @(posedge gclk) begin
        if (rst) begin
            slot_q <= '0;
        end else begin
            slot_q <= {slot_q[7:0], eqd_first};
        end
    end

    logic slice_layer4;
    logic slice_layer3;
    logic slice_layer2;
    logic slice_layer1;

    assign slice_layer4 = eqd_first;
    assign slice_layer3 = slot_q[2];
    assign slice_layer2 = slot_q[5];
    assign slice_layer1 = slot_q[8];

    // ------------------------------------------------------------------------
    // Slicers
    // ------------------------------------------------------------------------

    // Inputs are layer values as S13.7. Layer 4 has no cancellation and a
    // slicer of its own on the equalizer's lane A, used in slot 0. Layers 3,
    // 2 and 1 share a second slicer on the cancellation register, used in
    // slots 3, 6 and 9. Slot 9 of one vector can be slot 0 of the next, so
    // the two must not share a slicer.
    logic signed [20:0] top_re;
    logic signed [20:0] top_im;
    logic signed [20:0] slice_re;
    logic signed [20:0] slice_im;
    logic signed [23:0] cancel_re_q;
    logic signed [23:0] cancel_im_q;

    assign top_re   = 21'($signed(eqd_lane_a[16:0]));
    assign top_im   = 21'($signed(eqd_lane_a[33:17]));
    assign slice_re = cancel_re_q[23:3];
    assign slice_im = cancel_im_q[23:3];

    // Saturate to +-8191, since -8192 marks a dropped vector.
    function automatic logic [13:0] value_saturate(input logic signed [20:0] value);
        if (value[20:13] != {8{value[13]}}) begin
            return value[20] ? 14'h2001 : 14'h1fff;
        end
        if (value[13:0] == 14'h2000) begin
            return 14'h2001;
        end
        return value[13:0];
    endfunction

    // Decided symbol 2m + 1 with m = floor(value / 2) clamped to -16..15.
    function automatic logic [4:0] symbol_half(input logic signed [12:0] half);
        if (half[12:4] != {9{half[4]}}) begin
            return half[12] ? 5'h10 : 5'h0f;
        end
        return half[4:0];
    endfunction

    function automatic logic [4:0] symbol_gray(input logic [4:0] half);
        logic [4:0] index;
        index = {!half[4], half[3:0]};
        return index ^ (index >> 1);
    endfunction

    // Booth digits of 2m + 1: digit 0 is +-1, so {neg2, two2, one2, neg1,
    // two1, one1, neg0}.
    function automatic logic [6:0] symbol_digits(input logic [4:0] half);
        logic [2:0] low;
        logic [2:0] high;
        low  = half[2:0];
        high = half[4:2];
        return {high[2], (high == 3'b011) || (high == 3'b100), high[1] ^ high[0],
                low[2],  (low == 3'b011)  || (low == 3'b100),  low[1] ^ low[0],
                half[0]};
    endfunction

    // Layer 4
    logic [4:0]  top_half_re;
    logic [4:0]  top_half_im;
    logic [13:0] top_digits;
    logic [27:0] top_value;
    logic [9:0]  top_label;

    assign top_half_re = symbol_half(top_re[20:8]);
    assign top_half_im = symbol_half(top_im[20:8]);
    assign top_digits  = {symbol_digits(top_half_im), symbol_digits(top_half_re)};
    assign top_value   = {value_saturate(top_im), value_saturate(top_re)};
    assign top_label   = {symbol_gray(top_half_im), symbol_gray(top_half_re)};

    // Layers 3, 2 and 1
    logic [4:0]  half_re;
    logic [4:0]  half_im;
    logic [13:0] decided_digits;
    logic [27:0] slice_value;
    logic [9:0]  slice_label;

    assign half_re        = symbol_half(slice_re[20:8]);
    assign half_im        = symbol_half(slice_im[20:8]);
    assign decided_digits = {symbol_digits(half_im), symbol_digits(half_re)};
    assign slice_value    = {value_saturate(slice_im), value_saturate(slice_re)};
    assign slice_label    = {symbol_gray(half_im), symbol_gray(half_re)};

    // ------------------------------------------------------------------------
    // Feedback operands
    // ------------------------------------------------------------------------

    // Products in slot order: b23 s3, b13 s3, b12 s2, b03 s3, b02 s2, b01 s1,
    // issued in slots 1, 3, 4, 5, 6 and 7.
    logic [31:0] term_q;
    logic [13:0] symbol_q;
    logic [13:0] symbol3_q;
    logic [13:0] symbol2_q;

    always_ff @(posedge gclk) begin
        if (slice_layer4) begin
            term_q    <= terms_q[32 * 5 +: 32];
            symbol_q  <= top_digits;
            symbol3_q <= top_digits;
        end else if (slot_q[1]) begin
            term_q    <= terms_q[32 * 4 +: 32];
        end else if (slice_layer3) begin
            term_q    <= terms_q[32 * 3 +: 32];
            symbol_q  <= decided_digits;
            symbol2_q <= decided_digits;
        end else if (slot_q[3]) begin
            term_q    <= terms_q[32 * 2 +: 32];
            symbol_q  <= symbol3_q;
        end else if (slot_q[4]) begin
            term_q    <= terms_q[32 * 1 +: 32];
            symbol_q  <= symbol2_q;
        end else if (slice_layer2) begin
            term_q    <= terms_q[32 * 0 +: 32];
            symbol_q  <= decided_digits;
        end
    end

    // ------------------------------------------------------------------------
    // Feedback products
    // ------------------------------------------------------------------------

    function automatic logic signed [20:0] term_product(
        input logic signed [15:0] term,
        input logic [6:0]         digits
    );
        logic signed [21:0] sum;
        logic signed [17:0] row;
        sum = digits[0] ? -22'(term) : 22'(term);
        for (int i = 1; i < 3; i++) begin
            if (digits[3 * i - 2]) begin
                row = 18'(term);
            end else if (digits[3 * i - 1]) begin
                row = 18'(term) <<< 1;
            end else begin
                row = '0;
            end
            if (digits[3 * i]) begin
                row = ~row;
            end
            sum = sum + (22'(row) <<< (2 * i)) + (22'(digits[3 * i]) << (2 * i));
        end
        return 21'(sum);
    endfunction

    logic signed [20:0] product_rr_q;
    logic signed [20:0] product_ii_q;
    logic signed [20:0] product_ri_q;
    logic signed [20:0] product_ir_q;

    always_ff @(posedge gclk) begin
        product_rr_q <= term_product(term_q[15:0],  symbol_q[6:0]);
        product_ii_q <= term_product(term_q[31:16], symbol_q[13:7]);
        product_ri_q <= term_product(term_q[15:0],  symbol_q[13:7]);
        product_ir_q <= term_product(term_q[31:16], symbol_q[6:0]);
    end

    // ------------------------------------------------------------------------
    // Cancellation
    // ------------------------------------------------------------------------

    // The layer value enters as S13.10 with half an output LSB added, so the
    // slicer rounds by truncation. Slots 2, 4 and 6 load layers 3, 2 and 1.
    logic               layer_load;
    logic [33:0]        layer;
    logic signed [23:0] base_re;
    logic signed [23:0] base_im;

    assign layer_load = slot_q[1] || slot_q[3] || slot_q[5];
    assign layer      = slot_q[3] ? eqd_lane_a : eqd_lane_b;

    always_comb begin
        if (layer_load) begin
            base_re = {21'($signed(layer[16:0])),  3'b100};
            base_im = {21'($signed(layer[33:17])), 3'b100};
        end else begin
            base_re = cancel_re_q;
            base_im = cancel_im_q;
        end
    end

    always_ff @(posedge gclk) begin
        cancel_re_q <= base_re - 24'(product_rr_q) + 24'(product_ii_q);
        cancel_im_q <= base_im - 24'(product_ri_q) - 24'(product_ir_q);
    end

    // ------------------------------------------------------------------------
    // East port
    // ------------------------------------------------------------------------

    // Fields change while det_valid is low. Layer 4 waits in a holding
    // register until the previous vector has been presented.
    localparam logic [27:0] DROP_VALUE = {14'h2000, 14'h2000};

    logic [27:0] layer4_value_q;
    logic [9:0]  layer4_label_q;
    logic        drop_late_q;
    logic [27:0] value_q [4];
    logic [9:0]  label_q [4];

    always_ff @(posedge gclk) begin
        if (slice_layer4) begin
            layer4_value_q <= top_value;
            layer4_label_q <= top_label;
        end
        if (slice_layer3) begin
            drop_late_q <= drop_copy_q;
            value_q[3]  <= drop_copy_q ? DROP_VALUE : layer4_value_q;
            label_q[3]  <= drop_copy_q ? 10'd0 : layer4_label_q;
            value_q[2]  <= drop_copy_q ? DROP_VALUE : slice_value;
            label_q[2]  <= drop_copy_q ? 10'd0 : slice_label;
        end
        if (slice_layer2) begin
            value_q[1]  <= drop_late_q ? DROP_VALUE : slice_value;
            label_q[1]  <= drop_late_q ? 10'd0 : slice_label;
        end
        if (slice_layer1) begin
            value_q[0]  <= drop_late_q ? DROP_VALUE : slice_value;
            label_q[0]  <= drop_late_q ? 10'd0 : slice_label;
        end
    end

    // Both flops are also cleared from rst_next, so det_valid is low in
    // exactly the cycles in which rst is high with no gate behind the flop.
    always_ff @(posedge clk) begin
        if (rst || rst_next) begin
            det_valid      <= 1'b0;
            dropped_vector <= 1'b0;
        end else begin
            det_valid      <= slot_q[8];
            dropped_vector <= slot_q[8] && drop_late_q;
        end
    end

    assign det_value = {value_q[3], value_q[2], value_q[1], value_q[0]};
    assign det_label = {label_q[3], label_q[2], label_q[1], label_q[0]};

    // ------------------------------------------------------------------------
    // Clock gate request
    // ------------------------------------------------------------------------

    assign wake = rx_cap_strobe || strobe_q || (|copy_wait_q) || eqd_first || (|slot_q);

endmodule
