Integration notes
=================

``vcache`` is the post-transform vertex cache of one geometry front end. It is a flat hard block on ASAP7 with metal
layers M1 to M7, a long strip whose west edge faces index fetch, whose north edge faces the shader-array crossbar and
whose south edge faces primitive setup. Scan test reaches it on the east edge. It runs at 900 MHz at the SS corner,
and its speed grade ``vcache_1ghz`` at 1.0 GHz (section Speed grade vcache_1ghz). The ports and their protocol are
given in the interface specification (Vertex cache interface), and the design behind them in the specification
(Vertex cache specification).

The figures in these notes come from the signed-off databases of release 1.3: run N12, the ``make signoff`` from a
clean checkout of commit 22e6e36 (release 1.1), whose routed block is byte for byte that of runs N11 and N21, for the
900 MHz part, with release 1.2's ECO ``vcache_eco1`` on it, and run N21 for the grade. Figures that the specification
fixes, such as the port budgets, name no run.

The present RTL (the draw number hold and the idle count rule, with ``scan_en`` timed in shift mode) is signed off on
both designs: the 900 MHz part in run N28 (``SIGNOFF PASS vcache``, setup +24.4 ps at SS, hold +6.6 ps at FF, its views
read back with the least port slack 79.1 ps of setup at SS and 11.3 ps of hold at FF) and the grade in run N27
(``SIGNOFF PASS vcache_1ghz``, setup +4.4 ps at SS, hold +6.3 ps at FF, least port slack 31.2 ps of setup at SS and 9.7
ps of hold at FF), and both passed release 1.4's release runs. The ports, pins and their order, outline, supply straps
and feed points, clocks, modes and the 16 scan chains are those below. The clock arrivals and view figures below are
release 1.3's unless they name a later run. In run N28 the 900 MHz part's 1,805 port registers arrived at 320.9 ps on
average at SS (298.9 to 346.3 ps), and in run N27 the grade's 1,806 at 333.2 ps (312.7 to 365.0 ps).

Outline
-------

The outline was fixed at RTL freeze, and every run since N7 was built on it. Every pin and every supply shape lies inside the die,
and the block has no shape on M8 or above.

==============  ====================  =========================================================================
Item            Size (um)             Place
==============  ====================  =========================================================================
die             461.700 x 92.340      origin at the south-west corner
core            459.540 x 90.180      1.080 um in from every die edge
==============  ====================  =========================================================================

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/views`` from the final database, and ``make signoff`` runs it.
Each mode is timed at each corner in an OpenROAD session of its own, because a second corner loaded beside the first
gives the fast model the slow corner's clock-to-output delays.

================================  ==========================================================================
File                              Contents
================================  ==========================================================================
``vcache.gds``                    layout, with the macros as their abstracts (the kit ships no layout of them)
``vcache.lef``                    abstract with every signal pin, VDD and VSS as M7 straps from the south edge to
                                  the north edge, and obstructions on M1 to M7
``vcache.v``                      routed netlist without taps, fill and decap
``vcache_physical.v``             routed netlist with them
``vcache_CORNER.spef``            extracted parasitics at ``ss``, ``tt`` and ``ff``
``vcache_MODE_CORNER.sdc``        constraints of ``func`` and ``shift`` at each corner, standalone
``vcache_MODE_CORNER.lib``        late timing model of each mode at each corner
``vcache_MODE_CORNER_early.lib``  early timing model of each mode at each corner
================================  ==========================================================================

The kit's extraction rules have one corner, which sign-off uses at SS, TT and FF alike, so the three SPEF files hold
the same extraction.

Timing models
~~~~~~~~~~~~~

Each mode and corner has two models of the cell ``vcache``. The late model gives each output its longest
clock-to-output delay and the early model its shortest. Both carry the same setup and hold arcs at the inputs, the
setup arc from the longest path to a register and the hold arc from the shortest. Load the late model as the maximum
library and the early model as the minimum library, at one corner in each session, and apply your on-chip variation
to cell and net delays only:

.. code-block:: tcl

   read_liberty -max vcache_func_ss.lib
   read_liberty -min vcache_func_ss_early.lib
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

