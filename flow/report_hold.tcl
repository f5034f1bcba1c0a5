source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# list mode: the hold buffers of a stage, for the report of the stage after it
if {[info exists ::env(HOLD_CELLS_OUT)]} {
  read_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE).odb
  set count 0
  set out [open $::env(HOLD_CELLS_OUT) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer $inst]} {
      puts $out [$inst getName]
      incr count
    }
  }
  puts $out "end $count"
  close $out
  puts "hold cells of $::env(HOLD_STAGE): $count"
  exit 0
}

set stage $::env(HOLD_STAGE)
load_design $stage.odb $::env(HOLD_SDC)
set block [ord::get_db_block]

# no case analysis on scan_en or scan_mode: the flow repairs hold in both modes at once, so shift paths are kept
set_propagated_clock [all_clocks]
switch $::env(HOLD_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    fail "unknown parasitics $::env(HOLD_PARASITICS)"
  }
}

# hold uncertainty of each clock, as the stage's constraints give it
set hold_uncertainty [dict create]
set stream [open $::env(RESULTS_DIR)/$::env(HOLD_SDC)]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_clock_uncertainty .*-hold} $line]} {
    continue
  }
  if {![regexp {^set_clock_uncertainty -hold ([0-9.]+) ([^-].*)$} $line -> value clocks]} {
    fail "unparsed uncertainty in $::env(HOLD_SDC): $line"
  }
  foreach clock [string map {\[get_clocks { } \] { } \{ { } \} { }} $clocks] {
    dict set hold_uncertainty $clock $value
  }
}
close $stream

# hold buffers of the stage before
set previous_file $::env(HOLD_PREVIOUS_CELLS)
if {![file readable $previous_file]} {
  fail "no list of the previous stage's hold buffers at $previous_file"
}
set previous [dict create]
set listed -1
set stream [open $previous_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^end (\d+)$} $line -> listed]} {
    break
  }
  dict set previous $line 1
}
close $stream
if {$listed != [dict size $previous]} {
  fail "$previous_file is cut short: [dict size $previous] names, end line says '$listed'"
}

# scan chain order, as the stitch wrote it
set chain_file $::env(HOLD_SCAN_CHAINS)
if {![file readable $chain_file]} {
  fail "no scan chain list at $chain_file"
}
set stream [open $chain_file]
set chain -1
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set before "scan_in\[$chain\]"
  } elseif {[regexp {^  (\S+)$} $line -> flop] && $chain >= 0} {
    set chain_before($flop) $before
    set before $flop
  } else {
    fail "unparsed line in $chain_file: $line"
  }
}
close $stream
if {[array size chain_before] == 0} {
  fail "$chain_file lists no scan flop"
}

# the stage's own hold buffers
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst] && ![dict exists $previous [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  fail "$stage has no hold buffer that is not in $previous_file"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the timer takes the database's own names, escapes included
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# endpoints a buffer pads, through further hold buffers and the logic after them
proc padded_endpoints {buffer} {
  set found {}
  set frontier [list [list [output_net $buffer] 0]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier end] net depth
    set frontier [lrange $frontier 0 end-1]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_endpoint $inst]} {
        lappend found [list pin $iterm]
      } elseif {[is_hold_buffer $inst]} {
        lappend frontier [list [output_net $inst] $depth]
      } elseif {$depth < $::logic_depth} {
        lappend frontier [list [output_net $inst] [expr {$depth + 1}]]
      } else {
        incr ::cut_cones
      }
    }
  }
  return $found
}

# a buffer on a select line can pad endpoints some twenty gates on, so the walk goes far before it gives up
set logic_depth 64
set cut_cones 0

# endpoints, with the stage's buffers and the earlier ones that lie before each
set pads [dict create]
set earlier [dict create]
set lonely {}
foreach buffer $buffers {
  set ends [padded_endpoints $buffer]
  if {[llength $ends] == 0} {
    lappend lonely [$buffer getName]
  }
  foreach end $ends {
    dict lappend pads $end [$buffer getName]
  }
}
if {[llength $lonely] > 0} {
  fail "[llength $lonely] hold buffers pad no endpoint: [lrange $lonely 0 9]"
}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst] && [dict exists $previous [$inst getName]]} {
    foreach end [padded_endpoints $inst] {
      if {[dict exists $pads $end]} {
        dict incr earlier $end
      }
    }
  }
}
if {$cut_cones > 0} {
  fail "$cut_cones cones of logic run past $logic_depth gates from a hold buffer"
}

