Hand-off views and mutant exclusions
====================================

Views of the closed layout
--------------------------

Run views-1 wrote the hand-off views (the three corner sessions of ``make views``, with the target's commands)
from the final database of the layout of run v4, whose inputs are unchanged since commit 7b9c243. The slow
corner's session extracted the parasitics (207,070 nets, 21 s) and wrote the SPEF, the LEF, the netlist and the SS
Liberty. The typical and fast sessions read that SPEF with only their own corner's libraries loaded, so each view
keeps its own clock-to-output delays. The three sessions took 111 s together.

.. list-table:: A clock-to-output arc and the clock_tree_path ranges of ``clk_core``, smallest input slew
   :header-rows: 1

   * - View
     - ``clk_core`` to ``m_sym_tvalid``, rise
     - ``clk_core`` tree, min to max
   * - SS
     - 407.7 ps
     - 247.5 to 311.3 ps
   * - TT
     - 303.7 ps
     -
   * - FF
     - 246.4 ps
     - 157.9 to 213.9 ps

The LEF holds 384 pins, the 382 signal pins on M5 and VDD and VSS as the M7 straps, over an outline of 450.198 x
281.61 um. The views are now written from a copy of the functional constraints without ``set_driving_cell``, so
that the board's driver does not enter the model's arcs. The fast view written from the constraints with the
driving cell was compared with the new one and was identical on this layout, so the change guards against the
effect rather than removing one that was seen here.

The hand-off constraints were plain copies of the project's SDC files, which source a script of this machine for
the port budgets. They are now read on the routed layout at the slow corner, one session a mode, and written out
again, so each port budget names the clock pin of the register at the tree's mean arrival as its reference and no
file outside the views is needed (760 such references in each mode, 12 s a mode). The views are those of the block
before leakage recovery.

Mutant exclusions tried again
-----------------------------

Two modules, ``mtx_solve`` and ``re_ingest``, are simulated without mutants, because the reading of the RTL that
the mutant check simulates drops their dynamic part-select writes. With version 1.6d of the sign-off command both
exclusions were taken out of a scratch copy of the configuration and the mutant check was run alone (run
mutants-retry, 6 jobs, 230 s). It stopped before drawing any mutant::

    ERROR mutants      0 of 1 items passed, 230 s
            error run: with no mutant on, run test=workload of pucch_rx_tb does not pass on the RTL as Yosys
            reads it: BENCH FAIL, after: ERROR cycle 2148 test=workload: job=2 tag=0x03 ... field=point
            point=0 of 144 (block 0, index 0) got I=11201 Q=12009 expected I=19216 Q=26783

The reading still differs from the RTL, so both exclusions stay with their reasons, which start with 'tool:'.

Views of the recovered layout (run views-3)
-------------------------------------------

``make views`` at commit 894b3fc, from an empty ``build/views``, wrote every view from the recovered layout of run
eco-2, read through ``HANDOFF_VARIANT``, in 5 min 26 s: five timing sessions of one corner each (``func`` at SS, TT
and FF, ``shift`` at SS and FF), two constraint sessions and a copy of the merged GDS. The views are not committed;
``runs/views_manifest.tsv`` (written by ``scripts/views_manifest.py``, ``make views``) lists each file with its size,
SHA-256, the commit that built it and its session. In short:

.. code-block:: text

   pucch_rx.gds            305,568,208 bytes  layout, cells and macros merged
   pucch_rx.lef                 64,235        abstract, pins on M5, VDD and VSS on the M7 straps, M1 to M7 blocked
   pucch_rx.v               59,237,274        netlist for timing
   pucch_rx_pg.v            71,797,026        netlist with supply pins, for LVS at the top
   pucch_rx.spef           250,313,008        parasitics; one file serves every corner, since the kit has one set
                                              of RC rules, as in sign-off
   pucch_rx_{ss,tt,ff}.lib  987,007 to 996,201  func timing models
   pucch_rx_shift_{ss,ff}.lib  992,317 and 995,986  shift timing models, with the arcs of scan_en
   func.sdc, shift.sdc     188,368 and 188,707  constraints as the layout reads them

The Liberty files have the sizes of those of run views-2, written from the same database before the netlist with
supply pins and the manifest were added; their contents were not compared, and the clock insertion tables are equal.

The same views were built again in run signoff-6, by ``make signoff`` in a clean clone of commit 2b8d40b with an
empty build folder. Every view is byte for byte the same as here but the GDS, whose only differing records are the
dates in its library header and in 302 structure headers; the clone's port-arc comparison gave the same figures.

Port arcs against the block's own timing (run port-arcs-1)
----------------------------------------------------------

Sign-off does not judge a block's Liberty against its layout, so ``make views`` compares them itself
(``scripts/port_arcs.tcl`` and ``scripts/port_arcs.py``). For each view a session with only that corner's libraries
reads the hand-off database, the hand-off SPEF and the constraints that the view was written from, less their port
budgets and clock uncertainty. For each clock in turn every port gets a zero input or output delay against that
clock alone, and the session takes per data edge: at an input, the setup constraint (period less the worst setup
slack to that clock's registers) and the hold constraint (less the worst hold slack); at an output, the latest and
the earliest delay from the clock. The inputs are timed with the constraints' derates, as the model's constraints
are; the outputs without them, as the model's delays are cell delays that the top derates. The script reads the
matching table point of each arc (zero transition, and the first load point, which is the port net's own
capacitance) and fails on any difference over 1 ps, on a port or clock that only one side has, and on an unparsed
file. The model writes an output's earliest delay as a second ``rising_edge`` arc with ``sdf_cond``, and the check
reads it as such; that reading was seen to hold at every output (largest difference 0.03 ps).

.. list-table:: Largest difference, view less block, per view (run port-arcs-1, in ``make views`` of run views-3)
   :header-rows: 1

   * - View
     - Arcs
     - Setup
     - Hold
     - Latest delay
     - Earliest delay
   * - func SS
     - 1,440
     - +0.01 ps
     - +0.00 ps
     - +0.75 ps
     - -0.02 ps
   * - func TT
     - 1,440
     - +0.01 ps
     - -0.01 ps
     - +0.47 ps
     - -0.01 ps
   * - func FF
     - 1,440
     - +0.01 ps
     - -0.01 ps
     - +0.33 ps
     - +0.01 ps
   * - shift SS
     - 1,448
     - +0.01 ps
     - -0.00 ps
     - +0.75 ps
     - -0.03 ps
   * - shift FF
     - 1,448
     - +0.01 ps
     - -0.01 ps
     - +0.33 ps
     - +0.01 ps

The shift views have eight arcs more: the setup and hold of ``scan_en``, rising and falling, against each clock.
``scan_in[15]`` has its arcs against ``aclk`` in every view, as the last chain's flops are on ``aclk``, although the
constraints give that port its budget against ``clk_core``.

Three other inputs were tried:

- The SS view of the closed layout (``make port_arcs_bad``, which writes it with the same session script) against
  the recovered layout's timing: the comparison fails, as it must, with 914 of 1,440 arcs off by more than 1 ps
  (setup down to -78.7 ps at ``s_re_tdata[42]``, latest delay -74.1 ps at ``s_re_tready``), and the target fails
  unless the comparison does.
- The FF view written in a session with the SS and FF corners loaded (``make port_arcs_two_corners``,
  ``tests/port_arcs/two_corner_view.tcl``): the layout tool refuses to write a model in such a session unless the
  corner is named (``STA-0103 there are several scenes``); with the corner named, the view equals the one-corner
  view within the same 0.33 ps and passes. The trap of a fast view with slow delays is therefore not reproduced
  with this version of the tool; the comparison would catch it, as it catches the closed layout's delays.
- The same session in the open timer (OpenROAD, the timer that the sign-off's timing checks also run, with the DEF
  and LEF in place of the database, 21 min 34 s at SS): 1,434 of 1,440 arcs agree within 1 ps; the setup and hold
  of ``m_rpt_tready`` and ``m_sym_tready`` differ by 5.3 to 7.8 ps, the view's constraint larger in each (for example
  setup of ``m_rpt_tready`` falling 24.62 ps against 16.83 ps, hold 169.45 ps against 163.78 ps). The two timers'
  reports of the worst path from ``m_rpt_tready`` differ in one cell only: the same ``OA332x1_ASAP7_75t_R`` arc, at
  the same input slew and load, takes 77.27 ps in the layout tool's timer and 71.13 ps in the open timer; the paths
  from ``m_sym_tready`` pass ``OA331x1_ASAP7_75t_R`` cells. The views are therefore the more pessimistic of the two
  at these ports, for setup and for hold. The cause is traced in run port-timers-1 below.

The two timers at the ready ports (run port-timers-1)
-----------------------------------------------------

``make port_timers`` (``scripts/port_timers.tcl``, first at commit 224e192 on the working build of the recovered
layout, about 4 min for both sessions) reads the worst setup path from ``m_rpt_tready`` at SS in the layout tool's
timer, from the database, and in the open timer, from the DEF, with the SS view's constraints and the hand-off
SPEF, and prints the delay calculation of the arcs from ``A1`` and ``B1`` of ``u_rpt_out._0710_``
(``OA332x1_ASAP7_75t_R``). Both timers take the same input slew (45.81 ps), the same effective load (0.595 fF)
and the same table value for the falling arc from ``A1``, 66.84 ps. The layout tool's timer then adds 5.85 ps
because ``A1`` and ``B1`` of this cell lie on one net (``u_rpt_out._0052_``, driven by ``u_rpt_out._0418_``) and
so switch together; with the 5% late derate, 72.69 ps becomes the 76.33 ps of its path, against 70.19 ps in the
open timer, which has no such term. On this cell's arcs from ``A1`` and ``B1`` the term is 5.8 to 8.6 ps at SS.
That is the whole 6.14 ps by which the two timers' paths differ at this cell, and 6.14 of the 6.50 ps by which
the port's setup for a rising edge differs (run port-arcs-1's open-timer session). For a falling edge at the port
the cell's output rises; the term on the rising arc from ``A1`` is 7.37 ps (7.73 ps derated), against a difference
of 7.79 ps in the port's setup, though that path itself was not reported. The excerpt of both reports is kept
with the tool notes (readme Tools, section Timers at the ports).

