==========================
polecat-acq timing budgets
==========================

polecat-acq is timed at two levels, ``acq_slice`` and ``polecat_acq``, in three
modes each, and at two speed grades. The constraints of a level stand in
``constraints/<level>/`` and are arranged by clock and interface.
``clocks.sdc`` creates the clocks and reads the long-life grade, ``ports.sdc``
sets drivers, loads and the port budgets, and at the top ``crossings.sdc``
bounds the paths between the two clocks. A mode file reads the sample clock's
grade, sets the periods and the case analysis of its mode and then reads these
files. One set of files serves both speed grades. Each level has a sign-off
configuration for each grade, which lists the three mode files, and the layout
flow reads ``flow.sdc``.

.. list-table::
   :header-rows: 1

   * - file
     - clk_sample
     - clk_reg
     - scan_en
     - test_mode
   * - ``func.sdc``
     - grade period
     - 20 ns
     - 0
     - 0
   * - ``capture.sdc``
     - grade period
     - 20 ns
     - 0
     - 1
   * - ``shift.sdc``
     - 40 ns
     - 40 ns
     - timed, 10 ns
     - timed, 10 ns
   * - ``flow.sdc``
     - grade period
     - 20 ns
     - free
     - free

The grade period is 6.45 ns at the standard grade and 5.714 ns at the fast
grade. The slice has no ``clk_reg``. Every clock has a setup uncertainty of
0.2 ns and a hold uncertainty of 0.05 ns in every mode.

The flow SDC leaves ``scan_en`` and ``test_mode`` free, so that placement and
repair see the shift paths and fix their hold. Both controls stay still around
every capture, so they are given the whole period of each clock they reach. At
the top they are timed against both clocks, and two false paths keep a control
that is launched on one clock from being timed against the other.

The top's flow SDC also gives ``scan_en``, ``test_mode`` and every
``scan_in`` port a multicycle of six sample periods for setup (five for
hold). These ports change only in shift mode, whose clocks run at 40 ns, more
than six sample periods. Sign-off times them in shift from the ports at that
period, the controls with the same 10 ns budget as the chains, and holds the
controls constant in func and capture. Timed at one sample period,
the path from ``scan_en`` on the east edge to the scan-enable network inside
``u_slice_1`` missed by 0.32 ns on the narrower die, and repair would have
sized a tree for a timing that never occurs. The exception is in the flow SDC
alone, and the sign-off modes do not read it.


Sample clock grade
==================

The functional period of ``clk_sample`` stands in no constraint file. Every
mode file first reads ``constraints/sample_grade.sdc``, which takes the period
from the design description that the environment variable ``GRADE_DESIGN``
names. The func, capture and flow files use it as the sample period, and the
shift file sets its own 40 ns. No file holds the period, or a bound derived
from it, as a number. ``sample_grade.sdc`` stops with an error when
``GRADE_DESIGN`` is not set or when the description gives no period for
``clk_sample``.

.. list-table::
   :header-rows: 1

   * - grade
     - clk_sample
     - design descriptions
     - sign-off configurations
   * - standard
     - 6.45 ns (155 MHz)
     - ``designs/acq_slice.json``, ``designs/polecat_acq.json``
     - ``signoff/acq_slice.toml``, ``signoff/polecat_acq.toml``
   * - fast
     - 5.714 ns (175 MHz)
     - ``designs/acq_slice_175.json``, ``designs/polecat_acq_175.json``
     - ``signoff/acq_slice_175.toml``, ``signoff/polecat_acq_175.toml``

make sets ``GRADE_DESIGN`` to the description of the level it works on, at
the grade given by ``GRADE``. The default is ``GRADE=fast``, and
``make GRADE=standard`` selects the standard grade. Every layout is built at
the fast grade, so the layout stages run with the default. Each sign-off
configuration sets ``GRADE_DESIGN`` in the ``vars`` of each of its three
modes, to its own grade's description. Both grades are therefore judged
on the same databases, with the standard grade timing them at 6.45 ns.


Long-life grade
===============

