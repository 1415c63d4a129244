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

Figures are from the commit that adds this table. Both levels come from
one `make signoff` of a clean checkout (commit `d34c17a`), which took them
to GDS and ran `signoff run` whole at each level and the own checks below
(`runs/2026-12-25-release-to-gds.rst`). It gave "SIGNOFF PASS nlc_tile: 26
passed" and "SIGNOFF FAIL nlc_top". Run again on the same layout with the
tile's sign-off first and the top's configuration of `db2c5ff`, it gave
"SIGNOFF PASS nlc_tile: 25 passed" and "SIGNOFF OPEN nlc_top (not signed
off): 21 passed; open: macros, routing, ir, lvs, slack, clocks,
electrical", so the design is not signed off. The bench figures come from
the same runs.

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
| Tile utilization | 60% | 60.2% placed, 65.6% final (ceiling 72%) | floorplan check, `make check-utilization` |
| Top utilization of placeable area | 52% | 51.6% at floorplan, 59.9% final (ceiling 62.4%) | floorplan check, `make check-utilization` |
| Placed setup at SS, ideal clocks | no worse than about -47 ps | tile +6.9 ps, top -23.5 ps | flow placement reports (`make tile-place`; top: scratch build of `ff1cef3`, `runs/2026-12-25-top-scan-spine.rst`) |
| Setup at SS, 941 ps | met in both modes | tile +16.5 ps func, +7,429 ps shift; top -80.3 ps func (east tiles' scan inputs), +3,772 ps shift; flat -179.4 ps | whole `signoff run` at each level; `make flat-timing` |
| Hold at FF | met in both modes | tile +8.9 ps func, +8.8 ps shift; top -7.3 ps in both modes (7 endpoints); flat -8.0 ps, +13.5 ps at paths that end in the tiles | whole `signoff run` at each level; `make flat-timing` |
| Data path register loads, tile | at most 16 | 16 | `make check-loads` on the final tile |
| SLVT share | at most 28% a level | 0% at both levels | `make check-vt` on the final databases |
| Static IR drop | 3% a rail (1.0% tile, 2.0% top) | tile 0.27% (14.8 mW); top 60.6% VDD, 53.5% VSS (232.0 mW) | whole `signoff run` at each level |
| Scan chains | at most 1,200 flip-flops | tile 4 x 562 at most, top 40 chains of 405 to 562; shift passes on both final netlists | floorplan check, `make scan-shift` |


## Status

The design is not signed off. `make signoff` (below) has run once from a
clean checkout (`d34c17a`, then `0ffb546` with the configuration of
`db2c5ff` for the sign-off): both levels reached GDS, the tile's whole
sign-off run gave SIGNOFF PASS, and the top's gave SIGNOFF OPEN, with every
miss listed with its figure and cause in `signoff/pending`. Flat timing
fails (setup -179.4 ps at SS, hold -8.0 ps at FF)
(`runs/2026-12-25-release-to-gds.rst`).

RTL freeze is declared at commit `054e06b`, the last commit that changed
`rtl/`. The outline is fixed with it (die 340.740 x 170.370 um, tile
69.606 x 79.920 um; *Boylebrook-NLC design plan*, section Outline at RTL
freeze). From here on an RTL change needs a reason from a report, a review
finding or a failing test.

Closed so far: the specification, the review table, the reference model and
its vectors, the RTL at full size, the testbench with twelve runs, coverage
and mutants in CI, the constraints of both levels and modes, both flows to GDS
from a clean checkout, the tile's sign-off, the IR feed points of the top,
and these own checks, each with a run on a bad input that must fail:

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

- The top's sign-off misses (`signoff/pending`). Setup on the east tiles'
  scan paths (-80.3 ps at SS; -179.4 ps flat): the setup repair of the
  clock-tree and global-route stages removed 14 of the spine's repeaters,
  which looked faster under estimated parasitics, and left up to 303 um of
  wire before a tile pin. Hold -7.3 ps at FF after routing (+4.4 ps at
  global route). 101 pins over the slew limit on high-fanout nets of the
  spine. 18 router violations in one spot of the spine at x = 108 um. Port
  skew of core_clk 54.1 ps against 47.05 ps. Static IR drop 60.6% in the
  head at the die's west edge. The routing copy of the tile abstract,
  whose M5 obstruction differs from the delivered one. (The run's 3,186
  clock-domain crossings, 5 constant outputs and 17 unread inputs are
  answered in the configuration: the two clocks are related, as the plan
  times them, and the bits are those that the interface leaves constant or
  unused.)
- The top's design-rule check ran on 126 of the die's 630 windows, as the
  command draws them; the other windows were not checked.
- The ECO stage passes the routed database through: its route of changed
  nets does not work on these databases. On the routed top, 32 resized
  cells and 11 hold buffers stopped the router twice on DRT-1231 at scan
  enable pins, and the third attempt stood at 844 violations after 8
  passes, against 18 before; on the routed tile, two hold buffers took it
  from 0 to 255. `ECO_REPAIR=1 make top-eco` still runs the repair and its
  route (`runs/2026-12-25-release-to-gds.rst`).
- The detailed route stops after a fixed number of passes (30 for the tile,
  16 for the top) and one short round of rip-up and reroute. On the top
  the round made it worse (4 violations before, 18 after), and the stage
  keeps the round's result; the count stands in the stage summary and the
  router's report, and the sign-off's routing, DRC and LVS judge it.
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
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final` | the top's clock trees, routing, timing ECO on the routed database (passes the database through unless `ECO_REPAIR=1` is set), fill and GDS |
| `make top-place` | the top through detailed placement (`build/nlc_top/3_place.odb`) |
| `make signoff` | both levels to GDS, `signoff run --record` at the tile and then the top, and the own checks (`scripts/signoff.sh`); it writes `runs/signoff.csv` |
| `make bumps` | the top's IR feed points (`signoff/nlc_top.bumps.toml`, generated, committed) |

`build/` holds every result and may be a link to a cache folder. A stage is
redone when the content of its inputs changes, not their dates.

## Tools

The flow needs the tools of this machine on `PATH`: the `signoff` command
(the project's sign-off, configured in `signoff/`), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3.11. The PDK is ASAP7 as
ORFS ships it. `.ci/run` installs the Debian packages that it needs.
