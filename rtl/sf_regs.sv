// Registers of the slice and the clk side of the register-port handshake.
module sf_regs
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // REGISTER PORT
  input  logic                          req_level,
  input  logic                          cap_write,
  input  logic [3:0]                    cap_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   cap_wdata,      // unassigned bits ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          ack_level,
  output logic [31:0]                   hold_rdata,

  // WALK
  input  logic                          busy,
  input  logic                          initialize,
  input  logic [2:0]                    walk_pair,
  input  logic [8:0]                    rows,
  input  logic [PAIRS-1:0]              failed_mask,
  output logic                          start_drain,
  output logic                          start_initialize,
  output logic                          reenable,
  output logic [2:0]                    command_pair,

  // ECC
  input  logic [1:0][PAIRS-1:0]         corrected_e3,
  input  logic [1:0][PAIRS-1:0]         uncorrectable_e3,
  input  logic [1:0][ROW_BITS-1:0]      row_e3,
  input  logic [1:0]                    write_slot,
  output logic [1:0][63:0]              inject,

  // TABLE
  input  logic                          stray
);

  localparam int ERROR_SOURCES = 2 * PAIRS;

  logic                         req_sync;
  logic                         access;
  logic                         write;
  logic [31:0]                  read_value;
  logic [PAIRS-1:0]             way_enable;
  logic [PAIRS-1:0]             new_enable;
  logic [PAIRS-1:0]             difference;
  logic                         accept;
  logic                         enable_write;
  logic                         changed;
  logic                         rejected;
  logic [7:0]                   stray_count;
  logic [ERROR_SOURCES-1:0]     corrected_q;
  logic [ERROR_SOURCES-1:0]     uncorrectable_q;
  logic [1:0][ROW_BITS-1:0]     row_q;
  logic [3:0]                   corrected_count;
  logic [3:0]                   uncorrectable_count;
  logic [32:0]                  corrected_sum;
  logic [32:0]                  uncorrectable_sum;
  logic [31:0]                  ecc_corrected;
  logic [31:0]                  ecc_uncorrectable;
  logic [ERROR_SOURCES-1:0]     error_pick;
  logic [ERROR_SOURCES-1:0]     error_first;
  logic                         error_bank;
  logic [2:0]                   error_pair;
  logic                         last_valid;
  logic                         last_overwritten;
  logic                         last_clear;
  logic                         last_kind;
  logic                         last_bank;
  logic [ROW_BITS-1:0]          last_row;
  logic [2:0]                   last_pair;
  logic [5:0]                   inject_first;
  logic [5:0]                   inject_second;
  logic                         inject_two;
  logic                         inject_bank;
  logic                         inject_arm;
  logic [63:0]                  inject_mask;

  function automatic logic [3:0] count_ones(input logic [ERROR_SOURCES-1:0] flags);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < ERROR_SOURCES; i++)
      count = count + {3'd0, flags[i]};
    return count;
  endfunction

  // HANDSHAKE
  sf_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // No access is performed in reset. The held read data then keeps its value
  // while the cfg side may still take it, and a pending access is performed
  // once the reset has ended.
  assign access = rst_n && req_sync && !ack_level;
  assign write = access && cap_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_level <= 1'b0;
    else if (access)
      ack_level <= 1'b1;
    else if (!req_sync)
      ack_level <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access)
      hold_rdata <= read_value;
  end

  // WAY ENABLES
  assign new_enable = cap_wdata[PAIRS-1:0];
  assign difference = new_enable ^ way_enable;
  assign accept = ((difference & (difference - 1'b1)) == '0) && !busy && (new_enable != '0);
  assign enable_write = write && (cap_addr == 4'd0);
  assign changed = enable_write && accept && (difference != '0);

  always_comb begin
    command_pair = 3'd0;
    for (int p = 0; p < PAIRS; p++) begin
      if (difference[p])
        command_pair = command_pair | 3'(p);
    end
  end

  assign start_drain = changed && ((difference & way_enable) != '0);
  assign reenable = changed && ((difference & ~way_enable & failed_mask) != '0);
  assign start_initialize = changed && ((difference & ~way_enable & ~failed_mask) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_enable <= '1;
      rejected <= 1'b0;
    end else if (enable_write) begin
      rejected <= !accept;
      if (accept)
        way_enable <= new_enable;
    end
  end

  // STRAY ACKNOWLEDGES
  always_ff @(posedge clk) begin
    if (!rst_n)
      stray_count <= 8'd0;
    else if (stray && stray_count != 8'hFF)
      stray_count <= stray_count + 8'd1;
  end

  // ECC COUNTERS
  always_ff @(posedge clk) begin
    row_q <= row_e3;
    if (!rst_n) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
    end else begin
      corrected_q <= corrected_e3;
      uncorrectable_q <= uncorrectable_e3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= 4'd0;
      uncorrectable_count <= 4'd0;
    end else begin
      corrected_count <= count_ones(corrected_q);
      uncorrectable_count <= count_ones(uncorrectable_q);
    end
  end

  assign corrected_sum = {1'b0, ecc_corrected} + {29'd0, corrected_count};
  assign uncorrectable_sum = {1'b0, ecc_uncorrectable} + {29'd0, uncorrectable_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      if (write && cap_addr == 4'd2)
        ecc_corrected <= '0;
      else
        ecc_corrected <= corrected_sum[32] ? '1 : corrected_sum[31:0];
      if (write && cap_addr == 4'd3)
        ecc_uncorrectable <= '0;
      else
        ecc_uncorrectable <= uncorrectable_sum[32] ? '1 : uncorrectable_sum[31:0];
    end
  end

  // LAST ERROR
  // Uncorrectable words win, then the lower bank, then the lower pair.
  assign error_pick = (|uncorrectable_q) ? uncorrectable_q : corrected_q;
  assign error_first = error_pick & (~error_pick + 1'b1);

  always_comb begin
    error_bank = 1'b0;
    error_pair = 3'd0;
    for (int i = 0; i < ERROR_SOURCES; i++) begin
      if (error_first[i]) begin
        error_bank = (i >= PAIRS);
        error_pair = 3'(i % PAIRS);
      end
    end
  end

  // A write clears valid and overwritten, but an error in the same cycle is
  // still recorded, as a fresh record.
  assign last_clear = write && cap_addr == 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_overwritten <= 1'b0;
      last_kind <= 1'b0;
      last_bank <= 1'b0;
      last_row <= '0;
      last_pair <= 3'd0;
    end else if (error_pick != '0) begin
      last_valid <= 1'b1;
      last_overwritten <= (last_valid || last_overwritten) && !last_clear;
      last_kind <= |uncorrectable_q;
      last_bank <= error_bank;
      last_row <= row_q[error_bank];
      last_pair <= error_pair;
    end else if (last_clear) begin
      last_valid <= 1'b0;
      last_overwritten <= 1'b0;
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_first <= 6'd0;
      inject_second <= 6'd0;
      inject_two <= 1'b0;
      inject_bank <= 1'b0;
      inject_arm <= 1'b0;
    end else if (write && cap_addr == 4'd5) begin
      inject_first <= cap_wdata[5:0];
      inject_second <= cap_wdata[13:8];
      inject_two <= cap_wdata[16];
      inject_bank <= cap_wdata[20];
      inject_arm <= cap_wdata[31];
    end else if (inject_arm && write_slot[inject_bank]) begin
      inject_arm <= 1'b0;
    end
  end

  assign inject_mask = (64'd1 << inject_first) | ({64{inject_two}} & (64'd1 << inject_second));

  always_comb begin
    for (int b = 0; b < 2; b++)
      inject[b] = (inject_arm && inject_bank == b[0]) ? inject_mask : 64'd0;
  end

  // READ DATA
  always_comb begin
    case (cap_addr)
      4'd0: read_value = 32'(way_enable);
      4'd1: read_value = {stray_count, 8'(failed_mask), 1'b0, rejected, rows, walk_pair, initialize, busy};
      4'd2: read_value = ecc_corrected;
      4'd3: read_value = ecc_uncorrectable;
      4'd4: read_value = {17'd0, last_overwritten, last_pair, last_row, last_bank, last_kind, last_valid};
      4'd5: read_value = {inject_arm, 10'd0, inject_bank, 3'd0, inject_two, 2'd0, inject_second, 2'd0, inject_first};
      default: read_value = 32'd0;
    endcase
  end

endmodule
