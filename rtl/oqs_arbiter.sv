module oqs_arbiter
  import oqs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [NUM_PORTS-1:0]            port_admitted,
  input  logic [NUM_PORTS-1:0]            egr_credit,
  input  logic [NUM_PORTS-1:0]            port_hold,
  input  logic [NUM_PORTS-1:0][11:0]      credit_limit,
  input  logic                            egress_enable,

  output logic [NUM_PARTITIONS-1:0]       gr_valid,
  output logic [NUM_PARTITIONS-1:0][1:0]  gr_port
);

  logic [NUM_PARTITIONS-1:0] group_rst_n;
  logic [NUM_PORTS-1:0][8:0] pending;
  logic [NUM_PORTS-1:0][11:0] outstanding;
  logic [NUM_PORTS-1:0]      hold;
  logic                      enable;
  logic [NUM_PORTS-1:0]      granted_1;
  logic [NUM_PORTS-1:0]      granted_2;
  logic [NUM_PORTS-1:0]      after_last;
  logic [NUM_PORTS-1:0]      express;
  logic [NUM_PORTS-1:0][2:0] express_wait;
  logic [NUM_PORTS-1:0]      overdue;

  logic [NUM_PORTS-1:0]      pending_any;
  logic [NUM_PORTS-1:0]      credit_ok;
  logic [NUM_PORTS-1:0]      credit_taken;
  logic [NUM_PORTS-1:0]      pending_up;
  logic [NUM_PORTS-1:0]      pending_down;
  logic [NUM_PORTS-1:0]      sent_up;
  logic [NUM_PORTS-1:0]      sent_down;

  logic [NUM_PORTS-1:0]      ready;
  logic [NUM_PORTS-1:0]      eligible;
  logic [NUM_PORTS-1:0]      arrival;
  logic [NUM_PORTS-1:0]      express_now;
  logic [NUM_PORTS-1:0]      express_eligible;
  logic [NUM_PORTS-1:0]      express_timely;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0]      express_blocked;
  logic [NUM_PORTS-1:0]      arrival_below;
  logic [NUM_PORTS-1:0]      plain_grant;
  logic [NUM_PORTS-1:0]      express_grant;
  logic [NUM_PORTS-1:0]      grant;
  logic [NUM_PORTS-1:0]      below_grant;

  function automatic logic [11:0] step(logic [11:0] count, logic up, logic down);
    logic [11:0] count_up;
    logic [11:0] count_down;
    count_up   = count + 12'd1;
    count_down = count - 12'd1;
    if (up)
      return count_up;
    if (down)
      return count_down;
    return count;
  endfunction

  function automatic logic [NUM_PORTS-1:0] prefix_or(logic [NUM_PORTS-1:0] value);
    logic [NUM_PORTS-1:0] result;
    result = value;
    for (int shift = 1; shift < NUM_PORTS; shift = shift * 2)
      result = result | (result << shift);
    return result;
  endfunction

  function automatic logic [NUM_PORTS-1:0] round_robin(logic [NUM_PORTS-1:0] request,
                                                       logic [NUM_PORTS-1:0] after);
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] first_upper;
    logic [NUM_PORTS-1:0] first_any;
    upper       = request & after;
    first_upper = upper & ~(prefix_or(upper) << 1);
    first_any   = request & ~(prefix_or(request) << 1);
    return (upper != '0) ? first_upper : first_any;
  endfunction

  // One reset register for each group of four ports, beside the group's
  // counters, so that no reset net spans the arbiter inside the grant loop.
  // Keep stops synthesis from merging the copies.
  for (genvar group = 0; group < NUM_PARTITIONS; group++) begin : gen_reset
    (* keep *) always_ff @(posedge clk)
      group_rst_n[group] <= rst_n;
  end

  // gr_hold is registered beside the arbiter because u_egq0 lies half the die
  // away, and with it four cycles of grants are in flight, of which
  // the three-cycle spacing allows two, so a pending-link FIFO still peaks at
  // 14 of its 16 entries.
  always_ff @(posedge clk)
    hold <= port_hold;

  // CTRL.EGR_EN comes from the register block at the west end and is taken in a
  // cycle late, to keep that wire out of the grant loop.
  always_ff @(posedge clk)
    enable <= egress_enable;

  // eligibility: a ready port is kept from a grant only by an empty pending
  // count and the spacing
  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      ready[q]    = credit_ok[q] & ~hold[q] & enable;
      eligible[q] = (pending_any[q] | port_admitted[q])
                  & ready[q]
                  & ~granted_1[q]
                  & ~granted_2[q];
    end
  end

  // Each copy admitted for a ready port with nothing else pending makes the port
  // express at once, unicast or multicast, so the copy can be granted in the
  // cycle after its admission. A port stays express while it is ready, until its
  // grant; in a cycle in which it is not ready it stops being express, so a port
  // held by its credit, gr_hold or CTRL.EGR_EN takes no place ahead of ports
  // that become express later.
  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      arrival[q]     = port_admitted[q] & ~pending_any[q] & ready[q];
      express_now[q] = express[q] | arrival[q];
    end
  end

  assign express_eligible = eligible & express_now;

  // Age of each pair of ports, written when the later one becomes express. Of
  // two ports that become express in the same cycle, the lower-numbered one is
  // older. The bits have no reset, because a pair is read only while both ports
  // are express.
  for (genvar low = 0; low < NUM_PORTS; low++) begin : gen_age
    for (genvar high = low + 1; high < NUM_PORTS; high++) begin : gen_pair
      logic low_first;

      always_ff @(posedge clk) begin
        if (arrival[high])
          low_first <= 1'b1;
        else if (arrival[low])
          low_first <= 1'b0;
      end

      assign ahead[high][low] = low_first;
      assign ahead[low][high] = ~low_first;
    end

    assign ahead[low][low] = 1'b0;
  end

  // An express port that has waited five cycles since its arrival can no
  // longer be granted within 12 cycles of its cell's acceptance, so it ranks
  // behind every express port that still can. Among ports of one rank the
  // oldest eligible one is granted. A port that becomes express in this cycle
  // is younger than every port already express, and than the lower-numbered
  // ports that become express with it, before its pair bits are written.
  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++)
      overdue[q] = express[q] & (express_wait[q] == 3'd5);
  end

  assign express_timely = express_eligible & ~overdue;
  assign arrival_below  = prefix_or(express_eligible & arrival) << 1;

  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (arrival[q])
        express_blocked[q] = (|(express_timely & express)) | arrival_below[q];
      else if (overdue[q])
        express_blocked[q] = (|express_timely) | (|(express_eligible & overdue & ahead[q]));
      else
        express_blocked[q] = |(express_timely & express & ahead[q]);
    end
  end

  // express and plain choice side by side, express first
  assign express_grant = express_eligible & ~express_blocked;
  assign plain_grant   = round_robin(eligible, after_last);
  assign grant         = (express_eligible != '0) ? express_grant : plain_grant;
  assign below_grant   = prefix_or(grant) << 1;

  // arbiter state
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (!group_rst_n[q / 4]) begin
        granted_1[q]  <= 1'b0;
        granted_2[q]  <= 1'b0;
        after_last[q] <= 1'b0;
        express[q]    <= 1'b0;
        express_wait[q] <= '0;
      end else begin
        granted_1[q] <= grant[q];
        granted_2[q] <= granted_1[q];
        express[q]   <= express_now[q] & ready[q] & ~grant[q];
        if (arrival[q])
          express_wait[q] <= 3'd1;
        else if (express_wait[q] != 3'd5)
          express_wait[q] <= express_wait[q] + 3'd1;
        if (grant != '0)
          after_last[q] <= below_grant[q];
      end
    end
  end

  // pending and outstanding counts
  // a credit that meets an empty count is dropped, even in a cycle with a grant
  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      credit_taken[q] = egr_credit[q] & (outstanding[q] != 12'd0);
      pending_up[q]   = port_admitted[q] & ~grant[q];
      pending_down[q] = grant[q] & ~port_admitted[q];
      sent_up[q]      = grant[q] & ~credit_taken[q];
      sent_down[q]    = credit_taken[q] & ~grant[q];
    end
  end

  // flags for the next cycle, chosen late by the grant as in the admission counts
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (!group_rst_n[q / 4]) begin
        pending[q]     <= '0;
        outstanding[q] <= '0;
        pending_any[q] <= 1'b0;
      end else begin
        pending[q]     <= 9'(step(12'(pending[q]), pending_up[q], pending_down[q]));
        outstanding[q] <= step(outstanding[q], sent_up[q], sent_down[q]);
        if (pending_up[q])
          pending_any[q] <= 1'b1;
        else if (pending_down[q])
          pending_any[q] <= (pending[q] != 9'd1);
        else
          pending_any[q] <= (pending[q] != 9'd0);
      end
    end
  end

  // The credit flag has no reset: it is loaded from the counts in every cycle,
  // and no port is pending while the counts are held in reset.
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (sent_up[q])
        credit_ok[q] <= ({1'b0, outstanding[q]} + 13'd1 < {1'b0, credit_limit[q]});
      else if (sent_down[q])
        credit_ok[q] <= (outstanding[q] <= credit_limit[q]);
      else
        credit_ok[q] <= (outstanding[q] < credit_limit[q]);
    end
  end

  // E2 grant register
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (!group_rst_n[p])
        gr_valid[p] <= 1'b0;
      else
        gr_valid[p] <= |grant[4*p +: 4];
    end
  end

  always_ff @(posedge clk)
    for (int p = 0; p < NUM_PARTITIONS; p++)
      gr_port[p] <= {grant[4*p+3] | grant[4*p+2], grant[4*p+3] | grant[4*p+1]};

endmodule
