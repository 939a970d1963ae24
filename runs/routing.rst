Routing of run N1
=================

Run N1 (commit 3b2781d) is the first run taken into detailed routing. Global routing, with a layer adjustment of 0.25 on
M2 to M7, left no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              778589        265735           34.13%             0 /  0 /  0
   M3             1043294        331875           31.81%             0 /  0 /  0
   M4              801412        212370           26.50%             0 /  0 /  0
   M5              896485         89689           10.00%             0 /  0 /  0
   M6              727113        115431           15.88%             0 /  0 /  0
   M7              640136          7020            1.10%             0 /  0 /  0

Repair with global-route parasitics left +12.2 ps of setup slack at SS and +7.3 ps of hold slack at FF, after 1,329
more hold buffers. The rows were filled with fill of all three threshold flavours before detailed routing, since repair
places RVT cells and the platform lists LVT fill only (``DPL-0050 No fillers found for RVTN`` stopped the first try).

The first pass of the detailed router took 33 minutes on 12 threads and left 47,019 violations, most of them on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Corner Spacing      74    938      0   4337      0   2710      0    274
   EOL                  0   2190      0    609      0    260      0     43
   Metal Spacing        0   2524      0   2732      0    646      0    104
   Short                0   3971    172   1525     36    569     16     93
   eolKeepOut           0  11835      0   2331      0   1255      0    185

Cell area in 10 um columns of the global-routed database (fill, decap and macros left out) shows where the cells
crowd. The mean is over the nine 10 um rows of each column, the maximum is the fullest 10 by 10 um bin.

=============  ======  ======  ==========================================
Columns (um)   Mean    Max     Region
=============  ======  ======  ==========================================
0 to 50        37-54%  64-70%  index input, lookup
50 to 110      57-62%  60-73%  counts, window, launch
110 to 190     10-58%  53-64%  position store and assembly
210 to 230     60-67%  80-87%  lane 0 channel
280 to 300     20-26%  49-55%  lane 1 channel
350 to 370     15-29%  46-54%  lane 2 channel
420 to 440     14-34%  44-68%  lane 3 channel
=============  ======  ======  ==========================================

Of the 11,195 hold buffers, about 7,400 sit in the four lane channels (1,917 between 200 and 220 um alone). They guard
the banks' 50 ps input hold: the macro clock pins hang on register leaves, so a bank is clocked with the registers that
feed it, and every data, address and enable pin needs about 50 ps of delay. The other 3,000 or so sit in the west logic.

The fixes tried next follow from that (trial E1 below). Hang each macro clock pin one level up the tree, on the net that feeds its
leaf buffer, so that the banks are clocked a buffer's delay (30 to 40 ps) before their registers and most input pins need
no hold buffer. Their setup has margin, since the registers feed the macro pins directly. Give the west logic and lane
0 more room by a lower placement density, since the core has space between the position macros (mean 10 to 58%) and in
lanes 1 to 3. Balancing the gated branches of the tree against the free ones would remove most of the remaining hold
buffers in the west logic.

The second pass brought the count to 15,540 and the third to 13,644, so the router converges slowly::

   [INFO DRT-0199]   Number of violations = 47019.
   [INFO DRT-0199]   Number of violations = 15540.
   [INFO DRT-0199]   Number of violations = 13644.

The run was still routing when the session ended. No routed database, GDS or whole sign-off run exists yet.

Trial E1: macro clocks one level up, placement density 0.50
-----------------------------------------------------------

Both fixes above were tried together on the same RTL, through the clock tree and global routing (settings changed in
a scratch copy only, not committed). They did not help.

=============================  ==========  ==========
Figure                         N1          E1
=============================  ==========  ==========
worst setup, placed            +100.0 ps   +6.8 ps
worst setup after the tree     +14.3 ps    -23.8 ps
hold buffers after the tree    9,866       11,818
in lane 3 (420 to 440 um)      1,817       3,569
=============================  ==========  ==========

A sample of the hold buffers in lane 3 of E1 shows what they guard: of the loads of 2,545 chained ``BUFx2_ASAP7_75t_R``
and the gates behind them, most end on the bank write-data select (``AO21x1`` and ``NOR2x1`` inputs, 133 ``wd_in``
pins) and the lane's data flops. The bank clock pins in E1 sat on nets named ``clknet_6_53__leaf_clk_regs``, which feed
leaf buffers of the register tree, and the count shows that those nets are not earlier than the registers that drive
the banks. The cause is therefore still open. The next step is to read the clock arrival at each bank pin against its
write-data registers in N1 and E1 before changing the tree again, and to keep the placement density at 0.60, which gave
far more setup margin.

