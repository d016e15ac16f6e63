Run 12: surviving mutants answered, a BIST fault found, and the bench at LANES = 2
==================================================================================

Three bench runs were added at both levels, each well under a second of simulation:

* ``bist_status`` puts a read-write collision fault into every metric memory (a write on an edge that also reads the
  same word stores one bit inverted), which functional traffic and a correct BIST run never meet, and then resets the
  bus side during a BIST run so that the resent old result lands just before the run's own. It reads ``BIST_FAIL0``
  every ``hclk`` cycle and wants the old result readable for 6 to 10 reads.
* ``resets_pipeline`` asserts a core reset at its minimum length while every pipeline stage holds a valid block
  start, from a random start state, with soft values at the amplitude thresholds of its configuration.
* ``bist_restart`` finishes a BIST run, resets the bus side, and writes ``BIST_START`` before the core's resent status
  arrives, twice, from each value of the start toggle.

``bist_restart`` failed on the frozen RTL:

.. code-block:: text

   ERROR at 2465.120 ns, core edge 1972:  read of 0x030 (size 2, trans 2): read 0x00000002, expected 0x02000000 under mask 0xffffffff
   BENCH FAIL

The resent status carried the start toggle of the run before the reset (1), the reset bus side's new run also had
toggle 1, and the new run ended at once with the old fail bits, against the interface description's rule for
``BIST_START``. The RTL freeze allows a change on a failing test: the resent status now carries toggle 0, the value of
the bus side's toggle at reset, for which no run after the reset waits (``rtl/sdm_mbist_ctrl.sv``; the design review's
T1). With the fix every bench run passes at both levels.

``signoff run --only bench,coverage,mutants`` at ``-j 3`` and ``-j 4``, same draw of mutants as run 9:

======================== ================= ================= ================= =================
figure                   partition, run 9  partition, now    top, run 9        top, now
======================== ================= ================= ================= =================
bench runs passed        8 of 8            11 of 11          8 of 8            11 of 11
mutants caught, all      26 of 30          26 of 30          27 of 30          27 of 30
mutants caught, control  15 of 20          16 of 20          16 of 20          18 of 20
lines and branches       100%              100%              100%              100%
======================== ================= ================= ================= =================

The "now" figures are those of the test command's run from a clean clone at commit 45754c5 (run 16), on the fixed
RTL. The first form of ``bist_restart``, with one reset and restart, let mutant 14 (the start toggle left unreset by
``hresetn``) survive: mutants run from a random start state, and from a toggle of 1 at power-up the mutant behaves as
the design. The final form restarts twice, once from each toggle value, and catches it. The top's survivors are then
17, 93 and 96, and the partition's 2, 10, 14, 23, 94, 95, 110 and 111. Caught now: the metric memory's read select inverted in BIST (the collision fault), the status gap cut to
8 cycles (the resent result readable for 4 reads against at least 6), the lost resets of ``backward_start`` stages,
and the unreset start toggle.

Survivors that no input can show:

=========================================== ==========================================================================
survivor                                    reason
=========================================== ==========================================================================
lane clock gate always open                 behind it are only pass-through stages, reloaded on every gated edge and
(top 17, partition 10)                      read only with a valid position, and states that change only on a valid
                                            step, restart or clear, none of which happen while the lane is disabled
metric memory read always enabled           the extra read is of word 127 or 0 while the write is to word 1 or 126,
(top 93, partition 110)                     and its data reaches the read register on the edge that takes the
                                            boundary bypass; the next edge reads again
warm-up valid resets (partition 14, 94, 95) a stale warm-up valid adds one step, with block start 0, within 8 edges
                                            of the reset, to a recursion that is restarted at its warm-up top before
                                            its first valid backward step, whatever the reset's length
forward clear resets (top 96, partition     after any reset the forward bank is unfilled, so the clear is 1 from the
111)                                        first edge through slot 1
diagonal quadrant loss ``sum > 16`` as      the diagonal loss enters only the far place of the label's own
``sum > 0`` (partition 2)                   dimension, whose candidate is never below the near place's, so raising
                                            it never moves the least; no difference over all 16,384 pairs of Y soft
                                            values under 2,024 configurations (a scratch comparison, not kept)
one place's clamp 16 as 20 (partition 23)   the other three candidates are at most 16
=========================================== ==========================================================================

LANES = 2
---------

``tests/lanes2/run.sh`` copies the RTL, bench, model and tests, sets ``LANES`` = 2 in the copy's package,
regenerates the vectors for 16 lanes and runs every run of the top's bench once. On the fixed RTL all 11 runs passed
(LANES2 PASS), among them ``workload`` with 192 LLRs a cycle over 16 lanes and a latency of 534 cycles, and ``mbist``
with BIST runs of 1,307 and 1,351 cycles. It was seen to fail on a copy with ``llr_start`` tied low (9 of 10 runs).
Only the RTL was run at 2: no synthesis, layout or sign-off.

Not run: gate-level simulation of the new runs outside sign-off, and the four-state run with the new RTL outside
the test command.
