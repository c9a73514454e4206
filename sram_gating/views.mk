# Release 1.4 hand-off views

$(eval $(call derivative_views,sram_gating,SRAM_GATING))
