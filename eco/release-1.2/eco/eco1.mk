# ECO 1
# Status counts that stop at 65,535. The release's sources are copied and patched, the patched RTL is synthesized,
# and the count registers' new logic is carried into the release's routed database, which is otherwise kept.
ECO1 ?= build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/eco1.patch
ECO1_COPIED := $(RTL_FILES) design.json tb/dre_tb.sv model/__init__.py model/dre_model.py model/test_model.py \
               tests/gen_cases.py
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_REGISTERS := gen_band*.band_unit.underflow_count* gen_band*.band_unit.saturation_count* \
                  gen_band*.band_unit.traj_error_count*
ECO1_ORFS_WORK := $(abspath $(ECO1))/orfs
ECO1_RESULTS := $(ECO1_ORFS_WORK)/results/ihp-sg13g2/dre/base
ECO1_ORFS_REPORTS := $(ECO1_ORFS_WORK)/reports/ihp-sg13g2/dre/base
ECO1_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO1_ORFS_WORK) NUM_CORES=$(THREADS) \
            SYNTH_NETLIST_FILES=$(abspath $(ECO1)/synth/dre.v) $(ORFS_TOOL_VARS)

.PHONY: eco1 eco1-sources eco1-checks eco1-handoff eco1-signoff-quick
eco1: $(ECO1)/6_final.gds
eco1-sources: $(ECO1)/design.json

# The stages below are the top level's only: the checks further down run them in a nested make with BUILD set to
# the ECO's folder.
ifneq ($(BUILD),$(ECO1))

# PATCHED SOURCES
# The design description of the copy names its own RTL, bench and model. The bench's vectors are the release's.
$(ECO1)/src.sha: FORCE
	@scripts/stamp.sh $@ $(ECO1_PATCH) $(ECO1_COPIED)

$(ECO1)/design.json: $(ECO1)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 -c 'import json, sys; source = sys.argv[1] + "/"; design = json.load(open(source + "design.json")); \
	  design["files"] = [source + name for name in design["files"]]; \
	  design["bench"]["files"] = [source + name for name in design["bench"]["files"]]; \
	  design["model"] = source + design["model"]; json.dump(design, sys.stdout, indent=2)' $(ECO1_SRC) > $@

$(ECO1_RTL): $(ECO1)/design.json ;

# SYNTHESIS
$(ECO1)/synth/inputs.sha: $(ECO1)/design.json FORCE
	@scripts/stamp.sh $@ $(ECO1_RTL) $(CONSTRAINTS) $(SYNTH_TOOL_FILES) =$(SYNTH_EFFORT)

$(ECO1)/synth/dre.v: $(ECO1)/synth/inputs.sha
	mkdir -p $(@D)
	DESIGN_TOP=dre SYNTH_FILES="$(ECO1_RTL)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(@D) \
	  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# CHANGED LOGIC
# The fan-in of every count register, back to registers and ports, as the patched netlist has it.
$(ECO1)/cones.tcl: $(ECO1)/synth/dre.v eco/cone.py
	python3 eco/cone.py --netlist $< --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(VIEW_SRAM).lef \
	  --registers $(ECO1_REGISTERS) --prefix eco1_ -o $@

# ECO STAGE
# The release's routed database takes the new logic, fill and routes. The flow's final step then writes the DEF,
# netlist and parasitics, and the GDS is streamed from that DEF as for the release.
$(ECO1)/eco.sha: $(ECO1)/cones.tcl $(BUILD)/6_final.def FORCE
	@scripts/stamp.sh $@ $(FINAL_ODB) $(ECO1)/cones.tcl eco/apply.tcl flow/fastroute.tcl flow/config.mk \
	  "=$(ECO1_REGISTERS)"

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1)/eco.sha
	rm -rf $(ECO1_ORFS_WORK) $(ECO1)/reports
	mkdir -p $(ECO1_RESULTS) $(ECO1_ORFS_REPORTS) $(ECO1)/reports
	LAYOUT_IN=$(FINAL_ODB) LAYOUT_OUT=$@.tmp ECO_CONES=$(ECO1)/cones.tcl ECO_REGISTERS="$(ECO1_REGISTERS)" \
	  ECO_PREFIX=eco1_ ECO_REPORTS=$(ECO1)/reports ECO_DRC_REPORT=$(ECO1_ORFS_REPORTS)/5_route_drc.rpt \
	  FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  FILL_CELLS="$(ECO1_FILL_CELLS)" $(PNR_COMMAND) eco/apply.tcl > $(ECO1)/eco.log 2>&1 \
	  || { tail -20 $(ECO1)/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(REPORTS)/scan_chains.txt $(REPORTS)/outline.txt $(ECO1)/reports/
	mv $@.tmp $@
	grep "^eco:" $(ECO1)/eco.log

ECO1_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)

