module shinyanga_ddp (clk,
    data_in,
    data_out,
    hclk,
    scan_en,
    sensor_clk,
    scan_in,
    scan_out,
    test_mode);
 input clk;
 input data_in;
 output data_out;
 input hclk;
 input scan_en;
 input sensor_clk;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire held_n;
 wire data_buffered;

 BUFx2_ASAP7_75t_R input_buffer (.A(data_in),
    .Y(data_buffered));
 SDFHx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(clk),
    .QN(held_n),
    .D(data_buffered),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R output_inverter (.A(held_n),
    .Y(data_out));
 BUFx2_ASAP7_75t_R scan_buffer (.A(held_n),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R tie_1 (.L(scan_out[1]));
 TIELOx1_ASAP7_75t_R tie_2 (.L(scan_out[2]));
 TIELOx1_ASAP7_75t_R tie_3 (.L(scan_out[3]));
 TIELOx1_ASAP7_75t_R tie_4 (.L(scan_out[4]));
 TIELOx1_ASAP7_75t_R tie_5 (.L(scan_out[5]));
 TIELOx1_ASAP7_75t_R tie_6 (.L(scan_out[6]));
 TIELOx1_ASAP7_75t_R tie_7 (.L(scan_out[7]));
endmodule
