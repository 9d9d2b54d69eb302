====================================
Rebinner slice: integration notes
====================================

The rebinner is hardened flat in sky130hd as the level ``rebinner``, with ten
SRAM macros of the kit inside it, and the processor places four copies. The die
is 3,329.48 by 2,080.80 um. The core is inset from it by 9.2 um on the west and
east sides and by 10.88 um on the north and south sides. The outline is fixed.
Coordinates below are in um from the lower-left corner of the die.

The block must be placed in R0, because its pin edges follow the data flow. Its
origin must lie on the chip's reserved-track period of 4.6 um in x, so that its
reserved met4 tracks continue the chip's, and on the chip's met5 strap grid in
y, so that its supply straps continue the chip's straps.

These notes describe release 3.0, the build at two radial taps (commit
74d9cda). Its figures are from the tenth whole sign-off run, made
from a clean checkout of that commit, whose verdict was SIGNOFF PASS
(*Darling-RBN rebinner slice*, section Status). Figures of release 2.0 are from
the eighth whole sign-off run (commit e33b163). Release 3.0 keeps the ports,
their order along each edge, the clocks and the port budgets of release 2.0.
The latency, the use of the tap table, the outline, the pin positions and every
view of the block change (see Changes since release 2.0).

Pins
====

Every signal pin sits at the die edge. The table gives the centres of the first
and last pin of each group along its edge. The pin stage of the tenth whole
sign-off run placed all 96 signal pins exactly at their rectangles in the pin
order file of the hand-off, which gives the exact position of every pin.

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
     - y = 1,008.10 to 1,075.42, pitch 2.04
   * - output stream
     - ``out_valid``, ``out_data[31]`` to ``out_data[0]``, south to north
     - east
     - met3
     - 0.3 by 0.8
     - y = 1,008.78 to 1,074.06, pitch 2.04
   * - ring clock
     - ``ring_clk``
     - north
     - met4
     - 0.3 by 1.6
     - x = 79.58
   * - register ring
     - ``ring_rst_n``, ``ring_in``, ``ring_capture``, ``ring_shift``,
       ``ring_update``, ``ring_out``, west to east
     - north
     - met2
     - 0.14 by 0.485
     - x = 84.41 to 95.91, pitch 2.3
   * - core clock
     - ``clk``
     - south
     - met4
     - 0.3 by 1.6
     - x = 1,666.58
   * - reset and test
     - ``scan_in[8]`` to ``scan_in[0]``, ``scan_en``, ``test_mode``,
       ``rst_n``, ``scan_out[8]`` to ``scan_out[0]``, west to east
     - south
     - met2
     - 0.14 by 0.485
     - x = 1,636.91 to 1,682.91, pitch 2.3

The size is the width along the edge by the depth into the block. The signals
themselves are specified in *Rebinner interface*, section Ports. The supply pins
are the met5 straps described under Power.

The west and east groups are centred on the middle of the spine
(y = 1,041.43) within one met3 track. The north pins stand over the west
end region, between the core's west edge and the halo of bank A0. The two
clock pins are the only signal pins on met4. Each lies on the met4 track just
east of a reserved track (x = 78.66 and 1,665.66), clear of it and of the
block's met4 supply stripes, so that the clock trunk from the pin needs no wire
below met3. ``clk`` enters the centre channel between banks 1 and 2 of the
south macro row, with the other south pins around it.

Clocks
======

``clk`` runs at 75 MHz and ``ring_clk`` at 10 MHz, asynchronous to each other.
In scan shift both run at 25 MHz. Each clock pin drives one ``clkbuf_16``
beside it, so each pin sees the input of a ``clkbuf_16``. The ``ring_clk``
buffer stands in the last row. The ``clk`` buffer stands in the second row,
because the scan output buffers occupy the first row under the south pins.
From the ``clk`` buffer two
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
     - (1,666.58, 13.60)
   * - ``clk``
     - ``clkinv_16``
     - ``clk_trunk_1``
     - (1,706.60, 524.96)
   * - ``clk``
     - ``clkinv_16``, driving the hub
     - ``clk_trunk_2``
     - (1,742.94, 1,041.76)
   * - ``ring_clk``
     - ``clkbuf_16``
     - ``ring_clk_port_buffer``
     - (79.58, 2,067.20)
   * - ``ring_clk``
     - ``clkbuf_16``
     - ``ring_clk_trunk_1``
     - (422.28, 1,588.48)
   * - ``ring_clk``
     - ``clkbuf_16``, root of the tree
     - ``ring_clk_trunk_2``
     - (768.66, 1,419.84)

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
   * - 4,716 register and SRAM clock pins,
       20 of them on SRAMs
     - 2.594 ns
     - 2.856 ns
     - 3.124 ns
     - 0.530 ns
     - 3.124 ns

