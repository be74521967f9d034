=======================
polecat-acq integration
=======================

``polecat_acq`` is a hard block on IHP SG13G2 with a 2:1 outline, whose size is
given in *polecat-acq specification*, section *Floorplan*. It takes the
four converter buses on its south edge, gives trigger-out and the readout
stream on its north edge, and is configured through the register port on its
west edge. Scan and test ports are on the east edge. Its function, ports and
registers are given in *polecat-acq specification* and *polecat-acq
interface*.

This guide covers release 2.1, a new layout of release 2.0's block with clock
gates that lower its power (*polecat-acq specification*, section *Clock
gating*). It is sold in two speed grades on one layout, which differ only in
the period of ``clk_sample`` (*polecat-acq specification*, section *Speed
grades*). The outline and every top pin are those of release 1.1, so the
block drops into your floorplan where releases 1.1, 1.2 and 2.0 stood. The
function, registers and port cycles are those of release 2.0, which are
release 1.2's (*polecat-acq interface*).


Outline and pins
================

The block is 3,059.04 x 1,530.90 um (4.683 mm\ :sup:`2`). Its four slices,
714.72 x 926.10 um each, stand side by side 94.5 um above the core's south
edge, with 39.84 um channels between them, and the top's own logic and its
two SRAMs fill the 502.7 um band above them. Signal pins on the north and
south edges take Metal2 and Metal4, and those on the west and east edges
Metal3 and Metal5. The supply pins are TopMetal2 straps across the die, 5 um
wide at a pitch of 75.6 um.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Where
   * - south
     - ``adc0`` to ``adc3`` buses
     - each spread below its slice, lanes in order, ``adc0`` at the west
       (x = 43.2 to 3,015.8 um)
   * - south
     - ``clk_sample``, ``rst_sample_n``
     - x = 1,524.48 um (Metal4, 0.40 um wide) and 1,534.56 um
   * - north
     - ``trig_*``, ``rd_*``
     - x = 1,214.4 to 1,546.6 um, between the two SRAMs
   * - west
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``
     - y = 1,027.3 to 1,524.2 um, beside the north band; ``clk_reg`` on
       Metal5 at y = 1,027.32 um
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - y = 1,030.3 to 1,521.2 um, beside the north band

Inside each slice the north pins stand at 0.48 um, Metal2 and Metal4 in turn,
between x = 472.3 and 661.0 um of the slice, over the slice's east column.
The slice's four SRAMs occupy its west column from 62.7 um below its north
edge down to 283.5 um above its south edge, and the top's two SRAMs stand
over the SRAM columns of slices 1 and 2.

Release 2.1, like release 2.0, keeps release 1.1's die and puts every top
signal pin at its release 1.1 place and on its release 1.1 layer. The places stand in a list,
``flow/polecat_acq_pins.txt``, that ``scripts/pin_places.tcl`` wrote from
release 1.1's routed database. The floorplan check fails on any pin or die
edge off that list, and the hand-off compares the delivered LEF with it. The
slice keeps its outline of 714.72 x 926.10 um.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - What you must provide
   * - ``clk_sample``
     - 6.45 ns (155 MHz) at the standard grade, 5.714 ns (175 MHz) at the
       fast grade
     - The clock that launches the converter buses and captures trigger-out
       and the readout stream. Its pin is on Metal4 at the centre of the
       south edge, 0.40 um wide.
   * - ``clk_reg``
     - 20 ns (50 MHz)
     - The clock of your register master, asynchronous to ``clk_sample``.
       Its pin is on Metal5 on the west edge.
   * - both, shift mode
     - 40 ns (25 MHz)
     - Both clocks at the shift period while ``scan_en`` is 1.

Both grades are judged on the same layout, and a part that passes the
fast grade may be sold at either grade. ``clk_reg`` and the shift clock are
the same at both.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_sample``
     - One-channel acquisition rate
     - Readout throughput
   * - standard
     - 6.45 ns (155 MHz)
     - 9.92 GS/s
     - 19.8 Gbit/s
   * - fast
     - 5.714 ns (175 MHz)
     - 11.2 GS/s
     - 22.4 Gbit/s

