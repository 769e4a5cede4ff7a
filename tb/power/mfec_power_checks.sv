// Clock gate and SRAM strobe checkers of the power bench, bound into the units.
package mfec_power_pkg;

  localparam int CSR_GATES = 11;        // ten counters by address, then FILL and SCRATCH
  localparam int ERROR_LIMIT = 20;

  int failures = 0;
  int checkers_bound = 0;                // each bound checker counts itself in

  // Edges counted from the start of the simulation
  longint clk_edges = 0;
  longint access_edges [4];
  longint capture_edges [4];
  longint read_edges = 0;
  longint csr_edges [CSR_GATES];
  longint state_edges = 0;
  longint macro_edges = 0;
  longint macro_idle_edges = 0;

  // Processes still run to the end of the time step after $finish, so the report stops at
  // the limit and BENCH FAIL stays the last line.
  function automatic void fail(input string what);
    failures++;
    if (failures > ERROR_LIMIT) begin
      return;
    end
    $display("ERROR: %0t: %s", $realtime, what);
    if (failures == ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

endpackage

// REPLAY RING
// Gate enables follow the P4 inputs: a bank's row and data clock runs at the edge that loads
// its access into P5, its capture clock two edges later for a read, and the bank mux clock
// three and four edges after a read and once after reset. A_MEN is high only on the macros of
// the bank accessed at P5, whose strobes give the kind of access. Idle macros keep the strobes
// of release 1.1, which follow the ring's write flag, and these are not judged.
module ring_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       frame_active,
  input logic       frame_live,
  input logic [3:0] frame_slot,
  input logic [3:0] access_clk,
  input logic [3:0] capture_clk,
  input logic       read_clk,
  input logic [7:0] macro_enable,         // even macros hold bits 47:0, odd ones 95:48
  input logic [7:0] macro_write,
  input logic [7:0] macro_read
);
  import mfec_power_pkg::*;

  initial checkers_bound++;

  longint     access_due [4];
  longint     capture_due [4];
  longint     read_due = 0;
  logic [3:0] reads [4];                 // bank of a read loaded into P5 one to four edges ago
  logic [3:0] accessed = '0;             // bank loaded into P5 at the last edge
  bit         writing = 1'b0;
  bit         first_edge = 1'b1;
  bit         in_reset = 1'b1;

  initial begin
    for (int b = 0; b < 4; b++) begin
      access_due[b] = 0;
      capture_due[b] = 0;
      reads[b] = '0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_count
    always @(posedge access_clk[b]) access_edges[b]++;
    always @(posedge capture_clk[b]) capture_edges[b]++;
  end

  always @(posedge read_clk) read_edges++;

  // rst_n is sampled before the edge, as the unit's registers see it
  always @(posedge clk) begin : expect_edges
    logic [3:0] bank;

    // macro pins of the access at this edge
    for (int m = 0; m < 8; m++) begin
      macro_edges++;
      macro_idle_edges += longint'(!macro_enable[m]);
      if (macro_enable[m] !== (!scan_en && accessed[m/2])) begin
        fail($sformatf("%m: macro %0d has A_MEN %b, its bank's access %b", m, macro_enable[m], accessed[m/2]));
      end else if (macro_enable[m] && (macro_write[m] !== writing || macro_read[m] !== !writing)) begin
        fail($sformatf("%m: macro %0d has A_WEN %b A_REN %b for a %s", m, macro_write[m], macro_read[m],
                       writing ? "write" : "read"));
      end
    end

    bank = 4'(1) << frame_slot[3:2];
    for (int b = 0; b < 4; b++) begin
      access_due[b] += longint'(scan_en || (frame_active && bank[b]));
      capture_due[b] += longint'(scan_en || reads[1][b]);
    end
    in_reset = !rst_n;
    if (rst_n) begin
      read_due += longint'(scan_en || |reads[2] || |reads[3] || first_edge);
      first_edge = 1'b0;
    end
    accessed = (rst_n && frame_active) ? bank : '0;
    writing = rst_n && frame_live;
    if (!rst_n) begin
      reads = '{default: '0};
      first_edge = 1'b1;
    end else begin
      reads[3] = reads[2];
      reads[2] = reads[1];
      reads[1] = reads[0];
      reads[0] = (frame_active && !frame_live) ? bank : '0;
    end
  end

  always @(negedge clk) begin : compare
    for (int b = 0; b < 4; b++) begin
      if (access_edges[b] != access_due[b]) begin
        fail($sformatf("%m: bank %0d row and data clock gave %0d edges, its accesses %0d", b, access_edges[b], access_due[b]));
        access_due[b] = access_edges[b];
      end
      if (capture_edges[b] != capture_due[b]) begin
        fail($sformatf("%m: bank %0d capture clock gave %0d edges, its reads %0d", b, capture_edges[b], capture_due[b]));
        capture_due[b] = capture_edges[b];
      end
    end

    // The bank mux clock in reset is not specified
    if (in_reset) begin
      read_due = read_edges;
    end else if (read_edges != read_due) begin
      fail($sformatf("%m: bank mux clock gave %0d edges, expected %0d", read_edges, read_due));
      read_due = read_edges;
    end
  end

endmodule

