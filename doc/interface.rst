=======================
Muskingum-FEC interface
=======================

``mfec`` takes camera words at its north edge and sends them to the PAM4 PHY at its south edge in
64-word frames, each protected by four RS(192,180) codewords. The back channel brings ACK, NAK and
register-write packets on its own clock, and the management bus reads the registers. A 104-bit
video bus crosses from west to east. Cycle counts are in ``clk`` cycles unless a ``bc_clk`` cycle
is named.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 11 5 6 10 7 43 18

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
     - In reset
   * - ``clk``
     - in
     - 1
     -
     -
     - Main clock, 7.5 ns (133.33 MHz) at 6.4 GBd, 6.667 ns (150 MHz) at 7.2 GBd
     - must run
   * - ``rst_n``
     - in
     - 1
     - synchronized to ``clk``
     -
     - Reset of the ``clk`` domain, active low
     -
   * - ``bc_clk``
     - in
     - 1
     -
     -
     - Back-channel clock, 26.667 ns (37.5 MHz), asynchronous to ``clk``
     - must run
   * - ``bc_rst_n``
     - in
     - 1
     - synchronized to ``bc_clk``
     -
     - Reset of the ``bc_clk`` domain, active low
     -
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - 3.0 ns
     - Camera word valid
     - ignored
   * - ``in_data``
     - in
     - 96
     - ``clk``
     - 3.0 ns
     - Camera word, byte k on bits [8k+7:8k]
     - ignored
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - 3.0 ns
     - Ingress FIFO can take a word, registered
     - 0
   * - ``vbus_in``
     - in
     - 104
     - ``clk``
     - 3.75 ns
     - Video bus from the CSI-2 receiver
     - passed on
   * - ``vbus_out``
     - out
     - 104
     - ``clk``
     - 3.75 ns
     - ``vbus_in`` after two register stages
     - not reset
   * - ``phy_data``
     - out
     - 96
     - ``clk``
     - 2.7 ns
     - 48 PAM4 level numbers, symbol s on bits [2s+1:2s]
     - 0
   * - ``phy_sof``
     - out
     - 1
     - ``clk``
     - 2.7 ns
     - High with word 0 of every frame
     - 0
   * - ``bc_valid``
     - in
     - 1
     - ``bc_clk``
     - 12.0 ns
     - Back-channel byte valid
     - ignored
   * - ``bc_last``
     - in
     - 1
     - ``bc_clk``
     - 12.0 ns
     - Last byte of a packet, read only with ``bc_valid``
     - ignored
   * - ``bc_data``
     - in
     - 8
     - ``bc_clk``
     - 12.0 ns
     - Back-channel byte
     - ignored
   * - ``reg_addr``
     - in
     - 6
     - ``clk``
     - 3.75 ns
     - Management read port, register word address
     - ignored
   * - ``reg_rdata``
     - out
     - 32
     - ``clk``
     - 3.75 ns
     - Management read port, read data
     - 0
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable, 0 in functional mode
     -
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - Test mode, bypasses the reset synchronizers, 0 in functional mode
     -
   * - ``scan_in``
     - in
     - 8
     - ``clk`` (0 to 6), ``bc_clk`` (7)
     -
     - Scan chain inputs
     -
   * - ``scan_out``
     - out
     - 8
     - ``clk`` (0 to 6), ``bc_clk`` (7)
     -
     - Scan chain outputs, tied to 0 in the RTL and driven by the last flop of each chain after
       stitching
     - 0 in the RTL

The "In reset" column holds while the port's own domain is in reset. The back-channel inputs are
also ignored, packet by packet, while only the ``clk`` domain is in reset (see Resets).

Port timing
-----------

Budgets are external delays, counted from the mean clock arrival at the port registers, with 0 ns
as the minimum. An input may change up to its budget after the clock edge, and an output must be
stable its budget before the next edge. Every input is registered in the first flop that it
reaches and every output comes straight from a flop.

The PAM4 link runs at 6.4 GBd or at 7.2 GBd, and the PHY takes one 96-bit word a ``clk`` cycle at
either rate. The Budget column above gives the 6.4 GBd figures. At 7.2 GBd every ``clk`` port keeps
its share of the period, because the logic on the far side of each port runs at the same rate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Share of the period
     - 6.4 GBd, ``clk`` 7.5 ns
     - 7.2 GBd, ``clk`` 6.667 ns
   * - ``in_valid``, ``in_data``, ``in_ready``
     - 40%
     - 3.0 ns
     - 2.667 ns
   * - ``vbus_in``, ``vbus_out``
     - 50%
     - 3.75 ns
     - 3.333 ns
   * - ``phy_data``, ``phy_sof``
     - 36%
     - 2.7 ns
     - 2.4 ns
   * - ``reg_addr``, ``reg_rdata``
     - 50%
     - 3.75 ns
     - 3.333 ns
   * - ``bc_valid``, ``bc_last``, ``bc_data`` (on ``bc_clk``, 26.667 ns at both rates)
     -
     - 12.0 ns
     - 12.0 ns

