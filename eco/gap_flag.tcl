# Release 1.2: STATUS[5] gap and ID version 0x02 on the top's spare cells

set base    $::env(ECO_BASE)
set out     $::env(ECO_OUT)
set plan    $::env(ECO_PLAN)

read_db $base
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Query helpers
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} { error "eco: no cell $name" }
  return $found
}

# The flop of a register, whose name the synthesis extends after a dollar sign
proc flop_of {register} {
  set key "[string map {[ \\[ ] \\]} $register]\$"
  set found {}
  foreach cell [$::block getInsts] {
    if {[string first $key [$cell getName]] == 0 && [$cell findITerm D] ne "NULL"} { lappend found $cell }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] cells for register $register" }
  return [lindex $found 0]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc master_kind {inst} {
  return [string map {sg13g2_ {}} [[$inst getMaster] getName]]
}

# Follow buffers up from a net until one has room for another sink
proc net_with_room {net} {
  while {[sinks $net] >= 8} {
    set from [driver $net]
    if {$from eq "NULL" || ![string match buf_* [master_kind [$from getInst]]]} {
      error "eco: [$net getName] has [sinks $net] sinks and no buffer above it"
    }
    set net [[[$from getInst] findITerm A] getNet]
  }
  return $net
}

# The net of a buffer tree's copies with room for a sink, nearest a point
proc copy_with_room {net point} {
  set best NULL
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[sinks $net] < 8} {
      set d [distance [pin_centre [driver $net]] $point]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match buf_* [master_kind [$iterm getInst]]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {$best eq "NULL"} { error "eco: no copy of the net has room" }
  return $best
}

# Of the two input pairs of an a22oi, the pair that does not hold a net
proc other_pair {gate net} {
  foreach pair {{A1 A2} {B1 B2}} {
    set nets {}
    foreach pin $pair { lappend nets [[$gate findITerm $pin] getNet] }
    if {[lsearch $nets $net] < 0} { return $pair }
  }
  error "eco: [$gate getName] has $net on both pairs"
}

# The a22oi behind the inverter that drives a flop's D
proc hold_gate {flop} {
  set inverter [[driver [[$flop findITerm D] getNet]] getInst]
  if {![string match *inv_* [[$inverter getMaster] getName]]} { error "eco: [$flop getName] D is not driven by an inverter" }
  set gate [[driver [[$inverter findITerm A] getNet]] getInst]
  if {![string match *a22oi_* [[$gate getMaster] getName]]} { error "eco: [$flop getName] D is not an a22oi hold" }
  return $gate
}

# Follow buffers down from a net to the first sink that is no buffer
proc through_buffers {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set cell [$iterm getInst]
    if {[string match *buf_* [[$cell getMaster] getName]]} {
      set ends [concat $ends [through_buffers [[$cell findITerm X] getNet]]]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

# Spares: a spare is free while every input is on its own tie net
set free_spares {}
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![string match spare_* $name] || [string match *_tie $name]} { continue }
  dict lappend free_spares [master_kind $cell] $cell
}
foreach kind [dict keys $free_spares] {
  puts "eco: [llength [dict get $free_spares $kind]] free spares of $kind"
}

# Spares whose output pin the released wiring shuts in. Earlier routings of this change left a
# short or a spacing violation with a held wire at each of these pins, so the next nearest
# spare is taken.
set shut_in {spare_12_13_mux2_1 spare_4_13_mux2_1 spare_5_13_buf_2 spare_11_13_buf_2 spare_13_10_buf_2 spare_13_12_buf_2
  spare_12_12_buf_2 spare_4_13_buf_2}

set used {}
proc take_spare {kind point purpose} {
  set best NULL
  set best_distance 0
  foreach cell [dict get $::free_spares $kind] {
    if {[lsearch $::used $cell] >= 0 || [$cell getName] in $::shut_in} { continue }
    set d [distance [centre $cell] $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $cell
      set best_distance $d
    }
  }
  if {$best eq "NULL"} { error "eco: no free $kind left" }
  lappend ::used $best
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 0 }
  }
  lassign [centre $best] x y
  puts "eco: $purpose on [$best getName] at ([um $x], [um $y]) um, [um $best_distance] um from its logic"
  puts $::plan_file [list spare [$best getName] $kind [um $x] [um $y] $purpose]
  return $best
}

