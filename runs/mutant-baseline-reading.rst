Mutant baseline and the synthesis reading of the RTL
====================================================

The first ``signoff run signoff/rex_top.toml --only mutants`` (commit 137bea0) stopped before drawing any mutant, because the bench failed on the RTL as Yosys reads it with slang, while it passed on the same RTL in Verilator:

    error run: with no mutant on, run test=workload of rex_top_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL tap 0 record 0 mismatch: expected ... flags 4 row 0 column 0 intensity 26488;
    received ... flags c row 0 column 0 intensity 10060 (4634 errors in all)

The same reading is what synthesis and the equivalence checks see, so the netlist would not have matched the simulated RTL.

Diagnosis. The slang reading warned of loop variables and function locals shared between processes (``integer s`` used in two ``always`` blocks of ``rex_linebuf``, ``a`` and ``b`` in ``rex_correlator``, ``m`` in ``rex_resampler``, and non-automatic functions called from several blocks). Reading one module at a time through the same script and simulating it in place of its RTL isolated ``rex_linebuf``: the row of line n-1 came back with the filled flag. A comparison of the two readings of ``rex_linebuf`` alone showed the stored row length of slot 1 never written, where the RTL wrote ``slot_length[10*slot +: 10]`` and ``column_zero[16*b_slot +: 16]`` with a variable part-select inside an asynchronous-reset block.

Fix (commits cae146d and the next). Every function is automatic, every process has its own loop variable, and the two variable part-selects are written as a decode over the six slots. The module then reads the same in both tools, and the mutant run's baseline passes.

============================  ==================  ==================
Check                         Before              After
============================  ==================  ==================
bench on the RTL (Verilator)  11 of 11 pass       11 of 11 pass
mutants baseline (slang)      fails, workload     passes
============================  ==================  ==================
