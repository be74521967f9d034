Bench closure
=============

The testbench of ``polecat_acq`` left five rows open: the recording start
after ``ctl_arm``, the age of the status snapshot, the read spacing of the
slice rings, the out-of-step flag STATUS[4] and the longest records. Some
mutants of both levels also survived it. This record gives the tests that
now cover each of them, what they found, and how each new check was seen to
fail on a damaged copy. All bench runs are Verilator builds made by
``tests/run_bench.sh``. The damaged copies were built in ``build/scratch``
and are not part of the project.

Bound checks
------------

Two modules in ``tb/`` are bound into the RTL. ``slice_pin_checks`` sits in
every ``acq_slice`` and watches the slice's own pins, and
``snapshot_age_check`` sits in ``acq_config`` and follows the status
handshake. ``tests/run_bench.sh`` builds them into every run of
``make bench`` and ``make bench-long``. The sign-off command's design check
counts a bind as reaching inside the design and fails on it::

   FAIL  design       13 of 14 items passed, 3 s
         fail bench/inside: 2 places where the bench reaches inside the design:
         tb/slice_pin_checks.sv:101 bind acq_slice, tb/snapshot_age_check.sv:73 bind acq_config

The design description therefore does not list them, and the sign-off
bench, its gate-level runs and its mutants run without them. With them left
out, the design check passes at both levels and the sign-off bench passes
16 of 16 items.

===============  ====================================================  =====================
Check            Rule                                                  Seen in the 12 runs
===============  ====================================================  =====================
recording start  a valid clock at the south pins 8 or more cycles      147,380 clocks after
                 after ``ctl_arm`` carries ``ring_armed``, until a     11,684 arm pulses
                 freeze or halt
ring stop        ``ring_stopped`` falls only within 8 cycles of        every cycle
                 ``ctl_arm``
reset            ``tu_valid`` and the tag are cleared when ``rst_n``   208 slice resets
                 falls, before the next edge
summary valid    ``tu_valid`` equals ``smp_valid`` three cycles        every cycle
                 earlier
read spacing     no ``rdo_read`` in two consecutive cycles, and none   87,764 reads
                 while ``ring_stopped`` is low
snapshot age     at most 9 ``clk_reg`` and 6 ``clk_sample`` periods    184,265 edges
                 (218.7 ns)
===============  ====================================================  =====================

The counts are summed over the four slices. All twelve runs pass, and the
largest snapshot age is 8.35 ``clk_reg`` cycles in each of them, the figure
now given in the interface.

================================================  =============  ============================================
Damaged copy                                      Run            Result
================================================  =============  ============================================
``slice_ring`` acts on the arm 9 cycles late      channel_modes  FAIL valid clock 8 or more cycles after
                                                                 ctl_arm not recorded
``slice_ring`` acts on the arm 8 cycles late      channel_modes  PASS, the limit itself
``readout_engine`` holds each read for two        channel_modes  FAIL rdo_read high in two consecutive
cycles, its own assertion removed                                cycles
``acq_sequencer`` starts the readout without      valid_gaps     FAIL rdo_read while the ring is not stopped
waiting for the rings to stop
``reg_block`` starts a status round only every    channel_modes  FAIL status snapshot 222.2 ns old, limit
16 ``clk_reg`` cycles                                            218.7 ns
``reg_block`` acknowledges a COMMAND write only   resets         FAIL APPLY cut by a sample reset after 13
after a status round, even in a sample reset                     register clocks acknowledged 36 sample
                                                                 clocks after the reset
================================================  =============  ============================================

With the sequencer copy, channel_modes still passes, because its short
records stop before the first read. With status rounds every 8 cycles the
age reaches 10.35 cycles and passes. The last copy fails only because the
sample resets of ``+test=resets`` now sweep the whole COMMAND write (1 to 29
``clk_reg`` cycles after its request, 1 to 8 before) and the acknowledge
must come within four ``clk_reg`` cycles of the reset. The reset, ring stop
and summary valid checks failed on slice mutants 105, 95 and 7 of the table
below, in a local build of the sign-off command's mutant netlist with the
checks added.

Out-of-step flag
----------------

