// Engine pins as seen by the testbench
interface ime_link_if (
  input logic clk
);

  logic         rst_n;
  logic         req_valid;
  logic [2:0]   req_opcode;
  logic [5:0]   req_id;
  logic [2:0]   req_domain;
  logic [45:0]  req_addr;
  logic [511:0] req_data;
  logic [63:0]  req_tag;
  logic         req_credit;
  logic         rsp_valid;
  logic [5:0]   rsp_id;
  logic [1:0]   rsp_status;
  logic [511:0] rsp_data;
  logic [63:0]  rsp_tag;
  logic         meta_valid;
  logic [5:0]   meta_id;
  logic [45:0]  meta_addr;
  logic         meta_credit;
  logic         irq_error;

  // Edge count, advanced after every process of the edge has read it
  longint       cycle;

endinterface
