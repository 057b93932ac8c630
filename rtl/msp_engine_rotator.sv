// ============================================================================
// msp_engine_rotator.sv  Two-lane CORDIC Givens rotator
// ============================================================================

module msp_engine_rotator #(
    parameter int TAG = 32
) (
    input  logic                     gclk,
    input  logic                     rst,

    input  logic [1:0]               issue_valid,
    input  logic [1:0]               issue_vector,
    input  logic [1:0][1:0]          issue_angle,
    input  logic [1:0][22:0]         issue_x,
    input  logic [1:0][22:0]         issue_y,
    input  logic [TAG-1:0]           issue_tag,

    output logic [1:0]               result_valid,
    output logic [1:0][22:0]         result_x,
    output logic [1:0][22:0]         result_y,
    output logic [TAG-1:0]           result_tag
);

    localparam int ITERATIONS = 14;
    localparam int LAST       = ITERATIONS + 3;

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------
    // Stage 0 holds the operands, stage 1 the quadrant turn, stages 2 to 15
    // the micro-rotations and stages 16 and 17 the gain compensation.

    logic signed [22:0] x        [2][LAST+1];
    logic signed [22:0] y        [2][LAST+1];
    logic signed [22:0] x_keep   [2];
    logic signed [22:0] y_keep   [2];
    logic               valid    [2][LAST+1];
    logic               vector   [2][LAST-1];
    logic [1:0]         angle    [2][LAST-1];
    logic [TAG-1:0]     tag      [LAST+1];

    // angle registers: quadrant turn and micro-rotation directions
    logic [1:0]            quadrant  [4];
    logic [ITERATIONS-1:0] direction [4];

    // ------------------------------------------------------------------------
    // Operands and tags
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        for (int lane = 0; lane < 2; lane++) begin
            x[lane][0]      <= issue_x[lane];
            y[lane][0]      <= issue_y[lane];
            vector[lane][0] <= issue_vector[lane];
            angle[lane][0]  <= issue_angle[lane];
        end
        tag[0] <= issue_tag;
        for (int stage = 1; stage <= LAST; stage++) begin
            tag[stage] <= tag[stage-1];
        end
    end

    always_ff @(posedge gclk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (rst) begin
                for (int stage = 0; stage <= LAST; stage++) begin
                    valid[lane][stage] <= 1'b0;
                end
            end else begin
                valid[lane][0] <= issue_valid[lane];
                for (int stage = 1; stage <= LAST; stage++) begin
                    valid[lane][stage] <= valid[lane][stage-1];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Quadrant turn
    // ------------------------------------------------------------------------
    // A vector with x < 0 is first turned by -90 degrees (y >= 0) or +90
    // degrees, so the micro-rotations never need more than 90 degrees.

    logic [1:0]         turn       [2];
    logic signed [22:0] turned_x   [2];
    logic signed [22:0] turned_y   [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            if (vector[lane][0]) begin
                turn[lane] = x[lane][0][22] ? (y[lane][0][22] ? 2'd2 : 2'd1) : 2'd0;
            end else begin
                turn[lane] = quadrant[angle[lane][0]];
            end
            case (turn[lane])
                2'd1: begin
                    turned_x[lane] = y[lane][0];
                    turned_y[lane] = -x[lane][0];
                end
                2'd2: begin
                    turned_x[lane] = -y[lane][0];
                    turned_y[lane] = x[lane][0];
                end
                default: begin
                    turned_x[lane] = x[lane][0];
                    turned_y[lane] = y[lane][0];
                end
            endcase
        end
    end

    always_ff @(posedge gclk) begin
        for (int lane = 0; lane < 2; lane++) begin
            x[lane][1]      <= turned_x[lane];
            y[lane][1]      <= turned_y[lane];
            vector[lane][1] <= vector[lane][0];
            angle[lane][1]  <= angle[lane][0];
        end
    end

    // ------------------------------------------------------------------------
    // Micro-rotations
    // ------------------------------------------------------------------------
    // Direction 1 turns clockwise.  A vectoring operation writes each
    // direction into its angle register as it passes the stage, so a rotation
    // issued one cycle later already reads the new angle.

    logic               clockwise [2][ITERATIONS];
    logic signed [22:0] next_x    [2][ITERATIONS];
    logic signed [22:0] next_y    [2][ITERATIONS];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int i = 0; i < ITERATIONS; i++) begin
                if (vector[lane][i+1]) begin
                    clockwise[lane][i] = ~y[lane][i+1][22];
                end else begin
                    clockwise[lane][i] = direction[angle[lane][i+1]][i];
                end
                if (clockwise[lane][i]) begin
                    next_x[lane][i] = x[lane][i+1] + (y[lane][i+1] >>> i);
                    next_y[lane][i] = y[lane][i+1] - (x[lane][i+1] >>> i);
                end else begin
                    next_x[lane][i] = x[lane][i+1] - (y[lane][i+1] >>> i);
                    next_y[lane][i] = y[lane][i+1] + (x[lane][i+1] >>> i);
                end
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int i = 0; i < ITERATIONS; i++) begin
                x[lane][i+2] <= next_x[lane][i];
                y[lane][i+2] <= next_y[lane][i];
            end
            for (int i = 0; i < ITERATIONS - 1; i++) begin
                vector[lane][i+2] <= vector[lane][i+1];
                angle[lane][i+2]  <= angle[lane][i+1];
            end
        end
    end

    // angle register writes, lane 1 wins a clash
    always_ff @(posedge gclk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (valid[lane][0] && vector[lane][0]) begin
                quadrant[angle[lane][0]] <= turn[lane];
            end
            for (int i = 0; i < ITERATIONS; i++) begin
                if (valid[lane][i+1] && vector[lane][i+1]) begin
                    direction[angle[lane][i+1]][i] <= clockwise[lane][i];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gain compensation
    // ------------------------------------------------------------------------
    // 1/K for 14 micro-rotations is 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-12 + 2^-14
    // + 2^-16 (error 1.8e-6), summed over two stages.

    localparam int FIRST = ITERATIONS + 1;

    always_ff @(posedge gclk) begin
        for (int lane = 0; lane < 2; lane++) begin
            x[lane][LAST-1] <= (x[lane][FIRST] >>> 1) + (x[lane][FIRST] >>> 3) - (x[lane][FIRST] >>> 6) - (x[lane][FIRST] >>> 9);
            y[lane][LAST-1] <= (y[lane][FIRST] >>> 1) + (y[lane][FIRST] >>> 3) - (y[lane][FIRST] >>> 6) - (y[lane][FIRST] >>> 9);
            x_keep[lane]    <= x[lane][FIRST];
            y_keep[lane]    <= y[lane][FIRST];
            x[lane][LAST]   <= x[lane][LAST-1] - (x_keep[lane] >>> 12) + (x_keep[lane] >>> 14) + (x_keep[lane] >>> 16);
            y[lane][LAST]   <= y[lane][LAST-1] - (y_keep[lane] >>> 12) + (y_keep[lane] >>> 14) + (y_keep[lane] >>> 16);
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            result_valid[lane] = valid[lane][LAST];
            result_x[lane]     = x[lane][LAST];
            result_y[lane]     = y[lane][LAST];
        end
    end

    assign result_tag = tag[LAST];

endmodule
