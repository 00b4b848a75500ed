// ----------------------------------------------------------------------------
// scan_shift_small.v
// Three stitched scan chains in written-netlist form
// ----------------------------------------------------------------------------

module scan_small (apb_clk,
    clk,
    data_in,
    enable,
    scan_en,
    scan_in,
    scan_out);
 input apb_clk;
 input clk;
 input data_in;
 input enable;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire data_bar;
 wire gated_clock;
 wire scan_in_buffered_0;
 wire q_0_0;
 wire q_0_1;
 wire d_0_1;
 wire q_0_2;
 wire d_0_2;
 wire q_0_3;
 wire d_0_3;
 wire scan_in_buffered_1;
 wire q_1_0;
 wire q_1_1;
 wire d_1_1;
 wire q_1_2;
 wire d_1_2;
 wire q_1_3;
 wire d_1_3;
 wire q_1_4;
 wire d_1_4;
 wire scan_in_buffered_2;
 wire q_2_0;
 wire q_2_1;
 wire d_2_1;
 wire q_2_2;
 wire d_2_2;

 INVx1_ASAP7_75t_R data_inverter (.A(data_in),
    .Y(data_bar));
 ICGx1_ASAP7_75t_R \core.u_gate.u_cell  (.CLK(clk),
    .ENA(enable),
    .GCLK(gated_clock),
    .SE(scan_en));
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 SDFHx1_ASAP7_75t_R \core.head[0]_reg  (.CLK(clk),
    .D(data_bar),
    .QN(q_0_0),
    .SE(scan_en),
    .SI(scan_in_buffered_0));
 NAND2xp33_ASAP7_75t_R logic_0_1 (.A(q_0_0),
    .B(data_in),
    .Y(d_0_1));
 SDFHx1_ASAP7_75t_R \core.head[1]_reg  (.CLK(clk),
    .D(d_0_1),
    .QN(q_0_1),
    .SE(scan_en),
    .SI(q_0_0));
 NAND2xp33_ASAP7_75t_R logic_0_2 (.A(q_0_1),
    .B(data_in),
    .Y(d_0_2));
 SDFHx1_ASAP7_75t_R \core.head[2]_reg  (.CLK(clk),
    .D(d_0_2),
    .QN(q_0_2),
    .SE(scan_en),
    .SI(q_0_1));
 NAND2xp33_ASAP7_75t_R logic_0_3 (.A(q_0_2),
    .B(data_in),
    .Y(d_0_3));
 SDFHx1_ASAP7_75t_R \core.head[3]_reg  (.CLK(clk),
    .D(d_0_3),
    .QN(q_0_3),
    .SE(scan_en),
    .SI(q_0_2));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(q_0_3),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_buffered_1));
 SDFHx1_ASAP7_75t_R \core.entry[0]_reg  (.CLK(gated_clock),
    .D(data_bar),
    .QN(q_1_0),
    .SE(scan_en),
    .SI(scan_in_buffered_1));
 NAND2xp33_ASAP7_75t_R logic_1_1 (.A(q_1_0),
    .B(data_in),
    .Y(d_1_1));
 SDFHx1_ASAP7_75t_R \core.entry[1]_reg  (.CLK(gated_clock),
    .D(d_1_1),
    .QN(q_1_1),
    .SE(scan_en),
    .SI(q_1_0));
 NAND2xp33_ASAP7_75t_R logic_1_2 (.A(q_1_1),
    .B(data_in),
    .Y(d_1_2));
 SDFHx1_ASAP7_75t_R \core.entry[2]_reg  (.CLK(gated_clock),
    .D(d_1_2),
    .QN(q_1_2),
    .SE(scan_en),
    .SI(q_1_1));
 NAND2xp33_ASAP7_75t_R logic_1_3 (.A(q_1_2),
    .B(data_in),
    .Y(d_1_3));
 SDFHx1_ASAP7_75t_R \core.entry[3]_reg  (.CLK(gated_clock),
    .D(d_1_3),
    .QN(q_1_3),
    .SE(scan_en),
    .SI(q_1_2));
 NAND2xp33_ASAP7_75t_R logic_1_4 (.A(q_1_3),
    .B(data_in),
    .Y(d_1_4));
 SDFHx1_ASAP7_75t_R \core.entry[4]_reg  (.CLK(gated_clock),
    .D(d_1_4),
    .QN(q_1_4),
    .SE(scan_en),
    .SI(q_1_3));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(q_1_4),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L scan_in_buffer_2 (.A(scan_in[2]),
    .Y(scan_in_buffered_2));
 SDFHx1_ASAP7_75t_R \u_apb.state[0]_reg  (.CLK(apb_clk),
    .D(data_bar),
    .QN(q_2_0),
    .SE(scan_en),
    .SI(scan_in_buffered_2));
 NAND2xp33_ASAP7_75t_R logic_2_1 (.A(q_2_0),
    .B(data_in),
    .Y(d_2_1));
 SDFHx1_ASAP7_75t_R \u_apb.state[1]_reg  (.CLK(apb_clk),
    .D(d_2_1),
    .QN(q_2_1),
    .SE(scan_en),
    .SI(q_2_0));
 NAND2xp33_ASAP7_75t_R logic_2_2 (.A(q_2_1),
    .B(data_in),
    .Y(d_2_2));
 SDFHx1_ASAP7_75t_R \u_apb.u_ack_sync.data_out_reg  (.CLK(apb_clk),
    .D(d_2_2),
    .QN(q_2_2),
    .SE(scan_en),
    .SI(q_2_1));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(q_2_2),
    .Y(scan_out[2]));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
