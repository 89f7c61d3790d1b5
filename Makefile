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
HANDOFF_DIR ?= $(BUILD)/handoff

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
               flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/spare_cells.tcl views/dre.lef
PLACE_FILES := flow/config.mk flow/scan_stitch.tcl flow/spare_clocks.tcl flow/port_buffers.tcl flow/region_members.tcl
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

# The stock flow's results are removed, so the later stages' stamps go too, even where the new floorplan equals
# the old one.
$(BUILD)/2_floorplan.def: $(BUILD)/floorplan.sha
	rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS)
	rm -f $(BUILD)/place.sha $(BUILD)/cts.sha $(BUILD)/route.sha $(BUILD)/timing.sha
	$(ORFS) do-yosys do-1_synth do-floorplan
	LAYOUT_IN=$(ORFS_RESULTS)/2_floorplan.odb LAYOUT_OUT=$@ $(PNR_COMMAND) flow/export_def.tcl > $(BUILD)/export_floorplan.log
	mkdir -p $(REPORTS)
	cp $(ORFS_REPORTS)/outline.txt $(ORFS_REPORTS)/spare_cells.txt $(REPORTS)/

# PLACEMENT
$(BUILD)/place.sha: $(BUILD)/2_floorplan.def FORCE
	@scripts/stamp.sh $@ $(ORFS_RESULTS)/2_floorplan.odb $< $(PLACE_FILES)

$(BUILD)/3_place.def: $(BUILD)/place.sha
	$(ORFS) do-place
	LAYOUT_IN=$(ORFS_RESULTS)/3_place.odb LAYOUT_OUT=$@ $(PNR_COMMAND) flow/export_def.tcl > $(BUILD)/export_place.log
	cp $(ORFS_REPORTS)/scan_chains.txt $(ORFS_REPORTS)/spare_clocks.txt $(REPORTS)/

# Reports written beside a stage's layout.
$(REPORTS)/outline.txt $(REPORTS)/spare_cells.txt: $(BUILD)/2_floorplan.def ;
$(REPORTS)/scan_chains.txt $(REPORTS)/spare_clocks.txt: $(BUILD)/3_place.def ;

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
        check-hold-buffers check-hold-buffers-fault check-model check-model-fault early signoff-quick signoff ci clean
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

# SKEW AT THE SIGN-OFF CORNERS
# The same leads with the hand-off parasitics: slow with maximum RC, typical, and fast with minimum RC. Each
# corner is timed in a session of its own, as sign-off times it, and every corner runs before the check fails.
SKEW_SPEF_slow ?= $(HANDOFF_DIR)/spef/slow_1p08V_125C.spef
SKEW_SPEF_typ ?= $(HANDOFF_DIR)/spef/typ_1p20V_25C.spef
SKEW_SPEF_fast ?= $(HANDOFF_DIR)/spef/fast_1p32V_m40C.spef
SKEW_CORNER_DIR ?= $(REPORTS)/skew_corners
skew_at_corners = mkdir -p $(2); failed=; \
  for run in "slow $(SKEW_SPEF_slow)" "typ $(SKEW_SPEF_typ)" "fast $(SKEW_SPEF_fast)"; do \
    set -- $$run; \
    SKEW_CORNERS=$$1 SPEF_IN=$$2 SKEW_SCHEDULE=$(1) REPORT_OUT=$(2)/skew_$$1.rpt LAYOUT_IN=$(BUILD)/6_final.def \
      $(PNR_COMMAND) scripts/skew_report.tcl > $(2)/skew_$$1.log 2>&1 \
      || { failed="$$failed $$1"; tail -3 $(2)/skew_$$1.log; }; \
    grep -v "PASS$$" $(2)/skew_$$1.rpt || true; \
  done; \
  [ -z "$$failed" ] || { echo "skew check failed at:$$failed"; false; }

.PHONY: check-skew-corners check-skew-corners-fault
check-skew-corners: $(BUILD)/6_final.def $(SKEW_SPEF_slow) $(SKEW_SPEF_typ) $(SKEW_SPEF_fast)
	$(call skew_at_corners,doc/skew_schedule.rst,$(SKEW_CORNER_DIR))

# The first A_CLK target at the fast corner moves from 0.40 to 1.00 ns, so only the fast session can see it.
check-skew-corners-fault: $(BUILD)/6_final.def $(SKEW_SPEF_slow) $(SKEW_SPEF_typ) $(SKEW_SPEF_fast)
	mkdir -p $(SKEW_CORNER_DIR)/fault
	sed '0,/A_CLK, clk_mem,/s/\(A_CLK, clk_mem, [^,]*, [0-9.]*, [0-9.]*, \)[0-9.]*/\11.00/' doc/skew_schedule.rst \
	  > $(SKEW_CORNER_DIR)/fault/skew_schedule.rst
	if ( $(call skew_at_corners,$(SKEW_CORNER_DIR)/fault/skew_schedule.rst,$(SKEW_CORNER_DIR)/fault) ); then \
	  echo "planted fault passed"; exit 1; fi
	grep -q "^misses 1$$" $(SKEW_CORNER_DIR)/fault/skew_fast.rpt

# Hold cells against their budget of standard-cell area.
check-hold-buffers: $(BUILD)/6_final.def
	python3 scripts/hold_buffers.py --def $< --report $(REPORTS)/hold_buffers.rpt