The function, the cycle counts and the latencies below are the same at both rates.

Management read port
--------------------

``reg_addr`` is sampled at ``clk`` edge n, and at edge n+1 ``reg_rdata`` takes the value that the
addressed register held after edge n. A write that takes effect at edge n+1 is therefore not seen
by that read. Addresses without a register read 0. The address register resets to 0, so after a
reset ``reg_rdata`` shows ID until the first sampled address takes effect.

Ingress
=======

A camera word is taken at a ``clk`` edge where ``in_valid`` and ``in_ready`` are both 1.
``in_ready`` is 1 in every cycle out of reset in which the ingress FIFO has room for a word at the
next edge. The FIFO holds DEPTH words, a design parameter between 8 and 20, and a testbench must
not depend on its value. ``in_ready`` falls only when the FIFO is full. That happens while the
camera offers more than 11.98 Gb/s, while the ring is full, and during the quiet time after a
restart.

Camera words form one byte stream, byte 0 of ``in_data`` first, and the stream reappears in order
at the far end after the decoding below.

PHY output
==========

Frames
------

A frame is 64 words of 96 bits on 64 consecutive cycles, and ``phy_sof`` is high with word 0.
Out of reset and after the quiet time, frames follow each other without a gap, so ``phy_sof``
rises every 64 cycles. Byte k of a word is bits [8k+7:8k] and frame byte i = 12w + k.

- Byte 0 of word 0 is the sequence number, in the clear.
- Bytes 1 to 719 carry the camera stream, scrambled.
- Words 60 to 63 carry the parity.

A frame is live, a replay or a resend. A live frame has the next sequence number, starting at 0
after a restart and wrapping after 255, and carries new camera bytes or fill words. Replays and
resends are bit-identical to the live frame of the same sequence number.

Gray map
--------

Symbol s (0 to 47) takes the frame word bits {b1, b0} = {w[2s+1], w[2s]} and drives
``phy_data[2s+1:2s]`` = {b1, b1 XOR b0}, the level number of the Gray code (00 is level 0, 01
level 1, 11 level 2, 10 level 3). The frame word is recovered as w[2s+1] = ``phy_data[2s+1]`` and
w[2s] = ``phy_data[2s+1]`` XOR ``phy_data[2s]``.

Code
----

Each frame holds four RS(192,180) codewords over GF(256), with field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D), alpha = 0x02 and generator g(x) = (x - alpha^0)...(x - alpha^11),
whose coefficients from x^12 down are 01 44 77 43 76 DC 1F 07 54 5C 7F D5 61 (hex). The code is
systematic, c(x) = m(x) x^12 + (m(x) x^12 mod g(x)).

- Lane k of word w (0 to 59) is message symbol m_(3w + k div 4) of codeword k mod 4, and m_0 is
  the coefficient of x^191.
- Lane k of word w (60 to 63) is parity symbol j = 3(w-60) + (k div 4) of codeword k mod 4, and
  parity symbol j is the coefficient of x^(11-j).
- The code covers the bytes as sent: the sequence byte and the scrambled camera bytes.

Every codeword of every frame therefore has zero syndromes at alpha^0 to alpha^11.

Scrambler
---------

The PRBS is the bit sequence p[n] with p[0] to p[30] equal to 1 and p[n] = p[n-31] XOR p[n-28]
for n >= 31 (PRBS31, x^31 + x^28 + 1). It restarts in every frame. Frame byte i (1 to 719) is
XORed with p[8(i-1)] to p[8(i-1)+7], bit b (b = 0 the least significant) with p[8(i-1)+b]. The
sequence byte and the parity are not scrambled. When bytes 1 to 719 are all zero before
scrambling, as on an idle link with FILL at 0x00, bytes 0 to 11 of word 0 of sequence 0 are
00 FF FF FF 7F 00 00 00 38 00 00 80, byte 0 being the sequence number (printed by
``python3 model/mfec_model.py first-bytes``). A deserializer must reproduce these bytes.

Fill and escape words
---------------------

Descrambled bytes 1 to 719 of the live frames, in sequence order, form a continuous byte stream
of 12-byte words. A word may cross word and frame boundaries, and after a restart the stream
starts at byte 1 of sequence 0. The fill word M is twelve bytes equal to FILL[7:0] and the escape
word E twelve bytes of (FILL XOR 0xFF).

