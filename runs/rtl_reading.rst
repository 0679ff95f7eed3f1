Register pairing in the RTL check
=================================

On the layout of run v3 the sign-off's rtl check read the RTL, proved every output, clock, reset and macro input
equal, and reported 156 of 35,092 registers whose next state differed::

    fail registers: 156 of 35092 registers' next states differ from the RTL: u_job_ctrl.comb_cmd_hop,
         u_job_ctrl.comb_cmd_job[0], u_job_ctrl.comb_cmd_job[1], u_job_ctrl.comb_cmd_job[2],
         u_job_ctrl.comb_cmd_provider and 151 more

The equivalence check of the same routed netlist against the same RTL proved every register, and the bench passed
on both netlists, so the difference had to lie in how the two readings pair registers.

Diagnosis
---------

The 156 registers are job control's estimation and combining stages (queues, counters, positions, slots, command
registers), the 16 per-hop DMRS flags ``entry_dmrs`` and bits 31 to 0 of the report's second beat. The matrix
stage, written in the same way, was not among them. Every one of them reads ``entry_dmrs[job][hop]``: the
estimation skip, the combining provider hop and the SINR select of the report. The matrix stage does not.

The flags were declared as ``logic entry_dmrs [SLOTS][2]``, an unpacked one-bit inner dimension. The check's
reading stores each job's pair as a two-bit word with element ``[i][0]`` in bit 1, so its register named
``entry_dmrs[i][1]`` holds element ``[i][0]``, while synthesis names each element by its own indices. Both
compute the same function, but pairing by name crosses the two hops.

The cause was isolated outside the check with the open synthesis tool, on the v3 synthesized netlist. For single
registers, the RTL reading's next-state cone (the check's reading passes) and the netlist's cone (flop outputs as
free inputs, QN inverted, scan_en at 0) were put in a miter and proved with a SAT solver, once with the flags
paired by name and once with ``[i][h]`` paired to ``[i][1-h]``:

.. list-table::
   :header-rows: 1

   * - Register
     - Paired by name
     - Hops uncrossed
   * - u_job_ctrl.est_queue_count[0]
     - counterexample
     - proved
   * - u_job_ctrl.comb_hop, comb_cmd_provider
     - counterexample
     - proved
   * - u_job_ctrl.est_slot[0][0], est_resolved[0][0], est_slots_used[0]
     - counterexample
     - proved
   * - u_rpt_out.second_beat[0], second_beat[20]
     - counterexample
     - proved
   * - u_job_ctrl.mtx_queue[0][0] (control)
     - proved
     - proved

The counterexample for est_queue_count[0] is job 4 on hop 1 with DMRS on hop 1 only: synthesis sends the hop to
the estimator, while the crossed pairing reads hop 0's flag and skips it. A standalone module with a ``[4][2]``
one-bit array, read the same way and simulated against the source for 20,000 random cycles, gave equal outputs
and the same crossed naming. Ten representative registers were proved, not all 156.

Fix
---

The flags are now a packed pair per job, ``logic [1:0] entry_dmrs [SLOTS]``, like the other per-hop flags of job
control. The function is unchanged and both readings give bit ``h`` of word ``i`` the name ``entry_dmrs[i][h]``.
The bench passed 14 of 14 items after the change. Synthesis gave 164,755 cells (164,903 before).

Run v4
------

Run v4 rebuilt the layout from this RTL with the v3 scripts at 8 threads (about 10 minutes to GDS, and the clock
reports after it). The figures moved within the noise of a new placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - v3
     - v4
   * - synthesized cells
     - 164,903
     - 164,755
   * - setup WNS at SS (flow's report)
     - +4.9 ps
     - +6.7 ps
   * - hold WNS at FF (flow's report)
     - +2.3 ps
     - +4.7 ps
   * - router violations, antenna nets, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - clk_core insertion at SS, skew
     - 293.0 to 332.2 ps, 39.2 ps
     - 282.0 to 331.9 ps, 49.8 ps
   * - clk_core insertion at FF, skew
     - 174.7 to 208.1 ps, 33.4 ps
     - 172.9 to 221.9 ps, 48.9 ps
   * - aclk insertion at SS, FF
     - 217.0 to 224.3 ps, 133.3 to 141.8 ps
     - 210.6 to 221.3 ps, 130.0 to 140.3 ps
   * - SLVT, LVT, RVT share of standard cells
     - 24.7%, 22.6%, 52.7%
     - 26.4%, 21.0%, 52.6%

The floorplan, route and scan checks passed, the scan shift simulation returned the pattern from all 16 chains,
the four-state run passed, and the equivalence check proved the routed netlist equal to the RTL (scan_en held at
0, 1 minute 51 seconds).

In run signoff-3 on this layout the rtl check passed::

    PASS  rtl          7 of 7 items passed, 6600 s
          registers: 33511 of 35611 registers' next states proved equal to the RTL
          random: 0 differences from the RTL in 64 random runs of 20000 cycles

The 2,100 compare points that the proof left open (AXI4-Lite read data, estimator products and others) rest on
the 20,000-cycle random runs, as the check's note says, so the register comparison is not a full proof.
