# hub_repeater_tt

hub_repeater_tt is the data path of a three-port USB 2.0 high-speed hub in IHP SG13G2. It repeats
high-speed traffic between one upstream and three downstream PHYs through four eight-nibble
elasticity buffers, decodes the packets addressed to the hub, and holds three transaction
translators that carry split transactions to full-speed and low-speed devices. It is one flat
level with seven SRAM macros, clocked at 120 MHz, with the RTL in Verilog and the flow in
OpenROAD-flow-scripts (synthesis) and our own OpenROAD Tcl stages.

![Routed layout](doc/images/routed.png)

The picture is the final layout of run release-2 (`make picture`), with its signal routing on
Metal2 to Metal5: four SRAMs along the north edge (R0), three along the south edge (MX), and the
standard cells between them. The upstream PHY and hub controller ports are on the west edge, the
three downstream ports on the east edge, and APB and test on the south edge.

**Status.** Signed off at fb60abf. `make signoff` from a clean checkout of that commit (run
release-2) rebuilt the design to GDS and the hand-off views, the sign-off command gave SIGNOFF
PASS over every check in both modes at the slow, typical and fast corners (29 passed, DRC and LVS
among them), and every one of our own scripts passed on the same layout, each with its fault case
failing as it must. RTL freeze was declared at a207630, and the outline was fixed from it.
signoff/pending is empty. The run before it, release-1, missed only the slew on six test_mode
loads, which the ECO's slew repair closed.

## Targets and results

Figures are from run release-2 (make signoff at fb60abf), on the routed and extracted layout.

| Target | Limit | Measured | Check | State |
|---|---|---|---|---|
| Setup, func and shift, slow corner, 5% OCV, maximum RC | WNS at least 0 | func +0.094 ns, shift +3.200 ns | sign-off slack | met |
| Hold, func and shift, slow and fast corners | WNS at least 0 | +0.152 ns slow, +0.014 ns fast (both modes, an SRAM data input) | sign-off slack | met |
| Core clock insertion delay and skew, SRAM clock pins counted | 2.7 ns, 0.6 ns | 2.488 ns, 0.388 ns slow; 1.228 ns, 0.244 ns fast | make clock-report | met |
| Receive clock insertion delay and skew | 2.7 ns, 0.5 ns | at most 1.690 ns and 0.175 ns (dn3_rx_clk, slow) | make clock-report | met |
| Gray pointer bus spread and delay | 0.8 ns, 4.0 ns | at most 0.105 ns and 0.602 ns, slow and fast | make gray-bus | met |
| Write-pointer rule (pointer delay + skew - shortest EB word delay) | at most 0.8 ns | at most +0.002 ns | make gray-bus | met |
| Latency, receive pins to transmit pins | at most 7 core cycles | 5.976 cycles at most over all twelve runs | make latency-report | met |
| Same cycle at every enabled port | 0 cycles | 0 in every run | make latency-report | met |
| Repeated rate, workload | at least 479.9 Mb/s | 480.02 Mb/s | sign-off bench | met |
| Idle standard-cell power | at most 15% of full load | 4.986 mW idle against 38.868 mW in the workload's load window, 12.8% (typical corner, routed netlist with SPEF, gate-level activity) | make power-report | met |
| Static IR drop | at most 2% per rail | 0.97 mV, 0.08% (fed at the TopMetal2 pins) | sign-off ir | met |
| Slew, capacitance, fanout | Liberty's | 0 pins over at every corner | sign-off electrical | met |
| DRC and LVS | clean | 0 DRC faults (862 rules, density not checked); LVS 0 opens, 0 shorts over 42,052 nets | sign-off drc, lvs | met |
| Scan shift through every chain | all chains | 8 chains (807 flops, 805 in chain 7), 5,002 cycles, 0 mismatches | make scan-shift | met |
| Placed instances | about 32,000 | 43,281 (32,147 logic cells) | sign-off placement | recorded |

Function checks: all twelve bench runs pass on the RTL and in gate simulation of the synthesized
and final netlists; coverage 95.6% of lines and 94.1% of branches (at least 90% each, in CI);
mutants 86.7% and 75.0% caught (bars 85% and 70%), with the survivors listed in the sign-off
report; equivalence and the RTL comparison pass; our four-state check finds all 36 control output
bits known after reset. The block is about 35% above the planned 32,000 placed instances, because
each TT synthesizes to about 9,100 cells against the planned 6,500 (see the specification).

The runs are listed in [runs/README.rst](runs/README.rst), and runs/signoff.csv holds the figures
that `signoff run --record` wrote in release-2. CI takes 13 to 25 minutes, depending on the load of the machine.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its clocking, floorplan and budgets.
- [doc/interface.rst](doc/interface.rst): ports and registers, enough to verify from.
- [doc/models.rst](doc/models.rst): the Murphi models of the split-transaction protocol.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.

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
| `make ci` | The test command, which CI runs through `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, our floorplan check, Gray bus report, four-state check and latency report, each with its fault case |
| `make signoff` | Rebuilds everything from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/hub_repeater_tt.toml --record`, then every one of our own scripts and its fault case on the same layout (about two hours) |
| `make` | Synthesis to GDS and the hand-off views (`make views`: GDS, LEF, Liberty and SDC for each mode, netlist, SPEF) |
| `make report-placed` | Synthesis, floorplan, scan replacement, power grid, global placement with scan stitching, and the placed timing report in both modes |
| `make cts route eco finish gds` | Clock trees with timing repair in both modes, global and detailed routing, the hold, slew and antenna ECO on the routed database, fill, final database, SPEF, and the GDS |
| `make gray-bus`, `make four-state`, `make scan-shift`, `make clock-report`, `make latency-report`, `make workload-activity`, `make power-report` | Our own scripts (each has a `-fault` target that must fail on a bad input) |
| `make model` | The Murphi models and their rejected alternatives (outside CI, about 8 minutes) |
| `make picture` | The layout pictures of the placed and the final design |

Results go under `build/`, which is never committed.
