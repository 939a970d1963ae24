# vcache

`vcache` is the post-transform vertex cache of a GPU geometry front end. It takes two indices a clock from index
fetch, looks them up in a 128-slot cache, launches the misses to the shader array in batches of up to 32, stores the
shaded vertices in eight 256x128 SRAM banks and three copies of their positions in six 128x64 register files, and hands
triangles with slot IDs and positions to primitive setup, which reads attributes and releases the triangles. The block
is one flat level on ASAP7 with M1 to M7 only, at 900 MHz (1.111 ns) at the SS corner, with 59,835 synthesized cells
and 14 macros. The specification's planned size is 60,000 cells: the first plan gave about 52,000, and trial synthesis
at the smallest window depth gave the figure that the limits now hold (run record Window depth from trial synthesis).

**Release 1.3 is commit a315d86.** It adds the speed grade `vcache_1ghz`, release 1.2's function at 1.0 GHz
(section Speed grade vcache_1ghz), beside the 900 MHz part, which stays release 1.2's ECO database. Run N21 was `make
signoff` from a clean checkout of the release commit beside the locked limits (`NUM_THREADS=8`, the grade side by side
on 7 threads, 2 h 31 min). It built the frozen design and the ECO `vcache_eco1` on it, whose final DEF files are byte for
byte those of run N22, release 1.2's own `make signoff` from a clean checkout of 547df15 on this machine (sha256
`cda0b22b...` and `f5264e1d...`), and the grade from synthesis to GDS. It ended `SIGNOFF PASS vcache: 30 passed`, `SIGNOFF PASS vcache_eco1: 30 passed` and
`SIGNOFF PASS vcache_1ghz: 30 passed`, each with `lock` and `record` compared and `signoff/pending` empty (the grade's
record is its first one, from trial G2), and every own check and every read-back of the three designs' views passed.
Run N18's build of release 1.2 was on a machine that has since been replaced, and no copy of its final DEF files was
kept, so the comparison is with release 1.2's commit rebuilt here (N22), not with N18's own files; N22's
sign-offs ended `SIGNOFF PASS vcache: 30 passed` and `SIGNOFF PASS vcache_eco1: 30 passed`, as N18's did. The release runs on
N21's build: `signoff run --release` on each configuration, side by side (`-j 4`, `-j 4` and `-j 3`), ended
`SIGNOFF PASS vcache: 31 passed; not applicable: frozen, antenna, levels` with 23 of 23 faults caught (36 min),
`SIGNOFF PASS vcache_eco1: 31 passed; not applicable: antenna, rebuilt, levels` with 1 of 1 fault caught (32 min), and
`SIGNOFF PASS vcache_1ghz: 31 passed; not applicable: frozen, antenna, levels` with 3 of 3 faults caught (43 min).

What release 1.3 changed in the flow, each a variable whose default keeps the frozen design and the ECO as release
1.2 built them, set for the grade in `flow/grade_1ghz.tcl`: placement repairs setup to a 40 ps margin; the first hold
repair after the tree and at global routing holds the buffer trees of input broadcasts of 32 loads or more, and setup
is recovered by sizing after hold repair; port registers more than 15 ps early get a later clock; and the routed ECO
stage splits a clock leaf whose routed wires pass 55 ps of clock-pin slew (`flow/clock_leaves.tcl`). For all three
designs, the timing models now correct each output's table at the port's own load, and the grade's own checks take
its drop at the macros' power scaled to 1.0 GHz from sign-off's own IR check on a configuration that
`scripts/scaled_power_config.py` writes. The own scan shift check gives each flop model 10 ps from clock to output
(run record Speed grade vcache_1ghz, runs N20 and N21).

To build each: `make signoff` builds and signs off all three (`make signoff-900` for the frozen design and the ECO,
`make signoff-1ghz` for the grade, side by side); `make signoff-frozen` the frozen design alone; `make signoff-1ghz`
the grade alone. Open items: none in `signoff/pending`; the known weaknesses are listed under What is closed and what
is open.

Release 1.2 was commit 547df15 (run N18 and its release runs), the ECO revision of release 1.1: it changed the window
(specification, Window) and nothing else, so that a blocked assembly sees 95 or 96 indices ahead of it once the index
input stops, where release 1.1 saw 93 to 96. The change is the ECO on release 1.1's routed block: 12 cells added and 3
removed in the window's count, no cell moved, and 24 nets rerouted (27 by sign-off's count of changed nets) with every
other wire held where it was. Ports, pins, outline, clock tree and every register are release 1.1's, so the pin order
and the integration notes stand; the hand-off views of the 900 MHz part are built from the ECO's database, under
`build/eco1/views`, and the grade's under `build/1ghz/views`.
Release 1.1 was commit 22e6e36 (run N12 and its release run); it changed the hand-off views alone, to a late and an
early Liberty model and a standalone SDC for each mode at each corner.
Release 1.0 was commit 513a082 (run N11 and its release run). Tags are local: `git tag -a v1.3 a315d86` (and `v1.2
547df15`, `v1.1 22e6e36`, `v1.0 513a082`) marks the releases where they are lost.

<img src="runs/layout.png" width="420" alt="vcache layout, 900 MHz"> <img src="runs/layout_1ghz.png" width="420" alt="vcache_1ghz layout">

The pictures are the routed frozen block of run N11, whose database N12 repeated exactly and whose figures runs N19
to N21 repeated, and the grade's routed block of run N21 (`scripts/layout_png.tcl` on each final database at 1200
pixels, reduced to 256 colours with ImageMagick's `convert`): the control logic at the west end, the three position
copies, then the four lanes, each with its two banks facing one channel. The wires are densest in the west logic and
in lane 0's channel, which also holds the window. The ECO's database differs from the frozen one in 12 cells and 24
nets, too few to show.

## Targets and results

Each column comes from run N21 at commit a315d86, `make signoff` from a clean checkout (`NUM_THREADS=8`, the grade on
7 threads): its sign-off runs, own checks and views, and the release runs on its build. The 900 MHz part is release
1.2's ECO database (`vcache_eco1`), as N21 rebuilt it; the grade is `vcache_1ghz`. The frozen design's own figures
(`SIGNOFF PASS vcache: 30 passed`, +47.1 ps of setup, +6.5 ps of hold, 46.85 mW, 2.04% drop) are in the section
Functional ECO vcache_eco1. The run table (Runs) and the record of each run that decided something are in `runs/`.

| Target | Specification | 900 MHz part, `vcache_eco1` (run N21, commit a315d86) | 1.0 GHz grade, `vcache_1ghz` (run N21, commit a315d86) |
|---|---|---|---|
| Lookups per 1000 cycles, hit list | at least 2000 | 2000 | 2000 |
| List triangles per 1000 cycles | at least 666 | 666.6 | 666.6 |
| Strip triangles per 1000 cycles | at least 1000 | 1000 | 1000 |
| Return to setup, cycles | at most 7 | 5 | 5 |
| Indices ahead of a blocked assembly (`bench_min_lookahead`) | at least 95 (the ECO's goal) | 95 | 95 |
| Bench, coverage, mutants | pass | 12 of 12 runs; 99.31% of lines, 99.32% of branches; mutants 30 of 30 and 20 of 20 caught | the same bench on the same RTL: 12 of 12 runs; 99.31%, 99.32%; 30 of 30 and 20 of 20 |
| Gate-level bench, equivalence, structure, crossings | pass | 12 runs on the synthesized and 12 on the final netlist, each from three random starts and from all ones; 989 outputs and 10,403 registers proved equal with `scan_en` low; no unlisted crossing | the same |
| Cells | 60,000 planned, at most 90,000 | 54,315 logic cells of 59,778 in synthesis; 69,532 in the final netlist | 54,315 of 59,778; 70,013 in the final netlist |
| Clock, setup at SS | 1.111 ns (900 MHz); 1.000 ns for the grade; slack not negative | +46.4 ps at SS, +173.4 ps at TT, +218.2 ps at FF | +3.1 ps at SS, +116.2 ps at TT, +159.4 ps at FF |
| Hold at every corner, both modes | slack not negative; at least 6 ps for a top that times the block flat (Timing budget) | +6.5 ps at FF, +13.8 ps at TT, +23.6 ps at SS | +6.5 ps at FF, +12.1 ps at TT, +18.2 ps at SS |
| Clock slew at TT, port skew | at most 60 ps; at most 5% of the period | 48.0 ps; 36.3 ps at SS (at most 55.6) | 44.3 ps; 26.7 ps at SS (at most 50.0) |
| Signal slew, capacitance | at most 0.32 ns; Liberty limits | none over, worst 0.290 ns at SS | none over, worst 0.296 ns at SS |
| Outline, macro area | 461.700 x 92.340 um at 53%; 12,921.0 to 12,921.5 um2 | unchanged; 12,921.2 um2 | the same die, core, pins and macro places; 12,921.2 um2 |
| M6 and M7 strap tracks | at most 15% and 25% | 11.50% and 24.40% | 11.50% and 24.40% |
| SLVT share | at most 35% of cells | 0.2% of 69,532 | 0.3% of 70,013 |
| Routing layers, overflow, detailed routing | M1 to M7 only; none; no violation | 0 nets above M7; 0; 0 (27 nets changed by the ECO) | 0 nets above M7; 0; 0 |
| Power (estimate) | | 47.06 mW (clock 7.24, macros 29.19, leakage 0.10) | 49.09 mW (clock 8.08, macros 29.21, leakage 0.10); 52.33 mW with the macros' power scaled to 1.0 GHz |
| Static IR drop (estimate) | at most 2.5% | 2.05% (14.3 mV) on VDD, 2.00% (14.0 mV) on VSS | 2.27% on VDD, 2.01% on VSS; 2.31% and 2.05% with the macros' power scaled to 1.0 GHz (sign-off's own check) |
| DRC, LVS | clean | pass: no marker outside the 15 rules that stock blocks break too (94 of 470 windows), no short, open or missing shape | the same |
| Hand-off views | read back | every view reads back; each model at most 1.81 ps better than flat timing; least port slack 82.1 ps setup at SS, 12.1 ps hold at FF | every view reads back; at most 1.45 ps better; 48.4 ps setup at SS, 9.7 ps hold at FF |
| Own checks | pass | scan shift of 16 chains, unknown outputs after reset, Vt mix, floorplan and strap checks, clock insertion, track and IR report | the same, on the grade's database |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS vcache_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults` | `SIGNOFF PASS vcache_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults` |
| Release run | SIGNOFF PASS with `--release` | `SIGNOFF PASS vcache_eco1: 31 passed; not applicable: antenna, rebuilt, levels`, 1 of 1 fault caught | `SIGNOFF PASS vcache_1ghz: 31 passed; not applicable: frozen, antenna, levels`, 3 of 3 faults caught |

