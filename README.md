# Boylebrook-NLC

Boylebrook-NLC is the IF nonlinearity post-corrector for one polarization of
a full-band satellite digitizer, hardened in ASAP7 at 1.0625 GHz. Every cycle
it takes eight 12-bit ADC samples and hands eight 14-bit corrected samples to
the channelizer 16 cycles later. A selected-term Volterra model regenerates
the second- and third-order intermodulation of the LNA and ADC, subtracts it,
and keeps its coefficients tracking by sign-error LMS. Eight correction tiles
(`nlc_tile`, one output phase each, hardened once and placed eight times) sit
in a top (`nlc_top`) that holds the sample history, four delay rings of two
SRAMs each, the kernel store and the AXI4-Lite registers.

![The placed top: the head with the kernel store and ring SRAMs at the west end, eight tiles in two rows around the spine, pass-through regions in the middle channel](runs/nlc_top_place.png)

The specification is in `doc/`: *Boylebrook-NLC design plan* (`doc/plan.rst`),
*Boylebrook-NLC interface* (`doc/interface.rst`, ports, registers and the
timing of every action) and *Boylebrook-NLC design review*
(`doc/design_review.rst`).

## Targets and results

The figures below come from the last `make signoff` that reached sign-off at
both levels, a clean checkout with the layout of commit `d34c17a` and the
sign-off of `0ffb546` with the configuration of `db2c5ff`
(`runs/2026-12-25-release-to-gds.rst`). It gave "SIGNOFF PASS nlc_tile: 25
passed" and "SIGNOFF OPEN nlc_top (not signed off): 21 passed; open:
macros, routing, ir, lvs, slack, clocks, electrical". The closure run of
`789e76d` changed the top's grid, tree, constraints and placement, and its
detailed route was stopped before sign-off
(`runs/2026-12-26-top-closure-run.rst`); its flow figures stand in the
column "Closure run". The tile's layout is the same in both, and its
sign-off on the new views gave "SIGNOFF PASS nlc_tile: 27 passed" with the
lock judged.

