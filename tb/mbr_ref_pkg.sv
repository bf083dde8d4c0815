package mbr_ref_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  import mbr_tb_pkg::*;

  typedef struct {
    int           id;
    int           channel;
    bit           write;
    logic [4:0]   tag;
    logic [3:0]   bank;
    logic [23:0]  address;
    logic [255:0] wdata;
    real          sent_ns;
    int           sent_cycle;
    bit           maybe;
    bit           tag_probe;
    int           overflow;
  } request_t;

  typedef struct {
    int           id;
    logic [4:0]   tag;
    logic [1:0]   status;
    logic [255:0] data;
    bit           data_known;
    real          sent_ns;
    int           cycle;
    bit           may_miss;
    bit           lostable;
    bit           discard_candidate;
    bit           must_discard;
    bit           uncounted;
    bit           no_latency;
    int           expire;
    bit           exact_cycle;
  } return_t;

  // a read holds its tag from its command cycle (first to last candidate) until free_max
  typedef struct {
    int         id;
    logic [4:0] tag;
    int         first;
    int         last;
    int         free_min;
    int         free_max;
  } hold_t;

  typedef struct {
    int cycle;
    int busy;
  } issue_t;

  // IRQ_STATUS from BANK_CONFLICT and CHANNEL_ERROR as read
  function automatic logic [31:0] irq_status_of(logic [31:0] bank_conflict, logic [31:0] channel_error);
    logic [31:0] status = '0;
    status[0] = |bank_conflict[15:0];
    for (int c = 0; c < 4; c++) begin
      status[1] = status[1] | (|channel_error[8 * c +: ERROR_DISCARD]);
      status[2] = status[2] | channel_error[8 * c + ERROR_DISCARD];
    end
    return status;
  endfunction

  // IRQ_ENABLE after a write, which only byte strobe 0 lets in
  function automatic logic [31:0] irq_enable_after(logic [31:0] value, logic [31:0] data, logic [3:0] strobe);
    if (strobe[0]) begin
      value = {29'h0, data[2:0]};
    end
    return value;
  endfunction

  class mbr_ref_model;

    real period_ns;
    int  read_busy = 4;
    int  write_busy = 4;
    int  slot_phase = -1;
    int  next_id = 0;

    request_t requests[int];
    int       pending[4][$];
    return_t  returns[4][$];
    hold_t    holds[4][$];
    issue_t   issues[16][$];
    int       next_cycle[4];
    int       min_latency[4];

    // counters and sticky bits as the registers should show them
    int count[4][8];
    bit bank_conflict[16];
    bit channel_error[4][5];
    int missing[4];
    int missing_lostable[4];
    // the most overflow episodes that one lost frame may account for: 1 while a receive clock runs a few percent
    // fast, so that each episode drops a single flit, and 4 while it runs several times fast
    int overflow_limit[4];
    int overflow_episodes[4];

    // frame assembler of each channel
    int     assembled[4];
    frame_t frame[4];
    bit     stray_reported[4];
    bit     frame_maybe[4];
    // set while the bench sends reads whose tag may still be held by an earlier read, so that each is either issued
    // or dropped for its tag
    bit     tag_probe[4];

    // transmit resets
    bit  tx_in_reset[4];
    bit  tx_window[4];
    int  tx_assert_cycle[4];
    bit  tx_release_known[4];
    int  tx_release_cycle[4];
    real tx_release_ns[4];
    int  tx_window_end[4];
    int  tx_waiting[4];
    // set while the bench holds a transmit reset until its traffic has stopped, so that every read issued in it
    // must be discarded
    bit tx_held[4];

    bit  latency_exempt[4];
    int  return_delay_min[4];
    int  return_delay_max[4];
    int  return_delay_count[4];
    real worst_latency_ns = 0.0;
    int  checked_reads = 0;
    // returns sent after a transmit reset that the reset may have dropped, timed from the later of the last request
    // flit and the rise of tx_rst_n
    real worst_reset_ns = 0.0;
    int  reset_returns = 0;
    int  returns_seen = 0;
    int  commands_seen = 0;

    // every field is set here, because a gate-level run may start the bench's variables random
    function new(real period);
      period_ns = period;
      for (int c = 0; c < 4; c++) begin
        min_latency[c] = -1;
        next_cycle[c] = 0;
        missing[c] = 0;
        missing_lostable[c] = 0;
        overflow_limit[c] = 0;
        overflow_episodes[c] = 0;
        assembled[c] = 0;
        frame[c] = '0;
        stray_reported[c] = 0;
        frame_maybe[c] = 0;
        tag_probe[c] = 0;
        tx_in_reset[c] = 0;
        tx_window[c] = 0;
        tx_assert_cycle[c] = 0;
        tx_release_known[c] = 0;
        tx_release_cycle[c] = 0;
        tx_release_ns[c] = 0.0;
        tx_window_end[c] = 0;
        tx_waiting[c] = 0;
        tx_held[c] = 0;
        latency_exempt[c] = 0;
        return_delay_min[c] = 0;
        return_delay_max[c] = 0;
        return_delay_count[c] = 0;
      end
      clear_all();
    endfunction

    function int mod4(int value);
      return ((value % 4) + 4) % 4;
    endfunction

    // events
    function void count_event(int channel, int counter, int error_bit);
      if (count[channel][counter] < 16'hFFFF) begin
        count[channel][counter]++;
      end
      if (error_bit >= 0) begin
        channel_error[channel][error_bit] = 1;
      end
    endfunction

    function void clear_counter(int channel, int counter);
      count[channel][counter] = 0;
      if (counter == COUNT_DISCARD) begin
        missing[channel] = 0;
        missing_lostable[channel] = 0;
      end
      if (counter == COUNT_OVERFLOW) begin
        overflow_limit[channel] = 0;
      end
    endfunction

    function void clear_all();
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 8; k++) begin
          clear_counter(c, k);
        end
        for (int e = 0; e < 5; e++) begin
          channel_error[c][e] = 0;
        end
      end
      for (int b = 0; b < 16; b++) begin
        bank_conflict[b] = 0;
      end
    endfunction

    // receive side
    function void rx_flit(int channel, bit sof, flit_t data, real sent_ns, int sent_cycle, bit maybe);
      if (sof) begin
        if (assembled[channel] > 0) begin
          count_event(channel, COUNT_FRAME, ERROR_FRAME);
        end
        assembled[channel] = 1;
        frame[channel][0] = data;
        frame_maybe[channel] = maybe;
        stray_reported[channel] = 0;
      end else if (assembled[channel] == 0) begin
        if (!stray_reported[channel]) begin
          count_event(channel, COUNT_FRAME, ERROR_FRAME);
        end
        stray_reported[channel] = 1;
      end else begin
        frame[channel][assembled[channel]] = data;
        frame_maybe[channel] |= maybe;
        assembled[channel]++;
        if (assembled[channel] == 4) begin
          assembled[channel] = 0;
          stray_reported[channel] = 0;
          frame_complete(channel, sent_ns, sent_cycle);
        end
      end
    endfunction

    function void frame_complete(int channel, real sent_ns, int sent_cycle);
      frame_t f = frame[channel];
      request_t r;
      if (frame_crc(f) != f[3][15:0]) begin
        count_event(channel, COUNT_CRC, ERROR_CRC);
        return;
      end
      if ((f[0][7:0] != OP_READ && f[0][7:0] != OP_WRITE) || !request_reserved_clear(f)) begin
        count_event(channel, COUNT_FRAME, ERROR_FRAME);
        return;
      end
      r.id = next_id++;
      r.channel = channel;
      r.write = f[0][7:0] == OP_WRITE;
      r.tag = f[0][12:8];
      r.bank = f[0][19:16];
      r.address = f[0][55:32];
      r.wdata = {f[2], f[1]};
      r.sent_ns = sent_ns;
      r.sent_cycle = sent_cycle;
      r.overflow = overflow_episodes[channel];
      r.maybe = frame_maybe[channel] || r.overflow > 0;
      r.tag_probe = tag_probe[channel];
      if (r.address[23:22] != 2'(channel)) begin
        fail($sformatf("bench: request on channel %0d carries the address of channel %0d", channel, r.address[23:22]));
      end
      requests[r.id] = r;
      pending[channel].push_back(r.id);
    endfunction

    // an rx reset clears the assembler and loses frames still in the fifo
    function void rx_reset(int channel, real assert_ns);
      assembled[channel] = 0;
      stray_reported[channel] = 0;
      for (int i = 0; i < pending[channel].size(); i++) begin
        if (requests[pending[channel][i]].sent_ns > assert_ns - 20.0 * period_ns) begin
          requests[pending[channel][i]].maybe = 1;
        end
      end
    endfunction

    // a core reset clears the top, the partitions' core sides and both fifos
    function void core_reset(int cycle);
      for (int c = 0; c < 4; c++) begin
        assembled[c] = 0;
        stray_reported[c] = 0;
        pending[c].delete();
        holds[c].delete();
        for (int i = 0; i < returns[c].size(); i++) begin
          returns[c][i].may_miss = 1;
          returns[c][i].uncounted = 1;
          returns[c][i].expire = cycle + 12;
        end
        next_cycle[c] = cycle;
      end
      for (int b = 0; b < 16; b++) begin
        issues[b].delete();
      end
      slot_phase = -1;
      clear_all();
    endfunction

    function void core_release(int cycle);
      for (int c = 0; c < 4; c++) begin
        next_cycle[c] = cycle;
      end
    endfunction

    // The returns waiting at the reset bound the top's queue, which the top discards before the discard ends.
    function void tx_reset_assert(int channel, int cycle);
      tx_in_reset[channel] = 1;
      tx_window[channel] = 1;
      tx_release_known[channel] = 0;
      tx_assert_cycle[channel] = cycle;
      tx_waiting[channel] = 0;
      for (int i = 0; i < returns[channel].size(); i++) begin
        if (!returns[channel][i].may_miss) begin
          returns[channel][i].may_miss = 1;
          returns[channel][i].lostable = 1;
          returns[channel][i].expire = cycle + 12;
        end
        tx_waiting[channel]++;
      end
    endfunction

    // A read issued at least 9 cycles before the release is still queued when the top sees the reset. The discard
    // ends once the top has seen ret_ready high after the release with the queue empty. The top discards the queue
    // from the third cycle of the reset, one return a cycle but none while a new return is discarded in the slot,
    // and a read's return reaches its slot nine or more cycles after its command. A read issued 12 cycles after the
    // release, and after the queue's time from the reset, is therefore sent.
    function void tx_reset_release(int channel, int cycle, real now_ns);
      int drain = tx_assert_cycle[channel] + tx_waiting[channel] + (tx_waiting[channel] + 2) / 3;
      tx_in_reset[channel] = 0;
      tx_held[channel] = 0;
      tx_release_known[channel] = 1;
      tx_release_cycle[channel] = cycle;
      tx_release_ns[channel] = now_ns;
      tx_window_end[channel] = cycle + 12 > drain ? cycle + 12 : drain;
      for (int i = 0; i < returns[channel].size(); i++) begin
        if (returns[channel][i].discard_candidate && returns[channel][i].cycle <= cycle - 9) begin
          returns[channel][i].must_discard = 1;
        end
      end
    endfunction

    // The tag rule after a transmit reset: a read that has had no return LATENCY_LIMIT core cycles after the later of
    // its last request flit and the rise of tx_rst_n was discarded or lost, and its tag is free.
    function void tx_reset_settle(int channel, real now_ns, int cycle);
      while (returns[channel].size() > 0 && returns[channel][0].may_miss && tx_release_known[channel] &&
             now_ns >= tx_release_ns[channel] + LATENCY_LIMIT * period_ns &&
             now_ns >= returns[channel][0].sent_ns + LATENCY_LIMIT * period_ns) begin
        drop_missing(channel, cycle);
      end
    endfunction

    function void new_return(int channel, int id, logic [1:0] status, int cycle);
      return_t e;
      e.id = id;
      e.tag = requests[id].tag;
      e.status = status;
      e.data = '0;
      e.data_known = status == STATUS_CONFLICT;
      e.sent_ns = requests[id].sent_ns;
      e.cycle = cycle;
      e.no_latency = latency_exempt[channel];
      e.expire = -1;
      e.exact_cycle = 1;
      if (tx_window[channel] && tx_release_known[channel] && cycle >= tx_window_end[channel]) begin
        tx_window[channel] = 0;
      end
      if (tx_window[channel]) begin
        e.may_miss = 1;
        e.discard_candidate = cycle >= tx_assert_cycle[channel];
        e.must_discard = tx_release_known[channel] && e.discard_candidate && cycle <= tx_release_cycle[channel] - 9;
      end

      // Discarded for certain, so the return is counted now and its tag freed by the latency limit, which lets a
      // long run reuse tags while the transmit side stays in reset.
      if (tx_held[channel] && tx_in_reset[channel] && cycle >= tx_assert_cycle[channel]) begin
        missing[channel]++;
        release_tag(channel, id, cycle + LATENCY_LIMIT);
        return;
      end
      returns[channel].push_back(e);
    endfunction

    // tag and bank state at a command cycle
    function bit tag_surely_held(int channel, logic [4:0] tag, int cycle, int id);
      for (int i = 0; i < holds[channel].size(); i++) begin
        if (holds[channel][i].tag == tag && holds[channel][i].id != id &&
            holds[channel][i].last < cycle && cycle <= holds[channel][i].free_min) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit tag_surely_free(int channel, logic [4:0] tag, int cycle, int id);
      for (int i = 0; i < holds[channel].size(); i++) begin
        if (holds[channel][i].tag == tag && holds[channel][i].id != id) begin
          if (!(cycle <= holds[channel][i].first ||
                (holds[channel][i].free_max >= 0 && cycle > holds[channel][i].free_max))) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function bit bank_busy(logic [3:0] bank, int cycle);
      for (int i = 0; i < issues[bank].size(); i++) begin
        if (issues[bank][i].cycle < cycle && cycle <= issues[bank][i].cycle + issues[bank][i].busy) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // the bench knows that a read's tag stays held until a later cycle, because no return of its channel can be
    // taken before then
    function void extend_hold(int channel, logic [4:0] tag, int cycle);
      for (int i = 0; i < holds[channel].size(); i++) begin
        if (holds[channel][i].tag == tag && holds[channel][i].free_max < 0) begin
          holds[channel][i].free_min = cycle;
        end
      end
    endfunction

    function void release_tag(int channel, int id, int cycle);
      for (int i = 0; i < holds[channel].size(); i++) begin
        if (holds[channel][i].id == id && holds[channel][i].free_max < 0) begin
          holds[channel][i].free_max = cycle;
        end
      end
      while (holds[channel].size() > 64) begin
        void'(holds[channel].pop_front());
      end
    endfunction

    // a request that was not issued: find the slot cycles it could have used and the reason
    function void classify(int id, int last_cycle);
      request_t r = requests[id];
      int channel = r.channel;
      int low = next_cycle[channel];
      int candidates[$];
      bit all_held = 1;
      bit all_conflict = 1;
      bit all_plain = 1;
      string what;

      if (min_latency[channel] >= 0) begin
        if (r.sent_cycle + min_latency[channel] - 4 > low) begin
          low = r.sent_cycle + min_latency[channel] - 4;
        end
      end else if (r.sent_cycle + 4 > low) begin
        low = r.sent_cycle + 4;
      end
      for (int x = low; x <= last_cycle; x++) begin
        if (slot_phase < 0 || mod4(x - channel) == slot_phase) begin
          candidates.push_back(x);
        end
      end
      what = $sformatf("channel %0d %s tag %0d bank %0d address 0x%06h", channel, access_name(r.write),
                       r.tag, r.bank, r.address);
      if (candidates.size() == 0) begin
        if (!r.maybe) begin
          fail($sformatf("%s was lost: no slot from cycle %0d to %0d could have taken it", what, low, last_cycle));
        end else begin
          overflow_limit[channel] += r.overflow;
        end
        return;
      end
      foreach (candidates[i]) begin
        bit held = tag_surely_held(channel, r.tag, candidates[i], id);
        bit free = tag_surely_free(channel, r.tag, candidates[i], id);
        bit busy = bank_busy(r.bank, candidates[i]);
        all_held &= held;
        all_conflict &= free && busy;
        all_plain &= free && !busy;
      end

      if (r.tag_probe) begin
        count_event(channel, COUNT_TAG, ERROR_TAG);
        next_cycle[channel] = candidates[0] + 4;
        return;
      end
      if (r.maybe) begin
        if (!all_plain) begin
          fail($sformatf("bench: %s near a reset or overflow could have met a busy bank or tag", what));
        end
        overflow_limit[channel] += r.overflow;
        return;
      end
      if (all_held) begin
        count_event(channel, COUNT_TAG, ERROR_TAG);
        next_cycle[channel] = candidates[0] + 4;
        return;
      end
      if (all_conflict) begin
        count_event(channel, COUNT_CONFLICT, -1);
        count_event(channel, r.write ? COUNT_WRITE : COUNT_READ, -1);
        bank_conflict[r.bank] = 1;
        next_cycle[channel] = candidates[0] + 4;
        if (!r.write) begin
          hold_t h;
          h.id = id;
          h.tag = r.tag;
          h.first = candidates[0];
          h.last = candidates[candidates.size() - 1];
          h.free_min = candidates[0] + 9;
          h.free_max = -1;
          holds[channel].push_back(h);
          new_return(channel, id, STATUS_CONFLICT, candidates[0]);
          if (returns[channel].size() > 0 && returns[channel][returns[channel].size() - 1].id == id) begin
            returns[channel][returns[channel].size() - 1].exact_cycle = candidates.size() == 1;
          end
        end
        return;
      end
      if (all_plain) begin
        fail($sformatf("%s was dropped although its tag was free and its bank idle (cycles %0d to %0d)",
                       what, candidates[0], candidates[candidates.size() - 1]));
      end else begin
        fail($sformatf("bench: the outcome of %s is not decided by the stimulus (cycles %0d to %0d)",
                       what, candidates[0], candidates[candidates.size() - 1]));
      end
    endfunction

    // array command port
    function int on_command(int cycle, bit write, logic [3:0] bank, logic [23:0] address);
      int channel = address[23:22];
      int index = -1;
      request_t r;
      commands_seen++;

      if (slot_phase < 0) begin
        slot_phase = mod4(cycle - channel);
      end else if (mod4(cycle - channel) != slot_phase) begin
        fail($sformatf("command of channel %0d at cycle %0d is outside its slot (slot phase %0d)",
                       channel, cycle, slot_phase));
      end
      for (int i = 0; i < pending[channel].size(); i++) begin
        r = requests[pending[channel][i]];
        if (r.write == write && r.bank == bank && r.address == address) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("array command %s bank %0d address 0x%06h matches no request of channel %0d",
                       access_name(write), bank, address, channel));
        return -1;
      end
      for (int i = 0; i < index; i++) begin
        classify(pending[channel][i], cycle - 4 * (index - i));
      end
      r = requests[pending[channel][index]];
      for (int i = 0; i <= index; i++) begin
        void'(pending[channel].pop_front());
      end

      if (cycle < next_cycle[channel]) begin
        fail($sformatf("channel %0d has two commands within one slot rotation (cycle %0d)", channel, cycle));
      end
      if (tag_surely_held(channel, r.tag, cycle, r.id)) begin
        fail($sformatf("channel %0d request with tag %0d was issued while the tag was in use", channel, r.tag));
      end
      if (bank_busy(bank, cycle)) begin
        fail($sformatf("command to bank %0d at cycle %0d was issued while the bank was busy", bank, cycle));
      end
      if (min_latency[channel] < 0 || cycle - r.sent_cycle < min_latency[channel]) begin
        min_latency[channel] = cycle - r.sent_cycle;
      end

      issues[bank].push_back('{cycle: cycle, busy: write ? write_busy : read_busy});
      while (issues[bank].size() > 0 && issues[bank][0].cycle < cycle - 64) begin
        void'(issues[bank].pop_front());
      end
      count_event(channel, write ? COUNT_WRITE : COUNT_READ, -1);
      next_cycle[channel] = cycle + 4;
      if (!write) begin
        hold_t h;
        h.id = r.id;
        h.tag = r.tag;
        h.first = cycle;
        h.last = cycle;
        h.free_min = cycle + 9;
        h.free_max = -1;
        holds[channel].push_back(h);
        new_return(channel, r.id, STATUS_OK, cycle);
      end
      return r.id;
    endfunction

    function void on_read_data(int id, bit valid, logic [255:0] data);
      int channel = requests[id].channel;
      for (int i = 0; i < returns[channel].size(); i++) begin
        if (returns[channel][i].id == id) begin
          returns[channel][i].status = valid ? STATUS_OK : STATUS_ARRAY_ERROR;
          returns[channel][i].data = valid ? data : '0;
          returns[channel][i].data_known = 1;
          return;
        end
      end
    endfunction

    function void drop_missing(int channel, int cycle);
      return_t e = returns[channel].pop_front();
      release_tag(channel, e.id, cycle);
      if (!e.uncounted) begin
        missing[channel]++;
        if (e.lostable) begin
          missing_lostable[channel]++;
        end
      end
    endfunction

    // the first request still waiting could only be a conflicting read
    function void classify_waiting(int channel, int last_cycle);
      while (returns[channel].size() == 0 && pending[channel].size() > 0) begin
        int id = pending[channel].pop_front();
        classify(id, last_cycle);
      end
    endfunction

    // transmit pins
    function void on_return(int channel, logic [4:0] tag, logic [1:0] status, logic [255:0] data,
                            real first_ns, int first_cycle, int cycle);
      return_t e;
      string seen = $sformatf("tag %0d status %0d", tag, status);
      returns_seen++;

      // returns that a reset cut off some cycles ago can no longer arrive
      while (returns[channel].size() > 0 && returns[channel][0].expire >= 0 && cycle > returns[channel][0].expire) begin
        drop_missing(channel, cycle);
      end
      if (returns[channel].size() == 0) begin
        classify_waiting(channel, cycle - 10);
      end
      forever begin
        if (returns[channel].size() == 0) begin
          fail($sformatf("channel %0d sent a return (%s) that no read is waiting for", channel, seen));
          return;
        end
        e = returns[channel][0];
        if (e.tag == tag && e.status == status && e.data_known && data == e.data) begin
          break;
        end
        if (!e.may_miss) begin
          if (e.tag == tag && e.status == status) begin
            fail($sformatf("channel %0d return tag %0d carries wrong data: 0x%064h, expected 0x%064h",
                           channel, tag, data, e.data));
            void'(returns[channel].pop_front());
            release_tag(channel, e.id, cycle);
            return;
          end
          fail($sformatf("channel %0d return out of order or wrong: %s, expected tag %0d status %0d",
                         channel, seen, e.tag, e.status));
          for (int i = 0; i < returns[channel].size(); i++) begin
            if (returns[channel][i].tag == tag && returns[channel][i].status == status) begin
              for (int j = 0; j <= i; j++) begin
                release_tag(channel, returns[channel][0].id, cycle);
                void'(returns[channel].pop_front());
              end
              return;
            end
          end
          return;
        end
        drop_missing(channel, cycle);
        if (returns[channel].size() == 0) begin
          classify_waiting(channel, cycle - 10);
        end
      end

      if (e.must_discard) begin
        fail($sformatf("channel %0d return tag %0d was sent although it was due while the transmit side was in reset",
                       channel, tag));
      end
      // a conflict returns at the time its read would have returned
      if (!e.may_miss && !e.no_latency && e.exact_cycle) begin
        int delay = first_cycle - e.cycle;
        if (e.status != STATUS_CONFLICT) begin
          if (return_delay_count[channel] == 0 || delay < return_delay_min[channel]) begin
            return_delay_min[channel] = delay;
          end
          if (return_delay_count[channel] == 0 || delay > return_delay_max[channel]) begin
            return_delay_max[channel] = delay;
          end
          return_delay_count[channel]++;
        end else if (return_delay_count[channel] >= 4 &&
                     (delay < return_delay_min[channel] - 1 || delay > return_delay_max[channel] + 1)) begin
          fail($sformatf("channel %0d CONFLICT return tag %0d came %0d cycles after its slot, reads take %0d to %0d",
                         channel, tag, delay, return_delay_min[channel], return_delay_max[channel]));
        end
      end
      if (e.may_miss && !e.no_latency && !latency_exempt[channel] && tx_release_known[channel] &&
          first_ns > tx_release_ns[channel]) begin
        real since = first_ns - (e.sent_ns > tx_release_ns[channel] ? e.sent_ns : tx_release_ns[channel]);
        reset_returns++;
        if (since > worst_reset_ns) begin
          worst_reset_ns = since;
        end
        if (since > LATENCY_LIMIT * period_ns + 0.001) begin
          fail($sformatf("channel %0d return tag %0d left %0.2f core cycles after the later of its last request flit and the rise of tx_rst_n, over the limit of %0d",
                         channel, tag, since / period_ns, LATENCY_LIMIT));
        end
      end
      if (!e.may_miss && !e.no_latency) begin
        real latency = first_ns - e.sent_ns;
        checked_reads++;
        if (latency > worst_latency_ns) begin
          worst_latency_ns = latency;
        end
        if (latency > LATENCY_LIMIT * period_ns + 0.001) begin
          fail($sformatf("channel %0d read tag %0d took %0.2f core cycles, over the limit of %0d",
                         channel, tag, latency / period_ns, LATENCY_LIMIT));
        end
      end
      release_tag(channel, e.id, cycle);
      void'(returns[channel].pop_front());
    endfunction

    // once traffic has stopped: decide every request and read still open
    function void settle(int cycle);
      for (int c = 0; c < 4; c++) begin
        while (pending[c].size() > 0) begin
          int id = pending[c].pop_front();
          classify(id, cycle - 4 * pending[c].size());
        end
        while (returns[c].size() > 0) begin
          if (!returns[c][0].may_miss) begin
            fail($sformatf("channel %0d read tag %0d (status %0d) never returned", c, returns[c][0].tag,
                           returns[c][0].status));
            release_tag(c, returns[c][0].id, cycle);
            void'(returns[c].pop_front());
          end else begin
            drop_missing(c, cycle);
          end
        end
        tx_window[c] = tx_in_reset[c];
      end
    endfunction

    function bit idle();
      for (int c = 0; c < 4; c++) begin
        if (pending[c].size() > 0) begin
          return 0;
        end
        for (int i = 0; i < returns[c].size(); i++) begin
          if (!returns[c][i].may_miss) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // the range a counter may read, for those the stimulus cannot fix exactly
    function void counter_range(int channel, int counter, output int low, output int high);
      low = count[channel][counter];
      high = count[channel][counter];
      if (counter == COUNT_DISCARD) begin
        low = missing[channel] - missing_lostable[channel];
        high = missing[channel];
        low = low > 16'hFFFF ? 16'hFFFF : low;
        high = high > 16'hFFFF ? 16'hFFFF : high;
      end
      if (counter == COUNT_OVERFLOW && overflow_limit[channel] > 0) begin
        low = count[channel][counter] + 1;
        high = count[channel][counter] + overflow_limit[channel];
      end
    endfunction

  endclass

endpackage
