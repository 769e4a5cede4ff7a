`timescale 1ns/1ps

module frame_gearbox_tb;

  localparam int FRAMES = 60;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        frame_active = 1'b0;
  logic        frame_live = 1'b0;
  logic [5:0]  frame_index = '0;
  logic [7:0]  frame_sequence = '0;
  logic [3:0]  frame_slot = '0;
  logic        head_valid = 1'b0;
  logic [95:0] head_word = '0;
  logic        head_pop;
  logic [7:0]  fill_byte = 8'h5A;
  logic        active_out;
  logic        live_out;
  logic [5:0]  index_out;
  logic [3:0]  slot_out;
  logic [95:0] word_out;
  logic        fill_event;
  logic        escape_event;

  always #3.75 clk = ~clk;

  frame_gearbox dut (.*);

  logic [95:0] fill_word;
  logic [95:0] escape_word;
  assign fill_word = {12{fill_byte}};
  assign escape_word = {12{~fill_byte}};

  int errors = 0;

  // CAMERA WORDS, SOME EQUAL TO THE FILL OR ESCAPE WORD
  logic [95:0] camera [$];
  logic [95:0] pending [$];

  initial begin
    logic [95:0] word;
    for (int n = 0; n < 4000; n++) begin
      case ($urandom_range(19))
        0: word = fill_word;
        1: word = escape_word;
        default: word = {$urandom(), $urandom(), $urandom()};
      endcase
      camera.push_back(word);
      pending.push_back(word);
    end
  end

  // SLOTS: LIVE FRAMES WITH REPLAY FRAMES AND QUIET GAPS BETWEEN THEM
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_active = 1'b1;
      frame_live = ($urandom_range(3) != 0) || frame == 0;
      if (frame_live) begin
        frame_sequence = frame_sequence + 8'd1;
      end
      for (int w = 0; w < 64; w++) begin
        frame_index = 6'(w);
        head_valid = (pending.size() > 0) && ($urandom_range(9) != 0 || frame > FRAMES - 10);
        head_word = head_valid ? pending[0] : '0;
        #1;
        if (head_pop) begin
          void'(pending.pop_front());
        end
        @(negedge clk);
      end
      frame_active = 1'b0;
      frame_live = 1'b0;
      head_valid = 1'b0;
      repeat ($urandom_range(3) == 0 ? 5 : 0) @(negedge clk);
    end
    frame_active = 1'b0;
    repeat (4) @(negedge clk);
    check();

    // FILL CHANGED WHILE A WORD WAITS IN THE UNIT
    fill_change(8'h5A, 8'hC3, 2'd0, 1'b0);
    fill_change(8'h5A, 8'hC3, 2'd1, 1'b0);
    fill_change(8'h5A, 8'hC3, 2'd2, 1'b0);
    fill_change(8'h5A, 8'hC3, 2'd3, 1'b0);
    fill_change(8'hC3, 8'h0F, 2'd0, 1'b1);
    fill_change(8'hC3, 8'h0F, 2'd1, 1'b1);
    fill_change(8'hC3, 8'h0F, 2'd2, 1'b1);
    fill_change(8'hC3, 8'h0F, 2'd3, 1'b1);

    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // FAR END: COLLECT THE CAMERA BYTES OF LIVE FRAMES, DROP FILL, UNDO ESCAPES
  byte unsigned stream [$];
  logic [7:0] sequences [$];
  int fill_events = 0;
  int escape_events = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      fill_events <= fill_events + int'(fill_event);
      escape_events <= escape_events + int'(escape_event);
      if (active_out && live_out && index_out < 6'd60) begin
        for (int k = 0; k < 12; k++) begin
          if (index_out == 6'd0 && k == 0) begin
            sequences.push_back(word_out[7:0]);
          end else begin
            stream.push_back(word_out[8*k +: 8]);
          end
        end
      end
    end
  end

  task automatic check();
    int received;
    int escaped;
    int filled;
    int frames;
    bit literal;
    logic [95:0] word;
    received = 0;
    escaped = 0;
    filled = 0;
    literal = 1'b0;
    frames = stream.size() / 719;
    if (stream.size() % 719 != 0) begin
      errors++;
      $display("stream of %0d bytes is not whole frames", stream.size());
    end
    for (int i = 0; i < sequences.size(); i++) begin
      if (sequences[i] != 8'(i + 1)) begin
        errors++;
        $display("frame %0d carries sequence %0d", i, sequences[i]);
      end
    end
    for (int u = 0; u + 12 <= stream.size(); u += 12) begin
      for (int k = 0; k < 12; k++) begin
        word[8*k +: 8] = stream[u + k];
      end
      if (!literal && word == fill_word) begin
        filled++;
      end else if (!literal && word == escape_word) begin
        escaped++;
        literal = 1'b1;
      end else begin
        literal = 1'b0;
        if (received >= camera.size() || word != camera[received]) begin
          errors++;
          if (errors < 5) begin
            $display("camera word %0d: %h, expected %h", received, word, camera[received]);
          end
        end
        received++;
      end
    end
    if (filled != fill_events || escaped != escape_events) begin
      errors++;
      $display("fill words %0d, events %0d; escape words %0d, events %0d", filled, fill_events, escaped, escape_events);
    end
    $display("frames %0d, camera words %0d, fill words %0d, escape words %0d, errors %0d", frames, received, filled, escaped, errors);
    if (frames <= 40 || received <= 2000 || escaped <= 50 || filled <= 50) begin
      errors++;
      $display("random traffic too thin");
    end
  endtask

  // The word is taken into the unit under old_fill and placed in live frame C under new_fill,
  // which its escape decision must follow. Kind 0 to 3 picks the new M, the new E, the old M or
  // the old E.
  task automatic fill_change(input logic [7:0] old_fill, input logic [7:0] new_fill, input logic [1:0] kind, input bit in_replay);
    logic [95:0] word;
    logic [95:0] lead_words [$];
    logic [95:0] units [$];
    bit special;
    int lead;
    int popped;
    int start;
    int fills_before;
    int escapes_before;
    int fills_expected;
    int case_errors;
    logic [7:0] got;
    logic [7:0] expected;
    string name;

    case (kind)
      2'd0: word = {12{new_fill}};
      2'd1: word = {12{~new_fill}};
      2'd2: word = {12{old_fill}};
      default: word = {12{~old_fill}};
    endcase
    special = (kind <= 2'd1);
    case_errors = 0;
    name = $sformatf("%s %s, FILL %02h to %02h", kind[1] ? "old" : "new", kind[0] ? "E" : "M", old_fill, new_fill);
    if (in_replay) begin
      name = {name, " in a replay frame"};
    end else begin
      name = {name, " in a gap"};
    end
    lead = $urandom_range(1, 50);
    for (int n = 0; n < lead; n++) begin
      lead_words.push_back({$urandom(), $urandom(), $urandom()});
    end

    // restart with the old FILL
    frame_active = 1'b0;
    frame_live = 1'b0;
    frame_index = '0;
    head_valid = 1'b0;
    fill_byte = old_fill;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start = stream.size();
    fills_before = fill_events;
    escapes_before = escape_events;

    // frame A: lead words, the first already in the unit, then the FIFO runs empty
    popped = 0;
    head_valid = 1'b1;
    head_word = lead_words[0];
    #1;
    if (head_pop) begin
      popped++;
    end
    @(negedge clk);
    frame_active = 1'b1;
    frame_live = 1'b1;
    frame_sequence = frame_sequence + 8'd1;
    for (int w = 0; w < 64; w++) begin
      frame_index = 6'(w);
      head_valid = popped < lead;
      head_word = head_valid ? lead_words[popped] : '0;
      #1;
      if (head_pop) begin
        popped++;
      end
      @(negedge clk);
    end
    frame_active = 1'b0;
    frame_live = 1'b0;
    head_valid = 1'b0;
    repeat (3) @(negedge clk);

    // the word enters the empty unit under the old FILL
    head_valid = 1'b1;
    head_word = word;
    #1;
    if (!head_pop) begin
      case_errors++;
      $display("%s: the word was not taken into the empty unit", name);
    end
    @(negedge clk);
    head_valid = 1'b0;
    head_word = '0;

    // FILL changes in a gap or a replay frame, no step meanwhile
    if (in_replay) begin
      frame_active = 1'b1;
      for (int w = 0; w < 64; w++) begin
        frame_index = 6'(w);
        if (w == 30) begin
          fill_byte = new_fill;
        end
        @(negedge clk);
      end
      frame_active = 1'b0;
    end else begin
      repeat (5) @(negedge clk);
      fill_byte = new_fill;
    end
    repeat (5) @(negedge clk);

    // frame C places the word with the FIFO empty
    frame_active = 1'b1;
    frame_live = 1'b1;
    frame_sequence = frame_sequence + 8'd1;
    for (int w = 0; w < 64; w++) begin
      frame_index = 6'(w);
      @(negedge clk);
    end
    frame_active = 1'b0;
    frame_live = 1'b0;
    repeat (4) @(negedge clk);

    // Units starting in frame A's 719 bytes: 60. Those starting in frame C: 60 more.
    foreach (lead_words[n]) begin
      units.push_back(lead_words[n]);
    end
    repeat (60 - lead) begin
      units.push_back({12{old_fill}});
    end
    if (special) begin
      units.push_back({12{~new_fill}});
    end
    units.push_back(word);
    while (units.size() < 121) begin
      units.push_back({12{new_fill}});
    end
    fills_expected = (60 - lead) + (60 - 1 - int'(special));

    if (stream.size() - start != 2 * 719) begin
      case_errors++;
      $display("%s: %0d camera bytes in frames A and C, expected %0d", name, stream.size() - start, 2 * 719);
    end
    for (int i = 0; i < 2 * 719 && start + i < stream.size(); i++) begin
      got = stream[start + i];
      expected = units[i / 12][8*(i % 12) +: 8];
      if (got != expected) begin
        case_errors++;
        if (case_errors < 3) begin
          $display("%s: unit %0d byte %0d is %02h, expected %02h (lead %0d words)", name, i / 12, i % 12, got, expected, lead);
        end
      end
    end
    if (escape_events - escapes_before != int'(special)) begin
      case_errors++;
      $display("%s: %0d escape events, expected %0d", name, escape_events - escapes_before, int'(special));
    end
    if (fill_events - fills_before != fills_expected) begin
      case_errors++;
      $display("%s: %0d fill events, expected %0d", name, fill_events - fills_before, fills_expected);
    end
    if (case_errors == 0) begin
      $display("%s: placed as expected", name);
    end
    errors += case_errors;
  endtask

endmodule
