==========================
cheonan-css verification
==========================

cheonan-css is verified against a reference model written in Python from the design plan. The
model generates the four lanes of each test case, and a bit-exact model of the receive path then
turns those lanes into the link words, packets and counts that the block must produce. The
top-level testbench drives the lanes into the block, once per run, and compares what leaves the
links and the status outputs with the case files. The Reed-Solomon decoder also has a unit bench
of its own.

Reference model
===============

The model lives in ``model/`` and uses the Python 3.11 standard library and numpy.

.. list-table:: Model files
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``frame.py``
     - Line, block, frame and slot constants, bit ordering, packet and MTP header encoding
   * - ``rs.py``
     - GF(2^10) arithmetic, RS(254,250) encoder, and the decoder's decision rules of the design
       plan (section FEC frame), including the position test
   * - ``codes.py``
     - CRC-16 of configuration and DSI packets, DSI header ECC, and the frame scrambler
   * - ``transmit.py``
     - Stream generator and lane encoder
   * - ``receive.py``
     - Receive path from lane words to link words
   * - ``make_cases.py``
     - Case definitions, case files, and the cross-check of generator and receive model
   * - ``test_model.py``
     - Unit tests of the model itself

Transmit side
-------------

The generator builds the stream as a list of time slots. A picture starts with a picture
parameter set and a vendor data packet, followed by its lines. Each line is its chunks in slice
order and back to back, each chunk a header slot with line number, flags, slice index, length
and check, followed by random payload bytes padded to whole slots. Stuffing slots are added only
between lines. The stream is placed into the allocated slots of consecutive MTPs, each MTP
header carrying the allocation of its own MTP, and idle slots are zero. An allocation can move
at a chosen MTP.

Slot bytes are striped over the four lanes, scrambled per frame and lane, and encoded as two
interleaved RS(254,250) codewords into 512-symbol frames of 40 blocks with sync headers. Each
lane is delayed by its own skew of 0 to 540 bits (40 ns) and cut into 12-bit lane words.

Errors are injected at the symbol level after encoding, and sync headers can be replaced by
invalid ones. Further errors that only make a codeword uncorrectable go into its four parity
symbols, so that they change no data. A miscorrecting pattern is found by search: one error in
the target symbol and two more, chosen at random until the decoder finds a false one- or
two-symbol solution whose corrections, like the two extra errors, fall on parity or idle slots.

Faults of the transmitter itself go into the stream with no symbol error: an MTP header with a
right sync and a wrong check, a line without its row start flag, a line that is never sent, a
stray chunk header between lines, and a chunk header inside a line that carries another slice
index with its line number, length and check right.

Every line must leave its link buffer in time while ``ready`` is high. The generator therefore
adds stuffing before a line where needed, so that a line ends no sooner than the previous line's
packet can be sent (4 ns a word plus 20 ns), and starts no sooner than the packet of the line
before that has been sent plus 100 ns.

Receive side
------------

The receive model follows the units of the design plan and is untimed. Lane words are unpacked
into bits, and each lane runs block lock and the gearbox header by header. Deskew pairs the
lanes' frames, the decoder applies the decision rules to each codeword and tags every data symbol
of an uncorrectable one, and the descrambler and lane merge form tagged time slots. MTP framing,
the stream parser with its configuration and error rules, steering and the packet builder then
give the link words. Every count of the status outputs except lock is kept.

Where the design plan and the interface description leave a choice, the model takes the rules
below. Each case is built so that its expected outputs do not depend on the choices marked as
timing.

