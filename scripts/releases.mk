# Rebuilds of releases 1.0 to 1.4

RELEASES := build/releases
RELEASE_VERSIONS := 1.0 1.1 1.2 1.3 1.4

RELEASE_COMMIT_1.0 := 72e24a9
RELEASE_GOALS_1.0 := layout handoff
RELEASE_BUILD_1.0 := $(RELEASES)/1.0/build/$(DESIGN)

# Release 1.1 is an ECO on release 1.0's final database, so its tree builds release 1.0's layout
# first. Started from the ECO goals alone on a clean tree, the layout stages inherit the ECO's stamp
# folder and stop.
RELEASE_COMMIT_1.1 := b814256
RELEASE_GOALS_1.1 := layout eco1-layout eco1-handoff
RELEASE_BUILD_1.1 := $(RELEASES)/1.1/build/eco1

RELEASE_COMMIT_1.2 := 650c25e
RELEASE_GOALS_1.2 := layout handoff
RELEASE_BUILD_1.2 := $(RELEASES)/1.2/build/$(DESIGN)

RELEASE_COMMIT_1.3 := ec4e6c1
RELEASE_GOALS_1.3 := layout handoff
RELEASE_BUILD_1.3 := $(RELEASES)/1.3/build/$(DESIGN)

# Release 1.4 is the design of d29cf9a; the commits after it change documents and records only.
RELEASE_COMMIT_1.4 := d29cf9a
RELEASE_GOALS_1.4 := layout handoff
RELEASE_BUILD_1.4 := $(RELEASES)/1.4/build/$(DESIGN)

# The release trees pin eight threads in their tool settings. A command-line THREADS overrides that,
# so the rebuilds keep to four.
RELEASE_THREADS := 4

RELEASE_DEF_1.0 := $(RELEASE_BUILD_1.0)/final/$(DESIGN)_final.def
RELEASE_DEF_1.1 := $(RELEASE_BUILD_1.1)/final/$(DESIGN)_final.def
RELEASE_DEF_1.2 := $(RELEASE_BUILD_1.2)/final/$(DESIGN)_final.def
RELEASE_DEF_1.3 := $(RELEASE_BUILD_1.3)/final/$(DESIGN)_final.def
RELEASE_DEF_1.4 := $(RELEASE_BUILD_1.4)/final/$(DESIGN)_final.def
RELEASE_LIBS_1.0 := $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_BUILD_1.0)/handoff/$(DESIGN)_$(corner).lib)
RELEASE_LIBS_1.1 := $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_BUILD_1.1)/handoff/$(DESIGN)_$(corner).lib)
RELEASE_LIBS_1.2 := $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_BUILD_1.2)/handoff/$(DESIGN)_$(corner).lib)
RELEASE_LIBS_1.3 := $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_BUILD_1.3)/handoff/$(DESIGN)_$(corner).lib)
RELEASE_LIBS_1.4 := $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_BUILD_1.4)/handoff/$(DESIGN)_$(corner).lib)
RELEASE_FILES_1.0 := $(RELEASE_DEF_1.0) $(RELEASE_LIBS_1.0)
RELEASE_FILES_1.1 := $(RELEASE_DEF_1.1) $(RELEASE_LIBS_1.1)
RELEASE_FILES_1.2 := $(RELEASE_DEF_1.2) $(RELEASE_LIBS_1.2)
RELEASE_FILES_1.3 := $(RELEASE_DEF_1.3) $(RELEASE_LIBS_1.3)
RELEASE_FILES_1.4 := $(RELEASE_DEF_1.4) $(RELEASE_LIBS_1.4)

# The views whose SHA-256 the rebuild lists in build/releases/<version>/build/release.sha256, as
# paths inside the release's build folder, and make build-hashes lists for this tree's build, so that
# a rebuild can be compared with the build of the release's run by hash.
RELEASE_HASHED := final/$(DESIGN)_final.def handoff/$(DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),handoff/$(DESIGN)_$(corner).spef handoff/$(DESIGN)_$(corner).lib)

.PHONY: build-hashes
build-hashes:
	@mkdir -p $(REPORTS)
	cd $(BUILD) && sha256sum $(RELEASE_HASHED) > $(CURDIR)/$(REPORTS)/build.sha256
	@cat $(REPORTS)/build.sha256

# The inner make must not see this make's flags or command-line variables, which would override the
# release tree's own folders.
RELEASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE)

.PHONY: $(addprefix release-,$(RELEASE_VERSIONS))

