set db [ord::get_db]
set block [ord::get_db_block]

# the scan twin has two more pins, so the register is made anew under its own name
proc replace_register {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
}

# each DFFHQN becomes the scan flop of the same drive and Vt, whose QN keeps the polarity
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    set scan [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan == "NULL"} {
      lappend refused "[$inst getName] ($master)"
      continue
    }
    replace_register $inst $scan
    incr swapped
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}

utl::info FLW 920 "$swapped flops swapped to scan flops"
if {[llength $refused] > 0} {
  utl::error FLW 921 "[llength $refused] registers have no scan twin: [lrange $refused 0 19]"
}
