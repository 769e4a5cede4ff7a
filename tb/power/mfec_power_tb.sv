// Power bench of mfec: sustained traffic with ACKs, NAKs and register writes under the gate checkers.
module mfec_power_tb;
  import mfec_tb_pkg::*;
  import mfec_power_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime BC_PERIOD = 26.667;
  localparam realtime WATCHDOG_NS = 150_000.0;
  localparam int LIVE_FRAMES = 120;             // live frames in the measured window
  localparam int NAK_EVERY = 13;                // one live frame in 13 is NAKed instead of ACKed

  realtime period = 7.5;
  realtime bc_phase = 6.1;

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

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("bc_phase_ns=%f", bc_phase));
    fork
      forever begin
        #(period / 2.0);
        clk = ~clk;
      end
      begin
        #(bc_phase);
        forever begin
          bc_clk = 1'b1;
          #(BC_PERIOD / 2.0);
          bc_clk = 1'b0;
          #(BC_PERIOD / 2.0);
        end
      end
    join_none
  end

  // INGRESS, ALWAYS OFFERED
  logic [31:0] source_state = 32'd1;
  bit          source_on = 1'b0;
  int          words_taken = 0;
  logic [95:0] special_words [$];             // offered ahead of the generator

  always @(negedge clk) begin
    if (in_valid && in_ready) begin
      words_taken++;
    end
    if (!in_valid || in_ready) begin
      in_valid = source_on;
      if (special_words.size() > 0) begin
        in_data = special_words.pop_front();
      end else begin
        for (int i = 0; i < 3; i++) begin
          source_state = xorshift_step(source_state);
          in_data[32*i +: 32] = source_state;
        end
      end
    end
  end

  // BACK-CHANNEL REQUESTS
  // One process sends them in order of request.
  typedef struct {
    logic [7:0] bytes [$];
    int         last;
  } packet_t;

  packet_t packets [$];

  function automatic void request(input logic [7:0] bytes [$]);
    packet_t packet;
    packet.bytes = bytes;
    packet.bytes.push_back(crc8(bytes));
    packet.last = bytes.size();
    packets.push_back(packet);
  endfunction

  function automatic void request_write(input logic [7:0] address, input logic [31:0] data);
    request({PACKET_WRITE, address, data[7:0], data[15:8], data[23:16], data[31:24]});
  endfunction

  initial begin
    packet_t packet;
    forever begin
      wait (packets.size() > 0);
      packet = packets.pop_front();
      bc.send(packet.bytes, packet.last);
    end
  end

  // FAR END
  // Frames are taken from phy_sof. Every frame must carry four good codewords, and a frame
  // whose sequence number has come before must equal it bit for bit.
  logic [95:0] frame_words [FRAME_WORDS];
  logic [95:0] sent [256][FRAME_WORDS];
  bit          seen [256];
  int          word_index = -1;
  logic [7:0]  next_live = 8'd0;
  int          live_frames = 0;
  int          repeated_frames = 0;
  int          naks_sent = 0;
  int          duplicates_sent = 0;
  realtime     traffic_start = 0.0;

  function automatic void finish_frame();
    logic [7:0] frame [FRAME_BYTES];
    logic [7:0] message [MESSAGE_SYMBOLS];
    logic [7:0] parity [PARITY_SYMBOLS];
    logic [7:0] seq;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      for (int k = 0; k < WORD_BYTES; k++) begin
        frame[WORD_BYTES*w + k] = frame_words[w][8*k +: 8];
      end
    end
    for (int e = 0; e < 4; e++) begin
      for (int m = 0; m < MESSAGE_SYMBOLS; m++) begin
        message[m] = frame[WORD_BYTES*(m/3) + e + 4*(m%3)];
      end
      rs_parity(message, parity);
      for (int j = 0; j < PARITY_SYMBOLS; j++) begin
        if (frame[WORD_BYTES*(DATA_WORDS + j/3) + e + 4*(j%3)] != parity[j]) begin
          fail($sformatf("frame %0d: parity symbol %0d of codeword %0d is wrong", frame[0], j, e));
        end
      end
    end

    seq = frame[0];
    if (seq == next_live) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        sent[seq][w] = frame_words[w];
      end
      seen[seq] = 1'b1;
      next_live++;
      live_frames++;
      if (live_frames % NAK_EVERY == 5) begin
        request({PACKET_NAK, seq});
        naks_sent++;
        if (live_frames == 5) begin
          request({PACKET_NAK, seq});
          duplicates_sent++;
        end
      end else begin
        request({PACKET_ACK, seq});
      end
    end else if (seen[seq]) begin
      repeated_frames++;
      for (int w = 0; w < FRAME_WORDS; w++) begin
        if (frame_words[w] != sent[seq][w]) begin
          fail($sformatf("repeated frame %0d differs from its live frame at word %0d", seq, w));
        end
      end
      request({PACKET_ACK, seq});
    end else begin
      fail($sformatf("frame %0d is neither the next live frame %0d nor one sent before", seq, next_live));
    end
  endfunction

  always @(negedge clk) begin
    if (phy_sof) begin
      if (word_index >= 0 && word_index != FRAME_WORDS - 1) begin
        fail($sformatf("phy_sof after word %0d", word_index));
      end
      if (word_index < 0) begin
        traffic_start = $realtime;
      end
      word_index = 0;
    end else if (word_index >= 0) begin
      word_index++;
      if (word_index == FRAME_WORDS) begin
        fail("no phy_sof after word 63");
      end
    end
    if (word_index >= 0) begin
      frame_words[word_index] = gray_decode(phy_data);
      if (word_index == FRAME_WORDS - 1) begin
        finish_frame();
      end
    end
  end

  // REGISTER READ, address at one edge and data after the next
  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    @(negedge clk);
    reg_addr = address;
    @(negedge clk);
    @(negedge clk);
    value = reg_rdata;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR: watchdog: run not finished after %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    longint start_clk;
    longint start_access [4];
    longint start_capture [4];
    longint start_read;
    longint start_csr [CSR_GATES];
    longint start_state;
    longint start_macro;
    longint start_idle;
    longint cycles;
    logic [31:0] value;
    string names [CSR_GATES] = '{"FRAMES_LIVE", "FRAMES_REPLAY", "FRAMES_RESEND", "ACKS", "NAKS", "MSG_DROPPED",
                                 "PKT_ERRORS", "FILL_WORDS", "ESC_WORDS", "NAK_DUPLICATE", "FILL and SCRATCH"};

    build_tables();
    $display("clk %0.3f ns, bc_clk %0.3f ns from %0.3f ns", period, BC_PERIOD, bc_phase);

    // POWER-ON
    repeat (40) @(negedge clk);
    bc_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    source_on = 1'b1;

    // The parser drops the first packet after its reset.
    request_write(8'h02, 32'h0000_0000);
    request_write(8'h02, 32'hA5A5_5A5A);

    // FRAMES_REPLAY starts close below the top, so that its count passes 16'hFFDF
    request_write(8'h05, 32'h0000_FFDA);
    wait (word_index >= 0);

    // MEASURED WINDOW
    start_clk = clk_edges;
    for (int b = 0; b < 4; b++) begin
      start_access[b] = access_edges[b];
      start_capture[b] = capture_edges[b];
    end
    start_read = read_edges;
    start_csr = csr_edges;
    start_state = state_edges;
    start_macro = macro_edges;
    start_idle = macro_idle_edges;

    // Register writes, a bad packet and a stale ACK in the traffic
    wait (live_frames == 30);
    request_write(8'h0A, 32'h0000_0100);
    request({PACKET_WRITE, 8'h02, 8'h11});
    request({PACKET_ACK, 8'd200});
    wait (live_frames == 60);
    request_write(8'h01, 32'h0000_0000);
    request_write(8'h04, 32'h0000_1000);

    // An ingress gap brings fill words, and words equal to M and E escape words
    wait (live_frames == 80);
    source_on = 1'b0;
    repeat (200) @(negedge clk);
    special_words = {repeat_byte(8'h00), repeat_byte(8'hFF), repeat_byte(8'h00)};
    source_on = 1'b1;
    wait (live_frames == LIVE_FRAMES);

    // Read at word 20, where every decision counted has put its frame on the pins
    wait (word_index == 20);
    cycles = clk_edges - start_clk;
    read_register(6'h05, value);
    if (value[15:0] != 16'hFFDA + 16'(repeated_frames) || repeated_frames < 6) begin
      fail($sformatf("FRAMES_REPLAY %0d, %0d repeated frames at the pins", value[15:0], repeated_frames));
    end
    read_register(6'h08, value);
    if (value[15:0] != 16'(naks_sent)) begin
      fail($sformatf("NAKS %0d, %0d NAKs sent", value[15:0], naks_sent));
    end
    read_register(6'h0A, value);
    if (value[15:0] != 16'h0101) begin
      fail($sformatf("PKT_ERRORS %04h, expected 0101", value[15:0]));
    end
    read_register(6'h09, value);
    if (value[15:0] == 16'h0) begin
      fail("MSG_DROPPED did not count the stale ACK");
    end
    read_register(6'h0D, value);
    if (value[15:0] != 16'(duplicates_sent)) begin
      fail($sformatf("NAK_DUPLICATE %0d, %0d duplicate NAKs sent", value[15:0], duplicates_sent));
    end
    read_register(6'h0C, value);
    if (value[15:0] != 16'd3) begin
      fail($sformatf("ESC_WORDS %0d, expected 3", value[15:0]));
    end
    read_register(6'h0B, value);
    if (value[15:0] == 16'd0) begin
      fail("FILL_WORDS did not count the ingress gap");
    end
    read_register(6'h02, value);
    if (value != 32'hA5A5_5A5A) begin
      fail($sformatf("SCRATCH %08h", value));
    end

    $display("%0d clk edges from %0.1f ns, %0d live and %0d repeated frames, %0d NAKs and %0d duplicates, %0d camera words",
             cycles, traffic_start, live_frames, repeated_frames, naks_sent, duplicates_sent, words_taken);
    for (int b = 0; b < 4; b++) begin
      $display("replay_ring bank %0d: row and data %0d edges, capture %0d edges", b,
               access_edges[b] - start_access[b], capture_edges[b] - start_capture[b]);
    end
    $display("replay_ring bank mux: %0d edges", read_edges - start_read);
    for (int g = 0; g < CSR_GATES; g++) begin
      $display("csr %s: %0d edges", names[g], csr_edges[g] - start_csr[g]);
    end
    $display("replay_ctrl state: %0d edges", state_edges - start_state);
    $display("SRAM: %0d of %0d macro edges idle", macro_idle_edges - start_idle, macro_edges - start_macro);

    // The workload must have opened every kind of gate, and left each shut most of the time.
    // The sign-off's mutant run reads the design flat, where no unit is left to bind the
    // checkers into. The run then checks the traffic alone and says so.
    if (checkers_bound == 0) begin
      $display("NOTE: no gate checker is bound, since the design as read has no units; gate checks not run");
    end else if (checkers_bound != 3) begin
      fail($sformatf("%0d of the 3 gate checkers are bound", checkers_bound));
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (access_edges[b] == start_access[b] || capture_edges[b] == start_capture[b]) begin
          fail($sformatf("bank %0d gates never opened", b));
        end
      end
      if (read_edges == start_read || state_edges == start_state || state_edges - start_state > cycles / 4) begin
        fail("bank mux or state gate never opened, or the state gate was open in over a quarter of the cycles");
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
