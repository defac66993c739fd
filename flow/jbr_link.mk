# jbr_link floorplan and placement through ORFS
# Each stage reruns when the content of its inputs changes. A stage's .hash file
# is rewritten only then, so make's timestamps follow content, not edits.

LINK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LINK_WORK    := $(LINK_ROOT)/build/flow_link
LINK_FLOW    := $(LINK_ROOT)/flow/jbr_link
# Inputs are named as the root Makefile's rules name them, relative to it.
LINK_NETLIST ?= $(patsubst $(CURDIR)/%,%,$(LINK_ROOT)/build/synth/jbr_link/jbr_link.v)
LINK_SDC     ?= $(patsubst $(CURDIR)/%,%,$(LINK_ROOT)/constraints/jbr_link/jbr_link.sdc)
LINK_GRADE   ?= $(patsubst $(CURDIR)/%,%,$(LINK_ROOT)/build/synth/grade/grade.sdc)
LINK_RESULTS := $(LINK_WORK)/results/ihp-sg13g2/jbr_link/base
# Floorplan and placement, also run in CI, on a fixed count of threads, since
# results repeat exactly only at a fixed count.
LINK_CORES   ?= 4
LINK_ORFS     = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LINK_FLOW)/config.mk \
                WORK_HOME=$(LINK_WORK) NUM_CORES=$(LINK_CORES) LINK_NETLIST=$(abspath $(LINK_NETLIST)) LINK_SDC=$(abspath $(LINK_SDC))

