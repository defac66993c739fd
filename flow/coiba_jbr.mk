# coiba_jbr floorplan, placement and clock trees through ORFS, on the partition's views
# Stages rerun on a change of their inputs' content, as for the partition.

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_WORK    := $(TOP_ROOT)/build/flow_top
TOP_FLOW    := $(TOP_ROOT)/flow/coiba_jbr
TOP_NETLIST ?= $(patsubst $(CURDIR)/%,%,$(TOP_ROOT)/build/synth/coiba_jbr/coiba_jbr.v)
TOP_SDC     ?= $(patsubst $(CURDIR)/%,%,$(TOP_ROOT)/constraints/coiba_jbr/coiba_jbr.sdc)
TOP_GRADE   ?= $(patsubst $(CURDIR)/%,%,$(TOP_ROOT)/build/synth/grade/grade.sdc)
# The partition's early views by default. TOP_VIEWS=FOLDER takes its routed ones: give it a copy
# of build/flow_link/views, which the partition's flow rewrites while it runs.
TOP_VIEWS   ?= $(TOP_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base
TOP_CORES   ?= 4
TOP_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
               WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
               LINK_VIEWS=$(abspath $(TOP_VIEWS))

TOP_SYNTH_INPUTS     = $(TOP_NETLIST) $(TOP_SDC) $(TOP_GRADE) $(wildcard $(TOP_ROOT)/constraints/coiba_jbr/*) \
                       $(addprefix $(TOP_VIEWS)/,jbr_link.lef jbr_link_slow.lib jbr_link_fast.lib) \
                       $(TOP_WORK)/views/jbr_link.lef
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_FLOW)/,config.mk outline.py floorplan.tcl tracks.tcl macros.tcl \
                         corridor.tcl pdn.tcl) \
                       $(TOP_ROOT)/build/synth/grade/clock_ndr.tcl \
                       $(addprefix $(TOP_ROOT)/flow/jbr_link/,scan_replace.tcl strict_sdc.tcl)
TOP_PLACE_INPUTS     = $(TOP_FLOW)/global_place.tcl \
                       $(addprefix $(TOP_ROOT)/flow/jbr_link/,scan_stitch.tcl place_checks.tcl)
TOP_CTS_INPUTS       = $(addprefix $(TOP_FLOW)/,cts.mk clock_tree.tcl clock_balance.tcl)
TOP_ROUTE_INPUTS     = $(addprefix $(TOP_FLOW)/,route.mk global_route.tcl global_route_repair.tcl)

# $(call top_hash,FILE,INPUTS)
define top_hash
	@mkdir -p $(dir $1)
	@cat $2 > /dev/null
	@{ echo "$(abspath $(TOP_NETLIST) $(TOP_SDC))"; cat $2; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "coiba_jbr: $(notdir $1) changed"; fi
endef

.PHONY: top-hash-force
top-hash-force:

# The partition's views come from jbr_link.mk, which make may read after this file.
$(TOP_WORK)/synth.hash: top-hash-force $(TOP_NETLIST) $(TOP_SDC) $(TOP_GRADE) $(TOP_ROOT)/build/flow_link/abstract.done \
                        $(TOP_WORK)/views/jbr_link.lef
	$(call top_hash,$@,$(TOP_SYNTH_INPUTS))

# The top's copy of the partition abstract, see LINK_OBS_TO_TOP in config.mk
$(TOP_WORK)/views/jbr_link.lef: $(TOP_VIEWS)/jbr_link.lef $(TOP_FLOW)/link_view.py $(TOP_FLOW)/config.mk
	mkdir -p $(@D)
	python3 $(TOP_FLOW)/link_view.py $< $@ --layers $(shell sed -n 's/^export LINK_OBS_TO_TOP *= *//p' $(TOP_FLOW)/config.mk)

$(TOP_WORK)/floorplan.hash: top-hash-force
	$(call top_hash,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_WORK)/place.hash: top-hash-force
	$(call top_hash,$@,$(TOP_PLACE_INPUTS))

$(TOP_WORK)/cts.hash: top-hash-force
	$(call top_hash,$@,$(TOP_CTS_INPUTS))

$(TOP_WORK)/route.hash: top-hash-force
	$(call top_hash,$@,$(TOP_ROUTE_INPUTS))

$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

# Later stages use ORFS's do- targets. Its own rules find the netlist copy, which
# keeps its date from build/synth, older than the partition's views, and would
# rerun every earlier stage.
$(TOP_WORK)/floorplan.done: $(TOP_WORK)/synth.done $(TOP_WORK)/floorplan.hash
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/floorplan.done $(TOP_WORK)/place.hash
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	touch $@

# Timing at slow in the flow's and the functional constraints, and a trial global route
$(TOP_WORK)/place_report.done: $(TOP_WORK)/place.done $(TOP_FLOW)/report_place.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_func TOP_REPORT_MODE=func
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_8_report_place
	touch $@

# Trees of the strip under the spine, outside CI
$(TOP_WORK)/cts.done: $(TOP_WORK)/place.done $(TOP_WORK)/cts.hash
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_WORK)/cts_report.done: $(TOP_WORK)/cts.done $(TOP_FLOW)/report_place.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=4_2_report_func \
	  TOP_REPORT_MODE=func TOP_REPORT_STAGE=4_cts
	touch $@

# Global route is judged before detailed routing starts.
$(TOP_WORK)/grt.done: $(TOP_WORK)/cts.done $(TOP_WORK)/route.hash
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=5_1_report_func \
	  TOP_REPORT_MODE=func TOP_REPORT_STAGE=5_1_grt
	touch $@

$(TOP_WORK)/route.done: $(TOP_WORK)/grt.done
	rm -f $(addprefix $(TOP_WORK)/results/ihp-sg13g2/coiba_jbr/base/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_WORK)/gds.done: $(TOP_WORK)/route.done
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	touch $@

.PHONY: place-top cts-top grt-top route-top gds-top
place-top: $(TOP_WORK)/place_report.done
cts-top: $(TOP_WORK)/cts_report.done
grt-top: $(TOP_WORK)/grt.done
route-top: $(TOP_WORK)/route.done
gds-top: $(TOP_WORK)/gds.done

# Layout picture of the placed top, outside CI
.PHONY: images-top
images-top: $(TOP_WORK)/place.done
	LAYOUT_ODB=$(TOP_WORK)/results/ihp-sg13g2/coiba_jbr/base/3_place.odb LAYOUT_PNG=$(TOP_WORK)/coiba_jbr_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_ROOT)/flow/jbr_link/layout_image.tcl
	LAYOUT_ODB=$(TOP_WORK)/results/ihp-sg13g2/coiba_jbr/base/3_place.odb LAYOUT_PNG=$(TOP_WORK)/coiba_jbr_corridor.png \
	  LAYOUT_AREA="1560 1480 1800 2120" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_ROOT)/flow/jbr_link/layout_image.tcl
