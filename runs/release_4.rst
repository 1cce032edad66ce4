release-4: Release 1.0 and Release 1.1 in one run
==================================================

``make signoff`` ran once, uninterrupted, in a fresh clone of fbc29b2 with an empty build folder
(``time make signoff``, 15 cores, shared with one other sign-off run for its first hour and a CI
run for 22 minutes). It rebuilt release 1.0 from synthesis to GDS and the hand-off views, and then
ran the two halves side by side: release 1.0's own scripts with their fault cases and its sign-off
with the release bars; and release 1.1's ECO round on the rebuilt 7_final.odb, its finish, GDS and
views, our scripts with their fault cases on its layout, the flow's slack beside sign-off's, and
its sign-off with the release bars.

.. code-block:: text

   == release 1_0
   SIGNOFF PASS hub_repeater_tt: 32 passed; not applicable: frozen, levels
   == release 1_1
   SIGNOFF PASS hub_repeater_tt_eco: 33 passed; not applicable: levels
   make signoff: 146 min after the layout, exit 0

   real    193m42.696s

Time line (file times in the clone's build folder)
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Ended
     - Took
   * - Synthesis to GDS and views of release 1.0 (4 threads, detailed route 8)
     - 14:37
     - 47 minutes from 13:50
   * - Release 1.0: our scripts and fault cases (20 targets), then sign-off with the release bars
     - 15:53
     - 75 minutes: our scripts 34, sign-off 41 (15:11 to 15:52)
   * - Release 1.1: ECO round (three sessions, 4 threads; detailed route 8)
     - 15:17
     - 33 minutes
   * - Release 1.1: finish, GDS and views
     - 15:21
     - 4 minutes
   * - Release 1.1: our scripts and fault cases (make eco-checks), make eco-flow-timing
     - 16:09
     - 48 minutes
   * - Release 1.1: sign-off with the release bars (make eco-signoff)
     - 17:03
     - 54 minutes; the whole run 3 h 14 min

Release 1.0
-----------

Every one of our scripts passed with its fault case: Gray bus, four-state, scan shift (8 chains,
6,454 flops and 25 lockup latches), clock report (core_clk 1.940 to 2.438 ns, 0.498 ns of skew,
slow), latency, workload activity, power (4.754 mW idle against 37.738 mW, 12.6%, typical; 12.7%
slow and fast), cell classes, view check (153 items), scan-enable report (1.437 to 5.543 ns slow,
margin 11.283 ns) and flow-timing. The flow's slack equals sign-off's to the printed nanosecond on
6_route and 7_final in both modes:

.. code-block:: text

   7_final  func   slow  setup +0.124  hold +0.106
   7_final  func   typ   setup +1.632  hold +0.066
   7_final  func   fast  setup +2.441  hold +0.032
   7_final  shift  slow  setup +3.132  hold +0.123
   7_final  shift  fast  setup +3.653  hold +0.032

Sign-off with the release bars passed every check that applies (32), rebuilt 11 of 11 against
handoff/ and faults 10 of 10 among them; record compared the figures with runs/signoff.csv. The
rebuilt GDS has the same layout as the release 1.0 GDS in the development build tree, which run
release-1.0-rerun signed off (KLayout's LayoutDiff on the two files, 284 cells each: same; the
files differ in time stamps), and the 78 reports and text views in build/reports and build/views
are byte for byte those of that tree.

Release 1.1
-----------

The ECO round repeated run eco-5 exactly: each of the 62 reports in build/eco/reports (the netlist
patch, the cell and scan reports, every timing summary, the router's violation report, the clock,
power and scan-enable reports) is byte for byte the one that eco-5 wrote in the development build
tree, and so are the netlists, LEF, Liberty views, SDC, scan DEF and pin map. The
GDS has the same layout as eco-5's (LayoutDiff, 286 cells each: same; the same one-off comparison
reports release 1.0's GDS against release 1.1's as different), and the SPEF files differ
from eco-5's only in their date line. The figures are therefore eco-5's:

.. code-block:: text

   6_eco_before            setup +0.124  hold slow +0.106  hold fast +0.032  core_clk 1.940 to 2.438
   6_eco_grt_repair        setup +0.124  hold slow +0.106  hold fast +0.032  core_clk 1.940 to 2.438
   6_eco_extracted_repair  setup +0.069  hold slow +0.106  hold fast +0.032  core_clk 1.940 to 2.440
   7_final                 setup +0.068  hold slow +0.106  hold fast +0.032  core_clk 1.943 to 2.442
   cells added 2192, removed 495, resized 0, moved 0

Every one of our scripts passed with its fault case on the ECO layout: Gray bus, four-state, scan
shift (8 chains, 6,666 flops and 25 lockup latches; chain 0 with the 212 new registers), clock
report (core_clk 1.943 to 2.442 ns, 0.500 ns of skew, slow), latency, workload activity, power
(4.761 mW idle against 37.851 mW, 12.6%, typical; 12.7% slow and fast), cell classes, view check
and scan-enable report (1.437 to 5.861 ns slow, margin 10.974 ns). eco-flow-timing: func setup
+0.068 ns, hold +0.106 ns slow and +0.032 ns fast; shift setup +3.132 ns, hold +0.123 and +0.032
ns, flow and sign-off equal to the printed nanosecond.

The generated frozen exceptions matched the rebuilt cell report (494 removed cells, 212 added
registers). Sign-off with the release bars:

.. code-block:: text

   PASS  lock, rebuilt (11 of 11), design, size, structure, frozen (7 of 7), equiv, lvs, antenna,
         routing, drc, bench, electrical, parasitics, corners, slack (36 of 36), placement,
         grid, coverage, crossings, clocks, constrained, exceptions, sdc, macros, gatesim,
         power, ir, mutants, rtl, goals (6 of 6), faults (9 of 9), record (23 of 23)
   N/A   levels (no hardened block)
   SIGNOFF PASS hub_repeater_tt_eco: 33 passed; not applicable: levels

Sign-off's own counts: cells added 2,175, removed 494, resized 0, moved 0 (goal 0); nets rerouted
3,838 (goal at most 4,600); cell area 868,471.6 um2 on the locked die of 2,544,200.7 um2.

The hand-off set of this run is the one in the release notes; its text views are byte for byte
those committed in handoff/release_1_1.

What was not checked
--------------------

* DRC ran the 590 rules that sign-off runs at release for a design of this size, without the
  density rules; there is no metal or active fill (as release 1.0).
* The run shared the machine with the build-tree sign-off run release-1.1-signoff-2 for its first
  hour and with a CI run of 6edb97b for 22 minutes, so its time is that of a loaded machine.
