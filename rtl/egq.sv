module egq
  import oqs_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // broadcast in
  input  logic         bc_valid,
  input  logic [3:0]   bc_dest,
  input  logic [511:0] bc_data,
  input  logic [15:0]  bc_tag,

  // free reports
  output logic         fr_valid,
  output logic [2:0]   fr_class,

  // configuration
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // grants
  input  logic         gr_valid,
  input  logic [1:0]   gr_port,
  output logic [3:0]   gr_hold,

  // dequeued cells
  output logic         dq_valid,
  output logic [1:0]   dq_port,
  output logic [511:0] dq_data,
  output logic [15:0]  dq_tag,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  logic                                  cell_clk;
  logic                                  cell_valid;
  logic [3:0]                            cell_dest;
  logic [15:0]                           cell_tag;
  logic [511:0]                          cell_data;
  logic [1:0]                            cell_copies_less_one;
  logic [3:0][NUM_CLASSES-1:0]           arrival;
  logic [3:0][NUM_CLASSES-1:0]           cell_select;

  logic                                  cfg_write;
  logic [3:0]                            cfg_class;
  logic [11:0]                           cfg_quantum;

  logic                                  grant_valid;
  logic [1:0]                            grant_port;
  logic [3:0]                            grant_hit;
  logic                                  grant_lead;
  logic [NUM_CLASSES-1:0]                grant_lead_select;
  logic [NUM_CLASSES-1:0]                grant_allowed;

  logic [3:0][8:0]                       pending;
  logic [3:0][8:0]                       pending_up;
  logic [3:0][8:0]                       pending_down;
  logic [3:0]                            pending_inc;
  logic [3:0]                            pending_dec;
  logic [3:0]                            port_arrival;
  logic [3:0]                            port_granted;
  logic [3:0]                            lead_waiting;
  logic [3:0]                            lead_now;
  logic [3:0][NUM_CLASSES-1:0]           lead_select;
  logic [3:0][NUM_CLASSES-1:0]           lead_select_now;

  logic [3:0]                            write_bank;
  logic [3:0][5:0]                       first_free;
  logic [7:0]                            write_addr;

  logic [NUM_CLASSES-1:0][11:0]          quantum;

  logic [3:0][NUM_CLASSES-1:0]           queue_nonempty;
  logic [3:0][NUM_CLASSES-1:0]           queue_single;
  logic [3:0][NUM_CLASSES-1:0][5:0]      queue_head_lenm1;
  logic [3:0][NUM_CLASSES-1:0]           served_select;
  logic [3:0][2:0]                       served;
  logic [3:0][7:0]                       offer_addr;
  logic [3:0][3:0]                       offer_bank;
  logic [3:0][12:0]                      offer_meta;
  logic [3:0]                            offer_next;
  logic [2:0]                            grant_class;
  logic [7:0]                            grant_addr;
  logic [3:0]                            grant_bank;
  logic [12:0]                           grant_meta;
  logic                                  grant_next;

  logic                                  read_valid;
  logic [1:0]                            read_port;
  logic [2:0]                            read_class;
  logic [7:0]                            read_addr;
  logic [12:0]                           read_meta;
  logic [3:0]                            read_bank;
  logic                                  read_next;
  logic                                  release_last;

  logic                                  fetch_valid;
  logic [1:0]                            fetch_port;
  logic [2:0]                            fetch_class;
  logic [3:0]                            fetch_select;
  logic [5:0]                            fetch_index;
  logic [12:0]                           fetch_meta;
  logic                                  fetch_next;
  logic [511:0]                          fetch_data;

  logic [3:0]                            bank_ce;
  logic [3:0]                            bank_we;
  logic [3:0][5:0]                       bank_addr;
  logic [3:0][511:0]                     bank_rdata;

  logic [3:0]                            link_ce;
  logic [3:0]                            link_we;
  logic [3:0][7:0]                       link_addr;
  logic [3:0][31:0]                      link_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0]                      link_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                  dq_clk;
  logic                                  dq_rst_n;

  // input register
  clock_gate u_cell_gate (
    .clk         (core_clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk)
    cell_data <= bc_data;

  // Each port's class decode is registered at the input, to give every queue
  // its enqueue select from a flop of its own.
  for (genvar q = 0; q < 4; q++) begin : gen_arrival
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : gen_class
      assign arrival[q][c] = bc_valid && bc_dest[q] && bc_tag[15:13] == 3'(c);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cell_valid  <= 1'b0;
      cell_dest   <= 4'd0;
      cell_tag    <= 16'd0;
      cell_select <= '0;
    end else begin
      cell_valid  <= bc_valid;
      cell_dest   <= bc_dest;
      cell_tag    <= bc_tag;
      cell_select <= arrival;
    end
  end

  // Lead cells. The partition keeps a copy of the arbiter's pending count for
  // each port, from the admissions and grants that it sees one cycle after the
  // arbiter. A cell admitted while its port has nothing pending is the port's
  // lead cell, and the next grant to the port must send it.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      port_arrival[q]    = cell_valid && cell_dest[q];
      port_granted[q]    = gr_valid && gr_port == 2'(q);
      pending_inc[q]     = port_arrival[q] && !port_granted[q];
      pending_dec[q]     = port_granted[q] && !port_arrival[q];
      pending_up[q]      = pending[q] + 9'd1;
      pending_down[q]    = pending[q] - 9'd1;
      lead_now[q]        = lead_waiting[q] || (port_arrival[q] && pending[q] == 9'd0);
      lead_select_now[q] = lead_waiting[q] ? lead_select[q] : cell_select[q];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!core_rst_n) begin
        pending[q]      <= 9'd0;
        lead_waiting[q] <= 1'b0;
        lead_select[q]  <= '0;
      end else begin
        // The grant arrives late in the cycle, so both counts are formed
        // ahead and the grant only selects. Written as a mux, synthesis
        // merged the two adders into one whose operand waits for the grant
        // (egq-22: -85.4 ps from gr_port[0]).
        pending[q] <= ({9{pending_inc[q]}} & pending_up[q])
                    | ({9{pending_dec[q]}} & pending_down[q])
                    | ({9{!pending_inc[q] && !pending_dec[q]}} & pending[q]);

        lead_waiting[q] <= lead_now[q] && !port_granted[q];
        lead_select[q]  <= lead_select_now[q];
      end
    end
  end

  // grant register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_valid       <= 1'b0;
      grant_port        <= 2'd0;
      grant_hit         <= 4'd0;
      grant_lead        <= 1'b0;
      grant_lead_select <= '0;
    end else begin
      grant_valid       <= gr_valid;
      grant_port        <= gr_port;
      grant_hit         <= gr_valid ? 4'd1 << gr_port : 4'd0;
      grant_lead        <= gr_valid && lead_now[gr_port];
      grant_lead_select <= lead_select_now[gr_port];
    end
  end

  // a lead grant offers its scheduler only the lead cell's class
  assign grant_allowed = grant_lead ? grant_lead_select : '1;

  // quanta, below 64 taken as 64
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_write   <= 1'b0;
      cfg_class   <= 4'd0;
      cfg_quantum <= 12'd0;
    end else begin
      cfg_write   <= cfg_valid;
      cfg_class   <= cfg_addr;
      cfg_quantum <= cfg_data[11:0];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!core_rst_n)
        quantum[c] <= 12'd64;
      else if (cfg_write && cfg_class == 4'(c))
        quantum[c] <= cfg_quantum[11:6] == 6'd0 ? 12'd64 : cfg_quantum;
    end
  end

  // allocation and reference counts
  egq_alloc u_alloc (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .write_valid (cell_valid),
    .write_bank  (write_bank),
    .first_free  (first_free),
    .read_bank   (read_bank),
    .free_valid  (fr_valid),
    .free_bank   (fetch_select),
    .free_index  (fetch_index)
  );

  always_comb begin
    write_addr = 8'd0;
    for (int b = 0; b < 4; b++)
      write_addr = write_addr | ({8{write_bank[b]}} & {2'(b), first_free[b]});
  end

  assign cell_copies_less_one = 2'(3'(cell_dest[0]) + 3'(cell_dest[1]) + 3'(cell_dest[2]) + 3'(cell_dest[3]) - 3'd1);

  egq_refcount u_refcount (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .set_bank      (write_bank),
    .set_index     (first_free),
    .set_remaining (cell_copies_less_one),
    .release_valid (read_valid),
    .release_addr  (read_addr),
    .release_last  (release_last)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fr_valid <= 1'b0;
      fr_class <= 3'd0;
    end else begin
      fr_valid <= read_valid && release_last;
      fr_class <= read_valid && release_last ? read_class : 3'd0;
    end
  end

  // Each port runs its own scheduler every cycle, so the grant only selects a
  // finished result and no port state crosses the partition before the choice.
  for (genvar q = 0; q < 4; q++) begin : gen_port
    egq_sched u_sched (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .quantum       (quantum),
      .grant         (grant_hit[q]),
      .allowed       (grant_allowed),
      .nonempty      (queue_nonempty[q]),
      .single        (queue_single[q]),
      .head_lenm1    (queue_head_lenm1[q]),
      .served_select (served_select[q]),
      .served        (served[q])
    );

    egq_queue u_queue (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .enq_select     (cell_select[q]),
      .enq_class      (cell_tag[15:13]),
      .enq_meta       (cell_tag[12:0]),
      .enq_addr       (write_addr),
      .deq_select     (grant_hit[q] ? served_select[q] : '0),
      .link_read      (read_valid && read_next && read_port == 2'(q)),
      .link_read_addr (read_addr),
      .link_done      (fetch_valid && fetch_next && fetch_port == 2'(q)),
      .link_class     (fetch_class),
      .ram_ce         (link_ce[q]),
      .ram_we         (link_we[q]),
      .ram_addr       (link_addr[q]),
      .ram_wdata      (link_wdata[q]),
      .ram_rdata      (link_rdata[q][23:0]),
      .nonempty       (queue_nonempty[q]),
      .single         (queue_single[q]),
      .head_lenm1     (queue_head_lenm1[q]),
      .offer_addr     (offer_addr[q]),
      .offer_bank     (offer_bank[q]),
      .offer_meta     (offer_meta[q]),
      .offer_next     (offer_next[q]),
      .hold           (gr_hold[q])
    );
  end

  ram_256x32 u_link0 (.clk(core_clk), .ce(link_ce[0]), .we(link_we[0]), .addr(link_addr[0]), .wdata(link_wdata[0]), .rdata(link_rdata[0]));
  ram_256x32 u_link1 (.clk(core_clk), .ce(link_ce[1]), .we(link_we[1]), .addr(link_addr[1]), .wdata(link_wdata[1]), .rdata(link_rdata[1]));
  ram_256x32 u_link2 (.clk(core_clk), .ce(link_ce[2]), .we(link_we[2]), .addr(link_addr[2]), .wdata(link_wdata[2]), .rdata(link_rdata[2]));
  ram_256x32 u_link3 (.clk(core_clk), .ce(link_ce[3]), .we(link_we[3]), .addr(link_addr[3]), .wdata(link_wdata[3]), .rdata(link_rdata[3]));

  // granted port's head
  always_comb begin
    grant_class = 3'd0;
    grant_addr  = 8'd0;
    grant_bank  = 4'd0;
    grant_meta  = 13'd0;
    grant_next  = 1'b0;
    for (int q = 0; q < 4; q++) begin
      grant_class = grant_class | ({3{grant_hit[q]}} & served[q]);
      grant_addr  = grant_addr | offer_addr[q];
      grant_bank  = grant_bank | offer_bank[q];
      grant_meta  = grant_meta | offer_meta[q];
      grant_next  = grant_next | offer_next[q];
    end
  end

  // read register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_port  <= 2'd0;
      read_class <= 3'd0;
      read_addr  <= 8'd0;
      read_meta  <= 13'd0;
      read_bank  <= 4'd0;
      read_next  <= 1'b0;
    end else begin
      read_valid <= grant_valid;
      read_port  <= grant_port;
      read_class <= grant_class;
      read_addr  <= grant_addr;
      read_meta  <= grant_meta;
      read_bank  <= grant_bank;
      read_next  <= grant_next;
    end
  end

  // cell buffer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b]   = read_bank[b] || write_bank[b];
      bank_we[b]   = !read_bank[b];
      bank_addr[b] = read_bank[b] ? read_addr[5:0] : first_free[b];
    end
  end

  ram_64x256 u_bank0_lo (.clk(core_clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(cell_data[255:0]),   .rdata(bank_rdata[0][255:0]));
  ram_64x256 u_bank0_hi (.clk(core_clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(cell_data[511:256]), .rdata(bank_rdata[0][511:256]));
  ram_64x256 u_bank1_lo (.clk(core_clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(cell_data[255:0]),   .rdata(bank_rdata[1][255:0]));
  ram_64x256 u_bank1_hi (.clk(core_clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(cell_data[511:256]), .rdata(bank_rdata[1][511:256]));
  ram_64x256 u_bank2_lo (.clk(core_clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(cell_data[255:0]),   .rdata(bank_rdata[2][255:0]));
  ram_64x256 u_bank2_hi (.clk(core_clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(cell_data[511:256]), .rdata(bank_rdata[2][511:256]));
  ram_64x256 u_bank3_lo (.clk(core_clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(cell_data[255:0]),   .rdata(bank_rdata[3][255:0]));
  ram_64x256 u_bank3_hi (.clk(core_clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(cell_data[511:256]), .rdata(bank_rdata[3][511:256]));

  // fetch register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_port   <= 2'd0;
      fetch_class  <= 3'd0;
      fetch_select <= 4'd0;
      fetch_index  <= 6'd0;
      fetch_meta   <= 13'd0;
      fetch_next   <= 1'b0;
    end else begin
      fetch_valid  <= read_valid;
      fetch_port   <= read_port;
      fetch_class  <= read_class;
      fetch_select <= read_bank;
      fetch_index  <= read_addr[5:0];
      fetch_meta   <= read_meta;
      fetch_next   <= read_next;
    end
  end

  always_comb begin
    fetch_data = 512'd0;
    for (int b = 0; b < 4; b++)
      fetch_data = fetch_data | ({512{fetch_select[b]}} & bank_rdata[b]);
  end

  // The output stage takes the reset one cycle late from a register of its
  // own, because the reset pin is on the far edge from the 512 data flops.
  // Valid, tag and data still clear together.
  always_ff @(posedge core_clk)
    dq_rst_n <= core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!dq_rst_n) begin
      dq_valid <= 1'b0;
      dq_port  <= 2'd0;
      dq_tag   <= 16'd0;
    end else begin
      dq_valid <= fetch_valid;
      dq_port  <= fetch_valid ? fetch_port : 2'd0;
      dq_tag   <= fetch_valid ? {fetch_class, fetch_meta} : 16'd0;
    end
  end

  // The data register has no reset. Its clock runs in reset and for one
  // cycle after each cell, so it holds zero whenever dq_valid is low.
  clock_gate u_dq_gate (
    .clk         (core_clk),
    .enable      (fetch_valid || dq_valid || !dq_rst_n),
    .test_enable (scan_en),
    .gated_clk   (dq_clk)
  );

  always_ff @(posedge dq_clk)
    dq_data <= dq_rst_n ? fetch_data : 512'd0;

  assign scan_out = 2'b00;

  // Assertions wait for a first reset. In a gate-level run of the top the
  // reset comes from pipeline registers that start at random values.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge core_clk)
    if (!core_rst_n)
      reset_seen <= 1'b1;

  // top-level guarantees
  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n && cell_valid)
      cell_has_class: assert (cell_dest != 4'd0 && 4'(cell_tag[15:13]) < 4'(NUM_CLASSES));

    if (reset_seen && core_rst_n && gr_valid)
      grant_spacing: assert (!(grant_valid && grant_port == gr_port) && !(read_valid && read_port == gr_port));
  end

endmodule
