--- a/tb/ddp_tb_pkg.sv
+++ b/tb/ddp_tb_pkg.sv
@@ -10,7 +10,17 @@
   localparam bit [11:0] ADDRESS_TABLE_COMMAND = 12'h014;
   localparam bit [11:0] ADDRESS_TABLE_DATA0   = 12'h020;
   localparam bit [11:0] ADDRESS_SENSOR        = 12'h040;
-  localparam bit [31:0] BLOCK_ID              = 32'h4444_5001;
+  localparam bit [31:0] BLOCK_ID              = 32'h4444_5002;
+
+  // Register fields
+  localparam bit [31:0] CONTROL_FIELDS        = 32'h0000_fff7;
+  localparam bit [31:0] STATUS_FIELDS         = 32'h0000_0007;
+  localparam bit [31:0] STATUS_OVER_TEMPERATURE = 32'h0000_0004;
+
+  // STATUS bit 2 from the SENSOR and CONTROL values that one read sees
+  function automatic bit over_temperature(bit [31:0] sensor, bit [31:0] control);
+    return sensor[31] && control[15:4] != 12'd0 && sensor[11:0] >= control[15:4];
+  endfunction
 
   // Tables
   localparam int TABLE_CONTEXT    = 0;
--- a/tb/shinyanga_ddp_tb.sv
+++ b/tb/shinyanga_ddp_tb.sv
@@ -518,6 +518,7 @@
   int           ahb_response[int];
   bit [31:0]    ahb_rdata[int];
   longint       ahb_accept_cycle[int];
+  realtime      ahb_accept_time[int];
   longint       ahb_finish_cycle[int];
   int           ahb_wait_states[int];
   bit           ahb_early[int];
@@ -587,6 +588,7 @@
     if (ahb_address_active) begin
       ahb_data_phase = ahb_address_phase;
       ahb_accept_cycle[ahb_data_phase.id] = cycle;
+      ahb_accept_time[ahb_data_phase.id] = $realtime;
       ahb_early[ahb_data_phase.id] = fabric_high_edges <= 4;
       ahb_address_edges[ahb_data_phase.id] = fabric_high_edges;
       if (!ahb_data_phase.other && ahb_data_phase.address[11:0] == ADDRESS_TABLE_COMMAND) -> command_accepted;
