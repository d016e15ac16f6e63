Runs 19 to 21: the top's hold repair, the closing make signoff, and release 1.0
================================================================================

Run 19: hold uncertainty only on the partitions' captures
---------------------------------------------------------

Run 18's ECO gave every collection register 20 ps more hold uncertainty and took 1,073 hold buffers, most of them on
the short paths between collection registers, which flat timing had not found short. The new ``flow/eco.tcl`` finds
the registers that capture from a partition's output (the endpoints of ``find_timing_paths -through`` the
partitions' output pins: 600 registers, all in the spine's collection rows) and gives those 25 ps more. It was run
on run 17's routed top in a copy (``eco``, ``extract``, flat timing in every mode and corner, then
``signoff run --only slack``), at 8 threads as in the closing run.

A probe on run 17's routed top before the ECO counted the short endpoints among those 600 at each uncertainty:

=========== ================= ===================
uncertainty endpoints short   worst slack (ps)
=========== ================= ===================
25 ps       73                -12.5
30 ps       115               -17.5
35 ps       172               -22.5
40 ps       222               -27.5
=========== ================= ===================

The flow's repair then found 593 endpoints short and inserted 721 hold buffers: an uncertainty on a clock pin also
covers the register's scan-in path, and many of the 593 are scan-in pins of the same registers. The reroute was
clean. Flat timing passed in every mode and corner: hold at FF +0.1 ps, paths out of the partitions +8.6 ps (from
+0.2 ps in run 18), at TT +6.6 ps. Sign-off slack: setup +193.8 ps, hold +0.1 ps.

The worst hold path at FF, in flat timing and at the top alike, is now a scan-in path inside the spine
(``gen_row[2].u_row_stage.distribution_out[80]`` to ``collection_out[36]/SI``), with 22.8 ps of clock
reconvergence credit and a later capture clock on a long last-level wire; the ECO's repair leaves it at 0 on its own
estimate and the reroute moves it by a few tenths of a ps.

The ECO's own final report (``final_summary.rpt``) reads hold at FF as -12.2 ps, because it is written in the same
session, with the extra 25 ps still set on the 600 registers; sign-off and flat timing read the constraints as given.

Run 20: make signoff from a clean checkout
------------------------------------------

``make signoff RECORD=1 THREADS=8 SIGNOFF_CORES=8`` ran in a fresh clone at commit ca67d85 with an empty ``build/``,
from 15:30 to 17:22 on this machine (112 minutes), with no commit pulled in, no content stamp set and no stage
restarted by hand. The partition's sign-off ran while the top was built, and the flat checks beside the top's
sign-off. Both levels' routed databases came out equal to run 17's (the extracted parasitics differ only in their
date line), so the top's ECO met the same routed top as run 19 and gave the same result.

==================================== ===========================================================================
step                                 verdict
==================================== ===========================================================================
sign-off, ``sdm_partition``          SIGNOFF PASS, 29 passed
own checks, partition                targets, SRAM slack, M6 bands: pass
sign-off, ``frombork_sdm``           SIGNOFF PASS, 30 passed
own checks, top                      targets, scan chains, SLVT share, M6 bands: pass
IR split                             pass: VDD 1.38% + 0.60% = 1.98%, VSS 1.38% + 0.49% = 1.87% (at most 3%)
flat timing                          pass: every mode and corner; setup +24.6 ps (SS), hold +0.1 ps (FF)
flat simulations                     pass: all 64 chains shift (2,560 shift cycles at 10 ns); March C- fails
                                     exactly the injected memories, 1,306 to 1,354 cycles
==================================== ===========================================================================

The sign-off command's own lines:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 263 s
   PASS  faults       4 of 4 items passed, 517 s
   PASS  drc          3 of 3 items passed, 1858 s
   figures: ... power_mw=349.1 period_ns=1.25 setup_slack_ns=0.19381 hold_slack_ns=9.7e-05 ...
   SIGNOFF PASS frombork_sdm: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sdm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The planted fault ``heavy_partition_wires``, refused in run 17, was planted and caught ('endpoints miss'), so every
own check that ``flow/signoff.sh`` runs, but the IR split, is now seen to fail on a design that misses.

============================= =================== ======================== ==========================
figure                        run 17              run 20                   limit
============================= =================== ======================== ==========================
IR drop, top, VDD / VSS       0.59% / 0.49%       0.60% / 0.49%            1.5%
IR split, VDD / VSS           1.97% / 1.87%       1.98% / 1.87%            3%
slew at SS, top, worst        under the limit     279.8 ps                 320 ps
setup, top (SS)               +195.0 ps           +193.8 ps                0
hold, top (FF)                -2.0 ps             +0.1 ps                  0
flat setup (SS)               +24.6 ps            +24.6 ps                 0
flat hold (FF)                -9.9 ps             +0.1 ps (out of the      0
                                                  partitions +8.6 ps)
