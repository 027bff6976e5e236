# The top of the twelve-channel build, with two hardened quads.
TOP = hoolock_fme
LEVEL_DIR = build/hoolock_fme12
QUAD_DIR = build/hoolock_lane_quad
FILE_LIST = $(LEVEL_DIR)/files.f
SYNTH_DIR = $(LEVEL_DIR)/synth
FLOW_DIR = $(LEVEL_DIR)/flow
FUNC_SDC = constraints/func.sdc
FLOORPLAN_SCRIPTS = flow/hoolock_fme12/floorplan.tcl flow/hoolock_fme12/pdn.tcl flow/scan_swap.tcl flow/track_phase.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS = flow/cts.tcl flow/hoolock_fme12/quad_clock.tcl
ECO_SCRIPTS = flow/eco.tcl
SYNTH_INPUTS = designs/hoolock_fme12.json
PICTURE = doc/layout_fme12.png
PICTURE_STRAPS = M8,M9
export SYNTH_TOP = hoolock_fme
export SYNTH_DEFINES = HOOLOCK_FME12
export SYNTH_BLOCKS = hoolock_lane_quad
$(shell mkdir -p $(LEVEL_DIR) && python3 scripts/design_files.py designs/hoolock_fme12.json > $(FILE_LIST).new && \
	{ cmp -s $(FILE_LIST).new $(FILE_LIST) && rm $(FILE_LIST).new || mv $(FILE_LIST).new $(FILE_LIST); })

# QUAD VIEWS
# The quad's LEF and timing views come from its own build, early ones first. Every stage runs again when they
# change, and a stage that needs one that is missing stops in the layout tool.
QUAD_VIEWS = $(QUAD_DIR)/views
QUAD_LEF = $(QUAD_VIEWS)/hoolock_lane_quad.lef
QUAD_GDS = $(QUAD_DIR)/flow/final.gds
LEVEL_INPUTS = flow/hoolock_fme12/settings.tcl flow/hoolock_fme12/func_flow.sdc $(QUAD_DIR)/synth/area.txt \
	$(wildcard $(QUAD_LEF) $(foreach corner,$(CORNERS),$(QUAD_VIEWS)/hoolock_lane_quad_$(corner).lib))
BLOCK_LEF_OPTIONS = --lef $(QUAD_LEF)
BLOCK_GDS_OPTIONS = --lef $(QUAD_LEF) $(addprefix --block-gds ,$(wildcard $(QUAD_GDS)))
$(FLOW_DIR)/final.gds: $(wildcard $(QUAD_GDS))

# The rule above must not become make's default goal.
.DEFAULT_GOAL :=
