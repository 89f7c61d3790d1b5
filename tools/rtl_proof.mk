# RTL PROOF
# The RTL of the tree against release 2.1's, which is revision B's RTL with ECO 2's patch, with revision C's
# changes applied to it. Release 2.1's commit holds both the unpatched sources and ECO 2's patch. Revision C's
# patch is in the tree, written by diff -ru from release 2.1's patched rtl/ to the tree's, with the dates taken
# off its header lines.
RTL_PROOF_BASE ?= 20ab2b1
RTL_PROOF_PATCH ?= eco/eco2.patch
RTL_PROOF_CHANGES ?= tests/cases/count_crossing.patch
RTL_PROOF_DIR ?= build/rtl-proof
RTL_PROOF_FAULT_PATCH ?= tests/cases/wrapping_counts.patch
RTL_PROOF_FAULT_REGISTER ?= (underflow|saturation|traj_error)_count

RP_DIR = $(abspath $(RTL_PROOF_DIR))
RP_SOURCE = $(RP_DIR)/reference
RP_INPUTS = $(RP_DIR)/in
RP_PAIRED = $(RP_DIR)/paired
RP_RESET = $(RP_DIR)/reset
RP_FAULT = $(RP_DIR)/fault
RP_LIBS = STDCELL_LIB=$(realpath $(STDCELL_LIB)) SRAM_LIB=$(realpath $(SRAM_LIB)) THREADS=$(THREADS) \
          EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S)

# Generic gates of an RTL file list: $(1) the list, $(2) the folder it is read in, $(3) the output.
rtl_gates = cd $(2) && DESIGN_TOP=dre SYNTH_FILES="$(1)" SYNTH_THREADS=$(THREADS) GATES_OUT=$(3) \
  $(SYNTH_TOOL) $(abspath tools/eqcheck/rtl_gates.tcl) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# Runs the job in folder $(1) and keeps the exit code in $(1)/status.
run_rtl_job = cd "$$(realpath $(1))"; start=$$SECONDS; status=0; \
  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
  echo $$status > status; echo "$$((SECONDS - start))" > seconds; \
  grep -h "Verdict" run.log || tail -5 run.log; \
  echo "eqcheck $(notdir $(1)): exit $$status after $$((SECONDS - start)) s"

.PHONY: rtl-proof rtl-proof-fault

# REFERENCE SOURCES
# The whole patch must apply without fuzz, so the model and bench it touches are extracted too. git archive
# gives the files the commit's time, so the stamp is touched to keep it newer than this file.
$(RP_SOURCE)/design.json: tools/rtl_proof.mk $(RTL_PROOF_CHANGES)
	rm -rf $(RP_SOURCE)
	mkdir -p $(RP_SOURCE)
	git archive $(RTL_PROOF_BASE) design.json rtl model tb tests/gen_cases.py $(RTL_PROOF_PATCH) | tar -x -C $(RP_SOURCE)
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(RP_SOURCE) < $(RP_SOURCE)/$(RTL_PROOF_PATCH)
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(RP_SOURCE) < $(RTL_PROOF_CHANGES)
	touch $@

RP_FILE_LIST = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

# Findings of x, z or undriven nets would call for golden_x: dont_care, so they stop the run.
$(RP_INPUTS)/ref.v: $(RP_SOURCE)/design.json
	mkdir -p $(@D)
	files=$$($(RP_FILE_LIST) $(RP_SOURCE)/design.json); \
	  cd $(RP_SOURCE) && $(SYNTH_TOOL) ref --top dre --lib $(STDCELL_LIB) --lib $(SRAM_LIB) \
	  --findings $(RP_INPUTS)/findings.txt -o $@ $$files > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	! grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' $(RP_INPUTS)/findings.txt

$(RP_INPUTS)/ref.gates.v: $(RP_SOURCE)/design.json tools/eqcheck/rtl_gates.tcl
	mkdir -p $(@D)
	files=$$($(RP_FILE_LIST) $(RP_SOURCE)/design.json); \
	  $(call rtl_gates,$$files,$(RP_SOURCE),$@)

