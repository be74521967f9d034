Memory pin channels emptied by legalization
===========================================

The first global route of the slice stopped on overflow (GRT-0116). The
router found 19 % of the die over what detailed routing can fill, up to
209 % of it, and 584 nets that had to leave the area north of the memory
column across its east edge, where it counted 374 tracks. The slice was
built from the committed RTL of the same hour, with ``TRIGGER_UNITS = 5``.

Cause
-----

The placed slice had no cell in either memory pin channel. The floorplan
gives each channel a partial placement blockage (``SRAM_CHANNEL_DENSITY``,
60 %), which global placement takes as a density limit. The detailed placer
takes it for a hard blockage and moves every cell out of it. The placement
was repeated step by step on the same scan netlist, counting the cells west
of the east column:

=========================  ==============  ==============  ===========  ===========
Step                       Upper channel   Lower channel   North area   South area
=========================  ==============  ==============  ===========  ===========
Rough placement (scan)     128             173             442          22
Global placement           227             272             622          22
Repair                     433             481             614          22
Legalization               0               0               885          339
=========================  ==============  ==============  ===========  ===========

The north and south areas lie above and below the memory column. The memory
column blocks Metal1 to Metal4, so the only way out of these areas and of
the channels is east. The write and read data registers and the tie cells
of the memories' test pins went from the channels into these dead ends and
into the east column, and each of their nets then had to come back into a
channel through its east end, 44 um high.

Fix
---

Placement now drops the partial blockages after global placement and
repair, just before legalization (``flow/place.tcl``), so that they steer
global placement and nothing else. The floorplan check counts only hard
blockages as keep-outs and passed 38 items as before.

Results
-------

Both placements were made from the same scan netlist, and both global
routes used the layer adjustments of the routing stage (0.65 on Metal2, 0.5
on Metal3, 0.15 above) and ``-allow_congestion``, so that the first one ran
to its end:

=====================================  ====================  ====================
Figure                                 Blockages kept        Blockages dropped
=====================================  ====================  ====================
Cells in the two channels              0 and 0               460 and 502
Die area over what detailed            15 %, up to 213 %     none
routing can fill
Gcell edges short of free tracks       1,449                 none
Gcell edges over the adjusted          not reported          257, by 488 tracks
capacity
Global route time                      3.2 s                 0.6 s
=====================================  ====================  ====================

With the blockages dropped, the slice routed in detail to no violation (see
the record "Both levels routed").
