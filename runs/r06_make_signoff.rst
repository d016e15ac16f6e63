Runs 9 and 10: the first make signoff, and the top's slew ECO
=============================================================

Run 9: make signoff from a clean checkout
-----------------------------------------

``make signoff THREADS=8 SIGNOFF_CORES=8`` ran in a fresh clone with an empty ``build/``, from synthesis of both
levels to GDS, then ``flow/signoff.sh``: the sign-off command at each level and the project's own checks. The clone
started at commit e178a90 and finished after about two hours of wall time. Two later commits came into it while it ran: b606912 (the top's clock wires on M5 to M7,
pulled before the top's global route) and 98fcb77 (flat timing and the flat simulations, pulled before the checks).
The partition's stages up to detailed routing ran with the scripts of e178a90, which give the partition the same
commands as b606912. The top's detailed routing was stopped once by mistake and restarted; the content stamps of the
two routing scripts were then set to their new content by hand so that the partition was not rebuilt.

Verdicts
~~~~~~~~

================================ ===================================================================================
step                             result
================================ ===================================================================================
``signoff`` sdm_partition        SIGNOFF PASS: 28 passed, 6 not applicable
``signoff`` frombork_sdm         SIGNOFF FAIL: 26 passed; structure, ir, electrical and record failed
targets, both levels             pass (partition core 123.98 x 95.04 um, aspect 1.305, 56.3% after routing;
                                 M6 bands 33.2% of the height)
SRAM paths in func               pass, 360.5 ps worst against 63 ps
scan chains                      pass: 64 pairs, 35,720 flops, the longest chain 573, chain 63 on ``hclk`` (227)
SLVT share                       pass: 0.7% of 302,979 cells
M6 bands                         pass: 6 bands clear in the partition, 24 clear across the top
IR split                         fail: VDD 1.38% + 5.63% = 7.01%, VSS 1.38% + 5.20% = 6.58%, against 3%
flat timing                      fail: setup -3.7 ps at SS on one endpoint, hold +1.4 ps at FF
flat simulations                 pass: every one of the 64 chains delivers its pattern at the reported length and
                                 polarity; four March C- runs over AHB-Lite fail exactly the injected memories,
                                 in 1,354, 1,307, 1,307 and 1,306 core cycles
================================ ===================================================================================

Sign-off figures
~~~~~~~~~~~~~~~~

================== ================================== ===================================================
figure             sdm_partition                      frombork_sdm (with the partitions' views)
================== ================================== ===================================================
setup, SS          +24.6 ps (func and mbist)          +2.7 ps (``u_part7/scan_out[2]`` to ``scan_out[51]``)
hold, FF           +4.8 ps                            +1.4 ps
TNS                0 in every mode and corner         0 in every mode and corner
port skew          --                                 38.9 ps on core_clk (limit 62.5), 6.2 ps on hclk
DRC                0 (markers of stock-block rules    0
                   not judged)
LVS, routing       0                                  0
IR drop VDD / VSS  1.38% / 1.38%                      5.63% / 5.20% (limit 1.5%)
clock slew, TT     16.6 ps                            within the limit
power              42.4 mW                            349.5 mW
================== ================================== ===================================================

Worst slack of every mode and corner at sign-off, in ps (setup includes paths to output ports, hold likewise). No
endpoint failed, so the TNS is 0 throughout. Antenna rules: not applicable (the kit has none).

====== ====== ================= ================ ================= ================
mode   corner partition setup   partition hold   top setup         top hold
====== ====== ================= ================ ================= ================
func   SS     +24.6             +17.9            +2.7              +22.8
func   TT     +375.9            +11.8            +130.1            +10.4
func   FF     +550.3            +4.8             +216.8            +1.4
mbist  SS     +24.6             +17.9            +2.7              +22.8
mbist  TT     +375.9            +11.8            +130.1            +10.4
mbist  FF     +550.3            +4.8             +216.8            +1.4
shift  SS     +5,787.2          +17.9            +5,252.7          +22.8
shift  TT     +5,846.9          +11.8            +5,380.1          +10.4
shift  FF     +5,878.3          +4.8             +5,466.8          +1.4
====== ====== ================= ================ ================= ================

Flat timing across both levels (``flow/flat_timing.sh``, every copy's parasitics, 5% OCV):

====== ====== =========== ========== ====================
mode   corner setup (ps)  hold (ps)  setup failing points
====== ====== =========== ========== ====================
func   SS     -3.7        +21.2      1 (``u_part7`` scan chain 2 out to ``scan_out[51]``)
func   FF     +214.2      +1.4       0
func   TT     +126.4      +10.4      0
mbist  SS     -3.7        +21.2      1 (as in func)
mbist  FF     +214.2      +1.4       0
shift  SS     +5,246.3    +21.2      0
shift  FF     +5,464.2    +1.4       0
====== ====== =========== ========== ====================

The one flat miss is the path that the top's own sign-off reads at +2.7 ps through the partition's view: flat timing
sees the partition's real wire to its ``scan_out`` pin where the view has only an arc.

Misses at the top
~~~~~~~~~~~~~~~~~

* structure: 14 AHB-Lite input bits that the register file never reads (``ahb_addr[1:0]``, ``ahb_trans[0]``,
  ``ahb_burst``, ``ahb_prot`` and four ``ahb_wdata`` bits that no register holds) were not listed. They are now under
  ``[[allow]]`` with the interface description's reasons.
* electrical: 20 pins over the slew limit at SS, the worst ``test_mode`` at 723.5 ps (limit 320). ``test_mode`` is held
  by case analysis in every mode, which hides its net from the flow's repair, and it feeds clock gates across the die.
  The ECO stage now runs ``repair_design`` with that case analysis lifted (run 10).
* ir: 5.63% on VDD and 5.20% on VSS at the top, reported at each partition instance's own point (``u_part4`` at 65.2,
  171.7 um). The west column's partitions read 35.5 mV of drop and the mirrored east column's 24 mV. Not fixed: the
  top's grid was not changed in these runs, and the split check fails with it.
* record: ``runs/signoff.csv`` had no row for ``frombork_sdm``.

Run 10: the top's slew ECO
--------------------------

From run 9's routed top, the ECO stage with ``repair_design`` found 17 slew and 1 capacitance violation, inserted 16
buffers and resized one cell (32 nets changed), and routed the whole top again from the guides: 0 violations after
the router's last pass. The partition's ECO on its own routed database changes nothing (``eco: 0 nets changed``), so
the partition of run 9 stands. GDS and parasitics were written by the stage commands, and the top signed off with
``signoff run signoff/frombork_sdm.toml -j 6 --record``.

The verdict was SIGNOFF FAIL with 26 checks passed. structure now passes with the listed inputs, and the record row
was written (``runs/signoff.csv``, 18 figures). Slew at SS fell from 20 pins to 6, the worst now the D pin of
``llr_data[111]`` at 379.9 ps (limit 320), and slew at TT passes. IR drop is unchanged and still fails. levels failed
only because this run read the partition's report of run 7 in the working build, whose verdict was FAIL on its stale
pending row; in run 9 the partition's report was SIGNOFF PASS and levels passed. Setup (+15.7 ps at SS) and hold
(+1.6 ps at FF), DRC, LVS and routing passed. The ECO was not repeated for the last 6 pins, which stay in ``signoff/pending``.

