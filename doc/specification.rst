Frombork-SDM specification
==========================

Frombork-SDM is the differential 4D soft demapper of a coherent optical DSP. It takes eight or sixteen lanes of 4D symbols,
one symbol a lane a cycle at 800 MHz, and returns twelve 5-bit LLRs for every symbol, 96 or 192 LLRs a cycle. Each polarization
carries probabilistically shaped 64-QAM whose two quadrant bits are coded differentially, because carrier recovery leaves
a four-fold phase ambiguity. The quadrant bits are decoded by a sliding-window max-log forward-backward recursion over
the four quadrant-rotation states of each polarization. The amplitude bits are taken from the branch metrics.

The subsystem is built in ASAP7 as eight copies of one hardened partition (instances ``u_part0`` to ``u_part7``), on
either side of a vertical spine that forms the top level. Each partition serves ``LANES`` lanes and holds ``4 + LANES``
SRAMs. Two configurations are built from the same RTL. Release 1.x has ``LANES`` = 1, the setting nearest the planned
total of about 228,000 cells (see 'Sizes and margins'), with the levels ``sdm_partition`` and ``frombork_sdm``, 8 lanes
and 40 SRAMs. The 16-lane derivative has ``LANES`` = 2, with the levels ``sdm_partition_2lane`` and
``frombork_sdm_16lane``, 16 lanes, 48 SRAMs and 192 LLRs a cycle. ``rtl/sdm_config.svh`` sets ``LANES`` and the level
names from the define ``SDM_TWO_LANES``, which only the derivative's design descriptions and builds give
(``make CONFIG=16lane``). Everything below holds for both, with widths and counts that follow ``LANES``.
The spine holds lane distribution and collection, the AHB-Lite register file, the configuration transfer, the memory
BIST controller, reset synchronizers and scan access. The ports and registers are listed in the Frombork-SDM interface description.

Function
--------

Symbol format
~~~~~~~~~~~~~

A lane symbol is 28 bits: four 7-bit two's complement soft values, in-phase and quadrature of polarization X and then Y.

========= ========
bits      value
========= ========
6:0       X, in-phase (``XI``)
13:7      X, quadrature (``XQ``)
20:14     Y, in-phase (``YI``)
27:21     Y, quadrature (``YQ``)
========= ========

Each dimension is an 8-PAM level ``x`` in {-7, -5, -3, -1, 1, 3, 5, 7}. A noiseless level ``x`` arrives as the soft
value ``8 x``.

Labels
~~~~~~

The transmitter maps six bits a polarization to a point. Two quadrant bits select the differential symbol ``d``, and
the quadrant of symbol ``n`` is ``q(n) = q(n - 1) + d(n) mod 4``. Two amplitude bits select ``u`` and two select ``v``,
each in {1, 3, 5, 7}. The point in quadrant ``q`` is the local point ``(u, v)`` turned by ``q`` quarter turns.

========= ============ ============ ==========================
quadrant  in-phase     quadrature   signs
========= ============ ============ ==========================
0         ``u``        ``v``        I positive, Q positive
1         ``-v``       ``u``        I negative, Q positive
2         ``-u``       ``-v``       I negative, Q negative
3         ``v``        ``-u``       I positive, Q negative
========= ============ ============ ==========================

A phase error of a quarter turn moves every point to the next quadrant and leaves ``d``, ``u`` and ``v`` unchanged, so
the labels are rotation invariant. Note that ``u`` is carried on the in-phase dimension in even quadrants and on the
quadrature dimension in odd quadrants. The LLRs of a turned symbol equal those of the symbol itself exactly when every
``s * y`` is a multiple of 64. Otherwise the rounding of ``p`` toward minus infinity, which is not symmetric about 0, can
move a metric by one.

Bit labels are Gray coded.

================= ====== ====== ====== ======
value             0      1      2      3
================= ====== ====== ====== ======
``d``: bits c1 c0  00     01     11     10
================= ====== ====== ====== ======

================= ====== ====== ====== ======
amplitude         1      3      5      7
================= ====== ====== ====== ======
bits a1 a0        10     11     01     00
================= ====== ====== ====== ======

Branch metrics
~~~~~~~~~~~~~~

All arithmetic is exact integer arithmetic with the widths given. ``floor`` rounds toward minus infinity, which is an
arithmetic right shift. For each polarization the configuration gives a noise scale ``s`` (unsigned, 0 to 255), and for
both polarizations four amplitude priors ``P(a)`` (unsigned, 0 to 63) for ``a`` in {1, 3, 5, 7}.

The level metric of a dimension with soft value ``y`` is linear in ``y``::

    p      = floor(s * y / 64)
    c(a)   = P(a) - floor(s * a * a / 16)
    m(+a)  = a * p + c(a)
    m(-a)  = c(a) - a * p

``c(a)`` is computed once for each configuration, so one product ``s * y`` a dimension and shifts and adds serve all
eight levels. ``m`` lies within -2,565 and 1,068, so 13 bits hold it.

For each dimension and sign the best level metric is ``M(+) = max over a of m(+a)`` and ``M(-) = max over a of m(-a)``.
The quadrant metric of polarization quadrant ``q`` is the sum of the best metrics of its signs, ``G(q) = M_I(sign of I
in q) + M_Q(sign of Q in q)``. It is normalized and clamped::

    g(q) = 63 + max(G(q) - max over q' of G(q'), -63)

so that ``g`` is an unsigned 6-bit value and the best quadrant has 63. A constant added to every ``g`` of a symbol
changes no LLR.

Amplitude LLRs
~~~~~~~~~~~~~~

For quadrant ``q`` let ``U(q)`` be the dimension that carries ``u`` (I in even quadrants, Q in odd ones) with the sign
that ``u`` takes there, and ``V(q)`` the dimension and sign of ``v``. For amplitude bit ``k`` of ``u``::

    A_u(k, b) = max over q, and over a whose bit k is b, of ( m_U(q)(a) + M_V(q) )
    L_u(k)    = sat5( A_u(k, 0) - A_u(k, 1) )

