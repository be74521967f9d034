Clock trunks on Metal4 and Metal5
=================================

Every clock net above the leaf buffers is to run on Metal4 or higher at
double width and spacing, apart from the via stack and pin access at each
pin. The trunk rule ``clock_trunk`` was already on every trunk, but the
trunk check failed 482 of 982 items on the routed build of commit
``fae068d``. This record covers the fix in the layout scripts and the
check's new measure of pin access. Both levels were built with four threads
from synthesis to GDS.

Cause
-----

The router's clock layer range (``set_routing_layers -clock``) applies only
to clock nets that reach no clock pin of a register or block. The nets into
the clock gates' ``CLK`` pins, which are the last level of the gated trees,
and the nets into the slices' clock pins were therefore routed on the signal
layers from Metal2 up. The range did not hold the other trunks either. For
``clknet_2_0__f__00157_`` the global route ran on Metal5 between the pins'
gcells, yet detailed routing laid all 38.6 um of the net on Metal3, and the
nets of a few microns from a clock gate's ``GCLK`` to the root buffer of
its tree lay wholly on Metal2 and Metal3. A build of the slice with the
range alone at Metal4 to Metal5 and the new clock pin below gave the same
failures. The slice's
clock pin was on Metal2, and the top's ports ``clk_sample`` and ``clk_reg``
on Metal2 and Metal3, so the trunks began and ended there. The flow's own
list of trunks also left out any clock net that clocks a register besides
a tree cell, while the check counts such a net as a trunk.

The check counted every piece of wire below Metal4 as a failure, and every
piece on Metal4 and above narrower than the rule. No routed trunk can meet
that, since each Metal1 pin needs a via stack with short jogs, and the
router draws the first wire out of a pin at the default width. Its help
says that this taper cannot be turned off.

Fix
---

``clock_trunk_nets`` now takes the check's definition, every clock net that
feeds a buffer, inverter, clock gate or slice clock pin. The routing stage
holds each of these nets to Metal4 and Metal5 by name, with the router's
own per-net layer range, which global and detailed routing and the repairs
keep to. The clock layer range is Metal4 to Metal5 at both levels as well.
A first build with Metal4 to TopMetal2 at the top put 19,058 um of trunk
wire on TopMetal1 and 5,668 um on TopMetal2, and left pieces of default
width on TopMetal1 away from any pin.

The slice's clock pin is on Metal4, 0.40 um wide (the rule's width) and
0.72 um deep. With a pin of the default 0.20 um the top's trunk ran its
last 2.4 um at the default width, because the slice's view blocks all of
Metal4 over the slice. The top's clock ports moved to Metal4 (``clk_sample``,
south edge) and Metal5 (``clk_reg``, west edge) at the rule's width, in
place. Beside each port an obstruction of the crossing layer covers 20 um of
the edge and 2 um into the die. Without it the ``clk_sample`` trunk left
the port on Metal5 and ran 5.4 um along the edge at the default width to
its root buffer.

How the check measures pin access
---------------------------------

The check now reads the metal patches of each trunk from the DEF as well,
which the wire paths leave out, and fails when it cannot read one. It sorts
the wire below Metal4 (Metal2, Metal3 and the vias up to Metal3) into
groups joined by metal. A group is pin access when it reaches exactly one
pin below Metal4 and each of its pieces lies within the reach of that pin
and is no longer than the longest access piece. Any other wire below Metal4
fails the net, and so does a group that joins two pins or reaches none.

=========================  ========================================================================
Figure                     How it is derived
=========================  ========================================================================
Reach, 1.54 um             A trunk of the rule clears 0.40 + 2 x 0.42 = 1.24 um of Metal4, which
                           spans three tracks of 0.48 um. Where the tracks over a pin are taken,
                           its via stack stands up to three tracks beyond the pin's edge, and the
                           Metal3 jog to it ends half a wire width (0.10 um) further.
Longest piece, 4.77 um     The longest Metal1 input pin of a tree cell on the level's trunks
(slice), 4.26 um (top)     (``sg13g2_inv_8`` A, 1.69 um, and ``sg13g2_buf_16`` A, 1.18 um), along
                           which the router may run its jog, with the reach on both sides.
=========================  ========================================================================

