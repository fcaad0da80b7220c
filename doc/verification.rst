Verification
============

We verify the block against a bit-exact integer model of the specification. One self-checking testbench
(``tb/archerfish_cpm_tb.sv``, top ``archerfish_cpm_tb``) drives the ports with generated channel estimates,
compares every report word with the model's in order, and checks the handshakes, resets, counters and
latency bounds that the interface notes and the specification state. The same bench runs in Verilator, as
sign-off builds it, and in the four-state simulator. The block is built and verified with ``LANES = 5``.

Model and cases
---------------

``model/cpm_model.py`` follows the specification from estimate beats to report words in Python integers.
The quarter-wave sine table is the only value built from a formula, once, as the specification defines it.
The model never sees the lane count, since every hypothesis is computed on its own and the profile merge
does not change a value. Its ``Core`` object holds what outlives a symbol (calibration memory, tracker
memories, the measured flags, the last occasion and comb offset, and a count of the occasions that the back
end has begun), and a core reset returns it to the swept state. Each track keeps the count of its last
update, so it continues only after an update in the occasion processed just before, as the specification's
Update section asks, however the 6-bit tag has wrapped.

One figure in the model belongs to the built design and not to the specification. Every search at five
lanes takes exactly ``P * NA * 256 + 137`` cycles (``SEARCH_EXTRA``), whatever the antennas and the data,
which lies inside the specification's bounds. A change of pipeline depth in the search or the profile must
update it.

``model/gen_cases.py`` writes every run's inputs and expected outputs into ``tests/cases/RUN/``:

.. code-block:: sh

   python3 model/gen_cases.py              # all runs
   python3 model/gen_cases.py --only edges # one run

The channel estimates are built to look like a real SRS capture. Each antenna sees a weak earliest path and
two stronger late ones on integer hypotheses, with random amplitude and phase and some noise. Every antenna
and subband has its own gain error, and the calibration words are its inverse, so they are not unit
phasors. Where an occasion has several comb offsets, the earliest path's phase moves between offsets in
proportion to a range in carrier cycles, so the integer cycle count comes out near that range. ``STEP`` is
256 in most runs, which puts each path on one hypothesis, and 192 in ``partial`` and ``smallest``, where
paths leak into their neighbours and the lobe sum matters. Each threshold is chosen from the model's own
power sums so that it finds the intended earliest path. Some runs set it one below ``PWR[d*]`` or equal to
it instead, so that an error of one in a power sum moves the peak. A few antennas are weak, and their large
normalizing shift lets an error in a low history bit reach the report. Seeds are fixed, and NumPy is used
only for the stimulus.

A lane hands over ``acc >>> 30``, so an arithmetic error far below one output step is lost unless the
accumulator sits on a rounding boundary. The first four symbols of ``edges`` therefore use ``F = 1``, a
normalizing shift of 0 and the swept calibration, where each sample moves its calibrated point one for one.
The generator raises an antenna's largest sample to 20,000 where that is needed for ``n = 0``, then moves up
to 142 of its 512 samples by at most 160 each, so that one accumulator of the antenna's lobe is exactly a
multiple of ``2^30``, or one below it. The antennas cycle through the lobe's three hypotheses, I and Q and
both sides, and the lobes at 6, 9, 15 and 18 hold every lane at least twice, so an error of one in either
direction changes the lobe value of some antenna. ``STEP`` is 243 there so that the phasors take many values
and the landing is exact. The generator checks every landing with the model.

============  ======================================================================================
file          contents
============  ======================================================================================
``est.hex``   estimate beats, 64 bits each (the full-load run keeps one data set per comb offset)
``sym.hex``   one descriptor per symbol: data offset, beats, tag, register set, calibration set,
              gap, event flags, first report index, tag faults, offsets without a peak, own checks
``reg.hex``   register sets (``SYMBOL``, ``STEP``, ``THRESH``, ``GAINS``, ``RATIO``)
``cal.hex``   calibration sets of 512 words, set 0 being the swept value
``rpt.hex``   expected report words in port order
``meta.hex``  counts, expected ``SYMBOLS``, ``TAG_ERRORS`` and ``REPORTS``, sink mode, watchdog, the
              word at which a stall starts, the built search's cycles beyond ``P * NA * 256``
============  ======================================================================================

Each file starts with a comment line saying that it is generated and by which command. The cases take
about 6.6 MB.

Testbench
---------

