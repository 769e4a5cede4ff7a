--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -12,6 +12,7 @@
   input  logic        ev_ack,
   input  logic        ev_nak,
   input  logic        ev_msg_drop,
+  input  logic        ev_nak_duplicate,
   input  logic        ev_fill_word,
   input  logic        ev_esc_word,
   input  logic [4:0]  st_unacked,
@@ -28,6 +29,7 @@
   localparam logic [5:0] ADDR_SCRATCH = 6'h02;
   localparam logic [5:0] ADDR_STATUS = 6'h03;
   localparam logic [5:0] ADDR_COUNTERS = 6'h04;
+  localparam logic [5:0] ADDR_NAK_DUPLICATE = 6'h0D;
   localparam int COUNTERS = 9;
   localparam logic [31:0] ID_VALUE = 32'h4D46_4543;  // "MFEC"
 
@@ -81,6 +83,24 @@
     end
   end
 
+  // DUPLICATE NAK COUNTER
+  // A register of its own after the counter array, so that the array and its register names stay
+  // as they were before this counter was added
+  logic        write_nak_duplicate;
+  logic [15:0] nak_duplicate;
+
+  assign write_nak_duplicate = wr_valid && wr_addr == {2'b00, ADDR_NAK_DUPLICATE};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      nak_duplicate <= 16'h0000;
+    end else if (write_nak_duplicate) begin
+      nak_duplicate <= wr_data[15:0];
+    end else if (ev_nak_duplicate && nak_duplicate != 16'hFFFF) begin
+      nak_duplicate <= nak_duplicate + 16'd1;
+    end
+  end
+
   // READ PORT
   logic [5:0]  read_addr;
   logic [5:0]  read_offset;
@@ -97,6 +117,7 @@
       ADDR_FILL: read_value = {24'h00_0000, cfg_fill};
       ADDR_SCRATCH: read_value = scratch;
       ADDR_STATUS: read_value = {st_next_seq, 7'd0, st_quiet, 3'd0, st_queue, 3'd0, st_unacked};
+      ADDR_NAK_DUPLICATE: read_value = {16'h0000, nak_duplicate};
       default: begin
         if (read_offset < 6'(COUNTERS)) begin
           read_value = {16'h0000, counter_value};
--- a/rtl/mfec.sv
+++ b/rtl/mfec.sv
@@ -111,6 +111,7 @@
   logic       ev_ack;
   logic       ev_nak;
   logic       ev_msg_drop;
+  logic       ev_nak_duplicate;
   logic [4:0] st_unacked;
   logic [4:0] st_queue;
   logic       st_quiet;
@@ -134,6 +135,7 @@
     .ev_ack          (ev_ack),
     .ev_nak          (ev_nak),
     .ev_msg_drop     (ev_msg_drop),
+    .ev_nak_duplicate(ev_nak_duplicate),
     .st_unacked      (st_unacked),
     .st_queue        (st_queue),
     .st_quiet        (st_quiet),
@@ -158,6 +160,7 @@
     .ev_ack          (ev_ack),
     .ev_nak          (ev_nak),
     .ev_msg_drop     (ev_msg_drop),
+    .ev_nak_duplicate(ev_nak_duplicate),
     .ev_fill_word    (fill_event),
     .ev_esc_word     (escape_event),
     .st_unacked      (st_unacked),
--- a/rtl/replay_ctrl.sv
+++ b/rtl/replay_ctrl.sv
@@ -17,6 +17,7 @@
   output logic       ev_ack,
   output logic       ev_nak,
   output logic       ev_msg_drop,
+  output logic       ev_nak_duplicate, // NAK dropped as already queued
   output logic [4:0] st_unacked,
   output logic [4:0] st_queue,
   output logic       st_quiet,
@@ -143,6 +144,7 @@
   assign ev_ack = ack_accepted;
   assign ev_nak = nak_accepted;
   assign ev_msg_drop = (is_ack || is_nak) && !(ack_accepted || nak_accepted);
+  assign ev_nak_duplicate = is_nak && in_window && queued;
 
   // QUEUE UPDATE
   logic [15:0] removed;
