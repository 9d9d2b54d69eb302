Fifth whole sign-off run
========================

``make signoff THREADS=12`` ran as one command in a clean checkout of commit e27300d with an empty
build folder and ``HOME`` set, from synthesis at 14:11 (UTC) to the targets check at 15:56, and
exited 0. Every part of it passed: the flow to the GDS, the ``signoff`` command with
``--record``, the own checks, their fault demonstrations and the targets check.

The flow, constraints, RTL and testbench are those of the fourth whole sign-off run (commit
e63742a). Between the two, commit 4662201 changed the clock tree check's damage script, which the
fourth run's ``make signoff`` had failed on, and the commits after it change only documents and
records. This run is the first in which ``make signoff`` passed from end to end.

The machine was a new one of the same kind (15 cores, 48 GiB). At the same thread count every
stage gave the same figures as in the fourth whole run, the routed layout picture is the same file
byte for byte, and ``runs/signoff.csv`` came out the same line for line. The run took 1 h 45 min
against 4 h in the fourth run.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage logs (the same as in the fourth whole run)
   * - synthesis
     - 14:13
     - 101,567 cells
   * - placement and repair
     - 14:25
     - WNS +0.044 ns, hold +0.166 ns, 47% utilization with the macros
   * - clock tree
     - 14:26
     - WNS -0.006 ns, TNS -0.028 ns, hold +0.098 ns
   * - global route with repair
     - 14:31
     - WNS -0.033 ns, TNS -0.039 ns, hold +0.074 ns, overflow 0
   * - pin access, trunk route
     - 14:35
     - 450 trunk nets on met3 and met4, 0 router violations
   * - trunk diodes, pin access again
     - 14:38
     - one trunk breaks the rule, ``clk_tree_0_1_1_0_0_net``: ``ANTENNA_TRUNK_0`` and
       ``ANTENNA_TRUNK_1`` beside ``clk_balance_125/A`` and ``clk_balance_13/A``
   * - trunk route again
     - 14:39
     - that trunk routed again alone: 10 met3 and 1 met4 shapes, 0 router violations; 0 antenna
       nets among the trunks
   * - signal route
     - 15:02
     - 0 router violations, 56 antenna nets
   * - antenna diodes
     - 15:12
     - 120 diodes in two rounds (114 and 6), 0 antenna nets
   * - ECO
     - 15:22
     - before: 4 slew, 2 fanout and 3 load misses; pass 1: 26 cells new or resized, 20 nets
       routed again, 13 diodes moved clear of the padding. Extracted again: WNS +0.006 ns,
       hold +0.028 ns, nothing left to repair, so no second pass
   * - final, GDS, extraction
     - 15:23
     - design area 3,467,543 um2, 47%

Sign-off
--------

The ``signoff`` command ended at 15:56 in SIGNOFF PASS: 28 checks passed, and lock, frozen,
rebuilt, levels, faults and record not applicable in the worktree (it has no copy of the
specification's lock; the lock check passes from the project's own checkout). LVS ended 19 min
and DRC 32 min after the command started.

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
     - worst setup +0.007 ns (``func``, ss), worst hold +0.027 ns (ff), both modes; ``shift``
       setup +1.814 ns
   * - clocks
     - pass
     - clock-pin slew at tt 87.2 ps, 0 of 5,607 pins over; port skew 0.226 ns on ``clk`` at ss
   * - electrical, antenna
     - pass
     - no slew, load, fanout or antenna miss at any corner
   * - constrained, sdc, exceptions
     - pass
     - both modes
   * - lvs, drc
     - pass
     - the layout matches the final netlist, SRAMs as the kit's black boxes; the kit's deck finds
       nothing in the GDS, its density rules not run
   * - goals
     - pass
     - tile cycles (2,048), latency (17 against 20) and die area (7,446,354 um2)

Worst paths
-----------

From ``build/signoff/rebinner/timing/func`` of this run; they are the paths of the fourth whole
run, to the last digit. The worst setup path starts at a table SRAM, whose timing is the macro's
typical-only view with a 10% derate, so its slack is an estimate.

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

Own checks
----------

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - manufacturability
     - PASS, ``offenders: reserved 0 trunk 0 padding 0``
   * - clock tree
     - PASS, arrival 2.968 to 3.451 ns (mean 3.286 ns) over 5,484 clock pins: insertion delay
       3.451 ns against 3.5 ns, skew 0.483 ns against 0.6 ns
   * - scan shift
     - PASS, eight chains of 683 flops on ``clk`` and one of 143 on ``ring_clk``, every one shifts
       on the final netlist
   * - four-state reset (RTL and synthesized netlist)
     - PASS
   * - fault manufacturability
     - PASS, each planted fault is counted
   * - fault clock tree
     - PASS: ``u_writer_clock_1_1_0_leaf_4`` (``clkbuf_16``, 16 clock pins) becomes a delay cell,
       and the check fails at 4.116 ns insertion delay and 1.148 ns skew
   * - fault scan, fault four-state, fault targets, fault IR share
     - PASS, each fails on its planted fault
   * - targets
     - PASS: outline 1.592:1, utilization 44.1%, static drop 0.065% against the block's share of
       0.5%, L = 17

Release run
-----------

``signoff run signoff/rebinner.toml --release --out build/signoff/release`` ran beside the
sign-off on the same final database, from 15:29 to 16:00: SIGNOFF PASS, 29 checks passed, and
lock, frozen, rebuilt, levels and faults not applicable. Its figures are the same as those of the
sign-off above.

Hand-off views
--------------

``make handoff THREADS=2`` ran on the final database beside the sign-off, from 15:29 to 15:35. The
rule check's report ends in PASS (``offenders: reserved 0 trunk 0 padding 0``), and the read-back
found no port check more than 0.25 ns apart without derates (record *Liberty views and their
read-back*, section Release build). The views are not committed.
