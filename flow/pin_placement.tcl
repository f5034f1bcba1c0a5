proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_edge {edge pins layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set lx [expr {[$die xMin] / double($dbu)}]
  set ly [expr {[$die yMin] / double($dbu)}]
  set ux [expr {[$die xMax] / double($dbu)}]
  set uy [expr {[$die yMax] / double($dbu)}]

  # corners stay clear for the supply mesh and the corner cells
  set margin 4.0
  if {$edge == "south"} {
    set start [expr {$lx + $margin}]
    set span [expr {$ux - $lx - 2 * $margin}]
  } else {
    set start [expr {$uy - $margin}]
    set span [expr {$uy - $ly - 2 * $margin}]
  }
  set pitch [expr {$span / ([llength $pins] - 1)}]

  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] == "NULL"} {
      utl::error FLW 900 "pin $pin is missing from the netlist"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge == "south"} {
      set location [list [expr {$start + $index * $pitch}] $ly]
    } else {
      set location [list $lx [expr {$start - $index * $pitch}]]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  utl::info FLW 901 "[llength $pins] pins on the $edge edge, pitch [format %.3f $pitch] um"
}

# south edge, in byte order from the west corner
set south [bus_bits hdr_data 1024]
lappend south {*}[bus_bits hdr_desc 64] hdr_valid hdr_ready verdict_valid
lappend south {*}[bus_bits verdict_data 64]
place_edge south $south {M5 M7}

# west edge, from the north corner
set west {ahb_hsel}
lappend west {*}[bus_bits ahb_haddr 16] {*}[bus_bits ahb_htrans 2] ahb_hwrite
lappend west {*}[bus_bits ahb_hsize 3] {*}[bus_bits ahb_hburst 3] {*}[bus_bits ahb_hprot 4]
lappend west ahb_hmastlock {*}[bus_bits ahb_hwdata 32] ahb_hready
lappend west {*}[bus_bits ahb_hrdata 32] ahb_hreadyout ahb_hresp
lappend west fabric_clk fabric_rst_n scan_mode scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west core_rst_n core_clk
place_edge west $west {M4 M6}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 902 "pins without a place: $unplaced"
}