The arcs carry the block's own derates, which are 5% on every cell and wire and 10% on the SRAM macros. The delay arcs
are the derated delays divided by 1.05 or 0.95, so your 5% brings them back to the block's figures. The check arcs
hold the derated margins as they are, because ``set_timing_derate`` without ``-cell_check`` leaves checks alone. Do
not derate the checks as well, or the block's variation is counted twice. A top that uses another derate should
scale the delay arcs to match. No port path of this block passes through a macro's delay, since every output leaves a
register and the inputs end at register and macro pins, so the SRAMs' larger derate does not change any arc. Neither
model has a driver on the ports, so your drivers and their slew are timed at your side. The clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the tree's nominal insertion delay.

``make check-views`` times each pair of models in a top of its own, with the corner's SDC and your 5% derate, and
compares each port's setup and hold slack with flat timing of ``vcache.v`` and the same SPEF under the block's own
derates. A port passes when the model reads at most 5 ps better than flat timing, and a model that reads worse passes.
The input arcs agree to 0.01 ps. The output tables treat the wire to the pin as a lumped load, which leaves the model up
to 3.4 ps optimistic at setup and up to 3.2 ps pessimistic at hold (``tri_last`` and ``tri_valid``, run N12). The 5 ps
tolerance lies above that and below the faults that it must catch, which made 12.6 ps and more.

Standalone SDC
~~~~~~~~~~~~~~

The block's own SDC counts the port budgets from a reference register through a script of the sign-off tool, which
a top does not have. Each ``vcache_MODE_CORNER.sdc`` gives the same budgets as plain numbers, counted from the mean
clock arrival at the block's registers at that corner, which is what sign-off measures the budgets from. Its first two
lines name the corner and that arrival. Use the file of the corner that you time, because the clock arrives about
136 ps earlier at FF than at SS, and a file of another corner moves every budget by that much.

==========  ==============================  ==============================
Corner      ``func`` mean arrival (ps)      ``shift`` mean arrival (ps)
==========  ==============================  ==============================
SS          351.1                           340.4
TT          263.7                           256.5
FF          214.7                           209.3
==========  ==============================  ==============================

The read-back times ``vcache.v`` flat against each corner's SDC, with its driver and derates, and fails on any port
that misses setup or hold. In run N12 the least port slack against the corner's own file was 82.2 ps of setup at SS
(``ret_valid``) and 12.2 ps of hold at FF (``attr_rsp_data[262]``) in functional mode. Timed at FF against the SS file,
991 port checks miss, ``attr_rsp_valid`` by 110.8 ps of hold.

Pins
----

The pin order of each edge is committed as ``handoff/pin_order_<edge>.txt``, with one line for each pin that gives its
layer and the place of its centre in um. The long edges are listed west to east and the short edges south to north.
The floorplan stage writes the same files from the pin placement in every build, so you can lay out each neighbour's
pins from them. The places below are the ranges of centres in run N12, equal to every run's since N7.

======  ========================  =====  =====  ==================================================================
Edge    Neighbour                 Layer  Pins   Place of the pins (um)
======  ========================  =====  =====  ==================================================================
west    index fetch               M4     71     ``rst_n`` and ``idx_*`` at y 42.828 to 49.548, ``idx_data`` last
north   shader-array crossbar     M5     592    ``launch_*`` at x 91.452 to 97.788, ``ret_*`` control at x 184.620
                                                to 186.732, ``ret_data`` of lane 0 to 3 at x 214.284, 282.924,
                                                351.564 and 420.204 (12.192 um each), ``clk`` at x 230.892
south   primitive setup           M5     954    ``attr_req_*`` and ``attr_rel_*`` at x 9.084 to 15.228, ``tri_*``
                                                at x 112.044 to 170.652, ``attr_rsp_valid`` at x 214.236,
                                                ``attr_rsp_data`` of lane 0 to 3 from x 214.332, 282.924, 351.564
                                                and 420.204 (12.192 um each)
east    scan test                 M4     33     ``scan_out[k]`` and ``scan_in[k]`` in pairs from y 3.804 to 88.572,
                                                ``scan_en`` at y 46.188
======  ========================  =====  =====  ==================================================================

Each lane's 128 bits of ``ret_data`` and ``attr_rsp_data`` lie right above and below that lane's channel between its two
banks. Your crossbar and setup should bring each lane's bits to that stretch of the edge, because the block never
carries a 512-bit bus along the strip.

Clock
-----

Drive ``clk`` at 900 MHz (1.111 ns) in functional mode and at 100 MHz (10 ns) in scan shift. The block's tree starts
at the ``clk`` pin in the middle of the north edge, and its registers on port paths lie within 5% of the period of the
mean clock arrival (Vertex cache specification, Clocking and test).

