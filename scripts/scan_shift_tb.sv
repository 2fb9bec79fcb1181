`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;
  localparam real HALF_PERIOD_NS = 5.0;

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         s_cur_tready;
  logic         s_prior_tready;
  logic         m_out_tvalid;
  logic [287:0] m_out_tdata;
  logic         m_out_tlast;
  logic         m_out_tuser;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // shift mode, resets released, functional inputs still
  vta dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .s_cur_tvalid   (1'b0),
    .s_cur_tready   (s_cur_tready),
    .s_cur_tdata    (288'd0),
    .s_cur_tlast    (1'b0),
    .s_cur_tuser    (1'b0),
    .s_prior_tvalid (1'b0),
    .s_prior_tready (s_prior_tready),
    .s_prior_tdata  (288'd0),
    .s_prior_tlast  (1'b0),
    .s_prior_tuser  (1'b0),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tready   (1'b0),
    .m_out_tdata    (m_out_tdata),
    .m_out_tlast    (m_out_tlast),
    .m_out_tuser    (m_out_tuser),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at 10 ns, rising at 5 ns
  always #(HALF_PERIOD_NS) clk_core = ~clk_core;
  always #(HALF_PERIOD_NS) pclk = ~pclk;

  logic [15:0] pattern [];
  logic [15:0] observed [];
  logic [31:0] state [CHAINS];
  int cycles;
  int longest;
  int failures;

  // the delay and polarity at which a chain's output repeats its input over the whole window
  function automatic bit repeats_input(int chain, int delay, bit invert);
    for (int k = delay; k < cycles; k++) begin
      if (observed[k][chain] !== (pattern[k - delay][chain] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_LENGTH[c] > longest) begin
        longest = CHAIN_LENGTH[c];
      end
    end
    cycles = longest + WINDOW;
    pattern = new[cycles];
    observed = new[cycles];

    // one xorshift stream per chain
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 ^ (32'h01000193 * (c + 1));
    end
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        pattern[k][c] = state[c][0];
      end
    end

    // sample and drive at the falling edge
    for (int k = 0; k < cycles; k++) begin
      #(HALF_PERIOD_NS * 2);
      observed[k] = scan_out;
      scan_in = pattern[k];
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      bit found_invert;
      string expected_sense;
      string found_sense;
      found = -1;
      found_invert = 1'b0;
      for (int delay = 1; delay <= cycles - WINDOW && found < 0; delay++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          if (repeats_input(c, delay, invert[0])) begin
            found = delay;
            found_invert = invert[0];
          end
        end
      end
      expected_sense = CHAIN_INVERTS[c] ? "inverted" : "true";
      found_sense = found_invert ? "inverted" : "true";
      if (CHAIN_LENGTH[c] == 0) begin
        failures++;
        if (found < 0) begin
          $display("FAIL chain %0d: broken in the netlist, the pattern never comes through", c);
        end else begin
          $display("FAIL chain %0d: broken in the netlist, pattern back after %0d shifts", c, found);
        end
      end else if (found < 0) begin
        failures++;
        $display("FAIL chain %0d: %0d flops, the pattern never comes through unchanged", c, CHAIN_LENGTH[c]);
      end else if (found != CHAIN_LENGTH[c] || found_invert != CHAIN_INVERTS[c]) begin
        failures++;
        $display("FAIL chain %0d: %0d flops and %s expected, pattern back after %0d shifts %s", c, CHAIN_LENGTH[c],
                 expected_sense, found, found_sense);
      end else begin
        $display("pass chain %0d: %0d flops, %0d bits back after %0d shifts %s", c, CHAIN_LENGTH[c],
                 cycles - found, found, found_sense);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    if (failures > 0) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
