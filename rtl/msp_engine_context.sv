// ============================================================================
// msp_engine_context.sv  One block context of the engine
// ============================================================================

module msp_engine_context (
    input  logic          gclk,
    input  logic          rst,
    input  logic          slot,

    // microprogram
    output logic [7:0]    code_address,
    input  logic [44:0]   code_word,
    input  logic [2:0]    code_passes,

    // block
    input  logic          load,
    input  logic [383:0]  channel,
    output logic          finished,
    output logic          degenerate,
    input  logic          stream,
    output logic          stream_done,

    // scalar unit
    output logic          scalar_valid,
    output logic [1:0]    scalar_op,
    output logic [21:0]   scalar_a,
    output logic [21:0]   scalar_b,
    output logic [3:0]    scalar_dest,
    input  logic          result_valid,
    input  logic [3:0]    result_dest,
    input  logic [21:0]   result,

    // element bus
    output logic          res_valid,
    output logic [1:0]    res_store,
    output logic [3:0]    res_index,
    output logic [31:0]   res_data
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [3:0] OP_MAC    = 4'd1;
    localparam logic [3:0] OP_VEC    = 4'd2;
    localparam logic [3:0] OP_VECP   = 4'd3;
    localparam logic [3:0] OP_COLPH  = 4'd4;
    localparam logic [3:0] OP_COLROT = 4'd5;
    localparam logic [3:0] OP_ROWPH  = 4'd6;
    localparam logic [3:0] OP_ROWROT = 4'd7;
    localparam logic [3:0] OP_SCAL   = 4'd8;
    localparam logic [3:0] OP_CMP    = 4'd9;
    localparam logic [3:0] OP_END    = 4'd10;

    localparam logic [2:0] FORM_CRCI = 3'd1;
    localparam logic [2:0] FORM_XC   = 3'd2;
    localparam logic [2:0] FORM_HALF = 3'd3;
    localparam logic [2:0] FORM_SWAP = 3'd4;

    localparam logic [1:0] IDLE     = 2'd0;
    localparam logic [1:0] RUN      = 2'd1;
    localparam logic [1:0] FINISH   = 2'd2;
    localparam logic [1:0] STREAM   = 2'd3;

    // 1.0 in lane units, 16 x identity in matrix units, degenerate threshold 2^-4 + 2^-10
    localparam logic signed [22:0] ONE       = 23'sd65536;
    localparam logic [17:0]        UNIT      = 18'd65536;
    localparam logic signed [22:0] THRESHOLD = 23'sd4160;

    // P goes through the multipliers with factor 2^17, so that it takes the
    // same 23-bit rounding as W
    localparam logic signed [20:0] P_FACTOR  = 21'sd131072;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic [1:0]  mode;
    logic [5:0]  stream_count;
    logic [5:0]  stream_element;
    logic [44:0] instruction;
    logic [44:0] fetched_word;
    logic [1:0]  beat_cycle;
    logic [3:0]  beats_left;
    logic [1:0]  beat_index;
    logic [7:0]  pc;
    logic [2:0]  passes_left;
    logic        fetched;
    logic        scalar_issued;

    logic [3:0]  op;
    logic [1:0]  mat;
    logic [1:0]  field_a;
    logic [1:0]  field_b;
    logic [1:0]  field_c;
    logic [1:0]  field_d;
    logic [1:0]  angle_0;
    logic [1:0]  angle_1;
    logic [2:0]  form_0;
    logic [2:0]  form_1;
    logic        enable_1;
    logic        lane;
    logic [1:0]  scalar_code;
    logic [3:0]  source_a;
    logic [3:0]  source_b;
    logic [3:0]  destination;

    assign op          = instruction[3:0];
    assign mat         = instruction[10:9];
    assign field_a     = instruction[12:11];
    assign field_b     = instruction[14:13];
    assign field_c     = instruction[16:15];
    assign field_d     = instruction[18:17];
    assign angle_0     = instruction[20:19];
    assign angle_1     = instruction[22:21];
    assign form_0      = instruction[25:23];
    assign form_1      = instruction[28:26];
    assign enable_1    = instruction[29];
    assign lane        = instruction[30];
    assign scalar_code = instruction[32:31];
    assign source_a    = instruction[36:33];
    assign source_b    = instruction[40:37];
    assign destination = instruction[44:41];

    logic running;
    logic last_beat;
    logic beat_end;
    logic fetch;

    assign running   = (mode == RUN);
    assign last_beat = (beats_left == 4'd0);
    assign beat_end  = running && (beat_cycle == 2'd3);
    assign fetch     = running && last_beat && slot && !fetched;

    assign code_address = pc;

    always_ff @(posedge gclk) begin
        if (rst) begin
            mode <= IDLE;
        end else if (load) begin
            mode <= RUN;
        end else if (beat_end && last_beat && fetched_word[3:0] == OP_END) begin
            mode <= FINISH;
        end else if (mode == FINISH && stream) begin
            mode <= degenerate ? IDLE : STREAM;
        end else if (mode == STREAM && stream_count == 6'd37) begin
            mode <= IDLE;
        end
    end

    // the first beat after the load is an implicit wait, used to fetch word 0
    always_ff @(posedge gclk) begin
        if (load) begin
            instruction   <= 45'd0;
            beat_cycle    <= 2'd0;
            beats_left    <= 4'd0;
            beat_index    <= 2'd0;
            pc            <= 8'd0;
            passes_left   <= code_passes;
            fetched       <= 1'b0;
            scalar_issued <= 1'b0;
        end else if (running) begin
            beat_cycle <= beat_cycle + 2'd1;
            if (fetch) begin
                fetched_word <= code_word;
                fetched      <= 1'b1;
                if (code_word[8] && passes_left != 3'd0) begin
                    pc          <= 8'd0;
                    passes_left <= passes_left - 3'd1;
                end else begin
                    pc <= pc + 8'd1;
                end
            end
            if (scalar_valid) begin
                scalar_issued <= 1'b1;
            end
            if (beat_end) begin
                fetched       <= 1'b0;
                scalar_issued <= 1'b0;
                if (last_beat) begin
                    instruction <= fetched_word;
                    beats_left  <= fetched_word[7:4];
                    beat_index  <= 2'd0;
                end else begin
                    beats_left <= beats_left - 4'd1;
                    beat_index <= beat_index + 2'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Matrix registers
    // ------------------------------------------------------------------------
    // Elements 0 to 15 hold R (first H, then B = H V), 16 to 31 hold 16 V and
    // 32 to 47 hold 16 G.  Each is {Q, I}, S5.12.

    logic [35:0] element [48];
    logic [5:0]  read_a;
    logic [5:0]  read_b;
    logic [5:0]  read_a_q;
    logic [5:0]  read_b_q;
    logic [35:0] element_a;
    logic [35:0] element_b;

    // Read addresses are registered, so every element read lands one cycle
    // after its issue cycle.  This keeps the decode off the 48-way mux.
    always_ff @(posedge gclk) begin
        read_a_q <= read_a;
        read_b_q <= read_b;
    end

    assign element_a = element[read_a_q];
    assign element_b = element[read_b_q];

    logic        write_a;
    logic        write_b;
    logic [5:0]  write_a_address;
    logic [5:0]  write_b_address;
    logic [35:0] write_a_data;
    logic [35:0] write_b_data;

    // write-back register
    logic        write_a_q;
    logic        write_b_q;
    logic [5:0]  write_a_address_q;
    logic [5:0]  write_b_address_q;
    logic [35:0] write_a_data_q;
    logic [35:0] write_b_data_q;

    always_ff @(posedge gclk) begin
        if (rst) begin
            write_a_q <= 1'b0;
            write_b_q <= 1'b0;
        end else begin
            write_a_q <= write_a;
            write_b_q <= write_b;
        end
    end

    always_ff @(posedge gclk) begin
        write_a_address_q <= write_a_address;
        write_b_address_q <= write_b_address;
        write_a_data_q    <= write_a_data;
        write_b_data_q    <= write_b_data;
    end

    always_ff @(posedge gclk) begin
        for (int e = 0; e < 48; e++) begin
            if (load) begin
                if (e < 16) begin
                    element[e] <= {{3{channel[24*e+23]}}, channel[24*e+12 +: 12], 3'd0, {3{channel[24*e+11]}}, channel[24*e +: 12], 3'd0};
                end else if ((e % 16) / 4 == e % 4) begin
                    element[e] <= {18'd0, UNIT};
                end else begin
                    element[e] <= 36'd0;
                end
            end else if (write_a_q && write_a_address_q == 6'(e)) begin
                element[e] <= write_a_data_q;
            end else if (write_b_q && write_b_address_q == 6'(e)) begin
                element[e] <= write_b_data_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scalar registers and flags
    // ------------------------------------------------------------------------
    // 0-4 and 5-9 hold |X|, Re c, Im c, |c| and rho of lanes 0 and 1, 10-13
    // the row reciprocals and 14 the geometric mean r.  After the sweeps the
    // lane registers are reused for pivot magnitudes and partial products.

    logic signed [22:0] sreg [15];
    logic [1:0]         flag;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic [1:0]         issue_valid;
    logic [1:0]         issue_vector;
    logic [1:0][1:0]    issue_angle;
    logic [1:0][22:0]   issue_x;
    logic [1:0][22:0]   issue_y;
    logic               pair;
    logic               issue_write_a;
    logic               issue_write_b;
    logic               magnitude_0;
    logic               magnitude_1;
    logic [3:0]         magnitude_0_dest;
    logic [3:0]         magnitude_1_dest;
    logic               mac_read;
    logic               stream_read;
    logic [20:0]        stream_factor;
    logic [1:0]         stream_store;
    logic [3:0]         stream_index;
    logic [1:0]         t;

    assign t = beat_cycle;

    function automatic logic [22:0] widen(input logic [17:0] value);
        return {value[17], value, 4'd0};
    endfunction

    function automatic logic [22:0] twice(input logic signed [22:0] value);
        return {value[21:0], 1'b0};
    endfunction

    always_comb begin
        issue_valid      = 2'b00;
        issue_vector     = 2'b00;
        issue_angle[0]   = angle_0;
        issue_angle[1]   = angle_0;
        read_a           = {mat, t, field_a};
        read_b           = {mat, t, field_b};
        pair             = 1'b1;
        issue_write_a    = 1'b0;
        issue_write_b    = 1'b0;
        magnitude_0      = 1'b0;
        magnitude_1      = 1'b0;
        magnitude_0_dest = 4'd0;
        magnitude_1_dest = 4'd0;
        mac_read         = 1'b0;
        scalar_valid     = 1'b0;

        if (running) begin
            case (op)
                OP_COLROT: begin
                    issue_valid = 2'b11;
                    issue_write_a = 1'b1;
                    issue_write_b = 1'b1;
                end
                OP_ROWROT: begin
                    read_a      = {mat, field_a, t};
                    read_b      = {mat, field_b, t};
                    issue_valid = 2'b11;
                    issue_write_a = 1'b1;
                    issue_write_b = 1'b1;
                end
                OP_COLPH: begin
                    read_a      = {1'b0, t[1], t[0], 1'b0, field_b};
                    read_b      = {1'b0, t[1], t[0], 1'b1, field_b};
                    pair        = 1'b0;
                    issue_valid = 2'b11;
                    issue_write_a = 1'b1;
                    issue_write_b = 1'b1;
                end
                OP_ROWPH: begin
                    read_a         = {mat, field_a, t};
                    read_b         = {mat, field_b, t};
                    pair           = 1'b0;
                    issue_valid    = {enable_1, 1'b1};
                    issue_angle[1] = angle_1;
                    issue_write_a  = 1'b1;
                    issue_write_b  = enable_1;
                end
                OP_VECP: begin
                    read_a           = {2'd0, field_a, field_b};
                    read_b           = {2'd0, field_c, field_d};
                    pair             = 1'b0;
                    issue_valid      = {enable_1, 1'b1} & {2{t == 2'd0}};
                    issue_vector     = 2'b11;
                    issue_angle[1]   = angle_1;
                    magnitude_0      = 1'b1;
                    magnitude_1      = enable_1;
                    magnitude_0_dest = lane ? 4'd6 : 4'd1;
                    magnitude_1_dest = lane ? 4'd7 : 4'd2;
                end
                OP_VEC: begin
                    issue_valid      = {form_1 != 3'd0, form_0 != 3'd0} & {2{t == 2'd0}};
                    issue_vector     = 2'b11;
                    issue_angle[1]   = angle_1;
                    magnitude_0      = (form_0 == FORM_CRCI) || (form_0 == FORM_XC);
                    magnitude_1      = (form_1 == FORM_CRCI) || (form_1 == FORM_XC);
                    magnitude_0_dest = (form_0 == FORM_CRCI) ? 4'd3 : 4'd4;
                    magnitude_1_dest = (form_1 == FORM_CRCI) ? 4'd8 : 4'd9;
                end
                OP_MAC: begin
                    read_a   = {2'd0, beat_index, field_a};
                    read_b   = {2'd0, beat_index, field_b};
                    mac_read = (t == 2'd0);
                end
                OP_SCAL: begin
                    scalar_valid = slot && !scalar_issued;
                end
                default: begin
                end
            endcase
        end

        if (mode == STREAM) begin
            read_a = stream_element;
        end
    end

    // lane operands: pairs take (A, B) by part, phases and vectors take one element a lane
    logic signed [22:0] form_x [2];
    logic signed [22:0] form_y [2];

    for (genvar l = 0; l < 2; l++) begin : operand
        localparam int BASE = 5 * l;

        logic [2:0]         form;
        logic signed [22:0] sum;
        logic signed [22:0] doubled;

        assign form    = l ? form_1 : form_0;
        assign sum     = sreg[BASE+4] + sreg[BASE];
        assign doubled = twice(sreg[BASE+3]);

        always_comb begin
            case (form)
                FORM_XC: begin
                    form_x[l] = sreg[BASE];
                    form_y[l] = doubled;
                end
                FORM_HALF: begin
                    form_x[l] = flag[l] ? doubled : sum;
                    form_y[l] = flag[l] ? sum : doubled;
                end
                FORM_SWAP: begin
                    form_x[l] = flag[l] ? 23'sd0 : ONE;
                    form_y[l] = flag[l] ? ONE : 23'sd0;
                end
                default: begin
                    form_x[l] = sreg[BASE+1];
                    form_y[l] = sreg[BASE+2];
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Operand stages
    // ------------------------------------------------------------------------
    // The rotator sees an issue two cycles late: one cycle for the element
    // read, one for the operand register.  Controls and the scalar forms,
    // read in the issue cycle, travel alongside.

    logic [24:0]        issue_tag;
    logic [1:0]         issue_valid_d    [2];
    logic [1:0]         issue_vector_d   [2];
    logic [1:0][1:0]    issue_angle_d    [2];
    logic [24:0]        issue_tag_d      [2];
    logic               issue_form_d     [2];
    logic               issue_pair_d     [2];
    logic signed [22:0] form_x_d         [2][2];
    logic signed [22:0] form_y_d         [2][2];
    logic [35:0]        operand_a;
    logic [35:0]        operand_b;

    always_ff @(posedge gclk) begin
        if (rst) begin
            issue_valid_d[0] <= 2'b00;
            issue_valid_d[1] <= 2'b00;
        end else begin
            issue_valid_d[0] <= issue_valid;
            issue_valid_d[1] <= issue_valid_d[0];
        end
    end

    always_ff @(posedge gclk) begin
        issue_vector_d[0] <= issue_vector;
        issue_angle_d[0]  <= issue_angle;
        issue_tag_d[0]    <= issue_tag;
        issue_form_d[0]   <= (op == OP_VEC);
        issue_pair_d[0]   <= pair;
        form_x_d[0]       <= form_x;
        form_y_d[0]       <= form_y;
        issue_vector_d[1] <= issue_vector_d[0];
        issue_angle_d[1]  <= issue_angle_d[0];
        issue_tag_d[1]    <= issue_tag_d[0];
        issue_form_d[1]   <= issue_form_d[0];
        issue_pair_d[1]   <= issue_pair_d[0];
        form_x_d[1]       <= form_x_d[0];
        form_y_d[1]       <= form_y_d[0];
        operand_a         <= element_a;
        operand_b         <= element_b;
    end

    always_comb begin
        if (issue_form_d[1]) begin
            issue_x[0] = form_x_d[1][0];
            issue_y[0] = form_y_d[1][0];
            issue_x[1] = form_x_d[1][1];
            issue_y[1] = form_y_d[1][1];
        end else if (issue_pair_d[1]) begin
            issue_x[0] = widen(operand_a[17:0]);
            issue_y[0] = widen(operand_b[17:0]);
            issue_x[1] = widen(operand_a[35:18]);
            issue_y[1] = widen(operand_b[35:18]);
        end else begin
            issue_x[0] = widen(operand_a[17:0]);
            issue_y[0] = widen(operand_a[35:18]);
            issue_x[1] = widen(operand_b[17:0]);
            issue_y[1] = widen(operand_b[35:18]);
        end
    end

    // ------------------------------------------------------------------------
    // Rotator and write-back
    // ------------------------------------------------------------------------

    logic [24:0]        result_tag;
    logic [1:0]         rotated_valid;
    logic [1:0][22:0]   rotated_x;
    logic [1:0][22:0]   rotated_y;

    assign issue_tag = {magnitude_1_dest, magnitude_1, magnitude_0_dest, magnitude_0, pair, read_b, read_a, issue_write_b, issue_write_a};

    msp_engine_rotator #(
        .TAG (25)
    ) rotator (
        .gclk         (gclk),
        .rst          (rst),
        .issue_valid  (issue_valid_d[1]),
        .issue_vector (issue_vector_d[1]),
        .issue_angle  (issue_angle_d[1]),
        .issue_x      (issue_x),
        .issue_y      (issue_y),
        .issue_tag    (issue_tag_d[1]),
        .result_valid (rotated_valid),
        .result_x     (rotated_x),
        .result_y     (rotated_y),
        .result_tag   (result_tag)
    );

    // round to the register format by adding the highest dropped bit
    function automatic logic [17:0] narrow(input logic [22:0] value);
        return value[21:4] + 18'(value[3]);
    endfunction

    logic result_pair;
    logic write_magnitude_0;
    logic write_magnitude_1;

    assign result_pair       = result_tag[14];
    assign write_a           = rotated_valid[0] && result_tag[0];
    assign write_b           = (result_pair ? rotated_valid[0] : rotated_valid[1]) && result_tag[1];
    assign write_a_address   = result_tag[7:2];
    assign write_b_address   = result_tag[13:8];
    assign write_magnitude_0 = rotated_valid[0] && result_tag[15];
    assign write_magnitude_1 = rotated_valid[1] && result_tag[20];

    always_comb begin
        if (result_pair) begin
            write_a_data = {narrow(rotated_x[1]), narrow(rotated_x[0])};
            write_b_data = {narrow(rotated_y[1]), narrow(rotated_y[0])};
        end else begin
            write_a_data = {narrow(rotated_y[0]), narrow(rotated_x[0])};
            write_b_data = {narrow(rotated_y[1]), narrow(rotated_x[1])};
        end
    end

    // ------------------------------------------------------------------------
    // Column products and result scaling
    // ------------------------------------------------------------------------

    // the multipliers take the rows one cycle late, with the element reads
    logic               mac_read_q;
    logic               mac_first_q;
    logic               mac_last_q;
    logic               mac_lane_q;
    logic               stream_read_q;
    logic [20:0]        stream_factor_q;
    logic [1:0]         stream_store_q;
    logic [3:0]         stream_index_q;

    always_ff @(posedge gclk) begin
        if (rst) begin
            mac_read_q    <= 1'b0;
            stream_read_q <= 1'b0;
        end else begin
            mac_read_q    <= mac_read;
            stream_read_q <= stream_read;
        end
    end

    always_ff @(posedge gclk) begin
        mac_first_q     <= (beat_index == 2'd0);
        mac_last_q      <= (beat_index == 2'd3);
        mac_lane_q      <= lane;
        stream_factor_q <= stream_factor;
        stream_store_q  <= stream_store;
        stream_index_q  <= stream_index;
    end

    logic               norm_valid;
    logic               norm_lane;
    logic               norm_negative;
    logic [22:0]        norm_x;
    logic [22:0]        norm_cr;
    logic [22:0]        norm_ci;

    msp_engine_mac mac (
        .gclk          (gclk),
        .rst           (rst),
        .mac_read      (mac_read_q),
        .mac_first     (mac_first_q),
        .mac_last      (mac_last_q),
        .mac_lane      (mac_lane_q),
        .element_a     (element_a),
        .element_b     (element_b),
        .stream_read   (stream_read_q),
        .stream_factor (stream_factor_q),
        .stream_store  (stream_store_q),
        .stream_index  (stream_index_q),
        .norm_valid    (norm_valid),
        .norm_lane     (norm_lane),
        .norm_negative (norm_negative),
        .norm_x        (norm_x),
        .norm_cr       (norm_cr),
        .norm_ci       (norm_ci),
        .res_valid     (res_valid),
        .res_store     (res_store),
        .res_index     (res_index),
        .res_data      (res_data)
    );

    // ------------------------------------------------------------------------
    // Scalar register writes
    // ------------------------------------------------------------------------

    logic [3:0] norm_base;

    assign norm_base = norm_lane ? 4'd5 : 4'd0;

    always_ff @(posedge gclk) begin
        for (int r = 0; r < 15; r++) begin
            if (result_valid && result_dest == 4'(r)) begin
                sreg[r] <= {1'b0, result};
            end else if (write_magnitude_0 && result_tag[19:16] == 4'(r)) begin
                sreg[r] <= rotated_x[0];
            end else if (write_magnitude_1 && result_tag[24:21] == 4'(r)) begin
                sreg[r] <= rotated_x[1];
            end else if (norm_valid && norm_base == 4'(r)) begin
                sreg[r] <= norm_x;
            end else if (norm_valid && norm_base + 4'd1 == 4'(r)) begin
                sreg[r] <= norm_cr;
            end else if (norm_valid && norm_base + 4'd2 == 4'(r)) begin
                sreg[r] <= norm_ci;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (running && op == OP_CMP && t == 2'd0) begin
            flag[0] <= (sreg[source_a] >= sreg[source_b]);
        end else if (norm_valid && !norm_lane) begin
            flag[0] <= norm_negative;
        end
        if (norm_valid && norm_lane) begin
            flag[1] <= norm_negative;
        end
    end

    assign scalar_op   = scalar_code;
    assign scalar_a    = sreg[source_a][21:0];
    assign scalar_b    = sreg[source_b][21:0];
    assign scalar_dest = destination;

    // ------------------------------------------------------------------------
    // Result stream
    // ------------------------------------------------------------------------
    // P (16 elements), W (16) and b (6), in store order.  The diagonal
    // magnitudes are in registers 1, 2, 6 and 7 at the end of the program.

    function automatic logic [5:0] stream_address(input logic [5:0] count);
        logic [5:0] w;
        w = count - 6'd16;
        if (count < 6'd16) begin
            return {2'd1, count[3:0]};
        end else if (count < 6'd32) begin
            return {2'd2, w[3:0]};
        end else begin
            case (count)
                6'd32:   return 6'd1;
                6'd33:   return 6'd2;
                6'd34:   return 6'd3;
                6'd35:   return 6'd6;
                6'd36:   return 6'd7;
                default: return 6'd11;
            endcase
        end
    endfunction

    logic [1:0] stream_row;

    assign stream_element = stream_address(stream_count);
    assign stream_row     = stream_element[3:2];

    always_comb begin
        if (stream_count < 6'd16) begin
            stream_factor = P_FACTOR;
            stream_store  = 2'd0;
            stream_index  = stream_count[3:0];
        end else if (stream_count < 6'd32) begin
            stream_factor = sreg[4'd10 + 4'(stream_row)][20:0];
            stream_store  = 2'd1;
            stream_index  = 4'(stream_count - 6'd16);
        end else begin
            stream_factor = sreg[4'd10 + 4'(stream_row)][20:0];
            stream_store  = 2'd2;
            stream_index  = 4'(stream_count - 6'd32);
        end
    end

    assign stream_read = (mode == STREAM);

    always_ff @(posedge gclk) begin
        if (mode == FINISH) begin
            stream_count <= 6'd0;
        end else if (stream_read) begin
            stream_count <= stream_count + 6'd1;
        end
    end

    logic skip_done;

    always_ff @(posedge gclk) begin
        if (rst) begin
            skip_done <= 1'b0;
        end else begin
            skip_done <= (mode == FINISH) && stream && degenerate;
        end
    end

    assign finished    = (mode == FINISH);
    assign degenerate  = (sreg[1] < THRESHOLD) || (sreg[2] < THRESHOLD) || (sreg[6] < THRESHOLD) || (sreg[7] < THRESHOLD);
    assign stream_done = skip_done || (res_valid && res_store == 2'd2 && res_index == 4'd5);

endmodule
