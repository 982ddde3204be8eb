// Port net test netlist

module shinyanga_ddp (clk,
    rx_valid,
    rx_data,
    wr_valid,
    wr_data);
  input clk;
  input rx_valid;
  input [1:0] rx_data;
  output wr_valid;
  output [2:0] wr_data;

  wire rx_valid_in;
  wire \rx_data_in[0] ;
  wire \rx_data_in[1] ;
  wire valid_core;
  wire valid_out;
  wire merge;
  wire \wr_data_core[0] ;
  wire \wr_data_core[1] ;
  wire \wr_data_core[2] ;

  // Input buffers
  BUFx2_ASAP7_75t_R in_buffer_valid (.A(rx_valid),
    .Y(rx_valid_in));
  BUFx2_ASAP7_75t_R in_buffer_0 (.A(rx_data[0]),
    .Y(\rx_data_in[0] ));
  BUFx3_ASAP7_75t_L in_buffer_1 (.A(rx_data[1]),
    .Y(\rx_data_in[1] ));

  // Registers on clk
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk),
    .D(rx_valid_in),
    .QN(valid_core));
  DFFHQNx1_ASAP7_75t_R \held_reg[0]  (.CLK(clk),
    .D(\rx_data_in[0] ),
    .QN(\wr_data_core[0] ));
  DFFHQNx1_ASAP7_75t_R \held_reg[1]  (.CLK(clk),
    .D(\rx_data_in[1] ),
    .QN(\wr_data_core[1] ));
  DFFHQNx1_ASAP7_75t_R \held_reg[2]  (.CLK(clk),
    .D(merge),
    .QN(\wr_data_core[2] ));

  // Logic on the output buffers' input nets
  AO32x1_ASAP7_75t_R merge_gate (.A1(\wr_data_core[0] ),
    .A2(\wr_data_core[1] ),
    .A3(rx_valid_in),
    .B1(\wr_data_core[2] ),
    .B2(valid_core),
    .Y(merge));

  // Output buffers
  BUFx4_ASAP7_75t_R \out_buffer[0]  (.A(\wr_data_core[0] ),
    .Y(wr_data[0]));
  BUFx4_ASAP7_75t_R \out_buffer[1]  (.A(\wr_data_core[1] ),
    .Y(wr_data[1]));
  BUFx4_ASAP7_75t_R \out_buffer[2]  (.A(\wr_data_core[2] ),
    .Y(wr_data[2]));
  BUFx2_ASAP7_75t_R out_buffer_valid (.A(valid_core),
    .Y(valid_out));
  assign wr_valid = valid_out;
endmodule
