Verification
============

We verify the block against a bit-exact integer model of the specification. One self-checking testbench
(``tb/archerfish_cpm_tb.sv``, top ``archerfish_cpm_tb``) drives the ports with generated channel estimates,
compares every report word with the model's in order, and checks the handshakes, resets, counters and
latency bounds that the interface notes and the specification state. The same bench runs in Verilator, as
sign-off builds it, and in the four-state simulator. The block is built and verified with ``LANES = 6``.

Model and cases
---------------

``model/cpm_model.py`` follows the specification from estimate beats to report words in Python integers.
The quarter-wave sine table is the only value built from a formula, once, as the specification defines it.
The model never sees the lane count, since every hypothesis is computed on its own and the profile merge
does not change a value. Its ``Core`` object holds what outlives a symbol (calibration memory, tracker
memories, the measured flags and the last occasion), and a core reset returns it to the swept state.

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
multiple of ``2^30``, or one below it. The antennas cycle through the lobe's
three hypotheses, I and Q and both sides, and the lobes at 6, 9, 15 and 18 hold every lane twice, so an
error of one in either direction changes the lobe value of some antenna. ``STEP`` is 243 there so that the
phasors take many values and the landing is exact. The generator checks every landing with the model.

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
              word at which a stall starts
============  ======================================================================================

Each file starts with a comment line saying that it is generated and by which command. The cases take
about 6 MB.

Testbench
---------

Both clocks come from one process, so every ``axi_clk`` edge lies on a ``clk`` edge, and the period comes
from ``+period_ns`` (0.6667 ns by default). Every input changes on the falling edge of ``clk``, or at a
chosen point inside a cycle for the resets. A non-blocking assignment made on the rising edge itself
reaches a flop of the design on that same edge in Verilator but not in the four-state simulator, and
driving between edges makes both agree.

The bench keeps ``LANES = 6`` as a local parameter equal to the design's default and uses it only for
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
  symbol searched, at the end and before every symbol that waits for an idle block.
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
``full_load``      32 antennas, 3,072 subcarriers, 4 comb offsets, 2 occasions,     R1, R6, R10, S2    438k
                   back to back. The first path sits at hypothesis 12, so its
                   lobe spans both profile halves. All four offsets are measured
                   in the first occasion, and offset 0 of the second has no peak,
                   so that occasion's words lack it and have no count although
                   the old offset-0 phase would give one. A calibration read made
                   in each search must wait for its end. Prints
                   ``symbol_cycles`` and the power window.
``idle``           Registers programmed and enabled, no occasion for 20,000                            21k
                   cycles (the power window). Checks every register's reset
                   value, unused bits, byte strobes, invalid configurations
                   holding ``est_ready`` low, addresses outside the map, a
                   partial calibration write, a write and a read of one register
                   in one cycle, and ``IRQ_STATUS`` clearing.
``partial``        8 antennas, one comb offset, ``F = 12``, a symbol every 49,152   S2                 131k
                   cycles. The middle symbol has no peak, so its words are not
                   measured and the next occasion restarts its tracks. Prints the
                   power window.
``backpressure``   4 antennas, 8 symbols with different first paths and             R5, S1             102k
                   thresholds, half of them one below ``PWR[d*]``. ``rpt_ready``
                   is held low for 60,000 cycles from the first word of symbol 2,
                   whose track continues with its own gains. Symbol 3 fills and
                   symbol 4 starts in the freed buffer, each with another
                   occasion, offset count, comb offset, gains and ratio, and
                   symbol 4 must have started before symbol 2's first word
                   leaves. The generator checks that symbol 4's gains would
                   change symbol 2's words. The stall must hold ``est_ready`` low
                   for at least half its length.
``cal_midsearch``  Between pass 0 and pass 1 of a search, the next symbol's         R2                 48k
                   phasors are written. The first write must not complete before
                   the search can have ended, the searched symbol uses the old
                   phasors and the next one the new. ``F = 4`` with bubbles in
                   ``est_valid``.
``core_reset``     Three core resets, each alone: in pass 2 of a search with a      R3, R4, S3,        65k
                   calibration write waiting (it must end with SLVERR), halfway     first access
                   through a symbol's beats, and while a symbol's words wait
                   behind ``rpt_ready`` low. ``rst_n`` falls 0.05, 0.7 and 0.95
                   of a cycle after an edge, with beats offered across the fall,
                   and some must be taken before it. A
                   calibration write and read made during the second end at once
                   with SLVERR. The next symbol's first beat and a calibration
                   read are offered in the first cycle after each reset ends, and
                   the read must give SLVERR at once or OKAY with ``0x00007FFF``
                   after the sweep. ``REPORTS`` and ``SEARCH_CYCLES`` read 0
                   after it, and the tracks restart.
``axi_reset``      Three AXI resets alone in one search, falling 0.4, 0.15 and 0.9  R4, R7, S4,        68k
                   of an ``axi_clk`` cycle after its edge. The first meets a        first access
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
``malformed``      A wrong antenna tag, a symbol tag that changes inside a symbol   R6                 47k
                   with a wrong antenna right after it, and a wrong tag on a
                   symbol's first beat. Random ``rpt_ready`` and bubbles in
                   ``est_valid``. Three tag errors, reports marked, the offsets
                   left out of ``MEAS``.
``one_antenna``    1 antenna, 1 comb offset, 8 symbols back to back, occasions      R5, R6, W1C        12k
                   61 to 5 with one skipped, so tracks wrap the occasion counter
                   and restart once. All four gain shifts are in use. Clears of
                   ``IRQ_STATUS.symbol_done`` run back to back through the run,
                   and once two events have given their period one clear is timed
                   onto the edge of each next event. Every event must raise
                   ``axi_irq``, and at least one must have met a clear.
