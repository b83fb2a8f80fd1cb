Columbine-HB design review
==========================

The plan of record was reviewed before any design work, with nothing but the
requirements and the plan as input. Concrete cases were worked through it
step by step (area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards), and only faults that could be shown with a failing case were
reported. The plan was then fixed, and the design specification follows it.
A second review of the fixed plan added R9. R10 was found later by the
testbench, in the interface rather than the plan. After the first full pass
the die's outline was corrected from 1.07:1 to 1.25:1 by reshaping the
partitions, and that change was reviewed in the same way, from the
requirements and the revised plan alone. R11 to R15 come from a review of the
revised plan with the first pass's figures, and R16 to R20 from a review of
the reshaped floorplan. R21 to R25 come from a review of the move of the
partition's memories to its port edge and of how the memories' power is
counted. R26 to R29 are faults that the runs t20 to t27 showed, and R30 to
R35 faults that t27's sign-off and the runs t31 to t38 showed, and R36 a
fault that t39's sign-off showed, each with the case that failed.

Each finding below has a test or run that covers it. The status column says
what has been run, on the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A REBUILD or LOAD_POS pass is followed at once by a FORCE or LOAD_VEL
       pass. Words 123 to 127 of the first pass write the reference at cycle
       9 in the same cycles in which words 0 to 4 of the second read it at
       cycle 4, and the single-port reference macros cannot do both. Ten
       atoms per partition get a wrong reference or a wrong flag.
     - high
     - Every word reads or writes its reference word at cycle 9, so each
       macro sees one access per word. The check ends at cycle 13, and the
       flag may follow its record by several cycles.
     - Top-level testbench run ``rebuild`` (REBUILD then FORCE, and LOAD_POS
       then LOAD_VEL then FORCE, back to back with ``in_valid`` held high,
       every flag and later displacement checked against the reference
       model).
     - passes: the ``rebuild`` run of the testbench, in sign-off's bench
       check at both levels
   * - R2
     - ``pp_ready`` is 1, 0, 1 in three cycles. If the port register follows
       only a registered copy of the ready, the refused beat is overwritten
       by the next one and lost, or, waiting for the copy, a beat is sent
       twice or the rate halves. The export stream fails the same way.
     - high
     - Each ready acts in its own cycle on the hold enables of its port
       register and of a spare beside it, a two-entry skid at the pin
       (418 ps for ``pp_ready``, 348 ps for ``ex_ready``). A stage register
       in mid-band moves only while the spare is free, so the read pointer
       never sees the ready. The read pointers feed the advance root.
     - Top-level testbench runs ``backpressure`` (ready toggling every
       cycle, one stream stalled for hundreds of cycles while the other
       runs, both stalled, every beat compared with the model) and
       ``workload`` (``pass_cycles`` at full rate).
     - passes: the ``backpressure`` and ``workload`` runs in sign-off's
       bench check at both levels, with the stage and skid on both streams
       (``latency_cycles`` 13, ``pass_cycles`` 140). In the synthesized top
       each ready reaches only the hold multiplexers of its port register
       and spare, the stream's flags and the pass status. Setup on
       ``pp_ready`` in the routed top is not yet measured (open, see R11)
   * - R3
     - The top has about 18,000 flops against about 7,000 in each partition,
       so a single top shift group clocks about 39% of the scan flops (over
       half at ``LANES = 1``), against the quarter allowed. No choice of
       chain counts changes this.
     - high
     - Two top groups, top A with the south pair and top B with the north
       pair, in six slots T/6 apart (``u_part0``, top A, ``u_part1``,
       ``u_part2``, top B, ``u_part3``). Every crossing spans one slot, with
       lockup latches at the four crossings that capture later. The scan
       port registers sit in two slots and are timed with offsets.
     - Floorplan and scan target check in ``flow/common``, scan chain check
       on the stitched netlists (share of scan flops per group, chain
       lengths within 5%), and shift-mode timing of every crossing at SS and
       FF.
     - passes on run t25 (routed): 32 chains within 0.78% of their mean,
       groups from 13.7% to 22.9% of 45,537 scan flops, 24 lockup latches
   * - R4
     - HB4xp67 takes about 88 ps at SS and 45 ps at FF. Fixed chains cut for
       even slots at SS put the FF edges between 0 and 1.95 ns, and leave a
       gap of 3 ns in the shift period.
     - high
     - A delay-locked stagger in the clock hub, six equal units with one
       shared tap that a locked loop sets while the groups run on the
       bypass. Fixed chains sized at SS remain the fallback, with the FF
       spacing then a listed miss.
     - Stagger simulation in ``tests/stagger`` with delay models for SS and
       FF, and the stagger measurement on the routed layout at SS and FF.
     - open on run t25: at SS top B's slot lies 110.6 ps before 4T/6 (87.7 ps of it from its tree, whose insertion came out 87 ps shorter than the partitions'), against 83.3 ps; TT and FF meet, high times 49.8 to 50.7%. Runs t16 (worst 26.2 ps at SS) and t20 (33.6 ps) met
   * - R5
     - ``scan_en`` falls 1 ns after the last shift edge. The later groups
       switch from their staggered clock, still low, to the aligned
       ``scan_clk``, still high, get an early edge and miss their own, so
       the last shift bit of those groups is lost in every pattern. The
       return to shift adds an edge. Delay cells with unequal rise and fall
       also widen the high phase by about 1.3 ns over a long chain.
     - high
     - ``scan_en`` changes only after ``scan_clk`` has been low for two
       periods, and ``scan_clk`` stays low for two more. The delay units are
       matched inverter pairs, and each group's high time is held within 45
       to 55%.
     - The ``test_mode`` run of the top-level testbench with its ``scan_en``
       assertion, the bad-input run in ``tests/scanrule`` that must trip the
       assertion, and the duty cycle from the stagger measurement.
     - passes: the ``testmode`` run, and the bad-input run in
       ``tests/scanrule`` fails as it must. Sign-off's pulse width items
       pass in every mode at SS, TT and FF on run t25
   * - R6
     - The outline left out the growth from synthesis to the placed design.
       A partition of 154 x 101 um holds (8,000 + 2,770) / 15,554 = 69% at
       synthesis, and 8 to 24% growth takes it to about 73 to 82%, over the
       66% allowed. A band of 48 um would be filled to 74 to 83%.
     - high
     - Each partition is sized from its placed area at 66%, about 168 x
       110 um, and the band at 54 um, for a die of about 340 x 274 um. The
       die-area goal is locked only from a placed full-size partition.
     - Floorplan and scan target check in ``flow/common`` on the first
       placed and on the routed partition and top.
     - partition routed at 66.0% on run p12. The top's band is 88 um, not
       the planned 54, on every top run since t9 (routing overflowed at 54
       and 80 um); on run t25 the top's core is at 84.8% and routes with no
       router violation. The die's 1.25:1 outline was kept by reshaping the
       partitions (open, see the README)
   * - R7
     - The IR split rested on no power estimate. Macros at 138 mW, clock at
       about 70 mW and datapath at about 70 mW give about 280 mW. Scaled from
       the kit's reference grid to a checkerboard of bumps, a stock mesh
       drops about 5% at the top, against its share of 1.9%.
     - medium
     - The power estimate is part of the specification, and the top's M7 to
       M9 mesh is sized from it, far denser than stock. The split is
       revisited once both levels have a first figure, with the sum held at
       2.4% at 1.0 times.
     - Sign-off's IR check at both levels and the project's shift-workload
       IR script.
     - passes: sign-off's ir reads 0.41% (VDD) and 0.39% (VSS) on the
       partition (p12) and 1.42% and 1.22% on the top (t25), 1.83% and
       1.61% together against 2.4%. Shift workload: 0.51% (VDD) and 0.55%
       (VSS) at the top at 1.25 times on t25
   * - R8
     - At ``LANES = 1`` with both readies high, ``adv`` never falls and each
       partition receives two atoms per cycle for one lane. Running ``adv``
       at half rate instead doubles the 13-cycle latency, beyond 16. The
       reference macro has no write mask, so one lane cannot write half a
       word.
     - medium
     - ``in_ready`` falls for one cycle after every data word, the lane
       takes the second atom in that bubble, and the reference word is
       written once with both halves. A pass takes 256 cycles plus latency.
     - Simulation at ``LANES = 1`` in ``tests/lanes1``, because sign-off's
       testbench run does not override parameters.
     - passes: 9 runs at ``LANES = 1``
   * - R9
     - The stagger loop can settle at the wrong delay. The phase detector
       sees the six units' total delay only modulo the period. From the
       shortest tap it shrinks the tap and stays there. From a tap above
       1.5T it locks at 2T, where slots 1 and 4 coincide and top A and top B,
       about 39% of the scan flops, shift on one edge.
     - high
     - At the start of calibration the hub loads a defined start tap whose
       total delay lies between 0.5T and 1.5T at every corner (about 0.7T at
       FF and 1.4T at SS). From there the only balance point is T.
     - Stagger simulation in ``tests/stagger``, locking from the start tap
       at SS and at FF.
     - passes: the stagger simulation locks from the start tap at SS and FF and fails from the wrong end; on run t25 the start tap reads 1.093 T at SS, 0.725 T at TT and 0.522 T at FF at the detector
   * - R10
     - Found by the testbench. The interface said that a word taken on the
       first three clock edges of a reset is dropped. The input stage sees
       the reset only after its two-flop synchronizer, so a CONFIG word
       taken then still writes its entry.
     - medium
     - The interface now says that such words, and CONFIG words taken up
       to 8 cycles before ``rst_n`` falls, may or may not act, and that you
       write that configuration again after the reset. Every CONFIG word
       taken earlier acts, also one still waiting behind stalled streams,
       because the reset writes the waiting CONFIG words before it clears
       the input side.
     - Testbench runs ``reset`` and ``mixed``, whose model treats those
       words as undefined, and ``configreset``, whose model expects every
       earlier write.
     - passes
   * - R11
     - The ``pp`` skid does not shorten the ``pp_ready`` path. The protocol
       still needs ``pp_ready`` to hold all 1,024 port registers in its own
       cycle, and they spread over about 335 um of the band's north edge,
       with 92 um of M7 between the pin and the band. Of the 418.7 ps left
       after the 300 ps budget and the uncertainty, the port registers'
       early clock (93 ps on run t8) takes more than the 68.9 ps miss, and
       it also breaks sign-off's 37 ps window for port registers.
     - high
     - The skid for the read pointers, the pin near the middle of the north
       edge, a designed distribution along the band's north edge, the hold
       multiplexer as the last gate before each register behind a wrapper,
       and a tree target that puts every port register at the mean arrival.
     - Routed top setup in func at SS on ``pp_ready``, and sign-off's
       clocks check at the top.
     - passes on run t25: every register path meets setup in sign-off's slack check in every mode at SS and FF, the paths from ``pp_ready`` among them (+13.4 ps at SS by the flow's gate). The stream's output ports miss by 5.7 ps (open, see R16)
   * - R12
     - A coarse tap step adds an inverter pair (about 25 ps at SS) to each
       unit, so it moves slot 5 by about 125 ps, against the 83.3 ps
       tolerance. A bang-bang detector dithers between two taps, and the
       calibration window can end on the farther one.
     - high
     - The fine tap, which adds single pairs spread over the units (every
       slot within 10.1 ps in the directed simulation), and a loop that ends
       on the tap nearer lock, with quantization and the groups' tree
       mismatch together within 83.3 ps.
     - Stagger simulation at SS and FF (final tap and its neighbours), and
       the stagger measurement on the routed top with the taps computed from
       the routed database.
     - open on run t25 with R4: one fine step moves the line by 28.0 ps at
       SS, on top of top B's 110.6 ps. Passed on run t16. The detector gives only the sign of the phase, so
       the loop can end on the farther of the two taps around one period.
       On the routed and extracted layout one fine step moves the line by
       30.4 ps at SS, 21.0 ps at TT and 14.3 ps at FF. The worst slot at the
       lock point plus that whole step is 26.2 + 30.4 = 56.6 ps at SS,
       24.2 + 21.0 = 45.2 ps at TT and 12.7 + 14.3 = 27.0 ps at FF, all
       within 83.3 ps, so the loop is kept as it is
   * - R13
     - In shift, top A clocks in slot 1 and top B in slot 4, so against one
       mean of all ``scan_clk`` sinks every functional port register of the
       top is about 1.25 ns early or late. Hold at those ports would fail by
       about 1.1 ns, and about 13,900 hold buffers would push the share to
       about 9%.
     - medium
     - Each top group is timed against its own generated clock in shift and
       the functional D pins are cut there. The chains begin and end at
       functional flops, with no head or tail flops, and the first and last
       flop of each chain go under ``[[timing.offset]]`` with the reason.
       An offset holds in every mode, so the project's port window check
       (``make check-port-window``) holds these 64 registers to the 37 ps
       port register window in func at SS, TT and FF. The flow's repair
       leaves shift-mode port hold alone.
     - Complete top sign-off (slack and clocks in shift), the port window
       check and the hold-share check.
     - passes on run t25 for the port windows: sign-off's clocks check holds every port register within its window in all modes (func at SS 35.2 ps against 37.0), with the scan port registers under [[timing.offset]], and setup in shift meets at SS, TT and FF. The same check misses the clock slew at 73 stream port registers (71.1 ps at TT against 60), which the route step moved onto distant leaves (open). On run t38 the port window check places the 64 listed registers from 13.8 ps before to 18.7 ps after the mean over SS, TT and FF
   * - R14
     - Top B held 22.6% of about 46,000 scan flops. The ``pp`` skid adds
       about 2,050 flops, which would take it to about 25.9%, over a quarter.
     - medium
     - The top's flops are split between top A and top B by count, not
       strictly by the band's halves.
     - Scan chain check on the stitched netlists.
     - passes on run t25: top A 22.2% and top B 22.9% of 45,537 scan flops, 32 chains within 0.78%
   * - R15
     - At the measured 122 mW per partition (about 8 W/mm2), each VDD bump
       feeds about 57 mA, and a mesh like the kit's reference on M8 and M9
       drops about 11% at the top against its 1.9% share.
     - medium
     - M8 and M9 sized from the measured power, roughly a quarter of each
       layer for each rail, with the sizing recorded in the runs.
     - Sign-off's ir at the top and the shift-workload IR check.
     - passes on run t25: sign-off's ir reads 1.42% on VDD and 1.22% on VSS with each partition at 90.65 mW, within the top's 1.9% (1.83% and 1.61% with the partition's share, within 2.4%)
   * - R16
     - The output budgets (300 ps ``pp_*``, 370 ps ``ex_*``) leave no room
       for the block's clock insertion if they count from the ``clk`` pin:
       with about 500 ps of insertion every output bit would miss by about
       270 ps.
     - high
     - No change. The interface gives every port budget against the mean
       clock arrival at the block's port registers, which is how a chip
       balances its tree to a hardened block, and the constraints count the
       budgets from there. The integration notes say so.
     - Sign-off's port budgets in func at SS and FF on the routed top.
     - open on run t25: with every budget counted from the mean arrival as a number in each corner's session, every input port path meets, and 5 of 2,087 output ends miss setup by up to 5.7 ps at SS (``pp_data[1000]``), where a region of the stream port registers' tree came 50 to 68 ps late after routing and 53 of them were moved to leaves near the mean. Run t18 met every port path in all modes at SS and FF
   * - R17
     - On a 337.6 x 270 um die the 50 um checkerboard has 7 x 5 sites, so
       one rail gets 17 bumps and no corner. A sheet model puts that rail's
       worst drop 1.15 times the old outline's, which takes the top's 1.9%
       to about 2.2%.
     - medium
     - The top's M8 and M9 are sized for the rail with fewer bumps, and the
       figure is taken from the real bump map.
     - Sign-off's ir at the top for both rails, and the shift-workload IR
       check.
     - passes on run t25: with the real 7 x 5 bump map, VSS with 17 bumps drops 1.22% and VDD 1.42%, within 1.9%
   * - R18
     - A mirrored partition's M5 pins land a few nanometres off the top's M5
       tracks unless its x position keeps the track grid.
     - low
     - The top's outline script places the mirrored partitions so that their
       pins stay on the top's tracks.
     - Router violations at the partition pins in the top's flow gate.
     - passes: no router marker at the partition pins on run t16, channel 4.008 um
   * - R19
     - The plan gives no pitch for the 1,029 east pins. At four tracks'
       pitch on M4 and M6 the 88 um band's end takes only about 800 pins.
     - low
     - The east pins are placed on M4 and M6 at two tracks' pitch.
     - Floorplan check (pin sides) and router violations at the east edge.
     - passes: at most four pins in any 0.6 um, no overflow at the die's edge and no router marker on run t16
   * - R20
     - The plan gives about 57 um of rows between the memories and the port
       edge. The core is 88.83 um tall and a register file 33.6 um, which
       leaves 55.2 um.
     - low
     - The specification derives the figure from the core.
     - Partition floorplan check and run p6 at 66.2%.
     - fixed in the specification
   * - R21
     - The current map that the partition's abstract is cut by does not exist
       when the top is built: only a sign-off run writes the current files,
       every run empties its folder, and a clean build makes the partition,
       its abstract and the top before any sign-off.
     - high
     - The map is a product of the partition's flow, a static analysis of
       its final database at the functional workload's power, and the top's
       flow depends on it.
     - A clean-checkout build and CI building the same top that sign-off
       judges.
     - passes on runs p12 and t25: the map is made by the partition's flow from its routed database before the final stage, and a clean-checkout CI run rebuilt the same partition and top (flow gates +9.7/+14.2 ps and -7.4/-3.4 ps, equal to p12 and t25)
   * - R22
     - An abstract whose supply pins are cut after the layout (4,037 VDD
       pins) matches neither the partition's GDS nor the hand-off, and a
       partition ECO would change the pins under a frozen top.
     - high
     - The partition makes its supply pins in its own final stage, as
       further pins of VDD and VSS on its own M6 strap shapes, grouped by
       region of the map with pins in proportion to each region's current.
     - Sign-off's macros, lvs and routing checks at both levels, the
       project's abstract check, and a region-by-region comparison of the
       top's injected current with the partition's map.
     - passes on runs p12 and t25: the supply pins (48 a net) are made in the partition's own stage and every view is written after it; sign-off's macros, lvs and routing checks pass at the partition (p12) and its macros and grid checks at the top (t25), and the abstract check passes. The top's lvs check outgrows the machine and has no verdict (open, 'tool:' row)
   * - R23
     - The move of the memories was judged with the layout tool's solver,
       which read 2.41% where sign-off read 2.80% on the same abstract.
       Scaled alike, the turned map's 1.87% on VDD is about 2.17% at the top.
     - high
     - Before the floorplan work, sign-off's power and ir checks are run on
       the existing top with the turned map and the memories counted once.
     - Sign-off's ir at both levels on the new layout.
     - passes: sign-off's ir on t19 with p8's current map turned to the port edge and 90.6 mW a partition read 1.41% VDD and 1.23% VSS, and on the laid-out move 1.15% and 1.25% (t20) and 1.42% and 1.22% (t25)
   * - R24
     - The plan's power and IR figures still carry the memories' power
       twice: 31.5 mW of estimates were added on top of the memories'
       Liberty power, so a partition is about 91 mW, not 122 mW.
     - low
     - The limits count each memory once, the specification restates the
       figures, and the runs say which figures were taken under the old
       count.
     - The partition's recorded sign-off under the corrected limits.
     - passes on run p8 (power and ir alone): 90.6 mW for a partition under
       the corrected limits, against 122.1 mW before; the specification and
       the runs restate the figures
   * - R25
     - The shift-workload IR uses the functional current map, in which the
       memory row draws most current, while in shift the memories are idle
       and the flops in the lanes draw it.
     - low
     - The shift-workload script uses a map of its own, or equal current per
       strap piece.
     - The shift-workload IR script on the new layout at both levels.
     - passes on runs p12 and t25: the shift-workload script feeds each partition by a shift map of its own and reads 0.60 mV (VDD) and 0.57 mV (VSS) on the partition and 0.51% (VDD) and 0.55% (VSS) at the top at 1.25 times, against 3%
   * - R26
     - The partition's abstract has 48 supply pins a net. Sign-off's lvs at
       the top traces each pin of a hardened block as a terminal of all the
       block's metal that it joins, once for each of the four instances, so
       the whole top sign-off outgrew the machine on t20 and t25 and lvs
       alone reached 49.0 GB.
     - high
     - One supply pin a net, holding the same strap pieces; the strap metal
       and the top's vias stay. The top's shapes over each partition go no
       lower than M6, the plates of its supply vias on the partition's pins.
     - Sign-off's lvs alone against the pin count on t25's layout, the
       over-partitions check and its bad case, the top's whole recorded
       sign-off.
     - passes on runs p13 and t27: with one pin a net the top's lvs alone
       peaked at 9.4 GB and passed (13 pins: stopped at 42 GiB; 48: 49.0 GB),
       and the top's whole sign-off ran on the machine at four threads; the
       top draws nothing below M6 over any partition
   * - R27
     - After routing, a region of the pp port registers' tree came 50 to 68
       ps late on t23 to t25 (four leaf buffers fed from a branch that ran
       110 um east and back). Moving registers one by one onto far leaves
       cured their clocks but gave those leaves 71.1 ps of clock slew at TT
       (limit 60), and the output setup still missed by 5.7 ps.
     - high
     - A late or early leaf moves whole onto another leaf buffer's parent
       net within 30 um, and single registers move only within 25 um; the
       port registers are clocked 10 ps late, the middle of their window.
     - Sign-off's slack and clocks checks on the rebuilt top.
     - partly on run t27: no register moved alone, the pp stream's output
       setup passes at SS (+5.4 ps at the gate) and t25's 73 slew misses at
       the port registers are gone; but the route step also moved 24 leaves
       whose registers lay inside their window, and sign-off found 96 pp
       port registers up to 61.0 ps from the mean (limit 37) and 61 of them
       at 60.1 to 63.0 ps of clock slew at TT (open, listed)
   * - R28
     - The route step's repair read the top's setup 60 ps worse than the
       one-corner gate (t25), because its constraints carried port budgets
       from the placement's clock arrivals and, with both corners in one
       session, counted them from a derated reference register. Corrected
       for the derate, the shared tree of that register and some port
       registers still gave those paths credit that sign-off does not (64.6
       ps at in_ready on t26).
     - high
     - The route step reads the constraints again after extraction, the
       budgets are corrected by the reference register's distance from the
       mean, and a routed repair stage times one corner a session with the
       budgets as numbers: setup at SS, then hold at FF to 12 ps.
     - The flow's gate and sign-off's slack on the rebuilt top.
     - passes on run t27 for the functional mode: the flow's gate reads +5.4
       ps setup and +12.2 ps hold, and sign-off's func slack passes at SS, TT
       and FF. Capture mode's test budgets at the ports are not in the
       flow's constraints, and sign-off found hold there 5.4 ps short at FF
       (open, listed)
   * - R29
     - Top B's shift slot came 110.6 ps early at SS on t25 (limit 83.3 ps):
       its tree is about 87 ps shallower than a partition's top branch and
       inner tree together; top A's 68.5 ps.
     - medium
     - Buffers on the delay line's slot input of top A's and top B's bypass
       multiplexers (57 and 105 ps at SS), which capture and the functional
       clock do not pass; make signoff runs the top's sign-off only with
       the taps of the rebuilt layout.
     - The stagger script at SS, TT and FF on the rebuilt top.
     - passes on run t27: every slot within 32.4 ps of its place at SS, TT
       and FF (top A +6.6, +18.4 and +17.1 ps; top B +19.0, +14.7 and +18.3
       ps), high times 50.2% to 50.9%; taps 12/0, 32/5 and 56/0 generated
       from t27
   * - R30
     - The repair after global routing took the ``pp_ready`` input buffer
       out and hung an OA21 of the ready logic on the port itself (t27);
       sign-off's port buffer check failed.
     - medium
     - Placement keeps each ready port on its one input buffer and marks
       the port net so that no later repair changes it.
     - Sign-off's electrical check on the rebuilt top.
     - passes on run t33 (sign-off's slack, clocks and electrical checks)
   * - R31
     - The route step moved port register leaves that lay inside their
       window onto other parent nets, up to 51 ps late once routed, and
       sign-off's port skew failed at 90 to 96 registers (t27).
     - high
     - The route step keeps the routed tree as built; the port clock
       script runs only at the clock tree step.
     - Sign-off's clocks check on the rebuilt top.
     - passes on run t33: the stream port registers lie 2.0 ps before to
       15.3 ps after the mean at SS, and sign-off's port skew passes
   * - R32
     - Clock slew up to 70.4 ps at TT against 60 ps: u_part1's six lockup
       latches on one buffer beside an earlier net's driver, and the 29
       stagger loop registers on the delay line's root net (t27).
     - medium
     - A leaf buffer among the lockup latches. A buffer of their own for
       the loop's registers was tried and taken back, because it also
       clocked the phase detector late (runs t36, t37).
     - Sign-off's clocks check on the rebuilt top; the stagger script's
       detector rule.
     - partly: the latches pass on run t33; the loop registers are open
       (listed)
   * - R33
     - A hold repair in a session of the fast corner alone sees no setup at
       SS, and broke it on every run where it had something to mend (t30
       -151.0 ps, t32 -126.7 ps, t34 -132.5 and -574.5 ps). Capture mode's
       port budgets cannot stand in the flow's constraints, where the test
       clock's mean arrival reads 1,462 ps at SS (t27).
     - high
     - The routed repair stage repairs setup at SS alone; hold stays with
       the route step's two-corner repair. The flow's gate reads the
       flow's constraints and each of sign-off's modes, setup and hold, at
       SS and FF.
     - The flow's gate and sign-off's slack on the rebuilt top.
     - passes on run t38 at the gate in every mode, shift hold included
       (+28.8 ps at SS, +12.2 ps at FF) once the gate counts the group
       clocks' port delays from their mean arrival as numbers; capture hold
       passed in sign-off on t33
   * - R34
     - Flat timing read the partitions' path from check stage 8 to
       ``chk_flag`` at -1.1 ps at SS (t27 with p13), where the partition's
       own sign-off passes: the layout tool took the inputs of the full
       adders that constant registers feed as switching together, which
       sign-off's timer does not.
     - low
     - Flat timing times each gate input alone, as sign-off's timer does.
     - The project's flat timing on the rebuilt top and partition.
     - passes on run t38 with p13 in every mode at SS and FF
   * - R35
     - The ready paths from ``pp_ready`` leave little setup margin: 91 um
       of wire from the pin along the channel between u_part2 and u_part3,
       then a tree over 2,048 hold multiplexers along the band. Sign-off
       read -3.3 ps at SS on t33 where the gate read +4.0 ps, and the
       gate's reading moved between -11.8 and +2.4 ps over layouts with
       small differences (t33 to t38).
     - high
     - Not fixed. Per-slice copies of the ready logic, which take a level
       of the tree off the path, are the next step.
     - Sign-off's slack on the rebuilt top.
     - passes in sign-off on t39 (+1.7 ps) and t40 (+5.2 ps on the
       ``pp_ready`` path, +3.8 ps worst); the margin stays thin
   * - R36
     - Steps after the clock tree took its nets over the slew limit: the
       port clock step moved registers onto a far leaf, the repair's
       legalisation stretched leaves of about 60 port registers along the
       port strip, and the routed lockup tap step routed a branch net of
       clock gates again. Sign-off read 107.4 ps at TT at 95 register
       clock pins (t39).
     - medium
     - Each of these steps holds the clock pins of the nets it changes to
       the tree builder's aim at SS, four fifths of the limit by estimate
       and nine tenths extracted, and takes back a move over it; the clock
       tree stage splits every net over the aim before and after its
       repair.
     - Sign-off's clocks check on the rebuilt top.
     - partly, on run t40: every register clock pin but the stagger loop's
       within 48.0 ps at SS and 40.4 ps at TT in sign-off; the loop's 22
       registers over the limit remain (R32, listed)
