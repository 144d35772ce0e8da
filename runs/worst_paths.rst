.. ===========================================================================
.. worst_paths.rst   Worst paths of R8 and R13, gate enables of R28
.. ===========================================================================

======================================================
Runs R8 and R13: worst paths of the recovered database
======================================================

The recovered databases of runs R8 (commit 58ca69e) and R13 (commit c60a40e)
were timed one corner to a session, SS or FF, as sign-off times them. R12
(commit f4c0c75, run table at a527094), which R13 follows with one change of
the floorplan, was timed the same way and is given beside R13. Each session
extracts the routed parasitics with the platform's rules, then reads the SDC
with the tree marked as built and propagated clocks, so that the port
budgets count from the extracted mean clock arrival. The 20 worst setup
paths at SS and the 20 worst hold paths at FF were read in the functional
mode, and the worst of the shift mode beside them. Figures marked "session"
below come from these sessions, and figures marked "log" from the flow's own
stage reports. On R13 both agree on the worst setup slack at SS (+15.04 ps)
and the worst hold slack at FF (+9.20 ps).

1 Worst paths of R8
===================

In R8 the 20 worst setup paths at SS were 15 paths into ``scan_out``
(+4.93 to +16.60 ps) and 5 from ``csi_tvalid`` into the ingest data
registers (+6.09 to +17.34 ps). The 20 worst hold paths at FF were shift
paths between neighbours on a chain (+8.70 to +11.85 ps), timed in both
modes because the case analysis on ``scan_en`` does not disable the SI
check. The worst of each group is given in the table below (session).

==================== =========== =========== =========================================
Group                Setup, SS   Hold, FF    Limit
==================== =========== =========== =========================================
``scan_out`` ports   +4.93 ps    +43.66 ps   hold buffers between an hclk flop and the
                                 (shift)     pin
CSI inputs           +6.09 ps    +26.36 ps   hold buffers behind the load mux
``res_tready``       +36.86 ps   +30.88 ps   hold buffers on the select logic
``scan_in`` ports    +45.32 ps   +24.69 ps   not limiting
SRAM read            +198.96 ps  +127.62 ps  not limiting, estimate
SRAM write           +239.72 ps  +13.82 ps   50 ps SRAM hold, estimate
Shift paths into SI  none        +8.70 ps    hold repair margin
==================== =========== =========== =========================================

Every chain ended on its hclk flops. The functional mode bounds a path from
an hclk flop to ``scan_out`` by the crossing's 740.7 ps without clock
latency, less the 400 ps output budget, while the shift mode checks its hold
against the mean ``core_clk`` arrival, 66 to 86 ps later than the hclk
flops' clock at FF. Hold repair closed that gap with 7 to 9 buffers on every
chain (126 in all), which left 4.93 ps of the setup bound. A few lines of the
worst path are given below.

::

     2    1.82   44.84   97.63   97.63 v u_config_sync.committed_q[73]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_R)
     1    0.69    8.69   17.43  203.05 v hold16055/Y (BUFx2_ASAP7_75t_SL)
     1    1.18    9.62   20.34  223.45 v output7702/Y (BUFx3_ASAP7_75t_L)
                        740.70  740.70   max_delay
                       -400.00  340.70   output external delay
                                  4.93   slack (MET)

The CSI paths ran from ``csi_tvalid`` through its select logic (45 and 17
loads) and the load mux into ``u_ingest.data_q[33]``, 234.5 ps of cells in
all. Three hold buffers stood after the mux, where they served the hold path
from ``csi_tdata[33]`` but delayed the late select as well. In all, 301 hold
buffers stood in front of the 128 data registers. ``res_tready`` had two
hold buffers on its select logic in the same way.

2 Changes in the flow
=====================

2.1 Chain ends
--------------

Commit 2396acc stitches each chain out along one half of its wedge, through
its hclk flops, and back along the other half, so that it starts and ends on
a ``core_clk`` flop. A lockup latch stands at each change of domain (32 in
all, ``scan_lockup_<chain>_<n>``), and a chain never ends on the first stage
of a synchronizer. No scan port then meets an hclk flop, and the crossing
entry that excused hclk flops at ``scan_out`` was removed. Runs R9 to R11,
which led to this order, are recorded in the run record "Runs R9 to R13:
router markers at the notch and scan ends".

2.2 Hold delay on the CSI data inputs
-------------------------------------

