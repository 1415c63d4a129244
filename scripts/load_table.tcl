# Load count of every nlc_tile register, in openroad
# env: LOAD_ODB, LOAD_REPORT, TILE_BUILD, THREADS

proc fail {message} {
  puts "LOAD REPORT FAIL: $message"
  exit 1
}

foreach name {LOAD_ODB LOAD_REPORT TILE_BUILD THREADS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set odb $::env(LOAD_ODB)
set report_file $::env(LOAD_REPORT)
if {![file readable $odb]} {
  fail "$odb is missing"
}
file delete -force $report_file

if {[catch {

# The flow's own settings give the Liberty views, which tell buffers and
# inverters from logic, and the control registers that the limit exempts.
source flow/nlc_tile/load.tcl
source flow/scripts/register_loads.tcl
read_db $odb
set block [ord::get_db_block]

# A buffer without a Liberty view would count as one load and hide the sinks behind it.
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![llength [get_lib_cells -quiet */[$master getName]]]} {
    lappend missing [$master getName]
  }
}
if {[llength $missing]} {
  error "no Liberty view for [llength [lsort -unique $missing]] cells, such as [lindex $missing 0]"
}

# datapath and control registers, clones by name
set datapath {}
set control {}
set originals {}
set clones 0
foreach count [register_loads::count] {
  lassign $count name loads
  set plain [string map {\\ {}} $name]
  set exempt 0
  foreach pattern $control_registers {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {$exempt} {
    lappend control [list $plain $loads]
    continue
  }
  lappend datapath [list $plain $loads]
  if {[regexp {^(.*)_clone[0-9]+$} $plain -> original]} {
    incr clones
    dict set originals $original 1
  }
}
if {![llength $datapath]} {
  error "no datapath registers in $odb"
}

set histogram {}
foreach item $datapath {
  dict incr histogram [lindex $item 1]
}

set report [open $report_file w]
puts $report "nlc_tile register loads, $odb"
puts $report "Loads are the cell inputs that a register's output reaches through buffers and"
puts $report "inverters. Clock, scan and reset pins are not loads."
puts $report ""
puts $report [format "%-40s %6d" "Registers" [expr {[llength $datapath] + [llength $control]}]]
puts $report [format "%-40s %6d" "Datapath registers" [llength $datapath]]
puts $report [format "%-40s %6d" "  clones among them" $clones]
puts $report [format "%-40s %6d" "  registers that have clones" [dict size $originals]]
puts $report [format "%-40s %6d" "Control registers, exempt" [llength $control]]
puts $report [format "%-40s %6d" "Most loads of a datapath register" [lindex $datapath 0 1]]
puts $report ""
puts $report "Datapath registers by load count"
puts $report [format "%6s %10s" loads registers]
foreach loads [lsort -integer [dict keys $histogram]] {
  puts $report [format "%6d %10d" $loads [dict get $histogram $loads]]
}
puts $report ""
puts $report "Datapath registers, most loads first"
foreach item $datapath {
  puts $report [format "%6d  %s" [lindex $item 1] [lindex $item 0]]
}
puts $report ""
puts $report "Control registers ($control_registers)"
foreach item $control {
  puts $report [format "%6d  %s" [lindex $item 1] [lindex $item 0]]
}
close $report

} message]} {
  fail $message
}
puts "LOAD REPORT: [llength $datapath] datapath registers, at most [lindex $datapath 0 1] loads, $clones clones, report $report_file"
