.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

==============================
MACKAY-EMU design review
==============================

1 Findings
==========

The plan was reviewed twice before design work, each time from the requirements
and the plan alone. The first review worked ordinary operation (O), limits,
errors and mode changes (L) and the budgets (B) through the design. The second
worked six cases of its own (R1 to R6). A later review of the routed block, read
as a hand-off, found two faults in the netlist and the scan structure (H1, H2),
which changed the design after its first freeze. A review of release 1.0, its
constraints, routed netlist and records, found three more (H3 to H5), and a
review of release 1.1 three more (H6 to H8). A review of the change of
release 1.3, made in metal on the spare cells of release 1.2, found four more
(H9 to H12), and the clock tree of release 1.2 gave one more (H13). A
review of the plan of release 2.0, the 125 MHz speed grade of release 1.3,
against the requirements, the specification and the project found five more
(H14 to H18). A review of release 2.0 as built found five more (H19 to H23),
and a review of the plan of release 3.0, the wide-swath derivative built beside
the grade from one tree, found two (H24, H25). A review of release 3.0 found
two more in the derivative's power miss (H26, H27), and a review of the plan
of release 3.1, which brings that figure within its target, found five (H28
to H32). A review of releases 2.1 and 3.1 found three faults in the resets
against the clock crossings (H33 to H35) and the grade's utilization over its
goal (H36). Releases 2.2 and 3.2 left one synchronizer outside its wrapper
(H37), and the derivative's layout of release 3.3 showed its hold cells
resting on the tree's balance of one gated branch (H38). The table below gives each failing case, its severity, the fix and the bench run,
assertion or flow run that covers it. Bench runs are named by their plusargs (``test=NAME``).

======  =========================================================  ========  ============================================================  ==========================================
ID      Failing case                                               Severity  Fix                                                           Covered by
======  =========================================================  ========  ============================================================  ==========================================
O1      A blank carried as -32768 through the filter leaves as     serious   The blank travels as a flag, enters the history as zero,      test=gaps, test=fullscale
        -32767, so the readout never sees it, and it spoils the              and is written as -32768 in I and Q after saturation.
        next TAPS-1 outputs.
O2      Samples still in the pipeline at the swap are written to   serious   Every sample carries its PRI parity from the gate; the        test=workload, test=windows; bank
        the new bank.                                                        writer selects the bank from it; extents close behind the     assertion in mackay_sram_strip
                                                                             last sample.
O3, L3  The strobe-cycle sample is gated with the old window and   serious   The gate uses the configuration being applied for the         test=apply
        offset, or the sample before it is filtered with new                 strobe-cycle sample; the operand stage keeps the old
        coefficients.                                                        coefficients for the sample before it.
O4, L4  Writes land one edge late and meet the first read; one     serious   One word register per beam, every held half word written      test=windows; read/write assertion
        word register cannot flush four held half words in time.             in one cycle, input registers at the pins (edge 6), first     in mackay_sram_strip
                                                                             read at edge 7.
O5      Latency 11 against a fixed arming offset of 12.            serious   Latency exactly 12 on every line, cut lines included.         every run (latency assertion); goals
                                                                                                                                           bench_min and bench_max of
                                                                                                                                           strobe_to_bin_cycles
L1      A commit in flight when ``rst_n`` falls is never           serious   Staging writes never stall; the fabric domain drops the       test=compute_reset, test=registers
        acknowledged and stalls the bus.                                     request on the seen compute reset, counts it abandoned and
                                                                             refuses commits with ERROR; the compute domain takes a
                                                                             request only after seeing it low.
L2      ``ahb_hresetn`` clears the staging copy while the compute  serious   A transfer register that the fabric reset does not clear.     test=fabric_reset
        domain captures it.
L5      The AHB slave answers while still in reset after a         serious   ``ahb_hresetn`` resets the slave directly, with recovery      test=fabric_reset; test=compute_reset
        two-stage synchronizer.                                              and removal timed.
