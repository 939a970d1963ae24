Vertex cache interface
======================

The vertex cache ``vcache`` takes indices from index fetch, launches the vertices that miss to the shader array,
stores the shaded vertices that return, and hands triangles to primitive setup. This page gives what you see at
every port, the outcome of every transfer, and the outcome or the freedom of order wherever two requests meet on one
set, slot or bank. Everything here is observable at the ports. The internal structure is in the plan.

Every port is synchronous to the rising edge of ``clk``. A valid/ready transfer takes place at a rising edge at which
both valid and ready are high. A sender holds valid and its data until the transfer. The cache never makes its own
valid depend on the matching ready in the same cycle.

Parameters
----------

======================  =======  ===================================================================
Parameter               Value    Meaning
======================  =======  ===================================================================
``WINDOW_DEPTH``        96       looked-up indices held between lookup and assembly (96 to 176)
``RET_CREDITS``         8        return beats that the crossbar may send without a new credit
``MAX_OPEN_TRIANGLES``  64       emitted triangles not yet released, at which ``tri_valid`` waits
``BATCH_SIZE``          32       vertices in a full launch batch
``BATCH_IDLE``          8        idle clocks after which an open batch is closed (see Lookup and launch)
======================  =======  ===================================================================

Ports
-----

========================  =====  =====  ==========================================================
Port                      Dir    Width  Meaning
========================  =====  =====  ==========================================================
``clk``                   in     1      geometry clock, 900 MHz, also the scan shift clock
``rst_n``                 in     1      reset, active low, synchronous
``idx_valid``             in     1      index beat valid
``idx_ready``             out    1      index beat accepted
``idx_data``              in     64     two 32-bit index lanes, lane 0 in bits 31:0
``idx_config``            in     1      the beat is a configuration packet
``idx_keep``              in     2      lanes that carry an index, bit 0 for lane 0
``idx_last``              in     1      the beat ends the draw
``launch_valid``          out    1      launch beat valid
``launch_ready``          in     1      launch beat accepted
``launch_data``           out    64     vertex to shade
``launch_last``           out    1      last vertex of a batch
``ret_valid``             in     1      return beat valid, no ready
``ret_slot``              in     7      slot of the returned vertex
``ret_beat``              in     2      beat number within the vertex
``ret_last``              in     1      final beat of the vertex
``ret_data``              in     512    four vec4 attributes, lane ``l`` in bits ``128*l+127:128*l``
``ret_credit``            out    1      one pulse grants one return beat
``tri_valid``             out    1      triangle valid
``tri_ready``             in     1      triangle accepted
``tri_slots``             out    21     slots of vertices 0, 1, 2, vertex ``k`` in bits ``7*k+6:7*k``
``tri_pos``               out    384    positions of vertices 0, 1, 2, vertex ``k`` in bits ``128*k+127:128*k``
``tri_last``              out    1      last triangle of the draw
``attr_req_valid``        in     1      attribute read request valid
``attr_req_ready``        out    1      attribute read request accepted
``attr_req_slot``         in     7      slot to read
``attr_req_beat``         in     2      beat to read (attributes ``4*beat`` to ``4*beat+3``)
``attr_rsp_valid``        out    1      attribute read response valid, no ready
``attr_rsp_data``         out    512    four vec4 attributes, lane ``l`` in bits ``128*l+127:128*l``
``attr_rel_valid``        in     1      release of one triangle, always accepted
``attr_rel_slots``        in     21     the triangle's three slots, as in ``tri_slots``
``scan_en``               in     1      scan shift enable, low in functional mode
``scan_in``               in     16     scan chain inputs
``scan_out``              out    16     scan chain outputs
========================  =====  =====  ==========================================================

Index input
-----------

An index beat with ``idx_config`` low carries up to two indices. Lane 0 (``idx_data[31:0]``) comes before lane 1
(``idx_data[63:32]``) in draw order, and ``idx_keep`` marks the lanes that carry an index. A beat with ``idx_keep`` of
``2'b00`` carries no index and is legal, which lets you end a draw with ``idx_last`` on an empty beat. ``idx_last``
marks the beat that holds the draw's last index.

