// Encryption lane
module ime_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // Scan chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ime_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ime_pkg::LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic job_valid,
  input  logic job_slot,
  input  logic [2:0] job_domain,
  input  logic job_key_type,
  input  logic [127:0] job_block,
  input  logic [ime_pkg::JOB_TAG_BITS-1:0] job_tag,
  output logic pad_valid,
  output logic [127:0] pad_data,
  output logic [ime_pkg::JOB_TAG_BITS-1:0] pad_tag,
  input  logic hash_valid,
  input  logic [2:0] hash_domain,
  input  logic [127:0] hash_block,
  output logic part_valid,
  output logic [63:0] part_hash,
  input  logic cfg_valid,
  input  logic [1:0] cfg_kind,
  input  logic [7:0] cfg_addr,
  input  logic [127:0] cfg_data
);

  logic lane_rst_n;

  logic job_valid_q;
  logic job_slot_q;
  logic [2:0] job_domain_q;
  logic job_key_type_q;
  logic [127:0] job_block_q;
  logic [ime_pkg::JOB_TAG_BITS-1:0] job_tag_q;

  logic hash_valid_q;
  logic [2:0] hash_domain_q;
  logic [127:0] hash_block_q;

  logic cfg_valid_q;
  logic [1:0] cfg_kind_q;
  logic [7:0] cfg_addr_q;
  logic [127:0] cfg_data_q;

  logic key_read;
  logic [7:0] key_address;
  logic [127:0] key_data;

  assign scan_out = '0;

  // Second reset register, after the one at the top
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      job_valid_q <= 1'b0;
      hash_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      job_valid_q <= job_valid;
      hash_valid_q <= hash_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_slot_q <= job_slot;
    job_domain_q <= job_domain;
    job_key_type_q <= job_key_type;
    job_block_q <= job_block;
    job_tag_q <= job_tag;
    hash_domain_q <= hash_domain;
    hash_block_q <= hash_block;
    cfg_kind_q <= cfg_kind;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Round keys
  ime_lane_keys u_keys (
    .clk(clk),
    .cfg_valid(cfg_valid_q),
    .cfg_kind(cfg_kind_q),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .read(key_read),
    .read_address(key_address),
    .read_data(key_data)
  );

  // Pads
  ime_lane_aes u_aes (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid_q),
    .job_slot(job_slot_q),
    .job_domain(job_domain_q),
    .job_key_type(job_key_type_q),
    .job_block(job_block_q),
    .job_tag(job_tag_q),
    .key_read(key_read),
    .key_address(key_address),
    .key_data(key_data),
    .pad_valid(pad_valid),
    .pad_data(pad_data),
    .pad_tag(pad_tag)
  );

  // Partial hash
  ime_lane_hash u_hash (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .hash_valid(hash_valid_q),
    .hash_domain(hash_domain_q),
    .hash_block(hash_block_q),
    .cfg_valid(cfg_valid_q),
    .cfg_kind(cfg_kind_q),
    .cfg_domain(cfg_addr_q[2:0]),
    .cfg_power(cfg_data_q[63:0]),
    .part_valid(part_valid),
    .part_hash(part_hash)
  );

endmodule
