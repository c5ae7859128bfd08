Mode switch simulation at RTL and gate level
============================================

The ``switch`` run of the top-level testbench takes the block from mode N to
mode H and back, in frames shortened to one 8,000-cycle slot (FRAME_SLOTS 1),
with one burst per engine in every slot. All 16 bursts are compared with the
reference model, and the MODE fields and the core_clk source are checked after
each write and each switch. The mode switch harness adds a pulse monitor on
the output pin of each clock mux (``u_clk_ctrl.u_core_mux.u_test_mux`` and
``u_clk_ctrl.u_smp_mux.u_test_mux``, pin X), which fails on any high or low
pulse shorter than 4.006 ns from the first edge after the power-on reset to
the end of the run. The bench's own cfg_clk_o monitor stays in place.

The gate-level runs simulate the routed netlists of both levels, with the
partition's netlist in all four ``eq_part`` instances, timed from one SDF per
corner. The SDF was written from sign-off's extracted parasitics of the
layouts (first the frozen ones, then those of release 1.0 with
``LAYOUT_BUILD`` naming its clean checkout's build), with the top's and the partition's SPEF read into every
instance, and every cell, path and wire of it was annotated. Seed 1, from an
unknown start state.

::

   make switch-sim
   make switch-sim-gates LAYOUT_BUILD=build

Results
-------

.. list-table:: Shortest pulses in ns, and verdicts
   :header-rows: 1

   * - Design
     - Corner
     - core_clk high
     - core_clk low
     - smp_clk high
     - smp_clk low
     - cfg_clk_o
     - Bursts exact
     - Verdict
   * - RTL
     - none
     - 4.006
     - 4.007
     - 5.342
     - 5.342
     - 8.013
     - 16 of 16
     - pass
   * - frozen layouts
     - slow
     - 4.077
     - 3.936
     - 5.399
     - 5.274
     - 7.926
     - 16 of 16
     - fail (core_clk low, cfg_clk_o)
   * - frozen layouts
     - fast
     - 4.033
     - 3.980
     - 5.364
     - 5.318
     - 8.006
     - 16 of 16
     - fail (core_clk low, cfg_clk_o)
   * - release 1.0 layouts
     - slow
     - 4.071
     - 3.942
     - 5.408
     - 5.276
     - 7.952
     - 16 of 16
     - fail (core_clk low, cfg_clk_o)
   * - release 1.0 layouts
     - fast
     - 4.031
     - 3.982
     - 5.367
     - 5.317
     - 7.982
     - 16 of 16
     - fail (core_clk low, cfg_clk_o)
   * - RTL with the unguarded mux
     - none
     - 4.006
     - 4.007
     - 5.342
     - 2.004
     - 8.013
     - 16 of 16
     - fails, as it must

The RTL runs take 3 s each, compile included, so ``make switch-sim`` takes
about 10 s and is run in CI. A gate-level corner takes 6 s for the SDF and
about 4 minutes for the simulation on four threads.

Cause of the gate-level failures
--------------------------------

No pulse is cut at either switch. At both corners every mode H pulse of the
core_clk mux output is the generator's pulse moved by the same amount, and the
shortest pulse of the run is one of them::

   pulse core_clk: 39016 high, 39016 low, shortest high 4.077 ns at 82652.176 ns,
     shortest low 3.936 ns at 82760.422 ns, 15996 faults
   pulse smp_clk: 29268 high, 29268 low, shortest high 5.399 ns at 140946.053 ns,
     shortest low 5.274 ns at 136026.135 ns, 0 faults

The testbench drives core_clk_h with a high phase of 4.006 ns and a low phase
of 4.007 ns. The mux path (clock gate, OR gate, test mux) rises more quickly
than it falls, so each high pulse at the mux output grows and each low pulse
shrinks by 0.071 ns at the slow corner and by 0.027 ns at the fast one. The
test mux alone contributes 0.049 ns at the slow corner (A0 to X rises in
0.232 ns and falls in 0.282 ns). The 4.006 ns bound is exactly half the mode H
period, so it leaves no room for any duty-cycle distortion, and every mode H
low pulse fails it. The mode N pulses (4.807 ns) and the smp_clk pulses pass.

cfg_clk_o fails the testbench's 8.012 ns bound for the same reason: its high
and low pulses alternate between 8.011 and 8.015 ns at the slow corner (8.006
and 8.020 ns at the fast one), because the divider flop's output rises and
falls with different delays. The one pulse of 7.926 ns at 106,364.930 ns is
an artifact of the simulation. Its falling edge came 0.085 ns early, which is
the difference between the cfg_clk mux's A0 to X and A1 to X fall delays
(0.278 ns and 0.193 ns). A1 carries scan_clk, and the simulator gives an
output edge the delay of the input that changed last. In silicon A1 does not
time the output while S is low.

The RTL was not changed for this. The bound that the interface specification
gives (Clocks and modes) needs an allowance for the duty-cycle distortion of
the clock paths, or a duty-cycle tolerance of the generators, before the
gate-level runs can pass. Until then the two gate-level runs stay failed.

The unguarded mux
-----------------

A copy of ``clock_mux.sv`` in the build folder drops the break-before-make
guard, so each branch is requested from select_h alone and does not wait for
the other branch's enable. In that run the smp_clk mux merged both generators
at the H to N switch::

   ERROR pulse smp_clk: low pulse of 2.004 ns from 207768.642 ns, shorter than 4.006 ns

The core_clk mux happened not to overlap its branches with seed 1, and the
bursts still matched, so only the pulse monitor showed the fault.

Other checks of the check
-------------------------

- A monitor pointed at a pin that does not exist (``u_test_cell``) stops the
  build with ``u_test_cell is not declared in the scope that the path
  reaches``, and the run fails.
- A top netlist with the smp mux cell renamed fails before simulation with
  ``no mux cell u_clk_ctrl.u_smp_mux.u_test_mux``.
- A monitor that sees fewer than 1,000 pulses of either level fails, as a run
  that stopped after 42 core_clk pulses did.
- The gate-level runs fail when sign-off's layout of either level differs from
  the routed DEF (comments and region groups aside), because the parasitics
  would then belong to another layout.

Not checked
-----------

- Timing checks are off in the timed runs. Every synchronizer would flag by
  design, and setup and hold are signed off by timing analysis.
- ``6_final.v`` holds no antenna diodes, so their pins (1.1 fF each, 732 at
  the top and 8 in the partition) are left out of the delays. None sits on a
  clock mux net.
- One seed from an unknown start state. The muxes' enable flops have no reset,
  so the pulses before they settle after power-up are not judged.
- Only the ``switch`` run is timed. The testbench's other runs are untimed.

The clock-select ECO
--------------------

The ECO replaces the clock gates, the OR merge and the test mux of each clock
mux, so release 1.0's probe (``u_test_mux``, pin X) no longer exists in its
RTL copy or netlist. The ECO's runs therefore find the monitored pin by query.
In the patched ``clock_mux.sv`` it is the one cell output on the module's
``clk_out`` port. In a netlist it is the one output pin inside
``u_clk_ctrl.u_core_mux`` (or ``u_smp_mux``) whose net reaches a clock pin
outside the mux through buffers and inverters, whatever cell drives it. A run
fails before simulation when the query finds no such pin or more than one.
Release 1.0's runs keep their pins and names, and their netlist runs also
check that the query lands on each ``u_test_mux`` X.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Target
   * - ``eco-rtl``
     - the patched RTL copy in ``build/eco/rtl``
     - ``make eco-switch-sim``
   * - ``eco-unguarded``
     - the same copy with the break-before-make guard taken out of its
       ``clock_mux.sv``, which the pulse check must fail
     - ``make eco-switch-sim``
   * - ``eco-slow``, ``eco-fast``
     - the ECO's routed top (``eq_top/.../eco/6_final.v``) with the
       partition's release netlist in every instance, timed from sign-off's
       parasitics of both levels
     - ``make eco-switch-sim-gates``

The timed ECO runs compare ``signoff/eq_top_eco/layout/final.def`` with the
ECO's ``6_final.def`` and ``signoff/eq_part/layout/final.def`` with the
partition's, and fail when either sign-off ran on another layout.

Pulses at each switch
~~~~~~~~~~~~~~~~~~~~~

Every run also reports, as figures only, the pulses at each change of a
mux's select against the steady pulses of the same mux. A pulse counts at a
switch when it ends within eight periods of the slower generator after the
select changes (77 ns for core_clk, 103 ns for smp_clk). The longest pulse of
that window is the hand-over gap, which shows that the window holds the
hand-over. The select is tapped at the mux's ``select_h`` input in the RTL and
at the output of the one register outside the mux whose output reaches the
data inputs of the mux's flops in a netlist (``u_mode_ctrl.core_select_h`` and
``u_mode_ctrl.smp_select_h``), and a netlist run fails when it finds none or
several. The lines stand in ``build/switch/switch_figures.txt``.

