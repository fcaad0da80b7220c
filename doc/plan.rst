Archerfish-CPM specification
============================

Archerfish-CPM measures uplink carrier phase for positioning. It takes SRS
channel estimates for up to 32 receive antennas, averages them to 256 points
per antenna, correlates every antenna against 24 delay hypotheses, picks the
earliest path, measures its phase, resolves the integer-cycle ambiguity across
comb offsets, tracks the unwrapped phase over occasions and sends one 64-bit
report word per antenna to the positioning DSP. The SoC carries four
instances, one per 100 MHz carrier.

The block is one hardened level, ``archerfish_cpm``, in ASAP7 at 1.5 GHz.
This document is the specification. Ports and registers are listed in the
interface notes (doc/interface.rst), and the findings of the plan review in
doc/design_review.rst.

Terms
-----

We use these symbols throughout.

========  ===============================================================
symbol    meaning
========  ===============================================================
``NA``    antennas in a symbol, 1 to 32
``F``     averaging factor, subcarriers per point: 1, 2, 4, 6, 8, 10 or 12
``NSC``   subcarriers per antenna, ``256 * F``
``K``     comb offsets in an occasion, 1 to 4
``L``     lanes, the parameter ``LANES`` (4 to 12)
``P``     passes per symbol, ``ceil(24 / L)``
``d``     delay hypothesis, 0 to 23
``k``     point index within an antenna, 0 to 255
========  ===============================================================

Phases are unsigned 16-bit fractions of a cycle (65,536 is one turn) unless
a signed value is named. ``x >>> s`` is an arithmetic right shift, which
rounds toward minus infinity. ``sat_n(x)`` clamps to the n-bit two's
complement range. Products are exact before any shift.

Operation
---------

An SRS occasion has ``K`` symbols, one per comb offset. Each symbol arrives
as ``NA * NSC / 2`` beats on the estimate port, antenna by antenna in
increasing order, subcarriers in increasing order, two subcarriers a beat.
The tag ``est_symbol`` is ``{occasion[5:0], comb[1:0]}``.

1. The front end averages each antenna to 256 points and writes them into one
   of two history buffers, together with the configuration that the symbol
   uses.
2. The search reads the full buffer ``P`` times. Each pass streams every
   antenna's 256 points, normalized and calibrated, to all lanes. Lane ``l``
   in pass ``p`` correlates hypothesis ``d = p * L + l``.
3. The profile unit stores each correlation in the profile memory and sums its
   power over antennas.
4. The first-path unit finds the earliest peak and combines each antenna's
   lobe into one complex value.
5. The phase unit measures that value's phase and magnitude. The tracker
   updates the antenna's track for this comb offset and, on the last comb
   offset of the occasion, resolves the integer cycle count. The report unit
   sends the antenna's word.

Front end
---------

The ingress unit holds a two-entry skid buffer, so ``est_ready`` is a flop
output (gated by reset, see below).

A symbol starts with the first beat accepted after the previous symbol ended.
At that beat the front end captures the beat's ``est_symbol`` and the
configuration registers (``SYMBOL``, ``STEP``, ``THRESH``, ``GAINS``,
``RATIO``) as they stood two ``clk`` cycles before it, so a register write
acts on the symbol when it is accepted at least four ``clk`` cycles before
the first beat. ``est_ready`` follows ``CTRL.enable`` and the configuration's
validity with the same delay. The captured values stay with the symbol's
history buffer, then with its search, then with its back-end work, so a later
register write or an AXI reset never changes a symbol that has started.

The front end counts beats. Beat ``b`` of antenna ``a`` carries subcarriers
``2b`` (``est_data[31:0]``) and ``2b+1`` (``est_data[63:32]``), each with I in
the low 16 bits and Q in the high 16 bits. Antenna ``a`` ends after
``NSC / 2`` beats and the symbol after ``NA`` antennas.

Tag check
~~~~~~~~~

A beat whose ``est_antenna`` differs from the antenna that the count expects,
or whose ``est_symbol`` differs from the symbol's captured tag, is a tag
error. The beat is still used as if it were the expected one, so the symbol
keeps its length. A tag error sets ``IRQ_STATUS.tag_error`` and adds one to
``TAG_ERRORS``, once per symbol however many beats are wrong. Such a symbol
counts as not measured (see Report).

Averaging
~~~~~~~~~

Point ``k`` of an antenna sums subcarriers ``k*F`` to ``k*F + F - 1``, for I
and Q apart::

    sum  = x[k*F] + ... + x[k*F + F - 1]          (20-bit signed)
    point = sat16((sum * RECIP[F]) >>> 16)

with ``RECIP[F] = round(65536 / F)``:

====  ======  ====  ======  ====  ======  ====  ======
F     RECIP   F     RECIP   F     RECIP   F     RECIP
====  ======  ====  ======  ====  ======  ====  ======
1     65536   2     32768   4     16384   6     10923
8     8192    10    6554    12    5461
====  ======  ====  ======  ====  ======  ====  ======

Other values of ``F`` are invalid. With ``F = 1`` each beat gives two points;
otherwise one point takes ``F / 2`` beats.

Packing and exponent
~~~~~~~~~~~~~~~~~~~~

Four points form one 128-bit history word, point ``j`` of the word at bits
``32j+15:32j`` (I) and ``32j+31:32j+16`` (Q). Word ``w`` of antenna ``a`` goes
to bank ``a / 4`` of the buffer, address ``(a mod 4) * 64 + w``. Points are
packed in order, so word ``w`` holds points ``4w`` to ``4w+3``.

For each antenna the front end keeps ``m``, the largest of ``|I|`` and ``|Q|``
over its 256 points (``|-32768| = 32768``). Let ``e`` be the bit length of
``m`` (0 for ``m = 0``, 16 for 32768). The antenna's normalizing shift is
``n = 15 - e`` for ``e <= 15`` and ``n = 0`` for ``e = 16``. It is stored in
flops with the buffer.

History buffers
~~~~~~~~~~~~~~~

There are two buffers of eight banks. A buffer is free, filling, full or in
search. The front end takes a free buffer at the start of a symbol (the lower
number first) and marks it full when the symbol's last word and exponent are
written. The search takes the oldest full buffer and frees it when its last
pass has read it. The two never use one buffer at once.

``est_ready`` is low while the block is in reset, during the initialization
sweep, while ``CTRL.enable`` is 0 and no symbol is in progress, while the
configuration is invalid and no symbol is in progress, and while a new symbol
would start and no buffer is free. Within a symbol it stays high, since the
front end writes at most one word in two cycles.

The configuration is invalid when ``SYMBOL.antennas`` is 0 or above 32 or
``SYMBOL.average`` is not one of the values of ``F``. ``STATUS.config_invalid``
shows it.

Search
------

Sequencing
~~~~~~~~~~

A search starts when a buffer is full, no search runs, and the first-path unit
has released the profile of the previous symbol. It makes ``P`` passes. A
pass streams antennas ``0`` to ``NA-1``, points ``0`` to ``255`` of each, one
point a cycle, so it lasts ``NA * 256`` cycles plus at most 64 cycles of
pipeline fill and profile write-back. ``SEARCH_CYCLES`` holds the length of
the last search, from its first history read to its last profile write, and
must satisfy::

    P * NA * 256  <=  SEARCH_CYCLES  <=  P * (NA * 256 + 64)

At the end of the last pass the buffer is freed. Once the back end has also
finished the previous symbol, the symbol's configuration and flags are copied
into the back-end register set, the profile is handed to the first-path unit,
``SYMBOLS`` counts one and ``IRQ_STATUS.symbol_done`` is set. Until then the
search holds the profile and no new search starts.

Read path
~~~~~~~~~

The history read takes one 128-bit word from one bank of the buffer in search,
every four cycles, through an AND-OR tree beside the banks, and registers it.
The word is serialized into points in order ``j = 0..3``.

Normalization
~~~~~~~~~~~~~

Each point is shifted left by its antenna's ``n``::

    xI = I << n,   xQ = Q << n          (16 bits, no overflow by construction)

Calibration
~~~~~~~~~~~

The calibration phasor of antenna ``a`` and subband ``s = k / 16`` is word
``(a mod 16) * 16 + s`` of calibration memory ``a / 16``, with ``c`` in bits
15:0 and ``s`` in bits 31:16, both signed fractions of 32,768. It is read once
every 16 points. The calibrated point is::

    yI = sat16((xI*c - xQ*s) >>> 15)
    yQ = sat16((xI*s + xQ*c) >>> 15)

After a core reset the calibration memories are swept to ``(c, s) =
(32767, 0)``, which takes 256 cycles. AXI accesses to the calibration window
wait while a search or the sweep runs, so every pass of a symbol sees one
calibration. A write that completes before a search starts takes effect from
that search on. A search that starts while a write waits uses the old
calibration for all its passes.

