#!/usr/bin/env tclsh
# Long-life grade from the kit

proc fail {message} {
    puts stderr "grade: error: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Convert a Liberty time_unit such as "1ns" or "10ps" to a factor in ns
proc time_unit_ns {text path} {
    if {![regexp {time_unit\s*:\s*"?\s*([0-9.]+)\s*(ns|ps)\s*"?\s*;} $text -> scale unit]} {
        fail "no time_unit in $path"
    }
    return [expr {$unit eq "ns" ? $scale : $scale / 1000.0}]
}

# Return the tightest transition limit of one Liberty file, in ns
proc liberty_transition {text path} {
    set unit [time_unit_ns $text $path]
    if {![regexp {default_max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text -> limit]} {
        fail "no default_max_transition in $path"
    }
    foreach {-> value} [regexp -all -inline {[^_]max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text] {
        set limit [expr {min($limit, $value)}]
    }
    return [expr {$limit * $unit}]
}

# Return the statements of one LEF layer, comments removed
proc lef_layer {text name path} {
    set text [regsub -all -line {#.*$} $text ""]
    if {![regexp "\\nLAYER\\s+$name\\s*\\n(.*?)\\nEND\\s+$name\\s*\\n" $text -> body]} {
        fail "no layer $name in $path"
    }
    return [lmap statement [split $body ";"] {string trim [regsub -all {\s+} $statement " "]}]
}

# Kit and output folders
set root [file normalize [file join [file dirname [info script]] ..]]
if {[llength $argv] > 0} {
    set kit [lindex $argv 0]
} elseif {[info exists env(PDK_ROOT)]} {
    set kit [file join $env(PDK_ROOT) ihp-sg13g2]
} else {
    fail "PDK_ROOT is not set and no kit folder was given"
}
set out [expr {[llength $argv] > 1 ? [lindex $argv 1] : [file join $root build grade]}]
if {![file isdirectory $kit]} {
    fail "kit folder $kit does not exist"
}
puts "grade: kit $kit"

# Grade values
set ocv 0.05
set aging 0.06
set data_transition 0.8
set clock_transition 0.4
set trunk_scale 2

# Read the standard cells' Liberty at the sign-off corners
set cell_folder [file join $kit libs.ref sg13g2_stdcell lib]
set kit_transition Inf
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    set path [file join $cell_folder sg13g2_stdcell_$corner.lib]
    set text [read_text $path]
    if {[regexp {ocv_derate|ocv_sigma} $text]} {
        fail "$path carries its own OCV tables, which this grade does not combine"
    }
    set kit_transition [expr {min($kit_transition, [liberty_transition $text $path])}]
}

# Derate late delays by OCV and aging, early delays by OCV
set late [expr {(1.0 + $ocv) * (1.0 + $aging)}]
set early [expr {1.0 - $ocv}]
puts [format "grade: derate late %.4f, early %.4f (the kit sets none)" $late $early]

# Take the tighter of the kit's and the grade's transition limits
set data_limit [expr {min($data_transition, $kit_transition)}]
set clock_limit [expr {min($clock_transition, $kit_transition)}]
puts [format "grade: kit transition limit %.4g ns, data %.4g ns, clock %.4g ns" $kit_transition $data_limit $clock_limit]

# Read the trunk layers from the technology LEF
set lef_path [file join $kit libs.ref sg13g2_stdcell lef sg13g2_tech.lef]
set lef_text [read_text $lef_path]
set routing_layers {}
foreach {-> name} [regexp -all -inline -line {^LAYER\s+(\S+)\s*$} $lef_text] {
    if {"TYPE ROUTING" in [lef_layer $lef_text $name $lef_path]} {
        lappend routing_layers $name
    }
}
set bottom [lsearch -exact $routing_layers Metal4]
if {$bottom < 0} {
    fail "no routing layer Metal4 in $lef_path"
}
set trunk_layers [lrange $routing_layers $bottom end]

# Double the width and spacing of each trunk layer
set trunk_width {}
set trunk_spacing {}
foreach name $trunk_layers {
    set width ""
    set max_width ""
    set spacing {}
    set rows {}
    foreach statement [lef_layer $lef_text $name $lef_path] {
        set words [split $statement " "]
        switch -- [lindex $words 0] {
            WIDTH { set width [lindex $words 1] }
            MAXWIDTH { set max_width [lindex $words 1] }
            SPACING {
                if {[llength $words] == 2} {
                    lappend spacing [lindex $words 1]
                }
            }
            SPACINGTABLE {
                set rows [lrange [split [string map {" WIDTH " "\n"} $statement] "\n"] 1 end]
            }
        }
    }
    foreach row $rows {
        lappend spacing {*}[lrange $row 1 end]
    }
    if {$width eq "" || ![llength $spacing]} {
        fail "no width or spacing for $name in $lef_path"
    }
    set least [tcl::mathfunc::min {*}$spacing]
    set wide [expr {$trunk_scale * $width}]
    if {$max_width ne "" && $wide > $max_width} {
        fail "$name: a trunk of $wide um exceeds MAXWIDTH $max_width"
    }

    # Keep at least the kit's own spacing for a wire of the doubled width
    set kit_spacing $least
    foreach row $rows {
        if {[lindex $row 0] <= $wide} {
            set kit_spacing [tcl::mathfunc::max {*}[lrange $row 1 end]]
        }
    }
    set gap [expr {max($trunk_scale * $least, $kit_spacing)}]
    lappend trunk_width $name [format %.3f $wide]
    lappend trunk_spacing $name [format %.3f $gap]
    puts [format "grade: %-9s width %.3f -> %.3f um, spacing %.3f -> %.3f um" $name $width $wide $least $gap]
}

# Write the grade's SDC
file mkdir $out
set sdc [open [file join $out grade.sdc] w]
puts $sdc "# Long-life grade, derived from $kit"
puts $sdc ""
puts $sdc "# Derate delays"
foreach kind {cell_delay net_delay} {
    puts $sdc [format "set_timing_derate -late -%s %.4f" $kind $late]
    puts $sdc [format "set_timing_derate -early -%s %.4f" $kind $early]
}
puts $sdc ""
puts $sdc "# Limit transitions"
puts $sdc [format "set_max_transition %.4g \[current_design\]" $data_limit]
puts $sdc [format "set_max_transition -data_path %.4g \[all_clocks\]" $data_limit]
puts $sdc [format "set_max_transition -clock_path %.4g \[all_clocks\]" $clock_limit]
close $sdc

# Write the clock trunk rule
set rule [open [file join $out grade.tcl] w]
puts $rule "# Clock trunk rule, derived from $lef_path"
puts $rule ""
puts $rule "set clock_ndr_name clock_trunk"
puts $rule "set clock_ndr_layers [list $trunk_layers]"
puts $rule "set clock_ndr_width [list $trunk_width]"
puts $rule "set clock_ndr_spacing [list $trunk_spacing]"
puts $rule [format "set clock_max_transition %.4g" $clock_limit]
puts $rule [format "set data_max_transition %.4g" $data_limit]
close $rule

puts "grade: wrote [file join $out grade.sdc] and [file join $out grade.tcl]"
