# vcache

`vcache` is the post-transform vertex cache of a GPU geometry front end. It takes two indices a clock from index
fetch, looks them up in a 128-slot cache, launches the misses to the shader array in batches of up to 32, stores the
shaded vertices in eight 256x128 SRAM banks and three copies of their positions in six 128x64 register files, and hands
triangles with slot IDs and positions to primitive setup, which reads attributes and releases the triangles. The block
is one flat level on ASAP7 with M1 to M7 only, at 900 MHz (1.111 ns) at the SS corner, with 60,239 synthesized cells
and 14 macros, and it has a speed grade `vcache_1ghz` at 1.0 GHz. The specification's planned size is 60,000 cells: the
first plan gave about 52,000, and trial synthesis at the smallest window depth gave the figure that the limits now hold
(run record Window depth from trial synthesis).

**Both designs are signed off at the present RTL: the 900 MHz part in run N28 and the speed grade `vcache_1ghz` in
run N27.** This work mends two faults of the delivered function and one constraint, and lays the block out again from
synthesis for the 900 MHz part and for the grade (run record Draw numbers, batch idle count and scan enable timing):

- A vertex can stay in flight over any number of draws, so a draw end that would move the draw number into a half of
  its range that a vertex in flight still uses now waits in lookup (interface, Lookup and launch). Before, a miss of
  draw 256 was launched with draw 0's number while draw 0's vertex was in flight.
- The launch batch's idle count skips every clock after one in which a lookup was stalled, so stalls of the index
  input no longer close the open batch, and long runs of misses fill batches of 32 under back-pressure.
- Shift mode leaves `scan_en` free, so that its tree into every scan flop and clock gate is timed at the shift clock
  with its 3.0 ns budget and zero minimum delay, and the shift-mode timing models carry its arcs. The flow repairs
  its hold in a pass of its own.

The window stop of release 1.2's ECO `vcache_eco1` is now part of the RTL and bench, so both designs build from the
same sources through the whole flow. The ECO's patch, scripts and configuration stay in the tree outside the build and
CI; they run at commit 941d0d1 (`make eco1 eco1-signoff` after `make signoff-frozen`).

Run N27 built both designs from synthesis in a clean checkout of commit ce2cfe9 (`make signoff SIGNOFF_ARGS=--record
RUN=N27`, the 900 MHz part on 8 threads and the grade on 7), and run N28 ran the 900 MHz part's routed repair again at
commit 3c04bfe on N27's routed database:

- The 900 MHz part, run N28: `SIGNOFF PASS vcache: 29 passed; not applicable: frozen, antenna, levels, faults,
  record`, with setup +24.4 ps at SS, hold +6.6 ps at FF in both modes and 41.4 ps of clock slew at TT, and every own
  check and every read-back of its views passing. Its routed repair splits the lookup ways' clock leaves from 45 ps,
  routes the whole block again in its first round (`flow/part_900.tcl`, for the router stop under Open below), reads
  the leaves again on those wires and splits those still over the mark, inserts delay cells for hold in three rounds,
  and swaps cells to SLVT where the new wires left setup under 3 ps.
