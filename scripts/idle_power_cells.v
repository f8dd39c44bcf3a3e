// ==========================================================================
// idle_power_cells.v : sequential cell models for gate-level activity
// ==========================================================================

// The kit's models of these cells take their inputs through delayed
// copies that only timing checks drive, and their tables are UDPs, so
// the activity run replaces them with these. The simulation build
// derives the LVT and SLVT names from these RVT ones.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D;
    input      SE;
    input      SI;
    input      CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D;
    input      SE;
    input      SI;
    input      CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D;
    input      SE;
    input      SI;
    input      CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input      D;
    input      RESETN;
    input      SETN;
    input      CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN) begin
            QN <= 1'b1;
        end else if (!SETN) begin
            QN <= 1'b0;
        end else begin
            QN <= ~D;
        end
    end
endmodule

// Latch open while the clock is low, so the enable settles before the
// rising edge that it lets through
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;
endmodule
