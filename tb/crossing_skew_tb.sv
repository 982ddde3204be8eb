// Monitor control crossing testbench

package crossing_skew_pkg;

  // CONTROL bits 2:0 in the order written, from the reset value on
  bit [2:0]    written[$] = '{3'd0};
  int          position = 0;
  bit          watching = 1'b0;
  bit          failed = 1'b0;
  logic [2:0]  last_seen;
  longint      samples = 0;
  longint      changes = 0;
  longint      late_bits = 0;
  longint      edges_with_change = 0;

  // Take a value at the monitor pins; it must be the one seen last or one written after it
  function automatic string take(logic [2:0] value);
    string problem;
    problem = "";
    if (!watching) return problem;
    samples++;
    if ($isunknown(value)) problem = $sformatf("monitor pins read %b", value);
    else if (value !== last_seen) begin
      int found;
      found = -1;
      for (int i = position; i < written.size(); i++)
        if (written[i] == value) begin
          found = i;
          break;
        end
      if (found < 0) begin
        problem = $sformatf("monitor sees average %0d enable %0d (CONTROL bits 2:0 = 0x%0h), which was not written after 0x%0h; written so far:",
                            value[2:1], value[0], value, written[position]);
        foreach (written[i]) problem = {problem, $sformatf(" 0x%0h", written[i])};
      end else begin
        position = found;
        changes++;
      end
    end
    last_seen = value;
    return problem;
  endfunction

endpackage