$(RP_INPUTS)/head.gates.v: $(RTL_FILES) design.json tools/eqcheck/rtl_gates.tcl
	mkdir -p $(@D)
	$(call rtl_gates,$(abspath $(RTL_FILES)),.,$@)

# JOBS
# The paired job compares every register's next state. The reset job takes the reference as read, without the
# sweep of the gates, and lets registers move.
$(RP_DIR)/%/job.yaml: tools/eqcheck/rtl_%.yaml.in $(RP_INPUTS)/ref.v $(RP_INPUTS)/ref.gates.v $(RP_INPUTS)/head.gates.v
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp -l $(RP_INPUTS)/ref.v $(RP_INPUTS)/ref.v.boxes $(RP_INPUTS)/ref.gates.v $(RP_INPUTS)/head.gates.v $(@D)/in/
	$(RP_LIBS) envsubst < $< > $@

# PROOF
# Only exit 0 of both jobs passes. Exit 1 is a difference, and 2 is no answer within the budget.
rtl-proof: $(RP_PAIRED)/job.yaml $(RP_RESET)/job.yaml
	$(call run_rtl_job,$(RP_PAIRED))
	$(call run_rtl_job,$(RP_RESET))
	{ echo "reference: $$(git rev-parse --short $(RTL_PROOF_BASE)) rtl with $(RTL_PROOF_PATCH) and $(RTL_PROOF_CHANGES)"; \
	  echo "candidate: $$(git rev-parse --short HEAD) rtl$$([ -z "$$(git status --porcelain -- rtl design.json)" ] || echo ', with local changes')"; \
	  for job in $(RP_PAIRED) $(RP_RESET); do \
	    echo "$$(basename $$job): exit $$(cat $$job/status) after $$(cat $$job/seconds) s"; \
	    grep -h "Verdict" $$job/run.log | sed 's/^.*Verdict/  Verdict/' || echo "  no verdict"; \
	    python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	      print("  compare points", report["comparison"]["compare_points_compared"], \
	            "registers", report["counted"]["stores"])' $$job/report.json || true; \
	  done; } > $(RP_DIR)/report.txt
	cat $(RP_DIR)/report.txt
	[ "$$(cat $(RP_PAIRED)/status)" -eq 0 ] && [ "$$(cat $(RP_RESET)/status)" -eq 0 ]

# FAULT
# The counts of a copy of the tree's RTL wrap past 65,535 again. The paired job must refute it with a difference
# at a count register. The checker lists only its first 16 differences, which fall on one count of band 0, so any
# of the three counts is accepted. The reset job gave no answer on it, since a trace from reset needs 65,536 ticks.
RP_FAULT_FILES = $(addprefix $(RP_FAULT)/source/,$(RTL_FILES))

rtl-proof-fault: $(RP_PAIRED)/job.yaml $(RTL_PROOF_FAULT_PATCH)
	rm -rf $(RP_FAULT)
	mkdir -p $(RP_FAULT)/source $(RP_FAULT)/in
	cp --parents $(RTL_FILES) $(RP_FAULT)/source/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(RP_FAULT)/source < $(RTL_PROOF_FAULT_PATCH)
	! diff -q -r rtl $(RP_FAULT)/source/rtl > /dev/null
	$(call rtl_gates,$(RP_FAULT_FILES),.,$(RP_FAULT)/in/head.gates.v)
	cp -l $(RP_PAIRED)/in/ref.gates.v $(RP_PAIRED)/in/ref.v.boxes $(RP_FAULT)/in/
	cp $(RP_PAIRED)/job.yaml $(RP_FAULT)/
	$(call run_rtl_job,$(RP_FAULT))
	grep -h -m 3 "Found difference" $(RP_FAULT)/run.log || true
	[ "$$(cat $(RP_FAULT)/status)" -eq 1 ] && grep -qE "Found difference for PO: .*\.$(RTL_PROOF_FAULT_REGISTER)\[" $(RP_FAULT)/run.log \
	  || { echo "rtl-proof-fault: no difference found at $(RTL_PROOF_FAULT_REGISTER)"; exit 1; }
