=====================================
polar_tx specification
=====================================

polar_tx is the digital polar transmit modulator of one transmit chain of a 5G
handset transceiver. It takes I/Q words from the digital front end at
245.76 MS/s, resamples them by 9/4 to 552.96 MS/s, converts every sample to
amplitude and phase with a vectoring CORDIC, and aligns the two paths in
delay lines. The phase path drives a 24-bit DCO frequency word once per
clk_half cycle. The envelope path interpolates the amplitude by four and
drives two 6-bit switched-PA codes per clk_tx cycle from a second-order
delta-sigma modulator. Firmware configures the block and reads back a
1,024-pair capture over AXI4-Lite.

The block is built flat in ASAP7 as one level, ``polar_tx``. The transceiver
holds two of them, one per transmit chain.

The ports, registers, latencies and reset behaviour seen from outside are in
the interface document (*polar_tx interface*). This document gives the
function, the arithmetic, the clocking and the physical plan.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ps)
     - setup uncertainty (ps)
     - sinks
   * - clk_tx
     - pin ``clk_tx``
     - 904.2
     - 27.1
     - u_dsm, clock and reset generation
   * - clk_half
     - root gate, every second clk_tx pulse
     - 1808.4
     - 54.3
     - u_cordic, u_align, u_phase, u_interp, u_cap, settings shadows
   * - clk_qtr
     - root gate, every fourth clk_tx pulse
     - 3616.8
     - 108.5
     - u_in, u_rsmp
   * - aclk
     - pin ``aclk``, asynchronous
     - 1808.4
     - 54.3
     - u_regs
   * - scan_clk
     - pin ``scan_clk``
     - 10000
     - 300
     - every flop, shift mode only

The clk_tx period is 1/1105.92 MHz = 904.224 ps, rounded down to 904.2 ps.
The setup uncertainty is 3% of each period and the hold uncertainty is 8 ps on
every clock. Timing is closed at SS (0.63 V, 100 C, maximum RC) with 5% OCV
for setup and hold, and at FF for hold. The SRAM macros have only a typical
view, so they carry a 10% derate and their figures are estimates.

There are two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, the test clock muxes select ``scan_clk`` for the clk_tx
root and the aclk root, the test pin of every clock gate holds it open, and
only scan_clk is defined. ``scan_en`` must be 0 whenever ``scan_mode`` is 0,
because it opens the divided root gates on every clk_tx pulse. ``scan_mode``
is switched with both clocks stopped. After a scan test both resets must be
applied, and the memories hold undefined data.

Clock generation
----------------

The divided clocks are made by clock gates, so no flop sits in a clock path.
``clk_tx`` passes through the test clock mux to the root net. Three root gates
(ICG cells) hang off the root side by side in u_clkrst, one for each of clk_tx,
clk_half and clk_qtr, so the three trees share one head of port buffer, mux
and gate. In STA the divided clocks are generated clocks on the gate outputs
with ``-edges {1 2 5}`` and ``-edges {1 2 9}`` of clk_tx. Their high phase is
452.1 ps.

A two-bit division counter ``div_count`` is clocked by the root net, ahead of
the gates, and drives only the gate enables. The flop that captures
``tx_rst_n`` (``rst_capture``) is an ordinary sink of the clk_tx tree. The
enables are::

    div_count   <= rst_capture ? sequence_count[1:0] + 1 : div_count + 1
    half_enable  = (div_count[0] == 0)
    qtr_enable   = (div_count == 0)

The clk_tx root gate is open in functional mode. Its enable comes from a root
register that is set on every edge rather than from a tie cell, because the
timer passes no edge through an ICG whose enable is a constant 1.

The divider has no reset of its own and keeps dividing while ``tx_rst_n`` is
low. It is restarted one edge after the release instead. Let R be the first
clk_tx edge at which ``tx_rst_n`` is sampled high. The sequence counter (see
below) is 0 until R, so on R+1 ``div_count`` is loaded with 1. A pulse on R+1
still belongs to the old phase. clk_half pulses next on R+3 and clk_qtr on
R+5. From then on clk_qtr pulses on R+5, R+9 and so on, each together with a
clk_half and a clk_tx pulse, and clk_half pulses on every second edge from
R+3. Every earlier divided pulse came on R+1 or before, so the first period
after the restart is at least two clk_tx cycles on clk_half and four on
clk_qtr. This fixed phase (clk_qtr on R+1 modulo 4) is what the front end,
the serializer and the DCO interface rely on. The testbench run
``divider_phase`` and the reset simulation check it.

No register, clock gate or memory of clk_half or clk_qtr ever sees a period
shorter than its own clock's, whether in reset or not, and however short or
long the reset. A divided gate only ever passes the pulses of its phase, and
the restart only lengthens one period. The periods that STA assumes therefore
hold in every state, and the reset net from each domain reset register is
timed at the period it gets. The datapath gates below the root gates only
remove pulses.

At power-up the divider starts from an unknown state and divides from it, so
the domain resets are applied on divided pulses as in any other reset. A
four-state simulation cannot follow this, because ``div_count`` is unknown
until R+1. clk_half and clk_qtr then first pulse on R+3 and R+5, so the
netlist's clk_half flops (``dco_*`` among them) are unknown until R+5 and its
clk_qtr flops until R+9. Every output is known from R+5 on.

Reset sequencing
----------------

``tx_rst_n`` is synchronous to clk_tx at the pin and is timed as a clk_tx
input (0.45 ns maximum, 60 ps minimum input delay). ``aresetn`` is
asynchronous and passes through a two-flop synchronizer clocked by aclk. Every
flop has a synchronous reset or none, because ASAP7's scan flops have no
asynchronous reset.

