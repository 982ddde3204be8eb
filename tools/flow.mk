# Implementation flow: synthesis, floorplan and placement

DESIGN      ?= shinyanga_ddp
DESIGN_JSON ?= designs/$(DESIGN).json
FLOW        ?= build/flow/$(DESIGN)

# The layout tool's own settings, read by flow/settings.tcl in every stage
FLOW_TOOL_SETTINGS ?= tools/laypnr.tcl
export FLOW_TOOL_SETTINGS

# A file of Tcl settings that override flow/settings.tcl for a trial build in its own FLOW folder
FLOW_TRIAL_SETTINGS ?=
export FLOW_TRIAL_SETTINGS
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

# Abstracts that the flow makes from the kit's at run time
FLOW_VIEWS := $(FLOW)/views
export FLOW_VIEWS
REGFILE_LEF := $(FLOW_VIEWS)/fakeregfile_128x64.lef

SYNTH_THREADS ?= 8
# A Python with the klayout module, for the GDS merge
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Top parameters of a trial synthesis, as NAME=VALUE words; options of read_rtl add up over its calls
SYNTH_PARAMETERS ?=
RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/crossings.sdc
VIEWS     := views/thermal_monitor.lef views/thermal_monitor_ss.lib views/thermal_monitor_tt.lib views/thermal_monitor_ff.lib

SYNTH_INPUTS        := tools/synth.tcl $(SDC_FILES) $(VIEWS)
FLOORPLAN_INPUTS    := flow/settings.tcl flow/load.tcl flow/regfile_abstract.py flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
                       flow/monitor.tcl flow/fences.tcl flow/taps.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_TOOL_SETTINGS) \
                       $(SDC_FILES) $(VIEWS)
SPARES_INPUTS       := flow/spares.tcl
GLOBAL_PLACE_INPUTS := flow/global_place.tcl flow/ports.tcl flow/checks.tcl
PLACE_INPUTS        := flow/place.tcl flow/reports.tcl
SCAN_INPUTS         := flow/scan.tcl flow/ports.tcl
CTS_INPUTS          := flow/cts.tcl flow/reports.tcl
ROUTE_INPUTS        := flow/route.tcl flow/reports.tcl
ECO_INPUTS          := flow/eco.tcl flow/reports.tcl
FINAL_INPUTS        := flow/merge_gds.py

# Messages by which the timer tells that a constraint matched nothing
UNMATCHED := STA-0(349|350|351|352|353|366|367|471)|not found|does nothing

