# Physical flow of hussar_eca, from synthesis to GDS and the hand-off views

FLOW_BUILD ?= build/flow
EARLY_BUILD ?= build/signoff-early
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/hussar_eca.toml
TOP := hussar_eca
# Python with the klayout module, for the GDS
PYTHON_EXE ?= python3

FLOW_SDC := constraints/func.sdc
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/checks.tcl $(FLOW_SDC) $(TOOL_FILES)
RTL_FILES = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
    print(" ".join(os.path.join(os.path.dirname(sys.argv[1]), f) for f in d["files"]))' $(DESIGN_JSON))

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
FLOOR_DB := $(FLOW_BUILD)/2_floorplan.odb
PDN_DB := $(FLOW_BUILD)/3_pdn.odb
SWAP_DB := $(FLOW_BUILD)/4_scan_swap.odb
SPARES_DB := $(FLOW_BUILD)/4_1_spares.odb
FIRST_DB := $(FLOW_BUILD)/5_place_first.odb
STITCH_DB := $(FLOW_BUILD)/6_scan_stitch.odb
GLOBAL_DB := $(FLOW_BUILD)/7_place_global.odb
DETAIL_DB := $(FLOW_BUILD)/8_place_detail.odb
CLONE_DB := $(FLOW_BUILD)/9_clone.odb
RESET_TREE_DB := $(FLOW_BUILD)/9_1_reset_tree.odb
CTS_DB := $(FLOW_BUILD)/10_cts.odb
GLOBAL_ROUTE_DB := $(FLOW_BUILD)/11_global_route.odb
DETAIL_ROUTE_DB := $(FLOW_BUILD)/12_detail_route.odb
ECO_DB := $(FLOW_BUILD)/13_eco.odb
FINAL_DB := $(FLOW_BUILD)/final.odb
FINAL_GDS := $(FLOW_BUILD)/final.gds
HANDOFF := build/handoff
# release that the hand-off views are named as in their manifest
RELEASE ?= 1.3

.DELETE_ON_ERROR:
.PHONY: synth floorplan place clone reset-tree cts route eco final gds handoff picture-final picture-plan check-layout-fails equivalence-final equivalence early check-floorplan check-floorplan-fails check-flow-fails check-equivalence-fails picture ci-flow ci-faults clean-flow FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(SPARES_DB)
place: $(DETAIL_DB) $(FLOW_BUILD)/reports/timing_func.txt $(FLOW_BUILD)/reports/timing_shift.txt
clone: $(CLONE_DB)
reset-tree: $(RESET_TREE_DB)
cts: $(CTS_DB)
route: $(DETAIL_ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
ci-flow: synth $(GLOBAL_DB) equivalence early check-floorplan
ci-faults: check-floorplan-fails check-flow-fails check-equivalence-fails check-layout-fails

# $(call key,FILES,WORDS) rewrites the key only when the hash of the files, words and tool versions changes.
define key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "key $(notdir $@) changed"; fi
endef

# $(call layout,STAGE,INPUT,SCRIPT[,VARIABLES]) runs one flow script in the layout tool, on a database or the netlist.
define layout
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "layout: $(1)"
	@$(4) $(if $(filter %.odb,$(2)),FLOW_INPUT,FLOW_NETLIST)=$(2) FLOW_SDC=$(FLOW_SDC) FLOW_OUTPUT=$(FLOW_BUILD)/$(1) \
	    $(LAYOUT_RUN) $(3) \
	    > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -25 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

# synthesis
$(FLOW_BUILD)/synth.key: FORCE
	$(call key,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) $(TOOL_FILES),$(SYNTH_RUN))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.key
	@mkdir -p $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs
	@rm -rf $(FLOW_BUILD)/synth/stages
	@echo "synthesis"
	@$(SYNTH_RUN) $(DESIGN_JSON) $(FLOW_BUILD)/synth $(FLOW_SDC) > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -25 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-040|Chip area' $(FLOW_BUILD)/logs/1_synth.log

# registers that the layout may copy, each of which must have a reset
RESET_SET := $(FLOW_BUILD)/reports/reset_set.rst
$(FLOW_BUILD)/1_reset_set.key: $(SYNTH_NETLIST) FORCE
	$(call key,flow/reset_set.tcl $(FLOW_COMMON) $<)
