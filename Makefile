# ===========================================================================
# Makefile : Asyut-SYNC build, layout and sign-off
# ===========================================================================

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

DESIGN       ?= syncache_shard
BUILD_ROOT   ?= build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LEVELS        = syncache_shard syncache
VIEW_CORNERS  = slow typical fast
SIGNOFF_RUN   = signoff run -j $(THREADS)

# Flags of the sign-off runs that make signoff makes: --record to renew
# runs/signoff.csv from whole runs, --release for the release bars
SIGNOFF_FLAGS ?=

# Mutants run in CI from the first landing whose bench passes
CI_MUTANTS   ?= ,mutants

.PHONY: all bench model synth floorplan place cts route finish views \
        equiv early signoff checks cells check-cases ci ci-signoff ci-flow ci-equiv ci-early \
        ci-floorplan eco-rtl eco-bench eco-synth eco-patch eco eco-equiv release handoff clean FORCE

# ===========================================================================
# Content stamps
# ===========================================================================

# A stage's stamp holds the hash of every input file and setting. It is
# rewritten only when that hash changes, so a stage is redone when its
# inputs' content changes and never for a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

json_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# Environment of every tool run of one level
level_env = DESIGN=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SHARD_DIR=$(SHARD_DIR) PNR_SETTINGS=$(PNR_SETTINGS)

# Runs a command into a log, and shows the log's end if it fails
logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }

# ===========================================================================
# Levels
# ===========================================================================

# The top takes the shard with the late change
SHARD_DIR        = $(BUILD_ROOT)/syncache_shard_eco
SHARD_VIEWS      = $(SHARD_DIR)/views
SHARD_VIEW_FILES = $(SHARD_VIEWS)/syncache_shard.lef $(VIEW_CORNERS:%=$(SHARD_VIEWS)/syncache_shard_%.lib) \
                   $(VIEW_CORNERS:%=$(SHARD_VIEWS)/syncache_shard_%.clock)

syncache_shard_JSON       = designs/syncache_shard.json
syncache_shard_BLACKBOXES =
syncache_shard_VIEWS      =
syncache_JSON             = design.json
syncache_BLACKBOXES       = syncache_shard
syncache_VIEWS            = $(SHARD_VIEW_FILES)
syncache_LAYOUTS          = $(SHARD_DIR)/syncache_shard.gds

# level_rules(DESIGN): synthesis and layout stages of one level
define level_rules
$(1)_SOURCES = $$(call json_files,$$($(1)_JSON))
$(1)_SDC     = constraints/$(1).sdc
$(1)_FLOW    = flow/$(1).tcl $$(wildcard flow/common*.tcl) $(PNR_SETTINGS)

$(BUILD_ROOT)/$(1)/stamps/synth: FORCE
	$$(call content_stamp,$$($(1)_SOURCES) $$($(1)_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$$(SYNTH_VERSION) $$($(1)_BLACKBOXES))

$(BUILD_ROOT)/$(1)/synth/$(1).v: $(BUILD_ROOT)/$(1)/stamps/synth
	@mkdir -p $(BUILD_ROOT)/$(1)/synth
	@echo "synthesis of $(1)"
	@$$(call logged,$(BUILD_ROOT)/$(1)/synth/synth.log,$$(call level_env,$(1)) SYNTH_SDC=$$($(1)_SDC) SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' $$(call synth_command,$(BUILD_ROOT)/$(1)) $$($(1)_SOURCES))
	@$$(call synth_summary,$(BUILD_ROOT)/$(1)/synth/synth.log)

$(BUILD_ROOT)/$(1)/stamps/floorplan: FORCE | $(BUILD_ROOT)/$(1)/synth/$(1).v $$(if $$($(1)_VIEWS),$(SHARD_VIEWS)/done)
	$$(call content_stamp,$(BUILD_ROOT)/$(1)/synth/$(1).v $$($(1)_VIEWS) flow/floorplan.tcl $$($(1)_FLOW) $$($(1)_SDC) tools/tools.mk,$$(PNR_VERSION))

$(BUILD_ROOT)/$(1)/floorplan.odb: $(BUILD_ROOT)/$(1)/stamps/floorplan
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "floorplan of $(1)"
	@$$(call logged,$(BUILD_ROOT)/$(1)/logs/floorplan.log,$$(call level_env,$(1)) $$(PNR) flow/floorplan.tcl)
endef

# stage_rules(DESIGN,STAGE,PREVIOUS,OTHER_INPUTS): one layout stage after
# the floorplan
define stage_rules
$(BUILD_ROOT)/$(1)/stamps/$(2): FORCE | $(BUILD_ROOT)/$(1)/$(3).odb
	$$(call content_stamp,$(BUILD_ROOT)/$(1)/$(3).odb $$($(1)_VIEWS) flow/$(2).tcl $(4) $$($(1)_FLOW) $$($(1)_SDC) tools/tools.mk,$$(PNR_VERSION))

$(BUILD_ROOT)/$(1)/$(2).odb: $(BUILD_ROOT)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "$(2) of $(1)"
	@$$(call logged,$(BUILD_ROOT)/$(1)/logs/$(2).log,$$(call level_env,$(1)) $$(PNR) flow/$(2).tcl)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,floorplan,flow/spares.tcl)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,place)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,cts)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),finish,route,flow/gds.py flow/picture.tcl $($(level)_LAYOUTS))))

