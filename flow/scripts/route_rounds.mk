# The detailed-route stages of both levels and the top's ECO stages source
# flow/scripts/route_rounds.tcl, so each has a second stamp on that file's
# content.
$(eval $(call stamp,route-rounds,flow/scripts/route_rounds.tcl))
$(TILE_BUILD)/5_2_route.odb: $(BUILD)/stamps/route-rounds.sum
$(TOP_BUILD)/5_2_route.odb: $(BUILD)/stamps/route-rounds.sum
$(TOP_BUILD)/5_3_eco.odb: $(BUILD)/stamps/route-rounds.sum
$(TOP_BUILD)/5_4_skew.odb: $(BUILD)/stamps/route-rounds.sum
$(TOP_BUILD)/5_5_slew.odb: $(BUILD)/stamps/route-rounds.sum
$(TOP_BUILD)/5_6_trim.odb: $(BUILD)/stamps/route-rounds.sum
