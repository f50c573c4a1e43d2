First bench, coverage and mutant run
====================================

We ran the function checks of the sign-off command on the working tree at commit a6eda61
(N = 32): ``signoff run signoff/mtr.toml --only lock,design,bench,coverage,mutants -j 4``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 367 s
   figures: bench_target_cycles=37062

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Result
   * - lines covered
     - 90%
     - 98.7%
   * - branches covered
     - 90%
     - 97.5%
   * - mutants caught, all modules
     - 85% of 30
     - 86.7%
   * - mutants caught, control logic
     - 70% of 20
     - 95%
   * - cycles between reports
     - 39,000
     - 37,062

The run before it failed the reset run: the transform's frame assertions fired at the first
clk edge from a random start state, while rst_n was still low. Commit a6eda61 disables them
during reset.

Five mutants survive and need better tests:

- rtl/mtr_fetch.sv line 454, a constant bit in the CLAMP state test of the AXI error flag
- rtl/mtr_sharp.sv line 98, the pass peak never reset
- rtl/mtr_test_ctrl.sv line 74, the macro clock enable tail stuck at 1
- rtl/mtr_search.sv line 909, chip pair 2's bank 0 enable stuck at 1
- rtl/mtr_fetch.sv line 334, the beat counter never reset
