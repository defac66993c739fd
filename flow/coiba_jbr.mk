# coiba_jbr floorplan, placement and clock trees through ORFS, on the partition's views
# Stages rerun on a change of their inputs' content, as for the partition.

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_WORK    ?= $(TOP_ROOT)/build/flow_top
TOP_FLOW    := $(TOP_ROOT)/flow/coiba_jbr
TOP_NETLIST ?= $(patsubst $(CURDIR)/%,%,$(TOP_ROOT)/build/synth/coiba_jbr/coiba_jbr.v)
TOP_SDC     ?= $(patsubst $(CURDIR)/%,%,$(TOP_ROOT)/constraints/coiba_jbr/coiba_jbr.sdc)
TOP_GRADE   ?= $(patsubst $(CURDIR)/%,%,$(TOP_ROOT)/build/synth/grade/grade.sdc)
# The partition's early views by default. TOP_VIEWS=FOLDER takes its routed ones: give it a copy
# of build/flow_link/views, which the partition's flow rewrites while it runs.
TOP_VIEWS   ?= $(TOP_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base
# The partition's routed GDS, merged in place of its abstract
TOP_LINK_GDS ?= $(TOP_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.gds
# Detailed routing of the top takes most of its run time, so it gets eight threads.
TOP_CORES    = 8
TOP_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/coiba_jbr/base
# The routed top after its ECO stage, which every view and check reads
TOP_FINAL    = $(TOP_WORK)/results/ihp-sg13g2/coiba_jbr/eco
TOP_ORFS_ARGS = WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
                LINK_VIEWS=$(abspath $(TOP_VIEWS)) LINK_GDS=$(abspath $(TOP_LINK_GDS))
TOP_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk $(TOP_ORFS_ARGS)
TOP_ECO      = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/eco.mk FLOW_VARIANT=eco $(TOP_ORFS_ARGS)
TOP_FIX      = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/open_fix.mk FLOW_VARIANT=eco $(TOP_ORFS_ARGS)

TOP_SYNTH_INPUTS     = $(TOP_NETLIST) $(TOP_SDC) $(TOP_GRADE) $(wildcard $(TOP_ROOT)/constraints/coiba_jbr/*) \
                       $(addprefix $(TOP_VIEWS)/,jbr_link.lef jbr_link_slow.lib jbr_link_fast.lib)
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_FLOW)/,config.mk outline.py floorplan.tcl tracks.tcl macros.tcl \
                         corridor.tcl pdn.tcl fastroute.tcl) \
                       $(TOP_ROOT)/build/synth/grade/clock_ndr.tcl \
                       $(addprefix $(TOP_ROOT)/flow/jbr_link/,scan_replace.tcl strict_sdc.tcl)
TOP_PLACE_INPUTS     = $(addprefix $(TOP_FLOW)/,global_place.tcl scan_tail.tcl) \
                       $(addprefix $(TOP_ROOT)/flow/jbr_link/,scan_stitch.tcl place_checks.tcl)
TOP_CTS_INPUTS       = $(addprefix $(TOP_FLOW)/,cts.mk clock_rc.tcl clock_tree.tcl clock_balance.tcl)
TOP_ROUTE_INPUTS     = $(addprefix $(TOP_FLOW)/,route.mk global_route.tcl global_route_repair.tcl detail_route.tcl) \
                       $(addprefix $(TOP_ROOT)/flow/jbr_link/,parasitics.tcl diode.tcl)
TOP_FINISH_INPUTS    = $(addprefix $(TOP_FLOW)/,finish.mk gds_check.py net_names.tcl) $(TOP_LINK_GDS)
TOP_VIEWS_INPUTS     = $(TOP_FLOW)/views.tcl $(TOP_ROOT)/flow/jbr_link/extract.tcl
TOP_ECO_INPUTS       = $(addprefix $(TOP_FLOW)/,eco.mk detail_route.tcl short_eco.tcl short_fix.tcl antenna_eco.tcl \
                         antenna_parse.tcl fastroute.tcl) $(addprefix $(TOP_ROOT)/flow/jbr_link/,eco.mk eco.tcl extract.tcl clock_nets.tcl diode.tcl \
                         trunk_round.tcl)
TOP_FIX_INPUTS       = $(addprefix $(TOP_FLOW)/,open_fix.mk open_fix.tcl fastroute.tcl eco.mk) \
                       $(TOP_ROOT)/flow/jbr_link/extract.tcl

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
$(TOP_WORK)/synth.hash: top-hash-force $(TOP_NETLIST) $(TOP_SDC) $(TOP_GRADE) $(TOP_ROOT)/build/flow_link/abstract.done
	$(call top_hash,$@,$(TOP_SYNTH_INPUTS))

$(TOP_WORK)/floorplan.hash: top-hash-force
	$(call top_hash,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_WORK)/place.hash: top-hash-force
	$(call top_hash,$@,$(TOP_PLACE_INPUTS))

$(TOP_WORK)/cts.hash: top-hash-force
	$(call top_hash,$@,$(TOP_CTS_INPUTS))

$(TOP_WORK)/route.hash: top-hash-force
	$(call top_hash,$@,$(TOP_ROUTE_INPUTS))

$(TOP_WORK)/finish.hash: top-hash-force
	$(call top_hash,$@,$(TOP_FINISH_INPUTS))

$(TOP_WORK)/views.hash: top-hash-force
	$(call top_hash,$@,$(TOP_VIEWS_INPUTS))

$(TOP_WORK)/eco.hash: top-hash-force
	$(call top_hash,$@,$(TOP_ECO_INPUTS))

$(TOP_WORK)/fix.hash: top-hash-force
	$(call top_hash,$@,$(TOP_FIX_INPUTS))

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

# The merge must hold each partition's routed GDS, with its SRAMs.
TOP_GDS_CHECK = klayout -b -r $(TOP_FLOW)/gds_check.py -rd top=coiba_jbr -rd block=jbr_link \
                -rd block_lef=$(TOP_VIEWS)/jbr_link.lef -rd memory=RM_IHPSG13_2P_256x32_c2_bm_bist -rd memories=4 \
                -rd allow_empty='$(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk)'

$(TOP_WORK)/gds.done: $(TOP_WORK)/route.done $(TOP_WORK)/finish.hash
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	set -o pipefail; $(TOP_GDS_CHECK) -rd layout=$(TOP_RESULTS)/6_final.gds | tee $(TOP_WORK)/gds_check.log
	touch $@

# ECO on the routed top (eco.mk), written as the variant eco with its own final
# report and GDS, which the views and checks below read
$(TOP_WORK)/eco.done: $(TOP_WORK)/gds.done $(TOP_WORK)/eco.hash
	rm -rf $(addsuffix /ihp-sg13g2/coiba_jbr/eco,$(addprefix $(TOP_WORK)/,results logs reports objects))
	$(TOP_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/jbr_link/eco.tcl RUN_LOG_NAME_STEM=6_0_eco LINK_ECO_SOURCE=$(TOP_RESULTS)/6_final.odb
	# Nets that the ECO's route left in a violation, routed again in a session of their own
	$(TOP_ECO) run RUN_SCRIPT=$(TOP_FLOW)/short_fix.tcl RUN_LOG_NAME_STEM=6_0_short
	# Kept as the open-net and setup repair's input (fix.done), which rewrites 6_1_fill.odb
	cp $(TOP_FINAL)/6_1_fill.odb $(TOP_FINAL)/6_1_short.odb
	touch $@

# Open nets and setup on sign-off's extraction (open_fix.tcl), on the ECO's
# result, then the final report and GDS, which the views and checks below read
$(TOP_WORK)/fix.done: $(TOP_WORK)/eco.done $(TOP_WORK)/fix.hash
	$(TOP_FIX) run RUN_SCRIPT=$(TOP_FLOW)/open_fix.tcl RUN_LOG_NAME_STEM=6_0_open
	# The ECO's session wrote the functional mode's constraints; the final SDC stays the flow's.
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/6_final.sdc
	$(TOP_ECO) do-6_report
	$(TOP_ECO) do-gds
	set -o pipefail; $(TOP_GDS_CHECK) -rd layout=$(TOP_FINAL)/6_final.gds | tee $(TOP_WORK)/gds_check_eco.log
	touch $@

# Netlist, constraints and parasitics of the routed top, one corner a session
$(TOP_WORK)/views.done: $(TOP_WORK)/fix.done $(TOP_WORK)/views.hash
	rm -f $(addprefix $(TOP_WORK)/views/coiba_jbr,.v .sdc _slow.spef _fast.spef)
	$(TOP_ECO) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=6_views_slow CORNERS=slow
	$(TOP_ECO) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=6_views_fast CORNERS=fast
	cp $(TOP_FINAL)/6_final.v $(TOP_WORK)/views/coiba_jbr.v
	cp $(TOP_FINAL)/6_final.sdc $(TOP_WORK)/views/coiba_jbr.sdc
	touch $@

.PHONY: place-top cts-top grt-top route-top gds-top eco-top views-top
eco-top: $(TOP_WORK)/fix.done
place-top: $(TOP_WORK)/place_report.done
cts-top: $(TOP_WORK)/cts_report.done
grt-top: $(TOP_WORK)/grt.done
route-top: $(TOP_WORK)/route.done
gds-top: $(TOP_WORK)/gds.done
views-top: $(TOP_WORK)/views.done

# Checks of the routed top
# flat-timing (flow/reports.mk) and scan-shift-top (flow/checks.mk) read the
# top's views and final netlist, which these rules build first.
FLAT_TOP_NETLIST   ?= $(TOP_WORK)/views/coiba_jbr.v
FLAT_TOP_SPEF_slow ?= $(TOP_WORK)/views/coiba_jbr_slow.spef
FLAT_TOP_SPEF_fast ?= $(TOP_WORK)/views/coiba_jbr_fast.spef
flat-timing: $(TOP_WORK)/views.done
scan-shift-top: $(TOP_WORK)/fix.done

TOP_LINK_HANDOFF ?= $(TOP_ROOT)/build/flow_link/views
TOP_CHECKS        = $(TOP_WORK)/checks
TOP_CELLS_LIB     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
TOP_SRAM_LIB      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_LIBERTY_slow  = $(TOP_CELLS_LIB)_slow_1p08V_125C.lib $(TOP_SRAM_LIB)_slow_1p08V_125C.lib
TOP_LIBERTY_fast  = $(TOP_CELLS_LIB)_fast_1p32V_m40C.lib $(TOP_SRAM_LIB)_fast_1p32V_m55C.lib
TOP_CLOCK_SDC     = $(TOP_ROOT)/constraints/coiba_jbr/func.sdc $(abspath $(TOP_GRADE))

# $(call top_clock_report,CORNER,NETLISTS,TOP,INSTANCES,TOP SPEF,BLOCK SPEF,SDC,LOG)
define top_clock_report
( CLOCK_REPORT_CORNER=$1 CLOCK_REPORT_NETLISTS="$2" CLOCK_REPORT_TOP=$3 CLOCK_REPORT_INSTANCES="$4" \
  CLOCK_REPORT_TOP_SPEF=$5 CLOCK_REPORT_BLOCK_SPEF=$6 CLOCK_REPORT_SDC="$7" CLOCK_REPORT_LIBERTY="$(TOP_LIBERTY_$1)" \
  CLOCK_REPORT_SKEW_NS=0.7 CLOCK_REPORT_INSERTION_NS=5.1 \
  sta -no_init -no_splash -exit -threads 4 $(TOP_ROOT)/scripts/clock_tree_report.tcl > $8 2>&1; \
  status=$$?; grep -v "^Warning" $8; exit $$status )
endef

# link_clk skew and insertion delay over every register of the top and the partitions, flat
.PHONY: clock-report-top trunk-report-top checks-top-bad
# The SPEFs route wires through the antenna diodes, so the netlists here keep them
# (diode_netlist in flow/reports.mk) and are written from the final databases.
TOP_CLOCK_NETLISTS = $(TOP_CHECKS)/netlists/coiba_jbr.v $(TOP_CHECKS)/netlists/jbr_link.v
TOP_LINK_ODB      ?= $(TOP_ROOT)/build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.odb
clock-report-top: $(TOP_WORK)/views.done
	@mkdir -p $(TOP_CHECKS)
	@$(call diode_netlist,$(TOP_FINAL)/6_final.odb,$(TOP_CHECKS)/netlists/coiba_jbr.v)
	@$(call diode_netlist,$(TOP_LINK_ODB),$(TOP_CHECKS)/netlists/jbr_link.v)
	@status=0; \
	$(call top_clock_report,slow,$(TOP_CLOCK_NETLISTS),coiba_jbr,\
	  u_link0 u_link1 u_link2 u_link3,$(TOP_WORK)/views/coiba_jbr_slow.spef,$(TOP_LINK_HANDOFF)/jbr_link_slow.spef,\
	  $(TOP_CLOCK_SDC),$(TOP_CHECKS)/clock_slow.log) || status=1; \
	$(call top_clock_report,fast,$(TOP_CLOCK_NETLISTS),coiba_jbr,\
	  u_link0 u_link1 u_link2 u_link3,$(TOP_WORK)/views/coiba_jbr_fast.spef,$(TOP_LINK_HANDOFF)/jbr_link_fast.spef,\
	  $(TOP_CLOCK_SDC),$(TOP_CHECKS)/clock_fast.log) || status=1; \
	exit $$status

# Trunk rule on the top's own clock nets above the leaves (scripts/trunk_report.py)
trunk-report-top: $(TOP_WORK)/fix.done
	@mkdir -p $(TOP_CHECKS)
	@status=0; for clock in link_clk apb_clk; do \
	  openroad -exit -no_splash -no_init -threads 4 -python $(TOP_ROOT)/scripts/trunk_report.py \
	    --odb $(TOP_FINAL)/6_final.odb --clock $$clock --rule clock_trunk --layers Metal4 Metal5 --factor 2 \
	    --pin-access 2.0 2>&1 | grep -v "ORD-00" | tee $(TOP_CHECKS)/trunk_$$clock.log; \
	  [ $${PIPESTATUS[0]} = 0 ] || status=1; done; exit $$status

# Bad cases: a merge that left a partition empty, and a partition copy without parasitics
TOP_CASES = $(TOP_ROOT)/tests/cases
checks-top-bad:
	@mkdir -p $(TOP_CHECKS)/bad
	@if $(TOP_GDS_CHECK) -rd layout=$(TOP_CASES)/gds/abstract_only.def \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(abspath $(TOP_VIEWS))/jbr_link.lef" \
	  > $(TOP_CHECKS)/bad/gds.log 2>&1; then cat $(TOP_CHECKS)/bad/gds.log; echo "bad case passed: gds_check"; exit 1; fi
	@grep -F "GDS FAIL: 1 placed cells have no layout, for example ['jbr_link']" $(TOP_CHECKS)/bad/gds.log
	@if $(call top_clock_report,slow,$(TOP_CASES)/flat_timing/pair_top.v $(TOP_CASES)/flat_timing/pair_link.v,pair_top,\
	  u_link0 u_link1,$(TOP_CASES)/flat_timing/pair_top.spef,$(TOP_CASES)/flat_timing/pair_link_short.spef,\
	  $(TOP_CASES)/flat_timing/pair_top.sdc $(abspath $(TOP_GRADE)),$(TOP_CHECKS)/bad/clock.log) > /dev/null; then \
	  echo "bad case passed: clock_tree_report.tcl"; exit 1; fi
	@grep -F "CLOCK FAIL: 2 driven nets have no parasitics" $(TOP_CHECKS)/bad/clock.log
	@echo "checks-top-bad: each check failed on its bad case"

# Layout picture of the placed top, outside CI
.PHONY: images-top
images-top: $(TOP_WORK)/place.done
	LAYOUT_ODB=$(TOP_WORK)/results/ihp-sg13g2/coiba_jbr/base/3_place.odb LAYOUT_PNG=$(TOP_WORK)/coiba_jbr_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_ROOT)/flow/jbr_link/layout_image.tcl
	LAYOUT_ODB=$(TOP_WORK)/results/ihp-sg13g2/coiba_jbr/base/3_place.odb LAYOUT_PNG=$(TOP_WORK)/coiba_jbr_corridor.png \
	  LAYOUT_AREA="1560 1480 1800 2120" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_ROOT)/flow/jbr_link/layout_image.tcl

# Pictures of the routed top and of its clock corridor, outside CI
.PHONY: images-routed-top
images-routed-top: $(TOP_WORK)/fix.done
	LAYOUT_ODB=$(TOP_FINAL)/6_final.odb LAYOUT_PNG=$(TOP_WORK)/coiba_jbr_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_ROOT)/flow/jbr_link/layout_image.tcl
	LAYOUT_ODB=$(TOP_FINAL)/6_final.odb LAYOUT_PNG=$(TOP_WORK)/coiba_jbr_corridor_routed.png \
	  LAYOUT_AREA="1560 1480 1800 2120" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_ROOT)/flow/jbr_link/layout_image.tcl
