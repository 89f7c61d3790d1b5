# NETLIST CHECKS
# The layout netlist is written from VERIFY_LAYOUT, the placed DEF for now. Give the routed DEF or database
# in its place once routing runs.
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
VERIFY_LAYOUT ?= $(BUILD)/3_place.def
VERIFY_DIR ?= $(BUILD)/verify
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt
EQCHECK_BUDGET_S ?= 3600

SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist
STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(SRAM_DIR)/lef/$(SRAM_NAME).lef
BENCH_MODELS := tb/netlist/sg13g2_slgcp_1.v $(SRAM_DIR)/verilog/$(SRAM_NAME).v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM = $(SIM_TOOL) sim -DFUNCTIONAL --seed 1 --threads $(THREADS)

EQ_DIR = $(abspath $(VERIFY_DIR))/eqcheck
EQ_FAULT_DIR = $(abspath $(VERIFY_DIR))/eqcheck-fault
SCAN_DIR = $(VERIFY_DIR)/scan_shift
XCHECK_DIR = $(VERIFY_DIR)/xcheck

# Faults planted by the *-fault targets
FAULT_GATE ?=
FAULT_GATE_REGISTER ?= capture_bus.first_stage[5]
FAULT_GATE_OUTPUT ?= pt_out[5]
FAULT_CHAIN ?= 13
FAULT_RTL ?= rtl/ring_node.sv
FAULT_REGISTER ?= ring_out_data
SESSION_FAULT_RTL ?= rtl/band_session.sv
SESSION_FAULT_REGISTER ?= writer_state
NUM_GATED ?= 3

.PHONY: xcheck-gate-fault
.PHONY: netlist-checks equivalence equivalence-fault scan-shift scan-shift-fault xcheck xcheck-fault \
        xcheck-session-fault xcheck-layout
netlist-checks: equivalence equivalence-fault scan-shift scan-shift-fault xcheck xcheck-fault xcheck-session-fault \
                xcheck-gate-fault

# LAYOUT NETLIST
$(VERIFY_DIR)/layout.v: $(VERIFY_LAYOUT) scripts/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT_IN=$< LAYOUT_LEFS="$(LAYOUT_LEFS)" NETLIST_OUT=$@ $(PNR_COMMAND) scripts/write_netlist.tcl \
	  > $(VERIFY_DIR)/layout_netlist.log 2>&1 || { tail -20 $(VERIFY_DIR)/layout_netlist.log; exit 1; }

$(VERIFY_DIR)/cells.v: $(STDCELL_LIB)
	mkdir -p $(@D)
	$(SYNTH_TOOL) models --lib $< -o $@ > $(VERIFY_DIR)/cells.log 2>&1 || { cat $(VERIFY_DIR)/cells.log; exit 1; }

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through symbolic links, so each job runs in
# the resolved folder with its inputs in in/.
$(EQ_DIR)/in/net.v: $(VERIFY_LAYOUT) scripts/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT_IN=$< LAYOUT_LEFS="$(LAYOUT_LEFS)" REMOVE_PORTS='scan_out*' NETLIST_OUT=$@ $(PNR_COMMAND) \
	  scripts/write_netlist.tcl > $(EQ_DIR)/net.log 2>&1 || { tail -20 $(EQ_DIR)/net.log; exit 1; }

# The flow's synthesis runs again with its inner stages written, which guide the checker. The same inputs
# give the same netlist, which the comparison below confirms.
$(EQ_DIR)/in/stages/hints.lec: $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_TOOL_FILES) tools/eqcheck/synth_stages.tcl
	rm -rf $(EQ_DIR)/in/stages $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth
	DESIGN_TOP=dre SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(EQ_DIR)/synth \
	  SYNTH_STAGES=$(EQ_DIR)/in/stages SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_TOOL) tools/eqcheck/synth_stages.tcl > $(EQ_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/synth/synth.log; exit 1; }
	cmp -s $(EQ_DIR)/synth/dre.v $(BUILD)/synth/dre.v \
	  || echo "warning: the stages come from a netlist other than $(BUILD)/synth/dre.v"

# Findings of x, z or undriven nets would call for golden_x: dont_care, so they stop the run.
$(EQ_DIR)/in/ref.v: $(RTL_FILES)
	mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top dre --lib $(STDCELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(EQ_DIR)/findings.txt -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	! grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' $(EQ_DIR)/findings.txt

$(EQ_DIR)/job.yaml: tools/eqcheck/dre.yaml.in
	mkdir -p $(@D)
	STDCELL_LIB=$(realpath $(STDCELL_LIB)) SRAM_LIB=$(realpath $(SRAM_LIB)) THREADS=$(THREADS) \
	  EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) envsubst < $< > $@

EQ_INPUTS = $(EQ_DIR)/in/net.v $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/stages/hints.lec $(EQ_DIR)/job.yaml

