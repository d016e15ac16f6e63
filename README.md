# Frombork-SDM

Frombork-SDM is the differential 4D soft demapper of a coherent optical DSP. Each lane takes one 4D symbol (four 7-bit
soft values) a cycle at 800 MHz and returns twelve 5-bit LLRs: the two differentially coded quadrant bits of each
polarization from a sliding-window max-log forward-backward recursion, and the four amplitude bits of each
polarization from the branch metrics. It is built in ASAP7 as eight mirrored copies of one hardened partition,
`sdm_partition`, around a spine, `frombork_sdm`, which holds lane distribution and collection, the AHB-Lite register
file, the configuration transfer, the March C- memory BIST controller and scan access. With `LANES` = 1 (see below)
the subsystem has 8 lanes, 96 LLRs a cycle and 40 SRAMs.

![routed top](doc/images/frombork_sdm_route.png)

The routed top of run 9 (commit 98fcb77): eight partitions in two columns of four rows, mirrored about the spine,
with the top's M7 to M9 mesh over them; the spine and the north and south bands hold the top's cells.
`doc/images/sdm_partition_route.png` shows the routed partition of the same run. Both pictures are made by
`flow/picture.py` from the level's DEF.

**Status: not signed off.** One `make signoff` from a clean checkout (run 9) built both levels to GDS and ran the
sign-off command at each. The partition is SIGNOFF PASS. The top is SIGNOFF FAIL on IR drop (5.63% against 1.5%),
slew (20 pins at SS), an unlisted set of unread AHB-Lite inputs and the missing record row. Run 10 took the slew misses
from 20 pins to 6, listed the inputs and wrote the record row. The IR drop at the top, the IR split and one flat-timing endpoint (-3.7 ps) are open in
`signoff/pending`. RTL is frozen at commit 43c60ef (see below).

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| LLRs per lane and cycle | at least 12 | 12 (96 LLRs a cycle over 8 lanes) | bench `workload`, runs 3 and 9 |
| lanes | 8 to 16 | 8 (`LANES` = 1) | bench `workload`, run 3 |
| latency, symbol in to its LLRs out | at most 560 cycles | 534 cycles | bench `workload`, runs 3 and 9 |
| memory BIST, one March C- over all SRAMs | under 4,000 cycles | 1,307 cycles (1,351 right after a core reset); 1,306 to 1,307 on the flat netlists | bench `mbist`, run 3; flat BIST, run 9 |
| mutants caught, all / control | 85% / 70% | partition 86.7% / 75%, top 86.7% / 75% | run 3 |
| RTL lines / branches covered | 90% / 90% | 100% (656 of 656) / 100% (306 of 306) | run 3 |
| setup and hold, partition, every mode and corner | no negative slack | setup +24.6 ps (SS), hold +4.8 ps (FF) | run 9 |
| setup and hold, top with the partitions' views | no negative slack | setup +2.7 ps (SS), hold +1.4 ps (FF); +15.7 ps and +1.6 ps after the ECO | runs 9 and 10 |
| flat timing across both levels | no negative slack | setup -3.7 ps (SS, one endpoint, open), hold +1.4 ps (FF) | run 9 |
| static IR drop, partition | at most 1.5% | 1.38% (VDD), 1.38% (VSS) | run 9 |
| static IR drop, top | at most 1.5% | 5.63% (VDD), 5.20% (VSS) (open) | run 9 |
| IR drop of both levels together | at most 3% | 7.01% (VDD), 6.58% (VSS) (open) | run 9 |
| DRC, LVS, routing | clean | 0 at both levels | runs 9 and 10 |
| slew, capacitance, fanout, partition | within the kit's limits | passed | run 9 |
| slew at SS, top | at most 320 ps | 6 pins over, the worst 379.9 ps (open; 20 pins in run 9) | run 10 |
| clock slew at TT, partition | at most 60 ps | 16.6 ps | run 9 |
| SRAM paths in func, partition | at least 63 ps | 360.5 ps worst (estimate: typical-only SRAM views) | run 9 |
| partition utilization and aspect | 52%, 1.3 to 1 | 51.9% at the floorplan, 56.3% routed, 1.305 | runs 2 and 9 |
| SLVT share | at most 35% | 0.7% of 302,979 cells | run 9 |
| scan | at most 64 pairs, 1,200 flops a chain | 64 pairs, 35,720 flops, the longest chain 573; every chain shifts in the flat simulation | run 9 |
| M6 bands kept free | one third of M6 | 33.2% of the partition's height; all 24 bands clear at the top | run 9 |
| cells | about 228,000 | 302,979 routed (257,458 after synthesis) | run 9 |

