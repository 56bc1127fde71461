=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported only faults they could show. A
second set of cases came later from another reading of the plan and the requirements, with nothing run. Each
finding below was fixed in the plan as stated, and no requirement was eased. The last column names the test or run
that covers the case. Where that test does not exist yet, or does not yet pass, the column says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - critical
     - The lane clock gate opens only while the lane holds a subtree. After reset the gate is closed, so the
       lane's input buffer cannot take its first segment header, and at the end of a subtree the last points
       are stranded in the point FIFO and ``m_axis_tlast`` never comes.
     - The gate covers the decode logic only. The input buffer, the point FIFO and the gate enable run on the
       free clock, and the enable is high while the buffer holds a beat, the lane holds a subtree, or an abort
       or reset is in progress.
     - Bench runs ``workload`` (first slice after reset, back-to-back slices) and ``stalls`` (subtree ends under
       point back-pressure). Gate-level simulation with the clock gates in is part of the full sign-off run.
   * - R2
     - high
     - A core reset alone in mid-slice. The source goes on with the old slice's payload, the dispatcher takes
       its first beat as a header, and wrong points reach the attribute decoder inside an open packet.
     - After a core reset or a stream error, beats are discarded through the next ``tlast`` unless the first
       one carries the slice marker. ``m_axis_tuser[8]`` marks the first beat of a slice.
     - Bench run ``core_reset``.
   * - R3
     - high
     - A core reset during a register read. The acknowledge is already in the bridge's synchronizer when the
       reset clears the read data, so the bridge returns zero or repeats the access, depending on the clock
       phase.
     - The core side of the handshake is reset by ``reg_rst_n`` synchronized into ``clk``, not by ``rst_n``,
       and raises a new acknowledge only while the core is out of reset.
     - Bench run ``core_reset`` (reads and writes during the reset, and an access in the first cycle after it).
   * - R4
     - medium
     - ``rst_n`` falls between edges while ``s_axis_tvalid`` is high. ``s_axis_tready`` stays high to the next
       edge, the source completes a beat and the beat is dropped. ``reg_ack`` has the same fault on a register
       port reset.
     - ``s_axis_tready`` and ``reg_ack`` are ANDed after their flops with the asynchronously asserted reset of
       their domain. The path is bounded by a ``set_max_delay`` with its reason.
     - Bench runs ``core_reset`` and ``reg_reset`` (reset asserted between clock edges).
   * - R5
     - high
     - A popped node waits for input bits when its lane's window runs dry mid-node, so its children are written
       far beyond 24 cycles after the pop.
     - A node is popped only when the lane holds at least 96 unread bits (two nodes at 6 bits a bin) or the
       rest of its segment.
     - An assertion in the lane RTL on every inner-depth node, live in every bench run, including
       back-pressure and input pauses.
   * - R6
     - high
     - With ``D`` minus ``S`` odd, the map half of the last inner depth keeps its valid words, and the next
       subtree's root reads them as neighbors, so every later subtree of that lane decodes wrongly.
     - The valid flags of both map halves are cleared at the start of every subtree.
     - Model and bench run ``subtrees`` (several subtrees a lane, ``D`` minus ``S`` odd and even).
   * - R7
     - medium
     - Strict round-robin dealing holds a lane that costs 6 bits a node to the beat rate of a lane at 2 bits a
       node, so it idles two thirds of the time and the throughput figure fails.
     - A dealing beat before every 64 payload beats gives the lane of each, and the encoder orders beats by the
       lane-local bin count at which each is first needed.
     - Bench run ``unequal``.
   * - R8
     - high
     - With all pins on one edge and a 3 um channel per macro, a lane's three SRAMs need 59.2 um of a 57.5 um
       tile, and the two lanes of the north arm need 118.3 um of 115 um.
     - R0 and MY alternate so that two pin edges share one channel, which gives 56.2 um a lane and 112.3 um for
       the arm.
     - Floorplan run with the legal-macro check, and the floorplan check in CI.
   * - R9
     - high
     - The ECO may touch only 4% of instances, so a 20% SLVT share at freeze rises only to about 24%, while the
       50 ps between 1.30 and 1.25 ns needs 5 to 8 swaps a path in four identical lanes.
     - SLVT up to 28% at freeze, repair with a 50 ps setup margin, and the endpoints and cells still failing at
       1.25 ns recorded at freeze against the touch limit.
     - Not run yet. The run record at netlist freeze will give the slack at 1.25 ns and the count of cells.
   * - R10
     - medium
     - Lanes 1 and 2 both border the northeast quarter of the corner square while the southwest quarter borders
       no lane, so one inner lane is left at 75% local density.
     - The corner square is divided by area. Each lane gets about 1,400 um2 beside its arm, and lanes 1 and 2
       share the northeast quarter with the point merge.
     - r14: the placed layout's own query gives each lane's bin decoder 0.45 to 0.49 of its free rows, and 0.67
       in the densest 2.7 um bin of the core. No region holds the lanes to the planned split, so lanes 1 and 2
       keep their bin decoders in their arms (the logic regions of the floorplan page).
   * - R11
     - medium
     - At the last depth four lanes give k/2 points a cycle against the port's two, so dense content cannot reach
       the throughput figure.
     - The sustained workload is surface-like with 3 children per last-level node, and the integration notes
       state that content above 4 children per last-level node is limited by the port.
     - Bench runs ``workload`` and ``dense``.
   * - R12
     - low
     - The L holds 18,940 um2 at 54%, while the cells after growth from scan to routing, taps and a margin reach
       54.3 to 55.9%.
     - The outline is fixed at RTL freeze from the first routed database's cell area, taps included.
     - ``make check_routed`` on the routed database: 53.9% of the L core in r11.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - ``rst_n`` falls 100 ps before an edge. The reset synchronizer clears at once and its output reaches the
       synchronous resets through a buffer tree with no timing relation to ``clk``, so the ``m_axis_tdata``
       flops clear before the edge and ``m_axis_tvalid`` after it, and a zeroed point leaves with valid high.
       ``reg_rst_n`` falling during a write can likewise make the bridge's request flop metastable and the
       register file write only some bits.
     - Each reset synchronizer's output passes two more flops in its clock before it drives synchronous resets,
       and that path is timed as an ordinary path. The asynchronous output gates only ``s_axis_tready`` and
       ``reg_ack``.
     - Static timing of the retimed reset nets in every mode and corner, and bench runs ``core_reset`` and
       ``reg_reset``.
   * - S2
     - high
     - An early ``tlast`` leaves a lane with 3 of the 10 beats of its segment. Nothing aborts it, so it never
       holds 96 bits again and either the slice never drains or the next slice's beats are decoded as old
       payload. The point packet of a failed slice has no defined end.
     - Every stream error, found by the dispatcher or by a lane, aborts all lanes. The point packet closes with
       one null beat with ``tlast``, and the next slice is accepted only after every lane has finished its
       abort.
     - Bench run ``errors``, one slice for each error kind, each followed by a slice that must decode exactly.
   * - S3
     - medium
     - A slice of 300,000 points needs at least 391 subtrees, while ``m_axis_tuser`` carries 8 bits of subtree
       index, so subtrees 0 and 256 leave with the same index and the attribute decoder cannot tell them apart.
     - A slice holds at most 256 subtrees and a segment header with a larger index is a stream error. The
       encoder starts a new slice instead, which costs one header beat.
     - Bench run ``errors`` (a segment with index 256).

