Boylebrook-NLC design plan
==========================

Boylebrook-NLC is the IF nonlinearity post-corrector for one polarization of
the full-band satellite digitizer. Every ``core_clk`` cycle it takes eight
12-bit samples from the ADC deserializer and hands eight 14-bit corrected
samples to the channelizer, exactly 16 cycles later, so it sustains 8.5 GS/s
at 1.0625 GHz. A selected-term Volterra model regenerates the second- and
third-order intermodulation of the LNA and ADC from delayed samples and
subtracts it. Sign-error LMS keeps the coefficients tracking, with an error
taken from the corrected output through a filter whose zeros software puts
on the wanted signal, so that only the remaining intermodulation shows.

The design has two sign-off levels. ``nlc_tile`` computes one output phase
and is hardened once and placed eight times (``u_tile0`` to ``u_tile7``).
``nlc_top`` holds the sample history, four long-lag delay rings, the kernel
store, the LMS update, the AXI4-Lite registers and the eight tiles. The
port-level behaviour, the register map and every timing rule are in
*Boylebrook-NLC interface*. This document explains how the design meets them.

Arithmetic
----------

Samples and products stay at 12 bits (LSB 2^-11). A product of two samples is
rounded to nearest-even at 12 bits, and its one overflow (-1 times -1)
saturates. A three-factor term rounds after each product. The tiles use the
16 most significant bits of each coefficient (Q1.15), while the top keeps 24
bits (Q1.23) so that small LMS steps are not lost. The coefficient product is
exact at 28 bits, the adder tree is exact at 31 bits, and only the final sum
is rounded to the output LSB. The output LSB equals the input LSB, which
leaves the 14-bit output two bits of headroom. With every term disabled the
output is the sign-extended input.

An accumulator adds a basis of at most 2,047 for each sampled word, and an
epoch of 1,024 cycles holds 64 sampled words, so it reaches at most 131,008
(18 bits), and the sum over eight tiles at most 1,048,064 (21 bits). The
accumulators keep 24 bits and the sum 27, which leaves room to spare.

As an example, take one term x[n] * x[n-3] with a coefficient of -0.05,
held as -419,430 in Q1.23, and the samples 0.5 and 0.25. The basis is 0.125
(256 LSB). The tiles see the coefficient as -1,639 in Q1.15, the exact
product is -419,584 in units of 2^-26, and it rounds to -12.8, so -13 output
LSB. The output is x[n] + 13 LSB.

LMS error
---------

Correlating each basis with the sign of the whole output does not find the
distortion. The output is mostly the wanted signal, so for an odd-order
basis sign(y) b is about |x|^3 in nearly every sample and the coefficient
walks to its limit, and for an even-order basis and a symmetric signal the
product averages to zero. The error must come from a part of the band that
the wanted signal leaves free. A fixed band does not serve a full-band
digitizer, whose transponders can lie anywhere, and the frequency plan is
known to software, not to the design. So the error is the output through a
filter whose zeros software sets (``EFILT``), one pair per section of a
five-section cascade. Section k multiplies by (a_k - 2 cos 2 pi f)/4, with
a_k from -2 to 2 in steps of 1/4, which puts its zeros anywhere from 0 to
1/2 cycles a sample in 17 steps (0, 0.080, 0.115, 0.143, 1/6 and so on to
1/2). After reset every a_k is 2, which is the error of earlier releases,
the output's tenth difference. The interface gives the exact arithmetic, the
rules for a setting and four cases.

A programmable filter with a multiplier per tap would let software place
any band, but it costs several multipliers, and rounded taps leave a stop
band far shallower than exact zeros do. The update correlates the
unfiltered basis with the filtered error, so it is a least-squares fit
weighted by H(f), not by H(f)^2, and leakage of the wanted signal through a
shallow stop band moves the odd-order coefficients. Sections with exact
integer arithmetic have exact zeros, and the coarse grid of a_k needs only a
shift or two of the sample. Five sections reach the interface's four cases:
a double zero on each wanted tone of the last two cases, the zeros at zero
frequency for the first two, and one section at a_k = 2 in every case (which
keeps zero frequency, where every even-order basis has its mean, out of the
error) leave at most 3.7e-4 of the peak gain on the tones. Five sections
cover one tone anywhere, or a band about 0.03 cycles a sample wide, but
only about half of all pairs of distant tones, and more sections would
need more units in the same ten edges. The synthesized
error unit is larger than the fixed filter's, and the section on the size of
the top's own logic gives the figures.