Both clocks come from one process, so every ``axi_clk`` edge lies on a ``clk`` edge, and the period comes
from ``+period_ns`` (0.6667 ns by default). Every input changes on the falling edge of ``clk``, or at a
chosen point inside a cycle for the resets. A non-blocking assignment made on the rising edge itself
reaches a flop of the design on that same edge in Verilator but not in the four-state simulator, and
driving between edges makes both agree.

The bench keeps ``LANES = 5`` as a local parameter equal to the design's default and uses it only for
``P`` in the bounds. Registers are written before a symbol's first beat and may change as soon as that beat
has been taken, which the specification allows since a symbol captures its configuration then.

These checks hold in every run:

- Every report word equals the model's, in order, with none missing (a watchdog ends a run that stops) and
  none extra (2,000 quiet cycles follow the last word).
- A report word stays valid and unchanged until it is taken.
- ``est_ready`` and ``rpt_valid`` are low from the third ``clk`` edge after ``rst_n`` falls until the
  second edge after it rises. ``est_ready`` stays low for the 256 sweep cycles after that.
- No AXI ready or valid output is high from the third ``axi_clk`` edge after ``axi_rst_n`` falls until the
  second edge after it rises. No response arrives for a request that was not accepted or that a reset
  dropped, and a second write or read is never accepted while the slave holds one.
- ``est_ready`` and ``rpt_valid`` change only at a rising edge of ``clk``, and the AXI readies and valids
  only at a rising edge of ``axi_clk``, never when a reset port moves inside a cycle.
- ``axi_awready`` equals ``axi_wready``.
- ``est_ready`` is low while ``CTRL.enable`` is 0 and no symbol is in progress, allowing 16 cycles after
  either changes.
- No port output is unknown once its domain's reset has acted, which matters in the four-state simulator.
- A read of ``SYMBOL`` offered in the first ``axi_clk`` cycle after the power-up reset returns OKAY with
  the reset value.
- At the end, ``SYMBOLS``, ``TAG_ERRORS``, ``REPORTS`` and ``IRQ_STATUS`` equal the counts of events that
  the generator expects, ``axi_irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE``, and a write of ones clears
  both interrupt bits.
- ``SEARCH_CYCLES`` lies within the specification's bounds (section Search, Sequencing) for the last
  symbol searched and equals the built length ``P * NA * 256 + 137``, at the end and before every symbol
  that waits for an idle block.
- Where ``rpt_ready`` stays high, the words of one symbol are taken exactly two cycles apart, and where
  the search could start at once (the symbol before it finished its bound plus its words earlier), the
  first word is valid within ``P * (NA * 256 + 64) + 96`` cycles of the last beat (section Latency).
- Words of an occasion in which an offset had no peak leave that offset out of ``measured``, and without
  offset 0 they have ``cycles_valid`` and ``cycles`` at 0.

Runs
----

A run is chosen with ``+test=NAME``. The review column names the findings of the design review table that
the run covers, and W1C and first access name the two interface rules checked beside them.

=================  ==============================================================  =================  =======
run                stimulus and own checks                                         covers             cycles
=================  ==============================================================  =================  =======
``full_load``      32 antennas, 3,072 subcarriers, 4 comb offsets, 2 occasions,    R1, R6, R10, S2    446k
                   back to back. The first path sits at hypothesis 12, so its
                   lobe spans both profile halves, and pass 2 (hypotheses 10 to
                   14) updates both profile words of every antenna. All four
                   offsets are measured in the first occasion, and offset 0 of
                   the second has no peak, so that occasion's words lack it and
                   have no count although the old offset-0 phase would give one.
                   A calibration read made in each search must wait for its end.
                   Prints ``symbol_cycles`` and the power window.
``idle``           Registers programmed and enabled, no occasion for 20,000                           21k
                   cycles (the power window). Checks every register's reset
                   value, unused bits, byte strobes, invalid configurations
                   holding ``est_ready`` low, addresses outside the map, a
                   partial calibration write, a write and a read of one register
                   in one cycle, and ``IRQ_STATUS`` clearing.
``partial``        8 antennas, one comb offset, ``F = 12``, a symbol every 49,152  S2                 133k
                   cycles. The middle symbol has no peak, so its words are not
                   measured and the next occasion restarts its tracks. Prints the
                   power window.
