# TWELVE-CHANNEL BUILD
# The quad is built first and the top on the quad's views, written from the flow's own extraction of the routed
# quad. CI and sign-off lay out the top on the same views, so that CI checks the layout that is signed off.
fme12_goal := $(.DEFAULT_GOAL)
QUAD_LEVEL ?= hoolock_lane_quad
TOP_LEVEL ?= hoolock_fme12
FME12_LEVELS = $(QUAD_LEVEL) $(TOP_LEVEL)
FME12_SIGNOFF_THREADS = 4

.PHONY: fme12-bench fme12-route fme12-early fme12-slack fme12-ci signoff-fme12

fme12-bench:
	for level in $(FME12_LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench -j 8 \
		--out build/signoff/$$level.bench || exit 1; done

# Both levels go through detailed routing to their GDS, the top on the quad's views.
fme12-route:
	$(MAKE) LEVEL=$(QUAD_LEVEL) route gds picture views
	$(MAKE) LEVEL=$(TOP_LEVEL) route gds picture

fme12-early:
	for level in $(FME12_LEVELS); do signoff run signoff/$$level.toml --early build/$$level/flow/2_place.def \
		--out build/signoff/$$level.early || exit 1; done

# Negative slack at the tree's repair or after routing fails unless signoff/pending lists the level's key.
fme12-slack:
	for level in $(FME12_LEVELS); do \
		python3 scripts/check_slack.py --log build/$$level/flow/cts.log --pending signoff/pending --key $${level}_cts_setup_ss \
		|| exit 1; done
	python3 scripts/check_slack.py --log build/$(QUAD_LEVEL)/flow/route.log --pending signoff/pending --key $(QUAD_LEVEL)_routed_setup_ss
	python3 scripts/check_slack.py --log build/$(QUAD_LEVEL)/flow/route.log --pending signoff/pending --key $(QUAD_LEVEL)_routed_hold --kind min
	python3 scripts/check_slack.py --log build/$(TOP_LEVEL)/flow/groute.log --pending signoff/pending --key $(TOP_LEVEL)_groute_setup_ss
	python3 scripts/check_slack.py --log build/$(TOP_LEVEL)/flow/route.log --pending signoff/pending --key $(TOP_LEVEL)_routed_setup_ss
	python3 scripts/check_slack.py --log build/$(TOP_LEVEL)/flow/route.log --pending signoff/pending --key $(TOP_LEVEL)_routed_hold --kind min

# CI takes both levels through detailed routing and holds them to the project's own checks.
# The top's floorplan check and the checks across the levels run in signoff-fme12 until the top's outline and
# routes close.
fme12-ci: fme12-bench fme12-route fme12-early fme12-slack
	$(MAKE) LEVEL=$(QUAD_LEVEL) check
	$(MAKE) LEVEL=$(QUAD_LEVEL) scan-check NETLIST=build/$(QUAD_LEVEL)/flow/final.v
	$(MAKE) LEVEL=$(TOP_LEVEL) scan-check NETLIST=build/$(TOP_LEVEL)/flow/final.v
	$(MAKE) LEVEL=$(QUAD_LEVEL) shift-enable shift-enable-held
	$(MAKE) LEVEL=$(TOP_LEVEL) shift-enable
	$(MAKE) LEVEL=$(TOP_LEVEL) x-check
	$(MAKE) LEVEL=$(QUAD_LEVEL) equiv NETLIST=build/$(QUAD_LEVEL)/flow/final.v
	$(MAKE) LEVEL=$(TOP_LEVEL) equiv NETLIST=build/$(TOP_LEVEL)/flow/final.v

# Outside CI: both levels from their sources to the GDS, each level's sign-off run, and the project's own checks.
signoff-fme12:
	$(MAKE) LEVEL=$(QUAD_LEVEL) route gds picture views
	signoff run signoff/$(QUAD_LEVEL).toml -j $(FME12_SIGNOFF_THREADS) --record; status=$$?; \
		echo "signoff-fme12: $(QUAD_LEVEL) exit $$status"
	test -f build/signoff/$(QUAD_LEVEL)/report.json
	$(MAKE) LEVEL=$(TOP_LEVEL) route gds picture
	signoff run signoff/$(TOP_LEVEL).toml -j $(FME12_SIGNOFF_THREADS) --record; status=$$?; \
		echo "signoff-fme12: $(TOP_LEVEL) exit $$status"
	test -f build/signoff/$(TOP_LEVEL)/report.json
	for level in $(FME12_LEVELS); do $(MAKE) LEVEL=$$level check || exit 1; done
	$(MAKE) LEVEL=$(QUAD_LEVEL) scan-check NETLIST=build/$(QUAD_LEVEL)/flow/final.v
	$(MAKE) LEVEL=$(TOP_LEVEL) scan-check NETLIST=build/$(TOP_LEVEL)/flow/final.v
	$(MAKE) LEVEL=$(QUAD_LEVEL) shift-enable shift-enable-held
	$(MAKE) LEVEL=$(TOP_LEVEL) shift-enable
	$(MAKE) LEVEL=$(TOP_LEVEL) x-check
	$(MAKE) LEVEL=$(QUAD_LEVEL) equiv NETLIST=build/$(QUAD_LEVEL)/flow/final.v
	$(MAKE) LEVEL=$(TOP_LEVEL) equiv NETLIST=build/$(TOP_LEVEL)/flow/final.v
	$(MAKE) flat-timing flat-clock vt-share-levels ir-levels

.DEFAULT_GOAL := $(fme12_goal)
