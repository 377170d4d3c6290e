package dpd_reference;

  localparam int MAX_SPAN = 16;
  localparam int WRITE_LATENCY = 7;
  localparam int READ_DELAY = 3;
  localparam int SAMPLE_DELAY = 14;
  localparam int QUEUE_READY_LIMIT = 30;
  localparam int MISMATCH_SLACK = 8;
  localparam int NEVER = -1000000000;

  localparam int KIND_ERROR = 0;
  localparam int KIND_LOAD = 1;
  localparam int KIND_READBACK = 2;

  localparam int SLOT_ZERO = 0;
  localparam int SLOT_DATA = 1;
  localparam int SLOT_SPECIAL = 2;

  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_WAITING = 1;
  localparam int ACCESS_ARRIVED = 2;

  localparam int ARRIVE_NONE = 0;
  localparam int ARRIVE_BEFORE = 1;
  localparam int ARRIVE_AFTER = 2;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_COEF = 16'h0010;
  localparam logic [15:0] ADDRESS_RING = 16'h0040;
  localparam logic [15:0] ADDRESS_POINT = 16'h0080;
  localparam logic [15:0] ADDRESS_TABLE_ADDR = 16'h0100;
  localparam logic [15:0] ADDRESS_TABLE_DATA = 16'h0101;

  typedef struct packed {
    int kind;
    int table_index;
    int error_i;
    int error_q;
    logic [31:0] value;
    int accepted;
    int write_edge;
    int serial;
  } operation_t;

  typedef struct packed {
    int edge_index;
    int kind;
    int label;
    int ring;
    int outer;
    int table_index;
  } slot_t;

  typedef struct packed {
    int edge_index;
    bit check;
    bit valid;
    logic [63:0] data;
  } expected_t;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct {
    int edge_index;
    bit symbol_transfer;
    logic [15:0] symbol_data;
    bit error_transfer;
    logic [47:0] error_data;
    bit error_ready;
    bit sample_valid;
    logic [63:0] sample_data;
  } observation_t;

  function automatic int sign16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int saturate16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int round_to_12(int value);
    int rounded;
    rounded = (value + 8) >>> 4;
    return rounded > 2047 ? 2047 : rounded;
  endfunction

  function automatic int adaptation_delta(int error, int k);
    return (error + (1 << (k - 1))) >>> k;
  endfunction

  function automatic logic [31:0] update_entry(logic [31:0] entry, int error_i, int error_q, int k);
    int i;
    int q;
    i = saturate16(sign16(entry[15:0]) + adaptation_delta(error_i, k));
    q = saturate16(sign16(entry[31:16]) + adaptation_delta(error_q, k));
    return {q[15:0], i[15:0]};
  endfunction

  function automatic int output_sample(longint total);
    longint quotient;
    longint remainder;
    quotient = total >>> 6;
    remainder = total - (quotient << 6);
    if (remainder > 32 || (remainder == 32 && quotient[0])) quotient = quotient + 1;
    if (quotient > 32767) return 32767;
    if (quotient < -32768) return -32768;
    return int'(quotient);
  endfunction

  function automatic int unsigned mix(int unsigned hash, int unsigned value);
    hash = hash ^ value;
    hash = hash * 32'h0100_0193;
    return hash ^ (hash >> 15);
  endfunction

  class outcome;
    int span;

    logic [31:0] entries [512];
    bit loaded [512];
    int unsigned entries_hash;

    bit [1:0] group;
    bit adapt_enable;
    bit [2:0] step_size;
    int coefficient [MAX_SPAN + 1];
    bit [2:0] ring_map [64];
    logic [31:0] points [4];
    bit [8:0] table_address;
    bit table_address_known;

    int mismatch_last;
    int mismatch_first_since_clear;
    int clear_edge;

    bit saturated;
    bit saturated_unknown;
    bit clamp_now;
    bit clamp_unknown_now;
    bit saturated_clear;
    bit saturated_clear_last;
    bit saturated_read;
    bit saturated_read_last;
    int saturated_read_serial;

    operation_t operations [$];
    int last_write;

    slot_t slots [$];
    int window_i [MAX_SPAN + 1];
    int window_q [MAX_SPAN + 1];
    bit window_known [MAX_SPAN + 1];
    bit sample_valid;
    expected_t expected [$];

    int access_state;
    int access_serial;
    bit abandoned_waiting;
    logic [31:0] read_value;
    logic [31:0] read_unknown;
    bit read_ready;
    int access_edge;
    bit access_is_table;
    bit kept_through_reset;
    int current_edge;
    string reason;

    function new(int span_value);
      span = span_value;
      foreach (entries[index]) begin
        entries[index] = '0;
        loaded[index] = 0;
      end
      entries_hash = 0;
      operations.delete();
      last_write = NEVER;
      abandoned_waiting = 0;
      access_state = ACCESS_NONE;
      access_serial = 0;
      kept_through_reset = 0;
      saturated_read_serial = 0;
      table_address = 0;
      table_address_known = 0;
      reset_registers(0);
      clear_pipeline();
      reason = "";
    endfunction

    function outcome copy();
      outcome twin;
      twin = new this;
      return twin;
    endfunction

    // registers and pipeline at a compute reset, which leaves TABLE_ADDR alone
    function void reset_registers(int edge_index);
      group = 0;
      adapt_enable = 0;
      step_size = 0;
      foreach (coefficient[index]) coefficient[index] = 0;
      foreach (ring_map[index]) ring_map[index] = 0;
      foreach (points[index]) points[index] = '0;
      mismatch_last = NEVER;
      mismatch_first_since_clear = NEVER;
      clear_edge = edge_index;
      saturated = 0;
      saturated_unknown = 0;
      clamp_now = 0;
      clamp_unknown_now = 0;
      saturated_clear = 0;
      saturated_clear_last = 0;
      saturated_read = 0;
      saturated_read_last = 0;
    endfunction

    function void clear_pipeline();
      slots.delete();
      foreach (window_i[index]) begin
        window_i[index] = 0;
        window_q[index] = 0;
        window_known[index] = 1;
      end
      sample_valid = 0;
      expected.delete();
    endfunction

    function void set_entry(int index, logic [31:0] value, bit known);
      if (loaded[index]) entries_hash = entries_hash - mix(index, entries[index]);
      entries[index] = value;
      loaded[index] = known;
      if (known) entries_hash = entries_hash + mix(index, value);
    endfunction

    // queue
    function int waiting();
      int count;
      count = 0;
      foreach (operations[index]) begin
        if (operations[index].kind == KIND_ERROR && operations[index].write_edge - 4 > current_edge) count++;
      end
      return count;
    endfunction

    function void schedule(operation_t operation);
      operation.write_edge = operation.accepted + WRITE_LATENCY;
      if (operation.write_edge <= last_write) operation.write_edge = last_write + 1;
      last_write = operation.write_edge;
      operations.push_back(operation);
    endfunction

    // a table access made while TABLE_ADDR is undefined has the index -1
    function void apply(operation_t operation);
      int index;
      index = operation.table_index;
      case (operation.kind)
        KIND_ERROR: begin
          note_clamp(operation);
          if (loaded[index]) begin
            set_entry(index, update_entry(entries[index], operation.error_i, operation.error_q, 4 + step_size), 1);
          end
        end
        KIND_LOAD: begin
          if (index < 0) foreach (entries[other]) set_entry(other, '0, 0);
          else set_entry(index, operation.value, 1);
          if (operation.serial == access_serial) begin
            read_ready = 1;
            access_edge = operation.write_edge;
          end
        end
        default: begin
          if (operation.serial == access_serial) begin
            read_value = index < 0 ? '0 : entries[index];
            read_unknown = index >= 0 && loaded[index] ? '0 : '1;
            read_ready = 1;
            access_edge = operation.write_edge;
          end
        end
      endcase
    endfunction

    function void note_clamp(operation_t operation);
      int index;
      index = operation.table_index;
      if (!loaded[index]) clamp_unknown_now = 1;
      else if (clamps(entries[index], operation.error_i, operation.error_q, 4 + step_size)) clamp_now = 1;
    endfunction

    function bit clamps(logic [31:0] entry, int error_i, int error_q, int k);
      int sum_i;
      int sum_q;
      sum_i = sign16(entry[15:0]) + adaptation_delta(error_i, k);
      sum_q = sign16(entry[31:16]) + adaptation_delta(error_q, k);
      return saturate16(sum_i) != sum_i || saturate16(sum_q) != sum_q;
    endfunction

    // SATURATED after the edge before this one, which the clamp of the error written at this edge sets.
    // a clear or read performed at an edge acts on the flag after that edge, so both are taken up one edge later.
    function void saturated_status();
      saturated = clamp_now || (saturated && !saturated_clear_last);
      saturated_unknown = clamp_unknown_now || (saturated_unknown && !saturated_clear_last);
      if (saturated_read_last && access_state == ACCESS_ARRIVED && access_serial == saturated_read_serial) begin
        read_value[1] = saturated;
        read_unknown[1] = saturated_unknown && !saturated;
        read_ready = 1;
      end
      clamp_now = 0;
      clamp_unknown_now = 0;
      saturated_clear_last = saturated_clear;
      saturated_read_last = saturated_read;
      saturated_clear = 0;
      saturated_read = 0;
    endfunction

    // status bit with the unknown latency of the mismatch flag
    function void mismatch_status(output bit value, output bit unknown);
      bit definitely;
      bit possibly;
      definitely = mismatch_first_since_clear != NEVER && mismatch_first_since_clear + MISMATCH_SLACK <= current_edge;
      possibly = mismatch_last != NEVER && mismatch_last >= clear_edge - MISMATCH_SLACK;
      value = definitely;
      unknown = !definitely && possibly;
    endfunction

    // an abandoned access is performed with a serial of its own, so it leaves the current access alone
    function void perform(access_t access, int serial);
      operation_t operation;
      bit flag;
      bit flag_unknown;
      bit current;
      current = serial == access_serial;
      if (current) begin
        access_state = ACCESS_ARRIVED;
        access_is_table = access.address == ADDRESS_TABLE_DATA;
        read_value = '0;
        read_unknown = '0;
        read_ready = !access_is_table;
        access_edge = NEVER;
      end
      if (access.address == ADDRESS_TABLE_DATA) begin
        operation.kind = access.write ? KIND_LOAD : KIND_READBACK;
        operation.table_index = table_address_known ? int'(table_address) : -1;
        operation.error_i = 0;
        operation.error_q = 0;
        operation.value = access.data;
        operation.accepted = current_edge;
        operation.write_edge = 0;
        operation.serial = serial;
        schedule(operation);
        table_address = table_address + 1;
        return;
      end
      if (access.write) begin
        if (access.address == ADDRESS_CONTROL) begin
          group = access.data[1:0];
          adapt_enable = access.data[4];
          step_size = access.data[10:8];
        end else if (access.address == ADDRESS_STATUS) begin
          if (access.data[0]) begin
            clear_edge = current_edge;
            mismatch_first_since_clear = NEVER;
          end
          if (access.data[1]) saturated_clear = 1;
        end else if (access.address >= ADDRESS_COEF && access.address <= ADDRESS_COEF + span) begin
          coefficient[access.address - ADDRESS_COEF] = int'($signed(access.data[11:0]));
        end else if (access.address >= ADDRESS_RING && access.address < ADDRESS_RING + 64) begin
          ring_map[access.address - ADDRESS_RING] = access.data[2:0];
        end else if (access.address >= ADDRESS_POINT && access.address < ADDRESS_POINT + 4) begin
          points[access.address - ADDRESS_POINT] = access.data;
        end else if (access.address == ADDRESS_TABLE_ADDR) begin
          table_address = access.data[8:0];
          table_address_known = 1;
        end
        return;
      end
      if (!current) return;
      if (access.address == ADDRESS_ID) begin
        read_value = 32'h4450_0200 | span;
      end else if (access.address == ADDRESS_CONTROL) begin
        read_value = {21'd0, step_size, 3'd0, adapt_enable, 2'd0, group};
      end else if (access.address == ADDRESS_STATUS) begin
        mismatch_status(flag, flag_unknown);
        read_value = {18'd0, 6'(waiting()), 7'd0, flag};
        read_unknown = {31'd0, flag_unknown};
        read_ready = 0;
        saturated_read = 1;
        saturated_read_serial = serial;
      end else if (access.address >= ADDRESS_COEF && access.address <= ADDRESS_COEF + span) begin
        read_value = coefficient[access.address - ADDRESS_COEF];
      end else if (access.address >= ADDRESS_RING && access.address < ADDRESS_RING + 64) begin
        read_value = {29'd0, ring_map[access.address - ADDRESS_RING]};
      end else if (access.address >= ADDRESS_POINT && access.address < ADDRESS_POINT + 4) begin
        read_value = points[access.address - ADDRESS_POINT];
      end else if (access.address == ADDRESS_TABLE_ADDR) begin
        read_value = {23'd0, table_address};
        if (!table_address_known) read_unknown = 32'h1FF;
      end
    endfunction

    // compute reset at the third edge that samples rst_n low, at which nothing is written
    function void compute_reset(int edge_index);
      current_edge = edge_index;

      // results taken at the edge before
      // a readback takes its result one edge before the write of its slot, and a STATUS read performed at the edge
      // before sees the clamp of the error whose write is dropped here
      foreach (operations[index]) begin
        if (operations[index].write_edge != edge_index) continue;
        if (operations[index].kind == KIND_READBACK) apply(operations[index]);
        if (operations[index].kind == KIND_ERROR) note_clamp(operations[index]);
      end
      saturated_status();

      // the rest is dropped whole, and a dropped table access does not advance TABLE_ADDR
      foreach (operations[index]) begin
        if (operations[index].kind == KIND_LOAD ||
            (operations[index].kind == KIND_READBACK && operations[index].write_edge != edge_index))
          table_address = table_address - 1;
      end
      operations.delete();
      last_write = NEVER;
      reset_registers(edge_index);
      clear_pipeline();

      // an access done before the reset keeps its acknowledge, and any other is performed after it
      if (access_state == ACCESS_ARRIVED && read_ready) begin
        kept_through_reset = 1;
      end else if (access_state != ACCESS_NONE) begin
        access_state = ACCESS_WAITING;
        read_ready = 0;
        access_edge = NEVER;
      end
      for (int index = 1; index <= SAMPLE_DELAY; index++) begin
        expected_t zero;
        zero.edge_index = edge_index + index;
        zero.check = 1;
        zero.valid = 0;
        zero.data = '0;
        expected.push_back(zero);
      end
    endfunction

    // observations of the cycle before this edge
    function bit observe(observation_t seen, bit check_ready, bit ready_expected_high);
      bit ready;
      current_edge = seen.edge_index - 1;
      if (check_ready) begin
        ready = ready_expected_high && waiting() <= QUEUE_READY_LIMIT;
        if (seen.error_ready !== ready) begin
          reason = $sformatf("edge %0d: error_tready expected %0d seen %0d (%0d errors waiting)",
                             seen.edge_index, ready, seen.error_ready, waiting());
          return 0;
        end
      end
      while (expected.size() > 0 && expected[0].edge_index < seen.edge_index) void'(expected.pop_front());
      if (expected.size() > 0 && expected[0].edge_index == seen.edge_index) begin
        expected_t item;
        item = expected.pop_front();
        if (item.check) begin
          if (seen.sample_valid !== item.valid || seen.sample_data !== item.data) begin
            reason = $sformatf("edge %0d: sample of slot %0d expected valid %0d data %016h seen valid %0d data %016h",
                               seen.edge_index, seen.edge_index - SAMPLE_DELAY, item.valid, item.data,
                               seen.sample_valid, seen.sample_data);
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function void close_access();
      access_state = ACCESS_NONE;
      access_is_table = 0;
      kept_through_reset = 0;
      access_edge = NEVER;
      read_value = '0;
      read_unknown = '0;
      read_ready = 0;
    endfunction

    function bit compares(int edge_index);
      foreach (expected[index]) if (expected[index].edge_index == edge_index) return expected[index].check;
      return 0;
    endfunction

    function void skip_samples(int first_edge, int last_edge);
      foreach (expected[index]) begin
        if (expected[index].edge_index >= first_edge && expected[index].edge_index <= last_edge) expected[index].check = 0;
      end
    endfunction

    // one rising edge of clk
    function void advance(observation_t seen, int arrive, access_t access, bit abandoned_arrive,
                          access_t abandoned_access, int abandoned_serial);
      operation_t operation;
      slot_t slot;
      current_edge = seen.edge_index;

      // transfers and arrivals
      if (abandoned_arrive) begin
        perform(abandoned_access, abandoned_serial);
        abandoned_waiting = 0;
      end
      if (arrive != ARRIVE_NONE) abandoned_waiting = 0;
      if (arrive == ARRIVE_BEFORE) perform(access, access_serial);
      if (seen.error_transfer && adapt_enable) begin
        operation.kind = KIND_ERROR;
        operation.table_index = int'(seen.error_data[8:0]);
        operation.error_i = sign16(seen.error_data[31:16]);
        operation.error_q = sign16(seen.error_data[47:32]);
        operation.value = '0;
        operation.accepted = current_edge;
        operation.write_edge = 0;
        operation.serial = 0;
        schedule(operation);
      end
      if (arrive == ARRIVE_AFTER) perform(access, access_serial);

      // writes
      while (operations.size() > 0 && operations[0].write_edge == current_edge) apply(operations.pop_front());
      saturated_status();

      // slot formation
      slot.edge_index = current_edge;
      slot.kind = SLOT_ZERO;
      slot.label = 0;
      slot.ring = 0;
      slot.outer = 0;
      slot.table_index = 0;
      if (seen.symbol_transfer) begin
        slot.label = int'(seen.symbol_data[5:0]);
        if (seen.symbol_data[8] || seen.symbol_data[9]) begin
          slot.kind = SLOT_SPECIAL;
        end else begin
          slot.kind = SLOT_DATA;
          slot.ring = int'(ring_map[slot.label][1:0]);
          slot.outer = int'(ring_map[slot.label][2]);
          if (seen.symbol_data[7:6] != group) begin
            mismatch_last = current_edge;
            if (mismatch_first_since_clear == NEVER) mismatch_first_since_clear = current_edge;
          end
        end
      end
      slots.push_back(slot);

      // context of the slot before
      if (slots.size() >= 2 && slots[slots.size() - 2].kind == SLOT_DATA) begin
        int outer;
        outer = slots.size() >= 3 ? slots[slots.size() - 3].outer : 0;
        slots[slots.size() - 2].table_index = slots[slots.size() - 2].label * 8 + slot.ring * 2 + outer;
      end

      // table read and filter
      if (slots[0].edge_index <= current_edge - READ_DELAY) read_slot(slots.pop_front());

      // history that no later edge can see, so that equal outcomes merge
      if (last_write <= current_edge + WRITE_LATENCY - 1) last_write = NEVER;
      if (mismatch_first_since_clear == NEVER && mismatch_last < clear_edge - MISMATCH_SLACK && clear_edge <= current_edge) begin
        mismatch_last = NEVER;
        clear_edge = NEVER;
      end
      if (mismatch_first_since_clear != NEVER && mismatch_first_since_clear + MISMATCH_SLACK <= current_edge) begin
        mismatch_first_since_clear = NEVER + 1;
        clear_edge = NEVER + 1;
      end
    endfunction

    function void read_slot(slot_t slot);
      int point_i;
      int point_q;
      bit known;
      longint total [4];
      expected_t item;
      known = 1;
      point_i = 0;
      point_q = 0;
      if (slot.kind == SLOT_DATA) begin
        point_i = sign16(entries[slot.table_index][15:0]);
        point_q = sign16(entries[slot.table_index][31:16]);
        known = loaded[slot.table_index];
      end else if (slot.kind == SLOT_SPECIAL) begin
        point_i = sign16(points[slot.label % 4][15:0]);
        point_q = sign16(points[slot.label % 4][31:16]);
      end
      for (int j = span; j > 0; j--) begin
        window_i[j] = window_i[j - 1];
        window_q[j] = window_q[j - 1];
        window_known[j] = window_known[j - 1];
      end
      window_i[0] = round_to_12(point_i);
      window_q[0] = round_to_12(point_q);
      window_known[0] = known;
      if (slot.kind != SLOT_ZERO) sample_valid = 1;

      item.edge_index = slot.edge_index + SAMPLE_DELAY;
      item.check = 1;
      item.valid = sample_valid;
      item.data = '0;
      for (int j = 0; j <= span; j++) if (!window_known[j]) item.check = 0;
      if (sample_valid) begin
        foreach (total[index]) total[index] = 0;
        for (int j = 0; j <= span; j++) begin
          int tap;
          tap = coefficient[2 * j <= span ? 2 * j : 2 * span - 2 * j];
          total[0] += longint'(tap) * window_i[j];
          total[1] += longint'(tap) * window_q[j];
        end
        for (int j = 0; j < span; j++) begin
          int tap;
          tap = coefficient[2 * j + 1 <= span ? 2 * j + 1 : 2 * span - 2 * j - 1];
          total[2] += longint'(tap) * window_i[j];
          total[3] += longint'(tap) * window_q[j];
        end
        for (int index = 0; index < 4; index++) begin
          int value;
          value = output_sample(total[index]);
          item.data[16 * index +: 16] = value[15:0];
        end
      end
      expected.push_back(item);
    endfunction

    // state compared when merging equal outcomes
    function int unsigned signature();
      int unsigned hash;
      hash = entries_hash;
      hash = mix(hash, {group, adapt_enable, step_size, table_address, table_address_known, 2'(access_state),
                        abandoned_waiting, read_ready, sample_valid, access_is_table, kept_through_reset});
      hash = mix(hash, mismatch_last);
      hash = mix(hash, mismatch_first_since_clear);
      hash = mix(hash, clear_edge);
      hash = mix(hash, {saturated, saturated_unknown, saturated_clear_last, saturated_read_last});
      hash = mix(hash, saturated_read_serial);
      hash = mix(hash, last_write);
      hash = mix(hash, read_value);
      hash = mix(hash, read_unknown);
      hash = mix(hash, access_edge);
      foreach (operations[index]) begin
        hash = mix(hash, operations[index].write_edge);
        hash = mix(hash, operations[index].table_index + 1024 * operations[index].kind);
        hash = mix(hash, operations[index].error_i);
        hash = mix(hash, operations[index].error_q);
        hash = mix(hash, operations[index].value);
      end
      foreach (slots[index]) hash = mix(hash, slots[index].table_index + 1024 * slots[index].kind + 4096 * slots[index].outer);
      for (int j = 0; j <= span; j++) hash = mix(hash, {window_i[j][15:0], window_q[j][15:0]});
      foreach (expected[index]) begin
        hash = mix(hash, expected[index].data[31:0]);
        hash = mix(hash, expected[index].data[63:32]);
        hash = mix(hash, {expected[index].edge_index[29:0], expected[index].check, expected[index].valid});
      end
      foreach (coefficient[index]) hash = mix(hash, coefficient[index]);
      foreach (ring_map[index]) hash = mix(hash, ring_map[index]);
      foreach (points[index]) hash = mix(hash, points[index]);
      return hash;
    endfunction

    function bit same(outcome other);
      if (signature() != other.signature()) return 0;
      if (operations.size() != other.operations.size() || expected.size() != other.expected.size()) return 0;
      if (slots.size() != other.slots.size()) return 0;
      foreach (operations[index]) if (operations[index] != other.operations[index]) return 0;
      foreach (expected[index]) if (expected[index] != other.expected[index]) return 0;
      foreach (slots[index]) if (slots[index] != other.slots[index]) return 0;
      for (int j = 0; j <= span; j++) begin
        if (window_i[j] != other.window_i[j] || window_q[j] != other.window_q[j]) return 0;
        if (window_known[j] != other.window_known[j]) return 0;
      end
      foreach (entries[index]) begin
        if (loaded[index] != other.loaded[index]) return 0;
        if (loaded[index] && entries[index] != other.entries[index]) return 0;
      end
      if (mismatch_last != other.mismatch_last || mismatch_first_since_clear != other.mismatch_first_since_clear) return 0;
      if (clear_edge != other.clear_edge || last_write != other.last_write) return 0;
      if (saturated != other.saturated || saturated_unknown != other.saturated_unknown) return 0;
      if (saturated_clear_last != other.saturated_clear_last || saturated_read_last != other.saturated_read_last) return 0;
      if (saturated_read_serial != other.saturated_read_serial) return 0;
      if (read_value != other.read_value || read_unknown != other.read_unknown || access_edge != other.access_edge) return 0;
      if (group != other.group || adapt_enable != other.adapt_enable || step_size != other.step_size) return 0;
      if (table_address != other.table_address || access_state != other.access_state) return 0;
      if (table_address_known != other.table_address_known || kept_through_reset != other.kept_through_reset) return 0;
      if (abandoned_waiting != other.abandoned_waiting || read_ready != other.read_ready) return 0;
      if (sample_valid != other.sample_valid || access_is_table != other.access_is_table) return 0;
      foreach (coefficient[index]) if (coefficient[index] != other.coefficient[index]) return 0;
      foreach (ring_map[index]) if (ring_map[index] != other.ring_map[index]) return 0;
      foreach (points[index]) if (points[index] != other.points[index]) return 0;
      return 1;
    endfunction

  endclass

endpackage
