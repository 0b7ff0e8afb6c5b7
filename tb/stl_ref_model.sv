typedef class stl_tlp;
typedef class stl_reg_model;

class stl_ref_model;
  stl_reg_model regs;
  bit           failed;
  longint       now;                    // link clock edges since time zero
  int           reserve;                // completion reserve of the credit test

  // RECEIVE DIRECTION
  stl_tlp       rx_pending [4][$];      // accepted, not yet selected, in arrival order
  stl_tlp       rx_current [4];         // being delivered on its fabric port
  int           rx_line [4];
  int           rx_written [4];         // lines written on the link, for the bank rotation
  logic [7:0]   rx_phases [4];          // rotation phases still consistent with what was seen
  logic [7:0]   known_set [4];          // bank set when the rotations last restarted
  longint       rx_lines_link [4];
  longint       rx_lines_total;
  int           rx_passes;              // TLPs delivered ahead of an older one of their link
  int           rx_latency_max;
  int           rx_latency_last;        // of the last measured TLP
  int           rx_delivered;
  longint       rx_eop_edge [4];        // edge of the last TLP end on each link

  // TRANSMIT DIRECTION
  stl_tlp       tx_expected [4][$];     // sent by the mesh, in order
  stl_tlp       tx_current [4];
  int           tx_line [4];
  int           tx_beat [4];
  logic [7:0]   tx_damaged [4];         // lines whose lower half differed
  logic [7:0]   tx_damaged_high [4];    // lines whose upper half differed
  int           tx_written [4];
  logic [7:0]   tx_phases [4];
  longint       tx_lines_link [4];
  longint       tx_lines_total;
  int           tx_latency_max;
  int           tx_latency_last;
  int           tx_delivered;

  int           tx_passes;              // TLPs sent ahead of an older read of their link

  // CREDITS
  int           out_view [2];           // outbound line credits the block may still hold
  int           held_desc [2][4][3];    // inbound descriptor credits the mesh holds, per port, link and class
  int           held_lines [2][4];
  int           rx_held [4][3];         // receive credits the link layer holds and has not spent

  // TLPs whose first beat (receive) or line (inbound) the block took, per edge modulo 64
  int           use_count [2][4][64][3];  // receive or inbound, link, slot, class
  longint       use_edge [2][4][64];      // edge that each slot holds

  // ENTRY ACCOUNTING
  // Credits held at each edge are kept for a while, because entries are known to be freed only
  // when their last line shows at the far side of the read pipeline.
  int           rx_history [4][3][64];
  int           tx_history [4][3][64];
  longint       rx_settled [4];         // last edge at which the link went up or down, or was reset
  longint       tx_settled [4];         // the same, and init handshakes of its port
  longint       tx_ready_low [4];       // last edge at which lnk_tx_ready of the link was 0
  bit           up_seen [4];            // lnk_up as the link agent last sampled it
  int           rx_peak;                // most entries seen taken or promised on one link
  int           tx_peak;

  // ERROR EVENTS SINCE THE COUNTERS WERE CLEARED, PER DIRECTION, LINK AND PHASE
  int           corrected [2][4][8];
  int           uncorrectable [2][4][8];
  int           poison_lines [2];
  bit           counts_known;

  function new(input stl_reg_model registers);
    regs           = registers;
    failed         = 1'b0;
    now            = 0;
    reserve        = 0;
    rx_lines_total = 0;
    tx_lines_total = 0;
    rx_passes      = 0;
    rx_latency_max = 0;
    tx_latency_max = 0;
    rx_latency_last = 0;
    tx_latency_last = 0;
    rx_delivered   = 0;
    tx_delivered   = 0;
    tx_passes      = 0;
    rx_peak        = 0;
    tx_peak        = 0;
    for (int p = 0; p < 2; p++) begin
      out_view[p] = 0;
      for (int l = 0; l < 4; l++) begin
        held_lines[p][l] = 0;
        for (int c = 0; c < 3; c++)
          held_desc[p][l][c] = 0;
      end
    end
    for (int side = 0; side < 2; side++)
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 64; k++) begin
          use_edge[side][l][k] = -1;
          for (int c = 0; c < 3; c++)
            use_count[side][l][k][c] = 0;
        end
    for (int l = 0; l < 4; l++) begin
      rx_lines_link[l] = 0;
      tx_lines_link[l] = 0;
      rx_eop_edge[l]   = 0;
      rx_settled[l]    = 0;
      tx_settled[l]    = 0;
      tx_ready_low[l]  = 0;
      up_seen[l]       = 1'b0;
      for (int c = 0; c < 3; c++) begin
        rx_held[l][c] = 0;
        for (int k = 0; k < 64; k++) begin
          rx_history[l][c][k] = 0;
          tx_history[l][c][k] = 0;
        end
      end
    end
    flush();
    clear_counts();
  endfunction

  // FAILURE
  // The run ends through $fatal, so that a failing bench also ends with a nonzero exit status.
  function void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (link edge %0d, %0t)", reason, now, $time);
    end
    $fatal(1, "bench failed");
  endfunction

  // FLUSH ON LINK RESET OR NEW MAP
  function void flush();
    for (int l = 0; l < 4; l++) begin
      rx_pending[l].delete();
      tx_expected[l].delete();
      rx_current[l]  = null;
      tx_current[l]  = null;
      rx_line[l]     = 0;
      tx_line[l]     = 0;
      tx_beat[l]     = 0;
      tx_damaged[l]  = '0;
      tx_damaged_high[l] = '0;
    end
    loosen();
  endfunction

  // The rotation after a reset or a flush is not specified, and any phase is accepted
  function void loosen();
    for (int l = 0; l < 4; l++)
      loosen_link(l);
  endfunction

  function void loosen_link(input int link);
    rx_written[link] = 0;
    tx_written[link] = 0;
    rx_phases[link]  = 8'hFF;
    tx_phases[link]  = 8'hFF;
    known_set[link]  = regs.bank_set(link);
  endfunction

  // A new bank set restarts both rotations at its lowest bank, and an unchanged set keeps them
  function void map_changed();
    for (int l = 0; l < 4; l++)
      if (regs.bank_set(l) != known_set[l]) begin
        rx_written[l] = 0;
        tx_written[l] = 0;
        rx_phases[l]  = 8'h01;
        tx_phases[l]  = 8'h01;
        known_set[l]  = regs.bank_set(l);
      end
  endfunction

  function void link_reset();
    regs.reset_link();
    flush();
    out_view[0]  = 0;
    out_view[1]  = 0;
    counts_known = 1'b0;
    for (int l = 0; l < 4; l++) begin
      rx_settled[l] = now;
      tx_settled[l] = now;
      for (int c = 0; c < 3; c++)
        rx_held[l][c] = 0;
    end
  endfunction

  // LINK DOWN FLUSH
  // A TLP cut off before its eop is gone. A TLP that waited for its turn may still have been
  // dequeued before the flush reached it, so it may leave for a short while and is then forgotten.
  // Transmit TLPs of the link are all discarded, including one whose lines are still arriving.
  function void link_down(input logic [3:0] mask);
    stl_tlp tlp;
    for (int l = 0; l < 4; l++) begin
      if (!mask[l])
        continue;
      for (int i = rx_pending[l].size() - 1; i >= 0; i--) begin
        tlp = rx_pending[l][i];
        if (!tlp.complete)
          rx_pending[l].delete(i);
        else
          tlp.vanish_edge = now + 40;
      end
      foreach (tx_expected[l][i])
        tx_expected[l][i].discarded = 1'b1;
      if (tx_current[l] != null)
        tx_current[l].discarded = 1'b1;
      tx_expected[l].delete();
      tx_current[l] = null;
      tx_line[l]    = 0;
      tx_beat[l]    = 0;
      tx_damaged[l] = '0;
      tx_damaged_high[l] = '0;
      loosen_link(l);
      rx_settled[l] = now;
      tx_settled[l] = now;
    end
  endfunction

  function void expire();
    for (int l = 0; l < 4; l++)
      for (int i = rx_pending[l].size() - 1; i >= 0; i--)
        if (rx_pending[l][i].vanish_edge != 0 && rx_pending[l][i].vanish_edge < now)
          rx_pending[l].delete(i);
  endfunction

  function void clear_counts();
    for (int d = 0; d < 2; d++) begin
      poison_lines[d] = 0;
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 8; k++) begin
          corrected[d][l][k]     = 0;
          uncorrectable[d][l][k] = 0;
        end
    end
    counts_known = 1'b1;
  endfunction

  // BANK ROTATION AND INJECTION
  function int set_size(input int link);
    logic [7:0] set;
    int count;
    set   = regs.bank_set(link);
    count = 0;
    for (int b = 0; b < 8; b++)
      count += int'(set[b]);
    return count;
  endfunction

  function int bank_of(input int link, input int index, input int phase);
    logic [7:0] set;
    int position;
    int seen;
    set      = regs.bank_set(link);
    position = (index + phase) % set_size(link);
    seen     = 0;
    for (int b = 0; b < 8; b++)
      if (set[b]) begin
        if (seen == position)
          return b;
        seen++;
      end
    return 0;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable. A line that the injection register misses may still
  // take the errors that the bench stores in the SRAMs of every bank.
  function bit injected(input bit transmit, input int link, input int index, input int phase);
    logic [7:0] banks;
    banks = regs.inject_banks();
    return banks[bank_of(link, index, phase)] && regs.inject_mode(transmit) != 2'd0;
  endfunction

  function int outcome(input bit transmit, input int link, input int index, input int phase);
    int stored;
    if (injected(transmit, link, index, phase))
      return int'(regs.inject_mode(transmit));
    stored = stl_sram_fault::line_outcome(int'(transmit));
    if (stored < 0)
      fail("the stored errors give a result that the bench does not predict");
    return stored;
  endfunction

  // Delivered with poison, on the fabric port or as nullify
  function bit poisoned(input bit transmit, input int link, input int index, input int phase);
    return outcome(transmit, link, index, phase) == 2
           || (!injected(transmit, link, index, phase) && stl_sram_fault::poison_flipped(int'(transmit)));
  endfunction

  // Halves whose data are don't-care. Double injection damages only the lower half.
  function logic [1:0] loose_halves(input bit transmit, input int link, input int index, input int phase);
    if (injected(transmit, link, index, phase))
      return (regs.inject_mode(transmit) == 2'd2) ? 2'b01 : 2'b00;
    return stl_sram_fault::loose_halves(int'(transmit));
  endfunction

  function logic [7:0] live_phases(input bit transmit, input int link);
    logic [7:0] live;
    live = transmit ? tx_phases[link] : rx_phases[link];
    for (int k = 0; k < 8; k++)
      if (k >= set_size(link))
        live[k] = 1'b0;
    return live;
  endfunction

  function void count_line(input bit transmit, input int link, input int index);
    int direction;
    int result;
    direction = transmit ? 1 : 0;
    for (int k = 0; k < set_size(link); k++) begin
      result = outcome(transmit, link, index, k);
      if (result == 1)
        corrected[direction][link][k]++;
      if (result == 2)
        uncorrectable[direction][link][k]++;
    end
  endfunction

  // Expected counter range over the rotation phases still possible
  function void count_range(input bit transmit, input bit uncorrected, output int low, output int high);
    logic [7:0] live;
    int direction;
    int value;
    int link_low;
    int link_high;
    direction = transmit ? 1 : 0;
    low       = 0;
    high      = 0;
    for (int l = 0; l < 4; l++) begin
      if (set_size(l) == 0)
        continue;
      live      = live_phases(transmit, l);
      link_low  = 32'h7FFF_FFFF;
      link_high = 0;
      for (int k = 0; k < 8; k++)
        if (live[k]) begin
          value = uncorrected ? uncorrectable[direction][l][k] : corrected[direction][l][k];
          if (value < link_low)
            link_low = value;
          if (value > link_high)
            link_high = value;
        end
      if (link_high == 0)
        link_low = 0;
      low  += link_low;
      high += link_high;
    end
    if (uncorrected && !transmit)
      high += poison_lines[0];
  endfunction

  // CREDIT ALLOWANCE
  // The allowance follows the use one cycle late, and a credit shows at the pins a cycle after its
  // grant, so the use is counted over the windows that end three to five edges before the credit
  // is seen, and the most generous of them is taken. Counts that the block clears at a reset or a
  // link fall only lower its allowance, so the bench keeps them.
  function void note_use(input bit inbound, input int link, input logic [1:0] tlp_class, input longint edge_number);
    int slot;
    if (tlp_class == 2'd3)
      return;
    slot = int'(edge_number % 64);
    if (use_edge[inbound][link][slot] != edge_number) begin
      use_edge[inbound][link][slot] = edge_number;
      for (int c = 0; c < 3; c++)
        use_count[inbound][link][slot][c] = 0;
    end
    use_count[inbound][link][slot][tlp_class]++;
  endfunction

  function int allowance(input int counts [3], input int tlp_class);
    bit leading;
    leading = counts[tlp_class] > 0;
    for (int c = 0; c < 3; c++)
      if (counts[c] > counts[tlp_class])
        leading = 1'b0;
    if (leading)
      return stl_pkg::CREDIT_AHEAD;
    if (counts[tlp_class] >= 2)
      return 2;
    return 1;
  endfunction

  function int allowance_bound(input bit inbound, input int link, input int tlp_class, output string use_text);
    int     counts [3];
    int     best;
    int     value;
    int     slot;
    longint last;
    best     = 0;
    use_text = "";
    for (int lag = 3; lag <= 5; lag++) begin
      last = now - longint'(lag);
      for (int c = 0; c < 3; c++)
        counts[c] = 0;
      for (longint edge_number = last - stl_pkg::USE_WINDOW + 1; edge_number <= last; edge_number++) begin
        slot = int'(edge_number % 64);
        if (edge_number >= 0 && use_edge[inbound][link][slot] == edge_number)
          for (int c = 0; c < 3; c++)
            counts[c] += use_count[inbound][link][slot][c];
      end
      value = allowance(counts, tlp_class);
      if (value > best)
        best = value;
      use_text = {use_text, $sformatf(" %0d/%0d/%0d", counts[0], counts[1], counts[2])};
    end
    return best;
  endfunction

  // A grant may raise the unused credits of a class up to its allowance and no further
  function void check_allowance(input bit inbound, input int link, input int tlp_class, input int held);
    string use_text;
    string kind;
    int    bound;
    bound = allowance_bound(inbound, link, tlp_class, use_text);
    kind  = "a receive";
    if (inbound)
      kind = "an inbound descriptor";
    if (held > bound)
      fail($sformatf("link %0d: %s credit of class %0d leaves %0d unused, above its allowance of %0d (TLPs started per class in the windows:%s)",
                     link, kind, tlp_class, held, bound, use_text));
  endfunction

  // ORDERING RULES
  function bit may_pass(input stl_tlp later, input stl_tlp earlier);
    logic [1:0] later_class;
    later_class = later.tlp_class();
    case (earlier.tlp_class())
      2'd0:    return ((later_class != 2'd1) && later.ro) || (later.ido && later.id != earlier.id);
      2'd1:    return later_class != 2'd1;
      default: return later_class != 2'd2;
    endcase
  endfunction

  // RECEIVE: LINK SIDE
  function void rx_started(input stl_tlp tlp, input longint edge_number);
    int l;
    l = int'(tlp.link);
    tlp.complete   = 1'b0;
    tlp.first_edge = edge_number;
    note_use(1'b0, l, tlp.tlp_class(), edge_number);
    for (int j = 0; j < tlp.kept_lines; j++) begin
      tlp.write_index[j] = rx_written[l];
      rx_written[l]++;
    end
    rx_pending[l].push_back(tlp);
  endfunction

  function void rx_finished(input stl_tlp tlp, input longint edge_number);
    if (tlp.complete)
      return;
    tlp.complete  = 1'b1;
    tlp.last_edge = edge_number;
  endfunction

  function void rx_abandon(input stl_tlp tlp);
    int l;
    l = int'(tlp.link);
    for (int i = 0; i < rx_pending[l].size(); i++)
      if (rx_pending[l][i] == tlp) begin
        rx_pending[l].delete(i);
        return;
      end
  endfunction

  function int rx_occupancy(input int link);
    return rx_pending[link].size() + ((rx_current[link] != null) ? 1 : 0);
  endfunction

  function bit rx_waiting(input int link);
    for (int i = 0; i < rx_pending[link].size(); i++)
      if (rx_pending[link][i].complete)
        return 1'b1;
    return 1'b0;
  endfunction

  // RECEIVE: FABRIC SIDE
  function void rx_line_out(input int port, input logic [511:0] data, input logic sop, input logic eop,
                            input logic [1:0] line_class, input logic [1:0] line_link, input logic poison,
                            input longint edge_number);
    stl_tlp     tlp;
    int         l;
    int         j;
    int         found;
    logic [3:0] care;
    logic [7:0] live;
    bit         poison_line;
    logic [1:0] differs;                // halves with a received segment that differs
    int         first;
    l = int'(line_link);
    if (!regs.usable(l) || regs.port_of(l) != port)
      fail($sformatf("port %0d delivered a line for link %0d, which is not mapped to it", port, l));
    out_view[port]--;
    if (out_view[port] < 0)
      fail($sformatf("port %0d delivered a line without an outbound credit", port));
    if (rx_current[l] == null) begin
      if (!sop) begin
        fail($sformatf("port %0d link %0d: line without sop outside a TLP", port, l));
        return;
      end
      found = -1;
      for (int i = 0; i < rx_pending[l].size(); i++)
        if (rx_pending[l][i].serial == data[95:64])
          found = i;
      if (found < 0) begin
        fail($sformatf("port %0d link %0d: delivered TLP %0d was never received (or its header changed)",
                       port, l, data[95:64]));
        return;
      end
      tlp = rx_pending[l][found];
      if (!tlp.complete || tlp.last_edge >= edge_number)
        fail($sformatf("link %0d: TLP %0d delivered before its last beat was received", l, tlp.serial));
      for (int i = 0; i < found; i++)
        if (!may_pass(tlp, rx_pending[l][i]))
          fail($sformatf("link %0d: %s passed the older %s", l, tlp.describe(), rx_pending[l][i].describe()));
      if (found > 0)
        rx_passes++;
      if (reserve > 0 && tlp.tlp_class() != 2'd2 && out_view[port] + 1 < tlp.kept_lines + reserve
          && single_link_port(port))
        fail($sformatf("port %0d: %s selected without the completion reserve", port, tlp.describe()));
      if (tlp.measure)
        rx_latency_last = int'(edge_number - tlp.last_edge);
      if (tlp.measure && edge_number - tlp.last_edge > longint'(rx_latency_max))
        rx_latency_max = int'(edge_number - tlp.last_edge);
      rx_pending[l].delete(found);
      rx_current[l] = tlp;
      rx_line[l]    = 0;
    end else if (sop) begin
      fail($sformatf("port %0d link %0d: sop inside TLP %0d", port, l, rx_current[l].serial));
    end
    tlp = rx_current[l];
    j   = rx_line[l];
    if (line_class != tlp.tlp_class())
      fail($sformatf("link %0d: line %0d of %s has class %0d", l, j, tlp.describe(), line_class));
    if (eop != (j == tlp.kept_lines - 1))
      fail($sformatf("link %0d: line %0d of %s has eop %0b", l, j, tlp.describe(), eop));

    // Data as received. Only a half that is uncorrectable may differ.
    care    = tlp.receive_care(j);
    differs = '0;
    first   = -1;
    for (int s = 0; s < 4; s++)
      if (care[s] && data[128*s +: 128] !== tlp.data[j][128*s +: 128]) begin
        differs[s / 2] = 1'b1;
        if (first < 0)
          first = s;
      end

    // Poison from the oversize cut, an uncorrectable line or a stored poison bit
    poison_line = (tlp.lines > 5) && (j == 4);
    if (poison_line) begin
      if (!poison)
        fail($sformatf("link %0d: cut line of oversize %s is not poisoned", l, tlp.describe()));
      poison_lines[0]++;
    end else begin
      live = live_phases(1'b0, l);
      for (int k = 0; k < 8; k++)
        if (live[k] && (poisoned(1'b0, l, tlp.write_index[j], k) != poison
                        || (differs & ~loose_halves(1'b0, l, tlp.write_index[j], k)) != 2'b00))
          rx_phases[l][k] = 1'b0;
      if (live_phases(1'b0, l) == 8'd0 && differs == 2'b00)
        fail($sformatf("link %0d: line %0d of %s has poison %0b, which no bank rotation explains",
                       l, j, tlp.describe(), poison));
    end
    if (first >= 0 && (poison_line || live_phases(1'b0, l) == 8'd0))
      fail($sformatf("link %0d: line %0d segment %0d of %s differs with poison %0b: got %h expected %h",
                     l, j, first, tlp.describe(), poison, data[128*first +: 128], tlp.data[j][128*first +: 128]));
    count_line(1'b0, l, tlp.write_index[j]);
    rx_line[l]++;
    rx_lines_link[l]++;
    rx_lines_total++;
    if (eop) begin
      rx_current[l]  = null;
      rx_eop_edge[l] = edge_number;
      rx_delivered++;
    end
  endfunction

  function bit single_link_port(input int port);
    int count;
    count = 0;
    for (int l = 0; l < 4; l++)
      if (regs.usable(l) && regs.port_of(l) == port)
        count++;
    return count == 1;
  endfunction

  function bit rx_port_busy(input int port);
    for (int l = 0; l < 4; l++)
      if (rx_current[l] != null && regs.port_of(l) == port)
        return 1'b1;
    return 1'b0;
  endfunction

  // TRANSMIT: FABRIC SIDE
  function bit can_send(input int port, input stl_tlp tlp);
    int l;
    l = int'(tlp.link);
    return held_desc[port][l][tlp.tlp_class()] >= 1 && held_lines[port][l] >= tlp.lines;
  endfunction

  function void tx_line_in(input int port, input stl_tlp tlp, input int line, input longint edge_number);
    int l;
    logic [1:0] tlp_class;
    l         = int'(tlp.link);
    tlp_class = tlp.tlp_class();
    // A TLP whose first line arrives while the link is down is taken and dropped. One whose first
    // line follows an edge that sampled lnk_up high is for an up link, even while the block is
    // still dropping what the link held when lnk_up fell.
    if (line == 0) begin
      held_desc[port][l][tlp_class] -= 1;
      held_lines[port][l]           -= tlp.lines;
      note_use(1'b1, l, tlp_class, edge_number);
      tlp.complete   = 1'b0;
      tlp.first_edge = edge_number;
      if (up_seen[l])
        tx_expected[l].push_back(tlp);
      else
        tlp.discarded = 1'b1;
    end
    if (tlp.discarded)
      return;
    if (line < 5) begin
      tlp.write_index[line] = tx_written[l];
      tx_written[l]++;
    end
    if (line == tlp.kept_lines - 1) begin
      tlp.complete  = 1'b1;
      tlp.last_edge = edge_number;
    end
  endfunction

  function void tx_desc_credit(input int port, input int link, input logic [1:0] credit_class);
    int total;
    if (!regs.usable(link) || regs.port_of(link) != port)
      fail($sformatf("port %0d granted a descriptor credit for link %0d, which is not mapped to it", port, link));
    if (credit_class == 2'd3) begin
      fail($sformatf("port %0d granted a descriptor credit of class 3 for link %0d", port, link));
      return;
    end
    held_desc[port][link][credit_class] += 1;
    check_allowance(1'b1, link, int'(credit_class), held_desc[port][link][credit_class]);
    total = 0;
    for (int c = 0; c < 3; c++)
      total += held_desc[port][link][c];
    if (held_desc[port][link][credit_class] > stl_pkg::CREDIT_AHEAD)
      fail($sformatf("port %0d link %0d: the mesh holds %0d unused descriptor credits of class %0d, more than %0d",
                     port, link, held_desc[port][link][credit_class], credit_class, stl_pkg::CREDIT_AHEAD));
    if (total > stl_pkg::DESC_ENTRIES)
      fail($sformatf("port %0d link %0d: %0d descriptor credits granted, more than %0d entries",
                     port, link, total, stl_pkg::DESC_ENTRIES));
  endfunction

  function void tx_line_credit(input int port, input int link);
    if (!regs.usable(link) || regs.port_of(link) != port)
      fail($sformatf("port %0d granted a line credit for link %0d, which is not mapped to it", port, link));
    held_lines[port][link] += 1;
    if (held_lines[port][link] > 5 * stl_pkg::DESC_ENTRIES)
      fail($sformatf("port %0d link %0d: %0d line credits granted, more than %0d lines",
                     port, link, held_lines[port][link], 5 * stl_pkg::DESC_ENTRIES));
  endfunction

  function void drop_credits(input int port);
    for (int l = 0; l < 4; l++) begin
      held_lines[port][l] = 0;
      for (int c = 0; c < 3; c++)
        held_desc[port][l][c] = 0;
      if (regs.port_of(l) == port)
        tx_settled[l] = now;
    end
  endfunction

  // TRANSMIT: LINK SIDE
  // Transmit order: a TLP may pass only older non-posted requests, and a read passes no read.
  // With a read credit at hand for a long time, a complete read that was passed must have been
  // the oldest entry that could go, so passing it is an error too.
  function void tx_beat_out(input int link, input logic [511:0] bus, input logic sop, input logic eop,
                            input logic nullify, input longint present_edge, input bit read_credit_steady);
    stl_tlp      tlp;
    stl_tlp      older;
    int          found;
    int          width;
    int          beats;
    int          dw_base;
    int          line_dw;
    logic [31:0] expected;
    logic [7:0]  live;
    bit          any_poisoned;
    logic [1:0]  loose;
    width = regs.width(link);
    if (tx_current[link] == null) begin
      if (!sop) begin
        fail($sformatf("link %0d: transmit beat without sop outside a TLP", link));
        return;
      end
      found = -1;
      for (int i = 0; i < tx_expected[link].size(); i++)
        if (tx_expected[link][i].serial == bus[128*link + 64 +: 32])
          found = i;
      if (found < 0) begin
        fail($sformatf("link %0d: transmit TLP %0d was never sent by the mesh for this link, or was flushed", link,
                       bus[128*link + 64 +: 32]));
        return;
      end
      tlp = tx_expected[link][found];
      for (int i = 0; i < found; i++) begin
        older = tx_expected[link][i];
        if (older.tlp_class() != stl_pkg::CLASS_NONPOSTED)
          fail($sformatf("link %0d: transmit %s passed the older %s", link, tlp.describe(), older.describe()));
        else if (tlp.tlp_class() == stl_pkg::CLASS_NONPOSTED)
          fail($sformatf("link %0d: transmit read %s passed the older read %s", link, tlp.describe(), older.describe()));
      end
      if (found > 0) begin
        older = tx_expected[link][0];
        if (read_credit_steady && older.complete && older.last_edge + 40 <= present_edge)
          fail($sformatf("link %0d: transmit %s left ahead of %s, which was complete with a read credit at hand",
                         link, tlp.describe(), older.describe()));
        tx_passes++;
      end
      tx_expected[link].delete(found);
      if (!tlp.complete || tlp.last_edge > present_edge)
        fail($sformatf("link %0d: %s left before its last line arrived", link, tlp.describe()));
      if (tlp.measure)
        tx_latency_last = int'(present_edge - tlp.last_edge);
      if (tlp.measure && present_edge - tlp.last_edge > longint'(tx_latency_max))
        tx_latency_max = int'(present_edge - tlp.last_edge);
      tx_current[link]  = tlp;
      tx_line[link]     = 0;
      tx_beat[link]     = 0;
      tx_damaged[link]  = '0;
      tx_damaged_high[link] = '0;
    end else if (sop) begin
      fail($sformatf("link %0d: transmit sop inside TLP %0d", link, tx_current[link].serial));
    end
    tlp   = tx_current[link];
    beats = (tx_line[link] == tlp.kept_lines - 1) ? tlp.last_line_beats(width) : 4 / width;
    if (tx_beat[link] == 0) begin
      count_line(1'b1, link, tlp.write_index[tx_line[link]]);
      tx_lines_link[link]++;
      tx_lines_total++;
      if (tx_line[link] == tlp.kept_lines - 1)
        tlp.tail_started = 1'b1;
    end

    // Data up to the byte count. Only a half that is uncorrectable may differ, and the upper half
    // only under a stored error.
    dw_base = 16 * tx_line[link] + 4 * width * tx_beat[link];
    for (int d = 0; d < 4 * width; d++) begin
      line_dw  = dw_base + d - 16 * tx_line[link];
      expected = tlp.data[tx_line[link]][32*line_dw +: 32];
      if (dw_base + d < tlp.byte_count / 4 && bus[128*link + 32*d +: 32] !== expected) begin
        if (line_dw < 8)
          tx_damaged[link][tx_line[link]] = 1'b1;
        else if (stl_sram_fault::half_result(1, 1) == 2)
          tx_damaged_high[link][tx_line[link]] = 1'b1;
        else
          fail($sformatf("link %0d: line %0d beat %0d DW %0d of %s differs: got %h expected %h", link,
                         tx_line[link], tx_beat[link], d, tlp.describe(), bus[128*link + 32*d +: 32], expected));
      end
    end
    if (nullify && !eop)
      fail($sformatf("link %0d: nullify without eop in %s", link, tlp.describe()));
    if (eop != (tx_line[link] == tlp.kept_lines - 1 && tx_beat[link] == beats - 1))
      fail($sformatf("link %0d: eop %0b at line %0d beat %0d of %s (%0d beats in the last line)", link, eop,
                     tx_line[link], tx_beat[link], tlp.describe(), tlp.last_line_beats(width)));

    // Nullify from the oversize cut or an uncorrectable line. A damaged line must be uncorrectable.
    if (eop) begin
      if (tlp.lines > 5 && !nullify)
        fail($sformatf("link %0d: oversize %s not nullified", link, tlp.describe()));
      if ((tx_damaged[link] | tx_damaged_high[link]) != '0 && !nullify)
        fail($sformatf("link %0d: lines %b (lower half) and %b (upper half) of %s differ and the TLP is not nullified",
                       link, tx_damaged[link], tx_damaged_high[link], tlp.describe()));
      live = live_phases(1'b1, link);
      for (int k = 0; k < 8; k++)
        if (live[k]) begin
          any_poisoned = 1'b0;
          for (int j = 0; j < tlp.kept_lines; j++) begin
            loose = loose_halves(1'b1, link, tlp.write_index[j], k);
            if (poisoned(1'b1, link, tlp.write_index[j], k))
              any_poisoned = 1'b1;
            if ((tx_damaged[link][j] && !loose[0]) || (tx_damaged_high[link][j] && !loose[1]))
              tx_phases[link][k] = 1'b0;
          end
          if (tlp.lines <= 5 && any_poisoned != nullify)
            tx_phases[link][k] = 1'b0;
        end
      if (live_phases(1'b1, link) == 8'd0)
        fail($sformatf("link %0d: nullify %0b on %s with damaged lines %b (lower half) and %b (upper half), which no bank rotation explains",
                       link, nullify, tlp.describe(), tx_damaged[link], tx_damaged_high[link]));
      tx_current[link] = null;
      tx_delivered++;
    end else begin
      tx_beat[link]++;
      if (tx_beat[link] == beats) begin
        tx_beat[link] = 0;
        tx_line[link]++;
      end
    end
  endfunction

  // QUIESCENCE
  function bit idle();
    for (int l = 0; l < 4; l++)
      if (rx_pending[l].size() != 0 || rx_current[l] != null || tx_expected[l].size() != 0 || tx_current[l] != null)
        return 1'b0;
    return 1'b1;
  endfunction

  function string idle_report();
    string text;
    text = "";
    for (int l = 0; l < 4; l++)
      text = {text, $sformatf(" link %0d: rx %0d waiting%s, tx %0d waiting%s;", l, rx_pending[l].size(),
                              (rx_current[l] != null) ? " and one in delivery" : "", tx_expected[l].size(),
                              (tx_current[l] != null) ? " and one in delivery" : "")};
    return text;
  endfunction

  // Credits held by the mesh and the link layer once everything is idle. An idle class keeps at
  // least one descriptor credit, and no class more than CREDIT_AHEAD.
  function string credit_shortfall();
    int total;
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 4; l++) begin
        if (!(regs.usable(l) && regs.port_of(l) == p)) begin
          if (held_lines[p][l] != 0 || held_desc[p][l][0] != 0 || held_desc[p][l][1] != 0 || held_desc[p][l][2] != 0)
            return $sformatf("port %0d holds inbound credits for link %0d, which is not mapped to it", p, l);
          continue;
        end
        if (held_lines[p][l] != 5 * stl_pkg::DESC_ENTRIES)
          return $sformatf("port %0d link %0d holds %0d line credits when idle, expected %0d", p, l, held_lines[p][l],
                           5 * stl_pkg::DESC_ENTRIES);
        total = 0;
        for (int c = 0; c < 3; c++) begin
          total += held_desc[p][l][c];
          if ((up_seen[l] && held_desc[p][l][c] < 1) || held_desc[p][l][c] > stl_pkg::CREDIT_AHEAD)
            return $sformatf("port %0d link %0d holds %0d descriptor credits of class %0d when idle, expected 1 to %0d",
                             p, l, held_desc[p][l][c], c, stl_pkg::CREDIT_AHEAD);
        end
        if (total > stl_pkg::DESC_ENTRIES)
          return $sformatf("port %0d link %0d holds %0d descriptor credits when idle, more than %0d entries", p, l,
                           total, stl_pkg::DESC_ENTRIES);
      end
    for (int l = 0; l < 4; l++) begin
      total = 0;
      for (int c = 0; c < 3; c++) begin
        total += rx_held[l][c];
        if (!(regs.usable(l) && up_seen[l]))
          continue;
        if (rx_held[l][c] < 1 || rx_held[l][c] > stl_pkg::CREDIT_AHEAD)
          return $sformatf("link %0d holds %0d receive credits of class %0d when idle, expected 1 to %0d", l,
                           rx_held[l][c], c, stl_pkg::CREDIT_AHEAD);
      end
      if (total > stl_pkg::DESC_ENTRIES)
        return $sformatf("link %0d holds %0d receive credits when idle, more than %0d entries", l, total,
                         stl_pkg::DESC_ENTRIES);
    end
    return "";
  endfunction

  function void check_credits_full();
    string shortfall;
    shortfall = credit_shortfall();
    if (shortfall != "")
      fail(shortfall);
  endfunction

  // ENTRY ACCOUNTING
  // Receive: an entry is freed no earlier than six edges before its last line leaves the port,
  // so credits held eight edges ago plus entries taken by then and still unfinished never exceed
  // the entries. Transmit: a line read for transmission shows on the link within 6 + EGRESS_DEPTH
  // edges while lnk_tx_ready stays 1, which bounds the lag the same way.
  localparam int RX_LAG = 8;
  localparam int TX_LAG = 24;

  function void end_step();
    int slot;
    slot = int'(now % 64);
    for (int l = 0; l < 4; l++)
      for (int c = 0; c < 3; c++) begin
        rx_history[l][c][slot] = rx_held[l][c];
        tx_history[l][c][slot] = regs.usable(l) ? held_desc[regs.port_of(l)][l][c] : 0;
      end
    expire();
    for (int l = 0; l < 4; l++) begin
      if (regs.usable(l) && up_seen[l] && now - rx_settled[l] >= 60)
        check_rx_entries(l);
      if (regs.usable(l) && up_seen[l] && now - tx_settled[l] >= TX_LAG + 40 && now - tx_ready_low[l] > TX_LAG + 2)
        check_tx_entries(l);
    end
  endfunction

  function void check_rx_entries(input int link);
    int     in_use [3];
    int     slot;
    int     total;
    int     held;
    longint past;
    past = now - RX_LAG;
    slot = int'(past % 64);
    for (int c = 0; c < 3; c++)
      in_use[c] = 0;
    foreach (rx_pending[link][i])
      if (rx_pending[link][i].first_edge <= past)
        in_use[rx_pending[link][i].tlp_class()]++;
    if (rx_current[link] != null)
      in_use[rx_current[link].tlp_class()]++;
    total = 0;
    for (int c = 0; c < 3; c++) begin
      held   = rx_history[link][c][slot] + in_use[c];
      total += held;
      if (held > stl_pkg::DESC_ENTRIES - 2)
        fail($sformatf("link %0d: %0d receive credits of class %0d granted or in use at edge %0d, more than %0d", link,
                       held, c, past, stl_pkg::DESC_ENTRIES - 2));
    end
    if (total > rx_peak)
      rx_peak = total;
    if (total > stl_pkg::DESC_ENTRIES)
      fail($sformatf("link %0d: %0d receive credits granted or in use at edge %0d, more than %0d entries", link, total,
                     past, stl_pkg::DESC_ENTRIES));
  endfunction

  function void check_tx_entries(input int link);
    int     in_use [3];
    int     slot;
    int     total;
    int     held;
    longint past;
    past = now - TX_LAG;
    slot = int'(past % 64);
    for (int c = 0; c < 3; c++)
      in_use[c] = 0;
    foreach (tx_expected[link][i])
      if (tx_expected[link][i].first_edge <= past - 3)
        in_use[tx_expected[link][i].tlp_class()]++;
    if (tx_current[link] != null && !tx_current[link].tail_started && tx_current[link].first_edge <= past - 3)
      in_use[tx_current[link].tlp_class()]++;
    total = 0;
    for (int c = 0; c < 3; c++) begin
      held   = tx_history[link][c][slot] + in_use[c];
      total += held;
      if (held > stl_pkg::DESC_ENTRIES - 2)
        fail($sformatf("link %0d: %0d transmit descriptor credits of class %0d granted or in use at edge %0d, more than %0d",
                       link, held, c, past, stl_pkg::DESC_ENTRIES - 2));
    end
    if (total > tx_peak)
      tx_peak = total;
    if (total > stl_pkg::DESC_ENTRIES)
      fail($sformatf("link %0d: %0d transmit descriptor credits granted or in use at edge %0d, more than %0d entries",
                     link, total, past, stl_pkg::DESC_ENTRIES));
  endfunction

  // Transmit TLPs of a link by class that the block holds or is still being sent
  function int tx_waiting(input int link, input logic [1:0] tlp_class);
    int count;
    count = 0;
    foreach (tx_expected[link][i])
      if (tx_expected[link][i].tlp_class() == tlp_class)
        count++;
    return count;
  endfunction

endclass
