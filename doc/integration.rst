Integration notes
=================

These notes are for you if you place ``vcache`` in the geometry front end and connect it to index fetch, the
shader-array crossbar and primitive setup. The ports and their protocol are in the interface specification (Vertex
cache interface). The design behind them is in the specification (Vertex cache specification).

Block views
-----------

``make gds`` writes the block's views under ``build/flow``.

===================  ==========================================================================
File                 Contents
===================  ==========================================================================
``6_final.gds``      layout, with the macros as their abstracts (the kit ships no layout of them)
``vcache.lef``       abstract for placement in the front end
``6_final.v``        netlist of the routed block
``6_final.def``      routed block
``6_final.odb``      OpenROAD database of the routed block
===================  ==========================================================================

The SDC of each mode is in ``constraints/``. The sign-off command extracts the parasitics itself and writes them with
its timing reports.

Outline and pins
----------------

The block is a strip of 461.7 by 92.34 um. Its long edges face the crossbar (north) and primitive setup (south). The
pin order of each edge is committed in ``handoff/pin_order_EDGE.txt``, one line a pin with its layer and place, west to
east on the long edges and south to north on the short ones. Use those files for the neighbours' pin orders. The
floorplan stage writes them again under ``build/flow/reports/``, and ``make ci`` fails when they differ from the
committed ones. After a change that moves pins, you copy the new orders into ``handoff/`` with ``make pin-orders``.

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
