# Pin places of a routed level

# Read the level
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PIN_DEF)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Write the die as one line, then one line per signal port: name, layer and pin box in um
set die [$block getDieArea]
set lines [list [format "die outline %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
  [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      lappend lines [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$pin_box getTechLayer] getName] \
        [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}] \
        [expr {double([$pin_box xMax]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu}]]
    }
  }
}

set out [open $::env(PIN_PLACES) w]
puts $out "# Die and signal pin places of $::env(LEVEL): port, layer and box in um, written by"
puts $out "# scripts/pin_places.tcl from $::env(PIN_SOURCE)"
puts $out [join [lsort $lines] "\n"]
close $out
puts "pin_places: wrote the die and [expr {[llength $lines] - 1}] pins to $::env(PIN_PLACES)"