Two rules follow from the update being a fit weighted by H(f). H(f) must not
be negative anywhere, or the update runs away, so every a_k between -2 and 2
and a_k = -2 come in pairs (double zeros), and the zeros must cover the
wanted signal. For a signal that fills a band, the zeros are spread over it,
and a band between two zeros also sees little (a_k = 2, 2, 2, 1, 1, with
zeros at 0 and 1/6, leaves at most 6e-5 of the peak from 0.10 to 0.13).

A sign taken of a skewed error drifts. When an even-order residual makes
the error's distribution lopsided, the mean of its sign is not zero, and
that mean times the mean of x^2 pushes the coefficient on. So the last
section rounds down and adds 0 or 1 from a 16-bit LFSR, which gives the
error a mean of zero against the exact quotient. A dither of -2 to 1 had a
mean of -1/2 and pulled x^2 down in every case, and a wider one slowed x^3
in the fourth interface case, whose filter output near its fixed point is
only a few units.

The cascade works on the sampled word and the five samples on either side,
scaled by 2^5 and 20 bits wide. Each section forms (A u[i] - 4 u[i-1] - 4
u[i+1] + 8)/16 with A = 4 a_k, a shift of u, so its gain is at most one and
the window never overflows. Eight section units work on half of the
window's 16 inner positions at a time, one section in two edges, so the
five sections take edges 17 to 26. The window's inner positions sit in two
banks of eight that swap at every section edge, so each half is in front of
the units in turn without multiplexers, and the value that the low half
overwrote at its edge waits in one register for the high half. The
section's controls (the shifts and signs of a_k, and which half) are
decoded one edge ahead and registered, because decoding them on the edge
that uses them left the first placement 429 ps short at the units. Eight
filters, one a phase, would cost far more in a top that is near its
utilization ceiling, so we form the error for one word in 16 with one
filter. The LMS unit marks the sampled word at stage 10 on a broadcast line
to the tiles (``lms_sample``). At its stage 15 and 16 edges the error unit,
which reads the output collect and transport registers and so sits with
them, copies the previous word's last five outputs, the word's eight and
the next word's first five, and takes the ``EFILT`` setting. Phases 0 to 3
are finished at stage 25 and phases 4 to 7 at stage 26, and all eight signs
reach the tiles from a register at stage 26, two bits a tile
(``lms_error``, nonzero and negative), zero in every other cycle. Each tile
holds the sampled word's bases and term enables from stage 12. Its pin
register takes the sign at stage 27, the edge at which the interface counts
the add, and the accumulator register follows one edge later. That is the
edge at which the next sampled word's bases replace the held ones, so the
accumulators still read the old ones. The tile registers the epoch and
restart strobes at its pins in the same way, so its snapshot and its clear
act one edge after the boundary and the restart edges, in step with the
add. One word in 16 gives each term 512
products an epoch, so for the same speed ``CTRL.STEP`` must be 4 smaller
than a full-rate update would need.

A set change now settles for 27 cycles. The first word of a new set has
outputs of the old set in its error window, so its contribution lands at
the restart edge and is cleared with the old epoch.

Pipeline
--------

Latency is counted from the input register (stage 0) to the output register
(stage 16). Every term uses every stage, so both polarizations reach the
channelizer aligned.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Level
   * - 0
     - input register next to the ADC pins
     - top
   * - 1
     - window (the last 23 samples), ring write and ring read address
     - top
   * - 2
     - feed register: window copy, four ring words aligned by lag mod 8, term enables
     - top
   * - 3
     - tile input register (16 short lags, 4 ring samples, enables, valid)
     - tile
   * - 4
     - factor registers, three 20-to-1 selects per term
     - tile
   * - 5, 6
     - first product, then rounded and saturated
     - tile
   * - 7, 8
     - second product, then rounded basis (two-factor terms delayed)
     - tile
   * - 9, 10
     - coefficient product, partial then exact
     - tile
   * - 11, 12
     - adder tree, carry-save then final add
     - tile
   * - 13
     - subtract, round and saturate, tile output register
     - tile
   * - 14
     - output collect register in the spine
     - top
   * - 15
     - output transport register
     - top
   * - 16
     - output register next to the channelizer pins
     - top

