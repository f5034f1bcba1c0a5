set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)

# targets of the floorplan
set base_utilization 44.0
set final_utilization 48.0
set fifo_keep_out 5.0
set core_chains 15
set chain_count 16

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

# settings of the flow and the limits of the block
proc settings {file} {
  set values {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $stream
  return $values
}
# the settings as make resolves them for the layout's variant; the file alone holds several variants' values
if {![info exists ::env(SETTINGS_FILE)] || ![file exists $::env(SETTINGS_FILE)]} {
  puts "FAIL no resolved settings of the flow (SETTINGS_FILE)"
  exit 1
}
set flow [settings $::env(SETTINGS_FILE)]
set stream [open $root/signoff/tdf.limits.toml]
set limits [read $stream]
close $stream
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)
if {[info exists ::env(EDIT_FILE)]} {
  source $::env(EDIT_FILE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# outline and utilization
set width [um [$core dx]]
set height [um [$core dy]]
set ratio [expr {$width / $height}]
if {$ratio < 1.9 || $ratio > 2.1} {
  fail [format "core is %.1f x %.1f um, not about 2:1" $width $height]
} else {
  pass [format "core %.1f x %.1f um, long edge south" $width $height]
}
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
# the outline is fixed in the flow's settings, and the layout must have it
set before [llength $::failures]
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  if {![dict exists $flow $name]} {
    fail "the flow does not fix $name"
    continue
  }
  set placed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set set_value [dict get $flow $name]
  if {[llength $set_value] != 4} {
    fail "$name is set to $set_value, not four numbers"
    continue
  }
  foreach a $placed b $set_value {
    if {abs($a - $b) > 0.001} {
      fail "$name of the layout is $placed, the flow sets $set_value"
      break
    }
  }
}
if {[llength $::failures] == $before} {
  pass "die and core as the flow fixes them"
}
# cells only grow after the floorplan, and the final drop may reach 48%
if {$utilization < $base_utilization - 2.0 || $utilization > $final_utilization} {
  fail [format "utilization %.1f%% lies outside %.0f to %.0f%%" $utilization [expr {$base_utilization - 2.0}] $final_utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# pin sides, layers and order
set south {}
for {set bit 0} {$bit < 1024} {incr bit} {
  lappend south "hdr_data\[$bit\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south "hdr_desc\[$bit\]"
}
lappend south hdr_valid hdr_ready verdict_valid
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south "verdict_data\[$bit\]"
}
set south_placed {}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] != $top_supply_layer} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        incr misplaced
      }
    }
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set side south
    set layers {M5 M7}
    lappend south_placed [list [$box xMin] $name]
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set layers {M4 M6}
  } else {
    set side other
    set layers {}
  }
  set wanted [expr {$name in $south ? "south" : "west"}]
  if {$side != $wanted || $layer ni $layers} {
    fail "pin $name lies on the $side edge on $layer, not on the $wanted edge"
    incr misplaced
  }
}
set order {}
foreach item [lsort -integer -index 0 $south_placed] {
  lappend order [lindex $item 1]
}
if {$order != $south} {
  fail "south pins are not in byte order from the west corner"
} elseif {$misplaced == 0} {
  pass "[llength $south] south pins in byte order, [expr {[llength [$block getBTerms]] - [llength $south] - 2}] west pins, supply pins on $top_supply_layer"
}