and ``L_v(k)`` alike, with the roles of ``u`` and ``v`` exchanged. ``m_U(q)(a)`` is the metric of the level of magnitude
``a`` on the sign that ``U(q)`` gives. ``sat5`` saturates to -16 to 15. A positive LLR favours the bit at 0. Only the
backward copy of the branch metric unit computes amplitude LLRs.

Recursion
~~~~~~~~~

The configuration gives four transition priors ``T(d)`` (unsigned, 0 to 31). States are the four quadrants of each
polarization, and the two polarizations run side by side with the same ``T``.

The forward metric of a valid symbol at position ``n`` is::

    a_n(q) = g_n(q) + max over q' of ( a_prev(q') + T(q - q' mod 4) )

and the backward metric (also the warm-up metric) of a valid symbol at ``n`` is::

    b_n(q) = g_n(q) + max over q' of ( b_next(q') + T(q' - q mod 4) )

where ``prev`` and ``next`` are the nearest valid symbols before and after ``n``. The backward metric therefore already
contains ``g_n``. A state that is all-equal (every state 0) stands for no knowledge, so a step from it gives ``g_n``
plus a constant, which changes no LLR. The hardware's restart gives ``g_n`` itself. The forward step into a symbol with block start set starts from all-equal. The backward or warm-up step into a
symbol whose next valid symbol has block start set also starts from all-equal.

In hardware the metrics are 8-bit values that wrap around, with no normalization in the loop. Because ``g`` spans 63
and ``T`` spans 31, every state spans at most 94 and every candidate of the maximum at most 125, so a wrapped
comparison (the sign of the 8-bit difference) always picks the true maximum. The reference model uses unbounded
integers, and both give the same LLRs.

LLR combiner
~~~~~~~~~~~~

For a valid symbol at ``n`` and each polarization, each pair of states ``(q', q)`` gets::

    l(q', q) = a_prev(q') + T(q - q' mod 4) + b_n(q)

where ``a_prev`` is the forward state before the step into ``n`` (all-equal where ``n`` has block start set). ``g_n``
enters once, through ``b_n``. For bit ``k`` of ``d = q - q' mod 4``::

    L_c(k) = sat5( max over pairs whose d has bit k at 0 of l  -  max over pairs whose d has bit k at 1 of l )

The combiner's arithmetic is wide enough that it never wraps (10 bits from normalized 8-bit metrics).

LLR word
~~~~~~~~

Every symbol gives a 60-bit word of twelve 5-bit two's complement LLRs, polarization X in bits 29:0 and Y in bits
59:30. Within a polarization at offset ``o``:

=============== =================
bits            LLR
=============== =================
o+4 : o         ``L_c(0)``
o+9 : o+5       ``L_c(1)``
o+14 : o+10     ``L_u(0)``
o+19 : o+15     ``L_u(1)``
o+24 : o+20     ``L_v(0)``
o+29 : o+25     ``L_v(1)``
=============== =================

Window schedule
---------------

A window is 128 consecutive positions of a partition's slot counter, one position a cycle, valid or not. Window ``w``
is written in slot ``w``. The lanes of a partition share the counter, because one bank word holds all its lanes' symbols
of a position. The windows are counted from the core reset, and ``llr_window`` carries the window index modulo 256.

In slot ``s`` each of the four single-port banks does one job.

=============== ================================================================= ==========
bank            job in slot ``s``                                                 order
=============== ================================================================= ==========
``s mod 4``     written with window ``s``                                         ascending
``s - 1 mod 4`` read by the warm-up recursion over window ``s - 1``               descending
``s - 2 mod 4`` read by the forward recursion over window ``s - 2``               ascending
``s - 3 mod 4`` read by the backward recursion and combiner over window ``s - 3`` descending
=============== ================================================================= ==========

The warm-up over window ``w + 1`` runs in slot ``w + 2``. Its state is set to all-equal before position ``W - 1`` of
that window, where ``W`` is the warm-up length of window ``w + 1``'s configuration (16 to 128), and it steps down to
position 0. Its final state seeds the backward recursion over window ``w`` in slot ``w + 3``, which then steps from
position 127 to 0. Its first step (into position 127 of window ``w``) starts from the warm-up state, or from
all-equal if the last valid symbol that the warm-up stepped into had block start set. Positions ``W`` to 127 of window
``w + 1`` do not enter.

The forward recursion over window ``w`` runs in slot ``w + 2`` and continues from the state at the end of window ``w -
1``. It writes ``a`` after each position ``p``, normalized off the loop (each polarization's states less its state 0,
signed 8 bits), into word ``p`` of the lane's two-port memory, with the address direction alternating from window to
window. The combiner of position ``p`` needs ``a`` after position ``p - 1``. It reads word ``p - 1`` while the backward
unit is at position ``p``, which is always before the next window's forward unit writes that word and never in the same
cycle. The state after position 127 also goes to a two-entry register for each lane, which serves position 0 of the
next window. The LLRs of window ``w`` leave in slot ``w + 3`` in reverse order, position 127 first.

Validity, block starts and fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A position with ``sym_valid`` low is stored as invalid. Its block start is stored as 0. It leaves every recursion
state unchanged and produces an output with ``llr_valid`` low. Blocks may start at any position. ``llr_start`` is the
block start of the symbol whose LLRs are on the lane.

A fill count of completed slots, cleared by the core reset and at the end of a BIST run, marks the banks that have been
written since. An unfilled bank reads as invalid. While the forward unit reads an unfilled bank its state is set to
all-equal, so the first filled window after a reset or a BIST run starts from all-equal. While ``bist_mode`` is 1 every
functional read is forced invalid, so no LLR leaves as valid during a run or before the banks have been filled again.
After a core reset the first filled window is window 0. After a BIST run it is the first window whose writing starts
after ``bist_mode`` falls at the partition.

Configuration
~~~~~~~~~~~~~

The configuration is the noise scales, amplitude priors, transition priors, warm-up length and lane enables. Software
writes it over AHB-Lite and commits it (the interface description gives the registers). A committed configuration takes
effect at a slot boundary, for the windows whose writing starts after it arrives. Each window keeps the configuration
that was current when its writing started, and every unit that processes the window (write, warm-up, forward,
backward, combiner) uses that window's configuration for all of its metrics and steps. No symbol's metrics therefore mix
two configurations. At a window boundary this means that every step and every combination uses the configuration of
the window of the symbol that it steps into: the forward step into position 0 of window ``w`` and the backward step into
position 127 of window ``w`` use window ``w``'s, and the warm-up's steps over window ``w + 1`` use window ``w + 1``'s.
A lane whose enable bit is 0 in a window's configuration stores every position of that window as
invalid.

Each partition keeps one copy of the configuration for each of the four windows that can be live at once (written,
warmed up, forward, backward) and passes it from copy to copy at each slot boundary. The coefficients ``c(a)`` are
computed when a copy is first loaded.

A commit that is sent as it is written (no transfer in flight and the core out of reset) applies from window ``w`` when
its write's data phase ends more than 2 core cycles before the edge at which position 0 of window ``w`` is sampled at
the ``sym_`` ports. It never applies to window ``w`` when it ends less than 1 cycle before that edge or later, and in
between the synchronizer decides. The core samples the commit toggle at the first or second edge after the write and
loads the shadow two edges later, and the row stages then bring it to the ``cfg_`` pins of every partition in time for
each window whose position 0 reaches the ``sym_`` ports at least one edge after that first sample.

A commit is acknowledged 528 core cycles after the core loads it, by which time the backward units of every partition
have switched to it: the configuration reaches a partition within 5 cycles, waits at most 128 cycles for a slot
boundary, and is taken by the backward unit three slots later (5 + 128 + 384 = 517). Until then the commit reads as
busy, and a further commit is held (see the interface description).

Timing at the ports
-------------------

Cycles are counted by rising edges of ``core_clk``. Edge 0 is the first edge at which ``core_rst_n`` is sampled high
after a core reset.

* The symbol sampled at the ``sym_`` ports at edge ``64 + 128 w + p`` is position ``p`` of window ``w``, for every lane.
* Its LLRs are presented so that they are sampled at edge ``64 + 128 w + p + 534 - 2 p``. The latency is therefore
  ``534 - 2 p`` cycles, at most 534 against the limit of 560.
* Whenever ``llr_valid`` of a lane is low, its ``llr_data``, ``llr_start`` and ``llr_window`` are 0.
* From the 24th edge after ``core_rst_n`` is first sampled low, every ``llr_`` output is 0, and it stays 0 until the
  first valid LLR after the reset. Before that edge, each lane shows its scheduled LLRs or 0.
* The window counter starts at 0 for window 0. Output slots before window 0's carry no valid LLR.

Symbols sampled before edge 64 are dropped. All lanes have the same phase and latency.

Latency
~~~~~~~

=============================================================== ========
segment                                                         cycles
=============================================================== ========
spine input (port register and row stages, row ``r``)            ``2 + r``
partition, from its ``sym_`` pins to its ``llr_`` pins            ``527 - 2 p``
spine output (row stages and port register, row ``r``)           ``5 - r``
total                                                           ``534 - 2 p``
=============================================================== ========

Inside the partition, position ``p`` is written one cycle after its input register, read by the backward unit
``3 x 128 + 127 - 2 p`` cycles after its write, and then passes the read register, the branch metric (4 cycles), the
backward step, the combiner (4 cycles) and the output register.

Partition
---------

Pins and phase
~~~~~~~~~~~~~~

The partition's reset ``core_rst_n`` is synchronous, already synchronized and pipelined by the spine. Let edge 0 be the
first edge at which the partition samples it high. The symbol sampled at the partition's ``sym_`` pins at edge ``128 w
+ p`` is position ``p`` of window ``w``, and its LLRs are sampled from the ``llr_`` pins at edge ``128 w + p + 527 - 2
p``. The partition samples its ``cfg_`` pins at each slot boundary (the edge that writes position 0 of a window), so a
configuration that changes at its pins applies from the next window whose first position is written at least one cycle
later.

Internal pipeline
~~~~~~~~~~~~~~~~~

Let ``ES(w) = 128 w + 1`` be the edge that writes position 0 of window ``w``. Position ``p`` enters the input register
at edge ``128 w + p`` and is written at ``ES(w) + p``. Every bank job of slot ``s`` at position index ``j`` happens at
edge ``R = ES(s) + j``, and the address and enable flops load one edge before.

================ ==================================================== ==============================================
edge             warm-up and backward path                            forward path
================ ==================================================== ==============================================
R                bank read                                            bank read
R + 1            read register beside the macro                       read register
R + 2            unit registers: bank select; valid and start masked  unit registers (branch metric input)
                 by fill, lane enable and warm-up length
R + 3, R + 4     two delay registers                                  branch metric
R + 6            branch metric output                                 branch metric output; step, restart and clear
                                                                      registers
R + 7            recursion control registers                          forward step
R + 8            metric memory read of word p - 1                     normalized metric register (write data)
R + 9            backward step; metric read register, which takes the metric write (F = 9)
                 boundary register at p = 0
R + 9 to R + 13  combiner                                             --
R + 14           output register; ``llr_`` pins sampled at R + 15     --
================ ==================================================== ==============================================

Word ``p`` of the metric memory holds ``a(p)`` in even windows and ``a(127 - p)`` in odd ones. The combiner reads word
``p - 1`` at ``R + 8``, one edge after the forward unit wrote ``a(126)`` when ``p`` is 127, and always two edges before
the next window overwrites it. The backward unit and the warm-up are two instances of the backward recursion that swap
roles at each slot. The ``cfg_`` pins load the written copy at ``ES(w)``, and its coefficients and thresholds follow at
``ES(w) + 1``; each later copy loads at the edge at which its unit first needs it.


Memories
~~~~~~~~

=============== ========================== ============== ===========================================================
memory          macro                      count          use
=============== ========================== ============== ===========================================================
sample bank     ``fakeram7_128x64``         4 a partition  one window of its lanes' input
forward metrics ``fakeregfile_128x64``      1 a lane       one window of forward state metrics
=============== ========================== ============== ===========================================================

A bank word holds, for each lane ``l``, the 28 symbol bits, valid and block start in bits ``30 l + 29 : 30 l`` (symbol
in the low 28 bits, then valid, then start). Bits 63:60 are written 0. A metric word holds the eight normalized states
of the forward metric: polarization X states 0 to 3 in bits 31:0 and Y in bits 63:32, 8 bits each.

Each macro sits in a wrapper (``sdm_bank_ram``, ``sdm_metric_ram``) that holds its BIST collar. Every macro input is
driven from a flop through at most the collar multiplexer, and every read output is captured by a flop beside the macro.
The two-port memory's write mask is tied to all ones and its read enable follows the read. The wrappers instantiate the
macro by its kit name. The simulation models of both macros are the project's own, with a fault-injection hook.

Memory BIST
-----------

The BIST controller (``sdm_mbist_ctrl``) in the spine runs March C- on all memories at once::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0)

Each operation takes one cycle, so a run is 10 x 128 = 1,280 cycles of operations. "0" and "1" are the data
background, written as all 64 bits equal. The controller broadcasts ``bist_mode``, the operation, address, background,
compare enable and clear down the spine through the same row stages as the symbols. Each partition's collars compare
every read with the background, one cycle after the read data reach the read register, and keep a sticky fail bit for
each of their six memories (``bist_fail``). A single-port bank performs every operation on its one port. A two-port
memory writes through its write port and reads through its read port.

The run ends after the last operation has reached every partition and its compare has settled (the controller waits a
fixed 16 cycles). The controller then samples all fail bits, releases ``bist_mode``, and sends the result to the
``hclk`` domain. Memory ``m = (4 + LANES) p + k`` is bank ``k`` (``k`` 0 to 3) or the forward-metric memory of lane
``k - 4`` of partition ``p``, and its fail bit is bit ``m`` of the result.

``BIST_DONE`` is set at most 1,310 core cycles after the end of the start write's data phase (1,307 in the testbench of
run 56), against the limit of 4,000. A start that reaches the controller before the partitions leave reset after a core
reset waits until they do, at about edge 64, so its ``BIST_DONE`` is set at most 1,310 core cycles after edge 64. A start
written while a run begun before an ``hresetn`` still goes on in the core waits for that run to end, so its
``BIST_DONE`` is set at most 1,310 core cycles after that run ends. That run began before the ``hresetn``, so before
this start write, and a run ends less than 1,310 core cycles after it begins, so the whole wait is at most 2,620 core
cycles from this start write.

Spine
-----

Distribution and collection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The symbol ports are registered in the north band and sent down the spine through one register stage a row, so the
partitions of row ``r`` (``u_part(2r)`` west and ``u_part(2r+1)`` east) receive them ``2 + r`` cycles after the port.
The LLRs of row ``r`` pass ``4 - r`` row stages to the south band and its port register, ``5 - r`` cycles. The core
reset after its synchronizer, the configuration bundle and the BIST broadcast use the same input stages as the symbols,
and the fail bits return over the same output stages as the LLRs. Lane ``n`` of the subsystem is lane ``n mod LANES`` of
partition ``n / LANES``.

Resets
~~~~~~

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. Each reset may be
asserted asynchronously at its port. A two-stage synchronizer in its own domain samples it like data, so the registers
that it resets directly enter reset at the third edge at which the port is low and leave it at the third edge at which
the port is high. Each reset is also synchronized into the other domain. The register file alone enters reset one
``hclk`` edge earlier, at the second edge at which ``hresetn`` is low: its reset is a single-flop sample of ``hresetn``
ANDed with the synchronized reset. The sample has the rest of the 2.5 ns ``hclk`` cycle to settle before the register
file's flops read it, and on release the synchronized reset masks it, so the register file leaves reset with the rest of
the domain. The interface description gives what this means for a transfer in flight.

========================== =================================== =============================================================
reset                      minimum length                      effect
========================== =================================== =============================================================
``core_rst_n`` alone       16 ``core_clk`` cycles              clears every core-domain pipeline, window counter, fill count,
                                                               the BIST controller and the core copy of the configuration.
                                                               The core then reloads the committed configuration from the
                                                               register file before window 0 (edge 64), and the lanes accept
                                                               symbols from edge 64. A BIST run in progress ends as aborted.
``hresetn`` alone          8 ``hclk`` cycles                   returns every register to its default and clears the BIST
                                                               status. The core keeps its copy of the configuration until
                                                               the next commit, and a BIST run in progress completes. When
                                                               ``hresetn`` is released, the register file loads the last
                                                               BIST result that the core holds.
both                       both of the above                   the core loads the default configuration
========================== =================================== =============================================================

The minimum lengths allow two synchronizer stages in the other domain plus margin, at the specified clock periods. The
core reset reaches the partitions through the row stages like the symbols, so every pipeline register between them is
cleared in order.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A commit copies the configuration registers into a shadow in the ``hclk`` domain, which stays unchanged until the core
acknowledges. A toggle crosses to the core domain through a two-stage synchronizer, and the core loads every field of
the shadow at once (a qualified crossing). For a transfer that carries a commit, the core then counts 528 cycles and
returns the acknowledgement by a toggle. Each side also synchronizes the other side's reset.

While the core is in reset the register file sends nothing. A commit written then, or one held when the ``hclk`` domain
sees the core in reset, copies the registers into the shadow at once. When the core leaves reset the register file sends
the shadow once. This is the reload of the committed configuration, which the core loads well before edge 64. A reload
carries a commit when one was written or held during the reset or was not yet acknowledged when the reset began, and it
is then held for the 528 cycles and acknowledged as usual. A reload that carries none is acknowledged as soon as the
core has loaded it, within about 16 core cycles of edge 0 at the specified clocks. A commit written meanwhile is held
until then and sent, so it applies from window 0 by the rule of 'Configuration' when its write ends more than 2 core
cycles before edge 64.

A commit in flight when ``hresetn`` is asserted is loaded whole or not at all, never as the defaults. The shadow and
the commit toggle enter reset two ``hclk`` cycles after the rest of the ``hclk`` domain, by which time the core has
seen the reset and loads nothing.

BIST status transfer
~~~~~~~~~~~~~~~~~~~~

A start write in the ``hclk`` domain sets busy and clears done and aborted at once, and toggles a start request that
crosses to the core domain. The controller answers with a status transfer (fail bits held, a toggle crossing back) that
carries the value of the start toggle it saw. While busy, the register file accepts a status transfer only if it carries
the current start toggle, and then sets done and clears busy. While not busy it loads the fail bits of any status
transfer. When the ``hclk`` domain sees the core in reset while a run is busy, it clears busy, leaves done low and sets
aborted. A core reset with no run busy changes no BIST status. A start written while the core is in reset is not sent,
clears done and sets aborted. When ``hresetn`` is released the core sends its held status once, so the last result
reappears. The resent status carries a start toggle of 0, the value that the ``hclk`` domain's toggle takes at reset, so
it cannot end the first run after the reset, whose toggle is 1. Status transfers leave the core at least 16 core cycles
apart.

Clocks and modes
----------------

======== ============ ========== ============================================================
mode     core_clk     hclk       held by case analysis
======== ============ ========== ============================================================
func     1.25 ns      2.5 ns     ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
mbist    1.25 ns      2.5 ns     ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
shift    10 ns        10 ns      ``test_mode`` 1, ``scan_en`` 1
======== ============ ========== ============================================================

``core_clk`` and ``hclk`` are asynchronous. Setup uncertainty is 25 ps and hold 10 ps in every mode, with 5% OCV on
cells and nets and 10% on the memories, which have only a typical view. In ``mbist`` the partition holds its
``bist_mode`` pin at 1, and the top holds the output of the spine's ``bist_mode`` register.

Each lane's datapath (branch metric units, recursions, combiner) is clocked through a clock gate (``sdm_clock_gate``,
on ``ICGx1_ASAP7_75t_R`` with its test enable on ``test_mode``) that is open while the lane is enabled in any of the
live configurations of its partition (including one whose last LLRs are still in the combiner), and while the forward
state is being set to all-equal, so that a lane disabled across a reset or a BIST run does not keep a stale state. A disabled lane's positions are all invalid, so stopping its datapath changes
no output.

