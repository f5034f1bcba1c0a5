source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# timed on a fresh extraction, as the changed layout will be
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_metal_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_metal_before.spef
}

source [file join [file dirname [file normalize [info script]]] metal_timing.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

report_slack before $::env(RESULTS_DIR)/6_0_metal_failing_before.txt
report_moved_ends before

# each gate kind and the spare master that serves it
set kinds {nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 inv INVx2 buf BUFx4 delay HB1xp67 aoi21 AOI21x1
  oai21 OAI21x1 xor2 XOR2x1 xnor2 XNOR2x1 mux AO22x1 dff DFFHQNx1 tiehi TIEHIx1}

# free spares: every signal input on the cluster's tie net and no load on the output
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net != "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK"} {
      if {$net == "NULL" || ![string match "spare_c*_tielo" [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && [spare_free $inst]} {
    dict lappend free $kind $inst
  }
}
set spares_before [dict create]
dict for {kind insts} $free {
  dict set spares_before $kind [llength $insts]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_iterm {block reference} {
  set slash [string last / $reference]
  set inst [$block findInst [string range $reference 0 [expr {$slash - 1}]]]
  if {$inst == "NULL"} {
    puts "FAIL no instance for $reference"
    exit 1
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    puts "FAIL no connected pin $reference"
    exit 1
  }
  set net [$iterm getNet]
  if {[$net getSigType] == "CLOCK" || [[$iterm getMTerm] getSigType] == "CLOCK" || [string match "spare_c*" [$net getName]]} {
    puts "FAIL $reference is on a clock or tie net, which the change must not move"
    exit 1
  }
  return $iterm
}

# the change, read whole, with every pin's net taken before any pin moves
set stream [open $::env(METAL_GATES)]
set gates {}
set drives {}
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      lappend gates [lrange $words 1 end]
    }
    drive {
      if {[llength $words] != 3} {
        puts "FAIL line $line_number: $line"
        exit 1
      }
      lappend drives [lrange $words 1 end]
    }
    default {
      puts "FAIL line $line_number: $line"
      exit 1
    }
  }
}
close $stream
if {[llength $gates] == 0} {
  puts "FAIL no gate in $::env(METAL_GATES)"
  exit 1
}

set source_net [dict create]
set source_point [dict create]
foreach gate $gates {
  foreach input [lrange $gate 2 end] {
    if {[string match "pin:*" $input]} {
      set iterm [pin_iterm $block [string range $input 4 end]]
      dict set source_net $input [$iterm getNet]
      dict set source_point $input [center [$iterm getInst]]
    } elseif {![string match "gate:*" $input]} {
      puts "FAIL input $input of gate [lindex $gate 0]"
      exit 1
    }
  }
}
set load_points [dict create]
foreach drive $drives {
  lassign $drive reference output
  dict lappend load_points $output [center [[pin_iterm $block $reference] getInst]]
}
# a gate that only feeds other gates is drawn toward the pins that those gates drive, where they will sit
set reader_points [dict create]
foreach gate $gates {
  set reader [lindex $gate 0]
  if {![dict exists $load_points gate:$reader]} {
    continue
  }
  foreach input [lrange $gate 2 end] {
    if {[string match "gate:*" $input]} {
      dict lappend reader_points [string range $input 5 end] {*}[dict get $load_points gate:$reader]
    }
  }
}

