// Muskingum-FEC, the Reed-Solomon encoder and replay transmitter of the camera link.
module mfec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_clk,
  input  logic         bc_rst_n,
  input  logic         in_valid,
  input  logic [95:0]  in_data,
  output logic         in_ready,
  input  logic [103:0] vbus_in,
  output logic [103:0] vbus_out,
  output logic [95:0]  phy_data,
  output logic         phy_sof,
  input  logic         bc_valid,
  input  logic         bc_last,
  input  logic [7:0]   bc_data,
  input  logic [5:0]   reg_addr,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int FIFO_DEPTH = 20;          // largest allowed, nearest the planned size
  localparam logic [1:0] TYPE_WRITE = 2'd2;
  localparam logic [1:0] TYPE_ERROR = 2'd3;

  // Chains are stitched by the flow, which drives these from the last flops.
  assign scan_out = '0;

  // RESETS
  logic reset_n;
  logic bc_reset_n;

  reset_sync u_reset (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n_pin (rst_n),
    .rst_n     (reset_n)
  );

  reset_sync u_bc_reset (
    .clk       (bc_clk),
    .scan_mode (scan_mode),
    .rst_n_pin (bc_rst_n),
    .rst_n     (bc_reset_n)
  );

  // VIDEO BUS
  vbus_pipe u_vbus (
    .clk      (clk),
    .vbus_in  (vbus_in),
    .vbus_out (vbus_out)
  );

  // BACK CHANNEL
  logic        clk_in_reset;
  logic        push;
  logic [1:0]  push_type;
  logic [7:0]  push_field;
  logic [31:0] push_data;
  logic        msg_valid;
  logic [1:0]  msg_type;
  logic [7:0]  msg_field;
  logic [15:0] msg_slot;
  logic [31:0] msg_data;

  bc_parser u_parser (
    .bc_clk       (bc_clk),
    .bc_rst_n     (bc_reset_n),
    .bc_valid     (bc_valid),
    .bc_last      (bc_last),
    .bc_data      (bc_data),
    .clk_in_reset (clk_in_reset),
    .push         (push),
    .push_type    (push_type),
    .push_field   (push_field),
    .push_data    (push_data)
  );

  // Every message is taken in the cycle it reaches the head.
  bc_msg_fifo u_messages (
    .bc_clk       (bc_clk),
    .bc_rst_n     (bc_reset_n),
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_mode    (scan_mode),
    .push         (push),
    .push_type    (push_type),
    .push_field   (push_field),
    .push_data    (push_data),
    .clk_in_reset (clk_in_reset),
    .msg_valid    (msg_valid),
    .msg_type     (msg_type),
    .msg_field    (msg_field),
    .msg_slot     (msg_slot),
    .msg_data     (msg_data),
    .msg_pop      (msg_valid)
  );

  // FRAME SCHEDULER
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

  replay_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .msg_valid       (msg_valid),
    .msg_type        (msg_type),
    .msg_field       (msg_field),
    .msg_slot        (msg_slot),
    .frame_active    (frame_active),
    .frame_live      (frame_live),
    .frame_index     (frame_index),
    .frame_sequence  (frame_sequence),
    .frame_slot      (frame_slot),
    .ev_frame_live   (ev_frame_live),
    .ev_frame_replay (ev_frame_replay),
    .ev_frame_resend (ev_frame_resend),
    .ev_ack          (ev_ack),
    .ev_nak          (ev_nak),
    .ev_msg_drop     (ev_msg_drop),
    .ev_nak_duplicate(ev_nak_duplicate),
    .st_unacked      (st_unacked),
    .st_queue        (st_queue),
    .st_quiet        (st_quiet),
    .st_next_seq     (st_next_seq)
  );

  // REGISTERS
  logic [7:0] fill_byte;
  logic       fill_event;
  logic       escape_event;

  csr u_csr (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .wr_valid        (msg_valid && msg_type == TYPE_WRITE),
    .wr_addr         (msg_field),
    .wr_data         (msg_data),
    .err_pulse       (msg_valid && msg_type == TYPE_ERROR),
    .ev_frame_live   (ev_frame_live),
    .ev_frame_replay (ev_frame_replay),
    .ev_frame_resend (ev_frame_resend),
    .ev_ack          (ev_ack),
    .ev_nak          (ev_nak),
    .ev_msg_drop     (ev_msg_drop),
    .ev_nak_duplicate(ev_nak_duplicate),
    .ev_fill_word    (fill_event),
    .ev_esc_word     (escape_event),
    .st_unacked      (st_unacked),
    .st_queue        (st_queue),
    .st_quiet        (st_quiet),
    .st_next_seq     (st_next_seq),
    .cfg_fill        (fill_byte),
    .reg_addr        (reg_addr),
    .reg_rdata       (reg_rdata)
  );

  // INGRESS, P0
  logic        head_valid;
  logic [95:0] head_word;
  logic        head_pop;

  ingress_fifo #(
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .head_valid (head_valid),
    .head_word  (head_word),
    .head_pop   (head_pop)
  );

  // GEARBOX, P1
  logic        geared_active;
  logic        geared_live;
  logic [5:0]  geared_index;
  logic [3:0]  geared_slot;
  logic [95:0] geared_word;

  frame_gearbox u_gearbox (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .frame_active   (frame_active),
    .frame_live     (frame_live),
    .frame_index    (frame_index),
    .frame_sequence (frame_sequence),
    .frame_slot     (frame_slot),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_pop       (head_pop),
    .fill_byte      (fill_byte),
    .active_out     (geared_active),
    .live_out       (geared_live),
    .index_out      (geared_index),
    .slot_out       (geared_slot),
    .word_out       (geared_word),
    .fill_event     (fill_event),
    .escape_event   (escape_event)
  );

  // SCRAMBLER, P2
  logic        scrambled_active;
  logic        scrambled_live;
  logic [5:0]  scrambled_index;
  logic [3:0]  scrambled_slot;
  logic [95:0] scrambled_word;

  frame_scrambler u_scrambler (
    .clk        (clk),
    .rst_n      (reset_n),
    .active_in  (geared_active),
    .live_in    (geared_live),
    .index_in   (geared_index),
    .slot_in    (geared_slot),
    .word_in    (geared_word),
    .active_out (scrambled_active),
    .live_out   (scrambled_live),
    .index_out  (scrambled_index),
    .slot_out   (scrambled_slot),
    .word_out   (scrambled_word)
  );

  // ENCODERS AND FRAME WORD, P3 AND P4
  logic             encode_next;
  logic             first_next;
  logic [3:0][23:0] symbols;
  logic [3:0][95:0] parity;
  logic             frame_word_active;
  logic             frame_word_live;
  logic [5:0]       frame_word_index;
  logic [3:0]       frame_word_slot;
  logic [95:0]      frame_word;

  frame_assembler u_assembler (
    .clk         (clk),
    .rst_n       (reset_n),
    .active_next (geared_active),
    .live_next   (geared_live),
    .index_next  (geared_index),
    .encode_next (encode_next),
    .first_next  (first_next),
    .active_in   (scrambled_active),
    .live_in     (scrambled_live),
    .index_in    (scrambled_index),
    .slot_in     (scrambled_slot),
    .word_in     (scrambled_word),
    .symbols     (symbols),
    .parity      (parity),
    .active_out  (frame_word_active),
    .live_out    (frame_word_live),
    .index_out   (frame_word_index),
    .slot_out    (frame_word_slot),
    .word_out    (frame_word)
  );

  rs_encoder u_enc0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .encode_next (encode_next),
    .first_next  (first_next),
    .symbols     (symbols[0]),
    .parity      (parity[0])
  );

  rs_encoder u_enc1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .encode_next (encode_next),
    .first_next  (first_next),
    .symbols     (symbols[1]),
    .parity      (parity[1])
  );

  rs_encoder u_enc2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .encode_next (encode_next),
    .first_next  (first_next),
    .symbols     (symbols[2]),
    .parity      (parity[2])
  );

  rs_encoder u_enc3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .encode_next (encode_next),
    .first_next  (first_next),
    .symbols     (symbols[3]),
    .parity      (parity[3])
  );

  // REPLAY RING, P5 TO P8
  logic [95:0] write_word;
  logic [95:0] read_word;

  replay_ring u_ring (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .frame_active (frame_word_active),
    .frame_live   (frame_word_live),
    .frame_index  (frame_word_index),
    .frame_slot   (frame_word_slot),
    .frame_word   (frame_word),
    .write_word   (write_word),
    .read_word    (read_word)
  );

  // OUTPUT, P9
  output_merge u_merge (
    .clk         (clk),
    .rst_n       (reset_n),
    .active_in   (frame_word_active),
    .live_in     (frame_word_live),
    .index_in    (frame_word_index),
    .live_word   (write_word),
    .replay_word (read_word),
    .phy_data    (phy_data),
    .phy_sof     (phy_sof)
  );

endmodule
