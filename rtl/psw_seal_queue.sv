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

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] count;

  logic [INDEX_W-1:0] slot1_index;
  logic [INDEX_W-1:0] write_index_next;
  logic [COUNT_W-1:0] count_next;
  logic [1:0]         push_count;
  logic               pop_accepted;
  logic [ENTRY_W-1:0] head_entry;

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // PUSH AND POP
  assign push_count = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  assign pop_accepted = pop && head_valid;
  assign slot1_index = push_valid[0] ? advance(write_index) : write_index;
  assign write_index_next = push_valid[1] ? advance(slot1_index) : (push_valid[0] ? advance(write_index) : write_index);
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

  // STORAGE
  // Written only on a push, so it sits behind the gated clock and needs no reset.
  always_ff @(posedge gclk_wr) begin
    if (push_valid[0]) begin
      entry[write_index] <= {push_last[0], push_strb[0], push_addr[0], push_data[0]};
    end
    if (push_valid[1]) begin
      entry[slot1_index] <= {push_last[1], push_strb[1], push_addr[1], push_data[1]};
    end
  end

  // HEAD
  assign head_valid = (count != '0);
  assign head_entry = entry[read_index];
  assign head_data = head_entry[127:0];
  assign head_addr = head_entry[163:128];
  assign head_strb = head_entry[179:164];
  assign head_last = head_entry[180];

endmodule
