# LEVELS
# With no LEVEL the six-channel block is built flat. LEVEL names a level of the twelve-channel build, whose own
# make file under flow/ sets the same variables for it.
LEVEL ?=
ifeq ($(LEVEL),)
TOP = hoolock_fme
FILE_LIST ?= rtl/files.f
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
FUNC_SDC = constraints/func.sdc
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS = flow/cts.tcl
LEVEL_INPUTS =
PICTURE = doc/layout.png
PICTURE_STRAPS = M8,M9
else
include flow/$(LEVEL)/level.mk
endif
export FLOW_LEVEL := $(LEVEL)
ROUTING_SETTINGS = $(wildcard flow/$(LEVEL)/routing.tcl)
STAMPS = $(FLOW_DIR)/stamps
CORNERS = ss tt ff
SLVT_LIMIT = 25
PLATFORM = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32

include tools/tools.mk
include tools/verify.mk
include flow/levels.mk
include flow/fme12.mk
include tests/proofs/proofs.mk

.PHONY: signoff handoff digests synth floorplan place cts groute route gds picture early check test-check versions clean-flow model-test bench ci FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/2_place.odb
cts: $(FLOW_DIR)/3_cts.odb $(FLOW_DIR)/clock.txt $(FLOW_DIR)/vt_share.txt
groute: $(FLOW_DIR)/4_groute.odb
route: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_clock.txt $(FLOW_DIR)/final_vt_share.txt
gds: $(FLOW_DIR)/final.gds
picture: $(PICTURE)

# STAMPS
# A stage runs again when the content of its inputs changes, not their dates: each stamp holds the sums of
# its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

RTL_FILES = $(shell sed -e 's://.*::' -e 's:#.*::' $(FILE_LIST) | while read f; do \
	[ -z "$$f" ] && continue; if [ -f "$(dir $(FILE_LIST))$$f" ]; then echo "$(dir $(FILE_LIST))$$f"; else echo "$$f"; fi; done)
FLOW_COMMON = flow/settings.tcl flow/libs.tcl $(FUNC_SDC) tools/tools.mk $(LEVEL_INPUTS)

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$@,$(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) scripts/unit_cells.py $(SYNTH_INPUTS))
$(STAMPS)/floorplan.sum: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$@,$< $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON))
$(STAMPS)/place.sum: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$< $(PLACE_SCRIPTS) $(FLOW_COMMON))
$(STAMPS)/cts.sum: $(FLOW_DIR)/2_place.odb FORCE
	$(call stamp,$@,$< $(CTS_SCRIPTS) flow/corner_slack.tcl flow/clock_report.tcl scripts/vt_share.py $(FLOW_COMMON))
$(STAMPS)/groute.sum: $(FLOW_DIR)/3_cts.odb FORCE
	$(call stamp,$@,$< flow/global_route.tcl flow/corner_slack.tcl $(ROUTING_SETTINGS) $(FLOW_COMMON))
$(STAMPS)/route.sum: $(FLOW_DIR)/4_groute.odb FORCE
	$(call stamp,$@,$< flow/route.tcl flow/corner_slack.tcl $(ROUTING_SETTINGS) $(ECO_SCRIPTS) $(FLOW_COMMON))
$(STAMPS)/gds.sum: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/final.def scripts/merge_gds.py)
$(STAMPS)/picture.sum: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/final.def scripts/layout_picture.py)

# SYNTHESIS
$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(FILE_LIST),$(SYNTH_DIR))
	python3 scripts/unit_cells.py $@ > $(SYNTH_DIR)/cells_by_unit.txt
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# LAYOUT
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_OUT=$(FLOW_DIR)/1_floorplan \
		$(call layout,$(firstword $(FLOORPLAN_SCRIPTS)),$(FLOW_DIR)/floorplan.log)
	@grep -h "^floorplan:\|^scan_swap:" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/2_place.odb: $(STAMPS)/place.sum
	FLOW_IN=$(FLOW_DIR)/1_floorplan.odb FLOW_OUT=$(FLOW_DIR)/2_place \
		$(call layout,$(firstword $(PLACE_SCRIPTS)),$(FLOW_DIR)/place.log)
	@grep -h "^worst slack\|^tns" $(FLOW_DIR)/place.log

