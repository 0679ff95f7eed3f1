Release 1.0
===========

Run release-1 is the release run of the hand-off layout: the whole sign-off of the recovered configuration
``pucch_rx-recovered`` with the release bars, from a clean checkout with an empty build folder. Release 1.0 is
commit 1d4fa02, the commit that this run built and judged.

What was run
------------

A clean clone of commit 1d4fa02, whose build folder was a new, empty folder, ran one command::

    make signoff SIGNOFF_ARGS="--release -j 8"

It started at 03:12 UTC on 2026-12-25 and built synthesis, the closed layout, the solver's fix, the leakage
recovery, the hand-off views with their port-arc comparison, the project's checks and the scan shift and four-state
simulations (40 min), then ran ``signoff run signoff/pucch_rx-recovered.toml --release -j 8`` (109 min). It ended
with exit code 0 after 8,995 s. Nothing else heavy ran beside it; the probes of the run record Hand-off views and
mutant exclusions (mutants-retry-3 and port-timers-1) ran in the working build during its first hour, at four
threads or fewer.

Verdict
-------

.. code-block:: text

   signoff 1.6d: pucch_rx-recovered (block, asap7)
   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       8 of 8 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pucch_rx-recovered: 31 passed; not applicable: antenna, rebuilt, levels

The report has ``"release": true`` and no check left out. Against run signoff-6 (``--record``, clean clone of
2b8d40b) the release run has one check more, ``record``, which compared the run's 15 figures with
``runs/signoff.csv`` within the record tolerance of 2% (of the period for a slack). Every figure equals the recorded
one; the only one that is not printed the same is the power, 199.27 mW against the recorded 199.26 mW, within the
allowed 3.99 mW. Every other item of every check printed the same text as in signoff-6, once the folder names are
taken out; the only other figure in the report that differs is the time of the RTL simulation (44.7 s against
34.3 s).

The release bars and the open items
-----------------------------------

- The mutant check passed under the release bars with the two ``[[mutants.keep]]`` rows whose reasons start with
  'tool:'. It printed each as a note (``no mutant inside mtx_solve: tool: ...`` and ``no mutant inside re_ingest:
  tool: ...``), so the release did not refuse them. The planted faults of the two modules stand in for the mutants
  there, as before (run record Planted faults in the solver and ingest).
- It printed the three surviving control mutants, 97, 99 and 104, with 17 of 20 control mutants caught (85%, the bar
  70%) and 30 of 30 of the all-module draw caught (the bar 85%). They stay open in ``signoff/pending`` under the
  project's own row ``mutant_survivors``, which names no check of the sign-off, so the release bars do not read it.
- The rtl check notes that 2,095 of 107,175 compare points rest on 20,000 random cycles, as in every sign-off of
  this RTL; the release bars accept that (``random_cycles`` at least 20,000).
- The DRC check ran the deck on 267 of the die's 1,334 windows, as in signoff-6; LVS traced the GDS's metal and
  vias to the cells' pins, with no device extraction, since the kit has no LVS deck.

Figures
-------

.. list-table:: Figures of run release-1 (all equal to those of run signoff-6)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (``func``, SS)
     - +8.582 ps
   * - hold slack, worst (FF, both modes)
     - +7.409 ps (goal at least 6 ps)
   * - leakage at TT
     - 3.014 mW for one instance (goal at most 3.1 mW), 12.06 mW for four
   * - total power on the workload at TT
     - 199.27 mW
   * - static IR drop
     - 1.03% on VDD, 0.66% on VSS
   * - synthesized cells (hand-off RTL, 4 lanes)
     - 164,248
   * - die and core area
     - 126,780 um2
   * - standard-cell area
     - 29,912 um2
   * - wire length
     - 1,443,279 um
   * - timed endpoints
     - 181,326
   * - throughput
     - 4.00 cycles per vector at 1 PRB, 3.99 at 4 PRBs, 3.98 at 16 PRBs
   * - Vt mix (``make check`` in the same run)
     - SLVT 16.8%, LVT 15.6%, RVT 67.7% of 192,617 standard cells (limits: SLVT at most 28%, RVT at least 30%)
   * - ``[frozen]`` against the closed layout
     - 0 changes beyond the 96 listed; 164 cells added, 38,843 resized, 355 nets routed anew
   * - mutants caught
     - all-module draw 100% (30 of 30; 1 other proved equivalent, 1 set aside by rule), control 85% (17 of 20)
   * - coverage
     - lines 99.7%, branches 99.0%
   * - clock skew and port skew as the sign-off reads them
     - 52.5 ps and 35.6 ps; clock slew 25.2 ps

Reproducibility
---------------

The run's closed and recovered DEFs, the recovered netlist, the synthesized netlists of the closed and the hand-off
RTL, and every view but the GDS have the same SHA-256 as those of the working build and of run signoff-6. The GDS
has the same size; 2,424 of its bytes differ, in the dates of its headers, as in signoff-6. The project's own checks
printed the same lines (route setup 4.35 ps and hold 11.36 ps as the closed layout's flow reads them, port arcs of
all five views within 1 ps).

``runs/release_views_manifest.tsv`` is the release build's view manifest, written by ``scripts/views_manifest.py``
as part of ``make views`` and copied here unchanged: each view with its size, SHA-256, the commit that built it
(1d4fa02), the make target and the session. It equals ``runs/views_manifest.tsv`` of run views-3 in every name, size
and checksum but the GDS's.

Release 1.1 release runs
========================

Release 1.1's release run is ``make signoff SIGNOFF_ARGS="--release -j 6"`` in a clean clone with an empty build
folder. Three such runs were made, and each stopped on a step that the working build had only from earlier runs, so
release 1.1 is not marked. Each defect is mended on the branch ``release-1.1``, whose last commit, e6c52e7, has not
had its release run yet.

.. list-table:: Release runs of release 1.1
   :header-rows: 1

   * - Run
     - Commit
     - Started (UTC)
     - Outcome
   * - release-2
     - e3752a3
     - 2026-12-25 23:27
     - The closed layout was built in 10 min, then the spare stage stopped writing its first layout
       (``ODB-0172``, no such folder): no stage before it made the spare variant's results folder. Mended in
       2ec20c4.
   * - release-3
     - 2ec20c4
     - 2026-12-25 23:41
     - Build and project checks passed (floorplan, pins, scan, route, port arcs of all five views within 1 ps). In
       the sign-off, size and equiv ended in error: ``files.synth: there is no file build/eco/synth/pucch_rx.v``, as
       no prerequisite of ``make signoff`` synthesized the patched RTL. Stopped. Mended in ebc1422.
   * - release-4
     - ebc1422
     - 2026-12-26 00:26
     - The same error: the prerequisite added in ebc1422 was a variable expanded where the rule stands, before the
       variable is set, and so named nothing. Stopped. Mended in e6c52e7, whose ``make -pn signoff`` lists
       ``eco_synth`` among the prerequisites.
