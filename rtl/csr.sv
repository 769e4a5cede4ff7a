// Control and status registers with the management read port.
module csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        err_pulse,
  input  logic        ev_frame_live,
  input  logic        ev_frame_replay,
  input  logic        ev_frame_resend,
  input  logic        ev_ack,
  input  logic        ev_nak,
  input  logic        ev_msg_drop,
  input  logic        ev_nak_duplicate,
  input  logic        ev_fill_word,
  input  logic        ev_esc_word,
  input  logic [4:0]  st_unacked,
  input  logic [4:0]  st_queue,
  input  logic        st_quiet,
  input  logic [7:0]  st_next_seq,
  output logic [7:0]  cfg_fill,
  input  logic [5:0]  reg_addr,
  output logic [31:0] reg_rdata
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_FILL = 6'h01;
  localparam logic [5:0] ADDR_SCRATCH = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_COUNTERS = 6'h04;
  localparam logic [5:0] ADDR_NAK_DUPLICATE = 6'h0D;
  localparam int COUNTERS = 9;
  localparam logic [31:0] ID_VALUE = 32'h4D46_4543;  // "MFEC"

  // WRITE DECODE
  logic       write_fill;
  logic       write_scratch;
  logic [5:0] counter_offset;

  assign write_fill = wr_valid && wr_addr == {2'b00, ADDR_FILL};
  assign write_scratch = wr_valid && wr_addr == {2'b00, ADDR_SCRATCH};
  assign counter_offset = wr_addr[5:0] - ADDR_COUNTERS;

  // CONFIGURATION
  logic [31:0] scratch;
  logic        config_clk;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_fill || write_scratch),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fill <= 8'h00;
      scratch <= 32'h0000_0000;
    end else begin
      if (write_fill) begin
        cfg_fill <= wr_data[7:0];
      end
      if (write_scratch) begin
        scratch <= wr_data;
      end
    end
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0] events;
  logic [15:0]         counters [COUNTERS];

  // Address order, FRAMES_LIVE in bit 0
  assign events = {ev_esc_word, ev_fill_word, err_pulse, ev_msg_drop, ev_nak, ev_ack,
                   ev_frame_resend, ev_frame_replay, ev_frame_live};

  for (genvar index = 0; index < COUNTERS; index++) begin : counter
    logic        write_counter;
    logic        counter_clk;
    logic [15:0] count;

    assign write_counter = wr_valid && wr_addr[7:6] == 2'b00 && counter_offset == 6'(index);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_counter || events[index]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'h0000;
      end else if (write_counter) begin
        count <= wr_data[15:0];
      end else if (events[index] && count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign counters[index] = count;
  end

  // DUPLICATE NAK COUNTER
  logic        write_nak_duplicate;
  logic [15:0] nak_duplicate;

  assign write_nak_duplicate = wr_valid && wr_addr == {2'b00, ADDR_NAK_DUPLICATE};

  logic nak_duplicate_clk;

  clock_gate u_nak_duplicate_gate (
    .clk       (clk),
    .enable    (write_nak_duplicate || ev_nak_duplicate),
    .scan_en   (scan_en),
    .gated_clk (nak_duplicate_clk)
  );

  always_ff @(posedge nak_duplicate_clk or negedge rst_n) begin
    if (!rst_n) begin
      nak_duplicate <= 16'h0000;
    end else if (write_nak_duplicate) begin
      nak_duplicate <= wr_data[15:0];
    end else if (ev_nak_duplicate && nak_duplicate != 16'hFFFF) begin
      nak_duplicate <= nak_duplicate + 16'd1;
    end
  end

  // READ PORT
  logic [5:0]  read_addr;
  logic [5:0]  read_offset;
  logic [15:0] counter_value;
  logic [31:0] read_value;

  assign read_offset = read_addr - ADDR_COUNTERS;
  assign counter_value = counters[read_offset[3:0]];

  always_comb begin
    read_value = 32'h0000_0000;
    case (read_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_FILL: read_value = {24'h00_0000, cfg_fill};
      ADDR_SCRATCH: read_value = scratch;
      ADDR_STATUS: read_value = {st_next_seq, 7'd0, st_quiet, 3'd0, st_queue, 3'd0, st_unacked};
      ADDR_NAK_DUPLICATE: read_value = {16'h0000, nak_duplicate};
      default: begin
        if (read_offset < 6'(COUNTERS)) begin
          read_value = {16'h0000, counter_value};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 6'd0;
      reg_rdata <= 32'h0000_0000;
    end else begin
      read_addr <= reg_addr;
      reg_rdata <= read_value;
    end
  end

endmodule
