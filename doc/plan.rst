========================
Rebinner specification
========================

Function
========

The rebinner is one of four identical slices of the helical CT reconstruction
processor. It takes fan-beam projection data in tiles of 16 views by 64
channels by 4 detector rows and resamples each tile onto 16 parallel angles by
64 uniformly spaced rays by 4 rows of the virtual planar detector. The result
goes to the back-projector.

A tile enters from the west on a 32-bit valid/ready stream at two samples per
beat and leaves to the east on a 32-bit valid stream at two samples per cycle,
so each end moves one tile in 2,048 cycles (150 Msamples/s at 75 MHz). The
first output beat of a tile follows its last input beat by a fixed count
``L = 13 + TAPS``, which is 15 in the build. Geometry and the two interpolation
tables are loaded through a register-ring segment on its own 10 MHz clock.

The block is written in SystemVerilog and hardened flat in sky130hd as the
level ``rebinner`` with ten SRAM macros from the kit. What is visible at the
ports and registers, including the exact arithmetic, is specified in
*Rebinner interface*. This document covers the structure, floorplan, clocking,
power and the budgets behind them.

Data flow
=========

Input and storage
-----------------

Input is view-major. For each view ``v`` and channel ``c`` the stream carries
rows 0 and 1 in one beat and rows 2 and 3 in the next, so the 32-bit word of a
beat is row pair ``p`` of one view and channel. The writer stores word
``(v, c, p)`` in bank ``2*(v mod 2) + p`` at address ``(v div 2)*64 + c`` of
the write buffer. A buffer is four banks of 512 words, exactly one tile.
Buffers A and B alternate per tile, starting with A after a core reset.

A lane interpolates between views ``v`` and ``v + 1`` at one channel, and it
needs all four rows of both. Those four words lie in four different banks for
every ``v``, because consecutive views differ in ``v mod 2``. A lane therefore
fetches one whole channel (2 views by 4 rows) in one cycle without a bank
conflict. When ``v`` is odd the two views sit at different addresses, so banks
0 and 1 and banks 2 and 3 are addressed separately.

Ports of the buffers are owned as follows. Reads and writes never meet in one
macro, because the writer and the lanes always work on different buffers.

.. list-table::
   :header-rows: 1

   * - port
     - write buffer
     - read buffer
   * - port 0 (read/write)
     - writer
     - lane 0
   * - port 1 (read)
     - unused
     - lane 1

Buffer swap
-----------

The writer is exactly one register deep. If the last beat of a tile is
accepted at edge ``T``, its word (view 15, channel 63, row pair 1) is written
into bank 3, address 511, at edge ``T + 1``. Port 0 of that buffer passes from
the writer to lane 0 on the same edge, and the first lane 0 address reaches the
macro at ``T + 2``. A deeper writer would either lose the last word or collide
with the first fetch, so the writer must not gain a stage.

The other buffer goes back to the writer at ``T + 1``. Its last read for the
previous tile precedes the first write of the next tile, because a read phase
fetches for at most 2,048 cycles and the next tile needs at least 2,048 beats.
The testbench asserts both orders.

Read order
----------

The read sequencer starts a read phase on the edge that accepts the last beat
of a tile. It walks angle pairs ``m`` (0 to 7), then rays ``r`` (0 to 63), then
virtual rows ``k`` (0 to 3). Lane 0 computes angle ``2m`` and lane 1 angle
``2m + 1``, in lockstep on ``(r, k)``, and each lane emits one sample per
cycle. A ray therefore lasts four cycles.

For each ray a lane fetches the ``TAPS`` channels ``c0`` to ``c0 + TAPS - 1``
given by the tap table, clamped to 0 to 63, one channel per cycle. The views
of each channel come from the azimuthal position at that channel and the
lane's angle. The lane azimuthally interpolates the four rows of each fetched
channel (four multipliers) and keeps the window of ``TAPS`` channels by four
rows. For each virtual row the radial stage forms the two radial sums of the
rows that bracket it (``2 * TAPS`` multipliers), and the row stage interpolates
between them, rounds and saturates (one multiplier). At the build's
``TAPS = 2`` this is nine multipliers per lane and 18 in all.

A lane keeps two windows. One is in use for the four outputs of a ray while the
next ray's window fills. Back-to-back tiles overlap inside a lane for about
``L`` cycles, so the last window of one tile is held while the first channels
of the next arrive.

Tables
------

The tap table holds four words per ray (first channel and weights). The row
table holds one word per ray and virtual row (lower bracketing row and weight).
Each is a 256x32 macro. Both lanes read the same word of each table on port 1
in the same cycle, and the ring reads and writes on port 0. The four tap words
of ray 0 are also kept in registers, so that a read phase can start without a
table read. A ring write to tap words 0 to 3 updates those registers in the
cycle it lands.

A ring write to the word that port 1 reads in the same cycle is held for one
cycle, because the macro gives no defined data for that case. One cycle is
always enough because port 1 never reads the same word in two consecutive
cycles. The sequencer must drop the port 1 select when it has nothing to read,
to keep it that way.

Geometry
--------

The azimuthal position is linear in angle and channel. The ring writes a
staging set of three registers and a commit copies it into the active set. The
sequencer takes its own copy of the active set for each tile, so a tile never
mixes two sets. The commit rule is given in *Rebinner interface*, section
Geometry.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - ``tile_writer``
     - input register, beat counter (view, channel, row pair), bank and
       address, write bus to both macro rows, buffer select and swap
   * - ``transpose_buffer``
     - eight ``sram_512x32`` wrappers, port 0 multiplexing between the writer
       and lane 0, read capture registers beside each macro and at the spine
       end of each channel
   * - ``read_sequencer``
     - read phase timing, schedule of angle pairs, rays and virtual rows,
       per-tile geometry copy, fetch addresses, table reads
   * - ``rebin_lane`` (two)
     - azimuthal, radial and row interpolation, windows, rounding and
       saturation
   * - ``carry_save_multiplier`` (``4 + 2 * TAPS``, nine in each lane)
     - product of a signed multiplicand and a 16-bit weight as a full-adder
       tree, left as a sum and a carry word
   * - ``table_store``
     - tap and row tables in ``sram_256x32`` wrappers, ray-0 registers, hold
       of a conflicting ring write
   * - ``ring_segment``
     - ``ring_clk`` data register, capture, shift and update, request toggle
       and held command word
   * - ``control_registers``
     - ``clk`` side of the command handshake, geometry staging and active
       sets, status, execution of ring commands
   * - wrappers
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate``
       (``sky130_fd_sc_hd__sdlclkp``), ``synchronizer``,
       ``reset_synchronizer``

Pipeline and latency
====================

``L`` counts from the edge that accepts the last beat of a tile (edge ``T``) to
the edge at which ``out_valid`` is first registered high for that tile. The
schedule always allows ``TAPS`` fetches for the first window, whatever the tap
table holds, so ``L`` does not depend on the loaded tables or geometry. The
budget at ``TAPS = 2``, the build, is as follows.

.. list-table::
   :header-rows: 1
   :widths: 62 12 26

   * - step
     - cycles
     - registered at edge
   * - last beat accepted, read phase starts, first fetch address registered
     - 1
     - ``T + 1``
   * - address to the bank, sampled by the macro
     - 1
     - ``T + 2``
   * - SRAM read, data after the falling edge, captured beside the macro
     - 1
     - ``T + 3``
   * - capture to the lane
     - 1
     - ``T + 4``
   * - the other ``TAPS - 1`` channels of the first window
     - 1
     - ``T + 5``
   * - azimuthal: difference, multiply, add
     - 3
     - ``T + 8``
   * - radial: products and their sum
     - 3
     - ``T + 11``
   * - row: difference, multiply, add with rounding and saturation
     - 3
     - ``T + 14``
   * - output register at the east edge
     - 1
     - ``T + 15``

