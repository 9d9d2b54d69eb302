Fourth whole sign-off run
=========================

``make signoff THREADS=12`` ran in a clean checkout of commit e63742a with an empty build folder
and ``HOME`` set. Synthesis began at 03:57 (UTC), the final database was written at 06:49, and the
sign-off and the own checks ran on it from there in the same command.

The run follows the third whole sign-off run with one change. A clock trunk that breaks the
antenna rule by itself gets its diodes in two stages of their own between the trunk route and the
signal route (commit e63742a): ``trunk_diodes`` checks every routed trunk, puts a diode beside each
gate input of a faulty trunk in place of fill or decap cells and one site clear of any padded
cell, takes out that trunk's wiring and computes pin access again with the signal layers;
``trunk_reroute`` routes those trunks again alone on met3 and met4, makes them FIXED and stops if
any trunk still breaks the rule. In the third whole run the antenna stage gave the same trunk its
diodes after the signal route, when the met3 tracks over its pins were taken, and the router left
eight met2 jogs on it.

A trial on the third run's trunk database, before the commit, gave ``clk_tree_0_1_1_0_0_net`` two
diodes and routed it again with no wire below met3, and all 450 trunks then met the antenna rule
(8 min of diode stage, pin access included, and 3 min of reroute at 8 threads).

Flow
----

Every stage up to the trunk route gave the same figures as in the third whole run.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage logs
   * - synthesis
     - 04:00
     - 101,567 cells
   * - placement and repair
     - 04:26
     - WNS +0.044 ns, hold +0.166 ns, 47% utilization with the macros
   * - clock tree
     - 04:28
     - WNS -0.006 ns, hold +0.098 ns, 1,115 clock cells fixed
   * - global route with repair
     - 04:43
     - WNS -0.033 ns, TNS -0.039 ns, hold +0.074 ns, overflow 0
   * - pin access, trunk route
     - 04:53
     - 450 trunk nets on met3 and met4, 0 router violations
   * - trunk diodes, pin access again
     - 05:02
     - one trunk breaks the rule, ``clk_tree_0_1_1_0_0_net``: diodes ``ANTENNA_TRUNK_0`` and
       ``ANTENNA_TRUNK_1`` beside ``clk_balance_125/A`` and ``clk_balance_13/A``
   * - trunk route again
     - 05:05
     - that trunk routed again alone: 10 met3 and 1 met4 shapes, via stacks at its five pins, no
       wire below met3, 0 router violations; all 450 trunks meet the antenna rule
   * - signal route
     - 05:56
     - 0 router violations, 56 antenna nets
   * - antenna diodes
     - 06:19
     - 120 diodes in two rounds (114 and 6), 0 antenna nets; no trunk touched
   * - ECO
     - 06:46
     - before: WNS -0.093 ns, hold +0.012 ns, 4 slew, 2 fanout and 3 load misses. Pass 1: 26
       cells new or resized, 20 nets routed again, 13 diodes moved clear of the padding.
       Extracted again: WNS +0.006 ns, hold +0.028 ns, nothing left to repair, so no second pass
   * - final, GDS, extraction
     - 06:49
     - design area 3,467,543 um2, 47%

The ECO's second pass still has not run to its end on any database: the extraction after the first
pass found nothing to repair, as in the third whole run.

Sign-off
--------

