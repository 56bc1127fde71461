==========================
Diopside-OGD release notes
==========================

Release 1.3
===========

Release 1.3 mends ``CTRL.enable`` for a slice whose header the port took before the write of 0 took effect. Such
a header waited in the input register, since the dispatcher took headers only while the enable was 1, and
``STATUS`` bit 0 did not show it, so a host that saw the block idle could lose that slice to a core reset. Now
every slice whose first beat ``s_axis`` has taken runs to its end, and ``STATUS`` bit 0 is 1 from that beat until
the slice's closing beat enters the point stream's output register. The RTL changed, so all three revisions were
built again and signed off under the same limits.

What changed
------------

- RTL (``85e77af``): the dispatcher takes a header whenever no slice is open, whatever ``CTRL.enable`` says, since
  the port alone holds back the next slice while the enable is 0. A 2-bit count in ``rtl/ogd.sv`` holds the
  headers that the input register has taken and the dispatcher has not (at most its two entries), and ``STATUS``
  bit 0 is the open slice or a nonzero count. Bit 0 therefore also stays 1 between a slice's close and the
  dispatcher taking the next header, where it fell for a cycle before. ``s_axis_tready`` still comes from a flop,
  and the throughput is unchanged (484 nodes per 1,000 cycles).
- The testbench clears the enable in its ``registers`` run once the port has taken the next slice's header, polls
  ``STATUS`` until bit 0 falls and requires that slice to have closed; its ``core_reset`` run waits for every
  slice whose header was taken before it resets the core. Release 1.2's RTL fails both runs, in four and in three
  lanes; this release passes all 16 bench items.
- Flow (``082db74``): the 16 registers behind the scan inputs get the port registers' extra hold uncertainty while
  repairing, since their input delay refers to a register's clock arrival, which sign-off's extraction put
  6.5 ps earlier than the flow's. Without it the first build of this release missed hold at FF by 5.3 ps from
  ``scan_in[11]`` (run r18).
