Known-answer test of the low-PAPR tables
========================================

Until this run the bench loaded a pseudo-random phase table, so nothing showed that the design reads the real
low-PAPR tables in the layout that software writes. Rows u = 0 to 2 of the tables of lengths 12 and 24 are now
typed from TS 38.211, Physical channels and modulation, section 5.2.2.2, into ``tests/cases/low_papr_12.txt`` and
``tests/cases/low_papr_24.txt``, one row a line with u first. The design takes them as the interface document
says: every phase -3, -1, 1 and 3 has its code 0 to 3, and no change of the RTL was needed.

Jobs and derivation
-------------------

``tests/cases/papr_dmrs.py`` writes one known-answer job for each typed row into ``papr_job_12.txt`` and
``papr_job_24.txt``. It reads only the typed rows and follows the standard's formulas with a Gold sequence of its
own (section 5.2.1), not the model's code. Every job has 4 symbols with intra-slot hopping and group and sequence
hopping off, so u = n_ID mod 30 in both hops (section 6.3.2.2.1) and the DMRS lie in PUCCH symbols 0 and 2
(section 6.4.1.3.3.2). The cyclic shift of each DMRS symbol is (m0 + n_cs(n_s, l + l')) mod 12 with m_cs = 0
(sections 6.4.1.3.3.1 and 6.3.2.2.2), and a sample r(n) has the phase (2 cs n + 3 phi(n)) pi / 12. The case files
carry these steps with their numbers as comments, and the samples as I and Q rounded to Q1.15 with ties away from
zero and saturation.

.. list-table:: Known-answer jobs
   :header-rows: 1

   * - Length
     - u
     - n_ID
     - n_s
     - l'
     - Format
     - cs of hop 0 and hop 1
   * - 12
     - 0
     - 510
     - 0
     - 0
     - 4, N_SF = 4, cover 2 (m0 = 3)
     - 5, 10
   * - 12
     - 1
     - 61
     - 1
     - 10
     - 3
     - 4, 2
   * - 12
     - 2
     - 2
     - 159
     - 5
     - 3
     - 1, 4
   * - 24
     - 0
     - 1020
     - 80
     - 7
     - 3
     - 3, 0
   * - 24
     - 1
     - 31
     - 9
     - 0
     - 3
     - 3, 8
   * - 24
     - 2
     - 302
     - 17
     - 3
     - 3
     - 6, 1

The tests
---------

The bench run ``+test=papr`` reads the rows at run time, packs each as software does (code (phi + 3) / 2 of
element n at bits 2n+1 and 2n, the length-24 rows as two words) and writes them over AXI4-Lite, then reads every
table word back. For each job it checks the model's DMRS of both hops against the case file within 3 LSB (the bound
is derived in the specification, section Known-answer DMRS) and runs the job, whose symbols and report are checked
against the model as in the other runs. The bench may not look inside the design, because the sign-off also runs
it on the netlists, so the design's own DMRS is checked through the outputs there. ``+cases=DIR`` points the run at
another folder of case files. The files are listed under the bench's data in ``design.json`` and are read from the
project's root, where both the simulator and the sign-off's Verilator run start.

The DMRS generator's unit bench (``tests/est/dmrs_gen_tb.sv``) feeds the same rows to the generator's table port
and checks every sample of the six jobs against the case files directly, beside its check against the model.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run signoff/pucch_rx.toml --only design,bench -j 2 --out build/signoff/papr``
     - f322b4b
     - SIGNOFF PARTIAL, design 14 of 14 and bench 15 of 15 items passed, ``test=papr`` 1.3 s of 36.6 s for all
       eleven runs
   * - the bench's ``+test=papr`` in the simulator
     - f322b4b
     - BENCH PASS, 8 jobs (6 known-answer jobs and 2 start-up probes), 11,666 cycles
   * - ``make sim SIM_LIST=tests/est/dmrs_gen.f SIM_TOP=dmrs_gen_tb``, and the same bench in Verilator
     - f322b4b
     - 361 passed, 0 failed in both

In every job the model's samples and the generator's samples are within 1 LSB of the case files, and within 0 LSB
in the length-24 job of u = 0. From the sign-off's log of ``test=papr``::

    NOTE cycle 3423 test=papr: tests/cases/papr_job_12.txt: job 1 (n_ID=61, P=1), model DMRS within 1 LSB of the expected samples
    NOTE cycle 9597 test=papr: tests/cases/papr_job_24.txt: job 2 (n_ID=302, P=2), model DMRS within 1 LSB of the expected samples
    test=papr: 8 jobs, 6 with symbols, 0 of them with pivot_clamped expected, 0 errors, 11666 cycles
    BENCH PASS

Seen to fail
------------

A copy of ``tests/cases`` in ``build/papr/bad_cases`` had phi(4) of row u = 1 of the length-12 table changed from
1 to -1, and the expected samples were left as they were.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``+test=papr`` with ``+cases=build/papr/bad_cases``, in the simulator and in the sign-off's Verilator build
     - the changed row
     - BENCH FAIL with 2 errors, sample 4 of both hops of the job with n_ID = 61 (model I=8481 Q=31650, expected
       I=-31651 Q=8481)
   * - ``dmrs_gen_tb`` with ``+cases=build/papr/bad_cases``
     - the changed row
     - in the simulator exit 2, 359 passed and 2 failed, the generator's sample 4 of both hops against the known
       answer; in Verilator exit 1 at the first of them
   * - ``+test=papr`` with ``+cases=build/papr/nowhere``
     - no case files
     - BENCH FAIL, each of the four files reported as not readable
   * - ``+test=papr`` from a copy of the bench that rewrites PHASE12[1] with phi(4) changed after the read-back,
       so that only the design gets the wrong code
     - the design's table word
     - BENCH FAIL with 26 errors, all 24 points of the job with n_ID = 61 differ from the model, and its SINR
       reads 0x07b2 and 0x07bd against 0x9fd3 and 0x9e9a

The last row shows that the outputs of the top-level run are sensitive to the design's DMRS, which that run cannot
probe directly.

Not checked
-----------

Rows u = 3 to 29 of both tables are not typed. The runs keep the pseudo-random codes in those words, so a job of
those groups checks only that the design and the model read the table alike. The typed rows were compared with the list
they were typed from, not with a copy of the standard, which is not at hand here. Group and sequence hopping, additional
DMRS and DMRS symbols other than 0 and 2 of a 4-symbol PUCCH have no known answer. Lengths of 36 and more, whose
sequences the design computes, have none either. The new run has not been through the sign-off's gate-level
simulation, coverage or mutant checks, which need the netlists or a long run.
