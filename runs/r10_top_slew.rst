Run 15: slew at the top
=======================

Run 10's ECO left six pins over the 320 ps slew limit at SS, the worst ``llr_data[111]$_DFF_P_/D`` at 379.9 ps and
``_6791_/Y`` at 354.6 ps. Every one is a two-pin net of the lane distribution or collection pipeline, 100 to 220 um
down the spine on M3 or M5, driven by an INVx1, BUFx2 or BUFx3. None runs over a partition, so a buffer can stand
anywhere along them.

================================================ ===================== ======================== ========== ========
pin (run 10, SS)                                 net                   driver to load           routed     wire C
================================================ ===================== ======================== ========== ========
``llr_data[111]`` D 379.9, ``_6791_/Y`` 354.6    ``collection[1026]``  INVx1 to a flop          117 um     26.5 fF
``_5620_/Y`` 336.2                               ``distribution[248]`` INVx1 to ``u_part2``     121 um     25.3 fF
``llr_data[87]`` D 329.3                         ``collection[1002]``  INVx1 to a flop          103 um     21.2 fF
``place2757/Y`` 322.7                            ``net2757``           BUFx2 to ``u_part7``     220 um     47.4 fF
``collection_out[422]`` D 320.0                  ``net1768``           BUFx2 to a flop          154 um     33.9 fF
================================================ ===================== ======================== ========== ========

The slews were read at each stage of run 10's flow. Up to global route, after its own repair, only ``test_mode``
was over (866 ps), and the route's later violators read 189 to 317 ps on the estimate. Detailed routing showed 20
pins over: extraction puts these long spine nets about 30% above the global-route estimate in capacitance (1.46 times
the estimated slew at the 99th percentile, 1.79 at worst). The ECO then left pins for three reasons. Without a
margin, ``repair_design``'s own wire model judged ``_5620_/Y`` and ``place2757/Y`` within the limit. ``test_mode`` is
held by case analysis in the implementation mode, so only the ECO repaired its die-wide net, and that change alone
made the ECO reroute every signal net from its guides, which moved unchanged nets' slews by up to 1.25 times at the
99th percentile (``collection[1026]`` went from 21.1 to 26.5 fF on the same route, 303.6 to 379.9 ps).

Fix: at the top, ``repair_design -slew_margin 30`` at global route, with ``test_mode``'s case analysis lifted around
it as the ECO already did, and ``-slew_margin 20`` in the ECO. The margins cover the 99th-percentile ratios above. The
partition keeps its repair as it was.

Run 10's tree stage was taken through global route, route, ECO and extraction with the change, and signed with
``--only electrical,slack``:

======================================== ======================== ==============================
figure                                   run 10                   run 15
======================================== ======================== ==============================
global-route repair                      5 violations, 7 buffers  129: 144 buffers in 94 nets,
                                                                  37 resized, ``test_mode`` too
pins over 320 ps after routing (flow)    20 and ``test_mode``      4
ECO                                      17 violations            63: 58 buffers, 6 resized
slew at SS (sign-off)                    6 pins over, 379.9 ps    none over, worst 294.6 ps
slew at TT, FF                           279.1, 278.7 ps          267.2, 256.5 ps
setup SS func, hold FF                   +15.7, +1.6 ps           +11.7, +2.0 ps
logic cells                              13,979                   14,159
======================================== ======================== ==============================

Seen and then changed: the partition's timing views gave its input pins no slew limit, so neither the top's repair
nor its checks saw them; ``u_part7/test_mode`` read 1.87 ns (2.23 ns in run 10) and ``u_part5/scan_in[0]`` 0.80 ns.
The views now carry the kit's 320 ps on every partition input. This was not part of run 15; the closing run is the
first with it. The margins rest on one run's statistics, and the ECO's full reroute remains what moves the slews.
