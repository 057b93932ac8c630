// ============================================================================
// msp_engine_mac.sv      Column products and result scaling
// ============================================================================

module msp_engine_mac (
    input  logic               gclk,
    input  logic               rst,

    // column pair rows
    input  logic               mac_read,
    input  logic               mac_first,
    input  logic               mac_last,
    input  logic               mac_lane,
    input  logic [35:0]        element_a,
    input  logic [35:0]        element_b,

    // result elements
    input  logic               stream_read,
    input  logic [20:0]        stream_factor,
    input  logic [1:0]         stream_store,
    input  logic [3:0]         stream_index,

    // normalized inner products
    output logic               norm_valid,
    output logic               norm_lane,
    output logic               norm_negative,
    output logic [22:0]        norm_x,
    output logic [22:0]        norm_cr,
    output logic [22:0]        norm_ci,

    // element bus beat
    output logic               res_valid,
    output logic [1:0]         res_store,
    output logic [3:0]         res_index,
    output logic [31:0]        res_data
);

    localparam logic [1:0] FEEDBACK = 2'd2;

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    logic signed [17:0] p_i;
    logic signed [17:0] p_q;
    logic signed [17:0] q_i;
    logic signed [17:0] q_q;
    logic signed [20:0] factor;
    logic               first;
    logic               last;
    logic               lane;
    logic [1:0]         store;
    logic [3:0]         index;

    always_ff @(posedge gclk) begin
        if (mac_read || stream_read) begin
            p_i <= element_a[17:0];
            p_q <= element_a[35:18];
        end
        if (mac_read) begin
            q_i   <= element_b[17:0];
            q_q   <= element_b[35:18];
            first <= mac_first;
            last  <= mac_last;
            lane  <= mac_lane;
        end
        if (stream_read) begin
            factor <= stream_factor;
            store  <= stream_store;
            index  <= stream_index;
        end
    end

    // phase k of a row runs k + 1 cycles after its read
    logic [3:0] phase;
    logic       streaming;

    always_ff @(posedge gclk) begin
        if (rst) begin
            phase     <= 4'd0;
            streaming <= 1'b0;
        end else begin
            phase     <= {phase[2:0], mac_read};
            streaming <= stream_read;
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier operands
    // ------------------------------------------------------------------------
    // Phase 0 and 1 square the two columns, phase 2 and 3 form the real and
    // imaginary parts of conj(p) q.

    logic signed [17:0] left  [2];
    logic signed [20:0] right [2];

    always_comb begin
        left[0]  = p_i;
        left[1]  = p_q;
        right[0] = 21'(p_i);
        right[1] = 21'(p_q);
        if (phase[1]) begin
            left[0]  = q_i;
            left[1]  = q_q;
            right[0] = 21'(q_i);
            right[1] = 21'(q_q);
        end else if (phase[2]) begin
            right[0] = 21'(q_i);
            right[1] = 21'(q_q);
        end else if (phase[3]) begin
            right[0] = 21'(q_q);
            right[1] = 21'(q_i);
        end else if (streaming) begin
            right[0] = factor;
            right[1] = factor;
        end
    end

    // ------------------------------------------------------------------------
    // Multipliers, four stages
    // ------------------------------------------------------------------------
    // Operands are registered, then six 18 x 4 and 18 x 3 pieces, then three
    // 18 x 7 partial products, then their sum.

    logic signed [17:0] left_q       [2];
    logic signed [20:0] right_q      [2];
    logic signed [21:0] piece_high   [2][2];
    logic signed [22:0] piece_mid    [2][2];
    logic signed [22:0] piece_low    [2][2];
    logic signed [24:0] partial_high [2];
    logic signed [25:0] partial_mid  [2];
    logic signed [25:0] partial_low  [2];
    logic signed [38:0] product      [2];

    always_ff @(posedge gclk) begin
        for (int m = 0; m < 2; m++) begin
            left_q[m]        <= left[m];
            right_q[m]       <= right[m];
            piece_high[m][1] <= left_q[m] * $signed(right_q[m][20:17]);
            piece_high[m][0] <= left_q[m] * $signed({1'b0, right_q[m][16:14]});
            piece_mid[m][1]  <= left_q[m] * $signed({1'b0, right_q[m][13:10]});
            piece_mid[m][0]  <= left_q[m] * $signed({1'b0, right_q[m][9:7]});
            piece_low[m][1]  <= left_q[m] * $signed({1'b0, right_q[m][6:3]});
            piece_low[m][0]  <= left_q[m] * $signed({1'b0, right_q[m][2:0]});
            partial_high[m]  <= (25'(piece_high[m][1]) <<< 3) + 25'(piece_high[m][0]);
            partial_mid[m]   <= (26'(piece_mid[m][1]) <<< 3) + 26'(piece_mid[m][0]);
            partial_low[m]   <= (26'(piece_low[m][1]) <<< 3) + 26'(piece_low[m][0]);
            product[m]       <= (39'(partial_high[m]) <<< 14) + (39'(partial_mid[m]) <<< 7) + 39'(partial_low[m]);
        end
    end

    // control one to five stages behind the operands
    logic [3:0] phase_late   [5];
    logic       stream_late  [5];
    logic       first_late   [5];
    logic       last_late    [5];
    logic       lane_late    [5];
    logic [1:0] store_late   [5];
    logic [3:0] index_late   [5];

    always_ff @(posedge gclk) begin
        if (rst) begin
            for (int stage = 0; stage < 5; stage++) begin
                phase_late[stage]  <= 4'd0;
                stream_late[stage] <= 1'b0;
            end
        end else begin
            phase_late[0]  <= phase;
            stream_late[0] <= streaming;
            for (int stage = 1; stage < 5; stage++) begin
                phase_late[stage]  <= phase_late[stage-1];
                stream_late[stage] <= stream_late[stage-1];
            end
        end
    end

    always_ff @(posedge gclk) begin
        first_late[0] <= first;
        last_late[0]  <= last;
        lane_late[0]  <= lane;
        store_late[0] <= store;
        index_late[0] <= index;
        for (int stage = 1; stage < 5; stage++) begin
            first_late[stage] <= first_late[stage-1];
            last_late[stage]  <= last_late[stage-1];
            lane_late[stage]  <= lane_late[stage-1];
            store_late[stage] <= store_late[stage-1];
            index_late[stage] <= index_late[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Pair sum and accumulation
    // ------------------------------------------------------------------------

    logic signed [39:0] pair_sum;
    logic signed [39:0] difference;
    logic signed [39:0] real_part;
    logic signed [39:0] imaginary_part;
    logic signed [39:0] imaginary_next;

    always_ff @(posedge gclk) begin
        if (phase_late[3][3]) begin
            pair_sum <= 40'(product[0]) - 40'(product[1]);
        end else begin
            pair_sum <= 40'(product[0]) + 40'(product[1]);
        end
    end

    assign imaginary_next = (first_late[4] ? 40'sd0 : imaginary_part) + pair_sum;

    always_ff @(posedge gclk) begin
        if (phase_late[4][0]) begin
            difference <= (first_late[4] ? 40'sd0 : difference) + pair_sum;
        end
        if (phase_late[4][1]) begin
            difference <= difference - pair_sum;
        end
        if (phase_late[4][2]) begin
            real_part <= (first_late[4] ? 40'sd0 : real_part) + pair_sum;
        end
        if (phase_late[4][3]) begin
            imaginary_part <= imaginary_next;
        end
    end

    // ------------------------------------------------------------------------
    // Normalization
    // ------------------------------------------------------------------------
    // The three sums of a pair are copied when the last one completes, since
    // the next pair starts accumulating in the following cycle.  They are
    // then shifted right until the largest magnitude is below 2^18 (4.0 in
    // lane units).  Only their ratios set the angles, and small columns keep
    // their precision this way.

    logic               finish;
    logic [2:0]         norm_stage;
    logic signed [39:0] final_x;
    logic signed [39:0] final_cr;
    logic signed [39:0] final_ci;
    logic               final_lane;

    assign finish = phase_late[4][3] && last_late[4];

    always_ff @(posedge gclk) begin
        if (rst) begin
            norm_stage <= 3'd0;
        end else begin
            norm_stage <= {norm_stage[1:0], finish};
        end
    end

    always_ff @(posedge gclk) begin
        if (finish) begin
            final_x    <= difference;
            final_cr   <= real_part;
            final_ci   <= imaginary_next;
            final_lane <= lane_late[4];
        end
    end

    logic [39:0]        size_x;
    logic [39:0]        size_cr;
    logic [39:0]        size_ci;
    logic signed [39:0] keep_cr;
    logic signed [39:0] keep_ci;
    logic               keep_negative;

    always_ff @(posedge gclk) begin
        size_x        <= final_x[39] ? 40'(-final_x) : 40'(final_x);
        size_cr       <= final_cr[39] ? 40'(-final_cr) : 40'(final_cr);
        size_ci       <= final_ci[39] ? 40'(-final_ci) : 40'(final_ci);
        keep_cr       <= final_cr;
        keep_ci       <= final_ci;
        keep_negative <= final_x[39];
    end

    logic [39:0] size_any;
    logic [4:0]  shift_next;

    assign size_any = size_x | size_cr | size_ci;

    always_comb begin
        shift_next = 5'd0;
        for (int bit_index = 18; bit_index < 40; bit_index++) begin
            if (size_any[bit_index]) begin
                shift_next = 5'(bit_index - 17);
            end
        end
    end

    logic [4:0]         shift;
    logic [39:0]        shift_x;
    logic signed [39:0] shift_cr;
    logic signed [39:0] shift_ci;
    logic               shift_negative;

    always_ff @(posedge gclk) begin
        shift          <= shift_next;
        shift_x        <= size_x;
        shift_cr       <= keep_cr;
        shift_ci       <= keep_ci;
        shift_negative <= keep_negative;
    end

    logic [39:0]        shifted_x;
    logic signed [39:0] shifted_cr;
    logic signed [39:0] shifted_ci;

    assign shifted_x  = shift_x >> shift;
    assign shifted_cr = shift_cr >>> shift;
    assign shifted_ci = shift_ci >>> shift;

    assign norm_valid    = norm_stage[2];
    assign norm_lane     = final_lane;
    assign norm_negative = shift_negative;
    assign norm_x        = shifted_x[22:0];
    assign norm_cr       = shifted_cr[22:0];
    assign norm_ci       = shifted_ci[22:0];

    // ------------------------------------------------------------------------
    // Result rounding
    // ------------------------------------------------------------------------
    // P and W drop 23 bits, b drops 18 and saturates to +-32767.  Rounding
    // adds the highest dropped bit after the shift, which equals adding half
    // an LSB before it.

    logic signed [20:0] rounded   [2];
    logic [15:0]        beat_part [2];

    always_ff @(posedge gclk) begin
        for (int m = 0; m < 2; m++) begin
            if (store_late[3] == FEEDBACK) begin
                rounded[m] <= product[m][38:18] + 21'(product[m][17]);
            end else begin
                rounded[m] <= 21'($signed(product[m][38:23])) + 21'(product[m][22]);
            end
        end
    end

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            if (store_late[4] == FEEDBACK && rounded[m] > 21'sd32767) begin
                beat_part[m] = 16'h7FFF;
            end else if (store_late[4] == FEEDBACK && rounded[m] < -21'sd32767) begin
                beat_part[m] = 16'h8001;
            end else begin
                beat_part[m] = rounded[m][15:0];
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= stream_late[4];
        end
    end

    always_ff @(posedge gclk) begin
        res_store <= store_late[4];
        res_index <= index_late[4];
        case (store_late[4])
            2'd0:    res_data <= {8'd0, beat_part[1][11:0], beat_part[0][11:0]};
            2'd1:    res_data <= {4'd0, beat_part[1][13:0], beat_part[0][13:0]};
            default: res_data <= {beat_part[1], beat_part[0]};
        endcase
    end

endmodule
