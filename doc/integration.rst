=============================
cheonan-css integration notes
=============================

cheonan-css sits between the receive PHY of a four-lane DisplayPort link at UHBR13.5 and two DSI
transmitters. It takes the PHY's deserialized lanes on its west edge, splits each picture line of
the DSC stream into a left half for link A and a right half for link B, and offers each half as a
DSI long packet on 64-bit words to the transmitter of that link on its east edge. A status
controller reads its counters and interrupt on the north edge. The block is one flat hard macro
in ASAP7 with 14 SRAM macros.

The ports, their reset behaviour and the outcome of concurrent events are specified in the
interface description. The encodings and the internal clocking are in the design plan.

Clocks
======

.. list-table:: Clocks at the boundary
   :header-rows: 1
   :widths: 12 20 12 14 42

   * - Clock
     - Source
     - Frequency
     - Setup uncertainty
     - Notes
   * - ``clk_ln``
     - PHY word clock, one for all four lanes
     - 1.125 GHz
     - 27 ps
     - Must run without a gap while the block is out of reset. The block divides it by 2
       (clk_h, 53 ps) and by 4 (clk_q, 107 ps). Insertion delay from the pin is at most 350 ps
       to the clk_ln registers and 420 ps to the divided clocks.
   * - ``clk_dsa``
     - link A's DSI transmitter (byte clock)
     - 250 MHz
     - 120 ps
     - Asynchronous to all other clocks.
   * - ``clk_dsb``
     - link B's DSI transmitter (byte clock)
     - 250 MHz
     - 120 ps
     - Asynchronous to all other clocks and to ``clk_dsa``.
   * - ``test_clk``
     - tester
     - 100 MHz
     - 100 ps
     - Scan shift only. May be held low in functional use.
   * - ``st_clk`` (output)
     - clk_q forwarded
     - 281.25 MHz
     - 107 ps
     - Clock of the status outputs. Held low while ``rst_n`` is seen low.

Hold uncertainty is 8 ps on every clock. The chip's clock jitter and the skew between each clock
source and the block's pin must fit within these uncertainties, since the block is constrained
with them.

Resets
======

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 28 18 40

   * - Reset
     - Domains
     - Minimum length
     - Notes
   * - ``rst_n``
     - clk_ln, clk_h and clk_q, configuration, counters, both link FIFOs
     - 3 clk_ln cycles (3.4 ns)
     - Synchronized on clk_ln. The clk_h and clk_q resets are stretched inside the block by
       12 clk_ln cycles after the release.
   * - ``dsa_rst_n``
     - link A from its FIFO to its outputs
     - 3 clk_dsa cycles (12 ns)
     - Synchronized on ``clk_dsa``.
   * - ``dsb_rst_n``
     - link B likewise
     - 3 clk_dsb cycles (12 ns)
     - Synchronized on ``clk_dsb``.

The resets are active low and may be asserted asynchronously, since each is sampled by a
synchronizer without clear in the domain that it resets. They act only on clock edges, so the
clocks of a domain must run while its reset is low. The minimum lengths assume running clocks.

At power-up:

1. Start ``clk_ln``, ``clk_dsa`` and ``clk_dsb``.
2. Hold ``rst_n``, ``dsa_rst_n`` and ``dsb_rst_n`` low for at least their minimum lengths.
3. Release them in any order.

The block's state, including ``st_clk`` and the status outputs, is defined only after the first
``rst_n``. The lanes find block lock within 1.7 us of valid data, and the parser then finds the
MTP framing. The configuration starts at its reset values, so the first picture that is sent is
the first one preceded by an accepted picture parameter set.

A link reset should be asserted whenever that link's transmitter is reset, and around any stop or
change of its byte clock, held for at least 3 cycles after the clock runs again. A link whose
byte clock stops without its reset keeps its place in the packet and resumes with the clock,
while the lines that arrive meanwhile are discarded and counted. A reset of one link leaves the
other link and the lanes running.

The PHY
=======

The block expects the following of the PHY.

- Four lanes of 12 bits per ``clk_ln`` cycle on ``rx0_data`` to ``rx3_data``, bit 0 being the
  earliest bit on the line, and lane N carrying DisplayPort lane N.
- Every received bit delivered once and in order, with no valid signal and no gaps. A slipped or
  repeated bit costs block lock and a resynchronization of all four lanes.
- At most 40 ns of skew between lanes.
- Data launched on the rising edge of ``clk_ln`` that arrives at the block's pins within 320 ps
  of that edge at the ``clk_ln`` pin and changes no earlier than that edge. This assumes the PHY
  is placed against the west edge.
- A drive at least as strong as BUFx4_ASAP7_75t_R, the driver that the block is timed with on
  every input.

The DSI transmitters
====================

Each transmitter takes link words on valid and ready in its byte-clock domain. The block expects
the following of it.

- It captures the link outputs on the rising edge of its byte clock. They settle within 2.4 ns
  of the edge at the pin (the 4.0 ns period less a 1.6 ns output budget) and are timed with a
  4 fF load.
- It drives ``dsa_ready`` or ``dsb_ready`` so that it arrives within 1.8 ns of the edge at the
  pin. Ready may be low at any time.
- It sends each packet as it comes, since the words already carry the DSI long packet header
  with its ECC and the payload's CRC-16, and adds only the physical-layer framing.
- It discards the packet in progress on an abort word (``keep`` zero, ``last`` and ``mark``
  high) and does not join it to the next packet. A transmitter that has already started the
  packet on its lanes ends it there, so that the display's receiver rejects it by its length or
  CRC.
