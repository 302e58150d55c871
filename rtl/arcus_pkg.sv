// Arcus-DET shared parameters and types

package arcus_pkg;

  // MAC array shape
  localparam int OUT_LANES = 8;
  localparam int IN_LANES = 4;
  localparam int LANES = OUT_LANES * IN_LANES;
  localparam int ACC_BITS = 24;

  // Layer program limits
  localparam int MAX_LAYERS = 8;
  localparam int MAX_WIDTH = 320;
  localparam int MAX_HEIGHT = 192;
  localparam int MAX_ANCHORS = 3;

  // Memories
  localparam int WEIGHT_WORDS = 1024;
  localparam int WEIGHT_BITS = 256;
  localparam int ROW_BANKS = 4;
  localparam int ROW_WORDS = 256;
  localparam int ROW_BITS = 128;
  localparam int SLOT_WORDS = 80;
  localparam int STORE_ENTRIES = 256;
  localparam int STORE_BANK_WORDS = 128;

  // Queues
  localparam int BOX_QUEUE_DEPTH = 4;
  localparam int DET_FIFO_DEPTH = 8;

  // One layer descriptor, as loaded over AXI4-Lite
  typedef struct packed {
    logic [8:0] width;
    logic [7:0] height;
    logic [4:0] in_groups;
    logic [3:0] out_groups;
    logic       kernel3;
    logic       pool;
    logic       relu;
    logic [3:0] ring_base;
    logic [9:0] weight_base;
    logic [9:0] param_base;
  } layer_desc_t;

  // Frame and decoder settings
  typedef struct packed {
    logic [8:0]  frame_width;
    logic [7:0]  frame_height;
    logic [3:0]  layer_count;
    logic [15:0] score_min;
    logic [7:0]  iou_max;
    logic [2:0]  grid_shift;
    logic [8:0]  due_margin;
    logic [2:0][8:0] anchor_width;
    logic [2:0][8:0] anchor_height;
  } frame_cfg_t;

  // Box as held in the candidate store and sent on det_tdata
  typedef struct packed {
    logic        zero;
    logic [11:0] seq;
    logic        class_id;
    logic [15:0] score;
    logic [7:0]  y1;
    logic [8:0]  x1;
    logic [7:0]  y0;
    logic [8:0]  x0;
  } box_t;

endpackage
