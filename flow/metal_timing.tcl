# slack of the metal change at each corner, from the parasitics read for it: the worst path and the count of
# failing ends, setup at the slow corner and hold at the fast one
proc report_slack {label} {
  set total_failing 0
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6]
    if {[llength $paths] == 0} {
      puts "FAIL no $delay path at $corner"
      exit 1
    }
    set slack ""
    foreach path $paths {
      set path_slack [sta::time_sta_ui [$path slack]]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "metal %s: %s %s worst %.1f ps, %d failing ends" $label $corner $delay $slack $failing]
    incr total_failing $failing
  }
  return $total_failing
}
