Functional ECO vcache_eco1
==========================

The ECO changes the window's stop (specification, Window) on the released routed block without rebuilding it. The
frozen RTL and every stage that builds the frozen database stay as they are. ``make eco-source`` applies
``eco/vcache_eco1.patch`` to a copy of the sources, ``make eco-synth`` synthesizes the copy with the frozen flow's
script, ``scripts/eco_patch.py`` plans the patch on the frozen ``6_final.v``, and ``flow/eco1.tcl`` applies it to the
frozen ``6_final.odb`` and saves the ECO's own database, DEF and netlist under ``build/eco1/flow``. Trials E14 to E17
ran on run N11's routed block, which is byte for byte the database of release 1.1. E14 and E15 took the patched copy as
it first stood, and E16 and E17 the copy with the window's count assertion, whose synthesis ABC maps a little
differently (59,792 cells against 59,538), so that its plan has 12 cells instead of 13.

Patch
-----

The patched copy synthesizes to 59,538 cells against the frozen 59,835, with the same 10,403 flops, 238 clock gates and
14 macros by name. ABC maps the whole netlist afresh, so a structural comparison found 5,754 endpoints changed. The
planner therefore compares functions: it simulates the routed netlist and the new one from the same random register
and port values, 2,048 patterns leaning to 0 and 1 in part, and finds the endpoints that differ::

   eco patch: 69537 cells in build/flow/6_final.v, 59538 in build/eco1/synth/vcache.v
   eco patch: 10655 registers, clock gates and macros of the new netlist in the routed one
   eco patch: 1 of 24513 endpoints changed: ['u_index_in.window_space$_SDFF_PP0_/D']

It then rebuilds that endpoint's cone from the new netlist, and reuses a net of the routed block wherever one has the
same simulated value and z3 proves it equal. In trial E14 the reuse rested on the simulated values alone. One deep,
rarely true term of the reservation matched an unrelated net of the slot counts (``_100402_``, 140 um away), which put
the window's flag on a path from ``release_slots`` that missed setup by 25.8 ps once routed, and the ECO stage stopped on
its own timing check. With the proofs, two such candidates are refuted::

   eco patch: 13 new cells for 1 endpoints; z3 proved 9 nets reused, 4 inverted and 0 constant, and refuted 2 candidates
   eco patch: z3 proves the patched u_index_in.window_space$_SDFF_PP0_/D equal to the new netlist

In E16 the 12 cells are three inverters of existing count bits, the compares of the count with 94, 93 and 92 built
from existing terms, and the final AND of the late reservation. The three cells of the frozen compare (``_102255_`` to
``_102257_``) are left without a load and removed in every trial.

Placement and routing
---------------------

Each new cell goes first to the centroid of the pins that it connects to, and then beside the driver of its latest
input, in the order of the logic. The cell that drives the endpoint is made one size stronger. Fill and decap are
cleared only in a window of 8 x 2.4 um around each cell, every other cell is locked, and the detailed placer moves
only the new cells. The wires of the 26 nets whose pins changed are removed before an incremental global route, and
the detailed route then finishes them.

Trial E15 was judged at the incremental global route first. Timing with the global route's parasitics was unreliable
there: in E14 it gave +170.8 ps through the new cells where the routed block gave -25.8 ps, since the incremental
route's new wires were not in the estimate. The placement estimate was therefore the figure judged, and it held once
routed:

===========================================  =================  =================
Setup through the new cells, SS, func (ps)   E14                E15
===========================================  =================  =================
global-route parasitics                      +170.8             +367.9
placement parasitics                         not timed          +144.6
routed and extracted                         -25.8              +148.8
hold through the new cells, FF, routed       +116.8             +62.6
===========================================  =================  =================

E15's detailed route converged in six passes (118, 56, 56, 2, 2, 0 violations), and the stage took 25 min on three
threads, most of it in the router's first pass over the whole block.

E16 ran the same stage from the make targets on six threads in 14 min 34 s: 110, 55, 55, 2, 2 and 0 violations, setup
+221.1 ps and hold +63.0 ps through the change, routed and extracted. The stage's own timing check stopped E14 on its
-25.8 ps, as it must; E15 and E16 passed it.

Before and after
----------------

=========================================  ==========================  ==========================
Figure                                     Frozen (release 1.1)        ECO, trial E16
=========================================  ==========================  ==========================
``window_space`` setup at SS, func         +442.2 ps                   +221.1 ps
``window_space`` hold at FF, func          +58.9 ps                    +63.0 ps
cells added, removed, moved                n/a                         12, 3, 0
nets whose pins changed                    n/a                         24
fill and decap cleared and refilled        n/a                         328
=========================================  ==========================  ==========================

