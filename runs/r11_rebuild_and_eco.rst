================================================
r11: rebuild with the denser grid, and the ECO
================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``14d9ea7`` on main, with an
empty build folder. While it ran, the clone was moved forward to ``c8cf676`` (the view scripts) and ``adf8d04`` (the
pending list emptied), neither of which touches an input of a flow or ECO stage, so no stage ran twice. The
flow took 66 minutes from synthesis to the final views. It carries the grid and hold margin of the r10 trials:
core M5 straps every 5.4 um, SRAM M5 straps every 1.35 um, the M8 and M9 mesh 1.7 um wide, and flow hold repair
at 10 ps.

1.30 ns
=======

============================== ================ ================
figure                         r08              r11
============================== ================ ================
setup slack, SS                +49.1 ps         +39.4 ps
hold slack, FF                 +2.4 ps          +5.2 ps
hold slack, TT and SS          +8.8, +18.1 ps   +14.4, +22.9 ps
routing violations, DRC        0, 0             0, 0
cell area                      11,763 um2       11,868 um2
placed cells                   81,716           83,157
hold buffers, tree and route   3,023 + 345      4,464 + 347
utilization of the L core      53.6%            53.9%
clock skew, port skew          48 ps, 16 ps     47 ps, 15 ps
IR drop, VDD                   1.94% (13.6 mV)  1.23% (8.6 mV)
IR drop, VSS                   1.78% (12.5 mV)  1.55% (10.9 mV)
power at TT                    89.7 mW          89.8 mW (61.8 mW in the SRAMs)
============================== ================ ================

The sign-off run (18 minutes) gave, in its own words::

    SIGNOFF PASS ogd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. The new die area goal of the locked limits passed (47,830 um2). The
utilization is that of ``make check_routed`` (``scripts/check_floorplan.py`` on the final DEF, fill left out),
against 54%.

Detailed routing took 39 minutes and ended its regular passes with one violation, which its stubborn-tile passes
then cleared. Hold at FF improved from +2.4 to +5.2 ps for 1,400 more hold buffers, and setup lost 10 ps to them,
with 39 ps left. The worst hold path in the flow's own extraction is ``scan_in[11]`` into the scan input of
``lane[2].u_lane.u_map.word_valid[68]`` at +4.9 ps, which is under the 5 ps aim by 0.1 ps there. The scan input
ports get no extra repair uncertainty, unlike the functional port registers.

.. image:: r11_ir_vdd.png
.. image:: r11_ir_vss.png

1.25 ns
=======

The ECO's one round (``make eco``) ran on the r11 database. It started at -10.6 ps of setup on the flow's
extraction at 1.25 ns, reached +25.2 ps with threshold swaps and sizing alone, and repaired hold to +8.0 ps with 44
buffers. Detailed routing of the 93 changed nets took 27 minutes to 0 violations. The round's figures, beside
those of r09, are in the ECO rounds table.

============================== ================ ================
figure                         r09              r11
============================== ================ ================
setup slack, SS                +26.2 ps         +25.6 ps
hold slack, FF                 +3.9 ps          +8.0 ps
hold slack, TT and SS          .                +15.4, +27.9 ps
cells touched (limit 4%)       165 (0.20%)      94 (0.11%)
SLVT share (limit 32%)         0.23%            0.15%
IR drop, VDD                   2.008% (14.1 mV) 1.25% (8.8 mV)
IR drop, VSS                   1.82%            1.58% (11.1 mV)
IR drop, bumps at 20 um phase  .                1.38% VDD, 1.53% VSS
power at TT                    91.8 mW          91.8 mW (62.7 mW in the SRAMs)
routed utilization             .                53.9%
============================== ================ ================

Its sign-off run gave::

    SIGNOFF PASS ogd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen passed with 44 cells added, 50 resized (48 of them threshold swaps), none moved or removed and 270 nets
rerouted. The drop with the bump lattice at a 20 um phase comes from ``signoff run --only ir`` on a copy of the
configuration that includes feed points written by ``scripts/bump_sources.py --first 20`` into the build folder,
with its own ``--out``. Those feed points are not committed.

.. image:: r11_eco_ir_vdd.png
.. image:: r11_eco_ir_vss.png

Views and own checks
====================

``make views`` built and checked the views of both revisions in 5 minutes: all 400 pins agree between LEF,
netlist and layout, both Liberty models read with every port, and every worst slack and every slack through a port
agreed within 0.001 ps between the standalone and the project's constraints, in both modes at both corners. Scan
shift (16 chains), the floorplan check on the placed and the routed layout, the scan chain check, the bump feed
points, the ECO room (worst slack -10.6 ps at 1.25 ns before the ECO, on paths through 108 cells) and the ECO's
own limits check all passed.

What failed
===========

``make signoff`` exited with status 1. In this run it built the ECO beside the 1.30 ns sign-off run, and the ECO's
detailed routing was killed for memory (the two took the machine's 47 GB). The recipe went on, and the ECO's
sign-off target routed it again alone, so every later step ran on a whole ECO database. The recipe now runs them
one after the other (``d727098``).

Release runs
============

With the clone at ``3727d80`` (``runs/signoff.csv`` of this run committed), ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release`` rebuilt no stage, ran both release runs each into its
own folder and every own check again, and exited with status 0 after 38 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Scan shift through the ECO's netlist was not part of ``make signoff`` in these runs. It was added afterwards as
``make eco_scan_shift`` and run on the r11 ECO database in the same clone: all 16 chains shift.
