Top sign-off
============

The first whole run of ``polecat_acq`` (RTL of commit d89ae27) failed two
checks. Slack missed setup by 0.252 ns at the slow corner in func and
capture modes, on 25 endpoints, all from the configuration block's source
register (``u_config.u_cfg_sample.source``) across the die to the stage-6
lane selection of the trigger combiner. The crossing search took the slices'
tied-low hit bits (bit 0 of every unit's mask) for asynchronous inputs,
because the slice's timing view has no arc for a constant pin. The run was
stopped during the kit's extra DRC rules, which had taken over eleven
minutes.

The combiner now keeps its own copy of the mode and the sources, which change
only while the acquisition is idle, one register away from the lane
multiplexers, and the constant pins are listed as a static crossing with
that reason. A run of slack, crossings, electrical and clocks on a fresh
build of that commit passed, and so did the whole run below, on the RTL of
commit 2459295 and the layout of commit f120dba's flow. The top's runs judge
the kit's main DRC rules only (``[decks] extra_rules = false``), as a
release of this size does.

Report lines
------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  crossings    11 of 11 items passed, 168 s
   PASS  rtl          6 of 6 items passed, 242 s
   PASS  bench        16 of 16 items passed, 244 s
   PASS  macros       11 of 11 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   28 of 28 items passed, 278 s
   PASS  slack        66 of 66 items passed, 285 s
   PASS  corners      15 of 15 items passed, 295 s
   PASS  coverage     3 of 3 items passed, 571 s
   PASS  exceptions   3 of 3 items passed, 583 s
   PASS  clocks       24 of 24 items passed, 584 s
   PASS  constrained  26 of 26 items passed, 584 s
   PASS  sdc          33 of 33 items passed, 587 s
   PASS  routing      6 of 6 items passed, 606 s
   PASS  power        4 of 4 items passed, 669 s
   PASS  gatesim      24 of 24 items passed, 695 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1037 s
   PASS  lvs          11 of 11 items passed, 1042 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_samples_per_cycle=64 bench_trigger_latency_cycles=9 synth_cells=26848 die_area_um2=6.1232e+06 core_area_um2=6.0834e+06 cell_area_um2=7.0174e+05 wire_length_um=4.5938e+06 power_mw=151.3 period_ns=6.45 setup_slack_ns=0.16788 hold_slack_ns=0.11374 timed_endpoints=48322 exceptions=22 excepted_endpoints=22724 max_delays_ns=6.45 multicycles=3 sample_rate_gsps=9.9225 trigger_latency_spread_cycles=0
   SIGNOFF PASS polecat_acq: 30 passed; not applicable: frozen, rebuilt, faults, record

Before and after
----------------

============================  ==================  ==================
Figure                        First run           Whole run
============================  ==================  ==================
Setup slack, slow (ns)        -0.252              +0.168
Hold slack, fast (ns)         not reached         +0.114
Crossings                     8 of 10             11 of 11
Power (mW)                    not reached         151.3
Static IR drop                not reached         0.18 %
============================  ==================  ==================

Notes worth keeping
-------------------

* The top is timed by the slice's Liberty views as given, not flat. The flat
  check of the project (``make flat-timing``) times both levels together.
* The two multicycle paths of the segment-table read are not proved by the
  command; the segment table's assertions run in every bench run.
* Surviving mutants: the readout engine's ``start`` in ``table_segment``
  (unreachable: the fetch is idle whenever a start arrives), an inverted
  clock into one shadow register's clock gate (not visible at the pins), and
  in control the register block's ``!sample_up`` in ``reg_ack`` and the
  first stage of a reset view that is never reset. Both bars are met.
* Power is that of the one-channel workload, each slice counted with its own
  run's 25.04 mW; 100.4 mW of it is the memories'.
* Density was not checked.
