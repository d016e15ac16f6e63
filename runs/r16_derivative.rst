Runs 27 to 31: the 16-lane derivative's first synthesis, placement and routing
================================================================================

The derivative is built from the same RTL as release 1.1 with ``SDM_TWO_LANES`` defined (``make CONFIG=16lane``), in
build folders of its own. Every run here used 8 threads for detailed routing and 4 to 6 for the other stages, with
helpers' simulations beside them; the figures do not depend on the thread count except where a run says so.

Run 27: first synthesis at two lanes
------------------------------------

============================== ============== ==============
level                          8 lanes        16 lanes
============================== ============== ==============
partition, after synthesis     31,060 cells   54,678 cells
partition area with macros     5,746 um2      9,055 um2
top's own logic                7,976 cells    13,767 cells
============================== ============== ==============

The 8-lane netlists of both levels after synthesis are byte for byte those of release 1.1, so the configuration header
and the level names leave release 1.1's function and netlists as released.

Run 28: the 2-lane partition to global route
--------------------------------------------

The floorplan gave a die of 157.248 x 121.5 um (core 155.088 x 119.34 um, 51.8%). The top's row pitch for that height
is 129.6 um, a channel of 8.1 um, so the height did not move. The banks stand in a 119.34 um column with channels of
10 um, and 6,277 flops go on 7 chains, the longest 897.

