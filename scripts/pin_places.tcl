# Pin places of a routed level

# Read the level
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PIN_DEF)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Write one line per signal port: name, layer and pin box in um
set lines {}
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
puts $out "# Signal pin places of $::env(LEVEL): port, layer and box in um, written by"
puts $out "# scripts/pin_places.tcl from $::env(PIN_SOURCE)"
puts $out [join [lsort $lines] "\n"]
close $out
puts "pin_places: wrote [llength $lines] pins to $::env(PIN_PLACES)"