The grade is written by ``flow/grade.tcl``, which reads the installed kit and
only ever tightens it. You run it from the repository as
``tclsh flow/grade.tcl``. It takes the kit from ``$PDK_ROOT/ihp-sg13g2``, and an
optional first argument names another kit folder and a second one another output
folder. It writes ``build/grade/grade.sdc`` (derates and transition limits) and
``build/grade/grade.tcl`` (the clock trunk rule). It stops with a message and a
non-zero exit when a Liberty file or the technology LEF is missing, or lacks a
value it needs.

Late delays of cells and nets are derated by 1.05 for on-chip variation times
1.06 for aging, which is 1.113. Early delays are derated by 0.95. The kit's
Liberty carries no derate of its own, and the script stops if it ever finds OCV
tables there, because it does not combine them with the grade.

The transition limit is the tighter of the grade's and the standard cells'
Liberty limits at the slow, typical and fast corners. The kit allows 2.507 ns
everywhere, so the grade's 0.8 ns on data nets and 0.4 ns on clock nets stand.
The SRAM's own pin limits (0.595 ns on its inputs) stay in its Liberty and are
checked at its pins.

Every clock net above the leaf buffers is routed on Metal4 or higher with a
non-default rule of twice the LEF width, and twice the smallest LEF spacing or
the spacing that the LEF asks for a wire of that width, whichever is larger.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF width
     - trunk width
     - LEF spacing
     - trunk spacing
   * - Metal4
     - 0.20 um
     - 0.40 um
     - 0.21 um
     - 0.42 um
   * - Metal5
     - 0.20 um
     - 0.40 um
     - 0.21 um
     - 0.42 um
   * - TopMetal1
     - 1.64 um
     - 3.28 um
     - 1.64 um
     - 3.28 um
   * - TopMetal2
     - 2.00 um
     - 4.00 um
     - 2.00 um
     - 4.00 um

The slice routes up to Metal5, so its trunks use the first two rows.
``grade.tcl`` gives the rule as ``clock_ndr_name``, ``clock_ndr_layers``,
``clock_ndr_width`` and ``clock_ndr_spacing`` (layer and value pairs, as
``create_ndr`` takes them).

Each clock gate drives its registers through a subtree of its own, so every
buffer below a gate stops with it. The tree builder places a gate among its
registers and taps it high on the tree, ahead of its registers by the delay of
the gate and its subtree. After the tree is built, the flow gives a gate
that drives registers, or more than one cell, a buffer of its own beside it.
The gate's output net then feeds exactly one tree cell and takes the trunk
rule like any other net above the leaf buffers. The flow finds the gates by
their cell, ``sg13g2_slgcp_1``, and not by name. ``make check-trunks`` lists
every gate with its output net and fails where that net drives a register,
lacks the rule, or runs below Metal4 beyond the pin access.


Register to register
====================

A sample-clock path at the standard grade has 6.45 ns less 0.2 ns of
uncertainty, 6.25 ns, for clock-to-output, logic, wire and setup at the slow
corner (1.08 V, 125 C). With the late derate of 1.113 this leaves 5.62 ns of
underated slow-corner delay. At the fast grade the path has 5.51 ns, which is
5.714 ns less the uncertainty, and this leaves 4.95 ns. A register-clock path
has 19.8 ns at both grades. Hold is checked with 0.05 ns of uncertainty at the
fast corner as well.

SRAM reads are the one exception. The SRAM's clock-to-output takes nearly the
whole period at the slow corner, and more than the fast grade's period once
derated, so its data output is captured on the second edge after the read.
``clocks.sdc`` of each level therefore sets a multicycle path of two cycles for
setup (and one for hold) from its SRAMs to their capture registers, the ring
SRAMs to ``u_memory.rdo_data`` in the slice and the segment-table SRAMs to
``u_seg_table.read_entry`` and ``read_timestamp`` at the top. The exception is
valid because the ring and the segment table allow no access on the edge after
a read. This rule is held in logic in every mode, and an assertion checks it in
every simulation.

Scan loads any state into the registers that drive the memory enables, and the
tester chooses the gap between the last shift edge and the first capture edge.
The exception must therefore hold without a rule on that gap or on the shift
period, and it does so for the following reasons.