| Target | Limit | Measured | Closure run | Source |
|---|---|---|---|---|
| Throughput | at least 8.5 GS/s | 8.5016 GS/s | 8.5016 GS/s | bench, `test=workload` |
| Latency, input register to output register | exactly 16 cycles | 16 | 16 | bench, every run |
| Bit-exact against the model | every port, every cycle | 12 of 12 runs pass | 12 of 12 | bench |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.0% branches; tile 100%, 100% | | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 18 of 20 | | signoff mutants, default draw |
| Tile cells | planned 26,000 | 25,400 (NUM_TERMS 4) | 25,400 | tile synthesis |
| Top's own cells | planned 19,836 (first estimate 13,000) | 19,853 | 19,836 | top synthesis |
| Die | 2:1, fixed at RTL freeze | 340.74 x 170.37 um | same (goal passes at the tile) | outline, fixed at RTL freeze (`054e06b`) |
| Tile utilization | 60% | 60.2% placed, 65.6% final (ceiling 72%) | same layout | floorplan check, `make check-utilization` |
| Top utilization of placeable area | 52% | 51.6% at floorplan, 59.9% final (ceiling 62.4%) | 56.7% placed, 63.9% at global route | floorplan check, `make check-utilization`; flow reports |
| Setup at SS, 941 ps | met in both modes | tile +16.5 ps func, +7,429 ps shift; top -80.3 ps func (east tiles' scan inputs), +3,772 ps shift; flat -179.4 ps | top +13.4 ps after the tree, -41.3 ps at global route | whole `signoff run` at each level; `make flat-timing`; flow reports |
| Hold at FF | met in both modes | tile +8.9 ps func, +8.8 ps shift; top -7.3 ps in both modes (7 endpoints); flat -8.0 ps | top +3.1 ps after the tree, -7.1 ps at global route | whole `signoff run` at each level; `make flat-timing`; flow reports |
| Port skew of core_clk at SS | 47.05 ps | 54.1 ps | port registers within 14.3 ps of the mean after the tree | sign-off clocks; flow reports |
| Data path register loads, tile | at most 16 | 16 | 16 | `make check-loads` on the final tile |
| SLVT share | at most 28% a level | 0% at both levels | | `make check-vt` on the final databases |
| Static IR drop | 3% a rail (1.0% tile, 2.0% top) | tile 0.27% (14.8 mW); top 60.6% VDD, 53.5% VSS (232.0 mW) | top grid analysed at 2.95% VDD, 5.01% VSS (estimate) | whole `signoff run` at each level; `runs/2026-12-26-top-ir-head-grid.rst` |
| Router violations, top | none | 18 | 3,690 after 8 passes, stopped | flow reports |
| Scan chains | at most 1,200 flip-flops | tile 4 x 562 at most, top 40 chains of 405 to 562; shift passes on both final netlists | | floorplan check, `make scan-shift` |

## Status

The design is not signed off, and release 1.0 is not declared. The tile is
signed off: its whole sign-off on the current views gave SIGNOFF PASS with
the lock judged, and `signoff run --release` gave "SIGNOFF PASS nlc_tile:
28 passed". The top has no routed layout of the current flow, so
`make views` has not yet run on a final top of it. The best routed
database of the top is the layout of `d34c17a`, whose sign-off stands
above. Every miss of the top
stands in `signoff/pending` with its best figure, its cause and the attempts
made. The closure run's detailed route stood at 3,690 violations after 8
passes and was stopped, because the slew repair's buffers and the keep-outs
under the spine's M5 straps crowd the spine where the buses leave the head
(`runs/2026-12-26-top-closure-run.rst`).

RTL freeze is declared at commit `054e06b`. The outline is fixed with it
(die 340.740 x 170.370 um, tile 69.606 x 79.920 um; *Boylebrook-NLC design
plan*, section Outline at RTL freeze). One RTL change has followed, with a
report as its reason: `ceef206` takes the kernel controller's start test
from the LMS epoch end alone, after the sign-off's timing report showed the
path from `set_change_busy` running 205 um to `u_lms` and back
(`runs/2026-12-26-top-setup.rst`).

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
| `make xcheck` | four-state Icarus run, no control output unknown after reset | `make xcheck-negative` |
| `make check-vt` | SLVT at most 28% of cells at each level | `make check-vt-negative` |
| `make check-loads` | at most 16 loads on every tile datapath register | `make check-loads-negative` |
| `make check-utilization` | utilization at each level against 1.2 times its starting value | `make check-utilization-negative` |
| `make check-scan-paths` | the structure behind the functional false paths on the tiles' scan paths, on both final databases | `make check-scan-paths-negative` |
| `make stage-slack` | every routed tile register in one pipeline stage, worst slack by stage | `make stage-slack-negative` |

Open:

- The top's sign-off misses (`signoff/pending`), last judged on the layout
  of `d34c17a`. The current flow answers each at its cause, and none of
  the answers has been judged by a sign-off yet:
  - Static IR drop 60.6%: the head's spine rows had no M1 to M2 vias, and
    the grid was too weak for the head's 143 mA. The new grid analyses at
    2.95% and 5.01% on that layout. The locked limits add 5 mW to each ring
    SRAM's own power, which makes it 10.9 mW where the requirements take
    5 mW for IR analysis (1.63% and 2.39% at 5 mW).
  - Setup -80.3 ps and output setup -49.7 ps on the east tiles' scan paths:
    setup on them is false in functional mode now, with its proof in
    `make check-scan-paths`, and the spine's repeaters are kept. The ring
    paths (-41.3 ps at global route in the closure run) are still open.
  - Hold -7.3 ps at FF: the ECO stage now repairs on the routed wires and
    routes the changed nets. A hold-only ECO on the last layout left 1
    router violation against 18; the full repair has not been routed.
  - Port skew 54.1 ps: the tree aligns the port registers by leaf (14.3 ps
    worst after the tree).
  - The tile abstract: the tile's flow writes the band-only abstract that
    the top reads.
  - Slew and routing: the keep-outs and the slew margin of 35% that the
    closure run tried crowded the spine. The flow now has no keep-outs and
    a margin of 25%, which a trial from the closure run's scan stage took
    to global route at -0.7 ps setup, +10.5 ps hold and 63.0% utilization
    with no slew miss. Its route left 1,220 violations after 5 passes,
    1,074 of them in one square of the spine at x 100 to 120 um, where 48
    spine repeaters stood in one bin. The repeaters are now spread and
    smaller, which a last trial took to global route at -6.1 ps, +6.4 ps
    and 62.8%, with that square 5% lighter; it was not routed
    (`runs/2026-12-26-top-closure-run.rst`).
- The `axi_clk` tree's second level stands in the spine at x = 120 um and
  drives its leaves in the head up to 116 um away (355 to 393 ps of slew at
  their inputs at global route).
- The tile's view sets no transition limit at its input pins. In the last
  layout 344 nets reached over 320 ps at a tile pin at SS (829 ps at
  `u_tile0/feed_data[15]`), which only flat timing sees.
- The top's design-rule check ran on 126 of the die's 630 windows, as the
  command draws them; the other windows were not checked.
- The detailed route stops after a fixed number of passes (30 for the tile,
  16 for the top) and one short round of rip-up and reroute, whose result the
  top keeps only when it has fewer violations than its input.
- Under another draw of mutants (`--seed 2`) the tile's control mutants reach
  15 of 20 (bar 14). The gating run adapts through valid gaps before its last
  read-back, which catches an accumulator that adds on invalid words. The five
  control survivors hold an accumulator clock gate open or drop its reset
  term. An open gate only costs power, because the contribution is zero then,
  and every core reset is followed by a load whose restart clears the
  accumulators, so no port shows either change. The bench may not reach
  inside the design to watch the gate, and the tool's proof ends in "Networks
  are not equivalent" within the first two cycles, so they stay survivors.
  The default draw leaves survivors of the same kind at both levels.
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
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final` | the top's clock trees, routing, timing ECO on the routed database, fill and GDS |
| `make top-place` | the top through detailed placement (`build/nlc_top/3_place.odb`) |
| `make signoff` | both levels to GDS, `signoff run --record` at the tile and then the top, the own checks and the hand-off views (`scripts/signoff.sh`); it writes `runs/signoff.csv` |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make stage-slack` | the routed tile's worst setup (SS) and hold (FF) slack by pipeline stage (`runs/2026-12-26-tile-stage-slack.rst`) |
| `make load-report` | the load count of every tile datapath register after placement and on the final tile (`runs/2026-12-26-tile-register-loads.rst`) |
| `make bumps` | the top's IR feed points (`signoff/nlc_top.bumps.toml`, generated, committed) |

`build/` holds every result and may be a link to a cache folder. A stage is
redone when the content of its inputs changes, not their dates.

## Tools

The flow needs the tools of this machine on `PATH`: the `signoff` command
(the project's sign-off, configured in `signoff/`), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3.11. The PDK is ASAP7 as
ORFS ships it. `.ci/run` installs the Debian packages that it needs.
