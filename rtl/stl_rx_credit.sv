// Receive descriptor credits of one link, per class, out of the link's shared entries.
module stl_rx_credit
  import stl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // LINK STATE
  input  logic                    enable,             // the link can take traffic
  input  logic                    clear,              // link down or flushing

  // TLPS TAKEN AND ENTRIES FREED
  input  logic                    accept,             // first beat of a TLP taken
  input  logic                    accept_stored,      // and it got an entry
  input  logic [1:0]              accept_class,
  input  logic                    freed,              // an entry of the link freed
  input  logic [1:0]              freed_class,

  // GRANTS
  output logic [NUM_CLASSES-1:0]  credit              // registered, one pulse per credit
);

  localparam int OUT_BITS   = $clog2(CREDIT_AHEAD + 1);
  localparam int OCC_BITS   = $clog2(DESC_ENTRIES + 1);
  localparam int WINDOW     = USE_WINDOW;             // cycles of spending counted
  localparam int COUNT_BITS = USE_COUNT_BITS;

  // COUNTS
  // held = occupied + outstanding. The sum register holds the sum over the classes of
  // max(held, 1), so the shared-pool rule reduces to one compare: an idle class may always take
  // its single credit, a busy class needs the sum below DESC_ENTRIES.
  logic [NUM_CLASSES-1:0][OUT_BITS-1:0]    out_q;
  logic [NUM_CLASSES-1:0][OCC_BITS-1:0]    occupied_q;
  logic [OCC_BITS-1:0]                     sum_q;
  logic [1:0]                              pointer_q;
  logic [NUM_CLASSES-1:0][WINDOW-1:0]      spent_q;         // credits spent in the last cycles
  logic [NUM_CLASSES-1:0][COUNT_BITS-1:0]  spent_count_q;   // their number

  logic [NUM_CLASSES-1:0]                  out_zero;
  logic [NUM_CLASSES-1:0]                  occupied_zero;
  logic [NUM_CLASSES-1:0]                  held_some;       // held >= 1
  logic [NUM_CLASSES-1:0]                  held_more;       // held >= 2
  logic [NUM_CLASSES-1:0][OUT_BITS-1:0]    out_left;        // outstanding after this cycle's spend
  logic [NUM_CLASSES-1:0][OUT_BITS-1:0]    allow_q;         // unused credits each class may hold
  logic [NUM_CLASSES-1:0]                  allowed;
  logic [NUM_CLASSES-1:0]                  grant;
  logic [NUM_CLASSES-1:0]                  spend;
  logic [NUM_CLASSES-1:0]                  occupy;
  logic [NUM_CLASSES-1:0]                  free;
  logic                                    shrink;
  logic                                    room;

  // Spends and frees of this cycle
  // A TLP taken without a credit of its class is not counted, and a freed entry that no count
  // holds is ignored, so a faulty sender cannot wrap a count. The sum then stays at or above the
  // true figure until the link goes down, which only withholds credits.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      out_zero[c]      = (out_q[c] == '0);
      occupied_zero[c] = (occupied_q[c] == '0);
      held_some[c]     = !out_zero[c] || !occupied_zero[c];
      held_more[c]     = (out_q[c] > OUT_BITS'(1)) || (occupied_q[c] > OCC_BITS'(1))
                       || (!out_zero[c] && !occupied_zero[c]);
      spend[c]         = accept && (accept_class == 2'(c)) && !out_zero[c];
      occupy[c]        = spend[c] && accept_stored;
      free[c]          = freed && (freed_class == 2'(c)) && !occupied_zero[c];
      out_left[c]      = out_q[c] - OUT_BITS'(spend[c]);
    end
  end

  // GRANT RULES
  // The entry freed in this cycle counts as free already. Its rows were released at the last
  // edge, and a TLP on a credit granted now starts two edges later at the earliest, by when the
  // ingress sees the entry free. The sum after this cycle then stays within DESC_ENTRIES whichever
  // class is granted.
  // Each class may hold allow_q unused credits: CREDIT_AHEAD for the class that the link sent most
  // often in the last WINDOW cycles, 2 for another class sent at least twice, and 1 for the rest.
  // The leading class is the one whose next TLP is most likely, and a class that stops sending
  // keeps at most two entries from it. A credit spent in this cycle no longer counts as held. Both
  // cases are worked out from registers and the spend only selects, since it arrives late from the
  // beat decode.
  always_comb begin
    logic [NUM_CLASSES-1:0] if_kept;                  // allowed when no credit is spent now
    logic [NUM_CLASSES-1:0] if_spent;                 // allowed when one is spent now
    shrink = |(free & held_more);
    room   = (sum_q < OCC_BITS'(DESC_ENTRIES)) || (shrink && (sum_q == OCC_BITS'(DESC_ENTRIES)));
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if_kept[c]  = out_q[c] < allow_q[c];
      if_spent[c] = out_q[c] <= allow_q[c];
      allowed[c]  = (spend[c] ? if_spent[c] : if_kept[c]) && enable && (!held_some[c] || room);
    end
  end

  // Allowances from the spending counts, registered, so that the grant reads no compare
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      allow_q[c] <= OUT_BITS'(stl_allowance(spent_count_q, c));
    end
  end

  // Rotating priority, starting at the pointer
  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int k = 0; k < NUM_CLASSES; k++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (!found && allowed[c] && ((int'(pointer_q) + k) % NUM_CLASSES == c)) begin
          grant[c] = 1'b1;
          found    = 1'b1;
        end
      end
    end
  end

  // COUNT UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_q         <= '0;
      occupied_q    <= '0;
      sum_q         <= OCC_BITS'(NUM_CLASSES);
      pointer_q     <= '0;
      spent_q       <= '0;
      spent_count_q <= '0;
      credit        <= '0;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        out_q[c]         <= out_left[c] + OUT_BITS'(grant[c]);
        occupied_q[c]    <= occupied_q[c] + OCC_BITS'(occupy[c]) - OCC_BITS'(free[c]);
        spent_q[c]       <= {spent_q[c][WINDOW-2:0], spend[c]};
        spent_count_q[c] <= spent_count_q[c] + COUNT_BITS'(spend[c]) - COUNT_BITS'(spent_q[c][WINDOW-1]);
      end
      if ((|(grant & ~free & held_some)) && !(|(free & ~grant & held_more))) begin
        sum_q <= sum_q + OCC_BITS'(1);
      end else if (!(|(grant & ~free & held_some)) && (|(free & ~grant & held_more))) begin
        sum_q <= sum_q - OCC_BITS'(1);
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (grant[c]) begin
          pointer_q <= 2'((c + 1) % NUM_CLASSES);
        end
      end
      credit <= grant;
    end
  end

endmodule