The tile delays x[n] from stage 3 to stage 13 for the subtraction, and each
basis from stage 8 to stage 11. A sampled word's bases wait from stage 12 in
a hold register until its error sign comes back at stage 27.
Windows and rings advance only on valid words. The compute pipeline runs
every cycle, and valid travels with the data.

Each term carries one enable bit per stage beside its data. The enable is
not gated, and each stage of the term is clock gated by the enable arriving
at it, so samples already in flight drain when a term is disabled and a newly
enabled term fills with its own first sample. The adder tree takes zero from
a term whose enable is low. Each accumulator's clock gate opens when
adaptation, a nonzero error sign and the held enable of its term are all on,
at an epoch clear, and during reset, because a synchronous reset needs a
clock edge to act.

A word's coefficients are applied at stage 9, seven cycles after its lags and
enables are fixed at stage 1. So the top delays the coefficients of the
working copy by seven registers on their way to the tiles, and the last one
drives the tile pins. That keeps the delay out of the eight tiles and makes a
set change land on one word in every field.

Units
-----

Top:

- input register, window and feed registers, next to the west edge;
- four ring controllers, each with two ``fakeregfile_128x64`` behind one
  wrapper, a 7-bit write pointer, the kept word and the kept word offset;
- the shared word count (saturating at 128) that zeroes ring samples from
  before the first word after reset;
- the kernel controller with the ``fakeram7_64x256`` store behind its
  wrapper, the working copy, the loaded flag and index, and the coefficient
  delay;
- the LMS unit: epoch counter, sample counter, snapshot readout, 27-bit sum,
  shift, 24-bit saturating update and commit;
- the LMS error unit: the sampled word's window, the five-section error
  filter with its eight section units, and the sign register toward the
  tiles;
- the AXI4-Lite register block on ``axi_clk`` and the request handshake into
  the core;
- reset distribution for both domains;
- output collect, transport and output registers;
- the two pass-through stages.

Tile: input registers, factor selects, product chain, coefficient
multipliers, adder tree, subtract and saturate, the enable pipeline with its
clock gates, the hold register of the sampled word's bases, and the LMS
accumulators with their snapshot bank and readout.

The LMS readout after a boundary at edge b sends one term index per cycle
from edge b+1. Each tile returns that term's snapshot from a register two
cycles later, and the top captures the eight values, adds them in two stages
(first the four tiles of the west half and of the east half, then the two
halves, so that each first sum takes its inputs from nearby tiles), shifts
and saturates. The last of eight terms is ready at edge b+14, and the
commit at edge b+16 writes all of them into the working copy in one cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_ring0`` to ``u_ring3``, two macros each
     - ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um)
     - 128 words of 96 bits (8 samples), 48 bits in each macro, 1,024 samples a ring
   * - ``u_kernel``
     - ``fakeram7_64x256`` (single port, 33.25 x 46.8 um)
     - 64 sets of coefficients, lags and enables

A ring writes the input word at its write pointer at stage 1 and reads the
word q = lag div 8 words back at the same edge. Because lags run from 16 to
1,023, q lies between 2 and 127 and the read never meets the word being
written. The word read for the previous valid input is kept, so a lag that is
not a multiple of 8 takes its low phases from the kept word. A ring macro is
read on valid words only and holds its read data until the next read, so the
kept register simply copies the macro's output every cycle and still holds
the previous valid word's read when a word reaches the feed stage. That saves
the load enable on 384 flip-flops a ring.

The kernel controller keeps the active set in a 256-bit working copy. The
store has whole-word writes only, so a switch writes the whole working copy
back before it reads the new set. The order of operations on the single port
is given in *Boylebrook-NLC interface*, section Kernel controller.

Neither macro ships a behavioural model with its LEF pins, so we wrote one
for each in ``tb/macros/``. The read data of both is registered at the read
clock edge and holds until the next read. Both have typical timing views
only, so their timing carries the 10% derate, and figures that rest on them
are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Loads
   * - ``core_clk``
     - 941 ps
     - port at the north edge centre
     - top registers, tile clock pins, SRAMs
   * - ``axi_clk``
     - 1,882 ps
     - port next to the AXI pins
     - AXI register block

