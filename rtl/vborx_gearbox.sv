// Bit gearbox from 3 to 5 bits a cycle to 10-bit symbols.
// Incoming bits are appended above the held bits, the oldest in bit 0, and
// the lowest ten leave as a symbol once ten are held. A slip drops the oldest
// bit, so each slip moves the symbol boundary one bit later in the stream.
module vborx_gearbox (
  input  logic       qclk,
  input  logic       rst_n,
  input  logic [4:0] bits,
  input  logic [2:0] bit_count,
  input  logic       slip,
  output logic [9:0] symbol,
  output logic       symbol_valid
);

  // held bits above held_count are always 0
  logic [13:0] held;
  logic [3:0]  held_count;

  // append and slip
  logic [13:0] joined;
  logic [13:0] trimmed;
  logic [3:0]  trimmed_count;
  logic        emit;

  assign joined        = held | (14'(bits) << held_count);
  assign trimmed       = slip ? (joined >> 1) : joined;
  assign trimmed_count = held_count + 4'(bit_count) - 4'(slip);
  assign emit          = trimmed_count >= 4'd10;

  always_ff @(posedge qclk) begin
    if (!rst_n) begin
      held         <= '0;
      held_count   <= 4'd0;
      symbol_valid <= 1'b0;
    end else if (emit) begin
      held         <= trimmed >> 10;
      held_count   <= trimmed_count - 4'd10;
      symbol_valid <= 1'b1;
    end else begin
      held         <= trimmed;
      held_count   <= trimmed_count;
      symbol_valid <= 1'b0;
    end
  end

  always_ff @(posedge qclk) begin
    symbol <= trimmed[9:0];
  end

endmodule
