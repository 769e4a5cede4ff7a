===========================
Muskingum-FEC specification
===========================

Design
======

Muskingum-FEC (``mfec``) is the forward-channel encoder of an automotive camera serializer. It
takes 96-bit camera words from the CSI-2 aggregator and packs them into 64-word frames that are
protected by four interleaved RS(192,180) codes. It keeps the last 16 frames in a replay ring of
SRAM and sends every word to the PAM4 PHY as 48 Gray-coded symbols. Acknowledgments (ACK) from
the back channel release frames, and negative acknowledgments (NAK) have them sent again. Register
writes arrive over the same back channel, and the management bus reads the registers through a
small read port. The block also carries a 104-bit video bus from the west edge to the east edge
in two register stages.

We build it flat, as one level with top module ``mfec``, in IHP SG13G2 at 133.33 MHz (7.5 ns)
with eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs. The replay ring and the video bus both span the
die, so a partition edge would only cut their paths. The four encoders are identical but small
and share one flat placement.

A frame leaves every 64 cycles (one frame time, 480 ns) whatever the traffic, and carries 719
camera bytes. The camera payload is therefore 719 x 8 bit / 480 ns = 11.98 Gb/s on a PHY that
takes 96 bits a cycle (48 symbols at 6.4 GBd).

Frame and code
==============

The frame format, the code, the scrambler, the fill and escape words and the Gray map are defined
in the interface specification (*Muskingum-FEC interface*), sections Frames, Code, Scrambler,
Fill and escape words and Gray map. The design follows from a few of their figures.

- Byte lane k of every word belongs to encoder k mod 4. Each encoder therefore takes three bytes
  a cycle, 180 in words 0 to 59, and puts out its 12 parity symbols in words 60 to 63.
- A frame carries 719 camera bytes, one short of 60 camera words. The gearbox carries words
  across word and frame boundaries in a 24-byte window, and the word alignment moves by one byte
  every frame.
- The scrambler restarts at word 0 of every frame, so a replay or resend slot between two live
  frames leaves it no state to restore. Replays and resends are read back from the ring as they
  were sent and pass neither the scrambler nor the encoders.
- The gearbox inserts the sequence byte and the fill and escape words, since it is the stage
  that sees the FIFO head. It holds the next camera word in a unit register and compares it with
  FILL in the cycle that places it, the cycle whose FILL the escape word takes.

Units
=====

Every unit is one module in one file. Clock gates, synchronizers and SRAMs are instantiated
through the wrappers ``clock_gate`` (sg13g2_slgcp_1 with GATE = enable and SCE = ``scan_en``),
``sync_2ff``, ``reset_sync`` and ``sram_256x48``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``ingress_fifo``
     - Elastic buffer of DEPTH entries in flip-flops, one clock gate per entry, registered
       ``in_ready``
   * - ``frame_gearbox``
     - 12-byte gearbox over a 24-byte window, sequence byte, fill and escape words
   * - ``frame_scrambler``
     - 96-bit parallel PRBS31, restarted every frame
   * - ``rs_encoder`` (four)
     - RS(192,180), folds three symbols a cycle into its 96-bit parity
   * - ``frame_assembler``
     - Lane distribution, parity read-out in words 60 to 63, frame word register
   * - ``replay_ring``
     - Four banks of two ``sram_256x48``, write registers, read registers at the macro pins,
       registered 4:1 bank mux
   * - ``replay_ctrl``
     - Window, ACK and NAK handling, replay queue, frame scheduler
   * - ``output_merge``
     - Live delay line, live or replay select and Gray map in front of the output register
   * - ``bc_parser``
     - Back-channel packet parser with CRC-8, on ``bc_clk``
   * - ``bc_msg_fifo``
     - Asynchronous message FIFO from ``bc_clk`` to ``clk``
   * - ``csr``
     - Registers, counters and the management read port
   * - ``vbus_pipe``
     - The two register stages of the video bus

Pipeline
========

Everything except ``bc_parser`` and the write side of ``bc_msg_fifo`` runs on ``clk``. A word
moves one stage a cycle, with its slot kind and word index beside it.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Register
     - Unit
   * - P0
     - Slot decision at word 63, word counter, FIFO head
     - ``replay_ctrl``, ``ingress_fifo``
   * - P1
     - Gearbox word with the sequence byte
     - ``frame_gearbox``
   * - P2
     - Scrambled word
     - ``frame_scrambler``
   * - P3
     - Encoder input word, parity registers
     - ``rs_encoder``
   * - P4
     - Frame word (data or parity)
     - ``frame_assembler``
   * - P5
     - Ring write data, row address and bank enables
     - ``replay_ring``
   * - P6
     - SRAM access
     - macro
   * - P7
     - Read data at the macro pins
     - ``replay_ring``
   * - P8
     - Bank mux
     - ``replay_ring``
   * - P9
     - ``phy_data``: live word (P5 delayed three stages) or replay word, Gray mapped
     - ``output_merge``

The ring is accessed at P5 only, once a cycle. A live word is written there and a replay word is
read there, and the live path is delayed to match the read. A write and a read therefore never
meet on one bank, and the accesses to a slot happen in the order of the frame slots. In a replay
or resend slot the gearbox places no camera word, so it pops the FIFO only to fill an empty unit
register, and the encoders are clock-gated. A frame decided
at P0 puts its word 0 on ``phy_data`` 9 cycles later.

The next live write to a slot always reaches P5 after the last read of that slot's replay or
resend, so a read never sees words of a later frame. The pipeline model checks this with 4-word
frames, where P0 to P5 hold parts of three frames instead of the design's two.

