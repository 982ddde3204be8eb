# Synthesis at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Read cells of every threshold at SS, macros last
foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[subst $group]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $nldm/$macro.lib
}
read_liberty views/thermal_monitor_ss.lib

# Read the wire figures of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef -library $platform/lef/$macro.lef
}
read_lef -library views/thermal_monitor.lef

# Bar flops without a scan twin, scan flops until the swap, the slow full adder
# and the platform's thin cells
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* FAx1_* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_hierarchy -all -across
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Read the design and its constraints
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the tie cells of ID's revision field as instantiated, also where synthesis rebuilds plain logic
set_dont_touch [get_cells u_ahb/g_revision*.u_tie/*.u_cell]

synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist -flat -paths $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
