// -----------------------------------------------------------------------------
// slide_sum.sv : per-lag sliding sums of one lane
// -----------------------------------------------------------------------------
module slide_sum #(
  parameter int unsigned LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        agc_armed,
  input  logic [13:0] agc_begin,
  input  logic [13:0] agc_end,
  input  logic        prod_valid,
  input  logic [13:0] prod_index,
  input  logic [15:0] prod_re,
  input  logic [15:0] prod_im,
  output logic        sum_valid,
  output logic [13:0] sum_index,
  output logic [4:0]  sum_word,
  output logic [22:0] sum_re,
  output logic [22:0] sum_im,
  output logic [15:0] sum_prod_re,
  output logic [15:0] sum_prod_im,
  output logic        window_full
);

  localparam int unsigned FILL_FIRST = 32;
  localparam int unsigned FILL_RING  = 256;
  localparam int unsigned FILL_FULL  = 288;

  // ===========================================================================
  // Read stage
  // ===========================================================================

  logic        running;
  logic [8:0]  fill_count;
  logic [2:0]  ring_rep;
  logic        write_valid;

  logic        accept;
  logic [4:0]  read_word;
  logic [2:0]  read_rep;
  logic        fill_first;
  logic        fill_ring;
  logic        fill_full;

  // A product that meets a pending write can only come before the restart
  // that follows a pause of the acquire clock. It is dropped, because the
  // restart rewrites every word of the lane.
  assign accept     = prod_valid & running & ~restart & ~write_valid;
  assign read_word  = prod_index[4:0];
  assign read_rep   = (read_word == 5'd0) ? ring_rep + 3'd1 : ring_rep;
  assign fill_first = fill_count < 9'(FILL_FIRST);
  assign fill_ring  = fill_count < 9'(FILL_RING);
  assign fill_full  = fill_count >= 9'(FILL_FULL - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      fill_count <= '0;
      ring_rep   <= '0;
    end else if (restart) begin
      running    <= 1'b1;
      fill_count <= '0;
    end else if (accept) begin
      ring_rep <= read_rep;
      if (!fill_full) begin
        fill_count <= fill_count + 9'd1;
      end
    end
  end

  // ===========================================================================
  // Capture stage
  // ===========================================================================

  logic        capture_valid;
  logic [13:0] capture_index;
  logic [4:0]  capture_word;
  logic [2:0]  capture_rep;
  logic [15:0] capture_prod_re;
  logic [15:0] capture_prod_im;
  logic        capture_first;
  logic        capture_ring;
  logic        capture_full;
  logic        capture_agc_armed;
  logic [13:0] capture_agc_offset;
  logic [13:0] capture_agc_length;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  // First repetition written as zero
  always_ff @(posedge clk) begin
    capture_index      <= prod_index;
    capture_word       <= read_word;
    capture_rep        <= read_rep;
    capture_prod_re    <= fill_first ? 16'd0 : prod_re;
    capture_prod_im    <= fill_first ? 16'd0 : prod_im;
    capture_first      <= fill_first;
    capture_ring       <= fill_ring;
    capture_full       <= fill_full;
    capture_agc_armed  <= agc_armed;
    capture_agc_offset <= prod_index - agc_begin;
    capture_agc_length <= agc_end - agc_begin;
  end

  // ===========================================================================
  // Update stage
  // ===========================================================================

  logic [31:0] ring_rdata;
  logic [45:0] sums_rdata;
  logic        agc_zero;

  logic        update_valid;
  logic [13:0] update_index;
  logic [4:0]  update_word;
  logic [2:0]  update_rep;
  logic        update_full;
  logic [15:0] update_prod_re;
  logic [15:0] update_prod_im;
  logic [22:0] update_old_re;
  logic [22:0] update_old_im;
  logic [15:0] update_oldest_re;
  logic [15:0] update_oldest_im;

  assign agc_zero = capture_agc_armed & (capture_agc_offset < capture_agc_length);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= capture_valid;
    end
  end

  // The macros drive unknown data after a cycle without ce, so the read
  // words are taken only in the cycle right after the read. The fill and
  // AGC zero selects sit here, ahead of the capture flops, to keep them off
  // the update path.
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      update_index     <= capture_index;
      update_word      <= capture_word;
      update_rep       <= capture_rep;
      update_full      <= capture_full;
      update_prod_re   <= agc_zero ? 16'd0 : capture_prod_re;
      update_prod_im   <= agc_zero ? 16'd0 : capture_prod_im;
      update_old_re    <= capture_first ? 23'd0 : sums_rdata[22:0];
      update_old_im    <= capture_first ? 23'd0 : sums_rdata[45:23];
      update_oldest_re <= capture_ring ? 16'd0 : ring_rdata[15:0];
      update_oldest_im <= capture_ring ? 16'd0 : ring_rdata[31:16];
    end
  end

  // Carry-save of old + product - oldest, carry-in in the free low bit
  logic [22:0] add_prod_re;
  logic [22:0] add_prod_im;
  logic [22:0] sub_oldest_re;
  logic [22:0] sub_oldest_im;
  logic [22:0] save_re;
  logic [22:0] save_im;
  logic [22:0] carry_re;
  logic [22:0] carry_im;
  logic [22:0] new_sum_re;
  logic [22:0] new_sum_im;

  assign add_prod_re   = {{7{update_prod_re[15]}}, update_prod_re};
  assign add_prod_im   = {{7{update_prod_im[15]}}, update_prod_im};
  assign sub_oldest_re = ~{{7{update_oldest_re[15]}}, update_oldest_re};
  assign sub_oldest_im = ~{{7{update_oldest_im[15]}}, update_oldest_im};

  assign save_re  = update_old_re ^ add_prod_re ^ sub_oldest_re;
  assign save_im  = update_old_im ^ add_prod_im ^ sub_oldest_im;
  assign carry_re = {(update_old_re[21:0] & add_prod_re[21:0])
                   | (update_old_re[21:0] & sub_oldest_re[21:0])
                   | (add_prod_re[21:0] & sub_oldest_re[21:0]), 1'b1};
  assign carry_im = {(update_old_im[21:0] & add_prod_im[21:0])
                   | (update_old_im[21:0] & sub_oldest_im[21:0])
                   | (add_prod_im[21:0] & sub_oldest_im[21:0]), 1'b1};

  // Carry-select add
  logic [12:0] low_re;
  logic [12:0] low_im;
  logic [10:0] high_re;
  logic [10:0] high_im;
  logic [10:0] high_carry_re;
  logic [10:0] high_carry_im;

  assign low_re        = save_re[11:0] + carry_re[11:0];
  assign low_im        = save_im[11:0] + carry_im[11:0];
  assign high_re       = save_re[22:12] + carry_re[22:12];
  assign high_im       = save_im[22:12] + carry_im[22:12];
  assign high_carry_re = save_re[22:12] + carry_re[22:12] + 11'd1;
  assign high_carry_im = save_im[22:12] + carry_im[22:12] + 11'd1;

  assign new_sum_re = {low_re[12] ? high_carry_re : high_re, low_re[11:0]};
  assign new_sum_im = {low_im[12] ? high_carry_im : high_im, low_im[11:0]};

  // ===========================================================================
  // Write stage
  // ===========================================================================

  logic [13:0] write_index;
  logic [4:0]  write_word;
  logic [2:0]  write_rep;
  logic        write_full;
  logic [15:0] write_prod_re;
  logic [15:0] write_prod_im;
  logic [22:0] write_sum_re;
  logic [22:0] write_sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_index   <= update_index;
      write_word    <= update_word;
      write_rep     <= update_rep;
      write_full    <= update_full;
      write_prod_re <= update_prod_re;
      write_prod_im <= update_prod_im;
      write_sum_re  <= new_sum_re;
      write_sum_im  <= new_sum_im;
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic       ram_enable;
  logic [7:0] ring_addr;
  logic [4:0] sums_addr;

  assign ram_enable = accept | write_valid;
  assign ring_addr  = write_valid ? {write_rep, write_word} : {read_rep, read_word};
  assign sums_addr  = write_valid ? write_word : read_word;

  ram_256x32 u_ring (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (write_valid),
    .addr  (ring_addr),
    .wdata ({write_prod_im, write_prod_re}),
    .rdata (ring_rdata)
  );

  ram_32x46 u_sums (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (write_valid),
    .addr  (sums_addr),
    .wdata ({write_sum_im, write_sum_re}),
    .rdata (sums_rdata)
  );

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sum_valid   <= 1'b0;
      window_full <= 1'b0;
    end else begin
      sum_valid <= write_valid;
      if (write_valid && write_full) begin
        window_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      sum_index   <= write_index;
      sum_word    <= write_word;
      sum_re      <= write_sum_re;
      sum_im      <= write_sum_im;
      sum_prod_re <= write_prod_re;
      sum_prod_im <= write_prod_im;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // The properties hold once the reset has acted: before the first reset
  // the registers hold whatever they powered up with (with random initial
  // values an assertion here fired at 1 ns). The flag feeds the assertions
  // alone, so synthesis, which reads no assertion, drops it.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Port schedule
  a_port_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(accept && write_valid));

endmodule