These figures come from the project's clock tree check on the flow's
slow-corner extraction. The sign-off's own extraction gives the mean arrivals
below. The block's port registers lie within 0.261 ns of
the mean on ``clk`` (139 registers) and within
0.117 ns on ``ring_clk``
(105 registers) at ss.

.. list-table:: Mean arrival after the pin, sign-off extraction
   :header-rows: 1

   * - clock
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk``
     - 2.859 ns
     - 1.619 ns
     - 1.099 ns
   * - ``ring_clk``
     - 2.237 ns
     - 1.300 ns
     - 0.898 ns

The port budgets below count from the mean arrival at the block's registers.
They hold only if the chip's tree brings a neighbour's registers their clock
at the same time as the block's registers, so that the block's clock pin leads
the neighbour's registers by the block's mean arrival.

Latency
========

The first output beat of a tile follows the edge that accepts the tile's last
input beat by ``L = 13 + TAPS`` cycles, which is 15 in this build. ``L`` is the
same for every tile, whatever the tables, the geometry and the input stalls,
and the back-projector must be scheduled on it. ``CONFIG`` (ring address
0x208) reads ``0x0000_0F02``, which gives ``TAPS = 2`` in bits 3 to 0 and
``L = 15`` in bits 12 to 8. *Rebinner interface*, section Latency, defines the
edges exactly.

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
also state as a clock tree path. The arcs carry the block's derates.
``write_timing_model`` sets every derate aside, so the hand-off writes the
block's delays to an SDF, scales each by the derates of ``func.sdc`` (the early
factor on the minimum and the late factor on the maximum), annotates them back
and writes the model from them. Setup and hold times of the cells are not
scaled, as ``func.sdc`` derates no timing check. The models are written without
the driving cells and output loads of ``func.sdc``, since the chip's own cells
drive and load the pins.

The chip must keep its own derates on these models, as on its other cells.
Each clock-to-output arc has one table for both its minimum and its maximum,
taken from the late paths, so an output hold check at the chip relies on the
chip's early derate to bring that delay down.

Each cell below gives the least and the most value over the group and over
both edges. A clock-to-output value is read from the model's table at the load
of ``func.sdc`` plus the pin's own capacitance. ``scan_en`` and ``test_mode``
have no arcs, because ``func.sdc`` holds them by case analysis.

.. list-table:: Liberty arcs (ns), hand-off of the tenth whole sign-off run
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - arc
     - ss, 1.60 V, 100 C
     - ff, 1.95 V, -40 C
   * - ``clk``
     - clock tree path
     - 2.321 to 3.303
     - 0.893 to 1.291
   * - ``ring_clk``
     - clock tree path
     - 1.914 to 2.314
     - 0.769 to 0.925
   * - ``in_valid``, ``in_data`` (33)
     - setup
     - -1.323 to 1.928
     - -0.580 to 0.498
   * - ``in_valid``, ``in_data`` (33)
     - hold
     - 0.865 to 1.838
     - 0.474 to 0.757
   * - ``in_ready``
     - clock-to-output
     - 6.469 to 6.746
     - 2.406 to 2.449
   * - ``out_valid``, ``out_data`` (33)
     - clock-to-output
     - 3.550 to 4.577
     - 1.357 to 1.661
   * - ``ring_in``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - setup
     - -0.574 to 3.091
     - -0.317 to 0.994
   * - ``ring_in``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - hold
     - 0.387 to 1.869
     - 0.219 to 0.769
   * - ``ring_out``
     - clock-to-output
     - 3.818 to 3.907
     - 1.399 to 1.444
   * - ``scan_in[7:0]``
     - setup
     - -1.441 to -0.928
     - -0.611 to -0.414
   * - ``scan_in[7:0]``
     - hold
     - 1.525 to 1.883
     - 0.578 to 0.772
   * - ``scan_out[7:0]``
     - clock-to-output
     - 4.405 to 5.359
     - 1.574 to 1.972
   * - ``scan_in[8]``
     - setup
     - -0.797 to -0.489
     - -0.391 to -0.281
   * - ``scan_in[8]``
     - hold
     - 0.956 to 1.124
     - 0.433 to 0.519
   * - ``scan_out[8]``
     - clock-to-output
     - 5.990 to 6.040
     - 2.212 to 2.218
   * - ``rst_n``
     - setup to ``clk``
     - -2.692
     - -1.016
   * - ``ring_rst_n``
     - setup to ``ring_clk``
     - -2.316
     - -0.874

