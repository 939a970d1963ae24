Speed grade vcache_1ghz
=======================

The grade is release 1.2's function, the frozen RTL with ``eco/vcache_eco1.patch`` applied, built through the whole
flow at 1.000 ns (specification, Timing budget at 1.0 GHz). ``make grade-source`` patches a copy of the sources into
``build/1ghz/src`` and writes its ``design.json`` with the 1.000 ns clock, and every grade target runs the frozen
flow's stages in ``build/1ghz`` with ``constraints/1ghz/`` and the settings of ``flow/settings.tcl`` overridden by
``flow/grade_1ghz.tcl``. Every setting that the grade changes is a flow variable whose default gives the frozen flow,
so ``make signoff`` still builds the frozen design and the ECO as before. Trials run on 7 threads
(``GRADE_THREADS``), beside other runs on 8.

Trial G1: the frozen flow at 1.000 ns
-------------------------------------

G1 (commit 48e3054, the grade's first configuration) changed nothing but the period. Synthesis at 1.000 ns gave
59,792 cells against the ECO copy's 59,538 at 1.111 ns, so ABC found the shorter period without growth. Placement met
with ideal clocks, and the tree and global routing lost the margin on the north edge:

========================  ========  =========  ==========  ==========
Stage                     WNS (ps)  TNS (ps)   Hold (ps)   Area (um2)
========================  ========  =========  ==========  ==========
placement                 +3.6      0          n/a         9,119.1
clock tree                -41.9     -412.6     +3.3        9,904.9
global route              -54.6     -1,314.3   +13.2       10,055.4
========================  ========  =========  ==========  ==========

The worst path of each class, with placement parasitics on the databases of G1 (``scripts/path_classes.tcl``):

=====================  =========  ==========  ============  ===========================================================
Class                  Placement  Clock tree  Global route  Worst path at global route
=====================  =========  ==========  ============  ===========================================================
input port             +24.4      -40.4       -28.4         ``ret_valid`` to ``position_data[36]``
input port to macro    +55.4      +31.4       +63.1         ``tri_ready`` to a position copy's ``ren_in``
output port            +130.6     +105.3      +105.3        ``u_attr.ready_register`` to ``attr_req_ready``
out of a macro         +564.6     +507.6      +507.6        a bank's ``rd_out`` to ``attr_rsp_data``
into a macro           +174.4     +93.7       +93.8         ``buffer_valid`` to a bank's ``wd_in``
register to register   +3.6       +1.7        +27.7         ``release_slots[18]`` to a slot's ``pinned_register``
=====================  =========  ==========  ============  ===========================================================

With the global route's own parasitics every one of the 20 worst paths starts at ``ret_valid``, which enables the
return's beat registers of all four lanes and ``position_data``. The north edge leaves 412 ps inside the block, and the
worst path spent 102 ps in a single hold buffer on the broadcast's tree::

   place13887/Y (BUFx5_ASAP7_75t_L)        11   17.4   52.4   46.7 1043.5 ^
   hold21736/Y (BUFx2_ASAP7_75t_R)         18   19.9  160.3  101.6 1156.9 ^
   place13885/Y (BUFx6f_ASAP7_75t_L)       38   34.9   79.7   67.4 1228.8 ^
   split_place13884_1/Y (BUFx5_ASAP7_75t_SL) 33 30.7   73.4   57.3 1288.7 ^
   ...
                                                            -54.6   slack (VIOLATED)

After the tree the same path carried three hold cells on the tree (an HB1 at 119 ps, a BUFx2 at 102 ps and an HB1 at
66 ps). The repair puts a hold buffer at a driver for the loads that miss hold, and on a broadcast tree those loads sit
beside the setup-critical ones, so every load behind the buffer pays for it. The hold misses came from port registers
that the tree clocks 33 to 37 ps after the mean arrival on the north edge (``beat_address``, ``beat_valid``,
``position_data``), while the input's earliest data counts from the mean. The capture register of the worst path at
global route, ``position_data[63]``, sat 29 ps before the mean arrival, under the 25 ps lead at which the flow gives a
port register a later clock.

Before the tree's repairs, the clock-gate enables were the worst (``credit_hold`` to lane 3's buffer gate at -55.3 ps),
and the setup repair closed them to -17.1 ps. Setup repair at global routing swapped the flavour of 41 cells, so
the SLVT share stayed near zero.

