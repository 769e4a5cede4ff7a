// Gearbox that packs 12-byte camera words into the 719 camera bytes of each frame.
module frame_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_active,  // P0
  input  logic        frame_live,
  input  logic [5:0]  frame_index,
  input  logic [7:0]  frame_sequence,
  input  logic [3:0]  frame_slot,
  input  logic        head_valid,    // ingress FIFO head
  input  logic [95:0] head_word,
  output logic        head_pop,
  input  logic [7:0]  fill_byte,
  output logic        active_out,    // P1
  output logic        live_out,
  output logic [5:0]  index_out,
  output logic [3:0]  slot_out,
  output logic [95:0] word_out,
  output logic        fill_event,    // at the edge that inserts the word
  output logic        escape_event
);

  // STATE
  // Bit k of below is set when output byte k comes from the window, so the next
  // 12-byte unit starts at the first clear bit. The window holds those bytes
  // already in their output positions.
  logic [95:0] unit;
  logic        unit_valid;
  logic        unit_special;          // equal to the fill or the escape word of the present FILL
  logic        escape_sent;
  logic [11:0] below;
  logic [95:0] window;

  // STEP CONTROL
  logic step;
  logic first;
  logic last;
  logic need;
  logic escape_now;
  logic take_word;
  logic consume;

  assign step = frame_active && frame_live && (frame_index < 6'd60);
  assign first = (frame_index == 6'd0);
  assign last = (frame_index == 6'd59);
  assign need = step && !below[11];
  assign escape_now = unit_valid && unit_special && !escape_sent;
  assign take_word = unit_valid && !escape_now;
  assign consume = need && take_word;
  assign head_pop = head_valid && (!unit_valid || consume);
  assign fill_event = need && !unit_valid;
  assign escape_event = need && escape_now;

  // SPECIAL WORD MATCH ON THE UNIT
  // The unit is compared with the FILL of the cycle that places it, the same FILL that the escape
  // word's bytes take, so a FILL write while a word waits in the unit decides both alike.
  logic [11:0] byte_fill;
  logic [11:0] byte_escape;

  for (genvar k = 0; k < 12; k++) begin : g_match
    assign byte_fill[k] = (unit[8*k +: 8] == fill_byte);
    assign byte_escape[k] = (unit[8*k +: 8] == ~fill_byte);
  end

  assign unit_special = (&byte_fill) || (&byte_escape);

  // UNIT ROTATED TO THE OFFSET
  logic [11:0] offset;                // one-hot, first byte of the next unit
  logic [95:0] rotated;
  logic [7:0]  pattern;
  logic [95:0] placed;

  assign offset = below ^ {below[10:0], 1'b1};

  always_comb begin
    rotated = '0;
    for (int a = 0; a < 12; a++) begin
      rotated = rotated | ({96{offset[a]}} & ((unit << (8 * a)) | (unit >> (96 - 8 * a))));
    end
  end

  assign pattern = escape_now ? ~fill_byte : fill_byte;

  for (genvar k = 0; k < 12; k++) begin : g_place
    assign placed[8*k +: 8] = take_word ? rotated[8*k +: 8] : pattern;
  end

  // OUTPUT WORD
  logic [95:0] word_next;

  for (genvar k = 0; k < 12; k++) begin : g_word
    if (k == 0) begin : g_sequence
      assign word_next[7:0] = first ? frame_sequence : (below[0] ? window[7:0] : placed[7:0]);
    end else begin : g_camera
      assign word_next[8*k +: 8] = below[k] ? window[8*k +: 8] : placed[8*k +: 8];
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
      escape_sent <= 1'b0;
      below <= 12'd1;
      active_out <= 1'b0;
      live_out <= 1'b0;
    end else begin
      if (head_pop) begin
        unit_valid <= 1'b1;
        escape_sent <= 1'b0;
      end else if (consume) begin
        unit_valid <= 1'b0;
      end else if (need && escape_now) begin
        escape_sent <= 1'b1;
      end
      if (step) begin
        if (below[11]) begin
          below <= '0;
        end else if (last) begin
          below <= {below[10:0], 1'b1};
        end
      end
      active_out <= frame_active;
      live_out <= frame_live;
    end
  end

  logic unit_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (head_pop),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    unit <= head_word;
  end

  always_ff @(posedge clk) begin
    if (need) begin
      window <= last ? {placed[87:0], 8'h00} : placed;
    end
    index_out <= frame_index;
    slot_out <= frame_slot;
    word_out <= word_next;
  end

endmodule
