======================
cheonan-css interface
======================

cheonan-css takes the four receive lanes of a DisplayPort 128b/132b link from the PHY on the
west edge and drives two DSI links on the east edge. Link A carries the left slices of each
picture line and link B the right slices, each line as one DSI long packet. Status counters and
an interrupt leave on the north edge with a forwarded clock, and the scan ports are on the
south edge.

The encodings inside the DisplayPort stream (sync headers, FEC frames, scrambling, multi-transfer
packets, stream packets and configuration packets) are those of the design plan and are not
repeated here. Every port is sampled or driven on the rising edge of the clock named in its
table. A name ending in ``_n`` is active low. The column "In reset" gives the value or use of a
port while the logic behind it is in reset.

Clocks and resets
=================

.. list-table:: Clock and reset ports
   :header-rows: 1
   :widths: 12 8 6 16 24 34

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``clk_ln``
     - in
     - 1
     -
     - must run, since each reset acts on clock edges
     - Lane word clock from the PHY, 1.125 GHz (0.889 ns). The block divides it by 2 for clk_h
       and by 4 for clk_q.
   * - ``rst_n``
     - in
     - 1
     - asynchronous, synchronized on clk_ln
     -
     - Core reset of the clk_ln, clk_h and clk_q domains, of the configuration and counters, and
       of both link FIFOs. At least 3 clk_ln cycles (2.67 ns) long.
   * - ``clk_dsa``
     - in
     - 1
     -
     - must run for ``dsa_rst_n`` and for the link A part of ``rst_n`` to act
     - Byte clock of link A, 250 MHz (4.0 ns), asynchronous to all other clocks.
   * - ``dsa_rst_n``
     - in
     - 1
     - asynchronous, synchronized on clk_dsa
     -
     - Reset of link A. At least 3 clk_dsa cycles (12 ns) long.
   * - ``clk_dsb``
     - in
     - 1
     -
     - as ``clk_dsa``
     - Byte clock of link B, 250 MHz, asynchronous to all other clocks and to ``clk_dsa``.
   * - ``dsb_rst_n``
     - in
     - 1
     - asynchronous, synchronized on clk_dsb
     -
     - Reset of link B. At least 3 clk_dsb cycles (12 ns) long.

Each reset can be asserted and released at any time and in any order relative to the others.
Each is sampled by a two-stage synchronizer without clear in the domain that it resets, so both
its assertion and its release are synchronous there. The state of the block, including
``st_clk``, is defined only after the first ``rst_n`` following power-up.

.. list-table:: Reset timing at the ports
   :header-rows: 1
   :widths: 28 72

   * - Event
     - What the ports show
   * - ``rst_n`` falls
     - Seen at the second clk_ln edge. From that edge the lanes are ignored and the status
       outputs hold their values. ``st_clk`` is low from the third clk_ln edge after the fall,
       on which the divider is loaded, and no pulse is shortened below one clk_ln period. The
       byte-clock side of each link FIFO is not yet reset. A link can go on sending the words
       already in its FIFO (at most 66: 64 in the FIFO, its read register and the output
       register) and then keeps ``valid`` low.
   * - ``rst_n`` rises
     - Seen at the second clk_ln edge. The lanes are used from the next clk_ln cycle, and
       ``st_clk`` first rises on the third clk_ln edge after the rise. The clk_h and clk_q
       resets stay asserted for 12 more clk_ln cycles and release on the clk_ln edge at which
       clk_h and clk_q rise together. The status outputs are cleared at the first rising edge of
       ``st_clk`` and stay at zero until that release.
   * - link FIFO reset by ``rst_n``
     - The clk_h reset reaches the byte-clock side of each FIFO through a synchronizer. From the
       fourth rising edge of the byte clock after the first clk_h edge that follows the release
       of ``rst_n``, the link's ``valid`` is low, and a word that was offered and not taken is
       withdrawn. The FIFO restarts when both sides have seen the other's release.
   * - ``dsa_rst_n`` falls
     - From the third rising edge of ``clk_dsa`` after the fall, ``dsa_valid`` is low and a word
       that was offered and not taken is withdrawn. Link B is not affected.
   * - ``dsa_rst_n`` rises
     - Link A restarts when both sides of its FIFO have seen the release. Its first packet is
       the first line of a slice row that starts after the restart.
   * - ``dsb_rst_n``
     - As ``dsa_rst_n``, for link B.

