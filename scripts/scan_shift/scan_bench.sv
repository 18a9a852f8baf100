// Scan shift testbench
`timescale 1ps/1ps
module scan_bench;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime PERIOD = 10000.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  // Only the scan ports are connected, because the data inputs are not read while scan_en is high.
  `SCAN_TOP dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan: +stimulus, +response and +cycles are needed");
    stimulus = new[cycles];
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    $display("scan: %0d chains of %m.dut, %0d shift cycles", CHAINS, cycles);

    // Shift with the input set up half a period ahead of each rising edge
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      if (cycle + 1 < cycles)
        scan_in = stimulus[cycle + 1];
      if ((cycle + 1) % 100 == 0)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    $fclose(response);
    $display("scan: response written to %s", response_file);
    $finish;
  end

endmodule
