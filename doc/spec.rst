==========================
Diopside-OGD specification
==========================

Diopside-OGD decodes the geometry of a point cloud, one slice at a time. A slice arrives as compressed
beats on a 128-bit AXI4-Stream. The block splits it into independent subtrees, decodes them in
parallel on four lanes, and sends the decoded points two per beat on a second 128-bit AXI4-Stream.
Each lane walks its subtree breadth-first and decodes one occupancy byte per node with a
context-adaptive binary arithmetic decoder, one bin per cycle. The chip carries two copies of the
block, and each one decodes alternate slices.

The Python reference model in ``model/`` is the executable form of this document. Where the two
disagree, the disagreement is a fault to be fixed in one of them.

Geometry
========

A slice holds an octree of depth ``D`` (at most 21). A node at depth ``d`` has coordinates
``x``, ``y`` and ``z`` of ``d`` bits each. Its child ``i`` (``i`` from 0 to 7, with bit 0 for x,
bit 1 for y and bit 2 for z) sits at depth ``d+1`` with coordinates ``(2x+i[0], 2y+i[1], 2z+i[2])``.
The occupancy byte of a node has bit ``i`` set when child ``i`` exists. The nodes at depth ``D`` are
the points.

The tree is cut at the split depth ``S`` (``S < D``). Every node at depth ``S`` is the root of a
subtree, and a subtree is decoded on its own, with no information from other subtrees. A subtree
has at most 256 nodes on each of its depths ``S`` to ``D-1``. The points at depth ``D`` are not
limited in number.

