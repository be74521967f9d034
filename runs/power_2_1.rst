Release 2.1: power recovery
===========================

Release 2.1 keeps release 2.0's function, ports and outline and is to use
less power in the bench's one-channel workload. This record starts from
release 2.0's signed-off layouts, before any change to the RTL or the flow.

Where the power goes in release 2.0
-----------------------------------

The figures below come from the sign-off runs of a build of release 2.0
(``make signoff``), read together with that build's routed netlists. The power
check of those runs is the typical corner in func mode with the activity of
``+test=workload``, and its report notes that the activity comes from a run
without cell delays, so glitch power is left out. The inputs recorded in the
reports match this tree's RTL, bench and model, except for the rename of the
clock gate wrapper's test input to ``test_enable``.

The breakdown was made with these commands, where ``POWER_BUILD`` names the
release 2.0 build folder, which the target only reads::

   make power-breakdown POWER_BUILD=<release 2.0 build>
   make power-breakdown POWER_BUILD=<release 2.0 build> GRADE=standard

``scripts/power_breakdown.py`` sums ``power/instances.tsv`` of each run by the
sign-off's groups and kinds and by unit, and fails unless every sum matches
the report's ``power_mw`` and its group and kind figures within 0.1 %. At
the top the report counts each slice with the ``power_mw`` of the slice run
of the same grade, and the script takes that figure from the slice run named
with ``--block``. All four runs matched to the last printed digit::

   power_breakdown: PASS groups, kinds and units add up to power_mw 28.249 mW within 0.1%
   power_breakdown: PASS groups, kinds and units add up to power_mw 173.737 mW within 0.1%
   power_breakdown: PASS groups, kinds and units add up to power_mw 25.160 mW within 0.1%
   power_breakdown: PASS groups, kinds and units add up to power_mw 154.738 mW within 0.1%

Sign-off groups at the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are the sign-off's: a macro first, then a cell whose output
carries a clock (clock-tree buffers, inverters and clock gates), then a flop,
and every other cell in combinational. Power is in mW.

``acq_slice_175``, one slice:

=============  ========  =========  =======  ======
Group          Internal  Switching  Leakage  Total
=============  ========  =========  =======  ======
clock             1.152      2.386    0.000   3.538
sequential       12.490      0.932    0.001  13.424
combinational     1.538      4.065    0.002   5.604
macro             5.663      0.019    0.000   5.683
total            20.843      7.403    0.003  28.249
=============  ========  =========  =======  ======

``polecat_acq_175``, the block, with the four slices at their own run's
figures:

=====================  ========  =========  =======  =======
Group                  Internal  Switching  Leakage  Total
=====================  ========  =========  =======  =======
clock                     3.424      6.725    0.000   10.150
sequential               33.757      2.145    0.004   35.906
combinational             3.358     11.076    0.005   14.439
macro (segment table)     0.244      0.000    0.000    0.244
four slices              83.373     29.611    0.013  112.997
total                   124.156     49.558    0.023  173.737
=====================  ========  =========  =======  =======

Over the whole block the flops take 89.6 mW (51.6 %), the clock tree
24.3 mW (14.0 %), other logic 36.9 mW (21.2 %) and the memories 23.0 mW
(13.2 %). The flops' power is nearly all internal (12.49 of 13.42 mW in a
slice), and their outputs switch only 0.93 mW, so most of it is spent on
clock edges at which the flop holds its value. The instance table gives a
flop's power as one figure, so the clock pin's part cannot be separated
here.

Standard grade totals
~~~~~~~~~~~~~~~~~~~~~

The same layouts at the standard grade (``acq_slice`` and ``polecat_acq``
runs) scale with the clock, with nearly the same shares:

=====================  ============  ============  ============  ============
Group                  Slice, fast   Slice, std.   Block, fast   Block, std.
=====================  ============  ============  ============  ============
clock                         3.538         3.134        10.150         9.032
sequential                   13.424        11.922        35.906        31.917
combinational                 5.604         5.018        14.439        12.931
macro                         5.683         5.086         0.244         0.218
four slices                                             112.997       100.640
total                        28.249        25.160       173.737       154.738
=====================  ============  ============  ============  ============

