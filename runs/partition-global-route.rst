Partition global route and the sweep registers
==============================================

The first global route of the partition, on the trial netlist (RTL of commit 8018dde), ended with no overflow::

    Metal2          135972         94883           69.78%             0 /  0 /  0
    Total          1113885        394585           34.61%             0 /  0 /  0

Setup was -1.20 ns right after routing, -0.10 ns after repair and antenna diodes, and hold +0.03 ns. Detailed routing of that database reached 0 violations in the third optimization pass, after 13,345 at the first. Antenna repair after it then stopped in ``detailed_placement`` (DPL-0036), because the fill was still in place. The stage now saves the routed database first and takes the fill out for the diodes.

On the RTL of commit 8723bdc the same flow overflowed::

    Metal2          135972         87578           64.41%             0 /  1 / 976
    Metal4          334407        109166           32.64%             0 /  1 / 2440
    [ERROR GRT-0116] Global routing finished with congestion.

All 3,416 overflowing gcells had a capacity of 0 and lay in straight upright columns over L1 and L2 (x 0 to 690 um, y 353 to 785 um). They carried the line buffer's row nets (``u_linebuf.rows``, 2,623 gcells) and the read data of L0 and L1 (793). The SRAMs block every upright layer, so a net between the band and the main region can only pass the stack's east end. The placer had put the sweep registers, which join the rows from L0, L1 and L2, north of L2, and the row logic between them with it. A net whose ends lie straight above each other across the stack is then routed through it, because the router's detour would have to leave the net's box by hundreds of microns.

The trial netlist's placement had put the sweep registers at the band's east end (x about 711 um) by chance. The flow now holds them there, in a 200 x 110 um box east of the band, while global placement runs, so that the row logic settles around the stack's east end as well. Two other ways failed first. A fence for the sweep registers stopped the legalizer (DPL-0017) and, in another trial, the placer's timing repair on the reset net (RSZ-2008). Moving the registers after global placement left the row logic where it was, and the route overflowed again (2,867 gcells, 2,074 of them on the row nets).
