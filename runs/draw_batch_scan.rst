Draw numbers, batch idle count and scan enable timing
=====================================================

Two faults of the delivered function and one constraint weaker than the limits were mended together, and the block
was laid out again from synthesis for the 900 MHz part and for the speed grade ``vcache_1ghz``.

Faults
------

A vertex may stay in flight over any number of draws, since a draw without misses holds no slot. After a miss of
draw 0 that the shader kept back and 255 empty draws, the miss of draw 256 was launched with draw number 0 beside
draw 0's vertex. Each slot now keeps the top bit of the draw number it was allocated with, and L2 holds the draw end
that moves the number into the other half of its range while an awaiting slot belongs to that half (specification,
Launch). The bit is stored through the way's tag clock gate, which now opens on every allocation, so it needs no
enable mux.

The batch's idle count counted every clock without a new miss, also while lookups stood still behind a full window,
a missing way or a full launch queue, so every such stall of 8 clocks closed the open batch. It now counts a clock
only when no lookup was stalled in the clock before, from a registered flag of the index input's head beat
(``index_stall``) and of the pair in L2 (``lookup_stall``).

The bench's new phases failed on the RTL before the mend (commit 941d0d1 with the window stop of release 1.2):

::

   config_midway: ERROR cycle 7321: launch of index 0000def1 (lookup 2046) of draw 256 carries draw number 0, which
     index 0000abc0 of draw 0 also carries and has not returned (slot 0)
   window_hits: ERROR cycle 18758: launch batch closed after 8 vertices at index 2000000a (lookup 8853), expected a
     batch of 32
   bank_conflicts: ERROR cycle 8182: 33 of the 57 launch batches between the first and the last hold fewer than 32
     vertices, expected all full (sizes 26 14 14 4 16 18 16 20 10 14 24 2 10 24 18 4 ...)

On the mended RTL they passed, and ``window_fill`` failed instead, reading 94 entries ahead of a blocked assembly
where 96 were required. The design held 96: the bench counted entries up to the newest launched index, and the
newest vertex of a batch that the window's stall now leaves open is held back for its ``launch_last``. The bench now
counts the accepted beats less the three that the index input's queue holds once ``idx_ready`` stays low, and checks
the launches against that count. A window copy that stops one entry early fails it at depths 96, 128 and 176.

=====================================  ==================  ==================
Figure                                 Before (941d0d1)    After (57f98f2)
=====================================  ==================  ==================
synthesized cells                      59,778              60,253
utilization at the floorplan           53.25%              53.42%
bench runs passing                     12 of 12            12 of 12
new phases failing                     5 of 6              0 of 6
``bench_min_lookahead``                95                  95
=====================================  ==================  ==================

Scan enable
-----------

Both modes held ``scan_en`` by case analysis, so no mode timed it. Shift mode now leaves it free, and its tree into
every scan flop and clock gate is timed at the shift clock with the scan ports' 3.0 ns budget and zero minimum delay.

Run N23 stopped at the clock tree stage with shift hold 9.9 ps short at the SE pins of lane 3, next to the
``scan_en`` pin::

   [INFO RSZ-0046] Found 122 endpoints with hold violations.
       final |      16 |       2 |            0 |    +0.0% |  -9.945 | -111.541 | u_lane3.buffer_data[13]$_DFF_P_/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The shift repair keeps the two periods' difference (8.9 ns) as setup margin so that it never slows a functional path,
and the enable's paths have less: its tree took 2.2 ns at placement, after a 3.0 ns input delay. A second repair now
cuts every other start point for hold and buffers the enable's tree alone, which is static in functional mode. Run
N24 stopped at global routing: reading the SDC again had kept those false paths, and the functional hold slack after
the tree read infinite. They are now removed after the repair, and run N25 went through.

Run N25
-------

Run N25 built both designs from synthesis in a clean checkout (commit ceafb50, ``NUM_THREADS=8``, the grade on 7
threads). The routed repair of the 900 MHz part stopped the router::

   [ERROR DRT-1231] Pin u_refcount.g_slot\[91\].triangle_count\[5\]$_SDFF_PP0_/SE does not have access point

