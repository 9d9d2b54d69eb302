Tenth whole sign-off run
========================

The release run of release 3.0, the two-tap build. ``make signoff THREADS=12`` ran in a clean
checkout of commit 74d9cda with an empty build folder and ``HOME`` set to an empty folder, from 17:55
to 19:18 (UTC, 82 min 28 s), and exited 0 with the ``signoff`` command's verdict SIGNOFF PASS and
every own check and fault demonstration passing. The ``lock`` check found the limits equal to the
specification's lock, with the die-area goal of the two-tap outline (6,927,900 to 6,928,100 um2).

Commit 74d9cda differs from the ninth run's commit c0ff4d6 in the macro stage alone among the flow's
inputs: each table SRAM now stands at the top position on the 6.9 um grid nearest the spine's middle
whose south edge lies at most 0.05 um above a met3 track, which gives a south edge at 866.00 um, 0.02
um above a track, as in release 2.0. The ninth run's tables stood at 845.30 um, 0.40 um above a
track, and its signal route left 27 met4 spacing faults at their port 0 pins. In this run the signal
route ended with 0 violations, and the ECO and the final stage ran through.

Flow
----

Times are when each stage's log was last written.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage logs
   * - synthesis
     - 17:58
     - 38,566 cells in the synthesis report, the ten macros included
   * - floorplan, macros
     - 17:58
     - die 3,329.48 x 2,080.80 um (6,927,982 um2, 1.6001:1), core 3,311.08 x 2,059.04 um,
       43.97%; ``tables: south edge 866.000 um, 0.020 um above a met3 track, 3 grid steps from the
       middle``
   * - placement and repair
     - 18:06
     - WNS +0.059 ns after detailed placement on the flow's constraints, hold +0.047 ns
   * - clock tree
     - 18:07
     - sinks 2.545 to 3.487 ns at ss before balance and 2.906 to 3.464 ns after it (107 balance
       cells, none taken back), in the stage's placement estimate with the 5% late derate
   * - global route with repair
     - 18:09
     - overflow 0; WNS -0.052 ns and hold +0.058 ns on the flow's constraints with global-route
       parasitics
   * - fill, pin access, trunks
     - 18:15
     - 269,248 decap and 23,667 fill cells; trunks routed with 0 violations
   * - signal route
     - 18:35
     - 0 router violations, 2.70 m of wire on met1 to met4
   * - antenna diodes
     - 18:46
     - 49, 18 and 3 diodes in three rounds, 0 antenna nets and 0 router violations after the last
   * - ECO
     - 18:53
     - before: WNS +0.055 ns, hold +0.075 ns extracted; pass 1: one net buffered by hand for a
       max-capacitance miss at ``u_tables/u_row_table/u_macro/dout1[25]`` (0.05 pF against 0.03),
       33 decap cells taken out for it, ``nets routed again: 2, of which without wires before: 2``;
       pass 2: WNS +0.055 ns, hold +0.075 ns, nothing left to repair
   * - final, GDS, extraction
     - 18:54
     - 269,167 decap cells (11,449.8 pF); the GDS written with 0 errors

The flow's slack at global route is below that of sign-off because the flow's constraints leave
``test_mode`` and ``scan_en`` free, and global-route parasitics are pessimistic against the
extraction. The ECO's extracted slack on the same constraints was +0.055 ns.

Sign-off
--------

