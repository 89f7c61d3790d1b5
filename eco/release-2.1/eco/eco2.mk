# ECO 2
# Epochs on the strobe's rising edge and the revision level in IDENT, as a metal-only fix of revision B's routed
# layout on its spare cells. The release's sources are copied and patched, the patched RTL is synthesized for the
# proofs, and the change is carried into the release's routed database once that database matches the release
# fingerprint.
ECO2 ?= build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCH := eco/eco2.patch
ECO2_COPIED := $(RTL_FILES) design.json tb/dre_tb.sv model/__init__.py model/dre_model.py model/test_model.py \
               tests/gen_cases.py
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_ORFS_WORK := $(abspath $(ECO2))/orfs
ECO2_RESULTS := $(ECO2_ORFS_WORK)/results/ihp-sg13g2/dre/base
ECO2_ORFS_REPORTS := $(ECO2_ORFS_WORK)/reports/ihp-sg13g2/dre/base
ECO2_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO2_ORFS_WORK) NUM_CORES=$(THREADS) \
            SYNTH_NETLIST_FILES=$(abspath $(ECO2)/synth/dre.v) $(ORFS_TOOL_VARS)
ECO2_FINGERPRINT := signoff/dre_eco2.fingerprint
ECO2_TOOL_FINGERPRINT := tools/dre_eco2.fingerprint

.PHONY: eco2 eco2-sources eco2-start eco2-start-fault eco2-users eco2-users-fault eco2-masks eco2-masks-fault eco2-checks \
        eco2-handoff eco2-views eco2-fingerprint eco2-check-fingerprint eco2-signoff-quick eco2-ci
eco2: $(ECO2)/6_final.gds $(ECO2)/design.json $(ECO2)/synth/dre.v
eco2-sources: $(ECO2)/design.json

# The stages below are the top level's only: the checks further down run them in a nested make with BUILD set to
# the fix's folder.
ifneq ($(BUILD),$(ECO2))

# PATCHED SOURCES
# The design description of the copy names its own RTL, bench, vectors and model. The patched generator writes
# the copy's vectors, which are not committed. The bench runs from the project's root, so the copy's bench is
# pointed at the copy's vectors.
$(ECO2)/src.sha: FORCE
	@scripts/stamp.sh $@ $(ECO2_PATCH) $(ECO2_COPIED)

$(ECO2)/design.json: $(ECO2)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_COPIED) $(ECO2_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH)
	cd $(ECO2_SRC) && python3 model/test_model.py 2> $(abspath $(ECO2))/test_model.log \
	  || { tail -20 $(abspath $(ECO2))/test_model.log; exit 1; }
	mkdir -p $(ECO2_SRC)/tests/cases
	cd $(ECO2_SRC) && GEN_CASES_DIR=tests/cases python3 tests/gen_cases.py > $(abspath $(ECO2))/gen_cases.log
	sed -i 's|"tests/cases/|"$(ECO2_SRC)/tests/cases/|' $(ECO2_SRC)/tb/dre_tb.sv
	! grep -n '"tests/cases/' $(ECO2_SRC)/tb/dre_tb.sv
	python3 -c 'import json, sys; source = sys.argv[1] + "/"; design = json.load(open(source + "design.json")); \
	  design["files"] = [source + name for name in design["files"]]; \
	  design["bench"]["files"] = [source + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [source + name for name in design["bench"]["data"]]; \
	  design["model"] = source + design["model"]; json.dump(design, sys.stdout, indent=2)' $(ECO2_SRC) > $@

$(ECO2_RTL): $(ECO2)/design.json ;

# SYNTHESIS
# The patched netlist is the reference of the fixed layout's equivalence proof. The layout takes none of its cells.
$(ECO2)/synth/inputs.sha: $(ECO2)/design.json FORCE
	@scripts/stamp.sh $@ $(ECO2_RTL) $(CONSTRAINTS) $(SYNTH_TOOL_FILES) =$(SYNTH_EFFORT)

$(ECO2)/synth/dre.v: $(ECO2)/synth/inputs.sha
	mkdir -p $(@D)
	DESIGN_TOP=dre SYNTH_FILES="$(ECO2_RTL)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(@D) \
	  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# START
# The rebuilt release must match the committed fingerprint item by item, or the fix would fit base layers that
# are not on the wafers.
$(ECO2)/start.txt: $(FINGERPRINT_TOOLS) $(BUILD)/6_final.gds $(BUILD)/6_final.def $(FINGERPRINT) $(TOOL_FINGERPRINT) \
                   scripts/fingerprint.py
	mkdir -p $(@D)
	$(call fingerprint_of,compare,$(FINAL_GDS)) --fingerprint $(FINGERPRINT) --fingerprint $(TOOL_FINGERPRINT) > $@.tmp \
	  || { grep -v "^PASS" $@.tmp; echo "the rebuilt start differs from the release fingerprint"; exit 1; }
	mv $@.tmp $@
	tail -1 $@

