First make signoff from a clean checkout
========================================

``make signoff`` ran in a fresh clone of eecaab2 with an empty build folder: synthesis, floorplan,
scan, grid, placement, clock trees, routing, the ECO, fill and extraction, the GDS, the hand-off
views, the sign-off command over every check in both modes at the slow, typical and fast corners,
and then our own scripts. It stopped twice at extraction, each time on the ECO stage, and the same
checkout was brought up to the fix and ``make signoff`` run again, which rebuilt from the first
stage whose inputs had changed. The layout signed off here is that of 04c7320.

.. code-block:: text

   eecaab2  finish: [ERROR STA-1670] build/pnr/7_final.spef line 1595744, syntax error
            [WARNING RCX-0114] Net 37718 core_clk does not start from an iterm or a bterm.
   00d5214  the same, after the ECO held the old cells in place
   7bc4627  route rerun (hold repaired to 0.08 ns at global route), the ECO still added 2 buffers
   04c7320  finish, GDS, views and sign-off ran through

The DEF of the broken ECO database showed the cause. The detailed router in the ECO session wrote
core_clk's existing wire back without its first segment at the pin, ``( 480 619500 0 ) ( 1440 *
200 )`` became the point ``( 480 619500 0 )``, while route.tcl's own detailed route had written it
whole. core_clk is the one net with both a pin and the trunk's non-default rule. The ECO now
destroys and reroutes every net with a non-default rule whenever it runs the router.

Sign-off
--------

.. code-block:: text

   PASS  design, size, structure, placement, antenna, equiv, parasitics, crossings, corners, slack,
         constrained, clocks, exceptions, sdc, macros, routing, coverage, power, gatesim, ir, lvs,
         bench, mutants, rtl, drc, goals
   FAIL  electrical   slew/func/slow_1p08V_125C: 6 pins over; worst u_cg_link.u_cell/SCE 2.613 ns
                      (at most 2.507), u_cg_tt1.u_cell/SCE 2.612 ns; the same in shift
   N/A   lock (the clone had no lock folder beside it), frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL hub_repeater_tt (not signed off): 27 passed; failed: electrical

.. list-table:: Worst slack by mode and corner, extracted (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst hold endpoint
   * - func, slow
     - +0.173
     - +0.150
     - u_tt3.u_cs_buffer.u_macro/A_DIN[26]
   * - func, typical
     - +1.664
     - +0.059
     - u_tt2.u_cs_buffer.u_macro/A_DIN[23]
   * - func, fast
     - +2.429
     - +0.007
     - u_tt2.u_cs_buffer.u_macro/A_DIN[23]
   * - shift, slow
     - +3.216
     - +0.150
     - u_tt3.u_cs_buffer.u_macro/A_DIN[26]
   * - shift, typical
     - +3.517
     - +0.059
     - u_tt2.u_cs_buffer.u_macro/A_DIN[23]
   * - shift, fast
     - +3.685
     - +0.007
     - u_tt2.u_cs_buffer.u_macro/A_DIN[23]

The worst setup path at the slow corner is u_tt3.u_fs_engine.target[0] to
u_tt3.u_fs_engine.endp[0]. Every hold minimum is at an SRAM data input, as review finding R9
expected. The receive pins' hold (R8) passes at every corner.

.. code-block:: text

   global route 182 s: Metal2 67%, Metal3 52%, Metal4 20%, Metal5 18% used, 0 overflow
   detailed route 555 s: 0 violations, antenna nets 0
   ECO: 2 cells added, 7 nets rerouted (the 2 hold buffers' nets and the trunk), router violations 0
   drc   deck: ran 862 KLayout rules, 0 markers (density not checked); gds/wires and gds/cells 0
   lvs   top/hub_repeater_tt: compared 137,897 instances, 42,028 nets and 247 ports; 0 opens, 0 shorts

The slew miss is test_mode's: it was buffered before the clock gates moved next to their roots,
and the repair after the tree skipped it because of its case analysis. fb60abf frees it for that
repair too and adds a slew repair with margin to the ECO.

Figures: 43,227 placed cells, 854,867 um2 of cells (57.5% of the core), 3,038,191 um of wire,
IR drop 0.98 mV (0.08%), 26.0 mW on the workload at the typical corner, port skew at most 0.155 ns
in func and 0.588 ns in shift (limits 0.5 and 1.2), coverage 95.6% of lines and 94.1% of branches,
mutants 86.7% and 75.0%.

Our own scripts
---------------

Each ran on the same layout after the sign-off command, and each fault case failed its check as it
must.

.. code-block:: text

   GRAY BUS PASS            delay at most 0.587 ns, spread at most 0.090 ns, rule at most +0.003 ns
   FOUR STATE PASS          36 control output bits known
   SCAN SHIFT PASS          8 chains, 5,002 cycles each, 0 mismatches
   CLOCK TREES PASS         core_clk 2.117 to 2.473 ns, skew 0.356 ns (slow); 0.988 to 1.210 ns (fast)
                            receive trees at most 1.718 ns, skew at most 0.185 ns (dn3_rx_clk, slow)
   LATENCY PASS             5.976 cycles at most, port skew 0, all twelve runs
   POWER PASS               idle/full load: 4.990 mW / 38.886 mW = 12.8% (limit 15%)

``make signoff`` therefore ended with exit 1, on the sign-off verdict alone.