- M is inserted when the gearbox needs a word and the ingress FIFO is empty. With the FIFO never
  empty, no M is inserted.
- A camera word equal to M or E is sent as E followed by the word.
- FILL applies to a word when the gearbox places it in a frame. The word is compared with the FILL
  of that cycle, which the E ahead of it also takes. A FILL written in the quiet time after a
  restart therefore applies to the whole new sequence.
- Every inserted M counts in FILL_WORDS and every inserted E in ESC_WORDS.

The far end, and a testbench in its place, recovers the camera stream in these steps:

#. take each frame from ``phy_sof``, undo the Gray map and check the four codewords,
#. put the frames in sequence order, each sequence number once, since replays and resends repeat
   frames already sent,
#. descramble bytes 1 to 719 and append them to the byte stream,
#. cut the stream into 12-byte words, delete every M, and after an E take the next word as it is.

The result equals the camera words taken at the ingress, in order.

Replay behaviour
================

Window and messages
-------------------

The unacknowledged window holds the frames oldest to oldest+count-1 (mod 256), with count from 0
to 16. A frame joins the window when it is decided as a live frame. An ACK or NAK for sequence n
is in the window if (n - oldest) mod 256 < count.

- ACK(n) in the window is accepted. It releases frames oldest to n and counts in ACKS.
- NAK(n) in the window and not already in the replay queue is accepted and counts in NAKS. It
  joins the queue, unless a decision takes it at once (case 2 under Frame decisions).
- Any other ACK or NAK is dropped and counts in MSG_DROPPED. So is every ACK and NAK taken during
  the quiet time after a restart.
- A NAK dropped because its frame is already queued as an unacknowledged entry also counts in
  NAK_DUPLICATE (from release 1.1).

Frame decisions
---------------

The kind of each frame is decided at the ``clk`` edge 9 cycles before the edge that puts its
word 0 on ``phy_data``, called its decision edge. The decision reads the window and the replay
queue as they stood before that edge and takes the first of these that applies:

#. a replay of the oldest queue entry that is still in the window,
#. a replay of frame n, if an accepted NAK(n) takes effect at the decision edge and the queue
   holds no entry in the window,
#. a resend of the oldest unacknowledged frame, if count is 16,
#. a live frame with the next sequence number, oldest + count.

Case 2 applies whether the queue is empty or holds only acknowledged entries. Queue entries that
were acknowledged never cost a frame. A replay from the queue drops the acknowledged entries ahead
of the one it takes, and a decision of cases 2 to 4 drops every entry, since all are acknowledged.
Acknowledged entries behind the taken one stay in the queue until a later decision drops them in
the same way. They are never replayed, a NAK never matches them, and STATUS[12:8] counts them
while they stay. The queue never holds more than 16 entries, acknowledged ones included.

Each decision counts in FRAMES_LIVE, FRAMES_REPLAY or FRAMES_RESEND. While count is 16 and no
replay is queued, the oldest frame is sent again at every decision, no live frame starts and the
ingress FIFO fills. Messages that take effect at a decision edge are covered under Requests that
meet.

Back channel
============

A byte is taken at a ``bc_clk`` edge where ``bc_valid`` is 1, and ``bc_last`` is 1 with the last
byte of a packet. Gaps between bytes are allowed and have no time limit. ``bc_last`` with
``bc_valid`` at 0 is ignored. ``bc_clk`` may stop and start again while its domain is out of
reset, between packets or within one, and the parser keeps its state meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 12 12 50 26

   * - Packet
     - Type byte
     - Bytes in order
     - Example
   * - ACK
     - 0x01
     - type, seq, CRC
     - ACK(0x00): 01 00 F2
   * - NAK
     - 0x02
     - type, seq, CRC
     - NAK(0x05): 02 05 4F
   * - WRITE
     - 0x03
     - type, addr, d0, d1, d2, d3, CRC (d0 is data[7:0])
     - FILL = 0xA5: 03 01 A5 00 00 00 FA

The CRC is CRC-8/SAE-J1850 over the type byte and the payload bytes: polynomial 0x1D, initial
value 0xFF, MSB first with no reflection, final XOR 0xFF. Its check value for the ASCII string
"123456789" is 0x4B.

A packet is bad in these cases, and each bad packet counts once in PKT_ERRORS:

- its CRC does not match,
- ``bc_last`` comes on another byte than the type's last byte, earlier or later,
- its type byte is not 0x01, 0x02 or 0x03,
- it has no ``bc_last`` after 7 bytes.