Review of the routed revisions
==============================

A reading of the runs r07 to r09 found five faults. Three were in scripts and records and are fixed there. The two
below changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The static drop on VDD passed at 1.30 ns by 0.4 mV and missed at 1.25 ns by 0.06 mV, and the pass rested
       on a bump lattice phase that the chip has not promised (2.14% at a 20 um phase).
     - Core M5 straps every 5.4 um, SRAM M5 straps every 1.35 um and a 1.7 um wide M8 and M9 mesh.
     - Sign-off's drop check in r11 at both periods, and a drop run with the lattice at a 20 um phase.
   * - C2
     - medium
     - Hold at FF was +2.4 ps at 1.30 ns and +3.9 ps at 1.25 ns, while the chip's flat timing reads hold inside
       a block a few ps worse than the block alone.
     - Flow hold repair at a 10 ps margin, ECO hold repair at 8 ps on the flow's extraction.
     - Sign-off's slack check in r11 at both periods (at least +5 ps at FF).

Review of the 1.20 ns speed grade plan
======================================

The plan of the 1.20 ns revision (release 1.1) was read against the r11 database and the rules of the timing ECO
before its first round. Four faults were found in it, and each was fixed in the plan as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The routed utilization is 53.9% against the 54% limit, about 40 um2 of room or 550 BUFx2. A round that
       swaps 1,000 to 2,000 cells to SLVT also speeds short paths at FF and can need more hold buffers than
       that (r11 needed about 1,400 for 2.8 ps of hold), so the 1.20 ns layout passes its touch limit and
       exceeds 54%, and no check of the new revision reads its utilization.
     - The repair prints the cell area that each step adds against the room and fails at global route above
       54%. The floorplan check with the utilization runs on the 1.20 ns routed layout in ``make signoff``
       (``make eco_833_routed``), area added is a column of the rounds table, and rounds prefer changes that cost
       no area.
     - ``make eco_833_routed`` on the 1.20 ns layout in r13, and the area column of the ECO rounds table.
   * - E2
     - medium
     - The 1.25 ns ECO repairs every path below its 25 ps setup margin, so at 1.20 ns it would work on the
       paths that fail at 1.175 ns. Interpolating the 2,231 cells on failing paths at 1.20 ns and 5,887 at
       1.15 ns gives 3,600 to 4,100 cells, over the 3,326 allowed, before hold buffers.
     - ``make eco_room ECO_PERIOD_PS=1175`` measures the room at 1.175 ns, and the 1.20 ns ECO's setup margin
       is 5 ps, set from the agreement of the ECO's slack with sign-off's (within 0.4 ps in r09 and r11), with
       the reason beside it in ``eco/eco_833.mk``. Touches are counted as speed-ups, hold buffers and clock
       buffers.
     - ``make eco_room`` at 1.175 ns in r13 (4,133 cells, 4.97%), and the touch counts of every round in the
       rounds table.
   * - E3
     - medium
     - The worst path's 53 ps between launch and capture clock carries the 5% derates, and the real imbalance
       is about 25 ps. A capture push of 30 ps at SS costs about 17 ps of hold at FF on every path into the flop,
       its scan input in shift included, where the frozen worst hold at FF is +5.2 ps, and the plan checked
       hold only on paths that a swap speeds up.
     - Skew is planned from arrivals without derates (``make eco_833_paths`` prints both). A round that moves a
       clock checks hold at FF in both modes on every flop whose clock moves, pushes before its hold repair,
       and keeps ``clock_tree`` in the frozen keep list with new clock buffers under ``except``.
     - Sign-off's hold at FF in both modes and its frozen check on each round (r13).
   * - E4
     - medium
     - If three rounds miss 1.20 ns, the miss is listed. Under ``--release`` a listed row still fails, so a
       single ``make signoff`` with ``--release`` exits 1, and a recipe whose sign-off waits for the ECO's own
       check never starts the sign-off run at all.
     - ``make signoff`` takes sign-off flags for each configuration (``OGD_SIGNOFF_FLAGS``,
       ``ECO_SIGNOFF_FLAGS``, ``ECO833_SIGNOFF_FLAGS``), and an ECO's sign-off run waits for its database, not for
       its own check.
     - The release run of 1.1 (``make signoff`` with each configuration's ``--release``): SIGNOFF PASS for all
       three. The fallback's SIGNOFF OPEN was not needed, so a listed miss under these flags was not run.

Also found: ``eco/repair.tcl`` lists the start cells from the database that it reads, so rounds started from the
1.25 ns ECO's database would not count its 94 touches against the frozen database. The 1.20 ns rounds start from
the frozen database, which their repair lists.