Power by unit
~~~~~~~~~~~~~

The routed netlist is flat. Flops, clock gates and macros keep their
hierarchical names, and a unit is the first level of that name. A cell
without a hierarchical name is given to the unit of the registers that its
output reaches, walking forward through other cells to the first flop, clock
gate, macro or output port, and takes the unit that holds more than half of
those registers, or ``shared`` otherwise. A clock-tree cell is found by
tracing every clock pin back through buffers, inverters and clock gates to a
clock port, and it is given to a unit by the clock pins below it. Registers
of the level's own module form ``top``, and cells that only drive output
ports form ``outputs``. Power is in mW at the fast grade.

``acq_slice_175``:

===========  ======  ==========  =============  ======  ======  =====
Unit          Flops  Clock tree  Combinational  Macros   Total  Share
===========  ======  ==========  =============  ======  ======  =====
u_memory      0.963       0.301          0.450   5.683   7.397   26.2
u_decimator   3.807       0.720          1.844   0.000   6.371   22.6
u_config      2.320       0.619          0.004   0.000   2.942   10.4
top           1.543       0.240          0.350   0.000   2.134    7.6
shared        0.000       0.285          1.244   0.000   1.529    5.4
u_packer      1.047       0.317          0.153   0.000   1.517    5.4
g_unit[4]     0.653       0.244          0.261   0.000   1.157    4.1
g_unit[3]     0.640       0.249          0.262   0.000   1.150    4.1
g_unit[0]     0.686       0.136          0.302   0.000   1.124    4.0
g_unit[2]     0.608       0.144          0.341   0.000   1.094    3.9
g_unit[1]     0.633       0.182          0.262   0.000   1.077    3.8
u_ring        0.524       0.101          0.011   0.000   0.637    2.3
outputs       0.000       0.000          0.120   0.000   0.120    0.4
total        13.424       3.538          5.604   5.683  28.249  100.0
===========  ======  ==========  =============  ======  ======  =====

``polecat_acq_175``. Each ``u_slice_N`` row holds the slice's own run
(28.249 mW) and the top's buffers that feed only that slice.

===================  ======  ==========  =============  =======  =======  =====
Unit                  Flops  Clock tree  Combinational   Macros    Total  Share
===================  ======  ==========  =============  =======  =======  =====
u_slice_0 to 3        0.000       0.238          0.275  112.997  113.511   65.3
u_crossbar           12.200       2.526          6.444    0.000   21.170   12.2
u_combiner           10.840       3.021          3.228    0.000   17.090    9.8
u_readout             8.698       2.377          3.136    0.000   14.211    8.2
u_config              2.140       1.050          0.124    0.000    3.313    1.9
u_seg_table           0.972       0.211          0.011    0.244    1.438    0.8
shared                0.000       0.613          0.367    0.000    0.979    0.6
u_sequencer           0.707       0.111          0.033    0.000    0.850    0.5
outputs               0.000       0.000          0.817    0.000    0.817    0.5
u_timestamp           0.237       0.000          0.006    0.000    0.242    0.1
u_reset_dist          0.088       0.000          0.000    0.000    0.088    0.1
u_reset_sync_sample   0.019       0.000          0.000    0.000    0.019    0.0
u_reset_sync_reg      0.005       0.003          0.000    0.000    0.008    0.0
total                35.906      10.150         14.439  113.242  173.737  100.0
===================  ======  ==========  =============  =======  =======  =====

In the slice the decimator and its clock tree take 6.4 mW, more than the
five trigger units together (5.6 mW), and the ring memories 5.7 mW. The
input register at the slice's own level (``top``) takes 2.1 mW and the
logic shared by several units 1.5 mW, of which 1.19 mW is logic fed by
that input register. At the top the crossbar, the combiner and the readout
engine take 52.5 of the 60.7 mW that the top's own cells draw. Fill cells
draw nothing, and the antenna cells round to 0.000 mW at both levels.

Workload clocks by sequencer state
----------------------------------

