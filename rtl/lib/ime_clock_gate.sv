// Clock gate wrapper
module ime_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_gate;

  // Hold the gate open in reset so that every register behind it is cleared
  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open_gate),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
