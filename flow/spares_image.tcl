set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# spare cells in one colour, and with a metal change its new nets and the spares that it uses in two more
proc save_spares_image {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]

  set spares [select -type Inst -name spare_c* -highlight 0]
  if {$spares == 0} {
    error "no spare cell in $::env(DEF_FILE)"
  }
  gui::add_label 2.0 -7 "spare cells ($spares)" "left center" #00ff00 14
  if {$::env(IMAGE_CHANGE) eq "1"} {
    set nets [select -type Net -name metal_* -highlight 1]
    if {$nets == 0} {
      error "no net of the metal change in $::env(DEF_FILE)"
    }
    set used {}
    foreach net [$block getNets] {
      if {[string match metal_* [$net getName]]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend used [[$iterm getInst] getName]
          }
        }
      }
    }
    foreach name $used {
      select -type Inst -name $name -highlight 4
    }
    gui::add_label [expr {$width / 3}] -7 "nets of revision 3 ($nets)" "left center" #ffff00 14
    gui::add_label [expr {2 * $width / 3}] -7 "spares used ([llength $used])" "left center" #ff6060 14
    puts "[llength $used] spares used, $nets new nets"
  }
  puts "$spares spare cells"
  gui::clear_selections

  save_image -area [list -2 -14 [expr {$width + 2}] [expr {$height + 2}]] -width 1600 $::env(IMAGE_FILE)
}
gui::show save_spares_image false