Each multiply step registers its products in carry-save form, as the sum and
carry words of a full-adder tree, and the step after it resolves them in its
own adder together with its other terms. A product therefore never passes
through a carry-propagate adder in the step that forms it.

Only the fill of the first window depends on the tap count, so
``L = 13 + TAPS``.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - window fill (cycles)
     - ``L``
   * - 2, the build
     - 1
     - 15
   * - 3
     - 2
     - 16
   * - 4, release 2.0
     - 3
     - 17

Every count lies within the specification's limit of 20. The testbench, the
project's targets check and ``CONFIG`` all derive ``L`` from the define
``REBINNER_TAPS``, and none of them holds a fixed value. If a stage overruns,
accumulating each radial product as its channel arrives can save a cycle and
is the first remedy. The first window needs no table read because the ray-0
registers hold its tap words. Reading them from the table at the start of a
read phase would add one or two cycles.

Tap count
=========

``TAPS`` is a parameter limited to 2, 3 and 4, and the build uses 2. Its one
setting is the define ``REBINNER_TAPS`` in ``design.json``, which the RTL, the
testbench, the synthesis and the project's checks read.

A ray lasts four cycles. With an arbitrary tap table, consecutive rays need not
share channels, so each of a ray's ``TAPS`` channels needs its own fetch, and a
lane fetches one channel per cycle. Five or six taps would take five or six
cycles per ray, or 2,560 and 3,072 cycles per tile, and would break the
2,048-cycle tile. The requirements accept 2 to 6 taps after trial synthesis, so
2 to 4 lies within them. An assertion in the top module rejects any other
value.

Trial synthesis of every count that the RTL accepts (see Size) gave 38,566
cells at two taps, 44,984 at three and 51,027 at four. Two taps come nearest
the requirements' estimate of about 38,000, and every count meets the latency
limit, so the build uses two. The radial step is then a two-point
interpolation with the weights of the tap table, and the table must be written
for two taps (*Rebinner interface*, section Table words). A cubic kernel needs
four taps, and the four-tap build remains available as release 2.0.

Clocks, resets and modes
========================

``clk`` (75 MHz, 13.333 ns) runs the writer, buffer, sequencer, lanes, tables
and control registers. ``ring_clk`` (10 MHz, 100 ns) runs only the ring
segment, and the two clocks are asynchronous.

Commands cross from ring to core as a toggle request through a two-flop
synchronizer, with the command word held stable while the request is pending.
The core captures the word when it sees the toggle. Completion returns as a
toggle acknowledge, with the response data and error held stable. The held
command word and every register that drives an SRAM address, data or mask pin
have no reset. Chip selects and write enables are cleared synchronously, so an
asynchronous reset never moves an SRAM address while its select is active.

Each domain has a reset synchronizer (asynchronous assertion, release after two
edges), bypassed when ``test_mode`` is high, and each domain's reset is also
synchronized into the other domain. After a reset of one domain the core
re-aligns its side of the handshake to the ring's request without executing
anything. The behaviour of each reset alone is specified in *Rebinner
interface*, section Resets.

Clock gates sit on the writer and on each lane, behind the ``clock_gate``
wrapper. Their test enable is ``scan_en`` or ``test_mode``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - held by case analysis
   * - ``func``
     - 13.333 ns
     - 100 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

Full scan uses eight chains in the ``clk`` domain (``scan_in[7:0]``,
``scan_out[7:0]``) and one in the ``ring_clk`` domain (``scan_in[8]``,
``scan_out[8]``), stitched by location after placement. No chain mixes clocks,
so no lockup latch is needed. In ``shift`` every clock gate is open. The scan
ports stand in the RTL with ``scan_out`` tied low until insertion. Every
register of the design is on a chain. The spare flip-flops (see Spare cells)
are the only exception while unused: they take no clock and stand in no chain,
and a spare that a later change brings into use must join a chain.

Floorplan
=========

Outline
-------

The core holds the synthesized cells and the ten macros at 44% utilization.
The die is 1.6 times as wide as it is tall, with the long side west to east.
The ratio is set on the die and not on the core, because the processor places
the die. ``flow/outline.tcl`` derives the outline from the synthesized netlist
alone. It takes the fewest rows whose core, with the die at 1.6:1 to the
nearest site, holds the required area. The floorplan, the pin-order generator
and the floorplan and targets checks all read it, so no script holds an
outline figure of its own.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - value
   * - macro area, ``8 * 683.10 * 416.54 + 2 * 479.78 * 397.50``
     - 2,657,733 um2
   * - cell area of the synthesized netlist
     - 339,841 um2
   * - required core area, ``(cells + macros) / 0.44``
     - 6,812,668 um2
   * - core height, 757 rows of 2.72 um
     - 2,059.04 um
   * - die height, with margins of 10.88 um
     - 2,080.80 um
   * - core width, ``1.6 * 2,080.80 - 2 * 9.2`` um to the nearest site of 0.46 um
     - 3,311.08 um (7,198 sites)
   * - core
     - 3,311.08 x 2,059.04 um, 6,817,646 um2, 43.97% utilization
   * - die
     - 3,329.48 x 2,080.80 um, 6,927,982 um2
   * - side ratio
     - 1.6001:1 for the die, 1.6081:1 for the core

With 756 rows the core would hold 6,799,181 um2, less than the required area.
The margins are two reserved-track periods (9.2 um) on the west and east
sides, so that the met4 tracks have the same phase from the die and from the
core, and four rows (10.88 um) on the north and south sides. The core is
therefore slightly more elongated than the die. These figures are those that
the floorplan stage of the ninth whole sign-off run printed. Release 2.0 had a
die of 3,381.92 x 2,124.32 um, sized from its four-tap netlist with the core
at 1.6:1.

A row of four 512x32 macros needs 4 x 683.10 um, three channels of at least
60 um, and a halo of 15 um with a row of at least 14 um at each end, or
2,970.4 um. With the channels at 80 um it needs 3,030.4 um, so the core width
leaves each end region about 170 um for the port stages and the port 1 wiring
of bank 3.

Regions
-------

Buffer A forms the north macro row and buffer B the south row. Bank ``k`` of
both buffers shares column ``k``, so one write bus and one lane 0 bus serve
both rows. Between the rows runs the spine. The widths below are those of the
macro stage of the ninth whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - north strip, 40.52 um
     - a buffer at each port 1 data pin of buffer A (the pins allow 27.6 fF),
       port 1 clock and address wiring
   * - north row, 416.54 um
     - buffer A, banks 0 to 3 west to east
   * - spine, 1,142.86 um
     - north corridor with the buffer A port 0 buses, lanes and sequencer in
       the middle between the two tables, south corridor with the buffer B
       port 0 buses, writer on the west side of the lanes, ring segment
       beside the control registers
   * - south row, 416.54 um
     - buffer B, banks 0 to 3 west to east
   * - south strip, 42.58 um
     - as the north strip, for buffer B
   * - channels, 80.50 um (at least 60 um)
     - lane 1 data of the bank to the west, its port 1 address and clock,
       lane 1 capture registers at the spine end, chip north-south routes
   * - west end region, 170.81 um
     - input pins with their buffers and the writer's input register, ring
       pins with their buffers, chip north-south routes
   * - east end region, 166.37 um
     - lane 1 data, port 1 address and clock of bank 3, output register and
       output pins with their buffers, chip north-south routes

