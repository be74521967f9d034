The release 1.1 outline
=======================

Release 1.0 was 3,498.72 x 1,750.14 um, because its square slice was as wide
as the memory column and an east column sized by 394 north pins at 0.96 um.
The 2:1 die around four such slices left a north band of 845 um that was 20%
full. Release 1.1 keeps the function, the limits and the slice's area, and
makes the slice narrower and taller. The outline was judged at placement and
global route before any routing, from the terms that the floorplan prints,
the nets across each cut line against the router's capacity there, the
congestion report of the global router and the layout pictures.

Every figure of release 1.1 below is from the build of commit ``96906a6``
(``make gds THREADS=8``), and every figure of release 1.0 from the build of
commit ``d4c1124`` that ``make signoff`` made. Cut-line counts and band
utilizations come from ``make level-cut-lines`` on each level's placed
database, after repair and legalization.

The slice
---------

The north pins now take Metal2 and Metal4 in turn at 0.48 um, 189 um for all
394 of them, and the memory column stands at the north clearance, so that
the read data has the shortest way to the ``rdo_*`` pins. The east column is
the widest of three terms, which the floorplan prints::

   outline: north pins need 209.12 um (394 at 0.48 um = 189.12 um, 10 um at each end)
   outline: 565 nets pass the memory column, at 2.500 tracks per um (Metal2 0.729, Metal4 1.771) filled to 100%, need 226.00 um
   outline: the top's north band of 500 um needs an east column of 288.40 um (die 3059.04 x 1530.90 um, band 501.02 um)
   outline: core width = memory column 418.64 um + east column 288.40 um = 707.04 um
   outline: core height = 647627 / 707.04 = 915.97 um, memory column 566.46 um with 60 um at each end
   outline: 714.72 x 926.10 um

The 565 nets are the count across the busiest memory at the first global
placement of the new shape, which was run with the release 1.0 count of 722.
The third term sets the width. A slice only as wide as its own routing needs
(652 um) would be 1,012 um tall and leave the top a band of about 290 um, and
the die would then be set by the band at 5.2 mm2.

============================  ===================  ===================
Slice                         release 1.0          release 1.1
============================  ===================  ===================
outline                       824.64 x 801.36 um   714.72 x 926.10 um
east column                   398.2 um             288.4 um
memory column from the north  centred              62.7 um
north pins                    0.96 um, 394         0.48 um, 394
nets across memory 0 to 3     557, 509, 680, 722   501, 451, 422, 515
capacity at each memory       996 tracks           721 tracks
busiest memory                72%                  71%
worst setup, placement        +0.642 ns            +0.634 ns
worst setup, global route     +0.315 ns            +0.217 ns
worst setup, ECO stage        +0.286 ns            +0.161 ns
============================  ===================  ===================

The global route of the new slice found 377 gcell edges over the adjusted
capacity by 1,081 tracks, and 16 of them with more wires than free tracks,
all at the north edge of the lowest memory (about x = 360 to 400 um,
y = 389 to 403 um). Those are Metal5 wires of the packer's write data on their
way into the lower pin channel, over the memory's macro grid. The router's
own repair passes cleared them before detailed routing (then 51 edges over
the adjusted capacity, all with free tracks), and detailed routing ended with
no violation. Release 1.0 had 147 edges over the adjusted capacity and none
short of free tracks. The worst setup path after the ECO stage runs from the
input register ``samples[80]`` through the decimator's adder into
``u_decimator.early[47]``, 22 cells deep, with weak drivers on long wires of
the taller slice.

The top
-------

The north band is the largest of four terms::

   outline: band for area = (591379 / 65% + memories 106657 um2) / core 3051.48 um = 333.1 um
   outline: band for the channel cut = 1403 nets / 3.214 tracks per um (Metal3 1.190, Metal5 2.024) = 436.5 um
   outline: band for the memory cut = 1176 nets / 3.214 tracks per um (Metal3 1.190, Metal5 2.024) + memory 126.78 um = 492.7 um
   outline: band for the register cut = 355 nets / 3.214 tracks per um (Metal3 1.190, Metal5 2.024) = 110.5 um

The crossing counts are those of the first global placement with the
combiner's per-lane selection (commit ``5dde708``). The slice outline makes
room for a band of 500 um, 7 um over the memory cut's term, for the clock
tree and the hold buffers that come after placement. The die is 3,059.04 x
1,530.90 um (4.683 mm2), with a north band of 502.7 um.

The register block's fence was tried three ways, each through placement:

=================================================  ==========================
Fence                                              nets across x = 459 um
=================================================  ==========================
registers of ``u_reg_block`` only (release 1.0)    2,113 of 2,874 tracks
registers of ``u_reg_block`` and ``u_cfg_sample``  3,272 of 1,703 tracks
no fence                                           373 of 1,703 tracks
=================================================  ==========================

With the sample-side copies inside the fence, every configuration bit that
the combiner, the sequencer and the readout read crossed the fence's edge,
so the fence is dropped. The floorplan check's item that held the register
block's registers west of slice 0's pins goes with it.

========================================  ===================  ===================
Top, after placement                      release 1.0          release 1.1
========================================  ===================  ===================
die                                       3,498.72 x 1,750.14  3,059.04 x 1,530.90
die area                                  6.123 mm2            4.683 mm2
north band                                846.7 um             502.7 um
north band utilization                    20.0%                40.7%
south band utilization                    29.8%                33.9%
cut slices 0-1                            901 of 2,881         1,137 of 1,711
cut slices 1-2                            1,091 of 2,881       1,413 of 1,711
cut slices 2-3                            398 of 2,881         1,136 of 1,711
cut through memory 0 (over slice 1)       1,078 of 2,455       1,028 of 1,244
cut through memory 1 (over slice 2)       705 of 2,455         1,170 of 1,286
cut at the register block's edge          2,113 of 2,874       373 of 1,703
global route, edges over adjusted         596 (841 tracks)     5,657 (7,249)
global route, edges short of free tracks  0                    0
worst setup, placement                    +0.130 ns            +0.496 ns
worst setup, global route                 +0.106 ns            +0.315 ns
worst setup, ECO stage                    +0.034 ns            +0.378 ns
========================================  ===================  ===================

The capacities count TopMetal2's free tracks too, which the outline's terms
leave out. The busiest cut is the one through the segment memory over slice
2, at 91% of the router's capacity, as the outline's terms foresaw. The
global router's congestion report puts the edges over the adjusted capacity
in the combiner, around x = 1,590 to 1,610 um between y = 1,030 and 1,370 um,
horizontal and at most 7 wires over the adjusted 20 or 21. All have free
tracks, the router's repair passes brought them down to 7 edges before
detailed routing, and detailed routing ended with no violation. The
combiner's lane registers stand between x = 1,177 and 2,009 um, across
slices 1 and 2, because a lane takes a different slice in each channel mode.

A placement density of 0.55 at the top, in place of 0.70, spread the
combiner and halved the edges over the adjusted capacity (3,262 edges, 3,736
tracks), but the top's setup after the ECO stage fell to +0.267 ns. Both
route clean, so the release keeps 0.70.

The layout pictures (``doc/images``) show the slice's memory column in the
upper half with the trigger units below and beside it, the top's north band
filled between x = 400 and 2,450 um and nearly empty east of that, and no
cell in the channels between slices.

What was not checked here
-------------------------

The outline was judged on the flow's own timing. The sign-off figures of this
outline are in the record of the release 1.1 sign-off.
