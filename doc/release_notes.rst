=========================
polar_tx release notes
=========================

Release 2.1
===========

Release 2.1 is the 1.3 and 2.0 function in the 2.0 slot with less power, as
the level ``polar_tx_low_power``. Its RTL is the 1.3 RTL with one patch of
its own, with TAPS 5 and ID 0x50540003, and the testbench, its patches and
its vectors are those of 1.3.1. It is laid out from synthesis in exactly
2.0's outline, macro places, signal pins and supply pins, with 2.0's flow
and settings and a few settings of its own. Over the sustained workload at
TT it draws 22.39 mW against 2.0's 27.86 mW (run R36). ``make`` still
rebuilds 1.0 to 1.3 and 2.0 to their checksums. The review findings behind
it are P1 to P6 and N1 (*polar_tx design review*, section The plan of
release 2.1).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The delay lines pack three amplitude or four phase samples per
       64-bit word (43 and 32 words), and serve delays of 0 to 2 and 0 to 3
       from a history of registers, with the memory then idle
     - each access moved one sample in a 64-bit word, and the kit charges
       every clock edge at a register-file pin; the latency and every port
       stay 2.0's (P3)
   * - A clock gate of its own at each register-file clock pin, enabled on
       its port's accesses, at ICGx5, in place of 2.0's pin buffer
     - the SRAM clock pins were 7.4 of the design's own 13.9 mW (R34); P1:
       2.0's tree stage could not take a gated pin, so a setting does
   * - The clock-gate rule in reset covers gates in front of flops; the
       register-file gates stay shut in reset
     - P5: a reset issues no memory access
   * - The clk_tx root gate is held open while ``tx_rst_n`` is low
     - its enable flop powers up unknown, and at 0 a power-up reset reached
       ``pa_*`` one edge late (gate simulation, R35)
   * - Every signal pin placed from 2.0's pin table; the floorplan check
       compares the outline, macros, signal pins and supply pins with 2.0's
       floorplan
     - the top only exchanges views; 2.0's band placement moved 164 pins
       with 2.1's netlist (R35)
   * - Starting utilization 58.7% and placeable fill 52.8% restated
     - P2: the packing adds about 70 um2 of cells
   * - Six spare flops a domain planned, four still the rule
     - one cluster that the plan counts to aclk lies among clk_qtr cells
       (R35)
   * - Spare inputs reached through another spare input's pin are mended
       after routing
     - a metal fix must be able to cut each input alone (R35)
   * - The model check of 2.1 holds seven output checks at SS at 24 ps
     - the 2.1 models read up to 20.3 ps less slack there; pessimistic,
       cause not traced (R35)
   * - The floorplan and scan check runs on the layout tool
     - N1: the open tool stood in without a recorded failure
   * - A differential simulation of the 2.0 and 2.1 RTL at every port on
       every clock edge, and the power table by unit and kind
     - the port behaviour must equal 2.0's; P6: the power must hold with
       both lines served from memory

Release 2.0
===========

