Clock-select ECO
================

Release 1.0 met every check except the pulse bound of the mode switch at gate
level. On the routed netlists every mode H low pulse at the core_clk mux
output was 3.942 ns at the slow corner and 3.982 ns at the fast one, against
4.006 ns, and cfg_clk_o failed its monitor too (:doc:`switch_sim`). This
record covers the ECO that rebuilds the clock selection on release 1.0's
routed top: the three attempts of release 1.1, the fourth of release 1.2,
which is the one kept, and their figures.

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
corner by 4.5 ps. Release 1.1 kept this attempt and listed the miss.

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

Attempt 4: sizes and delay cells chosen on sign-off's parasitics (release 1.2)
------------------------------------------------------------------------------

With sign-off's parasitics release 1.1 gave mode H core_clk pulses of
4.008 / 4.005 ns (slow) and 4.004 / 4.009 ns (fast) and cfg_clk_o pulses of
8.012 and 8.008 ns, 16 of 16 bursts exact (run "Release 1.1"). A rebuild of
release 1.1 on this machine gave the same figures to the picosecond. Two
causes were left. The stage sizes had been set on the project's own
extraction, and on the cfg_clk_o path the frozen tree's delay cells put a
fall-rise difference of about +51 ps (slow) and +24 ps (fast) that no size set
of the NANDs and output inverters could take out at both corners at once.

Sizing on sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizing search (``make eco-size-search``, ``flow/eco/size_search.py`` and
``size_search.tcl``) loads the routed top and the partition in every instance
with the parasitics of sign-off's own extraction (``signoff run
signoff/eq_top_eco.toml --only parasitics``) at one corner per session. For
each candidate it swaps the masters, then walks the clock paths edge by edge
and sums the delays as the timed run applies them: the late delays at the slow
corner, the early ones at the fast corner, each rounded to 0.1 ps as the SDF
file holds it and then to a whole picosecond. On release 1.1's database it
gave fall - rise of +2 / -2 ps on the core_clk path and -1 / +5 ps on the
cfg_clk_o path (slow / fast), which are the timed runs' pulses to the
picosecond, from exact sums of -0.3 / +0.4 ps and -1.2 / +4.6 ps. The core
path's miss on sign-off's parasitics is therefore rounding alone.

A candidate passes when, in whole picoseconds at both corners, the mode H
core_clk path's fall delay exceeds its rise delay by 0 or 1 ps and the
cfg_clk_o path's differ by at most 1 ps, and when the arrivals at the core
root, the cfg tree and cfg_clk_o keep every insertion and the cfg_clk_o
latency within 50 ps of release 1.0's figures less 8 ps. Among those that
pass, the search prefers exact sums near the middle of the bound and few
changes. ``flow/eco/size_round.sh`` runs one round: extraction, the core
stages (8,192 sets), each cfg_clk stage changed alone, the 1,500 best cfg_clk
sets of a model that adds those single changes, and the best of both groups
together.

The cfg_clk delay cells
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder's balance put five cells between the cfg_clk select and the
tree's first buffer: two ``buf_1`` and two ``dlygate4sd1_1`` cells, then a
``dlygate4sd3_1``. Their fall-rise difference depends on the slew at their
input, and by a share that differs between the corners, so the order of the
delay cells and the buffers between them move the cfg_clk_o path's difference
at the two corners in other ratios than the stage sizes do. The ECO now gives
each of the five cells a master of the plan in its own place (the structure
key ``cfg_delays`` of ``flow/eco/clock_select.tcl``), and the [frozen] table
excepts them. The same delay cells stay in the chain, two buffers become
``buf_2`` and the ``dlygate4sd3_1`` moves to the middle::

   released   buf_1  buf_1  dlygate4sd1_1  dlygate4sd1_1  dlygate4sd3_1
   attempt 4  buf_2  dlygate4sd1_1  dlygate4sd3_1  buf_2  dlygate4sd1_1

One other structure was tried first and dropped: an inverter in place of the
first buffer and another behind the second, so that the second buffer carried
the complement. It moved the cfg_clk_o path's difference to +18 / +9 ps and
cfg_clk_o's arrival 27 ps later, and no size set of its inverters brought it
back.

Rounds
~~~~~~

Each rebuild reroutes every net of the ECO's cells, and a changed cell width
moves the routes of its neighbours' nets too, so the parasitics of a round are
not those the search timed. The rounds were:

.. list-table::
   :header-rows: 1

   * - Round
     - Chosen on
     - core_clk fall - rise, slow / fast (ps)
     - cfg_clk_o fall - rise, slow / fast (ps)
     - Verdict
   * - 1
     - release 1.1's database
     - +3 / 0 (+0.7 / +0.6 exact)
     - -1 / +1 (-0.3 / -0.9 exact)
     - miss: core_clk slow, and mode N insertion 4 ps past the room
   * - 2
     - round 1's database
     - 0 / 0 (-0.3 / +1.1 exact)
     - -1 / +1 (-1.6 / -0.8 exact)
     - pass, kept

The total capacitance of the clock-select nets moved between release 1.1's
database and the kept one by up to 2.0 fF (slow) on the nets of changed cells
(``cfg_delay_fine_07992``, which now carries a wider cell), and by up to
0.38 fF on nets whose cells kept their masters (``core_clk_h``,
``u_enable_h.meta``), because the edit session routes all of the ECO's nets
again (``flow/eco/net_caps.py``)::

   net                                     before     after    change   (fF, slow)
   cfg_delay_fine_07992                     2.356     4.386    +2.030
   cfg_delay_medium_27991                   2.343     3.196    +0.853
   u_clk_ctrl.u_core_mux.gated_n_inverted   2.891     3.602    +0.710
   u_clk_ctrl.u_core_mux.delay_2_out        3.045     3.602    +0.556
   core_clk_h                               7.549     7.171    -0.378
   u_clk_ctrl.u_core_mux.u_enable_h.meta    1.556     1.225    -0.331
   u_clk_ctrl.u_core_mux.u_enable_n.q      16.968    16.984    +0.017
   cfg_clk_o                                8.951     8.938    -0.013

The ECO stage at 8 threads gives the same ``6_final.def`` and ``6_final.v`` on
every run, so the kept result stands as long as the threads stay at 8.

Kept stages and delays
~~~~~~~~~~~~~~~~~~~~~~

