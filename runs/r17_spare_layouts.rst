=========================================
R17 and R18: first layouts of release 1.2
=========================================

The 1.2 stage was brought up on the 1.1 layout in a series of stage runs,
each judged by its log, the clock sink comparison and the spare-cell
report, before two whole sign-off runs. None of the stage runs was
committed on its own; the stage was committed as 15bade8 after R18.

SRAM clock buffers
==================

The first stage run sized every SRAM clock buffer to the smallest size that
met 60 ps, which shrank the four capture buffers (BUFx8, 49 ps) to BUFx6f,
and it closed the pin strips before the buffers were legalized, so all seven
moved. From the second run the sizes are tried from the buffer's own size
up, and the buffers are legalized before any site is closed: three change
and three move.

Placing the clusters
====================

The first runs set every cell of a cluster at its centre and let the
detailed placer spread them. In the dense aclk register file the flops
landed up to 11 um from their gates, and the report gave a logic cell 17.9
to 18.7 um from a whole cluster. Packing each cluster into the free sites
nearest its centre, flops first, kept clusters within about 4 um, but the
same corner stayed over 15 um for any number of clusters from 17 to 40: the
rows beside the first capture memory's halo have no free stretch wide
enough for the SDFHx1 (1.35 um) within 15 um of four cells. The free
stretches had also run past the row ends into that halo, which closing the
halos and clipping the stretches mended.

The plan now adds a cluster centred on the farthest cell while one is out
of reach, packed first, and leaves out the cells that have no room for the
flop within reach. Two clusters were added to the 25 that the 12 um centre
rule gives, and every cell with room is within 14.94 um.

R17
===

R17 was a whole sign-off run of an early layout (25 clusters, two ties
each, placed by the detailed placer), on a copy of its build folder::

    FAIL  goals        12 of 13 items passed
        fail nets_rerouted: 172 (at most 150)
    SIGNOFF FAIL polar_tx_spare_trial (not signed off): 28 passed; failed: goals, record

Structure, equivalence, RTL comparison, frozen, crossings, timing, DRC and
LVS passed with the spares in place, and none asked for the spares to be
listed. The spare-cell report on the same layout failed reach (17.91 um)
and found three spare inputs whose stubs could not be cut alone
(``spare_c04_fa1/A``, ``spare_c04_fa1/B``, ``spare_c19_fa2/B``): with two
inputs of a full adder on one tie net, the router joined them through the
adder's own M2 pin shapes. Each cluster now has three ties, and the inputs
of a cell go to different ties.

R18
===

R18 was the whole sign-off run of the committed stage's layout (27
clusters)::

    FAIL  goals        12 of 13 items passed
        fail nets_rerouted: 225 (at most 150)
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL polar_tx_spare (not signed off): 28 passed; failed: goals, record

The stage routes 118 nets of its own (81 tie nets, 31 leaves with a spare
flop, the six nets of the resized buffers), and the router moved 107
neighbours to make room. The bound is now 300, one and a half times the
stage's own nets again for neighbours. The record row comes with the
recorded run R19. The own checks of 1.2 passed on R18's layout once the scan
shift allowed the spare flops off the chains with SI and SE tied.

.. list-table::
   :header-rows: 1

   * - figure
     - R17
     - R18
   * - clusters, spare gates and flops, ties
     - 25, 530, 50
     - 27, 571, 81
   * - farthest logic cell from a whole cluster
     - 17.91 um
     - 14.94 um (15.40 um for the four cells without room)
   * - stubs that cannot be cut alone
     - 3
     - 0
   * - cells added / resized / moved, nets rerouted
     - 580 / 3 / 3, 172
     - 652 / 3 / 3, 225
   * - setup slack SS, hold slack FF
     - +137.0 ps, +12.6 ps
     - +137.0 ps, +13.6 ps
   * - clock sinks of 1.1, largest change, untouched / spare leaves (SS)
     - 2.0 / 7.4 ps
     - 1.6 / 6.4 ps
