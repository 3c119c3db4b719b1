# The 140 MHz part: release 1.7's function (late changes 1 and 2 over release 1.3's sources), hardened in a tree of its
# own with 1.3's flow, constraints and outline

P140 := p140
P140_BUILD ?= build/p140
P140_TREE := $(P140_BUILD)/src
P140_PERIOD := 7.14
P140_CONFIG := signoff/hussar_eca.toml
P140_DESIGN := $(P140_BUILD)/design.json
P140_RELEASE ?= 1.8
P140_MAKE = $(MAKE) --no-print-directory -C $(P140_TREE) TB_PERIOD_NS=$(P140_PERIOD) RELEASE=$(P140_RELEASE)

# runs of the testbench
P140_TB_TESTS := workload stalls config framing reset index soak1 soak2 testmode clear clear_stalls clear_soak
P140_MAKE += TB_TESTS="$(P140_TB_TESTS)"

.PHONY: p140-source signoff-p140 ci-p140 ci-p140-flow p140-power-budget

# late change 2's patched copy with the part's own files over it
p140-source: eco2-source
	@python3 -B scripts/grade_tree.py --base . --patched $(ECO2_SRC) --grade $(P140) --period $(P140_PERIOD) \
	    --tree $(P140_TREE) --design $(P140_DESIGN) $(TREE_RUNS)

# any target of the tree, such as make p140-place or p140-gds
p140-%: p140-source
	@$(P140_MAKE) $*

# Whole sign-off of the part, then its hand-off views and their plain timing and the project's layout, spare, scan,
# four-state and reset checks, each in the tree, whose build folder holds the sign-off folder.
P140_RUN = build/signoff/$(notdir $(SIGNOFF_FULL))
P140_SIGNOFF = $(P140_BUILD)/$(P140_RUN)
P140_GIT := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR)
signoff-p140: p140-source
	@$(P140_MAKE) gds equivalence-final
	@status=0; \
	signoff run $(P140_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(P140_SIGNOFF) || status=1; \
	$(P140_GIT) $(P140_MAKE) handoff handoff-timing HANDOFF_RUN=$(P140_RUN) || status=1; \
	$(P140_MAKE) scan-enable-timing scan-enable-timing-fails || status=1; \
	$(P140_MAKE) layout-checks CHECK_SIGNOFF=$(P140_RUN) || status=1; \
	$(P140_MAKE) scan-check xcheck || status=1; \
	$(P140_MAKE) reset-net || status=1; \
	exit $$status

# function checks of the part's configuration and the stall sweeps, for the landing checks
ci-p140: p140-source
	signoff run $(P140_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_BUILD)/function
	@for test in phases phases2 phases3 phases4; do $(P140_MAKE) bench-one TEST=$$test || exit 1; done

# the flow through global placement with the equivalence proof, the early sign-off run, the floorplan check and the
# faults that those checks must catch, for the landing checks
ci-p140-flow: p140-source
	@$(P140_MAKE) synth build/flow/7_place_global.odb equivalence check-floorplan
	signoff run $(P140_CONFIG) --early $(P140_BUILD)/build/flow/7_place_global.def --out $(SIGNOFF_BUILD)/early -j 8
	@$(P140_MAKE) ci-faults

# power budget of the part's layout from a sign-off run with power, ir and slack (POWER_RUN, a folder of the tree)
p140-power-budget: p140-source
	@$(P140_MAKE) power-budget POWER_RUN=$(POWER_RUN) CHECKS_BUILD=build/checks