Release 2.0 is the 1.3 function for the next transceiver's 4:3 slot of at
most 11,900 um2, as the level ``polar_tx_compact``. Its RTL is the 1.3 RTL
exactly as make writes it for 1.3, with TAPS 5 and ID 0x50540003, and the
testbench, its patches and its vectors are those of 1.3.1. It is a full
implementation from synthesis with the 1.0 flow and settings of its own, not
an ECO. Release 1.3.1 stays the release for the present transceiver, and
``make`` still rebuilds 1.0 to 1.3 to their checksums. The review findings
behind it are L1 to L7 (*polar_tx design review*, section The plan of
release 2.0).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - A die of 123.822 x 92.880 um (11,500.6 um2) around a core of
       118.422 x 90.720 um, with margins of 2.70 um at the sides and 1.08 um
       top and bottom; 58.02% starting utilization, the placeable area
       filled to 51.4% at the floorplan and 58.2% on the final layout
     - the slot; L1, L2: the outline is sized on the placeable area, and
       1.0's margins give way
   * - The capture row along the north edge, spanning the core in two facing
       pairs with 25.70 um channels; the input store in the south-west
       corner; the delay lines midway below the row in the east
     - L7: 1.0's row and the AXI band need 150 um of north edge against
       118 um. Of the two trials at global route the north arrangement had
       the shorter AXI and capture nets and less congestion (R30)
   * - Floorplan, pins and power grid of its own; 1.x stage scripts changed
       only through settings with 1.x's defaults
     - L4: 1.0 to 1.3 must rebuild to their checksums
   * - Every ``pa_*`` and ``dco_*`` pin at its 1.x distance from the
       south-east corner
     - L6: the PA serializer abuts the east edge
   * - u_clkrst kept just north of the ``clk_tx`` pin, at the placeable
       area's centroid
     - placed freely its root gate went 46 um east, and clk_tx insertion in
       shift at SS reached 358.6 ps against 350 ps (R31)
   * - The macros' clock buffers at 1.2's sizes, and the capture gate at
       ICGx8DC
     - the clock-path transition limit of 1.2 holds from the first tree
   * - Spare clusters placed after detailed placement by 1.2's rules
     - a fix in metal needs them; 26 clusters, 3.0% of the logic cells
   * - Timing models with a guard of 8 ps (5 ps in 1.x)
     - without it a model read 6.1 ps more slack than sign-off at
       ``tx_rst_n`` in shift at SS
   * - The block's IR drop limit is 1.5% per rail, the top's share the other
       1.5%
     - L5: the drops of the levels add within 3%
   * - The floorplan check holds 2.0's outline figures, the macro-gap rule
       and the serializer pins, and fails on a delay line moved within a row
       piece of the other
     - L3, L5, L6

Release 1.3.1
=============

Release 1.3.1 is release 1.3 with a build that repeats and a corrected
sign-off record. The layout, GDS, views, spare map and ID (0x50540003) are
those of 1.3: the rebuilt ``final.def`` and ``final.odb`` match the
checksums of the handed-off 1.3 files, and the rebuilt GDS has the same
content on every layer. The top takes nothing new. The review findings
behind it are J1 to J7 and K1 to K6 (*polar_tx design review*, section
Release 1.3 and the plan of release 1.3.1).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The 1.1 ECO reads a committed change list (``eco/changes_1.1.txt``,
       the 43 registers of R15) instead of deriving it in the build.
       ``make eco-changes`` makes the list on demand and writes it only when
       nothing is truncated or undecided
     - J1: the build took the equivalence tool's truncated list as complete,
       and under load it named 24 registers, so a clean ``make signoff``
       built another 1.1 layout and stopped. On the 1.1 pair the generator
       still leaves 32 points undecided and fails; the committed list stands
       on ``make eco-equivalence``, the proof of the netlist patched from it
   * - Sign-off proves the 1.3 layout against a reference netlist made from
       the 1.3 RTL: synthesized with the 1.1 build choices, its 74 changed
       registers listed (``eco/metal/changes_1.3.txt``) and their cones put
       into the 1.1 patched netlist
       (``build/polar_tx_metal/1_reference.v``)
     - J2: the reference was the netlist written from the fixed layout, so
       the check compared the layout with itself. A swap of two inputs in
       the patch table now fails it
   * - ``make metal-equivalence`` proves that reference against the 1.3 RTL,
       with the 1.0, 1.1 and 1.3 synthesis stages as hints, and a twin with
       two inputs of one new cell swapped must be found different
     - J3: the job compared the routed netlist with the RTL, which the
       command's RTL check already does, and ended undecided on routed
       netlists, which failed ``make signoff`` alone. Its undecided runs
       stay in record R23
   * - ``eco_patch.py`` takes a prefix for new names (``eco11_`` by
       default, ``eco13_`` for the reference) and stops on any new name that
       the netlist already holds
     - K3: a second use on the 1.1 patched netlist could replace a 1.1 cell
       or short two drivers. The 1.1 patch is unchanged byte for byte
   * - ``eco/release_1.3.sha256`` holds the checksums of 1.3's
       ``final.def`` and ``final.odb``, and ``make metal-handoff`` checks the
       rebuilt layout against them
     - J6, K4: only 1.0 to 1.2 were held. The checksums come from the files
       handed off in R23. The GDS is stamped with the time of writing and is
       compared layer by layer
   * - Stages copy their results with ``cp``, which dates the copy when it
       is made
     - J5: Tcl's ``file copy`` dated the copy like its source, cut to whole
       seconds, so the 1.0 ECO database was older than its stamp and the
       stage ran three times in one ``make signoff``
   * - ``make metal-clock-spacing`` lists the places where metal lies inside
       a clock net's non-default spacing, with the coupling at SS, and the
       metal-only procedure gains two rules: a fix's reference comes from
       synthesis of its patched RTL, and its route keeps the clock spacing
       or the places are measured
     - J7: the router kept only the kit's spacing at places beside the
       fix's wires, with no figure for their coupling
   * - The fix stage's netlist of the layout is now ``8_metal_route.v``
     - it is no longer anyone's reference