$(FLOW_DIR)/3_cts.odb: $(STAMPS)/cts.sum
	FLOW_IN=$(FLOW_DIR)/2_place.odb FLOW_OUT=$(FLOW_DIR)/3_cts \
		$(call layout,$(firstword $(CTS_SCRIPTS)),$(FLOW_DIR)/cts.log)
	@grep -h "^slack \|^worst slack\|^tns" $(FLOW_DIR)/cts.log

$(FLOW_DIR)/clock.txt: $(FLOW_DIR)/3_cts.odb
	@rm -f $@.new
	for corner in $(CORNERS); do FLOW_CORNER=$$corner FLOW_IN=$< FLOW_REPORT=$@.new \
		$(call layout,flow/clock_report.tcl,$(FLOW_DIR)/clock_$$corner.log) || exit 1; done
	@mv $@.new $@
	@cat $@

$(FLOW_DIR)/vt_share.txt: $(FLOW_DIR)/3_cts.odb
	python3 scripts/vt_share.py --limit $(SLVT_LIMIT) $(FLOW_DIR)/3_cts.def > $@.new; status=$$?; cat $@.new; mv $@.new $@; exit $$status

# ROUTING
OVERFLOW_KEY = $(or $(LEVEL),$(TOP))_groute_overflow
$(FLOW_DIR)/4_groute.odb: $(STAMPS)/groute.sum
	FLOW_IN=$(FLOW_DIR)/3_cts.odb FLOW_OUT=$(FLOW_DIR)/4_groute \
		$(call layout,flow/global_route.tcl,$(FLOW_DIR)/groute.log)
	@grep -h "^slack \|^worst slack\|^tns" $(FLOW_DIR)/groute.log
	@overflow=$$($(call route_overflow,$(FLOW_DIR)/groute.log)); echo "groute: overflow $${overflow:-unread}"; \
		[ "$$overflow" = 0 ] || { grep -q "^$(OVERFLOW_KEY) " signoff/pending \
		&& echo "groute: overflow listed in signoff/pending as $(OVERFLOW_KEY)"; } \
		|| { echo "groute: detailed routing needs no overflow; see $(FLOW_DIR)/4_groute.congestion.rpt"; exit 1; }

$(FLOW_DIR)/final.odb: $(STAMPS)/route.sum
	FLOW_IN=$(FLOW_DIR)/4_groute.odb FLOW_OUT=$(FLOW_DIR)/final \
		$(call layout,flow/route.tcl,$(FLOW_DIR)/route.log)
	@grep -h "^route:\|^slack \|^worst slack\|^tns" $(FLOW_DIR)/route.log

# The routed tree is measured again on extracted wires.
$(FLOW_DIR)/final_clock.txt: $(FLOW_DIR)/final.odb
	@rm -f $@.new
	for corner in $(CORNERS); do FLOW_CORNER=$$corner FLOW_IN=$< FLOW_REPORT=$@.new FLOW_EXTRACT=1 \
		$(call layout,flow/clock_report.tcl,$(FLOW_DIR)/final_clock_$$corner.log) || exit 1; done
	@mv $@.new $@
	@cat $@

$(FLOW_DIR)/final_vt_share.txt: $(FLOW_DIR)/final.odb
	python3 scripts/vt_share.py --limit $(SLVT_LIMIT) $(FLOW_DIR)/final.def > $@.new; status=$$?; cat $@.new; mv $@.new $@; exit $$status

# GDS AND PICTURE
# The fakeram masters have no layout, so they stay empty cells as in the platform's own flow.
$(FLOW_DIR)/final.gds: $(STAMPS)/gds.sum
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --top $(TOP) \
		--tech $(PLATFORM)/KLayout/asap7.lyt --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		$(foreach macro,$(MACROS),--lef $(PLATFORM)/lef/$(macro).lef) $(BLOCK_GDS_OPTIONS) --allow-empty 'fakeram.*' $@ > $(FLOW_DIR)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/gds.log