# The finishing run also writes the final DEF, netlist, parasitics, GDS and
# picture.
$(foreach level,$(LEVELS),$(eval $(BUILD_ROOT)/$(level)/finish.def $(BUILD_ROOT)/$(level)/$(level).gds: $(BUILD_ROOT)/$(level)/finish.odb ;))

# ===========================================================================
# Targets of one level (DESIGN=...)
# ===========================================================================

synth:     $(BUILD_ROOT)/$(DESIGN)/synth/$(DESIGN).v
floorplan: $(BUILD_ROOT)/$(DESIGN)/floorplan.odb
place:     $(BUILD_ROOT)/$(DESIGN)/place.odb
cts:       $(BUILD_ROOT)/$(DESIGN)/cts.odb
route:     $(BUILD_ROOT)/$(DESIGN)/route.odb
finish:    $(BUILD_ROOT)/$(DESIGN)/finish.odb $(BUILD_ROOT)/$(DESIGN)/$(DESIGN).gds

# ===========================================================================
# Shard views for the top
# ===========================================================================

$(SHARD_DIR)/stamps/views: FORCE | $(SHARD_DIR)/finish.odb
	$(call content_stamp,$(SHARD_DIR)/finish.odb flow/views.tcl $(syncache_shard_FLOW) $(syncache_shard_SDC) tools/tools.mk,$(PNR_VERSION) $(VIEW_CORNERS))

# Each corner is written by a run of its own, without the input driver of
# the SDC, so that every view has its own corner's clock-to-output and no
# driver delay in its arcs.
$(SHARD_VIEWS)/done: $(SHARD_DIR)/stamps/views
	@mkdir -p $(SHARD_VIEWS) $(SHARD_DIR)/logs
	@for corner in $(VIEW_CORNERS); do \
	    echo "views of syncache_shard, $$corner corner"; \
	    $(call logged,$(SHARD_DIR)/logs/views_$$corner.log,$(ECO_ENV) CORNER=$$corner SDC_NO_DRIVER=1 $(PNR) flow/views.tcl); \
	done
	@touch $@

views: $(SHARD_VIEWS)/done

# ===========================================================================
# Bench and models
# ===========================================================================

bench:
	SIM='$(SIM)' tb/run.sh

model:
	model/run.sh

# ===========================================================================
# Late change
# ===========================================================================

ECO_DIR     = $(BUILD_ROOT)/eco
ECO_PATCHES = eco/late_change.patch eco/late_change_bench.patch

# Fresh copies of rtl/ and tb/ with the late change applied. Neither patch
# may need fuzz, and the RTL patch no offset, since rtl/ is frozen. The bench
# patch is kept as locked, and the bench's dr4 has grown since it was made,
# so its later hunks apply at an offset. A failed patch leaves no copy
# behind.
eco-rtl:
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/stage
	@mkdir -p $(ECO_DIR)/stage
	@cp -r rtl tb $(ECO_DIR)/stage/
	@: > $(ECO_DIR)/patch.log
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_DIR)/stage -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch \
	        -i $(CURDIR)/$$patch > $(ECO_DIR)/patch_$$(basename $$patch .patch).log 2>&1 || { cat $(ECO_DIR)/patch_*.log; exit 1; }; \
	    cat $(ECO_DIR)/patch_$$(basename $$patch .patch).log >> $(ECO_DIR)/patch.log; \
	done
	@if grep -q "fuzz" $(ECO_DIR)/patch.log || grep -q "offset" $(ECO_DIR)/patch_late_change.log; then \
	    cat $(ECO_DIR)/patch.log; echo "a late-change patch does not apply cleanly"; exit 1; fi
	@mv $(ECO_DIR)/stage/rtl $(ECO_DIR)/stage/tb $(ECO_DIR)/
	@rm -rf $(ECO_DIR)/stage
	@echo "patched RTL and bench in $(ECO_DIR)"