B1      Unenabled stage registers cap gating at 87.7% and keep     serious   Every stage loads only with its valid bit; the readout        clock-gating script; power runs
        the readout datapath running in idle.                                datapath loads only for a present beam.
B2      Registers at the SRAM pins miss SRAM input hold by about   serious   SRAM clock pins clocked about 0.8 ns ahead of their pin       post-tree hold report through the SRAM
        0.8 ns.                                                              registers; delay cells for the rest.                          inputs, both corners
B3      The size table undercounted the flops.                     minor     Table recounted.                                              first synthesis, per-unit counts
B4      The planned outline gave 50.8%, not 52%.                   minor     Outline derived from the measured area at 52%.                floorplan check in CI
R1      Filter history carries the previous PRI's echoes into      serious   The history restarts at each beam's first accepted sample     test=windows
        the first bins of a line.                                            of a PRI.
R2      Gap bins repeat the last merged value.                     serious   Gap bins carry zero data.                                     test=gaps, test=fullscale
R3      A short compute reset between two hclk edges blocks        serious   The compute-reset status is a synchronizer that the reset     test=compute_reset
        later commits.                                                       clears asynchronously.
R4      No rule picks the crossfade pair when three or four        serious   Lowest adjacent pair of present, unblanked beams, else the    test=crossfade
        beams cover a bin.                                                   lowest such beam.
R5      The crossfade weight has no defined start, limit or        serious   Zero at the pair's first overlap bin, stepped on every        test=crossfade, test=fullscale
        behaviour across blanks.                                             overlap bin, saturating at 32768.
R6      Samples beyond bin 2047 overwrite the start of the line.   serious   Such samples are dropped and counted; the extent ends at      test=windows
                                                                             bin 2047.
H1      TAPS = 7 was chosen against 32,000 by synthesized count,   serious   TAPS = 6 and TAPS = 7 built through routing with the same     runs route_8 and route_9 (sizing record);
        but the estimate counts placed cells: 35,010 placed, 9%              scripts; TAPS = 6 places 31,779 and is set. The outline       goal die_area_um2; floorplan check in CI
        over.                                                                shrinks with the netlist at 52%.
H2      Chain 7 holds all 1,212 hclk flops against 677 on each     serious   Six chains on clk and two on hclk, each clock's chains        floorplan check in CI (chain clocks,
        clk chain, so every shift takes 1.79 times as long.                  balanced to one flop; the longest is within 10% of the        balance, 10% bound); scan shift check
                                                                             mean.
H3      The constraints set no maximum transition, so only the     serious   A bound of 1.0 ns on every net in both modes and at every     run eco_1 (ECO record); sign-off of
        Liberty default of 2.5 ns bounds an edge. At the slow                corner, closed by an ECO of buffers on the routed             release 1.1 with max_slew_ns = 1.0 and
        corner 1,189 pins of release 1.0 are over 1.0 ns, the                database of release 1.0 (release 1.1).                        the frozen table on release 1.0
        worst at 1.70 ns.
H4      The README named release 1.0 by a tag that the             minor     A release is named by its commit.                             README, release records
        repository does not hold.
H5      The run records gave the verdict lines but no timing       minor     Each record of a whole run quotes the worst setup path of     records signoff_4, release_1, eco_1,
        paths.                                                               func at the slow corner, the worst hold path of func at       release_2
                                                                             the fast corner and the worst setup paths of shift, each
                                                                             with its clock tree part, and the worst transitions.
H6      On the routed layout of release 1.1 the flow's own timing  serious   The flow's estimates and stage reports take sign-off's wire   power recovery record, section 3:
        read +1.424 ns of setup slack where sign-off read +1.128             values: capacitance times 1.12 at the slow corner and 0.88    endpoints of release 1.0 and 1.2 against
        ns. The flow scaled no capacitance by corner and gave                at the fast one, vias at the LEF's 20 ohm. No step spends     sign-off
        each via a tenth of the LEF's resistance, so it was up to            setup slack for power.
        0.34 ns optimistic at the slow corner and 50 ps at the
        fast one.
