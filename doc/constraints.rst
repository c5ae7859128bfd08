Constraints
===========

Each level has one SDC file, ``constraints/eq_top.sdc`` and
``constraints/eq_part.sdc``. The file reads the mode from the environment
variable ``SIGNOFF_MODE`` and sets up that mode alone. Sign-off names the mode
for each of its runs. Synthesis and the layout flow give no mode, and then the
file sets up ``flow``.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Use
     - Clocks
     - Test controls
   * - func_h
     - sign-off, mode H
     - core_clk at 124.8 MHz
     - scan_en and test_mode held low
   * - func_n
     - sign-off, mode N
     - core_clk at 104 MHz
     - scan_en and test_mode held low
   * - shift
     - sign-off, scan shift
     - scan_clk at 25 MHz through every tree
     - test_mode held high, scan_en timed as data
   * - flow
     - synthesis and layout
     - as func_h
     - scan_en free, so that shift paths get hold repair

In ``flow`` the top still holds test_mode low. In shift, test_mode only hands
the three clock roots to scan_clk and bypasses the reset synchronizers, which
moves no shift path onto another tree. Two hold checks of shift are carried
into ``flow`` at the top, so that the layout's hold repair covers them: the
west inputs take a minimum delay of -0.25 ns rather than 0.6 ns, because in
shift they count from the mean of all registers, which the sample registers
follow by up to 0.2 ns at the fast corner, and the three resets keep a hold
check against the clock of their synchronizer, with a minimum delay of 0.

After the clock tree is built, the flow sources the file again with
``clock_tree_built`` set. The clocks are then propagated, and every port budget
counts from the mean clock arrival at the registers through the sign-off
helper's ``at_mean_arrival``.

Every mode sets a setup uncertainty of 0.25 ns, a hold uncertainty of 50 ps and
derates of 5% early and late on cells and nets. Every input is driven by
``sg13g2_buf_4`` and every output is loaded with 20 fF.

Outputs
-------

Every output pin of both levels holds a slew of at most 0.33 ns
(``set_max_transition`` in each level's SDC, in every mode). The hand-off
views give each clock-to-output arc as tables over the kit's slew axis (0.0186,
0.0966, 0.174, 0.3294, 0.6408, 1.263 and 2.5074 ns), characterized at the
slews that the level builds. Up to 0.3294 ns the points lie at most 0.16 ns
apart; beyond it the steps double. In release 2.0 one output (scan_out[2])
left its buffer's input at 0.67 ns, between the fifth and sixth points, and
its view promised an earliest clock-to-output 11 to 14 ps later than flat
timing gave, against the 10 ps that the arc check allows. The limit is
therefore the fourth point of the axis, 0.3294 ns rounded to 0.33 ns. A
receiver in the chip that is driven like this block's own inputs (an
``sg13g2_buf_4``) sees about the same slew through up to 0.2 pF of wire at the
slow corner.

Each output's port buffer is placed at its pin as an ``sg13g2_buf_4`` before
the repair of placement wires (``flow/scripts/port_buffers.tcl``), so that it
drives only the port and the repair buffers the long wire ahead of it. The
release's arc check and sign-off's electrical check of the output slews are in
the run record Release 2.1.

Top clocks
----------

The generator clocks keep their port names and run in every mode. The
functional clocks are generated at the cells that the clock control
instantiates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined at
     - func_h
     - func_n
     - shift
   * - core_clk_h, core_clk_n
     - ports
     - 8.0129 ns, 9.6154 ns
     - 8.0129 ns, 9.6154 ns
     - 8.0129 ns, 9.6154 ns
   * - smp_clk_h, smp_clk_n
     - ports
     - 10.6838 ns, 12.8206 ns
     - 10.6838 ns, 12.8206 ns
     - 10.6838 ns, 12.8206 ns
   * - core_clk
     - ``u_clk_ctrl.u_core_mux.u_root_drive_2/Y``
     - from core_clk_h
     - from core_clk_n
     - none
   * - smp_clk
     - ``u_clk_ctrl.u_smp_mux.u_root_drive_2/Y``
     - from smp_clk_h
     - from smp_clk_n
     - none
   * - cfg_clk
     - ``u_clk_ctrl.u_cfg_select/Y``
     - core_clk divided by 2
     - core_clk divided by 2
     - none
   * - cfg_clk_o
     - port
     - cfg_clk forwarded
     - cfg_clk forwarded
     - scan_clk forwarded
   * - scan_clk
     - port
     - none
     - none
     - 40 ns

core_clk and smp_clk are combinational generated clocks. Each glitch-free mux
gates both generators in NAND gates, whose enables come from flip-flops through
guard latches, and merges them in a NAND gate. A combinational clock keeps the
timer from tracing the latency through those flip-flops and latches. cfg_clk
takes core_clk as its master and is defined on the select gate after the
divider flop, never on the flop itself.

Only one clock is defined on each mux output in any mode, so the tree builder
sees one clock per root.

