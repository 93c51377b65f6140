// Media flow timing analyzer top level.
module mfta #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         rec_valid,
  input  logic [111:0] rec_data,
  output logic         rec_ready,

  output logic         evt_valid,
  output logic [63:0]  evt_data,
  input  logic         evt_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  // read only by the chains that are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_clk_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .rst_n_out(port_rst_n)
  );

  // INTAKE
  logic                    core_ready;
  logic [LANES-1:0]        lane_pending;
  logic [LANES-1:0]        queue_valid;
  logic [LANES-1:0][101:0] queue_head;
  logic [LANES-1:0]        queue_pop;
  logic                    drop_inc;
  logic                    rec_inc;

  mfta_intake #(
    .LANES(LANES)
  ) u_intake (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_ready  (core_ready),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .lane_pending(lane_pending),
    .queue_valid (queue_valid),
    .queue_head  (queue_head),
    .queue_pop   (queue_pop),
    .drop_inc    (drop_inc),
    .rec_inc     (rec_inc)
  );

  // LANES
  logic                   freeze;
  logic [LANES-1:0]       clear_done;
  logic [LANES-1:0]       host_valid;
  logic                   host_we;
  logic [15:0]            host_addr;
  logic [31:0]            host_wdata;
  logic [LANES-1:0]       host_accept;
  logic [LANES-1:0]       host_done;
  logic [LANES-1:0][31:0] host_rdata;
  logic [LANES-1:0]       evt_push;
  logic [LANES-1:0][63:0] evt_word;
  logic [LANES-1:0]       evt_full;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mfta_lane #(
      .LANE_INDEX(lane)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode),
      .queue_valid (queue_valid[lane]),
      .queue_head  (queue_head[lane]),
      .lane_pending(lane_pending[lane]),
      .queue_pop   (queue_pop[lane]),
      .host_valid  (host_valid[lane]),
      .host_we     (host_we),
      .host_addr   (host_addr),
      .host_wdata  (host_wdata),
      .host_accept (host_accept[lane]),
      .host_done   (host_done[lane]),
      .host_rdata  (host_rdata[lane]),
      .freeze      (freeze),
      .clear_done  (clear_done[lane]),
      .evt_push    (evt_push[lane]),
      .evt_word    (evt_word[lane]),
      .evt_full    (evt_full[lane])
    );
  end

  // EVENTS
  logic [2:0] evt_drop_add;

  mfta_event_gen #(
    .LANES(LANES)
  ) u_event_gen (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .evt_push    (evt_push),
    .evt_word    (evt_word),
    .evt_full    (evt_full),
    .evt_drop_add(evt_drop_add),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready)
  );

  // REGISTER PORT
  logic        req_level;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        done_level;
  logic [31:0] rdata_hold;

  mfta_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .rst_n     (port_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .req_level (req_level),
    .held_we   (held_we),
    .held_addr (held_addr),
    .held_wdata(held_wdata),
    .done_level(done_level),
    .rdata_hold(rdata_hold)
  );

  mfta_reg_core #(
    .LANES(LANES)
  ) u_reg_core (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .req_level   (req_level),
    .held_we     (held_we),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .done_level  (done_level),
    .rdata_hold  (rdata_hold),
    .clear_done  (clear_done),
    .core_ready  (core_ready),
    .freeze      (freeze),
    .host_valid  (host_valid),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_accept (host_accept),
    .host_done   (host_done),
    .host_rdata  (host_rdata),
    .drop_inc    (drop_inc),
    .evt_drop_add(evt_drop_add),
    .rec_inc     (rec_inc)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
