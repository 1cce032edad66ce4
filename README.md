# hub_repeater_tt

hub_repeater_tt is the data path of a three-port USB 2.0 high-speed hub in IHP SG13G2. It repeats
high-speed traffic between one upstream and three downstream PHYs through four eight-nibble
elasticity buffers, decodes the packets addressed to the hub, and holds three transaction
translators that carry split transactions to full-speed and low-speed devices. It is one flat
level with seven SRAM macros, clocked at 120 MHz, with the RTL in Verilog and the flow in
OpenROAD-flow-scripts (synthesis) and our own OpenROAD Tcl stages.

![Routed layout](doc/images/routed.png)

The picture is the final layout of release 2.2 (run release-2.2-dev; `make picture`), with its
signal routing on Metal2 to Metal5: four SRAMs along the north edge (R0), three along the south
edge (MX), and the standard cells between them. The upstream PHY and hub controller ports are on
the west edge, the three downstream ports on the east edge, and APB and test on the south edge.

**Status: Release 2.2, at 836b3dc.** `make signoff` ran in a clean checkout (run release-7,
[runs/release_7.rst](runs/release_7.rst)): the checkout built release 2.2 from synthesis to GDS and
the hand-off views in 38 minutes, then ran every one of our scripts and its fault case on that
layout, all passing, and gave SIGNOFF PASS with the release bars (32 checks, faults 13 of 13,
rebuilt 11 of 11, record 23 of 23, DRC with the kit's density rules), 2 h 19 min in all on a
15-core machine. The layout was built at ebfb8c5 and the checkout then moved to 836b3dc, which adds
the bench cases, the recorded figures, the text views, the picture and three script changes, and
none of the layout stages' inputs. The layout and every text view equal those of the development
build, run release-2.2-dev ([runs/release_2_2_dev.rst](runs/release_2_2_dev.rst)). Later commits
change documents and run records only.

**After release 2.2, not released.** The RTL now counts the block's own packets on a port as drive,
so a TT's packet or a repeated high-speed packet on a port without a device no longer sets
PORTn_STATUS.connect, and the connect count holds over our drive rather than starting again
(specification, Port signalling). The bench case own_packets_no_connect in test=linestate misses 16
checks on release 2.2's RTL and passes on this RTL, with all twelve runs. The RTL was laid out once
(run release-2.3-dev, [runs/release_2_3_dev.rst](runs/release_2_3_dev.rst)): the flow's figures meet
setup (+0.111 ns) and hold (+0.123 ns slow, +0.030 ns fast), but the ECO stage left one net over
the fanout limit of 8 (10 loads, three of them antenna diodes), so no sign-off ran on it and it is
no release. handoff/ holds that layout's text views. `make signoff` has not run at this commit, and
sign-off's electrical check judges the fanout limit that the net breaks. Release 2.2 is still built by `make signoff` at
836b3dc.

| Release | Commit | What it is | How to build it |
|---|---|---|---|
| 2.2 | 836b3dc | Two faults of release 2.1 mended at the ports (SPLIT window after a lost periodic token, connect taken from the block's own drive), laid out whole | `make signoff` at 836b3dc |
| 2.1 | fd4ecd1 | Nine faults of release 2.0 mended at the ports (translators' clock gates, periodic window, frame start order, suspended connect, SPLIT window, descriptor range, route held per packet, receive reset release, APB held words), laid out whole | `make signoff` at fd4ecd1 |
| 2.0 | 9c4fcbf | The next full layout: release 1.1's function in the RTL, spare cells, receive trees at less insertion, eight balanced scan chains, metal and front-end fill | `make signoff` at 9c4fcbf |
| 1.1 | fbc29b2 | Every good SETUP accepted, as an ECO on release 1.0's routed database | `make signoff` at fbc29b2 builds 1.0 and 1.1 |
| 1.0 | e97824b | The first signed-off layout | `make signoff` at fbc29b2 (or at e97824b alone) |

Release 2.2 keeps release 2.1's pins, outline, clocks, modes, constraints and limits, and the
footprint check finds the abstract LEF and the pin map equal to release 1.1's. Its RTL closes the
decoder's SPLIT window 55 cycles after a SPLIT, before the host can start its next transaction
after a lost periodic token, and judges no connect while P_tx_linestate drives a port. Each mend has
bench checks that miss on release 2.1's RTL and pass on release 2.2's (the release notes list
them). The flow's ECO stage on the routed database buffers a long net into a remaining setup miss
beside its driver (one buffer, on the link clock gate's enable), and splits once more any net that
its antenna repair takes over the fanout limit. The spare cells (below, green), receive trees, scan
chains and fill are built as in release 2.0. The ECO round on a released database (mk/eco.mk,
mk/eco_stage.mk, eco/) is not part of the build or CI, and runs at commit 4fe72ff on release 2.0's
database.

![Spare cell groups](doc/images/spares.png)

The picture is the final layout of run release-2.0-dev, cells only, with the spare groups
highlighted (`make spare-picture`). Release 2.2 places the same 32 groups at the same sites.

Open, and listed in the release notes: func setup at +0.051 ns, down from release 2.1's +0.099 ns,
on a receive input behind its hold cells; the APB reset mend of release 2.1, which no simulation can
show and sign-off's crossing check does not judge; six surviving mutants of sign-off's count, with
reasons but no new test; the receive trees above the planned 0.9 ns; no memory test of the SRAMs
through the block; and the limitations that the specification lists.

## Targets and results

### Release 2.2

Figures are from run release-7 (a clean checkout, `make signoff`), on the routed and extracted
layout: sign-off's with the release bars, our scripts' from the same run. Release 2.1's figure
(run release-6) is in brackets.

| Target | Limit | Measured | Check | State |
|---|---|---|---|---|
| Setup, func and shift, slow corner, 5% OCV, maximum RC | WNS at least 0 | func +0.051 ns (+0.099), shift +2.477 ns (+3.081) | sign-off slack | met; func below release 2.1 |
| Hold, func, slow, typical and fast corners | WNS at least 0 | +0.188, +0.094, +0.041 ns (+0.137, +0.090, +0.031) | sign-off slack | met |
| Hold, shift, slow, typical and fast corners | WNS at least 0 | +0.188, +0.095, +0.041 ns (+0.163, +0.089, +0.031) | sign-off slack | met |
| Core clock insertion delay and skew, SRAM clock pins counted | 2.7 ns, 0.6 ns | 2.089 to 2.447 ns, 0.358 ns slow (2.558, 0.405) | make clock-report | met |
| Receive clock insertion delay and skew | 2.7 ns, 0.5 ns | at most 1.292 ns and 0.177 ns, slow (1.228, 0.150) | make clock-report | met |
| Gray pointer bus spread and delay | 0.8 ns, 4.0 ns | at most 0.196 ns and 0.634 ns, slow and fast (0.185, 0.615) | make gray-bus | met |
| Write-pointer rule | at most 0.8 ns | at most +0.128 ns (+0.006) | make gray-bus | met |
| Latency, receive pins to transmit pins | at most 7 core cycles | 5.981 cycles at most over all twelve runs | make latency-report | met |
| Same cycle at every enabled port | 0 cycles | 0 in every run | make latency-report | met |
| Repeated rate, workload | at least 479.9 Mb/s | 480.02 Mb/s | sign-off bench | met |
| Idle standard-cell power | at most 15% of full load | 4.584 mW against 38.366 mW, 11.9% (typical; 12.0% slow and fast) (11.6%) | make power-report | met |
| Clock gates closed in the idle window | the specification's allowance per gate | codec 28, stream 27, upstream EB 25 cycles; the other nine 0 | make gate-idle | met |
| Static IR drop | at most 2% per rail | 0.855 mV, 0.07% (0.906 mV) | sign-off ir | met |
| Slew, capacitance, fanout, clock-pin slew | Liberty's, 150 ps | 0 pins over at every corner | sign-off electrical, clocks | met |
| DRC with the kit's density rules, LVS | clean | 0 DRC markers over the main and density rules (extra rules left out at a release of this size); LVS 0 opens, 0 shorts over 43,758 nets | sign-off drc, lvs | met |
| Scan shift through every chain | all chains, lengths within 1% | 8 chains of 839 and 840 flops, 17 lockup latches, 0 mismatches (838 and 839) | make scan-shift, floorplan check | met |
| scan_en tree against the tester's 20 ns | margin at least 0 | 1.361 to 5.898 ns slow, margin 11.046 ns (12.085) | make scan-enable-report | met |
| Spare cells | a free clock, reset and scan_en net near every group | 32 groups, 800 cells; every group within 240 um of all three | make spare-report | met |
| Footprint | equal to release 1.1 | outline, 247 LEF pins with 283 shapes, 245 pin map rows equal | make footprint | met |
| Die area | at most 2,544,201 um2 | 2,544,200.7 um2 (1,939.68 x 1,311.66 um) | sign-off goals | met |
| Placed instances | about 32,000 logic cells, about 43,000 placed | 43,613 placed with the SRAMs and 800 spare cells, 26,330 logic cells and 6,714 scan flops; 92,845 filler cells apart (43,748, 26,376, 6,711) | sign-off placement, make cell-classes | recorded |

Function checks on release 2.2's RTL: all twelve bench runs pass on the RTL and in gate simulation
of the synthesized and final netlists; coverage passes (lines 96.8%, branches 95.7%) and mutants
pass (90% of all and 85% of control mutants caught); equivalence and the RTL comparison pass; our
four-state check finds every control output known after reset, and make descriptor-range finds that
only 24 and 32 of 23, 24, 32, 33 and 40 descriptors elaborate. The flow's worst slack agrees with
sign-off's (make flow-timing).

Releases 2.1, 2.0, 1.1 and 1.0 are described, with their own figures, in
[doc/release_notes.rst](doc/release_notes.rst).

The runs are listed in [runs/README.rst](runs/README.rst), and runs/signoff.csv holds the figures
that `signoff run --record` wrote on the layout of run release-2.2-dev, which the release run
compares with. CI took 22.1 minutes in a clean clone of fe490f3.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocking, floorplan, spare cells, fill and budgets.
- [doc/interface.rst](doc/interface.rst): ports and registers, enough to verify from.
- [doc/models.rst](doc/models.rst): the Murphi models of the split-transaction protocol and of the hub link's SETUP slots.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/release_notes.rst](doc/release_notes.rst): releases 2.2 to 1.0, what is closed and open in each, and their hand-off sets.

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
| `make signoff` | Rebuilds release 2.2 from a clean checkout to GDS and the hand-off views, runs our own scripts and their fault cases on that layout, and then `signoff run signoff/hub_repeater_tt.toml --release`. The target fails unless the verdict is SIGNOFF PASS and every script passed. For release 2.2 it took 2 h 19 min from a clean checkout in run release-7 (38 minutes to the views, 53 for our scripts, 47 for sign-off) |
| `make record` | Writes runs/signoff.csv with `signoff run --record`, in a run of its own (sign-off refuses `--record` in a release run) |
| `make` | Synthesis to GDS and the hand-off views (`make views`: GDS, abstract LEF, Liberty for each mode and corner, SDC for each mode, netlists with and without physical cells, SPEF for each corner, scan DEF, pin map, manifest) |
| `make handoff` | Copies the small text views into handoff/, which sign-off compares with each new build |
| `make report-placed` | Synthesis, floorplan, scan replacement, power grid, global placement with scan stitching and the spare cells, and the placed timing report in both modes |
| `make cts route eco finish gds` | Clock trees with timing repair in both modes, global and detailed routing, the hold, slew, setup and antenna ECO on the routed database, filler cells and metal fill, final database, SPEF for each corner, and the GDS with its Activ, Metal2 and Metal3 fill |
| `make gray-bus`, `make four-state`, `make gate-idle`, `make scan-shift`, `make clock-report`, `make latency-report`, `make workload-activity`, `make power-report`, `make cell-classes`, `make check-views`, `make scan-enable-report`, `make spare-report`, `make footprint` | Our own scripts (each has a `-fault` target that must fail on a bad input); `make fill-fault` shows the GDS fill stopping on a bad input |
| `make flow-timing` | The flow's worst slack beside sign-off's on the routed databases before and after the routed-stage repair |
| `make descriptor-range` | Elaborates the top at 23, 24, 32, 33 and 40 descriptors, of which only 24 and 32 may elaborate (`-fault` target as for our scripts) |
| `make model` | The Murphi models and their rejected alternatives (outside CI, about 6 minutes) |
| `make picture`, `make spare-picture` | The layout pictures of the placed and the final design, and of the spare groups |

Results go under `build/`, which is never committed.
