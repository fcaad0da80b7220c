Archerfish-CPM interface
========================

This is what chip integration and the testbench see at the ports and
registers of ``archerfish_cpm``. The arithmetic behind the report word is in
the specification (doc/plan.rst).

Ports
-----

=================  ===  =====  =========  ==========================================
port               dir  width  clock      description
=================  ===  =====  =========  ==========================================
``clk``            in   1      -          core clock, 1.5 GHz
``rst_n``          in   1      -          core reset, active low, at least 4 ``clk`` cycles
``axi_clk``        in   1      -          AXI clock, 750 MHz, ``clk`` divided by 2, edge-aligned
``axi_rst_n``      in   1      -          AXI reset, active low, at least 4 ``axi_clk`` cycles
``est_valid``      in   1      clk        estimate beat valid
``est_ready``      out  1      clk        estimate beat accepted when both are high
``est_data``       in   64     clk        subcarrier 2b at 31:0, 2b+1 at 63:32; I low, Q high
``est_antenna``    in   5      clk        antenna tag
``est_symbol``     in   8      clk        ``{occasion[5:0], comb[1:0]}``
``rpt_valid``      out  1      clk        report word valid
``rpt_ready``      in   1      clk        report word taken when both are high
``rpt_data``       out  64     clk        report word
``axi_awvalid``    in   1      axi_clk    write address valid
``axi_awready``    out  1      axi_clk
``axi_awaddr``     in   12     axi_clk    byte address, bits 1:0 ignored
``axi_wvalid``     in   1      axi_clk
``axi_wready``     out  1      axi_clk
``axi_wdata``      in   32     axi_clk
``axi_wstrb``      in   4      axi_clk    byte enables for registers; the calibration window needs all four
``axi_bvalid``     out  1      axi_clk
``axi_bready``     in   1      axi_clk
``axi_bresp``      out  2      axi_clk    OKAY (0) or SLVERR (2)
``axi_arvalid``    in   1      axi_clk
``axi_arready``    out  1      axi_clk
``axi_araddr``     in   12     axi_clk
``axi_rvalid``     out  1      axi_clk
``axi_rready``     in   1      axi_clk
``axi_rdata``      out  32     axi_clk
``axi_rresp``      out  2      axi_clk    OKAY (0) or SLVERR (2)
``axi_irq``        out  1      axi_clk    ``|(IRQ_STATUS & IRQ_ENABLE)``, from a flop
``test_mode``      in   1      -          low in ``func``, high in ``shift``
``scan_en``        in   1      -          scan shift enable and clock-gate test enable
``scan_in``        in   16     both       chains 0-13 on ``clk``, 14-15 on ``axi_clk``
``scan_out``       out  16     both       driven low in the RTL, chain outputs in the netlist
=================  ===  =====  =========  ==========================================

Every input is registered within a few gates of its pin, and every output
comes from a flop through at most the reset gate. Valid and ready never pass
combinationally through the block.

Estimate port
~~~~~~~~~~~~~

A beat transfers on a rising ``clk`` edge with ``est_valid`` and ``est_ready``
high. The source may hold ``est_valid`` low between any beats, and may lower
it again before its beat is taken. A symbol is ``NA * NSC / 2`` beats, antenna
by antenna. ``est_ready`` is low while the core is in reset or sweeping, while
no symbol is in progress and ``CTRL.enable`` is 0 or the configuration is
invalid, and while a new symbol has no free history buffer.

Report port
~~~~~~~~~~~

A word transfers on a rising ``clk`` edge with ``rpt_valid`` and
``rpt_ready`` high. ``rpt_valid`` stays high and ``rpt_data`` stable until
the word is taken. The sink may hold ``rpt_ready`` low for any time. The
stall then reaches the first-path unit, the search and finally ``est_ready``,
and no result is lost or overwritten.

AXI4-Lite port
~~~~~~~~~~~~~~