H7      The layout picture draws only the cells that carry a       minor     Every placed standard cell is outlined in grey under the      make picture and make picture-tree on
        unit's name, about 22% of them, so the clock tree, repair            unit colours, spare cells in blue, and a second picture       release 1.2
        and ECO buffers and unnamed logic do not show.                       draws the clock tree by level.
H8      The ECO put a buf_1 on an SRAM read-data branch within     minor     Release 1.2 has no ECO: the flow's repair meets the bound     worst setup path of release 1.2 in its
        its 10% slew margin, and that branch became the worst                before the clock tree, ahead of timing repair. An ECO of      release record
        setup path of release 1.1, 51 ps under release 1.0.                  slew is to leave out or size a buffer on a path within its
                                                                             margin of the worst slack.
H9      A blanked bin that follows a zero gap bin is never         serious   The output registers also load for a blanked bin and          test=gaps of release 1.3 (also run alone
        loaded, because the output registers load only for a                 whenever the port shows both sign bits set, which of the      as test=blank_marker), with both orders
        merged bin or for ``rc_tvalid`` with ``rc_tuser`` low. A             gap data only the marker has. Three registers on the gated    of marker and zero gap bins and a marker
        marker on the last bin of a line stays on the port                   clock of the readout's control flags carry the blanked        ending a line that is followed by an
        through the uncovered bins that open the next line,                  flag from edge 9 to edge 12.                                  uncovered bin
        because ``rc_tuser`` is high under it.
H10     The scan-chain, clock-gating and placed-design checks      serious   The checks tell a used spare flop by its connections or by    make test-checks: each check seen to fail
        know spare flops by the name ``spare_*``, which the                  the list of used cells that the ECO writes.                   once on a bad input, such as a used spare
        frozen check forbids changing. A spare flop used as a                                                                              flop left out of every chain
        register would stop the chain walk and drop out of the
        gating share.
H11     An ECO sign-off configuration that reuses the synthesized  serious   The patched copy of the RTL is synthesized on its own, and    sign-off of release 1.3 (configuration
        netlist of release 1.2 fails equivalence and the                     the ECO writes its own DEF and GDS under ``build/eco/``. The  mackay_emu_eco): equivalence and frozen
        gate-level testbench on the new rule. ECO views written              routed DEF of release 1.2 is kept as a copy under             checks
        over the DEF of release 1.2 destroy the frozen start.                ``build/eco/start/``, where the ECO's views cannot overwrite
                                                                             it.
H12     A spare flop hung 300 um from a buf_2 leaf that already    serious   Each spare flop joins a leaf of its gated clock within 154    sign-off of release 1.3: clock slew and
        drives eight sinks breaks the 150 ps clock-pin slew at               um that has at most seven sinks: leaves of 5, 5 and 3 sinks   fanout; clock-pin slews of 52 to 104 ps
        the typical corner and the fanout of 8. The ECO may                  take one each. No spare buf_2 had to become a new leaf.       in run eco_2
        neither add nor resize a buffer.
H13     The clock tree of release 1.2 reaches the registers        minor     None in the layout of release 1.2. The run record of the ECO  run eco_2, section "Clock spread and
        through up to ten levels, with insertion delays from                 gives where the spread between the gated branches comes       hold"
        1.23 to 2.26 ns at the slow corner, and the routed hold              from, and whether the new clock connections of the spare
        cells rose from 130 to 769.                                          flops meet hold without a new cell.
H14     The own power runs started the testbench without a         serious   Every testbench run of the own checks takes the clk period    ``make power`` at 8 ns against the
        period, so it ran at its default of 10 ns. Release 1.3's             from ``design.json`` (``+period_ns``). The power check        sign-off command's power figure (run
        19.66 mW then passes the grade's 25.4 mW whatever the                holds 25.4 mW, the energy per cycle of release 1.2's          signoff_10); ``make test-checks``: a full
        block draws at 8 ns (about 24.6 mW by scaling), and the              20.30 mW at 10 ns, and fails where the constraints or the     load of 28.14 mW fails, and so does
        power check still held 20.30 mW.                                     activity give a clk period other than ``design.json``.        activity at 10 ns