$(RESET_SET): $(FLOW_BUILD)/1_reset_set.key
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	@echo "layout: reset set"
	@FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_OUTPUT=$@ $(LAYOUT_RUN) flow/reset_set.tcl \
	    > $(FLOW_BUILD)/logs/1_reset_set.log 2>&1 || { rm -f $@; tail -25 $(FLOW_BUILD)/logs/1_reset_set.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/1_reset_set.log

# floorplan, power grid and scan flops
$(FLOW_BUILD)/2_floorplan.key: $(SYNTH_NETLIST) $(RESET_SET) FORCE
	$(call key,flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST))
$(FLOOR_DB): $(FLOW_BUILD)/2_floorplan.key
	$(call layout,2_floorplan,$(SYNTH_NETLIST),flow/floorplan.tcl)

$(FLOW_BUILD)/3_pdn.key: $(FLOOR_DB) FORCE
	$(call key,flow/pdn.tcl $(FLOW_COMMON) $<)
$(PDN_DB): $(FLOW_BUILD)/3_pdn.key
	$(call layout,3_pdn,$(FLOOR_DB),flow/pdn.tcl)

$(FLOW_BUILD)/4_scan_swap.key: $(PDN_DB) FORCE
	$(call key,flow/scan_swap.tcl $(FLOW_COMMON) $<)
$(SWAP_DB): $(FLOW_BUILD)/4_scan_swap.key
	$(call layout,4_scan_swap,$(PDN_DB),flow/scan_swap.tcl)

# spare cells, fixed before placement
$(FLOW_BUILD)/4_1_spares.key: $(SWAP_DB) FORCE
	$(call key,flow/spares.tcl $(FLOW_COMMON) $<)
$(SPARES_DB): $(FLOW_BUILD)/4_1_spares.key
	$(call layout,4_1_spares,$(SWAP_DB),flow/spares.tcl)
	@grep '^spares:' $(FLOW_BUILD)/logs/4_1_spares.log

# placement and scan chains
$(FLOW_BUILD)/5_place_first.key: $(SPARES_DB) FORCE
	$(call key,flow/place_first.tcl $(FLOW_COMMON) $<)
$(FIRST_DB): $(FLOW_BUILD)/5_place_first.key
	$(call layout,5_place_first,$(SPARES_DB),flow/place_first.tcl)

$(FLOW_BUILD)/6_scan_stitch.key: $(FIRST_DB) FORCE
	$(call key,flow/scan_stitch.tcl $(FLOW_COMMON) $<)
$(STITCH_DB): $(FLOW_BUILD)/6_scan_stitch.key
	$(call layout,6_scan_stitch,$(FIRST_DB),flow/scan_stitch.tcl)

$(FLOW_BUILD)/7_place_global.key: $(STITCH_DB) FORCE
	$(call key,flow/place_global.tcl $(FLOW_COMMON) $<)
$(GLOBAL_DB): $(FLOW_BUILD)/7_place_global.key
	$(call layout,7_place_global,$(STITCH_DB),flow/place_global.tcl)

$(FLOW_BUILD)/8_place_detail.key: $(GLOBAL_DB) FORCE
	$(call key,flow/place_detail.tcl $(FLOW_COMMON) $<)
$(DETAIL_DB): $(FLOW_BUILD)/8_place_detail.key
	$(call layout,8_place_detail,$(GLOBAL_DB),flow/place_detail.tcl)

# clones, clock tree and routing
$(FLOW_BUILD)/9_clone.key: $(DETAIL_DB) FORCE
	$(call key,flow/clone.tcl $(FLOW_COMMON) $<)
$(CLONE_DB): $(FLOW_BUILD)/9_clone.key
	$(call layout,9_clone,$(DETAIL_DB),flow/clone.tcl)

$(FLOW_BUILD)/9_1_reset_tree.key: $(CLONE_DB) FORCE
	$(call key,flow/reset_tree.tcl $(FLOW_COMMON) $<)
$(RESET_TREE_DB): $(FLOW_BUILD)/9_1_reset_tree.key
	$(call layout,9_1_reset_tree,$(CLONE_DB),flow/reset_tree.tcl)
	@grep '^reset tree:' $(FLOW_BUILD)/logs/9_1_reset_tree.log

$(FLOW_BUILD)/10_cts.key: $(RESET_TREE_DB) FORCE
	$(call key,flow/cts.tcl flow/memories.tcl $(FLOW_COMMON) $<)
