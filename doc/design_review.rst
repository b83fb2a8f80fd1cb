Columbine-HB design review
==========================

The plan of record was reviewed before any design work, with nothing but the
requirements and the plan as input. Concrete cases were worked through it
step by step (area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards), and only faults that could be shown with a failing case were
reported. The plan was then fixed, and the design specification follows it.
A second review of the fixed plan added R9. R10 was found later by the
testbench, in the interface rather than the plan.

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
       register and read pointer (418 ps for ``pp_ready``, 348 ps for
       ``ex_ready``). Registered copies of the readies feed the advance
       root.
     - Top-level testbench runs ``backpressure`` (ready toggling every
       cycle, one stream stalled for hundreds of cycles while the other
       runs, both stalled, every beat compared with the model) and
       ``workload`` (``pass_cycles`` at full rate).
     - passes: the ``backpressure`` and ``workload`` runs. After
       placement the export port got a two-entry skid, so ``ex_ready``
       reaches only the registers beside its pin. ``pp_ready`` still
       misses setup at the top (open)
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
     - passes on the top's placed netlist: 32 chains within 0.6% of their
       mean, groups from 14.8% to 20.7% of the scan flops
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
     - stagger simulation passes at SS and FF. On the top's clock-tree
       database the phase detector is clocked about 400 ps after the
       line's input, which moves the lock point (open)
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
       ``tests/scanrule`` fails as it must. Pulse width in shift not yet
       signed off at the top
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
     - partition routed at 65.5% on an outline redone from its placement.
       The top's band had to grow for routing (open, see the README)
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
     - partition: sign-off's ir failed at 1.36%, passes by the grid's own
       solve at 0.37% after a denser grid. Shift workload: 1.09% over
       both levels on the top's clock-tree database. Top ir not yet run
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
     - stagger simulation passes: from the start tap the loop locks at
       both corners, and a start at the wrong end of the range fails. On
       the layout it is open with R4's detector skew
   * - R10
     - Found by the testbench. The interface said that a word taken on the
       first three clock edges of a reset is dropped. The input stage sees
       the reset only after its two-flop synchronizer, so a CONFIG word
       taken then still writes its entry.
     - medium
     - The interface now says that such words, and CONFIG words taken up
       to 8 cycles before ``rst_n`` falls, may or may not act, and that you
       write that configuration again after the reset.
     - Testbench runs ``reset`` and ``mixed``, whose model treats those
       words as undefined.
     - passes
