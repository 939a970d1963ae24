Vertex cache specification
==========================

The vertex cache ``vcache`` sits in each of the GPU's eight geometry front ends, between index fetch, the shader-array
crossbar and primitive setup. It takes two indices a clock, looks each one up in a 128-slot post-transform cache,
launches the vertices that miss to the shaders, stores the shaded vertices that come back, and assembles triangles whose
slot IDs and positions go to setup. Setup then reads the attributes it needs and releases the triangle, which frees
its slots for reuse.

The block is one flat level on ASAP7 with metal layers M1 to M7 only. It runs at 900 MHz (1.111 ns) at the SS corner,
0.63 V and 100 C, and holds about 60,000 cells and 14 SRAM macros. The ports, the outcome of every transfer and the reset
behaviour are given in the interface specification (Vertex cache interface). This page gives the design behind them.

Data flow
---------

You can follow one draw through the block as follows.

1. Index fetch sends beats of two 32-bit indices on ``idx_``. A configuration beat sets the topology, the index size,
   the restart index and the attribute count of the draw that follows.
2. The index input registers the beat, masks 16-bit indices, finds restart indices and splits the beat into a pair of
   lookups.
3. The lookup checks both indices of the pair against the tag store in two stages, L1 and L2. A hit returns the slot
   that holds the index. A miss takes a free way of its set, and the index and slot go to the launch batch.
4. Every looked-up index enters the window in draw order. A window entry pins its slot until assembly is done with it.
5. The launch unit sends the misses to the shaders in batches of up to 32.
6. The shaders return each vertex as one to four beats of 512 bits. The return unit writes the beats into the attribute
   banks, writes attribute 0 into the three position copies and marks the slot shaded with the final beat.
7. Assembly reads the window in order, builds triangles by topology, waits until their three slots are shaded, reads
   the three positions and sends the triangle on ``tri_``. Each reference in an emitted triangle pins its slot.
8. Setup reads attributes on ``attr_req_`` and ``attr_rsp_`` and releases the triangle on ``attr_rel_``.

Units
-----

===================== =====================================================================================
Module                Function
===================== =====================================================================================
``vcache``            top level, parameters and wiring
``vc_reset``          reset register
``vc_index_in``       port register, configuration decode, lane split, restart detection, 16-bit masking
``vc_lookup``         tag store in flops, two lookups a clock, hit and allocate, slot state
``vc_refcount``       window and triangle pins of each slot
``vc_window``         ``WINDOW_DEPTH`` looked-up indices in order, two writes a clock, three reads
``vc_batch``          launch batches of up to 32, one vertex a clock on ``launch_``
``vc_return``         ``ret_`` control register, credits, lane write control, shading
``vc_lane``           two banks facing one channel, write data register, collision buffer, read register
``vc_bank``           wrapper of ``fakeram_256x128``
``vc_position_store`` three position copies
``vc_position_ram``   wrapper of ``fakeregfile_128x64``
``vc_assembly``       topology, restart, winding, shading wait, position read, ``tri_`` port
``vc_attr``           attribute request register, bank collision control, release register
``vc_clock_gate``     wrapper of the ASAP7 integrated clock gate, test enable from ``scan_en``
===================== =====================================================================================

Parameters
----------

======================  =======  ==========================================================================
Parameter               Value    Derivation
======================  =======  ==========================================================================
``WINDOW_DEPTH``        96       smallest depth allowed, nearest the first plan of 52,000 cells (run record Window depth)
``RET_CREDITS``         8        covers the credit loop of about seven clocks (see Return and credits)
``MAX_OPEN_TRIANGLES``  64       covers setup's read latency and its input queue at one triangle a clock
``BATCH_SIZE``          32       one shader launch batch
``BATCH_IDLE``          8        closes a quiet batch soon after the last miss
======================  =======  ==========================================================================

Index input
-----------

``vc_index_in`` holds up to three accepted beats in a queue (stage I0). A configuration beat loads the configuration
registers and goes on as a pair of its own. An index beat is masked to 16 bits when the configuration says so, each
lane is compared with the restart index when restart is enabled, and the pair goes to L1 with a valid bit, the masked
index and a restart flag per lane, and the draw-end flag. A restart lane is not looked up. It travels to the window as
a marker.

``idx_ready`` is registered. It is low while the queue can take no further beat. The head beat leaves the queue for L1
unless L2 stalls on a miss with no free way, a full launch buffer or a held draw end (see Launch), or the window has
no room for the pair. A waiting head beat lets the queue fill, so a stopped window still takes three more beats.

Lookup
------

The tag store holds 128 entries in flops, as 32 sets of 4 ways of a valid bit and a 27-bit tag. The set is
``index[4:0]`` and the tag ``index[31:5]``. The slot ID is the entry number, set times four plus way, so a hit needs no
second table.

The lookup is a two-stage loop with one pair in each stage.

L1
   Reads the two sets and compares both indices with their four ways. It also compares the pair with the pair in L2,
   whose tag writes land only at the end of the cycle.

L2
   Resolves hits and misses, chooses victims, raises window pins and sends misses to the batch and entries to the
   window. The tags, valid bits and awaiting bits it decides are written from its output register one clock later,
   which keeps the tag store's write enables off the victim choice.

The L1 pair sees the L2 pair in two ways. An index that the L2 pair allocates hits that allocation. An L1 hit on a way
that the L2 pair evicts becomes a miss. L1 applies the same two comparisons to the tag write still in flight from the
pair before, so it always sees the tags as if every older pair had written them. Within a pair, a second miss of the same index shares the first one's slot, two
misses in one set take two different ways, and a way that either lane hits is never a victim.

A victim is a way that is free, which means that its window pin and triangle pin are zero and it is not awaiting its
return. The lookup prefers an invalid free way, then the lowest-numbered free way, and lane 1 chooses after removing
lane 0's victim. The counts report a registered pinned vector, so the lookup itself masks the slots that the previous
pair hit or allocated until their counts have landed. A slot that a pair hits or allocates is therefore never a victim
of the next pair.

A miss with no free way stalls the pair in L2 and the pair behind it in L1. L1 repeats its compare every cycle while it
waits, and its result is taken when L2 moves on, so the bypass is always against the pair that L2 actually commits.

A configuration beat passes through L1 and L2 as a pair of its own. It clears every valid bit at the end of every
cycle that it spends in L1, which overrides the tag write of the pairs ahead of it, including a pair that stalled in L2
and commits while the configuration beat waits. The next pair reads the cleared tags, so no bypass crosses
the configuration beat. The clear leaves the pins and the awaiting bits alone, so a slot still in use is not reclaimed
until its pins fall.

Slot pins
---------

Each slot has two counts, and it is pinned while either is nonzero.

=================  ==================================================  ==================================  ======
Count              Raised                                              Lowered                             Width
=================  ==================================================  ==================================  ======
window pin         at each lookup in L2 that hits or allocates it      when assembly retires the entry     8 bits
triangle pin       once per reference in each emitted triangle         once per reference in a release     8 bits
=================  ==================================================  ==================================  ======

The window pin counts at most ``WINDOW_DEPTH`` (176 at the most, so 8 bits). The triangle pin counts at most three times
``MAX_OPEN_TRIANGLES``, 192, so 8 bits. A window entry is retired whether or not it formed a triangle, which covers
restarts, list tails and draws cut by a configuration beat. A degenerate triangle raises its repeated slot once for each
reference. In a strip one index serves up to three triangles, which is why a count of lookups alone would free a slot
that later triangles still name.

In one clock the counts take two lookups, up to three window retirements, three triangle references and three released
references.

Window
------

``vc_window`` is a ring of ``WINDOW_DEPTH`` entries. Each entry holds a kind (vertex, restart or configuration), a slot
and the draw-end flag. The topology travels with the configuration entry. L2 writes up to two entries a clock,
assembly reads the three oldest and retires up to three a clock.

Room for a beat's entries is reserved when the index input hands the beat to L1, so a pair that has left the index
input always finds a place, also while it waits in L2 for a way. The index input hands over no beat while the registered
flag ``window_space`` is low. The reservation of a clock (r, none, one or two entries) is known only after the victim
choice in L2, and the retirements only after assembly's choice, so the window registers both before it counts them.

==================  ======================  ==============================================  ============================
Register            RTL name                Holds                                           Next value
==================  ======================  ==============================================  ============================
count C             ``held_count``          held and reserved entries, as far as R and T    C + R - T
                                            have been taken in
reservation R       ``reserve_register``    the entries reserved in the clock before        r
retirement T        ``retire_register``     the entries retired in the clock before         this clock's retirements
==================  ======================  ==============================================  ============================

The entries held and reserved in a clock are therefore C + R, less the T entries that have just retired. A place that a
retirement frees reaches the flag two clocks after it.