* No memory is read or written while ``scan_en`` is high. The enable of each
  memory is gated by ``scan_en`` ahead of the memory wrapper, so the last shift
  edge launches no read, and DOUT holds still from before the shift until after
  the first capture edge. That edge may take DOUT into the capture register
  whatever the scan-loaded capture enable holds.
* The read marker that the capture enable follows (``memory_read`` in
  ``slice_memory``, ``sram_read`` in ``seg_table``) also gates the memory
  enable. A read launched on one capture edge is therefore never taken on the
  next, from any loaded state. At the top the gate sits after the registered
  enable ``sram_enable``, because scan can load that register and the marker
  with values that disagree.
* In shift the capture registers take their scan input, not DOUT.

The tester only has to settle ``scan_en`` before the first capture edge, which
the scan muxes require anyway. The assertions ``shift_quiet`` (no memory enable
while ``scan_en`` is high) and ``capture_spacing`` (no capture on the edge
after an access) stand beside the spacing assertions of both modules. The scan
shift simulation checks that every memory enable of both netlists stays low on
every shift edge.


Clock gates
===========

Every clock gate is the kit's integrated gate ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper. Its Liberty gives the enable (GATE) and the test input
(SCE) a setup and a hold check against the rising edge of the gate's own clock
pin (CLK), and the timer reports them as clock gating checks at GATE. The tree
reaches a gate's clock pin earlier than its registers, by the delay of the gate
and its subtree, so an enable has less time than a register path of the same
length. No constraint names the gates, and no exception covers their enables.

.. list-table::
   :header-rows: 1

   * - gates
     - test input
     - shift
     - capture
   * - release 1.0: ``trig_unit``, the configuration copy in ``cfg_sample``, every ``reg_shadow``
     - ``test_mode``
     - open
     - open
   * - every later gate
     - ``scan_en``
     - open
     - follows its enable

Holding the test input at 1 in shift and capture turns neither check off, so
the enable checks are timed in every mode. ``make flat-timing`` finds every
gate of both levels by its cell, reports the worst path into each GATE pin for
setup and for hold, and fails unless each gate has a timed check with no
negative slack. It does this in func, shift and capture, at the slow and the
fast corner, at both grades.

On the layouts of release 2.1 (``make signoff`` from a clean checkout of
``f6bcb6c``), every one of the 102 gates (seven in each slice, 74 at the
top) has both checks timed in every mode. The worst enable slack of each run
is given below, setup at the slow corner and hold at the fast corner. The
worst setup is the configuration copy gate, whose enable is decoded from the
sequencer state, and whose clock pin sees the edge earlier than the
sequencer register that launches the enable. The worst hold is a trigger
shadow register gate at the top, on ``clk_reg``.

.. list-table::
   :header-rows: 1

   * - grade
     - func setup
     - shift setup
     - capture setup
     - hold, every mode
   * - standard (6.45 ns)
     - 1.633 ns
     - 19.122 ns
     - 1.633 ns
     - 0.379 ns
   * - fast (5.714 ns)
     - 0.897 ns
     - 19.122 ns
     - 0.897 ns
     - 0.379 ns

You can see a single check with ``report_checks -to`` on a gate's ``GATE``
pin, for example ``u_config.u_cfg_sample.u_copy_gate.u_cell/GATE``, which the
timer reports as a clock gating check with the library setup time of the cell.

``make check-floorplan`` lists every gate with the nets on its test input and
enable, follows the test input through buffers and pairs of inverters to its
port, and fails unless the release 1.0 gates reach ``test_mode`` and every
other gate reaches ``scan_en``. ``TEST_MODE_GATES`` in each level's settings
lists the release 1.0 gates by name, with their count (5 in the slice, 65 at
the top); the other 2 slice gates and 9 top gates must reach ``scan_en``.
Each run of ``make check-floorplan`` also checks a copy of the placed slice
whose first trigger unit gate has its test input moved to ``scan_en``
(``tests/cases/def_gate_test_input.py``), and fails unless the check fails
there.


Port budgets
============

A port delay is the time spent outside the level. It counts from the mean
arrival of the clock at the level's registers, so that the clock tree's
insertion delay is not charged to the port. Before the tree is built the ideal
clock edge stands in. The flow must read the SDC again once the tree is built
and before timing repair, so that the budgets follow the tree. Every input is
driven by ``sg13g2_buf_4`` and every output drives 20 fF.

