=====================================
polar_tx interface
=====================================

This document gives what is seen at the ports and registers of polar_tx,
fully enough to verify the block from outside. The function and arithmetic
behind it are in the specification (*polar_tx specification*).

Ports
=====

Budgets count from the mean clock arrival at the block's registers. Every
port is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - function
   * - ``clk_tx``
     - in
     - 1
     - 
     - south
     - 
     - 1105.92 MHz from the transmit PLL divider
   * - ``tx_rst_n``
     - in
     - 1
     - clk_tx
     - south
     - input 0.45 ns max, 60 ps min
     - transmit reset, active low, synchronous to clk_tx
   * - ``fe_data``
     - in
     - 64
     - clk_qtr phase
     - west
     - input 1.6 ns max, 60 ps min
     - two I/Q samples, {Q1, I1, Q0, I0}
   * - ``fe_valid``
     - in
     - 1
     - clk_qtr phase
     - west
     - as ``fe_data``
     - word valid
   * - ``pa_code``
     - out
     - 12
     - clk_tx
     - east
     - output 360 ps
     - two 6-bit codes, earlier in [5:0]
   * - ``pa_valid``
     - out
     - 1
     - clk_tx
     - east
     - output 360 ps
     - codes valid
   * - ``dco_fword``
     - out
     - 24
     - clk_half
     - east
     - output 0.9 ns
     - frequency word, 2^-24 turn per sample per LSB
   * - ``dco_valid``
     - out
     - 1
     - clk_half
     - east
     - output 0.9 ns
     - frequency word valid
   * - ``aclk``
     - in
     - 1
     - 
     - north
     - 
     - 552.96 MHz bus clock, asynchronous to clk_tx. No slower clock is
       supported.
   * - ``aresetn``
     - in
     - 1
     - aclk
     - north
     - asynchronous
     - bus reset, active low
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - aclk
     - north
     - input 0.9 ns
     - byte address
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - aclk
     - north
     - input 0.9 ns
     - handshakes
   * - ``s_axi_wdata``
     - in
     - 32
     - aclk
     - north
     - input 0.9 ns
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - north
     - input 0.9 ns
     - byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - aclk
     - north
     - output 0.9 ns
     - handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - aclk
     - north
     - output 0.9 ns
     - 0 OKAY, 2 SLVERR
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - north
     - output 0.9 ns
     - read data
   * - ``scan_clk``
     - in
     - 1
     - 
     - south
     - 
     - 100 MHz shift clock
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - 
     - 0 in function, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - south
     - 
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - south
     - 
     - chain outputs, 0 in the RTL

The front end launches ``fe_*`` on every fourth clk_tx edge, in phase with
clk_qtr, and holds it for four clk_tx cycles. The serializer captures
``pa_*`` on every clk_tx edge. The DCO interface captures ``dco_*`` on every
second clk_tx edge, in phase with clk_half.

Registers
=========

AXI4-Lite, 32-bit data, byte addresses. Addresses are word aligned (the two
low bits are ignored). ``WSTRB`` selects the bytes written. The slave serves
one transfer at a time. When a write (address and data both valid) and a
read are both waiting in the same cycle, the write is served first, so the
read returns the written value. RRESP and RDATA keep the last read response
until the next one, and are 0 after a bus reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50540003 in 1.3, 0x50540002 in 1.1 and 1.2, 0x50540001 in 1.0
     - [31:16] block code 0x5054, [15:0] register map revision
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] TX_EN, [1] SYNC_HOLD (from 1.3)
   * - 0x008
     - AMP_DELAY
     - RW
     - 0
     - [6:0] amplitude delay in samples
   * - 0x00C
     - PHASE_DELAY
     - RW
     - 0
     - [6:0] phase delay in samples
   * - 0x010
     - ENV_GAIN
     - RW
     - 0x7A00
     - [15:0] envelope gain, x = b * ENV_GAIN / 2^14
   * - 0x014
     - PHASE_GAIN
     - RW
     - 0x4000
     - [15:0] phase gain, 0x4000 is unity
   * - 0x018
     - STATUS
     - RO, W1C
     - 0x01 (SYNC_BUSY), and a bus reset keeps CAP_DONE
     - [0] SYNC_BUSY, [1] TX_ACTIVE, [2] CAP_BUSY, [3] CAP_DONE,
       [4] OVERFLOW, [5] UNDERFLOW, [6] TX_IN_RESET
   * - 0x01C
     - FREQ_OFFSET
     - RW
     - 0
     - [15:0] frequency offset, two's complement, 2^-24 turn per sample
   * - 0x020
     - CAP_CTRL
     - WO
     - 
     - [0] START
   * - 0x024
     - CAP_INDEX
     - RW
     - 0
     - [9:0] pair index for firmware reads
   * - 0x028
     - CAP_AMP
     - RO
     - 
     - [16:0] amplitude of pair CAP_INDEX
   * - 0x02C
     - CAP_PHASE
     - RO
     - 
     - [15:0] phase of the pair fetched by the last CAP_AMP read

