=======================
cheonan-css design plan
=======================

cheonan-css receives a four-lane DisplayPort 128b/132b link at UHBR13.5 that carries one
DSC-compressed stream, and splits every picture line between two DSI links. The left slices of a
line leave on link A and the right slices on link B, each line as one compressed-pixel long packet
with a new header, ECC and CRC-16. The block is one flat level, ``cheonan_css``, implemented in
ASAP7 at 1.125 GHz.

This document is the specification. What is seen at the ports is tabulated in the interface
description; the review findings and the tests that cover them are in the design review table.

Data path
=========

.. list-table:: Rates through the receive path
   :header-rows: 1

   * - Stage
     - Clock
     - Width per cycle
     - Rate
   * - Lane input, per lane
     - clk_ln
     - 12 bits
     - 13.5 Gbit/s
   * - Gearbox output, per lane
     - clk_h
     - one 46-bit entry (four 10-bit symbols and 6 tag bits)
     - 0.582 entries per cycle on average
   * - RS decoder input, per lane
     - clk_h
     - ``RS_PAR`` symbols (3)
     - capacity 1.69 Gsymbol/s against a load of 1.31
   * - Decoder output, per lane
     - clk_h
     - one beat of four data symbols, paced by the lane merge
     - 22.7 data bits per cycle on average
   * - Parser input
     - clk_q
     - 192 bits (six time slots)
     - 181.8 bits per cycle on average (94.7%)
   * - Stream after slot selection
     - clk_q
     - up to six slots
     - at most 36/64 of the input, 28.8 Gbit/s
   * - Chunk buffer write
     - clk_h
     - 64 bits
     - 36 Gbit/s
   * - DSI link, each
     - clk_dsa, clk_dsb
     - 64 bits
     - 16 Gbit/s against at most 14.4 Gbit/s of stream

Lane coding
-----------

Each lane delivers 12 bits per clk_ln cycle. Bit 0 of ``rxN_data`` is the earliest bit on the
line. A block is a 4-bit sync header followed by 128 payload bits, 132 bits or exactly 11 lane
words, so that a block boundary lies at a fixed bit offset (0 to 11) and word phase (0 to 10)
once the lane is locked.

.. list-table:: Sync headers (bits in line order, first bit in position 0)
   :header-rows: 1

   * - Header bits 0 to 3
     - Value as ``hdr[3:0]``
     - Meaning
   * - 1, 1, 0, 0
     - 4'b0011
     - data block
   * - 0, 0, 1, 1
     - 4'b1100
     - control block, first block of an FEC frame
   * - anything else
     -
     - invalid header

Block lock looks at a 24-bit window made of the previous and the current word (previous word in
bits 11:0) and selects 12 bits at the offset under test. At word phase 0 the selected word
carries the header in bits 3:0. The check of that header and the update of offset, phase and
counters happen in one clk_ln cycle.

- Hunting: an invalid header moves the candidate one bit later (offset plus one; from offset 11
  the candidate moves to offset 0 of the next word). Eight valid headers in a row give lock.
- Locked: an invalid header increments an error count, and 16 valid headers in a row clear it.
  The fourth error loses lock, and the lane hunts again from the current candidate.

Hunting tests at most 132 candidates of 11 words each, so lock is reached within 1,452 words
plus 88 words for the eight headers (1.7 us).

FEC frame
---------

An FEC frame is 40 blocks, starting with the control block, and carries 5,120 payload bits or
512 symbols of 10 bits. Symbol *s* is payload bits 10s to 10s+9 of the frame, bit 10s being the
symbol's least significant bit and the earliest on the line. The gearbox packs four symbols into
each entry, so a frame is 128 entries, and entry *e* holds symbols 4e to 4e+3 with symbol 4e in
bits 9:0.

Symbols 0 to 507 are two interleaved RS(254,250) codewords: even positions 2i belong to
codeword A and odd positions 2i+1 to codeword B, for i from 0 to 253. Positions 0 to 249 of a
codeword are data and 250 to 253 are parity. Symbols 508 to 511 are reserved, sent as zero and
ignored.

The code is over GF(2^10) with the primitive polynomial x^10 + x^3 + 1 and primitive element
alpha = x. Codeword symbol *i* is the coefficient of x^(253-i), and the generator polynomial is
(x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3). The syndromes are S_j = c(alpha^j) for j
from 0 to 3, and an error in symbol *i* has the locator X = alpha^(253-i).

A codeword is decoded as follows.

- All four syndromes zero: no error.
- D = S1^2 + S0 S2 equal to zero: one error if S0 is nonzero, S1 S3 equals S2^2 and the
  locator X = S1/S0 is a valid position, with the value S0. Otherwise uncorrectable.
- D nonzero: with N1 = S0 S3 + S1 S2 and N2 = S1 S3 + S2^2, the locator polynomial is
  z^2 + (N1/D) z + N2/D. Two errors if N1 is nonzero, the trace of c = N2 D / N1^2 is zero,
  and both roots are valid and distinct positions. The roots are X1 = (N1/D) y and X2 = X1 +
  N1/D, where y solves y^2 + y = c through a fixed linear map. The values are Y1 = (S1 + S0 X2)
  D / N1 and Y2 = S0 + Y1. Otherwise uncorrectable.
- A locator is a valid position only if it equals alpha^k for k from 0 to 253.

D and N1 are inverted in parallel. A corrected codeword (one or two errors) is counted. An
uncorrectable codeword is delivered as received, and every data symbol that it delivers carries
a tag.

