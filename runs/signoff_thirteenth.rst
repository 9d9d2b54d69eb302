Thirteenth whole sign-off run
=============================

The release run of release 3.2: ``STATUS[11]`` counts the east-edge output register, both mode
constraints hold the block to a 0.5 ns slew, the bound of the SRAM address and mask pins, and the
locked limits give the planned size as 38,000 cells.

Earlier starts
--------------

Two starts of the same change stopped before sign-off, and each led to a flow fix.

The first, from commit e9fc0b9 at eight threads in a development folder, stopped in detailed
placement. The spare stage had put a cluster's tie cell, which is padded, beside the point where
the repair stage then fixed an SRAM input driver. ``place_beside`` kept its own cell's padding clear
but not that of a fixed neighbour, so the legalizer's check failed::

   [WARNING DPL-0011] Padding check failed (1).
    sram_driver_233
   [ERROR DPL-0033] detailed placement checks failed.

The two cells sat at x = 417.22 to 419.06 um (``sram_driver_233``, ``buf_2``) and 419.06 to
420.44 um (``spare_42_tie_0``, ``conb_1``) in one row. Commit 3d8ddab makes every fixed padded cell
take its padding in the map of free sites. The release 3.1 run had the same code and a different
spare placement.

The second, a clean checkout of commit f3ad258 with an empty build folder and ``HOME``, ran
from 20:33 to 22:16 (UTC) and was stopped in the ECO's first pass. Placement, the tree, global
route and the signal route were clean, but the ECO's one-corner report at ss showed the clock tree's
``clkbuf_1`` balance cells over the restored limit::

   u_lane1_clock_0_1_1/A                   0.50    0.86   -0.36 (VIOLATED)
   clk_balance_78/X                        0.50    0.86   -0.36 (VIOLATED)
   ...
   clk_balance_36/X                        0.50    0.77   -0.27 (VIOLATED)
   u_control/_1643_/B                      0.50    0.54   -0.04 (VIOLATED)

A ``clkbuf_1`` gets its 0.7 ns of delay from a slow edge into the 41 fF input of a ``clkinv_16``
tap, and repair leaves clock nets alone, so all 27 such cells would have failed the ``signoff``
electrical check. Commit e25bd5c makes the two longest balance steps ``clkdlybuf4s25_2`` and
``clkdlybuf4s18_2``. On the second start's placement the tree stage then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ``clkbuf_1`` as the longest step
     - two delay buffers
   * - balance cells
     - 27 ``clkbuf_1`` (0.688 to 0.714 ns), 71 ``clkbuf_4``, 4 ``clkbuf_8``
     - 21 ``clkdlybuf4s25_2`` (0.724 to 0.743 ns), 41 ``clkdlybuf4s18_2`` (0.545 to 0.577 ns),
       36 ``clkbuf_4``, 4 ``clkbuf_8``
   * - sinks after balance
     - 2.962 to 3.319 ns
     - 2.963 to 3.319 ns
   * - worst balance output slew at ss, placement estimate
     - about 0.86 ns routed
     - 0.382 ns

On the second start's routed database (antenna stage, slow extraction) the untimed path from
``rst_n`` through the clear of the ring's ``core_ready`` to the two status capture registers was
read in OpenSTA with ``sta_preset_clear_arcs_enabled`` set and ``report_checks -unconstrained``:
7.463 ns to ``data_register[0]`` and 4.333 ns to ``data_register[1]`` at ss, the first through a
chain of 13 repeaters from the ring's status logic.

The second start's stage figures, for comparison with this run:

.. list-table::
   :header-rows: 1

   * - stage
     - figures from the stage logs
   * - spare cells
     - ``registers to serve: 4839``, ``spare clusters: 78``, ``spare cells: 2340 in 78 clusters of 30``
   * - repair
     - ``Found 2450 slew violations``, ``Inserted 6896 buffers in 2687 nets`` (the 0.5 ns limit)
   * - placement
     - WNS +0.280 ns, hold +0.048 ns after detailed placement, 3,212,711 um2, 47%
   * - global route with repair
     - overflow 0 (met1 20.1%, met2 18.9%, met3 12.8%, met4 5.9% used), WNS +0.025 ns, hold
       +0.008 ns, ``clk`` rise latency 2.586 to 3.271 ns
   * - signal route and antennas
     - 2.77 m of wire; 36 and 1 diodes in two rounds, 0 antenna nets
   * - ECO, before its first pass
     - setup -0.029 ns with ``scan_en`` and ``test_mode`` at 0, hold +0.071 ns, ``misses in one-corner sessions: 60``, of
       which the report lists 59 pins, 54 of them on the 27 balance nets

This run
--------