Replay ring
===========

The ring holds 16 frames, one per slot, indexed by sequence number:

- slot = seq[3:0], bank = seq[3:2], row = {seq[1:0], word[5:0]},
- the two SRAMs of bank b hold bits 47:0 (even macro, 2b) and 95:48 (odd macro, 2b+1),
- A_MEN is high only on the bank accessed in that cycle,
- A_BM is tied to all ones, A_DLY to 1, and the BIST port is held inactive.

Replay controller
=================

The replay rules are specified in the interface specification, sections Replay behaviour and
Requests that meet. ``replay_ctrl`` holds them in three sets of registers:

- the window, as the slot of the oldest unacknowledged frame and the count,
- the slot table, with a busy bit and the upper four sequence bits for each of the 16 slots, so
  that an 8-bit sequence number is in the window when its slot is busy with the same upper bits,
- the replay queue, 16 entries in order of arrival, each holding a slot number and an
  acknowledged flag.

The decision at word 63 reads these registers as they stood before the edge. It searches the
queue from its head for the first entry without the acknowledged flag, takes it, and removes the
entries ahead of it. The NAK in the FIFO read register, if it is in the window, counts as one more
candidate behind the last entry. The decision therefore takes that NAK whenever no unacknowledged
entry is queued, whether or not the queue is empty, and the NAK is then not pushed. This is the
only bypass. An ACK in the same cycle updates the window, the slot table and the flags at the edge
but does not change the decision.

A message at the FIFO head is taken in the cycle in which it is valid and is checked against the
same registered state.

- An accepted ACK frees its slots and sets the acknowledged flag on every queue entry it covers.
- An accepted NAK is pushed at the tail in the same cycle in which a decision removes entries at
  the head. Its duplicate check compares it with every held entry, acknowledged or not, including
  the entry that the decision is taking.
- An ACK and a live decision in one cycle update the window together. The oldest slot moves past
  the released frames, and the count loses them and gains the live frame. The live slot is
  oldest + count from before the edge, which was free in that state, so it is never one of the
  slots that the ACK frees.

Acknowledged entries behind the taken entry stay until a later decision removes them. A decision
that finds no unacknowledged entry removes them all, and a live decision is such a decision. A
slot can only be reused by a live decision, so no held entry ever names a slot that has since
taken a later frame, and a 4-bit slot number is enough for an entry. The queue never holds more
than 16 entries, acknowledged ones included, which the pipeline model checks (see Protocol
models below).

Back channel
============

The packets, the CRC and the handling of bad packets are defined in the interface
specification, section Back channel. ``bc_parser`` registers ``bc_valid``, ``bc_last`` and
``bc_data`` at the pins. It compares the CRC combinationally on the registered last byte and
pushes the message at the next ``bc_clk`` edge with no further stage, which is what the NAK
latency budget counts. It reads the ``clk`` domain's reset status through ``sync_2ff`` and drops
every packet with a byte taken while that domain was in reset. After its own reset it drops bytes up to and
including the first ``bc_last``.

Message FIFO
============

``bc_msg_fifo`` carries messages from ``bc_clk`` to ``clk``. It has 8 entries of {type[1:0],
field[7:0], data[31:0]}, with type 0 for ACK, 1 for NAK, 2 for WRITE and 3 for ERROR, and field
holding the sequence number or the register address. The pointers are Gray-coded and cross through
two synchronizer flops each way. The ``clk`` side has a registered head (``msg_valid``,
``msg_type``, ``msg_field``, ``msg_slot``, ``msg_data``) and a pop (``msg_pop``). ``msg_slot`` is
``msg_field[3:0]`` decoded to one-hot and loaded with the head, so the window check in
``replay_ctrl`` starts from a register. The consumer takes every message in the cycle in which it
is valid. ACK and NAK go to ``replay_ctrl``, and WRITE and ERROR go to ``csr``.

The FIFO cannot fill while ``clk`` runs out of reset. The parser can push at every ``bc_clk`` edge,
since a single byte with ``bc_last`` ends a bad packet and pushes an ERROR, but the ``clk`` side
pops every cycle, which is shorter.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Name
     - Kind
     - Value
   * - ``clk``
     - Main clock, PHY word clock
     - 7.5 ns, setup uncertainty 0.25 ns, hold uncertainty 0.05 ns
   * - ``bc_clk``
     - Back-channel clock, asynchronous to ``clk``
     - 26.667 ns, setup uncertainty 0.8 ns
   * - ``func``
     - Functional mode
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - Scan shift mode
     - ``scan_en`` = 1, ``scan_mode`` = 1, ``clk`` and ``bc_clk`` at 40 ns
   * - ``func150``
     - Functional mode at the 7.2 GBd link rate, from release 1.3
     - ``scan_en`` = 0, ``scan_mode`` = 0, ``clk`` at 6.667 ns, ``bc_clk`` unchanged

Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners. The only
paths between the two clock domains are the FIFO's Gray pointers and the two reset status bits,
each through ``sync_2ff``, and the FIFO array, which the ``clk`` side reads only after the
synchronized write pointer shows the entry written.

Resets
------

Each domain has one active-low reset pin (``rst_n`` for ``clk``, ``bc_rst_n`` for ``bc_clk``),
asserted and released synchronously to its own clock. The pin passes through ``reset_sync``, two
flops with no asynchronous clear, and the domain's registers take the synchronizer output on their
asynchronous clear pins. The reset net is therefore launched by a flop and is timed for recovery
and removal. A pin that falls just before an edge can no longer catch the registers half cleared
at that edge. A push at that edge still uses the old, whole message, and every register clears
together after it. With ``scan_mode`` = 1 the synchronizer is bypassed and the pin drives the
reset directly.

