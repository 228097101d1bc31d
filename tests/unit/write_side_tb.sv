`timescale 1ps/1ps

module write_side_tb;

  // CLOCKS
  logic gclk = 1'b0;
  logic fclk = 1'b0;

  always begin
    #555 gclk = 1'b1;
    #556 gclk = 1'b0;
  end

  always begin
    #714 fclk = 1'b1;
    #714 fclk = 1'b0;
  end

  // RESETS
  // The pins fall just after time zero, so the asynchronous reset sees an edge in a
  // two-state simulator.
  logic g_rst_pin_n = 1'b1;
  logic f_rst_pin_n = 1'b1;
  logic armed = 1'b0;      // checks on gclk registers start after a few reset cycles

  initial begin
    #1;
    g_rst_pin_n = 1'b0;
    f_rst_pin_n = 1'b0;
  end
  logic g_rst_async_n;
  logic g_rst_sync_n;
  logic f_rst_async_n;
  logic f_rst_sync_n;

  psw_reset_sync u_g_reset (
    .clk         (gclk),
    .rst_pin_n   (g_rst_pin_n),
    .scan_mode   (1'b0),
    .rst_async_n (g_rst_async_n),
    .rst_sync_n  (g_rst_sync_n)
  );

  psw_reset_sync u_f_reset (
    .clk         (fclk),
    .rst_pin_n   (f_rst_pin_n),
    .scan_mode   (1'b0),
    .rst_async_n (f_rst_async_n),
    .rst_sync_n  (f_rst_sync_n)
  );

  // DESIGN UNDER TEST
  logic              gclk_wr;
  logic [1:0]        req_valid = '0;
  logic [1:0][35:0]  req_addr = '0;
  logic [1:0][127:0] req_data = '0;
  logic [1:0][15:0]  req_strb = '0;
  logic [1:0]        req_block_last = '0;
  logic              req_hold;
  logic              flush_close = 1'b0;
  logic              write_idle;
  logic              busy;
  logic              fclk_down;
  logic              axi_error_pulse;

  logic              wr_beat_valid;
  logic [127:0]      wr_beat_data;
  logic              wr_beat_ready;
  logic              wr_hdr_valid;
  logic [35:0]       wr_hdr_addr;
  logic [3:0]        wr_hdr_len;
  logic [15:0]       wr_hdr_strb;
  logic              wr_hdr_ready;
  logic              wr_fclk_ok;
  logic              wr_bursts_done;
  logic              wr_error_toggle;

  logic              rd_hdr_valid;
  logic [35:0]       rd_hdr_addr;
  logic [3:0]        rd_hdr_len;
  logic [15:0]       rd_hdr_strb;
  logic              rd_hdr_take;
  logic              rd_beat_take;
  logic [127:0]      rd_beat_data;
  logic              rd_resp;
  logic              rd_resp_error;

  logic              axi_awvalid;
  logic              axi_awready = 1'b0;
  logic [39:0]       axi_awaddr;
  logic [7:0]        axi_awlen;
  logic [2:0]        axi_awsize;
  logic [1:0]        axi_awburst;
  logic [3:0]        axi_awcache;
  logic [2:0]        axi_awprot;
  logic              axi_wvalid;
  logic              axi_wready = 1'b0;
  logic [127:0]      axi_wdata;
  logic [15:0]       axi_wstrb;
  logic              axi_wlast;
  logic              axi_bvalid = 1'b0;
  logic              axi_bready;
  logic [1:0]        axi_bresp = 2'b00;

  psw_clock_gate u_cg_wr (
    .clk_in      (gclk),
    .enable      (busy),
    .test_enable (1'b0),
    .clk_out     (gclk_wr)
  );

  psw_burst_builder u_builder (
    .gclk            (gclk),
    .gclk_wr         (gclk_wr),
    .rst_n           (g_rst_sync_n),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_strb        (req_strb),
    .req_block_last  (req_block_last),
    .req_hold        (req_hold),
    .flush_close     (flush_close),
    .write_idle      (write_idle),
    .busy            (busy),
    .fclk_down       (fclk_down),
    .axi_error_pulse (axi_error_pulse),
    .wr_beat_valid   (wr_beat_valid),
    .wr_beat_data    (wr_beat_data),
    .wr_beat_ready   (wr_beat_ready),
    .wr_hdr_valid    (wr_hdr_valid),
    .wr_hdr_addr     (wr_hdr_addr),
    .wr_hdr_len      (wr_hdr_len),
    .wr_hdr_strb     (wr_hdr_strb),
    .wr_hdr_ready    (wr_hdr_ready),
    .wr_fclk_ok      (wr_fclk_ok),
    .wr_bursts_done  (wr_bursts_done),
    .wr_error_toggle (wr_error_toggle)
  );

  psw_async_fifo u_fifo (
    .gclk            (gclk),
    .gclk_wr         (gclk_wr),
    .g_rst_n         (g_rst_sync_n),
    .fclk            (fclk),
    .f_rst_n         (f_rst_sync_n),
    .wr_beat_valid   (wr_beat_valid),
    .wr_beat_data    (wr_beat_data),
    .wr_beat_ready   (wr_beat_ready),
    .wr_hdr_valid    (wr_hdr_valid),
    .wr_hdr_addr     (wr_hdr_addr),
    .wr_hdr_len      (wr_hdr_len),
    .wr_hdr_strb     (wr_hdr_strb),
    .wr_hdr_ready    (wr_hdr_ready),
    .wr_fclk_ok      (wr_fclk_ok),
    .wr_bursts_done  (wr_bursts_done),
    .wr_error_toggle (wr_error_toggle),
    .rd_hdr_valid    (rd_hdr_valid),
    .rd_hdr_addr     (rd_hdr_addr),
    .rd_hdr_len      (rd_hdr_len),
    .rd_hdr_strb     (rd_hdr_strb),
    .rd_hdr_take     (rd_hdr_take),
    .rd_beat_take    (rd_beat_take),
    .rd_beat_data    (rd_beat_data),
    .rd_resp         (rd_resp),
    .rd_resp_error   (rd_resp_error)
  );

  psw_axi_writer u_writer (
    .fclk          (fclk),
    .rst_n         (f_rst_sync_n),
    .rst_async_n   (f_rst_async_n),
    .rd_hdr_valid  (rd_hdr_valid),
    .rd_hdr_addr   (rd_hdr_addr),
    .rd_hdr_len    (rd_hdr_len),
    .rd_hdr_strb   (rd_hdr_strb),
    .rd_hdr_take   (rd_hdr_take),
    .rd_beat_take  (rd_beat_take),
    .rd_beat_data  (rd_beat_data),
    .rd_resp       (rd_resp),
    .rd_resp_error (rd_resp_error),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp)
  );

  // ERROR COUNT
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors >= 10) begin
      $display("WRITE SIDE FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // REQUEST LOG AND FIFO MODEL

  typedef struct {
    logic [35:0]  addr;
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } chunk_t;

  typedef struct {
    logic [35:0] addr;
    int          len;        // beats minus one
    logic [15:0] strb;
    int          first_id;   // requests of a burst are consecutive
    longint      publish_time;
  } burst_t;

  chunk_t  pending[$];       // generated, not yet presented
  chunk_t  req_log[$];       // accepted, by id
  int      req_written[$];
  bit      req_lost_ok[$];
  int      req_burst[$];
  int      queued_ids[$];    // accepted, not yet a FIFO beat
  int      beat_ids[$];      // FIFO beats not yet published
  burst_t  bursts[$];
  int      axi_index = 0;    // next published burst expected on AXI
  longint  last_catch_up_time = 0;
  logic    rd_running_prev = 1'b0;

  logic [127:0] slave_mem [logic [35:0]];

  function automatic logic [127:0] strobe_mask(input logic [15:0] strb);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[8*i +: 8] = {8{strb[i]}};
    end
    return mask;
  endfunction

  // Accepted requests, FIFO beats and published bursts, seen at gclk edges
  logic accepted_last_edge = 1'b0;
  logic rst_seen_last_edge = 1'b0;
  int   error_pulses = 0;

  always @(posedge gclk) begin
    logic accepted;
    accepted = 1'b0;
    if (!armed) begin
      accepted_last_edge = 1'b0;
      rst_seen_last_edge = 1'b0;
    end else begin
      // write_idle falls in the cycle after an accepted request, and when high the
      // state before this edge must hold no request that is not in memory.
      if (accepted_last_edge && write_idle) begin
        fail("write_idle high in the cycle after a request was accepted");
      end
      if (write_idle && !accepted_last_edge) begin
        check_idle();
      end

      if (!g_rst_sync_n) begin
        // A gclk reset drops the seal queue and the beats of unpublished bursts.
        foreach (queued_ids[i]) begin
          req_lost_ok[queued_ids[i]] = 1'b1;
        end
        foreach (beat_ids[i]) begin
          req_lost_ok[beat_ids[i]] = 1'b1;
        end
        queued_ids.delete();
        beat_ids.delete();
        if (rst_seen_last_edge && !req_hold) begin
          fail("req_hold low during gclk reset");
        end
      end else begin
        if (wr_beat_valid && wr_beat_ready) begin
          if (queued_ids.size() == 0) begin
            fail("FIFO beat without an accepted request");
          end else begin
            int id;
            id = queued_ids.pop_front();
            if (wr_beat_data != req_log[id].data) begin
              fail($sformatf("FIFO beat data differs from request %0d", id));
            end
            beat_ids.push_back(id);
          end
        end

        if (wr_hdr_valid && wr_hdr_ready && !wr_fclk_ok) begin
          fail("header published while the fclk side is down");
        end

        if (wr_hdr_valid && wr_hdr_ready) begin
          burst_t burst;
          burst.addr = wr_hdr_addr;
          burst.len = int'(wr_hdr_len);
          burst.strb = wr_hdr_strb;
          burst.publish_time = $time;
          if (beat_ids.size() < burst.len + 1) begin
            fail("header published before its beats");
            burst.first_id = -1;
          end else begin
            burst.first_id = beat_ids[0];
            for (int i = 0; i <= burst.len; i++) begin
              int id;
              id = beat_ids.pop_front();
              if (id != burst.first_id + i) begin
                fail("burst beats are not consecutive requests");
              end
              if (req_log[id].addr != burst.addr + 36'(i)) begin
                fail($sformatf("burst at %h: beat %0d has address %h", burst.addr, i, req_log[id].addr));
              end
              if (req_log[id].last && (i != burst.len)) begin
                fail("block_last chunk is not the last beat of its burst");
              end
              if ((req_log[id].strb != 16'hffff) && (burst.len != 0)) begin
                fail("partial-strobe chunk joined a burst");
              end
              req_burst[id] = bursts.size();
            end
            if (burst.strb != req_log[burst.first_id].strb) begin
              fail("header strobe differs from its chunk");
            end
          end
          if ((burst.addr[7:0] + 8'(burst.len)) < burst.addr[7:0]) begin
            fail($sformatf("burst at %h, len %0d crosses a 4 KB page", burst.addr, burst.len));
          end
          bursts.push_back(burst);
        end

        if (!req_hold) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (req_valid[slot]) begin
              chunk_t chunk;
              chunk.addr = req_addr[slot];
              chunk.data = req_data[slot];
              chunk.strb = req_strb[slot];
              chunk.last = req_block_last[slot];
              queued_ids.push_back(req_log.size());
              req_log.push_back(chunk);
              req_written.push_back(0);
              req_lost_ok.push_back(1'b0);
              req_burst.push_back(-1);
              accepted = 1'b1;
            end
          end
        end else if (req_valid != 2'b00) begin
          fail("request presented while req_hold is high");
        end
      end

      if (axi_error_pulse) begin
        error_pulses++;
      end

      accepted_last_edge = accepted;
      rst_seen_last_edge = !g_rst_sync_n;
    end
  end

  // Idle means every request accepted so far is in memory, except those a reset lost.
  function automatic void check_idle();
    if (queued_ids.size() != 0 || beat_ids.size() != 0) begin
      fail("write_idle high with requests not yet published");
      return;
    end
    for (int id = 0; id < req_log.size(); id++) begin
      if (req_written[id] == 0 && !req_lost_ok[id]) begin
        int burst_index;
        burst_index = req_burst[id];
        if (burst_index >= axi_index && bursts[burst_index].publish_time < last_catch_up_time) begin
          req_lost_ok[id] = 1'b1;
        end else begin
          fail($sformatf("write_idle high but request %0d (address %h) is not in memory", id, req_log[id].addr));
          return;
        end
      end
    end
  endfunction

  always @(posedge fclk) begin
    if (u_fifo.rd_running && !rd_running_prev) begin
      last_catch_up_time = $time;
    end
    rd_running_prev = u_fifo.rd_running;
  end

  // REQUEST DRIVER

  int present_percent = 100;
  int pair_percent = 50;

  always @(negedge gclk) begin
    req_valid = '0;
    req_addr = '0;
    req_data = '0;
    req_strb = '0;
    req_block_last = '0;
    if (g_rst_sync_n && !req_hold && (pending.size() != 0) && ($urandom_range(99) < present_percent)) begin
      chunk_t chunk;
      chunk = pending.pop_front();
      req_valid[0] = 1'b1;
      req_addr[0] = chunk.addr;
      req_data[0] = chunk.data;
      req_strb[0] = chunk.strb;
      req_block_last[0] = chunk.last;
      if ((pending.size() != 0) && ($urandom_range(99) < pair_percent)) begin
        chunk = pending.pop_front();
        req_valid[1] = 1'b1;
        req_addr[1] = chunk.addr;
        req_data[1] = chunk.data;
        req_strb[1] = chunk.strb;
        req_block_last[1] = chunk.last;
      end
    end
  end

  // AXI SLAVE

  typedef struct {
    logic [35:0] addr;
    int          len;
  } aw_t;

  typedef struct {
    longint ready_cycle;
    logic [1:0] resp;
  } b_t;

  int     aw_ready_percent = 70;
  int     w_ready_percent = 70;
  int     b_delay_max = 6;
  int     error_percent = 0;
  longint fclk_cycle = 0;
  aw_t    aw_queue[$];
  logic [127:0] w_data_queue[$];
  logic [15:0]  w_strb_queue[$];
  bit           w_last_queue[$];
  b_t     b_queue[$];
  int     error_responses = 0;

  // Throughput window
  bit     measure = 1'b0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint beats_in_window = 0;
  bit     aw_hold_prev = 1'b0;
  logic [39:0] aw_addr_prev;
  logic [7:0]  aw_len_prev;
  bit     w_hold_prev = 1'b0;
  logic [127:0] w_data_prev;
  logic [15:0]  w_strb_prev;
  logic         w_last_prev;
  bit     f_reset_seen_last_edge = 1'b0;

  always @(negedge fclk) begin
    axi_awready = f_rst_pin_n && ($urandom_range(99) < aw_ready_percent);
    axi_wready = f_rst_pin_n && ($urandom_range(99) < w_ready_percent);
    if (f_rst_pin_n && (b_queue.size() != 0) && (b_queue[0].ready_cycle <= fclk_cycle)) begin
      axi_bvalid = 1'b1;
      axi_bresp = b_queue[0].resp;
    end else begin
      axi_bvalid = 1'b0;
      axi_bresp = 2'b00;
    end
  end

  always @(posedge fclk) begin
    fclk_cycle++;

    // No transfer from the moment the reset pin asserts
    if (!f_rst_pin_n || !f_rst_async_n) begin
      if (axi_awvalid || axi_wvalid || axi_bready) begin
        fail("AXI handshake signal high while the fclk reset is asserted");
      end
      aw_queue.delete();
      w_data_queue.delete();
      w_strb_queue.delete();
      w_last_queue.delete();
      b_queue.delete();
      aw_hold_prev = 1'b0;
      w_hold_prev = 1'b0;
      f_reset_seen_last_edge = 1'b1;
    end else begin
      // Stable while waiting for ready
      if (aw_hold_prev && (!axi_awvalid || axi_awaddr != aw_addr_prev || axi_awlen != aw_len_prev)) begin
        fail("AW changed before it was accepted");
      end
      if (w_hold_prev && (!axi_wvalid || axi_wdata != w_data_prev || axi_wstrb != w_strb_prev || axi_wlast != w_last_prev)) begin
        fail("W changed before it was accepted");
      end
      aw_hold_prev = axi_awvalid && !axi_awready;
      aw_addr_prev = axi_awaddr;
      aw_len_prev = axi_awlen;
      w_hold_prev = axi_wvalid && !axi_wready;
      w_data_prev = axi_wdata;
      w_strb_prev = axi_wstrb;
      w_last_prev = axi_wlast;

      if (axi_awvalid && axi_awready) begin
        aw_t aw;
        aw.addr = axi_awaddr[39:4];
        aw.len = int'(axi_awlen);
        if (axi_awaddr[3:0] != 4'd0 || axi_awlen > 8'd15 || axi_awsize != 3'b100 || axi_awburst != 2'b01) begin
          fail($sformatf("AW fields out of range: addr %h len %0d size %0d burst %0d", axi_awaddr, axi_awlen, axi_awsize, axi_awburst));
        end
        if (axi_awcache != 4'b0011 || axi_awprot != 3'b000) begin
          fail("AW cache or prot differs from 0011 and 000");
        end
        if ({4'd0, axi_awaddr[11:4]} + {4'd0, axi_awlen} > 12'd255) begin
          fail($sformatf("AW at %h with len %0d crosses a 4 KB page", axi_awaddr, axi_awlen));
        end
        aw_queue.push_back(aw);
      end

      if (axi_wvalid && axi_wready) begin
        w_data_queue.push_back(axi_wdata);
        w_strb_queue.push_back(axi_wstrb);
        w_last_queue.push_back(axi_wlast);
        if (measure) begin
          if (first_beat_cycle < 0) begin
            first_beat_cycle = fclk_cycle;
          end
          last_beat_cycle = fclk_cycle;
          beats_in_window++;
        end
      end

      if (axi_bvalid && axi_bready) begin
        if (b_queue[0].resp != 2'b00) begin
          error_responses++;
        end
        void'(b_queue.pop_front());
      end

      // Commit whole bursts only
      while (aw_queue.size() != 0 && w_data_queue.size() >= aw_queue[0].len + 1) begin
        commit_burst();
      end
      if (aw_queue.size() != 0) begin
        foreach (w_last_queue[i]) begin
          if (w_last_queue[i] && i < aw_queue[0].len) begin
            fail("wlast before the last beat of the burst");
          end
        end
      end
      f_reset_seen_last_edge = 1'b0;
    end
  end

  // Head words rewrite one address, so a burst is identified by its data as well.
  function automatic bit burst_matches(input int index, input aw_t aw);
    if (bursts[index].addr != aw.addr || bursts[index].len != aw.len || bursts[index].first_id < 0) begin
      return 1'b0;
    end
    for (int i = 0; i <= aw.len; i++) begin
      int id;
      logic [127:0] mask;
      id = bursts[index].first_id + i;
      mask = strobe_mask(req_log[id].strb);
      if (w_strb_queue[i] != req_log[id].strb || (w_data_queue[i] & mask) != (req_log[id].data & mask)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void commit_burst();
    aw_t aw;
    int  index;
    bit  found;
    aw = aw_queue.pop_front();

    // After an fclk reset, bursts published before the catch-up may be skipped.
    found = 1'b0;
    index = axi_index;
    while (index < bursts.size() && !found) begin
      if (burst_matches(index, aw)) begin
        found = 1'b1;
      end else if (bursts[index].publish_time < last_catch_up_time) begin
        index++;
      end else begin
        break;
      end
    end
    if (!found) begin
      fail($sformatf("AXI burst at %h len %0d is not the next published burst", aw.addr, aw.len));
      for (int i = 0; i <= aw.len; i++) begin
        void'(w_data_queue.pop_front());
        void'(w_strb_queue.pop_front());
        void'(w_last_queue.pop_front());
      end
      return;
    end
    for (int skipped = axi_index; skipped < index; skipped++) begin
      for (int i = 0; i <= bursts[skipped].len; i++) begin
        if (bursts[skipped].first_id >= 0) begin
          req_lost_ok[bursts[skipped].first_id + i] = 1'b1;
        end
      end
    end
    axi_index = index + 1;

    for (int i = 0; i <= aw.len; i++) begin
      logic [127:0] data;
      logic [15:0]  strb;
      bit           last;
      int           id;
      logic [127:0] mask;
      logic [35:0]  beat_addr;
      data = w_data_queue.pop_front();
      strb = w_strb_queue.pop_front();
      last = w_last_queue.pop_front();
      id = bursts[index].first_id + i;
      if (last != (i == aw.len)) begin
        fail($sformatf("wlast wrong on beat %0d of burst at %h", i, aw.addr));
      end
      if (strb != req_log[id].strb) begin
        fail($sformatf("wstrb %h differs from request %0d strobe %h", strb, id, req_log[id].strb));
      end
      mask = strobe_mask(strb);
      if ((data & mask) != (req_log[id].data & mask)) begin
        fail($sformatf("W data differs from request %0d at address %h", id, req_log[id].addr));
      end
      if (req_written[id] != 0) begin
        fail($sformatf("request %0d written twice", id));
      end
      req_written[id]++;
      beat_addr = aw.addr + 36'(i);
      if (slave_mem.exists(beat_addr) == 0) begin
        slave_mem[beat_addr] = '0;
      end
      slave_mem[beat_addr] = (slave_mem[beat_addr] & ~mask) | (data & mask);
    end

    begin
      b_t response;
      response.ready_cycle = fclk_cycle + longint'($urandom_range(b_delay_max));
      response.resp = ($urandom_range(99) < error_percent) ? 2'b10 : 2'b00;
      b_queue.push_back(response);
    end
  endfunction

  // TRAFFIC

  logic [35:0] next_region = 36'h0_0010_0000;   // beat address, 16-byte units
  logic [35:0] head_base = 36'h0_0000_8000;

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // A fresh region of beats, aligned to 16 beats, with a gap after it
  function automatic logic [35:0] allocate(input int beats);
    logic [35:0] base;
    int span;
    base = next_region;
    span = ((beats + 15) / 16) * 16 + 16 * int'($urandom_range(3));
    next_region = next_region + 36'(span);
    return base;
  endfunction

  function automatic void add_chunk(input logic [35:0] addr, input logic [15:0] strb, input logic last);
    chunk_t chunk;
    chunk.addr = addr;
    chunk.data = random_data();
    chunk.strb = strb;
    chunk.last = last;
    pending.push_back(chunk);
  endfunction

  // Blocks of 4, 8 or 16 chunks written in order, each ending with block_last
  function automatic void add_blocks(input int count);
    for (int b = 0; b < count; b++) begin
      int size;
      int used;
      logic [35:0] base;
      size = 4 << $urandom_range(2);
      used = 1 + $urandom_range(size - 1);
      base = allocate(size);
      for (int i = 0; i < used; i++) begin
        add_chunk(base + 36'(i), 16'hffff, (i == size - 1));
      end
    end
  endfunction

  // Runs of consecutive chunks without block_last, closed by the next run or the timer
  function automatic void add_runs(input int count, input int max_length);
    for (int r = 0; r < count; r++) begin
      int length;
      logic [35:0] base;
      length = 1 + $urandom_range(max_length - 1);
      base = allocate(length);
      for (int i = 0; i < length; i++) begin
        add_chunk(base + 36'(i), 16'hffff, 1'b0);
      end
    end
  endfunction

  // A run that crosses a 4 KB page boundary
  function automatic void add_page_crossing();
    logic [35:0] base;
    next_region = {next_region[35:8] + 28'd1, 8'd0};
    base = next_region - 36'd9;
    for (int i = 0; i < 20; i++) begin
      add_chunk(base + 36'(i), 16'hffff, 1'b0);
    end
    next_region = next_region + 36'd32;
  endfunction

  // Head-table words, four to a beat, some rewritten
  function automatic void add_head_words(input int count);
    for (int i = 0; i < count; i++) begin
      logic [35:0] addr;
      int lane;
      addr = head_base + 36'($urandom_range(7));
      lane = $urandom_range(3);
      add_chunk(addr, 16'hf << (4 * lane), 1'b0);
    end
  endfunction

  // A run whose next address gets a partial word, which must not join the run
  function automatic void add_run_then_partial();
    int length;
    logic [35:0] base;
    length = 1 + $urandom_range(6);
    base = allocate(length + 1);
    for (int i = 0; i < length; i++) begin
      add_chunk(base + 36'(i), 16'hffff, 1'b0);
    end
    add_chunk(base + 36'(length), 16'h00f0, 1'b0);
    add_chunk(base + 36'(length + 1), 16'hffff, 1'b1);
  endfunction

  // Two blocks interleaved chunk by chunk, so nothing joins
  function automatic void add_interleaved(input int length);
    logic [35:0] base_a;
    logic [35:0] base_b;
    base_a = allocate(length);
    base_b = allocate(length);
    for (int i = 0; i < length; i++) begin
      add_chunk(base_a + 36'(i), 16'hffff, 1'b0);
      add_chunk(base_b + 36'(i), 16'hffff, 1'b0);
    end
  endfunction

  // A whole chunk rewritten later, so the last write must win
  function automatic void add_rewrites(input int count);
    for (int i = 0; i < count; i++) begin
      if (req_log.size() != 0) begin
        int id;
        id = $urandom_range(req_log.size() - 1);
        add_chunk(req_log[id].addr, 16'hffff, 1'b0);
      end
    end
  endfunction

  function automatic void add_mix(input int rounds);
    for (int i = 0; i < rounds; i++) begin
      int choice;
      choice = int'($urandom_range(6));
      case (choice)
        0: add_blocks(3);
        1: add_runs(3, 40);
        2: add_head_words(6);
        3: add_interleaved(6);
        4: add_rewrites(2);
        5: add_run_then_partial();
        default: add_page_crossing();
      endcase
    end
  endfunction

  // PHASE STEPS

  task automatic wait_g(input int cycles);
    repeat (cycles) @(negedge gclk);
  endtask

  task automatic wait_f(input int cycles);
    repeat (cycles) @(negedge fclk);
  endtask

  task automatic wait_pending_empty();
    int limit;
    limit = 0;
    while (pending.size() != 0) begin
      @(negedge gclk);
      limit++;
      if (limit > 200000) begin
        fail("request driver stuck");
        return;
      end
    end
  endtask

  // Flush, wait for write_idle and compare memory with the accepted requests
  task automatic drain_and_check(input string phase);
    int limit;
    int pulses_before;
    wait_pending_empty();
    wait_g(2);
    flush_close = 1'b1;
    wait_g(1);
    flush_close = 1'b0;
    limit = 0;
    while (!write_idle) begin
      @(negedge gclk);
      limit++;
      if (limit > 100000) begin
        fail($sformatf("%s: write_idle never rose", phase));
        return;
      end
    end
    wait_g(4);
    check_idle();
    check_memory(phase);
    $display("%s: %0d requests, %0d bursts, %0d lost to resets, AXI at %0t ps", phase, req_log.size(), bursts.size(), count_lost(), $time);
  endtask

  function automatic int count_lost();
    int lost;
    lost = 0;
    foreach (req_lost_ok[i]) begin
      if (req_lost_ok[i] && req_written[i] == 0) begin
        lost++;
      end
    end
    return lost;
  endfunction

  // Memory must equal every written request applied in acceptance order.
  function automatic void check_memory(input string phase);
    logic [127:0] expected [logic [35:0]];
    int mismatches;
    for (int id = 0; id < req_log.size(); id++) begin
      if (req_written[id] != 0) begin
        logic [127:0] mask;
        mask = strobe_mask(req_log[id].strb);
        if (expected.exists(req_log[id].addr) == 0) begin
          expected[req_log[id].addr] = '0;
        end
        expected[req_log[id].addr] = (expected[req_log[id].addr] & ~mask) | (req_log[id].data & mask);
      end
    end
    mismatches = 0;
    foreach (slave_mem[addr]) begin
      if (expected.exists(addr) == 0 || expected[addr] != slave_mem[addr]) begin
        mismatches++;
      end
    end
    foreach (expected[addr]) begin
      if (slave_mem.exists(addr) == 0) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d memory beats differ from the requests", phase, mismatches));
    end
  endfunction

  // gclk side holds while fclk is down, and resumes after
  task automatic check_fclk_hold(input string phase);
    int limit;
    longint release_time;
    limit = 0;
    while (f_rst_pin_n == 1'b0) begin
      @(negedge gclk);
      limit++;
      if (limit > 12 && (!fclk_down || !req_hold)) begin
        fail($sformatf("%s: gclk side does not hold while fclk is in reset", phase));
        return;
      end
    end
    limit = 0;
    release_time = $time;
    while (fclk_down) begin
      @(negedge gclk);
      limit++;
      if (limit > 200) begin
        fail($sformatf("%s: fclk_down stays high after the fclk reset", phase));
        return;
      end
    end
    $display("%s: fclk_down falls %0d ps after the pin is released", phase, $time - release_time);
  endtask

  task automatic wait_open_burst();
    int limit;
    limit = 0;
    while (!(u_builder.open_valid && !u_builder.open_sealed && u_builder.open_len >= 4'd2 && u_fifo.hdr_wptr != u_fifo.hdr_rptr_view)) begin
      @(negedge gclk);
      limit++;
      if (limit > 20000) begin
        fail("no open burst with published bursts pending");
        return;
      end
    end
  endtask

  task automatic wait_mid_w_burst();
    int limit;
    limit = 0;
    while (!(axi_wvalid && axi_wready && !axi_wlast)) begin
      @(posedge fclk);
      limit++;
      if (limit > 20000) begin
        fail("no W burst in progress");
        return;
      end
    end
    @(negedge fclk);
  endtask

  // SEQUENCE

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("write_side_tb seed %0d", seed);

    // Power-up: both resets overlap, the release of fclk follows gclk
    wait_f(4);
    armed = 1'b1;
    wait_f(8);
    g_rst_pin_n = 1'b1;
    wait_f(3);
    f_rst_pin_n = 1'b1;
    wait_g(60);
    if (fclk_down) begin
      fail("fclk side not up after power-up reset");
    end
    if (u_fifo.hdr_wptr != 6'd0 || u_fifo.data_wptr_pub != 8'd0 || u_fifo.hdr_rptr != 6'd0) begin
      fail("pointers not cleared by the power-up reset");
    end

    // Mixed traffic with random back-pressure, request gaps and error responses
    error_percent = 5;
    present_percent = 70;
    add_blocks(8);
    add_runs(8, 40);
    add_head_words(24);
    add_interleaved(10);
    add_page_crossing();
    add_rewrites(10);
    for (int i = 0; i < 6; i++) begin
      add_run_then_partial();
    end
    add_mix(40);
    drain_and_check("mixed traffic");
    wait_f(10);
    if (error_pulses != error_responses) begin
      fail($sformatf("%0d error pulses for %0d error responses", error_pulses, error_responses));
    end
    $display("error responses %0d, error pulses %0d", error_responses, error_pulses);
    error_percent = 0;
    present_percent = 100;

    // Throughput: wready and awready held high, long consecutive runs
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_max = 2;
    pair_percent = 100;
    begin
      logic [35:0] base;
      base = allocate(1024);
      for (int i = 0; i < 1024; i++) begin
        add_chunk(base + 36'(i), 16'hffff, (i % 16 == 15));
      end
    end
    measure = 1'b1;
    drain_and_check("throughput");
    measure = 1'b0;
    if (beats_in_window != last_beat_cycle - first_beat_cycle + 1) begin
      fail($sformatf("W beats %0d over %0d fclk cycles with wready high", beats_in_window, last_beat_cycle - first_beat_cycle + 1));
    end
    $display("throughput: %0d W beats in %0d fclk cycles with wready high", beats_in_window, last_beat_cycle - first_beat_cycle + 1);
    pair_percent = 50;

    // gclk reset alone in mid-burst, with published bursts held back by AXI
    for (int round = 0; round < 3; round++) begin
      aw_ready_percent = 30;
      w_ready_percent = 30;
      b_delay_max = 6;
      add_runs(20, 40);
      add_mix(10);
      wait_open_burst();
      g_rst_pin_n = 1'b0;
      wait_g(6);
      g_rst_pin_n = 1'b1;
      aw_ready_percent = 70;
      w_ready_percent = 70;
      add_blocks(4);
      drain_and_check($sformatf("gclk reset %0d", round));
    end

    // fclk reset alone in mid-burst
    for (int round = 0; round < 3; round++) begin
      add_runs(20, 40);
      add_mix(10);
      wait_mid_w_burst();
      f_rst_pin_n = 1'b0;
      fork
        begin
          wait_f(16);
          f_rst_pin_n = 1'b1;
        end
      join_none
      check_fclk_hold($sformatf("fclk reset %0d", round));
      add_blocks(4);
      drain_and_check($sformatf("fclk reset %0d", round));
    end

    // fclk reset again just after the catch-up ends
    add_runs(20, 40);
    wait_mid_w_burst();
    f_rst_pin_n = 1'b0;
    wait_f(5);
    f_rst_pin_n = 1'b1;
    while (!u_fifo.rd_running) @(negedge fclk);
    wait_f(1);
    f_rst_pin_n = 1'b0;
    wait_f(4);
    f_rst_pin_n = 1'b1;
    add_blocks(4);
    drain_and_check("fclk reset twice");

    // Both resets overlapping in mid-traffic
    for (int round = 0; round < 2; round++) begin
      add_runs(20, 40);
      add_mix(10);
      wait_open_burst();
      g_rst_pin_n = 1'b0;
      wait_g(2);
      f_rst_pin_n = 1'b0;
      wait_f(12);
      if (u_fifo.hdr_wptr != 6'd0 || u_fifo.data_wptr_pub != 8'd0 || u_fifo.data_wptr_work != 8'd0) begin
        fail("full reset did not clear the write pointers");
      end
      g_rst_pin_n = 1'b1;
      wait_f(2);
      f_rst_pin_n = 1'b1;
      add_blocks(4);
      drain_and_check($sformatf("full reset %0d", round));
    end

    // Minimum-width resets of both domains at staggered offsets, in either order
    for (int offset = 0; offset < 16; offset++) begin
      add_runs(6, 40);
      add_mix(3);
      wait_g(20 + $urandom_range(20));
      if (offset % 2 == 0) begin
        f_rst_pin_n = 1'b0;
        wait_f(4);
        f_rst_pin_n = 1'b1;
        wait_g(offset / 2);
        g_rst_pin_n = 1'b0;
        wait_g(4);
        g_rst_pin_n = 1'b1;
      end else begin
        g_rst_pin_n = 1'b0;
        wait_g(4);
        g_rst_pin_n = 1'b1;
        wait_g(offset / 2);
        f_rst_pin_n = 1'b0;
        wait_f(4);
        f_rst_pin_n = 1'b1;
      end
      if (offset % 4 == 3) begin
        drain_and_check($sformatf("staggered resets to offset %0d", offset));
      end
    end

    // gclk reset while idle, then traffic in the first cycle
    g_rst_pin_n = 1'b0;
    wait_g(4);
    add_blocks(2);
    g_rst_pin_n = 1'b1;
    drain_and_check("gclk reset while idle");

    if (errors == 0) begin
      $display("WRITE SIDE PASS");
    end else begin
      $display("WRITE SIDE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Time-out
  initial begin
    #(64'd400_000_000);
    fail("time-out");
    $display("WRITE SIDE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
