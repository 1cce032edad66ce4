release-2.3-dev: the layout of the connect mend, not signed off
===============================================================

The RTL at 61f083b counts the block's own packets as drive in the line filters of rtl/repeater.v
(a TT's packet from its start to the end of its EOP, and the held P_tx_valid of each port), and
holds the 300-cycle connect count over any drive instead of starting it again. The change is in
the repeater's and the codecs' logic, so the block was laid out anew from synthesis with release
2.2's flow, constraints and floorplan.

``make gds views`` ran in the development build tree at commit 61f083b from 09:47, and the text
views were copied into handoff/ at 7f7a953. The recording run and a release run in a clean clone
were started on that layout and stopped, because the ECO stage had left one net over the fanout
limit. A change to the ECO stage, tried on the same routed database, did not mend it and was
dropped. No sign-off with the release bars ran on this RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Step
     - Ended
     - Took
   * - Synthesis to the clock trees
     - 10:01
     - 14 minutes
   * - Global and detailed route, with the route stage's two antenna rounds
     - about 11:00
     - about an hour, 0 router violations, 0 antenna nets
   * - ECO stage, finish, GDS, views
     - 11:41
     - 1 h 54 min from the start, beside the bench builds
   * - ``signoff run --record -j 8``, stopped
     - 13:03
     - 14 minutes; lock, rebuilt (11 of 11), design, size, structure, antenna and grid passed
   * - ECO stage again with a third fanout split, finish, views
     - about 14:30
     - the split ran, the miss stayed (below)

Timing through the flow
-----------------------

The flow's stage summaries, slow corner for setup (ns):

.. code-block:: text

   5_cts          setup WNS  0.014 TNS 0.00; hold slow WNS 0.071; hold fast WNS 0.047
   6_1_grt        setup WNS  0.057 TNS 0.00; hold slow WNS 0.206; hold fast WNS 0.053
   6_eco_before   setup WNS  0.111 TNS 0.00; hold slow WNS 0.087; hold fast WNS 0.015
   7_final        setup WNS  0.111 TNS 0.00; hold slow WNS 0.123; hold fast WNS 0.030
   core_clk sinks 2.185 to 2.596 ns at 7_final

Setup and hold are met in the flow's own view, with more setup margin than release 2.2's +0.051 ns
and less fast hold than its +0.041 ns. These are the flow's figures, not sign-off's.

The fanout miss
---------------

The ECO stage's repair_design split 21 nets (25 buffers), and its antenna repair then put 5 diodes
on the rerouted nets, which left 2 nets over the limit of 8. Its second round, which release 2.2's
layout never needed, split both and added 2 more diodes, and left one net over:

.. code-block:: text

   ECO: 2 fanout misses after the antenna repair
   ECO: 1 fanout misses after the second round
   fanout17995/X      limit 8   fanout 10   (VIOLATED)   net17991: 7 gate loads, 3 diodes

The net runs from a buf_1 to seven loads spread across the core, and the diodes that the antenna
repair adds to it count as loads. A third step was tried on the routed database: the half of the
net's loads farthest from the driver went to a new buf_2 among them. The antenna repair then put 5
diodes on the driver's side, which ended at 11 loads, with setup +0.110 ns and hold +0.123 and
+0.030 ns. Removing 3 of those diodes and routing the net again, in a session outside the flow,
left the net with a cumulative antenna ratio of 438 on _64538_/A0 against the rule's 200. Removing
all five and repairing with layer jumpers alone (repair_antennas -jumper_only, then detailed route)
left the same net over the rule. These tries were dropped, and the ECO stage is release 2.2's. The ECO stage's mend, which extracts the
rerouted nets again and splits such a net behind buffers near its loads, is in run release-8
(runs/release_8.rst).

The bench
---------

All twelve runs pass on this RTL with the bench of main. test=linestate's case own_packets_no_connect
misses 16 checks on release 2.2's RTL (OUT and IN start-splits to full-speed and low-speed ports
whose device has left, high-speed packets repeated to a port re-enabled without a device, and a
connect that was already set before a device came) and passes on this RTL.
