# Frombork-SDM

Frombork-SDM is the differential 4D soft demapper of a coherent optical DSP. Each lane takes one 4D symbol (four 7-bit
soft values) a cycle at 800 MHz and returns twelve 5-bit LLRs: the two differentially coded quadrant bits of each
polarization from a sliding-window max-log forward-backward recursion, and the four amplitude bits of each
polarization from the branch metrics. It is built in ASAP7 as eight mirrored copies of one hardened partition,
`sdm_partition`, around a spine, `frombork_sdm`, which holds lane distribution and collection, the AHB-Lite register
file, the configuration transfer, the March C- memory BIST controller and scan access. With `LANES` = 1 (see below)
the subsystem has 8 lanes, 96 LLRs a cycle and 40 SRAMs.

![routed partition](doc/images/sdm_partition_route.png)

The routed partition of run 5 (commit 43c60ef): four sample banks along the west edge with their pins east, the
lane's forward-metric memory east of them, the datapath filling the rest, and pins on the east (spine-facing) edge.
`doc/images/sdm_partition_place.png` and `doc/images/frombork_sdm_place.png` show both levels after placement (run 2).
All three pictures are made by `flow/picture.py` from the level's DEF.

**Status: not signed off.** The partition is routed to GDS, and its whole sign-off (run 5, commit 43c60ef) passed
26 checks. The clock slew at TT is open on its row in `signoff/pending`, and record failed only on a stale pending row,
which is now removed; no whole run has been made since that removal. The top is placed but not yet routed or signed
off.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| LLRs per lane and cycle | at least 12 | 12 (96 LLRs a cycle over 8 lanes) | bench `workload`, run 3 |
| lanes | 8 to 16 | 8 (`LANES` = 1) | bench `workload`, run 3 |
| latency, symbol in to its LLRs out | at most 560 cycles | 534 cycles | bench `workload`, run 3 |
| memory BIST, one March C- over all SRAMs | under 4,000 cycles | 1,307 cycles (1,351 right after a core reset) | bench `mbist`, run 3 |
| mutants caught, all / control | 85% / 70% | partition 86.7% / 75%, top 86.7% / 75% | run 3 |
| RTL lines / branches covered | 90% / 90% | 100% (656 of 656) / 100% (306 of 306) | run 3 |
| placed setup slack at SS, partition | within 5% of the period (-62 ps) | -3.9 ps (estimate: placement parasitics, ideal clock) | run 2 |
| routed setup and hold, partition, every mode and corner | no negative slack | setup +21.2 ps (SS), hold +1.4 ps (FF) | run 5 |
| static IR drop, partition | at most 1.5% | 1.38% (VDD), 1.38% (VSS) | run 5 |
| DRC, LVS, routing, partition | clean | 0 violations | run 5 |
| SRAM paths in func, partition | at least 63 ps | 379.0 ps worst (estimate: typical-only SRAM views) | run 4 |
| clock slew at TT, partition | at most 60 ps | 72.2 ps on 6 of 4,009 pins (open) | run 5 |
| placed setup slack at SS, top | within 5% of the period | +193.9 ps (estimate, as above) | run 2 |
| partition utilization and aspect | 52%, 1.3 to 1 | 51.9% at the floorplan, 1.305 | run 2 |
| SLVT share | at most 35% | 0.0% partition, 0% top | run 2 |
| scan | at most 64 pairs, 1,200 flops a chain | 64 ports declared; 4,009 partition flops (573 a chain on 7), 3,648 top flops; chains not stitched | run 2 |
| cells | about 228,000 | 273,312 placed (257,458 after synthesis) | runs 1 and 2 |
| top level routed: timing, IR drop, DRC, LVS | as above | not run | |

Each figure comes from the run named in its row, and runs came from these commits: run 1 from the RTL before
commit 6e5a8e8 (the first branch metric, not kept), run 2 from the flow of 23b1b5a with `LANES` = 1 as committed in
801e816, run 3 from 801e816, run 4 from 163cda6, run 5 from 43c60ef. Closed: every row with a figure within its limit.
Open: the clock slew row and the rows marked not run. Run records are in `runs/`: run 1 is the first synthesis and the choice of `LANES`, run 2 the placement of both
levels, run 3 the bench and mutants at `LANES` = 1, runs 4 and 5 the routed partition and its sign-off. Figures marked as estimates rest on placement parasitics and on the
typical-only SRAM timing views.

`LANES` is 1 because the first synthesis gave 60,294 cells a partition at 2, which puts the subsystem near 492,000
cells against the specification's total of about 228,000. At 1 it comes to about 257,000 after synthesis.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 (standard library only) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which `.ci/run` calls:

    make test

It runs the reference model's self-tests, checks that the committed vectors equal their generators' output, runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, takes the partition through global placement with
`make ci` (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and then holds the design to the floorplan and scan targets with `flow/check_targets.tcl`), runs
`signoff run --early` on the placed partition and on the top's synthesized netlist, and runs the four-state Icarus
simulation (`tests/fourstate/run.sh`). From a clean clone it took 25 minutes on this machine, 12 of them in the top's
mutants.

Other targets: `make partition-place`, `make top-place`, `make check-targets`, and a target for each stage
(`partition-synth`, `partition-floorplan`, ...). Each stage writes `build/LEVEL/STAGE.odb`, and a stage is redone when
the content of its sources changes. `build/` is meant to be a link to a cache folder outside the checkout.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface description (ports, registers, outcomes where requests meet), design review |
| `rtl/` | SystemVerilog, one module a file; `sdm_pkg.sv` holds `LANES` |
| `model/` | bit-exact reference model, its self-tests and the generator of the workload and edges vectors |
| `tb/` | top-level testbench, the project's SRAM models with their fault-injection hook |
| `tests/` | generated vectors (`tests/cases/`, with their generators), scenario generator, four-state simulation |
| `constraints/` | SDC for each level, modes by case analysis, scan ports in a second file |
| `flow/` | Yosys and OpenROAD stage scripts and checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | table of runs and run records |

## Open items

* The top's clock tree, stitching, routing and GDS; the partition's abstract and timing views from the routed
  database; flat timing; the scan shift and flat BIST simulations; a whole sign-off of the top.
* The partition's clock slew at TT (run 5).
* The top's three max-slew misses after placement (run 2).
* The partition's abstract LEF blocks all of M1 to M6, so the M6 bands are not yet open to the chip in it.
