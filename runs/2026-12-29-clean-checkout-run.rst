Clean checkout of 8054618: the tile signed off again, the top's global route stalls in its second round
=====================================================================================================

The build folder was empty at the start of this run, so ``make signoff
BUILD=build THREADS=8`` started at 08:24 on 2026-12-29 from a clean
checkout of commit ``8054618``, on 15 cores. Side trials of the top's global
route ran from copies of its clock-tree database in folders outside the
build (``/var/cache/nlc-side``), at eight threads as well.

Tile
----

.. code-block:: text

   tile-final     exit 0 after 1270 s
   tile-views     exit 0 after 50 s
   signoff-tile   exit 0 after 721 s
   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.016764 hold_slack_ns=0.005715 power_mw=13.543 synth_cells=25260

The figures are those of the earlier runs; ``runs/signoff.csv`` did not
change.

Top, synthesis to clock tree
----------------------------

The placement and the clock tree gave the eighth placement's figures of
``runs/2026-12-29-error-unit-placement.rst`` again, line for line:

.. code-block:: text

   3_place   cells 32847, cell area 4252.3 um2, utilization 76.1%; setup WNS -6.5 ps, TNS -6.5 ps; hold WNS 18.8 ps
   4_cts     cells 34680, utilization 80.7%; func setup slow worst -17.7 ps, TNS -37.7 ps; hold fast worst 4.8 ps; clock pin slew 46.4 ps

Top, global route
-----------------

From 08:57. The figures differ from the unfinished run of the earlier
record (there: 27.15%, 679,536 um, -103.4 ps before repair, -47.8 ps and 17
endpoints after it), from the same clock-tree figures; the cause was not
found.

.. code-block:: text

   first global route        0 overflow, 27.09% of the resources, 675,716 um
   before repair (GR RC)     setup -142.4 ps, TNS -8,760.6 ps; hold -89.5 ps
   repair_design             821 slew violations, 712 resized, 252 buffers
   setup repair              -141.6 ps to -33.1 ps, 124 endpoints to 5 (RSZ-0062),
                             worst u_lms_error/lms_error[8]; 245 of 324 resizes are Vt swaps
   second round              300 slew violations, 118 resized, 71 buffers;
                             hold -30.6 ps to +7.0 ps (RSZ-0064: the 12 ps margin not met everywhere)
   legalization              17,753.7 um in all, at most 56.1 um; HPWL 470,122 to 489,599 um (+4%)
   global_route -end_incremental   started 09:25, had not ended at 14:15

The incremental route after the second round ran on one core for more than
four and a half hours. Two trials from copies of ``4_cts.odb`` looked at it:

- The second round outside the router's incremental mode, with a whole
  global route at its end, as the setup round already does: the stage ended
  after 6,547 s, but at 35,760 cells, 83.5%, setup -376.9 ps (TNS
  -16,253.9 ps) and hold -44.7 ps at FF. Its summary line "global route
  overflow 0" is the first route's figure, since the stage writes only that
  one.
- The same, with the database written before the last route and the route
  given five extra iterations and a report: it ended after 2 min 50 s with
  486 overflow (324 on M7, 84 on M5), 30.37% of the resources and
  776,524 um of wire, 15% more than the first route.

So the design after the second round no longer routes without overflow,
and the stock incremental route goes on trying. The wire grows by about
100,000 um between the first route and the last, with about 2,700 cells
more and 17,754 um of legalization moves. The trial's congestion report has
371 overflowing edges; by 20 um squares, 447 of the 486 lie in x 60 to 100
um, y 60 to 100 um, the spine between tiles 0 and 4 and the west end of the
spine's middle, and the nets named there are mostly ``u_lms``'s and
``u_lms_error``'s, the ``feed_data`` buses and the ``coef_data`` load
inverters. Which nets grew between the first route and the last was not
read.

What follows
------------

- Read which cells the second round moved into that part of the spine, and
  make the round keep the routes of the first (smaller legalization moves,
  or no region joins after it), or give the LMS units more room there.
- The stage's summary should give the overflow of its last route, not only
  of its first.
- The top's detailed route, ECO, skew, slew, trim and final stages and the
  whole sign-off of the top did not run on the present RTL.
