Frombork-SDM integration
========================

Frombork-SDM is delivered to the chip as one hard macro, ``frombork_sdm``, which holds eight instances of the hardened
partition ``sdm_partition`` around its spine. The 16-lane derivative is a second hard macro from the same RTL,
``frombork_sdm_16lane``, which holds eight instances of ``sdm_partition_2lane``, a partition that serves two lanes and
holds six memories. The ports and registers of both are described in the Frombork-SDM interface description, and the
function and timing behind them in the Frombork-SDM specification. Where the derivative differs, its figures are given
beside those of ``frombork_sdm``.

Each figure names the run that made it. Runs 60 (``frombork_sdm``) and 61 (``frombork_sdm_16lane``) are the current
layouts, made from synthesis at commit 524165c, with the tops' final repair round of runs 66 and 67. Figures of earlier
runs (20 and 26 for release 1.0 and 1.1, 30, 31, 44, 55 and 57 for the derivative) describe the layouts before the
current M6 bands and spine, and are named as such. The hand-off views, pin orders, insertion delays and IR split come
from the current layouts; only the power split is older (runs 26 and 57). The sign-off status of every level is given
under 'Open items'.

Views
-----

``make handoff`` writes the views of both levels from the final databases into ``build/handoff/frombork_sdm`` and
``build/handoff/sdm_partition``. They are built, not kept in the repository.

================================ =============================================================================================
file                             content
================================ =============================================================================================
``LEVEL.gds``                    layout stream of the level, with the partitions' streams at the top
``LEVEL.lef``                    abstract with signal pins and supply pins, every used layer blocked except the M6 bands
``LEVEL_SS.lib``, ``_FF.lib``,   timing model at each corner, written in one session a corner from the routed database and
``_TT.lib``                      its parasitics, in functional mode and without port drivers
``LEVEL.v``                      final netlist, without fill and tap cells (which have no function and no timing view)
``LEVEL_SS.spef``, ``_FF.spef``, parasitics for each corner, all three from one extraction, because the kit has one set of
``_TT.spef``                     extraction rules
``LEVEL_func.sdc``,              constraints for each mode as plain SDC, with every budget resolved to a number and the
``_mbist.sdc``, ``_shift.sdc``   reasons for the clocks, case analysis and exceptions as comments
``LEVEL_pin_order.txt``          pin order of the routed level, by edge
``frombork_sdm_CORNER.latency``  clock insertion delay at the top's registers and at the partitions' registers
``sdc_check.log``                result of reading each SDC in plain OpenSTA with the netlist and the slow corner's Liberty
================================ =============================================================================================

The SDC files are written by ``flow/handoff_sdc.tcl``, which runs the project's own constraints on the routed database
and records each constraint as the timer received it. They need neither the flow's scripts nor the sign-off command.
``flow/handoff_check.sh`` reads each of them in plain ``sta`` and fails on any warning or error, and on any command that
is not a standard SDC command. The top's SDC names only the top's own ports and cells, so it reads with the top's netlist
and either the partition's timing model or its netlist.

Plain OpenSTA's ``check_setup`` lists ``core_rst_n`` and ``hresetn`` as inputs without an input delay and the first
stages of their synchronizers as unconstrained endpoints, because a ``set_max_delay`` is their only bound. In shift it
also leaves the registers behind clock gates untimed, because it passes no rising edge through a clock gate whose test
enable is held at 1. The reset paths are timed against their bound all the same, and the sign-off command times the
registers behind the clock gates, so the check leaves these two reports out.

The abstract of the partition is the one the top was built with (``flow/views.tcl``). The memories are abstracts
without a layout in the stream, so a merged GDS of the chip has empty cells ``fakeram7_128x64`` and
``fakeregfile_128x64``, 40 instances in all.

The derivative's views come from ``make handoff CONFIG=16lane``, which wrote both levels' views from run 67's
databases (run 61's partition and run 67's top); each mode's SDC read clean in plain ``sta`` at both levels, and the
top's abstract has 1,827 signal pins, M9 supply pins and 32 M6 bands open. The top of run 67 was built with the
partition's abstract and timing models that ``flow/views.tcl`` wrote from run 61's routed partition, with the
partition's eight M6 bands open. A merged GDS of the derivative has 48 empty memory cells, 32 ``fakeram7_128x64`` and
16 ``fakeregfile_128x64``. The 8-lane views of the table above come from run 66.

