Runs
====

One row a run, newest last. Setup figures are at ss 1.60 V 100 C and hold at ff 1.95 V
-40 C, with 5% derates and 0.4 ns (setup) and 0.05 ns (hold) uncertainty. Area is the
design area that OpenROAD reports (cells and macros) and its share of the core.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - mapping, platform adder map
     - 37,771 cells
     - global placement
     - -9.16 (before repair)
     -
     -
     -
     -
     - 3.30 mm2, 47%
   * - mapping, Booth with the platform adder map
     - 51,450 cells
     - global placement, scan
     - -6.25 (before repair)
     - -2,442.7
     -
     -
     -
     - 3.39 mm2, 48%
   * - first placement, delay mapping
     - 98,567 cells, RTL before the first commit
     - detailed placement
     - +0.610
     - 0
     - +0.166 (ideal clocks)
     -
     -
     - 3.526 mm2, 48%
   * - trial clock tree and route (fourth tree)
     - same database
     - detailed route, antenna repair
     - -0.165 (global route)
     - -0.854
     - -0.101
     - 0
     - 0 (after the last antenna round)
     - 3.568 mm2, 49%
   * - placement of the committed RTL
     - delay mapping, RTL of commit 0e9e70b
     - detailed placement
     - -0.270
     - -0.476
     - +0.166 (ideal clocks)
     -
     -
     - 3.500 mm2, 48%
   * - tables 1,400 um apart, wirelength-driven placement
     - same
     - detailed placement
     - +0.089
     - 0
     - +0.166 (ideal clocks)
     -
     -
     - 3.399 mm2, 46%
   * - the same, rebuilt from the committed scripts
     - same
     - detailed placement
     - +0.023
     - 0
     - +0.166 (ideal clocks)
     -
     -
     - 3.400 mm2, 46%
   * - clock pins on met4, placement rebuilt
     - same
     - detailed placement
     - +0.175
     - 0
     - +0.164 (ideal clocks)
     -
     -
     - 3.400 mm2, 46%
   * - clock tree by script (regions), route of the committed placement
     - same
     - clock tree
     - +0.024
     - 0
     - +0.086
     -
     -
     - 3.417 mm2, 47%
   * - the same, global route
     - same
     - global route, electrical and timing repair, antenna repair
     - -0.239
     - -0.894
     - +0.098
     - 0
     -
     - 3.442 mm2, 47%
   * - the same, routing stage
     - same
     - detailed route; stopped in the first antenna diode round (DPL-0036)
     -
     -
     -
     -
     - 0 router markers, 96 nets over the antenna ratio
     -
   * - clock tree with the SRAM step (skew 0.54 ns estimated)
     - same
     - clock tree
     - +0.024
     - 0
     - +0.086
     -
     -
     - 3.417 mm2, 47%
   * - the same, global route
     - same
     - global route, electrical and timing repair, antenna repair
     - -0.184
     - -0.621
     - +0.092
     - 0
     -
     - 3.442 mm2, 47%
   * - clock tree with the clock ports on their own nets
     - same
     - clock tree; structure check passes on it
     - -0.170
     -
     - +0.086
     -
     -
     -
   * - the same, global route
     - same
     - global route, electrical and timing repair, antenna repair
     - -0.247
     - -1.130
     - +0.091
     - 0
     -
     - 3.443 mm2, 47%
   * - the same, detailed route
     - same
     - detailed route, 12 threads, 67 minutes
     -
     -
     -
     -
     - 0 router markers, 76 nets over the antenna ratio
     -
   * - the same, diode rounds
     - same
     - three rounds of diodes and routing
     -
     -
     -
     -
     - 0 router markers, 5 nets over the antenna ratio
     - 3.444 mm2, 47%
   * - the same, first ECO
     - same
     - ECO repair and route; stopped in check_placement (DPL-0011, diodes in eight padding gaps)
     - -0.284 (extracted, before the ECO)
     - -4.398
     - +0.075
     -
     -
     -
   * - the same, ECO with the diodes legalized again
     - same
     - ECO, final database, GDS, both extractions
     - -1.415 (flow constraints)
     - -2.508
     - +0.074
     -
     - 0 router markers, 1 net over the antenna ratio
     - 3.444 mm2, 47%
   * - second whole sign-off run, empty build folder (commit b9c728b)
     - same
     - synthesis to GDS, sign-off in both modes
     - +0.070 (sign-off); +0.011 (flow constraints)
     - 0
     - +0.076
     - 0
     - 0 router markers, 1 net over the antenna ratio
     - 3.444 mm2, 47%
   * - clock tree, sparse trees split at their widest gap, drivers at the parts' middles
     - same
     - clock tree (scratch copy of the stage)
     - -0.114
     -
     - +0.074
     -
     -
     - not read
   * - the same, drivers beside the old one and SRAM pins on H-tree nets buffered
     - same
     - clock tree (scratch copy of the stage)
     - -0.114
     -
     - +0.077
     -
     -
     - not read
   * - the same, SRAM pins on H-tree nets left to the SRAM step
     - same
     - clock tree (scratch copy of the stage)
     - -0.114
     -
     - +0.077
     -
     -
     - not read
   * - global route with the trunks first, on the tree database of commit b9c728b
     - same
     - global route, repairs, antenna repair
     - -0.153
     - -0.837
     - +0.089
     - 0
     -
     - not read
   * - mapping, platform adder map with the delay script, array multipliers (RTL of commit 7298b37)
     - 47,729 cells
     - global placement, repair stopped at iteration 2,220
     - -6.490 (-12.833 before repair)
     - -3,957.1
     -
     -
     -
     - 3.22 mm2, 46% (global placement)
   * - mapping, platform adder map with the delay script, Booth multipliers (same RTL)
     - 45,188 cells
     - detailed placement after repair
     - -4.646 (-13.974 before repair)
     - -2,754.1
     -
     -
     -
     - 3.25 mm2, 46%
   * - integration: RTL of commit 28d8278, tree of commit 0c3c91e
     - 101,577 cells
     - global route, repairs, antenna repair
     - -0.140
     - -0.654
     - +0.066
     - 0
     -
     - 3.41 mm2, 46% (detailed placement)
   * - trunks routed first, on the tree database of commit b9c728b
     - 98,567 cells
     - trunk route, then signal route stopped after iteration 2
     - -0.153 (global route)
     - -0.837
     - +0.089
     - 0
     - 0 in the trunk route; 30,372 after iteration 2 of the signal route
     - not read
   * - integration route: RTL of commit 28d8278, tree of commit 0c3c91e
     - 101,577 cells
     - detailed route, extracted at ss
     - -0.139
     - -0.493
     - not read
     - 0
     - 0 (109 antenna nets before the diode rounds)
     - 3.41 mm2, 46% (detailed placement)
   * - integration route with the trunk route (commit 9968b7d), same placement
     - 101,577 cells
     - trunk route, signal route
     - not read
     - not read
     - not read
     - 0
     - 0 (84 antenna nets before the diode rounds); trunk shapes below met3 0
     - 3.41 mm2, 46% (detailed placement)
   * - third whole sign-off run, empty build folder (commits e7e40c1 and ad3fb9e, sign-off at
       31da8eb)
     - 101,567 cells
     - synthesis to GDS, sign-off in both modes
     - +0.013 (sign-off); +0.001 (flow constraints)
     - 0
     - +0.031
     - 0
     - 0 router violations, 0 antenna nets; 8 trunk shapes below met3
     - 3.468 mm2, 47%
   * - fourth whole sign-off run, clean checkout of e63742a, empty build folder (own checks again
       at 4662201)
     - 101,567 cells
     - synthesis to GDS, sign-off in both modes
     - +0.007 (sign-off); +0.006 (flow constraints)
     - 0
     - +0.027
     - 0
     - 0 router violations, 0 antenna nets; 0 trunk shapes below met3
     - 3.468 mm2, 47%
   * - fifth whole sign-off run, clean checkout of e27300d, empty build folder; ``make signoff``
       passes as one command
     - 101,567 cells
     - synthesis to GDS, sign-off in both modes, release run
     - +0.007 (sign-off); +0.006 (flow constraints)
     - 0
     - +0.027
     - 0
     - 0 router violations, 0 antenna nets; 0 trunk shapes below met3
     - 3.468 mm2, 47%
   * - area recovery (a): wrapped operators, swapped after electrical repair
     - 61,754 cells
     - detailed placement
     - -1.293
     - -12.5
     -
     -
     -
     - 3.40 mm2, 46%
   * - area recovery (b): Booth and sum trees in full-adder cells
     - 51,605 cells
     - detailed placement
     - -1.393
     - -251.2
     -
     -
     -
     - 3.37 mm2, 46%
   * - area recovery (b): the same trees as gates
     - 74,655 cells
     - detailed placement
     - -0.229
     - -1.6
     -
     -
     -
     - 3.30 mm2, 45%
   * - area recovery (c): whole products as gates
     - 67,679 cells
     - detailed placement
     - -0.315
     - -4.4
     -
     -
     -
     - 3.25 mm2, 44%
   * - area recovery (c): whole products in full-adder cells
     - 41,971 cells
     - placement repair, stopped
     - -2.420 (stopped)
     - -782.8
     -
     -
     -
     -
   * - area recovery (c): carry-save products, full-adder cells in products and sums
     - 44,845 cells
     - detailed placement
     - -0.213
     - -0.22
     -
     -
     -
     - 3.28 mm2, 45%
   * - area recovery (c): the same, abc speed script
     - 31,851 cells
     - detailed placement
     - -1.483
     - -12.3
     -
     -
     -
     - 3.28 mm2, 45%
   * - area recovery, adopted: carry-save products in full-adder cells by module, sums as gates
     - 51,027 cells, RTL d33b904
     - detailed placement
     - +0.062
     - 0
     -
     -
     -
     - 3.29 mm2, 45%
   * - derivative placement: new outline, port buffers and registers at the edges, repair margin
     - 51,027 cells, commit 801dab2
     - detailed placement
     - +0.294
     - 0
     - +0.046 (ideal clocks)
     -
     -
     - 3.28 mm2, 46%
   * - sixth whole sign-off run, clean checkout of e13365d, empty build folder, went on in the same
       folder after four ECO stops, final database of 5e5b812
     - 51,027 cells
     - synthesis to GDS, sign-off in both modes
     - +0.179 (sign-off); +0.045 (flow constraints)
     - 0
     - +0.065
     - 0
     - 0 router violations, 0 antenna nets; 0 trunk shapes below met3
     - 3.324 mm2 with decap aside
   * - seventh whole sign-off run, clean checkout of 4294319, empty build folder, one command of
       69 minutes, SIGNOFF OPEN on the die-area goal alone
     - 51,027 cells
     - synthesis to GDS, sign-off in both modes
     - +0.179 (sign-off); +0.045 (flow constraints)
     - 0
     - +0.065
     - 0
     - 0 router violations, 0 antenna nets; 0 trunk shapes below met3
     - 3.324 mm2 with decap aside
   * - trial synthesis at ``TAPS = 2``, adopted mapping, build settings otherwise
     - 38,566 cells
     - synthesis
     -
     -
     -
     -
     -
     - 0.340 mm2 of cells, macros aside
   * - trial synthesis at ``TAPS = 3``
     - 44,984 cells
     - synthesis
     -
     -
     -
     -
     -
     - 0.396 mm2 of cells, macros aside
   * - eighth whole sign-off run, release 2.0: clean checkout of e33b163, empty build folder, one
       command of 83 minutes, SIGNOFF PASS, ``--release`` PASS
     - 51,027 cells
     - synthesis to GDS, sign-off in both modes, hand-off views
     - +0.179 (sign-off); +0.045 (flow constraints)
     - 0
     - +0.065
     - 0
     - 0 router violations, 0 antenna nets; 0 trunk shapes below met3
     - 3.324 mm2 with decap aside
   * - ninth whole sign-off run, two taps: clean checkout of c0ff4d6, empty build folder, stopped
       in the ECO after 91 minutes (DPL-0036), no sign-off
     - 38,566 cells
     - antenna diodes
     - +0.258 (flow, global route)
     -
     - +0.090 (flow, global route)
     - 0
     - 27 router violations after the signal route, 50 after the diode rounds, all met4 spacing
       at the tables' south edges; 0 antenna nets
     - 3.192 mm2, 47%, at global route
   * - tenth whole sign-off run, release 3.0: clean checkout of 74d9cda, empty build folder, one
       command of 82 minutes, SIGNOFF PASS, ``--release`` PASS
     - 38,566 cells
     - synthesis to GDS, sign-off in both modes, hand-off views (read-back over its bound on
       ``ring_rst_n``)
     - +0.328 (sign-off); +0.055 (flow constraints)
     - 0
     - +0.077
     - 0
     - 0 router violations, 0 antenna nets
     - 3.189 mm2 with decap and fill aside, 46.8%
   * - eleventh whole sign-off run, release 3.0: clean checkout of df83bf6 (tag ``release-3.0``),
       empty build folder, one command of 86 minutes, SIGNOFF PASS, ``--release`` PASS
     - 38,566 cells
     - synthesis to GDS, sign-off in both modes, hand-off views; final DEF equal to the tenth run's
     - +0.328 (sign-off)
     - 0
     - +0.077
     - 0
     - 0 router violations, 0 antenna nets
     - 3.189 mm2 with decap and fill aside, 46.8%
   * - development build of the spare-cell base, eight threads, ECO and final stages run again
       four times (record *Development build of the spare-cell base*)
     - 38,612 cells and 2,280 spare cells
     - synthesis to GDS; sign-off only through the rehearsal
     - +0.216 (flow, detailed placement); +0.015 (flow, ECO, ``func`` view)
     - 0
     - +0.086 (flow, ECO)
     - 0
     - 0 router violations; one antenna net after the third ECO, none after the fourth
     - 3.175 mm2, 47%, after detailed placement
   * - metal-only rehearsal on that build, revision 1 (record *Metal-only rehearsal*)
     - the patched RTL's netlist
     - metal edits and reroute, ``signoff`` with base layers frozen
     - +0.014 (sign-off)
     - 0
     - +0.086
     - 0
     - 0 router violations, 0 antenna nets, DRC and LVS clean; 0 cells added, removed or moved
     - unchanged
   * - twelfth whole sign-off run, release 3.1: clean checkout of 47fe2f6 (tag ``release-3.1``),
       empty build folder, one command of 87 minutes, SIGNOFF PASS
     - 38,612 cells and 2,280 spare cells
     - synthesis to GDS, sign-off in both modes, hand-off views (``make handoff`` exit 0)
     - +0.014 (sign-off); +0.015 (flow constraints, ``func`` view)
     - 0
     - +0.086
     - 0
     - 0 router violations, 0 antenna nets
     - 3.149 mm2 of cells and macros in sign-off, 46.2%
   * - first start of release 3.2 (``STATUS[11]`` and the 0.5 ns slew bound), commit e9fc0b9,
       development folder, stopped by DPL-0033 (record *Thirteenth whole sign-off run*)
     - 38,615 cell instances in the netlist, macros aside, and 2,340 spare cells
     - repair, detailed placement failed
     -
     -
     -
     -
     -
     -
   * - second start of release 3.2: clean checkout of f3ad258, empty build folder, stopped in the
       ECO's first pass on 27 ``clkbuf_1`` balance nets at 0.77 to 0.86 ns
     - 38,615 cell instances in the netlist, macros aside, and 2,340 spare cells
     - signal route, antenna diodes, ECO started
     - -0.029 (flow, routed and extracted, before the ECO)
     - -0.029
     - +0.071
     - 0
     - 0 antenna nets after two diode rounds
     - 3.213 mm2, 47%, after detailed placement
   * - thirteenth whole sign-off run, release 3.2: clean checkout of e25bd5c, empty build folder,
       failed in the ECO's first pass after 103 minutes (DPL-0036 on three hand-placed buffers), no
       sign-off
     - 38,615 cell instances in the netlist, macros aside, and 2,340 spare cells
     - signal route, antenna diodes, ECO failed
     - +0.111 (flow, routed and extracted, before the ECO); +0.172 with ``scan_en`` and
       ``test_mode`` at 0
     - 0
     - +0.065
     - 0
     - 0 router violations, 0 antenna nets
     - 3.213 mm2, 47%, after detailed placement
   * - fourteenth whole sign-off run, release 3.2: clean checkout of 4feb77a to the antenna stage
       (the thirteenth run's databases exactly), then ``make signoff`` in the same checkout at
       537eb71 from the ECO on; SIGNOFF PASS; ``make handoff`` stopped in
       ``fault-liberty-derates`` at 537eb71 and exited 0 at 6cf53a4 on the same database
     - 38,615 synthesized cells, macros aside, and 2,340 spare cells
     - sign-off, hand-off views
     - +0.170 (sign-off, ``func``, ss)
     - 0
     - +0.065 (sign-off, ff)
     - 0
     - 0 router violations, 0 antenna nets, drc and lvs pass
     - 3.213 mm2, 47%, after detailed placement
   * - fifteenth whole sign-off run, release 3.3: clean checkout of 85a76d4, empty build folder,
       one command of 115 minutes, SIGNOFF PASS; the macro rule check from ad2d5fd on its GDS
     - 38,615 synthesized cells, macros aside, and 2,340 spare cells
     - sign-off, hand-off views
     - +0.170 (sign-off, ``func``, ss)
     - 0
     - +0.065 (sign-off, ff)
     - 0
     - 0 router violations, 0 antenna nets, drc and lvs pass, no marker over the SRAMs
     - 3.213 mm2, 47%, after detailed placement

The trial route's ECO round (extracted) moved setup to -1.356 ns (TNS -121.0 ns) and hold
to +0.015 ns at ff, with no router marker and no antenna net left; see *Trial route ECO*.

``runs/signoff.csv`` holds the figures that ``signoff run signoff/rebinner.toml --record`` wrote in
the fourteenth whole sign-off run (commit 537eb71), release 3.2, and wrote again unchanged in the
fifteenth (commit 85a76d4), release 3.3; it is generated and not edited.

Records: *Synthesis mapping and the planned size*, *First placement of the full RTL*,
*Clock tree on the placed design*, *Global route of the clock tree database*, *Trial route of the first placement*, *Registers
behind the SRAM pins*, *Clock tree built by script*, *Outline at RTL freeze*, *Route of the frozen RTL*,
*First whole sign-off run*, *Second whole sign-off run*, *Clock-pin slew in the sparse trees*,
*Clock trunks kept on met3 and met4 at global route*,
*Synthesis mapping and the planned size* (adder map with the delay script), *Clock tree from a
stage budget*, *Liberty views and their read-back*, *Clock trunks routed first on met3 and met4*, *Route of the fixed RTL with the
budgeted tree*, *Third whole sign-off run*, *Fourth whole sign-off run*, *Fifth whole sign-off run*, *Area recovery of the lane arithmetic*, *Sixth whole sign-off run*, *Seventh whole sign-off run*, *Trial synthesis at two and three taps*, *Eighth whole sign-off run*, *Ninth whole sign-off run*, *Liberty views with derates on release 2.0's database*, *Tenth whole sign-off run*, *Eleventh whole sign-off run*, *Development build of the spare-cell base*,
*Metal-only rehearsal*, *Twelfth whole sign-off run*, *Thirteenth whole sign-off run*,
*Fourteenth whole sign-off run*, *Fifteenth whole sign-off run*.