.. list-table:: Top level
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside
     - inside at 6.45 ns, less uncertainty
     - inside at 5.714 ns, less uncertainty
   * - converter buses
     - ``adc*``
     - clk_sample
     - 2.6 ns
     - 3.65 ns
     - 2.91 ns
   * - trigger-out
     - ``trig_*``
     - clk_sample
     - 3.2 ns
     - 3.05 ns
     - 2.31 ns
   * - readout
     - ``rd_*`` (both ways)
     - clk_sample
     - 2.9 ns
     - 3.35 ns
     - 2.61 ns
   * - register port
     - ``reg_*`` (both ways)
     - clk_reg
     - 10 ns
     - 9.8 ns
     - 9.8 ns
   * - scan, shift mode
     - ``scan_in``, ``scan_out``
     - chain's clock
     - 10 ns
     - 29.8 ns
     - 29.8 ns
   * - scan, other modes
     - ``scan_in``, ``scan_out``
     - chain's clock
     - 40% of the period
     - 3.67 ns, 11.8 ns
     - 3.23 ns, 11.8 ns

The budgets outside the block are given in nanoseconds and are the same at
both grades, because the converters and the parts that read trigger-out and
readout are no faster at the fast grade. The time inside is the functional
period less the uncertainty and the outside budget. At the fast grade the
converter inputs have 5.714 - 0.2 - 2.6 = 2.914 ns, trigger-out
5.714 - 0.2 - 3.2 = 2.314 ns, and the readout 5.714 - 0.2 - 2.9 = 2.614 ns
each way. The port paths of ``clk_sample`` thus lose the whole 0.74 ns by
which the fast period is shorter.

In shift mode every other port takes 40% of the 40 ns period. Scan chains 0 to
15 run through the slices and chains 16 to 18 through top registers on
``clk_sample``. Chain 19 is the top's chain on ``clk_reg``, and its ports are
timed against that clock.

``scan_en`` and ``test_mode`` are free in shift mode and take the scan chains'
10 ns budget, so that their paths to every scan multiplexer, clock gate test
input, memory enable and reset multiplexer of both levels are timed with the
extracted wires at every corner. At the top both controls reach registers of
both clocks, so each has the budget against ``clk_sample`` and against
``clk_reg``, and two false paths keep a control's budget on one clock from
being timed at the other clock's registers, as in the flow SDC. Sign-off's
``constrained`` check counts those cut paths as crossings without a bound, and
its ``exceptions`` check finds no path for the two false paths, which the
timer applies; both stand open in ``signoff/pending``. ``make flat-timing``
checks in shift mode that the two controls reach all scan enable pins of both
levels, times each pin against its own clock, and gives each control's longest
delay from its port.

In func and capture mode the top cuts the scan inputs of chains 0 to 15 from
the slices' ``scan_in`` pins, with ``set_false_path -from`` the ports
``scan_in[0]`` to ``scan_in[15]`` ``-to u_slice_*/scan_in*``. With
``scan_en`` at 0 the scan mux of every slice register takes its functional
input, but the cells' setup and hold checks on the scan data input carry no
condition on the scan enable, so the slice view and flat timing still time
these paths. ``make flat-timing`` gives the proof in each of the two modes.
It times both netlists flat with the mode's case analysis and fails if a path
from these ports reaches a slice register anywhere but at a scan data input
whose scan enable is held at 0. In shift mode the ports are timed in full.

The slice boundary is registered on both sides. A boundary path takes one
sample period, shared out as a slice side, a top side and a fifth of the period
for the wire between the slice pin and the top's logic. The trigger summaries
give the top more, because the top joins the states of four slices before its
register. The shares are fractions of the period, so they scale with the
grade. The slice's port delay is 75% of the period for ``tu_*`` (4.84 ns at
6.45 ns, 4.29 ns at 5.714 ns) and 60% for every other port (3.87 ns and
3.43 ns).

