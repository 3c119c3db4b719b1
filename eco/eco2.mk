# Late change 2: the output gain, as an all-layer functional ECO on release 1.4's routed layout. The patched copy is
# late change 1's with the patches of eco/eco2 over it; the ECO adds cells to 1.4's final layout in build/eco1.

ECO2 := eco/eco2
ECO2_BUILD ?= build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_CONFIG := signoff/hussar_eca_eco2.toml
ECO2_PATCHES := $(sort $(wildcard $(ECO2)/*.patch))
ECO2_COPIED := design.json rtl doc model tb tests/cases
ECO2_SYNTH := $(ECO2_BUILD)/synth/$(TOP).v
# runs of the case generator that the change gives new expected beats: the gain cases are folded into late change
# 1's three runs, whose lookalike beats write target 11 as well
ECO2_RUNS ?= clear clear_stalls clear_soak

.PHONY: eco2-source eco2-synth

# Every patch must apply whole, over late change 1's copy, or the copy is not made.
eco2-source: $(ECO2_SRC)/applied
$(ECO2_SRC)/applied: $(ECO2_PATCHES) $(ECO1_SRC)/applied
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cd $(ECO1_SRC) && cp -r --parents $(ECO2_COPIED) $(CURDIR)/$(ECO2_SRC)
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 -d $(ECO2_SRC) --forward --batch --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@test -z "$(ECO2_RUNS)" || { cd $(ECO2_SRC) && python3 -B model/gen_cases.py --only $(ECO2_RUNS) > gen_cases.log 2>&1; } \
	    || { cat $(ECO2_SRC)/gen_cases.log; exit 1; }
	@touch $@

# The sign-off reads a design's files from the repository root, so the design file names the copy's files by their
# path from there.
ECO2_DESIGN := $(ECO2_BUILD)/design.json
$(ECO2_DESIGN): $(ECO2_SRC)/applied
	@python3 -c 'import json, sys; \
	    source, prefix = sys.argv[1], sys.argv[2]; design = json.load(open(source)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	    design["spec"] = prefix + design["spec"]; design["model"] = prefix + design["model"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO2_SRC)/design.json $(ECO2_SRC)/ $@
eco2-source: $(ECO2_DESIGN)

# synthesis of the patched copy with the unchanged script
$(ECO2_BUILD)/synth.key: $(ECO2_SRC)/applied FORCE
	$(call key,$(ECO2_SRC)/design.json $(addprefix $(ECO2_SRC)/,$(RTL_FILES)) $(FLOW_SDC) $(TOOL_FILES),$(SYNTH_RUN))

$(ECO2_SYNTH): $(ECO2_BUILD)/synth.key
	@mkdir -p $(@D) $(ECO2_BUILD)/logs
	@rm -rf $(@D)/stages
	@echo "synthesis of the patched copy"
	@$(SYNTH_RUN) $(ECO2_SRC)/design.json $(@D) $(FLOW_SDC) > $(ECO2_BUILD)/logs/synth.log 2>&1 \
	    || { tail -25 $(ECO2_BUILD)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-040|Chip area' $(ECO2_BUILD)/logs/synth.log
eco2-synth: $(ECO2_SYNTH)

# The new synthesis must equal 1.4's outside the cones of the registers that the change touches: the output register,
# the buffer entries and the new gain register.
ECO2_REGISTERS := u_back.u_egress.out_data* u_back.u_egress.g_entry*.held* u_back.u_egress.gain_*
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_COMPARE := $(ECO2_REPORTS)/compare.txt
.PHONY: eco2-compare
eco2-compare: $(ECO2_COMPARE)
$(ECO2_COMPARE): $(ECO2_SYNTH) $(ECO1_SYNTH) scripts/eco_compare.py scripts/netlist_cones.py
	@mkdir -p $(@D)
	@python3 -B scripts/eco_compare.py --base $(ECO1_SYNTH) --new $(ECO2_SYNTH) $(addprefix --liberty ,$(ECO1_LIBERTY)) \
	    $(addprefix --changed ,$(ECO2_REGISTERS)) --prove $(EQUIVALENCE_NETLISTS_RUN) --work $(ECO2_BUILD)/compare \
	    --out $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# The patched testbench on the patched RTL, outside the sign-off
ECO2_TB_BUILD := $(ECO2_BUILD)/verif/tb
ECO2_TB_TESTS := $(ECO1_TB_TESTS)
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
.PHONY: eco2-bench
eco2-bench: $(ECO2_SRC)/applied
	@$(MAKE) --no-print-directory bench TB_BUILD=$(ECO2_TB_BUILD) TB_TESTS="$(ECO2_TB_TESTS)" \
	    TB_SOURCES="$(ECO2_RTL) $(filter-out $(TB_RTL),$(TB_MACROS)) $(TB_CELLS) $(ECO2_SRC)/tb/hussar_eca_tb.sv" \
	    TB_RUN_FLAGS="$(TB_RUN_FLAGS) +cases=$(ECO2_SRC)/tests/cases"

# Release 1.4's own twelve runs on the patched RTL and testbench, where s stays 0. Two of them write target 11, which
# 1.4 ignores, so their copies have value bits 2:0 of those beats and of their echoes cleared.
ECO2_BASE_BUILD ?= $(ECO2_BUILD)/verif/base
ECO2_BASE_CASES := $(ECO2_BASE_BUILD)/cases
ECO2_BASE_RTL ?= $(ECO2_RTL)
.PHONY: eco2-bench-base
eco2-bench-base: $(ECO2_SRC)/applied scripts/eco2_base_cases.py
	@rm -rf $(ECO2_BASE_CASES)
	@python3 -B scripts/eco2_base_cases.py --cases $(ECO1_SRC)/tests/cases --out $(ECO2_BASE_CASES) $(ECO1_TB_TESTS)
	@$(MAKE) --no-print-directory bench TB_BUILD=$(ECO2_BASE_BUILD)/tb TB_TESTS="$(ECO1_TB_TESTS)" \
	    TB_SOURCES="$(ECO2_BASE_RTL) $(filter-out $(TB_RTL),$(TB_MACROS)) $(TB_CELLS) $(ECO2_SRC)/tb/hussar_eca_tb.sv" \
	    TB_RUN_FLAGS="$(TB_RUN_FLAGS) +cases=$(ECO2_BASE_CASES)"

# The patch: the new logic of the gained beat and the gain register from the new synthesis, the pins it takes over in
# 1.4's routed netlist, and the spare flops nearest the egress for the gain, each reset from a leaf with a free load
ECO2_PATCH := $(ECO2_REPORTS)/patch.txt
ECO2_EDITS := $(ECO2_REPORTS)/edits.txt
ECO2_USED := $(ECO2_REPORTS)/used_spares.txt
ECO2_SPARES := $(ECO2_REPORTS)/spares.txt
ECO2_PATCH_OPTIONS := --entries 'u_back.u_egress.g_entry*.held*' --output 'u_back.u_egress.out_data*' \
    --beat 'u_back.result_beat[{}]$$_DFF_P_' --gain 'u_back.u_egress.gain_*' --reach 100 --fanout 8
ECO2_FLOW := $(ECO2_BUILD)/flow
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_FINAL_DB := $(ECO2_FINAL).odb
ECO2_FINAL_GDS := $(ECO2_FINAL).gds
ECO2_ROUTE_LAYERS := Metal2-Metal5
ECO2_NEW_CELLS := $(ECO2_REPORTS)/new_cells.txt
# The new paths are repaired 0.3 ns past zero on placement wires, since routing round the held nets adds to them.
ECO2_SETUP_MARGIN := 0.3
.PHONY: eco2 eco2-patch eco2-gds

$(ECO2_BUILD)/patch.key: $(ECO2_COMPARE) $(ECO1_FINAL_DB) FORCE
	$(call key,$(ECO2_COMPARE) $(ECO2_SYNTH) $(ECO1_FINAL).v $(ECO1_FINAL).def $(FLOW_BUILD)/reports/spares.txt $(ECO1_USED) \
	    scripts/eco2_patch.py scripts/netlist_cones.py scripts/layout_files.py,$(ECO2_PATCH_OPTIONS))
$(ECO2_PATCH): $(ECO2_BUILD)/patch.key
	@mkdir -p $(@D)
	@python3 -B scripts/eco2_patch.py --new $(ECO2_SYNTH) --routed $(ECO1_FINAL).v --def $(ECO1_FINAL).def \
	    --spares $(FLOW_BUILD)/reports/spares.txt --used $(ECO1_USED) $(addprefix --liberty ,$(ECO1_LIBERTY)) \
	    $(ECO2_PATCH_OPTIONS) --out $(ECO2_REPORTS) > $(ECO2_REPORTS)/patch.log \
	    || { cat $(ECO2_REPORTS)/patch.log; rm -f $@; exit 1; }
	@grep -E '^(new logic|count|pins taken over|cells removed|reset leaf):' $@
eco2-patch: $(ECO2_PATCH)

# the edit on 1.4's routed database
$(ECO2_FLOW)/1_edit.key: $(ECO2_PATCH) $(ECO1_FINAL_DB) FORCE
	$(call key,eco/layout/eco2_edit.tcl $(FLOW_COMMON) $(ECO1_FINAL_DB) $(ECO2_EDITS) $(ECO1_USED),$(ECO2_SETUP_MARGIN))
$(ECO2_FLOW)/1_edit.def: $(ECO2_FLOW)/1_edit.key
	@echo "layout: eco2 edit"
	@ECO_EDITS=$(ECO2_EDITS) ECO_CHANGED=$(ECO2_FLOW)/changed_nets.txt ECO_REPORT=$(ECO2_REPORTS)/edit.txt \
	    ECO_NEW_CELLS=$(ECO2_NEW_CELLS) ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_USED=$(ECO2_USED) \
	    ECO_USED_BASE=$(ECO1_USED) \
	    FLOW_INPUT=$(ECO1_FINAL_DB) FLOW_SDC=$(FLOW_SDC) FLOW_CLOCK_TREE=1 FLOW_OUTPUT=$(ECO2_FLOW)/1_edit \
	    $(LAYOUT_RUN) eco/layout/eco2_edit.tcl > $(ECO2_FLOW)/1_edit.log 2>&1 \
	    || { tail -25 $(ECO2_FLOW)/1_edit.log; exit 1; }
	@grep '^eco:' $(ECO2_FLOW)/1_edit.log

# the changed nets, routed with every other net held
$(ECO2_FLOW)/2_route.key: $(ECO2_FLOW)/1_edit.def FORCE
	$(call key,eco/layout/eco2_route.tcl flow/settings.tcl flow/checks.tcl $(TOOL_FILES) $(ECO2_FLOW)/1_edit.def \
	    $(ECO2_FLOW)/changed_nets.txt,$(ECO2_ROUTE_LAYERS))
$(ECO2_FLOW)/2_route.def: $(ECO2_FLOW)/2_route.key
	@echo "layout: eco2 route"
	@ECO_DEF=$(ECO2_FLOW)/1_edit.def ECO_CHANGED=$(ECO2_FLOW)/changed_nets.txt ECO_ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS) \
	    FLOW_OUTPUT=$(ECO2_FLOW)/2_route $(LAYOUT_RUN) eco/layout/eco2_route.tcl > $(ECO2_FLOW)/2_route.log 2>&1 \
	    || { tail -25 $(ECO2_FLOW)/2_route.log; exit 1; }
	@grep '^eco route:' $(ECO2_FLOW)/2_route.log
	@test ! -s $(ECO2_FLOW)/2_route_drc.rpt || { echo "eco route: violations in $(ECO2_FLOW)/2_route_drc.rpt"; exit 1; }

$(ECO2_FLOW)/3_splice.def: $(ECO2_FLOW)/2_route.def scripts/eco_splice.py
	@python3 -B scripts/eco_splice.py --patched $(ECO2_FLOW)/1_edit.def --routed $< \
	    --changed $(ECO2_FLOW)/changed_nets.txt --released $(ECO2_FLOW)/2_route_released.txt --out $@ \
	    || { rm -f $@; exit 1; }

# final layout, its checks and its timing on the flow's extraction
$(ECO2_BUILD)/final.key: $(ECO2_FLOW)/3_splice.def FORCE
	$(call key,eco/layout/eco2_final.tcl flow/settings.tcl flow/checks.tcl $(FLOW_SDC) $(TOOL_FILES) \
	    $(ECO2_FLOW)/3_splice.def $(ECO2_SPARES) $(ECO2_NEW_CELLS))
$(ECO2_FINAL_DB): $(ECO2_BUILD)/final.key
	@echo "layout: eco2 final"
	@ECO_DEF=$(ECO2_FLOW)/3_splice.def FLOW_SDC=$(FLOW_SDC) FLOW_SPARES=$(ECO2_SPARES) ECO_CELLS=$(ECO2_NEW_CELLS) \
	    FLOW_OUTPUT=$(ECO2_FINAL) $(LAYOUT_RUN) eco/layout/eco2_final.tcl > $(ECO2_BUILD)/final.log 2>&1 \
	    || { tail -25 $(ECO2_BUILD)/final.log; exit 1; }
	@grep -E '^(worst slack|tns|spares:)' $(ECO2_BUILD)/final.log
$(ECO2_FINAL).def $(ECO2_FINAL).v $(ECO2_FINAL).spef: $(ECO2_FINAL_DB) ;

$(ECO2_FINAL_GDS): $(ECO2_FINAL_DB) flow/gds.py
	@echo "gds: eco2"
	@$(PYTHON_EXE) flow/gds.py --def $(ECO2_FINAL).def --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    --out $@ > $(ECO2_BUILD)/gds.log 2>&1 || { rm -f $@; tail -25 $(ECO2_BUILD)/gds.log; exit 1; }
	@tail -1 $(ECO2_BUILD)/gds.log
eco2-gds: $(ECO2_FINAL_GDS)
eco2: eco2-gds

# equivalence of the ECO's final netlist with the patched RTL
$(ECO2_BUILD)/final_folded.v: $(ECO2_FINAL_DB) flow/fold_copies.tcl
	@FLOW_INPUT=$(ECO2_FINAL_DB) FLOW_OUTPUT=$@ $(LAYOUT_RUN) flow/fold_copies.tcl > $(ECO2_BUILD)/fold_copies.log 2>&1 \
	    || { rm -f $@; tail -25 $(ECO2_BUILD)/fold_copies.log; exit 1; }
	@grep '^copies:' $(ECO2_BUILD)/fold_copies.log
$(ECO2_BUILD)/equivalence-final/passed: $(ECO2_BUILD)/final_folded.v $(ECO2_SYNTH)
	@rm -f $@
	@echo "equivalence of the ECO's final netlist"
	@$(EQUIVALENCE_RUN) $(ECO2_SRC)/design.json $< $(ECO2_BUILD)/synth/stages $(ECO2_BUILD)/equivalence-final \
	    > $(ECO2_BUILD)/equivalence-final.log 2>&1 || { tail -25 $(ECO2_BUILD)/equivalence-final.log; exit 1; }
	@tail -1 $(ECO2_BUILD)/equivalence-final.log
	@touch $@
.PHONY: eco2-equivalence-final
eco2-equivalence-final: $(ECO2_BUILD)/equivalence-final/passed

# The ECO's record view: cells added, removed and moved, the spare flops taken, the nets routed again by kind, the masks
# that change, and the start cells that must not move, from the two layouts
ECO2_RELEASE := 1.7
ECO2_HANDOFF := $(ECO2_BUILD)/handoff
ECO2_RECORD := $(ECO2_HANDOFF)/eco2_record.txt
$(ECO2_RECORD): $(ECO2_FINAL_DB) $(ECO2_USED) scripts/eco2_record.py
	@mkdir -p $(@D)
	python3 -B scripts/eco2_record.py --base $(ECO1_FINAL).def --eco $(ECO2_FINAL).def --edit $(ECO2_REPORTS)/edit.txt \
	    --changed $(ECO2_FLOW)/changed_nets.txt --released $(ECO2_FLOW)/2_route_released.txt --patch $(ECO2_PATCH) \
	    --spares $(FLOW_BUILD)/reports/spares.txt --used $(ECO2_USED) --release $(ECO2_RELEASE) --out $@ \
	    > $(ECO2_BUILD)/record.log || { cat $(ECO2_BUILD)/record.log; rm -f $@; exit 1; }
.PHONY: eco2-record
eco2-record: $(ECO2_RECORD)

# Whole sign-off of the ECO, then its hand-off views and their plain timing, and the project's layout, spare, scan,
# four-state and reset checks on its final layout
SIGNOFF_ECO2 ?= $(SIGNOFF_FULL)-eco2
ECO2_HANDOFF_VARIABLES := HANDOFF=$(ECO2_HANDOFF) HANDOFF_DB=$(ECO2_FINAL_DB) HANDOFF_DEF=$(ECO2_FINAL).def \
    HANDOFF_NETLIST=$(ECO2_FINAL).v HANDOFF_GDS=$(ECO2_FINAL_GDS) HANDOFF_BENCH=eco2-bench \
    HANDOFF_TB_LOGS=$(ECO2_TB_BUILD) HANDOFF_TB_TESTS="$(ECO2_TB_TESTS)" HANDOFF_USED_SPARES=$(ECO2_USED) \
    HANDOFF_EXTRA=$(ECO2_RECORD) RELEASE=$(ECO2_RELEASE)
ECO2_CHECKS := $(ECO2_BUILD)/checks
.PHONY: signoff-eco2
signoff-eco2: eco2-gds eco2-equivalence-final $(ECO2_DESIGN)
	@status=0; \
	signoff run $(ECO2_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO2) || status=1; \
	$(MAKE) --no-print-directory $(ECO2_RECORD) || status=1; \
	$(MAKE) --no-print-directory handoff handoff-timing $(ECO2_HANDOFF_VARIABLES) HANDOFF_RUN=$(SIGNOFF_ECO2) || status=1; \
	$(MAKE) --no-print-directory layout-checks CHECK_LAYOUT=$(ECO2_FINAL) CHECK_USED_SPARES=$(ECO2_USED) \
	    CHECK_SIGNOFF=$(SIGNOFF_ECO2) CHECKS_BUILD=$(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO2_FINAL).v SCAN_BUILD=$(ECO2_BUILD)/verif/scan || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO2_FINAL).v XCHECK_RTL="$(ECO2_RTL)" \
	    XCHECK_BUILD=$(ECO2_BUILD)/verif/xcheck || status=1; \
	$(MAKE) --no-print-directory reset-net RESET_DB=$(ECO2_FINAL_DB) RESET_SPEF=$(ECO2_FINAL).spef || status=1; \
	exit $$status

# pictures of the ECO: the new cells and the nets routed again over the whole block, and the changed region
ECO2_PICTURE_AREA ?= 1550 620 2268 1000
.PHONY: eco2-picture
eco2-picture: $(ECO2_BUILD)/$(TOP)_eco2.png $(ECO2_BUILD)/$(TOP)_eco2_region.png
$(ECO2_BUILD)/$(TOP)_eco2.png $(ECO2_BUILD)/$(TOP)_eco2_region.png &: $(ECO2_FINAL_DB) flow/picture.tcl
	@grep -v '^#' $(ECO2_NEW_CELLS) > $(ECO2_BUILD)/marks.txt
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO2_FINAL).def FLOW_PICTURE=$(ECO2_BUILD)/$(TOP)_eco2.png FLOW_PICTURE_ECO=1 \
	    FLOW_PICTURE_NETS=$(ECO2_FLOW)/changed_nets.txt FLOW_PICTURE_MARKS=$(ECO2_BUILD)/marks.txt FLOW_PICTURE_WIDTH=900 \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO2_BUILD)/picture.log 2>&1 \
	    || { tail -25 $(ECO2_BUILD)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO2_FINAL).def FLOW_PICTURE=$(ECO2_BUILD)/$(TOP)_eco2_region.png \
	    FLOW_PICTURE_ECO=1 FLOW_PICTURE_NETS=$(ECO2_FLOW)/changed_nets.txt FLOW_PICTURE_MARKS=$(ECO2_BUILD)/marks.txt \
	    FLOW_PICTURE_WIDTH=1000 FLOW_PICTURE_AREA="$(ECO2_PICTURE_AREA)" \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO2_BUILD)/picture_region.log 2>&1 \
	    || { tail -25 $(ECO2_BUILD)/picture_region.log; exit 1; }

# Checks of the ECO's own steps that rebuild nothing, for its faults: the comparison after a new synthesis of the copy
# as it stands, and the record's limits on a layout given as ECO2_CHECK_DEF
.PHONY: eco2-compare-fresh eco2-record-check eco2-record-fault
eco2-compare-fresh:
	@mkdir -p $(ECO2_CHECKS)/synth
	@$(SYNTH_RUN) $(ECO2_SRC)/design.json $(ECO2_CHECKS)/synth $(FLOW_SDC) > $(ECO2_CHECKS)/synth.log 2>&1 \
	    || { tail -25 $(ECO2_CHECKS)/synth.log; exit 1; }
	@python3 -B scripts/eco_compare.py --base $(ECO1_SYNTH) --new $(ECO2_CHECKS)/synth/$(TOP).v \
	    $(addprefix --liberty ,$(ECO1_LIBERTY)) $(addprefix --changed ,$(ECO2_REGISTERS)) \
	    --prove $(EQUIVALENCE_NETLISTS_RUN) --work $(ECO2_CHECKS)/compare --out $(ECO2_CHECKS)/compare.txt

ECO2_CHECK_DEF ?= $(ECO2_FINAL).def
eco2-record-check:
	@mkdir -p $(ECO2_CHECKS)
	@python3 -B scripts/eco2_record.py --base $(ECO1_FINAL).def --eco $(ECO2_CHECK_DEF) --edit $(ECO2_REPORTS)/edit.txt \
	    --changed $(ECO2_FLOW)/changed_nets.txt --released $(ECO2_FLOW)/2_route_released.txt --patch $(ECO2_PATCH) \
	    --spares $(FLOW_BUILD)/reports/spares.txt --used $(ECO2_USED) --release $(ECO2_RELEASE) \
	    --out $(ECO2_CHECKS)/record.txt > $(ECO2_CHECKS)/record.log; \
	status=$$?; grep -E '^(eco record|Limits of the ECO):' $(ECO2_CHECKS)/record.log $(ECO2_CHECKS)/record.txt; exit $$status

# The first clock tree buffer of the final layout two sites to the east, planted over the record's own input for the
# check to run on a copy of the build, as the sign-off's faults do
eco2-record-fault:
	@mkdir -p $(ECO2_CHECKS)
	@awk '!done && /^ *- clkbuf_/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    sub(/\( [0-9]+ /, "( " (x + 960) " "); done = 1 } { print }' $(ECO2_FINAL).def > $(ECO2_CHECKS)/clock_moved.def
	@mv $(ECO2_CHECKS)/clock_moved.def $(ECO2_CHECK_DEF)

# paths of the change at both corners, for the ECO's layout and for 1.4's, each on the flow's extraction of its final
# layout, so that the two compare alike
.PHONY: eco2-paths
eco2-paths: $(ECO2_FINAL_DB)
	@for corner in slow fast; do \
	  ECO_DB=$(ECO2_FINAL_DB) ECO_CELLS=$(ECO2_NEW_CELLS) FLOW_SDC=$(FLOW_SDC) ECO_CORNER=$$corner \
	      ECO_SPEF=$(ECO2_FINAL).spef $(LAYOUT_RUN) eco/layout/eco2_paths.tcl > $(ECO2_BUILD)/paths_$$corner.log 2>&1 \
	      || { tail -25 $(ECO2_BUILD)/paths_$$corner.log; exit 1; }; \
	  sed -n 's/^eco paths: /1.7: /p' $(ECO2_BUILD)/paths_$$corner.log; \
	  ECO_DB=$(ECO1_FINAL_DB) FLOW_SDC=$(FLOW_SDC) ECO_CORNER=$$corner ECO_SPEF=$(ECO1_FINAL).spef \
	      $(LAYOUT_RUN) eco/layout/eco2_paths.tcl > $(ECO2_BUILD)/paths_base_$$corner.log 2>&1 \
	      || { tail -25 $(ECO2_BUILD)/paths_base_$$corner.log; exit 1; }; \
	  sed -n 's/^eco paths: /1.4: /p' $(ECO2_BUILD)/paths_base_$$corner.log; \
	done
