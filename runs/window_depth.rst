Window depth from trial synthesis
=================================

The window depth was chosen from the flow's own synthesis (``flow/synth.tcl``, LVT, macros as black boxes) at the
three depths that the requirements accept. The cell count is Yosys's, flops and clock gates included.

============  ========  =======  ====================
Depth         Cells     Flops    Area (um2, macros in)
============  ========  =======  ====================
96            55,958    10,243   20,392
128           59,055    10,757   20,820
176           62,225    11,333   21,317
============  ========  =======  ====================

The window costs about 100 cells an entry, and the two pins of each slot (``vc_refcount``, about 18,000 cells) and the
tag store (``vc_lookup``, about 17,000) take most of the rest. The requirements planned about 52,000 cells, and 96 is the
depth nearest that, so ``WINDOW_DEPTH`` is 96 from commit 0be75b7 on. All twelve bench runs pass at 96, and the window
run passes at 96, 128 and 176.

At 96 the block is still about 8% over the plan. The refcount is the largest unit, since each slot counts window and
triangle pins separately, as the design review's fix R1 requires. Merging the two counts would save an estimated 4,000
cells but undo that fix, so it was not done.

At RTL freeze (commit e2ab18e) the block synthesizes to 59,835 cells at depth 96, so the specification's planned size is
60,000 cells, and the limits' size check is set from that figure.

Lookahead of a blocked assembly
-------------------------------

The phase ``window_fill`` of the ``window_hits`` run measures how many looked-up entries the window holds once the
index input has stopped behind a waiting assembly. Each of its 33 fills is a list draw whose first triangle waits on a
vertex that returns 300 clocks late, while index fetch offers beats of one new index and one hit. After the index input
has stayed stopped for 32 clocks, the bench counts the entries up to the newest beat whose new index was launched.
Nothing has left on ``tri_`` by then, so every entry looked up since the draw began is still in the window.

The frozen RTL (commit e2ab18e, unchanged since) was run with these commands::

   tb/run_bench.sh window_hits
   tb/run_depths.sh

Both passed, and the run at the frozen depth printed ``FIGURE min_lookahead 93``. The function checks of sign-off
(``signoff run signoff/vcache.toml --only lock,design,bench,coverage,mutants -j 4``) passed with the new phase, with
``bench_min_lookahead=93``. The fills stopped as follows.

============  =====================  ====================================  ===================
Depth         Beats of two entries   With an odd entry                     ``min_lookahead``
============  =====================  ====================================  ===================
96            94 (2), 96 (4)         93 (12), 94 (3), 95 (12)              93
128           126 (5), 128 (1)       125 (15), 126 (2), 127 (10)           125
176           174 (2), 176 (4)       173 (10), 174 (3), 175 (14)           173
============  =====================  ====================================  ===================

The count in parentheses is the number of fills that stopped there. The frozen window compares its count of held and
reserved entries, which takes in a reservation one clock after it is made, with ``WINDOW_DEPTH - 4``. It therefore
always keeps room for a pair reserved in the clock of the comparison. When index fetch leaves that clock idle just as
the count passes the mark, the room stays empty and the window stops three entries short, which is the 93 that the
specification allows at depth 96. Beats of two entries into a waiting assembly keep the count even, so those fills stop
at 94 or 96.

Lookahead with the ECO vcache_eco1
----------------------------------

The functional ECO ``vcache_eco1`` counts the reservation of the current clock exactly (specification, Window). Its
patch changes ``rtl/vc_window.sv`` and the bench's bounds, and it was run on the patched copy with these commands::

   make eco-source eco-bench
   signoff run signoff/vcache_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function -j 4

Every run of the bench and every depth run passed, and the run at depth 96 printed ``FIGURE min_lookahead 95``.

============  ============================  ====================================  ===================
Depth         Beats of two entries into a   With an odd entry                     ``min_lookahead``
              waiting assembly
============  ============================  ====================================  ===================
96            96 (6)                        95 (24), 96 (3)                       95
128           128 (6)                       127 (24), 128 (3)                     127
176           176 (6)                       175 (24), 176 (3)                     175
============  ============================  ====================================  ===================

The sign-off run ended ``SIGNOFF PARTIAL vcache_eco1 (not signed off): 5 passed`` with ``bench_min_lookahead=95``,
coverage of 99.3% of lines and branches and 30 of 30 and 20 of 20 mutants caught. Its goal on ``bench_min_lookahead``
is judged only with the goals check, which also needs the layout's figures. A run of ``--only bench,goals`` passed that
goal (95, at least 95) and could not judge ``die_area_um2`` and ``macro_area_um2``.

