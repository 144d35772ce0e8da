.. ===========================================================================
.. route_sram_pins.rst   Pin access at the SRAM band
.. ===========================================================================

=====================================
Runs R1 and R2: routing into the band
=====================================

Run R1 was the first detailed route of the two-lane design. Global routing
had no overflow (18 gcell edges over the adjusted capacity, all with free
tracks) and setup slack at SS of +20.3 ps after repair, but the detailed
router stopped before its first iteration.

::

   [ERROR DRT-0073] No access point for u_history.gen_bank\[14\].u_bank.u_macro/rd_out[0]
   (fakeram_256x64). 2224 pins have none ... 2224 pins of blocks lie on no track of
   their layer

The macro's M4 pins are one track wide, and they lie on the M4 track grid
(offset 12 nm, pitch 48 nm) only when the macro's origin is a whole number of
pitches above the die. The band started at the core margin of 1.08 um, half a
pitch off. The floorplan now starts the band at 1.104 um.

Run R2 routed to 272 markers after six rounds. Of these, 264 are the CSI pins
on the notch's inner edge, which touch the notch that the router counts as an
obstruction, and which no wire can mend. The other 8 were M4 spacing at
y = 43.104 um, one under each upper SRAM. Its lowest pin (``rd_out[0]``) lies
one track above its edge, against the M4 obstruction of the abutting lower
macro. The tiers now stand four M4 tracks (0.192 um) apart.

The routed results are given in the table below.

===== ========== ========== ======== ===========================
Run   SS setup   FF hold    Markers  Cause
===== ========== ========== ======== ===========================
R1    +20.3 ps   +9.0 ps    route    SRAM pins off the M4 tracks
      (global)   (global)   stopped
R2    +20.6 ps   +7.4 ps    272      notch pins 264, tier gap 8
R3    +15.9 ps   +9.8 ps    264      notch pins only
===== ========== ========== ======== ===========================

Whether sign-off's own router check counts the notch pins is recorded in the
run record of the sign-off run.
