module shinyanga_ddp (clk,
    data_out,
    ready,
    sensor_clk,
    data_in);
 input clk;
 output data_out;
 output ready;
 input sensor_clk;
 input [1:0] data_in;

 wire data_buffered;
 wire gated;
 wire held_n;
 wire sensor_valid;

 BUFx2_ASAP7_75t_R input_buffer (.A(data_in[0]),
    .Y(data_buffered));
 NAND2xp5_ASAP7_75t_R gate (.A(data_buffered),
    .B(data_in[1]),
    .Y(gated));
 DFFHQNx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(clk),
    .D(gated),
    .QN(held_n));
 INVx1_ASAP7_75t_R output_inverter (.A(held_n),
    .Y(data_out));
 TIEHIx1_ASAP7_75t_R ready_tie (.H(ready));
 thermal_monitor u_sensor (.clk(sensor_clk),
    .enable(held_n),
    .average({data_in[1],
    data_buffered}),
    .temperature(),
    .voltage(),
    .valid(sensor_valid));
endmodule
