# Testbench: case files, Verilator build and runs, from the repository root

TB_BUILD := build/verif/tb
TB_BIN := $(TB_BUILD)/obj/hussar_eca_tb
TB_TESTS := workload stalls config framing reset index soak1 soak2 testmode
TB_PERIOD_NS ?= 7.14
TB_SEED ?= 1

# RTL from design.json, or rtl/ with the package first until it exists
TB_RTL := $(shell if [ -f design.json ]; then \
    python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/eca_pkg.sv; ls rtl/*.sv | grep -v '/eca_pkg.sv$$'; fi)
TB_INC := $(shell if [ -f design.json ]; then \
    python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))'; fi)

# Kit SRAM models where they lie, and our own clock gate model
TB_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_MACROS := $(TB_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(TB_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(TB_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TB_CELLS := tb/cells/sg13g2_slgcp_1.sv
TB_SOURCES := $(TB_RTL) $(filter-out $(TB_RTL),$(TB_MACROS)) $(TB_CELLS) tb/hussar_eca_tb.sv

# Unknown start values come up random, as in gate-level runs
TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique +define+FUNCTIONAL \
  --top-module hussar_eca_tb -j 8 --Mdir $(TB_BUILD)/obj -o hussar_eca_tb \
  $(addprefix +incdir+,$(TB_INC))
TB_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(TB_SEED)

.PHONY: cases model-selftest bench bench-one tb-build scan-check scan-check-faults

cases:
	python3 model/gen_cases.py

model-selftest:
	python3 model/hussar_eca_model.py --selftest

tb-build: $(TB_BIN)

$(TB_BIN): $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(TB_BUILD)/build.log; exit 1; }

# A run passes only with BENCH PASS as its last line, not counting the simulator's own
# closing lines that start with '- ', and no failure or error before it
define tb_run
  log=$(TB_BUILD)/$(1).log; \
  start=$$(date +%s.%N); \
  $(TB_BIN) +test=$(1) $(TB_RUN_FLAGS) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
  status=$$?; \
  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
    printf 'PASS %-10s %5.1f s  %s\n' $(1) $$seconds "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
    true; \
  else \
    printf 'FAIL %-10s %5.1f s\n' $(1) $$seconds; grep -v '^FIGURE\|^- ' $$log | tail -n 4 | sed 's/^/     /'; \
    false; \
  fi
endef

bench: $(TB_BIN)
	@passed=0; failed=0; \
	for test in $(TB_TESTS); do \
	  if ( $(call tb_run,$$test) ); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(TB_BIN)
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name"; exit 1; }
	@$(call tb_run,$(TEST))

# Scan shift on the stitched netlist, cells modelled from their Liberty functions
SCAN_NETLIST ?= build/flow/final.v
SCAN_BUILD := build/verif/scan
SCAN_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_CELLS := $(SCAN_BUILD)/cells.v
SCAN_MODELS := $(SCAN_CELLS) $(TB_CELLS) $(TB_MACROS)
SCAN_RUN = python3 tb/scan/scan_chains.py --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD) \
  --models $(SCAN_MODELS)

# read_liberty leaves out the clock gate, whose model comes from tb/cells
$(SCAN_CELLS): $(SCAN_LIBERTY)
	@mkdir -p $(SCAN_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

scan-check: $(SCAN_CELLS)
	$(SCAN_RUN)

# Both copies must fail: one with a chain cut, one with a flop held out of shift
scan-check-faults: $(SCAN_CELLS)
	@for fault in cut shift; do \
	  if $(SCAN_RUN) --fault $$fault > $(SCAN_BUILD)/fault_$$fault.out 2>&1; then \
	    echo "scan check passed the $$fault fault"; exit 1; \
	  fi; \
	  echo "$$fault: $$(grep 'SCAN FAIL' $(SCAN_BUILD)/fault_$$fault.out)"; \
	done
