# Technology, cell and macro abstracts for the layout pictures

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_lef $::env(FLOW_VIEWS)/fakeregfile_128x64.lef
read_lef views/thermal_monitor.lef
puts "Reading $::env(IMAGE_DEF)"
read_def $::env(IMAGE_DEF)
