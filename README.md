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

![Routed layout of run R13](doc/images/genzano_dve_route.png)

The final database of run R13 and its leakage-recovered database are
**signed off**: one `make signoff` call in a fresh clone of commit c60a40e,
with the lock reference present, ended in SIGNOFF PASS on both (runs S14 and
S15), and every own check of that call passed. The hand-off views are
written from the recovered database.

## Targets and results

The table below gives each target of the specification against the figure
of the signed-off runs. Runs S14 and S15 are one `make signoff` call in a
fresh clone of commit c60a40e with the lock reference present: S14 judged
the final database of run R13, S15 its leakage-recovered database, and the
own checks in the table ran in the same call (record runs/signoff_r13.rst).
runs/runs.csv gives the commit that each run was made from.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.35 GHz, setup uncertainty 22 ps | setup slack +22.3 ps final, +11.0 ps recovered (func, SS) | S14, S15 (c60a40e) | met |
| Hold, core and fabric clocks | 8 ps uncertainty, met at SS and FF | +27.6 ps at SS, +8.9 ps at FF final; +8.6 ps at FF recovered | S14, S15 (c60a40e) | met |
| Fabric clock | 400 MHz, 75 ps | included in the slack above | S14 (c60a40e) | met |
| Scan shift | 100 MHz | setup +4.48 ns at SS, hold +8.9 ps at FF | S14 (c60a40e) | met |
| Port budgets | CSI 300 ps, result 400 ps, AHB 1.25 ns | sdc and port checks pass, port-register skew 6.7 ps | S14 (c60a40e) | met |
| Signal layers | M1 to M7 | signal wires on M2 to M7 only | S14 (c60a40e) | met |
| Router report | clean | 0 markers, and 0 in sign-off's routing check | R13, S14 (c60a40e) | met |
| Outline | die area at most 44,431 um2 | 44,430.6 um2 (W 266.706 um, H 166.590 um, notched) | S14 (c60a40e), goals | met |
| Static IR drop | 3% per rail | 2.05% on VSS, 1.53% on VDD | S14 (c60a40e) | met, estimate |
| Slew, capacitance, fanout, port buffers | Liberty and 200 ps | 13 of 13 items pass | S14 (c60a40e) | met |
| Clock-domain crossings | every crossing with a scheme | 8 of 8 items pass | S14 (c60a40e) | met |
| Vt mix on the recovered database | SLVT at most 25%, RVT at least 35% | SLVT 3.9%, RVT 75.9% of 82,625 instances | S15 (c60a40e), Vt mix | met |
| Size | about 82,000 placed instances and 16 SRAMs | 82,609 placed cells, 16 SRAMs, LANES = 2 | S14 (c60a40e) | met |
| Utilization | 63% starting figure | 62.9% at the floorplan over the notched core | R13 (c60a40e), floorplan check | met |
| Sweep time | 8,192/LANES plus at most 256 cycles | fill 158 cycles (sweep 4,254 at two lanes) | S14 (c60a40e) | met |
| Scan | 16 balanced chains | 16 chains of 908 and 909 flops with 32 lockup latches, flushed on the recovered netlist | S15 (c60a40e), scan flush | met |
| SRAM clock branch | 0 to 50 ps before the lane registers | 11.6 to 15.9 ps (SS), 12.6 to 16.9 ps (FF) | S15 (c60a40e), clock check | met, estimate |
| DRC and LVS | no error beyond a stock block's | DRC clean on the 92 of 459 windows sampled, LVS clean | S14 (c60a40e) | met |
| Testbench, coverage, mutants | bars of the sign-off command | bench 16 of 16 items, lines 96.6%, branches 94.5%, mutants 100% and 90% | S14 (c60a40e) | met |
| Equivalence | final netlist equal to the RTL | 6 of 6 items pass, 1,665 of 44,909 points by 20,000 random cycles | S14 (c60a40e) | met |
| Power | reported | 163.4 mW on the workload at TT, 124.2 mW in the SRAMs, leakage 2.16 mW; 163.1 mW and leakage 2.12 mW after recovery | S14, S15 (c60a40e) | estimate |

Figures marked as estimates rest on the typical-only SRAM views.

## Release 1.0

Release 1.0 is commit c60a40e, the commit of the signed-off `make signoff`
call (runs S14 and S15). The commits after it change documents and run
records only: runs/signoff.csv as recorded by S14 and S15, the run records
and run table, doc/integration.rst, doc/plan.rst section 10.5, the routed
picture and this README. Nothing that the build reads has changed.