# Only exit 0 is a proof. Exit 1 is a difference, and 2 is no answer within the budget.
equivalence: $(EQ_INPUTS)
	cd "$$(realpath $(EQ_DIR))"; start=$$SECONDS; status=0; \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h "Verdict" run.log || tail -5 run.log; \
	  echo "eqcheck: exit $$status after $$((SECONDS - start)) s"; \
	  [ $$status -eq 0 ]

# The buffer that drives the D pin of a pass-through register becomes an inverter. That register's D logic
# is two buffers from pt_in and pt_out shows it one edge later, so eqcheck refutes the netlist with a short
# trace from reset. Only exit 1 with the difference at FAULT_GATE_OUTPUT passes. A NAND deep in the
# datapath ended as exit 2 (no answer), which shows nothing about the check.
equivalence-fault: $(EQ_INPUTS)
	rm -rf $(EQ_FAULT_DIR)
	mkdir -p $(EQ_FAULT_DIR)/in
	python3 scripts/plant_fault.py gate $(EQ_DIR)/in/net.v $(EQ_FAULT_DIR)/in/net.v \
	  $(if $(FAULT_GATE),--instance '$(FAULT_GATE)',--drives-register '$(FAULT_GATE_REGISTER)')
	cp -rl $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/ref.v.boxes $(EQ_DIR)/in/stages $(EQ_FAULT_DIR)/in/
	cp $(EQ_DIR)/job.yaml $(EQ_FAULT_DIR)/
	cd "$$(realpath $(EQ_FAULT_DIR))"; start=$$SECONDS; status=0; \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h "Verdict" run.log || tail -5 run.log; \
	  echo "eqcheck-fault: exit $$status after $$((SECONDS - start)) s"; \
	  [ $$status -eq 1 ] && grep -qF "Found difference for PO: $(FAULT_GATE_OUTPUT) " run.log \
	  || { echo "eqcheck-fault: no difference found at $(FAULT_GATE_OUTPUT)"; exit 1; }

# SCAN SHIFT
$(SCAN_DIR)/chains.f: $(VERIFY_DIR)/layout.v $(SCAN_REPORT) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --report $(SCAN_REPORT) --netlist $< -o $@

SCAN_BENCH = tb/netlist/scan_shift_tb.sv $(BENCH_MODELS) $(VERIFY_DIR)/cells.v

scan-shift: $(SCAN_DIR)/chains.f $(VERIFY_DIR)/layout.v $(VERIFY_DIR)/cells.v
	$(SIM) -f $< $(SCAN_BENCH) $(VERIFY_DIR)/layout.v --top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1 \
	  || { tail -30 $(SCAN_DIR)/sim.log; exit 1; }
	grep -h "^chain\|^SCAN" $(SCAN_DIR)/sim.log

# The bench must fail on the broken chain and on no other.
scan-shift-fault: $(SCAN_DIR)/chains.f $(VERIFY_DIR)/layout.v $(VERIFY_DIR)/cells.v
	python3 scripts/plant_fault.py chain $(VERIFY_DIR)/layout.v $(SCAN_DIR)/layout_fault.v --report $(SCAN_REPORT) \
	  --chain $(FAULT_CHAIN)
	status=0; $(SIM) -f $< $(SCAN_BENCH) $(SCAN_DIR)/layout_fault.v --top scan_shift_tb \
	  > $(SCAN_DIR)/fault.log 2>&1 || status=$$?; \
	  grep -h "failed *[1-9]\|^SCAN\|SCAN FAIL" $(SCAN_DIR)/fault.log || true; \
	  [ $$status -eq 1 ] && grep -q "SCAN FAIL: 1 of" $(SCAN_DIR)/fault.log \
	  && grep -Eq "^chain +$(FAULT_CHAIN) .*failed +[1-9]" $(SCAN_DIR)/fault.log \
	  || { echo "scan-shift-fault: the broken chain $(FAULT_CHAIN) was not found alone"; exit 1; }

# RESET X CHECK
# The bench runs the idle engine and then traffic with each reset pulsed alone, and reads the outputs and
# the session and handshake state of the RTL. The layout netlist keeps none of those names, so its run
# reads the outputs alone (PORTS_ONLY).
XCHECK_BENCH = tb/netlist/xcheck_tb.sv $(BENCH_MODELS)
XCHECK_LINES = "^rst_\|^phase\|X seen\|^state\|gate closed\|XCHECK"

xcheck: $(RTL_FILES) tb/netlist/xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	$(SIM) $(XCHECK_BENCH) $(RTL_FILES) --top xcheck_tb > $(XCHECK_DIR)/sim.log 2>&1 \
	  || { grep -h $(XCHECK_LINES) $(XCHECK_DIR)/sim.log || tail -20 $(XCHECK_DIR)/sim.log; exit 1; }
	grep -h $(XCHECK_LINES) $(XCHECK_DIR)/sim.log

