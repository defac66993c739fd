# Clock tree, trunk rule, utilization and flat timing checks of our own
# They only read databases and views, never run a flow stage, and take their inputs
# from variables, for example
#   make clock-report-link REPORT_LINK_ODB=build/flow_link/results/ihp-sg13g2/jbr_link/base/4_cts.odb

REPORTS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
REPORTS_WORK    := $(REPORTS_ROOT)/build/reports
REPORTS_CASES   := $(REPORTS_ROOT)/tests/cases/reports
REPORTS_OPENROAD = openroad -exit -no_splash -no_init -threads 4

# Targets of the specification
LINK_SKEW_TARGET_NS      := 0.7
LINK_INSERTION_TARGET_NS := 5.1
LINK_UTILIZATION_PCT     := 53
LINK_UTILIZATION_WINDOW  := 2

# Corners: Liberty of the cells and the SRAM, extraction rules
REPORTS_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
REPORTS_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
REPORTS_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2
REPORTS_LIBERTY_slow := $(REPORTS_CELLS)_slow_1p08V_125C.lib $(REPORTS_SRAM)_slow_1p08V_125C.lib
REPORTS_LIBERTY_fast := $(REPORTS_CELLS)_fast_1p32V_m40C.lib $(REPORTS_SRAM)_fast_1p32V_m55C.lib
REPORTS_RCX_slow     := $(REPORTS_RULES).max.magic.rules
REPORTS_RCX_fast     := $(REPORTS_RULES).min.magic.rules

