// Packet buffer reference model

package pb_ref_model;

  localparam int DATA_W = pb_pkg::DATA_W;
  localparam int TAG_W = pb_pkg::TAG_W;
  localparam int ADDR_W = pb_pkg::ADDR_W;
  localparam int GROUPS = pb_pkg::GROUPS;
  localparam int LANES = pb_pkg::LANES;
  localparam int CELLS = 1 << ADDR_W;
  localparam int CODE_BITS = pb_pkg::CODE_W;

  typedef logic [ADDR_W-1:0] address_t;
  typedef logic [DATA_W-1:0] data_t;
  typedef logic [TAG_W-1:0] tag_t;
  typedef logic [ADDR_W-1:0][ADDR_W-1:0] matrix_t;

  typedef enum int {
    INJECT_NONE,
    INJECT_SINGLE,
    INJECT_DOUBLE
  } inject_t;

  // Address hash

  function automatic address_t hash_address(matrix_t rows, address_t key, address_t address);
    address_t hashed;
    for (int i = 0; i < ADDR_W; i++) begin
      hashed[i] = (^(rows[i] & address)) ^ key[i];
    end
    return hashed;
  endfunction

  function automatic int group_of(matrix_t rows, address_t key, address_t address);
    address_t hashed;
    hashed = hash_address(rows, key, address);
    return int'(hashed[1:0]);
  endfunction

  function automatic int bank_of(matrix_t rows, address_t key, address_t address);
    address_t hashed;
    hashed = hash_address(rows, key, address);
    return int'(hashed[2]);
  endfunction

  function automatic matrix_t identity_matrix();
    matrix_t rows;
    for (int i = 0; i < ADDR_W; i++) begin
      rows[i] = address_t'(1) << i;
    end
    return rows;
  endfunction

  // Invertibility over GF(2)

  function automatic bit is_invertible(matrix_t rows);
    matrix_t work;
    int pivot;
    work = rows;
    for (int column = 0; column < ADDR_W; column++) begin
      pivot = -1;
      for (int i = column; i < ADDR_W; i++) begin
        if (pivot < 0 && work[i][column]) begin
          pivot = i;
        end
      end
      if (pivot < 0) begin
        return 0;
      end
      if (pivot != column) begin
        address_t swap;
        swap = work[pivot];
        work[pivot] = work[column];
        work[column] = swap;
      end
      for (int i = 0; i < ADDR_W; i++) begin
        if (i != column && work[i][column]) begin
          work[i] = work[i] ^ work[column];
        end
      end
    end
    return 1;
  endfunction

  // Random numbers

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next();
      return int'((value >> 16) % longint'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function data_t cell_data();
      data_t value;
      for (int i = 0; i < DATA_W / 64; i++) begin
        value[i*64 +: 64] = next();
      end
      return value;
    endfunction

    function tag_t cell_tag();
      return tag_t'(next() >> 8);
    endfunction

    function matrix_t invertible_matrix();
      matrix_t rows;
      do begin
        for (int i = 0; i < ADDR_W; i++) begin
          rows[i] = address_t'(next() >> 20);
        end
      end while (!is_invertible(rows));
      return rows;
    endfunction
  endclass

  // Address pool with constant-time random pick

  class address_pool;
    address_t members[$];
    int position[CELLS];

    function new();
      for (int i = 0; i < CELLS; i++) begin
        position[i] = -1;
      end
    endfunction

    function int size();
      return members.size();
    endfunction

    function bit contains(address_t address);
      return position[address] >= 0;
    endfunction

    function void add(address_t address);
      if (position[address] >= 0) begin
        return;
      end
      position[address] = members.size();
      members.push_back(address);
    endfunction

    function void remove(address_t address);
      int index;
      address_t last;
      index = position[address];
      if (index < 0) begin
        return;
      end
      last = members[members.size() - 1];
      members[index] = last;
      position[last] = index;
      void'(members.pop_back());
      position[address] = -1;
    endfunction

    function address_t pick(random_source source);
      return members[source.below(members.size())];
    endfunction

    function void clear();
      while (members.size() > 0) begin
        position[members[members.size() - 1]] = -1;
        void'(members.pop_back());
      end
    endfunction

    function void fill();
      clear();
      for (int i = 0; i < CELLS; i++) begin
        add(address_t'(i));
      end
    endfunction
  endclass

  // Shadow mapping history

  typedef struct {
    matrix_t rows;
    address_t key;
    longint from_cycle;
  } mapping_t;

  // Keep every matrix and key that the shadow registers held, from the edge at which each took effect
  // A commit checks and applies one of them, taken whole as its check starts, so the active mapping after the commit
  // must be one that was held at some edge between the strobe and the commit's end.
  class shadow_history;
    mapping_t held [$];

    function void start(matrix_t rows, address_t key, longint cycle);
      mapping_t mapping;
      held.delete();
      mapping.rows = rows;
      mapping.key = key;
      mapping.from_cycle = cycle;
      held.push_back(mapping);
    endfunction

    function void write_row(int index, address_t row, longint cycle);
      mapping_t mapping;
      mapping = held[$];
      mapping.rows[index] = row;
      mapping.from_cycle = cycle;
      held.push_back(mapping);
    endfunction

    function void write_key(address_t key, longint cycle);
      mapping_t mapping;
      mapping = held[$];
      mapping.key = key;
      mapping.from_cycle = cycle;
      held.push_back(mapping);
    endfunction

    // Tell whether a mapping was held at some edge from first_cycle to last_cycle
    function bit held_between(matrix_t rows, address_t key, longint first_cycle, longint last_cycle);
      foreach (held[i]) begin
        longint until_cycle;
        until_cycle = (i + 1 < held.size()) ? held[i + 1].from_cycle - 1 : last_cycle;
        if (held[i].rows == rows && held[i].key == key && held[i].from_cycle <= last_cycle
            && until_cycle >= first_cycle) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // Cell versions and requests

  typedef struct {
    data_t data;
    tag_t tag;
    inject_t inject;
    int group;
    longint cycle;
    int lane;
  } version_t;

  typedef struct {
    address_t address;
    bit known;
    int first_version;
    longint accept_cycle;
  } request_t;

  // Scoreboard against the interface rules

  class reference_model;
    version_t history[CELLS][$];
    int history_base[CELLS];
    bit known[CELLS];
    int pending_reads[CELLS];

    request_t egress_queue[LANES][$];
    address_t freed_queue[LANES][$];
    longint freed_deadline[LANES][$];
    int egress_count[LANES];
    int freed_count[LANES];
    int shown_count[LANES];

    int stored;
    int stored_raised;
    int stored_lowered;
    int writes_accepted;
    int reads_accepted;
    int cells_delivered;
    int uncorrectable_seen[GROUPS];
    bit status_corrected;
    bit status_uncorrectable;
    string message;

    function new();
      writes_accepted = 0;
      reads_accepted = 0;
      cells_delivered = 0;
      message = "";
      clear();
    endfunction

    // Forget everything on a clk-domain reset
    function void clear();
      for (int i = 0; i < CELLS; i++) begin
        history[i].delete();
        history_base[i] = 0;
        known[i] = 0;
        pending_reads[i] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        egress_queue[lane].delete();
        freed_queue[lane].delete();
        freed_deadline[lane].delete();
        egress_count[lane] = 0;
        freed_count[lane] = 0;
        shown_count[lane] = 0;
      end
      stored = 0;
      stored_raised = 0;
      stored_lowered = 0;
      for (int g = 0; g < GROUPS; g++) begin
        uncorrectable_seen[g] = 0;
      end
      status_corrected = 0;
      status_uncorrectable = 0;
    endfunction

    function int outstanding(int lane);
      return egress_queue[lane].size();
    endfunction

    function int unfreed(int lane);
      return freed_queue[lane].size();
    endfunction

    function bit drained();
      for (int lane = 0; lane < LANES; lane++) begin
        if (egress_queue[lane].size() != 0 || freed_queue[lane].size() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Record an accepted write
    function void write(int lane, address_t address, data_t data, tag_t tag, inject_t inject, int group,
                        longint cycle);
      version_t version;
      if (pending_reads[address] == 0 && history[address].size() > 0) begin
        history_base[address] += history[address].size();
        history[address].delete();
      end
      version.data = data;
      version.tag = tag;
      version.inject = inject;
      version.group = group;
      version.cycle = cycle;
      version.lane = lane;
      history[address].push_back(version);
      known[address] = 1;
      writes_accepted++;
      stored_raised++;
    endfunction

    // Record an accepted read after the writes of its edge
    function void read(int lane, address_t address, longint cycle);
      request_t request;
      request.address = address;
      request.known = known[address];
      request.first_version = history_base[address] + history[address].size() - 1;
      request.accept_cycle = cycle;
      if (known[address]) begin
        pending_reads[address]++;
      end
      egress_queue[lane].push_back(request);
      freed_queue[lane].push_back(address);
      reads_accepted++;
    endfunction

    // Check a delivered cell against the versions its read may return
    function bit egress(int lane, data_t data, tag_t tag, bit error);
      request_t request;
      int index;
      bit matched;
      message = "";
      if (egress_queue[lane].size() == 0) begin
        message = $sformatf("lane %0d delivered a cell with no read outstanding (tag %h)", lane, tag);
        return 0;
      end
      request = egress_queue[lane].pop_front();
      cells_delivered++;
      egress_count[lane]++;
      if (!request.known) begin
        return 1;
      end
      pending_reads[request.address]--;
      matched = 0;
      for (index = request.first_version - history_base[request.address];
           index < history[request.address].size() && !matched; index++) begin
        version_t version;
        version = history[request.address][index];
        if (error) begin
          if (version.inject == INJECT_DOUBLE) begin
            matched = 1;
            uncorrectable_seen[version.group]++;
          end
        end
        else if (version.data === data && version.tag === tag) begin
          matched = 1;
        end
      end
      if (!matched) begin
        version_t expected;
        expected = history[request.address][request.first_version - history_base[request.address]];
        message = $sformatf("lane %0d address %0d read at cycle %0d: err %0b tag %h data %h, expected tag %h data %h (write at cycle %0d) or a later write",
                            lane, request.address, request.accept_cycle, error, tag, data[63:0],
                            expected.tag, expected.data[63:0], expected.cycle);
        return 0;
      end
      return 1;
    endfunction

    // Check a freed address against the per-lane request order
    function bit freed(int lane, address_t address);
      address_t expected;
      message = "";
      if (freed_queue[lane].size() == 0) begin
        message = $sformatf("lane %0d freed address %0d with no read outstanding", lane, address);
        return 0;
      end
      expected = freed_queue[lane].pop_front();
      if (freed_count[lane] < shown_count[lane]) begin
        void'(freed_deadline[lane].pop_front());
      end
      freed_count[lane]++;
      stored_lowered++;
      if (expected != address) begin
        message = $sformatf("lane %0d freed address %0d, expected %0d", lane, address, expected);
        return 0;
      end
      return 1;
    endfunction

    // Net the writes and freed addresses of one cycle into the stored count, held within 0 and CELLS
    function void count_cycle();
      stored += stored_raised - stored_lowered;
      if (stored < 0) begin
        stored = 0;
      end
      if (stored > CELLS) begin
        stored = CELLS;
      end
      stored_raised = 0;
      stored_lowered = 0;
    endfunction

    // Step STATUS[6:5] over one clk edge
    // An ECC event at the edge of a clearing write keeps its bit set, so that no event is lost.
    function logic [1:0] summary_next(logic [1:0] bits, bit corrected, bit uncorrectable, bit write,
                                      logic [31:0] data, logic [3:0] strobe);
      logic [1:0] next;
      next = bits;
      if (corrected) begin
        next[0] = 1;
      end
      else if (write && strobe[0] && data[5]) begin
        next[0] = 0;
      end
      if (uncorrectable) begin
        next[1] = 1;
      end
      else if (write && strobe[0] && data[6]) begin
        next[1] = 0;
      end
      return next;
    endfunction

    function void status_edge(bit corrected, bit uncorrectable, bit write, logic [31:0] data = '0,
                              logic [3:0] strobe = '0);
      logic [1:0] bits;
      bits = summary_next({status_uncorrectable, status_corrected}, corrected, uncorrectable, write, data, strobe);
      status_corrected = bits[0];
      status_uncorrectable = bits[1];
    endfunction

    function logic [31:0] status_summary();
      return {25'b0, status_uncorrectable, status_corrected, 5'b0};
    endfunction

    // Step an ECC counter over one clk edge
    // The counter stops at its last value, and a CTRL.clear at the same edge wins over an error.
    function longint counter_next(longint count, bit error, bit clear, longint last);
      if (clear) begin
        return 0;
      end
      if (error && count < last) begin
        return count + 1;
      end
      return count;
    endfunction

    // Give the acceptance cycle of a head cell shown for the first time, else -1
    function longint newly_shown(int lane);
      if (shown_count[lane] == egress_count[lane] && egress_queue[lane].size() > 0) begin
        return egress_queue[lane][0].accept_cycle;
      end
      return -1;
    endfunction

    // Note the head cell on egL_valid, whose address is due by the next cycle
    function void shown(int lane, longint cycle);
      if (shown_count[lane] == egress_count[lane] && egress_queue[lane].size() > 0) begin
        if (freed_count[lane] <= shown_count[lane]) begin
          freed_deadline[lane].push_back(cycle + 1);
        end
        shown_count[lane]++;
      end
    endfunction

    // Check that shown cells have had their address freed in time
    function bit freed_in_time(longint cycle);
      message = "";
      for (int lane = 0; lane < LANES; lane++) begin
        if (freed_deadline[lane].size() > 0 && freed_deadline[lane][0] < cycle) begin
          message = $sformatf("lane %0d address %0d not freed by cycle %0d, the cycle after it showed", lane,
                              freed_queue[lane][0], freed_deadline[lane][0]);
          void'(freed_deadline[lane].pop_front());
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
