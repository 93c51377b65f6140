// Record intake: port register, lane steering and the per-lane queues.
module mfta_intake #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_ready,

  input  logic                    rec_valid,
  // flag bits 7:1 carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [111:0]            rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    rec_ready,

  output logic [LANES-1:0]        lane_pending,
  output logic [LANES-1:0]        queue_valid,
  output logic [LANES-1:0][101:0] queue_head,
  input  logic [LANES-1:0]        queue_pop,

  output logic                    drop_inc,
  output logic                    rec_inc
);

  localparam int DEPTH = 4;
  localparam int HEAD_WIDTH = 102;
  localparam logic [2:0] LANE_LIMIT = 3'(LANES);

  // PORT REGISTER
  logic                  accept;
  logic [2:0]            port_lane;
  logic [HEAD_WIDTH-1:0] port_head;
  logic [HEAD_WIDTH-1:0] input_head;
  logic                  input_valid;
  logic                  input_drop;

  assign accept = rec_valid & rec_ready;
  assign port_lane = rec_data[111:109];
  assign port_head = {rec_data[108:8], rec_data[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_head <= '0;
    end else if (accept) begin
      input_head <= port_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_drop <= 1'b0;
      lane_pending <= '0;
    end else begin
      input_valid <= accept;
      input_drop <= accept & (port_lane >= LANE_LIMIT);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_pending[lane] <= accept & (port_lane == 3'(lane));
      end
    end
  end

  // Both pulses leave one cycle after the transfer.
  assign rec_inc = input_valid;
  assign drop_inc = input_drop;

  // LANE QUEUES
  // Each queue shifts toward its head, so the head and the fill level come straight from flops.
  logic [LANES-1:0] lane_room;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_queue
    logic [DEPTH-1:0]                 entry_valid;
    logic [DEPTH-1:0][HEAD_WIDTH-1:0] entry;
    logic                             push;
    logic                             pop;
    logic [DEPTH-1:0]                 kept;
    logic [DEPTH-1:0]                 valid_next;
    logic [DEPTH-1:0]                 push_slot;

    assign push = lane_pending[lane];
    assign pop = queue_pop[lane] & entry_valid[0];

    // fill level, thermometer coded
    assign kept = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
    assign valid_next = push ? {kept[DEPTH-2:0], 1'b1} : kept;
    assign push_slot = push ? (valid_next & ~kept) : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= '0;
      end else begin
        entry_valid <= valid_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        for (int slot = 0; slot < DEPTH; slot++) begin
          if (push_slot[slot]) begin
            entry[slot] <= input_head;
          end else if (pop && slot < DEPTH - 1) begin
            entry[slot] <= entry[(slot + 1) % DEPTH];
          end
        end
      end
    end

    assign queue_valid[lane] = entry_valid[0];
    assign queue_head[lane] = entry[0];

    // Two more records can land after the ready flop falls: the one taken at this edge and the
    // one taken at the next. A lane therefore has room while it holds at most two after this edge.
    assign lane_room[lane] = ~valid_next[DEPTH-2];
  end

  // READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= core_ready & (&lane_room);
    end
  end

endmodule
