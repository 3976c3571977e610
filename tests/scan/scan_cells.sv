// ============================================================================
// scan_cells.sv          Scan flop models for netlist simulation
// ============================================================================

// SDFH stores the inverse of the selected input and drives it on QN
module SDFHx1_ASAP7_75t_L  (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx2_ASAP7_75t_L  (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx3_ASAP7_75t_L  (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx4_ASAP7_75t_L  (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx1_ASAP7_75t_SL (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx2_ASAP7_75t_SL (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx3_ASAP7_75t_SL (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx4_ASAP7_75t_SL (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx1_ASAP7_75t_R  (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx2_ASAP7_75t_R  (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx3_ASAP7_75t_R  (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx4_ASAP7_75t_R  (input logic CLK, D, SE, SI, output logic QN); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
