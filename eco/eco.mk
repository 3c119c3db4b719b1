# Late change 1: the patched copy of release 1.3's sources, its synthesis and the metal-only ECO on 1.3's layout

ECO1 := eco/eco1
ECO1_BUILD ?= build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_CONFIG := signoff/hussar_eca_eco1.toml
ECO1_PATCHES := $(sort $(wildcard $(ECO1)/*.patch))
ECO1_COPIED := design.json $(RTL_FILES) doc model tb tests/cases
ECO1_SYNTH := $(ECO1_BUILD)/synth/$(TOP).v

.PHONY: eco1-source eco1-synth

# Every patch must apply whole, or the copy is not made.
eco1-source: $(ECO1_SRC)/applied
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(ECO1_COPIED) $(shell git ls-files doc model tb tests/cases 2>/dev/null)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r --parents $(ECO1_COPIED) $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 -d $(ECO1_SRC) --forward --batch --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@cd $(ECO1_SRC) && python3 -B model/gen_cases.py --only clear > gen_cases.log 2>&1 || { cat gen_cases.log; exit 1; }
	@touch $@

# The sign-off reads a design's files from the repository root, so its design file names the copy's files by their
# path from there. The flow's settings and constraints stay 1.3's.
ECO1_DESIGN := $(ECO1_BUILD)/design.json
$(ECO1_DESIGN): $(ECO1_SRC)/applied
	@python3 -c 'import json, sys; \
	    source, prefix = sys.argv[1], sys.argv[2]; design = json.load(open(source)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	    design["spec"] = prefix + design["spec"]; design["model"] = prefix + design["model"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO1_SRC)/design.json $(ECO1_SRC)/ $@
eco1-source: $(ECO1_DESIGN)

# synthesis of the patched copy with the unchanged script
$(ECO1_BUILD)/synth.key: $(ECO1_SRC)/applied FORCE
	$(call key,$(ECO1_SRC)/design.json $(addprefix $(ECO1_SRC)/,$(RTL_FILES)) $(FLOW_SDC) $(TOOL_FILES),$(SYNTH_RUN))

$(ECO1_SYNTH): $(ECO1_BUILD)/synth.key
	@mkdir -p $(@D) $(ECO1_BUILD)/logs
	@rm -rf $(@D)/stages
	@echo "synthesis of the patched copy"
	@$(SYNTH_RUN) $(ECO1_SRC)/design.json $(@D) $(FLOW_SDC) > $(ECO1_BUILD)/logs/synth.log 2>&1 \
	    || { tail -25 $(ECO1_BUILD)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-040|Chip area' $(ECO1_BUILD)/logs/synth.log
eco1-synth: $(ECO1_SYNTH)

# The new synthesis must equal 1.3's outside the cone of the changed register.
ECO1_REGISTER := u_front.u_ingress.err_frame*
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_LIBERTY := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach memory,$(CHECK_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
ECO1_COMPARE := $(ECO1_REPORTS)/compare.txt
.PHONY: eco1-compare
eco1-compare: $(ECO1_COMPARE)
$(ECO1_COMPARE): $(ECO1_SYNTH) $(SYNTH_NETLIST) scripts/eco_compare.py scripts/netlist_cones.py
	@mkdir -p $(@D)
	@python3 -B scripts/eco_compare.py --base $(SYNTH_NETLIST) --new $(ECO1_SYNTH) $(addprefix --liberty ,$(ECO1_LIBERTY)) \
	    --changed '$(ECO1_REGISTER)' --prove $(EQUIVALENCE_NETLISTS_RUN) --work $(ECO1_BUILD)/compare --out $@.new \
	    || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# The patch: the difference of the register's next state, mapped onto free spares of 1.3's layout
# Only Metal1 to Metal3 with Via1 and Via2 may change; every mask from Via3 up is held.
ECO1_ROUTE_LAYERS := Metal2-Metal3
ECO1_PATCH_LAYERS := Metal1,Metal2,Metal3
ECO1_HELD_LAYERS := TopMetal1 TopVia1 Metal5 Via4 Metal4 Via3
ECO1_FLOW := $(ECO1_BUILD)/flow
ECO1_PATCH := $(ECO1_REPORTS)/patch.txt
ECO1_EDITS := $(ECO1_REPORTS)/edits.txt
ECO1_USED := $(ECO1_REPORTS)/used_spares.txt
ECO1_FINAL := $(ECO1_BUILD)/final
ECO1_FINAL_DB := $(ECO1_FINAL).odb
ECO1_FINAL_GDS := $(ECO1_FINAL).gds
.PHONY: eco1 eco1-patch eco1-gds

$(ECO1_BUILD)/patch.key: $(ECO1_COMPARE) $(FINAL_DB) FORCE
	$(call key,$(ECO1_COMPARE) $(ECO1_SYNTH) $(SYNTH_NETLIST) $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def \
	    $(FLOW_BUILD)/reports/spares.txt scripts/eco_patch.py scripts/netlist_cones.py scripts/layout_files.py,\
	    $(ECO1_REGISTER) $(ECO1_PATCH_LAYERS))
$(ECO1_PATCH): $(ECO1_BUILD)/patch.key
	@mkdir -p $(@D)
	@python3 -B scripts/eco_patch.py --base $(SYNTH_NETLIST) --new $(ECO1_SYNTH) --routed $(FLOW_BUILD)/final.v \
	    --def $(FLOW_BUILD)/final.def --spares $(FLOW_BUILD)/reports/spares.txt $(addprefix --liberty ,$(ECO1_LIBERTY)) \
	    --register '$(ECO1_REGISTER)' --layers $(ECO1_PATCH_LAYERS) --out $(ECO1_REPORTS) > $(ECO1_REPORTS)/patch.log \
	    || { cat $(ECO1_REPORTS)/patch.log; rm -f $@; exit 1; }
	@grep -E '^(difference|check|patch):' $@
eco1-patch: $(ECO1_PATCH)

# the edit on the routed database of 1.3
$(ECO1_FLOW)/1_edit.key: $(ECO1_PATCH) $(FINAL_DB) FORCE
	$(call key,flow/eco1_edit.tcl $(FLOW_COMMON) $(FINAL_DB) $(ECO1_EDITS),$(ECO1_HELD_LAYERS))
$(ECO1_FLOW)/1_edit.def: $(ECO1_FLOW)/1_edit.key
	@echo "layout: eco1 edit"
	@ECO_EDITS=$(ECO1_EDITS) ECO_CHANGED=$(ECO1_FLOW)/changed_nets.txt ECO_HELD_LAYERS="$(ECO1_HELD_LAYERS)" \
	    FLOW_INPUT=$(FINAL_DB) FLOW_SDC=$(FLOW_SDC) FLOW_CLOCK_TREE=1 FLOW_OUTPUT=$(ECO1_FLOW)/1_edit \
	    $(LAYOUT_RUN) flow/eco1_edit.tcl > $(ECO1_FLOW)/1_edit.log 2>&1 \
	    || { tail -25 $(ECO1_FLOW)/1_edit.log; exit 1; }
	@grep '^eco:' $(ECO1_FLOW)/1_edit.log

# the changed nets, routed with every other net held
$(ECO1_FLOW)/2_route.key: $(ECO1_FLOW)/1_edit.def FORCE
	$(call key,flow/eco1_route.tcl flow/settings.tcl flow/checks.tcl $(TOOL_FILES) $(ECO1_FLOW)/1_edit.def \
	    $(ECO1_FLOW)/changed_nets.txt,$(ECO1_ROUTE_LAYERS))
$(ECO1_FLOW)/2_route.def: $(ECO1_FLOW)/2_route.key
	@echo "layout: eco1 route"
	@ECO_DEF=$(ECO1_FLOW)/1_edit.def ECO_CHANGED=$(ECO1_FLOW)/changed_nets.txt ECO_ROUTE_LAYERS=$(ECO1_ROUTE_LAYERS) \
	    FLOW_OUTPUT=$(ECO1_FLOW)/2_route $(LAYOUT_RUN) flow/eco1_route.tcl > $(ECO1_FLOW)/2_route.log 2>&1 \
	    || { tail -25 $(ECO1_FLOW)/2_route.log; exit 1; }
	@grep '^eco route:' $(ECO1_FLOW)/2_route.log
	@test ! -s $(ECO1_FLOW)/2_route_drc.rpt || { echo "eco route: violations in $(ECO1_FLOW)/2_route_drc.rpt"; exit 1; }

$(ECO1_FLOW)/3_splice.def: $(ECO1_FLOW)/2_route.def scripts/eco_splice.py
	@python3 -B scripts/eco_splice.py --patched $(ECO1_FLOW)/1_edit.def --routed $< \
	    --changed $(ECO1_FLOW)/changed_nets.txt --out $@ || { rm -f $@; exit 1; }

# final layout, its checks and its timing on the flow's extraction
$(ECO1_BUILD)/final.key: $(ECO1_FLOW)/3_splice.def FORCE
	$(call key,flow/eco1_final.tcl flow/settings.tcl flow/checks.tcl $(FLOW_SDC) $(TOOL_FILES) $(ECO1_FLOW)/3_splice.def)
$(ECO1_FINAL_DB): $(ECO1_BUILD)/final.key
	@echo "layout: eco1 final"
	@ECO_DEF=$(ECO1_FLOW)/3_splice.def FLOW_SDC=$(FLOW_SDC) FLOW_SPARES=$(FLOW_BUILD)/reports/spares.txt \
	    ECO_SPARES="$$(awk '/^spare /{print $$2}' $(ECO1_EDITS))" FLOW_OUTPUT=$(ECO1_FINAL) \
	    $(LAYOUT_RUN) flow/eco1_final.tcl > $(ECO1_BUILD)/final.log 2>&1 || { tail -25 $(ECO1_BUILD)/final.log; exit 1; }
	@grep -E '^(worst slack|tns|spares:)' $(ECO1_BUILD)/final.log
$(ECO1_FINAL).def $(ECO1_FINAL).v $(ECO1_FINAL).spef: $(ECO1_FINAL_DB) ;

$(ECO1_FINAL_GDS): $(ECO1_FINAL_DB) flow/gds.py
	@echo "gds: eco1"
	@$(PYTHON_EXE) flow/gds.py --def $(ECO1_FINAL).def --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    --out $@ > $(ECO1_BUILD)/gds.log 2>&1 || { rm -f $@; tail -25 $(ECO1_BUILD)/gds.log; exit 1; }
	@tail -1 $(ECO1_BUILD)/gds.log
eco1-gds: $(ECO1_FINAL_GDS)
eco1: eco1-gds

# Checks of the ECO's own steps that rebuild nothing, for its faults: the comparison after a new synthesis of the
# copy as it stands, the patch into a scratch folder, and the edit of 1.3's database by the edit list as it stands.
ECO1_CHECKS := $(ECO1_BUILD)/checks
.PHONY: eco1-compare-fresh eco1-patch-check eco1-edit-check
eco1-compare-fresh:
	@mkdir -p $(ECO1_CHECKS)/synth
	@$(SYNTH_RUN) $(ECO1_SRC)/design.json $(ECO1_CHECKS)/synth $(FLOW_SDC) > $(ECO1_CHECKS)/synth.log 2>&1 \
	    || { tail -25 $(ECO1_CHECKS)/synth.log; exit 1; }
	@python3 -B scripts/eco_compare.py --base $(SYNTH_NETLIST) --new $(ECO1_CHECKS)/synth/$(TOP).v \
	    $(addprefix --liberty ,$(ECO1_LIBERTY)) --changed '$(ECO1_REGISTER)' --prove $(EQUIVALENCE_NETLISTS_RUN) \
	    --work $(ECO1_CHECKS)/compare --out $(ECO1_CHECKS)/compare.txt

eco1-patch-check:
	@python3 -B scripts/eco_patch.py --base $(SYNTH_NETLIST) --new $(ECO1_SYNTH) --routed $(FLOW_BUILD)/final.v \
	    --def $(FLOW_BUILD)/final.def --spares $(FLOW_BUILD)/reports/spares.txt $(addprefix --liberty ,$(ECO1_LIBERTY)) \
	    --register '$(ECO1_REGISTER)' --layers $(ECO1_PATCH_LAYERS) --out $(ECO1_CHECKS)/patch | grep -E '^(check|patch):'

eco1-edit-check:
	@mkdir -p $(ECO1_CHECKS)
	@ECO_EDITS=$(ECO1_EDITS) ECO_CHANGED=$(ECO1_CHECKS)/changed_nets.txt ECO_HELD_LAYERS="$(ECO1_HELD_LAYERS)" \
	    FLOW_INPUT=$(FINAL_DB) FLOW_SDC=$(FLOW_SDC) FLOW_CLOCK_TREE=1 FLOW_OUTPUT=$(ECO1_CHECKS)/edit \
	    $(LAYOUT_RUN) flow/eco1_edit.tcl > $(ECO1_CHECKS)/edit.log 2>&1; \
	status=$$?; grep -E '^(eco:|Error)|ERROR' $(ECO1_CHECKS)/edit.log | grep -v 'new net'; exit $$status

# The patched testbench on the patched RTL, outside the sign-off, for the hand-off's latency record
ECO1_TB_BUILD := $(ECO1_BUILD)/verif/tb
ECO1_TB_TESTS := $(TB_TESTS) clear clear_stalls clear_soak
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
.PHONY: eco1-bench
eco1-bench: $(ECO1_SRC)/applied
	@$(MAKE) --no-print-directory bench TB_BUILD=$(ECO1_TB_BUILD) TB_TESTS="$(ECO1_TB_TESTS)" \
	    TB_SOURCES="$(ECO1_RTL) $(filter-out $(TB_RTL),$(TB_MACROS)) $(TB_CELLS) $(ECO1_SRC)/tb/hussar_eca_tb.sv" \
	    TB_RUN_FLAGS="$(TB_RUN_FLAGS) +cases=$(ECO1_SRC)/tests/cases"

# equivalence of the ECO's final netlist with the patched RTL
$(ECO1_BUILD)/final_folded.v: $(ECO1_FINAL_DB) flow/fold_copies.tcl
	@FLOW_INPUT=$(ECO1_FINAL_DB) FLOW_OUTPUT=$@ $(LAYOUT_RUN) flow/fold_copies.tcl > $(ECO1_BUILD)/fold_copies.log 2>&1 \
	    || { rm -f $@; tail -25 $(ECO1_BUILD)/fold_copies.log; exit 1; }
	@grep '^copies:' $(ECO1_BUILD)/fold_copies.log
$(ECO1_BUILD)/equivalence-final/passed: $(ECO1_BUILD)/final_folded.v $(ECO1_SYNTH)
	@rm -f $@
	@echo "equivalence of the ECO's final netlist"
	@$(EQUIVALENCE_RUN) $(ECO1_SRC)/design.json $< $(ECO1_BUILD)/synth/stages $(ECO1_BUILD)/equivalence-final \
	    > $(ECO1_BUILD)/equivalence-final.log 2>&1 || { tail -25 $(ECO1_BUILD)/equivalence-final.log; exit 1; }
	@tail -1 $(ECO1_BUILD)/equivalence-final.log
	@touch $@
.PHONY: eco1-equivalence-final
eco1-equivalence-final: $(ECO1_BUILD)/equivalence-final/passed

# The ECO's record view: the changed nets, the used spares and the masks that change, from the two layouts
ECO1_RELEASE := 1.4
ECO1_HANDOFF := $(ECO1_BUILD)/handoff
ECO1_RECORD := $(ECO1_HANDOFF)/eco1_record.txt
$(ECO1_RECORD): $(ECO1_FINAL_DB) $(ECO1_USED) scripts/eco_record.py
	@mkdir -p $(@D)
	python3 -B scripts/eco_record.py --base $(FLOW_BUILD)/final.def --eco $(ECO1_FINAL).def --used $(ECO1_USED) \
	    --release $(ECO1_RELEASE) --out $@ > $(ECO1_BUILD)/record.log || { cat $(ECO1_BUILD)/record.log; rm -f $@; exit 1; }

# Whole sign-off of the ECO, then its hand-off views and their plain timing, and the project's layout, spare, scan,
# four-state and reset checks on its final layout
SIGNOFF_ECO1 ?= $(SIGNOFF_FULL)-eco1
ECO1_HANDOFF_VARIABLES := HANDOFF=$(ECO1_HANDOFF) HANDOFF_DB=$(ECO1_FINAL_DB) HANDOFF_DEF=$(ECO1_FINAL).def \
    HANDOFF_NETLIST=$(ECO1_FINAL).v HANDOFF_GDS=$(ECO1_FINAL_GDS) HANDOFF_BENCH=eco1-bench \
    HANDOFF_TB_LOGS=$(ECO1_TB_BUILD) HANDOFF_TB_TESTS="$(ECO1_TB_TESTS)" HANDOFF_USED_SPARES=$(ECO1_USED) \
    HANDOFF_EXTRA=$(ECO1_RECORD) RELEASE=$(ECO1_RELEASE)
.PHONY: signoff-eco1
signoff-eco1: eco1-gds eco1-equivalence-final $(ECO1_DESIGN)
	@status=0; \
	signoff run $(ECO1_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO1) || status=1; \
	$(MAKE) --no-print-directory handoff handoff-timing $(ECO1_HANDOFF_VARIABLES) HANDOFF_RUN=$(SIGNOFF_ECO1) || status=1; \
	$(MAKE) --no-print-directory layout-checks CHECK_LAYOUT=$(ECO1_FINAL) CHECK_USED_SPARES=$(ECO1_USED) \
	    CHECK_SIGNOFF=$(SIGNOFF_ECO1) CHECKS_BUILD=$(ECO1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO1_FINAL).v SCAN_BUILD=$(ECO1_BUILD)/verif/scan || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO1_FINAL).v XCHECK_RTL="$(ECO1_RTL)" \
	    XCHECK_BUILD=$(ECO1_BUILD)/verif/xcheck || status=1; \
	$(MAKE) --no-print-directory reset-net RESET_DB=$(ECO1_FINAL_DB) RESET_SPEF=$(ECO1_FINAL).spef || status=1; \
	exit $$status

# pictures of the ECO: the changed nets and the rewired cells over the whole block, and around the patch
ECO1_PICTURE_AREA ?= 0 150 700 420
.PHONY: eco1-picture
eco1-picture: $(ECO1_BUILD)/$(TOP)_eco1.png $(ECO1_BUILD)/$(TOP)_eco1_patch.png
$(ECO1_BUILD)/marks.txt: $(ECO1_EDITS)
	@awk '$$1 == "spare" || $$1 == "rewire" { print $$2 }' $< > $@
$(ECO1_BUILD)/$(TOP)_eco1.png $(ECO1_BUILD)/$(TOP)_eco1_patch.png &: $(ECO1_FINAL_DB) $(ECO1_BUILD)/marks.txt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO1_FINAL).def FLOW_PICTURE=$(ECO1_BUILD)/$(TOP)_eco1.png FLOW_PICTURE_ECO=1 \
	    FLOW_PICTURE_NETS=$(ECO1_FLOW)/changed_nets.txt FLOW_PICTURE_MARKS=$(ECO1_BUILD)/marks.txt FLOW_PICTURE_WIDTH=900 \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO1_BUILD)/picture.log 2>&1 \
	    || { tail -25 $(ECO1_BUILD)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO1_FINAL).def FLOW_PICTURE=$(ECO1_BUILD)/$(TOP)_eco1_patch.png FLOW_PICTURE_ECO=1 \
	    FLOW_PICTURE_NETS=$(ECO1_FLOW)/changed_nets.txt FLOW_PICTURE_MARKS=$(ECO1_BUILD)/marks.txt FLOW_PICTURE_WIDTH=1000 \
	    FLOW_PICTURE_AREA="$(ECO1_PICTURE_AREA)" \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO1_BUILD)/picture_patch.log 2>&1 \
	    || { tail -25 $(ECO1_BUILD)/picture_patch.log; exit 1; }

# worst paths through the patch on a sign-off run's parasitics (ECO1_PATHS_RUN, the ECO's run by default)
ECO1_PATHS_RUN ?= $(SIGNOFF_ECO1)
.PHONY: eco1-paths
eco1-paths:
	@for corner in slow fast; do \
	  spef=$(ECO1_PATHS_RUN)/parasitics/$$(test $$corner = slow && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	  ECO_DB=$(ECO1_FINAL_DB) ECO_CELLS="$$(awk '/^spare /{print $$2}' $(ECO1_EDITS))" FLOW_SDC=$(FLOW_SDC) \
	      ECO_CORNER=$$corner ECO_SPEF=$$spef $(LAYOUT_RUN) scripts/eco_paths.tcl > $(ECO1_BUILD)/paths_$$corner.log 2>&1 \
	      || { tail -25 $(ECO1_BUILD)/paths_$$corner.log; exit 1; }; \
	  grep '^eco paths:' $(ECO1_BUILD)/paths_$$corner.log; \
	done