# source of a chain: the first driver before the hold buffers
proc chain_source {buffer_name} {
  set inst [$::block findInst $buffer_name]
  while {[is_hold_buffer $inst]} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net == "NULL"} {
      return "-"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set source [driver $net]
    if {$source == "NULL"} {
      return "-"
    }
    set inst [$source getInst]
  }
  return [get_full_name [pin_of $source]]
}

# clock leaf and clock gate of a register
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [pin_of $iterm] is_clock]} {
      return $iterm
    }
  }
  return "NULL"
}

proc leaf_of {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    fail "[$inst getName] has no clock pin on a net"
  }
  set source [driver [$iterm getNet]]
  if {$source == "NULL"} {
    return [list $iterm [[lindex [[$iterm getNet] getBTerms] 0] getName]]
  }
  return [list $iterm [[$source getInst] getName]]
}

proc gate_of {leaf_name} {
  if {[info exists ::gate_cache($leaf_name)]} {
    return $::gate_cache($leaf_name)
  }
  set inst [$::block findInst $leaf_name]
  set gate "none"
  for {set level 0} {$inst != "NULL" && $level < 64} {incr level} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input == "NULL" || [driver $input] == "NULL"} {
      break
    }
    set inst [[driver $input] getInst]
  }
  set ::gate_cache($leaf_name) $gate
  return $gate
}

proc clock_name {clock} {
  return [expr {$clock == "" ? "none" : [get_name $clock]}]
}

proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# worst hold path of every padded endpoint at the fast corner
set pins {}
set key_of [dict create]
dict for {end names} $pads {
  lassign $end kind object
  if {$kind == "port"} {
    set pin [get_ports $object]
  } else {
    set pin [pin_of $object]
  }
  lappend pins $pin
  dict set key_of [get_full_name $pin] $end
}
set path_ends [find_timing_paths -path_delay min -scenes fast -to $pins -group_path_count [llength $pins] \
  -endpoint_path_count 1 -slack_max 1e6]
set path_of [dict create]
foreach path_end $path_ends {
  set name [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $key_of $name]} {
    dict set path_of [dict get $key_of $name] $path_end
  }
}

set classes {scan-link within-unit across-units into-macro out-of-macro crossing reset input-port output-port unclassified}
foreach class $classes {
  set tally($class,endpoints) 0
  foreach relation {same-leaf same-gate other-gate port} {
    set tally($class,$relation) 0
  }
  set class_buffers($class) [dict create]
}

puts [format "%-60s %-52s %-13s %-28s %-28s %7s %7s %7s %4s %4s %4s %-10s %s" endpoint startpoint class launch_leaf \
  capture_leaf skew crpr slack bufs path prev leaves source]
