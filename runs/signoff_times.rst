Sign-off session times
======================

Release 1.0 was built a second time, on another machine of the same kind (15 cores, 48 GiB), from a clean clone of
commit 1d4fa02 with an empty build folder, by the release command of run release-1::

    make signoff SIGNOFF_ARGS="--release -j 8"

This is run release-1b. Nothing else heavy ran beside it. It took 226 min in all, against 150 min for release-1.
Every figure that it measured equalled release-1's: setup +8.582 ps, hold +7.4 ps, power 199.27 mW, 164,248
synthesized cells, die 126,780 um2, Vt mix 16.8/15.6/67.7%, 4.00/3.99/3.98 cycles per vector. 26 checks passed. The
timing audit at SS in ``func`` did not finish within its 60-minute time-out, so four checks ended in error and the
verdict was a failure:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 7596 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/pucch_rx-recovered/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 7596 s
   ERROR clocks       0 of 1 items passed, 7596 s
   ERROR constrained  0 of 1 items passed, 7596 s
   FAIL  record       13 of 14 items passed, 0 s
           fail measured: 3 recorded figures were not measured: excepted_endpoints, exceptions, timed_endpoints
   SIGNOFF FAIL pucch_rx-recovered (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions, record

Release 1.0's verdict therefore depended on how fast the machine ran the audit. That is a miss of release 1.0, and
it stays listed with it. Release 1.0's commit keeps its configuration as it was; later runs use the settings below.

Measurement
-----------

``scripts/session_times.py`` reads a sign-off run's folder. Every tool session writes its command beside its log,
creates the log when the tool starts and writes it last when the tool ends, so the log's creation and modification
times give the session's wall time. The script fails on a folder without session logs and on a file system that
gives no creation time. A few kinds of log are written by several sessions in turn (the proof engine's log of the
rtl check, of the mutant proofs and of the equivalence, one per effort), and for those the figure spans all of them.

.. list-table:: The timing audit at SS in whole runs on this machine
   :header-rows: 1

   * - Run
     - ``-j``
     - Sign-off
     - Audit, ``func``
     - Audit, ``shift``
     - Other sessions beside the audit, mean
   * - signoff-3 (closed layout)
     - 3
     - 191.8 min
     - 44.6 min
     - 44.2 min
     - 3.2 (``func``), 2.9 (``shift``)
   * - signoff-5 (recovered layout)
     - 8
     - 112.5 min
     - 53.3 min
     - 53.3 min
     - 7.5 (``func``), 7.1 (``shift``)
   * - release-1
     - 8
     - 109.0 min
     - 47.4 min
     - 47.3 min
     - 5.4 (``func``), 5.6 (``shift``)
   * - signoff-8 (release 1.1, patience 4)
     - 6
     - 102.0 min
     - 44.3 min
     - 44.0 min
     - 7.2 (``func``), 7.8 (``shift``)

The audit is one single-threaded timer session that reports a path to every endpoint of the design, and it is
the longest session of every whole run. The next longest kinds of session in release-1 were the mutant runs of the
bench (24.4 min), the proof engine of the rtl check (19.6 min over all its efforts), the mutant proofs (13.2 min),
the timing sessions (9.3 min), power (8.2 min) and the drop (7.2 min).

Settings
--------

The sign-off multiplies every tool's time-out by the configuration's ``patience``. A timer session's time-out is 60
min at a patience of 1, and the audit took up to 53.3 min here and over 60 min on the second machine. Every
configuration now sets ``patience = 4``, which gives the audit 240 min, three times an audit of 80 min: 1.5 times
the longest here and about 1.7 times release-1's, which covers release-1b's run at 226/150 of release-1's time.
The other kinds of session measured stay well under a third of their time-outs at that patience. The effort limits
of the proof engine scale with the patience too; they are limits of work, not guards against a hung tool (where
an effort runs out, its points stay undecided), so those sessions run up to four times longer where a proof is
left open.

The audit was slower in the runs with more sessions beside it: 44.6 min with 3.2 beside it on average at ``-j 3``,
47.4 min with 5.4 and 53.3 min with 7.5 at ``-j 8``. It was never short of cores, since at ``-j 8`` at most eight
sessions that take a core run on the 15 cores, so the sessions beside it compete for memory and cache. The sign-off's
jobs are set to six (``SIGNOFF_ARGS = -j 6``, and ``make signoff SIGNOFF_ARGS="--release -j 6"`` for a release run),
between the two counts measured. A smaller count would stretch the whole run, which took 192 min at ``-j 3``.

Run audit-alone-1 (``signoff run signoff/pucch_rx-recovered.toml --only sdc -j 2``, the two audits and what they
need) was meant to give the audit with nothing beside it, but it ran while this record's layout stages and two
``--only slack`` runs used up to ten threads, so it is not a figure of an idle machine; its audit at SS in ``func``
took 52.5 min, close to signoff-5's 53.3 min with about as much beside it. The run was stopped there, before its
audit in ``shift``, to free the machine for the next sign-off.

Run signoff-8, the whole sign-off of release 1.1's layout, is the first with these settings (``-j 6``, patience 4).
Its sign-off took 102.0 min, against release-1's 109.0 min, and its audits 44.3 and 44.0 min with 7.2 and 7.8 sessions
beside them on average; the count includes sessions that take no core, so it does not measure the load alone. The
longest session is thus 44.3 min against its time-out of 240 min (5.4 times). The proof engine took no longer at the
higher patience (19.0 min for the rtl check over its efforts, 13.7 min for the longest mutant proof), so its efforts
ended within their limits.