With 16-bit indices only ``idx_data[15:0]`` and ``idx_data[47:32]`` are used, and the upper 16 bits of each lane are
read as zero. The value after this masking is the vertex's index everywhere below, in lookups, launches and restart
detection.

A beat with ``idx_config`` high is a configuration packet. It ends the draw in progress, if any, and sets the state for
the indices that follow. ``idx_keep`` and ``idx_last`` are ignored on it.

=============  =========================================================================
Bits           Field
=============  =========================================================================
0              topology, 0 for a triangle list, 1 for a triangle strip
1              index size, 0 for 32-bit indices, 1 for 16-bit indices
2              primitive restart enable
3              reserved, ignored
7:4            attribute count minus one, so 0 to 15 give 1 to 16 vec4 attributes
31:8           reserved, ignored
63:32          restart index (its low 16 bits with 16-bit indices)
=============  =========================================================================

After reset the state is a triangle list, 32-bit indices, restart disabled, restart index ``32'hFFFFFFFF`` and one
attribute.

A configuration packet clears the cache's tags, so the first use of every index after it misses and is launched again
with the new attribute count. Vertices of the old draw that are still in use stay until they are released.

When restart is enabled, an index equal to the restart index is not looked up. It ends the current strip or the current
list, and the next index starts a new one. An incomplete list triangle before it is dropped.

Lookup and launch
-----------------

Each index (other than a restart index) is looked up in a 128-slot cache of 32 sets of 4 ways. The set is
``index[4:0]`` and the tag is ``index[31:5]``. Slot ``s`` is way ``s mod 4`` of set ``s / 4``. An index hits when its
set holds it since the last configuration packet or reset, whether or not its vertex has been shaded yet. Otherwise it
misses, takes a free slot of its set, and is launched. A slot is free when no window entry and no open triangle names it
and it is not waiting for its return. Which free way a miss takes is left to the cache, and you should not depend on it.
A hit may return a vertex shaded for an earlier draw since the last configuration packet, so send a configuration
packet between draws whose vertices are shaded differently.

Lookups are in draw order. An index looked up after another sees that one's allocation, including the second lane of the
same beat, so an index that appears twice in a row is launched once. An index is never launched while it is held in its
set, so between two launches of one index either a configuration packet or an eviction of that index by a launch into
the same slot has happened.

A miss that finds no free slot in its set other than one that the other index of its beat hits waits, and with it
every index behind it. It continues once a slot of that set is freed by assembly, a release or a return.

A launch beat carries one vertex. Vertices are launched in the order of their misses.

=============  =========================================================================
Bits           Field of ``launch_data``
=============  =========================================================================
31:0           the vertex's index
38:32          the slot that the vertex will return to
39             zero
43:40          attribute count minus one, from the configuration in force at the lookup
51:44          draw number of the lookup, modulo 256
63:52          zero
=============  =========================================================================

The draw number is 0 for the first draw after reset and steps by one at each draw's end (see Triangles). The launch
beat alone tells the shader what to do, so a shader must take the attribute count and the draw from these fields and
never from the configuration beats it may have seen. A vertex may stay in flight over any number of draws, so the
cache holds the draw end that takes the draw number from 127 to 128, or from 255 to 0, while a vertex whose draw number
lies in the half that the count enters (128 to 255, or 0 to 127) has not returned its final beat. Indices behind that
draw end wait with it. Two vertices in flight therefore carry the same draw number only when they belong to the same
draw.