$(CTS_DB): $(FLOW_BUILD)/10_cts.key
	$(call layout,10_cts,$(RESET_TREE_DB),flow/cts.tcl)

$(FLOW_BUILD)/11_global_route.key: $(CTS_DB) FORCE
	$(call key,flow/global_route.tcl $(FLOW_COMMON) $<)
$(GLOBAL_ROUTE_DB): $(FLOW_BUILD)/11_global_route.key
	$(call layout,11_global_route,$(CTS_DB),flow/global_route.tcl,FLOW_CLOCK_TREE=1)

$(FLOW_BUILD)/12_detail_route.key: $(GLOBAL_ROUTE_DB) FORCE
	$(call key,flow/detail_route.tcl $(FLOW_COMMON) $<)
$(DETAIL_ROUTE_DB): $(FLOW_BUILD)/12_detail_route.key
	$(call layout,12_detail_route,$(GLOBAL_ROUTE_DB),flow/detail_route.tcl,FLOW_CLOCK_TREE=1)

# The repair on extracted wires reads parasitics from a session of their own.
$(FLOW_BUILD)/13_eco.key: $(DETAIL_ROUTE_DB) FORCE
	$(call key,flow/extract.tcl flow/eco.tcl $(FLOW_COMMON) $<)
$(ECO_DB): $(FLOW_BUILD)/13_eco.key
	$(call layout,13_eco_parasitics,$(DETAIL_ROUTE_DB),flow/extract.tcl,FLOW_CLOCK_TREE=1)
	$(call layout,13_eco,$(DETAIL_ROUTE_DB),flow/eco.tcl,FLOW_CLOCK_TREE=1 FLOW_SPEF=$(FLOW_BUILD)/13_eco_parasitics.spef)
	@grep '^eco:' $(FLOW_BUILD)/logs/13_eco.log

$(FLOW_BUILD)/final.key: $(ECO_DB) FORCE
	$(call key,flow/final.tcl flow/memories.tcl $(FLOW_COMMON) $<)
$(FINAL_DB): $(FLOW_BUILD)/final.key
	$(call layout,final,$(ECO_DB),flow/final.tcl,FLOW_CLOCK_TREE=1)

$(FLOW_BUILD)/%.def $(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb ;

# GDS from the final DEF and the kit's layouts
$(FINAL_GDS): $(FINAL_DB) flow/gds.py
	@echo "gds"
	@$(PYTHON_EXE) flow/gds.py --def $(FLOW_BUILD)/final.def --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    --out $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 || { rm -f $@; tail -25 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/gds.log

# hand-off views, one corner a session
# Every view and the timing sessions write below $(HANDOFF). HANDOFF_RUN names the sign-off run that judged the layout.
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TIMING := $(HANDOFF)/timing
HANDOFF_RUN ?=
# the layout that the views are written from, 1.3's by default
HANDOFF_DB ?= $(FINAL_DB)
HANDOFF_DEF ?= $(FLOW_BUILD)/final.def
HANDOFF_NETLIST ?= $(FLOW_BUILD)/final.v
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_BENCH ?= bench
HANDOFF_TB_LOGS ?= $(TB_BUILD)
HANDOFF_TB_TESTS ?= $(TB_TESTS)
HANDOFF_USED_SPARES ?=
HANDOFF_EXTRA ?=
HANDOFF_MODES := func shift
HANDOFF_SLOW := slow_1p08V_125C
HANDOFF_FAST := fast_1p32V_m40C
HANDOFF_SPEF_SLOW := $(HANDOFF)/$(TOP)_$(HANDOFF_SLOW)_max_rc.spef
HANDOFF_SPEF_FAST := $(HANDOFF)/$(TOP)_$(HANDOFF_FAST)_min_rc.spef
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SLOW) $(HANDOFF_FAST),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v \
    $(HANDOFF_SPEF_SLOW) $(HANDOFF_SPEF_FAST) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF)/latency.txt $(HANDOFF)/clones.rst \
    $(HANDOFF)/spares.txt $(HANDOFF_EXTRA)
HANDOFF_STA = sta -no_init -no_splash -threads 4 -exit
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: handoff-timing handoff-fails
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode).measure.sdc $(HANDOFF_WORK)/$(mode).views.sdc \
    $(HANDOFF_WORK)/$(mode)/slow.arrivals $(HANDOFF_WORK)/$(mode)/fast.arrivals)