Against release 1.1 the core mux's mode N gate became ``nand2_2`` and its
first delay inverter ``inv_2``; the cfg_clk gate became ``nand2_2`` and the
first cfg_clk_o inverter ``inv_2``. Rise and fall delays of each stage in ns,
from the SDF files of the timed runs on sign-off's parasitics
(``tests/switch/stage_delays.py``), with the wire into each stage::

   attempt 4 core_clk_h slow                  wire_r   cell_r   wire_f   cell_f
   u_gate_h A->Y (nand2_2)                    0.0209   0.0692   0.0178   0.0476
   u_branch_merge B->Y (nand2_2)              0.0002   0.0628   0.0002   0.0825
   u_delay_1 A->Y (inv_2)                     0.0006   0.0456   0.0006   0.0522
   u_delay_2 A->Y (inv_2)                     0.0005   0.0463   0.0005   0.0458
   u_test_gate B->Y (nand2_2)                 0.0007   0.0796   0.0006   0.0538
   u_test_select A->Y (nand2_2)               0.0005   0.0762   0.0005   0.0973
   u_root_drive_1 A->Y (inv_4)                0.0010   0.0485   0.0009   0.0539
   u_root_drive_2 A->Y (inv_4)                0.0009   0.0510   0.0009   0.0491
   output rise 0.5045 ns, fall 0.5042 ns, fall - rise -0.3 ps (0 ps in whole ps)

   attempt 4 core_clk_h fast
   u_gate_h A->Y (nand2_2)                    0.0088   0.0294   0.0075   0.0203
   u_branch_merge B->Y (nand2_2)              0.0003   0.0256   0.0003   0.0340
   u_delay_1 A->Y (inv_2)                     0.0006   0.0184   0.0006   0.0203
   u_delay_2 A->Y (inv_2)                     0.0006   0.0197   0.0006   0.0188
   u_test_gate B->Y (nand2_2)                 0.0007   0.0337   0.0007   0.0230
   u_test_select A->Y (nand2_2)               0.0006   0.0277   0.0006   0.0392
   u_root_drive_1 A->Y (inv_4)                0.0011   0.0178   0.0010   0.0201
   u_root_drive_2 A->Y (inv_4)                0.0010   0.0213   0.0010   0.0204
   output rise 0.2073 ns, fall 0.2084 ns, fall - rise +1.1 ps (0 ps in whole ps)

   attempt 4 core_clk_n, behind the port buffer core_clk_n_root8061 (buf_4)
   slow: core_clk_n_root8061 0.0056 0.1383 0.0045 0.1134, u_gate_n A->Y (nand2_2) 0.0005 0.0813 0.0005 0.0545,
         u_branch_merge A->Y 0.0006 0.0600 0.0006 0.0762, then as core_clk_h from u_delay_1
         output rise 0.6377 ns, fall 0.6058 ns, fall - rise -31.9 ps (-32 ps)
   fast: core_clk_n_root8061 0.0027 0.0583 0.0022 0.0485, u_gate_n 0.0006 0.0336 0.0005 0.0222,
         u_branch_merge A->Y 0.0006 0.0232 0.0006 0.0309, then as core_clk_h from u_delay_1
         output rise 0.2622 ns, fall 0.2512 ns, fall - rise -11.0 ps (-12 ps)

   attempt 4 smp_clk (stages and sizes as release 1.1)
   smp_clk_h slow: output rise 0.5324 ns, fall 0.5254 ns, -7.0 ps (-7 ps); fast: 0.2146 / 0.2130 ns, -1.6 ps (-2 ps)
   smp_clk_n slow: output rise 0.6634 ns, fall 0.6258 ns, -37.6 ps (-38 ps); fast: 0.2714 / 0.2583 ns, -13.1 ps (-12 ps)

   attempt 4 cfg_clk_o slow                   wire_r   cell_r   wire_f   cell_f
   divide_q CLK->Q (dfrbpq_1)                 0.0000   0.3360   0.0000   0.3243
   u_cfg_gate A->Y (nand2_2)                  0.0007   0.0952   0.0007   0.0698
   u_cfg_select A->Y (nand2_2)                0.0005   0.0493   0.0005   0.0592
   cfg_delay_fine_18069 A->X (buf_2)          0.0001   0.1114   0.0001   0.1137
   cfg_delay_fine_08068 A->X (dlygate4sd1_1)  0.0004   0.2073   0.0004   0.2345
   cfg_delay_medium_18066 A->X (dlygate4sd3_1) 0.0004  0.5747   0.0004   0.5996
   cfg_delay_medium_08065 A->X (buf_2)        0.0003   0.1147   0.0003   0.1189
   cfg_delay_coarse_08063 A->X (dlygate4sd1_1) 0.0001  0.3727   0.0001   0.3744
   clkbuf_0_net441 A->X (buf_8)               0.0071   0.2924   0.0071   0.2719
   clkbuf_2_4__f_net441 A->X (buf_16)         0.0169   0.1762   0.0165   0.1734
   clkbuf_leaf_11_net441 A->X (buf_8)         0.0048   0.1225   0.0047   0.1263
   cfg_out_drive_1 A->Y (inv_2)               0.0024   0.0426   0.0023   0.0435
   cfg_out_drive_2 A->Y (inv_1)               0.0003   0.1548   0.0003   0.1393
   output rise 2.6874 ns, fall 2.6858 ns, fall - rise -1.6 ps (-1 ps in whole ps)

   attempt 4 cfg_clk_o fast
   divide_q CLK->Q (dfrbpq_1)                 0.0000   0.1367   0.0000   0.1326
   u_cfg_gate A->Y (nand2_2)                  0.0007   0.0365   0.0007   0.0245
   u_cfg_select A->Y (nand2_2)                0.0005   0.0183   0.0005   0.0245
   cfg_delay_fine_18069 A->X (buf_2)          0.0001   0.0426   0.0001   0.0457
   cfg_delay_fine_08068 A->X (dlygate4sd1_1)  0.0004   0.0833   0.0004   0.0941
   cfg_delay_medium_18066 A->X (dlygate4sd3_1) 0.0004  0.2482   0.0004   0.2502
   cfg_delay_medium_08065 A->X (buf_2)        0.0003   0.0449   0.0003   0.0478
   cfg_delay_coarse_08063 A->X (dlygate4sd1_1) 0.0002  0.1403   0.0002   0.1414
   clkbuf_0_net441 A->X (buf_8)               0.0063   0.1003   0.0062   0.0929
   clkbuf_2_4__f_net441 A->X (buf_16)         0.0157   0.0687   0.0156   0.0690
   clkbuf_leaf_11_net441 A->X (buf_8)         0.0050   0.0511   0.0049   0.0532
   cfg_out_drive_1 A->Y (inv_2)               0.0024   0.0171   0.0024   0.0176
   cfg_out_drive_2 A->Y (inv_1)               0.0003   0.0580   0.0003   0.0520
   output rise 1.0817 ns, fall 1.0809 ns, fall - rise -0.8 ps (+1 ps in whole ps)

