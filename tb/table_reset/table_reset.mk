# Table memories through resets between clock edges, on the RTL of one part's tree, from the repository root

TABLE_RESET_TREE ?= build/p140/src
TABLE_RESET_DESIGN = $(TABLE_RESET_TREE)/design.json
TABLE_RESET_BUILD = build/verif/table_reset/$(notdir $(patsubst %/src,%,$(abspath $(TABLE_RESET_TREE))))
TABLE_RESET_SEED ?= 1
TABLE_RESET_TIMEOUT ?= 60

# The tree's RTL, top, memories and clock period come from its design file.
TABLE_RESET_RTL = $(shell python3 -c 'import json, sys; \
    print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    $(TABLE_RESET_DESIGN) $(TABLE_RESET_TREE))
TABLE_RESET_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' \
    $(TABLE_RESET_DESIGN))
TABLE_RESET_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    $(TABLE_RESET_DESIGN))
TABLE_RESET_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TABLE_RESET_MACROS = $(foreach macro,$(shell python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(TABLE_RESET_DESIGN)),$(TABLE_RESET_KIT)/$(macro).v) \
  $(TABLE_RESET_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TABLE_RESET_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TABLE_RESET_BENCH := tb/cells/sg13g2_slgcp_1.sv tb/table_reset/table_pin_check.sv tb/table_reset/table_pin_bind.sv \
  tb/table_reset/table_reset_tb.sv
TABLE_RESET_SOURCES = $(TABLE_RESET_RTL) $(TABLE_RESET_MACROS) $(TABLE_RESET_BENCH)

# every design fact must be found before a run
define table_reset_inputs
  test -f $(TABLE_RESET_DESIGN) || { echo "table-reset: no design file in $(TABLE_RESET_TREE)"; exit 1; }; \
  test -n "$(TABLE_RESET_TOP)" && test -n "$(TABLE_RESET_PERIOD)" && test -n "$(TABLE_RESET_RTL)" \
    || { echo "table-reset: cannot read $(TABLE_RESET_DESIGN)"; exit 1; }; \
  for file in $(TABLE_RESET_SOURCES); do \
    test -f $$file || { echo "table-reset: no $$file"; exit 1; }; \
  done
endef

# A run passes on exit 0 with TABLE RESET PASS and no failure in its log: log, exit code, label
define table_reset_verdict
  if [ $(2) -eq 0 ] && grep -qx 'TABLE RESET PASS' $(1) && ! grep -q 'TABLE RESET FAIL' $(1); then \
    echo "PASS $(3) $(TABLE_RESET_TREE): $$(grep -m1 '^table_reset: [0-9]* resets' $(1))"; \
  else \
    echo "FAIL $(3) $(TABLE_RESET_TREE), exit $(2), see $(1)"; \
    grep -m1 'TABLE RESET FAIL' $(1) | sed 's/^/     /'; \
    grep '^table_reset:' $(1) | sed 's/^/     /'; \
    false; \
  fi
endef

# The same bench built by Verilator, as the sign-off runs the testbench
TABLE_RESET_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique +define+FUNCTIONAL +define+TABLE_RESET_TOP=$(TABLE_RESET_TOP) \
  --top-module table_reset_tb -j 4 --Mdir $(TABLE_RESET_BUILD)/obj -o table_reset_tb

.PHONY: table-reset-verilator table-reset-parts
table-reset-verilator:
	@$(call table_reset_inputs)
	@mkdir -p $(TABLE_RESET_BUILD)
	@verilator $(TABLE_RESET_VERILATOR_FLAGS) $(TABLE_RESET_SOURCES) > $(TABLE_RESET_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 30 $(TABLE_RESET_BUILD)/verilator_build.log; exit 1; }
	@timeout $(TABLE_RESET_TIMEOUT) $(TABLE_RESET_BUILD)/obj/table_reset_tb +verilator+rand+reset+2 \
	  +verilator+seed+$(TABLE_RESET_SEED) +period_ns=$(TABLE_RESET_PERIOD) > $(TABLE_RESET_BUILD)/verilator.log 2>&1; \
	status=$$?; \
	$(call table_reset_verdict,$(TABLE_RESET_BUILD)/verilator.log,$$status,table-reset-verilator)

# the 140 MHz part, the grade and the derivative, each in its own tree; fails if any of them does
table-reset-parts: p140-source g166-source c128-source
	@status=0; \
	for tree in $(P140_TREE) $(G166_TREE) $(C128_TREE); do \
	  $(MAKE) --no-print-directory table-reset TABLE_RESET_TREE=$$tree || status=1; \
	done; \
	exit $$status
