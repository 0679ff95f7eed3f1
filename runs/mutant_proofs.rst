Proofs of the surviving control mutants
=======================================

Three control mutants of the sign-off's draw survive the bench: 97 in the estimator, 99 in the matrix lane and 104
in job control. Each is now a patch in ``tests/mutants`` that makes exactly the drawn change in a copy of its
module's file, and each was compared with the design as written at its module's ports, from reset, by the
equivalence checker. Both sides are written by synthesis as generic gates after its word stages, so registers keep
their names on both sides and are paired by them. Only exit code 0 (equivalent) counts as a proof.

All runs below were made at commit 2361690, three side by side at one thread each, with a wall budget of 1,800 s
per run. The checker's helper processes took more than one core (2,798 s of CPU time in the 1,572 s of mutant 99).

.. list-table:: Verdicts at the module's ports (``make mutant_proofs``)
   :header-rows: 1

   * - Mutant
     - Top and parameters
     - Verdict
     - Wall time
     - Difference
   * - 97, ``starts_left == 9'd0`` of ``pass_done`` stuck at 1
     - ``chan_est``
     - not equivalent, exit 1
     - 69 s
     - ``seq_req_valid`` in frame 3,562
   * - 99, ``update_column != 4'd7`` stuck at 1 for ``update_slot``
     - ``mtx_lane``, ``LANES`` = 4, ``INDEX`` = 1
     - no answer, exit 2 (budget of the relation search used up)
     - 1,571 s
     - none found
   * - 104, ``comb_hop`` stuck at 0 in ``mtx_resolved`` of ``comb_skip``
     - ``job_ctrl``
     - not equivalent, exit 1
     - 5 s
     - ``reserve_done`` in frame 562

The make target ended with exit 2 after 1,575 s, since not every mutant was proved. Mutant 99 stays open.

What the proofs assume
----------------------

The reset (``rst_n`` low) is held for 4 cycles, and 8 in the context of job control below. After it every input
is free, the reset included, and the checker's traces also hold the clock for a frame now and then. ``scan_en`` is
held at 0 in the estimator and the lane. Registers without a reset power up alike on both sides. Values that the
language leaves open are fixed as the text is read, in the same way on both sides. This matters for mutant 99,
whose ``update_slot`` reads past the end of the start table at column 7. The proof takes that read as one fixed
value and not as every value. The estimates memory of the estimator is compared at its pins, so its read data
are free inputs. The word stages of synthesis before the generic gates are trusted on both sides.

Mutant 97
---------

The checker's trace was run again in the simulator with the estimates memory's model, and shows the difference at
the same frame. The estimator accepts eight commands there, of 3, 4, 20, 21, 23, 24, 30 and 31 PRBs. In the one of
20 PRBs the mutant ends its first pass at the write of the estimate of PRB 3, because ``4'(prb_count - 5'd1)`` is
3, with 191 starts still to go, and raises ``seq_req_valid`` for the second pass at frames 3,561 and 3,562 while
the original goes on. A directed run of both copies side by side, with a free-running ring and sequence, agrees. A
command of 17 PRBs gives the first difference 64 cycles after reset (``seq_req_valid``), and one of 16 PRBs gives
none in 3,000 cycles.

In the chip, job control sends ``prb_count`` as ``prb_count_m1 + 1`` of a 4-bit field, so at most 16 PRBs. The
difference found is therefore not reachable from the top. Whether another difference exists with 1 to 16 PRBs was
put to the checker with ``tests/mutants/chan_est_dispatched.sv``, which gives the estimator the command with its
count so formed and leaves every other input free (``make mutant_context_proofs``). The run ended without an
answer after 1,138 s (exit 2), and its search found no run in which the two sides part.

Mutant 104
----------

The checker's trace holds a one-cycle reset at frame 391 and the clock held at frames 375 and 385. Run again in
the simulator with every register without a reset starting at 0, and from 12 random starts shared by both copies,
it shows no difference, so the difference it reports was not reproduced. The start of those registers in the
checker's run is not in the trace.

A difference at the ports of job control was shown in the simulator instead, on a scratch copy of the unit bench
of job control and ingest, with the mutant beside the original on the same inputs. After hop 1 of a job has gone
to estimation, a second ``ingest_res_done`` for that job with ``ingest_tlast_early`` makes the job one without
symbols. Combining then reaches hop 1 while the matrix engine still works on it (``mtx_resolved`` of the job is
01). The original waits for the engine's result, and the mutant skips at once on hop 0's bit, so its
``report_valid`` rises first, at cycle 3,641 with seed 1 and at cycle 924 with seed 2. With seed 3 the second
TLAST came too late to matter.

In the chip this needs job control to learn of an early TLAST for a job whose hop 1 is complete. The ingest raises
``hop_done`` of hop 1 only when the resource's last vector is written, and flags ``tlast_early`` only for a TLAST
before the resource's end, so the two cannot meet. A job is marked missing only before it starts, and its
descriptor error is fixed at acceptance. This is reasoned. The checker was also given job control inside the
ingest and the core reset tree of the chip (``tests/mutants/job_ingest.sv``, with every other input free), and
ended without an answer after 1,315 s (exit 2). Its search found no run in which the two sides part.

No bench test was added, since neither difference found is reachable from the top.

Mutant 99
---------

The checker's runs make the paired ``update_slot`` differ, as it does while the lane is idle at column 7, but no
port shows it. The proof needs the relation that ``update_slot`` is equal whenever ``update_active`` is high, with
``update_active`` low at column 7, and the search did not find it within the budget. A one-off run outside the
project tried the same two gate netlists as a miter in Yosys, with every register starting at 0 as the sign-off
takes them, and ABC's ``scorr`` and ``pdr``. It gave no answer after 1,500 s (frame 6). The reasoning in
``signoff/pending`` stays as it was.

Check of the proof flow
-----------------------

Each module also has an inverted mutation that changes what it does (``make mutant_proof_check``, 20 s in all).
Every run found a difference and exited with 1, which the target requires.

.. list-table:: Inverted mutations
   :header-rows: 1

   * - Patch
     - Verdict
     - Wall time
     - Difference
   * - ``m97_inverted``, ``starts_left != 9'd0`` in ``pass_done``
     - not equivalent, exit 1
     - 17 s
     - ``seq_req_valid`` in frame 1,438
   * - ``m99_inverted``, ``update_column == 4'd7`` in the update walk
     - not equivalent, exit 1
     - 3 s
     - ``update_column[0]`` in frame 10
   * - ``m104_inverted``, ``!mtx_resolved[comb_job][comb_hop]`` in ``comb_skip``
     - not equivalent, exit 1
     - 3 s
     - ``report_valid`` in frame 36

The trace of ``m104_inverted``, run in the simulator, shows ``report_valid`` different at frames 35 and 36, as
the checker reports.

A first set-up took the reference of the RTL, in word cells, for both sides, which the checker refuses for the
candidate. With the reference as the golden and a gate netlist as the candidate, job control then differed from
itself at ``est_cmd`` in frame 9, because the reference's registers without a reset were not paired and powered
up apart. Both sides are gate netlists since.

Not done
--------

Mutant 99 is not proved either way. The unreachability of the differences of 97 and 104 from the top is reasoned
from job control's arithmetic and the ingest's order, and not proved, since both runs in context were
undecided. The trace of mutant 104 was not reproduced. ``signoff/pending`` is unchanged.
