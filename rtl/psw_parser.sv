// Input parser with the skid buffer, record decode, configuration hand-off and dispatch.
module psw_parser
  import psw_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   clk_in,         // behind cg_in
  input  logic                   rst_n,
  input  logic                   rst_async_n,

  // BINNER LINK
  input  logic [1:0]             bin_valid,
  input  logic [95:0]            bin_rec0,
  input  logic [95:0]            bin_rec1,
  output logic                   bin_ready,

  // PIPELINE
  input  logic                   hold,
  input  logic                   pipe_empty,     // no record in C1 to C10
  input  logic                   alloc_busy,     // flush or clearing sweep
  input  logic                   flush_forget,   // the flush has emptied every bank
  output logic [LANES-1:0]       disp_valid,
  output slot_ctrl_t [LANES-1:0] disp_ctrl,
  output logic [LANES-1:0][71:0] disp_fields,

  // CONFIGURATION AND ERRORS
  output logic                   cfg_valid,
  output logic [7:0]             cfg_addr,
  output logic [31:0]            cfg_data,
  output logic                   type_error,

  // GATE ENABLES
  output logic                   cg_in_enable,
  output logic [LANES-1:0]       lane_hint,
  output logic [BANKS-1:0]       bank_hint
);

  localparam logic [1:0] TYPE_VERTEX = 2'b00;
  localparam logic [1:0] TYPE_CONFIG = 2'b10;
  localparam logic [1:0] TYPE_RESERVED = 2'b11;

  // PORT ACCEPT
  logic ready_q;
  logic accept;
  logic accept_beat;
  logic malformed;
  logic port_config;

  assign accept = ready_q && (bin_valid != 2'b00);
  assign accept_beat = accept && bin_valid[0];
  assign malformed = accept && (bin_valid == 2'b10);
  assign port_config = (bin_rec0[95:94] == TYPE_CONFIG) || (bin_valid[1] && bin_rec1[95:94] == TYPE_CONFIG);
  assign bin_ready = ready_q & rst_async_n;

  // SKID BUFFER AND INPUT REGISTER
  logic [1:0]       skid_valid;
  logic [1:0]       skid_slot1;
  logic [1:0]       skid_config;
  logic             skid_read;
  logic             skid_write;
  logic [95:0]      skid_rec0 [2];
  logic [95:0]      skid_rec1 [2];

  logic             c0_valid;
  logic [1:0]       c0_pending;
  logic [95:0]      c0_rec [2];

  // SLOT DECODE
  logic [1:0]       slot_type [2];
  logic [7:0]       slot_row [2];
  logic [1:0]       slot_bank [2];

  for (genvar s = 0; s < 2; s++) begin : g_decode
    assign slot_type[s] = c0_rec[s][95:94];
    assign slot_row[s] = c0_rec[s][93:86];
    assign slot_bank[s] = c0_rec[s][85:84];
  end

  // BANK STATE
  logic [7:0]       last_row [BANKS];
  logic [BANKS-1:0] last_valid;
  logic [BANKS-1:0] new_last;                    // a new bin was dispatched to the bank in the last cycle

  // DISPATCH
  logic [1:0]       handled;
  logic [1:0]       dispatched;
  logic             config_issue;
  logic             config_slot;
  logic             drop_reserved;
  logic             new0;
  logic             new1;
  logic             evict0;
  logic             evict1;
  logic             forward1;
  logic             same_bank;
  logic             slot0_clear;
  logic             rate_ok1;
  logic             lane_ok1;

  always_comb begin
    handled = 2'b00;
    dispatched = 2'b00;
    config_issue = 1'b0;
    config_slot = 1'b0;
    drop_reserved = 1'b0;
    new0 = !last_valid[slot_bank[0]] || (last_row[slot_bank[0]] != slot_row[0]);
    evict0 = new0 && last_valid[slot_bank[0]];
    same_bank = 1'b0;
    new1 = 1'b0;
    evict1 = 1'b0;
    forward1 = 1'b0;
    rate_ok1 = 1'b0;
    lane_ok1 = 1'b0;
    slot0_clear = 1'b0;

    if (c0_valid && !hold) begin
      // slot 0
      if (c0_pending[0]) begin
        if (slot_type[0] == TYPE_RESERVED) begin
          handled[0] = 1'b1;
          drop_reserved = 1'b1;
        end else if (slot_type[0] == TYPE_CONFIG) begin
          if (pipe_empty && !alloc_busy) begin
            handled[0] = 1'b1;
            config_issue = 1'b1;
          end
        end else if (!alloc_busy && !(new0 && new_last[slot_bank[0]])) begin
          handled[0] = 1'b1;
          dispatched[0] = 1'b1;
        end
      end

      // Slot 1 follows slot 0 and never shares a cycle with a configuration write. A configuration
      // record in slot 1 also waits a cycle after a reserved record of slot 0 is dropped, so that the
      // older record's TYPE_ERROR is set before a STATUS_CLEAR behind it takes effect.
      slot0_clear = !c0_pending[0] || handled[0];
      same_bank = dispatched[0] && (slot_bank[1] == slot_bank[0]);
      if (same_bank) begin
        new1 = slot_row[1] != slot_row[0];
      end else begin
        new1 = !last_valid[slot_bank[1]] || (last_row[slot_bank[1]] != slot_row[1]);
      end
      evict1 = new1 && (same_bank || last_valid[slot_bank[1]]);
      forward1 = same_bank && !new1;
      rate_ok1 = !new1 || (!new_last[slot_bank[1]] && !(same_bank && new0));
      lane_ok1 = (LANES > 1) || !dispatched[0];
      if (c0_pending[1] && slot0_clear && !config_issue) begin
        if (slot_type[1] == TYPE_RESERVED) begin
          handled[1] = 1'b1;
          drop_reserved = 1'b1;
        end else if (slot_type[1] == TYPE_CONFIG) begin
          if (pipe_empty && !alloc_busy && !dispatched[0] && !drop_reserved) begin
            handled[1] = 1'b1;
            config_issue = 1'b1;
            config_slot = 1'b1;
          end
        end else if (!alloc_busy && rate_ok1 && lane_ok1) begin
          handled[1] = 1'b1;
          dispatched[1] = 1'b1;
        end
      end
    end
  end

  // LANE OUTPUTS
  slot_ctrl_t slot_ctrl [2];

  assign slot_ctrl[0] = '{
    vertex:  slot_type[0] == TYPE_VERTEX,
    row:     slot_row[0],
    bank:    slot_bank[0],
    new_bin: new0,
    evict:   evict0,
    forward: 1'b0
  };
  assign slot_ctrl[1] = '{
    vertex:  slot_type[1] == TYPE_VERTEX,
    row:     slot_row[1],
    bank:    slot_bank[1],
    new_bin: new1,
    evict:   evict1,
    forward: forward1
  };

  if (LANES > 1) begin : g_two_lanes
    for (genvar i = 0; i < 2; i++) begin : g_lane
      assign disp_valid[i] = dispatched[i];
      assign disp_ctrl[i] = slot_ctrl[i];
      assign disp_fields[i] = c0_rec[i][71:0];
      assign lane_hint[i] = c0_valid && c0_pending[i];
    end
  end else begin : g_one_lane
    // One lane takes the slots in turn, so slot 1 goes out only in a cycle without slot 0.
    assign disp_valid[0] = dispatched[0] || dispatched[1];
    assign disp_ctrl[0] = dispatched[0] ? slot_ctrl[0] : slot_ctrl[1];
    assign disp_fields[0] = dispatched[0] ? c0_rec[0][71:0] : c0_rec[1][71:0];
    assign lane_hint[0] = c0_valid;
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank_hint
    assign bank_hint[k] = c0_valid && ((c0_pending[0] && slot_bank[0] == 2'(k)) || (c0_pending[1] && slot_bank[1] == 2'(k)));
  end

  assign cfg_valid = config_issue;
  assign cfg_addr = config_slot ? c0_rec[1][39:32] : c0_rec[0][39:32];
  assign cfg_data = config_slot ? c0_rec[1][31:0] : c0_rec[0][31:0];
  assign type_error = malformed || drop_reserved;

  // BANK STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n || flush_forget) begin
      last_valid <= '0;
      new_last <= '0;
    end else if (!hold) begin
      for (int k = 0; k < BANKS; k++) begin
        new_last[k] <= (dispatched[0] && new0 && slot_bank[0] == 2'(k)) || (dispatched[1] && new1 && slot_bank[1] == 2'(k));
        if (dispatched[1] && slot_bank[1] == 2'(k)) begin
          last_valid[k] <= 1'b1;
        end else if (dispatched[0] && slot_bank[0] == 2'(k)) begin
          last_valid[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int k = 0; k < BANKS; k++) begin
        if (dispatched[1] && slot_bank[1] == 2'(k)) begin
          last_row[k] <= slot_row[1];
        end else if (dispatched[0] && slot_bank[0] == 2'(k)) begin
          last_row[k] <= slot_row[0];
        end
      end
    end
  end

  // QUEUE CONTROL
  logic [1:0] pending_next;
  logic       c0_pop;
  logic       c0_load;
  logic       from_skid;
  logic       from_port;
  logic       to_skid;
  logic       c0_valid_next;
  logic [1:0] c0_pending_next;
  logic       c0_config_next;
  logic [1:0] skid_valid_next;
  logic [1:0] skid_config_next;
  logic [2:0] occupancy_next;
  logic       ready_next;
  logic       flush_issue;

  always_comb begin
    pending_next = c0_pending & ~handled;
    c0_pop = c0_valid && (pending_next == 2'b00);
    c0_load = !c0_valid || c0_pop;
    from_skid = c0_load && skid_valid[skid_read];
    from_port = c0_load && !skid_valid[skid_read] && accept_beat;
    to_skid = accept_beat && !from_port;

    if (from_skid) begin
      c0_valid_next = 1'b1;
      c0_pending_next = {skid_slot1[skid_read], 1'b1};
      c0_config_next = skid_config[skid_read];
    end else if (from_port) begin
      c0_valid_next = 1'b1;
      c0_pending_next = {bin_valid[1], 1'b1};
      c0_config_next = port_config;
    end else if (c0_load) begin
      c0_valid_next = 1'b0;
      c0_pending_next = 2'b00;
      c0_config_next = 1'b0;
    end else begin
      c0_valid_next = 1'b1;
      c0_pending_next = pending_next;
      c0_config_next = (pending_next[0] && slot_type[0] == TYPE_CONFIG) || (pending_next[1] && slot_type[1] == TYPE_CONFIG);
    end

    skid_valid_next = skid_valid;
    skid_config_next = skid_config;
    if (from_skid) begin
      skid_valid_next[skid_read] = 1'b0;
    end
    if (to_skid) begin
      skid_valid_next[skid_write] = 1'b1;
      skid_config_next[skid_write] = port_config;
    end

    occupancy_next = {2'b00, c0_valid_next} + {2'b00, skid_valid_next[0]} + {2'b00, skid_valid_next[1]};
    flush_issue = config_issue && (cfg_addr == 8'h00);

    // The ready register leaves room for the beat that its own high value lets in.
    ready_next = !alloc_busy && !flush_issue && !c0_config_next && ((skid_valid_next & skid_config_next) == 2'b00)
                 && (occupancy_next <= 3'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      c0_valid <= 1'b0;
      c0_pending <= 2'b00;
      skid_valid <= 2'b00;
      skid_config <= 2'b00;
      skid_slot1 <= 2'b00;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      ready_q <= ready_next;
      c0_valid <= c0_valid_next;
      c0_pending <= c0_pending_next;
      skid_valid <= skid_valid_next;
      skid_config <= skid_config_next;
      if (to_skid) begin
        skid_slot1[skid_write] <= bin_valid[1];
        skid_write <= !skid_write;
      end
      if (from_skid) begin
        skid_read <= !skid_read;
      end
    end
  end

  // GATED DATA
  always_ff @(posedge clk_in) begin
    if (from_skid) begin
      c0_rec[0] <= skid_rec0[skid_read];
      c0_rec[1] <= skid_rec1[skid_read];
    end else if (from_port) begin
      c0_rec[0] <= bin_rec0;
      c0_rec[1] <= bin_rec1;
    end
    if (to_skid) begin
      skid_rec0[skid_write] <= bin_rec0;
      skid_rec1[skid_write] <= bin_rec1;
    end
  end

  // The enable sees only the port valids and the skid occupancy, to keep its cone short.
  assign cg_in_enable = !rst_n || bin_valid[0] || bin_valid[1] || skid_valid[0] || skid_valid[1];

endmodule
