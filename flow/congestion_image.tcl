set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}

# the router finds the clock nets through timing, which needs the libraries and the clocks
source $platform/liberty_suppressions.tcl
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $library
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

# routing layers and adjustments, as the flow sets them
set stream [open $root/flow/config.mk]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^export\s+(\w+_ROUTING_LAYER|\w+_LAYER_ADJUSTMENT)\s*=\s*(\S+)} $line -> name value]} {
    set ::env($name) $value
  }
}
close $stream
source $root/flow/fastroute.tcl

global_route -congestion_iterations 30 -allow_congestion -verbose

proc save_congestion_image {file title} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  gui::clear_labels
  gui::add_label 2 -7 $title "left center" white 14
  gui::set_heatmap Routing rebuild

  # the heat map legend sits in the top right corner of the image, so a margin keeps it off the die
  save_image -area [list -2 -14 [expr {$width + 40}] [expr {$height + 2}]] -width 1600 $file
}

proc save_congestion_images {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1

  gui::set_heatmap Routing Layer All
  save_congestion_image $::env(IMAGE_FILE) "OpenROAD global route, congestion on all layers"

  if {[info exists ::env(LAYER_IMAGE_FILE)]} {
    set layer $::env(IMAGE_LAYER)
    gui::set_heatmap Routing Layer $layer
    save_congestion_image $::env(LAYER_IMAGE_FILE) "OpenROAD global route, congestion on $layer"
  }
}
gui::show save_congestion_images false
