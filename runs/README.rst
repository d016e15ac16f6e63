Runs
====

Each run that decided something has a record here: runs 1 to 3 each have their own, runs 4 and 5 share one, runs 6
to 8 share one, runs 9 and 10 share the record of the first ``make signoff``, runs 11 to 16 each have their own
(``r07`` to ``r12``), runs 17 and 18 share ``r13``, runs 19 to 21 with the release runs share ``r14``, runs 22 to
26 with the release runs share ``r15``, runs 27 to 31, the 16-lane derivative's first runs, share ``r16`` (run 32, an 8-lane
``make signoff``, was stopped by a machine restart and left no result), runs 34 to 39, the derivative's partition
with its own warm-up flops, synthesis trials, the 8-lane closing check and the 16-lane top's route and a CI run, share ``r17``,
runs 40 to 51, the 2-lane rtl names, the top's ECO on placement estimates and the repair round after it, share ``r18``,
runs 52 to 59, clean builds of both configurations, the 16-lane top's ECO with its repair round and two CI runs,
share ``r19``, runs 60 to 63, the layouts of both configurations after the spine's mends, the tests of those
mends and a CI run, share ``r20``, and runs 64 to 68, the tops' final repair round and the release runs of all four
levels, share ``r21``.
Figures at placement are estimates from placement parasitics with ideal clocks and the typical-only SRAM views. WNS,
TNS and hold are given as partition / top, in ps, at SS (hold at the worst corner); runs 4 and 5 give the sign-off's
own extraction. ``signoff.csv`` holds the figures written by the sign-off command with ``--record``: both partitions'
of runs 60 and 61, the 8-lane top's of run 60, and the 16-lane top's of run 67.

**Release 1.0** is run 20 (commit ca67d85) and **release 1.1** is run 26 (commit 9c9a7f2): in each, ``make signoff``
passed at both levels from a clean checkout, and ``signoff run --release`` passed at each level on its build.
Run 56 (commit e0022e5) signed release 1.1's configuration off again from a clean checkout with the current
scripts; ``--release`` was not run on it. Runs 65 to 67 ran ``signoff run --release`` at all four levels of the layouts
of runs 60 and 61 with the tops' final repair round, at three commits (af1905d, bf8234c and 20ae06c) and not from one
clean checkout, so no release is named for them.

=== ============================ ==================== ============= ========= ===== ======== === ==================================
run what                         stage reached        WNS           TNS       hold  overflow DRC area
=== ============================ ==================== ============= ========= ===== ======== === ==================================
1   first synthesis, LANES = 2   synthesis            not timed     not timed --    --       --  60,294 cells a partition
2   both levels, LANES = 1       placement            -3.9 / +193.9 -6.8 / 0  --    --       --  partition die 126.1 x 97.2 um, top
                                                                                                 die 297.2 x 447.1 um, 273,312
                                                                                                 placed cells
3   bench and mutants, LANES = 1 RTL                  --            --        --    --       --  --
4   partition to GDS, sign-off   signed (FAIL)        +24.0 / --    0 / --    +1.8  0        0   36,230 placed cells, 126.1 x 97.2
                                                                                                 um
5   partition rerun after fixes  signed (clocks open) +21.2 / --    0 / --    +1.4  0        0   36,439 placed cells, 126.1 x 97.2
                                                                                                 um
6   memory clock buffers         routed (flow's own   -- / --       -- / --   --    0        0   the ECO's detailed route crashed
                                 figures)
7   partition rebuilt            signed (27 passed,   +24.6 / --    0 / --    +4.8  0        0   36,127 logic cells
                                 stale pending row)
8   top clock trunk, first       global route         -- / +102.1   -- / 0    +4.2  0        --  2,462 hold and 522 clock buffers
    global routes                                                                                at the top
9   make signoff, clean clone    both signed:         +24.6 / +2.7  0 / 0     +4.8  0        0   top die 297.2 x 447.1 um, 13,963
                                 partition PASS, top                          /                  logic cells at the top
                                 FAIL                                         +1.4