# $(call handoff_view,VIEW,LOG,TOOL[,VARIABLES]) writes one view with flow/handoff.tcl.
define handoff_view
	@mkdir -p $(HANDOFF_WORK)
	@echo "hand-off: $(2)"
	@$(4) FLOW_VIEW=$(1) FLOW_HANDOFF=$(HANDOFF) FLOW_WORK=$(HANDOFF_WORK) FLOW_INPUT=$(HANDOFF_DB) \
	    FLOW_DEF=$(HANDOFF_DEF) $(3) flow/handoff.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	    || { tail -25 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

# $(call handoff_sta,LOG,CORNER,SDC,VARIABLES) runs one plain timing session on the hand-off netlist.
define handoff_sta
	@mkdir -p $(@D)
	@HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v HANDOFF_SDC=$(3) \
	    HANDOFF_SPEF=$(if $(filter slow,$(2)),$(HANDOFF_SPEF_SLOW),$(HANDOFF_SPEF_FAST)) $(4) \
	    $(HANDOFF_STA) scripts/handoff_timing.tcl > $(1) 2>&1 || { rm -f $@; tail -25 $(1); exit 1; }
endef

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).pg.v: $(HANDOFF_DB) flow/handoff.tcl
	$(call handoff_view,netlist,netlist,$(LAYOUT_RUN))

$(HANDOFF)/$(TOP).lef: $(HANDOFF_DB) flow/handoff.tcl
	$(call handoff_view,lef,lef,$(LAYOUT_RUN))

$(HANDOFF_SPEF_SLOW) $(HANDOFF_SPEF_FAST) &: $(HANDOFF_DEF) flow/handoff.tcl
	$(call handoff_view,spef,spef,$(HANDOFF_OPENROAD))

# Port budgets are first taken from the clock edge to measure the tree, and then from the register nearest its mean.
$(HANDOFF_WORK)/%.measure.sdc: constraints/%.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	@HANDOFF_MODE_SDC=$< HANDOFF_OUTPUT=$@ $(HANDOFF_STA) scripts/handoff_sdc.tcl

$(HANDOFF_WORK)/%/slow.arrivals: $(HANDOFF_WORK)/%.measure.sdc $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF_SLOW) scripts/handoff_timing.tcl
	$(call handoff_sta,$(@D)/slow.log,slow,$<,HANDOFF_ARRIVALS=$@)

$(HANDOFF_WORK)/%/fast.arrivals: $(HANDOFF_WORK)/%.measure.sdc $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF_FAST) scripts/handoff_timing.tcl
	$(call handoff_sta,$(@D)/fast.log,fast,$<,HANDOFF_ARRIVALS=$@)

$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF_WORK)/%/slow.arrivals $(HANDOFF_WORK)/%/fast.arrivals scripts/handoff_sdc.tcl
	@HANDOFF_MODE_SDC=$< HANDOFF_OUTPUT=$@ HANDOFF_ARRIVALS="$(word 2,$^) $(word 3,$^)" \
	    $(HANDOFF_STA) scripts/handoff_sdc.tcl

# The timing models are written without the port drivers, whose cell would enter every arc.
$(HANDOFF_WORK)/%.views.sdc: $(HANDOFF)/$(TOP)_%.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(TOP)_%_$(HANDOFF_SLOW).lib: $(HANDOFF_WORK)/%.views.sdc $(HANDOFF_SPEF_SLOW) $(HANDOFF_DB) flow/handoff.tcl
	$(call handoff_view,model,$*_slow,$(LAYOUT_RUN),FLOW_MODE=$* FLOW_CORNER=slow FLOW_SDC=$< FLOW_SPEF=$(HANDOFF_SPEF_SLOW))

$(HANDOFF)/$(TOP)_%_$(HANDOFF_FAST).lib: $(HANDOFF_WORK)/%.views.sdc $(HANDOFF_SPEF_FAST) $(HANDOFF_DB) flow/handoff.tcl
	$(call handoff_view,model,$*_fast,$(LAYOUT_RUN),FLOW_MODE=$* FLOW_CORNER=fast FLOW_SDC=$< FLOW_SPEF=$(HANDOFF_SPEF_FAST))

