# The top of the twelve-channel build, with two hardened quads.
TOP = hoolock_fme
LEVEL_DIR = build/hoolock_fme12
QUAD_DIR = build/hoolock_lane_quad
FILE_LIST = $(LEVEL_DIR)/files.f
SYNTH_DIR = $(LEVEL_DIR)/synth
FLOW_DIR = $(LEVEL_DIR)/flow
FUNC_SDC = constraints/func.sdc
FLOORPLAN_SCRIPTS = flow/hoolock_fme12/floorplan.tcl flow/hoolock_fme12/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS = flow/cts.tcl
LEVEL_INPUTS = flow/hoolock_fme12/settings.tcl
SYNTH_INPUTS = designs/hoolock_fme12.json
PICTURE = doc/layout_fme12.png
PICTURE_STRAPS = M8,M9
export SYNTH_TOP = hoolock_fme
export SYNTH_DEFINES = HOOLOCK_FME12
export SYNTH_BLOCKS = hoolock_lane_quad
$(shell mkdir -p $(LEVEL_DIR) && python3 scripts/design_files.py designs/hoolock_fme12.json > $(FILE_LIST).new && \
	{ cmp -s $(FILE_LIST).new $(FILE_LIST) && rm $(FILE_LIST).new || mv $(FILE_LIST).new $(FILE_LIST); })
