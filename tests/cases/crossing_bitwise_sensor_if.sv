// Monitor interface with the controls synchronized bit by bit

module ddp_sensor_if (
  input  logic        sensor_clk,
  input  logic        sensor_rst_n,
  input  logic        hrst_n,
  input  logic        control_toggle,
  input  logic [2:0]  control_held,
  output logic        control_seen,
  output logic        monitor_enable,
  output logic [1:0]  monitor_average,
  input  logic [11:0] monitor_temperature,
  input  logic [11:0] monitor_voltage,
  input  logic        monitor_valid,
  output logic        reading_toggle,
  output logic [11:0] reading_temperature,
  output logic [11:0] reading_voltage
);

  // Retime the held bits each on their own, as release 2.0 did
  ddp_sync #(
    .WIDTH (3)
  ) u_sync_control (
    .clk   (sensor_clk),
    .rst_n (sensor_rst_n),
    .d     (control_held),
    .q     ({monitor_average, monitor_enable})
  );

  // Answer every toggle at once
  ddp_sync u_sync_toggle (
    .clk   (sensor_clk),
    .rst_n (sensor_rst_n),
    .d     (control_toggle),
    .q     (control_seen)
  );

  assign reading_toggle = 1'b0;
  assign reading_temperature = '0;
  assign reading_voltage = '0;

endmodule
