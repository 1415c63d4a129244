# nlc_top trim stage, after backend.mk: sizing in place of the last setup
# and slew misses on the slew stage's database. The final stage reads its
# database, so it is a prerequisite of the final stage here, beside the
# slew stage's database named in backend.mk.
.PHONY: top-trim
top-trim: $(TOP_BUILD)/5_6_trim.odb

$(eval $(call top_stage,5_6_trim,trim.tcl,$(TOP_BUILD)/5_5_slew.odb,$(TOP_BACKEND_INPUTS) flow/nlc_top/eco_procs.tcl flow/nlc_top/trim.mk))
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_6_trim.odb

# The slew and trim stages source flow/nlc_top/sizing_procs.tcl, so each has
# a second stamp on that file's content.
$(eval $(call stamp,top-sizing,flow/nlc_top/sizing_procs.tcl))
$(TOP_BUILD)/5_5_slew.odb: $(BUILD)/stamps/top-sizing.sum
$(TOP_BUILD)/5_6_trim.odb: $(BUILD)/stamps/top-sizing.sum
