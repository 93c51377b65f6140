// Tracking loop: 32 flow states, read-ahead, bypass, prediction and gain-shifted update.
module mfta_loop
  import mfta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_write,
  input  logic        host_gain,
  input  logic        host_phase_high,
  input  logic        host_phase_low,
  input  logic        host_flow_status,
  input  logic [1:0]  host_class,
  input  logic [4:0]  host_kp,
  input  logic [4:0]  host_kd,

  input  logic [4:0]  offset_flow,
  input  logic [4:0]  l0_flow,
  input  logic [11:0] l0_gap,
  input  logic [47:0] l0_measured,
  input  logic        l1_host,
  input  logic        l1_state_write,
  input  loop_mode_t  l1_loop_mode,
  input  logic [4:0]  l1_flow,
  input  logic [1:0]  l1_class,
  input  logic        l2_state_write,
  input  logic [4:0]  l2_flow,

  output logic [63:0] bin_wander,
  output logic [15:0] bin_drift,
  output logic [47:0] bin_latency,
  output logic [31:0] read_data
);

  // 3:2 compressor on 64-bit rows
  function automatic logic [63:0] csa_sum(logic [63:0] x, logic [63:0] y, logic [63:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [63:0] csa_carry(logic [63:0] x, logic [63:0] y, logic [63:0] z);
    logic [63:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return majority << 1;
  endfunction

  // FLOW STATE
  logic [FLOWS-1:0][63:0] flow_phase;
  logic [FLOWS-1:0][15:0] flow_drift;
  logic [63:0]            bypass_phase;
  logic [15:0]            bypass_drift;

  // L0: READ-AHEAD
  logic [FLOWS-1:0] l0_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l0_onehot <= '0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        l0_onehot[flow] <= (offset_flow == 5'(flow));
      end
    end
  end

  logic [63:0] l0_phase;
  logic [15:0] l0_drift;

  always_comb begin
    l0_phase = '0;
    l0_drift = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      l0_phase = l0_phase | (flow_phase[flow] & {64{l0_onehot[flow]}});
      l0_drift = l0_drift | (flow_drift[flow] & {16{l0_onehot[flow]}});
    end
  end

  // The operation one frame ahead writes its state at the end of this cycle, too late for the read.
  logic l0_bypass;

  assign l0_bypass = l2_state_write & (l0_flow == l2_flow);

  // Radix-4 digits of the gap
  logic [6:0]  l0_single;
  logic [6:0]  l0_double;
  logic [6:0]  l0_negative;
  logic [14:0] gap_bits;

  assign gap_bits = {2'b00, l0_gap, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 7; digit++) begin
      l0_single[digit] = gap_bits[2 * digit + 1] ^ gap_bits[2 * digit];
      l0_double[digit] = (gap_bits[2 * digit + 2] & ~gap_bits[2 * digit + 1] & ~gap_bits[2 * digit])
                       | (~gap_bits[2 * digit + 2] & gap_bits[2 * digit + 1] & gap_bits[2 * digit]);
      l0_negative[digit] = gap_bits[2 * digit + 2];
    end
  end

  logic [63:0] l1_phase_read;
  logic [15:0] l1_drift_read;
  logic        l1_bypass;
  logic [6:0]  l1_single;
  logic [6:0]  l1_double;
  logic [6:0]  l1_negative;
  logic [47:0] l1_measured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_phase_read <= '0;
      l1_drift_read <= '0;
      l1_bypass <= 1'b0;
      l1_single <= '0;
      l1_double <= '0;
      l1_negative <= '0;
      l1_measured <= '0;
    end else begin
      l1_phase_read <= l0_phase;
      l1_drift_read <= l0_drift;
      l1_bypass <= l0_bypass;
      l1_single <= l0_single;
      l1_double <= l0_double;
      l1_negative <= l0_negative;
      l1_measured <= l0_measured;
    end
  end

  // L1: BYPASS SELECT
  logic [63:0] phase;
  logic [15:0] drift;

  assign phase = l1_bypass ? bypass_phase : l1_phase_read;
  assign drift = l1_bypass ? bypass_drift : l1_drift_read;

  // L1: DRIFT TIMES GAP
  // Seven radix-4 rows with the sign extension folded into constant bits. Row 0 carries {~s, s, s}
  // above its 16 data bits and rows 1 to 6 carry {1, ~s}. The 2^30 that this adds is taken back by
  // ones in columns 30 to 63 of row 6. The predicted tree adds the product, and the error tree
  // subtracts it by inverting the sign of each digit.
  logic [6:0][16:0] magnitude;
  logic [6:0][16:0] predict_digit;
  logic [6:0][16:0] error_digit;
  logic [6:0][63:0] predict_row;
  logic [6:0][63:0] error_row;
  logic [63:0]      predict_negative;
  logic [63:0]      error_negative;

  always_comb begin
    for (int digit = 0; digit < 7; digit++) begin
      magnitude[digit] = ({drift[15], drift} & {17{l1_single[digit]}}) | ({drift, 1'b0} & {17{l1_double[digit]}});
      predict_digit[digit] = magnitude[digit] ^ {17{l1_negative[digit]}};
      error_digit[digit] = magnitude[digit] ^ {17{~l1_negative[digit]}};
    end
  end

  always_comb begin
    predict_row = '0;
    error_row = '0;
    predict_row[0][18:0] = {~predict_digit[0][16], predict_digit[0][16], predict_digit[0]};
    error_row[0][18:0] = {~error_digit[0][16], error_digit[0][16], error_digit[0]};
    for (int digit = 1; digit < 7; digit++) begin
      predict_row[digit][2 * digit +: 18] = {1'b1, ~predict_digit[digit][16], predict_digit[digit][15:0]};
      error_row[digit][2 * digit +: 18] = {1'b1, ~error_digit[digit][16], error_digit[digit][15:0]};
    end
    predict_row[6][63:30] = '1;
    error_row[6][63:30] = '1;
  end

  // Each negative digit adds one at its own column. The error tree also adds the one of -phase.
  always_comb begin
    predict_negative = '0;
    error_negative = '0;
    for (int digit = 0; digit < 7; digit++) begin
      predict_negative[2 * digit] = l1_negative[digit];
    end
    for (int digit = 1; digit < 7; digit++) begin
      error_negative[2 * digit] = ~l1_negative[digit];
    end
    error_negative[1:0] = l1_negative[0] ? 2'b01 : 2'b10;
  end

  // L1: PREDICTED PHASE
  logic [63:0] predict_a1;
  logic [63:0] predict_b1;
  logic [63:0] predict_c1;
  logic [63:0] predict_d1;
  logic [63:0] predict_e1;
  logic [63:0] predict_f1;
  logic [63:0] predict_a2;
  logic [63:0] predict_b2;
  logic [63:0] predict_c2;
  logic [63:0] predict_d2;
  logic [63:0] predict_a3;
  logic [63:0] predict_b3;
  logic [63:0] predict_a4;
  logic [63:0] predict_b4;
  logic [63:0] predicted;

  assign predict_a1 = csa_sum(phase, predict_negative, predict_row[0]);
  assign predict_b1 = csa_carry(phase, predict_negative, predict_row[0]);
  assign predict_c1 = csa_sum(predict_row[1], predict_row[2], predict_row[3]);
  assign predict_d1 = csa_carry(predict_row[1], predict_row[2], predict_row[3]);
  assign predict_e1 = csa_sum(predict_row[4], predict_row[5], predict_row[6]);
  assign predict_f1 = csa_carry(predict_row[4], predict_row[5], predict_row[6]);
  assign predict_a2 = csa_sum(predict_a1, predict_b1, predict_c1);
  assign predict_b2 = csa_carry(predict_a1, predict_b1, predict_c1);
  assign predict_c2 = csa_sum(predict_d1, predict_e1, predict_f1);
  assign predict_d2 = csa_carry(predict_d1, predict_e1, predict_f1);
  assign predict_a3 = csa_sum(predict_a2, predict_b2, predict_c2);
  assign predict_b3 = csa_carry(predict_a2, predict_b2, predict_c2);
  assign predict_a4 = csa_sum(predict_a3, predict_b3, predict_d2);
  assign predict_b4 = csa_carry(predict_a3, predict_b3, predict_d2);
  assign predicted = predict_a4 + predict_b4;

  // L1: ERROR
  // The measured offset fills columns 16 to 63 and the sign ones columns 0 to 12, so they share a row.
  logic [63:0] measured_row;
  logic [63:0] error_a1;
  logic [63:0] error_b1;
  logic [63:0] error_c1;
  logic [63:0] error_d1;
  logic [63:0] error_e1;
  logic [63:0] error_f1;
  logic [63:0] error_a2;
  logic [63:0] error_b2;
  logic [63:0] error_c2;
  logic [63:0] error_d2;
  logic [63:0] error_a3;
  logic [63:0] error_b3;
  logic [63:0] error_a4;
  logic [63:0] error_b4;
  logic [63:0] error;

  assign measured_row = {l1_measured, 16'h0000} | error_negative;
  assign error_a1 = csa_sum(~phase, measured_row, error_row[0]);
  assign error_b1 = csa_carry(~phase, measured_row, error_row[0]);
  assign error_c1 = csa_sum(error_row[1], error_row[2], error_row[3]);
  assign error_d1 = csa_carry(error_row[1], error_row[2], error_row[3]);
  assign error_e1 = csa_sum(error_row[4], error_row[5], error_row[6]);
  assign error_f1 = csa_carry(error_row[4], error_row[5], error_row[6]);
  assign error_a2 = csa_sum(error_a1, error_b1, error_c1);
  assign error_b2 = csa_carry(error_a1, error_b1, error_c1);
  assign error_c2 = csa_sum(error_d1, error_e1, error_f1);
  assign error_d2 = csa_carry(error_d1, error_e1, error_f1);
  assign error_a3 = csa_sum(error_a2, error_b2, error_c2);
  assign error_b3 = csa_carry(error_a2, error_b2, error_c2);
  assign error_a4 = csa_sum(error_a3, error_b3, error_d2);
  assign error_b4 = csa_carry(error_a3, error_b3, error_d2);
  assign error = error_a4 + error_b4;

  // L1: GAINS
  logic [CLASSES-1:0][4:0] gain_kp;
  logic [CLASSES-1:0][4:0] gain_kd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_kp <= '0;
      gain_kd <= '0;
    end else if (l1_host && host_write && host_gain) begin
      gain_kp[host_class] <= host_kp;
      gain_kd[host_class] <= host_kd;
    end
  end

  // L1: HOST READS
  always_comb begin
    read_data = '0;
    if (l1_host && host_phase_high) begin
      read_data = phase[63:32];
    end
    if (l1_host && host_phase_low) begin
      read_data = phase[31:0];
    end
    if (l1_host && host_flow_status) begin
      read_data[15:0] = drift;
    end
    if (l1_host && host_gain) begin
      read_data[4:0] = gain_kp[host_class];
      read_data[12:8] = gain_kd[host_class];
    end
  end

  logic [63:0]      l2_predicted;
  logic [63:0]      l2_error;
  logic [15:0]      l2_drift;
  logic [47:0]      l2_measured;
  logic [4:0]       l2_kp;
  logic [4:0]       l2_kd;
  loop_mode_t       l2_loop_mode;
  logic [FLOWS-1:0] l2_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_predicted <= '0;
      l2_error <= '0;
      l2_drift <= '0;
      l2_measured <= '0;
      l2_kp <= '0;
      l2_kd <= '0;
      l2_loop_mode <= LOOP_TRACK;
      l2_write <= '0;
    end else begin
      l2_predicted <= predicted;
      l2_error <= error;
      l2_drift <= drift;
      l2_measured <= l1_measured;
      l2_kp <= gain_kp[l1_class];
      l2_kd <= gain_kd[l1_class];
      l2_loop_mode <= l1_loop_mode;
      for (int flow = 0; flow < FLOWS; flow++) begin
        l2_write[flow] <= l1_state_write & (l1_flow == 5'(flow));
      end
    end
  end

  // L2: PHASE UPDATE
  logic [63:0] phase_step;
  logic [63:0] phase_base;
  logic [63:0] new_phase;

  assign phase_step = (l2_loop_mode == LOOP_TRACK) ? 64'($signed(l2_error) >>> l2_kp) : '0;

  always_comb begin
    case (l2_loop_mode)
      LOOP_LOAD: phase_base = {l2_measured, 16'h0000};
      LOOP_ZERO: phase_base = '0;
      default:   phase_base = l2_predicted;
    endcase
  end

  assign new_phase = phase_base + phase_step;

  // L2: DRIFT UPDATE
  // A shifted error outside 17 bits saturates whatever the drift, so only 18 bits are added.
  logic [63:0] drift_step;
  logic        drift_step_fits;
  logic [17:0] drift_sum;
  logic [15:0] drift_saturated;
  logic [15:0] new_drift;

  assign drift_step = 64'($signed(l2_error) >>> l2_kd);
  assign drift_step_fits = (drift_step[63:16] == {48{drift_step[16]}});
  assign drift_sum = {{2{l2_drift[15]}}, l2_drift} + {drift_step[16], drift_step[16:0]};

  always_comb begin
    if (!drift_step_fits) begin
      drift_saturated = drift_step[63] ? 16'h8000 : 16'h7FFF;
    end else if (drift_sum[17:15] == 3'b000 || drift_sum[17:15] == 3'b111) begin
      drift_saturated = drift_sum[15:0];
    end else begin
      drift_saturated = drift_sum[17] ? 16'h8000 : 16'h7FFF;
    end
  end

  always_comb begin
    case (l2_loop_mode)
      LOOP_TRACK: new_drift = drift_saturated;
      LOOP_COAST: new_drift = l2_drift;
      default:    new_drift = '0;
    endcase
  end

  // L2: WRITES
  // Each entry loads only under its own enable, so synthesis puts the bank behind a clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_phase <= '0;
      flow_drift <= '0;
    end else begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (l2_write[flow]) begin
          flow_phase[flow] <= new_phase;
          flow_drift[flow] <= new_drift;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_phase <= '0;
      bypass_drift <= '0;
    end else if (l2_state_write) begin
      bypass_phase <= new_phase;
      bypass_drift <= new_drift;
    end
  end

  // SAMPLES
  // The drift sample is the new drift, which the bypass register holds in the bin cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_wander <= '0;
      bin_latency <= '0;
    end else begin
      bin_wander <= l2_error;
      bin_latency <= l2_measured;
    end
  end

  assign bin_drift = bypass_drift;

endmodule