# FROZEN EXCEPTIONS
# The cells that the stage removed are the only exceptions of the ECO's frozen placement. The committed table must
# equal the one written from this build.
ECO1_FROZEN_REASON := these cells were the count registers' old next-state logic, which ECO 1 replaces, and the \
                      stage removed each one only once it fed nothing
$(ECO1)/frozen.toml: $(ECO1_RESULTS)/6_1_fill.odb eco/frozen_table.py
	python3 eco/frozen_table.py --report $(ECO1)/reports/eco.txt --reason "$(ECO1_FROZEN_REASON)" > $@

.PHONY: eco1-frozen-table eco1-frozen-table-fault
eco1-frozen-table: $(ECO1)/frozen.toml
	cmp $< signoff/dre_eco1_frozen.toml || { echo "signoff/dre_eco1_frozen.toml differs from $<"; exit 1; }

eco1-frozen-table-fault: $(ECO1)/frozen.toml
	sed '0,/^  "/s/^  "/  "x/' signoff/dre_eco1_frozen.toml > $(ECO1)/fault_frozen.toml
	if cmp -s $< $(ECO1)/fault_frozen.toml; then echo "planted fault passed"; exit 1; fi

$(ECO1)/6_final.def: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) do-6_final.sdc do-6_report
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1)/6_final.gds: $(ECO1)/6_final.def
	$(ECO1_ORFS) do-gds
	cp $(ECO1_RESULTS)/6_final.gds $@

# The hand-off set of release 1.2 is the ECO's, built beside the release's.
handoff: eco1-handoff

endif

# CHECKS OF THE ECO
# The release's own checks run again on the ECO's layout, views and patched sources, with its files in place of
# the release's. The layout is made above, so the nested make must not try to make it again.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)" \
            -o $(ECO1)/6_final.def -o $(ECO1)/6_final.gds \
            FAULT_RTL=$(ECO1_SRC)/rtl/ring_node.sv SESSION_FAULT_RTL=$(ECO1_SRC)/rtl/band_session.sv \
            GATE_FAULT_RTL=$(ECO1_SRC)/rtl/dre_band.sv \
            TRIAL_LIB_DIR=views/eco1
ECO1_CHECKS := check-flow check-flow-fault check-skew check-skew-fault check-skew-corners check-skew-corners-fault \
               check-hold-buffers check-hold-buffers-fault check-handoff-sdc check-handoff-sdc-fault \
               check-abstract check-abstract-fault check-views check-views-fault check-trial check-trial-fault \
               netlist-checks

eco1-handoff: $(ECO1)/6_final.gds
	$(ECO1_MAKE) handoff

# The ECO moves no pin, so its abstract is the release's, but its models differ by a few picoseconds and are
# committed apart from release 1.1's.
.PHONY: eco1-views
eco1-views: eco1-handoff
	mkdir -p views/eco1
	cp $(ECO1)/handoff/lib/*.lib views/eco1/

eco1-checks: $(ECO1)/6_final.gds eco1-handoff eco1-frozen-table eco1-frozen-table-fault
	cd $(ECO1_SRC) && python3 model/test_model.py
	rm -rf $(ECO1)/cases
	mkdir -p $(ECO1)/cases
	cd $(ECO1_SRC) && GEN_CASES_DIR=$(abspath $(ECO1))/cases python3 tests/gen_cases.py > $(abspath $(ECO1))/gen_cases.log
	$(call compare_cases,$(ECO1)/cases,tests/cases)
	python3 scripts/check_floorplan.py --def $(ECO1)/6_final.def --config flow/config.mk --outline $(ECO1)/reports/outline.txt
	$(ECO1_MAKE) $(ECO1_CHECKS)

eco1-signoff-quick: $(ECO1)/design.json
	signoff run signoff/dre_eco1.toml --only lock,design,bench,coverage,mutants

# In CI: the ECO through its GDS, its routed timing, the frozen exceptions and the patched bench. Its hand-off set,
# own checks and equivalence proof run in make signoff.
.PHONY: eco1-ci
eco1-ci: $(ECO1)/6_final.gds eco1-frozen-table eco1-frozen-table-fault eco1-signoff-quick
	$(ECO1_MAKE) check-flow check-flow-fault

# PICTURE
# Band 0's count registers and the ECO's cells beside them, placement only.
VIEWER_EXE ?= $(shell command -v openroad)
ECO1_PICTURE_AREA := 640 1170 940 1350
doc/eco1.png: $(ECO1)/6_final.def eco/picture.tcl
	LAYOUT_IN=$< IMAGE_OUT=$(ECO1)/eco1.png IMAGE_AREA="$(ECO1_PICTURE_AREA)" NEW_CELLS='*eco1_[0-9]*' \
	  REGISTERS="$(addprefix *,$(ECO1_REGISTERS))" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_EXE) -gui -no_init -no_splash -exit eco/picture.tcl > $(ECO1)/picture.log 2>&1 \
	  || { tail -20 $(ECO1)/picture.log; exit 1; }
	magick $(ECO1)/eco1.png -resize 900x -colors 64 -strip $@
