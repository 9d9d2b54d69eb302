Fifteenth whole sign-off run
============================

The release run of release 3.3: release 3.2 with the power grid's via3 arrays on the SRAMs' own
supply pins removed. It was one ``make signoff THREADS=12`` from a clean checkout of commit 85a76d4
with an empty build folder and an empty ``HOME``, from 00:13 to 02:08 UTC. It gave SIGNOFF PASS
with nothing pending and every own check and fault demonstration passing.

Cause
-----

The kit's ``sky130A_mr.drc``, run over a cut of release 3.2's GDS (built again from its tag, see
Against release 3.2) with pin and fill shapes counted as metal, breaks via3.1 (via3 not rectangular)
and via3.2 (via3 spacing) beside the corners of every SRAM, for example at (181.600, 55.050) um. The
``signoff`` drc passed, because it takes the kit's SRAMs as black boxes (its note: ``black boxes,
not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the
kit's)``).

The power-grid stage of commit f42361a, streamed with the kit's layouts, gave the same markers with
the deck's via3 rules alone (720 via3.1, 136 via3.2), all at 80 vias of one kind in its DEF::

   NEW met3 0 ( 182240 55690 ) via4_5_1740_1740_4_4_400_400

Each SRAM's ``vccd1`` and ``vssd1`` pins are a ring of two met3 and two met4 shapes, 1.74 um wide.
Each macro ring grid has ``add_pdn_connect -layers {met3 met4}`` for its own ring corners, and
pdngen also put a 4 x 4 via3 array where the macro's own met3 and met4 pins cross (four on each
net of each of the ten macros). The macro's layout already has a via3 array there, and the two
arrays are 0.08 um apart in x and y, so the cuts merge into non-rectangular shapes and stand
0.12 um apart.

Fix and check
-------------

Commit 85a76d4 removes, after ``pdngen``, every grid via that lies within a macro and whose two
layers both lie on that macro's supply pins (``grid vias removed from macro supply pins: 80``).
``check_power_grid`` still finds every shape of ``VDD`` and ``VSS`` connected, and the deck's via3
rules find no marker on that stage.

Commit ad2d5fd adds ``make check-macro-rules``, which cuts each SRAM's area, widened by 10 um, out
of the final GDS with the macro's layout in place, counts pin and fill shapes as metal and runs the
kit's deck (front end, back end, grid) on the cut, and ``make fault-macro-rules``, which plants one
via3 cut 0.08 um off an SRAM via3 and must see the check fail. On the same inputs:

.. list-table::
   :header-rows: 1

   * - GDS
     - markers of the macro rule check
   * - power-grid stage of f42361a
     - 3,360: via3.1 720, via3.2 720, via3.1_a 1,920 (and 4 m5.1 at a cut's edge, not counted)
   * - power-grid stage with the 80 vias removed
     - 0
   * - final GDS of this run
     - 0 (``PASS macro rules: no marker over the macros``)
   * - final GDS of this run with the planted cut
     - 5: via3.1 1, via3.1_a 2, via3.4 1, m4.3 1; ``make fault-macro-rules`` passes

The check and its fault ran from commit ad2d5fd on this run's GDS after the run, since the run's
commit predates them. The deck's via3 rules alone over the whole final GDS, SRAM layouts included,
found no marker either.

Flow
----

The stage logs give the fourteenth run's figures at every stage: ``Inserted 6896 buffers in 2687
nets`` in repair, the same ECO passes (five nets buffered by hand, ``misses in one-corner sessions:
0`` in the second pass) and 262,042 decap cells (11,122.5 pF).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - synthesis to the power grid
     - 00:18
   * - placement, repair, detailed placement, clock tree
     - 00:35
   * - global route to the antenna stage
     - 01:20
   * - ECO, final stage, GDS and extraction
     - 01:35
   * - ``signoff`` command and own checks
     - 02:08

Sign-off
--------

29 checks passed; frozen, rebuilt, levels, faults and record were not applicable. The drc took
1,958 s and the lvs 961 s. Every figure of the record is the fourteenth run's: setup +0.170 ns
(``func``, ss), hold +0.065 ns (ff), ``shift`` +3.887 ns, clock-pin slew 83.6 ps at tt, port skew
0.249 ns, 38,615 synthesized cells, 159.5 mW, 2.77 m of wire, 0 router violations and 0 antenna
nets. ``runs/signoff.csv`` as ``--record`` wrote it is unchanged.

The static IR drop is the one figure that moved: 1.27 mV (0.070%) on ``VDD`` at
``u_buffer/u_bank_a3/u_macro`` and 1.19 mV on ``VSS`` at ``u_buffer/u_bank_b3/u_macro``, against
1.19 and 1.12 mV in the fourteenth run. The analysis no longer has the grid's via3 between each
SRAM's met3 and met4 supply pins, which was the only change. The share of 0.5% holds (``make
check-targets``: 0.070%).

The own checks passed: clock tree ``insertion delay 3.104 ns (limit 3.5), skew 0.446 ns (limit
0.6)``, the rule check ``offenders: reserved 0 trunk 0 padding 0``, the scan shift through all nine
chains, the four-state runs, the multiplier, six runs each at three and four taps, the targets, and
every fault demonstration.

Hand-off and release bars
-------------------------

``make handoff THREADS=12`` on this run's database exited 0 at commit c9eae3e and again at
3be58af, with byte-identical views: every view, the rule check, the reset endpoints of both modes,
the read-back (``derated port checks more than 0.25 ns optimistic: 0``; ``ring_rst_n`` 0.149 ns
and ``rst_n`` 0.064 ns optimistic at ss, as in release 3.2), ``fault-liberty-derates`` in both
halves and ``fault-reset-endpoints``. ``signoff run --release`` on the same database gave SIGNOFF
PASS from 02:24 to 02:59 (30 checks, ``record`` 17 of 17; drc 2,125 s).

The first ``make check-macro-rules`` in the run's checkout, at c9eae3e with ``build/checks`` as its
folder, failed with ``the deck exited 0 without a report``: the deck reads a relative report path
from the folder of its input and could not write the report there. Commit 3be58af gives both paths
absolute, and the check then passed on the same GDS. ``make fault-macro-rules`` in that checkout at
commit 296f8b1 passed as well.

Against release 3.2
-------------------

The fourteenth run's build folder was gone, so release 3.2 was built again from its tag
(6cf53a4) with ``make gds THREADS=12`` in a checkout and build folder of its own, from 01:43 to
03:15 beside this run, and ``make handoff THREADS=12`` ran there too. Against this run:

.. list-table::
   :header-rows: 1

   * - compared
     - result
   * - final DEF
     - 80 lines fewer in this run, each a ``via4_5_1740_1740_4_4_400_400`` on an SRAM supply pin;
       nothing else differs
   * - final GDS, XOR on every layer
     - via3 (70/44) alone, 1,280 cuts (80 arrays of 16)
   * - final netlist, hand-off LEF, Liberty, netlists, scan chains, SDC, pin order, read-back
     - identical
   * - SPEF, flow and hand-off
     - the date line alone
   * - macro rule check on release 3.2's final GDS
     - ``FAIL macro rules: 3360 markers of 3 rules over the macros`` (via3.1 720, via3.1_a 1,920,
       via3.2 720)

What was not run
----------------

LVS inside the SRAMs, the deck's density rules, and the macro rule check with the deck's own
``sram_exclude`` switched off.
