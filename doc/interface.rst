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
       ``araddr[11:0]``, ``arprot[2:0]``), R (``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``)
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

A job with ``desc_error``, ``missing_data`` or ``tlast_early`` produces no symbols and reports zero SINR.