The bytes of a bad packet are dropped up to and including its ``bc_last``. A packet with no
``bc_last`` after 7 bytes ends at its seventh byte, and the bytes after it are dropped up to and
including the next ``bc_last`` without counting again. The parser also drops,
without counting them, every byte up to and including the first ``bc_last`` after ``bc_rst_n`` is
released, and every packet with a byte taken while the ``clk`` domain was in reset.

A message is pushed into the message FIFO at the ``bc_clk`` edge after the byte that completes a
good packet or ends a bad one, which is the byte with ``bc_last``, or the seventh byte when no
``bc_last`` has come by then. It takes effect at the 4th or 5th ``clk`` edge after the
push, depending on the phase of the two clocks. Messages reach the ``clk`` side one at a time, in
order of arrival.

Registers
=========

The registers are 32 bits at word addresses 0x00 to 0x3F. They are written by WRITE packets and
read on the management read port. Every register resets with ``rst_n``. Registers 0x00 to 0x0D
exist from release 1.1. Releases 1.0 and 1.0.1 end at 0x0C and read 0x0D as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 17 8 14 53

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D464543
     - "MFEC"
   * - 0x01
     - FILL
     - RW
     - 0x00000000
     - [7:0] fill byte, [31:8] read 0 and ignore writes
   * - 0x02
     - SCRATCH
     - RW
     - 0x00000000
     - [31:0] no effect
   * - 0x03
     - STATUS
     - RO
     - 0x00010000
     - [4:0] count (0 to 16), [12:8] replay queue entries (0 to 16, acknowledged entries included
       until a decision drops them), [16] quiet time, [31:24] next live sequence number, other
       bits 0
   * - 0x04
     - FRAMES_LIVE
     - RW
     - 0x00000000
     - [15:0] live frames decided
   * - 0x05
     - FRAMES_REPLAY
     - RW
     - 0x00000000
     - [15:0] replays decided
   * - 0x06
     - FRAMES_RESEND
     - RW
     - 0x00000000
     - [15:0] resends decided
   * - 0x07
     - ACKS
     - RW
     - 0x00000000
     - [15:0] accepted ACKs
   * - 0x08
     - NAKS
     - RW
     - 0x00000000
     - [15:0] accepted NAKs
   * - 0x09
     - MSG_DROPPED
     - RW
     - 0x00000000
     - [15:0] ACKs and NAKs dropped (outside the window, already queued, quiet time)
   * - 0x0A
     - PKT_ERRORS
     - RW
     - 0x00000000
     - [15:0] bad back-channel packets
   * - 0x0B
     - FILL_WORDS
     - RW
     - 0x00000000
     - [15:0] fill words inserted
   * - 0x0C
     - ESC_WORDS
     - RW
     - 0x00000000
     - [15:0] escape words inserted
   * - 0x0D
     - NAK_DUPLICATE
     - RW
     - 0x00000000
     - [15:0] NAKs dropped as already queued, from release 1.1
   * - 0x0E to 0x3F
     -
     -
     - 0x00000000
     - read 0, writes ignored