The sign-off of 1.3.1 is three uninterrupted ``make signoff`` runs from
clean clones with an empty home folder, R26 and R27 at 8a33ce2 and R28 at
the release commit 4854d23, which gave the same checksums, and the release
run R29 (*polar_tx runs*).

Release 1.3
===========

Release 1.3 adds a field that holds settings transfers (CTRL[1], SYNC_HOLD)
and makes capture starts and flag clears saturate. It changes the block in
metal and via layers alone, from the spare cells of the 1.2 layout, so that
the transceiver's next revision changes only the upper masks (*polar_tx
implementation*, section Metal-only changes on 1.2). The function is given
in the specification (*polar_tx specification*, section Settings transfer)
and the interface (*polar_tx interface*, section Transfer hold). The review
findings behind it are S3, H2 and H3 (*polar_tx design review*).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - CTRL[1] is SYNC_HOLD: RW, reset 0, written with WSTRB[0]. While it is
       1, every settings write (CTRL, AMP_DELAY, PHASE_DELAY, ENV_GAIN,
       PHASE_GAIN, FREQ_OFFSET, a capture start or a flag clear) waits with
       SYNC_BUSY at 1, and a transfer in flight completes. The write that
       clears it sends every waiting write in one transfer, so PHASE_GAIN
       and FREQ_OFFSET written under the hold switch on the same
       ``dco_fword`` word (``eco/metal/rtl.patch``)
     - closes S3. Each write to an idle link started a transfer of its own,
       so PHASE_GAIN and then FREQ_OFFSET gave a few words with the new gain
       and the old offset. Firmware could avoid that only by writing both
       while SYNC_BUSY happened to be 1, for example after a write of CTRL
       with its present value
   * - SYNC_HOLD is cleared by the bus reset only. After a transmit reset
       under the hold, the full transfer waits for the release, with the
       clk_half side at its reset values (TX_EN 0, so no transmission) and
       SYNC_BUSY at 1
     - H2: a hold cleared with the link would let a transmit reset between
       the writes of PHASE_GAIN and FREQ_OFFSET release the gain alone,
       which is S3 again, and a CTRL write of 0x3 during the reset would be
       answered OKAY and read back 0x1
   * - Capture starts and flag clears saturate. A second start, or a second
       clear of one flag, written while the first waits for its transfer
       merges with it, and none written after a link clear is lost, in the
       first cycle after a reset included. A clear written under the hold
       acts at the release, so it also clears a flag set between the write
       and the release
     - H3, a fix of the behaviour of 1.1 and 1.2, which 1.0 shares: two
       starts, or two clears of one flag, written before their transfer
       started cancelled. No capture ran while CAP_DONE of the previous
       capture stayed 1, so firmware read old data as new, or the flag
       stayed set. This took a second write within one transfer in flight,
       and the hold would have made the window unbounded
   * - ID reads 0x50540003 (register map revision 3)
     - firmware uses SYNC_HOLD only when ID[15:0] is 3 or more. Releases 1.1
       and 1.2 both read 0x50540002