What is signed off: the final database of run R13 (S14) and its
leakage-recovered database (S15), which `make signoff` rebuilds from a clean
checkout and judges in one call, followed by the project's own checks, all
of which passed. The sign-off command was then run with `--release`, which
allows nothing open, on both configurations: SIGNOFF PASS on the final
(run S16) and on the recovered configuration (run S17), each with the
record check at 19 of 19 figures.

The hand-off views are written from the recovered database by `make
handoff` into `build/handoff`: GDS, LEF, Liberty at SS and FF, the
scan-inserted netlist, SPEF at SS and FF, SDC of both modes and the Vt-mix
note. doc/integration.rst gives their figures and how the SoC uses them.
`make readback-views` reads the LEF and both Liberty views back against
the block (runs/readback_views.rst).

Open, or not judged:

* The sign-off command's DRC ran on a sample of 92 of the die's 459
  windows, and the SRAMs have no layout in the GDS, so the SoC's DRC and
  LVS must cover them.
* The SRAMs have typical views only, so every figure through them (SRAM
  path slack, the SRAM clock lead, power and IR drop) is an estimate.
* Two control mutants survive in the sign-off command's draw. Neither
  changes an output at two lanes (runs/mutant_survivors.rst).
* The equivalence proof holds scan off and leaves the scan outputs out, and
  the scan flush leaves out logic that only feeds D pins.
* The views were checked in orientation R0 only, and the read-back compares
  no minimum period, insertion delay, pin capacitance or transition limit.
* The route stage pads hold in shift mode where no endpoint misses its
  margin (1,711 buffers on R13; run W2 on R12 in runs/worst_paths.rst). The flow
  was left as it is, since timing and area are met with them.

## Status

RTL freeze is declared at commit e8f2de4, the commit that keeps the reset
synchronizer's scan bypass an AND-OR. From there an RTL change needs a reason
from a report, a review or a failing test, and the outline stays at
W 266.706 um by H 166.590 um with a notch of 120.042 um by 66.690 um (core
35,494 um2), as doc/plan.rst section 7.1 states and the locked die-area goal
holds. No RTL change has been made since. signoff/pending holds no row.

Closed: the specification, review table, interlock models, reference model,
RTL at full size, testbench at two to five lanes, constraints of both modes,
every flow stage from synthesis to GDS with a clean router report, the
leakage recovery, the hand-off views with the Vt-mix note and their
read-back, the project's own checks, and one `make signoff` call that signs
off the final and the recovered database (S14, S15), with `--release`
passing on both (S16, S17). What stays open or was not judged is listed
under Release 1.0 above.

## Own checks

The sign-off command is not copied, wrapped or tested here. The project's
own scripts cover what it does not measure, and `make signoff` runs the
command on the final and the recovered database and then these scripts.
Each of them has been seen to fail on a damaged input.

| Target | Checks |
|---|---|
| `make scan-flush` | shift through all 16 chains of the scan-inserted netlist, chain lengths and balance |
| `make xcheck` | four-state simulation from X, every control output known after reset |
| `make check-floorplan` | outline, utilization on the notched core, keep-outs, pin sides and CSI order, macros, chains, layers, no signal wire in the notch |
| `make check-clocks` | insertion delay and skew of both clocks, SRAM clock lead against its window, slew at every clock-tree pin, at SS and FF and in both modes |
| `make check-flow` | SDC matches, constrained endpoints, slack in both modes at SS and FF, placement, supplies, routed nets, every marker of the router's report |
| `make vt-mix` | instance share of each Vt flavour |
| `make equiv` | equivalence of the last netlist of the flow with the RTL |
| `make bench-lanes` | the twelve bench runs at three, four and five lanes |
| `make readback-views` | the hand-off LEF and Liberty views read back: pins, notch, obstructions, feed points on pins, port timing against the block (not in `make signoff` or CI) |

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
| `make handoff` | GDS, LEF, Liberty at SS and FF, scan-inserted netlist, SPEF, SDC and the Vt-mix note |
| `make early` | sign-off constraint check on the placed design |
| `make signoff` | the whole sign-off of the final and recovered database, then the own checks |
| `make ci` | the CI test command |

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off checks lock, design, bench, coverage and mutants, the
bench at three to five lanes, the flow
at full size as far as it goes, the equivalence proof of the last netlist,
the early sign-off check on the placed design and the floorplan check, and
ends with a line `N passed, N failed`.
