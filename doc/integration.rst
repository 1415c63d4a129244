Boylebrook-NLC integration notes
================================

``nlc_top`` is the nonlinearity corrector for one polarization, a hard block
of 340.740 x 170.370 um in ASAP7 that runs at 1.0625 GHz. It sits between the
ADC deserializer on its west edge and the channelizer on its east edge, and
the other corrector's output bus crosses it from north to south. The block
routes signals on M1 to M7 and carries power on M8 and M9, where its supply
pins are. Inside are eight copies of ``nlc_tile`` and nine SRAM macros. What
the ports do cycle by cycle is specified in *Boylebrook-NLC interface*, and
how the block is built in *Boylebrook-NLC design plan*.

Ports
-----

Every signal pin sits on the die edge that faces its partner. Positions are
in um from the die's south-west corner, as placed in the layout of the run
named under Status. Budgets are the specification's largest external delay
of each port in functional mode. The smallest is zero for every port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Pins
   * - west
     - ``adc_data``, ``adc_valid``
     - in
     - 96 + 1
     - ``core_clk``
     - 400
     - y 73.4 to 97.0, M4 and M6
   * - east
     - ``chan_data``, ``chan_valid``
     - out
     - 112 + 1
     - ``core_clk``
     - 380
     - y 80.6 to 89.8, M4 and M6
   * - north
     - ``s_axi_*`` (71 in, 41 out)
     - both
     - 112
     - ``axi_clk``
     - 900
     - x 0.8 to 32.5, M5 and M7
   * - north
     - ``axi_clk``, ``axi_rst_n``
     - in
     - 2
     - ``axi_clk``
     - reset 940
     - x 34.8, M5 and M7
   * - north
     - ``gain_state``
     - in
     - 6
     - ``core_clk``
     - 450
     - x 37.4 to 43.0, M5 and M7
   * - north
     - ``core_clk``, ``core_rst_n``
     - in
     - 2
     - ``core_clk``
     - reset 470
     - x 169.9 and 170.9, M7
   * - north
     - ``peer_in_data``, ``peer_in_valid``
     - in
     - 112 + 1
     - ``core_clk``
     - 470
     - x 186.6 to 197.5, M5 and M7
   * - south
     - ``peer_out_data``, ``peer_out_valid``
     - out
     - 112 + 1
     - ``core_clk``
     - 470
     - x 186.6 to 197.5, M5 and M7
   * - south
     - ``scan_en``, ``scan_in[38:0]``, ``scan_out[38:0]``
     - in, out
     - 1 + 39 + 39
     - ``core_clk``
     - 470
     - x 1.0 to 43.5, M5 and M7
   * - south
     - ``scan_in[39]``, ``scan_out[39]``
     - in, out
     - 1 + 1
     - ``axi_clk``
     - 470
     - in the same range

The constraints model every input as driven by a ``BUFx4_ASAP7_75t_L`` and
every output as loaded with 5 fF. In the scan shift mode both clocks run at
100 MHz and every port has a budget of 2,000 ps against its own clock.

A budget counts from the mean clock arrival at the block's own registers,
not from the clock pin. The SDC takes as its reference the register whose
clock arrives nearest that mean at every corner. So the chip should treat
each clock pin as a sink with the block's insertion delay (given under
Status) and clock the registers on the far side of each port at the same
time as ours. For example, ``adc_data`` may reach its pin up to 400 ps after
the clock edge reaches the block's registers, which leaves 541 ps, less the
uncertainty, for the path from the pin to the input register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Waveform in the SDC
     - Loads
   * - ``core_clk``
     - 941 ps
     - rises at 0
     - every top register, the tile clock pins, the SRAMs
   * - ``axi_clk``
     - 1,882 ps
     - rises at 0, falls at 941 ps
     - the AXI4-Lite register block

The uncertainty is 28 ps for setup and 8 ps for hold, in both clocks and both
modes. Timing is analysed at SS and FF with 5% on-chip variation, and the
SRAM macros carry 10% because their timing views are typical only.

``axi_clk`` is divided from ``core_clk`` by the chip clock unit. Both clocks
are defined at their pins with no source latency, so the analysis assumes
that a rising edge of ``axi_clk`` reaches its pin together with a rising edge
of ``core_clk``, on every second ``core_clk`` edge. Which of the two phases
the divider gives does not matter, because every ``axi_clk`` edge is also a
``core_clk`` edge either way, and the interface's rules hold for both. Paths
between the domains are timed as synchronous one-cycle paths of 941 ps and
there are no synchronizers. The chip must therefore deliver the two clocks to
their pins aligned. Any skew between the two pins falls directly on these
paths, which the analysis gives only the clock uncertainty as margin. The
AXI ports are timed against ``axi_clk`` and every other port against
``core_clk``.