After decoding, a lane delivers the 500 data symbols of a frame in frame order (A0, B0, A1, B1,
up to B249), as 125 beats of four symbols.

Scrambling
----------

Each lane's 5,000 data bits per frame are scrambled by the transmitter before encoding and are
descrambled after the decoder. The descrambler is additive and frame-synchronous. Its 23-bit
LFSR uses the polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1 and is loaded at the first
data bit of every frame with the seed 23'h7FFFF0 + N for lane N. For each data bit, in order
from bit 0 of symbol 0, the key bit is state bit 22, and the state then shifts left by one with
the new bit 0 equal to the XOR of state bits 22, 20, 15, 7, 4 and 1. The data bit is XORed
with the key bit.

Lane merge and time slots
-------------------------

The descrambled bits of each lane form a byte stream that runs on across frames: byte *m* of a
lane is bits 8m to 8m+7, bit 8m being the least significant. A frame gives 625 bytes per lane.
Stream byte 4m+N is byte *m* of lane N, and a time slot is the four bytes 4m to 4m+3, with the
byte of lane 0 as slot byte 0. A 192-bit parser word holds six time slots, slot *t* in bits 32t
to 32t+31 and slot byte *b* in bits 8b to 8b+7 of its slot. A slot is tagged if any of the
symbols that its four bytes came from is tagged.

Multi-transfer packets
----------------------

A multi-transfer packet (MTP) is 64 time slots. Slot 0 is the MTP header, and slots 1 to 63
carry streams. MTPs follow each other without regard to FEC frames.

.. list-table:: MTP header slot
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - sync, 8'hC5
   * - 1
     - first slot of the stream, 1 to 63
   * - 2
     - slot count of the stream, 0 to 36
   * - 3
     - check, byte 0 XOR byte 1 XOR byte 2

The allocation is legal when the count is at most 36 and first plus count is at most 64. A
header applies to the slots of its own MTP. It is used only if it is untagged, its sync and check
are right and its allocation is legal. A tagged or illegal header keeps the previous allocation.

MTP framing is found by hunting: a slot that would be a usable header starts a candidate, and a
second usable header 64 slots later confirms it. The stream slots of the MTP whose header
confirms the framing are used, and those of the MTP that held the candidate header are not.
While locked, an untagged header with a wrong sync or check is a miss, and two misses in a row
start the hunt again, which is a resynchronization (below). Hunting starts after reset and after
each resynchronization.

Stream packets
--------------

The slots selected by the allocation, taken in order, form the stream. The stream is a sequence
of packets that each start on a slot. A packet is a header slot followed by its payload, padded
with zero bytes to a whole number of slots.

.. list-table:: Packet header slot
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7:4
     - type: 0 stuffing, 1 chunk, 5 picture parameter set, 6 vendor data
   * - 0
     - 3:0
     - chunk packets: line number within the picture modulo 16; otherwise 0
   * - 1
     - 7
     - chunk packets: picture start (first line of a picture)
   * - 1
     - 6
     - chunk packets: slice row start (first line of a row of slices)
   * - 1
     - 5
     - chunk packets: line start (slice 0 of a line)
   * - 1
     - 4
     - 0
   * - 1
     - 3:0
     - chunk packets: slice index within the line
   * - 2
     - 7:0
     - payload length in bytes, bits 7:0
   * - 3
     - 3:0
     - payload length, bits 11:8
   * - 3
     - 7:4
     - check: XOR of the seven other nibbles of the slot

A stuffing slot is all zeros, has no payload and is discarded. A picture start implies a slice
row start, and a slice row start implies a line start. The chunks of a line are sent in slice
order and back to back. Stuffing and configuration packets are sent only between lines.

.. list-table:: Picture parameter set payload (10 bytes, four slots with the header)
   :header-rows: 1

   * - Bytes
     - Content
   * - 0, 1
     - slice width in pixels, low byte first (not used by the block)
   * - 2, 3
     - slice height in lines, low byte first
   * - 4, 5
     - chunk size in bytes, low byte first
   * - 6
     - slices per line
   * - 7
     - 0, ignored on receipt
   * - 8, 9
     - CRC-16 of bytes 0 to 7, low byte first

.. list-table:: Vendor data payload (6 bytes, three slots with the header)
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - link A: virtual channel in bits 7:6, data type in bits 5:0
   * - 1
     - link B: likewise
   * - 2
     - interrupt enables (see the interface description)
   * - 3
     - 0, ignored on receipt
   * - 4, 5
     - CRC-16 of bytes 0 to 3, low byte first

The CRC-16 of configuration packets and of DSI packets is the one of the MIPI DSI
specification (section "Packet footer"): polynomial x^16 + x^12 + x^5 + 1, seed 16'hFFFF, bytes
taken least significant bit first, no final inversion.

Configuration
-------------

A picture parameter set is accepted when it is untagged, its CRC is right, the slices per line
are even and from 2 to 16, the chunk size and slice height are nonzero, and half the slices
times the chunk size is at most 2,048 bytes. A vendor data packet is accepted when it is
untagged and its CRC is right. Every packet that is not accepted is counted as a configuration
error.

Accepted packets are held as pending values, which become active at the next picture start and
stay pending after it, so that later pictures without new packets use them again. A picture
parameter set that is not accepted makes the pending parameters invalid, and a picture that
starts with invalid parameters (also before the first accepted set after reset) is dropped on
both links and counted as a configuration error. A vendor data packet that is not accepted
leaves the pending vendor values as they were. After reset the vendor values are virtual channel
0 and data type 6'h0B on both links, with every interrupt disabled.

