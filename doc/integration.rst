=================
Integration notes
=================

``mfec`` is one flat hard block with its long edges north and south. Its outline is given in
*Muskingum-FEC specification*, section Floorplan, and is fixed at RTL freeze. The ports,
registers and packets are defined in the interface specification (*Muskingum-FEC interface*).
These notes cover what the chip and the far end of the link must provide.

Port sides and budgets
======================

Budgets are external delays, counted from the mean clock arrival at the block's port registers,
with 0 ns as the minimum. Every input meets a register first and every output comes from one.
From release 1.3 the block runs with ``clk`` at 7.5 ns for the 6.4 GBd link (mode ``func``) or at
6.667 ns for the 7.2 GBd link (mode ``func150``), and each ``clk`` budget keeps its share of the
period.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 18 18

   * - Edge
     - Ports
     - Clock
     - 6.4 GBd
     - 7.2 GBd
   * - North
     - ``in_valid``, ``in_data[95:0]``, ``in_ready``
     - ``clk``
     - 3.0 ns in and out
     - 2.667 ns (40%)
   * - West, upper part
     - ``vbus_in[103:0]``
     - ``clk``
     - 3.75 ns in
     - 3.333 ns (50%)
   * - East, upper part
     - ``vbus_out[103:0]``
     - ``clk``
     - 3.75 ns out
     - 3.333 ns (50%)
   * - South
     - ``phy_data[95:0]``, ``phy_sof``
     - ``clk``
     - 2.7 ns out
     - 2.4 ns (36%)
   * - South
     - ``bc_valid``, ``bc_last``, ``bc_data[7:0]``
     - ``bc_clk``
     - 12.0 ns in
     - 12.0 ns in
   * - South
     - ``reg_addr[5:0]``, ``reg_rdata[31:0]``
     - ``clk``
     - 3.75 ns in and out
     - 3.333 ns (50%)
   * - South
     - ``clk``, ``rst_n``, ``bc_clk``, ``bc_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     -
     -
     -

``clk`` is the PHY word clock (7.5 or 6.667 ns), and ``bc_clk`` (26.667 ns at both rates) is
asynchronous to it. The
video bus takes exactly two ``clk`` cycles through the block and has no reset, so it keeps running
through a reset of the encoder.

Hand-off views
==============

``make views`` writes the hand-off views of the routed block into ``build/views/`` and checks them
(``build/views/views_check.txt``). Scratch files stay in ``build/views/work/`` and are not part of
the hand-off.

Release 1.3.2 is a new layout of the function of releases 1.1 and 1.2, with the gearbox's escape
match mended, closed for both link rates, with a clock tree whose delay stages keep the size that
the tree builder chose, and with the spare cells of 1.3. It keeps the outline, the pins, their
shapes and the pin order of 1.2, which are those of 1.1. ``make pin-check`` (the routed pin table
against section Pin order) and ``make abstract-check`` (the abstract's outline and every pin
against the text of 1.1's abstract in ``flow/checks/abstract_1.1.txt``, which 1.2 also met) confirm
them in ``make signoff``. What changes in the abstract is its obstructions on Metal5 and TopMetal1,
which it draws shape by shape from the new routing, so a chip that checked its own Metal5 and
TopMetal1 routing against the 1.2 abstract must check it again. Metal1 to Metal4 stay covered over
the whole outline as before. The timing models, the SPEF, the netlists and the SDCs' reference
registers are the new layout's own and replace those of 1.3.1, and mode ``func150`` has its own SDC
and models.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``mfec.gds``
     - Layout, Metal1 to TopMetal1
   * - ``mfec.lef``
     - Abstract (section Abstract)
   * - ``mfec_physical.v``
     - Netlist with every cell, to be timed with ``mfec.spef``
   * - ``mfec.v``
     - Netlist without fill, tap, decap and antenna cells
   * - ``mfec_lvs.v``
     - Netlist with supply connections, for LVS
   * - ``mfec.spef``
     - Parasitics of the routed block (one extraction, max and min alike)
   * - ``mfec_func.sdc``, ``mfec_func150.sdc``, ``mfec_shift.sdc``
     - Constraints of functional mode at 7.5 ns and at 6.667 ns and of shift mode, standalone
   * - ``mfec_func_CORNER_early.lib``, ``mfec_func_CORNER_late.lib``
     - Timing models of functional mode, CORNER is ``slow``, ``typical`` or ``fast``
   * - ``mfec_func150_CORNER_early.lib``, ``mfec_func150_CORNER_late.lib``
     - Timing models of functional mode at 6.667 ns; its arcs equal those of ``func``, since no
       figure of the models depends on the period
   * - ``mfec_shift_CORNER_early.lib``, ``mfec_shift_CORNER_late.lib``
     - Timing models of test mode (scan shift and capture at the shift clock)

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C; the SRAM's
fast view is at -55 C). Setup is timed at the slow corner and hold at the slow and fast corners,
as the block itself is closed (*Muskingum-FEC specification*, section Clocks, resets and modes).

Clocks
------

The chip propagates ``clk`` and ``bc_clk`` through the block's own trees. The block's clock pins
are single sinks with the insertion delays of section Clock (mean ``clk`` arrival 2,830 ps slow and
1,199 ps fast, ``bc_clk`` 946 ps and 404 ps). Every clock-to-output arc of the models starts at the
clock pin and includes that insertion delay, and every setup and hold arc is counted against it,
so the chip adds no latency of its own for the block. The models also give the earliest and latest
arrival at the block's registers, derated, as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of each clock pin, which a chip tree builder can take as the pin's insertion delay.

Constraints
-----------

``mfec_func.sdc`` and ``mfec_shift.sdc`` are the block's own mode constraints with the port
file read in. They read in a bare OpenSTA or OpenROAD session with ``mfec_physical.v``,
``mfec.spef`` and the kit's Liberty files, and they source nothing. The block's sign-off counts
each port budget from the register whose clock arrival lies nearest the mean at the corner being
timed. The delivered SDCs name one register for all corners instead, with ``-reference_pin``:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Clock
     - Reference register
     - Early and late arrival against the sign-off's register
   * - ``clk``
     - ``u_fifo.entry[629]$_DFF_P_/CLK``
     - within 5.8 ps at every corner
   * - ``bc_clk``
     - ``u_messages.entries[2][37]$_DFFE_PP_/CLK``
     - within 0.2 ps at every corner

The register is chosen by ``flow/views/write_sdc.py`` from the arrival of every register at every
corner, so a rebuilt block may name another one. With these SDCs every port's setup and hold slack
agrees with the sign-off's form within 5.9 ps, at each corner and in both modes (check limit 20 ps,
runs/2026-12-22-hand-off-views-1.0.1.rst).

Timing models
-------------

Each mode and corner has an early and a late library. Both hold the same setup and hold arcs and
the same cell ``mfec``. They differ only in the clock-to-output arcs:

- the late library gives the latest clock-to-output of the flat block, for setup at the chip's
  capturing register,
- the early library gives the earliest, for hold there,
- every setup and hold arc is the largest requirement of the flat block.

The tools read them as the minimum and maximum library of one corner, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -corner slow -min mfec_func_slow_early.lib
   read_liberty -corner slow -max mfec_func_slow_late.lib

The block's own derates (5% early and late on cells and nets, as the block was signed off) are
inside every figure of the models: the data paths, the clock insertion and the check arcs. The
chip must therefore leave the block instance out of its own derates, for example
``set_timing_derate -early 1.0 -cell_delay [get_cells u_mfec]`` and the same with ``-late``, and
derate only its own cells and wires up to the block's pins. Clock uncertainty is not in the models
and is set by the chip on its clocks.

The models were written with the block's inputs undriven and 10 fF on every output. A
clock-to-output table gives the flat block's figure at that load plus the pin's own capacitance,
and follows the output buffer's slope at other loads, underated. The clock pins' input slew does
not enter the models, while in the flat block it moves the first tree buffer by a few ps.

The check in ``make views`` instantiates each pair of models in a small top with the chip's
derates and the exemption above, and compares every figure with the flat block at the same corner:
setup, hold, and early and late clock-to-output at every port. A model figure may be pessimistic by
up to 20 ps and never optimistic by more than the 0.01 ps grid of its tables. In the run of
runs/2026-12-22-hand-off-views-1.0.1.rst every figure agreed within 0.01 ps.

Shift mode
----------

The test-mode models time the scan ports against both clocks at the 40 ns shift period. They are
written with ``scan_en`` and ``scan_mode`` left free, so that both pins carry arcs, while the
block's shift-mode sign-off holds them at 1. The figures of the release run
(runs/2026-12-22-release-1.0.1.rst) at the slow and fast corners, in ns, are (largest setup and
hold, earliest and latest clock-to-output):

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Port
     - Clock
     - Setup slow / fast
     - Hold slow / fast
     - Early out slow / fast
     - Late out slow / fast
   * - ``scan_in[6:0]``
     - ``clk``
     - -0.53 / -0.29
     - 1.31 / 0.63
     -
     -
   * - ``scan_in[7]``
     - ``bc_clk``
     - 0.22 / 0.06
     - 0.02 / 0.05
     -
     -
   * - ``scan_out[6:0]``
     - ``clk``
     -
     -
     - 2.20 / 0.98
     - 3.26 / 1.44
   * - ``scan_out[7]``
     - ``bc_clk``
     -
     -
     - 1.20 / 0.51
     - 1.39 / 0.60
   * - ``scan_en``
     - ``clk``
     - 18.04 / 8.06
     - 1.24 / 0.60
     -
     -
   * - ``scan_en``
     - ``bc_clk``
     - 5.47 / 2.43
     - 0.14 / 0.10
     -
     -
   * - ``scan_mode``
     - ``clk``
     - 2.30 / 0.87
     - 1.09 / 0.53
     -
     -
   * - ``scan_mode``
     - ``bc_clk``
     - 1.90 / 0.77
     - -0.07 / -0.01
     -
     -

``scan_en`` reaches the scan enables of the ``clk`` registers through a long chain of buffers, so
it must settle 18.04 ns before a ``clk`` edge at the slow corner. At the 25 MHz shift clock the
tester or the chip's test controller must change ``scan_en`` at least that long before the next
capture or shift edge. ``scan_mode`` is static during a test, and its arcs apply only if it is
changed while the clocks run.

Abstract
--------

``mfec.lef`` is written from OpenROAD's full abstract by ``flow/views/write_abstract.py``:

- Metal1 to Metal4 are covered by obstructions over the whole outline, with an opening at each
  signal pin that runs from the block edge past the pin's inner end and keeps the kit's spacing
  for a wide shape from the pin (0.24 um beside it, 0.21 um past its end). The signal pins are on
  Metal3 on the west and east edges and on Metal4 on the north and south edges, 1.0 x 0.2 um, and
  the chip reaches them along their own layer from outside the block.
- Metal5 is the block's drawn metal, merged, with every reserved track open.
- TopMetal1 is drawn as the block draws it, with the supply pins, and the Via4 cuts near pin
  openings and every TopVia1 cut are kept.
- TopMetal2 is empty.

Chip wires on Metal1 to Metal4 that run 10 um or more along the block edge keep the wide-metal
spacing (0.60 um) from the covering obstruction, which is more than the real metal there needs.

The check reads the abstract as a macro: the reserved-track keep-out on Metal5 (0.31 um, 0.34 um
for wide parts), no shape above TopMetal1, and every signal pin at the edge with no obstruction
of its layer within the minimum spacing. It also reads ``mfec.gds`` with KLayout for TopMetal2
shapes and for Metal5 shapes on the reserved tracks, with the track set of compliance rule 1.

What the chip checks
--------------------

The views cover the block's own timing and geometry. The chip must still:

- fill Metal5, TopMetal1 and TopMetal2 over the block to the density rules (section Density), with
  any Metal5 fill kept off the reserved tracks (section Reserved Metal5 tracks and TopMetal2),
