# Genzano-DVE

Genzano-DVE is the CSI-ratio Doppler velocity estimator of a Wi-Fi 7 sensing
access point, built as one flat hard macro, `genzano_dve`, on ASAP7 at
1.35 GHz. It forms four antenna-pair quotients for every tone group of
channel state information, keeps the last 32 packets of 256 streams in 16
SRAMs, and after each hop runs a sweep: a Hann window and a 32-point FFT per
stream, a masked 32-bin Doppler profile, a three-point interpolated peak and
an alpha-beta velocity tracker. One record per sweep leaves on a 64-bit
AXI4-Stream, and a 32-bit AHB-Lite slave carries configuration and profile
read-back. The block is built with `LANES` = 2 Doppler lanes.

![Routed layout of run R8](doc/images/genzano_dve_route.png)

The final database of run R8 is **signed off**: run S8 of the sign-off
command ended in SIGNOFF PASS in both modes at SS, TT and FF. The
leakage-recovered database, which the hand-off views are written from,
passed as well (run S10), with the same cells, places and wires.

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that made it. Run S8 is `make signoff` in a
fresh clone of commit f922008, whose rebuilt final database equals that of
run R8 byte for byte (record runs/signoff_r8.rst). Run S10 is the sign-off of
the leakage-recovered database of the same clone, at commit a17e5fc, whose
changes from f922008 are documents and the sign-off configuration files.
runs/runs.csv gives the commit that each run was made from. The own checks in the table ran in
the make call of S8.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.35 GHz, setup uncertainty 22 ps | setup slack +7.5 ps (func, SS) | S8 (f922008) | met |
| Hold, core and fabric clocks | 8 ps uncertainty, met at SS and FF | +27.1 ps at SS, +8.6 ps at FF | S8 (f922008) | met |
| Fabric clock | 400 MHz, 75 ps | included in the slack above | S8 (f922008) | met |
| Scan shift | 100 MHz | setup +4.66 ns at SS, hold +8.6 ps at FF | S8 (f922008) | met |
| Port budgets | CSI 300 ps, result 400 ps, AHB 1.25 ns | sdc and port checks pass, port-register skew 9.0 ps | S8 (f922008) | met |
| Signal layers | M1 to M7 | signal wires on M2 to M7 only | S8 (f922008) | met |
| Static IR drop | 3% per rail | 2.05% on the worst rail | S8 (f922008) | met, estimate |
| Slew, capacitance, fanout, port buffers | Liberty and 200 ps | 13 of 13 items pass | S8 (f922008) | met |
| Clock-domain crossings | every crossing with a scheme | 9 of 9 items pass | S8 (f922008) | met |
| Vt mix on the recovered database | SLVT at most 25%, RVT at least 35% | SLVT 6.0%, RVT 73.7% | S8 (f922008), Vt mix | met |
| Size | about 82,000 placed instances and 16 SRAMs | 83,497 placed cells, 16 SRAMs, LANES = 2 | S8 (f922008) | met |
| Utilization | 63% starting figure | 62.9% at the floorplan over the notched core | P2 (9666707) | met |
| Sweep time | 8,192/LANES plus at most 256 cycles | fill 158 cycles (sweep 4,254 at two lanes) | S8 (f922008) | met |
| Scan | 16 balanced chains | 16 chains of 908 and 909 flops, flushed on the recovered netlist | S8 (f922008), scan flush | met |
| SRAM clock branch | 0 to 50 ps before the lane registers | 33.4 to 39.1 ps (SS), 23.4 to 25.9 ps (FF) | S8 (f922008), clock check | met, estimate |
| DRC and LVS | no error beyond a stock block's | DRC clean on the 92 of 459 windows sampled, LVS clean | S8 (f922008) | met |
| Testbench, coverage, mutants | bars of the sign-off command | 12 runs pass, lines 96.6%, branches 94.5%, mutants 100% and 90% | S8 (f922008) | met |
| Equivalence | final netlist equal to the RTL | proved | S8 (f922008) | met |
| Power | reported | 163.4 mW on the workload at TT, 124.2 mW in the SRAMs; 163.2 mW after recovery, leakage 2.17 to 2.13 mW | S8 (f922008), S10 (a17e5fc) | estimate |

Figures marked as estimates rest on the typical-only SRAM views. The open
items stand in signoff/pending with their figures.

## Status

