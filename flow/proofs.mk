# Mutant proofs and the unit benches that kill the observable mutants

PROOF_DIR := build/proofs
PROOF_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
PROOF_IVERILOG := iverilog -g2012 -DFUNCTIONAL

.PHONY: proofs proofs-bad

proofs: $(PROOF_DIR)/deskew_wr_en.pass $(PROOF_DIR)/deskew_read_valid.pass $(PROOF_DIR)/link_read_valid.pass \
	$(PROOF_DIR)/deskew_reset_tb.pass $(PROOF_DIR)/link_fsm_reinit_tb.pass

# Mutated copies of the committed RTL
$(PROOF_DIR)/deskew_buffer_%.sv: tests/proofs/mutate.py rtl/deskew_buffer.sv
	mkdir -p $(@D)
	python3 tests/proofs/mutate.py $* $@

$(PROOF_DIR)/txb_link_fsm_%.sv: tests/proofs/mutate.py rtl/txb_link_fsm.sv
	mkdir -p $(@D)
	python3 tests/proofs/mutate.py $* $@

# Unit proofs. sby exits non-zero on a failed, undecided or timed-out proof.
PROOF_DESKEW_FILES := tests/proofs/macro_blackbox.sv rtl/sram_2p_256x32.sv rtl/deskew_buffer.sv