Unused bits read as 0. Writes to read-only fields are ignored, except as
below.

Fields
------

* ID[15:0] counts the revisions of the register map. It is 1 in release 1.0,
  2 in releases 1.1 and 1.2 (1.1 added FREQ_OFFSET), and 3 in release 1.3,
  which added SYNC_HOLD. Firmware can use FREQ_OFFSET when
  ID[15:0] is 2 or more, and uses SYNC_HOLD only when ID[15:0] is 3 or more.
  In release 1.0 an access to 0x01C ends with SLVERR. Up to release 1.2
  CTRL[1] is ignored and reads as 0.
* SYNC_HOLD holds settings transfers while it is 1 (section Transfer hold).
  It is written with WSTRB[0] and cleared by the bus reset only, like the
  rest of the register file, so a transmit reset leaves it set.
* SYNC_BUSY is 1 while a settings transfer is in flight or waiting,
  including the full transfer after either reset and every transfer that
  SYNC_HOLD holds. Settings written take effect when it falls.
* FREQ_OFFSET is added to every frequency word before its saturation, as
  ``sat_24(floor((delta x PHASE_GAIN + 32) / 64) + FREQ_OFFSET)``, with the
  field sign-extended. WSTRB[0] writes bits [7:0] and WSTRB[1] bits [15:8]. Bits
  [31:16] of the write data and WSTRB[3:2] are ignored, and bits [31:16] read
  as 0. For example, a write of 0x0000FF00 sets an offset of -256, about
  -8.4 kHz. FREQ_OFFSET is a setting like PHASE_GAIN and reaches the
  clk_half side with the same transfer. When one transfer changes both,
  they take effect on the same ``dco_fword`` word, and no word combines an
  old value of one with a new value of the other. Words of the phase path
  already at the port, and any word while ``dco_valid`` is 0, are not
  affected, because ``dco_fword`` is 0 whenever ``dco_valid`` is 0.
* TX_ACTIVE is the transmit enable in use on the clk_half side. It has a
  synchronizer of its own and can read the old enable for up to two aclk
  cycles after SYNC_BUSY reads 0.
* CAP_BUSY is 1 from the start of a capture until its last pair is
  written. CAP_DONE is 1 once a capture has completed, until the next start
  or a transmit reset.
  A capture that runs when transmission is turned off, by TX_EN or by either
  reset, ends there with CAP_BUSY and CAP_DONE both 0. A start while
  transmission is off waits for the first aligned pairs after it is turned
  on.
* Every read of STATUS shows one state of the capture and one of the
  transmit side. CAP_BUSY and CAP_DONE read (1, 0) up to a capture's last
  pair and (0, 1) after it, and TX_ACTIVE reads 0 once TX_IN_RESET reads 1.
  Each pair crosses to aclk as a code in which one bit changes at a time,
  so a read taken while a change crosses shows the state before or after
  it.
