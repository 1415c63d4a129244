Top global route with the whole of M6 over the tiles
===================================================

The top's global route had ended with 17 overflow after 50 extra iterations
and 2 h 49 min (``top-cts-groute``), all of it over the tiles, where M6 is
the only east-west layer that the top may use. The router's resource table
gave M6 about half the capacity of M7, although both have a 64 nm pitch:

.. code-block:: text

   M6         Horizontal     766320        766320          0.00%
   M7         Vertical      1402458       1402458          0.00%

A route with no extra iterations showed the cause in its congestion report.
Every overflowing cell over a tile had a horizontal capacity of 4 tracks in
a 0.57 um cell, where the track grid holds 8.9. OpenROAD's global router
treats a layer as a transition layer when its default via is wider than 0.8
of the pitch along the track (the M6 enclosure of VIA67 is 54 nm against
64), and halves that layer's capacity wherever a macro obstruction covers
the layer below. The tile abstract obstructs all of M5, so M6 lost half its
tracks over every tile. Over the tiles, though, M6 only carries the buses
from the head to the tiles, with vias at their ends in the spine.

The fix, in ``flow/nlc_top/load.tcl``: the top reads a copy of the tile
abstract whose M5 obstruction keeps only the 1 um band along the pin edge,
and the floorplan closes the rest of M5 over each tile with a routing
obstruction of its own. M5 stays closed over the whole tile, so the routers
see the same blockage, and the delivered abstract is unchanged. M6
resources rose to 1,377,769 and the first route needed 8 extra iterations
(4 min 21 s of routing) to reach 0 overflow.

That route then failed setup by 336.6 ps after repair. The worst path ran
from ``scan_in[28]`` through one port buffer to ``u_tile7/scan_in[0]``
with 527 ps on the net. Its guides lay on M2 along the south die edge, in
the 0.27 um core margin below the south tiles, for 330 um. Those slivers
(and the east ends beside the last tiles) are now closed on M2 to M5.

Repair at global route moved its buffers into the spine and the head when
they fell over a tile, and the rerouted nets then broke the slew limit (35
nets up to 367 ps). The stage now repairs with a 20% slew margin and runs a
second round of design-rule and hold repair on the new routes. A second
setup repair in that round stopped the router with ``GRT-0228`` (an edge
usage of 65535), so that round has none.

.. list-table::
   :header-rows: 1

   * - Run (scratch builds, tile views of the routed tile before its ECO)
     - Overflow
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew violations
   * - 50 iterations, before (``top-cts-groute``)
     - 17
     -
     -
     -
   * - whole M6
     - 0
     - -336.6
     - +1.3
     - 36
   * - slivers closed, second design-rule round
     - 0
     - -20.4
     - -8.5
     - 35
   * - slew margin 20%, hold in the second round (commit ``36bc867``)
     - 0
     - -15.6
     - +5.5
     - 0

Placement in these builds gave -97.0 ps (TNS -423.4 ps) on scan outputs of
the east tiles, estimated with the platform's average wire resistance. The
remaining setup misses at global route are four ``scan_in`` ports to the east tiles in
the functional mode (-15.6, -9.8, -1.5 and -1.0 ps), with global-route
parasitics. The last run has 25,521 cells at 61.7% of the placeable area.
``nlc_top_groute.png`` shows it (tiles and SRAMs grey, flip-flops red, other
cells blue). Detailed routing of that database was started afterwards.
