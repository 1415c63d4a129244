Top detailed route, pin clearance and region clocks
===================================================

Detailed route of the scratch build
-----------------------------------

The scratch build ``top-v5`` (flow of commit ``b03fc79``, views of the tile
of ``74a7de1``, global route as in ``top-spine-congestion``) was routed
again with bounded passes and a report every four passes. Violations after
each pass, on 8 threads with a second route of the same size beside it:

.. code-block:: text

   16390 4588 4541 1106 428 243 185 100 72 72 72 17 8 4 1 1 1

The 72 of passes 8 to 10 were in the spine at x = 110 to 120 um and 170 to
180 um. Passes 11 to 13 cleared them, so the spine's congestion costs time
but does not stop the router. The one violation left after 16 passes was:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:adc_data[36] net:VSS
     bbox = (0.0000, 82.0800) - (0.1070, 82.1260) on Layer M6

The pin placer kept pins off each strap by the minimum M6 spacing (32 nm),
but the 0.288 um M6 straps need 72 nm by the layer's spacing table, and no
route can move a pin. The pin stage now takes each strap's clearance from
the table for its width (``e7fefa8``); ``adc_data[36]`` moves one track
south and the other 638 pins keep their places.

The rip-up round then took the wires off ``adc_data[36]`` and routed again.
Its first pass took 15 min and ended with 2 violations, and a pass of the
top takes 5 to 20 min, so the run was stopped there and the round is now
4 passes long (``785d0b1``). No routed database of ``top-v5`` exists, so it
has no sign-off run.

The clock tree on the new tile
------------------------------

With the views of the tile of ``tile-hold-buffer-cells``, the top's
clock-tree stage stopped in the project build:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1092 hold buffers.
   Regions take 372 buffers and inverters that drive only their members.
   [ERROR DPL-0017] cannot place instance u_pass_a.stage_data\[66\]$_DFF_P_.

Pass-through stage A's inputs had taken a third HB4xp67 each and its fenced
region was full. The cause is the clock of stage A: the builder drove its
113 registers from a leaf outside the region, at the end of a long wire,
43 ps after the mean register arrival at FF (``top-v5``, FF):

.. code-block:: text

   121.6  347.9 ^ clkbuf_leaf_203_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
     0.5  348.5 ^ u_pass_a.stage_data[107]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

   mean arrival fast 278.8 ps, pass_a registers 321.1 to 323.3 ps

Each region now gets four BUFx12 among its registers, west to east, that
move up the tree together while the registers come more than 15 ps after
the mean, and the inputs keep 5 ps of the 10 ps hold margin as in the tile
(``d4c4257``). A single buffer for the 113 registers gave 82 ps of clock
slew at SS and was split into four.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - top-v5 (old tile)
     - new tile, before (project build)
     - new tile, now (scratch build, same placement)
   * - hold buffers
     - 949
     - 1,094 (stopped)
     - 827
   * - buffers joined to the regions
     - 261
     - 372
     - 129
   * - setup SS, hold FF (ps)
     - -98.5, +9.1
     - 
     - -60.1, +1.6
   * - worst clock pin slew (ps)
     - 41.1
     - 
     - 40.7

Global route of the project build on the new tile, 0 overflow:

.. code-block:: text

   cells 25098, cell area 3388.6 um2, utilization 60.7%
   func  setup slow worst     -5.4 ps  tns      -8.5 ps
   func  hold  fast worst     -2.6 ps  tns      -8.9 ps
   clock pins 4198, worst slew 45.6 ps

Setup at global route is -5.4 ps against -73.1 ps in ``top-v5``. The hold
misses at FF are on paths from tile outputs to top registers
(``u_tile1/lms_snapshot[11]`` to ``u_lms.snapshot[0][35]``, -2.3 ps) and
from ``u_lms.half_sum`` to ``u_lms.term_sum``, left after the global-route
stage's hold repair with its 5 ps margin. That global route ran on the
placement before the pin change. With the pin change, the placed WNS of the
project build is -75.9 ps (TNS -190.3 ps) on ``scan_out[29]``, against
-97.0 ps before.

Open: the top's detailed route, final stage and whole sign-off run on the
new tile, and the hold misses above.

Placement wire model (tried, not kept)
--------------------------------------

The placed miss on ``scan_out[29]`` (-75.9 ps) rests on the platform's
average signal wire, 32.3 ohm/um, while the top's global route puts 52% of
its wire on M6 and M7. Weighted by the global route's demand per layer, the
top's wire averages 21.4 ohm/um and 0.170 fF/um. A scratch build
(``top-rc``) placed the project build's pinned floorplan with those values:

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - Platform wire (project build)
     - Top's own average (top-rc)
   * - placed setup SS
     - -75.9
     - +3.4
   * - clock tree setup SS, shift hold SS
     - -60.1, +15.1
     - -22.5, -73.1
   * - global route setup SS
     - -5.4
     - -35.0
   * - global route shift hold SS, FF
     - +13.2, -2.6
     - -91.0, -72.9

The lighter wire let placement repair leave long nets with fewer buffers,
and the global route then read them worse: the estimate hid the miss rather
than removing it. The shift-mode hold repair after the clock tree also
stopped with ``[WARNING RSZ-0064] Unable to repair all hold checks within
margin.`` on 36 endpoints, not looked into further. The change was not
committed.