The clk_tx group leaves reset by a 4-bit sequence counter in u_clkrst. It
counts clk_tx cycles from R and sets ``release`` on edge R+16. Three domain
reset registers, one on each of clk_tx, clk_half and clk_qtr, load the
inverse of ``release``. All three see it first on edge R+17, which is a
clk_qtr pulse, so every functional flop of the three domains leaves reset on
the same clk_tx edge. The first functional captures are on R+18 (clk_tx),
R+19 (clk_half) and R+21 (clk_qtr). Only the sequence counter and ``release``
follow ``tx_rst_n`` directly.

When ``tx_rst_n`` is first sampled low on edge A, ``release`` clears on A+1.
The clk_tx reset register asserts on A+2 and the clk_tx flops are cleared on
A+3. The divided clocks keep their phase, so their domains enter reset on
their own pulses. The clk_half reset and clear registers assert on the first
clk_half pulse after A+1 (A+2 or A+3), and the clk_half flops, ``dco_*``
among them, are cleared on the next clk_half pulse (A+4 or A+5). The clk_qtr
registers assert on the first clk_qtr pulse after A+1 (A+2 to A+5), and the
clk_qtr flops are cleared on the next one (A+6 to A+9). Until then each
divided domain runs on full periods. Words of ``fe_*`` taken from A+1 on, and
samples still in the path, never reach a port.

These edges hold for a reset of at least the minimum length (8 clk_tx
cycles, in the interface document), which makes the ports idle before R. A
shorter low pulse still runs the whole sequence, counted from its own R,
because only ``release`` and the sequence counter follow ``tx_rst_n`` and the
release is held for 16 cycles after R. The restart may then remove a pulse
that would have applied a domain reset, so ``dco_*`` may stay live until A+6
and the clk_qtr flops until A+12, all before R+17. A second assertion up to
R+15 starts the sequence again. One on R+16 to R+18 lets the domains run one
or two of their own cycles with transmission off, because the shadows and
``tx_request`` still hold their reset values, before they enter reset again.

Power-up in releases 1.0 to 1.3.1 and 2.0 (erratum). In these releases the
clk_tx root gate's enable is the root register alone. The register has no
reset and powers up unknown. When it powers up at 0, the gate drops the
first clk_tx edge, the register loads 1 on that edge, and every later edge
passes. A reset that is low from power-up is then sampled first on A+1, so
``release`` clears on A+2, the clk_tx flops and ``pa_*`` are cleared on A+4
instead of A+3, and the clk_half flops and ``dco_*`` on the second clk_half
pulse after A+2 (A+5 or A+6 instead of A+4 or A+5). R and every edge after
it are as given above, because the gate passes every edge from A+1 on. The
register can be at 0 again only after a scan load (it is on a scan chain),
so a reset applied after a scan test can show the same delay. Releases
1.3.2, 2.1 and later, and 3.0 and later hold the gate open while
``tx_rst_n`` is low (section Release 2.1), and ``make lp-power-up``,
``make small-power-up``, ``make status-tests`` and ``make power-up-erratum``
show both behaviours on the RTL.

Every memory access is a full-period access, so a reset never corrupts a
memory word. A capture that runs at A keeps writing pairs on clk_half pulses
until u_cap is cleared on A+4 or A+5. The pairs written until then are
complete, the rest keep their older contents, and ``CAP_DONE`` stays 0. A
capture read in flight reads its pair as usual and leaves the memory
unchanged. The bus side answers it with SLVERR, or with the pair if the
answer was already on its way. The input store and the
delay lines keep their contents, while their pointers and fill counts are
cleared, so none of it is read after the reset.

Each side's reset state is synchronized into the other. Both ends of every
aclk handshake clear while either side is in reset, and a transfer in flight
at that moment ends with a defined outcome. When either reset ends, u_regs
sends its whole register file to the clk_half shadows. Until that transfer
arrives the shadows hold their reset values, so transmission stays off. The
registers therefore describe the settings in use after either reset alone,
once the transfer has arrived. In release 1.3 the transfer after a transmit
reset waits while SYNC_HOLD is set (section Settings transfer).

Transmit on and off
-------------------

``CTRL.TX_EN`` reaches the clk_half shadow through the settings handshake.
u_clkrst samples the shadow on clk_qtr pulses and drives a datapath clear into
each of the three domains, built like the domain resets, so the clear also
asserts and releases on one clk_qtr edge. While transmission is off the clear
is held, so every datapath flop (input store pointers, resampler history,
CORDIC pipeline, delay-line fill counts, phase and interpolator state,
modulator state and the output registers) holds its reset value, ``pa_*`` and
``dco_*`` are idle and ``fe_*`` words are dropped. Samples in flight when
transmission is turned off are discarded. After the clear has been applied for
eight clk_tx cycles, the datapath clock gates close. When transmission is
turned on, the gates open, the clear is released on a clk_qtr edge, and the
path starts exactly as after reset.

Data flow and rates
===================

The front end delivers one 64-bit word of two samples every 9 clk_tx cycles,
which is 4 words in every 9 clk_qtr cycles. Each sample is a pair of 16-bit
two's-complement values, I in the low half. The earlier sample is in bits
[31:0] of the word::

    fe_data = {Q1, I1, Q0, I0}

The resampler takes 8 samples and produces 18 in every 9 clk_qtr cycles, two
per clk_qtr cycle. u_cordic takes one per clk_half cycle. The delay lines,
the phase path and u_interp handle one sample per clk_half cycle, and u_interp
makes four envelope samples of each, which u_dsm consumes two per clk_tx
cycle. So the throughput is two input samples per 9 clk_tx cycles and two
envelope codes per clk_tx cycle, whatever the tap count.

The wide buses between ratios cross by a 2:1 select in the faster domain,
driven by a phase flag that the fixed divider phase makes exact. The 64-bit
resampler pair is launched on clk_qtr and u_cordic takes its first sample on
the first clk_half edge after the launch and its second on the next. The
72-bit interpolator bundle is launched on clk_half and u_dsm takes its first
two samples on the first clk_tx edge after the launch and its last two on the
next. Both are timed as single-cycle paths in the capture clock, which is
stricter than needed for the second half of each bundle. Each unit derives
its phase flag from a toggle register that is 0 in the first cycle after the
datapath leaves reset, and that cycle starts on a clk_qtr edge.