``axi_clk`` is divided from ``core_clk`` by the chip clock unit, and its
rising edges meet every second ``core_clk`` rising edge at our ports. Paths
between the clocks are timed as synchronous paths of one ``core_clk`` period
(941 ps), and there are no synchronizers. The KCMD request is a level from
the AXI side that the core takes as one event, and the core's completion is
held until the AXI side has seen it, so the handshake works with either phase
of the divider.

The ``core_clk`` register tree is an H-tree of BUFx12 cells from a root at
the die centre, built with M5 wire values. The tiles hang on a tree of their
own, with a buffer at each clock pin, delayed so that the pin's arrival plus
the insertion delay of the tile's views meets the mean arrival at the top's
registers. The SRAMs and the two pass-through regions get branches of their
own. Port budgets count from the mean register arrival, so the registers on
port paths are then aligned by leaf. Because most registers sit in the head
and the west spine, the H-tree's light east half came out 43 ps early at the
output bus and some chain ends in the head 53 ps late. A set of port
registers more than 15 ps after the mean moves to a buffer fed one level
higher, and an earlier set gets buffers in front until it is within 15 ps at
SS. The output bus and pass-through stage A take two buffers a leaf this
way, and the mean moves by less than 4 ps.

On the routed top the tree's west half still reaches its last level 60 to
110 ps after the east half, and two stages on the routed database correct
what that leaves. The ring and window paths that start in the head and end
at feed registers at the east end of the spine lose that time, while those
feed registers have several hundred ps of setup slack at their outputs and
of hold slack at their data inputs. So each feed register that misses setup
gets a chain of BUFx2 cells in front of its clock pin, three to five of them
(about 13 ps each at SS), and the hold repair that follows buffers its scan
input. In the head's south-west corner the port registers on the branch of
``clkbuf_5_0_0_core_clk_regs`` came out too late for the port skew limit, so
the BUFx12 cells of that branch at levels 2, 3 and 5 are one size up
(BUFx16f).

Resets
------

``core_rst_n`` and ``axi_rst_n`` are synchronous and active low. Each is
registered at its pin and spread by one more register level. The tiles
register the core reset again at their pins, one cycle after the top. Data
path registers take no reset, apart from the window history and the
accumulators. Valid bits, enables and all control state do. The pass-through
stages take no reset, so a reset here never stops the other polarization's
data.

Each registered reset also drives a register in the other domain. The core
reset seen on the AXI side completes a waiting KCMD request with SLVERR, and
the AXI reset seen on the core side drops the request and the completion. The
exact cycles and the minimum lengths (two ``core_clk`` cycles and one
``axi_clk`` cycle) are derived in *Boylebrook-NLC interface*, section Resets.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In shift both clock ports run at
100 MHz with ``scan_en`` high. Scan is full: the flow swaps every flip-flop
for a scan flip-flop after synthesis and stitches the chains by placement.
Chains never mix ``core_clk`` and ``axi_clk`` registers. Each tile has four
chains of at most 1,200 flip-flops, and the top brings all 32 to its own
ports unchanged, next to its seven ``core_clk`` chains and one ``axi_clk``
chain. The SRAMs are not scanned. Clock gates sit behind ``nlc_clock_gate``,
a wrapper around the kit's ICG cell, whose test enable is tied to
``scan_en`` so that every register shifts.

Floorplan
---------

The die is a 2:1 rectangle, long east-west, with data flowing from the ADC
pins on the west edge to the channelizer pins on the east edge.

.. code-block:: text

   north:  AXI, gain     core_clk                peer_in
         +--------+--------+--------+--+--------+--------+
         |  head  | tile 0 | tile 1 |ch| tile 2 | tile 3 |
   west: |  rings |--------+--------+--+--------+--------+  east:
   adc   | kernel |  spine: feeders, coefficients, output  |  chan
         |  LMS   |--------+--------+--+--------+--------+
         |  AXI   | tile 4 | tile 5 |ch| tile 6 | tile 7 |
         +--------+--------+--------+--+--------+--------+
   south:  scan                                   peer_out

