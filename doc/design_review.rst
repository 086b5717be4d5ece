=========================
cheonan-css design review
=========================

The plan was checked against the requirements before design work by working concrete cases
through it: ordinary operation at full load, limits, errors and mode changes, and the timing,
area and clock budgets. Each fault that a failing case could show is a row below, with the
change that was made to the specification. Rows R1 to R12 come from the review of the first
plan. Rows D1 to D6 were found later by reading the specification, and each failing case holds
for the specification as it stood before its fix. Rows E1 and E2 come from the review of change 1
after release 1.0 (the lane lock-loss interrupt), made as an ECO on the release's layout, and
rows R2-1 to R2-3 from the review of release 2.0, the base respin with spare cells and the scan
order along the clock tree.

The bench runs are those of the top-level testbench (``+test=`` workload, ready, lock, errors,
params, config, alloc, and resets with two seeds) and of the decoder's unit bench. Rows R9, R11
and R12 are covered by reports on the routed design of run signoff7, the closing run
(runs/signoff7.rst), whose sign-off ended SIGNOFF PASS; the release run release-1.0
(runs/release-1.0.rst) built the same layout and gave the same figures. Row R10 is covered by the cell count of the first synthesis, by unit, in the run records.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` is asserted while link A's FIFO holds 20 words, and only the clk_h side is
       reset. The Gray write pointer jumps by several bits at once, the clk_dsa side goes on
       driving stale words with ``dsa_valid`` high, and after the release the write side sees a
       fill of 103 and stalls.
     - high
     - Each link FIFO is reset by ``rst_n`` or by its link's reset, taken into both sides
       through synchronizers, and each side restarts only after it has seen the other side's
       release. ``valid`` is low while the logic behind the link is in reset.
     - resets, seeds 1 and 2 (``rst_n`` alone with the FIFOs part full, each link reset alone
       in mid-packet, a transfer in the first cycle after each reset)
   * - R2
     - ``dsa_ready`` is held low. Link A's FIFO and both of its chunk buffers fill, the next
       left chunks have nowhere to go, and the shared elastic buffer then stops link B as well.
       The lanes cannot be stopped, so all four lose data within about 0.3 us.
     - high
     - At each line start, a link whose next chunk buffer is busy discards that line and counts
       it, while the other link goes on, and the elastic buffer does not wait for one link. The
       specification gives the ready-low time that loses no line.
     - ready (ready low on one link for one, two and ten line times, the other link checked word
       for word)
   * - R3
     - Lane 2 loses block lock and stops writing. The other deskew buffers overflow within about
       58 ns, and after relock in mid-frame nothing realigns, so each later codeword straddles
       two frames. An uncorrectable codeword over an MTP header can turn a slot count of 20 into
       a legal 36, one over a picture parameter set can apply a wrong chunk size, and about 3% of
       patterns beyond two symbol errors are miscorrected without a tag.
     - high
     - One resynchronization procedure flushes deskew and the partial frames, makes the parser
       hunt for the MTP header again and both links discard to the next slice row start, and
       realigns on the next frame marker with all lanes locked. MTP headers are used only when
       untagged and legal. Configuration packets carry a CRC-16 and are rejected when tagged.
       Chunk headers carry the line start and slice index.
     - lock (lock loss and relock on each lane), errors (uncorrectable codewords over an MTP
       header and over a picture parameter set, a miscorrected parameter set caught by its CRC)
   * - R4
     - A picture of 3,840 pixels at 10 bits per pixel in two slices gives link A 2,400 bytes a
       line, more than a 2,048-byte chunk buffer. Three slices split two to one give link A
       19.2 Gbit/s against 16, and a chunk size or slice count of zero keeps a line from ever
       ending.
     - medium
     - Only an even slice count from 2 to 16, a nonzero chunk size and slice height, and at most
       2,048 bytes per link per line are accepted. Any other parameter set is a configuration
       error, and its picture is dropped on both links.
     - params (2,048 and 2,049 bytes per link per line, 1, 2 and 3 slices, zero chunk size and
       slice height)
   * - R5
     - With a synchronous divider reset, the divider stops while ``rst_n`` is held, so no clk_h
       or clk_q register sees an edge in reset and none is reset. With no divider reset at all,
       Icarus keeps the divider at X, and the four-state and divider-phase simulations fail.
     - medium
     - The divider gets a defined state in reset and runs before the clk_h and clk_q resets
       release. These resets are held for three clk_q cycles of running clocks and released on
       the clk_ln edge at which both divided clocks rise. The minimum reset length follows from
       this sequence. The divider's asynchronous reset of the first fix was replaced under D6.
     - resets, seeds 1 and 2 (``rst_n`` at its minimum length from a random start state), the
       divider-phase simulation after reset and after shift
   * - R6
     - At ``RS_PAR`` = 3 a decoder reads out a frame's 5,000 data bits in about 170 cycles,
       about 30 bits a cycle, while the lane merge forwards 24 bits per lane per clk_h cycle and
       the parser cannot stall. About 1,000 bits per lane are lost in every frame.
     - high
     - The lane merge paces each decoder's read-out with a ready signal, at most 2.4 symbols a
       cycle. Read-out then takes about 208 of the 220 cycles of a frame, the codeword buffer
       peaks at 90 of its 128 rows, and the 9-cycle latency bound still holds.
     - workload (36 slots at full line rate, each delivered byte checked, assertions on codeword
       buffer overflow and on the 9-cycle latency), decoder unit bench (latency with random
       output ready, error counts)
   * - R7
     - The fakeregfile_64x64 macro holds 64 data bits, but a link word also needs keep, last and
       mark. A packet of 1,926 bytes ends in a word with 6 valid bytes, and nothing carries that
       count across the crossing.
     - high
     - Each link FIFO keeps last, mark and the valid-byte count in a 64-entry flop array
       addressed by the macro's pointers.
     - params (last words of 1 to 8 valid bytes), errors (marked and unmarked slices)
   * - R8
     - An uncorrectable codeword on lane 2 tags its symbols, but the lane merge, slot
       compaction, elastic buffer and chunk buffers have no tag field, so no slice is marked.
     - medium
     - A tag bit goes with each lane symbol into the merge, each time slot through the parser
       and each elastic buffer word, and a mark per slice is kept beside each line buffer and
       handed to the packet builder at the swap.
     - errors (an uncorrectable codeword on each lane in turn, with the marks checked on exactly
       the slices that received its symbols)
   * - R9
     - At SS the divided clocks pass the root mux, the divider's clock-to-output and the bypass
       mux (about 150 ps) and a die-wide clk_h tree (about 200 ps), against about 135 ps for
       the west-band clk_ln tree. Delay added at the clk_ln root also delays the divider, so
       210 ps of crossing skew remain and clk_h passes 420 ps of insertion delay.
     - high
     - The divider is clocked from the root mux output on a short net that the tree builder
       does not balance, and the balancing delay goes on the clk_ln register branch alone, to a
       window of about 265 to 350 ps.
     - crossing skew report at every crossing flop pair and insertion delay report, at SS and FF,
       after clock tree synthesis and on the routed design: ``make check-clock`` on run
       signoff7's final database (``handoff/clock_skew.txt``), insertion 341 / 395 / 401 ps on
       clk_ln / clk_h / clk_q at SS, register crossings from clk_ln into clk_h and clk_q 50 to
       69 ps at SS
   * - R10
     - The planned split leaves out deskew, descramblers, lane merge, FIFO pointers, outputs and
       status (about 5,500 instances) and the hold buffers at SRAM inputs, so the first
       synthesis can land above 50,000 instances at ``RS_PAR`` = 3, its lowest value. A reset on
       every register would also add a gate to each D path.
     - medium
     - The estimate is made unit by unit, and only control registers are reset. ``RS_PAR`` is
       raised only if the count at 3 is below 50,000, and otherwise the planned size is
       corrected.
     - first synthesis count by unit in the run records, with the ``RS_PAR`` decision
   * - R11
     - clk_q exists only inside the block, so a 1.9 ns output delay on clk_q refers to an edge
       that the controller never sees, and the controller cannot tell which of four clk_ln
       edges opens a clk_q cycle.
     - medium
     - clk_q is forwarded on ``st_clk``, a generated clock on that port, and the status outputs
       are timed against it at the pin.
     - sign-off timing of the status outputs against ``st_clk`` at SS, TT and FF in run
       signoff7 (slack check passed); ``make worst-paths`` on its final database gives the worst
       status output +1,348.3 ps of setup at SS and +16.1 ps of hold at FF
       (``runs/worst_paths_signoff7.txt``)
   * - R12
     - A 25 fF macro clock pin hung on a leaf balanced for 11.5 fF slows that leaf by 45 to
       60 ps after balancing, which takes most of the 80 ps skew budget and worsens the SRAM's
       fixed 50 ps hold.
     - low
     - The SRAM clock pins join the register tree as sinks with their real capacitance, each on
       a leaf buffer sized for it, and the tree is balanced with them in place.
     - skew report including the macro clock pins (``make check-clock``, run signoff7: clk_h
       54 ps at SS with its 22 macro clock pins, 47 ps without; clk_dsa and clk_dsb 22 and
       23 ps with their FIFO's read clock), and hold at the SRAM inputs at every corner in
       sign-off timing of run signoff7 (slack check passed)
   * - D1
     - A chunk header inside an uncorrectable codeword reads slice index 7 where 1 was due, and
       a length of 3,000 bytes where 600 were due. The parser took both from the header, so
       the chunk went to link B and its length swallowed the next chunks of the line.
     - high
     - The parser takes the expected slice index and length from the active parameters. A
       tagged or inconsistent header inside a line is taken as the expected chunk, kept in place
       and marked. Chunk headers carry a check nibble and the line number modulo 16.
     - errors (uncorrectable codewords over chunk headers and slice data)
   * - D2
     - A slice row of 16 lines loses line 5 on link A. Line 6 is sent, so the DSC decoder gets a
       slice whose bitstream has a gap. A mark raised by a tag in line 5 is dropped at line 6,
       although lines 6 to 15 of that slice decode from the corrupted state.
     - high
     - A mark stays on its slice until the slice row ends. After a lost line a link discards to
       the next slice row start. Chunk headers carry a slice-row-start flag.
     - ready (a line lost at line N and the discard to the next row start), errors (marks over
       the rest of a slice row)
   * - D3
     - The last line of a picture waits in a chunk buffer behind a low ``dsa_ready`` while the
       next picture starts with a new chunk size and virtual channel. The packet builder read the
       active values, so the waiting line left with the new word count and virtual channel.
     - medium
     - The word count, slice count, chunk size, virtual channel, data type and slice marks are
       stored with each buffer at the swap, and the packet builder uses only these.
     - config (parameters changed while the last line of the previous picture may wait in a
       buffer)
   * - D4
     - The elastic buffer was sized for one 36-slot burst. An allocation that moves from slots 28
       to 63 to slots 1 to 36 gives 72 stream slots with only the MTP header between them, 36
       words in about 12 clk_q cycles against 24 removed, so the backlog reaches 12 words and a
       buffer of about 8 overflows.
     - high
     - The elastic buffer holds 16 words of 64 bits.
     - alloc (allocation moved from slots 28 to 63 to slots 1 to 36)
   * - D5
     - ``rst_n`` alone empties link A's FIFO after 100 of a packet's 257 words. The DSI
       transmitter, which was not reset, waits for the rest and takes the words of the next
       packet as its continuation.
     - medium
     - The link output keeps a packet-open flag, cleared only by the link's reset or by a word
       with last, and offers an abort word (keep zero, last and mark high) before any new word
       after such a cut.
     - resets, seeds 1 and 2 (``rst_n`` alone in mid-packet, with the abort word checked)
   * - D6
     - ``rst_n`` falls during the high phase of clk_q, and the divider's asynchronous reset ends
       the ``st_clk`` pulse a fraction of a clk_ln period after it began. The asynchronous clear
       of the reset synchronizers also lets the reset assert at any time in running clk_h and
       clk_q logic, between the launch and the capture of a crossing.
     - high
     - The reset synchronizers have no clear, so assertion is synchronous as well. The divider is
       loaded with (0,0) synchronously on clk_ln and held there, and no clock pulse is shortened
       below one clk_ln period.
     - resets, seeds 1 and 2 (``rst_n`` at its minimum length at each clk_ln phase of a
       crossing), the divider-phase simulation after reset
   * - E1
     - Change 1 adds six registers beside the status unit and the parser's output stage.
       Stitched into the nearest clk_q chain they give chains of 518, 512 and 512 flops,
       against a release in which the clk_q chains are balanced. The floorplan check that fails
       a spread above one runs on the frozen design only, and every later flop of that chain
       moves six places in the chain table.
     - medium
     - Two new registers go into each of the three clk_q chains, 514 flops each, an even count
       that keeps each chain's polarity.
     - the ECO's final database of run eco1-record2 (runs/eco1.rst), which signed off: the
       scan check of the project's own checks traced 16 of 16 chains of its netlist, clk_q at
       514, 514 and 514 flops with a spread of 0, and shifted a pattern through each; the
       floorplan check on that database balanced the clk_q chains; the chain table of the
       integration notes gives release 1.1's chains; run release-1.1 (runs/release-1.1.rst)
       repeated the scan check and the floorplan check from a clean clone
   * - E2
     - The worst clk_q setup path of release 1.0 (+106.7 ps at SS) is launched on clk_ln by
       ``rst_h``, the divided domains' reset, and reaches ``st_irq`` through a BUFx2 driving
       17.2 fF at 135 ps slew. Resetting the four previous-lock registers and the two enables
       from that net adds 5 to 8 fF, 16 to 26 ps on that stage, and six clk_ln to clk_q
       endpoints.
     - medium
     - The previous-lock registers have no reset, since every interrupt enable is 0 from reset
       to the next picture start. The two enable registers take their reset from a buffer off
       the ``st_irq`` path, and are the only new clk_ln to clk_q endpoints.
     - ``make eco1-timing`` on the ECO's final database of run eco1-record2 (runs/eco1.rst):
       ``st_irq`` +105.0 ps at SS (+106.7 before, launched by ``rst_h`` as before), the
       enables +280.1 and +261.8 ps from ``rst_h``, every new D input +41.0 ps or more of hold
       at FF; the inter-domain skew report of ``check-clock`` on that database counts 256
       clk_ln to clk_q register pairs against 254 at release 1.0, the two enables, within the
       same range (+52 to +69 ps at SS, func); the sign-off's crossings check passed
   * - R2-1
     - Spare groups on a square grid of 20 x 20 um tiles leave each tile corner exactly 20.0 um
       (Manhattan) from the group centres around it, so one site of legalization puts it out
       of reach. A codeword buffer with its halo covers 62% of its edge tile, which then gets no
       group, and the free strip beside it lies 25.6 um from the nearest group. Spares left
       unfixed move further at each later legalization.
     - medium
     - A staggered grid: rows 16 um apart, groups 32 um apart, every other row shifted by 16
       um, so the 16 um diamonds cover the plane with 4 um to spare. A site under a macro, halo
       or channel-mouth blockage moves to the nearest free place. The spares are fixed once
       legalized, and a coverage step right after adds a group wherever a point is beyond 20 um.
     - run spares-trial (runs/spares-trial.rst): 48 grid groups, 14 added by the coverage
       step, worst reach 19.37 um; ``make check-spares`` on the databases after placement and
       after the tree, with ``check-spares-bad`` failing on a removed group and a floating
       input; run respin3 (runs/respin3.rst): ``check-spares`` passed on the final database and
       its twin failed, and the hand-off list names all 930 spares; run respin4
       (runs/respin4.rst): 48 grid groups and 15 added, worst reach 19.40 um, ``check-spares``
       passed on the final database and the hand-off list names all 945 spares
   * - R2-2
     - A post-route hold stage with one open pass per corner fixes decoder 3's SRAM write
       address at FF and routes, then buffers the status outputs at SS and routes, and nothing
       times FF again. The incremental router moves neighbouring wires and clock trunks, and
       release 1.0 lost 7.1 ps between its global-route repair and extraction, more than the
       6 ps margin being bought.
     - high
     - The stage routes its nets with every other net held, clock nets included, extracts all
       three corners again and times both modes at every corner with the clock report after each
       round, and repeats on what is still below +6 ps, for at most three rounds.
     - run hold-stage1 (runs/hold_stage.rst) on release 1.0's routed database: one round, 11
       buffers, the stage's own timing and the sign-off's timing checks at +6.3 ps (func SS)
       and +6.5 ps (FF) in both modes; run respin3 (runs/respin3.rst): one round, 8 buffers on
       7 endpoints routed with 76,344 nets held, +6.02 ps at SS and +6.00 ps at FF after it,
       the clock report passing at every corner and mode in both rounds; run respin4
       (runs/respin4.rst): no endpoint under +6 ps after extraction (+6.99 ps at FF the worst),
       so the stage ran no round
   * - R2-3
     - Release 1.0's 2,101 scan-hop buffers were 1,933 on hops inside chains and 168 on the
       scan ports in shift, which the chain order does not touch. A budget of 400 on the scan
       class then asks an 88% cut of the inside hops, and with the crossings (1,387), the SRAM
       inputs (1,010) and the unbudgeted rest (720) a total of 3,600 left 83 buffers for the
       post-route stage and for the drift of hundreds per class between runs.
     - medium
     - A budget by class: hops inside chains at most 300, scan ports, crossings, SRAM inputs and
       the rest as the tree gives them, the post-route stage counted, at most 4,000 in all. Each
       chain starts on its clock's earliest leaf near its ``scan_in`` pin, and the report counts
       every session.
     - run scanorder2 (runs/scan_order.rst): ``make hold-buffers`` after the tree and global
       route gave 66 buffers on hops inside chains (2,019 with the old order) and 3,492 in all
       (5,422); ``check-scan`` shifted all 16 chains of its netlist; run respin3
       (runs/respin3.rst): every session counted, the post-route stage included, 63 on hops
       inside chains and 3,518 in all, ``check-scan`` 16 of 16 chains on the final netlist, and
       the functional fan-in unchanged by the order (run respin2's order, which cut chain ends at
       shared buffers, changed 39 pins and failed the sign-off's equivalence check); run respin4
       (runs/respin4.rst): 65 on hops inside chains and 3,767 in all, 574 of them on the link
       outputs in shift mode at FF, ``check-scan`` 16 of 16 chains, 10,300 functional pins
       unchanged