xcheck-fault: $(RTL_FILES) tb/netlist/xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	python3 scripts/plant_fault.py reset $(FAULT_RTL) $(XCHECK_DIR)/$(notdir $(FAULT_RTL)) --register $(FAULT_REGISTER)
	status=0; $(SIM) $(XCHECK_BENCH) $(patsubst $(FAULT_RTL),$(XCHECK_DIR)/$(notdir $(FAULT_RTL)),$(RTL_FILES)) \
	  --top xcheck_tb > $(XCHECK_DIR)/fault.log 2>&1 || status=$$?; \
	  grep -h "X seen in\|X seen:\|XCHECK" $(XCHECK_DIR)/fault.log || true; \
	  [ $$status -eq 1 ] && grep -q "XCHECK FAIL: [1-9][0-9]* outputs" $(XCHECK_DIR)/fault.log \
	  && grep -q "^$(FAULT_REGISTER): X seen" $(XCHECK_DIR)/fault.log \
	  || { echo "xcheck-fault: the missing reset of $(FAULT_REGISTER) was not found"; exit 1; }

# A register of the writer's session state without its reset must show as unknown state.
SESSION_FAULT_DIR = $(XCHECK_DIR)/session_fault
SESSION_FAULT_COPY = $(SESSION_FAULT_DIR)/$(notdir $(SESSION_FAULT_RTL))

xcheck-session-fault: $(RTL_FILES) tb/netlist/xcheck_tb.sv
	mkdir -p $(SESSION_FAULT_DIR)
	python3 scripts/plant_fault.py reset $(SESSION_FAULT_RTL) $(SESSION_FAULT_COPY) --register $(SESSION_FAULT_REGISTER)
	status=0; $(SIM) $(XCHECK_BENCH) $(patsubst $(SESSION_FAULT_RTL),$(SESSION_FAULT_COPY),$(RTL_FILES)) \
	  --top xcheck_tb > $(SESSION_FAULT_DIR)/sim.log 2>&1 || status=$$?; \
	  grep -h "X seen in\|X seen:\|XCHECK" $(SESSION_FAULT_DIR)/sim.log || true; \
	  [ $$status -eq 1 ] && grep -q "XCHECK FAIL: [0-9]* outputs and [1-9][0-9]* state" $(SESSION_FAULT_DIR)/sim.log \
	  && grep -q "^state X seen: .*\.$(SESSION_FAULT_REGISTER) (" $(SESSION_FAULT_DIR)/sim.log \
	  || { echo "xcheck-session-fault: the missing reset of $(SESSION_FAULT_REGISTER) was not found"; exit 1; }

# A datapath clock gate whose test enable is stuck at 1 keeps a disabled band's clock running, which the bench's
# gate check must see.
GATE_FAULT_DIR = $(XCHECK_DIR)/gate_fault
GATE_FAULT_RTL = rtl/dre_band.sv

xcheck-gate-fault: $(RTL_FILES) tb/netlist/xcheck_tb.sv
	mkdir -p $(GATE_FAULT_DIR)
	sed '/datapath_gate (/,/);/s/\.test_enable (scan_en)/.test_enable (1'"'"'b1)/' $(GATE_FAULT_RTL) \
	  > $(GATE_FAULT_DIR)/$(notdir $(GATE_FAULT_RTL))
	! cmp -s $(GATE_FAULT_RTL) $(GATE_FAULT_DIR)/$(notdir $(GATE_FAULT_RTL))
	status=0; $(SIM) $(XCHECK_BENCH) $(patsubst $(GATE_FAULT_RTL),$(GATE_FAULT_DIR)/$(notdir $(GATE_FAULT_RTL)),$(RTL_FILES)) \
	  --top xcheck_tb > $(GATE_FAULT_DIR)/sim.log 2>&1 || status=$$?; \
	  grep -h "gate closed\|XCHECK" $(GATE_FAULT_DIR)/sim.log || true; \
	  [ $$status -eq 1 ] && grep -q "XCHECK FAIL: $(NUM_GATED) gated clocks ran" $(GATE_FAULT_DIR)/sim.log \
	  || { echo "xcheck-gate-fault: the open clock gates were not found"; exit 1; }

# The same bench on the layout netlist, whose gates pass on X where the RTL may hide it.
xcheck-layout: $(VERIFY_DIR)/layout.v $(VERIFY_DIR)/cells.v tb/netlist/xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	$(SIM) -DPORTS_ONLY $(XCHECK_BENCH) $(VERIFY_DIR)/cells.v $(VERIFY_DIR)/layout.v --top xcheck_tb \
	  > $(XCHECK_DIR)/layout.log 2>&1 \
	  || { grep -h $(XCHECK_LINES) $(XCHECK_DIR)/layout.log || tail -20 $(XCHECK_DIR)/layout.log; exit 1; }
	grep -h $(XCHECK_LINES) $(XCHECK_DIR)/layout.log