A link whose byte clock is stopped stays in reset after ``rst_n`` until its clock runs, since
the clk_h side of its FIFO waits for the byte-clock side's release. Its lines are discarded and
counted meanwhile, and the other link goes on.

What each reset empties, discards and counts is given under `Concurrent events`_.

Lanes
=====

.. list-table:: Lane ports
   :header-rows: 1
   :widths: 16 8 6 10 24 36

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``rx0_data`` to ``rx3_data``
     - in
     - 12 each
     - clk_ln
     - ignored while the clk_ln reset is asserted, used from the next cycle after it releases
     - Twelve received bits of lane N in each clk_ln cycle. Bit 0 is the earliest bit on the
       line.

The lanes have no valid signal. Each lane must deliver every received bit once, in line order,
in consecutive clk_ln cycles. Lane N must carry DisplayPort lane N, because stream byte 4m+N is
taken from lane N. The lanes may be skewed against each other by up to 40 ns. A lane finds
block lock within 1.7 us of valid data. A slipped or repeated bit loses block lock, which starts
a resynchronization (design plan, Framing loss).

Links
=====

.. list-table:: Link A ports
   :header-rows: 1
   :widths: 14 8 6 10 24 38

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``dsa_data``
     - out
     - 64
     - clk_dsa
     - not defined
     - Eight packet bytes, byte *b* of the word in bits 8b+7 to 8b. Meaningful only while
       ``dsa_valid`` is high.
   * - ``dsa_keep``
     - out
     - 8
     - clk_dsa
     - not defined
     - One bit for each valid byte of the word. Meaningful only while ``dsa_valid`` is high.
   * - ``dsa_last``
     - out
     - 1
     - clk_dsa
     - not defined
     - Last word of a packet, or part of an abort word. Meaningful only while ``dsa_valid`` is
       high.
   * - ``dsa_mark``
     - out
     - 1
     - clk_dsa
     - not defined
     - The word carries payload bytes of a marked slice, or is part of an abort word.
       Meaningful only while ``dsa_valid`` is high.
   * - ``dsa_valid``
     - out
     - 1
     - clk_dsa
     - 0
     - A word is offered.
   * - ``dsa_ready``
     - in
     - 1
     - clk_dsa
     - ignored
     - The transmitter takes the offered word.

.. list-table:: Link B ports
   :header-rows: 1
   :widths: 14 8 6 10 24 38

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``dsb_data``
     - out
     - 64
     - clk_dsb
     - not defined
     - As ``dsa_data``.
   * - ``dsb_keep``
     - out
     - 8
     - clk_dsb
     - not defined
     - As ``dsa_keep``.
   * - ``dsb_last``
     - out
     - 1
     - clk_dsb
     - not defined
     - As ``dsa_last``.
   * - ``dsb_mark``
     - out
     - 1
     - clk_dsb
     - not defined
     - As ``dsa_mark``.
   * - ``dsb_valid``
     - out
     - 1
     - clk_dsb
     - 0
     - As ``dsa_valid``.
   * - ``dsb_ready``
     - in
     - 1
     - clk_dsb
     - ignored
     - As ``dsa_ready``.

The two links behave alike, and the rest of this section describes link A.

Handshake
---------

A word moves on a rising edge of ``clk_dsa`` at which ``dsa_valid`` and ``dsa_ready`` are both
high. Once ``dsa_valid`` is high, it stays high and the word holds until the word moves. Only a
reset that reaches the link can withdraw an offered word (`Clocks and resets`_).
``dsa_valid`` does not depend on ``dsa_ready`` in the same cycle, and ``dsa_ready`` may be high
or low at any time, in reset too.

Within a packet, ``dsa_valid`` stays high from the first word up to the word with ``dsa_last``,
apart from a reset, so that a transmitter can send the packet without pausing. A packet is
offered only after the link's part of the line is complete in its chunk buffer. Between packets
``dsa_valid`` can stay low for any number of cycles.