Fall - rise of each delay cell in ps, from the same SDF files, in chain
order. A cell's difference follows its input slew and its load, so the
same master gives +27 ps in one place and +2 ps in another:

.. list-table::
   :header-rows: 1

   * - Position
     - Release 1.1, slow / fast
     - Attempt 4, slow / fast
   * - 1 (``cfg_delay_fine_18069``)
     - buf_1: -0.8 / +1.0
     - buf_2: +2.3 / +3.1
   * - 2 (``cfg_delay_fine_08068``)
     - buf_1: -0.9 / +0.1
     - dlygate4sd1_1: +27.2 / +10.8
   * - 3 (``cfg_delay_medium_18066``)
     - dlygate4sd1_1: +26.7 / +10.5
     - dlygate4sd3_1: +24.9 / +2.0
   * - 4 (``cfg_delay_medium_08065``)
     - dlygate4sd1_1: +25.3 / +10.3
     - buf_2: +4.2 / +2.9
   * - 5 (``cfg_delay_coarse_08063``)
     - dlygate4sd3_1: +17.0 / +2.9
     - dlygate4sd1_1: +1.7 / +1.1
   * - Sum
     - +67.3 / +24.8
     - +60.3 / +19.9

The chain's sum fell by 7.0 ps at the slow corner and 4.9 ps at the fast one,
a ratio of 1.4 where every size change of the NANDs and inverters moves the
two corners in a ratio of 2.4 to 3.3. Together with the new sizes this took
the cfg_clk_o path from -1.2 / +4.6 ps to -1.6 / -0.8 ps (exact sums).

Exact and whole-picosecond sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulator applies each of the 16 (core_clk) and 26 (cfg_clk_o) delays of a
path in whole picoseconds. Where the two sums fall on different sides of the
bound, the simulator's rounding decides the pass:

.. list-table:: Pulses in ns from the whole-picosecond sums (timed run) and from the exact sums
   :header-rows: 1

   * - Corner
     - Path
     - fall - rise, whole / exact (ps)
     - Shortest pulse, timed run
     - Shortest pulse, exact sums
     - Bound
   * - slow
     - core_clk mode H
     - 0 / -0.3
     - 4.006
     - 4.0057 (high)
     - 4.006
   * - fast
     - core_clk mode H
     - 0 / +1.1
     - 4.006
     - 4.0059 (low)
     - 4.006
   * - slow
     - cfg_clk_o
     - -1 / -1.6
     - 8.012
     - 8.0114
     - 8.0115
   * - fast
     - cfg_clk_o
     - +1 / -0.8
     - 8.012
     - 8.0122
     - 8.0115

