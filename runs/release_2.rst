make signoff at fb60abf: SIGNOFF PASS
=====================================

``make signoff`` ran in a fresh clone of fb60abf with an empty build folder, in one go: synthesis
to GDS, the hand-off views, the sign-off command over every check in both modes at the slow,
typical and fast corners, and our own scripts. It is the first run that the sign-off command
passes.

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, parasitics, equiv, electrical, bench,
         corners, slack, grid, crossings, clocks, constrained, exceptions, sdc, coverage, routing,
         macros, power, gatesim, lvs, ir, mutants, rtl, drc, goals
   SIGNOFF PASS hub_repeater_tt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The one miss of release-1, the slew on six test_mode loads, is gone. The clock tree stage's
repair of test_mode after the gates move found nothing at placement parasitics, so the fix that
took effect is the ECO's slew and capacitance repair on the extracted parasitics, with test_mode
and scan_en freed from their case analysis for it:

.. code-block:: text

   6_eco_before  setup WNS 0.221; hold slow WNS 0.129; hold fast WNS 0.039 (ns, nominal extraction)
   [INFO RSZ-0035] Found 14 fanout violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 25 buffers in 15 nets.
   [INFO RSZ-0033] No hold violations found.
   ECO: 25 cells added, 43 nets rerouted; router violations 0, antenna nets 0
   electrical slew/func/slow_1p08V_125C: 0 pins over; worst u_bulk_buffer.u_sram.u_macro/A_DIN[8] 0.4476 ns (at most 0.5952)

The ECO rerouted the clock trunk with the buffers' nets, as 04c7320 made it do, and extraction
read core_clk whole.

.. list-table:: Worst slack by mode and corner, extracted (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup endpoint
     - Hold
     - Worst hold endpoint
   * - func, slow
     - +0.094
     - dn2_rx_active to u_rx_dn2.eb_storage[16]
     - +0.152
     - u_tt3.u_cs_buffer.u_macro/A_DIN[26]
   * - func, typical
     - +1.613
     - the same
     - +0.071
     - u_tt2.u_cs_buffer.u_macro/A_DIN[30]
   * - func, fast
     - +2.429
     - the same
     - +0.014
     - u_tt2.u_cs_buffer.u_macro/A_DIN[23]
   * - shift, slow
     - +3.200
     - core_rst_n to _51292_/A1
     - +0.152
     - u_tt3.u_cs_buffer.u_macro/A_DIN[26]
   * - shift, typical
     - +3.508
     - the same
     - +0.071
     - u_tt2.u_cs_buffer.u_macro/A_DIN[30]
   * - shift, fast
     - +3.683
     - the same
     - +0.014
     - u_tt2.u_cs_buffer.u_macro/A_DIN[23]

The worst setup path is a receive pin into its EB, on the specification's 4.2 ns input budget.
Every hold minimum is at an SRAM data input (review finding R9), and the receive pins' hold (R8)
passes at every corner.

.. code-block:: text

   global route 221 s: Metal2 53.4%, Metal3 53.3%, Metal4 15.1%, Metal5 16.7% used, 0 overflow
   detailed route 686 s: 0 violations, antenna nets 0
   drc   deck: 862 KLayout rules, no violation (density not checked); gds/wires and gds/cells 0
   lvs   top/hub_repeater_tt: compared 137,947 instances, 42,052 nets and 247 ports; 0 opens, 0 shorts

Our own scripts on the same layout, each with its fault case failing as it must:

.. code-block:: text

   GRAY BUS PASS            delay at most 0.602 ns, spread at most 0.105 ns, rule at most +0.002 ns
   FOUR STATE PASS          36 control output bits known
   SCAN SHIFT PASS          8 chains (807 flops, 805 in chain 7, 25 lockup latches), 5,002 cycles, 0 mismatches
   CLOCK TREES PASS         core_clk 2.101 to 2.488 ns, skew 0.388 ns (slow); 0.984 to 1.228 ns, 0.244 ns (fast)
                            receive trees at most 1.690 ns, skew at most 0.175 ns (dn3_rx_clk, slow)
   LATENCY PASS             5.976 cycles at most, port skew 0, all twelve runs

Figures: 43,281 placed cells (32,147 logic cells), 855,205 um2 of cells (57.5% of the core),
3,040,583 um of wire, IR drop 0.97 mV (0.08%), 26.0 mW on the workload at the typical corner, clock
pin slew at most 105 ps, port skew at most 0.566 ns in shift (limit 1.2), coverage 95.6% of lines
and 94.1% of branches, mutants 86.7% and 75.0%. The run wrote runs/signoff.csv (--record).
