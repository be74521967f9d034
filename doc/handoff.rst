=====================
polecat-acq hand-off
=====================

You receive two hardened levels: ``polecat_acq``, the block that you place on
the chip, with its four ``acq_slice`` instances inside, and ``acq_slice``
alone, for its own timing and layout views. This is release 2.1, a new
layout of release 2.0's block with clock gates that lower its power, sold at
two speed grades, standard with ``clk_sample`` at 6.45 ns (155 MHz) and fast
at 5.714 ns (175 MHz). One layout of each level serves both grades. The
function, registers, ports and port cycles are release 2.0's, and the
outline and every pin release 1.1's. Every figure below comes from ``make
signoff`` run from a clean checkout of commit ``e07df23``, whose layouts
give the same figures as those of ``f6bcb6c``, and the timing
figures were read again from the hand-off views alone by ``make handoff`` in
fresh timing sessions. Timing is at the slow corner (1.08 V, 125 C) with 5%
OCV and the 6% aging derate for setup, and at the fast corner (1.32 V,
-40 C) for hold.

``acq_slice`` is signed off at both grades. ``polecat_acq`` is not: its
sign-off runs at both grades end SIGNOFF OPEN, with every check passed but
two of shift mode, where ``scan_en`` and ``test_mode`` are timed from their
pins with a 10 ns budget against each clock. ``constrained`` counts the paths
cut between one clock's budget and the other clock's registers as crossings
without a bound, and ``exceptions`` finds no path for the two false paths
that cut them, which the timer applies. Both stand open in
``signoff/pending`` as faults of the sign-off command; each register is timed
against its own clock's budget, with positive setup and hold. Every net of both levels meets
the kit's antenna rules as sign-off counts them, with the antenna figures of
the slice's pins added to the top's wire on each pin.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 48

   * - Level
     - Check
     - Standard
     - Fast
     - Worst path at the fast grade
   * - ``acq_slice``
     - setup
     - +0.530 ns
     - +0.236 ns
     - ``rst_n`` to ``u_packer.write_data[109]/RESET_B`` (recovery), func
       and capture
   * - ``acq_slice``
     - hold
     - +0.135 ns
     - +0.135 ns
     - ``u_packer.write_addr[7]`` to the ring memory's ``A_ADDR[7]``, func
       and capture
   * - ``polecat_acq``
     - setup
     - +0.921 ns
     - +0.185 ns
     - slice 0's ``rdo_data[6]`` to ``u_readout.u_reorder.buffer[6]/D``,
       func and capture
   * - ``polecat_acq``
     - hold
     - +0.111 ns
     - +0.111 ns
     - ``u_reset_dist.stage1[3]`` to ``u_reset_dist.stage2[3]/D``, every mode

