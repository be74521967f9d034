=====================
polecat-acq hand-off
=====================

You receive two hardened levels: ``polecat_acq``, the block that you place on
the chip, with its four ``acq_slice`` instances inside, and ``acq_slice``
alone, for its own timing and layout views. Every figure below comes from
``make signoff`` run from a clean checkout of commit ``d4c1124``
(``runs/signoff_final.rst``), and the timing figures were read again from the
hand-off views alone by ``make handoff`` in a fresh timing session
(``runs/handoff_views.rst``). Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV and the 6% aging derate for setup, and at the fast corner
(1.32 V, -40 C) for hold.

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
     - +0.369 ns
     - func and capture, slow, ``g_unit[3].u_unit.known[15]/D`` from
       ``u_config.unit_config[194]``
   * - ``acq_slice``
     - hold
     - +0.098 ns
     - every mode, fast, ``u_config.write_data[2]/D`` from the port
       ``cfg_data[2]``
   * - ``polecat_acq``
     - setup
     - +0.066 ns
     - func and capture, slow, ``u_combiner.stage7_hits[41]/D`` from
       ``u_combiner.source_held[9]``
   * - ``polecat_acq``
     - hold
     - +0.116 ns
     - every mode, fast, ``u_reset_dist.stage2[3]/D``

The top is timed with the slice's Liberty views. Paths inside a slice are in
the slice's figures, and the flat check of both levels together met setup by
+0.066 ns and hold by +0.116 ns (``make flat-timing``).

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
     - ``u_packer.write_data[78]`` (``_15694_/A``)
     - 0.598 ns
     - 0.8 ns
   * - ``acq_slice``
     - clock
     - ``clknet_5_21__f_clk_sample`` (``clkbuf_leaf_141_clk_sample/A``)
     - 0.270 ns
     - 0.4 ns
   * - ``polecat_acq``
     - data
     - ``net11293`` (``_29452_/B1``)
     - 0.659 ns
     - 0.8 ns
   * - ``polecat_acq``
     - clock
     - ``clknet_leaf_1_clk_sample`` (``u_config.u_cfg_sample.u_copy_gate.u_cell/CLK``)
     - 0.296 ns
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
     - 56
     - 171 passed
     - 164.61
     - 181.32
     - 7,463.97
     - 6,054.68
   * - ``polecat_acq``
     - 356
     - 1,071 passed
     - 845.78
     - 925.36
     - 50,186.07
     - 38,230.32

Sample-clock skew across the hierarchy is 0.471 ns at the slow corner
(limit 0.7 ns), and the mean clock arrival at the registers is 0.934 ns in
the slice and 1.566 ns at the top.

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
     - 0.13% (1.56 mV), worst rail
     - 824.64 x 801.36 um
     - south: ``smp_*``, ``clk_sample`` (Metal4, centre); north, over the
       east column: every other port. Supplies on TopMetal1 straps.
   * - ``polecat_acq``
     - 0.20% (2.36 mV), worst rail
     - 3,498.72 x 1,750.14 um
     - south: ``adc*`` in lane order, ``clk_sample`` (Metal4) and
       ``rst_sample_n`` at the centre; north: ``trig_*``, ``rd_*``; west:
       ``reg_*``, ``clk_reg`` (Metal5), ``rst_reg_n``; east: ``scan_*``,
       ``test_mode``. Supplies on TopMetal2 straps.

The drop is that of each level's own grid with ideal supplies on its pins.
Your grid's drop up to the block's TopMetal2 pins comes on top of it.

Building the views
==================

Run ``make signoff`` and then ``make handoff`` from a checkout with ``build/``
linked to a folder of your own. The views of each level are then in
``build/handoff/<level>/``, listed with their checksums in ``manifest.txt``.
*polecat-acq integration* says what each view holds and how the grade is
applied.