# A stage's key is the hash of its inputs' content and of the key before it.
# The key file is rewritten only when that hash changes, so dates never rerun a stage.
define refresh_key
	@mkdir -p $(dir $1)
	@{ $2 ; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "key changed: $1"; fi
endef

define no_unmatched
	@if grep -E '$(UNMATCHED)' $1; then echo "FAIL: a constraint matches nothing ($1)"; exit 1; fi
endef

.PHONY: synth floorplan spares global-place place scan cts route eco final routability image image-final ci-flow equivalence early check-floorplan check-chains FORCE

synth: $(FLOW)/synth.done
floorplan: $(FLOW)/floorplan.done
spares: $(FLOW)/spares.done
global-place: $(FLOW)/global_place.done
place: $(FLOW)/place.done
scan: $(FLOW)/scan.done
cts: $(FLOW)/cts.done
route: $(FLOW)/route.done
eco: $(FLOW)/eco.done
final: $(FLOW)/final.done

# Synthesis at SS, all thresholds, scan-ready flops and register names kept
$(FLOW)/synth.key: FORCE
	$(call refresh_key,$@,cat $(RTL_FILES) $(SYNTH_INPUTS) $(FLOW_TRIAL_SETTINGS); echo $(RTL_FILES) $(SYNTH_PARAMETERS); gatesyn --version)

$(FLOW)/synth.done: $(FLOW)/synth.key
	rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	$(if $(SYNTH_PARAMETERS),{ printf 'read_rtl -parameter %s\n' $(SYNTH_PARAMETERS); echo 'source tools/synth.tcl'; } > $(FLOW)/synth/parameters.tcl)
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(FLOW)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=constraints/func.sdc \
	SYNTH_FILES="$(RTL_FILES)" gatesyn $(if $(SYNTH_PARAMETERS),$(FLOW)/synth/parameters.tcl,tools/synth.tcl) > $(FLOW)/synth/synth.log 2>&1 \
	  || { tail -30 $(FLOW)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(FLOW)/synth/synth.log || true
	touch $@

# The register file's abstract with its supply rails kept back from the pins
$(REGFILE_LEF): flow/regfile_abstract.py
	@mkdir -p $(FLOW_VIEWS)
	python3 flow/regfile_abstract.py --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --out $@

# Floorplan, macros, monitor, taps, pins, grid and scan swap
$(FLOW)/floorplan.key: $(FLOW)/synth.key FORCE
	$(call refresh_key,$@,cat $< $(FLOORPLAN_INPUTS); laypnr -version)

$(FLOW)/floorplan.done: $(FLOW)/floorplan.key $(FLOW)/synth.done $(REGFILE_LEF)
	FLOW_OUT=$(FLOW) FLOW_NETLIST=$(FLOW)/synth/synth.v laypnr -exit flow/floorplan.tcl > $(FLOW)/floorplan.log 2>&1 \
	  || { tail -30 $(FLOW)/floorplan.log; exit 1; }
	$(call no_unmatched,$(FLOW)/floorplan.log)
	@grep -E '^(Core|Macros|Fence|Monitor|Scan swap)' $(FLOW)/floorplan.log
	touch $@

# Spare cells, fixed before the logic is placed
$(FLOW)/spares.key: $(FLOW)/floorplan.key FORCE
	$(call refresh_key,$@,cat $< $(SPARES_INPUTS); laypnr -version)

$(FLOW)/spares.done: $(FLOW)/spares.key $(FLOW)/floorplan.done
	FLOW_IN=$(FLOW) FLOW_OUT=$(FLOW) laypnr -exit flow/spares.tcl > $(FLOW)/spares.log 2>&1 \
	  || { tail -30 $(FLOW)/spares.log; exit 1; }
	@grep -E '^(Spare|Utilization)' $(FLOW)/spares.log
	touch $@

# Global placement and the flow checks
$(FLOW)/global_place.key: $(FLOW)/spares.key FORCE
	$(call refresh_key,$@,cat $< $(GLOBAL_PLACE_INPUTS); laypnr -version)

$(FLOW)/global_place.done: $(FLOW)/global_place.key $(FLOW)/spares.done
	FLOW_IN=$(FLOW) FLOW_OUT=$(FLOW) laypnr -exit flow/global_place.tcl > $(FLOW)/global_place.log 2>&1 \
	  || { grep -E 'CHECK FAILED|ERROR|Error' $(FLOW)/global_place.log | head -40; exit 1; }
	$(call no_unmatched,$(FLOW)/global_place.log)
	@grep -E '^(Port buffers|Flow checks)' $(FLOW)/global_place.log
	touch $@

# Repair, legalisation and placed timing at SS
$(FLOW)/place.key: $(FLOW)/global_place.key FORCE
	$(call refresh_key,$@,cat $< $(PLACE_INPUTS); laypnr -version)

$(FLOW)/place.done: $(FLOW)/place.key $(FLOW)/global_place.done
	FLOW_IN=$(FLOW) FLOW_OUT=$(FLOW) laypnr -exit flow/place.tcl > $(FLOW)/place.log 2>&1 \
	  || { tail -30 $(FLOW)/place.log; exit 1; }
	@cat $(FLOW)/place_summary.rpt $(FLOW)/place_units.rpt
	@grep -A12 'Final congestion report' $(FLOW)/place.log
	touch $@

# Scan chains stitched by location, lockup latches, the scan enable's tree
$(FLOW)/scan.key: $(FLOW)/place.key FORCE
	$(call refresh_key,$@,cat $< $(SCAN_INPUTS); laypnr -version)

$(FLOW)/scan.done: $(FLOW)/scan.key $(FLOW)/place.done
	FLOW_IN=$(FLOW) FLOW_OUT=$(FLOW) laypnr -exit flow/scan.tcl > $(FLOW)/scan.log 2>&1 \
	  || { tail -30 $(FLOW)/scan.log; exit 1; }
	$(call no_unmatched,$(FLOW)/scan.log)
	@grep -E '^(Scan|Chain)' $(FLOW)/scan.log
	touch $@

# Clock tree, SRAM clocks, then setup and hold repair at the slow and fast corners
$(FLOW)/cts.key: $(FLOW)/scan.key FORCE
	$(call refresh_key,$@,cat $< $(CTS_INPUTS); laypnr -version)

$(FLOW)/cts.done: $(FLOW)/cts.key $(FLOW)/scan.done
	FLOW_CORNERS="SS FF" FLOW_IN=$(FLOW) FLOW_OUT=$(FLOW) laypnr -exit flow/cts.tcl > $(FLOW)/cts.log 2>&1 \
	  || { tail -30 $(FLOW)/cts.log; exit 1; }
	$(call no_unmatched,$(FLOW)/cts.log)
	@grep -E '^(SRAM|Clock tree|Hold|  )' $(FLOW)/cts.log
	@cat $(FLOW)/cts_clocks.rpt
	touch $@

# Global and detailed route, antennas, fill
$(FLOW)/route.key: $(FLOW)/cts.key FORCE
	$(call refresh_key,$@,cat $< $(ROUTE_INPUTS); laypnr -version)

$(FLOW)/route.done: $(FLOW)/route.key $(FLOW)/cts.done
	FLOW_CORNERS="SS FF" FLOW_IN=$(FLOW) FLOW_OUT=$(FLOW) laypnr -exit flow/route.tcl > $(FLOW)/route.log 2>&1 \
	  || { tail -30 $(FLOW)/route.log; exit 1; }
	$(call no_unmatched,$(FLOW)/route.log)
	@grep -E '^(Global route|Detailed route|Antenna|Fill|  )' $(FLOW)/route.log
	touch $@

# Changes on the routed layout, a new route of what they touched, fill; the final DEF for sign-off
$(FLOW)/eco.key: $(FLOW)/route.key FORCE
	$(call refresh_key,$@,cat $< $(ECO_INPUTS); laypnr -version)

$(FLOW)/eco.done: $(FLOW)/eco.key $(FLOW)/route.done
	FLOW_CORNERS="SS FF" FLOW_IN=$(FLOW) FLOW_OUT=$(FLOW) laypnr -exit flow/eco.tcl > $(FLOW)/eco.log 2>&1 \
	  || { tail -30 $(FLOW)/eco.log; exit 1; }
	$(call no_unmatched,$(FLOW)/eco.log)
	@grep -E '^(Port buffers|Detailed route|Final timing|Timing|  )' $(FLOW)/eco.log
	touch $@

# The GDS: cell layouts merged into the final DEF with the platform's layer map
$(FLOW)/final.key: $(FLOW)/eco.key FORCE
	$(call refresh_key,$@,cat $< $(FINAL_INPUTS); $(LAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)')

# The merge of the flow folder $1, shared with the ECO layouts
define merge_gds
	$(LAYOUT_PYTHON) flow/merge_gds.py --def $1/final/$(DESIGN).def --top $(DESIGN) --platform $(FLOW_HOME)/platforms/asap7 \
	  --lef views/thermal_monitor.lef --lef $1/views/fakeregfile_128x64.lef --allow-empty 'fake.*|thermal_monitor' --out $1/final/$(DESIGN).gds \
	  > $1/final.log 2>&1 || { tail -20 $1/final.log; exit 1; }
	@tail -4 $1/final.log
endef

$(FLOW)/final.done: $(FLOW)/final.key $(FLOW)/eco.done
	$(call merge_gds,$(FLOW))
	touch $@

# A trial route of the placed design, stricter than the global route's overflow
routability: $(FLOW)/place.done
	FLOW_IN=$(FLOW) laypnr -exit tools/routability.tcl > $(FLOW)/routability.log 2>&1 || { tail -20 $(FLOW)/routability.log; exit 1; }
	@grep -E 'GRT-904[12]' $(FLOW)/routability.log

# Pictures of the placed and the routed layout
IMAGE_WIDTH ?= 1200
image: $(FLOW)/place.done
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/place.def IMAGE_PNG=$(abspath $(FLOW))/place.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  openroad -exit scripts/layout_image.tcl > $(FLOW)/image.log 2>&1 < /dev/null || { tail -5 $(FLOW)/image.log; exit 1; }
	@echo "picture: $(FLOW)/place.png"

image-final: $(FLOW)/eco.done
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/final/$(DESIGN).def IMAGE_PNG=$(abspath $(FLOW))/final.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  openroad -exit scripts/layout_image.tcl > $(FLOW)/image_final.log 2>&1 < /dev/null || { tail -5 $(FLOW)/image_final.log; exit 1; }
	@echo "picture: $(FLOW)/final.png"

ci-flow: $(FLOW)/global_place.done check-floorplan

# Equivalence of the globally placed netlist with the RTL
EQ := $(FLOW)/eqcheck
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib) \
              views/thermal_monitor_ss.lib

equivalence: $(FLOW)/global_place.done
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -o $(EQ)/in/ref.v \
	  --findings $(EQ)/in/findings.txt $(RTL_FILES) > $(EQ)/ref.log 2>&1 || { tail -20 $(EQ)/ref.log; exit 1; }
	cp $(FLOW)/global_place.v $(EQ)/in/net.v
	cp -r $(FLOW)/synth/stages $(EQ)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|g' \
	    -e 's|@LIBS@|$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),"$(abspath $(lib))",)|' \
	    tools/eqcheck_job.yaml | sed -e 's|,\]|]|' > $(EQ)/job.yaml
	cd $$(realpath $(EQ)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL: eqcheck exit $$status"; exit 1; fi

# Constraints and taps by the sign-off command, on the placed DEF
EARLY_DEF ?= $(FLOW)/global_place.def
early: $(FLOW)/global_place.done
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DEF)

