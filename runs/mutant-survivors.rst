Mutant survivors
================

The mutants check was run again on both levels at commit 361787b, to look for a test that catches the survivors that keep each level open. The partition's RTL is that of commit 8723bdc and the top's that of commit f127f28, and the bench and cases are those of commit d04941c, all unchanged since. Each level ran alone at 4 threads, with its own output folder::

    signoff run signoff/rex_tap.toml --only mutants -j 4    (510 s)
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

    signoff run signoff/rex_top.toml --only mutants -j 4    (1,370 s)
    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

The draws and survivors are the ones that ``signoff/pending`` already listed. Control logic passes at both levels. ``runs/mutants.csv`` is the top's list from this run.

Survivors
---------

Each survivor was read against the RTL to find a legal run that shows it at the top's ports. None was found, and the table gives the reason for each. A lost reset leaves the flip-flop clocking its input while the reset is low, so it differs from the design only until its first clock edge in the reset.

==========  ================================  ==================================================================
Level       Mutant                            Why no legal run shows it
==========  ================================  ==================================================================
partition   ``sweep_valid`` stuck at 1 in     It writes idle columns that no burst sends, unless lines shorter
            the column store                  than 26 cycles make the bursts overlap, and the specification
                                              leaves the seam records of such lines undefined (section Pixel
                                              input and lines).
partition   ``changed`` stuck at 1 for the    The engine's clock runs in the idle phase only when ``changed`` is
            engine's ``negative``             set. With ``scan_en`` high it also runs, but the target then equals
                                              the work copy, so the same sign is loaded.
partition   FIFO entry 7's gate clock         The entry takes the same record half a cycle early. It is never
            inverted                          read in a cycle in which it is written, because the pointers are
                                              equal only when the FIFO is empty or full.
partition   seam word 1 without its reset     A seam row is copied only after a whole burst of its parity has
                                              arrived since the reset, and that burst writes the word.
partition   ``stat_illegal`` without its      It differs only while the partition is held in reset. The top's
            reset                             reset starts two edges earlier and ends three edges earlier, and
                                              ``STATUS`` bit 18 counts a tap only from its first line start.
top         ``credit_return`` in ``u_tap1``,  Their inputs are cleared by the same core reset at the same edge or
            the offset middle station, a      earlier, and everything that they feed is held in reset for that
            divider's ``adjust_divisor``,     first cycle.
            each without its reset
top         the mask store's                  The extra read of word 0 of the active bank in the first cycle of
            ``read_enable`` without its       the reset only loads that bank's read data register, which the next
            reset                             stream or port read loads again before use.
top         the peak search's ``left`` of     The peak always moves at the first sum of a line, which loads
            tap 1 without its reset           ``left`` before any slope or fit reads it.
top         ``arm_late``'s s3 term stuck at   It differs only in cycles in which ``arm_first`` is set, and every
            1 in ``u_tap0``                   register that it drives then takes the value that ``arm_first``
                                              gives.
top         kept column 0 stuck off in slot   Slot 3 is the window's column x0 + 2. The x yaw sum bound keeps
            3 of ``u_tap1``                   every x offset within 255/256 pixel of the common one, so x0 is at
                                              least G - 1, and in tap 1 that slot is local column 3 or above.
==========  ================================  ==================================================================

The lost resets show most in a core reset with ``test_mode`` high, which clears the top and the partitions at the same edge instead of two edges apart. To try that, two copies of run core_reset were made with ``test_mode`` high from 12 cycles before its mid-traffic reset to 100 cycles after it, the second also with ``rec_ready`` high across the reset so that records keep leaving. Both were run by hand on each survivor's mutated build at both levels. The unmutated design and every survivor passed, as the reasons above predict. The copies are not part of the bench, because they catch nothing that the other runs miss.

Figures
-------

=========  ======================  ======================  ======================
Level      Draw                    Before                  After
=========  ======================  ======================  ======================
rex_tap    all modules (bar 26)    25 of 30 (83%)          25 of 30 (83%)
rex_tap    control logic (bar 14)  16 of 20                16 of 20
rex_top    all modules (bar 26)    23 of 30 (77%)          23 of 30 (77%)
rex_top    control logic (bar 14)  15 of 20                15 of 20
=========  ======================  ======================  ======================

Attempts on the survivors
-------------------------

Three different attempts have been made on the draws, and none moved the all-modules bar past the survivors above.

#. Bench and cases (commit 2708ce0 and those after it up to commit d04941c). The bench now holds ``rec_data`` and the AXI read and response data in idle and reset cycles, the skew case stalls while taps 0 and 1 lag taps 2 and 3, the edges case streams eight distinct mask words a row, and run ``overstall`` reaches the lattice's gallop probe. The top's draw rose from 19 to 22 of 30 with commit 2708ce0 (control logic 13 to 14 of 20), and the later cases gave 23 of 30 on the top and 25 of 30 on the partition, where the draws stand.
#. Resets in test mode. The two copies of run core_reset with ``test_mode`` high (above), run by hand on each survivor's mutated build at both levels, passed on every survivor.
#. Longer proofs. The partition's mutants check was run with ``patience = 6``, and the top's at 2 and 8; the command kept each proof under the same CPU limit, and every survivor's proof was killed at it (above).

Two further runs were weighed against the survivors and not written, because the specification or a bound rules them out: a tap-1 window taken between local columns 0 and 1 (the x yaw sum bound keeps slot 3 of tap 1 at local column 3 or above), and lines shorter than 26 cycles (the specification leaves the seam records of such lines undefined, section Pixel input and lines).

What stays open
---------------

Both levels stay open on the mutants check, with the reasons above in ``signoff/pending``. No bench change was made, so the bench, coverage and gate-level checks were not run again. The arguments rest on reading the RTL and on the hand-run copies of core_reset. The command's proofs of these mutants did not finish within their time limit, so no tool has proved them. A longer proof was tried once: the partition's mutants check was run again in a separate clone with ``patience = 6`` in the configuration, and the command still ran each proof under the same CPU limit (``prlimit --cpu=20``, 19 for some), so it gave the same 25 of 30 with 2 proved equivalent, and the survivors' proof logs were again empty, killed at the limit; the top showed the same limits at a patience of 2 and of 8. The configuration's patience therefore does not lengthen these proofs, and that run's folder was lost with the build machine.

The partition's draw is judged through the top's bench. The command replaces the partition's module in all four taps, so each mutant is in every copy, and the seam logic is exercised by taps 1 to 3, whose left neighbours read their bursts; only ``u_tap0``'s own seam outputs are unconnected. A first reading of the column store's survivor took the mutant to be in ``u_tap0`` alone, which the generated bench (``mutated.v``, one ``rex_tap`` module for all four instances) does not bear out; the reason in the table is the one that holds for every copy. Two control survivors of the partition (``line_parity`` of ``u_tap0``'s resampler stuck at 0 and at 1) act only on a row that becomes due after skipped rows, and they should show where such a row has a cluster in tap 0 whose window reaches tap 1's columns. Both survive every run, so no case has that row on a line of the parity that shows it. They were left alone, because control logic already meets its bar and the case would have to change.
