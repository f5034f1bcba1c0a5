set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_y [lindex [$row getOrigin] 1]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {([$box yMin] - $row_y) % $row_height != 0} {
    lappend faults "$name is off the row grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  utl::error FLW 940 "[llength $faults] illegal macro placements"
}
utl::info FLW 941 "[llength $macros] macros placed legally"
