# Speed grade 166: release 1.4's function hardened at 6.0 ns, built in a source tree of its own

G166 := grade166
G166_BUILD ?= build/g166
G166_TREE := $(G166_BUILD)/src
G166_PERIOD := 6.0
G166_CONFIG := signoff/hussar_eca_166.toml
G166_DESIGN := $(G166_BUILD)/design.json
G166_MAKE = $(MAKE) --no-print-directory -C $(G166_TREE) TB_PERIOD_NS=$(G166_PERIOD) RELEASE=1.8/hussar_eca_166

.PHONY: g166-source

# The tree is release 1.4's patched copy with the grade's files over it, and 1.3's flow and checks run in it.
g166-source: eco1-source
	@python3 -B scripts/grade_tree.py --base . --patched $(ECO1_SRC) --grade $(G166) --period $(G166_PERIOD) \
	    --tree $(G166_TREE) --design $(G166_DESIGN) $(TREE_RUNS)

# any target of the tree, such as make g166-place or g166-gds
g166-%: g166-source
	@$(G166_MAKE) $*

# The grade's testbench runs are 1.4's twelve.
G166_TB_TESTS := workload stalls config framing reset index soak1 soak2 testmode clear clear_stalls clear_soak
G166_MAKE += TB_TESTS="$(G166_TB_TESTS)"

# Whole sign-off of the grade, then its hand-off views and their plain timing and the project's layout, spare, scan,
# four-state and reset checks, each in the grade's tree. The sign-off folder lies in the tree's build folder, where
# the tree's targets find it.
G166_RUN = build/signoff/$(notdir $(SIGNOFF_FULL))
G166_SIGNOFF = $(G166_BUILD)/$(G166_RUN)
# The hand-off manifest names the repository's commit, not the tree's.
G166_GIT := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR)
.PHONY: signoff-g166
signoff-g166: g166-source
	@$(G166_MAKE) gds equivalence-final
	@status=0; \
	signoff run $(G166_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(G166_SIGNOFF) || status=1; \
	$(G166_GIT) $(G166_MAKE) handoff handoff-timing HANDOFF_RUN=$(G166_RUN) || status=1; \
	$(G166_MAKE) scan-enable-timing scan-enable-timing-fails || status=1; \
	$(G166_MAKE) layout-checks CHECK_SIGNOFF=$(G166_RUN) || status=1; \
	$(G166_MAKE) scan-check xcheck || status=1; \
	$(G166_MAKE) reset-net || status=1; \
	exit $$status

include grade166/verify/verify.mk

# function checks of the grade's configuration and the stall coverage of its new stages, for the landing checks
.PHONY: ci-g166
ci-g166: g166-source
	signoff run $(G166_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_BUILD)/g166-function
	@$(MAKE) --no-print-directory g166-stall-cover

# power budget of the grade's layout from a sign-off run with power, ir and slack (POWER_RUN, a folder of the tree)
.PHONY: g166-power-budget
g166-power-budget: g166-source
	@$(G166_MAKE) power-budget POWER_RUN=$(POWER_RUN) CHECKS_BUILD=build/checks