Packet parsing and errors
-------------------------

The parser knows from the active parameters which chunk comes next (line number, slice index
and flags) and its length, the chunk size *C*. A chunk header is consistent when it is
untagged, its check is right, and its slice index, line number, flags and length are the
expected ones.

- Inside a line (after slice 0 and before the last slice): a header that is tagged or not
  consistent is taken as the expected chunk with length *C*. Its payload is delivered, and the
  slice is marked.
- Between lines: a header that is tagged, has a wrong check or an unknown type makes the parser
  skip slots until a clean header: an untagged slot with a right check that is a stuffing slot,
  a configuration packet header with its length (10 or 6), or a chunk header with line start,
  slice 0 and length *C*. A chunk header found so, or any untagged consistent-looking line start
  whose line number is not the expected one, means that lines were lost.
- Lines lost at the parser, a resynchronization and a lost line at a link each make the
  affected links discard chunks until the next slice row start, so that no slice leaves with a
  gap in its bitstream. Every line that a link discards is counted on that link.

A slice is marked when any slot of its chunk in any line of the current slice row was tagged or
taken from a header that was not consistent. The mark stays on that slice until its row ends,
and ``dsa_mark`` or ``dsb_mark`` is high on every link word that carries payload bytes of a
marked slice.

Steering and line buffers
-------------------------

Slices 0 to S/2-1 of each line go to link A and slices S/2 to S-1 to link B. Each link has two
chunk buffers of 256 words of 64 bits (2,048 bytes), used alternately, each holding one line of
that link's chunks packed without gaps. When a line is complete in a buffer, the line's byte
count, its number of slices on the link, the chunk size, the virtual channel, data type and
per-slice marks are stored with that buffer. The packet builder uses only these stored values,
so a configuration change never reaches a line that was received before it.

A link whose next chunk buffer is still being read when a line starts discards that line and
counts it, while the other link goes on. Steering never waits on one link. The input of the
steering unit holds an elastic buffer of at least 16 words of 64 bits (derived below).

DSI packets and link words
--------------------------

