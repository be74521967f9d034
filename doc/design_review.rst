=============
Design review
=============

The plan of polecat-acq was reviewed before design work, by working concrete
cases through it and recomputing its budgets. Findings R1 to R10 come from the
first review of the plan, and S1 to S6 from a second review of the plan and
the requirements. T1 to T6 are gaps of the testbench, found when its open
items were closed. The later sections hold the reviews of later releases, O1
to O9 for release 1.1's outline, E1 to E6 for release 1.2's change, F1 to
F5 for release 2.0's speed grade and P1 to P3 for release 2.1's clock gates. Each finding below gives the failing case,
its severity, the fix now in the design, and the test or run that covers it. A
name such as ``+test=sequence`` is a run of the top-level testbench, selected
by that argument.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A-then-B in one slice word with B hits at 3 and 12 and an A hit at 7.
       A slice that reports only its earliest B hit (3) loses the B at 12, so
       the trigger comes a word late or not at all.
     - high
     - Each slice reports a 16-bit hit mask per unit. Stage 8 takes the
       earliest B hit after the earliest A hit.
     - ``+test=sequence``
   * - R2
     - Ring writes run ahead of the trigger decision, so a ring stops several
       words after the trigger word. With one-word segments the trigger word
       was not kept, and a pretrigger of the whole ring overwrote its oldest
       words.
     - high
     - Ring lag L = 6 is derived from the pipeline. Posttrigger is at least 6,
       pretrigger + 1 + posttrigger fits one segment, and there are at most
       32 segments. The register block clamps other settings and reports them
       in CLAMPS.
     - ``+test=segments``
   * - R3
     - Entering state low, slice 1 sets at 16, clears at 18, sets at 20 and
       clears at 30. A glitch narrower than 4 must fire at 18, but a summary
       of only the first and last change loses it.
     - medium
     - The summary carries the first change with its value, the second change
       and the last change. The top resolves the conditional hits at stage 7.
     - ``+test=trigger_types``
   * - R4
     - High resolution or peak at d = 0 produces 256 bits per clock per slice,
       twice what the ring takes, and half the data is dropped.
     - medium
     - These formats run from d = 1. The register block clamps d and reports
       it in CLAMPS.
     - ``+test=formats``
   * - R5
     - One channel, sample format, d = 1. A slice word spans two clocks, and
       reading slices 0 to 3 per address streams samples out of time order.
     - medium
     - The readout engine reads a channel's slices at one address and sends
       their chunks interleaved in time order.
     - ``+test=readout_order``
   * - R6
     - A toggle handshake for apply: after a sample domain reset the next apply
       looks complete at once and the slices keep their defaults. A register
       domain reset alone looks like an apply.
     - high
     - Four-phase level handshake. Each domain's reset state is seen by the
       other, an apply is refused while the sample domain or a slice is in
       reset, the configuration is reloaded when the sample domain leaves
       reset, and a register domain reset leaves the running configuration
       alone.
     - ``+test=resets``
   * - R7
     - The slice registered ``rst_n``, ``scan_en`` and ``test_mode``, so a 0
       shifting through a reset flop cleared the chains, and ``scan_en`` fell
       a clock late at capture.
     - medium
     - These ports are not registered in the slice. The reset distribution
       flops are bypassed by ``test_mode`` and kept off the chains.
     - scan shift simulation of every chain (passes at both levels)
   * - R8
     - A north band of 170 um came to about 75% before the clock tree and
       repair, and segment-table SRAMs over slice 2 left 46 um of Metal1 to
       Metal4 for about 400 nets from slices 2 and 3.
     - high
     - The north band takes all of the die height above the slices (about
       800 um) and is mostly empty. The segment-table SRAMs stand over the
       memory columns of slices 1 and 2, west of their north pins.
     - placement and routing of the top (no global-route overflow, no router violations)
   * - R9
     - Stage 7 across the slice boundary: 1,380 um of wire, a four-slice state
       join and a 16-bit run add came to about 3.1 ns derated against a
       2.58 ns share.
     - medium
     - The slice ends at stage 5 and the top has four stages. The state join
       is registered per slice at stage 6, before the width arithmetic. The
       trigger summaries get 25% of the period on the slice side and 55% on
       the top side, and slice north flops stay within 0.35 ns of the north
       band.
     - flat timing across both levels (boundary paths met, setup +0.168 ns at the slow corner)
   * - R10
     - SRAM clock-to-output is 5.13 to 5.30 ns at the slow corner, 5.8 to
       5.9 ns derated. A DOUT register in the readout engine, far from the
       SRAM, failed by about 0.25 ns.
     - medium
     - DOUT is captured on the second edge after the read, with no clock gate
       between the SRAM clock and the capturing flop, and the path is timed as
       a two-cycle path. The fault of the earlier two-cycle read is avoided as
       given under S6.
     - sign-off slack at both levels and flat timing (both two-cycle reads met)
   * - S1
     - Four channels, sample format, d = 4, where a ring word spans 16 clocks.
       Triggers at position 3 in the third and in the fourteenth clock of the
       word at address 40 gave the same segment entry, and the host misplaced
       the trace by 11 stored samples (up to 15 at d = 16).
     - high
     - The ring tag carries the word address and the clock count within the
       word with each clock. Entry A and the header beat hold the address,
       the count, the position and the wrapped flag.
     - ``+test=trigger_point``
   * - S2
     - Four channels, d = 0, ``adc1_valid`` low for 3 clocks. Slice 1 wrote 3
       fewer words, so channel 1 was read out 48 samples out of line. In one
       channel mode no valid rule existed at all.
     - high
     - One common valid, the AND of the four converter valids, drives every
       slice and the combiner. A clock without it changes no state.
     - ``+test=valid_gaps``
   * - S3
     - A register domain reset in the middle of a copy reset the shadows
       asynchronously, so later fields were copied as defaults or while
       changing. The reload after a sample domain reset ran without a
       handshake, and a host write could become active half old and half new.
     - medium
     - Shadow writes are held during any handshake. The shadows and the
       request are not reset asynchronously and return to their defaults
       synchronously once no handshake is in progress. The reload uses the
       same handshake as an apply.
     - ``+test=resets``
   * - S4
     - An apply during a running acquisition changed d in mid-record. An arm
       just after an apply could start on partly old settings. An arm during
       readout overwrote unread data. No outcome was defined for any of them.
     - medium
     - Apply is taken only in IDLE. An arm given with an apply waits until
       loading ends, and an arm is otherwise taken only in IDLE with the
       configuration loaded. It is therefore refused during readout. RESULT
       shows each refusal.
     - ``+test=registers``, ``+test=readout_flow``
   * - S5
     - d = 0, 16 segments of 16 words, pretrigger 10. A hit a few clocks after
       the next segment's arm was accepted with stale pretrigger words, and at
       pretrigger 0 a hit whose data lay in the old segment triggered the new
       one. The first arm had the same fault.
     - high
     - Each word is accepted from its own clock's ring tag. The ring must be
       armed, the word must lie in the current segment, and the segment must
       have wrapped or hold at least the pretrigger count of words before it.
     - ``+test=segments``
   * - S6
     - The two-cycle SRAM read fallback held the enable for two edges, so the
       second read drove DOUT while the flop captured the first. The
       exception hid a one-cycle path, also in capture mode.
     - high
     - The SRAM is enabled for one edge per read, and no access is allowed on
       the edge after a read, so DOUT holds still until it is captured on the
       second edge. The ring and the segment table hold this rule in logic in
       every mode, capture included, so their multicycle exceptions hide no
       one-cycle path.
       The readout engine never reads a slice in two consecutive cycles.
       Assertions check both.
     - assertions in every testbench run, sign-off slack and flat timing
   * - T1
     - Recording start within 8 sample clocks of ``ctl_arm`` at the slice
       pins was bounded only from the top's pins, at 16 valid clocks after
       the ARM acknowledge.
     - low
     - A check bound to each slice's pins requires every valid clock at the
       south pins 8 or more cycles after ``ctl_arm`` to carry ``ring_armed``
       in its tag, until a freeze or halt. Only an arm may lower
       ``ring_stopped``, and a reset clears the tag at once.
     - slice pin checks in every run of ``make bench``
   * - T2
     - The age of the STATUS, EFFECTIVE and CLAMPS snapshot was polled, not
       measured, and had no bound.
     - low
     - A check bound to the configuration block ages each snapshot from its
       capture to every ``clk_reg`` edge and holds it to 9 ``clk_reg`` and
       6 ``clk_sample`` periods. The largest age, 8.35 ``clk_reg`` cycles,
       is given in the interface.
     - snapshot age check in every run of ``make bench``
   * - T3
     - No back-to-back reads of one slice's ring was checked only inside the
       readout engine.
     - low
     - A check at each slice's pins fails a read in two consecutive cycles
       and a read while the ring is not stopped.
     - slice pin checks in every run of ``make bench``
   * - T4
     - STATUS[4] was only checked to stay 0. With one slice's arm lost, or
       one slice halted alone, STATUS[4] is set, but the next ARM does not
       clear it, because the sequencer takes the old tags of rings stopped at
       different addresses as a new disagreement.
     - medium
     - The sequencer keeps the flag clear for the four cycles after a first
       ARM, in which the compared tags still predate the arm.
     - ``+test=step_error`` with forced faults
   * - T5
     - d = 16 ran only with one segment and pretrigger 0, and slice ratios
       13, 15 and 16 did not run at all, because their records take up to
       two million sample clocks.
     - low
     - ``make bench-long`` runs d = 16 over 32 segments, d = 16 with
       pretrigger 249, and ratios 13, 15 and 16, with a trigger on every
       clock. ``make signoff`` runs it too.
     - ``make bench-long`` (5 runs, 228 s)
   * - T6
     - Mutants survived the bench: a shadow register's clock gate on the
       inverted clock, and a COMMAND write acknowledged before its status
       round.
     - low
     - Every shadow register is read back in capture mode, COMMAND write
       delays are held to the register port's table, and sample resets are
       swept over the whole COMMAND write. The slice's survivors show at the
       slice's own pins only, where the bound checks catch three of them.
     - ``+test=registers``, ``+test=resets``, mutants check
   * - C1
     - Clock trunks lay partly on Metal2 and Metal3 (479 um in the slice,
       3,192 um at the top), at clock-gate outputs, the last level of gated
       trees and the slices' Metal2 clock pins, against the rule of Metal4
       and above.
     - medium
     - Every clock net that feeds a tree cell or a slice clock pin is held to
       Metal4 and Metal5 by name, the slice clock pin and the top's clock
       ports stand on Metal4 and Metal5, and the trunk check allows lower
       metal only as pin access of stated length.
     - ``make check-trunks``, run record *Clock trunks on Metal4 and Metal5*
   * - C2
     - The top's equivalence proofs ended without an answer, because the
       readout queue's read of its unused fourth entry is an x of the RTL
       that the proof matched against every value.
     - medium
     - Release 1.0 let an x of the RTL take any value where the reference
       reported one. In release 1.1 every choice of the RTL has a defined
       value (finding O8), and the proofs run with x free.
     - ``make equivalence``, ``make equivalence-final``,
       run record *Equivalence of the top*
   * - C3
     - The top was thought to derate the slice views' arcs a second time.
       Measured, the views carry the grade only in their checks, but flat
       timing missed the wires of every slice output and the views used the
       wrong via resistance.
     - low
     - Views and flat timing read the kit's via resistance and the corner
       scaling, and flat timing annotates the slice outputs and keeps the
       coupling capacitance of the slice side of each boundary net, which it
       used to drop. Hierarchical and flat slack agree within 1 ps per
       boundary set in every mode.
     - ``make flat-timing``, records *Slice timing views* and *Flat timing
       of the slice inputs*
   * - C4
     - Scan can load a memory enable, so the last shift edge could launch a
       ring or segment-table read whose DOUT the first capture edge took one
       cycle later, which only the tester's shift period made safe.
     - medium
     - No memory access while ``scan_en`` is high, and the segment table
       applies its spacing rule at the macros.
     - scan shift simulation (memory enables low in shift), assertions
       ``shift_quiet`` and ``capture_spacing``
   * - C5
     - The flow had no repair on the routed, extracted database, so the last
       violations could only be mended by a new route.
     - low
     - A scripted ECO stage repairs limits, setup and hold on the routed
       database and reroutes only the touched nets.
     - ``make eco``, run record *Post-route ECO stage and spare cells*
   * - C6
     - Sign-off setup failed by 0.047 ns from the configuration block's
       channel mode register in the north band to the crossbar's stage-2
       registers in the south band.
     - medium
     - The crossbar keeps its own copy of the mode beside each slice's
       inputs.
     - sign-off ``slack``, ``+test=channel_modes``