Clock tree
~~~~~~~~~~

The ``core_clk`` tree is built from ``BUFx12_ASAP7_75t_L`` buffers from the
pin at the centre of the north edge. The tiles are sinks of this tree, and
their registers are clocked at the tile pin's arrival plus the insertion
delay of the tile's timing view. Each tile clock pin has a buffer of its own,
and a tile that comes out more than 15 ps before the top's mean register
arrival gets further buffers in front of its pin. Each SRAM has a
``BUFx16f_ASAP7_75t_L`` of its own beside its clock pins, taken from high
enough in the tree that the SRAM is clocked at least 35 ps before the mean,
which saves hold buffers at its inputs. Each pass-through region has four
buffers of its own among its registers. The ``axi_clk`` tree is small, so
delay buffers at its root bring its mean register arrival to within 15 ps of
``core_clk``'s, as the one-cycle paths between them need. Last, the
registers on port paths are aligned by leaf to within 15 ps of the mean at
SS, so that every port's budget holds for all of its registers.

Resets
------

Both resets are synchronous and active low, so their clocks must run while
they are asserted. Each is registered at its pin and spread by one more
register level, and the tiles register the core reset again. The exact cycle
of each effect is given in *Boylebrook-NLC interface*, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Budget
     - Effect when asserted alone
   * - ``core_rst_n``
     - ``core_clk``
     - 2 ``core_clk`` cycles
     - 470 ps
     - Clears the sample history, the valid pipeline, the accumulators, the
       epoch counter and the working copy of the kernel set, and drops every
       word in flight. ``adc_valid`` is ignored, and ``KCMD`` requests and
       ``STATUS`` reads answer SLVERR. The kernel store and the AXI
       registers keep their contents. After release the active set is
       loaded again from ``gain_state``, and samples pass uncorrected until
       it lands.
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1 ``axi_clk`` cycle
     - 940 ps
     - The AXI port takes no transfer, and every register of the
       ``axi_clk`` domain returns to its reset value, so correction and
       adaptation stop and ``chan_data`` carries the sign-extended input. A
       queued kernel request is dropped. The data path, the kernel store and
       the working copy keep running.

Each registered reset also clears the other domain's half of every handshake
between the domains, so either reset can come alone at any time. Neither
reset touches the pass-through bus.

Adaptation
----------

Before setting ``CTRL.ADAPT``, software writes ``EFILT`` so that the error
filter's zeros lie on the wanted signal, from the frequency plan of the
transponders in use (*Boylebrook-NLC interface*, section LMS adaptation).
After reset the filter is the output's tenth difference, which suits a
wanted signal below about f = 1/8 of the sample rate (1.06 GHz at 8.5 GS/s).
For example, with strong carriers at 0.21 and 0.33 of the sample rate
(1.79 and 2.81 GHz), a_k = 1/2, 1/2, -1, -1, 2 puts double zeros on both and
one at zero frequency (``EFILT`` = 0x008E7042). Every a_k between -2 and 2,
and a_k = -2, must appear an even number of times, or the update runs away.
If a plan changes, write ``EFILT`` before the new carriers arrive, or clear
``CTRL.ADAPT`` while they move. With the zeros off the wanted signal, the
update moves the odd-order coefficients away from zero and the corrector
adds distortion.

The update also needs valid words in three consecutive cycles around each
sampled word: an ``adc_valid`` that is high only every other cycle stops
adaptation without any sign at the ports. A set change holds the kernel
controller for 27 cycles after the new set lands.

Pass-through bus
----------------

The other corrector's output bus (112 data bits and valid) enters on the
north edge as ``peer_in_*`` and leaves on the south edge as ``peer_out_*``,
exactly two ``core_clk`` cycles later. Its pins lie over the same span
(x 186.6 to 197.5 um) on both edges, so the bus can continue in a straight
line past the block.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instance
     - Placement region (um)
   * - A
     - ``u_pass_a``
     - x 186.246 to 197.856, y 160.380 to 170.100
   * - B
     - ``u_pass_b``
     - x 186.246 to 197.856, y 0.270 to 9.990

The regions sit at the two ends of the middle channel between the second and
third tile columns, and the bus runs between them down that channel, with
repeaters where it crosses the spine. In the layout of ``d34c17a``
(``runs/2026-12-25-release-to-gds.rst``) the router took most of it on M3;
the release run's layout was not read for this. The
stages have no reset and no enable, so the bus keeps running through either
reset of this block. Both stages are in the top's ``core_clk`` scan chains,
so the bus does not pass while ``scan_en`` is high.

Scan
----

