release-5: Release 2.0 from a clean checkout
============================================

``make signoff`` ran once, uninterrupted, in a fresh clone of 9c4fcbf with an empty build folder
(``time make signoff``, 15 cores, shared with a CI run for its first 15 minutes). It built release
2.0 from synthesis to the GDS and the hand-off views, ran every one of our scripts with its fault
case on that layout, and then ``signoff run signoff/hub_repeater_tt.toml --release``.

.. code-block:: text

   SIGNOFF PASS hub_repeater_tt: 32 passed; not applicable: frozen, levels
   make signoff: 80 min after the layout, exit 0

   real    118m38.995s

Time line (file times in the clone's build folder)
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Step
     - Ended
     - Took
   * - Synthesis, floorplan, scan replacement, power grid, placement with spares
     - 21:01
     - 3 minutes from 20:58
   * - Clock trees in both modes, global and detailed route
     - 21:21
     - 20 minutes
   * - Routed-stage repair, finish with metal fill
     - 21:29
     - 8 minutes
   * - GDS with the Activ, Metal2 and Metal3 fill (259 s of fill)
     - 21:34
     - 5 minutes
   * - Views
     - 21:36
     - 2 minutes; 38 minutes from the start to the views
   * - Our scripts and their fault cases (28 targets)
     - 22:16
     - 40 minutes
   * - Sign-off with the release bars
     - 22:57
     - 41 minutes; the whole run 1 h 59 min

The layout is run release-2.0-dev's. Its stage reports equal the development build's (6_eco_before
byte for byte), the eleven text views in build/views are byte for byte those committed in handoff/
(sign-off's rebuilt check), and the fill drew the same shapes as the scratch build that measured the
5 x 5 um shape: Metal2 13,529 and Metal3 8,688 shapes in the GDS, beside 42,842 and 28,625 from
density_fill.

Density
-------

Our own count on the release GDS (KLayout, each layer's drawn and fill datatypes merged; windows of
800 um at a step of 400 um), beside release 1.1, which had no fill:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Layer
     - Release 1.1 (no fill)
     - Release 2.0, whole die
     - Release 2.0, lowest window
     - Kit's rule
   * - Activ
     - 32.8%
     - 35.8%
     - 35.6%
     - 35 to 55%, window 25%
   * - GatPoly
     - 23.1%
     - 22.8%
     - 22.3%
     - at least 15%
   * - Metal1
     - 26.6%
     - 43.5%
     - 43.2%
     - 35 to 60%, window 25 to 75%
   * - Metal2
     - 14.1%
     - 36.4%
     - 30.0%
     - the same
   * - Metal3
     - 18.3%
     - 35.7%
     - 27.4%
     - the same
   * - Metal4
     - 13.9%
     - 39.3%
     - 34.1%
     - the same
   * - Metal5
     - 9.5%
     - 40.7%
     - 31.9%
     - the same
   * - TopMetal1
     - 6.7%
     - 35.3%
     - 34.7%
     - at least 25%
   * - TopMetal2
     - 7.2%
     - 35.9%
     - 35.5%
     - at least 25%

The release 1.1 column is release 1.0's GDS, whose rows and routing release 1.1 kept.

Our scripts
-----------

Every one of our scripts passed, and every fault case caught its fault: floorplan check (0.528
planned, spares 0.005 apart, 8 chains of 833 and 834 flops), Gray bus (spread at most 0.248 ns,
delay at most 0.728 ns, write-pointer rule at most -0.003 ns), four-state (36 control output bits
known), gate-idle (codec 28, stream 27, upstream EB 25 idle cycles, the other nine gates 0), scan
shift (8 chains, 0 mismatches), clock report (core_clk 2.069 to 2.455 ns, skew 0.385 ns; receive
trees at most 1.202 ns and 0.131 ns, slow), latency (5.981 cycles at most, port skew 0), workload
activity, power (4.684 mW idle against 37.739 mW, 12.4% typical; 12.5% slow and fast), cell classes
(43,062 placed, 26,077 logic cells, 800 spare, 0 unclassified), view check (153 items), scan enable
(1.587 to 4.925 ns slow, margin 12.237 ns), spare report (32 groups, each within 240 um of a free
clock, reset and scan_en load), footprint (equal to release 1.1's), the GDS fill's fault case, and
flow-timing, where the flow's slack equals sign-off's to the printed nanosecond on 6_route and
7_final in both modes:

.. code-block:: text

   7_final  func   slow  setup +0.299  hold +0.093
   7_final  func   typ   setup +1.760  hold +0.063
   7_final  func   fast  setup +2.532  hold +0.038
   7_final  shift  slow  setup +2.991  hold +0.140
   7_final  shift  typ   setup +3.379  hold +0.077
   7_final  shift  fast  setup +3.595  hold +0.013

Sign-off
--------

.. code-block:: text

   PASS  lock, rebuilt (11 of 11), design, size, structure, equiv, placement, antenna, parasitics,
         electrical, corners, slack (36 of 36), crossings, lvs, routing, grid, drc, bench, macros,
         coverage, constrained, clocks, sdc, exceptions, power, gatesim, ir, mutants, rtl, goals,
         faults (13 of 13), record (23 of 23)
   N/A   frozen (the configuration freezes nothing), levels (no hardened block)
   SIGNOFF PASS hub_repeater_tt: 32 passed; not applicable: frozen, levels

drc ran the kit's main rules and its density rules (decks.density, 37 rules, density.lyrdb without
a marker); as at every release of over 10,000 cells, the extra rules were left out. The faults
check planted all thirteen of our fault cases, the Gray bus, clock tree and scan enable ones in the
routed SPEF. The record check compared 23 figures with runs/signoff.csv, written on the
release-2.0-dev layout.

Worst paths
-----------

The worst path of each mode and corner over all path groups, from this run's sign-off timing
reports (timing/MODE/CORNER/setup.rpt and hold.rpt). They are those of release-2.0-dev, whose
record names what limits each.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Mode, corner, check
     - Slack (ns)
     - Path
   * - func slow setup
     - +0.299
     - u_apb_regs.port_speed[2] to the output dn1_tx_speed[1] (2.29 ns of clock through u_cg_regs,
       0.99 ns clock to output into 150 fF, against the 3.3 ns output budget)
   * - func typical and fast setup
     - +1.760, +2.532
     - u_rx_up.eb_storage[11] to u_tx_dn3.tx_valid, a bounded crossing
   * - func slow and typical hold
     - +0.093, +0.063
     - dn3_rx_active into u_rx_dn3.eb_storage[47], against dn3_rx_clk
   * - func fast hold
     - +0.038
     - scan_in[2] into u_tt2.u_periodic.entry[22].length[2]
   * - shift setup, slow, typical and fast
     - +2.991, +3.379, +3.595
     - core_rst_n into a reset gate, bounded at 4.0 ns
   * - shift slow and typical hold
     - +0.140, +0.077
     - u_tt1.u_ss_port.wdata_q[5] into its SRAM's data input
   * - shift fast hold
     - +0.013
     - u_apb_regs.result_data[6] into the read-data register u_apb_regs.apb_prdata[6]

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (slow corner unless named)
     - Release 1.1 (release-4)
     - Release 2.0 (release-5)
   * - Func setup
     - +0.068 ns
     - +0.299 ns
   * - Func hold, slow, typical, fast
     - +0.106, +0.066, +0.032 ns
     - +0.093, +0.063, +0.038 ns
   * - Shift setup; hold slow, typical, fast
     - +3.132; +0.123, +0.066, +0.032 ns
     - +2.991; +0.140, +0.077, +0.013 ns
   * - Delay and hold cells ahead of the P_rx_* inputs' first registers (final database)
     - 67
     - 45
   * - Receive insertion, latest sink; largest skew
     - 1.709 ns; 0.190 ns
     - 1.202 ns; 0.131 ns
   * - core_clk insertion; skew
     - 1.943 to 2.442 ns; 0.500 ns
     - 2.069 to 2.455 ns; 0.385 ns
   * - Scan chains
     - 807 to 1,019 flops, 25 lockup latches
     - 833 to 834 flops, 17 lockup latches
   * - Placed instances; scan flops; spare cells
     - 43,269; 6,666; none
     - 43,062 (26,077 logic cells); 6,666; 800
   * - Hold cells, of them on SRAM inputs
     - 648, 501 in release 1.0 (release 1.1 added the ECO's own)
     - 613, 529
   * - Utilization, planned
     - 0.52
     - 0.528, and 0.005 of spares
   * - Idle power, typical
     - 12.6%
     - 12.4%
   * - IR drop
     - 0.09% (release 1.0)
     - 0.08%
   * - Density, Metal1 to Metal5
     - 26.6, 14.1, 18.3, 13.9, 9.5% (no fill)
     - 43.5, 36.4, 35.7, 39.3, 40.7%

The P_rx_* count follows each input through buffers and delay cells to its first register, on the
final database of release 1.0 (which release 1.1 kept) and of this run, in a one-off OpenROAD
session; it is not a script of the project.

What did not meet release 1.1's figures
---------------------------------------

Func hold at the slow and typical corners and shift hold at the fast corner are below release
1.1's, and so is shift setup, each above sign-off's zero; runs/release_2_0_dev.rst gives the causes.
The shift fast figure, +0.013 ns, is also below the 0.03 ns that the flow's routed-stage repair
holds in func mode. These stay open in the release notes.

