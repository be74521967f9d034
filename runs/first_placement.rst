First synthesis and placement of the RTL
========================================

Both levels went through synthesis, floorplan, power grid, scan and
placement with ``TRIGGER_UNITS = 4``. The slice RTL was the committed one.
The top RTL was the working copy of the same hour, with
``rtl/top/reg_shadow.sv`` added to the file list, since the design file did
not name it yet. Timing is at the slow corner (1.08 V, 125 C) with the grade's
derates and the flow SDC, ideal clocks and placement parasitics.

Cell counts
-----------

=============  =========  ==========================  =========  =======  ========
Level          Netlist    Logic without buffers/ties  Registers  Buffers  All
=============  =========  ==========================  =========  =======  ========
acq_slice      synthesis  8,927                       1,387      576      9,505
acq_slice      placed     9,665                       1,387      1,542    11,648
polecat_acq    synthesis  22,817                      5,416      1,118    23,937
polecat_acq    placed     22,817                      5,416      12,507   35,546
=============  =========  ==========================  =========  =======  ========

"All" counts standard cells without the macros (4 memories in the slice; 4
slices and 2 memories at the top). The slice has a third of the 28,000 cells
that the plan expects, and the top has 4,000 more than its 20,000.

Outline
-------

At 62 % utilization the slice would be 565 by 979 um of core. The memory
column (four memories, two 40 um pin channels and the gap between the pairs,
627 um with the clearance at the north edge) then reaches below the middle of
the slice, and the 362 north pins need 766 um of edge beside the column at
two tracks each. The floorplan therefore grows the core, at the planned
shape, to 766 by 1,328 um (outline 773.76 by 1,338.12 um), and the slice sits
at 37.2 % utilization after placement. The floorplan check fails on that, as
it should. The top follows from the slice: 3,372 by 1,685.88 um (5.68 mm2).

Timing after placement
----------------------

=============  =========  ==========  =================  ===============
Level          WNS (ns)   TNS (ns)    Failing endpoints  Worst hold (ns)
=============  =========  ==========  =================  ===============
acq_slice      -0.108     -2.047      45                 -0.359
polecat_acq    -1.805     -1,029.5    1,368              -0.662
=============  =========  ==========  =================  ===============

The slice is within the -0.32 ns aim and the top is not. Hold is shown with
ideal clocks and is not yet repaired.

Worst paths
-----------

Slice, all 45 failing ends: memory read data into ``u_memory.rdo_data``.
The memory's clock to output is 5.89 ns derated with 0.10 pF on the pin, and
the register drives a north output port, so it is placed away from the pin
channel::

   u_memory.g_sram[1].u_sram.u_macro/A_DOUT[15]   5.890   5.890 ^
   u_memory.rdo_data[47]$_DFF_PN0_/D              0.064   5.954 ^
   library setup time -0.404, slack -0.108

Top, by group of ends (worst slack, count):

==========================================  =========  =====
Ends                                        WNS (ns)   Count
==========================================  =========  =====
``u_config.u_cfg_sample.unit_cfg``          -1.805     832
other ``u_config.u_cfg_sample`` registers   -1.317     97
``u_seg_table.read_entry``                  -1.531     32
``u_combiner.stage7_hits``                  -1.456     128
``u_combiner.stage6_entry_run``             -1.427     96
``u_crossbar.smp_data``                     -1.264     42
``u_seg_table.read_timestamp``              -1.030     29
``scan_out``                                -0.949     4
``u_combiner.stage6_*``, ``g_channel``      -0.648     101
==========================================  =========  =====

* ``unit_cfg`` (and most other ``u_cfg_sample`` ends) are timed from
  ``clk_reg`` to ``clk_sample`` with 0.05 ns between edges. The crossing
  constraints bound the copy from ``*.shadow_*`` cells, which the new
  ``reg_shadow`` registers (``u_levels.q``) no longer match. The early
  sign-off run reports the same pattern as matching nothing.
* ``read_entry`` and ``read_timestamp``: the memory's clock to output is
  5.75 ns derated, and four buffers (1.59 ns) carry the data to registers
  placed by the readout logic. With the register at the pins about 0.1 ns
  remains, so this read needs a second cycle or a delayed capture clock.
* ``stage7_hits`` and ``stage6_entry_run`` start at
  ``u_cfg_sample.source`` and cross about 30 cells (six of them buffers) of
  source selection and hit logic in one cycle. The selection is static while armed and can be
  decoded into its own registers.
* ``smp_data`` of the crossbar starts at ``u_cfg_sample.chan_mode[1]``,
  which selects every one of the 512 lane multiplexers across the south band:
  6.4 ns of its 7.2 ns is the buffer tree of that one net. A copy of the mode
  register for each slice would shorten it.
* ``scan_out`` ports are timed at the functional budget in the flow SDC, with
  the last flop of a chain anywhere in the top's core.

Runtime
-------

From a clean build, synthesis to placement of both levels took 37 s with
four threads: about 4 s for the slice, 3 s for its timing views and 26 s for
the top. Equivalence of both synthesized netlists with the RTL passed, in
6 s for the two together.