eco2-start: $(ECO2)/start.txt

# A start whose Metal1 differs by one shape must stop the fix.
eco2-start-fault: $(ECO2)/start.txt
	mkdir -p $(ECO2)/fault
	python3 scripts/plant_fault.py gds $(FINAL_GDS) $(ECO2)/fault/start.gds --layer 8/0 --distance 0.01
	if $(call fingerprint_of,compare,$(ECO2)/fault/start.gds) --fingerprint $(FINGERPRINT) --fingerprint $(TOOL_FINGERPRINT) \
	    > $(ECO2)/fault/start.txt; then echo "planted fault passed"; exit 1; fi
	grep "^FAIL" $(ECO2)/fault/start.txt

# FIX
# eco/eco2.tcl states the change in the release's own nets. The edit maps it onto free spares, moves the loads
# and routes the changed nets, and the flow's final step then writes the DEF, netlist and parasitics.
ECO2_LIBS_slow := $(LIBERTY_slow_1p08V_125C)
ECO2_LIBS_fast := $(LIBERTY_fast_1p32V_m40C)
$(ECO2)/eco.sha: $(ECO2)/start.txt FORCE
	@scripts/stamp.sh $@ $(FINAL_ODB) eco/eco2.tcl eco/metal_fix.tcl flow/fastroute.tcl flow/config.mk $(CONSTRAINTS)

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2)/eco.sha
	rm -rf $(ECO2_ORFS_WORK) $(ECO2)/reports
	mkdir -p $(ECO2_RESULTS) $(ECO2_ORFS_REPORTS) $(ECO2)/reports
	LAYOUT_IN=$(FINAL_ODB) LAYOUT_OUT=$@.tmp ECO_CHANGES=eco/eco2.tcl ECO_REPORTS=$(ECO2)/reports \
	  ECO_DRC_REPORT=$(ECO2_ORFS_REPORTS)/5_route_drc.rpt ECO_SDC=constraints/func.sdc \
	  SLOW_LIB_FILES="$(ECO2_LIBS_slow)" FAST_LIB_FILES="$(ECO2_LIBS_fast)" \
	  FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  $(PNR_COMMAND) eco/metal_fix.tcl > $(ECO2)/eco.log 2>&1 || { tail -20 $(ECO2)/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_RESULTS)/6_final.sdc $(ECO2_RESULTS)/
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(REPORTS)/scan_chains.txt $(REPORTS)/outline.txt $(REPORTS)/spare_cells.txt $(REPORTS)/spare_clocks.txt \
	  $(ECO2)/reports/
	mv $@.tmp $@
	grep "^eco:" $(ECO2)/eco.log
	cat $(ECO2)/reports/mapping.txt

$(ECO2)/reports/mapping.txt $(ECO2)/reports/used_spares.txt $(ECO2)/reports/strobe_users.txt: \
  $(ECO2_RESULTS)/6_1_fill.odb ;

# With 0.3 ns asked of every used spare, more than the strobe path has, the edit must try other spares and then
# stop, writing no database.
.PHONY: eco2-slack-fault
eco2-slack-fault: $(ECO2)/start.txt
	rm -rf $(ECO2)/fault/slack
	mkdir -p $(ECO2)/fault/slack
	if LAYOUT_IN=$(FINAL_ODB) LAYOUT_OUT=$(ECO2)/fault/slack/6_1_fill.odb ECO_CHANGES=eco/eco2.tcl ECO_MIN_SLACK=0.3 \
	    ECO_REPORTS=$(ECO2)/fault/slack ECO_DRC_REPORT=$(ECO2)/fault/slack/drc.rpt ECO_SDC=constraints/func.sdc \
	    SLOW_LIB_FILES="$(ECO2_LIBS_slow)" FAST_LIB_FILES="$(ECO2_LIBS_fast)" \
	    FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(PNR_COMMAND) eco/metal_fix.tcl > $(ECO2)/fault/slack/eco.log 2>&1; then echo "planted fault passed"; exit 1; fi
	grep "moves to" $(ECO2)/fault/slack/eco.log | head -3
	grep "slack below 0.3 ns after mapping" $(ECO2)/fault/slack/eco.log
	[[ ! -e $(ECO2)/fault/slack/6_1_fill.odb ]]

$(ECO2)/6_final.def: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_final.sdc do-6_report
	cp $(ECO2_RESULTS)/6_final.def $@