@@ -1344,7 +1346,8 @@
   // Registers after the fabric reset
   task automatic check_register_reset(string what);
     register_expect(ADDRESS_ID, BLOCK_ID, '1, what);
-    register_expect(ADDRESS_CONTROL, 32'd0, 32'h7, what);
+    register_expect(ADDRESS_CONTROL, 32'd0, CONTROL_FIELDS, what);
+    register_expect(ADDRESS_STATUS, 32'd0, STATUS_OVER_TEMPERATURE, what);
     register_expect(ADDRESS_TABLE_INDEX, 32'd0, 32'h0003_03ff, what);
     for (int i = 0; i < 4; i++) register_expect(ADDRESS_TABLE_DATA0 + 12'(4 * i), 32'd0, '1, what);
   endtask
@@ -1379,6 +1382,7 @@
       "resets": test_resets();
       "feedthrough": test_feedthrough();
       "powerup": test_powerup();
+      "threshold": test_threshold();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     drain("end of test");
--- a/tb/shinyanga_ddp_tests.svh
+++ b/tb/shinyanga_ddp_tests.svh
@@ -1046,10 +1046,10 @@
 
     // Reset values and register behaviour
     check_register_reset("after reset");
-    register_expect(ADDRESS_STATUS, 32'd0, 32'h3, "STATUS after reset");
+    register_expect(ADDRESS_STATUS, 32'd0, STATUS_FIELDS, "STATUS after reset");
     register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR after reset");
     register_write(ADDRESS_CONTROL, 32'hffff_fff8);
-    register_expect(ADDRESS_CONTROL, 32'd0, 32'h7, "CONTROL keeps only its fields");
+    register_expect(ADDRESS_CONTROL, 32'h0000_fff0, CONTROL_FIELDS, "CONTROL keeps only its fields");
     register_write(ADDRESS_TABLE_INDEX, 32'h0002_0155);
     register_expect(ADDRESS_TABLE_INDEX, 32'h0002_0155, 32'h0003_03ff, "TABLE_INDEX");
     for (int i = 0; i < 4; i++) begin
@@ -1074,7 +1074,7 @@
     note("ahb: registers");
 
     // Byte, halfword and doubleword transfers, and unaligned addresses, get ERROR and do nothing
-    register_write(ADDRESS_CONTROL, 32'h2);
+    register_write(ADDRESS_CONTROL, 32'h0000_a5a2);
     check_error_response(1'b1, ADDRESS_CONTROL, 3'd0, "byte write of CONTROL");
     check_error_response(1'b1, ADDRESS_CONTROL, 3'd1, "halfword write of CONTROL");
     check_error_response(1'b1, ADDRESS_TABLE_DATA0 + 12'd4, 3'd3, "doubleword write of TABLE_DATA1");
@@ -1082,7 +1082,7 @@
     check_error_response(1'b1, ADDRESS_TABLE_DATA0 + 12'd2, 3'd2, "unaligned write of TABLE_DATA0");
     check_error_response(1'b0, ADDRESS_TABLE_INDEX + 12'd1, 3'd2, "unaligned read of TABLE_INDEX");
     check_error_response(1'b1, ADDRESS_TABLE_INDEX + 12'd2, 3'd1, "unaligned halfword write of TABLE_INDEX");
-    register_expect(ADDRESS_CONTROL, 32'h2, 32'h7, "CONTROL after refused writes");
+    register_expect(ADDRESS_CONTROL, 32'h0000_a5a2, CONTROL_FIELDS, "CONTROL after refused writes");
     register_expect(ADDRESS_TABLE_DATA0 + 12'd4, holding[1], '1, "TABLE_DATA1 after a refused write");
     register_expect(ADDRESS_TABLE_DATA0, holding[0], '1, "TABLE_DATA0 after a refused write");
     register_expect(ADDRESS_TABLE_INDEX, 32'h0002_0155, 32'h0003_03ff, "TABLE_INDEX after a refused write");
@@ -1880,7 +1880,7 @@
     sensor_watch = 1'b0;
     pulse_fabric_reset(FABRIC_RESET_NS);
     register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR after a fabric reset");
-    register_expect(ADDRESS_CONTROL, 32'd0, 32'h7, "CONTROL after a fabric reset");
+    register_expect(ADDRESS_CONTROL, 32'd0, CONTROL_FIELDS, "CONTROL after a fabric reset");
     repeat (4) @(posedge sensor_clk);
     count = thermal_monitor_stimulus::readings;
     repeat (40) @(posedge sensor_clk);
@@ -1977,3 +1977,263 @@
     register_write(ADDRESS_CONTROL, 32'h0);
     note("resets: sensor reset over a reading");
   endtask
+
+  //--------------------------------------------------------------------------
+  // Temperature threshold
+  //--------------------------------------------------------------------------
+
+  bit [31:0] control_now = '0;
+  bit [31:0] sensor_now = '0;
+  int        threshold_checks = 0;
+
+  function automatic bit [31:0] status_now();
+    return over_temperature(sensor_now, control_now) ? STATUS_OVER_TEMPERATURE : 32'd0;
+  endfunction
+
+  // Monitor on at averaging 0, with junk in the bits that CONTROL does not name
+  function automatic bit [31:0] threshold_control(bit [11:0] threshold);
+    bit [31:0] junk;
+    junk = $urandom;
+    return junk & ~CONTROL_FIELDS | {16'd0, threshold, 4'b0001};
+  endfunction
+
+  task automatic check_read(int id, bit [11:0] offset, bit [31:0] expected, bit [31:0] care, string what);
+    if (ahb_response[id] != RESPONSE_OKAY) fail($sformatf("%s: read of %h ended %0d", what, offset, ahb_response[id]));
+    if (((ahb_rdata[id] ^ expected) & care) != 0)
+      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, offset, ahb_rdata[id], expected, care));
+    threshold_checks++;
+  endtask
+
+  task automatic check_back_to_back(int first, int second, string what);
+    if (ahb_address_edges[second] != ahb_address_edges[first] + 1)
+      fail($sformatf("bench: %s: transfers addressed at edges %0d and %0d, meant back to back", what,
+                     ahb_address_edges[first], ahb_address_edges[second]));
+  endtask
+
+  // Write CONTROL with a read of STATUS or CONTROL in the write's data
+  // phase, then read the other one
+  task automatic control_then_read(bit [31:0] value, bit status_first, string what);
+    int ids[3];
+    bit [11:0] offsets[3];
+    string order;
+    offsets = '{ADDRESS_CONTROL, status_first ? ADDRESS_STATUS : ADDRESS_CONTROL,
+                 status_first ? ADDRESS_CONTROL : ADDRESS_STATUS};
+    ids[0] = ahb_enqueue(1'b1, ADDRESS_CONTROL, value, 3'd2);
+    ids[1] = ahb_enqueue(1'b0, offsets[1], 32'd0, 3'd2);
+    ids[2] = ahb_enqueue(1'b0, offsets[2], 32'd0, 3'd2);
+    foreach (ids[i]) ahb_expect_okay(ids[i], i == 0, offsets[i]);
+    check_back_to_back(ids[0], ids[1], what);
+    control_now = value & CONTROL_FIELDS;
+    for (int i = 1; i < 3; i++) begin
+      if (i == 1) order = "read in the write's data phase";
+      else order = "read after the write";
+      check_read(ids[i], offsets[i], offsets[i] == ADDRESS_STATUS ? status_now() : control_now, '1,
+                 $sformatf("%s, %s", what, order));
+    end
+  endtask
+
+  // Set the codes and wait until SENSOR shows them
+  task automatic take_reading(bit [11:0] temperature, bit [11:0] voltage, string what);
+    set_codes(temperature, voltage);
+    wait_reading(what);
+    sensor_now = reading(temperature, voltage);
+    sensor_expect(sensor_now, what);
+  endtask
+
+  // Read one register in every hclk cycle across the next reading, which
+  // carries the codes given, and return the index of the first read that
+  // sees it. The stream starts 10 ns ahead of that reading, 16 sensor cycles
+  // after the last one at averaging 0.
+  task automatic reading_stream(bit [11:0] offset, bit [11:0] temperature, bit [11:0] voltage, string what,
+                                output int first_new);
+    int ids[$];
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    bit [31:0] value;
+    wait_reading(what);
+    set_codes(temperature, voltage);
+    old_value = offset == ADDRESS_STATUS ? status_now() : sensor_now;
+    sensor_now = reading(temperature, voltage);
+    new_value = offset == ADDRESS_STATUS ? status_now() : sensor_now;
+    if (old_value == new_value) fail($sformatf("bench: %s: the reading changes nothing in %h", what, offset));
+    repeat (15) @(negedge sensor_clk);
+    for (int i = 0; i < 40; i++) ids.push_back(ahb_enqueue(1'b0, offset, 32'd0, 3'd2));
+    first_new = -1;
+    foreach (ids[i]) begin
+      ahb_expect_okay(ids[i], 1'b0, offset);
+      if (i > 0) check_back_to_back(ids[i - 1], ids[i], what);
+      value = ahb_rdata[ids[i]];
+      if (first_new < 0 && value == new_value) first_new = i;
+      if (value != (first_new < 0 ? old_value : new_value))
+        fail($sformatf("%s: read %0d of the stream returns %h, expected %h", what, i, value,
+                       first_new < 0 ? old_value : new_value));
+      threshold_checks++;
+    end
+    if (first_new < 0) fail($sformatf("bench: %s: the reading came after the stream of 40 reads", what));
+    if (first_new == 0) fail($sformatf("bench: %s: the reading came before the stream of 40 reads", what));
+  endtask
+
+  // Pulse one reset with reads of STATUS, CONTROL and SENSOR addressed in
+  // the first hclk cycle after it ends. The reads are queued a cycle ahead,
+  // as the fabric reset test does, so that the first one is presented at the
+  // edge before the release.
+  task automatic reset_then_reads(string which, bit [31:0] status, bit [31:0] control, bit [31:0] sensor);
+    int ids[3];
+    bit [11:0] offsets[3];
+    bit [31:0] expected[3];
+    bit [31:0] status_care;
+    realtime released;
+    realtime first_edge;
+    offsets = '{ADDRESS_STATUS, ADDRESS_CONTROL, ADDRESS_SENSOR};
+    expected = '{status, control, sensor};
+
+    // Bit 0 follows the core reset through its synchronizer
+    status_care = which == "rst_n" ? ~32'h1 : '1;
+    @(negedge hclk);
+    case (which)
+      "rst_n": rst_n = 1'b0;
+      "hresetn": hresetn = 1'b0;
+      default: sensor_rst_n = 1'b0;
+    endcase
+
+    // Read during the core and sensor resets too
+    if (which != "hresetn") begin
+      foreach (ids[i]) ids[i] = ahb_enqueue(1'b0, offsets[i], 32'd0, 3'd2);
+      foreach (ids[i]) ahb_expect_okay(ids[i], 1'b0, offsets[i]);
+      foreach (ids[i]) check_read(ids[i], offsets[i], expected[i], i == 0 ? status_care : '1, $sformatf("during %s", which));
+    end
+    #(which == "rst_n" ? CORE_RESET_NS : FABRIC_RESET_NS);
+    @(negedge hclk);
+    if (which == "hresetn") ahb_reset_bypass = 1'b1;
+    foreach (ids[i]) ids[i] = ahb_enqueue(1'b0, offsets[i], 32'd0, 3'd2);
+    @(negedge hclk);
+    case (which)
+      "rst_n": rst_n = 1'b1;
+      "hresetn": hresetn = 1'b1;
+      default: sensor_rst_n = 1'b1;
+    endcase
+    released = $realtime;
+    @(posedge hclk);
+    first_edge = $realtime;
+    ahb_reset_bypass = 1'b0;
+    if (which == "hresetn") fabric_reset_seen();
+    foreach (ids[i]) ahb_expect_okay(ids[i], 1'b0, offsets[i]);
+    if (ahb_accept_time[ids[0]] != first_edge)
+      fail($sformatf("bench: STATUS read after %s addressed until %0.2f ns, meant until %0.2f ns", which,
+                     ahb_accept_time[ids[0]], first_edge));
+    foreach (ids[i])
+      check_read(ids[i], offsets[i], expected[i], i == 0 ? status_care : '1, $sformatf("first cycle after %s", which));
+    note($sformatf("threshold: %s released at %0.2f ns, STATUS read addressed in the next hclk cycle", which, released));
+  endtask
+
+  task automatic test_threshold();
+    bit [11:0] temperatures[$];
+    bit [11:0] thresholds[$];
+    bit [11:0] temperature;
+    bit [11:0] voltage;
+    bit [31:0] value;
+    int first_new[4];
+    bit status_first;
+
+    // Identifier and reset values
+    register_expect(ADDRESS_ID, BLOCK_ID, '1, "ID");
+    register_expect(ADDRESS_CONTROL, 32'd0, '1, "CONTROL after reset");
+    register_expect(ADDRESS_STATUS, 32'd0, '1, "STATUS after reset");
+    register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR after reset");
+    note("threshold: ID and reset values");
+
+    // Threshold read back, with bits 3 and 31:16 reading 0
+    for (int i = 0; i < 12; i++) begin
+      value = $urandom;
+      value = i == 0 ? 32'hffff_fffe : i == 1 ? 32'h0000_0008 : value & ~32'h1;
+      register_write(ADDRESS_CONTROL, value);
+      register_expect(ADDRESS_CONTROL, value & CONTROL_FIELDS, '1, "CONTROL read back");
+    end
+    for (int bit_index = 4; bit_index < 16; bit_index++) begin
+      register_write(ADDRESS_CONTROL, 32'(1) << bit_index);
+      register_expect(ADDRESS_CONTROL, 32'(1) << bit_index, '1, "CONTROL with one threshold bit");
+    end
+
+    // Other writes leave the threshold alone
+    register_write(ADDRESS_CONTROL, 32'h0000_5a56);
+    register_write(ADDRESS_STATUS, '1);
+    register_write(ADDRESS_SENSOR, '1);
+    register_write(ADDRESS_ID, '1);
+    value = $urandom;
+    register_write(ADDRESS_TABLE_INDEX, value & 32'h0003_03ff);
+    register_write(ADDRESS_TABLE_DATA0, '1);
+    register_write(12'h00c, '1);
+    check_error_response(1'b1, ADDRESS_CONTROL, 3'd0, "byte write of CONTROL");
+    check_error_response(1'b1, ADDRESS_CONTROL, 3'd1, "halfword write of CONTROL");
+    check_error_response(1'b1, ADDRESS_CONTROL + 12'd2, 3'd2, "unaligned write of CONTROL");
+    register_expect(ADDRESS_CONTROL, 32'h0000_5a56, '1, "CONTROL after writes elsewhere and refused ones");
+    register_expect(ADDRESS_STATUS, 32'd0, '1, "STATUS with a threshold and no reading");
+    note("threshold: read back");
+
+    // Every threshold against readings at the edges of the range
+    control_then_read(threshold_control(12'h5a5), 1'b1, "monitor on with a threshold and no reading");
+    temperatures = '{12'h800, 12'h7ff, 12'h000, 12'h001, 12'hfff, 12'hffe};
+    for (int i = 0; i < 2; i++) begin
+      value = $urandom;
+      temperatures.push_back(value[11:0]);
+    end
+    status_first = 1'b1;
+    foreach (temperatures[i]) begin
+      temperature = temperatures[i];
+      value = $urandom;
+      voltage = value[11:0];
+      take_reading(temperature, voltage, $sformatf("reading %h", temperature));
+      value = $urandom;
+      thresholds = '{12'h000, 12'h001, 12'h7ff, 12'h800, 12'hfff, temperature, temperature - 12'd1, temperature + 12'd1,
+                     value[11:0]};
+      foreach (thresholds[k]) begin
+        control_then_read(threshold_control(thresholds[k]), status_first,
+                          $sformatf("threshold %h, reading %h", thresholds[k], temperature));
+        status_first = !status_first;
+      end
+    end
+    note("threshold: STATUS bit 2 below, at and above the threshold, 0 and FFF");
+
+    // A reading arriving in the address phase of a STATUS read. The crossing
+    // takes the same number of hclk cycles for every reading, so SENSOR
+    // streams around two readings show where STATUS must change.
+    control_then_read(threshold_control(12'h800), 1'b1, "threshold 800 for the streams");
+    take_reading(12'h7ff, 12'h123, "before the streams");
+    reading_stream(ADDRESS_SENSOR, 12'h800, 12'h456, "SENSOR over a reading", first_new[0]);
+    reading_stream(ADDRESS_STATUS, 12'h7ff, 12'h789, "STATUS over a falling reading", first_new[1]);
+    reading_stream(ADDRESS_STATUS, 12'h800, 12'habc, "STATUS over a rising reading", first_new[2]);
+    reading_stream(ADDRESS_SENSOR, 12'h7ff, 12'hdef, "SENSOR over a second reading", first_new[3]);
+    if (first_new[0] != first_new[3])
+      fail($sformatf("bench: readings reach SENSOR at reads %0d and %0d of their streams", first_new[0], first_new[3]));
+    for (int i = 1; i < 3; i++)
+      if (first_new[i] != first_new[0])
+        fail($sformatf("STATUS bit 2 follows a reading at read %0d of its stream, SENSOR at read %0d", first_new[i],
+                       first_new[0]));
+    note($sformatf("threshold: a reading shows in SENSOR and STATUS at read %0d of a stream", first_new[0]));
+
+    // Each reset alone, with the bit set before it
+    control_then_read(threshold_control(12'h7ff), 1'b1, "threshold equal to the reading");
+    value = $urandom;
+    voltage = value[11:0];
+    take_reading(12'h7ff, voltage, "before the resets");
+    if (status_now() != STATUS_OVER_TEMPERATURE) fail("bench: STATUS bit 2 is not set before the resets");
+    reset_then_reads("rst_n", status_now(), control_now, sensor_now);
+    reset_then_reads("sensor_rst_n", status_now(), control_now, sensor_now);
+    wait_reading("after the sensor reset");
+    wait_reading("after the sensor reset");
+    register_expect(ADDRESS_SENSOR, sensor_now, '1, "SENSOR two readings after the sensor reset");
+    register_expect(ADDRESS_STATUS, status_now(), '1, "STATUS two readings after the sensor reset");
+    reset_then_reads("hresetn", 32'd0, 32'd0, 32'd0);
+    control_now = '0;
+    sensor_now = '0;
+    note("threshold: each reset alone");
+
+    // No reading yet after the fabric reset
+    control_then_read(threshold_control(12'h001), 1'b1, "threshold 1 with no reading since the fabric reset");
+    register_expect(ADDRESS_SENSOR, 32'd0, '1, "SENSOR with no reading since the fabric reset");
+    control_then_read(threshold_control(12'h7ff), 1'b0, "threshold with no reading since the fabric reset");
+    take_reading(12'h7ff, voltage, "first reading after the fabric reset");
+    register_expect(ADDRESS_STATUS, STATUS_OVER_TEMPERATURE, '1, "STATUS at the first reading after the fabric reset");
+    register_write(ADDRESS_CONTROL, 32'd0);
+    note($sformatf("threshold: %0d register values checked", threshold_checks));
+  endtask
--- a/tb/shinyanga_ddp_cases_tb.sv
+++ b/tb/shinyanga_ddp_cases_tb.sv
@@ -1631,7 +1631,7 @@
     ahb_read(ADDRESS_ID, word);
     if (word != BLOCK_ID) miss($sformatf("ID reads %h", word));
     status_read(word);
-    if (word[1:0] != 2'b00) miss($sformatf("STATUS reads %h after reset", word));
+    if (word[2:0] != 3'b000) miss($sformatf("STATUS reads %h after reset", word));
     if (case_failed) fail(case_reason);
   endtask
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -113,6 +113,15 @@
 ``ahb`` run prints the largest times it judged, from that moment or from
 that last beat, as ``table_access_cycles`` and ``context_access_cycles``.
 
+The bench cannot see the cycle in which a reading reaches ``SENSOR``. The
+``threshold`` run therefore reads ``SENSOR`` in every ``hclk`` cycle across
+one reading and ``STATUS`` across the next, each stream of 40 reads started
+10 ns ahead of the reading. A monitor cycle is exactly eight ``hclk``
+cycles, so every reading reaches ``SENSOR`` at the same read of its stream,
+and ``STATUS`` bit 2 must change at that read. A ``SENSOR`` stream is run
+before and after the two ``STATUS`` streams, and the run fails if the two
+disagree, because the comparison would then mean nothing.
+
 .. list-table:: Runs
    :header-rows: 1
    :widths: 14 62 24
@@ -213,6 +222,18 @@
        ahead of the sensor reset, each time with the first reading held to
        the same rule.
      -
+   * - ``threshold``
+     - Release 1.2 registers: ``ID``, ``threshold`` written and read back
+       with bits 3 and 31:16 reading 0, and kept through writes to other
+       registers and refused ones. ``STATUS`` bit 2 for readings of 0, 1,
+       0x7FF, 0x800, 0xFFE, 0xFFF and two random ones against thresholds
+       below, at and above them, 0 and 0xFFF, and before any reading since
+       the fabric reset. Every ``CONTROL`` write has a ``STATUS`` or
+       ``CONTROL`` read addressed in its data phase, and reads stream
+       across new readings. Each reset alone is followed by reads
+       addressed in the first ``hclk`` cycle after it ends. The run fails
+       on release 1.1 at its ``ID`` check.
+     -
 
 .. list-table:: Design review findings
    :header-rows: 1
@@ -389,6 +410,72 @@
        before the reset, which this change would repeat, needs a core reset
        shorter than 10 ns.
 
+Release 1.2 has mutants of its own in ``eco/eco1/mutants``, each one
+change in the threshold logic of ``ddp_ahb.sv``. The script
+``scripts/eco_mutants.py`` plants each in a copy of the patched sources,
+builds the bench with the rule of ``make bench`` and runs the runs you give
+it, and a mutant is caught when a run does not end with ``BENCH PASS``.
+``make eco1-mutants`` runs it on the patched copy with every run of the
+ECO's bench:
+
+.. code-block:: sh
+
+   python3 scripts/eco_mutants.py build/eco1/src eco/eco1/mutants --runs-from designs/shinyanga_ddp_eco1.json
+
+It exits 1 when a mutant survives or the unmutated copy fails. With
+``--expect-survivors`` and a run list that leaves out ``threshold`` it
+checks itself, and must then find survivors.
+
+.. list-table:: ECO mutants, every run (``build/h_eco_tb/scratch``)
+   :header-rows: 1
+   :widths: 24 40 36
+
+   * - Mutant
+     - Change
+     - First run and check that fail
+   * - ``m01_compare_above``
+     - Bit 2 needs a reading above the threshold
+     - ``threshold``: threshold 0x800, reading 0x800
+   * - ``m02_compare_eleven_bits``
+     - The comparison drops bit 11
+     - ``threshold``: threshold 0x001, reading 0x800
+   * - ``m03_threshold_reset``
+     - The fabric reset keeps the threshold
+     - ``threshold``: ``CONTROL`` read in the first cycle after ``hresetn``
+   * - ``m04_zero_test``
+     - A threshold of 0 no longer turns the bit off
+     - ``threshold``: threshold 0, reading 0x800
+   * - ``m05_load_any_write``
+     - Any register write loads the threshold
+     - ``threshold``: ``CONTROL`` after writes to other registers
+   * - ``m06_load_bits``
+     - The threshold is loaded from ``hwdata[14:3]``
+     - ``ahb``: ``CONTROL`` after refused writes
+   * - ``m07_reading_bit``
+     - The reading-arrived term is taken from voltage bit 11
+     - ``threshold``: threshold 0x001, reading 0xFFF
+   * - ``m08_block_id``
+     - ``ID`` keeps the release 1.1 value
+     - ``ahb``: ``ID`` after reset
+   * - ``m09_control_read_bits``
+     - ``CONTROL`` returns the threshold in bits 14:3
+     - ``ahb``: ``CONTROL`` keeps only its fields
+   * - ``m10_status_read_bit``
+     - ``STATUS`` returns the bit in bit 3
+     - ``threshold``: threshold 0x001, reading 0x800
+   * - ``m11_registered_reading``
+     - Bit 2 compares the registered ``SENSOR``
+     - ``threshold``: bit 2 changes one read after ``SENSOR`` in the streams
+   * - ``m12_registered_threshold``
+     - Bit 2 compares the registered threshold
+     - ``threshold``: ``STATUS`` read in the data phase of a write of 0
+
+The ``threshold`` run alone catches all 12, and ``workload`` alone catches
+none. One change is left out because no test can see it: dropping the
+``SENSOR`` bit 31 term from the comparison. Every reset clears ``SENSOR``
+whole, so bit 31 is 0 only while bits 11:0 are 0, and a reading of 0 is
+below every threshold but 0, which turns the bit off anyway.
+
 Limits of the checks
 --------------------
 
@@ -404,7 +491,8 @@
 - an entry written by a table command that a reset cut short, which must
   read as the old or the new value,
 - the order of a post and an AHB descriptor write that meet in one cycle,
-- register bits outside the fields of ``CONTROL`` and ``TABLE_INDEX``,
+- register bits outside the fields of ``TABLE_INDEX``, and of ``CONTROL``
+  in every run but ``threshold``,
 - the context fields that a segment leaves differently on the two sides of
   a context write, when its outputs are the same on both sides.
 