Its one delay cell went before ``u_batch.g_queue[6].stored_draw[4]/SI`` at x 230 um, far from that flop at x 91 um,
whose SE net no edit touched. Padding the new cells, and then keeping scan flops out of the hold swaps (with fourteen
delay cells in place of one), stopped the same way. A session on the routed database that ran only the incremental
global route and the detailed router again, with no edit and with the fill left in place, stopped there too, so the
stop comes from the router and not from the repair's edits. The cause was not found. The 900 MHz part was then built
with hold swaps alone (``flow/part_900.tcl``, commit a4e5417), and its sign-off runs renewed ``runs/signoff.csv``.

The grade's routed repair ran with commit ec0a02a's ``flow/eco.tcl``, whose code is a4e5417's but for one comment, and
reached no router stop: it split 35 clock leaves, swapped 107 cells to SLVT and 243 to RVT, and inserted 48 delay cells
in two rounds.

=============================  ========================  ========================  ========================
Figure                         900 MHz, release 1.3      900 MHz, N25              grade, N25
=============================  ========================  ========================  ========================
setup at SS                    +46.4 ps                  +11.8 ps                  +4.4 ps
hold at FF, TT                 +6.5 ps, +13.8 ps         -14.0 ps, -6.1 ps         +6.5 ps, +13.9 ps
clock slew at TT               48.0 ps                   82.9 ps, 136 pins over    63.1 ps, 2 pins over
``scan_en`` setup, hold        not timed                 3.85 ns, 24.9 ps          3.94 ns, 44.3 ps
final cells                    69,532                    70,126                    70,555
power, drop on VDD             47.06 mW, 2.05%           46.98 mW, 2.23%           49.22 mW, 2.27%
sign-off                       PASS, 30 passed           FAIL: slack, clocks,      FAIL: clocks
                                                         goals
=============================  ========================  ========================  ========================

