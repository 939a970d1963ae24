Hand-off views
==============

``make views`` writes the block's views from the final database and ``make check-views`` reads them back. Run V1 wrote
them from run N7's routed database, with N7's checkpoints copied into a build folder of its own and only the final
stage run again.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` gave each of the 80 M7 straps of VDD and of VSS three times as pin
shapes (the strap and a 32 nm stub at each end), covered the straps with the M7 obstruction, and blocked the six
threshold-voltage layers as well as M1 to M7::

    RECT  457.96 92.308 458.504 92.34 ;
    RECT  457.96 0 458.504 0.032 ;
    RECT  457.96 0 458.504 92.34 ;
    ...
    LAYER M7 ;
     RECT  0 0 461.7 92.34 ;

``flow/views.tcl`` now writes each strap once from the south edge to the north edge, cuts the M7 blockage around the
straps, and blocks M1 to M7 only. The read-back finds 80 straps of each net at exactly the feed points of the sign-off
configuration, and no M7 blockage over them.

Timing models
-------------

The read-back times each model at its ports in a top of its own and compares the slack with flat timing of
``vcache.v`` and the same SPEF. The first comparison, at SS in functional mode, was off by up to 37 ps. OpenSTA's
``write_timing_model`` sets the SDC's derates aside, and the flat timing had kept them. With the derates left out of
the flat timing too, the inputs agreed and the outputs were still 10 to 12.6 ps late in the model. The model had
counted the 4 fF port load twice: ``write_timing_model`` sets the port loads aside as well, but the wires reduced at the
first timing kept them. ``flow/timing_model.tcl`` now reads the SDC without ``set_load``.

================================ ================= ================ =================
Worst difference at SS, func     input setup (ps)  input hold (ps)  output setup (ps)
================================ ================= ================ =================
First comparison                 36.94             29.19            34.42
Flat timing without derates      0.00              0.00             12.63
Model without port loads         0.00              0.00             2.97
================================ ================= ================ =================

The rest is the lumped load of the output tables against the wire that flat timing sees. At TT the outputs differ by
2.71 ps and at FF by 3.17 ps (``tri_valid``), in both modes. The check allows 5 ps.

What the views of release 1.0 left out
--------------------------------------

Each output of a model has one clock-to-output delay, the longest, so hold at the outputs is optimistic. The spread
reaches 230 ps at SS, 170 ps at TT and 136 ps at FF (``attr_rsp_valid``). The check reports it and does not hold it.

The standalone SDC counts the port budgets from the mean clock arrival at SS (349.9 ps in functional mode, 339.5 ps in
shift mode). The project's SDC, as OpenSTA reads it, counts them from the reference register's late arrival, 376.2 ps.
Timed flat at SS, every input had 26.2 ps more slack and every output 26.2 ps less with the standalone SDC than with the
project's, in setup and in hold alike. That comparison was run once, at ten ports, and is not part of the check.

``make check-views-bad`` needs routed views, which CI does not build, so it is not part of ``make faults``.

Views of runs N10 and N11 (release 1.0)
---------------------------------------

Run N10 (``make signoff`` from a clean checkout of commit d569e2f) built the views from its own final database in
5 min, four single-thread sessions at a time, and ``make check-views`` read every one back. Run N11 (commit 513a082,
release 1.0) built them again from an equal database, and its read-back gave the same figures:

- The abstract and ``vcache.v`` link with the same 1,650 signal ports, with no pin that differs in direction; the
  abstract has 80 M7 straps of VDD and of VSS from edge to edge at the feed points of the sign-off configuration, no
  M7 obstruction over them, and obstructions on M1 to M7 only.
- Each SPEF annotates every net of ``vcache.v``.
- Each model agrees with flat timing within 5 ps: at most 0.01 ps at the inputs, and 3.26 ps at SS, 3.07 ps at TT and
  2.95 ps at FF at the outputs (``tri_last``), in both modes.
- The output hold spread that the check reports and does not hold is 243 ps at SS, 182 ps at TT and 146 ps at FF
  (``attr_rsp_valid``).
- The standalone SDC counts the port budgets from the mean clock arrival at SS, 351.1 ps in functional mode. Against
  it, flat timing gives ``attr_rsp_valid`` +50.6 ps of hold at SS and -109.0 ps at FF in functional mode: the clock
  arrives earlier at FF, and a top must time hold at FF against its own clock arrival.

Views of release 1.1 (runs V2 and N12)
--------------------------------------

Release 1.0's models gave each output only its longest clock-to-output delay and held nominal delays, and its
standalone SDC counted every budget from the mean arrival at SS. Run V2 rebuilt the views of N11's routed database
with the view scripts of commit 22e6e36, and ``make check-views-bad`` ran on them. Nothing before the views changed.

``flow/timing_model.tcl`` still starts from ``write_timing_model``, and then times every port of the block against an
ideal clock edge, with zero port delays and no uncertainty, once under the block's own derates and once without them.
The setup and hold arcs become the derated margins, and each output table is shifted so that at the port's load it
gives the derated longest delay divided by 1.05 (late model) or the derated shortest delay divided by 0.95 (early
model). The SDC now comes from the corner's standalone file, which ``flow/mode_sdc.tcl`` writes for each corner in a
session of its own.

===============================================  ===========  ==========  ============  ===========
Model against flat timing, SS, func (ps)         input setup  input hold  output setup  output hold
===============================================  ===========  ==========  ============  ===========
release 1.0 as read back, no derate either side  0.01         0.01        3.26          not held
models written without the block's derates       36.85        25.91       37.95         30.00
early model with the longest delays              0.00         0.00        3.22          230.73
release 1.1 (V2)                                 0.00         0.00        3.22          -0.13
===============================================  ===========  ==========  ============  ===========

Each figure is the largest amount by which the model's slack exceeds the flat slack, which the check allows up to 5 ps.
The first row is release 1.0's read-back of run N11, which left the derates out of the flat timing and did not hold
output hold (its spread reached 243 ps at ``attr_rsp_valid``). The middle rows are bad inputs of ``make
check-views-bad``, timed as release 1.1 times them, with the top's 5% on the model and the block's derates on the
flat timing. The model without derates reads 36.85 ps better at ``tri_ready`` setup, and the early model with the
longest delays 230.73 ps better at ``attr_rsp_valid`` hold.

In V2 every model read back within 5 ps at every port in both modes at SS, TT and FF: at most 0.00 ps at the inputs,
3.22, 3.10 and 3.42 ps at output setup (``tri_last``), and between 0.13 and 3.23 ps pessimistic at output hold.
Against its own corner's SDC every port met setup and hold in flat timing with its driver and derates:

======  ==========  =============  =========  ======================  ===========  ===============  ==========  ======================
Corner  func setup  port           func hold  port                    shift setup  port             shift hold  port
======  ==========  =============  =========  ======================  ===========  ===============  ==========  ======================
SS      82.2        ``ret_valid``  37.7       ``scan_out[11]``        6,732.1      ``scan_in[14]``  51.9        ``attr_rsp_data[262]``
TT      192.8       ``ret_valid``  21.8       ``scan_out[11]``        6,811.8      ``scan_in[14]``  30.5        ``attr_rsp_data[262]``
FF      233.5       ``ret_valid``  12.2       ``attr_rsp_data[262]``  6,855.1      ``scan_in[14]``  17.6        ``attr_rsp_data[262]``
======  ==========  =============  =========  ======================  ===========  ===============  ==========  ======================

The figures are the least slack in ps at any port.

Run N12, the ``make signoff`` of release 1.1, wrote the views again from its own final database, equal to N11's, and
every model, SDC file and flat table came out equal to V2's file for file. Its read-back and its ``make check-views-bad``
gave V2's figures, which are therefore N12's too.

``make check-views-bad`` failed the read-back on each bad input, as it must:

- the ``idx_valid`` arcs set to zero: ``FAIL input_setup``, 123.96 ps better than flat at ``idx_valid``;
- an early model with the late model's delays: ``FAIL output_hold``, 230.73 ps at ``attr_rsp_valid``;
- models written from the SS file without its derates: ``FAIL`` at every kind, 36.85 ps at ``tri_ready`` setup;
- the abstract without ``idx_valid``: ``FAIL pin_count``;
- flat timing at FF against the SS file: 991 port checks miss, ``attr_rsp_valid`` by 110.8 ps of hold.

A model written without only the SRAMs' extra derate came out byte for byte equal to the good one, so that bad input
can't fail, and the target checks the equality instead. No port's path passes through a macro's delay arc: every output
is driven from a register, and an input that reaches a macro ends at its setup and hold check, which the SDC's
``-cell_delay`` derate leaves alone.