The flag is set for the next clock while C + R - T + r is at most ``WINDOW_DEPTH - 2``. In the next clock C holds
C + R - T and R holds r, so the flag is high in a clock exactly when C + R of that clock is at most
``WINDOW_DEPTH - 2``. The compare must include R. Without it the flag would admit a pair while the pair before still
sits in R, and the window would reach ``WINDOW_DEPTH + 2`` entries.

At a depth of 96 a blocked assembly sees 95 or 96 looked-up entries once the window's stop has halted the index input,
and 96 when the count is even as the input stops, as it is when only beats of two entries arrive after assembly has
stopped retiring at an even count. The stop counts the reservation of the clock exactly and admits a beat whenever two
places will be free.

Beats of two entries alone do not keep the count even, because retirements change it too. A triangle retires one entry
in a strip and three in a list, and a restart marker or a configuration entry retires alone. If assembly retires one
entry a clock while pairs come in and then blocks with the count odd, the window stops at 95. A pair no longer fits
there, and only a lone index would. The flag is a single bit for whatever beat comes next, and it is set in the clock
before, when that beat may not have reached the index input yet, so it must promise two places. Telling a lone index
from a pair would need a second registered flag. The empty place is used again once assembly retires an entry.

These bounds hold when the window's stop halts the index input. A lookup stall can halt it first. While a pair waits in
L2 for a way, for example because all four ways of its set are pinned by held entries behind a late vertex, it and the
pair behind it in L1 keep their reservations. A full window then holds as few as 92 looked-up entries, or 91 after an
odd count, until the late vertex returns and assembly retires the entries that free a way.

The late reservation is kept off the long path. The next count C + R - T is compared with ``WINDOW_DEPTH - 2``,
``WINDOW_DEPTH - 3`` and ``WINDOW_DEPTH - 4`` ahead of time, one compare for each reservation that the clock can make
(none, one entry or two), and the reservation only selects one result at the input of the flag.

The stop is safe against a full window and against slot reclaim, for these reasons.

- C + R never exceeds ``WINDOW_DEPTH``. The flag is high in a clock only when C + R is at most ``WINDOW_DEPTH - 2``,
  and the beat handed over in that clock reserves at most two places. A clock without a beat leaves C + R as it is or
  lowers it, and retirements that the count has not yet taken in only add free places.
- ``vc_window`` asserts in every clock after reset that C + R is at most ``WINDOW_DEPTH``, and a failed assertion fails
  the bench run. Synthesis drops the assertion together with the register that arms it.
- The window pins (8 bits), the ring and the count of written entries that assembly has not yet taken
  (``head_count``, which ``vc_window`` gives assembly, 7 bits at a depth of 96) hold ``WINDOW_DEPTH`` entries.
- A full window cannot hold back slot reclaim. Every held vertex entry names a slot that is shaded, launched or in the
  open batch, and the batch closing rules launch any vertex that assembly waits for, so assembly drains the window
  without the index input. A pair that waits in L2 for a way already holds its reservation, so it waits for a free
  slot and never for window room, and the entries ahead of it retire and lower their pins in turn.

The lookup pipeline model stops the input with a rule of its own, which admits a beat whenever its entries and those of
the pairs in L1 and L2 fit in the window. The design's stop admits no beat that this rule refuses, so the model's checks
of window overflow, window pins, ownership and data cover it. ``make model`` also runs the model with the design's rule
of two free places for any beat, which passes, and with that rule less the pair in L1, which fails when a fifth entry
lifts a window pin past the model's depth of four. The model retires entries at any clock without forming triangles
and runs without deadlock detection, so it does not check the stop's liveness. That rests on the depth of 96, at which
the stop admits beats until at least 95 entries are held and assembly drains the window without the index input. The
slot life cycle model takes one index at a time, so it has no pair stop.

Launch
------

``vc_batch`` keeps the misses in order and sends one a clock on ``launch_``. A batch closes when it is full, on
``idx_last``, on a configuration beat, when assembly waits for a slot of the open batch, when a miss in L2 waits on a
full set that holds a slot of the open batch, and after ``BATCH_IDLE`` idle clocks. The unit keeps a bit per
slot for the open batch and checks the up to three vertices of the triangle that assembly is forming, not only the
oldest entry. A triangle whose oldest vertex is shaded can wait on its newest one, which a rule on the oldest entry
alone would miss.

