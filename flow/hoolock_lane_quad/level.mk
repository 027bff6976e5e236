# The four-lane block of the twelve-channel build, hardened on its own.
TOP = hoolock_lane_quad
LEVEL_DIR = build/hoolock_lane_quad
FILE_LIST = $(LEVEL_DIR)/files.f
SYNTH_DIR = $(LEVEL_DIR)/synth
FLOW_DIR = $(LEVEL_DIR)/flow
FUNC_SDC = constraints/quad_func.sdc
FLOORPLAN_SCRIPTS = flow/hoolock_lane_quad/floorplan.tcl flow/hoolock_lane_quad/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS = flow/cts.tcl
LEVEL_INPUTS = flow/hoolock_lane_quad/settings.tcl
SYNTH_INPUTS = designs/hoolock_lane_quad.json
PICTURE = doc/layout_quad.png
PICTURE_STRAPS = M6,M7
export SYNTH_TOP = hoolock_lane_quad
export SYNTH_DEFINES = HOOLOCK_FME12
export SYNTH_SDC = $(FUNC_SDC)
$(shell mkdir -p $(LEVEL_DIR) && python3 scripts/design_files.py designs/$(TOP).json > $(FILE_LIST).new && \
	{ cmp -s $(FILE_LIST).new $(FILE_LIST) && rm $(FILE_LIST).new || mv $(FILE_LIST).new $(FILE_LIST); })
