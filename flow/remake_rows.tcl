set block [ord::get_db_block]

# the start DEF keeps the rows that the base cut around its own north macros, so rows are made anew over the
# whole core, at the start DEF's heights and orientations, before this layout's macros cut them
set core [$block getCoreArea]
array set row_orient {}
set row_site ""
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_orient($row_y) [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
}
if {$row_site eq ""} {
  utl::error FLW 935 "the start floorplan has no rows"
}

set site_width [$row_site getWidth]
set site_count [expr {([$core xMax] - [$core xMin]) / $site_width}]
set index 0
foreach row_y [lsort -integer [array names row_orient]] {
  odb::dbRow_create $block ROW_$index $row_site [$core xMin] $row_y $row_orient($row_y) HORIZONTAL $site_count $site_width
  incr index
}
utl::info FLW 936 "rows made anew: $index rows of $site_count sites"

source $::env(TDF_FLOW_DIR)/tapcell.tcl
