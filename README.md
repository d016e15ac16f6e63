# Frombork-SDM

Frombork-SDM is the differential 4D soft demapper of a coherent optical DSP. Each lane takes one 4D symbol (four 7-bit
soft values) a cycle at 800 MHz and returns twelve 5-bit LLRs: the two differentially coded quadrant bits of each
polarization from a sliding-window max-log forward-backward recursion, and the four amplitude bits of each
polarization from the branch metrics. It is built in ASAP7 as eight mirrored copies of one hardened partition,
`sdm_partition`, around a spine, `frombork_sdm`, which holds lane distribution and collection, the AHB-Lite register
file, the configuration transfer, the March C- memory BIST controller and scan access. With `LANES` = 1 (see below)
the subsystem has 8 lanes, 96 LLRs a cycle and 40 SRAMs.

![routed top](doc/images/frombork_sdm_route.png)

The routed top of run 26 (commit 9c9a7f2; the picture is byte for byte run 20's): eight partitions (outlined) in two columns of four rows, mirrored about
the spine, under the top's M7 to M9 mesh, with the M6 bands kept for chip buses hatched. `doc/images/sdm_partition_route.png`
shows the routed partition of the same run. Both are drawn by `flow/picture.py` from the level's DEF (`make pictures`).

**Status: release 1.1, signed off at both levels.** The closing `make signoff` from a clean checkout at commit
9c9a7f2 (run 26, 105 minutes) built both levels to GDS and gave SIGNOFF PASS for the partition and for the top, with
every own check passing: flat timing in every mode and corner, the flat scan and memory BIST simulations, and the IR
split of both levels. `signoff run --release` then passed at each level on that build (commit 9eebc56, which adds only
run 26's `runs/signoff.csv`). Nothing stands in `signoff/pending`. Release 1.1 takes the top from 2,938 hold buffers
and 14,439 cells (release 1.0, run 20) to 904 and 12,390, and its hold at FF from +0.1 ps to +3.8 ps
(`runs/r15_top_hold_buffers.rst`).

## Targets and results

Figures from run 26 (commit 9c9a7f2) where the row names it. Rows that name run 20 give release 1.0's figures;
run 26's partition and bench figures equal them.

| target (specification) | limit | measured | run |
|---|---|---|---|
| LLRs per lane and cycle | at least 12 | 12 (96 LLRs a cycle over 8 lanes) | 20 |
| lanes | 8 to 16 | 8 (`LANES` = 1); the bench also passes at 2 on RTL | 20; 12 |
| latency, symbol in to its LLRs out | at most 560 cycles | 534 cycles | 20 |
| memory BIST, one March C- over all SRAMs | under 4,000 cycles | 1,307 cycles; the flat simulation passes | 20 |
| mutants caught, all / control | 85% / 70% | partition 86.7% / 80.0%, top 96.7% / 90.0% | 20 |
| RTL lines / branches covered | 90% / 90% | 100% / 100% at both levels | 20 |
| setup and hold, partition, every mode and corner | no negative slack | setup +24.6 ps (SS), hold +4.8 ps (FF) | 20 |
| setup and hold, top with the partitions' views | no negative slack | setup +178.0 ps (SS), hold +3.8 ps (FF) | 26 |
| flat timing across both levels | no negative slack | setup +24.6 ps (SS), hold +3.8 ps (FF), every mode and corner | 26 |
| static IR drop, partition | at most 1.5% | 1.38% (VDD), 1.38% (VSS) | 20 |
| static IR drop, top | at most 1.5% | 0.57% (VDD), 0.47% (VSS), fed along the M9 straps | 26 |
| IR drop of both levels together | at most 3% | 1.95% (VDD), 1.85% (VSS) | 26 |
| DRC, LVS, routing | clean | 0 at both levels | 26 |
| slew, capacitance, fanout | within the kit's limits | passed at both levels, every corner (top's worst slew 303.5 ps at SS, limit 320) | 26 |
| clock slew at TT | at most 60 ps | partition 16.6 ps, top 19.8 ps | 26 |
| SRAM paths in func, partition | at least 63 ps | 360.5 ps worst (estimate: typical-only SRAM views) | 20 |
| partition outline | at most 12,300 um2, 52%, 1.3 to 1 | 126.144 x 97.2 um = 12,261 um2, 56.7% routed (51.9% at the floorplan, run 2), 1.305 | 20 |
| SLVT share | at most 35% | 0.7% of 301,406 cells (2,107 SLVT) | 26 |
| scan | at most 64 pairs, 1,200 flops a chain | 64 pairs, 35,720 flops, the longest chain 573; every chain shifts in the flat simulation | 20 |
| M6 bands kept free | one third of M6 | 33.2% of the partition's height; all 24 bands clear at the top | 20 |
| cells | about 228,000 (12,000 at the top) | partition 36,211 placed, top 12,390 (904 of them hold buffers) | 26 |
| test command from a clean clone | aim 20 minutes | 514 s | 16 |

Figures marked as estimates rest on the typical-only SRAM views, and every figure of the memories' power is the
specification's estimate. Run records are in `runs/`, and `runs/signoff.csv` holds run 26's figures.

**RTL freeze.** The RTL was frozen at commit 43c60ef. One change followed, on a failing test: the testbench run
`bist_restart` showed a BIST start after an AHB reset ended at once by the core's resent status, and the resent status
now carries start toggle 0 (commit d8f8eca, the design review's T1, run 12).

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
simulation (`tests/fourstate/run.sh`). The steps run side by side, the top's mutants on 8 cores and the rest on 3
beside them. From a clean clone it took 514 s on this machine (run 16, at commit 45754c5).

Other targets: `make partition-place`, `make top-place`, `make check-targets`, and a target for each stage
(`partition-synth`, ..., `partition-eco`, `top-stitch`, `top-cts`, `top-route`, `top-gds`). Each stage writes
`build/LEVEL/STAGE.odb`, and a stage is redone when the content of its sources changes. `build/` is meant to be a link
to a cache folder outside the checkout.

`make signoff` rebuilds both levels from their sources to GDS and runs `flow/signoff.sh` in groups: the partition's
`signoff run` and own checks (`flow/check_targets.tcl`, `flow/check_sram_slack.tcl`, `flow/check_bands.py`) while the
top is built, then the top's `signoff run` and own checks (`flow/check_targets.tcl`, `flow/check_scan_chains.tcl`,
`flow/check_slvt.tcl`, `flow/check_bands.py`) beside flat timing (`make flat-timing`) and the flat scan shift and memory
BIST simulations (`make flat-sim`), and last the IR split (`flow/check_ir_split.py`). It prints every verdict and fails
if any failed. It took 105 minutes on 8 threads (run 26). `make signoff RECORD=1` writes both levels' figures to
`runs/signoff.csv`. `make handoff` writes the hand-off views (below), `make pin-order` both levels' routed pin orders
to `doc/handoff/`, and `make pictures` the routed pictures in `doc/images/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface description (ports, registers, outcomes where requests meet), design review |
| `rtl/` | SystemVerilog, one module a file; `sdm_config.svh` sets `LANES` and the level names by configuration |
| `model/` | bit-exact reference model, its self-tests and the generator of the workload and edges vectors |
| `tb/` | top-level testbench, the flat benches (`tb/flat/`), the project's SRAM models with their fault-injection hook |
| `tests/` | generated vectors (`tests/cases/`, with their generators), scenario generator, four-state simulation, flat simulations |
| `constraints/` | SDC for each level, modes by case analysis, scan ports in a second file |
| `flow/` | Yosys and OpenROAD stage scripts and checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | table of runs and run records |

## Hand-off files

`make handoff` writes both levels' views from the final databases into `build/handoff/LEVEL/`: GDS, LEF abstract (the
top's with the M6 bands open and its M9 supply pins), Liberty at SS, FF and TT (one corner a session, no port
driver), the final netlist, SPEF for each corner, a plain SDC for each mode (func, mbist, shift) that reads in OpenSTA
without the sign-off command, and the pin order. `doc/integration.rst` gives outline, pins, bands, supplies, clocks,
port budgets, resets, scan and the memory BIST procedure. The views are built, not kept. `make handoff` ran on run
26's databases, and each of the six SDCs read in plain `sta` with no warning (`runs/r15_top_hold_buffers.rst`).

## Open items

* The top's hold at FF passes by 3.8 ps (run 26). The ECO repairs to 8 ps, and sign-off's extraction read a path out
  of a partition 2.8 ps below the ECO's own after its reroute (run 24); nothing but that margin covers the difference.
* The top's 12,390 cells stand 3% over the specification's estimate of about 12,000, with 904 hold buffers (run 26),
  582 of them on the input ports, whose hold budget (`-min 0` from the register at the mean clock arrival, with no
  reconvergence credit for the reference pin) is the specification's.
* The top's early derate of 0.895 on the partitions' views rests on `flow/probe_views.tcl` run on this partition
  (lowest ratio 0.899 at TT); `make signoff` does not run the probe, so a changed partition needs it run again. The
  views' setup and hold arcs at the partition's inputs were not probed; flat timing reads the paths into the
  partitions at +23.7 ps of hold at FF (run 26).
* The IR split check is seen to fail on bad input but is not a planted fault: a fault run of either level cannot hold
  the other level's sign-off result.
* `scan_in` arcs of the partition's view read about 110 ps more setup slack than flat timing (run 13); flat timing
  covers these paths.
* Verilator is two-state, so the flat simulations cannot see an unknown value at `scan_out` itself; the four-state
  Icarus run covers reset on RTL only.
