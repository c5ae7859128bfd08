Clock-select ECO
================

Release 1.0 met every check except the pulse bound of the mode switch at gate
level. On the routed netlists every mode H low pulse at the core_clk mux
output was 3.942 ns at the slow corner and 3.982 ns at the fast one, against
4.006 ns, and cfg_clk_o failed its monitor too (:doc:`switch_sim`). This
record covers the ECO of release 1.1 that rebuilds the clock selection on
release 1.0's routed top, the three attempts made, and the figures of the one
kept.

The bound leaves no room for duty-cycle distortion. The testbench drives
core_clk_h with a 4.006 ns high and a 4.007 ns low phase, so the path from
the generator port to the pin that drives the tree's root may make its fall
delay longer than its rise delay by 0 or 1 ps, in whole picoseconds as the
simulator applies the delays of the SDF file, at both corners. cfg_clk_o
toggles on every rising edge of core_clk, so its pulses are 8.013 ns plus or
minus the difference between the fall and rise delays from the divider
flop's clock pin to the port. The monitor takes pulses from 8.0115 ns, which
leaves up to 1 ps either way.

Cause in release 1.0
--------------------

Rise and fall delays of each stage in ns, from the SDF file of the timed run
on release 1.0 (sign-off's parasitics), with the port's wire in the first
row's wire columns. ``tests/switch/stage_delays.py`` reads them; the columns
are the delays for a rising and a falling edge at the start of the path::

   release core_clk_h slow          wire_r   cell_r   wire_f   cell_f
   u_gate_h CLK->GCLK (lgcp_1)      0.0197   0.1338   0.0170   0.1078
   u_merge B->X (or2_1)             0.0001   0.0980   0.0001   0.1464
   u_test_mux A0->X (mux2_2)        0.0001   0.2050   0.0001   0.2511
   output rise 0.4567 ns, fall 0.5225 ns, fall - rise +65.8 ps (+65 ps in whole ps)

   release core_clk_h fast: fall - rise +25.1 ps (+25 ps)
   release cfg_clk_o slow: fall - rise +59.4 ps; fast: +31.1 ps

The simulator gave 4.071/3.942 ns (slow) and 4.031/3.982 ns (fast) at the
core mux, and cfg_clk_o pulses of 7.952 and 7.982 ns, which are these
differences to the picosecond. Every stage of the release path is a
non-inverting cell, whose falling output is slower than its rising one, so
the differences add up. On the cfg_clk_o path most of it comes from the
delay cells that balance the cfg_clk tree (+51 ps slow, +24 ps fast from the
cfg tree's first buffer to its leaf), which belong to the frozen tree.

Approach
--------

Every stage from a generator to a tree's root is made an inverting gate. A
NAND's output falls through two transistors in series and rises through one,
so its fall is the slower transition. A NAND whose output falls on the
rising edge of the source adds to the rise delay of the path, and the next
NAND, whose output falls on the falling edge, adds to the fall delay, so a
pair of them cancels. The integrated clock gates are replaced by a guard
latch (``sg13g2_dllrq_1``, transparent while its source is low, cleared by
test_mode) and a NAND, so that no stage hides a non-inverting pair inside a
cell. What the first stage (the port's slew) and the last (the root's load)
leave is then taken out by sizing.

The ECO is ``flow/eco/clock_select.tcl``, run by ``make top-eco`` on release
1.0's routed top. The RTL change is ``eco/clock_select.patch``. Each attempt
was judged first with the timer's rise and fall arrival at the root pin and
at cfg_clk_o at both corners (the max delays at the slow corner, the min
delays at the fast one, as the timed run takes them from the SDF file), then
with the timed switch run.

Attempt 1: NAND gate and merge, inverters, NAND test select at the root
-----------------------------------------------------------------------

Guard latch and NAND gate per branch, a NAND merge, three inverters to keep
the released insertion, and a NAND test select that drives the root, with
the sizes of the RTL patch (nand2_2 and inv_2). cfg_clk: NAND gate and NAND
select behind the divider. Parasitics from the project's extraction at
sign-off's capacitance spread::

   attempt 1 core_clk_h slow        wire_r   cell_r   wire_f   cell_f
   u_gate_h A->Y (nand2_2)          0.0266   0.0728   0.0215   0.0499
   u_branch_merge B->Y (nand2_2)    0.0000   0.0619   0.0000   0.0795
   u_delay_1 A->Y (inv_2)           0.0000   0.0433   0.0000   0.0492
   u_delay_2 A->Y (inv_2)           0.0000   0.0427   0.0000   0.0427
   u_delay_3 A->Y (inv_2)           0.0000   0.0396   0.0000   0.0403
   u_test_select A->Y (nand2_2)     0.0000   0.0844   0.0000   0.1276
   output rise 0.3713 ns, fall 0.4107 ns, fall - rise +39.4 ps

   attempt 1 core_clk_h fast: fall - rise +17.5 ps
   attempt 1 cfg_clk_o slow: +9.7 ps; fast: +8.3 ps

The NAND that drives the root's 24 fF falls 43 ps slower than it rises and
nothing pairs with it. The timed run (ECO stage's own extraction scaled to
sign-off's spread) gave 4.045/3.968 ns (slow) and 4.023/3.990 ns (fast) at the
core mux and cfg_clk_o pulses of 8.001 and 8.003 ns. The clock report put
core_clk 0.099 ns (H) and 0.125 ns (N) ahead of release 1.0 and cfg_clk_o up
to 0.152 ns ahead, outside the 50 ps target. Verdict: miss (asymmetry and
insertion).

Attempt 2: test select ahead of two inverters that drive the root
-----------------------------------------------------------------

The test select moves behind the first inverter, so that two inverters drive
the root, and all stage sizes were searched on the routed design. The best
set with both insertions within 50 ps (gate nand2_1, merge nand2_2, inv_2,
select nand2_2, inv_1, inv_2) read::

   attempt 2 core_clk_h slow        wire_r   cell_r   wire_f   cell_f
   u_gate_h A->Y (nand2_1)          0.0231   0.0983   0.0186   0.0687
   u_branch_merge B->Y (nand2_2)    0.0000   0.0749   0.0000   0.0873
   u_delay_1 A->Y (inv_2)           0.0000   0.0501   0.0000   0.0566
   u_test_select A->Y (nand2_2)     0.0001   0.0450   0.0001   0.0674
   u_delay_2 A->Y (inv_1)           0.0000   0.0618   0.0000   0.0663
   u_delay_3 A->Y (inv_2)           0.0000   0.0916   0.0000   0.0870
   output rise 0.4449 ns, fall 0.4520 ns, fall - rise +7.1 ps (+7 ps)

   attempt 2 core_clk_h fast: fall - rise +4.3 ps (+5 ps)
   attempt 2 cfg_clk_o slow: +13.6 ps; fast: +10.5 ps

Three NANDs lie on the path, and the gate's, at the first position, is the
only one whose slow fall counts on the rising edge, so the merge and the
select are left unpaired. No size set brought the core path under 4 ps at the
slow corner with the insertion kept. The timed run gave 4.013/4.000 ns (slow)
and 4.012/4.001 ns (fast), cfg_clk_o 7.998 and 8.003 ns. Verdict: miss.

Attempt 3: NAND pairs, sized on the routed design
-------------------------------------------------

A NAND test gate (the merged clock and not test_mode) joins the path, so that
the NANDs come in two pairs: gate and merge, then test gate and test select.
Two inverters drive the root, and an inverter pair behind the merge brings the
insertion back to the released one. Each clock path enters each NAND on the
input that the sizing chose. On the cfg_clk path the divider drives a NAND gate
and a NAND select, and cfg_clk_o is driven by a pair of inverters in place of
its port buffer, whose sizes take out what the frozen cfg tree leaves.

The stage sizes were set on the routed design in rounds. Each round timed
every size set of the core and the cfg_clk paths on the routed parasitics,
rebuilt the ECO with the best set, and read the whole-picosecond sums from its
SDF file. The new cells stand in fixed places (the table in the script), so
that a size change moves no cell. Three findings on the way changed the
structure:

- Sign-off wants a buffer between each generator port and the registers it
  clocks (checks electrical, port_buffers, and clocks, tree). The H enable
  flops and the guard latch therefore share the output of the buffer that the
  tree builder had put first in their chain, and the NAND gate keeps the
  port's net, as the integrated clock gate did. A buffer ahead of the NAND
  would have added 0.14 ns to the H insertion.
- An inverter pair on the cfg_clk path (between the NAND gate and select) with
  a heavily loaded NAND gate gave cfg_clk_o whole-picosecond sums of 0 at both
  corners and the timed run passed at both (8.012 and 8.013 ns), but it made
  cfg_clk 0.1 ns later than released. Six cfg_clk to core_clk paths then
  missed setup by up to 0.056 ns (u_axi_regs.u_front.u_front_up.q to
  u_slot_sched.burst_cycles[47]), because release 1.0 left them 0.053 ns. The
  pair was dropped; cfg_clk_o's sizing then has only its two output inverters.
- Without the inverter pair behind the merge the insertion came out 0.049 ns
  (core_clk, func_h) and 0.064 ns (cfg_clk_o) ahead of release 1.0 at the
  slow corner, outside the 50 ps target.

Kept stages, sizes and SDF delays (project's extraction)::

   attempt 3 core_clk_h slow        wire_r   cell_r   wire_f   cell_f
   u_gate_h A->Y (nand2_2)          0.0213   0.0703   0.0181   0.0484
   u_branch_merge B->Y (nand2_2)    0.0000   0.0584   0.0000   0.0751
   u_delay_1 A->Y (inv_1)           0.0000   0.0634   0.0000   0.0720
   u_delay_2 A->Y (inv_2)           0.0000   0.0521   0.0000   0.0534
   u_test_gate B->Y (nand2_2)       0.0001   0.0814   0.0001   0.0557
   u_test_select A->Y (nand2_2)     0.0000   0.0762   0.0000   0.0971
   u_root_drive_1 A->Y (inv_4)      0.0001   0.0489   0.0001   0.0541
   u_root_drive_2 A->Y (inv_4)      0.0000   0.0533   0.0000   0.0513
   output rise 0.5255 ns, fall 0.5254 ns, fall - rise -0.1 ps (+1 ps in whole ps)

   attempt 3 core_clk_h fast: rise 0.2124 ns, fall 0.2127 ns, +0.3 ps (0 ps)
   attempt 3 core_clk_n slow: -42.2 ps; fast: -15.0 ps (mode N pulses are 4.807 ns)

   attempt 3 cfg_clk_o slow         wire_r   cell_r   wire_f   cell_f
   divide_q CLK->Q (dfrbpq_1)       0.0000   0.3300   0.0000   0.3197
   u_cfg_gate A->Y (nand2_1)        0.0000   0.1198   0.0000   0.0886
   u_cfg_select A->Y (nand2_2)      0.0000   0.0585   0.0000   0.0657
   cfg tree, 8 stages (frozen)      0.0069   1.9809   0.0067   2.0324
   cfg_out_drive_1 A->Y (inv_8)     0.0006   0.0359   0.0006   0.0347
   cfg_out_drive_2 A->Y (inv_1)     0.0000   0.1550   0.0000   0.1369
   output rise 2.6883 ns, fall 2.6860 ns, fall - rise -2.3 ps (-1 ps in whole ps)

   attempt 3 cfg_clk_o fast: rise 1.0711 ns, fall 1.0744 ns, +3.3 ps (+5 ps)

In the NAND pairs each slow fall of one stage meets the slow fall of its
partner on the other edge: at the slow corner the gate gives -22 ps, the merge
+17, the test gate -26 and the test select +21, and what the inverters leave
closes the sum. On the cfg_clk_o path the frozen tree gives +51 ps (slow) and
+24 ps (fast). Its ratio between the corners differs from that of every
stage that the sizing can set, and no size set of the two NANDs and the two
output inverters brought the fast corner under +2.5 ps with the slow corner
within 1 ps and the cfg_clk latency kept.

Timed runs of the kept attempt on this database, with the project's
extraction (``tools/switch_sim.sh``, seed 1):

.. list-table:: Shortest pulses in ns
   :header-rows: 1

   * - Corner
     - core_clk high
     - core_clk low
     - smp_clk high
     - smp_clk low
     - cfg_clk_o
     - Bursts
     - Verdict
   * - slow
     - 4.007
     - 4.006
     - 5.334
     - 5.350
     - 8.013
     - 16 of 16
     - pass
   * - fast
     - 4.007
     - 4.006
     - 5.340
     - 5.344
     - 8.007
     - 16 of 16
     - fail (cfg_clk_o)

The project's clock report on the same database (func_h and func_n, slow and
fast) read every insertion and the cfg_clk_o latency within 50 ps of release
1.0's figures: core_clk +0.020 ns (func_h slow) and +0.047 ns (func_n slow),
cfg_clk +0.012 and +0.040 ns, smp_clk +0.029 and +0.037 ns, cfg_clk_o
+0.002 and +0.030 ns, scan_clk in shift +0.035 ns, and modes H and N 0.177 ns
apart. Verdict: core_clk passes at both corners; cfg_clk_o misses at the fast
corner by 4.5 ps. This is the attempt kept, and the miss is listed.

Sizing notes
------------

- The timer merges the slews of all inputs of a gate. The latch's
  GATE_N-to-Q arc, which never toggles in operation, raises the slew at each
  gate output by a few picoseconds at the slow corner. The SDF file carries
  that pessimism into the simulation, so the sizing took it as it is.
- At the fast corner the timed run takes the min delays of the SDF file,
  which come from the min slews; the sizing timed the fast corner the same
  way.
- The simulator applies each delay of the SDF file in whole picoseconds.
  Summed over the path, the rounding moved the core path's figure by up to
  1 ps and the cfg_clk_o path's (about 30 delays) by up to 3 ps from the
  exact sum, so every candidate was judged by the timed run itself.