Scan
~~~~

Flops are swapped to ``SDFH`` scan flops before placement and stitched by location. Each partition has 7 chains and
the top 8, the ``hclk`` flops on chains of their own, 64 in all, none over 1,200 flops. A chain never mixes clock
domains or ends on a synchronizer's first stage. The scan ports stand in the RTL, with outputs tied low until stitched.
Chains 0 to 55 run through the partitions (partition ``k`` holds chains ``7k`` to ``7k + 6``), chains 56 to 62 through
the top's ``core_clk`` flops and chain 63 through its ``hclk`` flops. A clock domain gets chains in proportion to its
flops, at least one. Every scan flop outputs QN, so a chain of odd length inverts.

Floorplan
---------

The partitions sit in four rows of mirrored pairs on either side of a vertical spine of about 40 um. Partition ``p``
is in row ``p / 2`` (row 0 at the north), in the west column when ``p`` is even and in the east column, mirrored about
the y axis, when ``p`` is odd. Symbols, AHB-Lite and test enter at the north edge, and LLRs leave at the south.

Partition
~~~~~~~~~

In the west-column orientation the four banks form a column along the west edge, flush with the core edge, mirrored so
that their pins face east, with plain channels of at most 10 um. East of them lie the collars and read registers, then
the forward-metric memories (at ``LANES`` = 2 lane 0 north and lane 1 south, at 1 a single one in the middle, pins
east), then each lane's datapath in its own part, and
the input and output registers along the east edge. Every pin is on the east (spine-facing) edge, in the order from
north to south: lane 0 symbols, lane 0 LLRs, clock, reset, configuration, BIST and test, and at ``LANES`` = 2 lane 1
LLRs and lane 1 symbols.

The partition routes on M1 to M6. At least one third of its M6 tracks is kept free for chip buses, as horizontal bands
that the partition's wires, pins and straps avoid. Its height is cut into slices of about 16.2 um, with one band in the
middle of each. Every band is a whole number of M6 tracks at the 0.064 um pitch, rounded up so that the bands hold at
least one third of the partition's tracks. The target check counts the M6 tracks in bands over the partition, in the
partition's own database and over each partition of the top, and fails under one third. The grid has M1 and M2 rails,
vertical M5 straps across the whole partition (over the macros too) and horizontal M6 straps in the rest of M6. The M5
straps are the only layer that joins the horizontal M2 rails to the horizontal M6 straps, so they must cross the logic
area. The supply pins are the M6 straps.

Top
~~~

Two partition columns of four rows, with plain channels of at most 10 um between rows and the spine between the columns.
The north band holds the input port registers, the register file, the BIST controller and the test ports; the south band
holds the output port registers. The top routes up to M7, with M7 straps joining the partitions' M6 straps and an M8 and
M9 mesh above. The M6 bands reserved over the partitions continue across the spine and the channels at the same heights,
from the west die edge to the east, and are kept free of top-level signals and straps. The partitions' M6 pins and
obstructions reach their side edges, so the top's ECO keeps M7 out of a strip from 0.1 um outside to 0.3 um inside each
side edge of every partition, where a via from M7 down to M6 would put its M6 pad against the partition's M6. The core
clock enters at the north edge above the spine and runs down a trunk in the spine with a tap at each row. The ``hclk``
tree stays in the north band. The static IR-drop limit of 3% is shared as 1.5% in the partition and 1.5% at the top.

Every routing stage (global route, detailed route, the ECO and its repair round) takes its layers from one setting for
each level. M1 holds the cells' pins and rails, so signals start at M2.

========== ============ ============
level      signals      clocks
========== ============ ============
partition  M2 to M6     M2 to M6
top        M2 to M7     M5 to M7
========== ============ ============

The top's clock wires run hundreds of um, and on M2 and M3 they would put the south band's registers about 60 ps behind
the spine's at FF, so they stay on M5 to M7, as the tree was built for. The target check in CI reads this setting and
fails on layers outside M2 to M6 in the partition or M2 to M7 at the top, and on a flow script that sets routing layers
of its own.

Clock trees
~~~~~~~~~~~

The partition's register tree is built from its clock pin with M5 clock wires. The memories' clock pins (25 fF each)
are taken off the tree while it is built, because the builder would put them on a macro tree of their own, clocked
well ahead of the registers. Each memory then gets a buffer of its own beside its clock pins, fed two levels above the
nearest leaf of the ungated tree, so that it is clocked a few ps ahead of its registers, where the memories' 50 ps of
hold binds, and loads no leaf that also clocks registers.

At the top, ``core_clk`` enters through a buffer beside its port and repeaters at most 90 um apart down the spine to
the trunk's root in the middle of the spine, where the spine's register tree and the partitions' trunk part, so that
the two share the entry. The register trees of ``core_clk`` and ``hclk`` are built with the partitions' clock pins
taken off and two levels of sink clusters, which keep the wires from the tree's last level to its leaf buffers short.
The partitions hang on a trunk of three equal levels: the root, a branch for the two north rows and one for the two
south rows, and a leaf buffer beside each partition's clock pin. A partition's registers see the arrival at its clock
pin plus its own insertion delay, which the partition's views give for each corner (231 ps at SS and 146 ps at FF in
run 9). The earlier of the two trees then gets buffers ahead of it until the mean of the SS and FF differences between
the partitions' registers and the spine's registers is within half a buffer's delay.

