Scan shift simulation
=====================

Every scan chain of both levels is shifted in simulation from the netlists
with the chains stitched. The placed netlists ``build/<level>/3_place.v``
are written from the placed databases by ``flow/netlist.tcl``. The top is
simulated with its own netlist and the slice's netlist for each of its four
slices, so chains 0 to 15 run through the slices and chains 16 to 19
through the top's own flops. The kit's cell and memory models are used
without timing, and every flop starts unknown.

The testbenches hold shift mode: ``scan_en`` = 1, ``test_mode`` = 1, the
resets released and every other input low. Both clocks run at 40 ns, in
phase. A random pattern is shifted into every ``scan_in``, one bit a clock,
for the longest chain's length plus 256 clocks. A chain passes when its
``scan_out`` stays unknown for exactly its length in clock edges and then
gives the first 256 bits in order. A failing chain is reported with the
number of edges after which the pattern came out, if it came out at all.

The expected lengths are those that the scan stage reported
(``build/<level>/logs/3_scan.log``). The count of scan flops in each netlist
must equal the sum of its level's chain lengths, so that a netlist and a log
of different runs are not paired.

You run the check with ``make scan-sim``, which writes the placed netlists
first. ``make scan-sim SCAN_NETLIST=6_final`` takes the routed netlists, and
``bash tools/scan_sim.sh SLICE_NETLIST TOP_NETLIST`` takes any pair. It prints
each result as it goes and ends with a line such as ``27 passed, 0 failed``.

Result
------

=============  ========================  ==========================  ========
Level          Chains                    Length (flops)              Result
=============  ========================  ==========================  ========
acq_slice      0 to 3                    376 each                    pass
polecat_acq    0 to 15 (in the slices)   376 each                    pass
polecat_acq    16, 17, 18 (clk_sample)   1,275, 1,275, 1,276         pass
polecat_acq    19 (clk_reg)              1,204                       pass
=============  ========================  ==========================  ========

With the placed netlists the check ended with ``27 passed, 0 failed``: 24
chains and 3 flop counts (1,504 scan flops in the slice, 5,030 at the top).
The slice took under a second and the top about 2 s for 1,532 clocks. The
routed netlists (``build/<level>/6_final.v``) passed in the same way, with
the same 27 results.

Failing cases
-------------

Two damaged copies of the placed netlists under ``build/scan_sim/broken``
were run, each with the other level's netlist intact:

===================================  ==========================================  ====================
Damage                               Result                                      Count
===================================  ==========================================  ====================
slice, ``SCD`` of                    chain 3 fails in the slice and chains 3,    22 passed, 5 failed
``g_unit[2].u_unit.first_pos[1]``    7, 11 and 15 at the top, with 39 bits
tied low                             known before the chain length and the
                                     pattern never out
top, ``SCD`` of                      chain 16 fails, with 1,140 bits known       26 passed, 1 failed
``u_sequencer.ctl_arm[0]``           before the chain length and the pattern
tied high                            never out
===================================  ==========================================  ====================

A run with chain lengths one flop off (375 and 377 for chains 0 and 1 of
the slice) failed both chains and reported that the pattern came out after
376 edges.