.. list-table:: Rules of the model
   :header-rows: 1
   :widths: 26 58 16

   * - Topic
     - Rule
     - Kind
   * - Hunting
     - Candidates are tested in order of bit position, and lock is declared on the eighth valid
       header in a row. Blocks are delivered from the next header on.
     - timing
   * - Lock loss
     - The fourth error loses lock, and the header one block later at the same offset is tested
       next, so a lane whose headers are clean again relocks after eight blocks.
     - timing
   * - Gearbox
     - A frame starts at a control block after lock. A control block at any other place is a
       framing error and starts a new frame there. A data block where the control block is due
       is a framing error, and framing waits for the next control block. Blocks with an invalid
       header inside a locked frame are delivered as received, and the decoder judges their
       symbols.
     - rule
   * - Deskew
     - After all four lanes are locked, deskew aligns on the first frame whose markers on every
       lane come after that moment and lie within 64 lane words of each other. A
       resynchronization keeps the frames that were complete on all four lanes before its trigger.
     - timing
   * - MTP hunt
     - One candidate is followed at a time. The confirming header's allocation applies to its
       own MTP, and the candidate's MTP is not used. A tagged header neither counts as a miss
       nor clears one, and an untagged header with a right sync and check but an illegal
       allocation clears the miss count and keeps the allocation.
     - rule
   * - Configuration header
     - Recognized by type and length alone (type 5 with 10 bytes, type 6 with 6 bytes). Any
       other length of these types is a header error.
     - rule
   * - Invalid parameters
     - While the active parameters are invalid (before the first accepted set, or in a dropped
       picture), every untagged chunk packet with a right check is discarded with the payload
       length of its header, and no lines are counted as lost. In skip mode a line start is
       then clean at any length.
     - rule
   * - Lost lines
     - After lost lines the parser takes the line number of the header that it found, and the
       slice row position is unknown until the next header with the row start flag.
     - rule
   * - Resynchronization in a packet
     - A configuration packet cut by a resynchronization is dropped and not counted.
     - rule
   * - Link words
     - Bytes of the last word outside ``keep`` are zero.
     - rule

The receive model counts corrected and uncorrectable codewords only in frames that deskew
delivers. Cases put no error near a resynchronization or in the first frames, where the block
may decode a frame that the model does not.

Cross-check
-----------

``make_cases.py`` compares the receive model's output with the generator's intent for every case.
Each unmarked slice that a link delivers must equal the payload that was sent, and the count of
delivered lines, resynchronizations and configuration errors must equal the figures that the
case intends. A case without injected errors must deliver every line of its valid pictures with
no mark. A case that fails this check is not written.

Test plan
=========

