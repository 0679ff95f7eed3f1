Planted faults in the solver and ingest
=======================================

The sign-off's mutant check keeps ``mtx_solve`` and ``re_ingest`` out of its draw, because its Verilog reading
drops their dynamic part-select writes (the weight word, and the beat assembly with its parity). These two units are
checked instead by faults planted by hand. Each fault is a patch in ``tests/faults/planted/`` whose first line says
what it breaks, and ``tests/faults/planted/runs.txt`` names the bench run that must fail on it.

``make planted_faults`` first runs every bench run of the table on the unpatched RTL, and stops with a failure unless
each ends in ``BENCH PASS``. It then copies the RTL to ``build/planted/NAME/`` for each fault, applies the patch there
and runs the whole top-level bench on the copy, four runs at once. A fault is caught when its run ends in
``BENCH FAIL``. A patch that does not apply, a run with no verdict (a compile error), a time-out of 300 s or a crash
is an error and not a catch. The target prints one line per fault and exits non-zero on any fault not caught or
any error. CI runs it at the end of ``ci_bench``.

Result
------

Run at commit 7411481 with ``taskset -c 11-14 make planted_faults``, so that the four runs shared four cores: 16 of
16 caught, exit 0, 22 s wall for 20 runs (the four unpatched runs and one run per fault).

::

    pass        unpatched RTL +test=edge (4.3 s)
    pass        unpatched RTL +test=prb4 (4.2 s)
    pass        unpatched RTL +test=malformed (5.6 s)
    pass        unpatched RTL +test=short (4.2 s)
    caught      mtx_solve_weight_slot_bit        +test=edge: 20 ERROR lines (3.3 s)
    ...
    planted faults: 16 caught, 0 not caught, 0 errors, 20 runs at 4 at once, 22 s wall

.. list-table::
   :header-rows: 1

   * - Fault
     - Unit
     - What it breaks
     - Run
     - What the bench saw
   * - ``mtx_solve_weight_slot_bit``
     - solver
     - bit 2 of the slot stuck at 0 in the real part-select write of the weight word
     - ``test=edge``
     - symbols differ
   * - ``mtx_solve_weight_im_lsb``
     - solver
     - bit 0 of every imaginary weight stuck at 0 in ``data[32*slot+16 +: 16]``
     - ``test=edge``
     - symbols differ by one or two
   * - ``mtx_solve_convert_count``
     - solver
     - conversion loop stops after slot 6 (off by one)
     - ``test=edge``
     - watchdog, no progress after cycle 4,321
   * - ``mtx_solve_conjugate_swap``
     - solver
     - multiplier modes of the forward and backward solves swapped
     - ``test=edge``
     - symbols and SINR differ
   * - ``mtx_solve_estimate_address``
     - solver
     - the estimate address does not advance with the PRB (off by one)
     - ``test=prb4``
     - symbols differ
   * - ``mtx_solve_exponent_clamp``
     - solver
     - a negative block exponent is not clamped to zero
     - ``test=edge``
     - symbols of the clamped resource differ
   * - ``mtx_solve_round_sign``
     - solver
     - inverted condition of the tie correction of negative real weights
     - ``test=edge``
     - symbols differ by one
   * - ``mtx_solve_zero_sinr``
     - solver
     - the SINR of a zero estimate is not forced to 0 (branch lost)
     - ``test=edge``
     - ``sinr0`` and ``sinr1`` read ``0xffff``, expected 0
   * - ``re_ingest_vector_beat_bit``
     - ingest
     - bit 1 of the beat stuck at 0 in ``vector_low[64*context_beat +: 64]``
     - ``test=edge``
     - symbols, SINR and parity differ
   * - ``re_ingest_parity_beat_bit``
     - ingest
     - bit 1 of the beat stuck at 0 in ``parity_low[4*context_beat +: 4]``
     - ``test=edge``
     - ``parity_error`` set, ``PARITY_COUNT`` not 0
   * - ``re_ingest_address_parity_bit``
     - ingest
     - address bit 11 left out of the address parity
     - ``test=prb4``
     - ``parity_error`` set, ``PARITY_COUNT`` reads 1,504
   * - ``re_ingest_subcarrier_wrap``
     - ingest
     - subcarrier count wraps after 10 (off by one)
     - ``test=edge``
     - ``tuser_mismatch``, ``tlast_early`` and SINR differ
   * - ``re_ingest_hop_split``
     - ingest
     - hop 0 takes ceil(N/2) symbols instead of floor(N/2)
     - ``test=malformed``
     - ``tuser_mismatch`` on hopping jobs of odd length
   * - ``re_ingest_ready_bound``
     - ingest
     - ready lets one beat more in than the input queue holds (off by one)
     - ``test=short``
     - symbols and SINR differ
   * - ``re_ingest_drop_discard_swap``
     - ingest
     - drop and discard modes swapped after a resource's first beat
     - ``test=malformed``
     - watchdog, RE port stalled from cycle 12,762
   * - ``re_ingest_hop1_prb``
     - ingest
     - inverted hopping flag in the PRB expected from hop 1 on
     - ``test=edge``
     - ``tuser_mismatch``