Commit f4c0c75 adds two procedures for the tree, route and ECO stages. The
first puts buffers behind the port buffer of every ``csi_tdata`` input, a
round at a time, until each input has the stage's hold margin (10 ps on
placed wires, 8 ps on global routes), ahead of the load mux where the select
path does not pass. The second holds the logic behind ``csi_tvalid``,
``csi_tlast``, ``csi_tuser`` and ``res_tready`` with ``set_dont_touch``
during every hold repair, both its cells and its nets, as well as the nets
into the registers that ``csi_tdata`` loads. Trials on R8's placement had
shown that with only the nets held the repair moved on to the port nets, then
to the data register inputs and then resized a buffer on the select path, so
every one of these is held. No margin, budget or derate changed.

2.3 Recovery timed as sign-off times it
---------------------------------------

Commit 333671d makes the recovery stage read the SDC after extraction and
sets its setup floor to 15 ps, as derived in the Genzano-DVE block
specification, section 10.5, and recorded in the run record "Runs V2 and V3:
recovery with constraints read late". R8's
recovery ran with a floor of 30 ps and read the worst CSI input path at
-0.11 ps, where the session reads +6.09 ps.

3 Worst paths of R13
====================

R13 is R12 with one change of the floorplan. The M4 obstruction over the
notch stays at the notch edge, with a window in front of each CSI pin only,
as recorded in the run record "Runs R9 to R13: router markers at the notch
and scan ends". The change moved global placement, so every later stage
placed and repaired afresh. The 20 worst setup paths at SS and the 20 worst
hold paths at FF of R13's recovered database fall into the groups of the
table below (session). The last column gives the slack of the same
endpoints on the final database, before recovery.

====================================== ===== =================== ===================
Group                                  Paths Slack, recovered    Slack, final
====================================== ===== =================== ===================
Setup, lane FFT twiddle and butterfly   11   +15.08 to +16.12 ps +29.74 to +65.63 ps
Setup, lane power                        3   +15.34 to +16.16 ps +40.59 to +46.70 ps
Setup, ratio unit                        2   +15.07 to +15.51 ps +46.18 to +76.27 ps
Setup, lane window multiply              1   +15.63 ps           +39.25 ps
Setup, tracker                           1   +15.51 ps           +62.92 ps
Setup, history write data                1   +15.04 ps           +153.39 ps
Setup, clock gate enable                 1   +15.22 ps           +102.62 ps
Hold, SI pins of chain neighbours       20   +9.20 to +11.29 ps  +9.50 to +11.29 ps
====================================== ===== =================== ===================

The hold paths split as 13 in the lanes, 3 in the active set of
``u_config_sync``, 2 in ``u_history``, one in the combiner and one in the
ratio unit. In R12 the 20 setup paths were 9 in the lane FFT, 6 in the ratio
unit, 3 in the lane window, one in the lane power and one in the combiner,
at +15.48 to +16.52 ps, and the 20 hold paths lay at +9.18 to +11.24 ps.

3.1 Paths at the recovery floor
-------------------------------

Eighteen of the 20 setup paths are a multiply or a wide sum that fills the
cycle with logic, in the lane FFT, the lane power, the ratio unit's
reciprocal, the Hann window and the tracker of ``u_peak``. They hold 7 to 19
cells after the launching flop, 640 to 666 ps of cell delay with the
clock-to-output, and no more than 8 ps of wire. The 22 ps uncertainty and
the 5% derate on the clock branches below the common point stand against
them as well. All 20 setup paths of R12 were of this kind.

The other two are new in R13. The worst path runs from the write queue of
``u_history`` into the SRAM write data register ``sram_data[561]``, as given
below. The queue's data bit is fanned out to the bank mux through six
repeaters, with slews up to 122 ps, ahead of two AO32 gates, and all nine
cells are RVT after recovery. The path carries 33.5 ps of wire. The two
flops share only the top two buffers of the tree, so with the derate the
capture clock arrives 62 ps ahead of the launch clock, of which the
pessimism removal gives back 15 ps.

