# Unit benches of the partition units

UNIT_TX_DIR := build/rtl_tx/unit
UNIT_TX_WINDOWS := 48 64 96
UNIT_TX_VERILATOR := verilator --binary --timing -Wno-fatal -j 4

.PHONY: unit-tx unit-tx-bad

unit-tx: $(foreach w,$(UNIT_TX_WINDOWS),$(UNIT_TX_DIR)/xbar_$(w).pass) $(UNIT_TX_DIR)/txb_lane.pass unit-tx-bad

$(UNIT_TX_DIR)/xbar_%.pass: rtl/jbr_pkg.sv rtl/remap_xbar.sv tests/unit/remap_xbar_tb.sv
	mkdir -p $(UNIT_TX_DIR)
	$(UNIT_TX_VERILATOR) -Mdir $(UNIT_TX_DIR)/xbar_$* -GWINDOW_NIBBLES=$* $^ --top-module remap_xbar_tb > $(UNIT_TX_DIR)/xbar_$*.build.log
	$(UNIT_TX_DIR)/xbar_$*/Vremap_xbar_tb | tee $(UNIT_TX_DIR)/xbar_$*.log
	grep -q "1 passed, 0 failed" $(UNIT_TX_DIR)/xbar_$*.log
	touch $@

$(UNIT_TX_DIR)/txb_lane.pass: rtl/jbr_pkg.sv rtl/txb_lane.sv tests/unit/txb_lane_tb.sv
	mkdir -p $(UNIT_TX_DIR)
	$(UNIT_TX_VERILATOR) -Mdir $(UNIT_TX_DIR)/txb_lane $^ --top-module txb_lane_tb > $(UNIT_TX_DIR)/txb_lane.build.log
	$(UNIT_TX_DIR)/txb_lane/Vtxb_lane_tb | tee $(UNIT_TX_DIR)/txb_lane.log
	grep -q "1 passed, 0 failed" $(UNIT_TX_DIR)/txb_lane.log
	touch $@

# Each bench must fail when its expected values are off by one step.
unit-tx-bad: rtl/jbr_pkg.sv rtl/remap_xbar.sv rtl/txb_lane.sv tests/unit/remap_xbar_tb.sv tests/unit/txb_lane_tb.sv
	mkdir -p $(UNIT_TX_DIR)
	$(UNIT_TX_VERILATOR) -Mdir $(UNIT_TX_DIR)/xbar_bad -GBAD_CASE=1 rtl/jbr_pkg.sv rtl/remap_xbar.sv tests/unit/remap_xbar_tb.sv --top-module remap_xbar_tb > $(UNIT_TX_DIR)/xbar_bad.build.log
	! $(UNIT_TX_DIR)/xbar_bad/Vremap_xbar_tb > $(UNIT_TX_DIR)/xbar_bad.log 2>&1
	grep -q "0 passed, 1 failed" $(UNIT_TX_DIR)/xbar_bad.log
	$(UNIT_TX_VERILATOR) -Mdir $(UNIT_TX_DIR)/txb_lane_bad -GBAD_CASE=1 rtl/jbr_pkg.sv rtl/txb_lane.sv tests/unit/txb_lane_tb.sv --top-module txb_lane_tb > $(UNIT_TX_DIR)/txb_lane_bad.build.log
	! $(UNIT_TX_DIR)/txb_lane_bad/Vtxb_lane_tb > $(UNIT_TX_DIR)/txb_lane_bad.log 2>&1
	grep -q "0 passed, 1 failed" $(UNIT_TX_DIR)/txb_lane_bad.log
	@echo "unit-tx-bad: both benches failed on their bad case, as they must"

