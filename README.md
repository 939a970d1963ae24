# vcache

`vcache` is the post-transform vertex cache of a GPU geometry front end. It takes two indices a clock from index
fetch, looks them up in a 128-slot cache, launches the misses to the shader array in batches of up to 32, stores the
shaded vertices in eight 256x128 SRAM banks and three copies of their positions in six 128x64 register files, and hands
triangles with slot IDs and positions to primitive setup, which reads attributes and releases the triangles. The block
is one flat level on ASAP7 with M1 to M7 only, at 900 MHz (1.111 ns) at the SS corner, with about 59,500 synthesized
cells and 14 macros.

![vcache layout](runs/layout.png)

The picture is the block of run N1 after global routing (commit 3b2781d), wires hidden: the control logic at the west
end, the three position copies, then the four lanes, each with its two banks facing one channel. The solid patches in
the west logic and in lane 0's channel are hold buffers.

## Targets and results

Each figure names the run and commit behind it. The run table (Runs) and a record of each run that decided something are in `runs/`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Lookups per 1000 cycles, hit list | at least 2000 | 2000 | bench `hit_list`, e7076b6 |
| List triangles per 1000 cycles | at least 666 | 666.6 | bench `hit_list`, e7076b6 |
| Strip triangles per 1000 cycles | at least 1000 | 1000 | bench `hit_strip`, e7076b6 |
| Return to setup, cycles | at most 7 | 5 | bench `latency`, e7076b6 |
| Bench, coverage, mutants | pass | bench 15 of 15, coverage 99.3% of lines and branches, mutants 30 of 30 and 20 of 20 | signoff function run, e7076b6 |
| Clock, setup at SS | 1.111 ns, slack not negative | +12.2 ps at global route (flow estimate), not yet signed off | flow N1, 3b2781d |
| Hold at FF | slack not negative | +7.3 ps at global route (flow estimate), not yet signed off | flow N1, 3b2781d |
| Outline | 5:1 at 53% utilization | 461.7 x 92.34 um die, 53.11% at the floorplan | flow N1, 3b2781d |
| Macro area | 12,921.0 to 12,921.5 um2 | 12,921.2 um2 at the floorplan | flow N1, 3b2781d |
| M6 and M7 strap tracks | at most 15% and 25% | 10.64% and 22.09% | flow P3, 0be75b7 |
| SLVT share | at most 35% of cells | 0% (99.7% LVT, 0.3% RVT) | flow N1, 3b2781d |
| Routing layers | M1 to M7 only | 0 shapes above M7 | flow N1, 3b2781d |
| Overflow at global route | none | 0 | flow N1, 3b2781d |
| Detailed routing | no violation | 47,019 after the first pass, 13,644 after the third, not converged | flow N1, 3b2781d |
| Static IR drop | at most 2.5% | not yet measured | |
| DRC, LVS | clean | not yet run | |
| Sign-off | SIGNOFF PASS | not signed off | |

## What is closed and what is open

Closed: the specification, the interface, the protocol models, the RTL of every unit, the bench and its figures,
coverage and mutants, the seven-layer technology set-up and its check, the constraints of both modes, the early
sign-off run on the placed database, and the flow through global routing with timing met at both corners by the flow's
own estimate.

Open: the block is not signed off. Detailed routing of run N1 had 47,019 violations after its first pass and 13,644
after its third, most of them end-of-line and spacing on M2 and M3 in the dense west logic and lane 0's channel, so
there is no routed block, GDS or whole sign-off run yet. Repair added about 11,000 hold buffers, two thirds of them on
the banks' write-data paths in the lane channels, and their cause is not yet settled (see the routing record). Every open sign-off item is listed in `signoff/pending` with its reason and figure. RTL freeze has not been
declared.

Known weaknesses, not yet fixed:

- The range assertions in `vc_refcount` and `vc_return` are guarded by the registered reset, which is unknown before the
  first clock edge, so a bench run from random register contents (`tb/run_bench.sh --random-start N`) stops at the first
  edge on an assertion. Netlists carry no assertions, so gate-level runs are not affected.
- The window stops the index input once its held and reserved entries pass `WINDOW_DEPTH - 4`, so a blocked assembly sees
  93 to 96 indices ahead of it, not always 96.
- A read can wait longer than one clock for its bank only while return beats collide on its half; the credit hold bounds
  it at `RET_CREDITS + 2` clocks. The bench checks a bound, not the exact clock.

## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The
Murphi models need `rumur` (Debian package).

The test command is `make ci`, which `.ci/run` calls. It runs the signoff function checks (lock, design, bench,
coverage, mutants), the flow through global placement, the early sign-off run on the placed database, the own checks and
their bad-input demonstrations.

| Command | What it does |
|---|---|
| `make platform` | writes the seven-layer platform under `build/platform` and checks it against the kit |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, each stage redone only when its inputs change |
| `make cts`, `make route`, `make gds` | the clock tree, routing, and the final database with its GDS |
| `make signoff` | the whole flow from a clean checkout, the signoff command and the own checks |
| `make bench` | the bench's twelve runs and the window depth runs without the signoff command |
| `make model` | the Murphi models of the slot protocol (outside CI, about ten minutes) |
| `make picture` | the layout picture of the latest placed checkpoint |

`build/` holds every result and is never committed. `NUM_THREADS` (default 8) sets the thread count of every tool run.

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
| `scripts/` | the own checks and flow helpers |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, integration notes and the design review |
| `runs/` | the run table, run records and the layout picture |