# worktree of the release commit and its build
# The stamp is written only after every file that other rules read is in place, so a release is
# rebuilt only while its stamp is missing.
$(RELEASES)/%/build/release.stamp:
	@tree=$(RELEASES)/$*; \
	commit=$$(git rev-parse --verify $(RELEASE_COMMIT_$*)^{commit}); \
	if [ "$$(git -C $$tree rev-parse HEAD 2>/dev/null)" != "$$commit" ]; then \
	  echo "release-$*: making a worktree of $(RELEASE_COMMIT_$*) in $$tree"; \
	  git worktree remove --force $$tree 2>/dev/null || rm -rf $$tree; \
	  git worktree prune; \
	  mkdir -p $(RELEASES); \
	  git worktree add --detach $$tree $$commit; \
	fi; \
	mkdir -p $$tree/build; \
	echo "release-$*: running make $(RELEASE_GOALS_$*) THREADS=$(RELEASE_THREADS) in $$tree, log in $$tree/build/release.log"; \
	start=$$(date +%s); \
	$(RELEASE_MAKE) -C $$tree THREADS=$(RELEASE_THREADS) $(RELEASE_GOALS_$*) 2>&1 | tee $$tree/build/release.log; \
	seconds=$$(( $$(date +%s) - start )); \
	for file in $(RELEASE_FILES_$*); do \
	  test -s $$file || { echo "release-$*: $$file is missing after the rebuild"; exit 1; }; \
	done; \
	(cd $(RELEASE_BUILD_$*) && sha256sum $(RELEASE_HASHED)) > $(RELEASES)/$*/build/release.sha256 || exit 1; \
	printf 'release %s\ncommit %s\ngoals %s\nthreads %s\nseconds %s\n' \
	  $* $$commit '$(RELEASE_GOALS_$*)' $(RELEASE_THREADS) $$seconds > $@; \
	echo "release-$*: rebuilt in $$seconds s"

# files of the releases that other rules read
$(RELEASE_FILES_1.0): | $(RELEASES)/1.0/build/release.stamp
$(RELEASE_FILES_1.1): | $(RELEASES)/1.1/build/release.stamp
$(RELEASE_FILES_1.2): | $(RELEASES)/1.2/build/release.stamp
$(RELEASE_FILES_1.3): | $(RELEASES)/1.3/build/release.stamp
$(RELEASE_FILES_1.4): | $(RELEASES)/1.4/build/release.stamp
$(RELEASE_FILES_1.0) $(RELEASE_FILES_1.1) $(RELEASE_FILES_1.2) $(RELEASE_FILES_1.3) $(RELEASE_FILES_1.4):
	@test -s $@ || { echo "$@ is missing, remove the release's stamp to rebuild it"; exit 1; }

# Report the commit and the time of the rebuild, which the stamp keeps.
define release_summary
	@echo "release-$(1): $$(grep -E '^(commit|seconds) ' $(RELEASES)/$(1)/build/release.stamp | tr '\n' ' ')"
endef

release-1.0: $(RELEASE_FILES_1.0)
	$(call release_summary,1.0)

release-1.1: $(RELEASE_FILES_1.1)
	$(call release_summary,1.1)

release-1.2: $(RELEASE_FILES_1.2)
	$(call release_summary,1.2)

release-1.3: $(RELEASE_FILES_1.3)
	$(call release_summary,1.3)

release-1.4: $(RELEASE_FILES_1.4)
	$(call release_summary,1.4)

# Release 1.4's final DEF is the start of the frozen check of both grades, which keeps its footprint
# and pins, and its hand-off models are the reference of the port-arc statement.
signoff signoff-record: release-1.4

# port arcs of the hand-off timing models against release 1.4's, within 10 ps at each corner
# This is the check of release 1.5, whose spare cells load no net of release 1.4. It passes at
# commit d114a2f. A layout made anew, as after the repairs, fails it, so neither the sign-off
# scripts nor CI run it.
.PHONY: check-port-arcs-1.4
check-port-arcs-1.4: $(RELEASE_LIBS_1.4)
	$(call require_files,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib))
	@mkdir -p $(REPORTS)
	python3 scripts/compare_port_arcs.py --release 1.4 --limit-ps 10 $(RELEASE_BUILD_1.4)/handoff $(HANDOFF_DIR) \
	  | tee $(REPORTS)/port_arcs_1.4.rpt