Sign-off of the trials
----------------------

``signoff run signoff/vcache_eco1.toml`` on E15's database, with N11's as the frozen start, passed 28 checks, among them
``frozen`` (ports, pins, pin order, outline, clock tree and placement with no change, the three removed cells listed) and
``equiv`` against the patched copy's netlist. It failed two::

   nets_rerouted   98 (at most 30)
   record          runs/signoff.csv has no row for vcache_eco1

E16's sign-off (``--record``, which wrote the ECO's first rows of ``runs/signoff.csv``) passed the same 28 checks and
failed only ``nets_rerouted``, at 96: setup +47.2 ps at SS and hold +6.4 ps at FF for the whole block, drop 2.05% on VDD
and 2.00% on VSS at 47.06 mW. The own checks passed on E16's database (``make eco1-checks``): the Vt mix (0.2% SLVT),
four-state reset, a shift through all 16 chains, the floorplan and scan targets, strap tracks and the track and IR
report, and the clock arrives at the port registers 0.1 ps later than in the frozen block at each corner. The views
built from it (``make eco1-views``) read back, with the least port slack 82.0 ps of setup at SS and 17.4 ps of hold at FF.

The maximum of 30 came from the plan, which counted the nets whose pins change. The detailed router also rips up and
reroutes neighbours of the new wires, clock trunks among them: 54 existing nets had a different wire in E15, by the
count of their wire entries, and sign-off counts 98 changed. The goal stays at 30, since it was set before the first
run, and the ECO is not signed off until the router holds the other nets. The record's first rows for the ECO come
from E16's sign-off run.

Holding the other nets (E17 and E18)
------------------------------------

Trials E17 and E18 held every routed net while the touched nets were routed, on E16's placed database. Each net's wire
was decoded and written as special shapes (1,560,864 shapes for 70,897 nets, in 12 to 27 s), and the wire was detached
from its net and attached again after the route.

In E17 the shapes stayed on their own nets, made special. The router worked on the touched nets alone, for 4 min on four
threads, but left one violation that needs a held neighbour to move (corner spacing on M2 at 156.88, 18.25 um, between
``net10899`` and ``_047528_``). It then crashed with signal 11 while writing the pins' access points at its end
(``odb::dbITerm::setAccessPoint``). With the access points computed beforehand and ``detailed_route -no_pin_access``,
55 violations stayed through the passes, and the run was stopped.

In E18 the shapes went on one extra special net, the held nets stayed regular without their wires and guides, and
the router ended without a crash. Only the touched nets changed, by the count of their wire entries: 11 existing nets
and the 12 new ones. One violation stayed, the same spacing on M2 (156.94, 18.19 um) between ``net10899`` and a held
shape. Freeing the held nets near it, 78 by their wires' bounding boxes, and routing again gave 12,378 violations in the
first pass, since the freed nets had lost their guides, and the run was stopped. With their guides kept and only the 14
nets freed whose own shapes lie within 0.5 um of the violation, the second route started at 1,408 violations and stood
at 50 after six passes, and that run was stopped too. A second detailed route on the same session does not start from
the first one's clean state.

Exact patches, a check and guards (E19 to E25)
----------------------------------------------

The violation of E18 came from the held shapes, not from the layout. The wire decoder gives a patch's offsets (a DEF
``RECT``) only through references that Tcl can't pass, so E17 and E18 covered each patch with a square of three wire
widths about its point. The patch of the held net ``_017021_`` at 156.969, 18.135 um on M2 is 23 x 18 nm
(``RECT ( 0 -9 23 9 )`` in the frozen DEF), and the square reached 27 nm to its left, to x = 156.942 um, which is where
the violation stood. ``flow/eco1_hold.tcl`` now reads each patch's four offsets from the wire's own records (opcode 14
and three operands) and stops if their count differs from the decoder's.

- E19, on E16's placed database with the exact patches: 11, 1 and 0 violations in three passes, 5 min on eight
  threads, and only the touched nets changed.
- E20, ``make eco1`` and ``make eco1-signoff`` in N13's build at commit 8570aa5: the stage took 11 min 19 s on eight
  threads, 24 nets were rerouted, and setup and hold through the change were +220.0 ps and +63.0 ps. Sign-off failed
  one check, ``routing``: corner spacing on M3 at 91.503, 35.166 um between ``net10899`` and the held
  ``clknet_leaf_76_clk_regs`` (13 nm by 10 nm, against 20 nm). The router had reported no violation. Its own check
  (``drt::check_drc``), run on the routed database with the wires back on their nets, finds the same one.