``+test=step_error`` is a run of its own (``tests/cases/bench_faults.runs``),
built with ``tb/step_fault.sv``, which forces slice pins from the bench and
may not stand in the sign-off bench. ``make bench`` runs it after the
twelve. The test applies a configuration with every unit off and arms while
``ctl_arm`` of slice 2 is forced low. STATUS must then show WAIT with bit 4
set, still set after 200 ``clk_reg`` cycles, after an ABORT and after an
APPLY, and clear right after the next ARM. A second pass forces ``ctl_halt``
of slice 1 high for one cycle in WAIT.

The run fails, and it stays in ``make bench`` as a listed miss::

   FAIL test=step_error   0.4 s  BENCH FAIL at cycle 1313: STATUS[4] right after the next ARM is 0x1, expected 0x0

Both faults set STATUS[4] as the specification says, but the next ARM does
not clear it. The sequencer clears the flag in the cycle of the ARM and
compares the ring tags again at once. The tags still show the rings stopped
at different addresses until the new arm reaches the slices, so the flag is
set again, and only a second ARM, after the slices have stopped together,
clears it. A copy of the sequencer that ignores the tags for 10 cycles after
an ARM passes the run. A copy that never sets the flag fails it at the
first read (``STATUS[4] after an ARM that slice 2 missed is 0x0, expected
0x1``), and so does the run built without the fault module.

The sequencer now keeps the flag clear for the four cycles after a first ARM
in which the compared tags predate the arm (``ctl_arm``, the ring's command
and stage-4 registers, then the tag). With that change the run passes, and
the same run on the sequencer before it still fails at cycle 1313::

   PASS test=step_error         0.4 s

Long records
------------

``make bench-long`` runs ``tests/cases/bench_long.runs``, five records with a
rising edge on every clock, so that each trigger comes as soon as the
pretrigger words are in. It is not part of CI, and ``make signoff`` runs it
after its other checks. With ``THREADS=3`` it took 228 s.

====================  ============================================  ============  ========  ======
Run                   Setting                                       Valid clocks  Time      Result
====================  ============================================  ============  ========  ======
long_segments         one channel, peak, d = 16, 32 segments of 8   2,098,795     224.1 s   PASS
long_pretrigger       one channel, high resolution, d = 16,         2,098,528     220.5 s   PASS
                      pretrigger 255 clamped to 249, 256 words
long_ratio, ratio 13  one channel, high resolution, d = 15          29,052        2.7 s     PASS
long_ratio, ratio 15  two channels, peak, d = 16                    115,068       11.7 s    PASS
long_ratio, ratio 16  four channels, sample, d = 16                 459,133       42.6 s    PASS
====================  ============================================  ============  ========  ======

A packer copy that scales high-resolution groups by one bit too many fails
long_ratio 13 (``segment 0 word 0 beat 0 is 70026fef..., expected
e004dfdf...``).

Mutants
-------

Each level was run with ``--only mutants`` before the new tests
(``build/signoff_mut_top``, and ``build/signoff_mut_slice`` from a clean
export of the last commit) and after them (``build/signoff_mut_top_final``
and ``build/signoff_mut_slice_final``). Runs in between, with the bench
before its last change to the trigger monitor, gave the same verdicts.

===========  =======  ==================================  ==================================
Level        Draw     Before                              After
===========  =======  ==================================  ==================================
polecat_acq  all      28 of 30 (1 proved equivalent)      29 of 30 (1 proved equivalent)
polecat_acq  control  18 of 20 (1 proved equivalent)      19 of 20 (1 proved equivalent)
acq_slice    all      29 of 30 (1 proved, 2 set aside)    29 of 30 (1 proved, 2 set aside)
acq_slice    control  16 of 20 (1 set aside)              16 of 20 (1 set aside)
===========  =======  ==================================  ==================================

==========================================  ================================================  ========
Survivor                                    Answer                                            After
==========================================  ================================================  ========
top 23, ``clk_reg`` inverted into the       every shadow register is written and read         caught
clock gate of a shadow register             back in capture mode, where each gate stands
                                            open and takes ``reg_wdata`` on the rising edge
top 99, ``!sample_up`` stuck at 1 in the    COMMAND write delays are held to the register     caught
acknowledge of a COMMAND write              port's table (11 to 17, 14 to 23 for a taken
                                            APPLY), and STATUS is read first after an APPLY
