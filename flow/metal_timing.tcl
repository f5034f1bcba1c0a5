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

# slack at the pins that the change moves onto its gates (the drive lines of METAL_GATES)
proc report_moved_ends {label} {
  set pins {}
  set stream [open $::env(METAL_GATES)]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "drive"} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $words 1]]]
      if {[llength $pin] != 1} {
        puts "FAIL no pin [lindex $words 1]"
        exit 1
      }
      lappend pins $pin
    }
  }
  close $stream
  foreach {corner delay} {slow max fast min} {
    set slack ""
    foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 1e6] {
      set path_slack [sta::time_sta_ui [$path slack]]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    if {$slack eq ""} {
      puts "FAIL no $delay path to the moved pins at $corner"
      exit 1
    }
    puts [format "metal %s: moved pins (%d) %s %s worst %.1f ps" $label [llength $pins] $corner $delay $slack]
  }
}
