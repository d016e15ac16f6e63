Runs 40 to 51: the 2-lane rtl names, the top's ECO on placement estimates, and a repair round after it
======================================================================================================

All runs on 8 threads unless said. Runs 41 and 48 to 49 ran in a fresh clone of the repository with its build folder
outside it; the 16-lane runs in build folders outside the repository on run 34's partition and run 37's routed top.
Several runs of this record were ended by the kernel for memory while others ran beside them; each says so.

Run 40: the 2-lane partition's rtl check with the widened array listed
----------------------------------------------------------------------

Synthesis widens the forward metric array of lane 1, polarization 1, of the 2-lane partition to two 16-bit words (runs
34, 36). The sign-off command provides ``[[retimed]]`` for registers that synthesis moved: their next states are left
to the check's random cycles, which also carry what they feed. With that entry and its reason in
``signoff/sdm_partition_2lane.toml`` (commit 2537373), ``signoff run --only rtl`` on run 34's database passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 206 s
         note: not a full proof: 64 of 19819 compare points rest on 20000 random cycles (g_lane[0].u_lane.boundary_metric[0][0], ...)

A trial with Yosys's ``mem2reg`` attribute on the array left both netlists as they were (the 2-lane netlist kept its
md5), and a packed array changed the 8-lane netlist (31,197 cells against 31,060), so neither was taken.

Run 41: 8-lane ``make signoff`` from a clean clone at commit 8a08f9d
--------------------------------------------------------------------