Your tree must deliver the clock to the neighbours' registers on these paths with the same insertion delay as the
block's port registers, so that the port budgets below hold. The port registers are the registers that an input other
than ``clk`` and ``scan_en`` reaches, or that reach an output, through logic alone. Run N12 has 1,803 of them, 1,287 fed
from inputs and 982 driving outputs, some both. Their clock arrival from the ``clk`` pin was as follows.

======  ==============  ==========  ===============  =============
Corner  Port registers  Mean (ps)   Earliest (ps)    Latest (ps)
======  ==============  ==========  ===============  =============
SS      1,803           336.3       314.9            352.4
TT      1,803           253.6       236.4            267.6
FF      1,803           207.0       191.9            220.4
======  ==============  ==========  ===============  =============

Each arrival is midway between the early and the late arrival of the rising edge under the SDC's 5% derate, which
equals the arrival without derate. ``make clock-insertion`` measures it on the routed block with the Liberty and the
SPEF of one corner in each session, and writes ``build/flow/reports/clock_insertion.txt``. It takes the SPEF files
from ``CLOCK_SPEF_SS``, ``CLOCK_SPEF_TT`` and ``CLOCK_SPEF_FF``, by default those that the sign-off run extracts. In
run N12 those three files hold the same wire RC, so the corners differ by the cells' Liberty alone.

