module shinyanga_ddp (clk,
    ft_in,
    rx_data,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input ft_in;
 input [1:0] rx_data;
 input scan_en;
 input scan_in;
 output scan_out;

 wire gated_clk;
 wire enable;
 wire rx_held;
 wire ft_held;
 wire ft_held_more;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire link2;
 wire link3;
 wire logic_out;
 wire logic_held;

 ICGx1_ASAP7_75t_R \u_placement.u_gate.u_icg  (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 INVx1_ASAP7_75t_R \u_placement._1_  (.A(q4),
    .Y(enable));
 HB1xp67_ASAP7_75t_R hold1 (.A(rx_data[0]),
    .Y(rx_held));
 SDFHx1_ASAP7_75t_R \u_align.beat[0]$_DFFE_PP_  (.CLK(clk),
    .D(rx_held),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q1));
 HB1xp67_ASAP7_75t_R hold2 (.A(q1),
    .Y(link2));
 SDFHx1_ASAP7_75t_R \u_placement.queued_line[0]$_DFF_P_  (.CLK(gated_clk),
    .D(rx_data[1]),
    .SE(scan_en),
    .SI(link2),
    .QN(q2));
 HB2xp67_ASAP7_75t_R hold3 (.A(q2),
    .Y(link3));
 SDFHx1_ASAP7_75t_R \u_placement.queued_line[1]$_DFF_P_  (.CLK(gated_clk),
    .D(q1),
    .SE(scan_en),
    .SI(link3),
    .QN(q3));
 AND2x2_ASAP7_75t_R \u_placement._2_  (.A(q2),
    .B(q3),
    .Y(logic_out));
 HB1xp67_ASAP7_75t_R hold4 (.A(logic_out),
    .Y(logic_held));
 SDFHx1_ASAP7_75t_R \u_placement.active_line[0]$_DFFE_PP_  (.CLK(clk),
    .D(logic_held),
    .SE(scan_en),
    .SI(q3),
    .QN(q4));
 HB3xp67_ASAP7_75t_R hold5 (.A(ft_in),
    .Y(ft_held));
 HB1xp67_ASAP7_75t_R hold6 (.A(ft_held),
    .Y(ft_held_more));
 SDFHx1_ASAP7_75t_R \u_tx_station_west.q[0]$_DFF_P_  (.CLK(clk),
    .D(ft_held_more),
    .SE(scan_en),
    .SI(q4),
    .QN(q5));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(q5),
    .Y(scan_out));
endmodule