check-hold-buffers-fault: $(BUILD)/6_final.def
	mkdir -p $(BUILD)/fault
	sed -E 's/^( *)- rebuffer([0-9]+) /\1- hold9\2 /' $< > $(BUILD)/fault/hold_buffers.def
	if python3 scripts/hold_buffers.py --def $(BUILD)/fault/hold_buffers.def; then echo "planted fault passed"; exit 1; fi

# The model's self-checks, and each grade's committed vectors against a fresh run of their generator at the
# grade's clk_smp period.
MODEL_CASES := $(BUILD)/cases
MODEL_GRADES := tests/cases:7.820 tests/cases_g140:6.982
compare_cases = for file in $(1)/*.hex; do cmp $$file $(2)/$$(basename $$file) || exit 1; done

check-model:
	python3 model/test_model.py
	rm -rf $(MODEL_CASES)
	for grade in $(MODEL_GRADES); do \
	  folder=$${grade%%:*}; period=$${grade##*:}; made=$(MODEL_CASES)/$$(basename $$folder); \
	  mkdir -p $$made; \
	  python3 tests/gen_cases.py --smp $$period --out $$made > $$made.log || { tail -20 $$made.log; exit 1; }; \
	  [[ $$(ls $$made | wc -l) == $$(ls $$folder/*.hex | wc -l) ]] || { echo "$$folder holds other vectors"; exit 1; }; \
	  $(call compare_cases,$$made,$$folder); \
	done

check-model-fault: check-model
	rm -rf $(BUILD)/fault/cases
	mkdir -p $(BUILD)/fault/cases
	cp tests/cases/*.hex $(BUILD)/fault/cases/
	sed -i '2s/^./f/' $(BUILD)/fault/cases/wraps_golden.hex
	if ( $(call compare_cases,$(MODEL_CASES)/cases,$(BUILD)/fault/cases) ); then echo "planted fault passed"; exit 1; fi

early: $(BUILD)/3_place.def
	status=0; for config in $(SIGNOFF_CONFIGS); do signoff run $$config --early $< || status=1; done; exit $$status

# One folder a configuration, since a run empties its own.
signoff-quick:
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config --only lock,design,bench,coverage,mutants --out build/signoff/quick-$$(basename $$config .toml) \
	    || status=1; done; exit $$status

# NETLIST CHECKS
# Equivalence, the chain flush and the four-state run take the routed layout.
VERIFY_LAYOUT = $(BUILD)/6_final.def
include tools/verify.mk

# BENCH GRADE CHECK
include tools/bench.mk

# RTL PROOF
# The tree's RTL against release 2.1's, which is revision B's with ECO 2's patch.
include tools/rtl_proof.mk

# A whole sign-off run took about 2 h 20 min and up to 40 GB of memory in run 19, so it stays out of CI and
# runs alone. The own checks run first, and the hand-off views are built before it, since sign-off compares
# the committed ones with them. Each speed grade is signed off on the same layout by its own configuration.
# The two runs do not fit in memory side by side, so the second starts when the first ends, whatever the first
# gives.
OWN_CHECKS := check-model check-model-fault check-bench-grade-fault check-floorplan check-floorplan-fault check-flow check-flow-fault check-skew check-skew-fault \
              check-skew-corners check-skew-corners-fault check-hold-buffers check-hold-buffers-fault \
              check-handoff-sdc check-handoff-sdc-fault check-abstract check-abstract-fault check-views check-views-fault \
              check-trial check-trial-fault check-spares check-spares-fault check-fingerprint-fault \
              netlist-checks rtl-proof rtl-proof-fault
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS := signoff/dre.toml signoff/dre_g140.toml
signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.def handoff $(OWN_CHECKS)
	status=0; for config in $(SIGNOFF_CONFIGS); do signoff run $$config $(SIGNOFF_ARGS) || status=1; done; exit $$status

ci: signoff-quick check-model check-model-fault check-bench-grade-fault place timing picture check-floorplan check-floorplan-fault early gds route-reports final-picture \
    check-flow check-flow-fault check-skew check-skew-fault check-hold-buffers check-hold-buffers-fault \
    handoff-dre check-skew-corners check-skew-corners-fault check-handoff-sdc check-handoff-sdc-fault \
    check-abstract check-abstract-fault check-views check-views-fault check-trial check-trial-fault \
    check-spares check-spares-fault check-fingerprint-fault netlist-checks

# The README's picture is the routed layout's, reduced.
doc/layout.png: $(BUILD)/6_final.png
	magick $< -resize 900x -colors 64 -strip $@

# The spare groups over the placed cells, and the group nearest the centre with its tie nets.
doc/spares.png: $(BUILD)/6_final.def flow/spare_picture.tcl
	LAYOUT_IN=$< GRID_IMAGE_OUT=$(abspath $(BUILD))/spares.png GROUP_IMAGE_OUT=$(abspath $(BUILD))/spare_group.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -gui -no_init -no_splash -exit flow/spare_picture.tcl \
	  > $(BUILD)/picture_spares.log 2>&1 || { tail -20 $(BUILD)/picture_spares.log; exit 1; }
	magick $(BUILD)/spares.png -resize 900x -colors 64 -strip $@
	magick $(BUILD)/spare_group.png -resize 1200x -strip doc/spare_group.png

clean:
	rm -rf $(BUILD)

# HAND-OFF
# Views of the signed-off layout for the chip, built from the routed database.
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
FINAL_ODB := $(ORFS_RESULTS)/6_final.odb
FINAL_DEF := $(BUILD)/6_final.def
FINAL_GDS := $(BUILD)/6_final.gds
VIEW_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
LIBERTY_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $(SRAM_DIR)/lib/$(VIEW_SRAM)_slow_1p08V_125C.lib
LIBERTY_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(VIEW_SRAM)_typ_1p20V_25C.lib
LIBERTY_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                           $(SRAM_DIR)/lib/$(VIEW_SRAM)_fast_1p32V_m55C.lib
corner_liberty = $(foreach corner,$(1),$(corner) {$(LIBERTY_$(corner))})

# The kit's extraction rules are nominal only. Maximum and minimum RC take every capacitance times these factors,
# about the spread of the kit's maximum and minimum decks, and keep the nominal resistance.
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
RC_FACTORS := slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88

HANDOFF_LAYOUT := $(HANDOFF_DIR)/layout/dre.odb $(HANDOFF_DIR)/layout/dre.def $(HANDOFF_DIR)/layout/dre.gds
HANDOFF_LEF := $(HANDOFF_DIR)/lef/dre.lef
HANDOFF_NETLISTS := $(HANDOFF_DIR)/netlist/dre.v $(HANDOFF_DIR)/netlist/dre.pg.v
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/%.spef)
HANDOFF_LIB := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/dre_$(mode)_%.lib))
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc/dre_%.sdc)

.PHONY: handoff handoff-dre handoff-spef handoff-lib handoff-sdc views check-handoff-sdc check-handoff-sdc-fault \
        check-views check-views-fault
handoff: handoff-dre
handoff-dre: $(HANDOFF_LAYOUT) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC)
handoff-spef: $(HANDOFF_SPEF)
handoff-lib: $(HANDOFF_LIB)
handoff-sdc: $(HANDOFF_SDC)

# Stamps of pattern rules are kept, so that make goes by their content.
.PRECIOUS: $(HANDOFF_DIR)/lib/%.sha $(HANDOFF_DIR)/sdc/%.sha

$(HANDOFF_DIR)/layout.sha: $(BUILD)/6_final.def $(BUILD)/6_final.gds FORCE
	@for file in $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS); do \
	  [[ -f $$file ]] || { echo "$$file is missing: build the layout with make gds"; exit 1; }; done
	@scripts/stamp.sh $@ $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS)

$(HANDOFF_DIR)/layout/dre.%: $(HANDOFF_DIR)/layout.sha
	mkdir -p $(@D)
	cp $(filter %.$*,$(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS)) $@

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/abstract.sha: $(HANDOFF_DIR)/layout.sha FORCE
	@scripts/stamp.sh $@ $< flow/handoff/abstract.tcl flow/handoff/generated.tcl

$(HANDOFF_LEF) $(HANDOFF_NETLISTS) &: $(HANDOFF_DIR)/abstract.sha
	mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist
	LAYOUT_IN=$(FINAL_ODB) LEF_OUT=$(HANDOFF_LEF) NETLIST_OUT=$(HANDOFF_DIR)/netlist/dre.v \
	  PG_NETLIST_OUT=$(HANDOFF_DIR)/netlist/dre.pg.v $(PNR_COMMAND) flow/handoff/abstract.tcl \
	  > $(HANDOFF_DIR)/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	grep "^abstract " $(HANDOFF_DIR)/abstract.log

# The abstract as release 1.0 wrote it, with every pin and strap under obstructions that cover the outline.
$(HANDOFF_DIR)/fault/dre_covered.lef: $(HANDOFF_DIR)/abstract.sha
	mkdir -p $(@D)
	ABSTRACT_COVERED=1 LAYOUT_IN=$(FINAL_ODB) LEF_OUT=$@ $(PNR_COMMAND) flow/handoff/abstract.tcl \
	  > $(@D)/dre_covered.log 2>&1 || { tail -20 $(@D)/dre_covered.log; exit 1; }

# ABSTRACT CHECK
# The abstract against the routed GDS, layer by layer. Metal that a chip wire legal against the abstract could
# reach must belong to a pin of the abstract.
ABSTRACT_CHECK = python3 scripts/check_abstract.py --gds $(FINAL_GDS) --layer-map $(PLATFORM_DIR)/sg13g2.map \
                 --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: check-abstract check-abstract-fault
check-abstract: $(HANDOFF_LEF) $(HANDOFF_DIR)/layout.sha scripts/check_abstract.py
	mkdir -p $(HANDOFF_REPORTS)
	$(ABSTRACT_CHECK) --lef $(HANDOFF_LEF) > $(HANDOFF_REPORTS)/abstract_check.txt 2>&1 \
	  || { tail -20 $(HANDOFF_REPORTS)/abstract_check.txt; exit 1; }
	cat $(HANDOFF_REPORTS)/abstract_check.txt

# A hole over a routed wire of a net without a pin must be refused, and the wire named.
check-abstract-fault: $(HANDOFF_LEF) $(HANDOFF_DIR)/layout.sha scripts/check_abstract.py scripts/plant_fault.py
	mkdir -p $(HANDOFF_DIR)/fault
	python3 scripts/plant_fault.py abstract $(HANDOFF_LEF) $(HANDOFF_DIR)/fault/dre_exposed.lef --def $(FINAL_DEF) \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef | tee $(HANDOFF_DIR)/fault/dre_exposed.txt
	if $(ABSTRACT_CHECK) --lef $(HANDOFF_DIR)/fault/dre_exposed.lef > $(HANDOFF_DIR)/fault/abstract_check.txt 2>&1; \
	  then echo "planted fault passed"; exit 1; fi
	hole=$$(sed -n 's/^hole on \(.* at [0-9. ]*[0-9]\) over .*/\1/p' $(HANDOFF_DIR)/fault/dre_exposed.txt); \
	  [[ -n $$hole ]] && grep -F "FAIL $$hole " $(HANDOFF_DIR)/fault/abstract_check.txt