The read-back of the hand-off times every stream, ring and reset port through
both models in a wrapper, with the derates of ``func.sdc`` on the wrapper as
the chip will have its own, and compares each slack with the block's own
derated timing of the same port. Both count from the clock arrival at the
register to which the budgets refer. The difference is the model's slack less
the block's, so a positive figure means that the model shows more slack than
the block has. The read-back fails if any port check differs by more than
0.25 ns in that direction. Without derates on the wrapper the differences are
given in ``read_back.rpt`` only, because a model that carries the block's
derates is pessimistic against them by design.

.. list-table:: Read-back differences with derates (ns), hand-off of the tenth whole sign-off run
   :header-rows: 1

   * - ports and check
     - ss
     - ff
   * - ``in_*`` (34), setup
     - -0.609 to 0.161
     - -0.226 to 0.032
   * - ``in_*`` (34), hold
     - -0.082 to 0.020
     - -0.021 to 0.004
   * - ``out_*`` (33), setup
     - -0.499 to -0.451
     - -0.186 to -0.171
   * - ``out_*`` (33), hold
     - -0.117 to -0.087
     - -0.045 to -0.036
   * - ring ports (5), setup
     - -0.405 to 0.120
     - -0.156 to 0.033
   * - ring ports (5), hold
     - -0.145 to -0.029
     - -0.024 to -0.008
   * - ``rst_n``, ``ring_rst_n``, setup
     - 0.123 to 0.382
     - 0.031 to 0.070

The largest optimism is 0.382 ns (``ring_rst_n`` setup at ss). Port checks over
the bound: 1. The one check over it is the
setup arc of ``ring_rst_n`` at ss, and every stream and ring port is within the
bound. ``make handoff`` therefore stopped at the read-back with that miss
listed, after every view had been written. ``fault-liberty-derates`` did not
run within it and was run on its own afterwards on the same views, where it
passed. Models written by the same method from the final database of the
eighth whole sign-off run read 0.109 ns on that check.

The difference lies in the flat side of the read-back and not in the model.
Under the reset bound the flat timing takes the worst path to any pin, and for
``ring_rst_n`` that path ends at the data input of the test-mode gate of the
ring reset synchronizer (``u_ring_reset/_6_/A``, slack 9.484 ns at ss). That
pin has no timing check, and ``func`` holds the gate's output constant by case
analysis, so no path continues through it. The model carries only the checks
of the synchronizer's flops, which have about 9.9 ns at ss, and against them it
is slightly pessimistic.

``func.sdc`` bounds the reset pins by ``set_max_delay -ignore_clock_latency``
to their synchronizers, while the models give them a setup arc at the clock
pin, so the chip must take that bound from the block's own timing and not from
the models. The ``ring_rst_n`` arc above is therefore not one that the chip
should time against.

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

Tap table
---------

The tap table holds four words for each ray. At two taps the radial step is a
two-point interpolation between channels ``c0`` and ``c0 + 1`` with the
table's weights ``w0`` and ``w1``, and the fields of ``w2`` to ``w5`` are
stored but have no effect (*Rebinner interface*, section Table words). For a
linear kernel, with a ray at fraction ``t`` between channels ``n`` and
``n + 1``, ``c0`` is ``n``, ``w0`` is ``1 - t`` and ``w1`` is ``t``. A cubic
kernel needs the four-tap build of release 2.0.

The block checks neither the weights nor the tap count for which a table was
written. A table written for four taps loads without an error and gives wrong
output, about one channel off and wrongly scaled. The chip's software must
therefore read ``CONFIG`` before it loads the tap table and write the table for
the ``TAPS`` that it reports. The row table is the same at every tap count.

Power
=====

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V nominal, and its supply
pins are the chip's met5 straps, which run west to east across it. The block
draws no other met5 shapes.

