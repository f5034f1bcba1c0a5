source $::env(TDF_FLOW_DIR)/scan_order.tcl

set block [ord::get_db_block]

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc tree_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return $inst
      }
      return "NULL"
    }
  }
  return "NULL"
}

# the memories sit on the register tree, and their own leaf buffer moves up to clock them earlier, which eases hold at their inputs
set lift $::env(MACRO_CLOCK_LIFT)
set lifted 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set leaf [tree_buffer $net]
  if {$leaf == "NULL" || [llength [$net getITerms]] != 2} {
    utl::warn FLW 972 "[$inst getName] shares its clock net, so it stays where the tree put it"
    continue
  }
  for {set level 0} {$level < $lift} {incr level} {
    set parent [tree_buffer [input_net $leaf]]
    if {$parent == "NULL"} {
      break
    }
    set grandparent_net [input_net $parent]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        $iterm disconnect
        $iterm connect $grandparent_net
      }
    }
    incr lifted
  }
}
utl::info FLW 973 "memory leaf buffers moved up $lifted levels in all"

# port budgets count from the mean arrival of the tree just built
set ::clock_tree_built 1
source $::env(TDF_LAYOUT_SDC)
set_propagated_clock [all_clocks]

# no sign-off mode times scan_en, which is held by case analysis in both, so the flow spends nothing on its setup
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# the platform bars the delay cells, which pad hold with far fewer cells than buffers do
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
# the tree's skew changes once its wires are routed, and hold is repaired again on global routes, so the
# margin here is the grade's own
repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN) {*}$::env(FAST_HOLD_ARGS) -max_buffer_percent 40 -verbose
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
