Runs 64 to 68: the top's final repair round, the 16-lane top signed off, and the release runs
=============================================================================================

Run 61 left the 16-lane top with two pins over the slew limit of 0.32 ns at SS (``place6889/A`` 0.333 ns and
``wire15252/A`` 0.323 ns), on wires that its repair round after the ECO had routed. These runs add a second repair
round to every top, each round on the previous stage's own extraction, and run the sign-off command's release bars at
all four levels. All runs were made in two clones of the repository, one for each configuration, each with the build
folder of runs 60 and 61 (outside the clone) linked in as ``build/``; make redid a stage only where the content of its
sources had changed. Stages ran on 8 threads.

Run 64: a second round that repairs by the placer's wire model (commit 5b57a73)
-------------------------------------------------------------------------------

Commit 5b57a73 split ``flow/eco_fix.tcl`` into two stages: ``eco`` to ``eco_fix`` and ``eco_fix`` to ``final``, each
repairing on the previous stage's extraction and routing only the nets whose pins changed or moved. Both tops ran both
rounds.

* 8 lanes: the first round gave a database byte for byte equal to run 60's final one (the extraction differs only in
  its date line). The second round added one hold buffer, resized one cell and rerouted 4 nets: setup +214.5 ps at SS,
  hold +11.2 ps at FF, no slew violation in the round's own report.
* 16 lanes: the first round gave run 61's result again (113 cells added or resized, 224 nets rerouted, the same two
  pins at 332.95 and 323.23 ps). The second round found 7 slew violations on its estimate and inserted 5 buffers, and
  its report read ``place6889/A`` at 332.95 ps and ``wire15252/A`` at 331.31 ps afterwards.

A probe on that database read ``net3524`` (a ``BUFx16f_ASAP7_75t_R`` driving 148 um down the spine on M3, 11 um on
M2) at 161 ps on the placement estimate and 333 ps on the extraction, which gives it 5,334 ohm and 31.6 fF.
``repair_design`` counted the pin among its violations in both settings (estimate or extraction alone), and inserted
no buffer on it: it sizes its buffering by its own wire model. It had split ``net15252`` with a buffer 54 um below its
driver, which left 185 um behind the new buffer, routed to 331 ps.

Run 65: release runs of both partitions
---------------------------------------

``signoff run --release``, each with its own ``--out``, on 4 cores each, side by side, on the partitions of runs 60
and 61, from 21:45 to 22:18. The runs started at commit af1905d; their clones took commit 5b57a73 during the runs,
which changes no file that a partition's sign-off reads.

.. code-block:: text

   SIGNOFF PASS sdm_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sdm_partition_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

The ``record`` check passed at both, against the figures of runs 60 and 61 in ``runs/signoff.csv``, and nothing stood
in ``signoff/pending`` for either. The partitions' sources, constraints, flow scripts and builds are the same at every
later commit of these runs.

Run 66: the 8-lane top of run 64, with its release run and the flat group
-------------------------------------------------------------------------

At commit bf8234c, ``make -o signoff-partition signoff-top RELEASE=1 SIGNOFF_CORES=8`` ran the top's sign-off with
``--release`` and its own checks (22:17 to 23:06), and then ``make -o signoff-partition signoff-flat`` with one flat
timing session at a time, ``flow/signoff.sh verdict`` and ``make handoff THREADS=4``:

==================================== ===========================================================================
step                                 verdict
==================================== ===========================================================================
sign-off, ``frombork_sdm``           SIGNOFF PASS, 31 passed (``--release``; ``frozen``, ``antenna``,
                                     ``rebuilt`` N/A): setup +214.6 ps at SS, hold +9.8 ps at FF, IR drop
                                     0.52%, 348.7 mW, 12,429 placed cells, clock slew 20.1 ps, mutants 96.7% /
                                     90.0%; ``record`` passed against run 60's figures
own checks, top                      targets, scan chains (35,721 flops, the longest chain 573), SLVT share
                                     (0.7%), M6 bands (24 clear): pass
flat timing                          pass in every mode and corner: setup +24.8 ps (SS), hold +4.6 ps (FF)
flat simulations                     pass
IR split                             pass: VDD 1.38% + 0.52% = 1.90%, VSS 1.38% + 0.43% = 1.81% (at most 3%)
hand-off views                       written for both levels; each mode's SDC read clean in plain ``sta`` (six
                                     checks); the top's abstract has 1,027 signal pins, M9 supply pins and 24
                                     M6 bands open; the top's pin order equals ``doc/handoff``
==================================== ===========================================================================

The hand-off SDCs give the mean clock arrivals at the registers: at the top, ``core_clk`` 471.6 / 365.4 / 305.1 ps
and ``hclk`` 128.4 / 92.8 / 73.7 ps at SS / TT / FF; inside the partition, ``core_clk`` 239.0 / 178.1 / 144.7 ps.

Run 67: the final round splits long wires; the 16-lane top signed off
---------------------------------------------------------------------

