Integration notes
=================

These notes are for you if you place ``vcache`` in the geometry front end and connect it to index fetch, the
shader-array crossbar and primitive setup. The ports and their protocol are in the interface specification (Vertex
cache interface). The design behind them is in the specification (Vertex cache specification).

Block views
-----------

``make views`` writes the hand-off views under ``build/views`` from the final database, and ``make signoff`` runs it.
Each corner is timed in an OpenROAD session of its own.

============================  ==============================================================================
File                          Contents
============================  ==============================================================================
``vcache.gds``                layout, with the macros as their abstracts (the kit ships no layout of them)
``vcache.lef``                abstract with every signal pin, VDD and VSS as M7 straps from the south edge to
                              the north edge, and obstructions on M1 to M7
``vcache.v``                  routed netlist without taps, fill and decap
``vcache_physical.v``         routed netlist with them
``vcache_CORNER.spef``        extracted parasitics at ``ss``, ``tt`` and ``ff``
``vcache_MODE.sdc``           constraints of ``func`` and ``shift``, standalone
``vcache_MODE_CORNER.lib``    timing model of each mode at each corner
============================  ==============================================================================

The kit's extraction rules have one corner, which sign-off uses at SS, TT and FF alike, so the three SPEF files hold
the same extraction. In the SDC files the port budgets are plain numbers, counted from the block's mean clock arrival
at SS, which the first lines state. The clock arrives earlier at TT and FF, so against these numbers outputs that meet
hold at SS miss it by up to 120 ps at FF. Time hold at the fast corner against your own clock arrival.

The timing models hold nominal delays. They were written without a driver on the ports, and OpenSTA leaves the
mode's derates out of them, the SRAMs' 10% among them, so you apply your own driver and on-chip variation. Each
output has one clock-to-output delay, the longest. Hold at your registers that take the block's outputs is therefore
optimistic by the spread between the block's longest and shortest paths to that output, which reaches 230 ps at SS and
136 ps at FF (``attr_rsp_valid``). Time those paths with the netlist and SPEF views.

``make check-views`` reads every view back. The abstract and ``vcache.v`` must link with the same ports, the supply
straps must match the feed points of the sign-off configuration, and the SDC files must source nothing. Each SPEF file
must annotate every net of ``vcache.v``. Each model is timed at its ports against flat timing of ``vcache.v`` with the
same SPEF, and must agree within 5 ps at every input (setup and hold) and at every output (setup). The measured
differences are 0.01 ps at the inputs and up to 3.2 ps at the outputs, where the model treats the wire to the pin as
a lumped load.

Outline and pins
----------------

The block is a strip of 459.0 by 91.8 um. Its long edges face the crossbar (north) and primitive setup (south). The
floorplan stage writes the pin order of each edge to ``build/flow/reports/pin_order_EDGE.txt``, one line a pin with its
layer and place, west to east on the long edges and south to north on the short ones. Use those files for the
neighbours' pin orders.

============  ===================================  =========  ======================================================
Edge          Neighbour                            Layer      Pins
============  ===================================  =========  ======================================================
west          index fetch                          M4         ``idx_*``, ``rst_n``
north         shader-array crossbar                M5         ``clk`` at the middle, ``launch_*`` above the launch
                                                              logic, ``ret_*`` control at the west end of lane 0,
                                                              each lane's 128 ``ret_data`` bits above its channel
south         primitive setup                      M5         ``attr_req_*`` and ``attr_rel_*`` at the west end,
                                                              ``tri_*`` below the position store, each lane's 128
                                                              ``attr_rsp_data`` bits below its channel
east          test                                 M4         ``scan_*``
============  ===================================  =========  ======================================================

Clock, reset and test
---------------------

Drive ``clk`` at 900 MHz in functional mode and at 100 MHz or less in scan shift. Every port is registered at its pin
and timed against the block's mean clock arrival, so deliver ``clk`` to the block's pin with the latency that your
neighbours' registers see, and keep your side of each path within the budgets of the SDC (390 ps on the west edge,
555 ps on the north edge and 445 ps on the south edge, of the 1.111 ns period).

``rst_n`` is synchronous and active low. While it is low, the crossbar must drop this cache's launches in flight and
zero its credits, and setup must drop the triangles it holds. After reset the cache grants its return credits itself.

Hold ``scan_en`` low in functional mode. The 16 scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Each cell inverts,
and the floorplan stage's log gives the length of each chain.

Power
-----

The block has one supply pair, VDD and VSS, on straps of M5 (vertical), M6 (horizontal) and M7 (vertical). The M7
straps run the full height of the block and must be fed at both long edges. The static drop figures assume feed points
at every M7 strap end on the north and south edges. The block takes no power from M8 or M9, and has no shapes there.
