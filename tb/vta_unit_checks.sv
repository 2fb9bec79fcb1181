// gated registers of the in-flight buffer
module vta_ifb_check #(
  parameter int DEPTH = 7
) (
  input logic                    clk,
  input logic [DEPTH-1:0][255:0] features,
  input logic [DEPTH-1:0][23:0]  key,
  input logic [DEPTH-1:0][9:0]   code,
  input logic [DEPTH-1:0][2:0]   age,
  input logic [DEPTH-1:0]        expired
);

  realtime rise_at = -1.0;

  always @(posedge clk)
    rise_at = $realtime;

  // A gated flop may change only in the time step of a rising edge, with the
  // clock high. Nothing is judged before the first edge, because the
  // simulator can report the initial values as a change.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always @(features[e])
      if (rise_at >= 0.0 && (clk !== 1'b1 || $realtime != rise_at))
        $error("u_ifb.g_entry[%0d].stored_features changed at %0.3f ns, not at a rising edge of clk_core", e, $realtime);

    always @(key[e])
      if (rise_at >= 0.0 && (clk !== 1'b1 || $realtime != rise_at))
        $error("u_ifb.g_entry[%0d].stored_key changed at %0.3f ns, not at a rising edge of clk_core", e, $realtime);

    always @(code[e])
      if (rise_at >= 0.0 && (clk !== 1'b1 || $realtime != rise_at))
        $error("u_ifb.g_entry[%0d].stored_code changed at %0.3f ns, not at a rising edge of clk_core", e, $realtime);

    always @(age[e])
      if (rise_at >= 0.0 && (clk !== 1'b1 || $realtime != rise_at))
        $error("u_ifb.g_entry[%0d].stored_age changed at %0.3f ns, not at a rising edge of clk_core", e, $realtime);

    always @(expired[e])
      if (rise_at >= 0.0 && (clk !== 1'b1 || $realtime != rise_at))
        $error("u_ifb.g_entry[%0d].stored_expired changed at %0.3f ns, not at a rising edge of clk_core", e, $realtime);
  end

endmodule

// feature bank port of one merge unit
module vta_bank_check (
  input logic       clk,
  input logic       rst_n,
  input logic       op_valid,
  input logic       op_merge,
  input logic [7:0] op_row,
  input logic       drain_ce,
  input logic [7:0] drain_row,
  input logic       bank_ce,
  input logic       bank_we,
  input logic [7:0] bank_addr
);

  logic       write_due;
  logic [7:0] write_row;
  logic       written;
  logic [7:0] last_row;
  logic       merge_read;
  logic       read;
  logic       read_expected;

  // own record of the unit's writes, one cycle after each start
  always_ff @(posedge clk) begin
    write_due <= rst_n && op_valid;
    write_row <= op_row;
    if (!rst_n) begin
      written <= 1'b0;
    end else if (write_due) begin
      written <= 1'b1;
      last_row <= write_row;
    end
  end

  // a merge reads only outside a write and away from the row last written
  assign merge_read = op_valid && op_merge && !write_due && last_row != op_row;
  assign read = bank_ce && !bank_we;
  assign read_expected = merge_read || drain_ce;

  a_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_due == (bank_ce && bank_we) && (!write_due || bank_addr == write_row))
    else $error("feature bank write %0d at row %0d, expected %0d at row %0d", $sampled(bank_ce && bank_we),
      $sampled(bank_addr), $sampled(write_due), $sampled(write_row));

  a_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read == read_expected)
    else $error("feature bank read %0d, expected %0d: merge %0d to row %0d, bank writing %0d, last write to row %0d, drain %0d",
      $sampled(read), $sampled(read_expected), $sampled(op_valid && op_merge), $sampled(op_row), $sampled(write_due),
      $sampled(last_row), $sampled(drain_ce));

  a_read_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_expected |-> bank_addr == (merge_read ? op_row : drain_row))
    else $error("feature bank read at row %0d, expected row %0d", $sampled(bank_addr),
      $sampled(merge_read ? op_row : drain_row));

  a_merge_after_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    op_valid && op_merge |-> written)
    else $error("merge to row %0d started before any write of its unit since reset", $sampled(op_row));

  a_drain_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drain_ce |-> !op_valid && !write_due)
    else $error("drain read of row %0d in a cycle of a feature operation", $sampled(drain_row));

endmodule

// occupancy of the feature operation queue
module vta_fop_check #(
  parameter int DEPTH = 5,
  parameter int BOUND = 5
) (
  input logic             clk,
  input logic             rst_n,
  input logic [DEPTH-1:0] valid,
  input logic             push,
  input logic             issue_valid
);

  int full_start_push = 0;

  a_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $countones(valid) <= BOUND)
    else $error("u_fop holds %0d operations, above its bound of %0d", $countones($sampled(valid)), BOUND);

  // a full queue that starts one operation and takes a push in one cycle
  always @(posedge clk)
    if (rst_n === 1'b1 && &valid && issue_valid && push)
      full_start_push++;

  // The collisions run fills the queue with merges to one bank, so it must
  // reach that cycle.
  final begin
    $display("FIGURE fop_full_start_push %0d", full_start_push);
    if ($test$plusargs("test=collisions") && full_start_push == 0)
      $error("u_fop was never full in a cycle with a start and a push");
  end

endmodule

// clock of one bank: the gated clock rises at exactly the edges at which the
// bank is selected, while scan_en is 0
module vta_bank_clock_check (
  input logic clk,
  input logic scan_en,
  input logic ce,
  input logic macro_clk
);

  int   rises = 0;
  logic selected = 1'bx;
  logic judged = 1'b0;

  always @(posedge macro_clk)
    rises++;

  always @(posedge clk)
    selected = ce;

  always @(negedge clk) begin
    if (judged && scan_en === 1'b0 && !$isunknown(selected) && rises != int'(selected))
      $error("bank clock rose %0d times at an edge with select %0d", rises, selected);
    judged = 1'b1;
    rises = 0;
  end

endmodule

// feature banks while the core is held in reset: no merge or drain read runs
// then, so none is selected once the reset has acted at an edge. The key
// banks take the init sweep's writes in reset.
module vta_reset_bank_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] feat_ce
);

  logic held = 1'b0;

  always @(posedge clk) begin
    if (held && rst_n === 1'b0 && feat_ce !== 4'd0)
      $error("feature banks %b selected in reset", feat_ce);
    held = rst_n === 1'b0;
  end

endmodule

// A bank's read data may be used only in the cycle after a read. Every other
// cycle sees a random word in place of it, unknown in a four-state simulator,
// so that a consumer of held data fails.
module vta_poison_word #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  output logic             poisoned,
  output logic [WIDTH-1:0] word
);

  initial poisoned = 1'b0;

  always @(posedge clk) begin
    poisoned <= !(ce === 1'b1 && we === 1'b0);
`ifdef VERILATOR
    for (int i = 0; i < WIDTH; i += 32)
      word[i +: 32] <= $urandom;
`else
    word <= 'x;
`endif
  end

endmodule

// The word is released before the read of the edge lands, since it stays as
// forced until the macro writes it again, and forced after the flops of the
// edge have sampled.
module vta_key_poison (
  input logic clk,
  input logic ce,
  input logic we
);

  logic        poisoned;
  logic [31:0] word;

  vta_poison_word #(.WIDTH(32)) u_word (.clk, .ce, .we, .poisoned, .word);

  always @(posedge clk)
    if (ce === 1'b1 && we === 1'b0)
      release vta_sram_key.rdata;

  always @(poisoned)
    if (poisoned)
      force vta_sram_key.rdata = word;

endmodule

module vta_feat_poison (
  input logic clk,
  input logic ce,
  input logic we
);

  logic         poisoned;
  logic [255:0] word;

  vta_poison_word #(.WIDTH(256)) u_word (.clk, .ce, .we, .poisoned, .word);

  always @(posedge clk)
    if (ce === 1'b1 && we === 1'b0)
      release vta_sram_feat.rdata;

  always @(poisoned)
    if (poisoned)
      force vta_sram_feat.rdata = word;

endmodule

// These reach inside the design, which the sign-off bench may not do, so
// they are built by make bench and not listed with the bench in design.json.
bind vta_ifb vta_ifb_check #(.DEPTH(IFB_DEPTH)) u_gate_check (
  .clk      (clk),
  .features (features),
  .key      (key),
  .code     (code),
  .age      (age),
  .expired  (expired)
);

bind vta_merge vta_bank_check u_bank_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .op_valid  (op_valid),
  .op_merge  (op_merge),
  .op_row    (op_row),
  .drain_ce  (drain_ce),
  .drain_row (drain_row),
  .bank_ce   (bank_ce),
  .bank_we   (bank_we),
  .bank_addr (bank_addr)
);

bind vta_fop vta_fop_check #(.DEPTH(PLACES)) u_bound_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .valid       (valid),
  .push        (push),
  .issue_valid (issue_valid)
);

bind vta_sram_key vta_bank_clock_check u_clock_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .macro_clk (macro_clk)
);

bind vta_sram_feat vta_bank_clock_check u_clock_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .macro_clk (macro_clk)
);

bind vta_sram_key vta_key_poison u_poison (
  .clk (clk),
  .ce  (ce),
  .we  (we)
);

bind vta_sram_feat vta_feat_poison u_poison (
  .clk (clk),
  .ce  (ce),
  .we  (we)
);

bind vta vta_reset_bank_check u_reset_bank_check (
  .clk     (clk_core),
  .rst_n   (rst_n),
  .feat_ce (feat_ce)
);