Commit d709ee3 gave the final round a step that splits a long wire still over 90% of the limit after the round's
repair; on the 16-lane top it split ``net3524`` but not ``net15252``, whose pin read the placement estimate once the
repair had buffered its net, and the round's report read ``wire15252/A`` at 331.31 ps. Commit e297ae9 moved the step
into ``flow/eco_split.tcl``, which takes the pins over 288 ps on the first round's extraction before any repair of the
round and splits each one from its driver as it stands after the repair. Both rounds of the 16-lane top ran again at
e297ae9 (00:18 to 01:06, peak 26.5 GB in the first round's router, 23.7 GB in the second's):

* first round: the same result as in run 64 (the same two pins in its report)
* final round: ``eco_split`` took ``place6889/A`` (332.9 ps) and ``wire15252/A`` (323.2 ps); after the repair (5
  buffers on its estimate, 2 hold buffers) it put a ``BUFx12f_ASAP7_75t_R`` halfway along ``place6889/A``'s wire of
  151.9 um and one on ``wire15252/A``'s wire of 146.6 um (as the repair left it), which legalisation moved 0.4 and 3.8 um;
  19 nets were rerouted with no router violation. The round's own report reads no slew, capacitance or fanout
  violation, setup +122.9 ps at SS and hold +5.4 ps at FF, with 23,414 logic cells.

At e297ae9, ``signoff run --record --only bench,size,placement,routing,power,slack,exceptions,constrained,goals``
(the checks that give the recorded figures) wrote the top's 18 figures to ``runs/signoff.csv`` (01:17 to 01:33):
setup +122.4 ps, hold +5.7 ps, 505.1 mW; those nine checks passed. Commit 20ae06c holds those figures and an empty
``signoff/pending``.

At 20ae06c, ``make CONFIG=16lane -o signoff-partition signoff-top RELEASE=1 SIGNOFF_CORES=8`` ran the top's sign-off
with ``--release`` and its own checks. The first such run, started at 01:36 beside the flat group, was ended by the
kernel for memory at about 01:40 (its sign-off process held 9.4 GB, beside the flat simulations' Verilator build and
two flat timing sessions); its own checks ran on and passed. It was started again at 01:57 with only the flat timing
sessions and the hand-off beside it:

==================================== ===========================================================================
step                                 verdict
==================================== ===========================================================================
sign-off, ``frombork_sdm_16lane``    SIGNOFF PASS, 31 passed (``--release``; ``frozen``, ``antenna``,
                                     ``rebuilt`` N/A), 01:57 to 03:20: setup +122.4 ps at SS, hold +5.7 ps at
                                     FF, IR drop 0.71%, 505.1 mW, ``electrical`` 19 of 19 (no pin over the
                                     slew limit), clock slew 19.7 ps, mutants 93.3% / 90.0%, ``drc`` in
                                     3,823 s, ``faults`` 4 of 4; ``record`` passed against the figures of
                                     20ae06c
own checks, top                      targets, scan chains (56,753 flops, the longest chain 897), SLVT share
                                     (0.8%), M6 bands (32 clear): pass, in both runs (the second ended at
                                     03:26)
flat timing                          pass in every mode and corner (two sessions at a time, 01:24 to 02:17):
                                     setup +4.9 ps (SS), hold +3.1 ps (FF)
flat simulations                     pass
IR split                             pass: VDD 1.42% + 0.71% = 2.13%, VSS 1.42% + 0.70% = 2.12% (at most 3%),
                                     ``flow/check_ir_split.py`` run by hand on the two release reports
hand-off views                       ``make CONFIG=16lane handoff THREADS=3`` (02:17 to 02:37) wrote both
                                     levels' views; each mode's SDC read clean in plain ``sta`` (six checks);
                                     the top's abstract has 1,827 signal pins, M9 supply pins and 32 M6 bands
                                     open; both pin orders equal ``doc/handoff``
==================================== ===========================================================================

The hand-off SDCs give the mean clock arrivals at the registers: at the top, ``core_clk`` 541.1 / 420.1 / 351.5 ps
and ``hclk`` 127.6 / 94.2 / 76.5 ps at SS / TT / FF; inside the partition, ``core_clk`` 267.3 / 198.7 / 161.7 ps.
``make pictures`` drew the routed pictures of both configurations again from runs 66 and 67; all four came out byte
for byte equal to the committed ones.

Run 68: the 8-lane top at commit e297ae9
----------------------------------------

Both rounds of the 8-lane top ran again at e297ae9 (00:41 to 01:14, beside the 16-lane top's final round, which
gave 16 threads on 15 cores for about 25 minutes). ``eco_split`` found no pin over 288 ps, and the final database is
byte for byte equal to run 66's; the extraction differs from run 66's only in its date line. The GDS was streamed
again; its bytes differ from run 66's stream, and the two were not compared shape by shape.

The 8-lane top's release run was not repeated at e297ae9 or 20ae06c: a script that would have started it once the
16-lane flat group ended was stopped, to leave the machine's memory to the 16-lane top's sign-off after the kernel had
ended that sign-off once (run 67). Run 66's release run stands on a final database that e297ae9 rebuilds byte for
byte.