The block has no generated clocks and needs no phase relation between its two
clocks. It builds its own clock trees and holds the ``clk_sample`` skew inside
it within 0.7 ns at both grades, slices included. Its insertion delay is in
its Liberty views (the ``max_clock_tree_path`` and ``min_clock_tree_path``
arcs of each clock pin), and the hand-off note gives the mean arrival at the
registers. Balance your tree to the block's ``clk_sample`` pin as to any other
sink with that latency. Both clocks must run while their resets are asserted.

Every clock net above the leaf buffers lies on Metal4 or Metal5 at twice the
minimum width and spacing, apart from the via stack and pin access at each
tree cell, and your trunk should reach the clock pins at that width too.


Resets
======

``rst_sample_n`` and ``rst_reg_n`` are active low. You may assert each one at
any time and on its own, and release it without regard to the clock, because
the block synchronizes the release. Hold a reset low for at least two cycles
of its clock with the clock running. At power-up, hold both resets low together
for at least four ``clk_reg`` cycles with both clocks running, so that the
handshake and shadow registers, which have no reset of their own, also reach
their defaults. When ``test_mode`` is 1 the block's reset synchronizers pass the
reset ports straight through, so the tester must then drive them
synchronously.

A reset of one domain leaves the other working. After a sample domain reset
the block reloads its configuration by itself, and your software must wait for
STATUS[3] before it arms. After a register domain reset the settings return to
their defaults while a running acquisition carries on. The outcomes at each
port are listed in *polecat-acq interface*, section *Resets*.

From release 1.2 (ID 0x50430205) STATUS[5] reads 1 when an invalid converter
clock reached the rings while they were recording, since the last ARM that was
taken, so that a record of the acquisition may hold a time gap. Software that
needs contiguous records reads STATUS after the readout and repeats the
acquisition while the bit is 1. The bit can read 1 for a record without a gap,
never 0 for one with a gap. Its cycles are given in *polecat-acq interface*,
section *Gap flag*.


Port timing
===========

Every input is assumed to be driven by an ``sg13g2_buf_4`` and every output to
drive 20 fF. Delays are relative to the clock edge at the block's clock pin.
The maximum transition is 0.8 ns on data nets, and your own wires to and from
the block must keep within it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``adc*_data``, ``adc*_valid``
     - ``clk_sample``
     - arrive at most 2.6 ns after the edge, and no earlier than the edge
   * - ``trig_*``
     - ``clk_sample``
     - 3.2 ns from the pins to your capturing register, setup included
   * - ``rd_data``, ``rd_valid``, ``rd_last``
     - ``clk_sample``
     - 2.9 ns from the pins to your capturing register
   * - ``rd_ready``
     - ``clk_sample``
     - arrive at most 2.9 ns after the edge
   * - ``reg_*``
     - ``clk_reg``
     - 10 ns each way
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - shift clock
     - 10 ns each way in shift mode

The minimum delay outside the block is 0 on every port. Your paths into the
block must therefore hold their value until after the clock edge at its pin.

The budgets are the same in nanoseconds at both grades. Your logic around the
block therefore keeps the same timing at either grade, while the block itself
runs ``clk_sample`` at the period of its grade. The time that each port path
has inside the block at each grade is given in *polecat-acq timing budgets*,
section *Port budgets*.


Converter buses
===============

Connect converter *c* to ``adcC_data`` and ``adcC_valid``, lane *n* to bits
[8n+7:8n]. Bus 0 enters at the west end of the south edge, and each bus lies
below the slice that takes it in four-channel mode, lanes in order. The block
takes a clock only when all four valids are high, and drops the data of all
four converters in any other clock. Align the four converters so that their
valids rise and fall together, or each clock with one converter missing is
lost for every channel. The block never holds a converter back.


Trigger-out
===========

