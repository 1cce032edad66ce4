release-8: Release 2.3
======================

The development checkout at 4be1564, with its build folder begun empty, ran ``make route`` from
14:22, which synthesized the RTL of 61f083b and laid it out with release 2.2's flow up to detailed
routing, as run release-2.3-dev had (the stage summaries to 6_1_grt are that run's to the
picosecond). The ECO stage then ran with the change of a7e019a, which extracts the rerouted nets
again and mends each net over the slew, capacitance or fanout limit, and ``make gds views``
finished the layout. ``make handoff`` wrote the text views committed at 7e45deb.

On that layout, from 16:47, ``make record THREADS=8`` (``signoff run --record -j 8``) ran beside the
loop of our scripts and their fault cases that ``make signoff`` runs (its list OWN_CHECKS, each
with GRAY_STAGE=7_final). runs/signoff.csv was committed at 7dbdf48, and ``signoff run
signoff/hub_repeater_tt.toml -j 8 --release`` then ran from 18:18 in the same checkout, clean at
7dbdf48. ``make signoff`` did not run as one command: its two halves ran as described, on the same
build. The layout stages' inputs are the same at 7dbdf48 as in the build.

.. code-block:: text

   SIGNOFF PASS hub_repeater_tt: 32 passed; not applicable: frozen, levels
   signoff run --release: exit 0 after 76 min

Time line
---------

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Step
     - Ended
     - Took
   * - Synthesis to the clock trees
     - 14:34
     - 12 minutes
   * - Global and detailed route, with the route stage's antenna rounds
     - 15:29
     - 55 minutes, 0 router violations, 0 antenna nets
   * - ECO stage, with two rounds on nets over an electrical limit
     - 16:31
     - 61 minutes, 0 router violations, 0 antenna nets, 0 nets over a limit
   * - Finish, GDS and the views
     - 16:46
     - 15 minutes
   * - ``signoff run --record -j 8``, beside our scripts
     - 18:16
     - 89 minutes; SIGNOFF PASS, 31 passed, not applicable: frozen, levels, record (written, not
       compared)
   * - Our scripts and their fault cases (29 targets)
     - 18:15
     - 88 minutes beside the recording run; cell-classes and its fault case failed, and passed
       once the class below was added (9032945)
   * - Sign-off with the release bars
     - 19:34
     - 76 minutes from 18:18

The ECO stage
-------------

Its log, as printed:

.. code-block:: text

   ECO: 26 cells added, 51 nets rerouted
   ECO: 3 nets over an electrical limit after the repair: net17978 net17982 net17984
   ECO: net17978 split, group 0 of 4 pins at 706.56 931.77
   ECO: net17978 split, group 1 of 3 pins at 1327.6 367.29
   ECO: net17978 split, group 2 of 4 pins at 1041.06 1034.775
   ECO: fanout17982 sg13g2_buf_1 raised to sg13g2_buf_4
   ECO: net17982 split, group 0 of 4 pins at 788.94 767.34
   ECO: net17982 split, group 1 of 1 pins at 593.28 1018.71
   ECO: net17982 split, group 2 of 4 pins at 972.78 1026.27
   ECO: fanout17986 sg13g2_buf_1 raised to sg13g2_buf_4
   ECO: fanout17988 sg13g2_buf_1 raised to sg13g2_buf_4
   ECO: 6 cells added, 15 nets rerouted
   ECO: 1 nets over an electrical limit after split round 1: _17206_
   ECO: _17206_ split, group 0 of 4 pins at 986.82 1039.5
   ECO: _17206_ split, group 1 of 1 pins at 993.84 1037.61
   ECO: _17206_ split, group 2 of 4 pins at 1236.12 927.99
   ECO: _17206_ gets sg13g2_buf_4 beside _51302_ (sg13g2_nand2b_1)
   ECO: 4 cells added, 8 nets rerouted
   ECO: 0 nets over an electrical limit after split round 2:
   router violations 0
   antenna nets 0
   nets over an electrical limit 0

Up to the first list the stage ran the same edits as in run release-2.3-dev, whose
layout sign-off then found with two buf_1 cells at 347 fF against their limit of 300 fF (fanout17988
and fanout17995) and one net at 10 loads
against the fanout limit of 8. Here fanout17988 drives net17984 and was raised to buf_4, and net17978
and net17982, over the fanout limit, were split. The antenna repair of that round put a diode on _17206_,
which took it to 9 loads, and the second round mended it. Two
groups hold a single pin, because the split halves a group by place until it holds at most four
pins, and a one-pin group costs a buffer that a better partition would save.

