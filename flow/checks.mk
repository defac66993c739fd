# Four-state reset check and scan shift simulation

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_WORK := $(CHECKS_ROOT)/build/checks
XCHECK      := python3 $(CHECKS_ROOT)/scripts/reset_xcheck.py
SCAN_SHIFT  := python3 $(CHECKS_ROOT)/scripts/scan_shift.py
CASES       := $(CHECKS_ROOT)/tests/cases

# $(call must_fail,COMMAND,MESSAGE): the command fails and prints the message
define must_fail
	@mkdir -p $(CHECKS_WORK)
	@set -o pipefail; if $1 | tee $(CHECKS_WORK)/bad_case.log; then \
		echo "bad case passed: $1"; exit 1; fi
	@grep -qF -- "$2" $(CHECKS_WORK)/bad_case.log || { echo "bad case failed for another reason: $1"; exit 1; }
endef

.PHONY: xcheck xcheck-link xcheck-top xcheck-bad xcheck-elaborated xcheck-netlist
.PHONY: scan-shift scan-shift-link scan-shift-top scan-shift-cases

# Reset check on the RTL
xcheck: xcheck-bad xcheck-link xcheck-top

xcheck-link:
	$(XCHECK) --top jbr_link

xcheck-top:
	$(XCHECK) --top coiba_jbr

xcheck-bad:
	$(call must_fail,$(XCHECK) --top jbr_link --sources $(CASES)/xcheck/jbr_link_unreset.sv --name bad_unreset,FAIL jbr_link (sources): txb_l2_data[0] is x)
	$(call must_fail,$(XCHECK) --top jbr_link --sources $(CASES)/xcheck/jbr_link_sync_reset.sv --name bad_sync_reset,FAIL jbr_link (sources): txb_l2_data is 028305f417)

# The same on the RTL as Yosys elaborates it, and on gate netlists
xcheck-elaborated:
	$(XCHECK) --top jbr_link --elaborated --name jbr_link_elaborated
	$(XCHECK) --top coiba_jbr --elaborated --name coiba_jbr_elaborated

XCHECK_LINK_NETLIST ?= $(SYNTH_DIR)/jbr_link/jbr_link.v
XCHECK_TOP_NETLIST  ?= $(SYNTH_DIR)/coiba_jbr/coiba_jbr.v

xcheck-netlist: $(XCHECK_LINK_NETLIST) $(XCHECK_TOP_NETLIST)
	$(XCHECK) --top jbr_link --netlist $(XCHECK_LINK_NETLIST) --name jbr_link_netlist
	$(XCHECK) --top coiba_jbr --netlist $(XCHECK_TOP_NETLIST) $(XCHECK_LINK_NETLIST) --name coiba_jbr_netlist

# Scan shift through every chain of the placed partition
SCAN_LINK_ODB     ?= $(CHECKS_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base/3_place.odb
SCAN_LINK_NETLIST ?= $(CHECKS_WORK)/scan/jbr_link_place.v

scan-shift: scan-shift-link scan-shift-cases

# The placed database is the one that place-link left; this target never runs the flow.
$(SCAN_LINK_NETLIST): $(SCAN_LINK_ODB) $(CHECKS_ROOT)/tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_ODB=$(SCAN_LINK_ODB) SCAN_NETLIST=$@ openroad -exit -no_splash -no_init -threads 4 \
		$(CHECKS_ROOT)/tests/scan/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
		|| { tail -5 $(@D)/write_netlist.log; exit 1; }

scan-shift-link: $(SCAN_LINK_NETLIST)
	$(SCAN_SHIFT) $(SCAN_LINK_NETLIST) --top jbr_link --name jbr_link

# The top's chains run through the partitions, so the partition netlist is read too.
SCAN_TOP_NETLIST ?= $(CHECKS_ROOT)/build/flow_top/results/ihp-sg13g2/coiba_jbr/eco/6_final.v

scan-shift-top: $(SCAN_LINK_NETLIST)
	$(SCAN_SHIFT) $(SCAN_TOP_NETLIST) $(SCAN_LINK_NETLIST) --top coiba_jbr --name coiba_jbr

# The stitched example passes and each bad case fails for its own reason.
scan-shift-cases:
	$(SCAN_SHIFT) $(CASES)/scan/two_chains.v --hold rst_n=1 --name two_chains
	$(call must_fail,$(SCAN_SHIFT) $(CASES)/scan/broken_link.v --hold rst_n=1 --name broken_link,is broken after u_sync.meta_reg)
	$(call must_fail,$(SCAN_SHIFT) $(CASES)/scan/mixed_domains.v --hold rst_n=1 --name mixed_domains,mixes clock domains clk_a and clk_b)
	$(call must_fail,$(SCAN_SHIFT) $(CASES)/scan/ends_on_sync.v --hold rst_n=1 --name ends_on_sync,ends on u_sync.meta_reg)
	$(call must_fail,$(SCAN_SHIFT) $(CASES)/scan/ends_on_crossing.v --hold rst_n=1 --name ends_on_crossing,which samples a2_reg of the other clock domain)
	$(call must_fail,$(SCAN_SHIFT) $(CASES)/scan/reset_from_data.v --hold rst_n=1 --name reset_from_data,SCAN FAIL chain 0)
	$(call must_fail,$(SCAN_SHIFT) $(CASES)/scan/unknown_cell.v --hold rst_n=1 --name unknown_cell,a1_reg is a vendor_scan_flop)