``make signoff THREADS=12`` started at 22:17 (UTC) in a clean checkout of commit e25bd5c with an
empty build folder and ``HOME`` set to an empty folder. Up to the tree stage it gave the second
start's figures exactly, and the tree stage gave the figures of the table above.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage logs
   * - spare cells
     - 22:27
     - ``spare clusters: 78``, ``spare cells: 2340 in 78 clusters of 30``
   * - repair and placement
     - 22:51
     - ``Found 2450 slew violations``, ``Inserted 6896 buffers in 2687 nets``; WNS +0.280 ns,
       hold +0.048 ns after detailed placement, 3,212,711 um2, 47%
   * - clock tree
     - 22:53
     - ``after balance: 100 cells (37 made faster and 2 taken out in 1 rounds), sinks 2.963 to
       3.319 ns``
   * - global route with repair
     - 23:09
     - overflow 0 (met1 20.0%, met2 18.9%, met3 12.8%, met4 5.9% used), WNS +0.073 ns, hold
       +0.055 ns, ``clk`` rise latency 2.633 to 3.265 ns with global-route parasitics
   * - signal route
     - 23:40
     - 2.77 m of wire
   * - antenna diodes
     - 23:59
     - 37 and 1 diodes in two rounds, 0 antenna nets
   * - ECO, before its first pass
     - 00:00
     - setup +0.111 ns, +0.172 ns with ``scan_en`` and ``test_mode`` at 0, hold +0.065 ns;
       ``misses in one-corner sessions: 14``, none of them on a clock net. The slow report lists nine
       data pins at 0.50 to 0.54 ns, five of them antenna diodes, and one SRAM data output over its
       load

The detailed route ended with ``Number of violations = 0``. The balance cells of commit e25bd5c
left no clock pin over the 0.5 ns limit in the ECO's one-corner reports, routed and extracted.

The ECO's first pass then stopped. ``repair_design`` found 4 slew and 1 capacitance misses in its
own view and repaired 5 nets without a buffer, and the ECO buffered the extracted misses by hand::

   pass 1, nets buffered by hand for extracted misses: 5 (net2361, u_buffer/net4532,
     u_buffer/net7244, u_buffer/read_b0_port0\[0\], u_lane0/net6422)
   pass 1, decap cells removed for new or resized cells: 94
   Total cells:                       5
   Diamond Move Failure:              3
   [INFO DPL-0035]  u_buffer/eco_1_buffer_18536
   [INFO DPL-0035]  u_lane0/eco_1_buffer_48539
   [INFO DPL-0035]  u_buffer/eco_1_buffer_28537
   [ERROR DPL-0036] Detailed placement failed.

``make signoff`` exited 2 at 00:00 (103 minutes). The legalization moves only the new and resized
cells, with every other cell locked, and no sign-off, hand-off or own check ran on it.

Cause of the ECO failure
------------------------

Read afterwards on the run's ``5_4_antennas.odb`` and its SPEF, by a script that repeats the ECO's
buffering by hand outside the flow (commit 4feb77a's flow with the buffering of commit e25bd5c):

.. list-table::
   :header-rows: 1

   * - net
     - driver and missed load
     - straight line
     - routed wire
   * - ``u_buffer/net4532``
     - ``u_buffer/wire4533`` (buf_12) at (1317, 34) to
       ``u_buffer/capture_b1_port0[18]`` SCD at (1313, 488)
     - 454 um, across SRAM bank b1 and its halo (929 to 1642, 38 to 485 um)
     - 1,084 um: east on met1 along y = 31, north on met2 at x = 1628 in the halo, west on met3
   * - ``u_buffer/net7244``
     - ``u_buffer/wire7245`` (buf_12) at (2763, 37) to ``u_buffer/wire4734`` A at (2760, 496)
     - 459 um, across bank b3 and its halo (2456 to 3169, 38 to 485 um)
     - 1,057 um, round the bank's west side on met1 and met2
   * - ``u_lane0/net6422``
     - ``u_lane0/wire6423`` (buf_12) at (2623, 812) to ``u_lane0/_12295_`` A1 at (2621, 1285)
     - 473 um, across the row table SRAM and its halo (2352 to 2861, 851 to 1279 um)
     - 1,007 um, round its east side on met1 and met2

Placement repair had put these buf_12 drivers below the macros with the straight line as its
estimate; the router takes each wire round the macro's halo, about twice that length and mostly on
met1 and met2, and the far end reached 0.50 to 0.54 ns at ss. The ECO put each buffer halfway along
the straight line, which lies inside the macro: there the three buffers had no free site of 16
sites within three rows and 60 sites either way after the decap clearing (the other two buffers had
196 and 328), and the legalizer's search did not reach past the macro. Commit 4feb77a puts such a
buffer halfway along the routed wire and 2 um clear of the halo; the same script then places the
three at (1643.7, 261.6), (2453.8, 265.9) and (2865.6, 1071.3) um, with 224 to 318 free spots each.

What was not run
----------------

The ``signoff`` command, the own checks and their fault demonstrations, ``make handoff`` and ``make
integration-notes`` on release 3.2. Outside this run, the testbench, coverage and mutants passed in
``.ci/run`` on commit e25bd5c, and ``signoff run --early`` passed on the second start's placed
database.
