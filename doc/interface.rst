Frombork-SDM interface
======================

This is what a user of Frombork-SDM sees at its ports and registers. The function, schedule and timing that the ports
follow are given in the Frombork-SDM specification.

The same RTL builds two configurations, which differ only in the number of lanes. ``LANES`` in the package is the
number of lanes a partition, and the subsystem has ``N`` = 8 ``LANES`` lanes. The ``16lane`` configuration is built
with the macro ``SDM_TWO_LANES`` defined, the ``8lane`` configuration with nothing defined.

============= ========= ========================= ========================= ===== ============ ========
configuration ``LANES`` partition                 top                       ``N`` LLRs a cycle memories
============= ========= ========================= ========================= ===== ============ ========
``8lane``     1         ``sdm_partition``         ``frombork_sdm``          8     96           40
``16lane``    2         ``sdm_partition_2lane``   ``frombork_sdm_16lane``   16    192          48
============= ========= ========================= ========================= ===== ============ ========

Ports, registers and outcomes are the same in both configurations, except for the widths and values that the tables
below give for each.

Top-level ports
---------------

======================== === ========= ==============================================================================================
port                     dir clock     function
======================== === ========= ==============================================================================================
``core_clk``             in  core      clock, 800 MHz
``core_rst_n``           in  async     core reset, active low, asserted asynchronously, released through a synchronizer
``sym_data[28N-1:0]``    in  core      lane ``n`` is ``sym_data[28n+27:28n]``, format in the specification
``sym_valid[N-1:0]``     in  core      symbol of lane ``n`` valid; no backpressure
``sym_start[N-1:0]``     in  core      block start of lane ``n``'s symbol, read only with its valid
``llr_data[60N-1:0]``    out core      lane ``n`` is ``llr_data[60n+59:60n]``, 0 while its valid is low
``llr_valid[N-1:0]``     out core      LLRs of lane ``n`` valid
``llr_start[N-1:0]``     out core      block start of the symbol whose LLRs are on lane ``n``, 0 while its valid is low
``llr_window[8N-1:0]``   out core      window index modulo 256 of lane ``n`` in bits ``8n+7:8n``, 0 while its valid is low
``hclk``                 in            AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
``hresetn``              in  async     AHB-Lite reset, active low, asserted asynchronously, released through a synchronizer
``ahb_sel``              in  hclk      HSEL
``ahb_addr[11:0]``       in  hclk      HADDR, byte address
``ahb_trans[1:0]``       in  hclk      HTRANS; NONSEQ and SEQ start a transfer, IDLE and BUSY do not
``ahb_write``            in  hclk      HWRITE
``ahb_size[2:0]``        in  hclk      HSIZE; only 2 (word) is supported
``ahb_burst[2:0]``       in  hclk      HBURST; each beat is handled as a single transfer
``ahb_prot[3:0]``        in  hclk      HPROT; not used
``ahb_wdata[31:0]``      in  hclk      HWDATA
``ahb_ready``            in  hclk      HREADY, the bus's ready
``ahb_readyout``         out hclk      HREADYOUT
``ahb_resp``             out hclk      HRESP, 0 OKAY, 1 ERROR
``ahb_rdata[31:0]``      out hclk      HRDATA
``test_mode``            in  static    1 in scan test; bypasses clock gates
``scan_en``              in  static    scan shift enable
``scan_in[63:0]``        in  core/hclk chain inputs; chains 0 to 55 are partition ``p`` chains ``7p`` to ``7p+6``, 56 to 63 the top's
``scan_out[63:0]``       out core/hclk chain outputs, in the same order
======================== === ========= ==============================================================================================

The widths of the lane ports in each configuration are:

========================================================== ========= ==========
ports                                                      ``8lane`` ``16lane``
========================================================== ========= ==========
``sym_data``                                               223:0     447:0
``sym_valid``, ``sym_start``, ``llr_valid``, ``llr_start`` 7:0       15:0
``llr_data``                                               479:0     959:0
``llr_window``                                             63:0      127:0
========================================================== ========= ==========

Partition ``p`` carries lanes ``LANES p`` to ``LANES p + LANES - 1`` of the subsystem.

The symbol ports are timed with an input delay of 560 ps, the LLR ports with an output delay of 625 ps, and the
AHB-Lite ports with 1,250 ps on ``hclk``, each from the mean clock arrival at the port registers.

Partition ports
---------------

``LANES`` is 1 in ``sdm_partition`` and 2 in ``sdm_partition_2lane``. All partition pins are on the spine-facing
edge. ``core_rst_n`` is synchronous here, already synchronized and pipelined by the spine. All other inputs are
sampled on ``core_clk``.

=================================== ===== ==============================================================================
port                                dir   function
=================================== ===== ==============================================================================
``core_clk``                        in    core clock
``core_rst_n``                      in    synchronous reset, active low
``sym_data[LANES*28-1:0]``          in    symbols, lane ``l`` in bits ``28l+27:28l``
``sym_valid[LANES-1:0]``            in    symbol valid
``sym_start[LANES-1:0]``            in    block start
``llr_data[LANES*60-1:0]``          out   LLR words, lane ``l`` in bits ``60l+59:60l``
``llr_valid[LANES-1:0]``            out   LLRs valid
``llr_start[LANES-1:0]``            out   block start of the symbol
``llr_window[LANES*8-1:0]``         out   window index modulo 256
``cfg_noise_scale[15:0]``           in    ``s`` of X in bits 7:0, of Y in bits 15:8
``cfg_amp_prior[23:0]``             in    ``P(1)``, ``P(3)``, ``P(5)``, ``P(7)``, 6 bits each from bit 0
``cfg_trans_prior[19:0]``           in    ``T(0)`` to ``T(3)``, 5 bits each from bit 0
``cfg_warmup[7:0]``                 in    warm-up length, 16 to 128
``cfg_lane_enable[LANES-1:0]``      in    lane enables
``bist_mode``                       in    a BIST run is active; functional reads are forced invalid
``bist_write``                      in    this cycle's operation is a write (else a read)
``bist_addr[6:0]``                  in    word address
``bist_background``                 in    data background, written and expected on all 64 bits
``bist_compare``                    in    compare this cycle's read
``bist_clear``                      in    clear the sticky fail bits
``bist_fail[LANES+3:0]``            out   sticky fail bits: banks 0 to 3, then the metric memory of each lane
``test_mode``                       in    scan test
``scan_en``                         in    scan shift enable
``scan_in[6:0]``                    in    chain inputs
``scan_out[6:0]``                   out   chain outputs, tied low in the RTL until the chains are stitched
=================================== ===== ==============================================================================

The ``cfg_`` inputs are static between updates and change together in one cycle. The ``bist_`` inputs are valid only
while ``bist_mode`` is 1, except ``bist_clear``.

Scan ports
----------

The chains are used only in scan shift, with ``test_mode`` and ``scan_en`` at 1 and both clocks at 10 ns. Each chain
shifts one bit at every rising edge of its clock, ``hclk`` for chain 63 and ``core_clk`` for the others. The times
below count from the mean clock arrival at the port registers and are the same at the top ports and at the partition
pins.

============ ============================================================================== ===============================
port         shift                                                                          ``func`` and ``mbist``
============ ============================================================================== ===============================
``scan_in``  arrives by 3 ns after an edge (30% of the period), may change from the edge on ignored, since ``scan_en`` is 0
``scan_out`` valid from 6 ns after an edge (an output delay of 4 ns) until the next edge    must not be sampled
============ ============================================================================== ===============================

While ``test_mode`` is 0, ``scan_out`` follows the last flop of its chain, which then holds functional state, so it has
no setup timing in ``func`` and ``mbist``. Its hold timing is kept in every mode. ``scan_in`` is timed to 30% of the
period in every mode, although only scan shift needs it.

Registers
---------

The register file is an AHB-Lite slave on ``hclk`` with zero wait states. Addresses are byte addresses of 32-bit
registers. Reserved bits read 0 and ignore writes.

