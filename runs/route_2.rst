Clock tree rebuilt around a gate trunk
======================================

This run took the placed database of placed-4's flow (rebuilt unchanged from 23063e2's floorplan)
through the clock tree of 16109f4, routing and finishing, in ``build/pnr``. It set out to cut the
core clock's insertion delay under 2.7 ns and to close the misses that signoff-routed-1 found.

The first tree of the session, with route-1's script and the receive trees balanced as well,
reached core_clk's sinks at 3.11 to 3.42 ns on placement parasitics. The latest path showed where
the time went:

.. code-block:: text

   0.17  input825/X (port buffer)
   1.32  u_cg_tt1.u_cell/CLK           five buf_16 levels of the shared tree, as deep as any leaf
   1.78  u_cg_tt1.u_cell/GCLK          slgcp_1 into a root buffer 50 um away, slew 0.50 ns
   3.09  u_tt1...toggle/CLK            six levels below the gate, then skew balance cells

   u_cg_tt2 at x 384 um, its root buffer at x 863 um: GCLK 0.65 ns after CLK

The tree builder takes the seven root gates as ordinary sinks of the free registers' tree, so each
gate saw the clock as late as a leaf. And it puts each gated tree's root at the middle of that
tree, so two single-strength gates drove several hundred microns of wire. The stage now splits
core_clk behind the port buffer into two trunks, one short tree for the gates and one for the
free registers, and moves each gate next to its root buffer after the tree is built. The gates now
see the clock at about 0.96 ns and the gated trees end near 2.35 ns, so the skew balance aims at
2.54 ns instead of 3.21 ns and needs 772 delay cells instead of 1,062.

The same run also mended the other misses of signoff-routed-1. The receive and APB trees get the
skew balance (core_clk's sink list had left them out, because the tool also lists them under
core_clk through the clock muxes), clock nets with more than eight loads are split, test_mode is
buffered like scan_en, repair_design runs with margin after setup repair, and a second session
repairs hold with the shift constraints (28 buffers; shift hold at the fast corner went from
-0.062 to +0.082 ns on placement parasitics).

.. code-block:: text

   5_cts      setup WNS 0.119; hold slow WNS 0.152; hold fast WNS 0.071; core_clk sinks 2.463 to 2.781 (ns)
   6_1_grt    setup WNS 0.331; hold slow WNS 0.092; hold fast WNS 0.038; core_clk sinks 2.169 to 2.612 (ns)
   Metal2 67.29%, Metal3 52.15%, Metal4 19.75%, Metal5 17.91% used, 0 overflow (global route 173 s)
   violations 10,239 -> ... -> 0 (detailed route 627 s on eight threads), antenna nets 1
   7_final    setup WNS 0.241; hold slow WNS 0.081; hold fast WNS 0.009; core_clk sinks 2.128 to 2.503 (ns)

Routing placed 1,307 diodes beside the SRAM pins first, since the SRAM abstracts carry no antenna
figures. Our clock tree report on the extracted layout (make clock-report) gives the trees below.

.. list-table:: Clock trees at the slow corner, extracted
   :header-rows: 1

   * - Tree
     - route-1 insertion, skew (ns)
     - route-2 insertion, skew (ns)
     - Limits (ns)
   * - core_clk, SRAM clock pins counted
     - 2.956, 0.375
     - 2.503, 0.375
     - 2.7, 0.6
   * - up_rx_clk
     - 1.348, about 1.1
     - 1.415, 0.034
     - 2.7, 0.5
   * - dn1_rx_clk to dn3_rx_clk
     - 1.503, about 1.2
     - 1.684, at most 0.184
     - 2.7, 0.5
   * - apb_pclk
     - 1.258, about 1.2
     - 1.366, 0.182
     - none

At the fast corner core_clk reaches its sinks at 0.989 to 1.188 ns. The Gray bus report on this
layout passes at both corners: pointer delay at most 0.554 ns, spread at most 0.100 ns, and the
write pointer rule at most +0.034 ns (u_rx_up at the fast corner), against 4.0, 0.8 and 0.8 ns. The full sign-off run on it is signoff-routed-2.
