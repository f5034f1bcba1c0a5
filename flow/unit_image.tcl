set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# the netlist is flat and only registers, clock gates, tie cells and macros keep their hierarchical
# names, so a unit is marked by those and its gates stay grey
set units {
  {0 #00ff00 "input and FIFO" {u_input*}}
  {1 #ffff00 "S1-S5 loop" {u_merge* u_outer_parser* u_shifter* u_front_parser*}}
  {4 #ff6060 "key" {u_key_extractor*}}
  {2 #00ffff "lanes and terms" {u_lanes* u_terms*}}
  {3 #ff40ff "configuration" {u_config_path.u_engine* u_config_path.u_counters*}}
  {7 #8080ff "AHB slave and crossing" {u_config_path.u_slave* u_config_path.u_*_sync*}}
}

proc save_unit_image {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # units and their legend, in a band below the die
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set step [expr {$width / [llength $::units]}]
  set x 2.0
  foreach unit $::units {
    lassign $unit group color name patterns
    set count 0
    foreach pattern $patterns {
      incr count [select -type Inst -name $pattern -highlight $group]
    }
    puts [format "%-24s %6d instances" $name $count]
    if {$count == 0} {
      error "no instance of unit $name ($patterns)"
    }
    gui::add_label $x -7 $name "left center" $color 14
    set x [expr {$x + $step}]
  }
  gui::clear_selections

  save_image -area [list -2 -14 [expr {$width + 2}] [expr {$height + 2}]] -width 1600 $::env(IMAGE_FILE)
}
gui::show save_unit_image false