A first reach of two tracks (1.06 um) failed a real Metal3 jog of 1.40 um
that ended 1.32 um beyond the input pin of ``clkbuf_5_0__f_clk_sample``,
where the router had to go three tracks out. The three-track reach comes
from the rule's width and spacing, not from that piece.

A narrow piece on Metal4 and above is a taper when it lies within the reach
of a pin of its net and is no longer than the longest access piece. It
counts as full width when it lies under the net's pieces of the rule's
width, or when it, widened to the rule, lies under itself and those pieces.
The router leaves such pieces where it joins two trunk pieces that stand 5
to 55 nm apart, and as 15 nm patches in the notch between two trunk pieces.
Every other narrow piece fails the net.

Results
-------

``make check-trunks`` on both levels::

   check_trunks: acq_slice, trunk wire by layer in um: Metal2 165.81, Metal3 180.38, Metal4 7459.41, Metal5 6014.18
   check_trunks: acq_slice, 346.19 um of trunk wire below Metal4 in pieces of at most 1.40 um, 0.00 um of it beyond pin access, 56 trunks
   171 passed, 0 failed
   check_trunks: polecat_acq, trunk wire by layer in um: Metal2 724.23, Metal3 981.80, Metal4 39021.19, Metal5 37190.82
   check_trunks: polecat_acq, 1706.03 um of trunk wire below Metal4 in pieces of at most 1.42 um, 0.00 um of it beyond pin access, 264 trunks
   795 passed, 0 failed
   966 passed, 0 failed

The figures before the fix come from the same check on a fresh build of
commit ``fae068d``, which reproduced the earlier result of the old check
(500 passed, 482 failed).

==============================  =====================  ====================  ======================  ====================
Trunk wire                      acq_slice before       acq_slice after       polecat_acq before      polecat_acq after
==============================  =====================  ====================  ======================  ====================
Metal2                          247.14 um              165.81 um             1,636.47 um             724.23 um
Metal3                          444.33 um              180.38 um             2,391.83 um             981.80 um
Metal4                          7,290.90 um            7,459.41 um           39,426.99 um            39,021.19 um
Metal5                          5,701.28 um            6,014.18 um           35,954.07 um            37,190.82 um
Below Metal4 beyond pin access  297.65 um              0                     2,454.07 um             0
Longest piece below Metal4      17.84 um               1.40 um               29.00 um                1.42 um
Trunks                          56                     56                    270                     264
Items of the old check          99 passed, 71 failed   not run               401 passed, 411 failed  not run
Items of this check             140 passed, 31 failed  171 passed, 0 failed  682 passed, 131 failed  795 passed, 0 failed
==============================  =====================  ====================  ======================  ====================

The wire that stays below Metal4 is the via stacks' jogs and patches at the
Metal1 pins of the tree cells. The top's tree changed with the ports and
has six trunks fewer. One top trunk, ``clknet_6_83__f_clk_sample``, also
clocks registers directly and carries the rule and the layers.

Both levels routed with no router or antenna violations. The clock and
timing figures after the fix:

=========================================  ========================  ========================  ======
Figure                                     acq_slice                 polecat_acq               Limit
=========================================  ========================  ========================  ======
Clock transition, sign-off ``electrical``  met at every corner       met at every corner       0.4 ns
Worst clock pin transition, slow corner    0.217 ns                  0.296 ns                  0.4 ns
Setup slack, sign-off ``slack``            +0.382 ns (was +0.378)    +0.151 ns (was +0.168)    0
Hold slack, sign-off ``slack``             +0.129 ns (was +0.124)    +0.057 ns (was +0.114)    0
=========================================  ========================  ========================  ======

The worst clock pin transition was read with a short timer script on the
sign-off run's slow extraction, over every pin of the clock nets (2,008 in
the slice, worst at ``clkbuf_leaf_15_clk_sample/A``, and 8,206 at the top,
worst at ``clkbuf_leaf_0_clk_sample/A``). The earlier slacks are those of
the whole sign-off runs in Slice sign-off and Top sign-off. The top's worst
hold path now runs from ``u_seg_table.sram_entry_in[9]`` to the segment
table memory's ``A_DIN[9]`` at the fast corner.

