Checks of the routed levels
===========================

The project's own checks cover three targets that the sign-off command does
not measure: the clock trunk rule, the sample clock skew across the
hierarchy, and the timing of both levels flat. Each reads the routed levels in ``build/<level>``, prints
one line for each item, and ends with ``N passed, M failed``. A check that
cannot read its inputs fails.

==================  ====================================  ===================================================
Target              Command                               What it reads
==================  ====================================  ===================================================
Clock trunk rule    ``make check-trunks``                 ``6_final.def`` of each level, with the LEFs and
                                                          the slow Liberty files
Sample clock skew   ``make check-skew``                   both routed netlists, linked flat, at the slow and
                                                          fast corners in turn
Flat timing         ``make flat-timing``                  the same flat setup, in func mode
==================  ====================================  ===================================================

The trunk check finds the clock network with the timer and takes as a trunk
every clock net that feeds a clock buffer, inverter, clock gate or slice
clock pin. For each trunk it checks that the net carries the rule
``clock_trunk`` with the width and spacing of ``build/grade/grade.tcl``, that
no wire lies below Metal4, and that no wire on Metal4 and above is narrower
than the rule. Wire below Metal4 within 1 um of the input pin of a leaf
buffer is reported as pin access, but it still counts as a failure.
``make LEVEL=acq_slice level-check-trunks TRUNK_DEF=FILE`` checks another
DEF.

The flat checks link the top netlist with the slice netlist for each of
``u_slice_0`` to ``u_slice_3`` and read the top's functional constraints
with propagated clocks. The slice's ring read multicycle path is applied
again in each instance, because the top's constraints see the slice as a
block. For the wires of each level they take the sign-off extraction of the
corner when it is newer than the routed level, and otherwise the flow's
nominal extraction of the routed DEF (``scripts/extract_level.tcl``, written
to ``build/flat_timing``), which is not scaled to the corner. The two levels'
wires are joined into one SPEF (``scripts/join_spef.py``) so that a net
that crosses a slice pin keeps its wires on both sides. The skew check
takes the spread of the clock arrival over every ``clk_sample`` register of
both levels, and for each slice it compares every register that drives a
``tu_*`` or ``ring_*`` pin with every top register that captures it.

Results
-------

The figures below come from the routed databases of both levels as they
stood at the time of the run. The top was timed on the sign-off extraction
of each corner. The slice was timed on the flow's nominal extraction,
because the sign-off extraction of the slice was older than its routed DEF.

=====================================================  ===========  ===========  ==========
Item                                                   Slow         Fast         Limit
=====================================================  ===========  ===========  ==========
Sample clock skew, 10,861 registers of both levels     0.437 ns     0.170 ns     0.7 ns
Slice north registers to the north band, worst pair    0.305 ns     0.136 ns     0.35 ns
Setup WNS across the hierarchy                         -0.252 ns    +2.289 ns    0
Setup TNS across the hierarchy                         -2.461 ns    0            0
Hold WNS across the hierarchy                          +0.341 ns    +0.115 ns    0
Slice north registers to the top, setup                -0.012 ns    +3.878 ns    0
Slice north registers to the top, hold                 +0.716 ns    +0.287 ns    0
Top crossbar to the slice inputs, setup                +1.092 ns    +4.311 ns    0
Top crossbar to the slice inputs, hold                 +0.858 ns    +0.315 ns    0
=====================================================  ===========  ===========  ==========

The skew check passed with 12 items, and flat timing failed 2 of its 12
items, both at the slow corner. The worst setup endpoints are stage 6
registers of the combiner (``u_combiner.stage6_hits[1]`` at -0.252 ns,
``u_combiner.stage6_first_pos[17]`` at -0.218 ns) and the crossbar's
``u_crossbar.smp_data[95]`` at -0.204 ns. On the flow's nominal extraction
of both levels the same checks gave +0.137 ns setup and +0.274 ns on the north
boundary, so these paths fail on the 12 % of extra capacitance that sign-off
puts on the top's wires at the slow corner.

