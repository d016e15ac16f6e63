Run 1: first synthesis of the partition and the choice of LANES
===============================================================

The partition was synthesized at ``LANES`` = 2 with Yosys (``read_slang``, hierarchy kept, ASAP7 SS, macros and the
clock-gate cell as black boxes) to count cells by unit before any floorplan was drawn.

The first netlist had 66,094 cells (10,307 um2 with the macros). Two thirds of it were the six branch metric units,
whose best-level selection compared 13-bit level metrics. The backward unit alone had 11,240 cells and missed 1.25 ns by
254 ps in LVT before placement. The selection was rewritten to compare the scaled soft value ``p`` with integer
thresholds computed once per configuration (``sdm_coefficients``), with no change of function. The branch metric
unit tests (20,000 random vectors and edge values a unit, against the specification's formulas and the reference model)
gave 0 errors before and after.

=========================================== ================ ================
unit (cells, RVT mapping, hierarchy kept)   first netlist    after the rewrite
=========================================== ================ ================
backward branch metric (each, 2)            11,240           7,466
warm-up and forward branch metric (each, 4) 5,151            2,993
recursion (each, 6)                         2,240            about 2,300
combiner (each, 2)                          2,910            3,137
coefficients                                601              1,574
configuration copies                        not counted      3,461
lane control, metric wrapper (each, 2)      not counted      2,035
bank wrapper with collar (each, 4)          not counted      276
window control                              not counted      273
partition total                             66,094           60,294
=========================================== ================ ================

With 60,294 cells a partition, ``LANES`` = 2 gives about 8 x 60,300 + 10,000 = 492,000 cells, and ``LANES`` = 1 about
8 x 32,000 + 8,000 = 264,000 (the shared configuration copies, coefficients, banks and window control stay, and one
lane's datapath of about 25,500 cells goes). The specification's total is about 228,000, so ``LANES`` is set to 1. The
figures for ``LANES`` = 1 are those of the next synthesis (run 2). The unit counts above come from unit and partition
synthesis under ``build/``, which is not kept.

Not checked in this run: placement, timing after placement, and the top level.
