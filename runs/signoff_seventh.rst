Seventh whole sign-off run
==========================

The derivative's whole run in one command (record *Area recovery of the lane arithmetic*, record
*Sixth whole sign-off run*). ``make signoff THREADS=12`` ran in a clean checkout of commit 4294319
with an empty build folder and ``HOME`` set to an empty folder, from 02:13 to 03:22 (UTC, 68 min
40 s), and exited 0 with the ``signoff`` command's verdict SIGNOFF OPEN, the die-area goal its one
open item, and every own check and fault demonstration passing.

Commit 4294319 differs from the sixth run's final flow (commit 5e5b812) in the ECO and in one
shared procedure:

* The ECO routes again every signal net on a new or resized cell. Before, it counted only the nets
  that already had a wire, and the nets that its buffers by hand make have none. The stage now stops
  if a signal net is left without wires, after the repair's route, after the diode legalization's
  route and once more over every net before fill (``check_routed`` in ``flow/route_checks.tcl``).
* The boxes of the macros with their halos and of the hard blockages come from one procedure
  (``flow/blocked_boxes.tcl``) for the placement procedures and the decap map; the boxes are the same
  and in the same order.

Flow
----

Times are when each stage's log was last written.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage logs
   * - synthesis
     - 02:15
     - 51,017 cells in the synthesis report (51,027 planned), 51,243 in the floorplan
   * - placement and repair
     - 02:23
     - WNS +0.294 ns after detailed placement, hold +0.046 ns
   * - clock tree
     - 02:24
     - WNS -0.007 ns, hold +0.098 ns
   * - global route with repair
     - 02:26
     - WNS -0.010 ns, hold +0.087 ns, overflow 0
   * - fill, pin access, trunks
     - 02:29
     - 280,394 decap and 29,269 fill cells; 377 trunk nets on met3 and met4
   * - signal route
     - 02:39
     - 0 router violations
   * - antenna diodes
     - 02:45
     - 0 antenna nets after the rounds; 280,349 decap cells (11,821.9 pF) kept
   * - ECO
     - 02:52
     - before: WNS -0.047 ns (TNS -0.335 ns), hold +0.067 ns; pass 1: two ``buf_8`` by hand
       (``lane0_result[12]``, ``u_tables/tap_port1_data[28]``), one cell resized, 110 decap cells
       taken out for them, ``nets routed again: 6, of which without wires before: 6``, routed to 0
       router violations in three iterations; 7 diodes moved clear of the padding and their nets
       routed again to 0 violations. Extracted again: WNS +0.045 ns, hold +0.067 ns, nothing left
       to repair
   * - final, GDS, extraction
     - 02:53
     - 280,232 decap cells (11,817.5 pF); the GDS written with 0 errors

The ECO's log shows the fault that commit 4294319 mends: all six nets of its three new or resized
cells were without wires after the repair, and the detailed route that now follows the repair routed
them. In the sixth run that route was skipped (``nets rerouted: 0``) and the diode route routed them.

Sign-off
--------

The ``signoff`` command ran from 02:53 to 03:21 on the final database: 27 checks passed; lock,
frozen, rebuilt, levels, faults and record not applicable in the worktree; goals open; SIGNOFF OPEN.
The one open item is ``die_area_um2/min``: 7.1843e+06 against at least 7.4463e+06, under the
pending row ``rebinner:goals:die_area_um2*``. The 15 figures that it wrote to ``runs/signoff.csv``
equal those of the sixth run, digit for digit.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what was found
   * - design, bench, coverage, mutants, size, structure, equiv, crossings, gatesim, rtl
     - pass
     - 2,048 cycles a tile, L = 17, mutants with the survivors 0, 103 and 107 (see the README's
       Known weaknesses); ``rtl`` compared with ``scan_en`` = 0, 80 of 19,381 compare points on
       20,000 random cycles rather than a proof
   * - placement, grid, power, ir, macros, parasitics, routing
     - pass
     - 160.17 mW at tt on the workload, static drop 0.066%, 65,241 nets, 3.20 m of wire
   * - slack, corners
     - pass
     - worst setup +0.179 ns (``func``, ss), worst hold +0.065 ns (ff)
   * - clocks
     - pass
     - clock-pin slew at tt 92.5 ps; port skew 0.194 ns on ``clk`` at ss
   * - electrical, antenna
     - pass
     - no slew, load, fanout or antenna miss at any corner
   * - constrained, sdc, exceptions
     - pass
     - both modes; ``ring_rst_n`` and ``rst_n`` timed by ``set_max_delay`` alone
   * - lvs, drc
     - pass
     - SRAMs as the kit's black boxes; density not checked
   * - goals
     - open
     - tile cycles and latency pass; die area 7,184,280 um2 against the locked 7,446,354 um2

Worst paths
-----------

From ``build/signoff/rebinner/timing/func`` of this run, the path of least slack in each report.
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
     - PASS, ``offenders: reserved 0 trunk 0 padding 0``; 0 of 22,060 trunk shapes below met3 away
       from a pin
   * - clock tree
     - PASS, insertion delay 3.358 ns against 3.5 ns, skew 0.569 ns against 0.6 ns
   * - scan shift, four-state reset, multiplier
     - PASS; the multiplier check on 20,064 operand pairs of each shape
   * - fault demonstrations
     - PASS, each of the eight fails its check on its planted fault, the new one included: with
       the wires of ``net1201`` (69 pins) removed, ``check_routed`` and ``check_trunk_wiring`` both
       stop, while ``check_routed`` passes on the good database's 65,243 nets
   * - targets
     - PASS: outline 1.592:1 west to east, 44.0% utilization, static drop 0.066% against the
       block's 0.5%, L = 17, 51,017 cells synthesized

Against release 1.1
-------------------

The final stage's design area (6,677,643 um2, decap and tap cells included), its decap count and
the figures in ``runs/signoff.csv`` equal the sixth run's, so the comparison in record *Sixth whole
sign-off run* holds for this run unchanged: 51,027 planned cells (51,017 in the synthesis report) against 101,567, die 7,184,280 um2
against 7,446,354 um2, design area 3,323,586 um2 with decap aside against 3,467,543 um2, 160.2 mW
against 161.5 mW, and 280,232 decap cells kept against none.

What was not run: the release run (``signoff run --release``) and the hand-off views, since no
release is made from this run.
