# Layout checks of our own, run on the final layout after the whole sign-off run

CHECKS_BUILD ?= build/checks
CHECK_LAYOUT ?= build/flow/final
CHECK_START ?= build/flow/2_floorplan.def
CHECK_SPARES ?= build/flow/reports/spares.txt
CHECK_SIGNOFF ?= build/signoff/full

CHECK_NETLIST ?= $(CHECK_LAYOUT).v
CHECK_DEF ?= $(CHECK_LAYOUT).def
CHECK_GDS ?= $(CHECK_LAYOUT).gds
CHECK_SPEF_SLOW ?= $(CHECK_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHECK_SPEF_FAST ?= $(CHECK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CHECK_CURRENTS ?= $(CHECK_SIGNOFF)/ir
CHECK_FUNC_SDC ?= constraints/func.sdc
CHECK_SDCS ?= $(wildcard constraints/*.sdc)
CHECK_TIMING_RUN ?= $(LAYOUT_RUN)

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LIBERTY := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_TECH_LEF := $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
CHECK_MEMORIES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CHECK_CELL_LEFS := $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach memory,$(CHECK_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef)
CHECK_FANOUT_LIMIT := 24

LAYOUT_CHECKS := layout-check-fanout layout-check-clocks layout-check-current layout-check-top-metal2 layout-check-clock-slew \
    layout-check-spares

.PHONY: layout-checks layout-checks-fail $(LAYOUT_CHECKS)

# every check runs, with a closing count of passed and failed ones
layout-checks:
	@passed=0; failed=0; \
	for check in $(LAYOUT_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
	done; \
	echo "layout checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call check_run,NAME,COMMAND) keeps the check's output in the build folder and passes on its exit code.
define check_run
	@mkdir -p $(CHECKS_BUILD)
	@$(2) > $(CHECKS_BUILD)/$(1).txt 2>&1; status=$$?; cat $(CHECKS_BUILD)/$(1).txt; exit $$status
endef

layout-check-fanout:
	$(call check_run,fanout,python3 -B scripts/check_fanout.py $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY) --top $(CHECK_TOP) \
	    $(addprefix --macro ,$(CHECK_MEMORIES)) --limit $(CHECK_FANOUT_LIMIT) --report $(CHECKS_BUILD)/fanout.tsv)

layout-check-clocks:
	$(call check_run,clocks,python3 -B scripts/check_clock_offset.py $(CHECK_DEF) --start $(CHECK_START) \
	    --spef slow=$(CHECK_SPEF_SLOW) --spef fast=$(CHECK_SPEF_FAST) --sdc $(CHECK_FUNC_SDC) \
	    --tool "$(CHECK_TIMING_RUN)" --work $(CHECKS_BUILD)/clocks)

layout-check-current:
	$(call check_run,current,python3 -B scripts/check_current_density.py $(CHECK_CURRENTS) --def $(CHECK_DEF) \
	    --lef $(CHECK_TECH_LEF) $(addprefix --cell-lef ,$(CHECK_CELL_LEFS)))

layout-check-top-metal2:
	$(call check_run,top_metal2,$(PYTHON_EXE) -B scripts/check_top_metal2.py $(CHECK_GDS) --def $(CHECK_DEF) --lef $(CHECK_TECH_LEF))

layout-check-clock-slew:
	$(call check_run,clock_slew,python3 -B scripts/check_clock_slew.py $(CHECK_SDCS))

layout-check-spares:
	$(call check_run,spares,python3 -B scripts/check_spares.py $(CHECK_DEF) --list $(CHECK_SPARES) \
	    --lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --settings flow/settings.tcl \
	    $(if $(CHECK_USED_SPARES),--used $(CHECK_USED_SPARES)))

# each check on bad copies of its inputs, where it must fail with its own message
layout-checks-fail:
	python3 tests/cases/layout_faults.py --work $(CHECKS_BUILD)/faults --make "$(MAKE) --no-print-directory" \
	    --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --gds $(CHECK_GDS) --spef-slow $(CHECK_SPEF_SLOW) \
	    --spef-fast $(CHECK_SPEF_FAST) --currents $(CHECK_CURRENTS) --sdcs $(CHECK_SDCS) \
	    $(if $(CHECK_USED_SPARES),--used $(CHECK_USED_SPARES))

# pin table of the final layout, included by the integration notes
.PHONY: pin-table
pin-table:
	python3 -B scripts/pin_table.py $(CHECK_DEF) --lef $(CHECK_TECH_LEF) --out doc/integration_pins.rst

# one fault of layout-checks-fail planted over the check's own inputs, for the check to run on a copy of the build
.PHONY: layout-fault-plant
layout-fault-plant:
	@test -n "$(LAYOUT_FAULT)" || { echo "usage: make layout-fault-plant LAYOUT_FAULT=name"; exit 1; }
	$(PYTHON_EXE) -B tests/cases/layout_faults.py --plant $(LAYOUT_FAULT) \
	    --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --gds $(CHECK_GDS) --spef-slow $(CHECK_SPEF_SLOW) \
	    --spef-fast $(CHECK_SPEF_FAST) --currents $(CHECK_CURRENTS) --sdcs $(CHECK_SDCS) \
	    $(if $(CHECK_USED_SPARES),--used $(CHECK_USED_SPARES))

# Power budget of a sign-off run and its final netlist, by part, memory, unit and line
POWER_RUN ?= $(CHECK_SIGNOFF)
POWER_NETLIST ?= $(CHECK_LAYOUT).v
POWER_LABEL ?= $(notdir $(POWER_RUN))
.PHONY: power-budget
power-budget:
	@mkdir -p $(CHECKS_BUILD)
	python3 -B scripts/power_budget.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) --label "$(POWER_LABEL)" \
	    --out $(CHECKS_BUILD)/power.rst

# how close the final layout's shapes come to each die edge, for the integration notes
.PHONY: edge-clearance
edge-clearance:
	$(PYTHON_EXE) scripts/edge_clearance.py $(CHECK_LAYOUT).gds
