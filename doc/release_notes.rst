=========================
polar_tx release notes
=========================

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
