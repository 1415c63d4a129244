Layout of the present RTL, third run: setup and slew repaired by sizing on the routed top
========================================================================================

Release 17 (``runs/2026-12-28-release-17.rst``) left the top routed with 0
router violations but -54.9 ps of setup at SS. This run starts from its
databases, which the build folder kept, and adds two repairs on the routed
wires. Times are of 2026-12-28, on 15 cores.

Databases kept, and why they stand
----------------------------------

The top's stages up to the skew stage were not run again. Three of their
stamps no longer matched the committed files, and for each the change does
not reach the database:

- Synthesis: commit ``81a1dfa`` changed a comment in
  ``flow/nlc_top/config.mk``. The ORFS synthesis of the present file
  (``do-yosys-canonicalize do-yosys`` into a folder of its own, one core)
  wrote a netlist byte for byte equal to ``build/nlc_top/1_synth.v``
  (``cmp``).
- ECO and skew stages: commit ``49085cd`` changed only what a stage does
  when its route fails (the names of the violations reports that it hands
  on, and the text of its message). The ECO stage's route had not failed.
  The skew stage's had, and it handed the ECO stage's database on, as the
  present script does; its two reports were renamed by hand as
  ``hand_on_input`` now names them (the failed route's 33 violations to
  ``5_4_skew_drc_not_applied.rpt``, the ECO stage's report, 0 violations,
  copied to ``5_4_skew_drc.rpt``).

The slew stage then ran with its present script. Its procs for sizing moved
later to ``flow/nlc_top/sizing_procs.tcl`` (commit ``31dcfc2``), where
``setup_sizing`` gained two optional arguments that the slew stage does not
give; the moved lines are otherwise the same (``diff`` of the procs), so its
database stands for that commit too. The make runs of this record therefore
pass ``-o`` for the five stamps concerned (``top-synth``, ``top-5_3_eco``,
``top-5_4_skew``, ``top-5_5_slew``, ``top-sizing``); a build folder without
these databases builds every stage from the committed files.

Slew stage with setup sizing
----------------------------

The cells of the four failing paths had been sized against placement
estimates that the routed wires exceed: on the ``u_ring2`` path
(``stage1_shift[1]`` to ``ring_word[18]``) one AO21x1 took 121.3 ps into
57 um of wire. A resized cell keeps its nets' extracted parasitics in the
analysis, so the slew stage (commit ``e3ec979``) now also repairs setup by
sizing on the extracted wires: each step tries every other size of the
cells on the worst path under a 10 ps margin and keeps the change that
gains that endpoint the most, without lowering the worst slack or adding a
slew or capacitance violation. Drivers over their capacitance limit are
sized with the slew nets.

``make top-slew`` (from 09:49, 14 threads, 5,168 s, 22.4 GB peak) on the
skew stage's database:

.. code-block:: text

   Slew round 1 input: setup -54.9 ps, hold -2.1 ps, 31 slew and 1 capacitance violations, 0 router violations
   Setup: _18053_ AO21x1_ASAP7_75t_L -> AO21x2_ASAP7_75t_L, u_ring2.ring_word[18]$_SDFF_PP0_/D -54.9 -> 0.1 ps
   Setup: fanout7028 BUFx3_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, u_ring2.ring_word[18]$_SDFF_PP0_/D 0.1 -> 49.4 ps
   Slew: 44 new, resized or moved cells, 101 changed nets; estimated setup 3.2 ps, hold 5.3 ps, 0 slew violations
   Slew round 1 cells 44, nets 101, router violations 0 (input 0)
   Slew round 1 result: setup -54.9 ps, hold -2.1 ps, 31 slew and 1 capacitance violations before, setup -0.5 ps, hold 5.4 ps, 1 slew and 0 capacitance violations after

Round 1 resized 28 slew drivers, buffered 2 nets (one of them the
capacitance violation in ``u_lms``) and resized 13 cells for setup; the
ring path reached +49.4 ps in the estimate, and the LMS error filter's sums
(``far_sum[12]``, ``[13]``, ``[15]``) were left at +2.5 to +7.8 ps, where no
single size change gained more than 0.5 ps without lowering another
endpoint. On the routed wires ``far_sum[15]`` read -0.5 ps, and one slew
pin (``place5877/Y``, 320.8 ps) was over the limit.

