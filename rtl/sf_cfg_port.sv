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
  logic start;
  logic load;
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
  // cfg_ack comes from ack_raised alone, which changes only at cfg_clk edges.
  // An acknowledge rises only while the view of the clk-domain reset is
  // released. Once risen, it stays high until cfg_req is seen low, whatever
  // rst_n does, so the requester and the port always agree on whether an
  // access has been answered. The request level falls at the edge after the
  // acknowledge rose, so the clk side does not perform an answered access
  // again. An access not yet answered when the reset comes keeps its request
  // level, and the clk side performs it after the reset.
  //
  // clk_ready is the only signal here that rst_n changes between edges, and
  // only ack_raised depends on it. cfg_rdata loads whenever the synchronized
  // acknowledge is up for an unanswered access, so the value that an
  // acknowledge carries was loaded at the edge where it rose, from held data
  // that does not change while the clk side's acknowledge level is high or
  // while the clk domain is in reset.
  assign start = cfg_rst_sync_n && clk_ready && cfg_req && !req_level && !ack_raised && !ack_seen;
  assign load = cfg_rst_sync_n && req_level && !ack_raised && ack_seen;
  assign answer = load && clk_ready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n)
      req_level <= 1'b0;
    else if (start)
      req_level <= 1'b1;
    else if (ack_raised)
      req_level <= 1'b0;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n)
      ack_raised <= 1'b0;
    else if (answer)
      ack_raised <= 1'b1;
    else if (!cfg_req)
      ack_raised <= 1'b0;
  end

  assign cfg_ack = ack_raised && cfg_rst_n;

  // CAPTURE REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      cap_write <= cfg_write;
      cap_addr <= cfg_addr;
      cap_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (load)
      cfg_rdata <= hold_rdata;
  end

endmodule
