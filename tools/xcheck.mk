# Four-state reset check in Poppy, on the RTL and on the stitched netlist

XCHECK_SIM := poppy
XCHECK_NETLIST ?= build/flow/final.v
XCHECK_BUILD := build/verif/xcheck
XCHECK_TEST ?= framing
XCHECK_CYCLES ?= 1500
XCHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MACROS := $(XCHECK_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(XCHECK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Kit cell models with their UDPs, and no timing, so that every register starts at x
XCHECK_FLAGS := -v $(XCHECK_CELLS)/sg13g2_stdcell.v -v $(XCHECK_CELLS)/sg13g2_udp.v \
  -D FUNCTIONAL --timescale 1ns/1ps -nospecify --top hussar_eca_xcheck_tb --seed 1 --threads 4
XCHECK_PLUSARGS := +test=$(XCHECK_TEST) +cycles=$(XCHECK_CYCLES)

# One run: design files, log name; passes on exit 0 with XCHECK PASS and no failure in the log
define xcheck_run
  $(XCHECK_SIM) sim $(1) $(XCHECK_MACROS) tb/xcheck/hussar_eca_xcheck_tb.sv $(XCHECK_FLAGS) \
    $(XCHECK_PLUSARGS) > $(XCHECK_BUILD)/$(2).log 2>&1 \
    && grep -qx 'XCHECK PASS' $(XCHECK_BUILD)/$(2).log \
    && ! grep -q 'XCHECK FAIL' $(XCHECK_BUILD)/$(2).log
endef

.PHONY: xcheck xcheck-fault

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist at $(XCHECK_NETLIST)"; exit 1; }
	@for run in rtl netlist; do \
	  if [ $$run = rtl ]; then files="$(XCHECK_RTL)"; else files="$(XCHECK_NETLIST)"; fi; \
	  if $(call xcheck_run,$$files,$$run); then \
	    echo "PASS xcheck $$run: $$(grep 'no unknown' $(XCHECK_BUILD)/$$run.log)"; \
	  else \
	    echo "FAIL xcheck $$run, see $(XCHECK_BUILD)/$$run.log"; tail -n 4 $(XCHECK_BUILD)/$$run.log; exit 1; \
	  fi; \
	done

# A netlist copy with the reset of err_frame tied off must fail
xcheck-fault:
	@mkdir -p $(XCHECK_BUILD)
	python3 tb/xcheck/remove_reset.py $(XCHECK_NETLIST) $(XCHECK_BUILD)/no_reset.v
	@if $(call xcheck_run,$(XCHECK_BUILD)/no_reset.v,no_reset); then \
	  echo "xcheck passed a flop without reset"; exit 1; \
	fi; \
	echo "FAIL as it must: $$(grep -m1 'rising edge\|falling edge' $(XCHECK_BUILD)/no_reset.log)"
