# nlc_tile: scan enable ECO on the routed database, after backend.mk
# It is not in the chain to the final stage yet: its detailed route still
# ends with violations on M4 beside a VSS via stack near the south edge.
.PHONY: tile-eco

tile-eco: $(TILE_BUILD)/5_3_eco.odb

$(eval $(call tile_stage,5_3_eco,eco.tcl,5_2_route.odb,$(TILE_BACKEND_INPUTS) flow/nlc_tile/eco.mk flow/scripts/clone_registers.tcl))
