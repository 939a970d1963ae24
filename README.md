# vcache

`vcache` is the post-transform vertex cache of a GPU geometry front end. It takes two indices a clock from index
fetch, looks them up in a 128-slot cache, launches the misses to the shader array in batches of up to 32, stores the
shaded vertices in eight 256x128 SRAM banks and three copies of their positions in six 128x64 register files, and hands
triangles with slot IDs and positions to primitive setup, which reads attributes and releases the triangles. The block
is one flat level on ASAP7 with M1 to M7 only, at 900 MHz (1.111 ns) at the SS corner, with about 59,800 synthesized
cells and 14 macros.

![vcache layout](runs/layout.png)

The picture is the routed block of run N7 (`make signoff` from a clean checkout of commit 2341986): the control logic at the west end, the three position copies, then the four lanes, each with its two banks
facing one channel. The wires are densest in the west logic and in lane 0's channel, which also holds the window.

## Targets and results

Each figure names the run and commit behind it. The run table (Runs) and a record of each run that decided something are in `runs/`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Lookups per 1000 cycles, hit list | at least 2000 | 2000 | bench `hit_list`, e2ab18e |
| List triangles per 1000 cycles | at least 666 | 666.6 | bench `hit_list`, e2ab18e |
| Strip triangles per 1000 cycles | at least 1000 | 1000 | bench `hit_strip`, e2ab18e |
| Return to setup, cycles | at most 7 | 5 | bench `latency`, e2ab18e |
| Bench, coverage, mutants | pass | 12 of 12 runs, coverage 99.3% of lines and 99.3% of branches, mutants 30 of 30 and 20 of 20 | signoff function run, e2ab18e |
| Gate-level bench, equivalence, structure, crossings | pass | pass on the final netlist | whole sign-off run of N2b, e2ab18e |
| Clock, setup at SS | 1.111 ns, slack not negative | +63.6 ps at SS, +171.1 ps at TT, +211.4 ps at FF (N6: -3.5 ps on 9 endpoints) | run N7, 2341986 |
| Hold at every corner | slack not negative | +3.0 ps at FF, +11.6 ps at TT, +18.9 ps at SS, in both modes, after 16 RVT swaps on the routed block | run N7, 2341986 |
| Clock slew at TT, port skew | at most 60 ps; at most 5% of the period | clock slew 53.8 ps; port skew 35.2 ps at SS, none of 1,803 port registers over 55.6 ps (N6: 65.3 ps) | run N7, 2341986 |
| Signal slew | at most 0.32 ns | none over at any corner, worst 0.277 ns at SS (N6: 42 pins at FF) | run N7, 2341986 |
| Outline | 5:1 at 53% utilization | 461.7 x 92.34 um die, 53.25% at the floorplan | flow N2, e2ab18e |
| Macro area | 12,921.0 to 12,921.5 um2 | 12,921.2 um2 at the floorplan | flow N2, e2ab18e |
| M6 and M7 strap tracks | at most 15% and 25% | 11.50% and 24.40% | flow N3, 3c4d549 |
| SLVT share | at most 35% of cells | 0.2% of 67,002 standard cells in the final netlist | own checks of run N7, 2341986 |
| Routing layers | M1 to M7 only | 0 shapes above M7 | flow N2, e2ab18e |
| Overflow at global route | none | 0 | run N7, 2341986 |
| Detailed routing | no violation | 0 after nine passes (41 min on 8 threads), pass at sign-off | run N7, 2341986 |
| Static IR drop | at most 2.5% | 2.04% (14.3 mV) at 46.8 mW (estimate: SRAM power from the specification's analysis power) | run N7, 2341986 |
| DRC, LVS | clean | pass: no marker outside the rules that stock blocks break too, no short, open or missing shape | run N7, 2341986 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passing (N7 passed every item and failed only on the three pending rows it cleared) | run N8, `make signoff` at 34a31c3 in N7's build folder; run N7, clean checkout of 2341986 |

## RTL freeze

The RTL is frozen at commit e2ab18e, which settled the second review's cases (review rows R16 to R20). Its netlist has
59,835 synthesized cells and 14 macros, and at 53% utilization (53.25% at the floorplan) it gives a 461.700 x 92.340 um
die (42,633.4 um2, 5:1) with a 459.540 x 90.180 um core. A later RTL change needs a reason from a report, a review row
or a failing test, and the commit that makes it names that reason.

## What is closed and what is open

Closed: the specification and interface with the second review's cases settled, the protocol models, the RTL (frozen),
the bench and its figures, coverage and mutants, the seven-layer technology set-up and its check, the constraints of
both modes, the early sign-off run on the placed database, sign-off's gate-level bench, equivalence, structure and
crossings checks and the own scan, reset and outline scripts on the final netlist, and the flow from RTL to GDS.

Signed off: run N8 ended `SIGNOFF PASS vcache: 27 passed`. `make signoff` from a clean checkout of commit 2341986 (run
N7, 2 h 14 min on 8 threads) had passed every item of every check: setup +63.6 ps at SS, hold +3.0 ps at FF in both
modes, no pin over the slew limit, port skew 35.2 ps, clock slew 53.8 ps, routing with no violation, DRC, LVS, the
static drop (2.04%), power, gate-level simulation, equivalence, crossings, structure, placement, grid and macros, and
the own scripts (scan shift through the 16 chains, no unknown control output after reset, the floorplan checks, the
SLVT share, strap tracks of 11.50% and 24.40%, and the track and drop summary) passed on its final netlist and
database. It ended SIGNOFF FAIL only because the pending rows of slack, clocks and electrical had nothing left under
them. Commit 34a31c3 removes those rows; at that commit, in N7's build folder, make redid the routed repair (whose
delay-cell setting 684f4d1 had turned on; it found nothing to insert), the final stage, the GDS, sign-off and the own
checks (run N8). Every stage up to the detailed route is N7's, from a clean checkout; the commits after 34a31c3
change only records. Run N6 (`make signoff` from a clean checkout of d7f64bc) had left setup at -3.5 ps, slew at FF
on 42 pins and port skew at 65.3 ps; the causes and the changes that closed them (commits 16ec05e and 2341986) are in
runs/signoff.rst, trials E9 and E10 and runs N7 and N8.