Scan is full. The flow replaces every flip-flop with a scan flip-flop after
synthesis and stitches the chains by placement, so that no chain mixes the
two clocks. The SRAMs are not scanned. The test enable of every clock gate is
tied to ``scan_en``, so every register shifts. In functional mode
``scan_en`` must be held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
     - Flip-flops a chain
   * - 0 to 31
     - tiles, chain c of ``u_tileN`` is chain 4N+c
     - ``core_clk``
     - 561 or 562
   * - 32 to 38
     - top
     - ``core_clk``
     - 538 or 539
   * - 39
     - top
     - ``axi_clk``
     - 405

The lengths are those of the run named under Status, against the
specification's limit of 1,200 flip-flops a chain. A full load therefore
takes 562 shift cycles, 5.62 us at 100 MHz. The kit's scan flip-flop
(``SDFH``) has an inverted output only, so each flip-flop inverts the bit
that it passes on. A chain of odd length ends in an inverter, so every chain
delivers at ``scan_out`` the bit that entered ``scan_in``, and the output
(QN) of the flip-flop at position p, counted from 1 at ``scan_in``, carries
that bit inverted p times. The chain order is written by the flow to
``build/nlc_tile/reports/scan_chains.txt`` and to ``scan_chains_core.txt``
and ``scan_chains_axi.txt`` in ``build/nlc_top/reports/``. ``make
scan-shift`` shifts a pattern through every chain of both final netlists.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. The top's
supply pins are its M9 straps, which run the full height of the die.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Covers
   * - M1, M2
     - east-west
     - 0.018 um
     - 0.54 um
     - standard cell rails at both levels
   * - M5
     - north-south
     - 0.12 um
     - 5.4 um
     - the top's rows and the SRAMs, and each tile, where 13 straps a rail
       are the tile's supply pins
   * - M6
     - east-west
     - 0.288 um
     - 5.4 um
     - the whole die, tiles included
   * - M5 over the ring SRAMs
     - north-south
     - 0.216 um
     - 1.08 um
     - the eight ring SRAMs, whose M4 supply pins each strap taps 7 or 8 times
   * - M7
     - north-south
     - 0.544 um
     - 5.4 um
     - the whole die
   * - M8
     - east-west
     - 2.0 um
     - 6.0 um
     - the whole die
   * - M9
     - north-south
     - 3.2 um
     - 8.4 um
     - the whole die, the top's supply pins

Pitches are those of one rail, with the other rail's strap beside each. The
top reaches the tiles' M5 pins from its M6 straps and the SRAMs' M4 supply
pins from its M5 straps, which stop at the tiles. The plan derives the widths
from the head's current (*Boylebrook-NLC design plan*, Power grid and IR).

The tile's abstract obstructs M5 only in a 1 um band along its pin edge. The
tile routes signals on M5 over its whole area, so a top that places the
abstract must close M5 above the band, as ``nlc_top`` does with a routing
obstruction over each tile.

IR drop
~~~~~~~

The specification's static limit is 3% of the supply per rail. Because the
drops of the two levels add, it is shared as 1.0% inside the tile (from its
M5 pins) and 2.0% in the top (from its supply to the tile pins). At 0.7 V
these are 7 mV and 14 mV. The analysis takes 5 mW for each ring SRAM and
2 mW for the kernel store, as the specification gives.

The top's analysis feeds the M9 straps from ideal sources that model the
chip's bump array. We assumed bumps on a 40 um checkerboard centred on the
die, ``VDD`` and ``VSS`` alternating, with 16 um pads. That gives 16 bumps a
rail (columns at x = 30.4 to 310.4 um, rows at y = 25.2 to 145.2 um), and a
rail's nearest bumps are 57 um apart. Each pad feeds the M9 straps of its
rail under it at three points each, which makes 90 feed points for ``VDD``
and 96 for ``VSS``. The points are in
``signoff/nlc_top.bumps.toml``, written by ``make bumps`` from the top's
grid. The IR figures hold only for a bump array at least this dense, and the
drop above the bumps is the chip's own. For another array the pitch and pad
are set in ``scripts/bump_sources.tcl`` and ``make bumps`` writes the points
again.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from their final
databases into ``build/views/``. Like every other result they are built, not
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Format
     - Corners or modes
     - ``nlc_top``
     - ``nlc_tile``
   * - layout
     - GDS
     - 
     - yes
     - yes
   * - abstract
     - LEF
     - 
     - yes
     - yes
   * - timing model
     - Liberty
     - SS, TT, FF
     - yes
     - yes
   * - netlist
     - Verilog, without fill and tap cells
     - 
     - yes
     - yes
   * - parasitics
     - SPEF
     - one extraction for SS, TT and FF
     - yes
     - yes
   * - constraints
     - SDC
     - func, shift
     - yes
     - yes

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The kit has one set of extraction rules, so one SPEF serves every corner.
The top's Liberty is written one corner a session, without the driving cell
that the SDC puts on the clock ports. Each input port carries a
``max_transition`` of 320 ps, the limit of the kit cells behind it. Each
output port carries a ``max_capacitance`` at which its modelled rise or fall
transition reaches 320 ps, read from the view's own tables, or the table's
largest load (184.32 fF) where the transition stays under 320 ps. At FF
every output has that largest load. Five outputs that the design holds
constant (``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and three ``s_axi_rdata``
bits) have no timing arc and no limit. The SRAM macros (``fakeram7_64x256`` and
``fakeregfile_128x64``) come with the kit's LEF and a Liberty view at TT
only, and the kit has no layout for them, so their cells in the GDS are
empty. The SDCs take their reference pins from ``at_mean_arrival`` in the
``sdc.tcl`` of the ``signoff`` command, so that file must be readable
wherever they are read. ``make signoff`` runs ``make views`` after the sign-off.

