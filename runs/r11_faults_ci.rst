Run 16: own checks planted as faults, and the test command's time
=================================================================

Own checks
----------

Each of the project's own checks that ``flow/signoff.sh`` runs had been seen to fail on a missing file or a design
that missed before. Seven of them are now ``[[fault]]`` entries of their level's configuration, so that the sign-off
command's ``faults`` check plants each fault in a copy of the project and its build, runs the check there, and wants
it to pass on a clean copy and fail with the given words on the damaged one. The build scripts are in
``tests/faults/``; each refuses to run when ``build`` is a link, so that it can only damage the copy.

========================= ============= ================================================= ============================ ==================================
fault                     level         damage                                            check                        clean copy, then damaged copy
========================= ============= ================================================= ============================ ==================================
``bank_turned``           partition     first bank turned to R0 and moved 1.08 um east    ``check_targets.tcl``        meets the targets; the bank is R0,
                                                                                                                       not MY, and not flush with the core
``sram_address_delayed``  partition     8 hold buffers before each address pin of bank 0  ``check_sram_slack.tcl``     bank 0 in +360.5 ps; -168.6 ps,
                                                                                                                       misses 63 ps
``strap_in_band``         partition     an M6 strap moved into the first M6 band (GDS)    ``check_bands.py``           0 bands with metal; one blocked
``scan_chain_cut``        top           one partition flop's scan input tied low          ``check_scan_chains.tcl``    pass; chain 1 broken, 86 flops on
                                                                                                                       no chain
``slvt_swapped``          top           partition cells swapped to SLVT up to 40%         ``check_slvt.tcl``           0.7%; 38.2%, over 35%
``heavy_partition_wires`` top           partition SPEF capacitance unit ten times larger  ``flat_timing.sh``, func TT  +243.4 ps; -837.5 ps, 5,718
                                                                                                                       setup endpoints miss
``scan_input_tied``       top           one flop's scan input tied low in the netlist     ``tests/flat/run.sh``, scan  0 of 64 chains fail; 8 fail
========================= ============= ================================================= ============================ ==================================

``signoff run --only faults`` on run 9's partition and run 10's top caught all seven (3 of 3 items at the partition
in 66 s, 4 of 4 at the top in 667 s at ``-j 2``). Flat timing runs one session (func at TT) in its fault, since SS
then still missed on the clean build, and the flat simulation runs its scan bench alone (about 3 minutes).
``tests/flat/run.sh`` gained ``FLAT_BENCHES`` and ``FLAT_THREADS`` for that.

Not planted: the IR split (``flow/check_ir_split.py``). It reads both levels' sign-off results, and a fault run of
either level holds only the ``report.json`` of each sign-off folder, not the analysis logs that the check holds the
report to, and cannot hold the result of the run that contains it. It was seen to fail on copies of runs 9 and 10's
folders, as built (top VDD 5.63% over its share of 1.5%) and with the partition's VDD raised to 1.90% in both its
report and its log.

The test command
----------------

``make test`` took 25 minutes from a clean clone, 12 of them in the top's mutants. The top's mutants at ``-j 2`` took
1,096 s: 323 s of set-up (elaboration, the mutated netlist, the prover model, the Verilator build and two clean passes
of the bench) and about 30 core-seconds for each of 50 mutants, mostly the command's own equivalence proof; each bench
run takes 0.06 to 0.9 s, so the bench is not the lever, and the command clears the compiler cache, so builds are not
reused. The steps of ``make test`` now run side by side in one make: the top's function run (lock, design, bench,
coverage and mutants) first, on 8 cores, and the partition's function run, the model checks, the partition's flow to
global placement with its early run, the top's synthesis with its early run and the four-state run on 3 cores beside
it. No check, mutant or bench run was dropped.

``.ci/run`` from a clean clone at commit 45754c5, beside the shared folders and with an empty ``HOME`` (run 16),
passed in 514 s (8.6 minutes), with the top's function run the longest step (its mutants 513 s) and every other step
beside it. The closing ``make signoff`` was building at 8 threads on the same machine at the time, so the figure is
taken under load.
