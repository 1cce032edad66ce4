Release 1.1 ECO runs: eco-3a, eco-3b, eco-3, eco-4 and eco-5
=============================================================

These runs take the hub link patch of commit 4ccbf8f (eco-2's netlist patch: 212 registers added,
none removed, 142 endpoints changed, 1,821 cells created) from release 1.0's routed database to a
signed-off layout. Each is one ``make eco-round`` on build/pnr/7_final.odb with sign-off's slow and
fast parasitics, at 4 threads for the edits and repairs and 8 for the detailed route. The figures
are the round's own reports (build/eco/reports/6_eco_*.summary.txt, 6_eco.counts.txt) unless a
line names sign-off.

What changed from eco-2, and why
--------------------------------

eco-2's worst path (-0.701 ns after repair) ran from a release 1.0 gate in u_tt3 straight into a
copied cone by the bulk buffer, 1.2 mm away, on an o21ai_1 (0.24 pF, 3.57 ns slew). The netlist
patch names a release value by its first net, at the driver; release 1.0 had carried that value
across the block behind a buffer. The round now gives each new gate the copy of the value that
reaches it soonest (distance over the driver's strength, a logic gate counting half, and 50 um a
buffer stage), and repairs slew again after it moves cells along failing paths. Setup after repair
went from -0.701 ns to +0.021 ns on the placer's estimate. Release 1.0 cells that the repair
resizes stay where they are, or take their old size back where the new one would overlap a
neighbour, so no release 1.0 cell moves.

eco-3a and eco-3b: the new cells packed by legalization alone
-------------------------------------------------------------

Legalization alone put the 1,821 new cells into the free sites nearest their targets and filled
the hub link's area to its last site (40 um bins at 100 to 105% cell area).

* eco-3a kept the plan's routing: wires destroyed on the nets whose pins changed, incremental
  global route (10.5 minutes), detailed route. The detailed route ran on one or two threads of
  eight for most of an hour (a few workers in the packed area) and was stopped after 60 minutes.
* eco-3b destroyed every wire and ran a fresh global route: 220 overflows after 50 congestion
  iterations (Metal5 102, Metal3 49, Metal4 47, Metal2 22), wirelength 4.72 m against release
  1.0's 4.02 m. It stopped there.

eco-3: spread over 20 um bins
-----------------------------

The new cells were spread greedily to the nearest 20 um bin that stays within 75% use with them,
then legalized (median legalizer move 5.6 um). The incremental global route then took 10 seconds
and the detailed route converged in 11 minutes (9,403, 3,249, 3,221, 113, 0 violations).
``repair_antennas`` then crashed (signal 11 in dbInst::getBBox, from setDiodeLoc), in the round's
session and again in a fresh session on the routed database, so the round gives each reported
pin a diode of its own, legalized with every other cell locked, and routes its net again: 23
diodes, 0 antenna nets. An antenna round's detailed route left core_clk open (the extraction found
it starting from no pin): the router writes a net with a non-default rule back without its first
segment when it changes it, so those nets are now drawn afresh before every detailed route.

eco-3 reached GDS with 2,227 cells added, 495 removed, 5 resized, 0 release 1.0 cells moved, 0
router violations and 0 antenna nets, and sign-off's frozen check counted 4,150 nets rerouted.
Extracted, it failed twice over:

.. code-block:: text

   6_eco_repair setup WNS 0.001 (placer's estimate after repair)
   7_final      setup WNS -1.750 TNS -50.81; hold slow 0.106; hold fast 0.032; core_clk sinks 1.941 to 2.640

The worst path ran through new cells 400 to 600 um apart (0.19 pF on a nand3_1), and three of the
27 clock leaves were copies of a delay cell that drives eight sinks itself, which put their sinks
at 2.56 to 2.64 ns, 0.70 ns of skew against the limit of 0.6.

eco-4: repair at global route and on the extraction
---------------------------------------------------

eco-4 copies only branches that end in a buffer for the clock leaves, repairs again on the global
route's estimate, and adds a third session that repairs on the extraction of the first routing
and routes again what it changed (flow/extract.tcl runs in between, in a session of its own, since
extraction leaves patches that the router cannot read). Setup read:

.. code-block:: text

   6_eco_repair            setup WNS  0.001 (placer's estimate)
   6_eco_grt               setup WNS -0.268 (global route's estimate)
   6_eco_grt_repair        setup WNS -0.095
   6_eco_extracted         setup WNS -2.267 (extraction of the first routing)
   6_eco_extracted_repair  setup WNS -0.303 (extraction, placer's estimate on the repaired nets)

Both estimates read the new cells' long wires far short of the extraction. In the third session
every buffer insertion failed at first (RSZ-0075 makeBufferedNet), because nothing had set an
estimate for the nets that the resizer makes; with the placer's estimate set before the extraction
is read, the repair inserted 84 buffers and resized 148 cells, and still missed by 0.303 ns. The
cause was the placement: the greedy spreading had moved the new cells a median of 109 um (at most
277 um) from their targets, tearing connected gates apart (eco_cell_2927 at x = 534 um drove
eco_cell_2929 at x = 1,146 um). eco-4 was not taken to GDS.

eco-5: the global placer spreads the new cells
----------------------------------------------

eco-5 replaces the bin spreading with OpenROAD's global placer, every other cell fixed, started
from the neighbours' pull (density 0.75, overflow 0.1), then legalization (largest move 56.5 um,
median 3.1 um). This is the layout of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - eco-5
   * - Setup slow after the edits, after repair (placer's estimate)
     - -3.588 ns, +0.124 ns
   * - At global route, before and after its repair
     - +0.124 ns, +0.124 ns (nothing to repair)
   * - Extraction of the first routing, after its repair
     - +0.069 ns, +0.069 ns (one slew repair buffer; 2 nets routed again)
   * - Final (flow, extracted): setup slow, hold slow, hold fast
     - +0.068, +0.106, +0.032 ns (release 1.0: +0.124, +0.106, +0.032 ns)
   * - core_clk sinks (flow, extracted, slow)
     - 1.943 to 2.442 ns, 0.499 ns of skew (release 1.0: 1.940 to 2.438 ns)
   * - Cells added, removed, resized; release 1.0 cells moved (round's count)
     - 2,192, 495, 0; 0
   * - The same by sign-off's frozen check (antenna diodes not counted)
     - 2,175, 494, 0; 0
   * - Nets with wires destroyed by the round; nets rerouted by sign-off's count
     - 630; 3,838
   * - Clock leaves added, scan-enable and reset buffers added
     - 27, 54
   * - Router violations, antenna nets
     - 0, 0 (17 own diodes in two antenna rounds)
   * - New registers on scan chain 0
     - 212, between u_hub_link.receive_word[19] and receive_word[23]

The round took 33.5 minutes: 16 in the first session (edits 4 minutes, global route and its repair
2, detailed route 10.3), 0.4 for the extraction, and 17 in the repair session (4.5 of them routing
two repaired nets and the non-default-rule nets again, 11 in two antenna rounds). The finish stage,
GDS and views took 3.6 minutes more.

Sign-off's frozen check passed on eco-5 with the exceptions that eco/frozen_except.py writes from
the cell report (494 removed cells, 212 registers, and the ECO's clock leaf buffers): placement
and clock_tree each allowed exactly the listed changes. The first trial named a removed antenna
diode, which the check does not count as a change, and failed on it; the generator now leaves
diodes out.

The layout picture (doc/images/release_1_1.png, ``make eco-picture``) shows the ECO's cells and
the new registers highlighted: most sit in one cluster below the bulk buffer's SRAM, between the
hub link and the bulk buffer, with the rest scattered where their cones end.

Sign-off of eco-5
-----------------

``make eco-checks`` ran our scripts and their fault cases on the eco-5 layout in 46 minutes, all
passing: Gray bus, four-state, scan shift on all eight chains (chain 0 with the 212 new registers,
1,019 flops), clock report (core_clk 1.943 to 2.442 ns, 0.500 ns of skew, slow), latency (at most
5.981 cycles, no port skew), workload activity, power (4.761 mW idle against 37.851 mW, 12.6%,
typical), cell classes (the ECO's 1,980 cells in their own classes, none unclassified), view check,
and the scan_en tree (1.437 to 5.861 ns slow, margin 10.974 ns).

``make eco-flow-timing`` put the flow's slack beside sign-off's on the final database: func setup
+0.068 ns, hold +0.106 ns slow and +0.032 ns fast, shift setup +3.132 ns and hold +0.123 and +0.032
ns, equal in both to the printed nanosecond.

Sign-off with the ECO configuration ran twice on this layout in the build tree: once with
``--record`` (run eco-record: SIGNOFF PASS, 31 checks, levels, faults and record not applicable),
which wrote the configuration's figures to runs/signoff.csv, and once with the release bars (run
release-1.1-signoff, 63 minutes): SIGNOFF FAIL, 32 checks passed, failed: faults (8 of 9), levels
not applicable. The fault that was not caught is eco_gray_bus_stage_moved: its command ran the Gray
bus report at stage 7_final, which reads the extracted SPEF, and the SPEF does not follow the cell
that the fault moves, so the report passed. The entry now reads the planted database with the
placer's estimate (stage 4_place), as the fault case itself does; by hand, that command gives GRAY
BUS PASS on the layout and FAIL u_rx_dn2 on the planted database. Every other check passed, frozen,
goals and record included.

With the corrected entry, ``make eco-signoff`` ran again on the same build tree (run
release-1.1-signoff-2, commit fbc29b2, 63 minutes at -j 8 beside a clean release build): the
generated exception list matched the cell report, and sign-off gave SIGNOFF PASS, 33 checks passed,
levels not applicable. faults passed 9 of 9; in eco_gray_bus_stage_moved the clean command gave GRAY
BUS PASS and the planted database GRAY BUS FAIL on u_rx_dn2. rebuilt passed 11 of 11 against
handoff/release_1_1, and record 23 of 23 against runs/signoff.csv.

What failed or went unchecked
-----------------------------

* eco-5 ran from release 1.0's database in the development build tree, with the round's scripts of
  commit 6171411 (the committed scripts differ only in dropping the bin spreading that eco-5 did not
  use, and in comments). Run release-4 (runs/release_4.rst), ``make signoff`` in a clean checkout
  of fbc29b2, rebuilt release 1.0 and ran the committed round on it: its 62 reports and the text
  views are byte for byte eco-5's, and its GDS has the same layout.
* eco-3a, eco-3b and eco-4 were stopped or superseded, as above. No setting was swept: each change
  answers a path, a congestion figure or a crash that the previous run showed.
* The round's own failure cases are the ones it stops on (an open net after the sweep, a chain that
  the stitching trace cannot follow, resized cells that still overlap after three repairs, an
  antenna report without a violating pin); none of them is kept as a test case.
* eco/frozen_except.py was seen to fail on a cell report with an extra removed cell (the
  configuration differs) and on a line it does not understand. Those and three more cases are now
  kept in ``make eco-frozen-cases`` (in CI), on a cell report written back from the configuration;
  the case script was itself seen to fail with the comparison disabled in a copy of the generator
  (two cases wrong) and with diodes listed (one case wrong).