# port arcs of the hand-off timing models against release 1.4's, within 50 ps at each corner
PORT_ARCS_RELEASE := 1.4
PORT_ARCS_REFERENCE := $(RELEASE_BUILD_1.4)/handoff
PORT_ARCS_BAD_DIR := $(BUILD)/port_arcs_bad
COMPARE_PORT_ARCS = python3 scripts/compare_port_arcs.py --release $(PORT_ARCS_RELEASE)

.PHONY: check-port-arcs port-arc-shifts test-port-arcs check-feed-points test-feed-points

# The shifts beyond 50 ps that chip integration is told of stand in doc/port_arc_shifts.rst, which
# make port-arc-shifts writes from the current hand-off views; a shift larger than stated fails, and
# so does a table measured from another release.
PORT_ARC_SHIFTS := doc/port_arc_shifts.rst

check-port-arcs: $(RELEASE_LIBS_1.4)
	$(call require_files,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib))
	@mkdir -p $(REPORTS)
	$(COMPARE_PORT_ARCS) --stated $(PORT_ARC_SHIFTS) $(PORT_ARCS_REFERENCE) $(HANDOFF_DIR) | tee $(REPORTS)/port_arcs.rpt

port-arc-shifts: $(RELEASE_LIBS_1.4)
	$(call require_files,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib))
	$(COMPARE_PORT_ARCS) --write-stated $(PORT_ARC_SHIFTS) $(PORT_ARCS_REFERENCE) $(HANDOFF_DIR) || true
	@test -s $(PORT_ARC_SHIFTS)

# The comparison must fail on a slow model whose clk arcs are all 60 ps late, and on nothing else.
# Stated at their size, those shifts pass; stated 20 ps smaller, or as measured from another release,
# they fail.
test-port-arcs: $(RELEASE_LIBS_1.4)
	@mkdir -p $(PORT_ARCS_BAD_DIR)
	python3 tests/cases/port_arcs_bad/shift_clock_arcs.py $(PORT_ARCS_REFERENCE)/$(DESIGN)_slow.lib \
	  $(PORT_ARCS_BAD_DIR)/$(DESIGN)_slow.lib 0.060
	cp $(PORT_ARCS_REFERENCE)/$(DESIGN)_typical.lib $(PORT_ARCS_REFERENCE)/$(DESIGN)_fast.lib $(PORT_ARCS_BAD_DIR)
	@if $(COMPARE_PORT_ARCS) $(PORT_ARCS_REFERENCE) $(PORT_ARCS_BAD_DIR) > $(PORT_ARCS_BAD_DIR)/compare.log; then \
	  echo "test-port-arcs: the comparison passed a model with shifted clk arcs"; exit 1; fi
	@grep -E '^Port arcs slow: FAIL, [0-9]+ of [0-9]+ arcs' $(PORT_ARCS_BAD_DIR)/compare.log && \
	  grep -E '^(s_axis_tdata|m_axis_tvalid) +[0-9]+ +\+60\.0 +[0-9]+ +FAIL' $(PORT_ARCS_BAD_DIR)/compare.log && \
	  grep -E '^reg_rdata +[0-9]+ +\+0\.0 +[0-9]+ +pass' $(PORT_ARCS_BAD_DIR)/compare.log && \
	  grep -E '^Port arcs typical: pass' $(PORT_ARCS_BAD_DIR)/compare.log && \
	  grep -E '^Port arcs fast: pass' $(PORT_ARCS_BAD_DIR)/compare.log || \
	  { cat $(PORT_ARCS_BAD_DIR)/compare.log; echo "test-port-arcs: the comparison failed for another reason"; exit 1; }
	@echo "test-port-arcs: the comparison failed on the shifted clk arcs alone, as it must"
	@echo "test-port-arcs: the shifted clk arcs, stated"
	$(COMPARE_PORT_ARCS) --write-stated $(PORT_ARCS_BAD_DIR)/stated.rst $(PORT_ARCS_REFERENCE) $(PORT_ARCS_BAD_DIR) \
	  > /dev/null || true
	@$(COMPARE_PORT_ARCS) --stated $(PORT_ARCS_BAD_DIR)/stated.rst $(PORT_ARCS_REFERENCE) $(PORT_ARCS_BAD_DIR) \
	    > $(PORT_ARCS_BAD_DIR)/stated.log || \
	  { cat $(PORT_ARCS_BAD_DIR)/stated.log; echo "test-port-arcs: the comparison failed on stated shifts"; exit 1; }
	@grep -E '^s_axis_tdata +[0-9]+ +\+60\.0 +[0-9]+ +stated' $(PORT_ARCS_BAD_DIR)/stated.log
	@echo "test-port-arcs: the comparison passed the stated shifts"
	@echo "test-port-arcs: the shifted clk arcs, stated 20 ps smaller"
	python3 tests/cases/port_arcs_bad/understate_shifts.py $(PORT_ARCS_BAD_DIR)/stated.rst $(PORT_ARCS_BAD_DIR)/understated.rst 20
	@if $(COMPARE_PORT_ARCS) --stated $(PORT_ARCS_BAD_DIR)/understated.rst $(PORT_ARCS_REFERENCE) $(PORT_ARCS_BAD_DIR) \
	    > $(PORT_ARCS_BAD_DIR)/understated.log; then \
	  echo "test-port-arcs: the comparison passed shifts larger than stated"; exit 1; fi
	@grep -E '^Port arcs slow: FAIL' $(PORT_ARCS_BAD_DIR)/understated.log && \
	  grep -E '^Port arcs typical: pass' $(PORT_ARCS_BAD_DIR)/understated.log || \
	  { cat $(PORT_ARCS_BAD_DIR)/understated.log; echo "test-port-arcs: the comparison failed for another reason"; exit 1; }
	@echo "test-port-arcs: the comparison failed on shifts larger than stated, as it must"
	@echo "test-port-arcs: the shifted clk arcs, stated from release 1.1"
	python3 tests/cases/port_arcs_bad/restate_release.py $(PORT_ARCS_BAD_DIR)/stated.rst $(PORT_ARCS_BAD_DIR)/stale.rst 1.1
	@if $(COMPARE_PORT_ARCS) --stated $(PORT_ARCS_BAD_DIR)/stale.rst $(PORT_ARCS_REFERENCE) $(PORT_ARCS_BAD_DIR) \
	    > $(PORT_ARCS_BAD_DIR)/stale.log; then \
	  echo "test-port-arcs: the comparison passed shifts stated from another release"; exit 1; fi
	@grep -E '^compare_port_arcs: FAIL, .* states shifts from release 1\.1, not from release $(PORT_ARCS_RELEASE)$$' \
	    $(PORT_ARCS_BAD_DIR)/stale.log || \
	  { cat $(PORT_ARCS_BAD_DIR)/stale.log; echo "test-port-arcs: the comparison failed for another reason"; exit 1; }
	@echo "test-port-arcs: the comparison failed on shifts stated from another release, as it must"

