// Reference model of the routing engine
package pdr_model_pkg;

  localparam int BUSES = 16;
  localparam int PARTITIONS = 4;
  localparam int TABLE_ENTRIES = 512;

  // Table writes seen for certain by a lookup
  localparam int TABLE_SETTLE_CYCLES = 12;

  // Copy fates
  typedef enum int {
    PENDING,
    DELIVERED,
    CUT_SEEN,
    DROP_DEADLINE,
    DROP_CAP,
    LOST_RESET,
    LOST_QUARTER,
    EXCLUDED
  } fate_t;

  // Reasons a pending copy may be passed over
  typedef enum int {
    KEEP,
    SKIP_ALTERNATIVE,
    SKIP_DEADLINE,
    SKIP_CAP,
    SKIP_RESET,
    SKIP_QUARTER
  } skip_t;

  function automatic bit entry_valid(bit [63:0] entry);
    return entry[63];
  endfunction

  function automatic bit [15:0] entry_rewrite(bit [63:0] entry);
    return entry[62:47];
  endfunction

  function automatic bit [10:0] entry_ident(bit [63:0] entry);
    return entry[46:36];
  endfunction

  function automatic bit [15:0] entry_budget(bit [63:0] entry);
    return entry[35:20];
  endfunction

  function automatic bit [3:0] entry_prio(bit [63:0] entry);
    return entry[19:16];
  endfunction

  function automatic bit [15:0] entry_dest(bit [63:0] entry);
    return entry[15:0];
  endfunction

  function automatic bit [63:0] make_entry(bit valid, bit [15:0] rewrite, bit [10:0] ident,
                                           bit [15:0] budget, bit [3:0] prio, bit [15:0] dest);
    return {valid, rewrite, ident, budget, prio, dest};
  endfunction

  // Deadline on the 1,024 ns grid, 38 bits
  function automatic bit [37:0] deadline_of(bit [47:0] created, bit [15:0] budget);
    bit [38:0] up;
    up = ({1'b0, created[47:10]}) + ((created[9:0] != 0) ? 39'd1 : 39'd0);
    return up[37:0] + {22'd0, budget};
  endfunction

  class Pdu;
    int serial;
    bit [63:0] words[$];
    int offered;
    bit [47:0] created;
    bit [8:0] index;
    longint header_edge;
    longint last_edge;
    bit [63:0] versions[$];
    bit excluded[$];
    int resolved;
    bit measure;
    bit may_cap;
    bit must_drop;
    int gap_before;
    int gap_after_header;
    longint start_cycle;
    string tag;

    function new();
      resolved = -1;
      header_edge = -1;
      last_edge = -1;
      gap_before = 0;
      gap_after_header = 0;
      start_cycle = 0;
      tag = "";
    endfunction

    function int routed_words();
      return (offered > 8) ? 8 : offered;
    endfunction
  endclass

  class Copy;
    Pdu pdu;
    int version;
    int bus;
    int queue;
    bit [37:0] deadline;
    bit [15:0] rewrite;
    bit [10:0] ident;
    bit may_cap;
    bit may_lose;
    bit must_drop;
    fate_t fate;
    longint first_edge;
    longint end_edge;

    function new();
      fate = PENDING;
      first_edge = -1;
      end_edge = -1;
    endfunction
  endclass

  class Model;
    int queues_per_bus;

    // Table history, one list of versions per entry
    bit [63:0] table_value[TABLE_ENTRIES][$];
    longint table_edge[TABLE_ENTRIES][$];

    // Pending copies of each bus, in acceptance order
    Copy pending[BUSES][$];
    Pdu pdus[$];

    // Network-time grid history
    longint grid_edge[$];
    bit [37:0] grid_value[$];
    bit [37:0] grid_now;

    // Quarter reset allowance
    int lose_allowance[BUSES];
    longint quarter_reset_edge;

    // Buses whose new copies may meet the reference cap
    bit bus_may_cap[BUSES];

    // Expected counters since the last core reset
    int ingress_pdus;
    int ingress_invalid;
    int ingress_cut;
    int ingress_long;
    int enqueued[PARTITIONS];
    int sent[BUSES];
    int deadline_drops[BUSES];
    int cap_drops[BUSES];
    int cut[BUSES];
    int lost[BUSES];
    int skipped_cap[BUSES];

    // Delivery log of each bus
    int log_serial[BUSES][$];
    int log_queue[BUSES][$];
    longint log_first[BUSES][$];
    longint log_end[BUSES][$];
    bit [16:0] log_lifetime[BUSES][$];
    Copy last_copy[BUSES];

    int errors;
    int next_serial;
    bit trace;

    function new();
      queues_per_bus = 8;
      grid_now = 0;
      quarter_reset_edge = -1;
      errors = 0;
      next_serial = 1;
      trace = $test$plusargs("trace_deliver");
      for (int b = 0; b < BUSES; b++) begin
        lose_allowance[b] = 0;
        bus_may_cap[b] = 1'b0;
      end
      clear_counters();
      for (int b = 0; b < BUSES; b++) begin
        cut[b] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR model: %s", text);
    endfunction

    function void clear_counters();
      ingress_pdus = 0;
      ingress_invalid = 0;
      ingress_cut = 0;
      ingress_long = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        enqueued[p] = 0;
      end
      for (int b = 0; b < BUSES; b++) begin
        sent[b] = 0;
        deadline_drops[b] = 0;
        cap_drops[b] = 0;
        skipped_cap[b] = 0;
      end
    endfunction

    function int queue_of(bit [3:0] prio);
      return (int'(prio) * queues_per_bus) / 16;
    endfunction

    // Record the network time seen at a core edge
    function void note_time(longint at_edge, bit [47:0] net_time);
      bit [37:0] grid;
      grid = net_time[47:10];
      if (grid_value.size() == 0 || grid_value[grid_value.size()-1] != grid) begin
        grid_edge.push_back(at_edge);
        grid_value.push_back(grid);
      end
      grid_now = grid;
    endfunction

    // Record a committed table write
    function void write_entry(int index, bit [63:0] value, longint at_edge);
      table_value[index].push_back(value);
      table_edge[index].push_back(at_edge);
    endfunction

    function bit entry_known(int index);
      return table_value[index].size() > 0;
    endfunction

    function bit [63:0] entry_latest(int index);
      return table_value[index][table_value[index].size()-1];
    endfunction

    // Versions that a lookup at this header edge may see
    function void lookup(Pdu pdu);
      int settled;
      int index;
      index = int'(pdu.index);
      settled = -1;
      pdu.versions.delete();
      for (int i = 0; i < table_value[index].size(); i++) begin
        if (table_edge[index][i] <= pdu.header_edge - TABLE_SETTLE_CYCLES) begin
          settled = i;
        end
      end
      if (settled < 0) begin
        error($sformatf("PDU %0d looks up entry %0d with no settled write", pdu.serial, index));
        return;
      end
      pdu.versions.push_back(table_value[index][settled]);
      for (int i = settled + 1; i < table_value[index].size(); i++) begin
        if (table_edge[index][i] <= pdu.header_edge + 2) begin
          pdu.versions.push_back(table_value[index][i]);
        end
      end
    endfunction

    // Accept a PDU at its header edge and queue its expected copies
    function void accept(Pdu pdu);
      int valid_versions;
      lookup(pdu);
      pdus.push_back(pdu);
      ingress_pdus++;
      if (pdu.offered > 8) begin
        ingress_long++;
      end
      valid_versions = 0;
      for (int v = 0; v < pdu.versions.size(); v++) begin
        bit [63:0] entry;
        entry = pdu.versions[v];
        pdu.excluded.push_back(1'b0);
        if (entry_valid(entry) && entry_dest(entry) != 0) begin
          valid_versions++;
        end
      end
      if (trace) begin
        string text;
        text = "";
        foreach (pdu.versions[v]) begin
          text = {text, $sformatf(" %016h", pdu.versions[v])};
        end
        $display("[%0d] accepted PDU %0d entry %0d versions%s", pdu.header_edge, pdu.serial, pdu.index, text);
      end
      if (valid_versions == 0) begin
        ingress_invalid++;
        pdu.resolved = 0;
        return;
      end
      if (valid_versions != pdu.versions.size()) begin
        error($sformatf("PDU %0d: table versions mix valid and invalid entries, which the bench avoids", pdu.serial));
      end
      if (pdu.versions.size() == 1) begin
        pdu.resolved = 0;
      end
      for (int v = 0; v < pdu.versions.size(); v++) begin
        bit [63:0] entry;
        entry = pdu.versions[v];
        if (!entry_valid(entry)) begin
          continue;
        end
        for (int b = 0; b < BUSES; b++) begin
          if (entry[b]) begin
            Copy copy;
            copy = new();
            copy.pdu = pdu;
            copy.version = v;
            copy.bus = b;
            copy.queue = queue_of(entry_prio(entry));
            copy.deadline = deadline_of(pdu.created, entry_budget(entry));
            copy.rewrite = entry_rewrite(entry);
            copy.ident = entry_ident(entry);
            copy.may_cap = pdu.may_cap || bus_may_cap[b];
            copy.must_drop = pdu.must_drop;
            copy.may_lose = 1'b0;
            pending[b].push_back(copy);
          end
        end
      end
    endfunction

    // Whether a pending copy may be passed over now
    function skip_t skip_reason(Copy copy, ref int allowance);
      if (copy.pdu.resolved >= 0 && copy.pdu.resolved != copy.version) begin
        return SKIP_ALTERNATIVE;
      end
      if (copy.pdu.resolved < 0) begin
        return SKIP_ALTERNATIVE;
      end
      if (copy.may_lose) begin
        return SKIP_RESET;
      end
      if (copy.must_drop || grid_now >= copy.deadline) begin
        return SKIP_DEADLINE;
      end
      if (copy.may_cap) begin
        return SKIP_CAP;
      end
      if (allowance > 0 && copy.pdu.header_edge < quarter_reset_edge) begin
        allowance--;
        return SKIP_QUARTER;
      end
      return KEEP;
    endfunction

    // Settle a copy that was passed over
    function void settle_skip(Copy copy, skip_t reason);
      int part;
      part = copy.bus / 4;
      case (reason)
        SKIP_ALTERNATIVE: begin
          copy.fate = EXCLUDED;
          copy.pdu.excluded[copy.version] = 1'b1;
        end
        SKIP_RESET: begin
          copy.fate = LOST_RESET;
        end
        SKIP_DEADLINE: begin
          copy.fate = DROP_DEADLINE;
          deadline_drops[copy.bus]++;
          enqueued[part]++;
        end
        SKIP_CAP: begin
          copy.fate = DROP_CAP;
          skipped_cap[copy.bus]++;
        end
        SKIP_QUARTER: begin
          copy.fate = LOST_QUARTER;
          lose_allowance[copy.bus]--;
          enqueued[part]++;
          lost[copy.bus]++;
        end
        default: begin
          error("settle_skip without a reason");
        end
      endcase
    endfunction

    // Outgoing header word of a copy, lifetime left zero
    function bit [63:0] header_of(Copy copy);
      bit [5:0] length;
      length = 6'(8 * copy.pdu.routed_words() - 1);
      return {14'd0, 17'd0, length, copy.ident, copy.rewrite};
    endfunction

    // Whether a lifetime matches the deadline at some grid value within the window. A PDU that
    // turned late between its take and the read of word 0 carries the difference modulo 2^17.
    function bit lifetime_ok(Copy copy, bit [16:0] lifetime, longint from_edge, longint to_edge);
      int start;
      start = 0;
      for (int i = 0; i < grid_edge.size(); i++) begin
        if (grid_edge[i] <= from_edge) begin
          start = i;
        end
      end
      for (int i = start; i < grid_edge.size(); i++) begin
        bit [16:0] left;
        if (i > start && grid_edge[i] > to_edge) begin
          break;
        end
        left = copy.deadline[16:0] - grid_value[i][16:0];
        if (left == lifetime) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Compare received beats with a copy, or with its prefix for a cut PDU
    function bit copy_matches(Copy copy, bit [31:0] beats[$], bit closed, longint first_edge, output bit [16:0] lifetime);
      bit [63:0] header;
      int total;
      header = header_of(copy);
      total = 2 * copy.pdu.routed_words();
      lifetime = 0;
      if (closed ? (beats.size() > total) : (beats.size() != total)) begin
        return 1'b0;
      end
      for (int i = 0; i < beats.size(); i++) begin
        bit [63:0] word;
        bit [31:0] expect_beat;
        word = (i < 2) ? header : copy.pdu.words[i/2];
        expect_beat = (i % 2 == 0) ? word[31:0] : word[63:32];
        if (i == 1) begin
          if (beats[1][31:18] != 0 || beats[1][0] != expect_beat[0]) begin
            return 1'b0;
          end
          lifetime = beats[1][17:1];
        end else if (beats[i] != expect_beat) begin
          return 1'b0;
        end
      end
      if (beats.size() >= 2) begin
        if (!lifetime_ok(copy, lifetime, copy.pdu.header_edge - 2, first_edge)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void resolve(Copy copy);
      Pdu pdu;
      pdu = copy.pdu;
      if (pdu.resolved < 0) begin
        if (pdu.excluded[copy.version]) begin
          error($sformatf("PDU %0d: copy of table version %0d arrived after that version lost a copy", pdu.serial, copy.version));
        end
        pdu.resolved = copy.version;
        for (int b = 0; b < BUSES; b++) begin
          for (int i = pending[b].size() - 1; i >= 0; i--) begin
            if (pending[b][i].pdu == pdu && pending[b][i].version != copy.version) begin
              pending[b][i].fate = EXCLUDED;
              pending[b].delete(i);
            end
          end
        end
      end else if (pdu.resolved != copy.version) begin
        error($sformatf("PDU %0d: copies from two table versions (torn entry)", pdu.serial));
      end
    endfunction

    function string describe(bit [31:0] beats[$]);
      string text;
      if (beats.size() == 0) begin
        return "no beats";
      end
      text = $sformatf("rewrite %04h ident %03h length %0d", beats[0][15:0], beats[0][26:16],
                       {(beats.size() > 1) ? beats[1][0] : 1'b0, beats[0][31:27]} + 1);
      if (beats.size() > 1) begin
        text = {text, $sformatf(" lifetime %0d", beats[1][17:1])};
      end
      if (beats.size() > 2) begin
        text = {text, $sformatf(" word1 %08h%08h", (beats.size() > 3) ? beats[3] : 32'd0, beats[2])};
      end
      return {text, $sformatf(" beats %0d", beats.size())};
    endfunction

    function string describe_copy(Copy copy);
      return $sformatf("PDU %0d (%s) queue %0d rewrite %04h ident %03h words %0d deadline %0d accepted %0d",
                       copy.pdu.serial, copy.pdu.tag, copy.queue, copy.rewrite, copy.ident,
                       copy.pdu.routed_words(), copy.deadline, copy.pdu.header_edge);
    endfunction

    // Lifetimes that a copy may carry if its first beat rose at this edge
    function string lifetimes(Copy copy, longint to_edge);
      string text;
      int start;
      text = "";
      start = 0;
      for (int i = 0; i < grid_edge.size(); i++) begin
        if (grid_edge[i] <= copy.pdu.header_edge - 2) begin
          start = i;
        end
      end
      for (int i = start; i < grid_edge.size() && i < start + 4 && (i == start || grid_edge[i] <= to_edge); i++) begin
        bit [17:0] left;
        left = (grid_value[i] >= copy.deadline) ? 18'd0 : copy.deadline[17:0] - grid_value[i][17:0];
        text = {text, $sformatf(" %0d (from %0d)", left[16:0], grid_edge[i])};
      end
      return text;
    endfunction

    // A PDU arrived on a bus, whole or ended by a closing beat
    function void deliver(int bus, bit [31:0] beats[$], bit cut_beat, longint first_edge, longint end_edge);
      int found;
      int found_queue;
      bit [16:0] lifetime;
      Copy copy;

      if (cut_beat) begin
        cut[bus]++;
        if (beats.size() == 0) begin
          return;
        end
      end

      found = -1;
      found_queue = -1;
      for (int q = 0; q < queues_per_bus && found < 0; q++) begin
        int allowance;
        allowance = lose_allowance[bus];
        for (int i = 0; i < pending[bus].size(); i++) begin
          bit [16:0] seen;
          if (pending[bus][i].queue != q) begin
            continue;
          end
          if (!pending[bus][i].must_drop && copy_matches(pending[bus][i], beats, cut_beat, first_edge, seen)) begin
            found = i;
            found_queue = q;
            lifetime = seen;
            break;
          end
          if (skip_reason(pending[bus][i], allowance) == KEEP) begin
            break;
          end
        end
      end

      if (found < 0) begin
        error($sformatf("bus %0d edge %0d: unexpected %sPDU: %s", bus, end_edge, cut_beat ? "cut " : "", describe(beats)));
        for (int q = 0; q < queues_per_bus; q++) begin
          for (int i = 0; i < pending[bus].size(); i++) begin
            if (pending[bus][i].queue == q) begin
              $display("  bus %0d queue %0d head: %s, first beat %0d, created grid %0d, lifetimes%s", bus, q,
                       describe_copy(pending[bus][i]), first_edge, pending[bus][i].pdu.created[47:10],
                       lifetimes(pending[bus][i], first_edge));
              break;
            end
          end
        end
        return;
      end

      // Settle the copies of that queue passed over
      for (int i = 0; i < found; i++) begin
        int allowance;
        if (pending[bus][i].queue != found_queue) begin
          continue;
        end
        allowance = lose_allowance[bus];
        settle_skip(pending[bus][i], skip_reason(pending[bus][i], allowance));
      end
      copy = pending[bus][found];
      for (int i = found; i >= 0; i--) begin
        if (pending[bus][i].queue == found_queue) begin
          pending[bus].delete(i);
        end
      end

      resolve(copy);
      copy.first_edge = first_edge;
      copy.end_edge = end_edge;
      // A copy queued before a core reset was counted in ENQUEUED before the reset cleared it
      if (cut_beat) begin
        copy.fate = CUT_SEEN;
        if (!copy.may_lose) begin
          enqueued[bus/4]++;
        end
      end else begin
        copy.fate = DELIVERED;
        enqueued[bus/4]++;
        sent[bus]++;
      end
      if (trace) begin
        $display("[%0d] bus %0d delivered PDU %0d version %0d of %0d, first beat %0d, lifetime %0d", end_edge, bus, copy.pdu.serial,
                 copy.version, copy.pdu.versions.size(), first_edge, lifetime);
      end
      log_serial[bus].push_back(copy.pdu.serial);
      log_queue[bus].push_back(copy.queue);
      log_first[bus].push_back(first_edge);
      log_end[bus].push_back(end_edge);
      log_lifetime[bus].push_back(lifetime);
      last_copy[bus] = copy;
    endfunction

    // Settle the pending copies of a bus that are past their deadline, once the bench knows
    // that none of them can still be sent
    function void settle_late(int bus);
      for (int i = pending[bus].size() - 1; i >= 0; i--) begin
        int allowance;
        allowance = 0;
        if (skip_reason(pending[bus][i], allowance) == SKIP_DEADLINE) begin
          settle_skip(pending[bus][i], SKIP_DEADLINE);
          pending[bus].delete(i);
        end
      end
    endfunction

    // Mark every pending copy as lost to a core reset
    function void core_reset_mark();
      for (int b = 0; b < BUSES; b++) begin
        for (int i = 0; i < pending[b].size(); i++) begin
          pending[b][i].may_lose = 1'b1;
        end
      end
    endfunction

    // Drop the copies lost to a core reset and clear the core counters
    function void core_reset_purge(bit busy[BUSES]);
      for (int b = 0; b < BUSES; b++) begin
        for (int i = pending[b].size() - 1; i >= 0; i--) begin
          if (pending[b][i].may_lose && !busy[b]) begin
            pending[b][i].fate = LOST_RESET;
            pending[b].delete(i);
          end
        end
      end
      clear_counters();
    endfunction

    // A quarter reset may take the PDUs already handed to each link
    function void quarter_reset(longint at_edge, int allowance);
      quarter_reset_edge = at_edge;
      for (int b = 0; b < BUSES; b++) begin
        lose_allowance[b] = allowance;
        cut[b] = 0;
      end
    endfunction

    function int pending_count();
      int count;
      count = 0;
      for (int b = 0; b < BUSES; b++) begin
        count += pending[b].size();
      end
      return count;
    endfunction

    // Whether every pending copy may still be passed over
    function bit only_droppable();
      for (int b = 0; b < BUSES; b++) begin
        int allowance;
        allowance = lose_allowance[b];
        for (int i = 0; i < pending[b].size(); i++) begin
          if (skip_reason(pending[b][i], allowance) == KEEP) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // Settle what never arrived at the end of a run
    function void finish();
      for (int b = 0; b < BUSES; b++) begin
        int allowance;
        allowance = lose_allowance[b];
        for (int i = 0; i < pending[b].size(); i++) begin
          skip_t reason;
          reason = skip_reason(pending[b][i], allowance);
          if (reason == KEEP) begin
            error($sformatf("bus %0d: copy never arrived: %s", b, describe_copy(pending[b][i])));
          end else begin
            settle_skip(pending[b][i], reason);
          end
        end
        pending[b].delete();
      end
      foreach (pdus[i]) begin
        if (pdus[i].resolved < 0) begin
          error($sformatf("PDU %0d: no copy of any table version was delivered", pdus[i].serial));
        end
      end
    endfunction

    // Expected order of one bus under deficit round-robin from zero deficits
    function void drr_order(int idents[$], int lengths[$], int queues[$], int quanta[16], ref int order[$]);
      int deficit[16];
      int heads[16][$];
      int left;
      order.delete();
      for (int q = 0; q < 16; q++) begin
        deficit[q] = 0;
      end
      foreach (idents[i]) begin
        heads[queues[i]].push_back(i);
      end
      left = idents.size();
      while (left > 0) begin
        int best;
        best = -1;
        for (int q = 0; q < queues_per_bus; q++) begin
          if (heads[q].size() > 0 && deficit[q] >= lengths[heads[q][0]]) begin
            if (best < 0 || idents[heads[q][0]] < idents[heads[best][0]]) begin
              best = q;
            end
          end
        end
        if (best < 0) begin
          bit grew;
          grew = 1'b0;
          for (int q = 0; q < queues_per_bus; q++) begin
            if (heads[q].size() > 0 && quanta[q] > 0) begin
              deficit[q] += quanta[q];
              grew = 1'b1;
            end
          end
          if (!grew) begin
            break;
          end
          continue;
        end
        order.push_back(heads[best][0]);
        deficit[best] -= lengths[heads[best][0]];
        void'(heads[best].pop_front());
        if (heads[best].size() == 0) begin
          deficit[best] = 0;
        end
        left--;
      end
    endfunction
  endclass

endpackage
