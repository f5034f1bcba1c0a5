# unconstrained endpoints
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream

# the timer counts an endpoint bounded only by set_max_delay as unconstrained, so such bounds are looked up
set unconstrained {}
foreach line $lines {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  utl::error FLW 960 "[llength $unconstrained] unconstrained endpoints after placement: [lrange $unconstrained 0 9]"
}

if {![check_setup -no_clock -verbose]} {
  utl::error FLW 961 "unclocked registers after placement"
}
utl::info FLW 962 "every endpoint is constrained"