The vertical budget is 42.58 + 416.54 + 1,142.86 + 416.54 + 40.52 um, or
2,059.04 um. Each macro row is first set 40 um from the core edge and then
moved so that its top edge lies 0.8 um above a multiple of 6.9 um, where the
macros' side pins were reached without overflow in global routing. That leaves
the two strips unequal.

The horizontal budget is 170.81 + 4 x 683.10 + 3 x 80.50 + 166.37 um, or
3,311.08 um. The columns are centred with 80 um channels, which leaves
169.34 um at each end, and each macro then moves east by its own offset within
one reserved-track period (1.47 um for column 0 to 2.97 um for column 3). The
channels therefore grow to 80.50 um and the west end region is 4.44 um wider
than the east one.

A channel is at least 60 um wide, which is two halos of up to 20 um and a
20 um column for the port 1 buffers and capture registers. Each half of a
channel carries about 45 nets (32 data bits, a 9-bit address, select and
clock), far below its met2 and met4 tracks. Beside the halo of its column an
end region keeps 155.81 um (west) or 151.37 um (east) of rows, three times the
50.50 um of a channel. The east end region carries the same port 1 wiring for
bank 3 as a channel does for the bank to its west, together with the output
stage. The west end region needs no port 1 wiring, because lane 1 of bank 0
uses the channel east of its column.

The spine holds both tables near mid-height, 397.50 um tall, with 396.00 um to
the south row and 349.36 um to the north row. The port 0 corridors therefore
keep over 300 um of rows above and below each table beside the halos. A table's
south edge lies 0.02 um above a met3 track, as in release 2.0, because at
0.40 um above one the vias that reach its port 0 pins on met4 broke the met4
spacing to the macro (27 faults in the ninth whole sign-off run), so the
tables stand three 6.9 um steps north of the middle. The
tables are 1,400.63 um apart (x = 965.91 to 2,366.54 um), and the lanes and
the sequencer lie between them. In the first two-tap detailed placement, with
the tables at the middle, the lanes have 307,357 um2 of cells, 19% of the area between the
tables, and 98% of each lane's cells lie between x = 1,023 and 2,385 um.

Macros
------

.. list-table::
   :header-rows: 1

   * - macros
     - kit macro
     - place
     - orientation
     - port 0 faces
     - port 1 faces
   * - buffer A, banks 0 to 3
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - north row
     - R0
     - south (spine)
     - north (strip)
   * - buffer B, banks 0 to 3
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - south row
     - MX
     - north (spine)
     - south (strip)
   * - tap table
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - spine, west of the lanes
     - R0
     - west and south
     - east and north
   * - row table
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - spine, east of the lanes
     - MY
     - east and south
     - west and north

Most port 1 address pins and the port 1 select of a 512x32 macro lie on its
east side, so lane 1 of bank ``k`` uses the channel east of column ``k``, and
bank 3 uses the east end region. The two tables sit at mid-height in the spine,
1,400 um apart about the vertical centre line, with the lanes and the sequencer
between them. The tap table is in R0 and the row table in MY, so that the side
of each that carries its port 1 address and select faces the lanes.

Macros are placed by script from instance queries. The halo is set explicitly
to 10 to 20 um, because the platform default of 40 um would fill every strip
and channel. Soft placement blockages over the channels keep spine logic out of
them, while repair buffers can still go there. Each macro's x offset is chosen by script within one
reserved-track period (4.6 um) to put the fewest met4 pins on reserved tracks.
Rows shorter than 14 um are avoided so that every row gets well taps.

Pins
----

Positions are the centres of the pins in um from the die origin, as placed
in the pin stage of the ninth whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 54

   * - edge
     - ports
     - layer
     - position
   * - west
     - ``in_valid``, ``in_ready``, ``in_data[31:0]``
     - met3
     - centred on the spine (middle at y = 1,041.43), one pin on every third
       track (2.04 um) from ``in_valid`` at y = 1,008.10 to ``in_data[0]`` at
       y = 1,075.42
   * - east
     - ``out_valid``, ``out_data[31:0]``
     - met3
     - centred on the spine in the same way, from ``out_valid`` at
       y = 1,008.78 to ``out_data[0]`` at y = 1,074.06
   * - north
     - ``ring_clk``
     - met4
     - x = 79.58, on the track just east of reserved track 17, over the west
       end region
   * - north
     - ``ring_rst_n``, ``ring_in``, ``ring_capture``, ``ring_shift``,
       ``ring_update``, ``ring_out``
     - met2
     - west to east on every fifth track, from x = 84.41 to 95.91
   * - south
     - ``clk``
     - met4
     - x = 1,666.58, on the track just east of reserved track 362, near the
       middle of the centre channel (x = 1,626.71 to 1,707.21)
   * - south
     - ``scan_in[8:0]``, ``scan_en``, ``test_mode``, ``rst_n``,
       ``scan_out[8]`` west of ``clk``, ``scan_out[7:0]`` east of it
     - met2
     - west to east on every fifth track, from x = 1,636.91 to 1,682.91

``scripts/write_pin_order.tcl`` (``make pin-order``) computes every pin from
the macro stage of the derived outline and writes
``constraints/pin_order.csv``, which gives each pin as one rectangle. The file
is committed and is the source of the pin stage. The pins placed in the ninth
whole sign-off run equal the file for all 96 signal ports.

The ring group is moved by whole reserved-track periods to the middle of the
west end region, between the core's west edge and the halo of bank A0
(x = 9.2 to 165.01 um), so every ring pin keeps its place relative to the
reserved tracks. In release 2.0 they stood at
x = 199.18 to 215.51 um, over the halo and the edge of bank A0, and they have
moved 26 periods (119.6 um) west. The core clock stands on the track just east
of the reserved track nearest the middle of the centre channel, with the other
south pins on both sides of it. No pin falls on a reserved track.

Port buffers and port registers
-------------------------------

Every signal port has one buffer in the core rows beside its pin, placed there
by script, so the pin sees the input or output of one small cell and no
repeater stands between a pin and its buffer. An output buffer is sized for
the outside load and its short wire and stays fixed. An input buffer starts as
``buf_2`` and is sized after global placement for the wire to its loads,
because the tool's own choice was the delay cell ``clkdlybuf4s15_1``. It is
then left movable, so that repair can size it and detailed placement legalize
it. The long wire of a port lies behind its buffer, where repair can buffer it
and where hold repair adds its delay cells. The scan stage adds the buffers of
the scan ports and places them beside their pins in the same way, with the
output buffers fixed in the first row under the south pins. ``clk`` and
``ring_clk`` drive a ``clkbuf_16`` beside their pins (see Clock tree). On the
scan database of the ninth whole sign-off run, the floorplan check found 94
ports, all but the two clocks, each with one buffer within 40 um of its pin,
the farthest at 25.08 um.

The registers that take an input straight from its buffer (the writer's input
register) are placed beside that buffer at the west edge, and the output stage
beside the output buffers at the east edge. The port paths therefore stay
within a few micrometres, and the long wires between the spine and the edges
run from register to register with a whole cycle.

The ring segment is placed in the spine beside the control registers, not in
the north-west corner. About 110 of its nets run to other units, against seven
to its pins, so the long run is left to the ring ports. Their budgets allow
it: ``ring_in``, ``ring_capture``, ``ring_shift`` and ``ring_update`` have
55 ns inside the block, and ``ring_rst_n`` is bounded at 10 ns to the ring
reset synchronizer. Each ring port crosses about 2 mm from its north pin behind
its port buffer, and repair adds the repeaters that the wire needs.

Spare cells
===========

Every fix to the logic after this release must be possible in metal alone, so
the layout carries unused cells in clusters wherever there is logic. A change
of about 20 gates and 4 flip-flops in any unit must find its cells within
150 um (Manhattan) of that unit's registers, where a reconnected net is short
enough to need no buffer and no diode.

