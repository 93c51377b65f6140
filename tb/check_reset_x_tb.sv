// Four-state check that the control outputs are known once both resets have acted.
`timescale 1ns/1ps
module check_reset_x_tb;

  localparam real CLK_PERIOD = 7.692;
  localparam real REG_CLK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 4;  // the specification's minimum lengths
  localparam int PORT_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         rec_valid = 1'b0;
  logic [111:0] rec_data = '0;
  logic         evt_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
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
    .rec_valid(rec_valid),
    .rec_data (rec_data),
    .rec_ready(rec_ready),
    .evt_valid(evt_valid),
    .evt_data (evt_data),
    .evt_ready(evt_ready),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // SAMPLING
  // Outputs are read at the falling edge, away from the flops' own edge.
  logic checking = 1'b0;
  int   samples [3];
  int   unknown [3];
  real  first_unknown [3];
  int   ready_cycle = -1;
  int   cycle = 0;
  string names [3] = '{"rec_ready", "evt_valid", "reg_ack"};

  task automatic sample(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample(0, rec_ready);
      sample(1, evt_valid);
      cycle++;
      if (ready_cycle < 0 && rec_ready === 1'b1) ready_cycle = cycle;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) sample(2, reg_ack);
  end

  // RESETS FROM AN UNKNOWN START
  initial begin
    bit failed;

    repeat (5) @(posedge clk);
    #1.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.5;
    checking = 1'b1;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1.1;
        rst_n = 1'b1;
      end
      begin
        repeat (PORT_RESET_CYCLES) @(posedge reg_clk);
        #2.3;
        reg_rst_n = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    // REPORT
    failed = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if (samples[index] == 0) begin
        $display("x check: %s never sampled", names[index]);
        failed = 1'b1;
      end else if (unknown[index] != 0) begin
        $display("x check: %s unknown in %0d of %0d samples, first at %0.3f ns", names[index], unknown[index],
                 samples[index], first_unknown[index]);
        failed = 1'b1;
      end else begin
        $display("x check: %s known in all %0d samples", names[index], samples[index]);
      end
    end

    // A design held in reset would pass the count above, so the port must also become ready.
    if (ready_cycle < 0) begin
      $display("x check: rec_ready never rose in %0d cycles", cycle);
      failed = 1'b1;
    end else begin
      $display("x check: rec_ready rose %0d cycles after the resets were asserted", ready_cycle);
    end

    if (failed) begin
      $display("X CHECK FAIL");
      $error("control output unknown after reset");
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

endmodule
