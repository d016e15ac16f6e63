Runs 22 to 26: the top's hold buffers, the partitions' views at hold, and the closing make signoff
====================================================================================================

Run 20 signed off with 2,938 hold buffers at the top (1,765 at the tree, 452 at global route, 721 in the ECO) and
14,439 top cells against the specification's estimate of about 12,000, and its top hold at FF passed by 0.1 ps. These
runs trace each kind of hold buffer to its cause and change the flow there. Runs 22 to 25 are trials in copies, each
from the same partition (built at 8 threads from commit a6dd36f, equal to run 20's: 36,127 logic cells, 4,009
registers at 230.9 / 176.2 / 145.7 ps at SS / TT / FF); run 26 is the closing run.

Causes
------

Run 14's table (``r09``) split the top's hold buffers by path: most sit on the symbol inputs, whose budget (``-min 0``
against the register at the mean clock arrival) is the specification's. OpenSTA gives an input delay with
``-reference_pin`` no reconvergence credit, so the whole 5% derate of both clock paths lands on every input bit, about
34 ps at FF on 339 ps of insertion, plus the 10 ps of hold uncertainty. The platform's list of cells kept out of repair
bars every ``*xp*`` cell, which also bars the kit's hold buffers, so the repair made that delay from BUFx2 cells:
from the kit's FF Liberty at a light load (1.44 fF, 10 ps input slew), a BUFx2 rises in about 14 ps and an HB4xp67 in about
42 ps, in the area of a BUFx4.

The second cause is the partitions' timing views at hold. A probe (``flow/probe_views.tcl``, one corner a session, on
the partition's final database and parasitics) reads, for every output that a register drives, the earliest arrival
from ``core_clk`` with the early derate and the latest with the late derate. On ``llr_window[2]`` at FF the latest
rise arrives at 206.4 ps, 196.6 ps without the 5% late derate, and the view's arc at the partition's 4 fF load is
196.4 ps: the view gives the latest path without derates. The earliest rise arrives at 178.0 ps. The top read that
arc at hold with the cells' early derate of 0.95 (186.6 ps), about 8 ps later than the partition itself, which is why
flat timing read the paths out of the partitions short where the top passed (runs 17 to 19), and why the ECO of
run 19 needed 25 ps of hold uncertainty on the 600 registers that capture from a partition.

.. code-block:: text

   probe_views: FF, 75 outputs: ratio 0.902 (bist_fail[4] fall_to) to 0.912 (llr_data[51] rise_to)
   probe_views: TT, 75 outputs: ratio 0.899 (bist_fail[3] fall_to) to 0.910 (llr_data[51] rise_to)

The ratio is the earliest arrival with derate over the view's arc. The seven scan outputs have no setup path in
func and are not in the count.

Changes
-------

* ``flow/platform.tcl``, ``flow/common.tcl``: the kit's HB1xp67 to HB4xp67 (RVT and LVT) join the top's hold repair,
  in ``repair_hold``, and leave the list after it; the partition's flow is unchanged.
* ``constraints/frombork_sdm.sdc``: an early derate of 0.895 on the partitions' views, below the lowest ratio, in place
  of the cells' 0.95. Read flat, the top has no such cell and the derate is not set. The integration notes give the
  figures.
* ``flow/eco.tcl``: the extra hold uncertainty on the partitions' captures is gone; the top repairs hold to 8 ps, as
  the tree and global route stages do.
* ``flow/top_cts.tcl``: the balance aims the partitions' registers 10 ps after the spine's (within 13 ps), since
  the paths out of the partitions are the short ones at FF and every path into a partition kept over 30 ps of hold
  slack at FF in run 22.

Run 22: hold buffers and the views' derate (trial, 8 threads)
---------------------------------------------------------------

The top's flow from its scan-stitched database with the HB cells free in every repair of the tree, global route and
ECO stages, the views' derate (0.905 at the tree and global route, 0.895 from the ECO on) and the old balance: 766
hold buffers at the tree, 262 at global route and 3 in the ECO (at a margin of 3 ps), 1,031 in all, all HB4xp67 RVT,
and 12,530 top cells. Sign-off's slack check passed (setup +158.0 ps, hold +2.7 ps at FF), and flat timing passed in
every mode and corner (hold +3.5 ps at FF, out of the partitions +5.9 ps, into them +38.3 ps; +11.8 ps at TT; setup
+24.6 ps at SS). At global route the hold buffers split so:

================================================ ========
path                                             buffers
================================================ ========
input ports to the spine                         590
partition to spine                               207
spine scan-in (QN to SI)                         188
spine registers into logic                       43
================================================ ========

``electrical`` failed at every corner: 65 pins over the 320 ps slew limit at SS (the worst 601.4 ps at ``_6128_/A``)
and 3 over the capacitance limit. ``repair_design`` had taken 56 HB1xp67 cells as repeaters on long wires, which
their drive can't serve. ``gatesim`` passed on that netlist (22 of 22). The fix keeps the HB cells to the hold repair
alone. A probe on run 22's tree-stage database showed that a hold repair run after ``repair_design`` still takes
HB4xp67 once the list is changed (the resizer does not keep the old list).

Run 23: the balance aimed at +10 ps (trial, 4 threads, stopped)
---------------------------------------------------------------

With the new balance, the tree stage stopped at two delay buffers on the spine's tree, the partitions 13.9 ps after
the spine (mean of SS and FF; run 22 stopped at three, -6.3 ps), and took 699 hold buffers; global route took 164 more
(863). It was stopped in the ECO, since its repairs still had the HB cells as repeaters.

Run 24: HB cells in hold repair only (trial, 8 threads)
-------------------------------------------------------

Hold buffers 699 at the tree, 159 at global route and 7 in the ECO (margin 3 ps), 865 in all, all HB4xp67 RVT; no HB
cell under any other name; 12,351 top cells. ``electrical``, ``clocks`` and ``sdc`` passed; ``slack`` failed on one
endpoint:

.. code-block:: text

   fail hold/func/FF: -0.000479 ns (at least 0), u_part4/llr_data[1] to
        gen_row[2].u_row_stage.collection_out[301]$_DFF_P_/D; 1 of 8222 endpoints miss

The ECO's own extraction read +2.3 ps at FF after its reroute, so sign-off's reads 2.8 ps less there. Flat timing
passed (hold +2.7 ps at FF, out of the partitions +2.7 ps, into them +23.0 ps; +11.8 ps at TT; setup +24.6 ps), so
the views with their derate read that path 3.2 ps short of the partition itself. By path at the end: inputs 582,
partition to spine 47 (207 in run 22), scan-in 193, spine registers into logic 43. 45 endpoints of the routed top
(before the ECO) lay under 8 ps at FF, 7 under 3 ps.

Run 25: the ECO at 8 ps on run 24's routed top (trial, 8 threads)
------------------------------------------------------------------

The ECO of commit 9c9a7f2 on a copy of run 24's routed top found 46 endpoints short of 8 ps and inserted 46 hold
buffers (904 in all; 12,390 top cells). Its own extraction read +4.5 ps at FF after the reroute. Sign-off's checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 182 s
   PASS  slack        45 of 45 items passed, 183 s
   figures: period_ns=1.25 setup_slack_ns=0.17795 hold_slack_ns=0.003827

Flat timing passed in every mode and corner: hold +3.8 ps at FF (out of the partitions +7.7 ps, into them +23.7 ps),
+11.8 ps at TT, +21.2 ps at SS; setup +24.6 ps at SS (inside the partitions).

Run 26: make signoff from a clean checkout
------------------------------------------

``make signoff RECORD=1 THREADS=8 SIGNOFF_CORES=8`` ran in a fresh clone at commit 9c9a7f2 with an empty ``build/``,
from 21:59 to 23:45 on this machine (105 minutes), with no commit pulled in, no content stamp set and no stage
restarted by hand. The partition came out as in runs 20 and 22 (36,211 placed cells, setup +24.6 ps, hold +4.8 ps),
and the top's flow gave the figures of runs 24 and 25 at every stage (699 hold buffers at the tree, 858 after global
route, 46 endpoints short in the ECO).