.. list-table:: Contents of one cluster
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``sdfrtp_1``
     - 4
     - a register with reset, the design's own scan flip-flop
   * - ``sdlclkp_4``
     - 1
     - a clock gate, the design's own
   * - ``mux2_1``
     - 3
     - selects
   * - ``nand2_1``, ``nor2_1``
     - 4 each
     - any function, with the inverters
   * - ``a21oi_1``
     - 3
     - and-or-invert
   * - ``xor2_1``
     - 3
     - compares and parity
   * - ``inv_2``
     - 3
     - inversion
   * - ``buf_2``, ``buf_8``
     - 2 and 1
     - a buffer for a short net and one for a long or heavily loaded net
   * - ``conb_1``
     - 2
     - tie cells, whose low outputs hold every input of the cluster

A cluster holds 30 cells and 296.5 um2. It reaches a square of 150 um turned
through 45 degrees, 45,000 um2. The lanes' registers alone cover about
1.5 mm2 of the spine and need about 35 clusters, but the registers of the other
units spread further: the writer along the west half of the spine, the ring
segment and the control registers beside it, the tables' control around both
tables, the capture registers beside every macro in the strips and channels,
bank 3's lane 1 capture registers in the east end region, and the port stages
at the west and east edges. The count is therefore taken from the placement
rather than from an area. The spare stage covers every scan register of both
clocks, where global placement left it, with clusters centred on a 25 um grid
outside the macros, their halos and the hard blockages. It takes the point that
reaches the most registers not yet reached, at 145 um so that the centre of the
placed cells stays within 150 um, until every register is reached.
On the placement of the twelfth whole sign-off run the cover gave 76 clusters,
2,280 cells (5.9% of the 38,612 synthesized cells) and 22,536 um2 (0.33% of the
core), with the farthest register 145 um from its cluster's point. The
floorplan check holds the count between 60 and 90 clusters, every cluster
complete and placed, and every scan register within 150 um of a cluster's
centre.

The clusters are created after the scan stage, so that no spare enters a
chain, and before repair, so that repair and detailed placement work around
them. Each cell stands FIRM on the free sites nearest its cluster's point, with
the padding of the padded masters (the flip-flop has five inputs). Every input
is tied to a low output of the cluster's tie cells and every output is open.
The gates and tie cells are ``dont_touch``, so that repair leaves them. The
flip-flops stay free, because the tree builder stops on a ``dont_touch``
register, and their clock pins are tied, so they join no tree and no chain. The
tree stage takes as clock gates only those whose clock pin lies on the ``clk``
network. Instances are named ``spare_NN_KIND_N`` (``spare_07_nand2_2``), so
that the chain checks and the floorplan check can leave out exactly the unused
spare flip-flops, named ``spare_*`` with the clock tied and the output open,
and count them against four for each cluster. A spare that a change uses counts
as a design register again.

A change in metal alone reconnects spare pins from the tie nets to the logic
and from open outputs to loads, and moves revision bits. It keeps every cell,
fill included, where it stands, so no buffer, diode or resized cell is allowed,
and its reconnected nets must meet the antenna rule by their routing alone.

Metal revision
--------------

``CONFIG[19:16]`` reads the metal revision (*Rebinner interface*, section
Register map), 0 in this release. Each bit comes from a ``conb_1`` of its own
in the ``metal_revision`` wrapper of the control registers, so that a change in
metal alone sets the next value by moving a bit's net from the tie's low output
to its high output. The floorplan stage keeps the four ties through the tie
fanout repair, and the spare stage marks them ``dont_touch``. Global placement
puts them beside the control registers' read multiplexer, which they drive.

Manufacturability rules
=======================

Signals and clocks route on met1 to met4, and met5 carries only the supply
straps.

Reserved tracks
---------------

The kit's met4 tracks have a pitch of 0.92 um at an offset of 0.46 um. Every
fifth track, ``x = 0.46 + 4.6 * j`` um from the die origin, is reserved for
the chip's north-south routes, which gives a period of 4.6 um. Each reserved
track gets a met4 routing obstruction of one wire width (0.3 um) along its
length, written at build time from the kit's track definition. The router
keeps the met4 spacing of 0.3 um to it, so the neighbouring tracks stay usable.

Over a macro a reserved track lies inside the macro's own met4, so no chip
route can cross there. The chip's routes cross the block from south to north
only in the centre channel and the two end regions, because the tap table and
the row table sit in the spine under the channels between banks 0 and 1 and
between banks 2 and 3, and their met4 spans their width. The integration notes
list the crossing ranges. Several SRAM met4 pins lie on reserved tracks at any offset
(at least 11 on the 512x32 at the best offset, and about two dozen within
spacing of one). Those pins are reached by a via from met3, so each macro has
an exempt zone in which there is no obstruction and the check does not apply.

* North and south of a macro the zone extends 1.5 um beyond the outline. No
  chip route can pass there, because the track is blocked by the macro itself.
* West and east of a macro a chip route can pass beside it. Only a reserved
  track whose wire would overlap the outline or break met4 spacing to it is
  exempt, which is a track whose centre lies less than 0.45 um (half the wire
  width plus the spacing) outside the outline.

The die, 3,329.48 um wide, holds 724 reserved tracks (``j`` = 0 to 723, the
last at x = 3,326.26 um). Of these, 630 pass over a macro or its exempt zone,
and 94 stay free for the chip's routes over the whole height of the die.

.. list-table:: Reserved tracks free across the die
   :header-rows: 1

   * - crossing
     - x from the die origin (um)
     - ``j``
     - tracks
   * - west margin and west end region
     - 0.46 to 175.26
     - 0 to 38
     - 39
   * - centre channel
     - 1,628.86 to 1,702.46
     - 354 to 370
     - 17
   * - east end region and east margin
     - 3,156.06 to 3,326.26
     - 686 to 723
     - 38

These are the tracks of the reserved-track stage of the ninth whole sign-off
run, which printed ``reserved met4 tracks: 724, cut at macros: 630,
obstructions: 2124``. Release 2.0 left 106 tracks free (45, 17 and 44).

Clock trunks
------------

Clock nets from the root to the last buffer before the flops route on met3 and
met4 only. Leaf nets to the flop and macro clock pins are not restricted. The
via stacks that reach a buffer's own pins are part of the cell access and not
trunk wires.

The global router widens a clock net's layers where met3 or met4 is full at one
gcell edge, and the detailed router reaches a pin on met1 or met2 wherever its
guide allows, so guides alone do not hold the rule. The trunks are therefore
routed in detail on their own, with the router limited to met3 and met4, after
pin access and ahead of every other net. Their wiring is then made FIXED, which
the signal route, the diode rounds and the ECO keep, and each of those stages
stops if a trunk loses its wiring.

A trunk can break the antenna rule by itself: a long met3 run into the inputs of
small balance buffers. Such a trunk gets its diodes before the signal route,
while the met3 tracks over its pins are still free. A stage of its own checks
each routed trunk, puts a diode beside each gate input of a faulty trunk in
place of fill or decap cells, one site clear of any padded cell, takes out the
trunk's wiring and computes pin access again with the signal layers. The next
stage routes those trunks again alone on met3 and met4, makes them FIXED and
stops if any trunk still breaks the rule. Diodes added after the signal route
reach a trunk's pins only through met2 jogs, because the met3 tracks over them
are taken by then.

Padding
-------

Every 4-input mux and every cell with five or more inputs gets one site
(0.46 um) of padding on each side. The cells are found by querying the
library's input pin counts, with clock, scan and reset pins counted. Scan flops
with an asynchronous reset (``sdfrtp``, five inputs) are therefore padded too.

