# hdr_data[8] taken from its byte slot on the south edge to the north edge
set block [ord::get_db_block]
set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name {hdr_data[8]} -layer M5 -location [list 100.0 $top] -force_to_die_boundary
