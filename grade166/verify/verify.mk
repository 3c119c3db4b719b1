# Stall coverage of the grade's new pipeline stages over the stall sweeps

G166_BUILD ?= build/g166
STALL_COVER_TREE = $(G166_BUILD)/src
STALL_COVER_BUILD = $(G166_BUILD)/build/stall_cover
STALL_COVER_BIN = $(STALL_COVER_BUILD)/obj/hussar_eca_tb
STALL_COVER_RUNS := phases phases2 phases3 phases4
STALL_COVER_CHECKER := grade166/verify/stall_cover.sv grade166/verify/stall_cover_bind.sv
STALL_COVER_SECONDS := 600

# tb/tb.mk's flags, with four build jobs and a folder of our own
STALL_COVER_FLAGS = $(filter-out -j 8 --Mdir $(TB_BUILD)/obj,$(TB_VERILATOR_FLAGS)) -j 4 --Mdir $(STALL_COVER_BUILD)/obj

# The tree's testbench with the checker bound in, the sweeps, then the merge, which fails on a failed or missing
# run and on every stage and slot that no sweep stalled.
.PHONY: g166-stall-cover
g166-stall-cover: g166-source
	@rm -rf $(STALL_COVER_BUILD)
	@mkdir -p $(STALL_COVER_BUILD)
	@rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(G166_BUILD)/design.json) || exit 1; \
	verilator $(STALL_COVER_FLAGS) $$rtl $(TB_MACROS) $(STALL_COVER_TREE)/$(TB_CELLS) $(STALL_COVER_CHECKER) \
	    $(STALL_COVER_TREE)/tb/hussar_eca_tb.sv > $(STALL_COVER_BUILD)/build.log 2>&1 \
	    || { tail -n 30 $(STALL_COVER_BUILD)/build.log; exit 1; }
	@for run in $(STALL_COVER_RUNS); do \
	  timeout $(STALL_COVER_SECONDS) $(STALL_COVER_BIN) +test=$$run +cases=$(STALL_COVER_TREE)/tests/cases \
	      $(TB_RUN_FLAGS) +period_ns=$(G166_PERIOD) > $(STALL_COVER_BUILD)/$$run.log 2>&1; \
	  echo "$$run: exit $$?, $$(grep -c '^STALL COVER' $(STALL_COVER_BUILD)/$$run.log) coverage lines"; \
	done
	@python3 -B grade166/verify/stall_merge.py $(foreach run,$(STALL_COVER_RUNS),$(STALL_COVER_BUILD)/$(run).log)