``launch_last`` is high on the last vertex of a batch. A batch holds 1 to ``BATCH_SIZE`` vertices. The open batch is
closed by a full batch, by ``idx_last``, by a configuration packet, when assembly waits for a vertex of the open
batch, when a miss waits for a free slot in a set that holds a vertex of the open batch, and after ``BATCH_IDLE`` idle
clocks. A clock is idle when no new miss joins the batch in it and no lookup was stalled in the clock before, which
means that no index beat waited for room in the window and no looked-up beat waited for a free slot, for room in the
launch queue or at a held draw end. The count starts again at each new miss. Stalls of the index input, such as a
full window, therefore do not close the batch, so a long run of misses still fills batches of ``BATCH_SIZE``, while a
batch closes ``BATCH_IDLE`` clocks after its last miss when the index input stops or carries only hits. A closed batch
is never held back for more misses, so a draw with few misses makes progress whatever its window depth.

Return and credits
------------------

The shader array returns each launched vertex as ``ceil(count / 4)`` beats, where ``count`` is the attribute count in its
launch beat. Beat ``b`` carries attributes ``4*b`` to ``4*b+3`` in lanes 0 to 3. The beats of one vertex may come in any
order and may interleave with other vertices' beats, and ``ret_last`` is high on the vertex's final beat, after all of
its other beats. Attribute 0 is the vertex's position. Returns come in any order relative to the launches.

``ret_`` has no ready. The crossbar may send one beat in a cycle only when it holds a credit, and each beat uses one. The
cache raises ``ret_credit`` for one cycle for each beat it has written into its attribute store. After reset it grants
``RET_CREDITS`` credits, one a cycle, as described under Reset. A beat sent without a credit is a protocol error, and the
cache's behaviour after one is undefined.

A vertex is shaded when its final beat has been written. A returned vertex whose triangle waits for nothing else reaches
``tri_valid`` at most 7 cycles after the cycle in which its final beat is on ``ret_``, with ``tri_ready`` high and no
other traffic.

Triangles
---------

Assembly forms triangles from the looked-up indices in draw order, one triangle a clock at most.

For a list, indices ``3n``, ``3n+1`` and ``3n+2`` since the draw's start or the last restart form triangle ``n`` as
vertices 0, 1 and 2. One or two indices left over at the draw's end or before a restart form no triangle.

For a strip, indices ``i``, ``i+1``, ``i+2`` since the draw's start or the last restart form triangle ``i``. For even
``i`` the vertices are ``(i, i+1, i+2)``, and for odd ``i`` they are ``(i+1, i, i+2)``, so every triangle keeps the
winding of the first.

A triangle whose vertices repeat a slot (a degenerate triangle) is emitted like any other.

``tri_valid`` rises only when all three vertices are shaded. ``tri_slots`` gives their slots and ``tri_pos`` their
attribute 0.

A draw ends at a beat with ``idx_last``, or at a configuration packet when index beats, empty ones included, have been
accepted since the last draw end or reset. After the draw's last triangle the cache sends one end-of-draw beat, on which ``tri_valid`` and
``tri_last`` are high and which carries no triangle. ``tri_slots`` and ``tri_pos`` are undefined on it, it is
transferred with ``tri_ready`` like a triangle, and it opens no triangle, needs no release and is sent even while
``MAX_OPEN_TRIANGLES`` triangles are open. Every draw ends with exactly one such beat, including a draw that forms no
triangle, such as a list of two indices or a lone beat with ``idx_last`` and no index. ``tri_last`` is never high on a
beat that carries a triangle. A draw cut by reset ends without one.

Triangles appear in draw order, and a triangle is held until ``tri_ready``. When ``MAX_OPEN_TRIANGLES`` triangles have
been emitted and not released, the next one waits.

Attribute reads and release
---------------------------

Setup reads the attributes of a vertex of an open triangle with a request naming its slot and a beat. The response
carries attributes ``4*beat`` to ``4*beat+3`` of that vertex in lanes 0 to 3. Responses come in request order.
``attr_rsp_valid`` rises 3 cycles after the cycle in which the request is accepted, plus one cycle for each clock that
the read waits for its bank. A read waits one clock at most unless return beats run on one half (see below). A request for a slot that no open triangle names, or for a beat at or above the vertex's
beat count, returns undefined data and changes nothing else.