Outline and orientation
-----------------------

================================ ============================================ ============================================
item                             ``frombork_sdm``                             ``frombork_sdm_16lane``
================================ ============================================ ============================================
outline                          297.216 x 447.12 um, the die area of the     364.608 x 549.18 um, the die area of the
                                 routed top (run 20)                          floorplan (run 31)
orientation                      ``R0``, symbols in at the north edge and     the same
                                 LLRs out at the south edge
origin                           on a multiple of 1.728 um in x, where the    the same
                                 site and the vertical tracks meet again,
                                 and of 8.64 um in y, where the rows and the
                                 M4 and M6 tracks meet again
routing layers used by the macro signals on M1 to M7, supplies on M1, M2 and  the same (run 57)
                                 M5 to M9
partitions                       two columns of four rows, 126.144 x 97.2 um  the same arrangement, 157.248 x 121.5 um
                                 each, the east column mirrored               each (run 30), with channels of 8.1 um
                                                                              between the rows and a spine of 45.79 um
                                                                              (run 31)
================================ ============================================ ============================================

Only ``R0`` has been built and checked. A mirror about the y axis (``MY``) keeps the bands, the edges and, since
either width is a multiple of 1.728 um, the tracks, but it reverses the pin order along both edges and has not been
checked. Any rotation would turn the M6 bands across the chip buses.

Pins
----

Every signal pin is on the north or the south edge, on M5 and M7 in turn, 0.4 um deep. The table lists them from west
to east as they stand in the routed top of run 20. Within a bus the bits rise from west to east. The symbols of lane
``n`` are bits ``28n + 27 : 28n`` of ``sym_data`` with bit ``n`` of ``sym_valid`` and ``sym_start``. Its LLRs are bits
``60n + 59 : 60n`` of ``llr_data`` with bit ``n`` of ``llr_valid`` and ``llr_start`` and bits ``8n + 7 : 8n`` of
``llr_window``.

===== ===================================================================== ===================
edge  pins, west to east                                                    x (um)
===== ===================================================================== ===================
north symbols of lanes 0, 2, 4 and 6 (each ``sym_data``, then ``sym_valid``   3.180 to 77.484
      and ``sym_start``)
north ``core_clk``                                                          78.060
north ``core_rst_n``, ``hclk``, ``hresetn``                                 78.672 to 79.980
north ``ahb_addr``, ``ahb_burst``, ``ahb_prot``, ``ahb_rdata``,              80.556 to 137.964
      ``ahb_ready``, ``ahb_readyout``, ``ahb_resp``, ``ahb_sel``,
      ``ahb_size``, ``ahb_trans``, ``ahb_wdata``, ``ahb_write``
north ``scan_en``, ``test_mode``                                            138.576 to 139.152
north ``scan_in[0]`` to ``scan_in[63]``                                     139.884 to 179.088
north ``scan_out[0]`` to ``scan_out[63]``                                   179.820 to 219.024
north symbols of lanes 1, 3, 5 and 7                                        219.756 to 293.904
south LLRs of lanes 0, 2, 4 and 6 (each ``llr_data``, then ``llr_valid``,     3.180 to 148.332
      ``llr_start`` and ``llr_window``)
south LLRs of lanes 1, 3, 5 and 7                                           148.752 to 293.904
===== ===================================================================== ===================

The even lanes are served by the west column and the odd lanes by the east column, so each half of an edge faces the
partitions that use it. The position and layer of every pin are in ``frombork_sdm_pin_order.txt``, written by
``flow/pin_order.tcl``; the pin orders of every level from runs 60 and 61 are kept in ``doc/handoff/`` (the 8-lane
top's is unchanged since run 20).

The derivative has the same pin depth and the same order, with 707 signal pins on the north edge and 1,120 on the
south edge, 914 of them on M5 and 913 on M7. Partition ``p`` serves lanes ``2p`` and ``2p + 1``, so the west column
serves lanes 0, 1, 4, 5, 8, 9, 12 and 13 and the east column the other eight. The positions below are those of run
31's top after its clock tree, as ``flow/top_pins.tcl`` placed them; ``frombork_sdm_16lane_pin_order.txt`` gives those
of the routed top of run 61, which run 67's final database keeps.

===== ===================================================================== ===================
edge  pins of ``frombork_sdm_16lane``, west to east                         x (um)
===== ===================================================================== ===================
north symbols of lanes 0, 1, 4, 5, 8, 9, 12 and 13 (each ``sym_data``,      3.180 to 124.368
      then ``sym_valid`` and ``sym_start``)
north ``core_clk``                                                          124.908
north ``core_rst_n``, ``hclk``, ``hresetn``                                 125.484 to 126.444
north the ``ahb_`` pins, in the order of the table above                    126.864 to 173.676
north ``scan_en``, ``test_mode``                                            174.096 to 174.636
north ``scan_in[0]`` to ``scan_in[63]``                                     175.212 to 207.084
north ``scan_out[0]`` to ``scan_out[63]``                                   207.660 to 239.568
north symbols of lanes 2, 3, 6, 7, 10, 11, 14 and 15                        240.108 to 361.296
south LLRs of lanes 0, 1, 4, 5, 8, 9, 12 and 13 (each ``llr_data``, then    3.180 to 182.124
      ``llr_valid``, ``llr_start`` and ``llr_window``)
south LLRs of lanes 2, 3, 6, 7, 10, 11, 14 and 15                           182.352 to 361.296
===== ===================================================================== ===================

M6 bands for chip buses
-----------------------

At least one third of the M6 tracks over every partition is kept free for chip buses that cross the subsystem. The bands
run horizontally from the west edge to the east edge of the macro at the same heights over the partitions, the spine and
the channels. Each partition has one band in the middle of each slice of about 16 um of its height. A band is a whole
number of M6 tracks at the 0.064 um pitch, rounded up so that the bands hold at least one third of the partition's
tracks: 6 bands of 85 tracks (510 of 1,519) in ``sdm_partition`` and 8 bands of 80 tracks (640 of 1,898) in
``sdm_partition_2lane`` (Frombork-SDM specification, 'Floorplan'). The top's abstract leaves exactly these bands open on
M6 and blocks the rest of M6 and every other layer. A chip bus in a band must stay on M6 across the whole macro, since
M5 below the bands and M7 above them are blocked.

The tables give the band bottoms of each top's M6 obstructions, which its abstract leaves open, from the tops of run
60 (each band 5.44 um high) and run 61 (5.12 um).

====== =========================================================================================================
row    band bottoms in ``frombork_sdm`` (run 60), y in um from the macro's origin
====== =========================================================================================================
0      335.856, 352.048, 368.240, 384.432, 400.688, 416.880
1      232.176, 248.368, 264.560, 280.752, 297.008, 313.200
2      128.496, 144.688, 160.880, 177.072, 193.328, 209.520
3      24.816, 41.008, 57.200, 73.392, 89.648, 105.840
====== =========================================================================================================

``flow/check_bands.py`` found all 24 bands free of metal in the top's streams of runs 20, 56 and 66.

The derivative has 32 bands, which ``flow/top_floorplan.tcl`` carries from the partition across the die and which the
top's abstract leaves open. ``flow/check_bands.py`` found the partition's eight bands free of metal in the partition's
streams of runs 30 and 55, and all 32 free in the top's streams of runs 57 and 67.

====== ===========================================================================================================
row    band bottoms in ``frombork_sdm_16lane`` (run 61), y in um from the macro's origin
====== ===========================================================================================================
0      413.296, 428.464, 443.632, 458.864, 474.032, 489.200, 504.368, 519.600
1      283.696, 298.864, 314.032, 329.264, 344.432, 359.600, 374.768, 390.000
2      154.096, 169.264, 184.432, 199.664, 214.832, 230.000, 245.168, 260.400
3      24.496, 39.664, 54.832, 70.064, 85.232, 100.400, 115.568, 130.800
====== ===========================================================================================================

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only. Each has 27 straps 1.6 um wide that run the full height of the macro, from y =
2.151 um to 444.969 um, on a pitch of 10.8 um (run 20). The chip's supply joins these straps. In the derivative each
has 33 such straps, from y = 2.151 um to 547.029 um, in the grid of run 31, which the same script builds.

====== ===================================================== =====================================================
net    left edges of the M9 straps in ``frombork_sdm``,       left edges in ``frombork_sdm_16lane``, x in um
       x in um
====== ===================================================== =====================================================
VDD    10.76 + 10.8 k, for k = 0 to 26 (the last at 291.56)   10.76 + 10.8 k, for k = 0 to 32 (the last at 356.36)
VSS    5.36 + 10.8 k, for k = 0 to 26 (the last at 286.16)    5.36 + 10.8 k, for k = 0 to 32 (the last at 350.96)
====== ===================================================== =====================================================

The specification shares the static IR-drop limit of 3% as 1.5% within the partition and 1.5% at the top, so the
chip's own grid must deliver the supply at the M9 pins within its own budget on top of these.

============================================== ====================================================================
item                                           value
============================================== ====================================================================
feed assumed by the top's IR analysis          every M9 strap of each rail along its whole length (the sign-off
                                               analysis feeds a block at its pins on their highest layer); with
                                               bumps, the chip's own drop to the straps comes on top