Sizes and margins
-----------------

Cells
~~~~~

The first synthesis at ``LANES`` = 2 gave 60,294 cells a partition, which would make the subsystem about 492,000 cells
against the estimate of about 228,000. At ``LANES`` = 1 the partition has 31,186 cells after synthesis and the top's
own logic 7,970, 257,458 in all, and 273,312 after placement. Most of a partition is its lane's three branch metric
units (7,352 cells for the backward one with amplitude LLRs, 3,022 each for the others), its three recursions (about
2,140 each), the combiner (3,175) and the four configuration copies with their coefficients and thresholds (7,045).

Partition outline
~~~~~~~~~~~~~~~~~

After the scan flops are swapped in, the cells take 4,396 um2 and the five macros 1,725.5 um2 (four banks of 16.72 x
21.6 um and one metric memory of 8.36 x 33.6 um). At 52% utilization the core needs 11,772 um2, and at 1.3 to 1 that is
123.98 x 95.04 um (a height of 352 rows of 0.27 um, and a width of whole sites). With a 1.08 um margin the die is
126.144 x 97.2 um, whose width is a multiple of 1.728 um, where the site and the vertical tracks meet again, so that a
mirrored copy stays on the top's tracks. The four banks take 86.4 um of the 95.04 um column, so the three channels
between them are at most 2.9 um. The 97.2 um height holds 1,519 M6 tracks and gives six slices of 16.2 um, each with a
band of 85 tracks (5.44 um) in its middle, 510 of the 1,519 tracks.

Top outline
~~~~~~~~~~~

The row pitch is the partition height plus a channel, rounded up to 8.64 um, where the rows and the M4 and M6 tracks
meet again: 103.68 um, a channel of 6.48 um. Four rows, two 17.28 um bands for the port registers, register file and
BIST controller, and 2.16 um margins give a height of 447.12 um. Two partitions, the spine of about 40 um and the
margins give a width of 297.216 um, with a spine of 40.6 um.

Top power grid
~~~~~~~~~~~~~~

At SS (0.63 V) a partition draws 42.4 mW in its own run (run 9), 67.3 mA on each rail, and the spine's cells 10.3 mW,
about 16 mA, so each rail of the top carries about 555 mA. The top is fed at its supply pins, the M9 straps, along their
whole length. Resistances are those of the sign-off analysis: 0.38 ohm a square on M6, 0.401 on M7 to M9, 8.2 ohm a cut
on V6 and V7 and 6.3 on V8.

A partition draws its current through its M5 straps, which meet each of its M6 supply straps every 5.4 um. Its own
analysis shows about 0.1 mA at each of these vias, more over the memories. The partition's abstract therefore gives
each M6 supply strap as segments of 5.4 um, and the top's analysis places the partition's current at the middle of
each segment, about 0.24 mA a segment. With each strap as one shape, the analysis put a strap's whole 5.6 mA at its
middle, and most of the top's drop was the M6 strap between that point and the nearest M7 strap of its net: 31 of 35 mV
in the west column, where those straps stood 4.8 and 6.0 um away, and 18 of 22 mV in the east column, where the
mirror put them elsewhere (study on the placed top, run 11).

The budget below bounds the drop from an M9 strap to the middle of a partition's segment. M7 straps of 0.544 um at a
pitch of 5.4 um for each net leave a segment's middle at most 2.7 um from a via. M8 straps at 10.8 um for each net
leave an M6 crossing at most 5.4 um of M7 from M8, and M9 straps at 10.8 um for each net feed each M8 strap every
10.8 um. M7 straps take 20% of M7, which the top's signals and clock wires share (8.9 mm of M7 signal wire in run 9).

=========  ====================================  ===========  ==========  ===========
level      structure                             resistance   current     drop bound
=========  ====================================  ===========  ==========  ===========
M6         0.288 um strap, up to 2.7 um          3.6 ohm      0.24 mA     0.87 mV
V6         3 by 2 cuts at each crossing          1.37 ohm     0.24 mA     0.33 mV
M7         0.544 um strap, up to 5.4 um          4.0 ohm      0.12 mA     0.48 mV
V7         147 cuts at each crossing             0.06 ohm     0.5 mA      0.03 mV
M8         1.6 um strap, 7.5 mA over 126 um      0.25 ohm/um  0.06 mA/um  0.22 mV
V8         196 cuts at each crossing             0.03 ohm     0.8 mA      0.03 mV
M9         fed along its length                  --           --          0
total                                                                     1.96 mV
=========  ====================================  ===========  ==========  ===========