- Flow (``0dacaa3``): the scan enable gets a buffer tree by location before electrical repair
  (``flow/fanout_tree.tcl``: groups of 24 loads, one buffer at each group's centre, level by level). Repair alone
  had spent 1,557 buffers and 278 um2 on its 14,022 loads, and the first build came out 2 um2 over the 54%
  utilization of the L core (run r18). In r20 the tree and what repair added to it are 625 buffers of 57.5 um2,
  and the routed layout has 215 um2 of room under the limit.
- ``flow/final.tcl`` (``b103b69``) renames a net that shares an instance's name before the final views are
  written, since the scan enable tree names its nets after their buffers and a Verilog netlist does not allow that.
- 1.20 ns ECO (``b6e8b64``, ``de547a2``): the repair works to a 10 ps setup margin, up from 5, since detailed
  routing took 4.9 ps of the slack at global route in release 1.2. It also removes the wires of the nets that
  ``eco/reroute_833.txt`` lists, so that detailed routing plans their pins: r20's first 1.20 ns route stopped on a
  pin of an untouched net that an optimization pass had ripped up (DRT-1231).
- Interface page: the ``STATUS`` row and "Where requests meet" say that every slice whose first beat ``s_axis``
  has taken finishes after the enable falls. The integration notes no longer list a header that waits unseen.
- The 1.25 ns ECO script ran unchanged on the new layout. No ECO script or patch became obsolete.

Release run
-----------

The first build of release 1.3 (r18), from an empty build folder at ``85e77af``, failed: sign-off found a hold
miss of 5.3 ps at FF from ``scan_in[11]``, and the routed layout was 2 um2 over the 54% utilization of the L core.
The fixes above followed, and the release build r20 ran in a fresh clone. It took r18's stages up to global
placement, which the fixes leave as they were and which a build of ``0dacaa3`` from an empty build folder matched
byte for byte, and built every later stage again. Each target that ``make signoff`` runs after the flow was then
run on its own with ``NUM_THREADS=8``, ``SIGNOFF_OUT=build/signoff/release_1_3`` and ``--release`` for each
sign-off run, the light ones beside the routes where memory allowed::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 17 of 17 in each, against ``runs/signoff.csv`` (release 1.2's figures), and every own check passed
on all three revisions (run r20). CI (``bash .ci/run`` with HOME set to a new, empty folder) passed in a fresh
clone of ``de547a2``, the last commit before the release documents, in 13 min 0 s, with a placed DEF equal to the
release build's. ``runs/signoff.csv`` was then renewed from the same databases by one run of each revision with
``--record`` and ``--only bench,size,placement,routing,power,slack,constrained,exceptions``. The figures, against
release 1.2's:

=================================== ======================= ======================= =======================
figure (release 1.2 in brackets)    1.30 ns                 1.25 ns                 1.20 ns
=================================== ======================= ======================= =======================
setup at SS                         +45.9 ps (+43.9)        +25.6 ps (+28.4)        +9.3 ps (+1.0)
hold at FF                          +6.5 ps (+5.7)          +8.0 ps (+7.5)          +8.0 ps (+7.5)
cells touched by the ECO            .                       99 (190)                199 (238)
SLVT cells                          116 (42)                176 (128)               266 (171)
drop VDD, VSS, committed bumps      1.24%, 1.55% (equal)    1.25%, 1.58% (equal)    1.28%, 1.61% (equal)
drop VDD, VSS, 20 um phase          1.36%, 1.51% (equal)    1.38%, 1.53% (equal)    1.40%, 1.56% (equal)
routed utilization                  53.4% (54.0%)           53.4% (54.0%)           53.4% (54.0%)
power at TT                         89.9 mW (89.6)          92.0 mW (91.6)          94.2 mW (93.9)
logic cells, placed cells           70,607, 82,734          70,607, 82,766          70,607, 82,766
                                    (70,471, 83,357)        (70,471, 83,427)        (70,471, 83,427)
four-state reset check              pass                    same RTL                same RTL
=================================== ======================= ======================= =======================

Release 1.2
===========

Release 1.2 mends the input port. Before it, the input register took the next slice's header and its dealing beat
whatever ``CTRL.enable`` said, since the enable acted only in the dispatcher behind it. A host that cleared the
enable and saw ``STATUS`` idle could then lose those two beats to a core reset, and the rest of the slice with
them. Now ``s_axis_tready`` stays low for a beat in a slice header's place while ``CTRL.enable`` is 0. The RTL
changed, so all three revisions were built again from an empty build folder and signed off under the same limits.

What changed
------------

- RTL (``de6beb5``): a flop at the port tracks whether the next beat takes a slice header's place (from a core
  reset and after each ``tlast``), and the input register's ready stays low for such a beat while the enable is
  0. ``s_axis_tready`` still comes from a flop. The dispatcher still takes a header only while the enable is 1.
- The testbench counts the beats taken at ``s_axis`` during the ``registers`` run's two ``CTRL.enable`` steps. The
  RTL of release 1.1.2 fails that run with two beats taken at each step; release 1.2 passes all 12 bench runs,
  with the workload at 484 nodes per 1,000 cycles as before.
- Interface page: the ``CTRL`` row and "Where requests meet" say what the enable holds back, and the ``STATUS``,
  ``ERROR`` and ``DISCARDS`` rows say exactly what they show and count.
- Specification, Resets and clocks: a register port reset clears both sides of the register bridge; the first
  ``s_axis_tready`` and the first sampled ``reg_req`` come at the fifth rising edge of their clock after the
  reset rises; the beats that pass while a core reset takes effect are points of the cut packet. Stream errors:
  when an overlong segment payload is found, and what the dispatcher discards after an error found once it has
  taken the slice's ``tlast``.
- Integration notes: ``clk`` must run at 100 MHz or faster, since with a much slower ``clk`` the two sides of the
  register bridge can leave a short ``reg_rst_n`` pulse at different times; a beat of a slice cut by a core reset
  with the marker in [31:0] is taken as a slice header; the header that can wait unseen in the input register is
  listed.
- Floorplan page, Throughput: a depth swap costs a lane about 9 cycles and a subtree start about 8 (run r17).

Release run
-----------

In a fresh clone of ``de6beb5`` with a new, empty build folder, each target that ``make signoff`` runs was run on
its own with ``NUM_THREADS=8``, ``SIGNOFF_OUT=build/signoff/release_1_2`` and ``--release`` for each sign-off run,
the light ones beside the routes where memory allowed (run r17). The flow took 1 h 17 min to the final 1.30 ns
database, and the whole build 3 h 33 min of wall time (4 h 39 min of steps, since some ran side by side)::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 17 of 17 in each, against ``runs/signoff.csv`` (release 1.1.1's figures), and every own check
passed on all three revisions. The figures, against release 1.1.2's:

=================================== ======================= ======================= =======================
figure (release 1.1.2 in brackets)  1.30 ns                 1.25 ns                 1.20 ns
=================================== ======================= ======================= =======================
setup at SS                         +43.9 ps (+44.9)        +28.4 ps (+24.3)        +1.0 ps (+3.0)
hold at FF                          +5.7 ps (+6.3)          +7.5 ps (+8.2)          +7.5 ps (+8.2)
cells touched by the ECO            .                       190 (114)               238 (202)
SLVT cells                          42 (76)                 128 (142)               171 (218)
drop VDD, VSS, committed bumps      1.24%, 1.55% (1.23,     1.25%, 1.58% (equal)    1.28%, 1.61% (equal)
                                    1.55)
drop VDD, VSS, 20 um phase          1.36%, 1.51% (equal)    1.38%, 1.53% (equal)    1.40%, 1.56% (equal)
routed utilization                  54.0% (53.9%)           54.0% (53.9%)           54.0% (53.9%)
power at TT                         89.6 mW (89.8)          91.6 mW (91.8)          93.9 mW (94.1)
logic cells, placed cells           70,471, 83,357          70,471, 83,427          70,471, 83,427
                                    (70,088, 83,157)        (70,088, 83,201)        (70,088, 83,201)
four-state reset check              pass                    same RTL                same RTL
=================================== ======================= ======================= =======================

After the release runs, ``runs/signoff.csv`` was renewed from the same databases by one run of each revision
with ``--record`` and ``--only bench,size,placement,routing,power,slack,constrained,exceptions``. Its figures equal
those of the release runs. CI (``bash .ci/run`` with HOME set to a new, empty folder, in a fresh clone of the
release documents' first commit, ``c67b8f3``) passed in 17 min 55 s, with a placed DEF equal to the release
build's.

The synthesized netlist has 383 more logic cells than release 1.1.2's. The mend itself is one flop and a few gates
in the RTL, so most of the difference comes from synthesis mapping the changed design differently. Routed
utilization is now 54.0% in all three revisions, with 18 um2 of room at 1.30 ns and 13 um2 in the ECO revisions.
The ECOs touched more cells than in release 1.1.2: each added 70 cells (44 before), and placing them moved 32 and
34 cells.

Release 1.1.2
=============

Release 1.1.2 makes ``make signoff`` the one command that remakes every figure of the hand-off table, and takes
the current build machine as the release's build machine. Nothing in the design changed: no RTL, constraint,
floorplan, flow or ECO script, and no stage key or sign-off configuration.

What changed
------------

- ``make signoff`` runs the four-state reset check (``make fourstate``, 2 s), which ``make ci`` runs too.
- The 1.25 ns revision gets the floorplan check with its routed utilization (``make eco_routed``) and the scan chain
  check (``make eco_chains``). One make macro gives these two checks to all three revisions.
- Every revision gets the sign-off command's drop check with the bump lattice at a 20 um phase (``make
  drop_phase``, ``make eco_drop_phase``, ``make eco_833_drop_phase``), from one make macro. It writes a copy of
  the revision's configuration that includes the feed points of that phase into the revision's build folder, and
  fails if the copy does not.
- ``make views`` runs at most four sessions, each with an equal share of ``NUM_THREADS``, so it never asks for more
  threads than that. The views of the 1.30 ns revision were equal byte for byte either way (runs/r15).
- The views and the stages take their OpenROAD command line from one Makefile function.
- ``runs/r15_sha256.txt`` and ``runs/r16_sha256.txt`` list the SHA-256 of every database of the release, of the
  tools and of the kit files.

The build machine
-----------------

The first release run of these recipes, r15, rebuilt the 1.30 ns flow from an empty build folder on the current
build machine. Up to global routing its figures equal release 1.1.1's, but its detailed routes differ, and so do
every figure read after routing and the 1.25 ns ECO that starts from it. Global routing, detailed routing and
finish each repeat themselves byte for byte on that machine, and the stage inputs are those of release 1.1.1, so
the difference comes from the machine (runs/r15). Which part of it differs is not known, since release 1.1.1
recorded no hashes and its build is gone. The release figures are therefore this machine's, and the hashes of
its databases, tools and kit files are committed with the release.

Release run
-----------

``make signoff NUM_THREADS=8 OGD_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release ECO833_SIGNOFF_FLAGS=--release
SIGNOFF_OUT=build/signoff/release_1_1_2`` ran in a fresh clone of ``713075d`` on r15's build folder (run r16). No
stage of the 1.30 ns flow and not the 1.25 ns repair ran again; the 1.25 ns route and finish, the whole 1.20 ns ECO
and every view did. It exited with status 0 after 5 h 30 min::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 17 of 17 in each, and every own check passed on all three revisions. The figures, against release
1.1.1's:

=================================== ======================= ======================= =======================
figure (release 1.1.1 in brackets)  1.30 ns                 1.25 ns                 1.20 ns
=================================== ======================= ======================= =======================
setup at SS                         +44.9 ps (+39.4)        +24.3 ps (+25.6)        +3.0 ps (+4.7)
hold at FF                          +6.3 ps (+5.2)          +8.2 ps (+8.0)          +8.2 ps (+8.0)
cells touched by the ECO            .                       114 (94)                202 (197)
SLVT cells                          76 (76)                 142 (122)               218 (213)
drop VDD, VSS, committed bumps      1.23%, 1.55% (equal)    1.25%, 1.58% (equal)    1.28%, 1.61% (equal)
drop VDD, VSS, 20 um phase          1.36%, 1.51% (not run)  1.38%, 1.53% (eq., r11) 1.40%, 1.56% (equal)
routed utilization                  53.9% (equal)           53.9% (equal, r11)      53.9% (equal)
power at TT                         89.8 mW (equal)         91.8 mW (equal)         94.1 mW (equal)
four-state reset check              pass (run on its own)   same RTL                same RTL
=================================== ======================= ======================= =======================

Setup at 1.20 ns is the figure that moved most: its ECO repaired to a 5 ps margin at global route, and detailed
routing took 2 ps of it.

The release run ran on ``713075d``, and the tag ``v1.1.2`` is on the commit that holds this release's documents,
``28af692``. Between the two only documents and run records changed.

CI (``bash .ci/run`` with HOME set to a new, empty folder, in a fresh clone of ``28af692``) passed in 35 min 4 s.
Its placed DEF equals that of the release build byte for byte. A first attempt under ``env -i`` with a bare PATH
failed at once, since the sign-off command finds the SRAM's model in the kit through the machine's ``FLOW_HOME``:
CI needs the machine's kit settings, and only HOME may be empty.

Release 1.1.1
=============

Release 1.1.1 rebuilds all three revisions from an empty build folder and brings the hand-off documents to their
final form. Nothing in the design changed: the RTL, constraints, floorplan, grid, placement, clock tree and routing
settings are those of release 1.1, and every stage key of the 1.30 ns flow is unchanged.

What changed
------------

- ``eco/repair.tcl`` takes the frozen timing session, hold repair, placement of the changed cells, rerouting and
  reports from ``eco/round.tcl``, as ``eco/repair_833.tcl`` does, so both ECO grades run one round script. The
  1.25 ns ECO run again from the r11 build with the new script gave a netlist, DEF and databases equal byte for
  byte to those of r11, with the SPEF and GDS differing only in their time stamps. The 1.20 ns repair stage gave a
  database equal to r13's.
- ``signoff/ogd_common.toml`` holds what the three sign-off configurations share (the design description, the
  SRAM, scan insertion, clock crossings, allowed netlist structures and port entries). Each configuration keeps
  its own files, frozen start, power workload and modes. ``signoff validate`` passes on all three, and ``signoff
  run --only lock,design`` gives the same items as with the configurations of release 1.1.
- The README is in its hand-off form, with one layout picture. The known limitations, the repository layout and
  the full command list moved to the integration notes.
- The floorplan page describes the logic regions as placed and explains the empty area at the southwest of the
  corner square (2,799 um2, run r14), which costs no routing, timing or drop. Design review R10 names that run.

Release run
-----------

``make signoff NUM_THREADS=8 OGD_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release ECO833_SIGNOFF_FLAGS=--release
SIGNOFF_OUT=build/signoff/release_1_1_1`` ran in a fresh clone of ``2a0b120`` with a new, empty build folder
(run r14). It rebuilt every stage of the three revisions and exited with status 0 after 3 h 41 min::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 17 of 17 in each, and every own check passed on all three revisions. Every database, netlist and DEF
equals that of r11 (1.30 ns, 1.25 ns) or r13 (1.20 ns) byte for byte, and the SPEF and GDS files differ only in
their time stamps. The figures equal those of release 1.1: setup +39.398, +25.631 and +4.716 ps and hold +5.242,
+8.003 and +8.005 ps at 1.30, 1.25 and 1.20 ns. The run ran on ``2a0b120``, and the tag ``v1.1.1`` is on the commit
that holds this release's documents, ``7356fb2``. Between the two only documents and run records changed, and no
stage key.

CI (``bash .ci/run`` with an empty HOME, in a fresh clone of ``7356fb2``) passed in 35 min 14 s. It ran
``signoff run --only lock,design,bench,coverage,mutants`` (all five passed, with the two listed control mutants
surviving and 484 nodes per 1,000 cycles), ``signoff validate`` on both ECO configurations, the bin order proof,
the flow through placement, the early sign-off run on the placed database (lock, placement, exceptions,
constrained and sdc passed), the floorplan check (51.9% placed utilization, as in r14), the bump check and the 24
tests of the project's own checks. The placed picture drawn from CI's placed database equals
``runs/ogd_layout.png`` byte for byte.

The four-state reset check is not part of ``make signoff``, and passed on its own at ``2a0b120``. This is now
listed among the known limitations, with the unstable order of two hold groups in one Liberty model that the
rebuild showed (runs/r14).


Release 1.1
===========

Release 1.1 adds a third revision, the 833 MHz grade with ``clk`` at 1.20 ns, for chips whose volumetric stream
rate calls for more than 800 MHz. It is a timing ECO on the frozen 1.30 ns database under the rules of the 1.25 ns
ECO, and its sign-off limits are the specification's with the core clock at 1.20 ns. The RTL, constraints, flow and
1.25 ns ECO inputs are those of release 1.0, and every stage key of the 1.30 ns and 1.25 ns revisions is unchanged,
so both rebuild bit for bit and their figures and record rows stand.

What changed
------------

- ``eco/repair_833.tcl`` repairs the frozen database at 1.20 ns with a 5 ps setup margin and an 8 ps hold margin,
  in its own build folder ``build/ogd/eco_833/``. It lists the start cells from the frozen database, prints the area
  that each step adds against the room left under 54% of the L core, and fails at global route over the touch,
  SLVT or utilization limit. Routing, finish and the limits check are the 1.25 ns ECO's scripts, and both ECOs'
  stages come from one make macro; the 1.25 ns stage keys are unchanged.
- ``signoff/ogd_eco_833.toml`` signs the revision off with its locked limits (the specification's at 1.20 ns), the
  frozen check against the 1.30 ns database, and the workload's power at 1.20 ns.
- ``make signoff`` builds and signs off all three revisions, with the new one's own checks: the ECO limits, the
  floorplan check and utilization on its routed layout, its scan chains and scan shift, the drop with the bump
  lattice at a 20 um phase (``make eco_833_drop_phase``), and its hand-off views with the views check. Each
  revision takes its own sign-off flags (``OGD_SIGNOFF_FLAGS``, ``ECO_SIGNOFF_FLAGS``, ``ECO833_SIGNOFF_FLAGS``),
  and a failed own check of one revision no longer keeps the next revision's sign-off run from starting.
- ``make eco_833_paths`` groups the paths below the repair margin by their registers, with clock arrivals with and
  without derates; ``make eco_room ECO_PERIOD_PS=...`` measures the room at any period.
- CI reads both ECO configurations with ``signoff validate``, and its lock check covers the new limits.
- The design review gains the four findings of the review of the 1.20 ns plan (E1 to E4).

The 1.20 ns ECO
---------------

One round (runs/r13) reached 1.20 ns with threshold swaps and sizing alone, then hold repair, and moved no clock:

================================ ======================================================
figure                           1.20 ns, r13 round 1
================================ ======================================================
sign-off verdict                 SIGNOFF PASS (with ``--record``)
setup slack at SS                +4.7 ps (lane 2's input window into ``u_decoder.window``)
hold slack at FF (SS)            +8.0 ps (+27.9 ps), the same in shift mode
cells touched                    197 (0.24%): 140 flavour-swapped, 13 resized, 44 hold
                                 buffers, no clock buffer
SLVT share                       0.26% (213 cells)
cell area added, utilization     3.5 um2, 53.9% of the L core
static drop VDD, VSS             1.28%, 1.61%
drop with bumps at 20 um phase   1.40%, 1.56%
power at TT, workload at 1.20    94.1 mW (63.8 mW in the SRAMs)
================================ ======================================================

The failing paths at 1.20 ns on the frozen database were the bin decode loop (161 endpoints, worst -60.6 ps), the
input window (24, -39.0 ps) and the configuration fan-out from ``cfg_depth`` to every lane (290, -37.4 ps), with
the loop's launch clock 24 ps later than its capture clock without derates. They ran through 2,625 cells, and the
repair swapped or resized 153 cells.

What ships
----------

Besides the two revisions of release 1.0, as listed there: the 1.20 ns ECO's scripts (``eco/repair_833.tcl`` with
``eco/round.tcl``), its database ``build/ogd/eco_833/final.odb`` and its views in ``build/ogd/eco_833/views/``, and
``signoff/ogd_eco_833.toml`` with its locked limits. The integration notes say which revision serves which clock.

Release runs
------------

``make signoff NUM_THREADS=8 OGD_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release ECO833_SIGNOFF_FLAGS=--release
SIGNOFF_OUT=build/signoff/release_1_1`` ran in a clean clone of the release commit ``4b3e8f8``, tagged ``v1.1``,
with each configuration's sign-off in its own folder under ``SIGNOFF_OUT``. Its build folder held the r11 databases
of the 1.30 ns and 1.25 ns revisions, whose stage keys were all unchanged, and no 1.20 ns stage: make rebuilt the
1.20 ns ECO's repair, routing and finish stages and its views, and no stage of the other two. The rebuilt 1.20 ns
netlist and DEF equal those of r13 byte for byte, and its SPEF and GDS differ only in their time stamps. The run
exited with status 0 after 97 minutes::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 17 of 17 in each. Every own check passed on all three: scan shift through every chain of the three
netlists, the floorplan check on the placed layout and on the 1.30 ns and 1.20 ns routed layouts, the scan chain
checks, the bump feed points, the ECO room at 1.25 ns, both ECOs' limits, the drop of the 1.20 ns layout with the
bumps at a 20 um phase (1.4036% VDD, 1.5571% VSS) and the views of all three. The figures equal those recorded:
setup +39.398, +25.631 and +4.716 ps and hold +5.242, +8.003 and +8.005 ps at 1.30, 1.25 and 1.20 ns. CI (``bash
.ci/run`` with an empty HOME in a fresh clone of the release commit) passed in 951 seconds.

New weak points
---------------

- Setup at 1.20 ns is +4.7 ps, the least of the three revisions, so a chip whose flat timing reads the block's
  paths a few ps slower than the block alone meets 833 MHz with little to spare.
- ``eco/repair.tcl`` keeps its own copy of the placement and rerouting steps that ``eco/round.tcl`` now holds,
  since it keys the signed-off 1.25 ns ECO, and ``signoff/ogd_eco_833.toml`` repeats most of
  ``signoff/ogd_eco.toml``.

Every weak point of release 1.0.1 stands.

Release 1.0.1
=============

Release 1.0.1 changes tests, CI and documents only. The RTL, constraints, flow and ECO scripts are those of release
1.0, so the layout of both revisions did not change. Both release runs took the r11 databases, and make rebuilt no
stage, because no stage's inputs changed.

What changed
------------

- The specification gains a verification section with the test plan, the rule that each bench run checks, and
  the reasons that the two surviving mutants can't be caught.
- ``make prove_bin_order`` proves that the bins of every node fire in the order 0 to 7 and that ``prior`` is 0 at
  every bin 0, and CI runs it.
- The bench, its runs and the test cases are unchanged. The mutant draw and its verdicts are those of 1.0.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release_1_0_1`` ran in a clean clone of the
release commit, tagged ``v1.0.1``, whose build folder held the r11 databases. It rebuilt no stage, reran both
sign-off runs, each into its own folder, and every own check, and exited with status 0::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure but the simulation's run time equals that of release 1.0 (setup +39.398 ps and hold
+5.242 ps at 1.30 ns, setup +25.631 ps and hold +8.003 ps at 1.25 ns), so ``runs/signoff.csv`` is not renewed.

Mutants that survive
--------------------

Both survivors of 1.0 remain, 18 of 20 control mutants are caught against a bar of 14, and neither can be
caught by a correct test.

- Mutant 95 changes only context 29 of lane 0, the context of bin 0 with ``prior`` set, 3 occupied facing
  neighbors and 2 agreeing axes. Bin 0 is the first bin of a node, so ``prior`` is always 0 there, and the 16
  contexts of bin 0 with ``prior`` set are never selected or updated. The sign-off command's own proof of this
  mutant ends undecided, and ``make prove_bin_order`` proves the property that it rests on.
- Mutant 98 resets the point merge's ``last_lane`` to 1 instead of 0, which changes only the order in which
  waiting lanes are served after a reset. The specification lets beats of different subtrees interleave in any order
  and states no bound on how long a lane waits, so a test that caught it would reject a correct design.

New weak point
--------------

The netlist keeps 10 contexts a lane that are never selected, those of bin 0 with ``prior`` set, which is 280
flops with their load enables. The RTL is frozen, so they stay. Every other weak point of release 1.0 stands, with
the survivors' entry replaced by the reasons above.

Release 1.0
===========

Release 1.0 hands the octree geometry decoder ``ogd`` to chip integration as one flat hard block in two revisions
of one floorplan: the 1.30 ns database, and the 1.25 ns database that a timing ECO makes from it. Both come from
one ``make signoff`` run (r11) in a clean clone of commit ``14d9ea7``. Later commits up to the release commit,
tagged ``v1.0``, add the view scripts and change documents, run records and the steps of ``make signoff`` (their
order, and a scan shift through the ECO's netlist), and no input of a flow or ECO stage.

What ships
----------

The chip team receives the repository at the release commit and builds both revisions with ``make signoff``. The
views are built by make and not committed.

============================ ==================================================================================
item                         where
============================ ==================================================================================
RTL, testbench, model        ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
constraints                  ``constraints/func.sdc`` and ``constraints/shift.sdc``
1.30 ns database and views   ``build/ogd/final.odb``, views in ``build/ogd/views/``
1.25 ns ECO and its views    scripts in ``eco/``, database ``build/ogd/eco/final.odb``, views in
                             ``build/ogd/eco/views/``
sign-off configurations      ``signoff/ogd.toml`` and ``signoff/ogd_eco.toml`` with their locked limits
integration notes            the integration notes page
============================ ==================================================================================

Each views folder holds the GDS, the LEF abstract, Liberty models at SS and FF, the netlist, the SPEF of the
kit's one extraction corner, and standalone constraints of each mode and corner. The integration notes say which
database serves which speed bin, and what the chip must provide.

Figures
-------

================================ ====================== ======================
figure                           1.30 ns                1.25 ns
================================ ====================== ======================
sign-off verdict                 SIGNOFF PASS           SIGNOFF PASS
release run                      SIGNOFF PASS           SIGNOFF PASS
setup slack at SS                +39.4 ps               +25.6 ps
hold slack at FF                 +5.2 ps                +8.0 ps
static drop VDD, VSS             1.23%, 1.55%           1.25%, 1.58%
drop with bumps at 20 um phase   not run                1.38%, 1.53%
power at TT, workload            89.8 mW                91.8 mW
cells touched by the ECO         .                      94 (0.11%)
SLVT share                       0.09%                  0.15%
utilization of the L core        53.9%                  53.9%
================================ ====================== ======================

Every figure is from r11, whose run record gives the tool's lines, and those that rest on the SRAM's typical-only
timing view are estimates. The ECO touched 44 cells by adding hold buffers, 48 by threshold swaps and 2 by
resizing, and no clock buffer. The throughput on the workload is 484 nodes per 1,000 cycles against 450.

Known weak points
-----------------

- Hold at FF is +5.2 ps at 1.30 ns, just over the 5 ps kept for the chip's flat timing. The flow's own extraction
  read +4.9 ps on ``scan_in[11]``, whose scan flops get no extra repair uncertainty, unlike the functional port
  registers.
- The routed utilization is 53.9% against 54%, so more hold or repair buffers have about 40 um2 of room.
- The drop analysis rests on the bump lattice in ``signoff/ogd_bumps.toml`` (1.58% at 1.25 ns, and 1.53% with the
  lattice at a 20 um phase) and on the SRAM power that its Liberty states. Other feed points need a new analysis.
- The LEF abstract's size is the bounding box, since the kit's technology LEF has no overlap layer. Only its
  obstructions follow the L.
- Every slack through an SRAM rests on its typical-only timing view and is an estimate.
- Cells are 70,088 logic cells against the plan's 50,000, with four lanes kept for the throughput goal.
- Two control mutants survive (the context clear of the bin decoder's writeback, and the reset value of the point
  merge's ``last_lane``). The bar of 14 of 20 is met with 18, but neither has a test that kills it yet.
- The lane control's 24-cycle assertion can fire from a random state before the first reset in RTL simulation.
  Gate-level runs do not carry it.
- The Liberty models cover the functional mode only. Shift is timed by the standalone SDC of the shift mode.
- ``eco/repair.tcl`` and ``flow/global_route.tcl`` still repeat three report lines, left as they are because both
  scripts key the signed-off build.

Open items
----------

No item of either configuration is open, and ``signoff/pending`` is empty. The release runs (``signoff run
--release`` on both configurations, each with its own output folder) gave::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``make signoff`` run that built the databases exited with status 1, because its ECO routing was killed for
memory beside the 1.30 ns sign-off run and was routed again alone. The make run of the release checks, on the same
databases, exited with status 0.
