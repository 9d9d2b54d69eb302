Trial synthesis at two and three taps
=====================================

The requirements accept two to six radial taps after trial synthesis, and the fetch schedule
limits the RTL to two to four (*Rebinner specification*, section Tap count). The build uses four.
The RTL was synthesized at each tap count it accepts, with the adopted carry-save mapping and every
other setting of the build, to see which comes nearest the estimate of about 38,000 cells and what
each costs. The build stays at four taps.

The tap count is the define ``REBINNER_TAPS`` of ``design.json``, which the RTL, the testbench and
the flow's synthesis read. The flow takes ``TAPS`` from it unless the command line gives another
value, so each trial ran in a build folder of its own::

   make synth FLOW_DIR=build/trial/taps2 TAPS=2 THREADS=4
   make synth FLOW_DIR=build/trial/taps3 TAPS=3 THREADS=4
   make synth FLOW_DIR=build/trial/taps4 TAPS=4 THREADS=4
   python3 scripts/synth_by_unit.py build/trial/taps2/reports/synth_stat.txt

``scripts/synth_by_unit.py`` adds up the hierarchical statistics of each synthesis by unit, with
each lane's multipliers and clock gate in the lane and the SRAM and reset wrappers with the top
level. The macros count as cells, and their area is left out. Yosys's check found no problem at any
tap count (``Found and reported 0 problems``). The netlist at four taps is the same file, byte for
byte, as that of the seventh whole sign-off run.

.. list-table:: Cells by unit, area in um2 in parentheses
   :header-rows: 1

   * - unit
     - ``TAPS = 2``
     - ``TAPS = 3``
     - ``TAPS = 4``
   * - ``rebin_lane`` x 2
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
   * - top level and wrappers
     - 110 (1,036)
     - 110 (1,036)
     - 110 (1,036)
   * - total
     - 38,566 (339,873)
     - 44,984 (396,402)
     - 51,027 (453,058)
   * - against the estimate of 38,000
     - +1.5%
     - +18.4%
     - +34.3%
   * - latency ``L``
     - 15
     - 16
     - 17

Each tap adds 3,000 to 3,200 cells to a lane, two 16 by 16 tap products of 858 cells and a word of
the radial sums, or 6,000 to 6,400 cells to the block. The other units barely move. ``L`` is
``13 + TAPS``, and the testbench measured it in every tile of its runs at each tap count, with
``make bench-taps`` at two and three taps and the ``signoff`` bench at four.

Two taps come nearest the estimate. The radial step is a cubic interpolation, which needs four
taps, so the build keeps four and the planned size stays at 51,027 cells. Only synthesis was run at
two and three taps: no placement, timing or power figure exists for them.