# The picture is drawn from the DEF, with the cells coloured by the unit that their names begin with. It leaves out
# the signal wires, which would hide the units, and draws the supply straps faintly.
$(PICTURE): $(STAMPS)/picture.sum
	$(PYTHON_EXE) scripts/layout_picture.py --def $(FLOW_DIR)/final.def \
		$(foreach vt,L R SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(MACROS),--lef $(PLATFORM)/lef/$(macro).lef) $(BLOCK_LEF_OPTIONS) --straps $(PICTURE_STRAPS) --width 800 $@

# CHECKS
# A level's floorplan check reads the level's settings after the shared ones, and a top also reads each hardened
# block's routed DEF and synthesized area, since the block's cells count in the top's utilization.
CHECK_OPTIONS = $(if $(LEVEL),--settings flow/settings.tcl --settings flow/$(LEVEL)/settings.tcl \
	$(foreach block,$(SYNTH_BLOCKS),--block $(block)=build/$(block)/flow/final.def \
	--block-area $(block)=build/$(block)/synth/area.txt) $(if $(SYNTH_BLOCKS),--synth-cells $(SYNTH_DIR)/cells.txt))

check: $(FLOW_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/2_place.def --synth-area $(SYNTH_DIR)/area.txt $(CHECK_OPTIONS)

test-check: $(FLOW_DIR)/2_place.odb
	python3 tests/test_check_floorplan.py --def $(FLOW_DIR)/2_place.def --synth-area $(SYNTH_DIR)/area.txt $(CHECK_OPTIONS)

# SCAN ENABLE
# The shift mode must time scan_en as data into the scan flip-flops and the clock gates' test enables. The second
# target holds scan_en by case analysis in a copy of the mode's SDC and passes only if the check then fails.
SHIFT_SDC ?= constraints/shift.sdc
SHIFT_ENABLE_DIR = $(FLOW_DIR)/shift_enable
.PHONY: shift-enable shift-enable-held
shift-enable shift-enable-held: LAYOUT_THREADS = 2

shift-enable: $(FLOW_DIR)/final.odb
	@mkdir -p $(SHIFT_ENABLE_DIR)
	FLOW_IN=$(FLOW_DIR)/final.odb FLOW_SDC=$(SHIFT_SDC) \
		$(call layout,flow/shift_enable.tcl,$(SHIFT_ENABLE_DIR)/free.log); status=$$?; \
		grep -h "^shift_enable:" $(SHIFT_ENABLE_DIR)/free.log; exit $$status

shift-enable-held: $(FLOW_DIR)/final.odb
	@mkdir -p $(SHIFT_ENABLE_DIR)
	{ cat $(SHIFT_SDC); echo "set_case_analysis 1 [get_ports scan_en]"; } > $(SHIFT_ENABLE_DIR)/held.sdc
	FLOW_IN=$(FLOW_DIR)/final.odb FLOW_SDC=$(SHIFT_ENABLE_DIR)/held.sdc \
		$(call layout,flow/shift_enable.tcl,$(SHIFT_ENABLE_DIR)/held.log); status=$$?; \
		grep -h "^shift_enable:" $(SHIFT_ENABLE_DIR)/held.log; \
		if [ $$status -eq 0 ]; then echo "shift-enable-held: passed with scan_en held"; exit 1; fi; \
		grep -q "^shift_enable: no max path from scan_en is timed" $(SHIFT_ENABLE_DIR)/held.log \
		&& echo "shift-enable-held: failed as it must"

early: $(FLOW_DIR)/2_place.odb
	signoff run signoff/hoolock_fme.toml --early $(FLOW_DIR)/2_place.def --out build/signoff/early

# VERIFICATION
model-test:
	python3 -m pytest model -q

bench:
	signoff run signoff/hoolock_fme.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

# PATH B ROUNDING PROOF
# Bit 3 of the first partial sum of path B's horizontal filter stuck at 1 changes no rounded output, since every
# path-B sum is a multiple of 16. The proof builds that mutant from the RTL, proves it equal for every 5 x 5 patch
# and offset, and must fail once the harness drops the diagonal rule, which is what keeps the sums on that grain.
PROOF_DIR ?= build/proof
.PHONY: proof-path-b
proof-path-b:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	sed -e 's/^module hoolock_interp_filter /module hoolock_interp_filter_stuck /' \
		-e "s/assign sum = SUM_WIDTH'(ROUND) + centre_high + centre_low + near_high +/assign sum = ((SUM_WIDTH'(ROUND) + centre_high + centre_low + near_high) | SUM_WIDTH'(8)) +/" \
		rtl/hoolock_interp_filter.sv > $(PROOF_DIR)/filter_stuck.sv
	grep -q "| SUM_WIDTH'(8)" $(PROOF_DIR)/filter_stuck.sv
	sed 's/assign diagonal = offset_x\[0\] & offset_y\[0\];/assign diagonal = 1'"'"'b0;/' tests/proofs/path_b_round.sv > $(PROOF_DIR)/no_diagonal.sv
	! cmp -s tests/proofs/path_b_round.sv $(PROOF_DIR)/no_diagonal.sv
	for harness in tests/proofs/path_b_round.sv $(PROOF_DIR)/no_diagonal.sv; do name=$$(basename $$harness .sv); \
		yosys -q -l $(PROOF_DIR)/$$name.log -p "read_slang rtl/hoolock_interp_filter.sv $(PROOF_DIR)/filter_stuck.sv $$harness --top path_b_round; \
		hierarchy -top path_b_round; proc; flatten; opt; sat -prove same 1 -prove low_clear 1 -verify -show-inputs" \
		> /dev/null 2>&1; echo "$$name exit $$?"; done
	grep -q "SUCCESS" $(PROOF_DIR)/path_b_round.log
	grep -q "FAIL" $(PROOF_DIR)/no_diagonal.log
	@echo "proof-path-b: the stuck bit changes no output, and the proof fails without the diagonal rule"

# LANE CONTROL PROOF
# Two survivors of the quad's mutation check (a stage's beat flag stuck at 1, the tag compare of the stage kill stuck
# at 0) change only which cycles a lane's stages and accumulator take a beat in. The proof shows, for one lane on the scheduler's beat stream and any outcome of its compares with the
# bests, the rules that keep both changes out of the lane's results. It must fail once a wave can end early, once
# an idle cycle shows beat 63, and once a wave has a gap, since each survivor rests on one of these rules.
LANE_PROOF_DIR ?= build/proof_lane
LANE_PROOF_RTL = rtl/hoolock_pkg.sv tb/models/ICGx1_ASAP7_75t_L.v rtl/hoolock_clock_gate.sv rtl/hoolock_interp_filter.sv \
	rtl/hoolock_weight_mult.sv rtl/hoolock_lane_weight.sv rtl/hoolock_lane_path_a.sv rtl/hoolock_lane_path_b.sv \
	rtl/hoolock_cost_acc.sv rtl/hoolock_lane.sv
# $(1) harness, $(2) name of the output that must fail, or nothing
define lane_proof
	yosys -q -l $(LANE_PROOF_DIR)/$(notdir $(1:.sv=)).log -p "read_slang -DHOOLOCK_FME12 --ignore-assertions $(LANE_PROOF_RTL) $(1) \
		--top lane_control; hierarchy -top lane_control; proc; flatten; memory; opt_clean; cutpoint w:u_lane.u_cost_acc.below; \
		opt; clk2fflogic; opt; techmap; opt -fast; abc -g AND; opt_clean; \
		write_aiger -zinit -miter -map $(LANE_PROOF_DIR)/$(notdir $(1:.sv=)).map $(LANE_PROOF_DIR)/$(notdir $(1:.sv=)).aig" > /dev/null 2>&1
	yosys-abc -c "read_aiger $(LANE_PROOF_DIR)/$(notdir $(1:.sv=)).aig; pdr -T 600" > $(LANE_PROOF_DIR)/$(notdir $(1:.sv=)).pdr 2>&1
	@name=$(notdir $(1:.sv=)); if [ -z "$(2)" ]; then grep -q "^Property proved" $(LANE_PROOF_DIR)/$$name.pdr \
		&& echo "$$name: proved" || { echo "$$name: not proved"; exit 1; }; \
		else index=$$(awk '$$1 == "output" && $$4 == "$(2)" { print $$2 }' $(LANE_PROOF_DIR)/$$name.map); \
		grep -q "^Output $$index of miter .* was asserted" $(LANE_PROOF_DIR)/$$name.pdr \
		&& echo "$$name: $(2) fails as it must" || { echo "$$name: $(2) did not fail"; exit 1; }; fi
endef

.PHONY: proof-lane
proof-lane:
	rm -rf $(LANE_PROOF_DIR)
	mkdir -p $(LANE_PROOF_DIR)
	sed "s/ && (!beat_valid || beat_t >= 6'd62);/;/" tests/proofs/lane_control.sv > $(LANE_PROOF_DIR)/short_waves.sv
	sed "s/        beat_t <= beat_t + 6'd1;/        beat_t <= beat_t == 6'd63 ? beat_t : beat_t + 6'd1;/" \
		tests/proofs/lane_control.sv > $(LANE_PROOF_DIR)/idle_last.sv
	sed "s/<= {beat_valid, beat_first, beat_t};/<= {beat_valid \&\& !(start \&\& beat_t == 6'd30), beat_first, beat_t};/" \
		tests/proofs/lane_control.sv > $(LANE_PROOF_DIR)/gap.sv
	for variant in short_waves idle_last gap; do ! cmp -s tests/proofs/lane_control.sv $(LANE_PROOF_DIR)/$$variant.sv || exit 1; done
	$(call lane_proof,tests/proofs/lane_control.sv,)
	$(call lane_proof,$(LANE_PROOF_DIR)/short_waves.sv,first_stopped)
	$(call lane_proof,$(LANE_PROOF_DIR)/idle_last.sv,stray_flag)
	$(call lane_proof,$(LANE_PROOF_DIR)/gap.sv,late_kill)
	@echo "proof-lane: the lane keeps both mutants out of its results, and each rule of the beat stream is needed"

# CONTINUOUS INTEGRATION
# The flow runs at full size through detailed routing. The slack gates read the tree's repair and the routed,
# extracted design; placement gives up some slack to room around the lanes' interpolation cells by design.
ci: model-test proof-path-b proof-lane proof-weight proof-decoder-gate proof-cur-fetch bench route check test-check early
	$(MAKE) scan-check NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) shift-enable
	$(MAKE) x-check
	$(MAKE) equiv NETLIST=$(FLOW_DIR)/final.v
	NETLIST=$(FLOW_DIR)/2_place.v python3 -m pytest tests -q
	python3 scripts/check_slack.py --log $(FLOW_DIR)/cts.log --pending signoff/pending --key cts_setup_ss
	python3 scripts/check_slack.py --log $(FLOW_DIR)/route.log --pending signoff/pending --key routed_setup_ss
	python3 scripts/check_slack.py --log $(FLOW_DIR)/route.log --pending signoff/pending --key routed_hold --kind min
	$(MAKE) fme12-ci

