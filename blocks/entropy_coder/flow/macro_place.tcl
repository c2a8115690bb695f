# Code table placement

# The SRAM pins are all on the left edge, on M4. The two tables stand back to
# back in the middle of the core, the left one R0 and the right one MY, so
# both pin edges face logic.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if { [llength $macros] != 2 } {
  utl::error FLW 940 "macro_place: expected two code table macros, found [llength $macros]"
}

# sizes in um
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[lindex $macros 0] getMaster]
set width [expr { double([$master getWidth]) / $units }]
set height [expr { double([$master getHeight]) / $units }]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $units }]
set core_y [expr { double([$core yMin]) / $units }]
set core_width [expr { double([$core dx]) / $units }]
set core_height [expr { double([$core dy]) / $units }]
set site_width 0.054
set row_height 0.270

# place the pair, its backs one site apart
set middle [expr { $core_x + $core_width / 2 }]
set y [expr { round(($core_y + ($core_height - $height) / 2) / $row_height) * $row_height }]
foreach inst $macros orientation {R0 MY} {
  if { $orientation eq "R0" } {
    set x [expr { $middle - $site_width / 2 - $width }]
  } else {
    set x [expr { $middle + $site_width / 2 }]
  }
  set x [expr { round($x / $site_width) * $site_width }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  puts "macro_place: [$inst getName] at $x $y $orientation"
}