10  top ECO for slew             signed (FAIL: IR,    -- / +15.7    -- / 0    +1.6  0        0   slew misses 20 to 6 pins at SS
                                 slew, levels)
11  top power grid study         placement (own       -- / --       -- / --   --    --       --  top drop 35.5 to 1.19 mV (VDD) at
                                 analysis)                                                       the worst partition
12  bench, mutants, BIST fault,  RTL                  --            --        --    --       --  bist_restart failed, RTL fixed;
    LANES = 2                                                                                    LANES = 2 bench passes
13  scan ports by mode           signed (timing only) +24.6 /       0 / 0     +4.8  --       --  flat -3.7 to +24.6 ps
                                                      +221.4                  /
                                                                              +1.6
14  top clock entry              routed (trial)       -- / +16.4    -- / 0    -5.3  0        1   hold buffers 2,462 to 1,724
15  top slew margins             signed (electrical,  -- / +11.7    -- / 0    +2.0  0        --  slew 6 pins over to none
                                 slack)
16  own-check faults, test       faults; test command --            --        --    --       --  7 faults caught; make test 514 s
    command                      from a clean clone
17  make signoff, clean clone    partition PASS (and  +24.6 /       0 / 0     +4.8  0        0   top IR 0.59%, split 1.97%; top
    at 6c9aadc                   release PASS); top   +195.0                  /                  hold at FF and flat hold fail
                                 FAIL (hold, faults)                          -2.0
18  top ECO hold trial on run    signed (slack only)  -- / +198.1   -- / 0    +2.1  --       0   1,073 ECO hold buffers; flat hold
    17's routed top                                                                              +0.2 ps at FF
19  ECO hold margin on the       signed (slack only)  -- / +193.8   -- / 0    +0.1  --       0   721 ECO hold buffers; flat hold
    partitions' captures only                                                                    out of the partitions +8.6 ps
20  make signoff, clean clone    both SIGNOFF PASS;   +24.6 /       0 / 0     +4.8  0        0   release 1.0; top IR 0.60%, split
    at ca67d85                   release PASS at both +193.8                  /                  1.98%; 14,439 top cells, 2,938
                                 levels                                       +0.1               hold buffers
21  ECO: early derate on the     flat timing (trial)  -- / --       -- / --   -2.3  --       --  78 ECO hold buffers; flat hold
    partitions' outputs                                                                          -2.3 ps at FF, not taken
22  HB hold buffers, views'      signed (slack only)  -- / +158.0   -- / 0    +2.7  --       --  1,031 hold buffers, 12,530 top
    derate (trial)                                                                               cells; electrical failed (HB
                                                                                                 cells as repeaters)
23  balance aimed at +10 ps      global route         -- / +199.2   -- / 0    +5.7  --       --  863 hold buffers at global
    (trial, 4 threads)                                                                           route; stopped
24  HB cells in hold repair only signed (slack,       -- / +177.6   -- / 0    -0.5  --       --  865 hold buffers, 12,351 top
    (trial)                      electrical)                                                     cells; flat hold +2.7 ps
25  ECO hold at 8 ps on run 24's signed (slack,       -- / +178.0   -- / 0    +3.8  --       --  904 hold buffers, 12,390 top
    routed top (trial)           electrical)                                                     cells; flat hold +3.8 ps
26  make signoff, clean clone    both SIGNOFF PASS;   +24.6 /       0 / 0     +4.8  0        0   release 1.1; top IR 0.57%, split
    at 9c9a7f2                   release PASS at both +178.0                  /                  1.95%; 12,390 top cells, 904
                                 levels                                       +3.8               hold buffers
27  first synthesis, 16 lanes    synthesis            not timed     not timed --    --       --  54,678 cells a 2-lane partition,
                                                                                                 13,767 at the 16-lane top; 8-lane
                                                                                                 netlists unchanged
28  2-lane partition             global route         -16.0 / --    -206.6 /  -9.2  0        --  die 157.2 x 121.5 um; one flop of
                                                                    --                           lane 0 drove both lanes
29  16-lane top on early views   global route (trial) -- / +208.5   -- / 0    +5.9  613      --  spine 40.6 um: M6 overflow at the
                                                                                                 east column's pin edge; none at
                                                                                                 45.8 um