# The bench on the patched copies, with the late change expected
eco-bench: eco-rtl
	sed 's|^rtl/|$(abspath $(ECO_DIR))/rtl/|; s|^tb/|$(abspath $(ECO_DIR))/tb/|' tb/syncache_tb.f > $(ECO_DIR)/syncache_tb.f
	tb/run.sh --files $(abspath $(ECO_DIR))/syncache_tb.f --plusarg +late_change $(ECO_DIR)/bench

# The shard with the late change is the routed shard patched in place: its
# synthesized netlist is the reference for equivalence, and its layout is
# the pre-change finish database with the patch gates from spares.
ECO_BUILD     = $(BUILD_ROOT)/syncache_shard_eco
ECO_SOURCES   = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(syncache_shard_SOURCES))
ECO_ENV       = DESIGN=syncache_shard BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PNR_SETTINGS=$(PNR_SETTINGS)

$(ECO_DIR)/rtl.done: FORCE
	@$(MAKE) --no-print-directory eco-rtl > /dev/null
	$(call content_stamp,$(ECO_SOURCES),patched)

$(ECO_BUILD)/stamps/synth: $(ECO_DIR)/rtl.done
	$(call content_stamp,$(ECO_SOURCES) $(syncache_shard_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

$(ECO_BUILD)/synth/syncache_shard.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_BUILD)/synth
	@echo "synthesis of syncache_shard with the late change"
	@$(call logged,$(ECO_BUILD)/synth/synth.log,$(ECO_ENV) SYNTH_SDC=$(syncache_shard_SDC) SYNTH_BLACKBOXES='' $(call synth_command,$(ECO_BUILD)) $(ECO_SOURCES))

$(ECO_BUILD)/stamps/patch: FORCE | $(BUILD_ROOT)/syncache_shard/finish.odb
	$(call content_stamp,$(BUILD_ROOT)/syncache_shard/finish.v scripts/eco_delta,seed 1)

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/stamps/patch
	@mkdir -p $(ECO_BUILD)/logs
	@echo "late-change patch of the routed syncache_shard"
	@$(call logged,$(ECO_BUILD)/logs/patch.log,scripts/eco_delta $(BUILD_ROOT)/syncache_shard/finish.v $@ --platform $(PLATFORM_DIR) --seed 1)
	@grep -h "^eco_delta" $(ECO_BUILD)/logs/patch.log

$(ECO_BUILD)/stamps/route: FORCE | $(ECO_BUILD)/patch.tcl
	$(call content_stamp,$(BUILD_ROOT)/syncache_shard/finish.odb $(ECO_BUILD)/patch.tcl flow/eco.tcl $(syncache_shard_FLOW) $(syncache_shard_SDC) tools/tools.mk,$(PNR_VERSION))

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/stamps/route
	@mkdir -p $(ECO_BUILD)/logs
	@echo "late change on the routed syncache_shard"
	@$(call logged,$(ECO_BUILD)/logs/eco.log,$(ECO_ENV) ECO_START=$(BUILD_ROOT)/syncache_shard/finish.odb ECO_PATCH=$(ECO_BUILD)/patch.tcl $(PNR) flow/eco.tcl)
	@grep -h "^ECO" $(ECO_BUILD)/logs/eco.log

$(ECO_BUILD)/stamps/finish: FORCE | $(ECO_BUILD)/route.odb
	$(call content_stamp,$(ECO_BUILD)/route.odb flow/finish.tcl flow/gds.py flow/picture.tcl $(syncache_shard_FLOW) $(syncache_shard_SDC) tools/tools.mk,$(PNR_VERSION))

$(ECO_BUILD)/finish.odb: $(ECO_BUILD)/stamps/finish
	@echo "finish of syncache_shard with the late change"
	@$(call logged,$(ECO_BUILD)/logs/finish.log,$(ECO_ENV) $(PNR) flow/finish.tcl)

$(ECO_BUILD)/finish.def $(ECO_BUILD)/syncache_shard.gds $(ECO_BUILD)/finish.v: $(ECO_BUILD)/finish.odb ;

eco-synth: $(ECO_BUILD)/synth/syncache_shard.v
eco-patch: $(ECO_BUILD)/patch.tcl
eco: $(ECO_BUILD)/finish.odb $(ECO_BUILD)/synth/syncache_shard.v

# The patched layout against the patched RTL
eco-equiv: $(ECO_BUILD)/finish.odb $(ECO_DIR)/rtl.done
	$(ECO_ENV) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV) syncache_shard $(ECO_BUILD)/finish.odb $(ECO_BUILD)/equiv $(ECO_SOURCES)