Round 2 resized 8 cells (1 slew driver, 7 for setup; estimate +5.4 ps), and
the legalizer moved four of them by a site or a row. The route of the 26
changed nets stopped at its third pass on ``DRT-1231`` (no access point on
``u_lms_error/_3613_/A``, as in the skew stage of release 17), and after
the wires of ``u_lms_error/_0965_`` came off it stayed at 98 violations
from its fifth pass to its last, and at 99 after its rip-up round, in the
spine's east part (x 250 to 310 um) around the changed cells:

.. code-block:: text

   SLEW ROUND 2 NOT APPLIED: the route of the changed nets left 99 router violations against 0 on the input (build/nlc_top/reports/5_5_slew_drc_not_applied.rpt), so round 1 is handed on

Trim stage
----------

So a last stage (``flow/nlc_top/trim.tcl``, commit ``31dcfc2``) sizes in
place: it takes only sizes that fit in the free sites beside the cell in its
own row, moves no other cell, and routes the nets of the resized cells.
``make top-trim`` (from 11:39, 14 threads):

.. code-block:: text

   Trim input: setup -0.5 ps, hold 5.4 ps, 1 slew and 0 capacitance violations, 0 router violations
   Trim: net5873 driven by place5877 BUFx2_ASAP7_75t_L, worst 320.8 ps -> BUFx3_ASAP7_75t_L 219.0 ps (estimate)
   Trim: 5 cells resized for setup
   Trim: 6 new, resized or moved cells, 17 changed nets; estimated setup 2.7 ps, hold 5.4 ps, 0 slew violations
   Trim cells 6, nets 17, router violations 0 (input 0)
   Trim result: setup -0.5 ps, hold 5.4 ps, 1 slew and 0 capacitance violations before, setup 2.4 ps, hold 5.4 ps, 0 slew and 0 capacitance violations after

The route took 1,314 s (262 violations after its first pass, 0 at the
end). The final stage then gave, on the extracted wires of the final
database:

.. code-block:: text

   cells 29800, cell area 3959.4 um2, utilization 70.9%
   func  setup slow worst      2.4 ps  tns       0.0 ps
   func  hold  fast worst      5.4 ps  tns       0.0 ps
   shift hold  fast worst      5.4 ps  tns       0.0 ps
   clock pins 4625, worst slew 93.9 ps

.. image:: nlc_top_release18_trim.png

The top after the trim stage (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on ``5_6_trim.odb``), flip-flops red, other
cells blue.

Sign-off
--------

The sign-off ran in a clone of ``31dcfc2`` with the locked limits beside it
(equal to the committed copies) and a copy of the build folder, through
``scripts/signoff.sh`` (what ``make signoff`` runs) with ``MAKEFLAGS`` giving
the five ``-o`` options above; ``make signoff`` itself does not hand ``-o``
on to the makes that the script starts, and a first try that way began the
top's synthesis again, so it was stopped and the copy laid anew. From 12:14:

.. code-block:: text

   tile-final, tile-views       nothing to rebuild
   top-final                    131 s
   signoff-tile                 917 s   SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff-top                 1022 s   SIGNOFF FAIL nlc_top (not signed off): 24 passed; failed: rtl, power, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The top's failed items:

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.001954 ns (at least 0), s_axi_awaddr[3] to u_axi_regs.write_address[1]$_SDFFE_PP0P_/D; 2 of 13048 endpoints miss, by 0.002437 ns in all
   FAIL  slack   hold/shift/FF: the same two endpoints
   ERROR power   error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   ERROR ir      the same error
   FAIL  clocks  port_skew/func/SS/core_clk: 0.05149 ns (at most 0.04705), u_ring0.joined[64]$_DFF_P_/CLK at 0.4311, mean 0.3796; 2 of 453 port registers over
   FAIL  clocks  slew/func/TT and slew/shift/TT: 79.046 ps (at most 60), u_ring2.joined[53]$_DFF_P_/CLK; 2 of 4600 pins over
   FAIL  rtl     registers: 50 of 4598 registers' next states differ from the RTL: u_lms.snapshot[1][0], ... and 45 more

