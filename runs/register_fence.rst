Register block fence and the register clock tree
================================================

The first run of the top through routing ended with no router violation and
met timing, but its register clock tree was poor and routing was slow:

* the ``clk_reg`` tree came out with 508 ps of skew, and the timer found
  its registers 728 ps apart;
* on the global routes one gated branch of the register block reached its
  registers 1.25 ns after the clock edge at the fast corner, against 0.5 ns
  for its neighbours, so scan shift paths between the branches missed hold
  by up to 0.393 ns, and repair added 2,994 hold buffers;
* the global router then gave up the trunk rule of 194 clock nets to clear
  congestion (GRT-0273), nearly all of them nets of the register block, and
  9,745 um of trunk wire ran on Metal2 and Metal3;
* the routing stage took 250 s.

The slow branch had one net of 0.56 pF where the placement estimate had
0.16 pF.

Cause
-----

The floorplan fences the register block by the register port, with its
registers as the only members. The detailed placer keeps every cell that is
not a member out of a region, whatever the region's type, and the clock
buffers that the tree builder adds join no region. After the tree, 302
buffers of the register clock tree stood outside the fence to its east and
34 in the 36 um strip between the die edge and slice 0, and every clock net
of the register block crossed the edge of the fence, where the register
block's own logic crowds the wires.

Fix
---

The clock tree stage drops the fences before it builds the tree
(``flow/cts.tcl``). The members stay where global placement put them, and
the tree and hold buffers then stand among the registers they serve.

Results
-------

The second run also had a buffer on every port of both levels (see the
record "Both levels routed"). Its logic was the same as in the first run,
22,037 cells without buffers, ties and inverters.

==========================================  ====================  ====================
Figure                                      Fence kept            Fence dropped
==========================================  ====================  ====================
``clk_reg`` skew after the tree             508 ps                47 ps
``clk_reg`` registers apart (timer)         728 ps                240 ps
Hold WNS on the global routes, fast         -0.393 ns             -0.057 ns
Hold buffers added on the global routes     2,994                 1,153
Clock nets that lost the trunk rule         194                   0
Trunk wire, all / below Metal4              111,355 / 9,745 um    83,108 / 4,066 um
Longest trunk piece below Metal4            137 um                31 um
Routing stage                               250 s                 36 s
Setup WNS after routing, slow               +0.016 ns             +0.251 ns
Hold WNS after routing, fast                +0.072 ns             +0.040 ns
Cells                                       44,012                41,356
==========================================  ====================  ====================

Timing is OpenROAD's on the extracted wires of the final database. The
floorplan check still finds the register block by the register port, since
it reads the placed DEF, where the fence stands.