Arithmetic
==========

Every unit is bit-exact to the reference model. ``>>>`` is an arithmetic
shift (floor), ``sat_N`` clamps to the N-bit two's-complement range and
``wrap_N`` takes the value modulo 2^N.

Input store and schedule (u_in)
-------------------------------

Words sampled with ``fe_valid`` high are written into the 64-word store in
order. A word that finds the store full (64 words written and not read) is
dropped, even when a slot reads the oldest word in that cycle, and sets the
sticky ``OVERFLOW`` flag.

A frame counter f counts clk_qtr cycles 0 to 8 from the first cycle after the
datapath leaves reset or clear. The resampler takes one new word in each of
the frame slots f = 0, 2, 4 and 7, which brings in the samples 8j, 8j+2, 8j+4
and 8j+6 of frame j. A new sample enters the resampler history in every slot
but f = 5, so the window advances 8 times in 9 cycles.

The reader starts stopped. A stopped reader starts in a slot with f = 0 if at
least two words are stored, and takes the oldest one. A running reader takes
the oldest stored word in each of its slots. If no word is stored, the slot
takes a word of zeros, sets the sticky ``UNDERFLOW`` flag and stops the
reader, which then waits for two words and a frame start again. Until then
each read slot takes a word of zeros, and only the slot that found the store
empty sets UNDERFLOW. A word sampled at the port on clk_qtr edge E is
written on edge E+1 and counts as stored for a slot that starts on edge E+1
or later. The slot's read happens
one edge after the slot starts, so the reader never reads an entry in the
cycle it is written. The resampler history is not cleared by an underflow:
the zero words enter it like data, and after a restart its outputs mix the
earlier samples, the zeros and the new words until the window has moved past
them.

Resampler (u_rsmp)
------------------

The prototype filter h has 9 x TAPS coefficients of 16 bits (Q1.15), written
by the coefficient generator (``model/coeffs.py``) into
``rtl/rsmp_coeffs.vh``. TAPS is 3, 4 or 5. Output n uses phase
p = (4n) mod 9 and the window ending at sample k = floor(4n/9), counted from
the first sample after the reader starts. For I and Q alike::

    acc  = sum over t = 0 .. TAPS-1 of h[p + 9t] * x[k - t]
    y[n] = sat_16((acc + 2^14) >>> 15)

Samples before the first one are 0. Outputs 2m and 2m+1 are produced in the
same clk_qtr cycle m as one 64-bit pair {Q[2m+1], I[2m+1], Q[2m], I[2m]}, and
are valid from the frame in which the reader starts. The valid flag then
stays high until the next datapath clear, through any underflow.

CORDIC (u_cordic)
-----------------

The vectoring CORDIC turns each valid (I, Q) into a 17-bit unsigned amplitude
A and a 16-bit phase P in units of 2^-16 turn. x and y are 21-bit signed
values with three guard bits, and z is a 20-bit phase modulo 2^20::

    if I < 0:  x0 = -8I, y0 = -8Q, z0 = 2^19
    else:      x0 =  8I, y0 =  8Q, z0 = 0
    for i in 0 .. 15:
        if y_i >= 0:  x = x + (y >>> i),  y = y - (x >>> i),  z = wrap_20(z + T_i)
        else:         x = x - (y >>> i),  y = y + (x >>> i),  z = wrap_20(z - T_i)
    A = (x_16 * 19898 + 2^17) >>> 18
    P = wrap_16((z_16 + 8) >>> 4)

Each iteration uses x_i and y_i from before it. T_i = round(2^20 atan(2^-i) /
(2 pi)), so T_0 = 131072. The constant 19898 is 2^15 times the inverse CORDIC
gain, rounded. A zero input gives A = 0 and the phase of the iteration with
y = 0 throughout, which the model reproduces.

Delay lines (u_align)
---------------------

Each line delays its stream by its own setting d (``AMP_DELAY`` or
``PHASE_DELAY``, 0 to 127). Counting valid input samples n from the last
clear of the line, output n is valid when n >= d and then carries input
n - d, otherwise it is invalid and carries 0. A line is cleared by reset, by
the datapath clear and by any change of its own delay setting. A delay of 0
takes a register bypass of the same latency as the memory path, and a delay
from 1 to 127 always reads an address other than the one being written, so
the latency is exactly d samples plus a fixed count of clk_half cycles.

Phase path (u_phase)
--------------------

For each output sample of the phase line, with phi = 0 for an invalid
sample, and phi_prev the phi of the line's previous output sample (0 after
reset and after the datapath clear)::

    delta = wrap_16(phi - phi_prev)              (signed)
    fword = sat_24(((delta * PHASE_GAIN + 32) >>> 6) + FREQ_OFFSET)
    dco_fword = valid ? fword : 0,  dco_valid = valid

PHASE_GAIN is unsigned, with 0x4000 for unity, which makes one LSB of the
frequency word 2^-24 turn per sample. FREQ_OFFSET is a signed 16-bit
offset in the same unit, about 33 Hz at 552.96 MS/s, so it spans about
+-1.08 MHz. The transceiver applies its carrier frequency correction
through it. Release 1.0 has no FREQ_OFFSET, which is the same as an offset
of 0.

The latency from the phase line's registered read data to ``dco_fword`` is
exactly 5 clk_half cycles: difference, two multiply stages, round and
saturate, output register. The DCO's two-point injection is matched to it.

The offset is added in the round-and-saturate stage. At full gain the
rounded product alone spans -2^25 to 2^25 - 1 (delta = -32768 or +32767 at
PHASE_GAIN = 0xFFFF), so the sum is formed in 27 bits and saturated from its
top bits. A 26-bit sum would wrap, and for example delta = +32767 at
PHASE_GAIN = 0xFFFF with FREQ_OFFSET = +32767 would saturate to 0x800000
instead of 0x7FFFFF.

