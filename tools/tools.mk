# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_THREADS := 8
# $(1) file list, $(2) output folder
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1

# LAYOUT
LAYOUT_TOOL := laypnr
LAYOUT_THREADS := 8
# $(1) script, $(2) log; inputs and outputs pass in FLOW_* variables
layout = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# VERSIONS
tool_versions = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version
