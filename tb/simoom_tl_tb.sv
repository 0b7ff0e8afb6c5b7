`timescale 1ns/1ps

typedef class stl_tb_random;
typedef class stl_tlp;
typedef class stl_traffic;
typedef class stl_reg_model;
typedef class stl_ref_model;
typedef class stl_link_agent;
typedef class stl_mesh_agent;

module simoom_tl_tb;

  // The link domain leaves reset at this rising edge of clk_link after rst_link_n rises
  localparam int LINK_RELEASE_EDGES = 4;

  // CLOCKS, RESETS, TEST
  logic         clk_link;
  logic         clk_fabric;
  logic         rst_link_n;
  logic         rst_fabric_n;
  logic         scan_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  // LINK SIDE
  logic [3:0]   lnk_rx_valid;
  logic [3:0]   lnk_rx_ready;
  logic [511:0] lnk_rx_data;
  logic [3:0]   lnk_rx_sop;
  logic [3:0]   lnk_rx_eop;
  logic [11:0]  lnk_rx_credit;
  logic [3:0]   lnk_tx_valid;
  logic [3:0]   lnk_tx_ready;
  logic [511:0] lnk_tx_data;
  logic [3:0]   lnk_tx_sop;
  logic [3:0]   lnk_tx_eop;
  logic [3:0]   lnk_tx_nullify;
  logic [11:0]  lnk_tx_credit;
  logic [3:0]   lnk_up;

  // FABRIC PORTS
  logic         fab0_out_valid;
  logic [511:0] fab0_out_data;
  logic         fab0_out_sop;
  logic         fab0_out_eop;
  logic [1:0]   fab0_out_class;
  logic [1:0]   fab0_out_link;
  logic         fab0_out_poison;
  logic         fab0_out_credit;
  logic         fab0_in_valid;
  logic [511:0] fab0_in_data;
  logic         fab0_in_sop;
  logic         fab0_in_eop;
  logic [1:0]   fab0_in_link;
  logic         fab0_in_desc_credit_valid;
  logic [1:0]   fab0_in_desc_credit_link;
  logic [1:0]   fab0_in_desc_credit_class;
  logic         fab0_in_line_credit_valid;
  logic [1:0]   fab0_in_line_credit_link;
  logic         fab0_init_req;
  logic         fab0_init_ack;
  logic         fab1_out_valid;
  logic [511:0] fab1_out_data;
  logic         fab1_out_sop;
  logic         fab1_out_eop;
  logic [1:0]   fab1_out_class;
  logic [1:0]   fab1_out_link;
  logic         fab1_out_poison;
  logic         fab1_out_credit;
  logic         fab1_in_valid;
  logic [511:0] fab1_in_data;
  logic         fab1_in_sop;
  logic         fab1_in_eop;
  logic [1:0]   fab1_in_link;
  logic         fab1_in_desc_credit_valid;
  logic [1:0]   fab1_in_desc_credit_link;
  logic [1:0]   fab1_in_desc_credit_class;
  logic         fab1_in_line_credit_valid;
  logic [1:0]   fab1_in_line_credit_link;
  logic         fab1_init_req;
  logic         fab1_init_ack;

  // AHB-LITE
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // BUS READY
  // Alone on the bus the block drives the bus ready itself. On a shared bus the interconnect
  // takes the ready of the slave whose data phase is in progress, and 1 where it is no slave's.
  // The other slave of the shared bus inserts wait states while ahb_other_wait is set.
  bit           ahb_shared;
  logic         ahb_block_data;        // the data phase on the bus is the block's
  bit           ahb_other_sel;         // the master's address phase is the other slave's
  bit           ahb_other_wait;
  bit           ahb_other_data;        // the data phase on the bus is the other slave's

  always @(posedge clk_fabric)
    if (ahb_hready === 1'b1) begin
      ahb_block_data <= ahb_hsel;
      ahb_other_data <= ahb_other_sel;
    end

  assign ahb_hready = ahb_other_data ? !ahb_other_wait
                    : (!ahb_shared || ahb_block_data) ? ahb_hreadyout : 1'b1;

  simoom_tl dut (
    .clk_link             (clk_link),
    .clk_fabric           (clk_fabric),
    .rst_link_n           (rst_link_n),
    .rst_fabric_n         (rst_fabric_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .lnk_rx_valid         (lnk_rx_valid),
    .lnk_rx_ready         (lnk_rx_ready),
    .lnk_rx_data          (lnk_rx_data),
    .lnk_rx_sop           (lnk_rx_sop),
    .lnk_rx_eop           (lnk_rx_eop),
    .lnk_rx_credit        (lnk_rx_credit),
    .lnk_tx_valid         (lnk_tx_valid),
    .lnk_tx_ready         (lnk_tx_ready),
    .lnk_tx_data          (lnk_tx_data),
    .lnk_tx_sop           (lnk_tx_sop),
    .lnk_tx_eop           (lnk_tx_eop),
    .lnk_tx_nullify       (lnk_tx_nullify),
    .lnk_tx_credit        (lnk_tx_credit),
    .lnk_up               (lnk_up),
    .fab0_out_valid       (fab0_out_valid),
    .fab0_out_data        (fab0_out_data),
    .fab0_out_sop         (fab0_out_sop),
    .fab0_out_eop         (fab0_out_eop),
    .fab0_out_class       (fab0_out_class),
    .fab0_out_link        (fab0_out_link),
    .fab0_out_poison      (fab0_out_poison),
    .fab0_out_credit      (fab0_out_credit),
    .fab0_in_valid        (fab0_in_valid),
    .fab0_in_data         (fab0_in_data),
    .fab0_in_sop          (fab0_in_sop),
    .fab0_in_eop          (fab0_in_eop),
    .fab0_in_link         (fab0_in_link),
    .fab0_in_desc_credit_valid (fab0_in_desc_credit_valid),
    .fab0_in_desc_credit_link  (fab0_in_desc_credit_link),
    .fab0_in_desc_credit_class (fab0_in_desc_credit_class),
    .fab0_in_line_credit_valid (fab0_in_line_credit_valid),
    .fab0_in_line_credit_link  (fab0_in_line_credit_link),
    .fab0_init_req        (fab0_init_req),
    .fab0_init_ack        (fab0_init_ack),
    .fab1_out_valid       (fab1_out_valid),
    .fab1_out_data        (fab1_out_data),
    .fab1_out_sop         (fab1_out_sop),
    .fab1_out_eop         (fab1_out_eop),
    .fab1_out_class       (fab1_out_class),
    .fab1_out_link        (fab1_out_link),
    .fab1_out_poison      (fab1_out_poison),
    .fab1_out_credit      (fab1_out_credit),
    .fab1_in_valid        (fab1_in_valid),
    .fab1_in_data         (fab1_in_data),
    .fab1_in_sop          (fab1_in_sop),
    .fab1_in_eop          (fab1_in_eop),
    .fab1_in_link         (fab1_in_link),
    .fab1_in_desc_credit_valid (fab1_in_desc_credit_valid),
    .fab1_in_desc_credit_link  (fab1_in_desc_credit_link),
    .fab1_in_desc_credit_class (fab1_in_desc_credit_class),
    .fab1_in_line_credit_valid (fab1_in_line_credit_valid),
    .fab1_in_line_credit_link  (fab1_in_line_credit_link),
    .fab1_init_req        (fab1_init_req),
    .fab1_init_ack        (fab1_init_ack),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata)
  );

  // The ready and credit outputs stay low in the first cycles after the link reset's release
  stl_reset_release_check #(
    .RELEASE_EDGES (LINK_RELEASE_EDGES)
  ) u_reset_release_check (
    .clk         (clk_link),
    .rst_pin_n   (rst_link_n),
    .scan_mode   (scan_mode),
    .ready       (lnk_rx_ready),
    .credit      (lnk_rx_credit),
    .desc_valid0 (fab0_in_desc_credit_valid),
    .line_valid0 (fab0_in_line_credit_valid),
    .desc_valid1 (fab1_in_desc_credit_valid),
    .line_valid1 (fab1_in_line_credit_valid)
  );

  // BENCH OBJECTS
  stl_tb_random  rng;                   // agents, called only from the link-clock block
  stl_tb_random  traffic_rng;           // TLP contents
  stl_traffic    traffic;
  stl_reg_model  regs;
  stl_ref_model  model;
  stl_link_agent link;
  stl_mesh_agent mesh [2];

  string         test_name;
  int            seed;
  bit            revision_b0;
  bit            bench_ready = 1'b0;
  bit            checks_on = 1'b0;      // outputs are judged once the first reset has acted
  longint        edge_count = 0;
  bit            link_reset_before;
  bit            fabric_reset_before;
  int            rx_profile;            // kept queued on every link that is up, -1 for none
  int            tx_profile;
  int            feed_depth;
  logic [3:0]    busy_links;            // links whose RX_BUSY or TX_BUSY reads 1, known to the test

  // Pins driven from the test sequences change this long after the clock edge, because Verilator
  // lets a non-blocking write from a task resumed at an edge reach the flops at that same edge
  localparam real DRIVE_DELAY = 0.1;

  localparam real FABRIC_PERIOD = 1.25;

  real link_period = 1.0;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", link_period))
      link_period = 1.0;
    clk_link = 1'b0;
    forever #(link_period / 2.0) clk_link = ~clk_link;
  end

  // Offset so that the two clocks never share an edge
  initial begin
    clk_fabric = 1'b0;
    #0.2;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  realtime link_edge_time = 0.0;         // last rising edge of clk_link

  always @(posedge clk_link)
    link_edge_time = $realtime;

  realtime fabric_edge_time = 0.0;       // last rising edge of clk_fabric

  always @(posedge clk_fabric)
    fabric_edge_time = $realtime;

  // LINK-CLOCK AGENTS
  always @(posedge clk_link) begin
    if (bench_ready) begin
      edge_count++;
      model.now = edge_count;
      check_link_outputs();
      link.step(lnk_rx_ready, lnk_rx_credit, lnk_tx_valid, lnk_tx_data, lnk_tx_sop, lnk_tx_eop, lnk_tx_nullify,
                lnk_up, !rst_link_n, edge_count);
      mesh[0].step(fab0_out_valid, fab0_out_data, fab0_out_sop, fab0_out_eop, fab0_out_class, fab0_out_link,
                   fab0_out_poison, fab0_in_desc_credit_valid, fab0_in_desc_credit_link, fab0_in_desc_credit_class,
                   fab0_in_line_credit_valid, fab0_in_line_credit_link, fab0_init_req, !rst_link_n, edge_count);
      mesh[1].step(fab1_out_valid, fab1_out_data, fab1_out_sop, fab1_out_eop, fab1_out_class, fab1_out_link,
                   fab1_out_poison, fab1_in_desc_credit_valid, fab1_in_desc_credit_link, fab1_in_desc_credit_class,
                   fab1_in_line_credit_valid, fab1_in_line_credit_link, fab1_init_req, !rst_link_n, edge_count);
      if (checks_on)
        model.end_step();
      feed();
      link_reset_before <= !rst_link_n;
      lnk_rx_valid    <= link.rx_valid;
      lnk_rx_sop      <= link.rx_sop;
      lnk_rx_eop      <= link.rx_eop;
      lnk_rx_data     <= link.rx_data;
      lnk_tx_ready    <= link.tx_ready;
      lnk_tx_credit   <= link.tx_credit;
      fab0_out_credit <= mesh[0].out_credit;
      fab0_in_valid   <= mesh[0].in_valid;
      fab0_in_data    <= mesh[0].in_data;
      fab0_in_sop     <= mesh[0].in_sop;
      fab0_in_eop     <= mesh[0].in_eop;
      fab0_in_link    <= mesh[0].in_link;
      fab0_init_ack   <= mesh[0].init_ack;
      fab1_out_credit <= mesh[1].out_credit;
      fab1_in_valid   <= mesh[1].in_valid;
      fab1_in_data    <= mesh[1].in_data;
      fab1_in_sop     <= mesh[1].in_sop;
      fab1_in_eop     <= mesh[1].in_eop;
      fab1_in_link    <= mesh[1].in_link;
      fab1_init_ack   <= mesh[1].init_ack;
    end
  end

  // FABRIC-CLOCK CHECKS
  always @(posedge clk_fabric) begin
    if (bench_ready && checks_on) begin
      if (!rst_fabric_n && ahb_hreadyout !== 1'b0)
        model.fail("ahb_hreadyout is not 0 during the fabric reset");
      if (!rst_fabric_n && fabric_reset_before && (ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0))
        model.fail("AHB outputs are not 0 during the fabric reset");
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        model.fail("AHB control output unknown");
    end
    fabric_reset_before <= !rst_fabric_n;
  end

  function automatic void check_link_outputs();
    if (!checks_on)
      return;
    if ($isunknown({lnk_rx_ready, lnk_rx_credit, lnk_tx_valid, fab0_out_valid, fab1_out_valid,
                    fab0_in_desc_credit_valid, fab0_in_line_credit_valid, fab1_in_desc_credit_valid,
                    fab1_in_line_credit_valid, fab0_init_req, fab1_init_req}))
      model.fail("a link-domain valid, ready, credit or init output is unknown");
    if (!rst_link_n && (lnk_rx_credit !== '0 || fab0_in_desc_credit_valid !== 1'b0 || fab0_in_line_credit_valid !== 1'b0
                        || fab1_in_desc_credit_valid !== 1'b0 || fab1_in_line_credit_valid !== 1'b0))
      model.fail("a receive or inbound credit is granted during the link reset");
    if (!rst_link_n && link_reset_before
        && (lnk_rx_ready !== '0 || lnk_tx_valid !== '0 || lnk_tx_sop !== '0 || lnk_tx_eop !== '0
            || lnk_tx_nullify !== '0 || lnk_tx_data !== '0
            || fab0_out_valid !== 1'b0 || fab0_out_data !== '0 || fab0_out_sop !== 1'b0 || fab0_out_eop !== 1'b0
            || fab0_out_class !== '0 || fab0_out_link !== '0 || fab0_out_poison !== 1'b0
            || fab0_in_desc_credit_link !== '0 || fab0_in_desc_credit_class !== '0 || fab0_in_line_credit_link !== '0
            || fab0_init_req !== 1'b0
            || fab1_out_valid !== 1'b0 || fab1_out_data !== '0 || fab1_out_sop !== 1'b0 || fab1_out_eop !== 1'b0
            || fab1_out_class !== '0 || fab1_out_link !== '0 || fab1_out_poison !== 1'b0
            || fab1_in_desc_credit_link !== '0 || fab1_in_desc_credit_class !== '0 || fab1_in_line_credit_link !== '0
            || fab1_init_req !== 1'b0))
      model.fail("a link-domain output is not 0 during the link reset");
  endfunction

  // AHB-LITE MASTER
  // Result: 0 OKAY, 1 ERROR, 2 cut short by a fabric reset
  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [31:0] value,
                            input logic [2:0] size, output logic [31:0] data, output int result, output int waits);
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    ahb_access_now(address, write, value, size, data, result, waits);
  endtask

  // Starts the address phase at once, for an access in the first cycle after a reset
  task automatic ahb_access_now(input logic [11:0] address, input bit write, input logic [31:0] value,
                                input logic [2:0] size, output logic [31:0] data, output int result, output int waits);
    int limit;
    data   = 32'd0;
    result = 0;
    waits  = 0;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
    limit = 0;
    do begin
      @(posedge clk_fabric);
      limit++;
      if (limit > 400)
        model.fail($sformatf("AHB address phase to %h never accepted", address));
    end while (ahb_hreadyout !== 1'b1 && rst_fabric_n);
    #(DRIVE_DELAY);
    ahb_htrans = 2'b00;
    ahb_hsel   = 1'b0;
    ahb_hwdata = write ? value : 32'hDEAD_BEEF;
    if (!rst_fabric_n) begin
      result = 2;
      return;
    end
    forever begin
      @(posedge clk_fabric);
      if (!rst_fabric_n) begin
        result = 2;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hresp === 1'b1) begin
        @(posedge clk_fabric);
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1)
          model.fail($sformatf("AHB ERROR response to %h is not two cycles", address));
        result = 1;
        return;
      end
      waits++;
      if (waits > 400)
        model.fail($sformatf("AHB data phase to %h never ended", address));
    end
    if (ahb_hresp !== 1'b0)
      model.fail($sformatf("AHB ERROR to %h without its first cycle", address));
    data = ahb_hrdata;
  endtask

  function automatic bit read_only(input logic [11:0] address);
    return address == regs.ADDR_ID || address == regs.ADDR_LINK_STATUS
           || (address == regs.ADDR_STATUS && !revision_b0);
  endfunction

  // Register write with the response the register map calls for
  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    int          result;
    int          waits;
    bit          refuse;
    refuse = !regs.mapped(address) || (regs.link_domain(address) && !rst_link_n)
             || regs.refused(address, value, lnk_up, busy_links);
    ahb_access(address, 1'b1, value, 3'd2, data, result, waits);
    if (result == 2)
      model.fail($sformatf("register write to %h cut by a fabric reset", address));
    if (!read_only(address) && result != int'(refuse))
      model.fail($sformatf("register write of %h to %h answered %s, expected %s", value, address,
                           (result != 0) ? "ERROR" : "OKAY", refuse ? "ERROR" : "OKAY"));
    if (result == 0 && !regs.link_domain(address) && waits != 0)
      model.fail($sformatf("fabric-domain register %h took %0d wait states", address, waits));
    if (result == 0)
      apply_write(address, value);
  endtask

  function automatic void apply_write(input logic [11:0] address, input logic [31:0] value);
    regs.apply(address, value);
    if (address == regs.ADDR_LINK_CONFIG || address == regs.ADDR_BANK_MAP)
      model.map_changed();
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int result;
    int waits;
    bit refuse;
    refuse = !regs.mapped(address) || (regs.link_domain(address) && !rst_link_n);
    ahb_access(address, 1'b0, 32'd0, 3'd2, data, result, waits);
    if (result == 2)
      model.fail($sformatf("register read of %h cut by a fabric reset", address));
    if (result != int'(refuse))
      model.fail($sformatf("register read of %h answered %s, expected %s", address,
                           (result != 0) ? "ERROR" : "OKAY", refuse ? "ERROR" : "OKAY"));
    if (result == 0 && !regs.link_domain(address) && waits != 0)
      model.fail($sformatf("fabric-domain register %h took %0d wait states", address, waits));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      model.fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // Access refused with ERROR, leaving the register as it was
  task automatic reg_refused(input logic [11:0] address, input bit write, input logic [31:0] value, input logic [2:0] size);
    logic [31:0] data;
    int          result;
    int          waits;
    ahb_access(address, write, value, size, data, result, waits);
    if (result != 1)
      model.fail($sformatf("%s of %h size %0d answered OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  function automatic logic [31:0] status_value();
    return {23'd0, 1'b0, lnk_up, 3'd0, !rst_link_n};
  endfunction

  // LNK_UP may read 0 while the link domain is in reset, since its own copy of lnk_up is reset too
  task automatic status_expect();
    reg_expect(regs.ADDR_STATUS, status_value(), rst_link_n ? 32'hFFFF_FFFF : 32'hFFFF_FF0F);
  endtask

  // WAITING
  // Test sequences act just after the agents, so that every simulator takes the same path
  task automatic next_cycle();
    @(posedge clk_link);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_link(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  function automatic bit bench_idle();
    return model.idle() && link.quiet() && mesh[0].quiet() && mesh[1].quiet();
  endfunction

  function automatic bit credits_full();
    return model.credit_shortfall() == "";
  endfunction

  task automatic drain(input int limit, input string what);
    int waited;
    rx_profile = -1;
    tx_profile = -1;
    waited     = 0;
    while (!bench_idle()) begin
      next_cycle();
      waited++;
      if (waited > limit)
        model.fail($sformatf("%s: traffic did not drain in %0d cycles:%s", what, limit, model.idle_report()));
    end
    waited = 0;
    while (!credits_full() && waited < 200) begin
      next_cycle();
      waited++;
    end
    model.check_credits_full();
  endtask

  // TRAFFIC
  function automatic void queue_rx(input int link_number, input int profile);
    stl_tlp tlp;
    tlp = traffic.make(profile, link_number[1:0], regs.width(link_number));
    link.rx_queue[link_number].push_back(tlp);
  endfunction

  function automatic void queue_tx(input int link_number, input int profile);
    stl_tlp tlp;
    tlp = traffic.make(profile, link_number[1:0], regs.width(link_number));
    mesh[regs.port_of(link_number)].in_queue[link_number].push_back(tlp);
  endfunction

  // Keeps every usable link's queues topped up while a profile is set
  function automatic void feed();
    for (int l = 0; l < 4; l++) begin
      if (!regs.usable(l) || !lnk_up[l])
        continue;
      if (rx_profile >= 0 && link.rx_queue[l].size() < feed_depth)
        queue_rx(l, rx_profile);
      if (tx_profile >= 0 && mesh[regs.port_of(l)].in_queue[l].size() < feed_depth)
        queue_tx(l, tx_profile);
    end
  endfunction

  // CONFIGURATION
  task automatic port_init(input logic [1:0] ports);
    int          count_before [2];
    int          waited;
    logic [31:0] data;
    count_before[0] = mesh[0].init_count;
    count_before[1] = mesh[1].init_count;
    reg_write(regs.ADDR_PORT_INIT, {30'd0, ports});
    waited = 0;
    while ((ports[0] && mesh[0].init_count == count_before[0]) || (ports[1] && mesh[1].init_count == count_before[1])) begin
      next_cycle();
      waited++;
      if (waited > 2000)
        model.fail($sformatf("PORT_INIT %b: the init handshake did not complete", ports));
    end
    reg_expect(regs.ADDR_PORT_INIT, 32'd0, 32'hFFFF_FFFF);
  endtask

  task automatic configure(input logic [1:0] bifurcation, input logic [3:0] ports, input logic [31:0] banks);
    next_cycle();
    lnk_up = 4'd0;
    wait_link(4);
    wait_not_busy(4'hF, 2000, "configure");
    reg_write(regs.ADDR_LINK_CONFIG, {24'd0, ports, 2'b00, bifurcation});
    reg_write(regs.ADDR_BANK_MAP, banks);
    reg_expect(regs.ADDR_LINK_CONFIG, regs.link_config, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_BANK_MAP, regs.bank_map, 32'hFFFF_FFFF);
    link.discard_inactive();
    mesh[0].discard_inactive();
    mesh[1].discard_inactive();
    port_init(2'b11);
  endtask

  // Polls LINK_STATUS until the busy bits of the given links read 0
  task automatic wait_not_busy(input logic [3:0] links, input int limit, input string what);
    logic [31:0] data;
    longint      start;
    start = edge_count;
    forever begin
      reg_read(regs.ADDR_LINK_STATUS, data);
      if ((data[11:8] & links) == 4'd0 && (data[15:12] & links) == 4'd0)
        break;
      if (edge_count - start > longint'(limit))
        model.fail($sformatf("%s: LINK_STATUS still reads %h after %0d cycles", what, data, limit));
    end
    busy_links = busy_links & ~links;
  endtask

  task automatic wait_credits_full(input int limit, input string what);
    int waited;
    waited = 0;
    while (!credits_full()) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        model.check_credits_full();
        model.fail($sformatf("%s: inbound credits not granted in %0d cycles", what, limit));
      end
    end
  endtask

  // With nothing in flight, every usable link then holds its full credits
  task automatic links_up(input logic [3:0] mask);
    next_cycle();
    lnk_up = mask;
    for (int l = 0; l < 4; l++)
      if (mask[l]) begin
        link.rx_hold[l]        = 1'b0;
        mesh[0].link_paused[l] = 1'b0;
        mesh[1].link_paused[l] = 1'b0;
      end
    wait_link(8);
    if (bench_idle())
      wait_credits_full(1000, "links up");
  endtask

  // The link layer stops one cycle before lnk_up falls, so no beat meets the fall. The mesh sends
  // no new TLP to the links meanwhile and finishes the ones it has begun.
  task automatic links_down(input logic [3:0] mask);
    next_cycle();
    for (int l = 0; l < 4; l++)
      if (mask[l]) begin
        link.rx_hold[l]        = 1'b1;
        mesh[0].link_paused[l] = 1'b1;
        mesh[1].link_paused[l] = 1'b1;
      end
    next_cycle();
    lnk_up = lnk_up & ~mask;
    model.link_down(mask);
  endtask

  function automatic logic [3:0] usable_links();
    logic [3:0] mask;
    for (int l = 0; l < 4; l++)
      mask[l] = regs.usable(l);
    return mask;
  endfunction

  task automatic start_up();
    int waited;
    wait_link(10);
    #0.3;
    rst_link_n   = 1'b1;
    rst_fabric_n = 1'b1;
    waited = 0;
    while (mesh[0].init_count == 0 || mesh[1].init_count == 0) begin
      next_cycle();
      waited++;
      if (waited > 1000)
        model.fail("the init handshake did not run after reset");
    end
    drain(400, "start-up");
  endtask

  // Corrected and uncorrectable counts against the model, once the link has been idle
  task automatic check_counters();
    int          low;
    int          high;
    logic [31:0] data;
    logic [11:0] address;
    wait_fabric(16);
    for (int k = 0; k < 4; k++) begin
      address = regs.ADDR_RX_CORR + 12'(4 * k);
      model.count_range(k >= 2, k[0], low, high);
      reg_read(address, data);
      if (model.counts_known && (int'(data) < low || int'(data) > high))
        model.fail($sformatf("error counter %h reads %0d, expected %0d to %0d", address, data, low, high));
    end
  endtask

  task automatic clear_counters();
    for (int k = 0; k < 4; k++)
      reg_write(regs.ADDR_RX_CORR + 12'(4 * k), 32'hFFFF_FFFF);
    model.clear_counts();
    for (int k = 0; k < 4; k++)
      reg_expect(regs.ADDR_RX_CORR + 12'(4 * k), 32'd0, 32'hFFFF_FFFF);
  endtask

  function automatic int per_kcycle(input longint lines, input int cycles);
    return int'((lines * 1000) / longint'(cycles));
  endfunction

  // RESET TASKS
  task automatic link_reset_assert();
    rst_link_n = 1'b0;
    model.link_reset();
    link.link_reset();
    mesh[0].link_reset();
    mesh[1].link_reset();
  endtask

  // Inbound TLPs are let finish first, because a TLP cut by a link reset has no defined end
  task automatic link_reset_pulse(input int settle_cycles, input int hold_cycles);
    int waited;
    mesh[0].paused = 1'b1;
    mesh[1].paused = 1'b1;
    waited = 0;
    while (mesh[0].started() || mesh[1].started()) begin
      next_cycle();
      waited++;
      if (waited > 200)
        model.fail("inbound TLPs did not finish before the link reset");
    end
    wait_link(settle_cycles);
    #0.37;
    link_reset_assert();
    mesh[0].paused = 1'b0;
    mesh[1].paused = 1'b0;
    #0.05;
    if (lnk_rx_ready !== 4'd0 || lnk_rx_credit !== '0 || fab0_in_desc_credit_valid !== 1'b0
        || fab0_in_line_credit_valid !== 1'b0 || fab1_in_desc_credit_valid !== 1'b0 || fab1_in_line_credit_valid !== 1'b0)
      model.fail("lnk_rx_ready or a credit output did not drop at once with the link reset");
    wait_link(hold_cycles);
  endtask

  task automatic wait_init_both(input int init_before0, input int init_before1, input string what);
    int waited;
    waited = 0;
    while (mesh[0].init_count == init_before0 || mesh[1].init_count == init_before1) begin
      next_cycle();
      waited++;
      if (waited > 1500)
        model.fail($sformatf("%s: the init handshake did not run on both ports", what));
    end
  endtask

  // The first receive TLP after a link reset starts at the edge after the link layer takes it on
  // its first credit, so the port accepts in the first cycle that the credits allow
  task automatic first_receive_check(input string what);
    for (int l = 0; l < 4; l++) begin
      if (!regs.usable(l) || link.first_pick_edge[l] < 0)
        continue;
      $display("bench: %s: link %0d took its first receive TLP at edge %0d and started it at edge %0d", what, l,
               link.first_pick_edge[l], link.first_start_edge[l]);
      if (link.first_start_edge[l] != link.first_pick_edge[l] + 1)
        model.fail($sformatf("%s: the first receive TLP of link %0d was offered at edge %0d and started at edge %0d",
                             what, l, link.first_pick_edge[l] + 1, link.first_start_edge[l]));
    end
  endtask

  // Release the link reset and access a link-domain register in the first fabric cycle after it,
  // or after the given number of link edges, at which the link domain leaves reset
  task automatic link_release_with_access(input int link_edges = 0);
    logic [31:0] data;
    int          result;
    int          waits;
    int          init_before0;
    int          init_before1;
    init_before0 = mesh[0].init_count;
    init_before1 = mesh[1].init_count;
    @(posedge clk_fabric);
    #0.3;
    rst_link_n = 1'b1;
    if (link_edges > 0) begin
      repeat (link_edges) @(posedge clk_link);
      @(posedge clk_fabric);
      #0.3;
    end
    ahb_access_now(regs.ADDR_ECC_INJECT, 1'b1, 32'h0000_00F0, 3'd2, data, result, waits);
    if (result == 2)
      model.fail("register write after the link reset cut by a fabric reset");
    if (result == 0)
      regs.apply(regs.ADDR_ECC_INJECT, 32'h0000_00F0);
    reg_expect(regs.ADDR_ECC_INJECT, regs.ecc_inject, 32'hFFFF_FFFF);
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    wait_init_both(init_before0, init_before1, "link reset");
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint rx_start;
    longint tx_start;
    longint offered_start;
    longint taken_start;
    longint sent_start;
    int     window;
    int     rx_rate;
    int     tx_rate;
    configure(stl_pkg::BIF_X16, 4'b0000, 32'h4444_4444);
    links_up(4'b0001);
    feed_depth = 6;
    rx_profile = stl_traffic::PROFILE_WORKLOAD;
    tx_profile = stl_traffic::PROFILE_WORKLOAD;
    wait_link(1000);
    window   = 3000;
    rx_start      = model.rx_lines_total;
    tx_start      = model.tx_lines_total;
    offered_start = link.offered;
    taken_start   = link.transfers;
    sent_start    = mesh[0].lines_sent;
    $display("FIGURE steady_start_ns %0d", $time);
    wait_link(window);
    $display("FIGURE steady_end_ns %0d", $time);
    rx_rate = per_kcycle(model.rx_lines_total - rx_start, window);
    tx_rate = per_kcycle(model.tx_lines_total - tx_start, window);
    $display("bench: in the window the link offered %0d receive beats and took %0d, the mesh sent %0d lines",
             link.offered - offered_start, link.transfers - taken_start, mesh[0].lines_sent - sent_start);
    $display("FIGURE rx_lines_per_kcycle %0d", rx_rate);
    $display("FIGURE tx_lines_per_kcycle %0d", tx_rate);
    drain(4000, "workload");
    if (rx_rate < 1000 || tx_rate < 1000)
      model.fail($sformatf("receive rate %0d and transmit rate %0d lines per 1000 cycles, one line per cycle needed",
                           rx_rate, tx_rate));
  endtask

  // LATENCY
  task automatic measure_rx(input int link_number, input int profile);
    stl_tlp tlp;
    int     count_before;
    int     waited;
    tlp = traffic.make(profile, link_number[1:0], regs.width(link_number));
    tlp.measure = 1'b1;
    count_before = model.rx_delivered;
    link.rx_queue[link_number].push_back(tlp);
    waited = 0;
    while (model.rx_delivered == count_before) begin
      next_cycle();
      waited++;
      if (waited > 300)
        model.fail($sformatf("isolated receive TLP on link %0d not delivered", link_number));
    end
    wait_link(3);
  endtask

  task automatic measure_tx(input int link_number, input int profile);
    stl_tlp tlp;
    int     count_before;
    int     waited;
    tlp = traffic.make(profile, link_number[1:0], regs.width(link_number));
    tlp.measure = 1'b1;
    count_before = model.tx_delivered;
    mesh[regs.port_of(link_number)].in_queue[link_number].push_back(tlp);
    waited = 0;
    while (model.tx_delivered == count_before) begin
      next_cycle();
      waited++;
      if (waited > 300)
        model.fail($sformatf("isolated transmit TLP on link %0d not delivered", link_number));
    end
    wait_link(3);
  endtask

  task automatic latency_map(input logic [1:0] bifurcation, input logic [3:0] ports, input logic [31:0] banks);
    int profile;
    configure(bifurcation, ports, banks);
    links_up(usable_links());
    for (int l = 0; l < 4; l++) begin
      if (!regs.usable(l))
        continue;
      for (int n = 0; n < 2 * model.set_size(l) + 2; n++) begin
        profile = (n % 4 == 3) ? stl_traffic::PROFILE_LONG : stl_traffic::PROFILE_ONE_LINE;
        measure_rx(l, profile);
        measure_tx(l, profile);
      end
    end
    drain(500, "latency");
  endtask

  // Each bank alone behind an x16 link on either port. Every bank must show the same latency,
  // since merge chains of different depth would let lines of a far and a near bank meet.
  task automatic latency_banks();
    int rx_latency [2][8];
    int tx_latency [2][8];
    for (int p = 0; p < 2; p++)
      for (int b = 0; b < 8; b++) begin
        configure(stl_pkg::BIF_X16, 4'(p), 32'h4 << (4 * b));
        links_up(4'b0001);
        rx_latency[p][b] = 0;
        tx_latency[p][b] = 0;
        for (int n = 0; n < 2; n++) begin
          measure_rx(0, stl_traffic::PROFILE_ONE_LINE);
          if (model.rx_latency_last > rx_latency[p][b])
            rx_latency[p][b] = model.rx_latency_last;
          measure_tx(0, stl_traffic::PROFILE_ONE_LINE);
          if (model.tx_latency_last > tx_latency[p][b])
            tx_latency[p][b] = model.tx_latency_last;
        end
        drain(500, "bank latency");
        $display("bench: latency of u_bank%0d on port %0d: receive %0d, transmit %0d cycles", b, p,
                 rx_latency[p][b], tx_latency[p][b]);
        if (rx_latency[p][b] != rx_latency[0][0] || tx_latency[p][b] != tx_latency[0][0])
          model.fail($sformatf("u_bank%0d on port %0d takes %0d receive and %0d transmit cycles, u_bank0 on port 0 %0d and %0d",
                               b, p, rx_latency[p][b], tx_latency[p][b], rx_latency[0][0], tx_latency[0][0]));
      end
  endtask

  task automatic test_latency();
    latency_banks();
    latency_map(stl_pkg::BIF_X16, 4'b0000, 32'h4444_4444);
    latency_map(stl_pkg::BIF_X8_X8, 4'b0100, 32'h6666_4444);
    latency_map(stl_pkg::BIF_X8_X4X4, 4'b1000, 32'h7766_4444);
    latency_map(stl_pkg::BIF_4X4, 4'b1010, 32'h7766_5544);
    $display("FIGURE rx_latency_cycles %0d", model.rx_latency_max);
    $display("FIGURE tx_latency_cycles %0d", model.tx_latency_max);
    if (model.rx_latency_max > 10 || model.tx_latency_max > 10)
      model.fail($sformatf("latency above 10 link cycles: receive %0d, transmit %0d",
                           model.rx_latency_max, model.tx_latency_max));
  endtask

  // BIFURCATION
  // Receive: each link at least its own slots' share of its port, the port fully used.
  // Transmit: the mesh serves links in turn and a link reads a line every beats-per-line cycles.
  task automatic rate_phase(input logic [1:0] bifurcation, input logic [3:0] ports, input logic [31:0] banks,
                            input int profile);
    longint rx_start [4];
    longint tx_start [4];
    int     rx_rate [4];
    int     tx_rate [4];
    int     port_rate [2];
    int     tx_want [4];
    int     tx_port_want [2];
    int     tx_port_rate [2];
    int     demand;
    int     open_links;
    int     share;
    int     window;
    configure(bifurcation, ports, banks);
    links_up(usable_links());
    rx_profile = profile;
    tx_profile = profile;
    wait_link(300);
    window = 1500;
    for (int l = 0; l < 4; l++) begin
      rx_start[l] = model.rx_lines_link[l];
      tx_start[l] = model.tx_lines_link[l];
    end
    wait_link(window);
    for (int l = 0; l < 4; l++) begin
      rx_rate[l] = per_kcycle(model.rx_lines_link[l] - rx_start[l], window);
      tx_rate[l] = per_kcycle(model.tx_lines_link[l] - tx_start[l], window);
    end
    drain(3000, "bifurcation");

    // Transmit floors: the mesh serves a port's links in turn, and each link reads at least
    // one line every beats-per-line cycles
    for (int p = 0; p < 2; p++) begin
      open_links = 0;
      demand     = 0;
      for (int l = 0; l < 4; l++)
        if (regs.usable(l) && regs.port_of(l) == p) begin
          open_links++;
          demand += 250 * regs.width(l);
        end
      tx_port_want[p] = (demand < 1000) ? demand : 1000;
      for (int l = 0; l < 4; l++)
        if (regs.usable(l) && regs.port_of(l) == p) begin
          share      = 1000 / open_links;
          tx_want[l] = (250 * regs.width(l) < share) ? 250 * regs.width(l) : share;
        end
    end

    port_rate[0]    = 0;
    port_rate[1]    = 0;
    tx_port_rate[0] = 0;
    tx_port_rate[1] = 0;
    for (int l = 0; l < 4; l++) begin
      if (!regs.usable(l))
        continue;
      port_rate[regs.port_of(l)]    += rx_rate[l];
      tx_port_rate[regs.port_of(l)] += tx_rate[l];
      $display("bench: bifurcation %0d link %0d x%0d port %0d: receive %0d, transmit %0d lines per 1000 cycles",
               bifurcation, l, 4 * regs.width(l), regs.port_of(l), rx_rate[l], tx_rate[l]);
      if (rx_rate[l] < 225 * regs.width(l))
        model.fail($sformatf("link %0d receives %0d lines per 1000 cycles, below its share of %0d",
                             l, rx_rate[l], 250 * regs.width(l)));
      if (tx_rate[l] < (tx_want[l] * 9) / 10)
        model.fail($sformatf("link %0d transmits %0d lines per 1000 cycles, below its share of %0d",
                             l, tx_rate[l], tx_want[l]));
    end
    for (int p = 0; p < 2; p++) begin
      open_links = 0;
      for (int l = 0; l < 4; l++)
        if (regs.usable(l) && regs.port_of(l) == p)
          open_links++;
      if (open_links > 0 && port_rate[p] < 900)
        model.fail($sformatf("port %0d delivers %0d lines per 1000 cycles with every link saturated", p, port_rate[p]));
      if (open_links > 0 && tx_port_rate[p] < (tx_port_want[p] * 9) / 10)
        model.fail($sformatf("links of port %0d transmit %0d lines per 1000 cycles, below %0d", p, tx_port_rate[p],
                             tx_port_want[p]));
    end
  endtask

  task automatic test_bifurcation();
    rate_phase(stl_pkg::BIF_X8_X8, 4'b0100, 32'h6666_4444, stl_traffic::PROFILE_ONE_BEAT);
    rate_phase(stl_pkg::BIF_X8_X4X4, 4'b0000, 32'h7766_4444, stl_traffic::PROFILE_ONE_BEAT);
    rate_phase(stl_pkg::BIF_4X4, 4'b1100, 32'h7766_5544, stl_traffic::PROFILE_ONE_BEAT);

    // Random sizes over an uneven map
    configure(stl_pkg::BIF_4X4, 4'b0110, 32'h4756_6544);
    links_up(4'b1111);
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(1200);
    drain(3000, "bifurcation random");

    // Three links sharing port 1. Five-line TLPs leave the shares to the line grant alone.
    rate_phase(stl_pkg::BIF_X8_X4X4, 4'b1101, 32'h7766_4444, stl_traffic::PROFILE_LONG);

    // One bank per link at full rate both ways. Reads and writes then meet in the bank and writes
    // are staged. Each bank takes a turn.
    for (int b = 0; b < 4; b++) begin
      configure(stl_pkg::BIF_X8_X8, 4'b0100, (32'h4 << (4 * b)) | (32'h6 << (4 * b + 16)));
      links_up(4'b0101);
      rx_profile = stl_traffic::PROFILE_LONG;
      tx_profile = stl_traffic::PROFILE_LONG;
      wait_link(300);
      drain(3000, "one bank per link");
    end
  endtask

  // ORDERING
  task automatic test_ordering();
    for (int p = 0; p < 2; p++) begin
      mesh[p].pool_size        = 8;
      mesh[p].return_delay_min = 2;
      mesh[p].return_delay_max = 40;
      mesh[p].send_percent     = 40;
    end
    configure(stl_pkg::BIF_X8_X8, 4'b0000, 32'h6666_4444);
    links_up(4'b0101);
    feed_depth = 8;
    rx_profile = stl_traffic::PROFILE_ORDERING;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(2500);
    drain(6000, "ordering");

    configure(stl_pkg::BIF_X16, 4'b0001, 32'h4444_4444);
    links_up(4'b0001);
    rx_profile = stl_traffic::PROFILE_ORDERING;
    wait_link(1500);
    drain(6000, "ordering x16");
    $display("bench: %0d receive TLPs passed an older TLP of their link", model.rx_passes);
    if (model.rx_passes == 0)
      model.fail("no receive TLP passed an older one under credit starvation");

    // Every Type code on every link, both ways
    configure(stl_pkg::BIF_4X4, 4'b0110, 32'h7766_5544);
    links_up(4'b1111);
    for (int code = 0; code < 32; code++)
      for (int l = 0; l < 4; l++) begin
        link.rx_queue[l].push_back(traffic.typed(5'(code), 2'(l)));
        mesh[regs.port_of(l)].in_queue[l].push_back(traffic.typed(5'(code), 2'(l)));
      end
    drain(6000, "type codes");

    dequeue_turn();
  endtask

  // Port 1 holds links 1 and 2, and port 0 links 0 and 3. After link 1 has dequeued, the rotation
  // of port 1 gives link 2 the next turn. Dequeues of link 3 on port 0 in between must not move it.
  task automatic dequeue_turn();
    longint lines_before [4];
    int     returns_before;
    int     waited;
    for (int p = 0; p < 2; p++) begin
      mesh[p].return_delay_min = 1;
      mesh[p].return_delay_max = 1;
      mesh[p].send_percent     = 100;
    end
    mesh[0].pool_size = 16;
    mesh[1].pool_size = 2;
    configure(stl_pkg::BIF_4X4, 4'b0110, 32'h7766_5544);
    links_up(4'b1111);
    wait_pool(1, "dequeue turn");
    mesh[1].hold_returns = 1'b1;

    // Link 1 spends the two credits of port 1
    lines_before[1] = model.rx_lines_link[1];
    for (int n = 0; n < 2; n++)
      link.rx_queue[1].push_back(exact_tlp(stl_tlp::KIND_CPL, 0, 1'b0, 1));
    waited = 0;
    while (model.rx_lines_link[1] - lines_before[1] < 2) begin
      next_cycle();
      waited++;
      if (waited > 200)
        model.fail("dequeue turn: link 1 did not send its two completions");
    end

    // Link 3 dequeues back to back on port 0 while links 1 and 2 wait for a credit
    for (int n = 0; n < 12; n++)
      link.rx_queue[3].push_back(exact_tlp(stl_tlp::KIND_CPL, 0, 1'b0, 3));
    link.rx_queue[1].push_back(exact_tlp(stl_tlp::KIND_CPL, 0, 1'b0, 1));
    link.rx_queue[2].push_back(exact_tlp(stl_tlp::KIND_CPL, 0, 1'b0, 2));
    for (int l = 1; l < 4; l++)
      wait_accepted(l, 100, "dequeue turn");
    wait_link(20);
    for (int l = 0; l < 4; l++)
      lines_before[l] = model.rx_lines_link[l];

    // One credit for port 1
    returns_before = mesh[1].returns.size();
    mesh[1].hold_returns = 1'b0;
    next_cycle();
    mesh[1].hold_returns = 1'b1;
    if (mesh[1].returns.size() != returns_before - 1)
      model.fail("dequeue turn: port 1 did not get exactly one credit back");
    wait_link(20);
    if (model.rx_lines_link[2] - lines_before[2] != 1 || model.rx_lines_link[1] != lines_before[1])
      model.fail($sformatf("dequeue turn: on one credit link 1 sent %0d lines and link 2 %0d, expected link 2 alone",
                           model.rx_lines_link[1] - lines_before[1], model.rx_lines_link[2] - lines_before[2]));
    mesh[1].hold_returns = 1'b0;
    drain(1000, "dequeue turn");
  endtask

  // CREDITS
  task automatic test_credits();
    int     low_lines [2];
    int     delivered;
    longint lines_before;
    int     waited;
    int     stored;
    int     unused;
    int     blocked [2];
    stl_tlp relaxed;
    for (int p = 0; p < 2; p++) begin
      mesh[p].pool_size        = 8;
      mesh[p].return_delay_min = 2;
      mesh[p].return_delay_max = 12;
    end
    configure(stl_pkg::BIF_X8_X8, 4'b0100, 32'h6666_4444);
    links_up(4'b0101);

    // Both ports bursting long TLPs both ways into a slow link
    link.tx_ready_percent[0] = 30;
    link.tx_ready_percent[2] = 30;
    rx_profile   = stl_traffic::PROFILE_LONG;
    tx_profile   = stl_traffic::PROFILE_LONG;
    low_lines[0] = 1000;
    low_lines[1] = 1000;
    blocked[0]   = 0;
    blocked[1]   = 0;
    repeat (1200) begin
      next_cycle();
      if (model.held_lines[0][0] < low_lines[0])
        low_lines[0] = model.held_lines[0][0];
      if (model.held_lines[1][2] < low_lines[1])
        low_lines[1] = model.held_lines[1][2];
      for (int p = 0; p < 2; p++)
        if (mesh[p].in_tlp[2 * p] == null && mesh[p].in_queue[2 * p].size() != 0 && mesh[p].pick(2 * p) < 0)
          blocked[p]++;
    end
    link.tx_ready_percent[0] = 100;
    link.tx_ready_percent[2] = 100;
    drain(4000, "credit burst");
    $display("bench: credit burst: lowest line credits %0d and %0d, the mesh waited for credits %0d and %0d cycles",
             low_lines[0], low_lines[1], blocked[0], blocked[1]);
    if (blocked[0] == 0 || blocked[1] == 0)
      model.fail($sformatf("credit burst: inbound credits never held the mesh back (%0d and %0d cycles)", blocked[0],
                           blocked[1]));

    // Descriptor credits run out before line credits with one-line TLPs. The egress skid buffer
    // takes some TLPs off the descriptors first, so enough are queued to fill both. Every entry
    // then holds a one-line TLP or stands behind a credit that the mesh holds.
    link.tx_ready_percent[0] = 0;
    for (int n = 0; n < stl_pkg::DESC_ENTRIES + 4 * stl_pkg::EGRESS_DEPTH; n++)
      queue_tx(0, stl_traffic::PROFILE_ONE_LINE);
    wait_link(300);
    stored = 5 * stl_pkg::DESC_ENTRIES - model.held_lines[0][0];
    unused = model.held_desc[0][0][0] + model.held_desc[0][0][1] + model.held_desc[0][0][2];
    if (mesh[0].in_queue[0].size() == 0)
      model.fail("the stalled link took every queued TLP, so the descriptors never ran out");
    if (stored + unused != stl_pkg::DESC_ENTRIES)
      model.fail($sformatf("with the link stalled %0d TLPs are stored and the mesh holds %0d descriptor credits, expected %0d in all",
                           stored, unused, stl_pkg::DESC_ENTRIES));
    $display("bench: stalled link: %0d one-line TLPs stored, descriptor credits %0d %0d %0d unused, %0d TLPs wait in the mesh",
             stored, model.held_desc[0][0][0], model.held_desc[0][0][1], model.held_desc[0][0][2], mesh[0].in_queue[0].size());
    link.tx_ready_percent[0] = 100;
    drain(2000, "descriptor exhaustion");

    // The outbound pool is used to the last credit and no further
    mesh[0].hold_returns = 1'b1;
    waited = 0;
    while (model.out_view[0] != mesh[0].pool_size || mesh[0].returns.size() != 0) begin
      next_cycle();
      waited++;
      if (waited > 500)
        model.fail("outbound pool did not refill");
    end
    // Posted writes leave the completion reserve, which relaxed-order completions then take
    lines_before = model.rx_lines_link[0];
    for (int n = 0; n < 12; n++)
      link.rx_queue[0].push_back(exact_tlp(stl_tlp::KIND_MWR, 1, 1'b0, 0));
    wait_link(200);
    delivered = int'(model.rx_lines_link[0] - lines_before);
    if (delivered != mesh[0].pool_size - model.reserve)
      model.fail($sformatf("%0d posted lines delivered on a pool of %0d credits with a reserve of %0d", delivered,
                           mesh[0].pool_size, model.reserve));
    for (int n = 0; n < model.reserve; n++) begin
      relaxed = new();
      relaxed.set_kind(stl_tlp::KIND_CPL, 0, 1'b0, 1'b0);
      relaxed.ro = 1'b1;
      relaxed.id = 16'h0100;
      relaxed.fill(traffic_rng, traffic.next_serial, 2'd0);
      traffic.next_serial++;
      link.rx_queue[0].push_back(relaxed);
    end
    if (model.reserve > 0) begin
      wait_link(100);
      delivered = int'(model.rx_lines_link[0] - lines_before);
      if (delivered != mesh[0].pool_size)
        model.fail($sformatf("%0d lines delivered on a pool of %0d credits after relaxed-order completions", delivered,
                             mesh[0].pool_size));
    end
    mesh[0].hold_returns = 1'b0;
    drain(2000, "outbound exhaustion");

    // Init handshake while traffic runs
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(300);
    port_init(2'b11);
    wait_link(300);
    drain(3000, "init under traffic");

    // Link reset in a burst, then a remap with a link that has no bank
    rx_profile = stl_traffic::PROFILE_LONG;
    tx_profile = stl_traffic::PROFILE_LONG;
    wait_link(300);
    link_reset_pulse(3, 6);
    link.discard_inactive();
    mesh[0].discard_inactive();
    mesh[1].discard_inactive();
    link_release_with_access();
    wait_link(300);
    drain(3000, "after link reset");
    configure(stl_pkg::BIF_4X4, 4'b1010, 32'h6665_5444);
    links_up(4'b1111);
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(800);
    drain(3000, "remap");

    // Receive entries fill up while the outbound credits are held. The second pass finds an entry
    // that the first left reserved.
    for (int pass = 0; pass < 2; pass++) begin
      wait_pool(0, "receive entries");
      wait_pool(1, "receive entries");
      mesh[0].hold_returns = 1'b1;
      mesh[1].hold_returns = 1'b1;
      for (int l = 0; l < 4; l++)
        if (regs.usable(l))
          repeat (stl_pkg::DESC_ENTRIES + 12)
            queue_rx(l, stl_traffic::PROFILE_ONE_LINE);
      wait_link(300);
      for (int l = 0; l < 4; l++)
        if (regs.usable(l) && (model.rx_occupancy(l) + link.rx_credits(l) != stl_pkg::DESC_ENTRIES
                               || lnk_rx_ready[l] !== (link.rx_credits(l) > 0)))
          model.fail($sformatf("receive entries: link %0d holds %0d TLPs and its link layer %0d credits with ready %b, expected %0d in all",
                               l, model.rx_occupancy(l), link.rx_credits(l), lnk_rx_ready[l], stl_pkg::DESC_ENTRIES));
      mesh[0].hold_returns = 1'b0;
      mesh[1].hold_returns = 1'b0;
      drain(3000, "receive entries");
    end

    // Entries freed from a full pool
    full_pool_free(stl_tlp::KIND_CPLD, exact_tlp(stl_tlp::KIND_MRD, 1, 1'b0, 0), stl_tlp::KIND_MWR, "full pool, read freed");
    relaxed = new();
    relaxed.set_kind(stl_tlp::KIND_CPL, 0, 1'b0, 1'b0);
    relaxed.ro = 1'b1;
    relaxed.id = 16'h0100;
    relaxed.fill(traffic_rng, traffic.next_serial, 2'd0);
    traffic.next_serial++;
    full_pool_free(stl_tlp::KIND_MWR, relaxed, stl_tlp::KIND_MRD, "full pool, completion freed");
  endtask

  // Long TLPs of one class fill link 0 beside one entry of each other class. The mesh grants two
  // credits above the completion reserve, too few for a long TLP, and the freed TLP leaves on them.
  // When its entry is freed the pool is still full, so only the freed class may be granted. A
  // credit to another class is one entry too many, which shows once the link layer has spent its
  // credits on TLPs that cannot leave.
  task automatic full_pool_free(input int fill_kind, input stl_tlp freed, input int kept_kind, input string what);
    restart_links(4'b0001);
    mesh[0].pool_size = 2 + model.reserve;
    port_init(2'b01);
    wait_pool(0, what);
    mesh[0].hold_returns = 1'b1;
    for (int n = 0; n < stl_pkg::DESC_ENTRIES - 3; n++)
      link.rx_queue[0].push_back(exact_tlp(fill_kind, 64, 1'b0, 0));
    wait_accepted(0, 600, what);
    wait_link(40);
    if (model.rx_occupancy(0) != stl_pkg::DESC_ENTRIES - 3 || link.rx_credits(0) != 3)
      model.fail($sformatf("%s: link 0 holds %0d TLPs and credits %0d %0d %0d before the single entries, expected %0d and 1 1 1",
                           what, model.rx_occupancy(0), model.rx_held[0][0], model.rx_held[0][1], model.rx_held[0][2],
                           stl_pkg::DESC_ENTRIES - 3));

    link.rx_queue[0].push_back(freed);
    link.rx_queue[0].push_back(exact_tlp(kept_kind, 1, 1'b0, 0));
    wait_accepted(0, 100, what);
    wait_link(100);
    if (!rx_left(freed))
      model.fail($sformatf("%s: %s did not leave", what, freed.describe()));

    repeat (4)
      link.rx_queue[0].push_back(exact_tlp(kept_kind, 1, 1'b0, 0));
    wait_link(100);
    if (model.rx_occupancy(0) + link.rx_credits(0) > stl_pkg::DESC_ENTRIES)
      model.fail($sformatf("%s: link 0 holds %0d TLPs and its link layer credits %0d %0d %0d, more than %0d in all",
                           what, model.rx_occupancy(0), model.rx_held[0][0], model.rx_held[0][1], model.rx_held[0][2],
                           stl_pkg::DESC_ENTRIES));
    $display("bench: %s: link 0 holds %0d TLPs and credits %0d %0d %0d", what, model.rx_occupancy(0),
             model.rx_held[0][0], model.rx_held[0][1], model.rx_held[0][2]);

    mesh[0].hold_returns = 1'b0;
    mesh[0].pool_size    = 8;
    port_init(2'b01);
    drain(3000, what);
  endtask

  // ECC
  function automatic logic [31:0] inject(input logic [1:0] tx_mode, input logic [1:0] rx_mode, input logic [7:0] banks);
    return {20'd0, tx_mode, rx_mode, banks};
  endfunction

  task automatic ecc_phase(input logic [31:0] setting, input int rx, input int tx, input int cycles, input string what);
    reg_write(regs.ADDR_ECC_INJECT, setting);
    clear_counters();
    rx_profile = rx;
    tx_profile = tx;
    wait_link(cycles);
    drain(3000, what);
    check_counters();
  endtask

  task automatic expect_events(input bit transmit, input bit uncorrected, input string what);
    int low;
    int high;
    model.count_range(transmit, uncorrected, low, high);
    if (high == 0)
      model.fail($sformatf("%s: no %s %s line was seen", what, uncorrected ? "uncorrectable" : "corrected",
                           transmit ? "transmit" : "receive"));
  endtask

  // One-beat reads on link 0 (port 0) and link 3 (port 1), taken at one edge, are read from two
  // banks in one cycle. Every receive line is uncorrectable, so the count must rise by exactly two.
  task automatic same_cycle_errors();
    stl_tlp first;
    stl_tlp second;
    int     delivered_before;
    int     waited;
    reg_write(regs.ADDR_ECC_INJECT, inject(2'd0, 2'd2, 8'hFF));
    clear_counters();
    if (revision_b0) begin
      reg_write(regs.ADDR_STATUS, 32'h0000_0100);
      reg_expect(regs.ADDR_STATUS, 32'd0, 32'h0000_0100);
    end
    first  = exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, 0);
    second = exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, 3);
    delivered_before = model.rx_delivered;
    link.rx_queue[0].push_back(first);
    link.rx_queue[3].push_back(second);
    waited = 0;
    while (model.rx_delivered != delivered_before + 2) begin
      next_cycle();
      waited++;
      if (waited > 200)
        model.fail("two banks in one cycle: the two reads were not delivered");
    end
    if (first.last_edge != second.last_edge || model.rx_eop_edge[0] != model.rx_eop_edge[3])
      model.fail($sformatf("two banks in one cycle: taken at edges %0d and %0d, delivered at %0d and %0d, so not in one cycle",
                           first.last_edge, second.last_edge, model.rx_eop_edge[0], model.rx_eop_edge[3]));
    wait_fabric(24);
    reg_expect(regs.ADDR_RX_UNCORR, 32'd2, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_RX_CORR, 32'd0, 32'hFFFF_FFFF);
    if (revision_b0) begin
      reg_expect(regs.ADDR_STATUS, 32'h0000_0100, 32'h0000_0100);
      reg_write(regs.ADDR_STATUS, 32'h0000_0100);
    end
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    $display("bench: two uncorrectable receive lines in one cycle at edge %0d counted as 2", model.rx_eop_edge[0]);
  endtask

  // A two-line write right behind an oversize transmit TLP on an idle link must leave without
  // nullify. It is selected as its last line arrives, and may take the entry that the oversize
  // TLP has just left.
  task automatic write_after_oversize();
    for (int l = 0; l < 4; l++)
      if (regs.usable(l)) begin
        queue_tx(l, stl_traffic::PROFILE_OVERSIZE);
        drain(1000, "oversize before a write");
        mesh[regs.port_of(l)].in_queue[l].push_back(exact_tlp(stl_tlp::KIND_MWR, 16, 1'b0, l));
        drain(1000, "write after an oversize TLP");
      end
    check_counters();
  endtask

  // STORED ERRORS
  // The injection register reaches only data bits 0 and 1, so the rest of the code is reached by
  // bits that the SRAM models of every bank flip as a word is written. A case holds one set of
  // flips in both directions and sends one full line to each of the eight banks each way.
  function automatic stl_sram_fault::word_t data_flip(input int half, input int index);
    stl_sram_fault::word_t flips;
    flips = '0;
    flips[stl_sram_fault::HALF_BITS * half + index] = 1'b1;
    return flips;
  endfunction

  // Hamming bits 0 to 8, the overall parity as 9
  function automatic stl_sram_fault::word_t check_flip(input int half, input int index);
    stl_sram_fault::word_t flips;
    flips = '0;
    flips[stl_sram_fault::LINE_BITS + stl_sram_fault::CHECK_BITS * half + index] = 1'b1;
    return flips;
  endfunction

  function automatic stl_sram_fault::word_t poison_flip();
    stl_sram_fault::word_t flips;
    flips = '0;
    flips[stl_sram_fault::POISON_BIT] = 1'b1;
    return flips;
  endfunction

  // Writes of 48 bytes behind a four-DW header fill a line, so every bit of it is checked
  task automatic full_lines(input int count);
    for (int n = 0; n < count; n++) begin
      link.rx_queue[0].push_back(exact_tlp(stl_tlp::KIND_MWR, 12, 1'b1, 0));
      mesh[regs.port_of(0)].in_queue[0].push_back(exact_tlp(stl_tlp::KIND_MWR, 12, 1'b1, 0));
    end
  endtask

  task automatic stored_case(input stl_sram_fault::word_t flips, input string what);
    stl_sram_fault::fixed[0] = flips;
    stl_sram_fault::fixed[1] = flips;
    clear_counters();
    full_lines(8);
    drain(2000, what);
    check_counters();
    if (stl_sram_fault::line_outcome(0) != 0) begin
      expect_events(1'b0, stl_sram_fault::line_outcome(0) == 2, what);
      expect_events(1'b1, stl_sram_fault::line_outcome(1) == 2, what);
    end
    stl_sram_fault::clear();
  endtask

  task automatic stored_errors();
    stl_sram_fault::word_t hamming;
    int                    cases;
    configure(stl_pkg::BIF_X16, 4'b0000, 32'h4444_4444);
    links_up(4'b0001);
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    hamming = '0;
    for (int k = 0; k < stl_sram_fault::CHECK_BITS - 1; k++)
      hamming |= check_flip(0, k);

    // Every single-error position of both halves in every bank. Each half's walk takes one line
    // per position, and the eight banks share the link's lines in turn.
    stl_sram_fault::walk[0] = 2'b11;
    stl_sram_fault::walk[1] = 2'b11;
    clear_counters();
    full_lines(8 * stl_sram_fault::HALF_POSITIONS);
    drain(12000, "stored single errors, walked");
    check_counters();
    reg_expect(regs.ADDR_RX_CORR, 32'(8 * stl_sram_fault::HALF_POSITIONS), 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_TX_CORR, 32'(8 * stl_sram_fault::HALF_POSITIONS), 32'hFFFF_FFFF);
    stl_sram_fault::clear();

    // One half alone
    cases = 0;
    for (int h = 0; h < 2; h++) begin
      // Single errors at the last data position, the first and last Hamming bits and the parity
      stored_case(data_flip(h, 255), "stored single error at position 265");
      stored_case(check_flip(h, 0), "stored single error in Hamming bit 0");
      stored_case(check_flip(h, 8), "stored single error in Hamming bit 8");
      stored_case(check_flip(h, 9), "stored single error in the parity bit");

      // Double errors of every kind of pair
      stored_case(data_flip(h, 254) | data_flip(h, 255), "stored double error in data bits 254 and 255");
      stored_case(data_flip(h, 0) | check_flip(h, 0), "stored double error in data and Hamming bits");
      stored_case(check_flip(h, 3) | check_flip(h, 7), "stored double error in Hamming bits 3 and 7");
      stored_case(data_flip(h, 200) | check_flip(h, 9), "stored double error in data and parity bits");
      stored_case(check_flip(h, 8) | check_flip(h, 9), "stored double error in Hamming and parity bits");

      // Odd errors whose syndrome lies past the last position, at 266 and 511
      stored_case(check_flip(h, 8) | check_flip(h, 3) | check_flip(h, 1), "stored errors with syndrome 266");
      stored_case(hamming << (stl_sram_fault::CHECK_BITS * h), "stored errors with syndrome 511");
      cases += 11;
    end

    // Both halves, and the poison bit
    stored_case(data_flip(0, 17) | data_flip(0, 130) | check_flip(1, 5), "stored double error low, single high");
    stored_case(check_flip(0, 2) | data_flip(1, 31) | data_flip(1, 240), "stored single error low, double high");
    stored_case(data_flip(0, 64) | data_flip(1, 191), "stored single errors in both halves");
    stored_case(poison_flip(), "stored poison bit");
    stored_case(poison_flip() | data_flip(0, 99), "stored poison bit and single error");
    cases += 5;
    $display("bench: stored errors: %0d positions walked in both halves of every bank both ways, then %0d cases",
             stl_sram_fault::HALF_POSITIONS, cases);
  endtask

  task automatic test_ecc();
    logic [31:0] data;
    configure(stl_pkg::BIF_X8_X4X4, 4'b1100, 32'h7766_4444);
    links_up(4'b1101);
    same_cycle_errors();

    // Link 0 receive corrected, transmit uncorrectable
    ecc_phase(inject(2'd2, 2'd1, 8'h0F), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 500, "ecc link 0");
    expect_events(1'b0, 1'b0, "ecc link 0");
    expect_events(1'b1, 1'b1, "ecc link 0");
    if (revision_b0)
      reg_expect(regs.ADDR_STATUS, 32'd0, 32'h0000_0100);

    // One of the two banks of link 3, so every other line
    ecc_phase(inject(2'd1, 2'd2, 8'h40), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 500, "ecc bank 6");
    expect_events(1'b0, 1'b1, "ecc bank 6");
    expect_events(1'b1, 1'b0, "ecc bank 6");
    if (revision_b0) begin
      reg_expect(regs.ADDR_STATUS, 32'h0000_0100, 32'h0000_0100);
      reg_write(regs.ADDR_STATUS, 32'h0000_0100);
      reg_expect(regs.ADDR_STATUS, 32'd0, 32'h0000_0100);
    end

    // Back-to-back uncorrectable lines, one per cycle on link 0
    ecc_phase(inject(2'd2, 2'd2, 8'h0F), stl_traffic::PROFILE_ONE_BEAT, stl_traffic::PROFILE_ONE_LINE, 400, "ecc back to back");
    expect_events(1'b0, 1'b1, "ecc back to back");

    // Oversize TLPs both ways among ordinary ones
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    clear_counters();
    for (int n = 0; n < 3; n++)
      for (int l = 0; l < 4; l++)
        if (regs.usable(l)) begin
          queue_rx(l, stl_traffic::PROFILE_OVERSIZE);
          queue_rx(l, stl_traffic::PROFILE_ONE_LINE);
          queue_tx(l, stl_traffic::PROFILE_OVERSIZE);
          queue_tx(l, stl_traffic::PROFILE_ONE_LINE);
        end
    drain(3000, "oversize");
    check_counters();

    write_after_oversize();

    // Mode 3 injects nothing
    ecc_phase(inject(2'd3, 2'd3, 8'hFF), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 300, "ecc mode 3");

    // Single errors on every bank both ways. Injecting the banks of one port at a time keeps the
    // errors at one line per cycle, where the counts are exact.
    for (int p = 0; p < 2; p++) begin
      ecc_phase(inject(2'd1, 2'd1, p ? 8'hF0 : 8'h0F), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 300,
                "ecc single");
      expect_events(1'b0, 1'b0, "ecc single");
      expect_events(1'b1, 1'b0, "ecc single");
    end

    // One bank of each link. Most five-line TLPs then have an uncorrectable line before the last.
    ecc_phase(inject(2'd2, 2'd0, 8'h51), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_LONG, 400, "ecc early line");
    expect_events(1'b1, 1'b1, "ecc early line");

    // Split bank sets, where each rotation wraps past other links' banks. The second map moves
    // every link to the other port and keeps the sets.
    configure(stl_pkg::BIF_4X4, 4'b0100, 32'h5747_6564);
    links_up(4'b1111);
    ecc_phase(inject(2'd2, 2'd2, 8'h17), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 600, "ecc split sets");
    expect_events(1'b0, 1'b1, "ecc split sets");
    configure(stl_pkg::BIF_4X4, 4'b1011, 32'h5747_6564);
    links_up(4'b1111);
    ecc_phase(inject(2'd2, 2'd2, 8'h17), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 600, "ecc ports swapped");
    expect_events(1'b1, 1'b1, "ecc ports swapped");
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);

    // Link 1 exists only in four x4
    write_after_oversize();

    stored_errors();
  endtask

  // RESETS
  // A link reset in mid-traffic with every receive line corrected. The count takes the lines that
  // left well before the reset, and at most those still in the read pipeline beyond what was seen.
  task automatic reset_counted();
    longint      lines_base;
    longint      lines_early;
    longint      lines_late;
    logic [31:0] data;
    reg_write(regs.ADDR_ECC_INJECT, inject(2'd0, 2'd1, 8'hFF));
    clear_counters();
    lines_base = model.rx_lines_total;
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(300);
    mesh[0].paused = 1'b1;
    mesh[1].paused = 1'b1;
    while (mesh[0].started() || mesh[1].started())
      next_cycle();
    lines_early = model.rx_lines_total;
    wait_link(12);
    lines_late = model.rx_lines_total;
    link_reset_pulse(0, 3);
    wait_fabric(24);
    reg_read(regs.ADDR_RX_CORR, data);
    if (longint'(data) < lines_early - lines_base || longint'(data) > lines_late - lines_base + 14)
      model.fail($sformatf("RX_CORR_COUNT reads %0d across a link reset, expected %0d to %0d", data,
                           lines_early - lines_base, lines_late - lines_base + 14));
    $display("bench: link reset: RX_CORR_COUNT %0d for %0d to %0d corrected lines", data, lines_early - lines_base,
             lines_late - lines_base);
    for (int k = 1; k < 4; k++)
      reg_expect(regs.ADDR_RX_CORR + 12'(4 * k), 32'd0, 32'hFFFF_FFFF);
    status_expect();
    link.discard_inactive();
    mesh[0].discard_inactive();
    mesh[1].discard_inactive();
    link_release_with_access();
    wait_link(300);
    drain(3000, "after the counted link reset");
    wait_fabric(8);
    status_expect();
    reg_expect(regs.ADDR_RX_CORR, data, 32'hFFFF_FFFF);
  endtask

  // LINK RESET PULSES
  // A link-domain access whose address phase ends while rst_link_n is low answers ERROR and
  // changes nothing, and one that ends release_served_ns() or more after the release is served.
  // Either outcome is allowed in between. The bound follows the link domain's release at
  // LINK_RELEASE_EDGES.
  localparam real LINK_RESET_MIN_NS   = 4.0;
  localparam real FABRIC_RESET_MIN_NS = 5.0;

  function automatic real release_served_ns();
    return real'(LINK_RELEASE_EDGES + 1) * link_period + FABRIC_PERIOD + 0.25;
  endfunction

  function automatic real link_phase(input realtime at);
    real since;
    since = at - link_edge_time;
    return since - link_period * $floor(since / link_period);
  endfunction

  // One link reset pulse and one access to ECC_INJECT, whose address phase ends lead ns after the
  // release (inside the pulse if negative) at a fabric edge in the given quarter of the link
  // cycle. ECC_INJECT holds another value before the pulse and is read back afterwards.
  task automatic link_pulse_access(input real pulse, input real lead, input int quarter, input bit write,
                                   input logic [31:0] value, input logic [31:0] previous, output int faults);
    logic [31:0] data;
    logic [31:0] after;
    int          result;
    int          check_result;
    int          waits;
    realtime     address_end;
    realtime     released;
    realtime     asserted;
    bit          must_refuse;
    bit          must_serve;
    string       fault;
    int          init_before0;
    int          init_before1;

    faults = 0;
    fault  = "";
    reg_write(regs.ADDR_ECC_INJECT, previous);
    init_before0 = mesh[0].init_count;
    init_before1 = mesh[1].init_count;

    // address phase at the chosen phase of the link clock, with room for the pulse before it
    @(posedge clk_fabric);
    address_end = $realtime + FABRIC_PERIOD;
    while (address_end - lead - pulse < $realtime + 1.0
           || link_phase(address_end) < 0.25 * quarter * link_period
           || link_phase(address_end) >= 0.25 * (quarter + 1) * link_period)
      address_end += FABRIC_PERIOD;
    released = address_end - lead;
    asserted = released - pulse;

    fork
      begin
        #(asserted - $realtime);
        link_reset_assert();
        #(released - $realtime);
        rst_link_n = 1'b1;
      end
      begin
        #(address_end - FABRIC_PERIOD + DRIVE_DELAY - $realtime);
        ahb_access_now(regs.ADDR_ECC_INJECT, write, value, 3'd2, data, result, waits);
      end
    join

    must_refuse = address_end < released;
    must_serve  = address_end >= released + release_served_ns();
    if (result == 2)
      fault = "cut by a fabric reset";
    else if (must_refuse && result == 0)
      fault = "answered OKAY during the reset";
    else if (must_serve && result == 1)
      fault = "answered ERROR";
    else if (!write && result == 0 && data !== 32'd0)
      fault = $sformatf("read %h in place of the reset value", data);

    // what the write left behind
    while ($realtime < released + release_served_ns())
      @(posedge clk_fabric);
    after = (write && result == 0) ? (value & regs.field_mask(regs.ADDR_ECC_INJECT)) : 32'd0;
    ahb_access(regs.ADDR_ECC_INJECT, 1'b0, 32'd0, 3'd2, data, check_result, waits);
    if (fault == "" && (check_result != 0 || data !== after))
      fault = $sformatf("answered %s and left ECC_INJECT at %h", (result == 0) ? "OKAY" : "ERROR", data);
    if (write && result == 0)
      regs.apply(regs.ADDR_ECC_INJECT, value);

    if (fault != "") begin
      $display("bench: link reset of %.2f ns released %.2f ns into a link cycle, %s ending %.2f ns after the release: %s",
               pulse, link_phase(released), write ? "write" : "read", lead, fault);
      faults = 1;
    end
    wait_init_both(init_before0, init_before1, "link reset pulse");
  endtask

  // A write to ECC_INJECT, one more before it if asked, then a link reset and a fabric reset that
  // starts offset ns after the link reset's release. ECC_INJECT must read its reset value after
  // both.
  task automatic fabric_reset_near_release(input real offset, input bit extra_write, input logic [31:0] value,
                                           output int faults);
    logic [31:0] data;
    int          result;
    int          waits;
    realtime     released;
    int          init_before0;
    int          init_before1;

    faults = 0;
    if (extra_write)
      reg_write(regs.ADDR_ECC_INJECT, value ^ 32'h0000_00F0);
    reg_write(regs.ADDR_ECC_INJECT, value);
    init_before0 = mesh[0].init_count;
    init_before1 = mesh[1].init_count;

    @(posedge clk_fabric);
    #0.43;
    released = $realtime + 10.0;
    fork
      begin
        link_reset_assert();
        #(released - $realtime);
        rst_link_n = 1'b1;
      end
      begin
        #(released + offset - $realtime);
        rst_fabric_n = 1'b0;
        #(FABRIC_RESET_MIN_NS);
        rst_fabric_n = 1'b1;
      end
    join
    model.clear_counts();
    model.counts_known = 1'b0;

    wait_fabric(20);
    ahb_access(regs.ADDR_ECC_INJECT, 1'b0, 32'd0, 3'd2, data, result, waits);
    if (result != 0 || data !== 32'd0) begin
      $display("bench: fabric reset %.2f ns after the link reset's release, %0d writes before: ECC_INJECT answered %s with %h",
               offset, extra_write ? 2 : 1, (result == 0) ? "OKAY" : "ERROR", data);
      faults = 1;
    end
    wait_init_both(init_before0, init_before1, "fabric reset near the link release");
  endtask

  // Accesses across the release of a long pulse and during the shortest pulses allowed, then
  // fabric resets around the release
  task automatic link_pulse_sweep();
    int  faults;
    int  release_faults;
    int  release_cases;
    int  pulse_faults;
    int  pulse_cases;
    int  overlap_faults;
    int  overlap_cases;
    real pulse;
    real lead;
    real offset;
    int  step;

    links_down(lnk_up);
    wait_link(20);

    release_faults = 0;
    release_cases  = 0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      step = 0;
      for (lead = -3.05; lead < release_served_ns() + 1.3; lead += 0.3) begin
        link_pulse_access(10.0, lead, quarter, step % 3 != 2, 32'h0000_0A00 | 32'(step), 32'h0000_0500 | 32'(step),
                          faults);
        release_faults += faults;
        release_cases++;
        step++;
      end
    end
    $display("bench: link reset release: %0d of %0d accesses broke the rules", release_faults, release_cases);

    pulse_faults = 0;
    pulse_cases  = 0;
    for (int widen = 0; widen < 3; widen++) begin
      pulse = LINK_RESET_MIN_NS + 0.45 * widen;
      for (int quarter = 0; quarter < 4; quarter++) begin
        step = 0;
        for (lead = 0.05 - pulse; lead < 0.4; lead += 0.4) begin
          link_pulse_access(pulse, lead, quarter, step % 3 != 1, 32'h0000_0C00 | 32'(step), 32'h0000_0300 | 32'(step),
                            faults);
          pulse_faults += faults;
          pulse_cases++;
          step++;
        end
      end
    end
    $display("bench: shortest link reset pulses: %0d of %0d accesses broke the rules", pulse_faults, pulse_cases);

    overlap_faults = 0;
    overlap_cases  = 0;
    for (offset = -2.05; offset < 9.0; offset += 0.35) begin
      for (int writes = 0; writes < 2; writes++) begin
        fabric_reset_near_release(offset, writes[0], 32'h0000_0600 | 32'(overlap_cases), faults);
        overlap_faults += faults;
        overlap_cases++;
      end
    end
    $display("bench: fabric reset near the link release: %0d of %0d cases changed ECC_INJECT", overlap_faults, overlap_cases);

    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    if (release_faults != 0 || pulse_faults != 0 || overlap_faults != 0)
      model.fail($sformatf("%0d accesses around the link reset's release and %0d during the shortest pulses broke its rules, %0d fabric resets near the release changed ECC_INJECT",
                           release_faults, pulse_faults, overlap_faults));
  endtask

  // FABRIC RESET UNDER A RUNNING MASTER
  // The master and the rest of the bus keep running through a fabric reset of the block alone.
  // An address phase with HSEL, HREADY and HTRANS[1] high starts a transfer even while the block
  // is in reset, and its data phase must end in a two-cycle ERROR, or in OKAY with the transfer
  // carried out.
  localparam logic [31:0] BUS_PREVIOUS = 32'h0000_0001;

  // Drives the address phase at once. Result 0 OKAY, 1 ERROR.
  task automatic bus_access(input logic [11:0] address, input bit write, input logic [31:0] value,
                            output logic [31:0] data, output int result, output realtime address_end);
    int waits;
    bit error_first;
    data       = 32'd0;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
      if (waits > 400)
        model.fail($sformatf("AHB address phase to %h never ended on the shared bus", address));
    end while (ahb_hready !== 1'b1);
    address_end = $realtime;
    #(DRIVE_DELAY);
    ahb_htrans = 2'b00;
    ahb_hsel   = 1'b0;
    ahb_hwdata = write ? value : 32'hDEAD_BEEF;

    error_first = 1'b0;
    waits       = 0;
    forever begin
      @(posedge clk_fabric);
      if (ahb_hready === 1'b1)
        break;
      if (error_first)
        model.fail($sformatf("AHB ERROR response to %h is not two cycles", address));
      error_first = (ahb_hresp === 1'b1);
      waits++;
      if (waits > 400)
        model.fail($sformatf("AHB data phase to %h never ended on the shared bus", address));
    end
    if (ahb_hresp === 1'b1 && !error_first)
      model.fail($sformatf("AHB ERROR to %h without its first cycle", address));
    if (ahb_hresp !== 1'b1 && error_first)
      model.fail($sformatf("AHB ERROR to %h ended OKAY after its first cycle", address));
    result = int'(ahb_hresp === 1'b1);
    if (result == 0)
      data = ahb_hrdata;
  endtask

  // One transfer whose address phase ends at a fabric edge, and rst_fabric_n low for pulse ns
  // from cycles fabric cycles and phase ns after that edge. ECC_INJECT holds BUS_PREVIOUS before
  // and is read back after the reset.
  task automatic bus_reset_case(input logic [11:0] address, input bit write, input logic [31:0] value,
                                input int cycles, input real phase, input real pulse, output string fault);
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] expected;
    int          result;
    int          check;
    realtime     address_end;
    realtime     planned;
    realtime     fall;

    fault = "";
    bus_access(regs.ADDR_ECC_INJECT, 1'b1, BUS_PREVIOUS, data, result, address_end);
    if (result != 0)
      model.fail("ECC_INJECT write on the shared bus answered ERROR outside a reset");
    regs.apply(regs.ADDR_ECC_INJECT, BUS_PREVIOUS);
    expected = (address == regs.ADDR_ID) ? regs.ID_VALUE : regs.ecc_inject;

    @(posedge clk_fabric);
    planned = $realtime + FABRIC_PERIOD * real'((cycles < 0) ? 1 - cycles : 1);
    fall    = planned + FABRIC_PERIOD * real'(cycles) + phase;
    fork
      begin
        #(fall - $realtime);
        rst_fabric_n = 1'b0;
        #(pulse);
        rst_fabric_n = 1'b1;
      end
      begin
        #(planned - FABRIC_PERIOD + DRIVE_DELAY - $realtime);
        bus_access(address, write, value, data, result, address_end);
      end
    join
    model.clear_counts();
    model.counts_known = 1'b0;
    if (address_end < planned - 0.01 || address_end > planned + 0.01)
      model.fail($sformatf("the address phase to %h ended at %.3f ns, planned at %.3f ns", address, address_end, planned));

    // what the transfer left behind
    wait_fabric(4);
    bus_access(regs.ADDR_ECC_INJECT, 1'b0, 32'd0, after, check, address_end);
    if (check != 0)
      fault = "ECC_INJECT read back afterwards answered ERROR";
    else if (!write && result == 0 && data !== expected)
      fault = $sformatf("answered OKAY with %h, expected %h", data, expected);
    else if (write && result == 0 && after !== (value & regs.field_mask(regs.ADDR_ECC_INJECT)))
      fault = $sformatf("answered OKAY, and ECC_INJECT reads %h afterwards", after);
    else if (write && result == 1 && after !== BUS_PREVIOUS)
      fault = $sformatf("answered ERROR, and ECC_INJECT reads %h afterwards", after);
    else if (!write && after !== BUS_PREVIOUS)
      fault = $sformatf("answered %s, and ECC_INJECT reads %h afterwards", (result == 0) ? "OKAY" : "ERROR", after);
    if (check == 0)
      regs.apply(regs.ADDR_ECC_INJECT, after);
  endtask

  // Reads of ID, reads and writes of ECC_INJECT, with rst_fabric_n falling from ten fabric cycles
  // before the end of the address phase, where the access follows the release, to nine after it,
  // where a link-domain access has been answered. Each cycle is taken at four phases.
  task automatic fabric_reset_bus();
    string       fault;
    string       kinds [3];
    int          faults [3];
    int          cases [3];
    real         pulses [4];
    real         phase;
    real         pulse;
    logic [11:0] address;
    bit          write;
    logic [31:0] value;

    kinds[0]  = "ID read";
    kinds[1]  = "ECC_INJECT read";
    kinds[2]  = "ECC_INJECT write";
    pulses[0] = FABRIC_RESET_MIN_NS;
    pulses[1] = 5.9;
    pulses[2] = 6.8;
    pulses[3] = 7.6;
    ahb_shared = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      faults[kind] = 0;
      cases[kind]  = 0;
      address = (kind == 0) ? regs.ADDR_ID : regs.ADDR_ECC_INJECT;
      write   = (kind == 2);
      for (int cycles = -10; cycles <= ((kind == 0) ? 0 : 9); cycles++)
        for (int quarter = 0; quarter < 4; quarter++) begin
          phase = 0.163 + 0.3 * quarter;
          pulse = pulses[cases[kind] % 4];
          value = 32'h0000_0F00 | 32'(cases[kind] % 256);
          bus_reset_case(address, write, value, cycles, phase, pulse, fault);
          if (fault != "") begin
            $display("bench: fabric reset of %.2f ns falling %.3f ns from the end of the address phase of an %s: %s",
                     pulse, FABRIC_PERIOD * real'(cycles) + phase, kinds[kind], fault);
            faults[kind]++;
          end
          cases[kind]++;
        end
      $display("bench: fabric reset under a running master: %0d of %0d %ss broke the rules", faults[kind], cases[kind],
               kinds[kind]);
    end
    ahb_shared = 1'b0;
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    if (faults[0] + faults[1] + faults[2] != 0)
      model.fail($sformatf("%0d ID reads, %0d ECC_INJECT reads and %0d ECC_INJECT writes met by a fabric reset broke the AHB-Lite rules",
                           faults[0], faults[1], faults[2]));
  endtask

  // OVERLAPPING RESETS UNDER A RUNNING MASTER
  // Another slave's data phase holds hready low from before the link reset until edge k, counted
  // from the first fabric edge after rst_fabric_n rises, and the master's read of ID waits behind
  // it. rst_link_n falls, rst_fabric_n falls 3 ns later, rst_link_n rises link_low ns after that
  // and rst_fabric_n fabric_lag ns after that. The read's address phase ends at edge k. Up to
  // edge 2, where the synchronizer releases, it ends in the reset and is answered ERROR; from
  // edge 3 on it is served.
  task automatic overlap_reset_case(input int k, input real link_low, input real fabric_lag, output string fault);
    logic [31:0] data;
    int          result;
    int          init_before0;
    int          init_before1;
    realtime     address_end;
    realtime     edge_k;
    realtime     rise;
    real         phase;

    fault = "";
    init_before0 = mesh[0].init_count;
    init_before1 = mesh[1].init_count;

    // the other slave's address phase ends at the next edge, where no data phase holds hready
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    ahb_hsel       = 1'b0;
    ahb_htrans     = 2'b10;
    ahb_haddr      = 12'h000;
    ahb_other_sel  = 1'b1;
    ahb_other_wait = 1'b1;
    @(posedge clk_fabric);
    if (ahb_hready !== 1'b1)
      model.fail("the other slave's address phase did not end");
    #(DRIVE_DELAY);
    ahb_other_sel = 1'b0;
    ahb_htrans    = 2'b00;

    fork
      begin
        #0.27;
        link_reset_assert();
        #3.0;
        rst_fabric_n = 1'b0;
        #(link_low);
        rst_link_n = 1'b1;
        // rst_fabric_n rises between two fabric edges, 0.2 ns or more from either
        rise  = $realtime + fabric_lag;
        phase = (rise - fabric_edge_time) - FABRIC_PERIOD * $floor((rise - fabric_edge_time) / FABRIC_PERIOD);
        if (phase < 0.2)
          rise += 0.2 - phase;
        else if (phase > FABRIC_PERIOD - 0.2)
          rise += FABRIC_PERIOD + 0.2 - phase;
        #(rise - $realtime);
        rst_fabric_n = 1'b1;
        if (k > 1) begin
          repeat (k - 1) @(posedge clk_fabric);
          #(DRIVE_DELAY);
        end
        ahb_other_wait = 1'b0;
        @(posedge clk_fabric);
        edge_k = $realtime;
      end
      begin
        #(DRIVE_DELAY);
        bus_access(regs.ADDR_ID, 1'b0, 32'd0, data, result, address_end);
      end
    join
    model.clear_counts();
    model.counts_known = 1'b0;

    if (address_end < edge_k - 0.01 || address_end > edge_k + 0.01)
      fault = $sformatf("the address phase ended at %.3f ns, edge %0d is at %.3f ns", address_end, k, edge_k);
    else if (k <= 2 && result != 1)
      fault = $sformatf("answered OKAY with %h, its address phase ended in the reset", data);
    else if (k > 2 && result != 0)
      fault = "answered ERROR";
    else if (k > 2 && data !== regs.ID_VALUE)
      fault = $sformatf("answered OKAY with %h", data);
    wait_init_both(init_before0, init_before1, "overlapping resets");
  endtask

  task automatic overlap_reset_bus();
    string fault;
    int    faults;
    int    cases;
    real   lags [4];

    lags[0] = 0.0;
    lags[1] = 0.9;
    lags[2] = 1.7;
    lags[3] = 2.5;
    faults = 0;
    cases  = 0;
    ahb_shared = 1'b1;
    links_up(4'b0001);
    for (int k = 1; k <= 6; k++)
      for (int low = 0; low < 3; low++)
        for (int lag = 0; lag < 4; lag++) begin
          overlap_reset_case(k, 5.0 + 1.0 * low, lags[lag], fault);
          if (fault != "") begin
            $display("bench: overlapping resets, link low %.1f ns under the fabric reset, fabric rise %.1f ns later, ID read ending at edge %0d: %s",
                     5.0 + 1.0 * low, lags[lag], k, fault);
            faults++;
          end
          cases++;
        end
    links_down(4'b0001);
    ahb_shared = 1'b0;
    $display("bench: overlapping resets under a running master: %0d of %0d ID reads broke the rules", faults, cases);
    if (faults != 0)
      model.fail($sformatf("%0d of %0d ID reads behind another slave's data phase across overlapping resets broke the rules",
                           faults, cases));
  endtask

  task automatic test_resets();
    logic [31:0] saved [4];
    logic [31:0] data;
    int          result;
    int          waits;
    longint      lines_at_assert;
    longint      lines_settled;

    // Counts that the link reset must leave alone
    configure(stl_pkg::BIF_X16, 4'b0000, 32'h4444_4444);
    links_up(4'b0001);
    ecc_phase(inject(2'd1, 2'd2, 8'h03), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 300, "reset counts");
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    for (int k = 0; k < 4; k++)
      reg_read(regs.ADDR_RX_CORR + 12'(4 * k), saved[k]);
    if (revision_b0) begin
      reg_expect(regs.ADDR_STATUS, 32'h0000_0100, 32'h0000_0100);
      reg_write(regs.ADDR_STATUS, 32'h0000_0100);
    end

    // Link reset alone in mid-traffic
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(300);
    link_reset_pulse(3, 2);
    reg_expect(regs.ADDR_ID, regs.ID_VALUE, 32'hFFFF_FFFF);
    wait_fabric(6);
    status_expect();
    reg_read(regs.ADDR_LINK_CONFIG, data);
    for (int k = 0; k < 4; k++)
      reg_expect(regs.ADDR_RX_CORR + 12'(4 * k), saved[k], 32'hFFFF_FFFF);
    link_release_with_access();
    wait_link(400);
    if (link.first_pick_edge[0] < 0)
      model.fail("no receive TLP started after the link reset in mid-traffic");
    first_receive_check("link reset in mid-traffic");
    drain(3000, "after link reset");
    wait_fabric(8);
    status_expect();
    for (int k = 0; k < 4; k++)
      reg_expect(regs.ADDR_RX_CORR + 12'(4 * k), saved[k], 32'hFFFF_FFFF);
    reset_counted();

    // Fabric reset alone in mid-traffic, with a link-domain write pending. Every receive line of
    // link 0 is corrected throughout, and the write keeps that setting.
    configure(stl_pkg::BIF_X8_X8, 4'b0100, 32'h6666_4444);
    links_up(4'b0101);
    reg_write(regs.ADDR_ECC_INJECT, inject(2'd0, 2'd1, 8'h0F));
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(200);
    fork
      ahb_access(regs.ADDR_ECC_INJECT, 1'b1, 32'h0000_0D0F, 3'd2, data, result, waits);
      begin
        wait_fabric(2);
        #0.3;
        rst_fabric_n = 1'b0;
        #0.05;
        if (ahb_hreadyout !== 1'b0)
          model.fail("ahb_hreadyout did not drop at once with the fabric reset");
      end
    join
    if (result != 2)
      model.fail("the pending write ended before the fabric reset");
    lines_at_assert = model.rx_lines_link[0];
    regs.apply(regs.ADDR_ECC_INJECT, 32'h0000_0D0F);
    model.clear_counts();
    model.counts_known = 1'b0;
    wait_fabric(6);
    @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b1;
    ahb_access_now(regs.ADDR_LINK_CONFIG, 1'b0, 32'd0, 3'd2, data, result, waits);
    if (result != 0 || data !== regs.link_config)
      model.fail($sformatf("LINK_CONFIG read in the first cycle after the fabric reset gave %h (%s), expected %h",
                           data, (result != 0) ? "ERROR" : "OKAY", regs.link_config));
    fork
      begin
        wait_link(40);
        lines_settled = model.rx_lines_link[0];
      end
      begin
        reg_expect(regs.ADDR_ID, regs.ID_VALUE, 32'hFFFF_FFFF);
        reg_expect(regs.ADDR_ECC_INJECT, 32'h0000_0D0F, 32'hFFFF_FFFF);
        reg_expect(regs.ADDR_BANK_MAP, regs.bank_map, 32'hFFFF_FFFF);
      end
    join
    wait_link(200);
    drain(3000, "after fabric reset");
    wait_fabric(24);
    reg_read(regs.ADDR_RX_CORR, data);
    if (longint'(data) < model.rx_lines_link[0] - lines_settled || longint'(data) > model.rx_lines_link[0] - lines_at_assert + 7)
      model.fail($sformatf("RX_CORR_COUNT reads %0d after the fabric reset, the lines after it were %0d, %0d of them settled",
                           data, model.rx_lines_link[0] - lines_at_assert, model.rx_lines_link[0] - lines_settled));
    $display("bench: fabric reset: RX_CORR_COUNT %0d for %0d corrected lines after the reset, %0d after it settled", data,
             model.rx_lines_link[0] - lines_at_assert, model.rx_lines_link[0] - lines_settled);
    for (int k = 1; k < 4; k++)
      reg_expect(regs.ADDR_RX_CORR + 12'(4 * k), 32'd0, 32'hFFFF_FFFF);
    status_expect();
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    clear_counters();

    // Link reset returns the map to its reset values
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(200);
    link_reset_pulse(3, 4);
    link.discard_inactive();
    mesh[0].discard_inactive();
    mesh[1].discard_inactive();
    link_release_with_access(LINK_RELEASE_EDGES);
    reg_expect(regs.ADDR_LINK_CONFIG, 32'd0, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_BANK_MAP, regs.BANK_MAP_RESET, 32'hFFFF_FFFF);
    wait_link(300);
    first_receive_check("second link reset");
    drain(3000, "after second link reset");

    fabric_reset_bus();
    link_pulse_sweep();
    overlap_reset_bus();
  endtask

  // REGISTERS
  task automatic ahb_read_burst(input logic [11:0] addresses [4], output logic [31:0] values [4]);
    int address_slot;
    int data_slot;
    int next;
    int waited;
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_haddr  = addresses[0];
    address_slot = 0;
    data_slot    = -1;
    next         = 1;
    waited       = 0;
    while (address_slot >= 0 || data_slot >= 0) begin
      @(posedge clk_fabric);
      if (ahb_hreadyout !== 1'b1) begin
        waited++;
        if (waited > 20)
          model.fail("pipelined fabric-domain reads stalled");
        continue;
      end
      if (data_slot >= 0) begin
        if (ahb_hresp !== 1'b0)
          model.fail("pipelined read answered ERROR");
        values[data_slot] = ahb_hrdata;
      end
      data_slot = address_slot;
      #(DRIVE_DELAY);
      if (next < 4) begin
        ahb_haddr    = addresses[next];
        address_slot = next;
        next++;
      end else begin
        ahb_htrans   = 2'b00;
        ahb_hsel     = 1'b0;
        address_slot = -1;
      end
    end
  endtask

  // LINK RESET WINDOW
  // An access made after the link reset asserts ends in ERROR. One still pending at the assertion
  // ends in ERROR too, unless the link domain served it before the reset. Such an access may end
  // OKAY within RESET_OKAY_CYCLES fabric cycles of the assertion, a read with the value before it.
  localparam int RESET_OKAY_CYCLES = 4;

  function automatic string reset_window_fault(input bit write, input int result, input logic [31:0] data,
                                               input logic [31:0] previous, input realtime sampled,
                                               input realtime ended, input realtime asserted);
    string access;
    access = write ? "write" : "read";
    if (result == 2)
      return $sformatf("%s cut by a fabric reset", access);
    if (ended <= asserted)
      return (result == 0) ? "" : $sformatf("%s answered ERROR before the link reset", access);
    if (result == 1)
      return "";
    if (sampled > asserted)
      return $sformatf("%s made %.2f ns after the link reset asserted answered OKAY", access, sampled - asserted);
    if (ended > asserted + RESET_OKAY_CYCLES * FABRIC_PERIOD)
      return $sformatf("%s pending at the link reset answered OKAY %.2f ns after it asserted", access,
                       ended - asserted);
    if (!write && data !== previous)
      return $sformatf("read pending at the link reset answered OKAY with %h, expected %h", data, previous);
    return "";
  endfunction

  // The first access drives its address phase at a fabric edge that follows a link edge by lead ns,
  // the link reset pin falls offset ns after the end of that address phase (before it if negative),
  // and the other kind of access follows at once. After the release ECC_INJECT must read its reset
  // value.
  task automatic link_reset_window(input real lead, input real offset, input bit write_first,
                                   input logic [31:0] previous, input logic [31:0] value, output int faults);
    logic [31:0] data;
    int          result;
    int          waits;
    bit          write;
    realtime     sampled;
    realtime     asserted;
    realtime     link_phase;
    string       fault;
    int          init_before0;
    int          init_before1;
    int          tries;

    faults = 0;
    reg_write(regs.ADDR_ECC_INJECT, previous);
    init_before0 = mesh[0].init_count;
    init_before1 = mesh[1].init_count;

    // fabric edge at the chosen phase of the link clock
    tries = 0;
    do begin
      @(posedge clk_fabric);
      tries++;
    end while (($realtime - link_edge_time < lead || $realtime - link_edge_time >= lead + 0.25) && tries < 20);

    for (int n = 0; n < 2; n++) begin
      write = (n == 0) ? write_first : !write_first;
      if (n != 0)
        @(posedge clk_fabric);
      sampled = $realtime + FABRIC_PERIOD;
      #(DRIVE_DELAY);
      if (n == 0) begin
        fork
          ahb_access_now(regs.ADDR_ECC_INJECT, write, value, 3'd2, data, result, waits);
          begin
            #(FABRIC_PERIOD - DRIVE_DELAY + offset);
            asserted = $realtime;
            link_phase = asserted - link_edge_time;
            link_reset_assert();
          end
        join
      end else begin
        ahb_access_now(regs.ADDR_ECC_INJECT, write, value, 3'd2, data, result, waits);
      end
      fault = reset_window_fault(write, result, data, previous, sampled, $realtime, asserted);
      if (fault != "") begin
        $display("bench: link reset %.2f ns after the address phase, %.2f ns after a link edge: %s",
                 asserted - sampled, link_phase, fault);
        faults++;
      end
    end

    @(posedge clk_fabric);
    #0.3;
    rst_link_n = 1'b1;
    wait_fabric(8);
    reg_expect(regs.ADDR_ECC_INJECT, 32'd0, 32'hFFFF_FFFF);
    wait_init_both(init_before0, init_before1, "link reset window");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] values [4];
    logic [11:0] addresses [4];
    logic [31:0] patterns [4];
    logic [11:0] bad [10];
    logic [31:0] saved [4];
    int          result;
    int          waits;
    int          count_before;
    int          faults;
    int          window_faults;
    int          window_cases;

    // Reset values
    reg_expect(regs.ADDR_ID, regs.ID_VALUE, 32'hFFFF_FFFF);
    status_expect();
    for (int k = 0; k < 4; k++)
      reg_expect(regs.ADDR_RX_CORR + 12'(4 * k), 32'd0, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_LINK_CONFIG, 32'd0, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_BANK_MAP, regs.BANK_MAP_RESET, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_ECC_INJECT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_PORT_INIT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_LINK_STATUS, 32'd0, 32'hFFFF_FFFF);

    // Back-to-back reads without wait states
    addresses[0] = regs.ADDR_ID;
    addresses[1] = regs.ADDR_STATUS;
    addresses[2] = regs.ADDR_TX_UNCORR;
    addresses[3] = regs.ADDR_ID;
    ahb_read_burst(addresses, values);
    if (values[0] !== regs.ID_VALUE || values[1] !== status_value() || values[2] !== 32'd0 || values[3] !== regs.ID_VALUE)
      model.fail($sformatf("pipelined reads gave %h %h %h %h", values[0], values[1], values[2], values[3]));

    // Read-write fields, unlisted bits read 0
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_A5A5;
    patterns[2] = 32'h5A5A_5A5A;
    patterns[3] = 32'h0000_0000;
    for (int k = 0; k < 4; k++) begin
      reg_write(regs.ADDR_LINK_CONFIG, patterns[k]);
      reg_write(regs.ADDR_BANK_MAP, patterns[k]);
      reg_write(regs.ADDR_ECC_INJECT, patterns[k] & 32'hFFFF_F3FF);
      reg_expect(regs.ADDR_LINK_CONFIG, regs.link_config, 32'hFFFF_FFFF);
      reg_expect(regs.ADDR_BANK_MAP, regs.bank_map, 32'hFFFF_FFFF);
      reg_expect(regs.ADDR_ECC_INJECT, regs.ecc_inject, 32'hFFFF_FFFF);
    end
    reg_write(regs.ADDR_BANK_MAP, regs.BANK_MAP_RESET);
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);

    // Writes to read-only registers change nothing
    reg_write(regs.ADDR_ID, 32'hFFFF_FFFF);
    reg_write(regs.ADDR_LINK_STATUS, 32'hFFFF_FFFF);
    if (!revision_b0)
      reg_write(regs.ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_ID, regs.ID_VALUE, 32'hFFFF_FFFF);
    status_expect();
    reg_expect(regs.ADDR_LINK_STATUS, 32'd0, 32'hFFFF_FFFF);

    // ERROR for other sizes, misaligned and unmapped addresses
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0021);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_refused(regs.ADDR_ID, 1'b0, 32'd0, size[2:0]);
      reg_refused(regs.ADDR_LINK_CONFIG, 1'b1, 32'h0000_0012, size[2:0]);
      reg_refused(regs.ADDR_RX_CORR, 1'b1, 32'd0, size[2:0]);
    end
    bad[0] = 12'h001;
    bad[1] = 12'h002;
    bad[2] = 12'h103;
    bad[3] = 12'h008;
    bad[4] = 12'h00C;
    bad[5] = 12'h020;
    bad[6] = 12'h0FC;
    bad[7] = 12'h114;
    bad[8] = 12'h200;
    bad[9] = 12'hFFC;
    foreach (bad[k]) begin
      reg_refused(bad[k], 1'b0, 32'd0, 3'd2);
      reg_refused(bad[k], 1'b1, 32'h0000_0012, 3'd2);
    end
    reg_expect(regs.ADDR_LINK_CONFIG, 32'h0000_0021, 32'hFFFF_FFFF);

    // Transfers without hsel and idle transfers get no response
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = regs.ADDR_LINK_CONFIG;
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0013;
    repeat (3) begin
      @(posedge clk_fabric);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        model.fail("a transfer without hsel or an idle transfer got a response");
      #(DRIVE_DELAY);
      ahb_hsel = 1'b0;
    end
    wait_fabric(10);
    reg_expect(regs.ADDR_LINK_CONFIG, 32'h0000_0021, 32'hFFFF_FFFF);
    reg_write(regs.ADDR_LINK_CONFIG, 32'd0);

    // Write guards against the links that are up
    configure(stl_pkg::BIF_X8_X8, 4'b0100, 32'h6666_4444);
    links_up(4'b0001);
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0042);
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0051);
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0001);
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0041);
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0041);
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0043);
    reg_write(regs.ADDR_BANK_MAP, 32'h6662_4444);
    reg_write(regs.ADDR_BANK_MAP, 32'h6666_4444);
    reg_write(regs.ADDR_BANK_MAP, 32'h6666_4440);
    reg_write(regs.ADDR_BANK_MAP, 32'h6664_4444);
    reg_write(regs.ADDR_BANK_MAP, 32'h6600_4444);
    reg_write(regs.ADDR_BANK_MAP, 32'h6666_4444);
    reg_write(regs.ADDR_ECC_INJECT, 32'h0000_0FFF);
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    links_up(4'b0111);
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0061);
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0045);
    reg_write(regs.ADDR_BANK_MAP, 32'h6666_5444);
    reg_write(regs.ADDR_BANK_MAP, 32'h6665_4444);
    reg_expect(regs.ADDR_LINK_CONFIG, regs.link_config, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_BANK_MAP, regs.bank_map, 32'hFFFF_FFFF);
    links_up(4'b0101);
    wait_fabric(6);
    status_expect();
    reg_expect(regs.ADDR_LINK_STATUS, 32'h0000_0005, 32'hFFFF_FFFF);

    // Busy bits while TLPs are held in each direction
    mesh[0].hold_returns = 1'b1;
    link.tx_ready_percent[2] = 0;
    for (int n = 0; n < 12; n++)
      queue_rx(0, stl_traffic::PROFILE_LONG);
    for (int n = 0; n < 6; n++)
      queue_tx(2, stl_traffic::PROFILE_LONG);
    wait_link(300);
    if (!model.rx_waiting(0))
      model.fail("no receive TLP waits for credits, so RX_BUSY cannot be checked");
    reg_expect(regs.ADDR_LINK_STATUS, 32'h0000_4105, 32'hFFFF_FFFF);
    mesh[0].hold_returns = 1'b0;
    link.tx_ready_percent[2] = 100;
    drain(2000, "busy bits");
    reg_expect(regs.ADDR_LINK_STATUS, 32'h0000_0005, 32'hFFFF_FFFF);

    // PORT_INIT reads busy until the mesh acknowledges
    mesh[0].ack_delay_min = 80;
    mesh[0].ack_delay_max = 80;
    count_before = mesh[0].init_count;
    reg_write(regs.ADDR_PORT_INIT, 32'h0000_0001);
    waits = 0;
    while (mesh[0].init_state != stl_mesh_agent::INIT_ACK || mesh[0].init_ack) begin
      next_cycle();
      waits++;
      if (waits > 500)
        model.fail("PORT_INIT did not start the init handshake");
    end
    reg_expect(regs.ADDR_PORT_INIT, 32'h0000_0001, 32'hFFFF_FFFF);
    while (mesh[0].init_count == count_before)
      next_cycle();
    mesh[0].ack_delay_min = 0;
    mesh[0].ack_delay_max = 3;
    reg_expect(regs.ADDR_PORT_INIT, 32'd0, 32'hFFFF_FFFF);
    drain(500, "port init");

    // Counts, cleared by a write
    ecc_phase(inject(2'd1, 2'd2, 8'h0F), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 300, "register counts");
    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
    for (int k = 0; k < 4; k++)
      reg_read(regs.ADDR_RX_CORR + 12'(4 * k), saved[k]);
    if (saved[1] == 32'd0 || saved[2] == 32'd0)
      model.fail("no error events counted for the counter checks");

    // Access pending when the link reset asserts, and accesses during it
    fork
      begin
        ahb_access(regs.ADDR_ECC_INJECT, 1'b1, 32'h0000_0001, 3'd2, data, result, waits);
        if (result != 1)
          model.fail("a write pending across the link reset did not end in ERROR");
      end
      begin
        @(posedge clk_fabric);
        @(posedge clk_fabric);
        #0.1;
        link_reset_pulse(0, 0);
      end
    join
    wait_fabric(6);
    status_expect();
    reg_read(regs.ADDR_BANK_MAP, data);
    reg_write(regs.ADDR_ECC_INJECT, 32'h0000_0001);
    reg_expect(regs.ADDR_ID, regs.ID_VALUE, 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++)
      reg_expect(regs.ADDR_RX_CORR + 12'(4 * k), saved[k], 32'hFFFF_FFFF);
    link_release_with_access();
    reg_expect(regs.ADDR_LINK_CONFIG, 32'd0, 32'hFFFF_FFFF);
    reg_expect(regs.ADDR_BANK_MAP, regs.BANK_MAP_RESET, 32'hFFFF_FFFF);
    wait_fabric(8);
    status_expect();
    for (int k = 0; k < 4; k++)
      reg_expect(regs.ADDR_RX_CORR + 12'(4 * k), saved[k], 32'hFFFF_FFFF);

    // Fabric reset clears the counts and keeps the link-domain map
    next_cycle();
    lnk_up = 4'd0;
    wait_link(4);
    reg_write(regs.ADDR_LINK_CONFIG, 32'h0000_0020);
    @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b0;
    #0.05;
    if (ahb_hreadyout !== 1'b0)
      model.fail("ahb_hreadyout did not drop at once with the fabric reset");
    wait_fabric(5);
    #0.3;
    rst_fabric_n = 1'b1;
    model.clear_counts();
    wait_fabric(4);
    reg_expect(regs.ADDR_LINK_CONFIG, 32'h0000_0020, 32'hFFFF_FFFF);
    check_counters();
    status_expect();

    // Accesses around the link reset's assertion, at offsets that sweep the fabric clock's phase
    // and at each phase of the fabric clock against the link clock
    window_faults = 0;
    window_cases  = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int step = 0; step < 30; step++) begin
        for (int kind = 0; kind < 2; kind++) begin
          link_reset_window(0.25 * phase, -1.1 + 0.25 * step, kind[0], 32'h0000_0500 | 32'(step),
                            32'h0000_0A00 | 32'(step), faults);
          window_faults += faults;
          window_cases  += 2;
        end
      end
    end
    $display("bench: link reset window: %0d of %0d accesses broke the rules", window_faults, window_cases);
    if (window_faults != 0)
      model.fail($sformatf("%0d accesses around the link reset's assertion broke its rules", window_faults));
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    link.noise             = 1'b1;
    link.rx_valid_percent  = 60;
    for (int l = 0; l < 4; l++)
      link.tx_ready_percent[l] = 50;
    for (int p = 0; p < 2; p++) begin
      mesh[p].noise            = 1'b1;
      mesh[p].send_percent     = 70;
      mesh[p].pool_size        = 12;
      mesh[p].return_delay_min = 1;
      mesh[p].return_delay_max = 8;
    end
    configure(stl_pkg::BIF_X8_X4X4, 4'b1100, 32'h7766_4444);
    links_up(4'b1101);
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(1500);
    drain(5000, "backpressure narrow links");
    configure(stl_pkg::BIF_X16, 4'b0001, 32'h4444_4444);
    links_up(4'b0001);
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(800);
    drain(5000, "backpressure x16");
  endtask

  // MODEL COUNTEREXAMPLES
  function automatic stl_tlp exact_tlp(input int kind, input int payload_dw, input bit four_dw, input int link_number);
    stl_tlp tlp;
    tlp = new();
    tlp.set_kind(kind, payload_dw, four_dw, 1'b0);
    tlp.id = 16'h0100;
    tlp.fill(traffic_rng, traffic.next_serial, link_number[1:0]);
    traffic.next_serial++;
    return tlp;
  endfunction

  function automatic bit rx_left(input stl_tlp tlp);
    int l;
    l = int'(tlp.link);
    if (!tlp.complete || model.rx_current[l] == tlp)
      return 1'b0;
    foreach (model.rx_pending[l][i])
      if (model.rx_pending[l][i] == tlp)
        return 1'b0;
    return 1'b1;
  endfunction

  // The block's count follows the pulses a few edges later
  task automatic wait_pool(input int port, input string what);
    int waited;
    waited = 0;
    while (model.out_view[port] != mesh[port].pool_size || mesh[port].returns.size() != 0 || mesh[port].grants_due != 0) begin
      next_cycle();
      waited++;
      if (waited > 500)
        model.fail($sformatf("%s: outbound pool of port %0d not returned in full", what, port));
    end
    wait_link(4);
  endtask

  task automatic wait_accepted(input int link_number, input int limit, input string what);
    int waited;
    waited = 0;
    while (link.rx_queue[link_number].size() != 0 || link.rx_tlp[link_number] != null) begin
      next_cycle();
      waited++;
      if (waited > limit)
        model.fail($sformatf("%s: link %0d did not take its TLPs", what, link_number));
    end
  endtask

  // The race needs B right behind A, so the link layer first collects posted credits. The block
  // grants a busy class up to CREDIT_AHEAD and takes none back when the class falls idle. Each
  // round spends every credit at hand on back-to-back one-line TLPs of the class.
  task automatic prime_receive(input int link_number, input logic [1:0] tlp_class, input int want, input string what);
    int count;
    for (int round = 0; round < 8 && model.rx_held[link_number][tlp_class] < want; round++) begin
      count = (model.rx_held[link_number][tlp_class] > 1) ? model.rx_held[link_number][tlp_class] : 1;
      repeat (count)
        link.rx_queue[link_number].push_back(exact_tlp(tlp_class == stl_pkg::CLASS_POSTED ? stl_tlp::KIND_MWR
                                                       : (tlp_class == stl_pkg::CLASS_NONPOSTED ? stl_tlp::KIND_MRD
                                                          : stl_tlp::KIND_CPLD), 1, 1'b0, link_number));
      drain(300, what);
    end
    if (model.rx_held[link_number][tlp_class] < want)
      model.fail($sformatf("%s: link %0d holds %0d receive credits of class %0d after eight rounds of the class, %0d needed",
                           what, link_number, model.rx_held[link_number][tlp_class], tlp_class, want));
  endtask

  // A one-line write A, a five-line write B starting gap cycles after it, and a one-line write C
  // right behind B. With no gap B is allocated in the cycle A is dequeued, and C reuses A's entry.
  // B needs one credit more than A leaves, so B and C wait until the returns resume.
  task automatic model_race(input int gap);
    stl_tlp first;
    stl_tlp second;
    stl_tlp third;
    int     delivered_before;
    int     waited;
    string  what;
    what = $sformatf("dependency race, gap %0d", gap);
    wait_pool(0, what);
    mesh[0].hold_returns = 1'b1;
    delivered_before = model.rx_delivered;
    first  = exact_tlp(stl_tlp::KIND_MWR, 1, 1'b0, 0);
    second = exact_tlp(stl_tlp::KIND_MWR, 64, 1'b1, 0);
    third  = exact_tlp(stl_tlp::KIND_MWR, 1, 1'b0, 0);
    first.measure = 1'b1;
    link.rx_queue[0].push_back(first);
    if (gap > 0) begin
      wait_accepted(0, 50, what);
      wait_link(gap - 1);
    end
    link.rx_queue[0].push_back(second);
    link.rx_queue[0].push_back(third);
    wait_accepted(0, 50, what);
    wait_link(20);
    if (model.rx_delivered != delivered_before + 1)
      model.fail($sformatf("%s: %0d TLPs left on the credits held back, expected A alone", what,
                           model.rx_delivered - delivered_before));

    mesh[0].hold_returns = 1'b0;
    waited = 0;
    while (model.rx_delivered != delivered_before + 3) begin
      next_cycle();
      waited++;
      if (waited > 40)
        model.fail($sformatf("%s: B and C still wait 40 cycles after the credits came back", what));
    end
    $display("bench: %s: B and C left %0d cycles after the credits came back", what, waited);
    drain(200, what);
  endtask

  // Seven one-line reads on link 2 and then the given TLPs on link 0, the last of them the
  // completion that the mesh waits for. Reads leave while the count covers a line and the
  // reserve. The mesh keeps their credits until the completion arrives or the timeout ends.
  task automatic model_hold(input string what, input stl_tlp ahead [$], input stl_tlp awaited, input bit awaited_leaves);
    longint start;
    longint read_lines;
    longint link0_lines;
    int     reads_out;
    int     waited;
    int     allowed;
    wait_pool(0, what);
    mesh[0].awaited_serial = awaited.serial;
    mesh[0].awaiting       = 1'b1;
    start = edge_count;

    // Reads
    reads_out  = mesh[0].pool_size - model.reserve;
    if (reads_out > 7)
      reads_out = 7;
    read_lines = model.rx_lines_link[2];
    for (int n = 0; n < 7; n++)
      link.rx_queue[2].push_back(exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, 2));
    waited = 0;
    while (model.rx_lines_link[2] - read_lines < reads_out) begin
      next_cycle();
      waited++;
      if (waited > 200)
        model.fail($sformatf("%s: %0d of %0d reads left", what, model.rx_lines_link[2] - read_lines, reads_out));
    end
    wait_link(20);
    if (model.rx_lines_link[2] - read_lines != reads_out || model.out_view[0] != mesh[0].pool_size - reads_out)
      model.fail($sformatf("%s: %0d reads left with %0d credits at the block, expected %0d and %0d", what,
                           model.rx_lines_link[2] - read_lines, model.out_view[0], reads_out,
                           mesh[0].pool_size - reads_out));

    // Link 0 sequence
    link0_lines = model.rx_lines_link[0];
    foreach (ahead[k])
      link.rx_queue[0].push_back(ahead[k]);
    awaited.measure = awaited_leaves;
    link.rx_queue[0].push_back(awaited);
    while (mesh[0].awaiting && edge_count - start < 2000)
      next_cycle();
    // Reads stop where the other two classes still have their share of the entries. With the
    // reserve the completion leaves before the reads have all come in, so only A0 checks it.
    allowed = stl_pkg::DESC_ENTRIES
              - at_least_one(model.rx_held[0][stl_pkg::CLASS_POSTED] + rx_class_held(0, stl_pkg::CLASS_POSTED))
              - at_least_one(model.rx_held[0][stl_pkg::CLASS_COMPLETION] + rx_class_held(0, stl_pkg::CLASS_COMPLETION));
    if (!awaited_leaves && ahead.size() > allowed && rx_class_held(0, stl_pkg::CLASS_NONPOSTED) < allowed)
      model.fail($sformatf("%s: link 0 took %0d of its waiting reads, the credit rule allows %0d", what,
                           rx_class_held(0, stl_pkg::CLASS_NONPOSTED), allowed));
    if (awaited_leaves && mesh[0].awaiting)
      model.fail($sformatf("%s: the awaited completion did not leave", what));
    if (!awaited_leaves && !mesh[0].awaiting)
      model.fail($sformatf("%s: the awaited completion left %0d cycles after the mesh began to wait, before its timeout",
                           what, mesh[0].awaited_edge - start));
    if (!awaited_leaves && model.rx_lines_link[0] != link0_lines)
      model.fail($sformatf("%s: link 0 delivered %0d lines before the timeout", what, model.rx_lines_link[0] - link0_lines));
    if (!awaited.complete)
      model.fail($sformatf("%s: link 0 did not take the awaited completion, %0d TLPs wait on the link, %0d receive credits held",
                           what, model.rx_occupancy(0), link.rx_credits(0)));
    if (awaited_leaves) begin
      $display("bench: %s: %0d reads left, the awaited completion %0d cycles after the mesh began to wait", what,
               reads_out, mesh[0].awaited_edge - start);
      drain(1000, what);
      return;
    end

    // Once the mesh gives up, everything leaves in order
    mesh[0].release_kept(edge_count);
    waited = 0;
    while (!rx_left(awaited)) begin
      next_cycle();
      waited++;
      if (waited > 1000)
        model.fail($sformatf("%s: the awaited completion did not leave after the timeout", what));
    end
    $display("bench: %s: %0d reads left, the awaited completion %0d cycles after the timeout", what, reads_out, waited);
    drain(1000, what);
  endtask

  task automatic test_models();
    stl_tlp ahead [$];

    // Dependency race on x16
    mesh[0].pool_size = 5 + model.reserve;
    configure(stl_pkg::BIF_X16, 4'b0000, 32'h4444_4444);
    links_up(4'b0001);
    for (int gap = 0; gap < 3; gap++) begin
      prime_receive(0, stl_pkg::CLASS_POSTED, 3, "dependency race");
      model_race(gap);
    end
    $display("bench: dependency race: A left %0d cycles after its beat", model.rx_latency_max);

    // Holding mesh, links 0 and 2 on port 0
    mesh[0].pool_size = 7;
    configure(stl_pkg::BIF_X8_X8, 4'b0000, 32'h6666_4444);
    links_up(4'b0101);
    ahead.delete();
    model_hold("held reads", ahead, exact_tlp(stl_tlp::KIND_CPLD, 16, 1'b0, 0), model.reserve > 0);

    // Reserve shapes, B0 only
    if (revision_b0) begin
      ahead.delete();
      ahead.push_back(exact_tlp(stl_tlp::KIND_MWR, 1, 1'b0, 0));
      model_hold("posted write ahead", ahead, exact_tlp(stl_tlp::KIND_CPLD, 1, 1'b0, 0), 1'b0);

      ahead.delete();
      model_hold("long completion", ahead, exact_tlp(stl_tlp::KIND_CPLD, 32, 1'b0, 0), 1'b0);
    end

    if (model.rx_latency_max > 10)
      model.fail($sformatf("receive latency of %0d link cycles with credits at hand", model.rx_latency_max));
  endtask


  function automatic int at_least_one(input int value);
    return (value < 1) ? 1 : value;
  endfunction

  // Receive TLPs of a class that the block holds, waiting or in delivery
  function automatic int rx_class_held(input int link_number, input logic [1:0] tlp_class);
    int count;
    count = 0;
    foreach (model.rx_pending[link_number][i])
      if (model.rx_pending[link_number][i].tlp_class() == tlp_class)
        count++;
    if (model.rx_current[link_number] != null && model.rx_current[link_number].tlp_class() == tlp_class)
      count++;
    return count;
  endfunction

  // DEADLOCK CASES
  task automatic wait_tail(input stl_tlp tlp, input int limit, input string what);
    int waited;
    waited = 0;
    while (!tlp.tail_started) begin
      next_cycle();
      waited++;
      if (waited > limit)
        model.fail($sformatf("%s: %s did not come out in %0d cycles:%s", what, tlp.describe(), limit, model.idle_report()));
    end
  endtask

  task automatic hold_link_credits(input int link_number, input bit posted, input bit nonposted, input bit completion);
    link.tx_credit_hold[link_number][0] = posted;
    link.tx_credit_hold[link_number][1] = nonposted;
    link.tx_credit_hold[link_number][2] = completion;
  endtask

  // Link-layer credit counts restart at zero when a link goes down, so a class held from then on
  // has none at the block
  task automatic restart_links(input logic [3:0] mask);
    logic [3:0] up;
    up = lnk_up;
    links_down(mask);
    wait_not_busy(mask, 600, "link restart");
    links_up(up);
  endtask

  task automatic test_deadlock();
    stl_tlp read;
    stl_tlp write;
    stl_tlp completion;
    stl_tlp ahead [$];
    int     taken;
    int     allowed;

    // The link layer never gives link 0 a read credit until the test says so
    configure(stl_pkg::BIF_X16, 4'b0000, 32'h4444_4444);
    hold_link_credits(0, 1'b0, 1'b1, 1'b0);
    links_up(4'b0001);

    // A read and then a completion queued for link 0. Read credits come only after the completion
    // has left, which an in-order queue would never reach.
    read       = exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, 0);
    completion = exact_tlp(stl_tlp::KIND_CPLD, 16, 1'b0, 0);
    mesh[0].in_queue[0].push_back(read);
    mesh[0].in_queue[0].push_back(completion);
    wait_tail(completion, 300, "completion behind a blocked read");
    wait_link(50);
    if (read.tail_started)
      model.fail("completion behind a blocked read: the read left without a read credit");
    hold_link_credits(0, 1'b0, 1'b0, 1'b0);
    wait_tail(read, 300, "read after its credit came");
    drain(1000, "completion behind a blocked read");

    // A completion stays behind a posted write that waits for its credit, and a read waits for
    // both. Once posted credits come the write and then the completion leave.
    hold_link_credits(0, 1'b1, 1'b1, 1'b0);
    restart_links(4'b0001);
    read       = exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, 0);
    write      = exact_tlp(stl_tlp::KIND_MWR, 16, 1'b0, 0);
    completion = exact_tlp(stl_tlp::KIND_CPLD, 16, 1'b0, 0);
    mesh[0].in_queue[0].push_back(read);
    mesh[0].in_queue[0].push_back(write);
    mesh[0].in_queue[0].push_back(completion);
    wait_link(200);
    if (write.tail_started || completion.tail_started || read.tail_started)
      model.fail("completion behind a blocked write: a TLP left ahead of the blocked write or without its credit");
    hold_link_credits(0, 1'b0, 1'b1, 1'b0);
    wait_tail(completion, 300, "completion behind a blocked write");
    if (read.tail_started)
      model.fail("completion behind a blocked write: the read left without a read credit");
    hold_link_credits(0, 1'b0, 1'b0, 1'b0);
    wait_tail(read, 300, "read after the write and the completion");
    drain(1000, "completion behind a blocked write");

    // Reads fill the transmit descriptors while their credit is withheld. They may take all
    // entries but one per other class, and a completion and a posted write still get in and out.
    hold_link_credits(0, 1'b0, 1'b1, 1'b0);
    restart_links(4'b0001);
    ahead.delete();
    for (int n = 0; n < stl_pkg::DESC_ENTRIES + 3; n++) begin
      ahead.push_back(exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, 0));
      mesh[0].in_queue[0].push_back(ahead[n]);
    end
    wait_link(300);
    taken   = model.tx_waiting(0, stl_pkg::CLASS_NONPOSTED);
    allowed = stl_pkg::DESC_ENTRIES - at_least_one(model.held_desc[0][0][stl_pkg::CLASS_POSTED])
              - at_least_one(model.held_desc[0][0][stl_pkg::CLASS_COMPLETION]);
    $display("bench: reads held back: %0d took transmit entries, %0d wait in the mesh", taken, mesh[0].in_queue[0].size());
    if (taken != allowed || model.held_desc[0][0][stl_pkg::CLASS_NONPOSTED] != 0)
      model.fail($sformatf("reads held back: %0d reads stored and %0d read credits unspent, expected %0d and 0", taken,
                           model.held_desc[0][0][stl_pkg::CLASS_NONPOSTED], allowed));
    completion = exact_tlp(stl_tlp::KIND_CPLD, 16, 1'b0, 0);
    write      = exact_tlp(stl_tlp::KIND_MWR, 64, 1'b1, 0);
    mesh[0].in_queue[0].push_back(completion);
    mesh[0].in_queue[0].push_back(write);
    wait_tail(completion, 300, "completion with the descriptors full of reads");
    wait_tail(write, 300, "posted write with the descriptors full of reads");
    hold_link_credits(0, 1'b0, 1'b0, 1'b0);
    drain(2000, "reads held back");
    if (model.tx_passes < 3)
      model.fail($sformatf("only %0d transmit TLPs passed a blocked read", model.tx_passes));

    // Receive side. Port 0 keeps the B0 reserve after reads of link 2, the reads of link 0 need
    // one credit more, and the mesh holds its read credits until the completion behind them
    // arrives. The completion still gets a receive credit, and in B0 it leaves on the reserve.
    mesh[0].pool_size = 7;
    configure(stl_pkg::BIF_X8_X8, 4'b0000, 32'h6666_4444);
    links_up(4'b0101);
    ahead.delete();
    for (int n = 0; n < stl_pkg::DESC_ENTRIES + 1; n++)
      ahead.push_back(exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, 0));
    model_hold("completion behind reads", ahead, exact_tlp(stl_tlp::KIND_CPLD, 16, 1'b0, 0), model.reserve > 0);
  endtask

  // LINK DOWN
  // Once a flush has ended, every line credit of a discarded TLP is back with the mesh
  task automatic lines_home(input logic [3:0] links, input string what);
    int waited;
    for (int l = 0; l < 4; l++) begin
      if (!links[l])
        continue;
      waited = 0;
      while (model.held_lines[regs.port_of(l)][l] != 5 * stl_pkg::DESC_ENTRIES && waited < 20) begin
        next_cycle();
        waited++;
      end
      if (model.held_lines[regs.port_of(l)][l] != 5 * stl_pkg::DESC_ENTRIES)
        model.fail($sformatf("%s: the mesh holds %0d line credits of link %0d after the flush, expected %0d", what,
                             model.held_lines[regs.port_of(l)][l], l, 5 * stl_pkg::DESC_ENTRIES));
    end
  endtask

  function automatic logic [1:0] held_class(input int held [3]);
    for (int c = 0; c < 3; c++)
      if (held[c] > 0)
        return 2'(c);
    return stl_pkg::CLASS_POSTED;
  endfunction

  function automatic stl_tlp five_line_tlp(input logic [1:0] tlp_class, input int link_number);
    case (tlp_class)
      stl_pkg::CLASS_NONPOSTED:  return exact_tlp(stl_tlp::KIND_ATOM, 64, 1'b1, link_number);
      stl_pkg::CLASS_COMPLETION: return exact_tlp(stl_tlp::KIND_CPLD, 64, 1'b0, link_number);
      default:                   return exact_tlp(stl_tlp::KIND_MWR, 64, 1'b1, link_number);
    endcase
  endfunction

  // SHORT LINK DOWN
  // The mesh cannot see lnk_up and keeps its credits through a short fall. What belonged to the
  // link at the fall is dropped, and a TLP whose first line arrives after the edge that samples
  // lnk_up high again is for an up link and must leave like any other.
  localparam int STORED_NONE   = 0;
  localparam int STORED_EGRESS = 1;     // beats held in the egress by lnk_tx_ready low
  localparam int STORED_CREDIT = 2;     // reads behind a withheld non-posted link-layer credit

  // Reads that always get credits beside the unused credits of the other two classes
  localparam int STORED_READS  = stl_pkg::DESC_ENTRIES - 2 * stl_pkg::CREDIT_AHEAD;

  function automatic string stored_name(input int stored);
    case (stored)
      STORED_EGRESS: return "beats held in the egress";
      STORED_CREDIT: return "reads waiting for link-layer credit";
      default:       return "nothing stored";
    endcase
  endfunction

  // A class that the mesh holds a descriptor credit for, posted first, -1 for none
  function automatic int credit_class(input int held [3], input bit reads_allowed);
    if (held[stl_pkg::CLASS_POSTED] > 0)
      return stl_pkg::CLASS_POSTED;
    if (held[stl_pkg::CLASS_COMPLETION] > 0)
      return stl_pkg::CLASS_COMPLETION;
    if (reads_allowed && held[stl_pkg::CLASS_NONPOSTED] > 0)
      return stl_pkg::CLASS_NONPOSTED;
    return -1;
  endfunction

  function automatic stl_tlp one_line_tlp(input int tlp_class, input int link_number);
    case (tlp_class)
      stl_pkg::CLASS_NONPOSTED:  return exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, link_number);
      stl_pkg::CLASS_COMPLETION: return exact_tlp(stl_tlp::KIND_CPLD, 1, 1'b0, link_number);
      default:                   return exact_tlp(stl_tlp::KIND_MWR, 1, 1'b0, link_number);
    endcase
  endfunction

  function automatic bit tx_left(input stl_tlp tlp);
    int l;
    l = int'(tlp.link);
    if (!tlp.tail_started || model.tx_current[l] == tlp)
      return 1'b0;
    foreach (model.tx_expected[l][i])
      if (model.tx_expected[l][i] == tlp)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void tx_forget(input stl_tlp tlp);
    int l;
    l = int'(tlp.link);
    tlp.discarded = 1'b1;
    for (int i = model.tx_expected[l].size() - 1; i >= 0; i--)
      if (model.tx_expected[l][i] == tlp)
        model.tx_expected[l].delete(i);
    if (model.tx_current[l] == tlp)
      model.tx_current[l] = null;
  endfunction

  // The mesh sends four lines of a five-line TLP, lnk_up falls at the next edge and stays low at
  // low_edges edges, and the last line follows during the fall. A one-line TLP then arrives gap
  // cycles after the edge that samples lnk_up high.
  task automatic short_down(input int link_number, input int stored, input int low_edges, input int gap,
                            output int faults);
    logic [3:0] mask;
    int         port;
    int         waited;
    int         tlp_class;
    longint     rise_edge;
    stl_tlp     open_tlp;
    stl_tlp     fresh;
    string      what;

    faults = 0;
    mask   = 4'b0001 << link_number;
    port   = regs.port_of(link_number);
    what   = $sformatf("short link down of link %0d with %s, lnk_up low at %0d edges, one-line TLP at the rise edge + %0d",
                       link_number, stored_name(stored), low_edges, gap);

    // What the link holds at the fall
    if (stored == STORED_EGRESS) begin
      link.tx_ready_percent[link_number] = 0;
      repeat (4)
        queue_tx(link_number, stl_traffic::PROFILE_LONG);
    end
    if (stored == STORED_CREDIT)
      repeat (STORED_READS)
        mesh[port].in_queue[link_number].push_back(exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, link_number));
    waited = 0;
    while (!mesh[port].quiet()) begin
      next_cycle();
      waited++;
      if (waited > 300)
        model.fail($sformatf("%s: the mesh did not send the TLPs to be stored, %0d wait in it with descriptor credits %0d %0d %0d and %0d line credits",
                             what, mesh[port].in_queue[link_number].size(), model.held_desc[port][link_number][0],
                             model.held_desc[port][link_number][1], model.held_desc[port][link_number][2],
                             model.held_lines[port][link_number]));
    end
    wait_link(20);
    if (stored == STORED_EGRESS && lnk_tx_valid[link_number] !== 1'b1)
      model.fail($sformatf("%s: no beat is held in the egress", what));
    if (stored == STORED_CREDIT && model.tx_waiting(link_number, stl_pkg::CLASS_NONPOSTED) != STORED_READS)
      model.fail($sformatf("%s: %0d reads wait for a link-layer credit, expected %0d", what,
                           model.tx_waiting(link_number, stl_pkg::CLASS_NONPOSTED), STORED_READS));

    // Four lines of a five-line TLP, a completion where the mesh holds a credit for one
    tlp_class = (model.held_desc[port][link_number][stl_pkg::CLASS_COMPLETION] > 0) ? stl_pkg::CLASS_COMPLETION
                : int'(held_class(model.held_desc[port][link_number]));
    open_tlp = five_line_tlp(2'(tlp_class), link_number);
    mesh[port].stall_line[link_number] = 4;
    mesh[port].in_queue[link_number].push_back(open_tlp);
    waited = 0;
    while (mesh[port].in_tlp[link_number] != open_tlp || mesh[port].in_line[link_number] != 4) begin
      next_cycle();
      waited++;
      if (waited > 100)
        model.fail($sformatf("%s: the mesh did not start the five-line TLP", what));
    end
    next_cycle();

    // Short fall, with the last line of the open TLP inside it
    lnk_up = lnk_up & ~mask;
    model.link_down(mask);
    mesh[port].stall_line[link_number] = -1;
    wait_link(low_edges);
    lnk_up = lnk_up | mask;
    rise_edge = edge_count + 1;
    if (stored == STORED_EGRESS)
      link.tx_ready_percent[link_number] = 100;

    // One-line TLP on a credit that the mesh kept
    if (gap > 1)
      wait_link(gap - 1);
    tlp_class = credit_class(model.held_desc[port][link_number], stored != STORED_CREDIT);
    if (tlp_class < 0)
      model.fail($sformatf("%s: the mesh holds no descriptor credit for the one-line TLP", what));
    fresh = one_line_tlp(tlp_class, link_number);
    mesh[port].in_queue[link_number].push_back(fresh);
    next_cycle();
    if (fresh.first_edge != rise_edge + longint'(gap))
      model.fail($sformatf("%s: the one-line TLP reached the block at edge %0d, the rise was at edge %0d", what,
                           fresh.first_edge, rise_edge));

    waited = 0;
    while (!tx_left(fresh) && waited < 300) begin
      next_cycle();
      waited++;
    end
    if (!tx_left(fresh)) begin
      $display("bench: %s: %s never appeared on the link", what, fresh.describe());
      tx_forget(fresh);
      faults = 1;
    end
    drain(2000, what);
  endtask

  // Link 3 of x8/x4/x4 on port 1, then links 0 and 2 of the same map on port 0
  task automatic short_down_sweep();
    int         faults;
    int         total_faults;
    int         cases;
    int         link_faults;
    int         link_cases;
    int         order [3];
    logic [3:0] mask;

    configure(stl_pkg::BIF_X8_X4X4, 4'b1000, 32'h7766_4444);
    links_up(4'b1101);
    order[0] = 3;
    order[1] = 0;
    order[2] = 2;
    total_faults = 0;
    cases        = 0;
    foreach (order[k]) begin
      link_faults = 0;
      link_cases  = 0;
      mask = 4'b0001 << order[k];
      for (int stored = STORED_NONE; stored <= STORED_CREDIT; stored++) begin
        if (stored == STORED_CREDIT) begin
          hold_link_credits(order[k], 1'b0, 1'b1, 1'b0);
          restart_links(mask);
        end
        for (int low_edges = 2; low_edges <= 4; low_edges++)
          for (int gap = 1; gap <= 6; gap++) begin
            short_down(order[k], stored, low_edges, gap, faults);
            link_faults += faults;
            link_cases++;
          end
        hold_link_credits(order[k], 1'b0, 1'b0, 1'b0);
      end
      $display("bench: short link down of link %0d: %0d of %0d one-line TLPs after the rise never left", order[k],
               link_faults, link_cases);
      total_faults += link_faults;
      cases        += link_cases;
    end
    if (total_faults != 0)
      model.fail($sformatf("%0d of %0d one-line TLPs sent right after a short link down never reached the link",
                           total_faults, cases));
  endtask

  task automatic test_linkdown();
    logic [31:0] data;
    stl_tlp      open_tlp;
    stl_tlp      cut_tlp;
    stl_tlp      cut_line;
    int          waited;
    int          held;
    int          stored;
    int          held_before [3];
    stl_tlp      dropped;

    // Link 2 falls under traffic both ways and comes back without a remap. The port keeps its
    // credits, and the flush returns those of the discarded TLPs.
    configure(stl_pkg::BIF_X8_X8, 4'b0100, 32'h6666_4444);
    links_up(4'b0101);
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(400);
    links_down(4'b0100);
    wait_link(10);
    wait_not_busy(4'b0100, 600, "link 2 flush");
    lines_home(4'b0100, "link 2 flush");
    link.rx_queue[2].delete();
    mesh[1].in_queue[2].delete();

    // The mesh kept its descriptor credits. A TLP it sends to the link while the link is down is
    // dropped, its lines come back, and its descriptor credit does not come back before the link.
    held_before = model.held_desc[1][2];
    if (held_before[0] + held_before[1] + held_before[2] == 0)
      model.fail("link down: the mesh kept no descriptor credit of link 2 through the flush");
    dropped = five_line_tlp(held_class(held_before), 2);
    mesh[1].in_queue[2].push_back(dropped);
    mesh[1].link_paused[2] = 1'b0;
    wait_link(60);
    lines_home(4'b0100, "TLP for a link that is down");
    for (int c = 0; c < 3; c++)
      if (model.held_desc[1][2][c] != held_before[c] - ((c == int'(dropped.tlp_class())) ? 1 : 0))
        model.fail($sformatf("link down: class %0d descriptor credits of link 2 went from %0d to %0d while it was down",
                             c, held_before[c], model.held_desc[1][2][c]));
    if (!dropped.discarded)
      model.fail("link down: the TLP for the down link was not sent");
    links_up(4'b0101);
    wait_link(400);
    drain(3000, "link 2 back without a remap");

    // Transmit TLPs wait on link 2 for link-layer credits, an inbound TLP for it is half sent and
    // a receive TLP half taken when both links fall
    hold_link_credits(2, 1'b1, 1'b1, 1'b1);
    restart_links(4'b0100);
    for (int n = 0; n < 4; n++)
      queue_tx(2, stl_traffic::PROFILE_ONE_LINE);
    wait_link(100);
    stored = model.tx_expected[2].size();
    if (stored == 0)
      model.fail("link down: no transmit TLP waits on link 2");
    // The entries left may all stand behind unused credits of one class, so the open TLP takes a
    // class that the mesh holds a credit for
    mesh[1].stall_line[2] = 2;
    open_tlp = five_line_tlp(held_class(model.held_desc[1][2]), 2);
    mesh[1].in_queue[2].push_back(open_tlp);
    waited = 0;
    while (mesh[1].in_tlp[2] != open_tlp || mesh[1].in_line[2] != 2) begin
      next_cycle();
      waited++;
      if (waited > 300)
        model.fail("link down: the open inbound TLP did not start");
    end
    cut_tlp = five_line_tlp(held_class(model.rx_held[2]), 2);
    link.rx_queue[2].push_back(cut_tlp);
    waited = 0;
    while (link.rx_tlp[2] != cut_tlp || link.rx_beat[2] < 3) begin
      next_cycle();
      waited++;
      if (waited > 300)
        model.fail("link down: the receive TLP to be cut off did not start");
    end
    link.rx_hold[2] = 1'b1;
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(100);
    rx_profile = -1;
    tx_profile = -1;

    // Link 0 stops taking transmit beats behind long TLPs, so its current TLP has made only some
    // of its reads when the link falls. A receive TLP of link 0 stops inside a line. The remap
    // below changes the bank set of link 0, so its next receive line still goes to the lowest
    // bank of the new set.
    link.tx_ready_percent[0] = 0;
    mesh[0].in_queue[0].delete();
    repeat (3)
      queue_tx(0, stl_traffic::PROFILE_LONG);
    link.rx_queue[0].delete();
    cut_line = five_line_tlp(held_class(model.rx_held[0]), 0);
    link.rx_queue[0].push_back(cut_line);
    waited = 0;
    while (link.rx_tlp[0] != cut_line || link.rx_beat[0] < 2) begin
      next_cycle();
      waited++;
      if (waited > 300)
        model.fail("link down: the receive TLP of link 0 to be cut off did not start");
    end
    link.rx_hold[0] = 1'b1;
    wait_link(60);
    if (link.rx_beat[0] % (4 / regs.width(0)) == 0)
      model.fail($sformatf("link down: the receive TLP of link 0 stopped after %0d beats, at a line end", link.rx_beat[0]));
    links_down(4'b0101);
    link.tx_ready_percent[0] = 100;
    wait_link(20);

    // The map write that moves bank 4 to link 0 waits for the flush of link 2
    reg_read(regs.ADDR_LINK_STATUS, data);
    if (data[14] !== 1'b1)
      model.fail($sformatf("link down: LINK_STATUS reads %h, TX_BUSY of link 2 is 0 with an inbound TLP open", data));
    busy_links = data[11:8] | data[15:12];
    reg_write(regs.ADDR_BANK_MAP, 32'h6664_4444);
    reg_expect(regs.ADDR_BANK_MAP, regs.bank_map, 32'hFFFF_FFFF);
    mesh[1].stall_line[2] = -1;
    wait_not_busy(4'b0101, 1000, "flush of both links");
    lines_home(4'b0101, "flush of both links");
    reg_write(regs.ADDR_BANK_MAP, 32'h6664_4444);
    reg_expect(regs.ADDR_BANK_MAP, 32'h6664_4444, 32'hFFFF_FFFF);
    if (link.rx_cut == 0)
      model.fail("link down: no receive TLP was cut off");
    for (int l = 0; l < 4; l++) begin
      link.rx_queue[l].delete();
      mesh[0].in_queue[l].delete();
      mesh[1].in_queue[l].delete();
    end
    port_init(2'b11);

    // Line credits come with the handshake, descriptor credits only once a link is up
    wait_link(100);
    for (int l = 0; l < 4; l += 2) begin
      held = 0;
      for (int c = 0; c < 3; c++)
        held += model.held_desc[regs.port_of(l)][l][c];
      if (held != 0 || model.held_lines[regs.port_of(l)][l] != 5 * stl_pkg::DESC_ENTRIES)
        model.fail($sformatf("link down: after the remap and the init handshake link %0d, still down, holds %0d descriptor and %0d line credits, expected 0 and %0d",
                             l, held, model.held_lines[regs.port_of(l)][l], 5 * stl_pkg::DESC_ENTRIES));
    end

    // Both links retrain. Nothing from before reaches either of them.
    hold_link_credits(2, 1'b0, 1'b0, 1'b0);
    links_up(4'b0101);
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(600);
    drain(3000, "after the remap");
    $display("bench: link down: %0d transmit TLPs flushed from link 2, %0d receive TLPs cut off, bank 4 moved to link 0",
             stored, link.rx_cut);

    // Link 3 falls with receive TLPs that wait for outbound credits and one cut off. The flush
    // frees them all, so none of them leaves once the credits come back. Its transmit side stops
    // taking beats inside a five-line TLP, so the current TLP has made only some of its reads,
    // and the flush must return exactly the line credits of the reads not made.
    mesh[1].pool_size = stl_pkg::MAX_TLP_LINES;
    configure(stl_pkg::BIF_4X4, 4'b1100, 32'h7766_5544);
    links_up(4'b1111);
    wait_pool(1, "link 3 flush");
    mesh[1].hold_returns = 1'b1;
    link.tx_ready_percent[3] = 0;
    mesh[1].in_queue[3].push_back(five_line_tlp(held_class(model.held_desc[1][3]), 3));
    repeat (stl_pkg::MAX_TLP_LINES + 4)
      link.rx_queue[3].push_back(exact_tlp(stl_tlp::KIND_MWR, 1, 1'b0, 3));
    wait_accepted(3, 300, "link 3 flush");
    cut_tlp = five_line_tlp(held_class(model.rx_held[3]), 3);
    link.rx_queue[3].push_back(cut_tlp);
    waited = 0;
    while (link.rx_tlp[3] != cut_tlp || link.rx_beat[3] < 2) begin
      next_cycle();
      waited++;
      if (waited > 300)
        model.fail("link down: the receive TLP of link 3 to be cut off did not start");
    end
    link.rx_hold[3] = 1'b1;
    wait_link(10);
    stored = model.rx_pending[3].size();
    if (!model.rx_waiting(3))
      model.fail("link down: no receive TLP waits on link 3");
    if (lnk_tx_valid[3] !== 1'b1)
      model.fail("link down: the transmit TLP of link 3 is not held at its first beat");
    links_down(4'b1000);
    link.tx_ready_percent[3] = 100;
    wait_link(60);
    mesh[1].hold_returns = 1'b0;
    wait_not_busy(4'b1000, 600, "flush of link 3");
    lines_home(4'b1000, "flush of link 3");
    links_up(4'b1111);
    rx_profile = stl_traffic::PROFILE_RANDOM;
    tx_profile = stl_traffic::PROFILE_RANDOM;
    wait_link(300);
    drain(3000, "link 3 back");
    $display("bench: link down: %0d receive TLPs flushed from link 3", stored);

    short_down_sweep();
  endtask

  // MAIN
  initial begin
    logic [63:0] seed_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    revision_b0 = $test$plusargs("revision=b0");
    seed_value  = 64'(seed);
    rng         = new(seed_value);
    traffic_rng = new(seed_value ^ 64'h5DEE_CE66_D1CE_F00D);
    traffic     = new(traffic_rng);
    regs        = new();
    model       = new(regs);
    stl_sram_fault::clear();
    model.reserve = revision_b0 ? 2 : 0;
    link        = new(model, rng);
    mesh[0]     = new(0, model, rng);
    mesh[1]     = new(1, model, rng);
    edge_count          = 0;
    checks_on           = 1'b0;
    link_reset_before   = 1'b1;
    fabric_reset_before = 1'b1;
    rx_profile          = -1;
    tx_profile          = -1;
    feed_depth          = 4;
    busy_links          = '0;

    // Pins at rest, both resets asserted together. The reset pins fall just after time 0, so
    // that the synchronizers' asynchronous clears see an edge from a random start state, as the
    // silicon sees the level.
    rst_link_n      = 1'b1;
    rst_fabric_n    = 1'b1;
    #0.001;
    rst_link_n      = 1'b0;
    rst_fabric_n    = 1'b0;
    scan_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    lnk_up          = '0;
    lnk_rx_valid    = '0;
    lnk_rx_sop      = '0;
    lnk_rx_eop      = '0;
    lnk_rx_data     = '0;
    lnk_tx_ready    = '0;
    lnk_tx_credit   = '0;
    fab0_out_credit = 1'b0;
    fab0_in_valid   = 1'b0;
    fab0_in_data    = '0;
    fab0_in_sop     = 1'b0;
    fab0_in_eop     = 1'b0;
    fab0_in_link    = '0;
    fab0_init_ack   = 1'b0;
    fab1_out_credit = 1'b0;
    fab1_in_valid   = 1'b0;
    fab1_in_data    = '0;
    fab1_in_sop     = 1'b0;
    fab1_in_eop     = 1'b0;
    fab1_in_link    = '0;
    fab1_init_ack   = 1'b0;
    ahb_hsel        = 1'b0;
    ahb_haddr       = '0;
    ahb_htrans      = 2'b00;
    ahb_hwrite      = 1'b0;
    ahb_hsize       = 3'd2;
    ahb_hwdata      = '0;
    ahb_shared      = 1'b0;
    ahb_block_data  = 1'b0;
    bench_ready     = 1'b1;

    $display("bench: test %s seed %0d%s", test_name, seed, revision_b0 ? " revision B0" : "");
    wait_link(3);
    checks_on = 1'b1;
    start_up();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "bifurcation":  test_bifurcation();
      "ordering":     test_ordering();
      "credits":      test_credits();
      "ecc":          test_ecc();
      "resets":       test_resets();
      "registers":    test_registers();
      "backpressure": test_backpressure();
      "models":       test_models();
      "deadlock":     test_deadlock();
      "linkdown":     test_linkdown();
      default:        model.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_link(20);
    $display("bench: at most %0d receive and %0d transmit entries of a link were taken or promised at once, %0d transmit TLPs passed an older read",
             model.rx_peak, model.tx_peak, model.tx_passes);
    $display("FIGURE cycles %0d", edge_count);
    if (!model.failed)
      $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 60000;
    wait (bench_ready);
    while (edge_count < limit)
      @(posedge clk_link);
    model.fail($sformatf("watchdog: test %s still running after %0d link cycles", test_name, limit));
  end

endmodule