- The grade, run N27: `SIGNOFF PASS vcache_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record`,
  with every own check and every read-back of its views passing. Its routed repair database is byte for byte that of
  run N26 (N25's routed database with the repair run again), so a clean build repeats it exactly.

Release 1.4 is commit 44911cb: in a checkout of it, with N28's build of the 900 MHz part and N27's of the grade,
`signoff run signoff/vcache.toml --release` ended `SIGNOFF PASS vcache: 31 passed; not applicable: frozen, antenna,
levels` (23 of 23 faults caught) and `signoff run signoff/vcache_1ghz.toml --release` ended `SIGNOFF PASS vcache_1ghz:
31 passed; not applicable: frozen, antenna, levels` (3 of 3), about 21 minutes each at `-j 7`, side by side. Its flow
differs from N28's commit 3c04bfe in one comment of `flow/eco.tcl`. Run N29, `make signoff` from a clean checkout of
65a76aa (whose build inputs are 44911cb's) on a new machine, rebuilt both designs in 4 h 18 min: `SIGNOFF PASS vcache:
30 passed`, its record check passing on N28's rows of `runs/signoff.csv`, and `SIGNOFF PASS vcache_1ghz: 30 passed`, its
routed repair database byte for byte N27's; every own check and views read-back passed. Releases 1.3 (a315d86, run N21,
with the two faults above and `scan_en` untimed), 1.2 (547df15), 1.1 (22e6e36) and 1.0 (513a082) came before it. Tags
are local: `git tag -a v1.4 44911cb` (and `v1.3 a315d86`, `v1.2 547df15`, `v1.1 22e6e36`, `v1.0 513a082`) marks the
releases where they are lost.

<img src="runs/layout.png" width="420" alt="vcache layout, 900 MHz"> <img src="runs/layout_1ghz.png" width="420" alt="vcache_1ghz layout">

The pictures are the routed 900 MHz part of run N28 and the routed grade of run N27 (`scripts/layout_png.tcl` on each
final database at 1200 pixels, reduced to 256 colours with ImageMagick's `convert`): the control logic at the west end,
the three position copies, then the four lanes, each with its two banks facing one channel. The wires are densest in the
west logic and in lane 0's channel, which also holds the window.

## Targets and results

The 900 MHz part's column comes from run N28 at commit 3c04bfe (`vcache`, N27's build with its routed repair run
again), and the grade's from run N27 at commit ce2cfe9 (`vcache_1ghz`, built from synthesis, its routed repair
database byte for byte N26's): each design's sign-off run, own checks and views, and release 1.4's release runs on
those databases passed. The run table (Runs) and the record of each run that decided something are in `runs/`.

| Target | Specification | 900 MHz part, `vcache` (run N28, commit 3c04bfe) | 1.0 GHz grade, `vcache_1ghz` (run N27, commit ce2cfe9) |
|---|---|---|---|
| Lookups per 1000 cycles, hit list | at least 2000 | 2000 | 2000 |
| List triangles per 1000 cycles | at least 666 | 666.6 | 666.6 |
| Strip triangles per 1000 cycles | at least 1000 | 1000 | 1000 |
| Return to setup, cycles | at most 7 | 5 | 5 |
| Indices ahead of a blocked assembly (`bench_min_lookahead`) | at least 95 | 95 | 95 |
| Bench, coverage, mutants | pass | 12 of 12 runs; 99.33% of lines, 99.34% of branches; mutants 30 of 30 and 20 of 20 caught | the same bench on the same RTL |
| Gate-level bench, equivalence, structure, crossings | pass | pass on the synthesized and the final netlist; 10,534 registers | pass |
| Cells | 60,000 planned, at most 90,000 | 54,787 logic cells of 60,239 in synthesis; 70,388 in the final netlist | 54,787 of 60,239; 70,686 in the final netlist |
| Clock, setup at SS | 1.111 ns (900 MHz); 1.000 ns for the grade; slack not negative | +24.4 ps at SS, +178.9 ps at TT, +244.3 ps at FF | +4.4 ps at SS, +115.2 ps at TT, +160.5 ps at FF |
| Hold at every corner, both modes | slack not negative; at least 6 ps for a top that times the block flat (Timing budget) | +6.6 ps at FF, +13.1 ps at TT, +21.8 ps at SS | +6.3 ps at FF, +13.7 ps at TT, +19.4 ps at SS |
| `scan_en` in shift mode | 3.0 ns budget, minimum 0 | least setup slack 3.85 ns at SS, least hold slack 24.3 ps at FF | 3.93 ns at SS, 44.5 ps at FF |
| Clock slew at TT, port skew | at most 60 ps; at most 5% of the period | 41.4 ps; port skew 33.6 ps at SS (at most 55.6) | 57.5 ps; port skew 26.6 ps at SS (at most 50.0) |
| Signal slew, capacitance | at most 0.32 ns; Liberty limits | none over, worst 0.303 ns at SS | none over, worst 0.285 ns at SS |
| Outline, macro area | 461.700 x 92.340 um at 53%; 12,921.0 to 12,921.5 um2 | unchanged, 53.42% at the floorplan; 12,921.2 um2 | the same |
| M6 and M7 strap tracks | at most 15% and 25% | 11.50% and 24.40% | 11.50% and 24.40% |
| SLVT share | at most 35% of cells | 0.3% of 70,388 | 0.5% of 70,686 |
| Routing layers, detailed routing | M1 to M7 only; no violation | 0 nets above M7; 0 violations | 0 nets above M7; 0 violations |
| Power (estimate) | | 46.99 mW (clock 7.13, macros 29.19, leakage 0.10) | 49.22 mW (clock 8.16, macros 29.22, leakage 0.10) |
| Static IR drop (estimate) | at most 2.5% | 2.23% (15.6 mV) on VDD, 1.77% (12.4 mV) on VSS | 2.27% (15.9 mV) on VDD, 1.93% (13.5 mV) on VSS; 2.31% and 1.97% with the macros' power scaled to 1.0 GHz (sign-off's own check) |
| DRC, LVS | clean | pass: no marker outside the rules that stock blocks break too (40,073 stock markers), no short, open or missing shape | pass (39,158 stock markers) |
| Hand-off views | read back | every view reads back, the read-back fails on each bad input; each model at most 1.99 ps better than flat timing; least port slack 79.1 ps setup at SS, 11.3 ps hold at FF; the shift models carry `scan_en`'s arcs (3,857 ps setup at SS, 44.7 ps hold at FF, model equal to flat) | every view reads back, the read-back fails on each bad input; each model at most 2.23 ps better than flat timing; least port slack 31.2 ps setup at SS, 9.7 ps hold at FF; `scan_en`'s shift arcs 3,940 ps setup, 66.1 ps hold at FF |
| Own checks | pass | scan shift of 16 chains (658 or 659 flops), unknown outputs after reset, Vt mix, floorplan and strap checks, track and IR report | the same, on the grade's database |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS vcache: 29 passed; not applicable: frozen, antenna, levels, faults, record` | `SIGNOFF PASS vcache_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record` |

The track and IR reports are `runs/track_ir.txt` (the 900 MHz part, run N28) and `runs/track_ir_1ghz.txt` (the grade,
run N27), written by `scripts/track_ir_report.py`. Their first lines name the commit with `-modified`, since each run's
`--record` had renewed `runs/signoff.csv` in the checkout before the report was written.

## RTL freeze

The RTL was frozen at commit e2ab18e, which settled the second review's cases (review rows R16 to R20). The die and
core are fixed settings of the floorplan stage, derived once in the specification (Floorplan) from the frozen netlist:
a 461.700 x 92.340 um die (42,633.4 um2, 5:1) with a 459.540 x 90.180 um core at 53% utilization. Three changes came
after the freeze, each from a failing test: the window stop of release 1.2, the draw number hold and the idle count
rule (run record Draw numbers, batch idle count and scan enable timing). The present netlist places at 53.42%, inside
the floorplan check's half point.

## Functional ECO vcache_eco1 (release 1.2)

Release 1.2 was the ECO `vcache_eco1` on release 1.1's routed block: 12 cells added and 3 removed in the window's
count, 24 nets rerouted, every other cell and wire held. Its RTL and bench changes, `eco/vcache_eco1.patch`, are now in
`rtl/vc_window.sv` and `tb/vcache_bench.sv`. Its scripts (`scripts/eco_patch.py`, `flow/eco1*.tcl`) and configuration
(`signoff/vcache_eco1.toml`) stay in the tree outside the build and CI, and they run at commit 941d0d1. The run record
Functional ECO vcache_eco1 holds trials E14 to E26, and runs N18, N21 and N22 signed it off.

## Speed grade vcache_1ghz

`vcache_1ghz` is the block at 1.0 GHz (1.000 ns) at SS, for a part whose eight front ends set up 8.0 Gtri/s. It is a
full build, synthesis to GDS, of the same RTL as the 900 MHz part, and it drops into the same chip floorplan: the ports, outline, pin order of every edge,
clocks, modes, 16 scan chains, 14 macros and every limit stay, and the port budgets keep their absolute values. The
specification (Timing budget at 1.0 GHz) splits the cycle, measures what SLVT can buy on the block's own paths, and
gives power and drop with the macros' analysis power scaled to the clock; the design review's rows R26 to R30 came
from a reading of that plan.

The grade builds in `build/1ghz` with a design description that is `design.json` with the clock at 1.000 ns, with
`constraints/1ghz/` (the 900 MHz constraints with the functional clock at 1.000 ns, which `make check-grade-sdc` holds
them to) and the settings of `flow/settings.tcl` overridden by `flow/grade_1ghz.tcl`, where the 900 MHz part reads
`flow/part_900.tcl`. Each of the grade's overrides is a flow variable whose default gives the 900 MHz flow up to
routing: the placement repair's setup margin, hold repair that holds the input broadcasts' buffer trees first, setup
recovery by sizing after hold repair, a 15 ps lead at which port registers get a later clock, and the split of a clock
leaf whose routed wires pass 45 ps of clock-pin slew in the routed ECO stage, which the 900 MHz part's file sets too.
The grade's routed repair reroutes only the nets that it touches; the 900 MHz part's routes the whole block in its
first round.
`signoff/vcache_1ghz.toml` signs it off with the locked limits, goals of at most 1.000 ns on `period_ns` and at least
6 ps on `hold_slack_ns`, and its own faults. The run record Speed grade vcache_1ghz holds the trials.

| Trial | Commit | Change | Setup at global route (ps) | Routed: setup at SS, hold at FF (ps) | Outcome |
|---|---|---|---|---|---|
| G1 | 48e3054 | the frozen flow at 1.000 ns | -54.6 (TNS -1,314.3); input port `ret_valid` behind a hold buffer on its tree | not routed | missed at global route |
| G2 | 10b4e31 | broadcasts held from hold repair, setup recovered after it, 15 ps port lead, 40 ps at placement | +0.5; register to register, the L2 hit | +10.5, +6.7 | `SIGNOFF FAIL`: 72.8 ps of clock slew at TT on 6 pins of one lookup way's leaf |
| G3 | 763e4f5 | the routed ECO stage again on G2's route, splitting clock leaves over 55 ps | as G2 | +10.5, +6.7 | `SIGNOFF PASS vcache_1ghz: 30 passed`, clock slew 41.2 ps; every own check passed |
| N20 | 763e4f5 | the grade in `make signoff` from a clean checkout, from synthesis | +0.2 | +3.1, +6.5 | `SIGNOFF PASS vcache_1ghz: 30 passed`; own check `scan_shift` failed on one chain, a fault of the check's simulation |
| N21 | a315d86 | release 1.3's `make signoff`; the scan shift check's flop models with 10 ps from clock to output | +0.2; register to register, the L2 hit | +3.1, +6.5 | `SIGNOFF PASS vcache_1ghz: 30 passed`; every own check passed; N20 repeated |
| N25 | a4e5417 | the draw number hold, the idle count rule and `scan_en` timed in shift mode, from synthesis | -9.1; input port, `launch_ready` to `launch_data[44]` through a hold buffer | +4.4, +6.5 | `SIGNOFF FAIL vcache_1ghz: 28 passed; failed: clocks`: 63.1 ps of clock slew at TT on 2 draw-half pins; the routed ECO stage split 35 leaves and swapped 107 cells to SLVT |
| N26 | 9e59ef4 | N25's routed database, the routed ECO stage splitting leaves from 45 ps | as N25 | +4.4, +6.3 | `SIGNOFF PASS vcache_1ghz: 29 passed`: 87 leaves split, 127 delay cells, clock slew 57.5 ps; every own check and views read-back passed |
| N27 | ce2cfe9 | the grade in `make signoff` from a clean checkout, from synthesis | -9.1, as N25 | +4.4, +6.3 | `SIGNOFF PASS vcache_1ghz: 29 passed`; routed repair database byte for byte N26's; every own check and views read-back passed |

Runs N26 and N27 signed the grade off at the present RTL. Run N21's, release 1.3's, was signed off at 1.000 ns too. Its worst class
at global route was register to register (+0.2 ps,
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

Closed: the specification and interface, the protocol models, the RTL with the draw number hold and the idle count
rule, the bench with its tests of both faults (each seen to fail on the RTL before the mend), its figures, coverage
and mutants, the seven-layer technology set-up and its check, the constraints of both modes with `scan_en` timed in
shift mode, the flow from RTL to GDS, and the pin order of each edge for its neighbour (`handoff/`, unchanged). Both
designs are signed off at the present RTL (run N28 for the 900 MHz part, run N27 for the grade), with every own check
and every read-back of their views passing, and `signoff/pending` is absent, since no item is pending. `.ci/run` from
a clean checkout of e865af5, with an empty `HOME` and `NUM_THREADS=4`, passed in 14 min 0 s on an otherwise idle
machine (18 min 36 s at 10954a9 beside run N28's routed repair), and from a clean checkout of 56ae32d with
`NUM_THREADS=8` in 24 min 40 s on the machine of run N29, with nothing else running.

Open:

- The integration notes keep the clock and view figures of release 1.3's databases where they say so (see their
  opening); they were not read again on release 1.4's.
- The cause of the router's stop on the 900 MHz part's routed block (DRT-1231 at a pin that no edit touched, in every
  session after the first that routed only the touched nets) was not found. The part's routed repair works round it
  by routing the whole block again in its first round, which moves every wire; that round's detailed route took
  about 23 minutes on 8 threads in run N28.

Flow weak points that earlier runs showed and that are fixed at their cause (sign-off record, trials E12 and E13, runs
N10 to N12; the speed grade's record, trials G1 to G3 and run N20):

- Every hold delay cell is sized where it stands, at its own load, after each mode's repair, after the tree and again
  at global route, and none may leave under 20 ps of setup slack through it. Global routing repairs hold to 15 ps.
- The routed repair times each delay cell in place after insertion, and repeats insertion, rerouting and extraction
  for up to three rounds (four in the 900 MHz part) until the target holds. Where the rounds' wires leave setup under
  3 ps, it swaps cells to SLVT again and undoes each swap that leaves hold short (runs N27 and N28).
- The specification (Timing budget) gives a top that times the block flat a hold margin of 6 ps, a sign-off goal holds
  `hold_slack_ns` to it, and the routed repair aims half a picosecond above it.
- A clock leaf whose register clock pins see more than 45 ps of slew in the routed block is split in the routed ECO
  stage of both designs (trial G3, runs N26 and N28); the global router routes leaves on the signal layers, where one
  of G2's leaves lost its edge in the wire. Where the first round routes the whole block again, the leaves are read
  again on its wires and split in the second round (run N28).
- The scan shift check's simulation gives each flop 10 ps from clock to output, since a flop far deeper in the clock
  tree than its predecessor read the predecessor's new value in a simulation without delays (run N20).

What sign-off's own notes in run N28 say it left out or estimated, in the 900 MHz part's run (the grade's notes in
run N27 say the same, with 39,158 stock markers):

- The SRAM macros have typical-only timing views, so paths through them are estimates, and their power (29.19 mW of
  46.99 mW) is the specification's analysis power, so power and IR drop are estimates.
- The kit has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted. The
  macros have no layout and are taken as their LEF pins.
- The DRC deck ran on a sampled draw of the die's windows (94 of 470); 40,073 markers lie in rules that stock blocks
  break too and are not judged. The kit has no antenna rules.
- Equivalence was proved with `scan_en` low only; the scan outputs were not compared. Scan shift is checked by the own
  `scan_shift` script on the final netlist instead.
- Power activity comes from a simulation without cell delays, so glitch power is left out.

Known weaknesses besides the open items:

- The 900 MHz part's setup margin is +24.4 ps at SS (run N28), against +46.4 ps on release 1.3's database, and its
  hold +6.6 ps at FF; the grade's setup is +4.4 ps with +6.3 ps of hold at FF, where the flat-top margin is 6 ps.
- The 900 MHz part's clean routed block needs 120 delay cells and 142 leaf splits from its routed repair (run N28).
  Placement keeps the draw-half flops near the half search, away from each way's tag flops that share their gated
  clock, so the ways' leaves are long; clocking the draw-half flops from `clk` with an enable, and giving global
  routing's hold repair more margin on shift paths into gated registers, would treat the cause and were not tried.
- The 900 MHz part's first repair round routes the whole block again, so its routed wires are not those that the
  routing stage judged, and a change anywhere upstream that alters that route moves every net's wires.
- The scan enable's tree takes about 3.1 ns at SS, since the flow buffers it for slew alone; it meets the shift clock
  with 3.85 ns to spare but would not meet a faster one.
- The bench's `ready_random` phase uses a seed whose `tri_ready` pattern shows the stall-closed batches on the RTL
  before the mend, and the 14-clock bound on a quiet batch's close has no slack where a lone miss follows 40 idle
  clocks, so a deeper lookup pipeline would fail it on a correct cache.
- The grade did not repeat trial G2's development build from the same global placement (one cell more mirrored in
  G2, +10.5 ps of routed setup there against +3.1 ps); runs N20 and N21, each a clean `make signoff`, repeated each
  other. The cause was not found, so a flow change upstream of placement can move the grade's slack by several
  picoseconds either way.
- The grade spends little SLVT (0.5%), so its margin could be bought back by Vt swaps on the worst paths, which the
  routed ECO stage does only when setup fails.
- The path class report has no class for paths that end at a clock gate's enable; sign-off's timing judges them with
  the rest.
- The scan shift check simulates without cell delays but for 10 ps from clock to output at each flop. It checks each
  chain's order, length and polarity, whatever the clock tree's depth; it cannot see a hold race on a shift path,
  which sign-off's shift-mode timing judges.

- The window admits a pair whenever it has two free places. Where an odd entry (a marker, or a pair with one index
  kept) leaves one place that a pair can't use, that place stays empty as the input stops, so a blocked assembly sees
  95 rather than 96 indices ahead of it (specification, Window).
- In the ECO stage of release 1.2 (commit 941d0d1) the detailed router did not keep to every rule against the held
  wires of the ECO's route: in trial E20 it left a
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
and the speed grade's flow through global placement with its early sign-off run, its pin orders compared and its
constraints held to the 900 MHz part's.
`.ci/run` from a clean checkout of e865af5, with an empty `HOME` and `NUM_THREADS=4`, passed in 14 min 0 s with
nothing else running; from a clean checkout of 56ae32d, with `NUM_THREADS=8`, it took 24 min 40 s on the machine of
run N29, whose `make signoff` also took longer there (4 h 18 min against N27's 2 h 54 min).

| Command | What it does |
|---|---|
| `make platform` | writes the seven-layer platform under `build/platform` and checks it against the kit |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, each stage redone only when its inputs change |
| `make cts`, `make route`, `make eco`, `make gds` | the clock tree, routing, the routed timing repair, and the final database with its GDS |
| `make signoff` | `make signoff-900` and `make signoff-1ghz` side by side (8 and 7 threads) from a clean checkout (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `RUN=N27` names the run in the track and IR reports); about 3 h for both designs on 8 and 7 threads in run N27, 4 h 18 min in run N29 |
| `make signoff-900` | the 900 MHz part alone: the whole flow, its sign-off (`signoff/vcache.toml`), own checks, and hand-off views under `build/views` with their read-back on bad inputs |
| `make check-pin-orders` | compares `handoff/pin_order_EDGE.txt` with the floorplan stage's and prints any difference |
| `make pin-orders` | copies the floorplan stage's pin orders into `handoff/`, after a change that moves pins |
| `make clock-insertion` | the clock arrival at the port registers at SS, TT and FF on the routed block, with the sign-off run's parasitics unless `CLOCK_SPEF_SS`, `CLOCK_SPEF_TT` and `CLOCK_SPEF_FF` name others (run by `make signoff`) |
| `make views` | the hand-off views under `build/views` from the final database, with a late and an early model and a standalone SDC for each mode at each corner, each read back by `make check-views` (about 6 min on four single-thread sessions) |
| `make check-views-bad` | the read-back failing on zeroed input arcs, an early model with the longest delays, models without the block's derates, an abstract without a pin and FF timing against the SS constraints (needs routed views, so outside CI; about 3 min) |
| `make bench` | the bench's twelve runs and the window depth runs without the signoff command |
| `make model` | the Murphi models of the slot protocol (outside CI, about ten minutes) |
| `make grade-place`, `make grade-groute`, `make grade-gds` | the speed grade `vcache_1ghz` through placement, global routing or to its GDS under `build/1ghz` (`GRADE_THREADS`, default 7) |
| `make signoff-1ghz` | the grade alone: its build, sign-off (`signoff/vcache_1ghz.toml`), own checks, and hand-off views under `build/1ghz/views` with their read-back on bad inputs |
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
| `signoff/` | the sign-off configurations of the block and of the speed grade `vcache_1ghz`, the locked limits, the open items (`signoff/pending`, absent while no item is open), and the configuration of release 1.2's ECO `vcache_eco1`, which the present build no longer uses |
| `doc/` | the specification, the interface, integration notes and the design review |
| `eco/` | the RTL and bench changes of release 1.2's ECO `vcache_eco1`, as the patch that make applied to a copy at commit 941d0d1; the RTL and bench now hold them |
| `runs/` | the run table, run records, the layout pictures, and the track and IR reports of the 900 MHz part, run N28 (`runs/track_ir.txt`), and of the grade, run N27 (`runs/track_ir_1ghz.txt`) |
