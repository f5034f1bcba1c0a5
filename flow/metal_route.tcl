# revision 3: routes the connections that the metal-only change still needs, and nothing else, in a scratch
# session read from the cut DEF (scripts/metal_wires.py cut). Every net keeps its wires as special wires, so that
# the router sees them as they are and can move none of them. Each task of METAL_TASKS becomes a net of its own,
# metal_route_N, which takes the task's pins that have no wire and, for each tap, a fixed terminal drawn by the
# metal on the routing layers of a wired piece of the net; those shapes leave the held wires, the other metal of
# its vias stays held on the net and their cuts become obstructions. The routes are drawn on METAL_LAYERS
# alone, and scripts/metal_wires.py splice adds them to their nets.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_CUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the tasks, in order: pins, and taps with their shapes
set tasks {}
set skips [dict create]
set stream [open $::env(METAL_TASKS)]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  set kind [lindex $words 0]
  if {$kind eq "task" && [llength $words] == 2} {
    lappend tasks [list [lindex $words 1] {} {}]
  } elseif {[llength $tasks] == 0} {
    puts "FAIL $::env(METAL_TASKS) line $line_number: $line"
    exit 1
  } elseif {$kind eq "pin" && [llength $words] == 3} {
    lset tasks end 1 [concat [lindex $tasks end 1] [list [lrange $words 1 2]]]
  } elseif {$kind eq "tap" && [llength $words] == 1} {
    lset tasks end 2 [concat [lindex $tasks end 2] [list {}]]
  } elseif {$kind in {box hold block skip} && [llength $words] == 6 && [llength [lindex $tasks end 2]] > 0} {
    set taps [lindex $tasks end 2]
    lset taps end [concat [lindex $taps end] [list $words]]
    lset tasks end 2 $taps
    if {$kind eq "skip"} {
      dict set skips [lindex $tasks end 0] [lrange $words 1 end] 1
    }
  } else {
    puts "FAIL $::env(METAL_TASKS) line $line_number: $line"
    exit 1
  }
}
close $stream
if {[llength $tasks] == 0} {
  puts "FAIL no task in $::env(METAL_TASKS)"
  exit 1
}

# every net's wires become special wires (stripes, which the router reads as they are drawn); a via's origin is the centre of its box less that of its
# definition, and a box with odd sides both ways grows by one unit, since the router reads a special wire as a
# path along its longer side
proc via_offset {via} {
  set x1 1e9
  set y1 1e9
  set x2 -1e9
  set y2 -1e9
  foreach box [$via getBoxes] {
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
set held 0
set skipped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {[$shape isVia]} {
        if {[dict exists $skips [$net getName] [list via $x1 $y1 $x2 $y2]]} {
          incr skipped
          continue
        }
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          puts "FAIL net [$net getName] has a via that is not the technology's"
          exit 1
        }
        lassign [via_offset $via] dx dy
        odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2 - $dx}] [expr {($y1 + $y2) / 2 - $dy}] STRIPE
      } else {
        set layer [$shape getTechLayer]
        if {[dict exists $skips [$net getName] [list [$layer getName] $x1 $y1 $x2 $y2]]} {
          incr skipped
          continue
        }
        if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
          incr x2
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      }
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
set skip_count 0
dict for {name keys} $skips {
  incr skip_count [dict size $keys]
}
if {$skipped != $skip_count} {
  puts "FAIL $skipped of the $skip_count shapes of the taps found among the held wires"
  exit 1
}
puts "metal route: $held nets held as special wires"

set number 0
set tap_count 0
foreach task $tasks {
  lassign $task name pins taps
  set held_wire [odb::dbSWire_create [$block findNet $name] ROUTED]
  set net [odb::dbNet_create $block metal_route_$number]
  $net setSigType SIGNAL
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst == "NULL" || [$inst findITerm $pin_name] == "NULL"
        || [[$inst findITerm $pin_name] getNet] == "NULL" || [[[$inst findITerm $pin_name] getNet] getName] ne $name} {
      puts "FAIL task $name: pin $inst_name $pin_name is not on the net"
      exit 1
    }
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
  }
  foreach tap $taps {
    set bterm [odb::dbBTerm_create $net metal_tap_$tap_count]
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    set boxes 0
    foreach item $tap {
      lassign $item kind layer_name x1 y1 x2 y2
      switch $kind {
        box {
          odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
          incr boxes
        }
        hold {
          if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
            incr x2
          }
          odb::dbSBox_create $held_wire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 STRIPE
        }
        block {
          odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
        }
      }
    }
    if {$boxes == 0} {
      puts "FAIL task $name: a tap has no metal on the routing layers"
      exit 1
    }
    $bpin setPlacementStatus FIRM
    incr tap_count
  }
  incr number
}
puts "metal route: $number nets to route, with $tap_count taps"

lassign $::env(METAL_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
global_route -verbose
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(REPORTS_DIR)/6_0_metal_route_drc.rpt -droute_end_iter 64 -or_seed $::env(METAL_SEED) -verbose 1]
detailed_route {*}$route_args

# every task net has its wires
for {set index 0} {$index < $number} {incr index} {
  if {[[$block findNet metal_route_$index] getWire] == "NULL"} {
    puts "FAIL metal_route_$index has no wire"
    exit 1
  }
}
write_def $::env(METAL_ROUTED_DEF)
puts "metal route complete"
