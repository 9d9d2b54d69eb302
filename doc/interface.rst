===================
Rebinner interface
===================

The rebinner accepts fan-beam tiles on a stream from the west and emits
rebinned tiles on a stream to the east, one tile per 2,048 cycles of ``clk``
at each end. A register-ring segment on ``ring_clk`` loads the geometry and the
two interpolation tables and reads status.

The top module is ``rebinner`` with one parameter, ``TAPS``, the radial tap
count. ``TAPS`` may be 2, 3 or 4, and an assertion in the top module rejects
any other value. Its default is the define ``REBINNER_TAPS``, which the RTL,
the testbench and the synthesis all read, so one setting selects the tap
count of the whole build. The build sets it to 2 and never overrides the
parameter. The four-tap build, whose tables can hold a cubic kernel, is
release 2.0.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 12 40 20

   * - name
     - dir
     - width
     - clock
     - description
     - budget
   * - ``clk``
     - in
     - 1
     -
     - core clock, 75 MHz
     - 13.333 ns period, 40 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asserted asynchronously, released through a
       synchronizer
     - asynchronous
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered on ``in_data``
     - input 5.3 ns
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the core accepts beats, low only while the core is in reset
     - output 5.3 ns, from a register
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - two samples of one view and channel, ``[15:0]`` row ``2p``,
       ``[31:16]`` row ``2p + 1``
     - input 5.3 ns
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - an output beat is on ``out_data``
     - output 6.7 ns, 20 fF
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - ``[15:0]`` lane 0, ``[31:16]`` lane 1
     - output 6.7 ns, 20 fF
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 MHz, asynchronous to ``clk``
     - 100 ns period, 40 ns in ``shift``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - ring reset, active low, asserted asynchronously, released through a
       synchronizer
     - asynchronous
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial data into the data register
     - input 45 ns
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - capture the response into the data register
     - input 45 ns
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the data register by one bit
     - input 45 ns
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - act on the operation in the data register
     - input 45 ns
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - bit 0 of the data register, low while the ring is in reset
     - output 45 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses both reset synchronizers and opens every clock gate, 0 in
       functional use
     - 30% of the period
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``ring_clk``
     - scan shift enable, 0 in functional use, unread until scan insertion
     - 30% of the period
   * - ``scan_in``
     - in
     - 9
     - ``[7:0]`` ``clk``, ``[8]`` ``ring_clk``
     - scan chain inputs, unread until scan insertion
     - 30% of the period
   * - ``scan_out``
     - out
     - 9
     - ``[7:0]`` ``clk``, ``[8]`` ``ring_clk``
     - scan chain outputs, tied low until scan insertion
     - 30% of the period

Input budgets are input delays and output budgets are output delays, both
counted from the mean clock arrival at the block's registers. Inputs are driven
by ``sky130_fd_sc_hd__buf_2``. Outputs are loaded with 10 fF, except
``out_valid`` and ``out_data`` with 20 fF. In ``shift`` every port has 30% of
the 40 ns period. The drive, the loads, the scan budgets and the budget of
``in_ready`` are assumptions, because the requirements give none.

Input stream
============

