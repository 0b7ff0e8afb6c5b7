typedef class stl_tb_random;
typedef class stl_tlp;
typedef class stl_reg_model;
typedef class stl_ref_model;

class stl_link_agent;
  stl_ref_model model;
  stl_reg_model regs;
  stl_tb_random rng;

  // RECEIVE STIMULUS
  stl_tlp       rx_queue [4][$];
  stl_tlp       rx_tlp [4];             // TLP on the wires
  int           rx_beat [4];            // beat on the wires
  bit           rx_offered [4];         // valid driven on the first segment
  longint       rx_sop_edge [4];
  int           rx_valid_percent;
  bit           noise;                  // random values wherever the block must not look

  // TRANSMIT RESPONSE
  int           tx_ready_percent [4];
  bit           tx_stalled [4];         // beat shown without ready at the last edge
  longint       tx_present_edge [4];
  logic [511:0] tx_last_data;
  logic [3:0]   tx_last_sop;
  logic [3:0]   tx_last_eop;
  logic [3:0]   tx_last_nullify;

  // HISTORY FOR THE READY RULES
  logic [3:0]   up_history [8];         // lnk_up as sampled, newest first
  int           reset_age;              // edges since the link reset was released
  int           busy_history [4][2];    // receive occupancy at this and the previous edge
  longint       transfers;
  longint       offered;                // beats offered, for the throughput figures

  // PIN VALUES FOR THE NEXT CYCLE
  logic [3:0]   rx_valid;
  logic [3:0]   rx_sop;
  logic [3:0]   rx_eop;
  logic [511:0] rx_data;
  logic [3:0]   tx_ready;

  function new(input stl_ref_model scoreboard, input stl_tb_random source);
    model            = scoreboard;
    regs             = scoreboard.regs;
    rng              = source;
    rx_valid_percent = 100;
    noise            = 1'b0;
    reset_age        = 0;
    transfers        = 0;
    offered          = 0;
    for (int l = 0; l < 4; l++) begin
      rx_tlp[l]           = null;
      rx_beat[l]          = 0;
      rx_offered[l]       = 1'b0;
      rx_sop_edge[l]      = 0;
      tx_ready_percent[l] = 100;
      tx_stalled[l]       = 1'b0;
      tx_present_edge[l]  = 0;
      busy_history[l][0]  = 0;
      busy_history[l][1]  = 0;
    end
    for (int k = 0; k < 8; k++)
      up_history[k] = 4'd0;
    tx_last_data    = '0;
    tx_last_sop     = '0;
    tx_last_eop     = '0;
    tx_last_nullify = '0;
    rx_valid        = '0;
    rx_sop          = '0;
    rx_eop          = '0;
    rx_data         = '0;
    tx_ready        = 4'hF;
  endfunction

  // Replay the TLP on the wires after a link reset, as the link layer would
  function void link_reset();
    for (int l = 0; l < 4; l++) begin
      if (rx_tlp[l] != null)
        rx_queue[l].push_front(rx_tlp[l]);
      rx_tlp[l]     = null;
      rx_beat[l]    = 0;
      tx_stalled[l] = 1'b0;
    end
    reset_age = 0;
  endfunction

  function void discard_inactive();
    for (int l = 0; l < 4; l++)
      if (!regs.usable(l)) begin
        rx_queue[l].delete();
        rx_tlp[l]  = null;
        rx_beat[l] = 0;
      end
  endfunction

  function bit quiet();
    for (int l = 0; l < 4; l++)
      if (rx_queue[l].size() != 0 || rx_tlp[l] != null)
        return 1'b0;
    return 1'b1;
  endfunction

  function int beats_of(input stl_tlp tlp, input int width);
    return (tlp.byte_count + 16 * width - 1) / (16 * width);
  endfunction

  function void step(input logic [3:0] ready, input logic [3:0] tx_valid, input logic [511:0] tx_data,
                     input logic [3:0] tx_sop, input logic [3:0] tx_eop, input logic [3:0] tx_nullify,
                     input logic [3:0] link_up, input bit in_reset, input longint edge_number);
    int         width;
    int         first;
    int         beats;
    int         line;
    int         position;
    int         last_segment;
    bit         offer;
    bit         must_idle;
    bit         must_accept;
    logic [3:0] owned;

    for (int k = 7; k > 0; k--)
      up_history[k] = up_history[k - 1];
    up_history[0] = link_up;
    if (in_reset)
      reset_age = 0;
    else if (reset_age < 1000)
      reset_age++;

    // READY RULES
    owned = '0;
    for (int l = 0; l < 4; l++) begin
      width = regs.width(l);
      if (width == 0)
        continue;
      for (int s = l; s < l + width; s++)
        owned[s] = 1'b1;
      for (int s = l + 1; s < l + width; s++)
        if (ready[s] !== ready[l])
          model.fail($sformatf("lnk_rx_ready differs across the segments of link %0d: %b", l, ready));
      busy_history[l][1] = busy_history[l][0];
      busy_history[l][0] = model.rx_occupancy(l);
      must_idle = in_reset || reset_age <= 2 || !regs.usable(l)
                  || (!up_history[2][l] && !up_history[3][l]);
      must_accept = !in_reset && reset_age >= 8 && regs.usable(l)
                    && up_history[2][l] && up_history[3][l] && up_history[4][l] && up_history[5][l]
                    && ((busy_history[l][0] <= stl_pkg::DESC_ENTRIES - 2 && busy_history[l][1] <= stl_pkg::DESC_ENTRIES - 2)
                        || (rx_tlp[l] != null && rx_beat[l] > 0 && edge_number >= rx_sop_edge[l] + 2));
      if (must_idle && ready[l] !== 1'b0)
        model.fail($sformatf("lnk_rx_ready of link %0d is 1 while the link cannot receive", l));
      if (must_accept && ready[l] !== 1'b1)
        model.fail($sformatf("lnk_rx_ready of link %0d is 0 with %0d TLPs held%s", l, busy_history[l][0],
                             (rx_tlp[l] != null && rx_beat[l] > 0) ? " and a TLP in progress" : ""));
    end
    for (int s = 0; s < 4; s++)
      if (!owned[s] && ready[s] !== 1'b0)
        model.fail($sformatf("lnk_rx_ready of segment %0d, which belongs to no link, is 1", s));

    // RECEIVE TRANSFERS AT THIS EDGE
    for (int l = 0; l < 4; l++) begin
      width = regs.width(l);
      if (width == 0 || rx_tlp[l] == null || !rx_offered[l] || ready[l] !== 1'b1 || in_reset)
        continue;
      transfers++;
      beats = beats_of(rx_tlp[l], width);
      if (rx_beat[l] == 0) begin
        rx_sop_edge[l] = edge_number;
        model.rx_started(rx_tlp[l], edge_number);
      end
      // An oversize TLP is complete at its fifth line, since the block drops the rest
      if (rx_beat[l] == beats - 1 || rx_beat[l] == 5 * (4 / width) - 1)
        model.rx_finished(rx_tlp[l], edge_number);
      if (rx_beat[l] == beats - 1) begin
        rx_tlp[l]  = null;
        rx_beat[l] = 0;
      end else begin
        rx_beat[l]++;
      end
    end

    // RECEIVE DRIVE FOR THE NEXT EDGE
    // Random calls stay out of conditional operators, since Verilator may evaluate both arms
    rx_valid = '0;
    rx_sop   = '0;
    rx_eop   = '0;
    rx_data  = '0;
    if (noise) begin
      rx_valid = 4'(rng.next());
      rx_sop   = 4'(rng.next());
      rx_eop   = 4'(rng.next());
      rx_data  = rng.line();
    end
    for (int l = 0; l < 4; l++) begin
      width = regs.width(l);
      rx_offered[l] = 1'b0;
      if (width == 0)
        continue;
      for (int s = l; s < l + width; s++) begin
        rx_valid[s] = noise ? rx_valid[s] : 1'b0;
        rx_sop[s]   = noise ? rx_sop[s] : 1'b0;
        rx_eop[s]   = 1'b0;
      end
      rx_valid[l] = 1'b0;
      rx_sop[l]   = 1'b0;
      if (rx_tlp[l] == null && rx_queue[l].size() != 0 && regs.usable(l))
        rx_tlp[l] = rx_queue[l].pop_front();
      if (rx_tlp[l] == null)
        continue;
      offer = rng.chance(rx_valid_percent);
      if (!offer)
        continue;
      rx_offered[l] = 1'b1;
      offered++;
      beats    = beats_of(rx_tlp[l], width);
      line     = rx_beat[l] / (4 / width);
      position = rx_beat[l] % (4 / width);
      rx_data[128*l +: 128] = rx_tlp[l].data[line][128*width*position +: 128];
      if (width >= 2)
        rx_data[128*(l+1) +: 128] = rx_tlp[l].data[line][128*(width*position+1) +: 128];
      if (width == 4) begin
        rx_data[128*(l+2) +: 128] = rx_tlp[l].data[line][128*(width*position+2) +: 128];
        rx_data[128*(l+3) +: 128] = rx_tlp[l].data[line][128*(width*position+3) +: 128];
      end
      for (int s = l; s < l + width; s++) begin
        rx_valid[s] = noise ? rx_valid[s] : 1'b1;
        rx_sop[s]   = noise ? rx_sop[s] : (rx_beat[l] == 0);
      end
      rx_valid[l] = 1'b1;
      rx_sop[l]   = (rx_beat[l] == 0);
      if (rx_beat[l] == beats - 1) begin
        last_segment = ((rx_tlp[l].byte_count - 1) % (16 * width)) / 16;
        rx_eop[l + last_segment] = 1'b1;
        for (int s = last_segment + 1; s < width; s++)
          rx_data[128*(l+s) +: 128] = 128'(rng.line());
      end
    end

    // TRANSMIT SEGMENT RULES
    // The outputs seen at the edge where the reset pin is already low still belong to the old map
    owned = '0;
    for (int l = 0; l < 4; l++) begin
      width = regs.width(l);
      if (width == 0 || in_reset)
        continue;
      for (int s = l; s < l + width; s++) begin
        owned[s] = 1'b1;
        if (tx_valid[s] !== tx_valid[l] || tx_sop[s] !== tx_sop[l] || tx_eop[s] !== tx_eop[l] || tx_nullify[s] !== tx_nullify[l])
          model.fail($sformatf("link %0d: transmit valid, sop, eop or nullify differ across its segments", l));
      end
    end
    for (int s = 0; s < 4; s++)
      if (!owned[s] && !in_reset && tx_valid[s] !== 1'b0)
        model.fail($sformatf("lnk_tx_valid of segment %0d, which belongs to no link, is 1", s));

    // TRANSMIT TRANSFERS AT THIS EDGE
    for (int l = 0; l < 4; l++) begin
      width = regs.width(l);
      if (width == 0)
        continue;
      if (tx_stalled[l]) begin
        if (tx_valid[l] !== 1'b1 || tx_data[128*l +: 128*1] !== tx_last_data[128*l +: 128*1]
            || (width > 1 && tx_data[128*(l+1) +: 128] !== tx_last_data[128*(l+1) +: 128])
            || (width > 2 && tx_data[128*(l+2) +: 256] !== tx_last_data[128*(l+2) +: 256])
            || tx_sop[l] !== tx_last_sop[l] || tx_eop[l] !== tx_last_eop[l] || tx_nullify[l] !== tx_last_nullify[l])
          model.fail($sformatf("link %0d: transmit beat changed while lnk_tx_ready was 0", l));
      end else begin
        tx_present_edge[l] = edge_number - 1;
      end
      if (tx_valid[l] === 1'b1 && tx_ready[l] && !in_reset)
        model.tx_beat_out(l, tx_data, tx_sop[l], tx_eop[l], tx_nullify[l], tx_present_edge[l]);
      tx_stalled[l] = (tx_valid[l] === 1'b1) && !tx_ready[l] && !in_reset;
    end
    tx_last_data    = tx_data;
    tx_last_sop     = tx_sop;
    tx_last_eop     = tx_eop;
    tx_last_nullify = tx_nullify;

    // TRANSMIT READY FOR THE NEXT EDGE
    tx_ready = 4'hF;
    if (noise)
      tx_ready = 4'(rng.next());
    for (int l = 0; l < 4; l++) begin
      width = regs.width(l);
      if (width == 0)
        continue;
      tx_ready[l] = rng.chance(tx_ready_percent[l]);
      for (int s = l + 1; s < l + width; s++)
        tx_ready[s] = tx_ready[l];
    end
  endfunction

endclass
