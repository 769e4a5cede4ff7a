// Frame scheduler with the unacknowledged window, ACK and NAK handling and the replay queue.
module replay_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       msg_valid,       // message FIFO head, taken every cycle it is valid
  input  logic [1:0] msg_type,
  input  logic [7:0] msg_field,
  input  logic [15:0] msg_slot,       // one-hot of msg_field[3:0]
  output logic       frame_active,    // P0
  output logic       frame_live,
  output logic [5:0] frame_index,
  output logic [7:0] frame_sequence,  // of the last live frame
  output logic [3:0] frame_slot,
  output logic       ev_frame_live,
  output logic       ev_frame_replay,
  output logic       ev_frame_resend,
  output logic       ev_ack,
  output logic       ev_nak,
  output logic       ev_msg_drop,
  output logic       ev_nak_duplicate, // NAK dropped as already queued
  output logic [4:0] st_unacked,
  output logic [4:0] st_queue,
  output logic       st_quiet,
  output logic [7:0] st_next_seq
);

  localparam logic [1:0] TYPE_ACK = 2'd0;
  localparam logic [1:0] TYPE_NAK = 2'd1;
  localparam int QUIET_FRAMES = 20;

  // STATE
  logic [3:0]  oldest;                // slot of the oldest unacknowledged frame
  logic [7:0]  next_sequence;
  logic [4:0]  count;
  logic        quiet;
  logic [4:0]  quiet_frames;

  // The slot table marks the ring slots that hold an unacknowledged frame and
  // keeps the upper half of each one's sequence number.
  logic [15:0] slot_busy;
  logic [3:0]  slot_high [16];

  // The queue is a ring of 16 entries in arrival order from head to tail. It
  // holds ring slots, which name a frame uniquely because every entry is
  // dropped at the latest by the next live decision.
  logic [3:0]  queue_slot [16];
  logic [15:0] occupied;
  logic [15:0] acked;
  logic [15:0] from_head;             // entries at or above the head position
  logic [3:0]  tail;

  // MESSAGE CHECKS ON THE REGISTERED WINDOW AND QUEUE
  logic [3:0]  offset;               // message sequence above oldest, when in the window
  logic        in_window;
  logic        is_ack;
  logic        is_nak;
  logic [15:0] holds;                // slot holds the message's frame
  logic [15:0] same_slot;
  logic        queued;

  // The window check takes the head's slot ready decoded, because the decode of msg_field
  // ahead of a 16-way select was the start of the slowest path into the decision.
  for (genvar s = 0; s < 16; s++) begin : g_holds
    assign holds[s] = msg_slot[s] && slot_busy[s] && (slot_high[s] == msg_field[7:4]);
  end

  assign offset = msg_field[3:0] - oldest;
  assign in_window = |holds;
  assign is_ack = msg_valid && (msg_type == TYPE_ACK);
  assign is_nak = msg_valid && (msg_type == TYPE_NAK);

  for (genvar i = 0; i < 16; i++) begin : g_match
    assign same_slot[i] = occupied[i] && (queue_slot[i] == msg_field[3:0]);
  end

  assign queued = |same_slot;

  // OLDEST UNACKNOWLEDGED ENTRY
  // Searched from the head upward, then from position 0 when the ring wraps.
  logic [15:0] waiting;
  logic [15:0] upper;
  logic [15:0] below_upper;           // an upper entry sits below this position
  logic [15:0] below_waiting;
  logic        found_upper;
  logic        found;
  logic [3:0]  slot_upper;
  logic [3:0]  slot_wrapped;
  logic [3:0]  taken_slot;

  assign waiting = occupied & ~acked;
  assign upper = waiting & from_head;
  assign found_upper = |upper;
  assign found = |waiting;

  assign below_upper[0] = 1'b0;
  assign below_waiting[0] = 1'b0;

  for (genvar i = 1; i < 16; i++) begin : g_below
    assign below_upper[i] = |upper[i-1:0];
    assign below_waiting[i] = |waiting[i-1:0];
  end

  always_comb begin
    slot_upper = '0;
    slot_wrapped = '0;
    for (int i = 0; i < 16; i++) begin
      slot_upper = slot_upper | (queue_slot[i] & {4{upper[i] && !below_upper[i]}});
      slot_wrapped = slot_wrapped | (queue_slot[i] & {4{waiting[i] && !below_waiting[i]}});
    end
  end

  assign taken_slot = found_upper ? slot_upper : slot_wrapped;

  // FRAME DECISION
  // A NAK at the FIFO head counts as one more entry behind the queue, so it is
  // served by this decision when nothing unacknowledged is queued.
  logic decide;
  logic bypass;
  logic replay;
  logic resend;
  logic live;
  logic grow;                         // a live frame joins the window

  assign decide = (frame_index == 6'd63) && (!quiet || quiet_frames == 5'(QUIET_FRAMES - 1));
  assign bypass = !found && is_nak && in_window;
  assign replay = found || bypass;
  assign resend = !replay && (count == 5'd16);
  assign live = !replay && !resend;
  assign grow = decide && live;

  // STATE CLOCK
  // The window, the slot table, the queue and the frame's slot and sequence change only with a
  // decision or a message, so they are clocked only then.
  logic state_clk;

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (decide || msg_valid),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  assign ev_frame_live = decide && live;
  assign ev_frame_replay = decide && replay;
  assign ev_frame_resend = decide && resend;

  // MESSAGE OUTCOME
  logic ack_accepted;
  logic nak_accepted;
  logic push;

  assign ack_accepted = is_ack && in_window;
  assign nak_accepted = is_nak && in_window && !queued;
  assign push = nak_accepted && !(decide && bypass);

  assign ev_ack = ack_accepted;
  assign ev_nak = nak_accepted;
  assign ev_msg_drop = (is_ack || is_nak) && !(ack_accepted || nak_accepted);
  assign ev_nak_duplicate = is_nak && in_window && queued;

  // QUEUE UPDATE
  logic [15:0] removed;
  logic [15:0] head_next;
  logic [15:0] released;
  logic [15:0] tail_mark;

  always_comb begin
    if (!found) begin
      removed = occupied;
      head_next = '1 << tail;
    end else if (found_upper) begin
      removed = occupied & from_head & ~below_upper;
      head_next = below_upper;
    end else begin
      removed = occupied & (from_head | ~below_waiting);
      head_next = below_waiting;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_release
    logic [3:0] entry_offset;
    assign entry_offset = queue_slot[i] - oldest;
    assign released[i] = (entry_offset <= offset);
  end

  assign tail_mark = push ? 16'(1) << tail : '0;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      acked <= '0;
      from_head <= '1;
      tail <= '0;
    end else begin
      occupied <= (occupied & ~(decide ? removed : '0)) | tail_mark;
      acked <= (ack_accepted ? acked | released : acked) & ~tail_mark;
      if (decide) begin
        from_head <= head_next;
      end
      if (push) begin
        tail <= tail + 4'd1;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (push) begin
      queue_slot[tail] <= msg_field[3:0];
    end
  end

  // SLOT TABLE
  logic [15:0] freed;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic [3:0] slot_offset;
    assign slot_offset = 4'(i) - oldest;
    assign freed[i] = (slot_offset <= offset);
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (ack_accepted ? slot_busy & ~freed : slot_busy) | (grow ? 16'(1) << next_sequence[3:0] : '0);
    end
  end

  always_ff @(posedge state_clk) begin
    if (grow) begin
      slot_high[next_sequence[3:0]] <= next_sequence[7:4];
    end
  end

  // WINDOW, WORD COUNTER AND QUIET TIME
  // The four counts are formed ahead, so the late ACK and decision outcomes
  // only select one.
  logic [4:0] count_next;

  always_comb begin
    case ({ack_accepted, grow})
      2'b11: count_next = count - 5'(offset);
      2'b10: count_next = count - 5'(offset) - 5'd1;
      2'b01: count_next = count + 5'd1;
      default: count_next = count;
    endcase
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
      next_sequence <= '0;
      count <= '0;
      frame_active <= 1'b0;
      frame_live <= 1'b0;
    end else begin
      if (ack_accepted) begin
        oldest <= msg_field[3:0] + 4'd1;
      end
      if (grow) begin
        next_sequence <= next_sequence + 8'd1;
      end
      count <= count_next;
      if (decide) begin
        frame_active <= 1'b1;
        frame_live <= live;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b1;
      quiet_frames <= '0;
      frame_index <= '0;
    end else begin
      if (frame_index == 6'd63 && quiet) begin
        quiet_frames <= quiet_frames + 5'd1;
        quiet <= !decide;
      end
      frame_index <= frame_index + 6'd1;
    end
  end

  always_ff @(posedge state_clk) begin
    if (decide) begin
      frame_slot <= replay ? (found ? taken_slot : msg_field[3:0]) : (resend ? oldest : next_sequence[3:0]);
    end
    if (grow) begin
      frame_sequence <= next_sequence;
    end
  end

  // STATUS
  always_comb begin
    st_queue = '0;
    for (int i = 0; i < 16; i++) begin
      st_queue = st_queue + 5'(occupied[i]);
    end
  end

  assign st_unacked = count;
  assign st_quiet = quiet;
  assign st_next_seq = next_sequence;

endmodule