Nothing else changes: no port, clock, mode, memory or reset length, no
latency or throughput, and no clk_half or clk_tx logic. Firmware written for
1.1 and 1.2 that writes CTRL[1] as 0 runs unchanged on 1.3, apart from a start
or clear repeated before its transfer, which no longer cancels the first.

Layout and sign-off
-------------------

The fix is made in metal and via layers alone on the 1.2 layout, from 11
spare gates and two spare flops of the clusters beside the register file
(*polar_tx implementation*, section Release 1.3 fix in metal). The masks
V1 to V6 and M2 to M7 change, and no other: no cell is added, removed,
resized or moved, and M1, V7 to M9 and every base layer are those of 1.2.
SYNC_HOLD and the stale mark of the held copies join the end of the aclk
chain, which grows from 230 to 232 flops. Run R23 recorded the sign-off of
all four releases (*polar_tx runs*).

Open items of 1.3, each with its cause:

* the project's own equivalence job ends undecided on the routed netlist,
  as it does on 1.2's; the sign-off command's RTL comparison of the fixed
  layout with the patched RTL passed, with 226 of 6,484 compare points
  resting on 20,000 random cycles,
* the fix uses two of the four aclk spare flops, one more than planned,
  for the stale mark that the saturating events need,
* the new link at the aclk chain's end holds by +10.2 ps at FF, the least
  of the block.

Release 1.2
===========

Release 1.2 is commit 1baac40, signed off by run R19 and by the release
run R20 (*polar_tx runs*). It changes no function. It is the base
for the transceiver's next mask set: the 1.1 layout with tied-off spare
cells, so that a later fix needs metal and via layers alone, and with the
SRAM clock buffers sized under a new clock-path transition limit. It was
built as an ECO on the 1.1 routed layout (*polar_tx implementation*,
section Release 1.2 ECO). The review findings behind it are C1 to C4, D1 to
D4 and P1 to P11 (*polar_tx design review*).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - A clock-path transition limit of 10% of each clock's period, at most
       100 ps, in ``constraints/polar_tx_clock_transition.sdc``, read after
       each mode's own constraints in 1.2 only. The file names no clock
     - C1: no limit was set, and the phase line's SRAM clock read 162 ps at
       SS. D4: a file that names clocks fails in the mode that lacks them
   * - The SRAM clock buffers of the phase line (BUFx4), the amplitude line
       and the input store (BUFx8) are BUFx16f. They read 51.3 to 55.4 ps
       at SS in place of 88.0 to 162.0 ps, and moved 0.5, 0.8 and 8.8 um to
       legal sites
     - C1: each buffer had the size of the nearest leaf buffer, not one for
       its load
   * - 27 spare clusters of 20 gates (two FAx1, MAJx2, AO32x1, OA332x1,
       AO332x1, AO21x1, OA22x2, OA21x2, INVx1, BUFx2, NAND2x1, NAND3x1,
       NOR2x1, NOR3x1, XOR2x2, XNOR2x2 in RVT; INVx1, NAND2x1, BUFx2 in
       LVT), 31 LVT SDFHx1 spare flops and 81 tie cells, placed with every
       1.1 cell locked
     - C2: the 1.1 change needed new cells on every layer. D3: the mix
       follows the 1.1 netlist's cell counts. D1: clusters may stand in
       the channels between the capture memories
   * - Each spare flop's clock hangs on a leaf of its clock domain, at least
       four in every domain, below the root or datapath gate. The flops are
       on no scan chain
     - D2: a metal change cannot hang a flop on a leaf near the clk_tx cap
       without breaking it, so the load is in place and judged in 1.2. P4:
       a flop behind a group's enable gate could not serve another group
   * - Spare inputs are tied to three ties a cluster, the inputs of each
       cell to different ties
     - in run R17 two ties a cluster let the router join two inputs of a
       full adder, so neither stub could be cut alone
   * - The spare-cell report, an own check on the 1.2 layout, and a twin with
       a cluster taken out. The clock report reads the limit at every tree
       pin at SS and FF in both modes, with a twin on the 1.0 layout
     - the rules of the plan, and C1
   * - ``make`` builds the views of 1.0, 1.1 and 1.2, and ``make signoff``
       runs sign-off and the own checks on all three
     - each release stays rebuildable and signed off as released

