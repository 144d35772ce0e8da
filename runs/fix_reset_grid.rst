.. ===========================================================================
.. fix_reset_grid.rst   Fixes after the first full sign-off
.. ===========================================================================

===========================================
Runs R5 to R7 and S3 to S5: fixes after S2
===========================================

Run S2 left three misses that needed a change of the design or the flow.
Each was fixed at its cause, and a partial sign-off (run S3, checks power,
ir, electrical, crossings and grid) judged the routed database of run R5.

The crossing check found ``core_rst_n`` reaching 633 loads of the synchronous
core reset, and ``hresetn`` 659 loads, through a consensus term. Synthesis
builds a choice in front of what may be a synchronizer glitch-free with a
three-pair cell (OA222), and the kit has no plain multiplexer. No synthesis
setting removed the term. The reset synchronizer's bypass is now two kept
product terms and an OR, which synthesis maps to OR2(NOR2, AND2). S3 passed
crossings with 9 of 9 items, the reset item holding only the four
synchronizer clears.

The static drop of 11.9% (VDD) and 12.4% (VSS) sat in the second SRAM
channel. The SRAM grids cut the core's M7 to M9 straps, and no core M9 strap
fell inside that channel, so its rails were fed from above the band only.
The grid script now measures the channel pitch (41.44 um) and sets M7 and
M9 at a quarter and a half of it, from offsets that put a pair of each
inside every channel, with M8 at 10.8 um. The feed points on the M9 straps
were regenerated (134 VDD, 123 VSS, 20 um apart).

The 48 scan-enable pins over the 200 ps slew limit were repaired in the
route and ECO stages with the scan case analysis lifted for the repair. S3
found no slew over the limit. It found instead ``hresetn`` meeting the
bypass gate with no buffer, since port buffering skipped that pin. The place
stage now buffers each reset pin that still meets logic directly (run R6). Run S4 (electrical and crossings on R6) still
found the pin unbuffered, because setup repair takes out a lone buffer on a
pin that no timing path needs. The buffer is now dont_touch (run R7), and
run S5 passed electrical with 13 of 13 items on R7.

The sign-off lines that closed the items read as follows.

::

   S3  PASS  grid         7 of 7 items passed
   S3  PASS  crossings    9 of 9 items passed
   S3        drop/VDD pass 1.5259 % (at most 3), 10.7 mV at u_history.gen_bank[1].u_bank.u_macro
   S3        drop/VSS pass 2.0484 % (at most 3), 14.3 mV at u_history.gen_bank[10].u_bank.u_macro
   S3  PASS  power        4 of 4 items passed
   S4        fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn
   S5  PASS  electrical   13 of 13 items passed

The figures are given in the table below. Slack is the flow's own, from its
extraction after the ECO stage.

================ ================ ================ ================ ================
Figure           R3 and S2        R5 and S3        R6 and S4        R7 and S5
================ ================ ================ ================ ================
IR drop, VDD     11.87%           1.53%            not run          not run
IR drop, VSS     12.37%           2.05%            not run          not run
Crossings        reset item fails 9 of 9 pass      9 of 9 pass      not run
Slew over limit  48 pins          none             none             none
Port buffers     pass             hresetn fails    hresetn fails    pass
Setup, SS        +15.9 ps         +6.1 ps          +5.9 ps          +5.4 ps
Hold, SS         +26.3 ps         +24.6 ps         +26.2 ps         +26.7 ps
Setup, FF        +151.3 ps        +148.2 ps        +145.2 ps        +148.5 ps
Hold, FF         +9.8 ps          +9.9 ps          +9.5 ps          +8.9 ps
Power, workload  163.4 mW         163.3 mW         not run          not run
================ ================ ================ ================ ================

Setup at SS lost about 10 ps between R3 and R5, and the cause was not
separated between the denser M7 and M8 straps and the new placement. No
full sign-off has run on R5, R6 or R7.