Broadcast
~~~~~~~~~

The calibrated point ``(yI, yQ)``, with antenna-start and antenna-end flags,
reaches every lane through two register stages, one at the corner of the L and
one per group of at most four lanes, ahead of each lane's own input register.
These registers are duplicated on purpose and must survive synthesis.

Lane
~~~~

Lane ``l`` of pass ``p`` holds ``d = p * L + l``. A lane with ``d >= 24`` is
idle: its clock gate stays closed and it hands over nothing. An active lane
loads ``inc = (d * STEP) mod 65536`` at the pass start. For point ``k`` of an
antenna the phase is ``theta = (k * inc) mod 65536``, formed by an accumulator
that clears at each antenna start.

The phasor comes from a quarter-wave table of 256 entries,
``S[i] = round(32767 * sin(pi/2 * (i + 0.5) / 256))``. With ``q =
theta[15:14]`` and ``i = theta[13:6]``::

    sin(theta) =  S[i]      for q = 0     cos(theta) = sin(theta + 16384)
                  S[255-i]  for q = 1
                 -S[i]      for q = 2
                 -S[255-i]  for q = 3

The lane multiplies and accumulates over the antenna's 256 points::

    accI += yI*cos - yQ*sin
    accQ += yI*sin + yQ*cos               (41-bit accumulators, exact)

At the antenna's end it hands over ``C = (sat10(accI >>> 30), sat10(accQ >>>
30))`` and clears. The multiplier takes two pipeline stages, so every lane
closes 667 ps at the slow corner on its own.

Profile
~~~~~~~

For each antenna the profile unit takes every active lane's ``C[a][d]``. It
adds ``I*I + Q*Q`` into ``PWR[d]`` (25-bit accumulators, cleared at the search
start) and merges ``C`` into the profile memory.

Profile word ``2a + h`` holds hypotheses ``12h`` to ``12h + 11`` of antenna
``a``. Field ``j = d mod 12`` sits at bits ``20j+9:20j`` (I) and
``20j+19:20j+10`` (Q), and bits ``243:240`` hold the antenna's ``n``. The
macro has no write mask, so each word that a pass touches gets one
read-modify-write per antenna. A pass whose hypotheses span both halves (pass
1 at 10 lanes) makes two. All ``NA * 2`` words are complete before the
first-path unit reads them.

First path
----------

After the search the first-path unit looks for the earliest local peak above
threshold. ``d*`` is the smallest ``d`` with::

    PWR[d] > THRESH
    and (d == 0  or PWR[d] >= PWR[d-1])
    and (d == 23 or PWR[d] >= PWR[d+1])

If no ``d`` qualifies, the symbol has no peak. Hypotheses after ``d* + 1``
take no part, which removes the late paths.

For each antenna it reads the profile words that hold ``d* - 1`` to ``d* +
1`` (two words when the lobe crosses the halves, ``d*`` of 11 or 12) and forms
the lobe value::

    V = 2*C[d*] + C[d*-1] + C[d*+1]       (12-bit I and Q)

At the edges the missing neighbour counts as zero, so ``V = 2*C[0] + C[1]`` at
``d* = 0`` and ``V = 2*C[23] + C[22]`` at ``d* = 23``. Summing the complex
neighbours weights their phase differences by their magnitudes. Without a
peak ``V = 0`` and the antenna is not measured. In a symbol with a peak and no
tag error every antenna is measured, even one whose ``V`` is 0.

The unit issues one antenna at a time, in order, on a credit from the
tracker, at most one every two cycles. It releases the profile after its last
read. It starts a symbol only when the back end has finished the previous one
(its last report word has left the report unit's queue for the port or
the symbol had no report), and it takes its configuration from the back-end
register set, which is written only at the hand-over of a new profile.

Phase
-----

A vectoring rotator measures ``V``. The working registers ``x``, ``y`` are
16-bit signed, and ``z`` is a 16-bit phase::

    x, y, z = VI, VQ, 0
    if x < 0:  x, y, z = -x, -y, 32768
    for i in 0..13:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    phase = z mod 65536,  magnitude = x

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``
(``round(atan(2^-i) * 65536 / 2pi)``). Both updates in one step use the old
``x`` and ``y``. The rotator does two iterations a cycle.

Tracker
-------

Measured offsets
~~~~~~~~~~~~~~~~

Flops ``MEAS[a][c]`` mark which comb offsets were measured in the current
occasion. All are cleared when the back end starts a symbol that begins a new
occasion: the first after a core reset, one whose occasion differs from the
previous back-end symbol's, or one with the same occasion whose comb offset is
not above the previous one's. The last case is a tag seen again, after a
restart or 64 occasions later. A measured antenna sets ``MEAS[a][comb]``.

State
~~~~~

Unwrap memory entry ``4a + comb`` holds the antenna's track for that offset:
``U`` (bits 31:0, unwrapped phase, 65,536 per cycle), ``R`` (bits 47:32,
signed phase rate per occasion), ``valid`` (bit 48) and ``tag`` (bits 54:49,
the occasion of the last update). Phase memory word ``a`` holds the antenna's
latest phase of offset ``c`` at bits ``16c+15:16c``. Both are read and
written once per measured antenna, in parallel. After a core reset both are
swept to zero (128 cycles, inside the 256 of the calibration sweep), which
invalidates every track.

Update
~~~~~~

For a measured antenna with phase ``phi`` in occasion ``occ``, the track
continues only when it was updated in the occasion that the back end
processed before this one and that occasion is ``(occ - 1) mod 64``.
Otherwise it restarts with ``U = phi`` (zero-extended), ``R = 0``. The block
sees only the 6-bit tag, so when no symbol at all reaches it for 64 occasions
(occasion 10 processed last, occasion 75 with tag 11 next) the track
continues. A continuing track updates as::

    pred = U + sext32(R)
    e    = (phi - pred[15:0]) as signed 16-bit
    U'   = pred + sext32(t(e, a1) + t(e, a2))    (sum exact, 17-bit signed)
    R'   = (R + t(e, b1) + t(e, b2)) mod 65536
    t(e, s) = e >>> s for s < 16, else 0

with the four shifts from ``GAINS``. The update writes ``valid = 1`` and
``tag = occ``. It takes three cycles from registered state to write-back
(wrap and residual, gain, accumulate). An update starts only when the report
path has room for its word, so it never stalls between read and write-back,
and an update whose entry is in flight waits. An antenna that is not measured
leaves both memories unchanged.

Integer cycles
~~~~~~~~~~~~~~

On the last comb offset (``comb == K - 1``) the tracker resolves the integer
cycle count. Let ``phi0`` be the offset-0 phase from the phase word and
``phiL`` this symbol's phase. The count is valid when ``K >= 2``,
``MEAS[a][0]`` is set and this antenna is measured. Then::

    delta = (phiL - phi0) as signed 16-bit
    X     = delta * RATIO                   (RATIO unsigned 16-bit)
    N     = sat8((X - phi0 + 32768) >>> 16)

Otherwise ``N = 0``. Phases of offsets that were not measured in this
occasion never enter the count.

Report
------

On the last comb offset every antenna ``0`` to ``NA-1`` gets one report word,
in order. Symbols with other comb values give no reports.

=======  ============  ==================================================
bits     field         value
=======  ============  ==================================================
63:59    antenna       ``a``
58:53    occasion      ``est_symbol[7:2]`` of the symbol
52:49    measured      ``MEAS[a][3:0]`` after this symbol
48       cycles_valid  the integer count is valid
47:40    cycles        ``N``, signed
39:36    exponent      the antenna's ``n``
35:28    magnitude     ``x >>> 5`` of the rotator, 0 if not measured
27:0     phase         ``U'[27:0]`` of the updated track, 0 if not measured
=======  ============  ==================================================

A symbol with a tag error sets the ``cycles_valid`` bit to 0 and ``cycles``
to 0 in all its words, and adds nothing to ``MEAS``. Its tracks are not
updated.

The report unit holds a queue of 12 words, a port register and 11 slots, so
``rpt_valid`` and ``rpt_data`` come from flops and ``rpt_ready`` drives only
the port register's refill, which keeps the 330 ps input budget. The tracker
gives the first-path unit one credit per queue slot. A credit returns when a
word leaves at the port, or at once for an antenna that gives no report, and a
credit takes at most 24 cycles to come back, so 12 credits keep the words
exactly two cycles apart. The loop has no spare cycle: a stage added anywhere
from the first-path unit to the report queue needs another credit and slot. ``REPORTS`` counts words accepted at the port.

Latency
~~~~~~~

