Partition detailed route and the ECO stage
==========================================

The partition of RTL 8723bdc was routed by ``flow/route.tcl`` from its global route (no overflow, -0.03 ns setup and +0.03 ns hold). Detailed routing went from 12,022 violations after the first pass to 0 after the later passes, with fill placed before it. ``check_antennas`` then found 14 nets with antenna violations; with the fill taken out, diodes placed and the design routed again, it found none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The routed database times at +1.04 ns of setup and -0.24 ns of hold with extracted parasitics, the hold misses being at the line-buffer SRAM data inputs.

The ECO stage (``flow/eco.tcl``) is meant to mend such misses on the routed database. Its repair placed 80 hold buffers (hold -0.24 to -0.023 ns), but three tries at routing the change failed:

=====  ====================================================  ==================================================
Try    Failure                                               Change for the next try
=====  ====================================================  ==================================================
1      ``remove_fillers`` after the cells were locked         Remove the fill before locking
       (DPL-0016 on a filler)
2      Incremental global route with the level's layers      Set the level's layers and reserves, and allow the
       and reserves unset ended congested (GRT-0116)          overflow to be reported
3      ``detailed_route`` refused the router's own jogs       Clear the wires of the SRAM pin nets as well
       onto the SRAMs' off-track pins (DRT-1010, 20 nets)
4      DRT-1010 on three port nets, then the reroute          none yet
       started from 17,421 violations
=====  ====================================================  ==================================================

The fourth try was stopped. The hand-off files are therefore taken from the routed database before the ECO (``make tap-final`` reads ``6_route.odb``), and its hold misses stand in the sign-off results. Clearing only the wires of the changed nets, with the pin nets' jogs left alone, is the next thing to try. The second pass found the cause in the stage's own extraction and routed the ECO clean (run record ECO stage on the sign-off parasitics).