30  2-lane partition, each       signed (FAIL: rtl,   +11.4 / --    0 / --    +2.7  0        0   63,079 placed cells, 1.42% IR,
    lane's own control flops     record); views probe                                            60.7 mW at SS
                                 fails at SS
31  16-lane top                  global route         -- / +166.1   -- / 0    -72.4 0        --  21,659 top cells after the tree;
                                 (stopped)                                                       hold repair one buffer a pass
34  2-lane partition, each       signed (OPEN: rtl,   +10.1 / --    0 / --    +0.8  0        0   63,071 placed cells, 1.42% IR,
    lane's own warm-up flop      record)                                                         60.66 mW at SS
35  make signoff, 8 lanes, clean partition PASS; top  +24.6 / --    0 / 0     +4.8  0        0   top hold -2.9 ps at FF and one
    clone at 0aae19f             FAIL (slack,                                 /                  slew pin at 379 ps
                                 electrical)                                  -2.9
36  synthesis trials for the     synthesis            --            --        --    --       --  none served without changing the
    2-lane rtl names                                                                             8-lane netlist
37  16-lane top on run 34's      routed, ECO (flow's  -- / +135.8   -- / 0    +4.7  0        3   1,011 clock and 1,899 hold
    views                        own figures)                                                    buffers, 23,084 top cells
38  8-lane top, global-route     routed, ECO (trial)  -- / +172.6   -- / 0    +1.7  0        0   160 hold buffers at global route
    repair on the routed
    estimate
39  CI from a clean clone at     test command         --            --        --    --       --  730 s, empty HOME
    fce4ab1
40  2-lane rtl check with the    rtl (run 34          --            --        --    --       --  rtl 7 of 7 items; 64 of 19,819
    widened array listed         database)                                                       points on random cycles
41  make signoff, 8 lanes, clean partition checks     +24.6 /       0 / 0     +5.0  0        0   flat timing and simulations pass;
    clone at 8a08f9d, ECO        through drc pass;    +182.0                                     not a closing run
    scripts pulled mid-run       top sign-off ended
                                 for memory
42  make signoff, 16 lanes, at   stopped in placement --            --        --    --       --  superseded by the ECO change
    5a6f01b
43  sign-off of run 37's 16-lane signed (FAIL: slack, -- / +135.7   -- / 0    -0.3  0        3   slew 396 ps behind a BUFx2 on 182
    top                          electrical; drc not                                             um
                                 reached)
44  flat simulations of run 37's flat scan and BIST   --            --        --    --       --  FLAT PASS, 45 min, 5.2 GB
    16-lane netlists
45  ECO on placement estimates,  signed (FAIL:        -- / +134.4   -- / 0    +7.5  0        3   23,468 top cells, 2,277 hold
    hold to 12 ps, on run 37's   routing; drc                                                    buffers
    route                        stopped)
46  violating nets of run 45     routed               --            --        --    0        1   shorts cleared, one spacing miss
    routed again (trial)                                                                         left
47  ECO with M7 kept off the     detailed route       --            --        --    0        2   spacing miss gone, two shorts at
    partitions' side edges, 16   (ended by the                                                   other heights
    lanes                        kernel)
48  the same ECO on run 41's     partition PASS; top  +24.6 /       0 / 0     +6.5  0        0   two slew pins over after the
    8-lane route                 signed (OPEN:        +182.0                                     reroute
                                 electrical)
49  repair round after the ECO   both SIGNOFF PASS    +24.6 /       0 / 0     +4.8  0        0   12,647 top cells; flat timing, IR
    (eco_fix), 8 lanes           (not a closing run)  +181.9                  /                  split pass
                                                                              +6.3
50  CI from a clean clone at     test command         --            --        --    --       --  899 s, empty HOME
    76e2bf8
51  CI from a clean clone at     test command         --            --        --    --       --  731 s, empty HOME
    33b349c
52  make signoff, 16 lanes,      partition signed     +10.2 / --    0 / --    +0.5  0        0   63,075 partition cells; top
    clean clone at f4f22a9       (FAIL: record on a                                              stopped at scan stitching (chain
                                 stale pending row)                                              63)
