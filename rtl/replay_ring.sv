// Replay ring of the last 16 frames in four banks of two SRAMs.
module replay_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_active,  // a frame slot is running at P4
  input  logic        frame_live,
  input  logic [5:0]  frame_index,
  input  logic [3:0]  frame_slot,
  input  logic [95:0] frame_word,
  output logic [95:0] write_word,    // P5 live word
  output logic [95:0] read_word      // P8 replay word
);

  // P5 ACCESS REGISTERS
  logic [3:0] bank_next;
  logic [3:0] bank_enable;
  logic       write;

  assign bank_next = frame_active ? 4'(1 << frame_slot[3:2]) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      write <= 1'b0;
    end else begin
      bank_enable <= bank_next;
      write <= frame_live;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= frame_word;
  end

  // Each bank has its own row and data registers, placed at its channel, because the two
  // stacks lie some 1,400 um apart. Only the accessed bank's registers are clocked.
  logic [7:0]  row [4];
  logic [95:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_access
    logic        access_clk;
    logic [7:0]  row_held;
    logic [95:0] data_held;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_next[b]),
      .scan_en   (scan_en),
      .gated_clk (access_clk)
    );

    always_ff @(posedge access_clk) begin
      row_held <= {frame_slot[1:0], frame_index};
      data_held <= frame_word;
    end

    assign row[b] = row_held;
    assign bank_data[b] = data_held;
  end

  // MACRO STROBES
  // Scan shift loads random values into bank_enable and write. The strobes are gated with
  // scan_en so that a shift never writes or reads the arrays.
  logic [3:0] bank_access;
  logic       write_access;

  assign bank_access = scan_en ? '0 : bank_enable;
  assign write_access = write && !scan_en;

  // BANKS
  logic [95:0] macro_data [4];
  logic [95:0] captured [4];
  logic [3:0]  read_access;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x48 u_low (
      .clk        (clk),
      .enable     (bank_access[b]),
      .write      (write_access),
      .address    (row[b]),
      .write_data (bank_data[b][47:0]),
      .read_data  (macro_data[b][47:0])
    );

    sram_256x48 u_high (
      .clk        (clk),
      .enable     (bank_access[b]),
      .write      (write_access),
      .address    (row[b]),
      .write_data (bank_data[b][95:48]),
      .read_data  (macro_data[b][95:48])
    );

    // Captured right at the pins, because clock to A_DOUT leaves little of the cycle for
    // wire. The capture clock runs only in the cycle after a read of this bank.
    logic        capture_clk;
    logic [95:0] capture_held;

    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_access[b]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_held <= macro_data[b];
    end

    assign captured[b] = capture_held;
  end

  // READ BANK, P6 AND P7
  logic [3:0] read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= '0;
      read_select <= '0;
    end else begin
      read_access <= write ? '0 : bank_enable;
      read_select <= read_access;
    end
  end

  // P8 BANK MUX
  logic [95:0] selected;

  always_comb begin
    selected = '0;
    for (int b = 0; b < 4; b++) begin
      selected = selected | (captured[b] & {96{read_select[b]}});
    end
  end

  // The bank mux register is clocked while a bank is selected and once more after, to load
  // the zero that the mux gives when none is, so it reads as if clocked every cycle. The first
  // cycle after reset clears it too.
  logic holding;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b1;
    end else begin
      holding <= |read_select;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (holding || |read_select),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= selected;
  end

endmodule