The slave accepts a write when ``axi_awvalid`` and ``axi_wvalid`` are both
high and no write response is waiting, raising ``axi_awready`` and
``axi_wready`` together for one cycle. It accepts a read when ``axi_arvalid``
is high and no read response is waiting. It holds at most one write and one
read at a time. Writes are answered in order of acceptance, and so are reads,
but a read may be answered while an earlier calibration write still waits. A
write and a read accepted in the same ``axi_clk`` cycle to the same register
or calibration word: the write takes effect first and the read returns the new
value.

An access to an address outside the map below, or a calibration write with
``axi_wstrb`` other than ``4'hf``, completes with SLVERR and changes nothing.
A read of such an address returns 0.

A write to a read-only register (``STATUS``, ``SYMBOLS``, ``TAG_ERRORS``,
``REPORTS``, ``SEARCH_CYCLES``) completes with SLVERR and changes nothing,
whatever its strobes.

Registers
---------

===========  =================  ====  ===============================================================================================================  ==========================
offset       name               type  fields                                                                                                           reset
===========  =================  ====  ===============================================================================================================  ==========================
0x000        ``CTRL``           RW    0 ``enable``                                                                                                     0x00000000
0x004        ``SYMBOL``         RW    5:0 ``antennas`` (NA), 11:8 ``average`` (F), 17:16 ``offsets`` (K - 1)                                           0x00030C20
0x008        ``STEP``           RW    15:0 phase step per point and hypothesis                                                                         0x00000100
0x00C        ``THRESH``         RW    24:0 peak threshold against ``PWR[d]``                                                                           0x00000000
0x010        ``GAINS``          RW    4:0 ``a1``, 12:8 ``a2``, 20:16 ``b1``, 28:24 ``b2``                                                              0x10061002
0x014        ``RATIO``          RW    15:0 carrier cycles per unit phase difference                                                                    0x00000000
0x020        ``STATUS``         RO    0 ``frontend_busy``, 1 ``search_busy``, 2 ``backend_busy``, 3 ``core_reset``, 4 ``config_invalid``, 5 ``sweep``  0x0000002C
0x024        ``IRQ_ENABLE``     RW    0 ``symbol_done``, 1 ``tag_error``                                                                               0x00000000
0x028        ``IRQ_STATUS``     W1C   0 ``symbol_done``, 1 ``tag_error``                                                                               0x00000000
0x02C        ``SYMBOLS``        RO    31:0 symbols handed to the back end (AXI domain)                                                                  0x00000000
0x030        ``TAG_ERRORS``     RO    31:0 symbols with a tag error (AXI domain)                                                                       0x00000000
0x034        ``REPORTS``        RO    31:0 report words taken at the port (core)                                                                       0x00000000
0x038        ``SEARCH_CYCLES``  RO    31:0 length of the last search (core)                                                                            0x00000000
0x800-0xFFC  calibration        RW    word ``w`` at ``0x800 + 4w``, ``w = a*16 + s``; 15:0 ``c``, 31:16 ``s``                                          0x00007FFF after the sweep
===========  =================  ====  ===============================================================================================================  ==========================

Unused bits read 0 and ignore writes. ``STATUS.core_reset`` reads 1 while the
core's internal reset is asserted. The reset value of ``STATUS`` is that of a
core in reset. From a core reset on, ``sweep`` reads 1 until the calibration
sweep ends and ``backend_busy`` until the tracker sweep ends.

``SYMBOLS`` and ``TAG_ERRORS`` count core events in the AXI domain. Each event
adds exactly one, whichever ``clk`` phase it occurs on, and sets its
``IRQ_STATUS`` bit. An event that occurs while the AXI domain is in reset is
dropped. An event and a W1C write to the same bit in one cycle leave the bit
set. ``REPORTS`` and ``SEARCH_CYCLES`` live in the core and are cleared by a
core reset.

Calibration window
~~~~~~~~~~~~~~~~~~

Word ``w = a * 16 + s`` holds the phasor of antenna ``a`` (0 to 31) and
subband ``s`` (0 to 15). An access waits while a search or the initialization
sweep runs, then completes in a few cycles. A search runs until its last pass
ends, so a search that holds the profile for the back end does not hold
accesses, although ``STATUS.search_busy`` stays 1 until the hand-over. While
an access waits the AXI response is simply delayed. A write that completes
before a search starts is used by that search; a search that starts while a
write waits uses the old phasor in all its passes, and the write completes
after the search.