G1 was stopped at global routing, 5.5% of the period short, against about 5% at which detailed routing may start.

Trial G2: broadcasts held from hold repair, setup recovered after it, margin at placement
-------------------------------------------------------------------------------------------

G2 (commit 10b4e31) put four changes into the grade's overrides, each a flow variable that is off for the frozen design:

- The first hold repair after the tree and at global routing holds the buffer trees of input ports that reach more
  than 32 loads (``hold_broadcast_loads_min``), so the repair delays the logic behind them, and a second repair with
  the trees free takes what is left. It held 35 to 40 nets, and the second repair added 1 to 3 buffers.
- After hold repair, setup is recovered by sizing and flavour swaps alone, and hold is repaired again
  (``post_hold_setup_repair``).
- Early port registers get a later clock at global routing beyond 15 ps of lead, not 25 (``port_skew_target_ps``).
  That gave 22 clock nets a stage, against 5.
- Placement repairs setup to 40 ps of margin (``place_setup_margin_ps``). It reached +41.4 ps for 0.4 um2 more cell
  area and a 0.1% SLVT share.

========================  ========  =========  ==========  ==========
Stage                     WNS (ps)  TNS (ps)   Hold (ps)   Area (um2)
========================  ========  =========  ==========  ==========
placement                 +41.4     0          n/a         9,119.5
clock tree                -17.0     -17.0      +3.3        9,907.2
global route              +0.5      0          +14.0       10,059.7
========================  ========  =========  ==========  ==========

Worst path of each class in the stages' own reports (placement parasitics after the tree, global-route parasitics at
global routing):

=====================  =========  ==========  ============  ===========================================================
Class                  Placement  Clock tree  Global route  Worst path at global route
=====================  =========  ==========  ============  ===========================================================
input port             +41.4      +0.2        +30.9         ``ret_valid`` to ``u_lane2.beat_data[113]``
input port to macro    +68.7      +43.3       +64.7         ``tri_ready`` to a position copy's ``ren_in``
output port            +130.6     +106.8      +125.2        ``reset`` to ``ret_credit``
out of a macro         +564.6     +507.6      +498.5        a bank's ``rd_out`` to ``attr_rsp_data``
into a macro           +174.4     +93.7       +79.5         ``buffer_valid`` to a bank's ``wd_in``
register to register   +55.1      +31.9       +0.5          ``pair_set_select[44]`` to ``u_lookup.l2_hit[1]``
=====================  =========  ==========  ============  ===========================================================

The class report leaves out clock-gate enables. After the tree the only failing endpoint was lane 3's buffer gate
(``u_attr.request_half`` to ``u_lane3.buffer_gate.gate``, -17.0 ps): the enable is decoded in the west logic and
reaches the gate at the east end through 65 ps of wire with a 204 ps edge, against a gate clock 150 ps ahead of the mean
arrival. Global routing's setup repair brought it to +0.8 ps. The 20 worst paths at global routing are now the L2 hit
(+0.5 ps), that gate, and the refcount's pin updates (+3.1 to +12.5 ps), and ``ret_valid``'s paths left the list. Setup
is met at global routing with 0.05% of the period to spare, so detailed routing started.

