# own checks on the final databases, each with its run on a bad input
TILE_FINAL ?= $(BUILD)/nlc_tile/6_final.odb
TOP_FINAL ?= $(BUILD)/nlc_top/6_final.odb
CHECK_LOADS := openroad -exit -no_init -no_splash scripts/check_loads.tcl
CHECK_VT := openroad -exit -no_init -no_splash scripts/check_vt_share.tcl
NEGATIVE := $(BUILD)/checks/negative

.PHONY: check-loads check-utilization check-utilization-tile check-utilization-top
.PHONY: check-vt check-vt-tile check-vt-top xcheck
.PHONY: check-loads-negative check-utilization-negative check-vt-negative xcheck-negative

check-loads: $(TILE_FINAL)
	CHECK_ODB=$< BUILD=$(BUILD) $(CHECK_LOADS)

check-utilization: check-utilization-tile check-utilization-top
check-utilization-tile: $(TILE_FINAL)
	CHECK_TARGETS=scripts/targets/nlc_tile.tcl CHECK_ODB=$< CHECK_STAGE=final $(CHECK_FLOORPLAN)
check-utilization-top: $(TOP_FINAL)
	CHECK_TARGETS=scripts/targets/nlc_top.tcl CHECK_ODB=$< CHECK_STAGE=final $(CHECK_FLOORPLAN)

check-vt: check-vt-tile check-vt-top
check-vt-tile: $(TILE_FINAL)
	CHECK_ODB=$< $(CHECK_VT)
check-vt-top: $(TOP_FINAL)
	CHECK_ODB=$< $(CHECK_VT)

xcheck:
	BUILD=$(BUILD) tclsh scripts/xcheck/run.tcl

check-loads-negative: $(TILE_FINAL)
	mkdir -p $(NEGATIVE)
	BREAK=clones CHECK_ODB=$< BREAK_ODB=$(NEGATIVE)/merged_clones.odb $(BREAK_FLOORPLAN) > $(NEGATIVE)/break_clones.log 2>&1
	if CHECK_ODB=$(NEGATIVE)/merged_clones.odb BUILD=$(NEGATIVE) $(CHECK_LOADS) > $(NEGATIVE)/check_loads.log 2>&1; then \
	  echo "load check passed a tile with merged clones"; exit 1; \
	fi
	grep "^LOADS FAIL: [0-9]* datapath registers over" $(NEGATIVE)/check_loads.log

check-utilization-negative: $(TILE_FINAL)
	mkdir -p $(NEGATIVE)
	BREAK=rows CHECK_ODB=$< BREAK_ODB=$(NEGATIVE)/half_rows.odb $(BREAK_FLOORPLAN) > $(NEGATIVE)/break_rows.log 2>&1
	if CHECK_TARGETS=scripts/targets/nlc_tile.tcl CHECK_ODB=$(NEGATIVE)/half_rows.odb CHECK_STAGE=final \
	     $(CHECK_FLOORPLAN) > $(NEGATIVE)/check_rows.log 2>&1; then \
	  echo "utilization check passed a tile with half its rows"; exit 1; \
	fi
	grep -E "^utilization final .* FAIL$$" $(NEGATIVE)/check_rows.log

check-vt-negative: $(TILE_FINAL)
	mkdir -p $(NEGATIVE)
	BREAK=slvt CHECK_ODB=$< BREAK_ODB=$(NEGATIVE)/slvt.odb $(BREAK_FLOORPLAN) > $(NEGATIVE)/break_slvt.log 2>&1
	if CHECK_ODB=$(NEGATIVE)/slvt.odb $(CHECK_VT) > $(NEGATIVE)/check_slvt.log 2>&1; then \
	  echo "Vt check passed a tile with a third of its cells SLVT"; exit 1; \
	fi
	grep -E "SLVT share .* FAIL$$" $(NEGATIVE)/check_slvt.log

