==========
ECO rounds
==========

Timing ECO to 1.25 ns
=====================

The ECO takes the frozen 1.30 ns database to 1.25 ns in rounds. A round is the scripts of ``eco/`` run by
``make eco`` (repair, detailed routing of the changed nets, fill and views), followed by the project's own check
of its limits and a whole ``signoff run signoff/ogd_eco.toml``, whose equivalence and frozen checks compare it
with the RTL, the synthesized netlist and the frozen database. Rounds stop at the first one that passes.

Each count is against the frozen database's 83,157 logic cells (fill and taps left out). The kinds are those of
``eco/check.tcl``: a swapped cell changed only its threshold flavour, a resized one its size, and clock buffers
are touched cells that drive a clock net. Slacks and drops are sign-off's.

=================================== ======================== ========================
figure                              r09, round 1 on r08      r11, round 1 on r11
=================================== ======================== ========================
frozen database                     r08 (``5752ad9``)        r11 (``14d9ea7``)
setup at SS, FF                     +26.2 ps, +341.4 ps      +25.6 ps, +346.1 ps
hold at SS, FF                      +19.5 ps, +3.9 ps        +27.9 ps, +8.0 ps
added                               117                      44
resized                             2                        2
flavour-swapped                     46                       48
moved, removed                      0, 0                     0, 0
clock buffers                       0                        0
touched in all (limit 4%)           165 (0.20%)              94 (0.11%)
nets routed again (sign-off)        408                      270
SLVT share (limit 32%)              0.23%                    0.15% (122 cells)
drop VDD, VSS                       2.008%, 1.82%            1.25%, 1.58%
drop with bumps at 20 um phase      .                        1.38%, 1.53%
equivalence, frozen                 pass, pass               pass, pass
sign-off verdict                    SIGNOFF FAIL (drop)      SIGNOFF PASS
=================================== ======================== ========================

The r09 round ran on the r08 database, which the r11 rebuild replaced. Its counts of resized and swapped cells
were split from its own database with the present ``eco/check.tcl``. Round 1 of r11 passed, so no second round
was run.

Timing ECO to 1.20 ns
=====================

The 1.20 ns ECO (the 833 MHz grade) takes the same frozen database to 1.20 ns under the same rules, in rounds of
its own in ``build/ogd/eco_833/``: ``make eco_833_repair`` (``eco/repair_833.tcl``), then routing, finish and the
own check with the 1.25 ns ECO's scripts (``make eco_833``), and ``signoff run signoff/ogd_eco_833.toml``. Its
repair margin is 5 ps (the reason is in ``eco/eco_833.mk`` and runs/r13). Counts and kinds are as above, against
the frozen database's 83,157 logic cells; the area added is that of the repair's own count against the 41.9 um2
left under 54% of the L core. Slacks and drops are sign-off's.

=================================== ====================================================
figure                              r13, round 1 on r11
=================================== ====================================================
start database                      frozen 1.30 ns, r11 (``14d9ea7``)
round's scripts                     ``dfe9b5b``
setup at SS, FF                     +4.7 ps, +355.2 ps
hold at SS, FF                      +27.9 ps, +8.0 ps (func and shift alike)
added                               44 (hold buffers)
resized                             13
flavour-swapped                     140
moved, removed                      0, 0
clock buffers                       0
touched in all (limit 4%)           197 (0.24%)
cell area added                     3.5 um2 of 41.9 um2
routed utilization (limit 54%)      53.9% (20,409 of 37,865 um2)
nets routed again (sign-off)        498
SLVT share (limit 32%)              0.26% (213 cells)
drop VDD, VSS                       1.28%, 1.61%
drop with bumps at 20 um phase      1.40%, 1.56%
equivalence, frozen                 pass, pass
sign-off verdict                    SIGNOFF PASS (with ``--record``, then ``--release`` at ``4b3e8f8``)
=================================== ====================================================

Round 1 repaired with threshold swaps and sizing alone and reached the margin, so no second round was run and no
clock was moved.