Only the late delay was traced this way; the hold difference at the same ports (the view's hold constraint 5.7 ps
larger) has the same sign and was not traced. The paths from ``m_sym_tready`` through ``OA331x1_ASAP7_75t_R``
cells were not run through the probe.

What follows from it:

- The views carry the term and are the more pessimistic at the two ready ports, so a top timed on them keeps the
  margin; the port-arc comparison, which runs in the same timer as the views, agrees within 1 ps.
- The sign-off's timing, in the open timer, does not model inputs that switch together. Wherever one net drives two
  inputs of one cell, it reads the path up to several ps more optimistic than the layout tool's timer. The recovery's
  own timing, in the layout tool's timer and so with the term, read the hand-off layout's setup at +3.05 ps at SS in
  ``func`` (run eco-2), so setup is met in both readings. ``scripts/shared_inputs.py``, part of the probe, counts
  24,369 of the hand-off netlist's 192,637 instances (12.7%) with two or more inputs on one net, 9,985 of them
  ``OA332x1`` and 8,510 ``AO32x1``. In the probe's second run (port-timers-2, ``make port_timers`` at commit 8d36e73),
  the open timer's session also reported the worst setup path of each of the 200 worst endpoints per clock at SS (400
  paths), and the script counted 20 of them that enter such a cell by one of its shared pins; the worst of those has
  +9.68 ps there. That session's worst slack of all is +5.68 ps (``u_solve.row_b[1]`` to ``init_re[47]``), not the
  sign-off's +8.58 ps: it reads the flow's SPEF and the view's constraints, where the sign-off extracts and constrains
  the layout itself, and the difference was not followed. This is listed in the README as a weakness of the sign-off's
  timing model, not as a miss.

Mutant exclusions tried again (run mutants-retry-2)
---------------------------------------------------

With the sign-off command still at version 1.6d, the two exclusions were again taken out of a scratch copy of the
recovered configuration and the mutant check run alone (12 jobs, 267 s). It stopped as before, with no mutant on,
at the same point of ``test=workload`` (job 2, point 0 of 144: got I=11201 Q=12009, expected I=19216 Q=26783). Both
rows stay, with their reasons.

Mutant exclusions tried a third time (run mutants-retry-3)
----------------------------------------------------------

The sign-off command's notes now ask for every 'tool:' row to be tried again. With the command unchanged (1.6d,
installed files dated as before), the two exclusions were taken out of a scratch copy of the recovered
configuration and the mutant check run alone on the working build at 1d4fa02 (12 jobs, 267 s). It stopped with no
mutant on at the same point as in the runs before (``test=workload``, job 2, point 0 of 144: got I=11201
Q=12009, expected I=19216 Q=26783). Both rows stay, with their reasons.