top 13, ``start`` stuck at 0 in             kept, no input tells it apart                     survived
``table_segment``
top 104, first stage of the sample reset    kept, see below                                   survived
view never reset
slice 7, ``stage_valid`` never reset        kept, shows at the slice's pins only              survived
                                            (summary valid check)
slice 95, ``~halt`` stuck at 1 in           kept, shows at the slice's pins only              survived
``word_ready``                              (ring stop check)
slice 102, ``write_valid`` stuck at 1 for   kept, no input of the top tells it apart          survived
``format``
slice 105, ``ring_armed`` never reset       kept, shows at the slice's pins only              survived
                                            (reset check)
slice 110, ``lane_store`` stuck at 1 in     kept, no input of the top tells it apart          survived
lane 4 of ``lane_write``
==========================================  ================================================  ========

Top 13 changes ``table_segment`` only when ``start`` comes while the table
fetch is active and idle at once. ``fetch_active`` rises only at ``start``
and falls when the last segment's entry is fetched, which is before the last
beat, and the next ``start`` needs a whole new acquisition, so it is always
low when ``start`` comes. A sample domain reset clears it, and an ABORT in
the first READOUT cycle suppresses ``start``.

Top 104 lets the register domain see the sample domain out of reset one
``clk_reg`` cycle earlier, because the view releases one edge after the
sample domain's internal reset instead of two. STATUS[16] then clears, and a
COMMAND write stops being answered with 0x00010000, one cycle sooner. Both
still come more than 27 ns after the slices leave reset, and the interface
fixes no cycle for either. No specified behaviour tells the mutant apart,
but a read in that one cycle does, so it is not equivalent. What it really
removes is the second flop that guards the view's release against
metastability, which the crossing check judges, not a bench.

The slice is judged through the top's pins. Slice 7 leaves ``stage_valid``
set through a reset pulse that ends before the next edge, which only capture
mode lets through to the slice, and the stale summary it then sends holds
the state and run length that the reset gave the top anyway. Slice 95 writes
a word that completes in the cycle of a halt and lowers ``ring_stopped`` for
one cycle. The halt comes only from an ABORT, the sequencer then sits in
IDLE, and the next record is written over the word after the next arm.
Slice 105 keeps ``ring_armed`` high from the reset's fall to the next edge,
while the top is in reset too. Each of the three shows at the slice's pins,
where the bound checks catch it, but not at the top's, and none is proved.

Slice 102 writes ``ratio`` and ``format`` from address 0 without
``cfg_valid``. The loader leaves ``cfg_addr`` at the last unit word
(address 26 with five units) after LOADING, and after a reset ``cfg_addr``
and ``cfg_data`` are 0, from which the mutant writes the reset values. Every
extra write therefore stores what the registers already hold.

Slice 110 lets lane 4 of the write data take the held group output on
clocks that are not stored. For lane 4 to end wrong, an unstored clock would
have to select its slot after the slot was stored and before the word is
written. An invalid clock carries count 0 and selects slot 0, which holds
lane 4 only in words of one or two clocks, and there the held output is the
one lane 4 already took. A valid clock goes unstored only while the ring is
not armed, and after the next arm every slot is stored again before its
word is written. A packer copy in which every lane, not only lane 4, takes
unstored clocks fails the new pass of ``+test=valid_gaps``, which puts a gap
on every seventh clock at d = 4, with 78 errors (the first ``segment 0 word
0 beat 0 is ...84ae, expected ...84a1``). The earlier passes with random
gaps catch that copy only for some seeds.

What failed or was not checked
------------------------------

* ``+test=step_error`` failed on the RTL before the sequencer change above.
* The bound checks do not run in the sign-off bench, its gate-level runs or
  its mutants, because its design check refuses a bind.
* The seven survivors are kept on the arguments above, which are reasoning,
  not proofs. Top 104 is not equivalent at all, and slices 7, 95 and 105
  differ at the slice's pins.
* The sign-off command's gate-level runs first failed ``+test=registers``
  and ``+test=resets`` on both top netlists, because in capture mode the
  netlist's inferred clock gates stand open and ``trig_position`` and
  ``trig_timestamp`` follow their inputs. The trigger monitor now follows
  those outputs while ``test_mode`` is high and for two cycles after, and
  ``--only gatesim`` then passed 24 of 24 items at the top. The slice's
  gate-level runs passed 24 of 24 with the monitor before that change, and
  the sign-off bench passed 16 of 16 at the top, also before it.
