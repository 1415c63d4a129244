Tile scan enable ECO
====================

Sign-off found 21 SE pins of the routed tile over the 0.32 ns slew limit at
FF (``tile-route-hold-margin``). Placement had built the scan enable tree as
a chain of BUFx24, each driving 44 to 86 SE pins, and the global-route
stage repairs design rules with scan_en held at 0, which repair_design
leaves alone. Instead of routing the tile again, we wrote an ECO on the
routed database (``flow/nlc_tile/eco.tcl``, ``make tile-eco``). It splits
every net of the tree with more than 16 loads into placement clusters, puts
a BUFx4f at each cluster's centre, locks every other cell while the new
buffers are legalized, removes the wires of the split nets and routes
again.

The run on a scratch copy of the routed tile (commit ``5855be2``, 8
threads) split 34 nets into 157 clusters. Its detailed route counted these
violations, pass by pass:

.. code-block:: text

   2405 815 722 246 219 187 104 100 99 99 42 34 9 9 4 4 2 2 2 2
   (nets of the report cleared, second round)
   2 11 4 4 4 4 4 4 4 4 4 4 4 4

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:net5559
       bbox = (54.7880, 1.0920) - (54.8920, 1.1040) on Layer M4
   violation type: Short
       srcs: net:_0582_ net:VSS
       bbox = (54.7880, 1.6310) - (54.8920, 1.6330) on Layer M4

Both spots sit on the VSS via stack of an M5 strap, on the rails at 1.08
and 1.62 um, in the crowded band beside the south pins. No ECO buffer
stands below 4 um; ``net5559`` (a port buffer to a hold buffer) and
``_0582_`` (two pin registers) were ripped up while the router cleared the
overlaps of the new buffers, and it found no legal way back past the via
stack. A first trial without a pass limit held 2 violations from its 16th
pass to its 32nd. The run took 2 h 37 min in all.

The stage is therefore kept out of the chain to the final stage, which
reads the routed tile with the old tree, and the slew miss stays in
``signoff/pending``. Not tried yet: keeping the wires of every net outside
the clusters fixed, or placing the cluster buffers only where the router
has free M1 and M2 access.