Routing of run N2
=================

Run N2 (commit e2ab18e, the frozen RTL) keeps N1's floorplan and placement settings and changes two routing settings,
both aimed at the M2 and M3 violations of N1 while M5 and M7 stood nearly empty. Global routing reserves half of M2,
40% of M3, a quarter of M4 and 15% of M5 to M7 (N1 reserved a quarter everywhere), and the clock is routed on M4 to M7
as the platform intends, no longer on M2 and M3. Demand moved up from M2 and M3::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              515532        199917           38.78%             0 /  0 /  0
   M3              796441        280942           35.27%             0 /  0 /  0
   M4              801412        252143           31.46%             0 /  0 /  0
   M5             1004902        132648           13.20%             0 /  0 /  0
   M6              832428        149679           17.98%             0 /  0 /  0
   M7              730618          8349            1.14%             0 /  0 /  0

The detailed router on 12 threads then left far fewer violations after each pass than in N1::

   [INFO DRT-0199]   Number of violations = 30055.
   [INFO DRT-0199]   Number of violations = 7087.
   [INFO DRT-0199]   Number of violations = 6409.

==========================  ==========  ==========
Figure                      N1          N2
==========================  ==========  ==========
M2 demand, global route     265,735     199,917
M3 demand, global route     331,875     280,942
worst setup, global route   +12.2 ps    +4.7 ps
worst hold, global route    +7.3 ps     +8.8 ps
hold buffers, all stages    11,195      10,795
violations after pass 1     47,019      30,055
violations after pass 2     15,540      7,087
violations after pass 3     13,644      6,409
first pass, 12 threads      33 min      23 min
==========================  ==========  ==========

The first three passes reroute every net and took 23, 37 and 35 minutes. From the fourth pass on, the router reroutes
only around its markers, and the passes still took 43, 39 and 40 minutes while their processor time fell from 3 h 21 min
to 1 h 20 min. The router therefore ran on one or two of its 12 threads for most of each pass, which points to a few
crowded tiles that hold most of the work::

   [INFO DRT-0199]   Number of violations = 1167.
   [INFO DRT-0267] cpu time = 03:20:47, elapsed time = 00:42:31, memory = 15167.41 (MB), peak = 16657.66 (MB)
   [INFO DRT-0199]   Number of violations = 773.
   [INFO DRT-0267] cpu time = 01:53:31, elapsed time = 00:38:39, memory = 15040.06 (MB), peak = 16657.66 (MB)
   [INFO DRT-0199]   Number of violations = 624.
   [INFO DRT-0267] cpu time = 01:20:24, elapsed time = 00:40:27, memory = 14848.06 (MB), peak = 16657.66 (MB)

At a fifth of the violations removed in each pass, the run would have needed many more hours, so it was stopped after
its sixth pass, and a second detailed route of the same global route with two passes (run N2b below) was taken to
the whole sign-off run instead.

The crowded tiles are in the lane channels. Counting signal pins in 5 um bins of N2's global-routed database, the 25
fullest of 1,072 bins (median 307 pins) lie in the four lane channels and hold 490 to 644 pins each, at 76% to 97% local
cell area, and most of them hold 100 to 150 hold buffers beside a dozen or two lane registers::

   x   430-435   y   75-80   pins  644 cell area  22.8 um2 (91%)  flop 14, hold 150, logic 87
   x   215-220   y   85-90   pins  590 cell area  24.4 um2 (97%)  flop 25, hold 130, logic 69
   x   425-430   y   55-60   pins  571 cell area  20.4 um2 (82%)  flop 11, hold 129, logic 81
   x   360-365   y   75-80   pins  567 cell area  21.0 um2 (84%)  flop 17, hold 108, logic 84

("hold" counts delay cells and two-input buffers.) The hold buffers guard the banks' inputs, whose views ask for 50 ps
of hold at every corner, and they pile up next to the bank pins. The next run should either clock the banks early
through a buffer of their own at a short tap, so that E2's loading of the upper tree does not recur, or cap the
placement density of the channels so that the buffers spread out, and judge the choice by the pin count of these bins
at global route.

