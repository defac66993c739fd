# Checks of every landing: `make ci` (called by .ci/run)
# Two lanes run side by side, the function checks and the partition flow, each step
# logged under build/ci. A step that can't run fails like any other.

CI_DIR := build/ci
CI_FUNCTION_STEPS := model-test unit-tx unit-rx latency xcheck reports-bad function-top function-link early-top
CI_FLOW_STEPS := place-link check-floorplan check-floorplan-bad early-link scan-shift proofs proofs-bad

.PHONY: ci ci-function ci-flow model-test function-top function-link early early-link early-top

early: early-link early-top

define ci_lane
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).result
	@for step in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/$(1).result; \
	done
endef

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -j2 ci-function ci-flow
	@cat $(CI_DIR)/function.result $(CI_DIR)/flow.result > $(CI_DIR)/summary.txt
	@for log in $(CI_DIR)/function-top.log $(CI_DIR)/function-link.log; do grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $$log || true; done
	@grep "^FAIL" $(CI_DIR)/summary.txt | while read -r verdict step rest; do echo "--- $$step"; tail -15 $(CI_DIR)/$$step.log; done
	@passed=$$(grep -c "^PASS" $(CI_DIR)/summary.txt); failed=$$(grep -c "^FAIL" $(CI_DIR)/summary.txt); \
	  echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0

ci-function:
	$(call ci_lane,function,$(CI_FUNCTION_STEPS))

# The flow lane synthesizes the partition first, so the function lane never races it.
ci-flow:
	$(call ci_lane,flow,$(CI_FLOW_STEPS))

model-test:
	python3 -m unittest discover -s tests/model

# signoff's function checks of the top (the partitions are tested where they stand),
# with coverage from RTL freeze on
function-top:
	signoff run signoff/coiba_jbr.toml --only lock,design,bench,mutants,coverage -j 6 --out $(CI_DIR)/signoff-top

function-link:
	signoff run signoff/jbr_link.toml --only lock,design -j 2 --out $(CI_DIR)/signoff-link

# Constraints and taps of the placed partition, and of the top's synthesized netlist
early-link: place-link
	signoff run signoff/jbr_link.toml --early $(LINK_RESULTS)/3_place.odb -j 4 --out $(CI_DIR)/early-link

early-top: sdc synth-top
	signoff run signoff/coiba_jbr.toml --early $(SYNTH_DIR)/coiba_jbr/coiba_jbr.v -j 2 --out $(CI_DIR)/early-top
