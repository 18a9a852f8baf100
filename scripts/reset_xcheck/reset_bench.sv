// Reset from unknown state
`timescale 1ps/100fs
module reset_bench;
  import ime_pkg::*;

  localparam realtime PERIOD = 888.8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int watch_cycles = 40;

  always #(PERIOD / 2) clk = ~clk;

`ifdef RESET_LANE
  localparam string DESIGN = "ime_lane";
  localparam int CONTROLS = 2;
  localparam string NAMES [CONTROLS] = '{"pad_valid", "part_valid"};

  logic pad_valid;
  logic part_valid;
  logic [127:0] pad_data;
  logic [JOB_TAG_BITS-1:0] pad_tag;
  logic [63:0] part_hash;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  ime_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .job_valid(1'b0),
    .job_slot(1'b0),
    .job_domain(3'd0),
    .job_key_type(1'b0),
    .job_block(128'd0),
    .job_tag('0),
    .pad_valid(pad_valid),
    .pad_data(pad_data),
    .pad_tag(pad_tag),
    .hash_valid(1'b0),
    .hash_domain(3'd0),
    .hash_block(128'd0),
    .part_valid(part_valid),
    .part_hash(part_hash),
    .cfg_valid(1'b0),
    .cfg_kind(2'd0),
    .cfg_addr(8'd0),
    .cfg_data(128'd0)
  );

  wire [CONTROLS-1:0] controls = {part_valid, pad_valid};
`else
  localparam string DESIGN = "ime";
  localparam int CONTROLS = 4;
  localparam string NAMES [CONTROLS] = '{"req_credit", "rsp_valid", "meta_valid", "irq_error"};

  logic req_credit;
  logic rsp_valid;
  logic [5:0] rsp_id;
  logic [1:0] rsp_status;
  logic [511:0] rsp_data;
  logic [63:0] rsp_tag;
  logic meta_valid;
  logic [5:0] meta_id;
  logic [45:0] meta_addr;
  logic irq_error;
  logic [SCAN_CHAINS-1:0] scan_out;

  ime dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_opcode(3'd0),
    .req_id(6'd0),
    .req_domain(3'd0),
    .req_addr(46'd0),
    .req_data(512'd0),
    .req_tag(64'd0),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .rsp_tag(rsp_tag),
    .meta_valid(meta_valid),
    .meta_id(meta_id),
    .meta_addr(meta_addr),
    .meta_credit(1'b0),
    .irq_error(irq_error)
  );

  wire [CONTROLS-1:0] controls = {irq_error, meta_valid, rsp_valid, req_credit};
`endif

  int known_from [CONTROLS];
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int failures;

  initial begin
    void'($value$plusargs("watch=%d", watch_cycles));
    foreach (known_from[index]) begin
      known_from[index] = -1;
      first_unknown[index] = -1;
    end

    // Hold reset from an unknown state, inputs idle
    $display("reset: %s from X, rst_n low for %0d cycles, then %0d cycles watched", DESIGN,
             RESET_MIN_CYCLES, watch_cycles);
    for (int cycle = 1; cycle <= RESET_MIN_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      foreach (NAMES[index])
        if (!$isunknown(controls[index]) && known_from[index] < 0)
          known_from[index] = cycle;
        else if ($isunknown(controls[index]))
          known_from[index] = -1;
    end

    // Release and watch every control output
    rst_n = 1'b1;
    $display("reset: rst_n released at %0.1f ps", $realtime);
    for (int cycle = 1; cycle <= watch_cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      foreach (NAMES[index])
        if ($isunknown(controls[index])) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
        end
    end

    // Report each output
    foreach (NAMES[index]) begin
      if (unknown_cycles[index] > 0) begin
        failures++;
        $display("reset: FAIL %s unknown in %0d of %0d cycles after release, first in cycle %0d",
                 NAMES[index], unknown_cycles[index], watch_cycles, first_unknown[index]);
      end else if (known_from[index] > 0) begin
        $display("reset: %s known from reset cycle %0d on", NAMES[index], known_from[index]);
      end else begin
        $display("reset: %s known from the release on", NAMES[index]);
      end
    end
    if (failures > 0)
      $error("reset: FAIL %s: %0d of %0d control outputs unknown after reset", DESIGN, failures, CONTROLS);
    else
      $display("reset: PASS %s: every control output known in %0d cycles after reset", DESIGN, watch_cycles);
    $finish;
  end

endmodule
