// Thermal monitor interface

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

  logic ahb_active;
  logic crossing_open;
  logic fabric_reset_seen;
  logic primed;
  logic control_synced;

  // Retime the fabric reset
  ddp_sync u_sync_ahb_reset (
    .clk   (sensor_clk),
    .rst_n (1'b1),
    .d     (hrst_n),
    .q     (ahb_active)
  );

  assign crossing_open = sensor_rst_n & ahb_active;

  // Take the monitor controls on each toggle of the fabric side
  ddp_sync u_sync_control (
    .clk   (sensor_clk),
    .rst_n (1'b1),
    .d     (control_toggle),
    .q     (control_synced)
  );

  // Take the held bits on every change of the toggle, a change made before
  // this side left reset included, because after hresetn the fabric side
  // leaves reset first and may send at once. Every reset lasts long enough
  // for the cleared toggle to arrive here before this side leaves reset, so
  // no change from before the reset is taken.
  always_ff @(posedge sensor_clk) begin
    if (!crossing_open) begin
      control_seen <= 1'b0;
      monitor_enable <= 1'b0;
      monitor_average <= '0;
    end else if (control_synced != control_seen) begin
      control_seen <= control_synced;
      {monitor_average, monitor_enable} <= control_held;
    end
  end

  // Note a fabric reset met during the sensor reset
  always_ff @(posedge sensor_clk) begin
    fabric_reset_seen <= !ahb_active || (!sensor_rst_n && fabric_reset_seen);
  end

  // Drop the first reading after a sensor reset alone. A fabric reset at any
  // time during the sensor reset clears SENSOR as well, so the first reading
  // is kept then, even when the fabric reset ends first.
  always_ff @(posedge sensor_clk) begin
    if (!ahb_active)
      primed <= 1'b1;
    else if (!sensor_rst_n && !fabric_reset_seen)
      primed <= 1'b0;
    else if (monitor_valid)
      primed <= 1'b1;
  end

  // Hold each reading and flip the toggle
  always_ff @(posedge sensor_clk) begin
    if (!crossing_open) begin
      reading_toggle <= 1'b0;
      reading_temperature <= '0;
      reading_voltage <= '0;
    end else if (monitor_valid && primed) begin
      reading_toggle <= ~reading_toggle;
      reading_temperature <= monitor_temperature;
      reading_voltage <= monitor_voltage;
    end
  end

endmodule
