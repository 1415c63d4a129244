Top placement: tile scan nets along the spine
=============================================

The top's placed timing had missed its bound of about -47 ps since the
first full-size runs, always on the scan paths of the east tiles. On the
signed-off tile (project build, flow of ``519215b``) the placement stage
gave -75.9 ps on ``scan_out[29]``, and global route -35.8 ps on
``scan_in[28]`` into ``u_tile7``.

Cause
-----

The tile chains' ports sit at the west end of the south edge, and each
chain end runs about 300 um to an east tile's pin on the spine. The
shortest tree of such a net runs under the tiles, and timing-driven global
placement leaves the port's own buffer and the repair buffers along it
there, where there are no rows. A probe of the detailed-placement stage
printed the buffers of ``scan_out[29]`` before and after legalization:

.. code-block:: text

   place6287  BUFx12f   251.76    1.40   ->  250.78   81.27
   wire6649   BUFx16f   191.13    1.41   ->  191.11   80.46
   output1257 BUFx12f    38.33    0.95   ->   32.89    1.08

   before legalization   -24.9 ps   wire6649 -> output1257 107.1 ps
   after legalization    -82.7 ps   wire6649 -> output1257 199.3 ps

The repair after legalization inserted no buffer, so the stage ended at
-75.9 ps.

Fix
---

The detailed-placement stage (``6dc32f9``, ``ff1cef3``) now puts each port
buffer of the 64 tile scan nets back at its port, takes the 137 buffers
between port buffer and tile pin off, and inserts one buffer at the
spine's west end. The first version stopped there, and the spine buffer
then drove up to 300 um of wire to an east tile alone: the tile views give
their pins no transition limit, so repair saw nothing to mend
(599.5 ps of slew at ``u_tile3/scan_in[0]`` placed, -94.7 ps after the
clock tree). The second adds BUFx12f repeaters along the spine, evenly
spaced and at most 80 um apart, 96 of them on the 64 nets.

A third trial set ``repair_design -max_wire_length`` for every net instead.
At 60 um it inserted 4,321 buffers and read -112.1 ps placed (67.5%
utilization). At 150 um it read -30.3 ps placed, but the top reached 62.6%
after the clock tree, over the plan's ceiling of 62.4% for the final
database. Neither was kept.

Results
-------

All on the signed-off tile's views, SS, 941 ps. Placement with ideal
clocks, the later stages with the clock tree built.

.. list-table::
   :header-rows: 1

   * - Build
     - Placed WNS / TNS (ps)
     - After clock tree (ps)
     - Global route WNS / TNS (ps)
     - Hold at FF (ps)
     - Utilization at global route
   * - project, ``519215b``
     - -75.9 / -190.3
     - 
     - -35.8 / -403.1
     - +5.2
     - 60.7%
   * - scratch ``top-mwl``, max wire 60 um (not kept)
     - -112.1 / -1,074.6
     - 
     - 
     - 
     - 67.5% placed
   * - scratch ``top-mwl``, max wire 150 um (not kept)
     - -30.3 / -71.8
     - -46.4
     - 
     - 
     - 62.6% after the tree
   * - project, ``6dc32f9`` (spine buffer)
     - -26.3 / -156.4
     - -94.7
     - -41.1 / -63.9
     - +5.4
     - 60.9%
   * - scratch ``top-mwl``, ``ff1cef3`` (spine buffer and repeaters)
     - -23.5 / -50.4
     - -40.5
     - -10.9 / -30.8
     - +4.4
     - 61.0%

Global route had 0 overflow in every run that reached it. The scratch runs
used 6 threads and the project build 8; the placed figures of ``6dc32f9``
were the same on both. The worst paths at global route of ``ff1cef3`` are
still the east tiles' scan inputs. Detailed route, the ECO stage and the
sign-off run on this flow are in the clean-checkout run of
``make signoff``, not in this record.

.. image:: nlc_top_place.png

The placed top of ``ff1cef3`` (scratch ``top-mwl``): tiles and SRAMs grey,
flip-flops red, other cells blue.