``make check-skew`` and ``make flat-timing`` linked both levels flat on the
flow's nominal extraction and passed all 24 items. The sample clock skew
across the hierarchy is 0.384 ns at the slow corner and 0.152 ns at the
fast one, against 0.7 ns, and the worst pair of slice north registers and
north band registers is 0.261 ns apart, against the planned 0.35 ns. Setup
across the hierarchy has +0.272 ns at the slow corner and hold +0.054 ns at
the fast one.

Sign-off report lines::

   acq_slice     PASS  electrical   28 of 28 items passed, 98 s
   acq_slice     PASS  clocks       15 of 15 items passed, 191 s
   acq_slice     PASS  slack        63 of 63 items passed, 94 s
   polecat_acq   PASS  electrical   28 of 28 items passed, 331 s
   polecat_acq   PASS  clocks       24 of 24 items passed, 906 s
   polecat_acq   PASS  slack        66 of 66 items passed, 344 s

Failing cases
-------------

The check was run on hand-edited copies of the routed slice DEF, each with
``make LEVEL=acq_slice level-check-trunks TRUNK_DEF=FILE``, and on the
build before the fix:

* A 68.04 um Metal4 piece of ``clknet_0__00155_`` moved to Metal2, and a
  37.38 um Metal4 piece of ``clknet_0__00156_`` marked as a taper. The check
  failed both nets (169 passed, 2 failed)::

     check_trunks: FAIL  clknet_0__00155_ layers (196.44 um of wire, 71.36 um below Metal4 (Metal2 69.80, Metal3 1.56, longest piece 68.24 um, 68.24 um of it beyond pin access), 0 groups below Metal4 joining pins, 1 reaching none)
     check_trunks: FAIL  clknet_0__00156_ width (1 segments on Metal4 and above narrower than the rule beyond pin access, 1 tapers at pins)

* A Metal3 piece laid over the 3.75 um output pin of ``clkbuf_0__00157_``,
  inside the reach. At 5.20 um it failed (170 passed, 1 failed), and at
  4.50 um it passed, on either side of the slice's 4.77 um.
* A patch written with ``MASK 1``, which the check does not read. It failed
  the item ``metal patches read from the DEF`` (1 lines unread).
* The build before the fix failed 31 items of the slice and 131 of the
  top. In 14 trunks of the slice and 84 of the top the wire below Metal4
  joins two pins, among them every net from a clock gate to the root buffer
  of its tree, for example::

     check_trunks: FAIL  _00157_ layers (5.04 um of wire, 5.04 um below Metal4 (Metal3 3.48, Metal2 1.56, longest piece 1.52 um, 5.04 um of it beyond pin access), 1 groups below Metal4 joining pins, 0 reaching none)

Repair of the routed trunks
---------------------------

After the slice's netlist changed, the same flow and check failed 5 of
1,263 items (slice 167 passed and 4 failed, top 1,091 passed and 1 failed).
Each failing piece stood where a trunk had to meet metal that the router
could not move:

==============================  ===========  =====================================================
Trunk                           Level        Piece and cause
==============================  ===========  =====================================================
``clknet_0__00155_``            acq_slice    Metal2 and Metal3 stack 1.56 um below the input pin
                                             of ``clkbuf_2_1__f__00155_`` (``sg13g2_inv_4``). The
                                             Metal4 track over the pin carries the inverter's own
                                             output trunk, and the signal wires beside it leave
                                             no room for a second trunk with its spacing.
``clknet_3_1__f__00159_``       acq_slice    Metal3 jog of 1.88 um from a Metal4 trunk that runs
                                             past ``clkbuf_leaf_6__00159_``, 0.09 um beyond the
                                             reach.
``clknet_5_0__f_clk_sample``    acq_slice    Three Metal4 tapers of 0.12 um under Metal5 vias
                                             0.50 um above the top edge of a segment memory. A
                                             Metal4 end of the rule's width would come within
                                             0.42 um of the memory's Metal4 obstruction.
``clknet_5_16__f_clk_sample``   acq_slice    Metal5 taper of 0.105 um at a via beside the corner
                                             of a ``VDD`` Metal5 strap. The wide wire's end keeps
                                             0.42 um from the corner, and the taper's end sticks
                                             out 5 nm beyond it.
``clknet_2_1__f__01790_``       polecat_acq  The same at a ``VSS`` Metal5 strap, 25 nm.
==============================  ===========  =====================================================

