verify_goal := $(.DEFAULT_GOAL)
TOP ?= hoolock_fme
FLOW_DIR ?= build/flow
SYNTH_DIR ?= build/synth
FILE_LIST ?= rtl/files.f
VERIFY_DIR ?= $(if $(LEVEL),build/verify_levels/$(LEVEL),build/verify)
NETLIST ?= $(FLOW_DIR)/2_place.v
VERIFY_THREADS := 4
SIM_TOOL := poppy
SIM = $(SIM_TOOL) sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS)
# a source is sought beside the list first, as synthesis does
RTL_SOURCES = $(foreach file,$(shell sed -e 's://.*::' -e 's:\#.*::' $(FILE_LIST)),\
	$(if $(wildcard $(dir $(FILE_LIST))$(file)),$(dir $(FILE_LIST))$(file),$(file)))
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_MODELS = $(wildcard tb/models/*.v)

.PHONY: scan-check scan-check-verilator x-check x-check-netlist x-check-verilator equiv FORCE

# LEVELS
# A top with a hardened block is simulated with the block's netlist beside its own, and its chains pass through
# the block's chains in the order of BLOCK_INSTANCES. The quad alone has eight chains and a reset of its own.
BLOCK = $(SYNTH_BLOCKS)
BLOCK_NETLIST ?= build/$(BLOCK)/flow/final.v
BLOCK_INSTANCES = u_quad_0 u_quad_1
SIM_DEFINES = $(addprefix +define+,$(SYNTH_DEFINES))
ifneq ($(word 2,$(BLOCK)),)
$(error verify.mk: one kind of hardened block a level, not $(BLOCK))
endif
ifeq ($(TOP),hoolock_lane_quad)
SCAN_CHAINS ?= 8
SCAN_BENCH = +define+SCAN_QUAD
EQUIV_RESET = {'rst[0]': 1, 'rst[1]': 1, 'rst[2]': 1, 'rst[3]': 1}
EQUIV_CONSTANTS = {scan_en: 0}
EQUIV_GOLDEN_X = free
else
EQUIV_RESET = {rst_n: 0}
EQUIV_CONSTANTS = {scan_en: 0, test_mode: 0}
EQUIV_GOLDEN_X = dont_care
endif

# $(1) output file: the kit's RVT models under every flavour's name, less the cells that tb/models holds
cell_models = python3 scripts/cell_flavours.py $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_VERILOG)/empty.v \
	--skip $(TB_MODELS) -o $(1)

# SCAN SHIFT
# The netlist is copied first, because the flow may rewrite it while the check runs.
SCAN_DIR ?= $(VERIFY_DIR)/scan
SCAN_CHAINS ?= 16
# $(1) folder that holds the block's netlist
scan_blocks = $(if $(BLOCK),--block $(BLOCK)=$(1)/$(BLOCK).v $(addprefix --through ,$(BLOCK_INSTANCES)))

scan-check:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	cp $(NETLIST) $(SCAN_DIR)/netlist.v
	$(if $(BLOCK),cp $(BLOCK_NETLIST) $(SCAN_DIR)/$(BLOCK).v)
	$(call cell_models,$(SCAN_DIR)/cells.v)
	python3 scripts/scan_patterns.py $(SCAN_DIR)/netlist.v --chains $(SCAN_CHAINS) $(call scan_blocks,$(SCAN_DIR)) \
		--vectors $(SCAN_DIR)/vectors.hex --report $(SCAN_DIR)/chains.txt; status=$$?; cat $(SCAN_DIR)/chains.txt; exit $$status
	$(SIM) -nospecify $(SCAN_BENCH) --top scan_shift_tb tb/scan_shift_tb.sv $(SCAN_DIR)/netlist.v \
		$(if $(BLOCK),$(SCAN_DIR)/$(BLOCK).v) $(SCAN_DIR)/cells.v $(TB_MODELS) \
		+vectors=$(SCAN_DIR)/vectors.hex +cycles=$$(sed -n 's|^// cycles ||p' $(SCAN_DIR)/vectors.hex) \
		> $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
		grep -h "^chain\|SCAN\|rror" $(SCAN_DIR)/sim.log; echo "simulator exit $$status"; \
		test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/sim.log

# X AFTER RESET
# x-check runs the RTL and x-check-netlist the same bench on the synthesized netlist, or on NETLIST where the
# command line names one.
X_DIR ?= $(VERIFY_DIR)/x_check
X_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(SYNTH_DIR)/$(TOP).v)
X_BLOCK_NETLIST ?= $(if $(filter command line,$(origin NETLIST) $(origin BLOCK_NETLIST)),$(BLOCK_NETLIST),\
	build/$(BLOCK)/synth/$(BLOCK).v)
# The bench drives the ports of hoolock_fme, so the quad is checked inside the top.
x_bench_fits = $(if $(filter hoolock_fme,$(TOP)),,$(error $@: the bench drives hoolock_fme, not $(TOP); \
	check the quad inside the top with LEVEL=hoolock_fme12))

x-check:
	$(x_bench_fits)
	rm -rf $(X_DIR)
	mkdir -p $(X_DIR)
	$(SIM) $(SIM_DEFINES) --top x_check_tb $(RTL_SOURCES) $(TB_MODELS) tb/x_check_tb.sv > $(X_DIR)/sim.log 2>&1; status=$$?; \
		grep -h "^cycle\|CHECK\|beats\|rror" $(X_DIR)/sim.log; echo "simulator exit $$status"; \
		test $$status -eq 0 && grep -q "^X CHECK PASS" $(X_DIR)/sim.log

x-check-netlist:
	$(x_bench_fits)
	rm -rf $(X_DIR)_netlist
	mkdir -p $(X_DIR)_netlist
	cp $(X_NETLIST) $(X_DIR)_netlist/netlist.v
	$(if $(BLOCK),cp $(X_BLOCK_NETLIST) $(X_DIR)_netlist/$(BLOCK).v)
	$(call cell_models,$(X_DIR)_netlist/cells.v)
	$(SIM) -nospecify --top x_check_tb $(X_DIR)_netlist/netlist.v $(if $(BLOCK),$(X_DIR)_netlist/$(BLOCK).v) \
		$(X_DIR)_netlist/cells.v $(TB_MODELS) tb/x_check_tb.sv \
		> $(X_DIR)_netlist/sim.log 2>&1; status=$$?; \
		grep -h "^cycle\|CHECK\|beats\|rror" $(X_DIR)_netlist/sim.log; echo "simulator exit $$status"; \
		test $$status -eq 0 && grep -q "^X CHECK PASS" $(X_DIR)_netlist/sim.log

# VERILATOR
# Verilator has two states, so these runs show only that the benches build and run there; the X check needs poppy.
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -j $(VERIFY_THREADS) -Wno-fatal -Wno-lint -Wno-style

x-check-verilator:
	$(x_bench_fits)
	rm -rf $(X_DIR)_verilator
	mkdir -p $(X_DIR)_verilator
	$(VERILATOR) $(VERILATOR_FLAGS) $(SIM_DEFINES) --top-module x_check_tb -Mdir $(X_DIR)_verilator/obj $(RTL_SOURCES) $(TB_MODELS) \
		tb/x_check_tb.sv > $(X_DIR)_verilator/build.log 2>&1
	$(X_DIR)_verilator/obj/Vx_check_tb > $(X_DIR)_verilator/sim.log 2>&1; status=$$?; \
		grep -h "CHECK\|beats\|rror" $(X_DIR)_verilator/sim.log; echo "simulator exit $$status"; \
		test $$status -eq 0 && grep -q "^X CHECK PASS" $(X_DIR)_verilator/sim.log

# The kit's flops are UDP tables, which Verilator runs as blocking code, so that a chain shifts through several
# flops in one edge; its cells take flops written as always blocks instead. The build takes some ten minutes.
scan-check-verilator:
	rm -rf $(SCAN_DIR)_verilator
	mkdir -p $(SCAN_DIR)_verilator
	cp $(NETLIST) $(SCAN_DIR)_verilator/netlist.v
	$(if $(BLOCK),cp $(BLOCK_NETLIST) $(SCAN_DIR)_verilator/$(BLOCK).v)
	$(call cell_models,$(SCAN_DIR)_verilator/cells.v) --plain-flops
	python3 scripts/scan_patterns.py $(SCAN_DIR)_verilator/netlist.v --chains $(SCAN_CHAINS) \
		$(call scan_blocks,$(SCAN_DIR)_verilator) --vectors $(SCAN_DIR)_verilator/vectors.hex \
		--report $(SCAN_DIR)_verilator/chains.txt
	$(VERILATOR) $(VERILATOR_FLAGS) $(SCAN_BENCH) --top-module scan_shift_tb -Mdir $(SCAN_DIR)_verilator/obj \
		tb/scan_shift_tb.sv $(SCAN_DIR)_verilator/netlist.v $(if $(BLOCK),$(SCAN_DIR)_verilator/$(BLOCK).v) \
		$(SCAN_DIR)_verilator/cells.v $(TB_MODELS) > $(SCAN_DIR)_verilator/build.log 2>&1
	$(SCAN_DIR)_verilator/obj/Vscan_shift_tb +vectors=$(SCAN_DIR)_verilator/vectors.hex \
		+cycles=$$(sed -n 's|^// cycles ||p' $(SCAN_DIR)_verilator/vectors.hex) > $(SCAN_DIR)_verilator/sim.log 2>&1; \
		status=$$?; grep -h "^chain\|SCAN\|rror" $(SCAN_DIR)_verilator/sim.log; echo "simulator exit $$status"; \
		test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)_verilator/sim.log

# EQUIVALENCE
# The netlist loses scan_out, as the reference does, and is proved with scan_en and test_mode held low. The
# reference reads past the ends of six arrays, which it writes as x, so the job takes golden_x: dont_care. The
# quad's reference has no x, so its job keeps golden_x: free, and each bit of its reset bus is named.
# At a top with hardened blocks the blocks are boxes compared at their pins, and their scan inputs are tied low in
# the netlist's copy, as the RTL leaves them, since the stitched chains feed them from functional flops.
# eqcheck refuses links and inputs in its own folder, so it runs in the real path of EQUIV_DIR with every input in
# a folder below.
SYNTH_TOOL ?= gatesyn
EQUIV_TOOL := eqcheck
EQUIV_DIR ?= $(VERIFY_DIR)/equiv
EQUIV_RUN ?= $(basename $(notdir $(NETLIST)))
EQUIV_BUDGET ?= 3600
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)

# The flow's synthesis writes no stages, so a copy of its script runs here with -stages added. The stages only
# guide the search, and the netlist of this copy is compared with the flow's for the record. They are made again
# when the sums of the sources change, whatever their dates.
EQUIV_SDC = $(or $(SYNTH_SDC),constraints/func.sdc)

$(EQUIV_DIR)/sources.sum: FORCE
	mkdir -p $(EQUIV_DIR)
	sha256sum $(FILE_LIST) $(RTL_SOURCES) tools/synth.tcl $(EQUIV_SDC) $(SYNTH_BLOCK_LIBS) > $@.new
	$(if $(LEVEL),echo "level $(LEVEL): $(SYNTH_TOP) $(SYNTH_DEFINES) $(SYNTH_BLOCKS) $(SYNTH_SDC)" >> $@.new)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_DIR)/synth/stages/hints.lec: $(EQUIV_DIR)/sources.sum
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth
	sed -e 's|^synthesize -effort high$$|& -stages $$out_dir/stages|' \
		-e 's|\[file dirname \[info script\]\]|$(CURDIR)/tools|' tools/synth.tcl > $(EQUIV_DIR)/synth_stages.tcl
	grep -q -- "-stages" $(EQUIV_DIR)/synth_stages.tcl
	SYNTH_THREADS=$(VERIFY_THREADS) $(SYNTH_TOOL) $(EQUIV_DIR)/synth_stages.tcl $(FILE_LIST) $(EQUIV_DIR)/synth \
		> $(EQUIV_DIR)/synth/synth.log 2>&1
	cmp -s $(EQUIV_DIR)/synth/$(TOP).v $(SYNTH_DIR)/$(TOP).v \
		|| echo "equiv: the stages come from a netlist other than $(SYNTH_DIR)/$(TOP).v"
	test -f $@

equiv: $(EQUIV_DIR)/synth/stages/hints.lec
	rm -rf $(EQUIV_DIR)/ref $(EQUIV_DIR)/$(EQUIV_RUN)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/$(EQUIV_RUN)
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --blackbox ,$(BLOCK)) \
		$(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/$(TOP)_ref.v $(RTL_SOURCES) \
		> $(EQUIV_DIR)/ref/ref.log 2>&1
	python3 scripts/drop_ports.py $(NETLIST) scan_out -o $(EQUIV_DIR)/$(EQUIV_RUN)/$(TOP).v
	$(if $(BLOCK),python3 scripts/scan_patterns.py $(EQUIV_DIR)/$(EQUIV_RUN)/$(TOP).v --block $(BLOCK) \
		--tie-blocks $(EQUIV_DIR)/$(EQUIV_RUN)/$(TOP).v)
	sed -e 's|@RUN@|$(EQUIV_RUN)|g' -e 's|@THREADS@|$(VERIFY_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
		-e 's|@TOP@|$(TOP)|g' -e "s|@RESET@|$(EQUIV_RESET)|" -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' \
		-e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' \
		-e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))|" \
		tools/equiv_job.yaml.in > $(EQUIV_DIR)/$(EQUIV_RUN)/job.yaml
	status=5; start=$$(date +%s); cd $$(realpath $(EQUIV_DIR)) && \
		{ $(EQUIV_TOOL) --config $(EQUIV_RUN)/job.yaml > $(EQUIV_RUN)/run.log 2>&1; status=$$?; } ; \
		grep -v "is at work" $(EQUIV_RUN)/run.log | tail -n 20; \
		echo "equiv: $(NETLIST) exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

FORCE:

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(verify_goal)
