Hand-off views
==============

Both levels leave the project as a set of views written from their final
layouts: the GDS, a LEF abstract, a timing view of every mode and corner,
two netlists, parasitics of each corner, flat constraints of each mode and the
pin order. The views of each level come from its final database and its own
constraints. For the top that is the database after the clock-select sizing,
the last stage of its flow. You build them with::

    make layout
    make handoff

and find them in ``build/handoff/``, one folder for each level, with
``manifest.csv`` beside them. ``make handoff`` also runs the layout when it
is out of date. The rules stand in ``flow/handoff.mk``. Each step
is keyed on the content of its inputs like the layout stages, so a second
``make handoff`` without a change does nothing. From an empty
``build/handoff/``, the partition's views took about 1 minute, the top's
1 minute and the arc check about 3 minutes with four sessions at a time.
Release 1.0's views are built the same way from its tag, ``release-1.0``.

Files
-----

In the table, LEVEL is ``eq_part`` or ``eq_top``, MODE one of ``func_h``,
``func_n`` and ``shift``, and CORNER one of ``slow``, ``typ`` and ``fast``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The final layout. The top's file holds the partition four times.
   * - ``LEVEL.lef``
     - Abstract with the real shapes within 2 um of the edge and the rest of
       each layer blocked.
   * - ``LEVEL_MODE_CORNER.lib``
     - Timing view of one mode at one corner.
   * - ``LEVEL.v``
     - Netlist without physical cells (fill, decap, taps and antenna diodes).
   * - ``LEVEL_physical.v``
     - Netlist of every cell, with the supply connections.
   * - ``LEVEL_CORNER.spef``
     - Parasitics of the final extraction at that corner.
   * - ``LEVEL_MODE.sdc``
     - Constraints of one mode, flat, with every figure written in.
   * - ``LEVEL_pins.csv``, ``LEVEL_pins.rst``
     - Pin order, as a table and as a reStructuredText snippet.

``manifest.csv`` lists every file with one row each:

.. list-table::
   :header-rows: 1

   * - Column
     - Value
   * - ``file``
     - path below ``build/handoff/``
   * - ``level``
     - ``eq_part`` or ``eq_top``
   * - ``mode``, ``corner``
     - the mode and corner of the file, or ``-`` where it holds every one
   * - ``sha256``
     - checksum of the file
   * - ``commit``
     - commit of the repository that built it, with ``+changes`` where the
       work tree differed from it

The manifest is written only after the arc check has passed, so a missing
manifest means that the hand-off is incomplete.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Wire capacitance
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times the extraction
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - as extracted
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times the extraction

Every SPEF is the router's final extraction of the routed layout. The factor of
each corner stands in its ``*C_UNIT`` line, as in sign-off's parasitics, and
the resistance is the same at all three corners.

Constraints
-----------

Each ``LEVEL_MODE.sdc`` is the level's own SDC of that mode, read behind the
built tree with all three corners loaded and written out again. For the top
that is ``constraints/eq_top.sdc``, which names the clock roots by their
pins (``u_root_drive_2/Y`` and ``u_cfg_select/Y``). The port
budgets of the project's SDC count from the mean clock arrival, which a helper
computes from the layout. In the written file each budget is a plain figure
with the register that the helper chose as ``-reference_pin``, so the file
needs no helper and no ``source``. The build fails if the file still calls it.
The clocks are propagated, and the port drivers name their cell
(``sg13g2_buf_4``) without a library, so that the file reads at every corner.
Read back on release 1.0's routed layouts in ``func_h`` and ``shift`` at the
slow and fast corners, the flat files gave the worst setup and hold slack of
the project's SDC within 0.0011 ns at both levels.

Timing views
------------

Each view is written in a session of its own, with the libraries of its corner
alone, the routed database, the SPEF of that corner and the flat SDC of its
mode. The SDC is read without its ``set_driving_cell`` lines, because a timing
model counts the clock port's driver into every arc. The top's views are
written with the partition's hand-off views of the same mode and corner.

Clock insertion is inside every arc. The top's views relate their arcs to the
clock ports (``core_clk_h`` in ``func_h``, ``core_clk_n`` in ``func_n``,
``smp_clk_h`` or ``smp_clk_n`` for the sample inputs, ``scan_clk`` in
``shift``), and its generated clocks (``core_clk``, ``smp_clk``, ``cfg_clk``)
lie inside the view.

When you time a design on these views, note that:

- Clock-to-output delays carry no derate. Your SDC must derate them as cell
  delays (``set_timing_derate -cell_delay``, 1.05 late and 0.95 early in this
  project). Setup and hold arcs already include the level's derates.
- An output pin's capacitance holds the level's own wire to that pin, and the
  delay tables are indexed by the capacitance of the whole net. Your timer
  must count the driving pin's capacitance into the net, as OpenSTA does.

Arc check
---------

The arc check compares every port-to-register arc of each view with the level's
own timing in OpenSTA, on the hand-off netlist with its physical cells, the SPEF
of the same corner and the flat SDC of the same mode without drivers. The
views are written from the layout's database, so the netlist must hold the
antenna diodes too, whose input capacitance loads the nets that they sit on. A
SPEF node that the netlist lacks fails the check. It runs
as part of ``make handoff``, and ``make handoff-check`` runs it again on its
own. The level's figures are taken from the paths from each input to every
register that it reaches, and from the worst paths to each output, for either
edge at the port:

.. list-table::
   :header-rows: 1

   * - Arc
     - Level's figure
     - View's figure
   * - Setup of an input
     - data delay from the port, less the capture clock's latency, plus the
       register's setup time, worst over all registers
     - setup or recovery constraint at zero slew on clock and data
   * - Hold of an input
     - capture clock's latency, less the data delay, plus the register's hold
       time, worst over all registers
     - hold or removal constraint at zero slew
   * - Clock to output, latest and earliest
     - arrival at the port from the clock edge, with the SDC's load
     - delay at zero clock slew and the SDC's load plus the pin's capacitance,
       times the late or early derate

Exceptions to outputs are dropped for the outputs, because a clock-to-output
arc does not depend on them and the views keep the ``scan_out`` arcs in the
functional modes. Port delays are referred to the ideal clock edge and the
input delays are set to zero, which changes no arc. The reports give four
significant digits, so an input delay of 10 ns would leave only 10 ps of
resolution. Every register of an input is reported, because the order of
slack is not the order of the arc where the SDC bounds a port by
``set_max_delay -ignore_clock_latency``: the resets' paths of least slack
leave out the capture clock's latency, and with the three worst paths only,
cfg_rst_n's arc at the typical and fast corners missed its worst register
(run "Release 2.6"). Paths from inputs to outputs are set false while the
ports are reported, because they could otherwise take the place of a port's
paths to the worst outputs of a group. Inputs that the mode holds constant are
disabled before anything is timed: OpenSTA 3.1.0 merges their slew into the
output of their cell, where the views' writer does not. An arc that only one
side gives fails.

A view passes when no arc is more than 0.010 ns optimistic and none is more
than 0.050 ns pessimistic. An arc is optimistic where it asks for less setup or
hold than the level needs, gives an earlier latest output or a later earliest
output. Optimism hides a fault in the design that uses the view, so its bound
is the size of the differences between two timers on one path. Pessimism only
costs margin, and its bound covers the state-dependent arcs that the router's
timer and OpenSTA take differently (see Results). The tables of every
comparison are in ``build/handoff/check/``.

The check also fails when the SDC that the views were written from sets a
port driver, when a run of the timer fails or ends without its last line, and
when a clock's first edge is not at time 0, since the clock paths are read
from that edge.

Results
-------

On release 2.6's layouts every view passes (``make handoff``, 18 views, run
"Release 2.6"):

.. list-table::
   :header-rows: 1

   * - Level
     - Arcs per view
     - Most optimistic
     - Most pessimistic
   * - ``eq_part``
     - 724 (728 in ``shift``)
     - 0.0018 ns (``sb_data[18]`` earliest output, ``func_n``, slow corner)
     - 0.0041 ns (``sb_data[18]`` latest output, ``shift``, slow corner)
   * - ``eq_top``
     - 857 (868 in ``shift``)
     - 0.0024 ns (``scan_out[2]`` earliest output, ``func_n``, slow corner)
     - 0.0100 ns (``s_axi_wdata[4]`` hold, ``func_h``, slow corner)

OpenSTA takes the slew of a gate input that case analysis holds into the
slew of the gate's output, where the router's timer does not, so the SDC
disables the arcs of such held inputs (see the constraints document) and the
check disables every constant input.

To see the check fail, point it at another view or at constraints with
drivers::

    ARC_VIEW=view.lib bash tests/handoff/arc_check.sh eq_part/func_h/slow
    ARC_SDC=build/handoff/eq_part/eq_part_func_h.sdc bash tests/handoff/arc_check.sh eq_part/func_h/slow

The second fails at once, because that file keeps its drivers. A view of the
partition written by OpenSTA's ``write_timing_model`` from the SDC with
drivers failed with clock-to-output arcs 0.054 to 0.056 ns late, against
0.002 ns for the same writer without drivers.

Pin order
---------

``LEVEL_pins.csv`` gives each signal pin of the routed database with the
columns ``name``, ``direction``, ``edge`` (N, E, S or W, the edge nearest to
the pin), ``layer``, ``x_um`` and ``y_um`` (the centre of its shape, from the
level's lower left corner). The rows run clockwise from the north-west corner.
Supply pins are left out, since the LEF holds them.

``LEVEL_pins.rst`` is a ``list-table`` of the same pins, with neighbouring bits
of a bus on one edge and layer joined into one row from the first bit's
position to the last one's. You can copy it into a document or include it with
``.. include::``. The partition has all 184 pins on its south edge, and the top
has 115 on the north, 66 on the east, 18 on the south and 29 on the west.

GDS
---

The layout flow streams the partition's GDS into the top's, so the top's
``6_final.gds`` is delivered as it is. The build checks
that its ``eq_part`` cell holds exactly the shapes and instances of the
partition's own GDS, and stops if not. Cells that the top shares with the partition (standard cells and
SRAM parts, 207 in all) carry the shapes of both files, which overlap exactly.
Sign-off judges DRC and LVS on the top's file.

Limits
------

- The SPEF of each corner scales one extraction. No corner has its own
  extraction rules.
- The check compares the views at zero slew and at the SDC's load only. Other
  points of the tables are not checked.
- The partition's views in ``build/eq_part/final_views``, which the top's
  layout and sign-off read, are written with the extraction unscaled at every
  corner. Against this check they are up to 0.097 ns optimistic at the slow
  corner and 0.035 ns at the fast corner (``func_h``), so the hand-off views
  of the partition differ from them.
- Only ``pin`` groups are read. Combinational arcs from input to output, the
  clock tree path arcs and the pulse width arcs are not compared.