# PARASITICS
# One extraction with the kit's rules, written once for each corner that sign-off times.
$(HANDOFF_DIR)/spef.sha: $(HANDOFF_DIR)/layout.sha FORCE
	@scripts/stamp.sh $@ $< flow/handoff/extract.tcl $(RC_RULES) $(PLATFORM_DIR)/lef/sg13g2_tech.lef "=$(RC_FACTORS)"

$(HANDOFF_SPEF) &: $(HANDOFF_DIR)/spef.sha
	mkdir -p $(HANDOFF_DIR)/spef
	LAYOUT_IN=$(FINAL_ODB) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef RC_RULES=$(RC_RULES) \
	  SPEF_CORNERS="$(RC_FACTORS)" SPEF_DIR=$(HANDOFF_DIR)/spef $(PNR_COMMAND) flow/handoff/extract.tcl \
	  > $(HANDOFF_DIR)/spef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/spef.log; exit 1; }

# TIMING MODELS
# One session for each mode and corner, from the mode's constraints without their driving cells. A model's stem
# is MODE_CORNER, and the report beside it gives the input slews and the clocks' insertion delays of its session.
MODEL_FILES := flow/handoff/timing_model.tcl flow/handoff/generated.tcl flow/handoff/arrivals.tcl \
               flow/clock_arrivals.tcl constraints/common.sdc
