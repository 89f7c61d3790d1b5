SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

THREADS ?= 4
BUILD ?= build/dre
REPORTS := $(BUILD)/reports

include tools/tools.mk

# SOURCES
# The file list comes from design.json, in its order.
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# FLOW
# Each stage runs when the content of its inputs changes. A stamp file holds their digest and is rewritten
# only then.
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/dre/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/dre/base
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
       SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/dre.v) $(ORFS_TOOL_VARS)
FLOOR_FILES := flow/config.mk flow/flow.sdc flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
               flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl
PLACE_FILES := flow/config.mk flow/scan_stitch.tcl flow/region_members.tcl

.PHONY: all synth floorplan place timing picture FORCE
all: place timing picture

synth: $(BUILD)/synth/dre.v
floorplan: $(BUILD)/2_floorplan.def
place: $(BUILD)/3_place.def
timing: $(REPORTS)/place_timing.rpt
picture: $(BUILD)/3_place.png

FORCE:

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_TOOL_FILES) =$(SYNTH_EFFORT)

$(BUILD)/synth/dre.v: $(BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	DESIGN_TOP=dre SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(@D) \
	  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|Kept" $(@D)/synth.log || true

# FLOORPLAN
$(BUILD)/floorplan.sha: $(BUILD)/synth/dre.v FORCE
	@scripts/stamp.sh $@ $< $(FLOOR_FILES) $(CONSTRAINTS) =$(BAND_ROWS)

$(BUILD)/2_floorplan.def: $(BUILD)/floorplan.sha
	rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS)
	$(ORFS) do-yosys do-1_synth do-floorplan
	LAYOUT_IN=$(ORFS_RESULTS)/2_floorplan.odb LAYOUT_OUT=$@ $(PNR_COMMAND) flow/export_def.tcl > $(BUILD)/export_floorplan.log
	mkdir -p $(REPORTS)
	cp $(ORFS_REPORTS)/outline.txt $(REPORTS)/outline.txt

# PLACEMENT
$(BUILD)/place.sha: $(BUILD)/2_floorplan.def FORCE
	@scripts/stamp.sh $@ $(ORFS_RESULTS)/2_floorplan.odb $< $(PLACE_FILES)

$(BUILD)/3_place.def: $(BUILD)/place.sha
	$(ORFS) do-place
	LAYOUT_IN=$(ORFS_RESULTS)/3_place.odb LAYOUT_OUT=$@ $(PNR_COMMAND) flow/export_def.tcl > $(BUILD)/export_place.log
	cp $(ORFS_REPORTS)/scan_chains.txt $(REPORTS)/scan_chains.txt

# REPORTS
$(BUILD)/timing.sha: $(BUILD)/3_place.def FORCE
	@scripts/stamp.sh $@ $(ORFS_RESULTS)/3_place.odb $(CONSTRAINTS) flow/report_timing.tcl

$(REPORTS)/place_timing.rpt: $(BUILD)/timing.sha
	mkdir -p $(@D)
	LAYOUT_IN=$(ORFS_RESULTS)/3_place.odb REPORT_OUT=$@ $(PNR_COMMAND) flow/report_timing.tcl > $(BUILD)/timing.log
	sed -n 1,16p $@

VIEWER_EXE ?= $(shell command -v openroad)
$(BUILD)/3_place.png: $(BUILD)/3_place.def flow/picture.tcl
	LAYOUT_IN=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }

# CHECKS
.PHONY: check-floorplan check-floorplan-fault early signoff-quick ci clean
check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(REPORTS)/outline.txt

# A floorplan with a known fault must be refused, or the check itself is broken.
check-floorplan-fault: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(REPORTS)/outline.txt \
	  --fault tests/cases/bad_floorplan.json

early: $(BUILD)/3_place.def
	signoff run signoff/dre.toml --early $<

signoff-quick:
	signoff run signoff/dre.toml --only lock,design,bench

ci: signoff-quick place timing picture check-floorplan check-floorplan-fault early

clean:
	rm -rf $(BUILD)
