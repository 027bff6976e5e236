FILE_LIST ?= rtl/files.f
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
STAMPS = $(FLOW_DIR)/stamps
CORNERS = ss tt ff
SLVT_LIMIT = 25

include tools/tools.mk

.PHONY: synth floorplan place cts early check test-check versions clean-flow model-test bench ci FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/hoolock_fme.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/2_place.odb
cts: $(FLOW_DIR)/3_cts.odb $(FLOW_DIR)/clock.txt $(FLOW_DIR)/vt_share.txt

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
FLOW_COMMON = flow/settings.tcl flow/libs.tcl constraints/func.sdc tools/tools.mk

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$@,$(FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc scripts/unit_cells.py)
$(STAMPS)/floorplan.sum: $(SYNTH_DIR)/hoolock_fme.v FORCE
	$(call stamp,$@,$< flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_COMMON))
$(STAMPS)/place.sum: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$< flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))
$(STAMPS)/cts.sum: $(FLOW_DIR)/2_place.odb FORCE
	$(call stamp,$@,$< flow/cts_trial.tcl flow/clock_report.tcl scripts/vt_share.py $(FLOW_COMMON))

# SYNTHESIS
$(SYNTH_DIR)/hoolock_fme.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(FILE_LIST),$(SYNTH_DIR))
	python3 scripts/unit_cells.py $@ > $(SYNTH_DIR)/cells_by_unit.txt
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# LAYOUT
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	FLOW_NETLIST=$(SYNTH_DIR)/hoolock_fme.v FLOW_OUT=$(FLOW_DIR)/1_floorplan \
		$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)
	@grep -h "^floorplan:\|^scan_swap:" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/2_place.odb: $(STAMPS)/place.sum
	FLOW_IN=$(FLOW_DIR)/1_floorplan.odb FLOW_OUT=$(FLOW_DIR)/2_place \
		$(call layout,flow/place.tcl,$(FLOW_DIR)/place.log)
	@grep -h "^worst slack\|^tns" $(FLOW_DIR)/place.log

$(FLOW_DIR)/3_cts.odb: $(STAMPS)/cts.sum
	FLOW_IN=$(FLOW_DIR)/2_place.odb FLOW_OUT=$(FLOW_DIR)/3_cts \
		$(call layout,flow/cts_trial.tcl,$(FLOW_DIR)/cts.log)
	@grep -h "^worst slack\|^tns" $(FLOW_DIR)/cts.log

$(FLOW_DIR)/clock.txt: $(FLOW_DIR)/3_cts.odb
	@rm -f $@.new
	for corner in $(CORNERS); do FLOW_CORNER=$$corner FLOW_IN=$< FLOW_REPORT=$@.new \
		$(call layout,flow/clock_report.tcl,$(FLOW_DIR)/clock_$$corner.log) || exit 1; done
	@mv $@.new $@
	@cat $@

$(FLOW_DIR)/vt_share.txt: $(FLOW_DIR)/3_cts.odb
	python3 scripts/vt_share.py --limit $(SLVT_LIMIT) $(FLOW_DIR)/3_cts.def > $@.new; status=$$?; cat $@.new; mv $@.new $@; exit $$status

# CHECKS
check: $(FLOW_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/2_place.def --synth-area $(SYNTH_DIR)/area.txt

test-check: $(FLOW_DIR)/2_place.odb
	python3 tests/test_check_floorplan.py --def $(FLOW_DIR)/2_place.def --synth-area $(SYNTH_DIR)/area.txt

early: $(FLOW_DIR)/2_place.odb
	signoff run signoff/hoolock_fme.toml --early $(FLOW_DIR)/2_place.def --out build/signoff/early

# VERIFICATION
model-test:
	python3 -m pytest model tests -q

bench:
	signoff run signoff/hoolock_fme.toml --only lock,design,bench,mutants -j 8 --out build/signoff/bench

# CONTINUOUS INTEGRATION
# The flow runs at full size as far as it goes today: placement and the trial clock tree.
ci: model-test bench cts check test-check early
	python3 scripts/check_slack.py --log $(FLOW_DIR)/place.log --pending signoff/pending --key placed_setup_ss

versions:
	$(tool_versions)

clean-flow:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.log

FORCE:
