Full sign-off on the route-2 layout
===================================

We ran every check of ``signoff run signoff/hub_repeater_tt.toml`` on the route-2 layout (flow of
16109f4, configuration of 8ae6619) in 36 minutes on eight threads, the first run with the decks,
power, IR, equivalence and crossings on a routed database.

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings, parasitics, electrical, corners,
         equiv, grid, coverage, routing, bench, power, macros, exceptions, clocks, constrained,
         sdc, lvs, ir, gatesim, mutants, rtl
   FAIL  antenna      clknet_3_5_0_clock_free_trunk16200 on Metal2 at clock_delay16422/A (ratio 227.59, at most 200.00)
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.011603 ns, u_tt2.u_cs_port.wdata_q[30] to u_tt2.u_cs_buffer.u_macro/A_DIN[30]; 1 of 13190 endpoints
                      hold/shift/fast_1p32V_m40C: the same endpoint
   FAIL  drc          M1.b 990, NW.f 107, NW.d 90, NW.b1 3, NBL.b 2, NW.a 1
   FAIL  record       no runs/signoff.csv yet

Everything that route-1's sign-off had missed in the tree and the electrical checks now passes:
shift hold, the receive trees' port skew (0.53 ns of port_skew_ns over every clock, inside each
clock's own bound), fanout and capacitance. Setup is +0.032 ns at the slow corner with maximum RC,
and the static IR drop is 0.99 mV (0.08%).

The hold miss is at an SRAM data input, at the fast corner only. Sign-off takes minimum RC there,
12% below the kit's nominal rules that our extraction uses, and our own report of the same layout
had +0.009 ns. The antenna net is a free-tree clock net that the router's one repair round left.
Both went to a new ECO stage on the routed database (4dafb46), which added one hold buffer,
rerouted its two nets and repaired the antenna in one more round, with no router violation left.

The DRC deck found 1,193 faults, every one of them within 1.9 um of an SRAM edge, where cells and
fillers abutted the macros and met the macros' own well and Metal1 shapes. Rows now stop 3 um short
of every macro (eecaab2). The antenna check also has to be read with the tool note on SRAM
abstracts: signoff's antenna check and the kit's deck do not see nets across an SRAM's edge, which
is why routing now puts a diode at every SRAM pin and at every gate that an SRAM drives.

Our own scripts on the same layout: clock trees pass (core_clk 2.128 to 2.503 ns, receive trees at
most 1.684 ns and 0.184 ns of skew), Gray buses pass, the scan shift simulation passes on all eight
chains, latency is 5.976 cycles with no port skew, and idle standard-cell power is 4.984 mW against
38.785 mW in the load window, 12.8% against 15%.

Figures: 43,250 placed cells, 855,506 um2 of cells, utilization 57.5%, 3,021,247 um of wire,
coverage 95.6% of lines and 94.1% of branches, mutants 86.7% and 75.0%.
