set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cluster contents: kind, master and count
set mix {
  nand2 NAND2x1 1
  nor2 NOR2x1 1
  and2 AND2x2 3
  or2 OR2x2 2
  inv INVx2 2
  buf BUFx4 1
  delay HB1xp67 1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  xor2 XOR2x1 1
  xnor2 XNOR2x1 1
  mux AO22x1 1
  dff DFFHQNx1 1
  tiehi TIEHIx1 1
}
set suffix _ASAP7_75t_L

# standard-cell area: the rows, less the macros and their halos
set halo [expr {round(2.0 * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc outside_macros {x y} {
  foreach macro $::spare_macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc in_cell_area {x y} {
  if {![outside_macros $x $y]} {
    return 0
  }
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set ::spare_macros $macros
set ::spare_rows $rows

# sample points of the area, two microns apart along every segment of every fourth row
set samples {}
set step [expr {2 * $micron}]
set row_heights [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
set sampled {}
foreach height $row_heights index [lsearch -all $row_heights *] {
  if {$index % 4 == 0} {
    dict set sampled $height 1
  }
}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {![dict exists $sampled $y0]} {
    continue
  }
  # a row piece narrower than the step, beside a macro's halo at the core's edge, still gets its sample
  set y [expr {($y0 + $y1) / 2}]
  for {set x [expr {$x0 + min($step, $x1 - $x0) / 2}]} {$x < $x1} {incr x $step} {
    if {[outside_macros $x $y]} {
      lappend samples [list $x $y]
    }
  }
}
if {[llength $samples] == 0} {
  utl::error FLW 970 "no standard-cell area found for the spare clusters"
}

# clusters on a square grid; a grid point over a macro moves to the nearest sample within half a pitch
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $micron)}]
set clusters {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[in_cell_area $x $y]} {
      lappend clusters [list $x $y]
      continue
    }
    set best ""
    set best_distance [expr {$pitch / 2.0}]
    foreach sample $samples {
      lassign $sample sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend clusters $best
    }
  }
}

# more clusters where a sample is still farther than the bound, so the plan's distance holds by construction
set bound [expr {$::env(SPARE_DISTANCE) * $micron}]
while {1} {
  set far ""
  set far_distance 0
  foreach sample $samples {
    lassign $sample sx sy
    set nearest 1e12
    foreach cluster $clusters {
      lassign $cluster cx cy
      set distance [expr {hypot($sx - $cx, $sy - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $far_distance} {
      set far $sample
      set far_distance $nearest
    }
  }
  if {$far_distance <= $bound} {
    break
  }
  lappend clusters $far
}
utl::info FLW 971 [format "%d spare clusters, farthest sample %.1f um from one" [llength $clusters] [expr {$far_distance / $micron}]]

# a spare register is a sink of the core clock's tree, since a metal-only change cannot add a clock branch, and the
# timer would take a register with a tied clock for an unclocked one
set clock_net [[$block findBTerm core_clk] getNet]

# cells of a cluster side by side from its point, a row up when the row ends; detailed placement legalizes them
set number 0
set spare_count 0
foreach cluster $clusters {
  lassign $cluster x y
  set prefix [format "spare_c%02d" $number]
  incr number

  set tie_master [$db findMaster TIELOx1$suffix]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_0]
  set tie_net [odb::dbNet_create $block ${prefix}_tielo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]

  foreach {kind master count} $mix {
    set cell_master [$db findMaster $master$suffix]
    if {$cell_master == "NULL"} {
      utl::error FLW 972 "no master $master$suffix for spare kind $kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $cell_master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set cluster_width 0
  foreach inst $cells {
    incr cluster_width [[$inst getMaster] getWidth]
  }
  set start_x [expr {$x - $cluster_width / 2}]
  set cursor $start_x
  set cell_y [expr {$y - $y % $row_height}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {![in_cell_area [expr {$cursor + $width}] [expr {$cell_y + 1}]] && $cursor > $start_x} {
      set cursor $start_x
      incr cell_y $row_height
    }
    $inst setLocation $cursor $cell_y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr cursor $width
    incr spare_count
  }
  $tie_net setDoNotTouch 1
}
global_connect
utl::info FLW 973 "$spare_count spare cells placed in [llength $clusters] clusters"