Review of the release 1.1 outline
=================================

Release 1.1 keeps the function and the limits and makes the die smaller by
narrower, taller slices. The outline was reviewed before the layout work, by
recomputing the budgets of the new slice and die from the release 1.0
databases. Findings O1 to O4 are that review's. O5 to O9 were open after
release 1.0 and are closed in the same release.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The register block's fence held only its 1,263 registers, so their
       decode and the sample-side configuration copies stood outside it, and
       2,113 nets crossed its east edge at x = 459 um after placement. A
       band of about 420 um gives that edge 1,100 to 1,430 router tracks.
     - high
     - The fence is dropped. With the sample-side copies inside it, 3,272
       nets crossed the edge, since the copies drive the whole band. Without
       it 355 cross the same line. The line stays a cut line of the band.
     - cut-line report of placement, run record *The release 1.1 outline*
   * - O2
     - Capacity counted as raw Metal3 and Metal5 tracks (about 34 per
       7.2 um) where the router offers 19 to 23. The cut through the segment
       SRAM over slice 1 carried 1,158 nets in release 1.0, 75% of the raw
       tracks of a smaller band but over the router's capacity.
     - medium
     - The band's height comes from the nets across each cut line at the
       router's adjusted capacity of Metal3 and Metal5 (3.21 tracks per um),
       with an SRAM's height taken out of a cut through it, beside the area
       term at 65%. The floorplan prints every term.
     - outline terms in the floorplan log, cut-line report of placement
   * - O3
     - An east column of about 264 um: 681 to 722 nets passed the lower SRAM
       pair in release 1.0, where 264 um gives about 620 to 660 router
       tracks.
     - medium
     - The east column's width is the largest of the north pin row, the nets
       that cross the memory column at the first placement (565 at 2.50
       tracks per um) and the width at which the die holds the north band.
       The last sets 288.4 um.
     - outline terms in the floorplan log, cut-line report of placement
   * - O4
     - North pins over the memory column's strip would lie under the
       segment-table SRAMs over slices 1 and 2 and take most of that strip's
       tracks before any cell.
     - medium
     - The north pins take Metal2 and Metal4 in turn at 0.48 um, all over
       the east column.
     - ``make check-floorplan`` (north pins over the east column, pitch and
       layers, segment SRAMs west of the north pins)
   * - O5
     - The top's worst setup (+0.066 ns at sign-off of release 1.0) ran from
       the combiner's held source selection through six ``sg13g2_buf_16``
       (0.79 ns) to the lanes of every channel.
     - medium
     - The combiner holds the selection once per source and lane, and
       decoded once per source, loaded in the same cycle. The latency stays
       9 cycles.
     - sign-off ``slack``, bench runs, ``make equivalence``
   * - O6
     - Flat timing read the slice inputs 60 ps more optimistic than the
       views, against 20 ps allowed, so the check failed.
     - medium
     - Flat timing keeps the coupling capacitance of the slice side of each
       boundary net, which the timer dropped (see C3).
     - ``make flat-timing``, run record *Flat timing of the slice inputs*
   * - O7
     - In func and capture the top timed the scan inputs into the slices'
       ``scan_in`` pins through the views, though ``scan_en`` at 0 deselects
       them. One build's worst path was there, at -0.214 ns.
     - low
     - A false path from ``scan_in[0]`` to ``scan_in[15]`` to the slices'
       ``scan_in`` pins in func and capture, with its proof in flat timing.
     - ``make flat-timing`` (scan inputs item), sign-off ``exceptions``
   * - O8
     - The proofs let an x of the RTL take any value. The readout queue's
       read past its last entry and 11 parallel choices without a default
       were x in the reference.
     - medium
     - Each gives a defined value. The proofs run with x free.
     - ``make equivalence``, ``make equivalence-final``
   * - O9
     - The bound checks of the bench and the forced-fault run closed three
       bench items but ran only in ``make bench``, outside CI and
       ``make signoff``.
     - low
     - CI runs ``make bench``.
     - CI step *bench with bound checks and fault run*


