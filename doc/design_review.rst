Boylebrook-NLC design review
============================

The plan was reviewed against the requirements before design work by working
concrete cases through it: pin and area counts against the floorplan, timing
budgets across the tile boundary, the clock, reset and power plans, and the
design's own hazards. Each fault below has a failing case that shows it. The
fix is in the specification (*Boylebrook-NLC interface* and *Boylebrook-NLC
design plan*), and the last column names the bench run (``test=NAME`` in
``design.json``) or the script that covers it. R13 to R17 came from a second
reading of the plan and the requirements, and R18 to R30 from a review of the
LMS error (*Boylebrook-NLC design plan*, section LMS error), which replaced
the correlation with the sign of the whole output. R31 to R39 came from a
review of the error filter with software-set zeros, which replaced the fixed
tenth difference, given only the requirements, the plan and the interface.
R11 dates from the first design, in which sign(y) fed the accumulators.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Release the core reset, turn adaptation on and stream with ring 0 at
       lag 1,000. The first window samples and 1,000 ring samples come from
       unwritten registers and SRAM, reach the outputs and the
       accumulators, and the first update is unknown.
     - high
     - History before the first word after reset is zero. The window's
       carried samples and the accumulators reset, and a shared word count
       zeroes earlier ring samples.
     - ``test=history``, four-state run
   * - R2
     - Terms 4 and 5 of 6 are disabled with adaptation on. Their gated basis
       holds one value, their accumulators still add it, and the drifted
       coefficient is written back at the next gain switch.
     - medium
     - Each accumulator is gated by its term's travelling enable, and the
       update leaves disabled terms' coefficients unchanged.
     - ``test=terms``
   * - R3
     - Ring lag 5 reads the address written on the same edge and gets
       x[n-1029].
     - medium
     - Ring lags run from 16 to 1,023, and a kernel write with a lower lag is
       refused with SLVERR.
     - ``test=phase``
   * - R4
     - 12-bit addresses and 32-bit data need 112 AXI4-Lite signals, and the
       pin plan had room for 77.
     - low
     - ``s_axi_*`` is 112 signals at the west end of the north edge.
     - floorplan check in CI
   * - R5
     - A reset with the gain state held at 5 never loads set 5, or writes an
       unloaded working copy into set 0. A core reset alone at gain 12
       writes set 12 into set 0, and a write to the active set is undone by
       the next write-back.
     - high
     - A loaded flag and index cleared by core reset. The first load has no
       write-back, the tiles pass samples through until it lands, and a
       write of the loaded set is a set change of its own.
     - ``test=kernel``
   * - R6
     - Ring 0 moves from lag 200 to 517 at a switch. Phases 0 to 4 take the
       kept word read for the old lag, and a valid gap makes the kept word
       equal the current one.
     - high
     - A word whose ring word offset differs from that of the kept word
       masks the terms on that ring. The kept word loads on valid words
       only.
     - ``test=offsets``
   * - R7
     - Disabling term 3 freezes samples in its stages, so the adder sees one
       sample five more times. With adaptation off the accumulators are
       gated, so the epoch clear never happens and partial epochs add up.
     - high
     - Each stage is gated by the enable arriving at it, so samples drain.
       The accumulator gate also opens for the epoch clear and the restart.
     - ``test=gating``
   * - R8
     - An AXI reset during a waiting kernel read leaves the core's
       completion high, and the next access returns the old data with OKAY.
     - high
     - Each registered reset is carried into the other domain and clears both
       halves of the handshake. A core reset answers a waiting request with
       SLVERR.
     - ``test=axireset``, ``test=resets``, ``test=phase``
   * - R9
     - Two scan chains per tile hold about 2,000 flip-flops each, over the
       chain length limit.
     - medium
     - Four chains per tile, 32 at the top, none over 1,200 flip-flops,
       ports sized for eight terms.
     - ``make scan-shift`` (``scripts/scan_shift/``, every chain of both
       final netlists), chain targets of ``make check-floorplan-tile`` in CI
   * - R10
     - The macros with halos and a 29 um spine leave the top at 11 to 15%
       utilization, and the first head was too narrow for the macros.
     - high
     - A head packed as tightly as the macros allow, a spine only as tall as
       its cells need, and the 52% equation setting the spine height.
     - utilization targets of ``make check-floorplan-top`` in CI and
       ``make check-utilization`` on the final databases
   * - R11
     - Window bits feed 18 factor selects, sign(y) about 79 accumulator
       inputs, and no timing-driven repair splits them, so over 240
       registers break the 16-load limit.
     - high
     - A clone stage after global placement splits every tile data path
       register over 16 loads by placement cluster.
     - ``make check-loads`` (``scripts/check_loads.tcl``, the final tile),
       and the load report of every tile stage from placement on
   * - R12
     - The pass-through stages sat in a plain channel with no placeable
       area.
     - low
     - Two placement regions of about 12 x 8 um at the ends of the middle
       channel.
     - region targets of ``make check-floorplan-top`` in CI, and the
       port budgets of ``peer_in_*`` and ``peer_out_*`` in the sign-off run
   * - R13
     - A boundary copies set A's accumulators and gain_state changes one
       cycle later. The write-back goes out before the update, so the rest
       of A's correlation lands in set B.
     - high
     - The controller starts an operation only with no update pending, and
       no boundary happens while a set change is in progress.
     - ``test=kernel``
   * - R14
     - Software rewrites the loaded set with ring 0 at lag 27 instead of 16.
       No switch happens, so the kept word is eight samples too new for
       phases 0 to 2 and the old correlation is applied to the new lag.
     - high
     - A write of the loaded set is a set change without write-back: one
       word switch, ring-offset masking, accumulator clear and a new epoch.
     - ``test=kernel``, ``test=gating``
   * - R15
     - Adaptation is turned off with 50,000 in an accumulator and the core is
       reset before the boundary. The gated accumulator gets no clock edge,
       so its synchronous reset never acts.
     - high
     - The registered reset opens every accumulator clock gate.
     - ``test=gating``, four-state run
   * - R16
     - A write to set B is issued while the switch to B has already read B.
       It completes with OKAY, and the switch then installs the old word.
     - high
     - The controller does one operation at a time, and a set change holds
       AXI requests until its restart, so the write lands as a write of the
       loaded set.
     - ``test=kernel``
   * - R17
     - Software reads the loaded set after a minute of adaptation and gets
       the stored word from before adaptation.
     - medium
     - A read of the loaded set returns the working copy, taken whole in one
       cycle.
     - ``test=kernel``
   * - R18
     - Two 0.35 tones at 0.06 and 0.11 through 0.05 s^2 + 0.05 s^3, no
       noise. An even-order residual makes the error lopsided, the mean of
       its sign times the mean of x^2 drives the update, and x^2 and x^3
       climb to 0.61 and 0.23 by epoch 400.
     - high
     - Uniform dither of -512 to 511 from a 16-bit LFSR ahead of the sign.
       The same case then ends at 0.046 and 0.044, and at 0.041 and 0.044
       in the cycle model with the LFSR.
     - analysis only, since 400 epochs are beyond the bench
       (``runs/2026-12-27-lms-error.rst``); ``test=adapt`` runs the design
       with the dither
   * - R19
     - The second case of the interface passes or fails with the tones'
       phases, which were not given, and its coefficients do not settle at
       0.05, because the bases are powers of the distorted input.
     - medium
     - The interface gives the phases, the rounding and where the update
       settles (about 0.043 and 0.050), within the 0.0125 tolerance.
     - ``test=adapt``
   * - R20
     - A wanted signal below f = 1/8, as the conditions asked, puts its
       second-order products below 1/4, where the filter passes little.
       With tones at 0.09 and 0.11, x^2 lies between 0.041 and 0.058 after
       200 epochs over six pairs of phases.
     - medium
     - The interface states the conditions for odd- and even-order terms
       apart.
     - analysis (``runs/2026-12-27-lms-error.rst``)
   * - R21
     - Noise of 32 LSB moves the x^3 coefficient of the second case from
       0.050 to 0.070 after 200 epochs, against "noise does not bias it".
     - medium
     - The interface says that noise can move the settling point where the
       terms cannot cancel the distortion.
     - analysis (``runs/2026-12-27-lms-error.rst``)
   * - R22
     - The plan's register chain (sign register at stage 26, tile pin
       register at 27) seemed to put the add at stage 28, one edge after the
       interface's.
     - medium
     - The plan names the tile pin register's edge as the one the interface
       counts, with the accumulator register one edge later.
     - ``test=adapt`` (cycle by cycle against the model)
   * - R23
     - The data path table sampled ``CTRL.ADAPT`` at stage 11, the LMS
       section at stage 25.
     - medium
     - The table gives stage 25 for sampled words.
     - ``test=adapt``, ``test=gating``
   * - R24
     - With one word in 16 an accumulator reaches at most 131,008 and the
       sum 1,048,064, far below the 24 and 27 bits that the plan derived.
     - medium
     - The plan gives the new bounds. The widths stay, since the tile is
       not short of area.
     - text only
   * - R25
     - The requirements give no band for the wanted signal. Two clean tones
       at 0.18 and 0.21 walk x^3 and x[n-2]^3 apart to +0.060 and -0.057 by
       epoch 400.
     - medium
     - Superseded by the error filter with software-set zeros (R31), whose
       zeros go on the wanted signal.
     - analysis (``runs/2026-12-27-lms-error.rst``)
   * - R26
     - ``adc_valid`` high every other cycle never brings a sampled word
       with both neighbours, so the coefficients freeze with ADAPT set.
     - low
     - The interface and the integration notes state it.
     - text only
   * - R27
     - The first word of a new set has old-set outputs in its error window,
       and with 26 cycles of settling its contribution lands in the new
       epoch once in 16 set changes.
     - low
     - Settling of 27 cycles, so that contribution lands at the restart
       edge and is cleared.
     - ``test=adapt``, ``test=kernel``
   * - R28
     - A boundary was suppressed while a set change is in progress, and an
       operation started only when no boundary happens, which reads both
       ways when both could happen at one edge.
     - low
     - The interface says that no operation starts at an edge where the
       counter held 1023, and that the boundary is suppressed only by a set
       change that started before it.
     - ``test=kernel``
   * - R29
     - The plan did not list the tile's new ports, when the sign line is
       zero, or where the error unit sits.
     - low
     - The plan's LMS error section gives them.
     - text only
   * - R30
     - The basis delay from stage 11 to 13 served only the old sign(y) at
       stage 13.
     - low
     - The hold register takes the basis at stage 12, and two registers a
       basis bit are gone (96 flip-flops a tile).
     - ``test=adapt``, ``make stage-slack``
   * - R31
     - Five sections give two double zeros besides the one at zero
       frequency. On the grid of a_k = 0, 1/4, 1/2, 1, 2 (first draft) no
       setting kept a tone at 0.31 or 0.35 to 0.41 under 3.7e-4 of the peak,
       and no setting covers tones at 0.12 and 0.38, where x^3 went to 0.575
       in the reviewer's model.
     - high
     - a_k on the 1/4 grid (17 values). Some setting now covers one tone
       anywhere and a band about 0.03 wide, but only about half of all pairs
       of distant tones. The interface states this, and that ``CTRL.ADAPT``
       must stay clear where no setting covers the wanted signal. Covering
       any pair would need more sections, so it stays open.
     - text; coverage by enumeration of the 153 legal settings (run record)
   * - R32
     - The first interface case's x^2 products lie where H is below 5e-7,
       so nothing restores x^2. It reached -0.0105 by epoch 600.
     - high
     - The zero-mean dither (R34) slows the walk to about 5e-6 an epoch
       (+0.0004 after 60 epochs, +0.0039 after 600 in analysis). The
       interface states that a term whose products fall near the zeros is
       not observed. A bound over long runs would need leakage in the
       update, which the requirements do not give, so it stays open.
     - ``test=adapt``; analysis (``runs/lms_error_analysis.py clean``)
   * - R33
     - The top starts at 60% of its placeable area against the
       requirements' 52%, and the error unit adds about 490 um2.
     - high
     - Not fixed. The plan's section on the size of the top's own logic
       gives the figures, and the utilization target stays a listed miss.
     - ``make check-floorplan-top``, ``make check-utilization``
   * - R34
     - The dither of -2 to 1 after rounding has a mean of -1/2, so an
       error of exactly zero gives a mean sign of -1/4, which pulls x^2
       down (the second case left 0.05 +- 0.0125 at epoch 91).
     - high
     - The last section rounds down and adds 0 or 1, a mean of zero
       against the exact quotient.
     - ``test=adapt``; analysis (``runs/lms_error_analysis.py interface``)
   * - R35
     - The plan pointed to size figures for the error unit that its size
       section did not give.
     - medium
     - The size section gives the error unit's synthesized area.
     - text only
   * - R36
     - The interface's four cases left out the set, the lags, CORRECT,
       how x is rounded, where epoch 1 starts and what "closer" measures.
     - medium
     - The interface states each of them once.
     - ``test=adapt``
   * - R37
     - The tile adds a contribution one edge after the interface's add
       edge, so the restart and boundary statements hold only if the
       tile's snapshot and clear are one edge late as well.
     - medium
     - The plan states that the tile registers the epoch and restart
       strobes at its pins, so both act one edge late, in step with the
       add.
     - ``test=adapt``, ``test=kernel`` (cycle by cycle against the model)
   * - R38
     - The reset filter was called the tenth difference, whose centre tap
       is -252, while the filter's is +252.
     - low
     - The interface gives the reset filter's taps.
     - text only
   * - R39
     - Two plan sentences did not fit their examples (a double zero on
       every tone, and zeros spread over 0.10 to 0.13).
     - low
     - Both sentences are reworded.
     - text only
