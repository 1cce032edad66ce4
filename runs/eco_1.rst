Release 1.1 ECO runs: eco-trial, eco-1 and eco-2
================================================

Release 1.1 is built as an ECO on release 1.0's routed database (build/pnr/7_final.odb, with its
slow and fast SPEF from the flow's extraction at sign-off's RC corners). ``make eco-patch`` compares
the patched synthesized netlist with release 1.0's and writes the edits, and ``make eco-round`` runs
eco/eco_stage.tcl to build/eco/pnr/6_eco.odb. Release 1.0's cells are locked throughout.

eco-trial: the machinery on a trial patch
-----------------------------------------

To exercise every step before the hub link patch was final, a trial patch in a private copy of the
RTL added 73 flops to u_hub_link (one 8-byte slot with its count and a path to hc_out) and removed
4. It ran from the patched netlist to GDS (commit 3a0f820's scripts). The new flops joined scan
chain 0, which grew to 876 flops, and make scan-shift passed on all eight chains against the new
stitching report.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - eco-trial
   * - Endpoints changed
     - 16 of 14,279 (15 in u_hub_link, the link clock gate's enable); 4,392 restructured by ABC and
       proved equal
   * - Cells added, removed, resized, release 1.0 cells moved
     - 506, 67, 0, 0
   * - Nets with wires destroyed by the round
     - 208
   * - Release 1.0 nets routed differently after the round (eco/route_compare.py)
     - 445 (201 destroyed by the round, 244 moved by the router)
   * - Router violations, antenna nets
     - 0, 0 (three antenna rounds)
   * - Clock leaves added, scan-enable and reset buffers added
     - 10, 20
   * - Setup slow, hold slow, hold fast (flow, extracted)
     - +0.124, +0.106, +0.032 ns, as release 1.0
   * - core_clk sinks (flow, extracted)
     - 1.940 to 2.510 ns, so 0.570 ns of skew against the 0.6 ns limit

The round took 18.5 minutes (8.3 in detailed route, 5.3 in the antenna rounds), the patch 2.2.

eco-1: the hub link patch, first round
--------------------------------------

The hub link patch of commit 004a46d, synthesized with release 1.0's settings, gave 45,590 cells
against release 1.0's 44,866. The netlist patch found:

.. code-block:: text

   registers added: 213 (u_hub_link 213)
   registers removed: 2, of which built again for a new reset value: 1
   endpoints with another structure: 4808, of which differing under random patterns 45,
     shown to differ by ABC 100, proved equal 4663, undecided 0 (taken as changed)
   endpoints changed: 145 (gate 1, register 144)
   endpoints changed by unit: u_apb_regs 1, u_bulk_buffer 48, u_cg_link 1, u_hub_link 95
   cells added by the patch: 1887

The 48 endpoints in u_bulk_buffer are real changes, through the hub link's SRAM request outputs.
Random patterns alone missed 100 of the real changes, which ABC's proof then caught. Two causes
made the patch larger than the RTL change. First, in_state was no longer recoded by synthesis (see
eco-2). Second, the cones into u_bulk_buffer's SRAM registers are long (15 gates from in_length)
and are copied whole.

After repair on the merged parasitics (extracted on unchanged nets, estimated on changed ones) the
slow-corner setup WNS was -0.710 ns at the enable of the hub link's clock gate:

.. code-block:: text

   u_cg_link.u_cell/GATE (sg13g2_slgcp_1)    8.70    9.41   -0.71 (VIOLATED)
   ... _45504_/Y (sg13g2_o21ai_1), then 30 rebuffer cells (about 3.6 ns), eco_cell_2448 (nor3_2),
   eco_cell_2456 (nand4_1, 1.11 ns into the long wire to the gate)

The copied cone takes a release 1.0 net at the far end of a chain of about 30 rebuffer cells that
release 1.0's setup repair had strung on a side path, and its last gate is placed beside
u_hub_link, far from the clock gate. Hold stayed at +0.106 ns slow and +0.032 ns fast.

The incremental global route took 14 minutes (5 s on the trial patch), and detailed routing's first
pass ended after 35 minutes with 32,967 violations, most of them Metal2 spacing, where about 1,900
new cells sit on free sites that release 1.0's wires cross. The run was stopped after 82 minutes
as not converging. No 6_eco.odb was written.

eco-2: equality-only state tests
--------------------------------

eco-1 showed in_state rebuilt. Yosys's fsm_detect does not take a state register that is compared
with !=, and the first patch tested ``in_state != IN_FREE``, so release 1.0's recoded in_state
came out binary. Commit 4ccbf8f writes that test with == only, and synthesis keeps release 1.0's
encoding. The twelve bench runs pass on it.

.. code-block:: text

   registers added: 212 (u_hub_link 212)
   registers removed: 0, of which built again for a new reset value: 0
   endpoints changed: 142 (gate 1, register 141)
   endpoints changed by unit: u_bulk_buffer 48, u_cg_link 1, u_hub_link 93
   cells added by the patch: 1821

The size barely moved, so most of the patch is the slots themselves (192 data flops, each with its
enable mux, and the read mux) and the copied bulk buffer cones. The round ran on it with the
scripts of eco-1 as far as the repair, which left the slow-corner setup at WNS -0.701 ns and TNS
-3.47 ns:

.. code-block:: text

   6_eco_repair setup WNS -0.701 TNS -3.47; hold slow WNS 0.106 TNS 0.00; hold fast WNS 0.032
     TNS 0.00; core_clk sinks 1.940 to 2.475 (ns)
   u_tt3.u_hs_side.write_pending -> u_bulk_buffer.sram_wdata_q[21]   -0.70
   u_tt3.u_hs_side.write_pending -> u_bulk_buffer.sram_wdata_q[23]   -0.68
   u_tt3.u_hs_side.write_pending -> u_bulk_buffer.sram_wdata_q[20]   -0.61

The worst paths now run through the copied arbitration cones into the bulk buffer's SRAM write
registers. Release 1.0 had met them with timing-driven placement and repair, while the copies are
mapped by ABC without arrival times and placed at the mean of their neighbours. The run was
stopped before routing, because its routing plan was that of eco-1.

What failed or went unchecked
-----------------------------

* No release 1.1 layout exists. The ECO's sign-off (signoff/hub_repeater_tt_eco.toml), our scripts
  on its layout, its views and the flow-to-sign-off slack comparison have not run, and the frozen
  check's exceptions and the bound on nets_rerouted are not set, because both come from a finished
  round.
* The next round needs: the cones' last gates placed near their endpoints (the clock gate's enable
  and the bulk buffer's SRAM registers), release 1.0 nets taken at the driver rather than behind
  rebuffer chains, the copied arbitration cones mapped or repaired for timing, and a routing plan
  for 1,800 new cells (spread them where release 1.0 leaves free tracks, or reroute
  every net from its guides, which would make nets_rerouted every net).
* The trial patch's clock leaves were not trimmed for skew (0.570 ns against 0.6 ns). With the real
  patch's 27 leaves the limit is at risk.
* The ECO scripts' own failure cases (netlist_patch.py with --max-foreign 0, spef_filter.py and
  route_compare.py on broken input) were each seen to fail once by hand, and none is kept as a
  test case.
