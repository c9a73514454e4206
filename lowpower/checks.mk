# Own checks and sign-off of release 1.2

LOWPOWER_DEF_SUM ?= eco/release_1.2.md5
LOWPOWER_DESIGN_JSON = $(OVERRANGE)/design.json
# The outline was sized for 62% utilization from the placed cells of release 1.0 and is kept as a drop-in
# replacement. The clock gates on the registers' own data add about 680 um2, so release 1.2 places at about 66%, and
# that miss of the target is written down in doc/floorplan.rst.
LOWPOWER_KEPT_OUTLINE = 1.1

$(eval $(call derivative_layout_checks,lowpower,LOWPOWER))
$(eval $(call derivative_checks,lowpower,LOWPOWER))

# Registers of the routed 1.2 layout by setup slack, clock, clock gate and port paths, for the choice of registers
# that a gate of their own data can stop (scripts/gating_list.py)
.PHONY: lowpower-gating-survey
lowpower-gating-survey: $(LOWPOWER)/6_final.odb $(LOWPOWER)/6_final.spef
	@mkdir -p $(LOWPOWER)/gating
	env LAYOUT_DB=$(LOWPOWER)/6_final.odb SURVEY_SPEF=$(LOWPOWER)/6_final.spef SURVEY_SDC=constraints/$(DESIGN)_func.sdc \
	  SURVEY_REPORT=$(LOWPOWER)/gating/survey.txt SURVEY_LIBS='$(strip $(call corner_libs,SS))' \
	  $(call run_layout,flow/lowpower/gating_survey.tcl,$(LOWPOWER)/gating/survey.log) && \
	  grep -h "^gating_survey: " $(LOWPOWER)/gating/survey.log

# The list of registers gated by their own data, from the survey of the routed layout of r19 and the activity and
# power tables of its sign-off run (build/signoff/coypu_rcb_lowpower as r19 left it). On a layout that already has
# these gates the survey reads them as gates, so the list is made once and committed.
GATING_SOURCE = build/signoff/$(DESIGN)_lowpower
GATING_OPTIONS = --min-slack 100 --max-toggle 0.05 --max-bits 32 --pool-bits 8 --min-saving 2.0
.PHONY: lowpower-gating-list
lowpower-gating-list:
	$(PYTHON) scripts/gating_list.py $(LOWPOWER)/gating/survey.txt $(GATING_SOURCE)/activity/activity.tcl \
	  $(GATING_SOURCE)/power/instances.tsv flow/lowpower/gating.txt $(LOWPOWER)/gating/list.rpt $(GATING_OPTIONS) \
	  --source "the routed layout and sign-off run r19"
