set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# rings around the groups of used spares, drawn as text labels because a label keeps its size in pixels at every
# scale, where a used spare is only a pixel or two wide on the whole block
proc mark_used_spares {groups pixel_size ring_size} {
  set offset [expr {0.5 * $ring_size * $pixel_size}]
  dict for {group box} $groups {
    lassign $box count x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    gui::add_label $x $y "\u25cb" "center" #ff6060 $ring_size
    gui::add_label [expr {$x + $offset}] [expr {$y + $offset}] $count "left center" #ff6060 14
  }
}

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
  set image_width 1600
  set pixel_size [expr {($width + 4) / $image_width}]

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
            lappend used [$iterm getInst]
          }
        }
      }
    }

    # used spares by group, each with its count and bounding box in microns
    set groups [dict create]
    foreach inst $used {
      select -type Inst -name [$inst getName] -highlight 4
      if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> group]} {
        error "spare [$inst getName] is in no group"
      }
      set box [$inst getBBox]
      set x0 [expr {double([$box xMin]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] count gx0 gy0 gx1 gy1
        dict set groups $group [list [incr count] [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] \
          [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}]]
      } else {
        dict set groups $group [list 1 $x0 $y0 $x1 $y1]
      }
    }
    gui::add_label [expr {$width / 3}] -7 "nets of revision 3 ($nets)" "left center" #ffff00 14
    gui::add_label [expr {2 * $width / 3}] -7 "spares used ([llength $used])" "left center" #ff6060 14
    mark_used_spares $groups $pixel_size 36
    puts "[llength $used] spares used, $nets new nets"
    puts "[dict size $groups] groups of used spares"
  }
  puts "$spares spare cells"
  gui::clear_selections

  save_image -area [list -2 -14 [expr {$width + 2}] [expr {$height + 2}]] -width $image_width $::env(IMAGE_FILE)

  if {$::env(IMAGE_CHANGE) ne "1"} {
    return
  }

  # south-east corner, from the used spares in that quarter out to the die's east and south edges
  set corner [dict create]
  set corner_used 0
  set west $width
  set north 0.0
  dict for {group box} $groups {
    lassign $box count x0 y0 x1 y1
    if {$x0 > $width / 2 && $y1 < $height / 2} {
      dict set corner $group $box
      incr corner_used $count
      set west [expr {min($west, $x0)}]
      set north [expr {max($north, $y1)}]
    }
  }
  if {$corner_used == 0} {
    error "no used spare in the south-east corner of $::env(DEF_FILE)"
  }
  set west [expr {$west - 10}]
  set north [expr {$north + 10}]
  set east [expr {$width + 1}]
  set corner_width 1400
  set pixel_size [expr {($east - $west) / $corner_width}]
  set south [expr {-40 * $pixel_size}]

  gui::clear_labels
  set label_y [expr {-20 * $pixel_size}]
  set step [expr {($east - $west) / 3}]
  gui::add_label [expr {$west + 1}] $label_y "spare cells" "left center" #00ff00 14
  gui::add_label [expr {$west + $step}] $label_y "nets of revision 3" "left center" #ffff00 14
  gui::add_label [expr {$west + 2 * $step}] $label_y "spares used here ($corner_used)" "left center" #ff6060 14
  mark_used_spares $corner $pixel_size 48
  puts "$corner_used spares used in the south-east corner"

  save_image -area [list $west $south $east $north] -width $corner_width $::env(CORNER_IMAGE_FILE)
}
gui::show save_spares_image false
