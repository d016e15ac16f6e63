Runs 60 to 63: the spine's two mends, the M6 bands by tracks, the layouts of both configurations, and CI
========================================================================================================

Commit 679bb0e changed the spine's RTL (the reload after a core reset is acknowledged once loaded; the register file
enters reset at the second ``hclk`` edge at which ``hresetn`` is low and takes no transfer from then on), sized each
partition's M6 bands from the track grid, took every routing stage's layers from one setting, and widened the top
ECO's M7 strips at the partitions' side edges. Every level of both configurations was laid out again from synthesis.
Commit 524165c added the bench's tests of the two mends and changed nothing that a layout stage reads.

All layout runs started at 14:55 in fresh clones of the repository at commit 679bb0e, each with an empty build folder
outside it: the 8-lane configuration on 4 threads and the 16-lane one on 8, side by side; each top's synthesis was
started beside its partition's stages. Both clones were moved to commit 524165c before their sign-off, which changes no
file that a layout stage reads, so make redid no stage. Peak memory is the largest resident set of one process, from
``/usr/bin/time -v``.

Run 60: the 8-lane configuration
--------------------------------

The floorplan cut the partition's 1,519 M6 tracks into 6 bands of 85 tracks (510, 5.44 um each). The partition's global
route read setup -12.6 ps at SS on estimates with no overflow; after detailed route (0 violations) and the ECO, its own
summary read setup +24.8 ps and hold +1.5 ps at FF with 35,894 logic cells. The top's global route read setup +221.7
ps and hold +3.2 ps; the ECO routed with no violation (setup +215.1 ps, hold +2.5 ps at FF), and the repair round
resized or added 33 cells and rerouted 65 nets, for setup +213.7 ps and hold +11.1 ps at FF and 12,427 logic cells.
The layout was done at 17:45.

``make signoff RECORD=1`` (4 threads, sign-off on 3 cores, one flat timing session at a time) ran from 17:46 to 19:23
and ended with exit status 2:

* ``sdm_partition``: SIGNOFF PASS, 29 passed (``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` N/A):
  setup +24.8 ps at SS, hold +3.6 ps at FF, IR drop 1.38%, 42.4 mW, clock slew 16.7 ps, mutants 86.7% / 80.0%. Its own
  checks (targets, SRAM slack, bands, views probe) passed; the memory paths in func read at least 372.7 ps.
* flat timing: PASS in every mode and corner (func setup +24.8 ps at SS, hold +4.6 ps at FF; paths into the partitions
  +19.2 ps and out of them +13.8 ps of hold at FF); the flat scan and memory BIST simulations passed.
* ``frombork_sdm``: its own checks passed (targets with 510 of 1,519 tracks in bands over each of the eight
  partitions, 64 chains and 35,721 scan flops with the longest 573, SLVT 0.7% of 299,579 cells, all 24 bands clear).
  Its ``signoff run`` was ended by the kernel for memory at 19:23 (exit 137, 6.7 GB resident), beside the 16-lane
  top's sign-off and flat group, started at 19:17 beside it; by then it had passed every check that had
  ended.

The top's group was run again from 19:28 (``make -o signoff-partition signoff-top``, 6 cores). It failed
``crossings``: the entry for ``hresetn`` into the synchronizer's first stage matched nothing, because synthesis merges
that flop with the register file's early sample into one flop, ``u_hreset_sync.g_early.assert_stage``, which feeds both
the second stage and the register file's reset. Commit d045f59 lists that flop on its reason and changes no layout;
``signoff run --only crossings`` then passed 10 of 10 on the same build, and the top's group was started again at 19:33.

The top's group ended at 20:33 with SIGNOFF PASS, 30 passed (``frozen``, ``antenna``, ``rebuilt`` and ``record`` N/A):
setup +214.6 ps at SS, hold +9.8 ps at FF, IR drop 0.52%, 348.7 mW, clock slew 20.1 ps, mutants 96.7% / 90.0%,
``drc`` in 2,930 s, ``faults`` 4 of 4. Its own checks passed, and the verdict step's IR split passed (VDD 1.38% +
0.52% = 1.90%, VSS 1.81%, against 3%). Every group of ``flow/signoff.sh`` passed:

====================== ========
group                  verdict
====================== ========
sdm_partition          PASS
frombork_sdm           PASS
flat timing            PASS
flat simulations       PASS
IR split               PASS
====================== ========

Release 1.1's configuration is signed off again at commit d045f59: the partition's sign-off ran at 524165c and the top's
at d045f59, which differ only in the top's crossing entry. ``signoff run --release`` was not run.

Run 61: the 16-lane configuration
---------------------------------

The floorplan cut the 2-lane partition's 1,898 M6 tracks into 8 bands of 80 tracks (640, 5.12 um each). Global route
read setup -22.5 ps at SS and hold -18.1 ps at FF; after detailed route and the ECO the partition's own summary read
setup +1.2 ps and hold -0.2 ps at FF on a scan hop between the lanes (62,851 logic cells), and its views were written
by 16:45. Its sign-off, started beside the 16-lane top's ECO and run 60's sign-off, was ended by the kernel after 19
minutes (every check that had ended had passed); run again from 18:09 to 18:57, it gave SIGNOFF PASS, 28 passed:
setup +1.2 ps at SS, hold +2.5 ps at FF, IR drop 1.42%, 60.6 mW, clock slew 19.1 ps, mutants 90.0% / 80.0%, with
the own checks and the views probe passing (memory paths at least 568.6 ps).

The top's global route read setup +129.3 ps and hold +5.2 ps with no overflow. Detailed route left one short:
``gen_row[2].collection_in[673]`` against ``u_part4`` on M6 at x = 159.29 to 159.41 um, y = 169.15 um, on the east edge
of a west-column partition. The ECO, with the M7 strips now reaching 0.3 um inside the side edges, repaired 214 slew
misses with 207 buffers and 430 hold endpoints with 52 buffers, and routed every signal net again with no violation
(setup +125.3 ps, hold +5.3 ps at FF). Its repair round on 8 threads was ended by the kernel at 22 GB beside run 60's
sign-off; run on 4 threads from 18:37 to 19:16 (26.2 GB), it resized or added 113 cells and rerouted 224 nets with no
violation, for setup +122.5 ps and hold +5.4 ps at FF and 23,404 logic cells.

The top's sign-off (8 cores, from 19:17, at commit 524165c) passed ``lvs``, ``ir``, ``slack``, ``power``, ``equiv``,
``bench``, ``mutants``, ``clocks`` and ``drc`` (3,670 s) among others, with ``routing`` clean (its one failure is the
pending row for run 57's shorts, which nothing failed under any more), and failed two checks:

* ``electrical``: ``slew/MODE/CORNER`` in every mode, with 2 pins over 0.32 ns at SS (``place6889/A`` 0.333 ns, the
  end of ``net3524``, 148 um down the spine from ``wire3524``, and ``wire15252/A`` 0.323 ns, the end of ``net15252``
  from ``wire15253`` to the south band) and 1 pin at TT and FF. The repair round had repaired on the ECO's extraction
  and then rerouted 224 nets; these two came out longer than that extraction read. ``signoff/pending`` lists the nine
  items.
* ``crossings``: the same entry for ``hresetn`` as in run 60; at commit d045f59 ``signoff run --only crossings`` passes
  10 of 10 on this build.

Its flat group, started beside it, was stopped by process id at 19:28 to leave memory for run 60's top, and run again
from 19:43 (one flat timing session at a time): func read setup +4.9 ps at SS and hold +3.1 ps at FF. The flat
simulations passed. Of the nine flat timing sessions, func at SS, FF and TT and mbist at SS and FF passed
(mbist reads as func); the group was then stopped by process id at 20:44 to leave the machine to run 63, and mbist at
TT and the three shift sessions did not run, so flat timing of this top is not complete.

The top's sign-off ended at 20:39 with SIGNOFF FAIL, 27 passed, failed ``crossings``, ``routing`` (the stale row) and
``electrical``: setup +122.1 ps at SS, hold +5.7 ps at FF, 505.1 mW, ``faults`` 4 of 4. Its own checks passed (targets
with 640 of 1,899 tracks in bands over each partition on the top's grid, 64 chains and 56,753 scan flops with the
longest 897, SLVT 0.8% of 526,212 cells, all 32 bands clear), and the IR split passed (VDD 1.42% + 0.71% = 2.13%).

Run 62: the new tests and checks on bad inputs
----------------------------------------------

The bench's new steps (``config`` and ``resets_ahb`` sets) were run with ``signoff run --only design,bench`` on the RTL
of commit b9e75ab, before the mends, and on commit 679bb0e, in both configurations:

============================ =================================================== =========================
RTL                          8 lanes                                             16 lanes
============================ =================================================== =========================
b9e75ab (before the mends)   ``FAIL bench 14 of 16``: ``config``, ``resets_ahb`` the same two runs fail
679bb0e                      ``PASS bench 16 of 16``                             ``PASS bench 16 of 16``
============================ =================================================== =========================

Before the mends, ``config`` read ``register 0x008 reached 0x00000000 at edge 1081, after edge 668`` (a commit
written at edge 40 after both resets, busy for about 1,040 cycles) and 1,029 mismatching output edges at 8 lanes
(1,031 at 16), about four windows with the old configuration in each of the two segments; after them ``COMMIT_BUSY``
clears at edge 581 and 582. Before the mends, ``resets_ahb`` gave 12 errors: reads at the first and second low edges
returned 0x00001234, a write at the first low edge landed and read back as 0x00005678, a ``STATUS`` read returned
0x00000011, and the byte read at the second low edge got an ERROR response cut after its first cycle.

Coverage stays at 100% of lines and branches at both tops (665 of 665 lines and 308 of 308 branches at 8 lanes, 668
and 310 at 16), and the four-state runs pass at both. The mutants (``--only mutants -j 3``) give 29 of 30 (96.7%) and
18 of 20 control (90%) at 8 lanes, and 28 of 30 (93.3%) and 18 of 20 at 16 lanes; no mutant of ``sdm_config_sync``,
``sdm_reset_sync`` or ``sdm_regfile`` survives, and the drawn mutant that holds the register file's early sample at 1
is caught only by the new ``resets_ahb`` trials.

Two weaknesses of the tests are listed, not mended. Removing the early reset's gate from ``commit`` or from
``bist_start`` in the register file passes every run: the pulse reaches the configuration transfer and the BIST
status one edge before they enter reset, and the core drops its toggle as ``host_ready`` falls, so neither gate can
be seen at the ports. A hand mutant that holds the count after a plain reload (a second acknowledge 528 cycles after
it) also passes, since only a commit sent within a few cycles of that acknowledge would show it.

``flow/check_targets.tcl`` was run on three bad inputs made from the 2-lane partition's global placement of run 61,
each in a scratch copy of the flow, and failed each time:

* the bands one track shorter, as the floorplan made them before (``m6 bands over sdm_partition_2lane hold 632 of
  1898 tracks, under a third``);
* the partition's signal layers set to M2 to M7 in ``flow/platform.tcl`` (``signal routing reaches M2 to M7, outside
  M2 to M6``);
* a ``set_routing_layers`` line in ``flow/route.tcl`` (``flow/route.tcl line 7 sets routing layers of its own``).

On the unchanged database it printed ``m6 bands over sdm_partition_2lane: 640 of 1898 tracks`` and passed.

Run 63: CI from a clean clone at commit 1686f78
-----------------------------------------------

``.ci/run`` in a fresh clone with an empty HOME (``env -i PATH HOME FLOW_HOME PYTHON_EXE``), its build folder inside the
clone, on an otherwise idle machine from 20:45: exit 0 after 795 s. Every step of ``make test`` passed at both
configurations: the model's self-tests and the vector and scenario checks, ``lock``, ``design``, ``bench``, ``coverage``
and ``mutants`` at all four levels, each partition through global placement with its target check, the early sign-off
of every level, and the four-state runs.