# ===========================================================================
# Equivalence of the placed shard
# ===========================================================================

$(BUILD_ROOT)/$(DESIGN)/stamps/equiv: FORCE | $(BUILD_ROOT)/$(DESIGN)/place.odb
	$(call content_stamp,$(BUILD_ROOT)/$(DESIGN)/place.odb $($(DESIGN)_SOURCES) $(EQUIV_SCRIPT) tools/tools.mk,$(EQUIV_VERSION) $(EQUIV_WALL_S))

$(BUILD_ROOT)/$(DESIGN)/equiv/pass: $(BUILD_ROOT)/$(DESIGN)/stamps/equiv
	@echo "equivalence of the placed $(DESIGN) against its RTL"
	@$(call level_env,$(DESIGN)) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_STAGES=$(BUILD_ROOT)/$(DESIGN)/synth/stages \
	    $(EQUIV) $(DESIGN) $(BUILD_ROOT)/$(DESIGN)/place.odb $(BUILD_ROOT)/$(DESIGN)/equiv $($(DESIGN)_SOURCES)
	@touch $@

equiv: $(BUILD_ROOT)/$(DESIGN)/equiv/pass

# ===========================================================================
# Sign-off
# ===========================================================================

early: $(BUILD_ROOT)/syncache_shard/place.odb $(BUILD_ROOT)/syncache/synth/syncache.v
	$(SIGNOFF_RUN) signoff/syncache_shard.toml --early $(BUILD_ROOT)/syncache_shard/place.def --out $(BUILD_ROOT)/signoff/syncache_shard.early
	$(SIGNOFF_RUN) signoff/syncache.toml --early $(BUILD_ROOT)/syncache/synth/syncache.v --out $(BUILD_ROOT)/signoff/syncache.early

# Every level is judged even when one fails, and the own checks run after
# them, so that every miss of a run is seen. The shard is judged before and
# after the late change. The top takes the shards' power from the changed
# shard's run just made, so it is judged only if that run was whole and read
# the shard files that the top reads.
signoff: $(BUILD_ROOT)/syncache_shard/finish.odb $(SHARD_DIR)/finish.odb $(ECO_BUILD)/synth/syncache_shard.v views $(BUILD_ROOT)/syncache/finish.odb
	@status=0; \
	$(SIGNOFF_RUN) signoff/syncache_shard.toml $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/syncache_shard || status=1; \
	$(SIGNOFF_RUN) signoff/syncache_shard_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/syncache_shard_eco || status=1; \
	if scripts/shard_run_current --build-root $(BUILD_ROOT) --shard-dir $(SHARD_DIR); then \
	    $(SIGNOFF_RUN) signoff/syncache.toml $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/syncache || status=1; \
	else \
	    status=1; \
	fi; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# The release procedure, from a clean clone of the commit named in the
# README and an empty build folder: every level built and judged with the
# release bars, the own checks, the hand-off of what was judged, and the
# own checks against broken inputs.
release:
	@if [ -n "$$(git status --porcelain)" ]; then git status --short; echo "release: the working tree is not clean"; exit 1; fi
	@if [ -n "$$(ls -A $(BUILD_ROOT)/ 2>/dev/null)" ]; then echo "release: $(BUILD_ROOT)/ is not empty"; exit 1; fi
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-cases

# ===========================================================================
# Hand-off
# ===========================================================================

# Views of both levels for chip integration, with a manifest that names the
# sign-off run behind each file (runs/handoff_runs.toml)
handoff: $(SHARD_DIR)/finish.odb views $(BUILD_ROOT)/syncache/finish.odb
	PNR='$(PNR)' PNR_VERSION='$(PNR_VERSION)' THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    scripts/handoff --build-root $(BUILD_ROOT) --shard-dir $(notdir $(SHARD_DIR)) --out $(BUILD_ROOT)/handoff

# ===========================================================================
# Own checks
# ===========================================================================

