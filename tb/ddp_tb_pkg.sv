// Shinyanga-DDP testbench model

package ddp_tb_pkg;

  // Register offsets
  localparam bit [11:0] ADDRESS_ID            = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL       = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS        = 12'h008;
  localparam bit [11:0] ADDRESS_TABLE_INDEX   = 12'h010;
  localparam bit [11:0] ADDRESS_TABLE_COMMAND = 12'h014;
  localparam bit [11:0] ADDRESS_TABLE_DATA0   = 12'h020;
  localparam bit [11:0] ADDRESS_SENSOR        = 12'h040;
  localparam bit [31:0] BLOCK_ID              = 32'h4444_5002;

  // Register fields
  localparam bit [31:0] CONTROL_FIELDS          = 32'h0000_fff7;
  localparam bit [31:0] STATUS_FIELDS           = 32'h0000_0007;
  localparam bit [31:0] STATUS_OVER_TEMPERATURE = 32'h0000_0004;

  // STATUS bit 2 from the SENSOR and CONTROL values that one read sees
  function automatic bit over_temperature(bit [31:0] sensor, bit [31:0] control);
    return sensor[31] && control[15:4] != 12'd0 && sensor[11:0] >= control[15:4];
  endfunction

  // Tables
  localparam int TABLE_CONTEXT    = 0;
  localparam int TABLE_REGION     = 1;
  localparam int TABLE_PAGE       = 2;
  localparam int TABLE_DESCRIPTOR = 3;

  // Error codes
  localparam int CODE_PASS            = 0;
  localparam int CODE_STREAM_CLOSED   = 1;
  localparam int CODE_STREAM_ERROR    = 2;
  localparam int CODE_HEADER          = 3;
  localparam int CODE_LENGTH          = 4;
  localparam int CODE_STAG            = 5;
  localparam int CODE_PD              = 6;
  localparam int CODE_KEY             = 7;
  localparam int CODE_ACCESS          = 8;
  localparam int CODE_BOUNDS          = 9;
  localparam int CODE_QN              = 10;
  localparam int CODE_MSN             = 11;
  localparam int CODE_PAGE            = 12;
  localparam int CODE_RING_EMPTY      = 13;
  localparam int CODE_BUFFER          = 14;
  localparam int CODE_LENGTH_MISMATCH = 15;

  localparam int LARGEST_PAYLOAD = 9216;
  localparam int TAGGED_HEADER   = 14;
  localparam int UNTAGGED_HEADER = 18;

  // AHB responses as the bench records them
  localparam int RESPONSE_OKAY      = 0;
  localparam int RESPONSE_ERROR     = 1;
  localparam int RESPONSE_ABANDONED = 2;

  // Table entries
  typedef struct packed {
    bit [17:0] reserved_top;
    bit        head_lane_known;
    bit [4:0]  head_lane;
    bit [7:0]  qn;
    bit [6:0]  reserved_ring;
    bit        ring_phase;
    bit [9:0]  ring_head;
    bit [3:0]  ring_size_log2;
    bit [9:0]  ring_base;
    bit [31:0] msn;
    bit [7:0]  reserved_pd;
    bit [15:0] pd;
    bit [3:0]  last_error;
    bit [1:0]  reserved_flags;
    bit        error;
    bit        valid;
  } context_t;

  // Context fields that the engine keeps, judged apart from the rest
  localparam bit [127:0] CONTEXT_LANE_FIELDS = 128'h3f << 104;

  // How far a context read can show the head lane
  localparam int LANE_OPEN    = 0;
  localparam int LANE_CLEARED = 1;
  localparam int LANE_TAKEN   = 2;

  function automatic bit context_equal(bit [127:0] expected, bit [127:0] seen);
    return ((expected ^ seen) & ~CONTEXT_LANE_FIELDS) == 0;
  endfunction

  typedef struct packed {
    bit [47:0] to_base;
    bit [31:0] length;
    bit [5:0]  reserved_index;
    bit [9:0]  page_index;
    bit [15:0] pd;
    bit [7:0]  key;
    bit [4:0]  reserved_flags;
    bit        page_2m;
    bit        write;
    bit        valid;
  } region_t;

  typedef struct packed {
    bit [51:0] page;
    bit [10:0] reserved;
    bit        valid;
  } page_t;

  typedef struct packed {
    bit        phase;
    bit [14:0] reserved;
    bit [15:0] wr_id;
    bit [31:0] length;
    bit [63:0] address;
  } descriptor_t;

  typedef struct packed {
    bit [63:0]  address;
    bit [255:0] data;
    bit [31:0]  strobe;
  } placement_t;

  function automatic bit [255:0] strobe_mask(bit [31:0] strobe);
    bit [255:0] mask;
    for (int i = 0; i < 32; i++) mask[8*i +: 8] = {8{strobe[i]}};
    return mask;
  endfunction

  function automatic bit placement_equal(placement_t expected, placement_t seen);
    bit [255:0] mask;
    mask = strobe_mask(expected.strobe);
    return expected.address == seen.address && expected.strobe == seen.strobe &&
           (expected.data & mask) == (seen.data & mask);
  endfunction

  function automatic string placement_text(placement_t write);
    return $sformatf("address %h strobe %h data %h", write.address, write.strobe, write.data);
  endfunction

  // Segment as sent, with its expected outcomes
  class ddp_outcome;
    int code;
    int placed;
    placement_t write[$];
    bit completes;
    bit [127:0] completion;
    bit [127:0] completion_care;
    context_t context_after;
    bit [127:0] context_unknown;
    int descriptor_position;
    bit lane_taken;
  endclass

  class ddp_segment;
    int unsigned id;
    bit [9:0] stream;
    bit [7:0] ddp_control;
    bit [7:0] rdmap_control;
    bit [31:0] stag;
    bit [63:0] tagged_offset;
    bit [31:0] reserved_word;
    bit [31:0] queue_number;
    bit [31:0] sequence_number;
    bit [31:0] message_offset;
    int offset;
    int length;
    int carried;
    byte unsigned image[];

    int gap_before;
    int pause_before[int];
    int after_post;

    longint accept_cycle;
    longint last_beat_cycle;
    ddp_outcome outcome[$];
    int chosen;
    int writes_seen;
    bit completion_seen;
    longint first_write_cycle;
    int window_number;
    context_t context_before;
    int gap_beat;
    longint offer_cycle;
    longint offered_cycle;
    longint beat_cycle[$];
    bit latency_judged;

    function new();
      chosen = -1;
      window_number = -1;
      first_write_cycle = -1;
      accept_cycle = -1;
      last_beat_cycle = -1;
      gap_beat = -1;
      offer_cycle = -1;
      offered_cycle = -1;
    endfunction

    function bit is_tagged();
      return ddp_control[7];
    endfunction

    function bit last_flag();
      return ddp_control[6];
    endfunction

    function int header_length();
      return is_tagged() ? TAGGED_HEADER : UNTAGGED_HEADER;
    endfunction

    function int beats();
      return (offset + carried + 31) / 32;
    endfunction

    function int payload_length();
      return length - header_length();
    endfunction

    // Lay out junk, header and random payload from byte 0 of the first beat
    function void build();
      byte unsigned header[];
      header = new[header_length()];
      header[0] = ddp_control;
      header[1] = rdmap_control;
      if (is_tagged()) begin
        for (int i = 0; i < 4; i++) header[2 + i] = stag[31 - 8*i -: 8];
        for (int i = 0; i < 8; i++) header[6 + i] = tagged_offset[63 - 8*i -: 8];
      end else begin
        for (int i = 0; i < 4; i++) header[2 + i] = reserved_word[31 - 8*i -: 8];
        for (int i = 0; i < 4; i++) header[6 + i] = queue_number[31 - 8*i -: 8];
        for (int i = 0; i < 4; i++) header[10 + i] = sequence_number[31 - 8*i -: 8];
        for (int i = 0; i < 4; i++) header[14 + i] = message_offset[31 - 8*i -: 8];
      end
      image = new[offset + carried];
      foreach (image[i]) begin
        if (i >= offset && i - offset < header_length()) image[i] = header[i - offset];
        else image[i] = 8'($urandom);
      end
    endfunction

    function byte unsigned payload_byte(int index);
      return image[offset + header_length() + index];
    endfunction

    // Count the segment bytes that beat n carries
    function int beat_bytes(int n);
      int first;
      int rest;
      first = (32 - offset < carried) ? 32 - offset : carried;
      if (n == 0) return first;
      rest = carried - first - 32 * (n - 1);
      return rest > 32 ? 32 : rest;
    endfunction

    function bit [255:0] beat_data(int n);
      bit [255:0] data;
      for (int j = 0; j < 32; j++) begin
        int position;
        position = 32 * n + j;
        data[8*j +: 8] = position < image.size() ? image[position] : 8'($urandom);
      end
      return data;
    endfunction

    // Beat that carries the last byte of the first write
    function int first_write_beat();
      ddp_outcome o;
      o = outcome[chosen];
      return (offset + header_length() + $countones(o.write[0].strobe) - 1) / 32;
    endfunction

    function string describe();
      return $sformatf("segment %0d (stream %0d, %s, L %0d, rx_offset %0d, rx_length %0d, %0d bytes carried)",
                       id, stream, is_tagged() ? "tagged" : "untagged", last_flag(), offset, length, carried);
    endfunction
  endclass

  // Table write whose moment in the segment order is not known
  class table_window;
    int number;
    int table_number;
    int index;
    bit [127:0] value;
    bit [127:0] previous;
    longint begin_cycle;
    bit closed;
    int unresolved;
    bit new_seen;
    context_t old_context;
    context_t new_context;
    longint newest_old;
    longint oldest_new;
    bit [127:0] either;
    bit lane_taken;

    function new();
      newest_old = -1;
      oldest_new = 64'h7fff_ffff_ffff_ffff;
    endfunction
  endclass

  typedef struct {
    int stream;
    longint cycle;
    context_t context_before;
  } history_t;

  // Reference model of the tables and of every stream's context
  class ddp_model;
    context_t context_state[1024];
    bit [127:0] context_unknown[1024];
    int lane_rule[1024];
    longint lanes_known;
    longint lanes_cleared;
    bit [127:0] region[1024];
    bit [63:0] page[1024];
    bit [127:0] descriptor[1024];
    bit descriptor_known[1024];
    longint descriptor_read_cycle[1024];
    bit stream_pending[1024];
    table_window window;
    table_window windows[$];
    history_t history[$];
    longint now;
    int segments_predicted;

    function new();
      foreach (descriptor_read_cycle[i]) descriptor_read_cycle[i] = -1000;
      foreach (lane_rule[i]) lane_rule[i] = LANE_OPEN;
    endfunction

    function bit [127:0] table_value(int table_number, int index);
      case (table_number)
        TABLE_CONTEXT: return context_state[index];
        TABLE_REGION: return region[index];
        TABLE_PAGE: return {64'd0, page[index]};
        default: return descriptor[index];
      endcase
    endfunction

    function void set_table(int table_number, int index, bit [127:0] value);
      case (table_number)
        TABLE_CONTEXT: begin
          context_state[index] = value;
          context_unknown[index] = '0;
        end
        TABLE_REGION: region[index] = value;
        TABLE_PAGE: page[index] = value[63:0];
        default: begin
          descriptor[index] = value;
          descriptor_known[index] = 1;
        end
      endcase
    endfunction

    // Open the window of a table write
    function void begin_table_write(int table_number, int index, bit [127:0] value, longint cycle);
      window = new();
      window.number = windows.size();
      window.table_number = table_number;
      window.index = index;
      window.value = value;
      window.previous = table_value(table_number, index);
      window.begin_cycle = cycle;
      window.old_context = context_state[index];
      window.new_context = value;
      windows.push_back(window);
    endfunction

    // Close it once the command has ended OKAY
    function void end_table_write();
      if (window == null) return;
      window.closed = 1;
      if (window.table_number != TABLE_CONTEXT) set_table(window.table_number, window.index, window.value);
      else begin
        if (window.unresolved == 0) begin
          context_state[window.index] = window.new_context;
          context_unknown[window.index] = window.either;
        end
        lane_rule[window.index] = window.lane_taken ? LANE_TAKEN : LANE_CLEARED;
      end
      window = null;
    endfunction

    // Close it with the entry as read back after an aborted command
    function string abort_table_write(bit [127:0] seen);
      string problem;
      problem = "";
      if (window == null) return problem;
      if (window.table_number == TABLE_CONTEXT) begin
        if (context_equal(window.value, seen)) lane_rule[window.index] = window.lane_taken ? LANE_TAKEN : LANE_CLEARED;
        else if (!context_equal(window.previous, seen))
          problem = $sformatf("context %0d reads %h after an aborted write, neither the old %h nor the new %h",
                              window.index, seen, window.previous, window.value);
        if (problem == "") problem = lane_problem(window.index, seen);
      end else if (seen != window.previous && seen != window.value)
        problem = $sformatf("table %0d entry %0d reads %h after an aborted write, neither the old %h nor the new %h",
                            window.table_number, window.index, seen, window.previous, window.value);
      window.closed = 1;
      set_table(window.table_number, window.index, seen);
      window = null;
      return problem;
    endfunction

    function void post(int index, bit [127:0] value);
      descriptor[index] = value;
      descriptor_known[index] = 1;
    endfunction

    // Descriptors must not change under a segment that may read them
    function string post_hazard(int index);
      if (now - descriptor_read_cycle[index] < 20)
        return $sformatf("test posts descriptor %0d %0d cycles after a segment read it", index, now - descriptor_read_cycle[index]);
      return "";
    endfunction

    // Build the writes of count payload bytes
    function void place(ddp_segment s, ddp_outcome o, context_t c, int count);
      region_t r;
      descriptor_t d;
      page_t p;
      int shift;
      bit [63:0] size_mask;
      bit [63:0] address;
      bit [63:0] t;
      bit [63:0] entry_sum;
      placement_t current;
      r = region[s.stag[17:8]];
      d = descriptor[o.descriptor_position];
      shift = r.page_2m ? 21 : 12;
      size_mask = (64'd1 << shift) - 1;
      current = '0;
      for (int k = 0; k < count; k++) begin
        if (s.is_tagged()) begin
          t = s.tagged_offset + 64'(k);
          entry_sum = 64'(r.page_index) + (t >> shift) - (64'(r.to_base) >> shift);
          p = page[entry_sum[9:0]];
          address = ({p.page, 12'd0} & ~size_mask) | (t & size_mask);
        end else address = d.address + 64'(s.message_offset) + 64'(k);
        if (k > 0 && address[63:5] != current.address[63:5]) begin
          o.write.push_back(current);
          current = '0;
        end
        current.address = {address[63:5], 5'd0};
        current.strobe[address[4:0]] = 1'b1;
        current.data[8*address[4:0] +: 8] = s.payload_byte(k);
      end
      if (count > 0) o.write.push_back(current);
    endfunction

    // Outcome of one segment against a context and the tables
    function ddp_outcome evaluate(ddp_segment s, context_t c);
      ddp_outcome o;
      context_t checked;
      region_t r;
      descriptor_t d;
      int header;
      int payload;
      bit [63:0] end_offset;
      int code;
      bit final_stage;

      o = new();
      header = s.header_length();
      payload = s.length - header;
      checked = c;
      code = CODE_PASS;
      final_stage = 0;
      o.descriptor_position = 0;

      // Check stage
      if (!c.valid) code = CODE_STREAM_CLOSED;
      else if (c.error) code = CODE_STREAM_ERROR;
      else if (s.ddp_control[1:0] != 2'd1 || s.rdmap_control[7:6] != 2'd1) code = CODE_HEADER;
      else if (s.length < header || payload > LARGEST_PAYLOAD) code = CODE_LENGTH;
      else if (s.is_tagged()) begin
        r = region[s.stag[17:8]];
        end_offset = s.tagged_offset + 64'(payload);
        if (s.stag[31:18] != 0 || !r.valid) code = CODE_STAG;
        else if (r.pd != c.pd) code = CODE_PD;
        else if (r.key != s.stag[7:0]) code = CODE_KEY;
        else if (!r.write) code = CODE_ACCESS;
        else if (s.tagged_offset < 64'(r.to_base) || end_offset > 64'(r.to_base) + 64'(r.length) ||
                 s.tagged_offset[63:48] != 0) code = CODE_BOUNDS;
      end else begin
        if (s.queue_number != 32'(c.qn)) code = CODE_QN;
        else if (s.sequence_number != c.msn) code = CODE_MSN;
      end

      // Context that the check stage produces
      if (code == CODE_PASS && !s.is_tagged() && s.last_flag()) begin
        bit [10:0] head;
        bit [10:0] size;
        size = 11'd1 << c.ring_size_log2;
        head = (11'(c.ring_head) + 11'd1) % size;
        checked.msn = c.msn + 1;
        checked.ring_head = head[9:0];
        if (head == 0) checked.ring_phase = !c.ring_phase;
      end

      // Final stage
      if (code == CODE_PASS) begin
        if (s.is_tagged()) begin
          int shift;
          bit [63:0] first_page;
          bit [63:0] last_page;
          r = region[s.stag[17:8]];
          shift = r.page_2m ? 21 : 12;
          if (payload > 0) begin
            first_page = s.tagged_offset >> shift;
            last_page = (s.tagged_offset + 64'(payload) - 1) >> shift;
            for (bit [63:0] p = first_page; p <= last_page; p++) begin
              bit [63:0] entry_sum;
              page_t entry;
              entry_sum = 64'(r.page_index) + p - (64'(r.to_base) >> shift);
              entry = page[entry_sum[9:0]];
              if (!entry.valid) code = CODE_PAGE;
            end
          end
        end else begin
          bit [9:0] position;
          position = c.ring_base + c.ring_head;
          o.descriptor_position = position;
          descriptor_read_cycle[position] = now;
          d = descriptor[position];
          final_stage = 1;
          if (d.phase != c.ring_phase) code = CODE_RING_EMPTY;
          else if (33'(s.message_offset) + 33'(payload) > 33'(d.length)) code = CODE_BUFFER;
        end
      end

      // Beats against rx_length
      o.placed = 0;
      if (code == CODE_PASS) begin
        o.placed = payload;
        if (s.carried != s.length) begin
          code = CODE_LENGTH_MISMATCH;
          o.placed = (s.carried < s.length ? s.carried : s.length) - header;
          if (o.placed < 0) o.placed = 0;
        end
      end
      o.code = code;
      o.lane_taken = !s.is_tagged() && (code == CODE_PASS || code >= CODE_PAGE);
      if (o.placed > 0) place(s, o, c, o.placed);

      // Context left behind
      o.context_after = c;
      o.context_unknown = '0;
      if (code >= CODE_HEADER && code <= CODE_MSN) begin
        o.context_after.error = 1;
        o.context_after.last_error = code;
      end else if (code >= CODE_PAGE) begin
        o.context_after = checked;
        o.context_after.error = 1;
        o.context_after.last_error = code;
        if (code == CODE_LENGTH_MISMATCH && !s.is_tagged() && s.last_flag()) begin
          context_t fields;
          fields = '0;
          fields.msn = '1;
          fields.ring_head = '1;
          fields.ring_phase = 1;
          o.context_unknown = fields;
        end
      end else if (code == CODE_PASS) o.context_after = checked;

      // Completion
      o.completes = code == CODE_PASS ? s.last_flag() : code != CODE_STREAM_ERROR;
      o.completion = '0;
      o.completion_care = '1;
      o.completion[9:0] = s.stream;
      o.completion[10] = s.is_tagged();
      o.completion[15:12] = code;
      o.completion[19:16] = s.rdmap_control[3:0];
      o.completion[63:32] = s.is_tagged() ? s.stag : s.sequence_number;
      if (s.length < header) o.completion_care[63:32] = '0;
      if (code != CODE_PASS) o.completion[95:64] = o.placed;
      else if (s.is_tagged()) begin
        end_offset = s.tagged_offset + 64'(payload);
        o.completion[95:64] = end_offset[31:0];
      end else o.completion[95:64] = s.message_offset + 32'(payload);
      // The descriptor's wr_id once the final stage has read it, else 0
      if (!s.is_tagged() && final_stage) begin
        d = descriptor[o.descriptor_position];
        o.completion[111:96] = d.wr_id;
        if (!descriptor_known[o.descriptor_position]) o.completion_care[111:96] = '0;
      end
      return o;
    endfunction

    function bit same_outcome(ddp_outcome a, ddp_outcome b);
      if (a.code != b.code || a.completes != b.completes || a.write.size() != b.write.size()) return 0;
      if (a.completes && ((a.completion ^ b.completion) & a.completion_care & b.completion_care) != 0) return 0;
      foreach (a.write[i]) if (!placement_equal(a.write[i], b.write[i])) return 0;
      return 1;
    endfunction

    // Predict a segment whose first beat is accepted now
    function string predict(ddp_segment s);
      ddp_outcome first;
      ddp_outcome second;
      context_t base;
      int stream;
      stream = s.stream;
      segments_predicted++;
      if (stream_pending[stream])
        return $sformatf("test hazard: %s follows a segment of its stream whose outcome is still open", s.describe());
      base = context_state[stream];
      s.context_before = base;

      if (window != null && window.table_number == TABLE_CONTEXT && window.index == stream) begin
        if (window.either != 0)
          return $sformatf("test hazard: %s follows a segment whose side of a context write is unknown", s.describe());
        first = evaluate(s, window.old_context);
        second = evaluate(s, window.new_context);
        if (first.lane_taken || second.lane_taken) window.lane_taken = 1;
        if (window.new_seen) begin
          s.outcome.push_back(second);
          window.new_context = second.context_after;
          s.chosen = 0;
        end else if (same_outcome(first, second) && first.context_after == window.old_context &&
                     second.context_after == window.new_context) begin
          s.outcome.push_back(first);
          s.chosen = 0;
        end else if (same_outcome(first, second) && window.unresolved == 0) begin
          // The outputs cannot show which side of the write the segment took,
          // so the fields that the two sides leave differently read as unknown
          s.outcome.push_back(first);
          s.chosen = 0;
          window.old_context = first.context_after;
          window.either = window.new_context ^ second.context_after;
        end else if (window.unresolved == 0) begin
          s.outcome.push_back(first);
          s.outcome.push_back(second);
          s.window_number = window.number;
          window.unresolved++;
          stream_pending[stream] = 1;
        end else
          return $sformatf("test hazard: %s is a second open segment of its stream within a context write", s.describe());
        return "";
      end

      first = evaluate(s, base);
      if (window != null && window.table_number != TABLE_CONTEXT) begin
        bit [127:0] kept;
        kept = table_value(window.table_number, window.index);
        set_table(window.table_number, window.index, window.value);
        second = evaluate(s, base);
        set_table(window.table_number, window.index, kept);
        if (first.lane_taken || second.lane_taken) take_lane(stream);
        if (!same_outcome(first, second) || first.context_after != second.context_after) begin
          s.outcome.push_back(first);
          s.outcome.push_back(second);
          s.window_number = window.number;
          window.unresolved++;
          stream_pending[stream] = 1;
          return "";
        end
      end
      s.outcome.push_back(first);
      s.chosen = 0;
      if (first.lane_taken) take_lane(stream);
      remember(stream, base);
      context_state[stream] = first.context_after;
      context_unknown[stream] |= first.context_unknown;
      return "";
    endfunction

    // An untagged segment past its check stage lets the stream show a head lane
    function void take_lane(int stream);
      if (lane_rule[stream] == LANE_CLEARED) lane_rule[stream] = LANE_TAKEN;
    endfunction

    // The head lane fields against the rule of their stream. A stream in
    // error leaves them undefined. Once known, the lane must be that of the
    // posted descriptor at the head the context shows, which software may
    // not rewrite before the engine takes it.
    function string lane_problem(int stream, context_t seen);
      descriptor_t d;
      int position;
      if (seen.error || lane_rule[stream] == LANE_OPEN) return "";
      if (lane_rule[stream] == LANE_CLEARED) lanes_cleared++;
      if (!seen.head_lane_known) return "";
      if (lane_rule[stream] == LANE_CLEARED)
        return $sformatf("context %0d reads head_lane_known 1 (%h) with no untagged segment past its check stage since its context write",
                         stream, seen);
      position = (int'(seen.ring_base) + int'(seen.ring_head)) % 1024;
      d = descriptor[position];
      if (!descriptor_known[position]) return "";
      lanes_known++;
      if (d.phase != seen.ring_phase)
        return $sformatf("context %0d reads head_lane_known 1 (%h) while descriptor %0d at its head is not posted (phase %0d, ring_phase %0d)",
                         stream, seen, position, d.phase, seen.ring_phase);
      if (d.address[4:0] != seen.head_lane)
        return $sformatf("context %0d reads head_lane %0d (%h), but descriptor %0d at its head has address %h",
                         stream, seen.head_lane, seen, position, d.address);
      return "";
    endfunction

    // Read-back of an entry whose fields outside the head lane are expected exactly
    function string context_exact(int stream, bit [127:0] seen, bit [127:0] expected);
      if (!context_equal(expected, seen))
        return $sformatf("context %0d reads %h, expected %h outside bits 109:104", stream, seen, expected);
      return lane_problem(stream, seen);
    endfunction

    function void remember(int stream, context_t previous);
      history_t entry;
      entry.stream = stream;
      entry.cycle = now;
      entry.context_before = previous;
      history.push_back(entry);
      while (history.size() > 0 && now - history[0].cycle > 5000) void'(history.pop_front());
    endfunction

    // Settle an ambiguous segment once its outputs show which way it went
    function string resolve(ddp_segment s, int choice);
      table_window w;
      ddp_outcome o;
      int stream;
      string problem;
      problem = "";
      stream = s.stream;
      o = s.outcome[choice];
      s.chosen = choice;
      w = windows[s.window_number];
      w.unresolved--;
      stream_pending[stream] = 0;
      if (choice == 1) begin
        if (s.accept_cycle < w.oldest_new) w.oldest_new = s.accept_cycle;
      end else begin
        if (s.accept_cycle > w.newest_old) w.newest_old = s.accept_cycle;
      end
      if (w.newest_old > w.oldest_new)
        problem = $sformatf("table %0d entry %0d write took effect for a segment accepted at cycle %0d but not for one accepted at %0d",
                            w.table_number, w.index, w.oldest_new, w.newest_old);
      remember(stream, s.context_before);
      if (w.table_number == TABLE_CONTEXT) begin
        if (!w.closed) begin
          if (choice == 1) begin
            w.new_seen = 1;
            w.new_context = o.context_after;
          end else w.old_context = o.context_after;
        end else begin
          context_state[stream] = choice == 1 ? o.context_after : w.new_context;
          context_unknown[stream] = choice == 1 ? o.context_unknown : '0;
        end
      end else begin
        context_state[stream] = o.context_after;
        context_unknown[stream] |= o.context_unknown;
      end
      return problem;
    endfunction

    // Read-back of a quiet stream, or any state its recent segments passed through; after a core
    // reset the model settles on what was read
    function string check_context(int stream, bit [127:0] seen, longint since, bit settle);
      bit [127:0] care;
      care = ~context_unknown[stream] & ~CONTEXT_LANE_FIELDS;
      if (((seen ^ context_state[stream]) & care) == 0) return lane_problem(stream, seen);
      foreach (history[i])
        if (history[i].stream == stream && history[i].cycle >= since && ((seen ^ history[i].context_before) & care) == 0) begin
          if (settle) context_state[stream] = seen;
          return lane_problem(stream, seen);
        end
      return $sformatf("context %0d reads %h, expected %h (unknown bits %h)", stream, seen, context_state[stream],
                       context_unknown[stream] | CONTEXT_LANE_FIELDS);
    endfunction

    // A core reset may leave a context from before the last segments of its
    // stream, whose head the bench has since reposted
    function void forget_pending();
      foreach (stream_pending[i]) stream_pending[i] = 0;
      foreach (windows[i]) windows[i].unresolved = 0;
      foreach (lane_rule[i]) if (lane_rule[i] == LANE_TAKEN) lane_rule[i] = LANE_OPEN;
    endfunction
  endclass

  // Matches placement writes and completions against the predicted segments, in order
  class ddp_scoreboard;
    ddp_model model;
    ddp_segment open[$];
    longint latency_largest;
    longint latency_count;
    longint writes_checked;
    longint completions_checked;
    ddp_segment first_written;
    bit verbose;

    function new(ddp_model m);
      model = m;
    endfunction

    function void add(ddp_segment s);
      ddp_outcome o;
      if (s.chosen >= 0) begin
        o = s.outcome[s.chosen];
        if (o.write.size() == 0 && !o.completes) return;
      end
      open.push_back(s);
    endfunction

    function void retire();
      while (open.size() > 0) begin
        ddp_segment s;
        ddp_outcome o;
        s = open[0];
        if (s.chosen < 0) break;
        o = s.outcome[s.chosen];
        if (s.writes_seen < o.write.size() || (o.completes && !s.completion_seen)) break;
        void'(open.pop_front());
      end
    endfunction

    function string on_write(placement_t seen, longint cycle, longint presented);
      ddp_outcome o;
      string problem;
      first_written = null;
      foreach (open[i]) begin
        ddp_segment s;
        s = open[i];
        if (s.chosen < 0) begin
          int empty;
          empty = -1;
          foreach (s.outcome[k]) begin
            if (s.outcome[k].write.size() > 0 && placement_equal(s.outcome[k].write[0], seen)) begin
              problem = model.resolve(s, k);
              if (problem != "") return problem;
              break;
            end
            if (s.outcome[k].write.size() == 0) empty = k;
          end
          if (s.chosen < 0) begin
            if (empty < 0)
              return $sformatf("write %s matches neither outcome of %s; first expected %s", placement_text(seen),
                               s.describe(), placement_text(s.outcome[0].write[0]));
            problem = model.resolve(s, empty);
            if (problem != "") return problem;
            continue;
          end
        end
        o = s.outcome[s.chosen];
        if (s.writes_seen >= o.write.size()) continue;
        if (!placement_equal(o.write[s.writes_seen], seen))
          return $sformatf("write %0d of %s: expected %s, seen %s", s.writes_seen, s.describe(),
                           placement_text(o.write[s.writes_seen]), placement_text(seen));
        if (s.writes_seen == 0) begin
          first_written = s;
          s.first_write_cycle = presented;
          latency_count++;
          if (verbose) $display("[%0d] first write of segment %0d, %0d cycles after its first beat", cycle,
                                s.id, presented - s.accept_cycle);
          if (presented - s.accept_cycle > latency_largest) latency_largest = presented - s.accept_cycle;
        end
        s.writes_seen++;
        writes_checked++;
        retire();
        return "";
      end
      return $sformatf("unexpected write %s", placement_text(seen));
    endfunction

    // The segment a completion belongs to, and the writes still owed ahead of it
    function string completion_check(bit [127:0] seen, bit transfer);
      ddp_outcome o;
      string problem;
      foreach (open[i]) begin
        ddp_segment s;
        s = open[i];
        if (s.chosen < 0) begin
          int quiet;
          if (!transfer) return "";
          quiet = -1;
          foreach (s.outcome[k]) begin
            ddp_outcome a;
            a = s.outcome[k];
            if (a.completes && (((a.completion ^ seen) & a.completion_care) == 0) && a.write.size() == 0) begin
              problem = model.resolve(s, k);
              if (problem != "") return problem;
              break;
            end
            if (!a.completes && a.write.size() == 0) quiet = k;
          end
          if (s.chosen < 0) begin
            if (quiet < 0)
              return $sformatf("completion %h matches neither outcome of %s", seen, s.describe());
            problem = model.resolve(s, quiet);
            if (problem != "") return problem;
            continue;
          end
        end
        o = s.outcome[s.chosen];
        if (s.writes_seen < o.write.size())
          return $sformatf("completion %h presented while %0d of %0d writes of %s are not accepted", seen,
                           o.write.size() - s.writes_seen, o.write.size(), s.describe());
        if (!o.completes || s.completion_seen) continue;
        if (((o.completion ^ seen) & o.completion_care) != 0)
          return $sformatf("completion of %s: expected %h (care %h), seen %h", s.describe(), o.completion,
                           o.completion_care, seen);
        if (transfer) begin
          s.completion_seen = 1;
          completions_checked++;
          retire();
        end
        return "";
      end
      return $sformatf("unexpected completion %h", seen);
    endfunction

    function void flush();
      open.delete();
      model.forget_pending();
    endfunction
  endclass

endpackage
