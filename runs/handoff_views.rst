Liberty views and their read-back
=================================

The block's timing views for the processor top are written by ``flow/handoff/liberty.tcl``, one
corner per OpenROAD session, and checked by ``flow/handoff/read_back.tcl``. Both ran in a scratch
folder on the final database of the second whole sign-off run (commit b9c728b) with the flow's own
extraction of each corner (``6_final_slow.spef``, ``6_final_fast.spef``), at two threads. Each
corner took about 2 minutes 20 seconds and the read-back 2 seconds. The read-back used the LEF
abstract that the scripts under ``flow/handoff`` wrote from the same database.

Each model is written with ``write_timing_model`` from a run-time copy of ``func.sdc`` in the build
folder's ``objects`` folder, with every ``set_driving_cell`` line removed. The same session then
reads ``func.sdc`` itself and times every ``in_*``, ``out_*`` and ``ring_*`` port and ``rst_n`` on
the flat database, once with the derates and once without. The read-back instantiates the block in
a generated wrapper netlist, reads both models in one session, applies ``func.sdc`` with the
driving cell taken off the clock ports only, and compares the slack of each port at each corner.
The models count from the clock pins and the port budgets from the mean register clock arrival,
so the read-back slack is corrected by that arrival (4.189 ns for ``clk`` at ss, 1.547 ns at ff).

Models
------

.. list-table:: Figures in the models (ns), clock-to-output at the port's own capacitance plus the load of ``func.sdc``
   :header-rows: 1

   * - item
     - ss
     - ff
   * - ``clk`` clock tree path, min to max
     - 3.643 to 4.411
     - 1.398 to 1.648
   * - ``in_*`` setup
     - -3.684 to 2.238
     - -1.385 to 0.585
   * - ``in_*`` hold
     - 2.215 to 3.783
     - 0.871 to 1.406
   * - ``out_*`` clock-to-output
     - 5.193 to 7.487
     - 1.920 to 2.676
   * - ``ring_*`` setup
     - -1.026 to 3.913
     - -0.372 to 1.199
   * - ``ring_*`` hold
     - -0.062 to 0.535
     - 0.052 to 0.289

``scan_en`` and ``test_mode`` have no arcs, because ``func.sdc`` holds them by case analysis.
``VDD`` and ``VSS`` appear as plain input pins without arcs, since ``write_timing_model`` writes no
``pg_pin``. The clock tree path arcs are not added to the clock arrival by OpenSTA at the wrapper,
where the propagated clock reaches the block pin at 0 ns.

Driving cells
-------------

The first models were written with the driving cell taken off the clock ports only. The clock's
``buf_2`` alone would have put 0.10 ns into every arc at ss (mean arrival 4.292 ns with it, 4.189 ns
without) and 0.04 ns at ff. The data inputs kept theirs, so their delay into the port's own wire
(0.44 ns at ``in_data[31]``, 75 fF) was counted inside the model and again by the driver at the
top. That hides hold at the inputs, so the models are now written without any driving cell.

.. list-table:: Most optimistic difference of the models (ns, derated)
   :header-rows: 1

   * - ports and check
     - data drivers kept
     - no driving cell
   * - ``in_*`` hold, ss
     - 0.732
     - 0.483
   * - ``in_*`` hold, ff
     - 0.265
     - 0.178
   * - ``ring_*`` hold, ss
     - 0.683
     - 0.261
   * - ``in_*`` setup, ss
     - 0.639
     - 0.719
   * - ``ring_*`` setup, ss
     - 0.324
     - 0.690

Setup at ss became more optimistic, because a model without a driver sees no input slew. Without
derates the largest such differences are at the inputs with the most wire (``in_data`` bits of 75 to
81 fF and ``ring_in`` at 107 fF, 0.17 to 0.21 ns).

Read-back
---------

The difference is the read-back slack less the block's own, so a positive figure means that the
model shows more slack than the block has. Each cell gives the least and the most over the group.

.. list-table:: Differences in ``read_back.rpt`` (ns)
   :header-rows: 1

   * - ports and check
     - ss, derated
     - ss, nominal
     - ff, derated
     - ff, nominal
   * - ``in_*`` setup
     - -0.318 to 0.719
     - -0.104 to 0.200
     - -0.129 to 0.260
     - -0.049 to 0.034
   * - ``in_*`` hold
     - -0.102 to 0.483
     - -0.140 to 0.113
     - -0.039 to 0.178
     - -0.041 to 0.040
   * - ``out_*`` setup
     - -0.434 to -0.236
     - -0.213 to -0.025
     - -0.180 to -0.088
     - -0.098 to -0.010
   * - ``out_*`` hold
     - -0.196 to -0.018
     - 0.015 to 0.203
     - -0.072 to -0.006
     - 0.005 to 0.075
   * - ``ring_*`` setup
     - -0.126 to 0.690
     - -0.011 to 0.210
     - -0.049 to 0.215
     - -0.005 to 0.032
   * - ``ring_*`` hold
     - -0.110 to 0.261
     - -0.149 to 0.006
     - -0.040 to 0.104
     - -0.032 to 0.003
   * - ``rst_n``, ``ring_rst_n`` setup
     - 0.428 to 0.536
     - 0.383 to 0.449
     - 0.032 to 0.162
     - 0.020 to 0.131