``backpressure``   4 antennas, 8 symbols with different first paths and            R5, S1             109k
                   thresholds, half of them one below ``PWR[d*]``. ``rpt_ready``
                   is held low for 60,000 cycles from the first word of symbol 2,
                   whose track continues with its own gains. Symbol 3 fills and
                   symbol 4 starts in the freed buffer, each with another
                   occasion, offset count, comb offset, gains and ratio, and
                   symbol 4 must have started before symbol 2's first word
                   leaves. The generator checks that symbol 4's gains would
                   change symbol 2's words. The stall must hold ``est_ready`` low
                   for at least half its length.
``cal_midsearch``  Between pass 0 and pass 1 of a search, the next symbol's        R2                 54k
                   phasors are written. The first write must not complete before
                   the search can have ended, the searched symbol uses the old
                   phasors and the next one the new. ``F = 4`` with bubbles in
                   ``est_valid``.
``core_reset``     Three core resets, each alone: in pass 2 of a search with a     R3, R4, S3,        73k
                   calibration write waiting (it must end with SLVERR), halfway    first access
                   through a symbol's beats, and while a symbol's words wait
                   behind ``rpt_ready`` low. ``rst_n`` falls 0.05, 0.7 and 0.95
                   of a cycle after an edge, with beats offered across the fall,
                   and some must be taken before it. A calibration write and read
                   made during the second end at once with SLVERR. The next
                   symbol's first beat and a calibration read are offered in the
                   first cycle after each reset ends, and the read must give
                   SLVERR at once or OKAY with ``0x00007FFF`` after the sweep.
                   ``REPORTS`` and ``SEARCH_CYCLES`` read 0 after it, and the
                   tracks restart.
``axi_reset``      Three AXI resets alone in one search, falling 0.4, 0.15 and     R4, R7, S4,        78k
                   0.9 of an ``axi_clk`` cycle after its edge. The first meets a   first access
                   calibration write and read waiting in the core, which are
                   never answered and leave both words unchanged. A write and a
                   read offered during it are still offered after it and are
                   taken in write-first order. The second meets a write and a
                   read response held by ``bready`` and ``rready`` low. The third
                   meets writes and reads streaming back to back. A read or a
                   write and read is offered in the first cycle after the second
                   and third. A symbol in its front end finishes with its
                   captured configuration, and the next is not taken while
                   ``CTRL.enable`` is 0.
``cal_cancel``     1 antenna, ``F = 1``. A reference symbol gives the distance     C1                 18k
                   from a last beat to the end of its search (below). Four trials
                   then assert the synchronized AXI reset on the last edge of a
                   search and one, two and three edges before it, with a
                   calibration write waiting. The write must not be answered, and
                   a read after the reset must return the old word. A second
                   reference closes the run.
``malformed``      A wrong antenna tag, a symbol tag that changes inside a symbol  R6, C4             66k
                   with a wrong antenna right after it, and a wrong tag on a
                   symbol's first beat. Random ``rpt_ready`` and bubbles in
                   ``est_valid``. Three tag errors, reports marked, the offsets
                   left out of ``MEAS``. Then the last occasion's tag comes
                   again, as after a restart, with offset 0 unmeasured, so its
                   words must have no count although the earlier occasion's
                   offset-0 phase would give one.
``one_antenna``    1 antenna, 1 comb offset, 8 symbols back to back, occasions 61  R5, R6, W1C        14k
                   to 5 with one skipped, so tracks wrap the occasion counter and
                   restart once. All four gain shifts are in use. Clears of
                   ``IRQ_STATUS.symbol_done`` run back to back through the run,
                   and once three events have given their period one clear is
                   timed onto the edge of each next event. Every event must raise
                   ``axi_irq``, and at least one must have met a clear.
``edges``          Four symbols with lobe accumulators on rounding boundaries      R10, R13           387k
                   (above). Then the first path at hypothesis 0 and at 23, lobes
                   across the halves at 11 and 12, whose pass writes both profile
                   words, a symbol with no peak, an antenna of zeros (``n = 15``)
                   and one reaching -32768 (``n = 0``). The first paths put every
                   hypothesis in some lobe, and every lane meets thresholds one
                   below and equal to ``PWR[d*]``.
``smallest``       32 antennas, 256 subcarriers (``F = 1``), two comb offsets,     R10                98k
                   with ranges that saturate the cycle count both ways. Random
                   ``rpt_ready``, so the report queue fills and wraps.
