// Write side of a lane's elastic buffer. A word goes to the SRAM pins with
// the address from the binary write pointer, and the Gray copy of the pointer
// is loaded one cycle later, after the SRAM has taken the word on the falling
// edge between. Writes never stall.
module vborx_write_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        word_valid,
  input  logic [63:0] word,

  output logic        wr_en,
  output logic [5:0]  wr_addr,
  output logic [50:0] wr_data,
  output logic [6:0]  wr_gray
);

  logic [6:0] pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 7'd0;
      wr_en <= 1'b0;
      wr_addr <= 6'd0;
      wr_gray <= 7'd0;
    end else begin
      if (word_valid) begin
        pointer <= pointer + 7'd1;
      end
      wr_en <= word_valid;
      wr_addr <= pointer[5:0];
      wr_gray <= pointer ^ (pointer >> 1);
    end
  end

  // write data, clocked only for a word
  logic data_clk;

  vborx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_mode),
    .gclk        (data_clk)
  );

  // bits [63:51] of the word are always 0
  logic [50:0] data;

  always_ff @(posedge data_clk) begin
    data <= word[50:0];
  end

  assign wr_data = data;

endmodule
