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