Routing of run N3
=================

Run N3 (commit 3c4d549) keeps N2's placement, which the denser M6 and M7 straps do not change, and builds the tree with
the RVT delay cells and a clock buffer for each macro (the clock tree record). Global routing left no overflow, +5.0 ps
of setup slack and +10.0 ps of hold slack in both modes by the flow's estimate::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              515532        192867           37.41%             0 /  0 /  0
   M3              796441        277295           34.82%             0 /  0 /  0
   M4              801412        253764           31.66%             0 /  0 /  0
   M5             1004991        125201           12.46%             0 /  0 /  0
   M6              824368        147777           17.93%             0 /  0 /  0
   M7              711620          7567            1.06%             0 /  0 /  0

With 4,906 hold cells in place of 10,795, lanes 1 to 3 came down from 82% to 91% in their fullest 5 um bins to 69% to
74%. Lane 0's channel did not: it holds lane 0's logic and also the position and control registers, and its fullest
bins stand at 91% to 101% of cell area, as do a few bins of the west logic (92% to 96% at 25 to 40 um). The detailed
router on 8 threads followed N2's course pass for pass::

   [INFO DRT-0199]   Number of violations = 29940.     (26 min)
   [INFO DRT-0199]   Number of violations = 6948.      (50 min)
   [INFO DRT-0199]   Number of violations = 6387.      (43 min)
   [INFO DRT-0199]   Number of violations = 1438.      (49 min)
   [INFO DRT-0199]   Number of violations = 705.       (32 min)
   [INFO DRT-0199]   Number of violations = 520.       (26 min)

==========================  ==========  ==========
Figure                      N2          N3
==========================  ==========  ==========
hold cells                  10,795      4,906
violations after pass 1     30,055      29,940
violations after pass 2     7,087       6,948
violations after pass 3     6,409       6,387
violations after pass 4     1,167       1,438
violations after pass 5     773         705
violations after pass 6     624         520
pass 5 and pass 6           39, 40 min  32, 26 min
==========================  ==========  ==========

The hold cells were therefore not what sets the first passes. The later passes went faster than N2's and left a sixth
fewer violations, but at about a quarter fewer each pass the router would still need many hours. Lane 0's channel and
the west logic, which stayed as full as before, are the likely cause. The run was stopped after its sixth pass, for the
session's end, so N3 has no routed database, and the routed timing repair stage has run only on N2b's database, in a trial stopped before its detailed
route (48 delay cells at the hold misses, 7 cells swapped to SLVT on the setup paths, 95 nets to reroute).

Trial E4: partial blockages over the lane channels
--------------------------------------------------

Trial E4 put a partial placement blockage at 65% over each lane channel during global placement, and removed it before
legalization, which treats a partial blockage as a hard one (the first attempt spent 25 minutes in legalization and was
stopped). It ran in a separate working copy, and its placement script is not committed. After placement, lane 0's
channel held 24% to 37% of its area in each 5 um column, against 36% to 57% in N3, and its fullest bins fell from 65% to
44%. The cells went west: the columns between 5 and 45 um rose by 5 to 10 points.

=============================  ==========  ==========
Figure                         N3          E4
=============================  ==========  ==========
worst setup, placed            +101.0 ps   +118.0 ps
worst setup after the tree     -3.2 ps     -5.6 ps
worst setup, global route      +5.0 ps     -106.2 ps
before repair at global route  -36.1 ps    -158.3 ps
hold cells at global route     4,906       5,473
pins in the fullest 5 um bin   538         498
=============================  ==========  ==========

E4 lost setup at global route in the denser west logic (-158 ps into ``u_refcount`` before repair), and hold repair
then put four ``HB4xp67`` cells on one window path, two of them driving 9.5 fF and 12.6 fF, at 219 ps and 250 ps each
at the slow corner. That is a weakness of the present hold repair, which N3 escaped by chance. As its source reads, the repair
checks a delay cell's slow-corner delay against setup slack at the load of the endpoint pin, not at the load of the net
that the cell takes over. E4 is not kept. A cap on
lane 0's channel alone, with the west logic left as it is, and hold repair kept from driving large loads with the weak
delay cells, are the next steps.

Trial E5: one site of padding at every legalization
---------------------------------------------------

