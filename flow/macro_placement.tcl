set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_lx [$core xMin]
set ::core_ly [$core yMin]
set ::core_ux [$core xMax]
set ::core_uy [$core yMax]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# macro pins sit on M4 tracks only when the origin is on the M4 pitch
set ::pin_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]

proc um {value} {
  return [expr {$value * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_x {x} {
  return [expr {$::core_lx + int(ceil(double($x - $::core_lx) / $::site_width)) * $::site_width}]
}

# rows and M4 tracks meet every few rows, so search down (or up) for such a row
proc snap_y {y direction} {
  set y [expr {$::core_ly + int(floor(double($y - $::core_ly) / $::row_height)) * $::row_height}]
  if {$direction == "up" && $y < $::core_ly} {
    set y $::core_ly
  }
  for {set step 0} {$step < 100} {incr step} {
    if {$y % $::pin_pitch == 0} {
      return $y
    }
    if {$direction == "up"} {
      set y [expr {$y + $::row_height}]
    } else {
      set y [expr {$y - $::row_height}]
    }
  }
  utl::error FLW 914 "no row lies on the M4 pitch, check the core margin"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# a floorplan read from the base database places the macros already, and they must stand where this script puts them
proc place_memory {name x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst isFixed]} {
    set placed_x [[$inst getBBox] xMin]
    set placed_y [[$inst getBBox] yMin]
    if {$placed_x != $x || $placed_y != $y || [$inst getOrient] != $orient} {
      utl::error FLW 915 "$name is fixed at $placed_x $placed_y [$inst getOrient], not at $x $y $orient"
    }
  } else {
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orient -exact
  }
  utl::info FLW 910 [format "%-50s %-3s %9.3f %9.3f" $name $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return [[[[ord::get_db_block] findInst $name] getBBox] xMax]
}

proc pin_span {pins} {
  set block [ord::get_db_block]
  set lx {}
  set ux {}
  foreach pin $pins {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    if {$lx == {} || [$box xMin] < $lx} {
      set lx [$box xMin]
    }
    if {$ux == {} || [$box xMax] > $ux} {
      set ux [$box xMax]
    }
  }
  return [list $lx $ux]
}

# sort the macros into their memories
set fifo [macros_of fakeram7_64x256]
set terms {}
set control {}
set lanes {}
foreach name [macros_of fakeram_256x128] {
  if {[regexp -nocase {term} $name]} {
    lappend terms $name
  } elseif {[regexp -nocase {control|ctrl} $name]} {
    lappend control $name
  } else {
    lappend lanes $name
  }
}
if {[llength $fifo] != 5 || [llength $terms] != 2 || [llength $control] < 1 || [llength $lanes] < 7} {
  utl::error FLW 911 "unexpected macros: [llength $fifo] fifo, [llength $lanes] lane, [llength $control] control, [llength $terms] term"
}

# fifo row above the input register band, each macro under the pins of its 256 bits
set fifo_band [um 10]
set fifo_channel [um 20]
set keep_out [um 5]
set fifo_master [[ord::get_db] findMaster fakeram7_64x256]
set fifo_width [$fifo_master getWidth]
set fifo_height [$fifo_master getHeight]
set fifo_y [snap_y [expr {$::core_ly + $fifo_band + $::row_height - 1}] up]
set fifo_row under_pins
if {[info exists ::env(FIFO_ROW)]} {
  set fifo_row $::env(FIFO_ROW)
}
set fifo_xs {}
set previous_right $::core_lx
for {set index 0} {$index < 5} {incr index} {
  set pins {}
  if {$index < 4} {
    for {set bit 0} {$bit < 256} {incr bit} {
      lappend pins "hdr_data\[[expr {256 * $index + $bit}]\]"
    }
  } else {
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend pins "hdr_desc\[$bit\]"
    }
  }
  lassign [pin_span $pins] pins_lx pins_ux
  set x [expr {($pins_lx + $pins_ux) / 2 - ($fifo_width + $fifo_channel) / 2 + $fifo_channel}]
  set x [expr {max($x, $previous_right + $fifo_channel)}]
  set x [snap_x $x]
  if {$x + $fifo_width > $::core_ux} {
    set x [expr {[snap_x [expr {$::core_ux - $fifo_width}]] - $::site_width}]
  }
  lappend fifo_xs $x
  set previous_right [expr {$x + $fifo_width}]
}

# in a narrow core the east memories run out of room under their pins, so the row is packed back from the east
# edge, each memory moving west only as far as its east neighbor and channel need
if {$fifo_row eq "packed"} {
  set next_left [expr {$::core_ux + $fifo_channel}]
  for {set index 4} {$index >= 0} {incr index -1} {
    set limit [expr {$next_left - $fifo_channel - $fifo_width}]
    set x [lindex $fifo_xs $index]
    if {$x > $limit} {
      set x [expr {$::core_lx + ($limit - $::core_lx) / $::site_width * $::site_width}]
    }
    lset fifo_xs $index $x
    set next_left $x
  }
  if {[lindex $fifo_xs 0] < $::core_lx + $fifo_channel} {
    utl::error FLW 917 "the FIFO row does not fit the core with its channels"
  }
} elseif {$fifo_row ne "under_pins"} {
  utl::error FLW 916 "unknown FIFO row $fifo_row"
}

foreach name $fifo x $fifo_xs {
  place_memory $name $x $fifo_y R0

  # the data pins fill every M4 track, so the pin edge keeps cells away
  create_blockage -region [list [expr {double($x - $keep_out) / $dbu}] [expr {double($fifo_y) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($fifo_y + $fifo_height) / $dbu}]]
}

set lane_master [[ord::get_db] findMaster fakeram_256x128]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set config_band [um 12]
# every macro is snapped up to a site, which the channels give back
# macros set back to back keep a gap, since their M4 obstructions reach the edge
set back_gap [expr {[um 1] / $::site_width * $::site_width}]
set north_y [snap_y [expr {$::core_uy - $lane_height}] down]
set mouths {}
set north_row pairs
if {[info exists ::env(NORTH_ROW)]} {
  set north_row $::env(NORTH_ROW)
}

if {$north_row eq "centered"} {
  # the lane group in the middle with the control memory between its value memories, which face it, and the term
  # memories east; the value memories' read data then leaves toward the middle, and each channel is as wide as the
  # pin faces that open into it
  set west_values [expr {([llength $lanes] + 1) / 2}]
  set row {}
  foreach name [concat [lrange $lanes 0 [expr {$west_values - 1}]] $control] {
    lappend row [list $name MY]
  }
  foreach name [concat [lrange $lanes $west_values end] $terms] {
    lappend row [list $name R0]
  }

  set faces {}
  set previous ""
  foreach entry $row {
    lappend faces [expr {($previous eq "MY") + ([lindex $entry 1] eq "R0")}]
    set previous [lindex $entry 1]
  }
  set face_count [expr {[tcl::mathop::+ {*}$faces] + ($previous eq "MY")}]
  set free [expr {$::core_ux - $::core_lx - $config_band - [llength $row] * ($lane_width + $::site_width) \
    - ([llength $row] + 1) * $back_gap}]
  set face_width [expr {$free / $face_count / $::site_width * $::site_width}]
  if {$face_width < [um 10]} {
    utl::error FLW 912 "north channels of [expr {double($face_width) / $dbu}] um a pin face are too narrow"
  }
  utl::info FLW 913 "north channels [format %.2f [expr {double($face_width) / $dbu}]] um for each pin face"

  set x [expr {$::core_lx + $config_band}]
  foreach entry $row channel_faces $faces {
    lassign $entry name orient
    set channel_lx $x
    set x [place_memory $name [snap_x [expr {$x + $back_gap + $channel_faces * $face_width}]] $north_y $orient]
    if {$channel_faces > 0} {
      lappend mouths [list $channel_lx [expr {$x - $lane_width}]]
    }
  }
} elseif {$north_row eq "pairs"} {
  # north row from the west: lane pairs, the control memory, lane pairs and the term pair
  set half [expr {([llength $lanes] + 1) / 2}]
  set groups {}
  for {set index 0} {$index < $half} {incr index 2} {
    lappend groups [lrange $lanes $index [expr {min($index + 1, $half - 1)}]]
  }
  lappend groups $control
  for {set index $half} {$index < [llength $lanes]} {incr index 2} {
    lappend groups [lrange $lanes $index [expr {min($index + 1, [llength $lanes] - 1)}]]
  }
  lappend groups $terms

  set macro_count [llength [concat {*}$groups]]
  set channel [expr {($::core_ux - $::core_lx - $config_band - $macro_count * ($lane_width + $::site_width) - [llength $groups] * $back_gap) / [llength $groups]}]
  set channel [expr {$channel / $::site_width * $::site_width}]

  # in a narrow core each channel is as wide as the pin faces that open into it, two for a pair and one for a
  # single macro, and only the pairs' back-to-back gaps are set aside
  set channels {}
  if {[info exists ::env(NORTH_CHANNELS)] && $::env(NORTH_CHANNELS) eq "by_face"} {
    set face_count 0
    set pair_count 0
    foreach group $groups {
      incr face_count [llength $group]
      incr pair_count [expr {[llength $group] == 2}]
    }
    set face_width [expr {($::core_ux - $::core_lx - $config_band - $macro_count * ($lane_width + $::site_width) \
      - $pair_count * $back_gap) / $face_count / $::site_width * $::site_width}]
    foreach group $groups {
      lappend channels [expr {[llength $group] * $face_width}]
    }
    set channel $face_width
  } else {
    foreach group $groups {
      lappend channels $channel
    }
  }
  if {$channel < [um 10]} {
    utl::error FLW 912 "north channels of [expr {double($channel) / $dbu}] um are too narrow"
  }
  utl::info FLW 913 "north channels [join [lmap width $channels {format %.2f [expr {double($width) / $dbu}]}]] um"

  # a pair faces its pins into one channel, a single macro faces west
  set x [expr {$::core_lx + $config_band}]
  foreach group $groups channel $channels {
    if {[llength $group] == 2} {
      set x [place_memory [lindex $group 0] [snap_x [expr {$x + $back_gap}]] $north_y MY]
    }
    set channel_lx $x
    set x [place_memory [lindex $group end] [snap_x [expr {$x + $channel}]] $north_y R0]
    lappend mouths [list $channel_lx [expr {$x - $lane_width}]]
  }
} else {
  utl::error FLW 916 "unknown north row $north_row"
}

# every lane channel opens south into the core, where its wires turn, so global placement keeps cells out and the taps stay
set mouth_depth [um $::env(CHANNEL_MOUTH_DEPTH)]
foreach mouth $mouths {
  lassign $mouth lx ux
  create_blockage -region [list [expr {double($lx) / $dbu}] [expr {double($north_y - $mouth_depth) / $dbu}] \
    [expr {double($ux) / $dbu}] [expr {double(min($north_y + $mouth_depth, $::core_uy)) / $dbu}]] -soft
}

# a channel's wires fan out east and west below its mouth, where the cells that the mouth keeps out would pile
# up, so the flanks under the macros on either side hold cells at a lower density
if {[info exists ::env(CHANNEL_FLANK_WIDTH)]} {
  set flank [um $::env(CHANNEL_FLANK_WIDTH)]
  foreach mouth $mouths {
    lassign $mouth lx ux
    foreach {flank_lx flank_ux} [list [expr {max($lx - $flank, $::core_lx)}] $lx $ux [expr {min($ux + $flank, $::core_ux)}]] {
      create_blockage -region [list [expr {double($flank_lx) / $dbu}] [expr {double($north_y - $mouth_depth) / $dbu}] \
        [expr {double($flank_ux) / $dbu}] [expr {double($north_y) / $dbu}]] -max_density $::env(CHANNEL_FLANK_DENSITY)
    }
  }
}