``edges``          Four symbols with lobe accumulators on rounding boundaries       R10, R13           314k
                   (above). Then the first path at hypothesis 0 and at 23, lobes
                   across the halves at 11 and 12, a symbol with no peak, an
                   antenna of zeros (``n = 15``) and one reaching -32768
                   (``n = 0``). The first paths put every hypothesis in some
                   lobe, and every lane meets thresholds one below and equal to
                   ``PWR[d*]``.
``smallest``       32 antennas, 256 subcarriers (``F = 1``), two comb offsets,       R10                82k
                   with ranges that saturate the cycle count both ways. Random
                   ``rpt_ready``, so the report queue fills and wraps.
=================  ==============================================================  =================  =======

Every run with more than two symbols writes history words over older ones in both buffers, which the
overwrite models of the macros need (R11). The per-antenna bound of 32 cycles from the fit result to the port
(R1) cannot be seen at the ports. The bench checks the port-level figures above, and the tracker RTL carries
its own assertion.

Running
-------

In Verilator, from the project's root:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module archerfish_cpm_tb \
       -o bench --Mdir build/verif/obj $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
       tb/models/*.v tb/archerfish_cpm_tb.sv
   build/verif/obj/bench +test=edges

The four-state simulator takes the same files and plusargs through the ``SIMULATE`` command of
``tools/tools.mk``, with ``archerfish_cpm_tb`` as top and a 1 ns / 1 ps timescale. Sign-off runs all eleven
runs from ``design.json``, and with mutants when asked:

.. code-block:: sh

   signoff run signoff/archerfish_cpm.toml --only lock,design,bench
   signoff run signoff/archerfish_cpm.toml --only lock,design,bench,mutants

A run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL:`` and the reason, which for a report
word names its index, symbol and antenna with both words.

Results
-------

At ``LANES = 6`` every run passes in Verilator and in the four-state simulator, also from random and
all-ones start states. The eleven runs take 7 to 10 s of simulation in sign-off, and together they reach
99.9% of the RTL's lines and 99.4% of its branches (sign-off coverage). What they miss is the clamp of a
pass's last hypothesis, which six lanes never need, the idle arm of the report counter, whose clock runs
only when it counts, a default state and the test-mode reset bypass.

======================  ==========  ==========================================  ===================
figure                  value       limit                                       run
======================  ==========  ==========================================  ===================
``symbol_cycles``       49,152      at most 53,500                              ``full_load``
first word, full load   32,922      33,120 (``P * (NA * 256 + 64) + 96``)       ``full_load``
last ``SEARCH_CYCLES``  32,882      32,768 to 33,024                            ``full_load``
clears on an event      5 of 8      at least 1                                  ``one_antenna``
mutants, all modules    27 of 30    at least 26                                 sign-off mutants
mutants, control        19 of 20    at least 14                                 sign-off mutants
======================  ==========  ==========================================  ===================

The first mutant draw at six lanes, with the bench before the rounding symbols and the bubbles at
``F = 4``, caught 26 of 30 and 18 of 20. Those two changes caught a low multiplier input bit of lane 4 and a
front-end beat counter that moved on a cycle without a beat. Four mutants survive. None changes a report
word or a handshake for any input we could build, and none moves a register outside what the specification
states:

- Lane 3's clock gate with its test enable inverted stays open in functional mode. At six lanes every lane
  works in every pass, so the lane only clocks between searches, where no valid point enters it.
- The broadcast gate's enable set to 1 in reset opens the gate for one cycle after the reset ends. That
  cycle loads the pass and step again, which every search reloads before its first point.
- The held calibration address with bit 0 inverted while no access is launched changes on the edge after
  the core has taken the request, and the core keeps its own copy, so no memory access sees it.
- The profile's power-finished flag toggling ends each pass 3 cycles early, before the power sums are
  complete. The first-path unit takes them several cycles later, so every word is unchanged, and the
  search (``SEARCH_CYCLES`` 32,870 against 32,882 in ``full_load``) stays inside the specification's
  bounds, which are all that it states.

The sign-off proof did not show any of them equivalent. Three timed out, and for the lane gate the proof,
which leaves every input free, found a difference.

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
sweep bound 40 cycles longer each failed their check.

Decisions where the specification is silent
-------------------------------------------

- The measured flags are cleared when the back end starts any symbol of a new occasion, including one with
  a tag error or no peak.
- The exponent field carries the antenna's ``n`` in every word, measured or not.
- A symbol with a tag error or no peak still counts in ``SYMBOLS`` and sets ``symbol_done``. So does a
  symbol whose words a core reset drops at the port, because its search had completed.
- A calibration read offered in the first ``axi_clk`` cycle after a core reset may meet the core still in
  reset or after its sweep, so either SLVERR with 0 at once or OKAY with ``0x00007FFF`` after the sweep is
  accepted.
- "Two cycles apart" is checked as exactly two cycles.
- Writes to read-only registers are not made, because the interface notes give no response for them.
- A W1C write and an event meet in one cycle when the clear would show on ``axi_irq`` on the same edge as
  the event does. The clear's delay is measured in the run from the first clear that finds the bit set.
- In the backpressure case the later symbols' settings act over the stalled one if symbol N + 2 has
  started before N's first word leaves, which the bench requires.

Not checked
-----------

- The phase of ``clk`` against ``axi_clk`` at which an event crosses is not seen at the ports. The runs
  vary it with gaps and bubbles, and the counters would show a lost or doubled event.
- At six lanes no pass spans both profile halves, so the second read-modify-write of a pass never runs.
- The exact value of ``SEARCH_CYCLES``, beyond the specification's bounds.
- Scan shift and the test mode bypass belong to the scan checks, not to this bench.