* OVERFLOW and UNDERFLOW are sticky flags of the input store. Writing 1 to
  either in STATUS clears that flag through the settings transfer. A flag
  set in the cycle of its clear stays set. A clear written under SYNC_HOLD
  acts at the release, so it also clears a flag that was set between the
  write and the release. Both flags are also cleared while transmission is
  off, because they belong to the datapath.
* TX_IN_RESET is 1 while the clk_tx group is in reset.

Settings in use
---------------

A transfer crosses two synchronizers, so the word at which it takes effect
depends on the phase of aclk against clk_tx. Seen from the ports, every
``dco_fword`` word up to the write response (BVALID) of the write that
started the transfer uses the old settings, every word after a read of
STATUS that returns SYNC_BUSY at 0 uses the new ones, and the settings
change on exactly one word in between. Codes on ``pa_code`` follow
ENV_GAIN, AMP_DELAY and TX_EN, and ``dco_fword`` follows PHASE_DELAY and
TX_EN, by the same rule. Inside the block, the shadows load on clk_half
edge L and the first word with the new PHASE_GAIN and FREQ_OFFSET leaves on
clk_half edge L+4, four clk_half cycles later.

Writes that arrive while a transfer is in flight travel together in the
next transfer. A write to an idle link starts a transfer of its own, so two
writes in a row, PHASE_GAIN and then FREQ_OFFSET, normally give a few words
with the new gain and the old offset before the offset follows. In release
1.3 firmware holds the transfers with SYNC_HOLD to avoid this. In releases
1.1 and 1.2, firmware that needs both on one word writes both while
SYNC_BUSY is 1, for example after a write of CTRL with its present value.

Transfer hold
-------------

From release 1.3, firmware can collect several settings writes and send
them in one transfer. While SYNC_HOLD is 1, every settings write is taken
into the register file and reads back at once, but no transfer starts. A
transfer already in flight completes. The write that sets SYNC_HOLD is held
with the rest, so SYNC_BUSY reads 1 from that write until the transfer after
the release has arrived. The write that clears SYNC_HOLD starts one transfer
that carries itself and every write that waited.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - request
     - SYNC_HOLD 0
     - SYNC_HOLD 1
   * - CTRL write with WSTRB[0] 1 and WDATA[1] 1
     - sets the hold. The write itself waits, so its TX_EN reaches the
       clk_half side at the release
     - the hold stays set and the write waits
   * - CTRL write with WSTRB[0] 1 and WDATA[1] 0
     - a transfer, as in release 1.1
     - releases the hold. Once any transfer in flight has completed, one
       transfer carries this write and every write that waited
   * - CTRL write with WSTRB[0] 0
     - SYNC_HOLD and TX_EN unchanged, and a transfer, as in release 1.1
     - SYNC_HOLD and TX_EN unchanged, and the write waits
   * - AMP_DELAY or PHASE_DELAY write
     - a transfer. The line restarts when a changed delay reaches it
     - the write waits. The line keeps the old delay until the release, and
       restarts then if the delay changed
   * - ENV_GAIN write
     - a transfer
     - the write waits, and the gain changes at the release
   * - PHASE_GAIN or FREQ_OFFSET write
     - a transfer. Two writes in a row to an idle link switch on different
       ``dco_fword`` words
     - the write waits. Both settings switch at the release, on the same
       ``dco_fword`` word
   * - capture start (CAP_CTRL with WSTRB[0] and START 1)
     - sent with the next transfer
     - waits for the release. Until the capture has run, CAP_BUSY reads 1,
       CAP_DONE 0, and a read of CAP_AMP ends with SLVERR
   * - flag clear (STATUS with WSTRB[0] and bit 4 or 5 set)
     - sent with the next transfer
     - waits for the release, and clears the flag at the release
   * - bus reset
     - the full transfer follows the reset
     - SYNC_HOLD is cleared with the register file, so the full transfer
       follows the reset unheld
   * - transmit reset
     - the full transfer follows the reset
     - SYNC_HOLD stays 1, and the full transfer waits for the release. Until
       then the clk_half side keeps its reset values (TX_EN 0, so nothing is
       transmitted and TX_ACTIVE is 0), and SYNC_BUSY reads 1. Settings
       written before or during the reset go out with the release
   * - both resets
     - as the bus reset
     - as the bus reset