The track and IR reports of run N21 are `runs/track_ir.txt` (the 900 MHz part, the ECO's database) and
`runs/track_ir_1ghz.txt` (the grade), written by `scripts/track_ir_report.py`.

## RTL freeze

The RTL is frozen at commit e2ab18e, which settled the second review's cases (review rows R16 to R20). Its netlist has
59,835 synthesized cells and 14 macros, and at 53% utilization (53.25% at the floorplan) it gives a 461.700 x 92.340 um
die (42,633.4 um2, 5:1) with a 459.540 x 90.180 um core. The die and core are fixed settings of the floorplan stage,
derived once in the specification (Floorplan) from the frozen netlist, so an ECO cannot move them. A later RTL change
needs a reason from a report, a review row or a failing test, and the commit that makes it names that reason.

## Functional ECO vcache_eco1 (release 1.2)

The ECO `vcache_eco1` lets the window fill to its depth (specification, Window) on release 1.1's routed block. Its RTL
and bench changes are `eco/vcache_eco1.patch`, which make applies to a copy. `scripts/eco_patch.py` plans the patch on
the frozen netlist and proves it with z3; `flow/eco1.tcl` applies it to the frozen `6_final.odb`, places the new cells
with every other cell locked, and routes the touched nets with every other routed net held in place, in trial rounds
of their own that the router's own check judges, with a guard wherever a new wire came too close to a held one
(`flow/eco1_hold.tcl`, `flow/eco1_round.tcl`, `flow/eco1_check.tcl`). `signoff/vcache_eco1.toml` signs it off with the
same limits, a `[frozen]` table and its own goals. The run record Functional ECO vcache_eco1 holds trials E14 to E26.

Run N21 (release 1.3) rebuilt both databases, with the same final DEF files, and gave the same figures in every row
of the table below that it measures: setup, hold, routing, drop, cell counts, the ECO's changes and the views.

To build either design: `make signoff` builds and signs off the frozen design and then the ECO from a clean checkout;
`make signoff-frozen` builds and signs off the frozen design alone (release 1.1's database); `make eco1` and `make
eco1-signoff` build and sign off the ECO once the frozen database exists.

| Figure | Goal | Frozen (run N18, 547df15) | ECO (run N18, 547df15) |
|---|---|---|---|
| `bench_min_lookahead` | at least 95 | 93 | 95 |
| `cells_added`, `cells_removed`, `cells_moved` | at most 20, 3, 0 | n/a | 12, 3, 0 |
| `nets_rerouted` | at most 30 | n/a | 27 (the stage rerouted 24 nets whose pins changed) |
| `[frozen]` ports, pins, pin order, outline, clock tree, placement | no change | n/a | no change (3 removed cells listed) |
| equivalence with the patched copy's netlist | pass | pass (frozen RTL) | pass |
| setup at SS, hold at FF | not negative, hold at least 6 ps | +47.1 ps, +6.5 ps | +46.4 ps, +6.5 ps |
| setup and hold through the change (`window_space`) | | +442.2 ps, +58.9 ps | +220.0 ps, +63.0 ps |
| routing, DRC | no violation | 0, 0 | 0, 0 |
| drop on VDD and VSS | at most 2.5% | 2.04%, 1.99% at 46.85 mW | 2.05%, 2.00% at 47.06 mW |
| hand-off views | read back | least port slack 82.2 ps setup at SS, 12.2 ps hold at FF (func) | 82.1 ps, 12.1 ps |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS vcache: 30 passed` | `SIGNOFF PASS vcache_eco1: 30 passed` |
| release run | SIGNOFF PASS with `--release` | `SIGNOFF PASS vcache: 31 passed`, 23 of 23 faults | `SIGNOFF PASS vcache_eco1: 31 passed`, 1 of 1 fault |

## Speed grade vcache_1ghz (release 1.3)

`vcache_1ghz` is release 1.2's block at 1.0 GHz (1.000 ns) at SS, for a part whose eight front ends set up
8.0 Gtri/s. It is a full build, synthesis to GDS, of release 1.2's function (the frozen RTL with
`eco/vcache_eco1.patch`), and it drops into the same chip floorplan: the ports, outline, pin order of every edge,
clocks, modes, 16 scan chains, 14 macros and every limit stay, and the port budgets keep their absolute values. The
specification (Timing budget at 1.0 GHz) splits the cycle, measures what SLVT can buy on the block's own paths, and
gives power and drop with the macros' analysis power scaled to the clock; the design review's rows R26 to R30 came
from a reading of that plan.

The grade builds in `build/1ghz` from a patched copy of the sources, with `constraints/1ghz/` (the frozen constraints
with the functional clock at 1.000 ns, which `make check-grade-sdc` holds them to) and the settings of
`flow/settings.tcl` overridden by `flow/grade_1ghz.tcl`. Each override is a flow variable whose default gives the
frozen flow: the placement repair's setup margin, hold repair that holds the input broadcasts' buffer trees first,
setup recovery by sizing after hold repair, a 15 ps lead at which port registers get a later clock, and the split of
a clock leaf whose routed wires pass 55 ps of clock-pin slew in the routed ECO stage.
`signoff/vcache_1ghz.toml` signs it off with the locked limits, goals of at most 1.000 ns on `period_ns` and at least
6 ps on `hold_slack_ns`, and its own faults. The run record Speed grade vcache_1ghz holds the trials.

| Trial | Commit | Change | Setup at global route (ps) | Routed: setup at SS, hold at FF (ps) | Outcome |
|---|---|---|---|---|---|
| G1 | 48e3054 | the frozen flow at 1.000 ns | -54.6 (TNS -1,314.3); input port `ret_valid` behind a hold buffer on its tree | not routed | missed at global route |
| G2 | 10b4e31 | broadcasts held from hold repair, setup recovered after it, 15 ps port lead, 40 ps at placement | +0.5; register to register, the L2 hit | +10.5, +6.7 | `SIGNOFF FAIL`: 72.8 ps of clock slew at TT on 6 pins of one lookup way's leaf |
| G3 | 763e4f5 | the routed ECO stage again on G2's route, splitting clock leaves over 55 ps | as G2 | +10.5, +6.7 | `SIGNOFF PASS vcache_1ghz: 30 passed`, clock slew 41.2 ps; every own check passed |
| N20 | 763e4f5 | the grade in `make signoff` from a clean checkout, from synthesis | +0.2 | +3.1, +6.5 | `SIGNOFF PASS vcache_1ghz: 30 passed`; own check `scan_shift` failed on one chain, a fault of the check's simulation |
| N21 | a315d86 | release 1.3's `make signoff`; the scan shift check's flop models with 10 ps from clock to output | +0.2; register to register, the L2 hit | +3.1, +6.5 | `SIGNOFF PASS vcache_1ghz: 30 passed`; every own check passed; N20 repeated |

The grade is signed off at 1.000 ns in run N21. Its worst class at global route was register to register (+0.2 ps,
`pair_set_select[44]` to the L2 hit of the lookup), then input port (+30.6 ps, `ret_valid`), into a macro (+85.6),
output port (+122.4) and out of a macro (+499.9). Routed, its least setup slack at SS is +3.1 ps, again register to
register (`u_refcount.reference_slot_register[7]` to a slot's pinned register), and its least hold slack +6.5 ps at FF
in both modes, half a picosecond over the specification's flat-top margin. The routed ECO stage swapped 30 cells to
RVT for hold and none to SLVT, added 3 delay cells, split one clock leaf and rerouted 9 nets. SLVT is 0.3% of its
cells, so the SLVT share that the specification allows is unspent: the grade met its period by flow settings alone,
and no RTL change was made for it. Runs N20 and N21 built the grade from synthesis with the same placement (22,920
cells mirrored), the same setup after the tree (-17.2 ps), the same routed ECO stage report and the same sign-off
figures. Trial G2's development build, from the same global placement, had parted from them at the placement stage's
mirroring (22,921 cells mirrored against 22,920), for a reason not found; its routed setup was +10.5 ps. The run
record Speed grade vcache_1ghz holds each trial's worst paths.

## What is closed and what is open

Closed: the specification and interface with the second review's cases settled, the protocol models, the RTL (frozen),
the bench and its figures, coverage and mutants, the seven-layer technology set-up and its check, the constraints of
both modes, the flow from RTL to GDS and the hand-off views, the integration notes (`doc/integration.rst`) and the pin
order of each edge for its neighbour (`handoff/`), the ECO `vcache_eco1` (release 1.2) and the speed grade
`vcache_1ghz` at 1.000 ns (release 1.3). Run N21 signed all three designs off from a clean checkout of the release
commit, and the release runs of all three passed on its build. `signoff/pending` is empty.

The flow weak points that earlier runs showed are fixed at their cause and recorded (sign-off record, trials E12 and
E13, runs N10 to N12; the speed grade's record, trials G1 to G3 and run N20):

- Every hold delay cell is sized where it stands, at its own load, after each mode's repair, after the tree and again
  at global route, and none may leave under 20 ps of setup slack through it. Global routing repairs hold to 15 ps.
- The routed repair times each delay cell in place after insertion, and repeats insertion, rerouting and extraction
  for up to three rounds until the target holds.
- The specification (Timing budget) gives a top that times the block flat a hold margin of 6 ps, a sign-off goal holds
  `hold_slack_ns` to it, and the routed repair aims half a picosecond above it.
- A clock leaf whose register clock pins see more than 55 ps of slew in the routed block is split in the grade's
  routed ECO stage (trial G3); the global router routes leaves on the signal layers, where one of G2's leaves lost its
  edge in the wire.
- The scan shift check's simulation gives each flop 10 ps from clock to output, since a flop far deeper in the clock
  tree than its predecessor read the predecessor's new value in a simulation without delays (run N20).

Open: nothing in `signoff/pending`, and no check of the three sign-offs of run N21 or of the release runs on its build
failed. What the checks leave out, and the weaknesses that are known, follow.

What sign-off's own notes in run N21 say it left out or estimated, in the frozen design's run (the ECO's and the
grade's notes say the same, with 37,355 and 37,083 stock markers, and the ECO's adds that its `[frozen]` table allows
3 placement changes):

- The SRAM macros have typical-only timing views, so paths through them are estimates, and their power (29.19 mW of
  46.85 mW) is the specification's analysis power, so power and IR drop are estimates.
- The kit has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted. The
  macros have no layout and are taken as their LEF pins.
- The DRC deck ran on 94 of the die's 470 windows, a sampled draw; 37,354 markers lie in 15 rules that stock blocks
  break too and are not judged. The kit has no antenna rules.
- Equivalence was proved with `scan_en` low only; the scan outputs were not compared. Scan shift is checked by the own
  `scan_shift` script on the final netlist instead.
- Power activity comes from a simulation without cell delays, so glitch power is left out.

Known weaknesses, not fixed in release 1.3:

- The grade's routed margins are thin: +3.1 ps of setup at SS and +6.5 ps of hold at FF, where the flat-top margin is
  6 ps. A top whose flat timing reads hold more than half a picosecond worse than the block alone would see misses.
- The grade did not repeat trial G2's development build from the same global placement (one cell more mirrored in
  G2, +10.5 ps of routed setup there against +3.1 ps); runs N20 and N21, each a clean `make signoff`, repeated each
  other. The cause was not found, so a flow change upstream of placement can move the grade's slack by several
  picoseconds either way.
- The grade spends no SLVT (0.3%), so its margin could be bought back by Vt swaps on the worst paths, which the
  routed ECO stage does only when setup fails.
- The path class report has no class for paths that end at a clock gate's enable; sign-off's timing judges them with
  the rest.
- The scan shift check simulates without cell delays but for 10 ps from clock to output at each flop. It checks each
  chain's order, length and polarity, whatever the clock tree's depth; it cannot see a hold race on a shift path,
  which sign-off's shift-mode timing judges.

- The window admits a pair whenever it has two free places. Where an odd entry (a marker, or a pair with one index
  kept) leaves one place that a pair can't use, that place stays empty as the input stops, so a blocked assembly sees
  95 rather than 96 indices ahead of it (specification, Window). Release 1.1's frozen database, which `make
  signoff-frozen` still builds, sees 93 to 96.
- The detailed router does not keep to every rule against the held wires of the ECO's route: in trial E20 it left a
  corner spacing on M3 against a held clock net and reported none. The ECO stage therefore judges each route with the
  router's own check in a session of its own, and catches only what that check sees before sign-off does. The check
  lists 78 markers between held nets in the touched nets' box, on the frozen block's own wires, which sign-off's
  routing check passes; the stage counts only markers that name a touched net.
- The router keeps its first view of the block within a session, so each trial round of the ECO's route runs in a
  session of its own, and the stage's own route repeats the clean round (about 6 more minutes).
- A read can wait longer than one clock for its bank only while return beats collide on its half; the credit hold bounds
  it at `RET_CREDITS + 2` clocks. The bench checks a bound, not the exact clock.
- Some bench phases are tuned to the present timing. `batch_sizes` expects full batches in its steady regions, which
  holds with the bench's prompt, in-order shader; a slower shader could rightly close a batch early. The resets of
  `reset_held` are placed at cycles chosen for the present RTL, and a timing change makes the phase fail with a wait
  message rather than pass silently.
- The slot life cycle model has no clock: A2 and A3 move in separate steps, so the one-clock delays of the counts and
  of the end-of-draw beat are left to the bench. It models one set of three ways, a window of three and a batch of two,
  so it cannot tell a full set that holds an open-batch slot from any full set.
- A bench run with several phases numbers lookups and triangles over the whole run in its messages, not per phase.
- The routed repair times a new delay cell with the old net's extracted wires, which still end at the load that the
  cell took over, and without wires on the cell's own net. In trial E13, 32 of 48 endpoints that had met the target
  when timed in place missed it once rerouted and extracted, so it took three rounds (about 20 min each on 6 threads).
- N4's GDS lacked 11 database shapes on M2, for a reason not found; N5's GDS lacks none.
- The port register stages at global routing are sized from global-route parasitics; routed, a lane 2 register came
  out 36.2 ps before the mean at SS in N12 (limit 55.6 ps), but the routed difference is checked by sign-off only, not
  by the flow.
- The routed repair's 43 swaps in N12 left the least hold slack at 6.5 ps, half a picosecond over the margin; a top
  whose flat timing reads hold more than 6.5 ps worse than the block alone would see misses inside the block.
- The project's SDC names a reference register for the port budgets, and OpenSTA counts from that register's late
  arrival rather than the mean, 25.7 ps after it at SS, 19.7 ps at TT and 15.2 ps at FF in functional mode (run N12's
  views). The project's SDC therefore gives inputs that much more slack and outputs that much less than the standalone
  files, which count from the mean. Sign-off's port skew check judges the registers against the mean and passed.
- The timing models' check arcs hold the block's derated margins, so a top that derates checks as well
  (`set_timing_derate -cell_check`) counts the block's variation twice. Their input arcs are single numbers, so a
  slower input slew than the models' ideal edge is not reflected, and the clock pin's tree arcs hold nominal delays.
- No port path passes through a macro's delay, so the SRAMs' larger derate changes no arc of the models. A model
  written without it equals the good one byte for byte, so that bad input can't fail the read-back, and
  `make check-views-bad` checks the equality instead.
- The kit's extraction rules have one RC corner, so the SPEF of every corner holds the same wires.
- The clock insertion faults of the release run need the routed block and the hand-off views' SPEF files of an earlier
  `make signoff`.


## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The
Murphi models need `rumur` (Debian package).

The test command is `make ci`, which `.ci/run` calls. It runs the signoff function checks (lock, design, bench,
coverage, mutants), the flow through global placement, a comparison of the committed pin orders in `handoff/` with the
floorplan stage's, the early sign-off run on the placed database, the own checks and their bad-input demonstrations,
the signoff function checks of the ECO `vcache_eco1` on its patched copy, and the speed grade's flow through global
placement with its early sign-off run, its pin orders compared and its constraints held to the frozen ones.
`.ci/run` from a clean checkout of a315d86, with an empty `HOME` and `NUM_THREADS=4`, passed in 22 minutes on this
machine beside the release runs.

| Command | What it does |
|---|---|
| `make platform` | writes the seven-layer platform under `build/platform` and checks it against the kit |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, each stage redone only when its inputs change |
| `make cts`, `make route`, `make eco`, `make gds` | the clock tree, routing, the routed timing repair, and the final database with its GDS |
| `make signoff` | `make signoff-900` and `make signoff-1ghz` side by side (8 and 7 threads); `make signoff-900` is the frozen design's whole flow from a clean checkout, its sign-off, own checks and hand-off views (under `build/views`, which its release faults read), then the ECO `vcache_eco1` on its database with the ECO's sign-off and own checks, and the hand-off views from the ECO's database under `build/eco1/views` with their read-back on bad inputs (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `RUN=N21` names the run in the track and IR reports); with `make signoff-1ghz` beside it, 2 h 31 min for all three designs on 8 and 7 threads in run N21 |
| `make signoff-frozen` | the frozen design alone, as `make signoff` ran it for release 1.1: its sign-off, own checks, hand-off views and their read-back on bad inputs (1 h 30 min on 8 threads in run N12) |
| `make check-pin-orders` | compares `handoff/pin_order_EDGE.txt` with the floorplan stage's and prints any difference |
| `make pin-orders` | copies the floorplan stage's pin orders into `handoff/`, after a change that moves pins |
| `make clock-insertion` | the clock arrival at the port registers at SS, TT and FF on the routed block, with the sign-off run's parasitics unless `CLOCK_SPEF_SS`, `CLOCK_SPEF_TT` and `CLOCK_SPEF_FF` name others (run by `make signoff`) |
| `make views` | the hand-off views under `build/views` from the final database, with a late and an early model and a standalone SDC for each mode at each corner, each read back by `make check-views` (about 6 min on four single-thread sessions) |
| `make check-views-bad` | the read-back failing on zeroed input arcs, an early model with the longest delays, models without the block's derates, an abstract without a pin and FF timing against the SS constraints (needs routed views, so outside CI; about 3 min) |
| `make bench` | the bench's twelve runs and the window depth runs without the signoff command |
| `make model` | the Murphi models of the slot protocol (outside CI, about ten minutes) |
| `make eco-source`, `make eco-bench` | a copy of the frozen sources under `build/eco1/src` with `eco/vcache_eco1.patch` applied, and the bench's twelve runs and the window depth runs on that copy |
| `make eco-synth`, `make eco1-groute`, `make eco1` | the patched copy's synthesis; the ECO stage on the frozen `6_final.odb` up to its incremental global route, with the timing through the change; the whole stage to the ECO's database, DEF and GDS under `build/eco1/flow`, its detailed route in trial rounds (23 min on 7 threads in trial E26) |
| `make eco1-signoff`, `make eco1-checks`, `make eco1-views` | the ECO's sign-off (`signoff/vcache_eco1.toml`), its own checks, and the hand-off views from its database under `build/eco1/views` |
| `make grade-place`, `make grade-groute`, `make grade-gds` | the speed grade `vcache_1ghz` through placement, global routing or to its GDS under `build/1ghz` (`GRADE_THREADS`, default 7) |
| `make signoff-1ghz` | the grade alone: its build, sign-off (`signoff/vcache_1ghz.toml`), own checks, and hand-off views under `build/1ghz/views` with their read-back on bad inputs |
| `make signoff-900` | the 900 MHz part alone: the frozen design and the ECO, as `make signoff` ran them for release 1.2 |
| `make picture` | the layout picture of the latest placed checkpoint (`PICTURE_ODB` names another) |

`build/` holds every result and is never committed. `NUM_THREADS` (default 8) sets the thread count of every tool run.
The views run `VIEW_JOBS` (default 4) sessions of one thread at a time.

A release run (`signoff run signoff/vcache.toml --release`) also plants the bad input of every demonstration in a copy
of the project and expects the own check to fail on it. These are the `[[fault]]` entries of the configuration, which
take about eight minutes at `-j 4`. They read the synthesized netlist, `2_taps.odb`, `2_pdn.odb`, the final DEF and
the floorplan stage's pin orders, so they need a finished build. The clean run of the clock insertion faults also
reads the routed block and the hand-off views' SPEF files of an earlier `make signoff`, and it takes most of that
time. Signoff copies only `report.json` out of a sign-off run's folder, so no fault can read a file there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `vcache` |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking bench and its scripts |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | bench cases written by the model, and the bad-input demonstrations of the own checks |
| `constraints/` | the SDC of each mode, and under `constraints/1ghz/` the speed grade's |
| `platform/` | the seven-layer platform generator and its check |
| `flow/` | one Tcl script per stage, and the settings |
| `handoff/` | the pin order of each edge for its neighbouring block, generated at the floorplan stage by `handoff/pin_order.tcl` |
| `scripts/` | the own checks and flow helpers |
| `signoff/` | the sign-off configurations of the block, of the ECO `vcache_eco1` and of the speed grade `vcache_1ghz`, the locked limits and the open items |
| `doc/` | the specification, the interface, integration notes and the design review |
| `eco/` | the RTL and bench changes of each functional ECO, as a patch that make applies to a copy |
| `runs/` | the run table, run records, the layout pictures, and the track and IR reports of release 1.3's run N21: the ECO's database (`runs/track_ir.txt`) and the grade's (`runs/track_ir_1ghz.txt`) |
