// Sixteen two-flop chains with three faults planted
module bpu (clk, rst_n, hclk, hresetn, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input hclk;
  input hresetn;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;

  // Chain 0
  wire chain0_q0;
  wire chain0_si1;
  wire chain0_clock1;
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .QN(chain0_q0), .SE(scan_en), .SI(scan_in[0]));
  BUFx2_ASAP7_75t_SL chain0_buffer (.A(chain0_q0), .Y(chain0_si1));
  ICGx2_ASAP7_75t_R chain0_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain0_clock1));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(chain0_clock1), .D(1'b0), .QN(scan_out[0]), .SE(scan_en), .SI(chain0_si1));

  // Chain 1
  wire chain1_q0;
  wire chain1_si1;
  wire chain1_clock1;
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .QN(chain1_q0), .SE(scan_en), .SI(scan_in[1]));
  BUFx2_ASAP7_75t_SL chain1_buffer (.A(chain1_q0), .Y(chain1_si1));
  ICGx2_ASAP7_75t_R chain1_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain1_clock1));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(chain1_clock1), .D(1'b0), .QN(scan_out[1]), .SE(scan_en), .SI(chain1_si1));

  // Chain 2
  wire chain2_q0;
  wire chain2_si1;
  wire chain2_clock1;
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .QN(chain2_q0), .SE(scan_en), .SI(scan_in[2]));
  BUFx2_ASAP7_75t_SL chain2_buffer (.A(chain2_q0), .Y(chain2_si1));
  ICGx2_ASAP7_75t_R chain2_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain2_clock1));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(chain2_clock1), .D(1'b0), .QN(scan_out[2]), .SE(scan_en), .SI(chain2_si1));

  // Chain 3
  wire chain3_q0;
  wire chain3_si1;
  wire chain3_clock1;
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .QN(chain3_q0), .SE(scan_en), .SI(scan_in[3]));
  BUFx2_ASAP7_75t_SL chain3_buffer (.A(chain3_q0), .Y(chain3_si1));
  ICGx2_ASAP7_75t_R chain3_gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(chain3_clock1));
  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(chain3_clock1), .D(1'b0), .QN(scan_out[3]), .SE(scan_en), .SI(chain3_si1));

  // Chain 4
  wire chain4_q0;
  wire chain4_si1;
  wire chain4_clock1;
  SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk), .D(1'b0), .QN(chain4_q0), .SE(scan_en), .SI(scan_in[4]));
  BUFx2_ASAP7_75t_SL chain4_buffer (.A(chain4_q0), .Y(chain4_si1));
  ICGx2_ASAP7_75t_R chain4_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain4_clock1));
  SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(chain4_clock1), .D(1'b0), .QN(scan_out[4]), .SE(scan_en), .SI(chain4_si1));

  // Chain 5
  wire chain5_q0;
  wire chain5_si1;
  wire chain5_clock1;
  SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk), .D(1'b0), .QN(chain5_q0), .SE(scan_en), .SI(scan_in[5]));
  BUFx2_ASAP7_75t_SL chain5_buffer (.A(chain5_q0), .Y(chain5_si1));
  ICGx2_ASAP7_75t_R chain5_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain5_clock1));
  SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(chain5_clock1), .D(1'b0), .QN(scan_out[5]), .SE(scan_en), .SI(chain5_si1));

  // Chain 6
  wire chain6_q0;
  wire chain6_si1;
  wire chain6_clock1;
  SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk), .D(1'b0), .QN(chain6_q0), .SE(scan_en), .SI(scan_in[6]));
  BUFx2_ASAP7_75t_SL chain6_buffer (.A(chain6_q0), .Y(chain6_si1));
  ICGx2_ASAP7_75t_R chain6_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain6_clock1));
  SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(chain6_clock1), .D(1'b0), .QN(scan_out[6]), .SE(scan_en), .SI(chain6_si1));

  // Chain 7
  wire chain7_q0;
  wire chain7_si1;
  wire chain7_clock1;
  SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clk), .D(1'b0), .QN(chain7_q0), .SE(scan_en), .SI(scan_in[7]));
  INVx1_ASAP7_75t_L chain7_inverter (.A(chain7_q0), .Y(chain7_si1));
  ICGx2_ASAP7_75t_R chain7_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain7_clock1));
  SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(chain7_clock1), .D(1'b0), .QN(scan_out[7]), .SE(scan_en), .SI(chain7_si1));

  // Chain 8
  wire chain8_q0;
  wire chain8_si1;
  wire chain8_clock1;
  SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(clk), .D(1'b0), .QN(chain8_q0), .SE(scan_en), .SI(scan_in[8]));
  BUFx2_ASAP7_75t_SL chain8_buffer (.A(chain8_q0), .Y(chain8_si1));
  ICGx2_ASAP7_75t_R chain8_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain8_clock1));
  SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(chain8_clock1), .D(1'b0), .QN(scan_out[8]), .SE(scan_en), .SI(chain8_si1));

  // Chain 9
  wire chain9_q0;
  wire chain9_si1;
  wire chain9_clock1;
  SDFHx1_ASAP7_75t_R chain9_flop0 (.CLK(clk), .D(1'b0), .QN(chain9_q0), .SE(scan_en), .SI(scan_in[9]));
  BUFx2_ASAP7_75t_SL chain9_buffer (.A(chain9_q0), .Y(chain9_si1));
  ICGx2_ASAP7_75t_R chain9_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain9_clock1));
  SDFHx1_ASAP7_75t_R chain9_flop1 (.CLK(chain9_clock1), .D(1'b0), .QN(), .SE(scan_en), .SI(chain9_si1));
  BUFx2_ASAP7_75t_R chain9_out (.A(chain9_q0), .Y(scan_out[9]));

  // Chain 10
  wire chain10_q0;
  wire chain10_si1;
  wire chain10_clock1;
  SDFHx1_ASAP7_75t_R chain10_flop0 (.CLK(clk), .D(1'b0), .QN(chain10_q0), .SE(scan_en), .SI(scan_in[10]));
  BUFx2_ASAP7_75t_SL chain10_buffer (.A(chain10_q0), .Y(chain10_si1));
  ICGx2_ASAP7_75t_R chain10_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain10_clock1));
  SDFHx1_ASAP7_75t_R chain10_flop1 (.CLK(chain10_clock1), .D(1'b0), .QN(scan_out[10]), .SE(scan_en), .SI(chain10_si1));

  // Chain 11
  wire chain11_q0;
  wire chain11_si1;
  wire chain11_clock1;
  SDFHx1_ASAP7_75t_R chain11_flop0 (.CLK(clk), .D(1'b0), .QN(chain11_q0), .SE(scan_en), .SI(scan_in[11]));
  BUFx2_ASAP7_75t_SL chain11_buffer (.A(chain11_q0), .Y(chain11_si1));
  ICGx2_ASAP7_75t_R chain11_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain11_clock1));
  SDFHx1_ASAP7_75t_R chain11_flop1 (.CLK(chain11_clock1), .D(1'b0), .QN(scan_out[11]), .SE(scan_en), .SI(chain11_si1));

  // Chain 12
  wire chain12_q0;
  wire chain12_si1;
  wire chain12_clock1;
  SDFHx1_ASAP7_75t_R chain12_flop0 (.CLK(clk), .D(1'b0), .QN(chain12_q0), .SE(scan_en), .SI(scan_in[12]));
  BUFx2_ASAP7_75t_SL chain12_buffer (.A(chain12_q0), .Y(chain12_si1));
  ICGx2_ASAP7_75t_R chain12_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain12_clock1));
  SDFHx1_ASAP7_75t_R chain12_flop1 (.CLK(chain12_clock1), .D(1'b0), .QN(scan_out[12]), .SE(scan_en), .SI(chain12_si1));

  // Chain 13
  wire chain13_q0;
  wire chain13_si1;
  wire chain13_clock1;
  SDFHx1_ASAP7_75t_R chain13_flop0 (.CLK(clk), .D(1'b0), .QN(chain13_q0), .SE(scan_en), .SI(scan_in[13]));
  BUFx2_ASAP7_75t_SL chain13_buffer (.A(chain13_q0), .Y(chain13_si1));
  ICGx2_ASAP7_75t_R chain13_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain13_clock1));
  SDFHx1_ASAP7_75t_R chain13_flop1 (.CLK(chain13_clock1), .D(1'b0), .QN(scan_out[13]), .SE(scan_en), .SI(chain13_si1));

  // Chain 14
  wire chain14_q0;
  wire chain14_si1;
  wire chain14_clock1;
  SDFHx1_ASAP7_75t_R chain14_flop0 (.CLK(clk), .D(1'b0), .QN(chain14_q0), .SE(scan_en), .SI(scan_in[14]));
  BUFx2_ASAP7_75t_SL chain14_buffer (.A(chain14_q0), .Y(chain14_si1));
  ICGx2_ASAP7_75t_R chain14_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(chain14_clock1));
  SDFHx1_ASAP7_75t_R chain14_flop1 (.CLK(chain14_clock1), .D(1'b0), .QN(scan_out[14]), .SE(scan_en), .SI(chain14_si1));

  // Chain 15
  wire chain15_q0;
  wire chain15_si1;
  wire chain15_clock1;
  SDFHx1_ASAP7_75t_R chain15_flop0 (.CLK(hclk), .D(1'b0), .QN(chain15_q0), .SE(scan_en), .SI(scan_in[15]));
  BUFx2_ASAP7_75t_SL chain15_buffer (.A(chain15_q0), .Y(chain15_si1));
  ICGx2_ASAP7_75t_R chain15_gate (.CLK(hclk), .ENA(1'b0), .SE(scan_en), .GCLK(chain15_clock1));
  SDFHx1_ASAP7_75t_R chain15_flop1 (.CLK(chain15_clock1), .D(1'b0), .QN(scan_out[15]), .SE(scan_en), .SI(chain15_si1));

endmodule