From the first-path unit issuing an antenna (its fit result) to that antenna's
word being valid at the port takes at most 32 cycles with ``rpt_ready`` high:
about 9 cycles for the rotator, 5 for the tracker, 4 for the integer count and
3 for the report path. With ``rpt_ready`` high the words of one symbol leave
two cycles apart. Seen at the ports, the first word of a symbol is valid at
most ``P * (NA * 256 + 64) + 96`` cycles after the symbol's last beat was
accepted, when the search could start at once.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` runs at 1.5 GHz (666.7 ps). ``axi_clk`` runs at 750 MHz, divided from
``clk`` by the SoC clock controller and edge-aligned with it. Both enter on
their own ports and are declared on them, so every path between them is timed
as synchronous, 667 ps from a ``clk`` edge to the next ``axi_clk`` edge. The
SoC must deliver the two edges within 10 ps of each other at the block's
ports. The block budgets that skew on every path between the two clocks by
adding it to their setup and hold uncertainty, and chip integration must check
it.

No single-cycle pulse crosses between the domains. A toggle flop in the AXI
domain tells the core the ``axi_clk`` phase. Core-to-AXI events (symbol done,
tag error, calibration completion) are held until the AXI side acknowledges
them, so each acts exactly once. AXI-to-core requests (calibration access) are
held in AXI flops until the core answers, and the core takes each request on
one ``clk`` edge only, qualified by the phase.

Clock tree
~~~~~~~~~~

Each clock has one tree of LVT buffers, built after placement over its
registers and clock gates. The ``axi_clk`` tree is then delayed at its root
until the mean register arrivals of the two clocks meet within 5 ps at both
corners, and port budgets count from that mean.

The 21 macros are taken off the tree while it is built. Each is then clocked
ahead of the registers that drive its inputs, so that their clock-to-output
covers the macro's hold time without delay cells:

- The macro's clock taps a net of its own gate's output tree, the buffered
  net between that gate and the next gate or register. It never taps a net
  behind a register-group gate, so the macro keeps exactly the gate that the
  netlist gave it, and the stage stops with an error if a macro's clock no
  longer traces back to its gate through buffers.
- The tap starts at the net of that tree common to the leaves of the
  macro's input registers, through a small buffer at the tap and a strong one
  halfway to the macro, so the registers below the tap see little extra load.
  Where those registers sit behind group gates, the common net is the one
  that feeds the gates.
- The tap moves up one net at a time until the macro leads its earliest
  input register by 45 ps at the fast corner, on the estimated arrivals
  without derates. Where the gate's output tree ends first, the net that gave
  the largest lead is kept.
- This covers all 21 macros: the 16 history banks and the calibration and
  tracker memories in the west leg, and the profile memory in the east leg.
  ``shift`` uses the same tree with every gate open, and hold does not depend
  on the period, so the same arithmetic holds in both modes.

The macros' 10% derate applies to their delays. Their setup and hold times
are used as characterized, 50 ps each. The worst macro input of run 31, the
release layout (history bank 14, write data bit 93, the flow's extraction),
shows the arithmetic. The bank's clock taps the history unit's gate output
two nets above the common net of its registers' leaves:

===================================================  =========  =========
hold at the macro input                              FF         SS
===================================================  =========  =========
register clock arrival, early                        211.6 ps   364.0 ps
register CLK to QN (SDFHx1), inverter and wire       56.6 ps    118.7 ps
macro clock arrival, late, less reconvergence        195.6 ps   328.4 ps
hold uncertainty                                     8.0 ps     8.0 ps
library hold time                                    50.0 ps    50.0 ps
slack                                                +14.6 ps   +96.4 ps
===================================================  =========  =========

The macro needs a derated lead of 58 ps less the data path, 1.4 ps at FF,
and none at SS. The stage built a lead of 27.4 ps at FF and 51.3 ps at SS on
estimates without derates. The derates and the lost reconvergence credit take
11.4 ps of it at FF and 15.7 ps at SS, which leaves this bank 16.0 ps and
35.6 ps. By macro, on the flow's extraction of run 31:

==========================  =====  ====================  =================  =================
macros                      leg    lead built, FF / SS   worst hold, FF     worst hold, SS
==========================  =====  ====================  =================  =================
16 history banks            west   27 to 61 / 51 to 104  +14.6 to +52.1 ps  +82.5 to +147 ps
2 calibration memories      west   22, 32 / 31, 48       +23.6, +25.0 ps    +93.5, +95.9 ps
2 tracker memories          west   29, 32 / 46, 51       +21.0, +23.6 ps    +90.2, +94.8 ps
profile memory              east   39 / 64               +30.6 ps           +106.8 ps
==========================  =====  ====================  =================  =================

Hold repair still put 26 buffers on macro inputs of run 31, 25 of them in the
history unit. Its 5 ps margin is kept at every macro input.

The lead costs setup from register to macro, where a register with one
inverter needs about 115 ps of the 597 ps left after uncertainty and the
macro's setup time. The worst such path keeps +171.5 ps at SS (history bank
13 write data, +190.4 ps in run 18). A macro read launches 240 ps after the
macro's clock (218 ps derated by 10%), so the lead gives every read path more
time. The worst read path, from a history bank through the AND-OR tree,
keeps +119.8 ps at SS (+94.5 ps in run 18). Both are the flow's extraction.

Resets
~~~~~~

``rst_n`` resets the core and ``axi_rst_n`` the AXI domain. Each is sampled
by a two-stage synchronizer in its own domain, for assertion and release
alike, so the internal reset changes only after a clock edge. Every flop,
clock-gate enable OR and port gate uses that registered reset; no flop has an
asynchronous clear. In ``test_mode`` the synchronizers are bypassed and the
tester drives the internal resets from the ports.

The minimum reset pulse is 4 cycles of its own clock: two for the
synchronizer, one to reset the registers, one of margin. Every clock-gate
enable is ORed with its domain's reset, so all gates are open while it is
asserted.

Core reset alone
~~~~~~~~~~~~~~~~

It flushes the pipeline, drops ``est_ready`` and ``rpt_valid`` from the edge
on which the internal reset asserts, discards all symbols held, and clears the
core counters (``REPORTS``, ``SEARCH_CYCLES``). After release the core sweeps
the calibration and tracker memories (256 cycles) and then raises
``est_ready`` if enabled. The register file keeps its contents. An AXI access
to the calibration window while the core is in reset completes with SLVERR,
and a calibration access that was waiting when the core reset asserted
completes with SLVERR too.

AXI reset alone
~~~~~~~~~~~~~~~

On the third ``axi_clk`` edge after ``axi_rst_n`` falls it returns the
register file to its defaults, which clears ``CTRL.enable``, and clears the
AXI-domain counters and ``IRQ_STATUS``. ``axi_irq`` falls on the same edge.
A symbol-done or tag-error event that occurs while the AXI domain is in reset
is dropped. Symbols already started finish with their captured configuration
and send their reports. Once ``est_ready`` has followed the cleared
``CTRL.enable``, with the delay given under Front end, the core takes no new
symbol. A calibration access that was waiting in the core is cancelled
without touching the memory, and its completion event is dropped, so no later
access can take its answer. The AXI ready outputs are low while the AXI domain
is in reset.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

An estimate beat offered in the first ``clk`` cycle after ``rst_n`` rises is
not accepted (``est_ready`` stays low for the synchronizer and the sweep) and
is accepted once ``est_ready`` rises. An AXI request made in the first
``axi_clk`` cycle after ``axi_rst_n`` rises is accepted after the
synchronizer's latency and answered normally.

Modes
~~~~~

``func`` runs both clocks at speed with ``test_mode`` and ``scan_en`` low.
``shift`` runs both clock ports at 100 MHz from the tester with
``test_mode`` and ``scan_en`` high. Clock uncertainty is 20 ps for setup and
8 ps for hold in both modes, plus the 10 ps port skew between the clocks.
In ``shift`` the reset ports drive the flops' resets past the bypassed
synchronizers and a capture edge samples them, so they take the budget of
every other input of their clock, with its hold check.

Test
~~~~

The design has full scan with 16 chains stitched by location after global
placement, each through one horizontal band of flops. ``axi_clk`` flops have
chains of their own, so no chain crosses a clock. The chains invert at every stage, since ASAP7's scan flop has only QN.
Every clock gate is an ICGx1 with its test enable on ``scan_en``. No chain
ends on a synchronizer's first stage. The RTL carries ``scan_in`` and
``scan_out`` (driven low) so that its ports match the netlist.

Once the tree is built, each chain is put in a new order inside its band.
The flops of one clock leaf stay together, and the leaves follow latest
first, in tiers 3 ps wide, each tier run along the band. No shift step then
goes to a leaf clocked more than 3 ps later than the one that launches it,
so the fast corner's hold is met without delay cells. Steps between leaves
that part far up the tree lose most of the reconvergence credit, so the
order charges them as extra wire. The chain's ends are then rotated to two
neighbouring flops near the mean clock arrival, because the scan ports keep
a port budget in ``func`` and sign-off holds port registers near the mean.
The link that closes the old ends joins the chain's earliest leaf to its
latest, so it is the one step that goes to a later leaf, and hold repair
gives it delay cells. Run 31, the release layout, has 59 hold buffers at
scan inputs in all. Each chain keeps its clock, its flops and its
inversions. The links, measured pin to pin, grow from 31.4 to 42.4 mm
(run 31).

Memories
--------

================  =======================  ======  ===========================
wrapper           macro                    count   use
================  =======================  ======  ===========================
cpm_sram_256x128  ``fakeram_256x128``      16      history, 2 buffers x 8 banks
cpm_sram_256x32   ``fakeram7_256x32``      2       calibration, antennas 0-15 and 16-31
cpm_sram_64x256   ``fakeram7_64x256``      1       delay profile
cpm_sram_128x64   ``fakeram7_128x64``      2       tracker unwrap state and phases
================  =======================  ======  ===========================

The macros are single-port, with no write mask. A read returns the word on
the clock edge after ``ce_in`` with ``we_in`` low. Every macro input comes
from a flop beside the macro, and every output is registered before more than
one mux level. Clock-to-output is 218 ps, and setup and hold 50 ps, from the
typical-only Liberty views. Sign-off derates the macros' delays by 10%, and
uses their setup and hold times as characterized. Our own simulation
models overwrite the addressed word on a write and return unknown read data
while ``ce_in`` is low.

Throughput
----------

================================  =================================
figure                            value
================================  =================================
front end, full load              1,536 cycles an antenna, 49,152 a symbol
search at 5 lanes (built)         5 passes x 8,192 = 40,960 cycles, plus at most 320
30 kHz symbol                     53,500 cycles
back end                          one antenna every 2 cycles, 64 a symbol
================================  =================================

We build 5 lanes. Trial synthesis gave 5,660 cells a lane and about 41,500
for the rest, so 10 lanes came to 98,000 synthesized cells and over 100,000
placed, against the planned 80,000. The layout adds about 12% to the
synthesized count (timing repair, the clock tree, port and hold buffers).
Five lanes give 68,272 synthesized and 76,429 placed cells, with 910 spare
cells on top (run 34, the layout of release 1.2; release 1.1 placed 76,241
and release 1.0 82,530 with 6,817 hold buffers) and take five passes,
40,960 cycles, which leaves the front end's 49,152 cycles as the bound on a
symbol. Four lanes would come to about 70,000 placed cells, further from
80,000, and their six passes, 49,152 cycles, would make the search as long
as the front end. More lanes cost about 6,000 placed cells each for no
throughput. Without the hold buffers, six lanes would come to about 82,300
placed cells, nearer 80,000 than five. Releases 1.1 and 1.2 change no
function, so the block keeps five.

The sustained full-load run measures ``symbol_cycles``, the cycles between the
first beats of consecutive symbols, which must not exceed 53,500.

Power
-----

At least 90% of flops sit behind a clock gate: one gate per unit near the
root, one per lane, and register-group gates that synthesis infers on every
enabled pipeline register. The ungated flops are the sequencer, the skid
buffers, the AXI handshake and the synchronizers. The unit gates' enables come
from a flop beside the gate, computed one cycle early.

Idle, with clocks running and no occasion, leaves the root gates' trunk, the
ungated flops and leakage, and must stay at or below 15% of full-load
standard-cell power. Partial load (8 antennas, one comb offset) keeps the
search busy about 21% of a symbol at five lanes (five passes of 2,048 cycles)
and must stay at or below 40%.

Synthesis maps to LVT and RVT. SLVT comes only from timing repair on failing
paths, at most 28% of cells.

Timing budgets
--------------

Both clocks carry 20 ps of setup and 8 ps of hold uncertainty. Paths between
``clk`` and ``axi_clk`` carry another 10 ps each way for the skew allowed
between the two clock ports. Port delays count from the mean clock arrival at
the registers, so the clock tree's insertion delay drops out of the budgets
below.

=======================  ========  ======  ===========  =====================================
interface                period    delay   left inside  what must fit
=======================  ========  ======  ===========  =====================================
``est_*`` in             666.7 ps  240 ps  406.7 ps     input buffer, wire, one gate, setup
``est_ready`` out        666.7 ps  240 ps  406.7 ps     clock-to-output, reset gate, buffer
``rpt_ready`` in         666.7 ps  330 ps  316.7 ps     input buffer, wire, setup
``rpt_*`` out            666.7 ps  330 ps  316.7 ps     clock-to-output, reset gate, 10 fF
``axi_*``                1,333 ps  600 ps  713.3 ps     one register stage each way
``clk`` and ``axi_clk``  666.7 ps  -       636.7 ps     register to register, both directions
scan in ``shift``        10 ns     3.0 ns  6.98 ns      scan path and ``scan_en`` tree
=======================  ========  ======  ===========  =====================================

The figures before derating leave room for the 5% on-chip variation on cells
and wires. The macros' typical-only views take 10%, so a macro read gives
240 ps of clock-to-output, and the bank registers sit beside the banks.

IR drop
~~~~~~~

The requirement is at most 3% static drop per rail at 1.25 times full-load
power. The drop is linear in the current, so the limit is 2.4% at the
full-load workload's own power, which is the figure that sign-off measures.
At the typical corner's 0.70 V that is 16.8 mV on each of VDD and VSS. The
block is fed from bumps on a 50 um grid over the L (none over the notch), so
the whole budget is the block's own grid from the bumps down. Macro power is
taken as 2.0 mW for each 256x128 macro and 0.8 mW for each other one, all
active, which are estimates.

Floorplan
---------

The outline is an L. The die is the bounding box, ``W x H``, and the channel
estimator's FFT takes the north-east ``0.4 W x 0.45 H``, which is covered by
placement blockages and by routing blockages on every layer, so the L is 0.82
of the box. The floorplan script derives the box from the synthesized area,
and widens it where the west leg would leave less than 30 um of logic beside
the bank block. At five lanes that width binds: 62% over the L alone would
give a 301.03 um wide die, and the 30 um strip takes it to 302.78 um, so the
L is at 61.6% at synthesis.

================================  ===================================================
quantity                          value
================================  ===================================================
standard cells, synthesized       9,931 um2 (scan flops add 897 um2)
macros                            25,452 um2 (16 x 1,404 + 2 x 351 + 1,556 + 2 x 361)
L core at 62%                     57,070 um2 needed, 57,438 um2 built
die                               302.78 x 257.04 um (77,826 um2)
notch corner                      (181.66, 141.48) um
west leg, x < 0.6 W               40,864 um2 of core
east leg, x >= 0.6 W, y < 0.55 H  16,574 um2 of core
================================  ===================================================

The west leg holds the front end, the 16 history banks, the read tree, the
calibration memories and, in its southern part beside the corner, the back end
with the tracker memories and the register file. The banks stand in six
columns of three (84 um tall) in facing pairs, so that each pair's pins share
one channel where the bank registers sit. The east leg holds the last
broadcast stage, the five lanes and the profile memory. The broadcast's corner
stage is placed at the corner of the L and its group stages beside their
lanes, by script.

Estimate pins sit on the inner edge that faces east into the notch, at its
southern end, next to the front end. Report and AXI pins sit on the south
edge, next to the report unit and the register file. Signals use M1 to M7.
M8 and M9 carry only the supply, as 2 um straps every 6.25 um, over M7 straps
every 12.5 um, M6 straps every 5.4 um and M5 straps every 2.7 um down to the
M1 and M2 rails. The M5 pitch keeps every row end, at a bank's halo or at the
notch, within 2.7 um of a via stack.
Bumps stand on a 50 um grid over the L, VDD and VSS alternating, none over
the notch, and each feeds the M9 straps of its net under its 16 um pad.

Sign-off's own utilization divides by the bounding box. Our floorplan check
measures over the L and per leg. After routing (run 18) the L is at 65.7% and
the legs' free area at 31.9% (west) and 41.0% (east).

Spare cells
~~~~~~~~~~~

From release 1.2 on the block carries spare gates, so that a late fix of a
few gates in its control logic (an address decode, a response, a term of a
state machine) changes only metal and vias. They stand in clusters of ten
RVT cells, the lowest-leakage flavour that the block uses:

==========  =====  =========================================================
cell        count  use in a fix
==========  =====  =========================================================
INVx1       2      polarity, and the select of the mux
NAND2x1     1      gating, decode
NOR2x1      1      gating, decode
AOI21x1     1      a term and its merge in one gate
OAI21x1     1      a term and its merge in one gate
AO22x1      1      2:1 mux with one of the inverters (the kit has no mux)
XOR2x1      1      compare, parity, inversion under control
BUFx2       1      repeater for a long new wire
TIELOx1     1      ties the cluster's inputs
==========  =====  =========================================================

Each gate's inputs are tied to its cluster's TIELO and its output is left
open, so a spare draws leakage alone. The set has no flop. A spare flop can
take part in a metal-only fix only if it already hangs on the right clock
branch, because such a fix keeps the clock tree and its sinks. With two
clocks and 2,034 clock gates, a flop per cluster would nearly always sit on
the wrong branch, while loading the tree and drawing clock power
all the time. A fix that needs a new register is an ECO on all layers.

Every standard cell lies within 25 um (Manhattan, centre to centre) of a
spare of each kind, the bank channels of the west leg included:

- The clusters stand on a diamond lattice of pitch 22 um over the core. Each
  lattice point covers the points up to 22 um from it, and the diamonds tile
  the plane. A point that falls on a macro, a halo or the notch is dropped.
- The rows that the lattice leaves uncovered (bank channels, rows beside the
  macros and along the notch) get clusters of their own. Each goes to the
  place near the first uncovered row point that covers most of the points
  still uncovered.
- The row points stand on every fourth row, 2 um apart. The 3 um between 22
  and 25 um is for the cluster's width (a kind's cell lies up to 1.6 um from
  the cluster's centre) and for the step of the points. It does not bound the
  distance by itself: a cell at a row end between two sampled rows can lie
  2.3 um from the nearest point, which allows 25.9 um. The spare check on the
  routed layout therefore holds the rule, in CI and in every sign-off run.
  A run that sampled every row and both row ends, which does bound the
  distance at 24.7 um, needed 100 clusters and came out with 1,419 hold
  buffers and 1.4% more placed cells (run 35), so it was not kept.

The script finds the rows, the macros and the taps in the database, and
places each cluster on the free stretch of a row nearest its point. It runs
after global placement and the tie repair, and before legalization. Global
placement then spreads the logic without regard to the spares, the tie
repair (which would give each of a cluster's 19 tied inputs a tie cell of its
own) is over, and legalization moves the logic cells off the clusters' slots.
The spares are fixed and don't-touch, so the clock tree, the repairs and the
router leave them as they are. None is a flop, so none is on a scan chain, and
none is on a clock net. An ECO may connect a spare's input to a register's
output that also feeds the next scan input, which is a functional read, but
never a spare's output to a scan input, nor any spare pin to a clock or
scan-enable net (traced from the clock and enable pins up through their
buffers to the ports).

Their cost, on the routed layout of run 34:

=========================  =============================================
quantity                   value
=========================  =============================================
clusters                   91 (34 on the lattice, 57 for the holes)
cells                      910, 1.19% of the 76,429 placed (at most 1.5%)
area                       83.6 um2 (0.92 um2 a cluster)
leakage, TT                0.09 uW (Liberty's state average)
leakage, SS                1.3 uW
farthest cell from a kind  24.2 um (INV), 22.1 um (XOR2)
=========================  =============================================

The block's size figures (placed cells, cell area and utilization in the run
tables) leave the spares out. ``make cells`` gives the count with and without
them, and the spare check (``make check-spares``) measures every cell's
distance to each kind, their share of the cells, their ties and fixed places,
and that no spare pin is on a clock or scan net.

Engineering changes
-------------------

ECO 1
~~~~~

Release 1.2 answers a write to a read-only register (``STATUS``,
``SYMBOLS``, ``TAG_ERRORS``, ``REPORTS``, ``SEARCH_CYCLES``) with OKAY and
changes nothing. A driver that writes a counter to clear it is then told that
it succeeded. ECO 1 answers such a write with SLVERR, as an access outside
the map is answered, and still changes nothing. Release 1.3 is release 1.2
with ECO 1, made on release 1.2's routed layout with metal and vias alone.

The RTL change is one term of the write response. In ``W_DECODE`` the next
``axi_bresp[1]`` becomes

``next | (write_state == W_DECODE && write_index[3:0] in {8, 11, 12, 13, 14})``

where ``next`` is the present next state. The low four bits of the index
suffice, because every other index that they match already answers SLVERR
(it is outside the map or in the calibration window). The term reads the
inverted outputs of four index flops and two state flops, and feeds the
response flop's data input. Synthesis of the term onto the spare masters
alone gives eight gates (two INVx1, two NOR2x1, XOR2x1, AOI21x1, NAND2x1,
OAI21x1). Each cluster holds one NOR2, so the gates come from two clusters.

The ECO stage reads release 1.2's routed database, which make first compares
with the DEF hash recorded at release 1.2 (``eco/release_1.2.sha256``), and:

- finds the response flop and the six flops by their registers' names, and
  the free spares by their names and open outputs;
- maps each gate onto the free spare of its kind nearest the mean place of
  the pins it joins, taking gates whose inputs are placed first;
- moves the spares' inputs from their tie nets to the term's nets, and the
  flop's data input to the term's output, and ties to the nearest spare tie
  any cell whose output no longer drives anything, net by net until none is
  freed, with freed registers left on their clocks (ECO 1 frees none, since
  the old next state feeds the term); a gate input that the difference ties
  low stays on its spare's tie, and one tied high stops the stage, since the
  set has no tie-high;
- removes the wires of every net whose pins changed, and routes them again
  on M2 to M7 by incremental global and detailed routing around the rest,
  with antennas cured by metal alone;
- stops if any cell was added, removed, moved, flipped or resized, then
  extracts and writes the database, netlist, SPEF and GDS.

The nets whose pins change are the term's eight new nets, the seven nets it
reads or takes over (the old next state, four index and two state outputs),
and the tie nets of the clusters whose spares it takes (two here, at most
eight). That is 17 here and at most 23. The router may move aside a wire of
another net to make way, so sign-off's goal on rerouted nets is 40.

ECO 1's own sign-off keeps, against release 1.2's final layout, the base
layers (every cell, fill included, in its place), the ports, pin shapes, pin
order, outline and clock tree, and the supply straps on M8 and M9. Its goals
are zero cells added, removed, moved and resized. The response path is timed
on ``axi_clk`` (1,333 ps) and had 266 ps of setup slack in release 1.2, so
the term's RVT gates and the wire to the spares fit easily.

Release 1.7
~~~~~~~~~~~

Release 1.7 is release 1.3's logic with three mends, made as a patch on a
copy of the frozen RTL after ECO 1's patch. The search takes the older of
two full buffers in every case (History buffers), a calibration access that
is accepted or waits during a core reset ends with SLVERR whatever the
reset's length (interface notes, Calibration window), and a track continues
only as Update states. The mends add 130 flops (2 in the AXI registers and
128 in the tracker), and the spare set holds no flop, so the block is laid
out again. At 1.5 GHz it keeps release 1.2's slot with its floorplan, pins,
grid and spare plan. The 1.6 GHz grade and both derivatives below are laid
out again from release 1.7's logic in their own slots. Releases 1.2 to 1.6
keep their layouts and carry the three faults.

1.6 GHz grade
-------------

The SoC's faster part runs ``clk`` at 1.6 GHz (625 ps) and ``axi_clk``, still
divided by two from it and edge-aligned, at 800 MHz (1,250 ps). Release 1.4 is
that grade of the block. It keeps the slot (outline, notch, pins and pin
order, port budgets in ps, bench and supply) and release 1.3's logic, which
is the frozen RTL with ECO 1 applied to a copy. The grade is made by
implementation alone. Release 1.3 stays as it is.

Budgets
~~~~~~~

The port budgets stay in ps, so the shorter period comes off what is left
inside the block:

=======================  ========  ======  ===========  =================
interface                period    delay   left inside  release 1.3
=======================  ========  ======  ===========  =================
``est_*`` in             625 ps    240 ps  365 ps       406.7 ps
``est_ready`` out        625 ps    240 ps  365 ps       406.7 ps
``rpt_ready`` in         625 ps    330 ps  275 ps       316.7 ps
``rpt_*`` out            625 ps    330 ps  275 ps       316.7 ps
``axi_*``                1,250 ps  600 ps  630 ps       713.3 ps
``clk`` and ``axi_clk``  625 ps    -       595 ps       636.7 ps
=======================  ========  ======  ===========  =================

The uncertainties, the derates, the shift clock and its budgets are
unchanged. The grade's constraints set the core period and read the
functional constraints of the 1.5 GHz grade with it, so both grades share
every other line.

The gap
~~~~~~~

We timed release 1.3's routed layout (ECO 1's database, with its own
extraction) with the grade's clocks before changing anything (``make
grade-gap``). At the slow corner 1,382 of 43,741 endpoints fail setup, the
worst by 36.8 ps, 22.9 ns in total. All but two are register inputs in the
core clock's datapaths:

================  =========  ========  ========
unit              endpoints  worst ps  total ns
================  =========  ========  ========
lanes (five)      844        -36.4     -13.8
calibrate         148        -36.8     -2.9
phase             158        -35.2     -2.9
frontend          84         -30.0     -1.2
tracker           63         -29.2     -0.9
profile           53         -30.2     -0.6
firstpath         26         -35.9     -0.6
ingress           4          -4.9      -0.02
a clock gate      1          -19.3     -0.02
``scan_out[3]``   1          -0.5      -0.001
================  =========  ========  ========

=====================  =========
setup slack            endpoints
=====================  =========
-40 to -30 ps          62
-30 to -20 ps          488
-20 to -10 ps          475
-10 to 0 ps            357
0 to 20 ps             590
20 to 80 ps            2,407
80 ps and more         39,362
=====================  =========

The 20 worst paths are register to register. On average they spend 76.9 ps
in the launching flop's clock-to-output, 470.1 ps in logic, 31.1 ps on wires,
35.9 ps in setup and 20 ps in uncertainty. The launch clock arrives 65.0 ps
after the capture clock once both are derated, and pessimism removal on
their common branch gives back 40.0 ps, so the clock costs them 25 ps. Both
flops of each path sit behind two levels of clock gates (the unit's and a
register group's), whose long branches the 5% derates lengthen. No SRAM read
is among them. The clock gate is a register group's
(``clockgate$_1187``), whose enable arrives late. At 625 ps the ports keep
these slacks: estimate inputs +2.0 ps, ``est_ready`` +46.2 ps, ``rpt_ready``
+24.5 ps, report outputs +27.4 ps, AXI inputs +220.5 ps and outputs
+277.9 ps, scan inputs +26.8 ps and scan outputs -0.5 ps (``scan_out[3]``,
whose functional-mode budget is the estimate port's 240 ps).

The estimate inputs have less room than the budget table says. Their
capture flops in ingress are clocked about 83 ps before the mean arrival
that the input delay counts from, so the path has about 248 ps for its six
gates and setup, not 365 ps. Useful skew that moved the mean arrival later
would take this margin first.
The layout holds 8,897 SLVT cells of 77,339 (11.5%), so the 28% cap leaves
12,757 cells that repair could swap.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade needs about 37 ps at the worst endpoint and some margin for
sign-off's extraction. In order of cost:

- Synthesis to the new period. The synthesis estimate of the layout puts
  release 1.2's netlist 60 ps short of 667 ps, and a netlist made for 625 ps
  40 ps short of it, so the shorter paths are expected to give about 60 ps at
  the cost of some 2,000 more cells.
- Vt. Repair takes SLVT on the failing paths alone, as in release 1.2. The
  12,757 cells left under the cap are far more than the 1,382 failing
  endpoints' paths need.
- Placement. Release 1.2's floorplan, macro places, pins, grid and spare
  plan stay. The gap shows no wire-bound path (31 ps of wire on average)
  and no port or SRAM path among the failing, so we see no reason to move
  them, and the grade takes release 1.2's geometry as it stands.
- Clock arrival at the SRAMs and useful skew. The SRAMs stay on the register
  tree, since no SRAM path fails. The 25 ps that the clock costs the worst
  paths could be won back by delaying their capture registers' clocks, but
  that moves hold at the fast corner and the port budgets, which count from
  the mean arrival, so it is held back for a second attempt.
- Repair. Setup repair after placement, after the tree, at global route and
  on extracted wires, as in release 1.2, now against 625 ps.

If a first attempt with the new synthesis and the flow unchanged misses,
the second adds useful skew on the gated branches and the third the
synthesis at higher effort. Hold repair keeps its margins.

Cost
~~~~

Before the first layout we expected about 3% more placed cells, 1% more
cell area, a higher SLVT share and full-load power up by the clock ratio on
its dynamic part (1.067 times) plus the new cells, with static IR near 2.1%.
The layout that signed off (run 39) measured 79,458 placed cells (+4.0%),
12,093 um2 of cells (+2.7%), 14.6% SLVT and 1,418 hold buffers against 750,
most of them from the repair after routing (run record "Release 1.4: the
1.6 GHz grade"). Its power and IR are in that record.

Pins and port registers
~~~~~~~~~~~~~~~~~~~~~~~

The grade puts every signal pin where release 1.2's floorplan has it, and
the floorplan stage stops if any pin's net, layer, shape, place or status
differs. Sign-off holds each register on a port path to within 5% of the
period of its clock's mean arrival, which is 31.25 ps at 625 ps. The grade's
clock-tree stage therefore puts a buffer in front of the clock pin of each
register on a functional port's path that the estimated tree puts more than
25 ps early. A late one cannot be mended this way and is reported.

Hold at the fast corner, the clock gating, the spare rule (every cell within
25 um of a spare of each kind, at most 1.5% of the cells), idle and partial
load at their ratios of full-load power, and the IR limit are judged on the
grade's own layout and its own gate-level runs at 625 ps. The grade's
settings (its pins and the port registers' clock step) are read from the
grade's name in the flow's scripts, so release 1.2's build is unchanged, and make checks that release 1.2's routed DEF
still matches its recorded hash before ECO 1 is made from it.

Rectangular derivative
----------------------

An SoC derivative places four instances of the block side by side in one
row, between the channel estimators to the north and the positioning DSP to
the south. Each slot is a rectangle 207 um tall with no notch, and the
neighbours to the west and east are other instances of the block. Release 1.5
is release 1.3's logic (the frozen RTL with ECO 1 applied to a copy) at
1.5 GHz, laid out again in that slot. Releases 1.2 to 1.4 keep their layouts.

The derivative's die area goal is 63,820 um2, the L's own area (0.82 of
77,826 um2). The rest of the specification holds as it stands: clocks,
uncertainties, port budgets, the shift clock, 2.4% static IR at full load,
signals on M1 to M7 and the supply alone on M8 and M9.

Outline
~~~~~~~

The core is 750 rows tall (202.5 um), so the die is 206.82 um tall and fits
the slot. Its width comes from the same rule as the L's: synthesized cells and
macros fill 62% of the core. The floorplan script measures both areas from
the netlist and sizes the box. The table gives release 1.7's figures (run
48), whose 130 added flops widen the die by 0.16 um over release 1.5's.

================================  ===================================================
quantity                          value
================================  ===================================================
standard cells, synthesized       9,980 um2 (scan flops add 907 um2)
macros                            25,452 um2
core at 62%                       282.26 x 202.50 um (57,158 um2)
die                               286.58 x 206.82 um (59,270 um2, goal 63,820 um2)
bank block                        199.53 x 168.32 um, flush with the north core edge
strip under the banks             34.18 um tall
================================  ===================================================

Three 84 um banks no longer fit in a column, so the banks stand two to a
column, eight columns in four facing pairs with a 16.2 um channel in each
pair for the bank registers, as in the L. The columns stand flush with the
north core edge. The 34 um strip below them holds the back end next to the
south pins.

Arrangements
~~~~~~~~~~~~

We drew two arrangements on the same netlist and settings and placed both.

* West (A). The four bank pairs stand together at the west edge. The logic
  column east of them (82.6 um wide, full height) holds the front end under
  the estimate pins, the read tree's last levels, calibration with its two
  memories against the banks' east side, the broadcast, the five lanes and
  the profile memory in the south-east corner. The strip under the banks
  holds first path, phase, the tracker with its two memories, report, the
  register file and the sequencer. Data flows from the north pins south
  through the front end, west into the banks' channels, back east through
  the read tree to calibration and the broadcast, south through the lanes to
  the profile, and west along the strip to the report pins.
* Split (B). Two bank pairs stand at each side, and a logic column 82.9 um
  wide between them holds the front end, read tree, calibration, broadcast
  and lanes, with the profile memory at its south end. The strip under both
  bank blocks holds the back end. Each bank is at most 100 um from the
  column, against 200 um in A.

Both keep the estimate pins over logic on the north edge, 40 um wide over the
logic column's middle, so the estimate wires come down on M5 to M7 with no
macro in the way. The study ran the placement stage and then global routing
with the route stage's layers and adjustment (``make placement-study``) on
both, from the derivative's own netlist (runs 40 and 41), and on release 1.2's
placed layout as a baseline.

=====================================  ===========  ===========  ============
figure (placed, then global route)     west         split        release 1.2
                                       (run 40)     (run 41)     (run 34)
=====================================  ===========  ===========  ============
half-perimeter wire length             599,662 um   640,605 um   568,323 um
global-route wire length               808,526 um   857,001 um   775,070 um
gcell edges over adjusted capacity     197          75           41
edges short of tracks                  0            0            0
tightest area                          106%         105%         103%
setup WNS at placement                 +8.8 ps      +7.5 ps      +13.3 ps
setup WNS at global route              -7.7 ps      +1.9 ps      +8.0 ps
wire share, 20 worst clk paths         1.1% / 1.8%  0.9% / 1.6%  0.9% / 3.6%
(mean / max)
=====================================  ===========  ===========  ============

The congestion in both sits at the channel edges, where the bank registers
meet the banks' pins (the study's congestion map), and no edge is short of
tracks. An earlier round of the same study, with the scan chains still
stitched in the L's horizontal bands, gave west 158 edges and +7.2 ps and
split 342 edges and -7.0 ps. The overflow count and the slack at global
route thus moved between rounds by more than they differ between the
arrangements. The wire length did not: west takes 6% less in both rounds.
The worst paths are logic, with wires 2% of their delay at most, so the
arrangement barely shows in them. We build west, for the shorter wires and
because it keeps the history in one block and all other logic in one
column, which the clock tree and scan chains follow more simply.

Units against their room
~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ==============  ===============  ==============
region                      room            units            synthesized
==========================  ==============  ===============  ==============
bank channels               9,450 um2       history          1,015 um2
logic column                14,462 um2      lanes, profile,  6,800 um2
                                            front end,
                                            calibration,
                                            broadcast, top
strip under the banks       6,108 um2       back end         2,124 um2
==========================  ==============  ===============  ==============

With the 25% that scan, the tree, repair and hold buffers added in the L, the
logic column comes to about 59% and the strip to about 43% of their room.
Nothing but the macros and the broadcast stages is fixed, and the placer
puts the front end and part of calibration and ingress into the bank
channels, next to the banks they write: in the first study round the
channels held 2,903 um2 of cells, against the 1,015 um2 of the history
alone. The estimate inputs then reach up to 150 um from their pins, and
their slack at placement was +76.5 ps, against +135.5 ps in the L. The
utilization check is made over the whole core and the channels keep room,
so we leave the placer free there.

Pins
~~~~

The estimate pins (``est_*``) stand on the north edge from x = 223 to
263 um. The south edge takes the report pins next to the profile memory
(223 to 247 um), ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` beside them
(213 to 221 um), and the AXI pins, with ``axi_clk`` and ``axi_rst_n``, under
the strip's middle (120 to 156 um). No pin stands within 4 um of a memory on
the south edge. Each scan chain's two pins stand together: the chains of
``clk`` spread evenly over the free south edge and those of ``axi_clk`` next
to the AXI pins. The west and east edges take no signal pin.

