SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Layout results can depend on the thread count, so runs that are compared use this one.
THREADS ?= 8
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
PLACE_FILES := flow/config.mk flow/scan_stitch.tcl flow/port_buffers.tcl flow/region_members.tcl
CTS_FILES := flow/config.mk flow/flow.sdc flow/sram_clock_detach.tcl flow/sram_clock_taps.tcl flow/clock_arrivals.tcl \
             tools/tools.mk
ROUTE_FILES := flow/config.mk flow/fastroute.tcl

.PHONY: all synth floorplan place timing picture cts route final gds route-reports final-picture FORCE
all: place timing picture gds route-reports final-picture

synth: $(BUILD)/synth/dre.v
floorplan: $(BUILD)/2_floorplan.def
place: $(BUILD)/3_place.def
timing: $(REPORTS)/place_timing.rpt
picture: $(BUILD)/3_place.png
cts: $(ORFS_RESULTS)/4_cts.odb
route: $(ORFS_RESULTS)/5_route.odb
final: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds
route-reports: $(REPORTS)/route_func.rpt $(REPORTS)/route_shift.rpt
final-picture: $(BUILD)/6_final.png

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

# CLOCK TREE
$(BUILD)/cts.sha: $(BUILD)/3_place.def FORCE
	@scripts/stamp.sh $@ $(ORFS_RESULTS)/3_place.odb $(CTS_FILES) $(CONSTRAINTS)

$(ORFS_RESULTS)/4_cts.odb: $(BUILD)/cts.sha
	$(ORFS) do-cts
	grep -h "FLW-094[03]\|CTS-0901" $(ORFS_WORK)/logs/ihp-sg13g2/dre/base/4_1_cts.log

# ROUTING
$(BUILD)/route.sha: $(ORFS_RESULTS)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $< $(ROUTE_FILES)

$(ORFS_RESULTS)/5_route.odb: $(BUILD)/route.sha
	$(ORFS) do-route
	grep -h -A10 "Final congestion report" $(ORFS_WORK)/logs/ihp-sg13g2/dre/base/5_1_grt.log | tail -3

# FINAL LAYOUT
# The final step writes the DEF, the netlist and the extracted parasitics, and the GDS is streamed from that DEF.
$(BUILD)/6_final.def: $(ORFS_RESULTS)/5_route.odb
	$(ORFS) do-finish
	cp $(ORFS_RESULTS)/6_final.def $@

$(BUILD)/6_final.gds: $(BUILD)/6_final.def
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# REPORTS
$(BUILD)/timing.sha: $(BUILD)/3_place.def FORCE
	@scripts/stamp.sh $@ $(ORFS_RESULTS)/3_place.odb $(CONSTRAINTS) flow/report_timing.tcl

$(REPORTS)/place_timing.rpt: $(BUILD)/timing.sha
	mkdir -p $(@D)
	LAYOUT_IN=$(ORFS_RESULTS)/3_place.odb REPORT_OUT=$@ $(PNR_COMMAND) flow/report_timing.tcl > $(BUILD)/timing.log
	sed -n 1,16p $@

# One report a mode, from the routed database and the flow's extracted parasitics, at three corners.
$(REPORTS)/route_%.rpt: $(BUILD)/6_final.def $(CONSTRAINTS) flow/route_report.tcl
	mkdir -p $(@D)
	LAYOUT_IN=$(ORFS_RESULTS)/6_final.odb SPEF_IN=$(ORFS_RESULTS)/6_final.spef MODE=$* REPORT_OUT=$@ \
	  $(PNR_COMMAND) flow/route_report.tcl > $(REPORTS)/route_$*.log 2>&1 || { tail -20 $(REPORTS)/route_$*.log; exit 1; }
	sed -n 1,5p $@

VIEWER_EXE ?= $(shell command -v openroad)
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	LAYOUT_IN=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_$*.log; exit 1; }

# CHECKS
.PHONY: check-floorplan check-floorplan-fault check-flow check-flow-fault check-skew check-skew-fault \
        check-hold-buffers check-hold-buffers-fault early signoff-quick signoff ci clean
check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(REPORTS)/outline.txt

# A floorplan with a known fault must be refused, or the check itself is broken.
check-floorplan-fault: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(REPORTS)/outline.txt \
	  --fault tests/cases/bad_floorplan.json

