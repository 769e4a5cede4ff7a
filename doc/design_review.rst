=============
Design review
=============

The specification went through a design review before design work, and a second review of the
plan was taken in while the design was built. Each worked concrete cases through it, and every
row below is a fault shown with a failing case. The specification was then fixed as the row
says. Rows R1 to R9 come from the first design review and rows S1 to S5 from the second. Rows M1
to M4 come from the Murphi models of the replay protocol, which were checked before the replay
controller was written. M4 is not a fault but is listed because the registers show it. Rows C1
to C4 are hazards that timing closure of the routed design found. Rows P1 to P3 come from a
review of the plan's clocking and power section for release 1.2, which was given only the
requirements and the plan and came before the RTL and flow changes were built. Rows F1 to F9 come
from a review of the plan's section on the second link rate (release 1.3), given the
requirements, the plan and that section before the 1.3 layout was built.

The model runs and the first synthesis named below have been run. The bench runs (named as in
the top-level test plan) pass on the RTL, and on the synthesized and final netlists in the full
sign-off run of commit 37758ce, which also ran the timing, grid, IR-drop, electrical and DRC
checks named here. The DRC run with test wires drawn on the reserved tracks (S4, ``make
reserved-drc``) and the compliance report ran on the GDS and database of that run and found no
Metal5 marker and no violation.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Counted from the NAK's first byte with a pin register, a push at E3, two synchronizer
       flops, the FIFO read, a push just after a decision (64) and 10 stages to ``phy_data``, the
       worst NAK latency was about 94 cycles. One more back-channel register made it 97, over the
       limit of 96.
     - High
     - Latency counted from the ``bc_clk`` edge that samples the first byte. CRC compared
       combinationally and pushed at the next edge, exactly two synchronizer flops, a NAK taken
       from the FIFO read register when no replay is queued (widened by M1), merge and Gray map in
       front of the output register (9 stages). Budget 87.7 cycles.
     - Bench run nak_latency, with NAKs at every phase of the frame and pushes just after a
       decision, printing the worst latency
   * - R2
     - A reset of one side that cleared the other side's FIFO pointer let the running domain read
       a half-cleared pointer or old entries, giving a register write that nobody sent or messages
       from eight pushes earlier.
     - High
     - FIFO pointers and synchronizers cleared only when both domains are in reset. A side reset
       alone keeps its pointer, and the ``clk`` side discards the backlog after ``rst_n`` alone.
     - Bench runs reset_clk and reset_bc (each reset alone in mid-traffic with a message in the
       FIFO) and reset_both, message model with resets
   * - R3
     - Via stacks from the Metal1 rails to TopMetal1 land on Metal5, where every fourth track is
       reserved. Only a quarter to a half of the rails could connect, so rails floated or vias broke
       the rule.
     - High
     - Metal4 straps under the TopMetal1 straps with Via1 to Via3 at every rail. Via4 and TopVia1
       only in the free Metal5 bands.
     - Unconnected-supply check of the flow in CI, sign-off power grid and IR drop, compliance
       report
   * - R4
     - A blockage as wide as a wire plus its spacing on each side also took both neighbouring
       tracks, leaving one Metal5 track in four. The 60 um bank channels then needed 116% of their
       tracks.
     - High
     - Blockage drawn as a minimum-width wire on the track, flow tracks at 0.42 um with the same
       origin, keep-out 0.31 um from the centre line, channels about 80 um (62% of the mouth's
       tracks).
     - Global-route overflow of the first placed floorplan, compliance report
   * - R5
     - An acknowledged entry at the head of the replay queue cost a whole frame decision, so a
       NAK behind two such entries waited 147 cycles.
     - Medium
     - A decision takes the oldest entry still unacknowledged and drops the acknowledged entries
       ahead of it in the same cycle.
     - Pipeline model (run, passes), bench run nak_ack (repeated NAKs, then a covering ACK and a
       new NAK)
   * - R6
     - A parser released in mid-packet could read the tail of a register write as a valid ACK and
       release frames that the far end never got. A packet begun during a ``clk`` reset was pushed
       after it.
     - Medium
     - After its own reset the parser drops bytes up to the first ``bc_last``. It drops every packet
       with a byte taken while the ``clk`` domain was in reset.
     - Bench run reset_bc, releasing the reset at every byte of a register write whose tail forms a
       valid ACK, and reset_clk with a packet that straddles the release
   * - R7
     - ``rst_n`` alone restarted the sequence at 0 while the far end still expected the old one.
       Its ACKs and NAKs fell outside the new window and the ring filled, or the old and new streams
       were joined without notice.
     - Medium
     - ``rst_n`` alone is a link restart. ``phy_sof`` stays low through the reset and a quiet
       time, then sequence 0 follows. The integration notes require the far end to restart on
       the missing frame marks. S1 sets the quiet time.
     - Message model with a ``clk`` reset (run, passes), bench run reset_clk
   * - R8
     - The kit's density rules ask for at least 35% Metal5 and 25% TopMetal2 in every 200 um
       window, which a block that leaves TopMetal2 empty and every fourth Metal5 track free cannot
       meet.
     - Low
     - No change to the block. Density is met at chip level by the chip's routing and fill over
       the block, and the block's sign-off leaves the density rules off. The integration notes say
       so.
     - Integration notes
   * - R9
     - The units sum to about 18,000 cells and DEPTH moves the count by about 160 cells an entry,
       so 31,000 cannot be reached within 8 to 20 entries.
     - Medium
     - The first synthesis decides. DEPTH is set within 8 to 20 toward 31,000 and the size table
       is corrected to the measured count by unit. Nothing is padded or cut. The first synthesis
       counted about 220 cells an entry, so DEPTH is 20 and the planned size is about 17,000
       logic cells.
     - First synthesis (run), size check
   * - S1
     - After ``rst_n`` alone, ``phy_sof`` was low for only two frame times, but the far end may
       answer an old frame up to 16 frame times after it. A late ACK for the old sequence then
       fell inside the new window and released frames that the far end never got.
     - High
     - Quiet time of 20 frame times (1,280 cycles) after the release, in which no frame is sent
       and every ACK and NAK is dropped and counted.
     - Bench run reset_clk, sending old-sequence ACKs and NAKs through the quiet time, message
       model with a ``clk`` reset (run, passes). M2 gives the lower bound.
   * - S2
     - A camera word whose twelve bytes all equal FILL looked exactly like a fill word, so the far
       end deleted it and camera data were lost without notice.
     - High
     - Escape word E (bytes FILL XOR 0xFF) sent before any camera word equal to the fill word or
       to E. The far end takes the word after E literally.
     - Bench run fill, with camera words equal to M and to E and an ingress FIFO that runs empty
   * - S3
     - ``bc_rst_n`` asserted asynchronously just before a ``bc_clk`` edge could clear part of the
       parser's registers at the edge of a push, so the FIFO took a mixed message, such as a false
       ACK.
     - High
     - Each reset asserted and released synchronously through ``reset_sync``. The reset nets are
       launched by a flop and timed for recovery and removal.
     - Bench run reset_bc, asserting ``bc_rst_n`` at five phases around a push, sign-off timing of
       recovery and removal
   * - S4
     - The keep-out of 0.31 um from a reserved centre line assumed the 0.21 um spacing. A Metal5
       stripe wider than 0.39 um needs 0.24 um, so the chip's wire on the reserved track broke DRC
       beside a power stripe.
     - High
     - A Metal5 shape wider than 0.39 um keeps at least 0.34 um from a reserved centre line, so a
       stripe between reserved tracks is at most 1.00 um wide.
     - DRC of the block with test wires drawn on every reserved track, compliance report
   * - S5
     - The scrambler was defined only as restarting at all ones at word 0. The position of byte 0
       and the bit order were open, so the model, the RTL and the far end could each align it
       differently.
     - Medium
     - Byte 0 takes no PRBS bits, byte 1 takes p[0] to p[7], bit 0 of a byte first, and the
       first bytes of an idle frame with FILL at 0x00 are given (FF FF FF 7F).
     - Bench runs packets (idle frame 0 against the reference model's zero-payload vector) and
       workload
   * - M1
     - Frames 0 and 1 are live. NAK(0) is queued and ACK(0) follows, so the queue holds only an
       acknowledged entry. NAK(1) takes effect at the next decision edge. With the bypass only on
       an empty queue it was queued, the decision went live and the replay of 1 came a frame
       later, about 152 cycles after the NAK against the limit of 96.
     - High
     - The NAK in the FIFO read register is taken by the decision whenever the queue holds no
       unacknowledged entry, empty or not.
     - Pipeline model (run, passes) and its copy with the empty-queue bypass (run, fails as it
       must), bench runs nak_latency (a NAK with only an acknowledged entry queued, swept around
       a decision) and nak_ack
   * - M2
     - The quiet time after ``rst_n`` was derived as 16 + 2 + 2 frame times with two frames of
       margin. The first missing frame mark can come a frame after ``rst_n`` falls, so old
       messages can arrive up to 19 frame times after it, and the margin is one frame. In the
       message model every quiet time below that bound let an old message be taken against the
       new window. A held ACK(0) released the new frame 0, and if that frame was corrupted its
       NAK was dropped and the link stalled for good. A late NAK was accepted likewise.
     - Low
     - No change to the 20 frame times. The derivation is corrected to 19 frame times plus one of
       margin and stated with the far end's bounds in the integration notes.
     - Message model with its scaled quiet time of 8 (run, passes) and of 3 (run, fails as it
       must), a sweep of the quiet time at three answer bounds, bench run reset_clk (held ACK 16 frame times after
       its frame, old NAK 18 frame times after the first missing mark)
   * - M3
     - The ring is full and every ACK of the window is lost. The block resends its oldest frame at
       every decision, and a far end that ignores copies of frames it already delivered never
       answers. No live frame starts again and ``in_ready`` stays low.
     - High
     - The integration notes require the far end to answer a copy with the cumulative ACK of its
       last in-order frame, and give its classification by (seq - expected) mod 256 with the split
       anywhere from 16 to 240.
     - Message model with a far end that ignores copies (run, fails liveness as it must) and with
       the required far end (run, passes), bench run ring_full
   * - M4
     - NAK(1), NAK(0) and ACK(0) arrive in that order. The decision takes 1, and the acknowledged
       entry 0 behind it stays in the queue, so STATUS shows a queue depth of 1 until the next
       decision.
     - None
     - No fix needed. Such entries never cost a frame, never match a NAK and are gone by the next
       live decision, so they cannot alias a later frame in the same slot. STATUS[12:8] counts
       them, as the interface specification states.
     - Pipeline model (run, passes), bench run nak_ack (STATUS read after the sequence)

   * - C1
     - The slowest path since the first placement ran from the message head register through the
       decode of ``msg_field[3:0]``, a 16-way select of the slot table, the frame decision and the
       slot table's write enables. With the tree built and routed it missed setup at the slow
       corner by 0.054 ns.
     - Medium
     - The head register also loads ``msg_slot``, the slot decoded to one-hot, and the window
       check ANDs it with the table. Cycle behaviour is unchanged.
     - Bench (all runs), the message FIFO's unit bench checking ``msg_slot`` against
       ``msg_field``, sign-off slack
   * - C2
     - Hold repair placed delay cells for the SRAM data inputs next to their launching registers,
       so a delay cell drove some 400 um of wire into an SRAM pin whose limit is 0.60 ns, and the
       slew there was 0.78 ns. Slew repair on the extracted parasitics left this miss and one
       more.
     - Medium
     - The routed ECO stage puts a buffer at each load pin that still misses its slew limit.
     - Flow ECO stage report, sign-off electrical check
   * - C3
     - A clock trunk buffer whose input pin lies under a Metal4 supply strap cannot rise straight
       to Metal4, and the router reached it on Metal2 and Metal3, which the manufacturability rules
       forbid for trunks (about 2,300 um).
     - Medium
     - Trunk cells are moved clear of the straps and held. The trunks are routed alone on Metal4
       and Metal5 before the other nets, and again after them.
     - Compliance report, rule 3
   * - C4
     - Extraction in an OpenROAD session rewrites the routed wires into shapes that its detailed
       router refuses (DRT-1010), so a repair that extracts and then routes in one session
       stops.
     - Low
     - The ECO stage extracts in a session of its own and reads only the SPEF.
     - Flow ECO stage
   * - P1
     - The capture enable ``read_access[b]`` was described as high in the cycle in which the read
       stands at the macro's input pins (P6). A replay reading bank b in cycles n to n+63 would
       then load the register at the edges that end n to n+63. It would take the stale output of
       the bank's previous access first and every word one place late, and never capture word 63,
       so each replayed frame would fail at the far end and be asked for again.
     - High
     - ``read_access[b]`` is the read flag registered at the edge at which the macro samples the
       read, so it is high in P7, when the data stand at ``A_DOUT``.
     - Unit bench ``replay_ring_tb`` (capture clock only in the cycle after a read), bench runs
       with replays (nak_latency, window, mixed), equivalence of ``replay_ring`` with
       release 1.1
   * - P2
     - The expected savings added up to 11.2 mW with three errors that cancelled. The bank
       registers were given the quarter of their power that remains (0.6 mW) instead of the
       three quarters saved (1.6 mW). The tree below the gates was counted at the whole tree's
       2.5 uW a sink, though the trunk down to each gate keeps running (1.6 uW). The new gates'
       own power and the busy ``replay_ctrl`` flops were left out. Without the tree buffer change
       the rows gave 7.0 mW against 7.75 mW needed.
     - Medium
     - The plan's table is recomputed (9.0 mW without the buffer change, 8.6 mW once the SRAM strobe change was dropped), the baseline's missing
       repair cells are counted, and the buffer change is margin, kept only if the built tree
       meets slew, skew and the port budgets.
     - Release run's power figure and the before-and-after table
   * - P3
     - The plan counted the capture flops' later clock, behind their gate, as read-path margin.
       The tree may balance it away, and the same skew comes off the hold margin from ``A_DOUT``
       to the capture flops at the fast corner.
     - Low
     - No credit is taken. Hold from ``A_DOUT`` at the fast corner is timed with the slews as
       built.
     - Sign-off hold at the fast corner
   * - F1
     - The sized tree clocks every register 0.44 to 0.61 ns later. Counted from an ideal clock at
       the pins, the video bus output (3.333 ns at 6.667 ns) would then keep 0.085 ns for clock to
       output and wire.
     - High, withdrawn
     - No change. Budgets count from the mean clock arrival at the port registers, so insertion
       delay does not spend them. The plan says so, and bounds the port registers' distance from
       the mean instead (at most 0.35 ns).
     - Sign-off port budgets and port-register skew in every mode
   * - F2
     - The flow repairs to ``func150``, where ``scan_en`` is 0, so the scan hops into branches that
       the branch delays make later (about 0.3 ns at the fast corner) would never get hold repair.
     - High, withdrawn
     - No change. The flow's repair sessions leave ``scan_en`` and ``scan_mode`` free and so time
       the shift paths too. The plan now says so.
     - Sign-off hold in ``shift`` at the fast corner
   * - F3
     - The spare count did not follow from the floorplan: 14 by 7 tiles of 150 um give 98, of which
       90 to 98 have rows, not 82. With a group at each tile's centre, a tile with rows but no
       group leaves registers beyond the 150 um reach, likely the read registers in the channels.
     - Medium
     - The plan now gives the count by tile: 90 tiles have rows, and the eight cut by the SRAM
       stacks reach only into a channel beside another tile's group. 16 groups stand in the
       channels, none in the mouths. The check measures the reach of every register and fails
       beyond 160 um, half a tile's perimeter (148.8 um) and the group centre's offset from the
       tile's centre; the first 1.3 build gave 150.9 um at worst.
     - ``make spare-check``, which failed on a planted missing group
   * - F4
     - The power split left out the hold repair of the paths that the branch delays shorten
       (hundreds of delay cells, 0.65 to 3.3 mW), took credit for the tree's saving before any
       workload had measured it, and did not add up (2.69 against "at least 2.7").
     - Medium
     - Hold repair has its own line (1.5 mW), the tree's saving is taken as a measurement only,
       and the margin before it is 0.69 mW.
     - Release run's ``power`` and ``goals``
   * - F5
     - The ``shift`` reset bound of 30 ns was derived but not held by any check. The sign-off's
       one longest bound is the 40 ns crossing bound, and ``make bound-check`` read only
       ``func150``.
     - Low
     - ``make bound-check`` holds every bound of each of the three modes to that mode's ``clk``
       period, and the sign-off times each reset path against its mode's bound (recovery).
     - ``make bound-check``, sign-off recovery slack in ``shift``
   * - F6
     - 150 MHz is 6.6667 ns, and the shares of 6.667 ns are 2.6668, 3.3335 and 2.40012 ns, above
       the 2.667, 3.333 and 2.4 ns of the plan's tables. The benches run at 6.666 ns.
     - Low
     - No change to the constraints: the SDC computes each share from the period, and the tables
       round. The period of 6.667 ns is the specification's. The plan now says why the benches use
       6.666 ns.
     - Sign-off ``sdc`` check of the budgets against their shares
   * - F7
     - The skew target of 0.55 ns had no room: the estimate before routing was 0.508 ns, and the
       1.2 tree grew by 0.054 ns from that estimate to the routed figure.
     - Low
     - The target is 0.60 ns, and the plan gives the skew that the trial's failing paths lost.
     - Routed clock report, sign-off ``clock_skew_ns``
   * - F8
     - The plan's +1.17 ns for the SRAM read does not follow from the datasheet's 5.32 ns clock to
       ``A_DOUT``, and the read now relies on the macros' lead over their read registers.
     - Low
     - The figure is the timer's, at the macros' own clock slew and load. The lead is part of the
       read path that the sign-off times at every corner, with hold from ``A_DOUT`` at the fast
       corner.
     - Sign-off setup and hold
   * - F9
     - A spare flop needs a clock in a metal-only fix, and the leaves are sized to the smallest
       buffer that meets slew, so hanging a flop and up to 150 um of wire on a nearby leaf could
       break the slew limit, which no metal-only fix can cure by resizing.
     - Low
     - Each group also holds an sg13g2_buf_4 that can drive a new leaf for its flops.
     - ``make spare-check`` (mix of each group)

Some points needed only clearer wording: A_BM is tied to all ones, the two SRAMs of a bank hold
bits 47:0 and 95:48, and the bank-mux distance and the encoder fold (at most 41 inputs a parity
bit) both fit in a cycle.
