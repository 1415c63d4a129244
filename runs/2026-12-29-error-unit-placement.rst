Error unit placement: mapping and fences
========================================

The top's fourth placement with the error filter of software-set zeros
(``runs/2026-12-28-lms-error-filter.rst``) ended at -128.1 ps, all in the
error unit's section units. These runs tried to find where the units' time
goes and to win it back before the clock tree. ABC's area script and
placement fences for the units did worse than the fourth placement, and
their files are kept in ``runs/2026-12-29-error-unit-placement/`` (see the
end). SLVT cells in the error unit brought the placed top to -6.5 ps, and
that is now the flow (commit ``1396433``). Times are of 2026-12-28 and
2026-12-29, on 15 cores, eight threads.

Gate delays alone
-----------------

``nlc_lms_error`` was synthesized on its own through ORFS with the top's
settings (slow corner, empty adder map, ``-noabc``, the top's cells not to
use), and timed in OpenSTA at SS with ideal clocks, no wires and 2 fF on the
outputs. Slack is against 941 ps:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Vt
     - Worst path
     - Slack (ps)
     - Cell area (um2)
     - Cells
   * - speed (the top's)
     - LVT
     - into ``high_bank[19]``, 864.6 ps
     - +58.8
     - 881.8
     - 7,329
   * - area
     - LVT
     - into ``lms_error[14]``, 658.4 ps
     - +263.9
     - 1,110.5
     - 9,952
   * - speed
     - LVT and SLVT
     - into ``high_bank[76]``
     - +187.6
     - 881.0
     - 7,274 (2,375 SLVT)
   * - area
     - LVT and SLVT
     - into ``lms_error[12]``
     - +372.3
     - 1,098.2
     - 9,811 (3,942 SLVT)

The speed script's worst path spends 265 ps in a chain of five buffers that
carries ``invert_second`` to the units, and about 300 ps in an adder that ABC
rebuilt as a near ripple of OA211, OA31 and AO21 cells. The area script's
mapping ends in buffering and gate sizing and keeps a shallower adder.

A variant of the RTL that made the section unit a module of its own, with
its own copy of the section's controls, synthesized with its hierarchy kept
to 1,493.5 um2 (153.0 um2 a unit, 269.2 um2 for the rest) and +130.0 ps
(area script) or +87.7 ps (speed script), with the worst path from
``high_half`` through unit 0 into ``lms_error[8]``. It passed the bench (16 of
16 items), but it was set aside for its size, since the spine has no room for
it.

Fifth placement: the area script's netlist
------------------------------------------

The top's synthesis took the error unit as a black box, and a separate ORFS
run with ``ABC_AREA = 1`` gave its netlist, which was appended (the black
box's parameters are dropped like the tile's). The top then started at
72.9% (``make outline``).

.. code-block:: text

   cells 36844, cell area 4613.8 um2, rows 5584.3 um2, utilization 82.6%
   setup WNS -223.7 ps, TNS -9879.5 ps
   hold WNS 18.8 ps

The worst path (``first_used`` into ``lms_error[12]``) took 365 ps to
distribute the control, against 204 ps on gate delays alone, and 732 ps in
the datapath, against 454 ps. The control was not cloned: the area script
puts decoding gates right behind the control registers, so each register has
two loads and the clone step, which traces only through buffers and
inverters, finds nothing to split. The error unit's cells grew from 1,110.5
to 1,404.7 um2 in placement, 1,367.4 um2 of it in the spine, whose rows
hold 2,340 um2 in a band 9.99 um high and 296.2 um long. Placed freely, the
units were strung along it: one unit's window bits lay from x = 150 to
251 um, another's from 197 to 325 um, and the units did not lie in order.

Sixth and seventh placements: fences for the units
--------------------------------------------------

With the same netlist, each unit got an exclusive region of the spine for
global placement only, taken off again before the clone stage. A unit's
cells are the cells of the fan-in cones of its window registers and of the
error bits that it finishes, back to flip-flops, that no other unit's cone
holds (194 cells of several cones stayed free); each region was sized for
70% of its cells' area, in unit order from x = 117 um to 268 um.

- Sixth placement: the window registers were matched by the names
  ``low_bank`` and ``high_bank`` only, but synthesis had named 160 of them
  after the unit ports that they feed (``g_unit[u].right``, ``centre``).
  Those stayed free, some went to the die's west edge (x = 1.3 um), and the
  clone stage's repair ended at -366.5 ps; the detailed placement stopped
  with DPL-0036 on 64 cells.
- Seventh placement: those names were matched too (42 registers a unit, 76
  in unit 0 with the window's first end and the boundary, 56 in unit 7). The
  units then lay compact: the worst path's cells sat within 17 um of each
  other after global placement.

.. code-block:: text

   stage                 setup WNS (ps; the clone stage from its repair's
                         report, the others from estimate_parasitics -placement)
   global placement      -348.2
   clone stage repair    -178.6 (u_lms_error/invert_second clone, its decode input)
   scan stage            -225.2
   detailed placement    -640.1, TNS -74540.1, utilization 81.2%

Legalization in the detailed placement stage moved the units' cells by up
to 61 um (``_10574_`` from x = 244.1 to 305.0 um), and the worst path's
wires then took slews of 250 ps. The placer inside a fence counts only the
fixed cells of its own group (as its source reads), so the taps inside the
fences were not counted and the fences' rows were fuller than the 70%
asked; that the displacement comes from this was not checked further.

Eighth placement: SLVT in the error unit
----------------------------------------

The error unit is synthesized on its own with the speed script and
``ASAP7_USE_VT = LVT SLVT`` (LVT first, so its flip-flops stay LVT), its
netlist is appended to the top's, and the top's stages load the SLVT views
of both corners. The top starts at 68.8% (27,560 own cells, 3,757.9 um2).
The clone stage's repair ended at -15.4 ps with one endpoint over, and the
placement gave:

.. code-block:: text

   cells 32847, cell area 4252.3 um2, rows 5584.3 um2, utilization 76.1%
   setup WNS -6.5 ps, TNS -6.5 ps
   hold WNS 18.8 ps

   u_lms_error/lms_error[9]$_SDFF_PP0_/D     -6.49 (VIOLATED)
   u_lms_error/high_bank[129]$_DFFE_PP_/D    11.29 (MET)
   u_lms_error/lms_error[10]$_SDFF_PP0_/D    11.40 (MET)

``scripts/check_vt_share.tcl`` on the placed database: "nlc_top SLVT share
6.9% (2100 SLVT, 28553 LVT, 0 RVT of 30653 standard cells), limit 28%
PASS". A second run from synthesis, after the flow's comments were set,
gave the same placement figures. Its clock tree:

.. code-block:: text

   cells 34680, cell area 4504.1 um2, utilization 80.7%
   func  setup slow worst    -17.7 ps  tns     -37.7 ps
   func  hold  fast worst      4.8 ps  tns       0.0 ps
   clock pins 4759, worst slew 46.4 ps

Global route of the eighth placement (not finished in this record):

.. code-block:: text

   first global route         0 overflow, 27.15% of the resources, 679,536 um
   before repair (GR RC)      setup -103.4 ps, hold -52.1 ps, TNS -7,331.7 ps
   setup repair               -111.9 ps to -47.8 ps, 131 endpoints to 17
                              (RSZ-0062), worst u_lms_error/lms_error[8]
   hold repair                ended with RSZ-0064 (margin not met everywhere)

The stage was still in its second round when this record was written, and
no database of it had been written yet.

What follows
------------

- The rest of the global route stage, then detailed routing, the ECO, skew, slew and trim stages and the
  whole sign-off of the top on this placement.
- Fences that count the taps and leave room for the repair, or the units
  placed by script in bit slices, remain untried, and need not be tried
  while the SLVT mapping holds.

Files of the trials
-------------------

``runs/2026-12-29-error-unit-placement/`` holds ``error_fences.tcl`` (the
fences of the seventh placement) and ``flow.patch`` (the changes to
``flow/nlc_top/config.mk``, ``flow.mk``, ``synth_canonicalize.tcl`` and
``place.tcl`` for the fifth to seventh placements). Those changes but the
one to ``place.tcl`` are in the flow since commit ``1396433``. The error
unit's own synthesis of the fifth to seventh placements was
``flow/nlc_top/error_config.mk`` of that commit with ``ASAP7_USE_VT = LVT``
and ``ABC_AREA = 1``. To run the seventh placement again at commit
``1396433``: copy ``error_fences.tcl`` to ``flow/nlc_top/``, apply the
patch's ``place.tcl`` part (``git apply --include=flow/nlc_top/place.tcl``),
set those two lines in ``error_config.mk``, and run ``make top-place``. The
files are outside the build and CI.
