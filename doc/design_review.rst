Design review
=============

Before design work began, the architecture of hub_repeater_tt was worked through with concrete
cases, and only faults that could be shown with a failing case were kept (R1 to R10). The revised
architecture was then checked the same way (S1 to S4), and the first signed-off layout (run
release-2) was read for what it left open (C1 to C5). The fixes are part of the `Specification
<specification.rst>`_. Runs named test=... are runs of the top-level testbench, which has twelve:
test=workload, test=ppm_fast_rx, test=ppm_slow_rx, test=linestate, test=microframe,
test=second_hub, test=resets, test=splits, test=periodic, test=descriptors, test=hub_link and
test=registers. All twelve pass on the RTL. test=periodic (periodic splits across a frame
boundary, the full-speed SOF and the low-speed keep-alive), test=descriptors (full periodic
descriptor tables on all three TTs and late low-speed transactions) and test=registers (the
register map) cover no case of their own below. Runs named without test= are flow runs, recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 9 25 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix, or the reason for none
     - Covered by
   * - R1
     - The EB read half started at two visible nibbles and kept comparing pointers. With the receive
       clock at -500 ppm and the core at +500 ppm, a 1024-byte worst-stuffed packet (2,411 nibbles)
       stalled the reader somewhere between bits 4,168 and 7,980 at every start phase, which cut
       the packet at every port.
     - Serious
     - Fixed
     - Start at three visible nibbles, then read one entry a cycle to the EOP tag without looking at
       the pointer. No read register, and the EB word is a qualified crossing bounded at 4.0 ns.
       Reads then fall 1.1 to 7.9 cycles after their writes.
     - test=ppm_fast_rx and test=ppm_slow_rx, with the clocks at opposite 500 ppm extremes,
       1024-byte worst-stuffed packets both ways and the start phase stepped by an eighth of a
       cycle. Every repeated packet is compared nibble by nibble at every port, and P_tx_valid
       must not gap. The bench has no assertion on the EB itself.
   * - R2
     - The receive root gate on P_rx_active also stopped the line state capture, the reset
       synchronizer and the edge after P_rx_active falls. Chirp K on a port in reset was never
       seen, idle and resume were missed, a reset released on an idle line took its two edges from
       the next SYNC (8 bits lost), and without the EOP tag the next SOP was missed.
     - Serious
     - Fixed
     - An ungated branch ahead of the gate carries the line state capture, P_rx_active's
       registered copy and the reset_sync. The gate opens on P_rx_active or its registered copy,
       and while the receive domain is in reset. No read pointer synchronizer is built, because
       nothing in the receive domain would read it.
     - test=linestate (chirp and resume with no packets), test=resets (a reset released on an idle
       line, then a packet whose full SYNC must be repeated, and a packet in the first cycle after
       the release, which may lose up to two SYNC nibbles), test=workload (packets at the minimum
       interpacket gap).
   * - R3
     - The microframe was a fixed 15,000 nibbles. With the host at +500 ppm and the hub at
       -500 ppm it lasts 14,985 core cycles, so EOF2 fell 4 bit times before its end (54 needed)
       and EOF1 500 (544 needed), and a babbling port was not disabled in time.
     - Serious
     - Fixed
     - Measure every SOF-to-SOF interval, place EOF1 and EOF2 140 and 16 nibbles before the
       predicted end, and keep the last length when an SOF is lost.
     - test=microframe, with the SOF interval at both 1,000 ppm extremes, a lost SOF and a device
       babbling through EOF2. At both extremes the regenerated EOP came 140.3 cycles and the
       babble disable 15.3 cycles before the next SOF's SYNC ended.
   * - R4
     - Latency was read over whole packets. The last nibble of a 1024-byte packet spends up to 2.4
       more cycles in the EB, so the latency of single nibbles reached 8.4 to 9.4 cycles against 7.
     - Serious
     - Fixed
     - Latency is measured as USB defines it, on the nibble that ends SYNC, in every packet at every
       port. The drift within a packet is reported as a figure of its own.
     - FIGURE latency_cycles in every run, and FIGURE drift_cycles of test=workload, which
       reports 5.976 and 1.042 cycles.
   * - R5
     - SPLIT tokens were routed by port number alone. With a high-speed hub at address 5 on dn2 and
       a full-speed device behind it, a start-split to hub 5, port 1 was also taken by TT1, and the
       complete-split drew two responders upstream.
     - Serious
     - Fixed
     - A SPLIT and the packets that follow it go to TT n only when its hub address is the hub's
       own and its port is 1 to 3. Otherwise it is only repeated.
     - test=second_hub: no response from the TTs, and the traffic repeated unchanged.
   * - R6
     - The APB root gate also stopped the APB reset synchronizers. A reset released while psel was
       low never completed, so the first access after every reset failed with PSLVERR or lost its
       setup phase.
     - Serious
     - Fixed
     - The APB reset synchronizers and the gate's enable logic sit on the ungated root. The gate
       opens on psel, a pending handshake, or a reset synchronizer not yet released.
     - test=resets, with an APB access in the first cycle after apb_presetn ends (performed) and
       after core_rst_n ends (error at once), and one after the fourth apb_pclk edge (performed).
   * - R7
     - Idle power. The repeater's stream registers, the tx ports, FS codecs, bulk buffer, hub link,
       the APB core side and the EB read halves ran on the ungated clock, 16 to 20% of the flops,
       so idle came to about 17% of full load against 15%.
     - Serious
     - Fixed
     - Each group is gated at the root of its own tree. Only the microframe timer, the repeater,
       the drive and FS byte registers and the synchronizers stay on, 315 of 6,730 flops in unit
       synthesis, for an estimate of about 7%. The specification lists the flops of each unit.
     - make power-report on the routed netlist with its SPEF, over the load and idle windows of
       test=workload simulated on that netlist (make workload-activity), in runs release-1 and
       release-2 (12.8% in both).
   * - R8
     - Hold on P_rx_* was budgeted at 0.3 ns. Against the pin with a 0.1 ns minimum it needs the
       EB tree's insertion delay, about 0.9 ns at the slow corner.
     - Minor
     - Fixed
     - Two delay cells on each P_rx_* input, placed at the port.
     - Sign-off's hold check at the slow, typical and fast corners in both modes, on the routed
       and extracted layout, in runs signoff-routed-2, release-1 and release-2.
   * - R9
     - SRAM input hold. The launch and capture flops cannot share one leaf, so skew adds to the
       0.85 ns of hold, and each input needs 2 to 3 delay cells, 1,100 to 1,600 in all rather than
       530.
     - Minor
     - Fixed
     - A sub-tree for each SRAM with about 0.15 ns of local skew, the SRAM clock allowed early in
       the skew window, and the delay cells counted in the budget and in the instance total.
     - Sign-off's hold check at the slow, typical and fast corners in both modes, in runs
       signoff-routed-2 (one SRAM data input missed by 12 ps at the fast corner, which led to the
       ECO stage), release-1, release-2 (+0.014 ns at worst) and release-3 (+0.032 ns). make
       cell-classes counts the hold cells ahead of SRAM inputs (501 on 296 inputs in closure-2).
   * - R10
     - The cell ceiling in the limits (64,000) is twice the planned 32,000, so a synthesis far
       larger than planned would still pass.
     - Minor
     - No change
     - The requirements call the count an estimate, and synthesis settings alone move it by half,
       so the ceiling stays at twice the estimate. TT_DESCRIPTORS was set from the first synthesis
       to 24, the lowest allowed, to come nearest the planned size, and the placed count is
       reported against 32,000.
     - The placed count of every run in runs/, against 32,000. trial-synth placed nothing and gave
       33,358 to 47,816 logic cells. placed-1 (32 descriptors, area script) placed 55,793
       instances, and placed-2 (24 descriptors, default script) 37,668.
   * - S1
     - The write pointer's allowed 4.0 ns was missing from the EB budget. Sampling can come 0.48 of
       a cycle late, so with a 1024-byte worst-stuffed packet, the receive clock at +500 ppm and the
       core at -500 ppm, the last reads fall 8.38 cycles after their writes, past the overwrite at
       8. Any EB word path faster than 3.2 ns then delivers nibble k+8 or misses the EOP tag.
     - Serious
     - Held, fixed
     - At each corner, the write pointer's delay plus the core skew less the shortest EB word delay
       must stay at most 0.8 ns. The first synchronizer stage is placed beside the pointer.
     - The Gray bus report (make gray-bus) gives this term per port and corner. On the placed
       database of 8f6a18b, with ideal clocks and placement parasitics, it is at most -0.289 ns
       (u_rx_up, fast corner) against 0.8 ns. It must be run again on the routed, extracted
       database with the clock tree, which has not been done. test=ppm_fast_rx covers the clock
       offsets, but the RTL simulation has no pointer delay.
   * - S2
     - The FS byte port could not send a packet whose stuffed length is not a multiple of 8 bits.
       DATA0 with the data byte 0xFF is 42 bits.
     - Serious
     - Held, fixed
     - dnN_tx_fs_last and dnN_tx_fs_bits mark the last byte and its valid bits. Bytes are already
       stuffed and encoded, and the PHY starts the EOP right after the last valid bit.
     - test=splits, which sends that packet to a full-speed device as five bytes and one of 2 bits.
   * - S3
     - The hub controller link had no packet storage. A controller stall corrupted an upstream
       packet, and a SETUP with a bad CRC was delivered as good.
     - Serious
     - Held, fixed
     - Store-and-forward through two 64-byte buffers in the bulk SRAM. A packet from the host is
       forwarded only after its CRC has passed, and the hub answers NAK while it cannot store
       another. An IN gets NAK until a whole packet from the controller is stored. A SETUP that
       meets a full buffer 0 also gets NAK, which the specification lists as a limitation.
     - test=hub_link, with controller stalls on both directions, a bad CRC16 on a SETUP, an OUT
       longer than 64 bytes, a resent packet after a lost ACK, and INs before and during a frame.
   * - S4
     - One TT could take all 16 bulk buffers and block the other ports.
     - Serious
     - Held, fixed
     - Two buffers for the hub link, two reserved for each TT and eight shared.
     - test=splits fills TT1's two reserved and eight shared buffers, and a control transfer on
       each other port must then be ACKed.

