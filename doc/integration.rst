====================================
Rebinner slice: integration notes
====================================

The rebinner is hardened flat in sky130hd as the level ``rebinner``, with ten
SRAM macros of the kit inside it, and the processor places four copies. The die
is 3,381.92 by 2,124.32 um. The core is inset from it by 9.2 um on the west and
east sides and by 10.88 um on the north and south sides. The outline is fixed.
Coordinates below are in um from the lower-left corner of the die.

The block must be placed in R0, because its pin edges follow the data flow. Its
origin must lie on the chip's reserved-track period of 4.6 um in x, so that its
reserved met4 tracks continue the chip's, and on the chip's met5 strap grid in
y, so that its supply straps continue the chip's straps.

These notes describe release 2.0. Its measured figures are from the eighth
whole sign-off run (commit e33b163), the release run, whose verdict was
SIGNOFF PASS (*Darling-RBN rebinner slice*, section Status). Figures of
release 1.1 are from the fifth whole sign-off run (commit e27300d). Release 2.0
keeps the function, the ports, their order along each edge and the port
budgets of release 1.1, and every view of the block changes (see Changes since
release 1.1).

Pins
====

Every signal pin sits at the die edge. The table gives the centres of the first
and last pin of each group along its edge, read from the final database, where
every pin matches its rectangle in the pin order file of the hand-off. That
file gives the exact position of every pin.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 8 14 26

   * - interface
     - pins, in order
     - edge
     - layer
     - size (um)
     - centres (um)
   * - input stream
     - ``in_valid``, ``in_ready``, ``in_data[31]`` to ``in_data[0]``,
       south to north
     - west
     - met3
     - 0.3 by 0.8
     - y = 961.86 to 1,029.18, pitch 2.04
   * - output stream
     - ``out_valid``, ``out_data[31]`` to ``out_data[0]``, south to north
     - east
     - met3
     - 0.3 by 0.8
     - y = 1,094.46 to 1,159.74, pitch 2.04
   * - ring clock
     - ``ring_clk``
     - north
     - met4
     - 0.3 by 1.6
     - x = 199.18
   * - register ring
     - ``ring_rst_n``, ``ring_in``, ``ring_capture``, ``ring_shift``,
       ``ring_update``, ``ring_out``, west to east
     - north
     - met2
     - 0.14 by 0.485
     - x = 204.01 to 215.51, pitch 2.3
   * - core clock
     - ``clk``
     - south
     - met4
     - 0.3 by 1.6
     - x = 1,689.58
   * - reset and test
     - ``scan_in[8]`` to ``scan_in[0]``, ``scan_en``, ``test_mode``,
       ``rst_n``, ``scan_out[8]`` to ``scan_out[0]``, west to east
     - south
     - met2
     - 0.14 by 0.485
     - x = 1,659.91 to 1,705.91, pitch 2.3

The size is the width along the edge by the depth into the block. The signals
themselves are specified in *Rebinner interface*, section Ports. The supply pins
are the met5 straps described under Power.

The two clock pins are the only signal pins on met4. Each lies on the met4
track just east of a reserved track (x = 198.26 and 1,688.66), clear of it and
of the block's met4 supply stripes, so that the clock trunk from the pin needs
no wire below met3. ``clk`` enters the centre channel between banks 1 and 2 of
the south macro row, with the other south pins around it.

Clocks
======

``clk`` runs at 75 MHz and ``ring_clk`` at 10 MHz, asynchronous to each other.
In scan shift both run at 25 MHz. Each clock pin drives one ``clkbuf_16`` in
the row beside it, the first row for ``clk`` and the last row for ``ring_clk``,
so each pin sees the input of a ``clkbuf_16``. From the ``clk`` buffer two
``clkinv_16`` carry the clock to the hub of its tree. ``ring_clk`` passes two
more ``clkbuf_16``, and the second of them is the root of its tree.

.. list-table:: Clock entry cells, lower-left corners in the final database
   :header-rows: 1

   * - clock
     - cell
     - instance
     - lower-left corner (um)
   * - ``clk``
     - ``clkbuf_16``
     - ``clk_port_buffer``
     - (1,693.26, 10.88)
   * - ``clk``
     - ``clkinv_16``
     - ``clk_trunk_1``
     - (1,736.96, 530.40)
   * - ``clk``
     - ``clkinv_16``, driving the hub
     - ``clk_trunk_2``
     - (1,786.64, 1,058.08)
   * - ``ring_clk``
     - ``clkbuf_16``
     - ``ring_clk_port_buffer``
     - (202.86, 2,110.72)
   * - ``ring_clk``
     - ``clkbuf_16``
     - ``ring_clk_trunk_1``
     - (425.96, 1,629.28)
   * - ``ring_clk``
     - ``clkbuf_16``, root of the tree
     - ``ring_clk_trunk_2``
     - (648.60, 1,398.08)

