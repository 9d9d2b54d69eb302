Eleventh whole sign-off run
===========================

The run of the release commit itself. ``make signoff THREADS=12`` ran in a clean checkout of commit
df83bf6 (tag ``release-3.0``) with an empty build folder and ``HOME`` set to an empty folder, from
21:00 to 22:26 (UTC, 85 min 43 s), and exited 0 with the ``signoff`` command's verdict SIGNOFF PASS
and every own check and all ten fault demonstrations passing. Commit df83bf6 changes no input of the
flow or of the ``signoff`` command against commit 74d9cda of the tenth whole sign-off run.

The final DEF is the tenth run's byte for byte (``6_final.def``, MD5 5a2c0b09...), and so are
``6_final.odb``, the global-route database, the Liberty models and the LEF abstract. The GDS files
differ in their bytes and were not compared shape by shape. Every figure of the ``signoff``
command's report equals the tenth run's, the run time of the bench aside, and ``--record`` left
``runs/signoff.csv`` as the tenth run wrote it. The clock tree check again gave 3.124 ns of
insertion delay and 0.530 ns of skew.

``make handoff THREADS=2`` ran from 22:16 beside the ``signoff`` command, wrote every view and
stopped at the read-back, whose report equals the tenth run's (``ring_rst_n ss setup 0.382``, see
*Tenth whole sign-off run*). ``make fault-liberty-derates`` with the new last test, run on its own
on these views, passed.

``signoff run signoff/rebinner.toml --release`` ran on this run's database from 22:26 to 22:51 in
an output folder of its own: SIGNOFF PASS, 30 checks passed, the ``record`` check among them (17 of
17 figures), with frozen, rebuilt, levels and faults not applicable.

The record, the README and the layout picture of the tenth run stand for this run as well. What
was not run: gate-level simulation and mutants at three and four taps.