The ``signoff`` command ended in SIGNOFF PASS: 28 checks passed, and lock, frozen, rebuilt, levels,
faults and record not applicable in the worktree (it has no copy of the specification's lock; the
lock check passes from the project's own checkout).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what was found
   * - design, bench, coverage, mutants, size, structure, equiv, crossings, gatesim, rtl
     - pass
     - 2,048 cycles a tile, L = 17, 100% lines and 99.46% branches, mutants 30 of 30 and 18 of 20
       in control, 101,567 cells synthesized and 98,648 without buffers and ties
   * - placement, grid, power, ir, macros, parasitics, routing
     - pass
     - 161.5 mW at tt (SRAMs 139.1 mW, clock 10.8 mW), static drop 0.065% (1.18 mV), 0 router
       violations, 4.77 m of wire
   * - slack, corners
     - pass
     - worst setup +0.007 ns (``func``, ss), worst hold +0.027 ns (ff), both modes
   * - clocks
     - pass
     - clock-pin slew at tt 87.2 ps, 0 of 5,607 pins over; port skew 0.226 ns on ``clk`` at ss
   * - electrical
     - pass
     - no slew, load or fanout miss at any corner; worst slew 0.277 ns at
       ``u_tables/u_tap_table/u_macro/addr1[0]``, worst load 38.44 fF against 40.29 fF
   * - antenna
     - pass
     - 0 nets over the rule
   * - constrained, sdc, exceptions
     - pass
     - both modes
   * - lvs, drc
     - pass
     - the layout matches the final netlist, SRAMs as the kit's black boxes; the kit's deck
       (236 rules) finds nothing in the GDS, its density rules not run
   * - goals
     - pass
     - tile cycles (2,048), latency (17 against 20) and die area (7,446,354 um2)

The run wrote its figures to ``runs/signoff.csv``. ``signoff run --release`` was not run on this
database.

Worst paths
-----------

From ``build/signoff/rebinner/timing/func`` of the run. The worst setup path starts at a table SRAM,
whose timing is the macro's typical-only view with a 10% derate, so its slack is an estimate.

Setup at ss 1.60 V 100 C::

    Startpoint: u_tables/u_row_table/u_macro
                (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_tables/table_read_data[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                 -0.4000   15.9228   clock uncertainty
                                  0.0950   16.0177   clock reconvergence pessimism
                                 -0.4542   15.5636   library setup time
                                           15.5636   data required time
                                          -15.5568   data arrival time
                                            0.0068   slack (MET)

Hold at ff 1.95 V -40 C::

    Startpoint: out_data[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane0/result[7]$_SDFF_PN1_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                  0.0500    1.4445   clock uncertainty
                                 -0.0401    1.4044   clock reconvergence pessimism
                                 -0.0688    1.3356   library hold time
                                            1.3356   data required time
                                           -1.3624   data arrival time
                                            0.0268   slack (MET)

The worst hold path at ss has +0.264 ns and the worst setup path at ff +3.916 ns. ``shift`` has its
worst setup at +1.814 ns (ss) and the same hold figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - clock tree (``scripts/check_clock_tree.tcl`` on the final slow-corner extraction)
     - pass
     - insertion delay 3.451 ns against 3.5 ns, skew 0.483 ns against 0.6 ns
   * - manufacturability
     - pass
     - reserved tracks and padding clean; 0 of 22,989 clock trunk shapes below met3 away from a pin
   * - scan shift, four-state reset
     - pass
     - every chain shifts on the final netlist; no control output unknown after reset
   * - targets
     - pass
     - outline 1.592:1, utilization 44.1%, static drop 0.065% against the block's share of 0.5%,
       L = 17
   * - fault demonstrations
     - fail in the run, then pass
     - see below

``make signoff`` exited non-zero in this run on one part only, the clock tree check's fault
demonstration. Its damage script traced the ``clk`` tree only through buffer and clock-gate
outputs, and the budgeted tree has ``clkinv_16`` stages, so the trace stopped at the first inverter,
found no buffer to replace, and the demonstration failed without planting its fault. The third
whole run failed the same way (its build folder has no log of the damaged check), and its record
wrongly gave every fault demonstration as passing. Commit 4662201 traces through inverters as
well. At that commit the own checks and the targets check (``make own-checks`` and ``make
check-targets``, the parts of ``make signoff`` besides the ``signoff`` command) ran again in the same
build folder on the same database, and no flow stage ran. The results are given in
section Own checks at 4662201.

Own checks at 4662201
---------------------

``make own-checks`` and ``make check-targets`` ran in the worktree of the run, checked out at
4662201, from 08:13 to 08:41 at four threads. Every part passed:

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - manufacturability
     - PASS, ``offenders: reserved 0 trunk 0 padding 0``
   * - clock tree
     - PASS, insertion delay 3.451 ns, skew 0.483 ns
   * - scan shift, four-state (RTL and synthesized netlist)
     - PASS
   * - fault manufacturability
     - PASS, each planted fault is counted
   * - fault clock tree
     - PASS: ``u_writer_clock_1_1_0_leaf_4`` (``clkbuf_16``, 16 clock pins) becomes a delay cell,
       and the check fails at 4.116 ns insertion delay and 1.148 ns skew
   * - fault scan, fault four-state, fault targets, fault IR share
     - PASS, each fails on its planted fault
   * - targets
     - PASS

The ``make signoff`` of the run itself therefore did not pass as one command. The fifth whole
sign-off run, at commit e27300d, is the whole run after 4662201, and its ``make signoff`` passed
(record *Fifth whole sign-off run*).

Hand-off views
--------------

``make handoff THREADS=2`` ran on the final database beside the sign-off, from 06:53 to 07:03.
The rule check's report ends in PASS (``offenders: reserved 0 trunk 0 padding 0``), and the
read-back found no port check more than 0.25 ns apart without derates (model minus flat, no
derates: ``in_*`` -0.147 to +0.223 ns, ``out_*`` -0.092 to +0.063 ns, ring ports -0.132 to
+0.132 ns, resets +0.127 to +0.448 ns). The views are not committed, and this database was not
released.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - third whole run
     - fourth whole run
   * - trunk shapes below met3
     - 8
     - 0
   * - antenna nets after the signal route
     - 74
     - 56
   * - clock insertion delay and skew at ss
     - 3.455 ns, 0.481 ns
     - 3.451 ns, 0.483 ns
   * - worst setup, ss
     - +0.013 ns
     - +0.007 ns
   * - worst hold, ff
     - +0.031 ns
     - +0.027 ns
   * - worst slew
     - 0.347 ns
     - 0.277 ns
