# Project checks beside the sign-off command

CHECK_DIR     ?= build/checks
FINAL_DEF     ?= $(FLOW)/final/$(DESIGN).def
FINAL_NETLIST ?= $(FLOW)/final/$(DESIGN).v
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
PLATFORM_LEF  := $(FLOW_HOME)/platforms/asap7/lef

# Inputs of each check, the final layout by default
SCAN_CHAINS    ?= $(FLOW)/scan_chains.tsv
SCAN_NETLIST   ?= $(FINAL_NETLIST)
SCAN_COUNT     ?= 8
SCAN_DIR       ?= $(CHECK_DIR)/scan
SCAN_PLUSARGS  ?= $(SCAN_DIR)/chains.f
RESET_NETLIST  ?= $(FINAL_NETLIST)
RESET_DIR      ?= $(CHECK_DIR)/reset_x
LAYOUT_DEF     ?= $(FINAL_DEF)
IR_DIR         ?= $(SIGNOFF_OUT)/ir
CLOCK_DEF      ?= $(FINAL_DEF)
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_TABLE    ?= $(CHECK_DIR)/clock_tree.tsv
FEEDTHROUGH_NETLIST ?= $(FINAL_NETLIST)
FEEDTHROUGH_WIDTH   ?= 544
PORTS_NETLIST       ?= $(FINAL_NETLIST)
PORTS_SETTINGS      ?= flow/settings.tcl
KEEPOUT_DEF         ?= $(FINAL_DEF)
KEEPOUT_OPENING     ?= 0.1
SPARES_DEF          ?= $(FINAL_DEF)
SPARES_CHAINS       ?= $(SCAN_CHAINS)
SPARES_GRID         ?=

# Kit cell models under the names of every threshold, for gate-level runs
KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach vt,R L SL,$(CHECK_DIR)/cells/asap7_$(vt).v)

cell-models: $(CELL_MODELS)

