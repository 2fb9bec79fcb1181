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
  output logic                  claim_valid,
  output logic [1:0]            claim_bank,
  output logic                  claim_hit,
  output logic [3:0]            claim_slot,
  output logic [7:0]            claim_row,
  output logic [28:0]           claim_word,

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
  logic [3:0]       used;
  logic [3:0]       match;
  logic [3:0]       empty;
  logic [3:0]       empty_order;
  logic [3:0]       first_order;
  logic [3:0]       first_empty;
  logic             found_match;
  logic             found_empty;
  logic [3:0]       take;
  logic [1:0]       bank;
  logic [3:0]       stored;
  logic [2:0]       new_age;
  logic             new_expired;
  logic             changed;
  logic             claim;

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

  // queued words replace the bank words; the row compare runs beside the
  // bank read, from registered rows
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
      used[b] = word[b][24];
      match[b] = used[b] && word[b][23:0] == entry_key;
    end
  end

  // first empty slot in probe order, which starts at bank offset
  assign empty = ~used;

  always_comb begin
    for (int p = 0; p < 4; p++)
      empty_order[p] = empty[2'(p) + offset];
    first_order = empty_order & ~(empty_order - 4'd1);
    for (int b = 0; b < 4; b++)
      first_empty[b] = first_order[2'(b) - offset];
  end

  // a key sits in at most one slot, so a match needs no priority
  assign found_match = |match;
  assign found_empty = |empty;
  assign take = found_match ? match : first_empty;

  always_comb begin
    bank = '0;
    stored = '0;
    for (int b = 0; b < 4; b++) begin
      if (take[b]) begin
        bank = 2'(b);
        stored = word[b][28:25];
      end
    end
  end

  // new key word
  always_comb begin
    if (found_match) begin
      new_age = (entry_age < stored[2:0]) ? entry_age : stored[2:0];
      new_expired = entry_expired && stored[3];
    end else begin
      new_age = entry_age;
      new_expired = entry_expired;
    end
  end

  assign changed = !found_match || new_age != stored[2:0] || new_expired != stored[3];
  assign claim = active && (found_match || found_empty);

  // key write queue update, only for a changed word
  assign claim_valid = claim && changed;
  assign claim_bank = bank;
  assign claim_hit = hit[bank];
  assign claim_slot = hit_slot[bank];
  assign claim_row = row[bank];
  assign claim_word = {new_expired, new_age, 1'b1, entry_key};

  // feature operation
  assign op_push = claim;
  assign op_bank = bank;
  assign op_row = row[bank];
  assign op_entry = compare_entry;
  assign op_merge = found_match;

  // no slot in this window
  assign second_window = active && !found_match && !found_empty && !window;
  assign overflow = active && !found_match && !found_empty && window;

  // a slot becomes valid and unexpired
  assign live_add = claim && !new_expired && (!found_match || stored[3]);

  // checks
  a_one_match: assert property (@(posedge clk) disable iff (!rst_n)
    active |-> (match & (match - 4'd1)) == 4'd0);

  a_one_hit: assert property (@(posedge clk) disable iff (!rst_n)
    active |-> (hit_slot[bank] & (hit_slot[bank] - 4'd1)) == 4'd0);

endmodule