Packet and word format
----------------------

Each line on a link leaves as one DSI long packet. Its payload is the line's chunks for that link
in slice order, packed without gaps, so the word count WC is the number of slices on the link
times the chunk size, from 1 to 2,048 bytes.

.. list-table:: Packet bytes
   :header-rows: 1
   :widths: 22 78

   * - Byte
     - Content
   * - 0
     - data identifier, virtual channel in bits 7:6 and data type in bits 5:0
   * - 1, 2
     - word count WC, low byte first
   * - 3
     - ECC of bytes 0 to 2 in bits 5:0 (MIPI DSI specification, section "Error correction
       code"), bits 7:6 zero
   * - 4 to WC+3
     - payload
   * - WC+4, WC+5
     - CRC-16 of the payload, low byte first (MIPI DSI specification, section "Packet footer":
       x^16 + x^12 + x^5 + 1, seed 16'hFFFF, bytes taken least significant bit first, no final
       inversion)

Packet byte *k* travels in word k/8 of the packet, in bits 8(k mod 8)+7 to 8(k mod 8). A packet
takes ceil((WC+6)/8) words.

- ``dsa_keep`` has one bit for each valid byte. Valid bytes are contiguous from byte 0, and only
  the last word of a packet can have fewer than eight, (WC+6) mod 8 of them when that is not
  zero.
- ``dsa_last`` is high on the last word of a packet, and on an abort word.
- ``dsa_mark`` is high on each word that carries at least one payload byte of a marked slice.
  Slice *j* of the link occupies payload bytes jC to jC+C-1 for a chunk size C. A word that
  holds only header or CRC bytes has ``dsa_mark`` low.

A slice is marked when a slot of its chunk, in any line of the current slice row, came from an
uncorrectable codeword or from a chunk header that was not consistent. The mark stays on that
slice for the rest of its slice row (design plan, Packet parsing and errors).

Abort word
----------

.. list-table:: Abort word
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value
   * - ``dsa_keep``
     - 8'h00
   * - ``dsa_last``
     - 1
   * - ``dsa_mark``
     - 1
   * - ``dsa_data``
     - 64'h0

An abort word tells the transmitter to discard the packet in progress. It is the only word with
``dsa_keep`` zero. A packet is open on the link when at least one of its words has moved and
its last word has not. If a reset by ``rst_n`` alone finds a packet open, the link offers an
abort word as its first word after the FIFO restarts, ahead of any word of a new packet. The
abort word waits for ``dsa_ready`` like any other word. A reset of the link itself clears the
open packet, so ``dsa_rst_n`` alone does not cause an abort word, and neither does ``rst_n``
together with ``dsa_rst_n``, or a ``dsa_rst_n`` that arrives before the abort word has moved.

Line buffers and ready
----------------------

Each link has two chunk buffers of 2,048 bytes, used alternately, each holding one line of that
link's chunks. Lines leave in the order in which they arrived. When a line is complete in a
buffer, its byte count, slice count, chunk size, virtual channel, data type and slice marks are
stored with the buffer, and the packet is built from these stored values alone.

A buffer is busy from the first write of a line until the packet builder has read the line's
last word. When the first chunk of a line for a link reaches the steering unit and that link's
next buffer is busy, the link discards the line and counts it, and then discards its chunks
until the next slice row start. The other link goes on. Steering never waits on one link.

A line on a link is at most 2,048 bytes, a packet of at most 257 words that takes 1.03 us with
``dsa_ready`` held high. A line is lost only when its buffer is still busy at the next-but-one
line start, so ``dsa_ready`` can be low for one line time less 1.03 us in any interval of two
line times without a lost line.

Status
======

.. list-table:: Status ports
   :header-rows: 1
   :widths: 20 8 6 8 26 32

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``st_clk``
     - out
     - 1
     -
     - low from the third clk_ln edge after ``rst_n`` falls to the third after it rises (see
       Reset timing at the ports), runs during the rest of the reset sequence
     - clk_q forwarded, 281.25 MHz (3.556 ns)
   * - ``st_irq``
     - out
     - 1
     - ``st_clk``
     - holds while ``rst_n`` is low, then 0
     - high for one cycle after each cycle with an enabled event (`Interrupt`_)
   * - ``st_lock``
     - out
     - 4
     - ``st_clk``
     - holds while ``rst_n`` is low, then 0
     - block lock of each lane, bit N for lane N
   * - ``st_corr_count``
     - out
     - 16
     - ``st_clk``
     - holds while ``rst_n`` is low, then 0
     - corrected codewords (one or two symbol errors), all lanes
   * - ``st_uncorr_count``
     - out
     - 16
     - ``st_clk``
     - holds while ``rst_n`` is low, then 0
     - uncorrectable codewords, all lanes
   * - ``st_lost_a_count``
     - out
     - 8
     - ``st_clk``
     - holds while ``rst_n`` is low, then 0
     - lines discarded on link A
   * - ``st_lost_b_count``
     - out
     - 8
     - ``st_clk``
     - holds while ``rst_n`` is low, then 0
     - lines discarded on link B
   * - ``st_cfg_error_count``
     - out
     - 8
     - ``st_clk``
     - holds while ``rst_n`` is low, then 0
     - configuration packets not accepted, and pictures dropped for invalid parameters
   * - ``st_resync_count``
     - out
     - 8
     - ``st_clk``
     - holds while ``rst_n`` is low, then 0
     - resynchronizations and MTP framing losses

The status outputs change after the rising edge of ``st_clk`` at the pin and settle within
1.656 ns of it, the 3.556 ns period less the 1.9 ns left to the wiring and the controller. The
controller captures them on the next rising edge of ``st_clk``. All bits of a counter change on the same edge. A controller on another
clock must take them through a clock crossing.

The counters wrap and are cleared only by ``rst_n``, so the controller reads differences. In
each clk_q cycle a counter advances by the number of its events counted in that cycle, modulo
its width.

.. list-table:: Counted events
   :header-rows: 1
   :widths: 24 76

   * - Counter
     - Event
   * - ``st_corr_count``
     - A codeword decoded with one or two corrected symbol errors. A codeword is counted when its
       decoding ends, also if a later resynchronization drops its frame.
   * - ``st_uncorr_count``
     - A codeword found uncorrectable, counted likewise.
   * - ``st_lost_a_count``, ``st_lost_b_count``
     - A line that the link discards, once per line. A line counts on a link when at least one
       of its chunks for that link reached the steering unit and the packet builder did not send
       it whole. A line that the parser skips whole, or a packet that a reset cuts after the
       builder has written it to the FIFO, is not counted.
   * - ``st_cfg_error_count``
     - A picture parameter set or vendor data packet that is not accepted, and a picture that
       starts with invalid parameters (one count per picture). A packet whose header is tagged is
       skipped as a header error and not counted here.
   * - ``st_resync_count``
     - A resynchronization, once, whatever and however many triggers start it. A trigger that
       comes before deskew has realigned belongs to the resynchronization in progress. The
       alignment after ``rst_n`` is not a resynchronization, so a lock loss or frame error before
       deskew has first aligned is not counted. An MTP framing loss (two misses in a row) counts
       once, and the hunt that follows is not counted again.

Interrupt
---------

``st_irq`` is high for one st_clk cycle after each cycle that holds at least one enabled event.
Several events in one cycle, of one kind or of several, give one pulse. A counted event raises
``st_irq`` in the cycle in which its counter advances.

.. list-table:: Interrupt enables (vendor data byte 2)
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Event
   * - 0
     - uncorrectable codeword
   * - 1
     - line discarded on either link
   * - 2
     - configuration error
   * - 3
     - resynchronization or MTP framing loss
   * - 4
     - corrected codeword
   * - 5
     - lane lock loss (from release 1.1)
   * - 7:6
     - reserved, ignored

Every interrupt is disabled after ``rst_n`` until the next picture start. The enables come in a
vendor data packet, which loads them as pending, and, like all configuration, they become active
at the next picture start. Bit 5 is staged in the same way as bits 0 to 4.

A lane lock loss is a clk_q cycle in which a bit of ``st_lock`` is 0 and was 1 in the cycle
before. The status unit keeps the previous value of ``st_lock`` in four registers for this
comparison. With bit 5 active, ``st_irq`` is high in the st_clk cycle that follows the first
cycle in which ``st_lock`` shows the fall, so the controller reads the new lock state when it
takes the interrupt. Lanes that fall in one cycle give one pulse, and lanes that fall in
consecutive cycles give a pulse in each. A lock loss also starts a resynchronization, which is
an event of bit 3 in the cycle in which ``st_resync_count`` advances. The previous-lock
registers have no reset. A value left from before ``rst_n`` cannot raise ``st_irq``, because bit
5 is 0 until the next picture start, and by then the registers hold the previous ``st_lock``.
The clearing of ``st_lock`` by ``rst_n`` therefore gives no pulse.

Test
====

.. list-table:: Test ports
   :header-rows: 1
   :widths: 14 8 6 10 24 38

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``test_clk``
     - in
     - 1
     -
     -
     - Scan shift clock, 100 MHz (10 ns). Not used in functional mode, and may be held low
       there.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in functional mode, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     -
     - Shift enable of the scan flops. Must be 0 whenever ``test_mode`` is 0.
   * - ``scan_in``
     - in
     - 16
     - ``test_clk``
     - ignored in functional mode
     - Input of scan chain N on bit N
   * - ``scan_out``
     - out
     - 16
     - ``test_clk``
     - follows the last register of each chain
     - Output of scan chain N on bit N. The RTL ties it low, and the netlist after scan
       insertion drives it from each chain.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and ports
   * - func
     - 0
     - 0
     - clk_ln with clk_h and clk_q divided from it, ``clk_dsa`` and ``clk_dsb``. All ports
       behave as described above.
   * - shift
     - 1
     - 1
     - ``test_clk`` clocks every register, the dividers and the reset synchronizers are
       bypassed, and the reset ports reach the registers directly. ``st_clk`` follows
       ``test_clk``. The link and status outputs carry scan state and must be ignored.

The 16 chains each lie in one clock domain, with lengths balanced within a domain. The divider
and the synchronizers are not on a chain. ``test_mode`` may change only while ``rst_n``,
``test_clk`` and ``clk_ln`` are low. Before ``test_mode`` falls, ``rst_n`` must be low on at least
two rising edges of ``test_clk``, so that the divider holds its reset state and the reset
synchronizer holds the asserted reset at the switch. ``rst_n`` is then held for at least its
minimum length in functional mode before traffic is used.

Concurrent events
=================

The table gives the outcome wherever two requests meet on one resource, or says that their
order is free. "Stream order" is the order of slots in the DisplayPort stream.

.. list-table:: Outcomes of concurrent events
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A line start on a link whose next buffer is still being read, or holds a complete line
       not yet read
     - The link discards the line, counts it once, and discards its chunks until the next slice
       row start. The other link goes on. The decision is taken when the line's first chunk for
       that link reaches the steering unit (link A at slice 0, link B at slice S/2).
   * - That line start in the same clk_h cycle as the read of the buffer's last word
     - The buffer is still busy, and the line is discarded.
   * - Two complete lines in a link's buffers
     - They leave in stream order, one packet at a time.
   * - ``dsa_rst_n`` while link A sends a line, holds lines in its buffers, or receives a line
     - The packet on the port is cut without an abort word. Link A's FIFO, output register and
       packet builder are emptied, both of its chunk buffers are emptied, and steering discards
       link A's chunks until the first slice row start after link A restarts. Each line dropped
       by the builder or steering counts on ``st_lost_a_count``. Link B is not affected.
   * - ``rst_n`` alone while a packet is open on a link
     - The link can send the words already in its FIFO while ``rst_n`` is low. When the FIFO
       reset reaches the byte-clock side, an offered word is withdrawn and ``valid`` is low until
       the FIFO restarts. The link then offers an abort word first. Each link decides for itself.
   * - ``rst_n`` alone while no packet is open on a link
     - As above, without the abort word.
   * - ``rst_n`` together with the link's reset, or a link reset before the abort word moved
     - No abort word on that link.
   * - ``rst_n`` with lines in the chunk buffers
     - The lines are dropped and not counted, since ``rst_n`` clears the counters. The
       configuration returns to its reset values, so the first picture after ``rst_n`` is sent
       only if an accepted picture parameter set precedes it. Otherwise it is dropped and counted
       as a configuration error.
   * - Releases of ``rst_n``, ``dsa_rst_n`` and ``dsb_rst_n``
     - The order is free. Each side of a link FIFO starts only after it has seen the other side's
       release.
   * - A configuration packet during a picture
     - The accepted values are held as pending and become active at the next picture start in
       stream order. The picture in progress ends with the old values.
   * - Several configuration packets before one picture start
     - The last accepted packet of each kind gives the pending values. A picture parameter set
       that is not accepted makes the pending parameters invalid, and a vendor data packet that
       is not accepted leaves the pending vendor values as they were.
   * - A picture start with invalid pending parameters
     - The picture is dropped on both links and counted once as a configuration error. The
       pending vendor values still become active at that picture start.
   * - A configuration change while lines of the previous picture wait in the chunk buffers,
       the elastic buffer or a link FIFO
     - Each line leaves with the values that were active at its picture start. A line in a
       chunk buffer uses the values stored with that buffer.
   * - An interrupt enable change near an event
     - The enables change in one clk_q cycle. An event counted in that cycle is judged by the new
       enables. The cycle of the change depends on the internal latency from lanes to parser, so
       for events that reach the status unit within a few cycles of the picture start the order
       is free.
   * - A resynchronization with data in flight
     - The deskew buffers and the decoders' frames, partial or awaiting read-out, are flushed.
       A line whose last chunk for a link left the parser before the resynchronization is sent
       whole on that link. A line in progress is discarded and counted on each link that had
       received a chunk of it. Both links then discard until a slice row start that is parsed
       after the MTP header has been found again. Packets already in a link FIFO are sent, and no
       abort word is sent.
   * - A further lock loss, control block out of place or deskew overflow before deskew has
       realigned
     - Part of the resynchronization in progress, not counted again.
   * - A tagged or inconsistent chunk header inside a line (the header expected for slice 1 to
       S-1)
     - Taken as the expected chunk with length C. Its payload is delivered in place, and its
       slice is marked for the rest of the slice row.
   * - A tagged header, a header with a wrong check, or an unknown type between lines (where
       slice 0 is expected)
     - The parser skips slots one at a time until a clean header: an untagged slot with a right
       check that is a stuffing slot, a configuration header with its length (10 or 6), or a
       chunk header with line start, slice 0 and length C. A chunk header found so means lost
       lines, and both links discard until the next slice row start.
   * - An untagged chunk header with a right check between lines that lacks line start or slice
       0, or has a length other than C
     - Skipped like a tagged header.
   * - A clean line start whose line number or flags differ from the expected ones
     - Lines were lost. Both links discard until the next slice row start.
   * - A clean header found after lost lines that carries the slice row start flag
     - The discard ends with it, and its line is steered as usual.
   * - A line start with picture start, slice row start and line number 0
     - Consistent at any line boundary, since the picture height is not known to the block. It
       is checked against the pending parameters, which become active with it.
   * - A chunk header with the picture start flag that is no such line start
     - No picture starts, and no configuration error is counted. While the active parameters
       are valid the header is skipped slot by slot like a tagged header; while they are
       invalid it is passed over by its length.
   * - A line discarded on both links in one cycle
     - Each link's counter advances by one, and ``st_irq`` is high for one cycle.
   * - Several events of one kind in one clk_q cycle (for example corrected codewords on two
       lanes)
     - The counter advances by their number, modulo its width. ``st_irq`` is high for that one
       cycle if the kind is enabled.
   * - Events of different kinds in one clk_q cycle
     - Each counter advances, and ``st_irq`` is high for one cycle if any of the kinds is
       enabled.
   * - Enabled events in consecutive clk_q cycles
     - ``st_irq`` stays high for as many cycles, so the counters, not the number of
       ``st_irq`` pulses, give the number of events.
