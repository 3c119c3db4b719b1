# Memory wrapper testbench in Poppy, from the repository root

WRAPPER_SIM := poppy
WRAPPER_BUILD := build/verif/wrappers
WRAPPER_SEED ?= 1
WRAPPER_TIMEOUT ?= 50

WRAPPER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
WRAPPER_MACROS := $(WRAPPER_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(WRAPPER_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(WRAPPER_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(WRAPPER_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
WRAPPER_COMMON := rtl/eca_sram_2p.sv rtl/eca_clock_gate.sv tb/cells/sg13g2_slgcp_1.sv \
  $(WRAPPER_MACROS) tb/wrappers/eca_sram_tb.sv
WRAPPER_FLAGS := -D FUNCTIONAL --timescale 1ns/1ps --top eca_sram_tb --seed $(WRAPPER_SEED) \
  --threads 1 -G SEED=$(WRAPPER_SEED)

# configurations: the calibration, mixing and line-buffer banks, and the state memory at
# the design's width and at full width
WRAPPER_RUNS := 1p_hold1 1p_hold0 2p_read24 2p_read32
WRAPPER_PARAMS_1p_hold1 := -G PORTS=1 -G HOLD=1
WRAPPER_PARAMS_1p_hold0 := -G PORTS=1 -G HOLD=0
WRAPPER_PARAMS_2p_read24 := -G PORTS=2 -G READ_BITS=24
WRAPPER_PARAMS_2p_read32 := -G PORTS=2 -G READ_BITS=32
WRAPPER_PARAMS_fault := $(WRAPPER_PARAMS_1p_hold1)

# The fault copy keeps the old single-port wrapper, which loads at the edge after every read.
WRAPPER_FAULT := $(WRAPPER_BUILD)/fault/eca_sram_1p.sv
WRAPPER_FAULT_EDIT := -e 's/pending <= (read & ~scan_en) | (pending & ~take);/pending <= read \& ~scan_en;/' \
  -e 's/assign load = HOLD ? pending & take : pending;/assign load = pending;/'

# One run in the background: name, single-port source. The exit code goes next to the log.
define wrapper_start
  ( timeout $(WRAPPER_TIMEOUT) $(WRAPPER_SIM) sim $(2) $(WRAPPER_COMMON) $(WRAPPER_FLAGS) \
      $(WRAPPER_PARAMS_$(1)) > $(WRAPPER_BUILD)/$(1).log 2>&1; \
    echo $$? > $(WRAPPER_BUILD)/$(1).status ) &
endef

# A run passes on exit 0, with WRAPPER PASS as the last line and no WRAPPER FAIL before it
define wrapper_passed
  [ "$$(cat $(WRAPPER_BUILD)/$(1).status 2>/dev/null)" = 0 ] \
    && [ "$$(tail -n 1 $(WRAPPER_BUILD)/$(1).log)" = "WRAPPER PASS" ] \
    && ! grep -q 'WRAPPER FAIL' $(WRAPPER_BUILD)/$(1).log
endef

.PHONY: wrapper-bench wrapper-bench-fault wrapper-tools

wrapper-bench: wrapper-tools
	@mkdir -p $(WRAPPER_BUILD)
	@rm -f $(foreach run,$(WRAPPER_RUNS),$(WRAPPER_BUILD)/$(run).log $(WRAPPER_BUILD)/$(run).status)
	@$(foreach run,$(WRAPPER_RUNS),$(call wrapper_start,$(run),rtl/eca_sram_1p.sv)) wait; \
	failed=0; \
	$(foreach run,$(WRAPPER_RUNS), \
	  if $(call wrapper_passed,$(run)); then \
	    printf 'PASS %-10s %s\n' $(run) "$$(grep '^total' $(WRAPPER_BUILD)/$(run).log)"; \
	    grep '^section' $(WRAPPER_BUILD)/$(run).log | sed 's/^/     /'; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'FAIL %-10s see %s\n' $(run) $(WRAPPER_BUILD)/$(run).log; \
	    tail -n 6 $(WRAPPER_BUILD)/$(run).log | sed 's/^/     /'; \
	  fi;) \
	test $$failed -eq 0

wrapper-tools:
	@command -v $(WRAPPER_SIM) > /dev/null || { echo "wrapper-bench: $(WRAPPER_SIM) is not installed"; exit 1; }
	@for model in $(WRAPPER_MACROS); do \
	  test -f $$model || { echo "wrapper-bench: no SRAM model $$model"; exit 1; }; \
	done

# passes only when the bench catches the fault on a check of read_data
wrapper-bench-fault: wrapper-tools
	@mkdir -p $(dir $(WRAPPER_FAULT))
	@sed $(WRAPPER_FAULT_EDIT) rtl/eca_sram_1p.sv > $(WRAPPER_FAULT)
	@test "$$(diff rtl/eca_sram_1p.sv $(WRAPPER_FAULT) | grep -c '^>')" -eq 2 \
	  || { echo "wrapper-bench-fault: the edit no longer matches rtl/eca_sram_1p.sv"; exit 1; }
	@rm -f $(WRAPPER_BUILD)/fault.log $(WRAPPER_BUILD)/fault.status
	@$(call wrapper_start,fault,$(WRAPPER_FAULT)) wait; \
	if $(call wrapper_passed,fault); then \
	  echo "wrapper-bench-fault: the bench passed the old single-port wrapper"; exit 1; \
	fi; \
	[ "$$(cat $(WRAPPER_BUILD)/fault.status)" = 1 ] && grep -q '^MISMATCH.*expected' $(WRAPPER_BUILD)/fault.log \
	  && grep -qx 'WRAPPER FAIL' $(WRAPPER_BUILD)/fault.log \
	  || { echo "wrapper-bench-fault: the run failed without a mismatch"; tail -n 6 $(WRAPPER_BUILD)/fault.log; exit 1; }; \
	echo "FAIL as it must: $$(grep -m1 '^MISMATCH' $(WRAPPER_BUILD)/fault.log)"
