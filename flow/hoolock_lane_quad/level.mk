# The four-lane block of the twelve-channel build, hardened on its own.
TOP = hoolock_lane_quad
LEVEL_DIR = build/hoolock_lane_quad
FILE_LIST = $(LEVEL_DIR)/files.f
SYNTH_DIR = $(LEVEL_DIR)/synth
FLOW_DIR = $(LEVEL_DIR)/flow
FUNC_SDC = constraints/quad_func.sdc
SHIFT_SDC = constraints/quad_shift.sdc
FLOORPLAN_SCRIPTS = flow/hoolock_lane_quad/floorplan.tcl flow/hoolock_lane_quad/pdn.tcl flow/scan_swap.tcl flow/track_phase.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS = flow/cts.tcl
LEVEL_INPUTS = flow/hoolock_lane_quad/settings.tcl flow/hoolock_lane_quad/vt_recovery.tcl
SYNTH_INPUTS = designs/hoolock_lane_quad.json
PICTURE = doc/layout_quad.png
PICTURE_STRAPS = M6,M7
export SYNTH_TOP = hoolock_lane_quad
export SYNTH_DEFINES = HOOLOCK_FME12
export SYNTH_SDC = $(FUNC_SDC)
$(shell mkdir -p $(LEVEL_DIR) && python3 scripts/design_files.py designs/$(TOP).json > $(FILE_LIST).new && \
	{ cmp -s $(FILE_LIST).new $(FILE_LIST) && rm $(FILE_LIST).new || mv $(FILE_LIST).new $(FILE_LIST); })

# VIEWS
# The LEF abstract and a timing view a corner, each corner in a session of its own, from an SDC without the clock
# port's driving cell. VIEWS_FROM=2_place writes early views of the placed database on estimated wires. FLOW_SPEF
# takes a sign-off run's SPEF in place of the flow's extraction, with @CORNER@ standing for SS, TT or FF.
VIEWS_DIR = $(LEVEL_DIR)/views
VIEWS_FROM ?= final
FLOW_SPEF ?=
.PHONY: views
views: $(FLOW_DIR)/$(VIEWS_FROM).odb
	@mkdir -p $(VIEWS_DIR)
	grep -q "set_driving_cell .*get_ports clk\]" $(FUNC_SDC)
	grep -v "set_driving_cell .*get_ports clk\]" $(FUNC_SDC) > $(VIEWS_DIR)/views_func.sdc
	for corner in $(CORNERS); do spef=$$(echo "$(FLOW_SPEF)" | sed "s/@CORNER@/$$(echo $$corner | tr a-z A-Z)/"); \
		FLOW_CORNER=$$corner FLOW_IN=$(FLOW_DIR)/$(VIEWS_FROM).odb FLOW_OUT=$(VIEWS_DIR) FLOW_SPEF=$$spef \
		FLOW_SDC=$(VIEWS_DIR)/views_func.sdc $(if $(filter-out final,$(VIEWS_FROM)),FLOW_ESTIMATE=1) \
		$(call layout,flow/handoff.tcl,$(VIEWS_DIR)/views_$$corner.log) || exit 1; \
		grep -h "^handoff:" $(VIEWS_DIR)/views_$$corner.log; done
	@ls -l $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

# The rules above must not become make's default goal.
.DEFAULT_GOAL :=