model_mode = $(firstword $(subst _, ,$(1)))
model_corner = $(patsubst $(call model_mode,$(1))_%,%,$(1))

$(HANDOFF_DIR)/lib/%.sha: $(HANDOFF_DIR)/spef.sha FORCE
	@scripts/stamp.sh $@ $(HANDOFF_DIR)/layout.sha $< $(MODEL_FILES) constraints/$(call model_mode,$*).sdc \
	  $(LIBERTY_$(call model_corner,$*)) =$(call model_mode,$*)

$(HANDOFF_DIR)/lib/dre_%.lib: $(HANDOFF_DIR)/lib/%.sha $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_REPORTS)
	CORNER=$(call model_corner,$*) CORNER_LIBERTY="$(call corner_liberty,$(call model_corner,$*))" \
	  SDC_IN=constraints/$(call model_mode,$*).sdc LAYOUT_IN=$(FINAL_ODB) \
	  SPEF_IN=$(HANDOFF_DIR)/spef/$(call model_corner,$*).spef LIBERTY_OUT=$@ REPORT_OUT=$(HANDOFF_REPORTS)/view_$*.rpt \
	  $(PNR_COMMAND) flow/handoff/timing_model.tcl > $(HANDOFF_REPORTS)/view_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_REPORTS)/view_$*.log; exit 1; }
	cat $(HANDOFF_REPORTS)/view_$*.rpt

# The report is written with its model.
$(HANDOFF_REPORTS)/view_%.rpt: $(HANDOFF_DIR)/lib/dre_%.lib ;

# MODE CONSTRAINTS
# Each mode's SDC written out with plain values and objects, read with every corner loaded.
$(HANDOFF_DIR)/sdc/%.sha: $(HANDOFF_DIR)/spef.sha FORCE
	@scripts/stamp.sh $@ $(HANDOFF_DIR)/layout.sha $< flow/handoff/write_sdc.tcl flow/handoff/generated.tcl \
	  constraints/$*.sdc constraints/common.sdc $(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_$(corner)))

$(HANDOFF_DIR)/sdc/dre_%.sdc: $(HANDOFF_DIR)/sdc/%.sha $(HANDOFF_SPEF)
	CORNER_LIBERTY="$(call corner_liberty,$(HANDOFF_CORNERS))" MODE=$* LAYOUT_IN=$(FINAL_ODB) \
	  SPEF_DIR=$(HANDOFF_DIR)/spef SDC_OUT=$@ $(PNR_COMMAND) flow/handoff/write_sdc.tcl \
	  > $(HANDOFF_DIR)/sdc/$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc/$*.log; exit 1; }
	if grep -n "^\s*source\b" $@; then echo "$@ sources another file"; exit 1; fi

# Committed views, which sign-off compares with those just built.
views: $(HANDOFF_LEF) $(HANDOFF_LIB)
	mkdir -p views
	cp $(HANDOFF_LEF) $(HANDOFF_LIB) views/