Each line on a link becomes one DSI long packet: data identifier (virtual channel in bits 7:6,
data type in bits 5:0), word count (the line's bytes on that link, low byte first), ECC, the
payload and the CRC-16 of the payload. The ECC is the packet header ECC of the MIPI DSI
specification (section "Error correction code"), computed over the 24 bits of data identifier
and word count, in bits 5:0 of the fourth byte with bits 7:6 zero.

Packet byte *k* travels in link word k/8, in bits 8(k mod 8) to 8(k mod 8)+7. ``keep`` has a
bit for each valid byte, valid bytes are contiguous from byte 0, and only the last word of a
packet (``last`` high) can have fewer than eight. A word with ``keep`` all zero, ``last`` high
and ``mark`` high is an abort: the receiver discards the packet in progress. The block sends an
abort only after a reset by ``rst_n`` alone has cut a packet short on a link that was not reset
itself.

Status
------

The status outputs change on the rising edge of ``st_clk`` (clk_q forwarded). The counters wrap
and are cleared only by ``rst_n``, so the controller reads differences.

.. list-table:: Status outputs
   :header-rows: 1

   * - Output
     - Content
   * - ``st_lock[3:0]``
     - block lock of each lane
   * - ``st_corr_count[15:0]``
     - corrected codewords, all lanes
   * - ``st_uncorr_count[15:0]``
     - uncorrectable codewords, all lanes
   * - ``st_lost_a_count[7:0]``, ``st_lost_b_count[7:0]``
     - lines discarded on each link
   * - ``st_cfg_error_count[7:0]``
     - configuration errors
   * - ``st_resync_count[7:0]``
     - resynchronizations and MTP framing losses
   * - ``st_irq``
     - high for one clk_q cycle in each cycle in which an enabled event is counted

.. list-table:: Interrupt enables (vendor data byte 2)
   :header-rows: 1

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
     - lane lock loss
   * - 7:6
     - reserved, ignored

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
   * - clk_ln
     - port ``clk_ln``, west
     - 0.889 ns
     - 27 ps
   * - clk_h
     - divide-by-2 of clk_ln, generated on its bypass mux output
     - 1.778 ns
     - 53 ps
   * - clk_q
     - divide-by-4 of clk_ln, generated on its bypass mux output, forwarded on ``st_clk``
     - 3.556 ns
     - 107 ps
   * - clk_dsa, clk_dsb
     - ports, east
     - 4.0 ns
     - 120 ps
   * - test_clk
     - port, south
     - 10 ns
     - 100 ps

Hold uncertainty is 8 ps on every clock.

The divider is a register pair (h, q) on the root mux output of clk_ln. h toggles on every edge
and q toggles on the edges where h is 0, so the states run (0,0), (1,1), (0,1), (1,0), and clk_h
(h) and clk_q (q) rise together on the edge that enters (1,1). clk_h and clk_q are the bypass
mux outputs, which select the divider in functional mode and the root clock in shift mode.

clk_ln, clk_h and clk_q are one synchronous family. Every crossing among them is timed as a
single-cycle path at the faster clock. The clock generator gives each clk_ln unit ``ln_phase``,
high in the clk_ln cycle that ends with a rising clk_h edge, and each clk_h unit ``h_phase``,
high in the clk_h cycle that ends with a rising clk_q edge, so that the sender of a crossing
knows which edge the receiver samples. The byte clocks are asynchronous to all other clocks and
to each other. They are crossed only by the link FIFOs (Gray pointers through ``sync_cell``)
and by reset synchronizers.

Resets
------

``rst_n``, ``dsa_rst_n`` and ``dsb_rst_n`` are active low and can be asserted at any time. Each
is sampled by a two-stage synchronizer without asynchronous clear in the domain that it
resets, so that both its assertion and its release are synchronous there. Control registers use
synchronous reset and datapath registers have none.

``rst_n`` reset sequence, in clk_ln cycles:

1. ``rst_n`` low is seen after two clk_ln edges, and the clk_ln reset asserts. On the third
   clk_ln edge after the fall the divider is loaded with (0,0) and held there, and the clk_h and
   clk_q resets assert, so clk_h, clk_q and ``st_clk`` are low from that edge. No clock pulse is
   shortened below one clk_ln period.
2. ``rst_n`` high is seen after two clk_ln edges. The clk_ln reset releases and the divider
   runs from (0,0), so clk_h, clk_q and ``st_clk`` first rise on the third clk_ln edge after the
   rise.
3. The clk_h and clk_q resets stay asserted for 12 more clk_ln cycles (three clk_q cycles of
   running clocks) and release on the clk_ln edge at which clk_h and clk_q rise together.

From the divider's load in step 1 until its release in step 2, ``st_clk`` is held low and the
status outputs keep their values. They are cleared in the clk_q cycles of step 3.

The minimum length of ``rst_n`` is 3 clk_ln cycles (2.67 ns), enough to be sampled by the
synchronizer. The link FIFOs see ``rst_n`` through the stretched clk_h reset, which lasts at
least 12 clk_ln cycles after release, so a short ``rst_n`` still reaches the byte-clock sides.
The minimum length of ``dsa_rst_n`` and ``dsb_rst_n`` is 3 cycles of their own byte clock
(12 ns).

What a reset does:

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Lanes hunt for lock again, configuration returns to its reset values, counters clear, and
       both link FIFOs and line buffers are emptied. Each link keeps ``valid`` low until its
       FIFO restarts, and sends an abort word first if a packet was open when the reset came.
   * - ``dsa_rst_n``
     - Link A's FIFO, output register and packet builder are emptied, and steering discards
       link A's chunks until the next slice row start after the release. Link B goes on.
   * - ``dsb_rst_n``
     - As for link A.

Each link FIFO is reset when ``rst_n`` or its link's reset is asserted. Both reach both sides
of the FIFO through synchronizers, and each side starts only after it has seen the other side's
release, so a reset of one side alone can never leave the other side reading stale words or
comparing against a stale pointer. While the logic behind a link is in reset its ``valid`` is
low.

Framing loss
------------

A lane that loses block lock, a gearbox that sees a control block at the wrong place, or a
deskew buffer that overflows or sees the four lanes' frame markers apart starts a
resynchronization: all four deskew buffers and the decoders' partial frames are flushed, the
parser hunts again for the MTP header, and steering discards both links' lines until the next
slice row start. Deskew realigns on the next frame marker once all four lanes are locked. Each
resynchronization is counted.

Modes and test
==============

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - clk_ln with clk_h and clk_q divided, clk_dsa, clk_dsb
   * - shift
     - 1
     - 1
     - ``test_clk`` on every register, dividers bypassed

In shift mode the root mux and the bypass muxes of clk_h, clk_q, clk_dsa and clk_dsb all select
``test_clk``. The reset synchronizers are bypassed by ``test_mode``. Scan flops replace plain
flops after floorplan, and 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) are stitched by
location, each inside one clock domain, with lengths balanced within a domain. The divider and
the synchronizers are left out of the chains. The RTL carries the scan ports with
``scan_out`` tied low.

The return to functional mode needs ``rst_n`` low on at least two rising edges of ``test_clk``
before ``test_mode`` falls, with ``clk_ln`` low at the switch. In shift mode the divider runs on
``test_clk`` and the reset synchronizer is bypassed but still clocked, so without those edges the
synchronizer keeps the released reset of the shift, and clk_h and clk_q leave the switch with a
pulse shorter than a clk_ln period. The divider-phase simulation follows this sequence.

Scan port budgets
-----------------

The scan ports carry no function in func mode, and the tester drives and samples them in shift
mode. In func mode each scan input and output is budgeted 40% of the period of its chain's
clock outside the block (chain 0 on clk_ln, 1 to 10 on clk_h, 11 to 13 on clk_q, 14 on clk_dsa
and 15 on clk_dsb). In
shift mode every input and output port is budgeted 40% of the test_clk period, 4 ns, outside the
block, with ``test_clk`` at 10 ns.

Units
=====

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Memory
   * - clock generator
     - ``clock_gen``
     - clk_ln, test_clk
     -
   * - lane lock (x4)
     - ``lane_lock``
     - clk_ln
     -
   * - lane gearbox (x4)
     - ``lane_gearbox``
     - clk_ln to clk_h
     -
   * - deskew
     - ``deskew``
     - clk_h
     - 4 x 32x46
   * - RS decoder (x4)
     - ``rs_decoder``
     - clk_h
     - 128x64 each
   * - descrambler (x4)
     - ``descrambler``
     - clk_h
     -
   * - lane merge
     - ``lane_merge``
     - clk_h to clk_q
     -
   * - stream parser
     - ``stream_parser``
     - clk_q
     -
   * - slice steering
     - ``slice_steer``
     - clk_q to clk_h
     - 4 x 256x64
   * - packet builder (x2)
     - ``packet_builder``
     - clk_h
     -
   * - link FIFO (x2)
     - ``link_fifo``
     - clk_h to clk_dsa or clk_dsb
     - 64x64 each
   * - link output (x2)
     - ``link_out``
     - clk_dsa or clk_dsb
     -
   * - status
     - ``status``
     - clk_q
     -