# The floorplan check on the placed DEF, and once on a broken copy that it must refuse
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(FLOW_HOME)/platforms/asap7/lef --lef views/thermal_monitor.lef
check-floorplan: $(FLOW)/global_place.done
	$(CHECK_FLOORPLAN) $(FLOW)/global_place.def
	python3 scripts/break_def.py $(FLOW)/global_place.def $(FLOW)/broken.def
	@if $(CHECK_FLOORPLAN) $(FLOW)/broken.def > $(FLOW)/broken.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a broken floorplan"; exit 1; \
	else grep FAIL $(FLOW)/broken.log; echo "check-floorplan refused the broken copy, as it must"; fi

# The scan targets and the chain order on the stitched DEF, and once on a copy with two scan inputs swapped
check-chains: $(FLOW)/scan.done
	$(CHECK_FLOORPLAN) --scan-only --chains $(FLOW)/scan_chains.tsv $(FLOW)/scan.def
	python3 scripts/break_def.py $(FLOW)/scan.def $(FLOW)/broken_scan.def --scan
	@if $(CHECK_FLOORPLAN) --scan-only --chains $(FLOW)/scan_chains.tsv $(FLOW)/broken_scan.def > $(FLOW)/broken_scan.log 2>&1; then \
	  echo "FAIL: the chain check passed a broken chain"; exit 1; \
	else grep FAIL $(FLOW)/broken_scan.log; echo "check-chains refused the broken copy, as it must"; fi

FORCE:
