First whole sign-off
====================

Run signoff-1 is the first whole ``signoff run signoff/pucch_rx.toml`` (3 cores, 150 minutes, at most about 35 GB),
on the layout of run route-gap-1: 194,288 cells at 6 lanes, before the pipelining of the datapath and before the
synthesized clock gates. It ended in SIGNOFF FAIL. These 18 checks passed: lock, size, design, placement, equiv,
lvs, grid, parasitics, corners, power, ir, macros, exceptions, constrained, sdc, routing, drc and goals. Frozen,
rebuilt, antenna, levels and faults had nothing to judge.

Excerpts of the failing checks::

    FAIL  structure    5 of 7 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_14_0
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0],
                 s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1], s_axil_wdata[24] and 8 more
    OPEN  bench        12 of 13 items passed
            fail run/test=resets: ... accepted while the core is in reset
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 5373 crossings with no [[crossing]] entry: u_axil_regs.count_clear[1] (aclk) to
                 u_re_ring.parity_count[9] (clk_core), ...
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 56 pins over; worst load_slew65730/A 0.3915 ns (at most 0.32)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_en, scan_out[0] ... [3]
    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.10752 ns (at least 0), u_idft.u_pass.u_butterfly.u_second_real.low_product[11]
                 to u_idft.u_pass.u_butterfly.pair_real[35]; 6586 of 66125 endpoints miss, by 245.1 ns in all
            fail hold/shift/SS: -0.024797 ns (at least 0), scan_en to u_despread.partial_real[1][16]/SE
    FAIL  gatesim      16 of 18 items passed
            fail synth/test=resets and final/test=resets: fails from seed1, seed2, seed3, ones
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 139.4 ps (at most 60), u_re_ring.write_word[264]/CLK; 146 of 32177 pins over
    ERROR coverage     run test=resets of pucch_rx_tb does not pass
    ERROR mutants      with no mutant on, run test=workload does not pass on the RTL as Yosys reads it
    ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
                       read_verilog: rtl/pucch_pkg.sv:82: ERROR: syntax error, unexpected TOK_CONSTVAL
    ERROR record       runs/signoff.csv has no row for pucch_rx

What followed. The bench's reset window was one cycle off the specification's port timing table, which also
stopped coverage and gatesim; the bench now follows the table and passes (coverage 99.5% of lines and 98.9%
of branches on the corrected bench at 6 lanes, mutants 26 of 30 and 17 of 20 on the RTL of run int-3). The two clocks are now related in the
configuration, and the lockup latch is allowed. Mutants skip mtx_solve and re_ingest, whose dynamic part-select
writes the command's Yosys reading drops. The setup miss led to the pipelining of run int-3. The slew, port
buffer, clock slew, unread-input and rtl items are open in ``signoff/pending``; none of the 10 failing checks has
been run again on the layout of run int-3.
