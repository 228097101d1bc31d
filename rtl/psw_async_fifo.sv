// Two-clock write FIFO with burst headers, pointer crossings and the reset handshake.
module psw_async_fifo (
  input  logic         gclk,
  input  logic         gclk_wr,
  input  logic         g_rst_n,
  input  logic         fclk,
  input  logic         f_rst_n,

  // WRITE SIDE (GCLK)
  input  logic         wr_beat_valid,
  input  logic [127:0] wr_beat_data,
  output logic         wr_beat_ready,
  input  logic         wr_hdr_valid,
  input  logic [35:0]  wr_hdr_addr,
  input  logic [3:0]   wr_hdr_len,
  input  logic [15:0]  wr_hdr_strb,
  output logic         wr_hdr_ready,
  output logic         wr_fclk_ok,
  output logic         wr_bursts_done,
  output logic         wr_error_toggle,

  // READ SIDE (FCLK)
  output logic         rd_hdr_valid,
  output logic [35:0]  rd_hdr_addr,
  output logic [3:0]   rd_hdr_len,
  output logic [15:0]  rd_hdr_strb,
  input  logic         rd_hdr_take,
  input  logic         rd_beat_take,
  output logic [127:0] rd_beat_data,
  input  logic         rd_resp,
  input  logic         rd_resp_error
);

  localparam int HEADER_W = 16 + 4 + 36;

  function automatic logic [7:0] gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] gray6(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] binary8(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [5:0] binary6(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // GCLK SIDE STATE
  logic [7:0]          data_wptr_work;     // next beat slot, includes unpublished beats
  logic [7:0]          data_wptr_pub;      // end of the last published burst
  logic [7:0]          data_wptr_gray;
  logic [5:0]          hdr_wptr;
  logic [5:0]          hdr_wptr_gray;
  logic [HEADER_W-1:0] hdr_mem [32];
  logic [1:0]          g_ack;              // last fclk down state acknowledged
  logic                g_rst_flag;
  logic [1:0]          f_state_prev;
  logic [1:0]          ok_count;
  logic                f_ok;
  logic [7:0]          data_rptr_view;
  logic [5:0]          hdr_rptr_view;
  logic [5:0]          resp_count_view;

  logic [1:0]          f_state_g;
  logic                f_rst_g;
  logic [7:0]          data_rptr_gray_g;
  logic [5:0]          hdr_rptr_gray_g;
  logic [5:0]          resp_count_gray_g;

  logic                f_down_g;
  logic                f_up_g;
  logic                full_reset;
  logic                publish_open;
  logic                hdr_push;
  logic                beat_push;
  logic                ack_now;
  logic [7:0]          data_used;
  logic [5:0]          hdr_used;
  logic [5:0]          hdr_wptr_next;
  logic [7:0]          data_wptr_pub_next;

  // FCLK SIDE STATE
  logic [1:0]          f_state;            // two-bit Gray count, odd while down
  logic                f_rst_flag;
  logic [2:0]          settle_count;
  logic [5:0]          hdr_rptr;
  logic [5:0]          hdr_rptr_gray;
  logic [7:0]          data_rptr;
  logic [7:0]          data_rptr_gray;
  logic [5:0]          resp_count;
  logic [5:0]          resp_count_gray;
  logic                error_toggle;
  logic [5:0]          hdr_wptr_seen;
  logic [7:0]          data_wptr_seen;

  logic [1:0]          g_ack_f;
  logic                g_rst_f;
  logic [5:0]          hdr_wptr_gray_f;
  logic [7:0]          data_wptr_gray_f;

  logic                f_down;
  logic                rd_running;         // caught up, pointers valid
  logic                ack_match;
  logic [HEADER_W-1:0] hdr_entry;
  logic [5:0]          hdr_rptr_next;
  logic [7:0]          data_rptr_next;
  logic [5:0]          resp_count_next;

  // SYNCHRONISERS INTO GCLK
  psw_sync #(.WIDTH(2)) u_sync_f_state (
    .clk (gclk),
    .d   (f_state),
    .q   (f_state_g)
  );

  psw_sync #(.WIDTH(1)) u_sync_f_rst (
    .clk (gclk),
    .d   (f_rst_flag),
    .q   (f_rst_g)
  );

  psw_sync #(.WIDTH(8)) u_sync_data_rptr (
    .clk (gclk),
    .d   (data_rptr_gray),
    .q   (data_rptr_gray_g)
  );

  psw_sync #(.WIDTH(6)) u_sync_hdr_rptr (
    .clk (gclk),
    .d   (hdr_rptr_gray),
    .q   (hdr_rptr_gray_g)
  );

  psw_sync #(.WIDTH(6)) u_sync_resp_count (
    .clk (gclk),
    .d   (resp_count_gray),
    .q   (resp_count_gray_g)
  );

  psw_sync #(.WIDTH(1)) u_sync_error (
    .clk (gclk),
    .d   (error_toggle),
    .q   (wr_error_toggle)
  );

  // HANDSHAKE
  // The fclk side is down in the odd states of its two-bit Gray count. Publishing stops
  // as soon as a down state is seen, and the acknowledge follows once it has been stable
  // for a cycle, so no pointer change lands after the acknowledge.
  assign f_down_g = f_state_g[1] ^ f_state_g[0];
  assign f_up_g = !f_down_g && !f_rst_g;
  assign full_reset = !g_rst_n && f_rst_g;
  assign ack_now = !f_rst_g && f_down_g && (f_state_g == f_state_prev) && (g_ack != f_state_g);

  // WRITE POINTERS
  assign data_used = data_wptr_work - data_rptr_view;
  assign hdr_used = hdr_wptr - hdr_rptr_view;
  assign publish_open = g_rst_n && f_ok && f_up_g;
  assign wr_beat_ready = g_rst_n && (data_used != 8'd128);
  assign wr_hdr_ready = publish_open && (hdr_used != 6'd32);
  assign beat_push = wr_beat_valid && wr_beat_ready;
  assign hdr_push = wr_hdr_valid && wr_hdr_ready;
  assign hdr_wptr_next = hdr_wptr + 1'b1;
  assign data_wptr_pub_next = data_wptr_pub + {4'd0, wr_hdr_len} + 1'b1;

  always_ff @(posedge gclk) begin
    f_state_prev <= f_state_g;
    g_rst_flag <= !g_rst_n;

    // Only a reset of both domains clears the pointers. A reset of gclk alone drops
    // the unpublished beats and keeps every published burst.
    if (full_reset) begin
      data_wptr_work <= '0;
      data_wptr_pub <= '0;
      data_wptr_gray <= '0;
      hdr_wptr <= '0;
      hdr_wptr_gray <= '0;
      g_ack <= '0;
    end else begin
      if (!g_rst_n) begin
        data_wptr_work <= data_wptr_pub;
      end else if (beat_push) begin
        data_wptr_work <= data_wptr_work + 1'b1;
      end
      if (hdr_push) begin
        hdr_wptr <= hdr_wptr_next;
        hdr_wptr_gray <= gray6(hdr_wptr_next);
        data_wptr_pub <= data_wptr_pub_next;
        data_wptr_gray <= gray8(data_wptr_pub_next);
      end
      if (ack_now) begin
        g_ack <= f_state_g;
      end
    end
  end

  // FCLK POINTER VIEW
  // The fclk pointers are used only after the up state has been seen for two cycles,
  // which covers the skew between the state and pointer synchronisers.
  always_ff @(posedge gclk) begin
    if (!f_up_g) begin
      ok_count <= '0;
    end else if (ok_count != 2'd3) begin
      ok_count <= ok_count + 1'b1;
    end
    f_ok <= f_up_g && (ok_count == 2'd3);

    if (full_reset) begin
      data_rptr_view <= '0;
      hdr_rptr_view <= '0;
      resp_count_view <= '0;
    end else if (f_up_g && ok_count[1]) begin
      data_rptr_view <= binary8(data_rptr_gray_g);
      hdr_rptr_view <= binary6(hdr_rptr_gray_g);
      resp_count_view <= binary6(resp_count_gray_g);
    end
  end

  assign wr_fclk_ok = f_ok;
  assign wr_bursts_done = (resp_count_view == hdr_wptr);

  // HEADER STORAGE
  // Written in gclk and read in fclk only behind the synchronised write pointer.
  always_ff @(posedge gclk_wr) begin
    if (hdr_push) begin
      hdr_mem[hdr_wptr[4:0]] <= {wr_hdr_strb, wr_hdr_len, wr_hdr_addr};
    end
  end

  // SYNCHRONISERS INTO FCLK
  psw_sync #(.WIDTH(2)) u_sync_g_ack (
    .clk (fclk),
    .d   (g_ack),
    .q   (g_ack_f)
  );

  psw_sync #(.WIDTH(1)) u_sync_g_rst (
    .clk (fclk),
    .d   (g_rst_flag),
    .q   (g_rst_f)
  );

  psw_sync #(.WIDTH(6)) u_sync_hdr_wptr (
    .clk (fclk),
    .d   (hdr_wptr_gray),
    .q   (hdr_wptr_gray_f)
  );

  psw_sync #(.WIDTH(8)) u_sync_data_wptr (
    .clk (fclk),
    .d   (data_wptr_gray),
    .q   (data_wptr_gray_f)
  );

  // RESET AND CATCH-UP
  // Reset moves the state to the next odd value. After reset the read pointers wait for
  // the acknowledge of that value, settle for four cycles, take the synchronised write
  // pointers and then step the state to the next even value.
  assign f_down = f_state[1] ^ f_state[0];
  assign ack_match = (g_ack_f == f_state);
  assign rd_running = f_rst_n && !f_down;
  assign hdr_rptr_next = hdr_rptr + 1'b1;
  assign data_rptr_next = data_rptr + 1'b1;
  assign resp_count_next = resp_count + 1'b1;

  always_ff @(posedge fclk) begin
    f_rst_flag <= !f_rst_n;
    hdr_wptr_seen <= binary6(hdr_wptr_gray_f);
    data_wptr_seen <= binary8(data_wptr_gray_f);

    if (!f_rst_n) begin
      settle_count <= '0;
      // With gclk also in reset the state starts from a known value, which also sets
      // it after power-up.
      if (g_rst_f && f_rst_flag) begin
        f_state <= 2'b01;
        error_toggle <= 1'b0;
      end else begin
        f_state[0] <= !f_state[1];
      end
    end else if (f_down) begin
      if (!ack_match) begin
        settle_count <= '0;
      end else if (settle_count != 3'd4) begin
        settle_count <= settle_count + 1'b1;
      end
      if (ack_match && (settle_count == 3'd3)) begin
        hdr_rptr <= hdr_wptr_seen;
        hdr_rptr_gray <= gray6(hdr_wptr_seen);
        data_rptr <= data_wptr_seen;
        data_rptr_gray <= gray8(data_wptr_seen);
        resp_count <= hdr_wptr_seen;
        resp_count_gray <= gray6(hdr_wptr_seen);
      end
      if (ack_match && (settle_count == 3'd4)) begin
        f_state[1] <= f_state[0];
      end
    end else begin
      if (rd_hdr_take) begin
        hdr_rptr <= hdr_rptr_next;
        hdr_rptr_gray <= gray6(hdr_rptr_next);
      end
      if (rd_beat_take) begin
        data_rptr <= data_rptr_next;
        data_rptr_gray <= gray8(data_rptr_next);
      end
      if (rd_resp) begin
        resp_count <= resp_count_next;
        resp_count_gray <= gray6(resp_count_next);
      end
      if (rd_resp && rd_resp_error) begin
        error_toggle <= !error_toggle;
      end
    end
  end

  // HEADER READ
  assign rd_hdr_valid = rd_running && (hdr_rptr != hdr_wptr_seen);
  assign hdr_entry = hdr_mem[hdr_rptr[4:0]];
  assign rd_hdr_addr = hdr_entry[35:0];
  assign rd_hdr_len = hdr_entry[39:36];
  assign rd_hdr_strb = hdr_entry[55:40];

  // DATA STORAGE
  psw_regfile_128x64 u_data_lo (
    .wclk  (gclk_wr),
    .wen   (beat_push),
    .waddr (data_wptr_work[6:0]),
    .wdata (wr_beat_data[63:0]),
    .rclk  (fclk),
    .ren   (rd_beat_take),
    .raddr (data_rptr[6:0]),
    .rdata (rd_beat_data[63:0])
  );

  psw_regfile_128x64 u_data_hi (
    .wclk  (gclk_wr),
    .wen   (beat_push),
    .waddr (data_wptr_work[6:0]),
    .wdata (wr_beat_data[127:64]),
    .rclk  (fclk),
    .ren   (rd_beat_take),
    .raddr (data_rptr[6:0]),
    .rdata (rd_beat_data[127:64])
  );

endmodule
