closure-1: the flow at sign-off's RC corners
============================================

Release-2 passed sign-off with +0.014 ns of hold at the fast corner, while its ECO had repaired hold
to 0.03 ns. The flow timed both corners with the kit's nominal extraction, and sign-off extracts the
same way and then scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. So the
flow never saw the RC that sign-off judges. This run (the flow of a081177 with the views of 94bca2f,
``make gds views`` in the working build, then ``signoff run --record`` as run dev1) makes the flow's
estimates and extraction use sign-off's corners, and changes the clock tree, the antenna diodes and the
global route as below.

What changed in the flow
------------------------

* The placement estimates at the tree and at global route take the platform's per-layer RC with the
  capacitance scaled per corner (1.12 slow, 0.88 fast). Extraction writes one SPEF per corner
  (``6_route_slow.spef`` and so on), which the ECO, the final report and the views read.
* The early hold margin drops from 0.08 to 0.05 ns. It only has to cover the estimate's error now.
  The ECO still repairs to 0.03 ns on the extracted parasitics, and repairs setup when it misses.
* Each tree gets delay cells ahead of its root until its latest sink meets the balance target.
* Global route is resistance-aware (see below).
* Routing no longer places a diode at every SRAM pin (see below).

Global route and the hold margin
--------------------------------

The first tree with sign-off's RC (margin still 0.08) gave -0.359 ns of setup at global route, on
the receive ports::

   dn1_rx_active (in)           4.20  input external delay
   hold17467/X  dlygate4sd3_1   0.65
   hold16861/X  dlygate4sd3_1   0.70
   input827/X   buf_4           0.20
   hold16862/X  dlygate4sd3_1   0.90
   ...
   hold16890/X  dlygate4sd3_1   0.69
   u_rx_dn1.eb_storage[25]/D    9.44 arrival, 9.08 required, -0.36 slack

Four hold cells sit on the path, because the receive inputs must wait for the receive tree's
insertion at the fast corner (review finding R8), and a delay cell takes about twice as long at the
slow corner as at the fast one. With the margin at 0.05 ns the next run had +0.184 ns at global
route on the same tree, and hold repair still left +0.056 ns at the fast corner.

Layers (review finding C4)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both trials started from the same tree (margin 0.08) and differ only in ``-resistance_aware``:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup (ns)
     - Hold slow / fast (ns)
     - core_clk sinks (ns)
     - Wire (um)
     - Metal2 / 3 / 4 / 5 used
     - Overflow
   * - stock layer assignment
     - -0.359
     - +0.136 / +0.053
     - 2.237 to 2.661
     - 4,029,422
     - 53.3 / 53.3 / 15.1 / 16.7%
     - 0
   * - resistance-aware
     - -0.287
     - +0.161 / +0.055
     - 2.016 to 2.468
     - 4,023,100
     - 52.0 / 52.6 / 15.5 / 17.1%
     - 0

The percentages hide how the tracks are used. The adjustments of 0.65 and 0.5 leave Metal2 and
Metal3 with 177,459 and 311,892 tracks' worth of capacity against 437,251 and 529,166 on Metal4
and Metal5, so the same 53% on Metal2 is 94,600 of demand and 15% on Metal4 is 66,000. The stock
assignment keeps each net as low as it can to save vias, and only the long nets go up. The
resistance-aware assignment moves the critical nets and the clock nets to Metal4 and Metal5. It
cost nothing in wire or overflow, gained 72 ps of setup and took 0.2 ns off the core clock's
insertion, so the flow keeps it. The adjustments stay, because they are what keeps the detailed
route short (608 s here, 0 violations).

The congestion report of either trial has no overflowing tile, so there is no hot spot to read.

Timing beside sign-off
----------------------

