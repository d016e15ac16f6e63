Run 2: both levels through placement at LANES = 1
=================================================

``make partition-place top-place`` at commit 23b1b5a's flow, with ``LANES`` = 1, 8 threads. The partition was
synthesized flat (Yosys, LVT and RVT, Kogge-Stone carry map), its flops swapped to ``SDFH`` scan flops, floorplanned
from its synthesized area, placed with timing-driven global placement, repaired and legalized. The top was synthesized
with the partition as a black box, using the abstract LEF and SS Liberty view written from the placed partition.
Timing is read at SS with placement parasitics, ideal clocks, 25 ps setup uncertainty and the 5% (10% on the
memories) derates, in the implementation mode, which times functional and BIST paths together with ``scan_en`` free.

============================ ====================== ======================
figure                       ``sdm_partition``      ``frombork_sdm``
============================ ====================== ======================
cells after synthesis        31,186                 7,970 (partitions as black boxes)
scan flops                   4,009                  3,648
die                          126.144 x 97.200 um    297.216 x 447.120 um
core                         123.984 x 95.040 um    spine 40.6 um, bands 17.28 um, row channels 6.48 um
utilization at floorplan     51.9%                  (not a target)
placed cells (logic)         32,851                 10,504
placed WNS / TNS at SS       -3.9 ps / -6.8 ps      +193.9 ps / 0
SLVT share (by count)        4 of 32,851 (0.0%)     0 of 10,504
============================ ====================== ======================

The subsystem then has 8 x 32,851 + 10,504 = 273,312 placed cells, against the specification's estimate of about
228,000 (8 x 31,186 + 7,970 = 257,458 after synthesis).

The worst partition path is in the backward branch metric, from the magnitude register through the threshold compare
and the amplitude margin to ``label_margin`` (38 cells, 1,199.9 ps against 1,196.0 ps required)::

    Startpoint: g_lane[0].u_lane.u_backward_branch.magnitude[2][0]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_backward_branch.label_margin[1][1]$_SDFF_PN0_
                            1199.9   data arrival time
                            1196.0   data required time
                              -3.9   slack (VIOLATED)

Faults that the run found in the flow, and their fixes:

* ``scan_en`` was timed as a 1.25 ns path into every scan flop (-643 ps in the partition, -295 ps at the top). In the
  implementation mode only, its paths get eight core periods (the shift period), with the reason written above the
  exception. The sign-off modes hold ``scan_en`` by case analysis and are unchanged.
* Buffers added by timing-driven placement had no supply connection (6,090 pins). The CI check found them, and
  ``global_connect`` now follows global placement and repair.
* A bank was snapped outside the core, which the CI check also found. Banks now snap down to the rows.
* ``pdngen`` could not fill the short rows between banks (PDN-0179). Those rows are now cut.

``signoff run --early`` passed (lock, placement taps, constrained, exceptions, sdc in func, mbist and shift) on both
placed databases. ``flow/check_targets.tcl`` passed on both, and failed as it should on a copy of the placed partition
with one bank turned to R0 and moved off the core edge::

    targets: bank g_bank\[0\].u_bank.u_macro is not flush with the west core edge
    targets: macro g_bank\[0\].u_bank.u_macro is R0, not MY
    Error: check_targets.tcl, 191 targets: 2 misses on sdm_partition place

Not done in this run: clock trees, scan stitching, hold repair, routing, extraction. The three max-slew misses of the
top (354 ps against 320 ps on ``gen_row[1].u_row_stage`` inputs) are open. The partition's abstract LEF blocks M1 to
M6 over the whole partition, so it does not yet show the M6 bands to the chip.
