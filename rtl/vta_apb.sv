module vta_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic        bridge_seq,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_err,
  input  logic        bridge_ack_seq
);

  // state bit 0 is the request, so the core synchronizes a flop output
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] WAIT = 2'b01;
  localparam logic [1:0] FAIL = 2'b10;
  localparam logic [1:0] CHECK = 2'b11;

  logic        rst_n;
  logic        core_rst_n;
  logic        ack;
  logic [1:0]  state;
  logic        seq;
  logic        launch;
  logic        capture;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic        write;
  logic [31:0] rdata;
  logic        err;
  logic        ack_seq;
  logic        match;
  logic        done;

  // the slave starts on psel alone and never needs penable
  logic unused_inputs;
  assign unused_inputs = apb_penable ^ scan_en;

  // resets and acknowledge
  vta_reset_sync u_preset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  vta_reset_sync u_core_reset_sync (
    .clk       (pclk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  vta_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (pclk),
    .d   (bridge_ack),
    .q   (ack)
  );

  // access control
  // an access refused during the core reset also loads the payload and the
  // sequence bit, which is harmless because the request stays low
  assign launch = (state == IDLE) && apb_psel && !ack;
  assign capture = (state == WAIT) && ack;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && !core_rst_n)
            state <= FAIL;
          else if (launch)
            state <= WAIT;
        end
        WAIT: begin
          if (!core_rst_n)
            state <= FAIL;
          else if (ack)
            state <= CHECK;
        end
        CHECK: begin
          if (match)
            state <= IDLE;
          else
            state <= WAIT;
        end
        FAIL: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      seq <= 1'b0;
    else if (launch)
      seq <= !seq;
  end

  // request payload, held while the request is high
  always_ff @(posedge pclk) begin
    if (launch) begin
      addr <= apb_paddr;
      wdata <= apb_pwdata;
      write <= apb_pwrite;
    end
  end

  // response, taken once the acknowledge is synchronized
  always_ff @(posedge pclk) begin
    if (capture) begin
      rdata <= bridge_rdata;
      err <= bridge_err;
      ack_seq <= bridge_ack_seq;
    end
  end

  // a stale acknowledge of an abandoned access does not match
  assign match = ack_seq == seq;
  assign done = (state == CHECK) && match;

  assign apb_prdata = done ? rdata : '0;
  assign apb_pready = done || (state == FAIL);
  assign apb_pslverr = (done && err) || (state == FAIL);

  assign bridge_req = state[0];
  assign bridge_write = write;
  assign bridge_addr = addr;
  assign bridge_wdata = wdata;
  assign bridge_seq = seq;

endmodule