- It carries on average 14.4 Gbit/s of the 16 Gbit/s that a link word per cycle provides.
  Holding ready low for longer than the interface description allows (section Line buffers and
  ready) loses lines, which the block counts.

Within a packet ``valid`` stays high from the first word to the last, apart from a reset, so a
transmitter can start a high-speed burst on the first word. ``mark`` flags words that carry data
of a slice that came from an uncorrectable codeword. It has no field in the DSI packet, so the
transmitter may pass it to an error report or ignore it. After a lost line or a resynchronization
a link sends nothing more until the next slice row start, so the display side must accept a
picture with missing lines.

The status controller
=====================

The controller captures ``st_lock``, ``st_irq`` and the counters on the rising edge of ``st_clk``
that follows each change. They settle within 1.656 ns of the ``st_clk`` edge at the pin, leaving
1.9 ns for the wiring to a distant controller and its setup, and are timed with a 10 fF load.
``st_clk`` stops low during ``rst_n``. The counters wrap and are cleared only by ``rst_n``, so the
controller reads differences. ``st_irq`` is high for one ``st_clk`` cycle in each cycle in which
an enabled event is counted, and the interrupt enables arrive in the stream's vendor data packet.

Modes and scan
==============

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_ln`` with clk_h and clk_q divided from it, ``clk_dsa``, ``clk_dsb``
   * - shift
     - 1
     - 1
     - ``test_clk`` on every register, dividers and reset synchronizers bypassed

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Each chain lies
within one clock domain, with lengths balanced within a domain. The divider and the
synchronizers are not on a chain. The shift-mode constraints give the budgets of the scan ports.

``scan_en`` must be 0 whenever ``test_mode`` is 0. ``test_mode`` should change only while
``rst_n``, ``test_clk`` and ``clk_ln`` are low, because the clock muxes are built from logic cells
and do not suppress glitches. Before ``test_mode`` falls, ``rst_n`` must be low on at least two
rising edges of ``test_clk``: they load the divider with its reset state and fill the reset
synchronizer with the asserted reset, which otherwise still holds the released reset of the
shift and lets the divider pass a short pulse on clk_h and clk_q after the switch. After the
return to functional mode, ``rst_n`` stays low for at least its minimum length. In shift mode ``st_clk`` follows ``test_clk`` and the link and status
outputs carry scan state, so the transmitters and the status controller must ignore them.

Floorplan
=========

The outline is near-square at 1.25:1, wider than tall, sized for 56% starting utilization of
cells and macros. The plan's estimate is about 168 by 134 um, and the LEF gives the final size.
Data flows from west to east, with lanes 0 and 1 and link A in the north half and lanes 2 and 3
and link B in the south half.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 24 22 54

   * - Interface
     - Edge
     - Pins
   * - lanes
     - west
     - ``rx0_data`` and ``rx1_data`` in the north half, ``rx2_data`` and ``rx3_data`` in the
       south half
   * - lane clock and core reset
     - west, mid-height
     - ``clk_ln``, ``rst_n``
   * - link A
     - east, north half
     - ``dsa_data``, ``dsa_keep``, ``dsa_last``, ``dsa_mark``, ``dsa_valid``, ``dsa_ready``,
       ``clk_dsa``, ``dsa_rst_n``
   * - link B
     - east, south half
     - the ``dsb_`` pins likewise, ``clk_dsb``, ``dsb_rst_n``
   * - status
     - north
     - ``st_clk``, ``st_irq``, ``st_lock``, the ``st_`` counters
   * - test
     - south
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Signals inside the block route on M2 to M7. The power grid uses M1 and M2 followpins, straps on
M5 and M6, and straps on M7, M8 and M9, with M8 and M9 carrying power alone (2 um straps, one of
each rail every 6 um, whose M9 straps are the block's supply pins). Every metal layer
of the kit is taken by the block's signals or grid, so chip signals go around the block. The
static IR drop of at most 3% per rail is analysed with each rail fed at assumed bump sites on M9
on a 50 um staggered pitch. The chip must feed the block's M9 straps at least that densely, and
the drop of the chip's grid to those straps adds to the block's.

Hand-off views
==============

The Makefile builds the hand-off views from the routed database.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Corners or modes
   * - GDS
     - Layout of the block. The SRAM macros are abstract models without layout, so
       their cells are empty and must be replaced by the chip's memories.
     -
   * - LEF
     - Abstract with the outline, pins and their layers, obstructions and power pins
     -
   * - Liberty
     - Timing model of the block at its ports, one file per corner
     - slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C)
   * - netlist
     - Verilog of the routed design with scan, kit cells and macros
     -
   * - SPEF
     - Parasitics extracted from the routed layout
     - slow and fast
   * - SDC
     - Constraints of the block, clocks and port budgets
     - func and shift

The README states whether the views come from a signed-off run.

Estimates
=========

The SRAM macros (fakeregfile_32x46, fakeregfile_128x64, fakeram_256x64 and fakeregfile_64x64)
have timing views at the typical corner only (TT, 0.7 V, 25 C). The block's timing at SS and FF
uses them with a 10% derate, so each figure that involves an SRAM access (218 ps), an SRAM setup
or hold, or an SRAM clock pin is an estimate. The macros have abstracts and no layout, so DRC and
LVS do not look inside them, and their power in the IR analysis is assumed at 1.5 mW for each
256x64 and 128x64 macro and 0.6 mW for each smaller one. The size of about 50,000 placed
instances and the outline above are the plan's estimates until the routed design replaces them.
