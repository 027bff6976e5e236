# $(1) folder, $(2) name, $(3) output that must fail, or nothing where the proof must hold
define pdr_verdict
	@name=$(2); if [ -z "$(3)" ]; then grep -q "^Property proved" $(1)/$$name.pdr \
		&& echo "$$name: proved" || { echo "$$name: not proved"; exit 1; }; \
		else index=$$(awk '$$1 == "output" && $$4 == "$(3)" { print $$2 }' $(1)/$$name.map); \
		[ -n "$$index" ] && grep -q "^Output $$index of miter .* was asserted" $(1)/$$name.pdr \
		&& echo "$$name: $(3) fails as it must" || { echo "$$name: $(3) did not fail"; exit 1; }; fi
endef

# WEIGHTING ROUNDING PROOF
# Survivor 9 of the twelve-channel run loses bit 3 of the weight multiplier's second-level sum row in its third-level
# sum. That flips bit 3 of the product's sum row alone. The rounding stage adds its half at bit 4 and the carry row
# from bit 5, so bits 3 to 0 never carry into the weight. The proof builds the mutant in all four columns of
# hoolock_lane_weight from the RTL and proves the weighted samples equal for every input sequence from a start of
# zeros. It must fail with bit 4 lost instead, and with a rounding constant that has bit 3 set.
WEIGHT_PROOF_DIR ?= build/proof_weight
WEIGHT_PROOF_RTL = tb/models/ICGx1_ASAP7_75t_L.v rtl/hoolock_clock_gate.sv rtl/hoolock_weight_mult.sv
# $(1) lane weighting, $(2) mutated multiplier, $(3) mutated lane weighting, $(4) name
define weight_proof
	yosys -q -l $(WEIGHT_PROOF_DIR)/$(4).log -p "read_slang $(WEIGHT_PROOF_RTL) $(1) $(2) $(3) tests/proofs/weight_round.sv \
		--top weight_round; hierarchy -top weight_round; proc; flatten; memory; opt_clean; setundef -init -zero; opt; \
		clk2fflogic; opt; techmap; opt -fast; abc -g AND; opt_clean; \
		write_aiger -zinit -miter -map $(WEIGHT_PROOF_DIR)/$(4).map $(WEIGHT_PROOF_DIR)/$(4).aig" > /dev/null 2>&1
	yosys-abc -c "read_aiger $(WEIGHT_PROOF_DIR)/$(4).aig; pdr -T 120" > $(WEIGHT_PROOF_DIR)/$(4).pdr 2>&1
endef

.PHONY: proof-weight
proof-weight:
	rm -rf $(WEIGHT_PROOF_DIR)
	mkdir -p $(WEIGHT_PROOF_DIR)
	sed -e 's/^module hoolock_weight_mult /module hoolock_weight_mult_stuck /' \
		-e "s/assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;/assign sum_3 = (sum_2a \& ~16'd8) ^ carry_2a ^ sum_2b;/" \
		rtl/hoolock_weight_mult.sv > $(WEIGHT_PROOF_DIR)/mult_stuck.sv
	sed "s/~16'd8/~16'd16/" $(WEIGHT_PROOF_DIR)/mult_stuck.sv > $(WEIGHT_PROOF_DIR)/mult_bit4.sv
	sed "s/shift_2, 5'd16}/shift_2, 5'd24}/" rtl/hoolock_lane_weight.sv > $(WEIGHT_PROOF_DIR)/weight_half.sv
	for weight in rtl/hoolock_lane_weight.sv $(WEIGHT_PROOF_DIR)/weight_half.sv; do \
		sed -e 's/^module hoolock_lane_weight /module hoolock_lane_weight_stuck /' \
		-e 's/hoolock_weight_mult u_multiply/hoolock_weight_mult_stuck u_multiply/' $$weight \
		> $(WEIGHT_PROOF_DIR)/$$(basename $$weight .sv)_stuck.sv; done
	grep -q "(sum_2a & ~16'd8)" $(WEIGHT_PROOF_DIR)/mult_stuck.sv
	grep -q "(sum_2a & ~16'd16)" $(WEIGHT_PROOF_DIR)/mult_bit4.sv
	grep -q "shift_2, 5'd24}" $(WEIGHT_PROOF_DIR)/weight_half.sv
	grep -q "hoolock_weight_mult_stuck u_multiply" $(WEIGHT_PROOF_DIR)/hoolock_lane_weight_stuck.sv
	grep -q "hoolock_weight_mult_stuck u_multiply" $(WEIGHT_PROOF_DIR)/weight_half_stuck.sv
	$(call weight_proof,rtl/hoolock_lane_weight.sv,$(WEIGHT_PROOF_DIR)/mult_stuck.sv,$(WEIGHT_PROOF_DIR)/hoolock_lane_weight_stuck.sv,weight_round)
	$(call weight_proof,rtl/hoolock_lane_weight.sv,$(WEIGHT_PROOF_DIR)/mult_bit4.sv,$(WEIGHT_PROOF_DIR)/hoolock_lane_weight_stuck.sv,bit_4)
	$(call weight_proof,$(WEIGHT_PROOF_DIR)/weight_half.sv,$(WEIGHT_PROOF_DIR)/mult_stuck.sv,$(WEIGHT_PROOF_DIR)/weight_half_stuck.sv,half_at_24)
	$(call pdr_verdict,$(WEIGHT_PROOF_DIR),weight_round,)
	$(call pdr_verdict,$(WEIGHT_PROOF_DIR),bit_4,differ)
	$(call pdr_verdict,$(WEIGHT_PROOF_DIR),half_at_24,differ)
	@echo "proof-weight: the lost bit changes no weighted sample, and the proof fails above the rounding half"