Every kit cell that the RTL names sits in a wrapper: ``mem_32x46``, ``mem_128x64``,
``mem_256x64``, ``mem_64x64``, ``clock_mux`` (AO22 and inverter, since ASAP7 has no clock mux
cell), ``clock_gate`` (ICG) and ``sync_cell`` (two flops). The memories are fakeregfile_32x46,
fakeregfile_128x64, fakeram_256x64 and fakeregfile_64x64. Each has a read latency of one
cycle, and its read data holds when no read is enabled. The fakeram_256x64 has one port, and
its read data holds during a write.

Unit interfaces
---------------

Handshakes are valid and ready, a transfer taking place in a cycle where both are high. All
resets are active high and synchronous inside the block.

.. list-table:: Signals between units
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``clock_gen``
     - all
     - ``clk_ln_root``, ``clk_h``, ``clk_q``, ``clk_dsa_root``, ``clk_dsb_root``; ``rst_ln``,
       ``rst_h``, ``rst_q``; ``ln_phase`` (clk_ln), ``h_phase`` (clk_h)
   * - ``lane_lock``
     - ``lane_gearbox``
     - ``word[11:0]`` (aligned), ``word_phase[3:0]`` (0 to 10), ``locked``; status: ``locked``,
       ``lock_loss_count[3:0]``
   * - ``lane_gearbox``
     - ``deskew``
     - per lane ``entry_valid``, ``entry_data[39:0]``, ``entry_tag[5:0]`` (bit 0 frame start,
       bit 1 block error in the entry, bits 5:2 entry number modulo 16), ``entry_locked``,
       ``frame_error``
   * - ``deskew``
     - ``rs_decoder``
     - ``dsk_valid`` (all lanes together), per lane ``dsk_data[39:0]``, ``dsk_frame_start``;
       back: ``dec_ready``; ``flush`` to every later unit; status: ``resync_count[3:0]``
   * - ``rs_decoder``
     - ``descrambler``
     - ``out_valid``, ``out_data[39:0]`` (four data symbols), ``out_tag[3:0]``,
       ``out_frame_start``; back: ``out_ready``; status: ``corr_count[3:0]``,
       ``uncorr_count[3:0]``
   * - ``descrambler``
     - ``lane_merge``
     - as the decoder output, one cycle later; ``ready`` passes through unregistered
   * - ``lane_merge``
     - ``stream_parser``
     - ``word_valid``, ``word_data[191:0]``, ``word_tag[5:0]``, ``word_flush`` (clk_q)
   * - ``stream_parser``
     - ``slice_steer``
     - slot stream: ``pay_count[2:0]`` (slots 0 to ``pay_count``-1 valid), ``pay_data[191:0]``,
       per slot ``pay_bytes`` (1 to 4), ``pay_first``, ``pay_last`` (first and last slot of a
       chunk), ``pay_slice[3:0]``, ``pay_mark``, ``pay_line_start``, ``pay_row_start``,
       ``pay_pic_start``, ``pay_drop`` (discard lines in progress on both links until the next
       slice row start, from this slot on); configuration active at the end of the word's pass
       ``cfg_slices``, ``cfg_chunk``, ``cfg_vc_a``, ``cfg_dt_a``, ``cfg_vc_b``, ``cfg_dt_b``,
       valid from the first slot of the word that carries ``pay_pic_start``, while the slots
       ahead of it keep the configuration of the word before; status: ``mtp_error_count``,
       ``cfg_error_count``, ``irq_enable[7:0]``
   * - ``slice_steer``
     - ``packet_builder``
     - per link ``line_ready``, ``line_bytes[11:0]``, ``line_slices[3:0]``, ``line_chunk[11:0]``,
       ``line_vc[1:0]``, ``line_dt[5:0]``, ``line_mark[7:0]``; read port ``rd_en``,
       ``rd_addr[7:0]``, ``rd_data[63:0]`` (one cycle later); ``line_done``; status:
       ``lost_count[3:0]`` per link
   * - ``packet_builder``
     - ``link_fifo``
     - ``wr_en``, ``wr_data[63:0]``, ``wr_keep[7:0]``, ``wr_last``, ``wr_mark``; back:
       ``wr_full``
   * - ``link_fifo``
     - ``link_out``
     - ``rd_valid``, ``rd_data[63:0]``, ``rd_keep[7:0]``, ``rd_last``, ``rd_mark``,
       ``rd_en``; ``link_rst_d`` and ``core_rst_d`` (byte clock side); ``link_rst_h`` (clk_h
       side, to the packet builder and steering)

Event counts cross to the status unit as small wrapping counters in the source's domain, which
the status unit samples every clk_q cycle and adds up.

Detailed rules
--------------

These rules settle cases that the sections above leave open. The reference model and the RTL
follow them.

