`timescale 1ns/1ps

interface sf_bench_port (
  input logic clk,
  input logic cfg_clk
);
  logic       rst_n = 1'b0;
  logic       cfg_rst_n = 1'b0;
  logic [1:0] slice_id = 2'd2;
endinterface

// The agent and the tests are class methods, because Verilator copies a
// module task into every caller and the bench would not build in time.
package sf_slice_bench;
  import sf_tb_pkg::*;
  import sf_ref_model::*;

  // STREAMS AND PACING
  localparam int STREAM_OFF = 0;
  localparam int STREAM_MIXED = 1;
  localparam int STREAM_MISSES = 2;
  localparam int STREAM_UNIFORM = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PACED = 2;
  localparam int READY_HELD = 3;

  localparam int PAIR_ENABLED = 0;
  localparam int PAIR_DRAINING = 1;
  localparam int PAIR_FAILED = 2;
  localparam int PAIR_DISABLED = 3;
  localparam int PAIR_INITIALIZING = 4;

  localparam int CYCLE_LIMIT = 260000;      // test=reset_port takes about 252,000
  localparam int FILL_DELAY = 200;          // home-node fill latency in the fill-order tests
  localparam int STEP_BOUND = 60;           // cycles a drain step may wait, the specification's 256 x 60
  localparam int DRAIN_IDLE_LIMIT = 2000;   // way-pair drain with no requests
  localparam int DRAIN_LOADED_LIMIT = 20000; // way-pair drain under the sustained workload
  localparam int TALLY_SETS = 8;            // sets a bank in the victim tally
  localparam int TALLY_ROUNDS = 75;         // misses into each of them
  localparam real TALLY_SIGMAS = 4.5;
  localparam int BURST_ROUNDS = 16;         // response bursts after each one-pair tally
  localparam int GRANTED_LINES = 8192;
  localparam int SWEEP_CYCLES = 9;          // clk cycles from a cfg_clk edge to the lookups that a clear meets
  localparam int RESET_POINTS = 60;         // rst_n offsets after a cfg_req rise, 0 to 21.8 ns
  localparam real RESET_STEP = 0.37;        // a third of a clk period, in ns
  localparam int RESET_HOLD = 120;
  localparam int CAUGHT_ANSWER_LIMIT = 400; // clk cycles from the rst_n release to the answer of a caught access
  localparam logic [31:0] SWEEP_INJECT = 32'h0000_2b1d;
  localparam int RELEASE_EDGES = 4;         // cfg_clk edges after the rst_n release with no new acknowledge
  localparam int WINDOW_EDGES = 3;          // last edge after the release at which cfg_rdata may change with cfg_ack low
  localparam int DROP_EDGES = 1;            // edges that sample cfg_req low before cfg_ack must be seen low
  localparam real CFG_PERIOD = 5.0;         // ns, as the register clock below
  localparam int HOLD_EDGES = 40;           // cfg_clk edges that a slow requester keeps cfg_req high after cfg_ack
  localparam int HOLD_POINTS = 6;
  localparam logic [31:0] HOLD_INJECT = 32'h0000_1e0c;

  // A caught access may start once the port's view of the reset has released
  // at the third edge after the rst_n release. The access then takes six
  // cfg_clk cycles plus two clk synchronizer stages each way, under seven
  // cycles, so its cfg_ack is seen by edge 10.
  localparam int ANSWER_EDGES = 10;

  // REQUESTER INPUT PATH
  localparam int PATHS = 4;
  localparam int PATH_OFFSETS = 12;         // rst_n offsets after the cfg_ack rise, mid-step, 0.208 to 4.792 ns
  localparam real PATH_STEP = CFG_PERIOD / PATH_OFFSETS;
  localparam int PATH_HOLD = 54;            // clk cycles, 60 ns
  localparam int BEHIND_NONE = 0;
  localparam int BEHIND_READ = 1;
  localparam int BEHIND_WRITE = 2;
  localparam logic [31:0] PATH_PRESET = 32'h0000_1a05;
  localparam logic [31:0] PATH_WRITE = 32'h0001_2c31;
  localparam logic [31:0] PATH_BEHIND = 32'h0000_0e27;

  // HELD LINES AT THE QUEUE HEAD
  localparam int HELD_ACK = 40;             // clk cycles from each transfer to its acknowledge
  localparam int HEAD_REACH = 24;           // an unblocked lookup answers within two row holds and its own six cycles
  localparam int HEAD_EMPTY = 0;            // alone into an empty queue
  localparam int HEAD_ADVANCING = 1;        // behind a lookup of another set that issues at once
  localparam int HEAD_BEHIND = 2;           // behind two lookups of its own set, the second waiting for the row

  typedef struct packed {
    logic        req_ready;
    logic        rsp_valid;
    logic        rsp_hit;
    logic [3:0]  rsp_presence;
    logic        rsp_unique;
    logic [7:0]  rsp_id;
    logic        binv_valid;
    logic [33:0] binv_addr;
    logic [3:0]  binv_mask;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
  } outputs_t;

  typedef struct packed {
    request_t request;
    logic     inject;
    int       ticket;
  } directed_t;

  typedef struct packed {
    request_t request;
    int       accepted;
    int       answered;
    answer_t  answer;
  } ticket_t;

  typedef struct packed {
    logic        req_valid;
    logic [33:0] req_addr;
    logic [1:0]  req_opcode;
    logic [1:0]  req_cluster;
    logic [7:0]  req_id;
    logic        binv_ready;
    logic        binv_ack;
  } clk_inputs_t;

  typedef struct packed {
    logic        cfg_req;
    logic        cfg_write;
    logic [3:0]  cfg_addr;
    logic [31:0] cfg_wdata;
  } cfg_inputs_t;

  // The outputs reach the class as values, never through the interface,
  // because Verilator re-evaluates every reader of an interface that logic writes.
  class slice_bench;
    virtual sf_bench_port port;

    // PORT VALUES
    outputs_t    seen = '0;
    clk_inputs_t drive = '0;              // applied at the next clk edge
    cfg_inputs_t register_drive = '0;     // applied at the next cfg_clk edge

    // RUN
    filter_model model;
    string       test_name = "idle";
    int          seed = 1;
    int          cycle = 0;
    bit          checking = 1'b0;
    bit          cfg_checking = 1'b0;
    bit          trace = 1'b0;

    // REQUEST SOURCE
    directed_t   directed[$];
    ticket_t     tickets[$];
    int          id_ticket[256];
    request_t    offered = '0;
    logic        offered_inject = 1'b0;
    int          offered_ticket = -1;
    bit          offering = 1'b0;
    int          next_id = 0;
    int          stream = STREAM_OFF;
    int          hot[$];
    logic [33:0] granted[GRANTED_LINES];
    int          granted_next = 0;
    int          pool_size = 16;
    int          pool_base = 0;
    int          fresh_count = 0;
    int          mix_lookup = 30;
    int          mix_shared = 25;
    int          mix_unique = 20;

    // COUNTS
    int          accepted_total = 0;
    int          offered_total = 0;
    int          answered_total = 0;
    int          ready_low_total = 0;
    int          largest_latency = 0;

    // BACK-INVALIDATION PACING
    int          ready_mode = READY_ALWAYS;
    int          ready_percent = 75;
    int          ready_period = 4;
    int          ack_low = 4;
    int          ack_high = 24;
    int          ack_due[$];
    int          last_ack = 0;
    bit          binv_waiting = 1'b0;
    bit          binv_shown = 1'b0;
    int          offer_start = 0;
    logic [33:0] waiting_addr = '0;
    logic [3:0]  waiting_mask = '0;
    int          transfers = 0;
    logic [33:0] last_transfer = '0;
    int          strays_wanted = 0;
    int          strays_seen = 0;

    // RESETS
    bit          after_reset = 1'b0;
    int          first_ready = -1;
    int          first_accept = -1;
    int          reset_edges = 0;       // cfg_clk edges checked with rst_n low
    int          reset_release = 0;     // clk cycle of the last rst_n release
    realtime     reset_fell_at = 0;
    realtime     reset_rose_at = 0;
    int          release_edges = 0;     // cfg_clk edges with rst_n high since it last rose
    bit          edge_window = 1'b0;    // cfg_rdata may change with cfg_ack low after the last cfg_clk edge
    realtime     cfg_edge_at = 0;

    // REGISTER PORT
    bit          command_pending = 1'b0;
    bit          command_done = 1'b0;
    logic        command_write = 1'b0;
    logic [3:0]  command_address = '0;
    logic [31:0] command_data = '0;
    logic [31:0] command_value = '0;
    int          register_phase = 0;
    bit          cfg_abort = 1'b0;
    bit          cfg_aborted = 1'b0;
    bit          command_queued = 1'b0; // raised as soon as the current access ends
    logic        queued_write = 1'b0;
    logic [3:0]  queued_address = '0;
    logic [31:0] queued_data = '0;
    int          cfg_raised = 0;        // clk cycle at which cfg_req rose
    int          cfg_acked = 0;         // clk cycle at which cfg_ack was seen
    realtime     cfg_raised_at = 0;
    realtime     cfg_acked_at = 0;
    realtime     cfg_ack_rose_at = 0;   // pin rise of the acknowledge that the requester took
    int          acked_edge = 0;        // release_edges when cfg_ack was seen
    int          ack_rises = 0;         // rises of cfg_ack seen in the current access
    int          cfg_hold = 0;          // cfg_clk edges to keep cfg_req high after cfg_ack
    int          hold_left = 0;
    int          dropped_edge = 0;      // release_edges when a held cfg_req fell
    int          raised_accepted = 0;
    int          acked_accepted = 0;
    int          raised_offered = 0;
    int          acked_offered = 0;
    int          raised_ready_low = 0;
    int          acked_ready_low = 0;
    logic        last_cfg_ack = 1'b0;
    logic [31:0] last_cfg_rdata = '0;
    logic        last_cfg_req = 1'b0;   // cfg_req as sampled at the last cfg_clk edge
    int          req_low_edges = 0;     // cfg_clk edges in a row that sampled cfg_req low
    realtime     cfg_path = 0;          // requester input path for cfg_ack and cfg_rdata
    realtime     pin_times[$];          // cfg_ack and cfg_rdata changes, for the input path
    logic [32:0] pin_values[$];
    realtime     ack_rose_at = 0;
    bit          keep_log = 1'b0;
    realtime     rise_log[$];           // every cfg_ack rise at the pin
    logic [31:0] answer_log[$];         // value taken by each completed access
    realtime     answer_rose[$];
    int          cfg_quiet = 2;
    bit          access_done = 1'b0;
    int          earliest_answer = NEVER; // fewest cfg_clk edges from an rst_n release to a caught access's cfg_ack
    int          latest_answer = 0;
    int          held_answers = 0;      // acknowledges that rose before rst_n fell and were seen while it was low
    logic [31:0] caught = '0;

    // WAY PAIRS
    logic [PAIRS-1:0] enables = ALL_PAIRS;
    logic [PAIRS-1:0] failed_expected = '0;
    logic [PAIRS-1:0] walking_mask = '0;
    bit               rejected_expected = 1'b0;
    int               pair_state[PAIRS];
    bit               walk_running = 1'b0;
    bit               walk_kind = 1'b0;
    int               walk_pair = 7;
    int               walk_event = -1;
    int               walk_raised = 0;
    int               walk_acked = 0;
    int               walk_accepted = 0;
    int               walk_offered = 0;
    int               walk_ready_low = 0;
    status_t          last_status = '0;
    real              last_rate = 0.0;
    int               longest_step = 0;

    // VICTIM TALLY
    bit               tallying = 1'b0;
    bit               tally_set[SETS];
    logic [33:0]      tally_line[SETS][WAYS];
    logic [WAYS-1:0]  tally_free[SETS];
    logic [33:0]      tally_next[SETS][$];
    int               tally_count[2][WAYS];

    // cfg_ack and cfg_rdata come from cfg_clk flops, so outside a cfg-domain
    // reset they change only in the time step of a cfg_clk edge.
    function void observe(outputs_t outputs);
      if (outputs.cfg_ack !== seen.cfg_ack || outputs.cfg_rdata !== seen.cfg_rdata) begin
        if (cfg_checking && port.cfg_rst_n && $realtime != cfg_edge_at)
          fail($sformatf("cfg_ack %b to %b, cfg_rdata %h to %h at %0.3f ns, between cfg_clk edges (last at %0.3f ns)",
                         seen.cfg_ack, outputs.cfg_ack, seen.cfg_rdata, outputs.cfg_rdata, $realtime, cfg_edge_at));
        if (outputs.cfg_ack === 1'b1 && seen.cfg_ack !== 1'b1) begin
          ack_rose_at = $realtime;
          if (keep_log)
            rise_log.push_back($realtime);
        end
        pin_times.push_back($realtime);
        pin_values.push_back({outputs.cfg_ack, outputs.cfg_rdata});
        while (pin_times.size() > 1 && pin_times[1] <= $realtime - 2 * CFG_PERIOD) begin
          void'(pin_times.pop_front());
          void'(pin_values.pop_front());
        end
      end
      seen = outputs;
    endfunction

    // cfg_ack and cfg_rdata as the requester's flops hold them at this edge
    function logic [32:0] held_pins();
      if (cfg_path == 0 || pin_times.size() == 0)
        return {seen.cfg_ack, seen.cfg_rdata};
      for (int i = pin_times.size() - 1; i >= 0; i--)
        if (pin_times[i] <= $realtime - cfg_path)
          return pin_values[i];
      return pin_values[0];
    endfunction

    function new(virtual sf_bench_port port);
      this.port = port;
      for (int id = 0; id < 256; id++)
        id_ticket[id] = -1;
      for (int pair = 0; pair < PAIRS; pair++)
        pair_state[pair] = PAIR_ENABLED;
    endfunction

    // ERRORS
    function void fail(string text);
      model.fail($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    function void finish_run();
      if (model.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors in test %s", model.errors, test_name);
      $finish;
    endfunction

    // REQUEST CHANNEL AGENT
    // Called at the clk edge with the outputs as they were before it
    function void clock_edge(outputs_t before_edge);
      int now;
      seen = before_edge;
      now = cycle;
      if (!port.rst_n) begin
        if (checking && (seen.req_ready !== 1'b0 || seen.rsp_valid !== 1'b0 || seen.binv_valid !== 1'b0))
          fail($sformatf("rst_n is low but req_ready %b rsp_valid %b binv_valid %b", seen.req_ready, seen.rsp_valid,
                         seen.binv_valid));
        binv_waiting = 1'b0;
        binv_shown = 1'b0;
      end else if (checking) begin
        if (after_reset) begin
          if (seen.req_ready && first_ready < 0)
            first_ready = now;
          if (drive.req_valid && seen.req_ready && first_accept < 0)
            first_accept = now;
        end

        // acceptance
        if (drive.req_valid && seen.req_ready) begin
          if (trace)
            $display("TRACE %0d accept %s", now, request_text(offered));
          model.accept(offered, now, offered_inject);
          id_ticket[offered.id] = offered_ticket;
          if (offered_ticket >= 0) begin
            tickets[offered_ticket].accepted = now;
            tickets[offered_ticket].request.id = offered.id;
          end
          accepted_total++;
          offering = 1'b0;
        end
        if (drive.req_valid)
          offered_total++;
        if (!seen.req_ready)
          ready_low_total++;

        // response
        if (seen.rsp_valid) begin
          if (model.id_busy[seen.rsp_id] && id_ticket[seen.rsp_id] >= 0) begin
            tickets[id_ticket[seen.rsp_id]].answered = now;
            tickets[id_ticket[seen.rsp_id]].answer = {seen.rsp_hit, seen.rsp_presence, seen.rsp_unique};
            id_ticket[seen.rsp_id] = -1;
          end
          if (trace)
            $display("TRACE %0d response id %0d %s", now, seen.rsp_id,
                     answer_text({seen.rsp_hit, seen.rsp_presence, seen.rsp_unique}));
          model.respond(seen.rsp_id, {seen.rsp_hit, seen.rsp_presence, seen.rsp_unique}, now);
          answered_total++;
        end

        // acknowledge, then transfer
        if (drive.binv_ack) begin
          if (model.acknowledge(now)) begin
            if (ack_due.size() == 0 || ack_due[0] != now)
              fail("the bench acknowledged a back-invalidation off its schedule");
            else
              void'(ack_due.pop_front());
          end else
            strays_seen++;
        end
        if (binv_waiting
            && !(seen.binv_valid === 1'b1 && seen.binv_addr == waiting_addr && seen.binv_mask == waiting_mask))
          fail($sformatf("back-invalidation of %h mask %b withdrawn or changed before it was taken (now %b, %h, %b)",
                         waiting_addr, waiting_mask, seen.binv_valid, seen.binv_addr, seen.binv_mask));
        if (seen.binv_valid && !binv_shown)
          offer_start = now;
        if (seen.binv_valid && drive.binv_ready) begin
          int earliest;
          int latest;
          int filled;
          if (trace)
            $display("TRACE %0d back-invalidation %h mask %b", now, seen.binv_addr, seen.binv_mask);
          model.invalidation(seen.binv_addr, seen.binv_mask, now, offer_start);
          if (tallying)
            tally_victim(seen.binv_addr);
          transfers++;
          last_transfer = seen.binv_addr;

          // The acknowledge waits for the fills of answered reads of the line
          earliest = now + ack_low;
          filled = model.fill_due(seen.binv_addr);
          if (earliest <= filled)
            earliest = filled + 1;
          if (earliest <= last_ack)
            earliest = last_ack + 1;
          latest = now + ack_high;
          if (latest < earliest)
            latest = earliest;
          last_ack = $urandom_range(latest, earliest);
          ack_due.push_back(last_ack);
        end
        binv_waiting = seen.binv_valid && !drive.binv_ready;
        binv_shown = binv_waiting;
        model.deliver_fills(now);
        waiting_addr = seen.binv_addr;
        waiting_mask = seen.binv_mask;
        if (!seen.binv_valid && now % 16 == 0)
          model.channel_idle(now);
      end

      // next request
      if (!offering) begin
        offered_ticket = -1;
        offered_inject = 1'b0;
        if (directed.size() > 0) begin
          directed_t next = directed.pop_front();
          offered = next.request;
          offered_ticket = next.ticket;
          offered_inject = next.inject;
          offering = 1'b1;
        end else if (stream != STREAM_OFF) begin
          offered = stream_request();
          offering = 1'b1;
        end
        if (offering)
          offered.id = free_id();
      end
      drive.req_valid = offering;
      drive.req_addr = offered.addr;
      drive.req_opcode = offered.opcode;
      drive.req_cluster = offered.cluster;
      drive.req_id = offered.id;

      // next ready and acknowledge
      case (ready_mode)
        READY_ALWAYS: drive.binv_ready = 1'b1;
        READY_RANDOM: drive.binv_ready = ($urandom_range(99, 0) < ready_percent);
        READY_PACED:  drive.binv_ready = ((now + 1) % ready_period == 0);
        default:      drive.binv_ready = 1'b0;
      endcase
      if (port.rst_n && ack_due.size() > 0 && ack_due[0] == now + 1)
        drive.binv_ack = 1'b1;
      else if (port.rst_n && checking && strays_wanted > 0 && ready_mode == READY_HELD && ack_due.size() == 0
               && model.unacknowledged() == 0 && !seen.binv_valid && !drive.binv_ack) begin
        drive.binv_ack = 1'b1;
        strays_wanted--;
      end else
        drive.binv_ack = 1'b0;

      cycle = cycle + 1;
      if (cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, CYCLE_LIMIT));
        finish_run();
      end
    endfunction

    function logic [7:0] free_id();
      for (int tries = 0; tries < 256; tries++) begin
        logic [7:0] id = next_id[7:0];
        next_id = (next_id + 1) % 256;
        if (!model.id_busy[id])
          return id;
      end
      fail("no free request id");
      return 8'd0;
    endfunction

    // STREAM GENERATOR
    function int pick_set();
      if (hot.size() > 0)
        return hot[$urandom_range(hot.size() - 1, 0)];
      return $urandom_range(SETS - 1, 0);
    endfunction

    // An odd multiplier maps distinct numbers to distinct tags with every bit in use
    function logic [22:0] pool_tag(int index);
      return {1'b0, 22'((pool_base + index) * 32'h9e37_79b1)};
    endfunction

    function logic [22:0] fresh_tag();
      fresh_count++;
      return {1'b1, 22'(fresh_count * 32'h85eb_ca6b)};
    endfunction

    // Alternate banks so that a sweep runs at one request a cycle
    function int interleaved(int index);
      return (index % 2) * ROWS + index / 2;
    endfunction

    function logic [33:0] line(int set, logic [22:0] tag);
      return line_address(tag, set, port.slice_id);
    endfunction

    function request_t stream_request();
      request_t request = '0;
      if (stream == STREAM_MISSES) begin
        request.addr = line(pick_set(), fresh_tag());
        request.opcode = READ_UNIQUE;
        request.cluster = $urandom_range(3, 0);
        return request;
      end
      if (stream == STREAM_UNIFORM)
        return uniform_request();
      for (int attempt = 0; attempt < 8; attempt++) begin
        int roll = $urandom_range(99, 0);
        logic [3:0] holders;
        request.addr = line(pick_set(), pool_tag($urandom_range(pool_size - 1, 0)));
        request.cluster = $urandom_range(3, 0);
        holders = model.holders_of(request.addr);
        if (roll < mix_lookup)
          request.opcode = LOOKUP;
        else if (roll < mix_lookup + mix_shared)
          request.opcode = READ_SHARED;
        else if (roll < mix_lookup + mix_shared + mix_unique)
          request.opcode = READ_UNIQUE;
        else begin
          request.opcode = EVICT;
          if (holders != 0 && $urandom_range(3, 0) != 0)
            for (int tries = 0; tries < 8 && !holders[request.cluster]; tries++)
              request.cluster = $urandom_range(3, 0);
        end
        if (request.opcode == LOOKUP || !model.busy(request.cluster, request.addr))
          return request;
      end
      request.opcode = LOOKUP;
      return request;
    endfunction

    // Reads and lookups at uniform random lines, evicts of lines that clusters hold.
    // A line whose back-invalidation is out is not evicted, because the home node
    // already knows that it is going.
    function request_t uniform_request();
      request_t request = '0;
      int roll = $urandom_range(99, 0);
      request.cluster = $urandom_range(3, 0);
      request.addr = line($urandom_range(SETS - 1, 0), 23'($urandom));
      if (roll < mix_lookup) begin
        request.opcode = LOOKUP;
      end else if (roll < mix_lookup + mix_shared) begin
        request.opcode = READ_SHARED;
        granted[granted_next] = request.addr;
      end else if (roll < mix_lookup + mix_shared + mix_unique) begin
        request.opcode = READ_UNIQUE;
        granted[granted_next] = request.addr;
      end else begin
        logic [33:0] addr = granted[$urandom_range(GRANTED_LINES - 1, 0)];
        logic [3:0] holders = model.invalidation_pending(addr) ? 4'b0000 : model.holders_of(addr);
        request.opcode = LOOKUP;
        for (int cluster = 0; cluster < 4; cluster++)
          if (holders[cluster] && !model.busy(cluster[1:0], addr)) begin
            request.addr = addr;
            request.cluster = cluster[1:0];
            request.opcode = EVICT;
          end
      end
      if (request.opcode == READ_SHARED || request.opcode == READ_UNIQUE)
        granted_next = (granted_next + 1) % GRANTED_LINES;
      return request;
    endfunction

    // DIRECTED REQUESTS
    function int send(logic [33:0] addr, logic [1:0] opcode, logic [1:0] cluster, logic inject = 1'b0);
      directed_t entry;
      ticket_t ticket = '0;
      entry.request = {addr, opcode, cluster, 8'd0};
      entry.inject = inject;
      entry.ticket = tickets.size();
      ticket.request = entry.request;
      ticket.accepted = -1;
      ticket.answered = -1;
      tickets.push_back(ticket);
      directed.push_back(entry);
      return entry.ticket;
    endfunction

    task wait_answer(int ticket, int limit = 5000);
      int waited = 0;
      while (tickets[ticket].answered < 0) begin
        @(negedge port.clk);
        if (++waited > limit) begin
          fail($sformatf("no response to %s within %0d cycles", request_text(tickets[ticket].request), limit));
          finish_run();
        end
      end
    endtask

    task wait_directed(int limit = 50000);
      int waited = 0;
      while (directed.size() > 0 || (offering && offered_ticket >= 0)) begin
        @(negedge port.clk);
        if (++waited > limit) begin
          fail($sformatf("directed requests not taken within %0d cycles", limit));
          finish_run();
        end
      end
    endtask

    task wait_quiet(int limit = 20000);
      int calm = 0;
      int waited = 0;
      stream = STREAM_OFF;
      while (calm < 40) begin
        @(negedge port.clk);
        if (directed.size() == 0 && !offering && model.waiting_responses() == 0 && ack_due.size() == 0
            && model.unacknowledged() == 0 && !seen.binv_valid && model.fills.size() == 0)
          calm++;
        else
          calm = 0;
        if (++waited > limit) begin
          fail($sformatf("the slice did not go quiet within %0d cycles (%0d responses and %0d acknowledges waiting)",
                         limit, model.waiting_responses(), model.unacknowledged()));
          finish_run();
        end
      end
    endtask

    task settle();
      wait_quiet();
      model.settle(cycle);
    endtask

    // One request with nothing else in flight
    task isolated(input logic [33:0] addr, input logic [1:0] opcode, input logic [1:0] cluster,
                            output answer_t answer, input logic inject = 1'b0);
      int ticket;
      int latency;
      wait_quiet();
      ticket = send(addr, opcode, cluster, inject);
      wait_answer(ticket);
      latency = tickets[ticket].answered - tickets[ticket].accepted;
      if (latency > largest_latency)
        largest_latency = latency;
      if (latency > 7)
        fail($sformatf("isolated %s answered %0d cycles after acceptance", request_text(tickets[ticket].request), latency));
      answer = tickets[ticket].answer;
    endtask

    task fill_sets(int count, bit all_sets);
      for (int index = 0; index < count; index++)
        if (all_sets)
          for (int set = 0; set < SETS; set++)
            void'(send(line(interleaved(set), pool_tag(index)), READ_UNIQUE, $urandom_range(3, 0)));
        else
          foreach (hot[i])
            void'(send(line(hot[i], pool_tag(index)), READ_UNIQUE, $urandom_range(3, 0)));
      wait_directed();
    endtask

    function void choose_hot(int count, int bank = -1);
      hot.delete();
      while (hot.size() < count) begin
        int set = $urandom_range(SETS - 1, 0);
        bit known = 0;
        if (bank >= 0)
          set = bank * ROWS + set % ROWS;
        foreach (hot[i])
          if (hot[i] == set)
            known = 1;
        if (!known)
          hot.push_back(set);
      end
    endfunction

    // REGISTER PORT
    function void cfg_edge(outputs_t before_edge);
      logic        rst_n = port.rst_n;
      logic        sampled_req = register_drive.cfg_req;
      realtime     previous_edge = cfg_edge_at;
      logic [32:0] held;
      bit          rose;
      bit          fresh;
      seen = before_edge;
      cfg_edge_at = $realtime;
      if (!rst_n)
        release_edges = 0;
      else if (reset_rose_at > previous_edge)
        release_edges = 1;
      else if (release_edges < NEVER)
        release_edges++;
      req_low_edges = sampled_req ? 0 : req_low_edges + 1;

      // A rise seen here happened at the last edge. It is a new acknowledge if
      // that edge came after rst_n fell.
      rose = seen.cfg_ack && !last_cfg_ack;
      fresh = rose && previous_edge > reset_fell_at;
      if (!port.cfg_rst_n) begin
        if (cfg_checking && seen.cfg_ack !== 1'b0)
          fail("cfg_ack is high while cfg_rst_n is low");
        cfg_quiet = 2;
      end else if (cfg_checking) begin
        if (rose && (!last_cfg_req || !sampled_req))
          fail($sformatf("cfg_ack rose while cfg_req was low (cfg_req %b at the edge, %b after it)", last_cfg_req,
                         sampled_req));
        if (!seen.cfg_ack && last_cfg_ack && last_cfg_req)
          fail("cfg_ack fell while cfg_req was still high");
        if (seen.cfg_ack && req_low_edges > DROP_EDGES)
          fail($sformatf("cfg_ack is still high after %0d cfg_clk edges sampled cfg_req low", req_low_edges - 1));
        if (cfg_quiet == 0 && seen.cfg_rdata !== last_cfg_rdata) begin
          if (last_cfg_ack)
            fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", last_cfg_rdata, seen.cfg_rdata));
          else if (!rose && !edge_window)
            fail($sformatf("cfg_rdata changed from %h to %h outside the rise of an acknowledge and the rst_n window",
                           last_cfg_rdata, seen.cfg_rdata));
        end
        if (!rst_n)
          reset_edges++;
        if (fresh && !rst_n)
          fail("a new cfg_ack is seen while rst_n is low");
        else if (fresh && release_edges <= RELEASE_EDGES)
          fail($sformatf("a new cfg_ack is seen at cfg_clk edge %0d after the rst_n release", release_edges));
        if (register_phase != 0 && rose) begin
          ack_rises++;
          if (ack_rises > 1)
            fail($sformatf("cfg_ack rose again in an access to word %0d that the requester had seen acknowledged",
                           register_drive.cfg_addr));
        end
        if (cfg_quiet > 0)
          cfg_quiet--;
      end
      last_cfg_ack = seen.cfg_ack;
      last_cfg_rdata = seen.cfg_rdata;
      last_cfg_req = sampled_req;
      edge_window = $realtime >= reset_fell_at && (!rst_n || release_edges <= WINDOW_EDGES);

      // four-phase requester
      held = held_pins();
      if (cfg_abort) begin
        register_drive.cfg_req = 1'b0;
        if (register_phase != 0 || command_pending) begin
          cfg_aborted = 1'b1;
          command_done = 1'b1;
        end
        command_pending = 1'b0;
        command_queued = 1'b0;
        register_phase = 0;
      end else
        case (register_phase)
          0: if (command_pending)
               raise_command();
          1: if (held[32]) begin
               command_value = held[31:0];
               cfg_acked = cycle;
               cfg_acked_at = $realtime;
               cfg_ack_rose_at = ack_rose_at;
               acked_edge = release_edges;
               acked_accepted = accepted_total;
               acked_offered = offered_total;
               acked_ready_low = ready_low_total;
               hold_left = cfg_hold;
               if (hold_left == 0) begin
                 register_drive.cfg_req = 1'b0;
                 register_phase = 2;
               end else
                 register_phase = 3;
             end
          3: begin
               hold_left--;
               if (hold_left == 0) begin
                 dropped_edge = release_edges;
                 register_drive.cfg_req = 1'b0;
                 register_phase = 2;
               end
             end
          default: if (!held[32]) begin
               register_phase = 0;
               command_done = 1'b1;
               if (keep_log) begin
                 answer_log.push_back(command_value);
                 answer_rose.push_back(cfg_ack_rose_at);
               end
               if (command_queued) begin
                 command_write = queued_write;
                 command_address = queued_address;
                 command_data = queued_data;
                 command_queued = 1'b0;
                 command_pending = 1'b1;
                 raise_command();
               end
             end
        endcase
    endfunction

    function void raise_command();
      register_drive = {1'b1, command_write, command_address, command_data};
      command_pending = 1'b0;
      cfg_aborted = 1'b0;
      cfg_raised = cycle;
      cfg_raised_at = $realtime;
      ack_rises = 0;
      raised_accepted = accepted_total;
      raised_offered = offered_total;
      raised_ready_low = ready_low_total;
      register_phase = 1;
    endfunction

    task cfg_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                    output logic [31:0] value);
      int waited = 0;
      command_write = write;
      command_address = address;
      command_data = data;
      command_done = 1'b0;
      command_pending = 1'b1;
      while (!command_done) begin
        @(negedge port.cfg_clk);
        if (++waited > 4000) begin
          fail($sformatf("the access to word %0d did not complete its handshake", address));
          finish_run();
        end
      end
      value = command_value;
    endtask

    task read_register(input logic [3:0] address, output logic [31:0] value);
      cfg_access(1'b0, address, 32'h0, value);
    endtask

    task write_register(input logic [3:0] address, input logic [31:0] data, output logic [31:0] previous);
      cfg_access(1'b1, address, data, previous);
    endtask

    task expect_register(input logic [3:0] address, input logic [31:0] expected, input logic [31:0] care = '1);
      logic [31:0] value;
      read_register(address, value);
      if ((value & care) !== (expected & care))
        fail($sformatf("register word %0d reads %h, expected %h (bits %h)", address, value, expected, care));
    endtask

    task read_status(output status_t status);
      logic [31:0] value;
      read_register(STATUS, value);
      status = value;
      if (status.stray != (strays_seen > 255 ? 8'd255 : strays_seen[7:0]))
        fail($sformatf("STATUS.stray is %0d after %0d stray acknowledges", status.stray, strays_seen));
      if (status.rejected != rejected_expected)
        fail($sformatf("STATUS.rejected is %b, expected %b", status.rejected, rejected_expected));
      if ((status.failed[PAIRS-1:0] & ~walking_mask) != (failed_expected & ~walking_mask) || status.failed[7:PAIRS] != 0)
        fail($sformatf("STATUS.failed is %b, expected %b", status.failed, failed_expected));
    endtask

    task check_reset_registers();
      status_t status;
      expect_register(WAY_ENABLE, 32'(ALL_PAIRS));
      read_status(status);
      if (status.busy || !status.kind || status.pair != 3'd7 || status.rows != 9'd256)
        fail($sformatf("STATUS after reset: busy %b kind %b pair %0d rows %0d, expected 0, 1, 7, 256",
                       status.busy, status.kind, status.pair, status.rows));
      expect_register(ECC_CORRECTED, 32'h0);
      expect_register(ECC_UNCORRECTABLE, 32'h0);
      expect_register(ECC_LAST, 32'h0);
      expect_register(ECC_INJECT, 32'h0, 32'h8000_0000);
    endtask

    // WAY PAIRS
    function void forget_pairs();
      enables = ALL_PAIRS;
      failed_expected = '0;
      walking_mask = '0;
      rejected_expected = 1'b0;
      walk_running = 1'b0;
      for (int pair = 0; pair < PAIRS; pair++)
        pair_state[pair] = PAIR_ENABLED;
    endfunction

    task set_way_enable(input logic [PAIRS-1:0] value, input bit walk_expected = 1'b0);
      logic [31:0] previous;
      logic [PAIRS-1:0] changed = value ^ enables;
      bit accept = $countones(changed) <= 1 && !walk_running && value != 0 && !walk_expected;
      int pair = -1;
      int off_event = -1;
      int on_event = -1;
      status_t status;
      for (int p = 0; p < PAIRS; p++)
        if (changed[p])
          pair = p;

      // Events open before the write is raised, so no answer is judged without them
      if (accept && pair >= 0) begin
        if (!value[pair]) begin
          off_event = model.add_event(EVENT_OFF, pair, cycle, NEVER);
          walk_event = model.add_event(EVENT_STEP, pair, cycle, NEVER);
        end else if (pair_state[pair] == PAIR_FAILED)
          on_event = model.add_event(EVENT_ON, pair, cycle, NEVER);
        else
          walk_event = model.add_event(EVENT_ON, pair, cycle + 200, NEVER);
      end

      write_register(WAY_ENABLE, 32'(value), previous);
      if (previous !== 32'(enables))
        fail($sformatf("WAY_ENABLE write returned %h, the value before it was %h", previous, enables));
      rejected_expected = !accept;
      if (accept && pair >= 0) begin
        walk_raised = cfg_raised;
        walk_acked = cfg_acked;
        walk_accepted = raised_accepted;
        walk_offered = raised_offered;
        walk_ready_low = raised_ready_low;
        if (!value[pair]) begin
          model.limit_event(off_event, cfg_acked);
          walk_running = 1'b1;
          walk_kind = 1'b0;
          walk_pair = pair;
          walking_mask = '0;
          walking_mask[pair] = 1'b1;
          pair_state[pair] = PAIR_DRAINING;
        end else if (pair_state[pair] == PAIR_FAILED) begin
          model.limit_event(on_event, cfg_acked);
          pair_state[pair] = PAIR_ENABLED;
          failed_expected[pair] = 1'b0;
        end else begin
          walk_running = 1'b1;
          walk_kind = 1'b1;
          walk_pair = pair;
          pair_state[pair] = PAIR_INITIALIZING;
        end
      end
      if (accept)
        enables = value;
      read_status(status);
      last_status = status;
      if (on_event >= 0 && status.busy)
        fail($sformatf("enabling pair %0d after its failed drain started a walk (STATUS kind %b pair %0d)", pair,
                       status.kind, status.pair));
      expect_register(WAY_ENABLE, 32'(enables));
    endtask

    // A read that shows no new row was made at least the gap since the read that
    // last showed one, so a gap over row_bound is a step that waited longer.
    task wait_walk(output int finished, input int limit = 60000, input int row_bound = NEVER);
      status_t status;
      int last_busy = walk_raised;
      int rows = 0;
      int started = cycle;
      int progress = walk_acked;
      longest_step = 0;
      forever begin
        read_status(status);
        if (status.rows > rows)
          progress = cfg_acked;
        else if (status.busy && cfg_raised - progress > longest_step)
          longest_step = cfg_raised - progress;
        if (status.busy && longest_step > row_bound) begin
          fail($sformatf("the walk of pair %0d made no step for at least %0d cycles after row %0d", walk_pair,
                         longest_step, status.rows));
          row_bound = NEVER;
        end
        if (status.busy && (status.kind != walk_kind || status.pair != walk_pair))
          fail($sformatf("STATUS shows walk kind %b pair %0d, expected kind %b pair %0d", status.kind, status.pair,
                         walk_kind, walk_pair));
        if (status.busy && status.rows < rows)
          fail($sformatf("STATUS.rows went back from %0d to %0d", rows, status.rows));
        if (status.rows > 256)
          fail($sformatf("STATUS.rows is %0d", status.rows));
        rows = status.rows;
        if (!walk_kind)
          model.rows_done(status.rows, cfg_acked, cycle);
        if (!status.busy)
          break;
        last_busy = cfg_raised;
        if (walk_kind)
          model.raise_low(walk_event, cfg_raised, cycle);
        if (cycle - started > limit) begin
          string kind = walk_kind ? "initialization" : "drain";
          fail($sformatf("the %s walk of pair %0d has not ended after %0d cycles (rows %0d)", kind, walk_pair, limit,
                         status.rows));
          finish_run();
        end
      end
      if (status.kind != walk_kind || status.pair != walk_pair || status.rows != 9'd256)
        fail($sformatf("STATUS after the walk: kind %b pair %0d rows %0d, expected kind %b pair %0d rows 256",
                       status.kind, status.pair, status.rows, walk_kind, walk_pair));
      finished = cfg_acked;
      if (!walk_kind) begin
        bit failed = model.pair_keeps_bad_word(walk_pair);
        if (status.failed[walk_pair] != failed)
          fail($sformatf("STATUS.failed[%0d] is %b after the drain, expected %b", walk_pair, status.failed[walk_pair],
                         failed));
        pair_state[walk_pair] = failed ? PAIR_FAILED : PAIR_DISABLED;
        failed_expected[walk_pair] = failed;
        model.close_event(walk_event, 0, cfg_acked, cycle);
      end else begin
        pair_state[walk_pair] = PAIR_ENABLED;
        model.close_event(walk_event, last_busy, cfg_acked, cycle);
      end
      walk_running = 1'b0;
      walking_mask = '0;
    endtask

    task drain_pair(int pair);
      int finished;
      logic [PAIRS-1:0] value = enables;
      value[pair] = 1'b0;
      set_way_enable(value);
      wait_walk(finished);
    endtask

    task enable_pair(int pair);
      int finished;
      logic [PAIRS-1:0] value = enables;
      value[pair] = 1'b1;
      set_way_enable(value);
      if (walk_running)
        wait_walk(finished);
    endtask

    task arm_injection(int first, int second, logic two, logic bank);
      logic [31:0] previous;
      write_register(ECC_INJECT, inject_word(first, second, two, bank, 1'b1), previous);
    endtask

    // RESETS
    task wait_ready_after_reset();
      int released = cycle;
      while (!seen.req_ready) begin
        @(negedge port.clk);
        if (cycle - released > 400) begin
          fail("req_ready did not rise within 400 cycles of the reset release");
          finish_run();
        end
      end
      if (cycle - released < 256)
        fail($sformatf("req_ready rose %0d cycles after the reset release, before a 256-row initialization walk",
                       cycle - released));
    endtask

    // Reset of the clk domain alone, asserted between clock edges
    task clk_reset(int hold, bit write_during_walk = 1'b0, bit announce = 1'b1);
      int released;
      bit written = 1'b0;
      logic [33:0] stale[$];
      logic ack_before = seen.cfg_ack;
      if (announce)
        $display("NOTE rst_n falls at cycle %0d with req_ready %b rsp_valid %b binv_valid %b", cycle, seen.req_ready,
                 seen.rsp_valid, seen.binv_valid);
      port.rst_n = 1'b0;
      reset_fell_at = $realtime;
      #0.01;
      if (seen.req_ready !== 1'b0 || seen.rsp_valid !== 1'b0 || seen.binv_valid !== 1'b0)
        fail($sformatf("right after rst_n fell: req_ready %b rsp_valid %b binv_valid %b", seen.req_ready,
                       seen.rsp_valid, seen.binv_valid));
      if (seen.cfg_ack !== ack_before && cfg_edge_at < reset_fell_at)
        fail($sformatf("cfg_ack went from %b to %b as rst_n fell between cfg_clk edges", ack_before, seen.cfg_ack));

      // The home node cancels its acknowledges and the clusters give up every line.
      model.unacknowledged_lines(stale);
      if (seen.binv_valid)
        stale.push_back(seen.binv_addr);
      model.reset();
      stream = STREAM_OFF;
      directed.delete();
      void'(send(line($urandom_range(SETS - 1, 0), fresh_tag()), LOOKUP, 2'd0));
      ack_due.delete();
      last_ack = 0;
      binv_waiting = 1'b0;
      strays_seen = 0;
      forget_pairs();
      repeat (hold) @(negedge port.clk);
      if (model.held_lines() != 0 || model.unacknowledged() != 0 || ack_due.size() != 0)
        fail("integration rule broken: lines held or back-invalidations unacknowledged at the rst_n release");
      first_ready = -1;
      first_accept = -1;
      after_reset = 1'b1;

      // A release on a cfg_clk edge races the port's reset synchronizer against
      // the bench's edge count, so it moves to a later clk cycle.
      while ($realtime - cfg_edge_at < 0.001 || $realtime - cfg_edge_at > CFG_PERIOD - 0.001)
        @(negedge port.clk);
      port.rst_n = 1'b1;
      released = cycle;
      reset_release = cycle;
      reset_rose_at = $realtime;
      if (write_during_walk)
        fork
          begin
            set_way_enable(ALL_PAIRS & ~PAIRS'(1), 1'b1);
            written = 1'b1;
          end
        join_none
      wait_ready_after_reset();
      repeat (2) @(negedge port.clk);
      if (first_accept != first_ready)
        fail($sformatf("after the reset req_ready rose at cycle %0d but the waiting request was taken at cycle %0d",
                       first_ready, first_accept));
      after_reset = 1'b0;

      // lines that sat in the emptied table
      foreach (stale[i])
        void'(send(stale[i], LOOKUP, 2'd1));
      if (write_during_walk) begin
        while (!written)
          @(negedge port.cfg_clk);
        if (!last_status.busy || !last_status.kind || last_status.pair != 3'd7)
          fail($sformatf("STATUS during the walk after a reset: busy %b kind %b pair %0d, expected 1, 1, 7",
                         last_status.busy, last_status.kind, last_status.pair));
      end
    endtask

    task cfg_reset(int hold);
      cfg_abort = 1'b1;
      port.cfg_rst_n = 1'b0;
      #0.01;
      if (seen.cfg_ack !== 1'b0)
        fail("cfg_ack still high right after cfg_rst_n fell");
      repeat (hold) @(negedge port.cfg_clk);
      @(negedge port.cfg_clk);
      cfg_abort = 1'b0;
      port.cfg_rst_n = 1'b1;
    endtask

    task start_run();
      port.rst_n = 1'b0;
      port.cfg_rst_n = 1'b0;
      reset_fell_at = $realtime;
      forget_pairs();
      repeat (10) @(negedge port.clk);
      port.cfg_rst_n = 1'b1;
      port.rst_n = 1'b1;
      reset_rose_at = $realtime;
      checking = 1'b1;
      @(negedge port.cfg_clk);
      cfg_checking = 1'b1;
      wait_ready_after_reset();
      check_reset_registers();
    endtask

    // ISOLATED REQUESTS
    task test_idle();
      answer_t answer;
      start_run();
      for (int bank = 0; bank < 2; bank++) begin
        int set = bank * ROWS + $urandom_range(ROWS - 1, 0);
        logic [33:0] first = line(set, fresh_tag());
        logic [33:0] second = line(set, fresh_tag());
        isolated(first, READ_SHARED, 2'd0, answer);
        isolated(first, READ_SHARED, 2'd1, answer);
        isolated(first, READ_UNIQUE, 2'd2, answer);
        isolated(first, LOOKUP, 2'd3, answer);
        isolated(first, EVICT, 2'd0, answer);
        isolated(first, EVICT, 2'd2, answer);
        isolated(first, LOOKUP, 2'd1, answer);
        isolated(second, EVICT, 2'd3, answer);
        isolated(second, READ_UNIQUE, 2'd1, answer);
        isolated(second, READ_SHARED, 2'd2, answer);
        isolated(second, EVICT, 2'd1, answer);
        while (model.live_ways(set) < WAYS)
          isolated(line(set, fresh_tag()), READ_UNIQUE, $urandom_range(3, 0), answer);
        isolated(first, READ_SHARED, 2'd3, answer);
        isolated(first, LOOKUP, 2'd0, answer);
        isolated(line(set, fresh_tag()), READ_UNIQUE, 2'd2, answer);
      end
      settle();
      $display("FIGURE idle_latency_cycles %0d", largest_latency);
      if (largest_latency != 6)
        $display("NOTE largest isolated latency %0d cycles, the interface note gives 6", largest_latency);
    endtask

    // SUSTAINED WORKLOAD
    task test_workload();
      int pair = 3;
      int finished;
      int changes_before;
      int processed_before;
      int changes;
      int processed;
      real rate;
      start_run();
      fill_sets(WAYS, 1'b1);
      settle();

      for (int index = 0; index < GRANTED_LINES; index++)
        granted[index] = line(index % SETS, pool_tag(index / SETS % WAYS));
      mix_lookup = 50;
      mix_shared = 18;
      mix_unique = 17;
      model.change_counts(changes_before, processed_before);
      stream = STREAM_UNIFORM;
      repeat (400) @(negedge port.clk);

      drain_pair_measured(pair, finished, rate);
      $display("FIGURE drain_loaded_cycles %0d", finished - walk_raised);
      if (finished - walk_raised > DRAIN_LOADED_LIMIT)
        fail($sformatf("drain of pair %0d under the sustained workload took %0d cycles, the requirement is at most %0d",
                       pair, finished - walk_raised, DRAIN_LOADED_LIMIT));
      $display("FIGURE requests_per_cycle %0.4f", rate);

      stream = STREAM_UNIFORM;
      enable_pair_measured(pair, finished, rate);
      $display("FIGURE init_requests_per_cycle %0.4f", rate);
      if (rate < 0.99)
        fail($sformatf("%0.4f requests a cycle while pair %0d was initialized under load", rate, pair));

      repeat (300) @(negedge port.clk);
      settle();
      model.change_counts(changes, processed);
      $display("NOTE %0.2f of the uniform requests changed an entry", real'(changes - changes_before) /
               real'(processed - processed_before));
    endtask

    task drain_pair_measured(input int pair, output int finished, output real rate, input int limit = 60000,
                             input int row_bound = NEVER);
      logic [PAIRS-1:0] value = enables;
      value[pair] = 1'b0;
      set_way_enable(value);
      wait_walk(finished, limit, row_bound);
      rate = real'(acked_accepted - walk_accepted) / real'(finished - walk_raised);
      if (stream != STREAM_OFF && acked_offered - walk_offered != finished - walk_raised)
        fail("a request was not offered in every cycle of the measurement");
      $display("NOTE drain of pair %0d from cycle %0d: %0d cycles, req_ready low in %0d of them", pair, walk_raised,
               finished - walk_raised,
               acked_ready_low - walk_ready_low);
    endtask

    task enable_pair_measured(input int pair, output int finished, output real rate);
      logic [PAIRS-1:0] value = enables;
      value[pair] = 1'b1;
      set_way_enable(value);
      wait_walk(finished);
      rate = real'(acked_accepted - walk_accepted) / real'(finished - walk_raised);
      if (acked_offered - walk_offered != finished - walk_raised)
        fail("a request was not offered in every cycle of the measurement");
    endtask

    // VICTIM CHOICE
    // A miss into a tallied set fills the lowest free tracked way, or else queues its
    // line for the way whose line leaves next on the back-invalidation channel.
    function void tally_miss(int set);
      logic [33:0] addr = line(set, fresh_tag());
      int way = -1;
      for (int w = WAYS - 1; w >= 0; w--)
        if (tally_free[set][w])
          way = w;
      if (way >= 0) begin
        tally_line[set][way] = addr;
        tally_free[set][way] = 1'b0;
      end else
        tally_next[set].push_back(addr);
      void'(send(addr, $urandom_range(1, 0) ? READ_UNIQUE : READ_SHARED, $urandom_range(3, 0)));
    endfunction

    function void tally_victim(logic [33:0] addr);
      int set = set_of(addr);
      int way = -1;
      if (!tally_set[set])
        return;
      for (int w = 0; w < WAYS; w++)
        if (tally_line[set][w] == addr && !tally_free[set][w])
          way = w;
      if (way < 0 || tally_next[set].size() == 0) begin
        fail($sformatf("back-invalidation of %h is no line of the tracked ways of set %0d with a miss waiting", addr,
                       set));
        return;
      end
      tally_count[set / ROWS][way]++;
      tally_line[set][way] = tally_next[set].pop_front();
    endfunction

    // Misses into the sets, with the tracked ways as the only allocatable ones
    task tally_misses(int sets[$], logic [WAYS-1:0] tracked, int rounds);
      settle();
      foreach (sets[i]) begin
        tally_set[sets[i]] = 1'b1;
        tally_next[sets[i]].delete();
        tally_free[sets[i]] = '0;
        for (int way = 0; way < WAYS; way++) begin
          entry_t entry;
          tally_line[sets[i]][way] = '0;
          if (tracked[way]) begin
            if (!model.way_known(sets[i], way, entry))
              fail($sformatf("way %0d of set %0d is not known at a quiet point", way, sets[i]));
            tally_free[sets[i]][way] = entry.presence == 0;
            tally_line[sets[i]][way] = line(sets[i], entry.tag);
          end
        end
      end
      for (int bank = 0; bank < 2; bank++)
        for (int way = 0; way < WAYS; way++)
          tally_count[bank][way] = 0;
      tallying = 1'b1;
      for (int round = 0; round < rounds; round++) begin
        sets.shuffle();
        foreach (sets[i])
          tally_miss(sets[i]);
      end
      settle();
      tallying = 1'b0;
      foreach (sets[i]) begin
        if (tally_next[sets[i]].size() != 0)
          fail($sformatf("%0d misses into set %0d made no back-invalidation", tally_next[sets[i]].size(), sets[i]));
        tally_set[sets[i]] = 1'b0;
      end
    endtask

    // Standard deviations of a count from the rule's share of the total
    function real tally_deviation(int count, int total, int weight);
      real share = real'(weight) / 16.0;
      return (real'(count) - real'(total) * share) / $sqrt(real'(total) * share * (1.0 - share));
    endfunction

    // Lookup chains hold a set in each bank while requests queue behind them, so both
    // banks then answer every cycle. Two misses into a set with one allocatable pair
    // follow, and the second most often takes the line of the first as its victim
    // while that line's response still waits in the response FIFO.
    task response_bursts(int sets[$]);
      for (int round = 0; round < BURST_ROUNDS; round++) begin
        int set = sets[round % sets.size()];
        int held0 = $urandom_range(ROWS - 1, 0);
        int held1 = ROWS + $urandom_range(ROWS - 1, 0);
        for (int link = 0; link < 4; link++) begin
          void'(send(line(held0, fresh_tag()), LOOKUP, 2'd0));
          void'(send(line(held1, fresh_tag()), LOOKUP, 2'd0));
        end
        for (int count = 0; count < 7; count++) begin
          void'(send(line(interleaved(2 * count + 2 * round), fresh_tag()), LOOKUP, 2'd1));
          void'(send(line(interleaved(2 * count + 2 * round + 1), fresh_tag()), LOOKUP, 2'd1));
        end
        void'(send(line(set, fresh_tag()), READ_UNIQUE, 2'd2));
        void'(send(line(set, fresh_tag()), READ_UNIQUE, 2'd3));
        for (int count = 0; count < 4; count++)
          void'(send(line((set < ROWS ? ROWS : 0) + $urandom_range(ROWS - 1, 0), fresh_tag()), LOOKUP, 2'd2));
        wait_quiet();
      end
    endtask

    // With every way allocatable the victim is the start way itself. With one pair,
    // the lower way is the victim unless the start way is the upper one.
    task test_victim_rule();
      int sets[$];
      for (int bank = 0; bank < 2; bank++)
        while (sets.size() < (bank + 1) * TALLY_SETS) begin
          int set = bank * ROWS + $urandom_range(ROWS - 1, 0);
          if (!(set inside {sets}))
            sets.push_back(set);
        end
      ready_mode = READY_RANDOM;
      ready_percent = 75;

      // Pearson's statistic over the ways, against a limit far above its WAYS - 1 degrees of freedom
      tally_misses(sets, '1, WAYS + TALLY_ROUNDS);
      for (int bank = 0; bank < 2; bank++) begin
        string text = "";
        int total = 0;
        real statistic = 0.0;
        real limit = real'(WAYS - 1) + 7.0 * $sqrt(2.0 * real'(WAYS - 1));
        for (int way = 0; way < WAYS; way++) begin
          total += tally_count[bank][way];
          text = {text, $sformatf(" %0d", tally_count[bank][way])};
        end
        for (int way = 0; way < WAYS; way++) begin
          real expected = real'(total * start_weight(way)) / 16.0;
          statistic += (real'(tally_count[bank][way]) - expected) ** 2 / expected;
        end
        $display("NOTE bank %0d victims by way with every pair allocatable:%s (chi-square %0.1f)", bank, text, statistic);
        if (total != TALLY_SETS * TALLY_ROUNDS || statistic > limit)
          fail($sformatf("bank %0d chose its victims by way as%s, chi-square %0.1f against the start-way rule, limit %0.1f",
                         bank, text, statistic, limit));
      end

      for (int pair = 0; pair < PAIRS; pair++) begin
        if (pair == 0)
          for (int other = 1; other < PAIRS; other++)
            drain_pair(other);
        else begin
          enable_pair(pair);
          drain_pair(pair - 1);
        end
        tally_misses(sets, WAYS'(3) << (2 * pair), TALLY_ROUNDS);
        for (int bank = 0; bank < 2; bank++) begin
          int lower = tally_count[bank][2 * pair];
          int upper = tally_count[bank][2 * pair + 1];
          $display("NOTE bank %0d, only pair %0d allocatable: way %0d chosen %0d times, way %0d %0d times", bank,
                   pair, 2 * pair, lower, 2 * pair + 1, upper);
          if (lower + upper != TALLY_SETS * TALLY_ROUNDS
              || tally_deviation(upper, lower + upper, start_weight(2 * pair + 1)) ** 2 > TALLY_SIGMAS ** 2)
            fail($sformatf("bank %0d with only pair %0d allocatable chose way %0d %0d times and way %0d %0d times, the rule gives way %0d %0.1f times",
                           bank, pair, 2 * pair, lower, 2 * pair + 1, upper, 2 * pair + 1,
                           real'((lower + upper) * start_weight(2 * pair + 1)) / 16.0));
        end
        response_bursts(sets);
      end
      for (int pair = 0; pair < PAIRS - 1; pair++)
        enable_pair(pair);
      ready_mode = READY_ALWAYS;
    endtask

    // IDLE DRAIN
    task test_drain_idle();
      int pair = 1;
      int finished;
      int invalidated_before;
      start_run();
      test_victim_rule();
      fill_sets(WAYS, 1'b1);
      settle();

      invalidated_before = model.invalidated;
      drain_pair(pair);
      $display("FIGURE drain_idle_cycles %0d", cfg_acked - walk_raised);
      if (cfg_acked - walk_raised > DRAIN_IDLE_LIMIT)
        fail($sformatf("drain of pair %0d with no requests took %0d cycles, the requirement is at most %0d", pair,
                       cfg_acked - walk_raised, DRAIN_IDLE_LIMIT));
      settle();
      if (model.invalidated - invalidated_before != 2 * SETS)
        fail($sformatf("%0d back-invalidations in the drain of a full filter, expected %0d", model.invalidated - invalidated_before,
                       2 * SETS));

      for (int index = 0; index < WAYS; index++)
        for (int set = 0; set < SETS; set++)
          void'(send(line(interleaved(set), pool_tag(index)), LOOKUP, $urandom_range(3, 0)));
      settle();

      enable_pair(pair);
      invalidated_before = model.invalidated;
      for (int set = 0; set < SETS; set += 7)
        void'(send(line(set, fresh_tag()), READ_SHARED, $urandom_range(3, 0)));
      settle();
      if (model.invalidated != invalidated_before)
        fail("allocation into the re-enabled pair made back-invalidations");
    endtask

    // REGISTERS
    task test_registers();
      logic [31:0] previous;
      logic [31:0] value;
      status_t status;
      answer_t answer;
      logic [33:0] flipped_line = line(ROWS + 45, fresh_tag());
      logic [PAIRS-1:0] top = PAIRS'(1) << (PAIRS - 1);
      start_run();

      for (int address = 6; address < 16; address++) begin
        write_register(address[3:0], $urandom, previous);
        if (previous != 0)
          fail($sformatf("write to unused word %0d returned %h", address, previous));
        expect_register(address[3:0], 32'h0);
      end
      read_register(STATUS, value);
      write_register(STATUS, 32'hffff_ffff, previous);
      if (previous != value)
        fail($sformatf("write to STATUS returned %h, it read %h", previous, value));
      expect_register(STATUS, value);
      clear_last(32'hffff_ffff);
      write_register(ECC_CORRECTED, 32'h1234_5678, previous);
      expect_register(ECC_CORRECTED, 32'h0);
      write_register(ECC_UNCORRECTABLE, 32'h0, previous);
      expect_register(ECC_UNCORRECTABLE, 32'h0);

      value = inject_word(17, 42, 1'b1, 1'b1, 1'b0);
      write_register(ECC_INJECT, value, previous);
      if (previous != 0)
        fail($sformatf("first ECC_INJECT write returned %h", previous));
      expect_register(ECC_INJECT, value);
      write_register(ECC_INJECT, inject_word(63, 5, 1'b0, 1'b0, 1'b0), previous);
      if (previous != value)
        fail($sformatf("ECC_INJECT write returned %h, expected %h", previous, value));
      expect_register(ECC_INJECT, inject_word(63, 5, 1'b0, 1'b0, 1'b0));
      write_register(ECC_INJECT, 32'h0, previous);

      // clearing write to ECC_LAST over a record
      arm_injection(33, 0, 1'b0, 1'b1);
      isolated(flipped_line, READ_UNIQUE, 2'd2, answer);
      isolated(flipped_line, LOOKUP, 2'd0, answer);
      expect_last(1'b0, 1'b1, 45, 0);
      clear_last(32'hffff_ffff);
      write_register(ECC_CORRECTED, 32'h0, previous);

      // full sets, so the drain waits on a table that cannot empty
      choose_hot(32);
      fill_sets(WAYS, 1'b0);
      settle();

      // rejected and accepted writes
      set_way_enable(ALL_PAIRS & ~PAIRS'(3));
      set_way_enable(ALL_PAIRS);
      set_way_enable('0);

      // bits above the pairs are ignored, so this write changes nothing and is accepted
      write_register(WAY_ENABLE, 32'hffff_ffff, previous);
      if (previous !== 32'(ALL_PAIRS))
        fail($sformatf("WAY_ENABLE write returned %h, expected %h", previous, 32'(ALL_PAIRS)));
      rejected_expected = 1'b0;
      read_status(status);
      expect_register(WAY_ENABLE, 32'(ALL_PAIRS));

      set_way_enable(ALL_PAIRS);
      ready_mode = READY_HELD;
      set_way_enable(ALL_PAIRS & ~PAIRS'(1));
      set_way_enable(ALL_PAIRS & ~PAIRS'(3));
      set_way_enable(ALL_PAIRS);
      if (!last_status.busy)
        fail("the drain ended before the writes meant to land in it");
      ready_mode = READY_ALWAYS;
      wait_walk(value);

      // allocation now skips pair 0
      foreach (hot[i])
        void'(send(line(hot[i], fresh_tag()), READ_UNIQUE, $urandom_range(3, 0)));
      settle();

      for (int pair = 1; pair < PAIRS - 1; pair++)
        drain_pair(pair);
      set_way_enable('0);
      set_way_enable(top >> 1);
      foreach (hot[i])
        void'(send(line(hot[i], fresh_tag()), READ_SHARED, $urandom_range(3, 0)));
      settle();

      // writes during an initialization walk
      set_way_enable(top | PAIRS'(1));
      set_way_enable(top | PAIRS'(3));
      if (!last_status.busy || !last_status.kind || last_status.pair != 3'd0)
        fail($sformatf("STATUS during the initialization walk: busy %b kind %b pair %0d", last_status.busy,
                       last_status.kind, last_status.pair));
      wait_walk(value);
      for (int pair = 1; pair < PAIRS - 1; pair++)
        enable_pair(pair);
      foreach (hot[i])
        void'(send(line(hot[i], fresh_tag()), READ_SHARED, $urandom_range(3, 0)));
      settle();

      // acknowledges with nothing sent
      ready_mode = READY_HELD;
      repeat (4) @(negedge port.clk);
      strays_wanted = 3;
      while (strays_wanted > 0 || drive.binv_ack) @(negedge port.clk);
      repeat (2) @(negedge port.clk);
      read_status(status);
      strays_wanted = 260;
      while (strays_wanted > 0 || drive.binv_ack) @(negedge port.clk);
      repeat (2) @(negedge port.clk);
      read_status(status);
      ready_mode = READY_ALWAYS;

      // traffic after the register work
      foreach (hot[i])
        void'(send(line(hot[i], pool_tag(0)), LOOKUP, 2'd0));
      settle();
    endtask

    // ECC INJECTION
    task test_ecc();
      answer_t answer;
      logic [31:0] previous;
      logic [31:0] value;
      ecc_last_t last;
      int single_set = 100;
      int check_set = ROWS + 200;
      int double_set = ROWS + 37;
      int drain_set = 0;
      int full_set = ROWS + 150;
      int second_bad_set = 51;
      int hidden_set = 77;
      int broken_set = ROWS + 60;
      logic [33:0] hidden_line = line(77, fresh_tag());
      logic [33:0] second_bad_line = line(second_bad_set, fresh_tag());
      int snoops;
      logic [33:0] single_line = line(single_set, fresh_tag());
      logic [33:0] check_line = line(check_set, fresh_tag());
      logic [33:0] bad_line = line(double_set, fresh_tag());
      logic [33:0] shared_line = line(double_set, fresh_tag());
      logic [33:0] unique_line = line(double_set, fresh_tag());
      logic [33:0] drain_lines[3];
      logic [33:0] held[$];
      start_run();

      if (injection_result(56'h0, 7, 0, 1'b0) != WORD_CORRECTED || injection_result(56'h0, 60, 0, 1'b0) != WORD_CORRECTED
          || injection_result(56'h12_3456, 3, 40, 1'b1) != WORD_UNCORRECTABLE)
        fail("the Hsiao model does not classify the injected patterns as expected");

      // single error in a data bit, bank 0
      arm_injection(7, 0, 1'b0, 1'b0);
      expect_register(ECC_INJECT, inject_word(7, 0, 1'b0, 1'b0, 1'b1));
      isolated(single_line, READ_UNIQUE, 2'd0, answer);
      expect_register(ECC_INJECT, inject_word(7, 0, 1'b0, 1'b0, 1'b0));
      isolated(single_line, LOOKUP, 2'd1, answer);
      expect_register(ECC_CORRECTED, 32'd1);
      expect_last(1'b0, 1'b0, single_set, 0);
      isolated(single_line, LOOKUP, 2'd1, answer);
      expect_register(ECC_CORRECTED, 32'd1);

      // single error in a check bit, bank 1
      arm_injection(60, 0, 1'b0, 1'b1);
      isolated(check_line, READ_UNIQUE, 2'd3, answer);
      isolated(check_line, LOOKUP, 2'd0, answer);
      expect_register(ECC_CORRECTED, 32'd2);
      expect_last(1'b0, 1'b1, check_set - ROWS, 0);
      write_register(ECC_CORRECTED, 32'h0, previous);
      if (previous != 32'd2)
        fail($sformatf("clearing write to ECC_CORRECTED returned %0d, expected 2", previous));
      expect_register(ECC_CORRECTED, 32'd0);

      // a corrected data bit and a corrected check bit in every pair of both banks
      for (int bank = 0; bank < 2; bank++) begin
        int set = bank * ROWS + (bank ? 8'haa : 8'h55);
        logic [33:0] lines[WAYS];
        foreach (lines[way]) begin
          lines[way] = line(set, fresh_tag());
          isolated(lines[way], READ_UNIQUE, 2'd0, answer);
        end
        for (int pair = 0; pair < PAIRS; pair++)
          for (int kind = 0; kind < 2; kind++) begin
            int position = kind ? 56 + (pair + 3 * bank) % 8 : (pair * 11 + bank * 5 + 1) % 56;
            if (injection_result(56'h0, position, 0, 1'b0) != WORD_CORRECTED)
              fail($sformatf("bit %0d is not a correctable position", position));
            arm_injection(position, 0, 1'b0, bank[0]);
            isolated(lines[2 * pair], READ_SHARED, 2'(1 + kind), answer);
            isolated(lines[2 * pair + 1], LOOKUP, 2'd2, answer);
            expect_register(ECC_CORRECTED, 32'(1 + 2 * pair + kind));
            expect_last(1'b0, bank[0], set % ROWS, pair);
            isolated(lines[2 * pair], LOOKUP, 2'd3, answer);
            expect_register(ECC_CORRECTED, 32'(1 + 2 * pair + kind));
          end
        write_register(ECC_CORRECTED, 32'h5a5a_5a5a, previous);
        if (previous != 2 * PAIRS)
          fail($sformatf("clearing write to ECC_CORRECTED returned %0d, expected %0d", previous, 2 * PAIRS));
        expect_register(ECC_CORRECTED, 32'h0);
      end

      // double error: broadcast answers and allocation after it
      arm_injection(3, 40, 1'b1, 1'b1);
      isolated(bad_line, READ_SHARED, 2'd0, answer, 1'b1);
      isolated(bad_line, LOOKUP, 2'd1, answer);
      if (answer != {1'b1, 4'b1111, 1'b0})
        fail($sformatf("lookup in the set with an uncorrectable word gave %s", answer_text(answer)));
      expect_register(ECC_UNCORRECTABLE, model.expected_uncorrectable());
      expect_last(1'b1, 1'b1, double_set - ROWS, 0);
      isolated(shared_line, READ_SHARED, 2'd1, answer);
      isolated(shared_line, LOOKUP, 2'd0, answer);
      isolated(unique_line, READ_UNIQUE, 2'd2, answer);
      isolated(unique_line, LOOKUP, 2'd0, answer);
      isolated(bad_line, EVICT, 2'd0, answer);
      isolated(line(double_set, fresh_tag()), LOOKUP, 2'd3, answer);
      isolated(line(double_set, fresh_tag()), EVICT, 2'd3, answer);

      // a unique owner hidden by an uncorrectable word
      arm_injection(30, 59, 1'b1, 1'b0);
      isolated(hidden_line, READ_UNIQUE, 2'd1, answer, 1'b1);
      snoops = model.unique_snoops;
      isolated(hidden_line, READ_SHARED, 2'd0, answer);
      if (answer != {1'b1, 4'b1111, 1'b0})
        fail($sformatf("read-shared of a line in an uncorrectable word gave %s", answer_text(answer)));
      if (model.unique_snoops != snoops + 1 || model.snoop_line != hidden_line || !model.snoop_mask[1]
          || model.owner_of(hidden_line) != 0)
        fail($sformatf("the broadcast answer to the read-shared of %h did not make the home node take unique ownership from cluster 1",
                       hidden_line));
      isolated(hidden_line, LOOKUP, 2'd2, answer);
      if (answer != {1'b1, 4'b1111, 1'b0})
        fail($sformatf("the entry that the broadcast read-shared of %h allocated reads %s, expected presence 1111 unique 0",
                       hidden_line, answer_text(answer)));
      isolated(line(hidden_set, fresh_tag()), READ_UNIQUE, 2'd3, answer);
      isolated(hidden_line, EVICT, 2'd1, answer);
      isolated(hidden_line, LOOKUP, 2'd2, answer);

      // every pair of one set uncorrectable
      for (int pair = 0; pair < PAIRS; pair++) begin
        arm_injection(pair * 9 + 2, 63 - pair * 5, 1'b1, 1'b1);
        isolated(line(broken_set, fresh_tag()), READ_UNIQUE, 2'(pair), answer, 1'b1);
      end
      isolated(line(broken_set, fresh_tag()), LOOKUP, 2'd0, answer);
      expect_register(ECC_UNCORRECTABLE, model.expected_uncorrectable());
      expect_last(1'b1, 1'b1, broken_set - ROWS, 0);
      isolated(line(broken_set, fresh_tag()), READ_SHARED, 2'd3, answer);
      isolated(line(broken_set, fresh_tag()), READ_UNIQUE, 2'd2, answer);
      isolated(line(broken_set, fresh_tag()), LOOKUP, 2'd1, answer);

      // uncorrectable wins over a corrected word in the same read
      write_register(ECC_CORRECTED, 32'h0, previous);
      arm_injection(12, 0, 1'b0, 1'b1);
      isolated(shared_line, EVICT, 2'd3, answer);
      isolated(shared_line, LOOKUP, 2'd0, answer);
      expect_register(ECC_CORRECTED, 32'd1);
      expect_last(1'b1, 1'b1, double_set - ROWS, 0);
      expect_register(ECC_UNCORRECTABLE, model.expected_uncorrectable());

      // fill the healthy ways, then one more for a victim
      while (model.free_ways(double_set) > 0)
        isolated(line(double_set, fresh_tag()), READ_UNIQUE, $urandom_range(3, 0), answer);
      isolated(line(double_set, fresh_tag()), READ_SHARED, 2'd1, answer);

      // a second uncorrectable word, in the last pair of bank 0
      for (int count = 0; count < WAYS - 2; count++)
        isolated(line(second_bad_set, fresh_tag()), READ_UNIQUE, $urandom_range(3, 0), answer);
      arm_injection(17, 61, 1'b1, 1'b0);
      isolated(second_bad_line, READ_UNIQUE, 2'd1, answer, 1'b1);
      isolated(line(second_bad_set, fresh_tag()), LOOKUP, 2'd1, answer);
      expect_last(1'b1, 1'b0, second_bad_set, PAIRS - 1);
      settle();
      write_register(ECC_UNCORRECTABLE, 32'hdead_beef, previous);
      if (previous != model.expected_uncorrectable())
        fail($sformatf("clearing write to ECC_UNCORRECTABLE returned %0d, expected %0d", previous,
                       model.expected_uncorrectable()));
      model.clear_uncorrectable();
      expect_register(ECC_UNCORRECTABLE, 32'h0);
      write_register(ECC_CORRECTED, 32'h0, previous);

      // drain step writing three flipped words, in a drain that fails
      foreach (drain_lines[i]) begin
        drain_lines[i] = line(drain_set, fresh_tag());
        isolated(drain_lines[i], READ_UNIQUE, 2'(i), answer);
      end
      for (int count = 0; count < 3; count++)
        isolated(line(ROWS + 20 + count, fresh_tag()), READ_SHARED, 2'd2, answer);
      settle();
      arm_injection(9, 0, 1'b0, 1'b0);
      drain_pair(0);
      expect_register(ECC_INJECT, inject_word(9, 0, 1'b0, 1'b0, 1'b0));
      settle();
      expect_register(ECC_UNCORRECTABLE, model.expected_uncorrectable());
      isolated(drain_lines[0], LOOKUP, 2'd3, answer);
      expect_register(ECC_CORRECTED, 32'd3);
      expect_last(1'b0, 1'b0, drain_set, 0);
      isolated(drain_lines[1], LOOKUP, 2'd3, answer);
      expect_register(ECC_CORRECTED, 32'd3);

      // the failed pair is looked up but not allocated
      isolated(bad_line, READ_SHARED, 2'd3, answer);
      if (!answer.hit)
        fail("a line of the uncorrectable word missed after the failed drain");
      for (int count = 0; count < WAYS - 2; count++)
        isolated(line(full_set, fresh_tag()), READ_UNIQUE, $urandom_range(3, 0), answer);
      isolated(line(full_set, fresh_tag()), READ_UNIQUE, 2'd0, answer);
      settle();

      // enabling the failed pair keeps its contents
      enable_pair(0);
      read_status(last_status);
      isolated(line(full_set, fresh_tag()), READ_UNIQUE, 2'd1, answer);
      settle();
      held.delete();
      foreach (model.holders[addr])
        held.push_back(addr);
      foreach (held[i]) begin
        logic [3:0] holders = model.holders_of(held[i]);
        int other = 0;
        while (holders[other] && other < 3)
          other++;
        if (!holders[other]) begin
          isolated(held[i], READ_SHARED, 2'(other), answer);
          if (!answer.hit)
            fail($sformatf("line %h held by clusters %b missed after the failed pair came back", held[i], holders));
        end
      end

      // no allocatable healthy way left in the set
      for (int pair = 1; pair < PAIRS; pair++)
        drain_pair(pair);
      isolated(line(double_set, fresh_tag()), READ_UNIQUE, 2'd1, answer);
      isolated(line(double_set, fresh_tag()), READ_SHARED, 2'd2, answer);
      isolated(line(double_set, fresh_tag()), LOOKUP, 2'd0, answer);
      settle();
      for (int pair = 1; pair < PAIRS; pair++)
        enable_pair(pair);

      // the line kept only by the uncorrectable word of the re-enabled pair
      isolated(second_bad_line, READ_SHARED, 2'd0, answer);
      if (answer != {1'b1, 4'b1111, 1'b0})
        fail($sformatf("after pair %0d came back from its failed drain, %h held by cluster 1 answers %s, expected a broadcast",
                       PAIRS - 1, second_bad_line, answer_text(answer)));
      isolated(line(double_set, fresh_tag()), READ_UNIQUE, 2'd1, answer);
      settle();
      expect_register(ECC_UNCORRECTABLE, model.expected_uncorrectable());
      expect_last(1'b1, 1'b1, double_set - ROWS, 0);

      test_last_record();
    endtask

    // No error was injected, so no word may have failed
    task final_checks();
      status_t status;
      expect_register(ECC_CORRECTED, 32'h0);
      expect_register(ECC_UNCORRECTABLE, 32'(model.expected_uncorrectable()));
      expect_register(ECC_LAST, 32'h0, 32'h4001);
      read_status(status);
    endtask

    // The test names the latest error. Count gives the errors taken since the
    // last check, which matter only for overwritten.
    task expect_last(logic kind, logic bank, int row, int pair, int count = 1);
      repeat (count)
        model.record_error(model.error_record(kind, bank, row, pair));
      expect_register(ECC_LAST, 32'(model.last_record));
    endtask

    task clear_last(logic [31:0] data = 32'h0);
      logic [31:0] previous;
      write_register(ECC_LAST, data, previous);
      if (previous !== 32'(model.last_record)) begin
        fail($sformatf("clearing write to ECC_LAST returned %h, expected %h", previous, model.last_record));
        model.last_record = previous;
      end
      model.clear_last();
      expect_register(ECC_LAST, 32'(model.last_record));
    endtask

    // ECC_LAST RECORD
    // Uncorrectable words in two empty sets, one in each bank, give an error
    // at every read of their set.
    task test_last_record();
      answer_t answer;
      logic [31:0] previous;
      int first_set = 140;
      int second_set = ROWS + 230;
      logic [33:0] first_line = line(first_set, fresh_tag());
      logic [33:0] second_line = line(second_set, fresh_tag());
      ecc_last_t errors[$];
      int places[3] = '{0, 0, 0};
      int last_place = 2;

      if (model.live_ways(first_set) != 0 || model.live_ways(second_set) != 0)
        fail($sformatf("set %0d or set %0d is not empty before its uncorrectable word is written", first_set, second_set));
      for (int count = 0; count < 2; count++)
        isolated(line(first_set, fresh_tag()), READ_UNIQUE, 2'(count), answer);
      arm_injection(5, 44, 1'b1, 1'b0);
      isolated(first_line, READ_UNIQUE, 2'd2, answer, 1'b1);
      for (int count = 0; count < 6; count++)
        isolated(line(second_set, fresh_tag()), READ_UNIQUE, 2'(count), answer);
      arm_injection(19, 58, 1'b1, 1'b1);
      isolated(second_line, READ_UNIQUE, 2'd3, answer, 1'b1);
      errors.push_back(model.error_record(1'b1, 1'b0, first_set, 1));
      errors.push_back(model.error_record(1'b1, 1'b1, second_set - ROWS, 3));

      // clears keep kind, bank, row and pair
      clear_last(32'hffff_ffff);
      clear_last(32'h0);

      // overwritten
      isolated(first_line, LOOKUP, 2'd0, answer);
      expect_last(1'b1, 1'b0, first_set, 1);
      expect_register(ECC_LAST, 32'(model.last_record));
      isolated(second_line, LOOKUP, 2'd1, answer);
      expect_last(1'b1, 1'b1, second_set - ROWS, 3);
      isolated(first_line, LOOKUP, 2'd2, answer);
      expect_last(1'b1, 1'b0, first_set, 1);
      write_register(ECC_CORRECTED, 32'h0, previous);
      write_register(ECC_INJECT, 32'h0, previous);
      expect_register(ECC_LAST, 32'(model.last_record));
      clear_last($urandom);
      isolated(second_line, LOOKUP, 2'd3, answer);
      expect_last(1'b1, 1'b1, second_set - ROWS, 3);

      // An error in the clearing cycle. The two lookups are taken in
      // consecutive cycles by different banks, so their errors reach ECC_LAST
      // one cycle apart. The value that the clearing write returns places its
      // access cycle among them, and a return of the first error alone places
      // it exactly in the cycle of the second. The write is issued just after
      // a cfg_clk edge, so its access cycle keeps one distance from that edge
      // while the lookups move one cycle a step.
      for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
        int first_ticket;
        int second_ticket;
        int place;
        wait_quiet();
        clear_last();
        @(posedge port.cfg_clk);
        fork
          begin
            #0.1;
            write_register(ECC_LAST, 32'h0, previous);
          end
          begin
            repeat (offset) @(negedge port.clk);
            first_ticket = send(first_line, LOOKUP, 2'd0);
            second_ticket = send(second_line, LOOKUP, 2'd1);
          end
        join
        wait_quiet();
        if (tickets[second_ticket].accepted != tickets[first_ticket].accepted + 1
            || tickets[second_ticket].answered != tickets[first_ticket].answered + 1)
          fail($sformatf("the two lookups were taken at cycles %0d and %0d and answered at cycles %0d and %0d, expected one cycle apart",
                         tickets[first_ticket].accepted, tickets[second_ticket].accepted,
                         tickets[first_ticket].answered, tickets[second_ticket].answered));
        place = model.clear_place(previous, errors);
        if (place < 0) begin
          fail($sformatf("clearing write to ECC_LAST at offset %0d returned %h, which neither error before it explains",
                         offset, previous));
          read_register(ECC_LAST, previous);
          model.last_record = previous;
          continue;
        end
        if (place > last_place)
          fail($sformatf("the clear at offset %0d came after %0d errors, at the offset before after %0d", offset, place,
                         last_place));
        last_place = place;
        places[place]++;
        model.clear_among(place, errors);
        expect_register(ECC_LAST, 32'(model.last_record));
      end
      $display("NOTE ECC_LAST clears with 0, 1 and 2 of the errors before them: %0d, %0d and %0d", places[0],
               places[1], places[2]);
      if (places[0] == 0 || places[1] == 0 || places[2] == 0)
        fail($sformatf("the clear sweep placed %0d, %0d and %0d clears after 0, 1 and 2 errors, and none of them may be 0",
                       places[0], places[1], places[2]));
      expect_register(ECC_UNCORRECTABLE, model.expected_uncorrectable());
      settle();
    endtask

    // HAZARDS AND ORDERING
    task test_hazards();
      answer_t answer;
      int tickets_start;
      int misses;
      start_run();

      // back-invalidations of lines whose fills are still on the way, chosen by a miss
      model.fill_delay = FILL_DELAY;
      begin
        int set = 16 + $urandom_range(ROWS - 17, 0);
        int first = tickets.size();
        int transfers_before = transfers;
        int victim_ticket = -1;
        for (int way = 0; way <= WAYS; way++)
          void'(send(line(set, fresh_tag()), READ_SHARED, way == WAYS ? 2'd1 : 2'd0));
        wait_quiet();
        for (int way = 0; way < WAYS; way++)
          if (tickets[first + way].request.addr == last_transfer)
            victim_ticket = first + way;
        if (transfers != transfers_before + 1 || victim_ticket < 0)
          fail($sformatf("%0d back-invalidations after a miss into a full set, expected one of its lines",
                         transfers - transfers_before));
        else
          check_after_fill(tickets[victim_ticket].request.addr, tickets[victim_ticket].answered);
      end

      // and by a drain step
      begin
        int row = 2;
        int first = tickets.size();
        for (int bank = 0; bank < 2; bank++)
          for (int way = 0; way < WAYS; way++)
            void'(send(line(bank * ROWS + row, fresh_tag()), READ_SHARED, 2'd0));
        wait_answer(first + 2 * WAYS - 1);
        drain_pair(PAIRS - 1);
        wait_quiet();
        for (int bank = 0; bank < 2; bank++)
          for (int way = WAYS - 2; way < WAYS; way++)
            check_after_fill(tickets[first + bank * WAYS + way].request.addr,
                             tickets[first + bank * WAYS + way].answered);
        enable_pair(PAIRS - 1);
      end
      settle();
      model.fill_delay = 0;

      ready_mode = READY_RANDOM;
      ready_percent = 80;

      // one line, back to back
      // A cluster never evicts a line that it still waits for, so the evicts follow a quiet point.
      for (int round = 0; round < 16; round++) begin
        logic [33:0] addr = line($urandom_range(SETS - 1, 0), fresh_tag());
        void'(send(addr, READ_SHARED, 2'd0));
        void'(send(addr, READ_SHARED, 2'd1));
        void'(send(addr, READ_UNIQUE, 2'd2));
        void'(send(addr, LOOKUP, 2'd3));
        void'(send(addr, READ_SHARED, 2'd3));
        void'(send(addr, LOOKUP, 2'd0));
        wait_quiet();
        void'(send(addr, EVICT, 2'd3));
        void'(send(addr, EVICT, 2'd1));
        void'(send(addr, EVICT, 2'd2));
        void'(send(addr, READ_UNIQUE, 2'd0));
        void'(send(addr, LOOKUP, 2'd2));
        void'(send(addr, READ_SHARED, 2'd1));
      end
      settle();

      // one set, back to back
      for (int round = 0; round < 16; round++) begin
        int set = $urandom_range(SETS - 1, 0);
        logic [33:0] lines[6];
        foreach (lines[i]) begin
          lines[i] = line(set, fresh_tag());
          void'(send(lines[i], READ_UNIQUE, 2'(i)));
        end
        wait_quiet();
        foreach (lines[i])
          void'(send(lines[i], i % 2 ? LOOKUP : READ_SHARED, 2'(i + 1)));
        wait_quiet();
        foreach (lines[i])
          void'(send(lines[i], EVICT, 2'(i)));
      end
      settle();

      // a request to the victim line waits for the acknowledge, once for every
      // table entry in each bank
      ack_low = 24;
      ack_high = 24;
      ready_mode = READY_ALWAYS;
      for (int bank = 0; bank < 2; bank++) begin
        int set = bank * ROWS + $urandom_range(ROWS - 1, 0);
        logic [33:0] lines[WAYS];
        while (model.live_ways(set) != 0)
          set = bank * ROWS + $urandom_range(ROWS - 1, 0);
        foreach (lines[i]) begin
          lines[i] = line(set, fresh_tag());
          void'(send(lines[i], READ_UNIQUE, 2'(i)));
        end
        wait_quiet();
        for (int round = 0; round < TABLE_DEPTH; round++) begin
          logic [33:0] newcomer = line(set, fresh_tag());
          void'(send(newcomer, READ_UNIQUE, 2'd0));
          tickets_start = tickets.size();
          foreach (lines[i])
            void'(send(lines[i], LOOKUP, 2'd1));
          wait_quiet();
          misses = 0;
          for (int ticket = tickets_start; ticket < tickets.size(); ticket++)
            if (!tickets[ticket].answer.hit) begin
              misses++;
              lines[ticket - tickets_start] = newcomer;
            end
          if (misses != 1)
            fail($sformatf("%0d of the lookups right after a victim was chosen missed, expected exactly one", misses));
        end
      end
      settle();

      // a read of a back-invalidated line waits in the queue, and the acknowledge does not wait for it
      for (int bank = 0; bank < 2; bank++) begin
        int set = empty_set(bank, ROWS);
        for (int way = 0; way < WAYS; way++)
          void'(send(line(set, fresh_tag()), READ_UNIQUE, 2'd0));
        wait_quiet();
        for (int round = 0; round < 4; round++) begin
          int transfers_before = transfers;
          int reread;
          int sent;
          int acknowledged;
          logic [33:0] victim;
          void'(send(line(set, fresh_tag()), READ_UNIQUE, 2'd0));
          wait_transfer(transfers_before);
          victim = last_transfer;
          reread = send(victim, READ_SHARED, 2'd2);
          wait_answer(reread);
          model.invalidation_cycles(victim, sent, acknowledged);
          if (acknowledged < 0 || tickets[reread].accepted >= acknowledged || tickets[reread].answered <= acknowledged
              || tickets[reread].answer.hit)
            fail($sformatf("read of the back-invalidated %h taken at cycle %0d and answered at cycle %0d with %s, acknowledge at cycle %0d",
                           victim, tickets[reread].accepted, tickets[reread].answered,
                           answer_text(tickets[reread].answer), acknowledged));
          wait_quiet();
        end
      end
      settle();
      held_line_heads();
      ack_low = 4;
      ack_high = 24;

      // held set in bank 0 while bank 1 streams
      ready_mode = READY_RANDOM;
      for (int round = 0; round < 12; round++) begin
        int held = $urandom_range(ROWS - 1, 0);
        void'(send(line(held, fresh_tag()), READ_UNIQUE, 2'd1));
        void'(send(line(held, fresh_tag()), LOOKUP, 2'd2));
        void'(send(line(held, fresh_tag()), READ_SHARED, 2'd3));
        for (int count = 0; count < 10; count++) begin
          void'(send(line($urandom_range(ROWS - 1, 0), fresh_tag()), count % 3 ? LOOKUP : READ_SHARED, 2'd0));
          void'(send(line(ROWS + $urandom_range(ROWS - 1, 0), fresh_tag()), count % 2 ? LOOKUP : READ_UNIQUE, 2'd1));
        end
      end
      settle();

      // back-invalidation after the granting response
      // Chains of same-set lookups stall both banks, so both then answer every cycle
      // and the response FIFO still holds the grants when the victim is chosen.
      ready_mode = READY_ALWAYS;
      choose_hot(6, 0);
      fill_sets(WAYS, 1'b0);
      settle();
      for (int round = 0; round < 24; round++) begin
        int set = hot[round % hot.size()];
        int held0 = $urandom_range(ROWS - 1, 0);
        int held1 = ROWS + $urandom_range(ROWS - 1, 0);
        while (held0 == set)
          held0 = $urandom_range(ROWS - 1, 0);
        for (int link = 0; link < 4; link++) begin
          void'(send(line(held0, fresh_tag()), link == 0 ? READ_UNIQUE : LOOKUP, 2'd0));
          void'(send(line(held1, fresh_tag()), link == 0 ? READ_UNIQUE : LOOKUP, 2'd0));
        end
        for (int count = 0; count < 7; count++) begin
          void'(send(line(interleaved(2 * count + 2 * round), fresh_tag()), LOOKUP, 2'd1));
          void'(send(line(interleaved(2 * count + 2 * round + 1), fresh_tag()), LOOKUP, 2'd1));
        end
        void'(send(line(set, pool_tag($urandom_range(WAYS - 1, 0))), READ_SHARED, 2'd3));
        void'(send(line(set, fresh_tag()), READ_UNIQUE, 2'd0));
        for (int count = 0; count < 4; count++)
          void'(send(line(ROWS + $urandom_range(ROWS - 1, 0), fresh_tag()), LOOKUP, 2'd2));
        wait_quiet();
      end
      settle();

      // requests meeting drain steps and an initialization walk
      choose_hot(64);
      fill_sets(5, 1'b0);
      settle();
      pool_size = 8;
      stream = STREAM_MIXED;
      repeat (100) @(negedge port.clk);
      drain_pair(1);
      stream = STREAM_MIXED;
      repeat (100) @(negedge port.clk);
      enable_pair(1);
      stream = STREAM_MIXED;
      repeat (200) @(negedge port.clk);
      settle();
    endtask

    // A lookup of a line that is in the back-invalidation table reaches its
    // queue head after the line entered the table, and must wait there for the
    // acknowledge. The ring's first index after a reset is not specified, so
    // each bank and placement takes TABLE_DEPTH victims in a row, one of them
    // in every entry.
    task held_line_heads();
      string places[3] = '{"into an empty queue", "behind a lookup that issues at once",
                           "behind a lookup that waits for its row"};
      ack_low = HELD_ACK;
      ack_high = HELD_ACK;
      ready_mode = READY_ALWAYS;
      for (int bank = 0; bank < 2; bank++)
        for (int place = HEAD_EMPTY; place <= HEAD_BEHIND; place++) begin
          int set = empty_set(bank, ROWS);
          int other = empty_set(bank, ROWS);
          int errors = model.errors;
          logic [33:0] lines[WAYS];
          while (other == set)
            other = empty_set(bank, ROWS);

          // full set
          foreach (lines[i]) begin
            lines[i] = line(set, fresh_tag());
            void'(send(lines[i], READ_UNIQUE, 2'(i)));
          end
          wait_quiet();

          for (int round = 0; round < TABLE_DEPTH; round++) begin
            int transfers_before = transfers;
            logic [33:0] newcomer = line(set, fresh_tag());
            logic [33:0] victim;
            int way = -1;
            int held;
            int sent;
            int acknowledged;

            // victim into the table
            void'(send(newcomer, READ_UNIQUE, 2'd0));
            wait_transfer(transfers_before);
            victim = last_transfer;
            foreach (lines[i])
              if (lines[i] == victim)
                way = i;
            if (transfers != transfers_before + 1 || way < 0) begin
              fail($sformatf("a miss into full set %0d gave %0d back-invalidations, the first of %h, not one of the set's lines",
                             set, transfers - transfers_before, victim));
              wait_quiet();
              break;
            end
            lines[way] = newcomer;

            // lookup of the held line, placed in its queue
            case (place)
              HEAD_ADVANCING:
                void'(send(line(other, fresh_tag()), LOOKUP, 2'd1));
              HEAD_BEHIND: begin
                void'(send(lines[(way + 1) % WAYS], LOOKUP, 2'd1));
                void'(send(lines[(way + 2) % WAYS], LOOKUP, 2'd1));
              end
              default: ;
            endcase
            held = send(victim, LOOKUP, 2'd2);
            wait_answer(held);
            model.invalidation_cycles(victim, sent, acknowledged);

            // The head may issue at the acknowledge's own edge at the earliest.
            if (acknowledged < 0 || tickets[held].answered < acknowledged + 5 || tickets[held].answer.hit)
              fail($sformatf("bank %0d, round %0d, %s: lookup of the held %h taken at cycle %0d and answered at cycle %0d with %s, transfer at cycle %0d, acknowledge at %0d",
                             bank, round, places[place], victim, tickets[held].accepted, tickets[held].answered,
                             answer_text(tickets[held].answer), sent, acknowledged));
            else if (tickets[held].accepted + HEAD_REACH >= acknowledged)
              fail($sformatf("bank %0d, round %0d, %s: lookup of the held %h taken at cycle %0d, too close to the acknowledge at cycle %0d to show a wait",
                             bank, round, places[place], victim, tickets[held].accepted, acknowledged));
            wait_quiet();
          end
          settle();
          $display("NOTE held lines at the head of bank %0d, %s: %0d victims, %0d errors", bank, places[place],
                   TABLE_DEPTH, model.errors - errors);
        end
    endtask

    function int empty_set(int bank, int rows);
      for (int tries = 0; tries < 1000; tries++) begin
        int set = bank * ROWS + $urandom_range(rows - 1, 0);
        if (model.live_ways(set) == 0)
          return set;
      end
      fail("no empty set found");
      return bank * ROWS;
    endfunction

    task wait_transfer(int transfers_before);
      int waited = 0;
      while (transfers == transfers_before) begin
        @(negedge port.clk);
        if (++waited > 2000) begin
          fail("no back-invalidation came within 2000 cycles of a miss into a full set");
          finish_run();
        end
      end
    endtask

    // The home node held the acknowledge for the fill, and the fill came after the transfer
    function void check_after_fill(logic [33:0] addr, int answered);
      int sent;
      int acknowledged;
      model.invalidation_cycles(addr, sent, acknowledged);
      if (sent < 0 || sent >= answered + FILL_DELAY || acknowledged <= answered + FILL_DELAY)
        fail($sformatf("%h filled at cycle %0d: back-invalidation taken at cycle %0d and acknowledged at cycle %0d",
                       addr, answered + FILL_DELAY, sent, acknowledged));
    endfunction

    // BACK-PRESSURE AND STARVATION
    task test_backpressure();
      int answered_before;
      int first;
      int low_cycles;
      int finished;
      int bank0[$];
      logic [33:0] held_line;
      int held_cluster = 0;
      int held_read;
      start_run();
      choose_hot(64);
      fill_sets(WAYS, 1'b0);
      settle();
      foreach (hot[i])
        if (hot[i] < ROWS)
          bank0.push_back(hot[i]);

      // table full with binv_ready low, then released
      ready_mode = READY_HELD;
      first = tickets.size();
      for (int count = 0; count < TABLE_DEPTH; count++)
        void'(send(line(bank0[count % bank0.size()], fresh_tag()), READ_UNIQUE, 2'(count)));
      wait_directed();
      for (int ticket = first; ticket < tickets.size(); ticket++)
        wait_answer(ticket, 2000);
      first = tickets.size();
      // Lines that cannot be in the table are used, because its contents are not known yet.
      void'(send(line(ROWS + 3, fresh_tag()), LOOKUP, 2'd0));
      void'(send(line(hot[0], fresh_tag()), LOOKUP, 2'd1));
      void'(send(line(hot[1], fresh_tag()), EVICT, 2'd2));
      void'(send(line(ROWS + 9, fresh_tag()), EVICT, 2'd3));
      for (int ticket = first; ticket < tickets.size(); ticket++)
        wait_answer(ticket, 2000);
      first = tickets.size();
      void'(send(line(bank0[0], fresh_tag()), READ_SHARED, 2'd1));
      repeat (200) @(negedge port.clk);
      if (tickets[first].answered >= 0)
        fail("a read was answered with the back-invalidation table full");

      // a read of the line that the held channel offers
      if (seen.binv_valid !== 1'b1)
        fail("binv_valid is low with the table full");
      held_line = seen.binv_addr;
      for (int cluster = 3; cluster >= 0; cluster--)
        if (!seen.binv_mask[cluster])
          held_cluster = cluster;
      held_read = send(held_line, READ_SHARED, 2'(held_cluster));

      // requests to the lines that the held victims came from
      for (int index = 0; index < WAYS; index++) begin
        void'(send(line(bank0[0], pool_tag(index)), LOOKUP, 2'd0));
        void'(send(line(bank0[1], pool_tag(index)), LOOKUP, 2'd0));
      end
      for (int count = 0; count < 40; count++)
        void'(send(line(hot[count % hot.size()], fresh_tag()), READ_UNIQUE, 2'(count)));
      low_cycles = 0;
      for (int count = 0; count < 400; count++) begin
        @(negedge port.clk);
        low_cycles += !seen.req_ready;
      end
      if (low_cycles < 300)
        fail($sformatf("req_ready was low for only %0d of 400 cycles with the table full and binv_ready low", low_cycles));
      answered_before = answered_total;
      repeat (50) @(negedge port.clk);
      if (answered_total != answered_before)
        fail("responses kept coming with the table full and binv_ready low");
      if (tickets[held_read].accepted < 0)
        fail($sformatf("the read of %h, the line offered on the held channel, was never taken", held_line));
      ready_mode = READY_ALWAYS;
      wait_answer(held_read);
      if (model.acknowledged_at(held_line) < 0 || tickets[held_read].answered <= model.acknowledged_at(held_line))
        fail($sformatf("the read of %h was answered at cycle %0d, before the acknowledge of its back-invalidation (cycle %0d)",
                       held_line, tickets[held_read].answered, model.acknowledged_at(held_line)));
      settle();

      // drain of a full filter with the table full and acknowledges four cycles apart
      hot.delete();
      fill_sets(WAYS, 1'b1);
      settle();
      stream = STREAM_MISSES;
      ready_mode = READY_HELD;
      repeat (300) @(negedge port.clk);
      ready_mode = READY_PACED;
      ready_period = 4;
      ack_high = 4;
      drain_pair_measured(2, finished, last_rate, 20000, STEP_BOUND);
      $display("NOTE drain under starving misses took %0d cycles at %0.3f requests a cycle, longest step gap %0d cycles",
               finished - walk_raised, last_rate, longest_step);
      if (finished - walk_raised > 20000)
        fail($sformatf("the starved drain took %0d cycles", finished - walk_raised));
      stream = STREAM_OFF;
      ready_mode = READY_ALWAYS;
      settle();
      ack_high = 24;
      enable_pair(2);
      choose_hot(64);
      foreach (hot[i])
        void'(send(line(hot[i], fresh_tag()), READ_UNIQUE, 2'd3));
      settle();
    endtask

    // CLK-DOMAIN RESET
    task test_reset_clk();
      logic [31:0] value;
      logic [31:0] previous;
      logic [33:0] remembered[$];
      answer_t answer;
      int bad_set = ROWS + 77;
      start_run();

      drain_pair(PAIRS - 1);
      choose_hot(64);
      fill_sets(WAYS - 4, 1'b0);
      settle();
      foreach (model.holders[addr])
        remembered.push_back(addr);

      // mid-traffic and mid-read
      ready_mode = READY_RANDOM;
      pool_size = 12;
      stream = STREAM_MIXED;
      repeat (300) @(negedge port.clk);
      ready_mode = READY_HELD;
      for (int count = 0; count < 200 && !(seen.binv_valid && seen.req_ready); count++)
        @(negedge port.clk);
      access_done = 1'b0;
      fork
        begin
          read_register(WAY_ENABLE, caught);
          access_done = 1'b1;
        end
      join_none
      while (register_drive.cfg_req !== 1'b1)
        @(negedge port.cfg_clk);
      #0.4;
      ready_mode = READY_RANDOM;
      clk_reset(12);
      while (!access_done)
        @(negedge port.cfg_clk);
      value = caught;
      if (value !== 32'(ALL_PAIRS))
        fail($sformatf("the read of WAY_ENABLE caught by the reset returned %h, the value after the reset is %h", value,
                       32'(ALL_PAIRS)));
      repeat (100) @(negedge port.clk);
      settle();
      check_reset_registers();

      // every line is forgotten
      foreach (remembered[i])
        void'(send(remembered[i], LOOKUP, 2'(i)));
      settle();

      // a write caught by the reset is performed after it
      stream = STREAM_MIXED;
      repeat (200) @(negedge port.clk);
      access_done = 1'b0;
      fork
        begin
          write_register(ECC_INJECT, inject_word(21, 33, 1'b1, 1'b0, 1'b0), caught);
          access_done = 1'b1;
        end
      join_none
      while (register_drive.cfg_req !== 1'b1)
        @(negedge port.cfg_clk);
      #0.4;
      clk_reset(5);
      while (!access_done)
        @(negedge port.cfg_clk);
      stream = STREAM_OFF;
      settle();
      expect_register(ECC_INJECT, inject_word(21, 33, 1'b1, 1'b0, 1'b0));
      write_register(ECC_INJECT, 32'h0, previous);

      // reset after a failed and a clean drain
      for (int count = 0; count < WAYS - 2; count++)
        isolated(line(bad_set, fresh_tag()), READ_UNIQUE, $urandom_range(3, 0), answer);
      arm_injection(2, 50, 1'b1, 1'b1);
      isolated(line(bad_set, fresh_tag()), READ_UNIQUE, 2'd1, answer, 1'b1);
      isolated(line(bad_set, fresh_tag()), LOOKUP, 2'd1, answer);
      drain_pair(PAIRS - 1);
      drain_pair(PAIRS - 2);
      settle();
      expect_last(1'b1, 1'b1, bad_set - ROWS, PAIRS - 1, 3);
      @(negedge port.clk);
      #0.3;
      clk_reset(8, 1'b1);
      expect_register(ECC_LAST, 32'h0);
      isolated(line(bad_set, fresh_tag()), LOOKUP, 2'd1, answer);
      if (answer != 0)
        fail($sformatf("the set that held an uncorrectable word answers %s after the reset", answer_text(answer)));
      hot.delete();
      fill_sets(WAYS, 1'b1);
      settle();
      for (int index = 2 * (PAIRS - 2); index < WAYS; index++)
        for (int set = 0; set < SETS; set++)
          void'(send(line(interleaved(set), pool_tag(index)), LOOKUP, 2'd0));
      settle();
    endtask

    // REGISTER PORT ACROSS A CLK-DOMAIN RESET
    // One access raised at a cfg_clk edge on an idle slice, with rst_n asserted
    // offset ns after cfg_req rose. Place tells when cfg_ack rose: 0 before
    // rst_n fell, 1 while it was low, 2 after its release.
    task caught_access(input logic write, input logic [3:0] address, input logic [31:0] data, input real offset,
                       output logic [31:0] value, output int place, output string timing);
      realtime raised;
      settle();
      @(negedge port.cfg_clk);
      access_done = 1'b0;
      fork
        begin
          cfg_access(write, address, data, caught);
          access_done = 1'b1;
        end
      join_none
      @(posedge port.cfg_clk);
      raised = $realtime;
      #(offset);
      clk_reset(RESET_HOLD, 1'b0, 1'b0);
      while (!access_done) begin
        @(negedge port.cfg_clk);
        if (!access_done && cycle - reset_release > CAUGHT_ANSWER_LIMIT) begin
          fail($sformatf("the access to word %0d caught by rst_n %0.2f ns after cfg_req was not answered within %0d cycles of the release",
                         address, offset, CAUGHT_ANSWER_LIMIT));
          finish_run();
        end
      end
      if (cfg_raised_at != raised)
        fail($sformatf("cfg_req rose at %0.3f ns, not at the cfg_clk edge at %0.3f ns", cfg_raised_at, raised));
      value = caught;
      if (cfg_ack_rose_at < reset_fell_at)
        place = 0;
      else if (cfg_ack_rose_at < reset_rose_at)
        place = 1;
      else
        place = 2;
      if (place == 0 && cfg_acked_at > reset_fell_at)
        held_answers++;
      timing = $sformatf("cfg_req rose at %0.3f ns, rst_n fell at %0.3f ns and rose at %0.3f ns, cfg_ack rose at %0.3f ns and was seen at %0.3f ns",
                         cfg_raised_at, reset_fell_at, reset_rose_at, cfg_ack_rose_at, cfg_acked_at);
      timing = $sformatf("%s (cycle %0d), req_ready rose at cycle %0d", timing, cfg_acked, first_ready);
      if (place == 2) begin
        if (acked_edge < earliest_answer)
          earliest_answer = acked_edge;
        if (acked_edge > latest_answer)
          latest_answer = acked_edge;
        if (acked_edge <= RELEASE_EDGES || acked_edge > ANSWER_EDGES)
          fail($sformatf("the access to word %0d caught by rst_n %0.2f ns after cfg_req was seen answered at cfg_clk edge %0d after the release, outside edges %0d to %0d: %s",
                         address, offset, acked_edge, RELEASE_EDGES + 1, ANSWER_EDGES, timing));
      end
    endtask

    function void sweep_summary(string sweep, int places[3], int failed, int edges);
      $display("NOTE reset sweep of %s: %0d points at 0 to %0.2f ns after cfg_req, cfg_ack rose %0d times after the release, %0d while rst_n was low and %0d before it fell (%0d of them seen while it was low), %0d failed, %0d cfg_clk edges checked with rst_n low, answers seen at cfg_clk edges %0d to %0d after the release",
               sweep, RESET_POINTS, (RESET_POINTS - 1) * RESET_STEP, places[2], places[1], places[0], held_answers,
               failed, reset_edges - edges, earliest_answer, latest_answer);
      if (places[1] + places[2] == 0)
        fail($sformatf("the reset sweep of %s caught no access", sweep));
      if (reset_edges == edges)
        fail($sformatf("the reset sweep of %s checked cfg_ack at no cfg_clk edge with rst_n low", sweep));
    endfunction

    task sweep_writes();
      string sweep = "ECC_INJECT writes";
      int places[3] = '{0, 0, 0};
      int failed = 0;
      int edges = reset_edges;
      earliest_answer = NEVER;
      latest_answer = 0;
      held_answers = 0;
      for (int point = 0; point < RESET_POINTS; point++) begin
        real offset;
        int errors;
        int place;
        string timing;
        logic [31:0] previous;
        logic [31:0] value;
        logic [31:0] expected;
        offset = point * RESET_STEP;
        errors = model.errors;
        caught_access(1'b1, ECC_INJECT, SWEEP_INJECT, offset, previous, place, timing);
        places[place]++;
        if (previous !== 32'h0)
          fail($sformatf("ECC_INJECT write caught by rst_n %0.2f ns after cfg_req returned %h, expected 0", offset,
                         previous));

        // performed after the reset
        expected = place == 2 ? SWEEP_INJECT : 32'h0;
        settle();
        read_register(ECC_INJECT, value);
        if (value !== expected)
          fail($sformatf("ECC_INJECT reads %h after a write caught by rst_n %0.2f ns after cfg_req, expected %h", value,
                         offset, expected));
        write_register(ECC_INJECT, 32'h0, previous);
        if (model.errors != errors) begin
          failed++;
          $display("NOTE %s, rst_n %0.2f ns after cfg_req: %s", sweep, offset, timing);
        end
      end
      sweep_summary(sweep, places, failed, edges);
    endtask

    // WAY_ENABLE differs from its reset value, with one pair drained
    task sweep_reads();
      string sweep = "WAY_ENABLE reads";
      int places[3] = '{0, 0, 0};
      int failed = 0;
      int edges = reset_edges;
      earliest_answer = NEVER;
      latest_answer = 0;
      held_answers = 0;
      for (int point = 0; point < RESET_POINTS; point++) begin
        real offset;
        int errors;
        int place;
        string timing;
        logic [31:0] drained;
        logic [31:0] value;
        logic [31:0] expected;
        offset = point * RESET_STEP;
        errors = model.errors;
        drain_pair(point % PAIRS);
        drained = 32'(enables);
        caught_access(1'b0, WAY_ENABLE, 32'h0, offset, value, place, timing);
        places[place]++;
        expected = place == 2 ? 32'(ALL_PAIRS) : drained;
        if (value !== expected)
          fail($sformatf("WAY_ENABLE read caught by rst_n %0.2f ns after cfg_req returned %h, expected %h", offset,
                         value, expected));
        if (model.errors != errors) begin
          failed++;
          $display("NOTE %s, rst_n %0.2f ns after cfg_req: %s", sweep, offset, timing);
        end
      end
      sweep_summary(sweep, places, failed, edges);
    endtask

    // A caught write is answered in the initialization walk after the reset, so
    // it lands there and is rejected.
    task sweep_enable_writes();
      string sweep = "WAY_ENABLE writes";
      int places[3] = '{0, 0, 0};
      int failed = 0;
      int edges = reset_edges;
      earliest_answer = NEVER;
      latest_answer = 0;
      held_answers = 0;
      for (int point = 0; point < RESET_POINTS; point++) begin
        real offset;
        int errors;
        int place;
        string timing;
        logic [31:0] previous;
        status_t status;
        offset = point * RESET_STEP;
        errors = model.errors;
        caught_access(1'b1, WAY_ENABLE, 32'(ALL_PAIRS & ~(PAIRS'(1) << (point % PAIRS))), offset, previous, place,
                      timing);
        places[place]++;
        if (previous !== 32'(ALL_PAIRS))
          fail($sformatf("WAY_ENABLE write caught by rst_n %0.2f ns after cfg_req returned %h, expected %h", offset,
                         previous, 32'(ALL_PAIRS)));
        if (place != 0) begin
          if (cfg_acked >= first_ready)
            fail($sformatf("WAY_ENABLE write caught by rst_n %0.2f ns after cfg_req was answered at cycle %0d, after the walk ended at cycle %0d",
                           offset, cfg_acked, first_ready));
          rejected_expected = 1'b1;
        end
        read_status(status);
        expect_register(WAY_ENABLE, 32'(ALL_PAIRS));
        if (model.errors != errors) begin
          failed++;
          $display("NOTE %s, rst_n %0.2f ns after cfg_req: %s", sweep, offset, timing);
        end
      end
      sweep_summary(sweep, places, failed, edges);
    endtask

    // SLOW REQUESTER ACROSS A CLK-DOMAIN RESET
    // The requester keeps cfg_req high for HOLD_EDGES cfg_clk edges after it saw
    // cfg_ack, and rst_n falls delay ns after that edge. The access must not be
    // answered again, and it ends once cfg_req falls.
    task held_access(input logic write, input logic [3:0] address, input logic [31:0] data, input real delay,
                     output logic [31:0] value, output int spare);
      int waited = 0;
      settle();
      cfg_hold = HOLD_EDGES;
      access_done = 1'b0;
      fork
        begin
          cfg_access(write, address, data, caught);
          access_done = 1'b1;
        end
      join_none
      do begin
        @(posedge port.cfg_clk);
        #0.01;
        waited++;
        if (waited > 4000) begin
          fail($sformatf("the held access to word %0d was never acknowledged", address));
          finish_run();
        end
      end while (register_phase != 3);
      #(delay - 0.01);
      if (register_phase != 3 || seen.cfg_ack !== 1'b1)
        fail($sformatf("cfg_ack is %b %0.2f ns into the hold of cfg_req for word %0d, before any reset", seen.cfg_ack,
                       delay, address));
      clk_reset(RESET_HOLD, 1'b0, 1'b0);
      while (!access_done)
        @(negedge port.cfg_clk);
      cfg_hold = 0;
      if (seen.cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack is high after the held access to word %0d ended", address));
      value = caught;
      spare = dropped_edge;
    endtask

    task sweep_held(input logic write);
      real delays[HOLD_POINTS] = '{0.4, 4.6, 13.3, 31.7, 96.2, 191.4};
      string sweep = write ? "held ECC_INJECT writes" : "held WAY_ENABLE reads";
      int released = 0;
      for (int point = 0; point < HOLD_POINTS; point++) begin
        int spare;
        logic [31:0] expected;
        logic [31:0] value;
        logic [31:0] after;
        if (write) begin
          expected = 32'h0;
          held_access(1'b1, ECC_INJECT, HOLD_INJECT, delays[point], value, spare);
        end else begin
          drain_pair(point % PAIRS);
          expected = 32'(enables);
          held_access(1'b0, WAY_ENABLE, 32'h0, delays[point], value, spare);
        end
        if (value !== expected)
          fail($sformatf("the %s with rst_n %0.1f ns into the hold returned %h, expected %h", sweep, delays[point],
                         value, expected));
        if (spare > RELEASE_EDGES)
          released++;

        // next access
        if (write) begin
          read_register(ECC_INJECT, after);
          if (after !== HOLD_INJECT && after !== 32'h0)
            fail($sformatf("ECC_INJECT reads %h after a held write caught by rst_n %0.1f ns into the hold", after,
                           delays[point]));
          write_register(ECC_INJECT, 32'h0, value);
          if (value !== after)
            fail($sformatf("the ECC_INJECT write after a held write returned %h, it read %h", value, after));
        end else
          expect_register(WAY_ENABLE, 32'(ALL_PAIRS));
      end
      $display("NOTE %s: %0d points, %0d with rst_n released at least %0d cfg_clk edges before cfg_req fell", sweep,
               HOLD_POINTS, released, RELEASE_EDGES + 1);
      if (released == 0)
        fail($sformatf("no %s point released rst_n while cfg_req was still held", sweep));
    endtask

    task test_reset_port();
      start_run();
      sweep_writes();
      sweep_reads();
      sweep_enable_writes();
      sweep_held(1'b1);
      sweep_held(1'b0);
    endtask

    // REQUESTER INPUT PATH ACROSS A CLK-DOMAIN RESET
    // rst_n falls offset ns after the edge at which the first access's cfg_ack
    // rose. The access behind it is raised at the edge at which the requester
    // takes cfg_ack low. The first access is answered before the reset, which
    // undoes a write, and the one behind it is answered after the reset.
    task path_point(input real offset, input bit first_write, input int behind, output string timing);
      int accesses = behind == BEHIND_NONE ? 1 : 2;
      int late = 0;
      int waited = 0;
      logic [31:0] previous;
      logic [31:0] expected[2];
      settle();
      write_register(ECC_INJECT, PATH_PRESET, previous);

      // first access and the one behind it
      @(negedge port.cfg_clk);
      rise_log.delete();
      answer_log.delete();
      answer_rose.delete();
      keep_log = 1'b1;
      command_write = first_write;
      command_address = first_write ? ECC_INJECT : WAY_ENABLE;
      command_data = first_write ? PATH_WRITE : 32'h0;
      expected[0] = first_write ? PATH_PRESET : 32'(ALL_PAIRS);
      queued_write = behind == BEHIND_WRITE;
      queued_address = first_write && behind == BEHIND_READ ? WAY_ENABLE : ECC_INJECT;
      queued_data = behind == BEHIND_WRITE ? PATH_BEHIND : 32'h0;
      expected[1] = queued_address == WAY_ENABLE ? 32'(ALL_PAIRS) : 32'h0;
      command_queued = behind != BEHIND_NONE;
      command_done = 1'b0;
      command_pending = 1'b1;
      do begin
        @(posedge port.cfg_clk);
        #0.001;
        if (++waited > 40) begin
          fail($sformatf("no cfg_ack for the access to word %0d", command_address));
          finish_run();
        end
      end while (rise_log.size() == 0);
      #(rise_log[0] + offset - $realtime);
      clk_reset(PATH_HOLD, 1'b0, 1'b0);

      // A port that lost track of the handshake is cleared with a cfg-domain
      // reset, so that the remaining points still run.
      waited = 0;
      while (answer_log.size() < accesses || register_phase != 0 || command_pending) begin
        @(negedge port.cfg_clk);
        if (++waited > 200) begin
          fail($sformatf("%0d of %0d accesses completed their handshake", answer_log.size(), accesses));
          cfg_reset(3);
          break;
        end
      end
      repeat (2) @(negedge port.cfg_clk);
      keep_log = 1'b0;
      timing = $sformatf("cfg_ack rose at %0.3f ns, rst_n fell at %0.3f ns and rose at %0.3f ns", rise_log[0],
                         reset_fell_at, reset_rose_at);
      foreach (rise_log[i])
        if (rise_log[i] > reset_fell_at)
          late++;
      timing = $sformatf("%s, %0d later rises of cfg_ack", timing, late);

      // answers
      if (rise_log.size() != accesses)
        fail($sformatf("cfg_ack rose %0d times for %0d accesses", rise_log.size(), accesses));
      if (behind == BEHIND_NONE && late != 0)
        fail($sformatf("cfg_ack rose %0d times after the reset with no access waiting", late));
      foreach (answer_log[i])
        if (i < accesses && answer_log[i] !== expected[i])
          fail($sformatf("access %0d of %0d took %h, expected %h (cfg_ack taken rose at %0.3f ns)", i + 1, accesses,
                         answer_log[i], expected[i], answer_rose[i]));
      expect_register(ECC_INJECT, behind == BEHIND_WRITE ? PATH_BEHIND : 32'h0);
    endtask

    // A run that has already started begins the sweep with a clk-domain reset
    task test_reset_path(bit started = 1'b0);
      real paths[PATHS] = '{0.0, 1.0, 2.0, 2.5};
      string kinds[3] = '{"nothing", "read", "write"};
      int points = 0;
      int failed = 0;
      if (started) begin
        settle();
        clk_reset(RESET_HOLD, 1'b0, 1'b0);
        settle();
        check_reset_registers();
      end else
        start_run();
      for (int path = 0; path < PATHS; path++) begin
        cfg_path = paths[path];
        for (int first = 0; first < 2; first++)
          for (int behind = BEHIND_NONE; behind <= BEHIND_WRITE; behind++)
            for (int point = 0; point < PATH_OFFSETS; point++) begin
              real offset = (point + 0.5) * PATH_STEP;
              int errors = model.errors;
              string timing;
              path_point(offset, first[0], behind, timing);
              points++;
              if (model.errors != errors) begin
                failed++;
                $display("NOTE input path %0.1f ns, %s first, %s behind, rst_n %0.4f ns after the cfg_ack rise: %s",
                         paths[path], kinds[first + 1], kinds[behind], offset, timing);
              end
            end
      end
      cfg_path = 0;
      $display("NOTE input path sweep: %0d points, paths 0 to %0.1f ns, rst_n %0.3f to %0.3f ns after the cfg_ack rise, %0d failed",
               points, paths[PATHS - 1], 0.5 * PATH_STEP, (PATH_OFFSETS - 0.5) * PATH_STEP, failed);
    endtask

    // CFG-DOMAIN RESET
    task test_reset_cfg();
      logic [31:0] value;
      logic [31:0] previous;
      logic [31:0] written = inject_word(11, 22, 1'b1, 1'b1, 1'b0);
      int finished;
      start_run();
      choose_hot(64);
      fill_sets(6, 1'b0);
      settle();
      ready_mode = READY_RANDOM;
      stream = STREAM_MIXED;

      // mid-write
      access_done = 1'b0;
      fork
        begin
          write_register(ECC_INJECT, inject_word(11, 22, 1'b1, 1'b1, 1'b0), caught);
          access_done = 1'b1;
        end
      join_none
      while (register_drive.cfg_req !== 1'b1)
        @(negedge port.cfg_clk);
      repeat ($urandom_range(2, 0)) @(negedge port.cfg_clk);
      #1.3;
      cfg_reset(4);
      while (!access_done)
        @(negedge port.cfg_clk);
      read_register(ECC_INJECT, value);
      if (value != written && value != 0)
        fail($sformatf("ECC_INJECT reads %h after a write caught by cfg_rst_n", value));

      // with cfg_ack high
      access_done = 1'b0;
      fork
        begin
          read_register(WAY_ENABLE, caught);
          access_done = 1'b1;
        end
      join_none
      while (seen.cfg_ack !== 1'b1)
        @(negedge port.cfg_clk);
      #0.7;
      cfg_reset(3);
      while (!access_done)
        @(negedge port.cfg_clk);
      expect_register(WAY_ENABLE, 32'(ALL_PAIRS));

      // during a drain
      set_way_enable(ALL_PAIRS & ~PAIRS'(4));
      #3.1;
      cfg_reset(5);
      wait_walk(finished);
      expect_register(WAY_ENABLE, 32'(ALL_PAIRS & ~PAIRS'(4)));
      stream = STREAM_MIXED;
      repeat (300) @(negedge port.clk);
      enable_pair(2);
      settle();
    endtask

    // RANDOM MIX
    task test_random();
      int finished;
      start_run();
      choose_hot(48);
      pool_size = 16;
      ready_mode = READY_RANDOM;
      ready_percent = 75;
      stream = STREAM_MIXED;
      for (int phase = 0; phase < 10; phase++) begin
        int action = $urandom_range(5, 0);
        case (action)
          // Walks run under traffic spread over every set, because the order
          // of a step among many requests to one set cannot be seen at the ports.
          0: if ($countones(enables) > 2) begin
               int pair;
               int busy[$] = hot;
               do pair = $urandom_range(PAIRS - 1, 0); while (!enables[pair]);
               hot.delete();
               drain_pair(pair);
               hot = busy;
             end
          1: if (enables != ALL_PAIRS) begin
               int pair;
               int busy[$] = hot;
               do pair = $urandom_range(PAIRS - 1, 0); while (enables[pair]);
               hot.delete();
               enable_pair(pair);
               hot = busy;
             end
          2: begin
               ready_mode = READY_HELD;
               repeat (150) @(negedge port.clk);
               ready_mode = READY_RANDOM;
             end
          3: begin
               ready_mode = READY_PACED;
               ready_period = 4;
               repeat (300) @(negedge port.clk);
               ready_mode = READY_RANDOM;
             end
          4: begin
               int set = hot[$urandom_range(hot.size() - 1, 0)];
               for (int count = 0; count < 8; count++)
                 void'(send(line(set, pool_tag($urandom_range(pool_size - 1, 0))), LOOKUP, 2'(count)));
               expect_register(ECC_CORRECTED, 32'h0);
             end
          default: hot.push_back($urandom_range(SETS - 1, 0));
        endcase
        stream = STREAM_MIXED;
        repeat (400) @(negedge port.clk);
      end
      for (int pair = 0; pair < PAIRS; pair++)
        if (!enables[pair])
          enable_pair(pair);
      ready_mode = READY_RANDOM;
      settle();
      expect_register(ECC_UNCORRECTABLE, 32'h0);
    endtask

    // MAIN
    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      void'($urandom(seed));
      pool_base = $urandom_range(1000, 0);
      fresh_count = $urandom_range(1000, 0);
      for (int id = 0; id < 256; id++)
        id_ticket[id] = -1;
      if (test_name == "random")
        port.slice_id = $urandom_range(3, 0);
      model = new(port.slice_id);
      void'($value$plusargs("watch=%d", model.watched_set));
      void'($value$plusargs("errors=%d", model.error_limit));
      if (!hsiao_sound())
        fail("Hsiao columns are not the ones of the specification");
      case (test_name)
        "idle":         test_idle();
        "workload":     test_workload();
        "drain_idle":   test_drain_idle();
        "registers":    test_registers();
        "ecc":          test_ecc();
        "hazards":      test_hazards();
        "backpressure": test_backpressure();
        "reset_clk":    test_reset_clk();
        "reset_port":   begin
                          test_reset_port();
                          test_reset_path(1'b1);
                        end
        "reset_path":   test_reset_path();
        "reset_cfg":    test_reset_cfg();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      if (test_name != "ecc" && model.errors == 0)
        final_checks();
      $display("NOTE test %s seed %0d: %0d requests, %0d responses, %0d back-invalidations in %0d cycles", test_name,
               seed, accepted_total, answered_total, model.invalidated, cycle);
      $display("NOTE at most %0d orders of walk events were kept for one set (set %0d, cycle %0d)", model.widest,
               model.widest_set, model.widest_cycle);
      finish_run();
    endtask

  endclass

endpackage

module sf_slice_tb;
  import sf_slice_bench::*;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  real  clk_period = 1.111;
  real  clk_high = 0.555;
  real  clk_low = 0.556;

  wire         req_ready;
  wire         rsp_valid;
  wire         rsp_hit;
  wire  [3:0]  rsp_presence;
  wire         rsp_unique;
  wire  [7:0]  rsp_id;
  wire         binv_valid;
  wire  [33:0] binv_addr;
  wire  [3:0]  binv_mask;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [7:0]  scan_out;
  outputs_t    outputs;
  clk_inputs_t clk_inputs = '0;
  cfg_inputs_t cfg_inputs = '0;

  sf_bench_port port (
    .clk     (clk),
    .cfg_clk (cfg_clk)
  );

  sf_slice dut (
    .clk          (clk),
    .rst_n        (port.rst_n),
    .req_valid    (clk_inputs.req_valid),
    .req_ready    (req_ready),
    .req_addr     (clk_inputs.req_addr),
    .req_opcode   (clk_inputs.req_opcode),
    .req_cluster  (clk_inputs.req_cluster),
    .req_id       (clk_inputs.req_id),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_presence (rsp_presence),
    .rsp_unique   (rsp_unique),
    .rsp_id       (rsp_id),
    .slice_id     (port.slice_id),
    .binv_valid   (binv_valid),
    .binv_ready   (clk_inputs.binv_ready),
    .binv_addr    (binv_addr),
    .binv_mask    (binv_mask),
    .binv_ack     (clk_inputs.binv_ack),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (port.cfg_rst_n),
    .cfg_req      (cfg_inputs.cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_write    (cfg_inputs.cfg_write),
    .cfg_addr     (cfg_inputs.cfg_addr),
    .cfg_wdata    (cfg_inputs.cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  slice_bench bench;

  assign outputs = {req_ready, rsp_valid, rsp_hit, rsp_presence, rsp_unique, rsp_id, binv_valid, binv_addr, binv_mask,
                    cfg_ack, cfg_rdata};

  always @(outputs)
    if (bench != null)
      bench.observe(outputs);

  // CLOCKS
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    clk_high = real'($rtoi(clk_period * 500.0)) / 1000.0;
    clk_low = real'($rtoi(clk_period * 1000.0 + 0.5)) / 1000.0 - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin : register_clock
    #0.37;
    forever begin
      #2.5 cfg_clk = 1'b1;
      #2.5 cfg_clk = 1'b0;
    end
  end

  always @(posedge clk)
    if (bench != null) begin
      bench.clock_edge(outputs);
      clk_inputs <= bench.drive;
    end

  always @(posedge cfg_clk)
    if (bench != null) begin
      bench.cfg_edge(outputs);
      cfg_inputs <= bench.register_drive;
    end

  initial begin : main
    bench = new(port);
    bench.observe(outputs);
    bench.run();
  end

endmodule