# What sign-off does not measure: scan shift through every chain, reset in
# four-state simulation, floorplan and scan targets, threshold mix and
# keep-out, and flat timing of the top with its eight shards
CHECKS_DIR = $(BUILD_ROOT)/checks
CHECK_ENV  = BUILD_ROOT=$(BUILD_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PNR='$(PNR)' SIM='$(SIM)' SHARD_DIR=$(SHARD_DIR)
CHECK_RUNS = scan_shift_syncache_shard scan_shift_syncache reset_x floorplan_syncache_shard floorplan_syncache \
             targets_syncache_shard targets_syncache flat_timing bumps

checks: $(SHARD_DIR)/finish.odb $(BUILD_ROOT)/syncache/finish.odb
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for check in $(CHECK_RUNS); do \
	    echo "own check $$check"; \
	    $(MAKE) --no-print-directory check-$$check > $(CHECKS_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    tail -n 2 $(CHECKS_DIR)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

check-scan_shift_%:
	$(CHECK_ENV) scripts/scan_shift $* --work $(CHECKS_DIR)/scan_shift_$*

check-reset_x:
	$(CHECK_ENV) RESET_X_WORK=$(CHECKS_DIR)/reset_x scripts/reset_x

check-floorplan_%:
	$(call level_env,$*) $(PNR) scripts/check_floorplan.tcl

check-targets_%:
	$(CHECK_ENV) scripts/check_targets $*

check-flat_timing:
	$(CHECK_ENV) $(PNR) scripts/flat_timing.tcl

# The committed bump model (a generated file) against the one that this
# build's floorplan gives, its first line aside, which names the DEF's path
BUMP_MODEL ?= signoff/syncache.bumps.toml
check-bumps: $(BUILD_ROOT)/syncache/floorplan.odb
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/bump_sources.py $(BUILD_ROOT)/syncache/floorplan.def $(CHECKS_DIR)/bumps.toml
	@grep -v '^# Generated by' $(CHECKS_DIR)/bumps.toml > $(CHECKS_DIR)/bumps.body
	@grep -v '^# Generated by' $(BUMP_MODEL) > $(CHECKS_DIR)/bumps.committed
	@if diff -q $(CHECKS_DIR)/bumps.body $(CHECKS_DIR)/bumps.committed > /dev/null; then \
	    echo "bump model: $(BUMP_MODEL) equals the one from this floorplan"; \
	else \
	    { diff $(CHECKS_DIR)/bumps.body $(CHECKS_DIR)/bumps.committed || true; } | head -n 6; \
	    echo "bump model: FAIL $(BUMP_MODEL) differs from the one from this floorplan; run scripts/bump_sources.py"; exit 1; \
	fi

# Placed cells of each level by kind, against the planned size; fails over
# the recovery targets (hold and repair buffers, global-route overflow)
cells: $(SHARD_DIR)/finish.odb $(BUILD_ROOT)/syncache/finish.odb
	scripts/cell_table --build-root $(BUILD_ROOT) --shard-dir $(SHARD_DIR)

# Each own check against inputs broken on purpose, which it must fail
check-cases: $(BUILD_ROOT)/syncache_shard/finish.odb $(BUILD_ROOT)/syncache/finish.odb
	@for script in tests/cases/*/run.sh; do \
	    echo "cases of $$(basename $$(dirname $$script))"; \
	    $(CHECK_ENV) bash $$script || exit 1; \
	done

all: signoff

# ===========================================================================
# Continuous integration
# ===========================================================================

ci: ci-signoff ci-flow ci-equiv ci-early ci-floorplan

# The top and the changed shard read the patched RTL and bench in build/eco
ci-signoff: $(ECO_DIR)/rtl.done
	$(SIGNOFF_RUN) signoff/syncache.toml --only lock,design,bench,coverage$(CI_MUTANTS) --out $(BUILD_ROOT)/signoff/syncache.ci
	$(SIGNOFF_RUN) signoff/syncache_shard.toml --only lock,design,bench,coverage$(CI_MUTANTS) --out $(BUILD_ROOT)/signoff/syncache_shard.ci
	$(SIGNOFF_RUN) signoff/syncache_shard_eco.toml --only lock,design,bench,coverage$(CI_MUTANTS) --out $(BUILD_ROOT)/signoff/syncache_shard_eco.ci

ci-flow:
	$(MAKE) place DESIGN=syncache_shard

ci-equiv:
	$(MAKE) equiv DESIGN=syncache_shard

ci-early: early

ci-floorplan: $(BUILD_ROOT)/syncache_shard/place.odb
	@echo "floorplan and scan targets of the placed syncache_shard"
	@$(call logged,$(BUILD_ROOT)/syncache_shard/logs/check_floorplan.log,$(call level_env,syncache_shard) $(PNR) scripts/check_floorplan.tcl)
	@grep -h "^utilization\|^check_floorplan" $(BUILD_ROOT)/syncache_shard/logs/check_floorplan.log

clean:
	rm -rf $(addprefix $(BUILD_ROOT)/,$(LEVELS) signoff)

FORCE:
