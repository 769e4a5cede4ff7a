`timescale 1ns/1ps

module csr_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        wr_valid = 1'b0;
  logic [7:0]  wr_addr = 8'h00;
  logic [31:0] wr_data = 32'h0;
  logic [9:0]  events = 10'h000;
  logic [4:0]  st_unacked = 5'd0;
  logic [4:0]  st_queue = 5'd0;
  logic        st_quiet = 1'b0;
  logic [7:0]  st_next_seq = 8'h00;
  logic [7:0]  cfg_fill;
  logic [5:0]  reg_addr = 6'd0;
  logic [31:0] reg_rdata;
  int          failures = 0;

  always #3.75 clk = ~clk;

  csr dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .err_pulse(events[6]),
    .ev_frame_live(events[0]),
    .ev_frame_replay(events[1]),
    .ev_frame_resend(events[2]),
    .ev_ack(events[3]),
    .ev_nak(events[4]),
    .ev_msg_drop(events[5]),
    .ev_fill_word(events[7]),
    .ev_esc_word(events[8]),
    .ev_nak_duplicate(events[9]),
    .st_unacked(st_unacked),
    .st_queue(st_queue),
    .st_quiet(st_quiet),
    .st_next_seq(st_next_seq),
    .cfg_fill(cfg_fill),
    .reg_addr(reg_addr),
    .reg_rdata(reg_rdata)
  );

  // GATED CLOCKS
  // Gate g (0 to 9) clocks the counter at address 4 + g, gate 10 FILL and SCRATCH.
  localparam int GATES = 11;

  logic [GATES-1:0] gate_clock;
  int               gate_edges [GATES];
  int               gate_expected [GATES];

  for (genvar g = 0; g < 9; g++) begin : g_counter_clock
    assign gate_clock[g] = dut.counter[g].counter_clk;
  end
  assign gate_clock[9] = dut.nak_duplicate_clk;
  assign gate_clock[10] = dut.config_clk;

  for (genvar g = 0; g < GATES; g++) begin : g_gate_edges
    always @(posedge gate_clock[g]) gate_edges[g]++;
  end

  function automatic bit gate_enable(input int gate);
    if (gate == 10) begin
      return wr_valid && (wr_addr == 8'h01 || wr_addr == 8'h02);
    end
    return (wr_valid && wr_addr == 8'(gate + 4)) || events[gate];
  endfunction

  // Inputs are stable at the rising edge, and every gated edge has come by the falling one.
  always @(posedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      gate_expected[g] += int'(scan_en || gate_enable(g));
    end
  end

  always @(negedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      if (gate_edges[g] != gate_expected[g]) begin
        $display("FAIL: %0t: gate %0d gave %0d edges, its write or event %0d", $time, g, gate_edges[g], gate_expected[g]);
        failures++;
        gate_edges[g] = gate_expected[g];
      end
    end
  end

  // REFERENCE MODEL
  // Runs from a reset, and predicts reg_rdata after every edge.
  bit          modelling = 1'b0;
  logic [15:0] model_counters [10];
  logic [7:0]  model_fill;
  logic [31:0] model_scratch;
  logic [5:0]  model_address;
  logic [31:0] model_rdata;
  int          model_checks = 0;
  int          write_meets_event = 0;
  int          saturated_events = 0;
  int          increments = 0;

  function automatic logic [31:0] model_read(input logic [5:0] address);
    case (address)
      6'h00: return 32'h4D46_4543;
      6'h01: return {24'h0, model_fill};
      6'h02: return model_scratch;
      6'h03: return {st_next_seq, 7'd0, st_quiet, 3'd0, st_queue, 3'd0, st_unacked};
      default: return (address >= 6'h04 && address <= 6'h0D) ? {16'h0, model_counters[address - 6'h04]} : 32'h0;
    endcase
  endfunction

  task automatic model_start();
    for (int i = 0; i < 10; i++) begin
      model_counters[i] = 16'h0;
    end
    model_fill = 8'h00;
    model_scratch = 32'h0;
    model_address = 6'h00;
    modelling = 1'b1;
  endtask

  always @(posedge clk) begin
    if (modelling) begin
      model_rdata = model_read(model_address);
      for (int i = 0; i < 10; i++) begin
        if (wr_valid && wr_addr == 8'(i + 4)) begin
          model_counters[i] = wr_data[15:0];
          write_meets_event += int'(events[i]);
        end else if (events[i]) begin
          if (model_counters[i] == 16'hFFFF) begin
            saturated_events++;
          end else begin
            model_counters[i]++;
            increments++;
          end
        end
      end
      if (wr_valid && wr_addr == 8'h01) begin
        model_fill = wr_data[7:0];
      end
      if (wr_valid && wr_addr == 8'h02) begin
        model_scratch = wr_data;
      end
      model_address = reg_addr;
    end
  end

  always @(negedge clk) begin
    if (modelling) begin
      model_checks++;
      if (reg_rdata !== model_rdata) begin
        $display("FAIL: %0t: reg_rdata %08h, the model has %08h", $time, reg_rdata, model_rdata);
        failures++;
      end
    end
  end

  // Inputs change after the falling edge, so each is sampled at the next rising edge.
  task automatic write(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_addr = address;
    wr_data = value;
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  // reg_addr is sampled at one edge and reg_rdata is checked after the next.
  task automatic check_read(input logic [5:0] address, input logic [31:0] value);
    @(negedge clk);
    reg_addr = address;
    @(negedge clk);
    @(negedge clk);
    if (reg_rdata !== value) begin
      $display("FAIL: register %02h reads %08h, expected %08h", address, reg_rdata, value);
      failures++;
    end
  endtask

  task automatic pulse(input int index, input int count);
    repeat (count) begin
      @(negedge clk);
      events[index] = 1'b1;
    end
    @(negedge clk);
    events[index] = 1'b0;
  endtask

  initial begin
    // IN RESET
    reg_addr = 6'h00;
    repeat (4) @(negedge clk);
    if (reg_rdata !== 32'h0 || cfg_fill !== 8'h00) begin
      $display("FAIL: reg_rdata %08h cfg_fill %02h in reset", reg_rdata, cfg_fill);
      failures++;
    end

    // FIRST CYCLE AFTER RESET: ID READ AND A WRITE
    @(negedge clk);
    rst_n = 1'b1;
    wr_valid = 1'b1;
    wr_addr = 8'h02;
    wr_data = 32'hCAFE_F00D;
    @(negedge clk);
    wr_valid = 1'b0;
    @(negedge clk);
    if (reg_rdata !== 32'h4D46_4543) begin
      $display("FAIL: ID reads %08h in the second cycle after reset", reg_rdata);
      failures++;
    end
    check_read(6'h02, 32'hCAFE_F00D);

    // RESET VALUES
    check_read(6'h01, 32'h0);
    for (int address = 4; address <= 13; address++) begin
      check_read(6'(address), 32'h0);
    end

    // CONFIGURATION
    write(8'h01, 32'hFFFF_FF5C);
    check_read(6'h01, 32'h0000_005C);
    if (cfg_fill !== 8'h5C) begin
      $display("FAIL: cfg_fill %02h", cfg_fill);
      failures++;
    end
    write(8'h02, 32'h1234_5678);
    check_read(6'h02, 32'h1234_5678);

    // IGNORED WRITES
    write(8'h00, 32'hFFFF_FFFF);
    write(8'h03, 32'hFFFF_FFFF);
    write(8'h0E, 32'hFFFF_FFFF);
    write(8'h20, 32'hFFFF_FFFF);
    write(8'h4D, 32'h0000_1234);
    write(8'h41, 32'h0000_00AA);
    write(8'h42, 32'hAAAA_AAAA);
    write(8'h44, 32'h0000_7777);
    write(8'hC2, 32'hAAAA_AAAA);
    check_read(6'h00, 32'h4D46_4543);
    check_read(6'h01, 32'h0000_005C);
    check_read(6'h02, 32'h1234_5678);
    check_read(6'h04, 32'h0);
    check_read(6'h20, 32'h0);
    check_read(6'h0D, 32'h0);
    check_read(6'h0E, 32'h0);
    check_read(6'h0F, 32'h0);
    check_read(6'h3F, 32'h0);

    // STATUS
    st_unacked = 5'd16;
    st_queue = 5'd9;
    st_quiet = 1'b1;
    st_next_seq = 8'hA7;
    check_read(6'h03, 32'hA701_0910);
    st_unacked = 5'd1;
    st_queue = 5'd16;
    st_quiet = 1'b0;
    st_next_seq = 8'h01;
    check_read(6'h03, 32'h0100_1001);

    // EACH EVENT COUNTS IN ITS OWN REGISTER
    for (int index = 0; index < 10; index++) begin
      pulse(index, index + 1);
    end
    for (int index = 0; index < 10; index++) begin
      check_read(6'(index + 4), 32'(index + 1));
    end
    check_read(6'h0E, 32'h0);

    // SATURATION AND WRITES
    write(8'h07, 32'hFFFF_FFFD);
    check_read(6'h07, 32'h0000_FFFD);
    pulse(3, 5);
    check_read(6'h07, 32'h0000_FFFF);
    write(8'h07, 32'h0000_0000);
    check_read(6'h07, 32'h0);

    // WRITE WINS OVER AN INCREMENT IN THE SAME CYCLE
    @(negedge clk);
    events[5] = 1'b1;
    wr_valid = 1'b1;
    wr_addr = 8'h09;
    wr_data = 32'h0000_1000;
    @(negedge clk);
    wr_valid = 1'b0;
    @(negedge clk);
    events[5] = 1'b0;
    check_read(6'h09, 32'h0000_1001);

    // NAK_DUPLICATE WRITES AND SATURATION
    @(negedge clk);
    events[9] = 1'b1;
    wr_valid = 1'b1;
    wr_addr = 8'h0D;
    wr_data = 32'hFFFF_2000;
    @(negedge clk);
    wr_valid = 1'b0;
    events[9] = 1'b0;
    check_read(6'h0D, 32'h0000_2000);
    @(negedge clk);
    events[9] = 1'b1;
    events[8] = 1'b1;
    wr_valid = 1'b1;
    wr_addr = 8'h0C;
    wr_data = 32'h0000_0300;
    @(negedge clk);
    wr_valid = 1'b1;
    wr_addr = 8'h0E;
    @(negedge clk);
    wr_valid = 1'b0;
    events[9] = 1'b0;
    events[8] = 1'b0;
    check_read(6'h0D, 32'h0000_2002);
    check_read(6'h0C, 32'h0000_0301);
    write(8'h0D, 32'h0000_FFFE);
    pulse(9, 3);
    check_read(6'h0D, 32'h0000_FFFF);
    check_read(6'h09, 32'h0000_1001);

    // READ LATENCY: ADDRESS AT ONE EDGE, DATA AT THE NEXT
    check_read(6'h00, 32'h4D46_4543);
    @(negedge clk);
    reg_addr = 6'h02;
    @(negedge clk);
    if (reg_rdata !== 32'h4D46_4543) begin
      $display("FAIL: reg_rdata %08h one edge after the address", reg_rdata);
      failures++;
    end
    @(negedge clk);
    if (reg_rdata !== 32'h1234_5678) begin
      $display("FAIL: reg_rdata %08h two edges after the address", reg_rdata);
      failures++;
    end

    // READ SEES THE VALUE BEFORE A WRITE AT THE SAME EDGE
    @(negedge clk);
    reg_addr = 6'h02;
    @(negedge clk);
    wr_valid = 1'b1;
    wr_addr = 8'h02;
    wr_data = 32'h0BAD_0BAD;
    @(negedge clk);
    wr_valid = 1'b0;
    if (reg_rdata !== 32'h1234_5678) begin
      $display("FAIL: read during a write gives %08h", reg_rdata);
      failures++;
    end
    @(negedge clk);
    if (reg_rdata !== 32'h0BAD_0BAD) begin
      $display("FAIL: read after a write gives %08h", reg_rdata);
      failures++;
    end

    // RESET IN TRAFFIC
    @(negedge clk);
    events = 10'h3FF;
    #1;
    rst_n = 1'b0;
    #1;
    if (reg_rdata !== 32'h0 || cfg_fill !== 8'h00) begin
      $display("FAIL: reg_rdata %08h cfg_fill %02h after reset", reg_rdata, cfg_fill);
      failures++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    events = 10'h000;
    check_read(6'h02, 32'h0);
    check_read(6'h0C, 32'h0);
    check_read(6'h0D, 32'h0);

    // SCAN SHIFT OPENS EVERY GATE AND CHANGES NO REGISTER
    write(8'h01, 32'h0000_00A5);
    write(8'h02, 32'h5555_AAAA);
    write(8'h08, 32'h0000_0042);
    begin
      int start [GATES];
      @(negedge clk);
      start = gate_edges;
      scan_en = 1'b1;
      repeat (16) @(negedge clk);
      scan_en = 1'b0;
      for (int g = 0; g < GATES; g++) begin
        if (gate_edges[g] - start[g] != 16) begin
          $display("FAIL: gate %0d gave %0d edges in 16 shift cycles", g, gate_edges[g] - start[g]);
          failures++;
        end
      end
    end
    check_read(6'h01, 32'h0000_00A5);
    check_read(6'h02, 32'h5555_AAAA);
    check_read(6'h08, 32'h0000_0042);
    check_read(6'h0D, 32'h0);

    // RANDOM WRITES, EVENTS AND READS AGAINST THE MODEL
    // Counter writes favour values near 0xFFFF so that saturation comes often.
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    model_start();
    repeat (4000) begin
      @(negedge clk);
      for (int i = 0; i < 10; i++) begin
        events[i] = ($urandom_range(99) < 30);
      end
      wr_valid = ($urandom_range(99) < 20);
      case ($urandom_range(9))
        0: wr_addr = 8'($urandom_range(255));
        1: wr_addr = 8'($urandom_range(3));
        default: wr_addr = 8'($urandom_range(13, 4));
      endcase
      wr_data = $urandom();
      if ($urandom_range(1)) begin
        wr_data[15:0] = 16'hFFF0 | 16'($urandom_range(15));
      end
      reg_addr = ($urandom_range(7) == 0) ? 6'($urandom_range(63)) : 6'($urandom_range(13));
      st_unacked = 5'($urandom_range(16));
      st_queue = 5'($urandom_range(16));
      st_quiet = 1'($urandom_range(1));
      st_next_seq = 8'($urandom_range(255));
    end
    @(negedge clk);
    events = 10'h000;
    wr_valid = 1'b0;
    @(negedge clk);
    modelling = 1'b0;
    $display("model checks %0d, increments %0d, writes with an event %0d, increments held at 0xFFFF %0d",
             model_checks, increments, write_meets_event, saturated_events);
    if (increments < 1000 || write_meets_event < 100 || saturated_events < 100) begin
      $display("FAIL: the random phase met too few increments, writes with events or saturated counters");
      failures++;
    end

    if (failures == 0) begin
      $display("csr_tb PASS");
    end else begin
      $display("csr_tb FAIL (%0d failures)", failures);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("csr_tb FAIL (watchdog)");
    $finish;
  end

endmodule
