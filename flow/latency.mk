# Latency bounds of jbr_link, measured on its elaborated RTL

LATENCY_DIR := build/latency
LATENCY_STUB := build/model/sram_stub.v

.PHONY: latency latency-bad

$(LATENCY_STUB): model/make_cases.py
	python3 -m model.make_cases --stub > /dev/null

$(LATENCY_DIR)/jbr_link.json: $(LINK_FILES) $(LATENCY_STUB)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_verilog -lib $(LATENCY_STUB); read_slang $(LINK_FILES) --top jbr_link; hierarchy -top jbr_link; proc; flatten; opt; memory; opt; write_json $@"

latency: $(LATENCY_DIR)/jbr_link.json latency-bad
	python3 scripts/latency_bounds.py $(LATENCY_DIR)/jbr_link.json | tee $(LATENCY_DIR)/latency.txt

# The script must fail on the write bound of a netlist with one register too
# many before the buffer (5 stages to A_DIN against the bound of 4).
latency-bad:
	mkdir -p $(LATENCY_DIR)
	! python3 scripts/latency_bounds.py --srams 1 tests/cases/latency_bad.json > $(LATENCY_DIR)/latency_bad.txt 2>&1
	grep -Eq "^west pins -> SRAM A_DIN +[0-9]+ +5 +5 +4 .*FAIL" $(LATENCY_DIR)/latency_bad.txt