# Joining records every net that gains or loses a pin, for the routing session
set gained {}
set changed {}
set new_sinks {}
proc join_pin {cell pin net} {
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::changed [$old getName] 1
  }
  $iterm connect $net
  if {[$iterm isInputSignal]} {
    if {[sinks $net] > 8} { error "eco: [$net getName] would drive [sinks $net] sinks" }
    lappend ::new_sinks $iterm
  }
  dict lappend ::gained [$net getName] "[$cell getName]/$pin"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::changed $name 1
  return $net
}

# Move a flop's D to a new net, and return the net it had
proc cut_d {flop name} {
  set old [[$flop findITerm D] getNet]
  set net [new_net $name]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $net
  dict set ::changed [$old getName] 1
  return [list $old $net]
}

# A clock leaf of a domain with room for one sink, nearest a point
proc clock_leaf {clock point} {
  set best NULL
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_*_$clock [$net getName]]} { continue }
    if {[sinks $net] > 7} { continue }
    set from [driver $net]
    set d [distance [centre [$from getInst]] $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  puts "eco: clock leaf [$best getName] with [sinks $best] sinks, [um $best_distance] um away"
  return $best
}

# A reset net of the given flops with room for one sink, nearest a point
proc reset_net {pattern point} {
  set best NULL
  foreach cell [$::block getInsts] {
    if {![string match $pattern [$cell getName]]} { continue }
    set iterm [$cell findITerm RESET_B]
    if {$iterm eq "NULL"} { continue }
    set net [$iterm getNet]
    set from [driver $net]
    if {[sinks $net] > 7 || $from eq "NULL" || [string match tie* [master_kind [$from getInst]]]} { continue }
    set d [distance [centre $cell] $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  puts "eco: reset [$best getName] with [sinks $best] sinks"
  return $best
}

set plan_file [open $plan w]

# Find the released nets
set slice_valid   [[[inst u_slice_1] findITerm tu_valid] getNet]
set slice_stopped [[[inst u_slice_1] findITerm ring_stopped] getNet]

set flight_0 [[[flop_of {u_sequencer.arm_flight[0]}] findITerm Q] getNet]
set flight_1 [[[flop_of {u_sequencer.arm_flight[1]}] findITerm Q] getNet]
set flight_2 [[[flop_of {u_sequencer.arm_flight[2]}] findITerm Q] getNet]
set keep_gate NULL
foreach iterm [$flight_2 getITerms] {
  set cell [$iterm getInst]
  set inputs {}
  foreach other [$cell getITerms] { lappend inputs [$other getNet] }
  if {[lsearch $inputs $flight_0] >= 0 && [lsearch $inputs $flight_1] >= 0 && [$iterm isInputSignal]} {
    set keep_gate $cell
  }
}
if {$keep_gate eq "NULL" || ![string match *nor4* [[$keep_gate getMaster] getName]]} { error "eco: no arm clear gate" }
set keep_n [[$keep_gate findITerm Y] getNet]
puts "eco: arm clear (low while an arm is in flight) is [$keep_n getName] from [$keep_gate getName]"

set step_flop     [flop_of {u_sequencer.step_error}]
set snapshot_flop [flop_of {u_config.u_cfg_sample.status_snapshot[4]}]
set copy_flop     [flop_of {u_config.u_reg_block.status_copy[4]}]

# Snapshot load: the pair of the snapshot's hold gate that carries the step error
set gate [hold_gate $snapshot_flop]
set pair [other_pair $gate [[$snapshot_flop findITerm Q] getNet]]
set snapshot_load NULL
foreach pin $pair {
  set net [[$gate findITerm $pin] getNet]
  set from [driver $net]
  set cell [$from getInst]
  while {[string match *buf_* [[$cell getMaster] getName]]} {
    set cell [[driver [[$cell findITerm A] getNet]] getInst]
  }
  if {$cell ne $step_flop} { set snapshot_load $net }
}
puts "eco: snapshot load is [$snapshot_load getName] ([sinks $snapshot_load] sinks)"

# Copy hold and load: the copy's hold gate, with the load taken through its inverter
set gate [hold_gate $copy_flop]
set copy_q [[$copy_flop findITerm Q] getNet]
set copy_hold NULL
foreach pin {A1 A2 B1 B2} {
  if {[[$gate findITerm $pin] getNet] eq $copy_q} {
    set partner [string map {1 2 2 1} $pin]
    set copy_hold [net_with_room [[$gate findITerm $partner] getNet]]
  }
}
set pair [other_pair $gate $copy_q]
set copy_load_n NULL
foreach pin $pair {
  set net [[$gate findITerm $pin] getNet]
  if {$net eq [[$snapshot_flop findITerm Q] getNet]} { continue }
  set inverter [[driver $net] getInst]
  if {![string match *inv_* [[$inverter getMaster] getName]]} { error "eco: copy load is not an inverter's output" }
  set copy_load_n [[$inverter findITerm A] getNet]
}
puts "eco: copy hold is [$copy_hold getName] ([sinks $copy_hold] sinks), copy load (low) is [$copy_load_n getName]"

# Read data: the STATUS decode that gates status_copy[4] into the read data, and the read
# load and ID decode of the synthesized register block, named as the frozen netlist names them
set is_status NULL
foreach end [through_buffers $copy_q] {
  set cell [$end getInst]
  if {![string match *a22oi_* [[$cell getMaster] getName]] || $cell eq $gate} { continue }
  set pin [[$end getMTerm] getName]
  set is_status [[$cell findITerm [string map {1 2 2 1} $pin]] getNet]
}
set read_load [$block findNet _11980_]
set is_id     [$block findNet _12593_]
foreach net [list $is_status $read_load $is_id] {
  if {$net eq "NULL"} { error "eco: a read data net is missing" }
  puts "eco: read data net [$net getName] ([sinks $net] sinks)"
}

set rdata_5 [flop_of {u_config.u_reg_block.reg_rdata[5]}]
set rdata_8 [flop_of {u_config.u_reg_block.reg_rdata[8]}]
set rdata_9 [flop_of {u_config.u_reg_block.reg_rdata[9]}]
set rdata_16 [flop_of {u_config.u_reg_block.reg_rdata[16]}]
set sample_up [[[flop_of {u_config.u_sample_up_sync.q}] findITerm Q] getNet]

# Sticky flag in the sequencer: gap <= keep_n & (gap | (!valid & !stopped))
set point [centre $keep_gate]
set gap_flop [take_spare dfrbp_1 $point "gap flag"]
set gap_mux  [take_spare mux2_1 $point "gap next, low while an arm is in flight"]
set gap_hold [take_spare nor2_1 $point "gap or event, inverted"]
set pin_box  [[[inst u_slice_1] findITerm tu_valid] getBBox]
set event    [take_spare nor2_1 [list [$pin_box xMin] [$pin_box yMin]] "event: invalid clock while recording"]

set gap       [new_net u_sequencer.gap]
set gap_event [new_net eco_gap_event]
set gap_keep  [new_net eco_gap_keep_n]
set gap_next  [new_net eco_gap_next]

join_pin $event A $slice_valid
join_pin $event B $slice_stopped
join_pin $event Y $gap_event
join_pin $gap_hold A $gap
join_pin $gap_hold B $gap_event
join_pin $gap_hold Y $gap_keep
join_pin $gap_mux S $gap_keep
join_pin $gap_mux A0 $keep_n
join_pin $gap_mux X $gap_next
join_pin $gap_flop D $gap_next
join_pin $gap_flop Q $gap
join_pin $gap_flop CLK [clock_leaf clk_sample [centre $gap_flop]]
join_pin $gap_flop RESET_B [reset_net {u_sequencer.*} [centre $gap_flop]]

# Snapshot bit 42, without reset like the other snapshot bits
set point [centre $snapshot_flop]
set snap_flop [take_spare dfrbp_1 $point "status snapshot bit 42"]
set snap_mux  [take_spare mux2_1 $point "snapshot load"]
set snap_high [take_spare inv_2 $point "snapshot reset held high"]

set snapshot  [new_net {u_config.u_cfg_sample.status_snapshot\[42\]}]
set snap_next [new_net eco_snapshot_next]
set snap_off  [new_net eco_snapshot_reset_off]

join_pin $snap_mux S $snapshot_load
join_pin $snap_mux A0 $snapshot
join_pin $snap_mux A1 $gap
join_pin $snap_mux X $snap_next
join_pin $snap_flop D $snap_next
join_pin $snap_flop Q $snapshot
join_pin $snap_high Y $snap_off
join_pin $snap_flop RESET_B $snap_off
join_pin $snap_flop CLK [clock_leaf clk_sample [centre $snap_flop]]

# Register copy bit 42: copy <= load ? snapshot : (hold & copy), reset to 0
set point [centre $copy_flop]
set copy_flop_new [take_spare dfrbp_1 $point "status copy bit 42"]
set copy_keep     [take_spare mux2_1 $point "copy hold"]
set copy_mux      [take_spare mux2_1 $point "copy load"]

set copy       [new_net {u_config.u_reg_block.status_copy\[42\]}]
set copy_held  [new_net eco_copy_held]
set copy_next  [new_net eco_copy_next]

join_pin $copy_keep S $copy_hold
join_pin $copy_keep A1 $copy
join_pin $copy_keep X $copy_held
join_pin $copy_mux S $copy_load_n
join_pin $copy_mux A0 $snapshot
join_pin $copy_mux A1 $copy_held
join_pin $copy_mux X $copy_next
join_pin $copy_flop_new D $copy_next
join_pin $copy_flop_new Q $copy
join_pin $copy_flop_new CLK [clock_leaf clk_reg [centre $copy_flop_new]]
join_pin $copy_flop_new RESET_B [reset_net {u_config.u_reg_block.status_copy*} [centre $copy_flop_new]]

# Read data bit 5: STATUS reads the copy
set point [centre $rdata_5]
set status_gate [take_spare nand2_1 $point "STATUS read, inverted"]
set bit5_mux    [take_spare mux2_1 [centre $rdata_5] "read data bit 5"]

set status_read_n [new_net eco_status_read_n]
lassign [cut_d $rdata_5 eco_read_data_5] bit5_old bit5_new

join_pin $status_gate A $read_load
join_pin $status_gate B $is_status
join_pin $status_gate Y $status_read_n
join_pin $bit5_mux S $status_read_n
join_pin $bit5_mux A0 $copy
join_pin $bit5_mux A1 $bit5_old
join_pin $bit5_mux X $bit5_new

# Read data bit 16: STATUS[16] from the sample domain's reset view one cycle late, in step
# with the snapshot copy
set point [centre $rdata_16]
set seen_flop [take_spare dfrbp_1 $point "sample domain view, one cycle late"]
set bit16_mux [take_spare mux2_1 $point "read data bit 16"]

set seen_n [new_net eco_sample_up_seen_n]
lassign [cut_d $rdata_16 eco_read_data_16] bit16_old bit16_new

join_pin $seen_flop D [copy_with_room $sample_up [centre $seen_flop]]
join_pin $seen_flop Q_N $seen_n
join_pin $seen_flop CLK [clock_leaf clk_reg [centre $seen_flop]]
join_pin $seen_flop RESET_B [reset_net {u_config.u_reg_block.reg_rdata*} [centre $seen_flop]]
join_pin $bit16_mux S $status_read_n
join_pin $bit16_mux A0 $seen_n
join_pin $bit16_mux A1 $bit16_old
join_pin $bit16_mux X $bit16_new

# Read data bits 8 and 9: ID version 0x02
set point [centre $rdata_8]
set id_gate  [take_spare nand2_1 $point "ID read, inverted"]
set id_inv   [take_spare inv_2 $point "ID read"]
set bit8_mux [take_spare mux2_1 [centre $rdata_8] "read data bit 8"]
set bit9_mux [take_spare mux2_1 [centre $rdata_9] "read data bit 9"]

set id_read_n [new_net eco_id_read_n]
set id_read   [new_net eco_id_read]
lassign [cut_d $rdata_8 eco_read_data_8] bit8_old bit8_new
lassign [cut_d $rdata_9 eco_read_data_9] bit9_old bit9_new

join_pin $id_gate A $read_load
join_pin $id_gate B $is_id
join_pin $id_gate Y $id_read_n
join_pin $id_inv A $id_read_n
join_pin $id_inv Y $id_read
join_pin $bit8_mux S $id_read
join_pin $bit8_mux A0 $bit8_old
join_pin $bit8_mux X $bit8_new
join_pin $bit9_mux S $id_read
join_pin $bit9_mux A0 $bit9_old
join_pin $bit9_mux A1 $id_read
join_pin $bit9_mux X $bit9_new

# Drive the long legs through spare buffers. A spare gate or flop, and a released net, drives
# at most 120 um of new leg itself, and a spare buf_2 at most 400 um, which leaves room for the
# router's detours within the 0.8 ns transition limit; a longer leg is taken over by a buf_2
# nearest its source, and by a second one nearer its end where it is still too long.
set weak_leg [expr {120 * $dbu}]
set buffer_leg [expr {400 * $dbu}]
set leg_count 0

proc move_sinks {net sinks buffer} {
  set driven [new_net eco_leg_[incr ::leg_count]]
  foreach iterm $sinks {
    set cell [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    if {[dict exists $::gained [$net getName]]} {
      set pins [dict get $::gained [$net getName]]
      dict set ::gained [$net getName] [lsearch -all -inline -not -exact $pins "[$cell getName]/$pin"]
    }
  }
  join_pin $buffer A $net
  join_pin $buffer X $driven
  foreach iterm $sinks {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $driven
  }
  return $driven
}

proc released_tap {net iterm} {
  set best NULL
  foreach other [$net getITerms] {
    if {$other eq $iterm || [lsearch $::new_sinks $other] >= 0} { continue }
    set d [distance [pin_centre $other] [pin_centre $iterm]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

# Finish a leg from a buffer: split it once more where its far end is still too long
proc finish_leg {buffer sink} {
  set length [distance [pin_centre [$buffer findITerm X]] [pin_centre $sink]]
  if {$length <= $::buffer_leg} { return }
  set from [pin_centre [$buffer findITerm X]]
  set to [pin_centre $sink]
  set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  set second [take_spare buf_2 $middle "second buffer, [um $length] um to [[$sink getInst] getName]"]
  move_sinks [$sink getNet] [list $sink] $second
}

set by_net {}
foreach iterm $new_sinks {
  dict lappend by_net [[$iterm getNet] getName] $iterm
}
dict for {name sinks} $by_net {
  set net [$block findNet $name]
  set from [driver $net]
  if {$from eq "NULL"} { continue }
  set new_net [expr {[string match spare_* [[$from getInst] getName]]}]
  if {$new_net} {
    set limit [expr {[master_kind [$from getInst]] eq "buf_2" ? $buffer_leg : $weak_leg}]
    set far {}
    foreach iterm $sinks {
      if {[distance [pin_centre $from] [pin_centre $iterm]] > $limit} { lappend far $iterm }
    }
    if {[llength $far] == 0} { continue }
    set buffer [take_spare buf_2 [pin_centre $from] "buffer on $name, [llength $far] far sinks"]
    move_sinks $net $far $buffer
    foreach iterm $far { finish_leg $buffer $iterm }
  } else {
    foreach iterm $sinks {
      set tap [released_tap $net $iterm]
      set length [distance [pin_centre $tap] [pin_centre $iterm]]
      if {$length <= $weak_leg} { continue }
      set buffer [take_spare buf_2 [pin_centre $tap] "buffer on $name at [[$tap getInst] getName], [um $length] um to [[$iterm getInst] getName]"]
      move_sinks $net [list $iterm] $buffer
      finish_leg $buffer $iterm
    }
  }
}

# Record the changed nets for the routing session: a net that only gained sinks keeps its
# wiring and gets branches, every other changed net is routed again
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  puts $plan_file [list route $name]
}
foreach name [dict keys $gained] {
  if {[dict exists $changed $name]} { continue }
  puts $plan_file [list branch $name {*}[dict get $gained $name]]
}
close $plan_file

write_db $out.odb
write_def $out.def
puts "eco: [llength $used] spare cells used, [llength [dict keys $gained]] nets joined, [llength [dict keys $changed]] nets changed"