The read-back fails when a port is timed on one side only, or when an ``in_*``, ``out_*`` or
``ring_*`` check differs by more than 0.25 ns without derates. That bound covers the input slew
and the single clock-to-output table of a scalar model, and it sits just above the 0.213 ns that
this database showed. The run ended with::

   port checks more than 0.25 ns apart without derates: 0

Differences that matter
-----------------------

The models carry no on-chip variation. ``write_timing_model`` sets the derates aside, and a scalar
setup or hold value is not derated at the top. With derates the models show up to 0.719 ns more
setup slack at ss and 0.178 ns more hold slack at ff at the inputs (both ``in_valid``) than the
block's own timing, while the two agree within 0.2 ns without derates. At ff the flat hold slack of
``in_data[31]`` is 0.096 ns. The top must therefore meet the port budgets of the specification at
the pins and must not count the extra slack of the models.

The outputs read up to 0.434 ns worse through the models at ss. The block's own timing counts the
external capture from the late-derated arrival of its reference register (4.40 ns for a mean of
4.19 ns), which the wrapper does not have. That difference is pessimistic. Without derates the models'
clock-to-output is up to 0.213 ns longer than the flat timing at ss, so hold at the outputs reads
up to 0.203 ns optimistic there and 0.075 ns at ff. The largest figures are at ``out_data[5]``,
``[6]`` and ``[9]``, which are driven by a ``clkdlybuf4s15_1`` delay cell with a steep delay
against load. The models add the outside load to that cell's table, and why that gives more delay
than the flat timing with the extracted port wire was not established.

``func.sdc`` bounds ``rst_n`` and ``ring_rst_n`` by ``set_max_delay -ignore_clock_latency`` to
their synchronizers, while the models give them a setup arc at the clock pin (-3.674 ns for
``rst_n`` at ss). A top that bounds these pins the same way on the model reads them one insertion
delay too optimistic (``rst_n`` at ss: 12.821 ns through the model, 8.204 ns flat), so that bound
must be taken from the block's own timing.

Release build
-------------

``make handoff THREADS=2`` ran on the final database of the fifth whole sign-off run (commit
e27300d, record *Fifth whole sign-off run*), the database of release 1.1, beside its sign-off, and
built every view in 6 minutes. The scan chain description lists nine chains, eight of 683 flops on
``clk`` and one of 143 on ``ring_clk``, none with an inverting link. The rule check's report ends
in PASS (``offenders: reserved 0 trunk 0 padding 0``).

The read-back found no port check more than 0.25 ns apart without derates:

.. list-table::
   :header-rows: 1

   * - ports
     - model minus flat, no derates
     - with the derates of ``func.sdc``
   * - ``in_*`` (34)
     - -0.147 to +0.223 ns
     - -0.225 to +0.592 ns
   * - ``out_*`` (33)
     - -0.092 to +0.063 ns
     - -0.256 to -0.031 ns
   * - ring ports (5)
     - -0.132 to +0.132 ns
     - -0.154 to +0.614 ns
   * - resets (2, setup only)
     - +0.127 to +0.448 ns
     - +0.142 to +0.531 ns

The release 1.0 build, on the final database of the third whole sign-off run, gave the same ranges
to within 0.004 ns, and its rule check's report ended in FAIL on eight clock trunk shapes
(``offenders: reserved 0 trunk 8 padding 0``).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - fast model written in a session with both corners loaded (``out_valid`` clock-to-output
       7.253 ns at 0.5 fF where the single-corner model has 2.498 ns)
     - fails, 70 checks apart, ``out_*`` hold at ff 3.268 to 4.534 ns optimistic
   * - ``ports_ff.rpt`` missing
     - fails, the file cannot be opened
   * - one line of ``ports_ff.rpt`` altered
     - fails on the unread line
   * - one pin renamed in the LEF
     - fails, the models and the LEF differ in their signal pins

Not checked
-----------

``signoff`` has no check of these views, and none was run on them. The models were not used in a
processor top, and no typical view or ``shift`` mode view was written. The block's figures come
from the flow's extraction, not from sign-off's own. Figures on the SRAM paths rest on the
macros' typical-only views and are estimates.