Each run of the top-level testbench reads the case of the same name. The findings are those of
the design review, rows R1 to R8 and D1 to D6. Rows R9 to R12 are covered by reports on the
layout and by the first synthesis.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it shows
     - Findings
   * - workload
     - Sustained traffic at 36 of 64 slots, four slices of 1,024 bytes, two pictures of 15
       lines with nearly no blanking, lanes skewed by 0, 180, 360 and 540 bits. Every word is
       checked, and the delivered compressed payload is printed as ``FIGURE stream_gbps``. The
       case carries 28.65 Gbit/s of payload between its first and last chunk.
     - R6 (read-out pacing and codeword buffer), R7 (last words of 6 bytes)
   * - ready
     - Five pictures of eight lines in slice rows of four, with stuffing between lines so that a
       short stall loses nothing. The bench holds ``dsa_ready`` low for half the margin of a line,
       and for one, two and ten line times, while link B is checked word for word. A lost line
       must be followed by discarded lines up to the next slice row start. After the link A
       stalls begin, link B takes a word on only one edge in four for eight line times, so that
       its FIFO stays full while its read pointer steps through every value and lines are lost
       inside slice rows.
     - R2, D2 (lost line at line N and discard to the row start)
   * - lock
     - Four invalid sync headers in a row on each lane in turn, each in a stretch of stuffing six
       or seven frames long, with relock and realignment in frames of alternate parity. After
       each loss the links discard to the next slice row start. In one line of each alignment,
       three of six MTP headers in a row, every other one, have a wrong check and another legal
       allocation, which the block ignores. Two MTP headers with a wrong check in a row between two lines of a row lose
       MTP framing, which counts as a resynchronization, and the rest of that row is discarded.
       In one frame near the end, each lane carries an invalid header in place of its control
       block, and the frame goes on.
     - R3 (lock loss and relock on each lane, MTP framing lost and found again)
   * - errors
     - Correctable codewords with one and two symbol errors, an uncorrectable codeword on each
       lane in turn, over an MTP header, over a chunk header inside a line and over a line start,
       a parameter set under uncorrectable codewords and one that is miscorrected, MTP headers
       with a wrong check, chunk headers inside a line whose slice index alone is wrong, and
       faults of the transmitter between lines (table below).
     - R3, R7 (marked and unmarked slices), R8, D1, D2 (marks over the rest of a slice row, lines
       lost at the parser)
   * - params
     - Pictures with 2,048 and 2,049 bytes per link per line, 1, 2, 3, 6 and 16 slices, zero
       chunk size, zero slice height, and chunk sizes that end packets in words of 1 to 8 valid
       bytes.
     - R4, R7
   * - config
     - A new chunk size and virtual channel at a picture start while the last line of the
       previous picture is still being sent, and a parameter set that arrives during a picture
       and applies only at the next one.
     - D3
   * - alloc
     - The allocation moves from slots 28 to 63 to slots 1 to 36 inside a line of 1,024-byte
       chunks, giving 72 stream slots with only an MTP header between them.
     - D4
   * - burst
     - Pictures of one line of two 1-byte chunks. Six groups of a parameter set, a picture, a
       line without its row start flag and the next picture lie early in bursts of 72 stream
       slots, from an allocation that alternates between slots 28 to 63 and 1 to 36. Six
       groups fill such a burst with a parameter set, a picture, 13 lines that each skip a line
       number and the next picture. Six more groups end a few slots before two MTP headers with
       a wrong check, and the first stream word after the new MTP lock carries a parameter set,
       a picture and three lost lines. Each group starts at its own place modulo six slots.
     - parser passes (below)
   * - passes
     - Pictures dropped for invalid parameters with chunks of 1 to 28 bytes, two parameter sets
       in one word with either or neither rejected, two vendor packets in one word likewise,
       and a vendor packet between two dropped pictures. Each word pattern is repeated at all
       six places modulo six slots, and a picture start follows right behind it. Parameter
       sets of 10, 12 and 14 slices at the chunk size limit and one byte over it. Pictures of
       two slices and 2 to 5 lines with chunks of 2 to 4 bytes, each followed by a picture of 4
       to 16 slices whose parameter set and vendor packet come before the last line. That line
       lacks its slice row start flag and is discarded on both links, and the next picture
       starts right behind it, so that the discard mark and the picture start share a parser
       word at each of its six places. After a rejected parameter set and a dropped picture
       start, twelve clean chunk headers with random line numbers, flags and lengths of 0 to
       4,095 bytes, six of them with the picture start flag but no picture start, each passed
       over by its length and not counted. Inside pictures of 2 to 6 slices and chunks of 8 to
       67 bytes, a rejected parameter set and a clean chunk header with the picture start flag
       but no line start between lines 3 and 4, which is skipped slot by slot, so that lines 4
       to 7 leave on both links.
     - R4 (chunk size limit), parser passes (below), lost lines counted on each link, invalid
       parameters and picture start (parser rules)
   * - resets, seeds 1 and 2
     - 26 pictures of two lines, each with its own parameter set, long enough for the bench's
       resets: each link reset alone in mid-packet, ``rst_n`` alone with the link FIFOs filled,
       ``rst_n`` alone, and ``rst_n`` with both link resets, each at its minimum length and at a
       different clk_ln phase, with an abort word after a cut packet.
     - R1, R5, D5, D6
   * - lockirq (release 1.1)
     - Lock losses with bit 5 of the interrupt enables off, then set in a vendor packet whose
       picture has not started, then active: one lane falls in mid-picture, two lanes fall in the
       same lane cycle and two in consecutive ``st_clk`` cycles, lane 3 falls with bits 3 and 5
       active so that a lock pulse and a later resynchronization pulse follow, a fall comes in
       the cycle in which another lane's resynchronization is counted, and ``rst_n`` is asserted
       with the lanes locked and bit 5 active. Every ``st_clk`` cycle of ``st_irq`` is compared
       with the model's lock-loss records: a pulse one cycle early or late, a missing one or an
       extra one fails the run. The case and the bench change are part of change 1 and run
       on the patched copy only.
     - change 1 (lane lock-loss interrupt)

