Hubeite-PUCCH interface
=======================

``pucch_rx`` has five data interfaces on its south edge, two clocks, two resets and the scan ports. Every port is
registered at the pin, with nothing but a buffer between a pin and its register. Every stream follows the AXI4-Stream
or valid/ready rule: a transfer happens in a cycle in which valid and ready are both high, and a source keeps valid
and its data stable until the transfer.

Ports
-----

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1,474.56 MHz
   * - ``aclk``
     - in
     - 1
     -
     - configuration clock, 737.28 MHz, same source and phase aligned
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - synchronous reset of the core, active low
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - synchronous reset of the configuration slave, active low
   * - ``s_desc_valid``
     - in
     - 1
     - ``clk_core``
     - descriptor valid
   * - ``s_desc_ready``
     - out
     - 1
     - ``clk_core``
     - descriptor ready, low in core reset and while the job table is full
   * - ``s_desc_data``
     - in
     - 64
     - ``clk_core``
     - descriptor, fields in the specification, section Descriptor
   * - ``s_re_tvalid``, ``s_re_tready``
     - in, out
     - 1, 1
     - ``clk_core``
     - RE stream handshake; ``s_re_tready`` is low in core reset
   * - ``s_re_tdata``
     - in
     - 64
     - ``clk_core``
     - two branches of 16-bit I/Q per beat, four beats per vector
   * - ``s_re_tuser``
     - in
     - 21
     - ``clk_core``
     - tag (20:13), relative symbol (12:9), absolute PRB (8:0)
   * - ``s_re_tlast``
     - in
     - 1
     - ``clk_core``
     - last beat of a resource
   * - ``m_sym_tvalid``, ``m_sym_tready``
     - out, in
     - 1, 1
     - ``clk_core``
     - symbol stream handshake; ``m_sym_tvalid`` is low in core reset
   * - ``m_sym_tdata``
     - out
     - 32
     - ``clk_core``
     - despread symbol, I in 15:0 and Q in 31:16
   * - ``m_sym_tuser``
     - out
     - 8
     - ``clk_core``
     - job tag
   * - ``m_sym_tlast``
     - out
     - 1
     - ``clk_core``
     - last symbol of a resource
   * - ``m_rpt_tvalid``, ``m_rpt_tready``
     - out, in
     - 1, 1
     - ``clk_core``
     - report stream handshake; ``m_rpt_tvalid`` is low in core reset
   * - ``m_rpt_tdata``
     - out
     - 32
     - ``clk_core``
     - report beat
   * - ``m_rpt_tuser``
     - out
     - 1
     - ``clk_core``
     - high on the first beat of each report
   * - ``m_rpt_tlast``
     - out
     - 1
     - ``clk_core``
     - last beat of a report
   * - ``s_axil_*``
     - 
     - 
     - ``aclk``
     - AXI4-Lite slave: AW (``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``), W (``wvalid``, ``wready``,
       ``wdata[31:0]``, ``wstrb[3:0]``), B (``bvalid``, ``bready``, ``bresp[1:0]``), AR (``arvalid``, ``arready``,
       ``araddr[11:0]``, ``arprot[2:0]``), R (``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``). ``awprot``
       and ``arprot`` are ignored
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, held at 0 in mode ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chain inputs and outputs

Report
------

Every descriptor produces exactly one report of two beats.

.. list-table:: Report beats
   :header-rows: 1
   :widths: 10 15 75

   * - Beat
     - Bits
     - Field
   * - 0
     - 7:0
     - job tag
   * - 0
     - 8
     - ``desc_error``: the descriptor broke a field rule
   * - 0
     - 9
     - ``missing_data``: a later tag passed over the job's REs
   * - 0
     - 10
     - ``tlast_early``: TLAST came before the last expected beat
   * - 0
     - 11
     - ``tlast_late``: beats after the last expected one were dropped
   * - 0
     - 12
     - ``tuser_mismatch``: a vector's TUSER differed from its position
   * - 0
     - 13
     - ``pivot_clamped``: a Cholesky pivot was not positive after diagonal loading
   * - 0
     - 14
     - ``parity_error``: a ring read of the job failed its parity check
   * - 0
     - 31:15
     - zero
   * - 1
     - 15:0
     - SINR of hop 0
   * - 1
     - 31:16
     - SINR of hop 1

A job with ``desc_error``, ``missing_data`` or ``tlast_early`` produces no symbols and reports zero SINR. A job with
``tlast_early`` can still carry ``pivot_clamped`` and ``parity_error`` from each hop whose last DMRS symbol was in
the ring before TLAST, since such a hop may have been processed.

