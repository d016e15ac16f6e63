Runs 34 to 38: the 2-lane partition with its own warm-up flops, the 8-lane closing check, and the 16-lane top routed
=================================================================================================================

All runs on 8 threads unless said. Runs 34, 36 and 37 ran in a build folder outside the repository; run 35 in a fresh
clone.

Run 34: the 2-lane partition at commit 0aae19f
----------------------------------------------

Each lane now keeps its own warm-up top flop (a scalar in a kept block, 2-lane configuration only). Synthesis gave
55,033 cells with all four ``warmup_top_q`` flops (54,845 before); the 8-lane partition netlist after synthesis kept its
md5 (715a38a4). The RTL bench passed at both 16-lane levels (15 and 16 items).

============================== =================== ================
figure                         run 34              run 30
============================== =================== ================
global route, setup / hold     -17.0 / -4.7 ps     -5.9 / -18.2 ps
routed, setup SS / hold FF     +16.2 / -5.9 ps     +11.7 / -11.8 ps
sign-off setup, SS             +10.1 ps            +11.4 ps
sign-off hold, FF / TT         +0.8 / +9.9 ps      +2.7 / +9.4 ps
static IR drop                 1.42% (8.9 mV)      1.42%
power at SS                    60.66 mW            60.7 mW
placed cells                   63,071              63,079
============================== =================== ================

The ECO's first attempt was killed by the kernel for memory (21 GB) while run 35's sign-off ran beside it, and was
restarted. The sign-off command passed 27 checks and left ``rtl`` and ``record`` open:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed
         fail registers: 40 of 6431 registers' next states differ from the RTL: g_lane[1].u_lane.u_forward.g_pol[1].metric[1][0], ...
   SIGNOFF OPEN sdm_partition_2lane (not signed off): 27 passed; open: rtl, record

The two flops of run 30 now pass. The new misses are names: synthesis imports ``metric`` of ``sdm_recursion`` as a
memory, and in lane 1's forward recursion of polarization 1 the stock ``memory`` pass widened it to two words of 16
bits, so that its flops are named ``metric[0][8]`` to ``metric[1][15]``; the sign-off's own import of the RTL keeps four
words of 8 bits. The own checks passed (targets: 6,278 scan flops on 7 chains of at most 897; SRAM slack 529.5 ps at
the least; 8 M6 bands clear). The views probe passed at every corner against the 2-lane views' new early derate of
0.885: lowest output ratio 0.889 at SS, 0.902 at FF, 0.896 at TT, all on ``scan_out[4]``.

Run 36: synthesis trials for the rtl names (not taken)
------------------------------------------------------

Each trial synthesised both partitions and ran ``signoff run --only rtl`` on a database read from the 2-lane netlist
(the method gave run 30's two misses on the sources of commit 22a3c19):

============================================== ================================= ==========================
trial                                          2-lane rtl check                  8-lane netlist
============================================== ================================= ==========================
read_slang ``--no-implicit-memories``          1,845 RTL registers unpartnered   changed (31,169 cells)
``memory -nomap -nowiden`` in the stock script 4,093 of 6,272 differ             changed
``memory -nomap -nosat``                       40 differ, as run 34              unchanged
``-nowiden`` on the recursions' memories only  the pass ignores a part-selected  changed
                                               module
============================================== ================================= ==========================

The sign-off's import of the RTL widens memories as the stock script does, so a netlist without widening loses
thousands of names. A partition rebuilt with ``-nowiden`` was stopped after its global route (setup -29.4 ps).

Run 35: 8-lane ``make signoff`` from a clean clone at commit 0aae19f
--------------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_CORES=8`` ran from 07:05 to 08:58. The partition came out as in run 26 (36,211 placed
cells, setup +24.6 ps, hold +4.8 ps, 42.40 mW) and passed sign-off and its own checks. The top's tree matched run 26
(699 hold buffers), but global route inserted 157 hold buffers where run 26 had 159, and the ECO 64 where it had 46.
The flow's scripts differ from release 1.1 only in the level names, which both configurations now take from variables;
the cause of the difference was not found.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst wire7578/A 0.3793 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.002906 ns (at least 0), gen_row[1].u_row_stage.collection_out[228]$_DFF_P_/QN
                      to gen_row[1].u_row_stage.collection_out[237]$_DFF_P_/SI; 1 of 8222 endpoints miss
   SIGNOFF FAIL frombork_sdm (not signed off): 28 passed; failed: slack, electrical

Flat timing failed at FF on the same path (-2.9 ps); the flat simulations, the IR split and the top's own checks passed.

Run 37: the 16-lane top on run 34's views
-----------------------------------------

The tree gave 1,011 clock and 1,279 hold buffers, setup +215.4 ps and hold +5.7 ps by its placement estimate. A probe of
the tree at global route found every second-level cluster buffer clocked 16 to 53 ps later than the tree stage's M5
estimate, the most in the south band (``clkbuf_leaf2_98`` to ``_108``, behind one repeater that drives 11 of them over
about 80 um), and hold at -31.6 ps on row 3's collection registers behind partition outputs. The global-route stage,
as of commit 5e844e9, repairs the top on a spef of the routed estimate read over placement estimates:

============================== ==============================
global route                   no overflow; 535 repair and 424 hold buffers in one pass; setup +179.2 ps, hold -2.4 ps
detailed route                 setup +154.7 ps, hold -8.7 ps at FF; 3 violations
ECO                            265 repair and 196 hold buffers, 935 nets rerouted; 3 violations on M6 at the east
                               column's edge (x = 205.2 um, two shorts on ``gen_row[2].collection_in[815]`` at u_part5)
own extraction after the ECO   setup +135.8 ps (SS), hold +4.7 ps (FF)
============================== ==============================

Sign-off of the top and the flat checks were started at 14:19 and had not finished when this record was written.

Run 38: the 8-lane top again from run 35's tree (trial)
-------------------------------------------------------

With the global-route stage of commit 5e844e9 on run 35's tree: 160 hold buffers at global route, routed setup
+192.6 ps and hold -0.4 ps, and after the ECO +172.6 ps and +1.7 ps by its own extraction. Not signed off.

Run 39: CI from a clean clone at commit fce4ab1
-----------------------------------------------

``.ci/run`` in a fresh clone with an empty HOME, both configurations: exit 0 in 730 s (12 minutes), with all eight
function, early and four-state steps reporting SIGNOFF PARTIAL as their ``--only`` and ``--early`` runs intend. The
lock check reads not applicable in a clone outside the project's workspace. Commit 705edd8, which followed, changes
only the README.
