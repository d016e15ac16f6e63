Run 17: make signoff from a clean checkout
==========================================

``make signoff RECORD=1 THREADS=8 SIGNOFF_CORES=8`` ran in a fresh clone at commit 6c9aadc with an empty ``build/``,
from 08:11 to 09:43 on this machine (92 minutes), with no commit pulled in, no content stamp set and no stage restarted
by hand. The partition's sign-off ran while the top was built, and the flat checks beside the top's sign-off. The
same clone's partition was then run with ``--release``.

==================================== ===========================================================================
step                                 verdict
==================================== ===========================================================================
sign-off, ``sdm_partition``          SIGNOFF PASS, 29 passed (``--release`` afterwards: SIGNOFF PASS, 30 passed)
own checks, partition                targets, SRAM slack, M6 bands: pass
sign-off, ``frombork_sdm``           SIGNOFF FAIL, 28 passed; failed: slack (hold at FF), faults
own checks, top                      targets, scan chains, SLVT share, M6 bands: pass
IR split                             pass: VDD 1.38% + 0.59% = 1.97%, VSS 1.38% + 0.49% = 1.87% (at most 3%)
flat timing                          fail: hold at FF (-9.9 ps, 60 endpoints) and TT (-2.4 ps, 7 endpoints)
flat simulations                     pass: all 64 chains shift; March C- fails exactly the injected memories
==================================== ===========================================================================

The top's failures:

.. code-block:: text

   FAIL  slack        42 of 45 items passed, 337 s
           fail hold/func/FF: -0.002022 ns (at least 0), u_part5/llr_data[32] to gen_row[2].u_row_stage.collection_out[407]$_DFF_P_/D; 13 of 8222 endpoints miss, by 0.01303 ns in all
   ERROR faults       3 of 4 items passed, 307 s
           error heavy_partition_wires: the command fails without the fault: func_TT failed (exit 2): flat timing func_TT: 0 setup and 7 hold endpoints miss

Both are one cause. The paths from the partitions' outputs into the spine's collection registers are short of hold
at FF: the new clock balance left the partitions 6.3 ps ahead of the spine's registers, and some collection
registers hang behind a long last-level wire of the spine's tree (``clkbuf_leaf2_83``, 71 ps at FF). The ECO's hold
repair read these paths on the views with 1.7 ps to spare and added one buffer; after its reroute sign-off read
-2.0 ps, and flat timing, which sees the partition's own clock tree and output path, -9.9 ps. The fault is refused
because its own check, flat timing at TT, already fails on the clean build.

============================= =================== ========================== ==========================
figure                        run 9               run 17                     limit
============================= =================== ========================== ==========================
IR drop, top, VDD / VSS       5.63% / 5.20%       0.59% / 0.49%              1.5%
IR split, VDD / VSS           7.01% / 6.58%       1.97% / 1.87%              3%
slew at SS, top               20 pins over        none over                  320 ps
setup, top (SS)               +2.7 ps             +195.0 ps                  0
hold, top (FF)                +1.4 ps             -2.0 ps (13 endpoints)     0
flat setup (SS)               -3.7 ps             +24.6 ps                   0
flat hold (FF)                +1.4 ps             -9.9 ps (60 endpoints)     0
setup, hold, partition        +24.6, +4.8 ps      +24.6, +4.8 ps             0
top clock arrival SS / FF     --                  499.7 / 322.6 ps           --
top hold buffers              2,462 (run 8)       2,218 (1,765 at the tree,  --
                                                  452 at global route, 1 in
                                                  the ECO)
top cells, no fill or taps    13,963              13,719                     about 12,000 (estimate)
mutants, top all / control    90.0 / 80.0%        96.7 / 90.0%               85 / 70%
mutants, partition            86.7 / 75.0%        86.7 / 80.0%               85 / 70%
DRC, LVS, routing             0                   0                          0
power, top (SS workload)      349.5 mW            349.0 mW                   --
============================= =================== ========================== ==========================

The top's hold buffers came to 2,218, more than the 1,724 of run 14: global route added 452 where run 14's trial
added 40, after the slew repair at a 30% margin and the new slew limit on the partitions' inputs (177 buffers in 94
nets) had moved the paths. The registers' mean clock arrival at SS is 499.7 ps, which is the figure sign-off gives
for the spine's registers.

Fix, not yet run through a whole build: the top's ECO now repairs the collection registers' hold with 20 ps more
hold uncertainty (``flow/eco.tcl``), which the flow read as 141 of the 1,500 collection registers short on run 17's
routed top. A trial of that ECO on run 17's routed top was started in a copy; its outcome is not in this record.

Run 18: the ECO fix on run 17's routed top
------------------------------------------

The new ``flow/eco.tcl`` was run on run 17's routed top in a copy, then extraction, flat timing (func at FF and TT)
and ``signoff run --only slack``. The ECO inserted 1,073 hold buffers (the extra uncertainty also covers the paths
between collection registers) and routed with no violations. Sign-off slack passed: setup +198.1 ps, hold +2.1 ps.
Flat hold: +0.2 ps at FF, +8.9 ps at TT, no misses. The rest of sign-off was not run on it.
