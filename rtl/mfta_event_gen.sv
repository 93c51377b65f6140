// Event generator: a queue of eight events a lane, served round-robin onto the event port.
module mfta_event_gen #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       evt_push,
  // Lane and lost bits are rebuilt here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][63:0] evt_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0]       evt_full,
  output logic [2:0]             evt_drop_add,

  output logic                   evt_valid,
  output logic [63:0]            evt_data,
  input  logic                   evt_ready
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 61;

  // LANE QUEUES
  logic [LANES-1:0][ENTRY_WIDTH-1:0]            queue_head;
  logic [LANES-1:0]                             queue_waiting;
  logic [LANES-1:0]                             queue_pop;
  logic [LANES-1:0]                             push_accept;
  logic [LANES-1:0]                             push_drop;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_queue
    logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry_q;
    logic [2:0]                        write_index;
    logic [2:0]                        read_index_q;
    logic [3:0]                        fill_q;
    logic [3:0]                        fill_up;
    logic [3:0]                        fill_down;
    logic                              lost_q;

    assign evt_full[lane] = fill_q[3];
    assign queue_waiting[lane] = |fill_q;
    assign push_accept[lane] = evt_push[lane] & ~fill_q[3];
    assign push_drop[lane] = evt_push[lane] & fill_q[3];
    assign queue_head[lane] = entry_q[read_index_q];
    assign write_index = read_index_q + fill_q[2:0];

    always_ff @(posedge clk) begin
      if (push_accept[lane]) begin
        entry_q[write_index] <= {evt_word[lane][60:50], lost_q, evt_word[lane][48:0]};
      end
    end

    // Fill level for both outcomes, so that evt_ready only picks one
    assign fill_up = push_accept[lane] ? fill_q + 4'd1 : fill_q;
    assign fill_down = push_accept[lane] ? fill_q : fill_q - 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index_q <= '0;
        fill_q <= '0;
        lost_q <= 1'b0;
      end else begin
        if (queue_pop[lane]) begin
          read_index_q <= read_index_q + 3'd1;
        end
        fill_q <= queue_pop[lane] ? fill_down : fill_up;
        if (evt_push[lane]) begin
          lost_q <= fill_q[3];
        end
      end
    end
  end

  // ROUND-ROBIN GRANT
  // The grant depends on flops only; evt_ready just enables the loads below.
  logic [2:0]       last_lane_q;
  logic [LANES-1:0] grant;
  logic [2:0]       grant_lane;
  logic             grant_found;

  always_comb begin
    grant = '0;
    grant_lane = '0;
    grant_found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!grant_found && queue_waiting[lane] && 3'(lane) > last_lane_q) begin
        grant[lane] = 1'b1;
        grant_lane = 3'(lane);
        grant_found = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!grant_found && queue_waiting[lane]) begin
        grant[lane] = 1'b1;
        grant_lane = 3'(lane);
        grant_found = 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  logic                   output_load;
  logic                   output_take;
  logic [ENTRY_WIDTH-1:0] grant_head;

  assign output_load = ~evt_valid | evt_ready;
  assign output_take = output_load & grant_found;
  assign queue_pop = output_take ? grant : '0;

  always_comb begin
    grant_head = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_head = grant_head | (queue_head[lane] & {ENTRY_WIDTH{grant[lane]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data <= '0;
      last_lane_q <= '0;
    end else begin
      if (output_load) begin
        evt_valid <= grant_found;
      end
      if (output_take) begin
        evt_data <= {grant_lane, grant_head};
        last_lane_q <= grant_lane;
      end
    end
  end

  // DROP COUNT
  // Lanes push in the same cycle, so several events can be dropped at once.
  logic [2:0] drop_total;

  always_comb begin
    drop_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drop_total = drop_total + 3'(push_drop[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_drop_add <= '0;
    end else begin
      evt_drop_add <= drop_total;
    end
  end

endmodule
