typedef class stl_tb_random;
typedef class stl_tlp;
typedef class stl_reg_model;
typedef class stl_ref_model;

class stl_mesh_agent;
  // INIT HANDSHAKE STATES
  static const int INIT_RUN     = 0;
  static const int INIT_FINISH  = 1;    // finishing inbound TLPs already started
  static const int INIT_ACK     = 2;    // init_ack raised, waiting for init_req to fall
  static const int INIT_RELEASE = 3;    // waiting to drop init_ack

  int           port;
  stl_ref_model model;
  stl_reg_model regs;
  stl_tb_random rng;

  // OUTBOUND POOL
  int           pool_size;
  int           grants_due;
  longint       returns [$];            // edges at which a line credit goes back
  int           return_delay_min;
  int           return_delay_max;
  bit           hold_returns;
  int           grant_wait;             // edges after init_ack falls before the pool is granted

  // AWAITED COMPLETION
  bit           awaiting;               // non-posted line credits are kept back meanwhile
  int unsigned  awaited_serial;
  int           kept_nonposted;
  int unsigned  out_serial [4];         // TLP on each link's outbound lines
  longint       awaited_edge;           // edge at which its last line arrived

  // INBOUND TRAFFIC
  stl_tlp       in_queue [4][$];
  stl_tlp       in_tlp [4];
  int           in_line [4];
  int           send_percent;
  int           last_link;
  bit           paused;                 // no new TLP
  bit           link_paused [4];        // no new TLP for the link
  int           stall_line [4];         // a TLP for the link stops before this line, -1 for none
  bit           wait_init;              // after a link reset, until the handshake ends
  bit           noise;
  longint       lines_sent;

  // INIT HANDSHAKE
  int           init_state;
  int           init_delay;
  int           ack_delay_min;
  int           ack_delay_max;
  int           init_count;
  int           since_release;
  logic [1:0]   ack_history;
  bit           request_seen;

  // PIN VALUES FOR THE NEXT CYCLE
  logic         out_credit;
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [1:0]   in_link;
  logic [511:0] in_data;
  logic         init_ack;

  function new(input int number, input stl_ref_model scoreboard, input stl_tb_random source);
    port             = number;
    model            = scoreboard;
    regs             = scoreboard.regs;
    rng              = source;
    pool_size        = 32;
    grants_due       = 0;
    return_delay_min = 1;
    return_delay_max = 1;
    hold_returns     = 1'b0;
    grant_wait       = 1;
    awaiting         = 1'b0;
    awaited_serial   = 0;
    kept_nonposted   = 0;
    awaited_edge     = 0;
    send_percent     = 100;
    last_link        = 0;
    paused           = 1'b0;
    wait_init        = 1'b1;
    noise            = 1'b0;
    lines_sent       = 0;
    init_state       = INIT_RUN;
    init_delay       = 0;
    ack_delay_min    = 0;
    ack_delay_max    = 3;
    init_count       = 0;
    since_release    = 0;
    ack_history      = '0;
    request_seen     = 1'b0;
    for (int l = 0; l < 4; l++) begin
      in_tlp[l]      = null;
      in_line[l]     = 0;
      out_serial[l]  = 0;
      link_paused[l] = 1'b0;
      stall_line[l]  = -1;
    end
    out_credit = 1'b0;
    in_valid   = 1'b0;
    in_sop     = 1'b0;
    in_eop     = 1'b0;
    in_link    = '0;
    in_data    = '0;
    init_ack   = 1'b0;
  endfunction

  // The block flushed everything: forget the outbound side and wait for the handshake
  function void link_reset();
    for (int l = 0; l < 4; l++) begin
      in_tlp[l]  = null;
      in_line[l] = 0;
    end
    returns.delete();
    kept_nonposted = 0;
    grants_due   = 0;
    wait_init    = 1'b1;
    init_state   = INIT_RUN;
    init_ack     = 1'b0;
    request_seen = 1'b0;
  endfunction

  function void discard_inactive();
    for (int l = 0; l < 4; l++)
      if (!regs.usable(l) || regs.port_of(l) != port)
        in_queue[l].delete();
  endfunction

  function bit quiet();
    for (int l = 0; l < 4; l++)
      if (in_queue[l].size() != 0 || in_tlp[l] != null)
        return 1'b0;
    return 1'b1;
  endfunction

  // The awaited completion arrived, or the test stopped waiting for it
  function void release_kept(input longint edge_number);
    awaiting = 1'b0;
    repeat (kept_nonposted)
      returns.push_back(edge_number + longint'(rng.range(return_delay_min, return_delay_max)));
    kept_nonposted = 0;
  endfunction

  function bit started();
    for (int l = 0; l < 4; l++)
      if (in_tlp[l] != null)
        return 1'b1;
    return 1'b0;
  endfunction

  // Oldest queued TLP for the link that its credits allow. TLPs of one class keep their order.
  function int pick(input int link);
    logic [2:0] passed;
    logic [1:0] tlp_class;
    passed = '0;
    for (int i = 0; i < in_queue[link].size(); i++) begin
      tlp_class = in_queue[link][i].tlp_class();
      if (passed[tlp_class])
        continue;
      if (model.can_send(port, in_queue[link][i]))
        return i;
      passed[tlp_class] = 1'b1;
    end
    return -1;
  endfunction

  function void step(input logic out_valid, input logic [511:0] out_data, input logic out_sop, input logic out_eop,
                     input logic [1:0] out_class, input logic [1:0] out_link, input logic out_poison,
                     input logic desc_valid, input logic [1:0] desc_link, input logic [1:0] desc_class,
                     input logic line_valid, input logic [1:0] line_link,
                     input logic init_req, input bit in_reset, input longint edge_number);
    int     choice;
    int     index;
    int     l;
    stl_tlp tlp;

    // OUTBOUND LINE
    if (out_valid === 1'b1 && !in_reset) begin
      if (init_req === 1'b1 && request_seen)
        model.fail($sformatf("port %0d delivered a line while init_req was 1", port));
      model.rx_line_out(port, out_data, out_sop, out_eop, out_class, out_link, out_poison, edge_number - 1);
      if (out_sop === 1'b1)
        out_serial[out_link] = out_data[95:64];
      if (init_state == INIT_RUN && awaiting && out_class == stl_pkg::CLASS_NONPOSTED)
        kept_nonposted++;
      else if (init_state == INIT_RUN)
        returns.push_back(edge_number + longint'(rng.range(return_delay_min, return_delay_max)));
      if (awaiting && out_eop === 1'b1 && out_class == stl_pkg::CLASS_COMPLETION
          && out_serial[out_link] == awaited_serial) begin
        awaited_edge = edge_number - 1;
        release_kept(edge_number);
      end
    end
    if (init_req === 1'b1 && request_seen && model.rx_port_busy(port))
      model.fail($sformatf("port %0d raised init_req with an outbound TLP unfinished", port));

    // INBOUND CREDITS
    if ((desc_valid === 1'b1 || line_valid === 1'b1) && !in_reset) begin
      if (init_req === 1'b1 || ack_history != 2'b00)
        model.fail($sformatf("port %0d granted an inbound credit during the init handshake", port));
      if (desc_valid === 1'b1)
        model.tx_desc_credit(port, int'(desc_link), desc_class);
      if (line_valid === 1'b1)
        model.tx_line_credit(port, int'(line_link));
    end

    // INIT HANDSHAKE
    request_seen = (init_req === 1'b1);
    case (init_state)
      INIT_RUN: begin
        if (init_req === 1'b1 && !in_reset)
          init_state = INIT_FINISH;
      end
      INIT_FINISH: begin
        model.drop_credits(port);
        if (init_req !== 1'b1)
          model.fail($sformatf("port %0d dropped init_req before init_ack", port));
        if (!started()) begin
          model.drop_credits(port);
          model.out_view[port] = 0;
          returns.delete();
          kept_nonposted = 0;
          grants_due = 0;
          init_delay = rng.range(ack_delay_min, ack_delay_max);
          init_state = INIT_ACK;
        end
      end
      INIT_ACK: begin
        if (!init_ack) begin
          if (init_req !== 1'b1)
            model.fail($sformatf("port %0d dropped init_req before init_ack", port));
          if (init_delay == 0)
            init_ack = 1'b1;
          else
            init_delay--;
        end else if (init_req === 1'b0) begin
          init_delay = rng.range(ack_delay_min, ack_delay_max);
          init_state = INIT_RELEASE;
        end
      end
      default: begin
        if (init_req === 1'b1)
          model.fail($sformatf("port %0d raised init_req again before init_ack fell", port));
        if (init_delay == 0) begin
          init_ack      = 1'b0;
          grants_due    = pool_size;
          since_release = 0;
          wait_init     = 1'b0;
          init_count++;
          init_state    = INIT_RUN;
        end else begin
          init_delay--;
        end
      end
    endcase
    ack_history = {ack_history[0], init_ack};
    if (since_release < 1000)
      since_release++;
    if (init_state != INIT_RUN || since_release < 4)
      for (int k = 0; k < 4; k++)
        if (regs.port_of(k) == port)
          model.tx_settled[k] = edge_number;

    // OUTBOUND CREDIT PULSE
    out_credit = 1'b0;
    if (init_state == INIT_RUN && !in_reset && !wait_init) begin
      if (grants_due > 0 && since_release > grant_wait) begin
        out_credit = 1'b1;
        grants_due--;
      end else if (returns.size() != 0 && returns[0] <= edge_number && !hold_returns) begin
        out_credit = 1'b1;
        void'(returns.pop_front());
      end
    end
    if (out_credit)
      model.out_view[port]++;

    // INBOUND LINE
    in_valid = 1'b0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
    in_link  = 2'd0;
    in_data  = '0;
    if (noise) begin
      in_sop  = 1'(rng.next());
      in_eop  = 1'(rng.next());
      in_link = 2'(rng.next());
      in_data = rng.line();
    end
    if (in_reset)
      return;
    if (!rng.chance(send_percent))
      return;
    choice = -1;
    index  = -1;
    for (int k = 1; k <= 4; k++) begin
      l = (last_link + k) % 4;
      if (!regs.usable(l) || regs.port_of(l) != port)
        continue;
      if (in_tlp[l] != null) begin
        if (in_line[l] == stall_line[l])
          continue;
        choice = l;
        break;
      end
      if (init_state == INIT_RUN && !wait_init && !paused && !link_paused[l]) begin
        index = pick(l);
        if (index >= 0) begin
          choice = l;
          break;
        end
      end
    end
    if (choice < 0)
      return;
    last_link = choice;
    if (in_tlp[choice] == null) begin
      in_tlp[choice] = in_queue[choice][index];
      in_queue[choice].delete(index);
      in_line[choice] = 0;
    end
    tlp      = in_tlp[choice];
    in_valid = 1'b1;
    in_data  = tlp.data[in_line[choice]];
    in_sop   = (in_line[choice] == 0);
    in_eop   = (in_line[choice] == tlp.lines - 1);
    in_link  = choice[1:0];
    model.tx_line_in(port, tlp, in_line[choice], edge_number + 1);
    lines_sent++;
    in_line[choice]++;
    if (in_line[choice] == tlp.lines)
      in_tlp[choice] = null;
  endfunction

endclass