.. list-table:: Lane front end and decoder
   :header-rows: 1

   * - Case
     - Rule
   * - Hunting from offset 11
     - The next candidate is offset 0 of the following word, tested one block later like any
       other step.
   * - Lock time
     - Random payload gives false valid headers, so lock can take longer than the header count
       alone gives: at most 1,849 words (1.64 us) over every start offset.
   * - Lock and blocks
     - ``locked`` changes only at block starts. The block that completes lock and the block that
       loses it are not passed on.
   * - Control block out of place
     - A control block where a data block is due starts a new frame there and is a frame error.
       The true control block that follows, out of place in the new frame, belongs to the same
       resynchronization, which counts once. A data block where the control block is due is a
       frame error, and framing waits for the next control block.
   * - Invalid header in a locked frame
     - The block is decoded as received and tag bit 1 of its entries is set. The tag has no
       effect on decoding and marks no slice.
   * - Decoder frame start
     - The frame marker aligns the decoder after reset or a flush. Once aligned, the decoder
       counts 128 entries a frame.
   * - Errors in parity symbols
     - They are corrected and counted, and change no data.
   * - Counting at a flush
     - A codeword is counted when its decoding ends, also if a flush then drops its frame.
   * - Deskew before start
     - A lane whose buffer fills before all four lanes have started waits for its next marker.
       This is not a resynchronization.

.. list-table:: Parser
   :header-rows: 1

   * - Case
     - Rule
   * - Inside a line
     - The headers expected for slices 1 to S-1.
   * - Between lines
     - An untagged chunk header with a right check that lacks line start or slice 0, or whose
       length is not C, is skipped slot by slot like a tagged header. A clean header found after
       lost lines that carries the slice-row-start flag ends the discard, and its line is kept.
       After lost lines the line number is taken from the header found.
   * - Picture start
     - A line start with picture start and line number 0 is consistent at any line boundary,
       since the block does not know the picture height. A chunk header with the picture-start
       flag that is not such a line start (slice 0 with the slice-row-start flag and line
       number 0) starts no picture and is not counted: it is skipped slot by slot like a tagged
       header while the active parameters are valid, and passed over by its length while they
       are not.
   * - Configuration headers
     - Recognized by type and length. A type 5 or 6 header with another length, and a type 0
       slot that is not all zero, are unknown headers. A configuration packet with a tagged
       header is skipped as a header error and is not a configuration error. A configuration
       packet cut by a resynchronization is dropped and not counted.
   * - Several configuration packets
     - The last accepted packet of each kind before a picture start wins. Vendor values become
       active also at the start of a picture that is dropped for invalid parameters.
   * - Invalid parameters
     - While the active parameters are invalid, untagged chunk packets with a right check are
       passed over by the length in their header.
   * - MTP framing
     - One candidate is followed at a time. A tagged header neither counts as a miss nor clears
       one. An untagged header with a right sync and check but an illegal allocation clears
       the miss count and keeps the old allocation.

.. list-table:: Steering, links and status
   :header-rows: 1

   * - Case
     - Rule
   * - Buffer busy
     - From the first write of a line until the packet's last word has been written into the
       link FIFO. A line start in the cycle that frees the buffer is discarded.
   * - Lost lines
     - A line counts as lost on a link only if at least one of its chunks for that link reached
       steering and it was not sent whole. A link reset counts every line that holds a buffer.
       Lines that the parser skips whole are not counted, and a packet cut after it was written
       into the FIFO is not counted.
   * - Elastic buffer
     - 32 entries of one slot (16 words of 64 bits). With fewer than three entries free, a cycle
       acts as a drop on both links. A legal allocation never reaches this (26 entries at most
       with the move from slots 28 to 63 to slots 1 to 36).
   * - Link word
     - While ``valid`` is low the other outputs are not defined. Once high, ``valid`` and the
       word hold until the word moves, and within a packet ``valid`` stays high from the first
       word to the last, resets aside. A packet is offered only once its line is complete.
   * - Abort
     - A packet is open once one of its words has moved and its last word has not. After a cut
       by ``rst_n`` alone the abort word is the first word after the FIFO restarts. A reset of
       the link itself clears the open packet and cancels a pending abort.
   * - Power-up
     - All three resets must be asserted after power-up. Until then the state of the block,
       ``st_clk`` included, is not defined.
   * - Resets of a link FIFO
     - The byte-clock side learns of ``rst_n`` through the clk_h reset after the release. Until
       then a link can send the words that its FIFO already holds.
   * - Resynchronization in flight
     - A line whose last chunk for a link left the parser before the resynchronization is sent
       whole. Packets already in a FIFO finish, with no abort word.
   * - Counting
     - A resynchronization counts once, whatever and however many triggers start it, and an MTP
       framing loss counts once. Several events in one clk_q cycle advance a counter by their
       number. ``st_irq`` is high in every clk_q cycle that counts an enabled event.

Sizes and margins
=================

RS_PAR and the decoder
----------------------

At ``RS_PAR`` = 3 a decoder takes in a frame of 512 symbols in 171 cycles against the 220
cycles that the lane needs, so its input keeps up with margin. Its read-out is paced by the lane
merge at 24 bits, 2.4 symbols, per cycle and takes about 208 cycles a frame, which ends about 12
cycles before the next frame's read-out is due.

The 9-cycle bound from the last symbol of a codeword pair to its first corrected symbol is
budgeted as syndrome close 1, locator 2, inversions 2 (in parallel), roots and values 2, read
and correct 2.

Deskew depth
------------

40 ns of skew is 22.5 clk_h cycles, or 13.1 entries at 0.582 entries per cycle. The 32 entries
of each deskew buffer leave 18 entries for the read pacing and the reset of alignment.

Elastic buffer
--------------

