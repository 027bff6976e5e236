levels_goal := $(.DEFAULT_GOAL)
CHECKS_DIR ?= build/checks
TOP_LEVEL = hoolock_fme12
QUAD_LEVEL = hoolock_lane_quad
QUAD_INSTANCES = u_quad_0 u_quad_1
FLAT_MODES = func shift
# The levels' builds and sign-off runs lie under LEVEL_ROOT, which a trial run can point elsewhere.
LEVEL_ROOT = build
TOP_LAYOUT = $(LEVEL_ROOT)/$(TOP_LEVEL)/flow
QUAD_LAYOUT = $(LEVEL_ROOT)/$(QUAD_LEVEL)/flow
TOP_SIGNOFF = $(LEVEL_ROOT)/signoff/$(TOP_LEVEL)
QUAD_SIGNOFF = $(LEVEL_ROOT)/signoff/$(QUAD_LEVEL)
LEVEL_NETLISTS = $(QUAD_LAYOUT)/final.v $(TOP_LAYOUT)/final.v
FLAT_LIST = --corners $(subst $(space),$(comma),$(CORNERS)) --blocks $(subst $(space),$(comma),$(QUAD_INSTANCES))

.PHONY: flat-timing flat-clock flat-session flat-timing-bad vt-share-levels vt-share-levels-bad ir-levels
flat-timing flat-clock flat-session flat-timing-bad $(CHECKS_DIR)/%: LAYOUT_THREADS = 2

# LEVEL INPUTS
# The levels are built elsewhere, so a missing one stops here with its name.
$(LEVEL_ROOT)/%/flow/final.odb $(LEVEL_ROOT)/%/flow/final.def $(LEVEL_ROOT)/%/flow/final.v:
	@echo "levels: no $@; the level is built by make route LEVEL=$*"; exit 1

# PARASITICS
# A level is timed on its sign-off run's SPEF of the corner where that is newer than the level's routed DEF, and
# otherwise on the flow's extraction of its routed database, which serves every corner.
corner_tag = $(subst f,F,$(subst t,T,$(subst s,S,$(1))))
signoff_spef = $(LEVEL_ROOT)/signoff/$(1)/parasitics/$(call corner_tag,$(2)).spef
# $(1) level, $(2) corner
level_spef = $(if $(shell test $(call signoff_spef,$(1),$(2)) -nt $(LEVEL_ROOT)/$(1)/flow/final.def && echo newer),\
	$(call signoff_spef,$(1),$(2)),$(CHECKS_DIR)/spef/$(1).spef)

$(CHECKS_DIR)/spef/%.spef: $(LEVEL_ROOT)/%/flow/final.odb flow/level_spef.tcl
	@mkdir -p $(@D)
	FLOW_LEVEL= FLOW_IN=$< FLOW_OUT=$@.new $(call layout,flow/level_spef.tcl,$(CHECKS_DIR)/spef/$*.log) \
		|| { tail -5 $(CHECKS_DIR)/spef/$*.log; exit 1; }
	@mv $@.new $@

# FLAT SESSIONS
# One corner and mode a session, since the timer mixes corners within one. FLOW_LEVEL is cleared so that no
# level's settings, and so no block's timing view, reach the session.
# $(1) corner, $(2) mode, $(3) SDC, $(4) netlists, $(5) top SPEF, $(6) block instances and their SPEFs, $(7) output
flat_timing = @mkdir -p $(dir $(7)); echo "flat session $(1) $(2): top SPEF $(strip $(5)), blocks $(strip $(6))"; \
	FLOW_LEVEL= FLOW_CORNER=$(1) FLOW_MODE=$(2) FLOW_SDC=$(3) FLOW_NETLISTS="$(strip $(4))" FLOW_SPEF=$(strip $(5)) \
	FLOW_BLOCK_SPEFS="$(strip $(6))" FLOW_OUT=$(7).new FLOW_PATHS=$(basename $(7)).rpt $(if $(FLAT_TOP),FLOW_TOP=$(FLAT_TOP)) \
	$(call layout,flow/flat_timing.tcl,$(basename $(7)).log) || { tail -5 $(basename $(7)).log; exit 1; }; \
	mv $(7).new $(7)

# $(1) corner, $(2) mode
define flat_rule
$(CHECKS_DIR)/flat/$(1)_$(2).txt: $(LEVEL_NETLISTS) $(call level_spef,$(TOP_LEVEL),$(1)) \
		$(call level_spef,$(QUAD_LEVEL),$(1)) constraints/$(2).sdc flow/flat_timing.tcl flow/settings.tcl flow/libs.tcl
	$$(call flat_timing,$(1),$(2),constraints/$(2).sdc,$(LEVEL_NETLISTS),$(call level_spef,$(TOP_LEVEL),$(1)),\
		$(foreach instance,$(QUAD_INSTANCES),$(instance) $(call level_spef,$(QUAD_LEVEL),$(1))),$$@)
