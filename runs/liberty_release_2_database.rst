Liberty views with derates on release 2.0's database
====================================================

The Liberty method of release 3.0 (commit 87f2057: the block's derates folded in through a scaled
SDF, the driving cells and loads taken off the model's constraints, one corner a session) was run in
a development build on the final database of the eighth whole sign-off run (release 2.0, commit
e33b163), followed by the read-back of commit 87f2057. The integration notes compare these models
with the release 2.0 views on one layout.

From ``read_back.rpt``, differences of the models' slack from the block's derated slack (ns, a
positive figure means that the model shows more slack):

.. list-table::
   :header-rows: 1

   * - ports and check
     - ss
     - ff
   * - ``in_*`` (34), setup
     - -0.623 to 0.103
     - -0.233 to 0.022
   * - ``in_*`` (34), hold
     - -0.039 to 0.005
     - -0.011 to 0.000
   * - ``out_*`` (33), setup
     - -0.534 to -0.487
     - -0.199 to -0.185
   * - ``out_*`` (33), hold
     - -0.116 to -0.087
     - -0.048 to -0.039
   * - ring ports (5), setup
     - -0.427 to 0.204
     - -0.166 to 0.033
   * - ring ports (5), hold
     - -0.170 to -0.011
     - -0.035 to 0.000
   * - ``rst_n``, ``ring_rst_n``, setup
     - 0.065 to 0.109
     - -0.025 to 0.009

The read-back ended with ``derated port checks more than 0.25 ns optimistic: 0``. The worst
optimism was 0.204 ns, on ``ring_capture`` setup at ss, where the release 2.0 models showed up to
0.652 ns on the ring ports and 0.511 ns on the input stream. The slow model's clock tree paths for
``clk`` are 2.547 and 2.465 ns (min, rise and fall) and 3.413 and 3.587 ns (max). These views were
not handed off, and the release 2.0 views stay as they were delivered.