A 36-slot allocation arrives in six or seven consecutive parser words. An allocation that moves
from slots 28 to 63 to slots 1 to 36 gives 72 stream slots with only the MTP header between
them: 288 bytes, or 36 words of 64 bits, in about 12 clk_q cycles. Steering removes two words
per clk_q cycle, 24 in that time, so the backlog reaches 12 words. With the parser and buffer
pipeline, 16 words is the smallest depth with margin.

Parser passes
-------------

Nothing ahead of the parser can stall, so it takes the six slots of every word in one pass per
clk_q cycle and holds no word. A line takes at least four stream slots (two chunk headers with a
payload slot each), a parameter set four and a vendor packet three. A word therefore holds at
most two line starts, two parameter set ends and two vendor packet ends. A new configuration
needs a configuration packet between two picture starts, at least seven slots, so the
configuration changes at most once among the delivered slots of a word.

The parser checks a parameter set in the pass where its last slot arrives. The check runs for
each of the six slots as if a set ended there, on the two stream slots before it, which the slot
selection finds in the word or among the last two stream slots of the words before. The pass
takes the result of the slot where a set does end, so a picture start later in the same word, or
in the next word, sees the new pending parameters. Vendor packets are captured twice per word
and checked in the next stage, which also sees the picture starts of the word. A vendor packet
that ends after the last picture start of its word waits for the next picture.

Picture starts and discards are marked on their slots, and each word goes to steering with the
configuration that is active at the end of its pass. Steering applies that configuration from
the first picture start of the word and keeps the configuration of the word before for the slots
ahead of it, also after a discard mark among them. A picture whose first slot was lost to a
resynchronization after its header has no picture start mark, and its later lines take its
configuration as that of the word before. Steering stores with each line the configuration of
its last slot.

Link FIFO
---------

The FIFO keeps the 64 data bits of each word in its macro and the word's sideband (``last``,
``mark`` and ``keep``) in a 64-entry flop array under the same pointers.

Ready-low time
--------------

A line on one link is at most 2,048 bytes, a packet of at most 2,054 bytes or 257 words, which
link A sends in 1.03 us when ``ready`` stays high. A line is lost only when its buffer is still
being read at the next-but-one line start, so ``ready`` can stay low for one line time less
1.03 us in any interval of two line times without losing a line.

Floorplan
=========

The core is near-square at 1.25:1, wide, sized for 56% starting utilization of cells and
macros at the RTL freeze and fixed from then on: the die is 178.548 x 143.638 um and the core
runs from (2.052, 2.16) to (176.526, 141.48) um. Utilization of a placed or routed design is the area of standard cells, taps included
and fillers and decaps left out, over the core area less the macro outlines. The SLVT share is
counted by instances of kit cells, ties included and taps, fillers, decaps and macros left out,
and is at most 25%. Data flows west to east. Lanes 0 and 1 and link A occupy the north half, lanes 2 and 3
and link B the south half, and the parser sits in the middle.

.. list-table:: Placement by region
   :header-rows: 1

   * - Region
     - Place
   * - lane lock and gearbox, one stripe per lane
     - west band, about 28 um wide, beside its ``rx`` pins
   * - clock generator and ``rst_n`` synchronizer
     - west edge at mid-height, beside ``clk_ln``
   * - deskew buffers (4 x 32x46, 6.1 x 16.8 um)
     - a column east of the west band, one at each lane's stripe
   * - codeword buffers (4 x 128x64, 8.4 x 33.6 um)
     - flush with the north edge (lanes 0 and 1) and the south edge (lanes 2 and 3)
   * - decoders and descramblers
     - beside their codeword buffers, west of centre
   * - lane merge and parser
     - centre band, between the north and south macros
   * - chunk buffers (4 x 256x64, 16.7 x 42 um)
     - link A's pair flush with the north edge, link B's with the south edge, east of centre
   * - packet builders, FIFOs (2 x 64x64, 8.4 x 28 um), link outputs
     - east, beside their link's pins

Macros keep R0 or MY so that their M4 pins face their logic. They sit on the manufacturing grid
with a 2 um halo, and a channel beside a macro is at least 14 um wide or closed. Soft blockages
keep logic out of channel mouths. Signals route on M2 to M7.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of each rail (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - followpins on the cell rows
   * - M5
     - 0.12
     - 5.4 (1.08 over a macro)
     - joins the rails and each macro's M4 rails
   * - M6
     - 0.288
     - 5.4
     -
   * - M7
     - 0.544
     - 5.4
     - shared with signals
   * - M8, M9
     - 2.0
     - 6.0
     - power alone, 1 um between the rails

For static IR each rail is fed at assumed bump sites on a 50 um staggered pitch, at the nearest
point of one of its M9 straps, and each macro adds 1.5 mW (256x64 and 128x64) or 0.6 mW (32x46
and 64x64) to its Liberty power. At about 71 mW the block draws 100 mA, or some 11 mA a site.
From a point feed the current spreads over the M8 and M9 mesh with a drop of about
I Rs ln(r/r0) / 2 pi, where Rs is the mesh's sheet resistance for one rail (0.401 ohm a square
times pitch over width), r0 is the feed's half width and r the distance to the next site. With
1.6 um straps at 21.6 um (Rs = 5.4 ohm) that term alone came to about 4.6% of the 0.7 V supply,
and with 2 um straps at 6 um (Rs = 1.2 ohm) it is about 1%. The deck allows M8 and M9 no wider
than 2 um and wants 1 um beside a strap that wide. A macro draws its current through its M4
rails, and the core's 5.4 um M5 pitch crossed a 6 um wide regfile with one strap of each rail, so
each macro has M5 straps of its own at 1.08 um, joined to the M6 straps above.