=================  ==============================================================  =================  =======

Every run with more than two symbols writes history words over older ones in both buffers, which the
overwrite models of the macros need (R11). The per-antenna bound of 32 cycles from the fit result to the port
(R1) cannot be seen at the ports. The bench checks the port-level figures above, and the tracker RTL carries
its own assertion.

In ``one_antenna`` a symbol period is an odd number of ``clk`` cycles, so it alternates between two lengths
in ``axi_clk`` cycles. The bench therefore takes the next period to equal the one before the last.

Added cases
~~~~~~~~~~~

Sign-off's bench takes at most twelve runs, and every run keeps its own stimulus, checks and report
words. Three runs therefore go on with an added case once their own case has passed its final checks. The
bench asserts both resets with the block idle, reads the added case's files from ``tests/cases/``, raises
the resets as at power-up and drives the case, which ends with the same final checks. The run's name and
plusargs stay as they are. Its messages name it ``RUN then CASE``, and its watchdog counts both cases.

================  ================  =============================================================  =======
case              rides on          stimulus and own checks                                        cycles
================  ================  =============================================================  =======
``search_order``  ``backpressure``  Symbols A, B and C (15 antennas, ``F = 4``) and D (3           90k
                                    antennas, ``F = 1``), one comb offset, ``THRESH`` 300,
                                    occasions 0 to 3, back to back. The sink takes A's first word
                                    and holds ``rpt_ready`` low until 20 cycles after C's last
                                    beat, then takes B's first word and holds it low until 300
                                    cycles after D's last beat. C and D are then full together, C
                                    the older, and C's words must leave first (specification,
                                    History buffers). Fifteen antennas are more than the report
                                    queue's 12 credits, so the held sink keeps the profile.
                                    Before each release ``STATUS`` must show no search, or the
                                    two buffers never met.
``cal_reset``     ``core_reset``    ``rst_n`` is low for 6 cycles with the block idle, and a       13k
                                    calibration write or read is accepted on each edge from one
                                    before the last edge that sees ``rst_n`` low to three after
                                    it. One accepted while ``STATUS.core_reset`` reads 1 (up to
                                    two edges after) must end with SLVERR in a few cycles, and
                                    its word must read ``0x00007FFF`` after the sweep. Then nine
                                    one-antenna searches each hold a calibration write and read
                                    of one word, accepted 0 to 4 ``axi_clk`` cycles apart in
                                    either order. 200 cycles later ``rst_n`` is low for 4 cycles,
                                    or 5 where both were accepted together. Both must end with
                                    SLVERR and the word must read ``0x00007FFF`` (interface
                                    notes, Calibration window).
``track_gap``     ``malformed``     2 antennas, one comb offset, default ``GAINS``, ``THRESH`` 0.  182k
                                    Occasion 10 is measured, occasions 11 to 74 carry zeros, so
                                    none has a peak or touches a track, and occasion 75 (tag 11)
                                    is measured. Its tracks must restart, with phase fields
                                    ``0x00059C7`` and ``0x0003383``, where tracks continued from
                                    occasion 10 (``0x000199F`` and ``0x000B331``) would give
                                    ``0x00029A9`` and ``0x0009345`` (specification, Update). Each
                                    antenna holds one sample on every subcarrier, which the
                                    generator chooses so that the phases come out exactly.
================  ================  =============================================================  =======

The order of ``search_order`` and the phase of ``track_gap`` are judged at the falling edge before the
word can be taken, so a failure names the occasion or phase that the port offers ahead of the
word-by-word comparison. ``cal_reset`` counts its edges from the bench's own copy of the synchronizer and
fails if any edge from one before the last low edge to two after it met no access. With the added cases
the twelve runs took 11.5 s of simulation in sign-off's bench on release 1.7's RTL, and 19.8 s with the
machine fully loaded.

Each added case fails on release 1.3's RTL, where the search takes D before C, the accesses end with OKAY
after the sweep and the tracks continue. Their scenario checks were each seen to fail on a bad copy of
the stimulus: a sink that takes four of A's words first, accesses offered one ``axi_clk`` cycle late, a
waiting write offered one cycle later than planned, a wrong expected word after a write just after the
reset, and a missing case folder, which fails the run before it starts.

The added cases are weak in these ways:

- ``search_order`` makes one timing of the race and does not sweep the holds cycle by cycle. It sees the
  order only through report words, so two symbols of comb offsets before the last could be searched out
  of order without a failure.
