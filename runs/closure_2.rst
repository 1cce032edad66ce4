closure-2: relay buffers for far clock sinks, and the flow read like sign-off
==============================================================================

closure-1 failed only sign-off's clock-pin slew (166 ps at the typical corner on five west-edge
registers of the stream tree). This run is the flow of 42c320d and b117cf1 in the working build,
restarted at the tree: every clock sink more than 250 um from its leaf buffer gets a buf_8 of its
own (17 of them), and the ECO and the final report read the extracted parasitics ahead of the
constraints, as sign-off does. The hand-off views of 20a26eb come from this layout.

The second change came from a 14 ps difference at the fast corner. The port budgets in the SDC take
the register nearest the clock's mean arrival as their reference pin, and the flow read the SDC
before the SPEF, so it chose another register than sign-off and saw scan_in[0] to a scan input at
+0.034 ns where sign-off saw +0.018 ns. Read in sign-off's order, the ECO saw +0.017 ns and
repaired it.

.. code-block:: text

   far leaves: 17 relay buffers
   skew balance: 303 delay cells on the clock trees (2 more at the roots)
   6_1_grt_repair setup WNS 0.094; hold slow WNS 0.114; hold fast WNS 0.062; core_clk sinks 1.847 to 2.307 (ns)
   detailed route 530 s: router violations 0, antenna nets 0
   6_eco_before   setup WNS 0.124; hold slow WNS 0.094; hold fast WNS 0.017 (ns)
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   ECO: 33 cells added, 56 nets rerouted
   7_final        setup WNS 0.124; hold slow WNS 0.106; hold fast WNS 0.032 (ns)

Timing beside sign-off
----------------------

``make flow-timing``: the flow's figures from flow/report_timing.tcl, sign-off's from ``signoff run
--only slack`` on the same database. Flow setup is at the slow corner. The flow does not time the
typical corner.

.. list-table:: Worst slack, ns
   :header-rows: 1

   * - Stage, mode
     - Flow setup
     - Sign-off setup
     - Flow hold slow / fast
     - Sign-off hold slow / typ / fast
   * - 6_route, func
     - +0.124
     - +0.124
     - +0.094 / +0.017
     - +0.094 / +0.051 / +0.018
   * - 6_route, shift
     - +3.132
     - +3.132
     - +0.094 / +0.024
     - +0.094 / +0.051 / +0.024
   * - 7_final, func
     - +0.124
     - +0.124
     - +0.106 / +0.032
     - +0.106 / +0.066 / +0.032
   * - 7_final, shift
     - +3.132
     - +3.132
     - +0.123 / +0.032
     - +0.123 / +0.066 / +0.032

The two agree within 1 ps everywhere. Earlier stages, on estimated parasitics, read 5_cts +0.007
ns of setup and +0.050 ns of fast hold, and global route +0.094 and +0.062 after its repair.

Clock trees
-----------

``make clock-report``: core_clk 1.940 to 2.438 ns at the slow corner (skew 0.498 ns) and 0.898
to 1.078 ns at the fast one (0.181 ns), the SRAM clock pins counted. The relays moved every gated
tree a little later and closer together, so the balance target fell from 2.62 to 2.52 ns and the
skew-balance cells from 570 to 305. Sign-off's clock-pin slew is 58 ps at the typical corner.

Instances by class
------------------

``make cell-classes``: 41,572 placed instances, of them 25,676 logic cells, 6,454 scan flops and
25 lockup latches, 1,597 clock tree cells (305 of them skew-balance delay cells and 17 relays), 648
hold cells (501 ahead of SRAM inputs, on 296 of the 307 that logic drives), 5,878 repair buffers,
261 antenna diodes (all from antenna repair), 819 tie cells, 207 port buffers and the 7 SRAMs, with
95,054 fill cells apart. The specification carries the table.

Not checked here
----------------

Only the layout checks of sign-off ran on this database (clocks, slack, electrical, antenna,
rebuilt, routing, placement, size, all passing). The full sign-off with its release bars is the
release run that follows.
