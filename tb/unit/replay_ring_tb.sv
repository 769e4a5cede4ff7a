`timescale 1ns/1ps

module replay_ring_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        frame_active = 1'b0;
  logic        frame_live = 1'b0;
  logic [5:0]  frame_index = '0;
  logic [3:0]  frame_slot = '0;
  logic [95:0] frame_word = '0;
  logic [95:0] write_word;
  logic [95:0] read_word;

  always #3.75 clk = ~clk;

  replay_ring dut (.*);

  logic [95:0] stored [16][64];
  bit          written [16];

  // P4 inputs of each cycle, kept to check P5 to P8
  typedef struct {
    logic        active;
    logic        live;
    logic [3:0]  slot;
    logic [5:0]  index;
    logic [95:0] word;
  } access_t;

  access_t history [$];              // newest first, one entry an edge
  int errors = 0;
  int reads = 0;
  int zero_checks = 0;
  int edges_since_reset = 0;

  // GATED CLOCK EDGES
  int access_edges [4];
  int capture_edges [4];
  int read_edges = 0;
  int access_seen [4];
  int capture_seen [4];
  int read_seen = 0;

  for (genvar b = 0; b < 4; b++) begin : g_edges
    always @(posedge dut.g_access[b].access_clk) access_edges[b]++;
    always @(posedge dut.g_bank[b].capture_clk) capture_edges[b]++;
  end

  always @(posedge dut.read_clk) read_edges++;

  // MACRO STROBES
  logic [7:0] macro_enable;
  logic [7:0] macro_write;
  logic [7:0] macro_read;

  for (genvar b = 0; b < 4; b++) begin : g_strobes
    assign macro_enable[2*b] = dut.g_bank[b].u_low.u_macro.A_MEN;
    assign macro_write[2*b] = dut.g_bank[b].u_low.u_macro.A_WEN;
    assign macro_read[2*b] = dut.g_bank[b].u_low.u_macro.A_REN;
    assign macro_enable[2*b+1] = dut.g_bank[b].u_high.u_macro.A_MEN;
    assign macro_write[2*b+1] = dut.g_bank[b].u_high.u_macro.A_WEN;
    assign macro_read[2*b+1] = dut.g_bank[b].u_high.u_macro.A_REN;
  end

  function automatic void fail(input string what);
    errors++;
    $display("FAIL: %0t: %s", $time, what);
  endfunction

  // A read of the bank, or of any bank when bank is negative, was at P5 age edges ago
  function automatic bit is_read(input int age, input int bank);
    if (history.size() <= age) begin
      return 1'b0;
    end
    return history[age].active && !history[age].live && (bank < 0 || int'(history[age].slot[3:2]) == bank);
  endfunction

  function automatic void mark_edges();
    for (int b = 0; b < 4; b++) begin
      access_seen[b] = access_edges[b];
      capture_seen[b] = capture_edges[b];
    end
    read_seen = read_edges;
  endfunction

  // Each gated clock must tick at the last edge exactly when the plan's enable was high
  function automatic void check_gates();
    bit expected;
    for (int b = 0; b < 4; b++) begin
      expected = scan_en || (history[0].active && int'(history[0].slot[3:2]) == b);
      if (access_edges[b] - access_seen[b] != int'(expected)) begin
        fail($sformatf("bank %0d row and data clock gave %0d edges, expected %0d", b, access_edges[b] - access_seen[b], expected));
      end
      expected = scan_en || is_read(2, b);
      if (capture_edges[b] - capture_seen[b] != int'(expected)) begin
        fail($sformatf("bank %0d capture clock gave %0d edges, expected %0d", b, capture_edges[b] - capture_seen[b], expected));
      end
    end
    expected = scan_en || is_read(3, -1) || is_read(4, -1) || edges_since_reset == 1;
    if (read_edges - read_seen != int'(expected)) begin
      fail($sformatf("bank mux clock gave %0d edges, expected %0d", read_edges - read_seen, expected));
    end
    mark_edges();
  endfunction

  // A_MEN is high only on the accessed bank, whose strobes give the kind of access. The
  // strobes of an idle macro follow the ring's write flag, as in release 1.1, and are not judged.
  function automatic void check_strobes();
    bit enable;
    for (int m = 0; m < 8; m++) begin
      enable = history[0].active && int'(history[0].slot[3:2]) == m / 2;
      if (macro_enable[m] !== enable) begin
        fail($sformatf("macro %0d has A_MEN %b, expected %b", m, macro_enable[m], enable));
      end
      if (enable && (macro_write[m] !== history[0].live || macro_read[m] !== !history[0].live)) begin
        fail($sformatf("macro %0d has A_WEN %b A_REN %b for a %s", m, macro_write[m], macro_read[m],
                       history[0].live ? "write" : "read"));
      end
    end
  endfunction

  // One cycle: P4 inputs set after the falling edge, everything checked at the next one
  task automatic step(input access_t now);
    frame_active = now.active;
    frame_live = now.live;
    frame_slot = now.slot;
    frame_index = now.index;
    frame_word = now.word;
    @(negedge clk);
    edges_since_reset++;
    history.push_front(now);
    if (history.size() > 5) begin
      void'(history.pop_back());
    end
    if (now.active && now.live) begin
      stored[now.slot][now.index] = now.word;
    end
    if (history[0].active && history[0].live && write_word != history[0].word) begin
      fail($sformatf("write word %h, expected %h", write_word, history[0].word));
    end

    // read_word holds the replay word, and zero in every other cycle
    if (is_read(3, -1)) begin
      reads++;
      if (read_word != stored[history[3].slot][history[3].index]) begin
        fail($sformatf("slot %0d word %0d read %h, expected %h", history[3].slot, history[3].index, read_word,
                       stored[history[3].slot][history[3].index]));
      end
    end else begin
      zero_checks++;
      if (read_word !== '0) begin
        fail($sformatf("read_word %h outside a replay word", read_word));
      end
    end

    if (!$onehot0(dut.bank_enable)) begin
      fail($sformatf("bank enables %b", dut.bank_enable));
    end
    check_gates();
    if (!scan_en) begin
      check_strobes();
    end
  endtask

  task automatic run_frame(input int slot, input bit live, input int words);
    access_t now;
    for (int w = 0; w < words; w++) begin
      now.active = (w < 64);
      now.live = live;
      now.slot = 4'(slot);
      now.index = 6'(w);
      now.word = {$urandom(), $urandom(), $urandom()};
      step(now);
    end
    if (live && words >= 64) begin
      written[slot] = 1'b1;
    end
  endtask

  task automatic idle(input int cycles);
    access_t now;
    now = '{active: 1'b0, live: 1'b0, slot: 4'd0, index: 6'd0, word: '0};
    repeat (cycles) begin
      step(now);
    end
  endtask

  initial begin
    int slot;
    bit live;
    logic [95:0] last_word;

    repeat (3) @(negedge clk);
    mark_edges();
    rst_n = 1'b1;

    // RANDOM FRAMES
    for (int frame = 0; frame < 200; frame++) begin
      slot = (frame < 16) ? frame : $urandom_range(15);
      live = (frame < 16) || !written[slot] || ($urandom_range(2) == 0);
      run_frame(slot, live, 64 + 2 * int'(frame % 7 == 0));
    end

    // SCAN SHIFT OPENS EVERY GATE
    // Shift blocks the macro strobes, so the pipeline is drained first.
    idle(5);
    begin
      int start_access [4];
      int start_capture [4];
      int start_read;
      for (int b = 0; b < 4; b++) begin
        start_access[b] = access_edges[b];
        start_capture[b] = capture_edges[b];
      end
      start_read = read_edges;
      scan_en = 1'b1;
      idle(12);
      scan_en = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (access_edges[b] - start_access[b] != 12 || capture_edges[b] - start_capture[b] != 12) begin
          fail($sformatf("bank %0d gates gave %0d and %0d edges in 12 shift cycles", b,
                         access_edges[b] - start_access[b], capture_edges[b] - start_capture[b]));
        end
      end
      if (read_edges - start_read != 12) begin
        fail($sformatf("bank mux gate gave %0d edges in 12 shift cycles", read_edges - start_read));
      end
    end
    idle(4);

    // RESET IN A REPLAY
    slot = 9;
    run_frame(slot, 1'b0, 40);
    last_word = read_word;
    if (last_word == '0) begin
      fail("no replay word in read_word ahead of the reset");
    end
    frame_active = 1'b0;
    rst_n = 1'b0;
    mark_edges();
    repeat (3) @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      if (access_edges[b] != access_seen[b] || capture_edges[b] != capture_seen[b]) begin
        fail($sformatf("bank %0d gates ticked in reset with no access", b));
      end
    end
    rst_n = 1'b1;
    history.delete();
    edges_since_reset = 0;
    mark_edges();
    idle(6);

    // AFTER THE RESET
    run_frame(4, 1'b1, 66);
    run_frame(4, 1'b0, 66);
    run_frame(slot, 1'b0, 64);
    idle(4);

    $display("words read back %0d, zero words %0d, errors %0d", reads, zero_checks, errors);
    if (errors == 0 && reads > 3000 && zero_checks > 3000) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
