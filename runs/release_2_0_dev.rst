release-2.0-dev: release 2.0's first full layout, and what decided it
======================================================================

Release 2.0 is release 1.1's RTL laid out afresh. Four changes went into the flow side by side,
each judged first on its own database, and then one build ran them together from synthesis to the
views (``make gds views`` in the development build tree, 65 minutes on a loaded machine, with the
flow of commit d04d7c8). A second build (release-2.0-base) laid out the same RTL with release 1.1's
flow (commit 8127e16) in a separate worktree, so that the effect of the flow changes can be told
from that of the new RTL. Our scripts ran on the release-2.0-dev layout, and ``signoff run
--record`` wrote runs/signoff.csv from it.

Receive trees
-------------

A stage-by-stage walk of up_rx_clk on release 1.0's final database (slow corner, extracted)
showed where its 1.44 ns went, with no delay cell on the EB path at all:

.. code-block:: text

   port 0.032, port buffer 0.112, test clock mux 0.269, clkbuf_0 0.174, clkbuf_1_0 0.109,
   EB root gate 0.217, root buffer 0.160, clock_split (buf_8) 0.206, leaf 0.163

The tree builder put a two-level tree of its own on the mux output, which has seven loads, and hung
the EB sinks on 16 leaves of about four, so that our fanout split added a level below the gate's
root buffer. Skew balance then lifted the ungated branch to the tree's 98th percentile with seven
delay cells. flow/cts.tcl now moves the gate onto the mux output, removes the builder's buffers
above the gate and below its root buffer, regroups the sinks on leaves of at most 8 (rx_leaf_*),
adds a second root buffer (rx_root_*) where a gate has more than 64 sinks, and matches the ungated
branch within 0.2 ns instead of the percentile. ``make clock-report`` prints each tree's stages.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner, routed and extracted
     - Release 1.1 (release-4)
     - Release 2.0 (release-2.0-dev)
   * - Receive insertion, latest sink (up, dn1, dn2, dn3)
     - 1.44 to 1.71 ns
     - 1.131, 1.161, 1.174, 1.202 ns
   * - Receive skew, largest
     - 0.190 ns
     - 0.131 ns (dn2)
   * - Delay cells on the ungated branches
     - 7, 7, 5, 7
     - 2 each
   * - Delay cells on the P_rx_* inputs (clock tree stage)
     - 71
     - 51
   * - core_clk insertion and skew
     - 1.943 to 2.442 ns, 0.500 ns
     - 2.069 to 2.455 ns, 0.385 ns

The gate stage (0.31 to 0.38 ns) and the root buffer stage (about 0.23 ns) keep the EB paths above
the planned 0.9 ns: the kit's clock gate with a test enable comes in one strength, and it drives
the wire from the mux and two root buffers.

Spare cells, scan and fill
--------------------------

flow/spares.tcl places 32 groups of 25 cells on an 8 by 4 grid (pitch 237.4 by 209.4 um) between
the macro rows, after scan stitching. A first draft set dont_touch before global_connect, which
skips dont_touch cells, so 736 spare cells had no supply pins (ODB-0383 in 4_place.log); supplies
are now connected first. The clock tree stage, the floorplan check (0.528 planned, 0.005 spares,
0.550 as placed) and the shift simulation ran with the spares in, and report-placed needed the 64
spare flop clock pins left out of check_setup's unclocked count.

Release 1.1's 1,019-flop chain came from the ECO alone: release 1.0's stitching on the new netlist
(release-2.0-base) already gives 828 to 834 flops, with 25 lockup latches. The new stitching cuts
the chains from one sequence of the core_clk trees in placement order, with the 314 receive and APB
flops in one host chain (chain 3, 12 of the 17 lockup latches), and the floorplan check now holds
the lengths within 1% and both ends of every chain on core_clk:

.. code-block:: text

   lengths 834 834 833 833 833 833 833 833, spread 1 flops (0.12% of the longest), lockup latches not counted

Fill took three attempts, each on release 1.0's routed layout and then on this one (densities over
the whole die, our own KLayout count; the kit's minimum is 35%):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Attempt
     - Metal2
     - Metal3
     - Result
   * - No fill (release 1.0)
     - 14.1%
     - 18.3%
     -
   * - density_fill, the platform's fill.json
     - 19.8%
     - 23.6%
     - Metal1 to Metal5 short
   * - density_fill, the kit's filler spacings and a 2 x 2 um shape
     - 28.9%
     - 29.9%
     - Metal2, Metal3 short; the core margin and off-grid slots left empty
   * - and the GDS packing of Metal2 and Metal3 (flow/fill_gds.py)
     - 35.4%
     - 35.1%
     - sign-off drc with density: 0 markers, 37 density rules (release 1.0's layout)
   * - the same on release-2.0-dev's layout
     - 35.1%
     - 34.6%
     - Metal3 short by our count
   * - and a 5 x 5 um shape first on Metal2 and Metal3 (a scratch build of this layout)
     - 36.4%
     - 35.7%
     - taken into the flow after this run

The last step was judged from our count on a scratch copy of this layout's routed database
(finish and GDS again, 9.5 minutes); the release run is its first sign-off.

Timing
------

Sign-off's worst path of each mode and corner (the record run's setup.rpt and hold.rpt, worst
slack over all path groups):

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Mode, corner, check
     - Slack (ns)
     - Path, and what limits it
   * - func slow setup
     - +0.299
     - u_apb_regs.port_speed[2] to the output dn1_tx_speed[1]: 2.29 ns of clock insertion through
       u_cg_regs, 0.99 ns clock to output into 150 fF, a buf_1 and the output buffer, against the
       3.3 ns output budget
   * - func typ setup
     - +1.760
     - u_rx_up.eb_storage[11] to u_tx_dn3.tx_valid, a bounded crossing
   * - func fast setup
     - +2.532
     - the same path
   * - func slow hold
     - +0.093
     - dn3_rx_active into u_rx_dn3.eb_storage[47], a receive input against its own tree
   * - func typ hold
     - +0.063
     - the same path
   * - func fast hold
     - +0.038
     - scan_in[2] into u_tt2.u_periodic.entry[22].length[2]
   * - shift slow, typ, fast setup
     - +2.991, +3.379, +3.595
     - core_rst_n into a reset gate (_52182_/A1), bounded at 4.0 ns
   * - shift slow, typ hold
     - +0.140, +0.077
     - u_tt1.u_ss_port.wdata_q[5] into its SRAM's data input
   * - shift fast hold
     - +0.013
     - u_apb_regs.result_data[6] into the read-data register u_apb_regs.apb_prdata[6]

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner unless named)
     - Release 1.1 (release-4)
     - Release 2.0 RTL, old flow (release-2.0-base, flow figures)
     - Release 2.0 (release-2.0-dev)
   * - Func setup
     - +0.068
     - +0.145
     - +0.299
   * - Func hold slow, typical, fast
     - +0.106, +0.066, +0.032
     - +0.048 slow, +0.046 fast
     - +0.093, +0.063, +0.038
   * - Shift setup; hold slow, typical, fast
     - +3.132; +0.123, +0.066, +0.032
     -
     - +2.991; +0.140, +0.077, +0.013
   * - Scan chains
     - 807 to 1,019 flops, 25 latches
     - 828 to 834, 25 latches
     - 833 to 834, 17 latches
   * - Placed instances without fill; logic cells
     - 43,269
     -
     - 43,062; 26,077 logic, 6,666 scan flops, 800 spare
   * - Hold cells (on SRAM inputs)
     - 648 (501) in release 1.0
     -
     - 613 (529)
   * - Utilization, planned and placed
     - 0.52
     -
     - 0.528 (+0.005 spares), 0.550
   * - Idle power, typical
     - 12.6%
     -
     - 12.4% (4.684 mW against 37.739 mW)
   * - IR drop
     - 0.09%
     -
     - 0.08% (1.02 mV)

The base build's figures are the flow's own at its finish stage (no sign-off run was made on it).

What did not meet release 1.1's figures
---------------------------------------

Hold at the slow and typical corners in func (+0.093 and +0.063 ns against +0.106 and +0.066) and
at the fast corner in shift (+0.013 against +0.032), and shift setup (+2.991 against +3.132), are
below release 1.1's, though every one is above sign-off's zero. The func figures are the receive
inputs: with fewer delay cells ahead of the EBs, the slow corner keeps less hold margin over the
fast corner's repair target of 0.03 ns. The shift fast path ends on an APB read-data register in shift mode, which
the routed-stage repair (flow/eco.tcl, func mode only) does not see; at the clock tree stage shift
hold was +0.050 ns. The base build, with release 1.1's flow, also came out lower at the slow corner
(+0.048 ns), so that figure follows the placement as much as the flow. Holding release 1.1's
figures would need a hold margin per corner and mode in the routed-stage repair; it was not done
for release 2.0.
