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
