// Ring reference model
package ring_ref_model;
  import ring_pkg::*;

  typedef logic [63:0] beat_t;

  // counters kept per unit (stops 0..7, top is unit 8)
  localparam int UNITS = STOPS + 1;
  localparam int TOP_UNIT = STOPS;
  localparam int EGRESS_DEPTH = 64;
  localparam int INGRESS_CELLS = 64;

  // Cells that can still reach a port after its congested bit is set
  localparam int LATE_CELLS = RING_SLOTS + 1;

  typedef enum int {
    CNT_RX0,
    CNT_RX1,
    CNT_TX0,
    CNT_TX1,
    CNT_RX_DROPS,
    CNT_INSERTED,
    CNT_ADMITTED,
    CNT_REFUSED,
    CNT_BUSY_SLOTS,
    CNT_CYCLES,
    CNT_TOKENS_INJECTED,
    CNT_TOKENS_REMOVED,
    CNT_MGMT_DROPS,
    COUNTERS
  } counter_t;

  // A counter read is judged against the events that the model has surely
  // seen counted and those that may have been counted, because the design
  // counts some events a few cycles before or after the ports show them.
  localparam int COUNT_LAG = 24;

  typedef enum int {
    EXPECT_EXACT,
    EXPECT_COUNTER,
    EXPECT_LEVEL,
    EXPECT_FREE
  } expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    logic [31:0]  data;
    logic         status;
    int           unit;
    int           counter;
    longint       low;
    longint       snapshot;
    bit           clears;
  } expect_t;

  // Cell state from acceptance to the last delivery
  typedef struct {
    int unsigned id;
    int          src_port;
    logic [7:0]  group;
    logic [15:0] fanout;
    logic [1:0]  class_id;
    longint      accept_edge;
    logic [15:0] pending;
    logic [7:0]  stops_seen;
    bit          delivered_once;
  } cell_t;

  typedef struct {
    longint due;
    int     unit;
    int     counter;
  } late_event_t;

  // Payload generator
  function automatic beat_t mix64(beat_t value);
    beat_t x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d049bb133111eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic beat_t cell_beat(int unsigned id, int src_port, logic [7:0] group, int beat);
    beat_t hash;
    hash = mix64({32'(id), 32'(beat)} + 64'h9e3779b97f4a7c15);
    if (beat == 0) begin
      return {id, 4'(src_port), hash[19:0], group};
    end
    return hash;
  endfunction

  function automatic int unsigned cell_id(beat_t beat0);
    return beat0[63:32];
  endfunction

  function automatic int port_of(int stop, int side);
    return 2 * stop + side;
  endfunction

  // Stops whose stage B holds the cell: from the source up to the stop before
  // its farthest receiver, which frees the slot (the source itself is 8 stops on).
  function automatic logic [STOPS-1:0] hop_path(int src_stop, logic [15:0] fanout);
    int               farthest;
    int               distance;
    logic [STOPS-1:0] path;
    farthest = 0;
    for (int t = 0; t < STOPS; t++) begin
      if (fanout[2*t +: 2] != 2'b00) begin
        distance = (t - src_stop + STOPS) % STOPS;
        if (distance == 0) begin
          distance = STOPS;
        end
        if (distance > farthest) begin
          farthest = distance;
        end
      end
    end
    path = '0;
    for (int k = 0; k < farthest; k++) begin
      path[(src_stop + k) % STOPS] = 1'b1;
    end
    return path;
  endfunction

  class ring_model;

    // configuration state
    logic [31:0] group_table [STOPS][256];
    logic [6:0]  reserve_threshold [STOPS];
    logic [7:0]  port_threshold [STOPS];
    logic [7:0]  free_threshold [STOPS];
    logic [31:0] class_weights [STOPS];
    logic [7:0]  token_timeout;
    int          egress_depth;
    bit          refusals_allowed;

    // cells in flight
    cell_t       cells [int unsigned];
    int unsigned order_queue [PORTS*PORTS*4][$];
    longint      accepted_cells;
    longint      delivered_cells;
    longint      rule_drops;
    longint      lost_to_reset;
    longint      owed [PORTS];
    logic [1:0]  last_class;
    logic [15:0] last_fanout;

    // event counts for counter reads
    longint      sure [UNITS][COUNTERS];
    longint      maybe [UNITS][COUNTERS];
    longint      clear_sure [UNITS][COUNTERS];
    longint      clear_maybe [UNITS][COUNTERS];
    late_event_t late_events [$];
    longint      now;

    // occupancy bookkeeping
    longint      ingress_in [STOPS];
    longint      ingress_out [STOPS];
    longint      egress_in [STOPS];
    longint      egress_out [STOPS];

    function new();
      egress_depth = -1;
      refusals_allowed = 0;
      accepted_cells = 0;
      delivered_cells = 0;
      rule_drops = 0;
      lost_to_reset = 0;
      now = 0;
      for (int p = 0; p < PORTS; p++) begin
        owed[p] = 0;
      end
      reset_state();
    endfunction

    // Return the model to its state after a core reset
    function void reset_state();
      for (int s = 0; s < STOPS; s++) begin
        for (int g = 0; g < 256; g++) begin
          group_table[s][g] = '0;
        end
        reserve_threshold[s] = RESET_RESERVE_THRESHOLD;
        port_threshold[s] = RESET_PORT_THRESHOLD;
        free_threshold[s] = RESET_FREE_THRESHOLD;
        class_weights[s] = RESET_CLASS_WEIGHTS;
        ingress_in[s] = 0;
        ingress_out[s] = 0;
        egress_in[s] = 0;
        egress_out[s] = 0;
      end
      token_timeout = RESET_TOKEN_TIMEOUT;
      lost_to_reset += cells.num();
      cells.delete();
      for (int k = 0; k < PORTS * PORTS * 4; k++) begin
        order_queue[k].delete();
      end
      for (int u = 0; u < UNITS; u++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          sure[u][c] = 0;
          maybe[u][c] = 0;
          clear_sure[u][c] = 0;
          clear_maybe[u][c] = 0;
        end
      end
      late_events.delete();

      // One token is injected after every reset.
      maybe[TOP_UNIT][CNT_TOKENS_INJECTED] = 1;
      late(TOP_UNIT, CNT_TOKENS_INJECTED, 4 * RING_SLOTS);
    endfunction

    // Event bookkeeping
    function void count_maybe(int unit, int counter);
      maybe[unit][counter]++;
    endfunction

    function void count_sure(int unit, int counter);
      sure[unit][counter]++;
    endfunction

    function void late(int unit, int counter, int delay);
      late_event_t item;
      item.due = now + delay;
      item.unit = unit;
      item.counter = counter;
      late_events.push_back(item);
    endfunction

    function void count_both(int unit, int counter);
      count_maybe(unit, counter);
      late(unit, counter, COUNT_LAG);
    endfunction

    // Advance one core edge
    function void tick(longint edge_number);
      int k;
      now = edge_number;
      for (int u = 0; u < STOPS; u++) begin
        count_maybe(u, CNT_CYCLES);
        count_sure(u, CNT_CYCLES);
        count_maybe(u, CNT_BUSY_SLOTS);
      end
      k = 0;
      while (k < late_events.size()) begin
        if (late_events[k].due <= now) begin
          count_sure(late_events[k].unit, late_events[k].counter);
          late_events.delete(k);
        end else begin
          k++;
        end
      end
    endfunction

    // Rx cell finished (last beat taken); returns 0 queued, 1 length drop, 2 empty-fanout drop
    function int accept(int src_port, beat_t beats[$], longint edge_number);
      int          stop;
      logic [31:0] entry;
      cell_t       state;

      stop = src_port / 2;
      if (beats.size() != BEATS) begin
        count_both(stop, CNT_RX_DROPS);
        rule_drops++;
        return 1;
      end

      entry = group_table[stop][beats[0][7:0]];
      if (entry[15:0] == 16'h0) begin
        count_both(stop, CNT_RX_DROPS);
        rule_drops++;
        return 2;
      end

      state.id = cell_id(beats[0]);
      state.src_port = src_port;
      state.group = beats[0][7:0];
      state.fanout = entry[15:0];
      state.class_id = entry[17:16];
      state.accept_edge = edge_number;
      state.pending = entry[15:0];
      state.stops_seen = '0;
      state.delivered_once = 0;
      cells[state.id] = state;
      accepted_cells++;
      last_fanout = state.fanout;

      for (int d = 0; d < PORTS; d++) begin
        if (state.fanout[d]) begin
          owed[d]++;
          order_queue[order_key(src_port, d, state.class_id)].push_back(state.id);
        end
      end

      count_both(stop, (src_port % 2 == 0) ? CNT_RX0 : CNT_RX1);
      count_maybe(stop, CNT_INSERTED);
      ingress_in[stop]++;
      for (int t = 0; t < STOPS; t++) begin
        if (state.fanout[2*t +: 2] != 2'b00) begin
          count_maybe(t, CNT_ADMITTED);
          egress_in[t]++;
          if (refusals_allowed && state.fanout[2*t +: 2] == 2'b11) begin
            count_maybe(t, CNT_ADMITTED);
            egress_in[t]++;
          end
        end
      end
      return 0;
    endfunction

    function int order_key(int src_port, int dst_port, logic [1:0] class_id);
      return (src_port * PORTS + dst_port) * 4 + int'(class_id);
    endfunction

    // Tx cell finished; returns an empty string or the failure
    function string deliver(int dst_port, beat_t beats[$], longint beat0_edge, output longint latency);
      int unsigned id;
      cell_t       state;
      int          key;
      int          stop;
      beat_t       expected;

      latency = -1;
      stop = dst_port / 2;
      count_both(stop, (dst_port % 2 == 0) ? CNT_TX0 : CNT_TX1);

      id = cell_id(beats[0]);
      if (!cells.exists(id)) begin
        return $sformatf("tx%0d sent cell id %0d that is not in flight (never accepted, dropped, destroyed by reset or already delivered)", dst_port, id);
      end
      state = cells[id];

      for (int k = 0; k < BEATS; k++) begin
        expected = cell_beat(id, state.src_port, state.group, k);
        if (beats[k] !== expected) begin
          return $sformatf("tx%0d cell %0d beat %0d is %h, expected %h", dst_port, id, k, beats[k], expected);
        end
      end

      if (!state.pending[dst_port]) begin
        return $sformatf("tx%0d sent cell %0d (fanout %h) that is not owed to this port", dst_port, id, state.fanout);
      end

      key = order_key(state.src_port, dst_port, state.class_id);
      if (order_queue[key].size() == 0 || order_queue[key][0] != id) begin
        return $sformatf("tx%0d sent cell %0d out of order (rx%0d class %0d, expected cell %0d next)",
                         dst_port, id, state.src_port, state.class_id, order_queue[key].size() ? order_queue[key][0] : 0);
      end
      void'(order_queue[key].pop_front());

      if (!state.delivered_once) begin
        state.delivered_once = 1;
        late(state.src_port / 2, CNT_INSERTED, 0);
        ingress_out[state.src_port / 2]++;
      end
      if (!state.stops_seen[stop]) begin
        state.stops_seen[stop] = 1;
        late(stop, CNT_ADMITTED, 0);
      end

      state.pending[dst_port] = 0;
      if (state.pending[2*stop +: 2] == 2'b00) begin
        egress_out[stop]++;
        if (refusals_allowed && state.fanout[2*stop +: 2] == 2'b11) begin
          egress_out[stop]++;
        end
      end

      latency = beat0_edge - state.accept_edge;
      last_class = state.class_id;
      if (state.pending == 16'h0) begin
        cells.delete(id);
        delivered_cells++;
      end else begin
        cells[id] = state;
      end
      return "";
    endfunction

    // The stops start counting cycles a few edges after the reset release.
    function void reset_released();
      for (int u = 0; u < STOPS; u++) begin
        clear_sure[u][CNT_CYCLES] = sure[u][CNT_CYCLES];
        clear_maybe[u][CNT_CYCLES] = sure[u][CNT_CYCLES] + RESET_RELEASE_EDGES + 4;
        clear_sure[u][CNT_BUSY_SLOTS] = maybe[u][CNT_BUSY_SLOTS];
      end
    endfunction

    function void show_undelivered(int limit);
      int shown;
      shown = 0;
      foreach (cells[id]) begin
        if (shown < limit) begin
          $display("  cell %0d from rx%0d group %0d class %0d accepted at edge %0d, still owed to ports %h of %h",
                   id, cells[id].src_port, cells[id].group, cells[id].class_id, cells[id].accept_edge,
                   cells[id].pending, cells[id].fanout);
        end
        shown++;
      end
    endfunction

    function int undelivered();
      return cells.num();
    endfunction

    // Register writes and reads, applied at request acceptance
    function expect_t request(logic [3:0] opcode, logic [3:0] target, logic [15:0] address, logic [31:0] data);
      expect_t result;
      result.kind = EXPECT_EXACT;
      result.data = '0;
      result.status = 1'b0;
      result.unit = int'(target);
      result.counter = -1;
      result.low = 0;
      result.snapshot = 0;
      result.clears = 0;

      if ((opcode != OP_WRITE && opcode != OP_READ) || target > TARGET_TOP) begin
        result.status = 1'b1;
        return result;
      end
      if (target == TARGET_TOP) begin
        result = top_request(opcode, address, data);
      end else begin
        result = stop_request(int'(target), opcode, address, data);
      end

      // Write responses carry no data.
      if (opcode == OP_WRITE) begin
        result.data = '0;
      end
      return result;
    endfunction

    function expect_t counter_expect(int unit, int counter);
      expect_t result;
      result.kind = EXPECT_COUNTER;
      result.data = '0;
      result.status = 1'b0;
      result.unit = unit;
      result.counter = counter;
      result.low = sure[unit][counter];
      result.snapshot = 0;
      result.clears = 0;
      return result;
    endfunction

    function expect_t stop_request(int stop, logic [3:0] opcode, logic [15:0] address, logic [31:0] data);
      expect_t result;
      bit      write;
      write = (opcode == OP_WRITE);
      result.kind = EXPECT_EXACT;
      result.data = '0;
      result.status = 1'b0;
      result.unit = stop;
      result.counter = -1;
      result.low = 0;
      result.snapshot = 0;
      result.clears = 0;

      if (address >= REG_GROUP_BASE && address < REG_GROUP_BASE + 16'd256) begin
        if (write) begin
          group_table[stop][address[7:0]] = {14'b0, data[17:0]};
        end else begin
          result.data = group_table[stop][address[7:0]];
        end
        return result;
      end

      case (address)
        REG_STOP_ID: begin
          result.data = 32'(stop);
          result.status = write;
        end
        REG_RESERVE_THRESHOLD: begin
          if (write) reserve_threshold[stop] = data[6:0];
          else result.data = 32'(reserve_threshold[stop]);
        end
        REG_PORT_THRESHOLD: begin
          if (write) port_threshold[stop] = data[7:0];
          else result.data = 32'(port_threshold[stop]);
        end
        REG_FREE_THRESHOLD: begin
          if (write) free_threshold[stop] = data[7:0];
          else result.data = 32'(free_threshold[stop]);
        end
        REG_CLASS_WEIGHTS: begin
          if (write) class_weights[stop] = data;
          else result.data = class_weights[stop];
        end
        REG_COUNTER_CLEAR: begin
          if (write) begin
            for (int c = 0; c < COUNTERS; c++) begin
              clear_sure[stop][c] = sure[stop][c];
            end
            result.clears = 1;
          end
        end
        REG_INGRESS_LEVEL: begin
          result.status = write;
          if (!write) begin
            result.kind = EXPECT_LEVEL;
            result.snapshot = ingress_out[stop];
          end
        end
        REG_EGRESS_FREE: begin
          result.status = write;
          if (!write) begin
            result.kind = EXPECT_FREE;
            result.snapshot = egress_out[stop];
          end
        end
        default: begin
          if (address >= REG_RX0_CELLS && address <= REG_CYCLES) begin
            result.status = write;
            if (!write) begin
              result = counter_expect(stop, int'(address - REG_RX0_CELLS) + CNT_RX0);
            end
          end else begin
            result.status = 1'b1;
          end
        end
      endcase
      return result;
    endfunction

    function expect_t top_request(logic [3:0] opcode, logic [15:0] address, logic [31:0] data);
      expect_t result;
      bit      write;
      write = (opcode == OP_WRITE);
      result.kind = EXPECT_EXACT;
      result.data = '0;
      result.status = 1'b0;
      result.unit = TOP_UNIT;
      result.counter = -1;
      result.low = 0;
      result.snapshot = 0;
      result.clears = 0;

      case (address)
        REG_PLL_STATUS: begin
          result.data = 32'd1;
          result.status = write;
        end
        REG_TOKEN_TIMEOUT: begin
          if (write) token_timeout = data[7:0];
          else result.data = 32'(token_timeout);
        end
        REG_TOKENS_INJECTED: begin
          result.status = write;
          if (!write) result = counter_expect(TOP_UNIT, CNT_TOKENS_INJECTED);
        end
        REG_TOKENS_REMOVED: begin
          result.status = write;
          if (!write) result = counter_expect(TOP_UNIT, CNT_TOKENS_REMOVED);
        end
        REG_MGMT_DROPS: begin
          result.status = write;
          if (!write) result = counter_expect(TOP_UNIT, CNT_MGMT_DROPS);
        end
        REG_TOKEN_TEST: begin
          if (write) begin
            // A removed token comes back from the watchdog after the timeout.
            if (data[0]) begin
              count_maybe(TOP_UNIT, CNT_TOKENS_INJECTED);
              late(TOP_UNIT, CNT_TOKENS_INJECTED, (int'(token_timeout == 0 ? 8'd1 : token_timeout) + 3) * RING_SLOTS);
            end
            if (data[1]) begin
              count_maybe(TOP_UNIT, CNT_TOKENS_REMOVED);
              late(TOP_UNIT, CNT_TOKENS_REMOVED, 3 * RING_SLOTS);
            end
          end
        end
        default: begin
          result.status = 1'b1;
        end
      endcase
      return result;
    endfunction

    // Judge a response; returns an empty string or the failure
    function string check_response(expect_t expected, logic [31:0] data, logic status);
      longint high;
      longint low;

      if (status !== expected.status) begin
        return $sformatf("status %0d, expected %0d", status, expected.status);
      end

      case (expected.kind)
        EXPECT_EXACT: begin
          // A counter clear takes effect between request and response.
          if (expected.clears) begin
            for (int c = 0; c < COUNTERS; c++) begin
              clear_maybe[expected.unit][c] = maybe[expected.unit][c];
            end
          end
          if (data !== expected.data) begin
            return $sformatf("data %h, expected %h", data, expected.data);
          end
        end
        EXPECT_COUNTER: begin
          high = maybe[expected.unit][expected.counter] - clear_sure[expected.unit][expected.counter];
          low = expected.low - clear_maybe[expected.unit][expected.counter];
          if (expected.counter == CNT_REFUSED && refusals_allowed) begin
            high = 64'h7fffffff;
          end
          if (longint'(data) < low || longint'(data) > high) begin
            return $sformatf("counter %0d reads %0d, expected %0d to %0d", expected.counter, data, low, high);
          end
        end
        EXPECT_LEVEL: begin
          high = ingress_in[expected.unit] - expected.snapshot;
          if (high > INGRESS_CELLS + 1) begin
            high = INGRESS_CELLS + 1;
          end
          if (longint'(data) > high) begin
            return $sformatf("INGRESS_LEVEL reads %0d, at most %0d cells can be waiting", data, high);
          end
        end
        EXPECT_FREE: begin
          if (egress_depth < 0) begin
            egress_depth = int'(data);
            if (egress_depth != EGRESS_DEPTH) begin
              return $sformatf("EGRESS_FREE reads %0d on an idle stop, expected %0d", data, EGRESS_DEPTH);
            end
            return "";
          end
          low = egress_depth - (egress_in[expected.unit] - expected.snapshot);
          if (longint'(data) > egress_depth || longint'(data) < low) begin
            return $sformatf("EGRESS_FREE reads %0d, expected %0d to %0d", data, low, egress_depth);
          end
        end
        default: ;
      endcase
      return "";
    endfunction

  endclass

endpackage