The top is timed with the slice's Liberty views. Paths inside a slice are in
the slice's figures. The flat check of both levels together met setup by
+0.203 ns at the fast grade and +0.939 ns at the standard grade, and hold by
+0.111 ns, and its worst figures agreed with the views within 17 ps, and
within 25 ps on every path across a slice boundary (``make flat-timing``,
run on the top's own extraction).
At the standard grade the standard-grade SDC gives 0.736 ns more period to
every ``clk_sample`` path, and the port budgets outside the block are the
same in ns at both grades.

Transitions
===========

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 17 17

   * - Level
     - Net kind
     - Worst net (at the pin)
     - Value
     - Limit
   * - ``acq_slice``
     - data
     - ``net5435`` (``rebuffer2884/A``)
     - 0.669 ns
     - 0.8 ns
   * - ``acq_slice``
     - clock
     - ``clknet_1_0_0_clk_sample`` (``clkbuf_3_5__f_clk_sample/A``)
     - 0.183 ns
     - 0.4 ns
   * - ``polecat_acq``
     - data
     - ``net3846`` (``rebuffer3847/A``)
     - 0.685 ns
     - 0.8 ns
   * - ``polecat_acq``
     - clock
     - ``clknet_4_0_0_clk_sample`` (``clkbuf_5_0_0_clk_sample/A``)
     - 0.358 ns
     - 0.4 ns

Transitions are those of the slow corner, the worst, and are the same at
both grades.

Clock trunks
============

Every clock net that feeds a buffer, an inverter, a clock gate or a slice
clock pin is a trunk, and so is each clock gate's output net, which drives
one tree cell of the gate's own subtree. A trunk must lie on Metal4 or above
at twice the minimum width and spacing. Wire below Metal4 is allowed only as pin access, within
1.54 um of a pin and in pieces of at most 4.77 um, and every such piece was
(``make check-trunks``).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 15 15 15 15

   * - Level
     - Trunks
     - Items
     - Metal2 (um)
     - Metal3 (um)
     - Metal4 (um)
     - Metal5 (um)
   * - ``acq_slice``
     - 65
     - 205 passed
     - 171.22
     - 239.22
     - 9,624.42
     - 7,008.60
   * - ``polecat_acq``
     - 394
     - 1,259 passed
     - 931.62
     - 1,030.59
     - 41,997.02
     - 67,041.04

Sample-clock skew across the hierarchy is 0.485 ns at the slow corner and
0.255 ns at the fast corner (limit 0.7 ns). The tree does not depend on the
grade.

Power, outline and pins
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 20

   * - Level
     - Power, standard
     - Power, fast
     - Static IR drop, standard and fast
   * - ``acq_slice``
     - 18.4 mW (goal 22.6 mW; release 2.0: 25.2 mW)
     - 20.6 mW (goal 25.4 mW; release 2.0: 28.2 mW)
     - 0.09% and 0.10%
   * - ``polecat_acq``
     - 119.1 mW (goal 139.2 mW; release 2.0: 154.7 mW)
     - 133.5 mW (goal 156.3 mW; release 2.0: 173.7 mW)
     - 0.18% and 0.20%

Power is that of the one-channel workload, and the top's includes its four
slices. It depends on the sequencer's state: in the workload's first
acquisition the block draws 210 and 237 mW while a segment records, 117
and 132 mW in READOUT and 55 and 62 mW idle, at the standard and the fast
grade (*polecat-acq integration*, section *Power*). The drop is that of each level's own grid with ideal supplies on its
pins. Your grid's drop up to the block's TopMetal2 pins comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Outline
     - Pin sides
   * - ``acq_slice``
     - 714.72 x 926.10 um
     - south: ``smp_*``, ``clk_sample`` (Metal4, centre); north, over the
       east column at 0.48 um, Metal2 and Metal4 in turn: every other port.
       Supplies on TopMetal1 straps.
   * - ``polecat_acq``
     - 3,059.04 x 1,530.90 um
     - south: ``adc*`` in lane order, ``clk_sample`` (Metal4) and
       ``rst_sample_n`` at the centre; north: ``trig_*``, ``rd_*``; west:
       ``reg_*``, ``clk_reg`` (Metal5), ``rst_reg_n``; east: ``scan_*``,
       ``test_mode``. Supplies on TopMetal2 straps.

The die and every signal pin of the top stand where release 1.1 put them, in
place and layer. The floorplan check and the hand-off compare them with a
list written from release 1.1's database (``flow/polecat_acq_pins.txt``), and
the top's LEF matched it in its outline and all 815 signal pins. The part
therefore drops into the chip's floorplan where releases 1.1, 1.2 and 2.0
stood.

Each slice carries 264 spare cells in 44 groups and the top 834 in 139
groups, inverters, buffers, NAND, NOR, multiplexer and flop cells with their
inputs tied low, for metal-only changes. All of them are free.
*polecat-acq integration* gives their names and places.

Building the views
==================

Run ``make signoff`` and then ``make handoff`` from a checkout with ``build/``
linked to a folder of your own. The views are then in
``build/handoff/polecat_acq/`` and ``build/handoff/acq_slice/``. GDS, LEF,
Liberty of each corner, netlists and SPEF serve both grades. The standalone
SDC comes once for each mode and grade, ``<name>_<mode>.sdc`` with
``<name>`` being ``polecat_acq`` or ``acq_slice`` for the standard grade and
``polecat_acq_175`` or ``acq_slice_175`` for the fast grade. Each folder
lists its files with their checksums in ``manifest.txt``. *polecat-acq
integration* says what each view holds and how the long-life grade is
applied.
