# Flow settings by stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_top shinyanga_ddp
set thread_count 8

# Floorplan: release 1.1's outline, held so that the macros and pins keep their places.
# The stage stops if the utilization leaves its target by more than the tolerance.
set core_width 395.712
set core_height 159.840
set target_utilization 48.0
set utilization_tolerance 1.5
set macro_channel 15.0
set macro_row_halo_x 0.5
set macro_row_halo_y 1.08
set channel_density 30
set band_low 84.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Spare cells: groups on a grid of columns by rows over the die, and the Manhattan
# distance within which every site must have one
set spare_columns 12
set spare_rows 6
set spare_reach 30.0

# Power grid: M5 strap pitch and the width of a VDD and VSS pair, M7 strap pitch, the
# finer straps over the staging register files, and the room that M5 pins leave the straps
set m5_pitch 5.4
set m5_pair 0.312
set m7_pitch 10.8
set regfile_m5_pitch 1.6
set regfile_m5_offset 0.8
set regfile_m7_pitch 2.7
set m5_pin_clearance 0.1

# Monitor
set monitor_halo 2.0
set monitor_reach 30.0

# Layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_enable_port scan_en
set test_controls {scan_en test_mode}
set scan_chains 8
set station_flops 1088
set scan_strip_height 4.0
set lockup_master DLLx1_ASAP7_75t_R

# Scan enable tree from the leaves up: cell and most loads of each level
set scan_enable_levels {BUFx6f_ASAP7_75t_R 32 BUFx8_ASAP7_75t_R 16 BUFx12f_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R 4}

# Placement
set place_density 0.55
set place_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* FAx1_* *x1p*_ASAP7* *xp*_ASAP7*}
set place_setup_margin 0
set unit_report_slack 100

# Clock tree: M5 wires, BUFx12 cells, bounded skew; SRAMs hang on it with a lead at
# the fast corner
set clock_wire_layer M5
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 20
set cts_max_slew 60
set cts_cluster_size 24
set cts_cluster_diameter 30
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_clock_lead 35
set sram_buffer_delay 24
set sram_tap_reach 30
set sram_lead_tolerance 10
set cts_setup_margin 15
set cts_hold_margin 5
set hold_delay_cells {HB*xp67_ASAP7_75t_*}

# Port registers: largest clock arrival off their mean, reach of a leaf to another tree
# net, rounds, and the inputs that carry no data
set port_skew_bound 35
set port_tap_reach 60
set port_skew_rounds 4
set quiet_inputs {scan_en test_mode rst_n hresetn sensor_rst_n}

# Routing: repair margins, the router's time limit in seconds, fill
set route_setup_margin 25
set route_hold_margin 5
set route_slew_margin 30
set route_time_limit 4800
set eco_repair_passes 3
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Port buffers, on every port but the clocks and the inputs that the design leaves
# unread (the AHB slave decodes haddr[11:0] only, and htrans[0] does not change a
# single-word access). A buffer there would drive nothing.
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_ports {clk hclk sensor_clk}
set port_rule_exceptions {haddr[12] haddr[13] haddr[14] haddr[15] haddr[16] haddr[17] haddr[18] haddr[19] haddr[20] haddr[21] haddr[22] haddr[23] haddr[24] haddr[25] haddr[26] haddr[27] haddr[28] haddr[29] haddr[30] haddr[31] htrans[0]}

# Mesh resistance per micron, from the kit's extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Settings of the layout tool itself, kept with the tools
if {[info exists ::env(FLOW_TOOL_SETTINGS)] && $::env(FLOW_TOOL_SETTINGS) ne ""} {
    source $::env(FLOW_TOOL_SETTINGS)
}

# Trial settings for one build, outside the committed ones
if {[info exists ::env(FLOW_TRIAL_SETTINGS)] && $::env(FLOW_TRIAL_SETTINGS) ne ""} {
    source $::env(FLOW_TRIAL_SETTINGS)
}
