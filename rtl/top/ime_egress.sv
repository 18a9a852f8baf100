// Response egress
module ime_egress
  import ime_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // completion, data ahead of the response
  input  logic         data_load,
  input  logic [511:0] data_value,
  input  logic         data_clear,
  input  logic         data_busy,
  input  logic         completion_valid,
  input  logic [5:0]   completion_id,
  input  logic [1:0]   completion_status,
  input  logic [63:0]  completion_tag,

  // configuration answer
  input  logic         config_valid,
  input  logic [5:0]   config_id,
  input  logic [1:0]   config_status,
  output logic         config_accept,

  // error events
  input  logic         drop,
  input  logic         irq_clear,

  // response link
  output logic         rsp_valid,
  output logic [5:0]   rsp_id,
  output logic [1:0]   rsp_status,
  output logic [511:0] rsp_data,
  output logic [63:0]  rsp_tag,
  output logic         irq_error,

  // id free from the cycle after the response
  output logic         release_valid,
  output logic [5:0]   release_id
);

  // Answer a CONFIG only while no completion owns the data register
  assign config_accept = config_valid && !completion_valid && !data_busy && !data_load;

  // Data register, loaded early by the completion
  logic data_enable;
  logic data_clock;

  assign data_enable = data_load || data_clear || config_accept;

  ime_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(data_enable),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n)
      rsp_data <= '0;
    else if (data_load)
      rsp_data <= data_value;
    else if (data_clear || config_accept)
      rsp_data <= '0;
  end

  // Response registers
  logic       sent;
  logic [1:0] sent_status;

  assign sent = completion_valid || config_accept;
  assign sent_status = completion_valid ? completion_status : config_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_status <= ST_OK;
      rsp_tag <= '0;
    end else begin
      rsp_valid <= sent;
      if (sent) begin
        rsp_id <= completion_valid ? completion_id : config_id;
        rsp_status <= sent_status;
        rsp_tag <= completion_valid ? completion_tag : '0;
      end
    end
  end

  // Error level, set ahead of a clear in the same cycle so that no error is lost
  logic error_set;

  assign error_set = drop || (sent && (sent_status == ST_INTEGRITY || sent_status == ST_PROTOCOL));

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_error <= 1'b0;
    else if (error_set)
      irq_error <= 1'b1;
    else if (irq_clear)
      irq_error <= 1'b0;
  end

  // Free the id one cycle after the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_id <= '0;
    end else begin
      release_valid <= rsp_valid;
      release_id <= rsp_id;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !$isunknown(!(data_load && data_clear)) |-> !(data_load && data_clear));

endmodule
