// Types and sizes shared by the lane units.
package mfta_pkg;

  localparam int FLOWS = 32;
  localparam int CLASSES = 4;
  localparam int HEAD_WIDTH = 102;

  // Queue head fields
  localparam int HEAD_FLOW = 97;
  localparam int HEAD_ARRIVAL = 33;
  localparam int HEAD_RTP = 1;

  // State update at L2
  typedef enum logic [1:0] {
    LOOP_TRACK = 2'd0,  // record
    LOOP_COAST = 2'd1,  // coast record or step
    LOOP_LOAD  = 2'd2,  // first record
    LOOP_ZERO  = 2'd3   // initialisation
  } loop_mode_t;

  // Sample kinds, also the engine index
  localparam int WANDER = 0;
  localparam int DRIFT = 1;
  localparam int LATENCY = 2;

  // Host operation, decoded at issue and held until it completes. CLEAR and FLOW_CONFIG act at
  // issue only and are not carried.
  typedef struct packed {
    logic        write;
    logic        rate_low;
    logic        rate_high;
    logic        gain;
    logic        shift;
    logic        thresh;
    logic        phase_high;
    logic        phase_low;
    logic        flow_status;
    logic        histogram;
    logic [1:0]  rate_class;
    logic [4:0]  flow;
    logic [1:0]  engine;
    logic [4:0]  bin;
    logic [31:0] data;
  } host_op_t;

endpackage
