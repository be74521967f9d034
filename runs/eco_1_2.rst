Release 1.2 change
==================

Release 1.2 adds STATUS[5] ``gap``, the ID version 0x02 and a STATUS[16] that
changes with the snapshot copy, in the top's Metal1 to Metal3 and Via1 and
Via2 alone, on the spare cells of release 1.1. The start is the top's final
database of release 1.1 as ``make gds`` builds it from the frozen sources; its
DEF equals that of the release 1.1 build except for the date line, at 4 and at
6 threads. ``make eco-change`` runs ``eco/gap_flag.tcl`` (netlist change),
``eco/route_eco.tcl`` (routing of the new wiring), ``eco/splice_def.py`` and
``eco/final_eco.tcl``. Figures are from ``make signoff`` run from a clean checkout of commit
``2c6b331`` with 6 threads (107 min, "every level and check passed") unless a
row says otherwise; its change equals that of the working build at 4 and 6
threads, DEF for DEF.

Netlist change
--------------

The script finds the nets by query on the released netlist: slice 1's
``tu_valid`` and ``ring_stopped`` pins; the NOR4 that takes
``arm_flight[0..2]`` (low while an ARM is in flight, STATUS[4]'s clear); the
AND-OR gate behind the inverter at ``status_snapshot[4]``'s D, whose pair
without the flop's own output carries the snapshot load; the same gate at
``status_copy[4]``, whose hold net is followed up its buffers to a copy with
room and whose load is taken through its inverter; the STATUS decode that
gates ``status_copy[4]`` into the read data; ``u_sample_up_sync.q``; and the
read load and ID decode of the synthesized register block, which have no
structure to find them by and are named as the frozen netlist names them
(``_11980_``, ``_12593_``). Each new cell is the nearest free spare of its
type. Eight spares whose output pin the held wiring shuts in are skipped
(earlier routings of this change left a short at each).

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Place (um)
     - Function
   * - ``spare_14_11_dfrbp_1``
     - 1488.2, 1166.1
     - ``u_sequencer.gap``, reset by the sequencer's reset (``net12466``)
   * - ``spare_14_11_mux2_1``
     - 1473.6, 1158.6
     - next value: low while an ARM is in flight, A1 on its tie net
   * - ``spare_14_11_nor2_1``
     - 1478.9, 1158.6
     - gap or event, inverted
   * - ``spare_12_10_nor2_1``
     - 1266.7, 1067.8
     - event: ``tu_valid`` = 0 with ``ring_stopped`` = 0 at slice 1
   * - ``spare_11_13_dfrbp_1``
     - 1203.1, 1351.3
     - ``status_snapshot[42]``, no reset
   * - ``spare_11_13_mux2_1``
     - 1169.3, 1351.3
     - snapshot load
   * - ``spare_12_13_inv_2``
     - 1254.2, 1347.6
     - holds the snapshot bit's RESET_B high, input on its own tie net
   * - ``spare_12_13_dfrbp_1``
     - 1284.2, 1347.6
     - ``status_copy[42]``, reset by the register domain's reset
   * - ``spare_12_14_mux2_1``
     - 1271.5, 1442.1
     - copy hold (hold and copy, A0 on its tie net)
   * - ``spare_10_13_mux2_1``
     - 1083.4, 1355.1
     - copy load (snapshot bit while loading)
   * - ``spare_10_13_dfrbp_1``
     - 1096.6, 1351.3
     - the register domain's view of the sample domain's reset, one cycle late
   * - ``spare_3_13_nand2_1``
     - 383.0, 1343.8
     - STATUS read, inverted
   * - ``spare_3_12_mux2_1``
     - 400.3, 1260.6
     - read data bit 5
   * - ``spare_9_13_mux2_1``
     - 982.1, 1355.1
     - read data bit 16
   * - ``spare_4_13_nand2_1``
     - 454.6, 1358.9
     - ID read, inverted
   * - ``spare_4_12_inv_2``
     - 452.2, 1253.1
     - ID read
   * - ``spare_4_12_mux2_1``
     - 473.8, 1249.3
     - read data bit 8 (0 on an ID read, A1 on its tie net)
   * - ``spare_5_12_mux2_1``
     - 563.0, 1260.6
     - read data bit 9 (1 on an ID read)
   * - 19 ``buf_2`` spares
     - along the legs
     - each leg longer than 120 um from a gate, flop or released net, or
       400 um from a buffer (``eco_plan.txt`` lists them)

.. list-table:: Released nets joined, each keeping its wiring and gaining a branch
   :header-rows: 1

   * - Net
     - What it is
     - New sinks
   * - ``_01046_``, ``_01052_``
     - slice 1's ``tu_valid`` and ``ring_stopped`` pins
     - event NOR, the second through a buffer
   * - ``_22393_``
     - the NOR4 of ``arm_flight`` and the ARM (STATUS[4]'s clear)
     - gap next
   * - ``clknet_leaf_144_clk_sample``, ``clknet_leaf_131_clk_sample``
     - sample clock leaves, 7 sinks each before
     - gap flag, snapshot bit 42
   * - ``clknet_leaf_31_clk_reg``, ``clknet_leaf_25_clk_reg``
     - register clock leaves, 7 and 4 sinks before
     - copy bit 42, later reset view
   * - ``net12466``, ``net4435``, ``net4430``
     - the sequencer's and the register block's synchronized resets
     - gap flag, copy bit 42, later reset view
   * - ``net5195``
     - the snapshot load
     - snapshot multiplexer
   * - ``net3996``, ``net4001``
     - the copy's hold and its load, inverted
     - copy multiplexers, the first through a buffer
   * - ``net10722``, ``_11980_``, ``_12593_``
     - the STATUS decode, the read load and the ID decode
     - the read NANDs, through buffers where far
   * - ``u_config.u_sample_up_sync.q``
     - the register domain's view of the sample domain's reset
     - later reset view, through two buffers

The D pins of ``reg_rdata[5]``, ``[8]``, ``[9]`` and ``[16]`` move from
their released nets (``_12932_``, ``_13055_``, ``_13091_``, ``_13337_``) to
the new multiplexers, and those four nets lose the flop pin and gain the
multiplexer's, so they are routed again, as are the tie nets of the spares
used. None of them had wiring above Metal3.

Routing
-------

Five sessions decided the routing method. In each, every net that the change
leaves alone is fixed special wiring (43,823 nets, 787,403 shapes).

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - Metal2 to Metal3, each joined net's wiring held and its pins but the
       nearest one taken off
     - 14 pins without access point, among them spare outputs under held
       Metal2
   * - the same with Metal1
     - 144 violations: cut shorts where a branch's via met the held via on
       the nearest pin, and shorts between held wiring and the pins taken off
   * - joined nets left as they are, Metal1 to Metal3
     - 2 violations, but the router rerouted the 7 joined nets that had
       Metal4 or Metal5 wiring (up to 420 of 430 um lost)
   * - the same up to TopMetal2
     - every released segment kept, but 17 new nets and branches used Metal4
       and Metal5
   * - the same with Via3 blocked outside the joined nets' own cuts
     - 2 shorts at two spares' outputs; with those and later six more
       shut-in spares skipped, 0 violations on the changed nets, 10 s

The last session is ``eco/route_eco.tcl``. Its report also lists 78,377 items
between held Via3 cuts of other nets and the blockage, which the router
cannot and need not mend. The splice takes each routed net's new wiring, checks
that each joined net still holds every released segment and via, and puts
back 4 released patches that the router dropped where a branch made them
redundant. It fails on a routed DEF with one released segment removed
(``make eco-layers``).

New wiring
----------

.. figure:: ../doc/images/polecat_acq_eco_change.png
   :width: 100%

   The change's new Metal2 (red) and Metal3 (blue) wires and its spares
   (boxes) over the released Metal2 and Metal3 of the register block and the
   sequencer, 1,169 by 464 um of the north band (``make eco-picture``).

In all the change adds 85.4 um of Metal1, 2177.4 um of Metal2 and
5847.4 um of Metal3, and no shape on Via3 or above. The ``eco_leg_*`` nets are
driven by the buffers. The longest, ``eco_leg_7`` (659.5 um of wire from
``spare_13_13_buf_2`` beside the copy flop to the second buffer
``spare_8_12_buf_2``), carries the copy bit west towards the read
multiplexer of bit 5. The tie nets of the spares whose inputs all moved keep their
tie cell and lose their wire.

.. list-table:: New wire of every changed net, and of the branch of every joined net (``make eco-change``)
   :header-rows: 1

   * - Net
     - Kind
     - Metal1 (um)
     - Metal2 (um)
     - Metal3 (um)
     - Vias
   * - ``_01046_``
     - branch
     - \-
     - 38.3
     - 29.1
     - 1 Via1, 3 Via2
   * - ``_01052_``
     - branch
     - 30.2
     - 26.9
     - 56.0
     - 1 Via1, 4 Via2
   * - ``_11980_``
     - branch
     - \-
     - 94.6
     - 93.6
     - 2 Via1, 6 Via2
   * - ``_12593_``
     - branch
     - \-
     - 0.4
     - 40.8
     - 1 Via1, 1 Via2
   * - ``_12932_``
     - new or routed again
     - \-
     - 42.2
     - 6.7
     - 2 Via1, 2 Via2
   * - ``_13055_``
     - new or routed again
     - 5.6
     - 49.8
     - 19.7
     - 2 Via1, 4 Via2
   * - ``_13091_``
     - new or routed again
     - \-
     - 34.1
     - 7.2
     - 2 Via1, 2 Via2
   * - ``_13337_``
     - new or routed again
     - 0.3
     - 12.2
     - 90.6
     - 2 Via1, 4 Via2
   * - ``_22393_``
     - branch
     - \-
     - 2.1
     - 15.8
     - 1 Via1, 2 Via2
   * - ``clknet_leaf_131_clk_sample``
     - branch
     - \-
     - 16.1
     - \-
     - 1 Via1
   * - ``clknet_leaf_144_clk_sample``
     - branch
     - \-
     - \-
     - 3.4
     - 1 Via1, 2 Via2
   * - ``clknet_leaf_25_clk_reg``
     - branch
     - \-
     - 9.8
     - 82.0
     - 1 Via1, 1 Via2
   * - ``clknet_leaf_31_clk_reg``
     - branch
     - \-
     - \-
     - 59.4
     - 1 Via1, 1 Via2
   * - ``eco_copy_held``
     - new or routed again
     - \-
     - 27.3
     - 96.5
     - 2 Via1, 2 Via2
   * - ``eco_copy_next``
     - new or routed again
     - 1.2
     - 3.8
     - 16.3
     - 2 Via1, 2 Via2
   * - ``eco_gap_event``
     - new or routed again
     - \-
     - 4.2
     - 3.4
     - 2 Via1, 2 Via2
   * - ``eco_gap_keep_n``
     - new or routed again
     - \-
     - 0.8
     - 6.2
     - 2 Via1, 2 Via2
   * - ``eco_gap_next``
     - new or routed again
     - 6.0
     - 6.7
     - \-
     - 4 Via1
   * - ``eco_id_read``
     - new or routed again
     - \-
     - 14.3
     - 111.8
     - 4 Via1, 7 Via2
   * - ``eco_id_read_n``
     - new or routed again
     - \-
     - 106.9
     - 5.3
     - 2 Via1, 4 Via2
   * - ``eco_leg_1``
     - new or routed again
     - 0.5
     - 28.6
     - 191.5
     - 2 Via1, 10 Via2
   * - ``eco_leg_10``
     - new or routed again
     - \-
     - 12.2
     - 226.0
     - 2 Via1, 8 Via2
   * - ``eco_leg_11``
     - new or routed again
     - \-
     - 77.5
     - 187.4
     - 2 Via1, 6 Via2
   * - ``eco_leg_12``
     - new or routed again
     - \-
     - 37.6
     - 314.1
     - 2 Via1, 20 Via2
   * - ``eco_leg_13``
     - new or routed again
     - \-
     - 25.8
     - 272.3
     - 2 Via1, 10 Via2
   * - ``eco_leg_14``
     - new or routed again
     - \-
     - 20.2
     - 364.4
     - 2 Via1, 10 Via2
   * - ``eco_leg_15``
     - new or routed again
     - 15.8
     - 62.3
     - 229.2
     - 4 Via1, 22 Via2
   * - ``eco_leg_16``
     - new or routed again
     - 0.5
     - 108.8
     - 96.9
     - 2 Via1, 6 Via2
   * - ``eco_leg_17``
     - new or routed again
     - 0.5
     - 32.8
     - 241.2
     - 4 Via1, 20 Via2
   * - ``eco_leg_18``
     - new or routed again
     - \-
     - 125.8
     - 75.7
     - 2 Via1, 10 Via2
   * - ``eco_leg_19``
     - new or routed again
     - \-
     - 7.6
     - 100.3
     - 2 Via1, 2 Via2
   * - ``eco_leg_2``
     - new or routed again
     - 13.9
     - 16.4
     - 184.0
     - 4 Via1, 12 Via2
   * - ``eco_leg_3``
     - new or routed again
     - \-
     - 188.6
     - 123.3
     - 2 Via1, 12 Via2
   * - ``eco_leg_4``
     - new or routed again
     - 0.5
     - 105.1
     - 215.0
     - 2 Via1, 16 Via2
   * - ``eco_leg_5``
     - new or routed again
     - \-
     - 7.1
     - 169.6
     - 2 Via1, 6 Via2
   * - ``eco_leg_6``
     - new or routed again
     - \-
     - 11.4
     - 8.2
     - 2 Via1, 2 Via2
   * - ``eco_leg_7``
     - new or routed again
     - \-
     - 143.1
     - 516.4
     - 2 Via1, 34 Via2
   * - ``eco_leg_8``
     - new or routed again
     - 9.1
     - 48.7
     - 449.8
     - 4 Via1, 18 Via2
   * - ``eco_leg_9``
     - new or routed again
     - \-
     - 62.9
     - 286.7
     - 2 Via1, 8 Via2
   * - ``eco_read_data_16``
     - new or routed again
     - 0.3
     - 10.1
     - 86.4
     - 2 Via1, 4 Via2
   * - ``eco_read_data_5``
     - new or routed again
     - \-
     - 41.3
     - 5.7
     - 2 Via1, 6 Via2
   * - ``eco_read_data_8``
     - new or routed again
     - \-
     - 54.7
     - 26.4
     - 2 Via1, 2 Via2
   * - ``eco_read_data_9``
     - new or routed again
     - \-
     - 27.4
     - 103.1
     - 2 Via1, 4 Via2
   * - ``eco_sample_up_seen_n``
     - new or routed again
     - \-
     - 101.4
     - 47.9
     - 2 Via1, 6 Via2
   * - ``eco_snapshot_next``
     - new or routed again
     - \-
     - 0.8
     - 29.3
     - 2 Via1, 2 Via2
   * - ``eco_snapshot_reset_off``
     - new or routed again
     - \-
     - 2.5
     - 55.7
     - 2 Via1, 2 Via2
   * - ``eco_status_read_n``
     - new or routed again
     - \-
     - 89.1
     - 39.5
     - 3 Via1, 12 Via2
   * - ``net10722``
     - branch
     - 0.5
     - 14.7
     - 4.3
     - 1 Via1, 4 Via2
   * - ``net12466``
     - branch
     - \-
     - 3.4
     - 17.3
     - 1 Via1, 2 Via2
   * - ``net3996``
     - branch
     - \-
     - 49.1
     - 65.6
     - 1 Via1, 3 Via2
   * - ``net4001``
     - branch
     - \-
     - 17.2
     - 73.7
     - 1 Via1, 2 Via2
   * - ``net4430``
     - branch
     - \-
     - 0.8
     - 25.4
     - 1 Via1, 2 Via2
   * - ``net4435``
     - branch
     - \-
     - 0.8
     - 15.4
     - 1 Via1, 2 Via2
   * - ``net5195``
     - branch
     - \-
     - 29.4
     - 45.5
     - 1 Via1, 3 Via2
   * - ``spare_12_14_mux2_1_low``
     - new or routed again
     - \-
     - 9.9
     - \-
     - 2 Via1
   * - ``spare_14_11_mux2_1_low``
     - new or routed again
     - \-
     - 2.7
     - \-
     - 2 Via1
   * - ``spare_4_12_mux2_1_low``
     - new or routed again
     - \-
     - 0.6
     - 2.4
     - 2 Via1, 2 Via2
   * - ``u_config.u_cfg_sample.status_snapshot[42]``
     - new or routed again
     - 0.5
     - 2.9
     - 81.1
     - 3 Via1, 5 Via2
   * - ``u_config.u_reg_block.status_copy[42]``
     - new or routed again
     - \-
     - 93.8
     - 95.8
     - 3 Via1, 9 Via2
   * - ``u_config.u_sample_up_sync.q``
     - branch
     - \-
     - 3.8
     - \-
     - 1 Via1, 1 Via2
   * - ``u_sequencer.gap``
     - new or routed again
     - \-
     - 8.0
     - 31.1
     - 3 Via1, 4 Via2


Transition
----------

The first timing of the change, with a buffer only on legs over 550 um, had
14 pins over the 0.8 ns limit at the slow corner: 1.036 ns behind the STATUS
read NAND driving 465 um of wire, 0.899 ns behind the event NOR, and 0.849 ns
on ``u_sample_up_sync.q``, a released net that a 385 um branch loaded. The
buffer rule above replaced it, and the electrical check then passed with 28
of 28 items.

Timing of the new paths
-----------------------

``make eco-new-paths`` times the new flops' D pins and the four read data
flops that the change drives, on the release and on the changed top, and hold
on every sink of the four clock leaves that the new flops joined (worst over
the leaf). Func mode, flow extraction of each corner.

.. list-table::
   :header-rows: 1

   * - Endpoint or leaf
     - Setup slow (ns)
     - Hold fast (ns)
     - Release 1.1, setup slow and hold fast (ns)
   * - ``u_sequencer.gap`` (``spare_14_11_dfrbp_1/D``)
     - +3.021
     - +0.237
     - new
   * - snapshot bit 42 (``spare_11_13_dfrbp_1/D``)
     - +3.955
     - +0.205
     - new
   * - copy bit 42 (``spare_12_13_dfrbp_1/D``)
     - +4.975
     - +0.513
     - new
   * - later reset view (``spare_10_13_dfrbp_1/D``)
     - +18.194
     - +0.294
     - new
   * - ``reg_rdata[5]``, ``[8]``, ``[9]``, ``[16]``
     - +3.963, +3.740, +3.326, +2.673
     - +0.369, +0.359, +0.410, +0.378
     - +4.266, +4.414, +4.060, +3.529 and +0.280, +0.241, +0.226, +0.247
   * - ``clknet_leaf_144_clk_sample`` (7 sinks, now 8)
     - \-
     - +0.190
     - +0.189
   * - ``clknet_leaf_131_clk_sample`` (7, now 8)
     - \-
     - +0.205, at the new flop
     - +0.229
   * - ``clknet_leaf_31_clk_reg`` (7, now 8)
     - \-
     - +0.306
     - +0.304
   * - ``clknet_leaf_25_clk_reg`` (4, now 5)
     - \-
     - +0.159
     - +0.157

The routing session takes 10 s for global and detailed routing together, so
the change was judged on the routed result and these paths rather than at
global route.

Sign-off and own checks against release 1.1
-------------------------------------------

.. code-block:: text

   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS polecat_acq: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       16 of 16 items passed, 515 s
   PASS  electrical   28 of 28 items passed, 319 s
   PASS  slack        66 of 66 items passed, 332 s
   PASS  gatesim      24 of 24 items passed, 663 s
   SIGNOFF PASS polecat_acq_eco: 31 passed; not applicable: rebuilt, faults, record
   compare_layers: PASS, Via3 to TopMetal2 equal the release
   equivalence: polecat_acq PASS
   make signoff: every level and check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - Release 1.2 top
     - Source
   * - setup, worst mode and corner
     - +0.437 ns
     - +0.434 ns
     - sign-off ``slack``
   * - hold, fast corner
     - +0.114 ns
     - +0.114 ns
     - sign-off ``slack``
   * - data and clock transition, slow corner
     - 0.679 ns, 0.299 ns
     - 0.679 ns, 0.299 ns
     - sign-off ``electrical``, ``make handoff``
   * - fanout
     - 8 (limit 8)
     - 8 (limit 8)
     - sign-off ``electrical``
   * - sample-clock skew across the hierarchy
     - 0.473 ns slow, 0.204 ns fast
     - 0.473 ns slow, 0.204 ns fast
     - ``make check-skew``, ``make eco-check-skew``
   * - flat timing against the slice views
     - 64 passed
     - 64 passed, setup +0.251 ns and hold +0.056 ns inside a slice
     - ``make flat-timing``, ``make eco-flat-timing``
   * - clock trunks
     - 915 items passed (304 trunks)
     - 915 items passed (304 trunks)
     - ``make check-trunks``, ``make eco-check-trunks``
   * - static IR drop, worst rail
     - 0.19%
     - 0.19%
     - sign-off ``ir``
   * - power, one-channel workload
     - 152.74 mW
     - 152.77 mW
     - sign-off ``power``
   * - wire length
     - 4,150,448 um
     - 4,158,401 um
     - sign-off ``routing``
   * - DRC and LVS
     - clean (main rules)
     - clean (main rules)
     - sign-off ``drc``, ``lvs``
   * - cells added, removed, moved, resized
     - \-
     - 0, 0, 0, 0 (94 nets rerouted)
     - sign-off ``frozen``
   * - equivalence with the RTL
     - routed netlist proved
     - routed netlist proved against the patched RTL, x free; sign-off
       ``equiv`` and ``rtl`` pass
     - ``make eco-equivalence``
   * - four-state reset
     - 20 passed on the RTL
     - 21 passed on the changed routed netlist, the unknown start shown on
       snapshot bit 42 and the gap flag read 0 after reset
     - ``make fourstate``, ``make eco-fourstate``
   * - scan shift
     - 29 passed
     - 29 passed; the four new flops are on no chain
     - ``make eco-scan-sim``

The four-state run on the changed netlist fails, as it must, on a copy whose
snapshot bit is held in reset by its tie net ("snapshot bit 42 unknown before
the first clock edge"). On a netlist the reset flops clear while the resets
are held, before any clock edge, so the bench's check that the run starts
unknown reads snapshot bit 42 there instead of the outputs.

The patched bench passes every run on the RTL (``make eco-bench``, 12 runs
and the fault run) and on the synthesized and final netlists (sign-off
``gatesim``, 24 items). Sign-off's draw of mutants caught 29 of 30 (control
20 of 20); the survivor is in the readout engine, which the change does not
touch, and cannot be seen at the ports. Lines are covered at 99.7% and
branches at 99.4%.

Hand-off and release bars
-------------------------

``make handoff``, run after that sign-off from a clean checkout of
``5430bde`` (the same layouts; 1,074 s), wrote the changed top's views in
``build/handoff/polecat_acq_eco`` and timed them from those files alone in
fresh sessions: setup +0.434 ns at ``u_combiner.stage7_hits[50]`` (func and
capture, slow), hold +0.114 ns at ``u_reset_dist.stage2[2]`` (fast), data
transition 0.679 ns and clock transition 0.299 ns at the slow corner, each at
the release's worst endpoint or net. Its LEF equals release 1.1's apart from
the place of the VDD and VSS pin sections; its Liberty has the same 817 pins
and 1,638 arcs at each corner, 281 to 283 of them with moved values, the
largest the register port's setup (up to 0.67 ns longer at the slow corner,
against 20 ns). The comparison fails on a LEF with one pin moved and on a
Liberty file with one pin turned into an output.

.. code-block:: text

   compare_views:   same sections apart from the header comments (12307 lines), with PIN VDD, PIN VSS in another place
   compare_views:   1638 arcs, 281 differ
   compare_views: PASS, 0 pin or LEF differences
   eco-handoff: the view comparison fails on a moved pin and on a turned pin, as it must

``signoff run signoff/polecat_acq_eco.toml --release`` on the same layouts,
with the figures of the clean run in ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS polecat_acq_eco: 32 passed; not applicable: rebuilt, faults

What was not checked
--------------------

- The bench observes the ARM's arrival cycle only in its bound checks
  (``make eco-bench``); sign-off's bench, without them, checks the flag
  around an ARM only at the points it can see from the ports.
- Hand mutants of the change that no port can show survive: a clear of three
  cycles instead of four (the rings report stopped in the fourth), the flag
  taken from slice 0 (the slices differ only under a forced fault), and the
  reset value of the later reset view (overwritten before any access).
- Every sample domain reset of the bench is seen by the register domain on
  this RTL, so the rule for a reset it does not see is exercised only on
  damaged copies.
- The kit's extra DRC rules are left out at the top, as in release 1.1.