Rule check
----------

A script on the routed database checks all three rules: no block met4 shape
within 0.45 um of a reserved track's centre line outside the exempt zones, no
clock trunk wire below met3, and every padding gap intact. It reports each
violation with its location and fails on any.

Power
=====

The chip's met5 straps run west to east across the block and form its supply
pins. The block adds met4 stripes, met1 rails and the connections to the
macros.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - met5
     - the chip's horizontal straps, 1.6 um wide, each net at 27.2 um pitch
       and the two nets 13.6 um apart, across the core width, drawn as the
       block's pins until the chip fixes them
   * - met4
     - vertical stripes 1.6 um wide, each net at 27.6 um pitch (six reserved
       periods) and the two nets 13.8 um apart, centred between two reserved
       tracks and stopped at the macro halos
   * - met1
     - standard-cell rails, 0.48 um, following the rows
   * - macro rings
     - a ring in the halo of each macro, met3 on the north and south sides
       and met4 on the west and east sides between reserved tracks, joined to
       the met5 straps, which also meet the macro's own met4 supply pins; the
       grid draws no via where the macro's met3 and met4 supply pins cross,
       because the macro's layout has its own via3 there

.. list-table:: Strap and stripe centres (um from the die origin)
   :header-rows: 1

   * - net and layer
     - first
     - last
     - count
   * - ``VSS``, met5, y
     - 24.48
     - 2,064.48
     - 76
   * - ``VDD``, met5, y
     - 38.08
     - 2,050.88
     - 75
   * - ``VSS``, met4, x
     - 11.96
     - 3,296.36
     - 120
   * - ``VDD``, met4, x
     - 25.76
     - 3,310.16
     - 120

The first strap lies 13.6 um above the core's south edge. Because the margins
are those of release 2.0, the straps keep their positions from the die origin,
and the lower die holds 151 of them in place of 154. The met5 straps run from
x = 9.2 to 3,320.28 um. These positions were read from the
power-grid stage of the ninth whole sign-off run.

Decap cells (``decap_3`` to ``decap_12``) fill every gap of three sites or
more before detailed routing, and fill cells take the rest. The antenna stage
and the ECO take out only the decap cells on the sites that their diodes and
repair cells need, and no decap goes back after routing, because a decap cell
placed next to finished wiring can break spacing to it. The final stage
reports the count and the capacitance of the decap in the layout. The
capacitance of each master is the gate capacitance of its two devices in the
kit's SPICE netlist at the oxide thickness of the tt models, since the Liberty
views give none.

.. list-table:: Decap capacitance per cell
   :header-rows: 1

   * - cell
     - nfet and pfet gate area (um2)
     - capacitance (fF)
   * - ``decap_3``
     - 0.325 and 0.513
     - 6.89
   * - ``decap_4``
     - 0.578 and 0.914
     - 12.27
   * - ``decap_6``
     - 1.084 and 1.714
     - 23.01
   * - ``decap_8``
     - 1.590 and 2.514
     - 33.76
   * - ``decap_12``
     - 2.602 and 4.115
     - 55.25

A stripe centred between two reserved tracks leaves 1.35 um to each reserved
wire, well above the met4 spacing. The stripes stop at the macro halos. The
north and south sides of a macro ring must lie beyond the 1.5 um exempt zone,
to leave room for the met3 that reaches the SRAM pins on reserved tracks.

Static IR drop must stay within 3% of the supply on each rail (54 mV at
1.80 V), with each SRAM taken as 10 mW spread over its area. The ten SRAMs draw
100 mW and the cells an estimated 40 mW until the workload's activity gives a
figure, or about 78 mA per rail. A strap over a macro row carries the most,
about 1.5 mA from the four SRAMs below it plus its share of the cells, or about
2 mA spread along its length. With the straps fed only at the west and east
edges, a 3,311 um strap of 1.6 um met5 has 59 ohm and drops about 15 mV at its
middle. That leaves more than half of the budget for met4, met1 and the vias.
These figures are estimates.

The 3% is the limit for the whole path from the processor's bumps to a cell,
and the drops of the levels add, so it is shared out. The block takes 0.5% of
the supply (9 mV per rail), measured from its met5 pins, and leaves 2.5%
(45 mV) to the processor's grid, which includes the met5 straps across the
block. Sign-off holds the block to the specification's 3%, and the project's
own targets check holds it to its 0.5% share.

Timing budgets
==============

Stage budget
------------

At ss, 1.60 V, 100 C a stage has the 13.333 ns period less 5% derate, 0.4 ns
setup uncertainty, about 0.5 ns clock-to-output and 0.2 ns setup, which leaves
about 11 ns of logic. A sky130hd full adder takes 1.1 to 1.3 ns there from an
input to its sum, so a stage holds about nine levels of full adders.

One 16 by 16 product built in a single stage, as a radix-4 Booth tree of full
adders with a parallel-prefix final adder, takes the following at ss. The
figures are those of the product alone, synthesized with the flow's mapping and
timed with ideal wires (record *Area recovery of the lane arithmetic*).

.. list-table:: One 16 by 16 Booth product in a single stage at ss
   :header-rows: 1

   * - part
     - structure
     - delay (ns)
   * - clock to output
     - ``dfxtp_1``
     - 0.66
   * - digit encoding and selection
     - eight digits, each selecting one of five multiples
     - 1.5 to 2.6
   * - compression
     - nine rows (eight digits and the corrections), four full-adder levels
     - 4.6
   * - final addition
     - 32-bit Kogge-Stone, 5 prefix levels, as mapped by abc
     - 2.4 to 3.6
   * - setup
     - ``dfxtp_1``
     - 0.3
   * - total
     -
     - 9.5 to 11.8

It takes 915 cells (224 full and half adders), and it fills the 11 ns of a
stage before any wire. The lanes therefore leave each product in carry-save
form at the end of its multiply step and resolve it in the next step, whose
adder has only two to eight words to add. An unsigned-times-signed array of
16 rows (one per weight bit, with the sign extensions folded into one constant
row) reduced in six full-adder levels gives the carry-save product at its register
input after 8.1 ns with 858 cells (270 full and half adders and 505 cells of selection),
against 915 cells for the Booth product with its 32-bit adder.

The sum and carry words are built at the full width of the adder that takes
them (34 bits for the view and tap products, 37 bits for the row product),
with the constant row taken modulo that width. The adder then adds the words
modulo its own width, which gives the exact sum of the products for any
number of taps. A word narrower than its adder would need its own sign
extension, and zero extension would be wrong by a multiple of the word's
range.

SRAM read
---------

The macros drive read data after the falling edge, so the capture path has half
a period, about 6.7 ns less than a flop-to-flop path. From the remaining
6.67 ns come the macro's output delay (0.38 to 0.53 ns in its typical view,
0.51 to 0.72 ns with the late derate below), 0.4 ns uncertainty, setup and 5% derate.
That leaves about 5 ns for wire and buffers between a data pin and its capture
register, less any skew between the macro's clock pin and that register. Lane 0
and writer captures therefore sit beside each macro. Lane 1 data crosses a
strip and half a channel, at most about 1.1 mm, before its capture registers at
the spine end of the channel. These figures rest on a typical-only macro view
and are estimates.

SRAM derates
~~~~~~~~~~~~