H15     The lock holds the testbench of release 1.3 and the        serious   An earlier release is rebuilt by ``make signoff`` in a        rebuild of ec615f4 as the README gives it
        grade's limits, which commits ec615f4 and 0e58236                    clean clone of its own commit, in a folder of its own:        (run rebuild_1)
        predate, so an earlier release signed off beside today's             releases 1.2 and 1.3 from ec615f4, releases 1.0 and 1.1
        locked files fails the lock check.                                   from 0e58236.
H16     Port budgets scaled with the period (45%, 50% and 40% of   serious   The budgets stay those of the 100 MHz block: ``rx_*`` 4.5     sign-off sdc check against the locked
        8 ns) give input delays of 3.6 and 4.0 ns and an output              ns, ``tg_*`` 5.0 ns, ``rc_*`` 4.0 ns, ``ahb_*`` 11 ns.        budgets; func port slacks at the slow
        delay of 3.2 ns, which hand the block 0.9, 1.0 and 0.8               Release 1.3's ``rc_*`` clock to output of 3.09 ns at the      corner (run signoff_10)
        ns that neighbours whose delays do not shrink with the               slow corner fits the 4.0 ns that remain at 8 ns.
        period cannot give up.
H17     A read-data register moved to its SRAM pin gains about     serious   The SRAM clock, the read-data registers and the edge-9        ``make read-stage`` at 8 ns: setup slack
        0.7 ns on the read (no 0.49 ns capacitance buffer, a                 transport are budgeted as one chain over two cycles. Each     of the read into and of the transport out
        setup of about 0.15 ns in place of 0.475 ns), but the 88             read-data register is placed beside its ``A_DOUT`` pin on     of every read-data register, hold at the
        fF wire that the buffer drove moves into the edge-9                  an unbuffered net, and the SRAM clock pins lead the other     SRAM pins at the fast corner (on the
        transport to ``mix_difference``, already the worst path              registers by 1.6 ns at the slow corner. The read-data         extraction of run signoff_10); sign-off
        (+1.504 ns at 10 ns, about -0.5 ns at 8 ns). No stage can            registers and the edge-9 parity and half-select registers     setup at the slow corner (run signoff_10)
        be added: the latency is exactly 12 cycles, and the first            are clocked 0.8 ns ahead of the rest, so the read and the
        read must follow the last write.                                     transport have 8.8 ns each. The transport nets out of the
                                                                             read-data registers route on Metal4 and Metal5. RTL
                                                                             changes only move logic between existing stages.
H18     The release bar asked for SIGNOFF PASS with nothing        serious   The 8.0 ns period stays in the limits and falls under the     release run release_5 on a clean clone  
        open, while a target that three different, well-founded              same rule as every target. A miss after three attempts is     of commit b15ff36, SIGNOFF PASS with    
        attempts have missed is listed and the work goes on. No              listed in ``signoff/pending`` and the README with its best    nothing open                            
        rule ended the work on the period.                                   figure and cause, the release run ends in SIGNOFF OPEN with
                                                                             only those rows open, and the README says that the grade is
                                                                             not signed off.
H19     The grade lists the filter's 600 operand and product       serious   The operand and product registers are packed vectors, so      sign-off rtl check of both blocks with no
        registers under ``[[retimed]]``, though synthesis kept               synthesis names each flop as the check reads the RTL (for     ``[[retimed]]`` entry: all 5,584 and
        them under their RTL names. The check reads an unpacked              example ``u_fd_filter.operand_q[64]``). The entry is gone     5,654 registers paired; 580 and 581
        array as one flat vector and synthesis names the flops               from both configurations.                                     points rest on its random runs (filter
        by element and bit, so they were never paired.                                                                                     products and the words they feed)
