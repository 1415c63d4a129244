# The black-boxed tile and error filter keep their localparams as instance
# parameters, which the netlist readers after synthesis refuse, so they are
# dropped here.
foreach module {nlc_tile nlc_lms_error} {
  set names {}
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