The targets are an insertion delay of 3.5 ns and a skew of 0.6 ns at the slow
corner over every ``clk`` sink, SRAM clock pins included, so that the block
balances with its neighbours. ``ring_clk`` has no insertion target.

.. list-table:: ``clk`` arrival after the pin at ss, extracted
   :header-rows: 1

   * - sinks
     - earliest
     - mean
     - latest
     - skew
     - insertion delay
   * - 6,028 register and SRAM clock pins, 20 of them on SRAMs
     - 2.788 ns
     - 3.022 ns
     - 3.358 ns
     - 0.569 ns
     - 3.358 ns

These figures come from the project's clock tree check on the flow's
slow-corner extraction. The insertion delay is 0.142 ns and the skew 0.031 ns
within its target. The sign-off's own extraction gives the mean arrivals
below. The block's port registers lie within 0.194 ns of the mean on ``clk``
(172 registers) and within 0.137 ns on ``ring_clk`` (106 registers) at ss.

.. list-table:: Mean arrival after the pin, sign-off extraction
   :header-rows: 1

   * - clock
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk``
     - 3.026 ns
     - 1.721 ns
     - 1.170 ns
   * - ``ring_clk``
     - 2.535 ns
     - 1.478 ns
     - 1.012 ns

The port budgets below count from the mean arrival at the block's registers.
They hold only if the chip's tree brings a neighbour's registers their clock
at the same time as the block's registers, so that the block's clock pin leads
the neighbour's registers by the block's mean arrival.

Port budgets
============

An input delay is the time the chip uses outside the block after the clock
edge, and an output delay is the time that the chip needs outside the block
before the next edge. Both count from the mean clock arrival at the block's
registers, and the minimum of each is 0 ns. Every input is driven by
``sky130_fd_sc_hd__buf_2``. Outputs are loaded with 10 fF, except ``out_valid``
and ``out_data`` with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``clk`` period
     -
     - 13.333 ns
     - 40 ns
   * - ``ring_clk`` period
     -
     - 100 ns
     - 40 ns
   * - ``in_valid``, ``in_data``
     - ``clk``
     - input 5.3 ns
     - input 12 ns
   * - ``in_ready``
     - ``clk``
     - output 5.3 ns
     - output 12 ns
   * - ``out_valid``, ``out_data``
     - ``clk``
     - output 6.7 ns
     - output 12 ns
   * - ``ring_in``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - input 45 ns
     - input 12 ns
   * - ``ring_out``
     - ``ring_clk``
     - output 45 ns
     - output 12 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 4 ns each way
     - 12 ns each way
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 30 ns each way
     - 12 ns each way
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - input 4 ns, held at 0
     - input 12 ns, held at 1
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous
     - asynchronous, held high

The input and output budgets of the two streams and the ring are the
specification's. The drive, the loads, the budget of ``in_ready`` and the 30%
of the period given to the scan and test ports are the block's own
assumptions. Setup is timed with 0.4 ns of uncertainty and hold with 0.05 ns,
with a derate of 5% on cells and wires, and with 35% late and 18% early on the
SRAM delays (*Rebinner specification*, section SRAM derates). The delivered SDC
of each mode carries these figures.

The reset pins need no timing relation to either clock. Inside the block the
path from each reset pin to every register that it reaches is bounded to
10 ns, which keeps the edge at which a domain leaves reset predictable to one
cycle.

Port timing of the Liberty views
--------------------------------

The two Liberty models give the port timing below, read from
``rebinner_ss.lib`` and ``rebinner_ff.lib``. Their arcs count from the block's
clock pin, so they contain the block's own clock insertion, which the models
also state as a clock tree path. Each cell gives the least and the most value
over the group and over both edges. A clock-to-output value is read from the
model's table at the load of ``func.sdc`` plus the pin's own capacitance.
``scan_en`` and ``test_mode`` have no arcs, because ``func.sdc`` holds them by
case analysis.