None of the drawn mutants falls on the changed lines, so three changes to them were also simulated, each in its own
copy, with ``tb/run_bench.sh window_hits``. Phase ``window_fill`` caught each of them.

=============================================================  ====================================================
Change in the patched ``vc_window.sv``                         Outcome
=============================================================  ====================================================
no reservation selects the compare for two                     fill 2 stopped at 94, expected 96
a reservation of two selects the compare for one               fill 7 stopped at 97, expected 95 to 96
the compare for one entry against ``WINDOW_DEPTH - 2``         fill 28 stopped at 97 (129 and 177 at depths 128 and
                                                               176), expected 95 to 96
=============================================================  ====================================================

The third change was first missed, because no fill reserved a lone index in the clock in which the count reached two
below the depth. The fills with a lone index in every other beat were added for it.

Both netlists were synthesized with the frozen script (``make synth``, and ``make synth
DESIGN_JSON=build/eco1/design.json SYNTH_DIR=build/eco1/synth FLOW_DIR=build/eco1/flow`` for the copy). They hold the
same 10,403 ``DFFHQNx1`` flops, 238 ``ICGx2`` clock gates and 14 macros, under the same instance names and cells. The
frozen netlist has 59,835 cells and the patched one 59,538.

OpenSTA on the two synthesized netlists at SS, without wires and with an ideal clock, gave these paths into the flag
register (``u_index_in.window_space``).

=========================  ==================  ============  ===========================================
Netlist                    Arrival (ps)        Slack (ps)    Start of the path
=========================  ==================  ============  ===========================================
frozen                     330.6               731.5         ``u_window.held_count[1]``
patched                    677.9               391.7         ``blocked_set[1]``, through the L2 stall
=========================  ==================  ============  ===========================================

In the patched netlist the reservation reaches the flag through two cells (73 ps), and the compares are off that path.
The worst endpoint of either netlist has about 240 ps of slack (``batch_space``). These are estimates before placement. The
physical side of the ECO, gate-level runs, equivalence and timing with wires were not run here.

Count assertion
---------------

The patch now also asserts in ``vc_window.sv`` that the count and the reservation register together never hold more
than ``WINDOW_DEPTH`` entries (specification, Window). The frozen ``vc_window.sv`` has no such assertion. The bench now
says that its check of exactly ``WINDOW_DEPTH`` after beats of two entries holds for pairs that reach an assembly that
already waits, which is what its fills measure. Pairs that meet an odd number of retirements can stop one short. The
patched copy was run again with the commands above.

Every bench run and every depth run passed without a failed assertion, and the fills stopped exactly as in the table
above, with ``FIGURE min_lookahead`` 95, 127 and 175. The sign-off run ended ``SIGNOFF PARTIAL vcache_eco1 (not signed
off): 5 passed`` with ``bench_min_lookahead=95``, 99.3% of lines (579 of 583) and of branches (294 of 296), and 30 of 30
and 20 of 20 mutants caught. ``make model``, whose models the ECO leaves as they were, ended ``model checks: all
passed``, with 637,418 states for the lookup pipeline and 570,206 for its run with the ECO's two-place stop.

To show that the assertion fires, two copies of the patched sources were made under ``build/eco1_assert`` and not
committed. Each has one change to the compares in its ``rtl/vc_window.sv``, and the ``window_hits`` run was built and
run in each, for example::

   cp -r build/eco1/src build/eco1_assert/loose
   cd build/eco1_assert/loose && BENCH_BUILD=../loose_tb tb/run_bench.sh window_hits

=====================================================================  =============================================
Change to the compares                                                 Outcome of ``window_hits``
=====================================================================  =============================================
each limit raised by one (``WINDOW_DEPTH - 1``, ``- 2`` and ``- 3``)   assertion failed at time 182000, run FAIL
C - T compared in place of C + R - T                                   assertion failed at time 66000, run FAIL
=====================================================================  =============================================

The first error in each log was the assertion, in this order::

   [182000] %Error: vc_window.sv:104: Assertion failed in vcache_tb.dut.u_window: 'assert' failed.
   [66000] %Error: vc_window.sv:104: Assertion failed in vcache_tb.dut.u_window: 'assert' failed.

Both runs stopped at the assertion during the first phase, before any fill was measured.

Yosys read ``vc_window.sv`` alone as the flow reads it (``read_slang``, then ``chformal -remove``) and synthesized it
without a cell library, once as patched and once with the assertion and the register that arms it cut out. Both gave
the same 8,106 cells, with the same 1,171 flops as the frozen window, so the assertion leaves the netlist as it was.
Gate-level runs were not made here.
