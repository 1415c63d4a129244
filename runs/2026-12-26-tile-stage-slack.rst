Worst slack of the routed tile by pipeline stage
================================================

``make stage-slack`` sorts every register of the routed tile into the
pipeline stage that *Boylebrook-NLC design plan*, section Pipeline, gives it
(``scripts/targets/tile_stages.tcl``), and reports the worst setup slack at
SS and the worst hold slack at FF in func mode, on the final stage's
extracted parasitics. Each corner is timed in a session of its own, as the
sign-off does. The pin registers (configuration, coefficients, LMS controls
and reset) and the LMS bank (accumulators, snapshots, readout) sit beside the
pipeline and have a row each. A register that matches no row, or more than
one, stops the run.

It ran in the release run (``runs/2026-12-26-top-release-run.rst``), in
``make signoff`` from a clean checkout of ``abfecd1``, on the final tile
(layout of ``d34c17a``, unchanged since), and took 74 s. It gave the same
figures as a first run on copies of that tile in a scratch build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Setup, SS (ps)
     - Setup endpoint
     - Hold, FF (ps)
     - Hold endpoint
   * - 3
     - 245
     - +93.8
     - ``stage3_enable[2]/D``
     - +9.5
     - ``stage3_feed[15]/D``
   * - 4
     - 229
     - +223.7
     - ``terms[2].u_term/stage4_factor[0][1]`` (clone 1) ``/D``
     - +19.6
     - ``terms[1].u_term/stage4_factor[0][3]/SI``
   * - 5
     - 165
     - +34.7
     - ``terms[2].u_term/stage5_product[23]/D``
     - +13.6
     - ``terms[2].u_term/stage5_factor[5]/SI``
   * - 6
     - 197
     - +547.9
     - ``terms[0].u_term/stage6_rounded[1]`` (clone 1) ``/D``
     - +15.0
     - ``terms[3].u_term/stage6_factor[3]`` (clone 1) ``/SI``
   * - 7
     - 113
     - +27.7
     - ``terms[0].u_term/stage7_product[21]/D``
     - +13.5
     - ``sample[0][40]/SI``
   * - 8
     - 161
     - +528.4
     - ``terms[3].u_term/enable[8]/D``
     - +18.5
     - ``terms[1].u_term/stage8_basis[10]`` (clone 1) ``/SI``
   * - 9
     - 225
     - +16.5
     - ``terms[3].u_term/stage9_low[19]/D``
     - +19.2
     - ``terms[2].u_term/stage9_low[10]/SI``
   * - 10
     - 181
     - +117.2
     - ``terms[0].u_term/product[27]/D``
     - +19.1
     - ``terms[2].u_term/stage10_basis[8]/SI``
   * - 11
     - 123
     - +527.2
     - ``u_adder/stage11_sum[23]/D``
     - +19.6
     - ``u_adder/stage11_sum[24]/SI``
   * - 12
     - 95
     - +426.1
     - ``u_adder/sum[22]/D``
     - +19.4
     - ``u_adder/sum[19]/SI``
   * - 13
     - 77
     - +374.9
     - ``out_data[11]/D``
     - +19.7
     - ``terms[3].u_term/basis_delayed[5]/D``
   * - pins
     - 210
     - +59.9
     - ``pin_coefficient[38]`` (clone 2) ``/D``
     - +8.9
     - ``pin_coefficient[35]/D``
   * - lms
     - 224
     - +121.9
     - ``terms[0].u_accumulator/accumulator[5]/SI``
     - +15.8
     - ``terms[2].u_accumulator/accumulator[3]/SI``

Register names are shown without the synthesis suffix (``$_DFF_P_``,
``$_SDFF_PP0_``). The full report is ``$(BUILD)/reports/stage_slack.txt``,
with the startpoint of each path.

The worst rows equal the tile's sign-off figures of the same layout (setup
+16.5 ps at SS, hold +8.9 ps at FF). Setup is tightest in the multiplier
stages: stage 9 (the coefficient's partial products, from the coefficient
pin registers), stage 7 (second product) and stage 5 (first product). The
rounding stages 6 and 8 and the adder tree keep more than 400 ps, so a stage
could move there if the multipliers ever need one. Hold is closest at the
registers that the tile's pins feed (``coef_data`` and ``feed_data``).
Inside the pipeline most hold endpoints are scan inputs, the chains' hops,
which func mode times as well.

``make stage-slack-negative`` passed. With stage 7 left out of the table the
run stopped with ``STAGE SLACK FAIL: 113 registers match no stage, such as
sample[0][36]$_DFF_P_``, and with a pattern added that matches nothing, with
``STAGE SLACK FAIL: stage patterns that match no register: spare ^spare_``.

Not covered here: paths that end at the tile's output ports, which end at
no register (the sign-off times them against the port budgets), shift
mode, and the TT corner.
