============================================
r02: workload throughput and lane assignment
============================================

The first bench run of the workload (``signoff run --only lock,design,bench`` at commit ``11bbff2``) gave::

    figures: bench_nodes_per_kcycle=434 bench_cycles=43720

against the goal of 450. The lanes decode one bin a cycle (the busiest lane was busy 97% of cycles), a depth swap
costs about 9 idle cycles and a subtree start about 8. The dispatcher never left a lane idle while it held a beat
for it. The cause was the encoder's assignment of subtrees to lanes. Lane 2 was busy for the whole of every slice
while the others sat idle for up to 2,800 cycles a slice, and the bound for perfect lanes with that assignment was
434.

The encoder now gives the costliest subtree to the least loaded lane, counting 8 cycles a node, 9 a depth and 8 a
subtree, and the workload has three longer slices of the same content (19,008 nodes, 2.98 children per last-level
node).

========================= ========= ========
figure                    before    after
========================= ========= ========
bench_nodes_per_kcycle    434       484
bench_cycles              43,720    39,265
bound for perfect lanes   434       481 to 485 a slice
========================= ========= ========

The figure after the change is from the same command at commit ``8c15553``.
