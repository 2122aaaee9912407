module crc16_ccitt #(
  parameter int WORDS = 1
) (
  input  logic [15:0]            crc_in,
  input  logic [WORDS-1:0][9:0]  words,
  output logic [15:0]            crc_out
);

  localparam int INPUTS = 16 + 10 * WORDS;
  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // each output bit as a parity of the inputs, so that synthesis builds balanced trees instead of a
  // serial chain of ten exclusive-or stages per word
  function automatic logic [15:0][INPUTS-1:0] dependence();
    logic [15:0][INPUTS-1:0] state;
    logic [INPUTS-1:0]       feedback;
    for (int index = 0; index < 16; index++) begin
      state[index] = '0;
      state[index][index] = 1'b1;
    end
    for (int word_index = 0; word_index < WORDS; word_index++) begin
      for (int bit_index = 9; bit_index >= 0; bit_index--) begin
        feedback = state[15];
        feedback[16 + 10 * word_index + bit_index] = ~feedback[16 + 10 * word_index + bit_index];
        for (int index = 15; index >= 1; index--) begin
          state[index] = state[index-1] ^ (POLYNOMIAL[index] ? feedback : '0);
        end
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  localparam logic [15:0][INPUTS-1:0] MATRIX = dependence();

  logic [INPUTS-1:0] inputs;

  assign inputs = {words, crc_in};

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      crc_out[index] = ^(inputs & MATRIX[index]);
    end
  end

endmodule