# HAND-OFF CHECKS
# A hand-off SDC must read without a message in a fresh session, source nothing, and time every check, corner and
# path group as its mode's own SDC does.
SDC_TIMING = CORNER_LIBERTY="$(call corner_liberty,$(HANDOFF_CORNERS))" LAYOUT_IN=$(FINAL_ODB) \
             SPEF_DIR=$(HANDOFF_DIR)/spef $(PNR_COMMAND) flow/handoff/sdc_timing.tcl
define check_handoff_sdc
! grep -n "^\s*source\b" $(1)
SDC_IN=$(1) REPORT_OUT=$(2).rpt $(SDC_TIMING) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
! sed -n '/^CONSTRAINTS /,/^CONSTRAINTS READ/p' $(2).log | grep -i "warning\|error"
diff $(HANDOFF_REPORTS)/sdc_$(3).rpt $(2).rpt
endef

$(HANDOFF_REPORTS)/sdc_%.rpt: $(HANDOFF_DIR)/sdc/dre_%.sdc flow/handoff/sdc_timing.tcl
	mkdir -p $(@D)
	SDC_IN=constraints/$*.sdc REPORT_OUT=$@ $(SDC_TIMING) > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }

check-handoff-sdc: $(HANDOFF_MODES:%=$(HANDOFF_REPORTS)/sdc_%.rpt)
	$(call check_handoff_sdc,$(HANDOFF_DIR)/sdc/dre_func.sdc,$(HANDOFF_REPORTS)/sdc_func_handoff,func)
	$(call check_handoff_sdc,$(HANDOFF_DIR)/sdc/dre_shift.sdc,$(HANDOFF_REPORTS)/sdc_shift_handoff,shift)

# Each planted fault must be refused: a sourced file, and one trajectory input given 1 ns less inside the block.
check-handoff-sdc-fault: $(HANDOFF_REPORTS)/sdc_func.rpt
	mkdir -p $(HANDOFF_DIR)/fault
	{ echo "source constraints/common.sdc"; cat $(HANDOFF_DIR)/sdc/dre_func.sdc; } \
	  > $(HANDOFF_DIR)/fault/sourced.sdc
	if $(MAKE) --no-print-directory check-handoff-sdc-one SDC_FAULT=sourced; then \
	  echo "planted source passed"; exit 1; fi
	sed '/-max .*traj_data\[0\]/s/set_input_delay 3\.900000/set_input_delay 4.900000/' $(HANDOFF_DIR)/sdc/dre_func.sdc \
	  > $(HANDOFF_DIR)/fault/budget.sdc
	if $(MAKE) --no-print-directory check-handoff-sdc-one SDC_FAULT=budget; then \
	  echo "planted budget passed"; exit 1; fi

.PHONY: check-handoff-sdc-one
check-handoff-sdc-one:
	$(call check_handoff_sdc,$(HANDOFF_DIR)/fault/$(SDC_FAULT).sdc,$(HANDOFF_DIR)/fault/sdc_$(SDC_FAULT),func)

# Each interface's worst setup and hold slack through the Liberty model, in a top that holds the block as one
# cell, against the flat timing of the routed layout, in both modes at the slow and fast corners. Reports are
# named by MODE_CORNER, as the models are.
# The model lumps each pin's wire into its capacitance, which the chip's driver then sees whole, where the flat
# timing lets the wire's resistance shield part of it. That costs up to 35 ps on the long pass-through inputs.
VIEW_CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(VIEW_CHECK_CORNERS:%=$(mode)_%))
VIEW_TOLERANCE ?= 0.050
$(HANDOFF_REPORTS)/flat_%.rpt: $(HANDOFF_SPEF) $(HANDOFF_DIR)/layout.sha $(CONSTRAINTS) flow/handoff/flat_ports.tcl \
                               flow/handoff/interfaces.tcl flow/handoff/arrivals.tcl flow/clock_arrivals.tcl
	mkdir -p $(@D)
	CORNER=$(call model_corner,$*) MODE=$(call model_mode,$*) \
	  CORNER_LIBERTY="$(call corner_liberty,$(call model_corner,$*))" LAYOUT_IN=$(FINAL_ODB) \
	  SPEF_IN=$(HANDOFF_DIR)/spef/$(call model_corner,$*).spef REPORT_OUT=$@ $(PNR_COMMAND) flow/handoff/flat_ports.tcl \
	  > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }

VIEW_MODEL_FILES := $(HANDOFF_DIR)/netlist/dre.v $(CONSTRAINTS) flow/handoff/model_ports.tcl \
                    flow/handoff/interfaces.tcl flow/handoff/arrivals.tcl
$(HANDOFF_REPORTS)/model_%.rpt: $(HANDOFF_DIR)/lib/dre_%.lib $(VIEW_MODEL_FILES)
	CORNER=$(call model_corner,$*) MODE=$(call model_mode,$*) \
	  CORNER_LIBERTY="$(call corner_liberty,$(call model_corner,$*))" MODEL_IN=$< \
	  VIEW_REPORT=$(HANDOFF_REPORTS)/view_$*.rpt NETLIST_IN=$(HANDOFF_DIR)/netlist/dre.v REPORT_OUT=$@ \
	  $(PNR_COMMAND) flow/handoff/model_ports.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }

