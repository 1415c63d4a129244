# Scan paths behind the functional mode's scan false paths, in openroad with TILE_ODB and TOP_ODB set

# We follow nets through buffers and inverters only, as the Liberty view
# tells them. A cell without a Liberty view counts as logic, so it fails.
# With SCAN_BREAK and BREAK_ODB set, the script writes a bad copy of one
# level for the negative test instead of checking.

proc fail {message} {
  puts "SCAN PATHS FAIL: $message"
  exit 1
}

foreach name {TILE_ODB TOP_ODB TILE_VIEWS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set functional_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/nlc_top_func.sdc"}]
foreach file [list $::env(TILE_ODB) $::env(TOP_ODB) $::env(TILE_VIEWS)/nlc_tile_SS.lib $functional_sdc flow/nlc_top/load.tcl] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# buffer, inverter or the empty string
proc repeater_kind {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return ""
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  if {$inputs != 1 || $outputs != 1} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

# Every load that an input port reaches through buffers and inverters, as
# {kind iterm-or-bterm inversions}. Kinds are pin, port and driver, where
# driver is a second driver on one of the nets.
proc port_loads {bterm} {
  set loads {}
  set queue [list [list [$bterm getNet] NULL 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net from inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getBTerms] {
      if {$other ne $bterm} {
        lappend loads [list port $other $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $from || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        lappend loads [list driver $iterm $inversions]
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {$kind eq ""} {
        lappend loads [list pin $iterm $inversions]
        continue
      }
      set output [$inst getFirstOutput]
      lappend queue [list [$output getNet] $output [expr {$inversions + ($kind eq "inverter")}]]
    }
  }
  return $loads
}

# The source of an input pin through buffers and inverters, as
# {port name inversions} or {error message}
proc pin_source {iterm} {
  set inversions 0
  set pin $iterm
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return [list error "[pin_name $pin] is not connected"]
    }
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend drivers [list port $bterm]
      }
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [list pin $other]
      }
    }
    if {[llength $drivers] != 1} {
      return [list error "net [$net getName] has [llength $drivers] drivers"]
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      return [list port [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set repeater [repeater_kind $inst]
    if {$repeater eq ""} {
      return [list error "driven by [pin_name $driver]"]
    }
    if {$repeater eq "inverter"} {
      incr inversions
    }
    set pin [signal_input $inst]
  }
  return [list error "no port within $depth repeaters"]
}

# why an enable pin does not follow scan_en, or the empty string
proc enable_problem {iterm} {
  set source [pin_source $iterm]
  if {[lindex $source 0] eq "error"} {
    return "[pin_name $iterm] [lindex $source 1]"
  }
  if {[lindex $source 1] ne "scan_en"} {
    return "[pin_name $iterm] follows port [lindex $source 1]"
  }
  if {[lindex $source 2] % 2} {
    return "[pin_name $iterm] has an odd inversion count ([lindex $source 2]) from scan_en"
  }
  return ""
}

proc report_check {label counts failures} {
  puts "$label: $counts [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  foreach line [lrange $failures 0 19] {
    puts "  $line"
  }
  if {[llength $failures] > 20} {
    puts "  and [expr {[llength $failures] - 20}] more"
  }
  return [llength $failures]
}

proc chain_ports {block prefix} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${prefix}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      dict set ports $index $bterm
    }
  }
  set sorted {}
  foreach index [lsort -integer [dict keys $ports]] {
    dict set sorted $index [dict get $ports $index]
  }
  return $sorted
}

proc first_si_load {block} {
  dict for {index bterm} [chain_ports $block scan_in] {
    foreach load [port_loads $bterm] {
      lassign $load kind iterm
      if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
  }
  error "no SI pin behind the tile's scan_in ports"
}

if {[catch {

set ::env(TOP_BUILD) [file dirname $::env(TOP_ODB)]
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 2
}
source flow/nlc_top/load.tcl

# negative test copies
if {[info exists ::env(SCAN_BREAK)]} {
  if {![info exists ::env(BREAK_ODB)]} {
    fail "BREAK_ODB is not set"
  }
  set mode $::env(SCAN_BREAK)
  switch $mode {
    data {
      # the net at the first SI pin also drives the D pin of another register
      read_db $::env(TILE_ODB)
      set block [ord::get_db_block]
      set si [first_si_load $block]
      set data ""
      foreach inst [$block getInsts] {
        if {$inst ne [$si getInst] && [string match SDF* [[$inst getMaster] getName]]} {
          set data [$inst findITerm D]
          break
        }
      }
      if {$data eq ""} {
        error "no second scan register in the tile"
      }
      $data disconnect
      $data connect [$si getNet]
      puts "Connected [pin_name $data] to net [[$si getNet] getName]."
    }
    tie {
      # the register at the first SI pin takes its SE from a tie cell
      read_db $::env(TILE_ODB)
      set block [ord::get_db_block]
      set enable [[[first_si_load $block] getInst] findITerm SE]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_break_tie]
      set net [odb::dbNet_create $block scan_break_low]
      $enable disconnect
      $enable connect $net
      [$tie findITerm L] connect $net
      puts "Drove [pin_name $enable] from [$tie getName]."
    }
    invert {
      # an inverter in front of one tile's scan_en pin
      read_db $::env(TOP_ODB)
      set block [ord::get_db_block]
      set enable [[$block findInst u_tile5] findITerm scan_en]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] scan_break_inverter]
      set net [odb::dbNet_create $block scan_break_inverted]
      [$inverter findITerm A] connect [$enable getNet]
      $enable disconnect
      $enable connect $net
      [$inverter findITerm Y] connect $net
      puts "Put [$inverter getName] in front of [pin_name $enable]."
    }
    default {
      fail "SCAN_BREAK $mode is not data, tie or invert"
    }
  }
  write_db $::env(BREAK_ODB)
  exit 0
}

