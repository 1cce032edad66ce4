# hub_repeater_tt

hub_repeater_tt is the data path of a three-port USB 2.0 high-speed hub in IHP SG13G2. It repeats
high-speed traffic between one upstream and three downstream PHYs through four eight-nibble
elasticity buffers, decodes the packets addressed to the hub, and holds three transaction
translators that carry split transactions to full-speed and low-speed devices. It is one flat
level with seven SRAM macros, clocked at 120 MHz, with the RTL in Verilog and the flow in
OpenROAD-flow-scripts (synthesis) and our own OpenROAD Tcl stages.

![Routed layout](doc/images/routed.png)

The picture is the final layout of release 2.0 (run release-2.0-dev, whose cells and wires release-5 rebuilt; `make picture`), with its
signal routing on Metal2 to Metal5: four SRAMs along the north edge (R0), three along the south
edge (MX), and the standard cells between them. The upstream PHY and hub controller ports are on
the west edge, the three downstream ports on the east edge, and APB and test on the south edge.

**Status: Release 2.0, at 9c4fcbf.** `make signoff` ran once, uninterrupted, in a clean checkout
of 9c4fcbf (run release-5, [runs/release_5.rst](runs/release_5.rst)): it built release 2.0 from
synthesis to GDS and the hand-off views in 38 minutes, ran every one of our scripts and its fault
case on that layout, all passing, and gave SIGNOFF PASS with the release bars (32 checks, faults 13
of 13, rebuilt 11 of 11, record 23 of 23, DRC with the kit's density rules), in 1 h 59 min on a
15-core machine. The layout and every text view equal those of the development build, run
release-2.0-dev ([runs/release_2_0_dev.rst](runs/release_2_0_dev.rst)), whose fill then left Metal3
at 34.6%; the 5 x 5 um fill shape added for it brings Metal3 to 35.7%. Later commits change
documents and run records only.

| Release | Commit | What it is | How to build it |
|---|---|---|---|
| 2.0 | 9c4fcbf | The next full layout: release 1.1's function in the RTL, spare cells, receive trees at less insertion, eight balanced scan chains, metal and front-end fill | `make signoff` at 9c4fcbf |
| 1.1 | fbc29b2 | Every good SETUP accepted, as an ECO on release 1.0's routed database | `make signoff` at fbc29b2 builds 1.0 and 1.1 |
| 1.0 | e97824b | The first signed-off layout | `make signoff` at fbc29b2 (or at e97824b alone) |

Release 2.0 behaves as release 1.1 at every port and register, and keeps its pins, outline,
clocks, modes, constraints and limits; the footprint check finds the abstract LEF and the pin map
equal to release 1.1's. Inside, 32 groups of spare cells (below, green) stand ready for a
metal-only ECO, the receive trees reach their EB flops in at most 1.20 ns (1.71 ns before), the
eight scan chains hold 833 or 834 flops each (release 1.1: up to 1,019), and metal and front-end
fill bring every layer within the kit's density rules.

![Spare cell groups](doc/images/spares.png)

The picture is the final layout of run release-2.0-dev, cells only, with the spare groups
highlighted (`make spare-picture`).

Open, and listed in the release notes: hold at three mode and corner pairs below release 1.1's
figures (func slow +0.093 ns against +0.106, func typical +0.063 against +0.066, shift fast +0.013
against +0.032; all above sign-off's zero), shift setup +2.991 ns against +3.132, the receive trees
above the planned 0.9 ns, two surviving mutants of sign-off's count that no port can show and three
that our gate-idle check catches but sign-off's bench cannot, no memory test of the SRAMs through
the block, and the limitations that the specification lists.

## Targets and results

### Release 2.0

Figures are from run release-5 (a clean checkout of 9c4fcbf, `make signoff`), on the routed and extracted layout: sign-off's with the release bars, our scripts' from the same run. Release 1.1's figure, the bar for release 2.0, is in brackets.

| Target | Limit | Measured | Check | State |
|---|---|---|---|---|
| Setup, func and shift, slow corner, 5% OCV, maximum RC | WNS at least 0 | func +0.299 ns (+0.068), shift +2.991 ns (+3.132) | sign-off slack | met; shift below release 1.1 |
| Hold, func, slow, typical and fast corners | WNS at least 0 | +0.093, +0.063, +0.038 ns (+0.106, +0.066, +0.032) | sign-off slack | met; slow and typical below release 1.1 |
| Hold, shift, slow, typical and fast corners | WNS at least 0 | +0.140, +0.077, +0.013 ns (+0.123, +0.066, +0.032) | sign-off slack | met; fast below release 1.1 |
| Core clock insertion delay and skew, SRAM clock pins counted | 2.7 ns, 0.6 ns | 2.069 to 2.455 ns, 0.385 ns slow (2.442, 0.500) | make clock-report | met |
| Receive clock insertion delay and skew | 2.7 ns, 0.5 ns | at most 1.202 ns and 0.131 ns, slow (1.709, 0.190) | make clock-report | met |
| Gray pointer bus spread and delay | 0.8 ns, 4.0 ns | at most 0.248 ns and 0.728 ns, slow and fast | make gray-bus | met |
| Write-pointer rule | at most 0.8 ns | at most -0.003 ns | make gray-bus | met |
| Latency, receive pins to transmit pins | at most 7 core cycles | 5.981 cycles at most over all twelve runs | make latency-report | met |
| Same cycle at every enabled port | 0 cycles | 0 in every run | make latency-report | met |
| Repeated rate, workload | at least 479.9 Mb/s | 480.02 Mb/s | sign-off bench | met |
| Idle standard-cell power | at most 15% of full load | 4.684 mW against 37.739 mW, 12.4% (typical; 12.5% slow and fast) (12.6%) | make power-report | met |
| Clock gates closed in the idle window | the specification's allowance per gate | codec 28, stream 27, upstream EB 25 cycles; the other nine 0 | make gate-idle | met |
| Static IR drop | at most 2% per rail | 1.02 mV, 0.08% | sign-off ir | met |
| Slew, capacitance, fanout, clock-pin slew | Liberty's, 150 ps | 0 pins over at every corner | sign-off electrical, clocks | met |
| DRC with the kit's density rules, LVS | clean | 0 DRC markers over the main and density rules (extra rules left out at a release of this size); Metal2 36.4%, Metal3 35.7% of the die by our count; LVS 0 opens, 0 shorts over 41,642 nets | sign-off drc, lvs | met |
| Scan shift through every chain | all chains, lengths within 1% | 8 chains of 833 and 834 flops, 17 lockup latches, 0 mismatches (chain 0: 1,019) | make scan-shift, floorplan check | met |
| scan_en tree against the tester's 20 ns | margin at least 0 | 1.587 to 4.925 ns slow, margin 12.237 ns (10.974) | make scan-enable-report | met |
| Spare cells | a free clock, reset and scan_en net near every group | 32 groups, 800 cells; every group within 240 um of all three | make spare-report | met |
| Footprint | equal to release 1.1 | outline, 247 LEF pins with 283 shapes, 245 pin map rows equal | make footprint | met |
| Die area | at most 2,544,201 um2 | 2,544,200.7 um2 (1,939.68 x 1,311.66 um) | sign-off goals | met |
| Placed instances | about 32,000 logic cells, about 43,000 placed | 43,062 placed with the SRAMs and 800 spare cells, 26,077 logic cells and 6,666 scan flops; 93,423 filler cells apart | sign-off placement, make cell-classes | recorded |

Function checks on release 2.0's RTL: all twelve bench runs pass on the RTL and in gate simulation
of the synthesized and final netlists; coverage and mutants pass with the same survivors as release
1.1 (run verification-5); equivalence and the RTL comparison pass; our four-state check finds every
control output known after reset. The flow's worst slack agrees with sign-off's (make flow-timing).

Releases 1.0 and 1.1 are described, with their own figures, in
[doc/release_notes.rst](doc/release_notes.rst); run release-4 built and signed off both from a
clean checkout of fbc29b2.

The runs are listed in [runs/README.rst](runs/README.rst), and runs/signoff.csv holds the figures
that `signoff run --record` wrote on the layout of run release-2.0-dev, which the release run
compares with. CI took 14.5 minutes in a clean clone of 9c4fcbf.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocking, floorplan, spare cells, fill and budgets.
- [doc/interface.rst](doc/interface.rst): ports and registers, enough to verify from.
- [doc/models.rst](doc/models.rst): the Murphi models of the split-transaction protocol and of the hub link's SETUP slots.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/release_notes.rst](doc/release_notes.rst): releases 2.0, 1.1 and 1.0, what is closed and open in each, and their hand-off sets.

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
| `make ci` | The test command, which CI runs through `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global placement with the spare cells, `signoff run --early` on the placed database, our floorplan check, Gray bus report, four-state check, latency report and gate-idle check, each with its fault case, the GDS fill's fault case and the frozen exception generator's fault cases |
| `make signoff` | Rebuilds release 2.0 from a clean checkout to GDS and the hand-off views, runs our own scripts and their fault cases on that layout, and then `signoff run signoff/hub_repeater_tt.toml --release`. The target fails unless the verdict is SIGNOFF PASS and every script passed. It took 1 h 59 min from a clean checkout in run release-5 (38 minutes to the views, 40 for our scripts, 41 for sign-off) |
| `make record` | Writes runs/signoff.csv with `signoff run --record`, in a run of its own (sign-off refuses `--record` in a release run) |
| `make` | Synthesis to GDS and the hand-off views (`make views`: GDS, abstract LEF, Liberty for each mode and corner, SDC for each mode, netlists with and without physical cells, SPEF for each corner, scan DEF, pin map, manifest) |
| `make handoff` | Copies the small text views into handoff/, which sign-off compares with each new build |
| `make report-placed` | Synthesis, floorplan, scan replacement, power grid, global placement with scan stitching and the spare cells, and the placed timing report in both modes |
| `make cts route eco finish gds` | Clock trees with timing repair in both modes, global and detailed routing, the hold, slew and antenna ECO on the routed database, filler cells and metal fill, final database, SPEF for each corner, and the GDS with its Activ, Metal2 and Metal3 fill |
| `make gray-bus`, `make four-state`, `make gate-idle`, `make scan-shift`, `make clock-report`, `make latency-report`, `make workload-activity`, `make power-report`, `make cell-classes`, `make check-views`, `make scan-enable-report`, `make spare-report`, `make footprint` | Our own scripts (each has a `-fault` target that must fail on a bad input); `make fill-fault` shows the GDS fill stopping on a bad input |
| `make flow-timing` | The flow's worst slack beside sign-off's on the routed databases before and after the routed-stage repair |
| `make eco-sources ... eco-signoff` | The next functional ECO on release 2.0's routed database (release 1.1's round, kept for it): `make eco-round ECO_PATCHES="eco/NAME.patch ..." ECO_UNITS="u_..." ECO_CONFIG=signoff/NAME.toml`, then eco-finish, eco-gds, eco-views, eco-frozen, eco-checks and eco-signoff |
| `make model` | The Murphi models and their rejected alternatives (outside CI, about 6 minutes) |
| `make picture`, `make spare-picture` | The layout pictures of the placed and the final design, and of the spare groups |

Results go under `build/`, which is never committed.
