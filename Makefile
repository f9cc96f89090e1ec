SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD := timeout 2h openroad -no_init -threads 4 -exit
STAMP := $(PYTHON) scripts/stamp.py

# STAGE STAMPS
# $(call stamp,STAMP,INPUT FILES,SETTINGS) makes a rule that rewrites the
# stamp whenever the inputs' content or the settings change. A stage's result
# depends on its stamp, not on the inputs' dates.
define stamp
$(1): $(2) FORCE
	@$$(STAMP) $$@ $(2) -- $(3)
endef

# $(call run_openroad,SCRIPT,LOG,ENVIRONMENT) keeps the whole log and shows
# the flow's own messages, or the log's end when the run fails. Its wall time
# goes to stage_times.txt beside the log.
define run_openroad
mkdir -p $(dir $(2))
start=$$(date +%s); $(3) $(OPENROAD) $(1) > $(2) 2>&1 || { tail -n 30 $(2); false; }; \
  $(call stage_time,$(2),$$start)
grep -E '^\[INFO FLW|^\[ERROR' $(2) || true
endef

# $(call stage_time,LOG,START) appends the log's name and the seconds since
# START to stage_times.txt in the log's folder.
stage_time = echo "$(notdir $(1)) $$(( $$(date +%s) - $(2) )) s $$(date -u +%FT%TZ)" >> $(dir $(1))stage_times.txt

# LEVELS
# The top places the tile's views, so its rules may depend on the tile's.
include flow/rename_tile/tile.mk
-include flow/rename_unit/unit.mk
include flow/common/checks.mk
include flow/common/reports.mk
include flow/common/sdc.mk

.PHONY: all FORCE
all: rename_tile $(if $(wildcard flow/rename_unit/unit.mk),rename_unit)
FORCE:

# CONTINUOUS INTEGRATION
# The function checks, the tile through placement and the top through its
# early checks run side by side, each with its own output folder.
CI := build/ci
.PHONY: ci ci-model ci-function-unit ci-function-tile ci-tile ci-unit ci-targets
ci: export TILE_VIEW_STAGE := place
ci:
	$(MAKE) -j3 --output-sync=target ci-model ci-function-unit ci-function-tile ci-tile ci-unit
	$(MAKE) ci-targets

ci-model:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) tests/cases/gen_cases.py --check

ci-function-unit:
	signoff run signoff/rename_unit.toml --only lock,design,bench,coverage,mutants --out $(CI)/rename_unit

ci-function-tile:
	signoff run signoff/rename_tile.toml --only lock,design,bench,mutants --out $(CI)/rename_tile

ci-tile: rename_tile-place
	signoff run signoff/rename_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(CI)/rename_tile.early

ci-targets: rename_tile-place $(UNIT_RESULTS)/2_3_pdn.odb
	openroad -python -exit scripts/check_targets.py --level rename_tile --odb $(TILE_RESULTS)/3_place.odb --config flow/rename_tile/config.mk
	openroad -python -exit scripts/check_targets.py --level rename_unit --floorplan --odb $(UNIT_RESULTS)/2_3_pdn.odb --config flow/rename_unit/config.mk
	tests/targets/run_negative.sh
	$(MAKE) rename_tile-scan-shift rename_tile-xprop rename_unit-xprop checks-tests

# SIGN-OFF
# Every level from synthesis to GDS, then the sign-off command at each level
# and the project's own checks on the final databases. -k lets every check
# run and report before make stops on the first that failed.
# The tile's sign-off runs beside the top's build, and the top's sign-off
# beside the own checks. The power and IR reports follow, from that run,
# even when a check has failed. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-checks signoff-rename_tile signoff-rename_unit
signoff:
	$(MAKE) rename_tile
	$(MAKE) -j2 -k --output-sync=target rename_unit signoff-rename_tile
	status=0; $(MAKE) -j2 -k --output-sync=target signoff-rename_unit signoff-checks || status=$$?; \
	  $(MAKE) reports || status=1; exit $$status

signoff-rename_tile signoff-rename_unit: signoff-%:
	mkdir -p $(SIGNOFF_OUT)
	start=$$(date +%s); status=0; signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$* || status=$$?; \
	  $(call stage_time,$(SIGNOFF_OUT)/signoff_$*,$$start); exit $$status

signoff-checks:
	$(MAKE) -k checks rename_unit-power CHECK_STAGE=6_final

# RELEASE
# signoff run --release holds each level's main figures within 2% of
# runs/signoff.csv and cannot write it, so a release follows a `make signoff
# SIGNOFF_FLAGS=--record` whose runs/signoff.csv is committed. The tile goes
# first, since the top's levels check reads the tile's report.
.PHONY: release
release:
	$(MAKE) signoff-rename_tile SIGNOFF_FLAGS=--release
	$(MAKE) signoff-rename_unit SIGNOFF_FLAGS=--release

# HAND-OFF
# What chip integration takes from both levels, in build/handoff.
include flow/common/handoff.mk
