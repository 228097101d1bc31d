// Types and constants shared by the gclk pipeline units.
package psw_pkg;

  localparam int BANKS = 4;
  localparam int STAGES = 10;               // C1 to C10 after the input register
  localparam int CODE_W = 89;               // longest code, a vertex with three 24-bit fields
  localparam int WINDOW_W = 256;
  localparam logic [3:0] RATIO_FULL = 4'hF; // the ratio never exceeds 11, so 15 marks a full bin

  // Previous values of a bin, the C4 part of its context row
  typedef struct packed {
    logic [23:0] x;
    logic [23:0] y;
    logic [23:0] z;
    logic [15:0] index;
  } values_t;

  // Block position of a bin, the C8 part of its context row
  typedef struct packed {
    logic [21:0] pointer;                   // 64-byte units from HEAP_BASE
    logic [1:0]  size;                      // 1, 2, 3 for 64, 128, 256 bytes
    logic [10:0] fill;                      // bits used in the open block
    logic [3:0]  ratio;
    logic        open;
  } position_t;

  // Record control that travels with a slot from C1 to C10
  typedef struct packed {
    logic       vertex;
    logic [7:0] row;                        // bin[9:2]
    logic [1:0] bank;                       // bin[1:0]
    logic       new_bin;                    // differs from the last bin dispatched to its bank
    logic       evict;                      // the bank had an open bin that this record displaces
    logic       forward;                    // slot 1 on the bin of slot 0 in the same beat
  } slot_ctrl_t;

  // Maintenance commands from the allocator to every bank
  typedef enum logic [1:0] {
    MAINT_NONE  = 2'd0,
    MAINT_CLEAR = 2'd1,
    MAINT_EVICT = 2'd2,
    MAINT_READ  = 2'd3
  } maint_op_t;

  localparam int POSITION_W = $bits(position_t);

endpackage