Bench change
------------

With the bench of commit 8980343 two faults were not caught by any of the ten runs of ``design.json``. That was run
with the same target on a copy of the tree at 7411481 carrying the older bench, with all ten runs listed for those
two faults (``make planted_faults``, 44 runs, 50 s wall, make exits 2).

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench of 8980343
     - Bench of de5c994
   * - ``mtx_solve_exponent_clamp``
     - NOT CAUGHT, all ten runs pass
     - caught by ``test=edge``
   * - ``mtx_solve_zero_sinr``
     - NOT CAUGHT, all ten runs pass
     - caught by ``test=edge``
   * - the other 14
     - caught
     - caught

No run had reached a negative block exponent or a zero estimate. The edge run now ends with two resources at a
diagonal load of 16, whose DMRS samples are built to de-rotate to chosen values. In the first the estimate is 2 on
branch 0, beside an interferer on branches 0 and 1 (de-rotated samples of 2 ± 1,024 and ± 128, alternating over the
subcarriers), which gives weights of about 2 and -12 at a normalization shift of 13 and so a block exponent below
zero. In the second every DMRS sample de-rotates to 0. The edge run grew from 6,142 to 8,874 cycles. The sign-off's
bench check passed at commit 7411481 (``signoff run signoff/pucch_rx.toml --only design,bench -j 4 --out
build/signoff/faults``, 14 of 14 items). Its ten runs took 37.8 s of simulation together, against a limit of 40 s,
on a machine with a load average near 10, and the edge run's share was 0.8 s.

Failing once on bad inputs
--------------------------

Each was run at commit 7411481 with ``taskset -c 11-14 make planted_faults PLANTED_FAULTS=DIR``, DIR holding the
16 patches and the table plus one bad entry. None of the bad entries is in the project.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a patch that changes only a comment of ``re_ingest`` (run ``test=edge``)
     - ``NOT CAUGHT  re_ingest_comment_only  +test=edge passes``, 16 caught, 1 not caught, make exits 2, 23 s wall
   * - a patch that drops a semicolon of ``mtx_solve``
     - ``error  mtx_solve_missing_semicolon  +test=edge: no bench verdict, the log ends with: ... mtx_solve.sv:292:
       error: syntax error``, make exits 2, 26 s wall
   * - a table row with ``+test=weak``, which fails on the unpatched RTL
     - ``FAIL  unpatched RTL +test=weak``, ``planted faults not run``, make exits 2, 7 s wall

A weak estimate
---------------

The bench's new ``test=weak`` run fails on the RTL and is not in the sign-off's list of runs. Its two resources
have estimates whose largest component is 1, so the normalization shift a is 14, the largest that the
specification allows (section Matrix engine, Arithmetic). The solver then writes zero weights, and every symbol of
the resource is 0::

    ERROR test=weak: job=2 ... has 142 of 144 points different from the model
    ERROR test=weak: job=3 ... has 192 of 192 points different from the model
    BENCH FAIL

Verilator's build of the bench gives the same errors. Inside ``mtx_solve`` the forward right-hand side is
``h <<< (5'd18 + 5'(shift))``, and at a shift of 14 the five-bit sum wraps from 32 to 0, so t_i is h_i at 2^-33
instead of h_i * 2^32. Every z and g come out 0 (g is raised to the floor of 2^26 for the reciprocal) and so do the
weights. The RTL is frozen and was not changed.

Faults left out
---------------

Two faults were tried and replaced, because no input can show them at the ports. In a trial of all ten runs in
the simulator on the bench of 8980343 each left every run passing. The first moved the floor of g from 2^26 to
2^25. In exact arithmetic g = h'^H A^-1 h' is at least 0.25 / 8 (2^27 at 2^-32), because the largest component of
h' is at least 0.5 and every diagonal of A is below 1, so only the wrong g of a weak estimate (above) reaches the floor. The second left the address
parity out of ``parity_invert``. The parity bits of the last beat are inverted in the same cycle, and the ring
counts a read with any failing parity bit once, so the count does not change.

Not run
-------

The planted faults were run in the simulator only, not in Verilator, and with seed 1 only. ``make ci`` was not run
as a whole. Each simulator run keeps about two cores busy even at one thread, so in CI, where nothing binds them,
four runs at once take up to eight cores for about 20 s. The mutant check and the rest of the sign-off were not run.