# tile
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(TILE_ODB)
set tile [[$tile_db getChip] getBlock]
if {$tile eq "NULL"} {
  fail "$::env(TILE_ODB) holds no block"
}
puts "[$tile getName], $::env(TILE_ODB)"
set failed 0

# tile chain inputs
set chains [chain_ports $tile scan_in]
set registers {}
set counts {}
set through 0
set failures {}
dict for {index bterm} $chains {
  set chain_name "scan_in\[$index\]"
  set found 0
  foreach load [port_loads $bterm] {
    lassign $load kind object
    if {$kind eq "port"} {
      if {[string match scan_out* [$object getName]] && [$object getIoType] eq "OUTPUT"} {
        incr through
      } else {
        lappend failures "$chain_name reaches port [$object getName]"
      }
    } elseif {$kind eq "driver"} {
      lappend failures "$chain_name meets a second driver [pin_name $object]"
    } elseif {[[$object getMTerm] getName] eq "SI" && [string match SDF* [[[$object getInst] getMaster] getName]]} {
      lappend registers [$object getInst]
      incr found
    } else {
      lappend failures "$chain_name reaches [pin_name $object]"
    }
  }
  if {$found == 0} {
    lappend failures "$chain_name reaches no SI pin"
  }
  lappend counts "$chain_name $found"
}
if {![dict size $chains]} {
  lappend failures "the tile has no scan_in ports"
}
incr failed [report_check "tile chain inputs" \
  "[dict size $chains] chains, [llength $registers] SI pins ([join $counts {, }]), $through to scan_out" $failures]

# tile scan enables
set followers 0
set inverted {}
set failures {}
foreach inst $registers {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    lappend failures "[$inst getName] has no SE pin"
    continue
  }
  set problem [enable_problem $enable]
  if {$problem ne ""} {
    lappend failures $problem
  } else {
    incr followers
    lappend inverted [lindex [pin_source $enable] 2]
  }
}
if {![llength $registers]} {
  lappend failures "no registers to check"
}
set spread "no inverters"
if {[llength $inverted] && [tcl::mathfunc::max {*}$inverted] > 0} {
  set spread "[tcl::mathfunc::min {*}$inverted] to [tcl::mathfunc::max {*}$inverted] inverters"
}
incr failed [report_check "tile scan enables" \
  "$followers of [llength $registers] SE pins follow scan_en ($spread)" $failures]

# top
read_db $::env(TOP_ODB)
set top [ord::get_db_block]
puts "[$top getName], $::env(TOP_ODB)"
set tiles {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "nlc_tile"} {
    lappend tiles $inst
  }
}
set tile_chains 0
if {[llength $tiles]} {
  foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
    if {[string match scan_in* [$mterm getName]]} {
      incr tile_chains
    }
  }
}

# top chain inputs
set chains [chain_ports $top scan_in]
set failures {}
set matched 0
set total [expr {[llength $tiles] * $tile_chains}]
for {set chain 0} {$chain < $total} {incr chain} {
  set expected "u_tile[expr {$chain / $tile_chains}]/scan_in\[[expr {$chain % $tile_chains}]\]"
  if {![dict exists $chains $chain]} {
    lappend failures "no port scan_in\[$chain\]"
    continue
  }
  set reached {}
  foreach load [port_loads [dict get $chains $chain]] {
    lassign $load kind object
    if {$kind eq "port"} {
      lappend failures "scan_in\[$chain\] reaches port [$object getName]"
    } elseif {$kind eq "driver"} {
      lappend failures "scan_in\[$chain\] meets a second driver [pin_name $object]"
    } elseif {[[[$object getInst] getMaster] getName] eq "nlc_tile"} {
      lappend reached "[[$object getInst] getName]/[[$object getMTerm] getName]"
    } else {
      lappend failures "scan_in\[$chain\] reaches [pin_name $object]"
    }
  }
  if {$reached ne [list $expected]} {
    lappend failures "scan_in\[$chain\] reaches tile pins {$reached}, not $expected"
  } else {
    incr matched
  }
}
if {$total == 0} {
  lappend failures "no tile chains at the top"
}
incr failed [report_check "top chain inputs" \
  "$matched of $total tile chains reach only their own tile pin ([llength $tiles] tiles, $tile_chains chains each)" $failures]

# top scan enables
set followers 0
set failures {}
foreach inst $tiles {
  set enable [$inst findITerm scan_en]
  if {$enable eq "NULL"} {
    lappend failures "[$inst getName] has no scan_en pin"
    continue
  }
  set problem [enable_problem $enable]
  if {$problem ne ""} {
    lappend failures $problem
  } else {
    incr followers
  }
}
if {![llength $tiles]} {
  lappend failures "no nlc_tile instances at the top"
}
incr failed [report_check "top scan enables" "$followers of [llength $tiles] tile scan_en pins follow scan_en" $failures]

# functional constraints
read_constraints $functional_sdc
set failures {}
set port_value [sta::pin_case_logic_value [sta::get_port_pin_error port scan_en]]
if {$port_value ne "0"} {
  lappend failures "scan_en has case value '$port_value'"
}
set held 0
foreach inst $tiles {
  set pin [get_pins [$inst getName]/scan_en]
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0"} {
    incr held
  } else {
    lappend failures "[$inst getName]/scan_en is at '$value', not 0"
  }
}
if {![llength $tiles]} {
  lappend failures "no tile scan_en pins"
}
incr failed [report_check "top functional mode" \
  "scan_en case value $port_value in $functional_sdc, $held of [llength $tiles] tile scan_en pins at 0" $failures]

} message]} {
  fail $message
}

if {$failed} {
  exit 1
}