The ``signoff`` command ran from 18:54 to 19:18 on the final database: 29 checks passed; frozen,
rebuilt, levels, faults and record not applicable; SIGNOFF PASS with nothing pending. It wrote 15
figures to ``runs/signoff.csv``.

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
     - 2,048 cycles a tile, L = 15 in every run, 22 s of simulation; 100% of lines, 99.47% of
       branches (186 of 187, the one missed being the reset synchronizer's test-mode bypass); 30 of
       30 mutants caught over all modules, 18 of 20 in control logic, with 102 and 106 surviving
       (see the README's Known weaknesses)
   * - size, structure, equiv, crossings, gatesim, rtl
     - pass
     - 38,556 cells (36,506 without buffers and ties); ``rtl`` compared with ``scan_en`` = 0
   * - placement, grid, power, ir, macros, parasitics, routing
     - pass
     - 159.03 mW at tt on the workload (139.06 mW in the SRAMs), static drop 0.066% on ``VDD`` and
       0.062% on ``VSS``, 0 of 50,027 nets open, 0 router violations, 2.70 m of wire
   * - slack, corners
     - pass
     - worst setup +0.328 ns (``func``, ss), worst hold +0.077 ns (ff)
   * - clocks
     - pass
     - clock-pin slew at tt 86.0 ps; port skew 0.261 ns on ``clk`` and 0.117 ns on ``ring_clk`` at
       ss, 0 of 139 and 0 of 105 port registers over
   * - electrical, antenna
     - pass
     - no slew, load, fanout or antenna miss at any corner; worst slew 0.163 ns at an SRAM address
       pin, worst load 23.78 fF against 27.56 fF
   * - constrained, sdc, exceptions
     - pass
     - both modes, 19 exceptions
   * - lvs, drc
     - pass
     - SRAMs as the kit's black boxes; density not checked
   * - goals
     - pass
     - tile cycles 2,048, latency 15, die area 6,927,982 um2 within 6,927,900 to 6,928,100 um2

Worst paths
-----------

From ``build/signoff/rebinner/timing/func`` of this run, the path of least slack in each report.
The setup path starts at a table SRAM, whose timing is the macro's typical view with the 35% late
derate of the plan, so its slack is an estimate.

Setup at ss 1.60 V 100 C::

    Startpoint: u_tables/u_row_table/u_macro
                (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_tables/table_read_data[5]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                           15.0021   data arrival time
                                 -0.4000   15.7130   clock uncertainty
                                  0.0821   15.7951   clock reconvergence pessimism
                                 -0.4650   15.3301   library setup time
                                           15.3301   data required time
                                          -15.0021   data arrival time
                                            0.3280   slack (MET)

Hold at ss 1.60 V 100 C::

    Startpoint: ring_update (input port clocked by ring_clk)
    Endpoint: u_ring/update_previous$_DFF_P_
              (rising edge-triggered flip-flop clocked by ring_clk)
    Path Group: ring_clk
                                            2.5543   data arrival time
                                  0.0500    2.4748   clock uncertainty
                                  0.0000    2.4748   clock reconvergence pessimism
                                 -0.2387    2.2361   library hold time
                                            2.2361   data required time
                                           -2.5543   data arrival time
                                            0.3182   slack (MET)

Setup at ff 1.95 V -40 C::

    Startpoint: u_tables/u_row_table/u_macro
                (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_tables/table_read_data[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            9.9656   data arrival time
                                 -0.4000   14.0457   clock uncertainty
                                  0.0323   14.0780   clock reconvergence pessimism
                                 -0.1242   13.9538   library setup time
                                           13.9538   data required time
                                           -9.9656   data arrival time
                                            3.9881   slack (MET)

Hold at ff 1.95 V -40 C::

    Startpoint: ring_update (input port clocked by ring_clk)
    Endpoint: u_ring/update_previous$_DFF_P_
              (rising edge-triggered flip-flop clocked by ring_clk)
    Path Group: ring_clk
                                            1.0447   data arrival time
                                  0.0500    1.0135   clock uncertainty
                                  0.0000    1.0135   clock reconvergence pessimism
                                 -0.0457    0.9678   library hold time
                                            0.9678   data required time
                                           -1.0447   data arrival time
                                            0.0769   slack (MET)

The worst hold path is now an input of the ring. In release 2.0 it was a lane register path at
+0.065 ns.

Clock tree
----------

The tree check read the final database with its slow extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage estimate, with 5% late derate
     - routed and extracted, ``make check-clock-tree``
   * - latest sink
     - 3.464 ns
     - 3.124 ns (``u_writer`` registers), limit 3.5 ns
   * - earliest sink
     - 2.906 ns
     - 2.594 ns (``out_data[27]``)
   * - skew
     - 0.558 ns
     - 0.530 ns, limit 0.6 ns

The latest sinks are the writer's, whose taps got a ``clkbuf_8`` balance cell. Once balance cells
are in, the taps without one arrive earlier than before, because a balance cell loads its feed less
than the tap inverter did, while the overshoot step still measures against the latest tap before
balance (3.487 ns). A development run of the tree stage on this run's detailed placement, with the
overshoot measured against the latest tap without a cell and read again after each round, made three
cells faster and took two out, and gave sinks of 2.906 to 3.307 ns in the same estimate. That
change is not in release 3.0.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - manufacturability
     - PASS, ``offenders: reserved 0 trunk 0 padding 0``
   * - clock tree
     - PASS, insertion delay 3.124 ns against 3.5 ns, skew 0.530 ns against 0.6 ns, over 4,716
       sinks, 20 of them on SRAMs
   * - scan shift
     - PASS, eight chains of 587 flops on ``clk`` and one of 143 on ``ring_clk``, 4,839 flops in
       all, each chain shifting 96 bits through
   * - four-state reset, multiplier
     - PASS (RTL and synthesized netlist); the multiplier check on 20,064 operand pairs of each
       shape
   * - testbench at three and four taps (``make bench-taps``)
     - PASS, six runs at each tap count, L = 16 and 17
   * - fault demonstrations
     - PASS, each of the ten fails its check on its planted fault
   * - targets
     - PASS: outline 1.600:1 west to east, 44.0% utilization, static drop 0.066% against the
       block's 0.5%, L = 15, 38,556 cells synthesized

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, eighth whole run (commit e33b163)
     - release 3.0, this run (commit 74d9cda)
   * - cells in the synthesis report, macros included
     - 51,027
     - 38,566
   * - cell area in ``signoff`` placement, taps, decap and fill aside
     - 597,626 um2
     - 467,034 um2
   * - die area
     - 7,184,280 um2
     - 6,927,982 um2
   * - utilization, synthesized cells and macros over the core
     - 44.0%
     - 44.0%
   * - design area at the final stage, decap and fill aside
     - 3,323,586 um2 (47.0% of the core)
     - 3,188,642 um2 (46.8%)
   * - worst setup slack, ``func`` at ss
     - +0.179 ns
     - +0.328 ns
   * - worst hold slack, ff
     - +0.065 ns
     - +0.077 ns
   * - ``clk`` insertion delay and skew at ss, routed
     - 3.358 ns and 0.569 ns
     - 3.124 ns and 0.530 ns
   * - power at tt on the workload
     - 160.17 mW
     - 159.03 mW
   * - static IR drop, worst rail
     - 0.066%
     - 0.066%
   * - signal wire length
     - 3.20 m
     - 2.70 m
   * - decap in the final layout
     - 280,232 cells, 11,817.5 pF
     - 269,167 cells, 11,449.8 pF

The design areas at the final stage were read from both final databases by summing the instances'
outlines. The power barely moves because the SRAMs take 139.1 mW in both releases.

Release run and hand-off
------------------------

``signoff run signoff/rebinner.toml --release`` ran on the same database from 19:19 to 19:51 in an
output folder of its own: SIGNOFF PASS, 30 checks passed, the ``record`` check among them (17
figures within their tolerance of the ``runs/signoff.csv`` that this run wrote), with frozen, rebuilt,
levels and faults not applicable.

``make handoff THREADS=2`` ran from 18:58 beside the ``signoff`` command and wrote every view: GDS,
netlists and scan chains, LEF abstract, both Liberty models, SPEF, both SDC files, the pin order and
the rule check (``offenders: reserved 0 trunk 0 padding 0``, PASS). It then stopped at the read-back
with exit status 2::

    derated port checks more than 0.25 ns optimistic: 1
      ring_rst_n ss setup 0.382

Every stream and ring port is within the bound. The worst of them is 0.161 ns (``in_*`` setup at
ss), and ``rst_n`` reads 0.123 ns. The fault demonstration ``make fault-liberty-derates``, which the
stop skipped, was run on its own on the same views and passed: the slow-corner model written without
the derates put 16 port checks over the bound, 15 of them stream and ring ports. Its last test
accepted any stream or ring port over the bound, and ``ring_rst_n`` matches that pattern, so the
test now counts only the ports that the block's own views keep within the bound. With this run's
good slow-corner model copied in place of the faulty one, the read-back lists ``ring_rst_n`` alone
and the new test fails, where the old one would have passed. On the faulty model the new test
passed, with the same 15 stream and ring port checks.

``func.sdc`` bounds ``ring_rst_n`` by ``set_max_delay -ignore_clock_latency`` and the model gives it
a setup arc to ``ring_clk`` (-2.316 ns at ss), which stands for the recovery checks of the
ring's reset synchronizer. The block's worst path under that bound ends at the
data input of the ring reset synchronizer's test-mode gate (``u_ring_reset/_6_/A``, 0.516 ns, slack
9.484 ns), whose output ``func`` holds constant by case analysis, so no path passes through the gate.
The synchronizer's first flop has 9.881 ns, because their recovery time of -0.397 ns counts
in the path's favour::

    Startpoint: ring_rst_n (input port)
    Endpoint: u_ring_reset/stage_first$_DFF_PN0_
    Path Group: path delay
       0.007    0.515 ^ u_ring_reset/stage_first$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrbp_1)
      10.000   10.000   max_delay
       0.397   10.397   library recovery time
                9.881   slack (MET)

Against that recovery check the model reads 0.015 ns pessimistic. The miss therefore comes from the
read-back's flat side, which takes the worst path to any pin, a gate input without a check included,
while a model can only carry checks. Models written by the same method from release 2.0's final
database read 0.109 ns on this port (record *Liberty views with derates on release 2.0's
database*). The read-back was not changed, so it still fails, and the miss is listed in the
README. The integration notes already tell the chip to take the reset bound from the block's own
timing and not from the models.

The integration notes were written from this run's database, views, reports and log by ``make
integration-notes RUN_LOG=... RELEASE_COMMIT=74d9cda`` in a clean checkout of the generator's
commit with this run's build folder: ``PASS integration figures, 175 figures, 0 failures`` and
``PASS fill, 103 placeholders of 90 names, 0 names unfilled``. The generator refused the run's own
checkout, whose ``runs/signoff.csv`` the run had renewed (``has local changes``), and stopped on a
missing module before that module was committed.

What was not run: gate-level simulation and mutants at three and four taps.
