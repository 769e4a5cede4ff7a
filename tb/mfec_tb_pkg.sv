// Frame arithmetic shared by the bench: GF(256), RS parity, PRBS31, Gray map and CRC-8.
package mfec_tb_pkg;

  localparam int FRAME_WORDS = 64;
  localparam int DATA_WORDS = 60;
  localparam int WORD_BYTES = 12;
  localparam int FRAME_BYTES = FRAME_WORDS * WORD_BYTES;
  localparam int PAYLOAD_BYTES = 719;
  localparam int MESSAGE_SYMBOLS = 180;
  localparam int PARITY_SYMBOLS = 12;
  localparam int RING_SLOTS = 16;

  // Register map
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_FILL = 6'h01;
  localparam logic [5:0] REG_SCRATCH = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_FRAMES_LIVE = 6'h04;
  localparam logic [5:0] REG_FRAMES_REPLAY = 6'h05;
  localparam logic [5:0] REG_FRAMES_RESEND = 6'h06;
  localparam logic [5:0] REG_ACKS = 6'h07;
  localparam logic [5:0] REG_NAKS = 6'h08;
  localparam logic [5:0] REG_MSG_DROPPED = 6'h09;
  localparam logic [5:0] REG_PKT_ERRORS = 6'h0A;
  localparam logic [5:0] REG_FILL_WORDS = 6'h0B;
  localparam logic [5:0] REG_ESC_WORDS = 6'h0C;
  localparam logic [5:0] REG_NAK_DUPLICATE = 6'h0D;
  localparam logic [31:0] ID_VALUE = 32'h4D46_4543;

  // Back-channel packet types
  localparam logic [7:0] PACKET_ACK = 8'h01;
  localparam logic [7:0] PACKET_NAK = 8'h02;
  localparam logic [7:0] PACKET_WRITE = 8'h03;

  // GF(256)

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= power;
      end
      power = power[7] ? ({power[6:0], 1'b0} ^ 8'h1D) : {power[6:0], 1'b0};
    end
    return product;
  endfunction

  // RS(192,180)

  // Coefficients of the product of (x - alpha^i), i = 0..11, x^12 first
  logic [7:0] generator [PARITY_SYMBOLS+1];

  // generator_product[i][x] = x * generator[i + 1]
  logic [7:0] generator_product [PARITY_SYMBOLS][256];

  // Scrambler bytes for camera bytes 1..719 of a frame
  logic [7:0] prbs [PAYLOAD_BYTES];

  function automatic void build_tables();
    logic [7:0] polynomial [PARITY_SYMBOLS+1];
    logic [7:0] next [PARITY_SYMBOLS+1];
    logic [7:0] root;
    logic bits [8*PAYLOAD_BYTES];

    // generator polynomial
    for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
      polynomial[i] = 8'h00;
    end
    polynomial[0] = 8'h01;
    root = 8'h01;
    for (int r = 0; r < PARITY_SYMBOLS; r++) begin
      for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
        next[i] = polynomial[i];
      end
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        next[i+1] ^= gf_multiply(polynomial[i], root);
      end
      for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
        polynomial[i] = next[i];
      end
      root = gf_multiply(root, 8'h02);
    end
    for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
      generator[i] = polynomial[i];
    end
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      for (int x = 0; x < 256; x++) begin
        generator_product[i][x] = gf_multiply(generator[i+1], 8'(x));
      end
    end

    // PRBS31, x^31 + x^28 + 1, all ones at the start, bit 0 of a byte first
    for (int n = 0; n < 8 * PAYLOAD_BYTES; n++) begin
      bits[n] = (n < 31) ? 1'b1 : bits[n-31] ^ bits[n-28];
    end
    for (int i = 0; i < PAYLOAD_BYTES; i++) begin
      for (int b = 0; b < 8; b++) begin
        prbs[i][b] = bits[8*i + b];
      end
    end
  endfunction

  // Parity of 180 message symbols, symbol 0 first; parity[0] is the x^11 term
  function automatic void rs_parity(input logic [7:0] message [MESSAGE_SYMBOLS], output logic [7:0] parity [PARITY_SYMBOLS]);
    logic [7:0] feedback;
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      parity[i] = 8'h00;
    end
    for (int m = 0; m < MESSAGE_SYMBOLS; m++) begin
      feedback = message[m] ^ parity[0];
      for (int i = 0; i < PARITY_SYMBOLS - 1; i++) begin
        parity[i] = parity[i+1] ^ generator_product[i][feedback];
      end
      parity[PARITY_SYMBOLS-1] = generator_product[PARITY_SYMBOLS-1][feedback];
    end
  endfunction

  // PAM4

  // Level numbers at the pins back to word bits: level {l1, l0} carries bits {l1, l1 ^ l0}
  function automatic logic [95:0] gray_decode(input logic [95:0] levels);
    logic [95:0] word;
    for (int s = 0; s < 48; s++) begin
      word[2*s+1] = levels[2*s+1];
      word[2*s] = levels[2*s+1] ^ levels[2*s];
    end
    return word;
  endfunction

  // CRC-8/SAE-J1850

  function automatic logic [7:0] crc8_update(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int b = 0; b < 8; b++) begin
      value = value[7] ? ({value[6:0], 1'b0} ^ 8'h1D) : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [7:0] crc8(input logic [7:0] data [$]);
    logic [7:0] crc;
    crc = 8'hFF;
    foreach (data[i]) begin
      crc = crc8_update(crc, data[i]);
    end
    return crc ^ 8'hFF;
  endfunction

  // 32-bit xorshift camera source, three outputs a word, first output lowest

  function automatic logic [31:0] xorshift_step(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic logic [95:0] repeat_byte(input logic [7:0] value);
    return {12{value}};
  endfunction

endpackage
