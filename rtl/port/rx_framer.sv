// Flit framing and CRC check
module rx_framer (
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,
  input  logic [255:0] word,
  input  logic         word_marker,
  input  logic         deskewed,

  output logic         framed,
  output logic         flit_valid,
  output logic         crc_ok,
  output logic [479:0] flit
);

  import crc32_pkg::*;

  logic         second;
  logic         start;
  logic         word0_now;
  logic         word1_now;
  logic [255:0] word0;
  logic [223:0] word1;
  logic [31:0]  remainder;

  // A marker frames word 0 while training. Once the link is up the framing
  // only alternates, so a payload that looks like a marker changes nothing.
  assign start     = ~hold & deskewed & word_marker;
  assign word0_now = start | (framed & ~second);
  assign word1_now = framed & second & ~start;

  always_ff @(posedge clk) begin
    if (reset || !deskewed) begin
      framed     <= 1'b0;
      second     <= 1'b0;
      flit_valid <= 1'b0;
    end else begin
      if (start) begin
        framed <= 1'b1;
      end
      second     <= word0_now;
      flit_valid <= word1_now;
    end
  end

  // Word 0 is held until the flit has been taken
  always_ff @(posedge clk) begin
    if (word0_now) begin
      word0     <= word;
      remainder <= crc32_word0(32'hFFFFFFFF, word);
    end
    if (word1_now) begin
      word1  <= word[223:0];
      crc_ok <= crc32_word1(remainder, word[223:0]) == ~word[255:224];
    end
  end

  assign flit = {word1, word0};

endmodule
