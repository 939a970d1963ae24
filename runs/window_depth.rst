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
specification allows at depth 96. With beats of two entries the count stays even, so the window stops at 94 or 96.