Nodes and points travel as 64-bit words ``{1'b0, z[20:0], y[20:0], x[20:0]}``, with the
coordinates at the node's own depth, zero-extended.

Within a subtree the nodes of a depth are decoded in breadth-first order, and the children of a
node are produced in the order of ``i``. Each depth is therefore in Morton order, and so are the
points of a subtree.

Stream format
=============

Bit and beat order
------------------

All fields are little-endian within a beat: a field ``[h:l]`` is taken from ``tdata[h:l]``. The
arithmetic-coded payload of a segment is a bit string in which bit ``k`` is ``tdata[k mod 128]``
of payload beat ``k div 128``.

A slice is, in this order: one slice header beat, then the payload beats, grouped in runs of at
most 64 and each run preceded by one dealing beat. The last beat of the slice carries ``tlast``,
and no other beat of it does. A slice whose lengths are all zero is its header beat alone.

Slice header
------------

========== ======================================================================
bits       field
========== ======================================================================
[31:0]     marker, ``32'h4F47_4431``
[36:32]    tree depth ``D``, 1 to 21
[41:37]    split depth ``S``, below ``D``
[44:42]    lane count, equal to the block's ``LANES``
[47:45]    zero
[63:48]    length of the substream of lane 0 in beats
[79:64]    length of the substream of lane 1
[95:80]    length of the substream of lane 2
[111:96]   length of the substream of lane 3 (zero where ``LANES`` is 3)
[127:112]  zero
========== ======================================================================

Lengths count every beat of the lane's substream, segment headers included, and dealing beats
excluded. A lane may have a length of zero.

Dealing beats
-------------

A dealing beat gives the lane of each of the up to 64 payload beats that follow it, in
``tdata[2j+1:2j]`` for the ``j``-th one. The number of payload beats is the sum of the lane
lengths. The last run holds the remainder, and the unused entries of its dealing beat are ignored.
Each entry is checked when its payload beat is dealt.

The encoder orders the payload beats by the lane-local bin count at which each is first needed, so
the order of arrival follows consumption even when the lanes' bit costs differ. That count is the
number of bins that the lane has decoded in the slice before the first node at whose start the
beat's first bit lies less than 96 bits past the read position (the pop rule of the lanes). A
segment header beat is needed when its segment starts. Beats needed at the same count are ordered by
lane, and the beats of one lane keep their order. The order is a matter of throughput only, since
the block decodes any order that the dealing beats describe.

Lane substreams and segments
----------------------------

The substream of a lane is a sequence of segments, one for each subtree assigned to that lane. A
segment is one segment header beat followed by ``P`` payload beats of arithmetic-coded bits,
padded with zeros to a whole beat.

========== ======================================================================
bits       field
========== ======================================================================
[20:0]     root ``x`` at depth ``S``
[41:21]    root ``y``
[62:42]    root ``z``
[63]       zero
[79:64]    payload length ``P`` in beats
[95:80]    subtree index, 0 to 255, unique within the slice
[127:96]   zero
========== ======================================================================

A slice holds at most 256 subtrees, so the 8-bit index on the point stream names each subtree of a
slice once. An encoder with more subtrees starts a new slice. The block does not check that the
indices differ, and it ignores the zero fields of a segment header.

After a subtree is decoded, the lane skips the unread payload beats of its segment, and the next
beat of its substream is the next segment header.

Stream errors
-------------

Each of the following is a stream error, with its bit in the ``ERROR`` register.

=== ================ ======================================================================
bit name             case
=== ================ ======================================================================
0   marker           a beat taken as a slice header lacks the marker
1   header           ``D`` above 21 or zero, ``S`` not below ``D``, a lane count other than
                     ``LANES``, a nonzero length for an absent lane, or a nonzero zero field
2   dealing          a dealing beat gives a payload beat to an absent lane, or to a lane whose
                     length is already used up
3   length           ``tlast`` on a beat other than the last one of the slice, or missing on it
4   segment          a segment header whose payload runs past the end of its lane substream,
                     whose root lies outside ``2^S`` on an axis, or whose index is above 255
5   level            more than 256 nodes on one of the depths ``S+1`` to ``D-1`` of a
                     subtree, found when the 257th child is made
6   bits             a bit read past the payload of the segment, the first 9 bits
                     included
=== ================ ======================================================================

A segment header's root and index are checked when it reaches its lane. A payload that runs past
the end of the lane substream is found when the lane's last beat arrives, so that subtree may be
decoded and its points sent first.

A slice can hold more than one fault. The block reports the causes that it finds before its lanes
have aborted, so a test slice holds one fault only.

On any stream error every lane aborts: it drops its subtree, its buffered beats and its points
not yet sent. The dispatcher discards input beats up to the failed slice's ``tlast``, and through
the next ``tlast`` where that beat lacks it. Where it has already taken that ``tlast``, nothing more
is discarded. The point stream closes the slice with one
null beat (``tkeep`` zero, ``tlast`` one). The next slice header is accepted only once every lane
has finished its abort. Points of the failed slice that were sent before the error stand, and
the attribute decoder knows the slice failed from the null closing beat and from ``ERROR``.

After a core reset or a stream error the dispatcher takes a beat as a slice header only if it
carries the marker. A beat without it is counted as discarded, raises the marker error once, and
the dispatcher discards beats through the next ``tlast``. These beats count as one failed slice,
which the point stream closes with its null beat and ``SLICES`` counts, as for any other error.

Arithmetic decoding
===================

Each segment is one arithmetic codeword, which covers every node of the subtree in decoding order.
The decoder is the binary M-coder of ITU-T H.264, section 9.3.3.2 (decoding of a decision, with
its range table and state transitions), with a 9-bit range and a 9-bit offset.

- At the start of a subtree the range is 510 and the offset is the first 9 bits of the payload,
  the first bit read being the most significant.
- A bin with state ``s`` and most probable value ``m`` takes ``q = (range >> 6) & 3`` and
  ``r = rangeTabLPS[s][q]``, and sets ``range = range - r``. When ``offset >= range`` the bin is
  ``!m``, ``offset = offset - range`` and ``range = r``, ``m`` is inverted if ``s`` is 0, and
  ``s = transIdxLPS[s]``. Otherwise the bin is ``m`` and ``s = min(s + 1, 62)``.
- Renormalization doubles the range and shifts the next payload bit into the offset until the
  range is at least 256. A bin consumes at most 6 bits.

The encoder in the model ends each codeword by setting its range to 2, renormalizing, and putting
bit 9 of its 10-bit low register, then bit 8 and a one. This is the flush of the H.264 encoder
without its terminating bin. The decoder thus reads exactly as many bits as the encoder wrote, and
the encoder gives each segment the fewest payload beats that hold them.

Context model
=============

Every lane has 256 contexts, each a 6-bit state ``s`` and an MPS bit ``m``. All are reset to
``s = 0`` and ``m = 0`` at the start of each subtree.

For a node at depth ``d`` the six face neighbors at the same depth are read from the occupancy
map: ``n[0]`` at ``x-1``, ``n[1]`` at ``x+1``, ``n[2]`` at ``y-1``, ``n[3]`` at ``y+1``, ``n[4]``
at ``z-1`` and ``n[5]`` at ``z+1``. A neighbor with a coordinate outside ``0`` to ``2^d - 1`` is
unoccupied. Any other neighbor is read from the map, also where it lies outside the subtree, and
may then show an aliased word of the subtree.

For bin ``i`` of the node, the context index is ``{i[2:0], count[1:0], agree[1:0], prior}``:

- ``count`` is the number of occupied neighbors among the three on the faces that child ``i``
  touches: ``n[1]`` if ``i[0]`` is 1 else ``n[0]``, ``n[3]`` if ``i[1]`` else ``n[2]``, and
  ``n[5]`` if ``i[2]`` else ``n[4]``.
- ``agree`` is the number of axes on which exactly one of the two neighbors is occupied (the
  planar context of that axis) and child ``i`` lies on the side of the occupied one, that is
  ``i[a]`` equals the plus neighbor's bit.
- ``prior`` is 1 when an earlier bin of the same node decoded as 1.

Eight bins are decoded for every node, one for each child in the order of ``i``. A node whose
byte decodes as zero has no children and is not an error. A depth with no nodes ends the subtree.

For example, a node with ``n = {0, 1, 0, 0, 1, 1}`` has a planar context on x, with the plus
neighbor occupied. The y axis has no occupied neighbor and the z axis has two, so neither of them
has a planar context. Bin 3 (``i = 011``) counts ``n[1]``, ``n[3]`` and ``n[4]``, so
``count`` is 2, agrees on x only, so ``agree`` is 1, and with bin 0 set its index is
``{011, 10, 01, 1} = 0x73``.

Occupancy map
=============

The map of a lane holds the nodes of one depth in 64-bit words, each a block of 4x4x4 cells. Cell
``(x, y, z)`` lies in block ``(x>>2, y>>2, z>>2)`` at bit
``{z[1], y[1], x[1], z[0], y[0], x[0]}``. A block is stored at address
``{parity, bz[1:0], by[1:0], bx[2:0]}``, where ``parity`` is the depth's lowest bit, so the map
covers a window of 32x16x16 cells and aliases beyond it. Each of the 256 words has a valid flag.
A word read with its flag clear reads as zero.

- At the start of a subtree both halves are cleared, and the root's word is written into the half
  of depth ``S``.
- While depth ``d`` is decoded, its half is read for neighbors, and the children at depth
  ``d+1`` are written into the other half, which was cleared when depth ``d`` began.
- Children are written one block at a time. All children in one block are consecutive in Morton
  order, so their bits are gathered and written as one whole word, which replaces whatever the
  address held (last writer wins where blocks alias). A read then returns the bit at the cell's
  position in that word, whichever block wrote it.
- Points at depth ``D`` are not written into the map.

Lane operation
==============

Each lane has two node FIFOs of 256 words, one read for the current depth and one written with
the next, which swap at every depth. A node is handled in two overlapped stages. In setup it is
popped, its map words are read, and the contexts of its eight bins are formed. In decode its eight
bins are decoded one per cycle, and each bin that decodes as 1 writes one child to the next FIFO
(or one point to the lane's point FIFO at the last depth) in the following cycle. The setup of the
next node overlaps the decode of the current one. A node is popped only when the lane holds at
least 96 unread payload bits, or the rest of its segment. The last child of a node is therefore
written at most 24 cycles after the node is popped.

A depth ends when its last node's children and the last gathered map word are written. The FIFOs
and map halves then swap, and the next depth begins. After depth ``D-1`` the lane hands its last
points to the point FIFO, skips the rest of the segment and takes the next segment header.

Point stream
============

Each beat carries two points of one subtree, point 0 in ``tdata[63:0]``. A subtree with an odd
number of points ends on a beat with one point, with ``tkeep`` of ``16'h00FF``. Otherwise
``tkeep`` is all ones.

======================= ==============================================================
signal                  meaning
======================= ==============================================================
``m_axis_tuser[7:0]``   subtree index of both points
``m_axis_tuser[8]``     first beat of the slice
``m_axis_tlast``        last beat of the slice
======================= ==============================================================

Beats of different subtrees interleave in any order. Within a subtree the points leave in Morton
order. A slice that ends normally closes with ``tlast`` on its last point beat. A slice that has no
point, or that failed with a stream error, closes with a null beat (``tkeep`` zero, ``tlast``
one, ``tuser[7:0]`` zero). Either closing beat has ``tuser[8]`` set if no earlier beat of the
slice was sent.

Resets and clocks
=================

The core clock ``clk`` runs the whole decoder and the register file. The register port runs on
``reg_clk``, asynchronous to ``clk``. Each domain has its own reset, ``rst_n`` and ``reg_rst_n``,
asserted asynchronously and released through a reset synchronizer.

The block comes in three speed grades of one netlist function, which differ only in ``clk``: 1.30 ns
(770 MHz), 1.25 ns (800 MHz) and 1.20 ns (833 MHz). ``reg_clk`` is 10 ns in all three, and both
clocks are 10 ns in scan shift. The two faster grades are timing ECOs of the 1.30 ns layout, so the
ports, their timing budgets as fractions of the period, and every behaviour on this page are the same
in all three; a cycle count here is in cycles of the grade's ``clk``.

A core reset alone clears the decoder, the register file and every counter. From the moment
``rst_n`` falls ``s_axis_tready`` is low, and ``m_axis_tvalid`` falls within three cycles, and the beats
that pass until then are points of the cut packet. An open
point packet is cut short and never gets its ``tlast``. The first beat of the next slice carries
``m_axis_tuser[8]`` as always. A register access that was completed before the reset finishes
with the data it read, and one that arrives during the reset waits and is carried out after it.

A register port reset alone clears both sides of the register bridge and leaves the core decoding.
``reg_ack`` is low from the moment ``reg_rst_n`` falls, and an access in flight is dropped. A write
whose request had already crossed into the core may still take effect.

``s_axis_tready`` first rises at the fifth rising edge of ``clk`` after ``rst_n`` rises, and ``reg_req``
is first sampled at the fifth rising edge of ``reg_clk`` after ``reg_rst_n`` rises.

Verification
============

The testbench ``ogd_tb`` works through the ports alone. It streams the cases in ``tests/cases/``, which the case
generator writes from the model, and checks every beat of the point stream against the model's points. Beats of
different subtrees may interleave in any order, so the bench keeps one queue of expected points for each subtree
and checks only the Morton order within it, together with ``tkeep``, ``tuser`` and ``tlast`` as the point stream
section gives them. Each run resets both domains first, and the runs that stream whole cases end by reading the
counters and ``ERROR`` through the register port. A watchdog fails a run in which no beat passes for too long.

Test plan
---------

Each run is one entry of the bench list in ``design.json``.

==================== ==========================================================================================
run                  rule that it checks
==================== ==========================================================================================
workload             decoding of a surface-like workload (three slices, ``D`` 12, ``S`` 7), exact points, and
                     the throughput of 450 nodes per 1,000 cycles, which the run prints as its figure
unequal              lanes with different bit costs per node, so that the dealing beats follow consumption
                     (dealing beats)
stalls, seeds 1, 2   random pauses of the source and stalls of the sink, with beats held while stalled; segments
                     with spare beats that the lane skips, a full last dealing run, a lane substream of length
                     zero and one of more than 2,048 beats (lane substreams and segments)
errors               one slice for each stream error, each followed by a slice that must decode exactly, with
                     the ``ERROR`` and ``STATUS`` bits and their clearing (stream errors)
core_reset           a core reset in mid-slice, during register accesses, right after a write of 0 to
                     ``CTRL.enable`` once every slice whose header the port took has closed, and a beat offered in
                     the first cycle after the release (resets and clocks)
reg_reset            a register port reset in mid-access, and an access in the first cycle after the release
                     (resets and clocks)
registers            reset values, reads and writes, read-only and unmapped addresses, counters, ``CTRL.enable``
                     in mid-slice and after the port took the next slice's header, with ``STATUS`` bit 0 polled
                     until it falls, busy while the sink stalls, and the null beat of an empty slice (the register
                     map of the interface page)
subtrees             the map cleared at each subtree start, aliased words, and neighbors across subtrees at odd
                     and even ``D-S`` (occupancy map)
full_level           256 nodes on one depth, the most that a subtree may hold
deep                 ``D`` 21 and ``S`` 14, roots at the edges of the coordinate range, and neighbors outside
                     ``0`` to ``2^d - 1`` (context model)
dense                full cubes, with all eight children at every depth (context model, point stream)
==================== ==========================================================================================

Mutants that no test can catch
------------------------------

Two mutants of the sign-off draw survive every run, and we keep them as survivors, with these reasons.

The first inverts the load enable of context 29 in lane 0, so that context loads the written-back state of
whichever other context was just updated. Context 29 is ``{000, 11, 10, 1}``, bin 0 with ``prior`` set. Bin 0 is
the first bin of its node, so no earlier bin can have decoded as 1, and ``prior`` is always 0 there. The 16
contexts of bin 0 with ``prior`` set are therefore never selected and never updated, and the bin decoder reads
their states only into the candidate that ``prior`` does not pick. No stream can reach them. The proof of
``make prove_bin_order`` takes a lane's controller and bin decoder with every other input free, and shows that
the bins of every node fire in the order 0 to 7 and that ``prior`` is 0 at every bin 0.

The second sets the point merge's ``last_lane`` to 1 instead of 0 at reset. That changes only the order in which
waiting lanes are served after a reset, and every lane is still served in turn. The point stream lets beats of
different subtrees interleave in any order and states no bound on how long a waiting lane is passed over, so a
test that caught this mutant would reject a correct design.
