// Register port handshake on the cfg_clk side.
module sf_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_sync_n,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        cap_write,
  output logic [3:0]  cap_addr,
  output logic [31:0] cap_wdata,
  input  logic        ack_level,
  input  logic [31:0] hold_rdata
);

  logic clk_reset_sync_n;
  logic clk_ready;
  logic ack_seen;
  logic ack_raised;
  logic answered;
  logic shown;
  logic start;
  logic answer;

  // CLK-DOMAIN RESET
  // The cfg side's own view of the clk-domain reset clears at once and releases
  // after three cfg_clk edges. The third edge makes sure that the acknowledge
  // synchronizer has sampled the level after the reset cleared it, however
  // short the reset, so no acknowledge from before the reset is taken.
  sf_reset_sync u_clk_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (rst_n),
    .rst_n_sync (clk_reset_sync_n)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n)
      clk_ready <= 1'b0;
    else
      clk_ready <= clk_reset_sync_n;
  end

  sf_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // HANDSHAKE
  // An acknowledge is shown only while the clk side is out of reset. One that
  // the requester has not seen when the reset comes is dropped, and the access
  // stays pending, so the clk side performs it again after the reset. Once seen
  // (answered), the access is complete and is not answered again.
  assign shown = ack_raised && clk_ready;
  assign start = cfg_rst_sync_n && clk_ready && cfg_req && !req_level && !ack_raised && !answered && !ack_seen;
  assign answer = cfg_rst_sync_n && clk_ready && req_level && !ack_raised && !answered && ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n)
      req_level <= 1'b0;
    else if (start)
      req_level <= 1'b1;
    else if (answered && !cfg_req)
      req_level <= 1'b0;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n)
      ack_raised <= 1'b0;
    else if (answer)
      ack_raised <= 1'b1;
    else if (!clk_ready || (!req_level && !ack_seen))
      ack_raised <= 1'b0;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n || (!req_level && !ack_seen))
      answered <= 1'b0;
    else if (shown)
      answered <= 1'b1;
  end

  assign cfg_ack = ack_raised && clk_ready && cfg_rst_n;

  // CAPTURE REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      cap_write <= cfg_write;
      cap_addr <= cfg_addr;
      cap_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (answer)
      cfg_rdata <= hold_rdata;
  end

endmodule