``tests/power/state_monitor.sv`` is bound into ``acq_sequencer`` and into
every ``clock_gate`` from outside the RTL and the bench, and the bench is built
with it through ``BENCH_EXTRA``. It counts the ``clk_sample`` clocks by the
state that the sequencer leaves at each edge, with the state names of
``rtl/top/acq_sequencer.sv``, and for each gate the clocks at which its
``enable`` or ``test_enable`` is high::

   make power-states THREADS=2
   make power-states THREADS=2 GRADE=standard

Both runs passed (``PASS test=workload``, ``FIGURE samples_per_cycle 64``,
``FIGURE trigger_latency_cycles 9``). The simulation ended at 28,027.3 ns at
the fast grade and 31,267.3 ns at the standard grade, the ``workload_ns`` of
the sign-off runs, so the counts cover the same run as the power figures.

=======  ==================  ==================
State    Fast grade, clocks  Standard, clocks
=======  ==================  ==================
reset    11 (0.2 %)          11 (0.2 %)
IDLE     745 (15.2 %)        689 (14.2 %)
WAIT     524 (10.7 %)        523 (10.8 %)
POST     516 (10.5 %)        516 (10.6 %)
READOUT  3,109 (63.4 %)      3,109 (64.1 %)
total    4,905               4,848
=======  ==================  ==================

WAIT (armed, pretrigger and waiting for the trigger) and POST (recording
the posttrigger words) together are 21.2 % of the workload, and READOUT is
63.4 %. The IDLE counts differ between the grades because the configuration
and ARM handshakes cross from ``clk_reg``, whose period is 20 ns at both.
The sign-off power is an average over the whole run, so it does not say how
much each state draws.

Clock gates in the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's design holds 85 clock gates, 20 in the four slices and 65 at
the top. The table gives, for each group of
gates, the clocks of the run and the clocks at which the gate was open, at
the fast grade. At the standard grade the trigger-unit gates were open 4,834
of 4,848 clocks and the others the same number of clocks as below, of 1,564
``clk_reg`` clocks.

============================================================  =====  ==========  ======  ========
Gates                                                         Count  Clock       Clocks  Open
============================================================  =====  ==========  ======  ========
u_slice_N.g_unit[*].u_unit.u_gate                             20     clk_sample  4,905   4,891
u_config.u_cfg_sample.u_copy_gate                             1      clk_sample  4,905   4
u_config.u_reg_block.g_channel[*].g_unit[*].u_levels.u_gate   20     clk_reg     1,402   6 to 7
u_config.u_reg_block.g_channel[*].g_unit[*].u_trigger.u_gate  20     clk_reg     1,402   6 to 9
u_config.u_reg_block.g_channel[*].g_unit[*].u_width.u_gate    20     clk_reg     1,402   6
u_config.u_reg_block.u_control.u_gate                         1      clk_reg     1,402   6
u_config.u_reg_block.u_segments.u_gate                        1      clk_reg     1,402   8
u_config.u_reg_block.u_record.u_gate                          1      clk_reg     1,402   8
u_config.u_reg_block.u_source.u_gate                          1      clk_reg     1,402   6
============================================================  =====  ==========  ======  ========

The trigger units' gates follow valid clocks, and the workload drives a
valid sample on almost every clock, so they were open 99.7 % of the run and
save almost nothing in it. The configuration copy and the register block's
shadow registers were open on fewer than ten clocks each.

Flops behind a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~

From the routed netlists, a flop is behind a gate when its clock pin traces
back through an ``sg13g2_slgcp_1``. The script prints the count for each
level::

   Flops behind a clock gate: 315 of 1504 clocked flops (20.9 %), 44 flops with a tied clock
   Flops behind a clock gate: 2160 of 6456 clocked flops (33.5 %), 139 flops with a tied clock
     clk_reg: 1080 of 1211 flops behind a clock gate
     clk_sample: 1080 of 5245 flops behind a clock gate

=======================  =======  ======  ======  ==================================
Level                    Flops    Gated   Share   Gates
=======================  =======  ======  ======  ==================================
acq_slice                1,504    315     20.9 %  5, one per trigger unit
polecat_acq, top logic   6,456    2,160   33.5 %  64 on ``clk_reg`` (1,080 flops),
                                                  the copy gate on ``clk_sample``
                                                  (1,080 flops)
block, with four slices  12,472   3,420   27.4 %  85
=======================  =======  ======  ======  ==================================