The head holds the kernel store in the north-west corner under the AXI pins,
the eight ring SRAMs in facing pairs of columns with their pins toward the
logic between them, and the input and window registers beside the ADC pins.
Macros stand in R0 or MY only, so their M4 pins stay on a vertical edge. The
spine between the tile rows carries the feed bus (23 window samples and four
ring words, 660 bits), the coefficient, configuration and LMS broadcast, the
eight snapshot readouts and the eight outputs, on M6 over the tiles and on M4
in the spine. North-row tiles stand in R0 with their pins on the south edge,
and south-row tiles are mirrored (MX). The 113-bit pass-through bus enters at
the north end of the middle channel, is registered in a region of about 12 x
8 um there (stage A), runs south down the channel and is registered again
at the south end (stage B). The flow leaves its layers to the router, which
takes most of it on M3 in the channel's free tracks.

The sizes follow from the first synthesis. The tile outline is its cell area
over 0.60, and the top's placeable area (the head less its macros and halos,
the spine and the two pass-through regions) is the top's cell area over 0.52,
which sets the spine height. The tile shape then takes whatever makes the die
2:1. ``flow/nlc_top/outline.tcl`` does this from the two synthesized netlists,
counting every flip-flop as the scan flip-flop that replaces it and adding the
clone flip-flops that the placement stages will make.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - tile netlist
     - 25,400 cells, 1,907 flip-flops, 3,150 um2 with scan flip-flops
   * - tile clones
     - 500 flip-flops, 182 um2
   * - tile outline
     - 5,554 um2 at 60%, 69.606 x 79.920 um
   * - top netlist (own cells)
     - 19,836 cells, 3,948 flip-flops, 2,800 um2
   * - top clones
     - 222 flip-flops (74 broadcast bits, one copy per tile column)
   * - top placeable area
     - 5,540 um2 needed at 52%, 5,584 um2 given (51.6%)
   * - head
     - 44.496 um wide, 3,061 um2 of rows around its macros
   * - spine
     - 296.244 x 9.990 um, 2,340 um2
   * - pass-through regions
     - 2 x 11.610 x 9.720 um
   * - channels between tiles
     - 2.538, 11.610 (middle) and 2.538 um
   * - die
     - 340.740 x 170.370 um (2:1), 58,052 um2

The die is set by the tiles: two tile heights and the spine give 170.37 um,
and twice that fixes the length, of which the four tiles and the channels
take all but the head. The head's width then follows from the ring SRAM
columns (two facing pairs, 4.3 um of pin channel between the members of a
pair) and the kernel store above them. The top's own logic is planned at
19,836 cells, the count of its synthesis, from which the outline is sized.

The spine is not wide enough for the slew limit on the broadcast nets.
About 960 east-west wires cross each of the first two tile columns. The
spine's M4 takes about 150 of them, and the rest run on M6 over the tiles,
a median 25 um from the spine's centre, since M6 has about 13.5 signal
tracks per um once the grid's straps are taken out. A feed bus or select
bit that goes into eight tiles then drops from its M6 trunk to every tile's
pins on M7, and carries 401 um of wire on average for a span of at most
240 um. Routed, such a net brings 470 to 941 ps to the far tile pins at SS
against the 320 ps limit, and the strongest single driver does not change
that much, since most of the slew is the wire's own RC. Chains of
repeaters, one BUFx3 per tile column, bring those pins within the limit at
global route (74 pins over instead of 1,544), but with the repair that
follows them the top takes about 2,450 buffers against 630 and would end
near 64%, above its utilization ceiling of 62.4%. Copies of the broadcast
registers in each column would cost more, about 876 flip-flops or 5.7% of
the rows (``runs/2026-12-27-top-spine-wires.rst``). So the tile pins need
more spine than the fixed outline gives, or fewer broadcast bits at the
tile's ports. Both were fixed at RTL freeze, and the fault stays open.

The top's own pins on these nets are another matter, since a driver's
output slew is its own transition into the routed load. The last stage on
the routed top gives the driver of each net over the limit the smallest
size of its function that brings the net's cell pins within 90% of it,
and routes only the nets that it changed
(``runs/2026-12-27-top-slew-stage.rst``). A driver over its capacitance
limit is sized in the same way. The same stage then repairs setup by sizing
alone: a resized cell keeps its nets' extracted parasitics, so each step
tries every other size of the cells on the worst path under a 10 ps margin
and keeps the change that gains that endpoint the most without lowering the
design's worst slack. That route moves the wires around the changed nets,
which can take a net just under a limit over it, so the stage repeats its
repair on its own new extraction, for at most three rounds, until no pin of
the top is over a limit and setup is met
(``runs/2026-12-27-top-slew-rounds.rst``). In the spine's east part, beside
the LMS error filter, the route of a few changed nets can stop on a pin
without an access point and then leave violations, so a last stage sizes
the cells that are still short in place: it takes only sizes that fit in
the free sites beside the cell, moves no other cell, and routes the nets of
the resized cells (``runs/2026-12-28-release-18.rst``).