H20     In the shift mode the reset reaches                        serious   The compute and fabric resets are built as trees after        ``make reset-report``: recovery and
        ``u_readout.rc_tdata[29]`` through its scan mux and                  global placement: clear pins in clusters of at most eight,    removal in both modes at the slow and
        twenty repeaters of sizes 1 to 8 (5.83 ns against 8 ns),             five levels of buffers at the clusters' centres, sized for    fast corners, on sign-off's extraction
        built by repair rather than planned.                                 0.2 ns of slew, repeaters every 600 um, the scan mux beside   (release records of both blocks)
                                                                             the root, held from repair.
H21     The clock's own branch of the grade reaches its 122        minor     The 122 sinks are 95 clock-gate pins and 27 flops; the flops  wide-swath run record, clock tree
        registers through 4 to 11 levels, from 1.13 to 2.87 ns.              lie within 0.11 ns at 10 to 11 levels, padded to wait for     section; ``make clock-spread`` of both
                                                                             the SRAM pins and read-data registers, which lead by 1.6 and  blocks
                                                                             0.8 ns and stand up to 2.7 mm away. The levels of both trees
                                                                             are planned from the leads of each block.
H22     Two mutants survive: the lost resets of the compute-side   minor     The ``compute_reset`` run applies the reset while each        sign-off mutants check of both blocks;
        request synchronizer and of one SRAM's read-done flag.               register holds a one and checks what follows. Both still      the bench's README gives the reason of
                                                                             survive, as neither can change a port (the synchronizer       each survivor
                                                                             stage reloads zero at the first edge; the read-done flag's
                                                                             register is reloaded before any read uses it).
H23     Synthesis gave 24,823 cells and then 24,268 after a        minor     No input's text moves the netlist: the two figures came       ``make test-synth-comments``: the
        change to comments in the constraints.                               from the run that keeps the units apart and the flat run.     netlist from constraints with their
                                                                             Synthesis now fails where a constraint cannot be applied,     comments changed equals the committed
                                                                             which it only warned of before.                               one; a comment that swallows a command
                                                                                                                                           and constraints that cannot source
                                                                                                                                           their shared part both fail
H24     The testbench and model of release 1.3 are locked, while   serious   The locked copies are withdrawn with release 3.0. Release     the transcript of release 2.0's bench on
        the derivative needs a bench that reads its sizes from               2.0's bench was run on the grade's RTL before the first       the grade's RTL (bench reference run
        the package and names its own top, so the first such                 change and its transcript kept; the grade's twelve runs       record); the lock check of both blocks
        commit would fail the lock check for both blocks.                    keep every check that it made.
H25     The release bars allow nothing open, so a listed miss or   serious   A block that passes is signed off under the release bars; a   release run of both blocks (release
        a ``tool:`` row could never give SIGNOFF OPEN under them.            block with listed rows is run without them and must give      record of release 3.0)
                                                                             SIGNOFF OPEN with only those rows open, and the README says
                                                                             which block is not signed off and why.
