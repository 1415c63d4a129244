LMS error filter with software-set zeros
========================================

The tenth difference took the LMS error from one fixed band, the upper band,
which is free of wanted signal only when the wanted signal lies below about
f = 1/8. For tones at 0.16 and 0.23 (clean) and at 0.21 and 0.33 (with
0.05 s^2 + 0.05 s^3) the filter passes the wanted signal, the error's sign
follows it, and the odd-order coefficient walks away. The error filter is
now a cascade of five sections with zeros that software sets (``EFILT``),
so the error can come from wherever the wanted signal leaves the band free
(*Boylebrook-NLC design plan*, section LMS error; *Boylebrook-NLC
interface*, sections LMS adaptation and Registers). The tile is unchanged.
Times are of 2026-12-28, on 15 cores.

The fault, with the old filter
------------------------------

``python3 runs/lms_error_analysis.py reset`` runs the two new interface
cases with every a_k at 2, which is the old filter:

.. code-block:: text

   band clean, reset filter               10: -0.0009 +0.0754  30: +0.0080 +0.1478  60: -0.0003 +0.1729
                                          worst 0.1729 (x3, epoch 60) of 0.0100 MISS
   band distorted, reset filter           10: +0.0110 +0.0782  30: +0.0281 +0.2362  60: +0.0524 +0.4741
                                          worst 0.4241 (x3, epoch 60) of 0.0125 MISS

The same clean tones at 0.3 with ``CTRL.STEP`` = 5 (``long``) give x^3 at
0.1445 after 1,000 epochs under the old filter and 0.0001 with the zeros on
the tones.

The filter
----------

Section k forms (A_k u[i] - 4 u[i-1] - 4 u[i+1]) / 16 with A_k = 4 a_k, on
the output scaled by 2^5, so its gain is (a_k - 2 cos 2 pi f)/4, at most one.
a_k runs from -2 to 2 in steps of 1/4. Eight section units work on half of
the 16 inner window positions at a time, one section in two edges (17 to
26), on two banks of eight registers that swap at every section edge. The
last section rounds down and adds a dither of 0 or 1, which has a mean of
zero against the exact quotient.

Three drafts came before this one. A grid of a_k in steps of 1/2 or with
only 0, 1/4, 1/2, 1, 2 left tones at 0.31 and 0.35 to 0.41 uncovered (review
R31), and a dither of -2 to 1 after rounding had a mean of -1/2, which
pulled x^2 down (R34). ``python3 runs/lms_error_analysis.py dither`` gives
the worst distance from the tolerance's centre over six phase pairs:

.. list-table::
   :header-rows: 1

   * - Dither
     - distorted low (0.0125)
     - band clean (0.01)
     - band distorted (0.0125)
   * - 0 or 1 after rounding down (the design)
     - 0.0067 to 0.0119
     - 0.0057 to 0.0074
     - 0.0052 to 0.0063
   * - -2 to 1 after rounding (draft)
     - 0.0073 to 0.0135
     - 0.0067 to 0.0080
     - 0.0093 to 0.0105
   * - -3 to 4 after rounding down
     - 0.0078 to 0.0121
     - 0.0027 to 0.0037
     - 0.0186 to 0.0232

Analysis
--------

``interface`` runs the four interface cases over the interface's phases and
five seeded pairs, reading the coefficients after every epoch. Every case
passes at every pair (worst 0.0006 of 0.01, 0.0119 of 0.0125, 0.0074 of 0.01
and 0.0063 of 0.0125). ``coverage`` enumerates the 153 settings that keep
H(f) >= 0:

.. code-block:: text

   single tones: worst best leakage 4.30e-05 (at f = 0.322)
   band 0.03 wide: worst best leakage 3.91e-04
   band 0.10 wide: worst best leakage 1.49e-02
   tone pairs on a 0.01 grid, 0.02 or more apart: 487 of 1055 within 3.7e-4

``inverted`` shows the rule on the sign of H: a_k = 1/2, 1/2, -1, -1, -2 has
H from -0.079 to 0 and x^2 runs to -0.945 by epoch 60. Two weaknesses are
left, and the interface states both. x^2 in the first interface case is not
observed (its products lie where H is below 5e-7) and walks by about 5e-6 an
epoch (``clean``: +0.0024 after 400 epochs). In the skewed case of tones at
0.06 and 0.11 with the reset filter (``skewed``), x^2 runs away at one phase
pair of six (0.55 after 400 epochs) with the dither as without it; the
earlier dither of -512 to 511 on the old scale held it, but at the new scale
any dither large enough slows x^3 in the fourth interface case. At every
pair x^2 is weakly observed there and sits at 0.016 to 0.055.