- route its own nets over the block on TopMetal2 and the free Metal5 tracks, and check them with
  the block's GDS in place,
- time hold at chip level with its own clock tree, since the block's hold arcs assume the chip's
  clock arrives at the block pin as its tree delivers it, and the skew between the chip's registers
  and the block's clock pins is the chip's,
- meet each port budget of the table above, which is what the block is closed to. The models give
  the figures of the present database, so a later change of the block is held to the budgets and
  the chip must meet both.

Clock
=====

``clk`` enters on the south edge at its centre, and ``bc_clk`` on the south edge with the
back-channel pins (section Pin order gives the positions). Each pin is the root of a tree that the
flow builds inside the block, so the chip drives each pin as a single clock sink.

The flow's clock report (``build/flow/reports/6_final_clock.txt``, written by ``make``) measures
both trees at the slow and fast corners. For each clock it gives the number of register clock
pins (the SRAMs left out), the least, mean and largest arrival from the clock pin, taken midway
between early and late, and the skew. It also gives the largest distance of a port register from
the mean, against a limit of 3% of the period or 500 ps, whichever is larger, and for each SRAM the
arrival at its clock pin beside the mean of the flops that capture its read data.

The mean arrival is the reference from which the port budgets count. The chip's clock tree takes
the mean arrival of each clock at each corner as the insertion delay of the block's clock pin, so
that the chip's registers on the block's ports are balanced with the block's port registers. In
the database of release 1.3.2 (runs/2026-12-25-release-1.3.2-run.rst) the report gives, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Least
     - Mean
     - Largest
     - Skew
   * - ``clk``
     - slow
     - 5,358
     - 2,626
     - 2,786
     - 2,962
     - 337
   * - ``clk``
     - fast
     - 5,358
     - 1,054
     - 1,123
     - 1,193
     - 140
   * - ``bc_clk``
     - slow
     - 421
     - 853
     - 958
     - 1,002
     - 148
   * - ``bc_clk``
     - fast
     - 421
     - 344
     - 383
     - 398
     - 54

The port registers lie within 160 ps (``clk``) and 31 ps (``bc_clk``) of the mean at the slow
corner. The sign-off reads the same ``clk`` skew, 0.337 ns, and port-register spread, 0.160 ns.

Frames and back channel
=======================

PHY words
---------

``phy_data`` carries 48 PAM4 symbols a cycle as level numbers, already Gray-mapped, with symbol s
on bits [2s+1:2s]. The PHY drives each symbol at the level that its number gives, with no Gray map
of its own. The far end takes each frame from its word 0, which ``phy_sof`` marks, so the link must
bring that mark to the far end with its word (*Muskingum-FEC interface*, sections Frames, Gray map
and Code).

Scrambler alignment
-------------------

Bytes 1 to 719 of every frame are scrambled with PRBS31 (x^31 + x^28 + 1), which restarts at all
ones in every frame. The sequence byte (byte 0 of word 0) and the parity words 60 to 63 are sent in
the clear, and byte 1 takes the first eight PRBS bits, least significant bit first. Replays and
resends are bit-identical copies of their live frame. The far end therefore aligns its descrambler
to word 0 of each frame and keeps no state from one frame to the next. The interface specification
(*Muskingum-FEC interface*, section Scrambler) gives the first bytes of an idle frame, which a
deserializer at bring-up must reproduce.

Fill and escape words
---------------------

The camera side may send any 96-bit word. When the ingress FIFO runs empty the block inserts the
fill word M (twelve bytes of FILL), and a camera word equal to M or to the escape word E (twelve
bytes of FILL XOR 0xFF) is sent behind an E. The payload is one stream of 12-byte words that runs
across frames and starts again at byte 1 of sequence 0 after a restart. The far end's steps to
recover the camera words are given in *Muskingum-FEC interface*, section Fill and escape words.

An escaped word costs a second word on the link, so the payload rate of 11.98 Gb/s holds only while
no camera word equals M or E. FILL resets to 0x00, so every camera word of all zeros or all ones is
escaped. The far end should write a FILL byte that the camera seldom sends twelve times over in one
word, nor its complement, at the times that section Far end allows.

Back-channel packets
--------------------

The chip's back-channel receiver presents each packet as bytes on ``bc_clk``, type byte first, with
``bc_valid`` high on every byte and ``bc_last`` with the last byte. Gaps between bytes are allowed.
ACK and NAK packets are three bytes (type, sequence number, CRC) and WRITE packets seven (type,
register address, four data bytes, CRC). The CRC is CRC-8/SAE-J1850 over the type and payload
bytes, and the block drops every bad packet and counts it in PKT_ERRORS (*Muskingum-FEC interface*,
section Back channel).

- The NAK latency limit of 96 ``clk`` cycles holds when the three bytes of a NAK arrive on
  consecutive ``bc_clk`` cycles, so the receiver should pass the bytes of a NAK without gaps.
- After ``bc_rst_n`` is released the parser drops, without counting, every byte up to and
  including the first ``bc_last``. A receiver that first sends one byte with ``bc_valid`` and
  ``bc_last`` loses no packet, provided that the byte comes after the edge at which the ``bc_clk``
  domain leaves reset (*Muskingum-FEC interface*, section Resets). Without it, the first packet
  after the release is lost.

Far end
=======

The receiver at the other end of the link waits for one sequence number, called expected here,
and must do the following.

- Deliver frames in sequence order, each once, since replays and resends are copies. Keep every
  frame that arrives 1 to 15 ahead of expected, and deliver it once the frames before it have
  arrived. The block replays only a NAKed frame, so every live frame sent after a loss arrives
  ahead. A far end that drops such frames does not regain the link rate after a loss.
- Classify every frame that decodes by d = (seq - expected) mod 256 and answer it as in the table
  below. The split S between frames ahead and frames behind may lie anywhere from 16 to 240,
  because a frame can be at most 15 ahead of expected (the window holds 16 frames) and a copy at
  most 16 behind.
- Answer every frame with an ACK or NAK whose last byte reaches the block's back-channel pins
  within 16 frame times (1,024 cycles) of the frame's end. The quiet time after a restart is
  derived from this bound. A NAK sent for a missing frame mark counts from the time that mark was
  due.
- To keep the full rate, answer within 14 frame times (896 cycles) of the frame's end, counted to
  the last byte at the pins. Later answers still deliver every frame, but the window fills before
  they take effect, and every decision made with a full window resends the oldest frame in place
  of a live one. ``in_ready`` then throttles the camera.
- Detect a restart within 2 frame times of the first missing frame mark (``phy_sof``), and from
  then on send nothing for the old sequence. Until then it may NAK its expected frame at a missing
  mark.
- Delete every fill word and take the word after an escape word literally.
- Change FILL only while no camera data flow, and write it again after a restart, since a reset of
  ``rst_n`` returns it to 0x00.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - d
     - Frame
     - Answer
   * - 0
     - The expected frame, delivered
     - ACK(seq)
   * - 1 to S - 1
     - Ahead, so a frame was lost. Kept until the frames before it arrive
     - NAK(expected)
   * - S to 255
     - Behind, a copy of a frame already delivered
     - ACK(expected - 1), the cumulative ACK of the last in-order frame
   * - (any)
     - Does not decode
     - NAK(expected)

The rate budget follows from the frame timing. A frame's decision edge lies 72 cycles before its
end (9 cycles to word 0, then 63 words), and the decision 16 frame times later, 952 cycles after
the frame's end, needs the frame's slot in the ring. An ACK that takes effect at that edge does
not change the decision (*Muskingum-FEC interface*, section Requests that meet), so it must take
effect by the edge before. It takes effect at the 4th or 5th ``clk`` edge after its push, and the
push comes at the ``bc_clk`` edge after its last byte, which is up to 10 cycles in all at 150 MHz.
The last byte must therefore reach the pins by about 941 cycles after the frame's end. The budget
of 14 frame times leaves 45 cycles of that for the receiver.

A copy must be answered too. If every ACK of a full window is lost, the block resends its oldest
frame at every decision. A far end that ignored copies would never answer, no live frame would
start again and ``in_ready`` would stay low for good. The ACK of the last in-order frame releases
the window and live frames resume.

Restart and quiet time
======================

A reset of ``rst_n`` alone is a link restart. Frames stop, a quiet time of 20 frame times follows
the release, and the sequence starts again at 0 (interface specification, section Resets). Every
ACK and NAK that reaches the replay controller during the reset and the quiet time is dropped, so
the quiet time must last until no message for the old sequence can still arrive.

- The frame cut by the reset already had its mark, so the first missing mark is due at most one
  frame time after the ``clk`` domain enters reset, 2 ``clk`` edges after ``rst_n`` falls.
- The far end detects the restart at most 2 frame times after that mark.
- Its last message for the old sequence reaches the pins at most 16 frame times later, the answer
  bound of section Far end.

Old messages can therefore arrive up to 1 + 2 + 16 = 19 frame times after the reset takes effect.
The quiet time starts at the release, which is at least 8 cycles later, so 19 frame times is the
shortest safe quiet time at design size. The message model agrees. Its shortest passing quiet time
is the answer bound plus detection minus one frame at every bound tried, and it counts the bound
from a frame's decision, 2 frame times more than from its end, which gives 18 + 2 - 1 = 19 at
design size. We use 20, one frame of margin, which also covers the crossing from the pins to the
replay controller (about 15 cycles).

An ``rst_n`` asserted during the quiet time starts the reset and the quiet time again, and the
sequence restarts at 0 only once. The far end sees one longer gap and takes it as one restart.

Resets
======

- Both clocks must run while either reset is low.
- Each reset must stay low for at least 8 cycles of its own clock.
- Whenever both resets are low at the same time, as at power-on, they must stay low together for
  at least 8 ``bc_clk`` cycles.
- ``bc_rst_n`` must not fall within 2 ``bc_clk`` cycles (53.3 ns) after ``rst_n`` rises.
- Apart from these rules the pins may change at any time. Each is synchronized to its own clock
  inside the block.

The message FIFO clears its pointers only while each side sees the other in reset through its
synchronizer. With a shorter overlap, or with ``bc_rst_n`` falling while the ``bc_clk`` side still
sees the ``clk`` domain in reset from before its release, one side clears its pointer while the
other keeps its own, and the ``clk`` side then serves stale entries as messages.

A reset of ``bc_rst_n`` alone loses at most the packets around it.

Supply pins
===========

The block's only supply pins are VDD and VSS on TopMetal1, drawn as straps that run north to south
over the full height of the core. The power grid settings place them as follows, counted from the
die's west edge.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 40 20

   * - Net
     - Layer
     - Straps
     - Centre lines
     - Width
   * - VSS
     - TopMetal1
     - 28
     - 23.68 + 75.6k um (k = 0 to 27)
     - 2.2 um
   * - VDD
     - TopMetal1
     - 28
     - 61.48 + 75.6k um (k = 0 to 27)
     - 2.2 um

Each net repeats at 75.6 um, and VSS and VDD alternate every 37.8 um. The first VSS centre line
lies 13.6 um inside the core, whose west edge is 10.08 um from the die's. The block has no supply
ring and no supply pin on any other layer.

The chip feeds the straps from TopMetal2, which the block leaves to it. Its TopMetal2 stripes run
east to west across the whole block and meet every strap of their net with TopVia2 at each
crossing, so that all 56 straps are fed along the block's height. TopMetal1 over the block belongs
to the block, and the chip reaches it only through TopVia2 on the supply straps.

IR drop
=======

The specification allows the block a static drop of 3% of the supply on each rail, from its supply
pins to its cells, which is 36 mV at the typical corner's 1.20 V. The sign-off run of commit 52430e1
measured 0.17% (2.06 mV) with the workload drawing 74.2 mW.

