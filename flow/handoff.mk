# Hand-off views of both levels, their checks and the manifest

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_DIR     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK    ?= $(HANDOFF_ROOT)/build/handoff_work
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/scripts/handoff

# Inputs: the main build folders by default. Another checkout's folders can be
# named for a trial, and the flows are then left alone, as with HANDOFF_FLOWS=.
HANDOFF_LINK_WORK    ?= $(HANDOFF_ROOT)/build/flow_link
HANDOFF_TOP_WORK     ?= $(HANDOFF_ROOT)/build/flow_top
HANDOFF_LINK_VARIANT ?= base
HANDOFF_SIGNOFF      ?= $(HANDOFF_ROOT)/build/signoff
HANDOFF_LINK_RESULTS  = $(HANDOFF_LINK_WORK)/results/ihp-sg13g2/jbr_link/$(HANDOFF_LINK_VARIANT)
HANDOFF_TOP_RESULTS   = $(HANDOFF_TOP_WORK)/results/ihp-sg13g2/coiba_jbr/eco
HANDOFF_LINK_VIEWS    = $(HANDOFF_LINK_WORK)/views
HANDOFF_LINK_ODB      = $(HANDOFF_LINK_RESULTS)/6_final.odb
HANDOFF_TOP_ODB       = $(HANDOFF_TOP_RESULTS)/6_final.odb

# The flows' final targets, with the ECO when the hand-off reads its variant.
# They run as `make signoff` runs them (flow/signoff.mk): the top on the copy
# of the partition's routed views. Given as prerequisites, views-top would take
# the partition's early views by default and build the top again from them.
HANDOFF_FLOWS = $(if $(filter $(HANDOFF_ROOT)/build/flow_link,$(HANDOFF_LINK_WORK)),\
                  views-link $(if $(filter eco,$(HANDOFF_LINK_VARIANT)),eco-link)) \
                $(if $(filter $(HANDOFF_ROOT)/build/flow_top,$(HANDOFF_TOP_WORK)),top-link-views views-top)

# Corners
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_CELLS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_LIBERTY_slow := $(HANDOFF_CELLS)_slow_1p08V_125C.lib $(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBERTY_typ  := $(HANDOFF_CELLS)_typ_1p20V_25C.lib $(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBERTY_fast := $(HANDOFF_CELLS)_fast_1p32V_m40C.lib $(HANDOFF_SRAM)_fast_1p32V_m55C.lib
HANDOFF_VOLTAGE_slow := 1.08
HANDOFF_VOLTAGE_typ  := 1.20
HANDOFF_VOLTAGE_fast := 1.32
HANDOFF_RCX_RULES    := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_STRICT       := $(HANDOFF_ROOT)/flow/jbr_link/strict_sdc.tcl
HANDOFF_EXTRACT      := $(HANDOFF_ROOT)/flow/jbr_link/extract.tcl

HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 2

# $(call handoff_session,LOG,COMMAND): one tool session in the work folder, its log kept
# The extractor leaves a file in the working folder, so sessions run in their own.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/session
	@echo "handoff: $1"
	@( cd $(HANDOFF_WORK)/session && $2 ) > $(HANDOFF_WORK)/logs/$1.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/$1.log; echo "handoff: $1 failed, see $(HANDOFF_WORK)/logs/$1.log"; exit 1; }
endef

handoff_mode   = $(word 1,$(subst _, ,$1))
handoff_corner = $(word 2,$(subst _, ,$1))

HANDOFF_FILES = \
  $(addprefix $(HANDOFF_DIR)/,gds/jbr_link.gds gds/coiba_jbr.gds lef/jbr_link.lef lef/coiba_jbr.lef) \
  $(foreach level,jbr_link coiba_jbr,\
    $(HANDOFF_DIR)/verilog/$(level).v $(HANDOFF_DIR)/verilog/$(level)_supply.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib $(HANDOFF_DIR)/spef/$(level)_$(corner).spef \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level)_$(mode)_$(corner).sdc))) \
  $(addprefix $(HANDOFF_DIR)/grade/,grade.tcl grade.sdc clock_ndr.tcl grade.log) \
  $(addprefix $(HANDOFF_DIR)/trunk/,jbr_link_link_clk.txt coiba_jbr_link_clk.txt coiba_jbr_apb_clk.txt)

.PHONY: handoff handoff-views handoff-check handoff-manifest handoff-bad

