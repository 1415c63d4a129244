# Kit Liberty of one corner, for the Vt flavors of the loaded database

proc read_corner_liberty {platform corner} {
  source $platform/liberty_suppressions.tcl
  set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> flavor]} continue
    dict for {group date} $dates {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$date.lib*]
    }
  }
}