With exact delays three of the four would miss their bound by 0.1 to 0.3 ps.
The testbench's phases and the monitor's bounds are whole and half
picoseconds, and the timed run is the check that the specification names, so
the verdict is the timed run's. No size set that passed in whole picoseconds
also kept every exact sum inside the bound after its rebuild, because a
rebuild moves the exact sums by a few tenths of a picosecond. On the kept
database, 36 of the 8,192 core_clk size sets pass in whole picoseconds and 5
of them keep the exact sums within 0.1 to 0.9 ps at both corners, but none of
those 5 keeps the insertion within release 1.0's figures less 8 ps (mode N
core_clk comes out late), so no further round was made. Of the 1,500 modelled
cfg_clk sets that were timed, 122 pass both ways and 46 of them keep the room.

Results
~~~~~~~

Timed runs on the kept database with sign-off's parasitics
(``make eco-switch-sim-gates``, seed 1), shortest pulses in ns. At both
switches of every run the shortest pulse equals the steady mode H pulse of
the same path:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release
     - core_clk high / low
     - smp_clk high / low
     - cfg_clk_o
     - Steady mode N high / low
     - Bursts
     - Verdict
   * - slow
     - 1.1
     - 4.008 / 4.005
     - 5.335 / 5.349
     - 8.012
     - 4.767 / 4.848
     - 16 of 16
     - fail (core_clk low)
   * - slow
     - 1.2
     - 4.006 / 4.007
     - 5.335 / 5.349
     - 8.012
     - 4.775 / 4.840
     - 16 of 16
     - pass
   * - fast
     - 1.1
     - 4.004 / 4.009
     - 5.340 / 5.344
     - 8.008
     - 4.790 / 4.825
     - 16 of 16
     - fail (core_clk high, cfg_clk_o)
   * - fast
     - 1.2
     - 4.006 / 4.007
     - 5.340 / 5.344
     - 8.012
     - 4.795 / 4.820
     - 16 of 16
     - pass

The project's clock report (``make eco-checks``) against release 1.0's
figures, in ns, mean insertion of the flops and the arrival at cfg_clk_o:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - core_clk, func_h / func_n, slow
     - 2.817 / 2.967
     - 2.837 / 3.014
     - 2.822 / 2.960
   * - core_clk, func_h / func_n, fast
     - 1.275 / 1.337
     - 1.290 / 1.361
     - 1.285 / 1.343
   * - cfg_clk, func_h / func_n, slow
     - 3.074 / 3.223
     - 3.086 / 3.263
     - 3.060 / 3.198
   * - cfg_clk, func_h / func_n, fast
     - 1.293 / 1.355
     - 1.306 / 1.378
     - 1.299 / 1.357
   * - smp_clk, func_h / func_n, slow
     - 1.915 / 2.048
     - 1.944 / 2.085
     - 1.944 / 2.085
   * - cfg_clk_o, func_h / func_n / shift, slow
     - 3.297 / 3.446 / 3.162
     - 3.299 / 3.476 / 3.158
     - 3.272 / 3.411 / 3.163
   * - cfg_clk_o, func_h / func_n / shift, fast
     - 1.386 / 1.448 / 1.324
     - 1.398 / 1.470 / 1.327
     - 1.389 / 1.447 / 1.328
   * - core_clk N - H, slow
     - 0.150
     - 0.177
     - 0.138

Every figure stays within 50 ps of release 1.0's, the largest shift being
smp_clk's +0.037 ns, which this attempt did not touch. cfg_clk starts up to
25 ps earlier than in release 1.0, which adds to the setup slack of the paths
from cfg_clk to core_clk. Sign-off's timing checks on this database passed
(setup +0.083 ns, hold +0.046 ns, every mode and corner); the release run
gives the whole sign-off (run "Release 1.2").
