# hub_repeater_tt

hub_repeater_tt is the data path of a three-port USB 2.0 high-speed hub in IHP SG13G2. It repeats
high-speed traffic between one upstream and three downstream PHYs through four eight-nibble
elasticity buffers, decodes the packets addressed to the hub, and holds three transaction
translators that carry split transactions to full-speed and low-speed devices. It is one flat
level with seven SRAM macros, clocked at 120 MHz, with the RTL in Verilog and the flow in
OpenROAD-flow-scripts (synthesis) and our own OpenROAD Tcl stages.

![Routed layout](doc/images/routed.png)

The picture is the final layout of run release-3 (`make picture`), with its signal routing on
Metal2 to Metal5: four SRAMs along the north edge (R0), three along the south edge (MX), and the
standard cells between them. The upstream PHY and hub controller ports are on the west edge, the
three downstream ports on the east edge, and APB and test on the south edge.

**Status: Release 1.1, at fbc29b2; Release 1.0, at e97824b.** `make signoff` ran once,
uninterrupted, in a clean checkout of fbc29b2 (run release-4, [runs/release_4.rst](runs/release_4.rst)):
it rebuilt release 1.0 to GDS and the hand-off views, applied release 1.1's ECO to the rebuilt
routed database, ran every one of our scripts and its fault case on both layouts, all passing, and
gave SIGNOFF PASS with the release bars for both configurations (release 1.0: 32 checks; release
1.1: 33 checks), in 3 h 14 min (146 minutes of it after release 1.0's layout) on a shared 15-core
machine. The ECO round repeated the development run eco-5 byte for byte in every report and text
view. Later commits add the frozen exception generator's fault cases to CI and change documents and
run records; nothing that `make signoff` reads. Release 1.0 alone was first released at e97824b
(run release-3). The hand-off views are committed under handoff/ (release 1.0) and
handoff/release_1_1, and [doc/release_notes.rst](doc/release_notes.rst) lists what is closed, what
is open and the sums of both hand-off sets. RTL freeze was declared at a207630, and the outline was
fixed from it.

Release 1.1 accepts every good SETUP to the hub's endpoint 0 (specification, Hub controller link in
release 1.1), as an ECO on release 1.0's routed database: 2,192 cells added, 495 removed, none
resized and no release 1.0 cell moved, routed with 0 violations (run eco-5,
[runs/eco_2.rst](runs/eco_2.rst), repeated by release-4).

![Release 1.1 layout](doc/images/release_1_1.png)

The picture is the final layout of run eco-5 (`make eco-picture`), cells only, with the ECO's cells
and the 212 new registers highlighted in green: most sit in one cluster under the bulk buffer's
SRAM, between the hub link's logic and the bulk buffer.

Open, and listed in the release notes: five surviving mutants (three clock-gate enable terms that
change no port, the bulk buffer's allocation turn and TT1's late-result case), no memory test of the
SRAMs through the block, DRC without the density rules and no metal fill, and the limitations that
the specification lists.

## Targets and results

### Release 1.0

