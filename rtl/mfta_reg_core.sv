// Register core on clk: request end of the crossing, global registers and host operations.
module mfta_reg_core #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   req_level,
  input  logic                   held_we,
  input  logic [15:0]            held_addr,
  input  logic [31:0]            held_wdata,
  output logic                   done_level,
  output logic [31:0]            rdata_hold,

  input  logic [LANES-1:0]       clear_done,
  output logic                   core_ready,
  output logic                   freeze,

  output logic [LANES-1:0]       host_valid,
  output logic                   host_we,
  output logic [15:0]            host_addr,
  output logic [31:0]            host_wdata,
  input  logic [LANES-1:0]       host_accept,
  input  logic [LANES-1:0]       host_done,
  input  logic [LANES-1:0][31:0] host_rdata,

  input  logic                   drop_inc,
  input  logic [2:0]             evt_drop_add,
  input  logic                   rec_inc
);

  localparam logic [31:0] BLOCK_ID = 32'h4D46_5441;
  localparam logic [31:0] BLOCK_CONFIG = {8'd0, 8'd4, 8'd32, 5'd0, 3'(LANES)};

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    LANE,
    DONE
  } state_t;

  state_t state;

  // REQUEST
  logic req_sync;

  sync_2ff #(
    .WIDTH(1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_level),
    .q    (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &clear_done;
    end
  end

  // Held fields are sampled only once the request has crossed, so they are stable here.
  logic start;

  assign start = (state == IDLE) & req_sync & core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_we <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else if (start) begin
      host_we <= held_we;
      host_addr <= held_addr;
      host_wdata <= held_wdata;
    end
  end

  // DECODE
  logic                   global_hit;
  logic                   window_hit;
  logic                   histogram_hit;
  logic [LANES-1:0]       lane_target;
  logic [LANES-1:0]       lane_select;
  logic                   lane_finished;
  logic [31:0]            lane_rdata;
  logic [31:0]            global_rdata;
  logic                   global_write;

  assign global_hit = (host_addr[15:3] == '0);
  assign window_hit = (host_addr[15:11] == 5'b00010);
  assign histogram_hit = host_addr[15] & (host_addr[11:10] != 2'd3) & ~host_we;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_target
    assign lane_target[lane] = (window_hit & (host_addr[10:8] == 3'(lane))) |
                               (histogram_hit & (host_addr[14:12] == 3'(lane)));
  end

  always_comb begin
    lane_rdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rdata = lane_rdata | (host_rdata[lane] & {32{lane_select[lane]}});
    end
  end

  assign lane_finished = |(host_done & lane_select);
  assign global_write = (state == ACCESS) & host_we & global_hit;

  // GLOBAL REGISTERS
  logic        scratch_write;
  logic        control_write;
  logic        drop_clear;
  logic        evt_drop_clear;
  logic        rec_clear;
  logic [31:0] scratch;
  logic [31:0] drop_count;
  logic [31:0] evt_drop_count;
  logic [31:0] rec_count;
  logic [32:0] evt_drop_sum;

  assign evt_drop_sum = {1'b0, evt_drop_count} + {30'd0, evt_drop_add};

  assign control_write = global_write & (host_addr[2:0] == 3'd2);
  assign drop_clear = global_write & (host_addr[2:0] == 3'd4);
  assign evt_drop_clear = global_write & (host_addr[2:0] == 3'd5);
  assign rec_clear = global_write & (host_addr[2:0] == 3'd6);
  assign scratch_write = global_write & (host_addr[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= 1'b0;
      scratch <= '0;
    end else begin
      if (control_write) begin
        freeze <= host_wdata[0];
      end
      if (scratch_write) begin
        scratch <= host_wdata;
      end
    end
  end

  // Counters. A clearing write wins over an increment in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      evt_drop_count <= '0;
      rec_count <= '0;
    end else begin
      if (drop_clear) begin
        drop_count <= '0;
      end else if (drop_inc && drop_count != '1) begin
        drop_count <= drop_count + 32'd1;
      end

      if (evt_drop_clear) begin
        evt_drop_count <= '0;
      end else if (evt_drop_sum[32]) begin
        evt_drop_count <= '1;
      end else begin
        evt_drop_count <= evt_drop_sum[31:0];
      end

      if (rec_clear) begin
        rec_count <= '0;
      end else if (rec_inc) begin
        rec_count <= rec_count + 32'd1;
      end
    end
  end

  always_comb begin
    case (host_addr[2:0])
      3'd0:    global_rdata = BLOCK_ID;
      3'd1:    global_rdata = BLOCK_CONFIG;
      3'd2:    global_rdata = {31'd0, freeze};
      3'd4:    global_rdata = drop_count;
      3'd5:    global_rdata = evt_drop_count;
      3'd6:    global_rdata = rec_count;
      3'd7:    global_rdata = scratch;
      default: global_rdata = '0;
    endcase
  end

  // ACCESS SEQUENCE
  // A fall of the request during an access means the port was reset. The access still completes,
  // but its done is withheld, so that it cannot acknowledge the next request.
  logic        request_dropped;
  logic        abandon;
  logic        finish;
  logic        rdata_load;
  logic [31:0] finish_rdata;

  assign abandon = request_dropped | ~req_sync;
  assign finish = ((state == ACCESS) & ~(|lane_target)) | ((state == LANE) & lane_finished);
  assign rdata_load = finish & ~abandon;

  always_comb begin
    if (host_we) begin
      finish_rdata = '0;
    end else if (state == LANE) begin
      finish_rdata = lane_rdata;
    end else if (global_hit) begin
      finish_rdata = global_rdata;
    end else begin
      finish_rdata = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_dropped <= 1'b0;
      done_level <= 1'b0;
      host_valid <= '0;
      lane_select <= '0;
    end else begin
      case (state)
        IDLE: begin
          request_dropped <= 1'b0;
          if (start) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          request_dropped <= abandon;
          if (|lane_target) begin
            host_valid <= lane_target;
            lane_select <= lane_target;
            state <= LANE;
          end else if (abandon) begin
            state <= IDLE;
          end else begin
            done_level <= 1'b1;
            state <= DONE;
          end
        end

        LANE: begin
          request_dropped <= abandon;
          host_valid <= host_valid & ~host_accept;
          if (lane_finished) begin
            lane_select <= '0;
            if (abandon) begin
              state <= IDLE;
            end else begin
              done_level <= 1'b1;
              state <= DONE;
            end
          end
        end

        DONE: begin
          if (!req_sync) begin
            done_level <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA HOLDER
  // No reset: a read whose done was raised before a core reset still completes with its data.
  always_ff @(posedge clk) begin
    if (rdata_load) begin
      rdata_hold <= finish_rdata;
    end
  end

endmodule