Each figure comes from the run named in its row, and the runs came from these commits: run 1 from the RTL before
commit 6e5a8e8 (the first branch metric, not kept), run 2 from the flow of 23b1b5a with `LANES` = 1 as committed in
801e816, run 3 from 801e816, runs 4 and 5 from 163cda6 and 43c60ef, run 9 from 98fcb77 (its record names two commits
that came in while it ran), and run 10 from run 9's routed top with the ECO stage of a16a11c. Closed: every row with a figure within its limit. Open: the rows
marked open. Run records are in `runs/`. Figures marked as estimates rest on placement parasitics or on the
typical-only SRAM timing views, and every figure of the memories' power is the specification's estimate.

**RTL freeze.** The RTL is frozen at commit 43c60ef, the last commit that changed `rtl/`: runs 6 to 10 called for no
RTL change. After freeze an RTL change needs a reason from a report, a review or a failing test.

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
(`partition-synth`, ..., `partition-eco`, `top-stitch`, `top-cts`, `top-route`, `top-gds`). Each stage writes
`build/LEVEL/STAGE.odb`, and a stage is redone when the content of its sources changes. `build/` is meant to be a link
to a cache folder outside the checkout.

`make signoff` rebuilds both levels from their sources to GDS and runs `flow/signoff.sh`: `signoff run` on each level,
then the project's own checks (`flow/check_targets.tcl`, `flow/check_sram_slack.tcl`, `flow/check_scan_chains.tcl`,
`flow/check_slvt.tcl`, `flow/check_bands.py`, `flow/check_ir_split.py`), flat timing (`make flat-timing`) and the flat
scan shift and memory BIST simulations (`make flat-sim`). It prints every verdict and took about two hours on
8 threads (run 9). `make pin-order` writes the routed partition's pin order to `doc/handoff/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface description (ports, registers, outcomes where requests meet), design review |
| `rtl/` | SystemVerilog, one module a file; `sdm_pkg.sv` holds `LANES` |
| `model/` | bit-exact reference model, its self-tests and the generator of the workload and edges vectors |
| `tb/` | top-level testbench, the flat benches (`tb/flat/`), the project's SRAM models with their fault-injection hook |
| `tests/` | generated vectors (`tests/cases/`, with their generators), scenario generator, four-state simulation, flat simulations |
| `constraints/` | SDC for each level, modes by case analysis, scan ports in a second file |
| `flow/` | Yosys and OpenROAD stage scripts and checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | table of runs and run records |

## Hand-off files

| file | content |
|---|---|
| `build/sdm_partition/final.odb`, `final.gds`, `final.v`, `final.spef` | routed partition (built by `make`) |
| `build/sdm_partition/sdm_partition.lef`, `sdm_partition_{SS,FF,TT}.lib` | partition abstract and timing views, one session a corner |
| `doc/handoff/sdm_partition_pin_order.txt` | partition pin order, generated by `flow/pin_order.tcl` |
| `build/frombork_sdm/final.odb`, `final.gds` | routed top |
| `doc/interface.rst`, 'Registers' | BIST memory map (`BIST_FAIL0`, `BIST_FAIL1`) |
| `runs/r06_make_signoff.rst` | results of the flat BIST and scan simulations |

## Open items

* IR drop at the top: 5.63% on VDD and 5.20% on VSS against 1.5%, so the two levels together exceed 3% (run 9). The
  top's grid has not been changed yet.
* Flat timing: one setup miss of -3.7 ps at SS on `u_part7`'s scan chain 2 out to `scan_out[51]` (run 9).
* The top's slew at SS: 6 pins over after run 10's ECO, the worst 379.9 ps against 320 ps.
* The top's clock latency is about 600 ps at SS, which costs about 2,500 hold buffers under 5% OCV.
* Verilator is two-state, so the flat simulations cannot see an unknown value at `scan_out` itself; the four-state
  Icarus run covers reset on RTL only.
