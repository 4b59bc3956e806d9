=====================================
polar_tx design review
=====================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases was raised later against the plan and the requirements. After
RTL freeze, a check of the design found the reset-entry fault F1, and its fix
was reviewed like the plan before the RTL changed. Release 1.0 was read once
more as a handed-off block, and the plan and specification of release 1.1
were reviewed before its RTL was written. Release 1.1 was read as a
handed-off block in turn, the plan of release 1.2 was reviewed, and the
procedure for metal-only fixes on 1.2 was given to a reviewer before the
1.2 ECO stage was written. Every finding below is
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
   * - F3
     - the integration notes quoted the figures of an earlier layout beside
       the signed-off one
     - minor
     - every hand-off figure comes from the signed-off run of the release
       commit
     - release records of R9 and of release 1.1
   * - F4
     - timing models existed for the functional mode only, and nothing told
       the top how to time ``fe_*`` (four-cycle launch) and ``dco_*``
       (two-cycle capture) against arcs that count from ``clk_tx``
     - serious
     - models for both modes, and boundary constraints for the top with
       their reason, the fixed divider phase
     - model check in both modes; boundary constraints

Release 1.0 and the plan of release 1.1
=======================================

Release 1.0 was read as a handed-off block, which found M1. The plan of
release 1.1 was then read by a reviewer who had the requirements, the plan
and the 1.0 design, and who found E1 to E6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - M1
     - the 1.0 models read up to 28 ps more input setup and hold slack than
       sign-off at SS and FF, and ``aresetn`` 241 ps more, and the model
       check allowed 38 ps of it, so a top could close an input path that
       the block's own sign-off fails
     - serious
     - every input arc carries half the early-to-late spread at the
       reference register that sign-off counts the budget from,
       ``aresetn`` gets a latency-free arc and the same bound at the top as
       in our sign-off, and the model check fails any group that reads more
       than 1 ps over sign-off, at SS, TT and FF
     - model check on the 1.0 and 1.1 views in both modes at three corners;
       ``model-check-optimistic-fails``
   * - E1
     - a 24-bit field needed ``s_axi_wdata[23:16]`` and ``s_axi_wstrb[2]``,
       unread in 1.0 and without timing arcs, so a top that tied them low
       stored 0x00FF00 for a write of -256
     - serious
     - a 16-bit field in the low half, sign-extended, and no unread port
       becomes read
     - ``axi_errors`` (negative offsets and both ends written with the
       upper data bits at 0 and read back) and ``envelope`` (-256 compared
       with the model); the structure check of the ECO with the 1.0 list of
       unread inputs
   * - E2
     - the offset is read two stages after the gain, and a transfer that
       changes both gave two words with the new offset and the old gain
       under no stated rule
     - minor
     - the offset shadow loads two cycles after the gain shadow, so both
       take effect on the same word, which the specification gives
     - ``delays``: gain and offset changed in one transfer in mid-traffic,
       every word compared with the model's old or new pair
   * - E3
     - a 26-bit sum wraps at full gain: delta = +32767, PHASE_GAIN = 0xFFFF
       and a positive offset saturate to 0x800000, and the mirror case to
       0x7FFFFF
     - minor
     - the sum is 27 bits and saturates on its top bits
     - model unit tests; ``envelope`` with delta = +32767 and -32768 at
       full gain and the offset at each end (cases ``offset_high`` and
       ``offset_low``)
   * - E4
     - the ECO route moves clock wiring it was not asked to touch, and about
       15 um of detour on a trunk costs the 6.4 ps left to the clk_tx cap
     - minor
     - every clock net without new sinks is held fixed through the route and
       checked shape by shape after it, and every clock sink's insertion is
       compared with 1.0 before fill
     - ECO run E4 and later (187 clock nets kept, 0 moved); the clock sink
       comparison; the clock report on the ECO layout
   * - E5
     - views written and checked the 1.0 way break the 1.1 rule that a
       model never reads more slack than sign-off, and still pass the check
     - serious
     - as M1
     - as M1, on the 1.1 views
   * - E6
     - the own checks write one crossing report and one output folder, so
       checking two layouts overwrites the first
     - minor
     - each layout's checks run into a folder of their own, and the ECO's
       crossing report is ``runs/crossing_report_eco.rst``
     - ``make signoff`` (``own-checks`` and ``eco-own-checks``)

Specification of release 1.1
============================

