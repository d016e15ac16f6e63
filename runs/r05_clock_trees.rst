Runs 6 to 8: memory clocks, the routing ECO and the top's clock trunk
=====================================================================

Run 6: memory clock buffers
---------------------------

Run 5 left 6 clock pins of the configuration copies at 72.2 ps of slew at TT (limit 60). Each pin sat on a leaf buffer
(``BUFx8``) that also drove the clock pins of a memory, 25 fF each, two on the metric memory. The tree step now gives
each memory a ``BUFx12f`` of its own beside its clock pins, fed from the net above the nearest leaf. The partition was
rebuilt from the clock tree (``make partition-gds``, 8 threads).

The flow's report after routing read hold at FF of -16.4 ps on the metric memory's read address, where the memory's
buffer (22.7 ps) clocked it about 20 ps after the launching registers. Two faults of the flow's own figures came to
light here and were fixed before run 7:

* ``extract_parasitics`` in a session with the SS and FF corners annotates one corner only; the routed report's figures
  were partly from estimates. Reports after routing now write the extracted parasitics to a SPEF and read it back, which
  annotates every corner. With that, the same kind of database read hold +2.1 ps at FF.
* The first routing ECO (incremental global route, repair, wires destroyed on the changed nets, detailed route)
  stopped in the detailed router with ``checkConnectivity break`` on thousands of nets and a segmentation fault. A
  second form with a full global route gave 614,071 violations in the router's first pass and was stopped. The ECO
  stage now repairs only real misses, and where it changes anything it destroys every signal wire and routes the
  whole block again from the guides.

Run 7: the partition signed off
-------------------------------

The memory buffers are now fed two levels above the nearest leaf, so that a memory is clocked a few ps ahead of its
registers, where its 50 ps of hold binds. The ECO stage found no miss (``eco: 0 nets changed``). The first sign-off of
this database failed routing, drc and lvs: 7,869 Min_Area faults on M2, 10,268 of V1.M2.EN.2, corner spacing on M2 to
M5. The router had ended with 0 violations. The ECO session had extracted parasitics from the routed database before
writing it, and extraction drops the router's patches; the ECO now reads the routing stage's SPEF instead. KLayout
also stopped on a duplicate macro, having read the partition's own abstract from beside its DEF; ``flow/gds.py`` now
reads only the LEFs it is given.

``signoff run signoff/sdm_partition.toml -j 6`` on the rebuilt database: 27 checks passed, and clocks failed only on
the pending row of the slew, which no longer failed. The row was removed.

=================== ====================== ======================
figure              run 5                  run 7
=================== ====================== ======================
setup slack, SS     +21.2 ps               +24.6 ps
hold slack, FF      +1.4 ps                +4.8 ps
clock slew, TT      72.2 ps (6 pins over)  16.6 ps (0 over)
IR drop VDD / VSS   1.38% / 1.38%          1.38% / 1.38%
DRC, LVS, routing   0                      0
power (SS)          42.4 mW                42.4 mW
placed cells        36,439                 36,127 logic cells
=================== ====================== ======================

Run 8: the top's clock trees and first global routes
----------------------------------------------------

The top's register trees are built with the partitions' clock pins taken off, and the partitions hang on a trunk of
three levels in the spine. With the partition's insertion delay from its views (230.9 ps at SS), the spine's
registers first saw the clock at 529 ps and the partitions' registers at 625 ps; two delay buffers at the root of the
register tree brought them within 10.7 ps. The first global route of the top read:

* setup -90.8 ps and a TNS of -12.2 ns, all on ``scan_en`` into the ``hclk`` flops in the flow's implementation mode,
  where the bound of one core period counted the core tree's latency at the input delay's reference register and not
  the ``hclk`` tree's. Those paths now have the shift period as their bound, in that mode only.
* hold -62.0 ps at FF on 813 endpoints (the south band's registers against the spine's), and the repair began to add
  about 3,000 hold buffers. The global router had put the top's clock nets on M2 and M3, hundreds of um long. The
  same database routed with the clock on M5 to M7, as the tree was built for, read hold +0.3 ps and setup +62.4 ps.
  The top's clock nets now route on M5 to M7.

The balance loop had also stopped at 28.8 ps, because its first delay buffer moves the skew by about twice as much as
the later ones; it now stops within 13 ps or where the order turns. After these fixes the top's global route read
setup +102.1 ps at SS, hold +4.2 ps at FF, no overflow, 2,462 hold buffers and 522 clock buffers.
