// ============================================================================
// msp_engine_scalar.sv   Shared square root and reciprocal pipeline
// ============================================================================

module msp_engine_scalar (
    input  logic        gclk,
    input  logic        rst,

    input  logic        issue_valid,
    input  logic [1:0]  issue_op,
    input  logic [21:0] issue_a,
    input  logic [21:0] issue_b,
    input  logic [3:0]  issue_dest,
    input  logic [1:0]  issue_context,

    output logic        result_valid,
    output logic [1:0]  result_context,
    output logic [3:0]  result_dest,
    output logic [21:0] result
);

    localparam logic [1:0] LEG   = 2'd2;
    localparam logic [1:0] RECIP = 2'd3;
    localparam int         STEPS = 22;

    // the first remainder of 2^32 / a, and the largest a that overflows 22 bits
    localparam logic [25:0] DIVIDEND_TOP = 26'd1024;

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------

    localparam int DEPTH = STEPS + 6;

    logic       valid     [DEPTH];
    logic [1:0] op        [DEPTH];
    logic [3:0] dest      [DEPTH];
    logic [1:0] requester [DEPTH];

    always_ff @(posedge gclk) begin
        if (rst) begin
            for (int stage = 0; stage < DEPTH; stage++) begin
                valid[stage] <= 1'b0;
            end
        end else begin
            valid[0] <= issue_valid;
            for (int stage = 1; stage < DEPTH; stage++) begin
                valid[stage] <= valid[stage-1];
            end
        end
    end

    always_ff @(posedge gclk) begin
        op[0]        <= issue_op;
        dest[0]      <= issue_dest;
        requester[0] <= issue_context;
        for (int stage = 1; stage < DEPTH; stage++) begin
            op[stage]        <= op[stage-1];
            dest[stage]      <= dest[stage-1];
            requester[stage] <= requester[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Operands and factors
    // ------------------------------------------------------------------------
    // The leg operation takes sqrt(|a - b| (a + b)) = sqrt(|a^2 - b^2|).

    logic [21:0] a;
    logic [21:0] b;
    logic [21:0] factor;
    logic [22:0] other;
    logic        saturate [1:5];

    always_ff @(posedge gclk) begin
        a <= issue_a;
        b <= issue_b;
    end

    always_ff @(posedge gclk) begin
        if (op[0] == LEG) begin
            factor <= (a > b) ? (a - b) : (b - a);
            other  <= {1'b0, a} + {1'b0, b};
        end else begin
            factor <= a;
            other  <= {1'b0, b};
        end
        saturate[1] <= (a <= DIVIDEND_TOP[21:0]);
        saturate[2] <= saturate[1];
        saturate[3] <= saturate[2];
        saturate[4] <= saturate[3];
        saturate[5] <= saturate[4];
    end

    // ------------------------------------------------------------------------
    // Product, four stages
    // ------------------------------------------------------------------------

    logic [23:0] other_wide;
    logic [24:0] piece   [8];
    logic [27:0] partial [4];
    logic [33:0] sum_low;
    logic [34:0] sum_high;
    logic [43:0] product;
    logic [21:0] divisor [2:5];

    assign other_wide = {1'b0, other};

    always_ff @(posedge gclk) begin
        for (int p = 0; p < 8; p++) begin
            piece[p] <= factor * other_wide[3*p +: 3];
        end
        divisor[2] <= factor;
        for (int p = 0; p < 4; p++) begin
            partial[p] <= {piece[2*p+1], 3'd0} + 28'(piece[2*p]);
        end
        divisor[3] <= divisor[2];
        sum_low    <= {partial[1], 6'd0} + 34'(partial[0]);
        sum_high   <= {1'b0, partial[3], 6'd0} + 35'(partial[2]);
        divisor[4] <= divisor[3];
        product    <= {sum_high[31:0], 12'd0} + 44'(sum_low);
        divisor[5] <= divisor[4];
    end

    // ------------------------------------------------------------------------
    // Digit recurrence, one result bit a stage
    // ------------------------------------------------------------------------
    // Square root: remainder takes the next two radicand bits, trial is
    // 4q + 1.  Reciprocal: 2^32 / a, remainder doubles, trial is a.  Stage k
    // keeps only the radicand bits it has still to use.

    for (genvar k = 0; k < STEPS; k++) begin : step
        localparam int LEFT  = 2 * (STEPS - k);
        localparam int WIDTH = (LEFT > 22) ? LEFT : 22;
        localparam int NEXT  = (LEFT - 2 > 22) ? LEFT - 2 : 22;

        logic [WIDTH-1:0] radicand_in;
        logic [25:0]      remainder_in;
        logic [k:0]       quotient_in_shifted;
        logic [25:0]      shifted;
        logic [25:0]      trial;
        logic             take;
        logic             sqrt_mode;
        logic [NEXT-1:0]  radicand_next;
        logic             saturated_in;

        logic [NEXT-1:0]  radicand;
        logic [25:0]      remainder;
        logic [k:0]       quotient;
        logic             saturated;

        assign sqrt_mode = (op[k+5] != RECIP);

        if (k == 0) begin : first
            assign radicand_in         = product;
            assign remainder_in        = sqrt_mode ? 26'd0 : DIVIDEND_TOP;
            assign quotient_in_shifted = 1'b0;
            assign trial               = sqrt_mode ? 26'd1 : {4'd0, divisor[5]};
            assign saturated_in        = saturate[5] && !sqrt_mode;
            assign radicand_next       = sqrt_mode ? radicand_in[NEXT-1:0] : {{(NEXT-22){1'b0}}, divisor[5]};
        end else begin : later
            assign radicand_in         = step[k-1].radicand;
            assign remainder_in        = step[k-1].remainder;
            assign quotient_in_shifted = {step[k-1].quotient, 1'b0};
            assign trial               = sqrt_mode ? 26'({step[k-1].quotient, 2'b01}) : {4'd0, radicand_in[21:0]};
            assign saturated_in        = step[k-1].saturated;
            assign radicand_next       = radicand_in[NEXT-1:0];
        end

        assign shifted = sqrt_mode ? {remainder_in[23:0], radicand_in[LEFT-1 -: 2]} : {remainder_in[24:0], 1'b0};
        assign take    = (shifted >= trial);

        always_ff @(posedge gclk) begin
            remainder <= take ? (shifted - trial) : shifted;
            quotient  <= quotient_in_shifted | (k + 1)'(take);
            radicand  <= radicand_next;
            saturated <= saturated_in;
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign result_valid   = valid[DEPTH-1];
    assign result_context = requester[DEPTH-1];
    assign result_dest    = dest[DEPTH-1];
    assign result         = step[STEPS-1].saturated ? 22'h3FFFFF : step[STEPS-1].quotient;

endmodule
