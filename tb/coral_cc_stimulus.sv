package coral_cc_stimulus_pkg;
  import coral_cc_model_pkg::*;

  // request builders; a class, so that the simulator compiles each once instead of at every call
  class coral_cc_stimulus;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed | 64'h1;
    endfunction

    function bit [31:0] random32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    function bit [63:0] random64();
      bit [63:0] value;
      value[63:32] = random32();
      value[31:0] = random32();
      return value;
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(random32() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function coral_cc_request_t junk();
      coral_cc_request_t r;
      r.cfg = random32() % 2;
      r.id = 6'(random32());
      r.handle = 20'(random32());
      r.mask = random32();
      for (int k = 0; k < 8; k++)
        r.offset[64*k +: 64] = random64();
      return r;
    endfunction

    function coral_cc_request_t config_request(bit [1:0] operation, bit [47:0] value);
      coral_cc_request_t r;
      r = junk();
      r.cfg = 1;
      r.handle[1:0] = operation;
      r.offset[47:0] = value;
      return r;
    endfunction

    function coral_cc_request_t load_request(bit [19:0] handle, bit [31:0] mask, bit [511:0] offsets);
      coral_cc_request_t r;
      r.cfg = 0;
      r.id = 0;
      r.handle = handle;
      r.mask = mask;
      r.offset = offsets;
      return r;
    endfunction

    // offset bits 1:0 are random because the block ignores them
    function bit [15:0] lane_offset(int byte_offset);
      return 16'(byte_offset) | 16'(random32() % 4);
    endfunction

    function int line_start(bit [47:0] base, int line);
      return 64 * line - int'({26'd0, base[5:2], 2'b00});
    endfunction

    // every lane in line `line` counted from the base's line, in one half or anywhere
    function bit [511:0] single_line(bit [47:0] base, int line, int half = -1);
      bit [511:0] offsets;
      int dword;
      for (int i = 0; i < 32; i++) begin
        dword = (half < 0) ? below(16) : 8 * half + below(8);
        offsets[16*i +: 16] = lane_offset(line_start(base, line) + 4 * dword);
      end
      return offsets;
    endfunction

    function bit [511:0] multi_line(bit [47:0] base, int first, int count, int stride = 1);
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = lane_offset(line_start(base, first) + 64 * stride * below(count) + 4 * below(16));
      return offsets;
    endfunction

    // lane i in line i mod `lines`, so the lines interleave across lanes
    function bit [511:0] interleaved(bit [47:0] base, int lines);
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = lane_offset(line_start(base, 1 + i % lines) + 4 * below(16));
      return offsets;
    endfunction

    // every lane in its own line, the highest line in lane 0
    function bit [511:0] reversed();
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = lane_offset(64 * (40 - i) + 4 * below(16));
      return offsets;
    endfunction

    // lanes on lines 1 to `warm` and on line `fresh`, whose pass comes first (0), anywhere (1) or last (2)
    function bit [511:0] with_fresh_line(bit [47:0] base, int fresh, int warm, bit [31:0] mask, int position);
      bit [511:0] offsets;
      int first_lane;
      int last_lane;
      int fresh_lane;
      first_lane = 0;
      while (first_lane < 31 && !mask[first_lane])
        first_lane++;
      last_lane = 31;
      while (last_lane > 0 && !mask[last_lane])
        last_lane--;
      case (position)
        0: fresh_lane = first_lane;
        2: fresh_lane = last_lane;
        default: begin
          fresh_lane = first_lane + below(last_lane - first_lane + 1);
          while (fresh_lane > first_lane && !mask[fresh_lane])
            fresh_lane--;
        end
      endcase
      for (int i = 0; i < 32; i++) begin
        if (i == fresh_lane || (position != 2 && chance(25)))
          offsets[16*i +: 16] = lane_offset(line_start(base, fresh) + 4 * below(16));
        else
          offsets[16*i +: 16] = lane_offset(line_start(base, 1 + below(warm)) + 4 * below(16));
      end
      return offsets;
    endfunction

    function bit [511:0] consecutive(int start);
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = lane_offset(start + 4 * i);
      return offsets;
    endfunction

    // lanes 2k and 2k+1 on the last dword of one line and the first of the next
    function bit [511:0] edge_pairs(bit [47:0] base);
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = lane_offset(line_start(base, 1 + i / 2) - ((i % 2) ? 0 : 4));
      return offsets;
    endfunction

    // the last dwords below 64 KB, which lie one line past the 1024th when the base is not line aligned
    function int top_offset(bit [47:0] base);
      int position;
      position = int'(base[5:2]);
      return 65536 - 4 * (1 + below((position == 0) ? 1 : position));
    endfunction

    // lanes from `split` on lead later passes, some of them in the top line
    function bit [511:0] leader_split(bit [47:0] base, int split);
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++) begin
        if (i < split)
          offsets[16*i +: 16] = lane_offset(line_start(base, 1) + 4 * below(16));
        else if (i == split || chance(40))
          offsets[16*i +: 16] = lane_offset(top_offset(base));
        else
          offsets[16*i +: 16] = 16'(random32());
      end
      return offsets;
    endfunction

    function bit [511:0] top_mix(bit [47:0] base);
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = chance(30) ? lane_offset(top_offset(base)) : 16'(random32());
      return offsets;
    endfunction

    function bit [511:0] near_top();
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = lane_offset(65536 - 4 - 4 * below(40));
      return offsets;
    endfunction

    function bit [511:0] dword_range(int low, int count);
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = lane_offset(low + 4 * below(count));
      return offsets;
    endfunction

    function bit [511:0] one_dword(bit [15:0] offset);
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = offset | 16'(random32() % 4);
      return offsets;
    endfunction

    // lanes that share dwords, some only by their low offset bits
    function bit [511:0] shared_dwords(int limit);
      bit [511:0] offsets;
      offsets = random_offsets(limit);
      for (int i = 0; i < 32; i++)
        if (chance(50))
          offsets[16*i +: 16] = offsets[16*below(32) +: 16] ^ 16'(random32() % 4);
      return offsets;
    endfunction

    function bit [511:0] random_offsets(int limit = 65536);
      bit [511:0] offsets;
      for (int i = 0; i < 32; i++)
        offsets[16*i +: 16] = 16'(random32() % limit);
      if (chance(30))
        for (int i = 0; i < 32; i++)
          if (chance(30))
            offsets[16*i +: 16] = offsets[16*below(32) +: 16];
      return offsets;
    endfunction

    function bit [31:0] random_mask();
      case (below(6))
        0, 1: return 32'hffff_ffff;
        2: return random32();
        3: return random32() & random32();
        4: return 32'h1 << below(32);
        default: return random32() | random32();
      endcase
    endfunction

    function bit [16:0] random_size();
      case (below(5))
        0: return 17'h10000 + 17'(random32() % 65536);
        1: return 17'h10000;
        2: return 17'(random32() % 65536);
        3: return 17'(4096 + random32() % 8192);
        default: return 17'h0ffff;
      endcase
    endfunction

    function bit [127:0] entry(bit [47:0] base, bit [16:0] size, bit valid);
      bit [127:0] value;
      value[127:64] = random64();
      value[63:0] = random64();
      value[47:0] = base;
      value[80:64] = size;
      value[96] = valid;
      return value;
    endfunction
  endclass

endpackage
