# Hand-off views of a later release

# Views of the routed layout of release 1.1 or later, written by the view script of release 1.0:
# $(eval $(call derivative_views,NAME,PREFIX)). PREFIX is the build folder and PREFIX_MODE_SDC the constraints of each
# mode, with % for the mode. PREFIX_VIEW_DB, PREFIX_VIEW_GDS and PREFIX_VIEWS may name another layout or views folder,
# and PREFIX_COMMITTED is views/NAME unless set.
define derivative_views

$(2)_VIEW_DB ?= $$($(2))/6_final.odb
$(2)_VIEW_GDS ?= $$($(2))/final.gds
$(2)_VIEWS ?= $$($(2))/views
$(2)_COMMITTED ?= views/$(1)
$(2)_MODES = func shift
$(2)_LIBERTY = $$(foreach mode,$$($(2)_MODES),$$(foreach corner,ss ff,$$($(2)_VIEWS)/$$(DESIGN)_$$(mode)_$$(corner).lib))
$(2)_VIEW_FILES = $$(addprefix $$($(2)_VIEWS)/$$(DESIGN),.gds .lef .v .spef $$($(2)_MODES:%=_%.sdc)) $$($(2)_LIBERTY)

# Point the view script's own variables at this layout and its views only inside the call:
# $$(call $(1)_view,VIEW,FILE,CORNER,SDC)
$(1)_view = $$(let VIEWS FINAL_DB,$$($(2)_VIEWS) $$($(2)_VIEW_DB),$$(call view_run,$$(1),$$(2),$$(3),$$(4)))

# Name the make target in the stamp that the view script writes
$(1)_stamp = sed -i '1s/make views/make $(1)-views/' $$(1)

.PHONY: $(1)-views $(1)-views-update
$(1)-views: $$($(2)_VIEW_FILES)

$$($(2)_VIEWS)/$$(DESIGN).gds: $$($(2)_VIEW_GDS)
	@mkdir -p $$($(2)_VIEWS)
	@$$(UPDATE_COPY) $$< $$@

$$($(2)_VIEWS)/$$(DESIGN).lef: $$($(2)_VIEW_DB) flow/views.tcl
	@mkdir -p $$($(2)_VIEWS)
	@$$(call $(1)_view,lef,$$@,SS)
	@$$(call $(1)_stamp,$$@)

$$($(2)_VIEWS)/$$(DESIGN).v: $$($(2)_VIEW_DB) flow/views.tcl
	@mkdir -p $$($(2)_VIEWS)
	@$$(call $(1)_view,netlist,$$@,SS)

$$($(2)_VIEWS)/$$(DESIGN).spef: $$($(2)_VIEW_DB) flow/views.tcl
	@mkdir -p $$($(2)_VIEWS)
	@$$(call $(1)_view,spef,$$@,SS)

# Resolve the clock references of a mode and read the result alone, as for release 1.0
$$($(2)_VIEWS)/$$(DESIGN)_%.sdc: $$($(2)_MODE_SDC) $$($(2)_VIEWS)/$$(DESIGN).v $$($(2)_VIEWS)/$$(DESIGN).spef flow/views.tcl
	@rm -f $$@
	@$$(call $(1)_view,sdc,$$@,SS,$$<)
	@$$(call $(1)_view,check,$$@,SS) || { rm -f $$@; exit 1; }
	@awk '/^views: reading /{reading = 1} /^views: read /{reading = 0} reading && /WARNING|ERROR/{print; bad = 1} \
	  END {exit bad}' $$@.check.log || { echo "views: $$(notdir $$@) does not read cleanly"; rm -f $$@; exit 1; }
	@grep -h "^views: " $$@.sdc.log $$@.check.log

# Leave out the input drivers of each mode, which the timing model would count into every arc
$$($(2)_VIEWS)/view_%.sdc: $$($(2)_VIEWS)/$$(DESIGN)_%.sdc
	grep -v "^set_driving_cell" $$< > $$@
.SECONDARY: $$($(2)_MODES:%=$$($(2)_VIEWS)/view_%.sdc)

# Write each mode's Liberty at SS and at FF, each corner in a session of its own
$$($(2)_VIEWS)/$$(DESIGN)_%_ss.lib: $$($(2)_VIEW_DB) $$($(2)_VIEWS)/view_%.sdc flow/views.tcl
	@$$(call $(1)_view,liberty,$$@,SS,$$($(2)_VIEWS)/view_$$*.sdc)
	@$$(call $(1)_stamp,$$@)
	@grep -h "^views: " $$@.liberty.log

$$($(2)_VIEWS)/$$(DESIGN)_%_ff.lib: $$($(2)_VIEW_DB) $$($(2)_VIEWS)/view_%.sdc flow/views.tcl
	@$$(call $(1)_view,liberty,$$@,FF,$$($(2)_VIEWS)/view_$$*.sdc)
	@$$(call $(1)_stamp,$$@)
	@grep -h "^views: " $$@.liberty.log

# Copy the abstract and the four timing views into their committed folder
$(1)-views-update: $$($(2)_VIEWS)/$$(DESIGN).lef $$($(2)_LIBERTY)
	@mkdir -p $$($(2)_COMMITTED)
	@$$(call update_into,$$^,$$($(2)_COMMITTED))
	@head -qn 1 $$(addprefix $$($(2)_COMMITTED)/,$$(notdir $$^))
endef