.. list-table:: Slice boundary
   :header-rows: 1

   * - ports
     - slice side
     - top side
     - slice port delay
     - inside at 6.45 ns, less uncertainty
     - inside at 5.714 ns, less uncertainty
   * - ``tu_*`` outputs
     - 25%
     - 55%
     - 75%
     - 1.41 ns
     - 1.23 ns
   * - ``smp_*``, ``cfg_*``, ``ctl_*``, ``rdo_read``, ``rdo_addr``, ``rst_n``
     - 40%
     - 40%
     - 60%
     - 2.38 ns
     - 2.09 ns
   * - ``ring_*``, ``rdo_data`` outputs
     - 40%
     - 40%
     - 60%
     - 2.38 ns
     - 2.09 ns

The slice's ``rst_n`` is timed as a synchronous input, because in functional
mode the top releases it from its reset distribution registers on
``clk_sample``, and every slice must leave reset in the same cycle. Its tree
reaches every register of the slice within 2.38 ns at the standard grade and
2.09 ns at the fast grade, less the recovery time, so it is the tightest input
of the slice. These budgets stand as ``[[timing.port]]`` entries in both slice
configurations, written as percentages of the period.


Resets and crossings
====================

The reset ports of the top are asynchronous. Each raw port is bounded to one
functional sample period of the grade (6.45 or 5.714 ns) from the port, in
every mode, with the clock latency ignored and no removal check. In functional
mode the port reaches only its reset synchronizer. In the test modes
``test_mode`` makes the synchronizers transparent, and the port then reaches
every register of its domain within the same bound.

``clk_reg`` and ``clk_sample`` have no fixed phase and cross only inside the
configuration block. Every crossing is bounded to one functional sample period
of the grade with ``set_max_delay -ignore_clock_latency`` and has no hold
check. No path between the clocks is cut entirely, and no clock group is
declared, so a crossing that misses these exceptions shows as a failing path.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
   * - handshake requests
     - ``cmd_req``, ``status_req`` on ``clk_reg``
     - ``*_req_sync.stage1*/D`` on ``clk_sample``
   * - handshake acknowledges
     - ``cmd_ack``, ``status_ack`` on ``clk_sample``
     - ``*_ack_sync.stage1*/D`` on ``clk_reg``
   * - reset state of the other domain
     - each domain's synchronized reset
     - ``RESET_B`` of ``u_sample_reset_view`` and ``u_reg_reset_view``
   * - shadow registers and command bits
     - ``*.u_reg_block.*.q*`` (outputs of the ``reg_shadow`` instances),
       ``*.cmd_bits*``
     - ``clk_sample`` registers that copy them
   * - command result and status snapshot
     - ``*.cmd_result*``, ``*.status_snapshot*``
     - ``clk_reg`` registers that take them

The held data is bounded like the request or acknowledge that qualifies it. It
therefore settles before the two synchronizer stages let the other domain take
it. The gap flag's snapshot bit (bit 42, STATUS[5]) is part of
``status_snapshot``, so the snapshot's exception covers it.

The bound of the crossings and of the reset ports is the functional sample
period of the grade in every mode, shift and capture included. In shift mode
it is not the 40 ns shift period. Sign-off holds these bounds to the grade's
limit of one functional sample period in every mode, so a bound taken from
the mode's own period would fail the shift mode at both grades.


Slice timing views
==================

The top is timed with the slice's Liberty views rather than its netlist.
``flow/abstract.tcl`` writes one view for each corner, each in a session of
its own, from the routed slice with the slice's ``flow.sdc`` and the grade's
derates set. It reads the wires as sign-off extracts them: the routed DEF
with the kit's rules and via resistance, and the wire capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one (``WIRE_CAP_SCALE`` in
``flow/settings.mk``). The platform's wire settings, which the constraints
read, cut the via resistance to a tenth, so the views do not extract again
in their own session.

The grade reaches every top-level path once, through two mechanisms:

* The view's setup, hold, pulse-width and minimum-period checks already hold
  the grade. A setup check of an input is the late internal data delay plus
  the register's setup time less the early internal clock latency, and a hold
  check is the other way round.
* The view's clock-to-output arcs are written without derates, whatever the
  session sets. The top's ``set_timing_derate -cell_delay`` scales them as it
  scales any cell, late by 1.113 and early by 0.95.