Bench and review
----------------

The cycle model follows the RTL bit for bit: ``signoff run
signoff/nlc_top.toml --only lock,design,bench,coverage,mutants`` passed
(bench 16 of 16 items; coverage 99.7% of lines and 99.6% of branches;
mutants 30 of 30, 19 of 20 control, the survivor in a tile's clock gate as
before). The ``adapt`` run holds the four cases, 227,042 cycles, so the
testbench's line limit went to 262,144. A review of the plan and the
interface, given nothing else, found R31 to R39 (*Boylebrook-NLC design
review*); R31 (coverage of distant tone pairs), R32 (an unobserved term
walks) and R33 (utilization) stay open.

The tile's RTL did not change, and its whole sign-off ran again on its
kept layout with the present locked limits (``signoff run
signoff/nlc_tile.toml -j 3 --record``, 2026-12-28):

.. code-block:: text

   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=13.543 period_ns=0.941 setup_slack_ns=0.016764 hold_slack_ns=0.005715 ...

The top's power and IR drop, now judged with the ring SRAM's own power, are
in ``runs/2026-12-28-top-ir-grid-trials.rst``.

Size and timing
---------------

The top's synthesis gives the error unit 894 um2 (421 um2 before) and the
top's own logic 3,765 um2 (3,271 um2), so the top starts at 68.9% of its
placeable area (``build/outline/outline.txt``), against 60.1% before and 52%
in the requirements. The first placement of the new RTL reached 77.0% and
setup of -429.0 ps, every worst path in ``u_lms_error`` from the stage
registers through the section decode and its buffer tree into the units.
With the controls decoded one edge ahead into registers, the second
placement reached 76.9% and -304.5 ps:

.. code-block:: text

   u_lms_error/high_bank[98]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  888.73 1193.18 -304.45 (VIOLATED)
   first_shift[0] to the mux at 462.5 ps, through nine buffers (one of 48 loads), then 730.7 ps of adder

The third run added three carry-save stages ahead of one adder in each
unit, and the clone stage gave each control register a copy for every 32
loads (73 copies of 12 registers). Its placement reached 77.0% and
-209.0 ps, now ending at the tiles' sign register:

.. code-block:: text

   u_lms_error/lms_error[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  884.81 1093.79 -208.98 (VIOLATED)
   invert_second to the first carry-save gate at 330.5 ps, the carry-save
   stages to 500.6 ps, then about 500 ps in the synthesized carry chain

So the last add is now a Kogge-Stone prefix adder written out in the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed utilization
     - Setup at placement
     - After the clock tree
   * - 1
     - error filter as first written
     - 77.0%
     - -429.0 ps
     - not run
   * - 2
     - controls decoded one edge ahead
     - 76.9%
     - -304.5 ps
     - global route 84.5%, -442.7 ps
   * - 3
     - carry-save stages, controls cloned
     - 77.0%
     - -209.0 ps
     - 81.9%, -318.3 ps
   * - 4
     - prefix adder
     - 77.1%
     - -128.1 ps
     - 82.3%, -161.9 ps

In the fourth run the worst path still runs from a control register copy
(67 ps) through the carry-save stages (to 386 ps) and an adder that ABC
rebuilt (to 1,017 ps) into a bank register's hold multiplexer. Its first
global route had 0 overflow at 28.3% of the resources, but the router
stopped during the setup repair with GRT-0229 (edge usage 65535, an
underflow of its count), so the stage now repairs setup outside the
router's incremental mode and routes the whole design again.
With that change the stage's setup repair ended at -198.9 ps
(``RSZ-0062 Unable to repair all setup violations``, worst at
``u_lms_error/lms_error[14]``), after repair_design had taken the design
from the clock tree's -161.9 ps to -308.2 ps on global-route parasitics.
The whole-design global route after it completed without the error (its
log gives no congestion table, so its overflow was not read), and the run
was stopped in the second round's repair_design, before any database was
written, so ``build/nlc_top/5_1_groute.odb`` is still that of the second
run.
The placement picture is ``runs/nlc_top_error_filter_place.png``.

The units need about 130 ps more before the layout can go on to the
detailed route, which did not run. Ways that remain: gate the banks' clock
instead of holding them through a multiplexer (the hold path is about
100 ps), keep ABC from rebuilding the prefix adder, and narrow the window.
The top's whole sign-off and ``make signoff`` from a clean checkout have not
run on this RTL.
