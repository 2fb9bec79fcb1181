module vta_compare (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  probe_valid,
  input  logic [2:0]            probe_entry,
  input  logic                  probe_window,
  input  logic [1:0]            probe_offset,
  input  logic [3:0][7:0]       probe_row,

  output logic                  compare_valid,
  output logic [2:0]            compare_entry,
  input  logic                  cancel,

  input  logic [23:0]           entry_key,
  input  logic [2:0]            entry_age,
  input  logic                  entry_expired,

  input  logic [3:0][31:0]      key_rdata,
  input  logic [3:0][3:0]       queue_valid,
  input  logic [3:0][3:0][7:0]  queue_row,
  input  logic [3:0][3:0][28:0] queue_word,

  output logic                  second_window,
  output logic [3:0]            claim_take,
  output logic [3:0]            claim_change,
  output logic [3:0][3:0]       claim_slot,
  output logic [3:0][7:0]       claim_row,
  output logic [3:0][28:0]      claim_word,

  output logic                  op_push,
  output logic [1:0]            op_bank,
  output logic [7:0]            op_row,
  output logic [2:0]            op_entry,
  output logic                  op_merge,

  output logic                  overflow,
  output logic                  live_add
);

  logic             window;
  logic [1:0]       offset;
  logic [3:0][7:0]  row;

  logic             active;
  logic [3:0][3:0]  hit_slot;
  logic [3:0]       hit;
  logic [3:0][28:0] queued;
  logic [3:0][28:0] word;
  logic [3:0]       match;
  logic [3:0]       empty;
  logic [3:0][3:0]  earlier;
  logic [3:0]       first_empty;
  logic             found_match;
  logic             found_empty;
  logic [3:0]       take;
  logic [3:0][2:0]  new_age;
  logic [3:0]       new_expired;
  logic [3:0]       live;

  logic unused_bits;
  assign unused_bits = ^{key_rdata[3][31:29], key_rdata[2][31:29], key_rdata[1][31:29], key_rdata[0][31:29]};

  // compare stage register
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= probe_valid;
  end

  always_ff @(posedge clk) begin
    compare_entry <= probe_entry;
    window <= probe_window;
    offset <= probe_offset;
    row <= probe_row;
  end

  assign active = compare_valid && !cancel;

  // queued words replace the bank words, and the row compares run beside
  // the bank read from registered rows
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queued[b] = '0;
      for (int i = 0; i < 4; i++) begin
        hit_slot[b][i] = queue_valid[b][i] && queue_row[b][i] == row[b];
        if (hit_slot[b][i])
          queued[b] = queue_word[b][i];
      end
      hit[b] = |hit_slot[b];
      word[b] = hit[b] ? queued[b] : key_rdata[b][28:0];
      match[b] = word[b][24] && word[b][23:0] == entry_key;
      empty[b] = !word[b][24];
    end
  end

  // first empty slot in probe order from bank offset, with order masks
  // taken from the registered offset beside the bank read
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++)
        earlier[b][c] = (2'(c) - offset) < (2'(b) - offset);
      first_empty[b] = empty[b] && (empty & earlier[b]) == 4'd0;
    end
  end

  // a key sits in at most one slot, so a match needs no priority
  assign found_match = |match;
  assign found_empty = |empty;
  assign take = found_match ? match : first_empty;

  // new key word of each bank, used where the claim lands
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (match[b]) begin
        new_age[b] = (entry_age < word[b][27:25]) ? entry_age : word[b][27:25];
        new_expired[b] = entry_expired && word[b][28];
      end else begin
        new_age[b] = entry_age;
        new_expired[b] = entry_expired;
      end
      claim_change[b] = !match[b] || new_age[b] != word[b][27:25] || new_expired[b] != word[b][28];
      claim_word[b] = {new_expired[b], new_age[b], 1'b1, entry_key};
      live[b] = take[b] && !new_expired[b] && (!match[b] || word[b][28]);
    end
  end

  // claim into the key write queue of its bank
  assign claim_take = active ? take : 4'd0;
  assign claim_slot = hit_slot;
  assign claim_row = row;

  // feature operation
  assign op_push = |claim_take;
  assign op_entry = compare_entry;
  assign op_merge = found_match;

  always_comb begin
    op_bank = '0;
    op_row = '0;
    for (int b = 0; b < 4; b++) begin
      if (take[b]) begin
        op_bank = 2'(b);
        op_row = row[b];
      end
    end
  end

  // no slot in this window
  assign second_window = active && !found_match && !found_empty && !window;
  assign overflow = active && !found_match && !found_empty && window;

  // a slot becomes valid and unexpired
  assign live_add = active && (|live);

  // checks
  a_one_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    active |-> (match & (match - 4'd1)) == 4'd0);

  for (genvar b = 0; b < 4; b++) begin : g_check
    a_one_hit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      active |-> (hit_slot[b] & (hit_slot[b] - 4'd1)) == 4'd0);
  end

endmodule