// CSR
module csr_gate_check (
  input logic                     clk,
  input logic                     scan_en,
  input logic                     wr_valid,
  input logic [7:0]               wr_addr,
  input logic [9:0]               events,      // by address from FRAMES_LIVE
  input logic [mfec_power_pkg::CSR_GATES-1:0] gate_clock
);
  import mfec_power_pkg::*;

  initial checkers_bound++;

  longint due [CSR_GATES];

  initial begin
    for (int g = 0; g < CSR_GATES; g++) begin
      due[g] = 0;
    end
  end

  for (genvar g = 0; g < CSR_GATES; g++) begin : g_count
    always @(posedge gate_clock[g]) csr_edges[g]++;
  end

  always @(posedge clk) begin
    for (int g = 0; g < 10; g++) begin
      due[g] += longint'(scan_en || (wr_valid && wr_addr == 8'(g + 4)) || events[g]);
    end
    due[10] += longint'(scan_en || (wr_valid && (wr_addr == 8'h01 || wr_addr == 8'h02)));
  end

  always @(negedge clk) begin : compare
    for (int g = 0; g < CSR_GATES; g++) begin
      if (csr_edges[g] != due[g]) begin
        fail($sformatf("%m: gate %0d gave %0d edges, its writes and events %0d", g, csr_edges[g], due[g]));
        due[g] = csr_edges[g];
      end
    end
  end

endmodule

// REPLAY CONTROLLER
// A decision is word 63 from the 20th frame after the reset on.
module ctrl_gate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       msg_valid,
  input logic [5:0] frame_index,
  input logic       ev_frame_live,
  input logic       ev_frame_replay,
  input logic       ev_frame_resend,
  input logic       state_clk
);
  import mfec_power_pkg::*;

  initial checkers_bound++;

  longint due = 0;
  int     frames_since_reset = 0;
  bit     decision;

  always @(posedge state_clk) state_edges++;

  always @(posedge clk) begin : decide
    clk_edges++;
    decision = rst_n && frame_index == 6'd63 && frames_since_reset >= 19;
    if ((ev_frame_live || ev_frame_replay || ev_frame_resend) != decision) begin
      fail($sformatf("%m: decision events %b%b%b at word %0d, %0d frames after reset", ev_frame_resend,
                     ev_frame_replay, ev_frame_live, frame_index, frames_since_reset));
    end
    due += longint'(scan_en || decision || msg_valid);
    if (!rst_n) begin
      frames_since_reset = 0;
    end else if (frame_index == 6'd63) begin
      frames_since_reset++;
    end
  end

  always @(negedge clk) begin : compare
    if (state_edges != due) begin
      fail($sformatf("%m: state clock gave %0d edges, decisions and messages %0d", state_edges, due));
      due = state_edges;
    end
  end

endmodule

// BINDINGS
bind replay_ring ring_gate_check u_power_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .frame_active (frame_active),
  .frame_live   (frame_live),
  .frame_slot   (frame_slot),
  .access_clk   ({g_access[3].access_clk, g_access[2].access_clk, g_access[1].access_clk, g_access[0].access_clk}),
  .capture_clk  ({g_bank[3].capture_clk, g_bank[2].capture_clk, g_bank[1].capture_clk, g_bank[0].capture_clk}),
  .read_clk     (read_clk),
  .macro_enable ({g_bank[3].u_high.u_macro.A_MEN, g_bank[3].u_low.u_macro.A_MEN, g_bank[2].u_high.u_macro.A_MEN,
                  g_bank[2].u_low.u_macro.A_MEN, g_bank[1].u_high.u_macro.A_MEN, g_bank[1].u_low.u_macro.A_MEN,
                  g_bank[0].u_high.u_macro.A_MEN, g_bank[0].u_low.u_macro.A_MEN}),
  .macro_write  ({g_bank[3].u_high.u_macro.A_WEN, g_bank[3].u_low.u_macro.A_WEN, g_bank[2].u_high.u_macro.A_WEN,
                  g_bank[2].u_low.u_macro.A_WEN, g_bank[1].u_high.u_macro.A_WEN, g_bank[1].u_low.u_macro.A_WEN,
                  g_bank[0].u_high.u_macro.A_WEN, g_bank[0].u_low.u_macro.A_WEN}),
  .macro_read   ({g_bank[3].u_high.u_macro.A_REN, g_bank[3].u_low.u_macro.A_REN, g_bank[2].u_high.u_macro.A_REN,
                  g_bank[2].u_low.u_macro.A_REN, g_bank[1].u_high.u_macro.A_REN, g_bank[1].u_low.u_macro.A_REN,
                  g_bank[0].u_high.u_macro.A_REN, g_bank[0].u_low.u_macro.A_REN})
);

bind csr csr_gate_check u_power_check (
  .clk        (clk),
  .scan_en    (scan_en),
  .wr_valid   (wr_valid),
  .wr_addr    (wr_addr),
  .events     ({ev_nak_duplicate, ev_esc_word, ev_fill_word, err_pulse, ev_msg_drop, ev_nak, ev_ack,
                ev_frame_resend, ev_frame_replay, ev_frame_live}),
  .gate_clock ({config_clk, nak_duplicate_clk, counter[8].counter_clk, counter[7].counter_clk,
                counter[6].counter_clk, counter[5].counter_clk, counter[4].counter_clk, counter[3].counter_clk,
                counter[2].counter_clk, counter[1].counter_clk, counter[0].counter_clk})
);

bind replay_ctrl ctrl_gate_check u_power_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .msg_valid       (msg_valid),
  .frame_index     (frame_index),
  .ev_frame_live   (ev_frame_live),
  .ev_frame_replay (ev_frame_replay),
  .ev_frame_resend (ev_frame_resend),
  .state_clk       (state_clk)
);
