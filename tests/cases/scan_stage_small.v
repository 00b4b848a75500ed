// ----------------------------------------------------------------------------
// scan_stage_small.v
// Unstitched scan flip-flops for the stitching stage
// ----------------------------------------------------------------------------

module scan_stage_small (clk, enable, data_in, scan_en, scan_in, scan_out);
  input clk;
  input enable;
  input data_in;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gated_clock;
  wire q_0;
  wire q_1;
  wire q_2;
  wire q_3;
  wire q_4;
  wire q_5;
  wire q_6;
  wire q_7;
  wire q_8;
  wire q_9;
  wire q_10;
  wire q_11;
  wire q_12;
  wire q_13;
  wire q_14;
  wire q_15;

  ICGx1_ASAP7_75t_R \core.u_gate.u_cell  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_R \core.word[0]_reg  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(q_0), .QN(q_0));
  SDFHx1_ASAP7_75t_R \core.word[1]_reg  (.CLK(clk), .D(q_0), .SE(scan_en), .SI(q_1), .QN(q_1));
  SDFHx1_ASAP7_75t_R \core.word[2]_reg  (.CLK(clk), .D(q_1), .SE(scan_en), .SI(q_2), .QN(q_2));
  SDFHx1_ASAP7_75t_R \core.word[3]_reg  (.CLK(clk), .D(q_2), .SE(scan_en), .SI(q_3), .QN(q_3));
  SDFHx1_ASAP7_75t_R \core.word[4]_reg  (.CLK(clk), .D(q_3), .SE(scan_en), .SI(q_4), .QN(q_4));
  SDFHx1_ASAP7_75t_R \core.word[5]_reg  (.CLK(clk), .D(q_4), .SE(scan_en), .SI(q_5), .QN(q_5));
  SDFHx1_ASAP7_75t_R \core.word[6]_reg  (.CLK(clk), .D(q_5), .SE(scan_en), .SI(q_6), .QN(q_6));
  SDFHx1_ASAP7_75t_R \core.word[7]_reg  (.CLK(clk), .D(q_6), .SE(scan_en), .SI(q_7), .QN(q_7));
  SDFHx1_ASAP7_75t_R \core.word[8]_reg  (.CLK(clk), .D(q_7), .SE(scan_en), .SI(q_8), .QN(q_8));
  SDFHx1_ASAP7_75t_R \u_sync.first_stage_reg  (.CLK(clk), .D(q_8), .SE(scan_en), .SI(q_9), .QN(q_9));
  SDFHx1_ASAP7_75t_R \core.gated[0]_reg  (.CLK(gated_clock), .D(q_9), .SE(scan_en), .SI(q_10), .QN(q_10));
  SDFHx1_ASAP7_75t_R \core.gated[1]_reg  (.CLK(gated_clock), .D(q_10), .SE(scan_en), .SI(q_11), .QN(q_11));
  SDFHx1_ASAP7_75t_R \core.gated[2]_reg  (.CLK(gated_clock), .D(q_11), .SE(scan_en), .SI(q_12), .QN(q_12));
  SDFHx1_ASAP7_75t_R \core.gated[3]_reg  (.CLK(gated_clock), .D(q_12), .SE(scan_en), .SI(q_13), .QN(q_13));
  SDFHx1_ASAP7_75t_R \core.gated[4]_reg  (.CLK(gated_clock), .D(q_13), .SE(scan_en), .SI(q_14), .QN(q_14));
  SDFHx1_ASAP7_75t_R \core.gated[5]_reg  (.CLK(gated_clock), .D(q_14), .SE(scan_en), .SI(q_15), .QN(q_15));
  TIELOx1_ASAP7_75t_R scan_tie_0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R scan_tie_1 (.L(scan_out[1]));

endmodule