# HAND-OFF VIEWS
# GDS, LEF abstract, a timing view for each corner, the final netlist and the SDC of each mode, all from the one
# routed database in $(FLOW_DIR), and the SPEF of each corner from the sign-off run of that database, which must
# have run first. The views are timed on that SPEF and compared with the layout and with the sign-off figures.
HANDOFF_DIR ?= build/handoff
SIGNOFF_OUT ?= build/signoff/hoolock_fme
handoff: $(FLOW_DIR)/final.gds
	test -f $(SIGNOFF_OUT)/report.json
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	grep -v "set_driving_cell .*get_ports clk\]" constraints/func.sdc > $(HANDOFF_DIR)/func_views.sdc
	for corner in $(CORNERS); do spef=$(SIGNOFF_OUT)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
		FLOW_CORNER=$$corner FLOW_IN=$(FLOW_DIR)/final.odb FLOW_OUT=$(HANDOFF_DIR) FLOW_SPEF=$$spef \
		FLOW_SDC=$(HANDOFF_DIR)/func_views.sdc $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/handoff_$$corner.log) || exit 1; \
		FLOW_CORNER=$$corner FLOW_IN=$(FLOW_DIR)/final.odb FLOW_OUT=$(HANDOFF_DIR)/clock.txt FLOW_SPEF=$$spef \
		FLOW_SDC=constraints/func.sdc $(call layout,flow/handoff_clock.tcl,$(HANDOFF_DIR)/clock_driven_$$corner.log) || exit 1; \
		slew=$$(awk -v corner=$$corner '$$1 == corner && $$2 == "driven" { print $$(NF-1), $$NF }' $(HANDOFF_DIR)/clock.txt); \
		FLOW_CORNER=$$corner FLOW_IN=$(FLOW_DIR)/final.odb FLOW_OUT=$(HANDOFF_DIR)/clock.txt FLOW_SPEF=$$spef \
		FLOW_SDC=$(HANDOFF_DIR)/func_views.sdc FLOW_TEST_FREE=1 FLOW_SLEW="$$slew" \
		$(call layout,flow/handoff_clock.tcl,$(HANDOFF_DIR)/clock_view_$$corner.log) || exit 1; done
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/hoolock_fme.gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/hoolock_fme.v
	for mode in func shift; do FLOW_IN=$(FLOW_DIR)/final.odb FLOW_SDC=constraints/$$mode.sdc FLOW_OUT=$(HANDOFF_DIR)/hoolock_fme_$$mode.sdc \
		FLOW_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/sdc_$$mode.log) || exit 1; \
		grep -h "^handoff:" $(HANDOFF_DIR)/sdc_$$mode.log; done
	! grep -l "^source \|at_mean_arrival" $(HANDOFF_DIR)/hoolock_fme_func.sdc $(HANDOFF_DIR)/hoolock_fme_shift.sdc
	ls $(HANDOFF_DIR)
	python3 scripts/check_views.py --def $(FLOW_DIR)/final.def --lef $(HANDOFF_DIR)/hoolock_fme.lef \
		--netlist $(HANDOFF_DIR)/hoolock_fme.v $(foreach corner,$(CORNERS),--lib $(corner)=$(HANDOFF_DIR)/hoolock_fme_$(corner).lib) \
		--clock-figures $(HANDOFF_DIR)/clock.txt --sdc $(HANDOFF_DIR)/hoolock_fme_func.sdc \
		--signoff-report $(SIGNOFF_OUT)/report.json --blocked M1,M2,M3,M4,M5,M6,M7,M8,M9
	$(MAKE) readback readback-other-corner lef-readback lef-readback-shut

