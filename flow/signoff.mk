# Full rebuild and sign-off of both levels, outside CI
# `make signoff` builds every level from the committed files to GDS, runs the
# sign-off command on each level and then the project's own checks. Each step
# is logged under build/signoff_all, a failed step does not stop the later ones,
# and the summary ends with a passed/failed count.
# The run takes hours, and its failures are the next work.

SIGNOFF_ALL_DIR := build/signoff_all
# The top is built on a copy of the partition's final views, since the partition's
# flow rewrites its own folder while it runs.
SIGNOFF_TOP_VIEWS := $(abspath build/flow_top/link_views)
# Scan shift reads the routed partition, not the placed one that CI reads.
SIGNOFF_SCAN := SCAN_LINK_ODB=$(abspath build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.odb) \
                SCAN_LINK_NETLIST=$(abspath build/checks/scan/jbr_link_final.v)

# Builds first, so that every check below reads the final databases
SIGNOFF_BUILD_STEPS := synth-link synth-top views-link top-link-views views-top
SIGNOFF_RUN_STEPS   := signoff-link signoff-top
SIGNOFF_OWN_STEPS   := latency xcheck xcheck-netlist scan-shift-link scan-shift-top utilization-link \
                       check-trunk-link trunk-report-top clock-report-top flat-timing checks-top-bad reports-bad

.PHONY: signoff signoff-link signoff-top top-link-views

top-link-views: views-link
	rm -rf $(SIGNOFF_TOP_VIEWS)
	cp -r $(LINK_VIEWS) $(SIGNOFF_TOP_VIEWS)

signoff:
	@rm -rf $(SIGNOFF_ALL_DIR)
	@mkdir -p $(SIGNOFF_ALL_DIR)
	@for step in $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_RUN_STEPS) $(SIGNOFF_OWN_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step TOP_VIEWS=$(SIGNOFF_TOP_VIEWS) $(SIGNOFF_SCAN) > $(SIGNOFF_ALL_DIR)/$$step.log 2>&1; \
	  then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_ALL_DIR)/summary.txt; \
	done
	@grep -h "^SIGNOFF" $(SIGNOFF_ALL_DIR)/signoff-link.log $(SIGNOFF_ALL_DIR)/signoff-top.log || true
	@passed=$$(grep -c "^PASS" $(SIGNOFF_ALL_DIR)/summary.txt); failed=$$(grep -c "^FAIL" $(SIGNOFF_ALL_DIR)/summary.txt); \
	  echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0

# The command's own verdict decides: only SIGNOFF PASS passes the step. Each level
# writes build/signoff/NAME, which the top's levels check reads for the partition.
signoff-link:
	signoff run signoff/jbr_link.toml -j 8 --record | tee build/signoff_link.log
	grep -q "^SIGNOFF PASS" build/signoff_link.log

signoff-top:
	signoff run signoff/coiba_jbr.toml -j 8 --record | tee build/signoff_top.log
	grep -q "^SIGNOFF PASS" build/signoff_top.log
