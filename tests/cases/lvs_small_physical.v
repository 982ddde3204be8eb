module shinyanga_ddp (clk,
    data_out,
    ready,
    sensor_clk,
    VDD,
    VSS,
    data_in);
 input clk;
 output data_out;
 output ready;
 input sensor_clk;
 inout VDD;
 inout VSS;
 input [1:0] data_in;

 wire data_buffered;
 wire gated;
 wire held_n;
 wire sensor_valid;

 TAPCELL_ASAP7_75t_R tap_0 (.VDD(VDD), .VSS(VSS));
 TAPCELL_ASAP7_75t_R tap_1 (.VDD(VDD), .VSS(VSS));
 DECAPx2_ASAP7_75t_R decap_0 (.VDD(VDD), .VSS(VSS));
 FILLERxp5_ASAP7_75t_R filler_0 (.VDD(VDD), .VSS(VSS));
 BUFx2_ASAP7_75t_R input_buffer (.A(data_in[0]),
    .Y(data_buffered),
    .VDD(VDD),
    .VSS(VSS));
 NAND2xp5_ASAP7_75t_R gate (.A(data_buffered),
    .B(data_in[1]),
    .Y(gated),
    .VDD(VDD),
    .VSS(VSS));
 DFFHQNx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(clk),
    .D(gated),
    .QN(held_n),
    .VDD(VDD),
    .VSS(VSS));
 INVx1_ASAP7_75t_R output_inverter (.A(held_n),
    .Y(data_out),
    .VDD(VDD),
    .VSS(VSS));
 TIEHIx1_ASAP7_75t_R ready_tie (.H(ready),
    .VDD(VDD),
    .VSS(VSS));
 thermal_monitor u_sensor (.clk(sensor_clk),
    .enable(held_n),
    .average({data_in[1],
    data_buffered}),
    .temperature(),
    .voltage(),
    .valid(sensor_valid),
    .VDD(VDD),
    .VSS(VSS));
endmodule