``trig_valid`` is a one-cycle pulse on ``clk_sample`` for each accepted
trigger, 9 cycles after the converter word that holds the trigger sample was
at the pins, in every channel mode and at both grades. ``trig_position`` and
``trig_timestamp`` are valid with it and hold their values in between.


Readout consumer
================

The readout stream delivers one 128-bit beat per cycle while ``rd_ready`` is
high, 19.8 Gbit/s at 155 MHz and 22.4 Gbit/s at 175 MHz. A full readout is at
most 1,024 data beats plus one header beat per segment. At full rate it takes
about 6.8 us at the standard grade and 6.0 us at the fast grade. You may slow
it down or stop it with ``rd_ready`` for any time, and nothing is lost. Take
the beats on ``clk_sample``. A sample domain reset ends the stream at once
without ``rd_last``, so your consumer must drop a segment that has not ended
when ``rst_sample_n`` asserts.


Register master
===============

The master runs on ``clk_reg``. It holds ``reg_req`` with its address,
direction and data until ``reg_ack`` is high for one cycle, and then drives
``reg_req`` low for at least one cycle. A request that is still high in the
cycle after ``reg_ack`` is taken as a new transfer. A COMMAND write is
acknowledged only when the sample domain has acted on it. The master must
therefore not time out on it while ``clk_sample`` runs. The acknowledge delays
are listed in *polecat-acq interface*, section *Register port*. While the
sample domain is in reset, a COMMAND write is acknowledged at once with
RESULT[16] set. No transfer is acknowledged while the register domain itself is
in reset.


Scan and test
=============

The block has 20 scan chains. Chains 4\ *k* to 4\ *k* + 3 run through slice
*k*, chains 16 to 18 through the top's ``clk_sample`` registers and chain 19
through its ``clk_reg`` registers. No chain mixes clock domains. The chain
order and lengths come with the netlist. Drive ``scan_en`` and ``test_mode``
from your test controller.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_sample``
     - ``clk_reg``
     - ``scan_en``
     - ``test_mode``
   * - functional
     - 6.45 ns or 5.714 ns
     - 20 ns
     - 0
     - 0
   * - shift
     - 40 ns
     - 40 ns
     - 1
     - 1
   * - capture
     - 6.45 ns or 5.714 ns
     - 20 ns
     - 0
     - 1

Functional mode and capture run ``clk_sample`` at the period of the part's
grade, and shift runs at 40 ns at both grades. In shift and capture
``test_mode`` opens the clock gates of release 1.0 (the trigger units', the
configuration copy's and the register block's) and routes the reset ports
straight to the flops. The gates added in release 2.1 take ``scan_en`` on
their test input instead: they are open while the chains shift and follow
their own enables in capture, so that capture runs the real enables.
Shifting never resets a slice, because the reset distribution flops are off
the chains.

The memories are never enabled while ``scan_en`` is 1, and a memory read is
captured on the second edge after the one that launches it. A capture
sequence therefore needs no gap after the last shift edge beyond the time
that ``scan_en`` takes to settle: at most 8.12 ns from its pin to the last
scan multiplexer and clock gate test input, at the slow corner with the
long-life derates (3.28 ns at the fast corner). ``test_mode`` settles at every
clock gate test input within 3.61 ns. Both figures come from the flat timing
of both levels in the sign-off of commit ``e07df23``, where each control is
timed in shift mode with a 10 ns budget against each clock. The memory contents and outputs are on no
chain, so a value that a chain takes from a memory is unknown to the tester.


Spare cells
===========

Both levels carry spare cells in their base layers, so that a logic change
after release can be made in the metal layers alone. After global placement
the flow divides the core into squares of 100 um from its lower-left corner
and sums the area of the placed logic in each. It puts one group of spares in
each of the 44 squares of a slice that hold the most logic, and in each of
the 139 such squares at the top, at the centre of that logic. The legalizer
then places the group with the other cells, so each spare stays inside or at
the edge of its square. The memories, and at the top the slices, count as no
logic, so a square that holds nothing else gets no group.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell in each group
     - Inputs tied low
   * - ``sg13g2_inv_2``
     - ``A``
   * - ``sg13g2_buf_2``
     - ``A``
   * - ``sg13g2_nand2_1``
     - ``A``, ``B``
   * - ``sg13g2_nor2_1``
     - ``A``, ``B``
   * - ``sg13g2_mux2_1``
     - ``A0``, ``A1``, ``S``
   * - ``sg13g2_dfrbp_1``
     - ``D``, ``CLK``, ``RESET_B``