Registers
---------

The configuration registers sit on ``aclk`` behind the AXI4-Lite slave. Addresses are byte addresses of 12 bits,
and bits 1 and 0 are ignored. Every input of the slave is registered at the pin without logic in front of the
register, and every output comes from a register. The ready and valid outputs pass one AND gate with the slave's
reset, which comes straight from the pin register of ``aresetn``. ``bready`` and ``rready`` are the exception on
the input side. They enter the next-state logic of ``bvalid`` and ``rvalid`` through one gate, because AXI does not allow a response to be
withdrawn and a response held one cycle longer would be taken twice.

Each ready output is high every other cycle at most, and the three share one phase, so a read and a write offered
in the same cycle are taken in the same cycle. A write is performed when its address and data are both held and
the previous write response has been taken, and the response follows one cycle later. A read is performed when its
address is held and the previous read data has been taken, and its data follows one cycle later. Unmapped
addresses answer SLVERR, a read of one returns zero and a write of one has no effect. Writes to read-only registers
are ignored and answered OKAY.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50554343
     - [31:0] identity
   * - 0x004
     - CTRL
     - RW
     - 0x0
     - [0] parity_invert, inverts every parity bit that ingest writes into the ring
   * - 0x008
     - STATUS
     - RO
     - 0x1 (core idle and out of reset)
     - [0] idle, no job accepted and not yet reported, undefined while bit 1 is set; [1] core in reset
   * - 0x00C
     - DIAG_LOAD
     - RW
     - 0x0
     - [23:0] diagonal load, copied into each job at acceptance
   * - 0x010
     - DROP_COUNT
     - RO, write clears
     - 0x0
     - [31:0] RE beats dropped because their tag matched no waiting job
   * - 0x014
     - PARITY_COUNT
     - RO, write clears
     - 0x0
     - [31:0] ring reads with a parity error
   * - 0x018
     - JOB_COUNT
     - RO, write clears
     - 0x0
     - [31:0] reports taken by the report output, at most one ahead of those transferred on ``m_rpt_``
   * - 0x400 + 4u, u = 0 to 29
     - PHASE12[u]
     - RW, table
     - none
     - [23:0] phase codes of the length-12 sequence of group u, code of n at [2n+1:2n]
   * - 0x500 + 4i, i = 0 to 59
     - PHASE24[i]
     - RW, table
     - none
     - [23:0] phase codes of the length-24 sequences, group u in words 2u (n = 0 to 11) and 2u + 1 (n = 12 to 23)
   * - 0x600 + 4i, i = 0 to 43
     - DMRS_POS[i]
     - RW, table
     - none
     - [13:0] DMRS symbols relative to the resource's first symbol, entry (N - 4) * 4 + hopping * 2 + add_dmrs

Unused bits read as zero and ignore writes. ``wstrb`` selects the bytes written in CTRL, DIAG_LOAD and the tables. A
write of any value with any strobes to a counter clears it in the core within two ``aclk`` cycles of the write
response. The counters are kept in the core, are read directly from there, and are cleared by ``rst_core_n``, not by
``aresetn``. CTRL and DIAG_LOAD are cleared by ``aresetn``.

A table write while ``core_busy`` is high is answered SLVERR and changes nothing. ``core_busy`` comes from the
core without a register on ``aclk``, so the check is right from the first access after ``aresetn``. The tables have
no reset and keep their contents through both resets, so software loads them after power-up. Each byte lane of
each table word is a separate register group behind its own clock gate, which is enabled by that lane's write
strobe and by ``scan_en``. The gates are not opened by reset, because that would load the write data register into
every table word.

The core reads the tables through two combinational ports, ``phase_rd_sel`` to ``phase_rd_data`` (words 0 to 29
are PHASE12, 30 to 89 are PHASE24) and ``dmrs_rd_idx`` to ``dmrs_rd_mask``. An index beyond the table returns
zero. The paths run from a core register through the table multiplexer to a core register and are timed as
ordinary paths of ``clk_core``.

A read returns the value that the register holds in the cycle in which the read is performed. CTRL and DIAG_LOAD
take a written value at the end of the cycle in which the write is performed and a table word one cycle later, so a
read performed in the cycle of a write to the same register returns the old value, and so does a read of a table
word performed in the cycle after its write. A descriptor accepted while a table write is in progress can see the
old or the new table entry, because ``core_busy`` is still low when the write is checked. Software writes the tables
only while STATUS shows the core idle and no descriptor is pending.