Both macros have only a typical view (TT, 1.80 V, 25 C), and the block reads that view at both
corners with a derate. The kit also holds corner views of a smaller macro from the same compiler
(``sram_1rw1r_32_256_8_sky130``), and the derates are taken from them as a product of steps. Each
step compares one corner view with the typical view at every entry of the same table. The
temperature step of those views is not usable, so it is taken from the clock-to-output of
``sky130_fd_sc_hd__dfxtp_1`` in the kit's tt views at 100 C and 25 C. The figures are printed by
``scripts/sram_derate.py``, which reads the kit's views in place.

.. list-table:: Clock-to-output factors against TT, 1.80 V, 25 C
   :header-rows: 1

   * - step
     - source
     - factor
   * - process, SS against TT
     - macro views at 1.80 V, 25 C
     - 1.099 to 1.100
   * - voltage, 1.80 V to 1.60 V
     - macro views at 1.70, 1.80 and 1.90 V, extrapolated
     - 1.111 (linear) to 1.132 (alpha-power)
   * - temperature, 25 C to 100 C
     - flop clock-to-output, tt views
     - 0.944 to 1.079
   * - late, ss 1.60 V 100 C
     - product of the largest factors
     - 1.344, derated 35%
   * - process, FF against TT
     - macro views at 1.80 V, 25 C
     - 0.899 to 0.900
   * - voltage, 1.80 V to 1.95 V
     - macro views, extrapolated
     - 0.916 (linear) to 0.926 (alpha-power)
   * - early, ff 1.95 V -40 C
     - product of the smallest factors, temperature taken as 1
     - 0.823, derated 18%

Both figures exceed the 10% that the macros carried before, so the constraints apply 35% late
and 18% early to the delays of both macros. OpenSTA has no derate by corner, so each factor also
applies at the other corner. At ss the early factor acts only on hold of read data, which is
launched on the falling edge and has half a period of slack. At ff the late factor acts on setup,
which is not the limiting corner. The macros' own setup and hold times carry no derate, because
the views give the same constants at every corner and so no factor for them.

The basis has the following limits, so every SRAM figure remains an estimate:

* The corner views come from the compiler's analytical model and not from circuit simulation.
  Process is a fixed 10% either way, voltage follows the nominal supply over the actual one, and
  the same setup and hold constants stand in every view. The views therefore give no corner
  factor for setup or hold.
* The temperature view at 100 C is 13.2 times the typical view. The model raises the threshold by
  17 mV per degree because it takes the thermal voltage's slope a hundred times too large, so that
  view is discarded.
  No view covers -40 C, and the early factor takes no temperature step.
* No view combines the slow process with low voltage or high temperature, so the steps are
  assumed to multiply. The step to 1.60 V and to 1.95 V lies outside the 1.70 to 1.90 V range of
  the views.
* The characterized macro is a 256x32 configuration of an older compiler release. The block's
  512x32 and 256x32 macros have other typical delays, setup times and minimum periods.
* The kit's flop is 1.68 to 2.10 times slower at ss 1.60 V 100 C than at tt. The macro's periphery
  is built from similar devices, so its true late factor can exceed 1.35.

The minimum period (1.956 ns) and pulse width (0.978 ns) of the 512x32 view stay far below the
clock period at either factor.

Clock tree
----------

Insertion delay (3.5 ns) and skew (0.6 ns) are measured at the slow corner over every core clock pin,
SRAM clock pins included. The clock enters at the south edge near the middle of the centre channel.
The farthest sink is the port 1 clock pin of bank 3 of buffer A, near its north-east corner,
3.49 mm from the pin in Manhattan distance. The port 0 clock pin of bank 0 of buffer A, at its
south-west corner, is 3.14 mm away. The two-tap outline brings both about 40 um closer than the
outline of release 2.0 (3.53 and 3.18 mm), so the budget below keeps its stages.

Stage delay
~~~~~~~~~~~

The delay of one stage was timed at ss on a chain of nine cells placed in a line at equal spacing,
with the wire estimated from the placement (run *Clock tree from a stage budget*). The delay of the
middle four stages is averaged over the rising and the falling edge. The default rule takes the
kit's met3 and met4 values (0.157 ohm/um, and 0.215 and 0.148 fF/um). The wide rule has twice the
width and twice the spacing (0.6 um each), which halves the resistance. Its capacitance is the tech
LEF's area and edge terms for a 0.6 um wire plus half of the coupling that the default value holds
beyond those terms, which gives 0.154 fF/um on met3 and 0.114 fF/um on met4.

.. list-table:: Stage delay at ss (ns) by wire length
   :header-rows: 1

   * - cell
     - wire
     - 300 um
     - 500 um
     - 700 um
     - 1,100 um
   * - ``clkbuf_16``
     - met3, default
     - 0.32
     - 0.39
     - 0.45
     - 0.58
   * - ``clkbuf_16``
     - met4, default
     - 0.29
     - 0.34
     - 0.38
     - 0.48
   * - ``clkbuf_16``
     - met3, wide
     - 0.29
     - 0.34
     - 0.39
     - 0.48
   * - ``clkinv_16``
     - met3, default
     - 0.16
     - 0.21
     - 0.27
     - 0.38
   * - ``clkinv_16``
     - met4, default
     - 0.14
     - 0.17
     - 0.21
     - 0.29
   * - ``clkinv_16``
     - met3, wide
     - 0.14
     - 0.18
     - 0.21
     - 0.29

A ``clkinv_16`` stage takes 55 to 65% of the time of a ``clkbuf_16`` stage of the same length,
because the buffer is two inverters of which the first is small. The wide rule saves about 0.05 ns
on 700 um of met3 and less on met4.

Stage budget
~~~~~~~~~~~~

Of the 3.5 ns, the port with its driver and the port buffer take 0.45 ns, and a leaf ``clkbuf_16``
with up to 16 sinks within an 80 um square takes 0.25 to 0.33 ns. A clock gate
(``sdlclkp_4``) takes 0.61 ns. That leaves 2.7 ns for the trunk and the tree of an ungated sink
and 2.1 ns for those of a gated one. At 0.2 to 0.3 ns a stage, ``clkinv_16`` allows 9 to 13
stages on an ungated path and 7 to 10 on a gated one. At 0.3 to 0.45 ns, ``clkbuf_16`` allows 6
to 9 and 4 to 7. The port buffer covers the first 0.55 mm, so up to 2.94 mm remain to the farthest
sink, or about 370 um a stage over eight stages.

The tree is an H-tree from the middle of the sinks, whose levels halve in length, so most of its
stages are short and their delay is mostly the cell's own. Its longest stage covers 768 um on the
two-tap placement.
Two trunk stages and six levels of ``clkbuf_16`` would take about 2.9 ns, which with the port and
the leaf misses the target. The same eight stages of ``clkinv_16`` took 1.8 to 2.3 ns on the
placement of the run *Clock tree from a stage budget*. The wide rule would save about 0.15 ns over
the eight stages, so the tree uses the default width, which is also the rule that global routing gives the trunks to route them first. A gated
path has the gate and six inverter stages, the trunk's two and four levels below the gate.

.. list-table:: Stages to the latest sink at ss, placement parasitics
   :header-rows: 1

   * - part
     - cells
     - wire
     - delay (ns)
   * - port and port buffer
     - ``buf_2`` driver, ``clkbuf_16``
     - 540 um
     - 0.47
   * - trunk to the hub
     - two ``clkinv_16``
     - 548 um and the hub net
     - 0.50
   * - levels 1 and 2
     - ``clkinv_16``
     - 671 and 579 um
     - 0.63
   * - levels 3 and 4
     - ``clkinv_16``
     - 373 and 258 um
     - 0.48
   * - level 5 and the tap
     - ``clkinv_16``, nine taps in parallel
     - 188 and 329 um
     - 0.70
   * - leaf
     - ``clkbuf_16``
     - 16 sinks
     - 0.33
   * - total
     - ten stages
     - 3.0 mm
     - 3.10