======= ================ ====== =================================================================== ===============
offset  name             access fields                                                              reset
======= ================ ====== =================================================================== ===============
0x000   ``ID``           RO     31:16 0x5344, 15:8 number of partitions (8), 7:0 ``LANES``          see below
0x004   ``CTRL``         WO     0 ``COMMIT``, 1 ``BIST_START``; write 1 to act, reads 0             0
0x008   ``STATUS``       RO     0 ``COMMIT_BUSY``, 4 ``BIST_BUSY``, 5 ``BIST_DONE``,                0
                                6 ``BIST_ABORTED``, 8 ``CORE_IN_RESET``
0x010   ``NOISE_SCALE``  RW     7:0 ``s`` of X, 15:8 ``s`` of Y                                     0x0000_4040
0x014   ``AMP_PRIOR``    RW     5:0 ``P(1)``, 13:8 ``P(3)``, 21:16 ``P(5)``, 29:24 ``P(7)``          0
0x018   ``TRANS_PRIOR``  RW     4:0 ``T(0)``, 12:8 ``T(1)``, 20:16 ``T(2)``, 28:24 ``T(3)``          0
0x01C   ``WARMUP``       RW     7:0 warm-up length; a write below 16 stores 16, above 128 stores    128
                                128
0x020   ``LANE_ENABLE``  RW     ``N-1:0`` enable of lane ``n`` in bit ``n``                          see below
0x030   ``BIST_FAIL0``   RO     fail bits of memories 31 to 0                                       0
0x034   ``BIST_FAIL1``   RO     fail bits of memories 32 and up, memory ``32 + b`` in bit ``b``     0
======= ================ ====== =================================================================== ===============

The registers that depend on the configuration:

=============================== ============================ ============================
register                        ``8lane``                    ``16lane``
=============================== ============================ ============================
``ID``                          0x5344_0801                  0x5344_0802
``LANE_ENABLE`` field, reset    7:0, 0x0000_00FF             15:0, 0x0000_FFFF
``BIST_FAIL1`` field            7:0, memories 39 to 32       15:0, memories 47 to 32
=============================== ============================ ============================

``CORE_IN_RESET`` is the core reset as synchronized into the ``hclk`` domain.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``COMMIT`` copies ``NOISE_SCALE``, ``AMP_PRIOR``, ``TRANS_PRIOR``, ``WARMUP`` and ``LANE_ENABLE`` into the
shadow and sets ``COMMIT_BUSY`` at once, at the ``hclk`` edge that ends the write, so the next transfer reads it as 1.
The core loads the shadow, applies it from the window that the specification gives in 'Configuration', and
acknowledges 528 core cycles after loading it. ``COMMIT_BUSY`` then clears. Register writes while busy change the
registers but not the shadow. Each time the core leaves reset it loads the shadow again before window 0 (the reload),
and a reload that carries no commit leaves ``COMMIT_BUSY`` at 0.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``BIST_START`` while ``BIST_BUSY`` is 0 and the core is out of reset sets ``BIST_BUSY``, clears
``BIST_DONE`` and ``BIST_ABORTED``, and starts one March C- run over all memories. At the end ``BIST_DONE`` is set,
``BIST_BUSY`` is cleared and ``BIST_FAIL0`` and ``BIST_FAIL1`` hold the result, bit ``m`` for memory ``m``.

Memory ``m`` of partition ``p`` is its bank ``k`` (``k`` from 0 to 3) or the forward-metric memory of its lane ``l``
(``k`` = 4 + ``l``), with ``m`` = ``E p + k`` for ``E`` = 4 + ``LANES`` memories a partition. Its fail bit is bit ``m``
of ``BIST_FAIL0`` for ``m`` below 32, else bit ``m - 32`` of ``BIST_FAIL1``.

=============================== ====================================== ======================================
memory of partition ``p``       ``8lane``: ``m`` = 5 ``p`` + ``k``     ``16lane``: ``m`` = 6 ``p`` + ``k``
=============================== ====================================== ======================================
bank 0                          5 ``p``                                6 ``p``
bank 1                          5 ``p`` + 1                            6 ``p`` + 1
bank 2                          5 ``p`` + 2                            6 ``p`` + 2
bank 3                          5 ``p`` + 3                            6 ``p`` + 3
metrics of partition lane 0     5 ``p`` + 4, subsystem lane ``p``      6 ``p`` + 4, subsystem lane 2 ``p``
metrics of partition lane 1     none                                   6 ``p`` + 5, subsystem lane 2 ``p`` + 1
all memories                    0 to 39                                0 to 47
=============================== ====================================== ======================================