.. list-table:: Events of the errors case (picture 0 has slice rows of two lines)
   :header-rows: 1
   :widths: 22 50 28

   * - Place
     - Injected
     - Expected
   * - line 0
     - the header of slice 2 reads slice 1, with line number, length and check right
     - taken as slice 2, slice 2 marked in lines 0 and 1
   * - line 1
     - one symbol error in a codeword of lane 0, two in a codeword of lane 3
     - corrected, data unchanged
   * - line 3
     - two symbol errors in a codeword of lane 2
     - corrected, data unchanged
   * - line 5
     - three of six MTP headers in a row, every other one, with a right sync, a wrong check and
       a legal slot count of 20
     - headers ignored, allocation kept, nothing marked
   * - lines 2, 4, 6, 8
     - an uncorrectable codeword (parity errors only) on lanes 0, 1, 2 and 3, in a frame
       inside the line
     - the slices that received tagged slots are marked in that line and the next
   * - line 10
     - uncorrectable codewords on lanes 2 and 3 that turn an MTP header's slot count of 36
       into a legal 20 with a right check
     - header ignored, allocation kept, slices marked
   * - line 12
     - uncorrectable codewords that turn the header of slice 2 into slice 7 with 3,000 bytes
       and a right check
     - taken as slice 2 with its chunk size, slice marked
   * - line 14
     - an uncorrectable codeword over the line start of a slice row start line
     - line 14 skipped whole, line 15 discarded and counted on both links
   * - next parameter set
     - uncorrectable codewords over its payload but not its header, changing chunk size,
       width and CRC so that the CRC still holds
     - rejected, next picture dropped
   * - later parameter set
     - three symbol errors that the decoder miscorrects, one in the chunk size
     - rejected by its CRC, next picture dropped
   * - picture 5 (four slices, rows of seven lines), line 7
     - sent without its row start flag, after lines 1 to 6 that start at six places modulo six
       slots; the rest of the row is not sent
     - line 7 discarded and counted on both links
   * - picture 5, before line 14
     - the parameter set of picture 6 (two slices), then six stray picture start headers with
       line number 5, at six places modulo six slots
     - headers skipped, line 14 kept with four slices
   * - picture 6 (two chunks of 4 bytes, rows of four lines), six rows
     - line 2 of each row not sent; lines 0, 1 and 3 back to back, with the start of line 1 at
       six places modulo six slots
     - line 3 of each row discarded and counted on both links
   * - picture 6, line 1 of each of the six rows
     - the header of slice 1 reads slice 0, 2, 3, 5, 9 and 15 in turn, with line number, length
       and check right, at six places modulo six slots
     - taken as slice 1, slice 1 marked on link B

The errors case ends with 4 corrected and 12 uncorrectable codewords, 4 configuration errors,
and eight lines discarded on each link.

A chunk header with a wrong slice index alone must arrive untagged and in a slice that is not
yet marked in its row. Changed by symbol errors, it would lie in an uncorrectable codeword, and
the tag would mark the slice whatever the index. The transmitter therefore sends the wrong index
itself, and in picture 0 only in row 0, the one row that no uncorrectable codeword reaches.

The block parses six slots at a time, and which slot of the stream opens a parser word depends
on the frame at which the lanes were aligned, which the model does not fix. A fault whose effect
depends on its place in a parser word is therefore repeated at all six places. MTP headers,
64 slots apart, reach only every other place for one alignment, so the lock case realigns in
frames of both parities and repeats its wrong checks after each realignment.