flat hold (TT)                -2.4 ps             +6.6 ps                  0
setup, hold, partition        +24.6, +4.8 ps      +24.6, +4.8 ps           0
core_clk arrival, spine's     499.7 / 386.9 /     499.6 / 386.8 /          --
registers, SS / TT / FF       322.6 ps            322.5 ps
hclk arrival, SS / TT / FF    124.3 / 90.7 /      124.0 / 90.3 /           --
                              72.7 ps             72.3 ps
clock slew at TT, top         18.4 ps             17.8 ps                  60 ps
top hold buffers              2,218               2,938 (1,765 at the      --
                                                  tree, 452 at global
                                                  route, 721 in the ECO)
top cells, no fill or taps    13,719              14,439                   about 12,000 (estimate)
mutants, top all / control    96.7 / 90.0%        96.7 / 90.0%             85 / 70%
mutants, partition            86.7 / 80.0%        86.7 / 80.0%             85 / 70%
DRC, LVS, routing             0                   0                        0
power, top (SS workload)      349.0 mW            349.1 mW                 --
============================= =================== ======================== ==========================

The worst hold path of the top, +0.1 ps at FF in every mode, is the scan-in path described under run 19; it has no
margin beyond the limit. The top's hold buffers rose from run 17's 2,218 to 2,938, above run 8's 2,462: the tree
still leaves the partitions about 6 ps ahead of the spine's collection registers, and the ECO pays for it with
buffers. Not tried: an early derate on the partitions' clock-to-output arcs alone, which would spare the scan-in
paths (a probe on run 17's routed top found 72 endpoints short at a derate of 0.88, against 172 at 25 ps more
uncertainty), and a tree that brings the partitions' clock pins later by that 6 ps.

Release runs
------------

After run 20 the clone took commit 92209f0 (``runs/signoff.csv`` from run 20; no stage input changed) and
``signoff run --release`` ran at each level on run 20's build, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS sdm_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS frombork_sdm: 31 passed; not applicable: frozen, antenna, rebuilt

With ``--release`` the ``record`` check also ran and passed at each level (the figures equal those in
``runs/signoff.csv``), and nothing stood in ``signoff/pending``. This is release 1.0.

Hand-off views and pictures from run 20
---------------------------------------

``make handoff THREADS=4`` ran in the same clone on run 20's databases and wrote both levels' views. Each mode's
hand-off SDC read in plain ``sta`` with the netlist and the slow Liberty with no warning or error:

.. code-block:: text

   handoff check: frombork_sdm func: clean
   handoff check: frombork_sdm mbist: clean
   handoff check: frombork_sdm shift: clean
   handoff check: sdm_partition func: clean
   handoff check: sdm_partition mbist: clean
   handoff check: sdm_partition shift: clean

The top's abstract was read back with a short script: 1,027 signal and clock pins and the two supply pins; ``VDD`` and
``VSS`` on M9 only, 27 straps each, 1.6 um wide from y = 2.151 to 444.969 um, the first ``VDD`` strap at x = 10.76 um
on a 10.8 um pitch; an obstruction over the whole macro on M1 to M5 and M7 to M9, and on M6 but for 24 bands 5.376 um high at the
heights that the integration notes give. The partition's pin order equals the one kept in ``doc/handoff`` line for
line, and the top's pin order (1,027 signal pins and the 54 supply straps) is now kept beside it. ``make pictures`` drew both
levels from run 20's DEFs; the pictures came out byte for byte equal to run 17's, which show no signal wires.

The clock arrivals of the hand-off (``frombork_sdm_CORNER.latency``, late arrival with on-chip variation) at the
spine's registers are 523.1 / 406.5 / 339.4 ps at SS / TT / FF, and at the partitions' clock pins 502.3 / 394.3 /
332.4 ps.

Run 21: an early derate on the partitions' outputs (trial, not taken)
---------------------------------------------------------------------

To find a repair that spares the scan-in paths, the top's ECO was run once more on the same routed top (run 17's,
equal to run 20's) in a copy, with ``set_timing_derate -early -data -cell_delay 0.88`` on the partitions in place of
the extra uncertainty, so that only their clock-to-output arcs (about 200 ps at FF) read some 24 ps early. The
repair found 72 endpoints short and inserted 78 hold buffers, against 721. Flat timing then missed hold at FF by
2.3 ps on one path out of a partition (func and shift; SS and TT passed), so this derate is too small by that much.
It is not in the flow: the closing run had already been made with the uncertainty, and a change now would need
another closing run. A derate near 0.86, checked in flat timing, is the next candidate for the hold-buffer count.
