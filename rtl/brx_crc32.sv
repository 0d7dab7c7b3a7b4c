module brx_crc32
  import brx_pkg::CRC32_POLY;
(
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  // Each output bit is the parity of a fixed subset of {crc_in, data}. The
  // subsets are found at elaboration by running the bit-serial reflected
  // register symbolically over the 64 data bits, byte 0 bit 0 first.
  function automatic logic [31:0][95:0] step_matrix();
    logic [31:0][95:0] state;
    logic [95:0] feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = 96'd1 << (64 + i);
    end
    for (int b = 0; b < 64; b++) begin
      feedback = state[0] ^ (96'd1 << b);
      for (int i = 0; i < 31; i++) begin
        state[i] = state[i + 1] ^ (CRC32_POLY[i] ? feedback : 96'd0);
      end
      state[31] = CRC32_POLY[31] ? feedback : 96'd0;
    end
    return state;
  endfunction

  localparam logic [31:0][95:0] MATRIX = step_matrix();

  logic [95:0] operand;

  assign operand = {crc_in, data};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_out[i] = ^(MATRIX[i] & operand);
    end
  end

endmodule