$(ECO2)/6_final.gds: $(ECO2)/6_final.def
	$(ECO2_ORFS) do-gds
	cp $(ECO2_RESULTS)/6_final.gds $@

# USERS OF THE EDGE
# The registers and clock gates that the moved loads reach must be those that the patched netlist feeds from the
# new register, and no others.
eco2-users: $(ECO2)/reports/strobe_users.txt $(ECO2)/synth/dre.v eco/users.py
	python3 eco/users.py --netlist $(ECO2)/synth/dre.v --register decoder.strobe_previous \
	  --layout $(ECO2)/reports/strobe_users.txt

# With one register left out of the layout's list, the check must name it.
eco2-users-fault: $(ECO2)/reports/strobe_users.txt $(ECO2)/synth/dre.v eco/users.py
	mkdir -p $(ECO2)/fault
	grep -v "^decoder.copy_gate.gate$$" $< > $(ECO2)/fault/strobe_users.txt
	if python3 eco/users.py --netlist $(ECO2)/synth/dre.v --register decoder.strobe_previous \
	    --layout $(ECO2)/fault/strobe_users.txt > $(ECO2)/fault/users.txt; then echo "planted fault passed"; exit 1; fi
	grep -x "FAIL decoder.copy_gate.gate reads decoder.strobe_previous in the netlist, but no moved load reaches it" \
	  $(ECO2)/fault/users.txt

# MASKS
# Every base layer of the fixed GDS must equal the release fingerprint's, and the changed metal and via layers
# are the masks of the metal revision. Vias are cells placed in the top cell, so the rebuilt start's GDS, which
# matched the fingerprint above, tells added vias from moved cells.
MASK_LIST = python3 scripts/mask_list.py --fingerprint $(FINGERPRINT) --layer-names $(FINGERPRINT_LAYERS) \
            --release-gds $(FINAL_GDS)
eco2-masks: $(ECO2)/6_final.gds $(ECO2)/start.txt scripts/mask_list.py
	$(MASK_LIST) --gds $< -o $(ECO2)/reports/masks.rst | tee $(ECO2)/reports/masks.txt

# An Activ shape moved by 10 nm must fail the list on that layer alone.
eco2-masks-fault: $(ECO2)/6_final.gds $(ECO2)/start.txt scripts/mask_list.py
	mkdir -p $(ECO2)/fault
	python3 scripts/plant_fault.py gds $< $(ECO2)/fault/activ.gds --layer 1/0 --distance 0.01
	if $(MASK_LIST) --gds $(ECO2)/fault/activ.gds > $(ECO2)/fault/masks.txt; then echo "planted fault passed"; exit 1; fi
	grep "^FAIL" $(ECO2)/fault/masks.txt
	[[ $$(grep -c "^FAIL" $(ECO2)/fault/masks.txt) == 1 ]]
	grep -q "^FAIL base 1/0 " $(ECO2)/fault/masks.txt
	rm $(ECO2)/fault/activ.gds

# The hand-off set of release 2.1 is the fix's, built beside the release's.
handoff: eco2-handoff

endif

# CHECKS OF THE FIX
# The release's own checks run again on the fix's layout, views and patched sources, with its files in place of
# the release's. The layout is made above, and the fix has no floorplan or placement of its own: the nested make
# must make none of them, or it would lay out the patched netlist over the fix's results.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) RTL_FILES="$(ECO2_RTL)" \
            -o $(ECO2)/6_final.def -o $(ECO2)/6_final.gds -o $(ECO2)/2_floorplan.def -o $(ECO2)/3_place.def \
            FAULT_RTL=$(ECO2_SRC)/rtl/ring_node.sv SESSION_FAULT_RTL=$(ECO2_SRC)/rtl/band_session.sv \
            GATE_FAULT_RTL=$(ECO2_SRC)/rtl/dre_band.sv SPARES_USED=$(ECO2)/reports/used_spares.txt \
            FINGERPRINT=$(ECO2_FINGERPRINT) TOOL_FINGERPRINT=$(ECO2_TOOL_FINGERPRINT) TRIAL_LIB_DIR=views/eco2
ECO2_CHECKS := check-flow check-flow-fault check-skew check-skew-fault check-skew-corners check-skew-corners-fault \
               check-hold-buffers check-hold-buffers-fault check-handoff-sdc check-handoff-sdc-fault \
               check-abstract check-abstract-fault check-views check-views-fault check-trial check-trial-fault \
               check-spares check-spares-fault netlist-checks

eco2-handoff: $(ECO2)/6_final.gds
	$(ECO2_MAKE) handoff