The flops with a tied clock are the spare cells (44 groups a slice, 139 at
the top) and are left out of the counts. The 4,165 ungated flops of the top's
``clk_sample`` domain and the 1,189 of each slice take every one of the
workload's 4,905 clock edges.

Checks and limits
~~~~~~~~~~~~~~~~~

The script was seen to fail on a small case that ``tests/cases/power_case.py``
writes, once sound and once with each fault (``make power-cases``)::

   PASS none (exit 0, expected pass): power_breakdown: PASS groups, kinds and units add up to power_mw 0.172 mW within 0.1%
   PASS column (exit 2, expected fail): power_breakdown: ERROR build/power_cases/column/run/power/instances.tsv:1: column leakage_w missing from the header ['instance', 'cell', 'internal_w', 'switching_w', 'total_w']
   PASS field (exit 2, expected fail): power_breakdown: ERROR build/power_cases/field/run/power/instances.tsv:4: switching_w of u_a.r$_DFF_PN0_ is 'n/a', not a number
   PASS instance (exit 2, expected fail): power_breakdown: ERROR build/power_cases/instance/netlist.v: instance u_c.r$_DFF_PN0_ (sg13g2_dfrbpq_1) of the table is not in the netlist
   PASS file (exit 2, expected fail): power_breakdown: ERROR build/power_cases/file/run/power/instances.tsv: cannot read the instance table (No such file or directory)
   PASS total (exit 1, expected fail): power_breakdown: FAIL the sum 0.1720 mW differs from power_mw 0.1754 mW by more than 0.1%
   PASS clock (exit 2, expected fail): power_breakdown: ERROR build/power_cases/clock/netlist.v: clock pin u_b.u_gate.u_cell/CLK is driven through clkbuf_0_clk (sg13g2_and2_1), which is not a buffer, inverter or clock gate, and the clock trace cannot follow it
   7 passed, 0 failed

``make power-breakdown`` on this tree's own build folder, which holds no
sign-off run yet, stopped at the first missing file::

   power_breakdown: ERROR build/signoff_runs/acq_slice_175/report.json: cannot read the report (No such file or directory)

Note these limits of the figures:

* The unit of an unnamed cell follows the rule above. Another rule, for
  example the unit of the driving registers, would move some of the 1.5 mW
  of ``shared`` logic and of the buffers between units, not the totals.
* The clock trace follows buffers, inverters and clock gates only. A clock
  pin reached through any other cell stops the script with a message (the
  ``clock`` case above).
* The power of each sequencer state was not measured. Only the clock counts
  are given.
* ``make power-cases`` runs in CI.


Changes and their gains
-----------------------

Each change below was measured on a layout of its own at the fast grade
(``signoff run signoff/acq_slice_175.toml --only power`` on the routed slice
of that step). Figures are in mW. Layouts of the same RTL vary by about
0.4 mW from one build to the next, so a step's figure carries that much
noise.

The slice
~~~~~~~~~

The breakdown put 6.4 mW in the decimator and its clock tree, 2.9 mW in the
configuration registers and their tree, and 1.5 mW in the packer, all of it
clocked on every edge, while the workload stores words on only 19% of its
clocks and writes the configuration on 1.4%. The trigger units' pulse
finders and the decimator's reductions switched with the input although the
workload uses neither.

======================================================  =====  ==========  =============  =====  =====
Step                                                    Total  Sequential  Combinational  Clock  Macro
======================================================  =====  ==========  =============  =====  =====
release 2.0's RTL, rebuilt                              28.25  13.42       5.60           3.54   5.68
(e) configuration words on a gate opened by bus writes  26.30  11.40       6.21           3.01   5.68
(c) recording gate on the decimator and write data      22.10   8.23       5.59           2.60   5.68
(a), (b) unused logic held still                        21.20   7.97       4.80           2.74   5.68
======================================================  =====  ==========  =============  =====  =====

* The 270 configuration flops load only on a registered bus write, so they
  sit behind ``u_config.u_config_gate`` and their hold multiplexer is gone.
  Their flop power fell from 2.32 to 0.35 mW.