Each spare has an ``sg13g2_tielo`` of its own beside it that holds all its
inputs low, and its outputs are open. The spare flop is therefore held in
reset with its clock low, and it is on no scan chain. Spares, their tie cells
and their tie nets are dont_touch, so timing repair neither uses nor removes
them. Sign-off's structure check reports no finding on them, so its
configuration lists none, since an entry that matches no finding fails that
check.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Tie cells
     - Spare cells per 100 um square of standard-cell area
   * - ``acq_slice``
     - 44
     - 264
     - 264
     - 5.9
   * - ``polecat_acq``
     - 139
     - 834
     - 834
     - 4.4

The flow places these counts exactly, and they equal those of release 1.1.
The standard-cell area is the core less the memories and, at the top, the
slices. Each slice carries its own 264 spares. A change inside the slice is
made on the slice's own database and reaches all four slices.

Releases 2.0 and 2.1 are new layouts, and the function that release 1.2
added in metal is part of their RTL. Every spare of both levels is therefore
free.

Finding a spare
---------------

A spare is named ``spare_C_R_CELL``, where ``C`` and ``R`` are the column
and row of its square, counted from 0 at the lower-left corner of the core,
and ``CELL`` is the cell name without ``sg13g2_``, for example
``spare_3_5_nand2_1``. Its tie cell is ``spare_C_R_CELL_tie`` and the tie
net ``spare_C_R_CELL_low``. You find them in the routed database by name,
with the cell type as a filter::

    set nands [get_cells -filter {ref_name == sg13g2_nand2_1} spare_*]

With the core's lower-left corner at (x0, y0), the point (x, y) lies in
column floor((x - x0) / 100) and row floor((y - y0) / 100), all in um. The
groups of the neighbouring squares are the next choice when a group is used
up.

Using a spare in an ECO
-----------------------

A metal-only change starts from the final database of the level, and it
adds, removes, moves and resizes no cell, fill included. Release 1.2 was made
this way on release 1.1's top, and it is rebuilt from its own commit,
``c0d85cb``. The steps are as follows.

1. On the final database, take each input of the chosen spare off its tie net
   and join it to its new net, and join the output to the net that it is to
   drive. Clear the dont_touch of the spare and of its tie net first, since
   the database refuses to change either. A flop's clock pin goes to a leaf
   net of its domain with at most 7 sinks, because the cells' fanout limit
   is 8. Drive every leg longer than about 120 um from a gate, or 400 um
   from a buffer, through a spare ``sg13g2_buf_2`` nearest its source. Skip
   a spare whose output pin the released wiring shuts in, and take one from
   a neighbouring square.
2. Write the database and its DEF, and a list of the nets that gained a pin
   and of those whose pins changed otherwise.
3. Route the new wiring in a session of its own from that DEF. Make every
   other net special, with its wiring as fixed special wiring, and destroy
   the wiring of the nets whose pins changed. Leave the wiring of each net
   that only gained a pin in place, so that the router adds a branch to it,
   and block Via3 everywhere but on those nets' own cuts, so that no new
   wire goes above Metal3.
4. Splice the new wiring into the DEF of step 2, and check that every net
   that gained a pin still holds each of its released segments and vias.
5. Compare Via3 and above of the new GDS with the release's, time the result
   on extracted wires at both corners and at both grades, and run sign-off of
   both grades with a ``[frozen]`` table whose start is the release database.

Repair commands do not use dont_touch cells, so hold and transition repairs
on spares are made by the script in step 1. Destroying and routing again the
whole wire of a joined net instead of adding a branch changes its upper
layers, which the frozen check's cell comparison does not see. A spare flop
that a change uses stays off the scan chains, so scan does not test it.


