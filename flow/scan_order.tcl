set block [ord::get_db_block]

# chains as stitched after global placement
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set report [open $chain_file r]
set chain -1
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) length (\d+)} $line -> chain domain length]} {
    set chain_domain($chain) $domain
    set chain_length($chain) $length
    set old_members($chain) {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && $chain >= 0} {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      utl::error FLW 940 "scan flop $name of chain $chain is not in the design"
    }
    lappend old_members($chain) $inst
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 941 "unparsed line in $chain_file: $line"
  }
}
close $report
set chain_count [expr {$chain + 1}]
if {$chain_count != 16} {
  utl::error FLW 942 "$chain_file lists $chain_count chains, not 16"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[llength $old_members($chain)] != $chain_length($chain)} {
    utl::error FLW 943 "chain $chain lists [llength $old_members($chain)] flops, not $chain_length($chain)"
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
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

proc location {inst} {
  return [$inst getLocation]
}

# flops in groups by the net at their clock pin, which is one leaf of the tree or one clock gate's output
array set ::domain_of {}
foreach domain {core_clk fabric_clk} {
  set groups($domain) [dict create]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain $chain_domain($chain)
  foreach flop $old_members($chain) {
    set ::domain_of([$flop getName]) $domain
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net == "NULL"} {
      utl::error FLW 944 "[$flop getName] has no clock net"
    }
    dict lappend groups($domain) [$clock_net getName] $flop
  }
}

# each chain starts on the net that its scan input reaches through the port's buffers
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set level 0} {$level < 8} {incr level} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set head_net($chain) $net
      } elseif {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {[info exists head_net($chain)] || $next == "NULL"} {
      break
    }
    set net $next
  }
  if {![info exists head_net($chain)]} {
    utl::error FLW 948 "scan_in\[$chain\] reaches no scan input through buffers"
  }
}

# a group's flops in a path from the one nearest the point where the chain stands
proc nearest_path {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set flops [lreplace $flops $best $best]
    lassign [$flop getLocation] x y
  }
  return $path
}

proc centre {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $flops]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# groups run from north to south and are cut into chains of equal length; each chain runs east along its
# lower groups and back west along its upper ones, so both ends stay near the west pins, as before
set core_x [[$block getCoreArea] xMin]
set new_chain 0
foreach domain {core_clk fabric_clk} {
  set pieces {}
  foreach {net flops} [dict get $groups($domain)] {
    lappend pieces [list {*}[centre $flops] $flops]
  }
  set pieces [lsort -integer -decreasing -index 1 $pieces]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain_domain($chain) eq $domain} {
      lappend chains $chain
    }
  }
  set total 0
  foreach piece $pieces {
    incr total [llength [lindex $piece 2]]
  }
  set members_left $total
  set chains_left [llength $chains]
  foreach chain $chains {
    set size [expr {$members_left / $chains_left}]
    set chain_pieces {}
    while {$size > 0} {
      set piece [lindex $pieces 0]
      set flops [lindex $piece 2]
      if {[llength $flops] <= $size} {
        lappend chain_pieces $piece
        set pieces [lrange $pieces 1 end]
        incr size -[llength $flops]
        incr members_left -[llength $flops]
      } else {
        lassign [centre $flops] x y
        set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
        set taken [lrange $sorted 0 [expr {$size - 1}]]
        set kept [lrange $sorted $size end]
        lappend chain_pieces [list {*}[centre $taken] $taken]
        lset pieces 0 [list {*}[centre $kept] $kept]
        incr members_left -$size
        set size 0
      }
    }
    incr chains_left -1

    set chain_pieces [lsort -integer -index 1 $chain_pieces]
    set middle [expr {([llength $chain_pieces] + 1) / 2}]
    set lower [lsort -integer -index 0 [lrange $chain_pieces 0 [expr {$middle - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $chain_pieces $middle end]]
    set x $core_x
    set y [lindex [lindex $lower 0] 1]
    set order {}
    foreach piece [concat $lower $upper] {
      set path [nearest_path [lindex $piece 2] $x $y]
      lassign [[lindex $path end] getLocation] x y
      lappend order {*}$path
    }
    set members($chain) $order
  }
}

# no chain may end on a synchronizer's first stage
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops $members($chain)
  set end [expr {[llength $chain_flops] - 1}]
  set domain $chain_domain($chain)
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![is_crossing [lindex $chain_flops $index] $domain]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 945 "every register of scan chain $chain captures a crossing"
  }
  if {$index != $end} {
    set moved [lindex $chain_flops $end]
    lset chain_flops $end [lindex $chain_flops $index]
    lset chain_flops $index $moved
    set members($chain) $chain_flops
  }
}

# stitch again from the net that fed each chain's first flop to the output buffer of its last
set old_links {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach flop $old_members($chain) {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] != "NULL"} {
      lappend old_links [$scan_input getNet]
    }
    $scan_input disconnect
  }
}
set links 0
set leaf_links 0
set report [open $chain_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous $head_net($chain)
  set previous_clock ""
  foreach flop $members($chain) {
    [$flop findITerm SI] connect $previous
    set clock_net [[$flop findITerm CLK] getNet]
    if {$previous_clock ne ""} {
      incr links
      if {$clock_net == $previous_clock} {
        incr leaf_links
      }
    }
    set previous_clock $clock_net
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$flop getId]"]
      $output connect $previous
    }
  }

  set last [lindex $members($chain) end]
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer == "NULL"} {
    utl::error FLW 946 "scan_out_buffer_$chain is not in the design"
  }
  set buffer_input [$buffer findITerm A]
  lappend old_links [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  $buffer setLocation {*}[$last getLocation]

  set length [llength $members($chain)]
  puts $report "chain $chain $chain_domain($chain) length $length inverting [expr {$length % 2}]"
  foreach flop $members($chain) {
    puts $report "  [$flop getName]"
  }
}
close $report

# buffers that placement put on the old links, and stitch nets, left without a load
set removed 0
foreach net [lsort -unique $old_links] {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [driver_of $net]
    if {$driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      if {[string match "scan_net_*" [$net getName]]} {
        odb::dbNet_destroy $net
      }
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
utl::info FLW 949 "$removed buffers of the old links removed"
utl::info FLW 947 "scan chains stitched again by clock net: $leaf_links of $links links join flops on one clock net"