The counters are 16 bits and saturate at 0xFFFF, and their bits [31:16] read 0. A write sets a
counter to the written [15:0]. Writes to RO registers, to unused addresses and to addresses 0x40
and above (the WRITE packet's addr byte is 8 bits) are ignored. A count changes at the ``clk`` edge
of its event: the decision for frames, the taking of the message for ACKs, NAKs, drops and
errors, and the insertion for fill and escape words.

Latencies and rates
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - Frame period
     - 64 cycles, one frame per 64 cycles with or without replays
   * - Camera payload
     - 719 bytes a live frame, 11.98 Gb/s while no camera word equals M or E
   * - Video bus
     - The value on ``vbus_in`` at edge n is on ``vbus_out`` after edge n+1 (two register stages,
       no reset)
   * - NAK to replay
     - At most 96 cycles from the ``bc_clk`` edge that takes the NAK's first byte to the ``clk``
       edge that puts word 0 of the replay on ``phy_data``, with no replay queued (acknowledged
       entries still in the queue do not count) and the three bytes on consecutive ``bc_clk``
       cycles
   * - Message crossing
     - Effect at the 4th or 5th ``clk`` edge after the push
   * - Register read
     - ``reg_rdata`` at edge n+1 for ``reg_addr`` at edge n

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ACK and NAK
     - They reach the ``clk`` side one at a time through the message FIFO, so they never meet.
       They take effect in order of arrival.
   * - ACK at a decision edge
     - The ACK takes effect at that edge, checked against the window from before it, and does not
       change the decision. A replay or resend decided at that edge goes out even if the ACK
       releases its frame, and a resend can be decided at the edge at which the ACK frees the
       ring.
   * - ACK(n) and a live decision at one edge
     - Both take effect. The live frame has sequence oldest + count from before the edge, which the
       ACK does not change. After the edge oldest is (n + 1) mod 256 and count is
       count - ((n - oldest) mod 256 + 1) + 1.
   * - NAK at a decision edge, with an entry in the window queued
     - Checked against the queue from before the edge, including the entry that the decision
       takes. A NAK for that entry's frame is dropped as already queued and counted in
       MSG_DROPPED and NAK_DUPLICATE. Any other accepted NAK joins the tail of the queue.
   * - NAK at a decision edge, with no entry in the window queued
     - Replayed by that decision (case 2 under Frame decisions) and not queued.
   * - NAK for the frame being replayed, after its decision edge
     - Accepted if the frame is in the window, because it is no longer queued. It is queued again
       and the frame is sent once more later.
   * - ACK covering a frame being replayed
     - The frame is released, and the replay runs to its end unchanged.
   * - ACK covering queued frames
     - The entries stay in the queue as acknowledged entries and those frames are not replayed.
       Decisions drop them as described under Frame decisions.
   * - Register write and counter increment in one cycle
     - The write wins, and the increment is lost.
   * - Read and write of one register in one cycle
     - The read returns the old value.
   * - FILL write while camera words flow
     - The new FILL applies from the first word placed after the write, and the far end cannot
       tell which word that is. The far end must change FILL only while no camera data flow.
   * - Push into a full message FIFO
     - Dropped. It cannot happen while the ``clk`` domain is out of reset.
   * - Back-channel packet with a byte taken within 2 ``clk`` cycles plus 3 ``bc_clk`` cycles
       after an ``rst_n`` edge
     - The parser may see the ``clk`` domain's reset status either way. The packet may be dropped,
       discarded as backlog at R, or taken in the quiet time.

Resets
======

Each domain enters reset 2 edges of its own clock after its reset pin falls and leaves it 2 edges
after the pin rises. We call the edge at which the ``clk`` domain leaves reset R. In either
domain a register still holds its reset value at the edge where its domain leaves reset and
takes its first new value at the next edge, so a back-channel byte on the pins at that edge is
ignored. Both clocks must
run while a reset is low, and each reset must stay low for at least 8 cycles of its own clock.
Whenever both resets are low at the same time, as at power-on, they must stay low together for
at least 8 ``bc_clk`` cycles, and ``bc_rst_n`` must not fall within 2 ``bc_clk`` cycles (53.3 ns)
after ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - In reset ``in_ready``, ``phy_data``, ``phy_sof`` and ``reg_rdata`` are 0, and the registers
       return to their reset values (FILL to 0x00). The video bus runs on. From R a quiet time of
       1,280 cycles (20 frame times) follows. ``phy_data`` and ``phy_sof`` stay 0 through edge
       R+1,280, every ACK and NAK is dropped and counted in MSG_DROPPED but not in NAK_DUPLICATE,
       register writes are applied, and STATUS[16] is 1. ``in_ready`` rises at R+1 and the FIFO
       takes words. Messages in the message FIFO at R are discarded without being counted. The first
       frame after the quiet time is live with sequence 0, and its word 0 is on ``phy_data`` by edge
       R+1,290. Its decision is at edge R+1,280, after which STATUS[16] reads 0, and its word 0 is
       on ``phy_data`` after edge R+1,289. An ACK or NAK that takes effect at edge R+1,280 is
       dropped, since the window is still empty. Packets with a byte taken while the ``clk`` domain was in reset are dropped. An
       ``rst_n`` asserted during the quiet time is a new reset. The quiet time starts again from its
       own R, and the sequence restarts at 0 once, after the last quiet time.
   * - ``bc_rst_n`` alone
     - Back-channel bytes are ignored in reset. After the release the parser drops every byte up
       to and including the first ``bc_last``, so the first packet after the release is lost even
       if it starts in the first cycle. A packet cut by the reset is lost. The ``clk`` side is
       unaffected, so frames go on and messages already pushed take effect.
   * - Both
     - Both sides act as above, and the message FIFO is emptied while both are low. The quiet
       time follows the release of ``rst_n`` and the parser resynchronizes after the release of
       ``bc_rst_n``, in either order.

Scan ports
==========

In functional mode ``scan_en`` and ``scan_mode`` must be 0 and ``scan_in`` is ignored. In shift
mode both are 1 and both clocks run at 40 ns. ``scan_mode`` then drives each domain's reset
straight from its pin, and every clock gate passes the clock. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``bc_clk``.