Review of the release 1.2 change
================================

The change of release 1.2 (STATUS[5] ``gap`` and ID version 0x02, made in the
metal layers on the top's spare cells) was worked through before it was made,
once across its function and its boundaries (resets, modes, ARM timing) and
once against its budgets (spares, drive, routing capacity, masks, CI time).
Findings E1 to E5 came from that work. E6 was found by the bench of the
change. Release 2.0 carries the same function as ordinary RTL on a new mask
set, so the spare-cell fixes of E1 to E3 and E5 and the runs named for them
belong to release 1.2's masks alone. The make targets and the configuration
``polecat_acq_eco`` named for them exist only in release 1.2's commit,
``c0d85cb``, where ``make signoff`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The spare procedure of the integration notes destroys the whole wire
       of each joined net and routes it again up to TopMetal2. A joined net
       that crossed the band on Metal5, or a new 1,000 um crossing to the
       register block, gets new Via3 to Metal5 shapes, and the frozen check
       compares cells only on the base layers, so the changed masks would
       pass. Capping the top layer on the routed database stops at the old
       guides.
     - high
     - Every joined net keeps its released wiring, and each new connection is
       a branch. The new wiring is routed in a session of its own, with every
       other net held as fixed special wiring and Via3 blocked outside the
       joined nets' own cuts, and spliced into the patched DEF. Via3 and above
       are compared with the release on the GDS.
     - In a checkout of release 1.2 (commit ``c0d85cb``): ``make eco-layers``
       (layer comparison, seen to fail on a release copy with a Metal4 shape
       added; splice check, seen to fail on a lost segment) and sign-off
       ``frozen`` of ``polecat_acq_eco``
   * - E2
     - The spares and their tie nets are dont_touch, so taking a spare input
       off its tie net is refused. Repair commands never use dont_touch
       cells, so hold and transition cannot be repaired with spares by them.
     - medium
     - The change script clears dont_touch on each chosen spare and its tie
       net, and places every buffer itself, each by query as the nearest free
       spare.
     - In a checkout of release 1.2 (commit ``c0d85cb``): the change's log
       ``build/polecat_acq_eco/logs/7_eco_netlist.log`` and sign-off ``slack``
       and ``electrical`` of ``polecat_acq_eco``
   * - E3
     - Clock leaves hold up to 8 sinks, the cells' fanout limit. A new flop
       on the nearest full leaf makes 9 and fails the electrical check, and a
       spare buffer as a new leaf would make its input a trunk below Metal4.
     - medium
     - Each new flop joins the nearest leaf of its domain with at most 7
       sinks. Hold is timed again on that leaf's other sinks.
     - In a checkout of release 1.2 (commit ``c0d85cb``): sign-off
       ``electrical`` and ``slack`` at the fast corner of ``polecat_acq_eco``
       and ``make eco-check-trunks``
   * - E4
     - ARM at cycle *a*, one invalid clock at *a* + 100 while waiting, trigger
       at *a* + 10,000: the stored window is wholly valid, yet a flag of
       "invalid clock in WAIT or POST" reads 1. Clocks in flight at the ARM
       and POST clocks after the rings stopped set it too, and ``smp_valid``
       exists only in the south band.
     - medium
     - STATUS[5] means an invalid clock came while the rings were recording,
       so a record may hold a gap. It is set from ``tu_valid`` = 0 with
       ``ring_stopped`` = 0 at slice 1's north pins, and clocks in flight at
       an ARM are ignored as for STATUS[4].
     - ``+test=gap_flag``, ``+test=gap_arm``, ``+test=valid_gaps``
   * - E5
     - The snapshot bits have no reset. A spare flop as the new snapshot bit,
       reset like the others, clears while ``status_capture`` is 1 and the
       register copy samples a changing bit. Equivalence also fails on its
       reset.
     - medium
     - The snapshot copy's RESET_B is held high by a spare inv_2 on its own
       tie net. The sticky flop and the register copy keep their domains'
       resets.
     - In a checkout of release 1.2 (commit ``c0d85cb``):
       ``make eco-equivalence`` and sign-off ``equiv`` and ``rtl`` of
       ``polecat_acq_eco``. From release 2.0 on, ``+test=gap_resets`` in
       ``make bench`` and ``make equivalence``
   * - E6
     - A sample domain reset of 3 or 4 ``clk_sample`` cycles: for one
       ``clk_reg`` cycle STATUS read 0x0001002a, STATUS[16] set beside the
       old snapshot, because STATUS[16] came from the synchronized view
       directly and the copy one cycle later (present since release 1.0).
     - low
     - STATUS[16] is taken from that view one register cycle late, so it
       changes with the copy. The interface states what the register domain
       sees of a reset too short for it.
     - ``+test=gap_short_resets``


Review of the release 2.0 speed grade
=====================================

Release 2.0 adds a fast grade with ``clk_sample`` at 5.714 ns (175 MHz) on
the layout that also serves the standard grade at 6.45 ns. The function, the
die and the pins stay as they are. The grade was reviewed before the layout
work, by working the shorter period through the constraints, the sign-off
configurations, the spare cells and the worst paths of earlier releases.
Findings F1 to F5 are that review's.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The crossings and the reset ports are bounded to one sample period,
       5.714 ns at the fast grade, while the fast grade's limit read 5.71 ns.
       The sign-off constraint check then fails in every fast run of the top.
       A bound taken from the mode's own period instead is 40 ns in shift
       mode and fails at both grades.
     - high
     - The fast grade's locked ``max_delay_ns`` limit is 5.714 ns. The bound
       is one functional sample period of the grade in every mode, shift
       included.
     - sign-off ``sdc`` at both grades in every mode (configurations
       ``polecat_acq`` and ``polecat_acq_175``)
   * - F2
     - A fast configuration that named the standard design description would
       run the bench, the gate simulation and power at 6.45 ns, 12.9% off the
       5.714 ns of its constraints. Power would then fail, and the goals of
       185 mW and 30.5 mW would never be checked. The top counts slice power
       from the newest slice run, so a standard slice run would make the fast
       top read about 13 mW low.
     - high
     - Each grade has a design description of its own, which gives
       ``clk_sample``'s period. Each top configuration names the slice run
       of its own grade as its macro's report, which for the fast top is
       ``build/signoff_runs/acq_slice_175/report.json``.
     - sign-off power and goals of both fast configurations, and the levels
       check, which names the slice run of the same grade
   * - F3
     - The spare cells were written as 264 groups per slice and 834 at the
       top, which counts cells as groups. Built that way a slice would hold
       about 26,800 um\ :sup:`2` of spares instead of the present
       4,500 um\ :sup:`2`, and its utilization would rise by 4.5 points.
     - medium
     - A slice gets 44 groups of six cells (264 cells) and the top 139
       groups (834 cells), set per level as ``SPARE_GROUPS``. Placement puts
       them in the squares of the 100 um grid that hold the most logic.
     - spare count of ``make check-floorplan``, sign-off placement on the
       fast layout
   * - F4
     - Two of the gains expected at the top are not there. The unit
       selection is already a registered one-hot, and its 0.39 ns is fan-out
       rather than decoding. Spreading the combiner at a lower density cost
       0.11 ns in release 1.1.
     - medium
     - The settings of the selected units (``source_config`` in the
       combiner, an AND-OR choice of static configuration on every sample)
       are held in registers, one copy for each of the eight lanes, so that
       stage 7 starts from a register beside its lane. The combiner stays
       compact.
     - worst paths of the first fast build against release 1.2's (run
       record *Release 2.0: the 175 MHz speed grade*, sections *First fast
       build* and *Paths under 0.74 ns at 155 MHz*), sign-off slack of the
       top
   * - F5
     - With the port budgets kept in nanoseconds, the port paths lose the
       whole 0.74 ns. Inside the block the converter inputs fall from 3.65
       to 2.91 ns, trigger-out from 3.05 to 2.31 ns and the readout from
       3.35 to 2.61 ns. ``rd_ready`` into the readout's output stage took
       3.22 ns in release 1.0 and up to 2.91 ns in release 1.1.
     - medium
     - The port paths are listed with their fast budgets. ``rd_ready``
       reaches each byte of the output stage through one gate, and the rest
       of the advance decision is registered. Every path with less than
       0.74 ns of slack at 155 MHz is read at the first fast placement.
     - port paths of the first fast build (same run record, section *Port
       paths against the fast budgets*), sign-off slack of the top at the
       fast grade


Review of the release 2.1 clock gates
=====================================

Release 2.1 adds clock gates and enables to the same block to cut the power
of the one-channel workload. The gates and their enables were worked through
before the RTL change, across the sequencer's state changes, ABORT, resets,
invalid clocks and scan, and the power goals were checked against the
workload. Findings P1 to P3 are that review's.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A gate on the combiner's stages 7 and 8 that follows the sequencer
       state stops one clock after an ABORT in POST on a busy input and keeps
       that word's open tag, hits and ``taken``. At the next ARM (*t*) the
       sequencer is in WAIT at *t* + 1 with the restart flag set, the gate's
       first edge is *t* + 2, and in *t* + 1 the sequencer reads the stale
       hits: a trigger at *t* + 2 with the old position and a freeze about
       128 words short of the pretrigger count. An ABORT in the clock of an
       accepted trigger leaves ``trig_valid`` high on every clock until the
       next ARM.
     - high
     - Stages 7 and 8, acceptance, sequencing and trigger-out stay on the
       free-running clock, as do the input capture, the crossbar, the slice
       input register, every unit's comparisons and state summary and the
       combiner's stage 6. The gain given up is about 1.5 mW.
     - ``+test=abort_wait``, ``+test=abort_post`` and
       ``+test=abort_trigger`` of ``make bench-gating``; RTL assertion
       ``pretrigger_kept`` in every bench run; the gating bench's fault run
       with such a gate (``make bench-gating-faults``)
   * - P2
     - A slice recording gate loaded like ``ctl_arm`` closes at *a* + 2
       after an ABORT at *a*, while the ring's ``halt`` arrives at *a* + 3.
       At d = 0 the packer then keeps ``word_ready`` and ``write_enable`` at
       1 under the closed gate, ``ring_stopped`` falls again for the rest of
       IDLE, an invalid clock sets STATUS[5], and the four SRAMs rewrite a
       word on every idle clock.
     - medium
     - The recording gate stays open until the slice's own ``ring_stopped``
       is 1. Ring control and the packer's ``word_ready`` and
       ``write_enable`` stay on the free-running clock, and only the
       decimator pipeline and the write data are gated. The enable takes
       ``ctl_arm``'s register stages, so that the gate's first edge after an
       ARM at *t* is *t* + 3, where the first stored word loads.
     - locked bench ABORT runs with the slice pin checks;
       ``+test=abort_gap`` of ``make bench-gating``; RTL assertion that a
       stopped ring stays stopped until the next ARM; the gating bench's
       fault runs with the gate's enable one stage late, and with the gate
       closing on the halt and the packer's ``word_ready`` and
       ``write_enable`` under it (``make bench-gating-faults``). A gate that
       only closes early on the halt, with the packer's controls on the
       free-running clock, changes nothing at the pins or in the records, so
       no run sees it; only its power would show.
   * - P3
     - With ``test_mode`` on every new gate, the gates are open through
       capture. A gate on the segment table's ``read_entry`` and
       ``read_timestamp`` then loads DOUT on the edge after the access,
       5.8 ns derated against 5.714 ns, hidden by the two-cycle exception.
       No new enable is ever observed by a pattern, so an enable stuck at 0
       escapes test.
     - medium
     - New gates take ``scan_en`` on their test input and follow their
       enables in capture. The release 1.0 gates keep ``test_mode``.
       Registers that capture an SRAM's DOUT keep their enables and no gate.
     - the flow check of each gate's test input (seen to fail on a gate tied
       to the wrong net); ``make scan-sim``; sign-off slack in capture at
       both grades