The hold misses are scan shift paths from ungated flops into the clock-gated launch queue, whose capture clock comes
about 52 ps later. The worst::

   u_lane1.beat_data[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     48.5  234.2 v
   u_batch.g_queue[6].stored_draw[4]$_DFF_P_/SI                 5.1  239.3 v
   ...
   u_batch.g_queue[6].stored_draw[4]$_DFF_P_/CLK               15.9  238.1 ^
                                                                     -14.0   slack (VIOLATED)

Global routing had repaired hold to 15 ps, and detailed routing took the rest. The slew misses are all on the lookup
ways' gated clocks, which now also clock the draw-half flops. Placement keeps those flops near the half search, away
from each way's tag flops, so the leaves are long; the grade's routed repair split them once at 55 ps and left two pins
at 63.1 ps, and the 900 MHz part, which has no such split, left 136 pins up to 82.9 ps.

Not run: the release runs, since neither design is signed off. The next run should clock the draw-half flops from
``clk`` with an enable (some 20 um2 more at the floorplan), and give global routing's hold repair more margin on shift
paths into gated registers, so that the routed block needs neither delay cells nor leaf splits.

Run N26
-------

The grade's two slow pins of run N25 lay on ``u_lookup.g_set[13].g_way[1]``'s gated clock leaf, which the routed
repair had read under its 55 ps mark and left whole. Run N26 (commit 9e59ef4) repeated the grade's routed repair from
N25's routed database with the mark at 45 ps, in a checkout of its own with N25's stage databases copied in, so that
only the routed repair and the stages after it ran again.

===========================  ======================  ======================
Figure                       grade, N25              grade, N26
===========================  ======================  ======================
clock leaves split           35                      87
delay cells, rounds          48, 2                   127, 3
setup at SS                  +4.4 ps                 +4.4 ps
hold at FF, TT               +6.5 ps, +13.9 ps       +6.3 ps, +13.7 ps
clock slew at TT             63.1 ps, 2 pins over    57.5 ps, none over
final cells                  70,555                  70,686
===========================  ======================  ======================

Every other check of the grade passed in N26's sign-off run, which failed only on the pending row left for N25's slew,
since nothing failed under it any more. The row was removed and the grade's sign-off run repeated.

Run N27
-------

Before N27, the 900 MHz part's routed repair was tried again on N25's routed database, in a checkout with N25's stage
databases copied in. With the net of the pin that had stopped the router unrouted
(``u_refcount.g_slot[91].triangle_count[5]/SE``), the router stopped the same way at
``u_lookup.g_set[28].g_way[2].stored[20]/SI``, on another net that no edit had touched, and a second detailed route in
the same session after the stop left 16 M1 and M2 spacing violations on clock nets with non-default rules. The router
gives this message when none of a pin's access points lies in a worker's box for a pin that it reaches through wires
already in place; which wires made it so was not found. The repair's first round now unroutes every signal net and
routes the block again from its global route (setting ``eco_reroute_all``, on for the 900 MHz part alone), and later
rounds reroute only the nets that they touch, on wires that the same session routed.

On N25's routed database at commit ce80267 the repair swapped 50 cells to RVT for hold, split 114 clock leaves over
45 ps and ran three rounds without a router stop:

=====  ===========  ============================  ===================================
Round  Delay cells  Nets routed again             Hold after the round (FF)
=====  ===========  ============================  ===================================
1      7            71,667, the whole block       188 endpoints short, worst -14.5 ps
2      94           those that the round touched  2 endpoints short
3      1            those that the round touched  none short
=====  ===========  ============================  ===================================

The router ended with no violation, and hold at +6.6 ps in both modes, but setup at SS fell to -6.6 ps on
``pair_set_select[40]`` to ``u_lookup.l2_hit[1]``, whose nets the whole-block route had made longer; the next endpoint
had +10.9 ps. The stage's setup swaps ran before the rounds, so commit 08509c2 runs them again after the rounds where
setup is under 3 ps, and undoes each swap that leaves hold through the cell's output under the target in either mode.
On that database alone the pass swapped 16 cells to SLVT, undid none and left setup at +10.9 ps. A sign-off run of the
grade on N25's build at commit ce80267 gave a routed repair database byte for byte N26's and ``SIGNOFF PASS
vcache_1ghz: 29 passed``.

Run N27 built both designs from synthesis in a clean checkout of commit ce2cfe9 (``make signoff``, the 900 MHz part
on 8 threads and the grade on 7). The 900 MHz part's routed repair repeated the trial above on N25's routed database
figure for figure: 50 swaps to RVT, 114 leaves split, 7, 94 and 1 delay cells in three rounds, 16 late swaps to SLVT,
setup +10.9 ps, no router violation. Its sign-off ended::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 63.717 ps (at most 60), u_lookup.draw_half[81]$_DFF_P_/CLK; 2 of 10534 pins over
   SIGNOFF FAIL vcache (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

with setup +10.9 ps at SS and hold +6.6 ps at FF. The two pins lie on ``u_lookup.g_set[20].g_way[1]``'s leaf, which
the stage had read at 80.4 ps on the routed wires and split once; the half left on its own buffer kept 63.7 ps on the
first round's new wires, and nothing read the leaves again. Commit 3c04bfe reads the leaves again after a first
round that routed the whole block and splits those over the mark in the second round; the 900 MHz part allows a
fourth round for the hold misses that those splits may leave. The 900 MHz part's own checks passed on N27's database;
its views were stopped unfinished, since run N28 replaces it. The grade's routed repair database is byte for byte N26's
(sha256 d3a03166...), and its sign-off run ended ``SIGNOFF PASS vcache_1ghz: 29 passed; not applicable: frozen,
antenna, levels, faults, record``, with every own check and every read-back of its views passing; ``make signoff``
took 2 h 54 min to the grade's last check.

Run N28
-------

Run N28 ran the 900 MHz part's routed repair again at commit 3c04bfe, in a checkout of its own with N27's platform,
netlist and stage databases up to routing copied in, so that only the routed repair and the stages after it ran
again (``make signoff-900 SIGNOFF_ARGS=--record RUN=N28``, 8 threads). The first round repeated N27's; reading the
leaves again on its wires found 28 over 45 ps, which the second round split:

=====  ===========  ===========  ============================  ===================================
Round  Leaves       Delay cells  Nets routed again             Hold after the round (FF)
=====  ===========  ===========  ============================  ===================================
1      114          7            71,667, the whole block       188 endpoints short
2      28           85           254, those that it touched    56 endpoints short
3      none         28           56, those that it touched     none short
=====  ===========  ===========  ============================  ===================================

Setup at SS was -3.5 ps after the rounds; the late pass swapped 31 cells to SLVT, undid none, and left +24.4 ps. The
router ended with no violation. The sign-off run ended ``SIGNOFF PASS vcache: 29 passed; not applicable: frozen,
antenna, levels, faults, record``, and renewed the 900 MHz part's rows of ``runs/signoff.csv``.

=============================  ========================  ========================  ========================
Figure                         900 MHz, N25              900 MHz, N27              900 MHz, N28
=============================  ========================  ========================  ========================
clock leaves split             none                      114                       142
delay cells, rounds            none                      102, 3                    120, 3
setup at SS                    +11.8 ps                  +10.9 ps                  +24.4 ps
hold at FF, TT                 -14.0 ps, -6.1 ps         +6.6 ps, +13.4 ps         +6.6 ps, +13.1 ps
clock slew at TT               82.9 ps, 136 pins over    63.7 ps, 2 pins over      41.4 ps, none over
``scan_en`` setup, hold        3.85 ns, 24.9 ps          3.85 ns, not read         3.85 ns, 24.3 ps
final cells                    70,126                    70,342                    70,388
power, drop on VDD             46.98 mW, 2.23%           46.99 mW, 2.23%           46.99 mW, 2.23%
sign-off                       FAIL: slack, clocks,      FAIL: clocks              PASS, 29 passed
                               goals
=============================  ========================  ========================  ========================

``scan_en``'s figures are the least setup slack at SS and the least hold slack at FF of the paths from that port, read
with sign-off's shift-mode SPEF and constraints on the final database.

In a checkout of commit 44911cb (release 1.4), whose flow differs from 3c04bfe's in one comment, with N28's build of
the 900 MHz part and N27's of the grade, the release runs ended::

   PASS  faults       23 of 23 items passed
   SIGNOFF PASS vcache: 31 passed; not applicable: frozen, antenna, levels

   PASS  faults       3 of 3 items passed
   SIGNOFF PASS vcache_1ghz: 31 passed; not applicable: frozen, antenna, levels

Each took about 21 minutes at ``-j 7``, the two side by side. Sign-off's note on the 900 MHz part's run says that the
copies of the project lacked 126 built files of over 1 MB, since the project with its build is over 3 GB.

Run N29
-------

Run N29 built both designs from synthesis in a clean checkout of commit 65a76aa (``make signoff RUN=N29``, the
900 MHz part on 8 threads and the grade on 7, without ``--record``), on a new machine with an empty build folder. Its
build inputs are release 1.4's: commit 65a76aa differs from 44911cb only in the README, the integration notes and these
records. The 900 MHz part's routed repair repeated N28's figure for figure (50 swaps to RVT, 142 leaves split, 120
delay cells in three rounds, 31 late swaps to SLVT, setup +24.4 ps at SS, hold +6.6 ps at FF, no router violation), and
its sign-off compared its figures with N28's rows of ``runs/signoff.csv``::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS vcache: 30 passed; not applicable: frozen, antenna, levels, faults

The grade's routed repair database is byte for byte N26's and N27's (sha256 d3a03166...), and its sign-off ended
``SIGNOFF PASS vcache_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults``. The 900 MHz part's routed
repair database has sha256 eab5d629d515110d0af5e528a6c2269126f75fe38dd35dbe2998182dc814a58e; N28's was not kept, so
the two were compared by their figures and reports alone. Both track and IR reports equal N28's and N27's
(``runs/track_ir.txt``, ``runs/track_ir_1ghz.txt``) in every line but the first, which names the run. Every own
check passed on both databases, the scan shift check read the chain lengths of the placement logs (16 chains, 658 or
659 flops, those of 659 inverting), and every read-back of the views and of their bad inputs passed; the 900 MHz part's
least port slack in functional mode at SS is 79.1 ps (``launch_ready``), as in N28. ``make signoff`` took 4 h 18 min
to its last check.