Placement read +2.6 ps at SS (placement parasitics, ideal clocks), the tree -0.3 ps, and global route -16.0 ps with
no overflow and -9.2 ps of hold at FF. The configuration registers that both lanes share were not the limit: their
worst path into a lane read +68.9 ps at placement (lane 1's recursion, from a transition prior).

.. code-block:: text

   Startpoint: g_lane[0].u_lane.parity_combiner$_SDFF_PN0_
   Endpoint: g_lane[1].u_lane.u_combiner.g_pol[0].transition[3][8]$_DFF_P_
        5    9.4   41.2   69.6  381.5 v g_lane[0].u_lane.parity_combiner$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
       11   14.4   30.3   37.7  419.2 v place8641/Y (BUFx6f_ASAP7_75t_L)
       27   21.1   36.5   46.2  465.4 v place8640/Y (BUFx6f_ASAP7_75t_SL)
   ...
                                 -16.0   slack (VIOLATED)

The worst path started in lane 0 and ended in lane 1. Flat synthesis had merged lane 1's ``parity_step`` and
``parity_combiner`` into lane 0's, since both take the same window parity, so one flop drove both lanes' beta selects
through two buffers 60 um apart. A comparison of the flop names of the two lanes found no other register shared this
way. ``rtl/sdm_lane.sv`` now puts ``keep`` on that block, which keeps each lane's copy through synthesis. Function and
latency are unchanged, and the 8-lane netlist after synthesis stays byte for byte the same. The detailed route of
run 28 was stopped.

Run 29: a trial top on early views (4 threads)
----------------------------------------------

To find the top's problems before the partition was routed, the top's stages ran in a scratch folder on views written
from run 28's partition after its tree, with placement parasitics (a trial: these views are not the routed
partition's). The die came to 359.424 x 549.18 um, the placed top to 19,242 logic cells and, after its tree, 21,640
with 1,000 clock and 1,266 hold buffers (setup +208.5 ps at SS, hold +5.9 ps at FF).

Global routing overflowed by 613 on M6, all of it in the column of routing cells at x = 199.5 to 200.07 um, the
west edge of the mirrored east column:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:gen_row\[3\].collection_in\[1103\] net:gen_row\[3\].collection_in\[1104\]
           comment: capacity:1 usage:2 overflow:1
           bbox = (199.5000, 40.4700) - (200.0700, 41.0400) on Layer -

The router's cells are 0.57 um wide from the die's origin, and it reaches a partition pin from the cell that holds the
pin's middle, 0.2 um inside the partition. With the east column's edge 0.516 um into a cell, every pin of the mirrored
copies lay in a cell wholly inside the partition's obstruction, whose edge toward the spine passed one wire. The
8-lane top's east edge lies 0.192 um into its cell. Setting the M6 adjustment to 0 left the overflow at 663, and
``-grid_origin`` did not move it. With the spine widened by 5.184 um to 45.79 um, which puts the edge at the start of a
cell, global routing finished without overflow, in 45 s instead of 2.5 minutes. ``flow/top_floorplan.tcl`` now
widens the spine in 1.728 um steps until the east edge lies within the first 0.37 um of a cell; the 8-lane floorplan
does not move.

Run 30: the 2-lane partition with each lane's own control flops
---------------------------------------------------------------

============================== ============ ============
stage                          run 28       run 30
============================== ============ ============
cells after synthesis          54,678       54,845
placement, setup at SS         +2.6 ps      -0.3 ps
configuration paths into lanes +68.9 ps     +71.6 ps
tree, setup at SS              -0.3 ps      +0.4 ps
global route, setup at SS      -16.0 ps     -5.9 ps
global route, hold at FF       -9.2 ps      -18.2 ps
routed, setup at SS            --           +11.7 ps
routed, hold at FF             --           -11.8 ps
============================== ============ ============

Global routing had no overflow. The hold misses at global route and after routing are scan hops between the lanes
(``warmup_symbol`` of lane 0 into the scan input of lane 1's) and symbol inputs, behind clock leaves whose estimated
wires grew after the last repair; the ECO repairs hold on the routed parasitics. Detailed routing took 18 minutes and
ended with no violation, at 19 GB on 8 threads.

The ECO's reroute from the guides moved hold again: with hold repaired to 0 ps on the routing stage's parasitics, its
own extraction afterwards read -0.7 ps at FF on a scan hop inside lane 0 (``bist_address_q[2]`` into the scan input of
a forward metric flop, with no buffer between them). ``flow/eco.tcl`` now repairs the 2-lane partition's hold to
4 ps; the 1-lane partition keeps its released setting. The ECO stage was run again from the routed database.

============================== ============ ============
ECO, own extraction            margin 0     margin 4 ps
============================== ============ ============
setup at SS                    +14.3 ps     +11.4 ps
hold at FF                     -0.7 ps      +2.4 ps
hold at SS                     +10.3 ps     +17.3 ps
hold buffers                   3,417        3,470
nets changed                   51           156
detailed route violations      0            0
============================== ============ ============

The ECO with its full reroute took 31 minutes on 8 threads, and the stages from synthesis to the ECO about 95.

Sign-off of the 2-lane partition (run 30)
-----------------------------------------

``make signoff CONFIG=16lane`` (8 threads, partition sign-off on 4 cores) ran the partition's group while the top was
built. The sign-off command passed 27 checks and failed two:

.. code-block:: text

   SIGNOFF FAIL sdm_partition_2lane (not signed off): 27 passed; failed: rtl, record
   rtl: 2 of 6446 registers' next states differ from the RTL: g_lane[1].u_lane.recursion_pending[0],
        g_lane[1].u_lane.recursion_restart[0]
   record: runs/signoff.csv has no row for sdm_partition_2lane

Synthesis still merges lane 1's ``recursion_top[0]`` into lane 0's, since it takes only the shared window parity and
``warmup_top``, so lane 1's restart flops read lane 0's flop and their next states cannot be matched to the RTL's flop
by flop (``equiv`` passed). The ``keep`` on a block does not reach the flops of an unpacked array: two trials, with
``recursion_top`` in the kept parity block and in a kept block of its own, still merged it, and both changed the
1-lane netlist after synthesis (31,152 and 31,196 cells against 31,060), so neither was taken. The record row waits
for the closing run. Both stay in ``signoff/pending``.

============================== =================== ================
figure                         2-lane partition    limit
============================== =================== ================
setup slack, SS                +11.4 ps            0
hold slack, FF                 +2.7 ps             0
hold slack, TT                 +9.4 ps             0
static IR drop                 1.42% (8.9 mV)      1.5%
power at SS                    60.7 mW             --
cells (logic)                  54,820              120,000
die                            157.248 x 121.5 um  (own check)
SRAM paths in func             +723.7 ps worst     63 ps
M6 bands                       8 of 8 clear        --
============================== =================== ================

The own checks passed for targets, SRAM slack and bands. The views probe, new in this job, failed at SS:

.. code-block:: text

   probe_views: sdm_partition_2lane SS, 153 outputs: ratio 0.891 (scan_out[4] fall) to 0.913, the top's early derate on the views 0.895
   probe_views: miss: scan_out[4] fall: earliest arrival 323.5 ps is 0.891 of the view's arc of 363.0 ps, below the top's derate of 0.895

FF (0.903) and TT (0.898) passed. The probe also reads the views' input arcs as up to 34.3 ps optimistic at SS for
setup (``core_rst_n``) and 23.7 ps for hold (``sym_data[37]``) against the partition's own derated timing, all of it the
derates that ``write_timing_model`` leaves out, which the probe's tolerance admits; only flat timing covers those paths.

Run 31: the 16-lane top to its global route
-------------------------------------------

The top was built on run 30's views: die 364.608 x 549.18 um with the wider spine, 707 pins on the north edge and 1,120
on the south, 6,528 scan flops on 8 chains (251 on ``hclk``), and after its tree 21,659 logic cells with 1,003 clock and
1,265 hold buffers, setup +187.2 ps at SS and hold -3.9 ps at FF. The tree put the spine's registers at 651.1 / 418.0 ps
(SS / FF) and the partitions' at 639.7 / 428.3 ps, against 471.5 / 305.7 ps for the 8-lane spine.

Global routing had no overflow and took 40 s, but hold read -72.4 ps at FF over 773 endpoints, nearly all of them row
3's collection registers in the south band:

.. code-block:: text

    39.1    9.0   14.4  408.8 ^ wire15289/Y (BUFx16f_ASAP7_75t_SL)
           124.8   41.1  449.9 ^ clkbuf_leaf2_108_clknet_trunk_root/A (BUFx8_ASAP7_75t_L)
     7.6   14.5   30.8  480.7 ^ clkbuf_leaf2_108_clknet_trunk_root/Y (BUFx8_ASAP7_75t_L)

A tree repeater in the spine (203, 34 um) drives ten second-level cluster buffers spread over x = 229 to 308 um along
the south edge; at global route that net reads 41 ps of wire and a 125 ps slew, where the tree stage's estimate on M5
had it balanced. The hold repair then added one buffer a pass and legalized after each, about 2 to 4 minutes a pass,
inside the incremental router and, after a change that moved it out (``flow/global_route.tcl``, 16-lane top only),
outside it too. Both runs were stopped. The top is not routed and not signed off.