.. list-table:: Liberty arcs (ns), hand-off of the eighth whole sign-off run
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - arc
     - ss, 1.60 V, 100 C
     - ff, 1.95 V, -40 C
   * - ``clk``
     - clock tree path
     - 2.595 to 3.416
     - 1.017 to 1.337
   * - ``ring_clk``
     - clock tree path
     - 2.273 to 2.513
     - 0.908 to 1.004
   * - ``in_valid``, ``in_data`` (33)
     - setup
     - -1.594 to 0.556
     - -0.680 to 0.085
   * - ``in_valid``, ``in_data`` (33)
     - hold
     - 1.311 to 1.693
     - 0.590 to 0.701
   * - ``in_ready``
     - clock-to-output
     - 6.248 to 6.446
     - 2.329 to 2.349
   * - ``out_valid``, ``out_data`` (33)
     - clock-to-output
     - 3.810 to 4.801
     - 1.440 to 1.728
   * - ``ring_in``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - setup
     - -0.912 to 3.573
     - -0.453 to 1.080
   * - ``ring_in``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - hold
     - 0.513 to 1.055
     - 0.278 to 0.493
   * - ``ring_out``
     - clock-to-output
     - 3.651 to 3.675
     - 1.343 to 1.370
   * - ``scan_in[7:0]``
     - setup
     - -1.787 to -0.519
     - -0.768 to -0.396
   * - ``scan_in[7:0]``
     - hold
     - 0.694 to 1.816
     - 0.432 to 0.776
   * - ``scan_out[7:0]``
     - clock-to-output
     - 4.374 to 5.555
     - 1.621 to 1.985
   * - ``scan_in[8]``
     - setup
     - -0.760 to -0.622
     - -0.434 to -0.362
   * - ``scan_in[8]``
     - hold
     - 0.893 to 0.920
     - 0.415 to 0.458
   * - ``scan_out[8]``
     - clock-to-output
     - 5.707 to 5.769
     - 2.115 to 2.133
   * - ``rst_n``
     - setup to ``clk``
     - -2.944
     - -1.123
   * - ``ring_rst_n``
     - setup to ``ring_clk``
     - -2.544
     - -0.968

The read-back of the hand-off times every stream, ring and reset port through
both models in a wrapper and compares its slack with the block's own timing of
the same port, both counted from the mean clock arrival. The difference is the
model's slack less the block's, so a positive figure means that the model shows
more slack than the block has. No stream or ring port check differs by more
than 0.25 ns without derates, which is the read-back's bound.

.. list-table:: Read-back differences (ns), hand-off of the eighth whole sign-off run
   :header-rows: 1

   * - ports and check
     - ss, nominal
     - ss, derated
     - ff, nominal
     - ff, derated
   * - ``in_*`` (34), setup
     - -0.062 to 0.088
     - -0.210 to 0.511
     - -0.027 to 0.018
     - -0.086 to 0.148
   * - ``in_*`` (34), hold
     - -0.053 to 0.055
     - -0.093 to 0.350
     - -0.017 to 0.022
     - -0.036 to 0.135
   * - ``out_*`` (33), setup
     - -0.081 to -0.056
     - -0.231 to -0.204
     - -0.035 to -0.023
     - -0.094 to -0.081
   * - ``out_*`` (33), hold
     - 0.055 to 0.072
     - -0.094 to -0.077
     - 0.023 to 0.031
     - -0.035 to -0.027
   * - ring ports (5), setup
     - -0.055 to 0.174
     - -0.179 to 0.652
     - -0.031 to 0.029
     - -0.081 to 0.199
   * - ring ports (5), hold
     - -0.184 to 0.042
     - -0.082 to 0.300
     - -0.028 to 0.022
     - -0.027 to 0.118
   * - ``rst_n``, ``ring_rst_n``, setup
     - 0.330 to 0.350
     - 0.341 to 0.366
     - 0.070 to 0.122
     - 0.073 to 0.128

``func.sdc`` bounds the reset pins by ``set_max_delay -ignore_clock_latency``
to their synchronizers, while the models give them a setup arc at the clock
pin, so the chip must take that bound from the block's own timing and not from
the models. The derated columns differ more because the models carry no
on-chip variation (see Not checked at block level).

Resets
======

