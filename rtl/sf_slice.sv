// Snoop-filter slice that tracks cluster presence for one quarter of the lines.
module sf_slice
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // HOME-NODE REQUESTS
  input  logic        req_valid,
  output logic        req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0] req_addr,           // bits 1:0 select the slice
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  req_opcode,
  input  logic [1:0]  req_cluster,
  input  logic [7:0]  req_id,

  // RESPONSES
  output logic        rsp_valid,
  output logic        rsp_hit,
  output logic [3:0]  rsp_presence,
  output logic        rsp_unique,
  output logic [7:0]  rsp_id,
  input  logic [1:0]  slice_id,

  // BACK-INVALIDATIONS
  output logic        binv_valid,
  input  logic        binv_ready,
  output logic [33:0] binv_addr,
  output logic [3:0]  binv_mask,
  input  logic        binv_ack,

  // REGISTER PORT
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                           rst_sync_n;
  logic                           cfg_rst_sync_n;
  logic                           ready_q;
  logic                           accept;
  request_t                       push_request;
  logic [1:0]                     push;
  logic [1:0]                     space;
  logic [1:0]                     head_valid;
  request_t [1:0]                 head;
  logic [1:0][ROW_BITS-1:0]       head_row;
  logic [1:0][TAG_BITS-1:0]       head_tag;
  logic [1:0]                     pop;
  logic [1:0]                     refilled;
  logic [1:0]                     refill_from_ring;
  request_t [1:0]                 ring_head;
  logic [1:0][ROW_BITS-1:0]       ring_row;
  logic [1:0][TAG_BITS-1:0]       ring_tag;
  logic [1:0]                     line_blocked;
  logic [1:0]                     walk_want;
  logic                           walk_initialize;
  logic [1:0][ROW_BITS-1:0]       walk_row;
  logic [1:0]                     walk_starving;
  logic [1:0]                     walk_issue;
  logic [PAIRS-1:0]               lookup_mask;
  logic [PAIRS-1:0]               allocate_mask;
  logic [PAIRS-1:0]               clocked_mask;
  logic [PAIRS-1:0]               initialize_mask;
  logic [PAIRS-1:0]               drain_mask;
  logic [PAIRS-1:0]               failed_mask;
  logic [1:0]                     credit_take;
  logic [1:0][1:0]                room_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                     head_needs_room;    // only bank 0's goes to bank 1
  logic [1:0]                     walk_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                     other_head_issue;
  logic [1:0]                     other_head_room;
  logic [1:0]                     other_walk_read;
  logic                           any_starving;
  logic                           credit_ge1;
  logic                           credit_ge2;
  logic [4:1]                     room_ge;
  slot_t [1:0]                    slot;
  logic [1:0][TAG_BITS-1:0]       tag_e2;
  logic [1:0][ROW_BITS-1:0]       row_e3;
  operation_t [1:0]               operation_e4;
  logic [1:0]                     drain_busy;
  logic [1:0][PAIRS-1:0]          corrected_e3;
  logic [1:0][PAIRS-1:0]          uncorrectable_e3;
  pair_result_t [1:0][PAIRS-1:0]  result_e4;
  logic [1:0]                     response_valid;
  response_t [1:0]                response;
  logic [1:0][1:0]                unused;
  logic [1:0]                     write_pending;
  logic [1:0][PAIRS-1:0]          write_pairs;
  update_t [1:0]                  update;
  victim_t [1:0][1:0]             victims;
  logic [1:0][ROW_BITS-1:0]       victim_row;
  logic [1:0]                     drain_failed;
  logic                           port_valid;
  response_t                      port;
  logic [COUNT_BITS-1:0]          produced;
  logic [COUNT_BITS-1:0]          left;
  logic                           out_valid;
  logic                           stray;
  logic                           req_level;
  logic                           cap_write;
  logic [3:0]                     cap_addr;
  logic [31:0]                    cap_wdata;
  logic                           ack_level;
  logic [31:0]                    hold_rdata;
  logic                           busy;
  logic [2:0]                     walk_pair;
  logic [8:0]                     rows;
  logic                           reset_done;
  logic                           start_drain;
  logic                           start_initialize;
  logic                           reenable;
  logic [2:0]                     command_pair;
  logic [1:0][63:0]               inject;

  // RESETS
  sf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_sync_n)
  );

  sf_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_n_sync (cfg_rst_sync_n)
  );

  // REQUEST PORT
  assign accept = req_valid && ready_q;
  assign push[0] = accept && !req_addr[2];
  assign push[1] = accept && req_addr[2];
  assign push_request.tag = req_addr[33:11];
  assign push_request.row = req_addr[10:3];
  assign push_request.opcode = req_opcode;
  assign push_request.cluster = req_cluster;
  assign push_request.id = req_id;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      ready_q <= 1'b0;
    else
      ready_q <= reset_done && (&space);
  end

  assign req_ready = ready_q && rst_n;

  // BANKS
  assign other_head_issue = {credit_take[0], 1'b0};
  assign other_head_room = {head_needs_room[0], 1'b0};
  assign other_walk_read = {walk_read[0], 1'b0};
  assign any_starving = |walk_starving;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    sf_req_queue #(
      .LATE_POP (b == 1)
    ) u_queue (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .push             (push[b]),
      .push_request     (push_request),
      .pop              (pop[b]),
      .head_valid       (head_valid[b]),
      .head             (head[b]),
      .refilled         (refilled[b]),
      .refill_from_ring (refill_from_ring[b]),
      .ring_head        (ring_head[b]),
      .space            (space[b])
    );

    assign head_row[b] = head[b].row;
    assign head_tag[b] = head[b].tag;
    assign ring_row[b] = ring_head[b].row;
    assign ring_tag[b] = ring_head[b].tag;

    sf_bank_issue u_issue (
      .clk                 (clk),
      .rst_n               (rst_sync_n),
      .push                (push[b]),
      .head_valid          (head_valid[b]),
      .head                (head[b]),
      .line_blocked        (line_blocked[b]),
      .pop                 (pop[b]),
      .head_needs_room     (head_needs_room[b]),
      .walk_want           (walk_want[b]),
      .walk_initialize     (walk_initialize),
      .walk_row            (walk_row[b]),
      .walk_starving       (walk_starving[b]),
      .any_starving        (any_starving),
      .walk_issue          (walk_issue[b]),
      .walk_read           (walk_read[b]),
      .lookup_mask         (lookup_mask),
      .allocate_mask       (allocate_mask),
      .initialize_mask     (initialize_mask),
      .drain_mask          (drain_mask),
      .write_pending       (write_pending[b]),
      .write_pairs         (write_pairs[b]),
      .credit_ge1          (credit_ge1),
      .credit_ge2          (credit_ge2),
      .room_ge             (room_ge),
      .other_head_issue    (other_head_issue[b]),
      .other_head_room     (other_head_room[b]),
      .other_walk_read     (other_walk_read[b]),
      .credit_take         (credit_take[b]),
      .room_take           (room_take[b]),
      .slot                (slot[b]),
      .tag_e2              (tag_e2[b]),
      .row_e3              (row_e3[b]),
      .operation_e4        (operation_e4[b]),
      .drain_busy          (drain_busy[b])
    );

    sf_bank_merge #(
      .BANK (b)
    ) u_merge (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .operation_e4   (operation_e4[b]),
      .result_e4      (result_e4[b]),
      .response_valid (response_valid[b]),
      .response       (response[b]),
      .unused         (unused[b]),
      .write_pending  (write_pending[b]),
      .write_pairs    (write_pairs[b]),
      .update         (update[b]),
      .victims        (victims[b]),
      .victim_row     (victim_row[b]),
      .drain_failed   (drain_failed[b])
    );
  end

  // WAY PAIRS
  // Blocks are named bank<b>_pair<p> so that each macro reads as
  // bank<b>_pair<p>.u_way_pair.u_sram.u_macro after flattening.
  if (PAIRS > 0) begin : bank0_pair0
    sf_way_pair #(
      .PAIR (0)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[0]),
      .slot             (slot[0]),
      .tag_e2           (tag_e2[0]),
      .update           (update[0]),
      .inject           (inject[0]),
      .corrected_e3     (corrected_e3[0][0]),
      .uncorrectable_e3 (uncorrectable_e3[0][0]),
      .result_e4        (result_e4[0][0])
    );
  end

  if (PAIRS > 1) begin : bank0_pair1
    sf_way_pair #(
      .PAIR (1)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[1]),
      .slot             (slot[0]),
      .tag_e2           (tag_e2[0]),
      .update           (update[0]),
      .inject           (inject[0]),
      .corrected_e3     (corrected_e3[0][1]),
      .uncorrectable_e3 (uncorrectable_e3[0][1]),
      .result_e4        (result_e4[0][1])
    );
  end

  if (PAIRS > 2) begin : bank0_pair2
    sf_way_pair #(
      .PAIR (2)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[2]),
      .slot             (slot[0]),
      .tag_e2           (tag_e2[0]),
      .update           (update[0]),
      .inject           (inject[0]),
      .corrected_e3     (corrected_e3[0][2]),
      .uncorrectable_e3 (uncorrectable_e3[0][2]),
      .result_e4        (result_e4[0][2])
    );
  end

  if (PAIRS > 3) begin : bank0_pair3
    sf_way_pair #(
      .PAIR (3)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[3]),
      .slot             (slot[0]),
      .tag_e2           (tag_e2[0]),
      .update           (update[0]),
      .inject           (inject[0]),
      .corrected_e3     (corrected_e3[0][3]),
      .uncorrectable_e3 (uncorrectable_e3[0][3]),
      .result_e4        (result_e4[0][3])
    );
  end

  if (PAIRS > 4) begin : bank0_pair4
    sf_way_pair #(
      .PAIR (4)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[4]),
      .slot             (slot[0]),
      .tag_e2           (tag_e2[0]),
      .update           (update[0]),
      .inject           (inject[0]),
      .corrected_e3     (corrected_e3[0][4]),
      .uncorrectable_e3 (uncorrectable_e3[0][4]),
      .result_e4        (result_e4[0][4])
    );
  end

  if (PAIRS > 5) begin : bank0_pair5
    sf_way_pair #(
      .PAIR (5)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[5]),
      .slot             (slot[0]),
      .tag_e2           (tag_e2[0]),
      .update           (update[0]),
      .inject           (inject[0]),
      .corrected_e3     (corrected_e3[0][5]),
      .uncorrectable_e3 (uncorrectable_e3[0][5]),
      .result_e4        (result_e4[0][5])
    );
  end

  if (PAIRS > 6) begin : bank0_pair6
    sf_way_pair #(
      .PAIR (6)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[6]),
      .slot             (slot[0]),
      .tag_e2           (tag_e2[0]),
      .update           (update[0]),
      .inject           (inject[0]),
      .corrected_e3     (corrected_e3[0][6]),
      .uncorrectable_e3 (uncorrectable_e3[0][6]),
      .result_e4        (result_e4[0][6])
    );
  end

  if (PAIRS > 0) begin : bank1_pair0
    sf_way_pair #(
      .PAIR (0)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[0]),
      .slot             (slot[1]),
      .tag_e2           (tag_e2[1]),
      .update           (update[1]),
      .inject           (inject[1]),
      .corrected_e3     (corrected_e3[1][0]),
      .uncorrectable_e3 (uncorrectable_e3[1][0]),
      .result_e4        (result_e4[1][0])
    );
  end

  if (PAIRS > 1) begin : bank1_pair1
    sf_way_pair #(
      .PAIR (1)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[1]),
      .slot             (slot[1]),
      .tag_e2           (tag_e2[1]),
      .update           (update[1]),
      .inject           (inject[1]),
      .corrected_e3     (corrected_e3[1][1]),
      .uncorrectable_e3 (uncorrectable_e3[1][1]),
      .result_e4        (result_e4[1][1])
    );
  end

  if (PAIRS > 2) begin : bank1_pair2
    sf_way_pair #(
      .PAIR (2)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[2]),
      .slot             (slot[1]),
      .tag_e2           (tag_e2[1]),
      .update           (update[1]),
      .inject           (inject[1]),
      .corrected_e3     (corrected_e3[1][2]),
      .uncorrectable_e3 (uncorrectable_e3[1][2]),
      .result_e4        (result_e4[1][2])
    );
  end

  if (PAIRS > 3) begin : bank1_pair3
    sf_way_pair #(
      .PAIR (3)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[3]),
      .slot             (slot[1]),
      .tag_e2           (tag_e2[1]),
      .update           (update[1]),
      .inject           (inject[1]),
      .corrected_e3     (corrected_e3[1][3]),
      .uncorrectable_e3 (uncorrectable_e3[1][3]),
      .result_e4        (result_e4[1][3])
    );
  end

  if (PAIRS > 4) begin : bank1_pair4
    sf_way_pair #(
      .PAIR (4)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[4]),
      .slot             (slot[1]),
      .tag_e2           (tag_e2[1]),
      .update           (update[1]),
      .inject           (inject[1]),
      .corrected_e3     (corrected_e3[1][4]),
      .uncorrectable_e3 (uncorrectable_e3[1][4]),
      .result_e4        (result_e4[1][4])
    );
  end

  if (PAIRS > 5) begin : bank1_pair5
    sf_way_pair #(
      .PAIR (5)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[5]),
      .slot             (slot[1]),
      .tag_e2           (tag_e2[1]),
      .update           (update[1]),
      .inject           (inject[1]),
      .corrected_e3     (corrected_e3[1][5]),
      .uncorrectable_e3 (uncorrectable_e3[1][5]),
      .result_e4        (result_e4[1][5])
    );
  end

  if (PAIRS > 6) begin : bank1_pair6
    sf_way_pair #(
      .PAIR (6)
    ) u_way_pair (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .clocked          (clocked_mask[6]),
      .slot             (slot[1]),
      .tag_e2           (tag_e2[1]),
      .update           (update[1]),
      .inject           (inject[1]),
      .corrected_e3     (corrected_e3[1][6]),
      .uncorrectable_e3 (uncorrectable_e3[1][6]),
      .result_e4        (result_e4[1][6])
    );
  end

  // RESPONSES
  sf_rsp_merge u_rsp_merge (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .response_valid (response_valid),
    .response       (response),
    .credit_take    (credit_take),
    .port_valid     (port_valid),
    .port           (port),
    .credit_ge1     (credit_ge1),
    .credit_ge2     (credit_ge2),
    .produced       (produced),
    .left           (left)
  );

  assign rsp_valid = port_valid && rst_n;
  assign rsp_hit = port.hit;
  assign rsp_presence = port.presence;
  assign rsp_unique = port.is_unique;
  assign rsp_id = port.id;

  // BACK-INVALIDATION TABLE
  sf_binv_table u_binv_table (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .slice_id         (slice_id),
    .victims          (victims),
    .victim_row       (victim_row),
    .produced         (produced),
    .left             (left),
    .room_take        (room_take),
    .unused           (unused),
    .room_ge          (room_ge),
    .head_row         (head_row),
    .head_tag         (head_tag),
    .refilled         (refilled),
    .refill_from_ring (refill_from_ring),
    .ring_row         (ring_row),
    .ring_tag         (ring_tag),
    .port_row         (push_request.row),
    .port_tag         (push_request.tag),
    .line_blocked     (line_blocked),
    .binv_ready       (binv_ready),
    .binv_ack         (binv_ack),
    .out_valid        (out_valid),
    .out_addr         (binv_addr),
    .out_mask         (binv_mask),
    .stray            (stray)
  );

  assign binv_valid = out_valid && rst_n;

  // WALKS AND PAIR STATES
  sf_walk_engine u_walk_engine (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .start_drain      (start_drain),
    .start_initialize (start_initialize),
    .reenable         (reenable),
    .command_pair     (command_pair),
    .want             (walk_want),
    .initialize       (walk_initialize),
    .row              (walk_row),
    .starving         (walk_starving),
    .issued           (walk_issue),
    .drain_busy       (drain_busy),
    .drain_failed     (drain_failed),
    .lookup_mask      (lookup_mask),
    .allocate_mask    (allocate_mask),
    .clocked_mask     (clocked_mask),
    .initialize_mask  (initialize_mask),
    .drain_mask       (drain_mask),
    .failed_mask      (failed_mask),
    .busy             (busy),
    .walk_pair        (walk_pair),
    .rows             (rows),
    .reset_done       (reset_done)
  );

  // REGISTERS
  sf_cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_rst_sync_n (cfg_rst_sync_n),
    .rst_n          (rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .req_level      (req_level),
    .cap_write      (cap_write),
    .cap_addr       (cap_addr),
    .cap_wdata      (cap_wdata),
    .ack_level      (ack_level),
    .hold_rdata     (hold_rdata)
  );

  sf_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .req_level        (req_level),
    .cap_write        (cap_write),
    .cap_addr         (cap_addr),
    .cap_wdata        (cap_wdata),
    .ack_level        (ack_level),
    .hold_rdata       (hold_rdata),
    .busy             (busy),
    .initialize       (walk_initialize),
    .walk_pair        (walk_pair),
    .rows             (rows),
    .failed_mask      (failed_mask),
    .start_drain      (start_drain),
    .start_initialize (start_initialize),
    .reenable         (reenable),
    .command_pair     (command_pair),
    .corrected_e3     (corrected_e3),
    .uncorrectable_e3 (uncorrectable_e3),
    .row_e3           (row_e3),
    .write_slot       ({slot[1].write, slot[0].write}),
    .inject           (inject),
    .stray            (stray)
  );

  // SCAN
  // The flow stitches the chains and drives these ports.
  assign scan_out = 8'd0;

endmodule
