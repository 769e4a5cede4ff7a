// NAK-to-replay latency of mfec under sustained live traffic, swept over the frame.
module mfec_nak_tb;
  import mfec_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint BC_HIGH_PS = 13333;
  localparam longint BC_LOW_PS = 13334;
  localparam longint BC_PERIOD_PS = BC_HIGH_PS + BC_LOW_PS;
  localparam int LATENCY_LIMIT = 96;           // cycles, NAK to replay
  localparam int REPLAY_TIMEOUT = 200;         // cycles from the NAK's first byte
  localparam int FIRST_FRAME_CYCLES = 1290;    // word 0 of sequence 0 by edge R + 1290
  localparam int COARSE_PHASES = 4;            // per clk cycle, at 1/8, 3/8, 5/8 and 7/8
  localparam int FINE_STEPS = 64;              // per clk cycle, one cycle either side of the worst
  localparam longint WATCHDOG_PS = 1_000_000_000;

  // OPTIONS
  real    period_ns = 7.5;
  real    bc_phase_ns = 0.9;
  longint half_ps;
  longint period_ps;
  longint frame_ps;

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
  logic         bc_valid = 1'b0;
  logic         bc_last = 1'b0;
  logic [7:0]   bc_data = '0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_rdata;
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
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // VERDICT
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("ERROR: %0.3f ns: %s", real'($time) / 1000.0, reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // CLK
  // The half period is rounded to whole picoseconds, and the opening line gives the period
  // that results.
  initial begin
    wait (half_ps > 0);
    forever begin
      #(half_ps);
      clk = ~clk;
    end
  end

  // BC_CLK
  // The bench places a NAK's first byte by stretching the bc_clk low phase ahead of it, so
  // that its sampling edge falls at aim_ps. Every other bc_clk cycle is 26.667 ns.
  longint aim_ps = -1;
  bit     aim_reached = 1'b0;
  event   bc_fall;

  initial begin
    longint low_ps;
    wait (half_ps > 0);
    #(longint'(bc_phase_ns * 1000.0));
    forever begin
      bc_clk = 1'b1;
      #(BC_HIGH_PS);
      bc_clk = 1'b0;
      low_ps = BC_LOW_PS;
      if (aim_ps >= 0 && aim_ps - $time >= BC_LOW_PS && aim_ps - $time < BC_LOW_PS + BC_PERIOD_PS) begin
        low_ps = aim_ps - $time;
        aim_ps = -1;
        aim_reached = 1'b1;
      end
      -> bc_fall;
      #(low_ps);
    end
  end

  // BACK-CHANNEL PACKETS
  // Bytes change at the falling edge ahead of the edge that samples them, on consecutive cycles
  longint first_byte_ps;

  task automatic drive_byte(input logic [7:0] value, input bit last);
    bc_valid = 1'b1;
    bc_last = last;
    bc_data = value;
    @(posedge bc_clk);
  endtask

  task automatic end_packet();
    @(negedge bc_clk);
    bc_valid = 1'b0;
    bc_last = 1'b0;
    bc_data = 8'h00;
  endtask

  task automatic send_message(input logic [7:0] kind, input logic [7:0] seq, input longint aim);
    logic [7:0] bytes [$];
    bytes = {kind, seq};
    bytes.push_back(crc8(bytes));
    if (aim >= 0) begin
      aim_reached = 1'b0;
      aim_ps = aim;
      do begin
        @(bc_fall);
      end while (!aim_reached);
    end else begin
      @(negedge bc_clk);
    end
    drive_byte(bytes[0], 1'b0);
    first_byte_ps = $time;
    if (aim >= 0 && first_byte_ps != aim) begin
      fail($sformatf("first byte taken at %0d ps, not at %0d ps", first_byte_ps, aim));
    end
    @(negedge bc_clk);
    drive_byte(bytes[1], 1'b0);
    @(negedge bc_clk);
    drive_byte(bytes[2], 1'b1);
    end_packet();
  endtask

  // CAMERA SOURCE
  // Always valid; a word stays on in_data until the edge that takes it
  logic [31:0] source_state = 32'h1357_9BDF;
  bit          taken_next = 1'b0;

  function automatic logic [95:0] source_word();
    logic [95:0] word;
    for (int part = 0; part < 3; part++) begin
      source_state = xorshift_step(source_state);
      word[32*part +: 32] = source_state;
    end
    return word;
  endfunction

  always @(negedge clk) begin
    if (taken_next || !in_valid) begin
      in_data = source_word();
    end
    in_valid = 1'b1;
    taken_next = in_ready;
  end

  // FAR END
  // Frames are taken from phy_sof at the falling edge after the edge that put each word out.
  // A frame with the next sequence number is live and kept; any other frame must be the
  // replay that the bench waits for and must equal the kept live frame bit for bit.
  logic [95:0] kept [256][FRAME_WORDS];
  bit          kept_valid [256];
  logic [95:0] current [FRAME_WORDS];
  int          word_count = FRAME_WORDS;
  int          cycles_since_sof = -1;
  bit          current_live;
  longint      current_start_ps;
  logic [7:0]  next_live = 8'd0;
  logic [7:0]  last_live = 8'd0;
  int          live_frames = 0;

  bit          waiting = 1'b0;        // a NAK is out and its replay not yet seen
  logic [7:0]  waited_seq;
  longint      replay_start_ps;
  bit          replay_seen = 1'b0;
  int          replays = 0;
  int          matched = 0;
  int          mismatched = 0;

  function automatic void start_frame();
    logic [7:0] seq;
    if (word_count != FRAME_WORDS) begin
      fail($sformatf("phy_sof after %0d words of a frame", word_count));
    end
    if (cycles_since_sof >= 0 && cycles_since_sof != FRAME_WORDS) begin
      fail($sformatf("phy_sof %0d cycles after the previous one", cycles_since_sof));
    end
    cycles_since_sof = 0;
    current[0] = gray_decode(phy_data);
    word_count = 1;
    current_start_ps = $time - half_ps;
    seq = current[0][7:0];
    current_live = (seq == next_live);
    if (current_live) begin
      last_live = seq;
      next_live = seq + 8'd1;
      live_frames++;
    end else if (waiting && seq == waited_seq) begin
      waiting = 1'b0;
      replay_start_ps = current_start_ps;
      replay_seen = 1'b1;
      replays++;
    end else begin
      fail($sformatf("frame %0d is neither the next live frame %0d nor the replay of NAKed frame %s", seq, next_live,
                     waiting ? $sformatf("%0d", waited_seq) : "(none waiting)"));
    end
  endfunction

  function automatic void finish_frame();
    logic [7:0] seq;
    int differing;
    seq = current[0][7:0];
    if (current_live) begin
      kept[seq] = current;
      kept_valid[seq] = 1'b1;
      return;
    end
    if (!kept_valid[seq]) begin
      fail($sformatf("replay of frame %0d, which was never seen live", seq));
    end
    differing = 0;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      if (current[w] !== kept[seq][w]) begin
        if (differing == 0 && mismatched == 0) begin
          $display("ERROR: %0.3f ns: replay of frame %0d differs from its live frame, first in word %0d: %024h, live %024h",
                   real'($time) / 1000.0, seq, w, current[w], kept[seq][w]);
        end
        differing++;
      end
    end
    if (differing == 0) begin
      matched++;
    end else begin
      mismatched++;
    end
  endfunction

  always @(negedge clk) begin
    if (cycles_since_sof >= 0) begin
      cycles_since_sof++;
      if (cycles_since_sof > FRAME_WORDS) begin
        fail($sformatf("no phy_sof %0d cycles after the previous one", cycles_since_sof));
      end
    end
    if (phy_sof === 1'b1) begin
      start_frame();
    end else if (word_count < FRAME_WORDS) begin
      current[word_count] = gray_decode(phy_data);
      word_count++;
    end
    if (word_count == FRAME_WORDS && cycles_since_sof == FRAME_WORDS - 1) begin
      finish_frame();
    end
  end

  // REGISTER READS
  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    @(negedge clk);
    reg_addr = address;
    repeat (2) begin
      @(negedge clk);
    end
    value = reg_rdata;
  endtask

  // MEASUREMENT
  int     measured = 0;
  int     over_limit = 0;
  longint worst_ps = -1;
  longint worst_offset_ps = 0;        // first byte's edge after the sof edge of its frame
  longint best_ps = -1;
  longint sof_reference_ps;           // an edge that put word 0 out
  int     acks_sent = 0;
  bit     acked_any = 1'b0;
  logic [7:0] acked_through;

  // NAK of the newest live frame with its first byte taken offset_ps after the sof edge of a
  // later frame, at least two bc_clk cycles ahead. The frame before it is acknowledged first,
  // so the window stays small.
  task automatic measure(input longint offset_ps);
    logic [7:0] seq;
    longint aim;
    longint latency_ps;
    seq = last_live;
    if (!acked_any || acked_through != seq - 8'd1) begin
      send_message(PACKET_ACK, seq - 8'd1, -1);
      acked_through = seq - 8'd1;
      acked_any = 1'b1;
      acks_sent++;
    end

    aim = sof_reference_ps + offset_ps;
    while (aim < $time + 2 * BC_PERIOD_PS) begin
      aim += frame_ps;
    end
    waited_seq = seq;
    replay_seen = 1'b0;
    waiting = 1'b1;
    send_message(PACKET_NAK, seq, aim);

    while (!replay_seen) begin
      @(negedge clk);
      if ($time - aim > REPLAY_TIMEOUT * period_ps) begin
        fail($sformatf("no replay of frame %0d within %0d cycles of its NAK", seq, REPLAY_TIMEOUT));
      end
    end
    latency_ps = replay_start_ps - aim;
    measured++;
    if (latency_ps > worst_ps) begin
      worst_ps = latency_ps;
      worst_offset_ps = offset_ps % frame_ps;
    end
    if (best_ps < 0 || latency_ps < best_ps) begin
      best_ps = latency_ps;
    end
    if (latency_ps > LATENCY_LIMIT * period_ps) begin
      if (over_limit == 0) begin
        $display("ERROR: %0.3f ns: NAK of frame %0d with its first byte at word %0d + %0.3f cycles: replay after %0.3f cycles, more than %0d",
                 real'(aim) / 1000.0, seq, int'((offset_ps % frame_ps) / period_ps),
                 real'((offset_ps % frame_ps) % period_ps) / real'(period_ps), real'(latency_ps) / real'(period_ps), LATENCY_LIMIT);
      end
      over_limit++;
    end
  endtask

  function automatic string place(input longint offset_ps);
    return $sformatf("word %0d + %0.4f cycles", int'(offset_ps / period_ps),
                     real'(offset_ps % period_ps) / real'(period_ps));
  endfunction

  // COUNTERS AT THE END
  // Read early in a frame, well clear of its decision edge, once every message has been taken
  task automatic check_counters();
    logic [31:0] value;
    logic [5:0] addresses [$];
    string names [$];
    int expected [$];
    while (!(phy_sof === 1'b1)) begin
      @(negedge clk);
    end
    addresses = {REG_FRAMES_REPLAY, REG_FRAMES_RESEND, REG_ACKS, REG_NAKS, REG_MSG_DROPPED, REG_PKT_ERRORS};
    names = {"FRAMES_REPLAY", "FRAMES_RESEND", "ACKS", "NAKS", "MSG_DROPPED", "PKT_ERRORS"};
    expected = {replays, 0, acks_sent, measured, 0, 0};
    foreach (addresses[i]) begin
      read_register(addresses[i], value);
      if (value != 32'(expected[i])) begin
        fail($sformatf("%s reads %0d, expected %0d", names[i], value, expected[i]));
      end
    end
    read_register(REG_FRAMES_LIVE, value);
    if (value != 32'(live_frames)) begin
      fail($sformatf("FRAMES_LIVE reads %0d, %0d live frames seen at phy_data", value, live_frames));
    end
    read_register(REG_STATUS, value);
    if (value[4:0] > 5'd3 || value[16]) begin
      fail($sformatf("STATUS reads %08h, expected a window of at most 3 frames out of the quiet time", value));
    end
  endtask

  // MAIN
  task automatic run();
    longint release_ps;
    longint offset_ps;
    longint fine_center_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    void'($value$plusargs("bc_phase_ns=%f", bc_phase_ns));
    half_ps = longint'(period_ns * 500.0);
    period_ps = 2 * half_ps;
    frame_ps = FRAME_WORDS * period_ps;
    $display("nak latency bench, clk %0.3f ns, bc_clk %0.3f ns from %0.3f ns", real'(period_ps) / 1000.0,
             real'(BC_PERIOD_PS) / 1000.0, bc_phase_ns);
    build_tables();
    fork
      begin
        #(WATCHDOG_PS);
        fail($sformatf("watchdog: not finished after %0d ns", WATCHDOG_PS / 1000));
      end
    join_none

    // power-on reset of both domains, then the resync byte that the parser drops
    repeat (10) begin
      @(posedge bc_clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    release_ps = $time;
    @(negedge bc_clk);
    bc_rst_n = 1'b1;
    repeat (4) begin
      @(negedge bc_clk);
    end
    drive_byte(8'h00, 1'b1);
    end_packet();

    // quiet time, then four live frames
    while (live_frames == 0) begin
      @(negedge clk);
      if ($time - release_ps > (FIRST_FRAME_CYCLES + 8) * period_ps) begin
        fail("no frame after the quiet time");
      end
    end
    sof_reference_ps = current_start_ps;
    while (live_frames < 4) begin
      @(negedge clk);
    end

    // every word position at four clk phases
    for (int phase = 0; phase < COARSE_PHASES; phase++) begin
      for (int word = 0; word < FRAME_WORDS; word++) begin
        measure(word * period_ps + (2 * phase + 1) * period_ps / (2 * COARSE_PHASES));
      end
    end
    $display("%0.3f ns: %0d NAKs at %0d phases, worst %0.3f cycles at %s, best %0.3f cycles", real'($time) / 1000.0,
             measured, COARSE_PHASES, real'(worst_ps) / real'(period_ps), place(worst_offset_ps),
             real'(best_ps) / real'(period_ps));

    // fine steps around the worst
    fine_center_ps = worst_offset_ps;
    for (int step = -FINE_STEPS; step <= FINE_STEPS; step++) begin
      offset_ps = fine_center_ps + step * period_ps / FINE_STEPS;
      if (offset_ps < 0) begin
        offset_ps += frame_ps;
      end
      measure(offset_ps);
    end
    $display("%0.3f ns: %0d NAKs in all, worst %0.3f cycles with the first byte at %s of the frame on phy_data",
             real'($time) / 1000.0, measured, real'(worst_ps) / real'(period_ps), place(worst_offset_ps));

    // the last replay must be complete before the verdict
    while (word_count != FRAME_WORDS || !(phy_sof === 1'b1)) begin
      @(negedge clk);
    end
    check_counters();
    if (failed) begin
      return;
    end
    $display("%0d replays matched their live frames, %0d differed, %0d NAKs over %0d cycles",
             matched, mismatched, over_limit, LATENCY_LIMIT);
    $display("FIGURE nak_latency_cycles %0.2f", real'(worst_ps) / real'(period_ps));
    if (mismatched != 0 || over_limit != 0 || matched != measured) begin
      fail($sformatf("%0d of %0d NAKs over the limit, %0d of %0d replays matched", over_limit, measured, matched, measured));
    end else if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    run();
  end

endmodule