The parser takes all six slots of a word in one pass (design plan, Parser passes). The burst
case brings picture starts, discards and line starts as densely as the stream allows, up to one
line start every four slots over 64 slots, and its run passes with no word lost. The passes
case reaches the other word patterns of that section. Two parameter sets whose ends share a word
differ in chunk size and slice count, so the line behind them shows which set the picture took,
and the two vendor packets of a word differ in virtual channel and data type. Each chunk of a
picture dropped for invalid parameters is passed over by its own length, one to seven slots in
this case, and every whole slot of its payload reads as a clean vendor packet header, so that a
wrong length starts a vendor packet and counts a configuration error. The faults
``pps_first_of_word``, ``vendor_first_of_word`` and ``short_chunk_skip`` of the sign-off
configuration plant a parser that takes the first of two parameter sets or of two vendor
packets in a word, or passes over a short chunk one slot early. Each fails the passes run, and
no other run.

Steering takes the configuration of the end of a parser pass from the first picture start of the
word, and the configuration of the word before for the slots ahead of it. The passes case puts
a discarded line of two slices and the start of a picture of 4 to 16 slices in one parser word,
at each of the six places, so that a discard mark ahead of a picture start in the same word
shows in link B's lost line count. It also sends chunk headers with the picture start flag that
are no picture start, with invalid parameters and inside a picture. The faults
``start_flag_takes_pending`` and ``configuration_at_discard`` of the sign-off configuration
plant a parser that takes the pending parameters for any header with the flag, and steering
that takes the new configuration from a discard mark. Each fails the passes run in Verilator;
the other runs were not tried with them.

A mutant that holds ``discard_d`` low where steering chooses ``fill_buf_d`` changes no output.
It differs from the design only at a line start that the link discards, and no line is open on
that link there, because a line start first cuts an open line. Every use of ``fill_buf_d`` (the
buffer of a kept slot, the buffer freed at a cut or a discard, the buffer whose line description
is stored) needs an open line, and a line opens only in the branch that sets ``fill_buf_d`` to
the next buffer, which gives the same value in the design and the mutant. The burst case puts
discards in the same word as line starts and just before them at all six places, and the
mutant passes every run.

Case files
==========

Each case is a folder ``tests/cases/<case>/``. Every file starts with the line
``// generated by model/make_cases.py, case <case>``, which ``$readmemh`` skips, followed by one
hexadecimal word per line.

