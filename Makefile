# Coiba-JBR build

SHELL := /bin/bash

# The installed flow and kit, which every level's build reads (README, Using the repository)
ifeq ($(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts, the one that holds platforms/ihp-sg13g2, for example /opt/orfs/flow)
endif
ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref),)
$(error PDK_ROOT must name the folder that holds the IHP SG13G2 kit as ihp-sg13g2, for example /opt/pdk)
endif

SYNTH_DIR := build/synth
GRADE_DIR := $(SYNTH_DIR)/grade

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LINK_FILES := $(call design_files,designs/jbr_link.json)
TOP_FILES := $(call design_files,design.json)
SYNTH_SCRIPTS := flow/synth/map.tcl flow/synth/abc_buffers.v flow/synth/cell_counts.py

.PHONY: synth-link synth-top sdc sdc-bad

# Automotive grade set-up
sdc: $(GRADE_DIR)/grade.sdc

$(GRADE_DIR)/grade.sdc $(GRADE_DIR)/clock_ndr.tcl: flow/grade/grade.tcl
	mkdir -p $(GRADE_DIR)
	GRADE_OUT=$(GRADE_DIR) openroad -exit -no_init -no_splash flow/grade/grade.tcl > $(GRADE_DIR)/grade.log 2>&1 \
		|| { tail -5 $(GRADE_DIR)/grade.log; exit 1; }
	test -s $(GRADE_DIR)/grade.sdc && test -s $(GRADE_DIR)/clock_ndr.tcl

# The grade script must stop on a kit that lacks a trunk layer.
sdc-bad:
	mkdir -p $(GRADE_DIR)/bad
	sed 's/Metal5/MetalX/g' $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef > $(GRADE_DIR)/bad/tech.lef
	! GRADE_TECH_LEF=$(GRADE_DIR)/bad/tech.lef GRADE_OUT=$(GRADE_DIR)/bad \
		openroad -exit -no_init -no_splash flow/grade/grade.tcl > $(GRADE_DIR)/bad/grade.log 2>&1
	grep -q "layer Metal5 is not in the technology LEF" $(GRADE_DIR)/bad/grade.log

# Synthesis
synth-link: $(SYNTH_DIR)/jbr_link/jbr_link.v
synth-top: $(SYNTH_DIR)/coiba_jbr/coiba_jbr.v

$(SYNTH_DIR)/jbr_link/jbr_link.v: $(LINK_FILES) flow/synth/jbr_link.tcl $(SYNTH_SCRIPTS)
	mkdir -p $(@D)
	SYNTH_TOP=jbr_link SYNTH_OUT=$(@D) SYNTH_FILES="$(LINK_FILES)" \
		yosys -q -l $(@D)/synth.log -c flow/synth/jbr_link.tcl
	python3 flow/synth/cell_counts.py jbr_link $(@D)/stat_buffered.json $(@D)/stat.json > $(@D)/counts.txt
	cat $(SYNTH_DIR)/*/counts.txt > $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/coiba_jbr/coiba_jbr.v: $(TOP_FILES) flow/synth/coiba_jbr.tcl $(SYNTH_SCRIPTS)
	mkdir -p $(@D)
	SYNTH_TOP=coiba_jbr SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_FILES)" \
		yosys -q -l $(@D)/synth.log -c flow/synth/coiba_jbr.tcl
	python3 flow/synth/cell_counts.py coiba_jbr $(@D)/stat_buffered.json $(@D)/stat.json > $(@D)/counts.txt
	cat $(SYNTH_DIR)/*/counts.txt > $(SYNTH_DIR)/counts.txt

# Flow stages of each level
-include flow/*.mk
include tests/unit/unit.mk
