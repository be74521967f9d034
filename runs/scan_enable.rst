Test controls timed in shift mode
=================================

The limits of both levels give ``scan_*`` and ``test_mode`` an input and
output budget of 10 ns in shift mode, and the requirements ask for setup and
hold in every mode. Up to commit ``e60e271`` the shift constraints of both
levels set case analysis 1 on ``scan_en`` and ``test_mode``, func and capture
held them constant too, and the port budgets reached ``scan_in`` and
``scan_out`` only. In no sign-off mode was a path from either control timed,
and the only timing of the scan enable network was the flow SDC's, with a
0 ns input delay and, at the top, a multicycle of six sample periods. This
record gives the change, the attempts at the top, and the sign-off of the
result.

Change
------

- ``constraints/acq_slice/shift.sdc`` and ``constraints/polecat_acq/shift.sdc``
  set no case analysis. The slice's ``ports.sdc`` gives both controls the
  10 ns budget against the mean clock arrival in shift mode. The top's shift
  file gives each control the budget against ``clk_sample`` and against
  ``clk_reg``, since each reaches registers of both, and cuts the paths from
  one clock's budget to the other clock's registers with two false paths
  through the control ports.
- Func and capture keep both controls constant, as those modes define them
  (0 and 0, 0 and 1). The flow SDC is unchanged, so the layouts are release
  2.1's: the rebuilt layouts give the same cell area, wire length, slack and
  power figures as the build of ``f6bcb6c`` (``runs/signoff.csv``).
- The top's ``[[crossing]]`` entry for the reset synchronizers that clear each
  other's domain view now names shift beside func: with ``test_mode`` free,
  the synchronized path stands beside the bypass, and the first top run
  failed ``crossings`` with four unlisted crossings
  (``u_reset_sync_reg.stage2`` to ``u_config.u_reg_reset_view.stage2`` and
  the other way).
- ``make flat-timing`` checks in shift mode that the two controls reach every
  scan enable pin (``SCE``) of the scan flops and clock gates of both levels,
  times each pin against its own register's clock, and gives each control's
  longest delay from its port. With ``tests/cases/shift_controls_held.patch``
  (case analysis back on both controls) applied to a copy of the
  constraints, the check reported no timed path from either port and 0 of
  11,569 pins reached, and exited 1 (fast grade, fast corner, on the layouts
  built from ``e60e271``).

Attempts at the top
-------------------

Each attempt was judged with ``signoff run --only`` on the layouts built from
``e60e271`` (the same layouts), or in an OpenSTA session on that run's
slow-corner extraction.

1. Budget against both clocks, with false paths from one clock through the
   control ports to the other: slack, clocks, sdc and electrical pass at
   both grades. ``constrained`` fails: it takes the cut paths (1,384
   endpoints from ``clk_sample`` to ``clk_reg``, 8,422 the other way) for
   clock-domain crossings without a bound. ``exceptions`` fails: it reports
   that the two false paths match no path. In the OpenSTA session the same
   false paths take the ``clk_sample`` to ``clk_reg`` endpoints from 1,437
   to 53.
2. The same false paths through the first cells that the control nets drive,
   in place of the ports: the same two failures, with the same counts.
3. No cut, so that each register is also timed against the other clock's
   budget as if the two clocks were in phase: ``constrained`` fails as
   before, and ``slack`` fails too, with recovery at
   ``u_config.u_reg_reset_view.stage2`` of -8.571 ns (the crossing bound of
   one sample period in ``crossings.sdc`` catches ``test_mode`` through the
   reset bypass) and hold of -0.020 ns at ``u_crossbar.smp_data[317]/SCE``
   (slow corner), both on paths that the cut of the first attempt removes.
4. A bound of one sample period on the paths between the clocks, which is
   the most that the limits allow for any ``set_max_delay``: ``test_mode``
   to a ``clk_reg`` gate in ``u_config.u_reg_block`` misses it by 9.62 ns
   (arrival 15.86 ns, the 10 ns budget included, against 6.24 ns).

A control that reaches registers of two clocks with no fixed phase, and
carries a 10 ns budget, cannot meet a crossing bound of one sample period on
the paths between them, and a cut counts as no bound. The first form stands:
it times every register against its own clock's budget and passes slack. Its
two failing checks are listed in ``signoff/pending`` as tool items. The
slice has one clock and passes every check.

Sign-off
--------

``make signoff`` from a clean checkout of ``e07df23`` (``THREADS=6``) ran for
4,119 s. Its verdicts:

====================  ==============  ==================================================
Configuration         Verdict         Open
====================  ==============  ==================================================
``acq_slice``         SIGNOFF PASS    nothing, 29 checks passed
``acq_slice_175``     SIGNOFF PASS    nothing, 29 checks passed
``polecat_acq``       SIGNOFF OPEN    ``constrained`` (crossings/shift) and
                                      ``exceptions`` (paths); 28 checks passed
``polecat_acq_175``   SIGNOFF OPEN    the same; 28 checks passed
====================  ==============  ==================================================

The top is therefore not signed off. ``make signoff`` reported
``failed: sign-off:polecat_acq sign-off:polecat_acq_175``, and every own
check of the run passed (flat timing 164 items, 12 more than before: the
three shift-mode control checks in each of its four shift runs). The top's
extra DRC rules took 1,918 s and were clean.

Worst slack of the two controls in the shift runs of sign-off, over every
path from the port (setup at the slow corner, hold at the fast corner; both
grades give the same figures, since shift runs at 40 ns at both):

================  =========  ==========  =================================================
Level             Control    Setup (ns)  Hold (ns)
================  =========  ==========  =================================================
``acq_slice``     scan_en    +25.102     +0.175 (``g_unit[0].u_unit.hits_stored[7]/SCE``)
``acq_slice``     test_mode  +28.415     +0.322 (``g_unit[1].u_unit.u_gate.u_cell/SCE``)
``polecat_acq``   scan_en    +20.824     +0.240 (``u_readout.u_reorder.buffer[338]/SCE``)
``polecat_acq``   test_mode  +24.343     +0.471 (``u_slice_3/test_mode``)
================  =========  ==========  =================================================

The top's setup figure of ``test_mode`` is a recovery check, at
``u_reset_dist.stage1[1]``, through the reset bypass.

Flat across the hierarchy (``make flat-timing``, sign-off's extraction of
each level, shift mode), both controls reach all 11,569 scan enable pins:
``scan_en`` 11,467 scan flops and the 17 gates that take it, ``test_mode``
the other 85 gates. Each pin timed against its own clock:

=========  ======  ==========  ==========  ========================================
Control    Corner  Setup (ns)  Hold (ns)   Longest delay from the port
=========  ======  ==========  ==========  ========================================
scan_en    slow    +20.904     +0.472      8.121 ns, ``u_slice_3/u_packer.write_data[32]/SCE``
scan_en    fast    +26.195     +0.186      3.276 ns, ``u_slice_0/u_packer.write_data[32]/SCE``
test_mode  slow    +25.026     +1.183      3.612 ns, a gate in ``u_config.u_reg_block``
test_mode  fast    +27.879     +0.428      1.429 ns, a gate in ``u_config.u_reg_block``
=========  ======  ==========  ==========  ========================================

Nothing was left to close on the layouts, so no ECO or new layout was run.
``make handoff`` on the same build (462 s) wrote the shift SDCs with the
controls' budgets and timed both levels from the hand-off files alone at both
grades; at the top, shift mode gave setup +1.937 ns (standard, slow corner)
and hold +0.111 ns (fast corner), the worst paths being those of the reset
distribution, not of the controls.

Early sign-off
--------------

The early run reads only the rows of ``signoff/pending`` whose key begins
with ``early/``. On the top placed from ``a602b3c`` the early runs of
``polecat_acq`` and ``polecat_acq_175`` failed the same two items as the
whole run and passed ``lock`` and ``sdc``::

    FAIL  constrained  25 of 26 items passed, 32 s
            fail crossings/shift: clk_sample to clk_reg: no bound on the paths to
            u_config.u_cmd_ack_sync.q$_DFF_P_/SCE, ... and 1382 more; clk_reg to
            clk_sample: no bound on the paths to ... and 8420 more
    FAIL  exceptions   2 of 3 items passed, 32 s
            fail paths: 2 of 24 exceptions match no path in any mode:
            set_false_path at constraints/polecat_acq/shift.sdc:26, ...:27

With the two items listed again under ``early/polecat_acq*`` keys, both runs
end SIGNOFF PARTIAL with the items OPEN, and CI runs the early sign-off of
all four configurations again. On a clean clone of ``21790ac`` with an empty
HOME, CI passed 18 steps in 836 s, the top's early runs in 41 s each. A run
of ``lock``, ``constrained`` and ``exceptions`` on the routed top still reads
the whole run's rows and ends SIGNOFF PARTIAL.

Not run: ``signoff run --release``, which admits no open item and so cannot
pass the top while the two items stand.
