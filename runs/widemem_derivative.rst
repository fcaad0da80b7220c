Release 1.6: the wide-memory derivative
=======================================

Release 1.6 is run 45, release 1.3's function with the channel history in
eight ``fakeram7_256x256`` banks and the tracker state in two
``fakeregfile_128x64`` register files, 13 macros instead of 21, in release
1.2's L slot with its outline, pins and bump grid (specification, Wide-memory
derivative). ``make widemem`` builds it in ``build/flow_widemem`` from a copy
of the RTL with ECO 1's patch and the derivative's own. The first routed
layout failed static IR, and the second, with four rows under the notch edge
cut back, signed off.

Memories
--------

The specification's memory plan came first, then the RTL
patch (both landed again as commits 3420d3a and 0f70cb6). The history packs eight points a 256-bit word, so a
symbol at full load takes 1,024 history writes and 5,120 reads against
release 1.3's 2,048 and 10,240. The front end sends one full word at most
every four cycles, and the search reads one word every eight cycles through
a tree of four banks a buffer. The tracker reads both register files at the
start of an update and writes back through the write port, the phase word
under a mask over the comb offset's 16 bits. The start condition and the
pipeline keep release 1.3's cycles, and the RTL asserts that a read and a
write never meet on one entry.

All twelve bench runs pass on the derivative's RTL and on its routed netlist
(sign-off bench and gate-level runs of run 45), with ``symbol_cycles`` at
49,152 as in release 1.3. The report words of every run equal release
1.3's, word by word: 568 words from the twelve bench runs and 2,272 from the
48 gate-level starts on the routed netlist, against the bench of release
1.3's reference copy (``make check-report-words``). The routed netlist is
equivalent to the copy's RTL (``make equivalence-widemem``, 20 s). The
models, their failing copies and the mutants are in the verification notes
(Wide-memory derivative).

Floorplan study
---------------

Both arrangements of the specification were placed from the same netlist
with the same settings and routed globally (``make placement-study``). Run
43 is west and run 44 south. The figures and the memory distances are in the
specification (Choice of arrangement). West was built, for the shorter
distance from every memory to its registers. The memory input registers that
the placer left more than 25 um from their macro were held beside it while
placement settled: 4 in west, 11 in south.

Both were then taken through routing as trials with the same scripts:

=====================================  ===============  ===============
figure (flow's extraction)             west (run 43)    south (run 44)
=====================================  ===============  ===============
setup WNS after routing                +8.5 ps          +5.1 ps
hold WNS after routing                 +5.3 ps          +6.5 ps
hold buffers (at macro inputs)         532 (71)         528 (19)
router violations                      0                0
=====================================  ===============  ===============

Run 44's routed database was later overwritten by a rebuild of the west
arrangement in its folder, so its figures above are the flow's summary as
read before that, and its hold buffers by class are not known.

First layout: static IR
-----------------------

Sign-off's whole run on run 43 passed every check but ``ir``::

    FAIL  ir           0 of 2 items passed, 1954 s
            fail drop/VDD: 4.751 % (at most 2.4), 33.3 mV at lanes[0].correlator.carry_q[6]$_DFFE_PP_ (211.167, 141.21)
            fail drop/VSS: 8.4696 % (at most 2.4), 59.3 mV at clkbuf_0__016428_ (209.898, 141.48)

The independent review had estimated the fault before the run (design
review W1). The east leg's M5 straps stop at the rails 1.08 um below the
notch, and the four rows above them are fed only from the west leg's straps
at the corner. Run 43 put the lanes' clock root buffer and lane flops on
those rows, 28 um east of the corner. Release 1.2 had 40 small cells there,
mostly within 9 um of the corner. Run 45 cuts those four rows back to the
corner in the derivative alone, and the floorplan stage stops if a row east
of the corner reaches above the straps. Release 1.2's grid is kept, and the
four released routed DEFs kept their hashes after the change.

Layout
------

Run 45 is the west arrangement with the rows cut. After routing, the hold
repair found six ends under its 5 ps margin and mended them::

    [INFO RCX-0910] Routed: setup slack 8.754, total 0.000, hold slack 3.456, pins at or over limits 0.
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RCX-0911] Round 1 kept: setup slack 8.754, total 0.000, hold slack 5.277, pins at or over limits 0.

Sign-off's whole run with ``--record`` on run 45 in a working copy
of an earlier session, whose commits did not land, gave::

    PASS  slack        36 of 36 items passed, 248 s
    PASS  power        4 of 4 items passed, 1758 s
    PASS  ir           2 of 2 items passed, 1910 s
    SIGNOFF PASS archerfish_cpm_widemem: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path runs from ``profile.power[16][1]`` to
``firstpath.candidate_q[17]`` (+14.8 ps at SS), in logic that the derivative
does not change. The worst hold path is a scan hop from
``firstpath.read_antenna[3][3]`` into ``history.bank_write_data[7][32]``
(+2.9 ps at FF), and the worst port path is ``axi_wdata[25]`` into its
register (+4.0 ps at FF). The static drop is 7.64 mV (1.09%) on VDD and
9.15 mV (1.31%) on VSS, against 1.95% and 1.42% in release 1.2.

As a rehearsal for the release run, sign-off's whole run with ``--release``
on the same layout in that working copy gave ``SIGNOFF
PASS archerfish_cpm_widemem: 30 passed``, its figures equal to the recorded
ones (``record`` 18 of 18). It was not made in a fresh clone and does not
stand for the release run.

