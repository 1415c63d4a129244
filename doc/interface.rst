Boylebrook-NLC interface
========================

This is what an integrator and a testbench see of the corrector: its ports,
its registers and the exact cycle at which each action takes effect. Every
timing rule below is stated in rising edges of ``core_clk``. Edge numbers
name the edge at which a register captures a value, and "the value after
edge t" is what that register holds between edge t and edge t+1. ``axi_clk``
rises together with every second ``core_clk`` edge, so every ``axi_clk``
edge is also a ``core_clk`` edge. Which of the two phases the clock unit
gives is not known to the design, and every rule here holds for both.

The reference model in ``model/`` implements these rules, and the testbench
compares every port of the design with it in every cycle.

Top-level ports
---------------

All ports are synchronous to the clock in the last column. Samples are
12-bit two's complement fractions in [-1, 1), so one LSB is 2^-11.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
     - Clock
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0625 GHz
     - 
   * - ``core_rst_n``
     - in
     - 1
     - synchronous core reset, active low
     - core_clk
   * - ``axi_clk``
     - in
     - 1
     - register clock, ``core_clk`` divided by two
     - 
   * - ``axi_rst_n``
     - in
     - 1
     - synchronous register reset, active low
     - axi_clk
   * - ``adc_data``
     - in
     - 96
     - samples x[8w] to x[8w+7] of word w, x[8w+p] in bits 12p+11 to 12p
     - core_clk
   * - ``adc_valid``
     - in
     - 1
     - ``adc_data`` holds a word
     - core_clk
   * - ``chan_data``
     - out
     - 112
     - corrected samples, y[8w+p] in bits 14p+13 to 14p, zero when not valid
     - core_clk
   * - ``chan_valid``
     - out
     - 1
     - ``chan_data`` holds a word
     - core_clk
   * - ``peer_in_data``, ``peer_in_valid``
     - in
     - 112 + 1
     - the other corrector's output bus
     - core_clk
   * - ``peer_out_data``, ``peer_out_valid``
     - out
     - 112 + 1
     - the same bus, two cycles later
     - core_clk
   * - ``gain_state``
     - in
     - 6
     - index of the kernel set to use
     - core_clk
   * - ``s_axi_*``
     - both
     - 112
     - AXI4-Lite slave, 12-bit byte address, 32-bit data
     - axi_clk
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
     - both
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 + 40
     - scan chains, see below
     - both

The AXI4-Lite signals are ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. The protection inputs are not used.
Address bits 1 and 0 are ignored.

Scan chains 0 to 31 belong to the tiles (chain c of ``u_tileN`` is chain
4N+c). Chains 32 to 38 are the top's own ``core_clk`` chains and chain 39
its ``axi_clk`` chain. In the RTL ``scan_out[39:32]`` are tied low and the
flow connects them when it stitches the chains. The chains carry test data
only while ``scan_en`` is high, so the chip samples ``scan_out`` only in
shift mode, and in functional mode the chain inputs are don't-care.

Data path timing
----------------

A word w that is sampled with ``adc_valid`` high at edge t0 (stage 0) leaves
on ``chan_data`` with ``chan_valid`` high after edge t0+16. Nothing else
delays it: gaps in ``adc_valid`` give gaps of the same length 16 cycles
later. Words sampled while the core is in reset are dropped (see Resets).

For output sample n = 8w+p

.. code-block:: text

   y[n] = sat14( x[n] - rne( sum over terms k of e_k * c_k * b_k[n], 15 ) )

where ``rne(v, s)`` divides the integer v by 2^s and rounds to nearest,
ties to even, and ``sat14`` clips to [-8192, 8191]. The basis ``b_k`` is

.. code-block:: text

   p1  = sat12( rne( f0 * f1, 11 ) )
   b_k = p1                              two factors (ORDER3 = 0)
   b_k = sat12( rne( p1 * f2, 11 ) )     three factors (ORDER3 = 1)