static IR drop at the top, VDD and VSS         0.52% and 0.43% (run 66), at SS with each partition at its own
                                               run's 42.4 mW
static IR drop in the partition, VDD and VSS   1.38% and 1.38% (run 65)
derivative's top, VDD and VSS                  0.71% and 0.70% (run 67)
derivative's partition, VDD and VSS            1.42% and 1.42% (run 65)
derivative, both levels, VDD and VSS           2.13% and 2.12% against 3% (run 67's IR split)
============================================== ====================================================================

The specification sized the derivative's grids on an estimated bound of 0.26% at the top (Frombork-SDM specification,
'Power grids at two lanes'). Run 67's analysis reads more, 0.71%, and stays within the top's share of 1.5%.

Power
-----

The power is that of the sign-off's analysis: the final netlist of each level with its extracted parasitics, and the
activity of every pin from a simulation of the testbench's workload run (``+test=workload``) on that netlist. The
workload sends a valid symbol on every lane in every cycle for 13 windows (1,664 symbols a lane), with block starts,
and commits a second configuration for the windows from window 7 on. The activity is taken over the whole run, 2,572.5
ns with ``core_clk`` at 1.25 ns and ``hclk`` at 2.51 ns, from the reset through the filling of the banks to the last
LLRs, so ``sym_valid`` is high for 91% of it. The simulation has no cell delays, so glitch power is left out. A
partition's figure is that of ``u_part0`` in this run, and each of the eight partitions counts at that figure.

The memories have no power model of their own. Each counts with what its timing view gives at this activity (2.3 mW a
bank and 4.4 mW a metric memory) plus the specification's estimate at full access, 3 mW a single-port and 5 mW a
two-port memory, so every figure of the memories is an estimate. Their view is typical only and gives the same figure
at both corners.

=========================== ================ ================
part                        SS, 0.63 V       TT, 0.7 V
=========================== ================ ================
a partition's cells         11.8 mW          14.1 mW
a partition's 5 memories    30.6 mW          30.6 mW
a partition                 42.4 mW          44.6 mW
the 8 partitions' cells     94.6 mW          112.5 mW
the 40 memories             244.6 mW         244.6 mW
the spine's cells           9.5 mW           11.6 mW
total                       348.7 mW         368.7 mW
=========================== ================ ================

The SS figures are those of run 26's sign-off, whose power check runs at SS. The TT figures come from the same
analysis, run alone at TT on run 26's databases with the configurations in ``signoff/power/``, first on the partition
and then on the top. The top's run at TT then counted the partitions with nothing, because it takes a hardened block's
power only from a passing run of that block, so the total adds the partition's own TT figure eight times to the
spine's; the sign-off command's 1.6 versions count each partition with its own sign-off run's power instead, and
``flow/power_split.py`` takes the spine as what the top counts beyond its partitions. Run
at SS, the same configurations give run 26's 42.4 mW for the partition and 9.5 mW for the spine.

The derivative's power comes from the same analysis on run 55's partition and run 57's routed top (``make power
CONFIG=16lane``). Both are layouts before the current ones, and run 57's top was not signed off, since its ``routing``
failed on three shorts; the split was not made again on runs 61 and 67. Its workload is the same, with 16 lanes:

=========================== ================ ================
part                        SS, 0.63 V       TT, 0.7 V
=========================== ================ ================
a partition's cells         20.6 mW          24.6 mW
a partition's 6 memories    40.0 mW          40.0 mW
a partition                 60.7 mW          64.6 mW
the 8 partitions' cells     165.2 mW         196.5 mW
the 48 memories             320.2 mW         320.2 mW
the spine's cells           20.1 mW          24.6 mW
total                       505.5 mW         541.2 mW
=========================== ================ ================

Each column is ``flow/power_split.py`` on the power-only runs of ``signoff/power/`` at that corner (run 57; at TT the
top's run was made again by hand after the first was stopped, and the partition's run at TT is the one made on a copy
of run 55's partition); the partition's 60.7 mW equals its sign-off's figure. The top's run counts each partition with
its sign-off's 60.67 mW at both corners, and the split takes the spine as the rest. The specification's estimate for the grids, about
59 mW a partition and 17 mW in the spine at SS (Frombork-SDM specification, 'Power grids at two lanes'), is within
3% and 18% of these figures.

Clocks
------

================ ============= =================== ============================================================
clock            period        entry               insertion delay at the registers, SS / TT / FF
================ ============= =================== ============================================================
``core_clk``     1.25 ns       north edge, x =     spine's registers 471.6 / 365.4 / 305.1 ps; partitions'
                 (10 ns in     78.060 um, M5       registers: the arrival at the partition's clock pin plus
                 shift)                            239.0 / 178.1 / 144.7 ps inside it (run 66)
``hclk``         2.5 ns        north edge, x =     128.4 / 92.8 / 73.7 ps (run 66)
                 (10 ns in     79.248 um, M7
                 shift)
================ ============= =================== ============================================================

The two clocks are asynchronous. ``core_clk`` runs down a trunk in the spine with a tap for each row of partitions, and
the partitions' registers see the arrival at their clock pin plus the partition's own insertion delay. ``hclk`` stays
in the north band. The insertion delays are the mean arrival at the registers, from the clock pin, with propagated
clocks and extracted parasitics. Each hand-off SDC gives them in a comment, and ``frombork_sdm_CORNER.latency`` gives
the late arrival with its spread at each corner.

The derivative's clocks enter at the same edge and on the same layers, ``core_clk`` at x = 124.908 um and ``hclk`` at
x = 125.904 um (run 31). Its hand-off SDCs give these insertion delays (run 67):

================================ ========================================================================================
clock in ``frombork_sdm_16lane`` insertion delay at the registers, SS / TT / FF
================================ ========================================================================================
``core_clk``, spine's registers  541.1 / 420.1 / 351.5 ps
``core_clk``, partitions'        the arrival at the partition's clock pin plus 267.3 / 198.7 / 161.7 ps inside it
registers
``hclk``                         127.6 / 94.2 / 76.5 ps
================================ ========================================================================================

The partitions' figures in both tables are the hand-off SDCs' mean arrivals. The figure that ``flow/views.tcl`` writes
with the partition's views, and that the top's trunk is balanced against, is computed differently: by the views'
method, run 26's 8-lane partition reads 230.9 / 176.2 / 145.7 ps.

Setup uncertainty is 25 ps and hold uncertainty 10 ps in every mode, with 5% on-chip variation on cells and nets and
10% on the memories, which have only a typical view.

Inside the macro, the top's constraints give the partitions' timing views an early derate of 0.895 (1-lane partition) or 0.885 (2-lane partition, whose
outputs read down to 0.889 at SS in run 34) in place of the
cells' 0.95. A view gives each arc from ``core_clk`` to an output as the delay of the latest path without the
partition's derates, while a hold check needs the earliest path with the early derate. A probe on the routed partition
of runs 22 to 26 read, for each of the 75 outputs with a setup path in func (all but the seven scan outputs), the
earliest arrival with the early derate against the latest without derates: 0.902 to 0.912 of it at FF and 0.899 to
0.910 at TT. The derate matches nothing when the top is read flat with the partitions' netlists, where the cells' own
derates hold. The derivative's top gives its partitions' views the same derate. The probe of the 2-lane partition's
views, part of its own sign-off, passed in run 55.

Port budgets
------------

Every budget counts from the mean clock arrival at the macro's registers, not from the clock pin. In the SDC it is an
input or output delay with ``-reference_pin`` on the clock pin of the register whose arrival is nearest the mean at
every corner. The chip's launching and capturing registers must therefore be clocked in step with the macro's
registers, that is, the chip's tree must reach ``core_clk`` and ``hclk`` early by the insertion delay above. The SDC
assumes that ``BUFx4_ASAP7_75t_R`` drives each input and that each output carries 4 fF.

============================================= ========== ============ ============ ============ ============
ports                                         clock      input max    input min    output max   output min
============================================= ========== ============ ============ ============ ============
``sym_data``, ``sym_valid``, ``sym_start``    core_clk   560 ps       0            --           --
``llr_data``, ``llr_valid``, ``llr_start``,   core_clk   --           --           625 ps       0
``llr_window``
``ahb_`` inputs and outputs                   hclk       1,250 ps     0            1,250 ps     0
``test_mode``, ``scan_en``                    core_clk   30% of the   0            --           --
                                                         period
``scan_in[62:0]``, ``scan_out[62:0]``         core_clk   30% of the   0            4,000 ps     0
                                                         period
``scan_in[63]``, ``scan_out[63]``             hclk       30% of the   0            4,000 ps     0
                                                         period
============================================= ========== ============ ============ ============ ============

The symbol, LLR and AHB-Lite budgets are the same in every mode. The test and scan inputs take 30% of the mode's
period, and the scan outputs the 40% of the 10 ns shift period in every mode, since only shift samples them.

=============== ================ ========================== ========================== =============================
mode            periods          ``test_mode``, ``scan_en`` ``scan_in``                ``scan_out``
=============== ================ ========================== ========================== =============================
func, mbist     1.25 ns, 2.5 ns  375 ps                     375 ps, chain 63 750 ps    hold only, since nothing
                                                                                       samples them
shift           10 ns, 10 ns     3,000 ps                   3,000 ps                   4,000 ps
=============== ================ ========================== ========================== =============================

``core_rst_n`` and ``hresetn`` are asynchronous. Their assertion is bounded by one ``core_clk`` period with the clock
latency ignored, and they have no hold check.

Modes are set by case analysis in each SDC.

======= =============== ============= ==================================================================
mode    ``test_mode``   ``scan_en``   other
======= =============== ============= ==================================================================
func    0               0             the BIST controller's ``bist_mode`` register holds 0
mbist   0               0             the BIST controller's ``bist_mode`` register holds 1
shift   1               1             --
======= =============== ============= ==================================================================

The derivative's top reads the same constraint files, ``constraints/frombork_sdm.sdc`` and
``constraints/frombork_sdm_scan.sdc``, so its budgets, modes, input driver and output load are those above, on its
wider lane buses. Its reference pins are named in its hand-off SDC, which is written with its other views.

Resets
------

Each reset is asserted asynchronously at its pin and released inside the macro through a two-stage synchronizer in
its own domain. Both clocks must run while a reset is asserted, for at least the lengths below.

============== ============================ ===================================================================================
reset          minimum length               effect
============== ============================ ===================================================================================
``core_rst_n`` 16 ``core_clk`` cycles       clears the core domain, the BIST controller and the core's copy of the
                                            configuration, which the core reloads from the committed registers before
                                            edge 64, the first edge at which symbols are taken
``hresetn``    8 ``hclk`` cycles            returns the registers to their defaults and clears the BIST status, while the
                                            core keeps its configuration until the next commit
both           both of the above            the core loads the default configuration
============== ============================ ===================================================================================

After power-up the chip should assert both resets together, release them in either order, and then:

#. Start AHB-Lite transfers at the third ``hclk`` edge at which ``hresetn`` is sampled high, the first that takes one.
#. Write ``NOISE_SCALE``, ``AMP_PRIOR``, ``TRANS_PRIOR``, ``WARMUP`` and ``LANE_ENABLE``, and write 1 to ``COMMIT`` in
   ``CTRL``. A commit written while ``CORE_IN_RESET`` is 1 is loaded as the core leaves reset, and one written after
   ``CORE_IN_RESET`` reads 0 is loaded after the reload of the committed configuration. Either applies from window 0
   when its write ends more than 2 ``core_clk`` cycles before edge 64, and otherwise from a later window, the windows
   before it taking the defaults (Frombork-SDM specification, 'Configuration transfer').
#. Send symbols from edge 64. Symbols sampled before edge 64 after the core reset are dropped.

Every ``llr_`` output is 0 from the 24th ``core_clk`` edge after ``core_rst_n`` is first sampled low until the first
valid LLR after the reset. A transfer whose address phase was taken before ``hresetn`` is sampled low is completed, so
the bus must finish it.

The derivative has the same resets, minimum lengths and power-up procedure, since the Frombork-SDM interface
description gives the same ports, registers and outcomes for both configurations.

Scan
----

Scan uses muxed scan flops (``SDFH``) in 64 chains, each with its own ``scan_in`` and ``scan_out`` pin. For shift,
``test_mode`` and ``scan_en`` are 1, and both clocks run at the shift period of 10 ns (100 MHz). ``test_mode`` at 1
also opens the clock gates.

=============================== ========== ==================== =============================== ===============
chains                          clock      flops in             flops in                        polarity
                                           ``frombork_sdm``     ``frombork_sdm_16lane``
=============================== ========== ==================== =============================== ===============
``7p`` and ``7p + 3`` (p = 0    core_clk   572                  896 (run 30)                    non-inverting
to 7, partition ``u_part p``)
``7p + 1``, ``7p + 2``,         core_clk   573                  897 (run 30)                    inverting
``7p + 4`` to ``7p + 6``
56 and 59 (top)                 core_clk   488                  896 (run 31)                    non-inverting
57, 58 and 60 to 62 (top)       core_clk   489                  897 (run 31)                    inverting
63 (top)                        hclk       227                  251 (run 31)                    inverting
=============================== ========== ==================== =============================== ===============

Every scan flop passes its inverted output to the next, so a chain of odd length inverts the data between ``scan_in``
and ``scan_out``. Run 66 has 35,721 scan flops, one more than run 20's 35,720 that the table gives, and
the longest chain has 573, against the specification's limit of 1,200. A chain never mixes clock domains or ends on a
synchronizer's first stage. Shifting every chain through the flat netlists passed in runs 20 and 66. Shift is the only
test mode that is timed, so capture at speed is not signed off.

In run 67 the derivative has 56,753 scan flops on the same 64 chains, 6,278 in each partition (one more than in run
30, whose chains the table gives), and its longest chain has 897, against the same limit. Its chains follow the same
rules. Shifting every chain through its flat netlists passed in runs 44, 57 and 67.

Memory BIST
-----------

The BIST controller runs March C- at the core clock on all 40 memories at once, and is started and read over AHB-Lite.
The Frombork-SDM specification, 'Memory BIST', bounds the time from the start write to ``BIST_DONE`` and gives the
longer waits of a start written just after a core reset and of a start written while a run begun before an ``hresetn``
still goes on in the core. ``BIST_BUSY`` reads 0 after ``hresetn`` even while such a run goes on, so the first step of
the procedure below does not see it, and the start waits in the core. The flat simulations of runs 20 and 66 took
1,306 to 1,307 ``core_clk`` cycles, and 1,354 for the start just after the core reset.

#. Read ``STATUS`` (0x008) until ``CORE_IN_RESET`` (bit 8) and ``BIST_BUSY`` (bit 4) are 0.
#. Write 0x0000_0002 to ``CTRL`` (0x004), which sets ``BIST_START``.
#. Read ``STATUS`` until ``BIST_BUSY`` is 0. ``BIST_DONE`` (bit 5) is then 1, or ``BIST_ABORTED`` (bit 6) if a core
   reset ended the run.
#. Read ``BIST_FAIL0`` (0x030) and ``BIST_FAIL1`` (0x034). Bit ``m`` is 1 when memory ``m`` failed.

During a run and until the banks have been filled again, every ``llr_valid`` is low, so a run in traffic loses the
windows in flight. A start written while the core is in reset is not sent, and sets ``BIST_ABORTED``.

================ ============== ================================ ==================================================
memory ``m``     register, bit  macro                            instance
================ ============== ================================ ==================================================
``5p + k``,      ``BIST_FAIL0`` ``fakeram7_128x64``, single-port ``u_part p/g_bank[k].u_bank.u_macro``
k = 0 to 3       for m < 32,    128 x 64
                 else
                 ``BIST_FAIL1``
                 bit m - 32
``5p + 4``       as above       ``fakeregfile_128x64``, two-port ``u_part p/g_lane[0].u_lane.u_metric_ram.u_macro``
                                128 x 64
================ ============== ================================ ==================================================

Partition ``p`` is ``u_part0`` to ``u_part7``, so memories 0 to 39 cover the 8 partitions with 4 banks and one
forward-metric memory each.

In the derivative, partition ``p`` holds memories ``6p`` to ``6p + 5``, 48 in all, so ``BIST_FAIL1`` holds memories 32
to 47 in bits 15:0. The metric memory of the partition's lane ``l`` serves lane ``2p + l`` of the subsystem.

================ ============== ================================ ==================================================
memory ``m``     register, bit  macro                            instance in ``frombork_sdm_16lane``
================ ============== ================================ ==================================================
``6p + k``,      as above       ``fakeram7_128x64``, single-port ``u_part p/g_bank[k].u_bank.u_macro``
k = 0 to 3                      128 x 64
``6p + 4 + l``,  as above       ``fakeregfile_128x64``, two-port ``u_part p/g_lane[l].u_lane.u_metric_ram.u_macro``
l = 0 and 1                     128 x 64
================ ============== ================================ ==================================================

The derivative's controller runs the same March C- on all 48 memories at once, so a run takes as many cycles as above
(Frombork-SDM specification, 'Two lanes a partition'). Its flat memory BIST simulation passed in runs 44, 57 and 67, with
1,354 cycles for the start just after the core reset.

Estimates
---------

The memories have only a typical timing view and an estimated power, so these figures are estimates:

* the timing of every path into or out of a memory, at every corner, in the macro's timing models and in flat timing,
  where the typical view serves each corner with a 10% derate
* the setup slack of the memory paths in functional mode, 360.5 ps at worst in the partition (run 20)
* the memories' power, 3 mW a single-port and 5 mW a two-port memory at full access from the specification, and with
  it the power and IR-drop figures above

Open items
----------

* ``frombork_sdm`` was released signed off at run 26 (release 1.1). On run 60's layout with the final repair round
  it passes the sign-off command's release bars at commit bf8234c (run 66): setup +214.6 ps at SS, hold +9.8 ps at FF.
* ``frombork_sdm_16lane`` passes the release bars at commit 20ae06c (run 67): setup +122.4 ps at SS, hold +5.7 ps at
  FF, no pin over the slew limit after the final repair round split two long wires; flat timing passes in every mode
  and corner (setup +4.9 ps, hold +3.1 ps).
* ``sdm_partition`` passes the release bars on run 60's layout (run 65): setup +24.8 ps at SS, hold +3.6 ps at FF.
* ``sdm_partition_2lane`` passes the release bars on run 61's layout (run 65): setup +1.2 ps at SS, hold +2.5 ps at
  FF, the memory paths in functional mode at least 568.6 ps (an estimate on the typical-only views).
* No release is named for these layouts: the release runs were made at three commits (af1905d for both partitions,
  bf8234c and 20ae06c for the tops), not from one clean checkout.
* Capture at speed has no timing mode.
* The memories have no layout in the stream and only a typical timing view.
* Placement other than ``R0`` has not been checked.