G2 routed and signed off
~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing reached no violation after five passes (41 min on 7 threads). The routed repair found -22.4 ps of
setup and -4.8 ps of hold with the extracted wires, swapped 31 cells to SLVT on the setup paths and 15 to RVT on hold
paths, and inserted one delay cell, which left +10.5 ps of setup and +6.7 ps of hold. ``make grade-signoff
SIGNOFF_ARGS=--record`` on that database (35 min at ``-j 7``) ended::

   FAIL  clocks       8 of 10 items passed, 1601 s
           fail slew/func/TT: 72.837 ps (at most 60), u_lookup.g_set[28].g_way[1].stored[14]$_DFF_P_/CLK; 6 of 10403 pins over
           fail slew/shift/TT: 72.837 ps (at most 60), u_lookup.g_set[28].g_way[1].stored[14]$_DFF_P_/CLK; 6 of 10403 pins over
   figures: ... power_mw=49.091 period_ns=1 setup_slack_ns=0.010515 hold_slack_ns=0.006726 ...
   SIGNOFF FAIL vcache_1ghz (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

==========================================  ==========================  ==========================================
Figure                                      Goal                        G2 (1.000 ns)
==========================================  ==========================  ==========================================
setup at SS, TT, FF (func)                  not negative                +10.5, +113.1, +158.9 ps
hold at FF, TT, SS (both modes)             at least 6 ps               +6.7, +11.1, +19.7 ps
clock slew at TT                            at most 60 ps               72.8 ps at 6 of 10,403 pins (miss)
port skew                                   at most 50 ps               26.4 ps
standard cells, SLVT share                  at most 35% SLVT            69,979 cells, 0.3% SLVT
routing, DRC, LVS                           clean                       0 violations, pass, pass
power                                       estimate                    49.09 mW (8.07 mW clock, 29.21 mW macros)
drop at the specification's macro power     at most 2.5%                2.28% VDD, 2.02% VSS (pass)
drop at the macros' power scaled to 1 GHz   at most 2.5%                bound 2.53% VDD (miss), 2.25% VSS;
                                                                        central estimate 2.43% VDD, 2.16% VSS
own checks                                  pass                        scan shift, four-state reset, floorplan,
                                                                        Vt mix and strap tracks pass
hand-off views                              read back                   all but the FF model's output setup at
                                                                        ``launch_last``, 5.41 ps above flat (miss)
==========================================  ==========================  ==========================================

The grade therefore meets 1.000 ns in setup and hold at every corner, and three items remain open, each listed in
``signoff/pending``:

- The clock slew at 6 register clock pins under one lookup way's gate. The leaf net
  (``clknet_1_1__leaf_u_lookup.g_set[28].g_way[1].gated_clock``) is a BUFx12f driving 16 registers within 15 by
  26 um. Its pin slews in sign-off's TT timing run from 17.9 ps beside the buffer to 72.8 ps at the far registers,
  with 16.7 ps at the buffer's output and 20 fF on the net, so the edge is lost in the wire. Sign-off's TT SPEF gives
  the net 3.0 kohm in 66 resistors, and the global route's guides and the DEF show why: the net runs as one chain,
  down to y = 64 um, east along M4, up 26 um of M3 at x = 104 um and back west on M4, where vertical runs on M3 carry
  most of its length. The global router keeps the clock layers (M4 and up, ``set_routing_layers -clock``) only for
  clock nets above the leaves, and routes a leaf, whose loads are register clock pins, on the signal layers. The slew
  is the wire's and nearly the same at every corner (76.1 ps at SS, 72.4 ps at FF).
- The drop bound at the scaled macro power. Its worst VDD point is beside ``clkbuf_macro_11``, where the drop is
  0.24 points higher than in the 900 MHz part. The bound scales the cells' current as well as the macros', so it is
  loose; the central estimate (2.43%) is within the limit, but no figure that splits the drop by source stands yet.
- The FF model's output setup at ``launch_last``, 0.41 ps over the views' 5.0 ps tolerance. It is an optimistic model
  arc at the fast corner, where that output has 323 ps of setup slack in flat timing.

The clock insertion report of the grade was not run, since ``make grade-checks`` stops at the track and IR report's
failure ahead of it. The bad-input demonstrations of the grade's views (``check-views-bad``) passed. The layout
picture of G2's routed block is ``runs/layout_1ghz.png`` and its track and IR report ``runs/track_ir_1ghz.txt``.

Trial G3: clock leaves split in the routed ECO stage, drop at the scaled power, models at the port's load
------------------------------------------------------------------------------------------------------------

G3 (commit 763e4f5) ran the routed ECO stage again on G2's routed database, with three changes:

- The stage splits each clock leaf with a register clock pin over 55 ps of slew at SS or FF
  (``eco_clock_leaf_slew_ps``, 0 in the frozen flow; ``flow/clock_leaves.tcl``). A second buffer of the driver's
  type, on the driver's own input net and at the centre of the half of the registers on the far side of the leaf's
  longer extent, takes that half, so both halves keep the driver's insertion delay. It found the one leaf above, moved
  8 of its 16 registers to ``eco_clock_leaf_0`` and rerouted the changed nets in the stage's first round, which also
  took a delay cell for a hold miss; a second round took one more. The stage ended at +10.5 ps of setup and +6.7 ps of
  hold, as in G2, with 2 delay cells, 7 rerouted nets and no router violation.
- The grade's drop at the scaled macro power comes from sign-off's own IR check, run on the grade's database from a
  configuration that is the grade's with only the macros' power scaled (``scripts/scaled_power_config.py``, ``make
  grade-checks``), in place of the bound. On G2's database it read 2.32% on VDD and 2.06% on VSS, against the bound's
  2.53% and 2.25%.
- The timing model writer times the outputs again at the standalone constraints' loads and corrects each clock-to-output
  table at that load. On G2's database the FF models then read at most 0.91 ps better than flat timing, against 5.41 ps.

``make signoff-1ghz RUN=G3`` on that database (sign-off 36 min at ``-j 7``, beside a release build) ended::

   PASS  clocks       10 of 10 items passed, 1442 s
   figures: ... setup_slack_ns=0.010515 hold_slack_ns=0.006726 clock_slew_ps=41.234 port_skew_ns=0.026367 ...
   SIGNOFF PASS vcache_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The worst clock-pin slew at TT fell from 72.8 to 41.2 ps. Setup (+10.5, +112.9 and +158.9 ps at SS, TT and FF), hold
(+6.7, +11.1 and +19.7 ps at FF, TT and SS), port skew (26.4 ps), power (49.09 mW) and sign-off's drop (2.28% and
2.02%) are G2's within 0.3 ps, 0.1 ps and 0.01 mW.


