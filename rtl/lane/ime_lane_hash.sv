// GF(2^64) partial hash
module ime_lane_hash (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hash_valid,
  input  logic [2:0] hash_domain,
  input  logic [127:0] hash_block,
  input  logic cfg_valid,
  input  logic [1:0] cfg_kind,
  input  logic [2:0] cfg_domain,
  input  logic [63:0] cfg_power,
  output logic part_valid,
  output logic [63:0] part_hash
);

  // The package's digit, by which the top spaces and times the hash blocks
  localparam int HASH_DIGIT_BITS = ime_pkg::HASH_DIGIT_BITS;
  localparam int DIGITS = 64 / HASH_DIGIT_BITS;
  localparam int STEPS = 2 * DIGITS;
  // Digits of 32 or 64 bits, so two or four steps
  localparam int STEP_BITS = STEPS > 2 ? 2 : 1;
  localparam int WIDE_BITS = 64 + HASH_DIGIT_BITS;
  localparam logic [64:0] POLYNOMIAL = {1'b1, 59'd0, 5'b11011};

  logic [63:0] power_low [8];
  logic [63:0] power_high [8];

  logic operand_clk;
  logic [63:0] operand_low;
  logic [63:0] operand_high;
  logic [2:0] domain;

  logic busy;
  logic [STEP_BITS-1:0] step;
  logic last_step;

  logic [63:0] operand;
  logic [2:0] next_domain;
  logic [STEP_BITS-1:0] next_step;
  logic [63:0] next_power;
  logic [HASH_DIGIT_BITS-1:0] next_digit;
  logic digit_clk;
  logic [HASH_DIGIT_BITS-1:0] digit;
  logic [WIDE_BITS-1:0] carried;
  logic [WIDE_BITS-1:0] product;
  logic [63:0] reduced;

  logic accumulator_clk;
  logic [63:0] accumulator;
  logic part_clk;

  // Carry-less product of a 64-bit operand and one digit
  function automatic logic [WIDE_BITS-1:0] carryless_multiply(
    input logic [63:0] value,
    input logic [HASH_DIGIT_BITS-1:0] factor
  );
    logic [WIDE_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < HASH_DIGIT_BITS; i++) begin
      result = result ^ ({{HASH_DIGIT_BITS{1'b0}}, value & {64{factor[i]}}} << i);
    end
    return result;
  endfunction

  // Fold the bits above x^63 back with x^64 = x^4 + x^3 + x + 1
  function automatic logic [63:0] reduce(input logic [WIDE_BITS-1:0] value);
    logic [WIDE_BITS-1:0] folded;
    folded = value;
    for (int i = WIDE_BITS - 1; i >= 64; i--) begin
      folded = folded ^ (WIDE_BITS'(POLYNOMIAL & {65{folded[i]}}) << (i - 64));
    end
    return folded[63:0];
  endfunction

  // Hash-key powers, one gated bank a word
  for (genvar d = 0; d < 8; d++) begin : g_power
    logic low_clk;
    logic high_clk;
    logic [63:0] low;
    logic [63:0] high;

    ime_clock_gate u_gate_low (
      .clk(clk),
      .rst_n(rst_n),
      .enable(cfg_valid && cfg_kind == 2'd1 && cfg_domain == 3'(d)),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    ime_clock_gate u_gate_high (
      .clk(clk),
      .rst_n(rst_n),
      .enable(cfg_valid && cfg_kind == 2'd2 && cfg_domain == 3'(d)),
      .scan_en(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= cfg_power;
    end

    always_ff @(posedge high_clk) begin
      high <= cfg_power;
    end

    assign power_low[d] = low;
    assign power_high[d] = high;
  end

  // Block operands
  ime_clock_gate u_gate_operand (
    .clk(clk),
    .rst_n(rst_n),
    .enable(hash_valid),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_low <= hash_block[63:0];
    operand_high <= hash_block[127:64];
    domain <= hash_domain;
  end

  // Step count
  assign last_step = step == STEP_BITS'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (hash_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= !last_step;
      step <= step + STEP_BITS'(1);
    end
  end

  // Even steps take the low digit, odd steps the high digit, top digits first
  // The digit of the next step is selected a cycle ahead into a register, to
  // keep the power selection out of the multiplier path.
  assign operand = step[0] ? operand_high : operand_low;

  always_comb begin
    if (hash_valid) begin
      next_domain = hash_domain;
      next_step = '0;
    end else begin
      next_domain = domain;
      next_step = step + STEP_BITS'(1);
    end
  end

  assign next_power = next_step[0] ? power_high[next_domain] : power_low[next_domain];

  if (DIGITS == 1) begin : g_one_digit
    assign next_digit = next_power;
    assign carried = {{HASH_DIGIT_BITS{1'b0}}, step[0] ? accumulator : 64'd0};
  end else begin : g_digits
    logic [STEP_BITS-2:0] digit_index;

    assign digit_index = (STEP_BITS-1)'(DIGITS - 1) - next_step[STEP_BITS-1:1];
    assign next_digit = next_power[digit_index * HASH_DIGIT_BITS +: HASH_DIGIT_BITS];

    // Horner step: shift the sum by one digit before each new pair of digits
    always_comb begin
      if (step == '0) begin
        carried = '0;
      end else if (!step[0]) begin
        carried = {accumulator, {HASH_DIGIT_BITS{1'b0}}};
      end else begin
        carried = {{HASH_DIGIT_BITS{1'b0}}, accumulator};
      end
    end
  end

  ime_clock_gate u_gate_digit (
    .clk(clk),
    .rst_n(rst_n),
    .enable(hash_valid || (busy && !last_step)),
    .scan_en(scan_en),
    .gated_clk(digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    digit <= next_digit;
  end

  assign product = carried ^ carryless_multiply(operand, digit);
  assign reduced = reduce(product);

  ime_clock_gate u_gate_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .enable(busy && !last_step),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= reduced;
  end

  // Partial hash registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= busy && last_step;
    end
  end

  ime_clock_gate u_gate_part (
    .clk(clk),
    .rst_n(rst_n),
    .enable(busy && last_step),
    .scan_en(scan_en),
    .gated_clk(part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_hash <= reduced;
  end

endmodule