# The routed layout against the landing rules: constraints, macros, supplies, routing, and slack that
# signoff/pending does not list.
ROUTE_REPORTS := $(REPORTS)/route_func.rpt $(REPORTS)/route_shift.rpt
check-flow: $(ROUTE_REPORTS)
	python3 scripts/check_flow.py --reports $(ROUTE_REPORTS) --logs $(ROUTE_REPORTS:.rpt=.log) \
	  --drc $(ORFS_REPORTS)/5_route_drc.rpt

check-flow-fault: $(ROUTE_REPORTS)
	mkdir -p $(BUILD)/fault
	awk '$$1 == "unrouted_nets" {$$2 = 3} $$1 == "setup" && !planted {$$5 = -0.250; planted = 1} {print}' \
	  $(REPORTS)/route_func.rpt > $(BUILD)/fault/route_func.rpt
	echo "[WARNING STA-0366] port 'traj_spare' not found." > $(BUILD)/fault/route_func.log
	echo "violation type: Short" > $(BUILD)/fault/5_route_drc.rpt
	if python3 scripts/check_flow.py --reports $(BUILD)/fault/route_func.rpt --logs $(BUILD)/fault/route_func.log \
	    --drc $(BUILD)/fault/5_route_drc.rpt; then echo "planted faults passed"; exit 1; fi

# Routed clock arrivals against the skew schedule, at the slow, typical and fast corners.
SKEW_CHECK = LAYOUT_IN=$(BUILD)/6_final.def SPEF_IN=$(ORFS_RESULTS)/6_final.spef $(PNR_COMMAND) scripts/skew_report.tcl
check-skew: $(BUILD)/6_final.def
	mkdir -p $(REPORTS)
	SKEW_SCHEDULE=doc/skew_schedule.rst REPORT_OUT=$(REPORTS)/skew.rpt $(SKEW_CHECK) > $(REPORTS)/skew.log 2>&1 \
	  || { cat $(REPORTS)/skew.rpt; exit 1; }
	grep -v "PASS$$" $(REPORTS)/skew.rpt

check-skew-fault: $(BUILD)/6_final.def
	mkdir -p $(BUILD)/fault
	sed '0,/B_CLK, clk_smp,/s/\(B_CLK, clk_smp, [^,]*, \)[0-9.]*/\11.60/' doc/skew_schedule.rst > $(BUILD)/fault/skew_schedule.rst
	if SKEW_SCHEDULE=$(BUILD)/fault/skew_schedule.rst REPORT_OUT=$(BUILD)/fault/skew.rpt $(SKEW_CHECK) \
	    > $(BUILD)/fault/skew.log 2>&1; then echo "planted fault passed"; exit 1; fi
	grep FAIL $(BUILD)/fault/skew.rpt

# Hold cells against their budget of standard-cell area.
check-hold-buffers: $(BUILD)/6_final.def
	python3 scripts/hold_buffers.py --def $< --report $(REPORTS)/hold_buffers.rpt

check-hold-buffers-fault: $(BUILD)/6_final.def
	mkdir -p $(BUILD)/fault
	sed -E 's/^( *)- rebuffer([0-9]+) /\1- hold9\2 /' $< > $(BUILD)/fault/hold_buffers.def
	if python3 scripts/hold_buffers.py --def $(BUILD)/fault/hold_buffers.def; then echo "planted fault passed"; exit 1; fi

early: $(BUILD)/3_place.def
	signoff run signoff/dre.toml --early $<

signoff-quick:
	signoff run signoff/dre.toml --only lock,design,bench,coverage,mutants

# NETLIST CHECKS
# Equivalence, the chain flush and the four-state run take the routed layout.
VERIFY_LAYOUT = $(BUILD)/6_final.def
include tools/verify.mk

# The whole sign-off takes about an hour and up to 30 GB, so it stays out of CI. The own checks run first.
OWN_CHECKS := check-floorplan check-floorplan-fault check-flow check-flow-fault check-skew check-skew-fault \
              check-hold-buffers check-hold-buffers-fault netlist-checks
signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.def $(OWN_CHECKS)
	signoff run signoff/dre.toml

ci: signoff-quick place timing picture check-floorplan check-floorplan-fault early gds route-reports final-picture \
    check-flow check-flow-fault check-skew check-skew-fault check-hold-buffers check-hold-buffers-fault \
    netlist-checks

# The README's picture is the routed layout's, reduced.
doc/layout.png: $(BUILD)/6_final.png
	magick $< -resize 900x -colors 64 -strip $@

clean:
	rm -rf $(BUILD)