Run N20: the grade in a clean-checkout make signoff
---------------------------------------------------

N20 was ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 RUN=N20`` from a clean checkout of 763e4f5 beside the locked
limits, with the grade on 7 threads beside the 900 MHz part. The checkout moved to 80d3fd0 before the grade's own
checks; that commit changed the Makefile's name for the scaled-power run's report and records, and no input of any
stage. The grade was built from synthesis, not from G2's database.

- The grade's placement did not repeat G2's. From a global placement that was G2's, the placement stage's mirroring
  step mirrored 22,920 cells where G2's mirrored 22,921, and the runs parted from there: setup after the tree -17.2 ps
  (G2 -17.0), at global route +0.2 ps and hold +7.0 ps (G2 +0.5 and +14.0). The frozen design, on 8 threads, repeats
  exactly from run to run; the grade did not repeat G2, a development build made stage by stage across commits,
  though run N21 later repeated N20's grade in every figure that both report. The cause of the parting from G2 was
  not found, and G2's databases were lost with the machine.
- The routed ECO stage started at +3.1 ps of setup and -3.5 ps of hold, swapped 30 cells to RVT for hold and none
  to SLVT, added 3 delay cells, split one clock leaf (``clknet_1_0__leaf_u_lookup.g_set[17].g_way[3]``,
  56.2 ps) and rerouted 9 nets in 3 hold rounds, with no router violation.
- ``SIGNOFF PASS vcache_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults``: setup +3.1, +116.2 and
  +159.4 ps at SS, TT and FF, hold +6.5, +12.1 and +18.2 ps at FF, TT and SS (shift mode +6.5 ps at FF), clock slew
  44.3 ps, port skew 26.7 ps, 49.09 mW (clock 8.08, macros 29.21, leakage 0.10), drop 2.27% on VDD and 2.01% on VSS,
  70,013 cells, 10,062.4 um2, 589,323 um of wire, 55.9% utilization, 0 routing and DRC violations.