The figures of this table come from the run *Clock tree from a stage budget*.

Structure
~~~~~~~~~

The tree is built by script (flow/cts.tcl with the procedures of flow/clock_network.tcl) in this
structure:

* ``clk`` and ``ring_clk`` enter on met4, on the track just east of a reserved track, and each
  drives a ``clkbuf_16`` in the core row nearest its pin. The ``clk`` buffer stands in the second
  row, with its lower-left corner at (1,666.58, 13.60) um, because the scan output buffers are fixed
  in the first. The ``ring_clk`` buffer stands in the top row at (79.58, 2,067.20) um.
* Two ``clkinv_16`` carry ``clk`` from its port buffer to the hub, the middle of the box around the
  ungated registers and the SRAM clock pins.
* From the hub an H-tree of ``clkinv_16`` halves that box across its longer side at each level,
  down to tap regions of at most 450 by 300 um (six levels). A half without sinks gets no cell.
* In the last level the sinks of a half are cut at the median into clusters of at most 16 sinks
  within an 80 um square. Each cluster gets a ``clkbuf_16`` leaf buffer at its middle, and the half
  gets one tap inverter for every eight leaf buffers, so that a dense region loads its tap no more
  than a sparse one. A half with more than four taps drives them through a ``clkbuf_16`` of its
  own. On an earlier placement one last-level node drove 17 taps, which took 0.8 ns in that
  stage alone and held the latest sinks of the tree (3.61 ns with placement parasitics, 3.50 ns
  with the buffer).
* Each clock gate stands at the middle of its registers. It is fed from the node of the ungated
  tree nearest to it after zero or two inverters (the hub for the lanes, a second-level node for
  the writer). Below each gate the same H-tree is built over its own registers (four levels for a
  lane, two for the writer).
* Every path holds an even number of inverters, so every sink and every clock gate sees the clock
  in phase.
* Each tap whose latest sink arrives early by at least 0.24, 0.38, 0.58 or 0.75 ns gets one
  ``clkbuf_8``, ``clkbuf_4``, ``clkdlybuf4s18_2`` or ``clkdlybuf4s25_2`` ahead of its inverter.
  These are the delays that one such cell adds ahead of a ``clkinv_16`` at ss on the two-tap
  placement, except for ``clkbuf_8``, whose 0.29 to 0.32 ns are rounded down. The two delay buffers
  drive the inverter's 41 fF with a slew of about 0.4 ns, within the 0.5 ns limit, where a
  ``clkbuf_1`` of about the same delay gave 0.8 to 0.9 ns.
* ``ring_clk`` has no insertion target. Two ``clkbuf_16`` repeaters carry it from its port buffer
  to the middle of its registers, whose clusters hang on the last of them.
* The tree's cells are fixed and its nets kept out of repair from then on.

A clock gate's enable is checked at the gate's own clock pin, which the clock reaches about 2 ns
before the registers, so paths into the gates' enables have that much less time.

Results
~~~~~~~

The tree stage of the tenth whole sign-off run (commit 74d9cda) built the
following tree on the two-tap placement.

.. list-table:: Clock trees of the two-tap placement
   :header-rows: 1

   * - tree
     - sinks
     - levels
     - leaf buffers
     - fed from
   * - ungated ``clk`` tree
     - 1,787
     - 6
     - 297
     - hub at (1,746.4, 1,041.4) um, two ``clkinv_16`` over 1,111 um from
       the port buffer
   * - lane 0 gate
     - 1,430
     - 4
     - 145
     - hub, 61 um away
   * - lane 1 gate
     - 1,430
     - 2
     - 130
     - hub, 347 um away
   * - writer gate
     - 69
     - 2
     - 9
     - second-level node, 765 um away
   * - ``ring_clk`` tree
     - 143
     - 6
     - 15
     - (764.9, 1,419.8) um, two ``clkbuf_16`` over 1,333 um from the port
       buffer

The first two-tap tree, built before the changes below in a development run
of the flow on the first two-tap placement, put 13 taps behind one
``clkbuf_16`` half buffer, which took 0.58 ns with a 0.5 ns slew, and its
``clkbuf_1`` balance cells took 0.69 to 0.76 ns against the 0.59 ns that the
balance step assumed, so balanced taps overtook the latest one.
``scripts/check_clock_tree.tcl`` on that tree database, with parasitics that
``estimate_parasitics -placement`` wrote, gave 3.568 ns of insertion delay and
0.603 ns of skew, against 3.387 and 0.440 ns for release 2.0 at the same stage
(routed, release 2.0 gave 3.358 and 0.569 ns).

Each half buffer now drives at most four taps, the balance thresholds are
those read on the two-tap placement, and the stage prints the delay of each
balance cell that it placed and takes back any cell that makes its tap later
than the latest tap before balance.

.. list-table:: ``clk`` at ss in the tenth whole sign-off run
   :header-rows: 1

   * - figure
     - value
   * - latest tap before balance, tree stage with 5% late derate
     - 3.487 ns (3.725 ns on the first two-tap tree)
   * - balance cells
     - 65 ``clkbuf_4`` (0.365 to 0.394 ns), 40 ``clkbuf_1`` (0.688 to 0.715 ns)
       and 2 ``clkbuf_8`` (0.321 to 0.323 ns), none taken back
   * - sinks after balance, tree stage
     - 2.906 to 3.464 ns, a spread of 0.558 ns
   * - sinks on the final database with its slow extraction, no derate
     - 2.594 to 3.124 ns over 4,716 sinks, so 3.124 ns of insertion delay
       and 0.530 ns of skew (``make check-clock-tree``)
   * - clock network
     - 958 cells at the ECO

The routed tree leaves margins of 0.376 ns to the insertion target and
0.070 ns to the skew target. Its earliest sinks are the east output
registers and its latest the writer's, whose two taps got a ``clkbuf_8``. A
balance cell loads its feed less than the tap inverter, so the taps without a
cell arrive earlier once the cells are in, and the writer's taps ended up
the latest.

The H-tree replaced a trunk to eight regional roots with trees of the tree
builder. The two were compared on the placement of the *Second whole sign-off
run*.

.. list-table::
   :header-rows: 1

   * - figure
     - previous tree, tree stage
     - previous tree, routed and extracted
     - H-tree, tree stage
     - H-tree, global route
   * - earliest sink at ss
     - 4.05 ns
     - 3.93 ns
     - 2.80 ns
     - 2.64 ns
   * - insertion delay at ss
     - 4.56 ns
     - 4.51 ns
     - 3.10 ns
     - 3.01 ns
   * - skew at ss
     - 0.51 ns
     - 0.59 ns
     - 0.30 ns
     - 0.37 ns
   * - worst clock-pin slew at tt
     - 343.9 ps
     - 216.61 ps
     - 91.8 ps
     - 95.3 ps
   * - cells of the clock network
     - 417
     - 417
     - 943
     - 943

Tree-stage figures of this comparison are read with placement parasitics, the
clock wire taken at the met3 values, and global-route figures with parasitics
estimated from the global routes. The H-tree figures come from the run *Clock
tree from a stage budget*.

Ports
-----

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - left inside
     - placement
   * - ``in_valid``, ``in_data``
     - 5.3 ns input delay
     - about 8 ns to the input register
     - input register at the west edge
   * - ``in_ready``
     - 5.3 ns output delay (assumed)
     - about 8 ns from its register
     - register at the west edge
   * - ``out_valid``, ``out_data``
     - 6.7 ns output delay, 20 fF
     - about 6.6 ns from the output register
     - output register at the east edge
   * - ``ring_*``
     - 45 ns each way
     - 55 ns of the 100 ns period
     - port buffers beside the north pins, ring segment in the spine
   * - ``scan_*``, ``test_mode``
     - 30% of the period
     - 70% of the period
     - south, centre channel

