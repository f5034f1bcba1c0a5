source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the routed layout as sign-off reads it, with the flow's extracted wires at each corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# the main mode, read as sign-off reads it, so that each port budget takes its reference pin from this layout
set ::clock_tree_built 1
set sources $::env(HANDOFF_SDC_SOURCE)
set files $::env(HANDOFF_SDC)
set mode [lindex $files 0]
read_sdc $sources/$mode

# the references as the timer applied them
set applied $::env(OBJECTS_DIR)/handoff_budgets.sdc
write_sdc -no_timestamp $applied
set stream [open $applied]
set references {}
set unreferenced 0
while {[gets $stream line] >= 0} {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> kind clock]} {
    continue
  }
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict set references $clock $pin 1
  } else {
    incr unreferenced
  }
}
close $stream
if {$unreferenced || ![dict size $references]} {
  error "$unreferenced port budgets of $mode have no reference pin: was the clock tree seen as built?"
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock has [dict size $pins] reference pins in $mode: [dict keys $pins]"
  }
  puts "reference $clock [lindex [dict keys $pins] 0]"
}

# a file that sources the helper is written out by evaluating it: the helper's source is dropped and its answers
# are put in as words, object queries stay queries, a file beside it is still sourced from beside it, and every
# other command is printed with its words resolved
set queries {}

proc query {args} {
  set text "\[[list {*}$args]\]"
  dict set ::queries $text 1
  return $text
}

proc word {text} {
  if {[dict exists $::queries $text]} {
    return $text
  }
  return [list $text]
}

proc emit {args} {
  lappend ::written [join [lmap text $args { word $text }]]
  return ""
}

proc reference {clock} {
  if {![dict exists $::references $clock]} {
    error "no port budget of $::mode refers to $clock"
  }
  return [list -clock $clock -reference_pin [query get_pins [lindex [dict keys [dict get $::references $clock]] 0]]]
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc sourced {path} {
  set path [file normalize $path]
  if {[file dirname $path] eq [file normalize $::sources]} {
    lappend ::written "source \[file join \[file dirname \[info script\]\] [list [file tail $path]]\]"
    return ""
  }
  if {![regexp {proc at_mean_arrival\M} [read_text $path]]} {
    error "$path lies outside the constraints and is not the port budget helper"
  }
  incr ::helpers
  return ""
}

proc needs_helper {text} {
  return [regexp {at_mean_arrival|(^|\n)\s*source\s+/} $text]
}

proc resolve {name} {
  set ::written {}
  set ::helpers 0
  set reader [interp create]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
    interp alias $reader $command {} query $command
  }
  interp alias $reader at_mean_arrival {} reference
  interp alias $reader source {} sourced
  $reader eval {if {[info commands unknown] ne ""} {rename unknown {}}}
  interp alias $reader unknown {} emit
  $reader eval [list info script $::sources/$name]

  set command ""
  foreach line [split [string trimright [read_text $::sources/$name] \n] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set trimmed [string trim $command]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      lappend ::written [string trimright $command \n]
    } else {
      $reader eval $command
    }
    set command ""
  }
  interp delete $reader
  if {$::helpers != 1} {
    error "$name sources the port budget helper $::helpers times"
  }
  return [regsub -all {\n{3,}} [join $::written \n] \n\n]
}

set target $::env(HANDOFF_DIR)
foreach name $files {
  if {![needs_helper [read_text $sources/$name]]} {
    file copy -force $sources/$name $target/$name
    continue
  }
  set lines [resolve $name]
  set stream [open $target/$name w]
  puts $stream "# written by flow/handoff_sdc.tcl from [file tail $sources]/$name: each port budget's clock and reference"
  puts $stream "# pin as the helper gave them with $mode read on the routed layout, [join $::env(CORNERS) { and }] corners loaded"
  puts $stream ""
  puts $stream $lines
  close $stream
  puts "written $name: [llength [regexp -all -inline -line {^set_(?:input|output)_delay } $lines]] port budgets"
}

puts "hand-off constraints complete"
