=====================================
polar_tx design review
=====================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases was raised later against the plan and the requirements. After
RTL freeze, a check of the design found the reset-entry fault F1, and its fix
was reviewed like the plan before the RTL changed. Every finding below is
fixed in the specification unless the fix column says otherwise, and the last
column names the testbench run (``+test=NAME``), the project's own
measurement or the flow result that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR1
     - clk_qtr toggled whenever clk_half was high, so it rose on clk_half's
       falling edges (edges 2, 6, 10) while STA assumed 1, 5, 9, and
       qtr-to-half paths and the ``fe_*`` capture lost half their time
     - serious
     - division by root clock gates from a two-bit counter whose start state
       passes the first pulse to both clocks
     - ``divider_phase``, ``reset_tx``
   * - DR2
     - ``tx_rst_n`` through a two-flop synchronizer could resolve one edge
       late, so the divided phase was unknown to the DCO interface and the
       front end
     - serious
     - ``tx_rst_n`` is synchronous to clk_tx and timed as an input (0.45 ns
       max, 60 ps min), and the interface gives the edge count from release
       to the first divided pulse
     - ``divider_phase``; the ``tx_rst_n`` input budget in the sign-off
       timing
   * - DR3
     - a flop divider in the clock path left about 135 ps for the divided
       trees under the 420 ps cap
     - serious
     - root gates with ``-edges {1 2 5}`` and ``{1 2 9}``, one test mux at the
       root, one shared head
     - clock report at SS and FF in both modes on the routed layout
   * - DR4
     - skew judged on means passed a worst pair of about 105 ps, and delay
       added at the shared root moved all trees
     - serious
     - skew judged on flop pairs, balancing below the earlier tree's gate,
       scan_clk only at the root
     - clock report on the routed layout (pairs between ratios)
   * - DR5
     - divider and reset flops at the root exchanged data with leaf flops
       250 ps later
     - serious
     - only the division counter sits at the root and drives only gate
       enables; the ``tx_rst_n`` capture flop is a leaf sink
     - hold on the counter's input in the sign-off timing; the clock report
       lists the root group apart. The tree builder balanced the counter with
       the leaves (331 ps at SS) instead of leaving it at the root, which is
       safe because it drives only the gate enables, and is listed as a
       deviation in the implementation notes
   * - DR6
     - the truncating quantizer's code wrapped outside 0 to 63 at envelope
       nulls and full-scale peaks
     - serious
     - the modulator input is clamped below 62.0 steps, and a negative code is
       held at 0 with the deficit repaid later
     - ``envelope`` (codes checked within 0 to 63 against the model)
   * - DR7
     - with scan flops the modulator loop had about 685 ps, not 770, and two
       resolved 12-bit adds need about 760
     - serious
     - the fraction stays in carry-save form modulo 2^12 on the loop
     - u_dsm slack at SS in the placed run
   * - DR8
     - u_dsm on the short reset sampled the interpolator bundle before any
       clk_half edge
     - serious
     - every functional flop of the three domains leaves reset on R+17, a
       clk_qtr pulse
     - ``reset_tx``, ``reset_both``
   * - DR9
     - clock gates closed during reset kept synchronously reset flops from
       seeing an edge
     - serious
     - every gate's enable is forced on while its domain is in reset
     - ``reset_both`` (from the power-up state), the four-state reset
       simulation of the RTL and the netlist
   * - DR10
     - the capture gate was off exactly when firmware reads are legal
     - serious
     - the capture gate is open while a capture runs or a read is pending, and
       the request synchronizer stays on the ungated clk_half
     - ``capture``
   * - DR11
     - 1,024 pairs of 33 bits need 8 KB against a 4 KB window
     - serious
     - indirect access through CAP_INDEX with auto-increment
     - ``capture``
   * - DR12
     - channels of 7 um between capture macros held no taps and no hold
       buffers
     - serious
     - channels of at least 15 um, the capture row about 100 um long
     - floorplan check in CI, taps in the early sign-off run
   * - DR13
     - at a delay of 127 the first reads returned unwritten words
     - minor
     - the output is invalid until d + 1 samples have been written after a
       clear
     - ``delays`` (delay 127)
   * - DR14
     - a testbench assertion cannot watch a multicycle's held data
     - minor
     - multicycle assertions live in the RTL. The design needs no multicycle,
       because both wide crossings are timed single-cycle
     - none needed

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - a reset of one side alone left the register file and the clk_half
       shadows in disagreement, and nothing was sent again
     - serious
     - when either reset ends, the whole register file is sent again, and the
       shadows hold their reset values (transmission off) until it arrives
     - ``reset_tx``, ``reset_axi``
   * - R2
     - with the divided gates closed during reset, ``dco_*`` held its last
       word for the whole reset and into the first pulse after it
     - serious
     - while ``tx_rst_n`` is captured low, both divided gates pass every
       clk_tx pulse, so every flop clears within three edges (replaced by
       the fix of F1)
     - ``reset_tx``
   * - R3
     - turning transmission off froze the last PA code and kept old samples
       in the pipeline
     - serious
     - the datapath is cleared while transmission is off and its gates close
       after the clear has acted, so outputs are idle and a restart begins
       from an empty path
     - ``tx_toggle``
   * - R4
     - the input store kept the last two words of every burst and had no rule
       for a gap
     - serious
     - the two-word lead applies only to the start, the reader then reads
       until empty, and a slot without a word takes zeros and stops the reader
     - ``workload`` (the last words of the stream), ``store_flow``
   * - R5
     - the clamp to 1.0 steps kept one PA cell on at zero amplitude
     - serious
     - zero amplitude maps to 0, and a negative code is held at 0 with the
       missing steps taken from the following codes, outside the error loop
     - ``envelope``
   * - R6
     - limiting only the latest launch less the earliest capture missed a late
       capture tree (a 100 ps pair passed as -75 ps)
     - serious
     - every exchanging pair is held to an absolute difference of 80 ps, in
       the balancing step and in the skew report
     - clock report on the routed layout (absolute pair differences)

