Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in
it. Each row below is a fault they showed with a concrete case, the fix now in
the specification, and the bench run or flow run that covers it. Rows R1 to
R13 come from the first review of the plan. Rows S1 to S5 come from a second
review of the plan. Rows C1 to C5 come from a review of the changes made
since (six lanes, the report queue, synchronized reset assertion, the back-end
register set, the measured-offset flags and the calibration cancel). Rows H1
to H5 come from a review of the changed clock plan for release 1.1 (the SRAM
clock arrival and the scan chain order in the specification's clock tree and
test sections). Rows E1 to E8 come from a review of the spare-cell and ECO 1
plans for releases 1.2 and 1.3 (the specification's floorplan and engineering
change sections) and of the scripts that carry them out. Rows G1 to G9 come
from a review of the plan for the 1.6 GHz grade (the specification's section
on it) against its first layout. Rows D1 to D7 come from a review of the plan
for the rectangular derivative (the specification's section on it) against
its placement study, and from the trace of release 1.4's routed hold repair.
Rows W1 to W7 come from a review of the plan for the wide-memory derivative
(the specification's section on it, memories and floorplan) against its RTL,
its placement study and its first routed layouts.
Bench runs are named
as ``+test=NAME`` of the top-level testbench.

=====  ===========================================  ========  ==========================================  ===========================
id     failing case                                 severity  fix                                         test or run
=====  ===========================================  ========  ==========================================  ===========================
R1     Last comb offset, ``rpt_ready`` high. With   serious   The two tracker memories are addressed      ``full_load``: latency bound
       both tracker memories at one address each              apart (unwrap state per antenna and         and two-cycle spacing of the
       antenna needed five single-port accesses,              offset, phases per antenna) and read and    words of a symbol, checked at
       so antenna 31 left about 115 cycles after              written in parallel. The first-path unit    the ports; assertion in the
       its fit result, against 32.                            issues one antenna every 2 cycles on a      tracker RTL
                                                              tracker credit.
R2     A calibration write lands between pass 0     serious   AXI calibration accesses wait until no      ``cal_midsearch``
       and pass 1, so one symbol's hypotheses use             search runs. The write takes effect from
       two phasors and the lobe fit sees a false              the next search.
       phase step.
R3     A core reset idles the sequencer, which      serious   Every clock-gate enable is ORed with its    ``core_reset``; four-state
       closes the unit gates, so gated valid flops            domain's reset. Minimum reset width is 4    run with no unknown control
       never see the synchronous reset and fire               cycles.                                     output after reset
       stale data.
R4     ``rst_n`` falls just after an edge. The      serious   Ready and valid outputs are gated by the    ``core_reset``,
       port's ready flop clears only at the next              registered internal reset, and the          ``axi_reset``: no handshake
       edge, where a beat is taken and then lost.             internal reset is itself synchronized       while a domain is in reset
                                                              (S3), so no transfer is accepted by logic
                                                              that is in reset.
R5     ``rpt_ready`` low for 30,000 cycles: the     serious   A search starts only after the first path   ``backpressure``,
       next search overwrote the profile in use.              releases the profile. A tracker update      ``one_antenna``
       Second case: one antenna and one offset,               starts only with room for its word, and an
       two updates of one entry inside the                    update whose entry is in flight waits.
       three-cycle loop.
R6     A one-cycle core event between two           serious   No single-cycle pulse crosses. Core events  ``full_load``,
       ``axi_clk`` edges is missed; a one-cycle               are held until acknowledged, AXI requests   ``malformed``: counters and
       AXI strobe is seen twice.                              are held and taken on one qualified edge.   interrupt status match the
                                                                                                          event count
R7     An AXI reset 20,000 cycles into a symbol     serious   The configuration is captured at the        ``axi_reset``
       returned the averaging factor to its                   symbol's first beat and travels with its
       default under a running symbol.                        buffer, search and back-end work.
R8     The macros' setup and hold are 50 ps, not    serious   Figures corrected. Hold is met by delay     placed and routed timing at
       218 ps. At the fast corner about 2,700                 cells at the macro inputs or by clocking    the fast corner, hold-buffer
       macro inputs miss hold by 24 to 30 ps.                 the macros early, counted in the budget.    count in the run table
R9     The east leg would be 70 to 80% full with    serious   The back end moves to the west leg beside   floorplan check per leg;
       lanes and back end together.                           the corner; each leg is budgeted to at      placed run
                                                              most 62% after growth.
R10    At 10 lanes pass 1 covers hypotheses 10 to   minor     One read-modify-write per profile word      ``full_load`` against the
       19, which lie in both profile halves.                  touched, field by ``d mod 12``. At the      model; ``edges``. At 5
                                                              built 5 lanes pass 2 spans both halves.     lanes pass 2 uses the
                                                                                                          two-word case
R11    The kit's 256x128 model ORs each write into  minor     Own overwrite models of the four macros,    every bench run on RTL and
       the old word; the others are empty stubs.              named in the sign-off configuration.        netlists
R12    Sign-off's utilization divides by the        minor     The floorplan check measures over the L.    floorplan check in CI
       bounding box, so 62% of the box is 75.6%
       of the L.
R13    ``d* = 0`` or ``23`` has no neighbour on     minor     The missing neighbour counts as zero.       ``edges``
       one side.
S1     Symbol N's back end is stalled by the DSP    serious   The back end keeps its own register set,    ``backpressure``
       while N+2 starts in the freed buffer and               copied at the profile hand-over, and the
       captures its configuration over N's.                   hand-over waits until the back end has
                                                              finished the previous symbol.
S2     An offset with no peak in occasion k+1       serious   Flops mark the offsets measured in the      ``partial`` and
       leaves occasion k's phase in the phase                 current occasion, cleared when the          ``full_load`` with an
       word, which then enters the cycle count.               occasion changes; only marked phases enter  unmeasured offset
                                                              the count, and the report shows the mask.
S3     ``rst_n`` falls inside a ``clk`` setup       serious   The reset is synchronized for assertion as  ``core_reset`` with the
       window. ``est_ready`` changes inside the               well as release; ports, clock-gate ORs and  reset asserted at several
       estimator's window and synchronous resets              synchronous resets use the registered       phases
       resolve on different edges.                            result.
S4     An AXI reset while a calibration read waits  serious   The core reads the AXI domain's reset and   ``axi_reset``
       in the core: after reset the core completes            drops a waiting request and its
       the old read, and the slave returns its                completion event.
       data for the next read.
S5     The ``clk`` and ``axi_clk`` ports arrive     minor     The interface allows 10 ps between the two  sign-off timing in ``func``
       with unbudgeted skew; 30 ps breaks hold                clock ports; the SDC adds it to setup and   (the constraints carry the
       between the domains while block sign-off               hold uncertainty between the clocks, and    added uncertainty)
       stays clean.                                           chip integration checks it.
C1     An AXI reset asserts while a calibration     minor     Fixed (commit 26211cd): the core cancels a  ``cal_cancel``, with the
       write waits and the search's last pass ends            waiting access on the AXI domain's reset    reset on the search's last
       within two clk cycles: the core cancels                itself as well as its registered copy.      edge and up to three edges
       only on the registered AXI reset, so the                                                           before it and the word read
       write can reach the memory with no                                                                 back. Fails at b047096.
       response.
C2     rst_n is pulsed while clk is stopped         serious   The integration notes require 4 edges of a  four-state reset check
       (power-on before lock): a synchronized                 running clock inside each reset and         (outputs known after reset)
       assertion never samples it, and outputs are            neighbours' valid low meanwhile.
       undefined until the second edge inside the
       reset.
C3     The partial-load search share was the        minor     Specification corrected; the share is 21%   power runs on run 13
       10-lane figure (12%); at 6 lanes it is 17%.            at 5 lanes. The 40% target holds: 30.6% on  and on run 18
                                                              run 13 (6 lanes), 30.2% on run 18 (5        (release 1.0)
                                                              lanes, release 1.0).
C4     An occasion tag repeats (restart, or 64      minor     Fixed (commit 26211cd): the flags are also  ``malformed``, with the
       occasions later) with offset 0 unmeasured:             cleared when a symbol's comb is not above   last occasion's tag again
       the measured flags are not cleared, so an              the previous back-end symbol's.             and offset 0 unmeasured.
       old offset-0 phase enters the cycle count.                                                         Fails at b047096.
C5     SYMBOLS counts at the profile hand-over,     minor     Interface notes reworded to say so.         backpressure, core_reset
       not at the search's end, and a core reset's
       sweep replaces every calibration word.
H1     A macro's input registers all sit behind     serious   The flow already took no net behind         ``CHECK sram_gates`` in
       one register-group gate, and the tap                   another gate, but the specification         every clock-tree stage;
       reaches that gate's output net: the macro              allowed it. It now says the tap is always   self-test case with a tap
       then misses every edge the group gate                  a net of the buffered tree between the      moved behind another gate;
       blocks, and each read or write lands one               macro's own gate and the next gate or       equivalence and every bench
       access late.                                           register, and the clock-tree stage traces   run on the routed netlist
                                                              each macro's clock back to its own gate     in sign-off
                                                              and stops with an error otherwise.
H2     Rotating a reordered chain's ends adds one   serious   The rotation stays, because the scan ports  hold at FF in ``shift`` in
       link from its earliest leaf to its latest,             keep a port budget in ``func`` and sign-    sign-off; hold buffers at
       so that step carries the band's whole                  off holds port registers near the mean      scan inputs counted by
       arrival range and fails hold at FF in                  arrival. Hold repair gives the closing      ``make cells`` (59 in run
       ``shift``.                                             link delay cells, which the specification   31)
                                                              now says.
H3     The hold table mixed rows from different     serious   The table now follows one measured path at  sign-off hold at FF and SS
       macros and gave a derate spread at SS                  both corners, states that the derate        in both modes; per-macro
       smaller than at FF, so its worst rows                  applies to the macros' delays and not to    hold report of the release
       combine to +2 ps, not the +10.9 ps stated,             their setup and hold times, and gives the   layout (run record)
       and it did not say whether the 10% derate              lead and worst hold slack by macro group.
       applies to the hold time.
H4     The Throughput section still counted hold    minor     Section updated to the release layout.      specification
       buffers at the SRAM inputs in the cells the
       layout adds, with run 18's counts.
H5     "The lead adds to every read path" can be    minor     Reworded: the lead gives every read path    specification
       read as a loss of time on the read paths.              more time.
E1     The ECO layout failed the project's own      serious   A spare's output may drive no scan input,   spare check on the ECO
       spare check: each flop output that the term            and no spare pin may sit on a clock or      layout in make signoff;
       reads also feeds the next flop's scan                  scan-enable net, but a used spare may read  case eco_reads_scan passes
       input, and the check took every pin on such            a net that also feeds a scan input. The
       a net as a spare on a scan chain.                      specification says so.
E2     The check knew a clock net only by a clock   minor     Clock and scan-enable nets are traced from  case eco_trunk must fail
       pin on it, so a spare on a clock trunk net             their pins up through buffers and
       (between two tree buffers, or at the clock             inverters to the ports.
       port) passed.
E3     In an ECO layout a used spare with an input  minor     Every input of a used spare must be on a    case eco_floating must fail
       on no net passed, since used spares skipped            driven net.
       the tie test.
E4     The placement script's points stand on       minor     The specification states the script's       check-spares in CI and in
       every fourth row, so its own bound is 25.9             bound and that the check on the routed      make signoff; farthest 24.2
       um, and CI did not run the spare check that            layout holds the rule. CI's floorplan step  um on run 34
       holds the rule.                                        runs it. A script that bounds it (every
                                                              row and both ends) cost 1,419 hold buffers
                                                              (run 35) and was not kept.
E5     The ECO's freed-cell loop visited each       minor     Nets are visited until none is freed,       check-eco-cases (CI): a
       touched net once, so a second level of                 freed registers keep their clocks, a pin    difference that drops the
       freed cells kept driven inputs, and a                  tied low stays on its spare's tie, and one  next state and ties an
       constant pin in the difference became an               tied high stops the stage. The case also    input low frees 8 cells,
       undriven net.                                          found that the tie nets' don't-touch        with no cell moved
                                                              stopped the tie-off, now cleared around
                                                              it.
E6     The run table's cell area and utilization    minor     The floorplan check leaves them out and     check-routed figures on run
       counted the spares, though the                         gives their area and the utilization with   34
       specification says the size figures leave              them apart.
       them out.
E7     The quick ECO sign-off folder that a record  minor     The ECO record cites the whole ECO sign-    make signoff (ECO 1 run)
       would cite held no frozen result.                      off run, which includes frozen.
E8     The frozen check's start is rebuilt before   minor     eco/release_1.2.sha256 holds release 1.2's  ECO stage on a changed DEF
       each ECO run and no hash of release 1.2 is             routed DEF hash, and make stops the ECO     fails (ECO record)
       kept, so a later change to the base flow               stage on any other start.
       would move start and ECO together unseen.
G1     The grade placed its pins again on its own   serious   The grade's floorplan puts every signal     same_pins on the floorplan
       netlist: 121 of 292 pins (AXI, axi_clk,                pin where release 1.2's floorplan has it,   stage and check-grade-pins
       scan_en, scan_out) moved by up to 10.2 um              and make stops the floorplan stage if any   in CI and make signoff;
       and the AXI and scan order changed, so one             pin differs.                                case same_pins_moved must
       slot could not take both grades.                                                                   fail
G2     The gap's port groups left out the scan      minor     The gap script times the scan ports as      make grade-gap
       ports, so scan_out[3] at -0.5 ps and a                 groups of their own, and the specification
       clock-gate enable at -19.3 ps were not                 names both endpoints.
       named.
G3     The estimate input is the thinnest port:     minor     The specification states it. Useful skew,   sign-off slack of est_* at
       its capture flops are clocked about 83 ps              which would move the mean arrival, is not   SS in every grade run (run
       before the mean arrival, so the path has               used.                                       record)
       about 248 ps of logic time, not 365 ps.
G4     Hold repair aims at 5 ps, below the 4 to 6   minor     Stated in the integration notes. The        whole sign-off run of the
       ps that flat SoC timing may lose.                      grade's layout has +8.8 ps at FF, since     grade
                                                              the repair after routing went past its
                                                              margin.
G5     CI ran two makes side by side that rewrote   minor     Each hash is written under a name of its    make ci
       the same stage input hashes under one                  own process, and the grade's make beside
       temporary name, and failed at random.                  release 1.2's no longer visits release
                                                              1.2's stages.
G6     The shared constraints were edited, so       minor     Their routed DEFs equal the recorded ones   release run of all three
       release 1.2 and ECO 1 were rebuilt and                 byte for byte, and the release run signs    configurations
       their GDS files carry new dates.                       both off again.
G7     No flow script read the grade's name, and    minor     The floorplan script switches its pin step  the grade's floorplan stage
       the grade's geometry report is release                 on the grade. The geometry is release
       1.2's.                                                 1.2's on purpose, and the run record says
                                                              so.
G8     The plan's cost estimates were low: cell     minor     The specification gives the measured        run record of the grade
       area +3.2% (not 1%), hold buffers 750 to               figures.
       1,352, standard-cell power +12%.
G9     The bench runs the grade at 626 ps, since    minor     Within sign-off's 1% on the bench period.   sign-off power check of the
       half of 625 ps rounds to 313 ps at 1 ps                Power is understated by about 0.16%. The    grade
       resolution.                                            bench is not changed, since release 1.2
                                                              signs off with it.
D1     The 24 bumps leave the north-west banks      serious   None in the floorplan. The grid and bump    sign-off ir of the
       without a near VDD bump: the nearest stand             pitch are the L's, and a swap of the rails  derivative: drop at most
       about 80 um from banks 0 and 2. A grid                 only moves the gap to VSS. The derivative   2.4% on VDD and VSS (run
       solve on the placed layouts gave 6.75 mV at            signs off IR at its own full-load power.    record)
       bank 0, 34% above the L's worst bank.
D2     Nothing holds the front end, ingress and     minor     The specification states where the placer   sign-off slack of est_* at
       calibration in the logic column. The                   puts them and what it costs. The channels   SS (run record)
       placer put them in the bank channels, up               keep room, and utilization is judged over
       to 150 um from the estimate pins, and the              the core.
       estimate port's slack at placement fell
       to +76.5 ps from +135.5 ps in the L.
D3     The placement study could not be rebuilt:    minor     The study is a make target on committed     make placement-study; runs
       its layouts predate the scripts, its                   scripts. Runs 40 and 41 were made again     40 and 41 in the run table
       scan chains were the L's horizontal bands,             with them and are in the run table.
       and runs 40 and 41 were not in the run
       table.
D4     The study's wire share took reset paths      minor     The share counts the 20 worst register      make placement-study
       (16.4% came from rst_n), one net length                paths of clk. Release 1.2's placed layout
       did not reproduce, and no baseline was                 is the baseline column. The net length
       given.                                                 row was dropped.
D5     The derivative shares the flow's scripts     serious   The three released DEFs are held to         check-released-layouts in
       with the released layouts, whose stages                signoff/released_layouts.sha256 in make     make signoff; cases
       make redoes, and only release 1.2's DEF                signoff, with failing cases.                released_layouts_changed and
       hash was enforced.                                                                                 released_layouts_missing
                                                                                                          must fail
D6     Scan pins are placed before the flops, so    minor     None. Shift timing has ample room (10 ns)   sign-off shift mode;
       some chains end 30 to 100 um from their                and the ports' func budget is met; the L's  scan_shift check
       pins.                                                  chains ended 100 to 390 um away.
D7     After one end missed the 5 ps hold margin    serious   A derivative's routed repair pads only the  hold buffers by class in the
       by 2.4 ps, release 1.4's routed repair                 ends that miss the margin. On the grade     derivative's run record;
       padded every end under about 11 ps: 856                this gave 563 hold buffers, sign-off hold   sign-off hold and setup
       buffers on 742 nets, and the estimate                  +5.2 ps and setup +8.8 ps (trial, not
       inputs lost 15 ps of setup.                            released).
W1     The east leg's M5 straps stop at the rails   serious   In the derivative those four rows are cut   sign-off ir of the
       1.08 um below the notch, so its four top               back to the corner, and the floorplan       derivative (run record)
       rows are fed only from the corner. The                 stage fails if a row east of the corner
       first routed layout put the lanes' clock               reaches above the straps. The grid is
       root buffer and lane flops there: sign-off             release 1.2's.
       read 4.75% on VDD and 8.47% on VSS.
W2     The derivative's make include set            serious   The derivative's variables have names of    make check-timing-model-
       MODEL_CASES, which the timing-model self-              their own.                                  cases in CI's selftest step
       test of the released hand-off also uses, so
       that self-test failed.
W3     The register files' clock leads their        minor     Counted, not changed. The specification     hold buffers by class in
       registers by 13 to 21 ps, against the tree             says that both pins of a file hang on one   the run record; sign-off
       script's aim of 45 ps, and at the fast                 tap after the tree.                         hold
       corner arrives after them: 56 hold buffers
       stand at their inputs in west, none in
       south.
W4     Sign-off charges each macro its Liberty      minor     The run record gives full-load power with   run record, table against
       power, about the same for every kit memory,            its macro and standard-cell parts apart,    release 1.3
       plus the limits' figure, so the eight banks            against release 1.3.
       read about 33 mW below release 1.3's
       sixteen for a reason in the views alone.
W5     Two utilization figures for one layout:      minor     The floorplan check measures the            floorplan_utilization on
       66.4% over the rows' L in the floorplan                derivative over release 1.2's L core.       the placed derivative
       script's geometry, 61.6% in the floorplan              Documents quote its figure alone.
       check over release 1.2's L.
W6     The plan left out the derivative's clock     minor     The specification gives both, with their    floorplan_scan on the
       tree, scan order and repairs, and did not              reasons: the L's scan bands, since the      derivative; run record
       choose between west and south, whose read              pins are release 1.2's, and west for its
       tree had +234 ps and +80 ps on the trial               shorter memory distances.
       routes.
W7     The report-word comparison needed bench      minor     widemem/bench.patch is applied by make to   check-report-words in make
       edits that no make rule applied, and the               the derivative's copy and to a reference    signoff; widemem-function
       same edits in ECO 1's copy would change a              copy of release 1.3 alone. ECO 1's copy is  in CI
       released configuration's stimulus.                     untouched.
=====  ===========================================  ========  ==========================================  ===========================