The bound is 0.31% of 0.63 V against the top's share of 1.5%. On the placed top, analyze_power_grid read 1.19 mV on VDD
and 1.28 mV on VSS at the worst partition (run 11), of which M6 0.37, V6 0.34, M7 0.30, and V7 to M9 0.16 mV, each found
by setting that layer's resistance to nearly zero. With the partition's own 1.38%, the two levels stay near 1.6%
against 3%.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition pin faces a row-stage flop of the spine a short wire away. An input leaves that flop about 50 ps after
the clock, crosses about 20 um of buffered wire (about 80 ps), and allows 30 ps of skew and 25 ps of uncertainty, about
190 ps in all. The partition therefore takes its inputs as arriving at 30% of the period (375 ps). An output needs
about 100 ps to the spine's flop, 30 ps of setup and 30 ps of skew, about 160 ps, and the partition delivers it by 60%
of the period (an output delay of 40%, 500 ps). Both leave room for detours around the macros of the spine side.

Latency and BIST
~~~~~~~~~~~~~~~~

The latency of 534 cycles is derived in 'Latency' above. A BIST run is 1,280 cycles of operations, 16 cycles to settle
and the two crossings of the start and the status, which give the bound of 'Memory BIST' above against the limit of
4,000.

Two lanes a partition
~~~~~~~~~~~~~~~~~~~~~

The 16-lane derivative is the same RTL built at ``LANES`` = 2 (``make CONFIG=16lane``), with the levels
``sdm_partition_2lane`` and ``frombork_sdm_16lane``, 16 lanes, 48 SRAMs and 192 LLRs a cycle. Its clocks, modes, port
budgets, latency and BIST time are those above, since the lanes run in step and the BIST runs all memories at once.
Its corrected cell estimates are about 60,000 a partition and 20,000 at the top, and its ceilings twice these. The
figures below come from the first synthesis of both levels and from the partition's floorplan and placement (runs 27 and
28). The partition's routed figures and the top's layout follow from their own runs.

Cells at two lanes
^^^^^^^^^^^^^^^^^^

The first synthesis at two lanes (run 27) gave 54,678 cells a partition, 9,055 um2 with the six macros. Run 1's 60,294
came from an earlier RTL, counted with the hierarchy kept. The one-lane partition of release 1.1 has 31,060 cells after
synthesis, so the second lane adds 23,618. Each lane has its own units, and the configuration copies, banks and window
control are shared, as the counts with the hierarchy kept show.

========================================== =============== ==================
unit (cells, hierarchy kept)               one lane        two lanes
========================================== =============== ==================
backward branch metric                     7,521           7,489 + 7,521
forward and warm-up branch metrics         6,044           6,068 + 6,044
three recursions                           6,410           6,458 + 6,410
combiner                                   3,175           3,212 + 3,227
lane control and metric memory wrapper     2,826           2,835 + 2,835
configuration copies and coefficients      7,045           7,083
four banks with their collars              1,076           1,100
window control and partition registers     447             508
total, hierarchy kept                      34,544          60,790
total after synthesis                      31,060          54,678
========================================== =============== ==================

After placement the partition has 57,567 logic cells (run 28). The top's own logic after synthesis grows from 7,968
cells at 8 lanes (run 26) to 13,759 at 16 (run 28), because the symbol and LLR port registers and the row stages' lane
bits double, while the register file, configuration transfer and BIST controller grow only by the eight more fail bits
and lane enables. Run 26's flow added 4,422 cells to the 8-lane top: 584 clock buffers, 904 hold buffers (582 of them on
the input ports, whose hold budget is the specification's) and 2,934 repeaters and timing-repair buffers. These serve
the lane-dependent registers and ports, so the count below doubles them all. That overstates the share of the AHB-Lite
and test inputs, which stay, so the total is an upper estimate.

========================================== ================== ==================
top cells, no fill or taps                 8 lanes (run 26)   16 lanes (derived)
========================================== ================== ==================
own logic after synthesis                  7,968              13,759
repeaters and timing-repair buffers        2,934              5,868
clock buffers                              584                1,168
hold buffers                               904                1,808
total                                      12,390             22,603
========================================== ================== ==================

The top comes to about 22,600 cells, 57% of its ceiling of 40,000 and about 13% over the corrected estimate of 20,000.
The subsystem has 8 x 54,678 + 13,759 = 451,183 cells after synthesis and about 8 x 57,567 + 22,600 = 483,000 after
placement. The derivative therefore misses the specification's total of about 228,000 cells by about a factor of two
(the one-lane build has 256,448 after synthesis), and it is held to its own ceilings instead.

The routed top of run 45 (the top of run 37 through the ECO stage of commit d6f30d0) has 23,468 cells without fill and
taps, 59% of the ceiling and 4% over the 22,603 derived above. Its tree has 1,011 clock buffers, fewer than the 1,168
derived, and its flow added 2,277 hold buffers, more than the 1,808 derived: the tree stage put 1,279 of them in, and
global route and the ECO the rest, most on the paths from the partitions' outputs into the row stages' collection
registers.

Partition outline at two lanes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the scan flops are swapped in, the cells take 7,586.3 um2 and the six macros 2,006.4 um2 (four banks and two
metric memories, run 28). At 52% utilization the core needs 18,447 um2, and at 1.3 to 1 that is a height of 119.12 um,
rounded to 119.34 um (442 rows of 0.27 um). With the 1.08 um margins the die is 121.5 um high. The top stacks the rows
at a pitch of 8.64 x ceil((121.5 + 4) / 8.64) = 129.6 um, which leaves a channel of 8.1 um, within the limit of 10 um,
so the height stands. The floorplan moves the height to the nearer height that keeps the channel within 10 um only when
the channel would be wider, as for a die 125.6 to 128.2 um high, which would leave 12.6 to 10.0 um. The core area over
this height and the margins give a width of 156.74 um, which is rounded to a multiple of 1.728 um, 157.248 um. The core
is therefore 155.088 x 119.34 um at 51.8% and 1.30 to 1, and the die 157.248 x 121.5 um (19,106 um2).