# FORCED-WEIGHT GATE PROOF
# Survivor 23 inverts the clock of the gate of channel 7's forced weights for reference field 2. The weights then
# load at the falling edge inside the cycle that takes the override packet, half a cycle early. The decoder reads
# them only in the cycle after a descriptor header, and no packet is taken in that cycle, so its outputs do not
# change. Both edges of the clock are modelled (clk2fflogic), the decoder's inputs change at rising edges only, as
# the flip-flops that drive them do, and scan is held off. The proof must fail once the command data may change at
# any edge, and once scan enable is held high.
GATE_PROOF_DIR ?= build/proof_gate
GATE_PROOF_RTL = rtl/hoolock_pkg.sv tb/models/ICGx1_ASAP7_75t_L.v rtl/hoolock_clock_gate.sv rtl/hoolock_cmd_decoder.sv
# $(1) harness
define gate_proof
	yosys -q -l $(GATE_PROOF_DIR)/$(notdir $(1:.sv=)).log -p "read_slang --ignore-assertions $(GATE_PROOF_RTL) \
		$(GATE_PROOF_DIR)/decoder_inverted.sv $(1) --top decoder_gate; hierarchy -top decoder_gate; proc; flatten; memory; \
		opt_clean; setundef -init -zero; opt; clk2fflogic; opt; techmap; opt -fast; abc -g AND; opt_clean; \
		write_aiger -zinit -miter -map $(GATE_PROOF_DIR)/$(notdir $(1:.sv=)).map $(GATE_PROOF_DIR)/$(notdir $(1:.sv=)).aig" \
		> /dev/null 2>&1
	yosys-abc -c "read_aiger $(GATE_PROOF_DIR)/$(notdir $(1:.sv=)).aig; scorr; pdr -T 120" \
		> $(GATE_PROOF_DIR)/$(notdir $(1:.sv=)).pdr 2>&1
endef

.PHONY: proof-decoder-gate
proof-decoder-gate:
	rm -rf $(GATE_PROOF_DIR)
	mkdir -p $(GATE_PROOF_DIR)
	sed -e 's/^module hoolock_cmd_decoder$$/module hoolock_cmd_decoder_inverted/' \
		-e '/hoolock_clock_gate u_gate (/,/);/s/\.clk         (clk),/.clk         (c == 7 \&\& k == 2 ? ~clk : clk),/' \
		rtl/hoolock_cmd_decoder.sv > $(GATE_PROOF_DIR)/decoder_inverted.sv
	test $$(diff rtl/hoolock_cmd_decoder.sv $(GATE_PROOF_DIR)/decoder_inverted.sv | grep -c "^>") -eq 2
	grep -q "(c == 7 && k == 2 ? ~clk : clk)" $(GATE_PROOF_DIR)/decoder_inverted.sv
	sed 's/\.s_data(s_data)/.s_data(data_in)/' tests/proofs/decoder_gate.sv > $(GATE_PROOF_DIR)/unregistered.sv
	sed "s/\.test_enable(1'b0)/.test_enable(1'b1)/" tests/proofs/decoder_gate.sv > $(GATE_PROOF_DIR)/scan.sv
	for variant in unregistered scan; do ! cmp -s tests/proofs/decoder_gate.sv $(GATE_PROOF_DIR)/$$variant.sv || exit 1; done
	$(call gate_proof,tests/proofs/decoder_gate.sv)
	$(call gate_proof,$(GATE_PROOF_DIR)/unregistered.sv)
	$(call gate_proof,$(GATE_PROOF_DIR)/scan.sv)
	$(call pdr_verdict,$(GATE_PROOF_DIR),decoder_gate,)
	$(call pdr_verdict,$(GATE_PROOF_DIR),unregistered,differ)
	$(call pdr_verdict,$(GATE_PROOF_DIR),scan,differ)
	@echo "proof-decoder-gate: the inverted gate changes no output of the decoder with registered inputs and scan off"

