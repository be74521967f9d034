Release 1.1
===========

``signoff run signoff/acq_slice.toml --release`` and then the same for
``polecat_acq`` ran on the build that ``make signoff`` had made from a clean
checkout of commit ``0584ccc`` (``runs/signoff_1_1.rst``), with the figures
of that run in ``runs/signoff.csv`` (the checkout's only change). The release
bars apply every check, with no item open, and compare the main figures with
``runs/signoff.csv`` within 2 %. Both levels gave SIGNOFF PASS. The slice
took about 21 minutes and the top about 33 minutes, while ``make handoff``
ran beside them on the same build.

Report lines
------------

::

   acq_slice
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  drc          3 of 3 items passed, 517 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 570 s
   PASS  bench        15 of 15 items passed, 679 s
   PASS  slack        63 of 63 items passed, 830 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  gatesim      24 of 24 items passed, 965 s
   PASS  mutants      2 of 2 items passed, 1261 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

   polecat_acq
   PASS  crossings    12 of 12 items passed, 582 s
   PASS  slack        66 of 66 items passed, 771 s
   PASS  drc          3 of 3 items passed, 1395 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1607 s
   PASS  lvs          11 of 11 items passed, 1607 s
   PASS  ir           2 of 2 items passed, 1613 s
   PASS  mutants      2 of 2 items passed, 1995 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS polecat_acq: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal those of ``make signoff``: slice setup +0.251 ns and hold
+0.056 ns, top setup +0.437 ns and hold +0.114 ns, die 4.683 mm2, 25.2 mW
per slice and 152.7 mW in all.

Hand-off views
--------------

``make handoff`` on the same build wrote both levels' GDS, LEF, Liberty of
each corner (each in a session of its own), netlists, SPEF and standalone
SDC, with a manifest of 13 files per level, and timed each level from those
files alone in fresh sessions. The fresh-session figures equal the sign-off
figures at the slow corner in every mode (slice +0.251 ns, top +0.437 ns)
and hold at the fast corner (slice +0.056 ns, top +0.114 ns). The top's fast
setup reads 2.214 ns against 2.212 ns at sign-off, on the ``rd_ready`` port
path. Worst transitions from the views are 0.682 ns (data) and 0.280 ns
(clock) in the slice and 0.679 ns and 0.299 ns at the top. The manifests say
``with uncommitted changes``, which is ``runs/signoff.csv`` as
``--record`` wrote it.

What the release leaves open
----------------------------

Nothing is listed in ``signoff/pending``. The kit's extra DRC rules were not
run at either level, as the command decides for a release of this size.
