# Hussar-ECA build, tests and layout

.DEFAULT_GOAL := ci

include tools/tools.mk
include tools/eco.mk
include flow/flow.mk
include tb/tb.mk
include tools/xcheck.mk
include tools/wrappers.mk
include tb/table_reset/table_reset.mk
include tools/table_reset.mk
include tools/clones.mk
include scripts/checks.mk
include eco/eco.mk
include eco/eco2.mk
include grade166/grade166.mk
-include c128/c128.mk

SIGNOFF_BUILD ?= build/signoff
CI_TARGETS := check-tools ci-function ci-directed ci-flow ci-faults ci-eco1 ci-g166 ci-c128 ci-eco2

.PHONY: ci ci-function ci-directed ci-eco1 ci-eco2 phases-cases signoff-function

# landing checks, with a closing count of passed and failed steps
ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design, testbench, coverage and mutants by the sign-off command
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_BUILD)/function

# late change 1: the patches applied to a copy, the ECO configuration's function checks on it, and the new
# synthesis of the copy against 1.3's
ci-eco1: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_BUILD)/eco1-function
	@$(MAKE) --no-print-directory eco1-compare

# late change 2: the patches applied to a copy over late change 1's, the ECO configuration's lock, design and testbench
# checks on it, 1.4's own runs at s = 0 on the patched copy, and the new synthesis against 1.4's
ci-eco2: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j 8 --out $(SIGNOFF_BUILD)/eco2-function
	@$(MAKE) --no-print-directory eco2-bench-base eco2-compare

# directed runs beside the locked testbench: the memory wrappers against the read delivery rule, the old wrapper,
# which must fail, and the stall sweep through the whole pipeline
ci-directed: wrapper-bench wrapper-bench-fault
	@$(MAKE) --no-print-directory bench-one TEST=phases
	@$(MAKE) --no-print-directory bench-one TEST=phases2
	@$(MAKE) --no-print-directory bench-one TEST=phases3
	@$(MAKE) --no-print-directory bench-one TEST=phases4

phases-cases:
	python3 model/gen_phases.py

# whole sign-off from synthesis to GDS of release 1.3, then the hand-off views and their plain timing, the layout,
# spare, scan and four-state checks of the project, and the reset tree; then the same for late change 1 on 1.3's
# layout (eco/eco.mk); then speed grade 166 and derivative C128 from synthesis to GDS, each in its own tree, with the
# same checks (grade166/grade166.mk, c128/c128.mk); then late change 2 on 1.4's layout (eco/eco2.mk); then 1.3's
# frozen sources against release 1.4's commit and the grade's against release 1.5's
# SIGNOFF_FULL names the run's own folder (the ECOs' get -eco1 and -eco2 after it, and the grade's and the
# derivative's have its name in build/g166/build/signoff and build/c128/build/signoff), and SIGNOFF_FLAGS=--record renews
# runs/signoff.csv (--release for a release). Every part runs, and the target fails if any of them does.
.PHONY: signoff signoff-base
SIGNOFF_FULL ?= $(SIGNOFF_BUILD)/full
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-g166 || status=1; \
	$(MAKE) --no-print-directory signoff-c128 || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory frozen-sources frozen-sources-g166 || status=1; \
	exit $$status

signoff-base: gds equivalence-final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL) || status=1; \
	$(MAKE) --no-print-directory handoff handoff-timing HANDOFF_RUN=$(SIGNOFF_FULL) || status=1; \
	$(MAKE) --no-print-directory layout-checks CHECK_SIGNOFF=$(SIGNOFF_FULL) || status=1; \
	$(MAKE) --no-print-directory scan-check xcheck || status=1; \
	$(MAKE) --no-print-directory reset-net || status=1; \
	exit $$status

# release 1.3's layout and the ECO's on it rebuilt from a commit of release 1.4 or later alone, in a folder of its
# own, and compared byte for byte with build/flow/ and build/eco1/ (1.3's own rebuild check is in flow/flow.mk)
REBUILD_ECO1_WORK := build/rebuild-eco1
.PHONY: rebuild-check-eco1
rebuild-check-eco1:
	rm -rf $(REBUILD_ECO1_WORK)
	mkdir -p $(REBUILD_ECO1_WORK)
	git archive $(REBUILD_COMMIT) | tar -x -C $(REBUILD_ECO1_WORK)
	@test -f $(REBUILD_ECO1_WORK)/eco/eco.mk || { echo "rebuild: $(REBUILD_COMMIT) has no ECO"; exit 1; }
	$(MAKE) -C $(REBUILD_ECO1_WORK) gds eco1-gds > $(REBUILD_ECO1_WORK).log 2>&1 \
	    || { tail -25 $(REBUILD_ECO1_WORK).log; exit 1; }
	@status=0; \
	for file in flow/final.def flow/final.v eco1/final.def eco1/final.v; do \
	  if cmp -s $(REBUILD_ECO1_WORK)/build/$$file build/$$file; then \
	    echo "rebuild: $$file of $(REBUILD_COMMIT) equals build/$$file"; \
	  else echo "rebuild: $$file of $(REBUILD_COMMIT) differs from build/$$file"; status=1; fi; \
	done; \
	exit $$status