Open in 1.2:

* Four logic cells (``rebuffer1166``, ``hold3862``, ``rebuffer89``,
  ``hold4118``, in the top row beside the first capture memory's halo) have
  their nearest whole cluster at 15.08 to 15.40 um, over the 15 um rule. No
  free stretch wide enough for the spare flop lies within 15 um of them, and
  1.1 cells may not move. The spare-cell report lists them and holds them
  to 16 um.
* The spares are 2.7% of the placed logic cells (571 of 20,973), and 81 ties
  come on top, against the plan's "about 2%": the 15 um rule needs 27
  clusters of this mix.
* No ID bit can be changed by metal alone (P10), so firmware can tell a
  metal fix only where the fix changes the ID with spare gates.
* Sign-off's electrical check reads the transition limit (its effective
  constraints show it) and passed the 1.1 layout with 162 ps at the phase
  line's SRAM clock buffer when the limit was added to a 1.1 run, so the
  limit is judged by the project's clock report, which failed that layout.

Release 1.1
===========

Release 1.1 is commit 23e32e2, signed off by run R15 and by the release
run R16 (*polar_tx runs*). It adds the FREQ_OFFSET setting, through which the transceiver
applies its carrier frequency correction in the modulator, and ships timing
models that never read more slack than the block's own sign-off. It was
built as a functional ECO on the 1.0 routed layout (*polar_tx
implementation*, section Release 1.1 ECO). The review findings behind it are
M1, E1 to E6 and S1 to S9 (*polar_tx design review*).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - FREQ_OFFSET at 0x01C: RW, reset 0, bits [15:0], a two's-complement
       offset of 2^-24 turn per sample added to every frequency word before
       its saturation. It reaches the clk_half side with the settings
       transfer, and the shadow loads two cycles after the gain, so both
       take effect on the same ``dco_fword`` word (``eco/rtl.patch``)
     - the transceiver's frequency error correction is applied in the
       modulator. The field is 16 bits because ``s_axi_wdata[31:16]`` and
       ``s_axi_wstrb[3:2]`` are unread in 1.0 (E1), and the two-cycle load
       keeps gain and offset on one word (E2)
   * - The sum of the rounded product and the offset is 27 bits wide and
       saturates on its top bits
     - at full gain the rounded product alone spans 26 bits, and a 26-bit
       sum would saturate to the wrong end (E3)
   * - ID reads 0x50540002. ID[15:0] counts the revisions of the register
       map
     - firmware can tell the releases apart and knows when FREQ_OFFSET
       exists
   * - The 1.1 layout is the 1.0 layout with the patch: 617 cells added (433
       of the patch, the rest repair buffers), 168 removed, no 1.0 cell
       moved or resized, every clock net without new sinks kept wire for
       wire, 48 new sinks on 12 leaf nets of the 1.0 tree (run R14)
     - a late change to a handed-off block keeps everything outside the
       change
   * - Scan chains 0 to 4 are longer: 230, 251, 251, 251 and 250 flops, in
       place of 198, 247, 247, 247 and 246. Chains 5 to 7 are unchanged, and
       no chain changes its inversion
     - the 48 new flops join the shortest chains of their own clock domain
       (S7)
   * - Every timing model's input setup and hold arcs carry half the
       early-to-late spread at the reference register of their budget, and
       a 5 ps guard. Outputs carry the guard on their late arcs and lose it
       on their early ones. ``aresetn`` and the scan inputs in func have
       latency-free setup arcs, and the boundary constraints bound them as
       our sign-off does. The shares are 27.4, 19.5 and 15.2 ps on clk_tx,
       25.8, 18.5 and 14.5 ps on clk_qtr and 23.2, 16.8 and 13.2 ps on aclk
       at SS, TT and FF, and 27.1, 19.3 and 15.2 ps on scan_clk
     - M1 and E5: the 1.0 models read up to 28 ps more input slack than
       sign-off. A top path that closed on the 1.0 models by less than the
       share and the guard may now show a miss (S8)
   * - The model check fails any port group at which a model reads more
       than 1 ps over sign-off, in both modes at SS, TT and FF
     - M1, E5
   * - The project's own checks run on each layout into a folder of their
       own, and the ECO's crossing report is a report of its own
     - E6

