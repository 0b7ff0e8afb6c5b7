// AHB-Lite register file, link-domain configuration and error counters.
module stl_regs
  import stl_pkg::*;
(
  input  logic                         clk_fabric,
  input  logic                         rst_fabric_n,     // synchronized
  input  logic                         clk_link,
  input  logic                         rst_link_n,       // synchronized

  // AHB-LITE
  input  logic                         ahb_hsel,
  input  logic [11:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [31:0]                  ahb_hrdata,

  // LINK STATE
  input  logic [NUM_LINKS-1:0]         link_up,          // registered lnk_up
  input  logic [NUM_LINKS-1:0]         rx_busy,
  input  logic [NUM_LINKS-1:0]         tx_busy,
  input  logic [NUM_PORTS-1:0]         init_busy,
  output logic [NUM_PORTS-1:0]         init_start,

  // BANK ERROR EVENTS
  input  logic [NUM_BANKS-1:0]         err_rx_corr,
  input  logic [NUM_BANKS-1:0]         err_rx_uncorr,
  input  logic [NUM_BANKS-1:0]         err_tx_corr,
  input  logic [NUM_BANKS-1:0]         err_tx_uncorr,

  // CONFIGURATION OF THE TOP UNITS
  output logic [1:0]                   cfg_bifurcation,
  output logic [NUM_LINKS-1:0]         cfg_link_port,
  output logic [NUM_BANKS-1:0]         cfg_bank_enable,
  output logic [NUM_BANKS-1:0][1:0]    cfg_bank_link,

  // CONFIGURATION OF EACH BANK
  output logic [NUM_BANKS-1:0][1:0]    cfg_link,
  output logic [NUM_BANKS-1:0][1:0]    cfg_width,
  output logic [NUM_BANKS-1:0]         cfg_port,
  output logic [NUM_BANKS-1:0]         cfg_enable,
  output logic [NUM_BANKS-1:0][1:0]    cfg_inject_rx,
  output logic [NUM_BANKS-1:0][1:0]    cfg_inject_tx
);

  localparam logic [31:0] ID_VALUE       = 32'h53544C00;
  localparam int          COUNT_KINDS    = 4;   // rx corrected, rx uncorrectable, tx corrected, tx uncorrectable
  localparam int          GRAY_BITS      = 6;
  localparam int          PENDING_BITS   = 4;
  localparam logic [1:0]  HTRANS_NONSEQ  = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ     = 2'b11;

  // Link-domain register index, haddr[4:2] above 0x100
  localparam logic [2:0]  INDEX_LINK_CONFIG = 3'd0;
  localparam logic [2:0]  INDEX_BANK_MAP    = 3'd1;
  localparam logic [2:0]  INDEX_ECC_INJECT  = 3'd2;
  localparam logic [2:0]  INDEX_PORT_INIT   = 3'd3;
  localparam logic [2:0]  INDEX_LINK_STATUS = 3'd4;

  // ==========================================================================
  // FABRIC DOMAIN: ADDRESS PHASE
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ERROR
  } bus_state_t;

  bus_state_t state_q;

  logic                   transfer;
  logic                   word_access;
  logic                   select_id;
  logic                   select_status;
  logic [COUNT_KINDS-1:0] select_count;
  logic                   select_link;
  logic                   bad_access;
  logic [COUNT_KINDS-1:0] count_clear;

  // A response of this block that hready ends while hreadyout is 0 was owed to a data phase that
  // is another slave's (Data phase of this block, below). The response is dropped there, and the
  // bus side takes the address phase of that edge as in IDLE.
  logic bus_free;

  assign transfer    = ahb_hsel
                     & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ))
                     & ahb_hready
                     & bus_free;
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  assign select_id     = (ahb_haddr[11:2] == 10'h000);
  assign select_status = (ahb_haddr[11:2] == 10'h001);
  assign select_link   = (ahb_haddr[11:5] == 7'h08) & (ahb_haddr[4:2] <= INDEX_LINK_STATUS);

  always_comb begin
    for (int k = 0; k < COUNT_KINDS; k++) begin
      select_count[k] = (ahb_haddr[11:4] == 8'h01) & (ahb_haddr[3:2] == 2'(k));
    end
  end

  assign bad_access = ~word_access | ~(select_id | select_status | (|select_count) | select_link);

  assign count_clear = {COUNT_KINDS{transfer & ahb_hwrite & word_access}} & select_count;

  // ==========================================================================
  // FABRIC DOMAIN: READ DATA
  // ==========================================================================

  logic [COUNT_KINDS-1:0][31:0] error_count_q;
  logic                         link_reset_status;
  logic [NUM_LINKS-1:0]         link_up_status;
  logic [31:0]                  status_value;
  logic [31:0]                  fabric_read_value;

  // Bit 8 is RX_UNCORR_SEEN in B0 and reads 0 here.
  assign status_value = {23'd0, 1'b0, link_up_status, 3'd0, link_reset_status};

  // Read data are selected by haddr[4:2] alone to keep the full decode off
  // this path. The value is used only when the full decode hits a fabric
  // register. A counter clears at the end of the data phase of its write, so
  // a read in that data phase returns zero in place of the old count.
  logic                   read_id;
  logic                   read_status;
  logic [COUNT_KINDS-1:0] read_count;
  logic [COUNT_KINDS-1:0] count_clear_q;

  assign read_id     = (ahb_haddr[4:2] == 3'd0);
  assign read_status = (ahb_haddr[4:2] == 3'd1);

  always_comb begin
    for (int k = 0; k < COUNT_KINDS; k++) begin
      read_count[k] = (ahb_haddr[4:2] == 3'(4 + k)) & ~count_clear_q[k];
    end
  end

  always_comb begin
    fabric_read_value = ({32{read_id}} & ID_VALUE)
                      | ({32{read_status}} & status_value);
    for (int k = 0; k < COUNT_KINDS; k++) begin
      fabric_read_value = fabric_read_value | ({32{read_count[k]}} & error_count_q[k]);
    end
  end

  // ==========================================================================
  // FABRIC DOMAIN: RESPONSE
  // ==========================================================================

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [2:0]  access_index_q;
  logic        access_write_q;
  logic        request_q;
  logic        ack_fabric;
  logic        request_busy;
  logic        issue;
  logic        answer_error_q;
  logic [31:0] answer_data_q;

  assign request_busy = request_q ^ ack_fabric;
  assign issue        = (state_q == STATE_ISSUE) & ~request_busy & ~link_reset_status;

  // Data phase of this block
  // The bus side keeps following the bus in a fabric reset. An address phase can still end then,
  // with hready from another slave, and a data phase that the reset meets still waits for this
  // block, so both are answered after the release.
  logic data_phase_q;
  logic data_phase_next;
  logic both_reset;

  // While the bus side also sees the link reset, as at power-up, a low hready is taken as a data
  // phase of this block. The flop then starts known, and a transfer that meets both resets still
  // ends in ERROR. The ERROR reaches the bus only if the data phase is this block's.
  assign both_reset      = ~rst_fabric_n & link_reset_status;
  assign data_phase_next = ahb_hready ? (ahb_hsel & ahb_htrans[1]) : (data_phase_q | both_reset);

  always_ff @(posedge clk_fabric) begin
    data_phase_q <= data_phase_next;
  end

  // Only such an ERROR can be owed to another slave's data phase: every other wait state follows
  // an address phase of this block, and then hready is this block's hreadyout.
  assign bus_free = (state_q == STATE_IDLE) | ((state_q == STATE_ERROR) & ~hreadyout_q & ahb_hready);

  // Access taken by the link domain
  // It is being sent, awaits its answer, or is in the last cycle of an OKAY. In that cycle a low
  // hready shows that the reset meets this data phase and not the next one.
  logic link_answered_q;
  logic link_taken;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      link_answered_q <= 1'b0;
    end else begin
      link_answered_q <= (state_q == STATE_WAIT) & ~request_busy
                       & ~answer_error_q & ~link_reset_status;
    end
  end

  assign link_taken = (state_q == STATE_WAIT) | (link_answered_q & ~ahb_hready) | issue;

  // A data phase that meets the reset waits through it. One that the link domain took, which can
  // happen at the first edge of the reset, then waits for its answer, unless the link domain is
  // in reset too. An answer that the reset cuts off in its last cycle is taken again, since the
  // link domain keeps it until the next access. Any other data phase ends in ERROR.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      hresp_q     <= 1'b0;
      hrdata_q    <= '0;
      hreadyout_q <= ~data_phase_next;
      if (!data_phase_next) begin
        state_q <= STATE_IDLE;
      end else if (link_taken & ~link_reset_status) begin
        state_q <= STATE_WAIT;
      end else begin
        state_q <= STATE_ERROR;
      end
    end else if (bus_free) begin
      state_q     <= STATE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      if (transfer) begin
        hrdata_q <= fabric_read_value;
        if (bad_access) begin
          state_q     <= STATE_ERROR;
          hreadyout_q <= 1'b0;
          hresp_q     <= 1'b1;
        end else if (select_link) begin
          state_q     <= STATE_ISSUE;
          hreadyout_q <= 1'b0;
        end
      end
    end else begin
      case (state_q)
        // An access is refused here while the fabric side sees the link reset. Sent on, one
        // made late in the reset could reach the handshake after its release and be served.
        STATE_ISSUE: begin
          if (link_reset_status) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else if (issue) begin
            state_q <= STATE_WAIT;
          end
        end

        // The handshake sees the link reset two link cycles late and may
        // answer OKAY meanwhile. The reset state crosses in u_status_sync and
        // changed before that answer did, so it arrives with the answer at
        // the latest and turns it into ERROR.
        STATE_WAIT: begin
          if (!request_busy) begin
            if (answer_error_q | link_reset_status) begin
              state_q <= STATE_ERROR;
              hresp_q <= 1'b1;
            end else begin
              state_q     <= STATE_IDLE;
              hreadyout_q <= 1'b1;
              hrdata_q    <= answer_data_q;
            end
          end
        end

        // An ERROR owed across a fabric reset arrives with hresp low, so its first cycle comes
        // after one more wait state and hresp stays OKAY until then.
        STATE_ERROR: begin
          hresp_q <= 1'b1;
          if (hresp_q) begin
            state_q     <= STATE_IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (transfer) begin
      access_index_q <= ahb_haddr[4:2];
      access_write_q <= ahb_hwrite;
    end
  end

  assign ahb_hreadyout = hreadyout_q & rst_fabric_n;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // ==========================================================================
  // LINK-DOMAIN ACCESS HANDSHAKE
  // ==========================================================================

  // The held access is not reset, and issue does not depend on the fabric
  // reset. A transfer that is in flight when the fabric reset asserts
  // therefore completes in the link domain, and the bus side answers it
  // after the release.
  logic [2:0]  held_index_q;
  logic        held_write_q;
  logic [31:0] held_wdata_q;

  // While the fabric domain is in reset and sees the link domain in reset,
  // as at power-up, the toggle is cleared, so it starts known. A fabric
  // reset alone leaves it alone.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n && link_reset_status) begin
      request_q <= 1'b0;
    end else if (issue) begin
      request_q <= ~ack_fabric;
    end
  end

  // The cleared toggle can reach the link domain after its handshake has left the reset, and
  // it is then served as an access. The held access becomes a read with the clear, so that the
  // last write is not repeated.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n && link_reset_status) begin
      held_write_q <= 1'b0;
    end else if (issue) begin
      held_index_q <= access_index_q;
      held_write_q <= access_write_q;
      held_wdata_q <= ahb_hwdata;
    end
  end

  logic request_link;
  logic ack_q;

  stl_sync u_request_sync (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_link)
  );

  stl_sync u_ack_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (ack_q),
    .q     (ack_fabric)
  );

  // The handshake sees the link reset two cycles late and fully synchronous.
  // Its assertion is asynchronous, and taken directly it could toggle the
  // acknowledge in one cycle and load the answer in another.
  logic handshake_rst_n;

  stl_sync u_handshake_reset (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (rst_link_n),
    .q     (handshake_rst_n)
  );

  logic        access_q;
  logic        write_refused;
  logic [31:0] link_read_value;

  always_ff @(posedge clk_link) begin
    if (!handshake_rst_n) begin
      access_q <= 1'b0;
      ack_q    <= request_link;
      if (request_link != ack_q) begin
        answer_error_q <= 1'b1;
        answer_data_q  <= '0;
      end
    end else begin
      access_q <= (request_link != ack_q) & ~access_q;
      if (access_q) begin
        ack_q          <= ~ack_q;
        answer_error_q <= held_write_q & write_refused;
        answer_data_q  <= held_write_q ? 32'd0 : link_read_value;
      end
    end
  end

  // ==========================================================================
  // LINK-DOMAIN REGISTERS
  // ==========================================================================

  logic [1:0]                bifurcation_q;
  logic [NUM_LINKS-1:0]      link_port_q;
  logic [NUM_BANKS-1:0]      bank_enable_q;
  logic [NUM_BANKS-1:0][1:0] bank_link_q;
  logic [NUM_BANKS-1:0]      inject_banks_q;
  logic [1:0]                inject_rx_mode_q;
  logic [1:0]                inject_tx_mode_q;
  logic [NUM_PORTS-1:0]      init_start_q;

  logic                      write_config;
  logic                      write_map;
  logic                      write_inject;
  logic                      write_init;

  assign write_config = access_q & held_write_q & (held_index_q == INDEX_LINK_CONFIG) & ~write_refused;
  assign write_map    = access_q & held_write_q & (held_index_q == INDEX_BANK_MAP) & ~write_refused;
  assign write_inject = access_q & held_write_q & (held_index_q == INDEX_ECC_INJECT);
  assign write_init   = access_q & held_write_q & (held_index_q == INDEX_PORT_INIT);

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      bifurcation_q    <= BIF_X16;
      link_port_q      <= '0;
      bank_enable_q    <= '1;
      bank_link_q      <= '0;
      inject_banks_q   <= '0;
      inject_rx_mode_q <= INJECT_OFF;
      inject_tx_mode_q <= INJECT_OFF;
      init_start_q     <= '0;
    end else begin
      if (write_config) begin
        bifurcation_q <= held_wdata_q[1:0];
        link_port_q   <= held_wdata_q[7:4];
      end

      if (write_map) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          bank_link_q[b]   <= held_wdata_q[4*b +: 2];
          bank_enable_q[b] <= held_wdata_q[4*b + 2];
        end
      end

      if (write_inject) begin
        inject_banks_q   <= held_wdata_q[7:0];
        inject_rx_mode_q <= held_wdata_q[9:8];
        inject_tx_mode_q <= held_wdata_q[11:10];
      end

      init_start_q <= write_init ? held_wdata_q[NUM_PORTS-1:0] : '0;
    end
  end

  // WRITE GUARDS
  // A link counts as in use while it is up and afterwards until its flush has emptied it, so a
  // remap never leaves a descriptor or a line in flight on a bank that changed hands.
  logic [NUM_LINKS-1:0]      link_in_use;
  logic [1:0]                new_bifurcation;
  logic [NUM_LINKS-1:0]      new_link_port;
  logic [NUM_BANKS-1:0]      new_enable;
  logic [NUM_BANKS-1:0][1:0] new_link;
  logic [NUM_BANKS-1:0]      bank_changed;
  logic [NUM_BANKS-1:0]      bank_live;
  logic                      config_refused;
  logic                      map_refused;

  assign link_in_use     = link_up | rx_busy | tx_busy;
  assign new_bifurcation = held_wdata_q[1:0];
  assign new_link_port   = held_wdata_q[7:4];

  assign config_refused = ((new_bifurcation != bifurcation_q) & (|link_in_use))
                        | (|((new_link_port ^ link_port_q) & link_in_use));

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      new_link[b]     = held_wdata_q[4*b +: 2];
      new_enable[b]   = held_wdata_q[4*b + 2];
      bank_changed[b] = (new_link[b] != bank_link_q[b]) | (new_enable[b] != bank_enable_q[b]);
      bank_live[b]    = (bank_enable_q[b] & link_in_use[bank_link_q[b]])
                      | (new_enable[b] & link_in_use[new_link[b]]);
    end
  end

  assign map_refused = |(bank_changed & bank_live);

  assign write_refused = ((held_index_q == INDEX_LINK_CONFIG) & config_refused)
                       | ((held_index_q == INDEX_BANK_MAP) & map_refused);

  // READ VALUE
  always_comb begin
    link_read_value = '0;
    case (held_index_q)
      INDEX_LINK_CONFIG: begin
        link_read_value[1:0] = bifurcation_q;
        link_read_value[7:4] = link_port_q;
      end
      INDEX_BANK_MAP: begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          link_read_value[4*b +: 2] = bank_link_q[b];
          link_read_value[4*b + 2]  = bank_enable_q[b];
        end
      end
      INDEX_ECC_INJECT: begin
        link_read_value[7:0]   = inject_banks_q;
        link_read_value[9:8]   = inject_rx_mode_q;
        link_read_value[11:10] = inject_tx_mode_q;
      end
      INDEX_PORT_INIT: begin
        link_read_value[NUM_PORTS-1:0] = init_busy;
      end
      INDEX_LINK_STATUS: begin
        link_read_value[3:0]   = link_up;
        link_read_value[11:8]  = rx_busy;
        link_read_value[15:12] = tx_busy;
      end
      default: begin
        link_read_value = '0;
      end
    endcase
  end

  // ==========================================================================
  // CONFIGURATION OUTPUTS
  // ==========================================================================

  assign cfg_bifurcation = bifurcation_q;
  assign cfg_link_port   = link_port_q;
  assign cfg_bank_enable = bank_enable_q;
  assign cfg_bank_link   = bank_link_q;
  assign init_start      = init_start_q;

  always_ff @(posedge clk_link) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      cfg_link[b]      <= bank_link_q[b];
      cfg_width[b]     <= stl_link_width(bifurcation_q, bank_link_q[b]);
      cfg_port[b]      <= link_port_q[bank_link_q[b]];
      cfg_enable[b]    <= bank_enable_q[b];
      cfg_inject_rx[b] <= inject_banks_q[b] ? inject_rx_mode_q : INJECT_OFF;
      cfg_inject_tx[b] <= inject_banks_q[b] ? inject_tx_mode_q : INJECT_OFF;
    end
  end

  // ==========================================================================
  // ERROR EVENTS: LINK DOMAIN
  // ==========================================================================

  // The counting state is reset only while both domains are in reset. A link
  // reset alone leaves the Gray counts running, so events still in flight
  // reach the fabric side and no count ever jumps back to zero under it.
  logic fabric_running_link;
  logic count_rst_n;

  stl_sync u_fabric_running_sync (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (rst_fabric_n),
    .q     (fabric_running_link)
  );

  assign count_rst_n = rst_link_n | fabric_running_link;

  logic [COUNT_KINDS-1:0][NUM_BANKS-1:0]    error_event_q;
  logic [COUNT_KINDS-1:0][PENDING_BITS-1:0] pending_q;
  logic [COUNT_KINDS-1:0]                   count_increment;
  logic [COUNT_KINDS-1:0][GRAY_BITS-1:0]    count_fabric;

  always_ff @(posedge clk_link) begin
    if (!count_rst_n) begin
      error_event_q <= '0;
    end else begin
      error_event_q <= {err_tx_uncorr, err_tx_corr, err_rx_uncorr, err_rx_corr};
    end
  end

  // Events beyond one per cycle wait in a pending count, which saturates
  // rather than wraps.
  for (genvar k = 0; k < COUNT_KINDS; k++) begin : g_count
    logic [PENDING_BITS:0] pending_sum;

    assign count_increment[k] = (|error_event_q[k]) | (|pending_q[k]);

    always_comb begin
      pending_sum = {1'b0, pending_q[k]};
      for (int b = 0; b < NUM_BANKS; b++) begin
        pending_sum = pending_sum + {{PENDING_BITS{1'b0}}, error_event_q[k][b]};
      end
      pending_sum = pending_sum - {{PENDING_BITS{1'b0}}, count_increment[k]};
    end

    always_ff @(posedge clk_link) begin
      if (!count_rst_n) begin
        pending_q[k] <= '0;
      end else if (pending_sum[PENDING_BITS]) begin
        pending_q[k] <= '1;
      end else begin
        pending_q[k] <= pending_sum[PENDING_BITS-1:0];
      end
    end

    // The destination side is not reset: it follows the source through a
    // fabric reset, so the first difference after the reset holds only new
    // events.
    stl_gray_sync #(
      .WIDTH(GRAY_BITS)
    ) u_count_sync (
      .clk_source   (clk_link),
      .rst_source_n (count_rst_n),
      .increment    (count_increment[k]),
      .clk_dest     (clk_fabric),
      .rst_dest_n   (1'b1),
      .count_dest   (count_fabric[k])
    );
  end

  // ==========================================================================
  // STATUS CROSSING
  // ==========================================================================

  logic link_running;

  stl_sync #(
    .WIDTH(1 + NUM_LINKS)
  ) u_status_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     ({rst_link_n, link_up}),
    .q     ({link_running, link_up_status})
  );

  assign link_reset_status = ~link_running;

  // ==========================================================================
  // ERROR COUNTERS: FABRIC DOMAIN
  // ==========================================================================

  logic [COUNT_KINDS-1:0][GRAY_BITS-1:0] count_q;
  logic [COUNT_KINDS-1:0][GRAY_BITS-1:0] previous_q;

  always_ff @(posedge clk_fabric) begin
    count_q    <= count_fabric;
    previous_q <= count_q;
  end

  // The Gray counts return to zero when the link domain sees both resets,
  // up to three link cycles after the fabric reset ends. Differences are
  // ignored for 15 fabric cycles after the reset so that this step is never
  // added.
  logic [3:0] settle_q;
  logic       count_settled;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      settle_q <= '1;
    end else if (!count_settled) begin
      settle_q <= settle_q - 1'b1;
    end
  end

  assign count_settled = (settle_q == '0);

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      count_clear_q <= '0;
    end else begin
      count_clear_q <= count_clear;
    end
  end

  for (genvar k = 0; k < COUNT_KINDS; k++) begin : g_counter
    logic [GRAY_BITS-1:0] count_added_q;
    logic [32:0]          count_sum;

    always_ff @(posedge clk_fabric) begin
      if (!count_settled) begin
        count_added_q <= '0;
      end else begin
        count_added_q <= count_q[k] - previous_q[k];
      end
    end

    assign count_sum = {1'b0, error_count_q[k]} + {27'd0, count_added_q};

    always_ff @(posedge clk_fabric) begin
      if (!rst_fabric_n) begin
        error_count_q[k] <= '0;
      end else if (count_clear_q[k]) begin
        error_count_q[k] <= {26'd0, count_added_q};
      end else if (count_sum[32]) begin
        error_count_q[k] <= '1;
      end else begin
        error_count_q[k] <= count_sum[31:0];
      end
    end
  end

endmodule