$(PROOF_DIR)/deskew_wr_en.pass: tests/proofs/deskew_wr_en.sby tests/proofs/deskew_wr_en_proof.sv \
		$(PROOF_DESKEW_FILES) $(PROOF_DIR)/deskew_buffer_wr_en_reset.sv
	sby -f --prefix $(PROOF_DIR)/deskew_wr_en $< proof > $(PROOF_DIR)/deskew_wr_en.log \
		|| { tail -20 $(PROOF_DIR)/deskew_wr_en.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(PROOF_DIR)/deskew_wr_en.log
	touch $@

$(PROOF_DIR)/deskew_read_valid.pass: tests/proofs/deskew_read_valid.sby tests/proofs/deskew_read_valid_proof.sv \
		$(PROOF_DESKEW_FILES) $(PROOF_DIR)/deskew_buffer_read_valid_reset.sv
	sby -f --prefix $(PROOF_DIR)/deskew_read_valid $< proof > $(PROOF_DIR)/deskew_read_valid.log \
		|| { tail -20 $(PROOF_DIR)/deskew_read_valid.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(PROOF_DIR)/deskew_read_valid.log
	touch $@

# Partition proof of the read_valid_q mutant in u_deskew1: a Yosys miter of
# two jbr_link copies, proved by ABC's dprove
$(PROOF_DIR)/jbr_link_read_valid_reset.sv: tests/proofs/mutate.py rtl/jbr_link.sv
	mkdir -p $(@D)
	python3 tests/proofs/mutate.py read_valid_reset $@ --instance u_deskew1

$(PROOF_DIR)/jbr_link_read_valid_stuck.sv: tests/proofs/mutate.py rtl/jbr_link.sv
	mkdir -p $(@D)
	python3 tests/proofs/mutate.py read_valid_stuck $@ --instance u_deskew1

PROOF_LINK_DEFINES_read_valid_stuck := -DPORTS_ONLY

$(PROOF_DIR)/link_%.aig: $(LINK_FILES) tests/proofs/macro_blackbox.sv tests/proofs/link_read_valid_proof.sv \
		tests/proofs/link_miter.ys $(PROOF_DIR)/deskew_buffer_%.sv $(PROOF_DIR)/jbr_link_%.sv
	yosys -q -l $(PROOF_DIR)/link_$*.yosys.log -p "read_slang --blackboxed-module rxc_lane -DMUTANT_LINK=jbr_link_$* \
		$(PROOF_LINK_DEFINES_$*) --top link_read_valid_proof tests/proofs/macro_blackbox.sv $(LINK_FILES) \
		$(PROOF_DIR)/deskew_buffer_$*.sv $(PROOF_DIR)/jbr_link_$*.sv tests/proofs/link_read_valid_proof.sv; \
		script tests/proofs/link_miter.ys; write_aiger -zinit $@"

# dprove's last engine (property directed reachability) stops at 60 s by
# default. It needed 41 s in a CI run and ran out at its 15th frame in another
# on a loaded machine (undecided, so the proof failed); 600 s leaves room.
PROOF_DPROVE := dprove -T 600

$(PROOF_DIR)/link_read_valid.pass: $(PROOF_DIR)/link_read_valid_reset.aig
	cd $(PROOF_DIR) && timeout 1800 yosys-abc -c "read_aiger $(<F); strash; orpos; $(PROOF_DPROVE)" > link_read_valid.log
	grep -q "Networks are equivalent" $(PROOF_DIR)/link_read_valid.log
	touch $@

# Unit benches. Each must pass on the RTL and fail on every mutant it kills.
PROOF_DESKEW_MUTANTS := wr_en_reset read_valid_reset

$(PROOF_DIR)/deskew_reset_tb.pass: tests/proofs/deskew_reset_tb.sv rtl/deskew_buffer.sv rtl/sram_2p_256x32.sv \
		$(foreach m,$(PROOF_DESKEW_MUTANTS),$(PROOF_DIR)/deskew_buffer_$(m).sv)
	for unit in deskew_buffer $(foreach m,$(PROOF_DESKEW_MUTANTS),deskew_buffer_$(m)); do \
		$(PROOF_IVERILOG) -DUNIT=$$unit -o $(PROOF_DIR)/$$unit.vvp rtl/deskew_buffer.sv rtl/sram_2p_256x32.sv \
			$(foreach m,$(PROOF_DESKEW_MUTANTS),$(PROOF_DIR)/deskew_buffer_$(m).sv) $(PROOF_SRAM_MODELS) $< \
			2> $(PROOF_DIR)/$$unit.build.log || exit 1; \
		vvp -n $(PROOF_DIR)/$$unit.vvp > $(PROOF_DIR)/$$unit.log 2>&1; \
	done
	grep -q "^PASS deskew_reset_tb" $(PROOF_DIR)/deskew_buffer.log
	for m in $(PROOF_DESKEW_MUTANTS); do \
		grep -q "^FAIL deskew_reset_tb" $(PROOF_DIR)/deskew_buffer_$$m.log && \
		! grep -q "^PASS" $(PROOF_DIR)/deskew_buffer_$$m.log || { echo "mutant $$m not killed"; exit 1; }; \
	done
	touch $@

$(PROOF_DIR)/link_fsm_reinit_tb.pass: tests/proofs/link_fsm_reinit_tb.sv rtl/jbr_pkg.sv rtl/txb_link_fsm.sv \
		$(PROOF_DIR)/txb_link_fsm_cgs_whole_reinit.sv
	for unit in txb_link_fsm txb_link_fsm_cgs_whole_reinit; do \
		$(PROOF_IVERILOG) -DUNIT=$$unit -o $(PROOF_DIR)/$$unit.vvp rtl/jbr_pkg.sv rtl/txb_link_fsm.sv \
			$(PROOF_DIR)/txb_link_fsm_cgs_whole_reinit.sv $< 2> $(PROOF_DIR)/$$unit.build.log || exit 1; \
		vvp -n $(PROOF_DIR)/$$unit.vvp > $(PROOF_DIR)/$$unit.log 2>&1; \
	done
	grep -q "^PASS link_fsm_reinit_tb" $(PROOF_DIR)/txb_link_fsm.log
	grep -q "^FAIL link_fsm_reinit_tb" $(PROOF_DIR)/txb_link_fsm_cgs_whole_reinit.log
	! grep -q "^PASS" $(PROOF_DIR)/txb_link_fsm_cgs_whole_reinit.log
	touch $@

# Each proof must fail with a counterexample, not an error, on a bad input: a
# write in flight when the reset asserts, rd_data compared while the reset is
# asserted, and a partition copy whose u_deskew1.read_valid_q is stuck at 0.
# dprove gives up on the last, because its counterexample is 44 cycles long, and
# bmc3 finds it after the register correspondence.
proofs-bad: $(PROOF_DESKEW_FILES) $(foreach m,$(PROOF_DESKEW_MUTANTS),$(PROOF_DIR)/deskew_buffer_$(m).sv) \
		$(PROOF_DIR)/link_read_valid_stuck.aig
	sby -f --prefix $(PROOF_DIR)/deskew_wr_en tests/proofs/deskew_wr_en.sby write_at_reset \
		> $(PROOF_DIR)/deskew_wr_en_bad.log; test $$? -eq 2
	grep -q "DONE (FAIL, rc=2)" $(PROOF_DIR)/deskew_wr_en_bad.log
	sby -f --prefix $(PROOF_DIR)/deskew_read_valid tests/proofs/deskew_read_valid.sby in_reset \
		> $(PROOF_DIR)/deskew_read_valid_bad.log; test $$? -eq 2
	grep -q "DONE (FAIL, rc=2)" $(PROOF_DIR)/deskew_read_valid_bad.log
	cd $(PROOF_DIR) && timeout 1800 yosys-abc -c "read_aiger link_read_valid_stuck.aig; strash; orpos; $(PROOF_DPROVE)" \
		> link_read_valid_bad.log
	! grep -q "Networks are equivalent" $(PROOF_DIR)/link_read_valid_bad.log
	cd $(PROOF_DIR) && timeout 1800 yosys-abc -c "read_aiger link_read_valid_stuck.aig; strash; orpos; scorr; bmc3 -F 60" \
		> link_read_valid_bad_bmc.log
	grep -q "was asserted in frame" $(PROOF_DIR)/link_read_valid_bad_bmc.log
	@echo "proofs-bad: all three proofs failed with a counterexample, as they must"