An access accepted during a core reset (while ``STATUS.core_reset`` reads 1)
completes with SLVERR in a few cycles. Each access that was waiting when the
core reset asserted completes with SLVERR without touching the memory. Every
core reset is followed by the sweep, so a later read returns the unit phasor,
not the old word. After an AXI reset a waiting access is cancelled from the
reset's first synchronized cycle on and gives no response, and the memory
keeps its word. An access that the core had already started when the reset
arrived still reaches the memory, but its response is lost with the reset.

Where requests meet
-------------------

=====================================  =======================================================================
resource and requests                  outcome
=====================================  =======================================================================
history buffer: front end and search   never the same buffer; the front end waits for a free one
profile: search and first path         a search starts only after the first path releases it
calibration: search and AXI            AXI waits until no search runs. When a waiting access
                                       and a search can start on one cycle the order is free,
                                       and every pass of the search sees one phasor
tracker entry: two updates             the later waits until the earlier has written back
back-end configuration: two symbols    copied at the profile hand-over, which waits for the back end to finish
configuration registers and a symbol   taken as they stood two ``clk`` cycles before the
                                       symbol's first beat, so a write acts on the symbol when
                                       accepted at least four ``clk`` cycles before that beat.
                                       ``est_ready`` follows the registers with the same delay
AXI write and read, one cycle          write first, read returns the new value
W1C write and event, one cycle         the bit stays set
core reset and AXI calibration access  SLVERR, then the sweep
AXI reset and waiting calibration      cancelled, no response, memory unchanged
=====================================  =======================================================================

Pins of the rectangular derivative
----------------------------------

The rectangular derivative of release 1.7 has the same ports, registers and
behaviour as release 1.7 at 1.5 GHz in a rectangle 286.578 um wide and 206.82
um tall. The estimates enter on the north edge and every other signal on the
south edge, and the west and east edges, which face the neighbouring
instances, carry no signal pin. Run 48:

=======================================  ===============================  =====  =====
ports                                    edge and span                    layer  count
=======================================  ===============================  =====  =====
``est_*``                                north, x from 223.16 to 238.14   M5     79
``rpt_*``                                south, x from 223.16 to 236.03   M5     66
``axi_*``, ``axi_clk``, ``axi_rst_n``    south, x from 120.25 to 153.08   M5     109
``clk``, ``rst_n``, ``test_mode``,       south, x from 213.18 to 213.76   M5     4
``scan_en``
``scan_in[k]``, ``scan_out[k]``          south, x from 12.54 to 239.68,   M5     32
                                         each chain's two pins together
=======================================  ===============================  =====  =====

No pin stands within 4 um of the tracker and profile memories, which stand on
the south core edge (x from 156.16 to 197.89 um and from 247.15 um to the
east edge).

Pins and memories of the wide-memory derivative
-----------------------------------------------

The wide-memory derivative of release 1.7 has the same ports, registers and
behaviour as release 1.7 at 1.5 GHz, and the same outline, pins and bump grid
as release 1.2. Its floorplan copies release 1.2's pins and compares them name
by name (292 pins, none differs on run 49). Its memories differ:

=========================================  ======================  ===============  ==============
instance                                   macro                   size             place (run 49)
=========================================  ======================  ===============  ==============
``history.banks[0..7].memory.macro``       ``fakeram7_256x256``    33.25 x 84.0 um  west leg
``calibrate.memories[0..1].memory.macro``  ``fakeram7_256x32``     8.36 x 42.0 um   release 1.2's
``profile.memory.macro``                   ``fakeram7_64x256``     33.25 x 46.8 um  release 1.2's
``tracker.u_unwrap.u_macro``,              ``fakeregfile_128x64``  8.36 x 33.6 um   south edge, x
``tracker.u_latest.u_macro``                                                        173.29 um
=========================================  ======================  ===============  ==============

The register file has a read port and a masked write port (its LEF and
Liberty). We take a write mask bit of 1 to write its bit, since neither view
gives the polarity.