.. list-table:: Met5 straps, power-grid stage of the tenth whole sign-off run
   :header-rows: 1

   * - net
     - straps
     - width
     - centres
     - extent
   * - ``VDD``
     - 75
     - 1.6 um
     - y = 38.08 + 27.2 k, k = 0 to 74
     - x = 9.20 to 3,320.28
   * - ``VSS``
     - 76
     - 1.6 um
     - y = 24.48 + 27.2 k, k = 0 to 75
     - x = 9.20 to 3,320.28

The width and pitch are the platform's values, taken until the processor fixes
its own, and the block's straps must then be moved to match. Below met5 the
block has met4 stripes between the reserved tracks, met1 rails and a ring on
each macro, all of them its own. The straps end at the core edge, 9.2 um short
of the west and east die edges, so the chip's straps continue across those
margins to meet them. Met5 is the kit's top layer and the block's met4 is not
open to the chip, so the chip can feed each strap only at the west and east
ends of the block.

The layout holds 269,167 decap cells (``decap_3`` to
``decap_12``) with about 11.4 nF of gate capacitance between
``VDD`` and ``VSS``, in every gap of three sites or more that diodes and repair
cells did not need. The capacitance is the final stage's figure from the kit's
SPICE netlist (*Rebinner specification*, section Power).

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
     - 1.19 mV on ``VDD``, 1.12 mV on ``VSS``
   * - chip, from its supply down to the block's straps and along them
     - 2.5% (45 mV)
     - not measured at block level

The block's figure is the sign-off's static analysis with every met5 strap held
at the supply along its whole length, on 159.0 mW from the workload's
activity at tt, of which 12.9 to 14.2 mW fall on each SRAM. The share
leaves 7.6 times the measured drop, because the SRAM power
is an estimate. The drop along a strap fed only at its ends is estimated at
about 15 mV at its middle in *Rebinner specification*, section Power, and it
falls in the chip's share. Sign-off holds the block to the whole 3%, and the
project's targets check holds its figure to the share.

Reserved met4 tracks
====================

Every fifth met4 track of the kit's grid (pitch 0.92 um, offset 0.46 um), at
x = 0.46 + 4.6 j for j = 0 to 723, is reserved for the chip's north-south
routes. The block keeps a 0.3 um met4 obstruction on each of them, written from
the kit's track definition (2,124 obstructions in the reserved-track stage of
the tenth whole sign-off run). The manufacturability rule check on the final
database of that run reported PASS, with no offender on the reserved tracks, the clock trunks or the padding.

The obstruction stops over each macro and 1.5 um north and south of it. The
macro's own met4 covers its whole width, so no chip route can pass there in any
case, and the block reaches SRAM met4 pins that lie on reserved tracks by vias
from met3 in that zone. A chip route can therefore cross the block only where a
reserved track is free over the whole height of the die. Of the 724 tracks, 94
are.

.. list-table:: Reserved tracks free over the whole height
   :header-rows: 1

   * - region
     - x of the reserved tracks
     - j
     - tracks
   * - west margin and west end region, west of bank 0
     - 0.46 to 175.26
     - 0 to 38
     - 39
   * - centre channel, between banks 1 and 2
     - 1,628.86 to 1,702.46
     - 354 to 370
     - 17
   * - east end region and east margin, east of bank 3
     - 3,156.06 to 3,326.26
     - 686 to 723
     - 38

The channels between banks 0 and 1 (x = 865.26 to 938.86) and between banks 2
and 3 (x = 2,392.46 to 2,466.06) hold 17 reserved tracks each, free of block
wiring except across the tap table and the row table in the spine
(y = 866.00 to 1,263.50), whose own met4 blocks them. They carry no route
across the block. Every other met4 track and the layers met1 to met3 belong
to the block over its whole area.

The LEF abstract obstructs li1 to met3 over the whole block except one minimum
spacing around each pin. On met4 it leaves every reserved track open 0.9 um
wide wherever the block keeps the track free, and 94
tracks are open over the whole height. Over each macro, to 1.5 um beyond its
north and south edges, and wherever a reserved wire would come within 0.45 um
of a macro's side, the track holds the macro's own met4 and the vias to its
pins, so it is obstructed there. The obstructions carry the design rule width
of a minimum wire, so that the chip's router applies the minimum spacing to
them. Met5 is not obstructed.

Scan
====