.. list-table:: Shortest pulses at the two switches against the steady pulses, core_clk, in ns
   :header-rows: 1

   * - Run
     - At the switches, high / low
     - Steady mode N, high / low
     - Steady mode H, high / low
   * - ``rtl``, ``eco-rtl``
     - 4.006 / 4.007
     - 4.807 / 4.808
     - 4.006 / 4.007
   * - ``slow`` (release 1.0)
     - 4.071 / 3.942
     - 4.849 / 4.766
     - 4.071 / 3.942
   * - ``fast`` (release 1.0)
     - 4.031 / 3.982
     - 4.823 / 4.792
     - 4.031 / 3.982
   * - ``eco-slow`` (release 1.1)
     - 4.008 / 4.005
     - 4.767 / 4.848
     - 4.008 / 4.005
   * - ``eco-fast`` (release 1.1)
     - 4.004 / 4.009
     - 4.790 / 4.825
     - 4.004 / 4.009
   * - ``eco-slow`` (release 1.2)
     - 4.006 / 4.007
     - 4.775 / 4.840
     - 4.006 / 4.007
   * - ``eco-fast`` (release 1.2)
     - 4.006 / 4.007
     - 4.795 / 4.820
     - 4.006 / 4.007

At both switches of every run the shortest pulse equals the steady mode H
pulse of the same path, so no pulse is cut at a switch. The smp_clk mux
behaves alike (5.342 ns in the RTL, 5.408 / 5.276 ns slow and
5.367 / 5.317 ns fast in release 1.0's layouts, 5.335 / 5.349 ns slow and
5.340 / 5.344 ns fast on the ECO in releases 1.1 and 1.2).