Flow figures are the stage reports (``build/reports/*.summary.txt``, and ``flow/report_timing.tcl``
for the routed stages in both modes); sign-off's are ``signoff run --only slack`` on the same
database (-D stage=6_route) and the full run dev1 on the final one.

.. list-table:: Worst slack, ns
   :header-rows: 1

   * - Stage
     - Mode
     - Flow setup slow
     - Flow hold slow / fast
     - Sign-off setup slow
     - Sign-off hold slow / typ / fast
   * - tree (5_cts), placement estimate
     - func / shift
     - +0.020 / +2.733
     - +0.140 / +0.050, both modes
     - not routed
     - not routed
   * - global route, after repair
     - func
     - +0.184
     - +0.137 / +0.056
     - not routed
     - not routed
   * - detailed route (6_route), extracted
     - func
     - +0.080
     - +0.092 / +0.018
     - +0.080
     - +0.092 / +0.047 / +0.019
   * - detailed route (6_route), extracted
     - shift
     - +3.146
     - +0.092 / +0.010
     - +3.146
     - +0.092 / +0.047 / +0.019
   * - final (7_final), after the ECO
     - func
     - +0.080
     - +0.104 / +0.031
     - +0.080
     - +0.104 / +0.061 / +0.031
   * - final (7_final), after the ECO
     - shift
     - +3.146
     - +0.109 / +0.031
     - +3.146
     - +0.109 / +0.061 / +0.031

On the extracted databases the flow and sign-off agree to the picosecond in func. In shift the
fast-corner hold on 6_route differs by 9 ps (flow +0.010, sign-off +0.019). The flow loads both
corners in one session and sign-off one at a time, which is the likely cause, but we have not traced
it. The flow's figure is the lower one, so it errs on the safe side, and after the ECO both read
+0.031 ns.

Hold at the SRAM inputs
-----------------------

Every worst hold path at the fast corner ends at an SRAM data input, and the worst is +0.031 ns
(u_tt3.u_ss_buffer A_DIN[30]). On the final database with sign-off's fast parasitics, each SRAM's
clock pin sees the clock within 50 ps of the flops that launch its data (u_tt2.u_cs_buffer: 0.928
ns at A_CLK, 0.908 to 0.934 ns at the 32 launching flops). The SRAM is not late. The hold to fix
comes from the SRAM's own hold time (0.251 ns at the fast corner), the 0.05 ns hold uncertainty and
the 5% derate on the clock paths below their last common buffer (about 0.08 ns). Against that the
launching flop gives about 0.14 ns of clock-to-output, and hold cells supply the rest.

The plan's sub-tree for each SRAM, with its launch flops, would shorten the paths below the common
buffer and so save about 0.08 ns of the 0.38 ns per input, not the SRAM's own hold time. Hold
repair put 472 of its 581 hold cells on 288 of the 307 SRAM inputs that logic drives (1.6 a
pin). Review finding R9 expected 1,100 to 1,600, because it counted 2 to 3 cells on each of 531
inputs, of which the 224 bit-mask inputs are tied. We did not build the sub-trees.

Instances by class
------------------

From ``make cell-classes`` on the final database, against the same count on release-2's:

.. list-table::
   :header-rows: 1

   * - Class
     - release-2
     - closure-1
   * - Logic
     - 25,676
     - 25,676
   * - Scan flops, lockup latches
     - 6,454, 25
     - 6,454, 25
   * - Clock tree: builder's buffers and dummy loads
     - 1,127, 121
     - 1,127, 121
   * - Clock tree: roots, splits, gates, muxes
     - 2, 8, 12, 5
     - 2, 8, 12, 5
   * - Clock tree: skew-balance delay cells
     - 788
     - 570
   * - Hold cells
     - 624
     - 581
   * - Repair buffers: placement, design repair, setup
     - 4,518, 1,327, 1
     - 4,518, 1,363, 1
   * - Antenna diodes: beside SRAM pins, from repair
     - 1,307, 260
     - 0, 286
   * - Tie cells, port buffers
     - 819, 207
     - 819, 207
   * - SRAMs
     - 7
     - 7
   * - Placed instances (fill apart)
     - 43,288
     - 41,782

Delay cells ahead of the roots took the skew-balance cells from 757 (the same tree without them)
to 570. The tree report shows where the spread comes from: before any delay, the free tree's sinks
arrived at 1.58 to 2.09 ns, the gated trees of TT1 and TT3 at 2.27 to 2.35 ns, and TT2's tree,
which reaches SRAMs in both rows, at 2.46 to 2.96 ns. TT2's tail sets the balance target (2.62 ns,
the 98th percentile), so every other tree must come up to it.

The diodes beside the SRAM pins were placed because the SRAMs' abstracts were thought to carry no
antenna figures. The kit's LEF gives every input its gate area and every output its diffusion
(ANTENNAGATEAREA, ANTENNADIFFAREA), so check_antennas and repair_antennas see the SRAM nets like
any other. Repair placed 240 diodes at global route and the rest after detailed routing, routing
ended with 0 antenna nets, and sign-off's antenna check passes.

What failed
-----------

Sign-off (run dev1, ``signoff run --record``) passed every check but one:

.. code-block:: text

   FAIL  clocks       23 of 25 items passed, 350 s
         fail slew/func/typ_1p20V_25C: 166.09 ps (at most 150), u_tx_up.tx_valid$_DFFE_PN0P_/CLK; 5 of 6479 pins over

The five pins are u_tx_up and u_rx_up registers at the west edge, on one leaf net of the stream
tree whose buffer stands 750 um away at the die's centre (0.21 pF of wire). Release-2 had the same
leaf, and its pins were already the slowest there (105.4 ps). We did not trace why this route of the
net came out slower; a leaf that long is the fault either way. The tree stage now gives every sink
more than 250 um from its driver a buf_8 of its own at the sinks' centre (closure-2).