The SDC counts the port budgets from the register nearest the mean arrival of all the block's registers. In run N12
that mean was 351.1 ps at SS, 263.7 ps at TT and 214.7 ps at FF (the sign-off run's clock figures), 8 to 15 ps later
than the port registers' mean. OpenSTA counts from that register's late arrival, which in functional mode lies
25.7 ps after the mean at SS, 19.7 ps at TT and 15.2 ps at FF (run N12). The block's own SDC therefore gives inputs
that much more slack and outputs that much less than the standalone files, which count from the mean.

Port budgets
------------

The block's SDC (``constraints/vcache_<mode>.sdc``) gives each interface the maximum delay below outside the block,
counted from the clock edge at the block's mean register arrival. An input must arrive within its budget after that
edge, and an output leaves you its budget before the next edge. The minimum delay is 0 in both modes, so an input must
not change before the edge, and your path from an output pin to its register must cover that register's hold time.
Every port is timed with a ``BUFx4_ASAP7_75t_L`` driving it and a load of 4 fF, so your drivers must be at least as
strong and your loads at most as large. The clock carries 33 ps of setup and 8 ps of hold uncertainty.

===================================  =====  ========================================  ===========  ===========
Interface                            Edge   Ports                                     ``func``     ``shift``
===================================  =====  ========================================  ===========  ===========
index and configuration, reset       west   ``idx_*``, ``rst_n``                      390 ps       390 ps
shader launch                        north  ``launch_*``                              555 ps       555 ps
shader return                        north  ``ret_*``                                 555 ps       555 ps
triangle descriptor                  south  ``tri_*``                                 445 ps       445 ps
attribute read and release           south  ``attr_*``                                445 ps       445 ps
scan                                 east   ``scan_en``, ``scan_in``, ``scan_out``    390 ps       3.0 ns
===================================  =====  ========================================  ===========  ===========

The period is 1.111 ns in ``func`` and 10 ns in ``shift``. The scan ports are idle in functional mode but are still
timed. The same budgets are the sign-off limits of the block.

Functional mode holds ``scan_en`` low. Shift mode leaves it free and times it like the other scan inputs: it may change
up to 3.0 ns after an edge and must not change before it, and its tree into every scan flop and clock gate settles
before the next edge (in run N28 with at least 3.85 ns of setup slack at SS and 24.3 ps of hold slack at FF). The
tester therefore needs no idle shift clock around a change of ``scan_en``. Change it with the scan inputs after an
edge, and the next edge, one shift period later, may shift or capture. The functional period is not timed for it, so
the first edge after a change must not come sooner than one shift period.

Every path that ends at a register or a macro inside the block keeps at least 6 ps of hold slack at every
corner in both modes, timed alone with its own extracted wires (Vertex cache specification, Timing budget). Flat timing
of a top with the block's netlist and SPEF reads hold inside a block some 4 to 6 ps worse than the block alone, and this
margin covers it. In run N12 the least hold slack was 6.5 ps at FF, 13.8 ps at TT and 24.7 ps at SS, and the least
setup slack 47.1 ps at SS.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and it has the west edge's budget. Let cycle E be the clock period
after the first edge that samples ``rst_n`` high. The block accepts nothing while ``rst_n`` is low and through cycle E.
It grants its ``RET_CREDITS`` (8) return credits in cycles E+1 to E+8, one a cycle, and ``idx_ready`` and
``attr_req_ready`` may be high from cycle E+1 (Vertex cache interface, Reset). A reset empties the cache and returns
its configuration to the reset value, so each neighbour must drop what it holds for the block while ``rst_n`` is low.

=======================  ============================================================================================
Neighbour                While ``rst_n`` is low
=======================  ============================================================================================
shader-array crossbar    drops this cache's launches in flight and zeroes its return credits, so that no beat of the
                         old slots returns after reset
primitive setup          drops the triangles it holds, its outstanding attribute reads and its pending releases, and
                         never releases a triangle emitted before the reset
index fetch              drops nothing, since a beat is taken only with ``idx_ready``, but the draw in progress is
                         lost and the configuration is back at its reset values, so it must send a configuration
                         packet before a draw that needs other settings
=======================  ============================================================================================

A draw cut by reset ends without its end-of-draw beat on ``tri_``.

Scan
----

Hold ``scan_en`` low in functional mode, and change it as the Port budgets section says. With ``scan_en`` high, the 16
chains shift from ``scan_in[k]`` to ``scan_out[k]`` at each rising edge of ``clk``. Every cell of a chain inverts, so a
chain with an odd number of cells shifts out the complement of what it takes in. The layout flow stitches the chains by
place after global placement, and the chain report in that stage's log gives each chain's length and its first and last
cell. ``make signoff-checks`` shifts a pattern through every chain of the final netlist (``scripts/scan_shift.sh``), in
a simulation of the kit's cell models with 10 ps from clock to output at each flop and no other delay; hold on the shift
paths is judged by sign-off's timing in shift mode. The chains of release 1.4's 900 MHz part are these, from the
placement log of run N29, whose scan shift check on the final netlist read the same lengths and polarity.

=======  ======  ==============  ==============================  ==============================
Chain    Cells   Output          First cell (at scan_in)         Last cell (at scan_out)
=======  ======  ==============  ==============================  ==============================
0        658     not inverted    ``attr_rsp_data[502]``          ``attr_rsp_data[507]``
1        658     not inverted    ``attr_rsp_data[509]``          ``attr_rsp_data[510]``
2        659     inverted        ``attr_rsp_data[496]``          ``attr_rsp_data[486]``
3        658     not inverted    ``attr_rsp_data[382]``          ``attr_rsp_data[375]``
4        658     not inverted    ``attr_rsp_data[366]``          ``attr_rsp_data[369]``
5        659     inverted        ``u_window.head_pointer[7]``    ``u_window.entry[134]``
6        658     not inverted    ``u_lane3.buffer_data[15]``     ``u_lane3.buffer_data[1]``
7        659     inverted        ``u_lane3.buffer_data[27]``     ``u_lane3.buffer_data[22]``
8        658     not inverted    ``u_lane3.buffer_data[46]``     ``u_lane3.buffer_data[35]``
9        658     not inverted    ``u_lane3.buffer_data[60]``     ``u_lane3.buffer_data[53]``
10       659     inverted        ``u_lane3.buffer_data[82]``     ``u_lane3.buffer_data[67]``
11       658     not inverted    ``u_lane3.buffer_data[99]``     ``u_lane3.buffer_data[89]``
12       658     not inverted    ``u_lane3.buffer_data[111]``    ``u_lane3.buffer_data[108]``
13       659     inverted        ``u_lane3.beat_data[115]``      ``u_lane3.beat_data[55]``
14       658     not inverted    ``u_lane3.beat_data[110]``      ``u_lane3.beat_data[108]``
15       659     inverted        ``u_lane3.beat_data[126]``      ``u_lane3.beat_data[124]``
=======  ======  ==============  ==============================  ==============================

A full load therefore takes 659 shift clocks, 6.59 us at 100 MHz. The chains hold all 10,534 registers of the block.

Power
-----

The block has one supply pair, VDD and VSS. M1 and M2 carry the rails, and straps run on M5 (vertical), M6 (horizontal)
and M7 (vertical). The 160 M7 straps, 80 of VDD and 80 of VSS, are 0.544 um wide at a pitch of 5.76 um for each net and
run the full height of the block. The chip must feed every one of them at both ends, on the north and on the south die
edge, which gives 160 feed points for each net. VDD straps are centred at x 3.192 + 5.76 n um and VSS straps at x 2.520
+ 5.76 n um, for n from 0 to 79. The feed points are listed in the sign-off configuration (``signoff/vcache.toml``,
``[power]``), and the power grid stage writes them in ``build/flow/reports/power_sources.txt``.

The static drop of run N12 was found with ideal supplies at those feed points, at the TT corner (0.7 V), on the bench's
sustained workload. These figures are estimates, because the 29.19 mW of the SRAM macros rests on the specification's
analysis power (2.8 mW for each bank and 1.1 mW for each position macro).

=====================  ==================================  =================
Figure                 Run N12 (estimate)                  Specification
=====================  ==================================  =================
power                  46.85 mW, of which macros 29.19 mW
drop on VDD            2.04% (14.3 mV)                     at most 2.5%
drop on VSS            1.99% (14.0 mV)                     at most 2.5%
=====================  ==================================  =================

The specification's 2.5% is shared between the levels, because their drops add. The block takes 2.04% on VDD and
1.99% on VSS, so your grid may drop at most 0.46% on VDD and 0.51% on VSS (3.2 and 3.6 mV at 0.7 V) up to the feed
points. A feed at fewer points, or at one long edge only, raises the block's own drop above these figures.

Speed grade vcache_1ghz
-----------------------

``vcache_1ghz`` is release 1.4's function, that of the 900 MHz part, built from synthesis to GDS for 1.0 GHz (1.000 ns)
at SS; run N27 built its signed-off database. It drops into the same place: the die, the core, every pin and its order
on each edge (``handoff/`` holds for it too, and sign-off compared the grade's floorplan with it), the supply straps and
feed points, the 16 scan chains' lengths and output polarity, and the 14 macros are those above. The grade's own
placement stitches its chains, so their first and last cells differ from the 900 MHz part's; its placement log gives
them. The port budgets outside the block keep their absolute values (390, 555 and 445 ps), so the neighbours' paths do
not change. Drive ``clk`` at 1.0 GHz in functional mode and at 100 MHz in scan shift. The grade's hand-off views have
the same files as the 900 MHz part's and lie under ``build/1ghz/views``.

The grade has its own clock tree, so use its standalone SDC files, whose first lines give its mean clock arrival at
the registers. In run N21 its tree arrived about 11 ps earlier than the 900 MHz part's at SS, and about 7 ps earlier
at FF.

==========  ==============================  ==============================  ================================
Corner      ``func`` mean arrival (ps)      ``shift`` mean arrival (ps)     Port registers, mean (ps)
==========  ==============================  ==============================  ================================
SS          340.3                           335.4                           332.9 (313.6 to 360.7)
TT          255.6                           252.7                           250.9 (234.4 to 270.6)
FF          208.0                           206.0                           204.6 (189.8 to 223.2)
==========  ==============================  ==============================  ================================

In run N21 the 1,805 port registers (1,286 fed from inputs, 983 driving outputs, some both) lay within 27.8 ps of their
mean at SS, against 50 ps allowed at 1.0 GHz, and the read-back gave the least port slack against each corner's own file
as 48.4 ps of setup at SS (``ret_valid``) and 9.7 ps of hold at FF (``attr_rsp_data[258]``) in functional mode, and each
timing model was at most 1.45 ps better than flat timing. In run N27 the least slack inside the block is +4.4 ps of
setup at SS and +6.3 ps of hold at FF, so a top that times the grade flat keeps the specification's 6 ps hold margin
with 0.3 ps to spare.

=====================================  ==================================  =================
Figure                                 Run N21 (estimate)                  Specification
=====================================  ==================================  =================
power, macros at the specification's   49.09 mW, of which macros 29.21 mW
drop on VDD and VSS                    2.27% (15.9 mV), 2.01% (14.1 mV)    at most 2.5%
power, macros scaled to 1.0 GHz        52.33 mW
drop on VDD and VSS, macros scaled     2.31% (16.1 mV), 2.05%              at most 2.5%
=====================================  ==================================  =================

At the macros' power scaled to 1.0 GHz (3.11 mW for each bank and 1.22 mW for each position macro, specification,
Timing budget at 1.0 GHz), your grid may drop at most 0.19% on VDD and 0.45% on VSS up to the feed points.
