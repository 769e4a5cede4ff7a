// Formal stand-ins for the kit cells that the RTL instantiates, shared by both copies of a unit.

// CLOCK GATE
// No latch: equiv_miter.py moves every flop on gated_clk to clk behind a multiplexer on gate_open,
// the enable that the latch of sg13g2_slgcp_1 holds through the rising edge. The AND only gives
// gated_clk a driver that the script can find.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  (* keep *) logic gate_open;

  assign gate_open = enable || scan_en;
  assign gated_clk = clk && gate_open;

endmodule

// FREE WORD
// Its output becomes an input of the miter in equiv_miter.py
(* blackbox *)
module equiv_free_word (
  output logic [47:0] value
);
endmodule

// SRAM MACRO
// The macro's ports as in the kit's behavioral model, with the BIST port multiplexer, but no
// array: a read loads A_DOUT with read_value, which equiv_miter.py makes a free input of the
// miter, one for each macro and shared by the macro of that name in both copies. A write with
// A_REN loads the written bits and read_value in the others, as the model's write-through does.
// The miter also requires both copies to give each macro the same operation in every cycle, so
// both see the same A_DOUT under any contents, and a proof holds for every memory, not for one.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  logic [7:0]  address;
  logic [47:0] data;
  logic [47:0] mask;
  logic        enable;
  logic        write;
  logic        read;
  logic        macro_clk;

  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign macro_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;

  logic [47:0] read_value;

  equiv_free_word u_read_value (
    .value (read_value)
  );

  // What the clock edge does to the array and to A_DOUT: write, read, the address of either,
  // and the written bits with their mask
  (* keep *) logic [105:0] operation;

  assign operation = {enable && write, enable && read, (enable && (write || read)) ? address : 8'h00,
                      (enable && write) ? {data & mask, mask} : 96'h0};

  always_ff @(posedge macro_clk) begin
    if (enable && write) begin
      if (read) begin
        A_DOUT <= (data & mask) | (read_value & ~mask);
      end
    end else if (enable && read) begin
      A_DOUT <= read_value;
    end
  end

endmodule