- E21 freed that clock net in a second round, its wire removed and its guides kept. The router then left a short on
  M2 at 98.53, 36.80 um between the clock net and the held shape of ``_000243_`` after eight passes, and the run was
  stopped.
- E22 put a guard, the violation's box grown by the 20 nm corner spacing, on the held shapes' net and routed the touched
  nets again in the same session. The router routed ``net10899`` exactly as before, through the guard, and the check
  found the same violation; the run was stopped.
- E23 put the same guard on a second extra net of its own: the router routed ``net10899`` clear of it (11, 1 and 0
  violations), and the check found no violation on the touched nets. That check ran in the routing session, though,
  and listed 30,496 violations in its box, three types of them cut at 10,000: in that session it also reports every
  held wire against its held copy, as shorts that name one net. Run in a session of its own on E23's saved database,
  the check lists 78 violations in the same box in 45 s on six threads, none on a touched net: end-of-line, corner
  and metal spacing markers between held nets, whose wires are those of the frozen block, which sign-off's routing
  check passes.
- E24, ``make eco1`` in N13's build at commit 81d5f73, was stopped in its first route once E23's check report had
  been read.
- E25, ``make eco1`` in N13's build at commit 02db6f6 (rounds in the stage's session, the check in a session of its
  own), put the guard on a net of its own for its second round, and the router again routed ``net10899`` exactly as in
  the first round. E23's guard had stood from the session's first route. The router keeps its first view of the
  block for a later route in the same session: E18's second route, E21's and E22's did not start from the database
  either. The run was stopped.

The stage now routes in trial rounds (``route_touched_nets`` in ``flow/eco1_hold.tcl``), each in a session of its own
(``flow/eco1_round.tcl``) started from the placed database that the stage saves: hold every routed net, route the
touched nets, give the wires and guides back and save the round's database. The router's check then runs on it in
another session (``flow/eco1_check.tcl``) over the touched nets' cells with 2 um around them (3 to 160 um by 9 to
43 um, since ``net10899`` has 40 pins). While a touched net breaks a rule against a held one, the next round adds a
guard over that violation, up to three rounds. Once a round is clean, the stage's own session routes once with that
round's guards, and its result is checked the same way. A violation among touched nets alone, one left after the
last round or in the stage's own route, a report that can't be parsed or a type cut at 10,000 stops the stage.

E26, ``make eco1`` in N13's build at commit fb8d2d0 on seven threads, took 23 min 28 s. Its first trial round found
E20's corner spacing, its second round routed clean with one guard (11, 1 and 0 violations, as every route of the
touched nets in these trials), and the stage's own route with that guard was clean too::

   eco1: round 1 routed 24 nets with 0 guards, the router left 0 violations and its check finds 1 on them
   eco1:   Corner Spacing on M3 at 91.4940 35.1650 91.5120 35.1670 um: net10899 clknet_leaf_76_clk_regs
   eco1: round 1 adds 1 guards
   eco1: round 2 routed 24 nets with 1 guards, the router left 0 violations and its check finds 0 on them
   eco1: the stage's route with 1 guards left 0 violations, and its check finds 0 on the touched nets
   eco1: func mode routed, setup through the new cells 220.0 ps at SS, hold 63.0 ps at FF
   eco1: wrote build/eco1/flow/6_final.odb, 12 cells added, 3 removed, 24 nets rerouted

``signoff run signoff/vcache_eco1.toml --release`` on E26's build (20 min 33 s at ``-j 6``) passed 30 checks, among them
``routing`` (7 of 7), ``frozen``, ``goals`` (14 of 14) and ``record`` (19 of 19), and failed ``faults``: the clean copy
of the project lacked the SS Liberty files that the patch planner reads (``no Liberty for NAND2x1_ASAP7_75t_L``), since
a copy of a project past 3 GB holds only the built files that a fault names. The fault now names them. Run by hand in
a copy that holds only the tracked files and the fault's files, the planner passed on the clean netlists in 24 s and
stopped on the planted register with the fault's text. No release run of the frozen design was made on a build of
that ``make signoff``, but its clock insertion faults read the hand-off views' SPEF files from ``build/views``, where
``make signoff`` wrote the ECO's views, and the clock insertion script stops at any warning of the SPEF read, such as
the ``eco1_net*`` nets that the frozen block lacks. ``make signoff`` now writes the
frozen views there and the ECO's under ``build/eco1/views``.