set rows {}
dict for {end names} $pads {
  lassign $end kind object
  if {$kind == "port"} {
    set end_name $object
    set end_inst "NULL"
  } else {
    set end_name [get_full_name [pin_of $object]]
    set end_inst [$object getInst]
  }
  set source [chain_source [lindex $names 0]]
  set previous_count [expr {[dict exists $earlier $end] ? [dict get $earlier $end] : 0}]

  if {![dict exists $path_of $end]} {
    set class unclassified
    lappend rows [list $class [format "%-60s %-52s %-13s %-28s %-28s %7s %7s %7s %4d %4s %4d %-10s %s" $end_name "-" \
      $class "-" "-" "-" "-" "-" [llength $names] "-" $previous_count "no-path" $source]]
    incr tally($class,endpoints)
    foreach name $names {
      dict set class_buffers($class) $name 1
    }
    continue
  }
  set path_end [dict get $path_of $end]
  set on_path 0
  foreach pin [[$path_end path] pins] {
    if {[regexp {^(hold\d+)/Y$} [get_full_name $pin] -> buffer_name] && $buffer_name in $names} {
      incr on_path
    }
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set start_pin [get_property $path_end startpoint]
  set start_name [get_full_name $start_pin]
  set start_is_port [get_property $start_pin is_port]
  set start_inst "NULL"
  if {!$start_is_port} {
    set start_inst [[sta::sta_to_db_pin $start_pin] getInst]
  }

  # skew is taken before the reconvergence credit, which has a column of its own, and a port has no leaf or skew;
  # the path end gives no credit, so it is what is left of the required time after latency, hold time and uncertainty
  set launch_clock [clock_name [get_property $path_end startpoint_clock]]
  set capture_clock [clock_name [get_property $path_end endpoint_clock]]
  set capture_arrival [sta::time_sta_ui [$path_end target_clk_delay]]
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set hold_time [sta::time_sta_ui [$path_end margin]]
  set uncertainty [expr {[dict exists $hold_uncertainty $capture_clock] ? [dict get $hold_uncertainty $capture_clock] : 0}]
  set crpr [format %.1f [expr {$required - $hold_time - $capture_arrival - $uncertainty}]]
  if {$crpr == 0} {
    set crpr 0.0
  }
  set launch_leaf "-"
  set capture_leaf "-"
  set skew "-"
  set relation port
  if {$start_inst != "NULL"} {
    lassign [leaf_of $start_inst] launch_clock_pin launch_leaf
  }
  if {$end_inst != "NULL"} {
    lassign [leaf_of $end_inst] capture_clock_pin capture_leaf
  }
  if {$start_inst != "NULL" && $end_inst != "NULL"} {
    set launch_arrival [get_property [pin_of $launch_clock_pin] arrival_min_rise]
    set skew [format %.1f [expr {$capture_arrival - $launch_arrival}]]
    if {$launch_leaf == $capture_leaf} {
      set relation same-leaf
    } elseif {[gate_of $launch_leaf] == [gate_of $capture_leaf]} {
      set relation same-gate
    } else {
      set relation other-gate
    }
  }

  # class; a scan input must follow the chain list exactly, since the list decides the scan links
  set end_pin_name [regsub {^.*/} $end_name {}]
  if {$end_pin_name == "SI" && $end_inst != "NULL"} {
    set flop [$end_inst getName]
    if {![info exists chain_before($flop)]} {
      fail "scan link $end_name: $flop is on no chain of $chain_file"
    }
    set listed_before $chain_before($flop)
    set actual_before [expr {$start_is_port ? $start_name : [$start_inst getName]}]
    if {$listed_before != $actual_before} {
      fail "scan link $end_name starts at $actual_before, but $chain_file puts $listed_before before it"
    }
    set class [expr {$start_is_port ? "input-port" : "scan-link"}]
  } elseif {$start_name in {core_rst_n fabric_rst_n} || [string match u_reset_sync.* $start_name]} {
    set class reset
  } elseif {$launch_clock != $capture_clock} {
    set class crossing
  } elseif {$end_inst != "NULL" && [[$end_inst getMaster] isBlock]} {
    set class into-macro
  } elseif {$start_inst != "NULL" && [[$start_inst getMaster] isBlock]} {
    set class out-of-macro
  } elseif {$start_is_port} {
    set class input-port
  } elseif {$end_inst == "NULL"} {
    set class output-port
  } elseif {[unit_of $start_name] == [unit_of $end_name]} {
    set class within-unit
  } else {
    set class across-units
  }

  incr tally($class,endpoints)
  incr tally($class,$relation)
  foreach name $names {
    dict set class_buffers($class) $name 1
  }
  lappend rows [list $class [format "%-60s %-52s %-13s %-28s %-28s %7s %7s %7.1f %4d %4d %4d %-10s %s" $end_name \
    $start_name $class $launch_leaf $capture_leaf $skew $crpr $slack [llength $names] $on_path $previous_count \
    $relation $source]]
}
foreach row [lsort -index 0 $rows] {
  puts [lindex $row 1]
}

# summary by class; a buffer that pads endpoints of several classes counts in each
set total_endpoints 0
foreach class $classes {
  set count [dict size $class_buffers($class)]
  puts [format "class %-13s endpoints %6d buffers %6d same-leaf %6d other-leaf %6d (same gate %6d, other gate %6d) port %6d" \
    $class $tally($class,endpoints) $count $tally($class,same-leaf) \
    [expr {$tally($class,same-gate) + $tally($class,other-gate)}] $tally($class,same-gate) $tally($class,other-gate) \
    $tally($class,port)]
  incr total_endpoints $tally($class,endpoints)
}
set classes_of [dict create]
foreach class $classes {
  foreach name [dict keys $class_buffers($class)] {
    dict incr classes_of $name
  }
}
set shared [llength [lsearch -all -not -exact [dict values $classes_of] 1]]
puts "total $stage endpoints $total_endpoints buffers [llength $buffers] shared $shared earlier [dict size $previous]"
puts "hold report complete"