# Stage inputs
LINK_SYNTH_INPUTS     = $(LINK_NETLIST) $(LINK_SDC) $(LINK_GRADE) $(wildcard $(LINK_ROOT)/constraints/jbr_link/*)
LINK_FLOORPLAN_INPUTS = $(addprefix $(LINK_FLOW)/,config.mk tracks.tcl pins.tcl floorplan.tcl scan_replace.tcl macros.tcl pdn.tcl strict_sdc.tcl)
LINK_PLACE_INPUTS     = $(addprefix $(LINK_FLOW)/,place.mk read_registers.tcl global_place.tcl scan_stitch.tcl place_checks.tcl report_place.tcl)

# $(call link_hash,FILE,INPUTS)
define link_hash
	@mkdir -p $(dir $1)
	@cat $2 > /dev/null
	@{ echo "$(abspath $(LINK_NETLIST) $(LINK_SDC))"; cat $2; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "jbr_link: $(notdir $1) changed"; fi
endef

.PHONY: link-hash-force
link-hash-force:

$(LINK_WORK)/synth.hash: link-hash-force $(LINK_NETLIST) $(LINK_SDC) $(LINK_GRADE)
	$(call link_hash,$@,$(LINK_SYNTH_INPUTS))

$(LINK_WORK)/floorplan.hash: link-hash-force
	$(call link_hash,$@,$(LINK_FLOORPLAN_INPUTS))

$(LINK_WORK)/place.hash: link-hash-force
	$(call link_hash,$@,$(LINK_PLACE_INPUTS))

# Stages
$(LINK_WORK)/synth.done: $(LINK_WORK)/synth.hash
	$(LINK_ORFS) clean_synth
	$(LINK_ORFS) synth
	touch $@

$(LINK_WORK)/floorplan.done: $(LINK_WORK)/synth.done $(LINK_WORK)/floorplan.hash
	$(LINK_ORFS) clean_floorplan
	$(LINK_ORFS) floorplan
	touch $@

$(LINK_WORK)/place.done: $(LINK_WORK)/floorplan.done $(LINK_WORK)/place.hash
	$(LINK_ORFS) clean_place
	rm -f $(LINK_RESULTS)/3_6_place_repair_timing.odb
	$(LINK_ORFS) place
	$(LINK_ORFS) run RUN_SCRIPT=$(LINK_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place \
	  LINK_REPORT_STAGE=3_place
	$(LINK_ORFS) do-3_6_place_repair_timing
	$(LINK_ORFS) run RUN_SCRIPT=$(LINK_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_8_report_repair \
	  LINK_REPORT_STAGE=3_6_place_repair_timing
	touch $@

.PHONY: floorplan-link place-link
floorplan-link: $(LINK_WORK)/floorplan.done
place-link: $(LINK_WORK)/place.done

# Early views for the top, one session for each corner
$(LINK_WORK)/abstract.done: $(LINK_WORK)/place.done $(LINK_FLOW)/abstract.tcl $(LINK_FLOW)/abstract_lef.tcl
	$(LINK_ORFS) run RUN_SCRIPT=$(LINK_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=3_9_abstract_slow CORNERS=slow
	$(LINK_ORFS) run RUN_SCRIPT=$(LINK_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=3_9_abstract_fast CORNERS=fast
	touch $@

# Floorplan and scan targets on the placed partition
LINK_CHECK = openroad -exit -no_splash -no_init -threads 4 -python $(LINK_ROOT)/scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(LINK_WORK)/place.done
	$(LINK_CHECK) --odb $(LINK_RESULTS)/3_place.odb --config $(LINK_FLOW)/config.mk

# The bad case must fail, which shows that the check can.
check-floorplan-bad: $(LINK_WORK)/place.done
	! $(LINK_CHECK) --odb $(LINK_RESULTS)/3_place.odb --config $(LINK_ROOT)/tests/cases/check_floorplan/bad_config.mk

# Layout pictures of the placed partition, outside CI
.PHONY: images-link
images-link: $(LINK_WORK)/place.done
	LAYOUT_ODB=$(LINK_RESULTS)/2_floorplan.odb LAYOUT_PNG=$(LINK_WORK)/jbr_link_floorplan.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit $(LINK_FLOW)/layout_image.tcl
	LAYOUT_ODB=$(LINK_RESULTS)/3_place.odb LAYOUT_PNG=$(LINK_WORK)/jbr_link_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit $(LINK_FLOW)/layout_image.tcl

# Clock tree, routing, GDS and hand-off views
# These stages read backend.mk, which adds their settings to config.mk. Results
# repeat only at a fixed thread count: the signed-off layout r15 was built on 6.
LINK_BACK_CORES ?= 6
LINK_BACK = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LINK_FLOW)/backend.mk \
            WORK_HOME=$(LINK_WORK) NUM_CORES=$(LINK_BACK_CORES) LINK_NETLIST=$(abspath $(LINK_NETLIST)) LINK_SDC=$(abspath $(LINK_SDC))
LINK_VIEWS := $(LINK_WORK)/views

LINK_CTS_INPUTS    = $(addprefix $(LINK_FLOW)/,backend.mk cts.mk parasitics.tcl pre_cts.tcl post_cts.tcl clock_nets.tcl \
                       hold_repair.tcl report_stage.tcl) \
                     $(LINK_ROOT)/build/synth/grade/clock_ndr.tcl
LINK_ROUTE_INPUTS  = $(addprefix $(LINK_FLOW)/,route.mk global_route.tcl global_route_repair.tcl hold_repair.tcl \
                       trunk_guides.tcl clock_nets.tcl diode.tcl trunk_round.tcl trunk_post_route.tcl eco.mk)
LINK_FINISH_INPUTS = $(addprefix $(LINK_FLOW)/,finish.mk)
LINK_ECO_INPUTS    = $(addprefix $(LINK_FLOW)/,eco.mk eco.tcl extract.tcl clock_nets.tcl trunk_guides.tcl trunk_round.tcl)
LINK_VIEWS_INPUTS  = $(addprefix $(LINK_FLOW)/,views.tcl abstract_lef.tcl extract.tcl)

$(LINK_WORK)/cts.hash: link-hash-force
	$(call link_hash,$@,$(LINK_CTS_INPUTS))

$(LINK_WORK)/route.hash: link-hash-force
	$(call link_hash,$@,$(LINK_ROUTE_INPUTS))

$(LINK_WORK)/finish.hash: link-hash-force
	$(call link_hash,$@,$(LINK_FINISH_INPUTS))

$(LINK_WORK)/eco.hash: link-hash-force
	$(call link_hash,$@,$(LINK_ECO_INPUTS))

$(LINK_WORK)/views.hash: link-hash-force
	$(call link_hash,$@,$(LINK_VIEWS_INPUTS))

# $(call link_report,STAGE,LOG STEM,extra variables)
define link_report
	$(LINK_BACK) run RUN_SCRIPT=$(LINK_FLOW)/report_stage.tcl RUN_LOG_NAME_STEM=$2_slow LINK_REPORT_STAGE=$1 CORNERS=slow $3
	$(LINK_BACK) run RUN_SCRIPT=$(LINK_FLOW)/report_stage.tcl RUN_LOG_NAME_STEM=$2_fast LINK_REPORT_STAGE=$1 CORNERS=fast $3
endef

$(LINK_WORK)/cts.done: $(LINK_WORK)/place.done $(LINK_WORK)/cts.hash
	$(LINK_BACK) clean_cts
	$(LINK_BACK) do-cts
	$(call link_report,4_cts,4_2_report)
	touch $@

# Global route is judged before detailed routing starts.
$(LINK_WORK)/grt.done: $(LINK_WORK)/cts.done $(LINK_WORK)/route.hash
	$(LINK_BACK) clean_route
	$(LINK_BACK) do-5_1_grt
	$(call link_report,5_1_grt,5_1_report)
	touch $@

$(LINK_WORK)/route.done: $(LINK_WORK)/grt.done
	rm -f $(addprefix $(LINK_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
	$(LINK_BACK) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(LINK_WORK)/gds.done: $(LINK_WORK)/route.done $(LINK_WORK)/finish.hash
	$(LINK_BACK) clean_finish
	$(LINK_BACK) do-finish
	$(LINK_BACK) do-gds
	touch $@

# ECO on the routed database, written as the variant eco with its own final
# report and GDS. The ECO times its edits on the layout's own extraction. Since
# the main flow meets hold and slew at sign-off (r15), the hand-off views and
# checks below read the base variant, and views-link does not wait for the ECO.
LINK_ECO       = $(LINK_BACK) FLOW_VARIANT=eco
LINK_ECO_WORK  = $(addsuffix /ihp-sg13g2/jbr_link/eco,$(addprefix $(LINK_WORK)/,results logs reports objects))

$(LINK_WORK)/eco.done: $(LINK_WORK)/gds.done $(LINK_WORK)/eco.hash
	rm -rf $(LINK_ECO_WORK)
	$(LINK_ECO) run RUN_SCRIPT=$(LINK_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco LINK_ECO_SOURCE=$(LINK_RESULTS)/6_final.odb
	$(LINK_ECO) do-6_report
	$(LINK_ECO) do-gds
	touch $@

$(LINK_WORK)/views.done: $(LINK_WORK)/gds.done $(LINK_WORK)/views.hash
	rm -rf $(LINK_VIEWS)
	$(LINK_BACK) run RUN_SCRIPT=$(LINK_FLOW)/views.tcl RUN_LOG_NAME_STEM=6_views_slow CORNERS=slow
	$(LINK_BACK) run RUN_SCRIPT=$(LINK_FLOW)/views.tcl RUN_LOG_NAME_STEM=6_views_typ CORNERS=typ
	$(LINK_BACK) run RUN_SCRIPT=$(LINK_FLOW)/views.tcl RUN_LOG_NAME_STEM=6_views_fast CORNERS=fast
	cp $(LINK_RESULTS)/6_final.v $(LINK_VIEWS)/jbr_link.v
	cp $(LINK_RESULTS)/6_final.sdc $(LINK_VIEWS)/jbr_link.sdc
	$(call link_report,6_final,6_2_report,LINK_REPORT_SPEF_DIR=$(LINK_VIEWS))
	touch $@

.PHONY: cts-link grt-link route-link gds-link eco-link views-link images-routed-link check-trunk-link
cts-link: $(LINK_WORK)/cts.done
grt-link: $(LINK_WORK)/grt.done
route-link: $(LINK_WORK)/route.done
gds-link: $(LINK_WORK)/gds.done
eco-link: $(LINK_WORK)/eco.done
views-link: $(LINK_WORK)/views.done

# Every clock net above the leaf buffers on the trunk rule and layers
check-trunk-link: $(LINK_WORK)/gds.done
	$(MAKE) --no-print-directory trunk-report-link REPORT_LINK_ODB=$(LINK_RESULTS)/6_final.odb

# Picture of the routed partition, outside CI
images-routed-link: $(LINK_WORK)/gds.done
	LAYOUT_ODB=$(LINK_RESULTS)/6_final.odb LAYOUT_PNG=$(LINK_WORK)/jbr_link_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit $(LINK_FLOW)/layout_image.tcl