Supplies and layers
===================

The block has one supply, VDD at 1.2 V nominal with VSS, timed at 1.08 V for
the slow corner and 1.32 V for the fast corner. Its supply pins are horizontal
TopMetal2 straps across the whole block. Connect your grid to them where they
reach the block's edges.

The block uses every routing layer up to TopMetal2, so route nothing of your
own across it. Static IR drop inside the block is held to 3% per rail, 1.5% in
each slice and 1.5% in the top's grid. The drop in your grid up to the block's
pins comes on top of that and belongs to your budget.

Power
-----

The block's power on the one-channel workload of the bench, at the typical
corner with extracted wires, from the sign-off runs of release 2.1. The top's
figure includes its four slices.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard grade, 6.45 ns
     - Fast grade, 5.714 ns
     - Release 2.0, standard and fast
   * - ``acq_slice``
     - 18.4 mW
     - 20.6 mW
     - 25.2 and 28.2 mW
   * - ``polecat_acq``
     - 119.1 mW
     - 133.5 mW
     - 154.7 and 173.7 mW

The power depends on what the block does. While a segment records, the ring
memories are written on every clock and the block draws about
210 mW at the standard grade and 237 mW at the fast grade; in
READOUT it draws 117 and 132 mW, and idle between acquisitions
55 and 62 mW (the first acquisition of the workload, measured with
the power check's time window). Size your supply for the recording figure,
and your thermal budget for the mix of states of your application. No
clock gate changes a port's behaviour: the gates stop registers whose value
does not change while they are stopped.


Views delivered
===============

``make handoff`` writes the views of ``polecat_acq`` and of ``acq_slice`` into
``build/handoff/<level>/``, with the long-life grade applied, and a
``manifest.txt`` that lists each file with its SHA-256 checksum and the commit
it was built from. Both speed grades share one layout, so the GDS, LEF,
Liberty views, netlists and SPEF are one set for both. Only the SDC files come
once for each grade.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - final layout with the SRAM macros merged, and at the top the slices'
       layouts
   * - LEF
     - abstract with pins, blockages and the supply pins on their layers
   * - Liberty
     - timing views at the slow (1.08 V, 125 C), typical and fast corners,
       each written in a session of its own
   * - netlist
     - final Verilog gate netlist with the scan chains stitched, and a copy
       with the supply connections for LVS at the chip
   * - SPEF
     - parasitics of the routed layout for the slow, typical and fast
       corners, which the kit extracts with one set of rules
   * - SDC
     - constraints of the functional, shift and capture modes at each grade,
       generated with every value written out, so that each file stands alone

Each SDC file is named after its sign-off configuration and its mode, as
``<name>_<mode>.sdc`` with the modes ``func``, ``shift`` and ``capture``.
Read the files of the grade at which you sell the part.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard grade, 6.45 ns
     - Fast grade, 5.714 ns
   * - ``polecat_acq``
     - ``polecat_acq_func.sdc``, ``polecat_acq_shift.sdc``,
       ``polecat_acq_capture.sdc``
     - ``polecat_acq_175_func.sdc``, ``polecat_acq_175_shift.sdc``,
       ``polecat_acq_175_capture.sdc``
   * - ``acq_slice``
     - ``acq_slice_func.sdc``, ``acq_slice_shift.sdc``,
       ``acq_slice_capture.sdc``
     - ``acq_slice_175_func.sdc``, ``acq_slice_175_shift.sdc``,
       ``acq_slice_175_capture.sdc``

The Liberty views carry the long-life grade in their setup, hold and
pulse-width checks, and their clock-to-output arcs carry no derate. Derate
those arcs as you derate any cell of your own, and leave the checks as they
are. The ``polecat_acq`` views need the ``acq_slice`` views only where you
time the block from its netlist.

``polecat_acq`` contains 18 ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros from the
IHP SG13G2 kit, 16 in the slice rings and 2 in the segment table. Their
test ports are tied off, and no memory test controller reaches the SRAMs.