The block has full scan in nine chains, stitched by location after placement.
No chain mixes clocks, so none needs a lockup latch. Each chain runs from its
``scan_in`` pin to its ``scan_out`` pin through a buffer at each end. The scan
stage of the tenth whole sign-off run stitched the lengths below. Traced from
pin to pin on the final database of that run, the chains hold
587 flops on each ``clk`` chain and 143 on the ``ring_clk`` chain, and the project's scan shift simulation on
its final netlist gave PASS, with a 96-bit pattern through every chain after exactly its length in shifts.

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
     - 587 each, 4,696 in all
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
       ``func`` constraints, with the block's derates in its arcs
   * - Liberty, fast
     - ``handoff-liberty-ff``
     - ``rebinner_ff.lib``
     - timing model at ff, 1.95 V, -40 C, from the fast extraction and the
       ``func`` constraints, with the block's derates in its arcs
   * - Liberty read-back
     - ``handoff-read-back``
     - ``read_back.rpt``
     - the port timing of the LEF and both models against the block's own
       timing of the same ports, with and without derates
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

After the read-back, ``make handoff`` runs ``fault-liberty-derates``, which
writes a slow-corner model without the derates and passes only if the
read-back then puts a stream or ring port over the bound that the block's own
views keep within it.

The resolved SDCs refer each budget to the clock pin of the register that the
sign-off's mean-arrival procedure chose, ``u_lane0/input_upper[27]$_DFF_P_`` for
``clk`` and ``u_ring/core_ready$_DFF_PN0_`` for ``ring_clk``.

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
* Liberty models. A scalar model sees no input slew, and the read-back allows
  a model up to 0.25 ns more slack than the block's derated timing on any port
  check. The setup arc of ``ring_rst_n`` at ss exceeds that bound in this
  release (see Port timing of the Liberty views). The chip must meet the port
  budgets at the pins and not count that difference.
* Scan capture. Only the shift and functional modes are constrained, so a
  capture cycle with ``test_mode`` high and ``scan_en`` low is not timed as a
  mode of its own.

Changes since release 2.0
=========================

Release 3.0 is the RTL of release 2.0 built with two radial taps in place of
four, because two taps come nearest the specification's estimate of about
38,000 cells (*Rebinner specification*, section Tap count). The outline was
derived again from the two-tap netlist. The ports, their order along each edge,
the clocks and the port budgets are those of release 2.0. The chip must
schedule the back-projector on the new latency, load tap tables written for two
taps, place the block on its new outline, connect its pins at their new
positions, balance its clocks against the new arrivals and redo its timing,
power and IR-drop analysis with the new views. The changes of release 2.0
against release 1.1 are listed in the integration notes at the tag
``release-2.0``.

Function
--------

``L`` falls from 17 to 15 cycles, and ``CONFIG`` reads ``0x0000_0F02`` in
place of ``0x0000_1104``. A back-projector still scheduled on 17 cycles takes
every sample two cycles late, so each lands on the wrong virtual row, and
nothing at the ports shows the error.

The radial step is a two-point interpolation in place of a four-point one, and
a tap table now means two weights per ray from its first channel (see Tap
table). Tables written for release 2.0 load without an error and give wrong
output.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0, eighth whole sign-off run
     - release 3.0, tenth whole sign-off run
   * - die, width by height
     - 3,381.92 by 2,124.32 um (7,184,280 um2)
     - 3,329.48 by 2,080.80 um (6,927,982 um2)
   * - core, width by height
     - 3,363.52 by 2,102.56 um (7,072,003 um2)
     - 3,311.08 by 2,059.04 um (6,817,646 um2)
   * - side ratio, die and core
     - 1.592:1 and 1.600:1
     - 1.6001:1 and 1.6081:1
   * - core inset, west and east, north and south
     - 9.2 um, 10.88 um
     - 9.2 um, 10.88 um
   * - rows
     - 773
     - 757

The outline is now derived from the synthesized netlist by
``flow/outline.tcl``, with the cells and macros at 44% utilization and the die,
not the core, at 1.6:1. The placement rules are unchanged: R0, the origin on
the reserved-track period of 4.6 um in x and on the strap grid in y.

Pins
----

Every pin kept its edge, its order, its layer and its size, and every pin of a
group moved by the same offset. Both facts were checked pin by pin between the
pin order file of release 2.0 and that of release 3.0, which
``scripts/write_pin_order.tcl`` now computes from the derived outline. Track
numbers in the pin order file change with the positions.

.. list-table:: Offset of every pin of a group, release 3.0 less release 2.0
   :header-rows: 1

   * - group
     - pins
     - x (um)
     - y (um)
   * - input stream, west
     - 34
     - 0
     - +46.24
   * - output stream, east
     - 33
     - -52.44
     - -85.68
   * - ring clock and register ring, north
     - 7
     - -119.60
     - -43.52
   * - core clock, reset and test, south
     - 22
     - -23.00
     - 0