cfg_clk_o is the forwarded AXI clock. It is a combinational generated clock on
the output port, defined in every mode, with cfg_clk as its master in the
functional modes and in ``flow``, and scan_clk in shift. Because it is
combinational, its latency is traced from ``u_cfg_select/Y`` through the
output drivers and never through the divider flop, which scan_clk also reaches in
shift. The port is a clock source and carries no data, so it takes no output
delay.

Partition clocks
----------------

``clk`` carries core_clk (8.0129 ns in func_h and flow, 9.6154 ns in func_n)
or scan_clk (40 ns in shift).

Top port budgets
----------------

These are the specification's budgets. They count from the mean clock arrival
at the registers of the named clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
   * - smp_data, smp_valid
     - smp_clk
     - 4.8 / 0.6
     -
   * - sb_ready
     - core_clk
     - 4.4 / 0.0
     -
   * - sb_data, sb_valid
     - core_clk
     -
     - 4.4 / 0.0
   * - s_axi_*
     - cfg_clk
     - 8.0 / 0.0
     - 8.0 / 0.0
   * - every data port in shift
     - scan_clk
     - 10.0 / 0.0
     - 10.0 / 0.0

scan_en and test_mode get a quarter of the core period in the functional modes
and the flow. scan_in counts against smp_clk and scan_out against core_clk,
also a quarter of the core period, because each chain starts in the smp_clk
flops and ends in the last partition.

AXI clock at the port
---------------------

The AXI master runs on cfg_clk_o, while the ``s_axi_*`` budgets count from the
mean arrival at the cfg_clk registers. The master must therefore allow for the
time by which cfg_clk_o leaves the port after that reference. The table gives
the rising edge at cfg_clk_o and the mean register arrival, both counted from
the generator's edge at its input port. In shift the reference is the mean
scan_clk arrival.