A stall of the index input for any other reason leaves the batch open. In a long strip of new vertices the window and
the slots fill, and the index input then stalls every other clock because assembly retires one entry a clock. A batch
closed on every stall would hold one or two vertices, and the shaders would run sixteen times as many launches. Such a
stall either waits on a vertex that is already launched, which will return without help, or on one in the open batch,
which the assembly and full-set rules close.

The idle count therefore counts a clock only when no miss arrives in it and no lookup was stalled in the clock before.
``vc_index_in`` registers whether its head beat stayed in the queue (``index_stall``), and ``vc_lookup`` whether the
pair in L2 stayed there (``lookup_stall``), for a missing way, a full launch queue or a held draw end. The count starts
again at each miss and closes the batch at ``BATCH_IDLE``, so it closes a batch behind an index input that stops or
carries only hits, and never one whose lookups are held up.

The newest vertex of the open batch is held back until the unit knows whether it ends the batch, so that it can carry
``launch_last``. Each batch entry holds the index, the slot, the attribute count and the draw number, all captured in
L2. The draw number counts draw ends since reset, modulo 256, at the same entries that give assembly its end-of-draw
beats.

A vertex can stay in flight over any number of draws, because a draw without misses holds no slot. So that two draws
in flight never share a number, each slot keeps the top bit of the draw number it was allocated with (``draw_half``,
written through the way's tag clock gate, which opens on every allocation). A registered flag says whether any awaiting
slot belongs to the half of the range that the count is not in. L2 holds a pair that ends a draw while the count's low
seven bits are all ones and the flag is set, so the count enters a half only once every vertex of that half has
returned. The flag is a clock late, which only delays such a draw end, since no slot joins the other half meanwhile.

The closing rules remove a deadlock of a plain batch of 32. A list draw with one miss in six fills the window with about
21 misses (16 at a depth of 96, 29 at 176) spread over different sets. That batch never fills and no set is full, so
without the extra rules nothing would launch. Miss throughput therefore does not depend on the window depth.

Return and credits
------------------

A return beat passes three stages.

R0
   The ``ret_`` control (valid, slot, beat, last) is registered once, west of lane 0, and each lane registers its own
   128 data bits at the north pins right above it.
R1
   The beat is written into one bank of each lane and, for beat 0, attribute 0 is written into the three position
   copies.
R2
   With the vertex's final beat, the slot is marked shaded.

The cache returns a credit for each beat written into the banks. After reset it grants ``RET_CREDITS`` credits at one a
clock. The credit loop runs from the credit register through the crossbar and back to the write in R1, about seven
clocks with the crossbar's own registers, so eight credits keep one beat a clock flowing.

Attribute store
---------------

Eight ``fakeram_256x128`` banks hold 16 vec4 attributes for each of the 128 slots. Attribute ``a`` of slot ``s`` lies in
lane ``a mod 4``, bank ``lane + 4 * ((a / 4 + s / 4) mod 2)``, at address ``2s + a / 8``. A return beat therefore writes
one bank in each lane, and a read reads one bank in each lane. The set term in the bank number puts consecutive misses,
which fall in consecutive sets, on alternate halves, so a fresh strip of one-beat vertices does not keep one half busy.

Reads and writes collide only when both pick the same half. The write goes first once. A read that has waited one clock
goes first at the next, and a beat that then collides waits in a one-beat buffer in each lane. The buffered beat goes
ahead of everything else on its half at the next clock. The buffer therefore never needs a second beat, and a read
waits one clock at most unless return beats keep arriving on its half after a collision. While a read waits, the cache
holds back its credits. The crossbar then runs dry within ``RET_CREDITS`` beats, so a read waits ``RET_CREDITS + 2``
clocks at most.

The reasoning behind the buffered beat's priority is as follows. If a read that has waited always went first, four return
beats in a row on one half, together with reads on that half, would need a second buffered beat, because the beat in the
buffer and the new beat would both lose to the read. Return beats on one half in a row are possible, for example
one-beat vertices of indices in every other set, so the buffer's beat takes the half first.

Position store
--------------

Six ``fakeregfile_128x64`` macros hold three copies of each slot's position, attribute 0, with the low and high 64 bits in
two macros. Assembly reads vertex ``k`` of a triangle from copy ``k``, so it reads three positions in one clock. Both
macro clocks, ``rclk`` and ``wclk``, are on ``clk``. Assembly reads only shaded slots, which were written at least one
clock before they were marked shaded, so a read never meets a write of the same address.

Assembly
--------

Assembly reads the oldest window entries and forms at most one triangle a clock.

A1
   Forms the next triangle from the window by topology and restart, and checks that its three slots are shaded. It
   issues the three position reads.
A2
   Takes the positions from the position copies.
A3
   Holds the triangle in the ``tri_`` output register until ``tri_ready``.

A list takes three entries for a triangle. A strip keeps the last two vertices and takes one entry a triangle, and
every odd triangle swaps its first two vertices to keep the winding. A restart marker or the end of a draw drops any
incomplete triangle.

An entry is retired, lowering its window pin, once assembly no longer needs it. The triangle pins of an emitted
triangle are raised in the same clock, so no slot is free between the two.

The draw-end flag marks the last entry of a beat with ``idx_last`` and a configuration entry that cuts a draw. When the
flagged entry is the oldest, A1 retires it and forms an end-of-draw beat in place of a triangle, with no slots, no pins
and no open-triangle count. A triangle whose newest vertex is flagged leaves that vertex in the window, so the beat
leaves on ``tri_`` with ``tri_last`` high one clock after the draw's last triangle at the earliest. Setup therefore sees
the end of every draw, also of one whose last index completes no triangle. The return-to-triangle latency is unchanged,
because the beat follows the last triangle instead of riding on it.

``tri_valid`` waits while ``MAX_OPEN_TRIANGLES`` triangles are open. A triangle opens when it is emitted and closes with
its release.

A returned vertex reaches ``tri_valid`` six clocks after its final beat is on ``ret_`` when nothing else is in flight.
The final beat is registered in R0 (clock 0), written in R1 (clock 1), and marked shaded in R2 (clock 2). Assembly sees
the slot in A1 (clock 3), takes the positions in A2 (clock 4), and the triangle is in the output register in clock 5,
which is within the 7 clocks that the requirements allow.

Sustained rates
---------------

=============================  ==================  ===========================================================
Rate                           Bound               Reason
=============================  ==================  ===========================================================
lookups                        2 a clock           one pair a clock through L1 and L2 with no bubble on hits
strip triangles, hits          1 a clock           assembly forms one triangle a clock, one new entry each
list triangles, hits           2 every 3 clocks    three entries a triangle at two lookups a clock
=============================  ==================  ===========================================================

The attribute port gives one beat a clock. With an attribute count of 1, the descriptor carries all that setup needs, so
setup releases each list triangle on receipt. In a strip, setup reads one beat of each triangle's new vertex and then
releases it, so the attribute port and the release path run at one a clock.

Reset
-----

``rst_n`` is registered once where it enters, in ``vc_reset``, and the registered reset goes to control registers only.
Data registers and the memories are not reset. Every port ready and valid is low until the reset register has cleared,
and credits are granted only once all the logic has left reset. The crossbar drops this cache's launches in flight and
zeroes its credits while ``rst_n`` is low, which is what makes a mid-traffic reset safe. Without that, beats in flight
during reset would be lost with their credits, and stale beats could later write slots of the next draw. Setup drops
its triangles, reads and pending releases in the same way. A release of a triangle from before the reset would lower
pins and the open-triangle count below zero, so it is a protocol error, like any release of a triangle that is not
open.

Clocking and test
-----------------

There is one clock, ``clk``, so there are no clock-domain crossings. It runs at 1.111 ns in functional mode and 10 ns in
scan shift. The tree's root is the ``clk`` pin at the middle of the north edge. The macros' clock pins are taken off the
macro tree and balanced with the registers that talk to them. Registers on port paths lie within 5% of the period of the
mean clock arrival, since the port budgets count from it. They are therefore never behind a clock gate, whose own delay
and subtree put its registers 80 to 100 ps after the mean arrival. A port register that holds its value takes a load
enable on ``clk`` instead.

Scan uses ASAP7's ``SDFHx*`` flops, which the layout flow swaps in after the floorplan, in 16 chains stitched by location.
The scan ports are declared in the RTL and tied off until stitching. Clock gates are ``vc_clock_gate`` instances, whose
test enable is ``scan_en``. Functional mode holds ``scan_en`` low. Shift mode leaves it free, so that its buffer tree
into every scan flop and clock gate is timed at the shift clock against the scan ports' budget.

Timing budget
-------------

========================================  ==========
Item                                      ps
========================================  ==========
period                                    1111
setup uncertainty                         33
clock skew                                about 30
``SDFHx1`` clock to QN                    73 to 90
``SDFHx1`` setup                          16 to 24
5% derate on data                         about 45
5% derate on unshared clock branches      about 15
left for logic and wire                   about 890
========================================  ==========

Paths into a macro lose about 55 ps more for its setup and the 10% derate on its typical-only timing, and carry hold
buffers for its 50 ps hold. L1 (a 32-to-1 set read, a 27-bit compare and the bypass compares) and L2 (the eviction
compare, victim choice and count update) are each planned at about 650 ps. LVT is the base flavour, and SLVT is allowed
on at most 35% of the cells.

The routed block keeps at least 6 ps of hold slack at every corner and in both modes, timed alone with its own
extracted wires. This is the hold margin that the block gives a top that times it flat, with the top's own clock tree
and wires, where hold inside a block reads some 4 to 6 ps worse than in the block alone. The flow's repairs aim above it,
at 10 ps after the clock tree and 15 ps at global routing, since detailed routing took up to 17 ps of hold from global
routing's estimate in run N7, and the routed repair aims at 6.5 ps: half a picosecond above the margin, since
the sign-off extracts the routed wires on its own (in run N8 it read the routed hold 0.015 ps above the flow's).

Ports are registered at their pins. With 555 ps of the period outside the block on the north edge, a return input has
about 500 ps for its wire to the R0 register. The triangle outputs have about 540 ps.

Timing budget at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``vcache_1ghz`` is the same design at 1.000 ns at SS (0.63 V, 100 C), so that eight front ends
set up 8.0 Gtri/s. It drops into the same chip floorplan as the 900 MHz block. The ports, outline, pin order, clocks,
modes, 16 scan chains, 14 macros and every limit stay as they are. The port budgets keep their absolute values, and so
do the 33 ps of setup and 8 ps of hold uncertainty, the 5% derate (0.95 early, 1.05 late) and the 10% derate on the
macros' typical-only timing. Scan shift stays at 100 MHz. The 111 ps that the grade takes from the period therefore come
out of the block's own share of each cycle.

=============================================  =======  ===========  ===============  ===============
Edge and ports (ps)                            Outside  Uncertainty  Inside, 1111 ps  Inside, 1000 ps
=============================================  =======  ===========  ===============  ===============
west (``idx_*``, ``rst_n``) and ``scan_*``     390      33           688              577
north (``launch_*``, ``ret_*``)                555      33           523              412
south (``tri_*``, ``attr_*``)                  445      33           633              522
=============================================  =======  ===========  ===============  ===============

The inside share holds an output's clock to output, logic and wire, or an input's wire, logic and setup. A port
register may sit up to 50 ps (5% of the period) off the mean arrival that the budgets count from, and a port path
carries the 5% derate on data and about 15 ps of derate on the register's clock branch. The table gives what is left for
wire and logic at nominal delay in the worst case of that window, with 24 ps of setup and 90 ps of clock to QN.

======  ==========  ===========
Edge    Input (ps)  Output (ps)
======  ==========  ===========
west    465         398
north   308         240
south   412         345
======  ==========  ===========

A return input is a short wire to its R0 register and needs far less. The tightest inputs are the broadcasts that
enable wide registers across the strip. ``ret_valid`` enables the return's beat registers of all four lanes and
``position_data``, ``tri_ready`` holds the 407-bit triangle register and stops A2 and A1, and ``launch_ready`` holds the
launch register. For the grade, the flow gives early port registers a later clock at global routing beyond 15 ps of
lead, not 25, and holds the buffer trees of such broadcasts out of the first hold repair, since a hold buffer on a tree
delays every load behind it.

========================================  ==========  ==========
Item (ps)                                 1.111 ns    1.000 ns
========================================  ==========  ==========
setup uncertainty                         33          33
clock skew                                about 30    about 30
``SDFHx1`` clock to QN                    73 to 90    73 to 90
``SDFHx1`` setup                          16 to 24    16 to 24
5% derate on data                         about 45    about 40
5% derate on unshared clock branches      about 15    about 15
left for logic and wire                   about 890   about 780
macro setup and 10% derate                about 55    about 55
left for logic and wire into a macro      about 835   about 725
========================================  ==========  ==========

L1 and L2, planned at about 650 ps each, keep about 130 ps of room at 1.000 ns. A path that a register behind a clock
gate launches into a free register has 80 to 100 ps less, about 710 ps, unless the tree balances the gated
registers with the free ones. The flow's tree balances levels for this reason. Trial G1's worst register paths at
placement are not L1 or L2 but the release count update (``release_slots`` to a slot's ``pinned_register``, 3.6 ps)
and the L2 hit (``pair_set_select`` to ``l2_hit``, 23.8 ps). Each fills about 870 ps of the period and needs some
40 ps of the 148 ps that a full swap to SLVT gives once the tree's skew and clock derate come in.

SLVT takes a fixed fraction off a cell's delay and nothing off a wire. The ratio below was measured on the grade's
placed database of trial G1 (commit 48e3054), at SS with placement parasitics. On the 20
worst setup paths of each class, every LVT logic cell was swapped to its SLVT twin and the same paths were timed again.
Flops and clock gates kept their flavour, as in the flow's own swaps. The data path runs from the launching clock pin or
input port to the endpoint, with the launching flop or macro and the wires included. Slack and gain are in ps, at the
grade's period.

====================  ===========  ===========  =========  =========
Class                 Worst slack  Logic cells  Data path  Mean gain
====================  ===========  ===========  =========  =========
register to register  3.6          0.81         0.83       148
input to register     24.4         0.82         0.85       59
register to output    130.6        0.83         0.91       18
into a macro          55.4         0.82         0.86       85
out of a macro        564.6        0.80         0.94       23
====================  ===========  ===========  =========  =========

A register path that fills its budget gains about 150 ps with every logic cell in SLVT, little more than the 111 ps that
the grade takes. Port paths gain less, because the wire and the launching flop make up much of their delay. The 35%
share allows some 21,000 SLVT cells, while the 20 worst register paths hold 253 logic cells. It is the ratio that limits
what SLVT can buy, not the share. You must therefore plan logic to the LVT budget above and use SLVT for the last few
tens of picoseconds.

SLVT is faster at FF too, and every swap shortens hold paths. On the same database at FF, SLVT logic cells took 0.86 to
0.88 of the LVT delay on the 100 worst hold paths of each class, and an SLVT flop took 0.86 from clock to QN. The table
gives each class's mean data path and the mean hold lost, in ps, when the LVT cells on those paths are swapped.

====================  =========  =============  ================
Hold paths            Data path  Logic swapped  Flop swapped too
====================  =========  =============  ================
register to register  26         none           3.7
input to register     21         2.3            2.3
into a macro          59         3.4            8.0
register to output    50         2.6            6.5
====================  =========  =============  ================

The worst register-to-register hold paths run from flop to flop without logic. Swapping the 456 logic cells of the setup
paths above took 5.0 ps of FF hold on average from the worst hold path through each of them, and 23.4 ps at most. Every
stage that swaps cells to SLVT must therefore repair hold at FF in both modes after the swap and before it writes its
database, to the margins given above: 10 ps after the clock tree, 15 ps at global routing and 6.5 ps after the routed
repair. The routed block keeps the 6 ps of hold slack at every corner and in both modes that a top timing it flat needs.

Dynamic power grows with the clock, by 1.111 at 1.000 ns. The analysis power of each macro is given for 900 MHz (2.8 and
1.1 mW). For the grade it is counted scaled with the clock, at 3.11 mW for each 256x128 macro and 1.22 mW for each
128x64 macro. Sign-off itself applies the 900 MHz figures, which the locked limits fix, while it powers the cells at the
grade's period. The grade's figure is therefore the drop at the scaled macro power, taken from sign-off's own IR check
run on the grade's database by a configuration that is the grade's with only the macros' power scaled (written by
scripts/scaled_power_config.py, run by make grade-checks). The track and IR report gives it beside sign-off's figure
at the 900 MHz power, both as estimates, and holds each to 2.5% on VDD and on VSS. The estimates below came first, from
run N18's figures, with the cells' dynamic power scaled by 1.111 and sign-off's drop taken as growing with its total
power. Their upper bound is sign-off's drop times the largest scale factor (3.11/2.8), which holds because the grid is
linear and no current grows by more; it is loose, since it scales the cells' current as well, which sign-off already
counts at the grade's period. Their central estimate scales sign-off's drop by the total power with scaled macros over
sign-off's total. Sign-off's 29.19 mW of macro power holds the 29.00 mW of analysis power (eight 256x128 and six 128x64
macros) and 0.19 mW that the report does not break down; the scaled row scales all of it, and the grade column does not
count the grade's own repair and SLVT cells. On trial G2's database, sign-off's drop was 2.28% and 2.02%, the bound
2.53% and 2.25%, the central estimate 2.43% and 2.16%, and sign-off's own check at the scaled power 2.32% and 2.06%
(run records, Speed grade vcache_1ghz).

========================================  =============  =============
Figure                                    N18, 900 MHz   grade
========================================  =============  =============
total power in sign-off (mW)              47.06          49.0
macro power in sign-off (mW)              29.19          29.19
macro power scaled with the clock (mW)    29.19          32.4
clock power (mW)                          7.24           8.04
drop in sign-off, VDD and VSS (%)         2.05 and 2.00  2.14 and 2.08
upper bound, VDD and VSS (%)              2.05 and 2.00  2.37 and 2.31
central estimate, VDD and VSS (%)         2.05 and 2.00  2.28 and 2.22
========================================  =============  =============

SLVT stays at most 35% of the standard cells, as the project's own flavour check counts them
on the final netlist. The cells that placement, clock tree, hold and routed repair add are counted too, while
physical-only cells and macros are left out.

Floorplan
---------

The planned size is 60,000 cells. The first plan gave about 52,000, but trial synthesis at the smallest window depth
(96) gave 55,958 cells and the frozen RTL 59,835 (run record Window depth from trial synthesis), so 60,000 is the size
that the limits hold.

The die is a 5:1 strip of 461.700 by 92.340 um (42,633.4 um2), with a core of 459.540 by 90.180 um (334 rows) 1.08 um
inside each edge. It was derived once, at RTL freeze, for 53% utilization counted as sign-off counts it (cells, taps and
macros over the core) on the floorplan after the scan swap. In the frozen netlist the cells take 8,939 um2 with every
flop counted as its scan twin, the macros 12,921.2 um2 and an estimated 5,597 taps 188 um2, so the core needs about
41,300 um2. The largest 5:1 outline in whole rows that holds this is the one above, at an estimated 53.14% and 53.25% as
placed. The floorplan stage takes the die and core as fixed settings, so that a later ECO never moves them, and reports
the utilization at that outline. The floorplan check fails when it strays from 53% by more than half a point, which
admits the 0.25 points that whole rows and the tap estimate give and about 100 um2 of later netlist change. The present
netlist of 60,253 cells, which holds the window stop and the draw and batch rules added since the freeze, takes
9,028 um2 and places at 53.42%.

A bank is 84 um tall, so banks stand upright in full-height columns, which leaves about 1.3 um above and below each
bank. Those slivers are kept free of cells, since rows that short get no taps.

From west to east the core holds the index input, lookup, counts, window and launch logic (about 110 um), then the
position store as three stacked columns around the assembly logic (about 70 um, so that the 384 triangle position pins
fit below it), then the four lanes of about 54 um each. In each lane the two banks are mirrored so that their pin edges
face one channel at least 20 um wide, and the backs of neighbouring lanes abut with their halos. 128 pins at two M5
tracks each (0.048 um pitch) need about 12 um of edge, and the straps take some more.

The 512-bit buses never run along the strip. Lane ``j``'s 128 return bits enter on the north edge right above its
channel, and its 128 attribute bits leave on the south edge right below it. Only the return control (about 50 signals)
runs east over the banks on M6, from one register stage west of lane 0, so that all four lanes act in the same clock.
The 128 position bits cross lane 0's west bank on M6 to the position store. The release pins sit on the south edge at
the west end, next to the counts. Launch pins are on the north edge above the launch logic, triangle pins on the south
edge below the assembly logic, index pins on the west edge and scan pins on the east edge. The pin placement script
writes each neighbour's pin order.

Power grid
----------

M1 and M2 carry the rails. Straps run on M5 (vertical), M6 (horizontal) and M7 (vertical). The M7 straps run the full
height and are fed at both long edges, as the chip feeds them, so sign-off's power sources are the strap ends on those
edges. Straps take at most 25% of the M7 tracks and 15% of the M6 tracks. The macros' M4 supply pins join M5 over the
macro. The static drop limit is 2.5% on VDD and on VSS, with 2.8 mW for each bank and 1.1 mW for each position macro.
The SRAM figures rest on the kit's typical-only abstract views, so drop and power figures that include them are
estimates.

Technology set-up
-----------------

The build writes a seven-layer copy of the ASAP7 platform under ``build/platform``, with M8, M9, V7, V8 and every via and
rule that uses them removed. A check compares each remaining layer's and via's rules with the installed kit and reports
zero changes. The flow and sign-off read that copy, and no kit file is committed.