* The decimator's 384 flops and the 128 write data flops sit behind
  ``u_record_gate``, whose enable is the ``ctl_arm`` pin register, the ring's
  stage-4 arm, or ``ring_stopped`` low. Decimator flops fell from 3.80 to
  1.21 mW and packer flops from 1.05 to 0.45 mW.
* Logic that no stored word uses is held still. The decimator's sample
  selection sees the input register only while the recording gate is open,
  its pair and quad reductions only in the high-resolution and peak formats,
  the packer's shifter only at high resolution above a ratio of 4, and each
  unit's pulse finder only for the glitch and width types. Two more points,
  the octet reduction and the stage-6 accumulator, lay on the decimator's
  near-critical paths and were left as they were.

The top
~~~~~~~

The readout engine, reorder buffer and output stage (2,089 flops, 14.2 mW
with their tree and logic) ran on every clock, although the workload spends
37% of its clocks outside READOUT, and the reorder buffer and queue entries
load on one clock in five. The combiner's per-lane settings, the clamped
configuration, the configuration words sent to the slices and the segment
table's request registers load only after an apply or on an access.

Flop power of the top's own logic by change, release 2.0 against the first
gated layout of the top:

==================================================  ========  ========
Group                                               2.0       gated
==================================================  ========  ========
readout: engine, reorder buffer, output queue       8.69      4.02
combiner settings copies                            2.76      0.08
configuration words sent to the slices              1.01      0.03
clamped configuration                               0.28      0.01
segment table address and write data                0.50      0.01
clock tree of the top                               10.10     7.80
combinational cells                                 13.61     14.30
==================================================  ========  ========

The top's own power fell from 60.74 to 50.05 mW on that layout. The
combinational cells rose by 0.7 mW with about 2,200 more buffers and
inverters and 127 more hold delay cells. Every output port and ``rd_ready``
was traced on each clock of all twelve bench runs, and the traces of the
gated RTL equal those of release 2.0's.

Nothing on the paths that P1 names was gated: the input capture, crossbar,
combiner stages 6 to 8, acceptance, sequencing, timestamp and trigger-out
run on every clock, as do the slices' input registers and every unit's
comparisons and state summary.

Clock gates in the workload after the change
--------------------------------------------

``make power-states`` on the gated RTL counts 102 gates, seven in each
slice and 74 at the top. The new gates and the clocks at which each was
open, of 4,905:

.. list-table::
   :header-rows: 1
   :widths: 36 34 10 12 8

   * - Gate
     - Enable
     - Flops
     - Open
     - Test input
   * - slice ``u_config.u_config_gate``
     - registered configuration bus write
     - 270
     - 68
     - ``scan_en``
   * - slice ``u_record_gate``
     - ``ctl_arm`` pin register, stage-4 arm, or ``ring_stopped`` low
     - 512
     - 930
     - ``scan_en``
   * - top ``u_readout.u_clock_gate``
     - ``readout_run``, high in READOUT
     - 285
     - 3,109
     - ``scan_en``
   * - top ``u_readout.u_reorder.u_buffer_gate``
     - the buffer captures slice words
     - 512
     - 796
     - ``scan_en``
   * - top ``u_readout.u_output.g_entry[i].u_entry_gate``, three gates
     - readout running and the write pointer at entry *i*
     - 130 each
     - 1,034 to 1,039
     - ``scan_en``
   * - top ``u_combiner.u_settings_gate``
     - configuration load after an apply or a reset
     - 371
     - 76
     - ``scan_en``
   * - top ``u_config.u_cfg_sample.u_clamp_gate``
     - the same load
     - 40
     - 76
     - ``scan_en``
   * - top ``u_config.u_cfg_sample.u_loader.u_word_gate``
     - the loader sends words
     - 134
     - 68
     - ``scan_en``
   * - top ``u_seg_table.u_request_gate``
     - a table write or read
     - 72
     - 74
     - ``scan_en``

The release 1.0 gates are unchanged: the trigger units' gates were open
4,891 clocks, the configuration copy 4, and the register block's 64 gates 6
to 9 of 1,402 ``clk_reg`` clocks. Registers that capture an SRAM's DOUT (the
ring's read data and the segment table's ``read_entry`` and
``read_timestamp``) have no gate. The reorder buffer's gate stands on
registers that take the slices' ``rdo_data`` register outputs, not an SRAM's
DOUT, and no multicycle exception covers them.