# supply feed points of the final layout against the committed list
FEED_LIST := signoff/$(DESIGN)_power.toml
FEED_POINTS_DEF ?= $(FINAL_STEM).def
FEED_POINTS_BAD_DIR := $(BUILD)/feed_points_bad

check-feed-points:
	$(call require_files,$(FEED_POINTS_DEF))
	python3 scripts/check_feed_points.py $(FEED_POINTS_DEF) $(FEED_LIST)

# the check must pass on straps where the list has them, and fail on one strap moved and on straps
# that are not on TopMetal1, each for its own reason
FEED_POINTS_FAULTS := moved_strap:FAIL,.22.points.differ no_straps:FAIL,.power_sources:.no.vertical.TopMetal1.strap
test-feed-points:
	python3 tests/cases/feed_points_bad/write_defs.py $(FEED_LIST) $(FEED_POINTS_BAD_DIR)
	@python3 scripts/check_feed_points.py $(FEED_POINTS_BAD_DIR)/$(DESIGN)_good.def $(FEED_LIST) > $(FEED_POINTS_BAD_DIR)/good.log || \
	  { cat $(FEED_POINTS_BAD_DIR)/good.log; echo "test-feed-points: the check failed on straps where the list has them"; exit 1; }
	@echo "test-feed-points: the check passed the straps where the list has them"
	@for entry in $(FEED_POINTS_FAULTS); do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; \
	  echo "test-feed-points: $$fault fault"; \
	  if python3 scripts/check_feed_points.py $(FEED_POINTS_BAD_DIR)/$(DESIGN)_$$fault.def $(FEED_LIST) \
	      > $(FEED_POINTS_BAD_DIR)/$$fault.log; then \
	    echo "test-feed-points: the check passed a layout with the $$fault fault"; exit 1; fi; \
	  grep -E "^Feed points: $$pattern" $(FEED_POINTS_BAD_DIR)/$$fault.log || \
	    { cat $(FEED_POINTS_BAD_DIR)/$$fault.log; echo "test-feed-points: the check failed for another reason"; exit 1; }; \
	done
	@echo "test-feed-points: the check failed on each bad layout as it must"