# TIMING READ-BACK
# Each corner's view is instanced in a minimal top, constrained by the functional hand-off SDC, and its port
# groups' slacks are compared with the flat timing of the routed block on the same corner's SPEF. The second
# target times the slow corner's top with the fast view and passes only if the comparison then fails.
READBACK_DIR ?= $(HANDOFF_DIR)/readback
.PHONY: readback readback-other-corner
# $(1) corner, $(2) view corner, $(3) output folder
define readback_corner
	FLOW_READBACK=flat FLOW_CORNER=$(1) FLOW_IN=$(FLOW_DIR)/final.odb FLOW_SDC=$(HANDOFF_DIR)/hoolock_fme_func.sdc \
		FLOW_SPEF=$(HANDOFF_DIR)/hoolock_fme_$(1).spef FLOW_OUT=$(3)/$(1).txt \
		$(call layout,flow/handoff_readback.tcl,$(3)/flat_$(1).log)
	python3 scripts/readback_top.py --netlist $(HANDOFF_DIR)/hoolock_fme.v --sdc $(HANDOFF_DIR)/hoolock_fme_func.sdc \
		--reference $(3)/$(1).txt --corner $(1) --out-verilog $(3)/top.v --out-sdc $(3)/top_$(1).sdc
	FLOW_READBACK=top FLOW_CORNER=$(1) FLOW_IN=$(3)/top.v FLOW_VIEW=$(HANDOFF_DIR)/hoolock_fme_$(2).lib \
		FLOW_SDC=$(3)/top_$(1).sdc FLOW_OUT=$(3)/$(1).txt $(call layout,flow/handoff_readback.tcl,$(3)/top_$(1).log)