The router repeats such a wire when the trunk alone is routed again, since
the strap, the memory and the pins stay where they are. Rerouting the four
slice trunks without more changed only ``clknet_3_1__f__00159_``.

The routing and ECO stages now end with a repair of the trunks. It finds
the trunks that break the rule with the check's own measure, which moved
to the shared stage procedures (``trunk_wire`` and the procedures it uses),
so the check and the flow cannot drift apart. It then obstructs the faulty
pieces, takes the wire off those trunks, routes them again and removes the
obstructions, for six rounds at most. Where a narrow piece lies on Metal4
or above, the trunk's own Metal4 and Metal5 wire across it is obstructed as
well, so that the whole run moves off the memory edge or strap. That wire
is clear of every other net already. The obstructions of earlier rounds
stay in place, and each is cut back to 0.42 um from the trunk's own pins.
After each round the stage's usual detailed route runs without the
obstructions and stops the stage on any router violation.

In the routing stage the top's three faulty trunks were clean after three
rounds. In the slice, ``clknet_5_0__f_clk_sample`` was left after six rounds,
moving between the memory's top edge and a Metal2 run in the 3.8 um between
the memory and the die edge. The ECO stage repaired it in three more
rounds. It now goes round the east end of the memory, and its wire grew
from 690.00 to 937.24 um. Every detailed route ended with no violations.
The top's tree was built anew, because the slice's views changed with its
clock wire, and it now has 287 trunks instead of 363.

==============================  ==================  ==================  ==================  ==================
Figure                          acq_slice before    acq_slice after     polecat_acq before  polecat_acq after
==============================  ==================  ==================  ==================  ==================
Trunk wire on Metal2            165.48 um           163.92 um           848.51 um           787.77 um
Trunk wire on Metal3            182.82 um           180.35 um           1,143.93 um         830.00 um
Trunk wire on Metal4            7,464.85 um         7,540.75 um         51,129.39 um        47,701.22 um
Trunk wire on Metal5            6,078.36 um         6,299.80 um         40,012.60 um        39,219.30 um
Below Metal4 beyond access      3.32 um             0                   0                   0
Trunks                          56                  56                  363                 287
Items of the check              167 passed, 4       171 passed, 0       1,091 passed, 1     864 passed, 0
                                failed              failed              failed              failed
==============================  ==================  ==================  ==================  ==================

The check gives the same results as before on the failing cases below.

``make check-skew`` passed all 12 items. The sample clock skew across the
hierarchy is 0.373 ns at the slow corner and 0.178 ns at the fast one,
against 0.7 ns, and the worst north pin pair is 0.171 ns apart, against the
planned 0.35 ns. Sign-off report lines of this round::

   acq_slice     PASS  electrical   28 of 28 items passed, 121 s
   acq_slice     PASS  slack        63 of 63 items passed, 121 s
   acq_slice     PASS  clocks       15 of 15 items passed, 218 s
   acq_slice     figures: period_ns=6.45 setup_slack_ns=0.38402 hold_slack_ns=0.049005
   polecat_acq   PASS  electrical   28 of 28 items passed, 231 s
   polecat_acq   PASS  slack        66 of 66 items passed, 231 s
   polecat_acq   PASS  clocks       24 of 24 items passed, 680 s
   polecat_acq   figures: period_ns=6.45 setup_slack_ns=0.055596 hold_slack_ns=0.11244

The top's setup slack fell from +0.151 ns in the first round to +0.056 ns,
on its new tree and the new slice views. No sign-off run was made on the
build before this repair, so the share of the repair in that loss is not
known.

Not checked
-----------

No whole sign-off run was made on the new layouts, so DRC, LVS, antenna,
IR drop and the other sign-off checks were not run on them, and neither
were the equivalence proofs, the scan shift simulation or ``make ci``. The
top's hold slack fell from +0.114 to +0.057 ns, on a tree that was built
anew. The check takes the taper at a pin as pin access, since the router
cannot be kept from it. The reach and the longest piece are the check's
own bounds, and no rule of the kit or of the router sets them.

For the repair round, the same holds: no whole sign-off run, equivalence
proof, scan shift simulation or ``make ci`` was made on the new layouts.
The repair stops after six rounds. A trunk that still breaks the rule then
is named in the stage's log, and the stage goes on, so that the trunk check
fails on it. The slice's routing stage ended in that state for one trunk,
which the ECO stage then repaired.
