# One mode's constraints as the final layout resolves them, in openroad
# env: SDC_LEVEL (nlc_tile or nlc_top), SDC_MODE (func or shift), SDC_SOURCE (final database), SDC_OUT, TILE_VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set source $::env(SDC_SOURCE)

read_db $source

# slow corner: the kit's cells for the Vt flavors in use, then the blocks
source $platform/liberty_suppressions.tcl
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> flavor]} {
    dict for {group date} $dates {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_$date.lib*]
    }
  }
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    if {[$master getName] eq "nlc_tile"} {
      read_liberty $::env(TILE_VIEWS)/nlc_tile_SS.lib
    } else {
      read_liberty $platform/lib/NLDM/[$master getName].lib
    }
  }
}
read_spef [file rootname $source].spef

# The SDC puts its port budgets against the register nearest the mean clock
# arrival. With the slow corner alone loaded, that register is the one
# nearest at SS.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp -digits 3 $::env(SDC_OUT)