Supply
~~~~~~

The grid is the L's: M1 and M2 rails, M5 straps every 2.7 um, M6 every
5.4 um, M7 every 12.5 um and 2 um M8 and M9 straps every 6.25 um. The
banks' obstructions end at M4, so the M5 to M9 straps cross them and the
macro grid drops vias to their M4 supply pins. Bumps stand on a 50 um grid
over the whole rectangle (24 bumps), alternating VDD and VSS, and no bump
is left out over the bank rows. The nearest VDD bumps stand about 80 um from
the north-west banks (design review D1). Sign-off measured 1.68% on VDD and
1.22% on VSS at full load on run 42, against 1.95% and 1.42% in release 1.2.

Clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree, repairs, margins and spare rule are release 1.2's, with one
change: the hold repair after routing pads only the ends that miss its 5 ps
margin, because on release 1.4 it padded 855 ends that met it once one end
missed (design review D7). Scan chains run in vertical bands, north and back
south, so that both ends of a chain lie near its pins on the south edge. The
spare clusters follow the release 1.2 rule, every placed cell within 25 um
of each spare kind.

Wide-memory derivative
----------------------

The SoC's next derivative cuts the block's macro count, since each macro
carries its own test collar and repair. Release 1.6 keeps release 1.3's
function, register map and ports, runs at 1.5 GHz and sits in the L slot
with release 1.2's outline, pins and bump grid. Its RTL is release 1.3's
(the frozen RTL with ECO 1 applied to a copy) with one more patch applied to
a copy of that. Releases 1.2 to 1.5 keep their RTL and layouts.