Clock tree
==========

The clock generator is placed as a fixed group near the ``clk_ln`` pin. The divider is clocked
from the root mux output on a short net that the tree builder does not balance, so the root mux,
the divider's clock-to-output delay and the bypass mux are the only extra stages of the divided
clocks. The clk_ln register tree hangs below that tap, and its balancing delay is added on that
branch alone, to a window from the clk_h insertion delay less 80 ps up to 350 ps. The clock
wires run on M5 and above. The SRAM clock pins are taken off the macro tree and hung on the
register tree as ordinary sinks with their real pin capacitance (25 fF), each on a leaf buffer
sized for it, with delay stages ahead of it where the smallest buffer still leaves the pin early.
Each divider register drives its bypass mux from QN with no gate between them. The tree is built
from SLVT BUFx12 buffers and balanced with the slow corner alone, whose latencies sign-off reads,
and timing is then repaired at both corners, in each mode.

In shift mode the tester strobes ``st_clk`` like any other output, at the registers' mean clock
arrival, while ``st_clk`` follows ``test_clk`` down the clk_q branch, which reaches the pin ahead
of that mean. Delay stages therefore go ahead of the ``st_clk`` port buffer until its input lies
10 ps after the later of the clk_h and clk_q mean arrivals at the slow corner. The status outputs
then leave behind ``st_clk``, and hold repair in functional mode keeps them there.

.. list-table:: Clock tree targets (SS and FF, both modes)
   :header-rows: 1

   * - Figure
     - Target
   * - insertion delay from the ``clk_ln`` pin, clk_ln
     - at most 350 ps
   * - insertion delay from the ``clk_ln`` pin, clk_h and clk_q
     - at most 420 ps
   * - skew within each domain
     - at most 80 ps
   * - skew between the sinks of each crossing among clk_ln, clk_h and clk_q
     - at most 80 ps

Release 2.0
===========

Release 2.0 is a new base layout of the release 1.1 design. Change 1 (the lane lock-loss
interrupt) is part of the RTL and the testbench, and ports, pins, pin order, outline, floorplan,
constraints and clock plan are those of release 1.0, whose abstract the release keeps. Three
things change in the layout: spare cells are designed in, the scan chains follow the clock tree,
and hold has a margin for flat chip timing.

Spare cells
-----------

Spare groups stand on a staggered grid over the standard-cell area, in rows 16 um apart with
groups 32 um apart along a row and every other row shifted by 16 um. The 16 um Manhattan
diamonds around the sites then cover the plane and leave 4 um for legalization. A site under a
macro, a halo or a channel-mouth blockage moves its group to the nearest free place, and a site
more than half off the core is dropped.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cell
     - Count
   * - NAND2, NOR2, inverter
     - 2 each
   * - AOI22, OAI22, XOR2
     - 1 each
   * - BUFx4
     - 1
   * - BUFx2 (the hold repair's buffer)
     - 2
   * - SDFHx1 (the design's register cell)
     - 2
   * - tie-low cell, which holds every input of the group
     - 1

The groups are placed after global placement, legalized with the logic and then fixed. Every
output is open. The spares join no clock tree, scan chain or repair. A check after they are
fixed adds a group wherever a point of the standard-cell area lies more than 20 um (Manhattan)
from a spare of any kind, and the same check runs on the final database. A later metal-only
change uses these cells.

Scan order
----------

The 16 chains keep their ports, their clocks and their balanced lengths. After the tree is built
and before hold repair they are ordered again: within a chain's clock, the flops are grouped by
the leaf buffer that clocks them, each group is walked by placement, and the groups follow one
another along the leaves. A hop then crosses leaves only between groups, and where the wire
allows it runs from a later-clocked leaf to an earlier one, which needs no hold buffer, since
shift has a 10 ns period. Each chain starts on its clock's earliest leaf near its ``scan_in`` pin,
and no chain ends on a synchronizer's first stage.

Hold margin
-----------

Hold inside a block reads 4 to 6 ps worse in flat chip timing than in the block alone, so after
extraction the worst hold slack must be at least +6 ps in both modes at SS, TT and FF. The flow
keeps its repair margins, and a stage on the routed database repairs the endpoints below +6 ps
with extracted parasitics, one corner at a time. It routes its nets with every other net held,
clock nets included, since the incremental router otherwise moves neighbouring wires and clock
trunks. After each round all three corners are extracted again and both modes timed at every
corner, and the stage repeats on what is still short, for at most three rounds.

.. list-table:: Release 2.0 budgets
   :header-rows: 1

   * - Figure
     - Budget
     - Release 1.0 / 1.1
   * - worst hold slack, extracted, func and shift, SS/TT/FF
     - at least +6 ps
     - +2.9 ps / +2.9 ps
   * - worst setup slack, func, SS
     - at least +30 ps
     - +43.0 ps / +42.9 ps
   * - power at the workload, spares included
     - at most 70.94 mW
     - 70.94 mW (release 1.1)
   * - cell area
     - release 1.1's 10,366.6 um2 plus the spares
     - 10,362.9 / 10,366.6 um2
   * - hold buffers on hops inside chains
     - at most 300
     - 1,933 (release 1.0)
   * - hold buffers in all, the post-route stage included
     - at most 4,000
     - 5,218 (release 1.0)

The crossing class of hold buffers between clk_ln and the divided clocks and the SRAM input
class follow from the insertion limits and the macros' 50 ps hold time, and are left as the tree
gives them.
