// -----------------------------------------------------------------------------
// reg_cdc.sv : APB3 slave with handshake into the core
// -----------------------------------------------------------------------------
module reg_cdc (
  // APB side
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        core_in_reset,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        access_write,
  output logic        access_read,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  localparam logic [11:0] ADDR_ID    = 12'h000;
  localparam logic [31:0] ID_VALUE   = 32'h1CEF_0002;
  localparam logic [2:0]  RESET_WAIT = 3'd6;

  localparam logic [1:0]  APB_IDLE   = 2'd0;
  localparam logic [1:0]  APB_READY  = 2'd1;
  localparam logic [1:0]  APB_WAIT   = 2'd2;

  logic [1:0]  apb_phase;
  logic        transfer_start;
  logic        transfer_end;
  logic        id_select;
  logic        core_start;
  logic        request_raise;
  logic        reset_timeout;
  logic        request;
  logic        request_cut;
  logic        cut_complete;
  logic        acknowledge_apb;
  logic [2:0]  reset_wait;
  logic [11:0] addr_hold;
  logic        write_hold;
  logic [31:0] wdata_hold;

  logic        request_core;
  logic        acknowledge;
  logic        access_active;
  logic [31:0] rdata_hold;
  logic        error_hold;

  // ===========================================================================
  // APB side
  // ===========================================================================

  sync_cell #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  // A transfer is normally seen in its setup phase. One that starts while
  // the synchronized reset is still low is held by the reset branch below
  // (pready low while selected) and first seen here in its access phase.
  assign transfer_start = (apb_phase == APB_IDLE) & psel & (~penable | ~pready);
  assign transfer_end   = psel & penable & pready;
  assign id_select      = paddr == ADDR_ID;
  assign core_start     = transfer_start & ~id_select & ~cut_complete;

  // An access already taken when the reset hits may have reached the core.
  // request_cut marks it while the master holds it through the reset (psel
  // and penable stay high); in the first cycle after release it completes
  // with pslverr and sends no request, so it happens once or not at all.
  assign cut_complete   = request_cut & psel & penable;
  assign request_raise  = (core_start | (apb_phase == APB_READY)) & ~acknowledge_apb;

  // The core reset is seen here a few cycles late, both ways. An access that
  // finds it asserted waits RESET_WAIT cycles for the core to come back,
  // so that an access right after the core reset is released completes.
  assign reset_timeout = (apb_phase == APB_READY) & acknowledge_apb & core_in_reset & (reset_wait == RESET_WAIT);

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      apb_phase   <= APB_IDLE;
      request     <= 1'b0;
      request_cut <= ((apb_phase != APB_IDLE) | request_cut) & psel & penable;
      reset_wait  <= 3'd0;
      pready      <= ~psel;
      pslverr     <= 1'b0;
      prdata      <= 32'd0;
    end else begin
      request_cut <= 1'b0;

      if (transfer_end) begin
        pslverr <= 1'b0;
        prdata  <= 32'd0;
      end

      if (cut_complete) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end

      if (transfer_start && id_select) begin
        pready  <= 1'b1;
        pslverr <= 1'b0;
        prdata  <= pwrite ? 32'd0 : ID_VALUE;
      end

      if (core_start) begin
        pready     <= 1'b0;
        reset_wait <= 3'd0;
        apb_phase  <= APB_READY;
      end else if (apb_phase == APB_READY && acknowledge_apb && core_in_reset) begin
        reset_wait <= reset_wait + 3'd1;
      end

      if (request_raise) begin
        request   <= 1'b1;
        apb_phase <= APB_WAIT;
      end

      if (reset_timeout) begin
        pready    <= 1'b1;
        pslverr   <= 1'b1;
        prdata    <= 32'd0;
        apb_phase <= APB_IDLE;
      end

      if (apb_phase == APB_WAIT && acknowledge_apb) begin
        pready    <= 1'b1;
        pslverr   <= error_hold;
        prdata    <= (write_hold | error_hold) ? 32'd0 : rdata_hold;
        request   <= 1'b0;
        apb_phase <= APB_IDLE;
      end
    end
  end

  // Hold registers keep no reset, so that an access cut by the APB reset
  // still finds its address and data stable in the core.
  always_ff @(posedge pclk) begin
    if (rst_apb_n && request_raise) begin
      addr_hold  <= paddr;
      write_hold <= pwrite;
      wdata_hold <= pwdata;
    end
  end

  assign access_addr  = addr_hold;
  assign access_wdata = wdata_hold;

  // ===========================================================================
  // Core side
  // ===========================================================================

  // The request synchronizer and the acknowledge reset high: a core in reset
  // answers a pending request with an error, and a request still high after
  // the core reset must fall before it is taken, so no access lands after
  // the APB side has been told it failed. An answer already given is kept
  // through the reset, since the APB side may be sampling it.
  sync_cell #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge   <= 1'b1;
      access_active <= 1'b0;
      access_read   <= 1'b0;
      access_write  <= 1'b0;

      if (!acknowledge) begin
        error_hold <= 1'b1;
      end
    end else begin
      access_read  <= 1'b0;
      access_write <= 1'b0;

      if (access_active) begin
        access_active <= 1'b0;
        error_hold    <= access_error;
        acknowledge   <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end else if (!acknowledge) begin
        access_active <= 1'b1;
        access_read   <= ~write_hold;
        access_write  <= write_hold;
      end
    end
  end

  // Read data keeps no reset, so a core reset never changes it under an
  // acknowledge that the APB side is about to sample.
  always_ff @(posedge clk_core) begin
    if (access_active) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