endef

readback:
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)
	$(MAKE) $(foreach corner,$(CORNERS),$(READBACK_DIR)/$(corner).txt)
	python3 scripts/compare_readback.py $(foreach corner,$(CORNERS),$(READBACK_DIR)/$(corner).txt) \
		--corners $(subst $(space),$(comma),$(CORNERS))

$(READBACK_DIR)/%.txt:
	$(call readback_corner,$*,$*,$(READBACK_DIR))

readback-other-corner:
	rm -rf $(READBACK_DIR)_other
	mkdir -p $(READBACK_DIR)_other
	$(call readback_corner,ss,ff,$(READBACK_DIR)_other)
	python3 scripts/compare_readback.py $(READBACK_DIR)_other/ss.txt --corners ss > $(READBACK_DIR)_other/compare.txt \
		&& { cat $(READBACK_DIR)_other/compare.txt; echo "readback-other-corner: the fast view passed at the slow corner"; exit 1; }; \
		grep -c "^FAIL" $(READBACK_DIR)_other/compare.txt | sed 's/^/readback-other-corner: failed as it must, /; s/$$/ groups off/'

# LEF READ-BACK
# The abstract is placed in a small top, one pin on each edge is wired to the top's ports and the supply pins
# are joined from the top's grid, and the whole is routed. The second target moves the west edge's M4 pins
# 1 um into the blockage in a copy of the abstract and passes only if the read-back then fails on that edge's pin.
LEF_READBACK_DIR ?= $(HANDOFF_DIR)/lef_readback
LEF_READBACK_LEF ?= $(HANDOFF_DIR)/hoolock_fme.lef
SHUT_DIR = $(LEF_READBACK_DIR)/shut
.PHONY: lef-readback lef-readback-shut
lef-readback lef-readback-shut: LAYOUT_THREADS = 4

