// AES MixColumns of one column
module ime_lane_mixcolumn (
  input  logic [31:0] column_in,
  output logic [31:0] column_out
);

  logic [7:0] a0, a1, a2, a3;
  logic [7:0] d0, d1, d2, d3;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // row 0 in bits 31:24
  assign a0 = column_in[31:24];
  assign a1 = column_in[23:16];
  assign a2 = column_in[15:8];
  assign a3 = column_in[7:0];

  // Form 2a0 ^ 3a1 ^ a2 ^ a3 as 2(a0 ^ a1) ^ a1 ^ a2 ^ a3, and so on round the column
  assign d0 = xtime(a0 ^ a1);
  assign d1 = xtime(a1 ^ a2);
  assign d2 = xtime(a2 ^ a3);
  assign d3 = xtime(a3 ^ a0);

  assign column_out[31:24] = d0 ^ a1 ^ a2 ^ a3;
  assign column_out[23:16] = d1 ^ a0 ^ a2 ^ a3;
  assign column_out[15:8] = d2 ^ a0 ^ a1 ^ a3;
  assign column_out[7:0] = d3 ^ a0 ^ a1 ^ a2;

endmodule
