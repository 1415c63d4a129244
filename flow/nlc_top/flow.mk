# nlc_top: tile views, ORFS synthesis, the outline, then our own stages through detailed placement
TOP_BUILD := $(BUILD)/nlc_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_ORFS := $(abspath $(TOP_BUILD)/orfs)
OUTLINE := $(BUILD)/outline
TILE_VIEWS := $(BUILD)/nlc_tile/views

TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/nlc_top_func.sdc constraints/nlc_top_shift.sdc

# DFFHQx4 has no scan twin, so it must not be chosen. The platform's own list
# is replaced on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TIME := /usr/bin/time -f "%e s elapsed, %M kB peak"
TOP_OPENROAD := TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) OUTLINE=$(OUTLINE) THREADS=$(THREADS) \
	$(TIME) openroad -exit -no_init -no_splash

.PHONY: tile-views outline top-synth top-floorplan top-place

tile-views: $(TILE_VIEWS)/nlc_tile.lef
outline: $(OUTLINE)/top.tcl
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_pins.odb
top-place: $(TOP_BUILD)/3_place.odb

# tile views
# They come from the routed tile once it exists, else from the tile after its
# clock tree, else from the placed one (right for the abstract, not for timing).
TILE_VIEW_SOURCE ?= $(lastword $(BUILD)/nlc_tile/3_place.odb $(wildcard $(BUILD)/nlc_tile/4_cts.odb $(BUILD)/nlc_tile/6_final.odb))
$(eval $(call stamp,tile-views,flow/nlc_tile/views.tcl flow/scripts/corner_liberty.tcl constraints/nlc_tile_func.sdc $(TILE_VIEW_SOURCE)))

$(TILE_VIEWS)/nlc_tile.lef: $(TILE_VIEW_SOURCE) $(BUILD)/stamps/tile-views.sum
	mkdir -p $(TILE_VIEWS) $(TOP_LOGS)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_DIR=$(TILE_VIEWS) \
	    $(TIME) openroad -exit -no_init -no_splash flow/nlc_tile/views.tcl \
	    > $(TOP_LOGS)/tile_views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/tile_views_$$corner.log; exit 1; }; \
	done

# synthesis of the LMS error filter on its own (error_config.mk)
ERROR_ORFS := $(abspath $(TOP_BUILD)/error_orfs)
$(eval $(call stamp,top-error-synth,rtl/nlc_pkg.sv rtl/nlc_top_pkg.sv rtl/nlc_lms_error.sv constraints/nlc_top_func.sdc \
  flow/nlc_top/error_config.mk flow/nlc_top/flow.mk))

$(TOP_BUILD)/1_error_synth.v: $(BUILD)/stamps/top-error-synth.sum
	rm -rf $(ERROR_ORFS)
	mkdir -p $(TOP_LOGS)
	$(TIME) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/nlc_top/error_config.mk WORK_HOME=$(ERROR_ORFS) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-yosys-canonicalize do-yosys \
	  > $(TOP_LOGS)/1_error_synth.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/1_error_synth.log; exit 1; }
	cp $(ERROR_ORFS)/reports/asap7/nlc_lms_error/base/synth_stat.txt $(TOP_BUILD)/1_error_synth_stat.txt
	cp $(ERROR_ORFS)/results/asap7/nlc_lms_error/base/1_2_yosys.v $@

# synthesis, with the tile, the error filter and the SRAMs as black boxes;
# the error filter's netlist is appended
$(eval $(call stamp,top-synth,$(TOP_RTL) $(TOP_SDC) flow/nlc_top/config.mk flow/nlc_top/synth_canonicalize.tcl flow/nlc_top/flow.mk))

$(TOP_BUILD)/1_synth.v: $(BUILD)/stamps/top-synth.sum $(TOP_BUILD)/1_error_synth.v
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_LOGS)
	$(TIME) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/nlc_top/config.mk WORK_HOME=$(TOP_ORFS) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-yosys-canonicalize do-yosys \
	  > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/1_synth.log; exit 1; }
	cat $(TOP_ORFS)/reports/asap7/nlc_top/base/synth_stat.txt $(TOP_BUILD)/1_error_synth_stat.txt \
	  > $(TOP_BUILD)/1_synth_stat.txt
	cat $(TOP_ORFS)/results/asap7/nlc_top/base/1_2_yosys.v $(TOP_BUILD)/1_error_synth.v > $@

# outline of the die and of the tile, from both netlists
$(eval $(call stamp,outline,flow/nlc_top/outline.tcl rtl/nlc_pkg.sv $(BUILD)/nlc_tile/1_synth.v $(TOP_BUILD)/1_synth.v))

$(OUTLINE)/top.tcl $(OUTLINE)/tile.tcl: $(BUILD)/nlc_tile/1_synth.v $(TOP_BUILD)/1_synth.v $(BUILD)/stamps/outline.sum
	mkdir -p $(TOP_LOGS)
	tclsh flow/nlc_top/outline.tcl $(BUILD)/nlc_tile/1_synth.v $(TOP_BUILD)/1_synth.v $(OUTLINE) \
	  > $(TOP_LOGS)/outline.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/outline.log; exit 1; }

# One OpenROAD stage: name, script, input file, other files it reads.
define top_stage
$(eval $(call stamp,top-$(1),flow/nlc_top/$(2) flow/nlc_top/load.tcl flow/nlc_top/flow.mk $(TOP_SDC) $(4)))
$(TOP_BUILD)/$(1).odb: $(3) $(BUILD)/stamps/top-$(1).sum
	mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports
	$(TOP_OPENROAD) flow/nlc_top/$(2) > $(TOP_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_1_floorplan,floorplan.tcl,$(TOP_BUILD)/1_synth.v $(OUTLINE)/top.tcl,\
  flow/scripts/scan_swap.tcl $(OUTLINE)/top.tcl $(TILE_VIEWS)/nlc_tile.lef))
# The outline and the tile's abstract are written before their checksums are
# taken. The abstract is rewritten with every set of tile views, mostly
# unchanged, so its content decides.
$(BUILD)/stamps/top-2_1_floorplan.sum $(BUILD)/stamps/top-2_3_pins.sum: $(OUTLINE)/top.tcl
$(BUILD)/stamps/top-2_1_floorplan.sum: $(TILE_VIEWS)/nlc_tile.lef
$(eval $(call top_stage,2_2_pdn,pdn.tcl,$(TOP_BUILD)/2_1_floorplan.odb,))
$(eval $(call top_stage,2_3_pins,pins.tcl,$(TOP_BUILD)/2_2_pdn.odb,$(OUTLINE)/top.tcl))
$(eval $(call top_stage,3_1_place_gp,place.tcl,$(TOP_BUILD)/2_3_pins.odb,))
$(eval $(call top_stage,3_2_clone,clone.tcl,$(TOP_BUILD)/3_1_place_gp.odb,\
  flow/scripts/clone_registers.tcl flow/scripts/register_loads.tcl))
$(eval $(call top_stage,3_3_scan,scan.tcl,$(TOP_BUILD)/3_2_clone.odb,flow/scripts/scan_stitch.tcl))
$(eval $(call top_stage,3_place,detail.tcl,$(TOP_BUILD)/3_3_scan.odb,))