The figures come from the project's clock report on the layouts of release
1.0 (late arrivals, counted from the generator's edge at its input port; the
register column is the middle of the registers' range). The typical corner is
not reported there. Take them again from each new layout, from the
forwarded-clock table of ``runs/clock_insertion.rst``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - cfg_clk_o at the port (ns)
     - Register mean (ns)
     - Port after registers (ns)
   * - func_h
     - slow
     - 3.30
     - 3.07
     - 0.22
   * - func_h
     - fast
     - 1.39
     - 1.30
     - 0.09
   * - func_n
     - slow
     - 3.45
     - 3.22
     - 0.22
   * - func_n
     - fast
     - 1.45
     - 1.36
     - 0.09
   * - shift
     - slow
     - 3.16
     - 2.78
     - 0.38
   * - shift
     - fast
     - 1.32
     - 1.25
     - 0.08

Partition port budgets
----------------------

The partition's limits give no port budgets, so they follow from the top's
floorplan. Every partition input is launched by a top register beside the pin
and registered inside near the pin. Both registers are balanced to the same
mean arrival, so a path across the boundary has one period less the setup
uncertainty, shared between the top (outside) and the partition (inside). The
budgets are shares of the period, so they follow the clock from mode H to
mode N.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share
     - Outside at 8.013 ns
     - Inside at 8.013 ns
   * - sw_*, job_* inputs, sb_ready, scan_in
     - 60% of the period
     - 4.81 ns
     - 2.96 ns
   * - job_ready, sb_*, res_* outputs, scan_out
     - 70%
     - 5.61 ns
     - 2.15 ns
   * - rst_n, scan_en, test_mode
     - 30%
     - 2.40 ns
     - 5.36 ns
   * - every port in shift
     - 10 ns of 40 ns
     - 10.0 ns
     - 29.75 ns

The inside columns leave the 0.25 ns setup uncertainty out. The shares come
from what each side must carry:

- Inputs: inside, a pin buffer and less than 100 um of wire to the register,
  about 0.8 ns. Outside, the launching register in the top's logic at the
  crossing lies up to 1.1 mm from the partition pins, about 1.5 ns with
  buffers. The top gets the larger share because its wires are longer.
- Outputs: inside, clock to output of the register and the pin buffer, about
  0.8 ns. Outside, the soft-bit words of the western partitions run to the
  output arbiter, up to 2.5 mm, about 2.5 ns.
- rst_n reaches every register of the partition. At placement its tree takes
  about 4 ns across the partition, while the top's reset synchronizer at the
  north end of the vertical arm is 1.2 mm from the pin. scan_en and test_mode
  fan out alike.

The minimum delays are 0 on every port, which leaves the whole hold margin
inside the partition. The partition's sign-off configuration holds the same
shares as its port limits (``input_pct`` of 60 and 30, ``output_pct`` of 70).

The partition's timing views are written with the port drivers left out
(``NO_PORT_DRIVERS``), because a driver's delay would otherwise be counted
into every arc of the view.

Exceptions
----------

Each exception has its reason in a comment right above it in the SDC.

.. list-table:: Partition
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on scan_en and test_mode
     - func_h, func_n
     - functional operation keeps them low
   * - ``set_false_path -to scan_out*``
     - func_h, func_n
     - the chains carry no functional data, and scan_en is low. scan_in keeps its budget, so that each chain's first flop stays a constrained endpoint
   * - ``set_case_analysis 1`` on test_mode
     - shift
     - test_mode is static through a test

.. list-table:: Top
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 1`` on the idle input of each merge NAND gate
       (``u_branch_merge/A`` in mode H, ``u_branch_merge/B`` in mode N)
     - func_h, func_n, flow
     - the mux holds the other branch's guard low in this mode, so its NAND
       gate rests at 1
   * - generated clocks on ``u_root_drive_2/Y`` and ``u_cfg_select/Y``
     - func_h, func_n, flow
     - see Top clocks
   * - ``set_case_analysis 0`` on test_mode
     - func_h, func_n, flow
     - functional operation keeps it low
   * - ``set_case_analysis 0`` on scan_en, ``set_false_path -to scan_out*``
     - func_h, func_n
     - as in the partition
   * - ``set_case_analysis 1`` on test_mode
     - shift
     - test_mode is static through a test
   * - ``set_disable_timing`` on the held inputs of the clock gates
     - every mode
     - see Held inputs of the clock gates
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       between clock groups that keep no phase
     - every mode
     - the paths cross through synchronizers or Gray-coded pointers; each is
       bounded by the shorter period of the two groups
   * - ``set_max_delay -ignore_clock_latency`` of one core period and
       ``set_false_path -hold`` from the mode's own generator to the first
       stages of ``u_clk_ctrl.u_core_on_n`` and ``u_core_on_h``
     - func_h, func_n, flow
     - these synchronizers copy the core mux's enables onto core_clk; an
       enable changes only in a handover, when core_clk keeps no phase to
       either generator, so the copy of the mode's own branch is bounded like
       the other one
   * - ``set_max_delay -ignore_clock_latency`` of one core period and
       ``set_false_path -hold`` from ``u_clk_ctrl.select_clear``
     - func_h, func_n, flow
     - the clear of the selects runs on core_clk_n and reaches core_clk
       registers without an edge; it rises only after both synchronized
       resets have been low for ten core_clk_n cycles and is always released
       by the first synchronized reset to rise, on core_clk, so its own fall
       releases nothing (asserted in the clk_ctrl unit bench). In mode N
       core_clk_n shares core_clk's group, where the path would otherwise
       get a removal check
   * - ``set_max_delay -ignore_clock_latency`` of one core period and
       ``set_false_path -hold`` from core_rst_n, smp_rst_n and cfg_rst_n
     - func_h, func_n, flow
     - resets are asserted at any time and released through synchronizers

The clock groups that keep no phase to each other are, in mode H: core_clk_h
with core_clk, cfg_clk and cfg_clk_o; core_clk_n; smp_clk_h with smp_clk; and
smp_clk_n. Mode N swaps the generators. In shift they are scan_clk with
cfg_clk_o, and each generator alone.

The reset bound also times the first stage of the divider's release
synchronizer, ``u_clk_ctrl.u_divide_release``, whose data is core_rst_n OR
cfg_rst_n. In func_h and func_n the resets have no input delay, so no clocked
arrival reaches that D pin, and ``check_setup`` lists it as unconstrained even
though the bound times it (slack 6.22 ns in func_h at the slow corner in the
route check). Sign-off counts the pin as timed, and its reset crossing covers
the synchronizer. In shift the resets count against scan_clk, and the pin is
timed as data.

Scan
----

The scan ports stand in the RTL of both levels, and the layout stitches the
chains, so the SDC names the same ports at every stage. Lockup latches only
feed scan data pins. In the functional modes they sit between clocks that the
crossing bounds above already cover, so they need no exception of their own.

Held inputs of the clock gates
------------------------------

In shift, test_mode clears the guard latches of both branches and holds the
other input of each mux's test gate at 0, so the test gate's output is
constant and scan_clk alone reaches each root. The case analysis of test_mode
carries that constant, so the file sets no case value at the roots in shift.

The file disables the arcs of every input on the clock paths in
``u_clk_ctrl`` that case analysis holds in the mode. Their values are
constant, but the timer still takes their slews into the slew of the cell's
output. With the arcs left in place, the clock latency behind the roots was up
to 20 ps longer than the router's, and the hand-off views of the top were up
to 0.021 ns optimistic against OpenSTA (see the hand-off document).

.. list-table:: Disabled inputs
   :header-rows: 1

   * - Modes
     - Each mux
     - cfg_clk (``u_clk_ctrl``)
   * - func_h, flow
     - ``u_branch_merge/A``, ``u_test_gate/A``, ``u_test_select/B``
     - ``u_cfg_gate/B``, ``u_cfg_select/B``
   * - func_n
     - ``u_branch_merge/B``, ``u_test_gate/A``, ``u_test_select/B``
     - ``u_cfg_gate/B``, ``u_cfg_select/B``
   * - shift
     - ``u_scan_gate/B``, ``u_test_select/A``
     - ``u_cfg_scan_gate/B``, ``u_cfg_select/A``

The file names each pin, so the instance names of the clock-select cells must
not change in synthesis or layout. The layout only swaps their masters for
other sizes of the same function, whose pins keep their names.