Review of the first signed-off layout
-------------------------------------

These findings were read from the records of run release-2, its pictures, constraints and flow
scripts. The runs that answer them are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 9 25 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix, or the reason for none
     - Covered by
   * - C1
     - Hold at the fast corner was +0.014 ns at u_tt2.u_cs_buffer A_DIN[23], while the ECO had
       repaired hold to 0.03 ns against the kit's nominal extraction. Sign-off times each corner
       with its own RC, so the flow's margin did not reach sign-off.
     - Serious
     - Fixed
     - The flow's estimates at the tree and global route and its extraction use sign-off's RC
       corners (capacitance x1.12 slow, x0.88 fast), one SPEF per corner. On the extracted
       databases the flow's worst slack equals sign-off's in func and is within 9 ps in shift.
       At the SRAM inputs the clock reaches each SRAM within 50 ps of its launch flops. The hold
       to fix is the SRAM's own 0.25 ns hold time at the fast corner, the 0.05 ns uncertainty
       and the derate on the clock paths below their last common buffer. A sub-tree per SRAM
       would save only that last part, so it was not built.
     - closure-1 and closure-2 (flow beside sign-off on 6_route and 7_final, per mode and
       corner), and release-3 (sign-off hold at every corner in both modes). In release 2.0
       (release-2.0-dev) shift-mode hold at the fast corner is +0.013 ns into an APB read-data register, below
       the 0.03 ns margin, because the routed-stage repair runs in func mode only; it stays
       listed.
   * - C2
     - 43,281 placed instances for 32,147 logic cells, with no account by class. 1,307 diodes
       stood at every SRAM pin and every gate that an SRAM drives, and 788 delay cells balanced
       the trees.
     - Minor
     - Fixed
     - The planned size is corrected to about 32,000 logic cells and about 43,000 placed
       instances. make cell-classes counts every instance by class and fails on one that fits
       none. The SRAM LEFs carry the kit's antenna figures, so the blanket diodes went and
       antenna repair places what the rule needs. Delay cells ahead of each tree's root, and
       relay buffers for far sinks, cut the skew-balance cells.
     - closure-1, closure-2 and release-3 (instance table, sign-off antenna check, make
       clock-report)
   * - C3
     - Nine mutants survived, so a design fault of any of those kinds would have shipped unseen.
     - Serious
     - Partly fixed
     - Four survivors are now caught (TT2's bulk table, dn2's read threshold, hc_out_valid held
       by ready, the FS receiver's resynchronization). Five remain in sign-off's count. Three are
       clock-gate enable terms, which change no port, and sign-off's bench may not reach inside
       the design; since release 2.0 our own make gate-idle catches all three (each gate open
       all 15,000 idle cycles against its allowance). The bulk buffer's allocation turn only
       decides between requests in one cycle, which never meet, so the order is free and the
       interface says so. TT1's late case loads a toggle that both paths reload before use.
     - verification-3 and verification-5 (the mutant run with the same draw); make gate-idle-fault
   * - C4
     - Global route put Metal2 and Metal3 at 53% and Metal4 and Metal5 at 15 to 17%.
     - Suggestion
     - Judged
     - The percentages are of adjusted capacity. In tracks, Metal4 and Metal5 carry long nets
       already. A resistance-aware assignment, tried once at global route against the stock one
       on the same tree, gained 72 ps of setup and 0.2 ns of clock insertion at no cost in wire
       or overflow, and the flow keeps it.
     - closure-1 (the two global routes)
   * - C5
     - The hand-off views were built but not committed, compared or read back, and the
       integration notes lacked test, SRAM test and fill.
     - Serious
     - Fixed
     - The small text views are committed under handoff/ with [[rebuilt]] entries, make
       check-views reads every view back with a fault case for each item, the notes are
       complete, and the workload's load window is defined by what it carries.
     - release-3


Review of release 1.0
---------------------

These findings were read from the records of run release-3, closure-1 and closure-2, the layout
picture, the constraints, the sign-off configuration and the clock tree stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 9 25 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix, or the reason for none
     - Covered by
   * - D1
     - The README's command table said that `make signoff` ends with `signoff run --release
       --record`, which sign-off refuses. Release 1.0 was built at 20a26eb and signed off at
       e97824b in the same checkout, so no single `make signoff` of the release commit had run
       from start to end.
     - Minor
     - Fixed
     - The README's command table follows the Makefile: `make signoff` runs `--release` alone and
       `make record` records in runs of its own. `make signoff` now covers release 1.0 and
       release 1.1 in one run.
     - Run release-4: one uninterrupted `make signoff` in a clean checkout of fbc29b2, SIGNOFF PASS
       for both configurations, every script passing, 3 h 14 min
   * - D2
     - The worst func setup path (+0.124 ns) is a receive input into its EB through four delay
       cells, which are there for hold because the receive trees reach the EB flops 1.4 to 1.7 ns
       after the pin at the slow corner, against the specification's 0.9 ns. The receive trees'
       insertion cancels in the write-pointer rule, so it buys nothing and costs hold cells and
       setup on all 32 receive inputs.
     - Suggestion
     - Fixed in release 2.0
     - The insertion came from the tree builder's two buffers between the test clock mux and the
       EB gate, a split level it added below the gate's root buffer, and seven delay cells that
       matched the ungated branch to the 98th percentile. The gate now takes the mux output, the
       sinks hang on leaves of at most 8 below one or two root buffers, and the ungated branch is
       matched within 0.2 ns (two delay cells). The single-strength gate driving two root buffers
       keeps the EB path above the planned 0.9 ns.
     - Run release-2.0-dev, routed and extracted, slow corner: the latest EB sinks at 1.131 to
       1.202 ns (1.44 to 1.71 ns in release 1.0), 51 delay cells on the P_rx_* inputs at the clock
       tree stage (71), sign-off func setup +0.299 ns (release 1.0 +0.124 ns) with the worst path
       no longer a receive input. Slow-corner hold on the receive inputs fell to +0.093 ns
       (release 1.1 +0.106 ns), which stays listed.
   * - D3
     - scan_en is held constant in both modes and not timed. Its buffer tree had been measured on
       release-2's layout only, and the tester rule rests on that figure.
     - Minor
     - Fixed
     - make scan-enable-report times the tree from the port to every SCE pin on the routed layout
       with extracted parasitics, at the slow and fast corners, against the tester's 20 ns less the
       clock spread, with a fault case. It runs in make signoff on both releases.
     - make scan-enable-report on release 1.0 (1.437 to 5.543 ns slow, margin 11.283 ns) and on
       release 1.1, run eco-5 (1.437 to 5.861 ns slow, margin 10.974 ns; 54 of the ECO's buffers on
       the tree).
   * - D4
     - The layout has no spare cells, so a metal-only ECO is not possible, and release 1.1 must
       place new cells.
     - Suggestion
     - Judged
     - Release 1.1 is an all-layer ECO with every release 1.0 cell locked. Spare cells are left
       to the next full layout change.
     - eco-trial and eco-5 moved no release 1.0 cell (the round's own count); on eco-5 sign-off's
       frozen check passed on placement with cells_moved 0, against the goal of 0. Release 2.0
       carries 32 spare groups (G2 to G5), so its next ECO can be metal-only.

Review of the release 1.1 plan
------------------------------

These findings came from working cases through the plan for release 1.1 (SETUP acceptance as an
ECO) and sign-off's documentation of ECOs. E7 is a fault of release 1.0 itself. The model runs are
``make model`` (Protocol models, Hub link SETUP handling), and the bench cases are in release 1.1's
test=hub_link (eco/bench.patch).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 9 25 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix, or the reason for none
     - Covered by
   * - E1
     - With the controller stalled, SETUP1 is shown, SETUP2 is ACKed with its OUT data, and SETUP3
       supersedes SETUP2 before it is shown. A plan that dropped SETUP2 but kept its OUT data gave
       the controller SETUP1 followed by SETUP2's data, a write that the host never made.
     - Serious
     - Fixed
     - A superseded SETUP that was not shown is dropped together with the OUT frame acknowledged
       after it (the flag out_after_pending on buffer 0). A transfer reaches the controller whole,
       in order, or not at all.
     - The model's order check and its rejected alternative DROP_OUT_WITH_SETUP false. The bench
       case with three SETUPs and an OUT while the controller holds SETUP1, which failed on
       release 1.0.
   * - E2
     - At two SETUPs and one OUT no trace fills two slots, so every two-slot design passed, E1
       included, and where a third SETUP is received before its CRC16 is known was undecided.
     - Serious
     - Fixed
     - Three slots: shown, pending and landing. A SETUP's data lands in the slot that is neither
       shown nor pending, and is accepted only at a good end. The model runs at three SETUPs,
       resent and corrupted copies included, and two OUTs.
     - make model, whose rejected alternatives SLOTS 2 and LAND_IN_PENDING true fail. The bench
       case with one SETUP shown and one pending while SETUPs with a bad CRC16, 7 and 9 bytes,
       DATA1, a cut end and endpoint 1 arrive.
   * - E3
     - The new flops each took the nearest leaf of the hub link's tree, whose leaves are at
       Liberty's fanout limit of 8, as are scan_en and the reset nets. The electrical check fails,
       and splitting a release 1.0 leaf changes its sinks' driver, which the frozen clock tree
       forbids.
     - Serious
     - Fixed
     - The ECO's own leaf buffers, driven from the parent nets of the hub link's leaves, at most 8
       sinks each, and its own buffers on scan_en and the resets. No release 1.0 sink changes its
       driver. They are listed under the frozen check's exceptions. Only branches that end in a
       buffer are copied: a copied delay cell driving eight sinks put them 0.20 ns after release
       1.0's latest (eco-3).
     - eco-5, the release 1.1 layout (runs/eco_2.rst): 27 leaves and 54 buffers, sign-off's frozen
       check passes on clock_tree with exactly those exceptions, and make clock-report gives
       core_clk 1.943 to 2.442 ns at the slow corner, 0.500 ns of skew.
   * - E4
     - Hold repair after routing and fill left its delay cells without sites and wires, so routing
       and LVS fail.
     - Serious
     - Fixed
     - One ECO round in the documented order: edits, repair, placement of the new cells with the
       old ones locked, routing, antenna repair and routing again, then fill. No cell is added after
       fill. On the real patch the round needed more than the plan: the new cells spread by the
       global placer, repair at global route, and a second repair on the extraction of the first
       routing (a session of its own after flow/extract.tcl), each with its routing again.
     - eco-5 (runs/eco_2.rst): 0 router violations, 0 antenna nets, release 1.0 cells moved 0;
       setup +0.068 ns, hold +0.106 and +0.032 ns at the finish stage's extraction.
   * - E5
     - The plan ACKed a SETUP to any endpoint, but a non-control endpoint ignores a SETUP, and
       release 1.0 forwards {SETUP, 1} too.
     - Minor
     - Fixed
     - Only endpoint 0 is a control endpoint. SETUP data to any other endpoint gets no handshake
       and is not forwarded.
     - The bench case with a SETUP to endpoint 1, which failed on release 1.0.
   * - E6
     - A bound on nets rerouted taken from the nets whose pins changed is exceeded, because the
       router also moves neighbouring wires and clock trunks.
     - Minor
     - Fixed
     - The goal on nets_rerouted is set from the measured ECO run with a stated margin: sign-off
       counted 3,838 release 1.0 nets routed differently on eco-5, where the round destroyed the
       wires of 630, so the goal is at most 4,600 (20% margin).
     - eco-trial (445 against 201 destroyed) and eco-5 (sign-off's frozen check, runs/eco_2.rst).
   * - E7
     - An endpoint 0 response that the controller stored in buffer 1 for a transfer that a new
       SETUP aborted is sent to the first IN of the new transfer. This is a fault of release 1.0.
     - Serious
     - Fixed
     - An endpoint 0 frame begun before the controller took the latest SETUP's last byte is
       discarded, and an IN to endpoint 0 gets NAK while a SETUP is outstanding. The controller
       must answer only the latest SETUP that it has taken, which the model showed to be needed.
     - The model's rejected alternatives IN_DISCARD false and CONTROLLER_ANSWERS_LATEST false. The
       bench case with a stale response in buffer 1 when a SETUP arrives, and frames begun one edge
       before and on the edge of the SETUP's last byte.

Review of release 1.1
---------------------

These findings came from the records of runs eco-5, release-1.1-signoff-2 and release-4, the ECO
configuration and the release 1.1 layout picture. No flow was run for them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 9 25 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix, or the reason for none
     - Covered by
   * - F1
     - The ECO put its 212 registers on scan chain 0 (1,019 flops against 807), so every pattern
       costs 26% more shift cycles than release 1.0.
     - Minor
     - Fixed in release 2.0
     - The chains are cut from one placement-ordered sequence of the core_clk trees into eight of
       equal length, with the receive and APB trees in one host chain. The floorplan check holds
       the lengths within 1% and both ends of every chain on core_clk.
     - Run release-2.0-dev: 834, 834 and six of 833 flops, 17 lockup latches (25 before), make
       scan-shift with 0 mismatches; the floorplan check's fault case with 20 flops moved between
       chains.
   * - F2
     - The Gray bus fault case moved a cell, but the routed check reads the extracted SPEF, which
       the move does not change; it was then planted at the placer's estimate, so the routed
       check's own read path was never shown to fail.
     - Minor
     - Fixed
     - The Gray bus and clock tree fault cases scale one net's resistance and capacitance in
       copies of the routed stage's SPEF, which the plain checks read, and the scan enable one sets
       its root net to fixed totals there. The [[fault]] entries plant those copies.
     - Each fault case on release 1.0's layout (Gray spread 0.082 to 2.235 ns, dn2_rx_clk skew
       0.101 to 1.545 ns, scan_en margin 11.283 to -33.027 ns); sign-off's faults check in the
       release run.
   * - F3
     - Release 1.1's func setup fell from +0.124 to +0.068 ns, and no record named the new worst
       path or its stages.
     - Minor
     - Fixed
     - Each release record names the worst path of each mode and corner with its stages.
     - The release 2.0 records (runs/release_2_0_dev.rst and runs/release_5.rst).

Review of the release 2.0 plan
------------------------------

These findings came from working cases through the plan for release 2.0 and sign-off's notes on
spares, fill and density.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 9 25 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Fix, or the reason for none
     - Covered by
   * - G1
     - The kit's KLayout fill fills only inside a seal ring, so it draws nothing on a block, and
       the density rules fail. Metal5 carries little but the grid's straps over the SRAMs, and
       every free site holds a filler cell.
     - Serious
     - Fixed
     - Metal fill with density_fill on the routed database, with the kit's filler spacings and a
       2 um shape. In the GDS, Activ fill outside the rows with the cell outlines kept out, and
       Metal2 and Metal3 packed into the room that density_fill's grid leaves (the core margin
       and the slots between wires), which took them from about 29% to 35%.
     - Sign-off drc with decks.density in the release run; the fill step's time in its log
       (about 7 minutes); make fill-fault.
   * - G2
     - Spare cells made dont_touch stop the tree builder on a spare flop, the clock tree stage's
       gate handling divides by a spare gate's zero loads, and the floorplan check, scan
       stitching and the shift simulation fail on a scan flop off a chain.
     - Serious
     - Fixed
     - Spares are created after global placement and scan stitching; spare flops are not
       dont_touch; every script that walks flops, gates or scan cells leaves spare_* out by name.
     - Run release-2.0-dev: the clock tree stage, the floorplan check (64 spare flops apart) and
       make scan-shift with the spares in.
   * - G3
     - The floorplan check held utilization to 0.52 +- 0.01 and counted every instance, so it read
       about 0.534 with release 1.1's logic and the spares.
     - Serious
     - Fixed
     - The check holds the post-freeze planned figure, 0.53 +- 0.01, on the unchanged outline,
       and counts the spare cells apart.
     - CI's floorplan check: 0.528 planned, spares 0.005.
   * - G4
     - Clock leaves, reset and scan_en nets are at Liberty's fanout limit of 8, so a metal-only
       ECO that hangs a spare flop on a nearby leaf breaks the electrical check.
     - Serious
     - Fixed
     - Each group carries a leaf-type buffer and two buffers to drive from a parent net with a
       free load. make spare-report finds, for every group, the nearest clock tree, reset and
       scan_en net with a free load, and fails when a group has none.
     - make spare-report on the release 2.0 layout, and its fault case.
   * - G5
     - A 300 um pitch gives about 21 groups between the macro rows, not 32.
     - Minor
     - Fixed
     - An 8 by 4 grid at a pitch of about 237 by 209 um.
     - make spare-report (32 groups).