Drive, load and the budget of ``in_ready`` are given in *Rebinner interface*,
section Ports.

Size
====

The planned size is the cell count of the synthesized netlist at the build's
``TAPS = 2``. Almost all of it is the lane arithmetic, and its basis is the
product. At two taps a lane forms nine carry-save products per cycle (four view
products of 17 by 16 bits, four tap products of 16 by 16 and one row product of
21 by 16) at 858 to 1,109 cells each, or about 8,200 cells, and resolves them
in the adders of the following steps. With the windows, the pipeline registers
and the rest of the lane that gives about 16,400 cells a lane.

Each tap count that the RTL accepts was synthesized with the adopted mapping
and the build's other settings (record *Trial synthesis at two and three
taps*). A tap adds two tap products and a word of each radial sum to each
lane, which is 3,000 to 3,200 cells a lane. The synthesis report counts the
ten macros as cells, in the last unit row, and the areas leave them out.

.. list-table:: Synthesis by unit and tap count (cells, with cell area in um2)
   :header-rows: 1

   * - unit
     - ``TAPS = 2``, the build
     - ``TAPS = 3``
     - ``TAPS = 4``, release 2.0
   * - ``rebin_lane`` x 2, with their ``carry_save_multiplier`` instances
     - 32,736 (274,614)
     - 39,088 (329,340)
     - 45,045 (383,503)
   * - ``read_sequencer``
     - 2,536 (27,016)
     - 2,626 (28,442)
     - 2,662 (30,271)
   * - ``control_registers``
     - 1,459 (12,559)
     - 1,456 (12,591)
     - 1,453 (12,617)
   * - ``transpose_buffer``
     - 636 (10,749)
     - 636 (10,749)
     - 636 (10,749)
   * - ``ring_segment``
     - 514 (5,503)
     - 514 (5,503)
     - 514 (5,503)
   * - ``table_store``
     - 398 (6,157)
     - 377 (6,503)
     - 430 (7,142)
   * - ``tile_writer``
     - 177 (2,237)
     - 177 (2,237)
     - 177 (2,237)
   * - top level and wrappers, with the ten macros as cells but not their area
     - 110 (1,036)
     - 110 (1,036)
     - 110 (1,036)
   * - total, as in the synthesis report
     - 38,566 (339,873)
     - 44,984 (396,402)
     - 51,027 (453,058)
   * - standard cells alone, the macros left out
     - 38,556 (339,873)
     - 44,974 (396,402)
     - 51,017 (453,058)
   * - standard cells against the estimate of 38,000
     - +1.5%
     - +18.4%
     - +34.3%
   * - latency ``L``
     - 15
     - 16
     - 17

The requirements estimate about 38,000 standard-cell instances beside the ten
macros, so the estimate compares with the standard cells alone. At two taps
the block has 38,556 standard cells with 0.340 mm2 of cell area, and with the
macros' 2.658 mm2 it holds 2.998 mm2, from which the floorplan sizes the core.
The planned size is therefore 38,566 cells as the synthesis report counts them,
or 38,556 standard cells and the ten macros. These are the trial's figures. The
build has not yet been synthesized in a whole run at two taps, and its own
netlist will replace them once it has.

The estimate holds for products resolved in their own step by ripple carry
chains, which miss the period at ss by several nanoseconds. The first netlist
that met the clock mapped every product for delay into two-input gates and had
101,567 cells at four taps. The present structure keeps the full-adder trees
compact and moves each carry-propagate addition into the step after its
product, which halves that count at the same function and latency. The
specification's limits set 76,000 cells, twice the estimate, as a ceiling.

Targets
=======

.. list-table:: The specification's limits and goals
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - ``clk`` period
     - 13.333 ns in ``func``, 40 ns in ``shift``
   * - ``ring_clk`` period
     - 100 ns in ``func``, 40 ns in ``shift``
   * - setup
     - met at ss, 1.60 V, 100 C with 5% OCV, 0.4 ns uncertainty
   * - hold
     - met at ss and ff, 0.05 ns uncertainty
   * - port budgets
     - as in the port table above
   * - clock skew
     - 0.6 ns at ss over every core clock pin, SRAM pins included
   * - insertion delay
     - 3.5 ns at ss over the same pins
   * - fixed latency
     - the same for every tile, at most 20 cycles, with ``L = 13 + TAPS``
       from the define ``REBINNER_TAPS`` (15 in the build)
   * - throughput
     - one tile per 2,048 cycles
   * - static IR drop
     - 3% per rail, each SRAM 10 mW
   * - outline
     - rectangle 1.6:1, long side west to east, 44% starting utilization,
       fixed at RTL freeze
   * - routing layers
     - signals met1 to met4, supply met5
   * - manufacturability rule check
     - clean on the routed database
   * - size
     - about 38,000 standard-cell instances and ten macros (estimate of the
       requirements), planned as the synthesized 38,556 standard cells and ten
       macros at ``TAPS = 2``, 38,566 in the synthesis report (see Size)

Verification
============

The reference model (``model/rebinner_model.py``) implements the arithmetic,
storage order and output order bit-exactly. ``python3 model/rebinner_model.py
selftest`` checks it against hand-computed cases, and its ``vectors`` command
writes the cases under ``tests/cases/``. The self-checking testbench is written
from *Rebinner interface*, independently of the RTL, and has the runs below.
It reads the tap count from the define ``REBINNER_TAPS``, like the RTL, and
expects ``L = 13 + TAPS`` in every tile, which is 15 in the build. The
sign-off bench runs it at the build's two taps, on the RTL and on the netlists,
with coverage and mutants. ``make bench-taps`` builds it at each other tap
count that the RTL accepts (3 and 4, derived from the define) and runs its
model, workload, gaps, latency, clamp and load runs there, in CI and in
``make signoff``. Each tap count has its own model case under
``tests/cases/model_case/``, which ``make model-check`` recomputes with the
model and the model run compares beat for beat. The gaps, clamp, latency and
model runs clock the ring at the core's period (1:1), the lowest ratio for
which the handshake is specified, and the others at 100 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - checks
   * - ``+test=workload``
     - sustained back-to-back tiles, throughput, latency, the last word of
       every tile, activity for power
   * - ``+test=gaps``
     - input stalls before any beat, the last one included, and eight table
       words read back through the ring during a read phase
   * - ``+test=load_during_traffic``
     - table and geometry loads during sustained input
   * - ``+test=core_reset``
     - core reset alone, mid-traffic, with commands pending
   * - ``+test=ring_reset``
     - ring reset alone, mid-scan, with commands pending
   * - ``+test=clamp``
     - positions and channels at the edges, row weight 1.0, and a tile in
       which view weight 0x7fff meets neighbouring views that differ by 1 or
       2, so that an error of a few units in a view product carries into bit
       15
   * - ``+test=latency_tables``
     - the same ``L`` with clamped and unclamped first windows
   * - ``+test=ring_rules``
     - capture, shift and update rules, status codes, unmapped addresses,
       ``CONFIG`` field by field
   * - ``+test=model``
     - one tile of the model's case for the bench's tap count, beat for beat
   * - ``+test=test_mode``
     - with ``test_mode`` high and ``scan_en`` low, the reset levels and the
       synchronizers' bypass, then functional use again after both resets
   * - ``+test=first_ring_edge_in_core_reset``
     - ring updates and captures at the first and second ``ring_clk`` edges
       after ``rst_n`` falls, and an update in the first ring cycle after the
       core reset ends
