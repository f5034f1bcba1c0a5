read_db $::env(ODB_FILE)

# taps carry no logic
set taps {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] == "CORE_WELLTAP"} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(VERILOG_FILE)
