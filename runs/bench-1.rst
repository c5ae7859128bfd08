First testbench, coverage and mutant runs
=========================================

The top-level testbench was run through the sign-off command's bench, coverage and mutant checks at the top level, on the RTL with one engine per partition.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - bench, eq_top (11 runs)
     - 18 of 18 items pass
     - 20 s
   * - bench, eq_part (the same runs, through u_part0 to u_part3)
     - 14 of 14 items pass
     - 23 s
   * - coverage, eq_top
     - 3 of 3 items pass (lines and branches over 90%)
     - 52 s
   * - mutants, eq_top
     - 2 of 2 items pass
     - 581 s on four cores

The figures are burst_cycles_n = 6,443 and burst_cycles_h = 7,177, against 6,500 and 7,800. Mode N leaves 57 cycles, less than 1%, because the writer has priority on the buffer SRAMs while a slot fills and the engine's reads wait.

The first run of the bench found a fault in the slot pairing. A stream whose slot start came one or two sample clock cycles after the reference stream's frame start lost its carrier's first burst. The timer reports itself loaded two core cycles after the reference frame start, and slot starts in between were ignored. smp_steer now pairs slot starts from the cycle after the load, and all runs pass.

Four mutants survived, and each needs a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - log_scale: bit 2 of the exponent constant inverted (noise level of the classifier)
     - no burst's noise level reaches the changed code
   * - traceback: read_left_q stuck at 1
     - not yet analysed
   * - burst_engine: the saturation of the cycle counter inverted
     - no burst takes 65,535 cycles, so the saturation is never reached
   * - channel_estimator: arrived stuck at 1 (control)
     - not yet analysed