Figures are from run release-3 (20a26eb, signed off at e97824b), on the routed and extracted layout; run release-4 rebuilt release 1.0 with text views byte for byte those in handoff/ (sign-off's rebuilt check) and gave the same setup, hold, clock, power, scan and view figures.

| Target | Limit | Measured | Check | State |
|---|---|---|---|---|
| Setup, func and shift, slow corner, 5% OCV, maximum RC | WNS at least 0 | func +0.124 ns, shift +3.132 ns | sign-off slack | met |
| Hold, func and shift, slow, typical and fast corners | WNS at least 0 (the flow repairs to 0.03 ns) | +0.106 ns slow, +0.066 ns typical, +0.032 ns fast | sign-off slack | met |
| Core clock insertion delay and skew, SRAM clock pins counted | 2.7 ns, 0.6 ns | 2.438 ns, 0.498 ns slow; 1.078 ns, 0.181 ns fast | make clock-report | met |
| Receive clock insertion delay and skew | 2.7 ns, 0.5 ns | at most 1.709 ns and 0.190 ns (dn3_rx_clk, slow) | make clock-report | met |
| Gray pointer bus spread and delay | 0.8 ns, 4.0 ns | at most 0.126 ns and 0.634 ns, slow and fast | make gray-bus | met |
| Write-pointer rule (pointer delay + skew - shortest EB word delay) | at most 0.8 ns | at most -0.011 ns | make gray-bus | met |
| Latency, receive pins to transmit pins | at most 7 core cycles | 5.981 cycles at most over all twelve runs | make latency-report | met |
| Same cycle at every enabled port | 0 cycles | 0 in every run | make latency-report | met |
| Repeated rate, workload | at least 479.9 Mb/s | 480.02 Mb/s | sign-off bench | met |
| Idle standard-cell power | at most 15% of full load | 4.754 mW idle against 37.738 mW in the workload's load window, 12.6% (typical corner; 12.7% at slow and fast) | make power-report | met |
| Static IR drop | at most 2% per rail | 1.08 mV, 0.09% (fed at the TopMetal2 pins) | sign-off ir | met |
| Slew, capacitance, fanout, clock-pin slew | Liberty's, 150 ps | 0 pins over at every corner; clock-pin slew 58 ps | sign-off electrical, clocks | met |
| DRC and LVS | clean | 0 DRC faults over 590 rules at release (the kit's extra rules, 862 in all, passed on the closure-2 layout in a run of their own; density not checked); LVS 0 opens, 0 shorts over 41,642 nets | sign-off drc, lvs | met |
| Scan shift through every chain | all chains | 8 chains, 6,454 flops and 25 lockup latches, 0 mismatches | make scan-shift | met |
| Die area | at most 2,544,201 um2 | 2,544,200.7 um2 (1,939.68 x 1,311.66 um) | sign-off goals | met |
| Placed instances | about 32,000 logic cells, about 43,000 placed | 41,565 placed cells and the 7 SRAMs, 32,147 logic cells | sign-off placement, make cell-classes | recorded |

Function checks: all twelve bench runs pass on the RTL and in gate simulation of the synthesized
and final netlists; coverage 95.9% of lines and 94.2% of branches (at least 90% each, in CI);
mutants 90.0% and 90.0% caught (bars 85% and 70%), with the survivors listed in
runs/verification_3.rst; equivalence and the RTL comparison pass; our four-state check finds all
36 control output bits known after reset. The flow's worst slack on the routed databases agrees
with sign-off's within 1 ps in both modes (run closure-2).

### Release 1.1

Figures are from run release-4 (a clean checkout of fbc29b2, `make signoff`), on the routed and
extracted layout, and equal those of run eco-5 that release-4 repeated; sign-off's with the release
bars (SIGNOFF PASS, 33 checks), our scripts' from `make eco-checks` in the same run. The limits are
release 1.0's; release 1.0's figure is in brackets.

| Target | Limit | Measured | Check | State |
|---|---|---|---|---|
| Setup, func and shift, slow corner | WNS at least 0 | func +0.068 ns (+0.124), shift +3.132 ns (+3.132) | sign-off slack | met |
| Hold, func and shift, slow, typical and fast corners | WNS at least 0 | func +0.106, +0.066, +0.032 ns; shift +0.123, +0.066, +0.032 ns | sign-off slack | met |
| Core clock insertion delay and skew | 2.7 ns, 0.6 ns | 2.442 ns, 0.500 ns slow (2.438, 0.498) | make clock-report | met |
| Receive clock insertion delay and skew | 2.7 ns, 0.5 ns | at most 1.709 ns and 0.190 ns, as release 1.0 | make clock-report | met |
| Gray pointer bus and write-pointer rule | 0.8 ns, 4.0 ns; 0.8 ns | pass at every port and corner | make gray-bus | met |
| Latency and port skew | 7 cycles, 0 cycles | 5.981 cycles at most, 0 | make latency-report | met |
| Repeated rate, workload | at least 479.9 Mb/s | 480.02 Mb/s | sign-off bench | met |
| Idle standard-cell power | at most 15% of full load | 4.761 mW against 37.851 mW, 12.6% (typical) | make power-report | met |
| Static IR drop, DRC, LVS, electrical | as release 1.0 | all pass (DRC without density) | sign-off ir, drc, lvs, electrical | met |
| Scan shift through every chain | all chains | 8 chains, 6,666 flops (chain 0: 1,019), 0 mismatches | make scan-shift | met |
| scan_en tree against the tester's 20 ns | margin at least 0 | 1.437 to 5.861 ns slow, margin 10.974 ns (11.283) | make scan-enable-report | met |
| Release 1.0 cells moved | 0 | 0 | sign-off goals (cells_moved) | met |
| Release 1.0 nets rerouted | at most 4,600 (measured 3,838 + 20%) | 3,838 | sign-off goals (nets_rerouted) | met |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | pass (494 removed cells, 212 registers, the ECO's clock leaves) | sign-off frozen | met |
| Cells | recorded | 2,175 added, 494 removed, 0 resized by sign-off's count; 43,269 placed with the SRAMs; cell area 868,472 um2 (841,936) | sign-off frozen, size | recorded |

Function checks on release 1.1's patched RTL: the twelve bench runs pass on the RTL and in gate
simulation of the ECO's final netlist; coverage and mutants pass (run verification-4 and the record
run, with release 1.0's five survivors); equiv proves the ECO netlist against the resynthesized
patched RTL, and the RTL comparison passes.

The runs are listed in [runs/README.rst](runs/README.rst), and runs/signoff.csv holds the figures
that `signoff run --record` wrote on the closure-2 layout, which release-3 compared with. CI took 22 and 27 minutes in clean clones on a loaded machine, and 22 minutes at de87581 and at 6edb97b (the latter with the frozen exception cases), with release 1.1's source checks running beside release 1.0's.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocking, floorplan and budgets.
- [doc/interface.rst](doc/interface.rst): ports and registers, enough to verify from.
- [doc/models.rst](doc/models.rst): the Murphi models of the split-transaction protocol and of release 1.1's SETUP slots.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.1 and 1.0, what is closed and open in each, and their hand-off sets.

## Tools

The project needs, as installed on the build machine: the sign-off command `signoff`, which is the
project's sign-off; OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, Yosys and ABC; the IHP
SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`; Verilator for the testbench, the scan shift and the workload
activity; Icarus Verilog for the four-state check; KLayout's Python module in `$PYTHON_EXE` for the
GDS. `make model` needs rumur (Debian package `rumur`), and `make picture` needs `xvfb-run` (Debian
package `xvfb`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs through `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` on release 1.0 and on release 1.1's patched copy, the fault cases of release 1.1's frozen exception generator (`make eco-frozen-cases`), the flow through global placement, `signoff run --early` on the placed database, our floorplan check, Gray bus report, four-state check and latency report, each with its fault case |
| `make signoff` | Rebuilds release 1.0 from a clean checkout to GDS and the hand-off views. Then, side by side: our own scripts and their fault cases on release 1.0's layout and `signoff run signoff/hub_repeater_tt.toml --release`; and release 1.1's ECO on release 1.0's database, its views, our scripts on its layout and `signoff run signoff/hub_repeater_tt_eco.toml --release`. Logs in build/signoff/release_1_0.log and release_1_1.log; the target fails unless both verdicts are SIGNOFF PASS and every script passed. It took 3 h 14 min from a clean checkout in run release-4 (47 minutes to release 1.0's views, then the two halves side by side) |
| `make record` | Writes runs/signoff.csv from both layouts with `signoff run --record`, each in a run of its own (sign-off refuses `--record` in a release run) |
| `make` | Release 1.0: synthesis to GDS and the hand-off views (`make views`: GDS, abstract LEF, Liberty for each mode and corner, SDC for each mode, netlists with and without physical cells, SPEF for each corner, scan DEF, pin map, manifest) |
| `make handoff`, `make eco-handoff` | Copy the small text views of release 1.0 into handoff/ and those of release 1.1 into handoff/release_1_1/, which sign-off compares with each new build |
| `make report-placed` | Synthesis, floorplan, scan replacement, power grid, global placement with scan stitching, and the placed timing report in both modes |
| `make cts route eco finish gds` | Clock trees with timing repair in both modes, global and detailed routing, the hold, slew and antenna ECO on the routed database, fill, final database, SPEF for each corner, and the GDS |
| `make eco-sources`, `make eco-synth` | Release 1.1: copy rtl/, tb/ and model/ to build/eco/src and apply eco/hub_link.patch and eco/bench.patch; synthesize the copy with release 1.0's settings |
| `make eco-patch`, `make eco-round` | Release 1.1: the netlist patch (changed fan-in cones found against release 1.0's netlist) and the scripted ECO round on release 1.0's 7_final.odb, to build/eco/pnr/6_eco.odb, in three sessions: edits, placement, repair and detailed route; extraction; repair on the extraction, routing again and antenna diodes |
| `make eco-finish eco-gds eco-views` | Release 1.1: fill, final database, SPEF for each corner, GDS and views, by release 1.0's own finish stage |
| `make eco-frozen`, `make eco-frozen-cases`, `make eco-picture` | Release 1.1: write the frozen check's exceptions into signoff/hub_repeater_tt_eco.toml from the round's cell report (eco-signoff fails if they differ); the generator's check on a report written back from the configuration and its five fault cases (a removed cell more, a register fewer, a line not understood, counts that do not match, no end marker), which need no layout; draw the ECO layout with its cells highlighted |
| `make eco-checks`, `make eco-flow-timing`, `make eco-signoff` | Release 1.1: our own scripts and their fault cases on the ECO's layout, the flow's slack beside sign-off's, and the ECO's sign-off with the release bars |
| `make gray-bus`, `make four-state`, `make scan-shift`, `make clock-report`, `make latency-report`, `make workload-activity`, `make power-report`, `make cell-classes`, `make check-views`, `make scan-enable-report` | Our own scripts (each has a `-fault` target that must fail on a bad input) |
| `make flow-timing` | The flow's worst slack beside sign-off's on the routed databases before and after the ECO |
| `make model` | The Murphi models and their rejected alternatives (outside CI, about 6 minutes) |
| `make picture` | The layout pictures of the placed and the final design |

Results go under `build/`, which is never committed.
