# Cell sizing on the routed nlc_top, shared by the slew and trim stages

# Worst slew over a net's cell pins. The tile pins are left out, since the
# tile's view sets no limit on them.
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc cell_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight]}]
}

# The other sizes of a combinational cell's function, smallest first, in the
# kit's library of the top's threshold voltage. Registers, clock gates, hold
# buffers and the sizes that the design leaves out (xp, x1p) have none.
proc other_sizes {master} {
  if {![regexp {^(.*?)x(p?[0-9]+f?)_ASAP7_75t_L$} $master -> base]
      || [regexp {^(SDF|DFF|ICG|HB|TAP|FILL|DECAP|TIE)} $master]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_L] {
    set size [get_name $cell]
    if {$size ne $master && [regexp "^${base}x\[0-9\]+f?_ASAP7_75t_L\$" $size]} {
      lappend sizes [list $size [cell_area $size]]
    }
  }
  return [lmap size [lsort -real -index 1 [lsort -unique $sizes]] {lindex $size 0}]
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Setup by sizing on the routed wires
# A resized cell keeps its nets' extracted parasitics in the analysis, and
# its wires move only at its own pins when the nets are routed again, so
# the estimate holds after the route. On the release 17 layout the cells of
# the four failing paths were sized for drive against the placement
# estimates, which the routed wires exceed: u_ring2's ring_word[18] path
# lost 121.3 ps in one AO21x1 driving 57 um of wire. Each step takes the
# worst endpoint under the margin, tries every other size of each cell on
# its worst path, and keeps the one change that gains it the most, provided
# the design's worst setup slack does not fall and no slew or capacitance
# violation is added. The clock tree's cells keep their sizes: a clock
# buffer moves the clock of every register below it, which a step that
# judges one endpoint does not weigh. An endpoint that no change improves by
# 0.5 ps is left as it is. A command given as allowed is called with the
# cell and a size and answers whether that change may be tried, and one
# given as kept is called with the cell after each change that stays.
# Returns the steps taken, one line each.
proc setup_sizing {margin max_steps {allowed ""} {kept ""}} {
  set steps {}
  set stuck [dict create]
  while {[llength $steps] < $max_steps} {
    set chosen ""
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                    -sort_by_slack -slack_max $margin] {
      if {![dict exists $stuck [get_full_name [get_property $path endpoint]]]} {
        set chosen $path
        break
      }
    }
    if {$chosen eq ""} break
    # The path's pins are read first: a path object goes stale with the
    # next timing query.
    set endpoint [get_property $chosen endpoint]
    set cells {}
    foreach point [get_property $chosen points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {![[$inst getMaster] isBlock] && $net ne "NULL" && [$net getSigType] ne "CLOCK"
          && [other_sizes [[$inst getMaster] getName]] ne {}} {
        lappend cells $inst
      }
    }
    set start_slack [get_property $endpoint slack_max]
    set start_worst [sta::worst_slack -max]
    set start_violations [electrical_violations]
    set best ""
    set best_slack [expr {$start_slack + 0.5}]
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      foreach size [other_sizes $master] {
        if {$allowed ne "" && ![{*}$allowed $inst $size]} continue
        replace_cell [$inst getName] $size
        set slack [get_property $endpoint slack_max]
        if {$slack > $best_slack && [sta::worst_slack -max] >= $start_worst - 0.01
            && [electrical_violations] <= $start_violations} {
          set best [list $inst $master $size]
          set best_slack $slack
        }
        replace_cell [$inst getName] $master
      }
    }
    if {$best eq ""} {
      dict set stuck [get_full_name $endpoint] 1
      puts [format "Setup: %s left at %.1f ps" [get_full_name $endpoint] $start_slack]
      continue
    }
    lassign $best inst master size
    replace_cell [$inst getName] $size
    if {$kept ne ""} {
      {*}$kept $inst
    }
    lappend steps [format "%s %s -> %s, %s %.1f -> %.1f ps" [$inst getName] $master $size \
      [get_full_name $endpoint] $start_slack $best_slack]
    puts "Setup: [lindex $steps end]"
  }
  return $steps
}