# The testbench runs again, so that the record follows the RTL as it stands.
$(HANDOFF)/latency.txt: $(HANDOFF_BENCH) scripts/handoff_latency.py
	@mkdir -p $(@D)
	python3 -B scripts/handoff_latency.py --logs $(HANDOFF_TB_LOGS) --tests $(HANDOFF_TB_TESTS) --out $@

$(HANDOFF)/clones.rst: runs/clones.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/spares.txt: $(HANDOFF_DEF) scripts/spare_list.py $(HANDOFF_USED_SPARES)
	@mkdir -p $(@D)
	python3 -B scripts/spare_list.py --def $< --lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $(if $(HANDOFF_USED_SPARES),--used $(HANDOFF_USED_SPARES)) --out $@

# Files that are no view of this hand-off, from an earlier one, are removed before the manifest lists the folder.
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	@find $(HANDOFF) -maxdepth 1 -type f $(foreach view,$(HANDOFF_VIEWS) $@,! -name $(notdir $(view))) -print -delete
	python3 -B scripts/handoff_manifest.py --views $(HANDOFF_VIEWS) --def $(HANDOFF_DEF) \
	    --release $(RELEASE) $(if $(HANDOFF_RUN),--run $(HANDOFF_RUN)) --out $@
	@cat $@

# plain timing of the hand-off views against the sign-off run
$(HANDOFF_TIMING)/%_slow.slack: $(HANDOFF)/$(TOP)_%.sdc $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF_SLOW) scripts/handoff_timing.tcl
	$(call handoff_sta,$(HANDOFF_TIMING)/$*_slow.log,slow,$<,HANDOFF_REPORTS=$(HANDOFF_TIMING)/$*_slow)

$(HANDOFF_TIMING)/%_fast.slack: $(HANDOFF)/$(TOP)_%.sdc $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF_FAST) scripts/handoff_timing.tcl
	$(call handoff_sta,$(HANDOFF_TIMING)/$*_fast.log,fast,$<,HANDOFF_REPORTS=$(HANDOFF_TIMING)/$*_fast)

handoff-timing: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TIMING)/$(mode)_slow.slack $(HANDOFF_TIMING)/$(mode)_fast.slack)
	@test -n "$(HANDOFF_RUN)" || { echo "handoff-timing: name the sign-off run, HANDOFF_RUN=build/signoff/RUN"; exit 1; }
	python3 -B scripts/handoff_timing.py --slacks $(HANDOFF_TIMING) --modes $(HANDOFF_MODES) \
	    --corners slow=$(HANDOFF_SLOW) fast=$(HANDOFF_FAST) --report $(HANDOFF_RUN)/report.json --out $(HANDOFF_TIMING)/slack.txt
	@cat $(HANDOFF_TIMING)/slack.txt

# Worst setup and hold from scan_en in mode shift on the hand-off views, one corner a session. Mode func holds
# scan_en, so the same script must stop there for want of a path.
SCAN_ENABLE_TIMING := $(HANDOFF_TIMING)/scan_en.txt
define scan_enable_sta
	HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v HANDOFF_TOP=$(TOP) HANDOFF_SDC=$(3) \
	    HANDOFF_SPEF=$(if $(filter slow,$(2)),$(HANDOFF_SPEF_SLOW),$(HANDOFF_SPEF_FAST)) HANDOFF_OUTPUT=$(1) \
	    $(HANDOFF_STA) scripts/scan_enable_timing.tcl > $(1).log 2>&1
endef
.PHONY: scan-enable-timing scan-enable-timing-fails
scan-enable-timing: $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF_SLOW) $(HANDOFF_SPEF_FAST) $(HANDOFF)/$(TOP)_shift.sdc \
    scripts/scan_enable_timing.tcl
	@mkdir -p $(HANDOFF_TIMING)
	@for corner in slow fast; do \
	  $(call scan_enable_sta,$(HANDOFF_TIMING)/scan_en_$$corner.txt,$$corner,$(HANDOFF)/$(TOP)_shift.sdc) \
	    || { tail -5 $(HANDOFF_TIMING)/scan_en_$$corner.txt.log; exit 1; }; \
	done
	@{ echo "# Slack in ns of the worst paths from scan_en in mode shift, kit's Liberty, hand-off views"; \
	  cat $(HANDOFF_TIMING)/scan_en_slow.txt $(HANDOFF_TIMING)/scan_en_fast.txt; } > $(SCAN_ENABLE_TIMING)
	@cat $(SCAN_ENABLE_TIMING)
	@awk '!/^#/ && $$3 < 0 { bad = 1 } END { exit bad }' $(SCAN_ENABLE_TIMING) \
	    || { echo "scan enable: a path from scan_en misses"; exit 1; }