The specification's limits for the derivative take 4.0 mW for each
256x256 macro, what two 256x128 banks drew, and 0.8 mW for each register
file. Clocks, uncertainties, port budgets, the shift clock, the die-area
goal of 77,830 um2, 2.4% static IR, M7 as the top signal layer and
``bench_symbol_cycles`` of at most 53,500 are unchanged.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =========================  =====  =====================================
wrapper                macro                      count  use
=====================  =========================  =====  =====================================
cpm_sram_256x256       ``fakeram7_256x256``       8      history, 2 buffers x 4 banks
cpm_sram_256x32        ``fakeram7_256x32``        2      calibration, as in release 1.3
cpm_sram_64x256        ``fakeram7_64x256``        1      delay profile, as in release 1.3
cpm_regfile_128x64     ``fakeregfile_128x64``     2      tracker unwrap state and phases
=====================  =========================  =====  =====================================

That is 13 macros instead of 21. A 256x256 bank is 33.25 x 84 um
(2,793 um2), as tall as a 256x128 bank and 1.99 times as wide, so the
history's macro area is 22,344 um2 against 22,464 um2. A register file is
8.36 x 33.6 um (281 um2).

History packing
~~~~~~~~~~~~~~~

Eight points form one 256-bit history word, point ``j`` of the word at bits
``32j+15:32j`` (I) and ``32j+31:32j+16`` (Q). Word ``w`` (0 to 31) of
antenna ``a`` goes to bank ``a / 8`` of the buffer, address
``(a mod 8) * 32 + w``, so word ``w`` holds points ``8w`` to ``8w+7``. Bank
``b`` of buffer ``u`` is instance ``4u + b``.

