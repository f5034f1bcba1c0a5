set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# clock port that a clock pin reaches through buffers, inverters and clock gates
proc clock_source {net} {
  set visited {}
  while {$net != "NULL"} {
    set name [$net getName]
    if {[info exists ::clock_of_net($name)]} {
      set source $::clock_of_net($name)
      break
    }
    lappend visited $name
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      set source ""
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next == "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next == "NULL" || [llength $visited] > 32} {
      set source ""
      break
    }
    set net [$next getNet]
    set source ""
  }
  foreach name $visited {
    set ::clock_of_net($name) $source
  }
  return $source
}

# a register fed from the other clock or from the asynchronous reset pin, within a few gates
proc is_crossing {flop domain} {
  set frontier [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net == "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] == "core_rst_n"} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver == "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[info exists ::domain_of($name)]} {
        if {$::domain_of($name) != $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# scan flops by clock domain
array set ::domain_of {}
set flops(core_clk) {}
set flops(fabric_clk) {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {core_clk fabric_clk}} {
    utl::error FLW 930 "[$inst getName] is clocked from '$source', not from core_clk or fabric_clk"
  }
  set ::domain_of([$inst getName]) $source
  lappend flops($source) $inst
}
utl::info FLW 931 "[llength $flops(core_clk)] core_clk and [llength $flops(fabric_clk)] fabric_clk scan flops"

# a chain runs east along the lower half of its band and back along the upper half, so both ends lie near the west pins
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

proc snake {insts} {
  set insts [lsort -command by_y $insts]
  set middle [expr {[llength $insts] / 2}]
  set lower [lsort -command by_x [lrange $insts 0 [expr {$middle - 1}]]]
  set upper [lsort -decreasing -command by_x [lrange $insts $middle end]]
  return [concat $lower $upper]
}

set core_chains 15
set core_flops [lsort -decreasing -command by_y $flops(core_clk)]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set members($chain) [snake [lrange $core_flops $first $last]]
}
set members(15) [snake $flops(fabric_clk)]

# no chain may end on a synchronizer's first stage
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_flops $members($chain)
  set count [llength $chain_flops]
  if {$count == 0} {
    utl::error FLW 932 "scan chain $chain is empty"
  }
  set end [expr {$count - 1}]
  set domain $::domain_of([[lindex $chain_flops $end] getName])
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![is_crossing [lindex $chain_flops $index] $domain]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 933 "every register of scan chain $chain captures a crossing"
  }
  if {$index != $end} {
    set moved [lindex $chain_flops $end]
    lset chain_flops $end [lindex $chain_flops $index]
    lset chain_flops $index $moved
    set members($chain) $chain_flops
  }
}

# ties and buffers left without a load are removed, back to the first net that still has one
proc remove_unloaded {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    set input "NULL"
    if {[$inst findITerm A] != "NULL"} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# scan enable on every scan flop
set scan_en [[$block findBTerm scan_en] getNet]
foreach name [array names ::domain_of] {
  [[$block findInst $name] findITerm SE] connect $scan_en
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members($chain) {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$flop getId]"]
      $output connect $previous
    }
  }

  # the tie that held the output low in the netlist gives way to a buffer from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $out_net
  remove_unloaded $old_net
  set last [lindex $members($chain) end]
  set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $out_net
  $cell setLocation {*}[$last getLocation]
  $cell setPlacementStatus PLACED

  # each scan flop inverts, as SDFH has only QN
  set length [llength $members($chain)]
  puts $report "chain $chain $::domain_of([$last getName]) length $length inverting [expr {$length % 2}]"
  foreach flop $members($chain) {
    puts $report "  [$flop getName]"
  }
  utl::info FLW 934 "scan chain $chain: $length flops on $::domain_of([$last getName]), ends at [$last getName]"
}
close $report