scan-enable-timing-fails: $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF_FAST) $(HANDOFF)/$(TOP)_func.sdc scripts/scan_enable_timing.tcl
	@mkdir -p $(HANDOFF_TIMING)
	@if $(call scan_enable_sta,$(HANDOFF_TIMING)/scan_en_func.txt,fast,$(HANDOFF)/$(TOP)_func.sdc); then \
	  echo "scan enable: mode func gave a path from scan_en"; exit 1; \
	elif grep -q 'no max path from scan_en' $(HANDOFF_TIMING)/scan_en_func.txt.log; then \
	  echo "scan enable: stops on mode func, where scan_en has no path, as it must"; \
	else tail -5 $(HANDOFF_TIMING)/scan_en_func.txt.log; exit 1; fi

# faults in copies of their inputs that the hand-off scripts must stop on
handoff-fails: $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF_SLOW) $(HANDOFF)/$(TOP)_func.sdc
	python3 -B scripts/handoff_faults.py --handoff $(HANDOFF) --mode-sdc constraints/func.sdc --work $(HANDOFF_WORK)/faults \
	    --sta "$(HANDOFF_STA)"

# equivalence of the routed netlist
# Register copies are checked against their sources pin by pin and then folded into them, because the equivalence
# job starts both designs from any state, in which a copy and its source could differ until their first load.
$(FLOW_BUILD)/final_folded.v: $(FINAL_DB) flow/fold_copies.tcl
	@FLOW_INPUT=$(FINAL_DB) FLOW_OUTPUT=$@ $(LAYOUT_RUN) flow/fold_copies.tcl > $(FLOW_BUILD)/logs/fold_copies.log 2>&1 \
	    || { rm -f $@; tail -25 $(FLOW_BUILD)/logs/fold_copies.log; exit 1; }
	@grep '^copies:' $(FLOW_BUILD)/logs/fold_copies.log