We keep this packing, with each antenna's 32 words in one bank, because the
front end then writes one bank for 32 writes in a row and the search reads
one bank for 256 cycles, and because a symbol with fewer antennas leaves the
banks of the missing ones idle (their ``ce_in`` stays low): with 8 antennas
or fewer only bank 0 of the buffer is used. Interleaving antennas over the
banks would spread the same accesses over all four banks and gain nothing,
since a bank takes one access a cycle and each path asks for at most one in
four cycles.

======================================  ==================  ==================
figure                                  release 1.3         derivative
======================================  ==================  ==================
points a history word                   4                   8
words an antenna                        64                  32
history writes a symbol                 ``NA * 64``         ``NA * 32``
history reads a symbol                  ``P * NA * 64``     ``P * NA * 32``
at full load (``NA = 32``, ``P = 5``)   2,048 and 10,240    1,024 and 5,120
======================================  ==================  ==================

Write path
~~~~~~~~~~

The 256x256 macro has no write mask, so every write is a full word. The
front end fills a 256-bit write register in point order and sends the
request with the word's eighth point (with ``F = 1``, whose beats give two
points, with the pair that ends the word). The next word's first point can
replace slot 0 on the edge that the history takes the request, as in release
1.3. An antenna's 256 points are exactly 32 words, so no partial word is
ever written. With ``F = 1`` the points of one word arrive in four beats, and
with any other ``F`` in eight beats or more, so the front end requests at
most one write every four cycles.

