# Release 1.3 hand-off views

FAST_VIEW_DB = $(FAST)/6_final.odb
FAST_VIEWS = $(FAST)/views
FAST_MODES = func shift
FAST_LIBERTY = $(foreach mode,$(FAST_MODES),$(foreach corner,ss ff,$(FAST_VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
FAST_VIEW_FILES = $(addprefix $(FAST_VIEWS)/$(DESIGN),.gds .lef .v .spef $(FAST_MODES:%=_%.sdc)) \
  $(FAST_LIBERTY)
FAST_COMMITTED = views/fast

# Run one view of the new layout with the release 1.0 view script: $(call fast_view,VIEW,FILE,CORNER,SDC)
fast_view = $(let VIEWS FINAL_DB,$(FAST_VIEWS) $(FAST_VIEW_DB),$(call view_run,$(1),$(2),$(3),$(4)))

# Name the make target in the stamp that the view script writes
fast_stamp = sed -i '1s/make views/make fast-views/' $(1)

.PHONY: fast-views fast-views-update
fast-views: $(FAST_VIEW_FILES)

$(FAST)/6_final.%: $(FAST_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $(FAST_RESULTS)/$(notdir $@) $@

$(FAST_VIEWS)/$(DESIGN).gds: $(FAST)/final.gds
	@mkdir -p $(FAST_VIEWS)
	@$(UPDATE_COPY) $< $@

$(FAST_VIEWS)/$(DESIGN).lef: $(FAST_VIEW_DB) flow/views.tcl
	@mkdir -p $(FAST_VIEWS)
	@$(call fast_view,lef,$@,SS)
	@$(call fast_stamp,$@)

$(FAST_VIEWS)/$(DESIGN).v: $(FAST_VIEW_DB) flow/views.tcl
	@mkdir -p $(FAST_VIEWS)
	@$(call fast_view,netlist,$@,SS)

$(FAST_VIEWS)/$(DESIGN).spef: $(FAST_VIEW_DB) flow/views.tcl
	@mkdir -p $(FAST_VIEWS)
	@$(call fast_view,spef,$@,SS)

# Resolve the clock references of a mode and read the result alone, as for release 1.0. The func mode has its own
# constraints at 645 ps, and the shift mode bounds its reset pins by that period: $(call fast_sdc_rule,MODE,SDC)
define fast_sdc_rule
$(FAST_VIEWS)/$(DESIGN)_$(1).sdc: $(2) $(FAST_VIEWS)/$(DESIGN).v $(FAST_VIEWS)/$(DESIGN).spef flow/views.tcl
	@rm -f $$@
	@$$(call fast_view,sdc,$$@,SS,$$<)
	@$$(call fast_view,check,$$@,SS) || { rm -f $$@; exit 1; }
	@awk '/^views: reading /{reading = 1} /^views: read /{reading = 0} reading && /WARNING|ERROR/{print; bad = 1} \
	  END {exit bad}' $$@.check.log || { echo "views: $$(notdir $$@) does not read cleanly"; rm -f $$@; exit 1; }
	@grep -h "^views: " $$@.sdc.log $$@.check.log
endef
$(eval $(call fast_sdc_rule,func,$(FAST_FUNC_SDC)))
$(eval $(call fast_sdc_rule,shift,$(FAST_SHIFT_SDC)))

# Leave out the input drivers of each mode, which the timing model would count into every arc
$(FAST_VIEWS)/view_%.sdc: $(FAST_VIEWS)/$(DESIGN)_%.sdc
	grep -v "^set_driving_cell" $< > $@
.SECONDARY: $(FAST_MODES:%=$(FAST_VIEWS)/view_%.sdc)

# Write each mode's Liberty at SS and at FF, each corner in a session of its own
$(FAST_VIEWS)/$(DESIGN)_%_ss.lib: $(FAST_VIEW_DB) $(FAST_VIEWS)/view_%.sdc flow/views.tcl
	@$(call fast_view,liberty,$@,SS,$(FAST_VIEWS)/view_$*.sdc)
	@$(call fast_stamp,$@)
	@grep -h "^views: " $@.liberty.log

$(FAST_VIEWS)/$(DESIGN)_%_ff.lib: $(FAST_VIEW_DB) $(FAST_VIEWS)/view_%.sdc flow/views.tcl
	@$(call fast_view,liberty,$@,FF,$(FAST_VIEWS)/view_$*.sdc)
	@$(call fast_stamp,$@)
	@grep -h "^views: " $@.liberty.log

# Port timing of the views against the last sign-off run, for the integration notes
.PHONY: fast-port-timing
fast-port-timing: $(FAST_VIEWS)/$(DESIGN)_func_ss.lib $(FAST_VIEWS)/$(DESIGN)_func_ff.lib $(FAST_VIEWS)/$(DESIGN)_func.sdc
	$(PYTHON) scripts/port_timing.py --views $(FAST_VIEWS) --signoff $(FAST_SIGNOFF_RUN)/timing --views-by-mode

# Copy the abstract and the four timing views into their committed folder
fast-views-update: $(FAST_VIEWS)/$(DESIGN).lef $(FAST_LIBERTY)
	@mkdir -p $(FAST_COMMITTED)
	@$(call update_into,$^,$(FAST_COMMITTED))
	@head -qn 1 $(addprefix $(FAST_COMMITTED)/,$(notdir $^))

# Layout picture of release 1.3 by unit, for the README
.PHONY: fast-pictures
fast-pictures: doc/layout_fast.png
doc/layout_fast.png: $(FAST)/final.def flow/picture.py
	$(call picture_run,600)
