=============================================
r12: the two surviving mutants, release 1.0.1
=============================================

Release 1.0 left two control mutants of the sign-off draw uncaught, 95 and 98. We looked for a stream or a port
check that catches each one, found that neither can be caught without rejecting a correct design, and added a
proof of our own that backs the reason for 95. No RTL, constraint, flow or ECO input changed, so the r11
databases of both revisions stand.

Mutant 95
=========

The mutant inverts ``writeback_valid && writeback_index == 8'(k)`` in the load enable of one context of lane 0.
The mutated net in the tool's netlist compares ``writeback_index`` with ``5'h1d``, so it is context 29. Its index
``{000, 11, 10, 1}`` is bin 0 with ``prior`` set. With the mutant, context 29 takes the written-back state of
every other context in every cycle.

Bin 0 is the first bin of a node, so by the context model no earlier bin can have decoded as 1, and ``prior`` is
0 there. The decoder reads the pair of contexts for ``prior`` 0 and 1 a cycle ahead, and uses only the one that
``prior`` picks at the fire. Context 29 is read into the other one, is never used for a decision and is never
written back. No stream reaches it. The tool's own proofs of the mutant ended undecided at their CPU limits
(its ``pdr`` had reached frame 7 after 27 s), so the mutant stays a survivor.

``make prove_bin_order`` (``tb/ogd_bin_order.sby``) takes ``ogd_lane_ctrl``, ``ogd_context`` and
``ogd_bin_decoder`` wired as in the lane, with every other input free, and proves with ``abc pdr`` that the bins
of every node fire in the order 0 to 7 after each reset or subtree start, and that ``prior`` is 0 at every fire
of bin 0::

    engine_0: Proved output 1 in frame 2 (converged).
    engine_0: Proved output 0 in frame 2 (converged).
    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

A 40-step ``abc bmc3`` search of the same properties runs beside the proof, and both take 14 s together. The
controller's assertion on the 24-cycle child write bound needs the whole lane and is removed from this proof. The
harness repeats the lane's wiring of the three units, so a change to that wiring must be made in the harness too.

The check was seen to fail on two copies of the RTL outside the repository. With a controller whose second bin
offer is bin 2, both tasks fail at step 6. With a decoder that clears ``prior`` after bin 6 instead of bin 7,
``pdr`` ran into the 120 s limit, which also fails the run, and the bounded search found the trace::

    summary:   failed assertion ogd_bin_order._witness_.check_2279 at .../tb/ogd_bin_order.sv:145.7-145.33 step 17
    DONE (FAIL, rc=2)
    DONE (TIMEOUT, rc=8)

The path in the first line is shortened. The bounded search was added to the script for this case, since a proof
alone showed such a fault only as a time-out.

While reading the netlist for this, we found that synthesis keeps 160 of the 256 contexts of each lane. The 96
that it drops have ``agree`` above ``count``, which the context rules never give. Of those it keeps, 10 per lane
are contexts of bin 0 with ``prior`` set (1, 9, 11, 17, 19, 21, 25, 27, 29 and 31), so 280 flops over four lanes
and their load enables serve no function. The RTL is frozen, so this stays a listed weak point.

Mutant 98
=========

The mutant resets the point merge's ``last_lane`` to 1 instead of 0, so the first grant after a reset prefers
lanes 2, 3, 0 and 1 in that order, where the design prefers 1, 2, 3 and 0. The two differ only when lane 1 waits
beside another lane, and from then on the grants follow the same round-robin rule from another lane. The
point stream section of the specification lets beats of different subtrees interleave in any order and states no
bound on how long a waiting lane can be passed over, and the interface and integration pages add none. The bench
checks the Morton order within each subtree only. A test that caught this mutant would have to fix an order that
the specification leaves free, so we keep it as a survivor.

Runs
====

``signoff run signoff/ogd.toml --only bench,coverage,mutants,gatesim --out build/signoff/r12_function`` ran at
``eeb7d80`` on the r11 build. The bench did not change, so the draw and every verdict are those of r11.

============================ ==================== ====================
mutants                      r11 (``14d9ea7``)    r12 (``eeb7d80``)
============================ ==================== ====================
all modules, caught          30 of 30             30 of 30
control, caught              18 of 20             18 of 20
control, replaced as proved  4                    4
control, survivors           95, 98               95, 98
============================ ==================== ====================

Bench 16 of 16, coverage 3 of 3 and gatesim 24 of 24 passed, with ``bench_nodes_per_kcycle=484``.

Release runs
============

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release_1_0_1`` ran first in a
clean clone of ``eeb7d80`` whose build folder held the r11 databases. Every stage key was unchanged, so make
rebuilt nothing, and the run took 39 minutes and exited with status 0::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Scan shift (both netlists), the floorplan, routed utilization, chain and bump checks, the ECO room and limits
checks and the views check passed. The 94 figures of the 1.30 ns report and the 99 of the 1.25 ns report equal
those of the 1.0 release runs, except the RTL simulation's run time, so ``runs/signoff.csv`` keeps the r11 record.
CI (``bash .ci/run`` with an empty HOME, in a fresh clone of ``eeb7d80``) passed in 1,059 s with the proof in it.

The bounded search was added to the proof after that, so the same make run and CI ran again in clean clones of
the release commit, tagged ``v1.0.1``, with the same verdicts and figures.