After RTL freeze
================

F1 was found in the design after freeze. Its fix changes the clocking plan,
so the proposed change was given, with the requirements and the
specification's clocking and reset sections, to a reviewer who had no part in
it. The reviewer worked each divider phase at entry, resets shorter than the
minimum, a bus reset at the same time, the release and the switching of
``scan_mode`` through it, by hand and in simulation. Its findings are F1.1 to
F1.8. F2 concerns the clock report.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - F1
     - both divided gates passed every clk_tx pulse from the edge after
       ``tx_rst_n`` was first sampled low, while the clk_half and clk_qtr
       registers and memories still ran. Each of them saw a 904 ps period
       that STA times at 1808 or 3616 ps, and ``dco_*`` could change on an
       edge that is no clk_half launch edge, so the DCO interface could
       capture it 904 ps later and go metastable
     - serious
     - the divider keeps dividing through the reset and restarts one edge
       after the release, so clk_half pulses first on R+3 and clk_qtr on R+5
       in the same phase as before. No register, gate or memory ever sees a
       period shorter than its clock's, and ``dco_*`` go idle on their own
       pulses by A+5 (RTL change after freeze, which moves the freeze)
     - a phase and idle check on ``dco_*`` and ``pa_*`` in every run;
       ``divider_phase`` (a reset at each divider phase, in a compared
       stream, in a capture and in a capture read); the reset simulation at
       each phase
   * - F1.1
     - the testbench and the reset simulation held the old edges (``dco_*``
       idle from A+3, both divided clocks on R+1), and nothing checked the
       ``dco_*`` phase between A and the idle edge
     - serious
     - the checks follow the new edges, and the phase check runs from A
     - every run; the reset simulation
   * - F1.2
     - in a four-state netlist the divided flops stay unknown until their
       first real pulse after power-up (R+5 for ``dco_*``), which no change
       that is safe in silicon can avoid
     - minor
     - the specification states the unknown window, and the reset
       simulation checks the outputs from R+5
     - the reset simulation on the netlist
   * - F1.3
     - a ``tx_rst_n`` pulse shorter than the minimum clears the divided
       domains later than the proposal said (``dco_*`` by A+6, clk_qtr by
       A+12), since the restart can remove a pulse that would have applied
       a reset
     - none
     - the specification gives the edges for short pulses, all before R+17
     - ``reset_tx`` (pulses of 1, 3 and 7 cycles at each phase)
   * - F1.4
     - a second assertion on R+16 to R+18 lets the domains run one or two of
       their own cycles, and the bus side can see TX_IN_RESET at 0 briefly
     - minor
     - outcome defined (transmission stays off, the file is sent again), and
       stated in the interface
     - ``reset_tx`` (second assertion at R+14 to R+19 with a settings write
       and a capture read in flight); ``reset_both`` (bus reset released
       four aclk cycles either side of R+17)
   * - F1.5
     - a capture read in flight at entry can still end OKAY with its pair,
       where the proposal said SLVERR only
     - minor
     - the interface allows both, and says which pairs a stopped capture
       leaves
     - ``divider_phase`` (reads that met a reset ended SLVERR or with
       their pair), ``capture``
   * - F1.6
     - the restart moves the phase silently when the top releases
       ``tx_rst_n`` of one block off the shared phase, and the interface
       allowed a release in any cycle
     - minor
     - the interface requires a lone release a multiple of four clk_tx
       cycles from the shared release, or the neighbours released with it
     - ``divider_phase`` (neighbours that follow the block)
   * - F1.7
     - ``scan_en`` at 1 with ``scan_mode`` at 0 opens every root gate on
       clk_tx, which brings the F1 hazard back with live data, and memory
       contents after a scan test were unstated
     - minor
     - the specification requires ``scan_en`` at 0 whenever ``scan_mode`` is
       0, ``scan_mode`` switched with the clocks stopped, and both resets
       after a test (a rule for the top, not a design change)
     - integration notes
   * - F1.8
     - a bus reset, or TX_EN cleared, in mid-capture left the capture busy.
       A new start was dropped, and when transmission resumed the old
       capture ended with CAP_DONE 1 over pairs from before and after
     - serious
     - a capture that runs when the datapath clear is applied ends there
       with CAP_BUSY and CAP_DONE 0 (RTL change after freeze)
     - ``capture`` (bus reset in a capture, TX_EN cleared in a capture,
       then a full capture compared with the model), ``divider_phase``
   * - F2
     - the clock report judged the insertion caps on arrivals without the
       5% OCV derate that the slow corner is timed with
     - minor
     - the caps are judged on the late-derated latest sink, and the figures
       without derate and the derated pair spreads are shown beside them
     - clock report