VIEW_REPORTS := $(foreach view,$(VIEW_CHECKS),$(HANDOFF_REPORTS)/flat_$(view).rpt $(HANDOFF_REPORTS)/model_$(view).rpt)
check-views: $(VIEW_REPORTS)
	status=0; for view in $(VIEW_CHECKS); do echo "$$view"; \
	  tclsh flow/handoff/compare_views.tcl $(HANDOFF_REPORTS)/flat_$$view.rpt $(HANDOFF_REPORTS)/model_$$view.rpt \
	    $(VIEW_TOLERANCE) | tee $(HANDOFF_REPORTS)/views_$$view.txt || status=1; done; exit $$status

# A fast model of each mode written without the derates of its constraints must be refused.
define view_fault
printf 'source constraints/$(1).sdc\nset_timing_derate -early 1.0\nset_timing_derate -late 1.0\n' \
  > $(HANDOFF_DIR)/fault/$(1).sdc
CORNER=fast_1p32V_m40C CORNER_LIBERTY="$(call corner_liberty,fast_1p32V_m40C)" \
  SDC_IN=$(HANDOFF_DIR)/fault/$(1).sdc LAYOUT_IN=$(FINAL_ODB) \
  SPEF_IN=$(HANDOFF_DIR)/spef/fast_1p32V_m40C.spef LIBERTY_OUT=$(HANDOFF_DIR)/fault/dre_$(1).lib \
  REPORT_OUT=$(HANDOFF_DIR)/fault/view_$(1).rpt $(PNR_COMMAND) flow/handoff/timing_model.tcl \
  > $(HANDOFF_DIR)/fault/view_$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/fault/view_$(1).log; exit 1; }
CORNER=fast_1p32V_m40C MODE=$(1) CORNER_LIBERTY="$(call corner_liberty,fast_1p32V_m40C)" \
  MODEL_IN=$(HANDOFF_DIR)/fault/dre_$(1).lib VIEW_REPORT=$(HANDOFF_DIR)/fault/view_$(1).rpt \
  NETLIST_IN=$(HANDOFF_DIR)/netlist/dre.v REPORT_OUT=$(HANDOFF_DIR)/fault/model_$(1).rpt \
  $(PNR_COMMAND) flow/handoff/model_ports.tcl \
  > $(HANDOFF_DIR)/fault/model_$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/fault/model_$(1).log; exit 1; }
if tclsh flow/handoff/compare_views.tcl $(HANDOFF_REPORTS)/flat_$(1)_fast_1p32V_m40C.rpt \
    $(HANDOFF_DIR)/fault/model_$(1).rpt $(VIEW_TOLERANCE); then echo "planted fault passed in mode $(1)"; exit 1; fi
endef

check-views-fault: $(HANDOFF_MODES:%=$(HANDOFF_REPORTS)/flat_%_fast_1p32V_m40C.rpt) $(HANDOFF_SPEF) \
                   $(VIEW_MODEL_FILES) $(MODEL_FILES) $(CONSTRAINTS)
	mkdir -p $(HANDOFF_DIR)/fault
	$(call view_fault,func)
	$(call view_fault,shift)

# INTEGRATION TRIAL
# A chip top that holds only the block, built from the kit's LEF, the abstract and the Liberty models, fed and
# routed as the integration notes require and timed in both modes at the slow and fast corners.
# The margin round the block is the least multiple of 3.36 um (seven 0.48 um tracks across, eight 0.42 um tracks
# up, so that the block's pins stay on the top's tracks) that holds a 0.72 um die pin and a whole 7.2 um gcell.
TRIAL_DIR ?= $(BUILD)/trial
TRIAL_LEF ?= views/dre.lef
TRIAL_LIB_DIR ?= views
TRIAL_VIEW_DIR ?= $(HANDOFF_REPORTS)
TRIAL_FAULT_LEF ?= $(HANDOFF_DIR)/fault/dre_covered.lef
TRIAL_MARGIN ?= 10.08
TRIAL_TIMEOUT ?= 600
TRIAL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
TRIAL_RUNS := $(foreach mode,$(HANDOFF_MODES),$(TRIAL_CORNERS:%=$(mode)_%))
TRIAL_MODELS := $(TRIAL_RUNS:%=$(TRIAL_LIB_DIR)/dre_%.lib)
TRIAL_VIEW_REPORTS := $(TRIAL_RUNS:%=$(TRIAL_VIEW_DIR)/view_%.rpt)
TRIAL_KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TRIAL_FILES := flow/handoff/trial.tcl flow/handoff/trial_report.tcl flow/handoff/trial_check.tcl flow/tracks.tcl \
               flow/handoff/extract.tcl flow/handoff/model_ports.tcl flow/handoff/interfaces.tcl \
               flow/handoff/arrivals.tcl $(CONSTRAINTS)
TRIAL_PNR = timeout $(TRIAL_TIMEOUT) $(PNR_COMMAND)

# One timing session of the routed top: mode, corner, abstract, folder.
trial_timing = MODE=$(1) CORNER=$(2) CORNER_LIBERTY="$(call corner_liberty,$(2))" \
  MODEL_IN=$(TRIAL_LIB_DIR)/dre_$(1)_$(2).lib VIEW_REPORT=$(TRIAL_VIEW_DIR)/view_$(1)_$(2).rpt \
  TOP_DEF=$(4)/dre_trial.def TOP_LEFS="$(TRIAL_KIT_LEFS) $(3)" SPEF_IN=$(4)/spef/$(2).spef \
  REPORT_OUT=$(4)/timing_$(1)_$(2).rpt $(TRIAL_PNR) flow/handoff/model_ports.tcl > $(4)/timing_$(1)_$(2).log 2>&1 \
  || { tail -20 $(4)/timing_$(1)_$(2).log; exit 1; };

