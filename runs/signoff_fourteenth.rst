Fourteenth whole sign-off run
=============================

The release run of release 3.2: ``STATUS[11]`` mended, both mode constraints holding the block to
a 0.5 ns slew, the tree stage's new balance cells, the copied lock and the reset crossing's new
reason (record *Thirteenth whole sign-off run*), and the ECO's buffers by hand placed along the
routed wire. It gave SIGNOFF PASS with nothing pending and every own check and fault demonstration
passing. ``make handoff`` at the same commit wrote every view and passed the read-back, and then
stopped in ``fault-liberty-derates``; with the read-back's reference for reset pins changed in
commit 6cf53a4, ``make handoff`` on the same database exited 0 (below).

The run took two commands in one checkout, both with ``THREADS=12``, an empty ``HOME`` and the
same build folder, which was empty at the start:

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - time (UTC)
     - what ran
   * - first
     - 4feb77a, a clean checkout
     - 00:53 to 02:40
     - synthesis to the antenna stage; stopped as its ECO began routing, because the ECO of this
       commit was seen to leave five antenna diodes over the slew bound
   * - second
     - 537eb71
     - 02:40 to 03:57
     - ``make signoff`` again in the same checkout, moved to the later commit

Commits 5b9cbfe and 537eb71 change, among the flow's inputs, only ``flow/eco.tcl``. The stages
are redone when the content of their inputs changes, so the second command kept every stage up to
the antenna stage and ran the ECO, the final stage, the ``signoff`` command and every own check.
Up to the antenna stage the first part gave the thirteenth run's databases exactly
(``5_4_antennas.odb`` and its slow electrical report have the same MD5 sums), so its stage
figures are that record's.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage logs
   * - synthesis to antenna diodes
     - 02:32
     - as the thirteenth run: 78 spare clusters (2,340 cells), ``Inserted 6896 buffers in 2687
       nets`` in repair, WNS +0.280 ns and hold +0.048 ns after detailed placement, balance sinks
       2.963 to 3.319 ns, global route overflow 0, 0 router violations, 37 and 1 diodes, 0 antenna
       nets
   * - ECO
     - 03:03
     - before: setup +0.111 ns, +0.172 ns with ``scan_en`` and ``test_mode`` at 0, hold +0.065 ns,
       14 slew and load misses in the one-corner reports; pass 1 below; pass 2: ``misses in
       one-corner sessions: 0``
   * - final, GDS, extraction
     - 03:05
     - 262,042 decap cells (11,122.5 pF)

The ECO's first pass, from its log::

   pass 1, u_buffer/net4532: halfway along the straight line is blocked; wire 1083.9 um, buffer at 1643.71 261.56
   pass 1, u_buffer/net4532: 5 antenna diodes beside the missed loads go with them
   pass 1, u_buffer/net7244: halfway along the straight line is blocked; wire 1056.76 um, buffer at 2453.81 265.93
   pass 1, u_lane0/net6422: halfway along the straight line is blocked; wire 1007.28 um, buffer at 2865.57 1071.29
   pass 1, nets buffered by hand for extracted misses: 5 (net2361, u_buffer/net4532, ...)
   pass 1, new or resized cells: 5
   pass 1, antenna rule met after 1 repair and legalization rounds

A development copy of the thirteenth run's build, with the ECO of commit 4feb77a at three threads,
had shown that the three buffers now legalize, and that the five diodes beside the scan input of
``u_buffer/net4532`` stayed at 0.54 ns on the driver's side of the new buffer. Commit 5b9cbfe moves
such diodes to the buffer's output with the load.

Sign-off
--------

The ``signoff`` command ran from 03:05 to 03:56 on the final database: 29 checks passed, frozen,
rebuilt, levels, faults and record not applicable, SIGNOFF PASS with nothing pending. Its drc took
3,045 s and its lvs 1,567 s.

.. list-table::
   :header-rows: 1

   * - check
     - what was found
   * - design, bench, coverage, mutants, gatesim
     - 12 bench runs pass (``status_end`` included), 2,048 cycles a tile and L = 15; 100% of 460
       lines and 188 branches; 30 of 30 mutants over all modules and 18 of 20 in control (survivors
       102 and 106); the netlists pass the bench from random starts
   * - size, structure, equiv, rtl, crossings
     - 38,615 synthesized cells, macros aside (36,551 without buffers and ties), against the
       lock's 38,000 planned
   * - slack, corners
     - worst setup +0.170 ns (``func``, ss, the row table's port 0 read into
       ``u_tables/table_read_data[4]``), worst hold +0.065 ns (ff); ``shift`` setup +3.887 ns
   * - clocks
     - clock-pin slew at tt 83.6 ps, 0 of 4,839 pins over; port skew at ss 0.249 ns on ``clk``
       and 0.240 ns on ``ring_clk``, no port register over
   * - electrical
     - no slew, load or fanout miss at any corner against the 0.5 ns bound; worst SRAM address
       pin 0.144 ns at ss (``u_tables/u_tap_table/u_macro/addr1[5]``)
   * - antenna, routing
     - 0 antenna nets, 0 router violations, 0 opens, 2.77 m of wire
   * - power, ir
     - 159.5 mW at tt on the workload (139.06 mW in the SRAMs), static drop 0.066% (1.19 mV) on
       ``VDD`` and 1.12 mV on ``VSS``
   * - drc, lvs
     - pass, SRAMs as the kit's black boxes, density not checked
   * - goals
     - tile cycles 2,048, latency 15, die area 6,927,982 um2

