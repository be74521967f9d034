Slice outline at 62 % utilization
=================================

The first placement grew the slice to 773.76 by 1,338.12 um, at 37 %
utilization, because the memory column had to stay in the upper half and
the north pins took two tracks each beside it. The slice now has its memory
column along the whole west edge and its pins at about 1 um each, and the
outline is sized by formula from the synthesized netlist, so that the placed
utilization comes out at 62 %. The top follows from the slice as a 2:1 die.
Both levels were built with ``TRIGGER_UNITS = 4``.

Slice floorplan
---------------

* The four ring memories stand in one column at the west edge of the core,
  as two pairs. In each pair the upper memory is R0 and the lower one MX, so
  that their pins face each other across a 40 um channel (43.8 um after
  snapping to rows). The column is centred in height, 94.5 um clear of the
  south edge and 108.0 um of the north edge (``SRAM_EDGE_CLEARANCE`` asks
  for 60 um).
* The east column, 367.6 um wide, holds no macro over the whole height.
* The 129 ``smp_*`` pins are on the south edge and the other 362 pins on the
  north edge, both centred over the east column at 0.96 um per pin. The pins
  take Metal2 and Metal4 in turn, the two lower vertical layers of the
  platform, so that pins on one layer are four tracks apart. ``clk_sample``
  stays at the middle of the south edge.

Outline formula
---------------

The floorplan prints each term of the outline in
``build/acq_slice/logs/2_floorplan.log``:

=====================================================  =================
Term                                                   Value
=====================================================  =================
Synthesized cell area                                  145,074 um2
Scan swap, 1,387 flops at 14.5 um2 each                20,133 um2
Repair and tie cells, 11 % of the cell area            15,958 um2
Ring memories                                          197,954 um2
Placed area (sum of the above)                         379,119 um2
Core area, placed area over 62 %                       611,482 um2
East column, 362 pins at 0.96 um and 10 um each end    367.52 um
Core width, memory column 418.64 um and east column    786.16 um
Core height, core area over core width                 777.81 um
Outline, rounded to sites and rows                     793.92 x 786.24 um
=====================================================  =================

The repair allowance (``REPAIR_ALLOWANCE``) is what the first placement
added beyond the scan swap: 181,279 um2 of placed cells, less the 145,074 um2
synthesized and 20,133 um2 of the swap, leaves 16,072 um2 (11.1 %). The
width is the least that keeps the east column as wide as the north pin span.
The height follows from the area. The floorplan raises it, with a warning,
only where the memory column and its clearances would not fit.

Top outline
-----------

The width lines up four slices with three channels of at most 40 um
(39.84 um on the site grid) and 40.32 um at each side: 3,375.84 um. The
height is half of that, 1,689.66 um on the row grid, so the die is
5.70 mm2. The slices stand on a south band of 94.5 um of core, and the
north band takes the remaining 801.4 um. The two segment-table memories sit
at the north edge, R0 so that their pins face south, each over the memory
column of slice 1 or 2 and west of that slice's north pins. The trigger and
readout pins lie between the two memories.

The register block is fenced over the memory column of slice 0, from the
top of the slices to the top of the core (3.8 to 459.0 um by 886.5 to
1,685.9 um), beside the register port on the west edge. The fence holds the
1,043 named cells of ``u_config.u_reg_block``. Its gates have no
hierarchical names and follow their registers. Without the fence, the block
was placed with the combiner near the middle of the north band.

Results
-------

==============================  ======================  ======================
Figure                          First placement         This run
==============================  ======================  ======================
Slice outline (um)              773.76 x 1,338.12       793.92 x 786.24
Slice placed utilization        37.2 %                  62.0 %
Slice cells placed              11,648                  11,610
Slice WNS / TNS (ns)            -0.108 / -2.047         -0.102 / -2.125
Top die (um)                    3,372 x 1,685.88        3,375.84 x 1,689.66
Top die area                    5.68 mm2                5.70 mm2
Top cells placed                35,546                  32,075
Top worst slack / TNS (ns)      -1.805 / -1,029.5       +0.227 / 0
==============================  ======================  ======================

Timing is at the slow corner with ideal clocks after placement. The top's
gain has several causes: the crossing names and the scan order (see their
records), and the two-cycle segment-table read with its multicycle
constraint, which came with the RTL. The top RTL was the committed one with
a one-line change in the working copy of ``rtl/top/trig_combiner.sv``. The
floorplan check passed 38 items at the slice and 47 at the top.

The slice fails at 43 ends, all memory read data into
``u_memory.rdo_data``. The memory's clock to output is 5.89 ns derated with
0.10 pF on the pin and the flop needs 0.40 ns of setup, which leaves
-0.102 ns with no wire at all. This read needs a second cycle in the RTL, as
the segment table has.

Notes
-----

* A pin channel density of 85 % instead of 60 % gave the same slice timing
  (-0.109 / -1.936 against -0.108 / -2.160 ns), so the channels stay at 60 %.
* Repair puts buffers on the memory read nets inside the memories' outline,
  and legalization then moves them out, by up to 305 um in the slice. They
  lie on the read path above, which fails by the memory's own delay.
* Hold is shown before any repair, with ideal clocks. The worst ends are the
  memories' data inputs (-0.40 ns in the slice).
