// AES-128 round key 1 from round key 0
module ime_lane_key_expand (
  input  logic [127:0] key_in,
  output logic [127:0] key_out
);

  logic [31:0] word0, word1, word2, word3;
  logic [31:0] rotated;
  logic [31:0] substituted;
  logic [31:0] feedback;

  assign word0 = key_in[127:96];
  assign word1 = key_in[95:64];
  assign word2 = key_in[63:32];
  assign word3 = key_in[31:0];

  // RotWord and SubWord of the last word
  assign rotated = {word3[23:0], word3[31:24]};

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    ime_lane_sbox u_sbox (
      .data_in(rotated[8*i +: 8]),
      .data_out(substituted[8*i +: 8])
    );
  end

  // Add Rcon 01
  assign feedback = substituted ^ 32'h0100_0000;

  // Prefix XORs of the old words are ready before the S-boxes finish
  assign key_out[127:96] = feedback ^ word0;
  assign key_out[95:64] = feedback ^ (word0 ^ word1);
  assign key_out[63:32] = feedback ^ (word0 ^ word1 ^ word2);
  assign key_out[31:0] = feedback ^ (word0 ^ word1 ^ word2 ^ word3);

endmodule