Bit ``k`` of the partition's ``bist_fail`` output is memory ``E p + k``. In the RTL hierarchy of the top, bank ``k``
of partition ``p`` is the macro ``u_partP.g_bank[K].u_bank.u_macro`` and the metric memory of its lane ``l`` is
``u_partP.g_lane[L].u_lane.u_metric_ram.u_macro``.

Where requests meet
-------------------

============================================================ =================================================================
case                                                         outcome
============================================================ =================================================================
``COMMIT`` while ``COMMIT_BUSY``, the core out of reset      held. When the transfer in flight is acknowledged, the registers
                                                             as they are then are copied to the shadow and sent; busy stays 1
                                                             throughout. Further commits while one is held add nothing.
``COMMIT`` while the core is in reset                        the shadow is loaded and busy set, also while ``COMMIT_BUSY``
                                                             is 1. A held commit copies the registers as soon as
                                                             ``CORE_IN_RESET`` is 1. One transfer of the last shadow is sent
                                                             when the core leaves reset and is acknowledged as usual.
``COMMIT`` while the reload after a core reset is in flight  held until the core has loaded the reload, then sent; busy is 1
                                                             from the write
register write and ``COMMIT`` in the same transfer order     the write lands first when it is an earlier transfer; a write in
                                                             the transfer after the commit is not in the shadow
``BIST_START`` while ``BIST_BUSY``                           ignored
``BIST_START`` while the core is in reset                    not sent; ``BIST_ABORTED`` is set, ``BIST_DONE`` cleared,
                                                             ``BIST_BUSY`` stays 0 and the fail bits are kept
``BIST_START`` during traffic                                runs. Every ``llr_valid`` is low from at most 24 cycles after the
                                                             run starts until the banks are filled again after it
``COMMIT`` and ``BIST_START`` in one write                   both act, independently
core reset during a BIST run                                 the run ends: ``BIST_BUSY`` 0, ``BIST_DONE`` 0, ``BIST_ABORTED`` 1
AHB reset during a BIST run                                  the registers reset; the run completes in the core, and its
                                                             result is loaded when ``hresetn`` is released if the run has
                                                             ended, else when it ends. A start whose run has not begun in
                                                             the core when ``hresetn`` is asserted is dropped, unless the
                                                             run begins before the core sees the reset, at most three
                                                             ``hclk`` and three ``core_clk`` cycles later.
``BIST_START`` before the result resent after ``hresetn``    runs once the run still going on in the core has ended (the bound
                                                             of 'Memory BIST' in the Frombork-SDM specification); the resent
                                                             result is loaded into neither the fail bits nor ``BIST_DONE``,
                                                             and the run ends with its own result
write then read of one register, back to back                the read returns the written value
read of ``CTRL``, reserved bits, unmapped offsets            0, OKAY
write to a read-only register or an unmapped offset          ignored, OKAY
``ahb_size`` other than 2                                    ERROR response (two cycles, ``ahb_readyout`` low in the first),
                                                             no effect
transfer while ``ahb_sel`` is 0 or ``ahb_ready`` is 0        not taken
transfer taken before ``hresetn`` is sampled low             completed with its data phase, an ERROR response included: the
                                                             register file enters reset at the second ``hclk`` edge at which
                                                             ``hresetn`` is low, so the bus must finish a transfer that it
                                                             started
transfer during ``hresetn`` or within two edges after it     not taken when its address phase is sampled at an ``hclk`` edge
                                                             at which ``hresetn`` is low or at the first or second edge at
                                                             which it is high; ``ahb_readyout`` is 1, ``ahb_resp`` 0 and
                                                             ``ahb_rdata`` 0. The register file leaves reset at the third
                                                             such edge, which is the first that takes a transfer
symbols while the core is in reset or before edge 64         dropped
============================================================ =================================================================

Each reset alone and both together are described in the specification, with their minimum lengths: ``core_rst_n`` 16
``core_clk`` cycles and ``hresetn`` 8 ``hclk`` cycles.