// Let each bit of a synchronizer's first flop take a changed input one cycle late, at random
module crossing_skew #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] capture
);

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] held;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && d !== previous) crossing_skew_pkg::edges_with_change++;
    previous <= d;
  end

  // Force the old value from this edge to the next falling edge. A released
  // variable keeps the forced value until the next edge writes it.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    always @(posedge clk) begin
      if (rst_n === 1'b1 && d[i] !== previous[i] && $urandom_range(1) == 1) begin
        held[i] = capture[i];
        force ddp_sync.capture[i] = held[i];
        crossing_skew_pkg::late_bits++;
        @(negedge clk);
        release ddp_sync.capture[i];
      end
    end
  end

endmodule

bind ddp_sync crossing_skew #(.WIDTH(WIDTH)) u_crossing_skew (.clk(clk), .rst_n(rst_n), .d(d), .capture(capture));

// Watch the monitor's enable and averaging pins on every monitor clock
module crossing_watch (
  input logic       clk,
  input logic       enable,
  input logic [1:0] average
);

  always @(negedge clk) begin
    string problem;
    problem = crossing_skew_pkg::take({average, enable});
    if (problem != "") begin
      crossing_skew_pkg::failed = 1'b1;
      $error("%s at %0t ps", problem, $time);
      $display("CROSSING FAIL");
      $finish;
    end
  end

endmodule

bind thermal_monitor crossing_watch u_crossing_watch (.clk(clk), .enable(enable), .average(average));

module crossing_skew_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks, resets and test pins
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         sensor_clk = 1'b0;
  logic         sensor_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Receive and receive-post, idle
  logic         rx_valid = 1'b0;
  wire          rx_ready;
  logic [255:0] rx_data = '0;
  logic [9:0]   rx_stream = '0;
  logic         rx_first = 1'b0;
  logic         rx_last = 1'b0;
  logic [4:0]   rx_offset = '0;
  logic [5:0]   rx_bytes = '0;
  logic [15:0]  rx_length = '0;
  logic         post_valid = 1'b0;
  wire          post_ready;
  logic [9:0]   post_index = '0;
  logic [127:0] post_data = '0;

  // Placement and completion
  wire          wr_valid;
  logic         wr_ready = 1'b1;
  wire  [63:0]  wr_addr;
  wire  [255:0] wr_data;
  wire  [31:0]  wr_strb;
  wire          cpl_valid;
  logic         cpl_ready = 1'b1;
  wire  [127:0] cpl_data;

  // Feedthrough
  logic [543:0] ft_in = '0;
  wire  [543:0] ft_out;

  // AHB-Lite, with this slave alone on the bus
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;

  assign hready = hreadyout;

  shinyanga_ddp dut (.*);

  // Core and fabric clocks at their periods
  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Monitor clock of 20 ns, each half period moved by up to 0.4 ns, so that
  // its edges drift over every phase of hclk
  initial begin
    #(0.001 * $urandom_range(19999));
    forever #(10.0 + 0.001 * ($urandom_range(800) - 400.0)) sensor_clk = ~sensor_clk;
  end

  localparam bit [11:0] ADDRESS_CONTROL = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS  = 12'h008;
  localparam bit [11:0] ADDRESS_SENSOR  = 12'h040;
  localparam real SETTLE_NS = 200.0;

  int writes = 0;
  int reset_writes = 0;

  task automatic finish_fail(string reason);
    $error("%s", reason);
    $display("CROSSING FAIL");
    $finish;
  endtask

  // Present an address phase now, to be taken at the next hclk edge, and
  // finish the transfer
  task automatic transfer_now(bit write, bit [11:0] address, bit [31:0] value, output bit [31:0] data);
    hsel = 1'b1;
    haddr = {20'd0, address};
    htrans = 2'b10;
    hwrite = write;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    data = hrdata;
    if (hresp !== 1'b0) finish_fail($sformatf("transfer to %h ended with hresp %b", address, hresp));
    #0.1;
    hwdata = $urandom;
  endtask

  // Write CONTROL; bits 2:0 count as written when the data phase ends
  task automatic control_word_now(bit [31:0] value);
    bit [31:0] data;
    transfer_now(1'b1, ADDRESS_CONTROL, value, data);
    crossing_skew_pkg::written.push_back(value[2:0]);
    writes++;
  endtask

  task automatic control_write(bit [2:0] value);
    @(posedge hclk);
    #0.1;
    control_word_now({29'd0, value});
  endtask

  task automatic register_read(bit [11:0] address, output bit [31:0] data);
    @(posedge hclk);
    #0.1;
    transfer_now(1'b0, address, 32'd0, data);
  endtask

  // Wait for the crossing to settle, then the monitor must see the last value written
  task automatic settle(string what);
    #(SETTLE_NS);
    if (crossing_skew_pkg::failed) finish_fail($sformatf("%s: a value that software never wrote reached the monitor", what));
    if (crossing_skew_pkg::last_seen !== crossing_skew_pkg::written[$])
      finish_fail($sformatf("%s: monitor sees 0x%0h %0.0f ns after CONTROL bits 2:0 were written 0x%0h", what,
                            crossing_skew_pkg::last_seen, SETTLE_NS, crossing_skew_pkg::written[$]));
  endtask

  task automatic report(string what);
    $display("%s: %0d writes, %0d monitor samples, %0d changes seen, %0d synchronizer bits taken late at %0d changing edges",
             what, writes, crossing_skew_pkg::samples, crossing_skew_pkg::changes, crossing_skew_pkg::late_bits,
             crossing_skew_pkg::edges_with_change);
  endtask

  // Stop a run that hangs
  initial begin
    #400us;
    finish_fail("no verdict after 400 us");
  end

  bit [31:0] sensor_shown = '0;

  // Release hresetn or sensor_rst_n alone, or both with hresetn last, and
  // write CONTROL with its address phase at the given hclk edge after the
  // release. The monitor pins must show the value within eight sensor_clk
  // cycles, a reading must come one reading period later, and SENSOR and
  // STATUS bit 2 must then show it. The threshold lies between the old and
  // the new temperature, so that STATUS bit 2 changes with the reading.
  task automatic reset_then_control(string which, int edge_number);
    bit fabric;
    bit [31:0] control;
    bit [31:0] expected;
    bit [31:0] value;
    bit [11:0] temperature;
    bit [11:0] threshold;
    bit old_over;
    bit new_over;
    int unsigned readings;
    int waited;
    real length;
    string what;

    fabric = which != "sensor_rst_n";
    if (fabric) sensor_shown = '0;
    if (sensor_shown[31] && sensor_shown[11:0] >= 12'h800) begin
      temperature = 12'($urandom_range(12'h7fe));
      threshold = 12'($urandom_range(sensor_shown[11:0], temperature + 1));
    end else begin
      temperature = 12'($urandom_range(12'hfff, 12'h800));
      threshold = 12'($urandom_range(temperature, sensor_shown[31] ? sensor_shown[11:0] + 1 : 1));
    end
    control = {16'd0, threshold, 4'b0001};
    expected = {1'b1, 3'd0, 12'($urandom), 4'd0, temperature};
    old_over = sensor_shown[31] && sensor_shown[11:0] >= threshold;
    new_over = 1'b1 && temperature >= threshold;
    what = $sformatf("CONTROL 0x%h written at hclk edge %0d after %s", control, edge_number,
                     which == "both" ? "both resets, hresetn last," : which);

    // Monitor off before a sensor reset alone, which keeps CONTROL
    if (!fabric) control_write(3'h0);

    // Reset, the sensor reset released first when both are pulsed. The
    // codes change once the reset has stopped the monitor, 100 ns in.
    @(negedge hclk);
    crossing_skew_pkg::watching = 1'b0;
    if (fabric) hresetn = 1'b0;
    if (which != "hresetn") sensor_rst_n = 1'b0;
    length = 1.0 * $urandom_range(160, 120);
    #100.0;
    thermal_monitor_stimulus::temperature_code = fabric ? expected[11:0] : 12'($urandom);
    thermal_monitor_stimulus::voltage_code = fabric ? expected[27:16] : 12'($urandom);
    #(length - 100.0);
    if (which == "both") begin
      @(negedge sensor_clk);
      sensor_rst_n = 1'b1;
      repeat ($urandom_range(3, 1)) @(negedge sensor_clk);
    end
    @(negedge hclk);
    if (fabric) hresetn = 1'b1;
    else sensor_rst_n = 1'b1;
    crossing_skew_pkg::written = '{3'd0};
    crossing_skew_pkg::position = 0;
    crossing_skew_pkg::last_seen = 3'd0;
    crossing_skew_pkg::watching = 1'b1;
    readings = thermal_monitor_stimulus::readings;

    // Address phase at the edge asked for, the first edge after the release being 1
    if (edge_number > 1) begin
      repeat (edge_number - 1) @(posedge hclk);
      #0.1;
    end
    control_word_now(control);
    reset_writes++;

    // The old reading stands until the new one
    register_read(ADDRESS_SENSOR, value);
    if (value !== sensor_shown) finish_fail($sformatf("%s: SENSOR reads %h before the reading, expected %h", what, value, sensor_shown));
    register_read(ADDRESS_STATUS, value);
    if (value[2] !== old_over) finish_fail($sformatf("%s: STATUS bit 2 reads %b before the reading", what, value[2]));

    // Eight sensor cycles to take the value, then a reading period of sixteen
    repeat (8) @(posedge sensor_clk);
    @(negedge sensor_clk);
    if (crossing_skew_pkg::last_seen !== control[2:0])
      finish_fail($sformatf("%s: monitor sees 0x%0h eight sensor_clk cycles later", what, crossing_skew_pkg::last_seen));
    waited = 0;
    while (thermal_monitor_stimulus::readings == readings) begin
      @(negedge sensor_clk);
      waited++;
      if (waited > 16) finish_fail($sformatf("%s: no reading within 24 sensor_clk cycles", what));
    end

    // The first reading after a sensor reset alone is ignored
    if (!fabric) begin
      thermal_monitor_stimulus::temperature_code = expected[11:0];
      thermal_monitor_stimulus::voltage_code = expected[27:16];
      readings = thermal_monitor_stimulus::readings;
      while (thermal_monitor_stimulus::readings == readings) @(negedge sensor_clk);
    end
    waited = 0;
    do begin
      register_read(ADDRESS_SENSOR, value);
      waited++;
      if (waited > 40) finish_fail($sformatf("%s: SENSOR reads %h after the reading, expected %h", what, value, expected));
    end while (value !== expected);
    register_read(ADDRESS_STATUS, value);
    if (value[2] !== new_over) finish_fail($sformatf("%s: STATUS bit 2 reads %b after the reading", what, value[2]));
    sensor_shown = expected;
  endtask

  initial begin
    int count;
    string resets[3];
    resets = '{"hresetn", "sensor_rst_n", "both"};
    $display("Crossing run: CONTROL bits 2:0 into the monitor, each synchronizer bit resolving one cycle late at random");

    // Resets together, released one after the other
    #100;
    @(negedge clk) rst_n = 1'b1;
    @(negedge hclk) hresetn = 1'b1;
    @(negedge sensor_clk) sensor_rst_n = 1'b1;
    repeat (4) @(posedge sensor_clk);
    crossing_skew_pkg::last_seen = 3'd0;
    crossing_skew_pkg::watching = 1'b1;
    settle("after reset");

    // Averaging 1 to 2 with the monitor on, and on with averaging 3 from off
    for (int i = 0; i < 25; i++) begin
      control_write(3'h3);
      settle("0x3");
      control_write(3'h5);
      settle("0x3 then 0x5");
      control_write(3'h0);
      settle("0x0");
      control_write(3'h7);
      settle("0x0 then 0x7");
    end
    report("Pairs 0x3 to 0x5 and 0x0 to 0x7");

    // Random sequences, some writes closer together than a monitor cycle
    for (int i = 0; i < 60; i++) begin
      count = $urandom_range(6, 1);
      for (int k = 0; k < count; k++) begin
        control_write(3'($urandom));
        #(0.001 * $urandom_range(60000));
      end
      settle("random sequence");
    end
    report("Random sequences");

    // CONTROL written at each of the first 40 hclk edges after each reset
    foreach (resets[r])
      for (int k = 1; k <= 40; k++) reset_then_control(resets[r], k);
    $display("Crossing after resets: %0d CONTROL writes at hclk edges 1 to 40 after hresetn, sensor_rst_n and both, each followed by a reading",
             reset_writes);

    if (crossing_skew_pkg::late_bits == 0) finish_fail("no synchronizer bit was taken late");
    if (crossing_skew_pkg::failed) finish_fail("a value that software never wrote reached the monitor");
    $display("CROSSING PASS");
    $finish;
  end

endmodule
