Second whole sign-off
=====================

Run signoff-2 is ``make signoff SIGNOFF_ARGS="--record -j 3"`` on the layout of run v3 (164,903 synthesized cells
at 4 lanes), at the state of commit b9f8914 with the CI changes after it. It rebuilt the layout, ran the
project's floorplan, route and clock checks, the scan shift and four-state simulations, and then the whole
``signoff run`` in 187 minutes. It ended in SIGNOFF FAIL with 27 checks passed::

    FAIL  clocks       16 of 17 items passed, 9807 s
            fail pending/*: nothing fails under the pending row pucch_rx:clocks: remove the row
    OPEN  rtl          5 of 6 items passed, 5926 s
    PASS  slack        36 of 36 items passed, 4556 s
    PASS  electrical   13 of 13 items passed, 4538 s
    PASS  faults       1 of 1 items passed, 235 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pucch_rx (not signed off): 27 passed; failed: clocks; open: rtl; not applicable: frozen,
                 antenna, rebuilt, levels, record

Every item of the clocks check passed, the clock slew at TT among them (139.4 ps on the ring channels in run
signoff-1), so the only failure is the open-list row for it, which is now removed. The rtl row stays open
(``runs/scan_enable.rst``). The recorded figures: setup slack +10.4 ps at SS, hold slack +0.9 ps, 200.6 mW on
the workload, core area 126,780 um2, 4.00 cycles per vector. Structure, crossings, equivalence, placement, grid,
LVS, DRC, power, IR drop, macros, parasitics, corners, gatesim, bench, coverage, mutants, routing, SDC,
constraints, exceptions, goals and the planted fault passed.

The bench in this run was the one before the shorter runs of the CI state. The CI state was run in two halves
on a clean checkout (bench side 12 minutes, layout side 25 minutes) and passed both.
