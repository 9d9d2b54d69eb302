Third whole sign-off run
========================

``make signoff THREADS=12`` ran in a clean checkout of commit e7e40c1 with an empty build folder.
Synthesis began at 21:44 (UTC) and the signal route ended at 23:28 with no router violation. The
antenna stage then stopped on its own guard: ``clk_tree_0_1_1_0_0_net``, a trunk that runs 185 um
on met3 to two ``clkbuf_1`` balance inputs, breaks the antenna rule by itself (side-area ratio 740
against 400, already on the trunk database), so the diode repair took its FIXED wiring. Commit
ad3fb9e lets that happen in the first diode round and routes such a trunk again from met3 and met4
guides. ``make signoff`` went on in the same build folder at ad3fb9e, and since the content of no
earlier stage's inputs had changed, it began at the antenna stage. The final database was written
at 00:46.

The first verdict, at 02:00, was FAIL. Three checks failed only because their pending rows had
nothing left under them (antenna, electrical and clocks), and LVS stopped when Magic crashed at
its start (signal 11), because the run had been started with ``HOME`` unset. Commit 31da8eb
removes the four pending rows with nothing under them, and ``make signoff`` ran again at that
commit with ``HOME`` set. No flow stage ran again, so the sign-off judged the same database.
``signoff run --release`` ran beside it.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage logs
   * - synthesis
     - 21:47
     - 101,567 cells
   * - placement and repair
     - 22:14
     - WNS +0.044 ns, hold +0.166 ns, 47% utilization with the macros
   * - clock tree
     - 22:15
     - WNS -0.006 ns, hold +0.098 ns, 1,115 clock cells fixed
   * - global route with repair
     - 22:29
     - WNS -0.033 ns, TNS -0.039 ns, hold +0.074 ns, overflow 0, 655 diodes in three rounds
   * - pin access, trunk route
     - 22:38
     - 450 trunk nets on met3 and met4, 0 router violations
   * - signal route
     - 23:28
     - 0 router violations, 74 antenna nets
   * - antenna diodes (after the restart at 23:38)
     - 23:53
     - 147 diodes in one round, 0 antenna nets; the one trunk routed again
   * - ECO
     - 00:46
     - before: WNS -0.077 ns, hold +0.016 ns, slew and load misses on 74 pins. Pass 1: 28 cells
       new or resized, 6 diodes, 17 diodes moved clear of the padding. Extracted again: WNS
       +0.001 ns, hold +0.032 ns, no slew or load miss, so no second pass
   * - final, GDS, extraction
     - 00:47
     - 105,687 cells in the final report

The ECO pass that follows the diode extraction had nothing to repair, so the second pass still has
not run to its end on any database.

Sign-off
--------

The run at 31da8eb ended in SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what was found
   * - design, bench, coverage, mutants, size, structure, equiv, crossings, gatesim, rtl
     - pass
     - 2,048 cycles a tile, L = 17, 100% lines and 99.46% branches, mutants 30 of 30 and 18 of 20
       in control, 98,648 cells without buffers and ties
   * - placement, grid, power, ir, macros, parasitics, routing
     - pass
     - 161.5 mW at tt (SRAMs 139.1 mW), static drop 0.065%, 0 router violations, 4.77 m of wire
   * - slack, corners
     - pass
     - worst setup +0.013 ns (``func``, ss), worst hold +0.031 ns (ff), both modes
   * - clocks
     - pass
     - clock-pin slew at tt 87.9 ps, 0 of 5,607 pins over; port skew 0.225 ns on ``clk`` at ss
   * - electrical
     - pass
     - no slew, load or fanout miss at any corner; worst slew 0.347 ns at
       ``u_tables/u_tap_table/u_macro/addr1[0]``
   * - antenna
     - pass
     - 0 nets over the rule
   * - constrained, sdc, exceptions
     - pass
     - both modes
   * - lvs, drc
     - pass
     - the layout matches the final netlist, SRAMs as the kit's black boxes; the kit's deck finds
       nothing in the GDS, its density rules not run
   * - goals
     - pass
     - tile cycles (2,048), latency (17 against 20) and die area (7,446,354 um2, the outline
       fixed at RTL freeze)
   * - lock, frozen, rebuilt, levels, faults
     - not applicable
     - the worktree of the run has no copy of the specification's lock; the lock check passes from
       the project's own checkout