The timer never scales a check arc by ``-cell_delay``. It would scale one by
``-cell_check``, but that would multiply a hold check by the early factor and
so shrink it. The top therefore sets no derate of its own on the slice's
library cell. The two other conventions were measured against flat timing of
both levels in func mode, and each hides a loss of slack:

.. list-table::
   :header-rows: 1

   * - convention
     - inputs, setup, slow
     - inputs, hold, fast
     - outputs, setup, slow
     - outputs, hold, fast
   * - views with the grade, top derate as for any cell (used)
     - -3 ps
     - +2 ps
     - -14 ps
     - 0 ps
   * - views with the grade, top derate of 1.0 on the slice
     - -3 ps
     - +2 ps
     - +156 ps
     - +36 ps
   * - views without derates, top derate as for any cell
     - +123 ps
     - +57 ps
     - -14 ps
     - 0 ps

Each figure is the worst hierarchical slack less the worst flat slack over the
paths into the slice inputs or from the slice outputs to top registers, so a
positive figure is a view that hides a loss of slack. The figures come from
the run recorded as *Slice timing views*.

``make flat-timing`` times both levels flat and the top on the views, at the
slow and the fast corner and in func, shift and capture mode, with the same
wires in both sessions. For setup at the slow corner and hold at the fast
corner it compares two sets of boundary items, each slice input by the top pin
that drives it and each top register that a slice output feeds. The worst
slack of each set must agree within 20 ps, and each item within 100 ps. The
view lumps the slice's wire from a pin to its first cell into the pin's
capacitance, which differs from the flat load only by the wire's resistance,
and its tables interpolate the transition at the clock pin. Flat timing joins
the two levels' wires of each net that crosses a slice pin into one net and
grounds the coupling capacitance of the slice's side at its own node. The
timer grounds every other coupling capacitance in the same way, but would
drop these, because their nodes belong to the slice's inner net. On the build
of commit ``d4c1124`` the worst items of both sets then agree within 1 ps at
the slow and the fast corner (record *Flat timing of the slice inputs*).
Paths that start or end at a top port are left out, because their budgets
count from the mean clock arrival over the registers, and the flat netlist
has the slice registers among them.

The views are written from ``flow.sdc``, with ``scan_en`` and ``test_mode``
free, so each view holds the slice's paths of every mode at once. They are
written from the layout of the fast grade, and the top is judged on the
same views at both grades.


Hand-off constraints
====================

``make handoff`` writes one SDC file for each mode and level into
``build/handoff/<level>/``. Each file is generated by
``scripts/handoff_sdc.tcl``, which reads the mode file with every constraint
command recorded, and writes each command with its values and object names
spelled out, under the comment that stands above it in the source. The files
therefore read nothing else. They hold the clocks and their uncertainty, the
grade's derates and transition limits, drivers and loads, the port budgets, the
case analysis and every exception with its reason, and they end with the clocks
propagated. The periods and bounds in them are those of the grade that make is
given, the fast grade unless you set ``GRADE=standard``. A port budget counts
from one register pin, the one nearest the mean clock arrival at the slow,
typical and fast corners together. Sign-off picks that register at each corner
on its own, so a port path may differ by the few picoseconds between the two
registers' arrivals.


Synthesis and layout
====================

The SDC files read ``build/grade/grade.sdc``, ``/opt/signoff/sdc.tcl``,
``constraints/sample_grade.sdc`` and the design description that
``GRADE_DESIGN`` names. Run ``flow/grade.tcl`` before synthesis, set
``GRADE_DESIGN`` (make sets it from ``GRADE``), and allow synthesis to read the
folders ``/opt/signoff``, ``build/grade``, ``constraints`` and ``designs``.
Register and pin names in ``crossings.sdc`` are those of the flat netlist. The
shadow registers are found by the outputs of their ``reg_shadow`` instances
(``u_config.u_reg_block.g_channel[0].g_unit[1].u_levels.q[3]``, for example),
and the qualified crossings of both top sign-off configurations name the same
registers (``u_config.u_reg_block.*.q*`` and
``u_config.u_reg_block.cmd_bits*``). If a register of the configuration block
is renamed, check that every exception still matches its paths. A pattern that
matches nothing leaves the path timed between the nearest edges of the two
clocks, and the early sign-off checks report the unmatched name.
