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

Figures are from the commit that adds this table. The tile's come from a
whole `signoff run signoff/nlc_tile.toml` on the tile that `make tile-final`
routed with the flow of commit `be1fda6` (project build, not a clean
checkout), which gave "SIGNOFF PASS nlc_tile: 27 passed"
(`runs/2026-12-25-tile-hold-buffer-cells.rst`). The top's come from the
flow's reports of the project build on that tile, and the bench figures
from `signoff run --only lock,design,bench,coverage,mutants` at both levels.
The top has no final database and no whole sign-off run, so the design is
not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 8.5 GS/s | 8.5016 GS/s | bench, `test=workload` |
| Latency, input register to output register | exactly 16 cycles | 16 | bench, every run |
| Bit-exact against the model | every port, every cycle | 12 of 12 runs pass | bench |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.0% branches; tile 100%, 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 18 of 20 | signoff mutants, default draw |
| Tile cells | planned 26,000 | 25,400 (NUM_TERMS 4) | tile synthesis |
| Top's own cells | estimated 13,000 | 19,836 | top synthesis |
| Die | 2:1, fixed at RTL freeze | 340.74 x 170.37 um | outline, fixed at RTL freeze (`054e06b`) |
| Tile utilization | 60% | 60.2% placed, 65.6% routed | floorplan check, `make check-utilization-tile` |
| Top utilization of placeable area | 52% | 51.6% at floorplan, 55.7% placed | floorplan check |
| Placed setup at SS, ideal clocks | no worse than about -47 ps | tile +6.9 ps, top -23.5 ps | flow placement reports (`make tile-place`; top: scratch build of `ff1cef3`, `runs/2026-12-25-top-scan-spine.rst`) |
| Setup at SS, 941 ps | met in both modes | tile +16.5 ps func, +7,429 ps shift; top -10.9 ps at global route | tile: whole `signoff run`; top: flow report of the scratch build of `ff1cef3` (`runs/2026-12-25-top-scan-spine.rst`) |
| Hold at FF | met in both modes | tile +8.9 ps func, +8.8 ps shift; top +4.4 ps at global route | tile: whole `signoff run`; top: flow report of the scratch build of `ff1cef3` (`runs/2026-12-25-top-scan-spine.rst`) |
| Data path register loads, tile | at most 16 | 16 | `make check-loads` on the routed tile |
| SLVT share | at most 28% a level | 0% | Vt check |
| Static IR drop | 3% a rail (1.0% tile, 2.0% top) | tile 0.27% (14.8 mW), top not run | tile: whole `signoff run` |
| Scan chains | at most 1,200 flip-flops | tile 4 x 562 at most | floorplan check |


## Status

The design is not signed off. The tile has a whole sign-off run that gave
SIGNOFF PASS on the project build (not a clean checkout). The top has no
final database. `make signoff` (below) has been started from a clean
checkout, and no run of it has yet reached the top's final stage
(`runs/2026-12-25-top-route-clean-checkout.rst`).

RTL freeze is declared at commit `054e06b`, the last commit that changed
`rtl/`. The outline is fixed with it (die 340.740 x 170.370 um, tile
69.606 x 79.920 um; *Boylebrook-NLC design plan*, section Outline at RTL
freeze). From here on an RTL change needs a reason from a report, a review
finding or a failing test.

Closed so far: the specification, the review table, the reference model and
its vectors, the RTL at full size, the testbench with twelve runs, coverage
and mutants in CI, the constraints of both levels and modes, the tile flow to
GDS with its sign-off run, the top flow through global route, the IR feed points of the top, and these
own checks, each with a run on a bad input that must fail:

| Check | Target | Negative run |
|---|---|---|
| `make scan-shift` | a pattern through every chain of both final netlists | `make scan-shift-negative` |
| `make check-floorplan-tile`, `check-floorplan-top` | floorplan and scan targets (CI) | `make check-floorplan-negative` |
| `make flat-timing` | the top with all eight tiles flat, SS and FF, both modes | `make flat-timing-negative` |
| `make xcheck` | four-state Icarus run, no control output unknown after reset | `make xcheck-negative` |
| `make check-vt` | SLVT at most 28% of cells at each level | `make check-vt-negative` |
| `make check-loads` | at most 16 loads on every tile datapath register | `make check-loads-negative` |
| `make check-utilization` | utilization at each level against 1.2 times its starting value | `make check-utilization-negative` |

Open:

- The top has no final database, GDS or whole sign-off run. Its placed
  timing now meets the bound (-23.5 ps against about -47 ps; -75.9 ps
  before), and its global route closes with 0 overflow, setup -10.9 ps at
  SS on the east tiles' scan inputs and hold +4.4 ps at FF
  (`runs/2026-12-25-top-scan-spine.rst`). In the clean-checkout run its
  detailed route reached 4 violations (M2 shorts in the spine) after 17
  passes in 2 h 18 min and then stopped before the rip-up round on an
  escaped net name, so no routed database was written
  (`runs/2026-12-25-top-route-clean-checkout.rst`). Flat timing and the
  scan shift simulation have not run on the top's final netlist, and
  `signoff/pending` lists what fails for that reason.
- The ECO stage's route of changed nets does not work on these databases:
  on the routed tile, two hold buffers took the router from 0 to 255
  violations, and it stopped twice on DRT-1231 at flip-flops that the
  repair had not touched. The stage therefore repairs only real setup or
  hold misses of the routed top, which may then fail
  (`runs/2026-12-25-top-route-clean-checkout.rst`).
- The tile's inputs now keep 5 ps of the 20 ps hold margin, so the top must
  give more hold delay at the tile pins. Flat timing of the top with this
  tile has not run, so whether 5 ps covers the difference between the tile
  alone and the tile in the top is not known
  (`runs/2026-12-25-tile-hold-buffer-cells.rst`).
- The detailed route at both levels stops after a fixed number of passes
  (30 for the tile, 16 for the top) and one short round of rip-up and
  reroute, and the later stages go on with what is left. The count stands
  in the stage summary and the router's report, and the sign-off run's DRC
  and LVS judge the layout.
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
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final` | the top's clock trees, routing, timing ECO on the routed database, fill and GDS (not yet run to the end) |
| `make top-place` | the top through detailed placement (`build/nlc_top/3_place.odb`) |
| `make signoff` | both levels to GDS, `signoff run` at both levels and the own checks (`scripts/signoff.sh`) |
| `make bumps` | the top's IR feed points (`signoff/nlc_top.bumps.toml`, generated, committed) |

`build/` holds every result and may be a link to a cache folder. A stage is
redone when the content of its inputs changes, not their dates.

## Tools

The flow needs the tools of this machine on `PATH`: the `signoff` command
(the project's sign-off, configured in `signoff/`), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3.11. The PDK is ASAP7 as
ORFS ships it. `.ci/run` installs the Debian packages that it needs.