$(CHECK_DIR)/cells/asap7_%.v: $(wildcard $(KIT_MODELS)/*.v)
	@mkdir -p $(dir $@)
	cat $(filter-out %/dff.v,$(wildcard $(KIT_MODELS)/*.v)) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

.PHONY: cell-models own-checks check-selftest check-layout check-clock-tree check-feedthrough check-ports check-keepout check-spares \
        hold-cells

# Threshold mix, utilization, monitor distance and the monitor's supply drop
LAYOUT_FLOORPLAN_CHECK ?= python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_LEF) \
                          --lef views/thermal_monitor.lef --final $(LAYOUT_DEF)

check-layout:
	python3 scripts/layout_targets.py $(LAYOUT_DEF) --lef-dir $(PLATFORM_LEF) --lef views/thermal_monitor.lef --ir-dir $(IR_DIR) \
	  --floorplan-check $(LAYOUT_FLOORPLAN_CHECK)

# Clock arrivals at the registers in each mode, both modes side by side
check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock
	@jobs=""; for mode in func shift; do \
	  printf '' > $(CHECK_DIR)/clock/$$mode.tsv; mkdir -p $(CHECK_DIR)/clock/$$mode; \
	  CLOCK_WORK=$(CHECK_DIR)/clock/$$mode CLOCK_MODE=$$mode CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_TABLE=$(CHECK_DIR)/clock/$$mode.tsv \
	    timeout 900 openroad -exit -threads 2 scripts/clock_tree.tcl > $(CHECK_DIR)/clock/$$mode.log 2>&1 < /dev/null & \
	  jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	grep -h -E '^(CLOCK|      earliest|FAIL|NO |Error)' $(CHECK_DIR)/clock/func.log $(CHECK_DIR)/clock/shift.log; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock tree not measured; see $(CHECK_DIR)/clock/"; exit 1; fi; \
	{ printf 'mode\tcorner\tclock\tkind\tsinks\tearliest_ps\tlatest_ps\tskew_ps\tmean_ps\tparasitics\n'; \
	  cat $(CHECK_DIR)/clock/func.tsv $(CHECK_DIR)/clock/shift.tsv; } > $(CLOCK_TABLE); \
	echo "Clock tree table: $(CLOCK_TABLE)"

# Transmit feedthrough: two station flops per bit on chain 0, buffers alone between them
check-feedthrough:
	python3 scripts/check_feedthrough.py $(FEEDTHROUGH_NETLIST) --width $(FEEDTHROUGH_WIDTH)

# Every signal port net carries one kit buffer and nothing else
check-ports:
	python3 scripts/check_ports.py $(PORTS_NETLIST) --settings $(PORTS_SETTINGS)

# Nothing on M1 to M5 over the monitor but M4 stubs to its pins, and no cell in its halo
check-keepout:
	python3 scripts/check_keepout.py $(KEEPOUT_DEF) --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --lef-dir $(PLATFORM_LEF) \
	  --lef views/thermal_monitor.lef --opening $(KEEPOUT_OPENING)

# Spare groups in place, their ties, clocks and chains, the ID revision ties and the reach from every site
check-spares:
	python3 scripts/check_spares.py $(SPARES_DEF) --lef-dir $(PLATFORM_LEF) --lef views/thermal_monitor.lef \
	  $(if $(SPARES_CHAINS),--chains $(SPARES_CHAINS)) $(if $(SPARES_GRID),--grid $(SPARES_GRID))

# Hold delay cells by endpoint class, a report of the final layout
HOLD_NETLIST ?= $(FINAL_NETLIST)
HOLD_DEF     ?= $(FINAL_DEF)

hold-cells:
	python3 scripts/hold_cells.py --netlist $(HOLD_NETLIST) --def $(HOLD_DEF) --lef-dir $(PLATFORM_LEF) \
	  --lef views/thermal_monitor.lef --lef $(REGFILE_LEF)

# Worst path of each class in each mode and corner, a report of the final layout
CLASS_NETLIST  ?= $(FINAL_NETLIST)
CLASS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLASS_DIR      ?= $(CHECK_DIR)/classes
CLASS_TABLE    ?= $(CLASS_DIR)/classes.tsv
CLASS_CORNERS  ?= SS FF
CLASS_MODES    ?= func shift
CLASS_TIMEOUT  ?= 1800

.PHONY: timing-classes

# The corners of one mode run side by side with 2 threads each, then the next mode
timing-classes:
	@mkdir -p $(CLASS_DIR)
	@start=$$(date +%s); failed=0; \
	for mode in $(CLASS_MODES); do \
	  echo "Timing mode $$mode at $(CLASS_CORNERS)"; jobs=""; \
	  for corner in $(CLASS_CORNERS); do \
	    session=$(CLASS_DIR)/$${mode}_$$corner; rm -f $$session.tsv; \
	    CLASS_MODE=$$mode CLASS_CORNER=$$corner CLASS_NETLIST=$(CLASS_NETLIST) CLASS_SPEF=$(CLASS_SPEF_DIR)/$$corner.spef \
	    CLASS_TABLE=$$session.tsv CLASS_WORK=$$session FLOW_HOME=$(FLOW_HOME) \
	      timeout $(CLASS_TIMEOUT) sta -no_splash -threads 2 -exit scripts/timing_classes.tcl > $$session.log 2>&1 < /dev/null & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || failed=1; done; \
	  for corner in $(CLASS_CORNERS); do \
	    session=$(CLASS_DIR)/$${mode}_$$corner; \
	    grep -h -E '^(CLASS |NOTE|FAIL|Error)' $$session.log; \
	    grep -q '^CLASSES DONE' $$session.log || { echo "FAIL mode $$mode at $$corner ended early; see $$session.log"; failed=1; }; \
	  done; \
	done; \
	echo "Path classes timed in $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "FAIL path classes not timed; see $(CLASS_DIR)/"; exit 1; fi; \
	awk 'FNR > 1 || NR == 1' $(foreach mode,$(CLASS_MODES),$(foreach corner,$(CLASS_CORNERS),$(CLASS_DIR)/$(mode)_$(corner).tsv)) > $(CLASS_TABLE); \
	awk -F '\t' -v corners="$(CLASS_CORNERS)" ' \
	  NR > 1 { row = sprintf("%-6s%s", $$1, $$3); if (!(row in seen)) { seen[row] = 1; rows[++count] = row } slack[row, $$2, $$4] = $$5 } \
	  END { columns = split(corners, corner, " "); printf "%-16s", "slack (ps)"; \
	        for (c = 1; c <= columns; c++) printf "%9s%9s", corner[c] " max", corner[c] " min"; print ""; \
	        for (r = 1; r <= count; r++) { printf "%-16s", rows[r]; \
	          for (c = 1; c <= columns; c++) printf "%9s%9s", slack[rows[r], corner[c], "max"], slack[rows[r], corner[c], "min"]; print "" } }' $(CLASS_TABLE); \
	echo "Path class table: $(CLASS_TABLE)"

# Every check once, each with one line
OWN_CHECKS := check-scan check-reset-x check-layout check-clock-tree check-feedthrough check-ports check-keepout check-spares

own-checks:
	+@$(call run_each,$(OWN_CHECKS),$(CHECK_DIR))

# Each check on test inputs: good ones must pass and broken ones must fail
SELFTEST := $(CHECK_DIR)/selftest
CASES    := tests/cases
LAYOUT_SELFTEST := LAYOUT_DEF=$(CASES)/layout_small.def IR_DIR=$(CASES)/layout_voltage LAYOUT_FLOORPLAN_CHECK=
SMALL_SCAN := SCAN_NETLIST=$(CASES)/scan_small.v SCAN_COUNT=2
# The RTL with a monitor interface that synchronizes the control bits one by one
CROSSING_BITWISE := $(filter-out rtl/ddp_sensor_if.sv,$(SIM_RTL)) $(CASES)/crossing_bitwise_sensor_if.sv
SMALL_FEEDTHROUGH := FEEDTHROUGH_WIDTH=4
SMALL_PORTS := PORTS_SETTINGS=$(CASES)/ports_settings.tcl
SMALL_SPARES := SPARES_CHAINS=$(CASES)/spares_small.tsv SPARES_GRID="2 2"

check-selftest: cell-models
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/voltage_high $(SELFTEST)/voltage_moved $(SELFTEST)/no_spef
	@sed -e 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CASES)/layout_small.def > $(SELFTEST)/layout_slvt.def
	@sed -e 's/^\(u_sensor,VDD,.*\),0.695000$$/\1,0.680000/' $(CASES)/layout_voltage/VDD.voltage.csv > $(SELFTEST)/voltage_high/VDD.voltage.csv
	@cp $(CASES)/layout_voltage/VSS.voltage.csv $(SELFTEST)/voltage_high/
	@grep -v '^u_sensor,' $(CASES)/layout_voltage/VDD.voltage.csv > $(SELFTEST)/voltage_moved/VDD.voltage.csv
	@grep -v '^u_sensor,' $(CASES)/layout_voltage/VSS.voltage.csv > $(SELFTEST)/voltage_moved/VSS.voltage.csv
	@sed -e 's/^  BUFx2_ASAP7_75t_R middle_buffer_2 /  INVx1_ASAP7_75t_R middle_buffer_2 /' $(CASES)/feedthrough_small.v > $(SELFTEST)/feedthrough_inverter.v
	@sed -e 's/\.SI(east_q_n_2)/.SI(core_q)/' -e 's/scan_out_buffer_0 (\.A(ft_out\[3\])/scan_out_buffer_0 (.A(east_q_n_2)/' \
	  -e 's/assign scan_out\[1\] = core_q;/assign scan_out[1] = ft_out[3];/' $(CASES)/feedthrough_small.v > $(SELFTEST)/feedthrough_off_chain.v
	@sed -e 's/M3 ( 12099 2727 ) ( \* 19000 )/M3 ( 25011 2727 ) ( * 19000 )/' $(CASES)/keepout_small.def > $(SELFTEST)/keepout_across.def
	@sed -e 's/M4 ( 19899 7302 ) ( 20012 \* )/M4 ( 19899 7302 ) ( 20300 * )/' $(CASES)/keepout_small.def > $(SELFTEST)/keepout_deep.def
	@grep -v '^    - hold6 ' $(CASES)/hold_small.def | sed -e 's/^COMPONENTS 16 ;/COMPONENTS 15 ;/' > $(SELFTEST)/hold_missing.def
	@sed -e 's/hold4 (.A(logic_out),/hold4 (.A(logic_out) +,/' $(CASES)/hold_small.v > $(SELFTEST)/hold_garbled.v
	@sed -e 's/u_sensor_if._3_ BUFx2_ASAP7_75t_R + PLACED ( 12000 2700 )/u_sensor_if._3_ BUFx2_ASAP7_75t_R + PLACED ( 33000 2970 )/' \
	  $(CASES)/keepout_small.def > $(SELFTEST)/keepout_halo.def
	@sed -e 's/\.A2(\\wr_data_core\[1\] )/.A2(wr_data[1])/' $(CASES)/ports_small.v > $(SELFTEST)/ports_output_load.v
	@sed -e 's/\.B2(valid_core)/.B2(valid_out)/' $(CASES)/ports_small.v > $(SELFTEST)/ports_assign_load.v
	@sed -e 's/\.A3(rx_valid_in)/.A3(rx_valid)/' $(CASES)/ports_small.v > $(SELFTEST)/ports_input_load.v
	@sed -e 's/^  BUFx4_ASAP7_75t_R \\out_buffer\[2\]  /  INVx2_ASAP7_75t_R \\out_buffer[2]  /' $(CASES)/ports_small.v > $(SELFTEST)/ports_inverter.v
	@sed -e 's/^  BUFx2_ASAP7_75t_R in_buffer_0 (\.A(rx_data\[0\]),/  BUFx2_ASAP7_75t_R in_buffer_0 (.A(rx_data[0]) +,/' $(CASES)/ports_small.v > $(SELFTEST)/ports_garbled.v
	@grep -v '^set clock_ports ' $(CASES)/ports_settings.tcl > $(SELFTEST)/ports_no_clocks.tcl
	@sed -e 's/^set port_rule_exceptions {}/set port_rule_exceptions {rx_valid}/' $(CASES)/ports_settings.tcl > $(SELFTEST)/ports_excepted.tcl
	@sed -e '/^    - spare_c01r0_low /,/;$$/d' -e '/^    - spare_c01r0_/d' -e 's/ ( spare_c01r0_[a-z0-9_]* [A-Z]* )//g' \
	  -e 's/^COMPONENTS 73 ;/COMPONENTS 61 ;/' -e 's/^NETS 36 ;/NETS 35 ;/' $(CASES)/spares_small.def > $(SELFTEST)/spares_missing_group.def
	@sed -e 's/^\(    - hrdata\[0\] ( PIN hrdata\[0\] )\)/\1 ( spare_c00r0_nand2_a Y )/' $(CASES)/spares_small.def > $(SELFTEST)/spares_gate_load.def
	@sed -e '/^    - spare_c00r0_/s/ 12960 )/ 34560 )/' -e '/^    - spare_c00r0_/s/ 13230 )/ 34830 )/' $(CASES)/spares_small.def > $(SELFTEST)/spares_moved.def
	@sed -e 's/ TIEHIx1_ASAP7_75t_R / TIELOx1_ASAP7_75t_R /' -e 's/u_tie\.u_cell H )/u_tie.u_cell L )/' $(CASES)/spares_small.def > $(SELFTEST)/spares_revision.def
	@sed -e '/^    - spare_c01r1_flop /s/ FIXED / PLACED /' $(CASES)/spares_small.def > $(SELFTEST)/spares_unfixed.def
	@sed -e 's/ ( spare_c01r0_flop CLK )//' -e 's/^\(    - hsel ( PIN hsel )\)/\1 ( spare_c01r0_flop CLK )/' $(CASES)/spares_small.def > $(SELFTEST)/spares_unclocked.def
	@sed -e 's/^\(    - scan_link_3 ( hold1 Y )\)/\1 ( spare_c01r1_flop/' $(CASES)/spares_small.def > $(SELFTEST)/spares_garbled.def
	@sed -e '/^NETS /,/^END NETS/d' $(CASES)/spares_small.def > $(SELFTEST)/spares_no_nets.def
	@sed -e 's/ ( u_ahb.read_id_reg CLK )//' -e 's/^\(    - hsel ( PIN hsel )\)/\1 ( u_ahb.read_id_reg CLK )/' $(CASES)/spares_small.def \
	  > $(SELFTEST)/spares_foreign_neighbour.def
	@sed -e "s/placement_backed ? 8'd10 : 8'd11/placement_backed ? 8'd12 : 8'd13/" rtl/ddp_header_align.sv > $(SELFTEST)/admission_late.sv
	@if cmp -s $(SELFTEST)/admission_late.sv rtl/ddp_header_align.sv; then echo "FAIL the broken copy admission_late.sv is unchanged"; exit 1; fi
	@for copy in ports_output_load.v ports_assign_load.v ports_input_load.v ports_inverter.v ports_garbled.v; do \
	  if cmp -s $(SELFTEST)/$$copy $(CASES)/ports_small.v; then echo "FAIL the broken copy $$copy is unchanged"; exit 1; fi; \
	done
	@for copy in spares_missing_group spares_gate_load spares_moved spares_revision spares_unfixed spares_unclocked spares_garbled \
	    spares_no_nets spares_foreign_neighbour; do \
	  if cmp -s $(SELFTEST)/$$copy.def $(CASES)/spares_small.def; then echo "FAIL the broken copy $$copy.def is unchanged"; exit 1; fi; \
	done
	@for copy in ports_no_clocks.tcl ports_excepted.tcl; do \
	  if cmp -s $(SELFTEST)/$$copy $(CASES)/ports_settings.tcl; then echo "FAIL the changed copy $$copy is unchanged"; exit 1; fi; \
	done
	@passed=0; failed=0; \
	$(call expect_result,pass,scan_small,check-scan SCAN_CHAINS=$(CASES)/scan_small.tsv $(SMALL_SCAN) SCAN_DIR=$(SELFTEST)/scan_small,$(SELFTEST)); \
	$(call expect_result,fail,scan_swapped,check-scan SCAN_CHAINS=$(CASES)/scan_small_swapped.tsv $(SMALL_SCAN) SCAN_DIR=$(SELFTEST)/scan_swapped,$(SELFTEST)); \
	$(call expect_result,fail,scan_long,scan-shift SCAN_PLUSARGS=$(CASES)/scan_small_long.f $(SMALL_SCAN) SCAN_DIR=$(SELFTEST)/scan_long,$(SELFTEST)); \
	$(call expect_result,fail,reset_unreset,reset-x-netlist RESET_NETLIST=$(CASES)/reset_x_unreset.sv RESET_DIR=$(SELFTEST)/reset_unreset,$(SELFTEST)); \
	$(call expect_result,fail,admission_late,check-admission ADMISSION_RTL="$(SELFTEST)/admission_late.sv rtl/ddp_placement.sv" ADMISSION_SETS=random ADMISSION_LISTS=20000 ADMISSION_DIR=$(SELFTEST)/admission_late,$(SELFTEST)); \
	$(call expect_result,fail,crossing_bitwise,check-crossing CROSSING_RTL="$(CROSSING_BITWISE)" CROSSING_DIR=$(SELFTEST)/crossing_bitwise,$(SELFTEST)); \
	$(call expect_result,pass,layout_small,check-layout $(LAYOUT_SELFTEST),$(SELFTEST)); \
	$(call expect_result,fail,layout_slvt,check-layout $(LAYOUT_SELFTEST) LAYOUT_DEF=$(SELFTEST)/layout_slvt.def,$(SELFTEST)); \
	$(call expect_result,fail,layout_drop,check-layout $(LAYOUT_SELFTEST) IR_DIR=$(SELFTEST)/voltage_high,$(SELFTEST)); \
	$(call expect_result,fail,layout_no_row,check-layout $(LAYOUT_SELFTEST) IR_DIR=$(SELFTEST)/voltage_moved,$(SELFTEST)); \
	$(call expect_result,fail,clock_no_spef,check-clock-tree CLOCK_DEF=$(CASES)/layout_small.def CLOCK_SPEF_DIR=$(SELFTEST)/no_spef CHECK_DIR=$(SELFTEST),$(SELFTEST)); \
	$(call expect_result,fail,classes_no_spef,timing-classes CLASS_NETLIST=$(CASES)/feedthrough_small.v CLASS_SPEF_DIR=$(SELFTEST)/no_spef CLASS_DIR=$(SELFTEST)/classes,$(SELFTEST)); \
	$(call expect_result,pass,feedthrough_small,check-feedthrough $(SMALL_FEEDTHROUGH) FEEDTHROUGH_NETLIST=$(CASES)/feedthrough_small.v,$(SELFTEST)); \
	$(call expect_result,fail,feedthrough_inverter,check-feedthrough $(SMALL_FEEDTHROUGH) FEEDTHROUGH_NETLIST=$(SELFTEST)/feedthrough_inverter.v,$(SELFTEST)); \
	$(call expect_result,fail,feedthrough_off_chain,check-feedthrough $(SMALL_FEEDTHROUGH) FEEDTHROUGH_NETLIST=$(SELFTEST)/feedthrough_off_chain.v,$(SELFTEST)); \
	$(call expect_result,pass,keepout_small,check-keepout KEEPOUT_DEF=$(CASES)/keepout_small.def,$(SELFTEST)); \
	$(call expect_result,fail,keepout_across,check-keepout KEEPOUT_DEF=$(SELFTEST)/keepout_across.def,$(SELFTEST)); \
	$(call expect_result,fail,keepout_deep,check-keepout KEEPOUT_DEF=$(SELFTEST)/keepout_deep.def,$(SELFTEST)); \
	$(call expect_result,pass,keepout_wide_opening,check-keepout KEEPOUT_DEF=$(SELFTEST)/keepout_deep.def KEEPOUT_OPENING=0.4,$(SELFTEST)); \
	$(call expect_result,fail,keepout_halo,check-keepout KEEPOUT_DEF=$(SELFTEST)/keepout_halo.def,$(SELFTEST)); \
	$(call expect_result,pass,hold_small,hold-cells HOLD_NETLIST=$(CASES)/hold_small.v HOLD_DEF=$(CASES)/hold_small.def,$(SELFTEST)); \
	$(call expect_result,fail,hold_missing,hold-cells HOLD_NETLIST=$(CASES)/hold_small.v HOLD_DEF=$(SELFTEST)/hold_missing.def,$(SELFTEST)); \
	$(call expect_result,fail,hold_garbled,hold-cells HOLD_NETLIST=$(SELFTEST)/hold_garbled.v HOLD_DEF=$(CASES)/hold_small.def,$(SELFTEST)); \
	$(call expect_result,pass,ports_small,check-ports $(SMALL_PORTS) PORTS_NETLIST=$(CASES)/ports_small.v,$(SELFTEST)); \
	$(call expect_result,fail,ports_output_load,check-ports $(SMALL_PORTS) PORTS_NETLIST=$(SELFTEST)/ports_output_load.v,$(SELFTEST)); \
	$(call expect_result,fail,ports_assign_load,check-ports $(SMALL_PORTS) PORTS_NETLIST=$(SELFTEST)/ports_assign_load.v,$(SELFTEST)); \
	$(call expect_result,fail,ports_input_load,check-ports $(SMALL_PORTS) PORTS_NETLIST=$(SELFTEST)/ports_input_load.v,$(SELFTEST)); \
	$(call expect_result,fail,ports_inverter,check-ports $(SMALL_PORTS) PORTS_NETLIST=$(SELFTEST)/ports_inverter.v,$(SELFTEST)); \
	$(call expect_result,fail,ports_garbled,check-ports $(SMALL_PORTS) PORTS_NETLIST=$(SELFTEST)/ports_garbled.v,$(SELFTEST)); \
	$(call expect_result,fail,ports_no_clocks,check-ports PORTS_SETTINGS=$(SELFTEST)/ports_no_clocks.tcl PORTS_NETLIST=$(CASES)/ports_small.v,$(SELFTEST)); \
	$(call expect_result,pass,ports_excepted,check-ports PORTS_SETTINGS=$(SELFTEST)/ports_excepted.tcl PORTS_NETLIST=$(SELFTEST)/ports_input_load.v,$(SELFTEST)); \
	$(call expect_result,pass,spares_small,check-spares $(SMALL_SPARES) SPARES_DEF=$(CASES)/spares_small.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_missing_group,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_missing_group.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_gate_load,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_gate_load.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_moved,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_moved.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_revision,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_revision.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_unfixed,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_unfixed.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_unclocked,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_unclocked.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_foreign_neighbour,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_foreign_neighbour.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_garbled,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_garbled.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_no_nets,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_no_nets.def,$(SELFTEST)); \
	$(call expect_result,fail,spares_no_def,check-spares $(SMALL_SPARES) SPARES_DEF=$(SELFTEST)/spares_absent.def,$(SELFTEST)); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
