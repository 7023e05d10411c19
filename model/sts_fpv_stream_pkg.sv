// Packet stream and result model

package sts_fpv_stream_pkg;

  import sts_fpv_pkg::TAPS;
  import sts_fpv_model_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int LATENCY_LIMIT = 480;
  localparam int MARGIN = 2;

  // A set freed up to 24 cycles after a start may or may not serve it, so the decision waits.
  localparam int SET_GRACE = 24;
  localparam int DECIDE_DELAY = SET_GRACE + MARGIN + 3;

  // Check a result 40 cycles after it shows, when every event around it is known.
  localparam int CHECK_DELAY = 40;

  // A byte discarded at a start may stay in the queue this many cycles longer.
  localparam int DISCARD_SPAN = 20;

  // Group 0's five bytes cannot all arrive by the start beat at one a cycle, so bytes taken
  // within four cycles of the start count as in time.
  localparam int FIRST_GROUP_SPAN = 4;

  typedef enum int {UNDECIDED, ACCEPTED, DROPPED, UNKNOWN} accept_t;
  typedef enum int {PARSE_HUNT, PARSE_HEADER, PARSE_POLARITY, PARSE_DONE, PARSE_STOPPED} parse_t;
  typedef enum int {END_NONE, END_NORMAL, END_FRAMING, END_UNDERRUN} end_t;

  function automatic longint larger(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint smaller(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  typedef class fpv_entry;

  class fpv_packet;
    int serial;
    int number;
    longint start;
    accept_t accept;
    int set_index;
    fpv_group groups[$];
    longint group_take[$];
    parse_t parse;
    fpv_group open_group;
    longint open_take;
    int polarity_count;
    bit last_header;
    end_t end_kind;
    bit underrun_free;
    bit shown_early;
    bit banked;
    longint end_earliest;
    longint last_beat;
    fpv_config settings;
    fpv_cir cir;
    fpv_outcome outcome;
    fpv_entry entry;

    function new(int serial, longint start);
      this.serial = serial;
      this.number = serial % 256;
      this.start = start;
      accept = UNDECIDED;
      set_index = -1;
      parse = PARSE_HUNT;
      end_kind = END_NONE;
      underrun_free = 1'b0;
      shown_early = 1'b0;
      banked = 1'b0;
      end_earliest = NEVER;
      last_beat = NEVER;
    endfunction

    function longint group_beat(int group);
      return start + pulse_beat(longint'(group) * GROUP_PULSES);
    endfunction

    // Find a group's safe deadline
    function longint in_time(int group);
      if (group == 0)
        return start + FIRST_GROUP_SPAN;
      return group_beat(group);
    endfunction

    function logic [63:0] base_word();
      logic [63:0] word;
      case (end_kind)
        END_NORMAL: word = outcome.word();
        END_FRAMING: word = error_word(STATUS_FRAMING);
        default: word = error_word(STATUS_UNDERRUN);
      endcase
      word[63:56] = 8'(number);
      return word;
    endfunction
  endclass

  class fpv_entry;
    fpv_packet packet;
    longint shown;
    longint taken;
    longint idle_bound;
    logic [63:0] word;
    bit first;
    bit checked;

    function new(fpv_packet packet);
      this.packet = packet;
      shown = NEVER;
      taken = NEVER;
      idle_bound = 0;
      first = 1'b0;
      checked = 1'b0;
    endfunction
  endclass

  class fpv_event;
    bit resync;
    longint earliest;
    longint latest;
    bit maybe;
    fpv_packet packet;

    function new(bit resync, longint earliest, longint latest, bit maybe, fpv_packet packet);
      this.resync = resync;
      this.earliest = earliest;
      this.latest = latest;
      this.maybe = maybe;
      this.packet = packet;
    endfunction
  endclass

  class fpv_stream;
    fpv_beat_log log;
    fpv_config settings;
    fpv_packet packets[$];
    fpv_entry entries[$];
    fpv_event events[$];
    fpv_entry showing;
    fpv_packet set_holder[2];
    bit set_known[2];
    fpv_cir bank[2];
    int flags_open;
    int next_serial;
    int next_show;
    longint now;
    longint last_idle;
    int dropped_count;
    int error_count;
    int results_checked;
    int latency_worst;
    int latency_count;
    bit seen_since_reset;
    string errors[$];
    string notes[$];

    function new();
      log = new();
      settings = new();
      latency_worst = -1;
      latency_count = 0;
      flags_open = 0;
      bank[0] = new();
      bank[1] = new();
      results_checked = 0;
      now = 0;
      clear();
    endfunction

    function void clear();
      packets.delete();
      entries.delete();
      events.delete();
      showing = null;
      set_holder[0] = null;
      set_holder[1] = null;
      set_known[0] = 1'b1;
      set_known[1] = 1'b1;
      next_serial = 0;
      next_show = 0;
      last_idle = now;
      dropped_count = 0;
      error_count = 0;
      seen_since_reset = 1'b0;
      settings.restore();
    endfunction

    function void fail(string text);
      errors.push_back($sformatf("cycle %0d: %s", now, text));
    endfunction

    // Close the epoch at reset
    function void core_reset();
      foreach (packets[n])
        if (!packets[n].banked && packets[n].accept != DROPPED) begin
          packets[n].set_index = -1;
          packets[n].end_kind = END_UNDERRUN;
          written(packets[n]);
        end
      foreach (entries[n])
        if (entries[n].shown != NEVER && !entries[n].checked && entries[n].packet.end_kind != END_NONE)
          check(n);
      clear();
    endfunction

    // Take one core clock edge
    function void step(longint cycle, bit active, logic smp_valid, logic [71:0] smp_data,
                       logic smp_start, logic byte_taken, logic head, logic [7:0] data,
                       logic res_valid, logic res_ready, logic [63:0] res_data);
      now = cycle;
      log.add(smp_valid === 1'b1, smp_data);
      if (!active)
        return;
      if (smp_valid === 1'b1 && smp_start === 1'b1)
        begin_packet();
      if (byte_taken)
        take_byte(head, data);
      advance();
      decide();
      observe(res_valid, res_ready, res_data);
      check_due();
    endfunction

    function void add_event(bit resync, longint earliest, longint latest, bit maybe, fpv_packet packet);
      fpv_event item;
      item = new(resync, earliest, latest, maybe, packet);
      events.push_back(item);
    endfunction

    // Open a packet at its start
    function void begin_packet();
      fpv_packet packet;
      if (packets.size() > 0) begin
        fpv_packet previous;
        previous = packets[$];
        if (previous.end_kind == END_NONE &&
            (previous.parse != PARSE_DONE || previous.last_beat >= now))
          end_underrun(previous, now, now);
      end
      foreach (events[n])
        if (events[n].latest == NEVER)
          events[n].latest = now + DISCARD_SPAN;
      packet = new(next_serial, now);
      next_serial++;
      packet.entry = new(packet);
      entries.push_back(packet.entry);
      packets.push_back(packet);
    endfunction

    function void take_byte(logic head, logic [7:0] data);
      fpv_packet packet;
      if (packets.size() == 0) begin
        add_event(1'b1, now, now, 1'b0, null);
        return;
      end
      packet = packets[$];
      case (packet.parse)
        PARSE_HUNT: begin
          if (head && data[6])
            open_group(packet, data);
          else
            add_event(1'b1, now, now + DISCARD_SPAN, 1'b0, null);
        end
        PARSE_HEADER: begin
          if (!head || data[6])
            end_framing(packet);
          else
            open_group(packet, data);
        end
        PARSE_POLARITY: begin
          if (head) begin
            end_framing(packet);
          end else begin
            packet.open_group.polarity[8 * packet.polarity_count +: 8] = data;
            packet.polarity_count++;
            if (packet.polarity_count == 4)
              close_group(packet);
          end
        end
        default:
          add_event(1'b1, now, NEVER, 1'b0, null);
      endcase
    endfunction

    function void open_group(fpv_packet packet, logic [7:0] header);
      packet.open_group = new();
      packet.open_group.subset = int'(header[2:0]);
      packet.open_group.polarity = '0;
      packet.open_take = now;
      packet.polarity_count = 0;
      packet.last_header = header[7];
      packet.parse = PARSE_POLARITY;
    endfunction

    function void close_group(fpv_packet packet);
      int group;
      group = packet.groups.size();
      if (now > packet.in_time(group))
        packet.underrun_free = 1'b1;
      packet.groups.push_back(packet.open_group);
      packet.group_take.push_back(packet.open_take);
      if (packet.last_header) begin
        packet.parse = PARSE_DONE;
        packet.last_beat = packet.start + pulse_beat(longint'(packet.groups.size()) * GROUP_PULSES - 1);
      end else begin
        packet.parse = PARSE_HEADER;
      end
    endfunction

    // Discard unused groups' bytes
    function void drop_unused(fpv_packet packet, longint cut, bit maybe);
      foreach (packet.groups[g])
        if (packet.group_beat(g) >= cut)
          add_event(1'b1, packet.group_take[g], NEVER, maybe, null);
      if (packet.parse == PARSE_POLARITY)
        add_event(1'b1, packet.open_take, NEVER, maybe, null);
    endfunction

    function void end_framing(fpv_packet packet);
      drop_unused(packet, now, 1'b1);
      add_event(1'b1, now, now + DISCARD_SPAN, 1'b1, null);
      packet.end_kind = END_FRAMING;
      packet.end_earliest = now;
      packet.parse = PARSE_STOPPED;
    endfunction

    function void end_underrun(fpv_packet packet, longint earliest, longint cut);
      drop_unused(packet, cut, 1'b0);
      packet.end_kind = END_UNDERRUN;
      packet.end_earliest = earliest;
      packet.parse = PARSE_STOPPED;
    endfunction

    function void end_normal(fpv_packet packet);
      packet.end_kind = END_NORMAL;
      packet.end_earliest = packet.last_beat + WINDOW_BEATS;
      packet.settings = settings.copy();
      if (packet.accept != DROPPED) begin
        packet.cir = correlate(log, packet.start, packet.groups);
        packet.outcome = search(packet.cir, packet.settings);
      end
    endfunction

    // Track the banks' contents
    function void written(fpv_packet packet);
      logic [7:0] touched;
      touched = '0;
      foreach (packet.groups[g])
        touched[packet.groups[g].subset] = 1'b1;
      if (packet.parse == PARSE_POLARITY && packet.open_group != null)
        touched[packet.open_group.subset] = 1'b1;
      for (int set = 0; set < 2; set++) begin
        if (packet.set_index >= 0 && packet.set_index != set)
          continue;
        bank[set].received &= ~touched;
        if (packet.set_index == set && packet.end_kind == END_NORMAL)
          bank[set].merge(packet.cir);
      end
    endfunction

    // Check deadlines and ends
    function void advance();
      foreach (packets[n]) begin
        fpv_packet packet;
        packet = packets[n];
        if (packet.end_kind != END_NONE) begin
          if (!packet.banked && packet.accept inside {ACCEPTED, UNKNOWN}) begin
            written(packet);
            packet.banked = 1'b1;
          end
          continue;
        end
        if (packet.parse == PARSE_DONE) begin
          if (now >= packet.last_beat + WINDOW_BEATS)
            end_normal(packet);
        end else begin
          int group;
          group = packet.groups.size();
          if (now >= packet.group_beat(group) + WINDOW_BEATS)
            end_underrun(packet, packet.in_time(group) + 1, now);
        end
      end
    endfunction

    function int entry_index(fpv_entry entry);
      foreach (entries[n])
        if (entries[n] == entry)
          return n;
      return -1;
    endfunction

    function bit certain(fpv_entry entry);
      return entry.packet.accept == ACCEPTED;
    endfunction

    // Bound the queue entry time
    function longint enter_earliest(int index);
      fpv_entry entry;
      longint earliest;
      entry = entries[index];
      if (entry.packet.end_kind == END_NONE)
        earliest = now + 1;
      else
        earliest = entry.packet.end_earliest;
      if (entry.shown != NEVER)
        earliest = larger(earliest, entry.idle_bound);
      else
        earliest = larger(earliest, last_idle - 1);
      if (index >= 1 && entries[index - 1].packet.end_kind != END_NONE)
        earliest = larger(earliest, entries[index - 1].packet.end_earliest);
      if (index >= 2 && certain(entries[index - 2])) begin
        if (entries[index - 2].taken != NEVER)
          earliest = larger(earliest, entries[index - 2].taken);
        else
          earliest = larger(earliest, now + 1);
      end
      return earliest;
    endfunction

    function longint enter_latest(int index);
      fpv_entry entry;
      fpv_packet packet;
      longint latest;
      longint base;
      entry = entries[index];
      packet = entry.packet;
      latest = entry.shown;
      if (packet.end_kind == END_NORMAL && !packet.underrun_free) begin
        base = packet.last_beat;
        if (index >= 1)
          base = larger(base, entries[index - 1].shown);
        if (index >= 2 && certain(entries[index - 2]))
          base = larger(base, entries[index - 2].taken);
        if (base != NEVER)
          latest = smaller(latest, base + LATENCY_LIMIT + 2);
      end
      return latest;
    endfunction

    // Accept or drop starts
    function void decide();
      foreach (packets[n]) begin
        fpv_packet packet;
        int busy;
        int unsure;
        int held;
        packet = packets[n];
        if (packet.accept != UNDECIDED || now < packet.start + DECIDE_DELAY)
          continue;
        busy = 0;
        unsure = 0;
        held = -1;

        // count sets held at start
        foreach (entries[m]) begin
          fpv_packet holder;
          holder = entries[m].packet;
          if (holder.start >= packet.start)
            continue;
          if (enter_latest(m) != NEVER && enter_latest(m) + MARGIN <= packet.start)
            continue;
          if (holder.accept == ACCEPTED && enter_earliest(m) > packet.start + SET_GRACE + MARGIN) begin
            busy++;
            held = holder.set_index;
          end else begin
            unsure++;
          end
        end

        if ($test$plusargs("trace"))
          notes.push_back($sformatf("cycle %0d: packet %0d start %0d busy %0d unsure %0d",
                                    now, packet.number, packet.start, busy, unsure));
        if (packet.shown_early && busy >= 2)
          fail($sformatf("packet %0d gave a result although no set was free", packet.number));
        if (busy + unsure <= 1 || packet.shown_early) begin
          packet.accept = ACCEPTED;
          if (busy + unsure == 0)
            packet.set_index = 0;
          else if (busy == 1 && held >= 0)
            packet.set_index = 1 - held;
          if (packet.set_index >= 0) begin
            set_holder[packet.set_index] = packet;
            set_known[packet.set_index] = 1'b1;
          end else begin
            set_known[0] = 1'b0;
            set_known[1] = 1'b0;
          end
        end else if (busy >= 2) begin
          packet.accept = DROPPED;
          entries.delete(entry_index(packet.entry));
          packet.entry = null;
          dropped_count++;
          add_event(1'b0, packet.start, packet.start, 1'b0, packet);
        end else begin
          packet.accept = UNKNOWN;
          set_known[0] = 1'b0;
          set_known[1] = 1'b0;
          add_event(1'b0, packet.start, packet.start, 1'b1, packet);
          notes.push_back($sformatf("cycle %0d: packet %0d may or may not find a free set",
                                    now, packet.number));
        end
      end
    endfunction

    function void resolve(fpv_packet packet, bit accepted);
      foreach (events[n]) begin
        if (events[n].packet == packet) begin
          if (accepted)
            events.delete(n);
          else
            events[n].maybe = 1'b0;
          break;
        end
      end
      if (accepted) begin
        packet.accept = ACCEPTED;
      end else begin
        packet.accept = DROPPED;
        dropped_count++;
      end
    endfunction

    // Match results to packets
    function void observe(logic res_valid, logic res_ready, logic [63:0] res_data);
      if (res_valid !== 1'b1) begin
        last_idle = now;
        return;
      end
      if (showing == null) begin
        while (next_show < entries.size()) begin
          fpv_entry entry;
          entry = entries[next_show];
          if (entry.packet.number == int'(res_data[63:56])) begin
            if (entry.packet.accept == UNDECIDED)
              entry.packet.shown_early = 1'b1;
            else if (entry.packet.accept != ACCEPTED)
              resolve(entry.packet, 1'b1);
            entry.shown = now;
            entry.idle_bound = last_idle - 1;
            entry.word = res_data;
            entry.first = !seen_since_reset;
            seen_since_reset = 1'b1;
            showing = entry;
            next_show++;
            break;
          end
          if (entry.packet.accept == ACCEPTED) begin
            fail($sformatf("result of packet %0d came while packet %0d's was due (word %h)",
                           res_data[63:56], entry.packet.number, res_data));
            entry.shown = now;
            entry.word = res_data;
            entry.checked = 1'b1;
            showing = entry;
            next_show++;
            break;
          end
          resolve(entry.packet, 1'b0);
          entries.delete(next_show);
        end
        if (showing == null) begin
          fail($sformatf("result %h matches no packet", res_data));
          return;
        end
      end
      if (res_ready === 1'b1) begin
        showing.taken = now;
        showing = null;
      end
    endfunction

    function void check_due();
      foreach (entries[n])
        if (entries[n].shown != NEVER && !entries[n].checked &&
            entries[n].packet.end_kind != END_NONE && now >= entries[n].shown + CHECK_DELAY)
          check(n);
    endfunction

    // 0 clear, 1 set, 2 either
    function int flag_state(int index, bit resync);
      longint entry_earliest;
      longint entry_latest;
      longint previous_earliest;
      longint previous_latest;
      bit has_previous;
      int state;
      entry_earliest = enter_earliest(index);
      entry_latest = enter_latest(index);
      has_previous = index > 0;
      if (has_previous) begin
        previous_earliest = enter_earliest(index - 1);
        previous_latest = enter_latest(index - 1);
      end
      state = 0;
      foreach (events[n]) begin
        fpv_event item;
        bit possible;
        bit elsewhere;
        item = events[n];
        if (item.resync != resync)
          continue;
        possible = (entry_latest == NEVER || entry_latest + MARGIN > item.earliest) &&
                   (!has_previous || previous_earliest - MARGIN <= item.latest);
        if (!possible)
          continue;
        elsewhere = (has_previous && (previous_latest == NEVER || previous_latest + MARGIN > item.earliest)) ||
                    (item.latest == NEVER || entry_earliest - MARGIN <= item.latest);
        if (!elsewhere && !item.maybe)
          state = 1;
        else if (state == 0)
          state = 2;
      end
      return state;
    endfunction

    function void check(int index);
      fpv_entry entry;
      fpv_packet packet;
      logic [63:0] expected;
      logic [63:0] ignore;
      logic [63:0] observed;
      int dropped;
      int resync;
      bit match;
      entry = entries[index];
      packet = entry.packet;
      entry.checked = 1'b1;
      observed = entry.word;
      expected = packet.base_word();
      ignore = '0;

      // flags from nearby events
      dropped = flag_state(index, 1'b0);
      resync = flag_state(index, 1'b1);
      expected[FIELD_DROPPED] = dropped == 1;
      expected[FIELD_RESYNC] = resync == 1;
      ignore[FIELD_DROPPED] = dropped == 2;
      ignore[FIELD_RESYNC] = resync == 2;
      flags_open += (dropped == 2) + (resync == 2);
      expected[FIELD_RESET] = entry.first;

      match = ((observed ^ expected) & ~ignore) == 0;
      if (!match && packet.underrun_free) begin
        logic [63:0] other;
        other = error_word(STATUS_UNDERRUN);
        other[63:56] = 8'(packet.number);
        other[FIELD_DROPPED] = expected[FIELD_DROPPED];
        other[FIELD_RESYNC] = expected[FIELD_RESYNC];
        other[FIELD_RESET] = expected[FIELD_RESET];
        match = ((observed ^ other) & ~ignore) == 0;
      end
      results_checked++;
      if (!match) begin
        fail($sformatf("packet %0d result %h, expected %h (ignoring %h)",
                       packet.number, observed, expected, ignore));
        return;
      end

      if (observed[51:50] == STATUS_FRAMING || observed[51:50] == STATUS_UNDERRUN)
        error_count++;
      else
        check_latency(index);
    endfunction

    // Find the earliest entry cycle the port allows
    // A result that enters an empty queue shows on res_valid one cycle later. One that enters
    // behind a held head shows only when that head is taken, so its entry lies anywhere from
    // the previous result's showing to the cycle before its own.
    function longint seen_entry(int index);
      fpv_entry entry;
      longint earliest;
      entry = entries[index];
      earliest = entry.idle_bound + 1;
      if (index >= 1 && entries[index - 1].shown != NEVER)
        earliest = larger(earliest, entries[index - 1].shown);
      return smaller(earliest, entry.shown - 1);
    endfunction

    // Count full-queue cycles up to an entry
    // The queue is full from the cycle after a result enters behind a held head until that head
    // is taken. Each such spell is counted at its longest, from the earliest entry the port allows.
    function longint full_cycles(int index, longint entry_cycle);
      longint after;
      longint full;
      after = entries[index].packet.last_beat;
      full = 0;
      for (int k = 1; k < index; k++) begin
        longint first;
        longint last;
        if (entries[k].shown == NEVER)
          continue;
        first = larger(seen_entry(k) + 1, after + 1);
        last = smaller(entries[k].shown - 1, entry_cycle);
        if (last >= first)
          full += last - first + 1;
      end
      return full;
    endfunction

    // Measure a result's latency to res_valid, less full-queue cycles
    function longint entry_latency(int index, output longint full);
      longint entry_cycle;
      entry_cycle = seen_entry(index);
      full = full_cycles(index, entry_cycle);
      return larger(entry_cycle + 1 - entries[index].packet.last_beat - full, 0);
    endfunction

    // Every normal result counts, from its last pulse beat to res_valid less the cycles in which
    // two results waited in the queue. res_valid follows the entry by one cycle, so the limit
    // on entry allows one more. An entry that the port cannot place exactly counts at its
    // earliest, so a failure means the result was certainly late.
    function void check_latency(int index);
      fpv_entry entry;
      longint latency;
      longint full;
      entry = entries[index];
      latency = entry_latency(index, full);
      latency_count++;
      if (latency > latency_worst)
        latency_worst = int'(latency);
      if (latency > LATENCY_LIMIT + 1)
        fail($sformatf("packet %0d result came %0d cycles after its last pulse, %0d allowed (%0d full-queue cycles not counted)",
                       entry.packet.number, latency, LATENCY_LIMIT + 1, full));
    endfunction

    // Settle after traffic stops
    function void settle();
      for (int n = next_show; n < entries.size(); ) begin
        fpv_packet packet;
        packet = entries[n].packet;
        if (packet.accept == ACCEPTED) begin
          fail($sformatf("packet %0d gave no result", packet.number));
          entries[n].checked = 1'b1;
          n++;
        end else begin
          resolve(packet, 1'b0);
          entries.delete(n);
        end
      end
      foreach (entries[n])
        if (entries[n].shown != NEVER && !entries[n].checked && entries[n].packet.end_kind != END_NONE)
          check(n);
    endfunction

    function bit busy();
      foreach (packets[n])
        if (packets[n].end_kind == END_NONE || packets[n].accept == UNDECIDED)
          return 1'b1;
      if (showing != null)
        return 1'b1;
      for (int n = next_show; n < entries.size(); n++)
        if (entries[n].packet.accept == ACCEPTED ||
            now < entries[n].packet.end_earliest + LATENCY_LIMIT + 100)
          return 1'b1;
      foreach (entries[n])
        if (entries[n].shown != NEVER && !entries[n].checked)
          return 1'b1;
      return 1'b0;
    endfunction

    // A group counts against the STS queue until its first window has passed.
    function int held_bytes();
      int count;
      count = 0;
      foreach (packets[n]) begin
        fpv_packet packet;
        packet = packets[n];
        foreach (packet.groups[g])
          if (now <= packet.group_beat(g) + WINDOW_BEATS + 4)
            count += 5;
        if (packet.parse == PARSE_POLARITY)
          count += 1 + packet.polarity_count;
      end
      foreach (events[n])
        if (events[n].resync && (events[n].latest == NEVER || events[n].latest >= now))
          count++;
      return count;
    endfunction

    function logic [31:0] counts_word();
      logic [31:0] word;
      word = '0;
      word[7:0] = (dropped_count > 255) ? 8'hff : 8'(dropped_count);
      word[15:8] = (error_count > 255) ? 8'hff : 8'(error_count);
      word[23:16] = 8'(next_serial);
      return word;
    endfunction

    // Predict SETn after traffic
    function void set_word(int set, output logic [31:0] word, output logic [31:0] known);
      fpv_packet packet;
      word = '0;
      known = 32'hfff8_0000 | 32'h0006_0000;
      if (!set_known[set])
        return;
      packet = set_holder[set];
      known = 32'hfff8_0000 | 32'h0006_00ff;
      if (packet == null) begin
        known = 32'hffff_ffff;
        return;
      end
      word[7:0] = 8'(packet.number);
      if (packet.end_kind == END_NORMAL && packet.entry != null &&
          packet.entry.word[51:50] inside {STATUS_FIRST_PATH, STATUS_PEAK_ONLY}) begin
        word[15:8] = packet.cir.received;
        word[16] = 1'b1;
        known = 32'hffff_ffff;
      end else begin
        known[16] = 1'b1;
      end
    endfunction

    // Find a complete packet
    function fpv_packet complete_packet(int number);
      for (int n = packets.size() - 1; n >= 0; n--)
        if (packets[n].number == number && packets[n].accept == ACCEPTED &&
            packets[n].end_kind == END_NORMAL && packets[n].cir != null)
          return packets[n];
      return null;
    endfunction

    function fpv_packet find(int number);
      for (int n = packets.size() - 1; n >= 0; n--)
        if (packets[n].number == number)
          return packets[n];
      return null;
    endfunction
  endclass

endpackage
