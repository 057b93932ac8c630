// ============================================================================
// msp_equalizer.sv     West port and space equalizer lanes
// ============================================================================

module msp_equalizer (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst,
    input  logic         rst_next,
    output logic         wake,

    // West port
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [111:0] rx_data,
    input  logic [7:0]   rx_block,

    // Equalizer store read
    output logic         rx_rd_req,
    output logic [7:0]   rx_rd_block,
    input  logic         rx_cap_strobe,
    input  logic         rx_cap_block_valid,
    input  logic [447:0] eq_cap_data,

    // Layer values to the detector
    output logic         eqd_first,
    output logic [33:0]  eqd_lane_a,
    output logic [33:0]  eqd_lane_b
);

    // ------------------------------------------------------------------------
    // West port
    // ------------------------------------------------------------------------

    // After an acceptance rx_ready stays low for 7 cycles, so vectors are at
    // least 8 cycles apart. ready_q is cleared from rst_next to keep rx_ready
    // low in exactly the cycles in which rst is high, and rises in the first
    // cycle after the reset.
    logic         ready_q;
    logic [2:0]   hold_count_q;
    logic         accept;

    assign accept   = rx_valid && ready_q;
    assign rx_ready = ready_q;

    always_ff @(posedge clk) begin
        if (rst_next) begin
            ready_q <= 1'b0;
        end else if (rst) begin
            ready_q <= 1'b1;
        end else if (accept) begin
            ready_q <= 1'b0;
        end else if (hold_count_q != 3'd0) begin
            ready_q <= (hold_count_q == 3'd1);
        end else begin
            ready_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_count_q <= '0;
        end else if (accept) begin
            hold_count_q <= 3'd7;
        end else if (hold_count_q != 3'd0) begin
            hold_count_q <= hold_count_q - 3'd1;
        end
    end

    logic [111:0] rx_data_q;
    logic [7:0]   rx_block_q;

    always_ff @(posedge clk) begin
        if (accept) begin
            rx_data_q  <= rx_data;
            rx_block_q <= rx_block;
        end
    end

    // ------------------------------------------------------------------------
    // Store read and sample copy
    // ------------------------------------------------------------------------

    // read_q and read_delay_q run on clk because the receive gate opens only
    // at the second edge after acceptance.
    logic read_q;
    logic read_delay_q;
    logic copy_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q       <= 1'b0;
            read_delay_q <= 1'b0;
        end else begin
            read_q       <= accept;
            read_delay_q <= read_q;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            copy_q <= 1'b0;
        end else begin
            copy_q <= read_delay_q;
        end
    end

    assign rx_rd_req   = read_q;
    assign rx_rd_block = rx_block_q;

    // The lanes use the samples until the edge at which the next vector's
    // copy may be taken, 8 edges after this one.
    logic [111:0] sample_q;

    always_ff @(posedge gclk) begin
        if (copy_q) begin
            sample_q <= rx_data_q;
        end
    end

    // ------------------------------------------------------------------------
    // Lane sequence
    // ------------------------------------------------------------------------

    // phase_q[n] is high in the cycle after edge 4 + n. Slot k selects the
    // lane operands at edge 4 + k, the last one at the edge on which the next
    // vector may reload the capture registers, and they enter the lanes at
    // the edge after.
    logic [11:0] phase_q;
    logic [7:0]  operand_slot;
    logic        operand_load;
    logic        operand_stage_q;
    logic        accumulate_next;
    logic        layer_load;

    always_ff @(posedge gclk) begin
        if (rst) begin
            phase_q <= '0;
        end else begin
            phase_q <= {phase_q[10:0], rx_cap_strobe};
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            operand_stage_q <= 1'b0;
        end else begin
            operand_stage_q <= operand_load;
        end
    end

    assign operand_slot     = {phase_q[6:0], rx_cap_strobe};
    assign operand_load     = (|operand_slot) && rx_cap_block_valid;
    assign accumulate_next  = phase_q[2] || phase_q[6];
    assign layer_load       = phase_q[7] || phase_q[11];
    assign eqd_first        = phase_q[8];

    // ------------------------------------------------------------------------
    // Sample operand
    // ------------------------------------------------------------------------

    // Both lanes take antenna k mod 4 in slot k: c and its Booth digits,
    // d - c and c + d.
    logic [27:0]        sample;
    logic [27:0]        sample_stage_q;
    logic [20:0]        sample_digits;
    logic [20:0]        sample_digits_q;
    logic signed [14:0] sample_difference_q;
    logic signed [14:0] sample_sum_q;

    always_comb begin
        sample = '0;
        for (int j = 0; j < 4; j++) begin
            if (operand_slot[j] || operand_slot[j + 4]) begin
                sample = sample | sample_q[28 * j +: 28];
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (operand_load) begin
            sample_stage_q <= sample;
        end
    end

    msp_equalizer_booth u_sample_booth (
        .operand (sample_stage_q[13:0]),
        .digits  (sample_digits)
    );

    always_ff @(posedge gclk) begin
        if (operand_stage_q) begin
            sample_digits_q     <= sample_digits;
            sample_difference_q <= 15'($signed(sample_stage_q[27:14])) - 15'($signed(sample_stage_q[13:0]));
            sample_sum_q        <= 15'($signed(sample_stage_q[27:14])) + 15'($signed(sample_stage_q[13:0]));
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    msp_equalizer_lane #(
        .FIRST_STREAM  (3),
        .SECOND_STREAM (1)
    ) u_lane_a (
        .gclk              (gclk),
        .operand_slot      (operand_slot),
        .operand_load      (operand_load),
        .operand_stage     (operand_stage_q),
        .weights           (eq_cap_data),
        .sample_digits     (sample_digits_q),
        .sample_difference (sample_difference_q),
        .sample_sum        (sample_sum_q),
        .accumulate_next   (accumulate_next),
        .layer_load        (layer_load),
        .layer_value       (eqd_lane_a)
    );

    msp_equalizer_lane #(
        .FIRST_STREAM  (2),
        .SECOND_STREAM (0)
    ) u_lane_b (
        .gclk              (gclk),
        .operand_slot      (operand_slot),
        .operand_load      (operand_load),
        .operand_stage     (operand_stage_q),
        .weights           (eq_cap_data),
        .sample_digits     (sample_digits_q),
        .sample_difference (sample_difference_q),
        .sample_sum        (sample_sum_q),
        .accumulate_next   (accumulate_next),
        .layer_load        (layer_load),
        .layer_value       (eqd_lane_b)
    );

    // ------------------------------------------------------------------------
    // Clock gate request
    // ------------------------------------------------------------------------

    assign wake = read_q || read_delay_q || copy_q || rx_cap_strobe || (|phase_q) || operand_stage_q;

endmodule
