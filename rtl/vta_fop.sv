module vta_fop #(
  parameter int IFB_DEPTH = 6
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            push,
  input  logic [1:0]      push_bank,
  input  logic [7:0]      push_row,
  input  logic [2:0]      push_entry,
  input  logic            push_merge,

  input  logic [3:0]      bank_writing,
  input  logic [3:0][7:0] bank_row,

  output logic            issue_valid,
  output logic [1:0]      issue_bank,
  output logic [7:0]      issue_row,
  output logic [2:0]      issue_entry,
  output logic            issue_merge
);

  // The queue never holds more than five operations, however deep the
  // in-flight buffer, so it stops at five places.
  localparam int PLACES = IFB_DEPTH < 5 ? IFB_DEPTH : 5;

  // one queue in claim order, in which an operation waits only for older
  // operations of its own bank, so it acts as one queue per bank
  logic [PLACES-1:0]      valid;
  logic [PLACES-1:0][1:0] bank;
  logic [PLACES-1:0][7:0] row;
  logic [PLACES-1:0][2:0] entry;
  logic [PLACES-1:0]      merge;

  logic [PLACES-1:0]      older_same;
  logic [PLACES-1:0]      ready;
  logic [PLACES-1:0]      grant;
  logic [PLACES-1:0]      from_above;
  logic [PLACES-1:0]      up_valid;
  logic [PLACES-1:0][1:0] up_bank;
  logic [PLACES-1:0][7:0] up_row;
  logic [PLACES-1:0][2:0] up_entry;
  logic [PLACES-1:0]      up_merge;
  logic [PLACES-1:0]      shift_valid;
  logic [PLACES-1:0][1:0] shift_bank;
  logic [PLACES-1:0][7:0] shift_row;
  logic [PLACES-1:0][2:0] shift_entry;
  logic [PLACES-1:0]      shift_merge;
  logic [PLACES-1:0]      filled_below;
  logic [PLACES-1:0]      place;

  // a merge reads its bank, so it waits while the bank writes unless it goes
  // to the row being written and takes the forwarded word
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      older_same[i] = 1'b0;
      for (int j = 0; j < i; j++)
        older_same[i] = older_same[i] || (valid[j] && bank[j] == bank[i]);
      ready[i] = valid[i] && !older_same[i] && (!merge[i] || !bank_writing[bank[i]] || bank_row[bank[i]] == row[i]);
    end
  end

  assign grant = ready & ~(ready - 1'b1);
  assign issue_valid = |ready;

  always_comb begin
    issue_bank = '0;
    issue_row = '0;
    issue_entry = '0;
    issue_merge = 1'b0;
    for (int i = 0; i < PLACES; i++) begin
      if (grant[i]) begin
        issue_bank = bank[i];
        issue_row = row[i];
        issue_entry = entry[i];
        issue_merge = merge[i];
      end
    end
  end

  // remove the issued operation and append the new one
  assign up_valid = {1'b0, valid[PLACES-1:1]};
  assign up_bank = {2'b00, bank[PLACES-1:1]};
  assign up_row = {8'd0, row[PLACES-1:1]};
  assign up_entry = {3'd0, entry[PLACES-1:1]};
  assign up_merge = {1'b0, merge[PLACES-1:1]};

  // positions at and above the issued one move down
  assign from_above = ~(grant - 1'b1);

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      shift_valid[i] = from_above[i] ? up_valid[i] : valid[i];
      shift_bank[i] = from_above[i] ? up_bank[i] : bank[i];
      shift_row[i] = from_above[i] ? up_row[i] : row[i];
      shift_entry[i] = from_above[i] ? up_entry[i] : entry[i];
      shift_merge[i] = from_above[i] ? up_merge[i] : merge[i];
    end
    // The place is found after the collapse, so a full queue takes a push in
    // the cycle in which one of its operations starts.
    filled_below = {shift_valid[PLACES-2:0], 1'b1};
    place = push ? (~shift_valid & filled_below) : '0;
  end

  a_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> place != '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= shift_valid | place;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PLACES; i++) begin
      bank[i] <= place[i] ? push_bank : shift_bank[i];
      row[i] <= place[i] ? push_row : shift_row[i];
      entry[i] <= place[i] ? push_entry : shift_entry[i];
      merge[i] <= place[i] ? push_merge : shift_merge[i];
    end
  end

endmodule
