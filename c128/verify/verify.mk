# Stall record of the derivative's sweeps, with the checker bound into the tree's testbench

C128_RECORD_BUILD = $(C128_BUILD)/build/stall_record
C128_RECORD_BAD = $(C128_RECORD_BUILD)/bad
C128_RECORD_BIN = $(C128_RECORD_BUILD)/obj/hussar_eca_tb
C128_RECORD_RUNS := phases phases2 phases3 phases4
C128_RECORD_CHECKER := c128/verify/stall_record.sv c128/verify/stall_record_bind.sv
C128_RECORD_SECONDS := 600
C128_PERIOD := 7.14

# tb/tb.mk's flags with four build jobs and a folder of our own, and the tree's 512-word memories
C128_RECORD_FLAGS = $(filter-out -j 8 --Mdir $(TB_BUILD)/obj,$(TB_VERILATOR_FLAGS)) -j 4 --Mdir $(C128_RECORD_BUILD)/obj
C128_RECORD_MACROS = $(subst _256x,_512x,$(TB_MACROS))

.PHONY: c128-stall-record-build c128-stall-record c128-stall-record-fails
c128-stall-record-build: c128-source
	@rm -rf $(C128_RECORD_BUILD)/obj $(C128_RECORD_BAD)
	@mkdir -p $(C128_RECORD_BUILD)
	@rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(C128_DESIGN)) || exit 1; \
	verilator $(C128_RECORD_FLAGS) $$rtl $(C128_RECORD_MACROS) $(C128_TREE)/$(TB_CELLS) $(C128_RECORD_CHECKER) \
	    $(C128_TREE)/tb/hussar_eca_tb.sv > $(C128_RECORD_BUILD)/build.log 2>&1 \
	    || { tail -n 30 $(C128_RECORD_BUILD)/build.log; exit 1; }

# The four sweeps, then the check, which fails on a failed or missing run and on every stage, length and slot of a
# line that a sweep did not hold.
c128-stall-record: c128-stall-record-build
	@for run in $(C128_RECORD_RUNS); do \
	  timeout $(C128_RECORD_SECONDS) $(C128_RECORD_BIN) +test=$$run +cases=$(C128_TREE)/tests/cases \
	      $(TB_RUN_FLAGS) +period_ns=$(C128_PERIOD) > $(C128_RECORD_BUILD)/$$run.log 2>&1; \
	  echo "$$run: exit $$?, $$(grep -c '^STALL RECORD' $(C128_RECORD_BUILD)/$$run.log) record lines"; \
	done
	@python3 -B c128/verify/stall_record.py $(foreach run,$(C128_RECORD_RUNS),$(C128_RECORD_BUILD)/$(run).log)

# The check must fail on phases2 without its 3-cycle drops, whose output is still right.
c128-stall-record-fails: c128-stall-record-build
	@python3 -B c128/verify/bad_sweep.py $(C128_TREE)/tests/cases/phases2 $(C128_RECORD_BAD) --length 3
	@timeout $(C128_RECORD_SECONDS) $(C128_RECORD_BIN) +test=phases2 +cases=$(C128_RECORD_BAD) $(TB_RUN_FLAGS) \
	    +period_ns=$(C128_PERIOD) > $(C128_RECORD_BAD)/phases2.log 2>&1 || true
	@if python3 -B c128/verify/stall_record.py $(C128_RECORD_BAD)/phases2.log > $(C128_RECORD_BAD)/check.log; then \
	  echo "stall record: phases2 without its 3-cycle drops passed the check"; exit 1; \
	elif grep -q "by no stall of 3" $(C128_RECORD_BAD)/check.log; then \
	  echo "stall record: fails as it must on phases2 without its 3-cycle drops"; \
	  grep "by no stall of 3" $(C128_RECORD_BAD)/check.log | sed 's/ slots: .*/ slots/'; \
	else cat $(C128_RECORD_BAD)/check.log; exit 1; fi