- ``cal_reset`` meets a 6-cycle reset with the block idle only on calibration memory 0, and the waiting
  accesses only on memory 1. It does not check the read data that comes with SLVERR.
- ``track_gap`` makes one gap of 65 occasions, all processed, on comb offset 0. Gaps of 129 occasions or
  more, an antenna left out by a lower ``NA`` for 64 occasions, and 64 occasions with no symbol at all,
  after which the specification lets the track continue, are not run.

AXI reset at the end of a search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The end of a search is not a port event, so ``cal_cancel`` finds it from the freed buffer. The last pass
frees its buffer, and ``est_ready``, a flop, rises on the next edge for a symbol that waits for a buffer,
whose first beat is then taken one edge later. In the reference the next symbol fills the other buffer and
the one after it waits, which puts the end of the search 1,431 edges after the reference's last beat. Every
symbol of the run has one antenna and starts on an idle block, so each search ends at that distance from
its own last beat. A second reference after the trials must find the same distance.

The synchronized reset asserts on the second ``axi_clk`` edge that sees ``axi_rst_n`` low, so the bench
lets the port fall 0.3 of a ``clk`` cycle after the edge three edges before the aimed one. The trials
alternate the ``axi_clk`` phase of the search's end. The first two put the reset on the last edge of the
search or one before it, which is the window of design review C1, and the other two put it two and three
edges before.

Running
-------

