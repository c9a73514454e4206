# Release 1.2 hand-off views

$(eval $(call derivative_views,lowpower,LOWPOWER))

# Layout picture of release 1.2 by unit, for the README
.PHONY: lowpower-pictures
lowpower-pictures: doc/layout_lowpower.png
doc/layout_lowpower.png: $(LOWPOWER)/final.def flow/picture.py
	$(call picture_run,600)