RTL freeze is declared at commit e8f2de4, the commit that keeps the reset
synchronizer's scan bypass an AND-OR. From there an RTL change needs a reason
from a report, a review or a failing test, and the outline stays at
W 266.706 um by H 166.590 um with a notch of 120.042 um by 66.690 um (core
35,494 um2), as doc/plan.rst section 7.1 states. No RTL change has been made
since.

Closed: the specification, review table, interlock models, reference model,
RTL at full size, testbench at two to five lanes, constraints of both modes,
every flow stage from synthesis to GDS, the leakage recovery and hand-off
views, the project's own checks, and whole sign-offs of the final and the
recovered database that pass.

Open, or not judged:

* The `make signoff` call of run S8 ended with 9 steps passed and one
  failed: the recovered database's sign-off (run S9) ran from a stale copy
  of the configuration and was stopped. The configurations now share one
  design file, and that sign-off alone was run again (S10, PASS); the whole
  make call has not been repeated since.
* The clone that made S8 and S10 has no lock reference, so sign-off's lock
  check was not applicable there. Run on its own in the working tree
  (`--only lock`), it passes.
* The router reports 264 markers where the CSI pins touch the notch edge,
  which sign-off's routing check does not count. The row
  check-flow/router_markers/notch in signoff/pending holds them.
* The sign-off command's DRC ran on 92 of the die's 459 windows, and the
  SRAMs have no layout in the GDS.
* Two control mutants survive in the sign-off command's draw. Neither changes
  an output at two lanes; runs/mutant_survivors.rst gives the reasons, the
  lane counts at which the bench catches one of them, and the assertions
  that hold both invariants.
* The equivalence proof holds scan off and leaves the scan outputs out, and
  the scan flush leaves out logic that only feeds D pins.
* The setup slack at SS is +7.5 ps, on paths from the last flop of a chain
  to `scan_out` and from `csi_tvalid` into the ingest registers.

## Own checks

The sign-off command is not copied, wrapped or tested here. The project's
own scripts cover what it does not measure, and `make signoff` runs the
command on the final and the recovered database and then these scripts.
Each of them has been seen to fail on a damaged input.

| Target | Checks |
|---|---|
| `make scan-flush` | shift through all 16 chains of the scan-inserted netlist, chain lengths and balance |
| `make xcheck` | four-state simulation from X, every control output known after reset |
| `make check-floorplan` | outline, utilization on the notched core, keep-outs, pin sides and CSI order, macros, chains, layers |
| `make check-clocks` | insertion delay and skew of both clocks, SRAM clock lead against its window, slew at every clock-tree pin, at SS and FF and in both modes |
| `make check-flow` | SDC matches, constrained endpoints, slack in both modes at SS and FF, placement, supplies, routed nets, router markers |
| `make vt-mix` | instance share of each Vt flavour |
| `make equiv` | equivalence of the last netlist of the flow with the RTL |
| `make bench-lanes` | the twelve bench runs at three, four and five lanes |

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | Block specification: function, number formats, interlock, registers, resets, floorplan, grid, clocks, budgets |
| doc/interface.rst | Ports, streams, registers and the outcome of requests that meet on one resource |
| doc/integration.rst | Notes for chip integration |
| doc/design_review.rst | Review findings with their fixes and covering tests |
| model/README.rst | Protocol models of the overwrite interlock |
| runs/ | Run table and records |
| tools/README.rst | Tool versions and which tool runs each step; everything that names a tool is in tools/ |

## Building

The project needs the sign-off command `signoff` (version 1.6d) on the path,
together with the synthesis, layout, simulation and equivalence tools that
tools/README.rst lists, OpenROAD, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and can
be a link to a cache folder.

| Command | Result |
|---|---|
| `make bench` | testbench, twelve runs |
| `make bench-lanes` | testbench at three, four and five lanes |
| `make model` | interlock models (rumur), not part of CI |
| `make synth` | synthesized netlist |
| `make place` | floorplan, grid, scan and placement |
| `make final` | clock trees, routing, ECO stage and the final GDS |
| `make recover` | leakage recovery by Vt swaps on the routed database |
| `make handoff` | GDS, LEF, Liberty at SS and FF, scan-inserted netlist, SPEF and SDC |
| `make early` | sign-off constraint check on the placed design |
| `make signoff` | the whole sign-off of the final and recovered database, then the own checks |
| `make ci` | the CI test command |

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off checks lock, design, bench, coverage and mutants, the
bench at three to five lanes, the flow
at full size as far as it goes, the equivalence proof of the last netlist,
the early sign-off check on the placed design and the floorplan check, and
ends with a line `N passed, N failed`.
