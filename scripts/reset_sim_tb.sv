`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_NS = 80.0;
  localparam real MINIMUM_RESET_NS = 40.0;
  localparam int TIMEOUT_CYCLES = 4000;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         s_cur_tvalid = 1'b0;
  logic         s_cur_tready;
  logic [287:0] s_cur_tdata = '0;
  logic         s_cur_tlast = 1'b0;
  logic         s_cur_tuser = 1'b0;
  logic         s_prior_tvalid = 1'b0;
  logic         s_prior_tready;
  logic [287:0] s_prior_tdata = '0;
  logic         s_prior_tlast = 1'b0;
  logic         s_prior_tuser = 1'b0;
  logic         m_out_tvalid;
  logic         m_out_tready = 1'b1;
  logic [287:0] m_out_tdata;
  logic         m_out_tlast;
  logic         m_out_tuser;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  vta dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_cur_tvalid   (s_cur_tvalid),
    .s_cur_tready   (s_cur_tready),
    .s_cur_tdata    (s_cur_tdata),
    .s_cur_tlast    (s_cur_tlast),
    .s_cur_tuser    (s_cur_tuser),
    .s_prior_tvalid (s_prior_tvalid),
    .s_prior_tready (s_prior_tready),
    .s_prior_tdata  (s_prior_tdata),
    .s_prior_tlast  (s_prior_tlast),
    .s_prior_tuser  (s_prior_tuser),
    .m_out_tvalid   (m_out_tvalid),
    .m_out_tready   (m_out_tready),
    .m_out_tdata    (m_out_tdata),
    .m_out_tlast    (m_out_tlast),
    .m_out_tuser    (m_out_tuser),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // func periods, pclk a quarter period late
  always #(CORE_HALF_NS) clk_core = ~clk_core;
  initial begin
    #(PCLK_HALF_NS / 2);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // control outputs, and the data buses while they are valid
  int samples = 0;
  int unknowns = 0;
  int faults = 0;
  bit checking = 1'b0;
  int unknown_count [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  task automatic judge(input string name, input logic [287:0] value, input bit known_needed);
    if (known_needed && $isunknown(value)) begin
      unknowns++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
      last_unknown[name] = $realtime;
    end
  endtask

  always @(negedge clk_core or negedge pclk) begin
    if (checking) begin
      samples++;
      judge("s_cur_tready", s_cur_tready, 1'b1);
      judge("s_prior_tready", s_prior_tready, 1'b1);
      judge("m_out_tvalid", m_out_tvalid, 1'b1);
      judge("m_out_tlast", m_out_tlast, 1'b1);
      judge("m_out_tuser", m_out_tuser, 1'b1);
      judge("apb_pready", apb_pready, 1'b1);
      judge("apb_pslverr", apb_pslverr, 1'b1);
      judge("scan_out", scan_out, 1'b1);
      judge("m_out_tdata with m_out_tvalid", m_out_tdata, m_out_tvalid === 1'b1);
      judge("apb_prdata with apb_pready", apb_prdata,
            apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1);
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (apb_pready !== 1'b1) begin
      $display("FAIL no apb_pready within %0d pclk cycles", TIMEOUT_CYCLES);
      faults++;
    end else begin
      $display("apb %s 0x%03h: data 0x%08h, pslverr %b", write ? "write" : "read", address,
               write ? data : apb_prdata, apb_pslverr);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic wait_core(input string what, ref logic condition);
    int waited = 0;
    while (condition !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (condition !== 1'b1) begin
      $display("FAIL %s not seen within %0d cycles", what, TIMEOUT_CYCLES);
      faults++;
    end
  endtask

  initial begin
    // both resets from the start, held past their minimum length
    #(MINIMUM_RESET_NS);
    checking = 1'b1;
    #(RESET_NS - MINIMUM_RESET_NS);
    presetn = 1'b1;
    rst_core_n = 1'b1;

    // init sweep, then registers
    wait_core("s_cur_tready after init", s_cur_tready);
    apb_access(1'b1, 12'h00c, 32'd5);
    apb_access(1'b0, 12'h00c, 32'd0);
    apb_access(1'b0, 12'h004, 32'd0);

    // one voxel in the current phase and an empty prior phase
    @(posedge clk_core);
    s_cur_tdata <= {5'd0, 3'd0, 8'd3, 8'd2, 8'd1, {32{8'h11}}};
    s_cur_tlast <= 1'b1;
    s_cur_tvalid <= 1'b1;
    do @(posedge clk_core); while (s_cur_tready !== 1'b1);
    s_cur_tvalid <= 1'b0;
    s_cur_tlast <= 1'b0;
    wait_core("s_prior_tready", s_prior_tready);
    s_prior_tuser <= 1'b1;
    s_prior_tlast <= 1'b1;
    s_prior_tvalid <= 1'b1;
    do @(posedge clk_core); while (s_prior_tready !== 1'b1);
    s_prior_tvalid <= 1'b0;
    wait_core("m_out_tvalid", m_out_tvalid);
    $display("output beat: tlast %b, tuser %b, x %0d, y %0d, z %0d", m_out_tlast, m_out_tuser,
             m_out_tdata[263:256], m_out_tdata[271:264], m_out_tdata[279:272]);
    repeat (32) @(posedge clk_core);
    apb_access(1'b0, 12'h080, 32'd0);

    foreach (unknown_count[name]) begin
      $display("FAIL %s unknown in %0d samples, from %0.3f ns to %0.3f ns", name, unknown_count[name],
               first_unknown[name], last_unknown[name]);
    end
    $display("%0d samples from %0.1f ns to %0.1f ns, %0d unknown", samples, MINIMUM_RESET_NS, $realtime, unknowns);
    if (unknowns > 0 || faults > 0) begin
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
