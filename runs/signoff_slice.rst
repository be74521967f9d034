Slice sign-off
==============

The first whole sign-off run of ``acq_slice`` was made on the routed slice of
commit 9e3d01b's flow (RTL of commit e4d97cd, with the ABORT fix of d89ae27
outside the slice). It failed two checks. The structure check found one
unread input, ``ctl_segment[7]``: with at most 32 segments of at least eight
words the segment base never needs the index's top bit, so the bit is listed
under ``[[allow]]`` with that reason. The record check had no figures yet.

The second run, with ``--record``, gave the verdict below and wrote the
slice's figures into ``runs/signoff.csv``.

Report lines
------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  placement    3 of 3 items passed, 8 s
   PASS  structure    7 of 7 items passed, 13 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  antenna      1 of 1 items passed, 21 s
   PASS  macros       7 of 7 items passed, 38 s
   PASS  crossings    4 of 4 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 44 s
   PASS  parasitics   3 of 3 items passed, 47 s
   PASS  corners      15 of 15 items passed, 49 s
   PASS  electrical   28 of 28 items passed, 50 s
   PASS  slack        63 of 63 items passed, 51 s
   PASS  clocks       15 of 15 items passed, 90 s
   PASS  constrained  26 of 26 items passed, 90 s
   PASS  exceptions   3 of 3 items passed, 91 s
   PASS  sdc          32 of 32 items passed, 97 s
   PASS  rtl          6 of 6 items passed, 267 s
   PASS  lvs          10 of 10 items passed, 269 s
   PASS  routing      6 of 6 items passed, 303 s
   PASS  bench        15 of 15 items passed, 316 s
   PASS  power        3 of 3 items passed, 325 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  ir           2 of 2 items passed, 349 s
   PASS  gatesim      24 of 24 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 466 s
   PASS  drc          3 of 3 items passed, 477 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_samples_per_cycle=64 bench_trigger_latency_cycles=9 synth_cells=11190 die_area_um2=6.6395e+05 core_area_um2=6.5159e+05 cell_area_um2=2.1565e+05 wire_length_um=9.1221e+05 power_mw=25.042 period_ns=6.45 setup_slack_ns=0.37814 hold_slack_ns=0.12416 timed_endpoints=15012 exceptions=8 excepted_endpoints=768 multicycles=3
   SIGNOFF PASS acq_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Notes worth keeping
-------------------

* The design has 10,575 of the 56,000 cells that the limits allow.
* The two multicycle paths of the ring read are not proved by the command.
  The slice's assertions (no access on the edge after a read, no write ever
  blocked) run in every bench run and in gate-level simulation.
* RC is the kit's nominal rules scaled by 1.12 and 0.88 for max and min.
* Static IR drop is computed with ideal supplies on the slice's eleven
  TopMetal1 pin shapes per rail; the top's own drop comes on top of it.
* Surviving mutants: ``stage_valid`` never reset (all), and in control the
  packer's ``~halt``, ``write_valid`` of ``format``, ``ring_armed`` never
  reset and ``lane_store``. Both bars are met (29 of 30 and 16 of 20 in the
  previous run).
* Density was not checked.
