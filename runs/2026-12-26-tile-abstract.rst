Tile abstract: one abstract, written by the tile's flow
========================================================

The top's sign-off of the last clean-checkout run
(``runs/2026-12-25-release-to-gds.rst``) failed ``macros:lef/nlc_tile``:
the top's stages read a routing copy of the tile's LEF, written by the
top's own load script, whose M5 obstruction kept only a 1 um band along the
pin edge, so the database's ``nlc_tile`` differed from the delivered
abstract.

The band exists because the top's global router halves the capacity of M6
wherever a macro's own obstruction covers M5 (the default M6 to M7 via is
wider than 0.8 of the M6 pitch along the track), and over the tiles M6 is
the top's only east-west layer. The top closes M5 over the rest of each
tile by a routing obstruction of its own.

Fix
---

``flow/nlc_tile/views.tcl`` now writes the band into the delivered
abstract, right after ``write_abstract_lef``, and the top reads that file
as it is. ``flow/nlc_top/load.tcl`` takes the band's height and the tile's
obstructed extent (its M4 obstruction) from the abstract and closes M5 above
the band as before, so the top's routing resources are unchanged. The
abstract states the band only; a top that places it must close M5 over the
tile, which *Boylebrook-NLC integration notes* says.

.. list-table::
   :header-rows: 1

   * - Abstract
     - M5 obstruction
   * - delivered before
     - 0.085 0 69.553 79.403
   * - routing copy before, delivered now
     - 0.085 0 69.553 1.000

The floorplan stage read the new abstract and placed the M5 obstructions
over 8 tiles (``M5 obstructions over 8 tiles``).

Result
------

The tile's sign-off on the new views passed (``SIGNOFF PASS nlc_tile: 27
passed``, and 28 with ``--release``). The top's ``macros:lef/nlc_tile`` has
not been judged again, since the closure run's top reached no sign-off
(``runs/2026-12-26-top-closure-run.rst``).

Release run
-----------

The release run's top was built on the delivered abstract, and its
sign-off passed ``macros`` but for the pending row, which nothing failed
under and which was then removed (``runs/2026-12-26-top-release-run.rst``).
