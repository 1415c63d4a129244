# Boylebrook-NLC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
THREADS ?= 8
export TMPDIR := /tmp

# A stage depends on the checksum of its inputs, not on their dates, so a
# fresh checkout over a kept build folder redoes only what really changed.
define stamp
$(BUILD)/stamps/$(1).sum: FORCE
	@flow/stamp.sh $$@ $(2)
endef

.PHONY: FORCE
FORCE:

include flow/nlc_tile/flow.mk
include flow/nlc_tile/backend.mk
-include flow/nlc_top/flow.mk
-include flow/nlc_top/backend.mk
-include flow/nlc_top/reroute.mk
-include flow/nlc_top/trim.mk
include flow/scripts/route_rounds.mk
include scripts/checks.mk
include scripts/scan_shift/scan_shift.mk
include scripts/flat_timing/flat.mk
-include scripts/handoff.mk

# bench vectors from the reference model (generated files, committed)
.PHONY: vectors bench ci signoff bumps
vectors:
	python3 model/gen_cases.py

bench:
	signoff run signoff/nlc_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench-top
	signoff run signoff/nlc_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench-tile

ci:
	BUILD=$(BUILD) scripts/ci.sh

# both levels to GDS, the sign-off command and the project's own checks
signoff:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/signoff.sh

# IR-drop feed points of the top (generated file, committed)
bumps: $(BUILD)/nlc_top/2_2_pdn.odb
	BUMP_ODB=$< BUMP_OUT=signoff/nlc_top.bumps.toml openroad -exit -no_init -no_splash scripts/bump_sources.tcl

# floorplan and scan targets of the plan, and the same check on a broken copy
CHECK_FLOORPLAN := openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
BREAK_FLOORPLAN := openroad -exit -no_init -no_splash scripts/break_floorplan.tcl

.PHONY: check-floorplan-tile check-floorplan-top check-floorplan-negative
check-floorplan-tile: $(BUILD)/nlc_tile/3_1_place_gp.odb
	CHECK_TARGETS=scripts/targets/nlc_tile.tcl CHECK_ODB=$< CHECK_STAGE=global $(CHECK_FLOORPLAN)

check-floorplan-top: $(BUILD)/nlc_top/2_3_pins.odb
	CHECK_TARGETS=scripts/targets/nlc_top.tcl CHECK_ODB=$< CHECK_STAGE=floorplan $(CHECK_FLOORPLAN)

check-floorplan-negative: $(BUILD)/nlc_tile/3_1_place_gp.odb
	mkdir -p $(BUILD)/checks
	for mode in pins scan; do \
	  BREAK=$${mode%s} CHECK_ODB=$< BREAK_ODB=$(BUILD)/checks/broken_$$mode.odb $(BREAK_FLOORPLAN) > $(BUILD)/checks/break_$$mode.log 2>&1 || exit 1; \
	  if CHECK_TARGETS=scripts/targets/nlc_tile.tcl CHECK_ODB=$(BUILD)/checks/broken_$$mode.odb CHECK_STAGE=global \
	       $(CHECK_FLOORPLAN) > $(BUILD)/checks/check_$$mode.log 2>&1; then \
	    echo "floorplan check passed a database with a broken $$mode"; exit 1; \
	  fi; \
	  grep -E "^$$mode.* FAIL$$" $(BUILD)/checks/check_$$mode.log || { echo "no $$mode target failed"; exit 1; }; \
	done