xcheck-negative:
	mkdir -p $(NEGATIVE)
	tclsh scripts/xcheck/break_reset.tcl $(NEGATIVE)/rtl
	if BUILD=$(NEGATIVE) XCHECK_RTL=$(NEGATIVE)/rtl/nlc_axi_regs.sv tclsh scripts/xcheck/run.tcl > $(NEGATIVE)/xcheck.log 2>&1; then \
	  echo "four-state run passed without the reset of s_axi_bvalid"; exit 1; \
	fi
	grep "s_axi_bvalid unknown in" $(NEGATIVE)/xcheck.log

# scan chain inputs and enables behind the functional mode's scan false paths
CHECK_SCAN_PATHS := openroad -exit -no_init -no_splash scripts/check_scan_paths.tcl
SCAN_PATHS_ENV = TILE_VIEWS=$(TILE_VIEWS) THREADS=2

.PHONY: check-scan-paths check-scan-paths-negative

check-scan-paths: $(TILE_FINAL) $(TOP_FINAL)
	TILE_ODB=$(TILE_FINAL) TOP_ODB=$(TOP_FINAL) $(SCAN_PATHS_ENV) $(CHECK_SCAN_PATHS)

# Three bad copies, one per rule: a data pin on a tile chain input, a tie
# cell at a tile register's SE pin and an inverter in front of one tile's
# scan_en pin. A fourth run reads the functional SDC without its case analysis.
check-scan-paths-negative: $(TILE_FINAL) $(TOP_FINAL)
	mkdir -p $(NEGATIVE)
	for mode in data tie invert; do \
	  TILE_ODB=$(TILE_FINAL) TOP_ODB=$(TOP_FINAL) SCAN_BREAK=$$mode BREAK_ODB=$(NEGATIVE)/scan_$$mode.odb \
	    $(SCAN_PATHS_ENV) $(CHECK_SCAN_PATHS) > $(NEGATIVE)/break_scan_$$mode.log 2>&1 || exit 1; \
	  tile=$(TILE_FINAL); top=$(TOP_FINAL); \
	  if [[ $$mode == invert ]]; then top=$(NEGATIVE)/scan_$$mode.odb; else tile=$(NEGATIVE)/scan_$$mode.odb; fi; \
	  if TILE_ODB=$$tile TOP_ODB=$$top $(SCAN_PATHS_ENV) $(CHECK_SCAN_PATHS) > $(NEGATIVE)/check_scan_$$mode.log 2>&1; then \
	    echo "scan path check passed a copy with a broken $$mode"; exit 1; \
	  fi; \
	done
	grep -E "^  scan_in\[[0-9]+\] reaches .*/D \(SDF" $(NEGATIVE)/check_scan_data.log
	grep -E "^  .*/SE \(SDF.* driven by scan_break_tie/L \(TIELO" $(NEGATIVE)/check_scan_tie.log
	grep -E "^  u_tile5/scan_en \(nlc_tile\) has an odd inversion count \(1\) from scan_en$$" $(NEGATIVE)/check_scan_invert.log
	sed '/^set_case_analysis 0 \[get_ports scan_en\]/d' constraints/nlc_top_func.sdc > $(NEGATIVE)/nlc_top_func_nocase.sdc
	if cmp -s constraints/nlc_top_func.sdc $(NEGATIVE)/nlc_top_func_nocase.sdc; then \
	  echo "no case analysis on scan_en to remove"; exit 1; \
	fi
	if TILE_ODB=$(TILE_FINAL) TOP_ODB=$(TOP_FINAL) FUNC_SDC=$(NEGATIVE)/nlc_top_func_nocase.sdc $(SCAN_PATHS_ENV) \
	     $(CHECK_SCAN_PATHS) > $(NEGATIVE)/check_scan_case.log 2>&1; then \
	  echo "scan path check passed a functional SDC without case analysis"; exit 1; \
	fi
	grep -E "^  scan_en has case value 'X'$$" $(NEGATIVE)/check_scan_case.log
