# Table memory testbench in Poppy, on the RTL of the tree in TABLE_RESET_TREE (tb/table_reset/table_reset.mk)

TABLE_RESET_SIM := poppy
TABLE_RESET_FLAGS = -D FUNCTIONAL -D TABLE_RESET_TOP=$(TABLE_RESET_TOP) --timescale 1ns/1ps --top table_reset_tb \
  --seed $(TABLE_RESET_SEED) --threads 1 +period_ns=$(TABLE_RESET_PERIOD)

.PHONY: table-reset
table-reset:
	@command -v $(TABLE_RESET_SIM) > /dev/null || { echo "table-reset: $(TABLE_RESET_SIM) is not installed"; exit 1; }
	@$(call table_reset_inputs)
	@mkdir -p $(TABLE_RESET_BUILD)
	@timeout $(TABLE_RESET_TIMEOUT) $(TABLE_RESET_SIM) sim $(TABLE_RESET_SOURCES) $(TABLE_RESET_FLAGS) \
	  > $(TABLE_RESET_BUILD)/table_reset.log 2>&1; \
	status=$$?; \
	$(call table_reset_verdict,$(TABLE_RESET_BUILD)/table_reset.log,$$status,table-reset)