Results
~~~~~~~

The RTL runs were made with ``make eco-switch-sim`` on the copy patched from
``eco/clock_select.patch``. Release 1.0's timed runs were made again with
``make switch-sim-gates LAYOUT_BUILD=...`` on a rebuild of release 1.0 by
``make layout`` and its sign-off, and gave the shortest pulses recorded for
release 1.0's layouts at the top of this record to the picosecond.

.. list-table:: Shortest pulses in ns, and verdicts
   :header-rows: 1

   * - Run
     - core_clk high
     - core_clk low
     - smp_clk high
     - smp_clk low
     - cfg_clk_o
     - Bursts exact
     - Verdict
   * - ``eco-rtl``
     - 4.006
     - 4.007
     - 5.342
     - 5.342
     - 8.013
     - 16 of 16
     - pass
   * - ``eco-unguarded``
     - 4.006
     - 4.007
     - 5.342
     - 2.004
     - 8.013
     - 16 of 16
     - fails, as it must

In the unguarded copy the smp_clk mux merged both generators at the H to N
switch, as release 1.0's unguarded mux did::

   ERROR pulse smp_clk: low pulse of 2.004 ns from 207768.642 ns, shorter than 4.006 ns

The timed ECO runs on sign-off's parasitics of release 1.1 and release 1.2
(``make eco-switch-sim-gates``, seed 1) gave these shortest pulses. The stage
delays behind them are in :doc:`clock_select_eco`:

.. list-table:: Timed ECO runs on sign-off's parasitics, shortest pulses in ns
   :header-rows: 1

   * - Run
     - core_clk high
     - core_clk low
     - smp_clk high
     - smp_clk low
     - cfg_clk_o
     - Bursts exact
     - Verdict
   * - ``eco-slow``, release 1.1
     - 4.008
     - 4.005
     - 5.335
     - 5.349
     - 8.012
     - 16 of 16
     - fail (core_clk low)
   * - ``eco-fast``, release 1.1
     - 4.004
     - 4.009
     - 5.340
     - 5.344
     - 8.008
     - 16 of 16
     - fail (core_clk high, cfg_clk_o)
   * - ``eco-slow``, release 1.2
     - 4.006
     - 4.007
     - 5.335
     - 5.349
     - 8.012
     - 16 of 16
     - pass
   * - ``eco-fast``, release 1.2
     - 4.006
     - 4.007
     - 5.340
     - 5.344
     - 8.012
     - 16 of 16
     - pass

Release 1.2 passes because the simulator applies each delay in whole
picoseconds. With the exact delays the same paths would give 4.0057 ns (slow)
and 4.0059 ns (fast) at the core_clk mux and 8.0114 ns (slow) at cfg_clk_o,
0.1 to 0.3 ps under their bounds.

Before any ECO sign-off had run, the timed ECO runs were rehearsed on the
first ECO database with the ECO stage's own extraction (``6_final.spef``) in place of sign-off's, its
capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off's files are. All
245,083 cells, 926,424 paths and 604,160 wires of the SDF were annotated.

.. list-table:: Rehearsal on the first ECO database, shortest pulses in ns
   :header-rows: 1

   * - Corner
     - core_clk high
     - core_clk low
     - smp_clk high
     - smp_clk low
     - cfg_clk_o
     - Bursts exact
     - Verdict
   * - slow
     - 4.045
     - 3.968
     - 5.372
     - 5.312
     - 8.001
     - 16 of 16
     - fail (core_clk low, cfg_clk_o)
   * - fast
     - 4.023
     - 3.990
     - 5.358
     - 5.326
     - 8.003
     - 16 of 16
     - fail (core_clk low, cfg_clk_o)

In that rehearsal the mode H distortion at the core_clk root shrank from
0.129 to 0.077 ns (slow) and from 0.049 to 0.033 ns (fast), and again every
short pulse was a steady one, not one at a switch.

The query was seen to fail on two netlist copies, and the layout check on a
sign-off folder of another layout::

   FAIL switch eco-slow: mux pins u_clk_ctrl.u_core_mux: 0 output pins of its 8 cells reach a clock pin outside it (none), expected exactly one
   FAIL switch eco-slow: mux pins u_clk_ctrl.u_core_mux: 2 output pins of its 15 cells reach a clock pin outside it (u_clk_ctrl.u_core_mux.u_test_select/Y, u_clk_ctrl.u_core_mux.u_delay_3/Y), expected exactly one
   FAIL switch eco-slow: the last sign-off in .../signoff/eq_top_eco ran on another layout than .../eq_top/orfs/results/ihp-sg13g2/eq_top/eco/6_final.def, so run it on this one first

The first copy is release 1.0's top with the X pin of the core mux's
``u_test_mux`` renamed, and the second the synthesized patched top with the
divider flop clocked from ``u_delay_3``.
