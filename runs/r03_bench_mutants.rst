Run 3: testbench and mutants at LANES = 1
=========================================

``signoff run signoff/sdm_partition.toml --only lock,design,bench`` and the same for ``signoff/frombork_sdm.toml``,
then ``--only mutants`` on each, with the RTL, bench and vectors of the commit that adds this record, ``-j 4`` and
``-j 6``. The partition is tested where it stands, by the top-level testbench through ``dut.u_part0`` to
``dut.u_part7``.

====================== ================== ==================
figure                 ``sdm_partition``  ``frombork_sdm``
====================== ================== ==================
bench runs passed      8 of 8             8 of 8
bench_lanes            8                  8
bench_llrs_per_cycle   96                 96
bench_latency_cycles   534                534
bench_mbist_cycles     1,307 (1,351)      1,307 (1,351)
mutants, all           26 of 30           26 of 30
mutants, control       15 of 20           15 of 20
====================== ================== ==================

The 1,351 cycles are those of a BIST run started just after a core reset, which waits for the partitions to leave
reset. All eight runs take about 1.6 s together. The four-state Icarus simulation (``tests/fourstate/run.sh``) passed
with no unknown control output over traffic, a BIST run and the refill, with unknown memory contents. It fails on a
copy of the RTL in which every bank reads as filled (``llr_valid`` unknown at 200 ns).

Faults found on the way, and fixes:

* The bench sent an AHB-Lite transfer in the first ``hclk`` cycle after ``hresetn`` rose, which the register file
  does not take because its reset is released through a two-stage synchronizer. The interface description now gives
  the outcome (not taken, OKAY, read data 0) and the first cycle that takes a transfer (the third edge at which
  ``hresetn`` is high), and the bench checks both.
* With ``hresetn`` asserted during a ``CTRL`` write, the bench left the data phase with random data, which the register
  file took and which started a BIST run. The bench now completes a transfer whose address phase was taken, as a bus
  master must, and the interface description says so.
* The configuration shadow and commit toggle now enter reset two ``hclk`` cycles after the rest of the ``hclk`` side,
  so a core load that races ``hresetn`` always sees a committed shadow. No zero-delay simulation can show the
  difference, and none was run that does.
* Three bench additions killed survivors: six BIST runs with faults in every memory whose index has bit ``k`` set
  (this also checks the whole BIST memory map), a configuration with negative level thresholds in the edges set, and
  ``BIST_ABORTED`` in the status checks after a start while busy. The last was added after the mutant runs above, so
  their scores do not include it.

Survivors left, each with the reason no test within the 40 s budget reaches it:

======================================== ================================================================================
survivor                                 reason
======================================== ================================================================================
lane clock gate enable stuck at 1        changes power only; a disabled lane's outputs are invalid either way
metric memory read always enabled, and   extra reads that no output uses; a skipped BIST read returns the same background
its read select inverted in BIST
warm-up valid reset (3)                  the warm-up state restarts before every use
start and clear pipeline resets (4)      the stale values travel only with invalid positions
BIST start toggle not reset by hresetn   both sides realign; no difference was found at the ports
amplitude clamp 16 becomes 20            the LLRs saturate to the same value
amplitude LLR comparisons (2)            data dependent; 10% more symbols near the origin did not reach them
gap between BIST status toggles          needs two status transfers closer than the gap
======================================== ================================================================================

``signoff run signoff/frombork_sdm.toml --only coverage`` then gave 100% of lines (656 of 656) and of branches (306
of 306) with no exclusion.

Not run: the bench at ``LANES`` = 2 after the change to 1, gate-level simulation.
