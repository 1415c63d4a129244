# Four-state Icarus run of nlc_top, from the project root, with optional plusargs

proc fail {message} {
  puts "XCHECK FAIL: $message"
  exit 1
}

# Run a tool and return its exit code and output together.
proc run_tool {args} {
  set failed [catch {exec {*}$args 2>@1} output options]
  set code 0
  if {$failed} {
    set status [dict get $options -errorcode]
    if {[lindex $status 0] eq "CHILDSTATUS"} {
      set code [lindex $status 2]
    } else {
      fail "[lindex $args 0] did not run: $output"
    }
  }
  return [list $code $output]
}

foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set work $build/xcheck
file mkdir $work

# sources
# XCHECK_RTL may name edited copies of RTL files, each of which takes the
# place of the file of the same name in rtl/. The negative test uses it.
set replacements [dict create]
if {[info exists ::env(XCHECK_RTL)]} {
  foreach file $::env(XCHECK_RTL) {
    set original rtl/[file tail $file]
    if {![file exists $original]} {
      fail "$file replaces no file in rtl/"
    }
    if {![file readable $file]} {
      fail "$file is missing"
    }
    dict set replacements $original $file
    puts "$original replaced by $file"
  }
}

# packages ahead of the modules that import them
set package rtl/nlc_pkg.sv
set sources [list $package rtl/nlc_top_pkg.sv]
foreach file [lsort [glob -nocomplain rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set sources [lmap file $sources {expr {[dict exists $replacements $file] ? [dict get $replacements $file] : $file}}]
lappend sources {*}[lsort [glob -nocomplain tb/macros/*.sv]]
lappend sources scripts/xcheck/ICGx2_ASAP7_75t_L.v scripts/xcheck/nlc_xcheck_tb.sv
foreach file [list $package rtl/nlc_top.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv {*}$sources] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# compile
lassign [run_tool iverilog -V] code version
puts [lindex [split $version \n] 0]

set image $work/nlc_xcheck.vvp
file delete -force $image
lassign [run_tool iverilog -g2012 -s nlc_xcheck_tb -o $image {*}$sources] code output
set log [open $work/compile.log w]
puts $log $output
close $log
if {$code != 0 || ![file exists $image]} {
  foreach line [split $output \n] {
    if {[string match *error* $line]} {
      puts $line
    }
  }
  fail "Icarus did not compile the RTL (exit $code, see $work/compile.log)"
}

# runs
# Both phases of axi_clk against core_clk, with each reset at its minimum
# length, and once with longer resets. Plusargs given on the command line
# come first, so they override these.
set runs {
  phase0_minimum {+axi_phase=0 +core_reset_cycles=2 +axi_reset_cycles=1 +seed=1}
  phase1_minimum {+axi_phase=1 +core_reset_cycles=2 +axi_reset_cycles=1 +seed=2}
  phase0_long    {+axi_phase=0 +core_reset_cycles=6 +axi_reset_cycles=3 +seed=3}
}

set failures 0
foreach {name plusargs} $runs {
  lassign [run_tool vvp -n $image {*}$argv {*}$plusargs] code output
  set log [open $work/$name.log w]
  puts $log $output
  close $log

  set verdict [lsearch -all -inline -regexp [split $output \n] {^XCHECK (PASS|FAIL)}]
  if {$code != 0 || [llength $verdict] != 1 || ![string match "XCHECK PASS*" [lindex $verdict 0]]} {
    incr failures
    foreach line [split $output \n] {
      if {[string match XCHECK* $line]} {
        puts "$name: $line"
      }
    }
    if {![llength $verdict]} {
      puts "$name: no verdict (vvp exit $code)"
    }
    puts "$name: FAIL"
  } else {
    puts "$name: [lindex $verdict 0]"
  }
}

if {$failures} {
  fail "$failures of [expr {[llength $runs] / 2}] runs"
}
puts "XCHECK PASS"