==================================== ===========================================================================
step                                 verdict
==================================== ===========================================================================
sign-off, ``sdm_partition``          SIGNOFF PASS, 29 passed
own checks, partition                targets, SRAM slack, M6 bands: pass
sign-off, ``frombork_sdm``           SIGNOFF PASS, 30 passed
own checks, top                      targets, scan chains, SLVT share, M6 bands: pass
IR split                             pass: VDD 1.38% + 0.57% = 1.95%, VSS 1.38% + 0.47% = 1.85% (at most 3%)
flat timing                          pass: every mode and corner; setup +24.6 ps (SS), hold +3.8 ps (FF)
flat simulations                     pass
==================================== ===========================================================================

.. code-block:: text

   figures: ... power_mw=348.69 period_ns=1.25 setup_slack_ns=0.17795 hold_slack_ns=0.003827 ...
   SIGNOFF PASS frombork_sdm: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sdm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

All four planted faults of the top were caught (``slvt_swapped``, ``scan_chain_cut``, ``scan_input_tied``,
``heavy_partition_wires``).

============================== ======================== ======================== ==========================
figure                         run 20                   run 26                   limit
============================== ======================== ======================== ==========================
top hold buffers               2,938 (1,765 at the      904 (699 at the tree,    --
                               tree, 452 at global      159 at global route, 46
                               route, 721 in the ECO)   in the ECO), all
                                                        HB4xp67
top cells, no fill or taps     14,439                   12,390                   about 12,000 (estimate)
setup, top (SS)                +193.8 ps                +178.0 ps                0
hold, top (FF)                 +0.1 ps                  +3.8 ps                  0
flat setup (SS)                +24.6 ps                 +24.6 ps                 0
flat hold (FF)                 +0.1 ps (out of the      +3.8 ps (out of the      0
                               partitions +8.6 ps)      partitions +7.7 ps,
                                                        into them +23.7 ps)
flat hold (TT)                 +6.6 ps                  +11.8 ps                 0
IR drop, top, VDD / VSS        0.60% / 0.49%            0.57% / 0.47%            1.5%
IR split, VDD / VSS            1.98% / 1.87%            1.95% / 1.85%            3%
slew at SS, top, worst         279.8 ps                 303.5 ps (``_6128_/A``)  320 ps
clock slew at TT, top          17.8 ps                  19.8 ps                  60 ps
core_clk arrival, spine's      499.6 / 386.8 /          471.5 / 365.7 /          --
registers, SS / TT / FF        322.5 ps                 305.7 ps
hclk arrival, SS / TT / FF     124.0 / 90.3 / 72.3 ps   124.4 / 90.9 / 72.8 ps   --
port skew at TT, core_clk      --                       34.1 ps                  62.5 ps
power, top (SS workload)       349.1 mW                 348.7 mW                 --
mutants, top all / control     96.7 / 90.0%             96.7 / 90.0%             85 / 70%
DRC, LVS, routing              0                        0                        0
============================== ======================== ======================== ==========================

The spine's registers arrive 28 ps earlier at SS than in run 20: the tree carries two delay buffers where run 20's
balance ended with three. What remains of the hold buffers is the specification's input budget (582 on the symbol,
AHB and test inputs), the spine's scan-in hops (193), spine registers into logic (43) and 47 on paths out of the
partitions. The top's cells stand 3% over the estimate.

Release runs
------------

After run 26 the clone took commit 9eebc56 (``runs/signoff.csv`` from run 26; no stage input changed) and
``signoff run --release`` ran at each level on run 26's build, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS sdm_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS frombork_sdm: 31 passed; not applicable: frozen, antenna, rebuilt

With ``--release`` the ``record`` check also ran and passed at each level, and nothing stood in ``signoff/pending``.
This is release 1.1.

Hand-off views from run 26
--------------------------

``make handoff THREADS=3`` ran in the same clone on run 26's databases and wrote both levels' views; no stage was
rebuilt. Each mode's hand-off SDC read in plain ``sta`` with the netlist and the slow Liberty with no warning or
error (``handoff check: ... clean`` for func, mbist and shift at both levels), and the top's SDC carries the views'
derate. Both levels' pin orders equal those kept in ``doc/handoff`` line for line. The hand-off's clock arrivals
(``frombork_sdm_CORNER.latency``, late arrival with on-chip variation) at the spine's registers are 493.5 / 384.3 /
321.6 ps at SS / TT / FF, and at the partitions' clock pins 502.1 / 394.1 / 332.1 ps. ``make pictures`` drew both
levels from run 26's DEFs; the pictures came out byte for byte equal to run 20's.
