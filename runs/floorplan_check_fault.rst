Floorplan check on a damaged layout
===================================

The floorplan check (``scripts/check_floorplan.tcl``) was run on a copy of a
placed slice DEF with two faults put in by hand, to see that it fails:

* the lower memory of the upper pair turned from ``FS`` (MX) to ``N`` (R0),
  so that the pair no longer faces its pin channel;
* the pin ``cfg_valid`` moved from the north edge to the south edge.

The placed slice came from the development stand-in RTL, which has the
contract's ports, four ring memories and about 42,000 cells. Its own check
passed with 34 items.

Result
------

The check exited with code 1 and named both faults::

   check_floorplan: FAIL  north pins side (362 ports on the top edge from 422.5 to 894.7 um, misplaced: cfg_valid)
   check_floorplan: FAIL  memory pairs face each other at the west edge (R0/R0 channel 43.8, R0/MX channel 43.8)
   32 passed, 2 failed

Notes
-----

The first version of the scan trace stopped after eight buffers or inverters
between one flop's ``Q`` and the next ``SCD``. On the same stand-in layout it
reported chain 0 as broken after 583 flops. Timing repair had moved that
``SCD`` load eight cells deep into the fan-out tree of a configuration
register (two buffers and six inverters, an even number, so the chain keeps
its polarity). The trace now follows up to 40 such cells, and all four chains
pass with 1,572 or 1,573 flops each.

Check of the west column floorplan
----------------------------------

The check was brought to the floorplan of the record "Slice outline at 62 %
utilization": placed utilization within 3 points of 62 %, the memory pairs
at the west edge clear of the north and south edges, the east column free of
macros and at least as wide as the north pins, the pin rows at 0.96 um on
Metal2 and Metal4 in turn, and at the top the south band, the channels, the
2:1 die within 7 mm2 and the register block by the register port. A copy of
the placed slice DEF was damaged in two places:

* the pin ``cfg_addr[0]`` moved from Metal4 to Metal3;
* the lower memory of the lower pair moved from the west edge into the east
  column.

The check exited with code 1 and named both faults::

   check_floorplan: FAIL  keep-outs and macro halos free of cells (5 keep-outs, 1959 cells inside)
   check_floorplan: FAIL  north pins pitch and layers (362 ports at 0.96 um on Metal2 and Metal4 in turn, off the row: {cfg_addr[0]})
   check_floorplan: FAIL  memory pairs face each other at the west edge (R0/MX channel 43.8, R0/MX channel 43.8)
   check_floorplan: FAIL  east column free of macros (1 macros east of 422.5 um)
   34 passed, 4 failed

The undamaged DEF passed all 38 items.