Hold buffers
------------

==========  ===========  =============  =============
class       release 1.2  west trial     release 1.6
            (run 34)     (run 43)       (run 45)
==========  ===========  =============  =============
macro       18           71             71
scan        42           59             58
data        675          336            322
other       15           66             10
all         750          532            461
==========  ===========  =============  =============

Of the 71 at macro inputs, 63 stand at the register files, whose clock
leads their registers by only 13 to 21 ps (design review W3); the banks take
5 and the profile memory 3. The data class falls by half against release
1.2, mostly at the AXI-to-core crossings into the ingress unit.

Targets and memories against release 1.3
----------------------------------------

Release 1.3's figures are run 36's (sign-off of ECO 1 on run 34). Release
1.6's are sign-off's and the project's checks on run 45.

===========================================  ====================  ===================  ===================
figure                                       specification         1.3 (run 36)         1.6 (run 45)
===========================================  ====================  ===================  ===================
setup slack, func and shift, SS/TT/FF        0 or more             +11.5 ps             +14.8 ps
hold slack, same modes and corners           0 or more             +3.5 ps              +2.9 ps
static IR drop at full-load power            at most 2.4% a rail   1.95% (VDD),         1.09% (VDD),
                                                                   1.42% (VSS)          1.31% (VSS)
``symbol_cycles``, sustained full load       at most 53,500        49,152               49,152
idle standard-cell power                     at most 15% of full   5.2%                 5.4%
partial-load standard-cell power             at most 40% of full   30.3%                30.2%
SLVT share of cells                          at most 28%           11.5%                8.3%
flops behind a clock gate                    at least 90%          97.8%                97.8%
spare cells, share and spacing               at most 1.5%, 25 um   1.19%, 24.2 um       1.09%, 24.5 um
die area (goal)                              at most 77,830 um2    77,826 um2           77,826 um2
utilization over release 1.2's L core        (reported)            61.6% synthesized,   61.6% synthesized,
                                                                   64.8% routed         64.8% routed
macros                                       (reported)            21, 25,452 um2       13, 25,164 um2
synthesized cells                            (reported)            68,342               70,726
placed cells (spares apart)                  (reported)            76,429               78,586
standard-cell area, routed                   (reported)            11,853 um2           12,141 um2
full-load power (typical corner)             (reported)            158.7 mW             125.4 mW
macros' part                                 (reported)            113.6 mW             80.3 mW
standard cells' part                         (reported)            45.1 mW              45.1 mW
history writes and reads, full-load symbol   (reported)            2,048 and 10,240     1,024 and 5,120
===========================================  ====================  ===================  ===================

The macros' part falls by 33 mW because sign-off charges each macro the
power of its Liberty view, about the same for every kit memory, besides the
specification's figure (design review W4). The specification's figures give
the history 32 mW in both, so the drop comes from the views and not from
the design. The derivative takes 2,384 more synthesized cells and 79 more
flops than release 1.3. The front end's write register doubles (127 more
flops), the history gains 30 and the tracker loses 78 with the phase merge.
The rest of the growth is spread over units that the derivative does not
change (each lane about 190 cells more), which synthesis maps afresh. The
project's own checks passed on run 45: floorplan against release 1.2's die,
notch and pins, utilization over release 1.2's L, keep-outs, macros, layers,
scan structure and shift through every chain, SLVT share, clock gating, clock
tree at both corners, spare spacing and share, x-propagation after reset, and
idle and partial-load power.

Continuous integration
----------------------

CI takes the derivative through placement and sign-off's early run, and runs
its bench, coverage, both draws of mutants, the report words of its bench
runs against release 1.3's, the model cases and its floorplan check.
``.ci/run`` with an empty ``HOME`` in a fresh clone of that session's work passed
all 13 steps from an empty ``build/``::

    PASS widemem_early
    PASS widemem_function
    ci: 13 passed, 0 failed
    ci exit 0 after 2934 s

That is 49 minutes, against 38 before the derivative's steps and the 75
allowed. A one-minute hand-off run and a one-minute floorplan stage ran
beside it. In that clone, release 1.2's and the grade's routed DEFs, built
from synthesis, kept their release hashes (1718dcff and 7179958b).

What was not run or stays weak
------------------------------

- The release run of all five configurations in a fresh clone was made
  afterwards and passed (run record "Release 1.6 and the release run of all
  five configurations"); its DEF for the derivative equals run 45's.

- The register files take 63 hold buffers: their clock cannot lead their
  registers in this arrangement (design review W3). South had none there,
  but longer paths from every memory.
- The worst hold slack, +2.9 ps at FF on a scan hop, is thinner than release
  1.3's +3.5 ps.
- The floorplan script's own geometry file gives 66.4% over the rows' L,
  which starts east of the wider first bank column. The floorplan check's
  figure over release 1.2's L, 61.6%, is the one to compare (design review
  W5).
- Run 44's routed database was overwritten, so the south trial's hold
  buffers by class are not known.
- The new rule of the floorplan stage (no row east of the corner above the
  straps) was seen to fail once, on a scratch copy of that session's work whose
  floorplan leaves the four rows whole, run by hand on run 45's netlist:
  ``floorplan: row ROW_512_5 reaches east of the corner above the M5
  straps``. It is not a case that CI runs.
