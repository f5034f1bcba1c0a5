source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# each corner reads the extracted wires of the routed layout
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

proc report_slack {label} {
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6]
    if {[llength $paths] == 0} {
      puts "FAIL no $delay path at $corner"
      exit 1
    }
    set slack ""
    foreach path $paths {
      set path_slack [sta::time_sta_ui [$path slack]]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "eco %s: %s %s worst %.1f ps, %d failing ends" $label $corner $delay $slack $failing]
  }
}

# cells and connections as routed
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}
report_slack before

# repair with the routes kept, then legalize only what the repair added or resized
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(FAST_HOLD_ARGS) -verbose
report_slack repaired

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [lindex [dict get $routed_cells $name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed, or whose cells were resized or moved, lose their wires and are routed again
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [net_pins $net]
  set changed [expr {![dict exists $routed_nets [$net getName]] || [dict get $routed_nets [$net getName]] != $pins}]
  foreach pin $pins {
    if {!$changed && [dict exists $changed_cells [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
      set changed 1
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco changed [dict size $changed_cells] cells, of [dict size $routed_cells] routed, and reroutes $rerouted nets"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the rerouted nets are extracted again, since nothing later times the repaired layout before sign-off
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack rerouted

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco repair complete"
