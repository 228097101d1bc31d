// Seal queue that takes two chunks a cycle and gives one a cycle to the burst builder.
module psw_seal_queue (
  input  logic               gclk,
  input  logic               gclk_wr,
  input  logic               rst_n,

  input  logic [1:0]         push_valid,
  input  logic [1:0][35:0]   push_addr,
  input  logic [1:0][127:0]  push_data,
  input  logic [1:0][15:0]   push_strb,
  input  logic [1:0]         push_last,

  input  logic               pop,
  output logic               head_valid,
  output logic [35:0]        head_addr,
  output logic [127:0]       head_data,
  output logic [15:0]        head_strb,
  output logic               head_last,

  output logic               hold_next     // fewer than two entries free after this cycle
);

  localparam int DEPTH = 26;
  localparam int INDEX_W = 5;
  localparam int COUNT_W = 5;
  localparam int ENTRY_W = 1 + 16 + 36 + 128;

  localparam int ROWS = DEPTH / 2;

  // Even entries sit in bank 0 and odd entries in bank 1. The two pushes of a cycle go
  // to consecutive entries, so each bank takes at most one write a cycle and an entry
  // needs only a hold select.
  logic [ENTRY_W-1:0] bank0 [ROWS];
  logic [ENTRY_W-1:0] bank1 [ROWS];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] count;

  logic [INDEX_W-1:0] second_index;
  logic [INDEX_W-1:0] write_index_next;
  logic [COUNT_W-1:0] count_next;
  logic [1:0]         push_count;
  logic               pop_accepted;
  logic [ENTRY_W-1:0] first_entry;
  logic [ENTRY_W-1:0] second_entry;
  logic [ENTRY_W-1:0] bank0_data;
  logic [ENTRY_W-1:0] bank1_data;
  logic               bank0_write;
  logic               bank1_write;
  logic [3:0]         bank0_row;
  logic [3:0]         bank1_row;
  logic [ENTRY_W-1:0] head_entry;

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // PUSH AND POP
  // The first valid slot goes to the write index and slot 1 of a pair to the next one.
  assign push_count = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  assign pop_accepted = pop && head_valid;
  assign second_index = advance(write_index);
  assign write_index_next = (push_count == 2'd2) ? advance(second_index) : ((push_count == 2'd1) ? second_index : write_index);
  assign count_next = count + COUNT_W'(push_count) - COUNT_W'(pop_accepted);
  assign hold_next = (count_next > COUNT_W'(DEPTH - 2));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index_next;
      if (pop_accepted) begin
        read_index <= advance(read_index);
      end
      count <= count_next;
    end
  end

  // BANK WRITE PORTS
  assign first_entry = push_valid[0] ? {push_last[0], push_strb[0], push_addr[0], push_data[0]} : {push_last[1], push_strb[1], push_addr[1], push_data[1]};
  assign second_entry = {push_last[1], push_strb[1], push_addr[1], push_data[1]};
  assign bank0_data = write_index[0] ? second_entry : first_entry;
  assign bank1_data = write_index[0] ? first_entry : second_entry;
  assign bank0_write = write_index[0] ? (push_count == 2'd2) : (push_count != 2'd0);
  assign bank1_write = write_index[0] ? (push_count != 2'd0) : (push_count == 2'd2);
  assign bank0_row = write_index[0] ? second_index[4:1] : write_index[4:1];
  assign bank1_row = write_index[0] ? write_index[4:1] : second_index[4:1];

  // STORAGE
  // Written only on a push, so it sits behind the gated clock and needs no reset.
  always_ff @(posedge gclk_wr) begin
    if (bank0_write) begin
      bank0[bank0_row] <= bank0_data;
    end
    if (bank1_write) begin
      bank1[bank1_row] <= bank1_data;
    end
  end

  // HEAD
  assign head_valid = (count != '0);
  assign head_entry = read_index[0] ? bank1[read_index[4:1]] : bank0[read_index[4:1]];
  assign head_data = head_entry[127:0];
  assign head_addr = head_entry[163:128];
  assign head_strb = head_entry[179:164];
  assign head_last = head_entry[180];

endmodule
