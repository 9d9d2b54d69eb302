Eighth whole sign-off run
=========================

The release run of release 2.0. ``make signoff THREADS=12`` ran in a clean checkout of commit
e33b163 with an empty build folder and ``HOME`` set to an empty folder, from 05:10 to 06:33 (UTC,
82 min 43 s), and exited 0 with the ``signoff`` command's verdict SIGNOFF PASS and every own check and
fault demonstration passing. The ``lock`` check ran in that checkout and found the limits equal to
the specification's lock, which now holds the derivative's outline as the die-area goal (7,184,200
to 7,184,400 um2). The run took 14 minutes longer than the seventh, because the rebuild of release
1.1 (below) shared the machine for its first 27 minutes.

Commit e33b163 changes no stage script, constraint or floorplan input against the seventh run
(commit 4294319). The RTL takes the default of ``TAPS`` from the define ``REBINNER_TAPS`` of
``design.json``, which ``flow/config.mk`` passes to the synthesis, and the testbench reads the same
define, has a model case for each tap count, catches mutant 0 in its clamp run and clocks the ring
at 1:1 in four runs. The synthesized netlist is the seventh run's byte for byte, and so is the final
DEF (``6_final.def``, MD5 ed4e0830...) and the layout picture.

Flow
----

Times are when each stage's log was last written. Every figure equals the seventh run's.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage logs
   * - synthesis
     - 05:12
     - 51,027 cells in the synthesis report, the ten macros included
   * - placement and repair
     - 05:23
     - WNS +0.294 ns after detailed placement, hold +0.046 ns
   * - clock tree, global route with repair
     - 05:27
     - overflow 0
   * - fill, pin access, trunks
     - 05:32
     - 280,394 decap and 29,269 fill cells
   * - signal route
     - 05:44
     - 0 router violations
   * - antenna diodes
     - 05:53
     - 0 antenna nets after the rounds; 280,349 decap cells (11,821.9 pF) kept
   * - ECO
     - 06:02
     - before: WNS -0.047 ns, hold +0.067 ns; pass 1: three new or resized cells, 110 decap cells
       taken out for them, ``nets routed again: 6, of which without wires before: 6``. Extracted
       again: WNS +0.045 ns, hold +0.067 ns, nothing left to repair
   * - final, GDS, extraction
     - 06:02
     - 280,232 decap cells (11,817.5 pF); the GDS written with 0 errors

Sign-off
--------

