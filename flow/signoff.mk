# Full rebuild and sign-off of both levels, outside CI
# `make signoff` builds every level from the committed files to GDS, runs the
# sign-off command on each level and then the project's own checks. Each step
# is logged under build/signoff_all, a failed step does not stop the later ones,
# and the summary ends with a passed/failed count (flow/signoff_all.sh).
# The steps that build run one after another, since they share the stage
# hashes; each sign-off run starts in the background as soon as its level is
# built, the top's after the partition's, whose folder its levels check reads.
# The run takes about four hours, and its failures are the next work.

SIGNOFF_ALL_DIR := build/signoff_all
# The top is built on a copy of the partition's final views, since the partition's
# flow rewrites its own folder while it runs.
SIGNOFF_TOP_VIEWS := $(abspath build/flow_top/link_views)
# Scan shift reads the routed partition, not the placed one that CI reads.
SIGNOFF_SCAN := SCAN_LINK_ODB=$(abspath build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.odb) \
                SCAN_LINK_NETLIST=$(abspath build/checks/scan/jbr_link_final.v)

# Builds first, so that every check below reads the final databases
SIGNOFF_LINK_STEPS := synth-link synth-top views-link top-link-views
SIGNOFF_TOP_STEPS  := views-top
SIGNOFF_OWN_STEPS  := latency xcheck xcheck-netlist scan-shift-link scan-shift-top utilization-link \
                      check-trunk-link trunk-report-top check-trunk-guard clock-report-top flat-timing antenna-strict checks-top-bad \
                      reports-bad

.PHONY: signoff signoff-link signoff-top top-link-views

top-link-views: views-link
	rm -rf $(SIGNOFF_TOP_VIEWS)
	mkdir -p $(dir $(SIGNOFF_TOP_VIEWS))
	cp -r $(LINK_VIEWS) $(SIGNOFF_TOP_VIEWS)

signoff:
	SIGNOFF_ALL_DIR=$(SIGNOFF_ALL_DIR) MAKE_ARGS="TOP_VIEWS=$(SIGNOFF_TOP_VIEWS) $(SIGNOFF_SCAN)" \
	  SIGNOFF_LINK_STEPS="$(SIGNOFF_LINK_STEPS)" SIGNOFF_TOP_STEPS="$(SIGNOFF_TOP_STEPS)" \
	  SIGNOFF_OWN_STEPS="$(SIGNOFF_OWN_STEPS)" bash flow/signoff_all.sh

# The command's own verdict decides: only SIGNOFF PASS passes the step. Each level
# writes build/signoff/NAME, which the top's levels check reads for the partition.
signoff-link:
	signoff run signoff/jbr_link.toml -j 8 --record | tee build/signoff_link.log
	grep -q "^SIGNOFF PASS" build/signoff_link.log

signoff-top:
	signoff run signoff/coiba_jbr.toml -j 8 --record | tee build/signoff_top.log
	grep -q "^SIGNOFF PASS" build/signoff_top.log