# Layout, its report, extraction and timing of one abstract in one folder. Each step must end whatever the
# abstract's faults, so that the check can name them.
define run_trial
rm -rf $(2)
mkdir -p $(2)/spef
TRIAL_LEF=$(1) TRIAL_DIR=$(2) TRIAL_MARGIN=$(TRIAL_MARGIN) $(TRIAL_PNR) flow/handoff/trial.tcl \
  > $(2)/layout.log 2>&1 || { tail -20 $(2)/layout.log; exit 1; }
LAYOUT_IN=$(2)/dre_trial.odb REPORT_OUT=$(2)/layout.rpt $(TRIAL_PNR) flow/handoff/trial_report.tcl \
  > $(2)/layout_report.log 2>&1 || { tail -20 $(2)/layout_report.log; exit 1; }
LAYOUT_IN=$(2)/dre_trial.odb TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef RC_RULES=$(RC_RULES) \
  SPEF_CORNERS="$(RC_FACTORS)" SPEF_DIR=$(2)/spef $(TRIAL_PNR) flow/handoff/extract.tcl > $(2)/spef.log 2>&1 \
  || { tail -20 $(2)/spef.log; exit 1; }
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TRIAL_CORNERS),$(call trial_timing,$(mode),$(corner),$(1),$(2))))
endef

.PHONY: check-trial check-trial-fault
check-trial: $(TRIAL_LEF) $(TRIAL_MODELS) $(TRIAL_VIEW_REPORTS) $(TRIAL_FILES)
	$(call run_trial,$(TRIAL_LEF),$(TRIAL_DIR)/trial)
	tclsh flow/handoff/trial_check.tcl $(TRIAL_DIR)/trial $(TRIAL_RUNS) | tee $(TRIAL_DIR)/trial/trial.txt

# The abstract as release 1.0 wrote it, with every pin and strap under the obstructions, must fail the trial for
# that reason, and not by a crash, a missing file or a time-out.
check-trial-fault: $(TRIAL_FAULT_LEF) $(TRIAL_MODELS) $(TRIAL_VIEW_REPORTS) $(TRIAL_FILES)
	$(call run_trial,$(TRIAL_FAULT_LEF),$(TRIAL_DIR)/fault)
	status=0; tclsh flow/handoff/trial_check.tcl $(TRIAL_DIR)/fault $(TRIAL_RUNS) > $(TRIAL_DIR)/fault/trial.txt \
	  || status=$$?; cat $(TRIAL_DIR)/fault/trial.txt; \
	  if [[ $$status != 1 ]]; then echo "the covered abstract ended the trial with status $$status"; exit 1; fi
	grep -E "^FAIL (layout errors: DRT-0073|straps|obstructions)" $(TRIAL_DIR)/fault/trial.txt

# SPARE CELLS
# The spare groups of the routed layout against the flow's lists of cells, clocks and chains. After a metal-only
# fix, SPARES_USED names the file that lists the spares the fix has used.
SPARE_REPORTS := $(REPORTS)/spare_cells.txt $(REPORTS)/spare_clocks.txt $(REPORTS)/scan_chains.txt
SPARES_USED ?=
.PHONY: check-spares check-spares-fault
check-spares: $(BUILD)/6_final.def $(SPARE_REPORTS) $(SPARES_USED)
	python3 scripts/spare_report.py --def $< --reports $(REPORTS) --config flow/config.mk \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) --output $(REPORTS)/spare_report.txt