The west and east groups are now both centred on the middle of the spine,
while in release 2.0 the east group stood 132.6 um north of the west group.
The east pins also follow the east edge, which moved 52.44 um west. The north
pins follow the north edge 43.52 um south and moved 26 reserved-track periods
west, from over the halo and the edge of bank A0 to the middle of the west end
region. The south pins moved five reserved-track periods west, so that ``clk``
again stands on the track just east of the reserved track nearest the middle of
the centre channel.

Reserved tracks and straps
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0, eighth whole sign-off run
     - release 3.0, tenth whole sign-off run
   * - reserved tracks, obstructions
     - 736 tracks, 2,136 obstructions
     - 724 tracks, 2,124 obstructions
   * - reserved tracks free over the whole height, west, centre and east
     - 45, 17 and 44 (106)
     - 39, 17 and 38 (94)
   * - ``clk`` pin and its reserved track
     - x = 1,689.58, track at 1,688.66
     - x = 1,666.58, track at 1,665.66
   * - ``ring_clk`` pin and its reserved track
     - x = 199.18, track at 198.26
     - x = 79.58, track at 78.66
   * - met5 straps, ``VDD`` and ``VSS``
     - 77 and 77, to x = 3,372.72
     - 75 and 76, to x = 3,320.28

The straps keep their width, pitch and phase from the die origin, so the chip's
strap grid needs no change beyond the smaller block.

Liberty views
-------------

The models now carry the block's derates (see Port timing of the Liberty
views). The release 2.0 models were written without them, because
``write_timing_model`` sets every derate aside, and they counted each output's
load of ``func.sdc`` twice, about 0.06 ns at ss. The read-back now bounds every
port check, the resets included, at 0.25 ns of optimism against the block's
derated timing, where it bounded the stream and ring ports at 0.25 ns either
way without derates. Release 3.0 misses that bound on the setup arc of
``ring_rst_n`` at ss.

Models written by the release 3.0 method from the final database of the eighth
whole sign-off run show the change on one layout. Their worst optimism is 0.204
ns (``ring_capture`` setup at ss), where the release 2.0 models showed up to
0.652 ns of optimism on the ring ports and 0.511 ns on the input stream. Output
setup at ss reads 0.49 to 0.53 ns less slack through them than on the block,
against 0.20 to 0.23 ns through the release 2.0 models, because the chip's late
derate now applies to arcs that already carry the block's. Every clock tree
path widens by about 5%, the earliest arrival by the early factor and the
latest by the late one (at ss ``clk`` 2.465 to 3.587 ns in place of 2.595 to
3.416 ns). The reset bound still cannot be taken from the models.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, eighth whole sign-off run
     - release 3.0, tenth whole sign-off run
   * - ``clk`` mean arrival at ss, tt, ff
     - 3.026, 1.721, 1.170 ns
     - 2.859 ns, 1.619 ns,
       1.099 ns
   * - ``ring_clk`` mean arrival at ss, tt, ff
     - 2.535, 1.478, 1.012 ns
     - 2.237 ns, 1.300 ns,
       0.898 ns
   * - ``clk`` insertion delay and skew at ss, clock tree check
     - 3.358 ns and 0.569 ns
     - 3.124 ns and 0.530 ns
   * - synthesized cells, sign-off's size check
     - 51,017
     - 38,556
   * - scan flops on ``clk`` and ``ring_clk``
     - 6,008 and 143
     - 4,696 and 143
   * - power at tt on the workload
     - 160.2 mW
     - 159.0 mW
   * - SRAM share of the power
     - 139.1 mW
     - 139.1 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.08 mV and 1.18 mV
     - 1.19 mV and 1.12 mV
   * - decap cells in the layout
     - 280,232, about 11.8 nF
     - 269,167, about 11.4 nF

The cell count is that of the synthesized netlist without the ten macros.

Views to take again
-------------------

The chip must replace every view of the block:

* the GDS, for the new outline, placement and routing,
* the LEF abstract, for the outline, the pins, the straps and the open
  reserved tracks,
* both Liberty models, which now carry the block's derates,
* both scan netlists and the scan chain description, for the new netlist and
  chain lengths,
* both SPEF files,
* both SDC files, whose budgets are the same but are resolved on the new
  database,
* the pin order file.
