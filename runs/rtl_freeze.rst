==========
RTL freeze
==========

The RTL is frozen at commit a3f884d, the last commit that changed ``rtl/``. It is the RTL of
runs cts1 and signoff1. A later RTL change needs a reason from a report, a review finding or
a failing test, and names it in its commit message.

The last changes before the freeze came from the clock tree trial: each divider register is a
DFFHQNx2 cell that holds its clock inverted and drives the bypass mux from QN, so that no
inverter sits between the divider and the mux (``rtl/clock_flop.sv``). The divider copies that
start the clk_ln data paths stay registers of their own in the synthesized netlist
(``divider_copy_h`` and ``divider_copy_q`` in ``1_2_yosys.v``); they were not merged with the
divider.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 2f6922e
     - ``rtl/lane_merge.sv``: the lane byte and tag buffers are packed arrays
     - The rtl check of run signoff2 found 45 lane merge registers different and 54 unmatched.
       The flow's synthesis had joined the four lane words of each unpacked buffer into two
       memory words of double width, so a register name held other lanes than the RTL's. The
       logic is unchanged, and the bench of the sign-off command passed 15 of 15 on it.
   * - 1e83d46
     - ``rtl/parser_packets.sv``, ``parser_output.sv``, ``parser_framing.sv``,
       ``stream_parser.sv``, ``slice_steer.sv``, ``cheonan_css.sv``: the parser takes every word
       in one pass, and ``pay_drop`` is marked per slot (Parser passes, in the plan)
     - The burst run of the bench failed: the parser dropped words when picture starts,
       discards and parameter sets came closer than its two held words could absorb.

From 2f6922e the floorplan no longer derives the outline from the synthesized area. The die and
core below are fixed in the flow's configuration.

Die outline
-----------

The floorplan of runs cts1 and signoff1 sizes the core for 56% starting utilization of cells and macros,
with an aspect ratio of 0.8 and a 2 um margin, from the synthesized netlist of the frozen RTL.
Read from its floorplan database:

.. list-table:: Outline at 56% starting utilization
   :header-rows: 1

   * - Figure
     - Value
   * - die width
     - 178.548 um
   * - die height
     - 143.638 um
   * - die_area_um2
     - 25,646.3
   * - core
     - 174.474 x 139.320 um, from (2.052, 2.160) to (176.526, 141.480)
   * - core area
     - 24,307.7 um2
   * - macro area (14 macros)
     - 4,809.3 um2

Parser passes
-------------

The burst run failed at 99f13db. The parser ended a pass early before a picture start or a
discard that followed delivered slots of its word, before a picture start in the word where a
parameter set ended and in the word after it, and before a second configuration packet of one
kind. It held the rest of the word and one word behind it, and dropped the next word when a
third early end came before a word without stream slots. Each drop counted as an MTP framing
loss and restarted packet parsing. Pictures of one line of two 1-byte chunks need two passes
for every word, which no depth of holding keeps up with.

From 1e83d46 every word is parsed in one pass and no word is held. Picture starts and discards
are marked on their slots (``pay_drop`` is now one bit per slot). The configuration outputs hold
from the first picture start or discard of a word on, and steering keeps the configuration of the
word before for the slots ahead of it and stores with each line the configuration of its last
slot. A parameter set is checked in the pass where it ends: one CRC-16 check for each of the six
slots, on the two stream slots before it, so a picture start later in the same word sees the new
pending parameters. Two vendor packets are captured per word. The overflow count into
``mtp_error_count`` is gone.

.. list-table:: Before and after (placement at SS with placement parasitics and ideal clocks)
   :header-rows: 1

   * - Figure
     - 99f13db
     - 1e83d46
   * - bench runs passed
     - 9 of 10 (burst fails)
     - 10 of 10
   * - synthesized cells, whole block
     - 71,108
     - 72,137
   * - synthesized cells, parser (framing, packets, output with their CRC checks)
     - 13,268
     - 14,119
   * - synthesized cells, steering
     - 8,514
     - 8,781
   * - worst setup slack, parser register to register on clk_q, placed
     - +384 ps
     - +341 ps
   * - worst setup slack, clk_q endpoints, placed
     - +241 ps
     - +233 ps
   * - line and branch coverage
     - 99.4%, 97.5% (signoff4)
     - 99.4%, 97.2%
   * - mutants caught, all modules and control
     - 28 of 30, 18 of 20 (signoff4)
     - 27 of 30, 18 of 20

The 99f13db figures at placement were not measured on a placement of 99f13db itself. The parser
figure was read from an earlier placed database of the same parser and steering RTL, and the
clk_q figure is the one that the signoff4 record gives for the synthesis of 40187c0, whose RTL
is that of 99f13db. The new placement gave -49 ps on clk_h at a
decoder error counter (``u_decoder3/uncorr_count[3]``), whose logic did not change; earlier
placements gave +62 ps (signoff4) and +10 ps on the same kind of endpoint, and the repair
sessions of the clock tree stage, which did not run here, are the ones that close clk_h. The
steering paths through the new configuration selection kept +177 ps at placement.

The sign-off command's bench, coverage and mutant checks passed on 1e83d46, with the decoder unit
bench's four runs. Branch coverage fell because the parse no longer runs through slots that an
early end used to discard: the skip of a short chunk of a picture dropped for invalid parameters
(``own_slots`` of 7 or fewer) is no longer reached, and no bench case sends one. One mutant drawn
anew in steering survived: ``discard_d`` held low in the logic of ``fill_buf_d`` at a discarded
line start. It changes ``fill_buf_d`` only while no line is open, and the next line that opens
sets ``fill_buf_d`` again, so no output shows it. It took the place of a meta register mutant
that the config run caught. Timing after the clock tree and routing was not run.

