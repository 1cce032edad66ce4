# hub_repeater_tt

hub_repeater_tt is the data path of a three-port USB 2.0 high-speed hub in IHP SG13G2. It repeats
high-speed traffic between one upstream and three downstream PHYs through four eight-nibble
elasticity buffers, decodes the packets addressed to the hub, and holds three transaction
translators that carry split transactions to full-speed and low-speed devices. It is one flat
level with seven SRAM macros, clocked at 120 MHz, with the RTL in Verilog and the flow in
OpenROAD-flow-scripts (synthesis) and our own OpenROAD Tcl stages.

![Routed layout](doc/images/routed.png)

The picture is the final layout of run release-1 (`make picture`), with its signal routing on
Metal2 to Metal5: four SRAMs along the north edge (R0), three along the south edge (MX), and the
standard cells between them. The upstream PHY and hub controller ports are on the west edge, the
three downstream ports on the east edge, and APB and test on the south edge.

**Status.** RTL freeze was declared at a207630, and the outline was fixed from it. `make signoff`
has run from a clean checkout to GDS (run release-1, layout of 04c7320): the sign-off command
passed 27 checks in both modes at the slow, typical and fast corners, DRC and LVS among them, and
failed one, electrical, on six test_mode loads (slew 2.613 ns against 2.507 at the slow corner).
Every one of our own scripts passed on that layout. The design is not signed off: the fix for the
slew miss (fb60abf) is in the flow, and its own `make signoff` run is the next record.
signoff/pending is empty, because the miss belongs to a layout that the flow no longer builds.

## Targets and results

Figures are from run release-1 (make signoff at 04c7320) unless the row names another run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func and shift, slow corner, 5% OCV, maximum RC | WNS at least 0 | func +0.173 ns, shift +3.216 ns | release-1 (sign-off) | met |
| Hold, func and shift, slow and fast corners | WNS at least 0 | +0.150 ns slow, +0.007 ns fast (both modes, an SRAM data input) | release-1 (sign-off) | met |
| Core clock insertion delay and skew, SRAM clock pins counted | 2.7 ns, 0.6 ns | 2.473 ns, 0.356 ns slow; 1.210 ns, 0.222 ns fast | release-1 (make clock-report) | met |
| Receive clock insertion delay and skew | 2.7 ns, 0.5 ns | at most 1.718 ns and 0.185 ns (dn3_rx_clk, slow) | release-1 (make clock-report) | met |
| Gray pointer bus spread and delay | 0.8 ns, 4.0 ns | at most 0.090 ns and 0.587 ns, slow and fast | release-1 (make gray-bus) | met |
| Write-pointer rule (pointer delay + skew - shortest EB word delay) | at most 0.8 ns | at most +0.003 ns | release-1 (make gray-bus) | met |
| Latency, receive pins to transmit pins | at most 7 core cycles | 5.976 cycles (test=workload), at most 5.976 over all runs | release-1 (make latency-report) | met |
| Same cycle at every enabled port | 0 cycles | 0 in every run | release-1 (make latency-report) | met |
| Repeated rate, workload | at least 479.9 Mb/s | 480.02 Mb/s | release-1 (sign-off bench) | met |
| Idle standard-cell power | at most 15% of full load | 4.990 mW idle against 38.886 mW in the workload's load window, 12.8% (typical corner, routed netlist with SPEF, gate-level activity) | release-1 (make power-report) | met |
| Static IR drop | at most 2% per rail | 0.98 mV, 0.08% (fed at the TopMetal2 pins) | release-1 (sign-off ir) | met |
| Slew, capacitance, fanout | Liberty's | 6 test_mode pins at 2.613 ns against 2.507 ns (slow corner) | release-1 (sign-off electrical) | missed, fixed in fb60abf, not yet rerun |
| DRC and LVS | clean | 0 DRC faults (862 rules, density not checked); LVS 0 opens, 0 shorts | release-1 (sign-off) | met |
| Scan shift through every chain | all chains | 8 chains (807 flops, 805 in chain 7), 5,002 cycles, 0 mismatches | release-1 (make scan-shift) | met |
| Placed instances | about 32,000 | 43,227 (32,147 logic cells) | release-1 | recorded |

Function checks: all twelve bench runs pass on the RTL and in gate simulation of the synthesized
and final netlists; coverage 95.6% of lines and 94.1% of branches (at least 90% each, in CI);
mutants 86.7% and 75.0% caught (bars 85% and 70%), with the survivors listed in the sign-off
report; equivalence and the RTL comparison pass; our four-state check finds all 36 control output
bits known after reset.

The runs are listed in [runs/README.rst](runs/README.rst). CI takes about 15 minutes.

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
