// Burst builder that joins sealed chunks into AXI INCR bursts in the write FIFO.
module psw_burst_builder (
  input  logic               gclk,
  input  logic               gclk_wr,
  input  logic               rst_n,

  // CORE SIDE
  input  logic [1:0]         req_valid,
  input  logic [1:0][35:0]   req_addr,
  input  logic [1:0][127:0]  req_data,
  input  logic [1:0][15:0]   req_strb,
  input  logic [1:0]         req_block_last,
  output logic               req_hold,
  input  logic               flush_close,
  output logic               write_idle,
  output logic               busy,
  output logic               fclk_down,
  output logic               axi_error_pulse,

  // FIFO WRITE SIDE
  output logic               wr_beat_valid,
  output logic [127:0]       wr_beat_data,
  input  logic               wr_beat_ready,
  output logic               wr_hdr_valid,
  output logic [35:0]        wr_hdr_addr,
  output logic [3:0]         wr_hdr_len,
  output logic [15:0]        wr_hdr_strb,
  input  logic               wr_hdr_ready,
  input  logic               wr_fclk_ok,
  input  logic               wr_bursts_done,
  input  logic               wr_error_toggle
);

  // SEAL QUEUE
  logic         head_valid;
  logic [35:0]  head_addr;
  logic [127:0] head_data;
  logic [15:0]  head_strb;
  logic         head_last;
  logic         queue_hold_next;
  logic         accept;

  psw_seal_queue u_seal_queue (
    .gclk       (gclk),
    .gclk_wr    (gclk_wr),
    .rst_n      (rst_n),
    .push_valid (req_valid),
    .push_addr  (req_addr),
    .push_data  (req_data),
    .push_strb  (req_strb),
    .push_last  (req_block_last),
    .pop        (accept),
    .head_valid (head_valid),
    .head_addr  (head_addr),
    .head_data  (head_data),
    .head_strb  (head_strb),
    .head_last  (head_last),
    .hold_next  (queue_hold_next)
  );

  // BURST STATE
  logic        open_valid;
  logic        open_sealed;       // takes no more beats
  logic [1:0]  idle_count;        // cycles without a beat
  logic [35:0] open_addr;
  logic [35:0] open_next;         // address a joining beat must have
  logic [3:0]  open_len;          // beats minus one
  logic [15:0] open_strb;
  logic        closing_valid;     // waits for a header slot
  logic [35:0] closing_addr;
  logic [3:0]  closing_len;
  logic [15:0] closing_strb;
  logic        error_seen;

  logic head_full;
  logic joins;
  logic closing_free;
  logic move;
  logic start_new;
  logic append;
  logic publish;
  logic new_sealed;
  logic append_sealed;

  // JOIN, MOVE AND PUBLISH DECISIONS
  // A burst is closed by moving it to the closing register, which publishes at most one
  // header a cycle. A closing burst and a new open burst can so coexist for one cycle.
  assign head_full = &head_strb;
  assign joins = open_valid && !open_sealed && head_full && (head_addr == open_next);
  assign publish = closing_valid && wr_hdr_ready;
  assign closing_free = !closing_valid || wr_hdr_ready;
  assign accept = rst_n && head_valid && wr_beat_ready && (!open_valid || joins || closing_free);
  assign move = rst_n && open_valid && closing_free && (open_sealed || (accept && !joins));
  assign start_new = accept && !joins;
  assign append = accept && joins;

  // The next beat at a 4 KB page start would cross the boundary, so the burst closes.
  assign new_sealed = !head_full || head_last || flush_close || (head_addr[7:0] == 8'hff);
  assign append_sealed = head_last || flush_close || (open_next[7:0] == 8'hff) || (open_len == 4'd14);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_sealed <= 1'b0;
      idle_count <= '0;
      closing_valid <= 1'b0;
    end else begin
      if (start_new) begin
        open_valid <= 1'b1;
        open_sealed <= new_sealed;
        idle_count <= '0;
      end else if (append) begin
        open_sealed <= append_sealed;
        idle_count <= '0;
      end else if (move) begin
        open_valid <= 1'b0;
        open_sealed <= 1'b0;
      end else if (open_valid && !open_sealed) begin
        if (flush_close || (idle_count == 2'd3)) begin
          open_sealed <= 1'b1;
        end
        idle_count <= idle_count + 1'b1;
      end

      if (move) begin
        closing_valid <= 1'b1;
      end else if (publish) begin
        closing_valid <= 1'b0;
      end
    end
  end

  // Burst fields only change with a beat or a move, so they sit behind the gated clock.
  always_ff @(posedge gclk_wr) begin
    if (start_new) begin
      open_addr <= head_addr;
      open_next <= head_addr + 1'b1;
      open_len <= '0;
      open_strb <= head_strb;
    end else if (append) begin
      open_next <= open_next + 1'b1;
      open_len <= open_len + 1'b1;
    end

    if (move) begin
      closing_addr <= open_addr;
      closing_len <= open_len;
      closing_strb <= open_strb;
    end
  end

  // FIFO WRITE SIDE
  assign wr_beat_valid = accept;
  assign wr_beat_data = head_data;
  assign wr_hdr_valid = closing_valid;
  assign wr_hdr_addr = closing_addr;
  assign wr_hdr_len = closing_len;
  assign wr_hdr_strb = closing_strb;

  // STATUS
  always_ff @(posedge gclk) begin
    req_hold <= !rst_n || !wr_fclk_ok || queue_hold_next;
    write_idle <= rst_n && wr_fclk_ok && !head_valid && (req_valid == 2'b00) && !open_valid && !closing_valid && wr_bursts_done;
    error_seen <= wr_error_toggle;
    axi_error_pulse <= rst_n && wr_fclk_ok && (wr_error_toggle != error_seen);
  end

  assign fclk_down = !wr_fclk_ok;

  // Gate enable term, also open through reset so the gated registers see the reset cycles
  assign busy = !rst_n || (req_valid != 2'b00) || head_valid || open_valid || closing_valid;

endmodule