endef
$(foreach corner,$(CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rule,$(corner),$(mode)))))
FLAT_RESULTS = $(foreach corner,$(CORNERS),$(foreach mode,$(FLAT_MODES),$(CHECKS_DIR)/flat/$(corner)_$(mode).txt))

# One session on inputs named on the command line, for the tests.
flat-session:
	$(call flat_timing,$(FLAT_CORNER),$(FLAT_MODE),$(FLAT_SDC),$(FLAT_NETLISTS),$(FLAT_SPEF),$(FLAT_BLOCK_SPEFS),$(FLAT_OUT))

# FLAT TIMING AND CLOCK
flat-timing: $(FLAT_RESULTS)
	python3 scripts/check_flat.py timing $^ $(FLAT_LIST) --modes $(subst $(space),$(comma),$(FLAT_MODES)) \
		--pending signoff/pending

# The clock's limits are judged in the functional mode, as the flow's clock report judges them. The shift mode's
# clock port has a weaker driver in its constraints, and its figures are printed alongside.
flat-clock: $(FLAT_RESULTS)
	python3 scripts/check_flat.py clock $^ $(FLAT_LIST) --modes func

# The slow corner's functional session again with the period cut to 400 ps, which must fail on setup.
BAD_DIR = $(CHECKS_DIR)/bad
flat-timing-bad: $(LEVEL_NETLISTS) $(call level_spef,$(TOP_LEVEL),ss) $(call level_spef,$(QUAD_LEVEL),ss)
	@mkdir -p $(BAD_DIR)
	sed 's/^set period 673.4$$/set period 400.0/' constraints/func.sdc > $(BAD_DIR)/func.sdc
	! cmp -s constraints/func.sdc $(BAD_DIR)/func.sdc
	$(call flat_timing,ss,func,$(BAD_DIR)/func.sdc,$(LEVEL_NETLISTS),$(call level_spef,$(TOP_LEVEL),ss),\
		$(foreach instance,$(QUAD_INSTANCES),$(instance) $(call level_spef,$(QUAD_LEVEL),ss)),$(BAD_DIR)/ss_func.txt)
	python3 scripts/check_flat.py timing $(BAD_DIR)/ss_func.txt --corners ss --modes func \
		--blocks $(subst $(space),$(comma),$(QUAD_INSTANCES)) > $(BAD_DIR)/timing.txt \
		&& { cat $(BAD_DIR)/timing.txt; echo "flat-timing-bad: the check passed at 400 ps"; exit 1; }; \
		grep "^FAIL .*(flat_setup_ss_func)$$" $(BAD_DIR)/timing.txt | head -3; \
		grep -q "^FAIL .*(flat_setup_ss_func)$$" $(BAD_DIR)/timing.txt && echo "flat-timing-bad: failed as it must"

# SLVT SHARE
vt-share-levels: $(TOP_LAYOUT)/final.def $(QUAD_LAYOUT)/final.def
	python3 scripts/vt_share_levels.py --top $(TOP_LAYOUT)/final.def --block $(QUAD_LAYOUT)/final.def --limit $(SLVT_LIMIT)

# The quad's LVT cells all turned SLVT in a copy of its DEF, which must fail.
vt-share-levels-bad: $(TOP_LAYOUT)/final.def $(QUAD_LAYOUT)/final.def
	@mkdir -p $(BAD_DIR)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(QUAD_LAYOUT)/final.def > $(BAD_DIR)/quad.def
	python3 scripts/vt_share_levels.py --top $(TOP_LAYOUT)/final.def --block $(BAD_DIR)/quad.def --limit $(SLVT_LIMIT) \
		&& { echo "vt-share-levels-bad: the check passed with the quad in SLVT"; exit 1; }; \
		echo "vt-share-levels-bad: failed as it must"

# STATIC DROP
# The top's drop at each quad's supply pins and the quad's own worst drop, from the sign-off runs of both levels,
# and each level within its part of the limit (the specification, section Supply drop).
DROP_PARTS = top=1.8,block=1.2
ir-levels:
	python3 scripts/ir_levels.py --top $(TOP_SIGNOFF) --top-def $(TOP_LAYOUT)/final.def --block $(QUAD_SIGNOFF) \
		--block-def $(QUAD_LAYOUT)/final.def --instances $(subst $(space),$(comma),$(QUAD_INSTANCES)) \
		--limits signoff/$(TOP_LEVEL).limits.toml --parts $(DROP_PARTS)

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(levels_goal)