A return beat and a read request meet when the return beat writes the bank that the read needs. The attribute store
has two banks in each of four lanes. Attribute ``a`` of slot ``s`` lies in lane ``a mod 4``, in bank ``lane + 4 * h``
with ``h = (a / 4 + s / 4) mod 2``, at address ``2*s + a / 8``. A return beat writes half ``h`` of all four lanes, and a
read reads half ``h`` of all four lanes, so the two collide only when their halves are equal. A return beat collides
with a read when it is on ``ret_`` in the cycle in which the read is accepted and writes the read's half. Then the
write goes first and the read waits one clock. A read that has waited one clock goes first at the next, and a beat that then collides
with it waits in a one-beat buffer in each lane and is written at the clock after. That buffered beat goes ahead of
everything else on its half, so a run of return beats that all collide on one half can hold a read for longer. While a
read waits, the cache holds back its credits, so such a run ends within ``RET_CREDITS`` beats and a read waits at most
``RET_CREDITS + 2`` clocks. A return beat is never lost and its credit is returned when it is written, or once no read
waits. The read always returns the data of every beat whose ``ret_`` cycle came before the request's acceptance cycle.

``attr_req_ready`` is registered. It is low from the clock after a read first waits until the clock after the waiting
reads have gone to their banks, so at most two requests wait at once.

A release names the three slots of one triangle that setup has finished with, in the order of ``tri_slots``. It is
always accepted, at most one a clock. Triangles may be released in any order. Releasing a triangle that is not open is
a protocol error.

Meeting on one set, slot or bank
--------------------------------

=======================================================  ======================================================
Requests                                                 Outcome
=======================================================  ======================================================
two indices of one beat in one set, both missing         two different free ways, two launches in lane order
a miss and a hit in one beat on the set's one free way   the hit keeps its way, and the miss waits for another
the same index in both lanes of a beat, missing          one launch, both lanes get its slot
an index and the index of the beat just before it        as if looked up one after the other
an index whose way the beat before it evicts             a miss, the evicted index is gone
a release and a lookup of the same slot in one clock     the lookup sees the slot as it was before the release
a release and a lookup of a slot the release frees       the slot may be taken from the next clock on
a return write and a read of the same bank               write first, read one clock later (see above)
a configuration packet behind indices in flight          the indices before it are looked up under the old
                                                         tags, every index after it misses on first use
reset and any traffic                                    see Reset
=======================================================  ======================================================

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. Let edge E be the first rising edge at which ``rst_n`` is sampled
high after it was low, and cycle E the clock period that follows it. While ``rst_n`` is low and through cycle E, the
cache accepts nothing. ``idx_ready``, ``attr_req_ready``, ``launch_valid``, ``tri_valid``, ``attr_rsp_valid`` and
``ret_credit`` are low, and return beats and releases are ignored. A transfer at the edge that first samples ``rst_n``
low still takes place and is lost with the reset. The outputs are low from the next cycle through cycle E.

A reset empties the cache. Every tag, pin, window entry, batch, open triangle count, pending read and credit is cleared,
and the configuration returns to its reset value. The attribute and position memories keep their contents, which are
meaningless.

The crossbar drops this cache's launches in flight and zeroes its credits while ``rst_n`` is low. The setup unit drops
the triangles it holds, its outstanding attribute reads and its pending releases, and it never releases a triangle that
was emitted before the reset. The cache grants its credits only once all of its logic has left reset. ``ret_credit`` is
high in cycles E+1 to E+``RET_CREDITS``, one credit each, so the first return beat may come in cycle E+2. ``idx_ready``
and ``attr_req_ready`` may be high from cycle E+1, so the first index beat and the first attribute request may be
accepted at the edge that ends cycle E+1.

Scan
----

``scan_en`` is low in functional mode. When it is high, the 16 scan chains shift from ``scan_in`` to ``scan_out`` at
each rising edge of ``clk``. Each chain's cells invert, so a chain with an odd number of cells shifts out the complement.
The chain lengths and order are given by the layout flow's report.
