# Boylebrook-NLC

Boylebrook-NLC is the IF nonlinearity post-corrector for one polarization of
a full-band satellite digitizer, hardened in ASAP7 at 1.0625 GHz. Every cycle
it takes eight 12-bit ADC samples and hands eight 14-bit corrected samples to
the channelizer 16 cycles later. A selected-term Volterra model regenerates
the second- and third-order intermodulation of the LNA and ADC, subtracts it,
and keeps its coefficients tracking by sign-error LMS on its own output,
taken through an error filter whose zeros software places on the wanted
signal. Eight correction tiles
(`nlc_tile`, one output phase each, hardened once and placed eight times) sit
in a top (`nlc_top`) that holds the sample history, four delay rings of two
SRAMs each, the kernel store and the AXI4-Lite registers.

![The final top of release 1.4: the head with the kernel store and ring SRAMs at the west end, eight tiles in two rows around the spine, pass-through regions in the middle channel](runs/nlc_top_slew.png)

The specification is in `doc/`: *Boylebrook-NLC design plan* (`doc/plan.rst`),
*Boylebrook-NLC interface* (`doc/interface.rst`, ports, registers and the
timing of every action) and *Boylebrook-NLC design review*
(`doc/design_review.rst`).

## Targets and results

The RTL changed again after release 18 (`runs/2026-12-28-lms-error-filter.rst`):
the LMS error filter is now a cascade of five sections whose zeros software
sets (`EFILT`), so that the error can come from wherever the wanted signal
leaves the band free. The tile is unchanged. The table below is of the RTL
before this change, except where this paragraph says otherwise. On the
present RTL the bench passes (16 of 16 items, the `adapt` run with the
interface's four cases), coverage is 99.7% of lines and 99.6% of branches,
mutants 30 of 30 and 19 of 20 control, and the tile is signed off again
("SIGNOFF PASS nlc_tile: 27 passed", setup +16.8 ps, hold +5.7 ps, 13.5 mW).
The top's synthesis gives its own logic 3,765 um2 (27,478 cells), so it starts
at 68.9% of its placeable area. The top was placed four times on it (`runs/2026-12-28-lms-error-filter.rst`): the fourth placement reached 77.1% with setup at -128.1 ps and the clock tree 82.3% at -161.9 ps, every worst path in the error unit's section units; its first global route had 0 overflow, and the detailed route has not run, since setup is far from met. The top's power passes in the
sign-off (184.98 mW on the release-18 layout), and its IR drop is over
(VSS 2.78%, VDD 2.49%, the VDD figure since mended to 1.98% in analysis;
`runs/2026-12-28-top-ir-grid-trials.rst`).

The RTL changed after release 1.5 (`runs/2026-12-27-lms-error.rst`): the LMS
error is now taken from the output's upper band by an error unit in the top,
a KCMD operation completed before a core reset is answered with its own
result, and B and R responses close with the ready outputs when `axi_rst_n`
is sampled low. The column "RTL of release 18" gives what has run on it
(`runs/2026-12-28-release-18.rst`, on the layout of
`runs/2026-12-28-release-17.rst`): the bench, coverage and mutants of a CI
run, syntheses, the tile laid out and signed off, and the top laid out to
GDS with a whole sign-off run that fails ("SIGNOFF FAIL nlc_top (not signed
off): 24 passed; failed: rtl, power, ir, slack, clocks"). The column "Release
1.4" is the earlier RTL, signed off as described below: `make signoff` in a
clone of `9f0f74b` with the locked limits beside it gave "SIGNOFF PASS
nlc_tile: 27 passed" and "SIGNOFF OPEN nlc_top (not signed off): 28 passed;
open: ir" (`runs/2026-12-27-top-slew-rounds.rst`), and release 1.5 gave the
same on the same layout.

| Target | Limit | RTL of release 18 | Release 1.4 | Source |
|---|---|---|---|---|
| Throughput | at least 8.5 GS/s | 8.5016 GS/s | 8.5016 GS/s | bench, `test=workload` |
| Latency, input register to output register | exactly 16 cycles | 16 | 16 | bench, every run |
| Bit-exact against the model | every port, every cycle | 12 of 12 runs pass (`test=adapt` new) | 12 of 12 runs pass | bench |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.5% branches; tile 100%, 100% | top 99.6% lines, 99.0% branches; tile 100%, 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 18 of 20 | top 30 of 30, 19 of 20; tile 30 of 30, 18 of 20 | signoff mutants, default draw |
| Tile cells | planned 26,000 | 25,260 | 25,400 (NUM_TERMS 4) | tile synthesis |
| Top's own cells | planned 19,836 (first estimate 13,000) | 23,426 in synthesis | 19,819 in the sign-off's count | top synthesis |
| Die | 2:1, fixed at RTL freeze | 340.74 x 170.37 um, the tile's goals pass | 340.74 x 170.37 um, goals pass at both levels | outline, fixed at RTL freeze (`054e06b`) |
| Tile utilization | 60% | 59.2% at the floorplan, 65.1% final in the tile's sign-off | 65.6% final (ceiling 72%) | `make check-utilization` |
| Top utilization of placeable area | 52% | 60.1% at the floorplan (check 59% +-2), 64.5% placed, 70.7% at global route, 69.8% final in `make check-utilization` (FAIL) | 61.9% final (ceiling 62.4%) | `make check-utilization` |
| Setup at SS, 941 ps | met in both modes | tile +16.8 ps func, +7,533 ps shift; top +2.4 ps func in its sign-off run and flat (`make flat-timing`)[^sram] | tile +16.5 ps func, +7,429 ps shift; top +16.4 ps func, +6,562 ps shift; flat +16.4 ps (FLAT PASS)[^sram] | whole `signoff run` at each level; `make flat-timing` |
| Hold at FF | met in both modes | tile +5.7 ps func, +5.7 ps shift; top -2.0 ps at two AXI address registers in its sign-off run and flat, +5.4 ps in the flow's own analysis[^sram] | tile +8.9 ps func, +8.8 ps shift; top +5.9 ps func, +5.9 ps shift; flat +5.9 ps in both modes (FLAT PASS)[^sram] | whole `signoff run` at each level; `make flat-timing` |
| Port skew of core_clk | 47.05 ps | tile 16.2 ps; top 51.5 ps at SS (2 of 453 port registers over, sign-off clocks FAIL) | 36.2 ps at SS, 29.8 ps at TT, 27.6 ps at FF[^sram] | sign-off clocks |
| Slew | 320 ps | tile passes (sign-off electrical); top's pins pass at every corner (sign-off electrical); inside the tiles 1,368 pins at SS, worst 901.8 ps (`make flat-slew`); clock pins at TT 79.0 ps against the command's 60 ps (2 pins) | top's pins: none over at any corner (worst 318.8 ps at SS); inside the tiles 1,308 pins at SS, worst 942.8 ps (`make flat-slew`) | sign-off electrical; `make flat-slew` |
| Data path register loads, tile | at most 16 | 16, none over (`make check-loads` on the release-17 tile) | 16 | `make check-loads` on the final tile |
| SLVT share | at most 28% a level | 0% at both levels (`make check-vt`) | 0% at both levels | `make check-vt` on the final databases |
| Static IR drop | 3% a rail (1.0% tile, 2.0% top) | tile 0.27% (13.5 mW); top not judged: the command refuses the locked ring SRAM `macro_mw` of 0.0 | tile 0.27% (14.8 mW); top 2.91% VDD, 4.94% VSS (233.0 mW)[^sram] | whole `signoff run` at each level |
| Router violations | none | tile 0; top 0 after its ECO, slew and trim stages (1 after its detailed route), sign-off routing passes | 0 at both levels | flow reports, sign-off routing |
| DRC and LVS | pass | pass at both levels (the top's DRC on the command's draw of windows) | pass at both levels (the top's DRC on 126 of 630 windows; three more draws passed too, 227 windows in all) | sign-off drc, lvs |
| Scan chains | at most 1,200 flip-flops | tile 4 x 546 at most, top 40 chains of 405 to 600; `make scan-shift` passes on both final netlists | tile 4 x 562 at most, top 40 chains of 405 to 562; shift passes on both final netlists | floorplan check, `make scan-shift` |

[^sram]: Estimate for the top. The top's timing, flat runs included, is
    analysed with the SRAMs' typical-only views and a 10% derate, and its IR
    drop and power analyses rest on the same SRAM models.

## Status

The design is not signed off. On the present RTL, with the error filter of
software-set zeros, the tile is signed off from a clean checkout ("SIGNOFF
PASS nlc_tile: 27 passed", `runs/2026-12-29-clean-checkout-run.rst`, the
same figures as `runs/2026-12-28-lms-error-filter.rst`) and the top is being
laid out again. With LVT cells only, its placement missed setup by 128.1 ps
in the error unit's section units. The error unit is now synthesized on its
own with SLVT cells allowed beside LVT ones, and the top places at 76.1%
with setup at -6.5 ps and SLVT at 6.9% of its cells
(`runs/2026-12-29-error-unit-placement.rst`, which also records the ABC
area script and placement fences that did worse); a clean checkout gave the
same placement and clock tree (-17.7 ps, 80.7%). Its global route stage does
not end: the first route has 0 overflow and setup repair reaches -33.1 ps
(5 endpoints), but after the second round of repair the last route runs for
hours, and a trial of that route gave 486 overflow with 15% more wire
(`runs/2026-12-29-clean-checkout-run.rst`). The top's detailed route has not
run on the present RTL, and a whole sign-off of the top and `make signoff`
to its end have not run on it.

On the RTL of release 18 the tile is signed off
("SIGNOFF PASS nlc_tile: 27 passed", three times with the same figures:
`runs/2026-12-28-release-16.rst`, `runs/2026-12-28-release-17.rst`,
`runs/2026-12-28-release-18.rst`). The top's layout
(`runs/2026-12-28-release-18.rst`) has 0 router violations, and its whole
sign-off run gave "SIGNOFF FAIL nlc_top (not signed off): 24 passed; failed:
rtl, power, ir, slack, clocks". Setup passes at +2.4 ps, after the slew
stage's sizing on the routed wires and the trim stage's sizing in place;
routing, DRC, LVS, equivalence, gate simulation and electrical pass. The
misses, each in `signoff/pending`:

- Hold at FF: -2.0 ps at two AXI address registers from `s_axi_awaddr`,
  against the sign-off's reference of the input delay to an early port
  register's clock; the flow's own analysis reads +5.4 ps there.
- Port skew of `core_clk`: 51.5 ps against 47.05 ps (two ring output
  registers), and clock-pin slew at TT: 79.0 ps against 60 ps (two pins).
- RTL match: synthesis names `u_lms`'s snapshot array and half sums as wide
  words, so the check paired 50 registers of different tiles by name; the
  outputs, clocks and resets were proved equal. The final stage now gives
  those registers their RTL names, and the check alone (`--only rtl`)
  passed on the renamed database (4 of 18,606 points on random cycles, not
  proved); the whole sign-off has not run on it.
- Power and IR drop: with the present locked limits (the ring SRAM model's
  own 5.9 mW) the sign-off's power passes on this layout (184.98 mW) and
  its IR drop is over: VDD 2.49% and VSS 2.78% against the top's 2.0%.
  The VDD figure came from one row rail that the top grid missed, which a
  smaller halo of the ring grid mends (1.98% in analysis). Sixteen grid
  trials found none that meets 2.0% on both rails without closing most of
  the M6 tracks over the ring SRAMs (`runs/2026-12-28-top-ir-grid-trials.rst`).

Own checks on the same databases: `make flat-timing` fails on the same hold
(-2.0 ps; setup +2.4 ps), `make flat-slew` fails (1,368 tile pins at SS),
`make check-utilization` fails for the top (69.8% against the 62.4%
ceiling; the top starts from 60.1% of its placeable area, where the frozen
outline was sized for 52%), and scan shift, xcheck, check-vt, check-loads
and check-scan-paths pass. The top's databases up to its skew stage are
those of release 17, kept under stamps whose inputs changed only in a
comment or a failure path; the record says how each was checked.
Releases 1.0 to 1.5 are of the earlier RTL and are declared below as
releases that are not signed off.

On release 1.5's layout the tile was signed off, and the top's final layout
had 0 router violations and passed the sign-off's routing, DRC and LVS,
setup and hold in both modes at every corner, port skew, slew, capacitance
and fanout at every corner, the tile abstract, the levels and the goals,
and flat timing passed with all eight tiles. One item of the top's sign-off
was open, and one own check failed. Each stands in `signoff/pending` with its
figure, its cause and the attempts made:

- Static IR drop: 2.91% VDD and 4.94% VSS against the top's 2.0%. The
  locked limits then added 5 mW to each ring SRAM's own 5.9 mW, which made
  it 10.9 mW where the requirements take 5 mW for IR analysis (1.63% and
  2.39% at 5 mW in analysis). The lock now adds nothing there. Most of the VSS drop lies on M8 and M9 between the
  ring SRAMs and the VSS bumps 45 to 60 um away
  (`runs/2026-12-26-top-ir-head-grid.rst`). At 5 mW the two levels' VSS
  drops add to 2.66% (tile 0.27%), within the requirements' 3% a rail, but
  over the top's 2.0% share. Giving VSS two M8 straps to each VDD strap, with
  denser M7 over the ring SRAMs, brought both rails to 1.92% and 1.97% at
  5 mW and 3.54% and 3.65% at the locked power of then, in analysis only;
  that grid is not built (`runs/2026-12-27-top-ir-rail-split.rst`).
- The own check `make flat-slew`: the broadcast nets bring up to 942.8 ps
  into the tiles, where 1,308 pins are over the limit at SS (645 at FF). The
  tile's view has no pin limit, so neither the top's repair nor its sign-off
  sees them. Their cause is the spine: about 960 east-west wires cross each
  of the first two tile columns, its M4 is full, and the broadcast trunks
  run on M6 a median 25 um out over the tiles, so a net of at most 240 um
  span carries 401 um of wire, 116 um of it in drops to the tile pins (`make
  spine-wires`, `runs/2026-12-27-top-spine-wires.rst`). Repeaters for the
  tile pins missed in every form tried: on the routed top they found no
  tracks, and before the route, as chains once per tile column, they bring
  the tile pins within the limit at global route, but with the repair after
  them the top would end over its utilization ceiling
  (`runs/2026-12-27-top-slew-routed-repair.rst`). The tile pins need more
  spine than the fixed outline gives, or fewer broadcast bits at the tile's
  ports, both fixed at RTL freeze.

The top's own pins met the slew limit once the slew stage repeated its
repair on its own extraction: release 1.3's last pin (`place5668/Y`,
321.8 ps) took a BUFx3 in the second round (`runs/2026-12-27-top-slew-rounds.rst`).

## Release 1.5

Release 1.5 is commit `9583096`: the layout of release 1.4, with the skew
and slew stages run again on the procs that they now share
(`flow/nlc_top/reroute_procs.tcl`). Their DEF and SPEF equal release 1.4's,
and so do the final DEF and netlist and every figure of both sign-off
reports but the simulation time (`runs/2026-12-27-top-release-15.rst`).
`runs/signoff.csv` came out unchanged. `make signoff` in a clone of
`9583096` with the locked limits beside it ended with:

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN nlc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 17 passed, 1 failed

and `signoff run --release` afterwards with:

    SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nlc_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The failed own check is `flat-slew`. It is not signed off.

## Release 1.4

Release 1.4 is commit `9f0f74b`: release 1.2's routed top through the slew
stage of `5034c0a`, which repeats its repair by driver sizes on each
round's extraction until no pin of the top is over the limit
(`runs/2026-12-27-top-slew-rounds.rst`), and the sign-off and own checks of
`make signoff` on it, whose `runs/signoff.csv` is committed with this
README. It is not signed off. `make signoff` ended with:

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN nlc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 17 passed, 1 failed

The failed own check is `flat-slew`. The hand-off views come from this
run's final databases, the best routed top so far, and the top's Liberty
views now carry port limits (max_transition on the inputs, max_capacitance
on the outputs).

`signoff run --release`, run after `make signoff` had written the figures
to `runs/signoff.csv`, gave:

    SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nlc_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

`make views` builds the hand-off views into `build/views/` (not committed):

| View | Path | Tile | Top |
|---|---|---|---|
| layout | `build/views/NAME/NAME.gds` | yes | yes |
| abstract | `build/views/NAME/NAME.lef` | yes | yes |
| Liberty at SS, TT, FF | `build/views/NAME/NAME_SS.lib`, `_TT.lib`, `_FF.lib` | yes | yes |
| netlist | `build/views/NAME/NAME.v` | yes | yes |
| parasitics, one extraction for every corner | `build/views/NAME/NAME.spef` | yes | yes |
| constraints, func and shift | `build/views/NAME/NAME_func.sdc`, `_shift.sdc` | yes | yes |

NAME is `nlc_tile` or `nlc_top`. The run of release 1.4 built all of them
(`make views` in `make signoff`, 259 s). *Boylebrook-NLC integration notes*
(`doc/integration.rst`) describe them.

## Release 1.3

Release 1.3 is commit `03a12e3`: release 1.2's routed top through the slew
stage on the routed database (`flow/nlc_top/slew.tcl`), which gives the
driver of each net over the slew limit the smallest size of its function
that brings the net within 90% of it and routes only the nets that it
changed (`runs/2026-12-27-top-slew-stage.rst`), and the sign-off and own
checks of `make signoff` on it, whose `runs/signoff.csv` was committed in
`010e586`. It is not signed off. `make signoff` ended with:

    SIGNOFF PASS nlc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN nlc_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 17 passed, 1 failed

The failed own check is `flat-slew`.

`signoff run --release`, run after `make signoff` had written the figures
to `runs/signoff.csv`, gave:

    SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nlc_top (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

Release 1.4 replaces its layout.

## Release 1.2

Release 1.2 is commit `16fffd3`: release 1.1's ECO database through the
second stage on the routed database (`flow/nlc_top/skew.tcl`, `e347d38`),
which delays the clocks of the east spine's feed registers that missed
setup, sizes up the south-west branch of the `core_clk` tree and routes only
the nets that it changed (`runs/2026-12-26-top-skew.rst`), and the sign-off
and own checks of `make signoff` on it. It is not signed off. `signoff run
--release`, run after `make signoff` had written the figures to
`runs/signoff.csv`, gave:

    SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nlc_top (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's failures were the open items of that layout. Release 1.3
replaces its layout.

A second `make signoff` on the same layout, from the release clone at
`70d844a` with the lock beside it and the flat slew check added, wrote the
same `runs/signoff.csv` and gave "SIGNOFF PASS nlc_tile: 27 passed",
"SIGNOFF OPEN nlc_top (not signed off): 27 passed; open: ir, electrical"
and "signoff: 17 passed, 1 failed", the failure being `flat-slew`
(`runs/2026-12-27-top-slew-routed-repair.rst`).

## Release 1.1

Release 1.1 is commit `0550485`: release 1.0's routed top through the ECO
stage of that commit, which repairs the routed wires and routes the data
nets again (`runs/2026-12-26-top-eco-reroute.rst`), and the sign-off and
own checks of `make signoff` on it. It is not signed off. `signoff run
--release`, run after `make signoff` had written the figures to
`runs/signoff.csv`, gave:

    SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nlc_top (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 replaces its layout.

## Release 1.0

Release 1.0 is commit `1395dbc`: the layout of the flow of `abfecd1`
(unchanged by `1395dbc`, which changes `signoff/pending` only), and the
sign-off and own checks of `make signoff` on it. It is not signed off.
`signoff run --release`, which admits no open item, gave at the tile and,
run again once `runs/signoff.csv` held this layout's figures (commit
`596304e`), at the top:

    SIGNOFF PASS nlc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nlc_top (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's four failures were the open items of that layout. Its first
release run had started before `make signoff` wrote those figures, so its `record`
check compared them with the last sign-off's and failed as well. The runs
and the verdict lines of `make signoff` stand in
`runs/2026-12-26-top-release-run.rst`. Release 1.1 replaces its layout.

## Freeze and own checks

RTL freeze is declared at commit `054e06b`. The outline is fixed with it
(die 340.740 x 170.370 um, tile 69.606 x 79.920 um; *Boylebrook-NLC design
plan*, section Outline at RTL freeze). One RTL change has followed, with a
report as its reason: `ceef206` takes the kernel controller's start test
from the LMS epoch end alone, after the sign-off's timing report showed the
path from `set_change_busy` running 205 um to `u_lms` and back
(`runs/2026-12-26-top-setup.rst`). Three faults found at the ports followed
(`8a32e6b`, `ed94473`, `runs/2026-12-27-lms-error.rst`): the LMS error, now
from the output's upper band with an error unit in the top, the KCMD
completion across a core reset, and the B and R valids at an AXI reset. The
outline stayed as it was, so the top now starts at 60.1% of its placeable
area instead of 52% (68.9% with the error filter of software-set zeros, and the floorplan check expects 69% +-2). After the
routed top's timing report of release 16 (`runs/2026-12-28-release-16.rst`),
`9e030ca` sums the LMS snapshots by floorplan half, with the same result,
and the top's synthesis maps `nlc_lms` and `nlc_lms_error` as modules of
their own (`runs/2026-12-28-release-17.rst`).

Closed so far: the specification, the review table, the reference model and
its vectors, the RTL at full size, the testbench with twelve runs, coverage
and mutants in CI, the constraints of both levels and modes, both flows to GDS
from a clean checkout, the tile's sign-off, the integration notes
(*Boylebrook-NLC integration notes*, `doc/integration.rst`), and these own
checks, each with a run on a bad input that must fail:

| Check | Target | Negative run |
|---|---|---|
| `make scan-shift` | a pattern through every chain of both final netlists | `make scan-shift-negative` |
| `make check-floorplan-tile`, `check-floorplan-top` | floorplan and scan targets (CI) | `make check-floorplan-negative` |
| `make flat-timing` | the top with all eight tiles flat, SS and FF, both modes | `make flat-timing-negative` |
| `make flat-slew` | no pin inside a tile over Liberty's slew limit in the flat runs | none of its own: it fails on release 1.2, and on a result without its slew count (by hand, `runs/2026-12-27-top-slew-routed-repair.rst`) |
| `make xcheck` | four-state Icarus run, no control output unknown after reset | `make xcheck-negative` |
| `make check-vt` | SLVT at most 28% of cells at each level | `make check-vt-negative` |
| `make check-loads` | at most 16 loads on every tile datapath register | `make check-loads-negative` |
| `make check-utilization` | utilization at each level against 1.2 times the requirements' starting value (tile 72%, top 62.4%) | `make check-utilization-negative` |
| `make check-scan-paths` | the structure behind the functional false paths on the tiles' scan paths, on both final databases | `make check-scan-paths-negative` |
| `make stage-slack` | every routed tile register in one pipeline stage, worst slack by stage | `make stage-slack-negative` |

## Known weaknesses

- The top's sign-off misses under Status, each in `signoff/pending`.
- The error filter's five sections give two double zeros besides the one at
  zero frequency. Some setting keeps any single tone, or a band about 0.03
  cycles a sample wide, under 3.7e-4 of the filter's peak, but only 487 of
  1,055 pairs of distant tones (`runs/lms_error_analysis.py coverage`);
  adaptation must stay off for a wanted signal that no setting covers. A
  term whose products fall near the zeros is not observed and walks slowly
  (x^2 of the interface's first case, +0.0024 after 400 epochs in
  analysis), and in the skewed case of tones at 0.06 and 0.11 under the
  reset filter x^2 ran away at one phase pair of six (0.55 after 400
  epochs), with the dither as without it.
- The error filter takes the top's own logic from 3,271 to 3,765 um2, so
  the top starts at 68.9% of its placeable area, against the requirements'
  52% for the frozen outline and over the 62.4% ceiling of the final
  database; the floorplan check now expects 69% (+-2).
- On the RTL of release 18 the ECO stage's repair estimated setup +11.1 ps and
  hold +10.0 ps, and after its route of every data net the extracted top
  read -54.9 ps and -2.1 ps: the worst path (inside `u_ring2`) lost 66 ps
  against the estimate. The skew stage, whose capture clock buffers would
  have covered it, stopped at 33 router violations in the route of its 22
  changed nets and was not applied (`runs/2026-12-28-release-17.rst`).
- The ECO stage routes the repaired top to 0 violations, but only by
  routing every data net again (the clock keeps its wires), since a route of
  the changed nets alone did not converge in three attempts. That new route
  moved the data paths' delays by more than the stage's 10 ps margins
  (`runs/2026-12-26-top-eco-reroute.rst`). The second stage's changes are
  short nets and three clock buffers, whose route alone converged, but its
  hold estimate missed the routed figure by 6.6 ps on a path behind the
  sized clock buffers, and the top's worst hold at FF was only +1.1 ps
  (`runs/2026-12-26-top-skew.rst`) until the slew stage's hold repair on
  the routed figures brought it to +5.9 ps. The second stage's port skew step
  approximates the sign-off's port registers (550 of both clocks against
  the sign-off's 455 and 87) and takes late arrivals for the sign-off's
  midpoint of early and late.
- The `axi_clk` tree's second level stands in the spine at x = 120 um and
  drives its leaves in the head up to 116 um away (355 to 393 ps of slew at
  their inputs at global route in the closure run). On release 1.2's layout
  the sign-off's slew report at SS names no pin of either clock tree, and
  its worst clock-pin slew at TT is 28.9 ps over both clocks, so the long
  branch is within both limits there.
- The tile's view sets no transition limit at its input pins, so the
  top's sign-off passes slew at the tile pins unseen. `make flat-slew`
  counts them in the flat run (1,308 pins at SS on release 1.4).
- The slew stage's second round and the skew stage of release 17 each
  changed a few cells beside the LMS error filter in the spine's east part,
  and both routes stopped on DRT-1231 at `u_lms_error/_3613_/A` and ended
  at 98 and 33 router violations; the trim stage, which moves no cell, then
  routed its 6 cells to 0 (`runs/2026-12-28-release-18.rst`). Its setup
  margin is small: +2.7 ps estimated, +2.4 ps routed.
- The slew stage sizes only the drivers of nets over the limit, so a net
  just under it can go over when the nets around it are routed again, as
  `place5668` did by 1.8 ps in release 1.3. The stage then repairs again on
  its new extraction, at most three rounds, and each round's route works
  the whole top (31 minutes for the second round's two nets). A net still
  over after the third round stays over. The top's worst slew on release
  1.4 is 318.8 ps at SS, 1.2 ps under the limit.
- The top's design-rule check ran on 126 of the die's 630 windows, as the
  command draws them. Three more draws (`signoff run --only drc --seed N`
  for seeds 2 to 4 on release 1.4's layout) passed on 126 windows each, and
  the four draws together cover 227 of the 630 windows, counted by the
  windows' clipped extents. Later draws added ever fewer new windows (28 for
  seed 4), and the other 403 windows were not checked.
- The detailed route stops after a fixed number of passes (30 for the tile,
  16 for the top, 20 in the later stages on the routed top) and one short round
  of rip-up and reroute, whose result the top keeps only when it has fewer
  violations than its input. The top of release 1.0 reached 0 after 14
  passes and needed no round, the ECO stage's route of release 1.1 after 10
  passes, the second stage's route of release 1.2 after 4, and the slew
  stage's route of release 1.3 after 6, and its second round in release 1.4
  after 4.
- On the earlier RTL, another draw of mutants (`--seed 2`) brought the
  tile's control mutants to 15 of 20 (bar 14), and the five control
  survivors held an accumulator clock gate open or dropped its reset term.
  On the present RTL the default draw (CI run on `ed94473`) leaves one
  control survivor at the top (the reset term of an accumulator's gate
  enable inverted, in `u_tile2`) and two at the tile (an accumulator's gate
  enable with its epoch term stuck at 1, and a term's enable pipeline that
  loses its reset). An open gate only costs power, because the contribution
  is zero then. A lost reset of the enable pipeline leaves old enable bits
  for the first cycles after a core reset, which no reset case of the bench
  showed at a port. The bench may not reach inside the design to watch
  either, so they stay survivors, and the weakness is listed here.
- The constraints set no clock-path slew limit, so no own clock-slew script
  is needed; the sign-off command's clock slew check (60 ps at TT) applies.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the bench, coverage and mutants at both levels with the `signoff`
command, the tile flow through global placement with `signoff run --early` on
it, the top's synthesis with `signoff run --early` on the netlist, and the
floorplan and scan target check on both, including its run on a broken
database, which must fail. It takes about 8 minutes on 15 cores (the function checks run beside the
flows).

Other targets:

| Target | What it builds |
|---|---|
| `make vectors` | the bench vectors in `tests/cases/` from the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make tile-place` | the tile through detailed placement (`build/nlc_tile/3_place.odb`) |
| `make tile-cts`, `tile-route`, `tile-final` | the tile's clock tree, routing, fill and GDS |
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-skew`, `top-slew`, `top-trim`, `top-final` | the top's clock trees, routing, the four stages on the routed database (the ECO stage's repair and new route of the data nets, the clock corrections, the slew, capacitance and setup repair by sizing, then the sizing in place of the last misses, each of the last three with a route of the changed nets), fill, the RTL names of the LMS sum registers, and GDS |
| `make top-place` | the top through detailed placement (`build/nlc_top/3_place.odb`) |
| `make signoff` | both levels to GDS, `signoff run --record` at the tile and then the top, the own checks and the hand-off views (`scripts/signoff.sh`); it writes `runs/signoff.csv` |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make stage-slack` | the routed tile's worst setup (SS) and hold (FF) slack by pipeline stage (`runs/2026-12-26-tile-stage-slack.rst`) |
| `make load-report` | the load count of every tile datapath register after placement and on the final tile (`runs/2026-12-26-tile-register-loads.rst`) |
| `make spine-wires` | the routed length of the top's broadcast nets by layer, and the east-west wires across each tile column (`runs/2026-12-27-top-spine-wires.rst`) |
| `make bumps` | the top's IR feed points (`signoff/nlc_top.bumps.toml`, generated, committed) |

`build/` holds every result and may be a link to a cache folder. A stage is
redone when the content of its inputs changes, not their dates.

## Tools

The flow needs the tools of this machine on `PATH`: the `signoff` command
(the project's sign-off, configured in `signoff/`), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3.11. The PDK is ASAP7 as
ORFS ships it. `.ci/run` installs the Debian packages that it needs.
