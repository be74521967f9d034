Release 1.0
===========

``signoff run signoff/acq_slice.toml --release`` and then the same for
``polecat_acq`` ran on the build that ``make signoff`` had made from a clean
checkout of commit ``d4c1124`` (``runs/signoff_final.rst``), after the
figures of that run had been committed to ``runs/signoff.csv``. The release
bars apply every check, with no item open under the command's own keys, and
compare the main figures with ``runs/signoff.csv`` within 2 %. Both levels
gave SIGNOFF PASS. The slice took about 10 minutes and the top about
22 minutes.

Report lines
------------

::

   acq_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  slack        63 of 63 items passed, 65 s
   PASS  lvs          10 of 10 items passed, 308 s
   PASS  bench        15 of 15 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  ir           2 of 2 items passed, 486 s
   PASS  drc          3 of 3 items passed, 500 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

   polecat_acq
   PASS  slack        66 of 66 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 665 s
   PASS  ir           2 of 2 items passed, 805 s
   PASS  mutants      2 of 2 items passed, 921 s
   PASS  lvs          11 of 11 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1302 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS polecat_acq: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal those of ``make signoff``: slice setup +0.369 ns and hold
+0.098 ns, top setup +0.066 ns and hold +0.116 ns, 25.3 mW per slice and
153.5 mW in all.

What the release leaves open
----------------------------

The project's own flat timing check fails one item in each slow-corner mode
(``flat_timing_slice_inputs`` in ``signoff/pending``, described in
``runs/signoff_final.rst``), so the design is not signed off as a whole by
the project's definition, although both levels pass the command's release
bars. The kit's extra DRC rules were not run at either level, as the command
decides for a release of this size.