- Own checks: Vt mix passed (0.3% SLVT), unknown outputs after reset passed, the drop at the scaled macro power from
  sign-off's own check read 2.31% on VDD and 2.05% on VSS, and the views and their bad inputs passed. Scan shift
  failed: chain 11 gave 32 of 66 cycles wrong from cycle 650, expected 650 flops, and its output fitted 649. The trace
  found the chain whole and 650 flops long, so one flop took its predecessor's new value in the same edge. The
  simulation has no cell delays, and a flop whose clock passes several more cell models than its predecessor's sees
  its edge after the predecessor's output has changed; ``tests/cases/scan_clock_skew.v`` shows the same signature
  (output fits one flop short) on a correct three-flop chain with a six-buffer difference. The flop models of the
  check now have 10 ps from clock to output (commit a315d86). N20's database was lost with the machine before the
  chain's flops and their clock depths could be read; run N21 rebuilt the grade with the same figures, and the old
  check failed on its netlist in the same words, on two flops six cell models deeper in the clock tree than their
  predecessors (Run N21).

Run N21: release 1.3's make signoff
-----------------------------------

N21 was ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 RUN=N21`` from a clean checkout of a315d86 beside the locked
limits, on a machine with nothing else running, and took 2 h 31 min for all three designs. The frozen design's final
DEF was N19's byte for byte (sha256 ``cda0b22b...``) and the ECO's was N20's (``f5264e1d...``). The grade repeated
N20: the placement stage mirrored 22,920 cells, setup after the tree was -17.2 ps, the routed ECO stage's report was
N20's line for line (start +3.1 ps and -3.5 ps, 30 swaps to RVT, 3 delay cells, 1 clock leaf split, 9 nets rerouted,
0 router violations), and sign-off gave N20's figures: ``SIGNOFF PASS vcache_1ghz: 30 passed``, setup +3.1 ps at SS,
hold +6.5 ps at FF, clock slew 44.3 ps, port skew 26.7 ps, 49.09 mW, drop 2.27% and 2.01%, and 2.31% and 2.05% at
the scaled macro power.

Its worst path of each class, at global route and routed at SS (``5_groute_classes.txt``, ``5_eco_paths.txt``):

====================  ==========  ========================================================================
Class                 Slack (ps)  Path at global route
====================  ==========  ========================================================================
input port            +30.6       ``ret_valid`` to ``position_data[3]``
input port to macro   +57.1       ``tri_ready`` to a position copy's read enable
output port           +122.4      the reset register to ``ret_credit``
out of a macro        +499.9      lane 0's bank to ``attr_rsp_data[120]``
into a macro          +85.6       ``buffer_valid`` to lane 2's bank write data
register to register  +0.2        ``pair_set_select[44]`` to the lookup's L2 hit
====================  ==========  ========================================================================

Routed, the least setup slack is +3.1 ps, register to register, from ``u_refcount.reference_slot_register[7]`` to
``u_refcount.g_slot[21].pinned_register``. The path class report has no class for paths that end at a clock gate's
enable; sign-off's timing judges them with the rest, and the worst signal slew at SS is at such an enable (0.296 ns of
0.32).

With the scan shift check's flop models at 10 ps from clock to output, all 16 chains of the grade's final netlist
shifted (``scan: PASS``), as did the frozen design's and the ECO's. The check as it stood at 80d3fd0, without the
flop delay, was run once more by hand on N21's grade netlist and failed as in N20, word for word: chain 11, 32 of 66
cycles wrong from cycle 650, expected 650 flops, the output fitting 649. Chain 11 holds two window entry registers
(``u_window.entry[176]`` at place 594 and ``u_window.entry[792]`` at place 30) whose clock passes 14 and 15 cell models
from ``clk``, through their entry's clock gate and its branch, right after lane buffer registers whose clock passes 8
and 9: a difference of six, as in ``tests/cases/scan_clock_skew.v``. The chain is whole by the trace, sign-off's
shift-mode timing holds it (+6.5 ps at FF), and the miss was the simulation's.