Open: the one pending row, limit-cells, lists a locked limit that misstates the requirements: the limit of 104,000
cells is twice the 52,000 that the requirements plan, so the size check allows 156,000 synthesized cells instead of
78,000 (the block has 59,835). A whole `make signoff` from a clean checkout at 34a31c3 or later has not run. In N8,
make found every stage up to the detailed route unchanged from 2341986, so such a run is expected to give N7's
stages and N8's; that is not shown yet.

The routed repair stage (`flow/eco.tcl`) extracts the routed wires in a session of its own (extraction drops the
router's patches, which left 22,670 V1.M2.EN.2 markers in N4's GDS), swaps LVT cells on setup paths to SLVT and on hold
paths to RVT within the setup slack. On N5 it took hold from -6.6 to +3.2 ps and setup from -17.5 to -2.9 ps. Hold
misses that the swaps leave get delay cells, and the nets whose pins changed are routed again: in trial E11 (a forced
miss on N6's block) one cell and two nets routed clean in six incremental passes. In trial E6, whose session had
extracted the wires itself and so dropped the router's patches, the same reroute had broken the block. Every open
sign-off item is listed in `signoff/pending` with its reason and figure.

Known weaknesses, not yet fixed:

- The window stops the index input once its held and reserved entries pass `WINDOW_DEPTH - 4`, so a blocked assembly sees
  93 to 96 indices ahead of it, not always 96.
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
- Hold repair checks a delay cell's slow-corner delay against setup slack at the endpoint pin's load. Where the cell
  takes over a loaded net it is far slower: in trial E4, two `HB4xp67` cells drove 9.5 and 12.6 fF at 219 and 250 ps
  and broke setup by 106 ps. Run N3 met setup at global route, but nothing in the flow stops this yet.
- In trial E7, with smaller buffers under the clock gates, the same repair put an `HB4xp67` on the shared input net of
  `ret_valid` (172 ps at SS) and lost 93 ps of setup after the tree; in runs N4 to N6 a 108 ps delay cell sits there
  too. Since commit 16ec05e the flow steps delay cells with under 60 ps of setup slack down to the smallest that keeps
  the hold margin; the repair itself still sizes them at the endpoint's load, and cells on paths with more setup slack
  keep their size.
- The routed repair's delay cells have been seen once only (trial E11, one cell), and that cell fell 0.2 ps short of
  its hold target: their delays come from a table at a light load, not from the cell's place in the path.
- N4's GDS lacked 11 database shapes on M2, for a reason not found; N5's GDS lacks none.
- Hold at FF is met by +3.0 ps in N7 and N8, the routed repair's own target: little margin for a top that times the
  block flat with its own wires and clock.
- The port register stages at global routing are sized from global-route parasitics; routed, lane 3's registers
  came out 35.2 ps from the mean in N7, but the routed difference is not checked by the flow, only by sign-off.

## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The
Murphi models need `rumur` (Debian package).

The test command is `make ci`, which `.ci/run` calls. It runs the signoff function checks (lock, design, bench,
coverage, mutants), the flow through global placement, a comparison of the committed pin orders in `handoff/` with the
floorplan stage's, the early sign-off run on the placed database, the own checks and their bad-input demonstrations.

| Command | What it does |
|---|---|
| `make platform` | writes the seven-layer platform under `build/platform` and checks it against the kit |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, each stage redone only when its inputs change |
| `make cts`, `make route`, `make eco`, `make gds` | the clock tree, routing, the routed timing repair, and the final database with its GDS |
| `make signoff` | the whole flow from a clean checkout, the signoff command, the own checks and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `RUN=N9` names the run in the track and IR report) |
| `make check-pin-orders` | compares `handoff/pin_order_EDGE.txt` with the floorplan stage's and prints any difference |
| `make pin-orders` | copies the floorplan stage's pin orders into `handoff/`, after a change that moves pins |
| `make clock-insertion` | the clock arrival at the port registers at SS, TT and FF on the routed block, with the sign-off run's parasitics unless `CLOCK_SPEF_SS`, `CLOCK_SPEF_TT` and `CLOCK_SPEF_FF` name others (run by `make signoff`) |
| `make views` | the hand-off views under `build/views` from the final database, each read back by `make check-views` (about 12 minutes on four threads) |
| `make check-views-bad` | the read-back failing on a damaged Liberty model and abstract (needs routed views, so outside CI) |
| `make bench` | the bench's twelve runs and the window depth runs without the signoff command |
| `make model` | the Murphi models of the slot protocol (outside CI, about ten minutes) |
| `make picture` | the layout picture of the latest placed checkpoint |