The four banks take 86.4 um of the 119.34 um column. The spare 32.94 um would give channels of 10.98 um, so they are
held to 10 um (9.98 um once the banks are snapped to the rows) and the column stands in the middle of the height. The
metric memory of lane 0 stands in the middle of the north half and that of lane 1 in the middle of the south half, east
of the banks and their collars, pins east. The 121.5 um height holds 1,898 M6 tracks and gives eight slices of 15.19 um,
each with a band of 80 tracks (5.12 um) in its middle, 640 of the 1,898 tracks.

Each lane adds 102 pins (its symbols, LLRs, lane enable and metric memory's fail bit) to the 102 that the lanes share,
306 in all. All of them are on the east edge, in the order given in 'Partition', on 904 places of the M4 and M6 tracks
outside the bands (204 on 719 at one lane; runs 61 and 60).

Placed at SS with placement parasitics and ideal clocks, the partition has a worst setup slack of +2.6 ps (run 28), on a
path inside lane 1's forward branch metric. The configuration registers are shared by both lanes. Their worst paths into
either lane keep at least 68.9 ps, so they do not limit, and no lane gets a copy of its own. The worst slack of the
paths from them into each lane's units is as follows.

=================================== =========== ===========
units                               lane 0      lane 1
=================================== =========== ===========
backward and warm-up recursions     +89.4 ps    +68.9 ps
forward recursion                   +101.1 ps   +94.9 ps
branch metrics                      +174.6 ps   +218.1 ps
combiner                            +710.1 ps   +703.6 ps
=================================== =========== ===========

Scan at two lanes
^^^^^^^^^^^^^^^^^

The partition has 6,275 flops before stitching, so its 7 chains hold 896 or 897 flops (run 28), against the limit of
1,200. The top's synthesis at 16 lanes has 6,528 flops against 3,648 at 8 lanes (run 26). Of these, 251 are on ``hclk``
(227 at 8 lanes, and 8 more each of fail bits, lane enables and their shadow), which stay on chain 63, and 6,277 on
``core_clk``, which give 897 a chain on chains 56 to 62. The 64 pairs and the limit of 1,200 flops a chain hold at both
levels.

Top outline at two lanes
^^^^^^^^^^^^^^^^^^^^^^^^

The partition's height of 121.5 um gives a row pitch of 129.6 um and channels of 8.1 um. The top's cells take 2,284 um2
after synthesis and about 2,800 um2 with the scan flops, so half of them at 50% still fit the smallest band of 15 um,
and the bands stay at 17.28 um. Four rows, two bands and the 2.16 um margins give 4.32 + 2 x 17.28 + 4 x 129.6 - 8.1 =
549.18 um. Two partitions, the spine of about 40 um and the margins give 358.816 um, rounded up to a multiple of 1.728
um, 359.424 um, with a spine of 40.608 um. The mirrored east column's pin edge then lies 0.516 um into one of the
global router's 0.57 um cells, so that each of its pins falls in a cell wholly inside the partition, whose edge toward
the spine passes one wire, and the trial top of run 29 overflowed by 613 on M6 along that edge. The spine therefore
widens in 1.728 um steps until the edge lies within the first 0.37 um of a cell: three steps, a spine of 45.79 um and a
die of 364.608 x 549.18 um (run 31). The 8-lane edge lies 0.192 um into its cell and does not move. The top's
floorplan stops when a channel between the rows would exceed 10 um.

Power grids at two lanes
^^^^^^^^^^^^^^^^^^^^^^^^

The 2-lane partition was first sized from run 26's partition at SS: 42.4 mW, of which 11.8 mW in its cells and 30.6 mW
in its five memories (each memory at what its timing view gives plus the specification's 3 or 5 mW at full access).
Scaled by the placed cells (57,567 against 36,211) the cells draw 18.8 mW, and the six memories 40.0 mW, about 59 mW or
93 mA on each rail at 0.63 V. The partition's own sign-off (run 30) then read 60.7 mW at SS, 20.7 mW in its cells and
40.0 mW in its memories, 96 mA on each rail. The spine's cells drew 9.5 mW at 8 lanes (run 26), and about 17 mW at 16,
scaled by the flops. Each rail of the top then carries about 8 x 96 + 27 = 795 mA.

The partition keeps its grid, with M5 straps every 5.4 um across it and two pairs of M6 straps in each slice, 16 straps
a net in 8 slices (12 in 6 at one lane). Its current per area falls from 5.5 to 4.9 uA/um2 (93 mA on 19,106 um2 against
67.3 mA on 12,261 um2), the M6 straps stand closer, and each metric memory keeps a half of its own, so its drop is
expected no higher than run 20's 1.38%, against its share of 1.5%. Its own sign-off read 1.42% (8.9 mV, run 30), so the
margin is small.

At the top, the partition's 93 mA on 16 straps of 29 segments of 5.4 um gives about 0.20 mA a segment (0.24 at one
lane). The M7, M8 and M9 straps keep their widths and pitches, so the bound of 'Top power grid' becomes the following.

=========  ====================================  ===========  ==========  ===========
level      structure                             resistance   current     drop bound
=========  ====================================  ===========  ==========  ===========
M6         0.288 um strap, up to 2.7 um          3.6 ohm      0.20 mA     0.72 mV
V6         3 by 2 cuts at each crossing          1.37 ohm     0.20 mA     0.27 mV
M7         0.544 um strap, up to 5.4 um          4.0 ohm      0.10 mA     0.40 mV
V7         147 cuts at each crossing             0.06 ohm     0.5 mA      0.03 mV
M8         1.6 um strap, 8.3 mA over 157 um      0.25 ohm/um  0.05 mA/um  0.19 mV
V8         196 cuts at each crossing             0.03 ohm     0.8 mA      0.03 mV
M9         fed along its length                  --           --          0
total                                                                     1.64 mV
=========  ====================================  ===========  ==========  ===========

The bound is 0.26% of 0.63 V against the top's share of 1.5%. The crossings of V7 and V8 carry about 0.3 and 0.6 mA,
within the bounds of one lane. These figures rest on the estimated current and the memories' estimated power.
