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

![Routed layout of run R6](doc/images/genzano_dve_route.png)

The design is **not signed off**. The status of each target is given below.

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that made it. Run S2 is the first full sign-off,
on the routed database of run R3 (record runs/signoff_full.rst). Runs S3 to
S5 are partial sign-off runs on the databases after the fixes that S2 called
for (runs R5 to R7, record runs/fix_reset_grid.rst). The flow's own slack on
the latest database (R7) is +5.4 ps setup at SS and +8.9 ps hold at FF.
The other runs are recorded in runs/, and runs/runs.csv gives the commit
that each run was made from. Run S2 judged a database built from the flow
that commit e439abd holds, with the same RTL as commit 2fb3398.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.35 GHz, setup uncertainty 22 ps | setup slack +24.4 ps (func, SS) | S2 (e439abd) | met |
| Hold, core and fabric clocks | 8 ps uncertainty, met at SS and FF | +26.4 ps at SS, +9.0 ps at FF | S2 (e439abd) | met |
| Fabric clock | 400 MHz, 75 ps | included in the slack above | S2 (e439abd) | met |
| Scan shift | 100 MHz | setup +4.73 ns at SS, hold +9.0 ps at FF | S2 (e439abd) | met |
| Port budgets | CSI 300 ps, result 400 ps, AHB 1.25 ns | sdc and port checks pass, port-register skew 13.5 ps | S2 (e439abd) | met |
| Signal layers | M1 to M7 | signal wires on M2 to M7 only | S2 (e439abd) | met |
| Static IR drop | 3% per rail | VDD 1.53%, VSS 2.05% (S2 had 11.9% in one SRAM channel) | S3 (db80749) | met |
| Slew, capacitance, fanout, port buffers | Liberty and 200 ps | 13 of 13 items pass (S2 had 48 scan-enable pins over) | S5 (764f391) | met |
| Clock-domain crossings | every crossing with a scheme | 9 of 9 items pass after the reset bypass fix | S3 (db80749) | met |
| Vt mix on the recovered database | SLVT at most 25%, RVT at least 35% | SLVT 6.9%, RVT 74.2% | V1 (e439abd), trial | met in trial, not signed off |
| Size | about 82,000 placed instances and 16 SRAMs | 81,519 placed cells, 16 SRAMs, LANES = 2 | Y1 (9666707), S2 (e439abd) | met |
| Utilization | 63% starting figure | 62.9% at the floorplan over the notched core | P2 (9666707) | met |
| Sweep time | 8,192/LANES plus at most 256 cycles | fill 158 cycles (sweep 4,254 at two lanes) | S2 (e439abd), bench | met |
| Scan | 16 balanced chains | 16 chains of 908 and 909 flops, flushed | P2 (9666707), scan flush (9480164) | met |
| SRAM clock branch | 0 to 50 ps before the lane registers | 30.9 to 38.6 ps (SS), 20.5 to 25.0 ps (FF) | C3 (e439abd) | met |
| DRC and LVS | no error beyond a stock block's | DRC clean on the windows sign-off sampled, LVS clean | S2 (e439abd) | met |
| Testbench, coverage, mutants | bars of the sign-off command | 12 runs pass, lines 96.6%, branches 94.5%, mutants 30 of 30 and 18 of 20 | S2 (e439abd) | met |
| Equivalence | final netlist equal to the RTL | proved | S2 (e439abd) | met |
| Power | reported | 163.4 mW on the workload at TT, 124.2 mW in the SRAMs | S2 (e439abd) | reported |

The open items stand in signoff/pending with their figures. Only a run of the
sign-off command that ends in SIGNOFF PASS signs the block off.

## Status

RTL freeze is declared at commit e8f2de4, the commit that keeps the reset
synchronizer's scan bypass an AND-OR. From there an RTL change needs a reason
from a report, a review or a failing test, and the outline stays at
W 266.706 um by H 166.590 um with a notch of 120.042 um by 66.690 um (core
35,494 um2), as doc/plan.rst section 7.1 states.

Closed: the specification, review table, interlock models, reference model,
RTL at full size, testbench, constraints of both modes, every flow stage from
synthesis to GDS, the leakage recovery and hand-off scripts, and the
project's own checks (scan flush through every chain, four-state check after
reset, floorplan and scan targets, flow gate, Vt mix, equivalence).

Open, each with its row in signoff/pending:

* The record of sign-off figures (runs/signoff.csv), written by the first
  run that passes.
* The router's 264 markers where the CSI pins touch the notch edge, which
  sign-off's routing check does not count (key check-flow/router_markers/notch).

Not yet run: a whole sign-off of the latest database (R7) and of the
recovered database, and `make signoff` end to end. The fixes after run S2
were judged only by the partial runs S3 to S5, so the block is not signed
off.

## Own checks

The sign-off command is not copied, wrapped or tested here. The project's
own scripts cover what it does not measure, and `make signoff` runs the
command on the final and the recovered database and then these scripts.

| Target | Checks |
|---|---|
| `make scan-flush` | shift through all 16 chains of the scan-inserted netlist, chain lengths and balance |
| `make xcheck` | four-state simulation from X, every control output known after reset |
| `make check-floorplan` | outline, utilization on the notched core, keep-outs, pin sides and CSI order, macros, chains, layers |
| `make check-flow` | SDC matches, constrained endpoints, slack in both modes at SS and FF, placement, supplies, routed nets, router markers |
| `make vt-mix` | instance share of each Vt flavour |
| `make equiv` | equivalence of the last netlist of the flow with the RTL |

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
needs. It runs the sign-off checks lock, design, bench and mutants, the flow
at full size as far as it goes, the equivalence proof of the last netlist,
the early sign-off check on the placed design and the floorplan check, and
ends with a line `N passed, N failed`.