The pointers of ``bc_msg_fifo`` and their synchronizers are cleared only when both domains are in
reset. In each domain the pointer reset is its own reset AND the other domain's reset status,
which reaches it through ``sync_2ff``. A domain that is reset alone keeps its pointer and stops
pushing or popping, so no pointer jumps under the other side. This needs the two resets, when
they are low together, to overlap long enough for each status to cross, and ``bc_rst_n`` not to
fall while the ``bc_clk`` side still sees the ``clk`` domain in reset from before its release. The
interface specification (section Resets) sets both.

What each reset does at the ports, including the quiet time after ``rst_n`` and its length, is
specified in the interface specification, section Resets. In the design:

- ``replay_ctrl`` counts the quiet time in frames of its own word counter, with no decision and
  no frame until the count ends, and drops every ACK and NAK that it takes meanwhile.
- After ``rst_n`` the ``clk`` side of ``bc_msg_fifo`` drains the backlog one entry a cycle, up to
  the write pointer that it sees at the release, and discards it, because those messages refer
  to the old sequence.
- After ``bc_rst_n`` alone only the parser and the write side of the FIFO restart, and the
  ``clk`` side goes on with frames and with the messages already pushed.

The shortest safe quiet time follows from the far end's answer and detection bounds and is
derived in *Integration notes*, section Restart and quiet time.

The video bus stages have no reset, so a reset of the encoder does not break the second link's
video.

Scan
----

Every flip-flop is a scan flop. There are eight chains (``scan_in[7:0]``, ``scan_out[7:0]``).
Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``bc_clk`` flops, so no chain crosses a
domain. In shift mode ``scan_mode`` bypasses the reset synchronizers and every clock gate passes
the clock while ``scan_en`` is high. No chain ends on the first stage of a synchronizer. The RTL
ties ``scan_out`` to 0, and the flow stitches the chains.

Clocking and power
==================