Started at 14:58. At 15:19, while the partition was at its global route, the clone was moved to commit d6f30d0 (the
top's ECO on placement estimates, hold to 12 ps) with ``git pull``, so this is not a closing run. The partition's ECO
ran with the new script, whose partition branch is unchanged. Results, 1 h 46 min:

* partition: every sign-off check that ran passed, through ``drc`` (1,155 s); the run was then ended by a ``kill``
  given in this session to the wrong process id (exit 143), so ``lvs`` and the rest did not run here (run 48 reran it).
  Own checks passed.
* top: ECO 50 repair and 12 hold buffers (the stage's table; the database counts 1,130 hold buffers), 645 nets
  rerouted, no router violation; own extraction setup +182.0 ps at SS, hold +6.5 ps at FF; 12,604 cells. Its sign-off
  was ended by the kernel for memory (8.3 GB) while a 16-lane ECO ran beside it.
* flat timing passed in every mode and corner (hold +5.0 ps at FF, +10.1 ps on paths out of the partitions), and the
  flat scan and BIST simulations passed. The IR split failed for want of the top's sign-off result.

Run 42: 16-lane ``make signoff`` at commit 5a6f01b (stopped)
------------------------------------------------------------

Stopped in the partition's global placement once run 43 showed that the top's ECO had to change.

Run 43: sign-off of run 37's 16-lane top
----------------------------------------

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 5 pins over; worst wire15287/A 0.3964 ns (at most 0.32), wire15290/A 0.3671 ns
   FAIL  slack        fail hold/func/FF: -0.000336 ns (at least 0), u_part2/llr_data[62] to
                      gen_row[1].u_row_stage.collection_out[354]$_DFF_P_/D; 1 of 14230 endpoints miss

Every other check that finished passed (lvs, ir, power, clocks, gatesim, bench among them); the run was ended by the
kernel for memory during ``drc``. The slew pin is the end of 182 um of route from a BUFx2 that the ECO had put on a
spine-to-port net (``wire17597`` to ``wire15287``): the ECO's repair ran with no parasitic estimate (EST-0027, wire
load models), so new and split nets counted no wire. The hold miss read +4.7 ps by the ECO's own extraction.

Run 44: flat scan and BIST simulations of run 37's 16-lane netlists
-------------------------------------------------------------------

``tests/flat/run.sh`` with the 16-lane configuration: FLAT PASS, 45 minutes, 5.2 GB. All 64 chains shifted with their
reported lengths and polarities (the longest 897). Each faulty BIST run read exactly the injected memories at their
own bits of ``BIST_FAIL0`` and ``BIST_FAIL1``, a bank and a metric memory in different partitions in each (memories 2
and 47, then 11, 20 and 39, then 4 and 33, then all 48), from a random start state and from all ones. The march took
1,354 core cycles from reset and 1,307 on later starts.

Run 45: the ECO of commit d6f30d0 on run 37's routed 16-lane top
----------------------------------------------------------------

The ECO now reads placement estimates under the routed spef, so nets that its repairs create or split count their
wire, and the top repairs hold to 12 ps.

============================== ==================================================================================
repair                         271 repair buffers (279 slew misses at a 20% margin), hold buffers from 1,703 to
                               2,277, 1,692 nets rerouted
own extraction                 setup +134.4 ps (SS), hold +7.5 ps (FF), no slew, load or fanout miss
router                         3 violations on M6 at the east column's spine-facing edge (x = 205.2 um), on the nets
                               of run 37
cells                          23,468 without fill and taps
============================== ==================================================================================

Its sign-off passed ``slack`` (45 of 45 items) and ``electrical`` (19 of 19), and every other check that finished but
``routing``, which failed on the router's three violations: two shorts of ``gen_row[2].collection_in[815]`` near
``u_part5``'s pin ``llr_data[85]``, which lies on M4 inside an M6 band, and a spacing miss between ``net17145`` and
``u_part7``. The run was stopped during ``drc`` at 385 of 407 windows to free memory. Those windows hold markers of
rules that the 8-lane top's layout has none of: M3.W.1 and M3.A.1 (six and seven, an 18 by 9 nm router patch each),
M2.S.2, M2.S.6 and M1.S.4-5 (one each), and V0.AUX.1-2 (693). A ``signoff run --only drc`` on run 45's layout then
passed (3 of 3 items, 78 minutes on 5 cores; the deck ran on 407 of the die's 2,035 windows, and 313,931 markers lie in
18 rules that stock blocks break too and are not judged), so ``routing`` is the one check that fails on that top.

Run 46: routing run 45's violating nets again (trial)
-----------------------------------------------------

The wires of the two nets with violations were destroyed, and the router ran again on the whole top with the other
wires in place: 8 iterations, about 75 minutes, 22.9 GB. The shorts of ``gen_row[2].collection_in[815]`` cleared; the
spacing miss of ``net17145`` stayed. Its route runs down the last M7 track outside ``u_part7`` (x = 205.136 um), and
the M6 pad of its via to M6 ends 37 nm from the partition's M6.

Run 47: the ECO of commit a883d34 on run 37's routed 16-lane top (ended by the kernel)
--------------------------------------------------------------------------------------

The ECO now keeps M7 off a 0.1 um strip outside each partition's side edges. The miss of ``net17145`` was gone from the
router's reports from its 55th iteration on; the two shorts of ``gen_row[2].collection_in[815]`` came back at other
heights. The run was ended by the kernel for memory at the end of detailed routing (21.8 GB), when two 8-lane sign-off
runs started beside it.

Run 48: the ECO of commit a883d34 on run 41's routed 8-lane top, and sign-off of both levels
--------------------------------------------------------------------------------------------

The ECO gave the same repair as run 41 and no router violation; own extraction setup +182.0 ps, hold +6.5 ps at FF.
The partition's sign-off, rerun on run 41's partition, gave **SIGNOFF PASS** (29 checks). The top's sign-off passed
``slack`` in every mode and corner, and ``electrical`` failed on two pins that the ECO's reroute had put over the limit:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst _6124_/A 0.354 ns (at most 0.32),
        gen_row[3].u_row_stage.collection_out[425]$_DFF_P_/D 0.3241 ns (at most 0.32)

The ECO's own extraction read the same two pins at 353.97 and 324.09 ps. Both weren't over the limit in the routed
database before the ECO.

Run 49: a repair round after the ECO on run 48's 8-lane top
-----------------------------------------------------------

``flow/eco_fix.tcl`` repairs on the ECO's own extraction, with placement estimates for new nets and the ECO's margins,
moves only new and resized cells, and routes only the nets whose pins changed or moved. On run 48's top it found 19
slew misses at the 20% margin (18 buffers, one resize) and 38 hold endpoints under 12 ps, and rerouted 84 nets in 3
router iterations (12 min 50 s, 13.2 GB), with no violation. Own extraction: setup +182.4 ps at SS, hold +6.3 ps at
FF, no slew miss; 12,647 cells, 1,155 hold buffers.

The top's sign-off on run 49 gave **SIGNOFF PASS** (30 checks; setup +181.9 ps at SS, hold +6.3 ps at FF, 0.57% of
static drop, 348.7 mW at SS with the memories' estimates), beside run 48's partition at SIGNOFF PASS (setup +24.6 ps,
hold +4.8 ps, as in run 26). Flat timing passed in every mode and corner (setup +24.6 ps, hold +5.0 ps at FF, +11.5 ps on
paths out of the partitions), the flat scan and BIST simulations passed, and the IR split passed (VDD 1.38% + 0.57% =
1.96%, VSS 1.85%); every verdict of ``flow/signoff.sh`` passed. The build is run 41's clone with its scripts moved on
during the run and the top's last stage run by hand, so it shows that the scripts of commit 1670447 close the 8-lane
top, and it is no closing run: that is one ``make signoff`` from a clean checkout at a release commit.

Run 50: CI from a clean clone at commit 76e2bf8
-----------------------------------------------

``.ci/run`` in a fresh clone with an empty HOME: exit 0 in 899 s (15 minutes), with all eight function, early and
four-state steps reporting SIGNOFF PARTIAL as their ``--only`` and ``--early`` runs intend. Two sign-off runs (about 11
cores) ran beside it, and the test command now makes the shared Liberty copies once before its side-by-side steps,
whose race had failed the CI run at commit 43b3cf3.

Run 51: CI from a clean clone at commit 33b349c
-----------------------------------------------

``.ci/run`` in a fresh clone with an empty HOME, on an otherwise idle machine: exit 0 in 731 s (12 minutes). The
commits after it change only the run records and the README.
