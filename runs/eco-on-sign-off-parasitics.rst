ECO stage on the sign-off parasitics
====================================

The ECO stage of the first pass failed to route its hold buffers (run record Partition detailed route and the ECO stage): the router refused wires that it read back (DRT-1010), and the reroute started from 17,421 violations. That stage extracted the routed database in its own session before the repair. Extraction rewrites the wires without the router's patches (run record Minimum-area patches in the hand-off), so the router was reading stripped wires. With the extraction moved to a session of its own and the SPEF read back (a version of the stage that was not committed), the partition's ECO placed 29 cells, cleared the wires of 29 nets and routed them to no violation in the fourth pass, with no DRT-1010::

    [INFO DRT-0199]   Number of violations = 1280.
    [INFO DRT-0199]   Number of violations = 1151.
    [INFO DRT-0199]   Number of violations = 1150.
    [INFO DRT-0199]   Number of violations = 0.

That database still failed sign-off by the same margins as the one without the ECO: setup -0.562 ns (L2's read register ``rd_data[12]`` to ``sweep_rows[44]``), 40 slew and 30 capacitance misses at slow, and one net over the antenna ratio (212.99 against 200). The ECO had timed the flow's own extraction at +0.19 ns of setup, with 15 slew and 17 capacitance misses. The sign-off command takes 1.12 times the extracted capacitance at its slow corner (``IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88``), and on the line buffer's long read wires that is worth 0.75 ns::

     2  345.4085    2.1732    1.7582    4.5333 ^ u_linebuf.g_sram[2].u_sram.rd_data[12]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     2  409.9456    2.5743    3.1013    7.6346 v _47773_/Y (sg13g2_inv_1)

The ECO stage (commit 5cf2a05) now reads the sign-off command's own parasitics of the routed database, one SPEF per corner (``signoff run --only parasitics -D stage=6_route``), keeps 20% of slew and capacitance and 0.05 ns of setup in hand for the new nets, whose wires it cannot see, and repairs antennas after routing. The partition's views for the top are timed on the same command's parasitics of the final database.

=========================================  ====================  ======================
Partition                                  ECO on the flow SPEF  ECO on sign-off SPEF
=========================================  ====================  ======================
ECO start, setup / hold (ns)               +0.19 / +0.01         -0.63 / -0.01
Repairs                                    4 buffers, 25 hold    28 resized, 7 buffers,
                                           buffers               36 hold buffers
Router violations after the ECO            0                     0
Sign-off setup / hold (ns)                 -0.562 / met          +0.408 / +0.062
Sign-off slew / capacitance misses, slow   40 / 30               28 / 2
Antenna nets at sign-off                   1                     1
=========================================  ====================  ======================

Setup now passes, but the hold buffers on the SRAMs' data inputs lengthened those nets, and their slew reached 1.78 ns against 0.595 (``A_DIN[29]`` of L1 and L2). The repair judges a new net without its wire, and the 20% margin did not cover it. One antenna round left ``net11457`` over the ratio (288.70 against 200 at ``place10882/A``), so the stage now runs up to three rounds (commit f5f016d). That version has not been run on the partition.

On the top, the ECO read -0.68 ns of setup and -0.28 ns of hold on the sign-off parasitics, with the partitions timed by their final views. It inserted 77 buffers on 169 nets for slew, capacitance and fanout, resized 49 cells for setup (``RSZ-0062``: not every setup miss was repaired) and inserted 138 hold buffers, 215 cells in all. Detailed routing of the 344 cleared nets went from 3,435 violations to between 11 and 31 over the next 50 passes and had not converged when this pass ended, so the top is handed off from its routed database. The rerouted region is the strip around the stations and the tracking loop, where the hold buffers of the partitions' outputs gather.