# The fix moves no pin, so its abstract must be the release's, but its models are its own.
eco2-views: eco2-handoff
	mkdir -p views/eco2
	cp $(ECO2)/handoff/lib/*.lib views/eco2/

# The fixed layout's own fingerprint, the start of the next fix.
eco2-fingerprint: $(ECO2)/6_final.gds
	$(ECO2_MAKE) fingerprint
	cp $(ECO2)/fingerprint.txt $(ECO2_FINGERPRINT)
	cp $(ECO2)/fingerprint_tools.txt $(ECO2_TOOL_FINGERPRINT)

eco2-check-fingerprint: $(ECO2)/6_final.gds
	$(ECO2_MAKE) check-fingerprint

.PHONY: eco2-own-checks eco2-arcs
eco2-own-checks: $(ECO2)/6_final.gds eco2-handoff
	$(ECO2_MAKE) $(ECO2_CHECKS)

# The fix's models against revision B's, arc by arc, for the integration notes.
eco2-arcs: eco2-handoff scripts/lib_compare.py
	for model in views/dre_*.lib; do \
	  echo "$$(basename $$model)"; python3 scripts/lib_compare.py $$model $(ECO2)/handoff/lib/$$(basename $$model) \
	    --top 8; done | tee $(ECO2)/reports/arcs.txt

eco2-checks: $(ECO2)/6_final.gds eco2-start eco2-start-fault eco2-users eco2-users-fault eco2-slack-fault eco2-masks \
             eco2-masks-fault eco2-handoff eco2-check-fingerprint eco2-arcs eco2-risk-paths
	python3 scripts/check_floorplan.py --def $(ECO2)/6_final.def --config flow/config.mk --outline $(ECO2)/reports/outline.txt
	$(MAKE) --no-print-directory eco2-own-checks

# The fix's bench in CI. Its coverage and mutants, with the rest of the fix's sign-off, run in make signoff.
eco2-signoff-quick: $(ECO2)/design.json
	signoff run signoff/dre_eco2.toml --only design,bench

# In CI: the fix through its GDS, its start, users, masks, fingerprint, routed timing and the patched bench. Its
# hand-off set, own checks, equivalence proof, coverage and mutants run in make signoff.
eco2-ci: $(ECO2)/6_final.gds eco2-start eco2-start-fault eco2-users eco2-users-fault eco2-masks eco2-masks-fault \
         eco2-check-fingerprint eco2-signoff-quick
	$(ECO2_MAKE) check-flow check-flow-fault

# PICTURE
# The used spare group beside the decoder, with the nets of the epoch edge (eco2_epoch_* and eco2_strobe_*).
ECO2_PICTURE_NETS := eco2_[es]*
doc/eco2.png: $(ECO2)/6_final.def eco/picture.tcl
	LAYOUT_IN=$< IMAGE_OUT=$(abspath $(ECO2))/eco2.png USED_SPARES=$(ECO2)/reports/used_spares.txt \
	  NEW_NETS='$(ECO2_PICTURE_NETS)' QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_EXE) -gui -no_init -no_splash -exit eco/picture.tcl > $(ECO2)/picture.log 2>&1 \
	  || { tail -20 $(ECO2)/picture.log; exit 1; }
	magick $(ECO2)/eco2.png -resize 1200x -strip $@

# RISK PATHS
# The strobe's port path to the copy clock gate's enable and the new register's D, in both modes at the slow and
# fast corners, each corner in a session of its own.
ECO2_RISK_RUNS := func:slow_1p08V_125C func:fast_1p32V_m40C shift:slow_1p08V_125C shift:fast_1p32V_m40C
.PHONY: eco2-risk-paths
eco2-risk-paths: eco2-handoff eco/risk_paths.tcl
	previous=$$(awk '$$1 == "decoder.strobe_previous" {print $$2}' $(ECO2)/reports/mapping.txt); \
	  [[ -n $$previous ]] || { echo "no spare for decoder.strobe_previous in the mapping"; exit 1; }; \
	  for run in $(ECO2_RISK_RUNS); do \
	    mode=$${run%%:*}; corner=$${run##*:}; \
	    MODE=$$mode CORNER=$$corner LAYOUT_IN=$(ECO2_RESULTS)/6_final.odb SPEF_IN=$(ECO2)/handoff/spef/$$corner.spef \
	      PREVIOUS_REGISTER=$$previous REPORT_OUT=$(ECO2)/reports/risk_$${mode}_$$corner.txt \
	      $(PNR_COMMAND) eco/risk_paths.tcl > $(ECO2)/reports/risk_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(ECO2)/reports/risk_$${mode}_$$corner.log; exit 1; }; \
	  done
	cat $(ECO2)/reports/risk_*.txt | tee $(ECO2)/reports/risk_paths.txt
