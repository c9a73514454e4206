# Release 1.2 hand-off views

LOWPOWER_VIEW_DB = $(LOWPOWER)/6_final.odb
LOWPOWER_VIEWS = $(LOWPOWER)/views
LOWPOWER_MODES = func shift
LOWPOWER_LIBERTY = $(foreach mode,$(LOWPOWER_MODES),$(foreach corner,ss ff,$(LOWPOWER_VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
LOWPOWER_VIEW_FILES = $(addprefix $(LOWPOWER_VIEWS)/$(DESIGN),.gds .lef .v .spef $(LOWPOWER_MODES:%=_%.sdc)) \
  $(LOWPOWER_LIBERTY)
LOWPOWER_COMMITTED = views/lowpower

# Run one view of the new layout with the release 1.0 view script: $(call lowpower_view,VIEW,FILE,CORNER,SDC)
lowpower_view = $(let VIEWS FINAL_DB,$(LOWPOWER_VIEWS) $(LOWPOWER_VIEW_DB),$(call view_run,$(1),$(2),$(3),$(4)))

# Name the make target in the stamp that the view script writes
lowpower_stamp = sed -i '1s/make views/make lowpower-views/' $(1)

.PHONY: lowpower-views lowpower-views-update
lowpower-views: $(LOWPOWER_VIEW_FILES)

$(LOWPOWER)/6_final.%: $(LOWPOWER_RESULTS)/6_final.gds
	@$(UPDATE_COPY) $(LOWPOWER_RESULTS)/$(notdir $@) $@

$(LOWPOWER_VIEWS)/$(DESIGN).gds: $(LOWPOWER)/final.gds
	@mkdir -p $(LOWPOWER_VIEWS)
	@$(UPDATE_COPY) $< $@

$(LOWPOWER_VIEWS)/$(DESIGN).lef: $(LOWPOWER_VIEW_DB) flow/views.tcl
	@mkdir -p $(LOWPOWER_VIEWS)
	@$(call lowpower_view,lef,$@,SS)
	@$(call lowpower_stamp,$@)

$(LOWPOWER_VIEWS)/$(DESIGN).v: $(LOWPOWER_VIEW_DB) flow/views.tcl
	@mkdir -p $(LOWPOWER_VIEWS)
	@$(call lowpower_view,netlist,$@,SS)

$(LOWPOWER_VIEWS)/$(DESIGN).spef: $(LOWPOWER_VIEW_DB) flow/views.tcl
	@mkdir -p $(LOWPOWER_VIEWS)
	@$(call lowpower_view,spef,$@,SS)

# Resolve the clock references of a mode and read the result alone, as for release 1.0
$(LOWPOWER_VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(LOWPOWER_VIEWS)/$(DESIGN).v $(LOWPOWER_VIEWS)/$(DESIGN).spef \
  flow/views.tcl
	@rm -f $@
	@$(call lowpower_view,sdc,$@,SS,$<)
	@$(call lowpower_view,check,$@,SS) || { rm -f $@; exit 1; }
	@awk '/^views: reading /{reading = 1} /^views: read /{reading = 0} reading && /WARNING|ERROR/{print; bad = 1} \
	  END {exit bad}' $@.check.log || { echo "views: $(notdir $@) does not read cleanly"; rm -f $@; exit 1; }
	@grep -h "^views: " $@.sdc.log $@.check.log

# Leave out the input drivers of each mode, which the timing model would count into every arc
$(LOWPOWER_VIEWS)/view_%.sdc: $(LOWPOWER_VIEWS)/$(DESIGN)_%.sdc
	grep -v "^set_driving_cell" $< > $@
.SECONDARY: $(LOWPOWER_MODES:%=$(LOWPOWER_VIEWS)/view_%.sdc)

# Write each mode's Liberty at SS and at FF, each corner in a session of its own
$(LOWPOWER_VIEWS)/$(DESIGN)_%_ss.lib: $(LOWPOWER_VIEW_DB) $(LOWPOWER_VIEWS)/view_%.sdc flow/views.tcl
	@$(call lowpower_view,liberty,$@,SS,$(LOWPOWER_VIEWS)/view_$*.sdc)
	@$(call lowpower_stamp,$@)
	@grep -h "^views: " $@.liberty.log

$(LOWPOWER_VIEWS)/$(DESIGN)_%_ff.lib: $(LOWPOWER_VIEW_DB) $(LOWPOWER_VIEWS)/view_%.sdc flow/views.tcl
	@$(call lowpower_view,liberty,$@,FF,$(LOWPOWER_VIEWS)/view_$*.sdc)
	@$(call lowpower_stamp,$@)
	@grep -h "^views: " $@.liberty.log

# Copy the abstract and the four timing views into their committed folder
lowpower-views-update: $(LOWPOWER_VIEWS)/$(DESIGN).lef $(LOWPOWER_LIBERTY)
	@mkdir -p $(LOWPOWER_COMMITTED)
	@$(call update_into,$^,$(LOWPOWER_COMMITTED))
	@head -qn 1 $(addprefix $(LOWPOWER_COMMITTED)/,$(notdir $^))

# Layout picture of release 1.2 by unit, for the README
.PHONY: lowpower-pictures
lowpower-pictures: doc/layout_lowpower.png
doc/layout_lowpower.png: $(LOWPOWER)/final.def flow/picture.py
	$(call picture_run,600)
