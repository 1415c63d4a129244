Top detailed route from a clean checkout, and the ECO stage
============================================================

``make signoff`` ran from a clean clone in a build folder of its own under
``/var/cache``. The tile's stages came from the same committed flow as the
signed-off project build and gave the same clock-tree, global-route and
routing summaries. None of the runs below reached the top's final stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Start
     - Outcome
   * - ``519215b``
     - 14:23
     - Top global route as in the project build (setup -35.8 ps). Its
       detailed route was stopped at 15:26 in the second pass, and the
       checks after it then started the layout again through make while
       both sign-off runs ended in 2 s: the command refused output folders
       that held files of an earlier, stopped run (``SIGNOFF ERROR ...
       holds files that signoff did not write``). ``bc9aea5`` empties those
       folders and runs no check after a failed layout step.
   * - ``503a2a2``
     - 15:51
     - Top placed -23.5 ps (TNS -50.4 ps), global route -10.9 ps (TNS
       -30.8 ps), hold +4.4 ps at FF, 0 overflow, the same figures as the
       scratch build of ``top-scan-spine``. Detailed route below; the stage
       then stopped before its rip-up round and wrote no database.
   * - ``5ce75c2``, then ``2342eac``
     - 18:49
     - The tile routed again, since the route rounds' script changed:
       6738 978 568 22 1 1 0 violations over its 7 passes, as in the
       signed-off build, and views with the same content. The top kept
       its stages through global route. Its route (``2342eac``, 14
       threads) started at 19:28 and was ended by the stop of the session
       after 3 passes, with the same counts as on 8 threads in half the
       time (below).

Detailed route of ``503a2a2``
-----------------------------

Violations after each of the 17 router passes on 8 threads, 2 h 18 min in
all (22 min for each of the first two passes):

.. code-block:: text

   16958 4664 4281 882 376 270 161 153 151 99 52 36 32 32 9 8 4

On 14 threads (``2342eac``) the first three passes gave the same counts,
16958, 4664 and 4281, in 10 min 44 s, 10 min 45 s and 6 min 8 s, against
22 min 10 s, 22 min 38 s and 11 min 17 s on 8.

The four left were M2 shorts in the spine next to the west end of
``u_tile1``:

.. code-block:: text

   violation type: Short
     srcs: net:net6785 net:feed_data\[1221\]
     bbox = (108.5350, 82.3860) - (108.5990, 82.4040) on Layer M2

The rip-up round then stopped the stage:

.. code-block:: text

   Error: detail_route.tcl, 19 the violation report names net
   feed_data[1221], which the design does not have

The report prints a net's name as the database holds it, with its escapes,
and the round had stripped them before the lookup. The earlier rounds had
only met port nets (``adc_data[36]``), which carry none. ``5ce75c2`` looks
a name up as printed, then without escapes, and still stops on a name that
matches nothing. On the global-route database of this run it finds all 8
nets of the report, and it fails on a report with an unknown net. Because
the stage writes its database only after the round, the routing of this
run was lost.

ECO stage
---------

The top's ``5_3_eco`` stage (``665c440``, ``503a2a2``) sits between the
detailed route and the final stage. It reads the routed wires' parasitics
at SS and FF and passes the database through unchanged when setup and hold
are met in both modes. Otherwise it repairs setup, then hold with the delay
cells allowed, locks the cells that the repair left alone during
legalization, takes off the wires of every net whose cells or terminals
changed, and routes them again in 8 passes and one rip-up round.

The route of that stage was tried on the routed tile with a hold margin
raised to 25 ps so that the repair had work (2 hold buffers, 4 nets). The
router's first pass reported 255 violations on a database that had none,
and its third pass stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin terms\[1\].u_term/stage9_low\[7\]$_DFF_P_/SI does not have access point

With that net's wires taken off as well, the second attempt reported 509
and then 500 violations and stopped on another flip-flop's SI pin. So the
stage's route of changed nets does not work on these databases. The stage
now repairs only when the routed wires miss setup or hold, and it gives up
after three attempts. Whether the top needs it is not known until its
route finishes.