Each domain has its own reset, active low, asserted asynchronously and released
through a two-flop synchronizer that ``test_mode`` bypasses. The behaviour of
each reset alone is specified in *Rebinner interface*, section Resets, and is
summarized here.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` (core)
     - ``ring_rst_n`` (ring)
   * - while asserted
     - ``in_ready`` and ``out_valid`` are low at once. The output of a tile in
       progress stops and the partly written tile is discarded. Ring reads and
       writes are dropped with the sticky error set.
     - ``ring_out`` is low and the segment ignores ``ring_capture``,
       ``ring_shift`` and ``ring_update``. The core drops any command that it
       has not yet executed.
   * - cleared
     - writer, sequencer, lanes, both geometry sets, ``STATUS`` counters and
       the core side of the command handshake
     - data register, last address, response, request toggle, sticky error
       and the record of a capture
   * - kept
     - both tables and the ray-0 registers
     - the stream, the geometry and the tables
   * - first access
     - the core leaves reset at the second ``clk`` edge after ``rst_n``
       rises, and a beat offered then is accepted at the third edge as beat 0
       of tile 0
     - the segment acts from the third ``ring_clk`` edge after ``ring_rst_n``
       rises, and a scan whose capture comes earlier has its update dropped
   * - afterwards
     - the ring reports busy until the handshake is aligned again, and a
       command in flight at the reset is never executed after it
     - the ring reports busy until the core's acknowledge matches, and a
       command in flight is executed before the core saw the reset or never

After a core reset software clears the sticky error and repeats any command
that was in flight. The tables have no reset and must be loaded after
power-up.

In a two-state RTL simulation of the chip, ``rst_n`` must be high for at least
two ``clk`` edges before the first core reset. The writer's counters are
cleared asynchronously while their clock is gated off, and the simulation
clears them only at a falling edge of the synchronized reset, which a random
start can hold low from time zero. The silicon and the gate-level netlist
clear them on the reset level.

Register ring
=============

The block holds one segment of the register ring, a 44-bit data register on
``ring_clk``. It follows the capture, shift and update sequence of an IEEE
1149.1 data register and is laid out like the DMI register of *NEORV32 RISC-V
Debug Transport Module (DTM)*, section Debug Module Interface, with the address
in bits 43 to 34, the data in bits 33 to 2 and the operation or status in bits
1 and 0. At each rising edge of ``ring_clk`` the segment captures when
``ring_capture`` is high, otherwise shifts when ``ring_shift`` is high, and
otherwise acts on the operation when ``ring_update`` has just risen. A shift
takes ``ring_in`` into bit 43, and ``ring_out`` is bit 0, changing after the
rising edge.

A read or write is one scan (capture, 44 shifts, update) that carries the
command, followed by scans with operation 0 until the captured status is no
longer busy (3). The capture of that last scan returns the read data. Every read
or write needs a capture of its own, and an update while the ring is busy is
dropped with the sticky error set. Operation 3 clears the error. The
operations, the status codes, the register map and the timing of table and
geometry writes against the stream are specified in *Rebinner interface*,
sections Ring segment, Register map, Geometry and Table loads during traffic.

Power
=====

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V nominal, and its supply
pins are the chip's met5 straps, which run west to east across it. The block
draws no other met5 shapes.

.. list-table:: Met5 straps in the final database
   :header-rows: 1

   * - net
     - straps
     - width
     - centres
     - extent
   * - ``VDD``
     - 77
     - 1.6 um
     - y = 38.08 + 27.2 k, k = 0 to 76
     - x = 9.20 to 3,372.72
   * - ``VSS``
     - 77
     - 1.6 um
     - y = 24.48 + 27.2 k, k = 0 to 76
     - x = 9.20 to 3,372.72

The width and pitch are the platform's values, taken until the processor fixes
its own, and the block's straps must then be moved to match. Below met5 the
block has met4 stripes between the reserved tracks, met1 rails and a ring on
each macro, all of them its own. The straps end at the core edge, 9.2 um short
of the west and east die edges, so the chip's straps continue across those
margins to meet them. Met5 is the kit's top layer and the block's met4 is not
open to the chip, so the chip can feed each strap only at the west and east
ends of the block.

The layout holds 280,232 decap cells (``decap_3`` to ``decap_12``) with about
11.8 nF of gate capacitance between ``VDD`` and ``VSS``, in every gap of three
sites or more that diodes and repair cells did not need. The capacitance is
the final stage's figure from the kit's SPICE netlist (*Rebinner
specification*, section Power).

The specification allows a static IR drop of 3% on each rail (54 mV at
1.80 V). The drops of the chip's grid and of the block add, so the limit is
shared between them.

.. list-table:: IR drop share on each rail
   :header-rows: 1

   * - level
     - share
     - measured
   * - block, from its met5 straps down to the cells and SRAMs
     - 0.5% (9 mV)
     - 1.08 mV on ``VDD`` (0.060%), 1.18 mV on ``VSS`` (0.066%)
   * - chip, from its supply down to the block's straps and along them
     - 2.5% (45 mV)
     - not measured at block level

The block's figure is the sign-off's static analysis with every met5 strap
held at the supply along its whole length, on 160.2 mW from the workload's
activity at tt, of which 12.9 to 14.2 mW fall on each SRAM. The share leaves
about seven times the measured drop, because the SRAM power is an estimate.
The drop along a strap fed only at its ends is estimated at about 15 mV at its
middle in *Rebinner specification*, section Power, and it falls in the chip's
share. Sign-off holds the block to the whole 3%, and the project's targets
check holds its figure to the share.

Reserved met4 tracks
====================

Every fifth met4 track of the kit's grid (pitch 0.92 um, offset 0.46 um), at
x = 0.46 + 4.6 j for j = 0 to 735, is reserved for the chip's north-south
routes. The block keeps a 0.3 um met4 obstruction on each of them, written from
the kit's track definition (2,136 obstructions in the final database). The
manufacturability rule check of the run named above found no block met4 shape
on a reserved track.

The obstruction stops over each macro and 1.5 um north and south of it. The
macro's own met4 covers its whole width, so no chip route can pass there in any
case, and the block reaches SRAM met4 pins that lie on reserved tracks by vias
from met3 in that zone. A chip route can therefore cross the block only where a
reserved track is free over the whole height of the die.

.. list-table:: Reserved tracks free over the whole height, final database
   :header-rows: 1

   * - region
     - x of the reserved tracks
     - tracks
   * - west end, west of bank 0
     - 0.46 to 202.86
     - 45
   * - centre channel, between banks 1 and 2
     - 1,656.46 to 1,730.06
     - 17
   * - east end, east of bank 3
     - 3,183.66 to 3,381.46
     - 44

The channels between banks 0 and 1 (x = 892.86 to 966.46) and between banks 2
and 3 (x = 2,420.06 to 2,493.66) hold 17 reserved tracks each, free of block
wiring except across the tap table and the row table in the spine
(y = 866.00 to 1,263.50), whose own met4 blocks them. They carry no route
across the block. Every other met4 track and the layers met1 to met3 belong
to the block over its whole area.

The LEF abstract obstructs li1 to met3 over the whole block except one minimum
spacing around each pin. On met4 it leaves every reserved track open 0.9 um
wide wherever the block keeps the track free, and the 106 tracks of the table
above are open over the whole height. Over each macro, to 1.5 um beyond its
north and south edges, and wherever a reserved wire would come within 0.45 um
of a macro's side, the track holds the macro's own met4 and the vias to its
pins, so it is obstructed there. The obstructions carry the design rule width
of a minimum wire, so that the chip's router applies the minimum spacing to
them. Met5 is not obstructed.

Scan
====

The block has full scan in nine chains, stitched by location after placement.
No chain mixes clocks, so none needs a lockup latch. Each chain runs from its
``scan_in`` pin to its ``scan_out`` pin through a buffer at each end. The
lengths below were traced from pin to pin on the final database, and the
project's scan shift simulation shifted every chain exactly on the final
netlist of the same run.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - scan flops
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``
     - ``scan_out[0]`` to ``scan_out[7]``
     - ``clk``
     - 751 each, 6,008 in all
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``ring_clk``
     - 143

In ``shift`` both clocks run at 40 ns and ``scan_en`` and ``test_mode`` are
held high, which bypasses the reset synchronizers and opens every clock gate.
``rst_n`` and ``ring_rst_n`` then reach their registers directly, so both must
stay high for the whole pattern. A chain moves one bit toward its ``scan_out``
at each rising edge of its clock. The order of the flops in each chain is given
in the scan-chain description of the hand-off.

Hand-off views
==============

``make handoff`` builds every view below into ``build/handoff`` from the final
database, GDS and extraction that ``make signoff`` leaves, and each view also
has a target of its own. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 20 26 38

   * - view
     - target
     - file
     - contents
   * - GDS
     - ``handoff-gds``
     - ``rebinner.gds``
     - the final layout with the kit's cell and SRAM layouts merged in, and
       filler, tap and decap cells, but no metal density fill
   * - scan netlist
     - ``handoff-netlist``
     - ``rebinner.v``
     - the final Verilog netlist with the nine chains stitched, without the
       fill, decap and tap cells
   * - scan netlist with supplies
     - ``handoff-netlist``
     - ``rebinner_power.v``
     - the same with the supply pins of every cell, and every instance of the
       GDS
   * - scan chains
     - ``handoff-netlist``
     - ``rebinner_scan_chains.txt``
     - each chain's ports, clock and length, and its flops in shift order,
       traced on the final database
   * - LEF abstract
     - ``handoff-lef``
     - ``rebinner.lef``
     - outline, signal pins, the met5 straps as ``VDD`` and ``VSS`` pins, and
       obstructions of li1 to met4 over the whole block, open around the
       signal pins and along the reserved tracks wherever the block keeps
       them free
   * - Liberty, slow
     - ``handoff-liberty-ss``
     - ``rebinner_ss.lib``
     - timing model at ss, 1.60 V, 100 C, from the slow extraction and the
       ``func`` constraints
   * - Liberty, fast
     - ``handoff-liberty-ff``
     - ``rebinner_ff.lib``
     - timing model at ff, 1.95 V, -40 C, from the fast extraction and the
       ``func`` constraints
   * - Liberty read-back
     - ``handoff-read-back``
     - ``read_back.rpt``
     - the port timing of the LEF and both models against the block's own
       timing of the same ports
   * - SPEF
     - ``handoff-spef``
     - ``rebinner_ss.spef``, ``rebinner_ff.spef``
     - parasitics of the final database at the slow and fast corners
   * - SDC
     - ``handoff-sdc``
     - ``rebinner_func.sdc``, ``rebinner_shift.sdc``
     - the constraints of each mode, written from the routed block with every
       port budget resolved, so that each file reads alone
   * - pin order
     - ``handoff-pin-order``
     - ``rebinner_pin_order.csv``
     - every pin with its edge, order, layer, track and rectangle, the source
       of the block's own pin stage
   * - rule check
     - ``handoff-rules``
     - ``rule_check/``
     - the manufacturability rule check (``check_manufacturability.tcl`` and
       ``reserved_tracks.tcl``) and its report on the final database
       (``manufacturability.rpt``), which carries its verdict

The rule check of the run named above passes: no clock trunk shape lies below
met3 away from a pin, and the reserved tracks and the padding are clean.

The resolved SDCs refer each budget to the clock pin of the register that the
sign-off's mean-arrival procedure chose, ``u_sequencer/staged_weights[44]$_DFFE_PP_``
for ``clk`` and ``u_ring/data_register[38]$_DFFE_PN0P_`` for ``ring_clk``.

Not checked at block level
==========================

* Density. The GDS has no metal density fill, and the sign-off's DRC does not
  run the deck's density rules. Fill and its check are left to the chip.
* SRAM timing. The kit has only a typical view (1.8 V, 25 C) of each SRAM, so
  the block times them with that view at every corner. Their delays are
  derated by 35% late and 18% early, factors taken from the kit's corner views
  of its other SRAM macro (*Rebinner specification*, section SRAM derates), and
  their setup and hold times carry no derate. The SRAM paths in the setup and
  hold figures and in both Liberty models are estimates. The view's transition
  limit of 0.04 ns on address and mask pins is removed, because no cell of the
  kit meets it.
* SRAM antennas. The kit's SRAM LEFs carry no antenna data, so the block's
  antenna repair and check assume a gate area of 0.06 um2 on every SRAM input
  pin. Nets into the SRAMs are checked against that assumption only.
* SRAM layouts. DRC and LVS take the SRAMs as the kit's black boxes.
* IR drop. Only static drop was analysed, on estimated SRAM power.
* Liberty models. ``write_timing_model`` leaves the on-chip variation out,
  so with the block's own derates the input setup checks read up to
  0.65 ns more slack through the ss model than on the flat block, and the
  input hold checks up to 0.14 ns more at ff (record *Liberty views and their
  read-back* gives the cause). The chip must meet the port budgets at the pins
  and not count that difference. Without derates the models lie within
  0.19 ns of the flat timing at every stream and ring port.
* Scan capture. Only the shift and functional modes are constrained, so a
  capture cycle with ``test_mode`` high and ``scan_en`` low is not timed as a
  mode of its own.

Changes since release 1.1
=========================

Release 2.0 is a derivative of release 1.1 (record *Area recovery of the lane
arithmetic*). The lanes leave each product in carry-save form and resolve it in
the next step's adder, at the same function and latency, which halves the cell
count, and the outline was sized again from that netlist at 44%. The function,
the ports, their order along each edge, the clocks and the port budgets are
those of release 1.1. The chip must place the block again on its new outline,
connect its pins at their new positions, balance its clocks against the new
arrivals and redo its timing, power and IR-drop analysis with the new views.
Every hand-off view changes, so none of release 1.1 may be kept.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1, fifth whole sign-off run
     - release 2.0, eighth whole sign-off run
   * - die, width by height
     - 3,443.56 by 2,162.40 um (7,446,354 um2)
     - 3,381.92 by 2,124.32 um (7,184,280 um2)
   * - core, width by height
     - 3,425.16 by 2,140.64 um (7,332,035 um2)
     - 3,363.52 by 2,102.56 um (7,072,003 um2)
   * - side ratio, die and core
     - 1.592:1 and 1.600:1
     - 1.592:1 and 1.600:1
   * - core inset, west and east, north and south
     - 9.2 um, 10.88 um
     - 9.2 um, 10.88 um
   * - rows
     - 787
     - 773

The placement rules are unchanged: R0, the origin on the reserved-track period
of 4.6 um in x and on the strap grid in y.

Pins
----

Every pin kept its edge, its order, its layer and its size, and every pin of a
group moved by the same offset. Both facts were checked pin by pin between the
pin order file of release 1.1 and that of release 2.0. The final database of
the eighth whole sign-off run matches its pin order file at every pin, and so
does the floorplan of the rebuild of release 1.1 from its tag. Track numbers in
the pin order file change with the positions.

.. list-table:: Offset of every pin of a group, release 2.0 less release 1.1
   :header-rows: 1

   * - group
     - pins
     - x (um)
     - y (um)
   * - input stream, west
     - 34
     - 0
     - -19.04
   * - output stream, east
     - 33
     - -61.64
     - -19.04
   * - ring clock and register ring, north
     - 7
     - 0
     - -38.08
   * - core clock, reset and test, south
     - 22
     - -32.20
     - 0

The west and east pins keep their place against the middle of the spine, which
moved south by half the change of height, which is 28 met3 pitches. The east
pins follow the east edge, which moved 61.64 um west. The north pins keep their
distance from the west edge and follow the north edge 38.08 um south. The
south pins moved west by seven reserved-track periods, about half the change of
width, and stay within the centre channel, so ``clk`` still lies just east of a
reserved track.

Port timing
-----------

The port budgets are unchanged, and so is their reference, the mean clock
arrival at the block's registers. The mean arrivals themselves moved, so the
chip must balance its tree to the new figures. ``ring_clk`` arrives later
because the ring segment and its registers now sit in the spine, away from
the north-west corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, fifth whole sign-off run
     - release 2.0, eighth whole sign-off run
   * - ``clk`` mean arrival at ss, tt, ff
     - 3.291, 1.878, 1.279 ns
     - 3.026, 1.721, 1.170 ns
   * - ``ring_clk`` mean arrival at ss, tt, ff
     - 2.011, 1.165, 0.788 ns
     - 2.535, 1.478, 1.012 ns
   * - ``clk`` port registers from the mean at ss
     - within 0.226 ns, 171 registers
     - within 0.194 ns, 172 registers
   * - ``ring_clk`` port registers from the mean at ss
     - within 0.033 ns, 104 registers
     - within 0.137 ns, 106 registers
   * - ``clk`` insertion delay and skew at ss, clock tree check
     - 3.451 ns and 0.483 ns
     - 3.358 ns and 0.569 ns
   * - read-back, ``in_*``, model less flat, nominal and derated
     - -0.147 to 0.223 ns, -0.225 to 0.592 ns
     - -0.062 to 0.088 ns, -0.210 to 0.511 ns
   * - read-back, ``out_*``, nominal and derated
     - -0.092 to 0.063 ns, -0.256 to -0.031 ns
     - -0.081 to 0.072 ns, -0.231 to -0.027 ns
   * - read-back, ring ports, nominal and derated
     - -0.132 to 0.132 ns, -0.154 to 0.614 ns
     - -0.184 to 0.174 ns, -0.179 to 0.652 ns
   * - read-back, resets, nominal and derated
     - 0.127 to 0.448 ns, 0.142 to 0.531 ns
     - 0.070 to 0.350 ns, 0.073 to 0.366 ns

The read-back figures are the least and the most over both corners and both
checks (record *Liberty views and their read-back*, section Release build, for
release 1.1). The Liberty arcs of release 2.0 are given under Port budgets.
Input arcs change with the port buffers, which now stand beside their pins,
and with the input registers, which are fixed beside those buffers at the west
edge. Output arcs change with the output registers, which are fixed beside the
output buffers at the east edge.

The Liberty arcs of the two releases are compared below, each cell giving the
least and the most value over the group and both edges. Release 1.1's views
were written again from the rebuild of release 1.1 from its tag, whose final
stage gave the fifth run's design area and slack (record *Eighth whole sign-off
run*, section Release 1.1 from its tag). Both sets count from the clock pin.
The input arcs of the west stream spread much less, because every input
register now sits beside its port buffer (setup at ss from -2.736 to 2.143 ns
in release 1.1, -1.594 to 0.556 ns now), and the latest clock-to-output of the
east stream at ss fell from 6.282 to 4.801 ns. The tree path of ``ring_clk`` is longer
(2.273 to 2.513 ns at ss against 1.799 to 1.937 ns), since the ring segment
now sits in the spine. The chip's timing of every port
must be done again with the new views.

.. list-table:: Liberty arcs (ns), release 1.1 against release 2.0
   :header-rows: 1

   * - ports
     - arc
     - ss, release 1.1
     - ss, release 2.0
     - ff, release 1.1
     - ff, release 2.0
   * - ``clk``
     - clock tree path
     - 2.866 to 3.652
     - 2.595 to 3.416
     - 1.111 to 1.408
     - 1.017 to 1.337
   * - ``ring_clk``
     - clock tree path
     - 1.799 to 1.937
     - 2.273 to 2.513
     - 0.712 to 0.763
     - 0.908 to 1.004
   * - ``in_valid``, ``in_data``
     - setup
     - -2.736 to 2.143
     - -1.594 to 0.556
     - -1.082 to 0.405
     - -0.680 to 0.085
   * - ``in_valid``, ``in_data``
     - hold
     - 0.742 to 2.834
     - 1.311 to 1.693
     - 0.484 to 1.103
     - 0.590 to 0.701
   * - ``in_ready``
     - clock-to-output
     - 6.089 to 6.121
     - 6.248 to 6.446
     - 2.218 to 2.255
     - 2.329 to 2.349
   * - ``out_valid``, ``out_data``
     - clock-to-output
     - 4.244 to 6.282
     - 3.810 to 4.801
     - 1.587 to 2.293
     - 1.440 to 1.728
   * - ``ring_in``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - setup
     - -0.024 to 5.044
     - -0.912 to 3.573
     - -0.148 to 1.588
     - -0.453 to 1.080
   * - ``ring_in``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - hold
     - -1.085 to 0.160
     - 0.513 to 1.055
     - -0.266 to 0.181
     - 0.278 to 0.493
   * - ``ring_out``
     - clock-to-output
     - 5.003 to 5.076
     - 3.651 to 3.675
     - 1.831 to 1.841
     - 1.343 to 1.370
   * - ``scan_in[7:0]``
     - setup
     - -2.106 to -1.404
     - -1.787 to -0.519
     - -0.882 to -0.612
     - -0.768 to -0.396
   * - ``scan_in[7:0]``
     - hold
     - 1.502 to 2.134
     - 0.694 to 1.816
     - 0.640 to 0.891
     - 0.432 to 0.776
   * - ``scan_out[7:0]``
     - clock-to-output
     - 4.872 to 5.874
     - 4.374 to 5.555
     - 1.795 to 2.097
     - 1.621 to 1.985
   * - ``scan_in[8]``
     - setup
     - -0.309 to -0.074
     - -0.760 to -0.622
     - -0.209 to -0.112
     - -0.434 to -0.362
   * - ``scan_in[8]``
     - hold
     - 0.378 to 0.447
     - 0.893 to 0.920
     - 0.166 to 0.234
     - 0.415 to 0.458
   * - ``scan_out[8]``
     - clock-to-output
     - 4.839 to 4.940
     - 5.707 to 5.769
     - 1.705 to 1.719
     - 2.115 to 2.133
   * - ``rst_n``
     - setup
     - -2.713
     - -2.944
     - -1.050
     - -1.123
   * - ``ring_rst_n``
     - setup
     - -0.692
     - -2.544
     - -0.278
     - -0.968

SRAM timing
-----------

Release 1.1 derated the SRAM delays by 10% either way. Release 2.0 derates
them by 35% late and 18% early, from the kit's corner views of its other SRAM
macro, in the constraints of both modes and in the delivered SDCs. The SRAM
paths remain estimates.

Power and supply
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, fifth whole sign-off run
     - release 2.0, eighth whole sign-off run
   * - power at tt on the workload
     - 161.5 mW
     - 160.2 mW
   * - SRAM share of the power
     - 139.1 mW
     - 139.1 mW
   * - ``VDD`` straps
     - 78, y = 38.08 + 27.2 k, x = 9.20 to 3,434.36
     - 77, y = 38.08 + 27.2 k, x = 9.20 to 3,372.72
   * - ``VSS`` straps
     - 79, y = 24.48 + 27.2 k, x = 9.20 to 3,435.16
     - 77, y = 24.48 + 27.2 k, x = 9.20 to 3,372.72
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.18 mV and 1.12 mV
     - 1.08 mV and 1.18 mV
   * - decap cells in the layout
     - none
     - 280,232, about 11.8 nF

The straps keep their width, pitch and phase from the die origin, so the chip's
strap grid needs no change beyond the shorter block. Decap now stays in the
GDS and in the netlist with supplies, which adds its leakage to the block's
power and its capacitance to the chip's supply.

Cells and scan
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, fifth whole sign-off run
     - release 2.0, eighth whole sign-off run
   * - synthesized cells, sign-off's size check
     - 101,567
     - 51,017
   * - scan flops on ``clk``
     - eight chains of 683, 5,464 in all
     - eight chains of 751, 6,008 in all
   * - scan flops on ``ring_clk``
     - 143
     - 143
   * - reserved tracks, obstructions
     - 749 tracks, 2,147 obstructions
     - 736 tracks, 2,136 obstructions
   * - reserved tracks free over the whole height
     - 52, 17 and 51 (120)
     - 45, 17 and 44 (106)
   * - ``clk`` pin and its reserved track
     - x = 1,721.78, track at 1,720.86
     - x = 1,689.58, track at 1,688.66

The cell count is that of the synthesized netlist without the ten macros.

Views to take again
-------------------

The chip must replace every view of the block:

* the GDS, which now holds the decap cells,
* the LEF abstract, for the outline, the pins, the straps and the open
  reserved tracks,
* both Liberty models, for the arcs and the clock tree paths,
* both scan netlists and the scan chain description, for the new netlist and
  chain lengths,
* both SPEF files,
* both SDC files, whose budgets are the same but are resolved on the new
  database,
* the pin order file.