Layout
------

Both levels were built again from the gated RTL with the same floorplan,
power grid and flow as release 2.0, and with these changes, each made for a
cause that the first gated builds showed:

* **Outline held.** The slice's outline script sizes the core from the
  synthesized area. The gates, the hold-still logic and their buffers added
  4,631 um\ :sup:`2`, so the first gated slice came out at 718.56 x
  933.66 um, the slices stood 3.84 um further apart, and the top's floorplan
  check found 808 of its 815 pins off release 1.1's places. The slice's
  ``DIE_SIZE`` now holds release 1.1's outline, 714.72 x 926.10 um, and the
  floorplan check passes with every pin on the list. The placed slice fills
  63.8% of its core (planned 62% +/- 3%).
* **Post-route ECO in rounds.** On the first gated slice the ECO's repair
  saw no slew violation on its estimated wires, but the extracted wires of
  the rewired write data nets broke the 0.8 ns limit on 10 pins (worst
  1.58 ns, a ``sg13g2_buf_1`` driving 210 um to a hold delay cell in front
  of the memories). The write data flops now run on the recording gate's
  subtree, which reaches them about 47 ps before the memories' clock, so the
  memories' 0.316 ns hold time took delay cells on those nets. The ECO stage
  now runs again on its own result, up to three rounds, while the extracted
  wires break the slew or capacitance limit. That build took 10, then 2,
  then 0 violations. On the final layout the first round left none.
* **Gate buffers and trunks.** Each gate drives its registers through a tree
  cell of its own, so its output net is a trunk (1 of the top's 74 gates
  needed a buffer after the tree; none of the slice's 7).
  ``make check-trunks`` and ``make check-floorplan`` list every gate, its
  output net as a trunk, and its test input, and fail on the committed bad
  cases (a gate output off the rule, a gate tied to the wrong test input).
* **Clock ports.** On the gated top the trunk repair left ``clk_sample``'s
  port net with 4.7 um of Metal3 and Metal2 along the die edge beside the
  port in every round. The floorplan now keeps Metal2 and Metal3 (and Metal4
  beside ``clk_reg``) off 10 um of the edge at each clock port, as it already
  kept the crossing layer off 20 um.

Trunk faults left open
~~~~~~~~~~~~~~~~~~~~~~

On the final top, 2 of its 386 trunk nets keep 5.74 um of wire below Metal4
beyond pin access, and ``make check-trunks`` fails on them:

* ``_01791_``, from the register block's gate
  ``u_config.u_reg_block.g_channel[0].g_unit[3].u_trigger.u_gate`` to the
  inverter at the root of its subtree, 3.86 um on Metal2 and Metal3. The two
  cells abut, their pins stand 1.3 um apart, and no via stack of the rule's
  width to Metal4 fits between them.
* ``clknet_1_0_0_clk_sample``, 1.88 um of Metal3 out of the input pin of
  ``clkbuf_2_0__f_clk_sample`` and two narrow Metal5 pieces where a via met
  the trunk.

The router's trunk repair (six rounds in routing and six in the ECO) put the
same wire back in every round. Three attempts followed, each from a cause:

==  ==========================================================  ===========================================
#   Change                                                      Result at routing
==  ==========================================================  ===========================================
1   Metal2 and Metal3 kept off the edge beside each clock port  the port net's jog gone; the two faults above
                                                                appeared instead (kept, this layout)
2   attempt 1, and each tree cell moved 8 um clear of the pin   ``_01791_`` gone (58 cells moved); the
    that drives it when the two pins stand within 4 um          ``clk_sample`` port net again, a 3.35 um
                                                                Metal4 wire of the default width beside the
                                                                port
3   attempt 2, and the port's own layer kept off both sides     ``clk_sample`` at the port and ``clk_reg``
    of the pin for 4 um from the edge                           climbing to TopMetal1 and TopMetal2 beside
                                                                its port
==  ==========================================================  ===========================================

Attempts 2 and 3 were not kept: each traded the fault for another, and the
sign-off build had started on attempt 1's layout. The item stands open in
``signoff/pending`` with these figures.