Size of the top's own logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the RTL the top was estimated at 13,000 cells of its own, as one
figure with no split by unit. Its synthesis counts 19,836, of which 3,948 are
flip-flops, and that count is the planned size from here on. The table
splits the synthesized netlist of the release run
(``runs/2026-12-25-release-to-gds.rst``) by unit. Synthesis flattens the
top, so a flip-flop is counted by its name, and any other cell with the unit
whose flip-flops or SRAM inputs it feeds. A cell that feeds several units
goes with the unit whose flip-flops drive it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Other cells
     - Total
   * - input register and window (``u_input_window``)
     - 382
     - 1,132
     - 1,514
   * - four ring controllers (``u_ring0`` to ``u_ring3``)
     - 820
     - 4,784
     - 5,604
   * - feed registers (``u_feed``)
     - 349
     - 557
     - 906
   * - kernel controller (``u_kernel_ctrl``)
     - 524
     - 3,920
     - 4,444
   * - coefficient delay (``u_coef_delay``)
     - 448
     - 448
     - 896
   * - LMS unit (``u_lms``)
     - 444
     - 2,215
     - 2,659
   * - AXI4-Lite register block (``u_axi_regs``)
     - 402
     - 2,197
     - 2,599
   * - output registers (``u_output``)
     - 346
     - 364
     - 710
   * - pass-through stages (``u_pass_a``, ``u_pass_b``)
     - 226
     - 226
     - 452
   * - reset distribution (``u_reset``)
     - 7
     - 27
     - 34
   * - no single unit (two tie cells, 13 buffers of constant outputs, three
       gates shared by two units)
     - 
     - 18
     - 18
   * - top
     - 3,948
     - 15,888
     - 19,836

The estimate had no split, so the difference can't be laid on single units,
but the count shows where the cells are. Every rising-edge flip-flop that
synthesis may use has an inverted output only, because ``DFFHQx4``, the one
with a true output, has no scan twin and is barred. So 2,994 inverters
follow flip-flops, and synthesis adds 2,036 buffers, most of them driving
ten loads or more. These 5,030 cells are a quarter of the count and are
spread over every unit. The four ring controllers take 5,604 cells. In ring
0, 1,020 of its 1,397 cells feed only its output word, which is the shifter
that aligns the word by lag mod 8 and the zeroing of samples from before the
first word after reset. The kernel controller takes 4,444, mostly the
multiplexers in front of its 240-bit working copy (1,294 cells) and its
240-bit data word (1,387), and the logic at the store's inputs (540).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit ``054e06b``, and with it the outline below,
which the starting utilizations give (tile 60%, top 52% of its placeable
area). The tile's core keeps one site row's height (0.54 um) free on every
side; the top's core stops one row short of the north and south edges. From
here on an RTL change needs a reason from a report, a review finding or a
failing test, and the outline stays as it is. The final databases may reach
1.2 times the starting utilization (tile 72%, top 62.4% of its placeable
area), since repair, clock tree and hold buffers add up to a fifth to the
cell area that the floorplan counted.

The LMS error unit came after the freeze, on the same outline, because the
error of the frozen design could not find the distortion. With it, and with
the LMS sums and the error filter mapped as modules of their own for speed,
the top's synthesized cell area went from 2,799 to 3,271 um2 (23,426 cells,
counted with scan flip-flops), a start at 60.1% of the placeable area with
the clones counted. The error filter with software-set zeros takes the
error unit from 421 to 881 um2 in synthesis (7,274 cells), because its
eight section units each add four 24-bit terms in one cycle. The error unit
is synthesized on its own, where ABC may map to SLVT cells beside LVT ones
(2,375 of its cells; its flip-flops stay LVT): with LVT only, its units
missed the period by 128.1 ps at placement, and with SLVT as well by 6.5 ps
(``runs/2026-12-29-error-unit-placement.rst``), well inside the 28% SLVT
share that the requirements allow a level. The top's own logic comes to
3,758 um2 (27,560 cells), so the top now starts at 68.8% (``make
outline``), and the floorplan check expects 69% (+-2).
The ceiling of the final database stays at 62.4%, 1.2 times the 52%
of the requirements, so the top cannot meet it and its utilization is a
listed miss. The tile lost the stage 12 and 13 basis registers and starts
at 59.2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``nlc_tile``
     - 69.606 x 79.920
     - 5,562.9
     - 68.526 x 78.840
     - 5,402.6
   * - ``nlc_top``
     - 340.740 x 170.370
     - 58,051.9
     - 340.740 x 169.830
     - 57,867.9 (5,584 of it placeable)