$(FLOW_BUILD)/equivalence-final/passed: $(FLOW_BUILD)/final_folded.v
	@rm -f $@
	@echo "equivalence of the final netlist"
	@$(EQUIVALENCE_RUN) $(DESIGN_JSON) $< $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equivalence-final \
	    > $(FLOW_BUILD)/logs/equivalence-final.log 2>&1 || { tail -25 $(FLOW_BUILD)/logs/equivalence-final.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/equivalence-final.log
	@touch $@
equivalence-final: $(FLOW_BUILD)/equivalence-final/passed

# timing after placement, in each mode
$(FLOW_BUILD)/reports/timing_%.txt: $(DETAIL_DB) flow/report.tcl constraints/%.sdc
	@mkdir -p $(@D)
	@FLOW_INPUT=$(DETAIL_DB) FLOW_SDC=constraints/$*.sdc $(LAYOUT_RUN) flow/report.tcl > $@.log 2>&1 \
	    || { tail -25 $@.log; exit 1; }
	@sed -n '/^Startpoint/,$$p' $@.log > $@
	@grep -E '^(wns|tns|worst slack)' $@ || true

# equivalence of the stitched netlist with the RTL
$(FLOW_BUILD)/equivalence.key: $(GLOBAL_DB) FORCE
	$(call key,$(FLOW_BUILD)/7_place_global.v $(DESIGN_JSON) $(RTL_FILES) $(TOOL_FILES))
$(FLOW_BUILD)/equivalence/passed: $(FLOW_BUILD)/equivalence.key
	@rm -f $@
	@echo "equivalence"
	@$(EQUIVALENCE_RUN) $(DESIGN_JSON) $(FLOW_BUILD)/7_place_global.v $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equivalence \
	    > $(FLOW_BUILD)/logs/equivalence.log 2>&1 || { tail -25 $(FLOW_BUILD)/logs/equivalence.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/equivalence.log
	@cp $< $@
equivalence: $(FLOW_BUILD)/equivalence/passed

# constraints on the placed design
early: $(GLOBAL_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/7_place_global.def --out $(EARLY_BUILD) -j 8

# floorplan and scan targets
check-floorplan: $(GLOBAL_DB)
	python3 flow/check_floorplan.py --start $(FLOW_BUILD)/2_floorplan.def $(FLOW_BUILD)/7_place_global.def

# faults that the checks must catch
check-floorplan-fails: $(GLOBAL_DB)
	python3 tests/cases/bad_floorplan.py $(FLOW_BUILD)/7_place_global.def $(FLOW_BUILD)/faults

check-flow-fails: $(STITCH_DB) $(SYNTH_NETLIST)
	LAYOUT_RUN="$(LAYOUT_RUN)" tests/cases/flow_faults.sh $(FLOW_BUILD)/faults $(STITCH_DB) $(SYNTH_NETLIST)

check-equivalence-fails: $(GLOBAL_DB) $(SYNTH_NETLIST)
	EQUIVALENCE_RUN="$(EQUIVALENCE_RUN)" tests/cases/equivalence_fault.sh $(DESIGN_JSON) $(FLOW_BUILD)/7_place_global.v \
	    $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/faults/equivalence

# faults in copies of the routed layout that the checks of the last stages must catch
check-layout-fails: $(FINAL_DB) flow/check_faults.sh flow/plant_fault.tcl
	LAYOUT_RUN="$(LAYOUT_RUN)" PYTHON_EXE=$(PYTHON_EXE) flow/check_faults.sh $(FLOW_BUILD)/faults/layout $(FLOW_BUILD)

# picture of the placed design
picture: $(FLOW_BUILD)/$(TOP).png
$(FLOW_BUILD)/$(TOP).png: $(DETAIL_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/8_place_detail.def FLOW_PICTURE=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 \
	    || { tail -25 $(FLOW_BUILD)/logs/picture.log; exit 1; }

# picture of the routed design
picture-final: $(FLOW_BUILD)/$(TOP)_final.png
$(FLOW_BUILD)/$(TOP)_final.png: $(FINAL_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=600 \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_final.log 2>&1 \
	    || { tail -25 $(FLOW_BUILD)/logs/picture_final.log; exit 1; }

# plan view of the routed design: memories, cell area, TopMetal1 straps and signal pins
picture-plan: $(FLOW_BUILD)/$(TOP)_plan.png
$(FLOW_BUILD)/$(TOP)_plan.png: $(FINAL_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=900 FLOW_PICTURE_PLAN=1 \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture_plan.log 2>&1 \
	    || { tail -25 $(FLOW_BUILD)/logs/picture_plan.log; exit 1; }

clean-flow:
	rm -rf $(FLOW_BUILD) $(EARLY_BUILD)

# The rule that the layout copies only registers with a reset, held by the reset set, the scan stitch and the clone
# stage. Each target runs that stage again on its built input into a scratch folder and rebuilds nothing, so that a
# fault planted over the input (reset-fault-plant) shows; the sign-off configuration's faults use them.
RESET_CHECKS := $(FLOW_BUILD)/checks/reset
RESET_FAULT_FLOP := u_back.u_egress.advance$$_DFF_PP0_
.PHONY: check-reset-set check-reset-stitch check-reset-clone reset-fault-plant

# $(call reset_check,NAME,INPUT VARIABLE,SCRIPT,LINES) keeps the stage's log and prints its lines of interest.
define reset_check
	@mkdir -p $(RESET_CHECKS)
	@$(2) FLOW_SDC=$(FLOW_SDC) FLOW_OUTPUT=$(RESET_CHECKS)/$(1) FLOW_SPARES=$(FLOW_BUILD)/reports/spares.txt \
	    $(LAYOUT_RUN) $(3) > $(RESET_CHECKS)/$(1).log 2>&1; \
	status=$$?; grep -E '^($(4)|Error)' $(RESET_CHECKS)/$(1).log; exit $$status
endef

check-reset-set:
	$(call reset_check,reset_set.rst,FLOW_NETLIST=$(SYNTH_NETLIST),flow/reset_set.tcl,reset set)

check-reset-stitch:
	$(call reset_check,6_scan_stitch,FLOW_INPUT=$(FIRST_DB),flow/scan_stitch.tcl,scan: [0-9]+ flops moved)

check-reset-clone:
	$(call reset_check,9_clone,FLOW_INPUT=$(DETAIL_DB),flow/clone.tcl,clone: pass)

# RESET_FAULT=synth, stitch or clone ties the reset of the widest flop high in that stage's input, in place.
reset-fault-plant:
	@case "$(RESET_FAULT)" in \
	  synth) python3 -B tests/cases/plant_reset_fault.py $(SYNTH_NETLIST) '\$(RESET_FAULT_FLOP)' ;; \
	  stitch) FAULT_DB=$(FIRST_DB) FAULT_FLOP='$(RESET_FAULT_FLOP)' $(LAYOUT_RUN) tests/cases/plant_reset_fault.tcl | grep '^fault' ;; \
	  clone) FAULT_DB=$(DETAIL_DB) FAULT_FLOP='$(RESET_FAULT_FLOP)' $(LAYOUT_RUN) tests/cases/plant_reset_fault.tcl | grep '^fault' ;; \
	  *) echo "usage: make reset-fault-plant RESET_FAULT=synth|stitch|clone"; exit 1 ;; \
	esac

# Start view of the sign-off's [frozen] check: release 1.0 rebuilt from its commit in a folder of its own, and its
# final layout cut down to the die, rows, memories, pins and TopMetal1 supply straps.
FROZEN_RELEASE := 1.0
FROZEN_COMMIT := ff9fd3d
FROZEN_START := signoff/hussar_eca_$(FROZEN_RELEASE)_start.def
FROZEN_WORK := build/release-$(FROZEN_RELEASE)
.PHONY: frozen-start
frozen-start:
	rm -rf $(FROZEN_WORK)
	mkdir -p $(FROZEN_WORK)
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_WORK)
	$(MAKE) -C $(FROZEN_WORK) gds > $(FROZEN_WORK).log 2>&1 || { tail -25 $(FROZEN_WORK).log; exit 1; }
	python3 -B scripts/frozen_start.py --release $(FROZEN_RELEASE) --commit $(FROZEN_COMMIT) \
	    $(FROZEN_WORK)/build/flow/final.def $(FROZEN_START)

# A release's routed layout rebuilt from its commit alone, in a folder of its own, and compared byte for byte with the
# layout in FLOW_BUILD. The GDS carries the time it was written, so the DEF and the netlist stand for it.
REBUILD_COMMIT ?= HEAD
REBUILD_WORK := build/rebuild
.PHONY: rebuild-check
rebuild-check:
	rm -rf $(REBUILD_WORK)
	mkdir -p $(REBUILD_WORK)
	git archive $(REBUILD_COMMIT) | tar -x -C $(REBUILD_WORK)
	$(MAKE) -C $(REBUILD_WORK) gds > $(REBUILD_WORK).log 2>&1 || { tail -25 $(REBUILD_WORK).log; exit 1; }
	@status=0; \
	for file in final.def final.v; do \
	  if cmp -s $(REBUILD_WORK)/build/flow/$$file $(FLOW_BUILD)/$$file; then \
	    echo "rebuild: $$file of $(REBUILD_COMMIT) equals $(FLOW_BUILD)/$$file"; \
	  else echo "rebuild: $$file of $(REBUILD_COMMIT) differs from $(FLOW_BUILD)/$$file"; status=1; fi; \
	done; \
	exit $$status

# The reset tree of a layout in each mode, on the flow's extracted wires (RESET_DB and RESET_SPEF, the final layout
# by default). In shift mode rst_n has no hold check, so removal is untimed there.
RESET_DB ?= $(FINAL_DB)
RESET_SPEF ?= $(FLOW_BUILD)/final.spef
.PHONY: reset-net
reset-net:
	@for mode in func shift; do \
	  echo "== $$mode"; \
	  untimed=$$(test $$mode = shift && echo min); \
	  RESET_DB=$(RESET_DB) RESET_SDC=constraints/$$mode.sdc RESET_SPEF=$(RESET_SPEF) RESET_UNTIMED=$$untimed \
	      $(LAYOUT_RUN) scripts/reset_net.tcl \
	      2>&1 | grep -E '^(reset tree|Error)' || exit 1; \
	done

# The clock tree of a layout at slow, level by level, with the arrival statistics at the registers (CLOCK_DB and
# CLOCK_SPEF, the final layout by default; CLOCK_SPEF=placement estimates wires from placement)
CLOCK_DB ?= $(FINAL_DB)
CLOCK_SPEF ?= $(FLOW_BUILD)/final.spef
.PHONY: clock-stages
clock-stages:
	@CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(LAYOUT_RUN) scripts/clock_stages.tcl