In Verilator, from the project's root:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module archerfish_cpm_tb \
       -o bench --Mdir build/verif/obj $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
       tb/models/*.v tb/archerfish_cpm_tb.sv
   build/verif/obj/bench +test=edges

The four-state simulator takes the same files and plusargs through the ``SIMULATE`` command of
``tools/tools.mk``, with ``archerfish_cpm_tb`` as top and a 1 ns / 1 ps timescale. Sign-off runs all twelve
runs from ``design.json``, and with mutants when asked:

.. code-block:: sh

   signoff run signoff/archerfish_cpm.toml --only lock,design,bench,coverage
   signoff run signoff/archerfish_cpm.toml --only lock,design,bench,coverage,mutants

A run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL:`` and the reason, which for a report
word names its index, symbol and antenna with both words.

Results
-------

At ``LANES = 5`` every run passes in Verilator under sign-off and in the four-state simulator, with the RTL
at commit 26211cd and the bench, model and cases at commit 940c2ea. The figures below come from
``signoff run signoff/archerfish_cpm.toml --only lock,design,bench,coverage,mutants`` on that tree. The
twelve runs take 8.4 s of simulation there, and together they reach 99.9% of the RTL's lines (1,626 of
1,628) and 99.6% of its branches (695 of 698). What they miss is the idle arm of the report counter, whose
clock runs only when it counts, a default state and the test-mode reset bypass. Sign-off's gate-level runs
from random and all-ones starts were not run at five lanes for this record.

======================  ==========  ==========================================  ===================
figure                  value       limit                                       run
======================  ==========  ==========================================  ===================
``symbol_cycles``       49,152      at most 53,500                              ``full_load``
first word, full load   41,137      41,376 (``P * (NA * 256 + 64) + 96``)       ``full_load``
last ``SEARCH_CYCLES``  41,097      40,960 to 41,280, built 41,097              ``full_load``
clears on an event      5 of 8      at least 1                                  ``one_antenna``
mutants, all modules    27 of 30    at least 26                                 sign-off mutants
mutants, control        20 of 20    at least 14                                 sign-off mutants
======================  ==========  ==========================================  ===================

Profile words at five lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 2 holds hypotheses 10 to 14, which lie in both profile halves, so every antenna's pass-2 update reads
and writes both of its words (R10). ``full_load`` (lobe 11 to 13) and ``edges`` (lobes across 11 and 12,
and others that need the words kept by the second write) compare the results with the model. Pass 4 holds
hypotheses 20 to 24, so the clamp of a pass's last hypothesis, which six lanes never reached, is now
covered. Sign-off's line and branch coverage cannot tell the one-word and two-word updates apart, because
the second access is a term of an expression and not a branch. We therefore ran a copy of the RTL whose
profile skips the second word, and both runs failed::

   full_load: BENCH FAIL: report word 0 (symbol 3, antenna 0) is 015fce2000004705, the model gives 015f622040001e11
   edges: BENCH FAIL: report word 64 (symbol 2, antenna 0) is 07c2000030011010, the model gives 07c2000020011010

Review rows C1 and C4
~~~~~~~~~~~~~~~~~~~~~

We ran this bench on the RTL before the fixes (commit b047096) and after them (commit 26211cd). Both new
cases fail on the first and pass on the second:

=====  ===============  ==========================================================  ===========
row    run              b047096                                                     26211cd
=====  ===============  ==========================================================  ===========
C1     ``cal_cancel``   fails in trial 0, the reset on the search's last edge       BENCH PASS
C4     ``malformed``    fails at the first word after the repeated tag              BENCH PASS
=====  ===============  ==========================================================  ===========

The failing lines at b047096 were::

   BENCH FAIL: calibration word 145 after an AXI reset 0 edges before the search end reads 5a001234, expected 00007fff (run cal_cancel, clk cycle 6738)
   BENCH FAIL: report word 16 (symbol 9) marks offsets 0001 measured, which had no peak this occasion (run malformed, clk cycle 63602)

A sweep of the reset against the end of the search, made with a copy of the bench, shows the window. At
b047096 the waiting write reached the memory with the reset on the search's last edge or one edge before
it, and was cancelled for every earlier reset. At 26211cd it was cancelled for every reset up to and
including the last edge. With the reset one edge or more after the last edge the access has already
started, and at both commits it writes the word without a response.

Mutant survivors
~~~~~~~~~~~~~~~~

The draw at five lanes with the bench of commit 42c0d19 caught 27 of 30 and 19 of 20, with the same four
survivors as at six lanes. One of them, the profile's power-finished flag toggling, ends each pass before
its last power sums are added. The first-path unit reads them several cycles later, so no report word
changes, but every search is 9 cycles short. The bench now holds ``SEARCH_CYCLES`` to the built length, and
every run with a search catches it (``SEARCH_CYCLES is 1408 after symbol 2, not the built pipeline's
1417`` in ``cal_cancel``). Three survivors stand, and none of them reaches a port:

- Lane 3's clock gate with its test enable inverted at the cell keeps the lane's clock running. At five
  lanes lane 3 has work in every pass (hypotheses 3 to 23), so the clock differs only between searches,
  where no point enters the lane and its hypothesis and phase step reload the values they hold.
- The broadcast gate's enable reset to 1 opens the gate for the first cycle after a core reset. During the
  reset the open gate has already loaded pass 0 and the held step into both stages, so that cycle loads
  the same values again and no register changes.
- The held calibration address with bit 0 toggling while no access is launched changes on the ``axi_clk``
  edge on which the core takes the request, after the core has sampled it. The core keeps its own copy,
  so no memory access sees the change.

The sign-off proof did not show these three equivalent. For the lane gate it found a difference with every
input free, and the other two timed out. Sign-off draws its mutants from the RTL without its assertions, and
the bench does not reach inside the design, so no test that sign-off counts can catch them. The RTL now
carries each of these properties as an assertion (commit a7663fd), so a later change that breaks one fails
the bench. Each holds in all twelve runs (sign-off bench at that commit) and failed at once with its mutant
written into a copy of the RTL:

- ``cpm_lane``: at every edge of the lane's gated clock, ``gate_enable``, ``core_rst`` or ``test_en`` is
  high.
- ``cpm_broadcast``: ``gate_enable`` is high only in a cycle that follows one with ``search_run`` high and
  ``core_rst`` low.
- ``cpm_axi_regs``: while ``cal_owner`` is ``OWNER_WRITE``, ``cal_addr`` equals ``write_index[8:0]``, and
  while it is ``OWNER_READ``, ``read_index[8:0]``.
- ``cpm_profile``: when ``pass_done`` is high, no power sum is in flight (``job_valid``, ``power_active``,
  ``select_valid`` and ``square_valid`` are low). This one also fails with the power-finished mutant.

Each check was seen to fail once. A changed bit in one expected word stops ``edges`` at that word. A
behavioural stand-in of the block, written only to bring the bench up, was broken on purpose in turn, and
the bench failed each time: ``est_ready`` or ``rpt_valid`` not gated by the reset, no wait for the sweep,
calibration writes that do not wait for the search, ``axi_rvalid`` or ``axi_bvalid`` not gated, a
response delivered after an AXI reset, a waiting access completed after it, a tag error counted per beat,
a search that starts before the back end has released the profile, a symbol length taken from the live
registers, words three cycles apart, a search 70 cycles a pass too long, and report words left queued
across a core reset. Copies of the RTL broken on purpose failed the newer checks: a reset synchronizer
that asserts at once from the port (outputs changing off the edge in ``core_reset`` and ``axi_reset``), AXI
readies left out of the reset gate (``axi_reset``, which passed with the bench before the streamed
requests), a clear that wins over an event (``one_antenna``, 3 rises for 8 events), and a cycle count
that ignores the offset-0 flag (``full_load``). A gap before symbol 4 in the backpressure case, a
calibration read offered 3 cycles after the core reset ends, beats offered only after the reset, and a
sweep bound 40 cycles longer each failed their check. At five lanes the RTL before the review fixes failed
``cal_cancel`` and ``malformed``, a profile that skips the second word failed ``full_load`` and ``edges``,
and a pass that ends before its last power sum failed the exact ``SEARCH_CYCLES`` check (all above). A
second ``cal_cancel`` reference of two antennas failed the comparison of the two references (2,711 cycles
against 1,431).

Decisions where the specification is silent
-------------------------------------------

- The measured flags are cleared when the back end starts any symbol of a new occasion, including one with
  a tag error or no peak. A symbol whose tag equals the previous back-end symbol's but whose comb offset is
  not above it starts a new occasion, as the RTL does since design review C4.
- A calibration access that has started when the AXI reset asserts may write the memory without a
  response. Only an access still waiting is cancelled, so ``cal_cancel`` aims its resets at the last edge
  of the search and before it.
- The end of a search is seen at the ports as ``est_ready`` rising, one edge later, for a symbol that waits
  for the freed buffer.
- ``SEARCH_CYCLES`` is held to the built length, which the specification leaves free within its bounds.
- The exponent field carries the antenna's ``n`` in every word, measured or not.
- A symbol with a tag error or no peak still counts in ``SYMBOLS`` and sets ``symbol_done``. So does a
  symbol whose words a core reset drops at the port, because its search had completed.
- A calibration read offered in the first ``axi_clk`` cycle after a core reset may meet the core still in
  reset or after its sweep, so either SLVERR with 0 at once or OKAY with ``0x00007FFF`` after the sweep is
  accepted.
- "Two cycles apart" is checked as exactly two cycles.
- A calibration access refused in a core reset must be answered "in a few cycles", which ``cal_reset``
  checks as at most 32 ``clk`` cycles from its acceptance.
- An access accepted on the first edge after the core's synchronized reset has ended may be refused at once
  or served after the sweep. A write then reads back as swept or as written, to match its response.
- The holds of ``search_order`` count from a symbol's last beat, a few cycles before its buffer is full.
- The testbench in ``tb/`` makes no write to a read-only register, because releases 1.2 and earlier answer
  it with OKAY, a response that ECO 1 changes. ECO 1's patch adds the writes (see ECO 1 below).
- A W1C write and an event meet in one cycle when the clear would show on ``axi_irq`` on the same edge as
  the event does. The clear's delay is measured in the run from the first clear that finds the bit set.
- In the backpressure case the later symbols' settings act over the stalled one if symbol N + 2 has
  started before N's first word leaves, which the bench requires.

ECO 1
-----

ECO 1's patch (``eco/eco1.patch``) changes the testbench as well as the RTL, in the copy that make builds
under ``build/eco1``. With ``+read_only_writes`` the bench writes each read-only register twice, with all
ones on full strobes and with zero on strobe ``0001``. It expects SLVERR for each write and the old value
on the next read. It then writes ``CTRL``, ``SYMBOL``, ``STEP``, ``THRESH``, ``GAINS``, ``RATIO`` and
``IRQ_ENABLE`` with all ones and ``IRQ_STATUS`` with a clear, expects OKAY and the masked values, and
writes the reset values back. The read-only writes run after the sweep, with ``CTRL.enable`` low, and
again after the last symbol, once every word is taken and ``STATUS`` shows the block idle, so no counter
can move between the reads. The second pass meets counters that are not zero.

Sign-off's bench takes at most twelve runs, and the twelve locked runs stay. The flag therefore rides on
the ``malformed`` run (``+test=malformed +read_only_writes``), whose ten symbols leave ``SYMBOLS`` at 10,
``TAG_ERRORS`` at 3 and ``REPORTS`` at 20. The other eleven runs are the locked ones.

The new writes are weak in these ways:

- ``STATUS`` reads 0 at both passes, so a write that cleared a ``STATUS`` bit would not show.
- No read-only write is made while a search runs, during a core reset, or in the first cycle after a
  reset, and none is offered in the same cycle as a read of the same register.
- Only two strobe patterns are used. A write with no strobe is not made, since the interface notes give
  no rule for it.

Wide-memory derivative
----------------------

The derivative's RTL is a copy under ``build/widemem`` with ECO 1's patch,
its own patch (``widemem/widemem.patch``) and a bench patch
(``widemem/bench.patch``). The locked bench and cases stay as they are in the
main tree. The bench patch makes three additions:

- every report word is printed as the bench takes it (``REPORT_WORD``);
- a run with bubbles always has one right after a symbol's third beat, where
  the skid buffer is empty with the first beat at its head, which the random
  bubbles seldom reach;
- ``+then=NAME`` runs a second case after the run's own case, once that has
  passed its final checks, behind a reset of both domains. The
  ``one_antenna`` run takes ``+then=antenna_mix``, a generated case of four
  back-to-back symbols with 2, 4, 1 and 3 antennas.

A reference copy of release 1.3 (ECO 1's copy with the bench patch alone)
gives release 1.3's report words under the same stimulus. Sign-off's bench
and gate-level runs of the derivative print its words, and
``checks/report_words.py`` compares them with release 1.3's, run by run and
word by word. It fails on a changed word, a missing run or log, a run without
words and a different count (``make check-report-words-cases``).

The models of ``fakeram7_256x256`` and ``fakeregfile_128x64`` in
``tb/models`` are the project's own. ``make check-widemem-models`` runs the
derivative's twelve runs with each bad copy in ``tests/cases/models`` in
place of its model, and every one fails:

==========================  ==============================================================
bad copy                    first failure
==========================  ==============================================================
bank loses its tenth write  ``full_load``: report word 0 (symbol 3, antenna 0) differs from
                            the model's
mask bit 3 inverted         ``full_load``: ``rpt_data`` unknown while ``rpt_valid`` is high
reads the write address     ``full_load``: report word 0 differs from the model's
==========================  ==============================================================

A small bench drives the register file model alone and fails on a read and a
write of one entry on one edge. The model arms that check once its read port
has been idle for 16 edges, because the flops that drive both ports hold
their start values until the reset acts, and a gate-level run from all ones
gives them equal addresses with both enables high. The tracker RTL asserts the
same rule on every edge after its reset.

Mutants of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws the derivative's mutants over all its modules, and only 14
of the 53 drawn fell in the units that it changes. CI therefore also writes
a configuration of its own that includes the derivative's and keeps every
module whose text equals release 1.3's, so that a second draw falls in the
history, the front end, the tracker and the top. The memory wrappers cannot
be kept, since sign-off finds no instance of them to keep.

=====================================  =========  ===========
draw (CI, earlier session)             all        control
=====================================  =========  ===========
derivative, all modules                27 of 30   20 of 20
changed modules                        27 of 30   19 of 20
=====================================  =========  ===========

The changed-module draw caught ``in_first`` stuck at 1 for
``frame_antennas`` in the front end only once ``antenna_mix`` ran. Its
survivors, by reading of the RTL and not by a proof:

- The history's ``point_q[4]`` inverted while it holds: release 1.3's own
  draw proved this one equivalent, and here the proof fails only because the
  kept modules are cut out of it.
- The front end's gate test pin stuck at 0 changes nothing while
  ``scan_en`` is low. Only the scan checks can see it.
- The history's ``exponent_valid`` inverted writes each exponent one cycle
  late with the same value, long before any search reads it.
- The front end's gate enable reset to 1 opens the gate for cycles in which
  the estimate path is empty, during the 256-cycle sweep after a reset.

The derivative's own draw leaves release 1.3's three survivors (Mutant
survivors above).

Not checked
-----------

- The phase of ``clk`` against ``axi_clk`` at which an event crosses is not seen at the ports. The runs
  vary it with gaps and bubbles, and the counters would show a lost or doubled event.
- Lane 3's clock between searches, the broadcast gate in the first cycle after a core reset and the held
  calibration address after the core has taken it are not seen at the ports (Mutant survivors).
- Scan shift and the test mode bypass belong to the scan checks, not to this bench.
