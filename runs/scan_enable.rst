Scan enable, port buffers and the RTL reading
=============================================

The sign-off's structure, crossings, rtl, electrical and slack checks were run on the layout of run int-3 (run
signoff-int3, ``--only`` with three jobs). Structure failed on 13 unread AXI4-Lite input bits until they were
listed with their reason (address bits 1 and 0, write data bits 31 to 24 and their strobe). Crossings passed 4 of
4 items. Slack passed every item in both modes at every corner, so the setup miss of run signoff-1 is closed by the
pipelining. Electrical failed on the ``scan_en`` tree and on two port buffers::

    fail slew/func/SS: 78 pins over; worst u_re_ingest.beat[1]$_DFFE_PP_/SE 0.4655 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_en, scan_in[15]

Cause. The flow read the functional constraints, in which ``scan_en`` is held at 0 by case analysis. The
placement's port buffering skips a port under case analysis, its repair gave the enable no tree for slew, and the
buffer that the scan stage put at the port was removed with every other buffer before timing-driven placement.
The scan inputs are connected only when the chains are stitched, after port buffering, so a short chain head met
its pin directly.

Fix. The layout now reads its own constraints file, the functional one with the case analysis on ``scan_en``
taken off. Run v2 timed ``scan_en`` at the functional period as well: the enable tree to 36,400 pins across the
die cannot meet it, the repair chased it to -371.6 ps after the tree (TNS -3,975 ns) and left 7,717 hold buffers
behind. Run v3 leaves setup from ``scan_en`` out of the layout's constraints, since the sign-off times it in the
shift mode at that mode's period, and keeps hold, slew and the port buffer. The scan stage also puts a buffer at
every ``scan_in`` and ``scan_out`` pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - int-3
     - v2
     - v3
   * - setup WNS at SS, flow's report
     - +7.6 ps
     - -241.4 ps (from ``scan_en``)
     - +4.9 ps
   * - hold WNS at FF, flow's report
     - +8.5 ps
     - n/a
     - +2.3 ps
   * - pins that ``scan_en`` drives directly
     - 7
     - n/a
     - 1 (its port buffer)
   * - sign-off electrical
     - 8 of 13 items
     - not run
     - 13 of 13
   * - sign-off slack
     - 36 of 36 (less the pending row)
     - not run
     - 36 of 36
   * - clk_core skew at SS, placement estimate after the tree
     - 101.2 ps
     - n/a
     - 77.7 ps

Run v3 was repeated as the base layout with eight threads and gave the same slack figures.

RTL reading
-----------

The rtl check stopped on both readings of the RTL (a ``$mem_v2`` cell from one, a parse error in the package from
the other). The cells were the estimator's two-entry vector buffer and the eight covariance banks of the lanes:
each entry is written under a clock gate of its own, and read as one array they form a memory with two write
clocks, which the check cannot map. Each entry is now a register of its own inside its generate block. Synthesis
gave 164,903 cells against 164,905, and the bench and the matrix lane and engine unit benches pass.

On run v3 the check then read the RTL and found 156 of 35,092 registers whose next state differs, all in job
control's stage queues and in 32 bits of the report stream's ``second_beat``. The equivalence check of the routed
netlist with the same RTL proves every register equal, so the row stays open with a reason that starts with
'tool:'. The construct in the check's reading that causes it has not been isolated.

Planted fault
-------------

``tests/faults/cholesky_stage.patch`` registers every output of the reciprocal square root, which adds one
stage to each column of the factorization. With it the bench's workload run reads 4.08 cycles per vector and
fails against the goal of 4.0, while the other runs still match the model. It stands under ``[[fault]]`` in the
sign-off configuration.
