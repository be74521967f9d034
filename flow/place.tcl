# Placement

source flow/common.tcl

open_stage 3_scan slow
set_dont_use $::env(DONT_USE_CELLS)

# Place for timing at the slow corner
global_placement -timing_driven -density $::env(PLACE_DENSITY)
report_cut_lines 3_place [level_cut_lines]
report_band_fill 3_place

# Sum the area and centre of the placed cells in each square of the spare grid
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set squares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  if {![dict exists $squares $key]} {
    dict set squares $key {0.0 0.0 0.0}
  }
  lassign [dict get $squares $key] sum sum_x sum_y
  dict set squares $key [list [expr {$sum + $area}] [expr {$sum_x + $x * $area}] [expr {$sum_y + $y * $area}]]
}

# Put one group of spare cells at the centre of the logic in each of the SPARE_GROUPS squares that
# hold the most of it. Every input is tied low by a tie cell of the spare's own, and the outputs
# stay open. Spares and their ties are dont_touch, so that repair neither uses nor removes them
# before an ECO does.
set ranked [lsort -real -decreasing -index 1 [lmap key [lsort -dictionary [dict keys $squares]] {
  list $key [lindex [dict get $squares $key] 0]
}]]
if {[llength $ranked] < $::env(SPARE_GROUPS)} {
  error "3_place: [llength $ranked] squares hold logic, fewer than the $::env(SPARE_GROUPS) spare groups"
}
set chosen [lsort -dictionary [lmap entry [lrange $ranked 0 [expr {$::env(SPARE_GROUPS) - 1}]] {lindex $entry 0}]]
set least_fill [expr {100.0 * [lindex $ranked [expr {$::env(SPARE_GROUPS) - 1}] 1] / $pitch / $pitch}]
set groups 0
set spares {}
foreach key $chosen {
  lassign [dict get $squares $key] sum sum_x sum_y
  lassign $key column row
  set x [expr {round($sum_x / $sum)}]
  set y [expr {round($sum_y / $sum)}]
  set region NULL
  foreach candidate [$block getRegions] {
    foreach boundary [$candidate getBoundaries] {
      if {[$boundary xMin] <= $x && $x < [$boundary xMax] && [$boundary yMin] <= $y && $y < [$boundary yMax]} {
        set region $candidate
      }
    }
  }
  foreach cell $::env(SPARE_CELLS) {
    set name spare_${column}_${row}_[string map {sg13g2_ {}} $cell]
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_TIE)] ${name}_tie]
    set net [odb::dbNet_create $block ${name}_low]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    foreach inst [list $tie $spare] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      if {$region ne "NULL"} {
        $region addInst $inst
      }
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    $net setDoNotTouch 1
    lappend spares $spare
  }
  incr groups
}
set spare_area 0.0
foreach spare $spares {
  set master [$spare getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "3_place: [llength $spares] spare cells in $groups groups on a $::env(SPARE_PITCH) um grid,\
  [format %.0f $spare_area] um2 without their ties, the least logic fill of a chosen square\
  [format %.1f $least_fill]%"
global_connect

estimate_parasitics -placement

# Buffer high fan-out nets such as scan_en, then mend setup
repair_design
repair_timing -setup -skip_pin_swap

# Drop the partial blockages of the memory pin channels, which have steered global placement.
# The detailed placer takes them for hard ones and would move every cell out of the channels.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_cell_counts 3_place
report_stage 3_place
save_stage 3_place
write_def $build/3_place.def
