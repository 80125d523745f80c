# Hand-off manifest and checks of the hand-off views

# manifest of the views, written at every hand-off so that it names the current commit
$(HANDOFF_DIR)/MANIFEST.rst: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(DESIGN)_rebank.rst scripts/handoff_manifest.tcl FORCE
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $@

handoff: $(HANDOFF_DIR)/MANIFEST.rst
