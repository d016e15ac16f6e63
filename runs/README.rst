Runs
====

Each run that decided something has a record here. Figures at placement are estimates from placement parasitics with
ideal clocks and the typical-only SRAM views.

=== ================================== ================ ============ ============ ====== ======== ===== ===============================
run what                                stage reached    WNS (ps)     TNS (ps)     hold   overflow DRC   area
=== ================================== ================ ============ ============ ====== ======== ===== ===============================
1   first synthesis, ``LANES`` = 2      synthesis        not timed    not timed    --     --       --    60,294 cells a partition
2   both levels, ``LANES`` = 1          placement        -3.9 / +193.9 -6.8 / 0    --     --       --    126.1 x 97.2 um partition,
                                                                                                         297.2 x 447.1 um die
3   bench and mutants, ``LANES`` = 1    RTL              --           --           --     --       --    --
=== ================================== ================ ============ ============ ====== ======== ===== ===============================

WNS and TNS are given as partition / top.
