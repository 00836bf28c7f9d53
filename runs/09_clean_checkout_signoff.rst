Sign-off from a clean checkout
==============================

Run full5 is ``make signoff`` (its sign-off folder build/signoff/full) in a fresh clone of commit 1eb48bd, whose design is that of run 12 (0b891d7): the
build folder empty, the make run with an empty HOME and 8 threads for the flow. It rebuilt synthesis, every layout
stage, the ECO stage, the GDS and the hand-off views, then ran ``signoff run signoff/scc.toml --out build/signoff/full``
and after it the project's own checks (``make check check-outline check-route equiv scan-sim xcheck clock-check
bus-plan-check views-check``). make ended with exit status 0 after 2 h 52 min: the flow through the GDS in 18 min
(clock tree 284 s, global route 136 s, detailed route 211 s, ECO 87 s), the views in 4 min, the sign-off run in
2 h 4 min, the own checks in 27 min.

The sign-off run
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 93 s
   PASS  bench        16 of 16 items passed, 133 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  mutants      2 of 2 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 509 s
   PASS  crossings    10 of 10 items passed, 546 s
   PASS  rtl          6 of 6 items passed, 847 s
   PASS  gatesim      22 of 22 items passed, 1249 s
   PASS  placement    4 of 4 items passed, 1641 s
   PASS  drc          3 of 3 items passed, 2129 s
   PASS  power        5 of 5 items passed, 2151 s
   PASS  lvs          7 of 7 items passed, 2886 s
   PASS  grid         7 of 7 items passed, 3062 s
   PASS  parasitics   3 of 3 items passed, 3474 s
   PASS  electrical   19 of 19 items passed, 3474 s
   PASS  slack        57 of 57 items passed, 3488 s
   PASS  corners      14 of 14 items passed, 3491 s
   PASS  ir           2 of 2 items passed, 4890 s
   PASS  macros       23 of 23 items passed, 4900 s
   PASS  exceptions   3 of 3 items passed, 6312 s
   PASS  constrained  26 of 26 items passed, 6314 s
   PASS  clocks       18 of 18 items passed, 6315 s
   PASS  sdc          31 of 31 items passed, 6317 s
   PASS  routing      6 of 6 items passed, 7404 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scc: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check found the committed views equal to those that the rebuilt database gives, and the record check
found the figures within its tolerance of runs/signoff.csv. Of the 117 figures in the run's report, 116 are equal to
those of full4 (runs/07_signoff_of_run_12.rst) to the last digit: setup +11.2 ps at SS, hold +6.9 ps (func, FF) and
+7.6 ps (shift and capture, FF), 178.5 mW, drop 1.65% on VSS (the larger rail), 92,499 synthesized cells in sign-off's
count, 107,244 placed. The one that differs is the wall time of the RTL simulation (35.7 s against 29.7 s).

The own checks
--------------

.. code-block:: text

   check_placement: all passed
   pass outline pins: 350 frozen pins, 0 differ in build/scc/final/scc.def
   pass slvt share: 0 of 101040 cells, 0.0% (limit 25%)
   PASS route checks
   scan shift passed: 16 chains, 8500 cycles
   XCHECK PASS
   func ss clk: 26927 registers, insertion 469.4 to 510.1 ps, mean 481.5 ps, skew 40.7 ps
   func ss clk: 327 port registers, largest offset from the mean -11.6 ps at u_output.port_last$_DFFE_PP_, limit 35.5 ps
   hold buffers: 4194
   bus plan check passed: 34 stations and 26 segments
   views geometry: the LEF agrees with pins.csv, the outline, the DEF and the GDS
   trial func SS: ... worst slack 249.0 ps setup, 39.9 ps hold
   trial func FF: ... worst slack 459.7 ps setup, 0.9 ps hold
   views timing: models, SDC and trial agree with the flat timing within 5 ps

The equivalence proof of ``make equiv`` ended with the verdict EQUIVALENT, with scan_en held at 0 as tools/equiv.yaml
sets it; its log is in build/scc/equiv. The bad inputs of these checks are not part of ``make signoff``; CI runs
them. The placement check ran on the placed design and, for the outline, on the ECO's and the final DEF. The clock
check's insertion, skew and port-register figures and the hold buffer count equal run 12's in
runs/07_signoff_of_run_12.rst and doc/integration.rst.

Not run
-------

This run did not record (``--record``) and was not a release run, and the recorded run full4 stands as it is. The
release run release2, ``--release`` in the same clone at commit de9d238, followed on the rebuilt database and ended
SIGNOFF PASS with 30 checks passed (doc/release.rst).