# Each planted fault must fail the check named after it, or the report itself is broken.
SPARE_FAULTS := missing_group:groups moved:placement used:outputs unused_input:inputs
check-spares-fault: $(BUILD)/6_final.def $(SPARE_REPORTS)
	mkdir -p $(BUILD)/fault
	for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; check=$${entry##*:}; planted=$(BUILD)/fault/spare_$$fault; \
	  python3 scripts/spare_report.py --def $< --plant $$fault --planted $$planted.def \
	    $(if $(SPARES_USED),--used $(SPARES_USED)); \
	  if python3 scripts/spare_report.py --def $$planted.def --reports $(REPORTS) --config flow/config.mk \
	      $(if $(SPARES_USED),--used $(SPARES_USED)) --step 4 > $$planted.log; then \
	    echo "planted fault $$fault passed the report"; exit 1; \
	  fi; \
	  grep "^FAIL $$check:" $$planted.log || { echo "planted fault $$fault was not named by $$check"; exit 1; }; \
	  rm $$planted.def; \
	done

# RELEASE FINGERPRINT
# Digests of the routed database, the DEF and each GDS layer, with the tools and thread count that made them. A
# metal-only fix must start from a rebuild that matches the fingerprint committed at the release. The head's
# sources are not yet released, so no fingerprint of them is committed, and make fingerprint writes the next
# one at the release.
FINGERPRINT ?= signoff/dre.fingerprint
TOOL_FINGERPRINT ?= tools/dre.fingerprint
FINGERPRINT_TOOLS := $(BUILD)/tools.txt
FINGERPRINT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
FINGERPRINT_FAULT_LAYER ?= 10/0
FINGERPRINT_FAULT_DISTANCE ?= 0.01
FINGERPRINT_FAULT_DIR := $(BUILD)/fault/fingerprint
fingerprint_of = python3 scripts/fingerprint.py $(1) --odb $(FINAL_ODB) --def $(FINAL_DEF) --gds $(2) \
                 --tools $(FINGERPRINT_TOOLS) --layer-names $(FINGERPRINT_LAYERS)

.PHONY: fingerprint check-fingerprint check-fingerprint-fault
fingerprint: $(BUILD)/fingerprint.txt

# A failing version command must stop the recipe, so each one is a plain assignment. The list is rewritten only
# when it changes, so the fingerprint is not written again for nothing.
$(FINGERPRINT_TOOLS): FORCE
	mkdir -p $(@D)
	synthesis=$$($(SYNTH_VERSION)); layout=$$($(PNR_VERSION)); stream=$$(klayout -v); \
	  printf 'synthesis %s\nlayout %s\nstream %s\nthreads %s\n' "$$synthesis" "$$layout" "$$stream" "$(THREADS)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/fingerprint.txt: $(FINGERPRINT_TOOLS) $(BUILD)/6_final.gds $(BUILD)/6_final.def scripts/fingerprint.py
	$(call fingerprint_of,write,$(FINAL_GDS)) -o $@ --tools-output $(BUILD)/fingerprint_tools.txt

check-fingerprint: $(FINGERPRINT_TOOLS) $(BUILD)/6_final.gds $(BUILD)/6_final.def
	mkdir -p $(REPORTS)
	$(call fingerprint_of,compare,$(FINAL_GDS)) --fingerprint $(FINGERPRINT) --fingerprint $(TOOL_FINGERPRINT) \
	  | tee $(REPORTS)/fingerprint.txt

# The build's own fingerprint is the reference here, so the check can run before a release commits one. The
# layout written again with new dates and another library name must pass. A shape of FINGERPRINT_FAULT_LAYER
# moved by FINGERPRINT_FAULT_DISTANCE (um) must fail on that layer and on nothing else.
check-fingerprint-fault: $(BUILD)/fingerprint.txt
	mkdir -p $(FINGERPRINT_FAULT_DIR)
	python3 scripts/plant_fault.py gds-dates $(FINAL_GDS) $(FINGERPRINT_FAULT_DIR)/dates.gds
	if cmp -s $(FINAL_GDS) $(FINGERPRINT_FAULT_DIR)/dates.gds; then echo "the GDS was not rewritten"; exit 1; fi
	$(call fingerprint_of,compare,$(FINGERPRINT_FAULT_DIR)/dates.gds) --fingerprint $(BUILD)/fingerprint.txt \
	  --fingerprint $(BUILD)/fingerprint_tools.txt \
	  > $(FINGERPRINT_FAULT_DIR)/dates.txt || { grep -v "^PASS" $(FINGERPRINT_FAULT_DIR)/dates.txt; exit 1; }
	tail -1 $(FINGERPRINT_FAULT_DIR)/dates.txt
	python3 scripts/plant_fault.py gds $(FINAL_GDS) $(FINGERPRINT_FAULT_DIR)/moved.gds --layer $(FINGERPRINT_FAULT_LAYER) \
	  --distance $(FINGERPRINT_FAULT_DISTANCE)
	if $(call fingerprint_of,compare,$(FINGERPRINT_FAULT_DIR)/moved.gds) --fingerprint $(BUILD)/fingerprint.txt \
	  --fingerprint $(BUILD)/fingerprint_tools.txt \
	    > $(FINGERPRINT_FAULT_DIR)/moved.txt; then echo "planted fault passed"; exit 1; fi
	grep -v "^PASS" $(FINGERPRINT_FAULT_DIR)/moved.txt
	[[ $$(grep -c "^FAIL" $(FINGERPRINT_FAULT_DIR)/moved.txt) == 1 ]]
	grep -q "^FAIL gds layer $(FINGERPRINT_FAULT_LAYER)[ :]" $(FINGERPRINT_FAULT_DIR)/moved.txt


# RELEASE 2.1 FOR THE SPEED-GRADE SURVEY
# Release 2.1's routed layout and hand-off parasitics, rebuilt from its own commit in a folder of the build with
# the release's thread count, so that its start matches the release fingerprint.
RELEASE_21 := 20ab2b1
RELEASE_21_DIR := build/release-2.1
RELEASE_21_BUILD := $(RELEASE_21_DIR)/src/build/eco2
RELEASE_21_LAYOUT := $(abspath $(RELEASE_21_BUILD))/orfs/results/ihp-sg13g2/dre/base/6_final.odb

.PHONY: release-2.1 survey-release-2.1
$(RELEASE_21_DIR)/src/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_21) | tar -x -C $(@D)

release-2.1: $(RELEASE_21_DIR)/src/Makefile
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(RELEASE_21_DIR)/src eco2 eco2-handoff THREADS=8

survey-release-2.1: release-2.1
	$(MAKE) --no-print-directory survey SURVEY_LAYOUT=$(RELEASE_21_LAYOUT) SURVEY_SPEF_DIR=$(RELEASE_21_BUILD)/handoff/spef \
	  SURVEY_OUT=$(BUILD)/survey-release-2.1

include scripts/survey.mk
