# Testbench runs in Verilator and Poppy

SIM_DIR      ?= build/tb
SIM_DESIGN   ?= designs/shinyanga_ddp.json
SIM_TOP      := shinyanga_ddp_tb
SIM_TESTS    ?= workload short unaligned errors overrun pages untagged ahb resets feedthrough powerup threshold
SIM_PERIOD   ?= 1
SIM_JOBS     ?= 4

# The monitor's black box gives way to its model
SIM_RTL      := $(filter-out rtl/thermal_monitor.sv,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN)))
SIM_MODELS   := tb/models/thermal_monitor_stimulus.sv tb/models/thermal_monitor.sv \
                tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
SIM_BENCH    := tb/ddp_tb_pkg.sv tb/shinyanga_ddp_tb.sv

# The clock gates and tie cells of the RTL are kit cells
FLOW_HOME    ?= /opt/orfs/flow
SIM_CELLS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_SOURCES  := $(SIM_CELLS) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
SIM_INPUTS   := $(SIM_SOURCES) tb/shinyanga_ddp_tests.svh

# A run passes when its last line of its own is BENCH PASS and nothing failed
define bench_verdict
if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1) || \
   [ "$$(grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: warning' -e '^ *$$' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
  failed=$$((failed + 1)); echo "FAIL  $$test"; grep -m 1 'BENCH FAIL' $(1); \
else \
  passed=$$((passed + 1)); echo "PASS  $$test  $$(grep -h '^FIGURE' $(1) | cut -d' ' -f2- | paste -sd' ')"; \
fi
endef

$(SIM_DIR)/verilator/bench: $(SIM_INPUTS)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-INITIALDLY -Wno-SPECIFYIGN -Itb --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator \
	  -o bench -j $(SIM_JOBS) $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/verilator/build.log; exit 1; }

.PHONY: bench bench-four-state

bench: $(SIM_DIR)/verilator/bench
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_DIR)/verilator/run.$$test.log; \
	  $(SIM_DIR)/verilator/bench +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call bench_verdict,$$log); \
	  grep -h '^- Verilator: cpu' $$log | sed 's/^- Verilator: /      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

$(SIM_DIR)/poppy/files.f: $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)/poppy
	@printf '%s\n' --timescale 1ns/1ps -Itb $(SIM_SOURCES) > $@

bench-four-state: $(SIM_DIR)/poppy/files.f
	@passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_DIR)/poppy/run.$$test.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --cache $(SIM_DIR)/poppy/cache --threads $(SIM_JOBS) \
	    +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call bench_verdict,$$log); \
	  echo "      $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