The specification of the change was then given, with the requirements and
the plan, to a reviewer who had no part in it and did not see the review
above or the design. It found S1 to S9, and confirmed by worked cases that
the load at L and L+2 switches both settings on one word, that a
``tx_rst_n`` reset in any cycle of a transfer clears both shadows on one
edge, the 27-bit width and both saturations, the byte strobes and sign
extension, and that ``dco_fword`` stays 0 while ``dco_valid`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - the word from which the new settings apply was given from clk_half
       edge L, which no port shows, so the rule could not be checked from
       outside
     - serious
     - the interface gives the rule in port terms: old settings on every
       word up to the write response, new ones on every word after a STATUS
       read with SYNC_BUSY at 0, one switch between
     - ``delays`` checks the single switch between the writes and the read of
       SYNC_BUSY at 0
   * - S2
     - a bus reset between L and L+2 could clear the held copy before the
       offset shadow loads it
     - minor
     - no change: the held set has no reset and changes only when a
       transfer starts, which the specification now says
     - ``reset_axi``: a bus reset 0 to 16 aclk cycles into a FREQ_OFFSET
       write in traffic, then the resend compared with the model
   * - S3
     - each write to an idle link starts its own transfer, so firmware
       writing PHASE_GAIN and then FREQ_OFFSET gets a few words with the
       new gain and the old offset
     - minor
     - documented in the interface, with the way to send both in one
       transfer (write both while SYNC_BUSY is 1); a bit that holds
       transfers would change the register map and is not added
     - ``delays`` sends both in one transfer that way
   * - S4
     - a new register-file clock gate, or the offset shadow on the datapath
       gate, breaks the frozen clock tree or loses the load at L+2 after a
       reset
     - serious
     - no gate is added: FREQ_OFFSET uses the register-file gate like
       PHASE_GAIN with its own write decode, the held copy hangs on the
       aclk tree and the shadow on the ungated clk_half tree, each on the
       leaf of a sibling register
     - the ECO's frozen clock tree (48 sinks added, no cell); ``tx_toggle``
       with an offset set across transmission off and on, and the resend
       after a bus reset in ``reset_axi``
   * - S5
     - the ECO had no repair step, and the insertion comparison no
       tolerance
     - minor
     - the ECO repairs the new logic with every 1.0 cell held, and compares
       each 1.0 sink within 5 ps, 10 ps where its leaf took new sinks, with
       the caps and skew judged by the clock report
     - ECO runs; clock sink comparison
   * - S6
     - the ECO starts from a rebuild of 1.0, which could differ from the
       handed-off layout
     - minor
     - the rebuilt DEF and database must match the checksums of the
       handed-off 1.0 layout before the ECO starts
     - the ECO's start step
   * - S7
     - the scan chains grow and their inversion changes, which the
       hand-off did not say
     - minor
     - the integration notes give every chain's length and inversion in
       1.1
     - scan shift simulation on the ECO layout
   * - S8
     - the 1.1 models read up to 28 ps less slack than the 1.0 models, so a
       top path that closed on 1.0 may fail on 1.1
     - minor
     - the release notes give the added pessimism of each port group
     - release notes
   * - S9
     - the interface wrote round(x / 64) without its tie rule, where the
       specification uses floor((x + 32) / 64)
     - minor
     - the interface uses the specification's form
     - the model computes floor((x + 32) / 64), and every testbench case
       compares the frequency words bit for bit with it

Release 1.1 and the plan of release 1.2
=======================================

Release 1.1 was read as a handed-off change, with a timing query of its
layout at SS, which found C1 to C4. The plan of release 1.2 was then
reviewed against the 1.1 design and build, which found D1 to D4. Each fix
is in the plan or the 1.2 build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - C1
     - no clock-path transition limit is set, and the slew figure is read at
       register clock pins at TT only; at SS the phase line's SRAM clock
       buffer (BUFx4) reads 162 ps at its output and 122 ps at ``wclk`` and
       ``rclk``, the store's and amplitude line's 91 and 88 ps
     - serious
     - a limit of 10% of each period and at most 100 ps in a constraints file
       of 1.2, read at every tree pin at SS and FF in both modes; each SRAM
       clock buffer sized for its load
     - clock report on the 1.2 layout (every pin within the limit, worst
       81.6 ps at the clk_tx root against 90); ``clock-transition-fails`` on
       the 1.0 layout; the 1.2 sign-off run
   * - C2
     - the layout has no spare cells, so 1.1 needed new cells on every
       layer, and so would any later fix
     - serious
     - tied-off spare clusters in 1.2, and a procedure for metal-only fixes
     - spare-cell report on the 1.2 layout and its twin; the procedure in
       the implementation notes; the next metal-only fix
   * - C3
     - the ECO's ``files.synth`` is the 1.0 netlist with the patch, not the
       resynthesized patched RTL, so sign-off's equivalence compares the
       final netlist with nearly itself
     - minor
     - none beyond keeping it listed; the proof against the patched RTL rests
       on the project's own equivalence job and on the sign-off's RTL
       comparison (229 of 6,478 points on random cycles)
     - ``make eco-equivalence``; the RTL comparison of the 1.1 and 1.2
       sign-off runs
   * - C4
     - the 1.1 ECO stage is about 700 lines of database edits in one file
     - minor
     - none: it reads in order, names its steps and keeps its repeated work
       in procs; the 1.2 stage is a file of its own with its planning in a
       separate script
     - none
   * - D1
     - 209 logic cells of 1.1 sit in the channels between the capture
       memories; with those channels closed they lie 15 to 44 um from any
       site a cluster may use, so the 15 um rule fails on every build
     - serious
     - clusters may sit in the channels, on sites that fill and decap hold,
       clear of the halos and pin strips
     - spare-cell report, reach rule (clusters 2, 5, 11 and 13 stand in the
       channels)
   * - D2
     - a spare flop with a tied clock must be hung on a leaf by a metal
       change, and the clk_tx tree has 5.9 ps left to its cap, while one
       added sink moved a 1.1 sink by 7.9 ps
     - serious
     - the spare flops hang on leaves of their domain in 1.2, on leaves that
       keep the caps, at least four in every domain
     - clock sink comparison against 1.1; clock report on the 1.2 layout
       (clk_tx 344.1 ps against 350); spare-cell report
   * - D3
     - the cluster mix was not the design's: the netlist holds 3,854 full
       adders, 1,722 AO32 and other AO and OA forms, against the AOI and OAI
       cells the plan named, and the chains' flop is LVT
     - serious
     - the mix taken from the 1.1 netlist's counts, in RVT, with an LVT
       inverter, NAND2 and buffer, and the LVT SDFHx1
     - spare-cell report (each cluster against the mix); the derivation in
       the implementation notes
   * - D4
     - one transition file read after each mode's constraints fails if it
       names clocks, because clk_tx exists only in func and scan_clk only in
       shift
     - minor
     - the file loops over the clocks that the mode defines and names none
     - the sdc and constrained checks of the 1.2 sign-off run in both modes

Review of the metal-only procedure
==================================

The first draft of the procedure for metal-only fixes on 1.2 was given, with
the requirements and the plan, to a reviewer who had no part in it and did
not see the reviews above, before the 1.2 stage was written. It found P1 to
P11. Its estimates of timing were not computed from the Liberty. It
confirmed that V1 belongs among the layers a fix changes, that the keep
list with zero cell goals fails any cell change, fill and Vt swaps
included, that one inverted register bit needs one inverter, and that the
spare flops' clock load is already in place in 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - the draft listed V1 and M2 to M7 under the [frozen] layers, which
       holds the layers it names, so every metal fix would fail and an M1
       jog would pass
     - serious
     - ``layers = ["M1", "V7", "M8", "V8", "M9"]`` with base_layers kept;
       signals are routed from M2 up
     - the procedure's configuration; the next metal-only fix
   * - P2
     - copying whole resynthesized cones, as for 1.1, turns a one-bit
       constant change in a 16-bit compare into about 15 gates over 8
       clusters
     - serious
     - the smallest patch on the 1.2 netlist; old gates stay
     - the procedure
   * - P3
     - with tie-low stubs, a NAND3 used as a NAND2 gives a constant 1, and
       the draft built a mux from an AO22 that the mix lacks
     - minor
     - unused AND-side inputs are joined to a used input of the same term;
       the mux is an AO32 with A3 joined to A2
     - the procedure
   * - P4
     - a spare flop behind a register group's enable gate cannot become a
       register of another group, and a new clk_tx flop can break the 80 ps
       pair cap that metal cannot mend
     - serious
     - spare flops hang only below the root and datapath gates, or on the
       ungated aclk tree; the spare map gives each flop's leaf and gate, and
       the pairs are checked on the fix
     - spare-cell report (flop leaves and gates); the procedure
   * - P5
     - a spare flop put into the middle of a chain shifts every later
       position and adds an inversion, which breaks the chain description
       and the top's patterns
     - serious
     - the flop joins at the chain's end, and the chain description, shift
       simulation and patterns are renewed
     - the procedure; scan shift simulation on the fix
   * - P6
     - nothing named in the draft held the clock wiring, which the router
       moves, and clk_tx has 5.9 ps left to its cap
     - serious
     - every clock net fixed for the route and compared code by code, and
       every sink's insertion compared with 1.2, as in the 1.2 stage
     - the 1.2 stage (162 clock nets kept); the procedure
   * - P7
     - the usual ECO steps (fill removal, legalization, repair, diodes)
       change base layers
     - minor
     - a fix runs none of them; antenna faults are fixed by a layer jump
     - base_layers in the fix's [frozen] check
   * - P8
     - the spare-cell report's 15 um rule fails on the first correct fix
     - minor
     - that rule is judged on 1.2; on a fix the report lists free spares and
       fails only on wiring faults
     - the procedure
   * - P9
     - choosing LVT by the slack after the change is circular, and a spare
       15 um away adds some 40 to 80 ps at SS
     - minor
     - time with RVT first, swap to LVT where setup fails, else a base-layer
       fix
     - the procedure
   * - P10
     - no ID bit can be changed by metal, so firmware cannot tell whether a
       metal fix is present
     - minor
     - not fixed in 1.2, which changes no function: ID is folded into the
       read logic of u_regs, so a metal fix that must show itself changes
       an ID bit with spare gates there
     - open, listed in the release notes
   * - P11
     - left undefined: where a fix's patch and configuration go, the start of
       a second fix, how 15 um is measured, which masks change, where
       clusters may stand, and that a hold fix across a 64-bit bus needs the
       base layers
     - minor
     - each is stated in the procedure and the implementation notes
     - the procedure

Release 1.2 and the plan of release 1.3
=======================================

Release 1.2 was read as a handed-off change, from its stage, its spare plan,
its [frozen] table, the spare-cell report and the records R17 to R20. A
clean ``make signoff`` of its record commit matched the 1.2 figures then
in the README (now in the release notes). That reading found G1 and G2. The plan of release 1.3 was then
read with the interface, the released register file and the metal-only
procedure, which found H1 to H6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - G1
     - the 1.2 bound on nets rerouted was raised from 150 to 300 after R18
       gave 225, so the goal followed the result
     - minor
     - a fix's goals are derived from its patch before its first whole run,
       and a run that beats the derivation corrects it, with the reason
     - the 1.3 goals and their derivation (*polar_tx implementation*,
       section Release 1.3 fix in metal); R21 gave exactly the 39 derived
   * - G2
     - the layout picture showed no spare cell
     - minor
     - the 1.3 picture marks the spares that the fix uses
     - ``scripts/spare_picture.py``, the picture of 1.3 in the release
       notes (section Release 1.3)
   * - H1
     - the [frozen] check files a via under each layer from its bottom to
       its top, so every V1 via onto a spare's M1 pin shows as an M1 change
       and ``layers = ["M1", ...]`` fails every metal fix
     - serious
     - the fix's nets that take new V1 vias are listed under except with
       that reason, and every other net's M1 stays held; the GDS comparison
       merges each layer, so a via inside a pin is no M1 change and an M1 jog
       still is
     - the 1.3 frozen check (36 nets listed); the GDS comparison and its
       twins (1.2 against 1.1, and a via, a jog and an M8 wire on small
       layouts)
   * - H2
     - a hold cleared with the link lets a transmit reset between the writes
       of PHASE_GAIN and FREQ_OFFSET release the gain alone, and a CTRL write
       of 0x3 during that reset reads back 0x1
     - serious
     - SYNC_HOLD is reset by the bus reset only; after a transmit reset under
       the hold the full transfer waits for the release, with the clk_half
       side at reset values and SYNC_BUSY at 1
     - the 1.3 testbench's resets in a held sequence and the CTRL write
       during a transmit reset (reset_both)
   * - H3
     - starts and clears travel as toggles, so two written before their
       transfer cancel: no capture runs while CAP_DONE of the last stays 1,
       or the flag stays set; the hold makes the window unbounded
     - serious
     - events saturate: an event sets its toggle to the opposite of the
       value sent, which is the held copy, or 0 while a stale mark set by the
       link clear says the held copies predate it
     - the 1.3 testbench's double starts and clears, under the hold and
       within one transfer in flight (capture, store_flow), and starts after
       each reset (reset_both); copies of the RTL with the 1.1 event rule
       and without the stale mark fail those runs (record R23)
   * - H4
     - the aclk chain's crossing entry to scan_out named ``u_regs.*``, which
       no longer matches the chain end once spare flops join it
     - minor
     - the entry names the new chain end, ``spare_c03_flop2``
     - the 1.3 sign-off run's crossings check
   * - H5
     - the GDS rule failed on any layer above V6, M7 included, which a fix
       may use
     - minor
     - the comparison fails on V7 and above only
     - the GDS comparison (an M7 wire passes and an M8 wire fails in its
       twin)
   * - H6
     - synthesis may have folded the start condition into the next state of
       set_pending and set_in_flight, so that gating one net would let
       SYNC_BUSY fall while writes wait
     - minor
     - the hold goes into both nets that carry the condition, the 1.0
       complement and the 1.1 true form
     - sign-off's equivalence of the fixed layout with the reference
       synthesized from the 1.3 RTL (from 1.3.1; in 1.3 with the layout's own
       netlist, see J2) and its RTL comparison; the testbench reads SYNC_BUSY
       through a held sequence

Release 1.3 and the plan of release 1.3.1
=========================================

Release 1.3 was read as a handed-off change: its patches, the netlist patch
table and the fix stage, the sign-off configuration, the equivalence jobs,
the GDS comparison, the records R21 to R24 and the notes. The fix itself
was found sound. A clean ``make signoff`` of 691eee8 passed 1.0 and then
stopped at 1.1, which found J1, and the reading found J2 to J7. The plan of
release 1.3.1 was then read against those findings, which found K1 to K6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - J1
     - the 1.1 ECO derived its change list in the build from an equivalence
       run that stops at a truncated list and leaves points undecided; under
       load it listed 24 registers, not 43, so the ECO built another layout
       and sign-off, the ECO equivalence job and the 1.1 checksum failed
     - serious
     - the list is committed (``eco/changes_1.1.txt``) and read by the
       stage; ``make eco-changes`` makes it on demand and writes it only when
       nothing is truncated or undecided; ``make eco-equivalence`` proves the
       netlist patched from it
     - the generator's three runs and its twin on a truncated report
       (R25, ``make change-list-fails``); two clean ``make signoff`` runs
       rebuilding 1.1 and 1.2 to their checksums (R26, R27)
   * - J2
     - the 1.3 reference netlist (files.synth) was written from the fixed
       layout, so sign-off's equivalence check compared the layout with
       itself; two inputs of a patched AO21 swapped in the patch table would
       pass it
     - serious
     - the reference is the 1.1 patched netlist with the cones of the 74
       registers that the 1.3 synthesis changes, made by the 1.1 machinery
       without the layout or the patch table
     - the 1.3 sign-off runs' equivalence check (R26, R27, R28); that check
       failed with the AO21's inputs swapped in the table (probe, R25)
   * - J3
     - the project's own 1.3 equivalence job compared the routed netlist
       with the patched RTL, a copy of the command's RTL comparison, and
       ended undecided on routed netlists, failing ``make signoff`` alone
     - serious
     - the job proves the new reference against the 1.3 RTL, with the 1.0,
       1.1 and 1.3 synthesis stages as hints; its undecided runs stay in R23
     - ``make metal-equivalence`` and its twin, a reference with two inputs
       of one new cell swapped (R25, R26, R27)
   * - J4
     - R23 was not one run: its 1.3 part ran again after two target fixes
     - minor
     - the sign-off of 1.3.1 is one uninterrupted ``make signoff`` from a
       clean clone with an empty home folder, run twice
     - R26, R27, R28
   * - J5
     - stages reran on dates: the 1.0 ECO stage ran three times in one
       ``make signoff``, because Tcl's ``file copy`` dated its copied
       database before the stage's stamp
     - minor
     - stages copy with a fresh date; a stage reruns only when its inputs'
       content changes
     - a second ``make all`` on a finished build ran nothing (R25); each
       stage once in the R26 log
   * - J6
     - no checksum of 1.3's hand-off was committed
     - minor
     - ``eco/release_1.3.sha256`` for ``final.def`` and ``final.odb``, from
       the handed-off files of R23, checked by ``make metal-handoff``
     - R26, R27; the rebuilt GDS compared layer by layer with R23's
   * - J7
     - the router left 15 places where a clock net's non-default spacing is
       not kept beside the fix's wires, with no figure for their coupling
     - minor
     - each place listed with its clock net, neighbour, parallel run and
       coupling at SS; the metal-only procedure says what a fix does where
       the router cannot keep the spacing
     - ``make metal-clock-spacing`` (R25)
   * - K1
     - even the runs that found all 43 registers left 32 points undecided, so
       a generator bound to end with none could never finish, and the rule
       would be loosened
     - serious
     - the generator takes both syntheses' stages as hints and a budget in
       steps, and fails when it cannot decide; the record says so, and the
       committed list rests on the patched netlist's proof
     - R25 (the 1.1 pair fails, 32 points of ``u_rsmp.pair`` undecided,
       three times alike); ``make eco-equivalence``
   * - K2
     - cutting the 1.1 patched netlist against the 1.3 synthesis compares two
       mappings of the same logic, the comparison that truncated before
     - serious
     - the 1.3 list compares the 1.1 and 1.3 syntheses, which share their
       build choices, and is applied to the 1.1 patched netlist
     - the 1.3 generator's runs (complete, 74 registers, R25) and
       ``make metal-equivalence``
   * - K3
     - the patch script fixed the ``eco11_`` prefix and declared every patch
       wire again, so a second use could replace a 1.1 cell or short two
       drivers
     - serious
     - a prefix argument (``eco11_`` by default), a stop on any new name that
       the old netlist holds, and wires declared for new nets only; 1.1's
       patch and patched netlist unchanged byte for byte
     - ``make eco-patch-clash-fails`` (the 1.1 patch applied again with the
       1.0 layout stops on 631 names); the 1.1 rebuild against its checksums
   * - K4
     - a GDS checksum never repeats, and a checksum taken from a new build
       shows only that the build repeats
     - minor
     - 1.3 is held by ``final.def`` and ``final.odb``, whose checksums come
       from R23's handed-off files; the GDS is compared by content
     - R26, R27 and the layer comparison with R23's GDS
   * - K5
     - holding scan_mode in the command's configuration would drop the
       test-clock muxes from the proof
     - minor
     - [[inserted]] holds scan_en alone
     - the 1.3.1 sign-off runs' equivalence check
   * - K6
     - the own job's hints covered 1.0 and 1.1 only
     - minor
     - the 1.3 synthesis stages join them
     - ``make metal-equivalence``

The plan of release 2.0
=======================

The plan of release 2.0, the 1.3 function in the next transceiver's 4:3
slot, was read against the requirements before the first layout run. The
reading worked the outline, the floorplan and the limits through and found
L1 to L7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - L1
     - the plan's example outline (a 112.5 x 86.4 um core with 1.0's
       margins) gives a die of 11,923.7 um2, over the slot, and 112.5 um is
       off the site grid; no 86.4 um core with 1.0's margins is 4:3 within
       1% and within 11,900 um2
     - serious
     - the outline is derived on the placeable area with margins of 2.70 um
       at the sides and 1.08 um top and bottom: a die of 123.822 x 92.880 um
       (11,500.6 um2, 4:3 within 0.02%) around a core of 118.422 x 90.720 um
     - the floorplan check (outline, die area, margins) and the sign-off
       goals on die area and core size
   * - L2
     - the plan's 62% fill counted the soft-blocked pin channels as
       placeable; outside them a core with 1.0's margins would be filled to
       about 91%
     - serious
     - the outline is sized on the placeable area (rows outside the soft
       blockages) and its fill is a requirement of the specification: 51%
       within two points at the floorplan, at most 70% once placed
     - the floorplan check's fill rules, and the congestion of each trial
       at global route (R30)
   * - L3
     - a trial with one capture pair in the north-east and one in the
       south-west left 2 to 10 um between their halos, a wall without rows
       or taps across the standard-cell area
     - serious
     - that trial is dropped; the trials are the capture row along the north
       edge and along the south edge; any two halos touch or leave a 14 um
       row piece, which the floorplan script stops on and the floorplan
       check holds, also between a halo and the core edge
     - ``make compact-check-floorplan-fails`` (a delay line moved to 11 um
       from the other fails ``macro_gap``)
   * - L4
     - reworking 1.0's floorplan scripts for the derivative would move 1.0's
       capture row (its 19.0 um channel follows from no rule of the plan)
       and rerun the whole 1.x chain
     - serious
     - the derivative's floorplan, pins and grid are scripts of their own;
       another 1.x stage script changes only through a setting whose
       default is 1.x's (settings file, spare script, extra constraints,
       macro clock buffer sizes, the gate size of a macro feed)
     - ``make signoff``, which rebuilds 1.0 to 1.3 to their checksums before
       2.0
   * - L5
     - the derivative's limits held 1.0's 54% starting utilization, which it
       cannot meet, and left 3% of IR drop to the block alone
     - serious
     - the specification states 2.0's own outline figures and the floorplan
       check holds them; the locked limits give the block 1.5% of drop and
       the integration notes give the top the other 1.5%
     - the floorplan check and the sign-off IR check
   * - L6
     - pins placed by query on a shorter east edge would move against the
       abutting PA serializer
     - minor
     - every ``pa_*`` and ``dco_*`` pin is placed at its 1.0 distance from
       the south-east corner, and the floorplan check compares each with the
       1.0 layout's DEF
     - the floorplan check's ``serializer_pins`` rule
   * - L7
     - the plan gave the east stack of capture row and delay lines as the
       reason to leave 1.0's arrangement, while it fits
     - minor
     - the reason is the north edge: the capture row and the AXI band need
       about 150 um together against 118 um
     - none needed

The plan of release 2.1
=======================

The plan of release 2.1, power recovery in the 2.0 slot, was read against
the requirements before the RTL change, across operation, mode changes,
budgets and the physical side, and found P1 to P6. The reading of release
2.0 as a handed-off block found N1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - 2.0's clock-tree stage takes every SRAM clock pin off its net and
       hangs a buffer above the nearest leaf below that net; with a gate on
       the pin the net has no leaf, and a widened search would put a
       register file's ``wclk`` and ``rclk`` on one buffer; the wrapper's
       ICGx2 gives over 100 ps at the pin at SS
     - serious
     - a clock-tree setting (``macro_clock_gates``, none for 1.x and 2.0)
       takes the gates off instead of the pins and feeds each from the net
       above the nearest leaf of its clock, beside its pin, sized per
       master, fixed and held against repair; ICGx5 from the table of
       every size on the routed layout
     - the stage log's six gates and feeds, the clock report's insertion
       and transition rules at the six pins, ``make lp-gate-sizes``, and
       1.0 to 2.0 rebuilt to their checksums in ``make signoff``
   * - P2
     - 2.0's windows of 58% plus one point and 51% plus two points leave
       only about 100 um2 for the cells that the packing adds
     - minor
     - 2.1 keeps 2.0's outline and places, and the specification restates
       the starting utilization (58.7%) and fill (52.8%) from 2.1's first
       synthesis
     - the floorplan check with 2.1's figures, and its comparison of the
       outline, macros, signal pins and supply pins with the 2.0 floorplan
       (``make lp-check-floorplan-fails``: a pin moved by one slot fails)
   * - P3
     - the plan gave the phase path as within 5 clk_half cycles and left
       open whether the packing adds a word register
     - minor
     - the latency stays 2.0's exactly: the lane multiplexer feeds the
       existing read-sample register from the macro's held read data
     - the differential simulation of the 2.0 and 2.1 RTL at every port on
       every clock edge (``make lp-diff``, ``make lp-diff-full``)
   * - P4
     - a later macro clock was said to ease the paths out of the macro; it
       tightens setup out of it and hold into it
     - minor
     - the text is corrected; hold repair takes the packed write data
     - hold at FF in the sign-off run and the hold buffer count in the
       record
   * - P5
     - the rule that every clock gate is forced on in reset contradicts
       gates that open only on an access
     - minor
     - the rule covers gates in front of flops; the register-file gates
       drive only macros and a reset issues no access (specification,
       section Release 2.1)
     - the four-state reset simulation on 2.1
   * - P6
     - the workload's phase delay of 3 is served from registers, so the
       measured power leaves out the phase line's memory
     - minor
     - the record states the workload figure and the figure with both
       lines served from memory, and both must be within 23.5 mW
     - ``make lp-power-table`` (the power table with ``--limit``)
   * - N1
     - the floorplan and scan check ran on OpenROAD, and no record showed
       the layout tool failing at it
     - minor
     - the check runs on the layout tool, which gave the same lines on 1.0
       and 2.0 and their failing cases; only the pictures stay on OpenROAD,
       since the layout tool draws none
     - the tools notes' table of which tool runs each step

Review of release 2.1
=====================

Release 2.1 was read as a handed-off block, with one clean ``make signoff``
of the commit that adds its records beside the reading, and found Q1 to Q4.
No layout, RTL of a released level or limit changed for them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - Q1
     - the README had 794 lines and four pictures, opened with 1.3's layout
       and ran through every release with its own targets table
     - minor
     - a README of about 200 lines with the release for each slot (1.3.1
       and 2.1) and their commits, one picture of 2.1 and one targets table
       of both; each release's section, figures, pictures and open points
       moved into the release notes, the make targets and the figure
       sources into the implementation notes
     - a scratch comparison of every figure, commit, run, target and path
       of the old README with the documents (404 items, none missing, and
       a changed copy with four missing items failed it); the README as
       landed
   * - Q2
     - in 1.0 to 1.3.1 and 2.0 ``u_clkrst.root_enable`` powers up unknown,
       and at 0 the clk_tx root gate drops the first edge, so a reset
       from power-up makes ``pa_*`` idle on A+4; only 2.1's section said
       so, and no released test showed it
     - minor
     - an erratum of those releases in the specification (section Reset
       sequencing), the integration notes (section Reset sequence, and the
       sections of 1.3 and 2.0) and the README; a four-state RTL test from
       power-up with the flop at 0
     - ``make lp-power-up`` passes on the 2.1 RTL with the flop at 0 and 1;
       ``make power-up-erratum`` needs the 1.3 RTL to pass at 1 and to fail
       at 0 on ``pa_*`` at A+3; both in CI and ``make signoff`` (R39, R40)
   * - Q3
     - the 2.1 models were said to read 19.3 to 20.3 ps less slack than
       sign-off at the output checks at SS, 2.0 up to 17.7 ps, cause not
       traced
     - minor
     - traced on ``pa_code[6]``: sign-off counts the budget from the late
       arrival at the reference register and the top from the mean
       (26.9 ps), less the OCV derate that the arcs leave out (20.8 ps),
       the layout tool's timer and extraction (5.3 ps), driver and table
       (1.6 ps) and the 8 ps guard; the released views read at most
       17.97 ps, so 2.1 is held to 2.0's list again and no view changed;
       the integration notes no longer say that the derate is inside the
       arcs
     - the model check of 2.1 with 2.0's list in ``make signoff`` (R40);
       the side-by-side path in the integration notes, section Output
       checks against sign-off
   * - Q4
     - the clock report gave 61.2 ps at a register-file gate's output and
       46.5 ps at the SRAM pin that it alone drives
     - minor
     - both are the rising edge at func SS by the same calculation; the
       timer gives each pin between its own library's slew thresholds,
       20% and 80% for the SRAM models; the clock report and gate sizes
       report now scale every pin to 10% and 90% (62.0 ps at that pin),
       and the notes give the figures in both scales
     - ``clock-thresholds-fails``: a 55 ps limit on the divided clocks must
       count both input-store SRAM pins of 2.1 over it, which the old
       report did not; the 1.0 case under 1.2's limit now also counts the
       phase line's SRAM pins

The plan of release 3.0
=======================

The plan of release 3.0, the 2.1 function on the kit's 64x64 register files
and 256x34 capture memories in a 3:2 slot of at most 10,500 um2, was read
against the requirements before the layout, across operation, mode changes
and budgets and on the physical side, and found T1 to T5. The records are
R41 to R45 (*polar_tx runs*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - T1
     - the plan stood the delay lines side by side with their pins west and
       named only the channel to the east edge, so the phase line's 208
       pins faced the amplitude line's back across touching halos, with no
       rows for their hold buffers or the phase line's two clock gates
     - serious
     - 2.0's 19 um channel between the lines and a 14 um row piece between
       the phase line's halo and the east edge
       (``flow/small_floorplan.tcl``)
     - the floorplan check's ``delay_line_place`` and ``macro_gap`` rules,
       and ``make small-check-floorplan-fails`` with the phase line moved
       8 um west; the trials at global route (R41); the east piece was
       lost in the row cut, which those rules did not see (U1)
   * - T2
     - ``clk_tx`` at the placeable area's centroid can land under the
       amplitude line or in its pin strip, so u_clkrst's box would overlap
       the macro or the clock root would cross it
     - serious
     - the pin takes the centroid's x and moves along the south edge to the
       nearest place where the pin, the root box and the path between them
       cross no macro, halo or pin strip; on the layout it stayed 0.16 um
       from the centroid's x, 0.83 um clear of the amplitude line's strip
     - the floorplan check's ``clock_root`` rule, and
       ``make small-check-floorplan-fails`` with the pin and its box moved
       under the amplitude line; insertion at SS and FF in both modes
       (R43)
   * - T3
     - the plan's placeable fill scaled 2.0's overhead to the smaller
       macros, while the figure depends on how much of each channel the
       soft blockages take
     - minor
     - the fill is read from each outline's floorplan as the floorplan
       check counts it, both outlines were tried at global route, and the
       smaller was taken because its overflow and placed timing at SS were
       no worse than 2.1's; the specification states 54.9% and 62.6% from
       3.0's first synthesis
     - the trial record R41 and the floorplan check with 3.0's figures
   * - T4
     - the 60 ps aim between 10% and 90% sized only the register-file
       gates, so the capture memories' pins were held only by the 100 ps
       limit
     - minor
     - every cell that drives an SRAM clock pin is judged against the aim:
       the register-file gates are ICGx5p33DC (57.6 ps worst) and the
       capture buffers BUFx8 (48.7 ps worst); the clock report lists all ten
       pins at SS and FF in both modes
     - ``make small-gate-sizes`` fails on any SRAM clock pin over 60 ps at
       SS, and ``make gate-sizes-aim-fails`` needs 2.1's layout to fail on
       its six register-file pins
   * - T5
     - the seeded delay-line fault, the top address bit lost, never touches
       the phase ring and shows on the amplitude ring only at long delays,
       so a short run at small delays passes with it
     - minor
     - two faults that the short form must find: a capture bit moved to
       bit 33, and address bit 4 lost, which both rings use; the short
       form includes delay 127 on both lines
     - ``make small-diff-fails`` in CI and ``make small-diff-full-fails``
       in ``make signoff``, each failing on a port mismatch

Review of release 3.0 and the plan of release 3.1
=================================================

Release 3.0 was read as a handed-off block, from its README, records R41 to
R45, floorplan and pin scripts, floorplan check and layout picture, and
found U1 and U2. The plan of release 3.1, which lays 3.0 out again with
the corner in use, was then worked through by reading and arithmetic and
found V1 to V4. The records are R46 to R50 (*polar_tx runs*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - U1
     - the 14 um row piece east of the phase line, the second half of T1's
       fix, has no rows: about 14 x 30 um of 3.0's core holds no cell, tap
       or filler, the placeable area reads 4,294 um2 and the fill 67.1%
       placed and 71.2% routed, while the floorplan check passed the piece
     - serious
     - release 3.1 in the same outline, pins and netlist, with every row
       piece sized as the cut builds it; of two arrangements tried at
       global route the one with rows in the corner was taken (R47); a rule
       that reads the rows as built
     - the ``rows_built`` rule on 3.1, with 3.0's floorplan as its failing
       case in CI (``make rows-check-floorplan-fails``); the rule reported
       on every released layout (``make rows-released``, R46); the 3.1
       layout picture
   * - U2
     - R41 said that the delay lines' outputs reach ``pa_*`` and ``dco_*``
       through the resampler, which lies before the CORDIC and the delay
       lines
     - minor
     - the sentence names the interpolator, the modulator and the phase
       path
     - R41 as landed
   * - V1
     - the plan named 14 um plus rounding as the piece, but the cut snaps
       each halo edge outward to the site grid and keeps a piece only if
       it is at least the minimum row length plus two sites (14.108 um);
       3.0's piece is 260 sites (14.040 um), and the plan's 261 sites
       (14.094 um) would be dropped again, while the script's gap rule and
       the check's ``macro_gap`` and ``delay_line_place`` rules, at 14 um on
       the macro coordinates, pass both
     - serious
     - the phase line at x 92.664 um for 262 sites (14.148 um); the gap
       rules of the floorplan script and the check measure between snapped
       halo edges against 14.108 um where a release's settings ask for it
       (``row_piece_measure cut``), so 1.0 to 3.0 keep their own rules
     - ``make rows-cut-trials`` builds 260, 261 and 262 sites and needs
       the first two without rows and the third with them (R46)
   * - V2
     - 3.0 takes ``clk_tx`` from the placeable area's centroid and places
       ``tx_rst_n`` and the ``scan_*`` pins from it; the corner's rows move
       the centroid from x 55.14 to 60.07 um, and the search puts
       ``clk_tx`` at 55.68 um; built that way, 141 of the 232 signal pins
       left 3.0's places, the front-end and AXI bands too, while no rule
       compared the drop-in's pins with 3.0's
     - serious
     - every signal pin from a table of 3.0's floorplan DEF, and the clock
       root box from the same floorplan; the floorplan check compares the
       die, every pin and supply pin with 3.0's floorplan DEF, leaving out
       the rows and macro places by the settings; the abstract's size and
       pins are compared with 3.0's
     - ``make rows-check-floorplan-fails`` with ``scan_en`` moved 0.096 um
       (in CI); ``make rows-abstract-fails`` with ``clk_tx`` moved in a
       copy of the abstract
   * - V3
     - a rows rule with a tolerance of one site would fail every level,
       because the cut removes a whole row wherever a halo overlaps it in
       y (0.216 um above the register files' halos, 0.256 um under the
       capture halos)
     - minor
     - the rule allows one site in x and one row in y at each halo edge
     - the rule passes on 3.1, 2.0 and 2.1 and fails only where a piece was
       dropped (3.0's corner, and 1.0 to 1.3's piece beside the input store)
   * - V4
     - the 70% fill limit was held only on the placed layout, before the
       clock tree and hold buffers; 3.0's routed layout holds 3,051.4 um2
       of cells in 4,286.3 um2 of rows, 71.2%
     - minor
     - 3.1's floorplan check holds the limit on the routed layout too, and
       3.0's release notes state its routed fill beside the lost corner
     - ``make rows-check-routed`` (65.17% on 3.1) and
       ``make rows-check-routed-fails`` on 3.0's routed layout

Review of the capture and status logic of releases 1.3.1, 2.1 and 3.1
=====================================================================

The register file's view of the capture and reset state in the three slot
releases was checked against the interface and the integration notes, in
simulation at the ports and with skewed wires at the register file, which
found W1 to W3. The fixes are releases 1.3.2, 2.2 and 3.2, and the records
R51 to R53 (*polar_tx runs*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - W1
     - a capture start that waits for transmission with TX_EN at 0
       survives a bus reset, because only the datapath clear's rising edge
       ends a capture and the clear is already high; CAP_BUSY stays 1,
       CAP_AMP answers SLVERR, and a capture runs once TX_EN is set
     - serious
     - a busy capture also ends when the synchronized link clear arrives
       under the datapath clear (F1.8's fix covered a capture with
       transmission on)
     - ``capture_reset_tb`` at the ports, failing on the RTL before
       (``make status-tests``, ``make status-tests-fail``, in CI)
   * - W2
     - CAP_BUSY and CAP_DONE cross to aclk as two independent flags that
       change on one clk_half edge at the last pair, so a read can show
       both 0 or both 1; ``rst_half`` and ``tx_active`` do the same at
       transmit-reset entry, and the crossing reasons called them
       independent level flags
     - serious
     - both pairs cross as codes in which one bit changes at a time, a
       clk_half cycle apart, and STATUS decodes them; the crossing reasons
       of 1.3.2, 2.2 and 3.2 say so
     - ``status_code_tb`` with the wires 60 ps apart around every aclk
       phase, failing on the RTL before
   * - W3
     - 1.3.1 keeps the power-up erratum: with ``root_enable`` at 0 at
       power-up, ``pa_*`` are live on A+3 and ``dco_*`` up to A+6; a listed
       erratum is still a fault of the delivered release
     - minor
     - 1.3.2 holds the clk_tx root gate open while ``tx_rst_n`` is low, as
       2.1 does
     - the power-up test with ``root_enable`` at 0 on the 1.3.2 RTL
