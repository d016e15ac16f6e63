# Frombork-SDM

Frombork-SDM is the differential 4D soft demapper of a coherent optical DSP. Each lane takes one 4D symbol (four 7-bit
soft values) a cycle at 800 MHz and returns twelve 5-bit LLRs: the two differentially coded quadrant bits of each
polarization from a sliding-window max-log forward-backward recursion, and the four amplitude bits of each
polarization from the branch metrics. It is built in ASAP7 as eight mirrored copies of one hardened partition around a
spine, which holds lane distribution and collection, the AHB-Lite register file, the configuration transfer, the March
C- memory BIST controller and scan access. Two configurations are built from the same RTL:

| configuration | levels | lanes a partition | lanes | LLRs a cycle | SRAMs |
|---|---|---|---|---|---|
| release 1.x (`make`, `CONFIG=8lane`) | `sdm_partition`, `frombork_sdm` | 1 | 8 | 96 | 40 |
| 16-lane derivative (`make CONFIG=16lane`) | `sdm_partition_2lane`, `frombork_sdm_16lane` | 2 | 16 | 192 | 48 |

![routed top](doc/images/frombork_sdm_route.png)

The routed top of run 60 (commit 524165c): eight partitions (outlined) in two columns of four rows, mirrored about the
spine, under the top's M7 to M9 mesh, with the M6 bands kept for chip buses hatched. `doc/images/sdm_partition_route.png`
shows the routed partition of the same run. Both are drawn by `flow/picture.py` from the level's DEF (`make pictures`).
`doc/images/sdm_partition_2lane_route.png` and `doc/images/frombork_sdm_16lane_route.png` show the 2-lane partition
and the 16-lane top of run 61 (`make CONFIG=16lane pictures`); drawn again from the final DEFs of runs 66 and 67, all four
pictures came out byte for byte the same.

**Status.** Every level of both configurations was laid out again from synthesis at commit 524165c, which holds the
spine's two mends of commit 679bb0e (the reload after a core reset no longer delays a commit; the register file takes
no transfer once `hresetn` is low), M6 bands of at least one third of each partition's tracks and one routing-layer
setting for every routing stage (runs 60 and 61). The tops then took a second repair round after the ECO, which also
splits long wires over 90% of the slew limit (commits 5b57a73 and e297ae9, runs 64, 67 and 68). The sign-off
command's release bars (`signoff run --release`) give:

| level | result | run |
|---|---|---|
| `sdm_partition` | SIGNOFF PASS with `--release` (30 passed) on run 60's layout: setup +24.8 ps at SS, hold +3.6 ps at FF; own checks and views probe pass | 65 |
| `frombork_sdm` | SIGNOFF PASS with `--release` (31 passed) at commit bf8234c: setup +214.6 ps at SS, hold +9.8 ps at FF; own checks, flat timing, flat simulations and the IR split pass; commit e297ae9 rebuilds its final database byte for byte (run 68) | 66 |
| `sdm_partition_2lane` | SIGNOFF PASS with `--release` (29 passed) on run 61's layout: setup +1.2 ps at SS, hold +2.5 ps at FF; own checks pass | 65 |
| `frombork_sdm_16lane` | SIGNOFF PASS with `--release` (31 passed) at commit 20ae06c: setup +122.4 ps at SS, hold +5.7 ps at FF, no pin over the slew limit; own checks, flat timing, flat simulations and the IR split pass | 67 |

`runs/r21_final_round_releases.rst` gives runs 64 to 68 and says at which commit each release run was made. Release
1.1 (run 26, commit 9c9a7f2) and release 1.0 (run 20, commit ca67d85) are the earlier released builds.

## Targets and results

Each figure names its run. Runs 60 and 61 are the layouts of both configurations at commit 524165c, from synthesis
(`runs/r20_spine_mends.rst`); runs 64 to 68 add the tops' final repair round and the release runs
(`runs/r21_final_round_releases.rst`); runs 20 and 26 built release 1.0 and 1.1 (commits ca67d85 and 9c9a7f2). A dash
is a figure not measured on the current layout.