The tile's Liberty views set no transition limit on the tile's pins, so a
tool that reads them does not check the slew that a top brings to a tile.
The cells behind the tile's input pins are kit cells with an input limit of
320 ps, so each net into a tile must meet 320 ps at the tile's pin.
Our own top does not (see Status below), and only the flat run
(``make flat-slew``) shows it. The tile's views are read by the top's own
flow, so they were left without the limit that the top's views now carry.

Status
------

The block is not signed off. All figures in this section come from the run
of release 1.4 recorded in ``runs/2026-12-27-top-slew-rounds.rst``: ``make
signoff`` in a clone of ``9f0f74b``, on the routed top of release 1.2
through the slew stage on the routed database with its repair rounds.
Release 1.5 (``9583096``, ``runs/2026-12-27-top-release-15.rst``) is the
same layout and gave the same figures. The top's figures rest
partly on the SRAMs' typical-only models and on the tile's timing views and
abstract, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nlc_tile``
     - ``nlc_top`` (estimates)
   * - sign-off verdict
     - SIGNOFF PASS, 27 checks passed
     - not signed off (SIGNOFF OPEN, 28 checks passed, static IR drop open); the open items below
   * - worst setup slack at SS, func and shift
     - +16.5 ps, +7,429 ps
     - +16.4 ps, +6,562 ps
   * - worst setup slack at FF, func and shift
     - +174.9 ps, +7,638 ps
     - +191.0 ps, +7,031 ps
   * - worst hold slack at SS, func and shift
     - +16.5 ps, +16.5 ps
     - +13.1 ps, +13.1 ps
   * - worst hold slack at FF, func and shift
     - +8.9 ps, +8.8 ps
     - +5.9 ps, +5.9 ps
   * - flat timing with all eight tiles
     - 
     - FLAT PASS: setup +16.4 ps at SS, hold +5.9 ps at FF in both modes; paths that end inside the tiles +18.6 ps setup at SS, +13.5 ps hold at FF
   * - mean port register clock arrival after the pin, SS and FF
     - 
     - ``core_clk`` 378.9 ps and 238.1 ps, ``axi_clk`` 342.0 ps and 225.3 ps
   * - power, bench workload
     - 14.8 mW
     - 233.0 mW
   * - static IR drop
     - 0.27% (1.9 mV)
     - ``VDD`` 2.91%, ``VSS`` 4.94%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The open items of the top, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slew at the tile pins (own check ``make flat-slew``)
     - the top's own pins meet the limit at every corner (worst 318.8 ps
       at SS), but in the flat run 1,308 pins inside the tiles are over at
       SS (645 at FF), worst 942.8 ps
     - broadcast nets into five to eight tiles whose trunks run over the
       tiles, 401 um of wire for a span of at most 240 um. The tile's views
       have no pin limit, so the top's repair and sign-off left the tile
       pins alone.
   * - static IR drop
     - ``VDD`` 2.91%, ``VSS`` 4.94% against 2.0%
     - The sign-off takes 10.9 mW per ring SRAM where the requirements take
       5 mW (1.63% and 2.39% at 5 mW in analysis). Most of the VSS drop lies
       on M8 and M9 between the ring SRAMs and the nearest VSS bumps.

For the chip: the ports' budgets and port skew hold at every corner in the
top's own sign-off and in flat timing. The worst hold slack at FF inside
the top is +5.9 ps.
The figures of a later run replace these.

Two checks covered only part of the design. The design-rule check ran on 126
of the die's 630 windows, as the ``signoff`` command draws them, and found no
violation there. Three more draws (``--seed 2`` to ``--seed 4``) of 126
windows each found none either, and the four draws together cover 227 of
the 630 windows (counted by the windows' clipped extents), so 403 windows
have not been checked. The kit has no LVS deck, so the layout-versus-schematic
check traced the GDS's metal and vias to the cells' pins and extracted no
device, and it took the SRAMs and tiles as their pins.
