// ============================================================================
// cells_xcheck.v       Four-state flop models for the reset run
// ============================================================================

// A clock change that may or may not be a rising edge (0 to X, X to 1) makes
// the output unknown unless it already equals the next state. Treating such a
// change as an edge would let a unit behind an unknown gate enable take its
// reset value and hide the fault.

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input      D, CLK;

    reg previous;

    always @(CLK) begin
        if (previous === 1'b0 && CLK === 1'b1) begin
            QN <= ~D;
        end else if (previous !== 1'b1 && CLK !== 1'b0 && previous !== CLK && QN !== ~D) begin
            QN <= 1'bx;
        end
        previous = CLK;
    end

endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input      D, CLK;

    reg previous;

    always @(CLK) begin
        if (previous === 1'b0 && CLK === 1'b1) begin
            QN <= ~D;
        end else if (previous !== 1'b1 && CLK !== 1'b0 && previous !== CLK && QN !== ~D) begin
            QN <= 1'bx;
        end
        previous = CLK;
    end

endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input      D, CLK;

    reg previous;

    always @(CLK) begin
        if (previous === 1'b0 && CLK === 1'b1) begin
            QN <= ~D;
        end else if (previous !== 1'b1 && CLK !== 1'b0 && previous !== CLK && QN !== ~D) begin
            QN <= 1'bx;
        end
        previous = CLK;
    end

endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    reg previous;

    always @(CLK) begin
        if (previous === 1'b0 && CLK === 1'b1) begin
            QN <= ~(SE ? SI : D);
        end else if (previous !== 1'b1 && CLK !== 1'b0 && previous !== CLK && QN !== ~(SE ? SI : D)) begin
            QN <= 1'bx;
        end
        previous = CLK;
    end

endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    reg previous;

    always @(CLK) begin
        if (previous === 1'b0 && CLK === 1'b1) begin
            QN <= ~(SE ? SI : D);
        end else if (previous !== 1'b1 && CLK !== 1'b0 && previous !== CLK && QN !== ~(SE ? SI : D)) begin
            QN <= 1'bx;
        end
        previous = CLK;
    end

endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    reg previous;

    always @(CLK) begin
        if (previous === 1'b0 && CLK === 1'b1) begin
            QN <= ~(SE ? SI : D);
        end else if (previous !== 1'b1 && CLK !== 1'b0 && previous !== CLK && QN !== ~(SE ? SI : D)) begin
            QN <= 1'bx;
        end
        previous = CLK;
    end

endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    reg previous;

    always @(CLK) begin
        if (previous === 1'b0 && CLK === 1'b1) begin
            QN <= ~(SE ? SI : D);
        end else if (previous !== 1'b1 && CLK !== 1'b0 && previous !== CLK && QN !== ~(SE ? SI : D)) begin
            QN <= 1'bx;
        end
        previous = CLK;
    end

endmodule
