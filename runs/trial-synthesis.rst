Trial synthesis and the engine count
====================================

The first synthesis at full size decided ``ENGINES``, the engines per partition. The plan sized a partition at 23,000 cells with two engines of about 10,000 cells each. Synthesis at 8.013 ns on the slow corner gave far larger engines, so the partition now holds one.

.. list-table:: Cells by module, first synthesis (slow corner, 8.013 ns)
   :header-rows: 1

   * - Module
     - Cells
     - Note
   * - burst_engine, front end
     - 18,900
     - correlator bank, channel estimator, matched filter, four shared multipliers
   * - burst_engine, sequence estimator
     - 17,700
     - 16 add-compare-select units, 8PSK branch stage, soft values
   * - eq_part with ENGINES = 2
     - 81,000
     - over the 69,000 (1.5 x 46,000) that the partition's sign-off allows
   * - eq_part with ENGINES = 1
     - 38,500 to 40,300
     - chosen, nearest the 23,000-cell estimate
   * - eq_top, own logic
     - 20,900
     - slot_sched 9,500, smp_steer 4,300, smp_fifo 2,200, out_arb 1,700, axi_regs 1,400, mode_ctrl 1,000

With one engine a partition must clear its eight bursts in 52,000 of the 60,000 cycles of a mode N timeslot, which the per-burst limits of 6,500 (mode N) and 7,800 (mode H) cycles already imply. The testbench measures 6,443 and 7,177 cycles in its workload runs.

Register trimming in the front end (shared tap and solve registers, squares taken straight from the accumulator, the multiplier bank's product stage folded into its sum) took the front end from 18,903 to 18,262 cells. Sharing eight add-compare-select units between two GMSK half-steps would have saved another 2,000 cells, but it was left out, because the GMSK recursion must take one trellis step per cycle.

What stays open: the block holds about 180,000 placed cells against the estimate of 112,000, and the engine is 3.4 times its planned size. The main cost is the correlator bank's 16-entry window, the channel estimator's accumulators and the 16-state trellis. Cutting it further costs cycles, and the mode N 8PSK burst has about 60 to spare.
