Whole sign-off run of N2b
=========================

Run N2b is a second detailed route of run N2's global route (commit e2ab18e), bounded to three passes so that a routed
block existed for a whole sign-off run within the session. It ended with 6,409 router violations::

   [INFO DRT-0199]   Number of violations = 30055.
   [INFO DRT-0199]   Number of violations = 7087.
   [INFO DRT-0199]   Number of violations = 6409.

The final stage (``flow/finish.tcl``), the GDS stream and ``signoff run signoff/vcache.toml --record`` then ran on it,
from a working copy of commit 7de3b96 with the GDS fix of commit 06b1bbd, outside make. N2b's build folder was a copy
of N2's in another working copy, and the generated platform files name their own folder by its absolute path, so make
saw a changed platform and began to redo the floorplan. In one working copy the stamps hold. The run is dirty by
construction. Its point is the first look at every check in both modes and at every corner on a routed block.

Results
-------

The run ended ``SIGNOFF FAIL``. Every failing check below other than the open ones failed only on a pending row under
which nothing failed any more, and those rows are now removed::

   SIGNOFF FAIL vcache (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement,
   macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions, goals, record; open: routing, ir,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

===========  ==============================================================================
Check        Result on N2b
===========  ==============================================================================
slack        setup -0.65 ps at SS (1 of 22,628 endpoints), hold -8.9 ps at FF (24 endpoints)
clocks       clock slew at TT up to 93.3 ps (limit 60) on 47 of 10,403 clock pins
electrical   61 pins over the 0.32 ns slew limit at SS, worst 0.346 ns
ir           3.74% on VDD (26.2 mV), 3.52% on VSS (limit 2.5%)
power        97.2 mW, of which 79.5 mW in the macros, 7.2 mW clock, 1.9 mW leakage
routing      the router's open violations on M1 to M7 and their vias
drc          12 rules broken by the open router violations
lvs          282 shorts from the open router violations
all others   pass, including gatesim, equiv, rtl, crossings, structure, placement, grid
===========  ==============================================================================

The figures went to ``runs/signoff.csv`` with ``--record``::

   figures: ... synth_cells=59821 die_area_um2=42633 core_area_um2=41441 cell_area_um2=10304 wire_length_um=5.9058e+05
   power_mw=97.231 period_ns=1.111 setup_slack_ns=-0.000649 hold_slack_ns=-0.00888 timed_endpoints=47240

Timing came out close. One functional setup path at SS misses by 0.65 ps (``ret_valid`` into ``position_data[127]``),
and 24 hold endpoints at FF miss by up to 8.9 ps, most of them from the batch queue's gated registers into the
``launch_data`` port registers, which sit on the free tree about 70 ps later (queue register clock 181 ps, through its
clock gate at 155 ps). 61 pins exceed the 0.32 ns slew limit by up to 0.04 ns. All of these are work for a timing ECO
on the routed database, which this session did not reach.

The static drop of 3.74% on VDD and 3.52% on VSS (limit 2.5%) lies in the position store and assembly region near
x = 150 um, midway between the north and south feed points. Power and drop rest on the specification's analysis power
of the SRAMs and are estimates.

The routing, DRC and LVS failures come from the router's 6,409 open violations: 282 shorts in LVS, and spacing and
cut rules on M2 to M7 in DRC, most of them in lane 0's channel and the west logic.

The power figure takes the SRAMs from their typical Liberty and the specification's analysis power, and the macros
draw 79.5 of the 97.2 mW, so the drop is an estimate that the SRAM figures dominate.

The own scripts ran on the same final database and netlist: the flavour mix (0.2% SLVT of 72,825 cells), the
four-state reset simulation, the scan shift through all 16 chains, the floorplan and outline check and the strap
track shares (10.54% of M6, 21.96% of M7) all pass. The track and IR summary (``scripts/track_ir_report.py``) fails
on the drop::

   M6          22    1443   10.54%   15.00%  pass
   M7         144    7214   21.96%   25.00%  pass
   worst static IR drop, % of supply        3.74
   IR drop limit, % of supply               2.5  FAIL

Next steps, in order: a timing ECO on the routed database for the 24 hold endpoints, the one setup path and the slew
and clock-slew pins; a placement that spreads the lane channels' hold buffers so that detailed routing converges; and a
denser M6 and M7 grid over the position store, within the strap track limits, for the drop.

Drop with the specification's macro power
-----------------------------------------

The specification sets the analysis power of each macro at 2.8 mW for a bank and 1.1 mW for a position macro, and the
configuration gives signoff these figures as ``[power] macro_mw``. signoff adds them to the power that the macro's
Liberty states, and the kit's generated Liberty carries a placeholder internal energy of 1.345 (in its own units) on each rising and falling edge of each clock pin.
In N2b that made a bank 5.37 mW and a position macro, with its two clock pins, 6.08 mW, so the run analysed the drop at
79.5 mW of macro power where the specification asks for 29.0 mW. Sign-off now reads a copy of each macro's Liberty
without its power, written by the platform generator beside the flow's copy, with the same timing groups.

``signoff run signoff/vcache.toml --only power,ir -D flow=...`` on N2b's final database, from the working copy that became
commit 3c4d549 while its feed points were still N2b's, gave::

   PASS  power        3 of 3 items passed
   drop/VDD  pass  2.4483 % (at most 2.5), 17.1 mV at clkbuf_leaf_198_clk_regs (134.568, 90.99)
   drop/VSS  pass  2.1149 % (at most 2.5), 14.8 mV at clkbuf_leaf_97_clk_regs (151.308, 33.48)
   figures: power_mw=46.915 (macros 29.2 mW, clock 7.2 mW, leakage 0.1 mW)

A second such run with ``--record`` renewed the power figure in ``runs/signoff.csv`` (46.915 mW). Its drop check
stopped with an error, since the configuration's feed points follow N3's M7 pitch by then and lie on no wire of N2b's
grid. The drop still peaks around the position store, between the north and south feed points, and 2.45% leaves little
margin. Run N3 therefore places the M6 straps at a 7.68 um pitch and the M7 straps at 5.76 um (11.50% and 24.40% of the
tracks, against 10.54% and 21.96%), since the technology allows M6 and M7 wires only in the widths 0.032, 0.16, 0.288,
0.416 and 0.544 um and the straps are already at 0.288 and 0.544 um. The power and drop figures rest on the
specification's analysis power of the macros and are estimates.

Whole sign-off run of N4
========================

Run N4 (commit 14ecbcc) went through ``make signoff NUM_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in the build
folder of the earlier runs, whose stages up to the tree were unchanged and were not redone: global routing, the
detailed route bounded at four passes (867 router violations, the routing record), the routed repair by swaps, the
final stage, the GDS, ``signoff run signoff/vcache.toml --record`` and the own checks. The routed repair, on OpenRCX
extraction, found setup at -13.3 ps and hold at -6.5 ps, swapped 25 cells to SLVT and 14 to RVT, and left setup at
-13.2 ps and hold at +2.9 ps (+3.0 ps in shift mode). The run ended::

   SIGNOFF OPEN vcache (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that failed is on the pending list. Against N2b, hold, the drop and the clock edge at the macros now pass:

===========  ===============================================  ======================================================
Check        N2b                                              N4
===========  ===============================================  ======================================================
slack        setup -0.65 ps (1 endpoint), hold -8.9 ps (24)   setup -13.5 ps at SS (19 endpoints), hold met: +2.9 ps
                                                              at FF, +9.9 ps at TT, +16.1 ps at SS
clocks       clock slew up to 93.3 ps at TT (47 pins)         clock slew up to 70.9 ps at TT (8 pins), port skew
                                                              66.2 ps at SS on 16 port registers (at most 55.6)
electrical   61 pins over 0.32 ns at SS, worst 0.346 ns       none at SS; 17 at TT and 89 at FF, worst 0.349 ns
ir           3.74% on VDD (kit's macro energies on top)       2.04% (14.3 mV), pass
power        97.2 mW                                          46.8 mW, of which 29.2 mW in the macros
routing      the router's 6,409 open violations               the router's 867 open violations (28,178 markers)
drc          12 rules                                         10 rules, 22,748 markers (22,670 V1.M2.EN.2)
lvs          282 shorts                                       54 shorts, 11 database shapes missing from the GDS
===========  ===============================================  ======================================================

The setup misses (the five worst, which the report lists, run from ``ret_valid`` through ``place11173``, a
``BUFx10_ASAP7_75t_SL`` with 109 loads and 99 ps of wire) and the slew misses (loads of that net and of ``place11184``,
a ``BUFx24`` with 134 loads) come from two high-fanout nets that placement buffered as single nets and that global
routing estimated well under their routed delay. The flow sets no fanout limit for repair, which is the next change.
``ret_valid`` also carries a 108 ps delay cell ahead of the whole fanout, which the hold repair put there for one
branch. The 22,670 V1.M2.EN.2 markers come from the routed repair stage: extract_parasitics drops the router's patches
from the wires it reads, sign-off's note says so (``no wire has a patch``), and the stage wrote its database after
extracting. The stage now extracts in a separate session and writes the database untouched by extraction. The 11
database shapes missing from the GDS, all on M2, are not yet explained. The own checks passed on N4's final netlist and
database: scan shift through all 16 chains, no unknown control output after reset, the floorplan checks, the SLVT share
and the track and drop summary. The figures went to ``runs/signoff.csv``.

Whole sign-off run of N5
========================

Run N5 is trial E7b's routed block (the routing record, trials E7 and E7b) taken through the rest of the flow: N4's
placement, the tree without the wide spacing on the 464 nets under the per-entry clock gates (as the flow has done
since commit 296ce88), global routing on 4 threads and the detailed route unbounded on 8 threads, in a working copy of
14ecbcc whose tree script and settings made those changes; then the routed repair, the final stage and the GDS as
commit d81b16b has them, on 14 threads, outside make, and ``signoff run signoff/vcache.toml --record`` with d81b16b's
pending list. The detailed route ended with no violation after eight passes::

   [INFO DRT-0199]   Number of violations = 25632.
   [INFO DRT-0199]   Number of violations = 4700.
   [INFO DRT-0199]   Number of violations = 4368.
   [INFO DRT-0199]   Number of violations = 216.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The routed repair, on extraction in its own session, found setup at -17.5 ps and hold at -6.6 ps, swapped 25 cells to
SLVT and 20 to RVT, and left setup at -2.9 ps and hold at +3.2 ps (+3.3 ps in shift mode), with all of the router's
patches kept. The run ended::

   SIGNOFF FAIL vcache (not signed off): 21 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

Routing, DRC and LVS failed only because their pending rows had nothing left under them (``nothing fails under the
pending row vcache:routing: remove the row``, and the same for drc and lvs): the block routes clean, the deck finds no
marker outside the 15 rules that stock blocks break too, and LVS finds no short, no open and no shape of the database
missing from the GDS. Those rows are removed. Against N4:

===========  ==============================================  ==============================================
Check        N4                                              N5
===========  ==============================================  ==============================================
routing      867 router violations (28,178 markers)          0, pass
drc          10 rules, 22,748 markers                        pass
lvs          54 shorts, 11 shapes missing from the GDS       pass
slack        setup -13.5 ps at SS (19 endpoints)             setup -3.5 ps at SS (9 endpoints); hold +3.2 ps
                                                             at FF, +11.8 ps at TT, +18.3 ps at SS
clocks       clock slew 70.9 ps at TT, port skew 66.2 ps     clock slew 49.6 ps at TT, pass; port skew
                                                             65.3 ps at SS on 16 port registers
electrical   17 pins at TT, 89 at FF, worst 0.349 ns         none at TT, 42 at FF, worst 0.339 ns
ir, power    2.04%, 46.8 mW                                  2.04% (14.3 mV), 46.8 mW
===========  ==============================================  ==============================================

What is left comes from two nets that placement buffered with 109 and 134 loads, among them ``ret_valid``'s fanout
into ``position_data`` (setup and slew), and from lane 3's port registers, clocked 65 ps before the tree's mean arrival
at SS (port skew). A plain fanout limit for repair was tried at placement (trial E8, below) and built chains. The own
checks of ``make signoff-checks`` were run one by one in the working copy on N5's final netlist and database and all
passed: SLVT 0.2% of 66,994 cells, no unknown control output after reset, all 16 chains shift, the floorplan checks,
strap tracks of 11.50% on M6 and 24.40% on M7, and the track and drop summary.

At commit 9f6a5f4, make then redid the tree and global routing in the project's own build folder on 6 threads. Both
gave E7b's figures to the tenth: -3.5 ps setup and +3.4 ps hold after the tree at 10,006.3 um2, and +1.7 ps setup,
+9.6 ps hold and +7.7 ps shift hold at global route at 10,023.9 um2. The detailed route, the repair and sign-off at
that commit have not run yet.

Trial E8: a fanout limit at placement
-------------------------------------

Trial E8 set a fanout limit of 32 (``set_max_fanout``) before placement's ``repair_design``, from N4's global
placement, on one thread in a separate working copy. Repair found 298 nets over the limit and inserted 859 buffers,
as chains of ``BUFx2`` cells that each drive 32 loads and the next: the worst path after placement ran through five
of those BUFx2 stages with 146 to 181 ps edges, and the worst setup slack after placement fell from +100.7 ps (N4) to +2.1 ps.
Not kept. A second form, ``repair_design -buffer_gain 4.0`` in place of the limit (trial E8b), stopped at once: this
OpenROAD reports the option as deprecated (RSZ-0149) and then ``[ERROR EST-0104] inconsistent parasitics state``.

Run N6: make signoff from a clean checkout
==========================================

Run N6 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit d7f64bc
with an empty build folder: synthesis, floorplan, placement, tree, global and detailed routing, the routed repair,
the final stage, the GDS, the whole sign-off run and the own checks, in 2 h 18 min on 8 threads (the detailed route
45 min). Every stage gave N5's figures: the tree -3.5 ps setup and +3.4 ps hold, global routing +1.7 ps and +9.6 ps,
the detailed route the same eight passes down to no violation, the repair 25 SLVT and 20 RVT swaps to -2.9 ps setup
and +3.2 ps hold. Sign-off ended::

   SIGNOFF OPEN vcache (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

with N5's three open items to the digit: setup -3.52 ps at SS on 9 endpoints (``ret_valid`` to ``position_data``),
slew at FF on 42 pins (worst 0.3388 ns) and port skew 65.3 ps at SS on 16 port registers. The own checks of
``make signoff-checks`` passed: SLVT share, no unknown control output after reset, the 16 chains shift their
patterns, the floorplan checks on the final database, the strap tracks and the track and drop summary. The make
target exits with failure, as it must while sign-off is open.

Trials E9 and E10: the last misses of N5
========================================

Both trials ran in separate working copies on N6's synthesized netlist and floorplan, the stages one by one on 3 to 6
threads. The causes, read off N5's routed block and the tree stage of N6's flow:

- Setup: ``ret_valid``'s worst path ran through ``hold16082``, an HB4 delay cell (36 ps at FF, 110 ps at SS) that hold
  repair had put on the input's net. After the tree the endpoints behind it had 44 ps of hold slack where 10 were asked,
  and the path 28 ps of setup slack, which routing took to -3.5 ps.
- Slew at FF: the 42 pins are loads of nets that placement's repair left with 134 and 110 loads on one buffer (a
  BUFx24 and a BUFx10), both in ``ret_valid``'s broadcast to the lanes' ``beat_data`` and ``position_data`` registers.
  Routed, the BUFx24's net of 12 x 9 um had 112 ps of wire delay at FF and 99 ps at SS to its farthest pin, and 0.336 ns
  of slew there; the placement estimate gave 17 ps.
- Port skew: the 16 registers are the first and last flops of scan chains 6 to 13, lane 3's ``buffer_data`` behind the
  gate ``u_lane3.buffer_gate``. The tree stage put them at the mean arrival (370 ps against 372 ps at SS); with globally
  routed wires they were 40 to 48 ps early (334 against 381 ps), routed 65 ps.

Trial E9 (commit 16ec05e) steps each HB2 to HB4 delay cell with under 60 ps of functional setup slack down to the
smallest HB that keeps the hold margin at both corners, in both modes, after hold repair. Trial E10 (commit 2341986)
adds the split of nets over 64 loads after placement's repair, the scan ends on the free clock where one lies within
20 um (only chain 13 had one) and, at global routing, BUFx4 stages ahead of the clock pins of port registers more than
25 ps early::

   trim_hold_cells: 69 delay cells under 60 ps of setup slack, 69 stepped down, 0 of them back to size for shift mode
   split_wide_nets: 42 nets over 64 loads split, 44 buffers added
   balance_port_registers: mean 380.8 ps at SS, 1803 port registers, 9 clock nets with registers over 25 ps early

==========================  =====================  =====================  =====================
Figure                      N6 (d7f64bc)           E9 (16ec05e)           E10 (2341986)
==========================  =====================  =====================  =====================
Setup after placement       +100.7 ps              +100.7 ps              +79.5 ps
Setup after the tree        -3.5 ps                +40.4 ps               +10.8 ps
Hold after the tree         +3.4 ps                +3.4 ps                +0.1 ps
Setup at global route       +1.7 ps                +6.1 ps                +10.0 ps
Hold at global route        +9.6 ps                +9.7 ps                +10.0 ps
Shift hold at global route  +7.7 ps                +7.5 ps                +5.4 ps
Cell area at global route   10,023.9 um2           10,019.4 um2           10,020.6 um2
==========================  =====================  =====================  =====================

The split costs setup at placement and after the tree, where the estimate sees short wires and the copies' inputs load
the nets that feed them; its gain, if any, is in the routed wire, which only a detailed route shows. One stage of
BUFx4 took a port register 28 ps later at global route. Three faults were met on the way: ``replace_cell`` and
``insert_buffer`` refused a library cell named at two corners (STA-0116) or stopped with a floating-point signal in the
legalizer, so both changes edit the database directly; and repair after those edits stopped with
``[ERROR EST-0104] inconsistent parasitics state`` until the parasitics were estimated from placement before the global
route's estimate. Run N7 takes commit 2341986 through ``make signoff`` from a clean checkout.

Run N7: make signoff from a clean checkout of 2341986
=====================================================

Run N7 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 2341986 with
an empty build folder, 2 h 14 min on 8 threads. Up to global routing it gave trial E10's figures to the tenth (+79.5 ps
after placement, +10.8 ps and +0.1 ps after the tree, +10.0 ps setup and +10.0 ps hold at global route). The detailed
route took 41 min 44 s::

   [INFO DRT-0199]   Number of violations = 26093.
   [INFO DRT-0199]   Number of violations = 5079.
   [INFO DRT-0199]   Number of violations = 3964.
   [INFO DRT-0199]   Number of violations = 156.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The routed repair found no setup miss (worst +65.3 ps with the flow's extraction, N6 -17.5 ps) and no slew miss, and
took hold from -7.2 to +3.0 ps with 16 RVT swaps and no SLVT swap. Sign-off ended::

   SIGNOFF FAIL vcache (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

Slack, clocks and electrical failed only on their pending rows, under which nothing failed any more (``nothing fails
under the pending row vcache:slack: remove the row``, and the same for the other two); commit 34a31c3 removes them.
Every item under those rows passed:

===========================  ==============================================  ==============================================
Check                        N6 (d7f64bc)                                    N7 (2341986)
===========================  ==============================================  ==============================================
setup, SS / TT / FF          -3.5 ps (9 endpoints) / +110.3 / +160.8 ps      +63.6 / +171.1 / +211.4 ps
hold, FF / TT / SS           +3.2 / +11.8 / +18.3 ps                         +3.0 / +11.6 / +18.9 ps
slew                         42 pins at FF, worst 0.339 ns                   none over, worst 0.277 ns (SS)
port skew, SS                65.3 ps, 16 of 1,805 port registers             35.2 ps, none of 1,803 over 55.6 ps
clock slew, TT               49.6 ps                                         53.8 ps (at most 60)
drop, power                  2.04% (14.3 mV), 46.8 mW                        2.04% (14.3 mV), 46.8 mW
cells, cell area             66,994, 10,023.9 um2                            67,002, 10,020.6 um2
===========================  ==============================================  ==============================================

The worst setup path at SS now runs from ``tri_ready`` into ``u_window.retire_register[0]``; ``ret_valid``'s paths have
+171 ps at TT. The worst hold path at FF (+3.0 ps) runs from ``u_lane2.buffer_data[62]`` into its bank's write data.
Routing, DRC (no marker outside the rules that stock blocks break too), LVS and the other checks passed as in N6. The
own checks passed on N7's final netlist and database: SLVT 0.2% of 67,002 standard cells, no unknown control output
after reset, all 16 chains shift their patterns, the floorplan checks, strap tracks of 11.50% on M6 and 24.40% on M7,
and the track and drop summary. ``runs/signoff.csv`` holds N7's recorded figures and ``runs/layout.png`` its routed
block.

Run N8: SIGNOFF PASS
====================

Run N8 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` in N7's clone after it was brought
forward from 2341986 to commit 34a31c3 (the delay-cell setting of 684f4d1 and the three pending rows removed). Make
found the inputs of every stage up to the detailed route unchanged and redid the routed repair (its script and
settings had changed), the final stage, the GDS, the sign-off run and the own checks, in 42 min. The repair made N7's
16 RVT swaps and left no endpoint for a delay cell (``eco: 0 endpoints below 3 ps of hold slack in either mode after
the swaps``), so the block is N7's. Sign-off ended::

   SIGNOFF PASS vcache: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with N7's figures (setup +63.6 ps at SS, hold +3.0 ps at FF, port skew 35.2 ps, clock slew 53.8 ps, drop 2.04%,
46.8 mW, 67,002 standard cells), and the own checks passed again. ``lock`` is not applicable because a clone outside
the project's folder has no lock to compare against; ``antenna`` because the kit has no antenna rules. The recorded
figures equal N7's, so ``runs/signoff.csv`` is unchanged.

Trial E12: hold delay cells timed in place
==========================================

Hold repair judges its delay cell at the endpoint pin's load and picks the cell with the most delay for its area, so
after the tree in run N7 4,662 of its 4,732 cells were HB4, whatever the endpoint needed. Commit fbac0b6 sizes every
delay cell where it stands after each mode's repair, and commit 627fe7d makes the sizing go straight to the smallest
size that the cells' fast delays say keeps the margin, then steps up until the timed slack does. The first version,
which stepped down one size at a time, took 20 min after the tree and left the scan input paths into lane 3 at
-9.7 ps, since shift mode could only step cells up. A last pass in functional mode steps a cell down where it would
leave under 20 ps of setup slack through it. Global routing now repairs hold to 15 ps. The trial ran the stages of
commit 627fe7d on 8 threads in a separate working copy, on N7's synthesized netlist; make rebuilt the floorplan and
global placement byte for byte equal to N7's::

   size_hold_cells: func mode, 4709 delay cells timed in place, 3908 stepped down, 0 stepped up
   size_hold_cells: shift mode, 4865 delay cells timed in place, 156 stepped down, 3 stepped up
   hold_setup_floor: 0 steps down for setup, 0 cells under 20 ps of setup slack at the smallest size

and at global route::

   size_hold_cells: func mode, 7198 delay cells timed in place, 2743 stepped down, 4 stepped up
   size_hold_cells: shift mode, 7402 delay cells timed in place, 204 stepped down, 0 stepped up
   hold_setup_floor: HB1xp67_ASAP7_75t_R 5344 HB2xp67_ASAP7_75t_R 688 HB3xp67_ASAP7_75t_R 639 HB4xp67_ASAP7_75t_R 731

==============================  ===========================  ===========================
Figure                          N7 (2341986)                 E12 (627fe7d)
==============================  ===========================  ===========================
Setup after the tree            +10.8 ps                     +10.9 ps
Shift hold after the tree       +7.2 ps                      +7.2 ps
Delay cells after the tree      4,732 (4,662 HB4)            4,865 (2,767 HB1, 804 HB4)
Cell area after the tree        10,002.5 um2                 9,869.7 um2
Hold at global route            +10.0 ps (margin 10)         +12.5 ps (margin 15)
Shift hold at global route      +5.4 ps                      +14.0 ps
Setup at global route           +10.0 ps                     +7.0 ps
Delay cells at global route     4,885 (153 added)            7,402 (5,344 HB1, 731 HB4)
Cell area at global route       10,020.6 um2                 10,018.1 um2
Overflow at global route        0                            0
==============================  ===========================  ===========================

The higher margin at global routing found 2,413 endpoints below it and added 2,333 cells, most of them stepped down to
HB1, for the same cell area as N7. Every delay cell is sized at its own load and leaves at least 20 ps of setup slack
through it at the stage that sizes it, after the tree and again at global route, so a rebuild sizes each cell afresh
where it then stands. Setup at global route is 3 ps lower than N7's. The sizing takes a few minutes at each stage on 8
threads, against 20 min for the first version. The trial stopped at the start of detailed routing, which run N9 does from a clean checkout.

Trial E13: routed delay cells timed in place, in rounds
=======================================================

The routed repair (commit 627fe7d, ``flow/eco.tcl``) now times each delay cell where it is inserted, reading the
endpoint's hold slack again after every insertion or step up, and repeats insertion, rerouting and extraction for up
to three rounds until no endpoint is below the target. The trial ran it on 6 threads on N7's routed block with the
target raised from the specification's 6 ps to 12 ps, so that the swaps would leave misses for delay cells::

   eco: 1153 cells swapped to RVT on hold paths
   eco: 42 and 6 endpoints (functional, shift) below 12 ps of hold slack after the swaps
   eco: round 1, 22 delay cells inserted, 0 endpoints without setup slack for a full repair
   eco: round 1, 26 and 6 endpoints (functional, shift) below 12 ps of hold slack with the rerouted wires
   eco: round 2, 13 delay cells inserted, 0 endpoints without setup slack for a full repair
   eco: round 2, 2 and 0 endpoints (functional, shift) below 12 ps of hold slack with the rerouted wires
   eco: round 3, 1 delay cells inserted, 0 endpoints without setup slack for a full repair

Each round's detailed route converged to no violation. After the third round hold was +12.0 ps in both modes, setup
+65.8 ps (N7 +65.3 ps), with 36 delay cells and 72 nets rerouted, in 1 h 59 min. With the specification's 6 ps, the
same block needed 82 RVT swaps and no delay cell.

Timed in place, every cell of the first round had met the target, yet 32 of 48 endpoints missed after rerouting and
extraction. The trial did not show by how much; commit d6e32ed prints each remaining miss with the slack that was timed
in place. The likely cause is that the inserted cell's input joins the old net, whose extracted wires still end at the
load that the cell took over, while the cell's own net has no wire until it is routed again. The rounds converge, but
each costs an incremental detailed route and an extraction (about 20 min on 6 threads here).

Run N10: make signoff from a clean checkout of d569e2f
======================================================

Run N10 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 RUN=R1`` in a fresh clone of commit d569e2f beside the locked
limits, with an empty build folder and without ``--record``, so that ``lock`` compared the limits and ``record``
compared the figures with ``runs/signoff.csv`` (run N7's). It ran under the name R1, which the run table had
already given to a trial of the clock tree, so it is recorded as N10 (its track and IR report names R1 and is not
committed). It took 2 h 11 min on 8 threads: synthesis to global
placement 7 min, placement 3 min, the tree 9 min, global routing 26 min, detailed routing 33 min, the routed repair
12 min, the final stage and GDS 3 min, the sign-off run 29 min, the own checks 5 min and the views 5 min. Up to global
routing it gave trial E12's figures exactly (after the tree 4,865 delay cells, 2,767 of them HB1; at global route 2,413
endpoints below 15 ps, 2,333 cells added, setup +7.0 ps, hold +12.5 ps and +14.0 ps in shift mode, 10,018.1 um2, no
overflow). The detailed route converged in eight passes::

   [INFO DRT-0199]   Number of violations = 26044.
   [INFO DRT-0199]   Number of violations = 5105.
   [INFO DRT-0199]   Number of violations = 4107.
   [INFO DRT-0199]   Number of violations = 203.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The routed repair found no setup or slew miss and took hold from -2.3 to +6.5 ps in both modes with RVT swaps alone::

   eco: 0 cells swapped to SLVT on setup paths
   eco: 43 cells swapped to RVT on hold paths
   eco: 0 and 0 endpoints (functional, shift) below 6.5 ps of hold slack after the swaps

Sign-off ended::

   SIGNOFF PASS vcache: 30 passed; not applicable: frozen, antenna, levels, faults

``frozen`` is not applicable because the configuration freezes nothing, ``antenna`` because the kit has no antenna
rules, ``levels`` because the block holds no hardened block, and ``faults`` because the faults are planted only at a
release. ``signoff/pending`` was empty. ``lock`` compared 2 of 2 items, ``rebuilt`` found the four committed pin orders
equal to the floorplan stage's, and ``goals`` passed all nine, among them the die area (42,633.4 um2) and the hold
margin (6.5 ps against at least 6 ps). The own checks, ``make check-views`` and the track and IR report passed.

===========================  ==============================================  ==============================================
Figure                       N7 (2341986)                                    N10 (d569e2f)
===========================  ==============================================  ==============================================
setup, SS / TT / FF          +63.6 / +171.1 / +211.4 ps                      +47.1 / +173.2 / +218.3 ps
hold, FF / TT / SS           +3.0 / +11.6 / +18.9 ps                         +6.5 / +13.8 / +24.7 ps
slew                         none over, worst 0.277 ns (SS)                  none over, worst 0.275 ns (SS)
port skew, SS                35.2 ps, none of 1,803 over 55.6 ps             36.2 ps, none of 1,803 over 55.6 ps
clock slew, TT               53.8 ps                                         48.0 ps (at most 60)
drop, power                  2.04% (14.3 mV), 46.8 mW                        2.04% (14.3 mV) on VDD, 46.8 mW
cells, cell area             67,002, 10,020.6 um2                            69,523, 10,018.1 um2
wire length                  588,487 um                                      589,745 um
===========================  ==============================================  ==============================================

The record check compared 18 figures and found each within its bound. Two moved by more than a few tenths of a
percent, and both for known reasons, not by chance:

- Setup at SS fell from +63.6 to +47.1 ps, by 16.5 ps against the record's 22.2 ps (2% of the period). The worst path
  now runs from ``release_valid`` through the release count logic into ``u_refcount.g_slot[118].pinned_register``, with
  no delay cell on it; N7's worst path ran from ``tri_ready`` into ``u_window.retire_register[0]``. Trial E12's hold
  sizing, which N10 repeats exactly, put 2,517 more delay cells into the block at global route, and setup there was
  already 3 ps below N7's; the detailed route's different wires took the rest. No check fails on it.
- Hold at FF rose from +3.0 to +6.5 ps, which is the routed repair's new target (the specification's 6 ps and half a
  picosecond for the difference between the two extractions).

The standard cells rose from 67,002 to 69,523 with the 2,517 extra delay cells, most of them HB1, while the cell area
fell slightly. ``runs/signoff.csv`` was renewed from N10's figures afterwards (below).

The record was then renewed from N10's build by ``signoff run signoff/vcache.toml --only
bench,size,placement,structure,exceptions,slack,power,routing --record`` in a second clone of d569e2f whose build folder
was N10's. It wrote 15 figures, all equal to N10's sign-off run, and the 16th, ``timed_endpoints``, kept its recorded
47,240, which N10 measured too. Cell area, hold and setup slack, power and wire length changed as in the table above;
the rest did not.

Release run of N10's build
==========================

``signoff run signoff/vcache.toml --release --out build/signoff/release -j 8`` on N10's build, 30 min, ended::

   SIGNOFF FAIL vcache (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Every check passed as in N10, and 21 of the 23 faults were caught. The two clock insertion faults did not run, since
their clean copies failed without the fault::

   clock_insertion_wrong_corner : the command fails without the fault: Error: clock_insertion.tcl, 18 clock_insertion:
   SS: CLOCK_SPEF file build/signoff/vcache/parasitics/SS.spef is missing

Their entries named the sign-off run's SPEF files under ``needs``, but signoff copies only ``report.json`` out of a
folder that holds a sign-off run, whatever ``needs`` says, so the copy had the routed block and no SPEF file. Commit
513a082 gives both faults the hand-off views' SPEF files (``build/views/vcache_CORNER.spef``), which ``make signoff``
builds, through ``CLOCK_SPEF_SS``, ``CLOCK_SPEF_TT`` and ``CLOCK_SPEF_FF``. On N10's build, that clean command gave
the same clock arrivals as the sign-off SPEF files (336.3, 253.6 and 207.0 ps), and with the planted ``*DESIGN
"fetch_unit"`` line it stopped with ``is a SPEF of 'fetch_unit', not of vcache``. Since the configuration changed,
release 1.0 takes a new clean-checkout run at that commit (run N11).

Run N11: make signoff from a clean checkout of 513a082 (release 1.0)
====================================================================

Run N11 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 RUN=N11`` in a fresh clone of commit 513a082 beside the locked
limits, with an empty build folder and without ``--record``, so that ``lock`` compared the limits and ``record``
compared the figures with ``runs/signoff.csv`` (renewed from N10). Commit 513a082 changes no stage's input from
d569e2f: only the two clock insertion faults of the release run, the records and the README. N11 repeated N10 to the
digit. Trial E12's figures came again up to global routing, the detailed route converged in the same eight passes
(26044, 5105, 4107, 203, 10, 1, 1, 0 violations; the stage took 35 min), the routed repair made the same 43 RVT swaps, and the final
DEF equals N10's once its header is set aside. It took 2 h 18 min on 8 threads, a few minutes more than N10 with CI and
then the release run beside it. Sign-off ended::

   SIGNOFF PASS vcache: 30 passed; not applicable: frozen, antenna, levels, faults

Of the 89 figures in its report, all but the RTL simulation time equal N10's: setup +47.1 ps at SS, hold +6.5 ps at FF
in both modes, port skew 36.2 ps, clock slew 48.0 ps, drop 2.04% on VDD and 1.99% on VSS at 46.85 mW, 69,523 standard
cells and 10,018.1 um2. ``record`` compared 18 items against N10's renewed figures and passed them all. The own checks
and ``make check-views`` passed, and ``runs/track_ir.txt`` is N11's track and IR report.

Release run of N11's build
==========================

``signoff run signoff/vcache.toml --release --out build/signoff/release -j 8`` on N11's build, started as the sign-off
run of ``make signoff`` ended and run beside its own checks and views, took 30 min and ended::

   PASS  faults       23 of 23 items passed, 371 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vcache: 31 passed; not applicable: frozen, antenna, levels

Every check gave N11's items and figures again, and each of the 23 faults, planted in a copy of the project and its
build, made its own check fail with the text that its entry names, while the clean copy passed; the two clock
insertion faults did so with the hand-off views' SPEF files. Commit 513a082 is release 1.0.

Run N12: make signoff from a clean checkout of 22e6e36 (release 1.1)
====================================================================

Commit 22e6e36 changes only the hand-off views and their read-back: the timing models, the standalone SDC files, the
flat port timing, the read-back checks and their bad inputs, which ``make signoff`` now runs after the views (Views of
release 1.1 in the views record). No stage of the flow and no check of the sign-off configuration takes a changed file.
Run N12 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 RUN=N12`` in a fresh clone of 22e6e36 beside the locked limits,
with an empty build folder and without ``--record``. The detailed route converged in the same eight passes (26044,
5105, 4107, 203, 10, 1, 1, 0 violations), the routed repair made the same 43 RVT swaps, and the final DEF is byte for
byte N11's. It took 1 h 30 min on 8 threads, with less running beside it than N11. Sign-off ended::

   SIGNOFF PASS vcache: 30 passed; not applicable: frozen, antenna, levels, faults

Of the 89 figures in its report, all but the RTL simulation time equal N11's, and ``record`` passed its 18 items. The
own checks passed. The views, written from the same database by the new scripts, read back at every port in both modes
at SS, TT and FF, and equal run V2's file for file. ``make check-views-bad`` failed the read-back on each of its bad
inputs, as it must.

Release run of N12's build
==========================

``signoff run signoff/vcache.toml --release --out build/signoff/release -j 8`` on N12's build, started once ``make
signoff`` had ended, took 19 min and ended::

   PASS  faults       23 of 23 items passed, 255 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vcache: 31 passed; not applicable: frozen, antenna, levels

Every check gave N12's items and figures again, and each of the 23 faults made its own check fail with the text that
its entry names, while the clean copy passed. Commit 22e6e36 is release 1.1.

Run N13: make signoff from a clean checkout of 304524b, the frozen design and the ECO
======================================================================================

Run N13 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 RUN=N13`` in a fresh clone of commit 304524b beside the locked
limits, without ``--record``. It is the first clean run of the make target that builds the frozen design and then the ECO
``vcache_eco1`` on its database. The frozen design repeated N12: its final DEF is byte for byte N12's, and of its 92
figures all but the RTL simulation time and the new bench figure ``bench_min_lookahead`` (93, recorded) equal N12's.
Its sign-off ended::

   SIGNOFF PASS vcache: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO stage then gave trial E16's results on eight threads as on six: 12 cells added and 3 removed, 24 nets whose
pins changed, setup +221.1 ps and hold +63.0 ps through the change. The ECO's sign-off ended::

   nets_rerouted   96 (at most 30)
   SIGNOFF FAIL vcache_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

``record`` passed against the rows that E16 wrote, and ``frozen`` and ``equiv`` passed. The own checks passed on both
databases, the hand-off views were built from the ECO's database and read back, and ``make check-views-bad`` failed on
each of its bad inputs, as it must. The run took 2 h 8 min and ``make signoff`` ended with an error, from the ECO's
sign-off alone. The ECO is not signed off, so no release run was made, and release 1.1 stays the released revision.

Run N14: make signoff from a clean checkout of 8570aa5, stopped in the ECO's sign-off
=======================================================================================

Run N14 is ``make signoff`` in a fresh clone of commit 8570aa5 beside the locked limits, without ``--record``; commit
8570aa5 holds every other routed net while the ECO's touched nets are routed (Functional ECO vcache_eco1 in the ECO
record). The frozen design repeated N13 once more: the detailed route converged in the same eight passes, its final
DEF is byte for byte N13's, and of its 92 figures all but the RTL simulation time (2.104 s against 2.072 s) equal N13's.
Its sign-off ended, 1 h 25 min after the start::

   SIGNOFF PASS vcache: 30 passed; not applicable: frozen, antenna, levels, faults

The run was stopped after 1 h 44 min, in the ECO's sign-off, since trial E20 had by then shown the same ECO stage in
N13's build failing sign-off's routing check, and the stage had changed.

Run N18: make signoff from a clean checkout of 547df15 (release 1.2)
====================================================================

Run N18 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 RUN=N18`` in a fresh clone of commit 547df15 beside the locked
limits, without ``--record``. Runs N15 to N17, at commits 81d5f73, 0fb21ed and fb8d2d0, were stopped before their ECO
stage when trials showed a change was needed, and decided nothing. N18 took 2 h 19 min. The frozen design repeated
N13 and N14: its final DEF is byte for byte N13's, and of its 92 figures all but the RTL simulation time equal N13's.
Its sign-off ended::

   SIGNOFF PASS vcache: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks passed and its views, now under ``build/views``, read back. The ECO stage then gave trial E26's route on
eight threads: round 1 found the corner spacing against ``clknet_leaf_76_clk_regs``, round 2 was clean with one
guard, and the stage's own route with it was clean; 12 cells added, 3 removed, 24 nets rerouted, setup +220.0 ps and
hold +63.0 ps through the change. The ECO's sign-off ended::

   SIGNOFF PASS vcache_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``nets_rerouted`` 27 (at most 30), ``frozen`` 7 of 7, ``equiv`` and ``record`` (against E16's rows) passed; setup
+46.4 ps at SS and hold +6.5 ps at FF for the whole block, drop 2.05% on VDD and 2.00% on VSS at 47.06 mW. The ECO's
own checks passed, its views under ``build/eco1/views`` read back (least port slack 82.1 ps of setup at SS and
12.1 ps of hold at FF in functional mode), and ``make check-views-bad`` failed on each of its bad inputs, as it must.

Release runs of N18's build
===========================

``signoff run signoff/vcache.toml --release --out build/signoff/release -j 4``, started once the frozen views existed and
run beside the ECO stage, took 27 min and ended ``SIGNOFF PASS vcache: 31 passed; not applicable: frozen, antenna,
levels`` with 23 of 23 faults caught and ``record`` 19 of 19. ``signoff run signoff/vcache_eco1.toml --release --out
build/signoff/eco1_release -j 6``, started after the ECO's sign-off, took 17 min and ended::

   PASS  faults       1 of 1 items passed, 27 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vcache_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Commit 547df15 is release 1.2.