Each bank has its own registers for ``ce_in``, ``we_in``, the address and
the 256 data bits, beside the bank, as in release 1.3: 8 x 256 data flops
against 16 x 128.

Read path
~~~~~~~~~

The search reads one 256-bit word every eight cycles from bank ``a / 8`` of
the buffer in search, at address ``(a mod 8) * 32 + w``. Each buffer's four
banks feed an AND-OR tree of their own beside them, and the two trees' outputs
are ORed in front of the word register, whose select follows the read through
the bank register and the macro as in release 1.3. The word is serialized
into points in order ``j = 0..7``, one a cycle, and each point is normalized
as before. The latency from a read strobe to its first point is release
1.3's, so a pass still streams one point a cycle and the calibration read
still comes with the first point of every 16-point subband, now with every
second word (``w`` even, subband ``w / 2``).

Buffers, est_ready and the search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer states (free, filling, full, in search), the order in which the
front end and the search take buffers, the conditions under which
``est_ready`` is low and the sequencing of the search are as specified
under "History buffers" and "Sequencing". Within a symbol ``est_ready``
stays high, since the front end writes at most one word in four cycles and a
bank takes a request every cycle. The front end and the search never use one
buffer at once, so no bank is written and read on one edge (an assertion in
the history unit). The bound on ``SEARCH_CYCLES`` is unchanged::

    P * NA * 256  <=  SEARCH_CYCLES  <=  P * (NA * 256 + 64)

Tracker memories
~~~~~~~~~~~~~~~~

The unwrap and phase memories are ``fakeregfile_128x64`` register files
with the entries and fields given under "State". A register file has a read
port (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) and a write port
(``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``) in its LEF
and its Liberty view. The kit's Verilog view of it shows a single port
instead. The project's wrapper and its simulation model follow the LEF and
Liberty, and the model is the project's own. Neither view states the write
mask's polarity, and we take a mask bit of 1 to write its data bit.

