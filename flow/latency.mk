# Latency bounds of jbr_link, measured on its elaborated RTL

LATENCY_DIR := build/latency
LATENCY_STUB := build/model/sram_stub.v
LATENCY_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: latency latency-bad latency-cases

$(LATENCY_STUB): model/make_cases.py
	python3 -m model.make_cases --stub > /dev/null

$(LATENCY_DIR)/jbr_link.json: $(LINK_FILES) $(LATENCY_STUB)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_verilog -lib $(LATENCY_STUB); read_slang $(LINK_FILES) --top jbr_link; hierarchy -top jbr_link; proc; flatten; opt; memory; opt; write_json $@"

latency: $(LATENCY_DIR)/jbr_link.json latency-bad
	set -o pipefail; python3 scripts/latency_bounds.py $(LATENCY_DIR)/jbr_link.json | tee $(LATENCY_DIR)/latency.txt

# Both bad cases pass on the shortest path, so they fail only on the longest.
# latency_bad has one more register on every data bit (longest 4 to 5,
# shortest 3 to 4). latency_bad_previous delays only the two bits that the
# aligner takes from the older word (longest 4 to 5, shortest stays 3).
latency-bad:
	mkdir -p $(LATENCY_DIR)
	! python3 scripts/latency_bounds.py --srams 1 tests/cases/latency_bad.json > $(LATENCY_DIR)/latency_bad.txt 2>&1
	grep -Eq "^west pins -> SRAM A_DIN +32 +4 +5 +4 +2  FAIL" $(LATENCY_DIR)/latency_bad.txt
	! python3 scripts/latency_bounds.py --srams 1 tests/cases/latency_bad_previous.json > $(LATENCY_DIR)/latency_bad_previous.txt 2>&1
	grep -Eq "^west pins -> SRAM A_DIN +32 +3 +5 +4 +2  FAIL" $(LATENCY_DIR)/latency_bad_previous.txt

# Test netlists for the script, written into tests/cases/ and committed, so
# that CI needs no kit for them. Rerun after editing a latency_*.sv.
latency-cases: $(LATENCY_STUB)
	for top in latency_good latency_bad latency_bad_previous; do \
		yosys -q -p "read_verilog -lib $(LATENCY_STUB); read_slang tests/cases/$$top.sv --top $$top; \
			hierarchy -top $$top; proc; flatten; opt; write_json tests/cases/$$top.json" || exit 1; \
	done
	yosys -q -p "read_liberty -lib $(LATENCY_LIBERTY); read_verilog -lib $(LATENCY_STUB); \
		read_slang tests/cases/latency_good.sv --top latency_good; hierarchy -top latency_good; \
		synth -top latency_good -flatten; dfflibmap -liberty $(LATENCY_LIBERTY); abc -liberty $(LATENCY_LIBERTY); \
		opt_clean; hierarchy -top latency_good -purge_lib; write_json tests/cases/latency_good_ihp.json"
