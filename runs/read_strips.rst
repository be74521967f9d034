Read registers held by the memory pins
======================================

The worst placed paths of both levels run from a memory's ``A_DOUT`` to the
register that takes it (``u_memory.rdo_data`` in the slice,
``u_seg_table.read_entry`` and ``read_timestamp`` at the top). At the top the
path crossed three buffers after the memory, so the registers stood far from
the pins. The floorplan was given an inclusive region along the pin edge of
each memory, found by query, holding the registers that each ``A_DOUT`` bit
reaches through buffers and inverters.

What happened
-------------

Kept through legalization, the regions failed: the detailed placer keeps
every cell that is not a member out of a region, and the repair buffers and
tie buffers by the memory pins could not be placed (DPL-0036, 286 and then
732 cells). With three rows per region in the slice's pin channel the scan
stage stopped earlier, because the rows under the channel's density limit
held less than the 32 scan flops (GPL-0301, 107.5 %).

Dropped before legalization, so that they only steered global placement, the
regions made timing worse at both levels:

============  =================  =================
Level         Without regions    With regions
============  =================  =================
acq_slice     -0.110 / -2.058    -0.361 / -5.177
polecat_acq   -1.053 / -684.2    -3.184 / -696.5
============  =================  =================

Figures are WNS / TNS in ns at the slow corner after placement, on the same
netlists. The slice's read registers also drive its north output ports, so
the timing-driven placer's own balance between the memory and the ports was
better than a strip at the pins. The regions were taken out of the flow.

The read path stays an RTL and clock tree matter: the memory's clock to
output is 5.71 ns derated, which leaves about 0.15 ns for the wire with the
0.39 ns setup time of the scan flop (see the first placement record).
