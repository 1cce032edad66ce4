release-3: Release 1.0
======================

``make signoff`` ran in a fresh clone of 20a26eb with an empty build folder. In 70 minutes it
rebuilt synthesis to GDS and the hand-off views, and ran every one of our own scripts with its
fault case, all passing. Its last step, the sign-off command, stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The target had asked for ``--release --record`` together. e97824b takes ``--record`` out of the
release run and adds ``make record``, and runs/signoff.csv now holds the figures that a recording
run wrote on the closure-2 layout. We pulled e97824b into the same clone, whose build it leaves
unchanged (it touches only the Makefile's sign-off recipe, the record and documents), and ran the
sign-off step of the target by hand::

   signoff run signoff/hub_repeater_tt.toml -j 8 --release --out build/signoff/full

.. code-block:: text

   PASS  lock, rebuilt, design, size, structure, placement, antenna, equiv, crossings,
         bench, grid, parasitics, electrical, corners, slack, macros, constrained, clocks,
         exceptions, sdc, routing, coverage, power, ir, lvs, gatesim, drc, mutants, rtl,
         goals, faults, record
   N/A   frozen (the configuration freezes nothing), levels (no hardened block)
   SIGNOFF PASS hub_repeater_tt: 32 passed; not applicable: frozen, levels

The layout is the one that closure-2 built in the working folder. The two netlists and the eleven
text views of the release clone are byte for byte the same as closure-2's (sign-off's rebuilt check
compares the text views with handoff/). The GDS and SPEF files carry time stamps and were not
compared, and every figure below equals closure-2's.

.. list-table:: Worst slack by mode and corner, extracted (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst hold endpoint
   * - func, slow
     - +0.124
     - +0.106
     - dn3_rx_linestate[0] to u_rx_dn3.linestate_q[0]
   * - func, typical
     - +1.632
     - +0.066
     - u_tt1.u_cs_buffer.u_macro/A_DIN[19]
   * - func, fast
     - +2.441
     - +0.032
     - the same
   * - shift, slow
     - +3.132
     - +0.123
     - u_tt1.u_cs_buffer.u_macro/A_DIN[19]
   * - shift, typical
     - +3.466
     - +0.066
     - the same
   * - shift, fast
     - +3.653
     - +0.032
     - the same

Our own scripts in the same clone, before the sign-off step:

.. code-block:: text

   GRAY BUS PASS            delay at most 0.634 ns, spread at most 0.126 ns, rule at most -0.011 ns
   FOUR STATE PASS          36 control output bits known
   SCAN SHIFT PASS          8 chains (807 flops, 805 in chain 7, 25 lockup latches), 5,002 cycles, 0 mismatches
   CLOCK TREES PASS         core_clk 1.940 to 2.438 ns, skew 0.498 ns (slow); 0.898 to 1.078 ns, 0.181 ns (fast)
                            receive trees at most 1.709 ns, skew at most 0.190 ns (dn3_rx_clk, slow)
   LATENCY PASS             5.981 cycles at most, port skew 0, all twelve runs
   POWER PASS               idle/full load 4.754 / 37.738 mW = 12.6% (typical); 12.7% slow and fast
   CELL CLASSES PASS        41,572 instances in classes, 0 unclassified; 501 hold cells ahead of SRAM inputs
   VIEWS CHECK PASS         every view read back; 132 Liberty arcs within 0.1 ps of the block's own timing
   flow-timing              flow and sign-off equal within 1 ps on 6_route and 7_final, both modes
   each *-fault target      PASS (the planted fault was caught)

.. code-block:: text

   global route 186 s: Metal2 52.0%, Metal3 52.7%, Metal4 15.6%, Metal5 17.0% used, 0 overflow
   detailed route 493 s: 0 violations, antenna nets 0

The worst setup path in func is dn2_rx_active into its EB, on the specification's 4.2 ns input
budget, and in shift core_rst_n into a reset path. Hold is at least +0.032 ns at every corner in both
modes, against the 0.03 ns that the ECO repairs to, and the ECO's own timing of the same database
equals sign-off's (make flow-timing).

.. code-block:: text

   drc   deck: 590 KLayout rules, no violation; the kit's extra rules were not run (sign-off's note: a
         release of over 10,000 cells); density not checked; the SRAMs are black boxes
   lvs   top/hub_repeater_tt: compared 136,626 instances, 41,642 nets and 247 ports; 0 opens, 0 shorts
   ir    1.08 mV on VDD (0.090%) and 1.00 mV on VSS (0.083%), fed at the 19 TopMetal2 pin shapes of each net
   faults  9 of 9 of our fault cases planted and caught (latency, four-state, floorplan, cell classes,
           Gray bus, clock tree, scan shift, power, views)
   record  23 of 23 figures within 2% of runs/signoff.csv

Figures: 41,565 placed cells and 7 SRAMs (32,147 logic cells), 841,936 um2 of cells (57.0% of the
core), 3,036,147 um of wire, 25.6 mW on the workload at the typical corner, clock-pin slew at most
58 ps, coverage 95.9% of lines and 94.2% of branches, mutants 90.0% and 90.0%.

The kit's extra DRC rules were run apart, by ``signoff run --only drc`` (not a release run) on the
closure-2 layout in the working folder, whose netlists and text views equal this run's: 862 KLayout
rules, no violation, density not checked. Not run at all: the density rules, and capture or ATPG
patterns.

