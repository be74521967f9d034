Both levels routed
==================

Both levels were taken from placement through the clock tree, routing, fill
and the layout merge, and the slice's views for the top were written from
its routed database. The RTL was commit ``e4d97cd``, with the two-cycle
ring read and its multicycle constraint, the tightened trigger combiner and
``TRIGGER_UNITS = 5``. Every stage ran with four threads. Timing is
OpenROAD's, on wires extracted with the platform's rules, at the slow
corner for setup and the fast corner for hold, with the grade's derates.

Results
-------

==========================================  ======================  ======================
Figure                                      acq_slice               polecat_acq
==========================================  ======================  ======================
Setup WNS / TNS, slow corner                +0.376 / 0 ns           +0.349 / 0 ns
Hold WNS, fast corner                       +0.141 ns               +0.118 ns
Hold WNS, slow corner                       +0.355 ns               +0.346 ns
Global route overflow                       none                    none
Router violations after detailed routing    0                       0
Antenna violations (``check_antennas``)     0                       0
Cells, without fill                         14,805                  42,187
Cell and macro area, utilization            415,493 um2 (64 %)      3,463,499 um2 (57 %)
Signal wire                                 920,263 um              4,562,580 um
Vias                                        122,735                 356,195
==========================================  ======================  ======================

The overflow is that of the global route before detailed routing, which
stops the stage if any remains. The global router counted 223 gcell edges
of the slice and 3,806 of the top over the adjusted capacity, each with free
tracks left.

Clock trees
-----------

=================================  ====================  ====================  ====================
Figure                             acq_slice             polecat_acq           polecat_acq
                                   ``clk_sample``        ``clk_sample``        ``clk_reg``
=================================  ====================  ====================  ====================
Sinks                              1,508                 4,833                 1,209
Tree buffers                       272                   810                   325
Latency, slow (tree builder)       0.92 to 1.02 ns       0.88 to 1.82 ns       0.98 to 1.01 ns
Registers apart (timer, derated)   266 ps                418 ps                197 ps
Largest slew at a register         135 ps                154 ps                163 ps
=================================  ====================  ====================  ====================

The top's ``clk_sample`` figures include the slices' clock pins, which the
tree reaches early by their insertion delay. Every sink buffer drives at
most eight pins, the cells' fanout limit.

At the top the tree runs along the south band. A root buffer by the
``clk_sample`` pin feeds two branches, west and east, each of which ends
in a buffer under the clock pin of each slice, at the middle of its south
edge:

==========  ==============================================================
Slice       Drivers from the slice's clock pin back to the root (um)
==========  ==============================================================
0           buf_8 (450, 91), buf_4 (771, 91), buf_16 (920, 91), buf_16 (1683, 91)
1           buf_16 (1311, 91), buf_4 (1156, 64), buf_16 (920, 91), buf_16 (1683, 91)
2           buf_8 (2179, 91), buf_8 (2517, 68), buf_4 (2272, 91), buf_16 (1683, 91)
3           buf_16 (3041, 91), buf_8 (2899, 76), buf_4 (2272, 91), buf_16 (1683, 91)
==========  ==============================================================

The tree builder takes each slice's insertion delay from the
``max_clock_tree_path`` arcs of its view (0.84 to 1.09 ns at the slow
corner, 0.36 to 0.50 ns at the fast one, by input slew) and balances the
top's registers against it. At the slow corner the slices' clock pins see
the edge 0.87 to 1.12 ns after it enters the die, and the top's own
registers 1.84 ns on average and 2.28 ns at the latest. Counting each
block's and memory's internal latency, the clock reaches its sinks between
1.56 ns (the timestamp memory of the segment table) and 2.28 ns at the slow
corner, 0.72 ns apart with the early derate on the first and the late
derate on the last, and 0.29 ns apart at the fast corner. The 0.7 ns limit
on sample-clock skew across the hierarchy is therefore met only at the fast
corner by this measure, which is pessimistic by the derates.

The trunk rule of the grade (Metal4 and Metal5 0.40 um wide and 0.42 um
apart, TopMetal1 3.28 um and TopMetal2 4.00 um wide and apart) is on every
clock net above the leaf buffers: 70 nets in the slice and 351 at the top,
the nets into the slices' clock pins included. The router keeps these nets
on Metal4 and above, except where they reach their pins:

