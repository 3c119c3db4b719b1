# Synthesis, layout and equivalence tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1; $(LAYOUT_TOOL) -version 2>&1; $(EQUIVALENCE_TOOL) --version 2>&1)

# synthesis: design JSON, output folder, constraints
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_FILES = tools/synth.tcl

# layout: one flow script in one session, on 8 threads; the flow's setup sources the steps that use the tool's
# own options from the hooks file
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT_RUN = $(LAYOUT_TOOL) -threads 8 -exit

# equivalence: design JSON, netlist, synthesis stages, work folder
EQUIVALENCE_RUN = tools/eqcheck.sh
EQUIVALENCE_FILES = tools/eqcheck.sh tools/eqcheck.yaml

TOOL_FILES = tools/tools.mk $(SYNTH_FILES) $(EQUIVALENCE_FILES) $(LAYOUT_HOOKS)

# every tool above must be installed, or the landing fails here
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