# Partition replay of the model's case files (Icarus, with the kit's SRAM and cell models)
UNIT_TX_LINK_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/jbr_link.json"))["files"]))')
UNIT_TX_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNIT_TX_CELL_MODELS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/*.v)
UNIT_TX_CASES := link_default link_f3_e3 link_scrambled link_offset link_mask link_fault
UNIT_TX_IVERILOG := iverilog -g2012 -DFUNCTIONAL

.PHONY: unit-tx-replay

unit-tx: unit-tx-replay

# The bad runs invert one expected east-pin bit (1) and one expected sts bit (2); both must fail.
unit-tx-replay: $(foreach c,$(UNIT_TX_CASES),$(UNIT_TX_DIR)/replay_$(c).pass)
	for bad in 1 2; do \
		$(UNIT_TX_IVERILOG) -Pjbr_link_replay_tb.BAD_CASE=$$bad -o $(UNIT_TX_DIR)/replay_bad$$bad.vvp \
			$(UNIT_TX_LINK_FILES) $(UNIT_TX_SRAM_MODELS) $(UNIT_TX_CELL_MODELS) tests/unit/jbr_link_replay_tb.sv \
			2> $(UNIT_TX_DIR)/replay_bad$$bad.build.log || exit 1; \
		! vvp -n $(UNIT_TX_DIR)/replay_bad$$bad.vvp > $(UNIT_TX_DIR)/replay_bad$$bad.log 2>&1 || exit 1; \
		grep -q "0 passed, 1 failed" $(UNIT_TX_DIR)/replay_bad$$bad.log || exit 1; \
	done
	@echo "unit-tx-replay: both bad cases failed, as they must"

$(UNIT_TX_DIR)/replay_%.pass: tests/cases/%.hex tests/unit/jbr_link_replay_tb.sv $(UNIT_TX_LINK_FILES)
	mkdir -p $(UNIT_TX_DIR)
	test -n "$(UNIT_TX_CELL_MODELS)"
	$(UNIT_TX_IVERILOG) -Pjbr_link_replay_tb.CASE_FILE=\"$<\" -o $(UNIT_TX_DIR)/replay_$*.vvp \
		$(UNIT_TX_LINK_FILES) $(UNIT_TX_SRAM_MODELS) $(UNIT_TX_CELL_MODELS) tests/unit/jbr_link_replay_tb.sv 2> $(UNIT_TX_DIR)/replay_$*.build.log
	vvp -n $(UNIT_TX_DIR)/replay_$*.vvp | tee $(UNIT_TX_DIR)/replay_$*.log
	grep -q "1 passed, 0 failed" $(UNIT_TX_DIR)/replay_$*.log
	touch $@

# Receive side and link sequencer (Icarus); each bench has a switch that must make it fail
UNIT_RX_DIR := build/rtl_rx/unit
UNIT_RX_BENCHES := rxc_lane txb_link_fsm release_ctrl release_reload
UNIT_RX_FILES_rxc_lane := rtl/rxc_lane.sv rtl/deskew_buffer.sv rtl/sram_2p_256x32.sv $(UNIT_TX_SRAM_MODELS) tests/unit/rxc_lane_tb.sv
UNIT_RX_FILES_txb_link_fsm := rtl/jbr_pkg.sv rtl/txb_link_fsm.sv tests/unit/txb_link_fsm_tb.sv
UNIT_RX_FILES_release_ctrl := rtl/release_ctrl.sv rtl/deskew_buffer.sv rtl/sram_2p_256x32.sv $(UNIT_TX_SRAM_MODELS) tests/unit/release_ctrl_tb.sv
UNIT_RX_FILES_release_reload := rtl/release_ctrl.sv tests/unit/release_reload_tb.sv
UNIT_RX_BAD_rxc_lane := +silent_fault +early_block_lock +late_write
UNIT_RX_BAD_txb_link_fsm := +wrong_checksum +late_release
UNIT_RX_BAD_release_ctrl := +early_release +blind_fault
UNIT_RX_BAD_release_reload := +held_lock

.PHONY: unit unit-rx

unit: unit-tx unit-rx

unit-rx: $(foreach b,$(UNIT_RX_BENCHES),$(UNIT_RX_DIR)/$(b).pass)

.SECONDEXPANSION:
$(UNIT_RX_DIR)/%.pass: $$(UNIT_RX_FILES_$$*)
	mkdir -p $(UNIT_RX_DIR)
	$(UNIT_TX_IVERILOG) -o $(UNIT_RX_DIR)/$*.vvp $(UNIT_RX_FILES_$*) 2> $(UNIT_RX_DIR)/$*.build.log
	vvp -n $(UNIT_RX_DIR)/$*.vvp > $(UNIT_RX_DIR)/$*.log 2>&1
	grep -q "^PASS $*_tb" $(UNIT_RX_DIR)/$*.log
	for bad in $(UNIT_RX_BAD_$*); do \
	  log=$(UNIT_RX_DIR)/$*_bad_$${bad#+}.log; \
	  vvp -n $(UNIT_RX_DIR)/$*.vvp $$bad > $$log 2>&1 || true; \
	  grep -q "^FAIL" $$log && ! grep -q "^PASS" $$log || exit 1; \
	done
	touch $@

# The partition across a commit that moves the release pointer (Icarus), on pins written by the
# link model. R = 12 is a good offset for the case, so the bench must fail on it.
UNIT_RX_RELOAD_FILES := $(UNIT_TX_LINK_FILES) $(UNIT_TX_SRAM_MODELS) $(UNIT_TX_CELL_MODELS) tests/unit/jbr_link_reload_tb.sv

unit-rx: $(UNIT_RX_DIR)/jbr_link_reload.pass

$(UNIT_RX_DIR)/jbr_link_reload.pass: $(UNIT_RX_RELOAD_FILES) tests/unit/reload_case.py $(wildcard model/*.py)
	mkdir -p $(UNIT_RX_DIR)
	test -n "$(UNIT_TX_CELL_MODELS)"
	for offset in 0 12; do \
	  PYTHONPATH=. python3 tests/unit/reload_case.py $$offset $(UNIT_RX_DIR)/reload_r$$offset.hex || exit 1; \
	  $(UNIT_TX_IVERILOG) -Pjbr_link_reload_tb.CASE_FILE=\"$(UNIT_RX_DIR)/reload_r$$offset.hex\" \
	    -o $(UNIT_RX_DIR)/jbr_link_reload_r$$offset.vvp $(UNIT_RX_RELOAD_FILES) \
	    2> $(UNIT_RX_DIR)/jbr_link_reload_r$$offset.build.log || exit 1; \
	  vvp -n $(UNIT_RX_DIR)/jbr_link_reload_r$$offset.vvp > $(UNIT_RX_DIR)/jbr_link_reload_r$$offset.log 2>&1; \
	done
	grep -q "^PASS jbr_link_reload_tb" $(UNIT_RX_DIR)/jbr_link_reload_r0.log
	grep -q "^FAIL" $(UNIT_RX_DIR)/jbr_link_reload_r12.log
	! grep -q "^PASS" $(UNIT_RX_DIR)/jbr_link_reload_r12.log
	touch $@

# Top units with the partitions behind them (Verilator); +bad_case must make the bench fail
UNIT_TOP_DIR := build/rtl_top/unit
UNIT_TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNIT_TOP_VERILATOR := verilator --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

# Its build takes about 12 minutes, so CI runs the bench's phase and commit runs instead.
.PHONY: unit-top

unit: unit-top

unit-top: $(UNIT_TOP_DIR)/top_units.pass

$(UNIT_TOP_DIR)/top_units.pass: $(UNIT_TOP_FILES) tests/unit/top_units_tb.sv
	mkdir -p $(UNIT_TOP_DIR)
	test -n "$(UNIT_TX_CELL_MODELS)"
	$(UNIT_TOP_VERILATOR) -Mdir $(UNIT_TOP_DIR)/obj $(UNIT_TOP_FILES) $(UNIT_TX_CELL_MODELS) $(UNIT_TX_SRAM_MODELS) \
		tests/unit/top_units_tb.sv --top-module top_units_tb > $(UNIT_TOP_DIR)/build.log 2>&1
	$(UNIT_TOP_DIR)/obj/Vtop_units_tb > $(UNIT_TOP_DIR)/top_units.log 2>&1
	grep -q "^PASS top_units_tb" $(UNIT_TOP_DIR)/top_units.log
	$(UNIT_TOP_DIR)/obj/Vtop_units_tb +bad_case > $(UNIT_TOP_DIR)/top_units_bad.log 2>&1
	grep -q "^FAIL top_units_tb" $(UNIT_TOP_DIR)/top_units_bad.log
	! grep -q "^PASS" $(UNIT_TOP_DIR)/top_units_bad.log
	touch $@