Passed, among the 24: placement, structure, design, bench (16 of 16),
coverage, macros, electrical (13 of 13: slew, capacitance and fanout at
every corner), parasitics, corners, equiv, gatesim (24 of 24), exceptions,
routing, mutants, lvs (7 of 7), drc (3 of 3), levels and goals. Setup at SS
is +2.4 ps.

What each miss is:

- Hold: both endpoints are AXI address registers fed from ``s_axi_awaddr``
  through one BUFx4 and one OA211x2. The sign-off refers the input delay to
  an early port register's clock pin (``u_axi_regs.kernel_staging[137]``,
  202.4 ps at FF), and these registers' leaf (``clkbuf_leaf_11_axi_clk``)
  reaches them at 243.6 ps, so the 45.5 ps of data path falls 2.0 ps short.
  The flow's own analysis, which the repairs use, reads +5.4 ps there.
- Power and IR: the locked limits give the ring SRAM ``macro_mw`` 0.0, as
  the requirements' 5 mW per ring SRAM is already the model's own 5.9 mW,
  and the command refuses a ``macro_mw`` entry of zero. Neither the power
  nor the IR drop of the top was judged.
- Port skew: two ring output registers of ``core_clk`` arrive 51.5 ps after
  the mean against 47.05 ps. The skew stage's resize of the late branches
  for the port skew was not applied in release 17 (its route failed), so
  these are the clock tree of the ECO stage.
- Clock slew at TT: two clock pins of ``u_ring2.joined`` at 79.0 ps against
  the command's 60 ps.
- RTL: synthesis maps ``u_lms``'s snapshot array and its two half sums as
  wide words and names them ``snapshot[0..1][0..95]`` and
  ``half_sum[0][0..51]``, where the RTL has ``snapshot[tile][bit]`` and
  ``half_sum[half][bit]``, so the check paired registers of different tiles
  by name. The outputs (267 of 267), clocks, resets and macro inputs were
  proved equal. A trace of each register's data input on the final
  database shows ``snapshot[w][24 j + b]`` reading ``u_tile(4 w + j)/lms_snapshot[b]``
  and ``half_sum[0][k]`` adding tiles 0, 1, 4 and 5 for k below 26 and tiles
  2, 3, 6 and 7 above. The final stage now gives these 244 registers their
  RTL names from that trace (``flow/nlc_top/finish.tcl``). The final stage
  run again with it in the working build; its message then counted each of
  the 244 registers twice (``LMS register names: 488 registers named as in
  the RTL``) and now counts them once. Then ``signoff run signoff/nlc_top.toml
  --only rtl`` on that database passed (``SIGNOFF PARTIAL nlc_top (not
  signed off): 1 passed``), with the note that 4 of 18,606 compare points
  (``u_lms_error.near_sum[12]`` to ``[14]`` and one more) rest on 20,000
  random cycles rather than a proof. The whole sign-off has not run on the
  renamed database.

The own checks on the same final databases:

.. code-block:: text

   flat-timing          FLAT FAIL: FF func hold slack -2.0 ps, FF shift hold slack -2.0 ps (SS func setup +2.4 ps)
   flat-slew            FLAT SLEW FAIL: SS 1368 pins in the tiles over the limit, worst u_tile3/hold3630/A 901.8 ps; FF 718 pins, worst u_tile7/hold3573/A 824.0 ps
   scan-shift           SCAN PASS: tile 4 chains of 545 to 546 flops, top 40 chains of 405 to 600 flops
   xcheck               XCHECK PASS
   check-vt             top 0.0% SLVT (0 of 27,606 cells)
   check-loads          LOADS PASS, most loads of a datapath register 16
   check-utilization    top FAIL: 69.8% final (3,895.5 um2 over 5,584.3 um2 of rows) against the ceiling of 62.4%
   check-scan-paths     PASS, and its negative run failed as it must

The script's later steps (the hand-off views, stage slack and the load
report) were still running when this was written, and are not reported
here. ``runs/signoff.csv`` as the failing run wrote it was
not committed, since only a release run's figures stand there.