The sign-off analysis assumed:

- every VDD and VSS strap held at the supply along its whole length, since the sign-off
  configuration names no feed points and the analysis then feeds each net over the block's pins on
  their top layer,
- the typical corner (1.20 V, 25 C) in functional mode,
- the power of the workload bench on the final netlist, from the start to the end of camera
  traffic, which leaves out the quiet time after a restart.

The chip's drop from its supply to the block's pins adds to the block's figure. It includes the
chip's grid, the TopMetal2 stripes and TopVia2 over the block, and the stretch of each TopMetal1
strap between two of the chip's crossings, which the block's analysis took as ideal. A strap that
the chip leaves unfed was not part of the analysis.

Reserved Metal5 tracks and TopMetal2
====================================

The block leaves TopMetal2 empty and every fourth Metal5 track free for the chip's routing. Metal5
runs east to west at 0.42 um pitch, counted from the block's south edge. The free tracks are the
fourth, the eighth and every further fourth, with centre lines at 1.26 + 1.68j um (j = 0 to 629)
above that edge, 630 in all. The block must therefore be placed with its south edge on the chip's
Metal5 track grid. The positions hold for the block in its drawn orientation. Flipped north to
south, it would put them on the first track of every four instead.

Block shapes keep at least 0.31 um from each reserved centre line, and Metal5 shapes wider than
0.39 um keep at least 0.34 um (*Design review*, row S4). A chip wire of the minimum width
(0.20 um) on a reserved track therefore meets the kit's spacing to the block, 0.21 um, and 0.24 um
beside a wide shape. A wider wire does not fit. Metal5 fill added over the block must keep the same
distances from every reserved centre line.

On the database of commit 52430e1, ``make compliance`` found no block shape on a reserved track
and none on TopMetal2 (rules 1 and 2), and ``make reserved-drc``, which draws a minimum-width wire
on each of the 630 reserved tracks, found no Metal5 marker.

Density
=======

The kit's technology LEF asks for 35% to 60% on Metal5 and 25% to 70% on TopMetal1 and TopMetal2
in every 200 x 200 um window, stepped by 100 um. The kit's DRC deck checks the same limits over the
whole chip (rules M5.j, M5.k, TM1.c, TM1.d, TM2.c and TM2.d), and Metal5 with its fill at 25% to
75% in every 800 x 800 um window (M5Fil.h and M5Fil.k).

The block cannot meet these rules alone, because it leaves TopMetal2 empty and every fourth Metal5
track free. They are met at chip level by the chip's routing and fill over the block, on Metal5,
TopMetal1 and TopMetal2. The block's sign-off ran the kit's DRC deck without its density rules, so
no layer's density, Metal1 to Metal4 included, has been checked on the block alone.

Scan
====

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 are on
``clk`` and chain 7 on ``bc_clk``. Shift runs at 25 MHz with ``scan_en`` and ``scan_mode`` at 1,
and both must be held at 0 in functional mode. ``scan_mode`` bypasses the reset synchronizers,
and the clock gates pass the clock while ``scan_en`` is high. In shift mode the scan ports have
budgets of 10.0 ns in and out, and the other ports keep their functional budgets.

Spare cells
===========

The block holds 84 groups of spare cells for metal-only changes, one near the
centre of each 149.6 by 148.0 um tile of the core that has rows of its own, so every register is
within 160 um (Manhattan) of a group. Each group holds two sg13g2_inv_1, an sg13g2_buf_2, an
sg13g2_buf_4, two sg13g2_nand2_1, two sg13g2_nor2_1, an sg13g2_a21oi_1, an sg13g2_o21ai_1, an
sg13g2_mux2_1, an sg13g2_xor2_1 and two sg13g2_sdfrbpq_1, with every input tied low by five
sg13g2_tielo cells. The cells are named ``spare_GROUP_N`` and the tie cells ``spare_GROUP_tie_K``.

- The gates are dont_touch. An ECO must clear that on each gate that it connects.
- The flops are not dont_touch, so that the tree builder can run. Their clock, data, scan and
  reset pins are tied low, so their outputs stay 0. They are in no scan chain and get no clock
  from the tree. A flop put to use needs a clock leaf, which the group's sg13g2_buf_4 can drive
  from the nearest clock trunk.
- ``make spare-check`` counts both kinds in the routed database and checks that each group is
  complete, placed, tied and within 30 um of its centre.

The groups of the released database, with the centre of each:

.. include:: spare_groups.rst

Known weaknesses
================

These stand in release 1.3.2. Each was found by a run, a check or a review and is not fixed.

- The workload power comes from each pin's toggle rate and duty, and a Liberty ``when``
  condition is weighted by the product of its pins' duties. Correlated pins are therefore
  mis-weighted. With the SRAM strobes ANDed with ``A_MEN`` the eight macros read 4.15 mW in place
  of about 14.1 mW (power trial of release 1.2), so the strobes stay as in 1.1. The macros'
  write condition is weighted correctly only because ``A_WEN`` is high in almost every cycle of
  the workload. Glitches are not counted.
- The clock tree's sizes and branch delays are chosen on placement parasitics at the slow corner,
  before routing. The routed figures are judged afterwards (section Clock), with no loop back.
- The top bench's ``workload`` and ``nak_latency`` runs fail at 6.666 ns for reasons inside the
  bench (``make bench150-locked``, a listed miss). ``workload`` therefore runs at 6.664 ns in the
  150 MHz extra bench and in the 150 MHz power figure, and the NAK latency at 150 MHz comes from
  the project's own NAK bench, which has no case of a NAK arriving while the queue holds only an
  acknowledged entry. The 150 MHz runs are RTL runs; the sign-off's netlist simulations run the
  top bench at 7.5 ns only.
- The spare flops have their clock pins tied. A metal-only fix that uses one must give it a clock
  leaf, for which each group holds a spare sg13g2_buf_4, and must clear the dont_touch of any spare
  gate that it connects.
- The tightest figures are ``func150`` setup at the slow corner, +0.283 ns, in the replay
  controller's ``occupied`` count, and hold at the fast corner, +0.054 ns. The routed repair
  closes setup with 0.05 ns and hold with 0.05 ns of margin.
- The routed repair and the final report time the block as the sign-off does, with the flow
  platform's cell views and the extraction rules' resistance, capacitance scaled by 1.12 and 0.88.
  ``make timing-agreement`` holds the final report within 0.005 ns of the sign-off for
  ``func150``. The stages before routing and the hand-off views use the kit's own cell views
  (revision 0.1.4), which read some paths up to 0.21 ns slower than the platform's (0.1.3), and
  the views use the nominal extraction with the LEF's wire resistance.
- The fill restart bench tests one FILL value (0x5B), written once at edge R+280, after restarts
  by ``rst_n`` alone, and the FILL before it is always the reset value 0x00. A FILL write while a
  word waits in the gearbox outside a restart is tested only in the gearbox's unit bench.
- The routed repair's ``repair_design`` estimates the wires that it adds (EST-0027). Drivers above
  80% of their capacitance limit on the routed extraction get a buffer beside them by script, new
  buffers are at least sg13g2_buf_2, and the nets that the repair routes again are checked only by
  the final report and the sign-off.
- The clock trunks' second route can leave markers between a trunk's via stack and a leaf wire
  that has no guides in that step. On the baseline build it ran all 64 iterations (24 min) with
  two markers left, which the routed repair then cleared. ``repair_antennas`` after an incremental
  global route in one session crashes the tool, so antennas are repaired in a session of their
  own.
- The antenna repair after the routed repair counts no fanout, and its diodes are loads. A session
  of its own then gives each driver over its fanout limit a buffer that takes the loads with the
  most setup slack, ranked on pin loads without wires, and routes the new nets. The final report
  and the sign-off time the result; that session repairs nothing else and stops if the antenna
  check finds a violation after its route.
- The equivalence of ``replay_ring``, ``csr`` and ``replay_ctrl`` with their 1.1 sources
  (``make equiv``) holds in functional mode, with ``scan_en`` low, with registers that have no
  reset starting equal in both versions, and with each clock gate taken as an enable; the gate's
  latch is left to the sign-off's clock-gating checks. The top is not compared: its change is the
  wiring of ``scan_en`` to two unit ports, and the miter supports one clock only.
- At the release bars, where only the locked top-level bench counts, mutant 6 of the sign-off's
  draw survives: bit 5 of the saturation constant in the FRAMES_REPLAY counter's compare. The
  locked bench never counts that counter near 16'hFFFF. The power bench presets it to 16'hFFDA
  and kills the mutant in the full run.
- After a scan shift without a reset, ``read_word`` in ``replay_ring`` can hold a nonzero value
  until the next replay word. ``output_merge`` reads it only in replay slots. Raising ``scan_en``
  drops a ring read already in flight, since the strobes are blocked in shift.
- Mutant 26 of the sign-off's draw (``msg_type`` in the message FIFO's head register loses its
  reset) survives. ``make mutant-proof`` proves that it cannot show at a port.
- Max and min RC are the same extraction in the hand-off SPEF, since the kit's extraction rules
  hold one model. Sign-off scales capacitance by 1.12 and 0.88 itself.
- ``scan_en`` reaches the scan enables through a long buffer chain, so the test-mode model asks
  for a large setup time (section Shift mode). No check of the block's own sign-off times
  ``scan_en``, since both modes hold it constant.
- The timing models give each clock-to-output at one load and follow the output buffer's slope,
  underated, at other loads, and they do not depend on the slew at the clock pins. The delivered
  SDCs count the budgets from one register for every corner.
- The abstract's cover makes Metal3 pins reachable only along Metal3 from outside the block, and
  chip wires on Metal1 to Metal4 along the block edge keep the wide-metal spacing from it.
- The planted fault that only the proc form of the reset simulation shows (``head_valid``
  without reset) shows only because the reset bench never drives ``in_valid``.
- Detailed placement has given two results on the same inputs (``optimize_mirroring``), so a
  rebuild may land on another database.

Pin order
=========

The table is generated by ``flow/checks/pin_order.tcl`` (``make pin-order``) from the routed
database of commit 31e9d76 and the functional-mode constraints. Positions are pin centres in um
from the lower-left corner of the die, and the clock of a pin is the one that its input or output
delays refer to.