`build/` holds every result and is never committed. `NUM_THREADS` (default 8) sets the thread count of every tool run.
The views run `VIEW_JOBS` (default 4) sessions of one thread at a time.

A release run (`signoff run signoff/vcache.toml --release`) also plants the bad input of every demonstration in a copy
of the project and expects the own check to fail on it. These are the `[[fault]]` entries of the configuration, which
take about eight minutes at `-j 4`. They read the synthesized netlist, `2_taps.odb`, `2_pdn.odb`, the final DEF and
the floorplan stage's pin orders, so they need a finished build. The clean run of the clock insertion faults also
reads the routed block and the SPEF files of an earlier `make signoff`, and it takes most of that time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `vcache` |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking bench and its scripts |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | bench cases written by the model, and the bad-input demonstrations of the own checks |
| `constraints/` | the SDC of each mode |
| `platform/` | the seven-layer platform generator and its check |
| `flow/` | one Tcl script per stage, and the settings |
| `handoff/` | the pin order of each edge for its neighbouring block, generated at the floorplan stage by `handoff/pin_order.tcl` |
| `scripts/` | the own checks and flow helpers |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, integration notes and the design review |
| `runs/` | the run table, run records, the layout picture and, from the release run on, its track and IR report (`runs/track_ir.txt`) |
