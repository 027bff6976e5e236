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

# LOG READING
# $(1) global route log; prints the overflow of its last route, the last column of the congestion table's total
route_overflow = awk '/^Total +[0-9]/ { overflow = $$NF } END { print overflow }' $(1)

# VERSIONS
tool_versions = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version