The flow's stage summaries, slow corner for setup (ns):

.. code-block:: text

   5_cts          setup WNS  0.014 TNS 0.00; hold slow WNS 0.071; hold fast WNS 0.047
   6_1_grt        setup WNS  0.057 TNS 0.00; hold slow WNS 0.206; hold fast WNS 0.053
   6_eco_before   setup WNS  0.111 TNS 0.00; hold slow WNS 0.087; hold fast WNS 0.015
   7_final        setup WNS  0.088 TNS 0.00; hold slow WNS 0.123; hold fast WNS 0.030
   core_clk sinks 2.185 to 2.596 ns at 7_final

Setup at 7_final is 0.023 ns below run release-2.3-dev's, whose ECO stage left the nets over their
limits. Sign-off's worst func setup path runs from u_hs_encoder.state[0] to
u_tt1.u_hs_side.word_current[25]; whether it passes through the new buffers was not traced.

Our scripts
-----------

Every one of our scripts passed and every fault case caught its fault: floorplan check (8 chains of
840 and 839 flops, 17 lockup latches), Gray bus (spread at most 0.200 ns, delay at most 0.673 ns,
write-pointer rule at most +0.005 ns), four-state, gate-idle, scan shift (0 mismatches), clock
report (core_clk 2.185 to 2.596 ns, skew 0.412 ns; receive trees at most 1.244 ns and 0.122 ns,
slow), latency (5.981 cycles at most, port skew 0), workload activity, power (4.704 mW idle
against 38.964 mW, 12.1% typical; 12.2% slow and fast), view check, scan enable (margin 10.602 ns
slow), spare report, footprint, the GDS fill's fault case and flow-timing (7_final func setup
+0.088 ns, hold +0.123 ns slow and +0.030 ns fast, as sign-off's). make cell-classes first failed
with 10 instances in no class, the ECO stage's new buffers (``eco_split_``); with their class added at
9032945 it passed (26,426 logic cells, 6,714 scan flops, 43,797 placed without fill, 92,707 fill)
and its fault case caught both planted cells.

Sign-off
--------

The verdict, as printed:

.. code-block:: text

   PASS  lock, rebuilt (11 of 11), design, size, structure, placement, equiv, antenna, bench,
         crossings, drc, routing, coverage, grid, parasitics, electrical (19 of 19), corners,
         slack, lvs, constrained, clocks, exceptions, sdc, power, macros, ir, gatesim, mutants,
         rtl, goals, faults (13 of 13), record (23 of 23)
   N/A   frozen (the configuration freezes nothing), levels (no hardened block)
   SIGNOFF PASS hub_repeater_tt: 32 passed; not applicable: frozen, levels

electrical judged slew, capacitance and fanout in both modes at the slow, typical and fast
corners, with 0 pins over; the worst fanout is 8 of 8 (_39275_/Y) and the worst capacitance
37.65 fF of 64 on an SRAM output. drc ran the kit's main rules and its density rules, and left out
the extra rules, as at every release of over 10,000 cells. LVS compared 43,907 nets with 0 opens and
0 shorts. The faults check planted all thirteen of our fault cases, and the record check compared
23 figures with runs/signoff.csv. Slack: func setup +0.088 ns, hold +0.123, +0.065 and +0.030 ns at
the slow, typical and fast corners; shift setup +3.190 ns, hold +0.030 ns fast; static IR drop
0.768 mV (0.064%).

The recording run's figures against release 2.2's (runs/signoff.csv before and after 7dbdf48): setup
slack 0.0884 ns (0.0513), hold slack 0.0304 ns (0.0409), cell area 880,986 um2 (881,922), power
26.31 mW (25.89), synthesized cells 46,423 (46,315), wire length 3,109,477 um (3,101,060). The
mutant check drew a new sample on the changed RTL: 27 of 30 caught (90%), and 16 of 20 control
mutants (80%, bar 70%). Its survivors are release 2.2's six and TT3's 'periodic && !split_sc'
stuck at 0 in the logic of u_tt3.u_hs_side.data_length (rtl/tt_hs_side.v:432), which has no new
test and was not analysed.