Trial E5 kept N3's global placement and gave every cell one site of padding on each side in the legalizations of the
placement, clock tree and global routing stages (``set_placement_padding -global -left 1 -right 1``), so that the cells
that repair adds later cannot pack a bin solid. It ran in a separate working copy and is not committed. At global
route, timing held and the fullest bins came down by 5 to 11 points, in lane 0's channel and in the west logic alike:

==============================  ==========  ==========
Figure at global route          N3          E5
==============================  ==========  ==========
worst setup                     +5.0 ps     +3.0 ps
worst hold, functional          +10.0 ps    +9.7 ps
overflow                        0           0
hold cells                      4,906       4,973
fullest bin, lane 0 channel     101%        90%
fullest bin, west 25 to 40 um   96%         89%
fullest bin, 105 to 110 um      94%         83%
pins in the fullest 5 um bin    538         546
==============================  ==========  ==========

Whether that is enough for the router is not known, since E5 was not routed in this session. Since it costs no timing at
global route, the flow now pads every cell so (setting ``legalize_padding_sites``), for the next detailed route.

Trial E6: routed timing repair on N2b's database
------------------------------------------------

Trial E6 ran the routed timing repair stage (``flow/eco.tcl``) on N2b's routed database, in a separate build folder on
3 threads. Its first form, as committed in 3c4d549, put 48 delay cells in front of the hold misses, swapped 7 cells to
SLVT, unrouted the 95 nets whose pins had changed and ran the detailed router again, bounded here to two passes. The
router's first pass took 53 minutes and ended with 2.8 million violations on M2 to M7, mostly rectangle-only, short,
minimum-area and spacing markers, far more than 95 rerouted nets can account for::

   [INFO DRT-0199]   Number of violations = 2785151.
   Rect Only            0 184926      0 573106      0 188529      0  58938      0  24335      0   3046
   Short                0 176348     10 428404      1 197365      2  91679      0  53897      0   3675

The trial was stopped there. Why the router breaks the existing wires when it runs again on this block is not known;
a delay cell's way into the layout therefore needs a reroute that this flow does not have. The stage was rewritten
(commit 6a3e439) to repair with swaps of the flavour only, which keep every pin and wire:

- setup: LVT cells on the worst setup paths at SS go to SLVT, as before;
- hold: LVT cells on the worst hold path into each miss at FF go to their slower RVT twins, nearest the endpoint
  first, while the functional setup slack through the cell stays 15 ps above the target before the swap and above the
  target after it, and the block's worst setup slack does not fall below the target or its starting value. Shift-mode
  misses are swapped in shift mode on cells whose functional slack was read beforehand, and each such swap is judged
  again in functional mode.

Delay cells with rerouting stay in the script behind the setting ``eco_insert_delay_cells``, which is off. On the
same database, with OpenRCX extraction before and after, the rewritten stage gave:

=====================================  ==============  ==============
Figure (flow's extraction)             before          after
=====================================  ==============  ==============
worst setup, SS                        -4.8 ps         +13.8 ps
worst hold, FF, functional             -8.9 ps         +2.2 ps
worst hold, FF, shift                  n/a             +3.0 ps
endpoints below 3 ps of hold slack     48              1
cells swapped to SLVT / to RVT         n/a             18 / 66
nets rerouted                          n/a             0
pins over the slew limit               71              69
=====================================  ==============  ==============

The slew misses of N2b are not the stage's work: they come from nets that N2b's placement left without the slew
margin that repair now keeps.

Trial E11: a delay cell and a reroute on N6's routed block
----------------------------------------------------------

Trial E11 ran the routed repair stage of commit 9ed81c6 on run N6's routed database, in a separate build folder on 6
threads, with two settings overridden: ``eco_insert_delay_cells 1`` and a hold target of 8 ps in place of 3, so that
the swaps would leave a miss for a delay cell. Since commit d81b16b the stage reads its parasitics from an extraction in
a session of its own, and the router's patches stay in the wires it keeps; trial E6 ran before that change. The stage
swapped 25 cells to SLVT and 190 to RVT, left one endpoint below 8 ps, put one delay cell in front of it, unrouted the
two nets whose pins changed and ran the detailed router again, which converged in six passes and 18 min 45 s::

   eco: 1 delay cells inserted, 0 endpoints without setup slack for a full repair
   eco: 2 nets unrouted for rerouting
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

With the wires extracted again, hold was +7.8 ps in both modes (the delay cell's table fell 0.2 ps short of the 8 ps
target) and setup -3.1 ps, against -2.9 ps after N6's own repair, which made 20 RVT swaps instead of 190. The router
broke no existing wire, so the 2.8 million violations of trial E6 are put down to the patches that extraction dropped
in that session. The commit that follows 9ed81c6 turns ``eco_insert_delay_cells`` on: the cells go in only for endpoints
that the swaps leave below the target, and none were left in runs N6 and N7. No sign-off run has read E11's block.

Trials E7 and E7b: the trees under the per-entry clock gates
------------------------------------------------------------

Lane 0's channel held 2,553 of the 6,812 violations that N4's second pass left (between 210 and 230 um). Its middle,
from 210 to 228 um and 30 to 60 um up, holds 2,213 cells at 75% of its area: 421 window registers and gates, 201 delay cells and 283 clock cells, 253 of them
``BUFx12f``. The tree builder gives each of the 232 per-entry clock gates (96 window entries, 128 lookup ways, 8 batch
slots, about 11 registers each) a root and two branch buffers of its characterization size, ``BUFx12f``, and a
non-default rule of wider spacing on the gate's output net and on the net below the root: 464 nets, each under 30 um.
In N4's second pass, 1,122 of the 6,812 violations involved a gated clock net.

Both trials ran from N4's placement in a separate working copy, the tree stage on one thread and global routing on
four, and are judged against N4.

- E7 resized the 712 buffers under the per-entry gates to ``BUFx4`` and took the rule off their nets. The gated
  registers' clocks came about 27 ps later (two ``BUFx4`` stages of 34 and 43 ps), hold repair put an ``HB4xp67`` on
  the shared input net of ``ret_valid`` (172 ps at SS, with a 207 ps edge), and setup after the tree fell to -93.2 ps
  (TNS -8,508 ps) against N4's -3.5 ps. Not kept; it is another case of the hold repair weakness listed in the README.
- E7b only took the rule off the 464 nets. Timing after the tree was N4's to the tenth of a picosecond (-3.5 ps setup,
  +3.4 ps hold, 10,006.3 um2). At global route: +1.7 ps setup, +9.6 ps hold, +7.7 ps shift hold, no overflow, and
  M4 and M5 demand 1% and 4% lower. Its detailed route on 8 threads left 25,632 violations after the first pass
  against N4's 30,126, with the metal spacing markers on M3 to M6 down from 2,200 to 780 and the shorts from 2,687
  to 1,994.

The flow now takes the rule off those nets, from the commit that adds this record. E7b's detailed route was still in
its second pass when this was written.

Routing of run N4
=================

Run N4 is the first route of the flow with one site of padding at every legalization (commit 24b8862, trial E5) and
the routed repair by swaps (commit 6a3e439). Global routing on 12 threads gave +3.0 ps of setup, +9.7 ps of hold
(+8.6 ps in shift mode), no overflow and 10,027.8 um2 of cells (55.83%), as E5 did. Its first detailed route, unbounded,
left 30,126 and 6,812 violations after two passes, close to N3's 29,940 and 6,948, and was stopped so that the block
could reach the sign-off run within the session: the flow now stops the router after four passes (commit 14ecbcc).
``make signoff`` on 14 threads then redid global routing (same figures) and routed in four passes::

   [INFO DRT-0199]   Number of violations = 30126.   (22 min)
   [INFO DRT-0199]   Number of violations = 6812.    (40 min)
   [INFO DRT-0199]   Number of violations = 6145.    (39 min)
   [INFO DRT-0199]   Number of violations = 867.     (43 min)

The fourth pass left 867 violations against N3's 1,438, so the padding helped the later passes. 647 of the 867 lie in
lane 0's channel between 210 and 230 um, and most of the rest in the west logic between 30 and 110 um. M2's
end-of-line keep-out (180) and spacing on M3 (168 with corner spacing) lead.

==========================  ==========  ==========  ==========
Violations after pass       N3          N4          E7b
==========================  ==========  ==========  ==========
1                           29,940      30,126      25,632
2                           6,948       6,812       4,700
3                           6,387       6,145       4,368
4                           1,438       867         n/a
==========================  ==========  ==========  ==========

E7b (N4's placement without the wide-spacing rule on the nets under the per-entry clock gates, on 8 threads) took 36,
32 and 22 minutes for its first three passes, against N4's 22, 40 and 39 minutes on 14 threads.