# CURRENT-MB FETCH PROOF
# Survivor 7 sets the current-MB stream's fetch flag in reset. After every reset the stream then reads into its
# entries and reports itself primed before any announce. The harness (tests/proofs/cur_fetch.sv) runs the stream
# and the mutant on a restatement of the scheduler's launch, announce and start registers, with the banks as free
# words that both copies share only where both read one address at the same time. It checks that both primed flags
# agree wherever a start can be decided, and that the samples agree whenever cur_valid marks a beat. The clock gates
# become enables (formalff -declockgate), and the proof is a k-induction: bmc3 finds no failure in the first 24
# cycles, and ind finds none after 19 good cycles in a row. Both are needed. The proof must fail once a wave can be
# prepared 4 cycles after its launch, and once the samples are compared in every cycle.
FETCH_PROOF_DIR ?= build/proof_fetch
FETCH_PROOF_RTL = tb/models/ICGx1_ASAP7_75t_L.v rtl/hoolock_clock_gate.sv rtl/hoolock_cur_stream.sv
# $(1) harness
define fetch_aiger
	yosys -q -l $(FETCH_PROOF_DIR)/$(notdir $(1:.sv=)).log -p "read_slang --ignore-assertions $(FETCH_PROOF_RTL) \
		$(FETCH_PROOF_DIR)/cur_mutant.sv $(1) --top cur_fetch; hierarchy -top cur_fetch; proc; flatten; memory; opt_clean; \
		formalff -declockgate; opt -mux_undef; setundef -init -zero; opt; formalff -clk2ff; opt; dffunmap; techmap; \
		opt -fast; abc -g AND; opt_clean; \
		write_aiger -zinit -miter -map $(FETCH_PROOF_DIR)/$(notdir $(1:.sv=)).map $(FETCH_PROOF_DIR)/$(notdir $(1:.sv=)).aig" \
		> /dev/null 2>&1
endef
# $(1) variant, $(2) output that must fail
define fetch_fails
	yosys-abc -c "read_aiger $(FETCH_PROOF_DIR)/$(1).aig; bmc3 -a -F 16 -T 60" > $(FETCH_PROOF_DIR)/$(1).bmc 2>&1
	@index=$$(awk '$$1 == "output" && $$4 == "$(2)" { print $$2 }' $(FETCH_PROOF_DIR)/$(1).map); \
		[ -n "$$index" ] && grep -q "^Output $$index was asserted" $(FETCH_PROOF_DIR)/$(1).bmc \
		&& echo "$(1): $(2) fails as it must" || { echo "$(1): $(2) did not fail"; exit 1; }
endef

.PHONY: proof-cur-fetch
proof-cur-fetch:
	rm -rf $(FETCH_PROOF_DIR)
	mkdir -p $(FETCH_PROOF_DIR)
	sed -e 's/^module hoolock_cur_stream (/module hoolock_cur_stream_mutant (/' \
		-e "s/^      fetch <= 1'b0;$$/      fetch <= 1'b1;/" rtl/hoolock_cur_stream.sv > $(FETCH_PROOF_DIR)/cur_mutant.sv
	test $$(diff rtl/hoolock_cur_stream.sv $(FETCH_PROOF_DIR)/cur_mutant.sv | grep -c "^>") -eq 2
	grep -q "^      fetch <= 1'b1;$$" $(FETCH_PROOF_DIR)/cur_mutant.sv
	sed "s/localparam int PREPARE = 21;/localparam int PREPARE = 4;/" tests/proofs/cur_fetch.sv > $(FETCH_PROOF_DIR)/short.sv
	sed "s/|| cur_valid \&\& cur != cur_mutant;/|| cur != cur_mutant;/" tests/proofs/cur_fetch.sv > $(FETCH_PROOF_DIR)/every_cycle.sv
	for variant in short every_cycle; do ! cmp -s tests/proofs/cur_fetch.sv $(FETCH_PROOF_DIR)/$$variant.sv || exit 1; done
	$(call fetch_aiger,tests/proofs/cur_fetch.sv)
	$(call fetch_aiger,$(FETCH_PROOF_DIR)/short.sv)
	$(call fetch_aiger,$(FETCH_PROOF_DIR)/every_cycle.sv)
	yosys-abc -c "read_aiger $(FETCH_PROOF_DIR)/cur_fetch.aig; orpos; bmc3 -F 24 -T 120" > $(FETCH_PROOF_DIR)/cur_fetch.bmc 2>&1
	yosys-abc -c "read_aiger $(FETCH_PROOF_DIR)/cur_fetch.aig; orpos; ind -F 20 -T 120" > $(FETCH_PROOF_DIR)/cur_fetch.ind 2>&1
	@grep -q "^No output asserted in 24 frames" $(FETCH_PROOF_DIR)/cur_fetch.bmc && grep -q "^Networks are equivalent" \
		$(FETCH_PROOF_DIR)/cur_fetch.ind && echo "cur_fetch: proved" || { echo "cur_fetch: not proved"; exit 1; }
	$(call fetch_fails,short,early_primed)
	$(call fetch_fails,every_cycle,cur_differs)
	@echo "proof-cur-fetch: the early fetch changes no start and no sample, and the proof fails without the rules it rests on"
