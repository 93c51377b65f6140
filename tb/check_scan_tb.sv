// Shift bench that flushes a pseudo-random pattern through every scan chain.
`timescale 1ns/1ps
module check_scan_tb;
  import check_scan_chains_pkg::*;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int EXTRA_BITS = 64;  // compared past the longest chain

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA_BITS;

  // SHIFT MODE
  // Both clocks run at the shift rate in phase. The resets are pulsed once, so that the reset
  // synchronizers, which are in no chain, come out of their unknown start, and are then held released.
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;

  wire          rec_ready;
  wire          evt_valid;
  wire  [63:0]  evt_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  mfta dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .rec_valid(1'b0),
    .rec_data ('0),
    .rec_ready(rec_ready),
    .evt_valid(evt_valid),
    .evt_data (evt_data),
    .evt_ready(1'b0),
    .reg_req  (1'b0),
    .reg_we   (1'b0),
    .reg_addr ('0),
    .reg_wdata('0),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;

  // PATTERN
  // One 32-bit LFSR a chain, each from its own seed, so that no two chains carry the same bits.
  logic [31:0] lfsr [CHAINS];
  logic        shifted [CHAINS][CYCLES + 1];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];
  logic        first_expected [CHAINS];
  logic        first_seen [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    bit failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      compared[chain] = 0;
      wrong[chain] = 0;
    end

    // RESET PULSE
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // SHIFT
    // Edge p takes the bit set half a period before it. After edge p the last flop of a chain of length L
    // holds the bit taken at edge p - L + 1, which is read at the next falling edge.
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain][edge_count] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          logic expected;
          expected = shifted[chain][edge_count - LENGTH[chain] + 1] ^ INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = edge_count;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
      end
    end

    // REPORT
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0 || compared[chain] < EXTRA_BITS) begin
        $display("scan check: chain %0d has %0d flops and %0d bits compared", chain, LENGTH[chain], compared[chain]);
        failed = 1'b1;
      end else if (wrong[chain] != 0) begin
        $display("scan check: chain %0d of %0d flops: %0d of %0d bits wrong, first at edge %0d (expected %b, read %b)",
                 chain, LENGTH[chain], wrong[chain], compared[chain], first_wrong[chain], first_expected[chain],
                 first_seen[chain]);
        failed = 1'b1;
      end else begin
        $display("scan check: chain %0d of %0d flops: %0d bits shifted through", chain, LENGTH[chain], compared[chain]);
      end
    end

    if (failed) begin
      $display("SCAN CHECK FAIL");
      $error("scan chain broken");
    end else begin
      $display("SCAN CHECK PASS");
    end
    $finish;
  end

endmodule
