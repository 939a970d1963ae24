Design review
=============

The plan was reviewed before design work by readers who had no part in it and got only the requirements and the plan.
Each finding below has its failing case, its severity, the fix now in the specification, and the bench run, model or
flow run that covers it. Bench runs are named by their ``+test=`` argument, and a phase of a run by its own name.
Findings R12 and later came from reading the plan while writing the specification, from the protocol models and from the
first layout runs. Findings R16 to R20 came from a second reading of the plan against the requirements. Findings R21 to
R25 came from a reading of the functional ECO ``vcache_eco1`` against the requirements and the changed specification,
which found no overflow and no deadlock. Findings R26 and later came from a reading of the plan for the 1.0 GHz speed
grade ``vcache_1ghz`` against the requirements, and R31 to R33 from the grade's trial G2, its sign-off and its own
checks. In R21 to R23, C is the window's count, R its reservation register and T
its retirement register (specification, Window).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Strip 10 to 14. The slot of 12 is counted once at lookup but used by three triangles. The first release frees
       it, a miss in its set refills it while two triangles still name it, and later releases wrap the count. A restart
       or a list tail leaks counts the same way.
     - serious
     - Two pins per slot, a window pin (lookup up, retirement down) and a triangle pin (each emitted reference up, each
       released reference down), 8 bits each. Degenerate triangles count three times.
     - ``restart_tails``, ``degenerate``, slot life cycle model
   * - R2
     - Pair (131, 7) in L2 evicts way 0 of set 3 while pair (3, 8) in L1 hits way 0 on the old tag. A bypass that
       compares indices only gives 3 the slot being refilled with 131. Within pair (3, 131), 131 can evict the way that
       3 just hit.
     - serious
     - An L1 hit on a way that the L2 pair evicts becomes a miss. Ways hit by either lane of a pair are masked out of
       its victim choice.
     - ``evictions``, lookup pipeline model
   * - R3
     - List draw with one miss in six. The window fills with about 21 misses (16 at depth 96, 29 at 176) in different
       sets, the batch never reaches 32 and no set is full, so nothing launches and the block deadlocks.
     - serious
     - The open batch closes when the oldest window entry waits on it, on any scanner stall, on ``idx_last``, on a
       configuration beat and after an idle count. R13 and R18 later changed the first two rules.
     - ``window_hits``, the depth runs at 96, 128 and 176, slot life cycle model
   * - R4
     - Beats (0, 1), (2, -), configuration, (0, 1). A clear at decode is undone by older pairs still in L1 and L2, and
       a clear at L2 misses the next pair's tag read, so the new draw hits the old draw's vertices.
     - serious
     - The configuration beat is a pair of its own in L1 and L2. Its clear at the end of L1 overrides that cycle's L2
       tag write, and no bypass crosses it.
     - ``config_midway``, lookup pipeline model
   * - R5
     - Reset for 8 clocks during a 128-beat return burst. ``ret_`` has no ready, so beats during reset are lost with
       their credits, and stale beats later write slots that the next draw allocates.
     - serious
     - The cache's reset also resets the crossbar's view of it. Credits are granted only once all logic is out of
       reset. A beat without a credit is a protocol error that the bench flags.
     - ``reset_midway``
   * - R6
     - Bank half chosen by ``(beat + slot) mod 2``. A fresh strip of one-beat vertices fills way 0 of sets 0 to 31,
       every return writes banks 0 to 3, and a read of those banks waits for the whole burst.
     - serious
     - The half is ``(beat + set) mod 2``. A read that waited one clock wins, and the beat waits in a one-beat buffer
       per lane.
     - ``bank_conflicts``
   * - R7
     - One 512-bit attribute port gives one beat a clock. A hit list at 2/3 triangle a clock with setup reading all
       three vertices needs two beats a clock, so the locked figures would be unreachable or met only by a bench that
       skips reads.
     - serious
     - Each figure run states setup's reads. Lists at attribute count 1 release on receipt. The strip run at attribute
       count 4 reads each new vertex's beat, then releases.
     - ``hit_list``, ``hit_strip``
   * - R8
     - A register stage at each channel, chained, delays lane 3 by three clocks and needs 768 more flops of write delay
       and 768 to realign read responses, 14% over the flop estimate.
     - serious
     - One register stage west of lane 0 drives all four lanes through repeaters, about 180 um of M6.
     - placement timing of the flow runs
   * - R9
     - With 16 attributes a vertex takes four beats, so the latency counted from the first beat is 9 clocks.
     - minor
     - ``return_to_setup_cycles`` counts from the vertex's last beat.
     - ``latency``
   * - R10
     - The stage budget of 950 ps left out skew, the unshared-clock derate and the real SDFH clock to QN.
     - minor
     - Budget restated at about 890 ps. Macro inputs lose 55 ps more and need hold buffers.
     - placement timing of the flow runs
   * - R11
     - 128 pins at two M5 tracks each need about 12 um of edge after straps, and a 14 um channel leaves no room.
     - minor
     - Channels of at least 20 um. The position store region is about 70 um wide for 384 triangle pins.
     - floorplan check
   * - R12
     - A read that has waited always going first overflows the one-beat buffer. With one-beat vertices in every other
       set, four return beats in a row on one half meet reads on that half, and the buffered beat and the new beat both
       lose to the read.
     - serious
     - The buffered beat goes first on its half at the next clock, ahead of a waiting read. The buffer never needs a
       second beat. While a read waits, the cache holds back its credits, so a run of colliding beats ends within
       ``RET_CREDITS`` beats and a read waits ``RET_CREDITS + 2`` clocks at most.
     - ``bank_conflicts``
   * - R13
     - A list triangle whose oldest vertex is shaded waits on its newest vertex, which sits in the open batch. A close
       rule on the oldest window entry alone never fires, and only the stall close or the idle count launches the batch.
     - minor
     - The batch closes when assembly waits for any vertex of the open batch.
     - ``window_hits``, slot life cycle model
   * - R14
     - A configuration beat waits in L1 behind a pair that stalls in L2 on a full set. A clear made only in its first
       L1 clock lets that pair's later tag write survive into the new draw.
     - serious
     - The clear is made in every clock that the configuration beat spends in L1.
     - ``config_midway``, lookup pipeline model
   * - R15
     - Port registers behind a clock gate, such as the return data register of each lane, are clocked 80 to 100 ps
       after the mean arrival from which the port budgets count, beyond the 5% of the period that the plan allows, and
       every input bit (``ret_data[259]`` into lane 2's register, -79 ps) needs hold buffers.
     - serious
     - Port registers are never behind a clock gate. Those that hold take a load enable on ``clk``.
     - flow run N1, sign-off clocks check
   * - R16
     - A list triangle leaves the window at A1 and goes out at A3. If its window pins fell at A1 and its triangle pins
       rose only at A3, a slot used once would be unpinned for two clocks, longer with ``tri_ready`` low, and a miss in
       its set could evict it while the triangle still names it.
     - serious
     - The clock that retires the entries also raises the triangle pins and counts the triangle as open.
     - ``set_pinned`` (phase ``slot_hold``), slot life cycle model with the assembly stages
   * - R17
     - Setup holds a triangle and a read when ``rst_n`` falls. After reset its release would lower pins and the
       open-triangle count below zero, and the read would never be answered.
     - serious
     - Setup drops its triangles, reads and pending releases during reset, as the crossbar drops its launches. A release
       of a triangle that is not open is a protocol error.
     - ``reset_midway`` (phase ``reset_held``)
   * - R18
     - In a long strip of new vertices the window and the slots fill, and the index input then stalls every other
       clock. A batch closed on every stall holds one or two vertices, so the shaders run up to sixteen times as many
       launches.
     - serious
     - A stall closes the batch only when a miss waits on a full set that holds a slot of the open batch. The idle count
       closes anything left.
     - ``bank_conflicts`` (phase ``batch_sizes``), slot life cycle model
   * - R19
     - Draw A (16 attributes) still has launches waiting when draw B's configuration (4 attributes) passes. A launch
       beat with only index and slot leaves the shader unable to tell which draw and how many return beats it means.
     - serious
     - The launch beat carries the attribute count and a draw number, both captured at lookup. The testbench shader
       uses only those fields.
     - ``config_midway`` (phase ``draw_fields``)
   * - R20
     - A draw whose last index forms no triangle, such as a list tail or a list of two indices, gives setup no beat with
       ``tri_last``, so setup cannot tell where the next draw's state begins.
     - serious
     - Every draw ends with an end-of-draw beat of its own that carries ``tri_last`` and no triangle.
     - ``config_midway`` (phase ``draw_ends``)
   * - R21
     - The ECO promised ``WINDOW_DEPTH`` looked-up entries after beats of two entries, but retirements change the
       parity of the count. In a strip of pairs whose assembly retires one entry a clock until it blocks, clock 5 has
       C 93, R 0, T 1 and the flag high, and a pair is handed over while one entry retires. Clock 6 has C 92, R 2, T 1
       and the flag high, and a pair is handed over while assembly blocks. Clock 7 has C 93, R 2, T 0 and the flag low,
       and from clock 8 on C stays at 95, so assembly sees 95 with every beat a pair.
     - minor
     - The ECO's bound is 95 or 96, and 96 when the count is even as the input stops, as it is when only pairs arrive
       after assembly has stopped retiring at an even count. The specification says why one flag cannot promise 96 for
       pairs. The bench keeps its check of exactly 96 for the fills that it measures, whose pairs reach an assembly
       that already waits, and says so.
     - ``window_hits`` (phase ``window_fill``)
   * - R22
     - The specification said that the reservation enters the count through a register one clock later, and not what
       the flag compares. Read literally, a flag on the count register and this clock's reservation, without R, admits
       a pair while the pair before still sits in R, and the window reaches 98 entries at depth 96.
     - minor
     - The specification gives the next count as C + R - T and each revision's compare, and shows that the ECO's
       flag bounds C + R. The patched ``vc_window.sv`` asserts that C + R never exceeds ``WINDOW_DEPTH``. The frozen
       ``vc_window.sv`` has no such assertion, and the specification says so.
     - the count assertion in every bench run of the patched copy, which fails on a copy with its compares loosened by
       one (run record Window depth)
   * - R23
     - The looked-up bound ignored a lookup stall. While a pair waits in L2 for a way, with all four ways of its set
       pinned by held entries behind a late vertex, it and the pair in L1 hold their reservations, so assembly sees 92
       looked-up entries, or 91 after an odd count, until the return arrives. The frozen RTL behaves the same.
     - minor
     - The bounds are stated for an input that the window's stop halts, and the stall case is given beside them.
     - ``window_hits`` (phase ``window_fill``, whose new indices keep out of the late vertex's set), ``set_pinned``
   * - R24
     - The specification said that the lookup pipeline model covers both revisions. At the model's depth of four the
       frozen rule (C at most ``WINDOW_DEPTH - 4``, which is 0) would admit a beat only into an empty window and stall a
       strip. The model's own rule admits a beat whenever its entries fit, so it checks overflow for both revisions, and
       it checks liveness for neither, since it runs without deadlock detection.
     - minor
     - The specification says what the model checks, and that the liveness of both stops rests on the depth of 96.
     - ``make model`` (lookup pipeline model and its two-place runs)
   * - R25
     - ``head_count`` appeared once in the ECO's safety reasons and was defined nowhere.
     - minor
     - It is named as the count of written entries that assembly has not yet taken, 7 bits at depth 96.
     - the count assertion, since ``head_count`` never exceeds C + R
   * - R26
     - At 1.000 ns the grade's inside shares (577, 412 and 522 ps) leave out the 50 ps by which a port register may sit
       off the mean arrival, the 5% derate on data and the 5% derate on the register's clock branch (about 15 ps). With
       these counted, an input keeps 465, 308 and 412 ps of wire and logic at nominal delay on the west, north and south
       edges, and an output keeps 398, 240 and 345 ps after a 90 ps clock to QN, not the 390 and 430 ps stated. Trial
       G1's input-to-register paths gain 59 ps at ratios of 0.85 and 0.82, so they carry about 393 ps with 328 ps of
       logic. Such a path fits the south edge by 19 ps and misses the north edge by 85 ps. Its worst slack of 24.4 ps,
       timed with an ideal clock, falls to about -41 ps when the capture register sits 50 ps early. The tightest ports
       are the ready inputs that hold an output register, ``launch_ready`` on the north edge and ``tri_ready``, which
       holds the 407-bit triangle register (21 slot bits, 384 position bits, valid and last) and must stop A2 and A1
       while it is low.
     - moderate
     - The grade's port table gives what each edge and direction keeps after the register window, setup or clock to QN
       and both derates. The clock tree aims port registers within 15 ps of the mean arrival. ``tri_ready`` and
       ``launch_ready`` are named as the tightest inputs, and their load-enable trees and stalls are planned to 412 and
       308 ps.
     - sign-off's port budget and port register checks at SS; the stages' class reports, in which ``ret_valid``'s
       paths went from -54.6 ps at global routing in trial G1 to +30.9 ps in G2 once its tree was held from hold
       repair (run record Speed grade vcache_1ghz)
   * - R27
     - The grade's budget counts 30 ps of clock skew, but a register behind a clock gate sits 80 to 100 ps after the
       mean arrival (specification, Clocking and test). A path that a gated register launches into an ungated one
       therefore has about 710 ps for logic and wire, not 780. Trial G1 was timed with an ideal clock and does not show
       this. Its worst register path, at 3.6 ps, falls to about -111 ps when a gated register launches it, and L1 read
       from a gated tag store keeps 60 to 80 ps of its 130 ps of room.
     - moderate
     - The specification names the registers that are behind gates. The budget gains a row for paths launched behind a
       gate, with about 710 ps left, unless the clock tree balances gated and ungated registers to within the 30 ps of
       skew. L1 and L2 start and end on registers of one kind, or are planned to 710 ps.
     - sign-off's setup check at SS; the stages' path reports, where lane 3's buffer gate enable read -17.0 ps after the
       tree and +0.8 ps at global routing in trial G2 (the class report does not list clock-gate enables)
   * - R28
     - The grade keeps L1 and L2 at about 650 ps with 130 ps of room. Trial G1's 20 worst register-to-register paths
       gain 148 ps at ratios of 0.83 and 0.81, so each carries about 871 ps, of which 779 ps are logic, and fills the
       whole 780 ps budget. Their worst slack of 3.6 ps, timed with an ideal clock, falls to about -41 ps with the
       tree's 30 ps of skew and 15 ps of clock derate. The specification does not say which paths these are. If they are
       L1 or L2, the 650 ps plan is some 130 ps short and the room is gone. If they are not, paths that the plan does
       not budget fill the period.
     - moderate
     - The grade's section names the unit and stage of G1's worst register paths, gives L1 and L2 their measured delay,
       and states the SLVT gain that each needs after the tree (about 41 ps of the 148 ps that a full swap gives).
     - the stages' class reports, whose register-to-register worst was the L2 hit at +0.5 ps at global routing in trial
       G2, with the refcount's pin updates next
   * - R29
     - The grade column takes sign-off's drop as growing with total power, by 49.0 over 47.06, to 2.14% on VDD and 2.08%
       on VSS. Sign-off runs the cells at the grade's period and the macros at their 900 MHz figures, so at a worst node
       whose current comes mostly from cells the drop grows by up to 1.111, to 2.28% and 2.22%. The bound scales that
       cell current a second time and reaches 2.53% on VDD, over the 2.5% that it is held to, although with every
       current at most 1.111 times run N18's the drop at the scaled macro power cannot exceed 2.28%. The estimate also
       keeps run N18's cells and leakage, without the grade's added SLVT and repair cells.
     - moderate
     - The grade column gives sign-off's drop as a range, 2.05 to 2.28% on VDD and 2.00 to 2.22% on VSS, and the bound
       as 2.28 to 2.53% and 2.22 to 2.47%. The track and IR report splits the drop at the worst nodes into the macros'
       part and the cells' part, which the linear grid allows, and gives the scaled drop as the cells' part plus
       3.11/2.8 times the macros' part. That figure is held to 2.5%, and the bound stays as a cross-check.
     - the track and IR report, against sign-off's static IR result at the grade's period
   * - R30
     - The macro rows do not follow from the stated powers. Eight banks at 2.8 mW and six position macros at 1.1 mW make
       29.00 mW, not the 29.19 mW that sign-off reports, and at 3.11 and 1.22 mW they make 32.20 mW, not 32.4. That
       figure is 29.19 mW times 1.111, which scales the unexplained 0.19 mW with the clock too.
     - minor
     - The table says what the 0.19 mW is and scales only the analysis power, which gives 32.39 mW and leaves the
       central estimate at 2.28% on VDD and 2.22% on VSS.
     - the track and IR report's power table
   * - R31
     - A lookup way's clock leaf, a BUFx12f and 16 registers over 15 x 26 um, is routed as one chain on M3 and M2 of
       about 3 kohm, since the global router keeps the clock layers (M4 and up) only for clock nets above the leaves.
       Its far registers see 72.8 ps of clock slew at TT against sign-off's 60, with 16.7 ps at the buffer; the slew is
       the wire's and nearly the same at every corner (76.1 ps at SS).
     - serious
     - The grade's routed ECO stage splits each clock leaf with a register clock pin over 55 ps at SS or FF: a second
       buffer of the driver's type, on the driver's own input net and at the centre of the far half of the registers,
       takes that half, so that both halves keep the driver's insertion delay (flow/clock_leaves.tcl).
     - sign-off's clocks check on the grade
   * - R32
     - launch_last's output buffer stands 84 um from its pin. The timing model's clock-to-output tables take their slope
       in load from the driver alone, while the wire's resistance adds more for each fF at the pin, so the FF model
       reads output setup 5.41 ps better than flat timing at the standalone constraints' 4 fF (the read-back allows 5).
     - minor
     - The model writer times the outputs again at their own loads and corrects each table's value at that load by what
       the load adds in timing beyond what it adds in the table.
     - make check-views: 0.91 ps at most on trial G2's database
   * - R33
     - The drop at the scaled macro power is known only as a bound (2.53% on VDD in trial G2, over the 2.5% limit) and a
       central estimate (2.43%), since sign-off applies the locked 900 MHz macro power.
     - minor
     - Sign-off's own IR check runs on the grade's database from a configuration that is the grade's with only the
       macros' power scaled, and the track and IR report holds that drop to 2.5% beside sign-off's.
     - the grade's track and IR report: 2.32% on VDD and 2.06% on VSS on trial G2's database

The reading of the ECO also worked these cases through, and each held:

- continuous pairs into a blocked assembly, which stop at exactly 96
- any mix of beats of 0 to 2 entries with 0 to 3 retirements a clock, which never takes C + R past 96 when the compare
  includes R (an exhaustive search of the count's states)
- a lone index reserved at a count of 94, which drops the flag
- the end of a draw, and a configuration beat after it
- a restart pair at a count of 95, which waits for a retirement without deadlock
- ``idx_last`` with a full window
- L2 waiting for a way at a count of 96
- assembly waiting on a slot of the open batch with a full window
- reset, and reset in mid-traffic
- the frozen bound of 93 to 96
- the ECO's lower bound of 95 when the stop halts the input

The reading of the 1.0 GHz grade also worked these cases through, and each held:

- the inside shares of 577, 412 and 522 ps and the register budget of about 780 ps (725 ps into a macro), which follow
  from the period, the port budgets, the 33 ps of uncertainty and the budget's items
- the gain of about 150 ps on a register path that fills its budget, which the trial's ratios give as 0.19 of 779 ps of
  logic, or 148 ps
- 1.000 ns as a whole, since the worst register paths need about 41 ps after the tree, or about 111 ps when launched
  behind a gate, and a full swap gives 148 ps on the 253 logic cells of the 20 worst paths
- the macro read paths, whose worst slack at the grade's period is 564.6 ps with the 10% derate on the macros' clock to
  output
- a swap on cells that a setup path and a hold path share, since the two paths part at some pin and the hold path's own
  branch can take the hold buffer, also for the 23.4 ps that the trial's swaps took at most
- a swap on a clock gate's enable path, whose check takes the same 33 and 8 ps of uncertainty and is repaired by the
  same rule
- hold in scan shift, which runs from flop to flop without logic, so logic swaps leave it as it is while flops keep
  their flavour
- the IR bound as a bound, since the grid is linear and every current is drawn from it, sign-off already powers the
  cells, their leakage and the clock tree at the grade's period, and no macro current grows by more than 3.11/2.8
- the grade column's arithmetic from its own rows (49.0 and 8.04 mW, and 2.14 and 2.08%, 2.37 and 2.31%, 2.28 and
  2.22%)
- the SLVT share with repair cells added, since 35% allows some 21,000 SLVT cells and the worst paths use a few hundred,
  and a denominator that counts every standard cell on the final netlist, hold cells included, as the requirements count
  cells
- reset, whose input is registered where it enters and keeps 465 ps on the west edge, and whose fan-out is a register
  path of buffers alone
- scan shift at 100 MHz, whose ports keep 3.0 ns outside and about 7 ns inside
- the 6 ps hold margin for a top that times the block flat, which does not depend on the period
