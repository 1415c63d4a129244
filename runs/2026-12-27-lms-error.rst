LMS error from the output's upper band, and two reset repairs
==============================================================

On a clean two-tone input with adaptation on, the odd-order coefficients grew
by the same step every epoch and never settled, so the corrector added cubic
distortion to a clean signal. Every output word matched the model, so the
fault was the algorithm: each basis was correlated with sign(y), and y is
mostly the wanted signal. For an odd-order basis sign(y) b is about |x|^3 in
nearly every sample, and for an even-order basis and a symmetric signal the
product averages to zero.

The error is now the sign of the output's tenth difference plus dither,
formed in the top for one word in 16 (*Boylebrook-NLC design plan*, section
LMS error, and *Boylebrook-NLC interface*, section LMS adaptation). Two
faults at the ports were repaired with it: a KCMD write that had written the
store was answered SLVERR when a core reset followed one edge later, and B
and R responses stayed valid at the ``axi_clk`` edge after ``axi_rst_n`` was
sampled low.

Analysis
--------

``runs/lms_error_analysis.py`` runs the update word by word with the
design's integer products, corrections and error, one coefficient update an
epoch, and dither from a random generator in place of the LFSR. It is not the
cycle model. Coefficients after the given epochs (``python3
runs/lms_error_analysis.py clean``, and so on):

.. code-block:: text

   clean, sign(y), full rate          10: +0.0000 +0.0243 +0.0239 +0.0242  30: +0.0000 +0.0729 +0.0718 +0.0725  60: +0.0000 +0.1459 +0.1436 +0.1451
   clean, tenth difference            10: +0.0000 -0.0000 -0.0000 -0.0000  30: -0.0001 +0.0000 +0.0000 +0.0000  60: -0.0001 -0.0000 -0.0000 -0.0000
   0.06/0.11 distorted, dither 0      60: +0.0538 +0.0474  200: +0.2582 +0.1180  400: +0.6143 +0.2340
   0.06/0.11 distorted, dither 512    60: +0.0262 +0.0435  200: +0.0376 +0.0452  400: +0.0455 +0.0440
   0.12/0.15 distorted, seed 1        20: +0.0416 +0.0491  30: +0.0422 +0.0486  60: +0.0423 +0.0486
   0.12/0.15 distorted, seed 4        20: +0.0401 +0.0496  30: +0.0406 +0.0494  60: +0.0414 +0.0482
   0.09/0.11 distorted, seed 3        60: +0.0419 +0.0428  200: +0.0579 +0.0453
   0.09/0.11 distorted, seed 5        60: +0.0313 +0.0434  200: +0.0412 +0.0448
   0.12/0.15 distorted, noise 32 LSB  60: +0.0202 +0.0431  200: +0.0362 +0.0703
   clean 0.18/0.21, four terms        100: -0.0000 +0.0150 +0.0074 -0.0139  400: -0.0010 +0.0601 +0.0293 -0.0571

The same skewed case through the cycle model (``python3
runs/lms_error_analysis.py model``), which matches the RTL bit for bit in
the bench and uses its LFSR for the dither:

.. code-block:: text

   model, 0.06/0.11 distorted, epoch 60: +0.0316 +0.0437
   model, 0.06/0.11 distorted, epoch 200: +0.0342 +0.0498
   model, 0.06/0.11 distorted, epoch 400: +0.0412 +0.0441

The first line of the first table is the fault (the same figures as the ports showed: 0.024
after 10 epochs, 0.144 after 60). The tenth difference keeps the clean case
at zero. Without dither, a lopsided error drives x^2 and x^3 away on the
distorted 0.06 and 0.11 tones; with it they stay near 0.045. Over six pairs
of phases the second case of the interface settles at 0.041 to 0.046 for x^2
and 0.048 to 0.051 for x^3, below 0.05 for x^2 because the bases are powers
of the distorted input. Tones at 0.09 and 0.11 leave x^2 weakly observed
(0.041 to 0.058 after 200 epochs), 32 LSB of noise moves x^3 to 0.070, and
clean tones at 0.18 and 0.21, above the band that the error needs free,
walk x^3 and x[n-2]^3 apart. The interface states these conditions, and the
integration notes make the band a condition for setting ``CTRL.ADAPT``.

A review of the new plan (*Boylebrook-NLC design review*, R18 to R30) found
the lopsided-error drift (hence the dither), the settling (26 cycles let the
first word of a new set, whose error window holds old-set outputs, count;
now 27), the basis registers of stages 12 and 13 that only the old sign(y)
needed, and several statements of the documents.

Bench
-----

``test=adapt`` (102,792 cycles) runs the interface's two cases and reads the
coefficients by KCMD every 10 epochs. The generator stops when a read misses
the interface's tolerance, and the testbench compares every port with the
model in every cycle. From ``python3 model/gen_cases.py``:

.. code-block:: text

   adapt clean epoch 10: -0.00002 -0.00001 +0.00001 +0.00003
   adapt clean epoch 60: -0.00025 -0.00001 -0.00000 +0.00002
   adapt distorted epoch 10: +0.01994 +0.03231
   adapt distorted epoch 20: +0.04277 +0.04913
   adapt distorted epoch 30: +0.04324 +0.04956
   adapt distorted epoch 40: +0.04151 +0.04918

With the model of the sign(y) error the generator stopped in the first
part: ``adapt: coefficient 0.02428 after 10 epochs on a clean input``.

The reset repairs have their tests in ``resets``, ``axireset`` and
``phase`` (both ``axi_clk`` phases). On the RTL before the repairs those
runs fail at the cases that should fail (the write to the loaded set and to
another set with the core reset sampled one edge after the carry-out, the
reads and the refused write around a held request, and both responses held
over a one-cycle AXI reset); the reset at the carry-out edge or two edges
later, the control cases, pass on both. ``lags`` went into ``phase`` to keep
twelve runs. ``signoff run --only lock,design,bench``: top 16 of 16 items,
tile 15 of 15.

Size
----

The error unit takes about 400 um2 in a synthesis of the module alone
(constant products written as shifts save a third against ``252 * x``), and
the top's synthesized area went from 2,799 um2 (commit ``980353a``) to 3,215
um2 (22,963 cells), counted with scan flip-flops by
``flow/nlc_top/outline.tcl``. The outline is the one of RTL freeze, so the
top now starts at 59.0% of its placeable area against 52% at the freeze, and
the floorplan check expects 59%. The tile, without the two basis registers,
went from 3,150 to 3,108 um2 and starts at 59.2%.

Not checked here: the 400-epoch runs are beyond the bench, so only the
model, not the RTL, ran them; the word-level analysis draws its dither from a
random generator, not the LFSR; and no layout had run when this was
written.
