// Byte-mode packer. Data bytes and K codes other than K28.5 and K28.3 fill a
// pixel of 3, 4 or 5 bytes, and the pixel leaves as one SRAM word in the
// cycle of its last byte. K28.5 and K28.3 restart the byte count, and a pixel
// cut short by them leaves at once with its missing bytes 0 and flagged as
// errors. K28.3 also sets the marker flag of the next pixel.
module vborx_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_lock,
  input  logic [1:0]  bpp,

  input  logic        in_valid,
  input  logic [7:0]  in_byte,
  input  logic        in_k,
  input  logic        in_error,
  input  logic        in_comma,
  input  logic        in_marker,

  output logic        out_valid,
  output logic [63:0] out_word
);

  // pixel being filled, empty positions held at 0
  logic [2:0]  count;
  logic [39:0] pixel;
  logic [4:0]  pixel_k;
  logic [4:0]  pixel_error;
  logic        pixel_marker;
  logic        marker_pending;

  // last byte position: 2, 3 or 4
  logic [2:0] last;

  assign last = bpp[1] ? 3'd4 : (bpp[0] ? 3'd3 : 3'd2);

  logic restart;
  logic data_byte;
  logic complete;
  logic flush;

  assign restart = in_valid & (in_comma | in_marker);
  assign data_byte = in_valid & ~in_comma & ~in_marker;
  assign complete = data_byte & (count >= last);
  assign flush = restart & (count != 3'd0);

  // word assembly
  logic [4:0] here;
  logic [4:0] missing;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      here[i] = complete & (count == 3'(i));
      missing[i] = flush & (3'(i) >= count) & (3'(i) <= last);
    end
  end

  always_comb begin
    out_word = 64'd0;
    for (int i = 0; i < 5; i++) begin
      out_word[8*i +: 8] = pixel[8*i +: 8] | (in_byte & {8{here[i]}});
    end
    out_word[44:40] = pixel_k | (here & {5{in_k}});
    out_word[49:45] = pixel_error | (here & {5{in_error}}) | missing;
    out_word[50] = pixel_marker;
  end

  assign out_valid = word_lock & (complete | flush);

  // fill state
  always_ff @(posedge clk) begin
    if (!rst_n || !word_lock) begin
      count <= 3'd0;
      pixel <= 40'd0;
      pixel_k <= 5'd0;
      pixel_error <= 5'd0;
      pixel_marker <= 1'b0;
      marker_pending <= 1'b0;
    end else if (complete || restart) begin
      count <= 3'd0;
      pixel <= 40'd0;
      pixel_k <= 5'd0;
      pixel_error <= 5'd0;
      pixel_marker <= 1'b0;
      marker_pending <= marker_pending | in_marker;
    end else if (data_byte) begin
      count <= count + 3'd1;
      for (int i = 0; i < 5; i++) begin
        if (count == 3'(i)) begin
          pixel[8*i +: 8] <= in_byte;
          pixel_k[i] <= in_k;
          pixel_error[i] <= in_error;
        end
      end
      if (count == 3'd0) begin
        pixel_marker <= marker_pending;
        marker_pending <= 1'b0;
      end
    end
  end

endmodule
