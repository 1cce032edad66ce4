# hub_repeater_tt

hub_repeater_tt is the data path of a three-port USB 2.0 high-speed hub in IHP SG13G2. It repeats
high-speed traffic between one upstream and three downstream PHYs through four eight-nibble
elasticity buffers, decodes the packets addressed to the hub, and holds three transaction
translators that carry split transactions to full-speed and low-speed devices. It is one flat
level with seven SRAM macros, clocked at 120 MHz, with the RTL in Verilog and the flow in
OpenROAD-flow-scripts (synthesis) and our own OpenROAD Tcl stages.

![Routed layout](doc/images/routed.png)

The picture is the final layout of release 2.3 (run release-8; `make picture`), with its
signal routing on Metal2 to Metal5: four SRAMs along the north edge (R0), three along the south
edge (MX), and the standard cells between them. The upstream PHY and hub controller ports are on
the west edge, the three downstream ports on the east edge, and APB and test on the south edge.

**Status: Release 2.3, at 7dbdf48.** Run release-8 ([runs/release_8.rst](runs/release_8.rst)) built
the layout from synthesis to GDS and the hand-off views in a build folder that began empty, ran every
one of our scripts and its fault case on it, and gave SIGNOFF PASS with the release bars (32
checks, faults 13 of 13, rebuilt 11 of 11, record 23 of 23, electrical 19 of 19, DRC with the kit's
density rules), in 76 minutes. `make signoff` did not run there as one command: its two halves ran
on the same build, our scripts beside the recording run and `signoff run --release` once
runs/signoff.csv was committed. Every script passed; make cell-classes passed once a class for the
ECO stage's new buffers was added. The layout stages' inputs are those of 7dbdf48, and later
commits change documents and run records only. CI passed in a clean clone of 7dbdf48 (31.2
minutes).

Release 2.3 mends the block's own packets taken for a connect: the RTL counts a TT's packet and
each port's held P_tx_valid as drive, so a TT's packet or a repeated high-speed packet on a port
without a device no longer sets PORTn_STATUS.connect, and the connect count holds over our drive
rather than starting again (specification, Port signalling). The bench case own_packets_no_connect
in test=linestate misses 16 checks on release 2.2's RTL and passes on release 2.3's, with all twelve
runs. The flow's ECO stage now extracts the nets that it has rerouted, reads their parasitics back
and mends each net over the slew, capacitance or fanout limit (below).