A capture start or flag clear that waits when either reset begins, or that
is written while TX_IN_RESET is 1, is dropped, under the hold or not, as in
release 1.1. A dropped start leaves CAP_BUSY at 0 and CAP_DONE at 0 or at its
value from before the start. The settings registers keep their values through a
transmit reset and are sent again, but these events are not, so a held
sequence cut by a transmit reset must write them again.

For example, firmware that changes the gain and the offset on one word runs
these steps:

1. Read ID and check that ID[15:0] is 3 or more. Otherwise SYNC_HOLD is
   absent, and firmware writes both settings while SYNC_BUSY is 1 (section
   Settings in use).
2. Write CTRL with SYNC_HOLD 1 and TX_EN at its present value (0x3 while
   transmitting).
3. Write PHASE_GAIN and FREQ_OFFSET.
4. Write CTRL with SYNC_HOLD 0 and TX_EN at its present value (0x1).
5. Read STATUS until SYNC_BUSY is 0.

Both settings then switch on the same ``dco_fword`` word. Every word up to
the write response of step 4 uses the old pair, every word after the read of
step 5 the new pair.

Capture read-back
-----------------

A read of CAP_AMP fetches pair CAP_INDEX from the capture memory, returns its
amplitude, and keeps its phase for CAP_PHASE. A read of CAP_PHASE returns
that phase and then increments CAP_INDEX modulo 1024. Reading CAP_AMP then
CAP_PHASE 1,024 times from index 0 reads the whole capture in order. A pair
that no capture has written since power-up, or since a scan test, reads as
undefined data with an OKAY response. After a capture that ended early, the
pairs up to its stop are new and the rest are from earlier captures.

Responses
---------

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - read or write of a listed register
     - OKAY
   * - read or write of any other address
     - SLVERR, read data 0
   * - write of ID, CAP_AMP or CAP_PHASE
     - SLVERR, nothing changes
   * - read of CAP_AMP while a capture runs or starts
     - SLVERR, read data 0, CAP_INDEX and the kept phase unchanged
   * - read of CAP_AMP while TX_IN_RESET is 1
     - SLVERR, read data 0
   * - read of CAP_CTRL
     - OKAY, data 0

Where requests meet
===================

* Input store: the writer and the reader never use one entry in the same
  cycle. A word written to a full store is dropped (OVERFLOW), a read slot
  without a word takes zeros (UNDERFLOW).
* Delay lines: a delay of 1 to 127 reads an entry other than the one being
  written, and a delay of 0 bypasses the memory. When a new delay reaches a
  line, the sample of that clk_half cycle still uses the old delay, and the
  fill count restarts with the next sample.
* Capture memories: written only while a capture runs. A firmware read that
  meets a capture ends with SLVERR.
* Settings: a write while a transfer is in flight is sent in a second
  transfer, so the clk_half side ends with the latest value of every
  register.
* Capture starts and flag clears: in release 1.3, two capture starts, or two
  clears of one flag, written before the first one's transfer starts merge
  into one event, whether the second comes while a transfer is in flight or
  under SYNC_HOLD. One written after that transfer has started is an event of
  its own. Up to release 1.2 the second cancelled the first, so no
  capture ran and CAP_DONE of the previous capture stayed 1, or the flag
  stayed set.
* Two AXI accesses to one register: served in the order they are accepted,
  a write first when both arrive together.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``tx_rst_n`` low
     - 8 clk_tx cycles
     - every flop of clk_tx, clk_half and clk_qtr, the clk_half end of both
       aclk handshakes and the settings shadows
   * - ``aresetn`` low
     - 8 aclk cycles
     - every aclk flop (register file, AXI slave, aclk end of both
       handshakes)

