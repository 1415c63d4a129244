# nlc_top: clock trees, routing and final views, after flow.mk
TOP_BACKEND_INPUTS := flow/nlc_top/backend.mk
TILE_GDS := $(BUILD)/nlc_tile/6_final.gds

.PHONY: top-cts top-groute top-route top-eco top-final

top-cts: $(TOP_BUILD)/4_cts.odb
top-groute: $(TOP_BUILD)/5_1_groute.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_final.gds

$(eval $(call top_stage,4_cts,cts.tcl,$(TOP_BUILD)/3_place.odb,$(TOP_BACKEND_INPUTS) $(TILE_VIEWS)/nlc_tile_SS.lib $(TILE_VIEWS)/nlc_tile_FF.lib))
$(eval $(call top_stage,5_1_groute,global_route.tcl,$(TOP_BUILD)/4_cts.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_stage,5_2_route,detail_route.tcl,$(TOP_BUILD)/5_1_groute.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_stage,5_3_eco,eco.tcl,$(TOP_BUILD)/5_2_route.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_stage,6_final,finish.tcl,$(TOP_BUILD)/5_3_eco.odb $(TILE_GDS),$(TOP_BACKEND_INPUTS) $(TILE_GDS)))

# The final stage reads the tile's layout and writes the GDS, DEF, netlist
# and SPEF ahead of its database.
$(TOP_BUILD)/6_final.odb: export TILE_GDS := $(abspath $(TILE_GDS))
$(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb
	@test -f $@
