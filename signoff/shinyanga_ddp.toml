include = "signoff/shinyanga_ddp.limits.toml"
design = "designs/shinyanga_ddp.json"
patience = 3

[vars]
testbench = "tb"
flow = "build/flow/shinyanga_ddp"

[files]
synth = "$flow/synth/synth.v"
def = "$flow/final/shinyanga_ddp.def"
gds = "$flow/final/shinyanga_ddp.gds"

# Power activity over the workload run's long segments, ahead of its latency bursts
[power]
workload = "test=workload"
to_ns = "long_phase_end_ns"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["$testbench/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$testbench/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$flow/views/fakeregfile_128x64.lef"
model = ["$testbench/models/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_monitor"
lef = "views/thermal_monitor.lef"
lib = { slow = "views/thermal_monitor_ss.lib", typical = "views/thermal_monitor_tt.lib", fast = "views/thermal_monitor_ff.lib" }
model = ["$testbench/models/thermal_monitor_stimulus.sv", "$testbench/models/thermal_monitor.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement; test_mode only bypasses the reset synchronizers and idles the SRAMs"

# Cases from the protocol models' counterexamples
[[extra_bench]]
top = "shinyanga_ddp_cases_tb"
files = ["$testbench/ddp_tb_pkg.sv", "$testbench/shinyanga_ddp_cases_tb.sv"]
plusargs = ["+case=pipeline", "+case=contexts", "+case=fence", "+case=messages"]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock; transparent only on the low phase of the launching clock"

[[allow]]
what = "constant_output"
names = ["cpl_data[11]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]", "cpl_data[117]", "cpl_data[118]", "cpl_data[119]", "cpl_data[120]", "cpl_data[121]", "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]", "cpl_data[126]", "cpl_data[127]", "wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]"]
reason = "reserved completion bits are 0, and placement writes cover aligned 32-byte lines, so wr_addr bits 4 to 0 are 0"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "htrans[0]"]
reason = "the slave decodes haddr bits 11 to 0, the fabric decodes hsel, and htrans bit 0 (SEQ against NONSEQ) does not change a single-word access"

# Crossings
[[crossing]]
scheme = "reset"
from = ["hresetn", "rst_n", "sensor_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own two-flop reset synchronizer and into the other domains' echo synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync_ahb.synced", "u_rst_sync_core.synced", "u_rst_sync_sensor.synced"]
reason = "each domain's synchronized reset is synchronized again into the other domain of every crossing that it touches, so both ends of a handshake are held clear together"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ack_toggle", "u_ahb.control_toggle", "u_ahb.request_toggle", "u_sensor_if.control_seen", "u_sensor_if.reading_toggle", "u_tracker.fence_pending"]
reason = "request and answer toggles of the table access, the monitor controls' toggle and its answer, the reading toggle and the placement fence level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.launch_write", "u_ahb.launch_data", "u_ahb.launch_select", "u_ahb.launch_index"]
to = ["u_ahb.table_write", "u_ahb.table_wdata", "u_ahb.table_select", "u_ahb.table_index"]
reason = "table command held in hclk launch registers and captured in clk on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.read_data"]
to = ["u_ahb.holding"]
reason = "table read data held in clk and captured in hclk on the synchronized answer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.control_held"]
to = ["u_sensor_if.monitor_enable", "u_sensor_if.monitor_average"]
reason = "monitor controls held in hclk until the monitor side has answered, and captured in sensor_clk on the synchronized control toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.reading_temperature", "u_sensor_if.reading_voltage"]
to = ["u_ahb.hrdata", "u_ahb.sensor"]
reason = "a monitor reading held in sensor_clk and captured in hclk on the synchronized reading toggle"

# Mutants of the threshold logic, each caught by the threshold run of the main bench
[[fault]]
patch = "tb/mutants/m01_compare_above.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m02_compare_eleven_bits.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m03_threshold_reset.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m04_zero_test.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m05_load_any_write.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m06_load_bits.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m07_reading_bit.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m08_block_id.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m09_control_read_bits.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m10_status_read_bit.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m11_registered_reading.patch"
fails = "bench:run/test=threshold"

[[fault]]
patch = "tb/mutants/m12_registered_threshold.patch"
fails = "bench:run/test=threshold"

# Mutants of the lane hint, each caught by the untagged run of the main bench
[[fault]]
patch = "tb/mutants/m13_hint_ignores_known.patch"
fails = "bench:run/test=untagged"

[[fault]]
patch = "tb/mutants/m14_write_keeps_known.patch"
fails = "bench:run/test=untagged"

[[fault]]
patch = "tb/mutants/m15_lane_of_used_head.patch"
fails = "bench:run/test=untagged"
