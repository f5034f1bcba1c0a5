# slack of the metal change at each corner, from the parasitics read for it: the worst path and the count of
# failing ends, setup at the slow corner and hold at the fast one; the failing ends are written to a file, one
# line each: corner, check, end pin, slack in ps
proc report_slack {label failing_file} {
  set total_failing 0
  set stream [open $failing_file w]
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
    set failing_paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach path $failing_paths {
      puts $stream [format "%s %s %s %.1f" $corner $delay [get_full_name [get_property $path endpoint]] \
        [sta::time_sta_ui [$path slack]]]
    }
    set failing [llength $failing_paths]
    puts [format "metal %s: %s %s worst %.1f ps, %d failing ends" $label $corner $delay $slack $failing]
    incr total_failing $failing
  }
  close $stream
  return $total_failing
}

# ends that fail after the change and did not fail before it, or fail by more: the change is judged on what it
# can have moved, and the rest of the block is left to sign-off
proc report_new_failures {before_file after_file} {
  set before [dict create]
  set stream [open $before_file]
  while {[gets $stream line] >= 0} {
    lassign $line corner delay pin slack
    dict set before "$corner $delay $pin" $slack
  }
  close $stream
  set new 0
  set stream [open $after_file]
  while {[gets $stream line] >= 0} {
    lassign $line corner delay pin slack
    set key "$corner $delay $pin"
    if {![dict exists $before $key] || $slack < [dict get $before $key] - 0.5} {
      puts "metal failing end made by the change: $line"
      incr new
    } else {
      puts "metal failing end before the change as well: $line, [dict get $before $key] ps before"
    }
  }
  close $stream
  return $new
}

# slack at the pins that the change moves onto its gates (the drive lines of METAL_GATES), the worst returned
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
  set worst ""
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
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
