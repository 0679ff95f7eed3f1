Third whole sign-off
====================

Run signoff-3 is ``make signoff SIGNOFF_ARGS="--record -j 3"`` at commit 7b9c243 (job control's DMRS flags
packed), with the bench of that commit, which is the bench before the RE stall check. It built the layout of run
v4, ran the project's floorplan, route and clock checks, the scan shift and four-state simulations, and then the
whole ``signoff run`` in 192 minutes. It ended in SIGNOFF PASS::

    PASS  rtl          7 of 7 items passed, 6600 s
    PASS  gatesim      20 of 20 items passed, 7205 s
    PASS  clocks       16 of 16 items passed, 8869 s
    PASS  mutants      4 of 4 items passed, 10642 s
    PASS  drc          3 of 3 items passed, 11192 s
    PASS  faults       1 of 1 items passed, 313 s
    SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The layout is the closed block before leakage recovery, so the Vt mix of the specification is not yet met and is
not judged by the command. The open-list rows of the project's own keys (cell estimate, mutant survivors) do not
enter the verdict.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - signoff-2 (v3)
     - signoff-3 (v4)
   * - setup slack, worst of SS, TT and FF in both modes
     - +10.4 ps
     - +9.2 ps (SS, a matrix lane's complex multiplier)
   * - hold slack, worst
     - +0.9 ps
     - +2.2 ps (FF, a ring write word into an SRAM data pin)
   * - port skew of clk_core at SS, limit 33.9 ps
     - 13.2 ps
     - 25.3 ps
   * - clock slew at TT, limit 60 ps
     - 26.1 ps
     - 25.2 ps
   * - power on the workload, TT
     - 200.6 mW
     - 200.3 mW
   * - static IR drop, VDD and VSS
     - 0.78% and 0.77% (flow-1)
     - 1.04% and 0.66%
   * - synthesized cells (the command's count)
     - 164,883
     - 164,735
   * - mutants caught, all and control
     - 93.3% and 85%
     - 100% and 80%
   * - rtl check
     - open, 156 registers crossed
     - passed

The rtl check's register comparison rests on random runs for 2,100 of 107,147 compare points, and the note on
the estimate status of every figure through the fakeram models (timing, power, IR drop) stands. The gatesim runs
passed from three random starts and from all ones on both netlists, the reset test among them, so the netlist
half of the random-start reset item is met. Four control mutants survived in this run (97, 99, 104 and 109); the
bench's RE stall check, merged after the run, catches 109 (``signoff/pending`` lists the others).