A beat is accepted at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` does not depend on ``in_valid``. It is
high whenever the core is out of reset, so a beat offered outside reset is
always accepted at the next edge. ``in_data`` is read only on accepted beats.

The beats of a tile come in the following order, with ``x[v][c][q]`` the
signed 16-bit sample of view ``v``, channel ``c`` and detector row ``q``.

.. list-table::
   :header-rows: 1

   * - beat index within the tile
     - ``in_data[31:16]``
     - ``in_data[15:0]``
   * - ``128*v + 2*c + p``, for ``v`` 0 to 15, ``c`` 0 to 63, ``p`` 0 to 1
     - ``x[v][c][2p+1]``
     - ``x[v][c][2p]``

Tiles are framed by count from the end of the core reset. Beats 0 to 2,047 are
tile 0, the next 2,048 are tile 1, and so on. ``in_valid`` may be low for any
number of cycles before any beat, the last beat of a tile included, and a stall
changes nothing but the timing of the output (see Latency).

Output stream
=============

A tile's output is 2,048 beats on consecutive cycles, with ``out_valid`` high
in each of them. There is no ready, so the receiver must take every beat.
``out_valid`` is low outside a tile's output and in core reset, and
``out_data`` has no defined value while ``out_valid`` is low.

.. list-table::
   :header-rows: 1

   * - output beat index
     - ``out_data[31:16]`` (lane 1)
     - ``out_data[15:0]`` (lane 0)
   * - ``256*m + 4*r + k``, for ``m`` 0 to 7, ``r`` 0 to 63, ``k`` 0 to 3
     - ``y(2m+1, r, k)``
     - ``y(2m, r, k)``

Here ``y(a, r, k)`` is the output sample for parallel angle ``a``, ray ``r``
and virtual row ``k``, as defined in Arithmetic.

Latency
=======

Let the last beat of a tile be accepted at rising edge ``T``. The register
behind ``out_valid`` is first set for that tile at edge ``T + L``, so
``out_valid`` is high in the cycle after that edge, and a testbench that
samples at rising edges first sees it at edge ``T + L + 1``. Output beat ``n``
of the tile is on the port in the cycle after edge ``T + L + n``.

``L = 13 + TAPS``, which is 15 in the build (16 at ``TAPS = 3`` and 17 at
``TAPS = 4``). It is the same for every tile, whatever the tables, the geometry
and the input stalls. A tile cannot complete less than 2,048 cycles after the
one before it, so the outputs of two tiles never overlap, and with back-to-back
tiles the output is continuous. The testbench reports ``L`` by this definition
as the figure ``latency_cycles``.

``CONFIG`` reports ``L`` and ``TAPS`` (see Register map). A receiver scheduled
on the ``L`` of another tap count takes every beat at the wrong cycle, and
nothing at the ports shows the error.

Arithmetic
==========

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input sample ``x``
     - signed 16-bit integer
   * - output sample ``y``
     - signed 16-bit integer, saturated
   * - ``base``, ``angle_step``, ``channel_step``
     - signed 32-bit, 16 fraction bits (Q16.16), in view units
   * - radial weight ``w_j``
     - signed 16-bit, 14 fraction bits (Q2.14)
   * - azimuthal weight ``f``, row weight ``g``
     - unsigned 16-bit, 15 fraction bits (Q1.15), ``0x8000`` is 1.0

In the steps below ``>>`` on a non-negative value and ``>>>`` on a signed value
are shifts right with the result rounded toward minus infinity. Every
intermediate value is exact, with no wrap.

Table words
-----------

The tap table holds four words for ray ``r`` at table addresses ``4r`` to
``4r + 3`` (words 0 to 3).

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - ``[7:0]``
     - first channel ``c0``, signed 8-bit
   * - 0
     - ``[15:8]``
     - ignored
   * - 0
     - ``[31:16]``
     - ``w0``
   * - 1
     - ``[15:0]``, ``[31:16]``
     - ``w1``, ``w2``
   * - 2
     - ``[15:0]``, ``[31:16]``
     - ``w3``, ``w4``
   * - 3
     - ``[15:0]``
     - ``w5``
   * - 3
     - ``[31:16]``
     - ignored

Tap ``j``, for ``j`` from 0 to ``TAPS - 1``, reads channel ``c0 + j`` (clamped
to 0 to 63) with weight ``w_j``. The tap count therefore decides which channels
a ray reads and which fields are used. In the last column a ray falls at a
fraction ``t`` between channels ``n`` and ``n + 1``, and ``c0`` is given as the
reference model places it.

.. list-table:: Tap words by tap count
   :header-rows: 1

   * - ``TAPS``
     - channels read
     - weights used
     - weights ignored
     - kernel of the model's tables
   * - 2, the build
     - ``c0`` and ``c0 + 1``
     - ``w0``, ``w1``
     - ``w2`` to ``w5``
     - linear, ``c0 = n``, ``w0 = 1 - t``, ``w1 = t``
   * - 3
     - ``c0`` to ``c0 + 2``
     - ``w0`` to ``w2``
     - ``w3`` to ``w5``
     - quadratic, ``c0`` one below the channel nearest the ray
   * - 4
     - ``c0`` to ``c0 + 3``
     - ``w0`` to ``w3``
     - ``w4``, ``w5``
     - cubic, ``c0 = n - 1``

An ignored field is stored and returned by a ring read like any other bit,
and it has no effect on the output. The weights of a ray should sum to 1.0 in
Q2.14 (``0x4000``), so that a uniform input comes out unchanged. The block
checks neither the sum nor the tap count for which a table was written.

At ``TAPS = 2`` the radial step is a two-point interpolation between channels
``c0`` and ``c0 + 1`` with the weights that the table gives, and a cubic kernel
needs the four-tap build. A table written for four taps loads into the two-tap
block without an error. Each ray then reads channels ``n - 1`` and ``n`` with
the first two cubic weights, which do not sum to 1.0, so the output is about
one channel off and wrongly scaled. Software must therefore read ``CONFIG``
before it loads the tap table and write the table for the ``TAPS`` that it
reports.

The row table holds one word for ray ``r`` and virtual row ``k`` at table
address ``4r + k``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[1:0]``
     - lower row ``qlo``, with 3 taken as 2
   * - ``[15:2]``
     - ignored
   * - ``[31:16]``
     - row weight ``g``, with values above ``0x8000`` taken as ``0x8000``

Steps
-----

For lane angle ``a`` (0 to 15), ray ``r`` and virtual row ``k``:

1. Tap ``j`` (0 to ``TAPS - 1``) reads channel
   ``c_j = min(max(c0 + j, 0), 63)`` with weight ``w_j``, both from the tap
   words of ray ``r``.

2. The azimuthal position at channel ``c`` is split into a view and a weight::

       P  = base + a*angle_step - c*channel_step
       Ps = min(max(P, 0), 15*65536)
       v  = min(Ps >> 16, 14)
       f  = (Ps - v*65536) >> 1

   ``P`` needs 39 bits. ``f`` lies in 0 to ``0x8000``, and it is ``0x8000``
   only at ``Ps = 15*65536``, which reads view 15 exactly.

3. Each row ``q`` (0 to 3) of tap channel ``c_j`` is interpolated between views
   ``v`` and ``v + 1``, with ``v`` and ``f`` taken at ``c_j``::

       d        = x[v+1][c_j][q] - x[v][c_j][q]
       az_j[q]  = x[v][c_j][q] + ((d * f) >>> 15)

   ``d`` is 17-bit signed, and ``az_j[q]`` always lies between the two samples,
   so it fits 16 bits.

4. The radial sum of each row is::

       rad[q] = (w_0*az_0[q] + ... + w_(TAPS-1)*az_(TAPS-1)[q]) >>> 14

   At ``TAPS`` 2 and 3, ``rad`` fits 19 bits signed. At ``TAPS = 4`` it lies in
   -262,136 to 262,144 and needs 20 bits. The top value arises only with every
   weight at -2.0 (``0x8000``) and every ``az`` at -32,768.

5. The row word of ray ``r`` and virtual row ``k`` gives ``qlo`` and ``g``::

       dr = rad[qlo+1] - rad[qlo]
       y  = rad[qlo] + ((dr * g + 16384) >>> 15)
       y(a, r, k) = min(max(y, -32768), 32767)

   The ``+ 16384`` rounds half up, so a half step rounds toward plus infinity
   for either sign of ``dr``. A virtual row at detector row 3.0 is written as
   ``qlo = 2`` with ``g = 0x8000`` and returns ``rad[3]`` exactly.

The reference model, ``model/rebinner_model.py``, implements these steps and
writes test vectors with them.

Ring segment
============

Data register
-------------

The ring segment holds one 44-bit data register, laid out like the DMI register
of the reference document *NEORV32 RISC-V Debug Transport Module (DTM)*
(sections Tap Register Access and Debug Module Interface). The address is 10
bits instead of 7, and op 3 clears the error in place of a separate control
register.

.. list-table::
   :header-rows: 1

   * - bits
     - shifted in
     - captured
   * - ``[43:34]``
     - address
     - address of the last accepted read or write
   * - ``[33:2]``
     - data
     - data of the last completed read
   * - ``[1:0]``
     - op
     - status

At each rising edge of ``ring_clk`` at which the segment is out of reset, the
first of these that applies is done:

1. ``ring_capture`` high. The register loads the captured value above, and
   the segment notes that a capture has been taken.
2. ``ring_shift`` high. The register shifts toward bit 0, taking ``ring_in``
   into bit 43, so the register is shifted least significant bit first.
3. ``ring_update`` high, and low at the previous edge. The op in bits
   ``[1:0]`` is acted on, with the address and data beside it.

``ring_out`` is bit 0 of the register and changes after the rising edge. An
update pulse that is high at the same edge as a capture or a shift is ignored,
and it is not acted on at a later edge either, because it was then already high
at the previous edge.

Operations and status
---------------------

.. list-table::
   :header-rows: 1

   * - op
     - operation
   * - 0
     - none
   * - 1
     - read the register or table word at the address
   * - 2
     - write the data to the register or table word at the address
   * - 3
     - clear the sticky error

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - idle, no error
   * - 2
     - idle, the sticky error is set
   * - 3
     - busy: a command is in flight, or the core is in reset or re-aligning
       after a reset

Status 3 takes precedence over status 2. Status 1 is never returned, except by
a capture at an edge shortly after ``rst_n`` falls (section Core reset alone).

A read or write update is accepted only if the ring is not busy and a capture
has been taken since the segment left reset and since the previous read or
write update, accepted or dropped. An accepted update records its address as
the last address and sends the command to the core, and the ring is busy until
the core's acknowledge returns. An update that fails either condition is
dropped and sets the sticky error. An update with op 3 clears the sticky error
at once, busy or not, and needs no capture. Whether an update with op 0 or 3
uses up the capture is not specified, so every read or write must follow its
own capture.

The busy time of an accepted command is fixed. Counting rising edges of ``clk``
from the first one after the ``ring_update`` edge, the core acknowledges a
register read or write, or an access to an unmapped address, at the fourth, a table write at the seventh (the eighth
when it is held for a lane read), and a table read at the eighth. A capture
returns status 3 at each ``ring_clk`` edge up to and including the third after
the acknowledge, and the completed status from the fourth. An update edge
within the setup and hold window of a ``clk`` edge, or an acknowledge within
that of a ``ring_clk`` edge, is taken at the next edge. With the specified
clocks a register command completes at the fourth ``ring_clk`` edge after its
update, and a table access at the fourth or fifth.

The handshake is specified for any ratio at which ``ring_clk`` is no faster
than ``clk``, from 1:1 up, and so is every statement of this section and of
Resets that involves both clocks. The functional clocks give 1:7.5, and a
slower ``ring_clk`` stays within the range. With ``ring_clk`` faster than
``clk`` the behaviour at the ports is not specified.

A completed read loads its data as the response data. A write leaves the
response data unchanged. A read or write of an unmapped address, and a write to
a read-only register, completes with no effect, sets the sticky error, and for
a read gives response data 0.

A typical access is one scan (capture, 44 shifts, update) carrying the command,
then scans with op 0 until the captured status is not 3. The capture of that
last scan returns the read data.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 48

   * - address
     - name
     - access
     - contents
   * - 0x000-0x0FF
     - ``TAP_TABLE``
     - rw
     - tap table word ``4r + w`` (ray ``r``, word ``w``)
   * - 0x100-0x1FF
     - ``ROW_TABLE``
     - rw
     - row table word ``4r + k`` (ray ``r``, virtual row ``k``)
   * - 0x200
     - ``GEOMETRY_BASE``
     - rw
     - staging ``base``
   * - 0x201
     - ``GEOMETRY_ANGLE_STEP``
     - rw
     - staging ``angle_step``
   * - 0x202
     - ``GEOMETRY_CHANNEL_STEP``
     - rw
     - staging ``channel_step``
   * - 0x203
     - ``GEOMETRY_COMMIT``
     - w
     - a write of any data copies the staging set into the active set, a read
       returns 0
   * - 0x204
     - ``ACTIVE_BASE``
     - r
     - active ``base``
   * - 0x205
     - ``ACTIVE_ANGLE_STEP``
     - r
     - active ``angle_step``
   * - 0x206
     - ``ACTIVE_CHANNEL_STEP``
     - r
     - active ``channel_step``
   * - 0x207
     - ``STATUS``
     - r
     - see below
   * - 0x208
     - ``CONFIG``
     - r
     - see below

Addresses 0x209 to 0x3FF, and writes to 0x204 to 0x208, are unmapped. A read of
a table word returns the SRAM word. The tables have no reset and must be loaded
after power-up. The geometry registers reset to ``base`` 0, ``angle_step``
``0x0001_0000`` (1.0) and ``channel_step`` 0, in both sets. With these values
lane angle ``a`` reads view ``a`` at every channel.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bits
     - field
   * - ``[10:0]``
     - index of the next input beat within its tile (0 to 2,047)
   * - ``[11]``
     - a tile is being read or its output is pending
   * - ``[15:12]``
     - 0
   * - ``[31:16]``
     - tiles received since the core reset, modulo 65,536, counted when a
       tile's last beat is accepted

``STATUS[11]`` is 1 from the cycle after the edge that accepts a tile's last
beat up to and including the cycle in which that tile's last output beat is on
``out_data``, and 0 in every other cycle. It is therefore 1 in every cycle in
which ``out_valid`` is high, and 0 once the input has been idle for more than
``L + 2,048`` cycles.

.. list-table:: ``CONFIG``
   :header-rows: 1

   * - bits
     - field
     - build
   * - ``[3:0]``
     - ``TAPS``
     - 2
   * - ``[7:4]``
     - 0
     - 0
   * - ``[12:8]``
     - ``L``, which is ``13 + TAPS``
     - 15
   * - ``[15:13]``
     - 0
     - 0
   * - ``[19:16]``
     - metal revision
     - 0
   * - ``[31:20]``
     - 0
     - 0

``TAPS`` and ``L`` are constants of the build. The metal revision numbers the
changes made in metal alone on the base layers of this release, which reads 0.
Each bit comes from a tie cell of its own beside the control registers, so a
change of metal alone sets the next value by moving bits from the tie's low
output to its high output. This release therefore reads ``0x0000_0F02``
(``0x0000_1003`` at ``TAPS = 3`` and ``0x0000_1104`` at ``TAPS = 4``), and its
first change of metal alone reads ``0x0001_0F02``.

The core executes a register read or write in the ``clk`` cycle that ends at the
edge of its acknowledge, and a read returns the register's value in that cycle.

Geometry
========

A read phase uses the active set. Writes to the staging registers change
nothing else. A commit copies all three staging registers into the active set
in one cycle. A tile whose last beat is accepted 8 or more ``clk`` cycles after
the cycle in which the core executes the commit uses the new set, and a tile
whose last beat comes earlier uses the old set. No tile mixes the two.

Seen from the ports, a tile whose last beat is accepted before the
``ring_update`` edge of the commit uses the old set. A tile whose last beat is
accepted 8 or more ``clk`` cycles after a capture that shows the commit
complete uses the new set. A tile between the two uses one set or the other.

Table loads during traffic
==========================

Ring reads and writes of the tables use port 0 of the table SRAMs at any time,
and the lanes read port 1. No ring command waits for the stream to stop, and
the stream never waits for a ring command.

A ring write to the word that port 1 reads in the same cycle is held for one
cycle. Each read of a word by the lanes sees the old value before the cycle in
which the write lands and the new value from that cycle on. A write to tap
words 0 to 3 also updates the ray-0 registers in that cycle, so the first
window of a tile follows the same rule.

A tile whose reads begin after the write has landed uses the new word, and a
tile whose reads end before it lands uses the old word. Seen from the ports,
a tile whose last output beat comes before the ``ring_update`` edge of the
write uses the old table, and a tile whose last beat is accepted after a
capture that shows the write complete uses the new one. A tile whose output
overlaps the write may use either value for each read of the written word, and
its other words are unaffected.

Resets
======

Core reset alone
----------------

When ``rst_n`` falls, ``in_ready`` and ``out_valid`` go low without waiting
for a clock edge. The output of a tile in progress stops, and the rest of that
tile is never sent. The partly written tile is discarded.

The reset clears the writer (the next beat is beat 0 of tile 0, into buffer
A), the sequencer, the lanes, both geometry sets, the ``STATUS`` counters and
the core side of the handshake. It does not clear the tables or the ray-0
registers. An SRAM access in flight when the reset is asserted completes
unchanged or not at all, because SRAM selects are cleared at the first ``clk``
edge after the assertion and SRAM address and data registers have no reset.

The ring segment sees the core reset as soon as ``rst_n`` falls, without
waiting for a ``ring_clk`` edge. From the first rising edge of ``ring_clk``
after the fall until the ring sees the core re-aligned (see below), the ring
captures status 3, and every read or write update is dropped and sets the
sticky error. Op 3 still clears the error, and capture and shift work as
usual. For a fall within the delay of the ring's untimed path from ``rst_n``
(about 9 ns at ss) before an edge, a capture at that edge may return any
status, and an update at that edge is never executed but may leave the sticky
error unchanged and may set the last address.

The core leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises. ``in_ready`` is high after that edge, so the first beat can be accepted
at the third edge, and it is beat 0 of tile 0.

The core then re-aligns the handshake. It loads its last-seen request and its
acknowledge from the synchronized request and executes nothing. The ring
captures status 3 until the acknowledge it sees equals its request, and a read
or write accepted after that executes normally. The specification gives no
bound on this busy time, so software polls the status. A command in flight when
``rst_n`` fell is never executed after the reset. If it was executed before,
its effect stays. The response data and error that the ring shows for such a
command are not specified, so software clears the error after a core reset and
repeats the command.

Ring reset alone
----------------

When ``ring_rst_n`` falls, ``ring_out`` goes low and the segment ignores
``ring_capture``, ``ring_shift`` and ``ring_update``. The reset clears the data
register, the last address, the response data, the request toggle, the sticky
error and the record of a capture. The held command word has no reset, so a
reset never changes it while the core may be capturing it.

The core, seeing the synchronized ring reset, drops any command it has not yet
executed and keeps its acknowledge equal to the synchronized request, which is
0 during the ring reset. A command that the core executed before it saw the
reset keeps its effect, and its response is lost. The stream, the geometry and
the tables are not affected.

The segment acts on ``ring_capture``, ``ring_shift`` and ``ring_update`` from
the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, for a rise
outside the setup and hold window of an edge. A scan whose capture comes at that
edge or later works normally. A scan whose capture comes earlier loses that
capture and any shift before the third edge, and its update never executes a
read or write. After the reset the ring captures
status 3 until the acknowledge it sees equals its request (0).

Test mode
---------

``test_mode`` and ``scan_en`` are held at 0 in functional use. With
``test_mode`` high the reset synchronizers are bypassed and every clock gate is
open. Only the resets are then defined:

- Each domain is in reset exactly while its reset input is low. ``in_ready``
  and ``out_valid`` are low while ``rst_n`` is low, and ``ring_out`` is low
  while ``ring_rst_n`` is low.
- A domain leaves reset when its reset input rises, without the two
  synchronizer edges. ``in_ready`` can rise with ``rst_n`` and is high after
  the first rising edge of ``clk`` after ``rst_n`` rises.

The stream and the ring are not defined while ``test_mode`` is high. The open
clock gates let the writer count a beat at every ``clk`` edge, for example, so
the first beat offered after a reset is not beat 0.

``test_mode`` may change only after both ``rst_n`` and ``ring_rst_n`` have been
high for at least three rising edges of each clock. Each synchronizer then
gives the level that the bypass gives. A change within two edges of a release
puts that domain back into reset. Both domains must be reset after
``test_mode`` falls and before the stream or the ring is used.

Meeting requests
================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - ring table write and a lane read of the same word in one cycle
     - the write is held one cycle, each read sees the old word before the
       write lands and the new one from then on, and the ray-0 registers
       change in the landing cycle
   * - ring table read and a lane read of the same word
     - both complete, on different ports
   * - both lanes on one table word
     - one port 1 read serves both lanes
   * - writer and lane 0 on port 0
     - never in one buffer, port 0 of the filled buffer passes to lane 0 at
       edge ``T + 1``, the edge at which the last word lands, so every tile
       reads its own last word
   * - lane 0 and lane 1 on one bank
     - different ports, no conflict
   * - geometry commit and a tile boundary
     - the 8-cycle rule of Geometry, never a mix
   * - staging writes and a tile in progress
     - no effect until a commit
   * - input stall on any beat, the last one included
     - the tile is framed by count, the output values do not change, and
       the first output beat moves with the last beat's acceptance edge
   * - ring read or write update while busy
     - dropped, sticky error set
   * - op 3 update while busy
     - the error is cleared at once, and the command in flight may set it
       again when it completes
   * - capture in the edge at which a command completes
     - status 3 or the completed status, either order, and the next capture
       shows the completed status
   * - ring read or write update at any ``ring_clk`` edge from the first
       after ``rst_n`` falls until the ring sees the core re-aligned
     - dropped with the sticky error and never replayed, and a capture at any
       of those edges gives status 3. At an edge within the delay of the
       ring's untimed path from ``rst_n``, section Core reset alone gives the
       outcome instead
   * - command in flight when the core reset is asserted
     - executed before the reset or never, response not specified
   * - command in flight across a ring reset
     - executed before the core saw the reset or never, response lost, never
       replayed
   * - beat offered in the first cycle after the core reset ends
     - accepted at the third ``clk`` edge after ``rst_n`` rises as beat 0 of
       tile 0
   * - scan at the first edges after the ring reset ends
     - a capture at the third ``ring_clk`` edge after ``ring_rst_n`` rises
       counts. A scan whose capture comes earlier loses that capture and any
       shift before the third edge, and its update never executes a read or
       write
   * - ``STATUS`` read and a beat or tile boundary
     - the value of the cycle in which the core executes the read
