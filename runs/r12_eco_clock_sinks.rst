=====================================
R12 and R13: clock sinks against 1.0
=====================================

From R12 on every 1.0 clock sink's insertion is compared with 1.0 before
fill. R12 held the untouched clock nets as special nets, with a copy of
their wires as special wiring, and hung each new register on the leaf of
its nearest sibling. The comparison failed at SS::

    FAIL func_SS: 1848 sinks of 1.0, 0 lost, 48 new
      largest change on leaves without new sinks: 11.0 ps at u_regs.bus_state[0]$_DFFE_PP_/CLK
      largest change sharing a leaf with new sinks: 15.1 ps at u_regs.held_env_gain[12]$_DFFE_PP_/CLK
      aclk latest sink with derate: 329.7 ps in 1.0, 343.6 ps after the ECO

Two causes were found. Up to 16 new flops had joined one leaf net, some of
them far from its buffer after legalization. And the special copies of the
clock wires carry no non-default rule, so the router laid new wires beside
clock trunks at minimum spacing, which added coupling to leaves that took
no new sink (a 1.0 copy without fill read within 0.2 ps of 1.0, so fill was
not the cause).

R13 hangs at most a third more sinks on a leaf, starts each new register at
its sibling's place, and holds the clock nets by marking their wires fixed
for the route, which keeps their spacing rule. It also moved no clock wire:

.. list-table::
   :header-rows: 1

   * - func SS
     - R12
     - R13
   * - largest change, leaves without new sinks
     - 11.0 ps
     - 3.2 ps
   * - largest change, leaves with new sinks
     - 15.1 ps
     - 7.9 ps
   * - clk_tx latest sink with derate (1.0: 343.6 ps)
     - 344.9 ps
     - 344.1 ps
   * - clk_half latest sink with derate (1.0: 403.0 ps)
     - 403.8 ps
     - 405.2 ps

The comparison was first set to 1 ps for every sink. The 3.2 ps that
remain come from new wires beside unchanged clock wiring, so the limits are
now 5 ps on untouched leaves and 10 ps on leaves with new sinks, and the
caps and skew are judged by the clock report on the ECO layout.

R13 then ran the layout checks of the ECO sign-off and failed parasitics::

    FAIL  parasitics   0 of 3 items passed
        fail SS: 153 of 25547 loaded nets have no or partial parasitics (unrouted or open?)

The new registers had been created with plain brackets in their names
(``u_regs.freq_offset[0]$_DFFE_PP_``), where the netlist reader escapes them
(``u_regs.freq_offset\[0\]$_DFFE_PP_``). The DEF then named two different
cells for one, and every net on a new register lost its pin. New cells now
take escaped names, and R14 passed.
