// Engine top-level testbench
`timescale 1ns/1ps

module ime_tb;

  import ime_bench_pkg::*;

  logic        clk;
  logic [83:0] scan_out;
  real         period_ns;
  ime_bench    bench;

  ime_link_if link (
    .clk (clk)
  );

  ime dut (
    .clk         (clk),
    .rst_n       (link.rst_n),
    .req_valid   (link.req_valid),
    .req_opcode  (link.req_opcode),
    .req_id      (link.req_id),
    .req_domain  (link.req_domain),
    .req_addr    (link.req_addr),
    .req_data    (link.req_data),
    .req_tag     (link.req_tag),
    .req_credit  (link.req_credit),
    .rsp_valid   (link.rsp_valid),
    .rsp_id      (link.rsp_id),
    .rsp_status  (link.rsp_status),
    .rsp_data    (link.rsp_data),
    .rsp_tag     (link.rsp_tag),
    .meta_valid  (link.meta_valid),
    .meta_id     (link.meta_id),
    .meta_addr   (link.meta_addr),
    .meta_credit (link.meta_credit),
    .irq_error   (link.irq_error),
    .scan_en     (1'b0),
    .scan_in     (84'h0),
    .scan_out    (scan_out)
  );

  // Clock from the period plusarg
  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Hold the design's assertions off until the power-up reset reaches its registers
  initial begin
    $assertoff;
    repeat (3) @(posedge clk);
    $asserton;
  end

  initial begin
    link.cycle = 0;
    bench = new(link);
    bench.run();
  end

  always @(posedge clk) begin
    bench.step();
    link.cycle <= link.cycle + 1;
  end

endmodule
