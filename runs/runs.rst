Runs
====

Each row is a run that reached a stage. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, ideal clocks and placement parasitics. Hold, overflow and DRC are not measured before the clock tree and routing, which this trial does not reach. The Record column names the run record in this folder by its title.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - RTL commit
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - rex_tap
     - synthesis
     - 7a55cbd
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 41,214 cells
     - First synthesis and the lag count
   * - rex_tap
     - placement
     - cae146d
     - -0.03
     - -0.03
     - n/a
     - n/a
     - n/a
     - 1,186,706 um2
     - Partition placement and the band region
   * - rex_tap
     - placement with the band fence
     - f87329d
     - 0.00
     - 0.00
     - n/a
     - n/a
     - n/a
     - 732,854 um2
     - Partition placement and the band region
   * - rex_top
     - placement
     - tree 00:14
     - -1.53
     - -9.51
     - n/a
     - n/a
     - n/a
     - not kept
     - Top placement and the tracking loop's pipeline
   * - rex_top
     - placement
     - f87329d
     - +0.27
     - 0.00
     - n/a
     - n/a
     - n/a
     - 687,511 um2
     - Top placement and the tracking loop's pipeline
   * - reference, sky130hd
     - synthesis
     - f87329d
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 157,307 cells
     - none, its timing is not a target
   * - rex_top bench
     - mutants
     - 137bea0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Mutant baseline and the synthesis reading of the RTL

A commit names the RTL. "tree 00:14" marks a run on the working tree's RTL at that time, before its next commit. The partition's second row counts the SRAMs in its area (OpenROAD's design area), and the third counts standard cells alone.
