# The skew, slew and trim stages also source flow/nlc_top/reroute_procs.tcl, so
# each has a second stamp on that file's content.
$(eval $(call stamp,top-reroute,flow/nlc_top/reroute_procs.tcl))
$(TOP_BUILD)/5_4_skew.odb: $(BUILD)/stamps/top-reroute.sum
$(TOP_BUILD)/5_5_slew.odb: $(BUILD)/stamps/top-reroute.sum
$(TOP_BUILD)/5_6_trim.odb: $(BUILD)/stamps/top-reroute.sum
