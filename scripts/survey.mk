# SPEED GRADE SURVEY
# Shift mode has one SDC for both grades, so it is timed once. Setup paths within SURVEY_DETAIL_NS of failing
# are written in full for the sorter.
SURVEY_LAYOUT ?= $(ORFS_RESULTS)/6_final.odb
SURVEY_SPEF_DIR ?= $(HANDOFF_DIR)/spef
SURVEY_OUT ?= $(BUILD)/survey
SURVEY_DETAIL_NS ?= 1.0
SURVEY_READ_MARGIN ?= 0.5
SURVEY_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SURVEY_RUNS := func_g140:func func:func shift:shift
SURVEY_REPORTS := $(foreach run,$(SURVEY_RUNS),$(SURVEY_CORNERS:%=$(SURVEY_OUT)/$(firstword $(subst :, ,$(run)))_%.rpt))
SURVEY_SRAM_LIBERTY = $(filter %$(VIEW_SRAM)_slow_1p08V_125C.lib,$(LIBERTY_slow_1p08V_125C))
SURVEY_FILES := scripts/grade_survey.tcl scripts/grade_survey.py flow/clock_arrivals.tcl doc/skew_schedule.rst \
                constraints/func_g140.sdc $(CONSTRAINTS)
SURVEY_SORT = python3 scripts/grade_survey.py --sram-liberty $(SURVEY_SRAM_LIBERTY) --schedule doc/skew_schedule.rst \
              --read-margin $(SURVEY_READ_MARGIN)

# One timing session: SDC stem, mode, corner.
survey_session = MODE=$(2) CORNER=$(3) CORNER_LIBERTY="$(call corner_liberty,$(3))" SDC_IN=constraints/$(1).sdc \
  LAYOUT_IN=$(SURVEY_LAYOUT) SPEF_IN=$(SURVEY_SPEF_DIR)/$(3).spef SURVEY_DETAIL_NS=$(SURVEY_DETAIL_NS) \
  REPORT_OUT=$(SURVEY_OUT)/$(1)_$(3).rpt PATHS_OUT=$(SURVEY_OUT)/$(1)_$(3).json \
  $(PNR_COMMAND) scripts/grade_survey.tcl > $(SURVEY_OUT)/$(1)_$(3).log 2>&1 \
  || { tail -20 $(SURVEY_OUT)/$(1)_$(3).log; exit 1; };

.PHONY: survey survey-fault
survey: $(SURVEY_OUT)/survey.txt

$(SURVEY_OUT)/survey.txt: $(SURVEY_LAYOUT) $(SURVEY_CORNERS:%=$(SURVEY_SPEF_DIR)/%.spef) $(SURVEY_FILES)
	mkdir -p $(SURVEY_OUT)
	rm -f $(SURVEY_REPORTS)
	$(foreach run,$(SURVEY_RUNS),$(foreach corner,$(SURVEY_CORNERS),\
	  $(call survey_session,$(firstword $(subst :, ,$(run))),$(lastword $(subst :, ,$(run))),$(corner))))
	$(SURVEY_SORT) --reports $(SURVEY_REPORTS) --output $@

# The sorter must refuse a report with a line it does not know, and a set with a report missing.
survey-fault: $(SURVEY_OUT)/survey.txt
	mkdir -p $(SURVEY_OUT)/fault
	first=$(firstword $(SURVEY_REPORTS)); planted=$(SURVEY_OUT)/fault/$$(basename $$first); \
	  sed '0,/^arrival clk_smp /s//arival clk_smp /' $$first > $$planted; \
	  cp $${first%.rpt}.json $${planted%.rpt}.json; \
	  if $(SURVEY_SORT) --reports $$planted $(wordlist 2,99,$(SURVEY_REPORTS)) --output $(SURVEY_OUT)/fault/survey.txt \
	      > /dev/null 2> $(SURVEY_OUT)/fault/unknown_line.txt; then echo "planted line passed"; exit 1; fi; \
	  cat $(SURVEY_OUT)/fault/unknown_line.txt; grep -q "line not understood: arival clk_smp" $(SURVEY_OUT)/fault/unknown_line.txt
	if $(SURVEY_SORT) --reports $(SURVEY_OUT)/fault/missing.rpt $(wordlist 2,99,$(SURVEY_REPORTS)) \
	    --output $(SURVEY_OUT)/fault/survey.txt > /dev/null 2> $(SURVEY_OUT)/fault/missing.txt; then \
	  echo "missing report passed"; exit 1; fi
	cat $(SURVEY_OUT)/fault/missing.txt; grep -q "missing.rpt: report missing" $(SURVEY_OUT)/fault/missing.txt