PHASE_GAIN is used in the first multiply stage and FREQ_OFFSET two stages
later, so the two settings are loaded into their clk_half shadows two cycles
apart. A settings transfer loads PHASE_GAIN with the other shadows on
clk_half edge L, and FREQ_OFFSET on edge L+2, when the acknowledge is sent.
Both take effect on the same word: the words on ``dco_fword`` up to edge L+3
use the old pair, and every word from edge L+4 on uses the new pair. No word
combines an old setting with a new one. The offset needs no flops beyond its
shadow for this, because the held set on the aclk side has no reset and
changes only when a transfer starts, so it stays unchanged until the
acknowledge returns, through a bus reset too.

A reset of either side clears both shadows on one edge, to 0x4000 and 0.
The few words that still leave before ``dco_*`` go idle may then combine the
old gain with the cleared offset. The model does not predict those words,
just as it does not predict the words that carry the cleared gain in release
1.0.

Interpolator (u_interp)
-----------------------

Each amplitude sample a[n] of the amplitude line (0 when invalid, and
a[n-1] the line's previous output sample, 0 after reset and after the
datapath clear) becomes four envelope samples,
r = 0 to 3, by linear interpolation, and is scaled to the modulator's input
in code steps with 12 fraction bits (Q6.12)::

    b[4n+r] = (4 - r) * a[n-1] + r * a[n]
    x[4n+r] = min((b[4n+r] * ENV_GAIN) >>> 14, 62 * 4096 - 1)

The four 18-bit values of one sample form the 72-bit bundle {x3, x2, x1, x0}
with the valid flag of a[n]. The clamp below 62.0 steps keeps every code
within 0 to 63.

Delta-sigma modulator (u_dsm)
-----------------------------

Second order, error feedback, truncating quantizer, two samples per clk_tx
cycle in the order x0, x1 in the first cycle of a bundle and x2, x3 in the
second. The error state e1, e2 holds 12 fraction bits and the deficit D is
one bit. For each sample::

    if not valid:  c = 0,  e1 = e2 = 0,  D = 0
    else:
        v  = x + 2 e1 - e2                       (units of 2^-12 step)
        r  = v >>> 12                            (-1 to 63)
        e2 = e1,  e1 = v - 4096 r                (0 to 4095)
        t  = r - D
        if t < 0:  c = 0,  D = 1
        else:      c = t,  D = 0

The loop carries only the 12 fraction bits, modulo 2^12, in carry-save form,
and the carry-propagate add and the code come off the loop. A code that would
be negative is 0, with the missing step taken from the following codes outside
the error loop, so the mean code follows the amplitude down to 0. Here t is
never below -1: for x >= 0 the raw codes of any run of valid samples sum to at
least -1, because the error terms telescope, so one bit of deficit is enough.
As a null begins, the error state can still give one code of 1, and the codes
are 0 from then on. ``pa_code`` carries the earlier code of a cycle in bits
[5:0] and the later one in [11:6]; ``pa_valid`` is the valid flag of the pair.

Capture (u_cap)
---------------

