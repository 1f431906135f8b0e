package sf_ref_model;
  import sf_tb_pkg::*;

  // WALK EVENTS
  localparam logic [1:0] EVENT_OFF = 2'd0;    // pair leaves allocation
  localparam logic [1:0] EVENT_ON = 2'd1;     // pair joins allocation
  localparam logic [1:0] EVENT_STEP = 2'd2;   // drain step of the pair in one set

  // VICTIM WAITS
  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_REQUEST_VICTIM = 2'd1;
  localparam logic [1:0] WAIT_DRAIN_VICTIMS = 2'd2;

  // A chosen victim is offered within this many cycles once the channel is idle
  localparam int OFFER_MARGIN = 32;
  localparam int HYPOTHESIS_LIMIT = 128;

  typedef struct packed {
    request_t request;
    int       accepted;
    int       answered;
    int       order;                      // place among every response of the slice
    answer_t  seen;
    logic     inject_double;
  } operation_t;

  typedef struct packed {
    logic [22:0] tag;
    logic [3:0]  mask;
    int          offered;                 // first cycle with binv_valid high for it
    int          sent;
    int          acknowledged;
  } invalidation_t;

  typedef struct packed {
    logic [33:0] addr;
    logic [1:0]  cluster;
    int          due;
  } fill_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] pair;
    int         low;
    int         high;
  } walk_event_t;

  // One possible content of a set. The order of a drain step or an enable
  // change against the requests of the set is not visible at the ports, so a
  // set keeps every order that the observations still allow.
  typedef struct packed {
    entry_t [WAYS-1:0] ways;
    logic [PAIRS-1:0]  bad;
    logic [PAIRS-1:0]  allocatable;
    int                events_applied;
    logic [7:0][31:0]  event_first;       // earliest operation index a recent event came before
    logic [7:0][31:0]  event_last;        // latest, where merged orders differ
    int                next_operation;
    int                next_invalidation;
    int                decided;
    logic [1:0]        waiting;
    entry_t            fill;
    logic              fill_bad;
    logic [WAYS-1:0]   candidates;
    logic [1:0]        expected_count;
    logic [1:0][26:0]  expected;
    int                victim_before;
    int                deadline;
    int                uncorrectable_reads;
    int                changes;
    int                processed;
  } hypothesis_t;

  class filter_model;
    logic [1:0] slice;
    int errors = 0;
    int error_limit = 20;

    // SETS
    operation_t    operations[SETS][$];
    int            operation_base[SETS];
    invalidation_t invalidations[SETS][$];
    int            invalidation_base[SETS];
    hypothesis_t   hypotheses[SETS][$];
    bit            broken[SETS];
    bit            waiting_set[SETS];
    walk_event_t   events[$];
    int            current_step = -1;
    int            row_high[ROWS];

    // SCOREBOARD
    int departures[$];                    // cycle of every response, in port order
    bit id_busy[256];
    int id_set[256];
    int id_index[256];
    int sent_set[$];
    int sent_index[$];

    // CLUSTERS
    logic [3:0] holders[logic [33:0]];
    logic [3:0] owners[logic [33:0]];     // unique copies
    bit         busy_lines[logic [35:0]];
    int         fill_delay = 0;
    fill_t      fills[$];
    int         unique_snoops = 0;
    logic [33:0] snoop_line = '0;
    logic [3:0] snoop_mask = '0;

    // COUNTS
    int accepted = 0;
    int answered = 0;
    int invalidated = 0;
    int acknowledged = 0;
    int uncorrectable_offset = 0;
    int widest = 1;                       // most orders kept for one set
    int widest_set = 0;
    int widest_cycle = 0;

    // ECC_LAST
    ecc_last_t last_record = '0;

    // +watch=SET prints the model's view of one set
    int watched_set = -1;
    bit watching = 0;

    function new(logic [1:0] slice);
      this.slice = slice;
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH FAIL %s", text);
    endfunction

    // RESET
    function void reset();
      hypothesis_t empty = '0;
      empty.allocatable = ALL_PAIRS;
      empty.decided = -1;
      for (int set = 0; set < SETS; set++) begin
        operations[set].delete();
        invalidations[set].delete();
        hypotheses[set].delete();
        hypotheses[set].push_back(empty);
        operation_base[set] = 0;
        invalidation_base[set] = 0;
        broken[set] = 0;
        waiting_set[set] = 0;
      end
      events.delete();
      current_step = -1;
      for (int id = 0; id < 256; id++)
        id_busy[id] = 0;
      sent_set.delete();
      sent_index.delete();
      departures.delete();
      holders.delete();
      owners.delete();
      busy_lines.delete();
      fills.delete();
      uncorrectable_offset = 0;
      last_record = '0;
    endfunction

    // REQUEST CHANNEL
    function void accept(request_t request, int now, logic inject_double);
      int set = set_of(request.addr);
      operation_t operation = '0;
      if (id_busy[request.id])
        fail($sformatf("cycle %0d: id %0d offered while still waiting for its response", now, request.id));
      operation.request = request;
      operation.accepted = now;
      operation.answered = -1;
      operation.inject_double = inject_double;
      operations[set].push_back(operation);
      id_busy[request.id] = 1;
      id_set[request.id] = set;
      id_index[request.id] = operation_base[set] + operations[set].size() - 1;
      if (request.opcode != LOOKUP)
        busy_lines[{request.cluster, request.addr}] = 1;
      if (request.opcode == EVICT)
        drop(request.addr, 4'b0001 << request.cluster);
      accepted++;
    endfunction

    function void respond(logic [7:0] id, answer_t answer, int now);
      int set;
      int position;
      operation_t operation;
      request_t request;
      logic [3:0] held;
      logic [3:0] requester;
      if (!id_busy[id]) begin
        fail($sformatf("cycle %0d: response with id %0d, which no waiting request has", now, id));
        return;
      end
      set = id_set[id];
      position = id_index[id] - operation_base[set];
      operation = operations[set][position];
      request = operation.request;
      for (int i = 0; i < position; i++)
        if (operations[set][i].answered < 0 && operations[set][i].request.addr == request.addr)
          fail($sformatf("cycle %0d: response to %s overtakes the earlier %s", now, request_text(request),
                         request_text(operations[set][i].request)));
      operation.answered = now;
      operation.order = departures.size();
      departures.push_back(now);
      operation.seen = answer;
      operations[set][position] = operation;
      id_busy[id] = 0;
      answered++;

      held = holders_of(request.addr);
      for (int cluster = 0; cluster < 4; cluster++)
        if (held[cluster] && !(answer.hit && answer.presence[cluster]))
          fail($sformatf("cycle %0d: cluster %0d holds %h, but the response to %s shows %s", now, cluster,
                         request.addr, request_text(request), answer_text(answer)));
      requester = 4'b0001 << request.cluster;

      // Home node. A unique answer or a broadcast (presence 1111, unique 0) makes it
      // snoop the other clusters out of unique ownership before the shared fill.
      if (request.opcode == READ_SHARED) begin
        logic [3:0] snooped = '0;
        if (answer.hit && (answer.is_unique || answer.presence == 4'b1111))
          snooped = answer.presence & ~requester;
        if (snooped != 0) begin
          unique_snoops++;
          snoop_line = request.addr;
          snoop_mask = snooped;
        end
        if ((owner_of(request.addr) & ~snooped & ~requester) != 0)
          fail($sformatf("cycle %0d: one unique holder broken, cluster mask %b keeps %h unique while %s is filled after %s",
                         now, owner_of(request.addr) & ~requester, request.addr, request_text(request),
                         answer_text(answer)));
        owners.delete(request.addr);
        holders[request.addr] = held | requester;
      end
      if (request.opcode == READ_UNIQUE) begin
        holders[request.addr] = requester;
        owners[request.addr] = requester;
      end
      if (fill_delay > 0 && (request.opcode == READ_SHARED || request.opcode == READ_UNIQUE)) begin
        fill_t fill;
        fill.addr = request.addr;
        fill.cluster = request.cluster;
        fill.due = now + fill_delay;
        fills.push_back(fill);
      end
      if (request.opcode != LOOKUP)
        busy_lines.delete({request.cluster, request.addr});
      advance(set, now);
    endfunction

    // BACK-INVALIDATION CHANNEL
    function void invalidation(logic [33:0] addr, logic [3:0] mask, int now, int offered);
      int set = set_of(addr);
      invalidation_t record;
      logic [3:0] held = holders_of(addr);
      if (addr[1:0] != slice)
        fail($sformatf("cycle %0d: back-invalidation address %h does not carry slice %0d", now, addr, slice));
      if ((held & ~mask) != 0)
        fail($sformatf("cycle %0d: back-invalidation of %h with mask %b leaves clusters %b holding it", now, addr,
                       mask, held & ~mask));
      record.tag = addr[33:11];
      record.mask = mask;
      record.offered = offered;
      record.sent = now;
      record.acknowledged = -1;
      invalidations[set].push_back(record);
      sent_set.push_back(set);
      sent_index.push_back(invalidation_base[set] + invalidations[set].size() - 1);
      invalidated++;
      advance(set, now);
    endfunction

    function bit acknowledge(int now);
      int set;
      int position;
      logic [33:0] addr;
      if (sent_set.size() == 0)
        return 0;
      set = sent_set.pop_front();
      position = sent_index.pop_front() - invalidation_base[set];
      invalidations[set][position].acknowledged = now;
      addr = line_address(invalidations[set][position].tag, set, slice);
      foreach (fills[i])
        if (fills[i].addr == addr)
          fail($sformatf("cycle %0d: the home node acknowledged %h before the fill to cluster %0d due at cycle %0d",
                         now, addr, fills[i].cluster, fills[i].due));
      drop(addr, invalidations[set][position].mask);
      acknowledged++;
      return 1;
    endfunction

    // A fill must find its cluster still tracked, else the line is held untracked
    function void deliver_fills(int now);
      while (fills.size() > 0 && fills[0].due <= now) begin
        logic [3:0] held = holders_of(fills[0].addr);
        if (!held[fills[0].cluster])
          fail($sformatf("cycle %0d: cluster %0d gets the fill of %h after its copy stopped being tracked", now,
                         fills[0].cluster, fills[0].addr));
        fills.delete(0);
      end
    endfunction

    function int fill_due(logic [33:0] addr);
      int due = -1;
      foreach (fills[i])
        if (fills[i].addr == addr && fills[i].due > due)
          due = fills[i].due;
      return due;
    endfunction

    // The last back-invalidation of a line since the last quiet point, -1 for none
    function void invalidation_cycles(logic [33:0] addr, output int sent, output int acknowledged);
      int set = set_of(addr);
      sent = -1;
      acknowledged = -1;
      foreach (invalidations[set][i])
        if (invalidations[set][i].tag == addr[33:11] && invalidations[set][i].sent > sent) begin
          sent = invalidations[set][i].sent;
          acknowledged = invalidations[set][i].acknowledged;
        end
    endfunction

    function int acknowledged_at(logic [33:0] addr);
      int sent;
      int acknowledged;
      invalidation_cycles(addr, sent, acknowledged);
      return acknowledged;
    endfunction

    // Victims wait in the table only while earlier responses are in flight
    function void channel_idle(int now);
      for (int set = 0; set < SETS; set++)
        if (waiting_set[set] && !broken[set]) begin
          hypothesis_t kept[$];
          string reason = "";
          foreach (hypotheses[set][i]) begin
            hypothesis_t hypothesis = hypotheses[set][i];
            if (hypothesis.waiting != WAIT_NONE
                && hypothesis.next_invalidation - invalidation_base[set] >= invalidations[set].size()
                && now > hypothesis.deadline + OFFER_MARGIN)
              reason = $sformatf("cycle %0d, set %0d: the channel is idle but no back-invalidation came for %s",
                                 now, set, waiting_text(hypothesis));
            else
              kept.push_back(hypothesis);
          end
          if (kept.size() == 0) begin
            fail(reason);
            broken[set] = 1;
          end else
            hypotheses[set] = kept;
          waiting_set[set] = any_waiting(set);
        end
    endfunction

    // WALK EVENTS
    function int add_event(logic [1:0] kind, int pair, int low, int high);
      walk_event_t walk_event;
      if (kind == EVENT_STEP) begin
        current_step = events.size();
        for (int row = 0; row < ROWS; row++)
          row_high[row] = NEVER;
      end
      walk_event.kind = kind;
      walk_event.pair = pair[2:0];
      walk_event.low = low;
      walk_event.high = high;
      events.push_back(walk_event);
      return events.size() - 1;
    endfunction

    function void limit_event(int index, int high);
      events[index].high = high;
    endfunction

    // A drain reads one row a cycle at most, and STATUS.rows bounds both banks
    function int earliest(int index, int set);
      if (events[index].kind == EVENT_STEP)
        return events[index].low + set % ROWS;
      return events[index].low;
    endfunction

    function int latest(int index, int set);
      if (index == current_step && row_high[set % ROWS] < events[index].high)
        return row_high[set % ROWS];
      return events[index].high;
    endfunction

    function void rows_done(int rows, int high, int now);
      for (int row = 0; row < rows && row < ROWS; row++)
        if (row_high[row] == NEVER)
          row_high[row] = high;
      recheck(now);
    endfunction

    function void raise_low(int index, int low, int now);
      if (low > events[index].low)
        events[index].low = low;
      recheck(now);
    endfunction

    // An order stays only while every walk event in it fits the windows known now
    function bit fits(int set, hypothesis_t hypothesis);
      int first = hypothesis.events_applied > 8 ? hypothesis.events_applied - 8 : 0;
      int end_position = operation_base[set] + operations[set].size();
      for (int index = first; index < hypothesis.events_applied; index++) begin
        int position = hypothesis.event_last[index % 8];
        int preceding = int'(hypothesis.event_first[index % 8]) - 1;
        if (hypothesis.event_first[index % 8] == 32'hffff_ffff)
          continue;
        if (position >= operation_base[set] && position < end_position
            && operations[set][position - operation_base[set]].answered >= 0
            && earliest(index, set) > operations[set][position - operation_base[set]].answered - 4)
          return 0;
        if (preceding >= operation_base[set] && preceding < end_position
            && latest(index, set) < operations[set][preceding - operation_base[set]].accepted)
          return 0;
      end
      if (hypothesis.events_applied < events.size() && hypothesis.next_operation - 1 >= operation_base[set]
          && latest(hypothesis.events_applied, set)
             < operations[set][hypothesis.next_operation - 1 - operation_base[set]].accepted)
        return 0;
      return 1;
    endfunction

    function void recheck(int now);
      for (int set = 0; set < SETS; set++)
        if (!broken[set] && hypotheses[set].size() > 1) begin
          hypothesis_t kept[$];
          foreach (hypotheses[set][i])
            if (fits(set, hypotheses[set][i]))
              kept.push_back(hypotheses[set][i]);
          if (kept.size() == 0) begin
            fail($sformatf("cycle %0d, set %0d: no order of the walk events fits their windows", now, set));
            broken[set] = 1;
          end else
            hypotheses[set] = kept;
          waiting_set[set] = any_waiting(set);
        end
    endfunction

    function void close_event(int index, int low, int high, int now);
      if (low > events[index].low)
        events[index].low = low;
      events[index].high = high;
      recheck(now);
      for (int set = 0; set < SETS; set++)
        advance(set, now);
    endfunction

    // CLUSTERS
    function void drop(logic [33:0] addr, logic [3:0] clusters);
      if (holders.exists(addr)) begin
        holders[addr] &= ~clusters;
        if (holders[addr] == 4'b0000)
          holders.delete(addr);
      end
      if (owners.exists(addr) && (owners[addr] & clusters) != 0)
        owners.delete(addr);
    endfunction

    function logic [3:0] holders_of(logic [33:0] addr);
      return holders.exists(addr) ? holders[addr] : 4'b0000;
    endfunction

    function logic [3:0] owner_of(logic [33:0] addr);
      return owners.exists(addr) ? owners[addr] : 4'b0000;
    endfunction

    function bit busy(logic [1:0] cluster, logic [33:0] addr);
      return busy_lines.exists({cluster, addr});
    endfunction

    function void unacknowledged_lines(ref logic [33:0] lines[$]);
      foreach (sent_set[i])
        lines.push_back(line_address(invalidations[sent_set[i]][sent_index[i] - invalidation_base[sent_set[i]]].tag,
                                     sent_set[i], slice));
    endfunction

    function bit invalidation_pending(logic [33:0] addr);
      foreach (sent_set[i])
        if (sent_set[i] == set_of(addr)
            && invalidations[sent_set[i]][sent_index[i] - invalidation_base[sent_set[i]]].tag == addr[33:11])
          return 1;
      return 0;
    endfunction

    function int held_lines();
      return holders.num();
    endfunction

    // SET ADVANCE
    function void advance(int set, int now);
      hypothesis_t work[$];
      hypothesis_t done[$];
      string reason;
      string last_reason;
      if (broken[set])
        return;
      watching = set == watched_set;
      work = hypotheses[set];
      while (work.size() > 0) begin
        hypothesis_t hypothesis = work.pop_front();
        bit alive = 1;
        forever begin
          int position;
          if (hypothesis.waiting != WAIT_NONE) begin
            if (hypothesis.next_invalidation - invalidation_base[set] < invalidations[set].size()) begin
              if (!consume(set, hypothesis, reason)) begin
                alive = 0;
                break;
              end
              continue;
            end
            break;
          end

          position = hypothesis.next_operation - operation_base[set];
          if (position < operations[set].size()) begin
            operation_t operation = operations[set][position];
            if (operation.answered < 0)
              break;
            if (hypothesis.decided != hypothesis.next_operation) begin
              if (hypothesis.events_applied < events.size()) begin
                walk_event_t next = events[hypothesis.events_applied];
                if (idle_event(hypothesis, next)
                    || latest(hypothesis.events_applied, set) < operation.accepted) begin
                  apply(hypothesis, next, operation.answered);
                  continue;
                end
                if (earliest(hypothesis.events_applied, set) <= operation.answered - 4) begin
                  hypothesis_t other = hypothesis;
                  other.decided = hypothesis.next_operation;
                  work.push_back(other);
                  apply(hypothesis, next, operation.answered);
                  continue;
                end
              end
              hypothesis.decided = hypothesis.next_operation;
            end
            if (!process(set, hypothesis, operation, reason)) begin
              alive = 0;
              break;
            end
            hypothesis.next_operation++;
            continue;
          end

          if (hypothesis.events_applied < events.size()) begin
            walk_event_t next = events[hypothesis.events_applied];
            if (idle_event(hypothesis, next) || latest(hypothesis.events_applied, set) < now
                || explains(set, hypothesis, next)) begin
              apply(hypothesis, next, next.high);
              continue;
            end
          end
          break;
        end
        if (alive)
          done.push_back(hypothesis);
        else
          last_reason = reason;
        if (work.size() + done.size() > HYPOTHESIS_LIMIT) begin
          fail($sformatf("cycle %0d, set %0d: more than %0d orders of walk events remain possible", now, set,
                         HYPOTHESIS_LIMIT));
          broken[set] = 1;
          return;
        end
      end

      unique_hypotheses(done);
      if (done.size() > widest) begin
        widest = done.size();
        widest_set = set;
        widest_cycle = now;
      end
      if (done.size() == 0) begin
        fail($sformatf("cycle %0d, set %0d: %s", now, set, last_reason));
        broken[set] = 1;
        return;
      end
      hypotheses[set] = done;
      waiting_set[set] = any_waiting(set);
    endfunction

    function bit any_waiting(int set);
      foreach (hypotheses[set][i])
        if (hypotheses[set][i].waiting != WAIT_NONE)
          return 1;
      return 0;
    endfunction

    // Equal contents merge, and the merged one keeps the span of event positions
    function void unique_hypotheses(ref hypothesis_t list[$]);
      hypothesis_t kept[$];
      foreach (list[i]) begin
        bit seen = 0;
        foreach (kept[j])
          if (!seen && same(list[i], kept[j])) begin
            seen = 1;
            for (int slot = 0; slot < 8; slot++)
              if (list[i].event_first[slot] == 32'hffff_ffff || kept[j].event_first[slot] == 32'hffff_ffff) begin
                kept[j].event_first[slot] = 32'hffff_ffff;
                kept[j].event_last[slot] = 32'hffff_ffff;
              end else begin
                if (list[i].event_first[slot] < kept[j].event_first[slot])
                  kept[j].event_first[slot] = list[i].event_first[slot];
                if (list[i].event_last[slot] > kept[j].event_last[slot])
                  kept[j].event_last[slot] = list[i].event_last[slot];
              end
          end
        if (!seen)
          kept.push_back(list[i]);
      end
      list = kept;
    endfunction

    function bit same(hypothesis_t first, hypothesis_t second);
      first.uncorrectable_reads = 0;
      second.uncorrectable_reads = 0;
      first.changes = 0;
      second.changes = 0;
      first.processed = 0;
      second.processed = 0;
      first.deadline = 0;
      second.deadline = 0;
      first.event_first = '0;
      second.event_first = '0;
      first.event_last = '0;
      second.event_last = '0;
      return first == second;
    endfunction

    // EVENTS IN A SET
    function bit idle_event(hypothesis_t hypothesis, walk_event_t walk_event);
      int pair = walk_event.pair;
      case (walk_event.kind)
        EVENT_OFF: return !hypothesis.allocatable[pair];
        EVENT_ON:  return hypothesis.allocatable[pair];
        default:   return hypothesis.bad[pair] || (hypothesis.ways[2 * pair].presence == 0
                                                    && hypothesis.ways[2 * pair + 1].presence == 0);
      endcase
    endfunction

    // A waiting back-invalidation of a line still in the draining pair comes from its step
    function bit explains(int set, hypothesis_t hypothesis, walk_event_t walk_event);
      int position = hypothesis.next_invalidation - invalidation_base[set];
      int pair = walk_event.pair;
      if (walk_event.kind != EVENT_STEP || position >= invalidations[set].size() || hypothesis.bad[pair])
        return 0;
      for (int way = 2 * pair; way < 2 * pair + 2; way++)
        if (hypothesis.ways[way].presence != 0 && hypothesis.ways[way].tag == invalidations[set][position].tag)
          return 1;
      return 0;
    endfunction

    // An event without effect in the set is applied at once and keeps no position
    function void apply(ref hypothesis_t hypothesis, input walk_event_t walk_event, input int deadline);
      hypothesis.event_first[hypothesis.events_applied % 8] = idle_event(hypothesis, walk_event)
                                                              ? 32'hffff_ffff : hypothesis.next_operation;
      hypothesis.event_last[hypothesis.events_applied % 8] = hypothesis.event_first[hypothesis.events_applied % 8];
      hypothesis.events_applied++;
      if (watched_set >= 0 && hypothesis.next_operation >= 0 && watching)
        $display("WATCH event %0d kind %0d pair %0d before operation %0d", hypothesis.events_applied - 1,
                 walk_event.kind, walk_event.pair, hypothesis.next_operation);
      case (walk_event.kind)
        EVENT_OFF: hypothesis.allocatable[walk_event.pair] = 1'b0;
        EVENT_ON:  hypothesis.allocatable[walk_event.pair] = 1'b1;
        default:   step(hypothesis, walk_event.pair, deadline);
      endcase
    endfunction

    function void step(ref hypothesis_t hypothesis, input int pair, input int deadline);
      hypothesis.uncorrectable_reads += $countones(hypothesis.bad);
      if (hypothesis.bad[pair])
        return;
      for (int source = 2 * pair; source < 2 * pair + 2; source++) begin
        int target = -1;
        if (hypothesis.ways[source].presence == 0)
          continue;
        for (int way = 0; way < WAYS; way++)
          if (target < 0 && hypothesis.allocatable[way / 2] && !hypothesis.bad[way / 2]
              && hypothesis.ways[way].presence == 0)
            target = way;
        if (target >= 0)
          hypothesis.ways[target] = hypothesis.ways[source];
        else begin
          hypothesis.expected[hypothesis.expected_count] = {hypothesis.ways[source].presence,
                                                           hypothesis.ways[source].tag};
          hypothesis.expected_count++;
        end
        hypothesis.ways[source] = '0;
      end
      if (hypothesis.expected_count != 0) begin
        hypothesis.waiting = WAIT_DRAIN_VICTIMS;
        hypothesis.victim_before = hypothesis.next_operation;
        hypothesis.deadline = deadline;
      end
    endfunction

    // REQUEST IN A SET
    function bit process(int set, ref hypothesis_t hypothesis, input operation_t operation, output string reason);
      request_t request = operation.request;
      logic [22:0] tag = request.addr[33:11];
      logic [3:0] requester = 4'b0001 << request.cluster;
      int match = -1;
      answer_t expected;
      entry_t entry;

      // acknowledge before a retry of the line
      for (int index = invalidation_base[set]; index < hypothesis.next_invalidation; index++) begin
        invalidation_t record = invalidations[set][index - invalidation_base[set]];
        if (record.tag == tag && (record.acknowledged < 0 || operation.answered < record.acknowledged + 5)) begin
          reason = $sformatf("%s answered at cycle %0d, although its line was back-invalidated at cycle %0d and %s",
                             request_text(request), operation.answered, record.sent,
                             record.acknowledged < 0 ? "is not acknowledged yet"
                                                     : $sformatf("acknowledged at cycle %0d", record.acknowledged));
          return 0;
        end
      end

      for (int way = 0; way < WAYS; way++)
        if (match < 0 && !hypothesis.bad[way / 2] && hypothesis.ways[way].presence != 0
            && hypothesis.ways[way].tag == tag)
          match = way;
      if (match >= 0)
        expected = {1'b1, hypothesis.ways[match].presence, hypothesis.ways[match].is_unique};
      else if (hypothesis.bad != 0)
        expected = {1'b1, 4'b1111, 1'b0};
      else
        expected = '0;
      hypothesis.uncorrectable_reads += $countones(hypothesis.bad);
      hypothesis.processed++;
      if (set == watched_set)
        $display("WATCH set %0d: %s seen %s expected %s, events %0d, set held%s", set, request_text(request),
                 answer_text(operation.seen), answer_text(expected), hypothesis.events_applied, contents(hypothesis));
      if (operation.seen != expected) begin
        reason = $sformatf("%s accepted at cycle %0d, answered at cycle %0d with %s, expected %s; the set held%s",
                           request_text(request), operation.accepted, operation.answered, answer_text(operation.seen),
                           answer_text(expected), contents(hypothesis));
        return 0;
      end

      case (request.opcode)
        READ_SHARED:
          if (match >= 0) begin
            entry = hypothesis.ways[match];
            entry.presence |= requester;
            entry.is_unique = 1'b0;
            write_way(hypothesis, match, entry, operation.inject_double);
          end else
            allocate(hypothesis, {tag, hypothesis.bad != 0 ? 4'b1111 : requester, 1'b0}, operation);
        READ_UNIQUE:
          if (match >= 0) begin
            entry = hypothesis.ways[match];
            entry.presence = requester;
            entry.is_unique = 1'b1;
            write_way(hypothesis, match, entry, operation.inject_double);
          end else
            allocate(hypothesis, {tag, requester, 1'b1}, operation);
        EVICT:
          if (match >= 0 && (hypothesis.ways[match].presence & requester) != 0) begin
            entry = hypothesis.ways[match];
            entry.presence &= ~requester;
            if (entry.presence == 0)
              entry = '0;
            write_way(hypothesis, match, entry, operation.inject_double);
          end
        default: ;
      endcase
      return 1;
    endfunction

    function void write_way(ref hypothesis_t hypothesis, input int way, input entry_t entry, input logic inject_double);
      if (entry == hypothesis.ways[way])
        return;
      hypothesis.ways[way] = entry;
      hypothesis.changes++;
      if (inject_double)
        hypothesis.bad[way / 2] = 1'b1;
    endfunction

    function void allocate(ref hypothesis_t hypothesis, input entry_t entry, input operation_t operation);
      logic [WAYS-1:0] candidates = '0;
      for (int way = 0; way < WAYS; way++)
        if (hypothesis.allocatable[way / 2] && !hypothesis.bad[way / 2]) begin
          if (hypothesis.ways[way].presence == 0) begin
            hypothesis.ways[way] = entry;
            hypothesis.changes++;
            if (operation.inject_double)
              hypothesis.bad[way / 2] = 1'b1;
            return;
          end
          candidates[way] = 1'b1;
        end
      if (candidates == 0)
        return;
      hypothesis.changes++;
      hypothesis.waiting = WAIT_REQUEST_VICTIM;
      hypothesis.fill = entry;
      hypothesis.fill_bad = operation.inject_double;
      hypothesis.candidates = candidates;
      hypothesis.victim_before = hypothesis.next_operation;
      hypothesis.deadline = operation.answered;
    endfunction

    // VICTIM AT THE CHANNEL
    function bit consume(int set, ref hypothesis_t hypothesis, output string reason);
      invalidation_t record = invalidations[set][hypothesis.next_invalidation - invalidation_base[set]];
      logic [33:0] addr = line_address(record.tag, set, slice);
      if (set == watched_set)
        $display("WATCH set %0d: back-invalidation %h mask %b; %s", set, addr, record.mask, waiting_text(hypothesis));

      for (int index = operation_base[set]; index < hypothesis.victim_before; index++) begin
        operation_t operation = operations[set][index - operation_base[set]];
        if (operation.answered >= record.offered) begin
          reason = $sformatf("back-invalidation of %h offered at cycle %0d comes before the response to the earlier %s at cycle %0d",
                             addr, record.offered, request_text(operation.request), operation.answered);
          return 0;
        end
      end

      // Two banks can produce a response in the victim's own cycle, so the one
      // two places ahead of the victim's request is the latest certainly before it.
      if (hypothesis.waiting == WAIT_REQUEST_VICTIM) begin
        operation_t chooser = operations[set][hypothesis.victim_before - operation_base[set]];
        if (chooser.order >= 2 && record.offered <= departures[chooser.order - 2]) begin
          reason = $sformatf("back-invalidation of %h offered at cycle %0d, chosen by the %s answered at cycle %0d, comes before the response that left at cycle %0d",
                             addr, record.offered, request_text(chooser.request), chooser.answered,
                             departures[chooser.order - 2]);
          return 0;
        end
      end

      if (hypothesis.waiting == WAIT_REQUEST_VICTIM) begin
        int way = -1;
        for (int candidate = 0; candidate < WAYS; candidate++)
          if (hypothesis.candidates[candidate] && hypothesis.ways[candidate].presence != 0
              && hypothesis.ways[candidate].tag == record.tag)
            way = candidate;
        if (way < 0) begin
          reason = $sformatf("back-invalidation of %h (mask %b) at cycle %0d is no live allocatable way; %s; the set held%s",
                             addr, record.mask, record.sent, waiting_text(hypothesis), contents(hypothesis));
          return 0;
        end
        if (record.mask != hypothesis.ways[way].presence) begin
          reason = $sformatf("back-invalidation of %h at cycle %0d has mask %b, the entry has presence %b",
                             addr, record.sent, record.mask, hypothesis.ways[way].presence);
          return 0;
        end
        hypothesis.ways[way] = hypothesis.fill;
        if (hypothesis.fill_bad)
          hypothesis.bad[way / 2] = 1'b1;
        hypothesis.waiting = WAIT_NONE;
      end else begin
        bit found = 0;
        for (int i = 0; i < 2; i++)
          if (!found && i < hypothesis.expected_count && hypothesis.expected[i] == {record.mask, record.tag}) begin
            found = 1;
            if (i == 0)
              hypothesis.expected[0] = hypothesis.expected[1];
            hypothesis.expected_count--;
          end
        if (!found) begin
          reason = $sformatf("back-invalidation of %h (mask %b) at cycle %0d; %s", addr, record.mask, record.sent,
                             waiting_text(hypothesis));
          return 0;
        end
        if (hypothesis.expected_count == 0)
          hypothesis.waiting = WAIT_NONE;
      end
      hypothesis.next_invalidation++;
      return 1;
    endfunction

    // QUIET POINT
    // Every hypothesis left must have explained every request and every
    // back-invalidation. The lists are emptied afterwards.
    function void settle(int now);
      for (int set = 0; set < SETS; set++) begin
        hypothesis_t kept[$];
        string reason = "";
        advance(set, now);
        if (broken[set])
          continue;
        foreach (hypotheses[set][i]) begin
          hypothesis_t hypothesis = hypotheses[set][i];
          if (hypothesis.waiting != WAIT_NONE)
            reason = waiting_text(hypothesis);
          else if (hypothesis.next_operation != operation_base[set] + operations[set].size())
            reason = $sformatf("%0d requests unanswered",
                               operation_base[set] + operations[set].size() - hypothesis.next_operation);
          else if (hypothesis.next_invalidation != invalidation_base[set] + invalidations[set].size())
            reason = $sformatf("back-invalidation of %h (mask %b) at cycle %0d is not explained by any request or drain step",
                               line_address(invalidations[set][hypothesis.next_invalidation - invalidation_base[set]].tag, set, slice),
                               invalidations[set][hypothesis.next_invalidation - invalidation_base[set]].mask,
                               invalidations[set][hypothesis.next_invalidation - invalidation_base[set]].sent);
          else if (hypothesis.events_applied != events.size())
            reason = "a walk event is still open";
          else
            kept.push_back(hypothesis);
        end
        if (kept.size() == 0) begin
          fail($sformatf("cycle %0d, set %0d at a quiet point: %s", now, set, reason));
          broken[set] = 1;
          continue;
        end
        hypotheses[set] = kept;
        operation_base[set] += operations[set].size();
        operations[set].delete();
        if (sent_set.size() == 0) begin
          invalidation_base[set] += invalidations[set].size();
          invalidations[set].delete();
        end
        waiting_set[set] = 0;
      end
    endfunction

    // ECC_LAST
    function ecc_last_t error_record(logic kind, logic bank, int row, int pair);
      ecc_last_t error = '0;
      error.kind = kind;
      error.bank = bank;
      error.row = row[7:0];
      error.pair = pair[2:0];
      return error;
    endfunction

    function ecc_last_t with_error(ecc_last_t record, ecc_last_t error);
      ecc_last_t next = error;
      next.valid = 1'b1;
      next.overwritten = record.valid;
      return next;
    endfunction

    function void record_error(ecc_last_t error);
      last_record = with_error(last_record, error);
    endfunction

    function void clear_last();
      last_record.valid = 1'b0;
      last_record.overwritten = 1'b0;
    endfunction

    // Errors taken in consecutive cycles and one clearing write among them.
    // The value that the write returned is the record before its access
    // cycle, so it tells how many of the errors came before that cycle.
    function int clear_place(logic [31:0] returned, ecc_last_t errors[$]);
      ecc_last_t record = last_record;
      for (int place = 0; place <= errors.size(); place++) begin
        if (32'(record) == returned)
          return place;
        if (place < errors.size())
          record = with_error(record, errors[place]);
      end
      return -1;
    endfunction

    // An error taken in the clearing cycle is recorded afresh, so the clear
    // acts as if it came just before that error.
    function void clear_among(int place, ecc_last_t errors[$]);
      foreach (errors[index]) begin
        if (index == place)
          clear_last();
        record_error(errors[index]);
      end
      if (place >= errors.size())
        clear_last();
    endfunction

    // QUERIES
    // The entry of one way, when every order still kept agrees on it
    function bit way_known(int set, int way, output entry_t entry);
      entry = hypotheses[set][0].ways[way];
      foreach (hypotheses[set][i])
        if (hypotheses[set][i].ways[way] != entry || hypotheses[set][i].waiting != WAIT_NONE)
          return 0;
      return !broken[set];
    endfunction

    function int live_ways(int set);
      int count = 0;
      for (int way = 0; way < WAYS; way++)
        if (hypotheses[set][0].ways[way].presence != 0)
          count++;
      return count;
    endfunction

    function int free_ways(int set);
      int count = 0;
      for (int way = 0; way < WAYS; way++)
        if (hypotheses[set][0].allocatable[way / 2] && !hypotheses[set][0].bad[way / 2]
            && hypotheses[set][0].ways[way].presence == 0)
          count++;
      return count;
    endfunction

    function bit pair_keeps_bad_word(int pair);
      for (int set = 0; set < SETS; set++)
        if (hypotheses[set][0].bad[pair])
          return 1;
      return 0;
    endfunction

    function int expected_uncorrectable();
      int total = 0;
      for (int set = 0; set < SETS; set++)
        total += hypotheses[set][0].uncorrectable_reads;
      return total - uncorrectable_offset;
    endfunction

    function void clear_uncorrectable();
      uncorrectable_offset += expected_uncorrectable();
    endfunction

    function void change_counts(output int changes, output int processed);
      changes = 0;
      processed = 0;
      for (int set = 0; set < SETS; set++) begin
        changes += hypotheses[set][0].changes;
        processed += hypotheses[set][0].processed;
      end
    endfunction

    function int waiting_responses();
      int count = 0;
      for (int id = 0; id < 256; id++)
        count += id_busy[id];
      return count;
    endfunction

    function int unacknowledged();
      return sent_set.size();
    endfunction

    // REPORT TEXT
    function string contents(hypothesis_t hypothesis);
      string text = "";
      for (int way = 0; way < WAYS; way++)
        if (hypothesis.ways[way].presence != 0)
          text = {text, $sformatf(" way %0d tag %h presence %b unique %b,", way, hypothesis.ways[way].tag,
                                  hypothesis.ways[way].presence, hypothesis.ways[way].is_unique)};
      if (hypothesis.bad != 0)
        text = {text, $sformatf(" uncorrectable words in pairs %b,", hypothesis.bad)};
      if (text == "")
        text = " nothing";
      return text;
    endfunction

    function string waiting_text(hypothesis_t hypothesis);
      if (hypothesis.waiting == WAIT_REQUEST_VICTIM)
        return $sformatf("a victim among ways %b was expected for the entry of tag %h", hypothesis.candidates,
                         hypothesis.fill.tag);
      if (hypothesis.expected_count == 2)
        return $sformatf("drain victims of tags %h (mask %b) and %h (mask %b) were expected",
                         hypothesis.expected[0][22:0], hypothesis.expected[0][26:23],
                         hypothesis.expected[1][22:0], hypothesis.expected[1][26:23]);
      if (hypothesis.expected_count == 1)
        return $sformatf("a drain victim of tag %h (mask %b) was expected", hypothesis.expected[0][22:0],
                         hypothesis.expected[0][26:23]);
      return "no back-invalidation was expected";
    endfunction

  endclass

endpackage