H26     The derivative's power miss of release 3.0 rested on       serious   The full load is split by kind of cell, domain and unit       power split of wide_10 against release 1.3
        three layouts that changed only the leaf slew aim and the            against release 1.3 and the grade: the tree's cells stood     and grade_9; attempts power_4 and wide_11,
        slew repair's margin. The tree's buffers, root and lead              1.38 mW over release 1.3's. The derivative's leaves and the   routed and measured (wide power record,
        build, about 1.1 mW over release 1.3's tree, were never              buffers behind its clock gates are resized after the build    sections 1 and 3); ``make power``: 20.18
        tried.                                                               to the smallest cell within the tree's slew aim.              mW
H27     The per-unit comparison counted only cells named by unit   serious   Every cell is counted by kind, the ``hclk`` domain is kept    ``make power-split`` and
        and scaled the grade by 0.8 with ``hclk`` in it, so it               apart at its own 50 MHz, and logic is attributed to units by  ``scripts/power_compare.py`` (wide power
        hid where the logic's power goes.                                    its fan-out.                                                  record, section 1)
H28     A split by name cannot show the datapath, since most       serious   Logic takes the unit of its nearest fan-out registers, SRAM   wide power record, section 1 (rule and
        logic cells carry no unit's name.                                    pins or ports, by majority one level nearer. Tree, repair,    tables)
                                                                             hold and reset buffers stay apart by kind.
H29     A comparison with the grade alone hides the tree that      serious   Release 1.3, the same function at 10 ns and the basis of the  rebuild of ec615f4 (19.66 mW) and its
        both blocks of release 2.x carry.                                    target, is rebuilt and split as the second reference. The     split (wide power record, section 1)
                                                                             grade's own run also toggles its datapath 13 to 17% less per
                                                                             cycle.
H30     The estimate's offset from the routed figure moves with    minor     The offset of wide_10's own clock-tree database is split by   ``make stage-power`` and the split of
        the tree and the placement.                                          kind (1.12 mW in the tree's switching power). Tree changes    wide_10's clock-tree database; attempts
                                                                             are judged on the internal power, which agrees, and every     power_4 and wide_11 (wide power record,
                                                                             attempt is routed and measured.                               sections 2 and 3)
H31     The figure could be lowered by changing the workload run   serious   Each power record prints the run's clk cycles, samples        ``make test-checks-power-activity``: the
        or the span that power prices.                                       accepted and input toggle rate, read from its activity file.  run with 2,000 quiet cycles added fails
                                                                             The power check fails where they differ from the reference    the power check
                                                                             runs of releases 2.2 and 3.2.
H32     A routing gate on the estimate would leave the miss with   minor     Every aimed attempt is routed and measured, whatever its      wide power record, section 3; run table
        no routed layout but wide_10.                                        estimate, and the best routed database is kept.               (power_4, wide_11)
H33     A commit pending at a compute reset shorter than an hclk   serious   The compute side arms only once the fabric has answered its   test=compute_reset, short pulse steps;
        period is applied after the reset while the fabric counts            reset through the link and the request has then been seen     sign-off crossings
        it abandoned: the request synchronizer resets low, so the            low; the request synchronizer resets high.
        compute side arms without a low request.
H34     Either reset restarts one end of the status handshake, so  serious   Both ends restart together: the compute end is held while     test=compute_reset and
        two transitions can stay in the loop: copies younger than            not linked and while the fabric is in reset, the fabric end   test=fabric_reset, counter copy steps
        2 hclk cycles, and a copy taken while the snapshot                   with its request raised; every copy waits for its own
        changes.                                                             acknowledge.
H35     The asynchronous assertion of the compute reset drives     serious   The fabric sees the compute reset only through a two-flop     test=registers, transfer reset steps;
        hclk logic, the commit response and ahb_hrdata with no               synchronizer of the link level; a read returns what was held  sign-off crossings and slack
        synchronizing register and no timing.                                after its address-phase edge.
H36     The grade routes at 53.24% against the 52.12% that the     serious   Both blocks carry the utilization goal. Tie cells shared,     sign-off goals; grade utilization record
        outline was sized for, and no limit bounded the figure.              smaller reset trees, grade clock leaves resized, slack
                                                                             recovered; the grade's 52.75% (release 2.3) stays a pending
                                                                             row.
H37     The compute reset link's level enters the hclk domain      minor     The two stages are an instance of mackay_sync with its reset  make equiv-base against 9619ec6 and make
        through two inline flops, outside the synchronizer                   held inactive; the crossing constraints list the wrappers'    equiv; sign-off crossings, structure
        wrapper, and the constraints name them apart.                        first stages alone.
H38     The same netlist under new names built the derivative's    serious   The derivative clocks the transfer register 0.2 ns ahead of   sign-off slack; routed hold cells in the
        transfer branch 0.18 ns after the staging registers, and             the tree (TRANSFER_CLOCK_LEAD), built as skew.                synchronizer wrapper record
        hold repair padded 333 of its 516 inputs: 488 hold cells
        against 380.
======  =========================================================  ========  ============================================================  ==========================================