53  make signoff, 8 lanes, clean partition PASS;      +24.6 / --    0 / --    +4.8  0        0   flat timing and simulations pass;
    clone at f4f22a9             top sign-off ended                                              final DEFs equal to run 49's
                                 by the kernel
54  ECO and repair round on run  ECO routed (2        -- / +139.3   -- / 0    +8.0  0        2   23,468 top cells; repair round
    37's 16-lane top             shorts); repair                                                 lost to a machine replacement
                                 round lost
55  make signoff, 16 lanes,      partition PASS; top  +10.2 / --    0 / --    +0.5  0        --  top route ended by the kernel
    clean clone at e0022e5       route ended by the                                              (20.2 GB) beside run 56
                                 kernel
56  make signoff, 8 lanes, clean both SIGNOFF PASS;   +24.6 /       0 / 0     +4.8  0        0   closing run of release 1.1's
    clone at e0022e5             flat timing, flat    +172.1                  /                  configuration; 12,682 top cells,
                                 sims, IR split pass                          +4.7               3 h 29 min
57  16-lane top resumed in run   signed (FAIL:        -- / +164.7   -- / 0    +7.0  0        3   23,741 top cells; 3 M6 shorts at
    55's build                   routing, faults);                                               partitions' side edges; flat
                                 flat group and IR                                               timing +14.0 / +2.8 ps
                                 split pass
58  CI from a clean clone at     test command         --            --        --    --       --  1,079 s, empty HOME, 8 cores
    97fde1c                                                                                      beside run 57
59  CI from a clean clone at     test command         --            --        --    --       --  674 s, empty HOME
    94e70ef
60  8 lanes from synthesis at    both SIGNOFF PASS;   +24.8 /       0 / 0     +3.6  0        0   flat timing and simulations, IR
    679bb0e, signed at 524165c   flat group and IR    +214.6                  /                  split pass; 12,427 top cells
    and d045f59                  split pass                                   +9.8
61  16 lanes from synthesis at   partition PASS; top  +1.2 /        0 / 0     +2.5  0        0   top: 2 slew pins over 0.32 ns;
    679bb0e, signed at 524165c   FAIL (electrical)    +122.5                  /                  23,404 top cells
                                                                              +5.4
62  bench before and after the   tests                --            --        --    --       --  config and resets_ahb fail on
    mends; target checks on bad                                                                  b9e75ab and pass on 679bb0e; the
    inputs                                                                                       target check fails on three bad
                                                                                                 inputs
63  CI from a clean clone at     test command         --            --        --    --       --  795 s, empty HOME
    1686f78
64  two repair rounds after the  both tops' final     -- / +214.5   -- / 0    +11.2 0        0   16-lane top: the same two slew
    ECO, 5b57a73                 rounds                                       /                  pins after the second round
                                                                              +5.4               (332.95, 331.31 ps)
65  release runs, both           both SIGNOFF PASS    +24.8 /       0 / --    +3.6  0        0   --release on the partitions of
    partitions                   (--release)          +1.2                    /                  runs 60 and 61
                                                                              +2.5
66  8-lane top of run 64:        SIGNOFF PASS         -- / +214.6   -- / 0    +9.8  0        0   flat timing, flat sims, IR split
    release run, flat group,     (--release), own                                                pass; hand-off views written;
    hand-off                     checks, flat group                                              12,429 top cells
67  16-lane top, final round     SIGNOFF PASS         -- / +122.4   -- / 0    +5.7  0        0   no slew pin over the limit; flat
    splits long wires, e297ae9;  (--release), own                                                timing in every mode and corner;
    release run at 20ae06c       checks, flat group                                              hand-off views; 23,414 top cells
68  8-lane top again at e297ae9  both repair rounds   --            --        --    --       --  final database byte for byte
                                                                                                 run 66's
69  CI from a clean clone at     test command         --            --        --    --       --  1,010 s, empty HOME, idle machine
    c685e68
=== ============================ ==================== ============= ========= ===== ======== === ==================================
