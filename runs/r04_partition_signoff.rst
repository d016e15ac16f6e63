Run 4: the partition routed to GDS and its first whole sign-off
===============================================================

The partition of commit 163cda6 (``LANES`` = 1) was taken from placement through scan stitching, clock tree, global
and detailed routing, fill and GDS with ``make partition-gds`` (8 threads), and then signed off with
``signoff run signoff/sdm_partition.toml -j 6``. The verdict was SIGNOFF FAIL: 23 checks passed, and equiv, rtl,
clocks, sdc and record failed.

Flow
----

=================================== =============================================================================
stage                               result
=================================== =============================================================================
scan stitching                      7 chains over 4,009 flops, the longest 573; setup at SS fell from -3.9 to
                                    -38.5 ps with the scan wiring
clock tree                          622 buffers, register latency 234 to 284 ps at SS (median 244), the SRAM clock
                                    pins moved from the macro tree to the nearest leaf of the register tree; 1,911
                                    hold buffers at a margin of 8 ps; setup +1.2 ps, hold +18.1 ps (SS) and +6.7 ps
                                    (FF), estimated
global route                        overflow 0 on M2 to M6 with the M6 bands blocked; after repair -5.4 ps setup
detailed route                      0 violations after iteration 5; 172,440 um of wire; the flow's own extraction
                                    read +71.4 ps setup, and hold -14.5 ps at SS and -19.9 ps at FF
=================================== =============================================================================

Sign-off
--------

=================== ======================================================================================
figure              value
=================== ======================================================================================
setup slack         +24.0 ps at SS (func and mbist), +5,772 ps in shift
hold slack          +1.8 ps at FF, +18.0 ps at SS, +11.0 ps at TT, in every mode
IR drop             1.38% on VDD, 1.38% on VSS, against the partition's 1.5%
power               42.4 mW on the workload at SS (30.6 mW of it the SRAMs' estimates)
DRC, LVS, routing   0 violations (10,993 markers of rules that stock blocks also break, not judged)
clock skew          41 ps; port registers within 20 ps of the mean arrival
gatesim             every run on the synthesized and the final netlist, from three random starts and all ones
coverage, mutants   100% lines and branches; 26 of 30 and 15 of 20
cells               31,167 logic cells after synthesis, 36,230 placed; die 126.144 x 97.2 um
=================== ======================================================================================

The sign-off's hold slack is better than the flow's own extraction showed, so the hold repair after routing that the
flow attempted (it ended in a crash of the detailed router) was not needed for this database.

Misses and what followed
------------------------

* ``sdc``: the partition's ``scan_`` ports had budgets for ``shift`` only. The configuration now gives them 30% in and
  40% out in every mode; a rerun of ``--only equiv,rtl,sdc`` passed sdc (29 of 29).
* ``equiv`` and ``rtl``: the scan flops that the layout adds were compared as functional registers. With
  ``[[inserted]]`` holding ``scan_en`` at 0, equiv passed (6 of 6). rtl still found 64 registers whose next states
  differ: the three-dimensional register arrays ``label_margin`` and ``winner_label`` of the backward branch metric
  are named differently in the flattened netlist, so the comparison paired the wrong bits. The arrays are now
  one-dimensional, with no change of function (bench passed again), and the partition is being rebuilt.
* ``clocks``: 7 of 4,009 clock pins in the configuration copies reach 70.8 ps of slew at TT against the 60 ps limit.
  Listed in ``signoff/pending``.
* ``record``: ``runs/signoff.csv`` had no row yet. It is written by a run with ``--record``.

The project's own SRAM slack check (``flow/check_sram_slack.tcl``, on this database with the sign-off's SS
parasitics, func mode) found every path into and out of the five SRAMs above the 63 ps target::

    sram slack: g_bank[2].u_bank.u_macro                 in     379.0 ps, meets 63 ps
    sram slack: g_lane[0].u_lane.u_metric_ram.u_macro    out    839.5 ps, meets 63 ps
    sram slack: all 10 path groups meet 63.0 ps

It fails when its parasitics file is missing (``sram slack: missing build/run4/missing.spef``). It has not yet been
seen to fail on a design that misses the target.

Not run: the top level after placement, flat timing, the scan shift and flat BIST simulations.

Rerun after the fixes (run 5)
-----------------------------

The partition of commit 43c60ef was rebuilt from synthesis to GDS with ``make partition-gds`` and signed off with
``signoff run signoff/sdm_partition.toml -j 12 --record``. 26 checks passed, clocks stayed open on its pending row,
and record failed only because the pending row for the then missing ``runs/signoff.csv`` had nothing left to cover
(the row is now removed). equiv (6 of 6), rtl (7 of 7) and sdc (29 of 29) passed.

=================== ============================== ==============================
figure              run 4                          run 5
=================== ============================== ==============================
setup slack (SS)    +24.0 ps                       +21.2 ps
hold slack (FF)     +1.8 ps                        +1.4 ps
IR drop             1.38%                          1.38%
clock slew (TT)     70.8 ps on 7 pins              72.2 ps on 6 pins
cells               31,167 logic, 36,230 placed    31,041 logic, 36,439 placed
DRC, LVS, routing   0                              0
verdict             FAIL (equiv, rtl, clocks, sdc, FAIL (record), clocks open
                    record)
=================== ============================== ==============================

The figures of run 5 are in ``runs/signoff.csv``. No whole run has been made since the stale row was removed, so the
verdict that it would give (open on the clock slew alone) has not been seen. A run of ``--only clocks,record`` showed
clocks open on its row, and record cannot run without the other checks' figures.
