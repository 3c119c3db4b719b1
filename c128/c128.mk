# Derivative C128: release 1.4's function on 512-channel lines and 512-word memories, built in a source tree of its own

C128 := c128
C128_BUILD ?= build/c128
C128_TREE := $(C128_BUILD)/src
C128_CONFIG := signoff/hussar_eca_c128.toml
C128_DESIGN := $(C128_BUILD)/design.json
C128_MAKE = $(MAKE) --no-print-directory -C $(C128_TREE) RELEASE=1.8/hussar_eca_c128

.PHONY: c128-source

# The tree is release 1.4's patched copy with the derivative's patches applied and its files over it.
c128-source: eco1-source
	@python3 -B scripts/c128_tree.py --base . --patched $(ECO1_SRC) --derivative $(C128) \
	    --tree $(C128_TREE) --design $(C128_DESIGN) $(TREE_RUNS)

# any target of the tree, such as make c128-place or c128-gds
c128-%: c128-source
	@$(C128_MAKE) $*

# The derivative's testbench runs are 1.4's twelve.
C128_TB_TESTS := workload stalls config framing reset index soak1 soak2 testmode clear clear_stalls clear_soak
C128_MAKE += TB_TESTS="$(C128_TB_TESTS)"

# Whole sign-off of the derivative, then its hand-off views and their plain timing and the project's layout, spare,
# scan, four-state and reset checks, each in the derivative's tree, whose build folder holds the sign-off folder.
C128_RUN = build/signoff/$(notdir $(SIGNOFF_FULL))
C128_SIGNOFF = $(C128_BUILD)/$(C128_RUN)
C128_GIT := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR)
.PHONY: signoff-c128
signoff-c128: c128-source
	@$(C128_MAKE) gds equivalence-final clone-proof clone-proof-fails
	@status=0; \
	signoff run $(C128_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(C128_SIGNOFF) || status=1; \
	$(C128_GIT) $(C128_MAKE) handoff handoff-timing HANDOFF_RUN=$(C128_RUN) || status=1; \
	$(C128_MAKE) scan-enable-timing scan-enable-timing-fails || status=1; \
	$(C128_MAKE) layout-checks CHECK_SIGNOFF=$(C128_RUN) || status=1; \
	$(C128_MAKE) scan-check xcheck || status=1; \
	$(C128_MAKE) reset-net || status=1; \
	exit $$status

# function checks of the derivative's configuration, its memory wrappers, the stall sweeps' rule and their stall
# record, for the landing checks
.PHONY: ci-c128
ci-c128: c128-source
	signoff run $(C128_CONFIG) --only lock,design,bench -j 8 --out $(SIGNOFF_BUILD)/c128-function
	@$(C128_MAKE) wrapper-bench wrapper-bench-fault
	@$(MAKE) --no-print-directory c128-sweep-rule-fails
	@$(MAKE) --no-print-directory c128-stall-record c128-stall-record-fails

# power budget of the derivative's layout from a sign-off run with power, ir and slack (POWER_RUN, a folder of the tree)
.PHONY: c128-power-budget
c128-power-budget: c128-source
	@$(C128_MAKE) power-budget POWER_RUN=$(POWER_RUN) CHECKS_BUILD=build/checks

# The stall sweeps' completeness check, seen to fail when the drop lengths follow 1.3's rule (1 + k mod 3), which
# reaches only a third of the length and position pairs of a 513-beat line
.PHONY: c128-sweep-rule-fails
c128-sweep-rule-fails: c128-source
	@cd $(C128_TREE) && rm -rf build/sweep-rule && mkdir -p build/sweep-rule && \
	if python3 -B model/gen_phases.py --lengths drop --out build/sweep-rule > build/sweep-rule.log 2>&1; then \
	  echo "sweep rule: 1.3's drop lengths passed the completeness check"; exit 1; \
	elif grep -q "the sweep misses" build/sweep-rule.log; then \
	  echo "sweep rule: 1.3's drop lengths fail as they must: $$(grep -o 'the sweep misses.*' build/sweep-rule.log)"; \
	else cat build/sweep-rule.log; exit 1; fi

# read paths of all eight memories at slow, with the kit's Liberty and with the sign-off's (READ_RUN, the sign-off
# folder of the tree whose parasitics and Liberty copies are read)
READ_RUN ?= build/signoff/full
READ_KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
READ_SIGNOFF_LIBS = $(shell sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' \
    $(C128_BUILD)/$(READ_RUN)/timing/func/slow_1p08V_125C/sta.tcl 2>/dev/null | tr -d '"')
.PHONY: c128-read-paths
c128-read-paths: c128-source
	@test -n "$(READ_SIGNOFF_LIBS)" || { echo "read paths: no Liberty list in $(READ_RUN)"; exit 1; }
	@cd $(C128_TREE) && for label in kit signoff; do \
	  libs="$(READ_KIT_LIBS)"; [ $$label = signoff ] && libs="$(READ_SIGNOFF_LIBS)"; \
	  READ_DEF=build/flow/final.def READ_SDC=constraints/func.sdc READ_LABEL=$$label READ_LIBS="$$libs" \
	  READ_SPEF=$(READ_RUN)/parasitics/slow_1p08V_125C.spef $(LAYOUT_RUN) scripts/read_paths.tcl \
	    > build/read_paths_$$label.log 2>&1 || { tail -20 build/read_paths_$$label.log; exit 1; }; \
	  grep "^read paths\|^memory \|u_macro " build/read_paths_$$label.log; \
	done

include c128/verify/verify.mk
