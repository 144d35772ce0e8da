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

![Routed layout of run R49](doc/images/genzano_dve_route.png)

Release 1.4.1 is **signed off**: one `make signoff` call in a fresh clone
of commit 0506272, with the lock reference present and an empty `build/`,
ended in SIGNOFF PASS on the final database of run R49 and on its
leakage-recovered database (runs S53 and S54), and all 18 of the call's own
checks passed. Release 1.4.1 repairs the AHB-Lite slave, whose `hreadyout`
changed between two hclk edges when `hresetn` fell again while an access
taken after its rise was held: the RTL freeze was lifted for that repair
and is declared again at commit 0506272. Release 1.4 (commit c6eb6cf) is
**not signed off**: its call ended in SIGNOFF PASS on both databases, but 5
of its 18 own checks failed (section "Release 1.4"). Release 1.3.1 is rebuilt from commit fc3e2ae, 1.3 from 3fbd607, 1.2
from 1fc6069, 1.1 from 6f3b12b and 1.0 from c60a40e, as their sections say.

## Targets and results

The table below gives each target of the specification against the figure
of the signed-off runs. Runs S53 and S54 are one `make signoff` call in a
fresh clone of commit 0506272 with the lock reference present: S53 judged
the final database of run R49, S54 its leakage-recovered database, and the
own checks in the table ran in the same call (record "The AHB slave's ready
output in a repeated hclk reset, release 1.4.1"). runs/runs.csv gives the
commit that each run was made from.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.35 GHz, setup uncertainty 22 ps | setup slack +23.3 ps final, at a lane's power stage, +17.2 ps recovered, at the result stream's skid data (func, SS) | S53, S54 (0506272) | met |
| Hold, core and fabric clocks | 8 ps uncertainty, met at SS and FF | +8.0 ps at SS, +2.3 ps at FF final; +2.3 ps at FF recovered, at an SRAM address pin | S53, S54 (0506272) | met, estimate |
| Fabric clock | 400 MHz, 75 ps | included in the slack above | S53 (0506272) | met |
| `hresetn` release | 0 to 1.25 ns after an hclk edge (interface, section 8.3) | removal +65.0 ps at SS and +32.0 ps at FF, recovery met, at the hclk synchronizer; setup and hold met at the `hreadyout` flop | S53 (0506272) | met |
| Scan shift | 100 MHz | setup +4.43 ns at SS, hold +2.3 ps at FF | S53 (0506272) | met |
| Port budgets | CSI 300 ps, result 400 ps, AHB 1.25 ns | sdc and port checks pass | S53 (0506272) | met |
| Signal layers | M1 to M7 | signal wires on M2 to M7 only | S53 (0506272) | met |
| Router report | clean | 0 markers, and 0 in sign-off's routing check | R49, S53 (0506272) | met |
| Outline | die area at most 44,431 um2 | 44,430.6 um2 (W 266.706 um, H 166.590 um, notched) | S53 (0506272), goals | met |
| Static IR drop | 3% per rail | 1.21% on VDD, 1.15% on VSS | S53 (0506272) | met, estimate |
| Slew, capacitance, fanout, port buffers | Liberty and 200 ps | 13 of 13 items pass | S53, S54 (0506272) | met |
| Clock slew at TT | 60 ps | 26.2 ps worst of 14,567 clock pins | S53, S54 (0506272) | met |
| Clock-domain crossings | every crossing with a scheme | 9 of 9 items pass; the `hresetn` release into the AHB slave is listed as scheme other, not verified by the command | S53 (0506272) | met |
| Vt mix on the recovered database | SLVT at most 25%, RVT at least 35% | SLVT 6.2%, RVT 75.1% of 74,584 standard cells | S54 (0506272), Vt mix | met |
| Size | about 82,000 placed instances and 16 SRAMs | 74,584 placed cells, 16 SRAMs, LANES = 2; trial synthesis gave 78,911 instances at two lanes and 98,289 at three (run Y1) | S53 (0506272), Y1 | two lanes, nearest to the target by the sizing rule |
| Utilization | 63% starting figure | 62.5% at the floorplan over the notched core | R49 (0506272), floorplan check | met |
| Sweep time | 8,192/LANES plus at most 256 cycles | fill 158 cycles (sweep 4,254 at two lanes); 186 at most, at LANES = 5 | S53 (0506272), F1 to F4 (4910ebb) | met |
| Scan | 16 balanced chains | 16 chains of 908 or 909 flops, each with two lockup latches (32 in all), flushed on the recovered netlist | scan flush in the call of S53 and S54 (0506272) | met |
| SRAM clock branch | 0 to 50 ps before the lane registers | 27.7 to 33.0 ps (SS), 22.8 to 28.4 ps (FF), behind the bank gates | S54 (0506272), clock check | met, estimate |
| DRC and LVS | no error beyond a stock block's | DRC clean on the 92 of 459 windows sampled in S53 and S54; LVS clean | S53, S54 (0506272) | met |
| Testbench, coverage, mutants | bars of the sign-off command | bench 16 of 16 items, lines 96.7%, branches 94.5%, mutants 96.7% and 90% | S53 (0506272) | met |
| Equivalence | final netlist equal to the RTL | 6 of 6 items pass: every output, register, clock, reset and SRAM input proved, scan off | S53 (0506272) | met |
| Power | reported | 106.3 mW on the workload at TT, 69.3 mW of it in the SRAMs (64 mW the IR estimate), leakage 2.18 mW; 106.0 mW after recovery; 1.533 mW besides 2.230 mW of leakage in idle (1.533 mW besides 2.163 mW recovered) | S53, S54, I10, I11 (0506272) | estimate |

Every target of the table is closed on these runs, and every own check of
the call passed: the hold buffer bounds (621 against 925, 198 at the SRAM
write pins against 372, 27 between core_clk registers against 30), the
`scan_en` and `scan_mode` arrival limits on both databases, the read-back
of the views, the scan flush and the rest (section "Release 1.4.1"). What
stays open is listed in section "Open in release 1.4.1". The placement
picture, doc/images/genzano_dve_place.png, is drawn from R49's placed
database.

Figures marked as estimates rest on the typical-only SRAM views; the worst
hold path of both configurations ends at an SRAM address pin, so the
hold figure is one. The size target names about 82,000 instances, and
`LANES` is the sizing parameter: two lanes are the value nearest to it
(78,911 instances at trial synthesis against 98,289 at three), and the flow
of release 1.4.1 places 74,584 cells. Release 1.0 placed 82,609 with the same
function, 6,808 of the difference hold and repair buffers that release 1.1
took out.

## Release 1.4.1

Release 1.4.1 is commit 0506272, the commit of the `make signoff` call of
runs S53 and S54 (flow run R49). Its reason is a fault of release 1.4's
repair of the AHB-Lite slave: `hreadyout` was the AND of the data-phase
ready flop and an early-wait flop that the `hresetn` pin cleared, so when
`hresetn` fell again while an access taken after its rise was held,
`hreadyout` rose at the fall itself, between two hclk edges, through an
untimed clear arc (record "The AHB slave's ready output in a repeated hclk
reset, release 1.4.1"). The RTL freeze was lifted for this repair and is
declared again at commit 0506272. The outline, pins, macros, budgets,
margins and uncertainties are those of release 1.4. The locked testbench
gained the case (four falls of `hresetn` at the end of `test=hclk_reset`),
and that run failed on release 1.4's RTL and passes on 1.4.1's.

What changed from 1.4 (block specification sections 5.2 and 9.7,
integration notes sections 4.1, 5 and 6.1):

* RTL (commit 761a05c). The early-wait flop is gone. `hreadyout` is driven
  by the ready flop alone, which in reset loads the inverse of the
  `hresetn` pin AND the next address phase: high from the first edge after
  a fall, and low after the first or the second edge after the rise where
  an access is taken, which it holds until the first edge after the
  internal release, where the access starts. The pin still clears the
  address-phase valid flop, so nothing is recorded while it is low.
* Constraints. None changed. The pin's release is now timed by setup and
  hold at the ready flop besides recovery and removal at the three flops
  that it clears, and its crossing entry names the valid and the ready
  flop.
* Flow (commit 0506272). The committed configuration stage lags the
  transmit stage, and the staging branch the committed stage, by at least
  10 ps at FF on the placement estimate (`CONFIG_STAGE_LAG`). The repaired
  RTL with release 1.4's flow (run R48) had 984 hold buffers, 410 of them at
  the committed and transmit stages' D pins, which the tree had put 5.6 ps
  and 22 ps later than the stages launching into them. R49 has 621, 3 of
  them there.
* The ECO stage resized no SRAM clock trim in R49, since the extracted lead
  stayed inside its window. Its only edits were 11 hold buffers and one
  resize in shift mode. No ECO script or patch for an earlier layout exists
  in the tree.

The sign-off command was then run with `--release`, which allows nothing
open, on the recovered configuration in a clone of commit 45eb3be (0506272
with S53's and S54's record and the documents), on the call's build:
SIGNOFF PASS, 30 passed, record 19 of 19 (run S55, 21 minutes). CI passed
from a fresh clone of 84b3dd3 with an empty `HOME` (run C19, 8 passed in
624 s), and again from a fresh clone of 84a28e0, which changes only the
README and a record (run C20, 8 passed in 615 s); the commit after it adds
this run's record.

The table below compares the releases. 1.4's figures are R47's (S48 final,
S49 recovered, idle I8 and I9), 1.4.1's R49's (S53 final, S54 recovered,
idle I10 and I11). Hold buffers are counted by `make report-hold` on the
recovered database, leakage by corner comes from the Vt-mix note, arrivals
from `make check-clocks`, and power from the sign-off runs (workload) and
`make power-idle` (idle), in mW at TT.

| Figure | Release 1.4 | Release 1.4.1 |
|---|---|---|
| Own checks of the call | 13 of 18 passed | 18 of 18 passed |
| Hold buffers, CSI pads included | 1,303 | 621 |
| SI within a chain segment | 33 | 34 |
| `scan_in` ports | 68 | 42 |
| CSI inputs | 155 | 103 |
| SRAM write pins | 475 | 198 |
| Register to register, core_clk | 280 | 27 |
| Register to register, hclk | 292 | 145 |
| AHB inputs | 0 | 72 |
| Lockup latches | 20 | 32 |
| SRAM clock lead, SS / FF | 29.4 to 38.1 / 17.3 to 24.8 ps | 27.7 to 33.0 / 22.8 to 28.4 ps |
| Latest `scan_en` arrival at a scan flop, SS / FF | 687.8 / 335.7 ps | 787.8 / 384.2 ps |
| Latest `scan_mode` arrival, recovered, SS / FF | 1,054.4 / 522.4 ps | 862.9 / 415.3 ps |
| Clock power at TT, final (workload) | 7.53 mW | 7.84 mW |
| Workload total at TT, final / recovered | 106.0 / 105.7 mW | 106.3 / 106.0 mW |
| Idle at TT, other than leakage, final / recovered | 1.414 / 1.413 mW | 1.533 / 1.533 mW |
| Idle at TT, leakage, final / recovered | 2.207 / 2.154 mW | 2.230 / 2.163 mW |
| Leakage at SS after recovery, cells + SRAMs | 0.448 + 2.062 mW | 0.466 + 2.062 mW |
| Leakage at TT after recovery, cells + SRAMs | 0.057 + 2.062 mW | 0.060 + 2.062 mW |
| Leakage at FF after recovery, cells + SRAMs | 0.036 + 2.062 mW | 0.038 + 2.062 mW |
| Vt mix after recovery, SLVT / LVT / RVT | 5.3% / 18.8% / 75.8% | 6.2% / 18.6% / 75.1% |
| Placed standard cells (sign-off) | 75,481 | 74,584 |
| Standard-cell area (sign-off) | 11,692.7 um2 | 11,639.7 um2 |
| Worst setup at SS, func, final / recovered | +7.7 / +9.7 ps | +23.3 / +17.2 ps |
| Worst setup at SS, shift, final / recovered | +4.54 / +4.54 ns | +4.43 / +4.43 ns |
| Worst hold at FF, func, final / recovered | +4.1 / +4.0 ps | +2.3 / +2.3 ps |
| Worst removal at FF, `hresetn`, final / recovered | +11.8 / +11.7 ps | +32.0 / +31.9 ps |

The repair takes one flop out of the AHB slave. The hold buffers fall by
the configuration stages' lags, and every other change of the figures comes
from the flow's course, which the new netlist changed. The clock tree's
power on the workload rose by 0.31 mW and the idle power other than leakage
by 0.12 mW, and neither rise was traced.

## Release 1.4

Release 1.4 is commit c6eb6cf, the commit of the `make signoff` call of runs
S48 and S49 (flow run R47), which release 1.4.1 supersedes. It is not signed
off. Its call ended in SIGNOFF PASS on both databases, but 5 of its 18 own
checks failed: `make report-hold` (1,303 hold buffers against 925, 475 at
the SRAM write pins against 372, 280 between core_clk registers against 30),
`make check-clocks` on the final database (`scan_mode` at 515.4 ps at FF
against 500) and on the recovered one (1,054.4 ps at SS and 522.4 ps at FF
against 1,050 and 500), `make readback-views` (`hready`'s setup arrival 3.3
ps off at SS against a tolerance of 3.0 ps) and `make scan-flush` (its
script did not yet know the two flops that `hresetn` cleared; mended after
the call, it passed on the call's database). Its AHB slave also raised
`hreadyout` between two hclk edges when `hresetn` fell again while an
access taken after its rise was held, which release 1.4.1 repairs. Its
reason is a fault of the AHB-Lite slave: a
bus master that kept running during an hclk reset saw `hreadyout` low for
the whole reset, and a write that the slave had taken while `hresetn` was
low was performed after the release (record "The AHB slave in an hclk
reset, release 1.4"). The RTL freeze was lifted for this repair and is
declared again at commit c6eb6cf. The outline, pins, macros, budgets,
margins and uncertainties are those of release 1.3.1; the locked testbench
gained the case, and its run `test=hclk_reset` failed on release 1.3.1's
RTL and passes on 1.4's.

What changed from 1.3.1 (interface sections 8.1 to 8.3, block specification
sections 5.2, 9.3 and 9.5, integration notes sections 4.1 and 5):

* RTL. The AHB slave's address-phase valid flag and a new early-wait flop
  are cleared by the `hresetn` pin itself. While the pin is low the slave
  answers every transfer with a zero-wait OKAY from the first edge after
  the fall, and nothing taken then has any effect. An address phase taken
  at the first or second edge after the rise is recorded, held with
  `hreadyout` low, and started at the first edge after the internal
  release.
* Constraints. `hresetn` rises in the AHB inputs' window, 0 to 1.25 ns
  after an hclk edge, and its release is timed by recovery and removal
  checks at the four flops that it clears. The exceptions through the
  reset flops' clear arcs are gone, since the timer does not time through
  them.
* Flow. `scan_en` gets a buffer tree by location at placement, which took
  its latest arrival at a scan flop from 1.48 ns (run R43, the chain that
  the repairs built) to 0.69 ns at SS. The ECO stage resizes the SRAM clock
  trim where the extracted lead leaves its window. An input's lone buffer
  is kept from the repairs, and no synchronizer's first stage launches into
  a lockup latch.
* `make trace-compare` lists the two runs whose first difference from
  release 1.1 is `hreadyout` high in an hclk reset (`test=hclk_reset` at
  13,646.863 ns and `test=both_resets` at 14,664.363 ns, both before the
  new part of the bench), checks that difference, and does not compare
  those runs after it.

The table below compares the releases. 1.3.1's figures are R42's (S40
final, S41 recovered, idle I6 and I7), 1.4's R47's (S48 final, S49
recovered, idle I8 and I9). Hold buffers are counted by `make report-hold`
on the recovered database, leakage by corner comes from the Vt-mix note,
arrivals from `make check-clocks`, and power from the sign-off runs
(workload) and `make power-idle` (idle), in mW at TT.

| Figure | Release 1.3.1 | Release 1.4 |
|---|---|---|
| Hold buffers, CSI pads included | 658 | 1,303 |
| SI within a chain segment | 45 | 33 |
| `scan_in` ports | 48 | 68 |
| CSI inputs | 175 | 155 |
| SRAM write pins | 117 | 475 |
| Register to register, core_clk | 22 | 280 |
| Register to register, hclk | 247 | 292 |
| AHB inputs | 4 | 0 |
| Lockup latches | 32 | 20 |
| SRAM clock lead, SS / FF | 38.0 to 41.3 / 24.3 to 26.7 ps | 29.4 to 38.1 / 17.3 to 24.8 ps |
| Latest `scan_en` arrival at a scan flop, SS / FF | 1,203.9 / 584.3 ps | 687.8 / 335.7 ps |
| Latest `scan_mode` arrival, recovered, SS / FF | 1,041.7 / 492.7 ps | 1,054.4 / 522.4 ps |
| Clock power at TT, final (workload) | 6.73 mW | 7.53 mW |
| Workload total at TT, final / recovered | 105.4 / 105.0 mW | 106.0 / 105.7 mW |
| Idle at TT, other than leakage, final / recovered | 1.238 / 1.236 mW | 1.414 / 1.413 mW |
| Idle at TT, leakage, final / recovered | 2.215 / 2.138 mW | 2.207 / 2.154 mW |
| Leakage at SS after recovery, cells + SRAMs | 0.384 + 2.062 mW | 0.448 + 2.062 mW |
| Leakage at TT after recovery, cells + SRAMs | 0.046 + 2.062 mW | 0.057 + 2.062 mW |
| Leakage at FF after recovery, cells + SRAMs | 0.029 + 2.062 mW | 0.036 + 2.062 mW |
| Vt mix after recovery, SLVT / LVT / RVT | 3.8% / 19.6% / 76.6% | 5.3% / 18.8% / 75.8% |
| Placed standard cells (sign-off) | 76,068 | 75,481 |
| Standard-cell area (sign-off) | 11,713.3 um2 | 11,692.7 um2 |
| Worst setup at SS, func, final / recovered | +37.9 / +17.4 ps | +7.7 / +9.7 ps |
| Worst setup at SS, shift, final / recovered | +4.50 / +4.50 ns | +4.54 / +4.54 ns |
| Worst hold at FF, func, final / recovered | +2.9 / +2.9 ps | +4.1 / +4.0 ps |
| Worst removal at FF, `hresetn`, final / recovered | not timed | +11.8 / +11.7 ps |

The repair itself gives one flop of the AHB slave an asynchronous clear,
adds the early-wait flop and takes out the registered bus request; every
other change of the figures comes from the flow's course, which each netlist and each
flow edit of this release changed (runs R43 to R47, record "The AHB slave
in an hclk reset, release 1.4", section 3). The `scan_en` tree takes its
latest arrival from 1.20 to 0.69 ns at SS. Against that, R47's tree step
and route step met hold misses of -48.1 and -10.2 ps on 349 and 320 ends,
and the hold buffers doubled, over release 1.1's bounds in all, at the SRAM
write pins and between core_clk registers; setup at SS keeps +7.7 ps, and
the clock tree's power on the workload rose by 0.8 mW. None of these causes
was traced on R47; section "Release 1.4.1" gives the cause of the hclk
buffers of R48, the repaired RTL with this flow.

The sign-off command was then run with `--release`, which allows nothing
open, on the recovered configuration in a clone of commit 6a6c2fc (c6eb6cf
with S48's and S49's record and the mended flush script), on the call's
build: SIGNOFF PASS, 30 passed, record 19 of 19 (run S50, 26 minutes). CI
failed from a fresh clone of d867a5d with an empty `HOME` (run C15, 7
passed, 1 failed: the flow check did not take the timer's singular wording
of one input without a delay), and passed from a fresh clone of b627551,
which mends that check (run C16, 8 passed in 691 s), and again from a
fresh clone of dd0a859, which corrects a comment of the tree step (run C17,
8 passed in 663 s), and from a fresh clone of bf89029, which redraws the
placement picture (run C18, 8 passed in 656 s); the commit after it adds
this run's record.

## Release 1.3.1

Release 1.3.1 is commit fc3e2ae, the commit of the signed-off `make
signoff` call (runs S40 and S41, flow run R42), which release 1.4
supersedes. It changes the flow only, on
the frozen RTL of releases 1.2 and 1.3: the RTL, outline, pins, macros,
budgets, margins, uncertainties and the locked testbenches are unchanged.
Its reason is the three figures that release 1.3 left worse than 1.2: the
clock tree's power on the workload (7.6% over 1.2's, against the 5% allowed
for a delay at a branch root), the workload's power, and the leakage of the
standard cells at SS after recovery.

What changed from 1.3 (record "Clock power and leakage of the skew plan, release 1.3.1", block specification
sections 9.3, 9.5, 9.7 and 10.5):

* The SRAM write data registers take their clock from a branch of their
  own: before the tree is built, one buffer at their centroid takes their
  clock pins off the write path's gate, the tree builder builds the branch
  below it with no copies of gates, and buffers ahead of its root delay the
  whole branch to the plan's lag. This replaces release 1.3's 84 delay
  buffers on the clock leaves.
* Each delay stage ahead of a gate or of the write data root, and each trim
  of the SRAM clock branch, is the buffer of a list that comes closest to
  its aim. The transmit configuration stage lags the shadow stage by at
  least the plan's 22 ps, the committed stage follows it, and the SRAM
  branch keeps as much lead at FF as the 50 ps bound at SS allows.
* A scan link that the tree-order restitch makes longer than 25 um gets a
  buffer beside its launching flop, which keeps the link's wire off the
  flop's functional paths.
* The leakage recovery spends slack on SLVT to LVT swaps before LVT to RVT
  ones, and takes failing swaps back half at a time.
* `make check-clocks` bounds `scan_en` and `scan_mode` by release 1.3.1's
  figures.

The table below compares the releases. 1.2's figures are R28's (S29 final,
S30 recovered, idle I3), 1.3's R36's (S35, S36, I4, I5) and 1.3.1's R42's
(S40 final, S41 recovered, idle I6 final and I7 recovered). Hold buffers are
counted by `make report-hold` on the recovered database, arrivals by `make
report-clock-groups` on the recovered database against the free core_clk
registers, leakage by corner comes from the Vt-mix note, and power from the
sign-off runs (workload) and `make power-idle` (idle), in mW at TT.

| Figure | Release 1.2 | Release 1.3 | Release 1.3.1 |
|---|---|---|---|
| Hold buffers, CSI pads included | 2,411 | 555 | 658 |
| SI within a chain segment | 46 | 62 | 45 |
| `scan_in` ports | 54 | 50 | 48 |
| CSI inputs | 120 | 78 | 175 |
| SRAM write pins | 1,666 | 88 | 117 |
| Register to register, core_clk | 321 | 26 | 22 |
| Register to register, hclk | 193 | 250 | 247 |
| AHB inputs | 11 | 1 | 4 |
| Arrival at FF, SRAM clock pins | -13.7 ps | -13.4 ps | -15.1 ps |
| Arrival at FF, SRAM write data registers | +13.1 ps | +35.9 ps | +34.1 ps |
| Arrival at FF, gated core_clk branches, mean by gate | -2.2 to +11.9 ps | -1.4 to +12.6 ps | +3.8 to +9.6 ps |
| Arrival at FF, configuration committed and transmit sets | +17.7, +18.1 ps | +30.6, +30.2 ps | +28.5, +30.2 ps |
| Arrival at FF, shadow and active sets | +7.2, +5.6 ps | +7.9, +6.4 ps | +7.3, +5.3 ps |
| Arrival at FF, free hclk registers | +12.7 ps | +13.6 ps | +13.3 ps |
| Arrival at SS, SRAM clock pins / write data registers | -32.8 / +5.4 ps | -32.0 / +49.9 ps | -32.4 / +58.9 ps |
| Arrival at SS, gated core_clk branches, mean by gate | -3.7 to +4.5 ps | -2.3 to +5.4 ps | +0.9 to +7.6 ps |
| Clock power at TT, final (workload) | 6.60 mW | 7.11 mW | 6.73 mW |
| Workload total at TT, final / recovered | 105.1 / 104.9 mW | 105.7 / 105.4 mW | 105.4 / 105.0 mW |
| Idle at TT, other than leakage, final / recovered | 1.228 mW / not measured | 1.229 / 1.228 mW | 1.238 / 1.236 mW |
| Idle at TT, leakage, final / recovered | 2.184 mW / not measured | 2.197 / 2.144 mW | 2.215 / 2.138 mW |
| Leakage at SS after recovery, cells + SRAMs | 0.401 + 2.062 mW | 0.412 + 2.062 mW | 0.384 + 2.062 mW |
| Leakage at TT after recovery, cells + SRAMs | 0.049 + 2.062 mW | 0.050 + 2.062 mW | 0.046 + 2.062 mW |
| Leakage at FF after recovery, cells + SRAMs | 0.030 + 2.062 mW | 0.031 + 2.062 mW | 0.029 + 2.062 mW |
| Vt mix after recovery, SLVT / LVT / RVT | 3.9% / 20.6% / 75.4% | 4.3% / 22.0% / 73.7% | 3.8% / 19.6% / 76.6% |
| Placed standard cells (sign-off) | 77,808 | 76,041 | 76,068 |
| Standard-cell area (sign-off) | 11,854.2 um2 | 11,722 um2 | 11,713.3 um2 |
| Worst setup at SS, func, final / recovered | +23.8 / +18.1 ps | +26.1 / +17.4 ps | +37.9 / +17.4 ps |
| Worst setup at SS, shift, final / recovered | +4.50 / +4.50 ns | +4.48 / +4.48 ns | +4.50 / +4.50 ns |
| Worst hold at FF, func, final / recovered | +2.5 / +2.5 ps | +1.4 / +1.4 ps | +2.9 / +2.9 ps |
| Worst hold at FF, shift, final / recovered | +2.5 / +2.5 ps | +1.4 / +1.4 ps | +2.9 / +2.9 ps |
| Latest `scan_en` arrival at a scan flop, SS / FF | 1,239.9 / 596.5 ps | 1,115.1 / 551.2 ps | 1,203.9 / 584.3 ps |
| Latest `scan_mode` arrival, SS / FF | 1,055.4 / 504.4 ps | 1,094.0 / 516.8 ps | 1,041.7 / 492.7 ps |

The hold buffers stay within release 1.1's counts in all three bounds (658,
117 and 22 against 925, 372 and 30), 103 more than in 1.3: the CSI inputs
took 175 against 78, which was not traced, and the SRAM pins 117 against 88,
with the address registers' branch 3.5 ps closer behind the SRAM pins at FF
(20.1 against 23.6 ps). The clock tree's power on the workload is 2.0% over
1.2's (6.73 against 6.60 mW), within the 5% allowed for a delay at a branch
root: the write data branch's root and its two delay buffers take 0.02 mW
of it, against 0.9 mW for 1.3's 84 buffers. The standard cells of the
recovered database leak less than 1.2's at every corner (0.384 against 0.401
mW at SS), and the SLVT share falls to 3.8%. The workload's power on the
recovered database is 0.13 mW over 1.2's, the clock tree's rise; every other
group is within 0.003 mW of 1.2's or under it. On the final database it is
0.29 mW over: the clock tree's 0.13 mW, and 0.12 mW of combinational power
and 0.02 mW of leakage from the larger SLVT share before recovery (12.2%
against 8.4%), which the setup repairs after the tree and at global route
left (section "Open in release 1.3.1"). Setup at SS keeps its sign-off pass
in both modes on both databases, and the worst hold at FF, at an SRAM
address pin, rises from +1.4 to +2.9 ps.

The sign-off command was then run with `--release`, which allows nothing
open, on the recovered configuration in a clone of commit 2a3156f (fc3e2ae
with S40's and S41's record), on the call's build: SIGNOFF PASS, 30 passed,
record 19 of 19 (run S42). A draw of DRC windows with seed 6 on the
recovered database (run S43) found no violation on its 92 windows (48,406
markers lie in the 14 rules that stock blocks also break, as before). CI
passed from a fresh clone of 4880fe0 with an empty `HOME` (run C13, 8
passed in 1,363 s), and again from a fresh clone of 8fdd79a, the commit of
this section (run C14, 8 passed in 1,556 s); the commits after it add run
records.

## Release 1.3

Release 1.3 is commit 3fbd607, the commit of the signed-off `make signoff`
call (runs S35 and S36, flow run R36), which release 1.3.1 supersedes. The
commits after it change documents and run records, and the grouping of the
power report (commit 210bcb1, which counts the delay and balance buffers
with the clock tree and leaves every total as it was). It changes the flow
only, on the frozen RTL of release 1.2: the RTL, outline, pins, macros,
budgets, margins, uncertainties and the locked testbenches are those of 1.2.
Its reason is the hold buffers of release 1.2 (2,411 against 925 in 1.1),
which its clock gates had brought back.

What changed from 1.2 (record "Hold buffers and the skew plan, release 1.3", block specification
section 9.7, integration notes sections 4.4, 6.3, 7.1 and 8):

* The clock tree is built to a skew plan. The SRAM write data registers,
  found as the registers that drive an SRAM data pin through buffers and
  inverters, take a BUFx12f per clock leaf and a BUFx4f ahead of it, so that
  they launch at least 41 ps after the SRAM pins capture at FF (49.3 ps in
  R36). The committed and transmit stages of the configuration registers,
  found by the registers behind their gates, are balanced to the shadow
  stage plus 22 ps at FF, so that the crossing that shift mode times on one
  edge needs no hold buffers on the global-route estimate. The scan segments
  are walked in tree order after these buffers are in.
* `make report-hold` fails above release 1.1's counts in all (925), at the
  SRAM write pins (372) and between core_clk registers (30);
  `make report-hold-paths` gives the clock arrivals behind the buffers and
  `make report-clock-groups` the arrival of each sink group.
* `make signoff` measures the idle power on the recovered database as well
  as on the final one, with the target on both, and reads the hand-off views
  back from the recovered database of the same call, every input pin's
  capacitance included.
* `make check-clocks` bounds the arrival of `scan_en` at the scan flops and
  clock gates and of `scan_mode`, and gives the lead and hold that the test
  program needs around the clock edges.

The table below compares the releases. 1.2's figures are R28's (S29 final,
S30 recovered, idle I3), 1.3's are R36's (S35 final, S36 recovered, idle I4
final and I5 recovered). Hold buffers are counted by `make report-hold` on
the recovered database, arrivals by `make report-clock-groups` on the
recovered database against the free core_clk registers, leakage by corner
comes from the Vt-mix note, and power from the sign-off runs (workload) and
`make power-idle` (idle), in mW at TT.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Hold buffers, CSI pads included | 2,411 | 555 |
| SI within a chain segment | 46 | 62 |
| `scan_in` ports | 54 | 50 |
| CSI inputs | 120 | 78 |
| SRAM write pins | 1,666 | 88 |
| Register to register, core_clk | 321 | 26 |
| Register to register, hclk | 193 | 250 |
| AHB inputs | 11 | 1 |
| Arrival at FF, SRAM clock pins | -13.7 ps | -13.4 ps |
| Arrival at FF, SRAM write data registers | +13.1 ps | +35.9 ps |
| Arrival at FF, gated core_clk branches, mean by gate | -2.2 to +11.9 ps | -1.4 to +12.6 ps |
| Arrival at FF, configuration committed and transmit sets | +17.7, +18.1 ps | +30.6, +30.2 ps |
| Arrival at FF, shadow and active sets | +7.2, +5.6 ps | +7.9, +6.4 ps |
| Arrival at FF, free hclk registers | +12.7 ps | +13.6 ps |
| Arrival at SS, SRAM clock pins / write data registers | -32.8 / +5.4 ps | -32.0 / +49.9 ps |
| Arrival at SS, gated core_clk branches, mean by gate | -3.7 to +4.5 ps | -2.3 to +5.4 ps |
| Clock power at TT, final (workload) | 6.60 mW | 7.11 mW |
| Workload total at TT, final / recovered | 105.1 / 104.9 mW | 105.7 / 105.4 mW |
| Idle at TT, other than leakage, final / recovered | 1.228 mW / not measured | 1.229 / 1.228 mW |
| Idle at TT, leakage, final / recovered | 2.184 mW / not measured | 2.197 / 2.144 mW |
| Leakage at SS after recovery, cells + SRAMs | 0.401 + 2.062 mW | 0.412 + 2.062 mW |
| Leakage at TT after recovery, cells + SRAMs | 0.049 + 2.062 mW | 0.050 + 2.062 mW |
| Leakage at FF after recovery, cells + SRAMs | 0.030 + 2.062 mW | 0.031 + 2.062 mW |
| Vt mix after recovery, SLVT / LVT / RVT | 3.9% / 20.6% / 75.4% | 4.3% / 22.0% / 73.7% |
| Placed standard cells (sign-off) | 77,808 | 76,041 |
| Standard-cell area (sign-off) | 11,854.2 um2 | 11,722 um2 |
| Worst setup at SS, func, final / recovered | +23.8 / +18.1 ps | +26.1 / +17.4 ps |
| Worst setup at SS, shift, final / recovered | +4.50 / +4.50 ns | +4.48 / +4.48 ns |
| Worst hold at FF, func, final / recovered | +2.5 / +2.5 ps | +1.4 / +1.4 ps |
| Worst hold at FF, shift, final / recovered | +2.5 / +2.5 ps | +1.4 / +1.4 ps |
| Latest `scan_en` arrival at a scan flop, SS / FF | 1,239.9 / 596.5 ps | 1,115.1 / 551.2 ps |
| Latest `scan_mode` arrival, SS / FF | 1,055.4 / 504.4 ps | 1,094.0 / 516.8 ps |

The hold buffers fall by 1,856 against 1.2 and by 370 against 1.1, within
each of the three bounds. The clock tree gains 84 buffers, a BUFx12f and a
BUFx4f at each of the 42 leaves that hold write data registers, and its
power rises by 0.51 mW (7.6%), over the 5% that the plan allowed for a delay
at a branch root; the workload's power rises by 0.6 mW with it. The leakage
of the cells at SS after recovery rises by 11 uW (2.7%) and the SLVT share
by 0.4 points: the setup repair after the tree took a different course
(36,806 cells resized against 22,874 in R28, from the same first violations),
which the recovery did not undo. Setup at SS keeps its sign-off pass in
both modes on both databases, 0.7 ps less than 1.2 on the recovered one.
Hold at FF stays at an SRAM pin, now an address pin, at +1.4 ps.

The sign-off command was then run with `--release`, which allows nothing
open, on the recovered configuration in a clone of commit be68c30
(3fbd607 with S35's and S36's record): SIGNOFF PASS, 30 passed, record 19 of 19 (run S37). A draw of DRC
windows with seed 5 on the recovered database (run S38) found no violation on its 92 windows (45,672 markers lie in the 14 rules that stock blocks also break, as before). CI
passed from a fresh clone of 3718281 with an empty `HOME` (run C11, 8
passed in 1,013 s), and again from a fresh clone of e7a3bce, the commit of
this section (run C12, 8 passed in 991 s); the commits after it add
documents and run records.

## Release 1.2

Release 1.2 is commit 1fc6069, the commit of the signed-off `make signoff`
call (runs S29 and S30, flow run R28). The commits after it change documents
and run records only. Its reason is the idle power of release 1.1, 68.9 mW
at TT besides 2.19 mW of leakage, 58.1 mW of it at the SRAM clock pins,
which the SRAMs' Liberty view charges on every edge. RTL freeze was lifted
for this change and is declared again at commit 1fc6069. The outline, pins,
macros, budgets and the locked testbench are those of release 1.1.

What changed from 1.1 (record "Runs I1 to I3, R19 to R28: idle power and the clocks gated in idle", block specification
sections 9.3, 9.4 and 9.6, review rows DR-10 to DR-12):

* Each SRAM has a clock gate at its pin, enabled by the bank's registered
  chip enable, at the end of a branch of BUFx12f buffers; the flow sizes the
  gates as ICGx8DC, so that the pins still lead the lane registers.
* Five more gates stop the CSI input register (enabled by `csi_tvalid`), the
  ratio pipeline, the history write path with the SRAM input registers, the
  result data and the read scheduler with the history read side. Valid bits,
  occupancy, strobes, the ready logic, slot-valid bits and the interlock
  stay on the free clock, and one assertion per group checks that no data
  reaches a closed gate.
* After the trees are built, hclk is delayed at its pin to the core_clk
  registers and an early gated branch is delayed ahead of its gate.
* An idle testbench of its own (tests/idle) is an extra bench of the
  sign-off configuration. `make power-idle` measures the idle window on the
  final netlist, `make trace-compare` traces every port against release 1.1
  on every run of both testbenches (15 of 15 match), and `make report-gates`
  times every gate's enable.

The table below compares the releases. 1.1's figures are R18's (S24 final,
S25 recovered, idle I1), 1.2's are R28's (S29 final, S30 recovered, idle
I3). Idle power is the project's own `make power-idle`, workload power the
sign-off command's, both grouped by `scripts/power_groups.py`, in mW at TT
on the final databases. Hold buffers are counted by `make report-hold` on
the recovered database and leakage by corner comes from the Vt-mix note.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Idle: SRAM clock pins | 58.107 mW | 0.000 mW |
| Idle: clock tree and gates | 3.954 mW | 0.767 mW |
| Idle: registers | 6.820 mW | 0.459 mW |
| Idle: combinational logic | 0.000 mW | 0.001 mW |
| Idle: other than leakage | 68.881 mW | 1.228 mW |
| Idle: leakage, cells + SRAMs | 0.129 + 2.062 mW | 0.121 + 2.062 mW |
| Workload: SRAM clock pins (Liberty) | 58.107 mW | 3.162 mW |
| Workload: other SRAM power (Liberty) | 0.073 mW | 0.050 mW |
| Workload: clock tree and gates | 7.972 mW | 6.602 mW |
| Workload: registers | 19.876 mW | 18.308 mW |
| Workload: combinational logic | 10.721 mW | 10.851 mW |
| Workload: leakage, cells + SRAMs | 0.090 + 2.062 mW | 0.086 + 2.062 mW |
| Workload: IR estimate, apart | 64.0 mW | 64.0 mW |
| Workload total, final / recovered | 162.9 / 162.7 mW | 105.1 / 104.9 mW |
| Clock power, sign-off, final | 7.97 mW | 6.60 mW |
| Leakage at SS after recovery, cells + SRAMs | 0.403 + 2.062 mW | 0.401 + 2.062 mW |
| Leakage at TT after recovery, cells + SRAMs | 0.049 + 2.062 mW | 0.049 + 2.062 mW |
| Leakage at FF after recovery, cells + SRAMs | 0.031 + 2.062 mW | 0.030 + 2.062 mW |
| Placed standard cells (sign-off) | 75,801 | 77,808 |
| Clock gates | 7 | 28 |
| Hold buffers, CSI pads included | 925 | 2,411 |
| of them at the SRAM write pins | 372 | 1,666 |
| register to register, core_clk / hclk | 30 / 294 | 321 / 193 |
| Standard-cell area (sign-off) | 11,674.6 um2 | 11,854.2 um2 |
| Worst setup at SS, func, final / recovered | +24.3 / +15.1 ps | +23.8 / +18.1 ps |
| Worst setup at SS, shift, final / recovered | +4.48 / +4.48 ns | +4.50 / +4.50 ns |
| Worst hold at FF, func, final / recovered | +2.3 / +2.3 ps | +2.5 / +2.5 ps |
| Worst hold at FF, shift, final / recovered | +2.3 / +2.3 ps | +2.5 / +2.5 ps |
| Vt mix after recovery, SLVT / LVT / RVT | 4.4% / 21.4% / 74.2% | 3.9% / 20.6% / 75.4% |

The workload's power falls by 57.8 mW, almost all of it at the SRAM clock
pins, because a bank now takes an edge only when it is read or written. The
hold buffers rise by 1,486: the SRAM input registers now sit behind the
write path's gate, whose branch reaches them at about the time the bank
gates reach the SRAM pins at FF, so nearly every SRAM write pin takes one
or two buffers (record "Runs I1 to I3, R19 to R28: idle power and the clocks gated in idle", section 7). No new group of hold
buffers appears.

The sign-off command was then run with `--release`, which allows nothing
open, on the recovered configuration in a clone of commit 650670d (1fc6069
with S29's and S30's record): SIGNOFF PASS, 30 passed, record 19 of 19 (run S32). A
draw of DRC windows with seed 4 on the recovered database (run S31) found
no violation. CI passed from a fresh clone of 650670d with an empty `HOME`
(run C9, 8 passed in 1,224 s), and again from a fresh clone of 62ad71d, the
last commit before this record (run C10, 8 passed in 1,073 s).

Open, or not judged, in release 1.2 (several closed or changed in 1.3):

* The sign-off command's DRC ran on a sample of 92 of the die's 459
  windows in each run (S29, S30, and S31 with another seed). The other
  windows were not checked. The SRAMs have no layout in the GDS, so the
  SoC's DRC and LVS must cover them.
* The SRAMs have typical views only, so every figure through them (SRAM
  path slack, the worst hold path at the SRAM write pins, the SRAM clock
  lead, power and IR drop) is an estimate.
* The sign-off command's power check takes its activity from the locked
  testbench only, so the idle power is the project's own measurement, on
  one run of the idle testbench, on the final netlist. The recovered
  database's idle power was not measured.
* Hold buffers rose from 925 to 2,411, 1,666 of them at the SRAM write
  pins; the write path's branch was not delayed against the SRAM pins. The
  gated core branches arrive 4 to 10 ps after the free registers at FF.
* Two control mutants (93, 105) and one other (5) survive in the sign-off
  command's draw, besides one set aside and one proved equivalent. None
  changes an output at two lanes, and the bench at four lanes kills the two
  in the write queue (record "Mutant survivors of the sign-off").
* The equivalence proof holds scan off, and the scan flush leaves out logic
  that only feeds D pins. The port traces against release 1.1 are two-state
  and start from zero.
* The hand-off views were not read back on R28 (`make readback-views`), and
  the latest `scan_en` arrival rose from 0.90 to 1.24 ns at SS, which no
  check bounds (integration notes, section 6.3).
* Five lockup latches keep their place away from their launching flop, as
  in release 1.1.

## Release 1.1

Release 1.1 is commit 6f3b12b, the commit of the signed-off `make signoff`
call (runs S24 and S25, flow run R18). It changes the flow only: the RTL,
outline, pins, macros, budgets, uncertainties, derates and the testbench are
those of release 1.0. It is rebuilt from its own commit: `git checkout
6f3b12b`, an empty `build/`, and `make signoff`.

What changed from 1.0 (record "Runs R14 to R16: hold repair by call and by group"):

* Each hold repair runs only where an end misses its margin, and keeps
  nothing in hand beyond it. On R13 the route stage's two calls had
  inserted 3,101 buffers for 19 ends.
* Once the clock trees are built, each scan chain segment is walked again
  in the order of the tree, so that chain neighbours share their clock
  path. The chains keep their flops, first and last flops and 32 lockup
  latches, and a latch whose launching flop changes moves beside it.
* The SRAM clock branch gets no trim buffer, so the SRAMs' clock leads the
  lane registers by 24.4 to 27.4 ps at FF (12.6 to 16.9 ps in 1.0).
* The hold margins by stage (8, 8 and 5 ps) are derived in the block specification,
  section 10.6. The recovery runs two more rounds of each flavour and keeps
  the buffer trees of `scan_en` and `scan_mode`, whose slew it can't see
  under case analysis (run S21 failed on that, record "Runs S20 to S28: sign-off of release 1.1").

The table below compares the releases. 1.0's figures are R13's (S14 final,
S15 recovered), 1.1's are R18's (S24 final, S25 recovered). Hold buffers
are counted by `make report-hold` on the recovered database, leakage by
corner comes from the Vt-mix note of `make handoff`, and slack and power
from the sign-off runs.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold buffers, CSI pads included | 7,979 | 925 |
| of them SI within a chain segment | 4,080 | 23 |
| SI after a lockup latch | 0 | 0 |
| `scan_in` ports | 47 | 44 |
| CSI inputs | 232 | 126 |
| SRAM write pins | 2,178 | 372 |
| Register to register, core_clk | 927 | 30 |
| Register to register, hclk | 444 | 294 |
| AHB inputs | 71 | 36 |
| Placed standard cells (sign-off) | 82,609 | 75,801 |
| Standard-cell area (sign-off) | 12,265.8 um2 | 11,674.6 um2 |
| Utilization of the core (sign-off) | 54.4% | 53.0% |
| Leakage at SS after recovery, cells + SRAMs | 0.420 + 2.062 mW | 0.403 + 2.062 mW |
| Leakage at TT after recovery, cells + SRAMs | 0.051 + 2.062 mW | 0.049 + 2.062 mW |
| Leakage at FF after recovery, cells + SRAMs | 0.032 + 2.062 mW | 0.031 + 2.062 mW |
| Vt mix after recovery, SLVT / LVT / RVT | 3.9% / 20.2% / 75.9% | 4.4% / 21.4% / 74.2% |
| Worst setup at SS, func, final / recovered | +22.3 / +11.0 ps | +24.3 / +15.1 ps |
| Worst setup at SS, shift, final / recovered | +4.48 / +4.48 ns | +4.48 / +4.48 ns |
| Worst hold at FF, func, final / recovered | +8.9 / +8.6 ps | +2.3 / +2.3 ps |
| Worst hold at FF, shift, final / recovered | +8.9 / +8.6 ps | +2.3 / +2.3 ps |
| Power on the workload at TT, final / recovered | 163.4 / 163.1 mW | 162.9 / 162.7 mW |
| Clock power at TT, final | 7.99 mW | 7.97 mW |

Hold at FF is thinner in 1.1 because no repair pads an end beyond its
margin. The worst hold path of both configurations is an SRAM write pin at
+2.3 ps, an estimate on the SRAM's typical view. The standard cells leak 4%
less at SS. Recovery still stops at its 15 ps setup floor on the ratio unit
and the FFT and window multipliers, which only an RTL change would move
(record "Runs R14 to R16: hold repair by call and by group", section 6).

The sign-off command was then run with `--release`, which allows nothing
open, on the recovered configuration in a clone of commit de3247e (6f3b12b
with S24's and S25's record): SIGNOFF PASS, 30 passed, record 19 of 19
(run S26). Two more draws of DRC windows on the recovered database (runs S27
and S28, seeds 2 and 3) found no violation, and the three draws together
checked at least 182 distinct windows of the die's 459. CI passed from a
fresh clone of de3247e with an empty `HOME` (run C8, 8 passed in 1,059 s).
The record is "Runs S20 to S28: sign-off of release 1.1".

## Release 1.0

Release 1.0 is commit c60a40e, signed off by runs S14 and S15 and released
with `--release` in runs S16 and S17 (record "Runs S11 to S17: sign-off of run R13"). It is
rebuilt from its own commit: `git checkout c60a40e`, an empty `build/`,
and `make signoff`, which rebuilds synthesis, the flow, the recovery and the
hand-off views of that release and signs them off.

Open, or not judged, in release 1.1 (several closed or changed in 1.2):

* The sign-off command's DRC ran on a sample of 92 of the die's 459
  windows in each run, at least 182 distinct windows in the three draws of runs
  S25, S27 and S28. The other windows were not checked. The SRAMs have no
  layout in the GDS, so the SoC's DRC and LVS must cover them.
* The SRAMs have typical views only, so every figure through them (SRAM
  path slack, the SRAM clock lead, power and IR drop) is an estimate.
* Two control mutants survive in the sign-off command's draw. Neither
  changes an output at two lanes (record "Mutant survivors of the sign-off").
* The equivalence proof holds scan off and leaves the scan outputs out, and
  the scan flush leaves out logic that only feeds D pins.
* The views were checked in orientation R0 only, and the read-back compares
  no minimum period, insertion delay, pin capacitance or transition limit.
* The idle power has not been measured (integration notes, section 7.1).
* Of the remaining hold buffers, 294 serve one bank of `hclk` registers
  whose gated clock branch arrives 36 ps after its source bank's at FF;
  the branches were not balanced by hand. Five lockup latches whose
  launching flop stayed keep their place 83 to 136 um from it.

## Open in release 1.4.1

* The hold buffers and other figures of the flow follow its course, which
  each netlist and each flow edit changes: runs R43 to R49 gave 403 to
  1,303 hold buffers. R49's 27 between core_clk registers stand 3 under
  the bound of 30; in R47 there were 280, and that cause was not traced.
* Setup at SS is +23.3 ps on the final database and +17.2 ps on the
  recovered one; hold at FF is +2.3 ps on both, at an SRAM address pin.
* The workload's power at TT is 106.3 mW on the final database (1.3.1:
  105.4 mW), 7.84 mW of it in the clock tree (6.73 mW), which was not
  traced.
* The sign-off command takes the `hresetn` crossing into the AHB slave's
  valid and ready flops on its reason (scheme other) and does not verify
  it. The release window is held by the timer's recovery and removal checks
  at the three flops that the pin clears and by setup and hold at the ready
  flop. The bench releases `hresetn` 1.45 ns after an hclk edge, outside
  that window, in a simulation without delays, so it runs the cycles after
  the release but not the window itself. The ready flop samples the pin as
  data, so a fall within its setup and hold window takes effect at that
  edge or the next and may leave the flop metastable for part of a cycle,
  as the asynchronously asserted internal reset does at the slave's other
  flops; no check covers it.
* The hand-off read-back leaves `hresetn` out of its port timing
  comparison, so its recovery, removal, setup and hold arcs in the Liberty
  views are not compared with the block.
* `make trace-compare` does not compare `test=hclk_reset` and
  `test=both_resets` after their first difference from release 1.1.
* No DRC draw beyond the sign-off runs' own sample was made: the sign-off
  command's DRC ran on 92 of the die's 459 windows in each of S53 and S54.
  The SRAMs have no layout in the GDS, so the SoC's DRC and LVS must cover
  them.
* The SRAMs have typical views only, so every figure through them (SRAM
  path slack, the worst hold path at the SRAM pins, the SRAM clock lead, the
  write data lag, power and IR drop) is an estimate.
* The sign-off command's power check takes its activity from the locked
  testbench only, so the idle power is the project's own measurement, on
  one run of the idle testbench, on the final and the recovered netlist.
* Two control mutants (93, 105) and one other (5) survive in the sign-off
  command's draw, besides one set aside and one proved equivalent. None
  changes an output at two lanes, and the bench at four lanes kills the two
  in the write queue (record "Mutant survivors of the sign-off").
* The equivalence proof holds scan off, and the scan flush leaves out logic
  that only feeds D pins. The port traces against release 1.1 are two-state
  and start from zero.
* The clock check bounds clock slew by the constraints' 200 ps at SS and FF
  only; the 60 ps limit at TT is the sign-off command's (26.2 ps in S53).

## Status

RTL freeze was declared at commit e8f2de4, lifted for the idle clocking of
release 1.2 and declared again at commit 1fc6069, and lifted for the repair
of the AHB slave in an hclk reset of release 1.4 and declared again at commit
c6eb6cf, and lifted for the repair of the slave's ready output of release
1.4.1 and declared again at commit 0506272; releases 1.3 and 1.3.1 changed
the flow only. The outline stays at W 266.706 um by H 166.590 um with a notch of
120.042 um by 66.690 um (core 35,494 um2), as the block specification
section 7.1 states and the locked die-area goal holds. signoff/pending holds
no row.

Closed: the specification, review table, interlock models, reference model,
RTL at full size, testbench at two to five lanes, the idle testbench,
constraints of both modes, every flow stage from synthesis to GDS with a
clean router report, the leakage recovery, the hand-off views with the
Vt-mix note, the project's own checks, releases 1.0 (S14 to S17), 1.1 (S24
to S28) and 1.2 (S29 to S32), and for release 1.3 the diagnosis of the hold
buffers on R28, the skew plan in the block specification and the tree built
to it, hold buffers under release 1.1's counts in all, at the SRAM write
pins and between core_clk registers, and one `make signoff` call that signs
off the final and the recovered database (S35, S36) with the hold bounds,
the idle power of both databases, the read-back of the views and the
`scan_en` and `scan_mode` limits among its own checks, with `--release`
passing on the recovered configuration (S37), and for release 1.3.1 the
write data registers on a branch of their own with one delay at its root,
the clock tree's power within 5% of release 1.2's, the leakage and Vt mix of
the recovered database under 1.2's, and one `make signoff` call that signs
off both databases with every own check passing (S40, S41), with
`--release` passing on the recovered configuration (S42), and for release
1.4 the AHB slave that takes nothing while `hresetn` is low and records an
address phase from the first edge after its rise, with the pin's release
timed against hclk, the documents' bounds on the crossings, the clock range
and the sweep fill, and for release 1.4.1 the AHB slave whose `hreadyout`
changes only at an hclk edge, the configuration stages' lags, and one `make
signoff` call that signs off the final and the recovered database (S53,
S54) with every own check passing. Release 1.4's call (S48, S49) failed 5 of
its own checks, so release 1.4 is not signed off. The testbenches and
reference model are locked; the locked testbench changed in releases 1.4
and 1.4.1 (`test=hclk_reset`), and the project's copy equals it.

## Own checks

The sign-off command is not copied, wrapped or tested here. The project's
own scripts cover what it does not measure, and `make signoff` runs the
command on the final and the recovered database and then these scripts.
Each of them has been seen to fail on a damaged input, and each report
fails where a figure can't be read.

| Target | Checks |
|---|---|
| `make scan-flush` | shift through all 16 chains of the scan-inserted netlist, chain lengths and balance |
| `make xcheck` | four-state simulation from X, every control output known after reset |
| `make check-floorplan` | outline, utilization on the notched core, keep-outs, pin sides and CSI order, macros, chains, layers, no signal wire in the notch |
| `make check-clocks` | insertion delay and skew of both clocks, SRAM clock lead against its window, slew at every clock-tree pin, at SS and FF and in both modes; latest arrival of `scan_en` at the scan flops and clock gates and of `scan_mode` against limits, and the lead and hold that the test program needs around the clock edges |
| `make check-flow` | SDC matches, constrained endpoints, slack in both modes at SS and FF, placement, supplies, routed nets, every marker of the router's report |
| `make vt-mix` | instance share of each Vt flavour |
| `make equiv` | equivalence of the last netlist of the flow with the RTL |
| `make bench-lanes` | the twelve bench runs at three, four and five lanes |
| `make report-hold` | hold buffers by repair call (from the stage logs) and by endpoint group, with area and leakage at SS; fails above release 1.1's counts in all (925), at the SRAM write pins (372) and between core_clk registers (30), each bound a make variable |
| `make report-hold-paths` | for sampled hold buffers of each group, the clock arrivals at the launching and capturing pins at FF, the hold requirement and the data delay with and without the buffers (a report) |
| `make report-clock-groups` | clock arrival of each sink group against the free core_clk registers at SS and FF, extracted (a report) |
| `make power-idle` | idle power by group at TT on a sign-off run's netlist (`POWER_RUN`, final by default), from the idle testbench's window; with `IDLE_TARGET=1` (as in `make signoff`, on the final and the recovered database) fails unless the power other than leakage is below the leakage |
| `make power-workload` | the sign-off command's workload power grouped the same way (a report) |
| `make report-gates` | setup at SS and hold at FF at every clock gate's enable, extracted (a report) |
| `make trace-compare` | every port of the RTL against release 1.1 (6f3b12b) at every time step, over every run of the locked and idle testbenches, but for the runs listed in `TRACE_DIFFERS`, which must equal the reference up to a first difference at one named output, high while a reset is low, and are not compared after it; `make trace-compare-selftest` shows it failing on perturbed traces and on listed runs that differ elsewhere or not at all |
| `make readback-views` | the hand-off LEF and Liberty views read back: pins, notch, obstructions, feed points on pins, port timing against the block, every input pin's capacitance against the extracted port net at SS and FF, and the block's least period and pulse width per clock; in `make signoff`, and `make readback-views-cases` shows it failing on damaged Liberty copies |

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
| `make power-idle` | idle power by group, after `make signoff-final` |
| `make trace-compare` | port traces of the RTL against release 1.1 |
| `make ci` | the CI test command |

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off checks lock, design, bench, coverage and mutants, the
bench at three to five lanes, the flow
at full size as far as it goes, the equivalence proof of the last netlist,
the early sign-off check on the placed design and the floorplan check, and
ends with a line `N passed, N failed`.