# Partition inputs: the final database by default, SPEF optional (extracted here when routed)
REPORT_LINK_ODB    ?= $(REPORTS_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.odb
REPORT_LINK_SDC    ?= $(REPORTS_ROOT)/constraints/jbr_link/jbr_link.sdc $(REPORTS_ROOT)/build/synth/grade/grade.sdc
REPORT_LINK_SPEF_slow ?=
REPORT_LINK_SPEF_fast ?=
REPORT_TRUNK_RULE  ?= clock_trunk
# A trunk net may leave Metal4 and Metal5 only this close to one of its pins (um)
REPORT_TRUNK_PIN_ACCESS_UM ?= 2.0

.PHONY: clock-report-link trunk-report-link check-trunk-guard utilization-link flat-timing reports-bad antenna-strict

# Antenna ratios of both levels' final GDS with the kit's deck made strict:
# only a diode on a gate's net protects it (scripts/antenna_strict.py). The
# top's GDS holds the partitions, so its run also judges the top's wires into
# them. About 5 minutes for the partition and 12 for the top on 4 threads.
ANTENNA_LINK_GDS ?= $(REPORTS_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.gds
ANTENNA_TOP_GDS  ?= $(REPORTS_ROOT)/build/flow_top/results/ihp-sg13g2/coiba_jbr/eco/6_final.gds
ANTENNA_CASES    := $(REPORTS_ROOT)/tests/cases/antenna
antenna-strict:
	@status=0; \
	python3 $(REPORTS_ROOT)/scripts/antenna_strict.py --gds $(ANTENNA_LINK_GDS) --top jbr_link \
	  --out $(REPORTS_WORK)/antenna --threads 4 || status=1; \
	python3 $(REPORTS_ROOT)/scripts/antenna_strict.py --gds $(ANTENNA_TOP_GDS) --top coiba_jbr \
	  --out $(REPORTS_WORK)/antenna --threads 4 || status=1; \
	exit $$status

# $(call clock_report,ODB,CORNER,SDC,SPEF,FOLDER): one corner's session, its log kept
# The session runs in FOLDER because the extractor leaves a file in the working folder.
define clock_report
( mkdir -p $(strip $5) && cd $(strip $5) && \
  CLOCK_REPORT_ODB="$(abspath $1)" CLOCK_REPORT_CORNER=$(strip $2) CLOCK_REPORT_SDC="$(abspath $3)" \
  CLOCK_REPORT_SPEF="$(abspath $4)" CLOCK_REPORT_LIBERTY="$(REPORTS_LIBERTY_$(strip $2))" \
  CLOCK_REPORT_RCX="$(REPORTS_RCX_$(strip $2))" \
  CLOCK_REPORT_SKEW_NS=$(LINK_SKEW_TARGET_NS) CLOCK_REPORT_INSERTION_NS=$(LINK_INSERTION_TARGET_NS) \
  $(REPORTS_OPENROAD) $(REPORTS_ROOT)/scripts/clock_tree_report.tcl > clock_$(strip $2).log 2>&1; \
  status=$$?; grep -v "^\[INFO\|^\[WARNING" clock_$(strip $2).log; exit $$status )
endef

# Skew and insertion delay, slow and fast each in its own session
clock-report-link:
	@status=0; \
	$(call clock_report,$(REPORT_LINK_ODB),slow,$(REPORT_LINK_SDC),$(REPORT_LINK_SPEF_slow),$(REPORTS_WORK)) || status=1; \
	$(call clock_report,$(REPORT_LINK_ODB),fast,$(REPORT_LINK_SDC),$(REPORT_LINK_SPEF_fast),$(REPORTS_WORK)) || status=1; \
	exit $$status

# Trunk rule: one line a net of the tree above the leaf buffers
trunk-report-link:
	@mkdir -p $(REPORTS_WORK)
	$(REPORTS_OPENROAD) -python $(REPORTS_ROOT)/scripts/trunk_report.py --odb $(REPORT_LINK_ODB) \
	  --clock link_clk --rule $(REPORT_TRUNK_RULE) --layers Metal4 Metal5 --factor 2 \
	  --pin-access $(REPORT_TRUNK_PIN_ACCESS_UM) 2>&1 | grep -v "ORD-00" | tee $(REPORTS_WORK)/trunk.log; exit $${PIPESTATUS[0]}

# Trunk rule's miss held at its listed figures
# A run fails on more trunk nets in violation than listed, or on any trunk wire on
# Metal4 or Metal5 narrower than the rule.
# Figures at which the trunk rule's miss is listed in signoff/pending (release 1.4, run r42)
TRUNK_LISTED_LINK         := 19
TRUNK_LISTED_TOP_link_clk := 300
TRUNK_LISTED_TOP_apb_clk  := 43
TRUNK_GUARD_TOP_ODB ?= $(REPORTS_ROOT)/build/flow_top/results/ihp-sg13g2/coiba_jbr/eco/6_final.odb

# $(call trunk_guard,ODB,CLOCK,LISTED,LOG)
define trunk_guard
( $(REPORTS_OPENROAD) -python $(REPORTS_ROOT)/scripts/trunk_report.py --odb $1 --clock $2 \
  --rule $(REPORT_TRUNK_RULE) --layers Metal4 Metal5 --factor 2 --pin-access $(REPORT_TRUNK_PIN_ACCESS_UM) \
  --listed $3 2>&1 | grep -v "ORD-00" > $4; status=$${PIPESTATUS[0]}; \
  if grep -q "^TRUNK LISTED" $4; then grep "trunk nets\|^TRUNK" $4; else tail -5 $4; fi; exit $$status )
endef

check-trunk-guard:
	@mkdir -p $(REPORTS_WORK)
	@status=0; \
	$(call trunk_guard,$(REPORT_LINK_ODB),link_clk,$(TRUNK_LISTED_LINK),$(REPORTS_WORK)/trunk_guard_link.log) || status=1; \
	$(foreach clock,link_clk apb_clk,$(call trunk_guard,$(TRUNK_GUARD_TOP_ODB),$(clock),$(TRUNK_LISTED_TOP_$(clock)),\
	  $(REPORTS_WORK)/trunk_guard_top_$(clock).log) || status=1;) \
	exit $$status

# Standard cells and SRAMs over the core of the routed partition
utilization-link:
	@mkdir -p $(REPORTS_WORK)
	$(REPORTS_OPENROAD) -python $(REPORTS_ROOT)/scripts/utilization.py --odb $(REPORT_LINK_ODB) \
	  --target $(LINK_UTILIZATION_PCT) --window $(LINK_UTILIZATION_WINDOW) --srams 4 \
	  2>&1 | grep -v "ORD-00" | tee $(REPORTS_WORK)/utilization.log; exit $${PIPESTATUS[0]}

# Bad cases
# bad_tree has a trunk net on Metal2 without the rule, a register that link_clk
# never reaches and a core at about 20%; each check must fail on it for its own reason.
# The clock report also fails on a SPEF that leaves nets out. narrow_trunk keeps both
# trunk nets on the rule and on Metal4, but one tapers to the default width there.
REPORTS_BAD_TREE := $(REPORTS_WORK)/cases/bad_tree.odb
REPORTS_NARROW_TRUNK := $(REPORTS_WORK)/cases/narrow_trunk.odb

# $(call reports_must_fail,COMMAND,MESSAGE,LOG)
define reports_must_fail
	@if ( $1 ) > $3 2>&1; then cat $3; echo 'bad case passed: $(strip $1)'; exit 1; fi
	@grep -F -- "$(strip $2)" $3 || { cat $3; echo 'bad case failed for another reason: $(strip $1)'; exit 1; }
endef

$(REPORTS_BAD_TREE): $(REPORTS_CASES)/bad_tree.def $(REPORTS_CASES)/bad_tree.tcl
	@mkdir -p $(@D)
	BAD_TREE_ODB=$@ $(REPORTS_OPENROAD) $(REPORTS_CASES)/bad_tree.tcl > $(@D)/bad_tree.log 2>&1 \
	  || { tail -5 $(@D)/bad_tree.log; exit 1; }

$(REPORTS_NARROW_TRUNK): $(REPORTS_CASES)/narrow_trunk.def $(REPORTS_CASES)/narrow_trunk.tcl
	@mkdir -p $(@D)
	NARROW_TRUNK_ODB=$@ $(REPORTS_OPENROAD) $(REPORTS_CASES)/narrow_trunk.tcl > $(@D)/narrow_trunk.log 2>&1 \
	  || { tail -5 $(@D)/narrow_trunk.log; exit 1; }

# Flat timing across the hierarchy: every level's final netlist and SPEF, the top
# linked, each partition copy annotated with read_spef -path
FLAT_TOP_NAME     ?= coiba_jbr
FLAT_TOP_SPEF_slow ?= $(REPORTS_ROOT)/build/flow_top/views/coiba_jbr_slow.spef
FLAT_TOP_SPEF_fast ?= $(REPORTS_ROOT)/build/flow_top/views/coiba_jbr_fast.spef
FLAT_TOP_ODB      ?= $(REPORTS_ROOT)/build/flow_top/results/ihp-sg13g2/coiba_jbr/eco/6_final.odb
FLAT_LINK_ODB     ?= $(REPORTS_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.odb
FLAT_LINK_SPEF_slow ?= $(REPORTS_ROOT)/build/flow_link/views/jbr_link_slow.spef
FLAT_LINK_SPEF_fast ?= $(REPORTS_ROOT)/build/flow_link/views/jbr_link_fast.spef
FLAT_INSTANCES    ?= u_link0 u_link1 u_link2 u_link3
FLAT_SDC          ?= $(REPORTS_ROOT)/constraints/coiba_jbr/func.sdc $(REPORTS_ROOT)/build/synth/grade/grade.sdc
FLAT_WORK         ?= $(REPORTS_WORK)/flat

# $(call flat_timing,CORNER,TOP,NETLISTS,TOP SPEF,BLOCK SPEF,INSTANCES,SDC,FOLDER)
define flat_timing
( FLAT_CORNER=$(strip $1) FLAT_TOP=$(strip $2) FLAT_NETLISTS="$(strip $3)" FLAT_TOP_SPEF="$(strip $4)" \
  FLAT_BLOCK_SPEF="$(strip $5)" FLAT_INSTANCES="$(strip $6)" FLAT_SDC="$(strip $7)" FLAT_REPORTS=$(strip $8) \
  FLAT_LIBERTY="$(REPORTS_LIBERTY_$(strip $1))" \
  sta -no_init -no_splash -exit -threads 4 $(REPORTS_ROOT)/scripts/flat_timing.tcl > $(strip $8)/flat_$(strip $1).log 2>&1; \
  status=$$?; grep -v "^Warning" $(strip $8)/flat_$(strip $1).log; exit $$status )
endef

FLAT_INPUTS = $(FLAT_TOP_ODB) $(FLAT_LINK_ODB) $(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast) \
              $(FLAT_LINK_SPEF_slow) $(FLAT_LINK_SPEF_fast) $(FLAT_SDC)

# $(call diode_netlist,ODB,NETLIST): a final netlist that keeps the antenna diodes
# The views' netlists leave the diodes out, but the SPEFs route wires through the
# diode pins, so without them the RC trees break and the loads past a diode lose
# their parasitics. Filler and decap cells are still left out.
DIODE_NETLIST_DROP = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
define diode_netlist
( mkdir -p $(dir $2) && \
  printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $1 "$(DIODE_NETLIST_DROP)" $2 > $(basename $2).tcl && \
  $(REPORTS_OPENROAD) $(basename $2).tcl > $(basename $2).log 2>&1 || { cat $(basename $2).log; exit 1; } )
endef

flat-timing:
	@missing=0; for file in $(FLAT_INPUTS); do \
	  if [ ! -r $$file ]; then echo "flat-timing: missing input $$file"; missing=1; fi; done; \
	if [ $$missing = 1 ]; then echo "FLAT FAIL: inputs are missing, the top and every partition need their final database and SPEF"; exit 1; fi
	@mkdir -p $(FLAT_WORK)
	@$(call diode_netlist,$(FLAT_TOP_ODB),$(FLAT_WORK)/netlists/$(FLAT_TOP_NAME).v)
	@$(call diode_netlist,$(FLAT_LINK_ODB),$(FLAT_WORK)/netlists/jbr_link.v)
	@status=0; \
	$(call flat_timing,slow,$(FLAT_TOP_NAME),$(FLAT_WORK)/netlists/$(FLAT_TOP_NAME).v $(FLAT_WORK)/netlists/jbr_link.v,$(FLAT_TOP_SPEF_slow),$(FLAT_LINK_SPEF_slow),$(FLAT_INSTANCES),$(FLAT_SDC),$(FLAT_WORK)) || status=1; \
	$(call flat_timing,fast,$(FLAT_TOP_NAME),$(FLAT_WORK)/netlists/$(FLAT_TOP_NAME).v $(FLAT_WORK)/netlists/jbr_link.v,$(FLAT_TOP_SPEF_fast),$(FLAT_LINK_SPEF_fast),$(FLAT_INSTANCES),$(FLAT_SDC),$(FLAT_WORK)) || status=1; \
	exit $$status

# Bad case of flat timing: one partition net without parasitics
REPORTS_FLAT_CASE := $(REPORTS_ROOT)/tests/cases/flat_timing

reports-bad: $(REPORTS_BAD_TREE) $(REPORTS_NARROW_TRUNK)
	$(call reports_must_fail,$(call clock_report,$(REPORTS_BAD_TREE),slow,$(REPORTS_CASES)/bad_tree.sdc,\
	  $(REPORTS_CASES)/bad_tree.spef,$(REPORTS_WORK)/cases),\
	  does not reach 1 clock pins,$(REPORTS_WORK)/cases/clock.log)
	$(call reports_must_fail,$(call clock_report,$(REPORTS_BAD_TREE),slow,$(REPORTS_CASES)/bad_tree.sdc,\
	  $(REPORTS_CASES)/bad_tree_short.spef,$(REPORTS_WORK)/cases),\
	  CLOCK FAIL: 3 driven nets have no parasitics,$(REPORTS_WORK)/cases/clock_short.log)
	$(call reports_must_fail,$(REPORTS_OPENROAD) -python $(REPORTS_ROOT)/scripts/trunk_report.py --odb $(REPORTS_BAD_TREE) \
	  --clock link_clk --rule $(REPORT_TRUNK_RULE) --layers Metal4 Metal5 --factor 2 \
	  --pin-access $(REPORT_TRUNK_PIN_ACCESS_UM),\
	  VIOLATION rule default; 4.2 um on Metal2,$(REPORTS_WORK)/cases/trunk.log)
	$(call reports_must_fail,$(REPORTS_OPENROAD) -python $(REPORTS_ROOT)/scripts/trunk_report.py --odb $(REPORTS_BAD_TREE) \
	  --clock link_clk --rule $(REPORT_TRUNK_RULE) --layers Metal4 Metal5 --factor 2 \
	  --pin-access $(REPORT_TRUNK_PIN_ACCESS_UM) --listed 1,\
	  TRUNK LISTED FAIL: 2 of 2 trunk nets in violation,$(REPORTS_WORK)/cases/trunk_listed.log)
	$(call reports_must_fail,$(REPORTS_OPENROAD) -python $(REPORTS_ROOT)/scripts/trunk_report.py --odb $(REPORTS_NARROW_TRUNK) \
	  --clock link_clk --rule $(REPORT_TRUNK_RULE) --layers Metal4 Metal5 --factor 2 \
	  --pin-access $(REPORT_TRUNK_PIN_ACCESS_UM) --listed 1,\
	  TRUNK WIDTH FAIL: 1 trunk nets with Metal4 or Metal5 wires narrower,$(REPORTS_WORK)/cases/trunk_width.log)
	$(call reports_must_fail,$(REPORTS_OPENROAD) -python $(REPORTS_ROOT)/scripts/utilization.py --odb $(REPORTS_BAD_TREE) \
	  --target $(LINK_UTILIZATION_PCT) --window $(LINK_UTILIZATION_WINDOW) --srams 0,\
	  utilization 21.00% is outside 51% to 55%,$(REPORTS_WORK)/cases/utilization.log)
	@mkdir -p $(REPORTS_WORK)/cases/flat
	$(call reports_must_fail,$(call flat_timing,slow,pair_top,$(REPORTS_FLAT_CASE)/pair_top.v $(REPORTS_FLAT_CASE)/pair_link.v,\
	  $(REPORTS_FLAT_CASE)/pair_top.spef,$(REPORTS_FLAT_CASE)/pair_link_short.spef,u_link0 u_link1,\
	  $(REPORTS_FLAT_CASE)/pair_top.sdc $(REPORTS_ROOT)/build/synth/grade/grade.sdc,$(REPORTS_WORK)/cases/flat),\
	  FLAT FAIL: 2 driven nets have no parasitics,$(REPORTS_WORK)/cases/flat.log)
	@mkdir -p $(REPORTS_WORK)/cases/antenna
	$(call reports_must_fail,python3 $(REPORTS_ROOT)/scripts/antenna_strict.py --report $(ANTENNA_CASES)/marker.lyrdb,\
	  ANTENNA-STRICT FAIL,$(REPORTS_WORK)/cases/antenna/marker.log)
	$(call reports_must_fail,python3 $(REPORTS_ROOT)/scripts/antenna_strict.py --report $(ANTENNA_CASES)/truncated.lyrdb,\
	  does not parse,$(REPORTS_WORK)/cases/antenna/truncated.log)
	$(call reports_must_fail,python3 $(REPORTS_ROOT)/scripts/antenna_strict.py --deck $(ANTENNA_CASES)/other_deck.drc \
	  --out $(REPORTS_WORK)/cases/antenna,expected 1,$(REPORTS_WORK)/cases/antenna/deck.log)
	python3 $(REPORTS_ROOT)/scripts/antenna_strict.py --report $(ANTENNA_CASES)/clean.lyrdb
	$(call reports_must_fail,NEAR_REPORT=$(ANTENNA_CASES)/near_unknown_line.rpt $(REPORTS_OPENROAD) $(ANTENNA_CASES)/near_parse.tcl,\
	  FLW-0939,$(REPORTS_WORK)/cases/antenna/near_unknown_line.log)
	$(call reports_must_fail,NEAR_REPORT=$(ANTENNA_CASES)/near_no_limit.rpt $(REPORTS_OPENROAD) $(ANTENNA_CASES)/near_parse.tcl,\
	  FLW-0941,$(REPORTS_WORK)/cases/antenna/near_no_limit.log)
	$(call reports_must_fail,NEAR_REPORT=$(ANTENNA_CASES)/near_no_ratio.rpt $(REPORTS_OPENROAD) $(ANTENNA_CASES)/near_parse.tcl,\
	  FLW-0940,$(REPORTS_WORK)/cases/antenna/near_no_ratio.log)
	NEAR_REPORT=$(ANTENNA_CASES)/near_good.rpt $(REPORTS_OPENROAD) $(ANTENNA_CASES)/near_parse.tcl | tee $(REPORTS_WORK)/cases/antenna/near_good.log
	grep -qF 'ANTENNA-NEAR 1: u_reg/CLK' $(REPORTS_WORK)/cases/antenna/near_good.log
	$(call reports_must_fail,NEAR_REPORT=$(ANTENNA_CASES)/near_good.rpt NEAR_AFTER=$(ANTENNA_CASES)/near_over.rpt \
	  $(REPORTS_OPENROAD) $(ANTENNA_CASES)/near_parse.tcl,FLW-0947,$(REPORTS_WORK)/cases/antenna/near_over.log)
	NEAR_REPORT=$(ANTENNA_CASES)/near_good.rpt NEAR_AFTER=$(ANTENNA_CASES)/near_good.rpt \
	  $(REPORTS_OPENROAD) $(ANTENNA_CASES)/near_parse.tcl 2>&1 | tee $(REPORTS_WORK)/cases/antenna/near_left.log
	grep -qF 'FLW-0981' $(REPORTS_WORK)/cases/antenna/near_left.log
	grep -qF 'ANTENNA-LEFT 0' $(REPORTS_WORK)/cases/antenna/near_left.log
	NEAR_REPORT=$(ANTENNA_CASES)/near_good.rpt NEAR_AFTER=$(ANTENNA_CASES)/near_after_good.rpt \
	  $(REPORTS_OPENROAD) $(ANTENNA_CASES)/near_parse.tcl | tee $(REPORTS_WORK)/cases/antenna/near_after.log
	grep -qF 'ANTENNA-LEFT 0' $(REPORTS_WORK)/cases/antenna/near_after.log
	@echo "reports-bad: every check failed on its bad case"