.. Generated by flow/checks/pin_order.tcl from 6_final.odb and mfec_func.sdc. Do not edit.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 12 14 14 16

   * - Pin
     - Direction
     - Side
     - Layer
     - x (um)
     - y (um)
     - Clock
   * - ``in_valid``
     - input
     - North
     - Metal4
     - 661.440
     - 1057.900
     - ``clk``
   * - ``in_data[0]``
     - input
     - North
     - Metal4
     - 669.600
     - 1057.900
     - ``clk``
   * - ``in_data[1]``
     - input
     - North
     - Metal4
     - 677.760
     - 1057.900
     - ``clk``
   * - ``in_data[2]``
     - input
     - North
     - Metal4
     - 685.920
     - 1057.900
     - ``clk``
   * - ``in_data[3]``
     - input
     - North
     - Metal4
     - 694.080
     - 1057.900
     - ``clk``
   * - ``in_data[4]``
     - input
     - North
     - Metal4
     - 702.240
     - 1057.900
     - ``clk``
   * - ``in_data[5]``
     - input
     - North
     - Metal4
     - 710.400
     - 1057.900
     - ``clk``
   * - ``in_data[6]``
     - input
     - North
     - Metal4
     - 718.560
     - 1057.900
     - ``clk``
   * - ``in_data[7]``
     - input
     - North
     - Metal4
     - 726.720
     - 1057.900
     - ``clk``
   * - ``in_data[8]``
     - input
     - North
     - Metal4
     - 734.880
     - 1057.900
     - ``clk``
   * - ``in_data[9]``
     - input
     - North
     - Metal4
     - 743.040
     - 1057.900
     - ``clk``
   * - ``in_data[10]``
     - input
     - North
     - Metal4
     - 751.200
     - 1057.900
     - ``clk``
   * - ``in_data[11]``
     - input
     - North
     - Metal4
     - 759.360
     - 1057.900
     - ``clk``
   * - ``in_data[12]``
     - input
     - North
     - Metal4
     - 767.520
     - 1057.900
     - ``clk``
   * - ``in_data[13]``
     - input
     - North
     - Metal4
     - 775.680
     - 1057.900
     - ``clk``
   * - ``in_data[14]``
     - input
     - North
     - Metal4
     - 783.840
     - 1057.900
     - ``clk``
   * - ``in_data[15]``
     - input
     - North
     - Metal4
     - 792.000
     - 1057.900
     - ``clk``
   * - ``in_data[16]``
     - input
     - North
     - Metal4
     - 800.160
     - 1057.900
     - ``clk``
   * - ``in_data[17]``
     - input
     - North
     - Metal4
     - 808.320
     - 1057.900
     - ``clk``
   * - ``in_data[18]``
     - input
     - North
     - Metal4
     - 816.480
     - 1057.900
     - ``clk``
   * - ``in_data[19]``
     - input
     - North
     - Metal4
     - 824.640
     - 1057.900
     - ``clk``
   * - ``in_data[20]``
     - input
     - North
     - Metal4
     - 832.800
     - 1057.900
     - ``clk``
   * - ``in_data[21]``
     - input
     - North
     - Metal4
     - 840.960
     - 1057.900
     - ``clk``
   * - ``in_data[22]``
     - input
     - North
     - Metal4
     - 849.120
     - 1057.900
     - ``clk``
   * - ``in_data[23]``
     - input
     - North
     - Metal4
     - 857.280
     - 1057.900
     - ``clk``
   * - ``in_data[24]``
     - input
     - North
     - Metal4
     - 865.440
     - 1057.900
     - ``clk``
   * - ``in_data[25]``
     - input
     - North
     - Metal4
     - 873.600
     - 1057.900
     - ``clk``
   * - ``in_data[26]``
     - input
     - North
     - Metal4
     - 881.760
     - 1057.900
     - ``clk``
   * - ``in_data[27]``
     - input
     - North
     - Metal4
     - 889.920
     - 1057.900
     - ``clk``
   * - ``in_data[28]``
     - input
     - North
     - Metal4
     - 898.080
     - 1057.900
     - ``clk``
   * - ``in_data[29]``
     - input
     - North
     - Metal4
     - 906.240
     - 1057.900
     - ``clk``
   * - ``in_data[30]``
     - input
     - North
     - Metal4
     - 914.400
     - 1057.900
     - ``clk``
   * - ``in_data[31]``
     - input
     - North
     - Metal4
     - 922.560
     - 1057.900
     - ``clk``
   * - ``in_data[32]``
     - input
     - North
     - Metal4
     - 930.720
     - 1057.900
     - ``clk``
   * - ``in_data[33]``
     - input
     - North
     - Metal4
     - 938.880
     - 1057.900
     - ``clk``
   * - ``in_data[34]``
     - input
     - North
     - Metal4
     - 947.040
     - 1057.900
     - ``clk``
   * - ``in_data[35]``
     - input
     - North
     - Metal4
     - 955.200
     - 1057.900
     - ``clk``
   * - ``in_data[36]``
     - input
     - North
     - Metal4
     - 963.360
     - 1057.900
     - ``clk``
   * - ``in_data[37]``
     - input
     - North
     - Metal4
     - 971.520
     - 1057.900
     - ``clk``
   * - ``in_data[38]``
     - input
     - North
     - Metal4
     - 979.680
     - 1057.900
     - ``clk``
   * - ``in_data[39]``
     - input
     - North
     - Metal4
     - 987.840
     - 1057.900
     - ``clk``
   * - ``in_data[40]``
     - input
     - North
     - Metal4
     - 996.000
     - 1057.900
     - ``clk``
   * - ``in_data[41]``
     - input
     - North
     - Metal4
     - 1004.160
     - 1057.900
     - ``clk``
   * - ``in_data[42]``
     - input
     - North
     - Metal4
     - 1012.320
     - 1057.900
     - ``clk``
   * - ``in_data[43]``
     - input
     - North
     - Metal4
     - 1020.480
     - 1057.900
     - ``clk``
   * - ``in_data[44]``
     - input
     - North
     - Metal4
     - 1028.640
     - 1057.900
     - ``clk``
   * - ``in_data[45]``
     - input
     - North
     - Metal4
     - 1036.800
     - 1057.900
     - ``clk``
   * - ``in_data[46]``
     - input
     - North
     - Metal4
     - 1044.960
     - 1057.900
     - ``clk``
   * - ``in_data[47]``
     - input
     - North
     - Metal4
     - 1053.120
     - 1057.900
     - ``clk``
   * - ``in_data[48]``
     - input
     - North
     - Metal4
     - 1061.280
     - 1057.900
     - ``clk``
   * - ``in_data[49]``
     - input
     - North
     - Metal4
     - 1069.440
     - 1057.900
     - ``clk``
   * - ``in_data[50]``
     - input
     - North
     - Metal4
     - 1077.600
     - 1057.900
     - ``clk``
   * - ``in_data[51]``
     - input
     - North
     - Metal4
     - 1085.760
     - 1057.900
     - ``clk``
   * - ``in_data[52]``
     - input
     - North
     - Metal4
     - 1093.920
     - 1057.900
     - ``clk``
   * - ``in_data[53]``
     - input
     - North
     - Metal4
     - 1102.080
     - 1057.900
     - ``clk``
   * - ``in_data[54]``
     - input
     - North
     - Metal4
     - 1110.240
     - 1057.900
     - ``clk``
   * - ``in_data[55]``
     - input
     - North
     - Metal4
     - 1118.400
     - 1057.900
     - ``clk``
   * - ``in_data[56]``
     - input
     - North
     - Metal4
     - 1126.560
     - 1057.900
     - ``clk``
   * - ``in_data[57]``
     - input
     - North
     - Metal4
     - 1134.720
     - 1057.900
     - ``clk``
   * - ``in_data[58]``
     - input
     - North
     - Metal4
     - 1142.880
     - 1057.900
     - ``clk``
   * - ``in_data[59]``
     - input
     - North
     - Metal4
     - 1151.040
     - 1057.900
     - ``clk``
   * - ``in_data[60]``
     - input
     - North
     - Metal4
     - 1159.200
     - 1057.900
     - ``clk``
   * - ``in_data[61]``
     - input
     - North
     - Metal4
     - 1167.360
     - 1057.900
     - ``clk``
   * - ``in_data[62]``
     - input
     - North
     - Metal4
     - 1175.520
     - 1057.900
     - ``clk``
   * - ``in_data[63]``
     - input
     - North
     - Metal4
     - 1183.680
     - 1057.900
     - ``clk``
   * - ``in_data[64]``
     - input
     - North
     - Metal4
     - 1191.840
     - 1057.900
     - ``clk``
   * - ``in_data[65]``
     - input
     - North
     - Metal4
     - 1200.000
     - 1057.900
     - ``clk``
   * - ``in_data[66]``
     - input
     - North
     - Metal4
     - 1208.160
     - 1057.900
     - ``clk``
   * - ``in_data[67]``
     - input
     - North
     - Metal4
     - 1216.320
     - 1057.900
     - ``clk``
   * - ``in_data[68]``
     - input
     - North
     - Metal4
     - 1224.480
     - 1057.900
     - ``clk``
   * - ``in_data[69]``
     - input
     - North
     - Metal4
     - 1232.640
     - 1057.900
     - ``clk``
   * - ``in_data[70]``
     - input
     - North
     - Metal4
     - 1240.800
     - 1057.900
     - ``clk``
   * - ``in_data[71]``
     - input
     - North
     - Metal4
     - 1248.960
     - 1057.900
     - ``clk``
   * - ``in_data[72]``
     - input
     - North
     - Metal4
     - 1257.120
     - 1057.900
     - ``clk``
   * - ``in_data[73]``
     - input
     - North
     - Metal4
     - 1265.280
     - 1057.900
     - ``clk``
   * - ``in_data[74]``
     - input
     - North
     - Metal4
     - 1273.440
     - 1057.900
     - ``clk``
   * - ``in_data[75]``
     - input
     - North
     - Metal4
     - 1281.600
     - 1057.900
     - ``clk``
   * - ``in_data[76]``
     - input
     - North
     - Metal4
     - 1289.760
     - 1057.900
     - ``clk``
   * - ``in_data[77]``
     - input
     - North
     - Metal4
     - 1297.920
     - 1057.900
     - ``clk``
   * - ``in_data[78]``
     - input
     - North
     - Metal4
     - 1306.080
     - 1057.900
     - ``clk``
   * - ``in_data[79]``
     - input
     - North
     - Metal4
     - 1314.240
     - 1057.900
     - ``clk``
   * - ``in_data[80]``
     - input
     - North
     - Metal4
     - 1322.400
     - 1057.900
     - ``clk``
   * - ``in_data[81]``
     - input
     - North
     - Metal4
     - 1330.560
     - 1057.900
     - ``clk``
   * - ``in_data[82]``
     - input
     - North
     - Metal4
     - 1338.720
     - 1057.900
     - ``clk``
   * - ``in_data[83]``
     - input
     - North
     - Metal4
     - 1346.880
     - 1057.900
     - ``clk``
   * - ``in_data[84]``
     - input
     - North
     - Metal4
     - 1355.040
     - 1057.900
     - ``clk``
   * - ``in_data[85]``
     - input
     - North
     - Metal4
     - 1363.200
     - 1057.900
     - ``clk``
   * - ``in_data[86]``
     - input
     - North
     - Metal4
     - 1371.360
     - 1057.900
     - ``clk``
   * - ``in_data[87]``
     - input
     - North
     - Metal4
     - 1379.520
     - 1057.900
     - ``clk``
   * - ``in_data[88]``
     - input
     - North
     - Metal4
     - 1387.680
     - 1057.900
     - ``clk``
   * - ``in_data[89]``
     - input
     - North
     - Metal4
     - 1395.840
     - 1057.900
     - ``clk``
   * - ``in_data[90]``
     - input
     - North
     - Metal4
     - 1404.000
     - 1057.900
     - ``clk``
   * - ``in_data[91]``
     - input
     - North
     - Metal4
     - 1412.160
     - 1057.900
     - ``clk``
   * - ``in_data[92]``
     - input
     - North
     - Metal4
     - 1420.320
     - 1057.900
     - ``clk``
   * - ``in_data[93]``
     - input
     - North
     - Metal4
     - 1428.480
     - 1057.900
     - ``clk``
   * - ``in_data[94]``
     - input
     - North
     - Metal4
     - 1436.640
     - 1057.900
     - ``clk``
   * - ``in_data[95]``
     - input
     - North
     - Metal4
     - 1444.800
     - 1057.900
     - ``clk``
   * - ``in_ready``
     - output
     - North
     - Metal4
     - 1452.960
     - 1057.900
     - ``clk``
   * - ``vbus_out[0]``
     - output
     - East
     - Metal3
     - 2113.420
     - 726.180
     - ``clk``
   * - ``vbus_out[1]``
     - output
     - East
     - Metal3
     - 2113.420
     - 729.120
     - ``clk``
   * - ``vbus_out[2]``
     - output
     - East
     - Metal3
     - 2113.420
     - 732.060
     - ``clk``
   * - ``vbus_out[3]``
     - output
     - East
     - Metal3
     - 2113.420
     - 735.000
     - ``clk``
   * - ``vbus_out[4]``
     - output
     - East
     - Metal3
     - 2113.420
     - 737.940
     - ``clk``
   * - ``vbus_out[5]``
     - output
     - East
     - Metal3
     - 2113.420
     - 740.880
     - ``clk``
   * - ``vbus_out[6]``
     - output
     - East
     - Metal3
     - 2113.420
     - 743.820
     - ``clk``
   * - ``vbus_out[7]``
     - output
     - East
     - Metal3
     - 2113.420
     - 746.760
     - ``clk``
   * - ``vbus_out[8]``
     - output
     - East
     - Metal3
     - 2113.420
     - 749.700
     - ``clk``
   * - ``vbus_out[9]``
     - output
     - East
     - Metal3
     - 2113.420
     - 752.640
     - ``clk``
   * - ``vbus_out[10]``
     - output
     - East
     - Metal3
     - 2113.420
     - 755.580
     - ``clk``
   * - ``vbus_out[11]``
     - output
     - East
     - Metal3
     - 2113.420
     - 758.520
     - ``clk``
   * - ``vbus_out[12]``
     - output
     - East
     - Metal3
     - 2113.420
     - 761.460
     - ``clk``
   * - ``vbus_out[13]``
     - output
     - East
     - Metal3
     - 2113.420
     - 764.400
     - ``clk``
   * - ``vbus_out[14]``
     - output
     - East
     - Metal3
     - 2113.420
     - 767.340
     - ``clk``
   * - ``vbus_out[15]``
     - output
     - East
     - Metal3
     - 2113.420
     - 770.280
     - ``clk``
   * - ``vbus_out[16]``
     - output
     - East
     - Metal3
     - 2113.420
     - 773.220
     - ``clk``
   * - ``vbus_out[17]``
     - output
     - East
     - Metal3
     - 2113.420
     - 776.160
     - ``clk``
   * - ``vbus_out[18]``
     - output
     - East
     - Metal3
     - 2113.420
     - 779.100
     - ``clk``
   * - ``vbus_out[19]``
     - output
     - East
     - Metal3
     - 2113.420
     - 782.040
     - ``clk``
   * - ``vbus_out[20]``
     - output
     - East
     - Metal3
     - 2113.420
     - 784.980
     - ``clk``
   * - ``vbus_out[21]``
     - output
     - East
     - Metal3
     - 2113.420
     - 787.920
     - ``clk``
   * - ``vbus_out[22]``
     - output
     - East
     - Metal3
     - 2113.420
     - 790.860
     - ``clk``
   * - ``vbus_out[23]``
     - output
     - East
     - Metal3
     - 2113.420
     - 793.800
     - ``clk``
   * - ``vbus_out[24]``
     - output
     - East
     - Metal3
     - 2113.420
     - 796.740
     - ``clk``
   * - ``vbus_out[25]``
     - output
     - East
     - Metal3
     - 2113.420
     - 799.680
     - ``clk``
   * - ``vbus_out[26]``
     - output
     - East
     - Metal3
     - 2113.420
     - 802.620
     - ``clk``
   * - ``vbus_out[27]``
     - output
     - East
     - Metal3
     - 2113.420
     - 805.560
     - ``clk``
   * - ``vbus_out[28]``
     - output
     - East
     - Metal3
     - 2113.420
     - 808.500
     - ``clk``
   * - ``vbus_out[29]``
     - output
     - East
     - Metal3
     - 2113.420
     - 811.440
     - ``clk``
   * - ``vbus_out[30]``
     - output
     - East
     - Metal3
     - 2113.420
     - 814.380
     - ``clk``
   * - ``vbus_out[31]``
     - output
     - East
     - Metal3
     - 2113.420
     - 817.320
     - ``clk``
   * - ``vbus_out[32]``
     - output
     - East
     - Metal3
     - 2113.420
     - 820.260
     - ``clk``
   * - ``vbus_out[33]``
     - output
     - East
     - Metal3
     - 2113.420
     - 823.200
     - ``clk``
   * - ``vbus_out[34]``
     - output
     - East
     - Metal3
     - 2113.420
     - 826.140
     - ``clk``
   * - ``vbus_out[35]``
     - output
     - East
     - Metal3
     - 2113.420
     - 829.080
     - ``clk``
   * - ``vbus_out[36]``
     - output
     - East
     - Metal3
     - 2113.420
     - 832.020
     - ``clk``
   * - ``vbus_out[37]``
     - output
     - East
     - Metal3
     - 2113.420
     - 834.960
     - ``clk``
   * - ``vbus_out[38]``
     - output
     - East
     - Metal3
     - 2113.420
     - 837.900
     - ``clk``
   * - ``vbus_out[39]``
     - output
     - East
     - Metal3
     - 2113.420
     - 840.840
     - ``clk``
   * - ``vbus_out[40]``
     - output
     - East
     - Metal3
     - 2113.420
     - 843.780
     - ``clk``
   * - ``vbus_out[41]``
     - output
     - East
     - Metal3
     - 2113.420
     - 846.720
     - ``clk``
   * - ``vbus_out[42]``
     - output
     - East
     - Metal3
     - 2113.420
     - 849.660
     - ``clk``
   * - ``vbus_out[43]``
     - output
     - East
     - Metal3
     - 2113.420
     - 852.600
     - ``clk``
   * - ``vbus_out[44]``
     - output
     - East
     - Metal3
     - 2113.420
     - 855.540
     - ``clk``
   * - ``vbus_out[45]``
     - output
     - East
     - Metal3
     - 2113.420
     - 858.480
     - ``clk``
   * - ``vbus_out[46]``
     - output
     - East
     - Metal3
     - 2113.420
     - 861.420
     - ``clk``
   * - ``vbus_out[47]``
     - output
     - East
     - Metal3
     - 2113.420
     - 864.360
     - ``clk``
   * - ``vbus_out[48]``
     - output
     - East
     - Metal3
     - 2113.420
     - 867.300
     - ``clk``
   * - ``vbus_out[49]``
     - output
     - East
     - Metal3
     - 2113.420
     - 870.240
     - ``clk``
   * - ``vbus_out[50]``
     - output
     - East
     - Metal3
     - 2113.420
     - 873.180
     - ``clk``
   * - ``vbus_out[51]``
     - output
     - East
     - Metal3
     - 2113.420
     - 876.120
     - ``clk``
   * - ``vbus_out[52]``
     - output
     - East
     - Metal3
     - 2113.420
     - 879.060
     - ``clk``
   * - ``vbus_out[53]``
     - output
     - East
     - Metal3
     - 2113.420
     - 882.000
     - ``clk``
   * - ``vbus_out[54]``
     - output
     - East
     - Metal3
     - 2113.420
     - 884.940
     - ``clk``
   * - ``vbus_out[55]``
     - output
     - East
     - Metal3
     - 2113.420
     - 887.880
     - ``clk``
   * - ``vbus_out[56]``
     - output
     - East
     - Metal3
     - 2113.420
     - 890.820
     - ``clk``
   * - ``vbus_out[57]``
     - output
     - East
     - Metal3
     - 2113.420
     - 893.760
     - ``clk``
   * - ``vbus_out[58]``
     - output
     - East
     - Metal3
     - 2113.420
     - 896.700
     - ``clk``
   * - ``vbus_out[59]``
     - output
     - East
     - Metal3
     - 2113.420
     - 899.640
     - ``clk``
   * - ``vbus_out[60]``
     - output
     - East
     - Metal3
     - 2113.420
     - 902.580
     - ``clk``
   * - ``vbus_out[61]``
     - output
     - East
     - Metal3
     - 2113.420
     - 905.520
     - ``clk``
   * - ``vbus_out[62]``
     - output
     - East
     - Metal3
     - 2113.420
     - 908.460
     - ``clk``
   * - ``vbus_out[63]``
     - output
     - East
     - Metal3
     - 2113.420
     - 911.400
     - ``clk``
   * - ``vbus_out[64]``
     - output
     - East
     - Metal3
     - 2113.420
     - 914.340
     - ``clk``
   * - ``vbus_out[65]``
     - output
     - East
     - Metal3
     - 2113.420
     - 917.280
     - ``clk``
   * - ``vbus_out[66]``
     - output
     - East
     - Metal3
     - 2113.420
     - 920.220
     - ``clk``
   * - ``vbus_out[67]``
     - output
     - East
     - Metal3
     - 2113.420
     - 923.160
     - ``clk``
   * - ``vbus_out[68]``
     - output
     - East
     - Metal3
     - 2113.420
     - 926.100
     - ``clk``
   * - ``vbus_out[69]``
     - output
     - East
     - Metal3
     - 2113.420
     - 929.040
     - ``clk``
   * - ``vbus_out[70]``
     - output
     - East
     - Metal3
     - 2113.420
     - 931.980
     - ``clk``
   * - ``vbus_out[71]``
     - output
     - East
     - Metal3
     - 2113.420
     - 934.920
     - ``clk``
   * - ``vbus_out[72]``
     - output
     - East
     - Metal3
     - 2113.420
     - 937.860
     - ``clk``
   * - ``vbus_out[73]``
     - output
     - East
     - Metal3
     - 2113.420
     - 940.800
     - ``clk``
   * - ``vbus_out[74]``
     - output
     - East
     - Metal3
     - 2113.420
     - 943.740
     - ``clk``
   * - ``vbus_out[75]``
     - output
     - East
     - Metal3
     - 2113.420
     - 946.680
     - ``clk``
   * - ``vbus_out[76]``
     - output
     - East
     - Metal3
     - 2113.420
     - 949.620
     - ``clk``
   * - ``vbus_out[77]``
     - output
     - East
     - Metal3
     - 2113.420
     - 952.560
     - ``clk``
   * - ``vbus_out[78]``
     - output
     - East
     - Metal3
     - 2113.420
     - 955.500
     - ``clk``
   * - ``vbus_out[79]``
     - output
     - East
     - Metal3
     - 2113.420
     - 958.440
     - ``clk``
   * - ``vbus_out[80]``
     - output
     - East
     - Metal3
     - 2113.420
     - 961.380
     - ``clk``
   * - ``vbus_out[81]``
     - output
     - East
     - Metal3
     - 2113.420
     - 964.320
     - ``clk``
   * - ``vbus_out[82]``
     - output
     - East
     - Metal3
     - 2113.420
     - 967.260
     - ``clk``
   * - ``vbus_out[83]``
     - output
     - East
     - Metal3
     - 2113.420
     - 970.200
     - ``clk``
   * - ``vbus_out[84]``
     - output
     - East
     - Metal3
     - 2113.420
     - 973.140
     - ``clk``
   * - ``vbus_out[85]``
     - output
     - East
     - Metal3
     - 2113.420
     - 976.080
     - ``clk``
   * - ``vbus_out[86]``
     - output
     - East
     - Metal3
     - 2113.420
     - 979.020
     - ``clk``
   * - ``vbus_out[87]``
     - output
     - East
     - Metal3
     - 2113.420
     - 981.960
     - ``clk``
   * - ``vbus_out[88]``
     - output
     - East
     - Metal3
     - 2113.420
     - 984.900
     - ``clk``
   * - ``vbus_out[89]``
     - output
     - East
     - Metal3
     - 2113.420
     - 987.840
     - ``clk``
   * - ``vbus_out[90]``
     - output
     - East
     - Metal3
     - 2113.420
     - 990.780
     - ``clk``
   * - ``vbus_out[91]``
     - output
     - East
     - Metal3
     - 2113.420
     - 993.720
     - ``clk``
   * - ``vbus_out[92]``
     - output
     - East
     - Metal3
     - 2113.420
     - 996.660
     - ``clk``
   * - ``vbus_out[93]``
     - output
     - East
     - Metal3
     - 2113.420
     - 999.600
     - ``clk``
   * - ``vbus_out[94]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1002.540
     - ``clk``
   * - ``vbus_out[95]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1005.480
     - ``clk``
   * - ``vbus_out[96]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1008.420
     - ``clk``
   * - ``vbus_out[97]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1011.360
     - ``clk``
   * - ``vbus_out[98]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1014.300
     - ``clk``
   * - ``vbus_out[99]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1017.240
     - ``clk``
   * - ``vbus_out[100]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1020.180
     - ``clk``
   * - ``vbus_out[101]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1023.120
     - ``clk``
   * - ``vbus_out[102]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1026.060
     - ``clk``
   * - ``vbus_out[103]``
     - output
     - East
     - Metal3
     - 2113.420
     - 1029.000
     - ``clk``
   * - ``reg_rdata[0]``
     - output
     - South
     - Metal4
     - 658.560
     - 0.500
     - ``clk``
   * - ``reg_rdata[1]``
     - output
     - South
     - Metal4
     - 663.360
     - 0.500
     - ``clk``
   * - ``reg_rdata[2]``
     - output
     - South
     - Metal4
     - 668.160
     - 0.500
     - ``clk``
   * - ``reg_rdata[3]``
     - output
     - South
     - Metal4
     - 672.960
     - 0.500
     - ``clk``
   * - ``reg_rdata[4]``
     - output
     - South
     - Metal4
     - 677.760
     - 0.500
     - ``clk``
   * - ``reg_rdata[5]``
     - output
     - South
     - Metal4
     - 682.560
     - 0.500
     - ``clk``
   * - ``reg_rdata[6]``
     - output
     - South
     - Metal4
     - 687.360
     - 0.500
     - ``clk``
   * - ``reg_rdata[7]``
     - output
     - South
     - Metal4
     - 692.160
     - 0.500
     - ``clk``
   * - ``reg_rdata[8]``
     - output
     - South
     - Metal4
     - 696.960
     - 0.500
     - ``clk``
   * - ``reg_rdata[9]``
     - output
     - South
     - Metal4
     - 701.760
     - 0.500
     - ``clk``
   * - ``reg_rdata[10]``
     - output
     - South
     - Metal4
     - 706.560
     - 0.500
     - ``clk``
   * - ``reg_rdata[11]``
     - output
     - South
     - Metal4
     - 711.360
     - 0.500
     - ``clk``
   * - ``reg_rdata[12]``
     - output
     - South
     - Metal4
     - 716.160
     - 0.500
     - ``clk``
   * - ``reg_rdata[13]``
     - output
     - South
     - Metal4
     - 720.960
     - 0.500
     - ``clk``
   * - ``reg_rdata[14]``
     - output
     - South
     - Metal4
     - 725.760
     - 0.500
     - ``clk``
   * - ``reg_rdata[15]``
     - output
     - South
     - Metal4
     - 730.560
     - 0.500
     - ``clk``
   * - ``reg_rdata[16]``
     - output
     - South
     - Metal4
     - 735.360
     - 0.500
     - ``clk``
   * - ``reg_rdata[17]``
     - output
     - South
     - Metal4
     - 740.160
     - 0.500
     - ``clk``
   * - ``reg_rdata[18]``
     - output
     - South
     - Metal4
     - 744.960
     - 0.500
     - ``clk``
   * - ``reg_rdata[19]``
     - output
     - South
     - Metal4
     - 749.760
     - 0.500
     - ``clk``
   * - ``reg_rdata[20]``
     - output
     - South
     - Metal4
     - 754.560
     - 0.500
     - ``clk``
   * - ``reg_rdata[21]``
     - output
     - South
     - Metal4
     - 759.360
     - 0.500
     - ``clk``
   * - ``reg_rdata[22]``
     - output
     - South
     - Metal4
     - 764.160
     - 0.500
     - ``clk``
   * - ``reg_rdata[23]``
     - output
     - South
     - Metal4
     - 768.960
     - 0.500
     - ``clk``
   * - ``reg_rdata[24]``
     - output
     - South
     - Metal4
     - 773.760
     - 0.500
     - ``clk``
   * - ``reg_rdata[25]``
     - output
     - South
     - Metal4
     - 778.560
     - 0.500
     - ``clk``
   * - ``reg_rdata[26]``
     - output
     - South
     - Metal4
     - 783.360
     - 0.500
     - ``clk``
   * - ``reg_rdata[27]``
     - output
     - South
     - Metal4
     - 788.160
     - 0.500
     - ``clk``
   * - ``reg_rdata[28]``
     - output
     - South
     - Metal4
     - 792.960
     - 0.500
     - ``clk``
   * - ``reg_rdata[29]``
     - output
     - South
     - Metal4
     - 797.760
     - 0.500
     - ``clk``
   * - ``reg_rdata[30]``
     - output
     - South
     - Metal4
     - 802.560
     - 0.500
     - ``clk``
   * - ``reg_rdata[31]``
     - output
     - South
     - Metal4
     - 807.360
     - 0.500
     - ``clk``
   * - ``reg_addr[0]``
     - input
     - South
     - Metal4
     - 812.160
     - 0.500
     - ``clk``
   * - ``reg_addr[1]``
     - input
     - South
     - Metal4
     - 816.960
     - 0.500
     - ``clk``
   * - ``reg_addr[2]``
     - input
     - South
     - Metal4
     - 821.760
     - 0.500
     - ``clk``
   * - ``reg_addr[3]``
     - input
     - South
     - Metal4
     - 826.560
     - 0.500
     - ``clk``
   * - ``reg_addr[4]``
     - input
     - South
     - Metal4
     - 831.360
     - 0.500
     - ``clk``
   * - ``reg_addr[5]``
     - input
     - South
     - Metal4
     - 836.160
     - 0.500
     - ``clk``
   * - ``phy_data[0]``
     - output
     - South
     - Metal4
     - 840.960
     - 0.500
     - ``clk``
   * - ``phy_data[1]``
     - output
     - South
     - Metal4
     - 845.760
     - 0.500
     - ``clk``
   * - ``phy_data[2]``
     - output
     - South
     - Metal4
     - 850.560
     - 0.500
     - ``clk``
   * - ``phy_data[3]``
     - output
     - South
     - Metal4
     - 855.360
     - 0.500
     - ``clk``
   * - ``phy_data[4]``
     - output
     - South
     - Metal4
     - 860.160
     - 0.500
     - ``clk``
   * - ``phy_data[5]``
     - output
     - South
     - Metal4
     - 864.960
     - 0.500
     - ``clk``
   * - ``phy_data[6]``
     - output
     - South
     - Metal4
     - 869.760
     - 0.500
     - ``clk``
   * - ``phy_data[7]``
     - output
     - South
     - Metal4
     - 874.560
     - 0.500
     - ``clk``
   * - ``phy_data[8]``
     - output
     - South
     - Metal4
     - 879.360
     - 0.500
     - ``clk``
   * - ``phy_data[9]``
     - output
     - South
     - Metal4
     - 884.160
     - 0.500
     - ``clk``
   * - ``phy_data[10]``
     - output
     - South
     - Metal4
     - 888.960
     - 0.500
     - ``clk``
   * - ``phy_data[11]``
     - output
     - South
     - Metal4
     - 893.760
     - 0.500
     - ``clk``
   * - ``phy_data[12]``
     - output
     - South
     - Metal4
     - 898.560
     - 0.500
     - ``clk``
   * - ``phy_data[13]``
     - output
     - South
     - Metal4
     - 903.360
     - 0.500
     - ``clk``
   * - ``phy_data[14]``
     - output
     - South
     - Metal4
     - 908.160
     - 0.500
     - ``clk``
   * - ``phy_data[15]``
     - output
     - South
     - Metal4
     - 912.960
     - 0.500
     - ``clk``
   * - ``phy_data[16]``
     - output
     - South
     - Metal4
     - 917.760
     - 0.500
     - ``clk``
   * - ``phy_data[17]``
     - output
     - South
     - Metal4
     - 922.560
     - 0.500
     - ``clk``
   * - ``phy_data[18]``
     - output
     - South
     - Metal4
     - 927.360
     - 0.500
     - ``clk``
   * - ``phy_data[19]``
     - output
     - South
     - Metal4
     - 932.160
     - 0.500
     - ``clk``
   * - ``phy_data[20]``
     - output
     - South
     - Metal4
     - 936.960
     - 0.500
     - ``clk``
   * - ``phy_data[21]``
     - output
     - South
     - Metal4
     - 941.760
     - 0.500
     - ``clk``
   * - ``phy_data[22]``
     - output
     - South
     - Metal4
     - 946.560
     - 0.500
     - ``clk``
   * - ``phy_data[23]``
     - output
     - South
     - Metal4
     - 951.360
     - 0.500
     - ``clk``
   * - ``phy_data[24]``
     - output
     - South
     - Metal4
     - 956.160
     - 0.500
     - ``clk``
   * - ``phy_data[25]``
     - output
     - South
     - Metal4
     - 960.960
     - 0.500
     - ``clk``
   * - ``phy_data[26]``
     - output
     - South
     - Metal4
     - 965.760
     - 0.500
     - ``clk``
   * - ``phy_data[27]``
     - output
     - South
     - Metal4
     - 970.560
     - 0.500
     - ``clk``
   * - ``phy_data[28]``
     - output
     - South
     - Metal4
     - 975.360
     - 0.500
     - ``clk``
   * - ``phy_data[29]``
     - output
     - South
     - Metal4
     - 980.160
     - 0.500
     - ``clk``
   * - ``phy_data[30]``
     - output
     - South
     - Metal4
     - 984.960
     - 0.500
     - ``clk``
   * - ``phy_data[31]``
     - output
     - South
     - Metal4
     - 989.760
     - 0.500
     - ``clk``
   * - ``phy_data[32]``
     - output
     - South
     - Metal4
     - 994.560
     - 0.500
     - ``clk``
   * - ``phy_data[33]``
     - output
     - South
     - Metal4
     - 999.360
     - 0.500
     - ``clk``
   * - ``phy_data[34]``
     - output
     - South
     - Metal4
     - 1004.160
     - 0.500
     - ``clk``
   * - ``phy_data[35]``
     - output
     - South
     - Metal4
     - 1008.960
     - 0.500
     - ``clk``
   * - ``phy_data[36]``
     - output
     - South
     - Metal4
     - 1013.760
     - 0.500
     - ``clk``
   * - ``phy_data[37]``
     - output
     - South
     - Metal4
     - 1018.560
     - 0.500
     - ``clk``
   * - ``phy_data[38]``
     - output
     - South
     - Metal4
     - 1023.360
     - 0.500
     - ``clk``
   * - ``phy_data[39]``
     - output
     - South
     - Metal4
     - 1028.160
     - 0.500
     - ``clk``
   * - ``phy_data[40]``
     - output
     - South
     - Metal4
     - 1032.960
     - 0.500
     - ``clk``
   * - ``phy_data[41]``
     - output
     - South
     - Metal4
     - 1037.760
     - 0.500
     - ``clk``
   * - ``phy_data[42]``
     - output
     - South
     - Metal4
     - 1042.560
     - 0.500
     - ``clk``
   * - ``phy_data[43]``
     - output
     - South
     - Metal4
     - 1047.360
     - 0.500
     - ``clk``
   * - ``phy_data[44]``
     - output
     - South
     - Metal4
     - 1052.160
     - 0.500
     - ``clk``
   * - ``phy_data[45]``
     - output
     - South
     - Metal4
     - 1056.960
     - 0.500
     - ``clk``
   * - ``phy_data[46]``
     - output
     - South
     - Metal4
     - 1061.760
     - 0.500
     - ``clk``
   * - ``phy_data[47]``
     - output
     - South
     - Metal4
     - 1066.560
     - 0.500
     - ``clk``
   * - ``clk``
     - input
     - South
     - Metal4
     - 1071.360
     - 0.500
     - clock root
   * - ``rst_n``
     - input
     - South
     - Metal4
     - 1076.160
     - 0.500
     - ``clk``
   * - ``phy_data[48]``
     - output
     - South
     - Metal4
     - 1080.960
     - 0.500
     - ``clk``
   * - ``phy_data[49]``
     - output
     - South
     - Metal4
     - 1085.760
     - 0.500
     - ``clk``
   * - ``phy_data[50]``
     - output
     - South
     - Metal4
     - 1090.560
     - 0.500
     - ``clk``
   * - ``phy_data[51]``
     - output
     - South
     - Metal4
     - 1095.360
     - 0.500
     - ``clk``
   * - ``phy_data[52]``
     - output
     - South
     - Metal4
     - 1100.160
     - 0.500
     - ``clk``
   * - ``phy_data[53]``
     - output
     - South
     - Metal4
     - 1104.960
     - 0.500
     - ``clk``
   * - ``phy_data[54]``
     - output
     - South
     - Metal4
     - 1109.760
     - 0.500
     - ``clk``
   * - ``phy_data[55]``
     - output
     - South
     - Metal4
     - 1114.560
     - 0.500
     - ``clk``
   * - ``phy_data[56]``
     - output
     - South
     - Metal4
     - 1119.360
     - 0.500
     - ``clk``
   * - ``phy_data[57]``
     - output
     - South
     - Metal4
     - 1124.160
     - 0.500
     - ``clk``
   * - ``phy_data[58]``
     - output
     - South
     - Metal4
     - 1128.960
     - 0.500
     - ``clk``
   * - ``phy_data[59]``
     - output
     - South
     - Metal4
     - 1133.760
     - 0.500
     - ``clk``
   * - ``phy_data[60]``
     - output
     - South
     - Metal4
     - 1138.560
     - 0.500
     - ``clk``
   * - ``phy_data[61]``
     - output
     - South
     - Metal4
     - 1143.360
     - 0.500
     - ``clk``
   * - ``phy_data[62]``
     - output
     - South
     - Metal4
     - 1148.160
     - 0.500
     - ``clk``
   * - ``phy_data[63]``
     - output
     - South
     - Metal4
     - 1152.960
     - 0.500
     - ``clk``
   * - ``phy_data[64]``
     - output
     - South
     - Metal4
     - 1157.760
     - 0.500
     - ``clk``
   * - ``phy_data[65]``
     - output
     - South
     - Metal4
     - 1162.560
     - 0.500
     - ``clk``
   * - ``phy_data[66]``
     - output
     - South
     - Metal4
     - 1167.360
     - 0.500
     - ``clk``
   * - ``phy_data[67]``
     - output
     - South
     - Metal4
     - 1172.160
     - 0.500
     - ``clk``
   * - ``phy_data[68]``
     - output
     - South
     - Metal4
     - 1176.960
     - 0.500
     - ``clk``
   * - ``phy_data[69]``
     - output
     - South
     - Metal4
     - 1181.760
     - 0.500
     - ``clk``
   * - ``phy_data[70]``
     - output
     - South
     - Metal4
     - 1186.560
     - 0.500
     - ``clk``
   * - ``phy_data[71]``
     - output
     - South
     - Metal4
     - 1191.360
     - 0.500
     - ``clk``
   * - ``phy_data[72]``
     - output
     - South
     - Metal4
     - 1196.160
     - 0.500
     - ``clk``
   * - ``phy_data[73]``
     - output
     - South
     - Metal4
     - 1200.960
     - 0.500
     - ``clk``
   * - ``phy_data[74]``
     - output
     - South
     - Metal4
     - 1205.760
     - 0.500
     - ``clk``
   * - ``phy_data[75]``
     - output
     - South
     - Metal4
     - 1210.560
     - 0.500
     - ``clk``
   * - ``phy_data[76]``
     - output
     - South
     - Metal4
     - 1215.360
     - 0.500
     - ``clk``
   * - ``phy_data[77]``
     - output
     - South
     - Metal4
     - 1220.160
     - 0.500
     - ``clk``
   * - ``phy_data[78]``
     - output
     - South
     - Metal4
     - 1224.960
     - 0.500
     - ``clk``
   * - ``phy_data[79]``
     - output
     - South
     - Metal4
     - 1229.760
     - 0.500
     - ``clk``
   * - ``phy_data[80]``
     - output
     - South
     - Metal4
     - 1234.560
     - 0.500
     - ``clk``
   * - ``phy_data[81]``
     - output
     - South
     - Metal4
     - 1239.360
     - 0.500
     - ``clk``
   * - ``phy_data[82]``
     - output
     - South
     - Metal4
     - 1244.160
     - 0.500
     - ``clk``
   * - ``phy_data[83]``
     - output
     - South
     - Metal4
     - 1248.960
     - 0.500
     - ``clk``
   * - ``phy_data[84]``
     - output
     - South
     - Metal4
     - 1253.760
     - 0.500
     - ``clk``
   * - ``phy_data[85]``
     - output
     - South
     - Metal4
     - 1258.560
     - 0.500
     - ``clk``
   * - ``phy_data[86]``
     - output
     - South
     - Metal4
     - 1263.360
     - 0.500
     - ``clk``
   * - ``phy_data[87]``
     - output
     - South
     - Metal4
     - 1268.160
     - 0.500
     - ``clk``
   * - ``phy_data[88]``
     - output
     - South
     - Metal4
     - 1272.960
     - 0.500
     - ``clk``
   * - ``phy_data[89]``
     - output
     - South
     - Metal4
     - 1277.760
     - 0.500
     - ``clk``
   * - ``phy_data[90]``
     - output
     - South
     - Metal4
     - 1282.560
     - 0.500
     - ``clk``
   * - ``phy_data[91]``
     - output
     - South
     - Metal4
     - 1287.360
     - 0.500
     - ``clk``
   * - ``phy_data[92]``
     - output
     - South
     - Metal4
     - 1292.160
     - 0.500
     - ``clk``
   * - ``phy_data[93]``
     - output
     - South
     - Metal4
     - 1296.960
     - 0.500
     - ``clk``
   * - ``phy_data[94]``
     - output
     - South
     - Metal4
     - 1301.760
     - 0.500
     - ``clk``
   * - ``phy_data[95]``
     - output
     - South
     - Metal4
     - 1306.560
     - 0.500
     - ``clk``
   * - ``phy_sof``
     - output
     - South
     - Metal4
     - 1311.360
     - 0.500
     - ``clk``
   * - ``bc_clk``
     - input
     - South
     - Metal4
     - 1316.160
     - 0.500
     - clock root
   * - ``bc_rst_n``
     - input
     - South
     - Metal4
     - 1320.960
     - 0.500
     - ``bc_clk``
   * - ``bc_valid``
     - input
     - South
     - Metal4
     - 1325.760
     - 0.500
     - ``bc_clk``
   * - ``bc_last``
     - input
     - South
     - Metal4
     - 1330.560
     - 0.500
     - ``bc_clk``
   * - ``bc_data[0]``
     - input
     - South
     - Metal4
     - 1335.360
     - 0.500
     - ``bc_clk``
   * - ``bc_data[1]``
     - input
     - South
     - Metal4
     - 1340.160
     - 0.500
     - ``bc_clk``
   * - ``bc_data[2]``
     - input
     - South
     - Metal4
     - 1344.960
     - 0.500
     - ``bc_clk``
   * - ``bc_data[3]``
     - input
     - South
     - Metal4
     - 1349.760
     - 0.500
     - ``bc_clk``
   * - ``bc_data[4]``
     - input
     - South
     - Metal4
     - 1354.560
     - 0.500
     - ``bc_clk``
   * - ``bc_data[5]``
     - input
     - South
     - Metal4
     - 1359.360
     - 0.500
     - ``bc_clk``
   * - ``bc_data[6]``
     - input
     - South
     - Metal4
     - 1364.160
     - 0.500
     - ``bc_clk``
   * - ``bc_data[7]``
     - input
     - South
     - Metal4
     - 1368.960
     - 0.500
     - ``bc_clk``
   * - ``scan_en``
     - input
     - South
     - Metal4
     - 1373.760
     - 0.500
     - none
   * - ``scan_mode``
     - input
     - South
     - Metal4
     - 1378.560
     - 0.500
     - none
   * - ``scan_in[0]``
     - input
     - South
     - Metal4
     - 1383.360
     - 0.500
     - ``clk``
   * - ``scan_in[1]``
     - input
     - South
     - Metal4
     - 1388.160
     - 0.500
     - ``clk``
   * - ``scan_in[2]``
     - input
     - South
     - Metal4
     - 1392.960
     - 0.500
     - ``clk``
   * - ``scan_in[3]``
     - input
     - South
     - Metal4
     - 1397.760
     - 0.500
     - ``clk``
   * - ``scan_in[4]``
     - input
     - South
     - Metal4
     - 1402.560
     - 0.500
     - ``clk``
   * - ``scan_in[5]``
     - input
     - South
     - Metal4
     - 1407.360
     - 0.500
     - ``clk``
   * - ``scan_in[6]``
     - input
     - South
     - Metal4
     - 1412.160
     - 0.500
     - ``clk``
   * - ``scan_in[7]``
     - input
     - South
     - Metal4
     - 1416.960
     - 0.500
     - ``bc_clk``
   * - ``scan_out[0]``
     - output
     - South
     - Metal4
     - 1421.760
     - 0.500
     - ``clk``
   * - ``scan_out[1]``
     - output
     - South
     - Metal4
     - 1426.560
     - 0.500
     - ``clk``
   * - ``scan_out[2]``
     - output
     - South
     - Metal4
     - 1431.360
     - 0.500
     - ``clk``
   * - ``scan_out[3]``
     - output
     - South
     - Metal4
     - 1436.160
     - 0.500
     - ``clk``
   * - ``scan_out[4]``
     - output
     - South
     - Metal4
     - 1440.960
     - 0.500
     - ``clk``
   * - ``scan_out[5]``
     - output
     - South
     - Metal4
     - 1445.760
     - 0.500
     - ``clk``
   * - ``scan_out[6]``
     - output
     - South
     - Metal4
     - 1450.560
     - 0.500
     - ``clk``
   * - ``scan_out[7]``
     - output
     - South
     - Metal4
     - 1455.360
     - 0.500
     - ``bc_clk``
   * - ``vbus_in[0]``
     - input
     - West
     - Metal3
     - 0.500
     - 726.180
     - ``clk``
   * - ``vbus_in[1]``
     - input
     - West
     - Metal3
     - 0.500
     - 729.120
     - ``clk``
   * - ``vbus_in[2]``
     - input
     - West
     - Metal3
     - 0.500
     - 732.060
     - ``clk``
   * - ``vbus_in[3]``
     - input
     - West
     - Metal3
     - 0.500
     - 735.000
     - ``clk``
   * - ``vbus_in[4]``
     - input
     - West
     - Metal3
     - 0.500
     - 737.940
     - ``clk``
   * - ``vbus_in[5]``
     - input
     - West
     - Metal3
     - 0.500
     - 740.880
     - ``clk``
   * - ``vbus_in[6]``
     - input
     - West
     - Metal3
     - 0.500
     - 743.820
     - ``clk``
   * - ``vbus_in[7]``
     - input
     - West
     - Metal3
     - 0.500
     - 746.760
     - ``clk``
   * - ``vbus_in[8]``
     - input
     - West
     - Metal3
     - 0.500
     - 749.700
     - ``clk``
   * - ``vbus_in[9]``
     - input
     - West
     - Metal3
     - 0.500
     - 752.640
     - ``clk``
   * - ``vbus_in[10]``
     - input
     - West
     - Metal3
     - 0.500
     - 755.580
     - ``clk``
   * - ``vbus_in[11]``
     - input
     - West
     - Metal3
     - 0.500
     - 758.520
     - ``clk``
   * - ``vbus_in[12]``
     - input
     - West
     - Metal3
     - 0.500
     - 761.460
     - ``clk``
   * - ``vbus_in[13]``
     - input
     - West
     - Metal3
     - 0.500
     - 764.400
     - ``clk``
   * - ``vbus_in[14]``
     - input
     - West
     - Metal3
     - 0.500
     - 767.340
     - ``clk``
   * - ``vbus_in[15]``
     - input
     - West
     - Metal3
     - 0.500
     - 770.280
     - ``clk``
   * - ``vbus_in[16]``
     - input
     - West
     - Metal3
     - 0.500
     - 773.220
     - ``clk``
   * - ``vbus_in[17]``
     - input
     - West
     - Metal3
     - 0.500
     - 776.160
     - ``clk``
   * - ``vbus_in[18]``
     - input
     - West
     - Metal3
     - 0.500
     - 779.100
     - ``clk``
   * - ``vbus_in[19]``
     - input
     - West
     - Metal3
     - 0.500
     - 782.040
     - ``clk``
   * - ``vbus_in[20]``
     - input
     - West
     - Metal3
     - 0.500
     - 784.980
     - ``clk``
   * - ``vbus_in[21]``
     - input
     - West
     - Metal3
     - 0.500
     - 787.920
     - ``clk``
   * - ``vbus_in[22]``
     - input
     - West
     - Metal3
     - 0.500
     - 790.860
     - ``clk``
   * - ``vbus_in[23]``
     - input
     - West
     - Metal3
     - 0.500
     - 793.800
     - ``clk``
   * - ``vbus_in[24]``
     - input
     - West
     - Metal3
     - 0.500
     - 796.740
     - ``clk``
   * - ``vbus_in[25]``
     - input
     - West
     - Metal3
     - 0.500
     - 799.680
     - ``clk``
   * - ``vbus_in[26]``
     - input
     - West
     - Metal3
     - 0.500
     - 802.620
     - ``clk``
   * - ``vbus_in[27]``
     - input
     - West
     - Metal3
     - 0.500
     - 805.560
     - ``clk``
   * - ``vbus_in[28]``
     - input
     - West
     - Metal3
     - 0.500
     - 808.500
     - ``clk``
   * - ``vbus_in[29]``
     - input
     - West
     - Metal3
     - 0.500
     - 811.440
     - ``clk``
   * - ``vbus_in[30]``
     - input
     - West
     - Metal3
     - 0.500
     - 814.380
     - ``clk``
   * - ``vbus_in[31]``
     - input
     - West
     - Metal3
     - 0.500
     - 817.320
     - ``clk``
   * - ``vbus_in[32]``
     - input
     - West
     - Metal3
     - 0.500
     - 820.260
     - ``clk``
   * - ``vbus_in[33]``
     - input
     - West
     - Metal3
     - 0.500
     - 823.200
     - ``clk``
   * - ``vbus_in[34]``
     - input
     - West
     - Metal3
     - 0.500
     - 826.140
     - ``clk``
   * - ``vbus_in[35]``
     - input
     - West
     - Metal3
     - 0.500
     - 829.080
     - ``clk``
   * - ``vbus_in[36]``
     - input
     - West
     - Metal3
     - 0.500
     - 832.020
     - ``clk``
   * - ``vbus_in[37]``
     - input
     - West
     - Metal3
     - 0.500
     - 834.960
     - ``clk``
   * - ``vbus_in[38]``
     - input
     - West
     - Metal3
     - 0.500
     - 837.900
     - ``clk``
   * - ``vbus_in[39]``
     - input
     - West
     - Metal3
     - 0.500
     - 840.840
     - ``clk``
   * - ``vbus_in[40]``
     - input
     - West
     - Metal3
     - 0.500
     - 843.780
     - ``clk``
   * - ``vbus_in[41]``
     - input
     - West
     - Metal3
     - 0.500
     - 846.720
     - ``clk``
   * - ``vbus_in[42]``
     - input
     - West
     - Metal3
     - 0.500
     - 849.660
     - ``clk``
   * - ``vbus_in[43]``
     - input
     - West
     - Metal3
     - 0.500
     - 852.600
     - ``clk``
   * - ``vbus_in[44]``
     - input
     - West
     - Metal3
     - 0.500
     - 855.540
     - ``clk``
   * - ``vbus_in[45]``
     - input
     - West
     - Metal3
     - 0.500
     - 858.480
     - ``clk``
   * - ``vbus_in[46]``
     - input
     - West
     - Metal3
     - 0.500
     - 861.420
     - ``clk``
   * - ``vbus_in[47]``
     - input
     - West
     - Metal3
     - 0.500
     - 864.360
     - ``clk``
   * - ``vbus_in[48]``
     - input
     - West
     - Metal3
     - 0.500
     - 867.300
     - ``clk``
   * - ``vbus_in[49]``
     - input
     - West
     - Metal3
     - 0.500
     - 870.240
     - ``clk``
   * - ``vbus_in[50]``
     - input
     - West
     - Metal3
     - 0.500
     - 873.180
     - ``clk``
   * - ``vbus_in[51]``
     - input
     - West
     - Metal3
     - 0.500
     - 876.120
     - ``clk``
   * - ``vbus_in[52]``
     - input
     - West
     - Metal3
     - 0.500
     - 879.060
     - ``clk``
   * - ``vbus_in[53]``
     - input
     - West
     - Metal3
     - 0.500
     - 882.000
     - ``clk``
   * - ``vbus_in[54]``
     - input
     - West
     - Metal3
     - 0.500
     - 884.940
     - ``clk``
   * - ``vbus_in[55]``
     - input
     - West
     - Metal3
     - 0.500
     - 887.880
     - ``clk``
   * - ``vbus_in[56]``
     - input
     - West
     - Metal3
     - 0.500
     - 890.820
     - ``clk``
   * - ``vbus_in[57]``
     - input
     - West
     - Metal3
     - 0.500
     - 893.760
     - ``clk``
   * - ``vbus_in[58]``
     - input
     - West
     - Metal3
     - 0.500
     - 896.700
     - ``clk``
   * - ``vbus_in[59]``
     - input
     - West
     - Metal3
     - 0.500
     - 899.640
     - ``clk``
   * - ``vbus_in[60]``
     - input
     - West
     - Metal3
     - 0.500
     - 902.580
     - ``clk``
   * - ``vbus_in[61]``
     - input
     - West
     - Metal3
     - 0.500
     - 905.520
     - ``clk``
   * - ``vbus_in[62]``
     - input
     - West
     - Metal3
     - 0.500
     - 908.460
     - ``clk``
   * - ``vbus_in[63]``
     - input
     - West
     - Metal3
     - 0.500
     - 911.400
     - ``clk``
   * - ``vbus_in[64]``
     - input
     - West
     - Metal3
     - 0.500
     - 914.340
     - ``clk``
   * - ``vbus_in[65]``
     - input
     - West
     - Metal3
     - 0.500
     - 917.280
     - ``clk``
   * - ``vbus_in[66]``
     - input
     - West
     - Metal3
     - 0.500
     - 920.220
     - ``clk``
   * - ``vbus_in[67]``
     - input
     - West
     - Metal3
     - 0.500
     - 923.160
     - ``clk``
   * - ``vbus_in[68]``
     - input
     - West
     - Metal3
     - 0.500
     - 926.100
     - ``clk``
   * - ``vbus_in[69]``
     - input
     - West
     - Metal3
     - 0.500
     - 929.040
     - ``clk``
   * - ``vbus_in[70]``
     - input
     - West
     - Metal3
     - 0.500
     - 931.980
     - ``clk``
   * - ``vbus_in[71]``
     - input
     - West
     - Metal3
     - 0.500
     - 934.920
     - ``clk``
   * - ``vbus_in[72]``
     - input
     - West
     - Metal3
     - 0.500
     - 937.860
     - ``clk``
   * - ``vbus_in[73]``
     - input
     - West
     - Metal3
     - 0.500
     - 940.800
     - ``clk``
   * - ``vbus_in[74]``
     - input
     - West
     - Metal3
     - 0.500
     - 943.740
     - ``clk``
   * - ``vbus_in[75]``
     - input
     - West
     - Metal3
     - 0.500
     - 946.680
     - ``clk``
   * - ``vbus_in[76]``
     - input
     - West
     - Metal3
     - 0.500
     - 949.620
     - ``clk``
   * - ``vbus_in[77]``
     - input
     - West
     - Metal3
     - 0.500
     - 952.560
     - ``clk``
   * - ``vbus_in[78]``
     - input
     - West
     - Metal3
     - 0.500
     - 955.500
     - ``clk``
   * - ``vbus_in[79]``
     - input
     - West
     - Metal3
     - 0.500
     - 958.440
     - ``clk``
   * - ``vbus_in[80]``
     - input
     - West
     - Metal3
     - 0.500
     - 961.380
     - ``clk``
   * - ``vbus_in[81]``
     - input
     - West
     - Metal3
     - 0.500
     - 964.320
     - ``clk``
   * - ``vbus_in[82]``
     - input
     - West
     - Metal3
     - 0.500
     - 967.260
     - ``clk``
   * - ``vbus_in[83]``
     - input
     - West
     - Metal3
     - 0.500
     - 970.200
     - ``clk``
   * - ``vbus_in[84]``
     - input
     - West
     - Metal3
     - 0.500
     - 973.140
     - ``clk``
   * - ``vbus_in[85]``
     - input
     - West
     - Metal3
     - 0.500
     - 976.080
     - ``clk``
   * - ``vbus_in[86]``
     - input
     - West
     - Metal3
     - 0.500
     - 979.020
     - ``clk``
   * - ``vbus_in[87]``
     - input
     - West
     - Metal3
     - 0.500
     - 981.960
     - ``clk``
   * - ``vbus_in[88]``
     - input
     - West
     - Metal3
     - 0.500
     - 984.900
     - ``clk``
   * - ``vbus_in[89]``
     - input
     - West
     - Metal3
     - 0.500
     - 987.840
     - ``clk``
   * - ``vbus_in[90]``
     - input
     - West
     - Metal3
     - 0.500
     - 990.780
     - ``clk``
   * - ``vbus_in[91]``
     - input
     - West
     - Metal3
     - 0.500
     - 993.720
     - ``clk``
   * - ``vbus_in[92]``
     - input
     - West
     - Metal3
     - 0.500
     - 996.660
     - ``clk``
   * - ``vbus_in[93]``
     - input
     - West
     - Metal3
     - 0.500
     - 999.600
     - ``clk``
   * - ``vbus_in[94]``
     - input
     - West
     - Metal3
     - 0.500
     - 1002.540
     - ``clk``
   * - ``vbus_in[95]``
     - input
     - West
     - Metal3
     - 0.500
     - 1005.480
     - ``clk``
   * - ``vbus_in[96]``
     - input
     - West
     - Metal3
     - 0.500
     - 1008.420
     - ``clk``
   * - ``vbus_in[97]``
     - input
     - West
     - Metal3
     - 0.500
     - 1011.360
     - ``clk``
   * - ``vbus_in[98]``
     - input
     - West
     - Metal3
     - 0.500
     - 1014.300
     - ``clk``
   * - ``vbus_in[99]``
     - input
     - West
     - Metal3
     - 0.500
     - 1017.240
     - ``clk``
   * - ``vbus_in[100]``
     - input
     - West
     - Metal3
     - 0.500
     - 1020.180
     - ``clk``
   * - ``vbus_in[101]``
     - input
     - West
     - Metal3
     - 0.500
     - 1023.120
     - ``clk``
   * - ``vbus_in[102]``
     - input
     - West
     - Metal3
     - 0.500
     - 1026.060
     - ``clk``
   * - ``vbus_in[103]``
     - input
     - West
     - Metal3
     - 0.500
     - 1029.000
     - ``clk``
