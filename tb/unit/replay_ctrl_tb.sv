`timescale 1ns/1ps

module replay_ctrl_tb;

  localparam logic [1:0] ACK = 2'd0;
  localparam logic [1:0] NAK = 2'd1;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       msg_valid = 1'b0;
  logic [1:0] msg_type = '0;
  logic [7:0] msg_field = '0;
  logic [15:0] msg_slot;
  logic       frame_active;
  logic       frame_live;
  logic [5:0] frame_index;
  logic [7:0] frame_sequence;
  logic [3:0] frame_slot;
  logic       ev_frame_live;
  logic       ev_frame_replay;
  logic       ev_frame_resend;
  logic       ev_ack;
  logic       ev_nak;
  logic       ev_msg_drop;
  logic       ev_nak_duplicate;
  logic [4:0] st_unacked;
  logic [4:0] st_queue;
  logic       st_quiet;
  logic [7:0] st_next_seq;

  always #3.75 clk = ~clk;

  assign msg_slot = 16'(1) << msg_field[3:0];

  replay_ctrl dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic expect_that(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL: %0t: %s", $time, what);
    end
  endtask

  // STATE CLOCK
  // A decision is word 63 from the 20th frame after the reset on, and the gate must pass exactly
  // the edges with a decision or a message.
  int  word_63_edges = 0;
  int  state_edges = 0;
  int  state_expected = 0;
  int  gated_off = 0;
  bit  decision_edge;

  assign decision_edge = rst_n && frame_index == 6'd63 && word_63_edges >= 19;

  always @(posedge dut.state_clk) state_edges++;

  always @(posedge clk) begin
    state_expected += int'(scan_en || decision_edge || msg_valid);
    gated_off += int'(rst_n && !(scan_en || decision_edge || msg_valid));
    if ((ev_frame_live || ev_frame_replay || ev_frame_resend) != decision_edge) begin
      errors++;
      $display("FAIL: %0t: decision events %b%b%b at word %0d", $time, ev_frame_resend, ev_frame_replay, ev_frame_live, frame_index);
    end
    if (rst_n && frame_index == 6'd63) begin
      word_63_edges++;
    end
  end

  always @(negedge clk) begin
    checks++;
    if (state_edges != state_expected) begin
      errors++;
      $display("FAIL: %0t: state clock gave %0d edges, decisions and messages %0d", $time, state_edges, state_expected);
      state_edges = state_expected;
    end
  end

  // Message in the current cycle, outcome checked before the edge that takes it. A
  // duplicate is a NAK dropped because its frame is queued.
  task automatic message(input logic [1:0] kind, input logic [7:0] seq, input bit accepted, input bit duplicate = 1'b0);
    msg_valid = 1'b1;
    msg_type = kind;
    msg_field = seq;
    #1;
    expect_that((kind == ACK ? ev_ack : ev_nak) == accepted && ev_msg_drop == !accepted,
                $sformatf("%s(%0d) accepted %b, expected %b", kind == ACK ? "ACK" : "NAK", seq, !ev_msg_drop, accepted));
    expect_that(ev_nak_duplicate == duplicate,
                $sformatf("%s(%0d) duplicate %b, expected %b", kind == ACK ? "ACK" : "NAK", seq, ev_nak_duplicate, duplicate));
    @(negedge clk);
    msg_valid = 1'b0;
    #1;
    expect_that(!ev_nak_duplicate, "duplicate event without a message");
  endtask

  // A register write or error report at the head opens the gate and changes nothing here.
  // A decision in the same cycle may still move the window.
  task automatic other_message(input logic [1:0] kind, input bit decision_cycle = 1'b0);
    logic [4:0] unacked;
    logic [4:0] queue;
    unacked = st_unacked;
    queue = st_queue;
    msg_valid = 1'b1;
    msg_type = kind;
    msg_field = 8'($urandom_range(255));
    #1;
    expect_that(!ev_ack && !ev_nak && !ev_msg_drop && !ev_nak_duplicate, $sformatf("message type %0d counted", kind));
    @(negedge clk);
    msg_valid = 1'b0;
    expect_that(decision_cycle || (st_unacked == unacked && st_queue == queue), $sformatf("message type %0d changed the window", kind));
  endtask

  task automatic to_word(input int word);
    while (frame_index != 6'(word)) begin
      @(negedge clk);
    end
  endtask

  // Runs to the next decision and checks its kind: 0 live, 1 replay, 2 resend
  task automatic decision(input int kind, input int slot);
    to_word(63);
    #1;
    expect_that(ev_frame_live == (kind == 0) && ev_frame_replay == (kind == 1) && ev_frame_resend == (kind == 2),
                $sformatf("decision kind %b%b%b, expected %0d", ev_frame_resend, ev_frame_replay, ev_frame_live, kind));
    @(negedge clk);
    expect_that(frame_active && frame_live == (kind == 0) && frame_slot == 4'(slot),
                $sformatf("frame live %b slot %0d, expected kind %0d slot %0d", frame_live, frame_slot, kind, slot));
  endtask

  initial begin
    int cycles;
    repeat (3) @(negedge clk);
    expect_that(st_quiet && !frame_active, "quiet and idle in reset");
    rst_n = 1'b1;

    // QUIET TIME: 1280 edges without a frame, messages dropped
    cycles = 0;
    fork
      while (!frame_active) begin
        @(negedge clk);
        cycles++;
      end
      begin
        repeat (200) @(negedge clk);
        message(NAK, 8'd0, 1'b0);
        message(ACK, 8'd0, 1'b0);
      end
    join
    expect_that(cycles == 1280 && frame_live && frame_sequence == 8'd0 && !st_quiet,
                $sformatf("first frame after %0d edges, live %b seq %0d", cycles, frame_live, frame_sequence));

    // LIVE FRAMES 1 AND 2, THEN A REPLAY OF 0
    decision(0, 1);
    decision(0, 2);
    to_word(20);
    message(NAK, 8'd3, 1'b0);
    message(NAK, 8'd0, 1'b1);
    message(NAK, 8'd0, 1'b0, 1'b1);
    decision(1, 0);

    // NAK BEHIND AN ACKNOWLEDGED ENTRY IS SERVED BY THE NEXT DECISION
    to_word(10);
    message(NAK, 8'd0, 1'b1);
    message(ACK, 8'd0, 1'b1);
    message(NAK, 8'd0, 1'b0);
    expect_that(st_queue == 5'd1 && st_unacked == 5'd2, "acknowledged entry still counted");
    to_word(63);
    message(NAK, 8'd1, 1'b1);
    expect_that(!frame_live && frame_slot == 4'd1 && st_queue == 5'd0, "NAK(1) not taken by the decision");

    // ACKNOWLEDGED ENTRY BEHIND THE TAKEN ONE STAYS UNTIL THE NEXT DECISION
    to_word(10);
    message(NAK, 8'd2, 1'b1);
    message(NAK, 8'd1, 1'b1);
    message(ACK, 8'd1, 1'b1);
    decision(1, 2);
    expect_that(st_queue == 5'd1, $sformatf("queue depth %0d after taking 2, expected 1", st_queue));
    decision(0, 3);
    expect_that(st_queue == 5'd0 && st_unacked == 5'd2, "acknowledged entry dropped at the live decision");

    // NAK FOR THE ENTRY TAKEN IN THAT CYCLE IS A DUPLICATE, ANOTHER ONE IS QUEUED
    to_word(30);
    message(NAK, 8'd3, 1'b1);
    to_word(63);
    message(NAK, 8'd3, 1'b0, 1'b1);
    expect_that(!frame_live && frame_slot == 4'd3, "replay of 3 not decided");
    to_word(40);
    message(NAK, 8'd3, 1'b1);
    to_word(63);
    message(NAK, 8'd2, 1'b1);
    expect_that(!frame_live && frame_slot == 4'd3, "queued replay of 3 not decided");
    decision(1, 2);

    // RING FULL: RESEND THE OLDEST, THEN LIVE AGAIN AFTER AN ACK
    for (int number = 4; number < 18; number++) begin
      decision(0, number % 16);
    end
    expect_that(st_unacked == 5'd16 && st_next_seq == 8'd18, "window not full");
    decision(2, 2);
    to_word(5);
    message(NAK, 8'd18, 1'b0);
    message(ACK, 8'd1, 1'b0);
    message(ACK, 8'd4, 1'b1);
    decision(0, 18 % 16);
    expect_that(st_unacked == 5'd14, $sformatf("count %0d after ACK(4) and a live frame, expected 14", st_unacked));

    // MESSAGE IN THE DECISION CYCLE: ACK APPLIED AFTER IT, ACK AND LIVE TOGETHER
    to_word(63);
    message(ACK, 8'd10, 1'b1);
    expect_that(frame_live && frame_sequence == 8'd19 && st_unacked == 5'd9, "ACK(10) with the live decision of 19");

    // WRITE AND ERROR MESSAGES, ALSO IN A DECISION CYCLE
    to_word(20);
    other_message(2'd2);
    other_message(2'd3);
    to_word(63);
    other_message(2'd2, 1'b1);
    expect_that(frame_live && frame_sequence == 8'd20, "live decision of 20 with a write at the head");

    // SCAN SHIFT OPENS THE GATE AND CHANGES NO STATE
    to_word(8);
    begin
      int start;
      logic [4:0] unacked;
      logic [7:0] next;
      logic [3:0] slot;
      unacked = st_unacked;
      next = st_next_seq;
      slot = frame_slot;
      start = state_edges;
      scan_en = 1'b1;
      repeat (20) @(negedge clk);
      scan_en = 1'b0;
      expect_that(state_edges - start == 20, $sformatf("state clock gave %0d edges in 20 shift cycles", state_edges - start));
      expect_that(st_unacked == unacked && st_next_seq == next && frame_slot == slot && frame_active && frame_live,
                  "state changed in shift");
    end
    message(NAK, 8'd12, 1'b1);
    decision(1, 12);
    decision(0, 21 % 16);
    expect_that(gated_off > 3000, $sformatf("only %0d cycles with the state clock off", gated_off));

    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0 && checks > 60) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