The worst north setup path runs from
``u_slice_3/g_unit[0].u_unit.last_pos[1]`` to
``u_combiner.stage6_entry_run[101]`` over 678 boundary endpoints. Its launch
clock arrives at 2.182 ns and its capture clock at 1.866 ns, so the clock
takes 0.316 ns of the period. The worst crossbar setup path runs from
``u_crossbar.smp_valid`` to ``u_slice_0/samples_valid`` over 516 endpoints.

The trunk rule is not met at either level:

==================================  ======================  ======================
Item                                acq_slice               polecat_acq
==================================  ======================  ======================
Clock nets, trunks                  251, 56                 1,155, 310
Trunks with the rule                56                      310
Trunks wholly on Metal4 and up      5                       0
Trunk wire below Metal4             479.1 um                3,646.3 um
Longest piece below Metal4          17.84 um                28.04 um
Of it within 1 um of leaf pins      75.9 um                 598.3 um
Trunks low only at leaf pins        1                       2
Trunks wholly below Metal4          10                      88
Narrow segments on Metal4 and up    33 (32 at pins)         219 (215 at pins)
Result                              99 passed, 71 failed    474 passed, 458 failed
==================================  ======================  ======================

Most of the wire below Metal4 is not pin access. The nets from a clock
gate's ``GCLK`` to the root buffer of its tree (``_01773_`` and its
neighbours at the top) are a few microns long and lie wholly on Metal2 and
Metal3, and the last level of the gated trees at the top
(``clknet_4_17__f__01773_`` has 157.3 um on Metal2 and Metal3) feeds leaf
buffers that stand close together. The nets to the slices' clock pins
(``clknet_leaf_0_clk_sample`` and its neighbours, about 10 um each) are
wholly on Metal2, where the slice's clock pin lies. The narrow segments on
Metal4 and above are the router's tapers to the default width at pins.

Failing cases
-------------

The trunk check was run on a copy of the routed slice DEF with the Metal4
width and spacing of ``clock_trunk`` set to the default 0.20 and 0.21 um and
the rule taken off ``clknet_0_clk_sample``. It exited with code 1::

   check_trunks: FAIL  rule clock_trunk as the grade gives (width and spacing on Metal4 Metal5 TopMetal1 TopMetal2 Metal4 0.200/0.210)
   check_trunks: FAIL  clknet_0_clk_sample rule (none)
   check_trunks: FAIL  clknet_0_clk_sample width (5 segments on Metal4 and above narrower than the rule, 0 of them within 1 um of a pin)
   71 passed, 99 failed

The width item failed on 46 trunks, whose Metal4 wires now take the narrow
rule.

The skew check and flat timing were run with a copy of the top's extraction
in which the three resistors of ``clknet_leaf_0_clk_sample``, the net to
``u_slice_0``'s clock pin, were set to 200 kohm
(``make check-skew FLAT_TOP_SPEF=FILE``, and the same for ``flat-timing``).
Both failed at both corners, and flat timing also failed its setup and hold
items across the hierarchy::

   check_skew: FAIL  sample clock skew across the hierarchy (12.335 ns, limit 0.7 ns)
   check_skew: FAIL  u_slice_0 north pin skew (12.269 ns over 3539 pairs, planned 0.35 ns)
   8 passed, 4 failed

   flat_timing: FAIL  slice north registers to the top, setup (worst slack -11.782 ns over 678 endpoints)
   flat_timing: FAIL  top crossbar to the slice inputs, hold (worst slack -11.441 ns over 516 endpoints)
   4 passed, 8 failed

The first version of the flat setup read each level's SPEF by itself, the
slice's once in each instance. With the same damaged file it passed every
item, with the slice 0 registers' clock arrival unchanged, because the timer
did not join a net's wires across a slice pin and so lost the wire on the
far side of every such pin. The two levels' wires are now joined
before they are read, and the north boundary setup slack at the slow corner
fell from +0.316 to +0.274 ns.

What is not checked
-------------------

The slice's nominal extraction is not scaled to the slow or fast corner, so
the flat figures are estimates until a sign-off extraction of the slice
newer than its routed DEF is present, which the checks then take up. The flat checks
time func mode alone. The skew figure is the spread of the latest clock
arrival over the registers' clock pins, without OCV between early and late.
