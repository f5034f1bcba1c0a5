set block [ord::get_db_block]

# supply pins
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  utl::error FLW 950 "[llength $open_supplies] supply pins are not connected: [lrange $open_supplies 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# constraint objects
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::original_COMMAND {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args} {
      return $result
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string index $word 0] == "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [::original_COMMAND -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return $result
  }]
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::original_$command ::$command
}
if {[llength $::unmatched] > 0} {
  foreach item $::unmatched {
    puts "matches nothing: $item"
  }
  utl::error FLW 951 "[llength $::unmatched] constraint objects match nothing"
}
utl::info FLW 952 "supplies connected and every constraint object found"