Power grid and IR
-----------------

M1 and M2 carry the rails. The tile adds M5 straps, which are its supply
pins. The top adds M5 straps over its own rows, M6 and M7 straps everywhere
including over the tiles, and wide M8 and M9 straps. The static drop limit of
3% per rail is shared as 1.0% inside the tile and 2.0% in the top, measured
to the tile's pins. The IR analysis takes 5 mW for each ring SRAM and 2 mW
for the kernel store, and feeds the top from source points that model the
chip's bump array over the M9 straps. We take the bumps on a 40 um
checkerboard centred on the die, VDD and VSS alternating, so that a rail's
nearest bumps are 57 um apart, each with a 16 um pad. A pad feeds its rail's
M9 straps under it at three points. ``make bumps`` writes these points
(``signoff/nlc_top.bumps.toml``) from the top's power grid.

The head carries most of the current. Each ring SRAM draws its model's 5.9
mW at the workload (8.4 mA at 0.7 V), near the 5 mW that the requirements
take, and the sign-off adds 2 mW to the kernel store's model. Release 1.5
was signed off with 5 mW more on each ring SRAM, which gave about 143 mA a
rail in the head. The top's 2.0% is 14 mV. The
nearest bump column stands 30 um east of the head's west edge, so most of
this current runs sideways on M8 and M9, and both are sized for it.
The south-west ring SRAMs have a VDD bump 27 um away but their nearest VSS
bumps 55 and 66 um away, so VSS drops further than VDD on the same metal.
Two VSS straps to each VDD strap on M8, with denser M7 over the ring SRAMs,
would balance the rails at about 3.6% at release 1.5's sign-off power and
just under 2.0% at 5 mW, in analysis
(``runs/2026-12-27-top-ir-rail-split.rst``). That grid is not built.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, pitch)
     - Share of the area per net
     - Reason
   * - M5 over the ring SRAMs
     - 0.216 um, 1.08 um
     - 20%
     - taps each of the SRAM's 44 M4 pins per net 7 or 8 times (2 cuts a pin before)
   * - M5 elsewhere, M6
     - 0.12 um and 0.288 um, 5.4 um
     - 2.2% and 5.3%
     - M6 stays free for the buses that leave the head
   * - M7
     - 0.544 um, 5.4 um
     - 10%
     - feeds the M6 straps under the SRAMs
   * - M8
     - 2.0 um, 6.0 um
     - 33%
     - the layer's widest strap at its 1.0 um wide-metal spacing
   * - M9
     - 3.2 um, 8.4 um
     - 38%
     - two straps of each net under every 16 um pad

The spine's rows abut the head's rows at x = 44.5 um, and pdngen gives the
head's piece of such a row no M1 to M2 vias, so the flow joins every
abutting pair into one row before the grid is built. Without that, 44 um of
M1 rail hung on the spine's end of the row, and the drop reached 424 mV at
the west edge.

Tile boundary budgets
---------------------

Every tile input is captured by a register next to its pin and every tile
output comes straight from a register. A path between a top register and a
tile register gets 65% of the period (612 ps) outside the tile and 35%
(329 ps) inside, measured from the mean clock arrival at the registers on
each side. The tile's constraints therefore give its inputs an input delay of
612 ps and its outputs an output delay of 612 ps.

Verification
------------

The reference model (``model/nlc_model.py``) is a cycle model of the ports
built from *Boylebrook-NLC interface*. Its generator writes the stimulus and
the expected port values of every cycle into ``tests/cases/``. The testbench
(``tb/nlc_tb.sv``) drives the stimulus, compares every output in every cycle
and ends with BENCH PASS only if nothing differed. The tile is tested where
it stands, as ``u_tile0``, by the same bench. The runs are listed in
*Boylebrook-NLC design review*, against the faults that they cover.
