// Self-checking top-level testbench of mfec.
module mfec_tb;
  import mfec_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime BC_HIGH = 13.333;
  localparam realtime BC_LOW = 13.334;
  localparam realtime BC_PERIOD = BC_HIGH + BC_LOW;
  localparam int DECISION_CYCLES = 9;           // decision edge to the edge of word 0 at phy_data
  localparam int QUIET_CYCLES = 1280;
  localparam int FIRST_FRAME_CYCLES = 1290;     // word 0 of sequence 0 by edge R + 1290
  localparam real NAK_LIMIT = 96.0;
  localparam realtime WATCHDOG_NS = 400_000.0;

  localparam int SLOT_LIVE = 0;
  localparam int SLOT_REPLAY = 1;
  localparam int SLOT_RESEND = 2;

  localparam int PHY_HALT = 0;                  // not judged
  localparam int PHY_RESET = 1;                 // reset or quiet time, outputs 0
  localparam int PHY_RUN = 2;

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_ALWAYS = 1;
  localparam int SOURCE_RANDOM = 2;

  localparam int NEVER = 32'h3FFF_FFFF;

  // OPTIONS
  string   test_name = "workload";
  realtime period = 7.5;
  realtime bc_phase = 0.0;
  longint  period_ps = 7500;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_clk = 1'b0;
  logic         bc_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [95:0]  in_data = '0;
  logic         in_ready;
  logic [103:0] vbus_in = '0;
  logic [103:0] vbus_out;
  logic [95:0]  phy_data;
  logic         phy_sof;
  logic         bc_valid;
  logic         bc_last;
  logic [7:0]   bc_data;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mfec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc_clk    (bc_clk),
    .bc_rst_n  (bc_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .vbus_in   (vbus_in),
    .vbus_out  (vbus_out),
    .phy_data  (phy_data),
    .phy_sof   (phy_sof),
    .bc_valid  (bc_valid),
    .bc_last   (bc_last),
    .bc_data   (bc_data),
    .reg_addr  (reg_addr),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bc_driver bc (
    .bc_clk   (bc_clk),
    .bc_valid (bc_valid),
    .bc_last  (bc_last),
    .bc_data  (bc_data)
  );

  // VERDICT

  bit failed = 1'b0;

  // Processes still run to the end of the time step after $finish, so only the first
  // failure is reported.
  function automatic void fail(input string reason);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("ERROR: %0t: %s", $realtime, reason);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Clock edges lie at (k + 1/2) periods
  function automatic longint edge_at_or_after(input longint time_ps);
    longint k;
    k = (time_ps - period_ps / 2 + period_ps - 1) / period_ps;
    return period_ps / 2 + k * period_ps;
  endfunction

  function automatic longint edge_after(input longint time_ps);
    longint k;
    k = (time_ps - period_ps / 2) / period_ps + 1;
    return period_ps / 2 + k * period_ps;
  endfunction

  // CLOCKS
  realtime bc_rise_at = 0.0;   // a stretched bc_clk low phase ends here

  task automatic start_clocks();
    fork
      forever begin
        #(period / 2.0);
        clk = ~clk;
      end
      begin
        #(bc_phase);
        forever begin
          bc_clk = 1'b1;
          #(BC_HIGH);
          bc_clk = 1'b0;
          if (bc_rise_at > $realtime + BC_LOW) begin
            #(bc_rise_at - $realtime);
            bc_rise_at = 0.0;
          end else begin
            #(BC_LOW);
          end
        end
      end
    join_none
  endtask

  // Every clk-side check and drive runs in one falling-edge process, which then
  // triggers tick for the test sequence.
  event tick;
  int   cycle = 0;

  // RESET BOOKKEEPING
  int clk_reset_from = 2;          // first falling edge at which the domain is in reset
  int clk_reset_to = NEVER;        // last one
  int clk_release_cycle = NEVER;   // falling edge at which rst_n rose (R is two edges later)

  // MODEL OF THE REPLAY CONTROLLER

  typedef struct packed {
    logic [7:0]       oldest;
    logic [4:0]       count;
    logic [7:0]       next_live;
    logic [4:0]       queue_length;
    logic [15:0][7:0] queue;
    logic [3:0]       pushes;          // NAKs queued since reset, modulo 16, for stimulus only
    logic [15:0]      frames_live;
    logic [15:0]      frames_replay;
    logic [15:0]      frames_resend;
    logic [15:0]      acks;
    logic [15:0]      naks;
    logic [15:0]      dropped;
    logic [15:0]      duplicates;      // NAKs dropped as already queued
  } replay_state_t;

  // The spec lets a message take effect at either of two edges, so the bench keeps every
  // state that the messages so far allow and drops those that an observation rules out.
  replay_state_t hypotheses [$];
  int            hypothesis_next [$];   // first message not yet applied in that state

  logic [8:0] messages [$];             // {nak, seq}
  longint     message_first [$];        // earliest edge of effect, ps
  longint     message_last [$];         // latest edge of effect, ps

  function automatic logic [15:0] saturate(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  function automatic bit in_window(input replay_state_t state, input logic [7:0] seq);
    logic [7:0] distance;
    distance = seq - state.oldest;
    return int'(distance) < int'(state.count);
  endfunction

  function automatic bit in_queue(input replay_state_t state, input logic [7:0] seq);
    for (int i = 0; i < int'(state.queue_length); i++) begin
      if (state.queue[i] == seq) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void queue_pop(inout replay_state_t state);
    for (int i = 0; i < 15; i++) begin
      state.queue[i] = state.queue[i+1];
    end
    state.queue[15] = 8'h00;
    state.queue_length--;
  endfunction

  function automatic void queue_push(inout replay_state_t state, input logic [7:0] seq);
    if (state.queue_length >= 16) begin
      fail("bench model: replay queue overflow");
    end
    state.queue[state.queue_length] = seq;
    state.queue_length++;
    state.pushes++;
  endfunction

  function automatic void release_through(inout replay_state_t state, input logic [7:0] seq);
    logic [7:0] distance;
    distance = seq - state.oldest;
    state.count = state.count - 5'(int'(distance) + 1);
    state.oldest = seq + 8'd1;
  endfunction

  function automatic void apply_message(inout replay_state_t state, input logic [8:0] message);
    logic [7:0] seq;
    seq = message[7:0];
    if (!message[8]) begin
      if (in_window(state, seq)) begin
        release_through(state, seq);
        state.acks = saturate(state.acks);
      end else begin
        state.dropped = saturate(state.dropped);
      end
    end else begin
      if (in_window(state, seq) && !in_queue(state, seq)) begin
        queue_push(state, seq);
        state.naks = saturate(state.naks);
      end else begin
        state.dropped = saturate(state.dropped);
        if (in_window(state, seq)) begin
          state.duplicates = saturate(state.duplicates);
        end
      end
    end
  endfunction

  function automatic void decide(inout replay_state_t state, output int kind, output logic [7:0] seq);
    while (state.queue_length > 0 && !in_window(state, state.queue[0])) begin
      queue_pop(state);
    end
    if (state.queue_length > 0) begin
      kind = SLOT_REPLAY;
      seq = state.queue[0];
      queue_pop(state);
      state.frames_replay = saturate(state.frames_replay);
    end else if (state.count == 5'd16) begin
      kind = SLOT_RESEND;
      seq = state.oldest;
      state.frames_resend = saturate(state.frames_resend);
    end else begin
      kind = SLOT_LIVE;
      seq = state.next_live;
      if (state.count == 0) begin
        state.oldest = seq;
      end
      state.count++;
      state.next_live++;
      state.frames_live = saturate(state.frames_live);
    end
  endfunction

  function automatic bit has_unacknowledged(input replay_state_t state);
    for (int i = 0; i < int'(state.queue_length); i++) begin
      if (in_window(state, state.queue[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A message taken in the cycle of a decision is checked against the state from before
  // the decision and applied after it. The exception is a NAK while the queue holds no
  // unacknowledged entry, which the decision takes directly after dropping the others.
  function automatic void decide_with(inout replay_state_t state, input logic [8:0] message, output int kind, output logic [7:0] seq);
    replay_state_t previous;
    bit accepted;
    previous = state;
    if (message[8]) begin
      accepted = in_window(previous, message[7:0]) && !in_queue(previous, message[7:0]);
      if (accepted && !has_unacknowledged(previous)) begin
        state.queue_length = 5'd0;
        state.queue = '0;
        state.naks = saturate(state.naks);
        state.frames_replay = saturate(state.frames_replay);
        kind = SLOT_REPLAY;
        seq = message[7:0];
        return;
      end
      decide(state, kind, seq);
      if (accepted) begin
        queue_push(state, message[7:0]);
        state.naks = saturate(state.naks);
      end else begin
        state.dropped = saturate(state.dropped);
        if (in_window(previous, message[7:0])) begin
          state.duplicates = saturate(state.duplicates);
        end
      end
    end else begin
      accepted = in_window(previous, message[7:0]);
      decide(state, kind, seq);
      if (accepted) begin
        release_through(state, message[7:0]);
        state.acks = saturate(state.acks);
      end else begin
        state.dropped = saturate(state.dropped);
      end
    end
  endfunction

  function automatic void model_restart();
    replay_state_t fresh;
    fresh = '0;
    hypotheses.delete();
    hypothesis_next.delete();
    hypotheses.push_back(fresh);
    hypothesis_next.push_back(0);
    messages.delete();
    message_first.delete();
    message_last.delete();
  endfunction

  function automatic void add_message(input bit nak, input logic [7:0] seq, input longint push_ps);
    messages.push_back({nak, seq});
    message_first.push_back(edge_at_or_after(push_ps) + 3 * period_ps);
    message_last.push_back(edge_after(push_ps) + 4 * period_ps);
  endfunction

  function automatic void add_hypothesis(ref replay_state_t states [$], ref int nexts [$], input replay_state_t state, input int next);
    replay_state_t same;
    same = state;
    foreach (states[i]) begin
      same.pushes = states[i].pushes;
      if (states[i] == same && nexts[i] == next) begin
        return;
      end
    end
    states.push_back(state);
    nexts.push_back(next);
  endfunction

  function automatic void trim_messages();
    int done;
    done = NEVER;
    foreach (hypothesis_next[i]) begin
      if (hypothesis_next[i] < done) begin
        done = hypothesis_next[i];
      end
    end
    if (hypotheses.size() > 8) begin
      fail($sformatf("bench model: %0d states open at once", hypotheses.size()));
    end
    repeat (done) begin
      void'(messages.pop_front());
      void'(message_first.pop_front());
      void'(message_last.pop_front());
    end
    foreach (hypothesis_next[i]) begin
      hypothesis_next[i] -= done;
    end
  endfunction

  // Apply every message whose latest edge of effect lies before time_ps, but none past a
  // decision whose frame has not reached phy_data yet
  function automatic void apply_due(input longint time_ps);
    replay_state_t states [$];
    int nexts [$];
    if (time_ps > decision_horizon()) begin
      time_ps = decision_horizon();
    end
    foreach (hypotheses[h]) begin
      replay_state_t state;
      int next;
      state = hypotheses[h];
      next = hypothesis_next[h];
      while (next < messages.size() && message_last[next] < time_ps) begin
        apply_message(state, messages[next]);
        next++;
      end
      add_hypothesis(states, nexts, state, next);
    end
    hypotheses = states;
    hypothesis_next = nexts;
    trim_messages();
  endfunction

  function automatic longint decision_horizon();
    if (phy_state == PHY_RUN) begin
      return longint'(last_sof_edge * 1000.0) + (FRAME_WORDS - DECISION_CYCLES) * period_ps;
    end
    if (phy_state == PHY_RESET && clk_reset_to != NEVER) begin
      return longint'(clk_reset_to) * period_ps + (QUIET_CYCLES - DECISION_CYCLES) * period_ps;
    end
    return 64'h3FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic bit messages_settled(input longint time_ps);
    return messages.size() == 0 || message_last[messages.size()-1] < time_ps;
  endfunction

  // Decision at edge decision_ps that sent a frame with sequence seen_seq
  function automatic int resolve_decision(input longint decision_ps, input logic [7:0] seen_seq);
    replay_state_t states [$];
    int nexts [$];
    int kinds [$];
    int found_kind;
    string expected;
    found_kind = -1;
    expected = "";
    foreach (hypotheses[h]) begin
      replay_state_t state;
      int next;
      state = hypotheses[h];
      next = hypothesis_next[h];
      while (next < messages.size() && message_last[next] < decision_ps) begin
        apply_message(state, messages[next]);
        next++;
      end

      // messages next..k-1 before the decision, then k at it or after it
      for (int k = next; k <= messages.size(); k++) begin
        replay_state_t trial;
        int kind;
        logic [7:0] seq;
        if (k == messages.size() || message_last[k] > decision_ps) begin
          trial = state;
          decide(trial, kind, seq);
          if (expected == "") begin
            expected = $sformatf("%s %0d", kind == SLOT_LIVE ? "live" : kind == SLOT_REPLAY ? "replay" : "resend", seq);
          end
          if (seq == seen_seq) begin
            add_hypothesis(states, nexts, trial, k);
            kinds.push_back(kind);
          end
        end
        if (k < messages.size() && message_first[k] <= decision_ps && message_last[k] >= decision_ps
            && (k + 1 == messages.size() || message_last[k+1] > decision_ps)) begin
          trial = state;
          decide_with(trial, messages[k], kind, seq);
          if (seq == seen_seq) begin
            add_hypothesis(states, nexts, trial, k + 1);
            kinds.push_back(kind);
          end
        end
        if (k == messages.size() || message_first[k] >= decision_ps) begin
          break;
        end
        apply_message(state, messages[k]);
      end
    end
    if (states.size() == 0) begin
      foreach (messages[i]) begin
        $display("message %0d: %s %0d, effect at %0d to %0d ps", i, messages[i][8] ? "NAK" : "ACK", messages[i][7:0],
                 message_first[i], message_last[i]);
      end
      fail($sformatf("frame slot with sequence %0d, expected %s (decision at %0d ps)", seen_seq, expected, decision_ps));
    end
    hypotheses = states;
    hypothesis_next = nexts;
    trim_messages();
    found_kind = kinds[0];
    foreach (kinds[i]) begin
      if (kinds[i] == SLOT_LIVE) begin
        found_kind = SLOT_LIVE;
      end
    end
    return found_kind;
  endfunction

  // Keep only the states that agree with a value read from the registers
  function automatic void prune_states(input logic [5:0] address, input logic [31:0] value);
    replay_state_t states [$];
    int nexts [$];
    string seen;
    foreach (hypotheses[h]) begin
      logic [31:0] expected;
      expected = register_from_state(hypotheses[h], address);
      if (expected == value) begin
        states.push_back(hypotheses[h]);
        nexts.push_back(hypothesis_next[h]);
      end else if (seen == "") begin
        seen = $sformatf("%08h", expected);
      end
    end
    if (states.size() == 0) begin
      fail($sformatf("register 0x%02h reads %08h, expected %s", address, value, seen));
    end
    hypotheses = states;
    hypothesis_next = nexts;
  endfunction

  function automatic logic [31:0] register_from_state(input replay_state_t state, input logic [5:0] address);
    case (address)
      REG_STATUS: return {state.next_live, 7'd0, 1'b0, 3'd0, state.queue_length, 3'd0, state.count};
      REG_FRAMES_LIVE: return {16'h0, state.frames_live};
      REG_FRAMES_REPLAY: return {16'h0, state.frames_replay};
      REG_FRAMES_RESEND: return {16'h0, state.frames_resend};
      REG_ACKS: return {16'h0, state.acks};
      REG_NAKS: return {16'h0, state.naks};
      REG_MSG_DROPPED: return {16'h0, state.dropped};
      REG_NAK_DUPLICATE: return {16'h0, state.duplicates};
      default: return 32'h0;
    endcase
  endfunction

  // REGISTER MODEL OUTSIDE THE REPLAY CONTROLLER
  logic [7:0]  expected_fill = 8'h00;
  logic [31:0] expected_scratch = 32'h0;
  logic [15:0] expected_errors = 16'h0;
  logic [15:0] fill_words_base = 16'h0;
  int          fill_words_mark = 0;
  logic [15:0] escape_words_base = 16'h0;
  int          escape_words_mark = 0;
  bit          fill_count_exact = 1'b0;    // set by a test while no M or E is in flight

  // STREAM REASSEMBLY
  logic [95:0] accepted [$];
  int          accepted_total = 0;
  logic [7:0]  stream_bytes [$];
  int          stream_frames [$];          // live ordinal of each byte
  bit          stream_escape = 1'b0;
  logic [7:0]  fill_values [$];            // FILL values the parser takes, two while FILL changes
  int          parsed_fill_words = 0;
  int          parsed_escape_words = 0;
  int          parsed_camera_words = 0;
  int          camera_bytes [int];         // by live ordinal

  function automatic void parse_word();
    logic [95:0] word;
    int ordinals [WORD_BYTES];
    bit is_fill;
    bit is_escape;
    for (int k = 0; k < WORD_BYTES; k++) begin
      word[8*k +: 8] = stream_bytes.pop_front();
      ordinals[k] = stream_frames.pop_front();
    end
    is_fill = 1'b0;
    is_escape = 1'b0;
    if (stream_escape) begin
      bit special;
      special = 1'b0;
      foreach (fill_values[i]) begin
        if (word == repeat_byte(fill_values[i]) || word == repeat_byte(~fill_values[i])) begin
          special = 1'b1;
        end
      end
      if (!special) begin
        fail($sformatf("escape word ahead of camera word %024h, which equals neither M nor E", word));
      end
    end else begin
      foreach (fill_values[i]) begin
        if (word == repeat_byte(fill_values[i])) begin
          is_fill = 1'b1;
        end else if (word == repeat_byte(~fill_values[i])) begin
          is_escape = 1'b1;
        end
      end
    end
    stream_escape = 1'b0;
    if (is_fill) begin
      parsed_fill_words++;
    end else if (is_escape) begin
      parsed_escape_words++;
      stream_escape = 1'b1;
    end else begin
      logic [95:0] expected;
      if (accepted.size() == 0) begin
        fail($sformatf("camera word %0d (%024h) in live frame ordinal %0d was never taken at the ingress",
                       parsed_camera_words, word, ordinals[0]));
      end
      expected = accepted.pop_front();
      if (word != expected) begin
        fail($sformatf("camera word %0d in live frame ordinal %0d is %024h, expected %024h",
                       parsed_camera_words, ordinals[0], word, expected));
      end
      parsed_camera_words++;
      for (int k = 0; k < WORD_BYTES; k++) begin
        camera_bytes[ordinals[k]] = camera_bytes.exists(ordinals[k]) ? camera_bytes[ordinals[k]] + 1 : 1;
      end
    end
  endfunction

  function automatic void stream_restart();
    stream_bytes.delete();
    stream_frames.delete();
    stream_escape = 1'b0;
    parsed_fill_words = 0;
    parsed_escape_words = 0;
    parsed_camera_words = 0;
    camera_bytes.delete();
    accepted.delete();
  endfunction

  // PHY MONITOR
  int          phy_state = PHY_HALT;
  int          word_index = 0;
  logic [95:0] frame_words [FRAME_WORDS];
  logic [7:0]  frame_seq = 8'h00;
  int          frame_kind = SLOT_LIVE;
  int          frame_ordinal = 0;
  int          live_ordinal = 0;              // live frames started since the restart
  int          live_done = 0;                 // live frames completed since the restart
  logic [7:0]  last_live_seq = 8'h00;
  int          frames_done = 0;
  int          replays_seen = 0;
  int          resends_seen = 0;
  realtime     live_start [int];              // edge of word 0, by live ordinal
  logic [95:0] history [256][FRAME_WORDS];
  bit          history_valid [256];
  int          slot_count [256];              // replays and resends started, by sequence
  realtime     slot_start [256];
  int          first_frame_cycles = 0;
  realtime     last_sof_edge = 0.0;

  logic [95:0] golden [256];
  int          golden_frames = 0;             // live ordinals checked against golden

  function automatic void start_frame();
    realtime edge_time;
    longint decision_ps;
    frame_seq = frame_words[0][7:0];
    edge_time = $realtime - period / 2.0;
    last_sof_edge = edge_time;
    decision_ps = longint'(edge_time * 1000.0) - DECISION_CYCLES * period_ps;
    frame_kind = resolve_decision(decision_ps, frame_seq);
    if (frame_kind == SLOT_LIVE) begin
      frame_ordinal = live_ordinal;
      live_start[live_ordinal] = edge_time;
      live_ordinal++;
    end else begin
      if (!history_valid[frame_seq]) begin
        fail($sformatf("%s of sequence %0d, which was never sent live", frame_kind == SLOT_REPLAY ? "replay" : "resend", frame_seq));
      end
      slot_count[frame_seq]++;
      slot_start[frame_seq] = edge_time;
    end
  endfunction

  function automatic void finish_frame();
    logic [7:0] frame [FRAME_BYTES];
    logic [7:0] message [MESSAGE_SYMBOLS];
    logic [7:0] parity [PARITY_SYMBOLS];
    for (int w = 0; w < FRAME_WORDS; w++) begin
      for (int k = 0; k < WORD_BYTES; k++) begin
        frame[WORD_BYTES*w + k] = frame_words[w][8*k +: 8];
      end
    end

    // four codewords
    for (int e = 0; e < 4; e++) begin
      for (int m = 0; m < MESSAGE_SYMBOLS; m++) begin
        message[m] = frame[WORD_BYTES*(m/3) + e + 4*(m%3)];
      end
      rs_parity(message, parity);
      for (int j = 0; j < PARITY_SYMBOLS; j++) begin
        if (frame[WORD_BYTES*(DATA_WORDS + j/3) + e + 4*(j%3)] != parity[j]) begin
          fail($sformatf("frame %0d: parity symbol %0d of codeword %0d is %02h, expected %02h",
                         frame_seq, j, e, frame[WORD_BYTES*(DATA_WORDS + j/3) + e + 4*(j%3)], parity[j]));
        end
      end
    end

    if (frame_kind == SLOT_LIVE) begin
      if (frame_ordinal < golden_frames) begin
        for (int w = 0; w < FRAME_WORDS; w++) begin
          if (frame_words[w] != golden[FRAME_WORDS*frame_ordinal + w]) begin
            fail($sformatf("live frame %0d word %0d is %024h, the reference vector has %024h",
                           frame_ordinal, w, frame_words[w], golden[FRAME_WORDS*frame_ordinal + w]));
          end
        end
      end
      for (int w = 0; w < FRAME_WORDS; w++) begin
        history[frame_seq][w] = frame_words[w];
      end
      history_valid[frame_seq] = 1'b1;
      for (int i = 1; i <= PAYLOAD_BYTES; i++) begin
        stream_bytes.push_back(frame[i] ^ prbs[i-1]);
        stream_frames.push_back(frame_ordinal);
        if (stream_bytes.size() == WORD_BYTES) begin
          parse_word();
        end
      end
      last_live_seq = frame_seq;
      live_done++;
      request_ack(frame_seq);
    end else begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        if (frame_words[w] != history[frame_seq][w]) begin
          fail($sformatf("%s of frame %0d: word %0d is %024h, the live frame had %024h",
                         frame_kind == SLOT_REPLAY ? "replay" : "resend", frame_seq, w, frame_words[w], history[frame_seq][w]));
        end
      end
      if (frame_kind == SLOT_REPLAY) begin
        replays_seen++;
      end else begin
        resends_seen++;
      end
    end
    frames_done++;
  endfunction

  function automatic void monitor_phy();
    if (cycle == clk_reset_from) begin
      phy_state = PHY_RESET;
    end
    case (phy_state)
      PHY_RESET: begin
        if (phy_sof) begin
          if (cycle <= clk_reset_to + QUIET_CYCLES) begin
            fail($sformatf("phy_sof at cycle %0d, inside reset or the quiet time (release at cycle %0d)", cycle, clk_release_cycle));
          end
          first_frame_cycles = cycle - clk_reset_to;
          $display("%0t: frame 0 at edge R+%0d", $realtime, first_frame_cycles);
          word_index = 0;
          frame_words[0] = gray_decode(phy_data);
          phy_state = PHY_RUN;
          start_frame();
        end else if (phy_data != '0) begin
          fail($sformatf("phy_data is %024h in reset or the quiet time", phy_data));
        end else if (cycle > clk_reset_to + FIRST_FRAME_CYCLES) begin
          fail($sformatf("no frame by edge R+%0d after the release at cycle %0d", FIRST_FRAME_CYCLES, clk_release_cycle));
        end
      end
      PHY_RUN: begin
        word_index = (word_index + 1) % FRAME_WORDS;
        if (phy_sof != (word_index == 0)) begin
          fail($sformatf("phy_sof is %0d at word %0d of a frame", phy_sof, word_index));
        end
        frame_words[word_index] = gray_decode(phy_data);
        if (word_index == 0) begin
          start_frame();
        end
        if (word_index == FRAME_WORDS - 1) begin
          finish_frame();
        end
      end
      default: ;
    endcase
  endfunction

  // OUTPUTS IN RESET
  function automatic void check_reset_outputs();
    if (cycle >= clk_reset_from && cycle <= clk_reset_to) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready is not 0 in reset");
      end
      if (reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata is %08h in reset", reg_rdata));
      end
      if (phy_sof !== 1'b0 || phy_data !== '0) begin
        fail("phy_data or phy_sof is not 0 in reset");
      end
    end
    if (cycle == clk_reset_to + 1) begin
      if (in_ready !== 1'b1) begin
        fail("in_ready did not rise at edge R+1");
      end
      if (reg_rdata !== ID_VALUE) begin
        fail($sformatf("reg_rdata is %08h at edge R+1, expected ID", reg_rdata));
      end
    end
  endfunction

  // VIDEO BUS
  logic [103:0] vbus_history [4];
  int           vbus_checked = 0;
  int           vbus_matches [4];

  function automatic void check_vbus();
    if (cycle >= 4) begin
      vbus_checked++;
      for (int d = 1; d < 4; d++) begin
        if (vbus_out == vbus_history[d-1]) begin
          vbus_matches[d]++;
        end
      end
      if (vbus_out != vbus_history[1]) begin
        fail($sformatf("vbus_out is %026h, expected vbus_in of two edges before, %026h", vbus_out, vbus_history[1]));
      end
    end
    for (int d = 3; d > 0; d--) begin
      vbus_history[d] = vbus_history[d-1];
    end
    vbus_in = {$urandom, $urandom, $urandom, 8'($urandom)};
    vbus_history[0] = vbus_in;
  endfunction

  // INGRESS SOURCE
  int          source_mode = SOURCE_OFF;
  int          source_gap = 0;               // percent of idle cycles in SOURCE_RANDOM
  logic [31:0] source_state = 32'd1;
  logic [95:0] special_words [$];            // offered ahead of the generator
  bit          ready_seen = 1'b0;
  int          ready_low_run = 0;
  int          ready_low_longest = 0;
  int          idle_run = 0;                 // cycles out of reset with nothing offered

  function automatic logic [95:0] next_source_word();
    logic [95:0] word;
    if (special_words.size() > 0) begin
      return special_words.pop_front();
    end
    for (int i = 0; i < 3; i++) begin
      source_state = xorshift_step(source_state);
      word[32*i +: 32] = source_state;
    end
    return word;
  endfunction

  function automatic void drive_ingress();
    bit offer;
    if (in_valid && ready_seen) begin
      accepted.push_back(in_data);
      accepted_total++;
    end
    if (!in_valid || ready_seen) begin
      case (source_mode)
        SOURCE_ALWAYS: offer = 1'b1;
        SOURCE_RANDOM: offer = $urandom_range(99) >= source_gap;
        default: offer = 1'b0;
      endcase
      in_valid = offer;
      if (offer) begin
        in_data = next_source_word();
      end
    end
    ready_seen = in_ready;

    // after a long idle spell the FIFO is empty, whatever its depth
    if (cycle > clk_reset_to && !in_valid) begin
      idle_run++;
      if (idle_run > 2 * FRAME_WORDS && !in_ready) begin
        fail("in_ready is 0 after two frame times with no word offered");
      end
    end else begin
      idle_run = 0;
    end
    if (cycle > clk_reset_to && in_valid && !in_ready) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest) begin
        ready_low_longest = ready_low_run;
      end
    end else begin
      ready_low_run = 0;
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    check_vbus();
    check_reset_outputs();
    monitor_phy();
    drive_ingress();
    -> tick;
  end

  // BACK-CHANNEL TRAFFIC
  int  ack_lag = -1;               // automatic ACK of each live frame, lag in frames; off below 0
  bit  ack_requested = 1'b0;
  logic [7:0] ack_request = 8'h00;

  function automatic void request_ack(input logic [7:0] seq);
    if (ack_lag >= 0 && live_done > ack_lag) begin
      ack_request = seq - 8'(ack_lag);
      ack_requested = 1'b1;
    end
  endfunction

  task automatic send_ack(input logic [7:0] seq);
    logic [7:0] bytes [$];
    bytes = {PACKET_ACK, seq};
    bytes.push_back(crc8(bytes));
    bc.send(bytes, 2);
    add_message(1'b0, seq, longint'(bc.push_edge * 1000.0));
  endtask

  task automatic send_nak(input logic [7:0] seq);
    logic [7:0] bytes [$];
    bytes = {PACKET_NAK, seq};
    bytes.push_back(crc8(bytes));
    bc.send(bytes, 2);
    add_message(1'b1, seq, longint'(bc.push_edge * 1000.0));
  endtask

  // A bad packet counts once in PKT_ERRORS
  task automatic send_bad(input logic [7:0] bytes [$], input int last_index);
    bc.send(bytes, last_index);
    expected_errors = saturate(expected_errors);
  endtask

  function automatic void write_bytes(input logic [7:0] address, input logic [31:0] data, output logic [7:0] bytes [$]);
    bytes = {PACKET_WRITE, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    bytes.push_back(crc8(bytes));
  endfunction

  task automatic wait_ticks(input int count);
    repeat (count) @(tick);
  endtask

  // Waits until the word on phy_data has index word (returns at once when no frames run)
  task automatic wait_phase(input int word);
    if (phy_state != PHY_RUN) begin
      return;
    end
    do begin
      @(tick);
    end while (!(phy_state == PHY_RUN && word_index == word));
  endtask

  task automatic wait_live(input int count);
    while (live_done < count) begin
      @(tick);
    end
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = frames_done + count;
    while (frames_done < target) begin
      @(tick);
    end
  endtask

  // Register writes and register checks each run in one process of their own, so that
  // the simulator compiles their bodies once.
  logic [7:0]  write_address = 8'h00;
  logic [31:0] write_data = 32'h0;
  bit          write_requested = 1'b0;
  string       check_where = "";
  bit          check_requested = 1'b0;

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    write_address = address;
    write_data = data;
    write_requested = 1'b1;
    wait (!write_requested);
  endtask

  task automatic check_registers(input string where);
    check_where = where;
    check_requested = 1'b1;
    wait (!check_requested);
  endtask

  initial begin
    forever begin
      wait (write_requested);
      do_write_register(write_address, write_data);
      write_requested = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (check_requested);
      do_check_registers(check_where);
      check_requested = 1'b0;
    end
  end

  // Register write by the back channel, applied to the model once it has taken effect.
  // Frame counters change at decisions, so their writes start at word 0 and land mid-frame.
  task automatic do_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [$];
    longint effect_ps;
    if (address >= 8'h04 && address <= 8'h06) begin
      wait_phase(0);
    end
    write_bytes(address, data, bytes);
    bc.send(bytes, 6);
    effect_ps = edge_after(longint'(bc.push_edge * 1000.0)) + 4 * period_ps;
    while (now_ps() <= effect_ps) begin
      @(tick);
    end
    apply_due(effect_ps - 3 * period_ps);
    model_write(address, data);
  endtask

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    if (address >= 8'h40) begin
      return;
    end
    case (address[5:0])
      REG_FILL: expected_fill = data[7:0];
      REG_SCRATCH: expected_scratch = data;
      REG_PKT_ERRORS: expected_errors = data[15:0];
      REG_FILL_WORDS: begin
        fill_words_base = data[15:0];
        fill_words_mark = parsed_fill_words;
      end
      REG_ESC_WORDS: begin
        escape_words_base = data[15:0];
        escape_words_mark = parsed_escape_words;
      end
      REG_FRAMES_LIVE, REG_FRAMES_REPLAY, REG_FRAMES_RESEND, REG_ACKS, REG_NAKS, REG_MSG_DROPPED,
      REG_NAK_DUPLICATE: begin
        foreach (hypotheses[h]) begin
          case (address[5:0])
            REG_FRAMES_LIVE: hypotheses[h].frames_live = data[15:0];
            REG_FRAMES_REPLAY: hypotheses[h].frames_replay = data[15:0];
            REG_FRAMES_RESEND: hypotheses[h].frames_resend = data[15:0];
            REG_ACKS: hypotheses[h].acks = data[15:0];
            REG_NAKS: hypotheses[h].naks = data[15:0];
            REG_MSG_DROPPED: hypotheses[h].dropped = data[15:0];
            default: hypotheses[h].duplicates = data[15:0];
          endcase
        end
      end
      default: ;
    endcase
  endfunction

  // REGISTER READS

  // One address a cycle, each value two edges later
  task automatic read_registers(input logic [5:0] addresses [$], output logic [31:0] values [$]);
    values.delete();
    for (int i = 0; i < addresses.size() + 2; i++) begin
      @(tick);
      if (i >= 2) begin
        values.push_back(reg_rdata);
      end
      if (i < addresses.size()) begin
        reg_addr = addresses[i];
      end
    end
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    logic [5:0] addresses [$];
    logic [31:0] values [$];
    addresses = {address};
    read_registers(addresses, values);
    value = values[0];
  endtask

  function automatic logic [15:0] counted(input logic [15:0] base, input int events);
    int total;
    total = int'(base) + events;
    return (total > 65535) ? 16'hFFFF : 16'(total);
  endfunction

  // Waits for mid-frame with no message in flight, so that every count is settled
  task automatic settle();
    int tries;
    tries = 0;
    forever begin
      if (phy_state == PHY_RUN) begin
        wait_phase(24);
      end else begin
        wait_ticks(24);
      end
      if (!bc.busy && !ack_requested && messages_settled(now_ps())
          && now_ps() > longint'(bc.push_edge * 1000.0) + 6 * period_ps) begin
        break;
      end
      tries++;
      if (tries > 20) begin
        fail("the back channel did not settle for a register check");
      end
    end
    apply_due(now_ps());
  endtask

  task automatic do_check_registers(input string where);
    logic [5:0] addresses [$];
    logic [31:0] values [$];
    settle();
    addresses = {REG_ID, REG_FILL, REG_SCRATCH, REG_STATUS, REG_FRAMES_LIVE, REG_FRAMES_REPLAY,
                 REG_FRAMES_RESEND, REG_ACKS, REG_NAKS, REG_MSG_DROPPED, REG_PKT_ERRORS,
                 REG_FILL_WORDS, REG_ESC_WORDS, REG_NAK_DUPLICATE};
    read_registers(addresses, values);
    if (values[0] != ID_VALUE) begin
      fail($sformatf("%s: ID reads %08h", where, values[0]));
    end
    if (values[1] != {24'h0, expected_fill}) begin
      fail($sformatf("%s: FILL reads %08h, expected %02h", where, values[1], expected_fill));
    end
    if (values[2] != expected_scratch) begin
      fail($sformatf("%s: SCRATCH reads %08h, expected %08h", where, values[2], expected_scratch));
    end
    for (int i = 3; i <= 13; i++) begin
      if ((i == 3 && phy_state != PHY_RUN) || (i >= 10 && i <= 12)) begin
        continue;
      end
      prune_states(addresses[i], values[i]);
    end
    if (values[10] != {16'h0, expected_errors}) begin
      fail($sformatf("%s: PKT_ERRORS reads %08h, expected %04h", where, values[10], expected_errors));
    end
    if (fill_count_exact) begin
      if (values[11] != {16'h0, counted(fill_words_base, parsed_fill_words - fill_words_mark)}) begin
        fail($sformatf("%s: FILL_WORDS reads %08h, the far end deleted %0d fill words", where, values[11],
                       counted(fill_words_base, parsed_fill_words - fill_words_mark)));
      end
      if (values[12] != {16'h0, counted(escape_words_base, parsed_escape_words - escape_words_mark)}) begin
        fail($sformatf("%s: ESC_WORDS reads %08h, the far end saw %0d escape words", where, values[12],
                       counted(escape_words_base, parsed_escape_words - escape_words_mark)));
      end
    end
    if (values[11][31:16] != 16'h0 || values[12][31:16] != 16'h0) begin
      fail($sformatf("%s: counter bits 31:16 are not 0", where));
    end
    if (failed) begin
      return;
    end
    $display("%0t: %s: registers agree (live %0d, replay %0d, resend %0d, acks %0d, naks %0d, dropped %0d, duplicates %0d, bad packets %0d)",
             $realtime, where, values[4], values[5], values[6], values[7], values[8], values[9], values[13], values[10]);
  endtask

  // RESETS

  task automatic restart_bench_side();
    model_restart();
    stream_restart();
    fill_values.delete();
    fill_values.push_back(8'h00);
    expected_fill = 8'h00;
    expected_scratch = 32'h0;
    expected_errors = 16'h0;
    fill_words_base = 16'h0;
    fill_words_mark = 0;
    escape_words_base = 16'h0;
    escape_words_mark = 0;
    live_ordinal = 0;
    live_done = 0;
    for (int i = 0; i < 256; i++) begin
      history_valid[i] = 1'b0;
    end
  endtask

  task automatic assert_clk_reset();
    @(tick);
    rst_n = 1'b0;
    clk_reset_from = cycle + 2;
    clk_reset_to = NEVER;
    clk_release_cycle = NEVER;
  endtask

  // R is two edges after the pin rises
  task automatic release_clk_reset();
    @(tick);
    rst_n = 1'b1;
    clk_release_cycle = cycle;
    clk_reset_to = cycle + 2;
    restart_bench_side();
  endtask

  task automatic assert_bc_reset();
    @(negedge bc_clk);
    bc_rst_n = 1'b0;
  endtask

  task automatic hold_bc_reset();
    while (bc.busy) begin
      @(negedge bc_clk);
    end
    repeat (10) begin
      @(negedge bc_clk);
    end
  endtask

  task automatic release_bc_reset();
    @(negedge bc_clk);
    bc_rst_n = 1'b1;
  endtask

  // The parser drops everything up to the first bc_last after its reset. This write keeps
  // SCRATCH at its value whether or not it is taken.
  task automatic resync_parser();
    logic [7:0] bytes [$];
    write_bytes({2'b00, REG_SCRATCH}, expected_scratch, bytes);
    bc.send(bytes, 6);
  endtask

  // Both resets low together, as at power-on. The source starts with the release, so
  // ingress words are offered from the first cycle after it.
  task automatic power_on(input int mode);
    rst_n = 1'b0;
    bc_rst_n = 1'b0;
    clk_reset_from = 2;
    wait_ticks(40);
    release_bc_reset();
    release_clk_reset();
    source_state = 32'd1;
    source_mode = mode;
    resync_parser();
  endtask

  // CHECKS AT THE END
  task automatic finish_run();
    int vbus_latency;
    if (!(phy_state == PHY_RUN && frames_done > 0)) begin
      fail("no frame was checked");
    end
    check_registers("end of run");
    vbus_latency = 0;
    for (int d = 1; d < 4; d++) begin
      if (vbus_checked > 0 && vbus_matches[d] == vbus_checked) begin
        vbus_latency = d;
      end
    end
    if (vbus_latency != 2) begin
      fail("vbus latency was not two cycles throughout");
    end
    $display("%0t: %0d frames checked (%0d replays, %0d resends), %0d camera words delivered, %0d fill and %0d escape words",
             $realtime, frames_done, replays_seen, resends_seen, parsed_camera_words, parsed_fill_words, parsed_escape_words);
    $display("FIGURE vbus_latency_cycles %0d", vbus_latency);
    $display("BENCH PASS");
    $finish;
  endtask

  // WORKLOAD

  task automatic test_workload();
    int first;
    int last;
    int bytes;
    real cycles;
    $readmemh("tests/cases/frames_lfsr.hex", golden);
    golden_frames = 4;
    check_golden_loaded(FRAME_WORDS * 4);
    ack_lag = 0;
    power_on(SOURCE_ALWAYS);
    fill_count_exact = 1'b1;
    wait_live(112);

    // cycles per 719 camera bytes over live ordinals first..last-1
    first = 4;
    last = 108;
    bytes = 0;
    for (int i = first; i < last; i++) begin
      bytes += camera_bytes.exists(i) ? camera_bytes[i] : 0;
    end
    cycles = (live_start[last] - live_start[first]) / period;
    if (bytes == 0) begin
      fail("no camera bytes delivered");
    end
    $display("FIGURE cycles_per_frame %0.2f", cycles / (real'(bytes) / real'(PAYLOAD_BYTES)));
    $display("FIGURE traffic_start_ns %0.1f", live_start[first]);
    $display("FIGURE traffic_end_ns %0.1f", live_start[last]);
    if (cycles / (real'(bytes) / real'(PAYLOAD_BYTES)) > 64.0) begin
      fail($sformatf("%0.1f cycles for %0d camera bytes, more than 64 cycles a frame", cycles, bytes));
    end
    finish_run();
  endtask

  task automatic check_golden_loaded(input int words);
    if (golden[words-1] === 96'hDEAD_BEEF_DEAD_BEEF_DEAD_BEEF) begin
      fail("a reference vector file in tests/cases was not read");
    end
  endtask

  // NAK LATENCY
  real worst_latency = 0.0;
  realtime worst_offset = 0.0;
  int worst_word = 0;                  // word on phy_data when the worst NAK's first byte came

  // NAK whose first byte is taken by a bc_clk edge at time target (a stretched low phase
  // puts the edge there), measured to word 0 of the replay
  task automatic measure_nak(input realtime target, input logic [7:0] seq);
    int count_before;
    real latency;
    int timeout;
    int word;
    count_before = slot_count[seq];
    word = int'($floor((target - last_sof_edge) / period)) % FRAME_WORDS;
    bc_rise_at = target;
    send_nak(seq);
    if (bc.first_edge < target - 0.002 || bc.first_edge > target + 0.002) begin
      fail($sformatf("bench could not place the NAK's first byte at %0.3f ns (taken at %0.3f ns)", target, bc.first_edge));
    end
    timeout = 0;
    while (slot_count[seq] == count_before) begin
      @(tick);
      timeout++;
      if (timeout > 200) begin
        fail($sformatf("no replay of frame %0d within 200 cycles of its NAK", seq));
      end
    end
    latency = (slot_start[seq] - bc.first_edge) / period;
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_offset = bc.first_edge;
      worst_word = word;
    end
    if (latency > NAK_LIMIT) begin
      fail($sformatf("NAK of frame %0d at %0t ns: replay word 0 after %0.2f cycles, more than %0.0f",
                     seq, bc.first_edge, latency, NAK_LIMIT));
    end
  endtask

  // Next time at which the word on phy_data has index word, plus fraction of a period
  function automatic realtime phase_time(input int word, input realtime fraction);
    realtime frame_start;
    realtime target;
    frame_start = $realtime - period / 2.0 - word_index * period;
    target = frame_start + word * period + fraction;
    while (target < $realtime + 2.0 * BC_PERIOD) begin
      target += FRAME_WORDS * period;
    end
    return target;
  endfunction

  // Frame a is replayed, NAKed again during its replay and acknowledged, so the queue holds
  // only that acknowledged entry when NAK(a + 1) arrives, offset cycles from the decision
  task automatic stale_entry_nak(input real offset);
    logic [7:0] first;
    realtime decision_time;
    realtime target;
    window_to(6);
    first = model_oldest();
    wait_phase(2);
    send_nak(first);
    wait_phase(FRAME_WORDS - DECISION_CYCLES + 1);
    decision_time = $realtime - period / 2.0 + (FRAME_WORDS - 1) * period;
    send_nak(first);
    send_ack(first);
    target = decision_time + offset * period - 3.0 * BC_PERIOD - 4.5 * period;
    if (target < $realtime + 2.0 * BC_PERIOD) begin
      fail($sformatf("bench cannot place a NAK %0.1f cycles before the decision", -offset));
    end
    measure_nak(target, first + 8'd1);
  endtask

  task automatic test_nak_latency();
    realtime fractions [3];
    realtime worst_phase;
    fractions = '{0.4, 2.9, 5.4};
    power_on(SOURCE_ALWAYS);
    fill_count_exact = 1'b1;
    wait_live(6);

    // every word position at three clock phases
    for (int point = 0; point < 3 * FRAME_WORDS; point++) begin
      measure_nak(phase_time(point % FRAME_WORDS, fractions[point / FRAME_WORDS]), last_live_seq - 8'd1);
      if (point % 4 == 3) begin
        send_ack(last_live_seq - 8'd4);
      end
    end

    // fine steps around the worst point
    worst_phase = worst_offset;
    for (int step = -12; step < 12; step++) begin
      realtime target;
      target = worst_phase + step * period / 6.0;
      while (target < $realtime + 2.0 * BC_PERIOD) begin
        target += FRAME_WORDS * period;
      end
      measure_nak(target, last_live_seq - 8'd1);
      if (step % 4 == 3) begin
        send_ack(last_live_seq - 8'd4);
      end
    end

    // NAK while the queue holds only an acknowledged entry, arriving from 8 cycles before
    // the decision to 5 after it
    for (int step = -16; step <= 10; step++) begin
      stale_entry_nak(step / 2.0);
    end
    $display("%0t: worst NAK latency %0.2f cycles, first byte at %0.3f ns during word %0d", $realtime,
             worst_latency, worst_offset, worst_word);
    $display("FIGURE nak_latency_cycles %0.2f", worst_latency);
    send_ack(last_live_seq);
    finish_run();
  endtask

  function automatic void clear_tables();
    for (int i = 0; i < 256; i++) begin
      golden[i] = 96'hDEAD_BEEF_DEAD_BEEF_DEAD_BEEF;
      history_valid[i] = 1'b0;
      slot_count[i] = 0;
      slot_start[i] = 0.0;
    end
    for (int d = 0; d < 4; d++) begin
      vbus_history[d] = '0;
      vbus_matches[d] = 0;
    end
  endfunction

  // MODEL VIEWS FOR THE TESTS

  function automatic logic [7:0] model_next_live();
    apply_due(now_ps());
    return hypotheses[0].next_live;
  endfunction

  function automatic logic [7:0] model_oldest();
    apply_due(now_ps());
    return hypotheses[0].oldest;
  endfunction

  function automatic int model_count();
    apply_due(now_ps());
    return int'(hypotheses[0].count);
  endfunction

  // Brings the window to about size frames: an ACK if it holds more, live frames if fewer
  task automatic window_to(input int size);
    if (model_count() > size) begin
      wait_phase(2);
      send_ack(model_oldest() + 8'(model_count() - size - 1));
      wait_frames(1);
    end
    while (model_count() < size) begin
      wait_frames(1);
    end
  endtask

  task automatic stop_acks();
    ack_lag = -1;
    while (bc.busy || ack_requested) begin
      @(tick);
    end
    ack_requested = 1'b0;
  endtask

  task automatic expect_queue_depth(input int depth);
    logic [31:0] value;
    settle();
    read_register(REG_STATUS, value);
    if (int'(value[12:8]) != depth) begin
      fail($sformatf("STATUS reads %08h, expected a queue depth of %0d", value, depth));
    end
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // RING FULL

  task automatic test_ring_full();
    power_on(SOURCE_ALWAYS);
    fill_count_exact = 1'b1;
    wait_live(16);
    ready_low_longest = 0;

    // decisions after the 16th resend frame 0
    wait_frames(6);
    if (resends_seen < 4) begin
      fail($sformatf("%0d resends while the ring was full", resends_seen));
    end
    if (ready_low_longest < 300) begin
      fail($sformatf("in_ready was low for at most %0d cycles while the ring was full", ready_low_longest));
    end
    check_registers("ring full");

    // a replay goes ahead of the resend
    wait_phase(2);
    send_nak(model_oldest() + 8'd5);
    wait_frames(3);
    check_registers("replay while full");

    // four slots free, then full again
    wait_phase(2);
    send_ack(model_oldest() + 8'd3);
    wait_frames(8);
    check_registers("full again");

    // An ACK of the last in-order frame frees all 16 slots. The ring then takes exactly 16
    // live frames before it resends again.
    wait_phase(2);
    send_ack(model_next_live() - 8'd1);
    wait_frames(20);
    check_registers("full after a release of 16");

    ack_lag = 0;
    send_ack(model_next_live() - 8'd1);
    wait_frames(4);
    ready_low_longest = 0;
    wait_frames(20);
    if (ready_low_longest > 32) begin
      fail($sformatf("in_ready stayed low for %0d cycles after the ACKs resumed", ready_low_longest));
    end
    finish_run();
  endtask

  // WINDOW

  task automatic test_window();
    logic [7:0] oldest;
    logic [7:0] next;
    power_on(SOURCE_ALWAYS);
    fill_count_exact = 1'b1;
    wait_live(10);

    // accepted, then a duplicate, an old one and one far ahead
    wait_phase(2);
    oldest = model_oldest();
    send_ack(oldest + 8'd4);
    wait_phase(2);
    send_ack(oldest + 8'd4);
    send_ack(oldest + 8'd2);
    send_ack(model_next_live() + 8'd40);
    check_registers("ACKs outside the window");

    // the next live frame is not in the window until its decision, an acknowledged one no longer
    wait_phase(2);
    next = model_next_live();
    send_ack(next);
    send_nak(oldest + 8'd2);
    send_nak(next + 8'd5);
    check_registers("NAKs outside the window");

    // three queued, then a NAK for a queued frame and one for the frame being replayed
    window_to(10);
    oldest = model_oldest();
    wait_phase(2);
    send_nak(oldest + 8'd1);
    send_nak(oldest + 8'd2);
    send_nak(oldest + 8'd3);
    wait_phase(2);
    send_nak(oldest + 8'd3);
    send_nak(oldest + 8'd1);

    // ACK covering the frame being replayed, while it is on the pins
    wait_phase(2);
    send_ack(oldest + 8'd2);
    wait_frames(4);
    check_registers("queue rules");

    // NAK of the frame decided live and still leaving
    wait_phase(2);
    send_nak(model_next_live() - 8'd1);
    wait_frames(2);

    // three more queued, then an ACK of everything sent
    window_to(10);
    wait_phase(2);
    oldest = model_oldest();
    next = model_next_live();
    for (logic [7:0] seq = oldest; seq != next && seq != oldest + 8'd3; seq++) begin
      send_nak(seq);
    end
    wait_frames(4);
    wait_phase(2);
    send_ack(model_next_live() - 8'd1);
    check_registers("window emptied");

    ack_lag = 0;
    wait_frames(6);
    finish_run();
  endtask

  // NAK THEN ACK

  task automatic test_nak_ack();
    logic [7:0] oldest;
    logic [7:0] next;
    power_on(SOURCE_ALWAYS);
    fill_count_exact = 1'b1;
    wait_live(10);

    // queued entries acknowledged, then a new NAK, which the next decision takes
    for (int round = 0; round < 3; round++) begin
      window_to(10);
      wait_phase(2);
      oldest = model_oldest();
      send_nak(oldest + 8'd1);
      send_nak(oldest + 8'd2);
      send_nak(oldest + 8'd3);
      wait_phase(2);
      send_ack(oldest + 8'd4 + 8'(round));
      send_nak(oldest + 8'd6 + 8'(round));
      wait_frames(2);
      check_registers($sformatf("stale entries, round %0d", round));
    end

    // every queued entry acknowledged and nothing new: the next decision is live
    window_to(8);
    wait_phase(2);
    oldest = model_oldest();
    send_nak(oldest + 8'd1);
    send_nak(oldest + 8'd2);
    send_nak(oldest + 8'd3);
    wait_phase(2);
    send_ack(oldest + 8'd3);
    wait_frames(2);

    // the same NAK three times in one frame
    window_to(8);
    wait_phase(2);
    oldest = model_oldest();
    send_nak(oldest + 8'd1);
    send_nak(oldest + 8'd1);
    send_nak(oldest + 8'd1);
    wait_frames(2);
    check_registers("repeated NAKs");

    // NAK(b), NAK(a), ACK(a): the decision takes b and the acknowledged entry a stays
    // behind it until the next decision
    window_to(8);
    wait_phase(2);
    oldest = model_oldest();
    send_nak(oldest + 8'd1);
    send_nak(oldest);
    send_ack(oldest);
    wait_frames(1);
    expect_queue_depth(1);
    wait_frames(1);
    expect_queue_depth(0);

    // long queue, all acknowledged at once, then one more NAK
    window_to(12);
    wait_phase(2);
    oldest = model_oldest();
    next = model_next_live();
    send_nak(oldest);
    send_nak(oldest + 8'd1);
    send_nak(oldest + 8'd2);
    wait_phase(2);
    send_nak(oldest + 8'd3);
    send_nak(oldest + 8'd4);
    send_nak(oldest + 8'd5);
    wait_phase(2);
    send_ack(next - 8'd1);
    send_nak(next);
    wait_frames(2);
    check_registers("long queue acknowledged");

    // queued entries far from the oldest frame, released by one ACK
    window_to(14);
    wait_phase(2);
    oldest = model_oldest();
    send_nak(oldest + 8'd9);
    send_nak(oldest + 8'd10);
    send_nak(oldest + 8'd11);
    wait_phase(2);
    send_ack(oldest + 8'd12);
    wait_frames(3);
    check_registers("entries 10 and 11 past the oldest released");

    // every frame of a full window NAKed in random order
    begin
      logic [7:0] order [$];
      window_to(16);
      oldest = model_oldest();
      for (int i = 0; i < 16; i++) begin
        order.push_back(oldest + 8'(i));
      end
      order.shuffle();
      foreach (order[i]) begin
        if (!nak_pending(order[i])) begin
          send_nak(order[i]);
        end
      end
      while (hypotheses[0].queue_length > 0 || messages.size() > 0) begin
        wait_frames(1);
        apply_due(now_ps());
      end
      check_registers("full queue");
      wait_phase(2);
      send_ack(model_next_live() - 8'd1);
      wait_frames(1);
    end

    // Random NAKs in random order, then an ACK of a random part of the window. The queue
    // storage then wraps at every entry, with acknowledged entries anywhere in it.
    for (int round = 0; round < 16; round++) begin
      logic [7:0] order [$];
      int count;
      window_to(8 + $urandom_range(8));
      oldest = model_oldest();
      count = model_count();
      for (int i = 0; i < count; i++) begin
        order.push_back(oldest + 8'(i));
      end
      order.shuffle();
      for (int i = 0; i < 2 + $urandom_range(count - 2); i++) begin
        if (!nak_pending(order[i])) begin
          send_nak(order[i]);
        end
      end
      wait_ticks($urandom_range(FRAME_WORDS));
      send_ack(oldest + 8'($urandom_range(count - 1)));
      wait_frames(1 + $urandom_range(3));
    end
    check_registers("random queues");

    // acknowledged entries ahead of waiting ones once the queue storage has wrapped
    wrapped_queue(5, 16'b1001_0000_0000_0000);
    wrapped_queue(11, 16'b1000_0000_0000_0000);
    check_registers("wrapped queues");

    ack_lag = 0;
    wait_frames(4);
    finish_run();
  endtask

  // Sixteen NAKs of a full window, then an ACK of all but those marked in keep (bit i for
  // the i-th NAK), which carry the highest sequence numbers and must be replayed in order.
  // The start entry only shapes the stimulus. It places the first NAK at that entry of a
  // ring queue of 16 entries, counted from reset, and any other queue must pass the same checks.
  task automatic wrapped_queue(input int start, input logic [15:0] keep);
    logic [7:0] oldest;
    int kept;
    int low;
    int high;
    while (int'(hypotheses[0].pushes) != start) begin
      window_to(4);
      wait_phase(2);
      send_nak(model_oldest());
      wait_frames(1);
      settle();
    end
    window_to(16);
    wait_phase(2);
    oldest = model_oldest();
    kept = $countones(keep);
    low = 0;
    high = 16 - kept;
    for (int i = 0; i < 16; i++) begin
      if (keep[i]) begin
        send_nak(oldest + 8'(high));
        high++;
      end else begin
        send_nak(oldest + 8'(low));
        low++;
      end
    end
    send_ack(oldest + 8'(15 - kept));
    while (hypotheses[0].queue_length > 0 || messages.size() > 0) begin
      wait_frames(1);
      apply_due(now_ps());
    end
  endtask

  // FILL AND ESCAPE WORDS

  task automatic offer_special_words(input logic [7:0] fill);
    logic [95:0] fill_word;
    logic [95:0] escape_word;
    fill_word = repeat_byte(fill);
    escape_word = repeat_byte(~fill);
    case ($urandom_range(6))
      0: special_words.push_back(fill_word);
      1: special_words.push_back(escape_word);
      2: begin
        special_words.push_back(fill_word);
        special_words.push_back(fill_word);
      end
      3: begin
        special_words.push_back(escape_word);
        special_words.push_back(escape_word);
        special_words.push_back(fill_word);
      end
      4: begin
        special_words.push_back(escape_word);
        special_words.push_back({fill_word[95:8], ~fill});
      end
      default: begin
        int position;
        position = $urandom_range(WORD_BYTES - 1);
        fill_word[8*position +: 8] = fill_word[8*position +: 8] ^ 8'(1 << $urandom_range(7));
        escape_word[8*position +: 8] = escape_word[8*position +: 8] ^ 8'(1 << $urandom_range(7));
        special_words.push_back(fill_word);
        special_words.push_back(escape_word);
      end
    endcase
  endtask

  task automatic fill_traffic(input int frames, input logic [7:0] fill, input logic [7:0] old_fill);
    int target;
    target = frames_done + frames;
    while (frames_done < target) begin
      case ($urandom_range(9))
        0: begin
          source_mode = SOURCE_OFF;
          wait_ticks(70 + $urandom_range(80));
        end
        1: begin
          source_mode = SOURCE_ALWAYS;
          wait_ticks(20 + $urandom_range(80));
        end
        2: begin
          special_words.push_back(repeat_byte(old_fill));
          special_words.push_back(repeat_byte(~old_fill));
        end
        default: begin
          source_mode = SOURCE_RANDOM;
          source_gap = 10 + $urandom_range(60);
          offer_special_words(fill);
          wait_ticks($urandom_range(40));
        end
      endcase
    end
  endtask

  // FILL may change only while no camera data flow
  task automatic change_fill(input logic [7:0] value);
    source_mode = SOURCE_ALWAYS;
    while (special_words.size() > 0) begin
      @(tick);
    end
    source_mode = SOURCE_OFF;
    while (in_valid) begin
      @(tick);
    end
    wait_frames(2);
    if (accepted.size() != 0) begin
      fail($sformatf("%0d camera words not delivered two frames after the source stopped", accepted.size()));
    end
    fill_values.push_back(value);
    write_register({2'b00, REG_FILL}, {24'hFFFFFF, value});
    wait_frames(2);
    void'(fill_values.pop_front());
  endtask

  task automatic test_fill();
    power_on(SOURCE_RANDOM);
    source_gap = 40;
    ack_lag = 1;
    wait_live(2);
    fill_traffic(24, 8'h00, 8'hA5);
    change_fill(8'hA5);
    fill_traffic(24, 8'hA5, 8'h00);
    change_fill(8'hFF);
    fill_traffic(12, 8'hFF, 8'hA5);

    // source always valid, so no fill word is in flight when the counters are read
    source_mode = SOURCE_ALWAYS;
    while (special_words.size() > 0) begin
      @(tick);
    end
    wait_frames(3);
    fill_count_exact = 1'b1;
    if (parsed_escape_words == 0 || parsed_fill_words == 0) begin
      fail("no fill or escape word reached the far end");
    end
    finish_run();
  endtask

  // PACKETS AND REGISTERS

  // Reads one address every cycle while something else happens
  logic [31:0] watched [$];

  task automatic watch_register(input logic [5:0] address, input int cycles);
    watched.delete();
    @(tick);
    reg_addr = address;
    @(tick);
    repeat (cycles) begin
      @(tick);
      watched.push_back(reg_rdata);
    end
  endtask

  task automatic test_packets();
    logic [7:0] bytes [$];
    logic [5:0] addresses [$];
    logic [31:0] values [$];
    logic [7:0] high_addresses [$];
    int jump;

    $readmemh("tests/cases/scrambler_zero.hex", golden);
    golden_frames = 1;
    check_golden_loaded(FRAME_WORDS);
    ack_lag = 0;
    power_on(SOURCE_OFF);
    wait_live(2);
    check_registers("after power-on");

    // unused addresses read 0
    for (int a = 14; a < 64; a++) begin
      addresses.push_back(6'(a));
    end
    read_registers(addresses, values);
    foreach (values[i]) begin
      if (values[i] != 32'h0) begin
        fail($sformatf("unused address 0x%02h reads %08h", addresses[i], values[i]));
      end
    end

    // SCRATCH and FILL
    write_register({2'b00, REG_SCRATCH}, 32'hFFFF_FFFF);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    write_register({2'b00, REG_SCRATCH}, 32'h0000_0000);
    expect_register(REG_SCRATCH, 32'h0000_0000, "SCRATCH");
    write_register({2'b00, REG_SCRATCH}, 32'hA5A5_5A5A);
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    write_register({2'b00, REG_SCRATCH}, 32'h1234_5678);
    expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH");
    fill_values.push_back(8'h3C);
    write_register({2'b00, REG_FILL}, 32'hFFFF_FF3C);
    wait_frames(2);
    void'(fill_values.pop_front());
    expect_register(REG_FILL, 32'h0000_003C, "FILL");

    // read-only registers ignore writes
    write_register({2'b00, REG_ID}, 32'h0000_0000);
    write_register({2'b00, REG_STATUS}, 32'hFFFF_FFFF);
    check_registers("writes to ID and STATUS");

    // every counter
    for (int a = 4; a <= 13; a++) begin
      write_register(8'(a), 32'hABCD_0000 + 32'(a * 32'h111));
    end
    check_registers("counters written");

    // writes that must not land
    for (int a = 14; a < 64; a++) begin
      write_register(8'(a), 32'hFFFF_FFFF);
    end
    high_addresses = {8'h40, 8'h41, 8'h42, 8'h44, 8'h47, 8'h4A, 8'h81, 8'hC2, 8'hFF};
    foreach (high_addresses[i]) begin
      write_register(high_addresses[i], 32'h0000_0077);
    end
    read_registers(addresses, values);
    foreach (values[i]) begin
      if (values[i] != 32'h0) begin
        fail($sformatf("unused address 0x%02h reads %08h after a write", addresses[i], values[i]));
      end
    end
    check_registers("writes to unused addresses");

    // bad packets, each followed by a good write
    bytes = {PACKET_ACK, model_next_live() - 8'd1};
    bytes.push_back(crc8(bytes) ^ 8'h01);
    send_bad(bytes, 2);
    bytes = {PACKET_NAK, model_next_live() - 8'd1};
    bytes.push_back(crc8(bytes) ^ 8'h80);
    send_bad(bytes, 2);
    write_bytes({2'b00, REG_SCRATCH}, 32'hDEAD_BEEF, bytes);
    bytes[6] = bytes[6] ^ 8'h10;
    send_bad(bytes, 6);
    write_register({2'b00, REG_SCRATCH}, 32'h0000_0001);
    bytes = {PACKET_ACK, model_next_live() - 8'd1};
    send_bad(bytes, 1);
    bytes.push_back(crc8(bytes));
    bytes.push_back(8'h00);
    send_bad(bytes, 3);
    bytes = {PACKET_ACK, model_next_live() - 8'd1};
    bytes.push_back(crc8(bytes));
    bytes = {bytes, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06};
    send_bad(bytes, 8);
    write_register({2'b00, REG_SCRATCH}, 32'h0000_0002);
    write_bytes({2'b00, REG_SCRATCH}, 32'hDEAD_BEEF, bytes);
    void'(bytes.pop_back());
    send_bad(bytes, 5);
    write_bytes({2'b00, REG_SCRATCH}, 32'hDEAD_BEEF, bytes);
    bytes.push_back(8'h00);
    send_bad(bytes, 7);
    bytes = {PACKET_WRITE};
    send_bad(bytes, 0);
    write_register({2'b00, REG_SCRATCH}, 32'h0000_0003);
    bytes = {8'h00, 8'h05};
    bytes.push_back(crc8(bytes));
    send_bad(bytes, 2);
    write_bytes({2'b00, REG_SCRATCH}, 32'hDEAD_BEEF, bytes);
    bytes[0] = 8'h04;
    bytes[6] = crc8(bytes[0:5]);
    send_bad(bytes, 6);
    bytes = {8'hFF};
    send_bad(bytes, 0);
    bytes = {8'h83, 8'h02, 8'h01};
    send_bad(bytes, 2);
    write_register({2'b00, REG_SCRATCH}, 32'h0000_0004);
    write_bytes({2'b00, REG_SCRATCH}, 32'hDEAD_BEEF, bytes);
    bytes = {bytes, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    send_bad(bytes, 11);
    bytes.delete();
    bytes.push_back(PACKET_WRITE);
    for (int i = 1; i < 30; i++) begin
      bytes.push_back(8'($urandom));
    end
    send_bad(bytes, 29);
    write_register({2'b00, REG_SCRATCH}, 32'h0000_0005);

    // good packets with gaps and stray bc_last between bytes
    bc.gap_percent = 40;
    write_register({2'b00, REG_SCRATCH}, 32'h0BAD_CAFE);
    send_ack(model_next_live() - 8'd1);
    bc.gap_percent = 0;
    check_registers("bad packets");

    // the write wins over an increment at the same edge (FILL_WORDS rises at almost every edge)
    for (int round = 0; round < 3; round++) begin
      fork
        watch_register(REG_FILL_WORDS, 70);
        write_register({2'b00, REG_FILL_WORDS}, 32'h0000_8000);
      join
      jump = -1;
      for (int i = 1; i < watched.size(); i++) begin
        if (watched[i] != watched[i-1] && watched[i] != watched[i-1] + 32'd1) begin
          if (jump >= 0 || watched[i] != 32'h0000_8000) begin
            fail($sformatf("FILL_WORDS went from %08h to %08h around a write of 8000", watched[i-1], watched[i]));
          end
          jump = i;
        end
      end
      if (jump < 0) begin
        fail("the write of FILL_WORDS was lost against its increments");
      end
    end

    // saturation while counting
    fork
      watch_register(REG_FILL_WORDS, 80);
      write_register({2'b00, REG_FILL_WORDS}, 32'h0000_FFF0);
    join
    if (watched[watched.size()-1] != 32'h0000_FFFF) begin
      fail($sformatf("FILL_WORDS reads %08h, expected to stop at FFFF", watched[watched.size()-1]));
    end
    for (int i = 1; i < watched.size(); i++) begin
      if (watched[i] < watched[i-1] && watched[i] != 32'h0000_FFF0) begin
        fail($sformatf("FILL_WORDS went from %08h to %08h", watched[i-1], watched[i]));
      end
    end
    write_register({2'b00, REG_FRAMES_LIVE}, 32'h0000_FFFD);
    write_register({2'b00, REG_PKT_ERRORS}, 32'h0000_FFFE);
    write_register({2'b00, REG_ACKS}, 32'h0000_FFFF);
    for (int i = 0; i < 3; i++) begin
      bytes = {8'h00};
      send_bad(bytes, 0);
    end
    wait_frames(5);
    check_registers("saturated counters");

    // a read in the cycle of a write returns the old value, so SCRATCH changes once
    fork
      watch_register(REG_SCRATCH, 60);
      write_register({2'b00, REG_SCRATCH}, 32'h5555_AAAA);
    join
    for (int i = 1; i < watched.size(); i++) begin
      if (watched[i] != watched[i-1] && !(watched[i-1] == 32'h0BAD_CAFE && watched[i] == 32'h5555_AAAA)) begin
        fail($sformatf("SCRATCH read %08h then %08h around a write", watched[i-1], watched[i]));
      end
    end
    if (watched[watched.size()-1] != 32'h5555_AAAA) begin
      fail("the write of SCRATCH was not seen by the read port");
    end
    finish_run();
  endtask

  // CLK RESET ALONE

  // Sends a packet and pulls rst_n so that the clk domain enters reset while the message
  // waits in the FIFO, after the push and before its 4th clk edge.
  task automatic reset_behind(input logic [7:0] bytes [$], input int last_index, input int edges);
    int start;
    realtime push_time;
    start = bc.sent_bytes;
    fork
      bc.send(bytes, last_index);
    join_none
    while (bc.sent_bytes < start + bytes.size()) begin
      #(0.5);
    end
    push_time = bc.last_edge + BC_PERIOD;
    while ($realtime < push_time - 1.5 * period + edges * period) begin
      #(0.5);
    end
    assert_clk_reset();
  endtask

  task automatic test_reset_clk();
    logic [7:0] bytes [$];
    logic [7:0] old_seq;
    int start;
    power_on(SOURCE_ALWAYS);
    ack_lag = 1;
    fill_count_exact = 1'b1;
    wait_live(12);

    for (int round = 0; round < 3; round++) begin
      stop_acks();
      wait_ticks($urandom_range(63));
      old_seq = model_next_live() - 8'd1;
      reg_addr = REG_STATUS;

      // a message at the FIFO head when the domain enters reset
      case (round)
        0: write_bytes({2'b00, REG_SCRATCH}, 32'h5EED_0000, bytes);
        1: begin
          bytes = {PACKET_ACK, old_seq};
          bytes.push_back(crc8(bytes));
        end
        default: begin
          bytes = {PACKET_NAK, old_seq};
          bytes.push_back(crc8(bytes));
        end
      endcase
      reset_behind(bytes, bytes.size() - 1, round);
      wait_ticks(30);

      // a packet that starts in reset and ends after the release is dropped
      write_bytes({2'b00, REG_SCRATCH}, 32'hBAD0_0001, bytes);
      start = bc.sent_bytes;
      fork
        bc.send(bytes, 6);
      join_none
      while (bc.sent_bytes < start + 3) begin
        @(tick);
      end
      release_clk_reset();
      while (cycle < clk_reset_to + 2) begin
        @(tick);
      end
      if (reg_rdata != 32'h0001_0000) begin
        fail($sformatf("STATUS reads %08h at edge R+2, expected 00010000", reg_rdata));
      end
      while (bc.busy) begin
        @(tick);
      end

      // in the quiet time the backlog is gone, writes apply and late messages are counted
      wait_ticks(200);
      check_registers($sformatf("quiet time, round %0d", round));
      expect_register(REG_STATUS, 32'h0001_0000, "STATUS in the quiet time");
      send_ack(old_seq);
      send_nak(old_seq);
      write_register({2'b00, REG_SCRATCH}, 32'h0000_5EED + 32'(round));
      check_registers($sformatf("quiet time messages, round %0d", round));

      // a second reset in the quiet time starts it again
      if (round == 2) begin
        assert_clk_reset();
        wait_ticks(10);
        release_clk_reset();
      end

      // sequence 0 after the quiet time, whose length the monitor checks
      wait_live(2);
      ack_lag = 1;
      wait_live(8);
      check_registers($sformatf("after restart %0d", round));
    end

    // Late messages of the old sequence: the far end's ACK of frame k, held back, arrives 16
    // frame times after the end of frame k, and its NAK of the expected frame 18 frame times
    // after the first missing mark. Both are dropped and the new frame 0 is still replayed.
    stop_acks();
    do begin
      wait_phase(0);
    end while (frame_kind != SLOT_LIVE);
    old_seq = frame_seq;
    start = cycle;
    assert_clk_reset();
    wait_ticks(8);
    release_clk_reset();
    while (cycle < start + FRAME_WORDS + 16 * FRAME_WORDS) begin
      @(tick);
    end
    send_ack(old_seq);
    while (cycle < start + FRAME_WORDS + 18 * FRAME_WORDS) begin
      @(tick);
    end
    send_nak(old_seq + 8'd1);
    wait_live(1);
    send_nak(8'h00);
    wait_frames(2);
    if (slot_count[0] == 0) begin
      fail("new frame 0 was not replayed after its NAK");
    end
    check_registers("late messages of the old sequence");
    ack_lag = 1;
    wait_live(6);
    finish_run();
  endtask

  // BC RESET ALONE

  // A WRITE of SCRATCH whose last three bytes also form a good ACK for seq
  function automatic void crafted_write(input logic [7:0] seq, output logic [7:0] bytes [$]);
    logic [7:0] tail [$];
    tail = {PACKET_ACK, seq};
    for (int d1 = 0; d1 < 256; d1++) begin
      bytes = {PACKET_WRITE, 8'({2'b00, REG_SCRATCH}), 8'h5A, 8'(d1), PACKET_ACK, seq};
      if (crc8(bytes) == crc8(tail)) begin
        bytes.push_back(crc8(bytes));
        return;
      end
    end
    fail("bench found no WRITE that ends in a good ACK");
  endfunction

  task automatic test_reset_bc();
    logic [7:0] bytes [$];
    int start;
    power_on(SOURCE_ALWAYS);
    ack_lag = 2;
    fill_count_exact = 1'b1;
    wait_live(8);

    // an ACK cut by the reset is lost
    stop_acks();
    bytes = {PACKET_ACK, model_next_live() - 8'd1};
    bytes.push_back(crc8(bytes));
    start = bc.sent_bytes;
    fork
      bc.send(bytes, 2);
    join_none
    do begin
      @(negedge bc_clk);
    end while (bc.sent_bytes < start + 1);
    bc_rst_n = 1'b0;
    hold_bc_reset();
    release_bc_reset();
    resync_parser();
    check_registers("ACK cut by the bc_clk reset");

    // an ACK pushed just before the reset still takes effect
    send_ack(model_oldest() + 8'd1);
    assert_bc_reset();
    hold_bc_reset();
    release_bc_reset();
    resync_parser();
    check_registers("ACK pushed before the bc_clk reset");

    // bc_rst_n falling around the push of an ACK: the domain enters reset two edges after
    // the pin falls, and a push at that edge still goes out whole
    for (int offset = -3; offset <= 1; offset++) begin
      stop_acks();
      bytes = {PACKET_ACK, model_oldest()};
      bytes.push_back(crc8(bytes));
      fork
        bc.send(bytes, 2);
      join_none
      repeat (4 + offset) begin
        @(negedge bc_clk);
      end
      bc_rst_n = 1'b0;
      while (bc.busy) begin
        @(negedge bc_clk);
      end
      if (offset >= -1) begin
        add_message(1'b0, bytes[1], longint'(bc.push_edge * 1000.0));
      end
      hold_bc_reset();
      release_bc_reset();
      resync_parser();
      check_registers($sformatf("bc_rst_n falling %0d cycles from the push of an ACK", offset));
      ack_lag = 2;
      wait_frames(2);
    end

    // release at every byte of a WRITE whose tail is a good ACK
    for (int position = 0; position <= 7; position++) begin
      stop_acks();
      crafted_write(model_oldest() + 8'd1, bytes);
      assert_bc_reset();
      hold_bc_reset();
      if (position < 2) begin
        release_bc_reset();
        if (position == 0) begin
          @(negedge bc_clk);
        end
        bc.send(bytes, 6);
      end else begin
        start = bc.sent_bytes;
        fork
          bc.send(bytes, 6);
        join_none
        do begin
          @(negedge bc_clk);
        end while (bc.sent_bytes < start + position - 2);
        bc_rst_n = 1'b1;
        while (bc.busy) begin
          @(negedge bc_clk);
        end
      end

      // up to byte 6 the parser sees the crafted bc_last and takes the next packet; at 7
      // the whole packet fell in reset, so the next one is the first after the release
      if (position == 7) begin
        write_bytes({2'b00, REG_SCRATCH}, 32'hDEAD_0007, bytes);
        bc.send(bytes, 6);
        check_registers("first packet after a release with the whole packet in reset");
      end
      write_register({2'b00, REG_SCRATCH}, 32'h0000_0100 + 32'(position));
      check_registers($sformatf("bc_clk reset released at byte %0d", position));
      ack_lag = 2;
      wait_frames(2);
    end
    finish_run();
  endtask

  // BOTH RESETS

  task automatic test_reset_both();
    logic [7:0] bytes [$];
    int start;
    power_on(SOURCE_ALWAYS);
    ack_lag = 1;
    fill_count_exact = 1'b1;
    wait_live(10);

    for (int round = 0; round < 2; round++) begin
      stop_acks();
      wait_ticks($urandom_range(63));
      write_bytes({2'b00, REG_SCRATCH}, 32'hFACE_0000 + 32'(round), bytes);
      reset_behind(bytes, 6, 0);
      bc_rst_n = 1'b0;
      wait_ticks(40);

      // either order of release
      if (round == 0) begin
        release_bc_reset();
        resync_parser();
        wait_ticks(20);
        release_clk_reset();
      end else begin
        release_clk_reset();
        wait_ticks(20);
        release_bc_reset();
        resync_parser();
      end
      wait_ticks(300);
      check_registers($sformatf("both resets, round %0d", round));
      send_ack(8'h00);
      write_register({2'b00, REG_SCRATCH}, 32'h0000_0B07 + 32'(round));
      check_registers($sformatf("both resets, quiet time, round %0d", round));
      wait_live(2);
      ack_lag = 1;
      wait_live(6);
    end
    finish_run();
  endtask

  // MIXED TRAFFIC

  function automatic bit nak_pending(input logic [7:0] seq);
    foreach (messages[i]) begin
      if (messages[i] == {1'b1, seq}) begin
        return 1'b1;
      end
    end
    foreach (hypotheses[h]) begin
      if (in_queue(hypotheses[h], seq)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_mixed();
    logic [7:0] bytes [$];
    logic [7:0] seq;
    power_on(SOURCE_RANDOM);
    source_gap = 20;
    bc.gap_percent = 15;
    wait_live(4);
    while (live_done < 60) begin
      wait_ticks($urandom_range(30));
      case ($urandom_range(9))
        0, 1, 2: send_ack(model_oldest() + 8'($urandom_range(model_count() + 1)) - 8'd1);
        3, 4: begin
          seq = model_oldest() + 8'($urandom_range(model_count()));
          if (!nak_pending(seq)) begin
            send_nak(seq);
          end
        end
        5: send_nak(model_next_live() + 8'd20);
        6: begin
          bytes = {PACKET_NAK, 8'($urandom)};
          bytes.push_back(crc8(bytes) ^ 8'h04);
          send_bad(bytes, 2);
        end
        7: offer_special_words(8'h00);
        8: source_gap = $urandom_range(80);
        default: begin
          if (model_count() > 12) begin
            send_ack(model_next_live() - 8'd2);
          end
        end
      endcase
    end
    bc.gap_percent = 0;
    source_mode = SOURCE_ALWAYS;
    ack_lag = 0;
    while (special_words.size() > 0) begin
      @(tick);
    end
    wait_frames(3);
    fill_count_exact = 1'b1;
    finish_run();
  endtask

  // DUPLICATE NAKS

  // Window moves, model views and count checks for these tests each run in one process of
  // their own, like the register checks, so that the simulator compiles their bodies once.
  int          view_size = 0;                 // 0 leaves the window as it is
  bit          view_requested = 1'b0;
  logic [7:0]  view_oldest = 8'h00;
  logic [7:0]  view_next_live = 8'h00;

  int          steps [3];                     // NAKS, MSG_DROPPED, NAK_DUPLICATE
  bit          steps_mark = 1'b0;             // only read the counts as the new mark
  string       steps_where = "";
  bit          steps_requested = 1'b0;
  logic [15:0] marked [3];

  task automatic window_view(input int size);
    view_size = size;
    view_requested = 1'b1;
    wait (!view_requested);
  endtask

  task automatic mark_nak_counts();
    steps_mark = 1'b1;
    steps_requested = 1'b1;
    wait (!steps_requested);
  endtask

  // NAKS, MSG_DROPPED and NAK_DUPLICATE must have counted exactly these events since the
  // mark, as the test itself works them out, and must agree with the bench model.
  task automatic expect_nak_steps(input int naks, input int dropped, input int duplicates, input string where);
    steps = '{naks, dropped, duplicates};
    steps_where = where;
    steps_mark = 1'b0;
    steps_requested = 1'b1;
    wait (!steps_requested);
  endtask

  initial begin
    forever begin
      wait (view_requested);
      if (view_size > 0) begin
        window_to(view_size);
      end
      view_oldest = model_oldest();
      view_next_live = model_next_live();
      view_requested = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (steps_requested);
      do_nak_steps();
      steps_requested = 1'b0;
    end
  end

  task automatic do_nak_steps();
    logic [5:0] addresses [$];
    logic [31:0] values [$];
    logic [15:0] counts [3];
    settle();
    addresses = {REG_NAKS, REG_MSG_DROPPED, REG_NAK_DUPLICATE};
    read_registers(addresses, values);
    for (int i = 0; i < 3; i++) begin
      if (values[i][31:16] != 16'h0) begin
        fail($sformatf("register 0x%02h reads %08h, bits 31:16 are not 0", addresses[i], values[i]));
      end
      counts[i] = values[i][15:0];
    end
    if (!steps_mark) begin
      if (counts[0] != counted(marked[0], steps[0]) || counts[1] != counted(marked[1], steps[1])
          || counts[2] != counted(marked[2], steps[2])) begin
        fail($sformatf("%s: NAKS, MSG_DROPPED and NAK_DUPLICATE went from %04h, %04h, %04h to %04h, %04h, %04h, expected %0d, %0d and %0d more",
                       steps_where, marked[0], marked[1], marked[2], counts[0], counts[1], counts[2],
                       steps[0], steps[1], steps[2]));
      end
      check_registers(steps_where);
    end
    marked = counts;
  endtask

  task automatic expect_replays(input logic [7:0] seq, input int count, input string where);
    if (slot_count[seq] != count) begin
      fail($sformatf("%s: frame %0d was replayed %0d times, expected %0d", where, seq, slot_count[seq], count));
    end
  endtask

  // Two NAKs for one frame ahead of the decision that replays it. Then the head entry and
  // the one behind it are NAKed twice each, the last NAK landing after the head is taken.
  task automatic duplicate_queued();
    logic [7:0] first;
    logic [7:0] second;
    int replays;
    window_view(8);
    mark_nak_counts();
    first = view_oldest + 8'd2;
    replays = slot_count[first];
    wait_phase(0);
    send_nak(first);
    send_nak(first);
    wait_frames(2);
    expect_replays(first, replays + 1, "two NAKs for one frame");
    expect_nak_steps(1, 1, 1, "two NAKs for one frame before its decision");

    window_view(8);
    first = view_oldest + 8'd1;
    second = first + 8'd3;
    wait_phase(0);
    send_nak(first);
    send_nak(second);
    send_nak(first);
    send_nak(second);
    wait_frames(3);
    expect_nak_steps(2, 2, 2, "NAKs repeated for the head entry and the entry behind it");
  endtask

  // Sweep of the second NAK for a queued frame, pushed in half-cycle steps so that it takes
  // effect from about 2 cycles before the decision that replays the frame to 2 cycles after.
  // Its first byte is placed by stretching one bc_clk low phase, a quarter cycle off the clk
  // edges. Up to the decision edge the NAK is a duplicate, and after it the NAK is accepted
  // and the frame replayed once more. A step moves the effect by at most one edge, so a sweep
  // that shows both outcomes has a step whose NAK met the decision.
  task automatic duplicate_meet();
    int dropped_points;
    int accepted_points;
    dropped_points = 0;
    accepted_points = 0;
    for (int step = -4; step <= 4; step++) begin
      logic [7:0] seq;
      realtime target;
      int replays;
      window_view(6);
      mark_nak_counts();
      seq = view_oldest + 8'd1;
      replays = slot_count[seq];
      wait_phase(2);
      send_nak(seq);
      target = last_sof_edge + (real'(FRAME_WORDS - DECISION_CYCLES) + step / 2.0 + 0.25) * period
               - 3.0 * BC_PERIOD - 4.0 * period;
      if (target < $realtime + 2.0 * BC_PERIOD) begin
        fail($sformatf("bench cannot place the NAK of step %0d", step));
      end
      bc_rise_at = target;
      send_nak(seq);
      if (bc.first_edge < target - 0.002 || bc.first_edge > target + 0.002) begin
        fail($sformatf("bench could not place the NAK's first byte at %0.3f ns (taken at %0.3f ns)", target, bc.first_edge));
      end
      wait_frames(3);
      if (slot_count[seq] == replays + 1) begin
        if (accepted_points > 0) begin
          fail($sformatf("NAK of step %0d dropped, after a step whose NAK was accepted", step));
        end
        dropped_points++;
        expect_nak_steps(1, 1, 1, $sformatf("NAK at the decision that takes its entry, step %0d", step));
      end else begin
        expect_replays(seq, replays + 2, $sformatf("NAK near the decision, step %0d", step));
        accepted_points++;
        expect_nak_steps(2, 0, 0, $sformatf("NAK after the decision that takes its entry, step %0d", step));
      end
    end
    if (dropped_points == 0 || accepted_points == 0) begin
      fail($sformatf("the sweep around the decision gave %0d dropped and %0d accepted NAKs", dropped_points, accepted_points));
    end
    $display("%0t: NAK around its decision: %0d steps dropped, %0d accepted", $realtime, dropped_points, accepted_points);
  endtask

  // NAK for the frame being replayed, sent in the cycle after the decision edge
  task automatic duplicate_after_edge();
    logic [7:0] seq;
    int replays;
    window_view(8);
    mark_nak_counts();
    seq = view_oldest + 8'd2;
    replays = slot_count[seq];
    wait_phase(2);
    send_nak(seq);
    wait_phase(FRAME_WORDS - DECISION_CYCLES + 1);
    send_nak(seq);
    wait_frames(3);
    expect_replays(seq, replays + 2, "NAK after the decision edge");
    expect_nak_steps(2, 0, 0, "NAK for the frame being replayed, after its decision edge");
  endtask

  // NAKs outside the window and for an acknowledged entry still in the queue
  task automatic duplicate_stale();
    logic [7:0] oldest;
    window_view(8);
    mark_nak_counts();
    oldest = view_oldest;
    wait_phase(2);
    send_nak(oldest + 8'd1);
    send_nak(oldest);
    send_ack(oldest);
    expect_queue_depth(1);
    send_nak(oldest);
    window_view(0);
    send_nak(view_next_live + 8'd3);
    send_nak(oldest - 8'd40);
    expect_nak_steps(2, 3, 0, "NAKs outside the window and for an acknowledged entry");
  endtask

  // A WRITE and a NAK are both messages, which the clk side takes one at a time, so a write
  // of NAK_DUPLICATE never meets its increment at the ports (csr_tb covers that edge). The
  // write lands here between two duplicate NAKs, with the register read at every edge.
  task automatic duplicate_write();
    logic [7:0] first;
    logic [7:0] second;
    logic [31:0] seen [$];
    window_view(8);
    first = view_oldest + 8'd1;
    second = first + 8'd2;
    wait_phase(0);
    send_nak(first);
    send_nak(second);
    fork
      watch_register(REG_NAK_DUPLICATE, 120);
      begin
        send_nak(second);
        write_register({2'b00, REG_NAK_DUPLICATE}, 32'h5A5A_8000);
        send_nak(second);
      end
    join
    seen.push_back(watched[0]);
    foreach (watched[i]) begin
      if (watched[i] != seen[seen.size()-1]) begin
        seen.push_back(watched[i]);
      end
    end
    if (seen.size() != 4 || seen[1] != seen[0] + 32'd1 || seen[2] != 32'h0000_8000 || seen[3] != 32'h0000_8001) begin
      foreach (seen[i]) begin
        $display("NAK_DUPLICATE value %0d: %08h", i, seen[i]);
      end
      fail($sformatf("NAK_DUPLICATE took %0d values around a write of 8000 between two duplicates, expected %08h, %08h, 8000, 8001",
                     seen.size(), seen[0], seen[0] + 32'd1));
    end
    check_registers("write of NAK_DUPLICATE between two duplicates");
  endtask

  // Written near the top, then five duplicates
  task automatic duplicate_saturate();
    logic [7:0] first;
    logic [7:0] second;
    window_view(10);
    write_register({2'b00, REG_NAK_DUPLICATE}, 32'hDEAD_FFFC);
    expect_register(REG_NAK_DUPLICATE, 32'h0000_FFFC, "NAK_DUPLICATE written");
    mark_nak_counts();
    first = view_oldest + 8'd1;
    second = first + 8'd4;
    wait_phase(0);
    send_nak(first);
    send_nak(second);
    repeat (5) begin
      send_nak(second);
    end
    expect_nak_steps(2, 5, 5, "NAK_DUPLICATE saturated");
    expect_register(REG_NAK_DUPLICATE, 32'h0000_FFFF, "NAK_DUPLICATE after five duplicates from FFFC");
  endtask

  // rst_n alone with duplicates counted, a duplicate NAK waiting in the message FIFO and
  // NAK_DUPLICATE addressed through the release
  task automatic duplicate_reset();
    logic [7:0] bytes [$];
    logic [7:0] first;
    logic [7:0] second;
    window_view(8);
    write_register({2'b00, REG_NAK_DUPLICATE}, 32'h0000_5A5A);
    first = view_oldest + 8'd1;
    second = first + 8'd2;
    wait_phase(0);
    send_nak(first);
    send_nak(first);
    send_nak(second);
    check_registers("duplicates before the reset");
    expect_register(REG_NAK_DUPLICATE, 32'h0000_5A5B, "NAK_DUPLICATE before the reset");

    bytes = {PACKET_NAK, second};
    bytes.push_back(crc8(bytes));
    reg_addr = REG_NAK_DUPLICATE;
    reset_behind(bytes, 2, 1);
    wait_ticks(30);
    release_clk_reset();
    while (cycle < clk_reset_to + 2) begin
      @(tick);
    end
    if (reg_rdata != 32'h0) begin
      fail($sformatf("NAK_DUPLICATE reads %08h at edge R+2, expected 0", reg_rdata));
    end
    wait_ticks(200);
    check_registers("quiet time after a reset with duplicates counted");
    wait_live(3);
  endtask

  // NAKs in the quiet time, for the frame queued before the reset and for the first frame to
  // come, then the first duplicate after it
  task automatic duplicate_quiet();
    logic [7:0] first;
    window_view(8);
    first = view_oldest + 8'd1;
    wait_phase(0);
    send_nak(first);
    assert_clk_reset();
    wait_ticks(10);
    release_clk_reset();
    wait_ticks(100);
    mark_nak_counts();
    send_nak(first);
    send_nak(first);
    send_nak(8'h00);
    send_nak(8'h00);
    expect_nak_steps(0, 4, 0, "NAKs in the quiet time");
    wait_live(3);
    wait_phase(0);
    send_nak(8'h01);
    send_nak(8'h01);
    expect_nak_steps(1, 1, 1, "first duplicate after the quiet time");
  endtask

  // The run nak_duplicate takes every case in turn, and a case's own name runs it alone. The
  // tests run in a process of their own, which keeps them out of the main process's code,
  // already the largest that the simulator compiles.
  string duplicate_cases [8] = '{"duplicate_queued", "duplicate_meet", "duplicate_after_edge", "duplicate_stale",
                                 "duplicate_write", "duplicate_saturate", "duplicate_reset", "duplicate_quiet"};
  bit    duplicate_started = 1'b0;

  function automatic bit is_duplicate_test(input string name);
    foreach (duplicate_cases[i]) begin
      if (name == duplicate_cases[i]) begin
        return 1'b1;
      end
    end
    return name == "nak_duplicate";
  endfunction

  initial begin
    wait (duplicate_started);
    power_on(SOURCE_ALWAYS);
    fill_count_exact = 1'b1;
    wait_live(8);
    foreach (duplicate_cases[i]) begin
      if (test_name != "nak_duplicate" && test_name != duplicate_cases[i]) begin
        continue;
      end
      case (i)
        0: duplicate_queued();
        1: duplicate_meet();
        2: duplicate_after_edge();
        3: duplicate_stale();
        4: duplicate_write();
        5: duplicate_saturate();
        6: duplicate_reset();
        default: duplicate_quiet();
      endcase
    end
    window_view(8);
    ack_lag = 0;
    wait_frames(4);
    finish_run();
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 7.5;
    end
    period_ps = longint'(period * 1000.0);
    $timeformat(-9, 1, " ns", 0);
    bc_phase = phase_for(test_name);
    void'($value$plusargs("bc_phase_ns=%f", bc_phase));
    $display("test %s, clk %0.3f ns, bc_clk %0.3f ns from %0.3f ns", test_name, period, BC_PERIOD, bc_phase);
    clear_tables();
    self_check();
    restart_bench_side();
    start_clocks();
    fork
      ack_sender();
      watchdog();
    join_none
    case (test_name)
      "workload": test_workload();
      "nak_latency": test_nak_latency();
      "ring_full": test_ring_full();
      "window": test_window();
      "nak_ack": test_nak_ack();
      "fill": test_fill();
      "packets": test_packets();
      "reset_clk": test_reset_clk();
      "reset_bc": test_reset_bc();
      "reset_both": test_reset_both();
      "mixed": test_mixed();
      default: begin
        if (is_duplicate_test(test_name)) begin
          duplicate_started = 1'b1;
        end else begin
          fail($sformatf("unknown test %s", test_name));
        end
      end
    endcase
  end

  task automatic ack_sender();
    forever begin
      while (!ack_requested) begin
        @(tick);
      end
      ack_requested = 1'b0;
      if (ack_lag >= 0) begin
        send_ack(ack_request);
      end
    end
  endtask

  task automatic watchdog();
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run not finished after %0.0f ns", WATCHDOG_NS));
  endtask

  function automatic realtime phase_for(input string name);
    case (name)
      "workload": return 3.1;
      "nak_latency": return 0.0;
      "ring_full": return 11.7;
      "window": return 5.3;
      "nak_ack": return 19.9;
      "fill": return 8.8;
      "packets": return 24.2;
      "reset_clk": return 1.9;
      "reset_bc": return 15.5;
      "reset_both": return 22.6;
      "nak_duplicate": return 17.4;
      default: return 7.2;
    endcase
  endfunction

  // The bench's own arithmetic against the reference vectors and the CRC check value
  function automatic void self_check();
    logic [7:0] text [$];
    logic [1535:0] codewords [8];
    logic [7:0] message [MESSAGE_SYMBOLS];
    logic [7:0] parity [PARITY_SYMBOLS];
    build_tables();
    text = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc8(text) != 8'h4B) begin
      fail($sformatf("bench CRC-8 of \"123456789\" is %02h, not 4B", crc8(text)));
    end
    if (generator[1] != 8'h44 || generator[12] != 8'h61) begin
      fail("bench generator polynomial is wrong");
    end
    if (prbs[0] != 8'hFF || prbs[1] != 8'hFF || prbs[2] != 8'hFF || prbs[3] != 8'h7F) begin
      fail("bench PRBS31 does not start FF FF FF 7F");
    end
    for (int v = 0; v < 8; v++) begin
      codewords[v] = '1;
    end
    $readmemh("tests/cases/rs_vectors.hex", codewords);
    for (int v = 0; v < 8; v++) begin
      for (int m = 0; m < MESSAGE_SYMBOLS; m++) begin
        message[m] = codewords[v][1535 - 8*m -: 8];
      end
      rs_parity(message, parity);
      for (int j = 0; j < PARITY_SYMBOLS; j++) begin
        if (parity[j] != codewords[v][95 - 8*j -: 8]) begin
          fail($sformatf("bench RS parity differs from tests/cases/rs_vectors.hex, codeword %0d symbol %0d", v, j));
        end
      end
    end
  endfunction

endmodule
