// First camera word after a restart of mfec, placed under a FILL written in the quiet time.
module mfec_fill_tb;
  import mfec_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint BC_HIGH_PS = 13333;
  localparam longint BC_LOW_PS = 13334;
  localparam int RESET_CYCLES = 16;            // rst_n low
  localparam int QUIET_CYCLES = 1280;
  localparam int FIRST_FRAME_CYCLES = 1289;    // word 0 of sequence 0 after edge R + 1289
  localparam int WRITE_CYCLES = 280;           // the WRITE of FILL starts at edge R + 280
  localparam int FILL_DEADLINE = QUIET_CYCLES - 2 * FRAME_WORDS;
  localparam logic [7:0] NEW_FILL = 8'h5B;
  localparam longint WATCHDOG_PS = 200_000_000;

  // OPTIONS
  real    period_ns = 7.5;
  real    bc_phase_ns = 0.9;
  longint half_ps;
  longint period_ps;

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

  bc_driver bc (
    .bc_clk   (bc_clk),
    .bc_valid (bc_valid),
    .bc_last  (bc_last),
    .bc_data  (bc_data)
  );

  // VERDICT
  // A fault in the timing of the restart ends the run at once. A wrong frame 0 or register value
  // is counted and the run goes on, so that every restart is judged.
  bit failed = 1'b0;
  int misses = 0;

  function automatic void fail(input string reason);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("ERROR: %0.3f ns: %s", real'($time) / 1000.0, reason);
    $display("BENCH FAIL fill restart");
    $finish;
  endfunction

  function automatic void miss(input string reason);
    $display("ERROR: %0.3f ns: %s", real'($time) / 1000.0, reason);
    misses++;
  endfunction

  // CLOCKS
  initial begin
    wait (half_ps > 0);
    forever begin
      #(half_ps);
      clk = ~clk;
    end
  end

  initial begin
    wait (half_ps > 0);
    #(longint'(bc_phase_ns * 1000.0));
    forever begin
      bc_clk = 1'b1;
      #(BC_HIGH_PS);
      bc_clk = 1'b0;
      #(BC_LOW_PS);
    end
  end

  // EDGES AND RESET
  // The falling edge numbered n follows clk edge n. R is the edge at which the clk domain
  // leaves reset, two edges after rst_n rises.
  int   cycle = 0;
  int   reset_from = 2;            // first edge in reset
  int   reset_edge = -1;           // R, unknown while rst_n is low
  event tick;

  // CAMERA SOURCE
  // Always valid; a word stays on in_data until the edge that takes it
  logic [31:0] source_state = 32'h2468_ACE1;
  bit          taken_next = 1'b0;
  logic [95:0] taken [$];          // since the last release
  int          first_taken = -1;   // edge that took taken[0]
  logic [95:0] planted;
  bit          plant = 1'b0;

  function automatic logic [95:0] source_word();
    logic [95:0] word;
    for (int part = 0; part < 3; part++) begin
      source_state = xorshift_step(source_state);
      word[32*part +: 32] = source_state;
    end
    return word;
  endfunction

  function automatic void drive_source();
    if (in_valid && taken_next) begin
      if (taken.size() == 0) begin
        first_taken = cycle;
      end
      taken.push_back(in_data);
    end
    if (taken_next || !in_valid) begin
      in_data = source_word();
    end

    // Nothing is taken at the next edge while in_ready is 0, so the word on offer can be swapped.
    if (plant && in_ready === 1'b0) begin
      in_data = planted;
      plant = 1'b0;
    end
    in_valid = 1'b1;
    taken_next = in_ready;
  endfunction

  // OUTPUTS IN RESET
  function automatic void check_reset_outputs();
    if (cycle >= reset_from && (reset_edge < 0 || cycle <= reset_edge)) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready is not 0 in reset");
      end
      if (phy_sof !== 1'b0 || phy_data !== '0) begin
        fail("phy_data or phy_sof is not 0 in reset");
      end
      if (reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata is %08h in reset", reg_rdata));
      end
    end
    if (reset_edge >= 0 && cycle == reset_edge + 1) begin
      if (in_ready !== 1'b1) begin
        fail("in_ready did not rise at edge R+1");
      end
      if (reg_rdata !== ID_VALUE) begin
        fail($sformatf("reg_rdata is %08h at edge R+1, expected ID", reg_rdata));
      end
    end
  endfunction

  // FILL IN THE QUIET TIME
  // reg_addr holds FILL from before the reset, so from edge R+2 on reg_rdata shows FILL as it
  // stood after the edge before. It must read the reset value 0x00 until the write, then 0x5B.
  bit fill_watch = 1'b0;
  int fill_edge = -1;              // edge at which FILL took the new value

  function automatic void watch_fill();
    if (!fill_watch || cycle < reset_edge + 2) begin
      return;
    end
    if (reg_rdata === {24'h0, NEW_FILL}) begin
      if (fill_edge < 0) begin
        fill_edge = cycle - 1;
      end
    end else if (fill_edge >= 0 || reg_rdata !== 32'h0) begin
      fail($sformatf("FILL reads %08h after edge R+%0d", reg_rdata, cycle - 1 - reset_edge));
    end
  endfunction

  // FAR END
  // Frame 0 after each release, taken from phy_sof at the falling edge after the edge that put
  // each word out
  bit          frame_armed = 1'b0;
  bit          frame_done = 1'b0;
  int          frame_count = 0;
  logic [95:0] frame [FRAME_WORDS];

  function automatic void monitor_phy();
    if (!frame_armed || reset_edge < 0 || cycle <= reset_edge) begin
      return;
    end
    if (frame_count == 0) begin
      if (phy_sof === 1'b1) begin
        if (cycle != reset_edge + FIRST_FRAME_CYCLES) begin
          fail($sformatf("frame 0 starts after edge R+%0d, expected R+%0d", cycle - reset_edge, FIRST_FRAME_CYCLES));
        end
        frame[0] = gray_decode(phy_data);
        frame_count = 1;
      end else if (cycle <= reset_edge + QUIET_CYCLES && phy_data !== '0) begin
        fail($sformatf("phy_data is %024h after edge R+%0d, in the quiet time", phy_data, cycle - reset_edge));
      end else if (cycle >= reset_edge + FIRST_FRAME_CYCLES) begin
        fail($sformatf("no phy_sof after edge R+%0d", cycle - reset_edge));
      end
    end else begin
      if (phy_sof !== 1'b0) begin
        fail($sformatf("phy_sof at word %0d of frame 0", frame_count));
      end
      frame[frame_count] = gray_decode(phy_data);
      frame_count++;
      if (frame_count == FRAME_WORDS) begin
        frame_armed = 1'b0;
        frame_done = 1'b1;
      end
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    check_reset_outputs();
    watch_fill();
    monitor_phy();
    drive_source();
    vbus_in = {$urandom, $urandom, $urandom, 8'($urandom)};
    -> tick;
  end

  task automatic wait_edge(input int target);
    while (cycle < target) begin
      @(tick);
    end
  endtask

  // FRAME 0 CHECK
  // The payload of frame 0 must be the camera words in the order taken, with an E ahead of the
  // first word exactly when escaped is set. Word 0 and word 1 are judged on their own.
  task automatic check_frame(input string name, input bit escaped, output logic [95:0] payload [2]);
    logic [7:0]  bytes [FRAME_BYTES];
    logic [7:0]  message [MESSAGE_SYMBOLS];
    logic [7:0]  parity [PARITY_SYMBOLS];
    logic [7:0]  stream [PAYLOAD_BYTES];
    logic [7:0]  expected [$];
    logic [95:0] expected_word [2];
    int          differing;
    int          first_differing;

    for (int w = 0; w < FRAME_WORDS; w++) begin
      for (int k = 0; k < WORD_BYTES; k++) begin
        bytes[WORD_BYTES*w + k] = frame[w][8*k +: 8];
      end
    end
    if (bytes[0] !== 8'h00) begin
      miss($sformatf("%s: frame 0 has sequence number %0d", name, bytes[0]));
    end

    // four codewords
    for (int e = 0; e < 4; e++) begin
      for (int m = 0; m < MESSAGE_SYMBOLS; m++) begin
        message[m] = bytes[WORD_BYTES*(m/3) + e + 4*(m%3)];
      end
      rs_parity(message, parity);
      for (int j = 0; j < PARITY_SYMBOLS; j++) begin
        if (bytes[WORD_BYTES*(DATA_WORDS + j/3) + e + 4*(j%3)] !== parity[j]) begin
          miss($sformatf("%s: frame 0 parity symbol %0d of codeword %0d is %02h, expected %02h", name, j, e,
                         bytes[WORD_BYTES*(DATA_WORDS + j/3) + e + 4*(j%3)], parity[j]));
        end
      end
    end

    // descrambled payload against the words taken
    for (int i = 1; i <= PAYLOAD_BYTES; i++) begin
      stream[i-1] = bytes[i] ^ prbs[i-1];
    end
    if (escaped) begin
      for (int k = 0; k < WORD_BYTES; k++) begin
        expected.push_back(~NEW_FILL);
      end
    end
    foreach (taken[i]) begin
      for (int k = 0; k < WORD_BYTES; k++) begin
        expected.push_back(taken[i][8*k +: 8]);
      end
    end
    if (expected.size() < PAYLOAD_BYTES) begin
      fail($sformatf("%s: only %0d camera words taken by the end of frame 0", name, taken.size()));
    end
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < WORD_BYTES; k++) begin
        payload[w][8*k +: 8] = stream[WORD_BYTES*w + k];
        expected_word[w][8*k +: 8] = expected[WORD_BYTES*w + k];
      end
      if (payload[w] !== expected_word[w]) begin
        miss($sformatf("%s: payload word %0d of frame 0 is %024h, expected %024h", name, w, payload[w], expected_word[w]));
      end
    end
    differing = 0;
    first_differing = -1;
    for (int i = 2 * WORD_BYTES; i < PAYLOAD_BYTES; i++) begin
      if (stream[i] !== expected[i]) begin
        if (first_differing < 0) begin
          first_differing = i;
        end
        differing++;
      end
    end
    if (differing != 0) begin
      miss($sformatf("%s: %0d later payload bytes of frame 0 differ from the words taken, first byte %0d", name,
                     differing, first_differing + 1));
    end
  endtask

  // REGISTER READS
  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    @(tick);
    reg_addr = address;
    repeat (2) begin
      @(tick);
    end
    value = reg_rdata;
  endtask

  task automatic expect_register(input string name, input logic [5:0] address, input string register,
                                 input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      miss($sformatf("%s: %s reads %0d, expected %0d", name, register, value, expected));
    end
  endtask

  // RESETS
  task automatic release_clk_reset();
    @(tick);
    rst_n = 1'b1;
    reset_edge = cycle + 2;
    taken.delete();
    first_taken = -1;
    fill_edge = -1;
    frame_count = 0;
    frame_done = 1'b0;
    frame_armed = 1'b1;
  endtask

  // rst_n alone, low for 16 cycles with words offered throughout. The first word taken after
  // R is planted in reset and waits in the block while FILL is written.
  task automatic restart(input string name, input logic [95:0] word);
    bit          escaped;
    logic [7:0]  bytes [$];
    logic [95:0] payload [2];
    int          fall;
    string       verdict;
    escaped = (word == repeat_byte(NEW_FILL)) || (word == repeat_byte(~NEW_FILL));

    @(tick);
    reg_addr = REG_FILL;
    @(tick);
    rst_n = 1'b0;
    fall = cycle;
    reset_from = cycle + 2;
    reset_edge = -1;
    wait_edge(reset_from + 1);
    planted = word;
    plant = 1'b1;
    wait_edge(fall + RESET_CYCLES - 1);
    release_clk_reset();

    wait_edge(reset_edge + 4);
    if (first_taken != reset_edge + 2 || taken.size() == 0 || taken[0] !== word) begin
      fail($sformatf("%s: the first word after the restart was not %024h taken at edge R+2", name, word));
    end

    // FILL written in the quiet time
    fill_watch = 1'b1;
    wait_edge(reset_edge + WRITE_CYCLES);
    bytes = {PACKET_WRITE, 8'(REG_FILL), NEW_FILL, 8'h00, 8'h00, 8'h00};
    bytes.push_back(crc8(bytes));
    bc.send(bytes, 6);
    while (fill_edge < 0) begin
      @(tick);
      if (cycle > reset_edge + FILL_DEADLINE) begin
        fail($sformatf("%s: FILL still 0x00 after edge R+%0d", name, FILL_DEADLINE));
      end
    end
    fill_watch = 1'b0;
    expect_register(name, REG_ESC_WORDS, "ESC_WORDS in the quiet time", 32'd0);

    // frame 0 through the far end
    while (!frame_done) begin
      @(tick);
    end
    check_frame(name, escaped, payload);
    expect_register(name, REG_ESC_WORDS, "ESC_WORDS after frame 0", 32'(escaped));
    expect_register(name, REG_FILL_WORDS, "FILL_WORDS after frame 0", 32'd0);
    expect_register(name, REG_FILL, "FILL after frame 0", {24'h0, NEW_FILL});
    verdict = escaped ? "escape expected" : "no escape expected";
    $display("%0.3f ns: %s first, FILL 0x%02h from edge R+%0d, frame 0 word 0 %024h, word 1 %024h, %s", real'($time) / 1000.0,
             name, NEW_FILL, fill_edge - reset_edge, payload[0], payload[1], verdict);
  endtask

  // MAIN
  task automatic run();
    logic [7:0]  bytes [$];
    logic [95:0] payload [2];
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    void'($value$plusargs("bc_phase_ns=%f", bc_phase_ns));
    half_ps = longint'(period_ns * 500.0);
    period_ps = 2 * half_ps;
    $display("fill restart bench, clk %0.3f ns, bc_clk %0.3f ns from %0.3f ns", real'(period_ps) / 1000.0,
             real'(BC_HIGH_PS + BC_LOW_PS) / 1000.0, bc_phase_ns);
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
    release_clk_reset();
    @(negedge bc_clk);
    bc_rst_n = 1'b1;
    repeat (4) begin
      @(negedge bc_clk);
    end
    bytes.push_back(8'h00);
    bc.send(bytes, 0);

    // frame 0 after power-on, FILL 0x00 throughout
    while (!frame_done) begin
      @(tick);
    end
    check_frame("power-on", 1'b0, payload);
    expect_register("power-on", REG_ESC_WORDS, "ESC_WORDS after frame 0", 32'd0);

    // the new M, the new E, the old M and the old E of FILL 0x5B
    wait_edge(cycle + 2 * FRAME_WORDS);
    restart("new M", repeat_byte(NEW_FILL));
    wait_edge(cycle + 2 * FRAME_WORDS + 23);
    restart("new E", repeat_byte(~NEW_FILL));
    wait_edge(cycle + 2 * FRAME_WORDS + 46);
    restart("old M", repeat_byte(8'h00));
    wait_edge(cycle + 2 * FRAME_WORDS + 5);
    restart("old E", repeat_byte(8'hFF));

    if (misses != 0) begin
      fail($sformatf("%0d checks of frame 0 and the registers failed over four restarts", misses));
    end else begin
      $display("four restarts, each first word placed under FILL 0x%02h", NEW_FILL);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    run();
  end

endmodule