The ``signoff`` command ran from 06:02 to 06:33 on the final database: 29 checks passed; frozen,
rebuilt, levels, faults and record not applicable; SIGNOFF PASS with nothing pending. The 15 figures
that it wrote to ``runs/signoff.csv`` equal those of the sixth and seventh runs, digit for digit, so
the file is unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what was found
   * - lock
     - pass
     - the limits equal the specification's lock
   * - design, bench, coverage, mutants
     - pass
     - 2,048 cycles a tile, L = 17; 100% of lines, 99.47% of branches; 30 of 30 mutants caught
       over all modules (mutant 0 by the clamp run), 18 of 20 in control logic, with 103 and 107
       surviving (see the README's Known weaknesses). The bench check noted that its runs took 44 s
       in all, above the 40 s it asks for, with the own checks running beside it
   * - size, structure, equiv, crossings, gatesim, rtl
     - pass
     - 51,017 cells; ``rtl`` compared with ``scan_en`` = 0, 80 of 19,381 compare points on
       20,000 random cycles rather than a proof
   * - placement, grid, power, ir, macros, parasitics, routing
     - pass
     - 160.17 mW at tt on the workload (139.07 mW in the SRAMs), static drop 0.060% on ``VDD`` and
       0.066% on ``VSS``, 0 of 65,241 nets open, 0 router violations, 3.20 m of wire
   * - slack, corners
     - pass
     - worst setup +0.179 ns (``func``, ss), worst hold +0.065 ns (ff)
   * - clocks
     - pass
     - clock-pin slew at tt 92.5 ps; port skew 0.194 ns on ``clk`` and 0.137 ns on ``ring_clk`` at ss
   * - electrical, antenna
     - pass
     - no slew, load, fanout or antenna miss at any corner; worst slew 0.149 ns at an SRAM address pin
   * - constrained, sdc, exceptions
     - pass
     - both modes
   * - lvs, drc
     - pass
     - SRAMs as the kit's black boxes; density not checked
   * - goals
     - pass
     - tile cycles 2,048, latency 17, die area 7,184,280 um2 within 7,184,200 to 7,184,400 um2

Worst paths
-----------

From ``build/signoff/rebinner/timing/func`` of this run, the path of least slack in each report;
the paths and their figures are those of the seventh run.
The setup path starts at a table SRAM, whose timing is the macro's typical view with the 35% late
derate of the plan, so its slack is an estimate.

Setup at ss 1.60 V 100 C::

    Startpoint: u_tables/u_row_table/u_macro
                (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_tables/table_read_data[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                           15.1186   data arrival time
                                 -0.4000   15.6847   clock uncertainty
                                  0.0854   15.7701   clock reconvergence pessimism
                                 -0.4721   15.2980   library setup time
                                           15.2980   data required time
                                          -15.1186   data arrival time
                                            0.1794   slack (MET)

Hold at ss 1.60 V 100 C::

    Startpoint: u_lane1/first_position[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane1/position[1]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            3.4118   data arrival time
                                  0.0500    3.4625   clock uncertainty
                                 -0.0915    3.3710   clock reconvergence pessimism
                                 -0.2370    3.1340   library hold time
                                            3.1340   data required time
                                           -3.4118   data arrival time
                                            0.2778   slack (MET)

Setup at ff 1.95 V -40 C::

    Startpoint: u_tables/u_row_table/u_macro
                (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_tables/table_read_data[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            9.9903   data arrival time
                                 -0.4000   14.0281   clock uncertainty
                                  0.0337   14.0618   clock reconvergence pessimism
                                 -0.1305   13.9313   library setup time
                                           13.9313   data required time
                                           -9.9903   data arrival time
                                            3.9410   slack (MET)

Hold at ff 1.95 V -40 C::

    Startpoint: u_lane1/first_position[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane1/position[1]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            1.2937   data arrival time
                                  0.0500    1.3273   clock uncertainty
                                 -0.0365    1.2908   clock reconvergence pessimism
                                 -0.0621    1.2287   library hold time
                                            1.2287   data required time
                                           -1.2937   data arrival time
                                            0.0650   slack (MET)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - manufacturability
     - PASS, ``offenders: reserved 0 trunk 0 padding 0``
   * - clock tree
     - PASS, insertion delay 3.358 ns against 3.5 ns, skew 0.569 ns against 0.6 ns, over 6,028
       sinks, 20 of them on SRAMs
   * - scan shift, four-state reset (RTL and synthesized netlist), multiplier
     - PASS; the multiplier check on 20,064 operand pairs of each shape
   * - testbench at two and three taps (``make bench-taps``)
     - PASS, six runs at each tap count, the model's case for that tap count among them
   * - fault demonstrations
     - PASS, each of the nine fails its check on its planted fault, the new one included: the
       three-tap model run with one expected beat zeroed fails with ``1 beats differ``
   * - targets
     - PASS: outline 1.592:1 west to east (the die), 44.0% utilization, static drop 0.066% against
       the block's 0.5%, L = 17, 51,017 cells synthesized

Release run and hand-off
------------------------

``signoff run signoff/rebinner.toml --release`` ran on the same database from 06:32 to 07:02
in an output folder of its own: SIGNOFF PASS, 30 checks passed, the ``record`` check among them
(17 figures within 2% of ``runs/signoff.csv``), with frozen, rebuilt, levels and faults not
applicable.

``make handoff THREADS=2`` built every view from the same final database, GDS and extraction in
about 6 minutes, beside the ``signoff`` command. The rule check's report ends in PASS
(``offenders: reserved 0 trunk 0 padding 0``), the scan chain description lists nine chains, eight
of 751 flops on ``clk`` and one of 143 on ``ring_clk``, none with an inverting link, and the LEF
keeps 2,136 reserved-track spans open. The read-back found no port check more than 0.25 ns apart
without derates (``port checks more than 0.25 ns apart without derates: 0``). Every figure that the
integration notes take from the database and the views, 146 in all, equals the seventh run's. The
views are not committed.

Release 1.1 from its tag
------------------------

Release 1.1 was built again from its tag (commit 9e9d215) in a checkout of its own with an empty
build folder, with ``make gds THREADS=12`` beside this run, from 04:03 to 05:37. Its final stage
gave the fifth run's design area, 3,467,543 um2 (47%), and its ECO's extraction the fifth run's
worst setup slack of +0.006 ns and hold slack of +0.028 ns under the flow's constraints. Its
Liberty and LEF views were then written (``make handoff-liberty handoff-lef``) for the comparison
of port timing in the integration notes. The ``signoff`` command and the own checks were not run on
it, and release 1.0 was not built again.

What was not run: the testbench's gate-level runs and mutants at two and three taps.
