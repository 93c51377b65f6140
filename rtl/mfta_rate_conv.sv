// Rate converter: class rates, truncated arrival times rate product and measured offset.
module mfta_rate_conv
  import mfta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_phase,

  input  logic        issue_host,
  input  logic        host_write,
  input  logic        host_rate_low,
  input  logic        host_rate_high,
  input  logic [1:0]  host_class,
  input  logic [31:0] host_data,
  input  logic [1:0]  issue_class,
  input  logic [63:0] issue_arrival,
  input  logic [31:0] issue_rtp,

  output logic [47:0] l0_measured,
  output logic [31:0] read_data
);

  // Product columns 44 to 95 are built, and ticks are columns 48 to 95.
  localparam int LOW = 44;
  localparam int WIDTH = 52;
  localparam int ROWS = 34;
  localparam int LEVELS = 8;

  // CLASS RATES
  logic [CLASSES-1:0][63:0] rate;
  logic [31:0]              rate_holding;
  logic                     rate_write;

  assign rate_write = issue_host & host_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_holding <= '0;
    end else if (rate_write && host_rate_low) begin
      rate_holding <= host_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (rate_write && host_rate_high) begin
      rate[host_class] <= {host_data, rate_holding};
    end
  end

  always_comb begin
    read_data = '0;
    if (issue_host && host_rate_low) begin
      read_data = rate[host_class][31:0];
    end
    if (issue_host && host_rate_high) begin
      read_data = rate[host_class][63:32];
    end
  end

  // CYCLE 0: OPERANDS
  // Operands load at the end of cycle 0 and hold through both cycles of the array.
  logic [63:0] multiply_arrival;
  logic [63:0] multiply_rate;
  logic [31:0] multiply_rtp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_arrival <= '0;
      multiply_rate <= '0;
      multiply_rtp <= '0;
    end else if (!frame_phase) begin
      multiply_arrival <= issue_arrival;
      multiply_rate <= rate[issue_class];
      multiply_rtp <= issue_rtp;
    end
  end

  // CYCLES 1 AND 2: PARTIAL PRODUCTS AND COMPRESSION
  // One array of 32 rows serves both halves of the rate. Cycle 1 takes rate bits 31:0 against the
  // arrival, cycle 2 rate bits 63:32 against the arrival moved up 32 columns, and adds the two rows
  // that cycle 1 left. Operations come one a frame, so the array is free again in cycle 3.
  function automatic int level_rows(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_base(int level);
    int base;
    base = 0;
    for (int step = 0; step < level; step++) begin
      base = base + level_rows(step);
    end
    return base;
  endfunction

  localparam int NODES = level_base(LEVELS) + level_rows(LEVELS);
  localparam int LAST_BASE = level_base(LEVELS);

  logic                        low_half;
  logic [31:0]                 rate_half;
  logic [95:LOW-31]            operand;
  logic [WIDTH-1:0]            redundant_sum;
  logic [WIDTH-1:0]            redundant_carry;
  logic [NODES-1:0][WIDTH-1:0] node;

  assign low_half = frame_phase;
  assign rate_half = low_half ? multiply_rate[31:0] : multiply_rate[63:32];
  assign operand = low_half ? {32'd0, multiply_arrival[63:LOW-31]} : {multiply_arrival, 19'd0};

  for (genvar row = 0; row < 32; row++) begin : gen_row
    for (genvar column = 0; column < WIDTH; column++) begin : gen_column
      assign node[row][column] = rate_half[row] & operand[column + LOW - row];
    end
  end

  assign node[32] = low_half ? '0 : redundant_sum;
  assign node[33] = low_half ? '0 : redundant_carry;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int IN_BASE = level_base(level);
    localparam int IN_ROWS = level_rows(level);
    localparam int OUT_BASE = level_base(level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x = node[IN_BASE + 3 * group];
      assign y = node[IN_BASE + 3 * group + 1];
      assign z = node[IN_BASE + 3 * group + 2];
      assign node[OUT_BASE + 2 * group] = x ^ y ^ z;
      assign majority = (x & y) | (x & z) | (y & z);
      assign node[OUT_BASE + 2 * group + 1] = majority << 1;
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : gen_pass
      assign node[OUT_BASE + 2 * GROUPS + row - 3 * GROUPS] = node[IN_BASE + row];
    end
  end

  // After cycle 1 these rows hold the low half, after cycle 2 the whole product.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redundant_sum <= '0;
      redundant_carry <= '0;
    end else begin
      redundant_sum <= node[LAST_BASE];
      redundant_carry <= node[LAST_BASE + 1];
    end
  end

  logic [31:0] ticks_rtp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticks_rtp <= '0;
    end else if (!frame_phase) begin
      ticks_rtp <= multiply_rtp;
    end
  end

  // CYCLE 3: FINAL ADD
  // The carry out of column 95 is dropped, which is the product modulo 2^96. Columns 44 to 47
  // only feed their carry into the ticks.
  logic [WIDTH-1:0] product_sum;
  logic [47:0]      ticks;

  assign product_sum = redundant_sum + redundant_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticks <= '0;
    end else begin
      ticks <= 48'(product_sum >> 4);
    end
  end

  // CYCLE 4: MEASURED OFFSET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l0_measured <= '0;
    end else begin
      l0_measured <= {ticks[47:16] - ticks_rtp, ticks[15:0]};
    end
  end

endmodule
