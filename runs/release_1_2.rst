Release 1.2
===========

Release 1.2 is commit 32cfb38. A clean checkout of it,
where sign-off finds the specification's lock folder, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_CORES=12``. It built both levels
of release 1.0, applied the clock-select ECO, ran sign-off with ``--record``
on eq_part, eq_top and eq_top_eco, and then ``make checks`` and
``make eco-checks``. It took 87 minutes of wall time, with a CI run on another
checkout alongside for 11 of them. Exit 0.

::

   SIGNOFF PASS eq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS eq_top_eco: 31 passed; not applicable: rebuilt, faults, record

The lock check ran and passed in all three runs (``PASS lock 2 of 2 items
passed``). The record check was not applicable because ``--record`` wrote the
figures (``15 figures were written to runs/signoff.csv, not compared``), and
``runs/signoff.csv`` is that file.

eq_top_eco: setup +0.083 ns (func_h, slow corner), hold +0.046 ns (shift,
fast corner), IR drop 0.377%, power 147.52 mW, DRC 0 with the main and extra
rules, LVS clean; [frozen]: 28 cells added, 43 removed, 9 resized, 4 moved,
101 nets rerouted. eq_part (setup +0.210 ns, hold +0.108 ns, IR drop 0.106%)
and eq_top (setup +0.053 ns, hold +0.033 ns, IR drop 0.637%) gave release
1.0's figures. Project checks: every check passed. On the ECO's top the clock
report kept every insertion and the cfg_clk_o latency within 0.037 ns of
release 1.0's figures, flat timing gave setup +0.321 ns (func_h, slow) and
hold +0.043 ns (shift, slow), utilization 77.5% (507,397 um2 of cells in
654,473 um2), and the route check gave setup +0.369 ns and hold +0.024 ns. The
clock table is ``clock_insertion_eco.rst``.

The ECO stage gave the same ``6_final.def`` and ``6_final.v`` as the database
on which the sizes were chosen (run record "Clock-select ECO").

Timed mode switch runs on the ECO netlist with sign-off's parasitics
(``make eco-switch-sim-gates`` in the same checkout), shortest pulses in ns::

   eco-slow core_clk high 4.006 low 4.007  smp_clk 5.335 / 5.349  cfg_clk_o 8.012  bursts 16 of 16  PASS
   eco-fast core_clk high 4.006 low 4.007  smp_clk 5.340 / 5.344  cfg_clk_o 8.012  bursts 16 of 16  PASS

Every short pulse is a steady mode H pulse; none is cut at a switch. With
exact delays the pulses would be 4.0057 ns (slow) and 4.0059 ns (fast) at the
core_clk mux and 8.0114 ns (slow) at cfg_clk_o, under their bounds by 0.1 to
0.3 ps; the simulator applies the delays in whole picoseconds.

``make handoff`` in the same checkout wrote 42 files, the top's from the ECO's
database, and its arc check passed 18 of 18 views. The most optimistic arc of
the top's views was 8.5 ps (``scan_out[6]``, clock to output, func_n slow)
against the 10 ps allowed.

Continuous integration on a clean checkout of commit 58d2dbf, with an empty
HOME, passed 14 of 14 steps in 10 min 34 s (run record "CI steps side by
side").
