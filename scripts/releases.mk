# Rebuilds of releases 1.0 and 1.1

RELEASES := build/releases
RELEASE_VERSIONS := 1.0 1.1

RELEASE_COMMIT_1.0 := 72e24a9
RELEASE_GOALS_1.0 := layout handoff
RELEASE_BUILD_1.0 := $(RELEASES)/1.0/build/$(DESIGN)

# Release 1.1 is an ECO on release 1.0's final database, so its tree builds release 1.0's layout
# first. Started from the ECO goals alone on a clean tree, the layout stages inherit the ECO's stamp
# folder and stop.
RELEASE_COMMIT_1.1 := b814256
RELEASE_GOALS_1.1 := layout eco1-layout eco1-handoff
RELEASE_BUILD_1.1 := $(RELEASES)/1.1/build/eco1

# The release trees pin eight threads in their tool settings. A command-line THREADS overrides that,
# so the rebuilds keep to four.
RELEASE_THREADS := 4

RELEASE_DEF_1.0 := $(RELEASE_BUILD_1.0)/final/$(DESIGN)_final.def
RELEASE_DEF_1.1 := $(RELEASE_BUILD_1.1)/final/$(DESIGN)_final.def
RELEASE_LIBS_1.0 := $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_BUILD_1.0)/handoff/$(DESIGN)_$(corner).lib)
RELEASE_LIBS_1.1 := $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_BUILD_1.1)/handoff/$(DESIGN)_$(corner).lib)
RELEASE_FILES_1.0 := $(RELEASE_DEF_1.0) $(RELEASE_LIBS_1.0)
RELEASE_FILES_1.1 := $(RELEASE_DEF_1.1) $(RELEASE_LIBS_1.1)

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
	printf 'release %s\ncommit %s\ngoals %s\nthreads %s\nseconds %s\n' \
	  $* $$commit '$(RELEASE_GOALS_$*)' $(RELEASE_THREADS) $$seconds > $@; \
	echo "release-$*: rebuilt in $$seconds s"

# files of the releases that other rules read
$(RELEASE_FILES_1.0): | $(RELEASES)/1.0/build/release.stamp
$(RELEASE_FILES_1.1): | $(RELEASES)/1.1/build/release.stamp
$(RELEASE_FILES_1.0) $(RELEASE_FILES_1.1):
	@test -s $@ || { echo "$@ is missing, remove the release's stamp to rebuild it"; exit 1; }

# Report the commit and the time of the rebuild, which the stamp keeps.
define release_summary
	@echo "release-$(1): $$(grep -E '^(commit|seconds) ' $(RELEASES)/$(1)/build/release.stamp | tr '\n' ' ')"
endef

release-1.0: $(RELEASE_FILES_1.0)
	$(call release_summary,1.0)

release-1.1: $(RELEASE_FILES_1.1)
	$(call release_summary,1.1)

