release-7: Release 2.2 from a clean checkout
============================================

A fresh clone of commit ebfb8c5 with an empty build folder built the layout (``time make gds
views``, 38 min 20 s, from 04:11, beside our scripts on the development build). The clone was then
moved forward to 836b3dc, which adds the bench cases, the hand-off text views, the layout picture,
runs/signoff.csv, the run record of release-2.2-dev and the changes to three of our scripts and
their make targets (cell classes, the scan enable fault case, flow-timing), and changes nothing that
the layout stages read: ``make gds views`` found everything up to date. ``time make signoff`` then
ran in it from 06:09: it ran every one of our scripts with its fault case, and then ``signoff run
signoff/hub_repeater_tt.toml --release``.

.. code-block:: text

   SIGNOFF PASS hub_repeater_tt: 32 passed; not applicable: frozen, levels
   make signoff: 100 min after the layout, exit 0

   real    100m48.312s

Time line
---------

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Step
     - Ended
     - Took
   * - Synthesis to the views (make gds views)
     - 04:49
     - 38 minutes from 04:11
   * - Our scripts and their fault cases (29 targets)
     - 07:02
     - 53 minutes from 06:09
   * - Sign-off with the release bars
     - 07:50
     - 47 minutes; the whole run 2 h 19 min with the layout

The layout is run release-2.2-dev's. The stage summaries equal the development build's (7_final
setup +0.051 ns, hold +0.188 ns slow and +0.041 ns fast), the synthesized netlist and both final
netlists are byte for byte the same, and the eleven text views in build/views are byte for byte
those committed in handoff/. The GDS and SPEF files differ, as they carry the time of their
writing.

Our scripts
-----------

Every one of our scripts passed and every fault case caught its fault, with the figures of
release-2.2-dev: floorplan check (8 chains of 839 and 840 flops, 17 lockup latches), Gray bus
(spread at most 0.196 ns, delay at most 0.634 ns, write-pointer rule at most +0.128 ns), four-state
(36 control output bits known), gate-idle, scan shift (0 mismatches), clock report (core_clk 2.089
to 2.447 ns, skew 0.358 ns; receive trees at most 1.292 ns and 0.177 ns, slow), latency (5.981
cycles at most, port skew 0), workload activity, power (4.584 mW idle against 38.366 mW, 11.9%
typical), cell classes, view check, scan enable (margin 11.046 ns slow) and its fault case with the
root net planted at 400 kohm and 400 fF, spare report, footprint, the GDS fill's fault case and
flow-timing.

Sign-off
--------

The verdict, as printed:

.. code-block:: text

   PASS  lock, rebuilt (11 of 11), design, size, structure, placement, equiv, antenna, parasitics,
         electrical, corners, slack, lvs, crossings, constrained, clocks, sdc, exceptions, grid,
         drc, routing, bench, coverage, macros, power, ir, gatesim, mutants, rtl, goals,
         faults (13 of 13), record (23 of 23)
   N/A   frozen (the configuration freezes nothing), levels (no hardened block)
   SIGNOFF PASS hub_repeater_tt: 32 passed; not applicable: frozen, levels

drc ran the kit's main rules and its density rules, and left out the extra rules, as at every
release of over 10,000 cells. The faults check planted all thirteen of our fault cases, the scan
enable one with the root net set to 400 kohm and 400 fF. The record check compared 23 figures with
runs/signoff.csv, written on the release-2.2-dev layout. Slack and the worst paths are those of
release-2.2-dev (runs/release_2_2_dev.rst): func setup +0.051 ns, hold +0.188, +0.094 and +0.041 ns
at the slow, typical and fast corners, shift setup +2.477 ns and hold +0.041 ns fast.
