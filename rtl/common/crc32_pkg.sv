// CRC-32 of the link flit, IEEE 802.3 polynomial
package crc32_pkg;

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // We run the serial shift register once at elaboration on symbols instead
  // of bits. Row i of the result marks the inputs whose XOR is remainder bit i
  // after the word: bits [31:0] stand for the incoming remainder and bit 32+k
  // for data bit k, which enters k-th. Each row then synthesizes as a flat XOR
  // tree.
  function automatic logic [31:0][287:0] update_masks(input int bits);
    logic [31:0][287:0] state;
    logic [287:0]       feedback;

    for (int i = 0; i < 32; i++) begin
      state[i]    = '0;
      state[i][i] = 1'b1;
    end

    for (int k = 0; k < bits; k++) begin
      feedback         = state[31];
      feedback[32 + k] = ~feedback[32 + k];
      for (int i = 31; i > 0; i--) begin
        state[i] = POLYNOMIAL[i] ? state[i - 1] ^ feedback : state[i - 1];
      end
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end

    return state;
  endfunction

  localparam logic [31:0][287:0] WORD0_MASKS = update_masks(256);
  localparam logic [31:0][287:0] WORD1_MASKS = update_masks(224);

  // Word 0: flit bits [255:0]
  function automatic logic [31:0] crc32_word0(input logic [31:0] remainder, input logic [255:0] data);
    logic [287:0] inputs;
    logic [31:0]  result;

    inputs = {data, remainder};
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(inputs & WORD0_MASKS[i]);
    end
    return result;
  endfunction

  // Word 1: flit bits [479:256], ahead of the CRC field
  function automatic logic [31:0] crc32_word1(input logic [31:0] remainder, input logic [223:0] data);
    logic [287:0] inputs;
    logic [31:0]  result;

    inputs = {32'b0, data, remainder};
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(inputs & WORD1_MASKS[i]);
    end
    return result;
  endfunction

endpackage