.. list-table:: Files of a case
   :header-rows: 1
   :widths: 20 12 68

   * - File
     - Digits
     - Content
   * - ``lanes.hex``
     - 12
     - One line per clk_ln cycle, line *i* driven during cycle *i* counted from the bench's
       first rising edge of clk_ln: {``rx3_data``, ``rx2_data``, ``rx1_data``, ``rx0_data``},
       lane 0 in the low 12 bits. The lanes run through the reset at the start.
   * - ``dsa.hex``, ``dsb.hex``
     - 19
     - Expected link words of link A and B in order, with ``ready`` always high and no reset:
       {2'b00, mark, last, keep[7:0], data[63:0]}.
   * - ``dsa_packets.hex``, ``dsb_packets.hex``
     - 8
     - One line per expected packet: bits 15:0 words in the packet, bit 16 slice row start,
       bit 17 picture start, bits 27:20 line number within its picture modulo 256.
   * - ``expect.hex``
     - 8
     - Sixteen words, below.

.. list-table:: Words of expect.hex
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - lines in ``lanes.hex``
   * - 1, 2
     - words in ``dsa.hex`` and ``dsb.hex``
   * - 3
     - corrected codewords
   * - 4
     - uncorrectable codewords
   * - 5
     - configuration errors
   * - 6, 7
     - compressed payload bytes on link A and on link B, the sum of the packets' word counts
   * - 8
     - lane cycle in which the header slot of the first delivered line has arrived on all four
       lanes
   * - 9
     - lane cycle after the one in which the last slot of the last delivered line has arrived on
       all four lanes
   * - 10
     - pictures delivered (picture starts with accepted parameters)
   * - 11
     - resynchronizations
   * - 12, 13
     - lines discarded on link A and on link B (``st_lost_a_count``, ``st_lost_b_count``) with
       ``ready`` always high
   * - 14, 15
     - reserved, 0

Bytes of a last word outside ``keep`` are zero in ``dsa.hex`` and ``dsb.hex``. No case carries a
``control.hex``, and the bench takes its stall and reset times from the link traffic and from
words 8 and 9.

Every case starts with seven frames (2.7 us) of stuffing before its first parameter set, which
is longer than block lock (1.7 us), one frame of realignment and the MTP hunt. Every case ends
with at least six frames (2.3 us) of stuffing after its last chunk, so that the last packet has
left both links before the lanes end.

.. list-table:: Cases
   :header-rows: 1
   :widths: 12 12 12 12 12 12 12 16

   * - Case
     - Lane cycles
     - Packets per link
     - Words per link
     - Pictures
     - Resyncs
     - Lost per link
     - Size
   * - workload
     - 44,485
     - 30
     - 7,710
     - 2
     - 0
     - 0
     - 867 KiB
   * - ready
     - 16,325
     - 40
     - 1,320
     - 5
     - 0
     - 0
     - 260 KiB
   * - lock
     - 29,085
     - 14
     - 910
     - 1
     - 5
     - 10
     - 405 KiB
   * - errors
     - 27,321
     - 39
     - 2,920
     - 5
     - 0
     - 8
     - 462 KiB
   * - params
     - 15,445
     - 23
     - 1,067
     - 12
     - 0
     - 0
     - 239 KiB
   * - config
     - 13,685
     - 9
     - 1,417
     - 3
     - 0
     - 0
     - 230 KiB
   * - alloc
     - 11,045
     - 4
     - 1,028
     - 1
     - 0
     - 0
     - 181 KiB
   * - burst
     - 10,165
     - 42
     - 42
     - 42
     - 6
     - 108
     - 132 KiB
   * - passes
     - 33,925
     - 158
     - 1,114
     - 70
     - 0
     - 12
     - 477 KiB
   * - resets
     - 24,677
     - 52
     - 3,380
     - 26
     - 0
     - 0
     - 447 KiB

The twelve runs drive about 289,000 clk_ln cycles of lanes in all, the resets case twice.

Regeneration
============

The cases are regenerated from the repository root with ``python3 model/make_cases.py``, which
writes every case, or ``python3 model/make_cases.py errors lock`` for some of them. Each case uses
fixed seeds, so the files are identical on every run. ``python3 model/make_cases.py --check``
builds every case in memory, compares it with the committed files, and exits with status 1 and
the names of the stale files when any differs. The command also prints, for each case, its cycles,
size, packets, counts and payload rate. A case over 1 MiB is refused.

The unit tests of the model run with ``python3 -m unittest`` in ``model/`` and take about one
second. ``make ci-model`` runs them and ``make_cases.py --check``, and ``make ci`` includes it.

.. list-table:: Unit tests
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Checks
   * - Reed-Solomon
     - generator roots, a primitive field, round trips with 0, 1 and 2 symbol errors at random
       and at edge positions, and a miscorrection rate of 2.0 to 4.5% for random three-symbol
       patterns (3.06% expected from the count of decodable syndromes), each miscorrection
       landing on another codeword
   * - CRC and ECC
     - CRC-16 check value 16'h6F91 for the ASCII string "123456789", zero residue over data
       with its CRC appended, agreement with a bit-serial division, ECC bytes 8'h36 for the
       header bytes 05 11 00 and 8'h1C for 05 29 00, and single-error correction with
       double-error detection over the 24 header bits
   * - Scrambler
     - period of 2^23-1 of the state sequence, and the lane keys
   * - Link
     - link words, ``keep``, ``last`` and ``mark`` of a short packet, a short stream from lanes
       to link words, MTP headers with a wrong check: one inside a line is ignored, and two
       in a row lose MTP framing once, and a chunk header inside a line with a wrong slice index
       alone, whose slice is delivered and marked to the end of its slice row
   * - Lane framing
     - a data block where the control block is due is a framing error, and the next frame
       starts at the next control block; a control block in mid-frame is a framing error and
       starts a frame there
