# Hussar-ECA build, tests and layout

.DEFAULT_GOAL := ci

# Lines without samples ahead of full ones are added to the clear run in each part's tree, from the part's own model,
# since the sign-off allows the testbench twelve runs.
TREE_RUNS := --fold clear=model/gen_short_lines.py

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
-include p140/p140.mk
-include grade166/grade166.mk
-include c128/c128.mk

SIGNOFF_BUILD ?= build/signoff
CI_TARGETS := check-tools ci-p140 ci-directed ci-p140-flow ci-g166 ci-c128 table-reset-parts

.PHONY: ci ci-directed phases-cases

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

# directed runs beside the locked testbench: the memory wrappers against the read delivery rule, and the old wrapper,
# which must fail
ci-directed: wrapper-bench wrapper-bench-fault

phases-cases:
	python3 model/gen_phases.py

# whole sign-off of the three parts, each from synthesis to GDS in its own tree, with the hand-off views and their
# plain timing and the project's layout, spare, scan, four-state and reset checks: the 140 MHz part (p140/p140.mk),
# speed grade 166 (grade166/grade166.mk) and derivative C128 (c128/c128.mk)
# SIGNOFF_FULL names the run's folder, which lies in each tree's build/signoff, and SIGNOFF_FLAGS=--record renews
# runs/signoff.csv (--release for a release). Every part runs, and the target fails if any of them does.
.PHONY: signoff signoff-base
SIGNOFF_FULL ?= $(SIGNOFF_BUILD)/full
SIGNOFF_FLAGS ?=
# threads of each part's sign-off run; three parts side by side take 5 each on 15 cores
SIGNOFF_JOBS ?= 8
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-p140 || status=1; \
	$(MAKE) --no-print-directory signoff-g166 || status=1; \
	$(MAKE) --no-print-directory signoff-c128 || status=1; \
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