Release 1.0 is unchanged: ``make`` rebuilds its database byte for byte,
which the ECO checks against the handed-off checksums before it starts.
Only the view writer and the model check changed for it, so its views
are now written the 1.1 way.


Release 1.0
===========

Release 1.0 is the first hand-off of polar_tx to the transceiver top. It is
signed off by run R8 and rebuilt by the release run R9 at the release
commit (*polar_tx runs*). The RTL was frozen at commit 9485978 and changed
once after that, for the reset-entry fault F1 and a fault that the review of
its fix found (F1.8). Every change since the freeze is listed below with its
reason. The findings are in the design review (*polar_tx design review*,
section After RTL freeze).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The divider keeps dividing through ``tx_rst_n`` and restarts one edge
       after the release. clk_half now pulses first on R+3 and clk_qtr on
       R+5, in the same phase as before. ``dco_*`` go idle by A+5 instead of
       A+3 (RTL, commit 3e8fedc)
     - F1: at reset entry both divided clocks ran at the clk_tx rate while
       their registers and memories still ran, so ``dco_*`` could change
       904 ps before the DCO interface captured them
   * - A capture that runs when the datapath clear is applied ends with
       CAP_BUSY and CAP_DONE at 0 (RTL, commit 3e8fedc)
     - F1.8: a bus reset or TX_EN cleared in mid-capture left the capture
       busy, and it later finished over pairs from before and after
   * - The interface gives the reset-entry edges, the behaviour of short
       pulses and of a second assertion, the memory contents after a reset,
       and the rule that a lone ``tx_rst_n`` release keeps the shared phase.
       The specification requires ``scan_en`` at 0 whenever ``scan_mode`` is
       0 and both resets after a test
     - F1 and the review of its fix (F1.3 to F1.7)
   * - The testbench checks the ``dco_*`` phase and the idle edges of
       ``pa_*`` and ``dco_*`` in every run. ``divider_phase`` asserts
       ``tx_rst_n`` at each divider phase in a compared stream, in a capture
       and in a capture read, ``reset_tx`` adds short pulses and a second
       assertion, ``capture`` a bus reset and TX_EN cleared in a capture, and
       ``reset_both`` a sweep of the bus release around R+17. The reset
       simulation repeats the reset at each phase
     - F1.1, and the covers that the review asked for
   * - The outline is held in the flow's settings (core 131.112 x 86.400 um,
       die 144.072 x 95.040 um)
     - the F1 netlist is 112 cells larger, and the outline derived from it
       gave a die of 13,703 um2, over the specification's die area goal
   * - Timing repair after the tree and at global route aims at 80 ps of
       setup and 16 ps of hold margin, in place of 10 and 12 ps
     - the final setup margin had been left to placement: the first F1
       layout routed at +35 ps at SS, against +76 ps before
   * - The clock report judges the insertion caps on the late-derated
       arrivals and shows the derated pair spreads
     - F2: the caps were judged without the 5% OCV derate of the slow
       corner
   * - ``make handoff`` writes timing models for the shift mode too, and
       ``constraints/polar_tx_boundary.sdc`` gives the top the multicycles
       of ``fe_*`` and ``dco_*``. A model check compares the models with the
       sign-off run
     - the top times scan shift through the block, and the models carry no
       divided clock
   * - The specification's cell ceiling is 40,000 and a goal holds the die
       area. The planned size is about 20,000 placed instances
     - the first estimate of 50,000 came before the trial synthesis, and the
       largest tap count gives 20,130

Open items
==========

No sign-off item is open. The weaknesses that stay are listed in the
README and in the integration notes (*polar_tx integration notes*, section
What the sign-off did not check).