with f0, f1 and f2 the integers of the three selected factors, ``sat12``
clipping to [-2048, 2047], and c_k the upper 16 bits of the 24-bit
coefficient (bits 23 to 8, a two's complement integer). e_k is the term's
effective enable for word w, 0 or 1. Factor source j for 0 <= j <= 15 is
x[n-j], source 16+r is x[n-L_r] with L_r the lag of ring r, and sources 20
to 31 read zero. A sample of negative index (before the first word after
reset) is zero.

Each word takes its settings at fixed points of its way through the
pipeline. For a word with stage 0 at edge t0:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value used
   * - ring lags, term enables, coefficients
     - the working copy after edge t0 (the word's stage 1 edge is t0+1)
   * - ``TERMn`` selects and order, ``CTRL.CORRECT``
     - the register after edge t0+1
   * - ``CTRL.ADAPT``
     - the register after edge t0+25, for a sampled word (see LMS adaptation)

The effective enable e_k of term k is 1 when the loaded set enables the term,
a set has been loaded since reset, ``CTRL.CORRECT`` is 1, k is below
NUM_TERMS (4 in this build) and the word is not a ring-offset word for any
ring that the term reads. A term reads ring r when SEL0 or SEL1, or SEL2 with
ORDER3 set, equals 16+r.

Ring-offset words
~~~~~~~~~~~~~~~~~

A ring reads one word of eight samples per valid input word and keeps the
word that it read for the previous valid input. With L = 8q + m, phase p
takes its sample from the word read now when p >= m, else from the kept
one. The kept word is only right if it was read with the same q. So for each
ring we keep the q of the previous valid word, and a valid word whose q
differs from it is a ring-offset word for that ring. After reset the kept q
is 0, so the first valid word after reset is a ring-offset word for every
ring (its ring samples are zero anyway).

LMS adaptation
~~~~~~~~~~~~~~

The coefficients adapt by sign-error LMS. Each basis is correlated with the
sign of an error taken from the corrected output through the error filter.
Software places the filter's zeros on the wanted signal (``EFILT``), so that
what reaches the error is the intermodulation that the correction has not yet
removed, wherever in the band the wanted signal lies. The update settles where
the correction best cancels the distortion in the filter's pass band, which is
close to, but not exactly at, the distortion's own coefficients, because the
bases are powers of the distorted input.

The filter is a cascade of five sections. Section k has a zero pair at the
frequency f_k where 2 cos(2 pi f_k) = a_k, and a_k is the signed field A_k of
``EFILT`` divided by 4, so a_k runs from -2 to 2 in steps of 1/4 (a field
outside -8 to 8 acts as -8 or 8). For the eight outputs of a sampled word
(phases 0 to 7, output samples n = 8w to 8w+7) the filter starts from the
word and the five samples on either side, scaled by 2^5, and each section
shortens the span by one sample at each end:

.. code-block:: text

   u_0[m] = 32 y[m]                                   m = 8w-5 .. 8w+12
   u_k[m] = floor((A_k u_(k-1)[m] - 4 u_(k-1)[m-1] - 4 u_(k-1)[m+1] + 8) / 16)    k = 1..4
   e[n]   = floor((A_5 u_4[n] - 4 u_4[n-1] - 4 u_4[n+1]) / 16) + d[n]

with y the 14-bit output samples as integers and d[n] the dither. The sign of
e[n] is +1, 0 or -1. Apart from rounding the gain at frequency f (in cycles
per sample) is

.. code-block:: text

   H(f) = (a_1 - 2 cos 2 pi f)/4 * (a_2 - 2 cos 2 pi f)/4 * ... * (a_5 - 2 cos 2 pi f)/4

No section's gain exceeds one, so e[n] never overflows. The zero of each a_k
is given below.

.. list-table::
   :header-rows: 1

   * - a_k
     - 2
     - 1.75
     - 1.5
     - 1.25
     - 1
     - 0.75
     - 0.5
     - 0.25
     - 0
   * - f_k
     - 0
     - 0.080
     - 0.115
     - 0.143
     - 0.167
     - 0.189
     - 0.210
     - 0.230
     - 0.25

A negative a_k puts the zero at 1/2 - f_k. After reset every a_k is 2, so H(f)
= sin(pi f)^10: 1 at f = 1/2, 0.031 at 1/4, 6.7e-5 at 1/8 and 7.4e-15 at
0.0123. Apart from rounding e[n] is then (252 y[n] - 210 (y[n-1] + y[n+1]) +
120 (y[n-2] + y[n+2]) - 45 (y[n-3] + y[n+3]) + 10 (y[n-4] + y[n+4]) - (y[n-5]
+ y[n+5])) / 32, the error of earlier releases scaled by 1/32.

The dither d[n] keeps a skewed error from biasing the sign, since the mean
of the sign times the basis's mean pushes the coefficient on. The last
section rounds down and adds d[n], 0 or 1, so the error has a mean of zero
against the exact quotient. The dither is small (1/32 of an output LSB),
because larger dither slows the odd-order terms, whose products leave little
in the filter's band. d[n] for phase p is bit 0 of a 16-bit LFSR after edge
t0+17+p. The LFSR holds 0xACE1 after every edge at which the top core logic
is in reset and otherwise shifts left by one at every edge, taking bit 15
xor bit 13 xor bit 12 xor bit 10 into bit 0.

Each tile keeps one 24-bit accumulator per term, and one word in 16 feeds
them, so that one filter serves all eight phases. The top counts
``core_clk`` edges modulo 16 in a counter that holds 0 after every edge at
which the top core logic is in reset. A word with stage 0 at edge t0 is
sampled when that counter held 0 after edge t0+9. A sampled word w counts
only when words also arrived with stage 0 at edges t0-1 and t0+1 (its
neighbours w-1 and w+1 in the sample sequence), so that the error of all its
samples is known. The top takes the ``EFILT`` value held after edge t0+14
at edge t0+15 and the three words' outputs at edge t0+16. At edge t0+27 accumulator k of
tile p adds ``s[8w+p] * b_k[8w+p]``, if e_k is 1 for word w and
``CTRL.ADAPT`` was 1 after edge t0+25. A core reset clears the accumulators
and drops every contribution that has not been added. An input whose valid
words never come in three consecutive cycles around a sampled word
(``adc_valid`` high every other cycle, for example) gives no contributions,
and the coefficients then stay as they are.

Adaptation converges near the distortion under four conditions:

- H(f) must not be negative at any frequency, or the update runs away. So
  every a_k strictly between -2 and 2 must appear an even number of times,
  making a double zero, and so must a_k = -2. a_k = 2 may appear any number
  of times, and with five sections at least one section is at 2.
- The zeros must cover the wanted signal, because the odd-order bases
  correlate with its leakage. The settings of the cases below leave at most
  3.7e-4 of the filter's peak gain at the wanted tones. Five sections give
  two double zeros besides the one at zero frequency, so some setting meets
  that bound for a single tone anywhere in the band, or for a band up to
  about 0.03 cycles a sample wide, but for only about half of all pairs of
  tones more than 0.02 apart. Where no setting covers the wanted signal,
  ``CTRL.ADAPT`` must stay clear.
- The products of each enabled term must reach the pass band, away from the
  zeros. Zero frequency, where every even-order basis has its mean, is
  always a zero. A term whose products all fall near the zeros is not
  observed, and its coefficient walks slowly (x[n]^2 in the first case
  below, by about 5e-6 an epoch in the reference model). Where such a term's
  error is lopsided, it can also run away, as x[n]^2 did for tones at 0.06
  and 0.11 with the reset filter, at one phase pair of six in analysis.
- Two terms that are nearly equal over the pass band, such as x[n]^3 and
  x[n-1]^2 x[n] for a signal low in the band, share the correction, and
  their coefficients can drift together along their difference.

A setting whose peak gain is low (0.024 for the fourth case below) keeps
less of the error's resolution, and noise in the pass band slows the update.
Where the enabled terms cannot cancel the distortion exactly, noise can also
move the point where the update settles. The testbench holds the design to
four cases. Each starts after both resets with ``EFILT`` and the terms
written, then a KCMD write of set 0 (the gain state) with coefficients 0,
every ring lag 16 and the listed terms enabled, then ``CTRL`` = CORRECT,
ADAPT and STEP. Epoch 1 is the first epoch that ends after that write. Every
cycle brings a valid word, with s[n] = A sin(2 pi f1 n + p1) + A sin(2 pi f2
n + p2), n counted from the first word of the case, and x = s or x = s +
0.05 s^2 + 0.05 s^3 from the unrounded s, rounded to 12 bits (ties to even).
The coefficients are read after every epoch:

.. list-table::
   :header-rows: 1

   * - Input
     - a_1 to a_5 (``EFILT``)
     - Terms and settings
     - Requirement
   * - x = s, A = 0.3, f1 = 0.0123, f2 = 0.0377, p1 = 2.5914, p2 = 2.5618
     - 2, 2, 2, 2, 2 (0x00842108)
     - x[n]^2, x[n]^3, x[n-1]^2 x[n] and x[n-2]^3, ``CTRL.STEP`` = 5
     - every coefficient within 0.01 of zero for 60 epochs
   * - x = s + 0.05 s^2 + 0.05 s^3, A = 0.35, f1 = 0.12, f2 = 0.15, p1 = 3.1028, p2 = 3.0307
     - 2, 2, 2, 2, 2 (0x00842108)
     - x[n]^2 and x[n]^3, ``CTRL.STEP`` = 0
     - both coefficients within 0.0125 of 0.05 from epoch 30 to 40
   * - x = s, A = 0.35, f1 = 0.16, f2 = 0.23, p1 = 3.1028, p2 = 3.0307
     - 1, 1, 1/4, 1/4, 2 (0x00808484)
     - x[n]^2 and x[n]^3, ``CTRL.STEP`` = 0
     - both coefficients within 0.01 of zero for 60 epochs
   * - x = s + 0.05 s^2 + 0.05 s^3, A = 0.35, f1 = 0.21, f2 = 0.33, p1 = 3.1028, p2 = 3.0307
     - 1/2, 1/2, -1, -1, 2 (0x008E7042)
     - x[n]^2 and x[n]^3, ``CTRL.STEP`` = 0
     - both coefficients within 0.0125 of 0.05 from epoch 30 to 60, and the
       output closer to s than the input was

The zeros of the third case lie at 1/6 and 0.230, those of the fourth at
0.210 and 1/3, each double, with one more at zero frequency. "Closer" is the
rms distance from 2048 s over the 1,024 cycles after epoch 60. In the
reference model the second case settles near 0.044 for x[n]^2 and 0.050 for
x[n]^3, and the fourth near 0.046 and 0.051, with the output 2.0 LSB rms
from s against 21.8 LSB at the input.

An epoch is 1,024 cycles. The top counts cycles in a 10-bit epoch counter
that reset and restarts set to zero. A boundary happens at edge b when the
counter held 1023 after edge b-1, unless a set change started before edge b
and has not yet restarted the epoch (see the kernel controller). Epoch k
then holds the contributions added at edges in (b_prev, b], where b_prev is
the previous boundary or restart. At boundary b the top reads the eight snapshots of each term, adds them to a
27-bit sum S_k, and forms

.. code-block:: text

   c_k' = sat24( c_k + (S_k >>> STEP) )

with ``>>>`` an arithmetic shift (rounding toward minus infinity) and STEP
the value of ``CTRL.STEP`` after edge b-1. The new coefficients of the terms
that the loaded set enables (k < NUM_TERMS) are written into the working copy
at edge b+16, so words with stage 0 at edge b+16 or later use them. Other
coefficients are left as they are. An update is pending from edge b to edge
b+16, so the next operation of the kernel controller can start at edge b+17
at the earliest.

A restart at edge r sets the epoch counter to zero and clears the
accumulators so that the contributions added after edge r start a new epoch.
Restarts happen 27 cycles after each set change (below), so the new epoch
starts with the first word whose error uses only outputs of the new set.

Kernel controller
-----------------

The kernel store holds 64 sets of 256 bits. The working copy holds the
active set in registers. A word of the store or the working copy is laid out
as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 24k+23 to 24k, k = 0..7
     - coefficient k, Q1.23
   * - 192+10r+9 to 192+10r, r = 0..3
     - lag of ring r, 16 to 1,023
   * - 232+k, k = 0..7
     - enable of term k
   * - 255 to 240
     - zero

Core reset clears the working copy, the loaded flag and the loaded index.
The controller does one operation at a time. It starts one at edge s only
when it is idle, no LMS update is pending and the epoch counter did not hold
1023 after edge s-1 (so no operation starts at an edge where a boundary can
happen), and it takes the first that applies of:

.. list-table::
   :header-rows: 1

   * - Operation
     - Condition
     - Store accesses
     - Working copy written (edge i)
   * - load
     - no set loaded since reset
     - read at s+1 of the set that ``gain`` held after edge s-1
     - s+2
   * - switch
     - registered gain state differs from the loaded index
     - write-back of the working copy to the loaded index at s+1, read at s+2 of the set that ``gain`` held after edge s-1, even if ``gain`` has changed since
     - s+3
   * - AXI read of the loaded set
     - ``KCMD`` read, index equals the loaded index
     - none, the working copy is copied whole at s
     - 
   * - AXI read of another set
     - ``KCMD`` read
     - read at s+1, data captured at s+2
     - 
   * - AXI write refused
     - ``KCMD`` write with a staged lag below 16
     - none, completed with SLVERR at s
     - 
   * - AXI write of the loaded set
     - ``KCMD`` write, index equals the loaded index
     - write at s+1
     - s+1
   * - AXI write of another set
     - ``KCMD`` write
     - write at s+1
     - 

``gain`` is the registered gain state, sampled from ``gain_state`` at every
edge. Load, switch and a write of the loaded set are set changes. At edge i
the new word replaces the working copy whole, the loaded flag is set and the
loaded index takes the set's index. Words with stage 0 at edge i or later use
the new set. The restart follows at edge i+27, and the controller is idle
again from edge i+27, so the next operation can start at edge i+28. From
edge s to edge i+27 no boundary happens. An AXI operation completes at s,
s+1 or s+2 as the table gives. A write of the loaded set completes at s+1,
when the store and the working copy are written, and keeps the controller
busy until edge i+27 like any set change. After any other AXI operation the
controller is idle again from its completion edge.

These rules settle every case where requests meet on the store:

- An LMS update pending at a gain change is finished first, so the
  write-back carries it and it never reaches another set.
- A gain change waits for an AXI operation in progress, and an AXI request
  waits for a gain change in progress, including its 27 settling cycles.
  A write to the incoming set therefore lands after the switch, as a write
  of the loaded set, and is not lost.
- A read of the loaded set returns the working copy, LMS updates included,
  as one word taken in one cycle.
- A write of the loaded set changes lags, enables and coefficients on one
  word, clears the accumulators at the restart and starts a new epoch. The
  ring-offset rule masks the terms on a ring whose lag moved by a word.
- The gain state has priority over AXI requests. A gain state that keeps
  changing every few cycles can hold an AXI request back until it settles.
- At an edge where the core is in reset the store is not accessed.

Registers
---------

The registers are 32 bits wide, at byte addresses in a 4 KiB space. Reserved
bits read zero and ignore writes. Writes honour ``s_axi_wstrb``. An address
that is not in the table answers SLVERR and reads zero. A write to a
read-only register answers SLVERR and changes nothing. All registers are in
the ``axi_clk`` domain except STATUS, which reads core registers directly.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:16] 0x4E4C, [15:8] NUM_TERMS, [7:0] 0x01
     - 0x4E4C0401
   * - 0x004
     - CTRL
     - RW
     - [0] CORRECT, [1] ADAPT, [12:8] STEP
     - 0
   * - 0x008
     - STATUS
     - RO, core
     - [0] LOADED, [13:8] LOADED_INDEX, [21:16] GAIN
     - 
   * - 0x00C
     - EFILT
     - RW
     - [4:0] A_1, [9:5] A_2, [14:10] A_3, [19:15] A_4, [24:20] A_5, each 4 a_k in two's complement
     - 0x00842108
   * - 0x010 + 4k, k = 0..7
     - TERMk
     - RW
     - [4:0] SEL0, [12:8] SEL1, [20:16] SEL2, [24] ORDER3
     - 0
   * - 0x040 + 4k, k = 0..7
     - KCOEFk
     - RW
     - [23:0] staged coefficient k
     - 0
   * - 0x060 + 4r, r = 0..3
     - KLAGr
     - RW
     - [9:0] staged lag of ring r
     - 0
   * - 0x070
     - KEN
     - RW
     - [7:0] staged term enables
     - 0
   * - 0x080
     - KCMD
     - RW, core
     - [5:0] INDEX, [8] WRITE
     - 0

TERMk for k at or above NUM_TERMS reads zero and ignores writes (OKAY).
KCOEF, KLAG and KEN form the staging word. Writing KCMD starts a kernel
operation on set INDEX: with WRITE set the staging word is written to the
set, else the set is read into the staging word. The write's B response
comes only when the operation has completed, with OKAY, or with SLVERR if a
staged lag is below 16 or the core is in reset. A refused write changes
neither the store nor the working copy. KCMD itself takes INDEX and WRITE
from every write to it, even one that is refused or answered SLVERR during a
core reset. The staging word is loaded at the ``axi_clk`` edge that raises
``bvalid`` for a KCMD read, so a read of a staging register returns the old
contents until then.

AXI timing
~~~~~~~~~~

The slave takes one write and one read at a time. Write address, write data
and read address are taken independently while transfers are allowed (see
Resets), with ``awready`` high while no write address is held, ``wready``
while no write data is held and ``arready`` while no read is held (a read is
held from its address handshake to its R handshake). The write is carried
out at the next ``axi_clk`` edge after both are held. A register write takes
effect at that edge a, and ``bvalid`` is high after it. For KCMD the request
goes to the core at edge a, and the response follows at the first
``axi_clk`` edge at which the core's completion is seen. The address and
data channels open again after the edge at which the response is taken.

A read address accepted at edge a gives ``rvalid`` after edge a+2 (the next
``axi_clk`` edge), with the register's value after edge a, or for STATUS the
core registers' value after edge a+1. A read and a write
of one register therefore order by these edges. A read accepted at the edge
at which a write takes effect returns the new value.

The core sees a KCMD request at the first ``core_clk`` edge after it is
raised. The request is a level that stays high until the completion has been
seen, and the core takes it as one event, so it starts exactly one operation
for it whichever phase the clock unit gives.

Resets
------

Each reset is sampled at its pin and goes through one more register before it
acts, and the tiles register the core reset once more at their pins.

.. list-table::
   :header-rows: 1

   * - Event (edges of the reset's own clock)
     - Effect
   * - ``core_rst_n`` sampled low at edge e
     - top core logic in reset at edges e+2 onward, tiles at e+3 onward
   * - ``core_rst_n`` sampled high at edges h, h+1, ...
     - top out of reset from edge h+2, tiles from h+3, first word taken at edge h+2
   * - ``axi_rst_n`` sampled low at ``axi_clk`` edge e
     - no transfer taken on any AXI channel and no response offered from the next ``axi_clk`` edge (every ready and valid output is low after edge e), register block in reset from the second (edge R)
   * - ``axi_rst_n`` sampled high from ``axi_clk`` edge h
     - first transfer taken at the second ``axi_clk`` edge after h

The minimum length of ``core_rst_n`` is two ``core_clk`` cycles. Two are
needed because the tiles leave reset one cycle after the top's output
registers, which must clear a word that a tile still sends in that cycle,
and because the register block must see the core reset at one ``axi_clk``
edge. The minimum length of ``axi_rst_n`` is one ``axi_clk`` cycle. The core
sees an AXI reset from the register block's first reset edge R to one
``core_clk`` edge after its last, so at edges R and R+1 for a one-cycle
reset.

A core reset clears the sample history, the window, the valid pipeline, the
word count that zeroes early ring samples, the accumulators, the epoch
counter, the pending update, the working copy and the loaded flag. It drops
every word in flight, so ``chan_valid`` is low after edge e+2 until the first
word after reset arrives. It leaves the store and the registers of the
``axi_clk`` domain as they are.

The register block sees the top core logic two ``core_clk`` cycles late, so
at ``axi_clk`` edge a it sees the state that the top had at edge a-2. With
``core_rst_n`` sampled low at edge e and high from edge h, it sees the reset
at the ``axi_clk`` edges from e+4 to h+3. A KCMD write carried out at such an
edge answers SLVERR without reaching the core, and a KCMD request that is
waiting for the core is completed with SLVERR at the first such edge. Note
that a KCMD write carried out at edge h+2 or h+3, after the top has left
reset, still answers SLVERR. An operation that the core completed before the
reset is answered with its own result (OKAY, or SLVERR for a refused write),
and a KCMD read completed that way also loads the staging word. A STATUS read
accepted at edge a answers SLVERR and reads zero when the top was in reset at
edge a.

An AXI reset returns every register of the ``axi_clk`` domain to its reset
value, so correction and adaptation stop, on the words that the timing table
gives. It drops a KCMD request. If the core started that request before
edge R, the operation is carried out but its completion is dropped, so the
next request after the reset gets its own answer. The store, the working
copy and the data path keep running.

The pass-through stages have no reset, so ``peer_out`` keeps running through
either reset.