Either reset may be applied alone, with the other clock running, and
``aresetn`` in any cycle. The release of ``tx_rst_n`` follows the rule on the
shared phase below.

``tx_rst_n`` alone: let A be the first clk_tx edge at which ``tx_rst_n`` is
sampled low. ``pa_*`` are idle from A+3. ``dco_*`` are idle from the second
clk_half pulse after A+1, which is A+4 or A+5 depending on the divider phase.
Until they are idle, ``dco_*`` change only on clk_half pulses of the phase in
use, so the DCO interface always has a full clk_half period. Words of
``fe_*`` taken from A+1 on are dropped. Let R be the first clk_tx edge at
which ``tx_rst_n`` is sampled high again. The divided clocks keep dividing
through the reset and restart on R+1: clk_half pulses on R+3 and every second
edge after it, and clk_qtr on R+5, R+9 and so on. Every functional flop
leaves reset on R+17, a clk_qtr pulse. The register file keeps its values,
and after the reset the whole file is sent to the clk_half side again, so
transmission resumes with the registered settings once SYNC_BUSY falls. In
release 1.3 this transfer waits while SYNC_HOLD is 1 (section Transfer
hold). A capture read or settings transfer in flight completes on the aclk
side, the read with SLVERR, or with its pair and OKAY if the answer was
already on its way. A capture that was running stops with the pairs written so far, and no
memory word is corrupted.

The front end, the serializer and the DCO interface count their phase from
the release of the shared reset. When ``tx_rst_n`` of one polar_tx is
asserted alone, the top must release it on an edge that is a multiple of four
clk_tx cycles from that shared release, or release the neighbours with it.
A low pulse shorter than the minimum still runs the whole reset sequence,
counted from its own R, and the ports are idle by R+5 at the latest. A
second assertion up to R+15 starts the sequence again. One on R+16 to R+18
lets the domains run one or two of their own cycles with transmission off
before they enter reset again, and the bus side may then see TX_IN_RESET at 0
for up to two aclk cycles.

``aresetn`` alone: the register file returns to its reset values and the
AXI slave drops any transfer. The slave's outputs go to 0 on the third aclk
edge after ``aresetn`` is first low, because the reset passes through the
two-flop synchronizer, and no transfer is accepted until 15 aclk cycles after
the synchronized reset is released. The clk_half side sees the bus reset
through a synchronizer and returns its shadows to their reset values, so
transmission stops and the datapath is cleared. A capture start that waits
for transmission is dropped, whether or not transmission was on, so CAP_BUSY
reads 0 once the full transfer after the reset has arrived and no capture
runs when transmission is turned on again. CAP_DONE then reads as section
Transfer hold gives for a dropped start. When the reset ends, the register
file is sent to the clk_half side again.

Latencies
=========

Every latency is fixed. The port-to-port latency of a sample also depends on
where its word falls in the resampler's 9-cycle frame, so it is given here
stage by stage.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - latency
   * - ``fe_*`` sampled on clk_qtr edge E
     - word counts as stored
     - for a read slot starting on edge E+1 or later
   * - start of a read slot
     - resampler pair
     - 4 clk_qtr edges
   * - resampler pair launched on a clk_qtr edge
     - CORDIC output
     - 7 clk_half cycles for the first sample, 8 for the second
   * - CORDIC output
     - registered read data of a delay line
     - d samples plus 2 clk_half cycles
   * - registered read data of the phase line
     - ``dco_fword``
     - 5 clk_half cycles
   * - settings shadows loaded on clk_half edge L
     - first ``dco_fword`` word with the new PHASE_GAIN and FREQ_OFFSET
     - clk_half edge L+4
   * - registered read data of the amplitude line
     - ``pa_code``
     - 8 clk_tx cycles for the first two codes of a sample, 9 for the last two

With equal delay settings, the first PA codes of a sample therefore leave
the block 2 clk_tx cycles before its frequency word. AMP_DELAY and
PHASE_DELAY move the two paths against each other in whole samples of
1808.4 ps.