# the global route is kept; only the nets that the change touches lose their wires
set touched [dict create]
set pins_before [dict create]
# a net's pins are taken when the change first touches it
proc touch {net} {
  upvar #0 touched touched pins_before pins_before
  set name [$net getName]
  if {[dict exists $touched $name]} {
    return
  }
  dict set touched $name 1
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  dict set pins_before $name $pins
}
set used {}
set gate_net [dict create]
set gate_point [dict create]
foreach gate $gates {
  set inputs [lassign $gate name kind]
  if {![dict exists $kinds $kind]} {
    puts "FAIL gate $name: no spare kind $kind"
    exit 1
  }

  # nearest free spare of the kind to the middle of what the gate connects; a gate that drives a moved pin
  # takes the spare nearest that pin, because the old net reaches the pin through held layers and must be
  # tapped there, and the gate's output returns to it, so only the gate's other inputs travel; a gate that
  # feeds such gates counts the pins that they drive
  set points {}
  foreach input $inputs {
    if {[dict exists $source_point $input]} {
      lappend points [dict get $source_point $input]
    } elseif {[dict exists $gate_point [string range $input 5 end]]} {
      lappend points [dict get $gate_point [string range $input 5 end]]
    } else {
      puts "FAIL gate $name reads $input before it is made"
      exit 1
    }
  }
  if {[dict exists $load_points gate:$name]} {
    set points [dict get $load_points gate:$name]
  } elseif {[dict exists $reader_points $name]} {
    lappend points {*}[dict get $reader_points $name]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  set best_distance 1e18
  if {[dict exists $free $kind]} {
    foreach inst [dict get $free $kind] {
      lassign [center $inst] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    puts "FAIL no free spare $kind left for gate $name"
    exit 1
  }
  set remaining {}
  foreach inst [dict get $free $kind] {
    if {$inst ne $best} {
      lappend remaining $inst
    }
  }
  dict set free $kind $remaining

  # inputs off the tie net in pin order, output onto a net of its own
  set input_iterms {}
  set output_iterm ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_iterm $iterm
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK"} {
      lappend input_iterms $iterm
    }
  }
  if {[llength $input_iterms] != [llength $inputs]} {
    puts "FAIL gate $name has [llength $inputs] inputs and [$best getName] [llength $input_iterms]"
    exit 1
  }
  # spares and their tie nets are dont-touch against the repairs, so they are opened for the change and closed again
  $best setDoNotTouch 0
  foreach iterm $input_iterms input $inputs {
    set tie_net [$iterm getNet]
    touch $tie_net
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
    if {[string match "pin:*" $input]} {
      set net [dict get $source_net $input]
    } else {
      set net [dict get $gate_net [string range $input 5 end]]
    }
    touch $net
    $iterm connect $net
  }
  set output_net [$output_iterm getNet]
  if {$output_net == "NULL"} {
    set output_net [odb::dbNet_create $block metal_$name]
    $output_iterm connect $output_net
  }
  $best setDoNotTouch 1
  touch $output_net
  dict set gate_net $name $output_net
  dict set gate_point $name [center $best]
  lappend used [list [$best getName] $kind $name [center $best] [format "%.1f" [expr {$best_distance / $micron}]]]
}

# loads onto the new gates' outputs
foreach drive $drives {
  lassign $drive reference output
  set iterm [pin_iterm $block $reference]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $gate_net [string range $output 5 end]]
}


# the pins of every touched net before and after the change, with their shapes, for the wire cut of
# scripts/metal_wires.py; the wires themselves are left as routed
set record [open $::env(RESULTS_DIR)/6_0_metal_change.txt w]
puts $record "# written by flow/metal_eco.tcl: nets that revision 3 touches, their pins before and after the change, and\n# the shapes of those pins in DEF units"
set shapes_written [dict create]
proc write_pin_shapes {record iterm} {
  upvar 1 shapes_written shapes_written
  set inst [$iterm getInst]
  set key "[$inst getName] [[$iterm getMTerm] getName]"
  if {[dict exists $shapes_written $key]} {
    return
  }
  dict set shapes_written $key 1
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $transform apply $rect
      puts $record "shape $key [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}
dict for {name pins} $pins_before {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    puts "FAIL net $name reaches a port, which the change may not touch"
    exit 1
  }
  set after {}
  foreach iterm [$net getITerms] {
    lappend after "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    write_pin_shapes $record $iterm
  }
  puts $record "net $name"
  foreach pin $pins {
    if {[lsearch -exact $after $pin] < 0} {
      puts $record "removed $name $pin"
    }
  }
  foreach pin $after {
    if {[lsearch -exact $pins $pin] < 0} {
      puts $record "added $name $pin"
    } else {
      puts $record "kept $name $pin"
    }
  }
}
close $record
# spares used and left
set table [open $::env(REPORTS_DIR)/6_0_metal_spares.txt w]
puts $table "# spares that revision 3 uses: instance, kind, gate, location in um, distance from the gate's pins in um, nets"
foreach entry $used {
  lassign $entry inst kind gate point distance
  set nets {}
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[$iterm getNet] != "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $table [format "%s %s %s %.3f,%.3f %s %s" $inst $kind $gate [expr {[lindex $point 0] / double($micron)}] \
    [expr {[lindex $point 1] / double($micron)}] $distance [join $nets " "]]
}
puts $table "# spares left by kind"
dict for {kind count} $spares_before {
  puts $table [format "%s %d of %d" $kind [llength [dict get $free $kind]] $count]
}
close $table
puts "metal used [llength $used] spares for [llength $gates] gates and touched [dict size $touched] nets"

# the routed layout with the changed connections and every wire as it was; scripts/metal_wires.py cuts from it
# what reached a moved pin, and flow/metal_route.tcl routes the changed connections
write_def $::env(RESULTS_DIR)/6_0_metal_patched.def
puts "metal netlist change complete"
