# vcache

`vcache` is the post-transform vertex cache of a GPU geometry front end. It takes two indices a clock from index
fetch, looks them up in a 128-slot cache, launches the misses to the shader array in batches of up to 32, stores the
shaded vertices in eight 256x128 SRAM banks and three copies of their positions in six 128x64 register files, and hands
triangles with slot IDs and positions to primitive setup, which reads attributes and releases the triangles. The block
is one flat level on ASAP7 with M1 to M7 only, at 900 MHz (1.111 ns) at the SS corner, with 59,835 synthesized cells
and 14 macros. The specification's planned size is 60,000 cells: the first plan gave about 52,000, and trial synthesis
at the smallest window depth gave the figure that the limits now hold (run record Window depth from trial synthesis).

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
`signoff/pending` is empty: the locked limits now plan 60,000 cells and hold the die area to the fixed outline.

Signed off so far: run N8 ended `SIGNOFF PASS vcache: 27 passed`, on the routed block of run N7 (`make signoff` from a
clean checkout of commit 2341986, which passed every item of every check). The figures in the table above are N7's.
The commits since then change the inputs of the flow's stages, so those figures describe the flow as it was at
2341986:

- The die and core are fixed settings of the floorplan stage (commit 482a258), derived once in the specification
  (Floorplan) from the frozen netlist. The floorplan stage gives a database byte for byte equal to N7's, and the
  floorplan check holds utilization within half a point of 53% (`make check-floorplan-bad` shows it failing on a
  netlist grown by one point).
- Every hold delay cell is now sized where it stands, at its own load, after each mode's repair, after the tree and
  again at global route, and none may leave under 20 ps of setup slack through it (commits fbac0b6 and 627fe7d, trial
  E12). Global routing repairs hold to 15 ps.
- The routed repair aims at 6 ps, the hold margin that the specification (Timing budget) now gives a top that times
  the block flat; a sign-off goal holds `hold_slack_ns` to it. Its delay cells are timed in place and repaired in up
  to three rounds of insertion, rerouting and extraction (trial E13).
- `make views` builds the hand-off views (abstract, Liberty models of both modes at SS, TT and FF, netlists, SPEF,
  standalone SDC) and reads them back (`make check-views`, run V1 on N7's database); `make signoff` runs it.
- The pin order of each edge is committed under `handoff/`, and CI fails when the floorplan stage writes another.
- `make signoff-checks` also writes the track and IR report (signal tracks left on every layer, drop on VDD and VSS)
  and the clock insertion delay at the port registers at SS, TT and FF.
- Every own check's bad-input demonstration is a `[[fault]]` of the sign-off configuration, for the release run.

Open: run N9, `make signoff` from a clean checkout of commit d6e32ed beside the lock (8 threads), was still running
when this was written; up to global routing it gave trial E12's figures exactly. Its result, the release run and
release 1.0 are not yet recorded. CI (`.ci/run` on a fresh clone of d6e32ed, 4 threads, empty HOME) passed in
19 min 30 s.

The routed repair stage (`flow/eco.tcl`) extracts the routed wires in a session of its own (extraction drops the
router's patches, which left 22,670 V1.M2.EN.2 markers in N4's GDS), swaps LVT cells on setup paths to SLVT and on hold
paths to RVT within the setup slack, and puts delay cells in front of the hold misses that remain, rerouting the nets
whose pins changed. In trial E13 (target raised to 12 ps on N7's routed block) 1,153 swaps and 36 delay cells in three
rounds took hold from -7.2 to +12.0 ps, each round routing clean.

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
- The routed repair times a new delay cell with the old net's extracted wires, which still end at the load that the
  cell took over, and without wires on the cell's own net. In trial E13, 32 of 48 endpoints that had met the target
  when timed in place missed it once rerouted and extracted, so it took three rounds (about 20 min each on 6 threads).
- N4's GDS lacked 11 database shapes on M2, for a reason not found; N5's GDS lacks none.
- The port register stages at global routing are sized from global-route parasitics; routed, lane 3's registers
  came out 35.2 ps from the mean in N7, but the routed difference is not checked by the flow, only by sign-off.
- The Liberty models give each output one clock-to-output delay, the longest, so hold at a neighbour's register that
  takes a block output is optimistic by up to 230 ps at SS and 136 ps at FF (`attr_rsp_valid`, run V1). The models
  hold nominal delays without the SRAMs' 10% derate. Such paths must be timed with the netlist and SPEF views.
- The standalone SDC files count the port budgets from the mean clock arrival at SS; at FF the clock arrives earlier,
  and against them outputs that meet hold at SS miss it by up to 120 ps (run V1).
- The project's SDC names a reference register for the port budgets, and OpenSTA counts from that register's late
  arrival (376.2 ps at SS in N7) rather than the mean (349.9 ps); at ten ports the standalone SDC gave inputs 26.2 ps
  more slack and outputs 26.2 ps less than the project's SDC (run V1). Sign-off's port skew check judges the registers
  against the mean and passed.
- The kit's extraction rules have one RC corner, so the SPEF of every corner holds the same wires.
- The clock insertion faults of the release run need the routed block and the SPEF files of an earlier `make signoff`.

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