From release 1.2 the block must draw at most 67.0 mW in the sustained workload (bench run
``workload``, from ``traffic_start_ns`` to ``traffic_end_ns``, mode ``func``, typical corner
1.20 V and 25 C, SRAM power from the kit's Liberty). Release 1.1 drew 74.66 mW there.

Where the power goes
--------------------

We built the 1.1 sources, with the ECO's function folded in, with the 1.1 flow and measured the
workload (run record *Power baseline of release 1.2*, commit 6dae94e). The routed repair stage
crashed in that run, so the figures are those of the detailed route, before about 100 hold and
slew cells were added. They are 74.75 mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - mW
     - Notes
   * - Registers
     - 32.71
     - 5,779 scan flops. A flop clocked in every cycle draws 5.6 to 5.9 uW while it holds its
       value and about 9 to 10 uW while its data toggle.
   * - Clock tree
     - 14.56
     - 1,436 buffers. The 861 leaf buffers (781 sg13g2_buf_8, 80 sg13g2_buf_16) draw 9.37 mW,
       each leaf driving at most 8 flops.
   * - SRAMs
     - 14.13
     - Two macros write in every cycle at 48.4 pJ each, 12.9 mW. The six idle macros see
       ``A_WEN`` or ``A_REN`` high at each edge, 0.515 or 0.306 pJ, about 0.4 mW (Liberty estimate).
   * - Logic
     - 13.35
     - Of it, 6.93 mW in data buffers, 4.81 mW of them added by the timing-driven placement.

926 flops are clocked in every cycle of the workload and never change. They draw 5.41 mW, and
the clock tree below them about 2.3 mW more (estimate, 2.5 uW a sink):

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Unit
     - Idle flops
     - mW
     - Registers
   * - ``replay_ring``
     - 489
     - 2.89
     - ``captured`` (384), ``read_word`` (96), and the bank row of the idle banks
   * - ``csr``
     - 224
     - 1.28
     - counters, scratch, fill byte, read data
   * - ``replay_ctrl``
     - 145
     - 0.82
     - queue, slot table, window
   * - ``bc_msg_fifo``
     - 44
     - 0.26
     - head register (``msg_data``, ``msg_field``)
   * - others
     - 24
     - 0.16
     -

The 384 ``bank_data`` flops of the ring are loaded in one cycle in four but clocked in every
cycle, 2.15 mW.

Clock gates
-----------

Each gate is a ``clock_gate`` wrapper, with ``scan_en`` on its test input so that shift passes
every clock. Every enable below comes from registers through a few gates. None of them gets a
timing exception, and the flow times each one against the rising edge at its gate.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 28 18

   * - Unit
     - Registers
     - Gates
     - Enable
     - Expected saving
   * - ``replay_ring``
     - ``captured[b]`` (96 each)
     - 4
     - ``read_access[b]``, the read flag of bank b registered at the edge at which the macro
       samples the read, so high in the cycle in which its data stand at ``A_DOUT`` (P7)
     - 2.2 mW and its tree
   * - ``replay_ring``
     - ``read_word``
     - 1
     - any ``read_select``, or ``holding``, which is high in the cycle after it and in the
       first cycle after reset, so that the register loads the mux's zero then
     - 0.6 mW and its tree
   * - ``replay_ring``
     - ``row[b]`` and ``bank_data[b]`` (104 each)
     - 4
     - ``bank_next[b]``, the existing load enable
     - 1.6 mW (three cycles in four) and that part of its tree
   * - ``csr``
     - each of the ten counters
     - 10
     - the counter's write or event
     - 0.9 mW and its tree
   * - ``csr``
     - ``cfg_fill`` and ``scratch``
     - 1
     - a write to either
     - 0.2 mW and its tree
   * - ``replay_ctrl``
     - window, slot table, queue, ``frame_slot``, ``frame_sequence``, ``frame_active``,
       ``frame_live`` (243 flops)
     - 1
     - the decision (word 63 outside the quiet time) or a valid message at the FIFO head
     - 0.8 mW from its idle flops, about 0.5 mW from the others, and its tree

Every gated register keeps its own load condition under the gate, so each enable only has to
include the cycles in which its registers load. The read data register of ``csr`` and the
FIFO head register of ``bc_msg_fifo`` keep the free clock. The first is a port register, whose
clock must stay at the port-register skew, and the second sits at the clock crossing.

The SRAM clock is never gated, since the ring writes in every cycle. Its capture flops now sit
behind their bank's gate, so the SRAM joins the gate's input net through a buffer of its own
instead of their leaf. The capture flops may then see the clock later than the macro, by up to
the gate's delay. We take no credit for that in the read path's 1.3 ns, and the same skew comes
off the hold margin from ``A_DOUT`` to the capture flops, which sign-off times at the fast
corner with the clock slews as built.

SRAM strobes
------------

We first ANDed ``A_WEN`` and ``A_REN`` with ``A_MEN``, since the macro's Liberty charges
0.515 pJ at each edge of an idle macro with ``A_WEN`` high and 0.306 pJ with ``A_REN`` high,
about 0.4 mW in all. The trial build then read 4.15 mW for the eight macros in place of 14.13 mW,
although two of them still write in every cycle. The power analysis takes each pin's duty on its
own and multiplies them for a ``when`` condition, so with ``A_WEN`` following ``A_MEN`` the write
condition of each macro counted 0.25 x 0.25 of the cycles in place of 0.25. The strobes were
therefore left as in release 1.1, because the change would have saved about 0.4 mW in the
hardware and hidden about 10 mW in the figure.

Clock tree
----------

The tree took sg13g2_buf_8 for its leaves, each of which drives at most eight flops and 60 um
of wire, about 35 fF, and for the trunk segments every 100 um. An sg13g2_buf_4 switches half the
internal energy (0.020 against 0.041 pJ a transition) and loads its driver with 3.7 instead of
8.6 fF. The tree is therefore built of sg13g2_buf_4 below the sg13g2_buf_16 roots. The tree's
slew, skew and insertion delay are judged after it is built, against the port budgets and the
port-register skew.

Repair
------

The placement repair keeps its 0.5 ns setup margin, because global routing reads about 0.6 ns
worse than the tree. We add no power recovery until the layout shows where the placement's
buffers stand against slack.

Not changed
-----------

- The 5,986 tie cells on reset pins have no dynamic power and under 0.01 mW of leakage in all.
- The live delay line of ``output_merge`` (288 flops, 2.66 mW) carries data in every live
  cycle. Removing it would move the ring read three cycles ahead of its slot, where it meets
  the previous slot's writes to the same bank.
- The ingress FIFO's entries are gated already. Most of their 5.53 mW is the data toggling at
  every entry's D pin, which a gate does not stop.

The expected savings add up as follows. The baseline was measured before the routed repair,
whose 40 to 100 cells add about 0.1 mW, so about 7.9 mW must go.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - mW
   * - Gated idle registers (``captured``, ``read_word``, ``csr``, ``replay_ctrl``)
     - 4.7
   * - ``row`` and ``bank_data``, clocked one cycle in four
     - 1.6
   * - Busy ``replay_ctrl`` flops, clocked only at decisions and messages
     - 0.5
   * - Leaf buffers below the new gates, about 1,230 sinks at 1.6 uW (the leaves' 9.37 mW over
       5,787 sinks), since the trunk down to each gate keeps running
     - 2.0
   * - 21 new gates, clocked in every cycle
     - -0.2
   * - Total without the tree buffer change
     - 8.6

The change to sg13g2_buf_4 is margin on top, worth up to 3.5 mW if every leaf can take the
smaller buffer. It is kept only if the built tree meets the clock slew, the port-register skew
and the port budgets.

Second link rate
================

From release 1.3 the same block also serves a 7.2 GBd PAM4 link. The PHY still takes one 96-bit
word a cycle, so ``clk`` runs at 6.667 ns (150 MHz) at that rate, in mode ``func150``. The
function, the frame and every cycle count are the same at both rates. The layout is one revision
closed for all three modes, on the outline, pins and pin order of release 1.2.

Clocks and budgets by mode
--------------------------

Each ``clk`` port keeps its share of the period, because the logic on the far side of each port
runs at the same rate as the PHY. The shares come from the 6.4 GBd budgets: 3.0 / 7.5 = 40% for
the ingress, 3.75 / 7.5 = 50% for the video bus and the management read port, and
2.7 / 7.5 = 36% for the PHY outputs. The back channel keeps its own clock and budget.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - ``func``
     - ``func150``
     - ``shift``
   * - ``clk`` period
     - 7.5 ns
     - 6.667 ns
     - 40 ns
   * - ``bc_clk`` period
     - 26.667 ns
     - 26.667 ns
     - 40 ns
   * - Uncertainty, setup / hold
     - 0.25 / 0.05 ns
     - 0.25 / 0.05 ns
     - 0.25 / 0.05 ns
   * - Ingress, in and out
     - 3.0 ns
     - 2.667 ns (40%)
     - 3.0 ns
   * - Video bus in and out
     - 3.75 ns
     - 3.333 ns (50%)
     - 3.75 ns
   * - PHY outputs
     - 2.7 ns
     - 2.4 ns (36%)
     - 2.7 ns
   * - Management read port
     - 3.75 ns
     - 3.333 ns (50%)
     - 3.75 ns
   * - Back-channel inputs
     - 12 ns
     - 12 ns
     - 12 ns
   * - Reset bound
     - 7.5 ns
     - 6.667 ns
     - 30 ns
   * - Crossing bound
     - 7.5 ns
     - 6.667 ns
     - 40 ns

The SDC computes each share from the period, so the budgets are 2.6668, 3.3335 and 2.40012 ns, and
the tables round them. Budgets count from the mean clock arrival at the port registers, so the
tree's insertion delay does not spend them. Only a port register's distance from that mean does,
and the port-register skew target below bounds it.

The reset bound is one ``clk`` period in the functional modes, so that a reset edge reaches its
synchronizer within a cycle. In ``shift`` the tester moves the reset pins with the chain inputs,
10 ns after an edge, and ``scan_mode`` takes them past the synchronizers to every clear, so each
clear must see the edge, with its recovery time, within the 30 ns before the next edge. The
crossing bound is one period of the faster clock, so that a Gray pointer bit reaches its first
synchronizer stage within one cycle of the receiving clock. The sign-off holds one longest bound
over all modes, so ``make bound-check`` holds each bound of each mode to that mode's ``clk``
period, and the sign-off times every reset path against the bound of its mode.

``func150`` is tighter than ``func`` on every clock, port and bound, so the flow repairs to
``func150`` and ``func`` and ``shift`` are signed off on the same database. The flow's repair
sessions leave ``scan_en`` and ``scan_mode`` free, so they also time and repair the scan shift
paths. Hold does not depend on the period and is met at the fast corner in every mode.

The benches run the 150 MHz mode at 6.666 ns, because their 1 ps precision would round the half
period of 6.667 ns. The shorter period is the harder side for the latencies that include
``bc_clk`` time.

At 6.666 ns the NAK latency is 80 / 6.667 = 12.0 cycles for the three back-channel bytes, 3 for
the synchronizer with its phase, 1 for the FIFO read, 64 for a push just after a decision and 9
from the decision to ``phy_data``, 89.0 in all against 96. The message FIFO cannot fill, since the
parser pushes at most one message a ``bc_clk`` cycle (26.7 ns) and the ``clk`` side takes one every
6.667 ns.

The trial
---------

Release 1.2 timed at 6.667 ns (run record *Trial of release 1.2 at 150 MHz*) misses setup at the
slow corner on 33 endpoints, by up to 0.321 ns. Every other figure of every mode passes.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 54

   * - Class
     - Failing
     - Worst (ns)
     - Cause and fix
   * - Ingress FIFO read into ``head_word``
     - 19
     - -0.321
     - Capture 0.225 ns before launch. Tree balance, then repair to 6.667 ns.
   * - Encoder fold
     - 4
     - -0.228
     - Parity registers of ``u_enc0`` and ``u_enc3`` are clocked 0.5 ns before the ungated
       registers. Tree balance.
   * - Clock-gate enables
     - 1
     - -0.229
     - ``u_csr`` counter gate clocked 0.7 ns early. Tree balance.
   * - Replay controller
     - 9
     - -0.109
     - Capture 0.27 ns before launch. Tree balance, then repair.
   * - SRAM read, SRAM inputs, bank mux, merge, ports
     - 0
     - +0.229 or more
     - None needed. The macros are clocked 0.48 to 0.73 ns before their read registers, and the
       read keeps +1.17 ns in the timer, whose clock to ``A_DOUT`` at the macros' own clock slew
       and load is below the datasheet's 5.32 ns.

No data path needs a new stage, and the RTL does not change. The read pipeline keeps its fixed
replay decision 9 cycles before word 0, because the SRAM read closes by placement and tree. The
macros' lead is part of the read path that the sign-off times at every corner, and hold from
``A_DOUT`` to the read registers is timed at the fast corner.

Clock tree
----------

The tree keeps the structure of 1.2: an sg13g2_buf_16 root at the south-centre ``clk`` pin,
trunks buffered every 100 um on Metal4 and Metal5, and leaves of at most 8 sinks within 60 um.
Each SRAM's clock hangs on a twin buffer ahead of its read registers' gate, so the macro is
clocked before its read registers. Two steps follow the tree builder:

- Every clock buffer takes the smallest size whose slew at its loads is at most 0.18 ns at the
  slow corner, the deepest first. Leaves choose from sg13g2_buf_2, _4 and _8, and trunk buffers
  from sg13g2_buf_4, _8 and _16, since small trunk buffers add insertion delay. Typical slews are
  0.60 to 0.66 of slow ones in the 1.2 tree, so 0.18 ns is about 115 ps at the typical corner.
- Each gated branch whose registers arrive more than 50 ps ahead of the ungated registers' mean
  at the slow corner gets sg13g2_buf_2 stages in front of its gate until it meets that mean. The
  macros' twins stay on the gate's input net and keep their lead.

The sizing leaves the tree builder's own delay stages at the size that it chose for their delay,
since smaller ones clock their branches late. A flop that the builder leaves on a trunk net joins
the nearest leaf below that net with room for it within 60 um, the leaves' clustering diameter;
flops with no such leaf get new leaf buffers of their own, at most eight each.

Targets of the routed tree, against 1.2's figures:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Target
     - Release 1.2
   * - Clock slew at the registers, typical
     - at most 140 ps
     - 146.8 ps
   * - Skew over the ``clk`` registers, slow
     - at most 0.60 ns
     - 0.727 ns
   * - Insertion delay, mean of the ``clk`` registers, slow
     - at most 3.4 ns
     - 2.745 ns
   * - Port-register skew, slow
     - at most 0.35 ns (limit 0.5)
     - 0.260 ns

In the trial the sized and balanced tree, estimated before routing, spans 2.856 to 3.364 ns
(0.508 ns), against 2.247 to 2.920 ns for the 1.2 tree in the same estimate. The 1.2 tree grew
from 0.673 ns so estimated to 0.727 ns routed, so the skew target leaves that growth and a little
more. The trial's failing paths lost 0.2 to 0.7 ns to the skew, and the 150 MHz repair needs
less than that on every path.

Hold
----

Hold is repaired after the tree at the slow and fast corners with a margin of 0.1 ns, and again
after routing. The branch delays clock the gated registers later, so paths from ungated
registers into them lose hold slack, by up to the delay added at the fast corner (about
0.3 ns). Those paths gain the same amount of setup slack, and the repair adds delay cells
where hold needs them. Hold must be met at the fast corner in all three modes.

Spare cells
-----------

A typical metal-only fix inverts or gates one signal, adds a term to an enable or a next-state
equation, or adds a register with its enable. Each group therefore holds two inverters, an
sg13g2_buf_2, two NAND2, two NOR2, an AOI21, an OAI21, a 2:1 mux, an XOR2, an sg13g2_buf_4 that can
drive a new clock leaf, and two scan flops of the design's own type (sg13g2_sdfrbpq_1). Larger
fixes draw on the next group.

The core is cut into 14 by 7 tiles of 149.6 by 148.0 um, and a group stands near the centre of each
tile that has rows of its own. Of the 98 tiles 90 have rows. Eight are cut by the SRAM stacks and
reach only into a channel beside the group of another tile, so they get none, which gives 82
groups. The placing script finds the free sites by query and stops if the floorplan gives
another count. Every register must be within 160 um (Manhattan) of a group's centre: half a
tile's perimeter is 148.8 um, and a group's centre lies a few um off its tile's centre where the
free sites are. 160 um is about 28 fF of wire, over which an sg13g2_nand2_1 takes about 0.24 ns at
the slow corner instead of 0.08 ns. Each group's cells stay within 30 um of its centre.

Every input is tied low through sg13g2_tielo cells of at most 8 loads. The gates are kept from
optimization. The flops are not, because the tree builder stops at a flop kept that way. They
are added after the tree and its repair, with clock, scan enable, scan data, data and reset tied
low, so their output stays 0 and no tree reaches them. The sign-off counts a tied clock pin as
tied, not as unclocked. The padding rule applies to the spares, and the spare flops join no scan
chain. The integration notes list the groups, and ``make spare-check`` counts both kinds in the
routed database.

Power
-----

Release 1.2 leaves 3.04 mW of the 67.0 mW goal in ``func``. The goal of ``func`` comes first, and
a 150 MHz miss would go to the pending list, not the power. The margin is shared as follows,
with no credit taken for the sized tree until the workload has measured it.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Part
     - mW in the workload
   * - Branch delay stages, about 60 sg13g2_buf_2 clocked every cycle
     - +0.3
   * - Setup repair to 6.667 ns (the trial's 33 endpoints), at most
     - +0.5
   * - Hold repair of the paths that the branch delays shorten, about 600 delay cells at
       1 to 2.5 uW
     - +1.5
   * - Spare cells, leakage and ties only
     - under +0.05
   * - Margin left before the tree's saving
     - 0.69
   * - Tree sized by load (vectorless estimate 2.5 mW less, of which the workload sees the
       ungated part)
     - to be measured

Power at 150 MHz has no goal. It is measured by ``make rate-power`` from the workload at
6.666 ns over its own traffic window.

Floorplan
=========

The outline is a 2:1 rectangle with its long edges north and south, sized for 52% utilization.
Utilization counts the area of every standard cell of the scan netlist plus the macros, over the
core, with each flip-flop counted at the area of its scan twin. Each SRAM is 596.48 x 118.78 um
(70,850 um2). The flow derives the outline from the synthesized netlist. The run of commit
4a733de gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run of commit 4a733de
   * - Standard cells of the scan netlist
     - 560,942 um2
   * - Eight SRAMs
     - 566,799 um2
   * - Core needed, (560,942 + 566,799) / 0.52
     - 2,168,733 um2
   * - Core
     - 2,093.76 x 1,035.72 um (4,362 sites by 274 rows)
   * - Die, with 10.08 um (21 sites) east and west and 11.34 um (3 rows) north and south
     - 2,113.92 x 1,058.40 um
   * - Utilization
     - 52.0%

The flow solved the core's height for a 2:1 die around it and rounded the core to whole rows and
sites, which leaves the core 184 um2 under the figure needed.

RTL freeze. The RTL of commit 3990b18 is frozen, and with it the outline above: a
2,113.92 x 1,058.40 um die around a 2,093.76 x 1,035.72 um core. The flow now takes the core from
its settings instead of the netlist and reports the utilization that the fixed core gives. A
later RTL change needs a reason from a report, a review finding or a failing test. The first placed run (commit
8725c61, before each bank had its own write registers) had a 2,084.16 x 1,039.50 um die.

- The SRAMs form two stacks of four, in the south-west and south-east corners, flush with the
  core edges. Each stack holds two banks. The macros' pins all lie on one long edge, so the two
  SRAMs of a bank face each other across a horizontal channel (the lower one mirrored with its
  pins up, the upper one with its pins down), and the channel holds the bank's read registers,
  fixed at the macro pins, and its row and data registers. A channel is 100 um high and the two
  banks of a stack stand 10.2 um apart, so a stack is 596.48 um wide and 685.4 um tall. The
  centre column between the stacks is 2,093.76 - 2 x 596.48 = 900.8 um wide.
- Each channel opens toward the centre column. About 215 nets cross its mouth: 96 write data,
  96 registered read data, 8 address bits, the enables and the clock. They leave on the
  horizontal layers Metal3 and Metal5, both at 0.42 um pitch, with three Metal5 tracks in four
  usable. After the global router's layer adjustments (0.5 on Metal3, 0.15 on Metal5) it counts
  about 2.5 usable tracks per um of mouth, so a 100 um mouth is about 85% full. The first placed
  run, with 80 um channels, overflowed at the mouths (26 global-route overflows on Metal3 and
  Metal5), and a 120 um channel drew logic into the channels (151 overflows). Soft placement
  blockages 40 um deep at each mouth keep repair buffers out of the turn into the centre column.
- The stream runs down the centre column from north to south. FIFO and gearbox sit under the
  north pins and the scrambler and the four encoders in the middle. The frame word register and
  the ring write registers sit above the bank mux. The merge and output registers, ``replay_ctrl``,
  ``csr``, ``bc_parser`` and ``bc_msg_fifo`` sit by the south pins.
- The video bus pins lie on the upper part of the west and east edges. Stage one sits by the west
  pins and stage two by the east pins, and the full cycle between them crosses the north band,
  where repeaters can be placed.
- The clock enters at the south centre. Its trunks are built on Metal4 and Metal5.

The power grid is built around the reserved Metal5 tracks.

- Metal1 rails run along the rows. Metal4 straps lie under the TopMetal1 straps, with Via1 to Via3
  at every rail, and the TopMetal1 straps carry the block's supply pins.
- Via4, the Metal5 landing and TopVia1 are placed only in the free bands between reserved Metal5
  tracks. A straight stack from a rail would land on a reserved track or its keep-out in most
  rows.
- The SRAMs get a macro grid of Metal5 stripes in the free bands, across their Metal4 supply pins.
- Nothing is drawn on TopMetal2.

Manufacturability rules
=======================

These are the product's yield rules. A Python script reads the kit's technology LEF and Liberty at
build time and writes the Tcl that the flow sources, and a compliance report reads the routed
database and shows each rule.

- One Metal5 track in four is reserved across the whole block. The tracks have a pitch of
  0.42 um counted from the die's lower edge. The fourth track is reserved, and every fourth
  after it, so the reserved centre lines lie at 1.26 + 1.68j um (j = 0, 1, 2 and so on) above
  that edge. Each gets a routing blockage drawn as a minimum-width
  (0.20 um) wire on the track, so the spacing rule keeps block shapes clear and the neighbouring
  tracks stay usable. The flow's Metal5 tracks use the same pitch and origin.
- A block shape keeps at least 0.31 um from a reserved centre line (half the minimum width plus
  the 0.21 um spacing). A Metal5 shape wider than 0.39 um keeps at least 0.34 um (the wide-metal
  spacing is 0.24 um), so a stripe between two reserved tracks is at most
  1.68 - 2 x 0.34 = 1.00 um wide.
- Every cell with five or more signal pins (every scan flop, mux4, and4, a22oi and the like) gets
  one placement site (0.48 um) of padding on each side. Only fill may stand in that site.
- Clock trunk nets, meaning every clock net that drives a clock buffer, inverter or gate, are
  routed on Metal4 and Metal5 only. Leaf nets that drive only register and macro clock pins may use
  any layer.
- TopMetal2 stays empty, and the top routing layer for signals and supplies is TopMetal1.

Budgets
=======

Port budgets
------------

The budget of every port is listed in the interface specification, section Ports, and counted as
its section Port timing says. Every input is registered in the first flop that it reaches and
every output comes straight from a flop, so each budget is spent on one wire and one register.
The requirements set no budget for the management read port. We give it 3.75 ns, half the
period, because the management bus is slow and registered at both ends.

NAK latency
-----------

The interface specification (section Latencies and rates) limits the time from the NAK's first
byte at the pins to word 0 of the replay on ``phy_data`` to 96 ``clk`` cycles with no replay
queued. With the three bytes on consecutive ``bc_clk`` cycles, it is spent as follows.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ``clk`` cycles
   * - Type, sequence and CRC bytes registered at edges E0, E1 and E2, push at E3
       (3 x 26.667 ns = 80 ns)
     - 10.7
   * - Write pointer through two synchronizer flops, with phase
     - 3
   * - FIFO read register
     - 1
   * - Push just after a decision, wait for the next one
     - 64
   * - Decision to ``phy_data`` (P0 to P9)
     - 9
   * - Total
     - 87.7

The margin is 8.3 cycles. Each further back-channel register costs 26.667 / 7.5 = 3.6 cycles, so
the bench measures the figure at every phase of the frame.

The 64 cycles of waiting hold only if the NAK is taken by the first decision at or after it
reaches the FIFO read register. With no unacknowledged entry queued, the NAK is then either the
queue's only unacknowledged entry or, in the decision cycle itself, the bypass candidate. A
bypass that worked only on an empty queue would push a NAK that arrives in the decision cycle
behind acknowledged entries, the decision would go live, and the replay would come one frame
later, at about 87.7 + 64 = 152 cycles. The pipeline model found this case, and the bypass
therefore applies whenever no unacknowledged entry is queued.

Paths
-----

- SRAM read. Clock to A_DOUT is 5.32 ns at the slow corner for a typical clock slew and load. Of
  the 7.5 ns period, 2.18 ns remain. After 0.25 ns of uncertainty, 0.27 ns of derate (5% of the
  macro's delay) and about 0.34 ns of scan flop setup at the slow corner, about 1.3 ns are left
  for the wire and the clock skew between macro and register. The read register must therefore
  sit at the macro's pins in the channel.
- Bank mux. In the first placed floorplan the far pin of an outer SRAM lies about 1,030 um west
  or east of the mux at the die's centre (596 um of macro and half the 871 um centre column) and
  about 350 um above it. Read data therefore travel about 1,400 um from P7 to P8, in a full cycle
  with repeaters.
- Encoder fold. Counted from g(x), each next-state parity bit is an XOR of up to 41 of the 120
  bits of parity and input (25 on average). That is six XOR2 levels (2^6 = 64), and one parity bit
  fans out to up to 55 next-state bits.
- Video bus. The two stages are up to about 2,000 um apart across the north band, a full cycle
  with repeaters.

Size
====

The requirements plan about 31,000 cells and expect the ingress FIFO's depth to move the count
most, with 8 to 20 entries accepted after trial synthesis. Our estimate by unit came to 18,210
cells at DEPTH 16. The first synthesis measured each unit on its own with Yosys (read_slang) on
the slow library, before scan and buffering.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Estimate
     - Measured
   * - ``ingress_fifo``
     - 2,600 at 16 entries
     - 3,577 at 16 entries (2,081 at 8, 4,788 at 20)
   * - ``frame_gearbox``
     - 900
     - 1,838
   * - ``frame_scrambler``
     - 450
     - 422
   * - ``rs_encoder`` x 4
     - 10,000 (2,500 each)
     - 3,060 (765 each)
   * - ``frame_assembler``
     - 400
     - 414
   * - ``replay_ring``
     - 900 and 8 macros
     - 906 and 8 macros
   * - ``replay_ctrl``
     - 800
     - 1,753
   * - ``output_merge``
     - 600
     - 641
   * - ``bc_parser``
     - 300
     - 189
   * - ``bc_msg_fifo``
     - 350
     - 1,280
   * - ``csr``
     - 700
     - 1,225
   * - ``vbus_pipe``
     - 210
     - 209
   * - Sum of the units, DEPTH 16
     - 18,210
     - 15,514
   * - Whole block, flat, DEPTH 16
     -
     - 15,738 (8 of them SRAMs)

The flat run counts 216 standard cells more than the units' sum, for the top level's reset
synchronizers and glue and for optimization across unit boundaries, which we have not split
further. The FIFO costs about 220 cells an entry, so the accepted range of depths moves the block
by under 3,000 cells and 31,000 cannot be reached. We set DEPTH to 20, the largest allowed. The
block is then about 17,000 logic cells before buffering (15,730 + 4,788 - 3,577 = 16,941) against
the requirements' 31,000. We correct the planned size to this measured figure instead of adding
logic to reach the plan, as the design review foresaw (row R9). Nothing is padded and no function
is cut.

The flow's own synthesis at DEPTH 20 counts 26,998 cells. Of these, 5,986 are tie cells (mostly
tie-highs on the reset pins of kit flip-flops for registers without reset), 1,339 are buffers
from its ABC script and 8 are the SRAMs. The remaining 19,665 are about 2,700 more than the unit runs give
at DEPTH 20, and that script maps to more small gates (nand2 and nor2) and fewer complex ones
(a22oi and mux2). The floorplan removes ABC's buffers, and after placement and repair the block holds 29,937
instances, of which 4,278 are buffers and 5,986 tie cells. These are the figures of the first
synthesis and the first placed run, not of RTL freeze.

Protocol models
===============

The replay rules and the decision pipeline were model-checked in Murphi before ``replay_ctrl``
was written. *Replay protocol models* describes the models, their checks, their results and the
counterexamples, each of which is a case of the top-level bench. The rules that the models fixed
are specified in the interface specification (Replay behaviour, Requests that meet and Resets)
and in the integration notes (Far end, Restart and quiet time), and their design is under Replay
controller above.

- Both models use 4 slots and a 3-bit sequence number, the smallest size at which requests
  collide while the window limit equals the slot count and the sequence space is twice that.
- The message model steps one frame time at a time, with a lossy back channel, corrupt frames, an
  in-order far end and ``rst_n`` or ``bc_rst_n`` alone, repeated at any time. It passes with
  liveness in 7,971,318 states and 96 s. It leaves out register writes and ERROR messages, the
  message FIFO's 8-entry limit, both resets at once, timing inside a frame, and the byte-level
  parser and CRC.
- The pipeline model steps one clock cycle at a time through P0 to P5 with 4-word frames, the
  window, the slot table, the queue and the ring, and any message at any cycle. It passes with
  liveness in 289,947 states and 25 s. It leaves out resets, P6 to P9, the ingress FIFO, the
  gearbox and the data values.
- Two changed copies must fail and do. A quiet time of 3 frames lets a late ACK release a frame
  of the new sequence, and a NAK bypass only on an empty queue lets a NAK miss its decision.

``make model`` runs all four in about two minutes with 2 threads and fails if a passing run fails
or a failing run passes. It needs the ``rumur`` package, installs nothing and is not part of CI.
Neither model had to be cut down for run time.