| target (specification) | limit | 8 lanes (release 1.x) | run | 16 lanes (derivative) | run |
|---|---|---|---|---|---|
| LLRs per lane and cycle | at least 12 | 12 (96 a cycle) | 60 | 12 (192 a cycle) | 61 |
| lanes | 8 to 16 (16 for the derivative) | 8 | 60 | 16 | 61 |
| latency, symbol in to its LLRs out | at most 560 cycles | 534 | 60 | 534 | 61 |
| memory BIST, one March C- over all SRAMs | under 4,000 cycles | 1,307 on RTL; the flat simulation passes | 60 | 1,307 on RTL; the flat simulation passes | 61 |
| mutants caught, all / control | 85% / 70% | partition 86.7% / 80.0%, top 96.7% / 90.0% | 60 | partition 90.0% / 80.0%, top 93.3% / 90.0% | 61, 67 |
| RTL lines / branches covered | 90% / 90% | 100% / 100% at both levels | 60, 62 | 100% / 100% at both levels | 61, 62 |
| setup and hold, partition, every mode and corner | no negative slack | setup +24.8 ps (SS), hold +3.6 ps (FF), SIGNOFF PASS | 60 | setup +1.2 ps (SS), hold +2.5 ps (FF), SIGNOFF PASS | 61 |
| setup and hold, top with the partitions' views | no negative slack | setup +214.6 ps (SS), hold +9.8 ps (FF), SIGNOFF PASS | 66 | setup +122.4 ps (SS), hold +5.7 ps (FF), SIGNOFF PASS | 67 |
| flat timing across both levels | no negative slack | setup +24.8 ps (SS), hold +4.6 ps (FF), every mode and corner | 66 | setup +4.9 ps (SS), hold +3.1 ps (FF), every mode and corner | 67 |
| static IR drop, partition / top / both | 1.5% / 1.5% / 3% | 1.38% / 0.52% / 1.90% (VDD) | 66 | 1.42% / 0.71% / 2.13% (VDD) | 65, 67 |
| DRC, LVS, routing | clean | 0 at both levels | 65, 66 | 0 at both levels | 65, 67 |
| slew, capacitance, fanout | within the kit's limits | passed at both levels | 65, 66 | passed at both levels | 65, 67 |
| clock slew at TT | at most 60 ps | partition 16.7 ps, top 20.1 ps | 65, 66 | partition 19.1 ps, top 19.7 ps | 65, 67 |
| SRAM paths in func, partition | at least 63 ps | 372.7 ps (estimate: typical-only SRAM views) | 60 | 568.6 ps (estimate) | 61 |
| partition outline | 52%, 1.3 to 1 (8 lanes: at most 12,300 um2) | 126.144 x 97.2 um = 12,261 um2, 51.9% at the floorplan | 60 | 157.248 x 121.5 um = 19,106 um2, 52.0% at the floorplan, 1.30 | 61 |
| channels between the top's rows | at most 10 um | 6.48 um | 60 | 8.10 um | 61 |
| SLVT share | at most 35% | 0.7% of the subsystem's cells (2,218 SLVT) | 66 | 0.8% of the subsystem's cells (4,203 SLVT) | 67 |
| scan | 64 pairs, 1,200 flops a chain | 35,721 flops, the longest chain 573 | 66 | 56,753 flops, the longest chain 897; partition 6,278 flops on 7 chains | 67 |
| M6 bands kept free | at least one third of the M6 tracks over every partition | 510 of 1,519 tracks (6 bands of 85); all 24 bands clear at the top | 66 | 640 of 1,898 tracks (8 bands of 80); all 32 bands clear at the top | 67 |
| cells | partition ceiling 54,000 / 120,000, top 24,000 / 40,000 | partition 35,978 placed, top 12,429 | 65, 66 | partition 63,015 placed, top 23,414 | 65, 67 |
| power at the workload (sign-off's figure, SS) | -- | partition 42.4 mW, top 348.7 mW | 65, 66 | partition 60.6 mW, top 505.1 mW | 65, 67 |
| test command from a clean clone | aim 20 minutes | 17 minutes for both configurations together at commit c685e68 (empty HOME) | 69 | (same run) | 69 |

Figures marked as estimates rest on the typical-only SRAM views, and every figure of the memories' power is the
specification's estimate. Run records are in `runs/`, and `runs/signoff.csv` holds the figures that the sign-off
command wrote with `--record`: both partitions' from runs 60 and 61, the 8-lane top's from run 60 and the 16-lane
top's from run 67.

**RTL freeze.** The RTL was frozen at commit 43c60ef. One change followed, on a failing test: the testbench run
`bist_restart` showed a BIST start after an AHB reset ended at once by the core's resent status, and the resent status
now carries start toggle 0 (commit d8f8eca, the design review's T1, run 12). For the derivative the RTL gained the
configuration header and the levels' names (commits a989d82 and 41dece9) and a `keep` on each lane's recursion-control
flops, which flat synthesis had shared between the two lanes (commit 29825b0, run 28); the 8-lane netlists after
synthesis are unchanged by all three. Commit 679bb0e changed the spine of both configurations: the reload after a core
reset that carries no commit is acknowledged once the core has loaded it, and the register file enters reset at the
second `hclk` edge at which `hresetn` is low, so that no transfer is taken from then on and an ERROR response begun
before `hresetn` fell completes. The bench's `config` and `resets_ahb` sets fail on the RTL before that commit and pass
after it (run 62).

Release 1.x has `LANES` = 1 because the first synthesis gave 60,294 cells a partition at 2, which puts the subsystem
near 492,000 cells against the specification's total of about 228,000; at 1 it comes to about 257,000 after synthesis.
The derivative at 2 comes to about 451,000 after synthesis (54,678 a partition, run 27), about twice that total, which
its own cell ceilings allow.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 (standard library only) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which `.ci/run` calls:

    make test

It runs, for both configurations side by side, the reference model's self-tests, checks that the committed vectors of
both equal their generators' output, runs `signoff run --only lock,design,bench,coverage,mutants` on all four levels,
takes each partition through global placement with `make ci` (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply, and then holds the design to the floorplan, scan, M6
band and routing-layer targets with `flow/check_targets.tcl`), runs `signoff run --early` on each placed partition and each top's synthesized
netlist, and runs the four-state Icarus simulation of each top (`tests/fourstate/run.sh`). The tops' mutants run on 6
cores (16 lanes) and 4 cores (8 lanes), the partitions' on 2 each, and the flow steps on 3. From a clean clone at
commit 33b349c with an empty HOME it took 12 minutes on an otherwise idle machine (run 51), at commit 97fde1c
18 minutes on 8 cores beside a layout run (run 58), at commit 94e70ef 11 minutes on an idle machine (run 59), and at
commit c685e68 17 minutes on an idle machine (run 69).

`CONFIG=16lane` on any target below selects the derivative; without it, make builds release 1.x's levels. Both use the
same stage scripts and constraints, each level in its own folder under `build/`.

Other targets: `make partition-place`, `make top-place`, `make check-targets`, and a target for each stage
(`partition-synth`, ..., `partition-eco`, `top-stitch`, `top-cts`, `top-route`, `top-eco`, `top-eco-fix`,
`top-eco-final`, `top-gds`); the top's final database comes from two repair rounds after the ECO, `top-eco-fix` and
`top-eco-final`, each on the previous stage's own extraction, and the final round also splits the long wires that read
over 90% of the slew limit on the first round's extraction (`flow/eco_split.tcl`). Each stage writes
`build/LEVEL/STAGE.odb`, and a stage is redone when the content of its sources changes. `build/` is meant to be a link
to a cache folder outside the checkout.

`make signoff` rebuilds both levels from their sources to GDS and runs `flow/signoff.sh` in groups: the partition's
`signoff run` and own checks (`flow/check_targets.tcl`, `flow/check_sram_slack.tcl`, `flow/check_bands.py`) while the
top is built, then the top's `signoff run` and own checks (`flow/check_targets.tcl`, `flow/check_scan_chains.tcl`,
`flow/check_slvt.tcl`, `flow/check_bands.py`) beside flat timing (`make flat-timing`) and the flat scan shift and memory
BIST simulations (`make flat-sim`), and last the IR split (`flow/check_ir_split.py`). It prints every verdict and fails
if any failed. It took 105 minutes on 8 threads (run 26). The routing layers of every routing stage come from one
setting for each level in `flow/platform.tcl` (M2 to M6 in a partition; M2 to M7 at the top, clocks M5 to M7), which
`flow/check_targets.tcl` checks. `make signoff RECORD=1` writes both levels' figures to
`runs/signoff.csv`, and `make signoff RELEASE=1` runs the sign-off command with its release bars, which compare the
figures with that file. `make handoff` writes the hand-off views (below), `make pin-order` both levels' routed pin orders
to `doc/handoff/`, and `make pictures` the routed pictures in `doc/images/`. `make power` gives each level's power at
SS and TT from power-only runs of the sign-off command (`signoff/power/`), split by `flow/power_split.py` into the
partitions' cells, the memories and the spine. The partition's group also runs the views probe
(`flow/probe_views.tcl`), which fails when the partition's timing views are more optimistic than the top's constraints
allow.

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
port budgets, resets, scan and the memory BIST procedure. The views are built, not kept. `make handoff` ran on run 66's
databases and `make handoff CONFIG=16lane` on run 67's, and each of the twelve SDCs read in plain `sta` with no
warning. `make pin-order` wrote the pin orders of all four levels in `doc/handoff/` from runs 60 and 61; the hand-off
runs wrote the same orders again.

## Open items

* No release is named for these layouts. The release bars pass at all four levels, but at three commits and not from
  one clean checkout: the partitions at af1905d (run 65), the 8-lane top at bf8234c (run 66; commit e297ae9 rebuilds its
  final database byte for byte, run 68, and its release run was not repeated there), and the 16-lane top at 20ae06c
  (run 67). `make signoff RELEASE=1` from a clean checkout has not been run.
* The power split (`make power`) in `doc/integration.rst` comes from the layouts before the current ones (run 26 for
  8 lanes, runs 55 and 57 for 16 lanes) and was not made again.
* The final repair round's split of long wires (`flow/eco_split.tcl`) rests on set thresholds: pins over 90% of the
  slew limit on nets of 50 um or more, left alone when the repair has put a driver within 30 um. Its buffer goes
  halfway along an L-shaped path between driver and pin, not along the routed wire, and the new wires are judged only
  by the extraction after routing (run 67).
* Two gates of the register file's early reset, on `commit` and `bist_start`, cannot be seen at the ports: removing
  either passes every bench run, because the configuration transfer and the BIST status drop the pulse as the core
  sees the reset. A hand mutant that holds the count after a plain reload also passes (run 62).
* The register file's early reset is one sample of `hresetn`, which synthesis merges with the first stage of the
  `hclk` reset synchronizer; `crossings` takes that crossing on its reason (scheme `other`), not verified.
* The 2-lane partition signs off with setup +1.2 ps at SS and hold +2.5 ps at FF (run 61), against +10.2 and +2.7 ps
  in run 55; flat timing covers the paths across its edge (func: setup +4.9 ps, hold +3.1 ps in run 61).
* The 16-lane top's route, ECO and repair rounds each hold 20 to 26 GB; the kernel ended runs beside them four times in
  runs 60 and 61 (the 2-lane partition's first sign-off, the top's first repair round, the 8-lane top's first sign-off
  and a CI trial clone), so they need the machine's memory to themselves but for small runs. Its sign-off (9.4 GB in
  the sign-off command's own process) was ended once more beside the flat group's simulations and two flat timing
  sessions (run 67), and ran again.
* The views probe admits the derates that `write_timing_model` leaves out of the views' input arcs; only flat timing
  covers those paths.
* The top's M6 band openings stand 48 nm above the partitions' own bands, in both configurations, because the
  partitions are placed on the row grid and the openings from the unsnapped row origin.
* The IR split check is seen to fail on bad input but is not a planted fault: a fault run of either level cannot hold
  the other level's sign-off result.
* Verilator is two-state, so the flat simulations cannot see an unknown value at `scan_out` itself; the four-state
  Icarus run covers reset on RTL only.