A write of 1 to ``CAP_CTRL.START`` starts a capture. From the next clk_half
cycle in which both aligned samples are valid, u_cap writes 1,024 such pairs
in order: pair i goes to capture memory i[9:8] at address i[7:0], as the
64-bit word {31'b0, A, P}. Cycles in which either sample is invalid are
skipped. A start while a capture runs is ignored. A capture that runs when the
datapath clear is applied (transmission turned off by ``TX_EN`` or by either
reset) ends on that edge with ``busy`` and ``done`` both 0, so a later start
always records 1,024 consecutive pairs. A start taken while the clear is held
waits for the first aligned pairs. Firmware reads pairs only when no capture
runs, through ``CAP_INDEX``, ``CAP_AMP`` and ``CAP_PHASE``.

Memories
========

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - words x bits
     - ports and clock
     - use
   * - fakeregfile_64x64
     - u_in
     - 64 x 64
     - 1R1W, clk_qtr
     - input store
   * - fakeregfile_128x64
     - u_align (2)
     - 128 x 64
     - 1R1W, clk_half
     - amplitude (17 bits) and phase (16 bits) delay lines
   * - fakeram_256x64
     - u_cap (4)
     - 256 x 64
     - single port, clk_half
     - 1,024 {amplitude, phase} pairs

Every macro sits behind a wrapper of its own, with a behavioural model whose
ports match the kit's LEF and Liberty. Read data is valid after the clock
edge that takes the read (218 ps at the typical corner) and is registered at
once. Unused write data bits are tied to 0 and their read bits are left open.
The write mask of the register files is tied to all ones.

Crossings
=========

All paths among clk_tx, clk_half and clk_qtr are timed, with no false path
among them. aclk is asynchronous to that group and crosses only at u_regs:

* Settings: one toggle handshake carries the whole register set (enable,
  delays, gains, frequency offset, capture start toggle and flag-clear
  toggles) from aclk into the clk_half shadows. The data are held from the request toggle until the
  acknowledge returns. A write while a transfer is in flight marks the set
  dirty, and a new transfer follows the current one, so the shadows always
  end with the latest values. When a transfer may start is given below.
* Capture reads: a request and acknowledge toggle handshake with the index
  held by aclk and the read data and error flag held by clk_half. The request
  synchronizer in u_cap runs on the ungated clk_half.
* Status: the transmit state, capture state, sticky flags and each side's
  reset state return through two-flop synchronizers, one a bit. The capture
  state (``busy_or_done``, ``done``) and the transmit state with its reset
  (``tx_active``, ``rst_half``) are sent so that one bit changes at a time
  (section Releases 1.3.2, 2.2 and 3.2).

Settings transfer
-----------------

A settings write is a write of CTRL, AMP_DELAY, PHASE_DELAY, ENV_GAIN,
PHASE_GAIN or FREQ_OFFSET, a capture start or a flag clear. Each one sets
``set_pending``, and so does a link clear (``link_clear``, which is the bus
reset or the synchronized transmit reset). A transfer starts in the aclk
cycle in which::

    set_start = set_pending & !set_in_flight & !link_clear & !sync_hold

It copies the register file into the held set, sets ``set_in_flight`` until
the acknowledge returns, and clears ``set_pending`` unless a settings write
comes in the same cycle. SYNC_BUSY reads ``set_pending | set_in_flight``.
Releases 1.0 to 1.2 have no ``sync_hold`` term.

In release 1.3 ``sync_hold`` is CTRL[1] (SYNC_HOLD), a flop on the ungated
aclk that is cleared by the bus reset alone and loaded from WDATA[1] by a
CTRL write with WSTRB[0]. While it is 1 no transfer starts, so settings
writes collect in the register file with SYNC_BUSY at 1. A transfer already
in flight completes. The write that sets SYNC_HOLD is itself a settings
write and waits too, so the TX_EN value that it carries takes effect at the
release. The write that returns SYNC_HOLD to 0 is also a settings write, so
one transfer then carries it and every write that waited. PHASE_GAIN and
FREQ_OFFSET written under the hold therefore switch on the same
``dco_fword`` word (section Phase path).

A transmit reset leaves SYNC_HOLD as it is. The full transfer after the
reset waits for the release like any other, and until then the clk_half side
keeps its reset values, so TX_EN is 0 there and nothing is transmitted, and
SYNC_BUSY reads 1. Settings written before or during the reset go out with
the release, so a held sequence that a transmit reset cuts in two still
reaches the clk_half side in one transfer. The bus reset clears SYNC_HOLD
with the rest of the register file, so the transfer after a bus reset, or
after both resets, is never held.

Capture starts and flag clears travel in the held set as toggles, one for
the capture start and one each for the OVERFLOW and UNDERFLOW clears. The
clk_half end compares each toggle with the one it last received, and a
difference is one event. Up to release 1.2 an event flips its toggle, so two
events of a kind written before their transfer starts flip it back and
cancel. Two starts then run no capture while CAP_DONE of the previous
capture stays 1, and two clears of OVERFLOW leave it set. Without a hold
this takes a second write within one transfer in flight, but the hold makes
the window as long as firmware keeps it.

From release 1.3 these events saturate. An event sets its toggle to the
opposite of the value that the clk_half side holds or is about to get, which
is the held copy of that toggle. A second event of a kind written while the
first still waits for its transfer leaves the toggle unchanged and merges
with the first. An event written after a transfer has taken the first one
flips the toggle again and goes in a transfer of its own. An event written
in the cycle in which a transfer starts merges with the event of its kind
that this transfer carries, or goes in the next transfer if it carries none.

A link clear sets the toggles to 0 and clears the clk_half end's record of
the toggles received, but the held copies have no reset. A stale held copy
of 1 would turn a start written after the clear into a toggle of 0, which
is no event, and the start would be lost. The flop ``held_stale`` is
therefore set by a link clear and cleared when the next transfer starts, and
while it is set the clk_half side is taken to hold 0 in place of every held
copy. No start or clear written after a link clear is lost, in the first
cycle after either reset and under a hold that spans a transmit reset
included. A start or clear that waits when the link is cleared, or that is
written while it is cleared, is dropped, as in release 1.1. The settings
registers keep their values through a transmit reset and are sent again, but
these events are not.

Clock tree
==========

Insertion delay is measured from the ``clk_tx`` pin (from ``scan_clk`` in
shift), at SS and FF in both modes, on the late arrivals with the 5% OCV
derate that the slow corner is timed with. It is at most 350 ps at clk_tx
sinks and 420 ps at divided sinks, because the front end, the serializer and
the DCO interface sit on the same PLL branch at balanced latency. The three trees
share one head (port buffer, test mux, root gate) of about 100 to 130 ps at
SS, and we aim at 280 to 330 ps for clk_tx sinks and 300 to 380 ps for
divided sinks.

Skew is judged on flop pairs. Within a domain it is at most 80 ps. Between
groups of different ratios that exchange data (the resampler pair into the
CORDIC select, the interpolator bundle into the modulator select, the
clk_half shadows and their clk_qtr and clk_tx readers, the divided reset and
clear release), the arrival difference of every launching and capturing pair
is held to 80 ps in absolute value, with a target of 60 ps. Limiting only the
latest launch less the earliest capture would pass a late capture tree, which
is the hold direction at FF. Delay for balancing is added below the earlier
tree's gate, never on the shared root. The root counter flops drive only the
gate enables and are measured apart. In shift mode scan_clk enters only at
the root, and skew is judged within each functional tree, because every scan
chain stays inside one.

RTL freeze
==========

The RTL was frozen at commit 9485978, the capture read-handshake fix that the
bus-reset sweep of the testbench called for. The freeze moved to commit
3e8fedc with the fix of F1 and F1.8 in the design review, the only RTL change
since. From then on an RTL change needs a reason from a report, a review or a
failing test, and the outline (core 131.112 x 86.400 um, die 144.072 x
95.040 um) stands among the sign-off goals and in the flow's settings.

Physical plan
=============

The block is planned at about 20,000 placed instances and seven SRAM macros.
The first estimate of 50,000 came before the trial synthesis, and TAPS 5, the
largest tap count allowed, gives 20,130. The synthesized netlist may have at
most 40,000 cells, and the die is held at 144.072 x 95.040 um (13,692.6 um2),
the 3:2 outline that the 54% starting utilization gave.

The floorplan and power grid are in the implementation notes of the flow
(*polar_tx implementation*), which derive the outline from the first
synthesis.

Release 1.1
===========

Release 1.1 adds the FREQ_OFFSET setting and changes the ID value. Nothing
else changes: no port, clock, mode, memory or reset rule, no latency and no
throughput. The change was made the way a late change to a handed-off block
is made. The 1.0 RTL, testbench, model and layout scripts stay as they are,
so ``make`` still rebuilds the 1.0 database. The RTL, model and testbench
changes are patches in ``eco/``, which make applies to copies in the build
folder. The patched RTL is synthesized, and a scripted ECO stage copies the
changed logic into a copy of the 1.0 routed database. How the ECO is built
is in the implementation notes (*polar_tx implementation*, section Release
1.1 ECO).

The change touches three units:

* u_regs: the FREQ_OFFSET register, its held copy for the settings
  transfer, the ID value, and the read and write decode.
* the settings shadows: the clk_half shadow of FREQ_OFFSET, loaded two
  cycles after the others.
* u_phase: the 27-bit sum and its saturation in the round-and-saturate
  stage.

No clock gate is added. The FREQ_OFFSET register is clocked by the existing
register-file gate, like PHASE_GAIN, and loads only on a write to 0x01C.
Its held copy is on the ungated aclk tree with the other held settings, and
its shadow on the ungated clk_half tree with the other shadows, so a load
two cycles after the others is never lost to a closed datapath gate.

The field is 16 bits wide, in the low half of the word, because
``s_axi_wdata[31:16]`` and ``s_axi_wstrb[3:2]`` are unread in release 1.0.
They have no timing arc in its models, so the top may leave them undriven or
tied, and no unread port may become read.

Release 1.2
===========

Release 1.2 changes no function. Every register, field, ID value, latency,
port, pin, clock, mode, memory and reset rule is that of release 1.1, and the
testbench, model and RTL are 1.1's. It prepares the block for fixes that
change metal and via layers alone:

* Spare cells stand in clusters over the standard-cell area, in the design's
  own mix of functions, with their inputs tied and their outputs open. Each
  cluster has a spare scan flop whose clock hangs on a leaf of its clock
  domain, on no scan chain.
* A clock-path transition limit holds in both modes: 10% of each clock's
  period, at most 100 ps (90 ps on clk_tx, 100 ps on clk_half, clk_qtr, aclk
  and scan_clk), at every pin of every clock tree at every corner.
* The SRAM clock buffers of the amplitude and phase delay lines and of the
  input store are sized for their load, so those SRAMs are clocked about 20,
  53 and 15 ps earlier at SS. Every timing rule of the block holds with that.

The layout is the 1.1 layout with these changes, built as an ECO (*polar_tx
implementation*, section Release 1.2 ECO), and the procedure of a metal-only
fix is in the implementation notes (section Metal-only changes on 1.2).

Release 1.3
===========

Release 1.3 adds the transfer hold (CTRL[1], SYNC_HOLD), makes capture
starts and flag clears saturate (section Settings transfer), and reads ID
0x50540003. Nothing else changes: no port, clock, mode, memory or reset
length, no latency or throughput, and no clk_half or clk_tx logic. The
clk_half end of the settings transfer, the shadows included, is that of
release 1.1.

The change is made in metal and via layers alone, from the spare cells of
the 1.2 layout, so that the transceiver's next revision changes only its
upper masks (*polar_tx implementation*, section Metal-only changes on 1.2).
The RTL change is a patch in ``eco/metal/``, which make applies on top of
the 1.1 patches to a copy in the build folder, so ``make`` still rebuilds
1.0, 1.1 and 1.2 exactly.

Only u_regs changes:

* Two flops are added on the ungated aclk tree, ``sync_hold`` and
  ``held_stale``.
* The start condition gains the ``!sync_hold`` term. Synthesis may have
  folded the condition into the next state of ``set_pending`` and
  ``set_in_flight``, so the term goes wherever it was folded, to keep
  SYNC_BUSY at 1 while writes wait.
* The capture-start and flag-clear toggles get their new next state.
* The CTRL read-back gains bit 1, and the ID value changes.

Release 2.0
===========

Release 2.0 is the 1.3 block for the next transceiver, which keeps two
transmit chains and gives each modulator a 4:3 slot of at most 11,900 um2 of
die, 13% less than the 13,692.6 um2 of the 1.x outline. It is the level
``polar_tx_compact``, with the top module ``polar_tx``, and its RTL is the 1.3
RTL exactly as make writes it (the 1.1 and 1.3 patches applied to a copy),
with TAPS 5 and ID 0x50540003. Function, clocks, modes, ports and their
sides, port budgets, insertion and skew caps, the clock transition limit,
signal layers and the SLVT cap are those of release 1.3. It is laid out
again from synthesis with the flow of 1.0, not as an ECO, and the 1.x
releases stay as they were handed off.

Its outline replaces the 54% starting utilization of 1.0 and is fixed before
the first layout run. The figures are derived in the implementation notes
(*polar_tx implementation*, section Release 2.0 outline):

==========================  =============================================
Figure                      Requirement
==========================  =============================================
Die                         123.822 x 92.880 um, 11,500.6 um2 (at most
                            11,900 um2), 4:3 within 1%
Core                        118.422 x 90.720 um
Margins                     2.70 um at the sides, 1.08 um top and bottom
Starting utilization        58% within one point: the floorplan's cells,
                            each flop at its scan twin's area, and the
                            macros over the core
Placeable fill              51% within two points at the floorplan, at most
                            70% once placed: cell area over the rows that
                            lie outside the soft-blocked pin channels
==========================  =============================================

The PA serializer abuts the east edge, so every ``pa_*`` and ``dco_*`` pin
keeps its 1.x distance from the south-east corner. The other pins keep their
sides.

The static IR drop of 3% for the hierarchy is split: the block takes at most
1.5% per rail at the workload's power and the top the other 1.5%. Spare cells
are placed in the flow by the rules of release 1.2: about 2% of the logic
cells in clusters of the design's own mix, every logic cell within 15 um of a
complete cluster, at least four spare flops in each clock domain, and every
input on a tie stub of its own.

The testbench, its two patches and its vectors are those of release 1.3.1
and do not change for this release.

Release 2.1
===========

Release 2.1 recovers power in the 2.0 slot. It is the level
``polar_tx_low_power``, with the top module ``polar_tx``, TAPS 5 and ID
0x50540003, and its RTL is the 1.3 RTL with one more patch of its own, applied
by make to a copy as the 1.1 and 1.3 patches are. Function, register map,
clocks, modes, ports, port budgets, caps, skew limits, the clock transition
limit, IR drop, the SLVT cap and the spare rules are those of release 2.0. Its
ports behave exactly as 2.0's, cycle for cycle, for every delay setting, a
new delay setting, gaps in the input valid, and both resets.

In 2.0 every register-file clock pin toggles on every cycle of its clock, and
the kit's view charges each pin about 2.7 pJ a cycle whether or not its port
is enabled. 2.1 therefore accesses the delay-line memories once per word of
samples, and clocks each register-file pin only in the cycles that access its
port.

Delay lines. The amplitude line packs three 17-bit samples into a 64-bit word
(lanes 0 to 2, bits 0 to 50) and uses 43 of its 128 words. The phase line
packs four 16-bit samples (lanes 0 to 3) and uses 32 words. A write pointer of
word and lane counts valid samples. Each valid sample also enters a history
of the samples before it (two for amplitude, three for phase), and the sample
of the last lane is written together with the history, lane 0 the oldest. The
read pointer trails the write pointer by the delay. The word of a lane-0
sample is read when that sample is due, and the macro holds its read data
until its next read, so the other lanes of that word are taken from the same
read through a lane multiplexer in front of the read-sample register. The
read-sample register, the bypass registers and the valid pipeline are
those of 2.0, so the latency is exactly 2.0's. In particular the phase path
keeps its 5 clk_half cycles from the registered read sample to ``dco_fword``.

A word is complete one sample before its read, and never the word being
written, when the delay is at least the lane count. Delays of 0 to 2
(amplitude) and 0 to 3 (phase) are served from the history and the input
sample through the two bypass registers, and while a line's delay is in that
range its memory is neither written nor read. With the delay in memory range,
each port of a line is accessed once per three (amplitude) or four (phase)
valid samples.

Register-file clocks. Each clock pin of the delay lines and of the input
store has a clock gate of its own inside the memory wrapper. Its enable is
the port's own write or read enable, which comes from registers launched one
edge earlier: the delay lines' ports on their packed slots, the input store's
write port on each stored word and its read port on each take. The test pin
of each gate is ``scan_en``, as for every other gate. The capture memories
keep their gate.

The rule that a clock gate's enable is forced on while its domain is in reset
applies to every gate in front of flops, so every synchronously reset flop
sees edges in reset. The register-file gates drive only macros, and a reset
issues no memory access, so they stay shut while their domain is in reset. The
clk_tx root gate counts as a gate in front of flops: it is held open while
``tx_rst_n`` is low, so a reset applied at power-up reaches every domain on
the edges given in section Reset sequencing, whatever state the gate's
enable flop powers up in. In 1.x and 2.0 that flop powering up at 0 made the
first clk_tx edge of such a reset go missing.

Clock tree. Each register-file gate takes the place of its pin's 2.0 clock
buffer. It stands beside the pin, is fed from the net above the nearest leaf
buffer of its clock, and is sized per macro (ICGx8DC unless a smaller gate
gives at most 60 ps of transition at the pin at SS, as the SRAM model gives
it, between 20% and 80% of the swing). The six register-file clock pins are
sinks of their domain for the insertion and transition rules, where every
transition counts between 10% and 90%: ICGx5 gives them 60.2 to 62.0 ps
there (run R39).

Outline. Die, core, macro places, every signal pin and every M7 supply pin
are exactly 2.0's, so the top only exchanges views. The packing adds about
70 um2 of cells, so the starting utilization and the placeable fill are
restated from 2.1's first synthesis:

==========================  =============================================
Figure                      Requirement
==========================  =============================================
Starting utilization        58.7% within one point (2.0: 58%)
Placeable fill              52.8% within two points at the floorplan
                            (2.0: 51%), at most 70% once placed
==========================  =============================================

Power. Over the sustained workload at TT, with the 2 mW per macro that the
limits assume, the block draws at most 23.5 mW. The workload's delays are 5
(amplitude) and 3 (phase), so its phase line is served from the history. The
same limit holds for the figure with both lines served from memory, which is
stated from the per-instance power of the workload run with the phase line's
register-file clock pins at their packed access rate.

The testbench, its two patches and its vectors are those of release 1.3.1
and do not change for this release.

Release 3.0
===========

Release 3.0 is the 2.1 block on smaller memories for the present
transceiver's cost-reduced revision, which gives the modulator a 3:2 slot of
at most 10,500 um2. It is the level ``polar_tx_small``, with the top module
``polar_tx``, TAPS 5 and ID 0x50540003, and its RTL is the 2.1 RTL with one
more patch of its own, applied by make to a copy. Function, register map,
clocks, modes, ports, port budgets, caps, skew limits, the clock transition
limit, IR drop, the SLVT cap, the spare rules and the power limit of 23.5 mW
are those of release 2.1, and its ports behave exactly as 2.1's, cycle for
cycle. The power-up erratum of 1.0 to 1.3.1 and 2.0 does not apply.

Memories. The patch changes the memory wrappers only:

==================  =====================  =====================
macro               2.1                    3.0
==================  =====================  =====================
input store         fakeregfile_64x64      fakeregfile_64x64
delay lines (2)     fakeregfile_128x64     fakeregfile_64x64
capture (4)         fakeram_256x64         fakeram7_256x34
==================  =====================  =====================

Each capture memory holds one 33-bit pair in bits 32 to 0 of a word. Bit 33
is written 0 and its read bit is left open. The delay lines keep their rings
of 43 (amplitude) and 32 (phase) words, so their word addresses stay below
64, and the register files take address bits 5 to 0. The kit's Verilog
model of fakeram7_256x34 ORs the write data into the stored word, so the
project's own model, with the ports of the master's LEF and Liberty, is the
only one simulated.

Outline. The die keeps 2.0's margins and a core height on the 2.16 um step.
Of the two outlines that fit the slot, the smaller placed and routed
globally with no overflow and no worse timing at SS than 2.1 (run R41), so
it is the block's outline. The starting utilization and placeable fill come
from 3.0's first synthesis:

==========================  =============================================
Figure                      Requirement
==========================  =============================================
Die                         119.880 x 79.920 um, 9,580.8 um2 (at most
                            10,500 um2), 3:2 within 1%
Core                        114.480 x 77.760 um
Margins                     2.70 um at the sides, 1.08 um top and bottom
Starting utilization        54.9% within one point
Placeable fill              62.6% within two points at the floorplan, at
                            most 70% once placed
==========================  =============================================

Floorplan. The capture row stands flush with the north edge in two facing
pairs with 19 um channels, with at least a 14 um row piece beyond each end
halo. The input store sits in the south-west corner with its pins east. The
delay lines stand side by side in the south band with their pins west, 19 um
apart, and the phase line leaves a 14 um row piece to the east edge. Two
halos facing across a horizontal gap, or a halo and the core's edge, either
touch or leave at least a 14 um row piece, the rows above the register files
stay whole, and the standard-cell area is one region. The ``pa_*`` and
``dco_*`` pins keep their 1.x places from the south-east corner, the AXI
pins stay on the north edge, ``fe_*`` on the west edge above the input
store, and clock, reset and test on the south edge. ``clk_tx`` takes the x
of the placeable area's centroid and moves along the south edge to the
nearest place where the pin, u_clkrst's box north of it and the path between
them cross no macro, halo or pin strip.

SRAM clocks. The cell that drives each SRAM clock pin (the six register-file
gates and the four capture memories' buffers) is sized for at most 60 ps
between 10% and 90% of the swing at SS, as the clock report counts it.

The testbench, its two patches and its vectors are those of release 1.3.1
and do not change for this release.

Release 3.1
===========

Release 3.1 is release 3.0 laid out again in the same 3:2 slot, with the
south-east corner of the core in use, and replaces 3.0 in the cost-reduced
revision. It is the level ``polar_tx_small_rows``, with the top module
``polar_tx``. Its RTL is 3.0's, made by the same patch, and its netlist is
3.0's synthesis, so function, registers, ID 0x50540003, clocks, modes,
ports, budgets, caps, limits and the power limit of 23.5 mW are 3.0's.

Boundary. The block is a drop-in for 3.0: the die (119.880 x 79.920 um),
the core (114.480 x 77.760 um), the macro masters and every signal and
supply pin stay where 3.0 has them, and so does ``clk_tx`` with u_clkrst's
clock root box (x 52.029 to 58.563 um, y 1.080 to 4.320 um). The pins are
placed from 3.0's floorplan and are not derived again from the placeable
area, whose centroid moves about 5 um east with the corner's rows.

Floorplan. Every row piece that the floorplan intends is at least the
minimum row length plus two sites (14.108 um), measured between halo edges
moved out to the site grid, since the row cut drops any shorter piece. The
delay-line pair keeps 3.0's arrangement, two sites further west, so that
262 sites (14.148 um) of rows reach the east edge from the phase line's
halo (phase line at x 92.664 um, amplitude line at 65.286 um). That
arrangement was taken over one with the pair flush with the east edge,
which placed with a little more slack but routed with more overflow and
longer wires (run R47). Outside the macros with their halos the rows cover
the core, within one site and one row of each halo edge.

==========================  =============================================
Figure                      Requirement
==========================  =============================================
Die                         3.0's, 9,580.8 um2
Starting utilization        54.9% within one point
Placeable fill              57.1% within two points at the floorplan,
                            read from the rows as built
Fill                        at most 70% once placed and once routed
==========================  =============================================

The testbench, its patches and its vectors are those of release 3.0.

Releases 1.3.2, 2.2 and 3.2
===========================

Releases 1.3.2, 2.2 and 3.2 replace 1.3.1, 2.1 and 3.1 in their slots, as
the same levels (``polar_tx_metal``, ``polar_tx_low_power`` and
``polar_tx_small_rows``) with the same boundary, clocks, modes, budgets and
limits. Each mends two faults of its predecessor's RTL, and 1.3.2 a third.

* A capture start that waits for transmission now ends when the link clear
  arrives under the datapath clear, so a bus reset drops it as a transmit
  reset does. Before, only the clear's rising edge ended a capture, and
  with TX_EN already 0 the start survived the bus reset and ran once
  transmission was turned on.
* The capture state crosses to aclk as ``busy_or_done`` and ``done``
  instead of ``busy`` and ``done``, and STATUS decodes CAP_BUSY as
  ``busy_or_done`` and not ``done``. ``done`` clears one clk_half cycle
  after ``busy_or_done`` in a transmit reset, and ``tx_active`` falls one
  clk_half edge after ``rst_half`` rises, while TX_ACTIVE reads 0 once
  TX_IN_RESET reads 1. Each state change then changes one synchronized bit
  (*polar_tx interface*, section Fields).
* 1.3.2 holds the clk_tx root gate open while ``tx_rst_n`` is low, as 2.1
  does, so the power-up erratum of 1.0 to 1.3.1 and 2.0 does not apply.

The RTL changes are patches in ``eco/status/`` (all three) and
``eco/metal_status/`` (1.3.2 alone). 1.3.2 is made in metal and via layers
on the spare cells of the 1.3 layout, and 2.2 and 3.2 are laid out again
from synthesis with the settings of 2.1 and 3.1 (*polar_tx implementation*,
sections Release 1.3.2 in metal and Releases 2.2 and 3.2). The testbench,
its patches and its vectors do not change, and three directed tests beside
the reset simulation cover the faults (``make status-tests``).
