# BENCH GRADE CHECK
# Each speed grade's vectors run once at every grade's clk_smp period. At another grade's period the bench must
# stop with its period message and BENCH FAIL, and at their own a short run must pass, so that the refusal is
# the period's and nothing else's.
BENCH_SIM ?= poppy
BENCH_DIR ?= $(BUILD)/bench
BENCH_GRADES ?= tests/cases/:7.820 tests/cases_g140/:6.982
BENCH_MODELS_RTL ?= tb/netlist/sg13g2_slgcp_1.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_RUN = $(BENCH_SIM) sim --top dre_tb --seed 1 --cache $(BENCH_DIR)/cache $(BENCH_MODELS_RTL) $(RTL_FILES) \
            tb/dre_tb.sv

.PHONY: check-bench-grade-fault
check-bench-grade-fault: $(RTL_FILES) tb/dre_tb.sv
	mkdir -p $(BENCH_DIR)
	for made in $(BENCH_GRADES); do \
	  vectors=$${made%%:*}; period=$${made##*:}; \
	  for grade in $(BENCH_GRADES); do \
	    at=$${grade##*:}; log=$(BENCH_DIR)/$$(basename $$vectors)_at_$$at.log; \
	    $(BENCH_RUN) +test=latency +vectors=$$vectors +period_ns=$$at > $$log 2>&1 || true; \
	    if [ "$$at" = "$$period" ]; then \
	      grep -qx "BENCH PASS" $$log || { echo "$$vectors did not pass at $$at ns, see $$log"; exit 1; }; \
	    elif ! grep -q "were made for clk_smp $$period ns" $$log || ! grep -qx "BENCH FAIL" $$log \
	         || grep -qx "BENCH PASS" $$log; then \
	      echo "$$vectors at $$at ns did not stop on the period, see $$log"; exit 1; \
	    else \
	      echo "$$vectors at $$at ns: $$(grep -m1 'were made for' $$log)"; \
	    fi; \
	  done; \
	done
