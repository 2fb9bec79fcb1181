module vta_compare_seen (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  probe_valid,
  input  logic [2:0]            probe_entry,
  input  logic                  probe_window,
  input  logic [1:0]            probe_offset,
  input  logic [3:0][7:0]       probe_row,
  input  logic [3:0]            probe_read,

  output logic                  compare_valid,
  output logic [2:0]            compare_entry,
  input  logic                  cancel,

  input  logic [23:0]           entry_key,
  input  logic [3:0]            entry_age,
  input  logic [2:0]            age_limit,

  input  logic [3:0][27:0]      key_rdata,
  input  logic [3:0][27:0]      key_fixed_data,
  input  logic [3:0]            key_error,
  input  logic [3:0]            key_fixed,
  input  logic [3:0]            key_failed,
  input  logic [3:0][2:0]       queue_valid,
  input  logic [3:0][2:0][7:0]  queue_row,
  input  logic [3:0][2:0][27:0] queue_word,

  output logic                  second_window,
  output logic                  retry,
  output logic                  retry_window,
  output logic [3:0]            claim_take,
  output logic [3:0]            claim_new,
  output logic [3:0][2:0]       claim_slot,
  output logic [3:0][7:0]       claim_row,
  output logic [3:0][27:0]      claim_word,

  output logic                  op_push,
  output logic [1:0]            op_bank,
  output logic [7:0]            op_row,
  output logic [2:0]            op_entry,
  output logic                  op_merge,

  output logic                  overflow,
  output logic                  live_add,
  output logic [2:0]            ev_fixed,
  output logic [2:0]            ev_failed
);

  logic [3:0] claim_change;
  logic [3:0] held;

  vta_compare u_compare (.*);

  // The key write queue reads the change flag only beside a claim
  // (claim_new in the issue unit). Where the condition of a_claim_empty and
  // a_claim_change fails, the flag is left out of the comparison.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign held[b] = !(claim_take[b] && !u_compare.check_error[b] && !u_compare.match[b])
                     || (u_compare.state[b] == 4'd0 && u_compare.new_state[b] != u_compare.state[b]);
    assign claim_new[b] = claim_take[b] && claim_change[b] && held[b];
  end

endmodule