The own checks passed: ``make check-clock-tree`` on the final database with its slow extraction
gave ``insertion delay 3.104 ns (limit 3.5), skew 0.446 ns (limit 0.6)``; the scan shift check
shifted all nine chains with ``unused spare flip-flops left out: 312, plan 4 in each of 78
clusters``; the rule check gave ``offenders: reserved 0 trunk 0 padding 0``; the targets check
gave a derived outline equal to the floorplan, 44.0% utilization and L = 15; ``make bench-taps``
passed six runs at three and six at four taps; every fault demonstration passed, ``make
fault-status-flag`` included. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

The worst setup path is release 3.1's (+0.014 ns there): the row table's port 0 read launches at
the falling edge, so any delay ahead of the table's clock pin comes off the half cycle. In this
run's report the balance cell ahead of that pin is ``clk_balance_99``, a ``clkdlybuf4s18_2`` of
0.551 ns, where release 3.1 had a ``clkbuf_1`` of 0.68 ns, and the slack is 0.156 ns larger. The
slack rests on the SRAM's typical view with the plan's late derate, so it is an estimate.

Hand-off
--------

``make handoff THREADS=4`` on this run's database, started at 03:53 while the ``signoff``
command's drc still ran, wrote every view, passed the rule check, the reset endpoints of both
modes and the read-back (``derated port checks more than 0.25 ns optimistic: 0``), and passed the
first half of ``fault-liberty-derates`` (a slow-corner model without the derates fails the
read-back). It then exited 2 in the second half: the good slow-corner model with the
``ring_rst_n`` arc made 0.5 ns easier must fail the read-back, and it passed it. The read-back
table of the two models::

   port           corner check       flat     model    offset difference
   ring_rst_n     ss     setup      9.776    11.894    -2.433     -0.315    (good model)
   ring_rst_n     ss     setup      9.776    12.394    -2.433      0.185    (arc 0.5 ns easier)

The good model is 0.315 ns pessimistic on ``ring_rst_n`` at ss (0.057 to 0.206 ns on the two
reset pins in release 3.1), so the arc made 0.5 ns easier stays 0.065 ns within the read-back's
bound of 0.25 ns optimistic. Sign-off's port skew puts the ring reset synchronizer's last stage
0.240 ns before the mean ``ring_clk`` arrival at ss. A probe afterwards on the final database
with the slow extraction (``report_checks`` from each flop, launch side) put both ring reset
synchronizer flops at 2.285 ns and the read-back's ``ring_clk`` reference register
(``u_ring/command_word[13]``) at 2.541 ns, 0.256 ns later. The flat side of a reset pin is a
``set_max_delay`` from the port, which takes no clock arrival, while the read-back refers the model
to the reference register. ``make fault-reset-endpoints``, which ``make handoff`` did not reach,
passed when run alone.

Commit 6cf53a4 refers a reset pin to the earliest clock arrival at its synchronizer's flops, which
the Liberty stage now writes beside each recovery check (``recovery_clock`` lines: ``ring_rst_n``
1.969 ns early and 2.177 ns late at ss with derates, against the reference register's 2.201 and
2.433 ns), and leaves the demonstration as it was. ``make handoff THREADS=4`` at that commit, in
the same checkout on the same database, exited 0 from 05:07 to 05:14: every view, the rule check,
the reset endpoints of both modes, the read-back (``derated port checks more than 0.25 ns
optimistic: 0``), ``fault-liberty-derates`` in both halves and ``fault-reset-endpoints``. The
read-back's reset rows::

   port           corner check       flat     model    offset difference
   ring_rst_n     ss     setup      9.776    11.894    -1.969      0.149    (good model)
   ring_rst_n     ss     setup      9.776    12.394    -1.969      0.649    (arc 0.5 ns easier)
   rst_n          ss     setup      9.880    12.499    -2.555      0.064    (good model)

The earliest arrival leaves the good model 0.149 ns optimistic on ``ring_rst_n``; the latest
(2.177 ns) would have left it 0.059 ns pessimistic. The earliest was taken because it makes the
check the stricter of the two.

``make integration-notes RUN_LOG=... RELEASE_COMMIT=...`` in the same checkout, with
``runs/signoff.csv`` as committed, passed after each hand-off (177 figures, 0 failures; 105
placeholders filled); the notes of release 3.2 come from the second.
``signoff run --release`` on the same database, with the renewed ``runs/signoff.csv`` in place,
gave SIGNOFF PASS from 04:02 to 04:53 (30 checks, ``record`` 17 of 17).

Against release 3.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1, twelfth whole run (commit 47fe2f6)
     - release 3.2, this run (commit 537eb71)
   * - slew bound of the constraints
     - 1.5 ns
     - 0.5 ns
   * - synthesized cells, macros aside
     - 38,612
     - 38,615
   * - spare cells
     - 2,280 in 76 clusters
     - 2,340 in 78 clusters
   * - cell area (sign-off), and with the macros against the core
     - 491,302 um2, 46.2%
     - 552,711 um2, 47.1%
   * - worst setup and hold slack
     - +0.014 ns and +0.086 ns
     - +0.170 ns and +0.065 ns
   * - insertion delay and skew, routed
     - 3.085 ns and 0.494 ns
     - 3.104 ns and 0.446 ns
   * - power at tt on the workload
     - 158.9 mW
     - 159.5 mW
   * - wire length
     - 2.73 m
     - 2.77 m
   * - decap in the final layout
     - 266,974 cells, 11,353.7 pF
     - 262,042 cells, 11,122.5 pF

The cell area grows by 61,409 um2, mostly from placement repair against the 0.5 ns bound, which
inserted 6,896 buffers.

What was not run
----------------

A single ``make signoff`` command from a clean checkout of commit 537eb71: the stages up to the
antenna stage came from the clean checkout of commit 4feb77a, as above. The thread count of the
development ECO (three) differs from the run's (twelve).