=======================================  ====================  ====================
Trunk wire                               acq_slice             polecat_acq
=======================================  ====================  ====================
All                                      14,111 um             84,433 um
Below Metal4                             834 um (5.9 %)        4,241 um (5.0 %)
Longest piece below Metal4               23 um                 40 um
=======================================  ====================  ====================

What was decided
----------------

* The memories' hold time of 0.28 ns at the fast corner left their data
  inputs up to 0.41 ns short after the tree, before the 0.1 ns margin.
  Mended with buffers, this took 1,215 cells in the slice. Hold is now
  mended with the kit's delay cells (``HOLD_CELLS``), which took 204, and
  these stay barred from every other step.
* A first routing of the top met timing on the global routes after repair
  and missed on the extracted wires (setup -0.072 ns, hold -0.016 ns). The
  routing stage now times the extracted wires after detailed routing,
  repairs once more on the routes and routes the changes.
* The partial sign-off run on that routing (antenna, routing, slack,
  electrical, clocks) passed the slice and failed three items at the top,
  which led to three changes. Setup missed by 0.066 ns and hold kept only
  0.037 ns, where OpenROAD had 0.084 and 0.095 ns, because sign-off times
  the slow corner with the maximum and the fast corner with the minimum
  wire RC. Setup repair now keeps 0.15 ns and slew and load repair 15 %
  in hand (``SETUP_MARGIN``, ``SLEW_MARGIN``), and hold keeps 0.1 ns on
  the extracted wires as before. Two nets into slice pins broke the antenna
  rule (ratios 242 and 209, against 200) though ``check_antennas`` of the
  flow found none. The routing stage now puts a diode beside each input pin
  of a slice, 812 in all. Slew reached 1.09 ns on two tie nets that repair
  had buffered across the die, since the timer finds no slew on a constant
  net. The clock tree stage now removes such buffers (406) and gives each
  tied input its own tie cell.
* The first sign-off run of the slice also failed ``port_buffers`` on 152
  ports. The clock tree stage now puts a buffer on every port that switches.
  Setup repair takes some of them out again, so the routing stage puts
  these back before its last repair (18 at the top, none in the slice).

Sign-off cross-check
--------------------

The sign-off command was run on the final DEF of each level with
``--only antenna,routing,slack,electrical,clocks``. It extracts the wires
itself and times every mode at each corner, with the maximum wire RC at the
slow corner and the minimum at the fast one:

===========================  ====================  ====================
Figure                       acq_slice             polecat_acq
===========================  ====================  ====================
Items                        all passed            all passed
Setup slack, sign-off        +0.331 ns             +0.126 ns
Setup WNS, flow              +0.376 ns             +0.349 ns
Hold slack, sign-off         +0.120 ns             +0.103 ns
Hold WNS, flow               +0.141 ns             +0.118 ns
===========================  ====================  ====================

At the top the clocks item was run on the previous build, before the
trigger combiner commit and before the routing stage put back the input
port buffers, where it passed 24 items.

The worst setup path at sign-off runs from the ``scan_in[2]`` port across
the die into slice 0, on the flow SDC's functional budget for scan ports.
It keeps 0.126 ns where the flow finds no path under 0.349 ns, so the
0.15 ns of ``SETUP_MARGIN`` does not cover the maximum RC on a 3 mm wire.

Runtime
-------

=================================  ==========  ============
Stage                              acq_slice   polecat_acq
=================================  ==========  ============
Clock tree (``4_cts``)             7 s         19 s
Routing (``5_route``)              9 s         29 s
Fill and final netlist             2 s         4 s
Layout merge                       6 s         15 s
Slice views, three corners         7 s         \-
=================================  ==========  ============

Synthesis to placement took 7 s for the slice and 25 s for the top in the
same run. The top's routing stage took 250 s with the register block fence
in place (see the record "Register block fence and the register clock
tree").

Open items
----------

* The kit's DRC deck, run by the sign-off command on the slice's merged
  layout, finds 132 markers of rule NW.b1 (1.8 um of PWell between NWell
  regions) along the north edge of the upper ring memory. The first row
  above that memory is flipped, so its NWell faces the memory's own, and it
  starts 2.18 um away, just beyond the 2.0 um macro halo that cuts the
  rows. The other memory edges are clear. LVS of the slice passed. The
  top's layout was not run through either deck.
* Clock trunks reach their pins through Metal2 and Metal3, in pieces of up
  to 23 um in the slice and 40 um at the top (about 5 % of their wire).
* The slice's views are written with the grade's derates, as the flow SDC
  sets them, and the top derates the slices' arcs once more.