* Read port. An update reads both memories at its start through the read
  port's own address and enable registers, as it read the single port in
  release 1.3. The model returns the word on the ``rclk`` edge with
  ``ren_in`` high and unknown data after an edge with ``ren_in`` low.
* Write port. The unwrap entry is written back after the three-cycle
  update, with the whole mask. The phase word is written back two cycles
  after its read data is registered with the mask over the 16 bits of the
  symbol's comb offset alone, so the other three phases are no longer
  merged from the read word. The sweep after a core reset writes zeros
  through the write port with the whole mask.
* Clocks. Both clock pins of both files hang on the tracker's gated clock,
  the net that clocked the SRAMs in release 1.3. As for every memory, the
  clock pins are taken off before the tree is built and joined afterwards to
  one tap of the register tree, so the two pins of a file arrive together.
  No other clock reaches them.
* Timing of updates. The update start, the hazard check and the pipeline
  keep release 1.3's cycles, including the wait while a write-back address
  is loaded, so the tracker's report words come out on the same cycles as
  in release 1.3. The separate write port would allow an update to start in
  those cycles, which would change nothing the specification asks for.

Read during write. The Liberty view gives no read-during-write behaviour,
so the tracker does not depend on one. A read and a write of one address
on one edge cannot happen: different antennas have different entries and
phase words, and an update waits while an update of the same antenna is in
any of its five stages. An update's last write-back reaches the macro on the
edge after its stage 4, and the next update of that antenna, starting at
the earliest in the cycle after stage 4, reads on the edge after that. The
sweep writes while no update starts. The tracker asserts that its two ports
never address one entry on one edge, and the bench's model of the register
file fails a run on such an edge as well, returning unknown data.

Simulation models
~~~~~~~~~~~~~~~~~

The bench models of ``fakeram7_256x256`` and ``fakeregfile_128x64`` are
the project's own. The first behaves as the other single-port models: it
overwrites the addressed word on a write and returns unknown read data after
a write and while ``ce_in`` is low. The second is as described above. Each
is seen to fail the derivative's bench once on a bad copy of itself: a lost
write, a wrong mask bit, and a read from the write port's address.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps release 1.2's die (302.78 x 257.04 um), core, notch
corner (181.66, 141.48), rows, pins, supply grid and bumps. The floorplan
script reads them from release 1.2's floorplan, copies its pins and fails if
any pin differs, and the power sources it writes must equal release 1.2's.
The calibration memories and the profile memory keep release 1.2's places.

=================================  ==========================================
quantity                           value
=================================  ==========================================
standard cells, synthesized        10,191 um2 (scan flops add 903 um2)
macros                             25,164 um2 (8 x 2,793 + 2 x 351 + 1,556 + 2 x 281)
cells                              70,739 (12,390 registers), against 68,363
                                   (12,311) in release 1.3
=================================  ==========================================

Three 84 um banks fill the core's height, as in release 1.2. Six banks
stand in two facing columns of three against the west edge, with a 16.2 um
channel between their pin edges for the bank registers. Buffer 0 (banks 0
to 3) takes the two northern rows and banks 4 and 5 of buffer 1 the southern
row. The two arrangements differ in where banks 6 and 7 and the register
files stand.

* West (A). Banks 6 and 7 form a third column (x 85.2 to 118.4 um) in the
  middle and southern rows, mirrored so that their pins face east into a
  33.6 um strip that ends at the calibration memories. The northern slot of
  that column is logic. The register files stand on the south edge against
  the corner line (x 173.3 um), pins west to the back end. Data flows from
  the estimate pins into the front end, which sits between the calibration
  memories and the notch, north of bank 6. It writes through the pair
  channel and the third column's pin face. Buffer 0's read tree lies in the
  north of the channel and buffer 1's in its south and at the column face,
  and the word register sits between them. Calibration stands beside its
  memories, then the broadcast's corner stage, the lanes in the east leg and
  the profile in the south-east corner. First path, phase, the tracker and
  the report unit sit in the south of the strip beside the report pins.
* South (B). Banks 6 and 7 form a facing pair of their own on the south
  edge (x 85.2 and 134.6 um), so buffer 1 is one row of four along the south
  edge and buffer 0 a block of two by two in the north-west. That leaves a
  logic region 96 um wide (x 85 to 182 um, y 87 to 255 um) for the front
  end, the word register, calibration and the broadcast. The register files
  stand against the south pair (x 168.2 um), pins east into the east leg,
  where the back end sits beside the report pins. Buffer 1's read tree lies
  in the two southern channels.

Both keep every bank within 16.2 um of its registers across a channel or a
pin face, and no bank is rotated by 90 degrees, so the M4 supply pins of
every macro stay under the M5 straps. The grid over the macros is release
1.2's: M5 to M9 straps cross the banks and the register files, and the macro
grid drops vias to their M4 supply pins. A register file's M4 obstruction
stops 0.1 um short of its pin edge, so a routing blockage on M5 covers that
edge, and the router reaches the pins on M4. The spare clusters follow
release 1.2's rule over the L.

Release 1.5's calibration logic stood about 150 um from its memories and
cost 143 hold buffers. Here every memory's input registers must stand
beside it: after global placement, a register that drives a macro input
from more than 25 um away is moved beside the pin it drives and held there
while placement settles, then released for legalization and repair. The
placer otherwise pulled the profile memory's four exponent bits to 190 um
away, beside the history, where the macro's clock lead does not reach them.
Output registers follow their loads. The word register that all eight banks
feed can stand beside only some of them.

Both arrangements are placed from one netlist with the same settings and
judged by ``make placement-study``: wire length, overflow, slack, wire
share, the congestion map, the picture, and for every memory the distance
to the registers that drive its inputs and take its outputs.

Choice of arrangement
~~~~~~~~~~~~~~~~~~~~~

Both arrangements were placed from one netlist with the same settings
(runs 43 and 44), and the placement study ran global routing on each.

=====================================  ===============  ===============  =============
figure (placed, then global route)     west (run 43)    south (run 44)   release 1.2
=====================================  ===============  ===============  =============
half-perimeter wire length             590,071 um       598,277 um       568,323 um
global-route wire length               811,831 um       808,420 um       775,070 um
gcell edges over adjusted capacity     84               81               41
setup WNS at global route              -4.1 ps          +8.0 ps          +8.0 ps
wire share, 20 worst clk paths         1.2% / 2.8%      1.4% / 7.9%      0.9% / 3.6%
(mean / max)
history banks to the word register     83.3 / 157.3     97.4 / 199.3     96.8 / 184.4
(mean / max)
registers into the banks               25.5 / 59.0      26.9 / 106.7     26.1 / 96.5
calibration memories to their          37.0 / 72.1      46.9 / 77.1      54.7 / 104.2
output registers
registers into the register files      13.0 / 26.4      15.2 / 39.8      14.3 / 28.7
=====================================  ===============  ===============  =============

Distances are Manhattan, in um, from each memory's pin centroid to the
registers that drive its inputs or take its outputs (release 1.2's column
is for its own memories). The overflow sits at the bank channels' edges in
both (the study's congestion map), and no edge is short of tracks. The worst
paths at global route are in units that the derivative does not change (the
front end's scaling and the lanes' correlators) with wires at most 3% of
their delay in west, so the 12 ps between the two is not the floorplan's.
We build west. Every memory's registers stand nearer to it than in south,
which is what this floorplan is for, and the placed wire is 1.4% shorter.
In south the word register stands up to 199 um from a bank, and a trial
route of both gave the read tree +234 ps of setup slack in west against
+80 ps in south (design review W6). West costs hold buffers at the register
files, whose clock leads their registers less than in south (design review
W3).

Clock tree, scan and repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree, margins, repairs and spare rule are release 1.2's, and the
hold repair after routing pads only the ends that miss its margin, as in
release 1.5. The scan chains are the L's, in horizontal bands with their
pins on the west edge, because the derivative keeps release 1.2's scan pins.
Release 1.5's vertical bands served pins on a south edge.

Rows under the notch edge
~~~~~~~~~~~~~~~~~~~~~~~~~

The east leg's M5 straps stop at the rails 1.08 um below the notch, so the
four rows above them draw current only from the west leg's straps at the
corner. In release 1.2 few cells stood there. The derivative's first layout
put the lanes' clock root buffer and lane flops there, 28 um east of the
corner, and sign-off measured 4.75% of drop on VDD and 8.47% on VSS, against
the limit of 2.4% (design review W1). In the derivative those four rows are
cut back to the corner, as the notch's rows are, and the floorplan stage
fails if a row east of the corner reaches above the straps. The grid and the
released layouts are unchanged.