# macros
set faults 0
set north {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_west [expr {$orient in {R0 MX}}]
  if {[[$inst getMaster] getName] == "fakeram7_64x256"} {
    if {!$pins_west} {
      fail "$name faces east ($orient)"
      incr faults
    }
    if {[um [expr {[$box yMin] - [$core yMin]}]] > 20.0} {
      fail "$name does not stand above the input register band"
      incr faults
    }
    set keep_out [list [expr {[$box xMin] - round($fifo_keep_out * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} {
        continue
      }
      set cell [$other getBBox]
      if {[$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2] && [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
        fail "[$other getName] lies within $fifo_keep_out um of the pins of $name"
        incr faults
        break
      }
    }
  } else {
    if {[um [expr {[$core yMax] - [$box yMax]}]] > 2.2} {
      fail "$name is not on the north edge"
      incr faults
    }
    lappend north [list [$box xMin] [$box xMax] $pins_west $name]
  }
}
set north [lsort -integer -index 0 $north]
for {set index 0} {$index < [llength $north]} {incr index} {
  lassign [lindex $north $index] lx ux pins_west name
  if {$pins_west} {
    set gap [expr {$index == 0 ? [$core xMin] : [lindex [lindex $north [expr {$index - 1}]] 1]}]
    set gap [um [expr {$lx - $gap}]]
  } else {
    set next [lindex $north [expr {$index + 1}]]
    set gap [um [expr {($next == "" ? [$core xMax] : [lindex $next 0]) - $ux}]]
    if {$next == "" || ![lindex $next 2]} {
      fail "$name faces east with no mirrored partner"
      incr faults
    }
  }
  if {$gap < 10.0} {
    fail "$name faces a channel of [format %.1f $gap] um"
    incr faults
  }
}
if {![regexp -nocase {term} [lindex [lindex $north end] 3]] || ![regexp -nocase {term} [lindex [lindex $north end-1] 3]]} {
  fail "the term memories are not the easternmost pair"
  incr faults
}
if {$faults == 0} {
  pass "[llength $macros] macros: fifo pins west with $fifo_keep_out um kept clear, north memories faced in pairs, terms east"
}

# scan chains, traced through any buffers that the flow added
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set found [concat $found [sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set next [$inst findITerm CLK]
        if {$next == "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next == "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    lappend scan_flops [$inst getName]
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] registers are not scan flops, such as [lindex $plain_flops 0]"
}
set scan_en [[$block findBTerm scan_en] getNet]
set enabled {}
foreach iterm [sinks $scan_en] {
  if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] == "SE" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
    lappend enabled [[$iterm getInst] getName]
  }
}
if {[llength [lsort -unique $enabled]] != [llength $scan_flops]} {
  fail "scan_en reaches [llength [lsort -unique $enabled]] of [llength $scan_flops] scan flops"
}

# a register fed from the other clock or from the reset pin within a few gates
proc captures_crossing {flop domain} {
  set frontier [list [[$flop findITerm D] getNet]]
  foreach level {0 1 2} {
    set inputs {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] == "core_rst_n"} {
          return 1
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
          if {[clock_port [[$inst findITerm CLK] getNet]] != $domain} {
            return 1
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set frontier $inputs
  }
  return 0
}

array set in_chain {}
set chain_faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set next {}
    set out 0
    foreach sink [sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] == "scan_out\[$chain\]"} {
          set out 1
        }
      } elseif {[[$sink getMTerm] getName] == "SI"} {
        lappend next [$sink getInst]
      }
    }
    if {$out || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[info exists in_chain([$flop getName])]} {
      break
    }
    set in_chain([$flop getName]) $chain
    lappend domains [clock_port [[$flop findITerm CLK] getNet]]
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  set wanted [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
  if {!$out || $length == 0} {
    fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    incr chain_faults
  } elseif {$domains != [list $wanted]} {
    fail "scan chain $chain is clocked by $domains, not $wanted"
    incr chain_faults
  } else {
    if {[captures_crossing $last $wanted]} {
      fail "scan chain $chain ends on [$last getName], which captures from another clock or the reset pin"
      incr chain_faults
    }
  }
}
if {[array size in_chain] != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - [array size in_chain]}] scan flops are in no chain"
  incr chain_faults
}
if {$chain_faults == 0 && [llength $plain_flops] == 0} {
  pass "$chain_count scan chains hold all [llength $scan_flops] scan flops, $core_chains on core_clk and the last on fabric_clk"
}

# routing layers
if {[dict get $flow MAX_ROUTING_LAYER] != $top_layer || [dict get $flow MIN_ROUTING_LAYER] != "M2"} {
  fail "signals route on [dict get $flow MIN_ROUTING_LAYER] to [dict get $flow MAX_ROUTING_LAYER], not M2 to $top_layer"
} else {
  pass "signals route on M2 to $top_layer, supplies reach $top_supply_layer"
}

if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failed"
  exit 1
}
puts "floorplan check: passed"
