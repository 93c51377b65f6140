// Rate converter: class rates, truncated arrival times rate product and measured offset.
module mfta_rate_conv
  import mfta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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

  // Product columns 44 to 95 are built; ticks are columns 48 to 95.
  localparam int LOW = 44;
  localparam int WIDTH = 52;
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
  logic [63:0] multiply_arrival;
  logic [63:0] multiply_rate;
  logic [31:0] multiply_rtp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_arrival <= '0;
      multiply_rate <= '0;
      multiply_rtp <= '0;
    end else begin
      multiply_arrival <= issue_arrival;
      multiply_rate <= rate[issue_class];
      multiply_rtp <= issue_rtp;
    end
  end

  // CYCLE 1: PARTIAL PRODUCTS AND EIGHT CARRY-SAVE LEVELS
  // Row r holds arrival times rate bit r, restricted to the built columns.
  function automatic int level_rows(int level);
    int rows;
    rows = 64;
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

  logic [NODES-1:0][WIDTH-1:0] node;

  for (genvar row = 0; row < 64; row++) begin : gen_row
    for (genvar column = 0; column < WIDTH; column++) begin : gen_column
      localparam int BIT = column + LOW - row;
      if (BIT >= 0 && BIT < 64) begin : gen_term
        assign node[row][column] = multiply_arrival[BIT] & multiply_rate[row];
      end else begin : gen_empty
        assign node[row][column] = 1'b0;
      end
    end
  end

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

  logic [3:0][WIDTH-1:0] partial_rows;
  logic [31:0]           partial_rtp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_rows <= '0;
      partial_rtp <= '0;
    end else begin
      partial_rows <= node[LAST_BASE +: 4];
      partial_rtp <= multiply_rtp;
    end
  end

  // CYCLE 2: LAST TWO LEVELS
  logic [WIDTH-1:0] level9_sum;
  logic [WIDTH-1:0] level9_majority;
  logic [WIDTH-1:0] level9_carry;
  logic [WIDTH-1:0] level10_sum;
  logic [WIDTH-1:0] level10_majority;
  logic [WIDTH-1:0] level10_carry;
  logic [WIDTH-1:0] redundant_sum;
  logic [WIDTH-1:0] redundant_carry;
  logic [31:0]      redundant_rtp;

  assign level9_sum = partial_rows[0] ^ partial_rows[1] ^ partial_rows[2];
  assign level9_majority = (partial_rows[0] & partial_rows[1]) | (partial_rows[0] & partial_rows[2]) | (partial_rows[1] & partial_rows[2]);
  assign level9_carry = level9_majority << 1;
  assign level10_sum = level9_sum ^ level9_carry ^ partial_rows[3];
  assign level10_majority = (level9_sum & level9_carry) | (level9_sum & partial_rows[3]) | (level9_carry & partial_rows[3]);
  assign level10_carry = level10_majority << 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redundant_sum <= '0;
      redundant_carry <= '0;
      redundant_rtp <= '0;
    end else begin
      redundant_sum <= level10_sum;
      redundant_carry <= level10_carry;
      redundant_rtp <= partial_rtp;
    end
  end

  // CYCLE 3: FINAL ADD
  // The carry out of column 95 is dropped, which is the product modulo 2^96. Columns 44 to 47
  // only feed their carry into the ticks.
  logic [WIDTH-1:0] product_sum;
  logic [47:0]      ticks;
  logic [31:0]      ticks_rtp;

  assign product_sum = redundant_sum + redundant_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticks <= '0;
      ticks_rtp <= '0;
    end else begin
      ticks <= 48'(product_sum >> 4);
      ticks_rtp <= redundant_rtp;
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