The run wrote its figures to ``runs/signoff.csv``. The first verdict on the same database, at
ad3fb9e, had given the same figures for every check that ran to its end.

``signoff run --release`` ran beside it on the same database: SIGNOFF PASS, 29 checks passed, and lock, frozen, rebuilt, levels and faults not applicable

Worst paths
-----------

The worst path of each kind in ``func``, from ``build/signoff/rebinner/timing/func`` of the run at
31da8eb. The worst setup path starts at a table SRAM, whose timing is the macro's typical-only view
with a 10% derate, so its slack is an estimate.

Setup at ss 1.60 V 100 C::

    Startpoint: u_tables/u_row_table/u_macro
                (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_tables/table_read_data[8]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                 -0.4000   15.9274   clock uncertainty
                                  0.0949   16.0223   clock reconvergence pessimism
                                 -0.4503   15.5720   library setup time
                                           15.5720   data required time
                                          -15.5585   data arrival time
                                            0.0135   slack (MET)

Hold at ff 1.95 V -40 C::

    Startpoint: out_data[12]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane0/result[12]$_SDFF_PN1_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                  0.0500    1.4433   clock uncertainty
                                 -0.0400    1.4032   clock reconvergence pessimism
                                 -0.0683    1.3349   library hold time
                                            1.3349   data required time
                                           -1.3658   data arrival time
                                            0.0309   slack (MET)

The worst hold path at ss has +0.259 ns (``in_data[6]`` to ``u_writer/write_data[6]``), and the
worst setup path at ff +3.925 ns (the row table SRAM to ``table_read_data[2]``). ``shift`` has its
worst setup at +1.755 ns (ss) and the same hold figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - clock tree (``scripts/check_clock_tree.tcl`` on the final slow-corner extraction)
     - pass
     - insertion delay 3.455 ns against 3.5 ns, skew 0.481 ns against 0.6 ns
   * - manufacturability
     - fail
     - reserved tracks and padding clean; 8 of 22,975 clock trunk shapes below met3 away from a
       pin, all on ``clk_tree_0_1_1_0_0_net``
   * - scan shift, four-state reset
     - pass
     - every chain shifts on the final netlist; no control output unknown after reset
   * - targets
     - pass
     - outline 1.592:1, utilization 44.1% (synthesized cells and macros over the core), static
       drop 0.065% against the block's share of 0.5%, L = 17
   * - fault demonstrations
     - fail
     - the manufacturability, scan, four-state and targets demonstrations fail on their planted
       faults; the clock tree's damage script found no buffer to replace, because its trace
       stopped at the tree's first ``clkinv_16``, and that demonstration did not run (this row
       first read pass, which was wrong; see *Fourth whole sign-off run*)

The eight trunk shapes are met2 jogs of up to 5 um from the trunk's pins to free met3 tracks. The
antenna stage routes the trunk again after the signal route, when the met3 tracks over its pins
are taken. A trial on the antenna database routed that trunk once more alone, held to met3 and met4
(``set_routing_layers``), and gave the same eight shapes. The fix is to give a trunk its diodes in
the trunk stage, before the signal route, and it has not been made.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - second whole run (b9c728b)
     - third whole run
   * - clock insertion delay at ss
     - 4.514 ns
     - 3.455 ns
   * - clock skew at ss
     - 0.587 ns
     - 0.481 ns
   * - clock-pin slew at tt
     - 216.61 ps, 36 pins over
     - 87.9 ps, none over
   * - slew misses
     - 9 pins, worst 1.985 ns
     - none, worst 0.347 ns
   * - antenna nets
     - 1
     - 0
   * - trunk shapes below met3
     - 1,347
     - 8
   * - worst setup, ss
     - +0.070 ns
     - +0.013 ns
   * - worst hold, ff
     - +0.076 ns
     - +0.031 ns