lef-readback:
	@mkdir -p $(LEF_READBACK_DIR)
	FLOW_LEF=$(LEF_READBACK_LEF) FLOW_OUT=$(LEF_READBACK_DIR)/lef_readback \
		$(call layout,flow/lef_readback.tcl,$(LEF_READBACK_DIR)/lef_readback.log); status=$$?; \
		grep -h "^lef_readback:" $(LEF_READBACK_DIR)/lef_readback.log; exit $$status

lef-readback-shut:
	@mkdir -p $(SHUT_DIR)
	awk '/^ *PIN / { pin = 1 } /^ *OBS *$$/ { pin = 0 } pin && /^ *LAYER / { layer = $$2 } \
		pin && layer == "M4" && $$1 == "RECT" && $$2 == 0 { $$2 += 1; $$4 += 1; $$0 = "        " $$0 } { print }' \
		$(LEF_READBACK_LEF) > $(SHUT_DIR)/hoolock_fme.lef
	FLOW_LEF=$(SHUT_DIR)/hoolock_fme.lef FLOW_OUT=$(SHUT_DIR)/lef_readback \
		$(call layout,flow/lef_readback.tcl,$(SHUT_DIR)/lef_readback.log) \
		&& { echo "lef-readback-shut: the read-back passed with the west pins inside the blockage"; exit 1; }; \
		grep -h "^lef_readback:" $(SHUT_DIR)/lef_readback.log; \
		pin=$$(sed -n 's/^lef_readback: west pin \([^ ]*\) .*/\1/p' $(SHUT_DIR)/lef_readback.log); \
		[ -n "$$pin" ] && grep "^lef_readback: access .*FAIL$$" $(SHUT_DIR)/lef_readback.log | grep -qF "u_block/$$pin" \
		&& echo "lef-readback-shut: failed as it must, on u_block/$$pin"

# LAYOUT DIGESTS
# The checksums that show two builds to hold the same layout. The GDS is also digested with the merge's dates
# set to zero, since they are the only bytes in which two merges of one layout differ.
digests: $(FLOW_DIR)/final.gds
	sha256sum $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds
	python3 scripts/gds_digest.py $(FLOW_DIR)/final.gds

# SIGN-OFF
# Outside CI: the whole design from its sources to the GDS, the sign-off command, and the project's own checks.
signoff: route gds picture
	signoff run signoff/hoolock_fme.toml -j 4 --record
	$(MAKE) scan-check NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) shift-enable
	$(MAKE) x-check
	$(MAKE) equiv NETLIST=$(FLOW_DIR)/final.v
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/2_place.def --synth-area $(SYNTH_DIR)/area.txt

versions:
	$(tool_versions)

clean-flow:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.log $(FLOW_DIR)/*.gds \
		$(FLOW_DIR)/*.rpt

FORCE:
