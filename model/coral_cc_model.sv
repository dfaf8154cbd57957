package coral_cc_model_pkg;

  typedef struct {
    bit         cfg;
    bit [5:0]   id;
    bit [19:0]  handle;
    bit [31:0]  mask;
    bit [511:0] offset;
  } coral_cc_request_t;

  typedef struct {
    bit          cfg;
    bit          err;
    bit [5:0]    id;
    bit [1023:0] data;
  } coral_cc_response_t;

  // sparse memory: written dwords over a hashed background
  class coral_cc_memory;
    bit [31:0] written [bit [45:0]];
    bit [63:0] salt;

    function new(bit [63:0] seed);
      salt = seed;
    endfunction

    function bit [31:0] background(bit [45:0] address);
      bit [63:0] x;
      x = {18'd0, address} ^ salt;
      x = x * 64'h9e3779b97f4a7c15;
      x = x ^ (x >> 29);
      x = x * 64'hbf58476d1ce4e5b9;
      x = x ^ (x >> 32);
      return x[31:0];
    endfunction

    function bit [31:0] read_dword(bit [45:0] address);
      if (written.exists(address))
        return written[address];
      return background(address);
    endfunction

    function void write_dword(bit [45:0] address, bit [31:0] value);
      written[address] = value;
    endfunction

    function bit [511:0] read_line(bit [41:0] line);
      bit [511:0] data;
      for (int d = 0; d < 16; d++)
        data[32*d +: 32] = read_dword({line, 4'(d)});
      return data;
    endfunction

    function bit [127:0] read_entry(bit [41:0] table_line, bit [19:0] handle);
      bit [41:0] line;
      bit [127:0] entry;
      line = table_line + 42'(handle[19:2]);
      for (int d = 0; d < 4; d++)
        entry[32*d +: 32] = read_dword({line, handle[1:0], 2'(d)});
      return entry;
    endfunction

    function void write_entry(bit [41:0] table_line, bit [19:0] handle, bit [127:0] entry);
      bit [41:0] line;
      line = table_line + 42'(handle[19:2]);
      for (int d = 0; d < 4; d++)
        write_dword({line, handle[1:0], 2'(d)}, entry[32*d +: 32]);
    endfunction

    // a new background makes every unwritten dword change
    function void rehash(bit [63:0] seed);
      salt = seed;
    endfunction
  endclass

  class coral_cc_model;
    coral_cc_memory memory;

    // configuration registers
    bit [41:0] table_line;
    bit [20:0] table_size;
    bit        enable;

    // descriptor cache, two ways of 256 sets
    bit        descriptor_valid [256][2];
    bit [11:0] descriptor_tag [256][2];
    bit [45:0] descriptor_base [256][2];
    bit [16:0] descriptor_size [256][2];
    bit        descriptor_entry_valid [256][2];
    bit        descriptor_lru [256];

    // data cache, four ways of 64 sets
    bit         line_valid [64][4];
    bit [35:0]  line_tag [64][4];
    bit [511:0] line_data [64][4];
    bit [2:0]   plru [64];

    // outcome of the last request
    bit [41:0] fetches [$];
    int        passes_full;
    int        passes_half;
    bit        descriptor_miss;
    int        line_misses;
    int        lines_served;

    // totals
    int unsigned count_loads;
    int unsigned count_configs;
    int unsigned count_errors;
    int unsigned count_descriptor_misses;
    int unsigned count_line_misses;
    int unsigned count_line_hits;
    int unsigned count_invalid_entries;
    int unsigned count_multi_line;
    int unsigned count_fetches;

    function new(coral_cc_memory memory_handle);
      memory = memory_handle;
      count_loads = 0;
      count_configs = 0;
      count_errors = 0;
      count_descriptor_misses = 0;
      count_line_misses = 0;
      count_line_hits = 0;
      count_invalid_entries = 0;
      count_multi_line = 0;
      count_fetches = 0;
      for (int s = 0; s < 256; s++)
        descriptor_lru[s] = 0;
      for (int s = 0; s < 64; s++)
        plru[s] = 0;
      reset();
    endfunction

    function void invalidate_descriptors();
      for (int s = 0; s < 256; s++) begin
        descriptor_valid[s][0] = 0;
        descriptor_valid[s][1] = 0;
      end
    endfunction

    function void invalidate_lines();
      for (int s = 0; s < 64; s++)
        for (int w = 0; w < 4; w++)
          line_valid[s][w] = 0;
    endfunction

    function void reset();
      table_line = 0;
      table_size = 0;
      enable = 0;
      invalidate_descriptors();
      invalidate_lines();
      fetches.delete();
    endfunction

    // descriptor access, true LRU over two ways
    function int descriptor_access(bit [19:0] handle);
      bit [7:0] set;
      int way;
      bit [127:0] entry;
      set = handle[7:0];
      way = -1;
      for (int w = 0; w < 2; w++)
        if (descriptor_valid[set][w] && descriptor_tag[set][w] == handle[19:8])
          way = w;
      if (way < 0) begin
        descriptor_miss = 1;
        count_descriptor_misses++;
        fetches.push_back(table_line + 42'(handle[19:2]));
        count_fetches++;
        if (!descriptor_valid[set][0])
          way = 0;
        else if (!descriptor_valid[set][1])
          way = 1;
        else
          way = descriptor_lru[set];
        entry = memory.read_entry(table_line, handle);
        descriptor_valid[set][way] = 1;
        descriptor_tag[set][way] = handle[19:8];
        descriptor_base[set][way] = entry[47:2];
        descriptor_size[set][way] = entry[80:64];
        descriptor_entry_valid[set][way] = entry[96];
      end
      descriptor_lru[set] = (way == 0);
      return way;
    endfunction

    // data access, tree pseudo-LRU over four ways
    function int line_access(bit [41:0] line);
      bit [5:0] set;
      int way;
      set = line[5:0];
      way = -1;
      for (int w = 0; w < 4; w++)
        if (line_valid[set][w] && line_tag[set][w] == line[41:6])
          way = w;
      if (way < 0) begin
        line_misses++;
        count_line_misses++;
        fetches.push_back(line);
        count_fetches++;
        for (int w = 3; w >= 0; w--)
          if (!line_valid[set][w])
            way = w;
        if (way < 0) begin
          if (!plru[set][0])
            way = plru[set][1] ? 1 : 0;
          else
            way = plru[set][2] ? 3 : 2;
        end
        line_valid[set][way] = 1;
        line_tag[set][way] = line[41:6];
        line_data[set][way] = memory.read_line(line);
      end
      else
        count_line_hits++;
      if (way < 2) begin
        plru[set][0] = 1;
        plru[set][1] = (way == 0);
      end
      else begin
        plru[set][0] = 0;
        plru[set][2] = (way == 2);
      end
      return way;
    endfunction

    function void configure(bit [1:0] operation, bit [47:0] value);
      case (operation)
        2'd0: begin
          table_line = value[47:6];
          invalidate_descriptors();
        end
        2'd1: table_size = value[20:0];
        2'd2: enable = value[0];
        2'd3: begin
          invalidate_descriptors();
          invalidate_lines();
        end
      endcase
    endfunction

    // one request, served alone in request order
    function coral_cc_response_t step(coral_cc_request_t request);
      coral_cc_response_t response;
      bit [7:0] set;
      int way;
      bit [45:0] base;
      bit [16:0] size;
      bit [31:0] served;
      bit [31:0] remaining;
      bit [41:0] lane_line [32];
      bit [3:0] lane_dword [32];
      bit [15:0] o;
      bit [47:0] address;
      bit [41:0] leader_line;
      bit [42:0] halves [$];
      int leader;

      fetches.delete();
      passes_full = 1;
      passes_half = 1;
      descriptor_miss = 0;
      line_misses = 0;
      lines_served = 0;
      response.cfg = request.cfg;
      response.err = 0;
      response.id = request.id;
      response.data = '0;

      if (request.cfg) begin
        count_configs++;
        configure(request.handle[1:0], request.offset[47:0]);
        return response;
      end

      count_loads++;
      if (!enable || {1'b0, request.handle} >= table_size) begin
        count_errors++;
        response.err = 1;
        return response;
      end

      set = request.handle[7:0];
      way = descriptor_access(request.handle);
      if (!descriptor_entry_valid[set][way]) begin
        count_errors++;
        count_invalid_entries++;
        response.err = 1;
        return response;
      end
      base = descriptor_base[set][way];
      size = descriptor_size[set][way];

      // lane addresses and bounds
      served = 0;
      for (int i = 0; i < 32; i++) begin
        o = {request.offset[16*i+2 +: 14], 2'b00};
        if (request.mask[i] && (size[16] || 17'(o) + 17'd4 <= size)) begin
          served[i] = 1;
          address = {base, 2'b00} + 48'(o);
          lane_line[i] = address[47:6];
          lane_dword[i] = address[5:2];
        end
      end

      // passes, leader first
      passes_full = 0;
      remaining = served;
      while (remaining != 0) begin
        leader = 0;
        while (!remaining[leader])
          leader++;
        leader_line = lane_line[leader];
        passes_full++;
        lines_served++;
        way = line_access(leader_line);
        for (int i = 0; i < 32; i++) begin
          if (remaining[i] && lane_line[i] == leader_line) begin
            remaining[i] = 0;
            response.data[32*i +: 32] = line_data[leader_line[5:0]][way][32*lane_dword[i] +: 32];
          end
        end
      end
      for (int i = 0; i < 32; i++) begin
        if (served[i]) begin
          bit [42:0] half;
          bit seen;
          half = {lane_line[i], lane_dword[i][3]};
          seen = 0;
          foreach (halves[k])
            if (halves[k] == half)
              seen = 1;
          if (!seen)
            halves.push_back(half);
        end
      end
      if (passes_full == 0)
        passes_full = 1;
      passes_half = (halves.size() == 0) ? 1 : halves.size();
      if (lines_served > 1)
        count_multi_line++;
      return response;
    endfunction

    function int passes(int dwords_per_pass);
      return (dwords_per_pass == 8) ? passes_half : passes_full;
    endfunction
  endclass

endpackage