| Release | Commit | What it is | How to build it |
|---|---|---|---|
| 2.3 | 7dbdf48 | The block's own packets no longer taken for a connect, laid out whole; the ECO stage mends the nets over an electrical limit | `make signoff` at 7dbdf48 |
| 2.2 | 836b3dc | Two faults of release 2.1 mended at the ports (SPLIT window after a lost periodic token, connect taken from the block's own drive), laid out whole | `make signoff` at 836b3dc |
| 2.1 | fd4ecd1 | Nine faults of release 2.0 mended at the ports (translators' clock gates, periodic window, frame start order, suspended connect, SPLIT window, descriptor range, route held per packet, receive reset release, APB held words), laid out whole | `make signoff` at fd4ecd1 |
| 2.0 | 9c4fcbf | The next full layout: release 1.1's function in the RTL, spare cells, receive trees at less insertion, eight balanced scan chains, metal and front-end fill | `make signoff` at 9c4fcbf |
| 1.1 | fbc29b2 | Every good SETUP accepted, as an ECO on release 1.0's routed database | `make signoff` at fbc29b2 builds 1.0 and 1.1 |
| 1.0 | e97824b | The first signed-off layout | `make signoff` at fbc29b2 (or at e97824b alone) |

Release 2.3 keeps release 2.2's pins, outline, clocks, modes, constraints and limits, and the
footprint check finds the abstract LEF and the pin map equal to release 1.1's. The flow's ECO stage
on the routed database buffers a long net into a remaining setup miss beside its driver. After its
repair and antenna rounds it writes the database, extracts it in a session of its own and reads the
parasitics back, and splits each net over Liberty's fanout limit into groups of at most four pins
behind buf_2 cells, a diode going with its nearest gate, and strengthens the net's driver; then it
reroutes and checks again. On release 2.3's layout that took 3 nets over a limit to 0 in two rounds
(nine buf_2 cells, a buf_4 beside a gate that drove a split net, and three driving buffers raised to
buf_4). The spare cells (below, green), receive trees, scan chains
and fill are built as in release 2.0. The ECO round on a released database (mk/eco.mk,
mk/eco_stage.mk, eco/) is not part of the build or CI, and runs at commit 4fe72ff on release 2.0's
database.

![Spare cell groups](doc/images/spares.png)

The picture is the final layout of run release-2.0-dev, cells only, with the spare groups
highlighted (`make spare-picture`). Release 2.3 places 32 groups of 25 by the same flow step, and
make spare-report passes on them; whether every site equals release 2.0's was not compared.

Open, and listed in the release notes: a new surviving mutant in sign-off's count (TT3's periodic
data length, 80% of control mutants caught against 85% in release 2.2), with no new test; the six
survivors of release 2.2, with reasons but no new test; the bench's margins on connect during TT
traffic; the APB reset mend of release 2.1, which no simulation can show and sign-off's crossing
check does not judge; the receive trees above the planned 0.9 ns; no memory test of the SRAMs
through the block; and the limitations that the specification lists.

## Targets and results

### Release 2.3

Figures are from run release-8, on the routed and extracted layout: sign-off's with the release
bars, our scripts' from the same run. Release 2.2's figure (run release-7) is in brackets.

| Target | Limit | Measured | Check | State |
|---|---|---|---|---|
| Setup, func and shift, slow corner, 5% OCV, maximum RC | WNS at least 0 | func +0.088 ns (+0.051), shift +3.190 ns (+2.477) | sign-off slack | met |
| Hold, func, slow, typical and fast corners | WNS at least 0 | +0.123, +0.065, +0.030 ns (+0.188, +0.094, +0.041) | sign-off slack | met; fast below release 2.2 |
| Hold, shift, slow, typical and fast corners | WNS at least 0 | +0.123, +0.065, +0.030 ns (+0.188, +0.095, +0.041) | sign-off slack | met |
| Core clock insertion delay and skew, SRAM clock pins counted | 2.7 ns, 0.6 ns | 2.185 to 2.596 ns, 0.412 ns slow (2.089 to 2.447, 0.358) | make clock-report | met |
| Receive clock insertion delay and skew | 2.7 ns, 0.5 ns | at most 1.244 ns and 0.122 ns, slow (1.292, 0.177) | make clock-report | met |
| Gray pointer bus spread and delay | 0.8 ns, 4.0 ns | at most 0.200 ns and 0.673 ns, slow and fast (0.196, 0.634) | make gray-bus | met |
| Write-pointer rule | at most 0.8 ns | at most +0.005 ns (+0.128) | make gray-bus | met |
| Latency, receive pins to transmit pins | at most 7 core cycles | 5.981 cycles at most over all twelve runs (5.981) | make latency-report | met |
| Same cycle at every enabled port | 0 cycles | 0 in every run | make latency-report | met |
| Repeated rate, workload | at least 479.9 Mb/s | 480.02 Mb/s | sign-off bench | met |
| Idle standard-cell power | at most 15% of full load | 4.704 mW against 38.964 mW, 12.1% (typical; 12.2% slow and fast) (11.9%) | make power-report | met |
| Clock gates closed in the idle window | the specification's allowance per gate | every gate within its allowance | make gate-idle | met |
| Static IR drop | at most 2% per rail | 0.768 mV, 0.064% (0.855 mV) | sign-off ir | met |
| Slew, capacitance, fanout, clock-pin slew | Liberty's, 150 ps | 0 pins over at every corner; worst fanout 8 of 8 | sign-off electrical, clocks | met |
| DRC with the kit's density rules, LVS | clean | 0 DRC markers over the main and density rules (extra rules left out at a release of this size); LVS 0 opens, 0 shorts over 43,907 nets (43,758) | sign-off drc, lvs | met |
| Scan shift through every chain | all chains, lengths within 1% | 8 chains of 840 and 839 flops, 17 lockup latches, 0 mismatches (839 and 840) | make scan-shift, floorplan check | met |
| scan_en tree against the tester's 20 ns | margin at least 0 | at most 6.345 ns slow, margin 10.602 ns (5.898, 11.046) | make scan-enable-report | met |
| Spare cells | a free clock, reset and scan_en net near every group | 32 groups, 800 cells; every group within 240 um of all three | make spare-report | met |
| Footprint | equal to release 1.1 | outline, 247 LEF pins with 283 shapes, 245 pin map rows equal | make footprint | met |
| Die area | at most 2,544,201 um2 | 2,544,200.7 um2 (1,939.68 x 1,311.66 um) | sign-off goals | met |
| Placed instances | about 32,000 logic cells, about 43,000 placed | 43,800 placed with the SRAMs and 800 spare cells; by make cell-classes 26,426 logic cells and 6,714 scan flops, 92,707 filler cells apart (43,613, 26,330, 6,714, 92,845) | sign-off placement, make cell-classes | recorded |

Function checks on release 2.3's RTL: all twelve bench runs pass on the RTL and in gate simulation
of the synthesized and final netlists; coverage passes (lines 97.2%, branches 95.9%) and mutants
pass (90% of all and 80% of control mutants caught, against bars of 85% and 70%); equivalence and
the RTL comparison pass; our four-state check finds every control output known after reset. The
flow's worst slack agrees with sign-off's (make flow-timing). make descriptor-range, which is part of
make ci, passed in CI at 7dbdf48.

Release 2.2 and the releases before it are described, with their own figures, in
[doc/release_notes.rst](doc/release_notes.rst).

The runs are listed in [runs/README.rst](runs/README.rst), and runs/signoff.csv holds the figures
that `signoff run --record` wrote on release 2.3's layout in run release-8, which the release run
compares with.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocking, floorplan, spare cells, fill and budgets.
- [doc/interface.rst](doc/interface.rst): ports and registers, enough to verify from.
- [doc/models.rst](doc/models.rst): the Murphi models of the split-transaction protocol and of the hub link's SETUP slots.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/release_notes.rst](doc/release_notes.rst): releases 2.3 to 1.0, what is closed and open in each, and their hand-off sets.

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
| `make ci` | The test command, which CI runs through `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global placement with the spare cells, `signoff run --early` on the placed database, our floorplan check, Gray bus report, four-state check, latency report, gate-idle check and descriptor range check, each with its fault case, and the GDS fill's fault case |
| `make signoff` | Rebuilds release 2.3 from a clean checkout to GDS and the hand-off views, runs our own scripts and their fault cases on that layout, and then `signoff run signoff/hub_repeater_tt.toml --release`. The target fails unless the verdict is SIGNOFF PASS and every script passed. For release 2.2 it took 2 h 19 min from a clean checkout in run release-7 (38 minutes to the views, 53 for our scripts, 47 for sign-off). For release 2.3 its two halves ran separately on one build in run release-8 |
| `make record` | Writes runs/signoff.csv with `signoff run --record`, in a run of its own (sign-off refuses `--record` in a release run) |
| `make` | Synthesis to GDS and the hand-off views (`make views`: GDS, abstract LEF, Liberty for each mode and corner, SDC for each mode, netlists with and without physical cells, SPEF for each corner, scan DEF, pin map, manifest) |
| `make handoff` | Copies the small text views into handoff/, which sign-off compares with each new build |
| `make report-placed` | Synthesis, floorplan, scan replacement, power grid, global placement with scan stitching and the spare cells, and the placed timing report in both modes |
| `make cts route eco finish gds` | Clock trees with timing repair in both modes, global and detailed routing, the hold, slew, setup and antenna ECO on the routed database with a check of its rerouted nets on their extracted parasitics, filler cells and metal fill, final database, SPEF for each corner, and the GDS with its Activ, Metal2 and Metal3 fill |
| `make gray-bus`, `make four-state`, `make gate-idle`, `make scan-shift`, `make clock-report`, `make latency-report`, `make workload-activity`, `make power-report`, `make cell-classes`, `make check-views`, `make scan-enable-report`, `make spare-report`, `make footprint` | Our own scripts (each has a `-fault` target that must fail on a bad input); `make fill-fault` shows the GDS fill stopping on a bad input |
| `make flow-timing` | The flow's worst slack beside sign-off's on the routed databases before and after the routed-stage repair |
| `make descriptor-range` | Elaborates the top at 23, 24, 32, 33 and 40 descriptors, of which only 24 and 32 may elaborate (`-fault` target as for our scripts) |
| `make model` | The Murphi models and their rejected alternatives (outside CI, about 6 minutes) |
| `make picture`, `make spare-picture` | The layout pictures of the placed and the final design, and of the spare groups |

Results go under `build/`, which is never committed.
