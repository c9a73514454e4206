# Release 1.1 hand-off views

# ECO layout and the folder of its views
OVERRANGE ?= build/overrange
OVERRANGE_VIEW_DB ?= $(OVERRANGE)/6_final.odb
OVERRANGE_VIEW_GDS ?= $(OVERRANGE)/final.gds
OVERRANGE_VIEWS ?= $(OVERRANGE)/views
OVERRANGE_MODES = func shift
OVERRANGE_LIBERTY = $(foreach mode,$(OVERRANGE_MODES),$(foreach corner,ss ff,$(OVERRANGE_VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
OVERRANGE_VIEW_FILES = $(addprefix $(OVERRANGE_VIEWS)/$(DESIGN),.gds .lef .v .spef $(OVERRANGE_MODES:%=_%.sdc)) \
  $(OVERRANGE_LIBERTY)
OVERRANGE_COMMITTED = views/overrange

# Run one view of the ECO layout with the release 1.0 view script: $(call overrange_view,VIEW,FILE,CORNER,SDC).
# The view script's own variables point at the ECO layout and its views only inside this call.
overrange_view = $(let VIEWS FINAL_DB,$(OVERRANGE_VIEWS) $(OVERRANGE_VIEW_DB),$(call view_run,$(1),$(2),$(3),$(4)))

# Name the make target in the stamp that the view script writes
overrange_stamp = sed -i '1s/make views/make overrange-views/' $(1)

.PHONY: overrange-views overrange-views-update
overrange-views: $(OVERRANGE_VIEW_FILES)

$(OVERRANGE_VIEWS)/$(DESIGN).gds: $(OVERRANGE_VIEW_GDS)
	@mkdir -p $(OVERRANGE_VIEWS)
	@$(UPDATE_COPY) $< $@

$(OVERRANGE_VIEWS)/$(DESIGN).lef: $(OVERRANGE_VIEW_DB) flow/views.tcl
	@mkdir -p $(OVERRANGE_VIEWS)
	@$(call overrange_view,lef,$@,SS)
	@$(call overrange_stamp,$@)

$(OVERRANGE_VIEWS)/$(DESIGN).v: $(OVERRANGE_VIEW_DB) flow/views.tcl
	@mkdir -p $(OVERRANGE_VIEWS)
	@$(call overrange_view,netlist,$@,SS)

$(OVERRANGE_VIEWS)/$(DESIGN).spef: $(OVERRANGE_VIEW_DB) flow/views.tcl
	@mkdir -p $(OVERRANGE_VIEWS)
	@$(call overrange_view,spef,$@,SS)

# Resolve the clock references of a mode and read the result alone, as for release 1.0
$(OVERRANGE_VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(OVERRANGE_VIEWS)/$(DESIGN).v $(OVERRANGE_VIEWS)/$(DESIGN).spef \
  flow/views.tcl
	@rm -f $@
	@$(call overrange_view,sdc,$@,SS,$<)
	@$(call overrange_view,check,$@,SS) || { rm -f $@; exit 1; }
	@awk '/^views: reading /{reading = 1} /^views: read /{reading = 0} reading && /WARNING|ERROR/{print; bad = 1} \
	  END {exit bad}' $@.check.log || { echo "views: $(notdir $@) does not read cleanly"; rm -f $@; exit 1; }
	@grep -h "^views: " $@.sdc.log $@.check.log

# Leave out the input drivers of each mode, which the timing model would count into every arc
$(OVERRANGE_VIEWS)/view_%.sdc: $(OVERRANGE_VIEWS)/$(DESIGN)_%.sdc
	grep -v "^set_driving_cell" $< > $@
.SECONDARY: $(OVERRANGE_MODES:%=$(OVERRANGE_VIEWS)/view_%.sdc)

# Write each mode's Liberty at SS and at FF, each corner in a session of its own
$(OVERRANGE_VIEWS)/$(DESIGN)_%_ss.lib: $(OVERRANGE_VIEW_DB) $(OVERRANGE_VIEWS)/view_%.sdc flow/views.tcl
	@$(call overrange_view,liberty,$@,SS,$(OVERRANGE_VIEWS)/view_$*.sdc)
	@$(call overrange_stamp,$@)
	@grep -h "^views: " $@.liberty.log

$(OVERRANGE_VIEWS)/$(DESIGN)_%_ff.lib: $(OVERRANGE_VIEW_DB) $(OVERRANGE_VIEWS)/view_%.sdc flow/views.tcl
	@$(call overrange_view,liberty,$@,FF,$(OVERRANGE_VIEWS)/view_$*.sdc)
	@$(call overrange_stamp,$@)
	@grep -h "^views: " $@.liberty.log

# Copy the abstract and the four timing views into their committed folder
overrange-views-update: $(OVERRANGE_VIEWS)/$(DESIGN).lef $(OVERRANGE_LIBERTY)
	@mkdir -p $(OVERRANGE_COMMITTED)
	@$(call update_into,$^,$(OVERRANGE_COMMITTED))
	@head -qn 1 $(addprefix $(OVERRANGE_COMMITTED)/,$(notdir $^))
