// Feedthrough test netlist

module shinyanga_ddp (clk,
    scan_en,
    scan_in,
    scan_out,
    ft_in,
    ft_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [3:0] ft_in;
  output [3:0] ft_out;

  wire scan_in_buffered_0;
  wire hold_0;
  wire middle_2;
  wire east_q_n_2;
  wire core_q;
  wire tie;
  wire west_q_n_0;
  wire west_q_n_1;
  wire west_q_n_2;
  wire west_q_n_3;

  TIELOx1_ASAP7_75t_R tie_low (.L(tie));
  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
  HB1xp67_ASAP7_75t_R hold_0 (.A(ft_in[0]),
    .Y(hold_0));

  // West station
  SDFHx1_ASAP7_75t_R \u_tx_station_west.held[0]$_DFF_P_  (.CLK(clk),
    .D(hold_0),
    .SE(scan_en),
    .SI(scan_in_buffered_0),
    .QN(west_q_n_0));
  SDFHx1_ASAP7_75t_R \u_tx_station_west.held[1]$_DFF_P_  (.CLK(clk),
    .D(ft_in[1]),
    .SE(scan_en),
    .SI(west_q_n_0),
    .QN(west_q_n_1));
  SDFHx1_ASAP7_75t_R \u_tx_station_west.held[2]$_DFF_P_  (.CLK(clk),
    .D(ft_in[2]),
    .SE(scan_en),
    .SI(west_q_n_1),
    .QN(west_q_n_2));
  SDFHx1_ASAP7_75t_R \u_tx_station_west.held[3]$_DFF_P_  (.CLK(clk),
    .D(ft_in[3]),
    .SE(scan_en),
    .SI(west_q_n_2),
    .QN(west_q_n_3));
  BUFx2_ASAP7_75t_R middle_buffer_2 (.A(west_q_n_2),
    .Y(middle_2));

  // East station
  SDFHx1_ASAP7_75t_R \u_tx_station_east.held[0]$_DFF_P_  (.CLK(clk),
    .D(west_q_n_0),
    .SE(scan_en),
    .SI(west_q_n_3),
    .QN(ft_out[0]));
  SDFHx1_ASAP7_75t_R \u_tx_station_east.held[1]$_DFF_P_  (.CLK(clk),
    .D(west_q_n_1),
    .SE(scan_en),
    .SI(ft_out[0]),
    .QN(ft_out[1]));
  SDFHx1_ASAP7_75t_R \u_tx_station_east.held[2]$_DFF_P_  (.CLK(clk),
    .D(middle_2),
    .SE(scan_en),
    .SI(ft_out[1]),
    .QN(east_q_n_2));
  SDFHx1_ASAP7_75t_R \u_tx_station_east.held[3]$_DFF_P_  (.CLK(clk),
    .D(west_q_n_3),
    .SE(scan_en),
    .SI(east_q_n_2),
    .QN(ft_out[3]));
  BUFx2_ASAP7_75t_R out_buffer_2 (.A(east_q_n_2),
    .Y(ft_out[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(ft_out[3]),
    .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_R \core.a_reg  (.CLK(clk),
    .D(tie),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(core_q));
  assign scan_out[1] = core_q;
endmodule