# The flows and the grade set-up run first. A second make then reads the dates
# of the databases that they left. The folder is made afresh each time, so that
# no view of an earlier database stays in it. Its sessions run one at a time, on
# two threads each.
handoff: sdc
	$(if $(strip $(HANDOFF_FLOWS)),$(MAKE) --no-print-directory $(HANDOFF_FLOWS) TOP_VIEWS=$(SIGNOFF_TOP_VIEWS))
	rm -rf $(HANDOFF_DIR)
	$(MAKE) -j1 --no-print-directory handoff-views
	status=0; $(MAKE) --no-print-directory handoff-check || status=1; \
	  $(MAKE) --no-print-directory handoff-manifest && exit $$status

handoff-views: $(HANDOFF_FILES)

# Partition views as its flow wrote them
$(HANDOFF_DIR)/gds/jbr_link.gds: $(HANDOFF_LINK_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lef/jbr_link.lef: $(HANDOFF_LINK_VIEWS)/jbr_link.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lib/jbr_link_%.lib: $(HANDOFF_LINK_VIEWS)/jbr_link_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spef/jbr_link_%.spef: $(HANDOFF_LINK_VIEWS)/jbr_link_%.spef
	@mkdir -p $(@D)
	cp $< $@

# The top's merged GDS
$(HANDOFF_DIR)/gds/coiba_jbr.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Netlists of each level, and the top's abstract
$(HANDOFF_DIR)/verilog/jbr_link.v $(HANDOFF_DIR)/verilog/jbr_link_supply.v &: \
  $(HANDOFF_LINK_ODB) $(HANDOFF_SCRIPTS)/physical_views.tcl
	@mkdir -p $(@D)
	$(call handoff_session,physical_jbr_link,HANDOFF_DESIGN=jbr_link HANDOFF_ODB=$(HANDOFF_LINK_ODB) \
	  HANDOFF_OUT=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/physical_views.tcl)

$(HANDOFF_DIR)/verilog/coiba_jbr.v $(HANDOFF_DIR)/verilog/coiba_jbr_supply.v $(HANDOFF_DIR)/lef/coiba_jbr.lef &: \
  $(HANDOFF_TOP_ODB) $(HANDOFF_SCRIPTS)/physical_views.tcl
	@mkdir -p $(HANDOFF_DIR)/verilog $(HANDOFF_DIR)/lef
	$(call handoff_session,physical_coiba_jbr,HANDOFF_DESIGN=coiba_jbr HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_LEF=$(HANDOFF_DIR)/lef/coiba_jbr.lef \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/physical_views.tcl)

# The top's parasitics and timing models, one session a corner, on the partition's models
$(HANDOFF_DIR)/lib/coiba_jbr_%.lib $(HANDOFF_DIR)/spef/coiba_jbr_%.spef: $(HANDOFF_TOP_ODB) \
  $(HANDOFF_TOP_RESULTS)/6_final.sdc $(HANDOFF_DIR)/lib/jbr_link_%.lib $(HANDOFF_SCRIPTS)/timing_views.tcl \
  $(HANDOFF_EXTRACT)
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef
	$(call handoff_session,timing_coiba_jbr_$*,HANDOFF_DESIGN=coiba_jbr HANDOFF_CORNER=$* \
	  HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*) $(HANDOFF_DIR)/lib/jbr_link_$*.lib" HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_FLOW_SDC=$(HANDOFF_TOP_RESULTS)/6_final.sdc HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_STRICT=$(HANDOFF_STRICT) HANDOFF_EXTRACT=$(HANDOFF_EXTRACT) HANDOFF_OUT=$(HANDOFF_DIR) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/timing_views.tcl)

# Constraints by mode and corner, from the project's SDC on the final database
# $(call handoff_constraints,LEVEL,MODE_CORNER,ODB,LIBERTY)
handoff_constraints = HANDOFF_DESIGN=$1 HANDOFF_MODE=$(call handoff_mode,$2) HANDOFF_CORNER=$(call handoff_corner,$2) \
  HANDOFF_LIBERTY="$4" HANDOFF_ODB=$3 HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$1_$(call handoff_corner,$2).spef \
  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$1/$(call handoff_mode,$2).sdc \
  HANDOFF_SDC_NAME=constraints/$1/$(call handoff_mode,$2).sdc HANDOFF_STRICT=$(HANDOFF_STRICT) \
  HANDOFF_OUT=$(HANDOFF_DIR)/sdc/$1_$2.sdc PROJECT_ROOT=$(HANDOFF_ROOT) \
  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/constraints.tcl

HANDOFF_SDC_INPUTS = $(wildcard $(HANDOFF_ROOT)/constraints/*/*) $(HANDOFF_ROOT)/build/synth/grade/grade.sdc \
                     /opt/signoff/sdc.tcl $(HANDOFF_STRICT) $(HANDOFF_SCRIPTS)/constraints.tcl

$(HANDOFF_DIR)/sdc/jbr_link_%.sdc: $(HANDOFF_LINK_ODB) $(HANDOFF_SDC_INPUTS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/jbr_link_$(corner).spef)
	@mkdir -p $(@D)
	$(call handoff_session,sdc_jbr_link_$*,$(call handoff_constraints,jbr_link,$*,$(HANDOFF_LINK_ODB),\
	  $(HANDOFF_LIBERTY_$(call handoff_corner,$*))))

$(HANDOFF_DIR)/sdc/coiba_jbr_%.sdc: $(HANDOFF_TOP_ODB) $(HANDOFF_SDC_INPUTS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/coiba_jbr_$(corner).spef $(HANDOFF_DIR)/lib/jbr_link_$(corner).lib)
	@mkdir -p $(@D)
	$(call handoff_session,sdc_coiba_jbr_$*,$(call handoff_constraints,coiba_jbr,$*,$(HANDOFF_TOP_ODB),\
	  $(HANDOFF_LIBERTY_$(call handoff_corner,$*)) $(HANDOFF_DIR)/lib/jbr_link_$(call handoff_corner,$*).lib))

# Grade set-up script and what it generated
$(HANDOFF_DIR)/grade/grade.tcl: $(HANDOFF_ROOT)/flow/grade/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grade/%: $(HANDOFF_ROOT)/build/synth/grade/%
	@mkdir -p $(@D)
	cp $< $@

# Trunk-rule reports in full
# A report that lists violations is still delivered. Only a report that could
# not be made, without its closing TRUNK line, stops the hand-off.
HANDOFF_TRUNK_DONE = grep -q "^TRUNK \(PASS\|FAIL\) /"

$(HANDOFF_DIR)/trunk/jbr_link_link_clk.txt: $(HANDOFF_LINK_ODB)
	@mkdir -p $(@D)
	$(MAKE) -s --no-print-directory trunk-report-link REPORT_LINK_ODB=$(HANDOFF_LINK_ODB) \
	  REPORTS_WORK=$(HANDOFF_WORK)/trunk_link REPORTS_OPENROAD="$(HANDOFF_OPENROAD)" > $@.new 2>&1 || true
	$(HANDOFF_TRUNK_DONE) $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	grep -v "^make\(\[[0-9]*\]\)\?: " $@.new > $@
	rm $@.new

$(HANDOFF_DIR)/trunk/coiba_jbr_link_clk.txt $(HANDOFF_DIR)/trunk/coiba_jbr_apb_clk.txt &: $(HANDOFF_TOP_ODB)
	@mkdir -p $(HANDOFF_DIR)/trunk
	rm -f $(HANDOFF_WORK)/trunk_top/trunk_*.log
	$(MAKE) -s --no-print-directory trunk-report-top TOP_WORK=$(HANDOFF_TOP_WORK) TOP_CHECKS=$(HANDOFF_WORK)/trunk_top \
	  -o $(HANDOFF_TOP_WORK)/gds.done > $(HANDOFF_WORK)/trunk_top.log 2>&1 || true
	for clock in link_clk apb_clk; do \
	  $(HANDOFF_TRUNK_DONE) $(HANDOFF_WORK)/trunk_top/trunk_$$clock.log || { cat $(HANDOFF_WORK)/trunk_top.log; exit 1; }; \
	  cp $(HANDOFF_WORK)/trunk_top/trunk_$$clock.log $(HANDOFF_DIR)/trunk/coiba_jbr_$$clock.txt; done

# Checks of the folder, written to CHECKS.txt
HANDOFF_CHECK = python3 $(HANDOFF_SCRIPTS)/run_checks.py --folder $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
  --root $(HANDOFF_ROOT) --signoff $(HANDOFF_SIGNOFF) --link-odb $(HANDOFF_LINK_ODB) --top-odb $(HANDOFF_TOP_ODB) \
  --top-logs $(HANDOFF_TOP_WORK)/logs/ihp-sg13g2/coiba_jbr/base --link-view $(HANDOFF_ROOT)/flow/coiba_jbr/link_view.py \
  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --strict $(HANDOFF_STRICT) \
  --liberty "$(HANDOFF_LIBERTY_slow)" "$(HANDOFF_LIBERTY_typ)" "$(HANDOFF_LIBERTY_fast)" \
  --voltage $(HANDOFF_VOLTAGE_slow) $(HANDOFF_VOLTAGE_typ) $(HANDOFF_VOLTAGE_fast)

handoff-check:
	$(HANDOFF_CHECK)

handoff-manifest:
	python3 $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF_DIR) --root $(HANDOFF_ROOT) \
	  --link-odb $(HANDOFF_LINK_ODB) --top-odb $(HANDOFF_TOP_ODB)

# Each check must fail on a bad input, made from the delivered files.
handoff-bad:
	$(HANDOFF_CHECK) --bad
