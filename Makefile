# Hussar-ECA build, tests and layout

.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include tools/xcheck.mk
include scripts/checks.mk

SIGNOFF_BUILD ?= build/signoff
CI_TARGETS := check-tools ci-function ci-flow ci-faults

.PHONY: ci ci-function signoff-function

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
