Ninth whole sign-off run
========================

The first whole run of the two-tap build. ``make signoff THREADS=12`` ran in a clean checkout of
commit c0ff4d6 with an empty build folder and ``HOME`` set to an empty folder, from 15:19 to 16:50
(UTC, 91 minutes), and stopped in the ECO with exit status 2. The ``signoff`` command, the own
checks and their fault demonstrations did not run, and neither did ``signoff run --release`` nor
the hand-off. The run is not a sign-off.

Commit c0ff4d6 is the release candidate of commit 87f2057 (``REBINNER_TAPS`` = 2, the outline
derived from the two-tap netlist, the new pin order, the scan port buffers beside their pins, the
clock tree changes below) with one later change to the antenna stage.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage logs
   * - synthesis
     - 15:22
     - 38,566 cells in the synthesis report, the ten macros included
   * - floorplan
     - 15:22
     - die 3,329.48 x 2,080.80 um (6,927,982 um2, 1.6001:1), core 3,311.08 x 2,059.04 um
       (1.6081:1), 43.97% utilization
   * - placement and repair
     - 15:30
     - WNS -0.037 ns after detailed placement on the flow's constraints, hold +0.048 ns; the worst
       path runs from ``test_mode`` to ``in_ready`` through the reset bypass, which ``func``
       removes by case analysis, and the worst register path with ``test_mode`` and ``scan_en``
       held at 0 had +0.428 ns
   * - clock tree, global route with repair
     - 15:33
     - sinks 2.848 to 3.303 ns at ss after balance; overflow 0, WNS +0.258 ns, hold +0.090 ns
   * - fill, pin access, trunks
     - 15:38
     - 269,156 decap and 23,939 fill cells; trunks routed with 0 violations
   * - signal route
     - 16:15
     - 27 router violations, every one a met4 spacing fault at the south edge of a table SRAM
   * - antenna diodes
     - 16:49
     - 71 and 12 diodes in two rounds, 0 antenna nets; 50 router violations at the same edges
   * - ECO
     - 16:50
     - one net buffered by hand (``u_tables/row_port0_data[7]``); its buffer found no site and
       detailed placement stopped (``DPL-0036``)

Router violations
-----------------

From ``reports/route_drc.rpt``::

    violation type: Metal Spacing
    	srcs: net:u_tables/row_port0_data\[11\]
    	bbox = (2636.4950, 845.0500) - (2636.8350, 845.3000) on Layer met4

Every violation lies between y = 845.05 and 845.30 um, just below the tables, whose south edge was
at 845.30 um, on nets to their port 0 pins. That edge lay 0.40 um above a met3 track, so the via
that reaches a met4 pin from the track below put its met4 0.25 um from the macro's obstruction,
below the 0.3 um spacing. Release 2.0's tables had their south edge 0.02 um above a met3 track and
routed clean. Commit after c0ff4d6: the macro stage puts each table at the top position on the
6.9 um grid nearest the spine's middle whose south edge lies at most 0.05 um above a met3 track,
which gives 866.00 um, release 2.0's position. The ECO's placement stop is likely a consequence of
the detours there, but that was not shown. Neither fix has been through a whole run.

Clock tree
----------

A development run of the flow on the same placement first built a tree with 13 taps behind one
``clkbuf_16`` half buffer (0.58 ns, 0.5 ns slew) and ``clkbuf_1`` balance cells of 0.69 to
0.76 ns against the 0.59 ns assumed, so balanced taps overtook the latest one. The tree check on
that tree database, with placement parasitics, gave 3.568 ns of insertion delay and 0.603 ns of
skew. Commit 87f2057 limits each half buffer to four taps, takes the balance thresholds read on
the two-tap placement, prints the delays of the balance cells placed, and takes back a cell that
makes its tap the latest.

.. list-table::
   :header-rows: 1

   * - tree stage, ``clk`` at ss
     - first two-tap tree
     - ninth run
   * - latest tap before balance
     - 3.725 ns
     - 3.352 ns
   * - sinks after balance
     - 3.101 to 3.711 ns
     - 2.848 to 3.303 ns
   * - balance cells
     - 121
     - 103 (75 ``clkbuf_4``, 18 ``clkbuf_8``, 10 ``clkbuf_1``)

These are the tree stage's own figures with the constraints' derate. Insertion delay and skew were
not read on a routed two-tap database.

Antenna stage
-------------

In the development run, the second diode round's repair took two clock trunks into its repair
because they stood within its 10% ratio margin, removed their wiring, and the stage stopped. Commit
c0ff4d6 keeps the margin for the first round only. In this run both rounds ended with 0 antenna
nets and no trunk lost its wiring.

Not run
-------

The ``signoff`` command, the own checks and fault demonstrations, the targets check, the release
run and the hand-off views. The figures of the README's Results table remain those of release 2.0.