::

                 35.50    1.75  341.03 ^ u_history.u_write_queue.entry_data[113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     1    0.62   29.01   85.52  426.54 v u_history.u_write_queue.entry_data[113]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     4    7.71  122.14   77.09  682.12 ^ rebuffer2768/Y (INVx1_ASAP7_75t_R)
     9   12.92   72.92   74.36  857.05 ^ rebuffer8427/Y (BUFx3_ASAP7_75t_R)
     1    0.60   22.33   39.85  964.71 ^ u_history._10033_/Y (AO32x1_ASAP7_75t_R)
                 28.26    1.10 1019.34 ^ u_history.sram_data[561]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                        -22.00  997.34   clock uncertainty
                         15.05 1012.39   clock reconvergence pessimism
                        -32.60  979.79   library setup time
                                 15.04   slack (MET)

The second runs from the core reset synchronizer into the enable of the
clock gate ``u_profile_sync.u_buffer_gate``, through the reset fan-out (an
OR2x6 with 19 loads and four repeaters, all LVT). The gate hangs three
buffers below the root, so its clock arrives 189 ps before that of the
synchronizer flop, and its setup check takes 72.7 ps. On the final database the two paths read
+153.39 and +102.62 ps, so recovery took them down to its floor in the same
way as the datapath.

These paths are set by two margins of the flow. The setup repair of the tree
and route stages stops at 15 ps on placed wires and 10 ps on global routes,
which left the final database at +17.06 ps (log, +16.39 ps in R12). Recovery
then swaps cells to slower flavours until a path would fall under its 15 ps
floor, and took the 20 endpoints from +29.74 to +153.39 ps down to +15.04 to
+16.16 ps. Run W1, made on R12, recovered R12's final database again with a
floor of 30 ps. Its 20 worst setup paths lay at +16.83 to +20.84 ps in the
same units, and leakage at SS rose from 2.490 to 2.520 mW (log). A higher
floor therefore buys at most about 2 ps on the worst path of R13, because
the final database itself stands at +17.06 ps. Past that, the paths would
need a higher setup repair margin, more SLVT cells or another pipeline
stage.

Nothing was changed for them. The ratio unit's stages are fixed by the
18-cycle bound from an accepted beat to the first history write, and the
lane pipeline by the RTL freeze. The floor of 15 ps is derived in section
10.5 of the block specification, and the setup target is met with the full
22 ps uncertainty and 5% derate. The write data path and the clock gate
enable meet the same floor and were left as they are.

3.2 Ports and crossings
-----------------------

None of the port paths is among the 20 worst, as in R12. At SS after
recovery ``res_tready`` keeps +17.34 ps (into ``u_result.res_tlast``), the
CSI inputs +21.32 ps (``csi_tvalid`` to ``u_ingest.data_q[23]``),
``scan_out`` +50.57 ps and ``scan_in`` +65.94 ps, where R12 kept +21.36,
+23.90, +42.99 and +60.31 ps. On the final database the same groups read
+28.18, +75.52, +103.64 and +66.05 ps, so recovery again turned most of that
margin into leakage. The ``csi_tdata`` inputs carry 107 ``csi_hold`` buffers
(104 from the tree stage, 3 from the route stage, log), where R12 had 157,
and keep +18.69 ps of hold at FF (into ``u_ingest.data_q[127]``).
``csi_tvalid`` into the data registers keeps +22.19 ps. The data inputs are
therefore now the tighter of the two, while in R12 they kept +26.53 ps
against +21.53 ps on ``csi_tvalid``. The crossing from hclk into
``u_profile_sync.response_q`` keeps +20.46 ps against its 740.7 ps bound,
down from +101.57 ps before recovery (R12 +31.01 ps). The SRAM read path
keeps +150.19 ps at SS and the SRAM write hold +11.90 ps at FF (``wd_in`` of
bank 0), both estimates on the typical-only SRAM view.

3.3 Shift paths at the hold margin
----------------------------------

The 20 worst hold paths run from the QN pin of one scan flop straight into
the SI pin of its neighbour, with no cell between them, as in R12. The two
flops hang on different leaf buffers, so the derate on the branches below
their common buffer, the 8 ps uncertainty and 5.5 to 7.9 ps of library hold
stand against a clock-to-QN of 26 to 41 ps. The worst is given below.

::

                 14.62    0.85  152.20 ^ gen_lane[1].u_lane.gen_stage[2].u_stage.gen_eighth.u_twiddle.out_real[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     3    1.87   20.16   39.25  191.45 v gen_lane[1].u_lane.gen_stage[2].u_stage.gen_eighth.u_twiddle.out_real[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 20.16    0.15  191.60 v gen_lane[1].u_lane.gen_stage[3].u_stage.delay_real[0][7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                 16.18    0.67  186.26 ^ gen_lane[1].u_lane.gen_stage[3].u_stage.delay_real[0][7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          8.00  194.26   clock uncertainty
                        -17.81  176.45   clock reconvergence pessimism
                          5.95  182.40   library hold time
                                  9.20   slack (MET)

The hold repair of the tree and route stages put no buffer on these paths
(margins of 10 ps on placed wires and 8 ps on global routes), and the ECO
stage repairs only below 5 ps. A larger hold margin would move them by one
buffer each, at a cost in leakage over the whole block. They were left as
they are because the 8 ps uncertainty is already in the constraints. The
shift mode times the same paths and reads the same 20, and its worst setup
slack is +4,480.69 ps at SS (R12 +4,475.55 ps), on the half-cycle path from
``u_regs.mask_q[73]`` into the lockup latch ``scan_lockup_1_1`` at the end
of chain 1's hclk flops.

3.4 Hold buffers without a violation
------------------------------------

This trial was made on R12. In the shift mode on global routes the route
stage of R12 found no endpoint under its 8 ps hold margin (worst +9.85 ps at
FF, log) and still inserted 1,584 hold buffers and resized 808 cells,
because the repair pads endpoints that meet hold narrowly. That is 22% of
R12's 7,230 hold buffers, and it moved the worst hold slack on global routes
only from +9.85 to +10.04 ps. The ECO stage already repairs a side only when
it misses the margin. Run W2 repeated R12 from the tree stage's database
with the same guard on the route stage's shift repair, through recovery. The
table below compares it with R12 (log, worst slacks from the session).

=============================== ============ ============
Figure                          R12          W2
=============================== ============ ============
Hold buffers                    7,230        5,646
Design area                     23,615 um2   23,476 um2
Worst setup, SS, recovered      +15.48 ps    +15.03 ps
Worst hold, FF, recovered       +9.18 ps     +9.02 ps
Leakage at SS, recovered        2.490 mW     2.480 mW
Router markers                  0            0
=============================== ============ ============

The worst hold path of W2 is the same ``real_clamp_q[5]`` path, so the
padding did not hold up the paths of section 3.3. The hold repair of the
functional mode on global routes inserted 1,523 buffers for 48 endpoints
under its margin in both runs and was not examined. The flow was not changed,
because the database to be signed off is R13, which keeps R12's stage
scripts apart from the floorplan.

In R13 the route stage's shift repair again found no endpoint under the
margin (worst +9.82 ps at FF, log) and inserted 1,711 hold buffers and
resized 517 cells, 22% of R13's 7,872 hold buffers. The functional repair on
global routes inserted 1,390 buffers for 19 endpoints under its margin. W2
was not repeated on R13.

4 Before and after
==================

The figures of R8, R12 and R13 are given in the table below. R8 is the
database of commit 58ca69e with R8's recovery (floor 30 ps), R12 that of
commit f4c0c75 and R13 that of commit c60a40e, both with a recovery floor of
15 ps.

=================================== ================== ================== ================== ========
Figure                              R8 (58ca69e)       R12 (f4c0c75)      R13 (c60a40e)      Source
=================================== ================== ================== ================== ========
Worst setup, func, SS               +4.93 ps           +15.48 ps          +15.04 ps          session
Its endpoint                        ``scan_out[1]``    lane 0 window      history write data
``scan_out`` ports, setup SS        +4.93 ps           +42.99 ps          +50.57 ps          session
CSI inputs, setup SS                +6.09 ps           +23.90 ps          +21.32 ps          session
``res_tready``, setup SS            +36.86 ps          +21.36 ps          +17.34 ps          session
``scan_in`` ports, setup SS         +45.32 ps          +60.31 ps          +65.94 ps          session
Ratio unit, setup SS                +20.25 ps          +15.69 ps          +15.07 ps          session
Lane window, setup SS               +21.55 ps          +15.48 ps          +15.63 ps          session
Lane FFT, setup SS                  +23.21 ps          +15.51 ps          +15.08 ps          session
Lane power, setup SS                +27.70 ps          +15.52 ps          +15.34 ps          session
Combiner, setup SS                  +36.97 ps          +16.31 ps          +16.28 ps          session
Peak and tracker, setup SS          +28.15 ps          +16.64 ps          +15.51 ps          session
SRAM read, setup SS (estimate)      +198.96 ps         +125.00 ps         +150.19 ps         session
Worst setup, shift, SS              +4,658.61 ps       +4,475.55 ps       +4,480.69 ps       session
Worst hold, FF, both modes          +8.70 ps           +9.18 ps           +9.20 ps           session
CSI inputs, hold FF                 +26.36 ps          +21.53 ps          +18.69 ps          session
SRAM write, hold FF (estimate)      +13.82 ps          +16.45 ps          +11.90 ps          session
Hold buffers                        8,995              7,230              7,872              session
``csi_hold`` buffers                0                  157                107                session
Lockup latches                      16                 32                 32                 log
Cells and SRAMs, no taps or fillers 83,513             82,182             82,625             log
Recovery floor, setup               30 ps              15 ps              15 ps              log
Recovery stage, worst setup SS      -0.11 ps           +15.48 ps          +15.04 ps          log
Leakage at SS, before recovery      2.750 mW           2.650 mW           2.690 mW           log
Leakage at SS, after recovery       2.550 mW           2.490 mW           2.480 mW           log
SLVT and RVT after recovery         6.0%, 73.7%        4.5%, 75.8%        3.9%, 75.9%        log
Sign-off, setup SS                  +7.5 ps (S10)      not read           +22.3 ps (S14)     sign-off
Sign-off, hold FF                   +8.5 ps (S10)      not read           +8.9 ps (S14)      sign-off
=================================== ================== ================== ================== ========

The rows of the groups take the worst path into the unit's registers, of any
length. R13 differs from R12 only in the floorplan, which moved the
placement, so the changes between the two columns come from placement and
repair and not from a change of method. An earlier session on R8 with both
corners loaded read the port paths up to 0.37 ps tighter at SS (CSI inputs
+5.73 ps) and up to 1.2 ps tighter at FF, and the paths between registers
the same.

5 Not run, and not checked
==========================

The last two rows of the table above come from run S14, the sign-off of
R13's final database in the run record "Runs S11 to S17: sign-off of run R13".
On the recovered database (S15) sign-off read +11.0 ps of setup at SS and
+8.6 ps of hold at FF. The whole sign-off of R12 (S13) failed on routing, as
recorded in the run record "Runs R9 to R13: router markers at the notch and
scan ends". The timing figures of S13 were not read for this record.
Sign-off extracts on its own, and on R11 it read the worst setup path, a
port path, 1.4 ps looser than the flow's extraction (run record "Runs V2 and
V3: recovery with constraints read late"). Runs W1 and W2 were made on R12
from commit a527094, W1 with the recovery floor set to 30 ps and W2 with the
guard in a copy of the route stage's script. They are trials and were not
taken into the flow. Sign-off, the project's checks, equivalence, DRC and
LVS were not run on them, and W2 was made once at four threads while R12 ran
at eight. Neither was repeated on R13. The sessions ran at four threads and
the flow at eight. The crossing groups could not be queried in the shift
mode, where each query ended in an error. On R13 every other group was read
in both modes, while on R12 the session stopped at the first crossing group,
so its shift mode was read only for the worst paths and the port groups. The
spread between runs of the same flow was not measured.

6 Clock gate enables of R28
===========================

Release 1.2 adds a clock gate at each SRAM pin and five gates on the core
groups of the block specification, section 9.6. ``make report-gates``
(``scripts/gate_enables.tcl``) times the enable of every gate on R28's final
database, one session with both corners, extracted with the platform's
rules and with the functional constraints, in the ``make signoff`` call of
commit 1fc6069. The slack of each new gate's enable is given in the table
below, setup at SS and hold at FF. The bank gates are given by their worst
and best slack over the 16.

=================================== ========================= ============ ===========
Gate                                Enable from               Setup, SS    Hold, FF
=================================== ========================= ============ ===========
``u_read_clock_gate``               hop end and read valids   +99.28 ps    +169.68 ps
``u_ingest.u_input_clock_gate``     ``csi_tvalid`` (port)     +115.47 ps   +82.44 ps
``u_history.u_write_clock_gate``    quotient and queue valids +135.20 ps   +172.42 ps
``u_result.u_data_clock_gate``      record valid and strobes  +148.98 ps   +115.74 ps
``u_ratio.u_pipeline_clock_gate``   beat and stage valids     +156.55 ps   +178.08 ps
16 bank gates ``u_clock_gate``      ``sram_enable[b]``        +146.06 to   +85.33 to
                                                              +265.75 ps   +136.21 ps
=================================== ========================= ============ ===========

The worst enable, 99.28 ps at SS, lies 75 ps above the worst setup path of
the block (+23.79 ps in S29, a window register of lane 0). No enable path
is among the 39 worst paths that the sign-off command lists by check,
mode and corner. The input gate's enable comes from ``csi_tvalid`` after
the 300 ps input budget and keeps 115.47 ps at SS, where the plan had
estimated about 280 ps. The path was not broken down, so the share of the
gate's setup, its early clock and the wire from the pin is not known. The hold of that port path into ``u_ingest.data_q[89]``, +18.32 ps
at SS, is the worst hold at SS in S29 and S30.
