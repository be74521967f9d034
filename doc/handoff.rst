=====================
polecat-acq hand-off
=====================

You receive two hardened levels: ``polecat_acq``, the block that you place on
the chip, with its four ``acq_slice`` instances inside, and ``acq_slice``
alone, for its own timing and layout views. This is release 1.2: the top of
release 1.1 with a change in its Metal1 to Metal3 and Via1 and Via2 alone
(STATUS[5] ``gap``, ID version 0x02, STATUS[16] in step with the snapshot
copy), and the slice as released. Every figure below comes from
``make signoff`` run from a clean checkout of commit ``2c6b331``
(``runs/eco_1_2.rst``), and the timing figures were read again from the
hand-off views alone by ``make handoff`` in a fresh timing session. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and the 6% aging derate for
setup, and at the fast corner (1.32 V, -40 C) for hold.

Changed masks
=============

Only Metal1, Via1, Metal2, Via2 and Metal3 of ``polecat_acq`` differ from
release 1.1. Via3 to TopMetal2 are equal to the release's on the GDS, shape
for shape, and the cells, their places and sizes, the pins and the outline
are unchanged (sign-off's frozen check against the release database: cells
added, removed, moved and resized 0, 94 nets with new wiring). The slice's
layout, LEF and Liberty are those of release 1.1. The top's LEF equals
release 1.1's apart from the order of the supply pins, and its Liberty has
the same pins and arcs, with the setup of the register port's inputs up to
0.67 ns longer at the slow corner against the 20 ns register clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells used by release 1.2
     - Spare cells left
   * - ``acq_slice``
     - none
     - 264 in each slice
   * - ``polecat_acq``
     - 37: 4 flops, 8 multiplexers, 2 NAND, 2 NOR, 2 inverters, 19 buffers
     - 797

The four new flops are on no scan chain.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Level
     - Check
     - Worst slack
     - Mode, corner and endpoint
   * - ``acq_slice``
     - setup
     - +0.251 ns
     - func and capture, slow, ``u_decimator.early[37]/D`` from
       ``samples[75]``
   * - ``acq_slice``
     - hold
     - +0.056 ns
     - func and capture, fast, ``u_memory.g_sram[0].u_sram.u_macro/A_DIN[6]``
       from ``u_packer.write_data[6]``
   * - ``polecat_acq``
     - setup
     - +0.434 ns
     - func and capture, slow, ``u_combiner.stage7_hits[50]/D`` from
       ``u_combiner.unit_select[0]``
   * - ``polecat_acq``
     - hold
     - +0.114 ns
     - every mode, fast, ``u_reset_dist.stage2[2]/D``

The top is timed with the slice's Liberty views. Paths inside a slice are in
the slice's figures, and the flat check of both levels together met setup by
+0.251 ns and hold by +0.056 ns, both inside a slice, and agreed with the
views within 4 ps on every path across a slice boundary
(``make flat-timing``).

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
     - ``net3052`` (``load_slew4067/A``)
     - 0.682 ns
     - 0.8 ns
   * - ``acq_slice``
     - clock
     - ``clknet_5_16__f_clk_sample`` (``clkbuf_leaf_112_clk_sample/A``)
     - 0.280 ns
     - 0.4 ns
   * - ``polecat_acq``
     - data
     - ``net1471`` (``_38955_/A1``)
     - 0.679 ns
     - 0.8 ns
   * - ``polecat_acq``
     - clock
     - ``clknet_0_clk_sample`` (``clkbuf_2_1__f_clk_sample/A``)
     - 0.299 ns
     - 0.4 ns

Clock trunks
============

Every clock net that feeds a buffer, an inverter, a clock gate or a slice
clock pin is a trunk, and it must lie on Metal4 or above at twice the minimum
width and spacing. Wire below Metal4 is allowed only as pin access, within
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
     - 58
     - 177 passed
     - 173.59
     - 239.53
     - 8,069.24
     - 6,025.94
   * - ``polecat_acq``
     - 304
     - 915 passed
     - 809.00
     - 1,100.77
     - 30,856.90
     - 47,880.85

Sample-clock skew across the hierarchy is 0.473 ns at the slow corner and
0.204 ns at the fast corner (limit 0.7 ns).

Power, outline and pins
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Level
     - Static IR drop
     - Outline
     - Pin sides
   * - ``acq_slice``
     - 0.12% (1.39 mV), worst rail
     - 714.72 x 926.10 um
     - south: ``smp_*``, ``clk_sample`` (Metal4, centre); north, over the
       east column at 0.48 um, Metal2 and Metal4 in turn: every other port.
       Supplies on TopMetal1 straps.
   * - ``polecat_acq``
     - 0.19% (2.28 mV), worst rail
     - 3,059.04 x 1,530.90 um
     - south: ``adc*`` in lane order, ``clk_sample`` (Metal4) and
       ``rst_sample_n`` at the centre; north: ``trig_*``, ``rd_*``; west:
       ``reg_*``, ``clk_reg`` (Metal5), ``rst_reg_n``; east: ``scan_*``,
       ``test_mode``. Supplies on TopMetal2 straps.

The drop is that of each level's own grid with ideal supplies on its pins.
Your grid's drop up to the block's TopMetal2 pins comes on top of it.

Each slice carries 264 spare cells in 44 groups and the top 834 in 139
groups, inverters, buffers, NAND, NOR, multiplexer and flop cells with their
inputs tied low, for metal-only changes, of which release 1.2 uses 37 at the
top. *polecat-acq integration* gives their names and places.

Building the views
==================

Run ``make signoff`` and then ``make handoff`` from a checkout with ``build/``
linked to a folder of your own. The views of release 1.2's top are then in
``build/handoff/polecat_acq_eco/`` (its files keep the cell name
``polecat_acq``), the slice's in ``build/handoff/acq_slice/``, and release
1.1's top, for comparison, in ``build/handoff/polecat_acq/``. Each folder
lists its files with their checksums in ``manifest.txt``. *polecat-acq
integration* says what each view holds and how the grade is applied.
