module oqs_tb;

  localparam int MAX_CELLS   = 65536;
  localparam int MAX_CYCLES  = 131072;
  localparam int GUARD       = 192;
  localparam int MAX_PACKET  = 24;
  localparam int SETTLE      = 8;    // cycles after a write's response in which its effect may still lag
  localparam int BUS_WAITS   = 400;
  localparam int JUNK_BASE   = 32'h00F0_0000;
  localparam real HCLK_NS    = 2.5;

  // an entry is last counted by the admission registered one edge before its last copy reaches the MAC
  localparam int FREE_LAG    = 1;

  // bench-side link FIFO bound from which gr_hold may be high
  localparam int HOLD_MARGIN = 6;

  localparam logic [31:0] ID_VALUE = 32'h4F51_5301;

  localparam int ADDR_ID        = 'h0000;
  localparam int ADDR_PARAM     = 'h0004;
  localparam int ADDR_CTRL      = 'h0008;
  localparam int ADDR_STATUS    = 'h000C;
  localparam int ADDR_THRESH    = 'h0100;
  localparam int ADDR_QUANTUM   = 'h0140;
  localparam int ADDR_CREDIT    = 'h0180;
  localparam int ADDR_CNT_IN    = 'h0200;
  localparam int ADDR_CNT_OUT   = 'h0204;
  localparam int ADDR_DROP_MISS = 'h0208;
  localparam int ADDR_DROP_FULL = 'h020C;
  localparam int ADDR_OCC       = 'h0240;
  localparam int ADDR_FLOW      = 'h1000;

  localparam int REG_ADMIT  = 0;
  localparam int REG_PAUSE  = 8;
  localparam int REG_LIMIT  = 16;
  localparam int REG_EGR_EN = 32;
  localparam int REG_ING_EN = 33;
  localparam int REG_COUNT  = 34;
  localparam int REG_NOTES  = 64;

  localparam int PROBE_NONE    = 0;
  localparam int PROBE_EMPTY   = 1;
  localparam int PROBE_EXPRESS = 2;

  localparam int EXPRESS_NONE  = 0;
  localparam int EXPRESS_SURE  = 1;
  localparam int EXPRESS_MAYBE = 2;

  localparam int COPY_KEPT  = 1;
  localparam int COPY_DOUBT = 2;
  localparam int COPY_LEFT  = 3;

  localparam int PHASE_RESET = 0;
  localparam int PHASE_CLEAR = 1;
  localparam int PHASE_RUN   = 2;

  localparam int RESP_OKAY      = 0;
  localparam int RESP_ERROR     = 1;
  localparam int RESP_ABANDONED = 2;

  localparam int EXPECT_ANY   = 0;
  localparam int EXPECT_OKAY  = 1;
  localparam int EXPECT_VALUE = 2;
  localparam int EXPECT_ERROR = 3;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         ing_valid = 1'b0;
  logic [511:0] ing_data = '0;
  logic [31:0]  ing_tag = '0;
  logic         ing_ready;
  logic [4:0]   ing_slot;
  logic [7:0]   ing_xoff;

  logic         egr_valid;
  logic [3:0]   egr_port;
  logic [511:0] egr_data;
  logic [31:0]  egr_tag;
  logic [15:0]  egr_credit = '0;

  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         hready_block = 1'b0;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout && !hready_block;

  oqs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_tag       (ing_tag),
    .ing_ready     (ing_ready),
    .ing_slot      (ing_slot),
    .ing_xoff      (ing_xoff),
    .egr_valid     (egr_valid),
    .egr_port      (egr_port),
    .egr_data      (egr_data),
    .egr_tag       (egr_tag),
    .egr_credit    (egr_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks

  real core_half_ns = 0.581818;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  // odd phase, so that hclk edges drift across core_clk
  initial begin
    #0.37;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // failure and randomness

  bit failed = 1'b0;
  bit verbose = 1'b0;
  int cyc = 0;

  function automatic void fail(input string text);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at core cycle %0d (%0t): %s", cyc, $time, text);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic logic [511:0] random_block();
    logic [511:0] block;
    for (int word = 0; word < 16; word++)
      block[word*32 +: 32] = random_word();
    return block;
  endfunction

  // word 0 carries the cell number
  function automatic logic [511:0] payload_of(input int unsigned id);
    logic [511:0] data;
    int unsigned mix;
    mix = id * 32'h9E37_79B9 + 32'h7F4A_7C15;
    data[31:0] = id;
    for (int word = 1; word < 16; word++) begin
      mix ^= mix << 13;
      mix ^= mix >> 17;
      mix ^= mix << 5;
      data[word*32 +: 32] = mix ^ (id << word);
    end
    return data;
  endfunction

  function automatic logic [15:0] partition_ports(input int partition);
    return 16'hF << (4 * partition);
  endfunction

  function automatic int max_of(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_of(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // run state

  // variables rather than constants, so that Verilator keeps the run loops rolled up
  int    port_count = 16;
  int    source_count = 17;

  string test_name = "workload";
  int    num_classes = 8;
  int    phase = PHASE_RESET;
  int    fall_cycle = 0;
  int    release_cycle = 0;
  int    epoch = 0;
  int    epoch_start_cycle = 0;
  int    epoch_first_cell = 0;
  int    slot_expected = 0;
  bit    judging = 1'b0;
  bit    case_mode = 1'b0;

  // cells in acceptance order

  int          cell_count = 0;
  int          packet_count = 0;
  int          cell_cycle   [MAX_CELLS];
  int          cell_epoch   [MAX_CELLS];
  int          cell_prev    [MAX_CELLS];
  logic [4:0]  cell_source  [MAX_CELLS];
  logic [15:0] cell_dest    [MAX_CELLS];
  logic [2:0]  cell_class   [MAX_CELLS];
  logic [5:0]  cell_lenm1   [MAX_CELLS];
  bit          cell_sop     [MAX_CELLS];
  bit          cell_eop     [MAX_CELLS];
  bit          cell_miss    [MAX_CELLS];
  bit          cell_orphan  [MAX_CELLS];
  int          cell_probe   [MAX_CELLS];
  logic [15:0] cell_sent    [MAX_CELLS];
  int          cell_exit    [MAX_CELLS][16];

  // open packet per source

  bit          open_active [17];
  bit          open_miss   [17];
  logic [15:0] open_dest   [17];
  logic [2:0]  open_class  [17];
  int          open_last   [17];

  logic [31:0] flow_model [1024];

  // epoch counts

  int count_in = 0;
  int count_out = 0;
  int count_miss = 0;
  int count_orphan = 0;
  int port_list [16][$];
  int last_id [16][8];
  int credits_real [16];
  int cells_received [16];

  // per-cycle logs

  int          log_accept   [MAX_CYCLES];
  int          log_grant    [MAX_CYCLES];
  logic [15:0] log_credit   [MAX_CYCLES];
  logic [15:0] log_spurious [MAX_CYCLES];
  logic [7:0]  log_xoff     [MAX_CYCLES];

  // register history

  int reg_notes [REG_COUNT];
  int reg_from  [REG_COUNT][REG_NOTES];
  int reg_to    [REG_COUNT][REG_NOTES];
  int reg_value [REG_COUNT][REG_NOTES];

  logic [31:0] shadow [int];
  int quantum_write_cycle = 0;

  // OCC reads in mid-traffic

  int occ_read_partition [$];
  int occ_read_value [$];
  int occ_read_from [$];
  int occ_read_to [$];

  // sources

  // queue arrays are sized 32, not 17: Verilator 5.046 empties a queue in an array whose size is not a
  // power of two when push_back reaches it through a variable index
  logic [31:0] source_queue [32][$];
  int          source_probe [32][$];
  int          source_rate [17];
  bit          gen_on [17];
  int          gen_max_cells [17];
  int          gen_flows [32][$];
  logic [15:0] gen_mgmt_dest [$];
  int          gen_mgmt_class [$];
  bit          gen_chaos = 1'b0;
  bit          random_lengths = 1'b0;
  bit          junk_offers = 1'b1;

  int offer_kind = 0;
  int offer_source = 0;
  int offer_id = 0;
  int junk_count = 0;

  // egress MAC

  int          mac_fifo [16][$];
  int          mac_open [16][17][8];
  int          mac_open_cells [16][17][8];
  bit          mac_by_packet [16];
  int          mac_returnable [16];
  int          mac_peak [16];
  int          mac_closed_short = 0;
  bit          mac_hold [16];
  int          mac_delay [16];
  int          mac_chance [16];
  int          mac_release [16];
  logic [15:0] spurious_credit = '0;
  logic [15:0] credit_burst = '0;
  int          credit_burst_cycle = -1;
  bit          mac_stalls = 1'b0;
  bit          reset_credit_noise = 1'b0;
  int          egress_idle = 0;

  // throughput window

  int window_start = -1;
  int window_end = -1;
  int window_in = 0;
  int window_out = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  // case runs

  int          case_base = -1;
  int          case_in_cycle [$];
  logic [31:0] case_in_tag [$];
  logic [31:0] case_in_word [$];
  int          case_credit_cycle [$];
  logic [15:0] case_credit_mask [$];
  int          case_in_next = 0;
  int          case_credit_next = 0;
  int          case_expect_cycle [16][$];
  logic [31:0] case_expect_tag [16][$];
  logic [31:0] case_expect_word [16][$];
  int          case_out_count = 0;
  int          case_check_address [$];
  logic [31:0] case_check_data [$];

  // MAC room for one open packet per source and class, each a cell short of the longest packet
  function automatic int credit_reset();
    return 17 * num_classes * (MAX_PACKET - 1) + 1;
  endfunction

  // register history

  function automatic void reg_restart(input int at);
    for (int reg_index = 0; reg_index < REG_COUNT; reg_index++) begin
      reg_notes[reg_index] = 1;
      reg_from[reg_index][0] = -MAX_CYCLES;
      reg_to[reg_index][0] = -MAX_CYCLES;
    end
    for (int c = 0; c < 8; c++) begin
      reg_value[REG_ADMIT + c][0] = 'h100;
      reg_value[REG_PAUSE + c][0] = 'h100;
    end
    for (int q = 0; q < 16; q++)
      reg_value[REG_LIMIT + q][0] = credit_reset();
    reg_value[REG_EGR_EN][0] = 1;
    reg_value[REG_ING_EN][0] = 1;
  endfunction

  function automatic void reg_note(input int reg_index, input int from, input int to, input int value);
    int slot;
    slot = reg_notes[reg_index];
    if (slot >= REG_NOTES) begin
      fail("bench: register history full");
      return;
    end
    reg_from[reg_index][slot] = from;
    reg_to[reg_index][slot] = to;
    reg_value[reg_index][slot] = value;
    reg_notes[reg_index] = slot + 1;
  endfunction

  function automatic void reg_range(input int reg_index, input int at, output int low, output int high);
    int slot;
    slot = reg_notes[reg_index] - 1;
    while (slot > 0 && reg_from[reg_index][slot] > at)
      slot--;
    low = reg_value[reg_index][slot];
    high = low;
    while (slot > 0 && at < reg_to[reg_index][slot]) begin
      slot--;
      low = min_of(low, reg_value[reg_index][slot]);
      high = max_of(high, reg_value[reg_index][slot]);
    end
  endfunction

  function automatic void reg_span(input int reg_index, input int from, input int to, output int low, output int high);
    int a_low, a_high, b_low, b_high;
    reg_range(reg_index, from, a_low, a_high);
    reg_range(reg_index, to, b_low, b_high);
    low = min_of(a_low, b_low);
    high = max_of(a_high, b_high);
  endfunction

  // register map

  function automatic bit reg_is_core_side(input int address);
    return !(address == ADDR_ID || address == ADDR_PARAM || address == ADDR_STATUS);
  endfunction

  function automatic logic [31:0] reg_write_mask(input int address);
    if (address == ADDR_CTRL)
      return 32'h3;
    if (address >= ADDR_THRESH && address < ADDR_THRESH + 32)
      return 32'h01FF_01FF;
    if (address >= ADDR_QUANTUM && address < ADDR_QUANTUM + 32)
      return 32'h0000_0FFF;
    if (address >= ADDR_CREDIT && address < ADDR_CREDIT + 64)
      return 32'h0000_0FFF;
    if (address >= ADDR_FLOW && address < ADDR_FLOW + 4096)
      return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] param_value();
    return 32'h0004_1000 | num_classes;
  endfunction

  function automatic void shadow_restart();
    shadow.delete();
    shadow[ADDR_ID] = ID_VALUE;
    shadow[ADDR_CTRL] = 32'h3;
    for (int c = 0; c < 8; c++) begin
      shadow[ADDR_THRESH + 4 * c] = 32'h0100_0100;
      shadow[ADDR_QUANTUM + 4 * c] = 32'h40;
    end
    for (int q = 0; q < 16; q++)
      shadow[ADDR_CREDIT + 4 * q] = credit_reset();
    for (int index = 0; index < 1024; index++)
      flow_model[index] = '0;
  endfunction

  function automatic logic [31:0] shadow_value(input int address);
    if (address == ADDR_PARAM)
      return param_value();
    if (address == ADDR_STATUS)
      return 32'h1;
    if (address == ADDR_CNT_IN)
      return count_in;
    if (address == ADDR_CNT_OUT)
      return count_out;
    if (address == ADDR_DROP_MISS)
      return count_miss;
    if (address >= ADDR_FLOW && address < ADDR_FLOW + 4096)
      return flow_model[(address - ADDR_FLOW) >> 2];
    if (shadow.exists(address))
      return shadow[address];
    return 32'h0;
  endfunction

  // tags

  function automatic logic [31:0] port_tag(input int flow, input int lenm1, input bit sop, input bit eop);
    logic [31:0] tag;
    tag = random_word();
    tag[9:0] = flow[9:0];
    tag[15:10] = lenm1[5:0];
    tag[16] = sop;
    tag[17] = eop;
    return tag;
  endfunction

  function automatic logic [31:0] mgmt_tag(input logic [15:0] dest, input int class_code, input int lenm1, input bit sop, input bit eop);
    logic [31:0] tag;
    tag = random_word();
    tag[15:0] = dest;
    tag[18:16] = class_code[2:0];
    tag[24:19] = lenm1[5:0];
    tag[25] = sop;
    tag[26] = eop;
    return tag;
  endfunction

  function automatic int cell_length(input int id);
    return int'(cell_lenm1[id]) + 1;
  endfunction

  // sources

  function automatic void push_cell(input int source, input logic [31:0] tag, input int probe = PROBE_NONE);
    source_queue[source].push_back(tag);
    source_probe[source].push_back(probe);
  endfunction

  function automatic int pick_length(input bit last);
    if (!last && !random_lengths && random_below(8) != 0)
      return 63;
    return random_below(64);
  endfunction

  function automatic void push_flow_packet(input int source, input int flow, input int cells, input int probe = PROBE_NONE);
    for (int index = 0; index < cells; index++)
      push_cell(source, port_tag(flow, pick_length(index == cells - 1), index == 0, index == cells - 1), probe);
  endfunction

  function automatic void push_mgmt_packet(input logic [15:0] dest, input int class_code, input int cells, input int probe = PROBE_NONE);
    for (int index = 0; index < cells; index++)
      push_cell(16, mgmt_tag(dest, class_code, pick_length(index == cells - 1), index == 0, index == cells - 1), probe);
  endfunction

  function automatic void generate_packet(input int source);
    int cells;
    cells = 1 + random_below(gen_max_cells[source]);
    if (gen_chaos) begin
      int flow;
      flow = gen_flows[source].size() > 0 ? gen_flows[source][random_below(gen_flows[source].size())] : 0;
      if (source == 16) begin
        int pick;
        pick = random_below(gen_mgmt_dest.size());
        push_cell(16, mgmt_tag(gen_mgmt_dest[pick], gen_mgmt_class[pick], random_below(64),
                               random_below(10) < 3, random_below(10) < 3));
      end else
        push_cell(source, port_tag(flow, random_below(64), random_below(10) < 3, random_below(10) < 3));
      return;
    end
    if (source == 16) begin
      int pick;
      pick = random_below(gen_mgmt_dest.size());
      push_mgmt_packet(gen_mgmt_dest[pick], gen_mgmt_class[pick], cells);
    end else if (gen_flows[source].size() > 0)
      push_flow_packet(source, gen_flows[source][random_below(gen_flows[source].size())], cells);
  endfunction

  function automatic bit sources_empty();
    for (int source = 0; source < 17; source++)
      if (source_queue[source].size() > 0 || gen_on[source])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit mac_empty();
    for (int q = 0; q < 16; q++)
      if (mac_fifo[q].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // acceptance

  function automatic void accept_cell(input int id, input int source, input logic [31:0] tag, input int probe);
    bit sop, eop;
    logic [5:0] lenm1;
    if (id >= MAX_CELLS) begin
      fail("bench: too many cells for one run");
      return;
    end
    if (source == 16) begin
      lenm1 = tag[24:19];
      sop = tag[25];
      eop = tag[26];
    end else begin
      lenm1 = tag[15:10];
      sop = tag[16];
      eop = tag[17];
    end
    cell_cycle[id] = cyc;
    cell_epoch[id] = epoch;
    cell_source[id] = source[4:0];
    cell_lenm1[id] = lenm1;
    cell_sop[id] = sop;
    cell_eop[id] = eop;
    cell_probe[id] = probe;
    cell_sent[id] = '0;
    cell_miss[id] = 1'b0;
    cell_orphan[id] = 1'b0;
    cell_prev[id] = -1;
    for (int q = 0; q < 16; q++)
      cell_exit[id][q] = -1;

    if (sop) begin
      logic [15:0] dest;
      int class_code;
      bit valid;
      if (source == 16) begin
        dest = tag[15:0];
        class_code = tag[18:16];
        valid = 1'b1;
      end else begin
        logic [31:0] entry;
        entry = flow_model[tag[9:0]];
        dest = entry[15:0];
        class_code = entry[18:16];
        valid = entry[31];
      end
      open_active[source] = 1'b1;
      open_miss[source] = !valid || class_code >= num_classes;
      open_dest[source] = dest;
      open_class[source] = class_code[2:0];
      packet_count++;
    end else if (open_active[source])
      cell_prev[id] = open_last[source];

    if (!sop && !open_active[source]) begin
      cell_orphan[id] = 1'b1;
      if (verbose)
        $display("orphan cell %0d from source %0d, tag %h", id, source, tag);
      cell_dest[id] = '0;
      cell_class[id] = '0;
      count_orphan++;
    end else begin
      cell_miss[id] = open_miss[source];
      cell_dest[id] = open_miss[source] ? 16'h0 : open_dest[source];
      cell_class[id] = open_class[source];
      open_last[source] = id;
      if (open_miss[source])
        count_miss++;
    end
    if (eop)
      open_active[source] = 1'b0;

    log_accept[cyc] = id;
    count_in++;
    if (cyc >= window_start && cyc < window_end)
      window_in++;
  endfunction

  // egress

  function automatic void egress_cell(input int q, input logic [511:0] data, input logic [31:0] tag);
    int unsigned id;
    logic [31:0] expected_tag;
    int limit_low, limit_high;
    id = data[31:0];
    if (id >= JUNK_BASE && id < JUNK_BASE + 32'h0010_0000 && data == payload_of(id)) begin
      fail($sformatf("port %0d sent a cell that was offered while ing_ready was low", q));
      return;
    end
    if (id >= cell_count || data != payload_of(id)) begin
      fail($sformatf("port %0d sent a cell whose payload matches no accepted cell (word 0 = %h)", q, data[31:0]));
      return;
    end
    if (cell_epoch[id] != epoch && !(cell_epoch[id] == epoch - 1 && cyc < fall_cycle + 4)) begin
      fail($sformatf("cell %0d, accepted before a core reset, left port %0d after it", id, q));
      return;
    end
    if (!cell_dest[id][q]) begin
      string reason;
      reason = cell_miss[id] ? ", a dropped miss" : cell_orphan[id] ? ", a continuation with no open packet" : "";
      fail($sformatf("cell %0d left port %0d, which is not in its bitmap %h%s", id, q, cell_dest[id], reason));
      return;
    end
    if (cell_sent[id][q]) begin
      fail($sformatf("cell %0d left port %0d twice", id, q));
      return;
    end
    expected_tag = {16'h0, cell_class[id], cell_source[id], cell_eop[id], cell_sop[id], cell_lenm1[id]};
    if (tag !== expected_tag) begin
      fail($sformatf("cell %0d on port %0d: egr_tag %h, expected %h", id, q, tag, expected_tag));
      return;
    end
    if (cyc - cell_cycle[id] < 8) begin
      fail($sformatf("cell %0d left port %0d after %0d cycles, less than 8", id, q, cyc - cell_cycle[id]));
      return;
    end
    cell_sent[id][q] = 1'b1;
    cell_exit[id][q] = cyc;
    if (cell_epoch[id] != epoch)
      return;

    if (last_id[q][cell_class[id]] >= int'(id)) begin
      fail($sformatf("port %0d class %0d: cell %0d left after cell %0d, which was accepted later",
                     q, cell_class[id], id, last_id[q][cell_class[id]]));
      return;
    end
    last_id[q][cell_class[id]] = id;
    port_list[q].push_back(id);
    count_out++;
    cells_received[q]++;
    if (cyc >= window_start && cyc < window_end)
      window_out++;

    if (cyc < 6) begin
      fail("egress before any grant could be made");
      return;
    end
    log_grant[cyc - 6] = q;

    mac_fifo[q].push_back(cyc);
    mac_peak[q] = max_of(mac_peak[q], mac_fifo[q].size());
    mac_reassemble(q, id);
    reg_span(REG_LIMIT + q, cyc - 24, cyc, limit_low, limit_high);
    if (mac_fifo[q].size() > limit_high)
      fail($sformatf("port %0d holds %0d cells in its MAC FIFO, over CREDIT.LIMIT %0d", q, mac_fifo[q].size(), limit_high));
  endfunction

  // reassembly by port, source and class
  function automatic void mac_close(input int q, input int source, input int class_code);
    if (mac_by_packet[q])
      mac_returnable[q] += mac_open_cells[q][source][class_code];
    mac_open[q][source][class_code] = -1;
    mac_open_cells[q][source][class_code] = 0;
  endfunction

  function automatic void mac_reassemble(input int q, input int id);
    int source, class_code, open;
    source = cell_source[id];
    class_code = cell_class[id];
    open = mac_open[q][source][class_code];
    if (cell_sop[id]) begin
      if (open >= 0) begin
        // a packet without its end cell is closed by the next start of its source and class
        mac_closed_short++;
        mac_close(q, source, class_code);
      end
    end else if (open < 0 || cell_prev[id] != open) begin
      fail($sformatf("port %0d: cell %0d of source %0d class %0d arrived after cell %0d, not after cell %0d of its packet",
                     q, id, source, class_code, open, cell_prev[id]));
      return;
    end
    mac_open[q][source][class_code] = id;
    mac_open_cells[q][source][class_code]++;
    if (cell_eop[id])
      mac_close(q, source, class_code);
  endfunction

  function automatic void mac_restart();
    mac_closed_short = 0;
    for (int q = 0; q < 16; q++) begin
      mac_returnable[q] = 0;
      for (int source = 0; source < 17; source++)
        for (int c = 0; c < 8; c++) begin
          mac_open[q][source][c] = -1;
          mac_open_cells[q][source][c] = 0;
        end
    end
  endfunction

  function automatic void case_egress(input int q, input logic [511:0] data, input logic [31:0] tag);
    if (case_expect_tag[q].size() == 0) begin
      fail($sformatf("case: port %0d sent tag %h at cycle %0d, and none was expected", q, tag, cyc - case_base));
      return;
    end
    if (tag !== case_expect_tag[q][0] || data !== {16{case_expect_word[q][0]}}) begin
      fail($sformatf("case: port %0d at cycle %0d sent tag %h word %h, expected tag %h word %h", q, cyc - case_base,
                     tag, data[31:0], case_expect_tag[q][0], case_expect_word[q][0]));
      return;
    end
    if (case_expect_cycle[q][0] >= 0 && case_expect_cycle[q][0] != cyc - case_base) begin
      fail($sformatf("case: port %0d sent tag %h at cycle %0d, expected at %0d", q, tag, cyc - case_base, case_expect_cycle[q][0]));
      return;
    end
    void'(case_expect_cycle[q].pop_front());
    void'(case_expect_tag[q].pop_front());
    void'(case_expect_word[q].pop_front());
    case_out_count++;
  endfunction

  // core-side monitor

  always @(posedge core_clk) begin
    logic         sampled_valid, sampled_ready, sampled_egress;
    logic [4:0]   sampled_slot;
    logic [7:0]   sampled_xoff;
    logic [3:0]   sampled_port;
    logic [511:0] sampled_data;
    logic [31:0]  sampled_tag, sampled_ing_tag;
    logic [15:0]  sampled_credit;
    int low, high;

    sampled_valid = ing_valid;
    sampled_ready = ing_ready;
    sampled_slot = ing_slot;
    sampled_xoff = ing_xoff;
    sampled_egress = egr_valid;
    sampled_port = egr_port;
    sampled_data = egr_data;
    sampled_tag = egr_tag;
    sampled_ing_tag = ing_tag;
    sampled_credit = egr_credit;

    if (cyc >= MAX_CYCLES - 64)
      fail("bench: the run is longer than the cycle log");

    if (!failed && cyc >= fall_cycle + 4)
      judging = 1'b1;

    if (!failed && judging) begin
      if (phase != PHASE_RUN) begin
        if (cyc >= fall_cycle + 4) begin
          if (sampled_xoff != 0)
            fail($sformatf("ing_xoff %h during a core reset or the flow-table clear", sampled_xoff));
          if (sampled_egress)
            fail("egr_valid high more than 4 cycles into a core reset or during the flow-table clear");
          if (sampled_slot != 0)
            fail($sformatf("ing_slot %0d before the slot counter started", sampled_slot));
          if (phase == PHASE_RESET && sampled_ready)
            fail("ing_ready high during a core reset");
        end
        if (phase == PHASE_CLEAR && sampled_ready) begin
          if (cyc < release_cycle + 256)
            fail($sformatf("ing_ready rose %0d cycles after the core reset ended, before 1,024 entries could be cleared",
                           cyc - release_cycle));
          phase = PHASE_RUN;
          slot_expected = 0;
          epoch_start_cycle = cyc;
          epoch_first_cell = cell_count;
          count_in = 0;
          count_out = 0;
          count_miss = 0;
          count_orphan = 0;
          mac_restart();
          for (int q = 0; q < 16; q++) begin
            port_list[q].delete();
            credits_real[q] = 0;
            cells_received[q] = 0;
            for (int c = 0; c < 8; c++)
              last_id[q][c] = -1;
          end
          occ_read_partition.delete();
          occ_read_value.delete();
          occ_read_from.delete();
          occ_read_to.delete();
        end
      end

      if (phase == PHASE_RUN) begin
        if (sampled_slot != slot_expected)
          fail($sformatf("ing_slot %0d, expected %0d", sampled_slot, slot_expected));
        reg_range(REG_ING_EN, cyc, low, high);
        if (low == 1 && !sampled_ready)
          fail("ing_ready low while CTRL.ING_EN is 1");
        if (high == 0 && sampled_ready)
          fail("ing_ready high while CTRL.ING_EN is 0");
      end

      if (sampled_valid && sampled_ready) begin
        if (offer_kind == 2)
          fail("a cell offered while ing_ready was low at the falling edge was taken: ing_ready changed away from the clock edge");
        else if (offer_kind == 1 && !case_mode) begin
          accept_cell(offer_id, offer_source, sampled_ing_tag, source_probe[offer_source][0]);
          void'(source_queue[offer_source].pop_front());
          void'(source_probe[offer_source].pop_front());
          cell_count = offer_id + 1;
        end else if (offer_kind == 1)
          count_in++;
      end

      if (sampled_egress) begin
        egress_idle = 0;
        if (case_mode)
          case_egress(sampled_port, sampled_data, sampled_tag);
        else if (phase == PHASE_RUN || cyc < fall_cycle + 4)
          egress_cell(sampled_port, sampled_data, sampled_tag);
      end else begin
        egress_idle++;
        if (sampled_data != '0 || sampled_tag != '0)
          fail($sformatf("egr_data or egr_tag not 0 while egr_valid is low (tag %h)", sampled_tag));
      end

      if (verbose && cyc > 0 && (sampled_egress || sampled_xoff != log_xoff[cyc - 1]))
        $display("cycle %0d: egress %b port %0d word %h, ing_xoff %b", cyc, sampled_egress, sampled_port, sampled_data[31:0], sampled_xoff);

      if (phase == PHASE_RUN) begin
        log_credit[cyc] = sampled_credit;
        log_xoff[cyc] = sampled_xoff;
        for (int q = 0; q < 16; q++)
          if (sampled_credit[q] && !log_spurious[cyc][q])
            credits_real[q]++;
        slot_expected = (slot_expected == 16) ? 0 : slot_expected + 1;
      end
    end
    cyc++;
  end

  // ingress source and egress MAC, driven at the falling edge

  always @(negedge core_clk) begin
    int slot;
    logic [15:0] credit;

    offer_kind = 0;
    ing_valid = 1'b0;
    ing_tag = random_word();
    ing_data = random_block();

    slot = -1;
    if (phase == PHASE_RUN)
      slot = slot_expected;
    else if (phase == PHASE_CLEAR && ing_ready === 1'b1)
      slot = 0;

    if (case_mode) begin
      if (case_base < 0 && slot == 0 && ing_ready === 1'b1)
        case_base = cyc;
      if (case_base >= 0) begin
        while (case_in_next < case_in_cycle.size() && case_in_cycle[case_in_next] < cyc - case_base)
          case_in_next++;
        if (case_in_next < case_in_cycle.size() && case_in_cycle[case_in_next] == cyc - case_base) begin
          ing_valid = 1'b1;
          ing_tag = case_in_tag[case_in_next];
          ing_data = {16{case_in_word[case_in_next]}};
          offer_kind = 1;
        end
      end
    end else if (slot >= 0 && ing_ready === 1'b1) begin
      if (source_queue[slot].size() == 0 && gen_on[slot])
        generate_packet(slot);
      if (source_queue[slot].size() > 0 && random_below(256) < source_rate[slot]) begin
        offer_kind = 1;
        offer_source = slot;
        offer_id = cell_count;
        ing_valid = 1'b1;
        ing_tag = source_queue[slot][0];
        ing_data = payload_of(offer_id);
      end
    end else if (junk_offers && ing_ready !== 1'b1 && random_below(4) == 0) begin
      offer_kind = 2;
      ing_valid = 1'b1;
      ing_data = payload_of(JUNK_BASE + junk_count);
      junk_count = (junk_count + 1) % 32'h0010_0000;
    end

    credit = '0;
    if (case_mode) begin
      if (case_base >= 0) begin
        while (case_credit_next < case_credit_cycle.size() && case_credit_cycle[case_credit_next] < cyc - case_base)
          case_credit_next++;
        if (case_credit_next < case_credit_cycle.size() && case_credit_cycle[case_credit_next] == cyc - case_base)
          credit = case_credit_mask[case_credit_next];
      end
    end else if (phase == PHASE_RUN) begin
      if (mac_stalls && random_below(48) == 0) begin
        int q;
        q = random_below(16);
        mac_hold[q] = !mac_hold[q];
      end
      for (int q = 0; q < 16; q++) begin
        if (mac_by_packet[q]) begin
          if (mac_returnable[q] > 0 && mac_fifo[q].size() > 0) begin
            credit[q] = 1'b1;
            mac_returnable[q]--;
            void'(mac_fifo[q].pop_front());
          end
        end else if (mac_fifo[q].size() > 0 && cyc - mac_fifo[q][0] >= mac_delay[q] && random_below(100) < mac_chance[q]) begin
          if (!mac_hold[q] || mac_release[q] > 0) begin
            if (mac_hold[q])
              mac_release[q]--;
            credit[q] = 1'b1;
            void'(mac_fifo[q].pop_front());
          end
        end
      end
      for (int q = 0; q < 16; q++)
        if (credit_burst[q] && !credit[q] && mac_fifo[q].size() > 0) begin
          credit[q] = 1'b1;
          void'(mac_fifo[q].pop_front());
        end
      credit_burst = '0;
      log_spurious[cyc] = spurious_credit;
      credit |= spurious_credit;
      spurious_credit = '0;
    end else if (reset_credit_noise)
      credit = random_word();
    egr_credit = credit;
  end

  // hclk-side monitor

  int hclk_reset_edges = 0;
  int bus_idle_edges = 0;
  bit bus_busy = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (hclk_reset_edges > 0 && judging && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("the AHB-Lite slave is not idle (HREADYOUT 1, OKAY) while hresetn is low");
      hclk_reset_edges++;
    end else
      hclk_reset_edges = 0;
    if (bus_busy)
      bus_idle_edges = 0;
    else begin
      if (bus_idle_edges > 0 && hresetn && judging && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("HREADYOUT low or ERROR on an idle bus");
      bus_idle_edges++;
    end
  end

  // AHB-Lite master

  int          bus_count = 0;
  bit          bus_sel   [64];
  logic [1:0]  bus_trans [64];
  bit          bus_write [64];
  int          bus_addr  [64];
  logic [2:0]  bus_size  [64];
  logic [31:0] bus_wdata [64];
  logic [31:0] bus_rdata [64];
  int          bus_resp  [64];
  int          bus_waits [64];
  int          bus_start [64];
  int          bus_end   [64];
  real         bus_start_ns [64];
  int          bus_expect [64];
  logic [31:0] bus_expected [64];

  function automatic void bus_clear();
    bus_count = 0;
  endfunction

  function automatic int bus_add(input bit write, input int address, input logic [31:0] data = '0,
                                 input logic [1:0] trans = NONSEQ, input bit sel = 1'b1, input logic [2:0] size = 3'd2);
    int index;
    index = bus_count;
    bus_sel[index] = sel;
    bus_trans[index] = trans;
    bus_write[index] = write;
    bus_addr[index] = address;
    bus_size[index] = size;
    bus_wdata[index] = data;
    bus_rdata[index] = '0;
    bus_resp[index] = RESP_ABANDONED;
    bus_waits[index] = 0;
    bus_start[index] = -1;
    bus_start_ns[index] = 0.0;
    bus_end[index] = -1;
    bus_expect[index] = EXPECT_ANY;
    bus_expected[index] = '0;
    bus_notes[index] = 0;
    bus_count++;
    return index;
  endfunction

  function automatic void bus_queue(input bit write, input int address, input logic [31:0] data, input int expect_kind,
                                    input logic [31:0] expected = '0);
    int index;
    index = bus_add(write, address, data);
    bus_expect[index] = expect_kind;
    bus_expected[index] = expected;
  endfunction

  function automatic void bus_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = random_word();
    ahb_hwrite = random_word();
    ahb_hsize = random_word();
  endfunction

  // one process runs every sequence, so its code exists once; callers hand it work through two counters
  int bus_requests = 0;
  int bus_completions = 0;
  bit bus_now = 1'b0;

  bit          single_pending = 1'b0;
  bit          single_write = 1'b0;
  int          single_address = 0;
  logic [31:0] single_data = '0;
  int          single_expect = 0;
  logic [31:0] single_expected = '0;

  task automatic bus_run(input bit at_falling_edge = 1'b0);
    if (bus_busy)
      fail("bench: two AHB sequences at once");
    bus_now = at_falling_edge;
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  always begin
    wait (bus_requests > bus_completions);
    if (single_pending) begin
      bus_clear();
      bus_queue(single_write, single_address, single_data, single_expect, single_expected);
      single_pending = 1'b0;
    end
    bus_sequence();
    bus_judge();
    bus_completions++;
  end

  // responses and model updates
  function automatic void bus_judge();
    for (int index = 0; index < bus_count; index++) begin
      string name;
      name = bus_write[index] ? "write" : "read";
      if (verbose)
        $display("bus %s %h data %h rdata %h response %0d cycles %0d to %0d", name, bus_addr[index], bus_wdata[index],
                 bus_rdata[index], bus_resp[index], bus_start[index], bus_end[index]);
      note_finish(index);
      if ((bus_expect[index] == EXPECT_OKAY || bus_expect[index] == EXPECT_VALUE) && bus_resp[index] != RESP_OKAY)
        fail($sformatf("%s of %h ended with %s", name, bus_addr[index], bus_resp[index] == RESP_ERROR ? "ERROR" : "no response"));
      else if (bus_expect[index] == EXPECT_VALUE && bus_rdata[index] !== bus_expected[index])
        fail($sformatf("register %h reads %h, expected %h", bus_addr[index], bus_rdata[index], bus_expected[index]));
      else if (bus_expect[index] == EXPECT_ERROR && bus_resp[index] != RESP_ERROR)
        fail($sformatf("%s of %h while the core is not ready did not end with ERROR", name, bus_addr[index]));
    end
  endfunction

  task automatic bus_sequence();
    int next, active;
    bit error_first, finished;
    next = 0;
    active = -1;
    error_first = 1'b0;
    bus_busy = 1'b1;
    if (!bus_now)
      @(negedge hclk);
    forever begin
      if (next < bus_count) begin
        ahb_hsel = bus_sel[next];
        ahb_htrans = bus_trans[next];
        ahb_haddr = bus_addr[next][15:0];
        ahb_hwrite = bus_write[next];
        ahb_hsize = bus_size[next];
      end else
        bus_drive_idle();
      if (active >= 0 && bus_write[active])
        ahb_hwdata = bus_wdata[active];
      else
        ahb_hwdata = random_word();

      @(posedge hclk);
      if (!hresetn) begin
        @(negedge hclk);
        bus_drive_idle();
        bus_busy = 1'b0;
        return;
      end

      finished = 1'b0;
      if (active >= 0) begin
        if (!ahb_hreadyout) begin
          if (ahb_hresp) begin
            if (error_first)
              fail($sformatf("AHB transfer to %h: ERROR with HREADYOUT low for two cycles", bus_addr[active]));
            error_first = 1'b1;
          end else if (error_first)
            fail($sformatf("AHB transfer to %h: ERROR dropped back to OKAY before its second cycle", bus_addr[active]));
          bus_waits[active]++;
          if (bus_waits[active] > BUS_WAITS)
            fail($sformatf("AHB transfer to %h never completed", bus_addr[active]));
        end else begin
          if (ahb_hresp && !error_first)
            fail($sformatf("AHB transfer to %h: ERROR response in one cycle", bus_addr[active]));
          if (!ahb_hresp && error_first)
            fail($sformatf("AHB transfer to %h: first ERROR cycle followed by OKAY", bus_addr[active]));
          bus_resp[active] = ahb_hresp ? RESP_ERROR : RESP_OKAY;
          bus_rdata[active] = ahb_hrdata;
          bus_end[active] = cyc;
          error_first = 1'b0;
          finished = 1'b1;
        end
      end
      if (ahb_hready) begin
        if (active >= 0 && !finished)
          fail("bench: HREADY high during an extended data phase");
        active = -1;
        if (next < bus_count) begin
          active = next;
          bus_start[next] = cyc;
          bus_start_ns[next] = $realtime;
          note_start(next);
          next++;
        end
      end
      if (active < 0 && next >= bus_count)
        break;
      @(negedge hclk);
    end
    @(negedge hclk);
    bus_drive_idle();
    bus_busy = 1'b0;
  endtask


  // a write's window opens at its address phase and closes at its response
  int bus_note_reg  [64][2];
  int bus_note_slot [64][2];
  int bus_notes     [64];

  function automatic void note_add(input int index, input int reg_index, input int value);
    bus_note_reg[index][bus_notes[index]] = reg_index;
    bus_note_slot[index][bus_notes[index]] = reg_notes[reg_index];
    bus_notes[index]++;
    reg_note(reg_index, bus_start[index], MAX_CYCLES, value);
  endfunction

  function automatic void note_start(input int index);
    int address;
    logic [31:0] value;
    bus_notes[index] = 0;
    if (!bus_write[index] || !bus_sel[index] || !bus_trans[index][1])
      return;
    address = bus_addr[index] & 32'hFFFC;
    value = bus_wdata[index] & reg_write_mask(address);
    if (address == ADDR_CTRL) begin
      note_add(index, REG_ING_EN, value[0]);
      note_add(index, REG_EGR_EN, value[1]);
    end else if (address >= ADDR_THRESH && address < ADDR_THRESH + 32) begin
      note_add(index, REG_ADMIT + (address - ADDR_THRESH) / 4, value[8:0]);
      note_add(index, REG_PAUSE + (address - ADDR_THRESH) / 4, value[24:16]);
    end else if (address >= ADDR_CREDIT && address < ADDR_CREDIT + 64)
      note_add(index, REG_LIMIT + (address - ADDR_CREDIT) / 4, value[11:0]);
  endfunction

  function automatic void note_finish(input int index);
    int address;
    logic [31:0] mask, value;
    for (int note = 0; note < bus_notes[index]; note++) begin
      int reg_index, slot;
      reg_index = bus_note_reg[index][note];
      slot = bus_note_slot[index][note];
      if (bus_resp[index] == RESP_OKAY)
        reg_to[reg_index][slot] = bus_end[index] + SETTLE;
      else if (bus_resp[index] == RESP_ERROR) begin
        reg_value[reg_index][slot] = reg_value[reg_index][slot - 1];
        reg_to[reg_index][slot] = bus_start[index];
      end
    end
    if (!bus_write[index] || !bus_sel[index] || !bus_trans[index][1] || bus_resp[index] != RESP_OKAY)
      return;
    address = bus_addr[index] & 32'hFFFC;
    mask = reg_write_mask(address);
    value = bus_wdata[index] & mask;
    if (mask == 0)
      return;
    if (address >= ADDR_FLOW && address < ADDR_FLOW + 4096)
      flow_model[(address - ADDR_FLOW) >> 2] = value;
    else
      shadow[address] = value;
    if (address >= ADDR_QUANTUM && address < ADDR_QUANTUM + 32)
      quantum_write_cycle = bus_end[index] + SETTLE;
  endfunction

  task automatic bus_one(input bit write, input int address, input logic [31:0] data, input int expect_kind,
                         input logic [31:0] expected = '0);
    single_write = write;
    single_address = address;
    single_data = data;
    single_expect = expect_kind;
    single_expected = expected;
    single_pending = 1'b1;
    bus_run();
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    bus_one(1'b1, address, data, EXPECT_OKAY);
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    bus_one(1'b0, address, '0, EXPECT_OKAY);
    data = bus_rdata[0];
  endtask

  task automatic check_register(input int address, input logic [31:0] expected);
    bus_one(1'b0, address, '0, EXPECT_VALUE, expected);
  endtask

  task automatic expect_error(input bit write, input int address);
    bus_one(write, address, 32'hFFFF_FFFF, EXPECT_ERROR);
  endtask

  task automatic flow_write(input int index, input logic [15:0] dest, input int class_code, input bit valid = 1'b1);
    logic [31:0] value;
    value = random_word();
    value[15:0] = dest;
    value[18:16] = class_code[2:0];
    value[31] = valid;
    reg_write(ADDR_FLOW + 4 * index, value);
  endtask

  // waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(input int limit = 20000);
    int stop;
    stop = cyc + limit;
    while (!sources_empty()) begin
      @(posedge core_clk);
      if (cyc > stop)
        fail("the sources could not send their cells");
    end
  endtask

  // sources empty, egress quiet and every credit back
  task automatic drain(input int quiet = 64, input int limit = 20000);
    int stop;
    stop = cyc + limit;
    forever begin
      @(posedge core_clk);
      if (sources_empty() && egress_idle >= quiet && mac_empty())
        break;
      if (cyc > stop)
        fail("the core did not drain");
    end
  endtask

  task automatic wait_ready(input int limit = 2000);
    int stop;
    stop = cyc + limit;
    while (phase != PHASE_RUN) begin
      @(posedge core_clk);
      if (cyc > stop)
        fail("ing_ready never rose after the core reset");
    end
  endtask

  // STATUS.CORE_READY crosses to hclk after ing_ready rises, and core-side accesses before it end with ERROR
  task automatic wait_core_ready();
    logic [31:0] value;
    int stop;
    stop = cyc + 400;
    value = '0;
    while (!value[0]) begin
      reg_read(ADDR_STATUS, value);
      if (cyc > stop)
        fail("STATUS.CORE_READY did not follow ing_ready");
    end
  endtask

  // resets

  function automatic void core_reset_models();
    for (int q = 0; q < 16; q++) begin
      mac_fifo[q].delete();
      mac_release[q] = 0;
    end
    for (int source = 0; source < 17; source++)
      open_active[source] = 1'b0;
    shadow_restart();
    reg_restart(cyc);
  endfunction

  function automatic void core_reset_fall();
    core_rst_n = 1'b0;
    fall_cycle = cyc;
    phase = PHASE_RESET;
    epoch++;
    core_reset_models();
  endfunction

  task automatic core_reset_assert(input real offset_ns = 0.217);
    @(negedge core_clk);
    #(offset_ns);
    core_reset_fall();
  endtask

  task automatic core_reset_release(input real offset_ns = 0.333);
    @(negedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b1;
    release_cycle = cyc;
    phase = PHASE_CLEAR;
  endtask

  task automatic start_core();
    logic [31:0] value;
    fork
      begin
        repeat (5) @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (12) @(negedge core_clk);
        #0.217;
        core_rst_n = 1'b1;
        release_cycle = cyc;
        phase = PHASE_CLEAR;
      end
    join
    reg_read(ADDR_PARAM, value);
    num_classes = value[7:0];
    if (num_classes < 4 || num_classes > 8 || value[31:8] !== 24'h000410)
      fail($sformatf("PARAM reads %h", value));
    shadow_restart();
    reg_restart(cyc);
    wait_ready();
    wait_core_ready();
  endtask

  // MAC set-up

  function automatic void mac_normal();
    mac_stalls = 1'b0;
    for (int q = 0; q < 16; q++) begin
      mac_hold[q] = 1'b0;
      mac_delay[q] = 2 + random_below(6);
      mac_chance[q] = 60;
      mac_release[q] = 0;
      mac_by_packet[q] = 1'b0;
    end
  endfunction

  // post-run checks over one epoch

  int occ_base = 0;
  int occ_span = 0;
  shortint occ_low[];
  shortint occ_high[];

  function automatic int occ_index(input int row, input int at);
    if (at < occ_base)
      at = occ_base;
    if (at > occ_base + occ_span - 1)
      at = occ_base + occ_span - 1;
    return row * occ_span + (at - occ_base);
  endfunction

  function automatic void occ_add(input bit high, input int row, input int from, input int to);
    if (to < from || to < occ_base || from > occ_base + occ_span - 1)
      return;
    if (high) begin
      occ_high[occ_index(row, from)]++;
      if (to + 1 <= occ_base + occ_span - 1)
        occ_high[occ_index(row, to + 1)]--;
    end else begin
      occ_low[occ_index(row, from)]++;
      if (to + 1 <= occ_base + occ_span - 1)
        occ_low[occ_index(row, to + 1)]--;
    end
  endfunction

  function automatic int occ_low_at(input int partition, input int class_code, input int at);
    return occ_low[occ_index(partition * 9 + class_code, at)];
  endfunction

  function automatic int occ_high_at(input int partition, input int class_code, input int at);
    return occ_high[occ_index(partition * 9 + class_code, at)];
  endfunction

  function automatic bit cell_in_partition(input int id, input int partition);
    return (cell_sent[id] & partition_ports(partition)) != 0;
  endfunction

  int figure_latency = -1;
  int figure_express = -1;
  int figure_late_copy = -1;

  int judge_requests = 0;
  int judge_completions = 0;
  bit judge_dwrr = 1'b1;
  bit judge_idle = 1'b0;

  task automatic check_epoch(input bit check_dwrr = 1'b1, input bit idle_probes = 1'b0);
    judge_dwrr = check_dwrr;
    judge_idle = idle_probes;
    judge_requests++;
    wait (judge_completions == judge_requests);
  endtask

  always begin
    wait (judge_requests > judge_completions);
    epoch_judge(judge_dwrr, judge_idle);
    judge_completions++;
  end

  function automatic void epoch_judge(input bit check_dwrr, input bit idle_probes);
    int first, last;
    int cuts, start_drops, unsure;
    first = epoch_first_cell;
    last = cell_count;
    cuts = 0;
    start_drops = 0;
    unsure = 0;

    // all copies in a partition or none
    for (int id = first; id < last; id++) begin
      for (int partition = 0; partition < 4; partition++) begin
        logic [15:0] wanted, sent;
        wanted = cell_dest[id] & partition_ports(partition);
        sent = cell_sent[id] & partition_ports(partition);
        if (sent != 0 && sent != wanted) begin
          fail($sformatf("cell %0d reached ports %h of partition %0d but not all of %h", id, sent, partition, wanted));
          return;
        end
      end
    end

    // occupancy bounds, row 8 the total
    occ_base = epoch_start_cycle;
    occ_span = cyc - epoch_start_cycle + 16;
    occ_low = new[36 * occ_span];
    occ_high = new[36 * occ_span];
    foreach (occ_low[index]) begin
      occ_low[index] = 0;
      occ_high[index] = 0;
    end
    for (int id = first; id < last; id++) begin
      for (int partition = 0; partition < 4; partition++) begin
        int leave;
        if (!cell_in_partition(id, partition))
          continue;
        leave = -1;
        for (int q = 4 * partition; q < 4 * partition + 4; q++)
          leave = max_of(leave, cell_exit[id][q]);
        occ_add(1'b0, partition * 9 + cell_class[id], cell_cycle[id] + 2, leave - FREE_LAG);
        occ_add(1'b0, partition * 9 + 8, cell_cycle[id] + 2, leave - FREE_LAG);
        occ_add(1'b1, partition * 9 + cell_class[id], cell_cycle[id] + 2, leave - FREE_LAG);
        occ_add(1'b1, partition * 9 + 8, cell_cycle[id] + 2, leave - FREE_LAG);
      end
    end
    for (int row = 0; row < 36; row++)
      for (int at = 1; at < occ_span; at++) begin
        occ_low[row * occ_span + at] += occ_low[row * occ_span + at - 1];
        occ_high[row * occ_span + at] += occ_high[row * occ_span + at - 1];
      end

    // admission decisions; those that the bounds leave open while frees are in flight are counted, not judged
    for (int id = first; id < last; id++) begin
      int at;
      string kind;
      if (cell_miss[id] || cell_orphan[id])
        continue;
      at = cell_cycle[id] + 1;
      kind = cell_sop[id] ? "start" : "continuation";
      for (int partition = 0; partition < 4; partition++) begin
        bit kept, keep_sure, drop_sure;
        int admit_low, admit_high;
        if ((cell_dest[id] & partition_ports(partition)) == 0)
          continue;
        kept = cell_in_partition(id, partition);
        if (cell_sop[id]) begin
          reg_range(REG_ADMIT + cell_class[id], at, admit_low, admit_high);
          keep_sure = occ_high_at(partition, cell_class[id], at) < admit_low && occ_high_at(partition, 8, at) <= GUARD;
          drop_sure = occ_low_at(partition, cell_class[id], at) >= admit_high || occ_low_at(partition, 8, at) > GUARD;
          if (!kept)
            start_drops++;
        end else if (!cell_in_partition(cell_prev[id], partition)) begin
          if (kept) begin
            fail($sformatf("cell %0d entered partition %0d after an earlier cell of its packet was refused there", id, partition));
            return;
          end
          continue;
        end else begin
          keep_sure = occ_high_at(partition, 8, at) <= GUARD;
          drop_sure = occ_low_at(partition, 8, at) > GUARD;
          if (!kept)
            cuts++;
        end
        if (kept && drop_sure) begin
          fail($sformatf("cell %0d (class %0d, %s) was admitted to partition %0d with occ at least %0d and tot at least %0d",
                         id, cell_class[id], kind, partition,
                         occ_low_at(partition, cell_class[id], at), occ_low_at(partition, 8, at)));
          return;
        end
        if (!kept && keep_sure) begin
          fail($sformatf("cell %0d (class %0d, %s) was refused by partition %0d with occ at most %0d and tot at most %0d",
                         id, cell_class[id], kind, partition,
                         occ_high_at(partition, cell_class[id], at), occ_high_at(partition, 8, at)));
          return;
        end
        if (!keep_sure && !drop_sure)
          unsure++;
      end
    end

    // ing_xoff, allowed three cycles of lag
    for (int at = epoch_start_cycle + 4; at < cyc; at++) begin
      for (int c = 0; c < num_classes; c++) begin
        bit on_sure, off_sure;
        int pause_low, pause_high;
        reg_span(REG_PAUSE + c, at - 3, at - 1, pause_low, pause_high);
        on_sure = 1'b0;
        off_sure = 1'b1;
        for (int partition = 0; partition < 4; partition++) begin
          int low, high;
          low = occ_low_at(partition, c, at - 3);
          high = occ_high_at(partition, c, at - 3);
          for (int back = 2; back >= 1; back--) begin
            low = min_of(low, occ_low_at(partition, c, at - back));
            high = max_of(high, occ_high_at(partition, c, at - back));
          end
          if (low >= pause_high)
            on_sure = 1'b1;
          if (high >= pause_low)
            off_sure = 1'b0;
        end
        if (on_sure && !log_xoff[at][c]) begin
          fail($sformatf("ing_xoff[%0d] low at cycle %0d while a partition holds at least PAUSE %0d cells of the class",
                         c, at, pause_high));
          return;
        end
        if (off_sure && log_xoff[at][c]) begin
          fail($sformatf("ing_xoff[%0d] high at cycle %0d while every partition holds fewer than PAUSE %0d cells of the class",
                         c, at, pause_low));
          return;
        end
      end
    end

    // OCC reads in mid-traffic
    foreach (occ_read_value[index]) begin
      int low, high;
      low = 1 << 20;
      high = -1;
      for (int at = occ_read_from[index] - 2; at <= occ_read_to[index]; at++) begin
        low = min_of(low, occ_low_at(occ_read_partition[index], 8, at));
        high = max_of(high, occ_high_at(occ_read_partition[index], 8, at));
      end
      if (occ_read_value[index] < low || occ_read_value[index] > high) begin
        fail($sformatf("OCC[%0d] read %0d between cycles %0d and %0d, while the partition held %0d to %0d entries",
                       occ_read_partition[index], occ_read_value[index], occ_read_from[index], occ_read_to[index], low, high));
        return;
      end
    end

    if (check_dwrr)
      replay_dwrr();
    if (!failed)
      check_lead_grants();
    if (!failed)
      replay_arbiter(idle_probes);
    if (!failed)
      $display("epoch checked: %0d cells, %0d sent, %0d misses, %0d orphans, %0d start refusals, %0d guard cuts, %0d open decisions, %0d packets closed short at the MAC",
               last - first, count_out, count_miss, count_orphan, start_drops, cuts, unsure, mac_closed_short);
  endfunction

  // DWRR replay per port
  function automatic void replay_dwrr();
    int quantum [8];
    int lead_cell [16][int];
    int pending_in [16];
    int granted [16];
    if (quantum_write_cycle > epoch_start_cycle && cell_count > epoch_first_cell && quantum_write_cycle > cell_cycle[epoch_first_cell]) begin
      $display("note: a quantum changed in mid-traffic, so DWRR is not replayed in this epoch");
      return;
    end
    for (int c = 0; c < 8; c++) begin
      quantum[c] = shadow[ADDR_QUANTUM + 4 * c];
      if (quantum[c] < 64)
        quantum[c] = 64;
    end

    // lead cells, by the index of the port's grant that must send them
    for (int q = 0; q < 16; q++) begin
      pending_in[q] = 0;
      granted[q] = 0;
    end
    for (int at = epoch_start_cycle; at < cyc; at++) begin
      if (at - 2 >= epoch_start_cycle && log_accept[at - 2] >= 0) begin
        int id;
        id = log_accept[at - 2];
        for (int q = 0; q < 16; q++)
          if (cell_exit[id][q] >= 0) begin
            if (pending_in[q] == granted[q])
              lead_cell[q][granted[q]] = id;
            pending_in[q]++;
          end
      end
      if (log_grant[at] >= 0)
        granted[log_grant[at]]++;
    end

    for (int q = 0; q < 16; q++) begin
      int queue [8][$];
      int deficit [8];
      int pointer, visible, served;
      int arrivals [$];
      arrivals.delete();
      for (int c = 0; c < 8; c++)
        queue[c].delete();
      for (int id = epoch_first_cell; id < cell_count; id++)
        if (cell_exit[id][q] >= 0)
          arrivals.push_back(id);
      for (int c = 0; c < 8; c++)
        deficit[c] = 0;
      pointer = 0;
      visible = 0;
      foreach (port_list[q][index]) begin
        int id, leave, head, lead;
        bit offered [8];
        id = port_list[q][index];
        leave = cell_exit[id][q];
        while (visible < arrivals.size() && cell_cycle[arrivals[visible]] <= leave - 8) begin
          queue[cell_class[arrivals[visible]]].push_back(arrivals[visible]);
          visible++;
        end
        // a lead grant offers only its lead cell's class
        lead = lead_cell[q].exists(index) ? lead_cell[q][index] : -1;
        for (int c = 0; c < 8; c++)
          offered[c] = queue[c].size() > 0 && (lead < 0 || c == cell_class[lead]);
        if (lead >= 0 && id != lead) begin
          fail($sformatf("port %0d at cycle %0d sent cell %0d on the grant of its lead cell %0d", q, leave, id, lead));
          return;
        end
        served = -1;
        if (offered[pointer] && deficit[pointer] >= cell_length(queue[pointer][0]))
          served = pointer;
        else begin
          if (!offered[pointer])
            deficit[pointer] = 0;
          for (int step = 1; step <= num_classes; step++) begin
            int c;
            c = (pointer + step) % num_classes;
            if (offered[c]) begin
              pointer = c;
              deficit[c] += quantum[c];
              served = c;
              break;
            end
          end
        end
        if (served < 0) begin
          fail($sformatf("port %0d sent cell %0d at cycle %0d, when no cell was visible to its scheduler", q, id, leave));
          return;
        end
        head = queue[served][0];
        if (head != id) begin
          fail($sformatf("port %0d at cycle %0d sent cell %0d of class %0d; DWRR serves class %0d and cell %0d",
                         q, leave, id, cell_class[id], served, head));
          return;
        end
        void'(queue[served].pop_front());
        deficit[served] -= cell_length(id);
        if (queue[served].size() == 0)
          deficit[served] = 0;
      end
    end
  endfunction

  // lead grants (R18), judged in every epoch whatever the quanta. Every cell
  // accepted before a lead cell has been granted by its E1, so any cell that
  // leaves between that grant and the lead cell was accepted after the lead cell.
  function automatic void check_lead_grants();
    for (int q = 0; q < 16; q++) begin
      int cells [$];
      int first_later [$];
      int latest_earlier, first_out;
      for (int id = epoch_first_cell; id < cell_count; id++)
        if (cell_exit[id][q] >= 0)
          cells.push_back(id);

      // the first of the cells accepted after each one to leave
      first_out = -1;
      first_later = cells;
      for (int index = cells.size() - 1; index >= 0; index--) begin
        first_later[index] = first_out;
        if (first_out < 0 || cell_exit[cells[index]][q] < cell_exit[first_out][q])
          first_out = cells[index];
      end

      latest_earlier = -1;
      foreach (cells[index]) begin
        int id, later;
        id = cells[index];
        later = first_later[index];
        if (latest_earlier - 6 <= cell_cycle[id] + 1 && later >= 0 && cell_exit[later][q] < cell_exit[id][q]) begin
          fail($sformatf("port %0d sent cell %0d at cycle %0d on the lead grant of cell %0d, which left at cycle %0d",
                         q, later, cell_exit[later][q], id, cell_exit[id][q]));
          return;
        end
        latest_earlier = max_of(latest_earlier, cell_exit[id][q]);
      end
    end
  endfunction

  // express rank: ports not overdue first, then the oldest
  function automatic bit ranks_ahead(input int age, input bit overdue, input int other_age, input bit other_overdue);
    if (overdue != other_overdue)
      return !overdue;
    return age < other_age;
  endfunction

  function automatic string express_state(input int age, input bit overdue);
    string text;
    text = $sformatf("express since cycle %0d", age / 16);
    if (overdue)
      text = {text, " and overdue"};
    return text;
  endfunction

  // arbiter replay (R1, R8); a port is ready for sure, perhaps, or not at all
  function automatic void replay_arbiter(input bit idle_probes);
    int pending_in [16];
    int granted [16];
    int last_grant [16];
    int credit_sure [16];
    int credit_maybe [16];
    int link_depth [16];
    int link_peak [16][8];
    int express [16];
    int express_age [16];
    int express_cell [16];
    int express_rank [16];
    int express_spacing [16];
    int express_ahead [16];
    int express_later [16];
    bit express_unicast [16];
    bit express_multicast [16];
    bit overdue [16];
    int copy_rank [int];
    int copy_state [int];
    int copy_later [int];
    int own_judged, own_unjudged, left_express, unicast_judged, multicast_judged, order_unjudged, overdue_granted;
    int probe_judged, probe_late, probe_unjudged, probe_left, probe_full, figure_late;
    int last;
    last = 15;
    own_judged = 0;
    own_unjudged = 0;
    left_express = 0;
    unicast_judged = 0;
    multicast_judged = 0;
    order_unjudged = 0;
    overdue_granted = 0;
    for (int q = 0; q < 16; q++) begin
      express[q] = EXPRESS_NONE;
      express_age[q] = 0;
      express_cell[q] = -1;
      pending_in[q] = 0;
      granted[q] = 0;
      last_grant[q] = -100;
      credit_sure[q] = 0;
      credit_maybe[q] = 0;
      link_depth[q] = 0;
      for (int back = 0; back < 8; back++)
        link_peak[q][back] = 0;
    end
    for (int at = epoch_start_cycle; at < cyc - 8; at++) begin
      logic [15:0] ready_sure, ready_maybe, sure, maybe;
      int grant, enable_low, enable_high;
      bit quiet, doubt;
      reg_range(REG_EGR_EN, at, enable_low, enable_high);

      // a credit may count for the grant after its pulse, and counts for sure two cycles later
      if (at - 1 >= epoch_start_cycle)
        for (int q = 0; q < 16; q++)
          if (log_credit[at - 1][q] && !log_spurious[at - 1][q])
            credit_maybe[q]++;
      if (at - 3 >= epoch_start_cycle)
        for (int q = 0; q < 16; q++)
          if (log_credit[at - 3][q] && !log_spurious[at - 3][q])
            credit_sure[q]++;

      // link FIFO bound: every enqueue writes, every grant reads
      for (int q = 0; q < 16; q++) begin
        bit write_now, read_now;
        write_now = at - 3 >= epoch_start_cycle && log_accept[at - 3] >= 0 && cell_exit[log_accept[at - 3]][q] >= 0;
        read_now = at - 3 >= epoch_start_cycle && log_grant[at - 3] == q;
        if (write_now && read_now)
          link_depth[q]++;
        else if (!write_now && !read_now && link_depth[q] > 0)
          link_depth[q]--;
        for (int back = 7; back > 0; back--)
          link_peak[q][back] = link_peak[q][back - 1];
        link_peak[q][0] = link_depth[q];
      end

      // ready: credit, gr_hold low and EGR_EN
      for (int q = 0; q < 16; q++) begin
        int limit_low, limit_high, out_low, out_high, hold_peak;
        reg_range(REG_LIMIT + q, at, limit_low, limit_high);
        out_high = granted[q] - credit_sure[q];
        out_low = granted[q] - credit_maybe[q];
        hold_peak = 0;
        for (int back = 0; back < 8; back++)
          hold_peak = max_of(hold_peak, link_peak[q][back]);
        ready_sure[q] = enable_low == 1 && out_high < limit_low && hold_peak < HOLD_MARGIN;
        ready_maybe[q] = enable_high == 1 && out_low < limit_high;
      end

      quiet = 1'b1;
      for (int q = 0; q < 16; q++)
        if (express[q] != EXPRESS_NONE)
          quiet = 1'b0;

      // every copy admitted for a ready port with nothing else pending makes the
      // port express, after the grant of its edge; copies of one cell by port number
      if (at - 2 >= epoch_start_cycle && log_accept[at - 2] >= 0) begin
        int id, arrivals;
        bit unicast;
        id = log_accept[at - 2];
        unicast = $countones(cell_sent[id]) == 1;
        arrivals = 0;
        for (int q = 0; q < 16; q++)
          if (cell_exit[id][q] >= 0) begin
            if (pending_in[q] == granted[q] && ready_maybe[q]) begin
              arrivals++;
              express[q] = ready_sure[q] ? EXPRESS_SURE : EXPRESS_MAYBE;
              express_age[q] = (at - 1) * 16 + q;
              express_cell[q] = id;
              express_rank[q] = arrivals;
              express_spacing[q] = max_of(0, last_grant[q] + 3 - at);
              express_ahead[q] = 0;
              express_later[q] = 0;
              express_unicast[q] = unicast;
              express_multicast[q] = !unicast && quiet;
              copy_rank[id * 16 + q] = arrivals;
              copy_state[id * 16 + q] = ready_sure[q] ? COPY_KEPT : COPY_DOUBT;
            end
            pending_in[q]++;
          end
      end

      // overdue from the sixth grant edge after the port became express
      for (int q = 0; q < 16; q++)
        overdue[q] = express[q] != EXPRESS_NONE && at - express_age[q] / 16 >= 6;

      sure = '0;
      maybe = '0;
      for (int q = 0; q < 16; q++) begin
        bit basic;
        basic = pending_in[q] > granted[q] && at - last_grant[q] > 2;
        sure[q] = basic && ready_sure[q];
        maybe[q] = basic && ready_maybe[q];
      end

      grant = log_grant[at];
      doubt = 1'b0;
      if (grant >= 0) begin
        string granted_as;
        if (!maybe[grant]) begin
          fail($sformatf("cycle %0d: port %0d granted while not eligible (pending %0d, outstanding %0d, last grant %0d)",
                         at, grant, pending_in[grant] - granted[grant], granted[grant] - credit_maybe[grant], last_grant[grant]));
          return;
        end

        // express ports go first, by rank
        granted_as = "";
        if (express[grant] != EXPRESS_NONE)
          granted_as = {" (", express_state(express_age[grant], overdue[grant]), ")"};
        for (int q = 0; q < 16; q++) begin
          bit ahead;
          if (q == grant || express[q] == EXPRESS_NONE || !maybe[q])
            continue;
          ahead = express[grant] == EXPRESS_NONE
               || ranks_ahead(express_age[q], overdue[q], express_age[grant], overdue[grant]);
          if (express[q] == EXPRESS_SURE && sure[q] && ahead) begin
            fail($sformatf("cycle %0d: port %0d%s granted while port %0d, %s, was eligible",
                           at, grant, granted_as, q, express_state(express_age[q], overdue[q])));
            return;
          end
          if (ahead || express[grant] == EXPRESS_MAYBE)
            doubt = 1'b1;
        end

        // round robin only among the rest
        for (int step = 1; step < 16 && express[grant] != EXPRESS_SURE; step++) begin
          int q;
          q = (last + step) % 16;
          if (q == grant)
            break;
          if (sure[q] && express[grant] == EXPRESS_MAYBE)
            doubt = 1'b1;
          else if (sure[q]) begin
            fail($sformatf("cycle %0d: port %0d granted while port %0d, ahead of it in round-robin order after port %0d, was eligible",
                           at, grant, q, last));
            return;
          end
        end
        if (doubt)
          order_unjudged++;

        // own bound of an express copy whose port stayed ready: 8 cycles, its
        // spacing and the express ports of higher rank granted ahead of it
        if (express[grant] != EXPRESS_NONE) begin
          int id, latency, rank, bound;
          id = express_cell[grant];
          rank = express_rank[grant];
          latency = cell_exit[id][grant] - cell_cycle[id];
          copy_later[id * 16 + grant] = express_later[grant];
          if (overdue[grant])
            overdue_granted++;
          if (express[grant] == EXPRESS_SURE && copy_state[id * 16 + grant] == COPY_KEPT) begin
            own_judged++;
            if (latency > 8 + express_spacing[grant] + express_ahead[grant]) begin
              fail($sformatf("express cell %0d left port %0d after %0d cycles, over %0d (spacing %0d, %0d express ports of higher rank granted ahead)",
                             id, grant, latency, 8 + express_spacing[grant] + express_ahead[grant],
                             express_spacing[grant], express_ahead[grant]));
              return;
            end
            if (express_unicast[grant]) begin
              unicast_judged++;
              if (latency > 12) begin
                fail($sformatf("unicast express cell %0d left port %0d after %0d cycles, over 12", id, grant, latency));
                return;
              end
            end
            if (express_multicast[grant]) begin
              multicast_judged++;
              bound = 8 + max_of(2, rank - 1);
              if (rank >= 6)
                bound += express_later[grant];
              if (latency > bound) begin
                fail($sformatf("express copy %0d of multicast cell %0d, admitted with no port express, left port %0d after %0d cycles, over %0d (%0d grants to ports that became express later)",
                               rank, id, grant, latency, bound, express_later[grant]));
                return;
              end
            end
          end else
            own_unjudged++;

          // what this grant costs the express ports still waiting
          for (int q = 0; q < 16; q++) begin
            if (q == grant || express[q] == EXPRESS_NONE)
              continue;
            if (ranks_ahead(express_age[grant], overdue[grant], express_age[q], overdue[q]))
              express_ahead[q]++;
            if (express_age[grant] / 16 > express_age[q] / 16)
              express_later[q]++;
          end
        end
        express[grant] = EXPRESS_NONE;
        granted[grant]++;
        last_grant[grant] = at;
        last = grant;
      end else if (sure != 0) begin
        fail($sformatf("cycle %0d: no grant while ports %h were eligible", at, sure));
        return;
      end

      // a port that is not ready stops being express
      for (int q = 0; q < 16; q++) begin
        if (express[q] == EXPRESS_NONE)
          continue;
        if (!ready_maybe[q]) begin
          express[q] = EXPRESS_NONE;
          copy_state[express_cell[q] * 16 + q] = COPY_LEFT;
          left_express++;
        end else if (!ready_sure[q]) begin
          express[q] = EXPRESS_MAYBE;
          copy_state[express_cell[q] * 16 + q] = COPY_DOUBT;
        end
      end
    end

    $display("express copies: %0d held to their own bound, %0d unicast to 12 cycles, %0d multicast to 8 + max(2, k - 1) + j, %0d unjudged with ready unknown, %0d stopped being express, %0d granted overdue; %0d grant orders unjudged",
             own_judged, unicast_judged, multicast_judged, own_unjudged, left_express, overdue_granted, order_unjudged);

    // empty-queue latency over every copy of every probe cell
    probe_judged = 0;
    probe_late = 0;
    probe_unjudged = 0;
    probe_left = 0;
    probe_full = 0;
    figure_late = -1;
    for (int id = epoch_first_cell; id < cell_count; id++) begin
      if (!cell_probe[id])
        continue;
      for (int q = 0; q < 16; q++) begin
        int key, latency, rank, later;
        if (cell_exit[id][q] < 0)
          continue;
        key = id * 16 + q;
        latency = cell_exit[id][q] - cell_cycle[id];
        rank = copy_rank.exists(key) ? copy_rank[key] : 0;
        later = copy_later.exists(key) ? copy_later[key] : 0;
        if (verbose)
          $display("probe cell %0d port %0d: latency %0d, express copy %0d, state %0d", id, q, latency, rank,
                   copy_state.exists(key) ? copy_state[key] : 0);
        if (idle_probes && (!copy_state.exists(key) || copy_state[key] != COPY_KEPT || latency != 8)) begin
          fail($sformatf("cell %0d through an idle core to port %0d took %0d cycles, not 8", id, q, latency));
          return;
        end
        if (!copy_state.exists(key)) begin
          probe_full++;
          continue;
        end
        if (copy_state[key] == COPY_DOUBT) begin
          probe_unjudged++;
          continue;
        end
        if (copy_state[key] == COPY_LEFT) begin
          probe_left++;
          continue;
        end
        // the sixth and later express copies of one cell wait for the lower
        // ones, and once overdue for the ports that became express later
        if (rank >= 6) begin
          probe_late++;
          figure_late = max_of(figure_late, latency);
          if (latency > 8 + max_of(2, rank - 1) + later) begin
            fail($sformatf("cell %0d into the empty queue of port %0d, its express copy %0d, took %0d cycles, over %0d (%0d grants to ports that became express later)",
                           id, q, rank, latency, 8 + max_of(2, rank - 1) + later, later));
            return;
          end
          continue;
        end
        probe_judged++;
        if (latency > 12) begin
          fail($sformatf("cell %0d into the empty queue of port %0d, its express copy %0d, took %0d cycles, over 12",
                         id, q, rank, latency));
          return;
        end
        figure_latency = max_of(figure_latency, latency);
        if (cell_probe[id] == PROBE_EXPRESS)
          figure_express = max_of(figure_express, latency);
      end
    end
    $display("empty-queue probes: %0d copies held to 12 cycles, %0d later copies to 8 + max(2, k - 1) + j, %0d unjudged with ready unknown, %0d whose port stopped being ready, %0d into queues not empty",
             probe_judged, probe_late, probe_unjudged, probe_left, probe_full);
    if (probe_late > 0)
      figure_late_copy = max_of(figure_late_copy, figure_late);
  endfunction

  // counters after a drain
  task automatic check_counters();
    int full;
    full = count_orphan;
    for (int id = epoch_first_cell; id < cell_count; id++)
      if (!cell_miss[id] && !cell_orphan[id] && cell_sent[id] == 0)
        full++;
    check_register(ADDR_CNT_IN, count_in);
    check_register(ADDR_CNT_OUT, count_out);
    check_register(ADDR_DROP_MISS, count_miss);
    check_register(ADDR_DROP_FULL, full);
    for (int partition = 0; partition < 4; partition++)
      check_register(ADDR_OCC + 4 * partition, 0);
    if (ing_xoff !== 8'h0)
      fail($sformatf("ing_xoff %h with the buffer empty", ing_xoff));
  endtask

  task automatic read_occ(input int partition);
    int index;
    bus_clear();
    index = bus_add(1'b0, ADDR_OCC + 4 * partition);
    bus_run();
    if (bus_resp[index] != RESP_OKAY)
      fail($sformatf("read of OCC[%0d] failed", partition));
    if (bus_rdata[index][31:9] != 0)
      fail($sformatf("OCC[%0d] reads %h, with bits above 8 set", partition, bus_rdata[index]));
    occ_read_partition.push_back(partition);
    occ_read_value.push_back(bus_rdata[index][8:0]);
    occ_read_from.push_back(bus_start[index]);
    occ_read_to.push_back(bus_end[index]);
  endtask

  function automatic void sources_off();
    for (int source = 0; source < 17; source++) begin
      gen_on[source] = 1'b0;
      gen_flows[source].delete();
      source_rate[source] = 256;
      gen_max_cells[source] = 1;
    end
    gen_mgmt_dest.delete();
    gen_mgmt_class.delete();
    gen_chaos = 1'b0;
    random_lengths = 1'b0;
  endfunction

  function automatic void generators(input bit on, input int rate);
    for (int source = 0; source < 17; source++) begin
      gen_on[source] = on && (source == 16 ? gen_mgmt_dest.size() > 0 : gen_flows[source].size() > 0);
      source_rate[source] = rate;
    end
  endfunction

  // flows over all four flow-table macros

  // variant 8, which test_latency reaches at eight classes, wraps to offset 4 of
  // the port's block, so the index stays within 1,024
  function automatic int unicast_flow(input int q, input int variant);
    return q * 64 + (variant * 8 + 3 + variant / 8) % 64;
  endfunction

  // variants 16 and up take the next free offset in each block of 64, so the index stays within 1,024
  function automatic int multicast_flow(input int variant);
    return (variant % 16) * 64 + 16 * (variant / 16) + 5;
  endfunction

  task automatic setup_unicast_flows(input int variants);
    for (int q = 0; q < port_count; q++)
      for (int variant = 0; variant < variants; variant++)
        flow_write(unicast_flow(q, variant), 16'h1 << q, (q + 3 * variant) % num_classes);
  endtask

  // the wait keeps drain from ending before the copies reach the egress bus
  task automatic send_probe(input int source, input int flow);
    push_flow_packet(source, flow, 1, PROBE_EMPTY);
    wait_sent();
    wait_cycles(12);
    drain(24);
  endtask

  task automatic run_probes();
    for (int q = 0; q < port_count; q++)
      send_probe((q * 5 + 2) % 16, unicast_flow(q, 0));
  endtask

  // latency cases, judged as they leave; every miss is listed before the run fails
  int case_misses = 0;

  // wait until EGR_EN is 1 for sure, then some cycles more
  task automatic egress_on_for(input int cycles);
    int low, high;
    reg_range(REG_EGR_EN, cyc, low, high);
    while (low != 1) begin
      @(posedge core_clk);
      reg_range(REG_EGR_EN, cyc, low, high);
    end
    wait_cycles(cycles);
  endtask

  // accepted at the first port source's slot at least edges cycles on
  task automatic send_on_slot(input int edges, input int flow);
    int target;
    @(posedge core_clk);
    #0.1;
    target = cyc + edges;
    while (cyc < target || slot_expected == 16) begin
      @(posedge core_clk);
      #0.1;
    end
    push_flow_packet(slot_expected, flow, 1, PROBE_EMPTY);
  endtask

  // credits sampled at one edge and a cell for port q accepted edges later
  task automatic credits_then_send(input logic [15:0] mask, input int edges, input int q);
    @(posedge core_clk);
    #0.1;
    while ((slot_expected + edges) % 17 == 16) begin
      @(posedge core_clk);
      #0.1;
    end
    credit_burst = mask;
    credit_burst_cycle = cyc;
    if (edges == 0)
      push_flow_packet(slot_expected, q, 1, PROBE_EMPTY);
    else
      send_on_slot(edges - 1, q);
    wait_sent();
  endtask

  function automatic void judge_case(input string name, input int id, input int credit_edge, input int edges);
    string text;
    if (credit_edge >= 0 && cell_cycle[id] != credit_edge + edges) begin
      fail($sformatf("bench: %s: the cell was accepted %0d edges after the credits", name, cell_cycle[id] - credit_edge));
      return;
    end
    text = "";
    for (int q = 0; q < 16; q++)
      if (cell_exit[id][q] >= 0) begin
        int latency;
        latency = cell_exit[id][q] - cell_cycle[id];
        text = {text, $sformatf(" port %0d %0d", q, latency)};
        if (latency > 12) begin
          $display("ERROR %s: cell %0d into the empty queue of port %0d took %0d cycles, over 12", name, id, q, latency);
          case_misses++;
        end
      end
    $display("latency case, %s: cycles by port%s", name, text);
  endfunction

  // runs

  task automatic test_workload();
    logic [15:0] multicast [8] = '{16'h0003, 16'h0030, 16'h0500, 16'h00F0, 16'h1111, 16'h8421, 16'hC000, 16'hFFFF};
    int quanta [8] = '{64, 128, 200, 64, 300, 96, 20, 512};
    int load_start;
    mac_normal();
    for (int c = 0; c < 8; c++)
      reg_write(ADDR_QUANTUM + 4 * c, quanta[c]);
    setup_unicast_flows(2);
    for (int variant = 0; variant < 8; variant++)
      flow_write(multicast_flow(variant), multicast[variant], variant % num_classes);
    flow_write(multicast_flow(8), 16'h0001, 1, 1'b0);
    flow_write(multicast_flow(9), 16'h8000, 2, 1'b0);

    // idle-core latency
    run_probes();

    // mixed load in all 17 slots
    for (int source = 0; source < port_count; source++) begin
      for (int q = 0; q < port_count; q++)
        for (int variant = 0; variant < 2; variant++)
          repeat (5) gen_flows[source].push_back(unicast_flow(q, variant));
      for (int variant = 0; variant < 7; variant++)
        gen_flows[source].push_back(multicast_flow(variant));
      if (source % 4 == 0)
        gen_flows[source].push_back(multicast_flow(7));
      for (int variant = 8; variant < 10; variant++)
        repeat (2) gen_flows[source].push_back(multicast_flow(variant));
      gen_max_cells[source] = 6;
    end
    for (int q = 0; q < port_count; q++) begin
      gen_mgmt_dest.push_back(16'h1 << q);
      gen_mgmt_class.push_back(q % num_classes);
    end
    gen_mgmt_dest.push_back(16'h0101);
    gen_mgmt_class.push_back(num_classes - 1);
    gen_mgmt_dest.push_back(16'h3000);
    gen_mgmt_class.push_back(0);
    gen_max_cells[16] = 3;

    generators(1'b1, 256);
    load_start = cyc;
    window_start = load_start + 600;
    window_end = window_start + 4000;
    wait_cycles(600);
    window_start_ns = $realtime;
    wait_cycles(4000);
    window_end_ns = $realtime;
    sources_off();
    drain();
    check_epoch(1'b1, 1'b1);
    check_counters();
    $display("FIGURE ingress_cells_per_kcycle %0d", (window_in * 1000) / (window_end - window_start));
    $display("FIGURE egress_cells_per_kcycle %0d", (window_out * 1000) / (window_end - window_start));
    $display("FIGURE empty_queue_latency_cycles %0d", figure_latency);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
  endtask

  task automatic test_latency();
    logic [15:0] spread_dest [4] = '{16'h0FC0, 16'hE07F, 16'hFFF7, 16'hFFFF};
    int spread_target [4] = '{5, 12, 3, 0};
    mac_normal();
    for (int q = 0; q < port_count; q++)
      mac_delay[q] = 2;
    setup_unicast_flows(1);
    flow_write(multicast_flow(0), 16'h000F, 0);
    flow_write(multicast_flow(1), 16'h1111, 1);
    flow_write(multicast_flow(2), 16'hFFFF, 2);
    for (int q = 0; q < port_count; q++)
      for (int c = 0; c < num_classes; c++)
        flow_write(unicast_flow(q, 1 + c), 16'h1 << q, c);
    for (int c = 0; c < num_classes; c++)
      flow_write(multicast_flow(3 + c), 16'hC000, c);
    foreach (spread_dest[index])
      flow_write(multicast_flow(11 + index), spread_dest[index], 1);

    // idle core
    run_probes();

    // R1: two empty queues of one partition
    for (int partition = 0; partition < 4; partition++) begin
      push_flow_packet(0, unicast_flow(4 * partition, 0), 1, PROBE_EMPTY);
      push_flow_packet(1, unicast_flow(4 * partition + 1, 0), 1, PROBE_EMPTY);
      push_flow_packet(2, unicast_flow(4 * partition + 2, 0), 1, PROBE_EMPTY);
      wait_sent();
      drain(24);
    end

    // Two cells of one class in consecutive slots into an idle port. The first
    // is chosen at the edge that links the second, while the queue holds only
    // the first, so the second becomes the head and leaves on the port's next
    // grant, three cycles after the first.
    for (int q = 0; q < port_count; q++)
      for (int c = 0; c < num_classes; c++) begin
        int first, source;
        source = (q + 5 * c) % 15;
        while (slot_expected != (source + 14) % 17)
          @(negedge core_clk);
        first = cell_count;
        push_flow_packet(source, unicast_flow(q, 1 + c), 1);
        push_flow_packet(source + 1, unicast_flow(q, 1 + c), 1);
        wait_sent();
        wait_cycles(12);
        drain(24);
        if (cell_count != first + 2 || cell_cycle[first + 1] != cell_cycle[first] + 1)
          fail($sformatf("bench: the pair for port %0d class %0d was not taken in consecutive cycles", q, c));
        else if (cell_exit[first][q] - cell_cycle[first] != 8)
          fail($sformatf("cell %0d into the idle port %0d took %0d cycles, not 8", first, q,
                         cell_exit[first][q] - cell_cycle[first]));
        else if (cell_exit[first + 1][q] - cell_cycle[first + 1] != 10)
          fail($sformatf("port %0d class %0d: cell %0d, linked as the queue's only cell was chosen, left after %0d cycles, not 10",
                         q, c, first + 1, cell_exit[first + 1][q] - cell_cycle[first + 1]));
      end

    // multicast copies
    send_probe(3, multicast_flow(0));
    send_probe(4, multicast_flow(1));
    send_probe(5, multicast_flow(2));
    push_mgmt_packet(16'h0F00, 1, 1, PROBE_EMPTY);
    wait_sent();
    drain(24);

    // R1: one to four competing cells
    for (int competing = 1; competing <= 4; competing++)
      for (int offset = 0; offset < 4; offset++) begin
        logic [15:0] dest;
        int target, added;
        int candidates [$];
        target = (offset * 5 + competing * 3) % 16;
        candidates.delete();
        if (offset % 2 == 0)
          for (int step = 1; step < 4; step++)
            candidates.push_back((target & ~3) | ((target + step) & 3));
        for (int step = 1; step < 16; step++)
          candidates.push_back((target + 5 * step) % 16);
        dest = '0;
        added = 0;
        foreach (candidates[index])
          if (added < competing && candidates[index] != target && !dest[candidates[index]]) begin
            dest[candidates[index]] = 1'b1;
            added++;
          end
        while (slot_expected != 5)
          @(negedge core_clk);
        push_mgmt_packet(dest, 0, 1);
        push_flow_packet(0, unicast_flow(target, 0), 1, PROBE_EMPTY);
        wait_sent();
        drain(24);
      end

    // a unicast cell into an empty queue one to three cycles after a multicast
    // cell for 6, 10 or 15 other ports, or for all 16 with the unicast cell for
    // port 0, whose copy is granted first
    foreach (spread_dest[index])
      for (int delay = 1; delay <= 3; delay++) begin
        int first;
        while (slot_expected != 1)
          @(negedge core_clk);
        first = cell_count;
        push_flow_packet(4, multicast_flow(11 + index), 1, PROBE_EMPTY);
        push_flow_packet(4 + delay, unicast_flow(spread_target[index], 0), 1, PROBE_EMPTY);
        wait_sent();
        wait_cycles(12);
        drain(24);
        if (cell_count != first + 2 || cell_cycle[first + 1] != cell_cycle[first] + delay)
          fail($sformatf("bench: the unicast cell for port %0d was not accepted %0d cycles after the multicast cell",
                         spread_target[index], delay));
        judge_case($sformatf("port %0d, accepted at E0 + %0d of a cell for ports %h", spread_target[index], delay, spread_dest[index]),
                   first + 1, -1, 0);
      end

    // R8: ports 1 to 3 backlogged
    for (int source = 0; source < port_count; source++) begin
      gen_flows[source].push_back(unicast_flow(1, 0));
      gen_flows[source].push_back(unicast_flow(2, 0));
      gen_flows[source].push_back(unicast_flow(3, 0));
      gen_max_cells[source] = 4;
    end
    generators(1'b1, 200);
    wait_cycles(120);
    for (int round = 0; round < 12; round++) begin
      push_mgmt_packet(16'h0001 << (round % 2 == 0 ? 0 : 4 + round % 12), 0, 1, PROBE_EMPTY);
      wait_cycles(40);
    end
    sources_off();
    drain();

    // ports 1 to 15 backlogged
    for (int source = 0; source < port_count; source++) begin
      for (int q = 1; q < port_count; q++)
        gen_flows[source].push_back(unicast_flow(q, 0));
      gen_max_cells[source] = 2;
    end
    generators(1'b1, 256);
    wait_cycles(150);
    for (int round = 0; round < 6; round++) begin
      push_mgmt_packet(16'h0001, 0, 1, PROBE_EMPTY);
      wait_cycles(50);
    end
    sources_off();
    drain();

    // ports 0 to 14 backlogged, unicast cells into the empty queue of port 15
    for (int source = 0; source < port_count; source++) begin
      for (int q = 0; q < port_count - 1; q++)
        gen_flows[source].push_back(unicast_flow(q, 0));
      gen_max_cells[source] = 2;
    end
    reg_write(ADDR_CTRL, 32'h1);
    generators(1'b1, 256);
    wait_cycles(240);
    reg_write(ADDR_CTRL, 32'h3);
    wait_cycles(40);
    for (int round = 0; round < 8; round++) begin
      push_mgmt_packet(16'h8000, round % num_classes, 1, PROBE_EXPRESS);
      wait_cycles(37);
    end

    // R18: two express cells of one class in a row for port 15, then a cell of
    // the next class. The second waits out its port's spacing, and its grant's
    // decision already sees the third, which DWRR alone would send first.
    for (int round = 0; round < num_classes; round++) begin
      int first;
      first = 1 + 4 * round;
      for (int source = first; source < first + 3; source++)
        gen_on[source] = 1'b0;
      while (source_queue[first].size() + source_queue[first + 1].size() + source_queue[first + 2].size() > 0)
        @(negedge core_clk);
      while (slot_expected != (first + 14) % 17)
        @(negedge core_clk);
      push_flow_packet(first, unicast_flow(15, 1 + round), 1, PROBE_EXPRESS);
      push_flow_packet(first + 1, unicast_flow(15, 1 + round), 1, PROBE_EXPRESS);
      push_flow_packet(first + 2, unicast_flow(15, 1 + (round + 1) % num_classes), 1);
      wait_cycles(37);
      for (int source = first; source < first + 3; source++)
        gen_on[source] = 1'b1;
    end

    // R18 with the lead cell two classes past the pointer and a later cell of the
    // class between them. First as an express cell, then as a multicast copy
    // that shares port 14's backlog and waits its round-robin turn.
    for (int round = 0; round < 2 * num_classes; round++) begin
      int first, pointer_class;
      first = 1 + 4 * (round % 4);
      pointer_class = round % num_classes;
      for (int source = first; source < first + 3; source++)
        gen_on[source] = 1'b0;
      while (source_queue[first].size() + source_queue[first + 1].size() + source_queue[first + 2].size() > 0)
        @(negedge core_clk);
      while (slot_expected != (first + 14) % 17)
        @(negedge core_clk);
      push_flow_packet(first, unicast_flow(15, 1 + pointer_class), 1, PROBE_EXPRESS);
      if (round < num_classes)
        push_flow_packet(first + 1, unicast_flow(15, 1 + (pointer_class + 2) % num_classes), 1, PROBE_EXPRESS);
      else
        push_flow_packet(first + 1, multicast_flow(3 + (pointer_class + 2) % num_classes), 1);
      push_flow_packet(first + 2, unicast_flow(15, 1 + (pointer_class + 1) % num_classes), 1);
      wait_cycles(round < num_classes ? 37 : 80);
      for (int source = first; source < first + 3; source++)
        gen_on[source] = 1'b1;
    end
    sources_off();
    drain();

    // multicast cells into empty ports while ports 2 to 13 are backlogged
    for (int source = 0; source < port_count; source++) begin
      for (int q = 2; q < 14; q++)
        gen_flows[source].push_back(unicast_flow(q, 0));
      gen_max_cells[source] = 2;
    end
    generators(1'b1, 256);
    wait_cycles(150);
    for (int round = 0; round < 8; round++) begin
      logic [15:0] dests [4] = '{16'h0003, 16'hC000, 16'h8001, 16'h4002};
      push_mgmt_packet(dests[round % 4], round % num_classes, 1, PROBE_EMPTY);
      wait_cycles(41);
    end
    sources_off();
    drain();

    // ports 1 to 4 and 6 to 15 fill while EGR_EN is 0, then a cell for ports 0 and 5
    for (int q = 1; q < port_count; q++)
      flow_write(q, 16'h1 << q, q % num_classes);
    flow_write(49, 16'h0021, 1);
    for (int round = 0; round < 3; round++) begin
      int delays [3] = '{3, 9, 20};
      reg_write(ADDR_CTRL, 32'h1);
      for (int source = 0; source < port_count; source++)
        for (int index = 0; index < 40; index++) begin
          int q;
          q = 1 + random_below(14);
          push_flow_packet(source, q < 5 ? q : q + 1, 1);
        end
      wait_sent();
      reg_write(ADDR_CTRL, 32'h3);
      egress_on_for(delays[round]);
      send_on_slot(0, 49);
      wait_sent();
      drain();
      judge_case($sformatf("EGR_EN off, then %0d cycles on", delays[round]), cell_count - 1, -1, 0);
    end

    // Ports 1 to 12 held at LIMIT 1 with a cell waiting each, their credits
    // returned at one edge, then a cell for port 15 (LIMIT at reset) or for
    // port 13 (LIMIT 2, one cell outstanding). The waiting cells are unicast,
    // or one multicast cell on flow 50.
    flow_write(50, 16'h1FFE, 2);
    for (int q = 1; q <= 12; q++)
      reg_write(ADDR_CREDIT + 4 * q, 1);
    reg_write(ADDR_CREDIT + 4 * 13, 2);
    for (int round = 0; round < 6; round++) begin
      int target, edges, stop;
      target = round < 2 ? 15 : 13;
      edges = round < 2 ? round + 1 : round - 2;
      for (int q = 1; q <= 13; q++)
        mac_hold[q] = 1'b1;
      for (int q = 1; q <= 12; q++)
        push_flow_packet(q, q, 1);
      if (target == 13)
        push_flow_packet(13, 13, 1);
      stop = cyc + 400;
      for (int q = 1; q <= (target == 13 ? 13 : 12); q++)
        while (mac_fifo[q].size() == 0) begin
          @(posedge core_clk);
          if (cyc > stop)
            fail($sformatf("bench: port %0d sent no cell to hold", q));
        end
      if (round == 3 || round == 5)
        push_flow_packet(0, 50, 1);
      else
        for (int q = 1; q <= 12; q++)
          push_flow_packet(q, q, 1);
      wait_sent();
      wait_cycles(24);
      credits_then_send(16'h1FFE, edges, target);
      wait_cycles(40);
      for (int q = 1; q <= 13; q++)
        mac_hold[q] = 1'b0;
      drain();
      judge_case($sformatf("credits of ports 1 to 12 back together, cell %0d edges later", edges), cell_count - 1, credit_burst_cycle, edges);
    end
    for (int q = 1; q <= 13; q++)
      reg_write(ADDR_CREDIT + 4 * q, credit_reset());
    if (case_misses > 0)
      fail($sformatf("%0d copies into empty queues over 12 cycles in the latency cases", case_misses));

    check_epoch(1'b1, 1'b0);
    check_counters();
    $display("FIGURE empty_queue_latency_cycles %0d", figure_latency);
    $display("FIGURE express_latency_cycles %0d", figure_express);
    $display("FIGURE late_copy_latency_cycles %0d", figure_late_copy);
  endtask

  task automatic test_multicast();
    logic [15:0] dests [10] = '{16'h000F, 16'h0006, 16'h00A0, 16'h1111, 16'h8421, 16'h0FF0, 16'h0011, 16'hFFFF, 16'h0100, 16'hF00F};
    int quanta [8] = '{4095, 300, 20, 1000, 72, 2500, 130, 512};
    mac_normal();
    for (int c = 0; c < 8; c++)
      reg_write(ADDR_QUANTUM + 4 * c, quanta[c]);
    for (int variant = 0; variant < 10; variant++)
      flow_write(multicast_flow(variant), dests[variant], variant % num_classes);

    // one entry per partition, egress held
    reg_write(ADDR_CTRL, 32'h1);
    for (int variant = 0; variant < 10; variant++)
      push_flow_packet(variant, multicast_flow(variant), 1 + variant % 3);
    push_mgmt_packet(16'hFFFF, 3, 2);
    push_mgmt_packet(16'h0000, 1, 1);
    wait_sent();
    wait_cycles(8);
    for (int partition = 0; partition < 4; partition++)
      read_occ(partition);
    reg_write(ADDR_CTRL, 32'h3);
    drain();

    // mixed multicast load
    for (int source = 0; source < port_count; source++) begin
      for (int variant = 0; variant < 10; variant++)
        if (variant != 7 || source % 4 == 0)
          gen_flows[source].push_back(multicast_flow(variant));
      gen_max_cells[source] = 4;
    end
    gen_mgmt_dest.push_back(16'hFFFF);
    gen_mgmt_class.push_back(0);
    gen_mgmt_dest.push_back(16'h0F0F);
    gen_mgmt_class.push_back(num_classes - 1);
    gen_max_cells[16] = 2;
    generators(1'b1, 48);
    wait_cycles(1500);
    for (int partition = 0; partition < 4; partition++)
      read_occ(partition);
    wait_cycles(500);
    sources_off();
    drain();

    // multicast with stalled ports
    for (int partition = 0; partition < 4; partition++) begin
      flow_write(multicast_flow(10 + partition), 16'h000F << (4 * partition), partition % num_classes);
      flow_write(multicast_flow(14 + partition), 16'h0005 << (4 * partition + partition % 2), num_classes - 1);
    end
    for (int q = 0; q < port_count; q++)
      reg_write(ADDR_CREDIT + 4 * q, 2 + q % 3);
    for (int source = 0; source < port_count; source++) begin
      gen_flows[source].delete();
      for (int variant = 10; variant < 18; variant++)
        gen_flows[source].push_back(multicast_flow(variant));
      gen_flows[source].push_back(multicast_flow(3));
      gen_max_cells[source] = 3;
    end
    gen_mgmt_dest = '{16'hF000, 16'h0F00, 16'h8001, 16'h6000};
    gen_mgmt_class = '{1, 0, 2, 3};
    random_lengths = 1'b1;
    mac_stalls = 1'b1;
    generators(1'b1, 40);
    wait_cycles(2000);
    sources_off();
    mac_normal();
    drain();

    // broadcast in every class
    for (int c = 0; c < num_classes; c++)
      flow_write(multicast_flow(20 + c), 16'hFFFF, c);
    for (int q = 0; q < port_count; q++)
      reg_write(ADDR_CREDIT + 4 * q, 16);
    for (int source = 0; source < port_count; source++) begin
      gen_flows[source].delete();
      for (int c = 0; c < num_classes; c++)
        gen_flows[source].push_back(multicast_flow(20 + c));
      gen_max_cells[source] = 3;
    end
    gen_mgmt_dest = '{16'hFFFF};
    gen_mgmt_class = '{num_classes - 1};
    random_lengths = 1'b1;
    generators(1'b1, 28);
    wait_cycles(1200);
    sources_off();
    drain();

    // 2, 3 and 4 local copies held by one slow port while the buffer turns over
    setup_unicast_flows(1);
    flow_write(multicast_flow(24), 16'h3333, 0);
    flow_write(multicast_flow(25), 16'h7777, 1);
    flow_write(multicast_flow(26), 16'hFFFF, 2);
    flow_write(multicast_flow(27), 16'hDDDD, 3);
    for (int source = 0; source < port_count; source++) begin
      gen_flows[source].delete();
      for (int variant = 24; variant < 28; variant++)
        repeat (2) gen_flows[source].push_back(multicast_flow(variant));
      for (int q = 0; q < port_count; q++)
        gen_flows[source].push_back(unicast_flow(q, 0));
      gen_max_cells[source] = 4;
    end
    gen_mgmt_dest = '{16'h6666, 16'hBBBB};
    gen_mgmt_class = '{1, 0};
    gen_max_cells[16] = 3;
    random_lengths = 1'b1;
    generators(1'b1, 256);
    for (int round = 0; round < 4; round++) begin
      int slow;
      slow = (3 + 3 * round) % 4;
      for (int q = 0; q < port_count; q++) begin
        reg_write(ADDR_CREDIT + 4 * q, q % 4 == slow ? 1 : 16);
        mac_delay[q] = q % 4 == slow ? 40 : 2;
      end
      wait_cycles(700);
      for (int partition = 0; partition < 4; partition++)
        read_occ(partition);
    end
    sources_off();
    mac_normal();
    for (int q = 0; q < port_count; q++)
      reg_write(ADDR_CREDIT + 4 * q, 16);
    drain(64, 40000);

    // banks of partition 0 past 48 entries
    // With grants stopped, the least-occupied choice deals the writes of an empty partition to the banks
    // in turn, so the slots of one residue mod 4 put the cells of ports 0 to 2 into one bank. Those ports
    // then read that bank in every cycle, and the writes that follow fill the other three banks beyond a
    // quarter of the guard. Each round moves the residue, so each bank is the read one once.
    for (int c = 0; c < 4; c++)
      reg_write(ADDR_QUANTUM + 4 * c, c < 3 ? 4095 : 64);
    flow_write(multicast_flow(28), 16'h000F, 3);
    for (int round = 0; round < 4; round++) begin
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_CREDIT + 12, 0);
      for (int frame = 0; frame < 12; frame++)
        for (int source = 0; source < port_count; source++)
          push_flow_packet(source, unicast_flow(source % 4 == round ? (frame + source / 4) % 3 : 3, 0), 1);
      wait_sent();
      wait_cycles(8);
      reg_write(ADDR_CTRL, 32'h3);
      for (int source = 0; source < port_count; source++) begin
        repeat (2) push_flow_packet(source, unicast_flow(3, 0), 1);
        repeat (2) push_flow_packet(source, multicast_flow(28), 1);
      end
      wait_sent();
      wait_cycles(100);

      // the egress may already have been quiet for the whole drain window, so let port 3 start first
      reg_write(ADDR_CREDIT + 12, 16);
      wait_cycles(32);
      drain(64, 40000);
    end

    // two-copy cells in the top indices of every bank of partition 0
    // The fill starts at slot 0, so the cell of source s lands in bank s mod 4. Port 3, without credit,
    // holds three banks, and ports 0 to 2 read the fourth in every cycle once egress starts, so the
    // two-copy cells admitted meanwhile, queued behind them, go to the other three banks.
    for (int q = 0; q < 3; q++)
      flow_write(multicast_flow(29 + q), 16'h0008 | (16'h1 << q), q);
    for (int round = 0; round < 2; round++) begin
      int read_bank;
      read_bank = round == 0 ? 3 : 0;
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_CREDIT + 12, 0);
      while (slot_expected != 16)
        @(negedge core_clk);
      for (int frame = 0; frame < 12; frame++)
        for (int source = 0; source < port_count; source++)
          push_flow_packet(source, unicast_flow(source % 4 == read_bank ? (frame + source / 4) % 3 : 3, 0), 1);
      wait_sent();
      wait_cycles(8);
      reg_write(ADDR_CTRL, 32'h3);
      for (int frame = 0; frame < 6; frame++)
        for (int source = 0; source < port_count; source++)
          push_flow_packet(source, multicast_flow(29 + (frame + source) % 3), 1);
      wait_sent();
      reg_write(ADDR_CREDIT + 12, 16);
      wait_cycles(32);
      drain(64, 40000);
    end
    check_epoch();
    check_counters();
  endtask

  task automatic test_incast();
    int top;
    int quanta [8] = '{64, 1000, 4095, 600, 72, 200, 20, 256};
    top = num_classes - 1;
    mac_normal();
    for (int c = 0; c < 8; c++)
      reg_write(ADDR_QUANTUM + 4 * c, quanta[c]);
    for (int c = 0; c < num_classes; c++)
      flow_write(50 + c, 16'h2000, c);
    flow_write(10, 16'h0001, 0);
    flow_write(11, 16'h0001, top);
    flow_write(12, 16'h0001, 3);
    flow_write(13, 16'h0002, 0);
    flow_write(14, 16'h0021, 1);

    // R2: incast on port 0 while new classes start
    for (int source = 0; source < port_count; source++) begin
      gen_flows[source].push_back(10);
      gen_max_cells[source] = 4;
    end
    gen_flows[5].push_back(13);
    gen_flows[9].push_back(14);
    generators(1'b1, 256);
    wait_cycles(150);
    gen_flows[3].delete();
    gen_flows[3].push_back(11);
    wait_cycles(60);
    gen_flows[7].delete();
    gen_flows[7].push_back(12);
    gen_flows[7].push_back(11);
    wait_cycles(700);
    read_occ(0);
    sources_off();

    // R2 again on local ports 1, 2 and 3, with light classes whose large quanta keep their queues short
    for (int target = 1; target < 4; target++) begin
      int port;
      port = 5 * target;
      for (int c = 0; c < 4; c++)
        flow_write(100 + 4 * target + c, 16'h1 << port, c);
      for (int source = 0; source < port_count; source++) begin
        gen_flows[source].delete();
        gen_flows[source].push_back(100 + 4 * target);
        gen_max_cells[source] = 4;
      end
      generators(1'b1, 256);
      wait_cycles(120);
      generators(1'b1, 160 + 24 * target);
      for (int source = 10; source < port_count; source++) begin
        gen_flows[source].delete();
        gen_flows[source].push_back(101 + 4 * target + source % 3);
        gen_max_cells[source] = 2;
      end
      wait_cycles(900);
      read_occ(target);
      sources_off();
    end
    drain(64, 40000);

    // R2 on local port 2 of every partition, with three neighbouring slots per light class so that a
    // light queue often holds a cell whose link is still in the FIFO when the head is read
    for (int partition = 0; partition < 4; partition++) begin
      int port;
      port = 4 * partition + 2;
      for (int c = 0; c < 3; c++)
        flow_write(120 + 4 * partition + c, 16'h1 << port, c);
      for (int source = 0; source < port_count; source++) begin
        gen_flows[source].delete();
        gen_flows[source].push_back(120 + 4 * partition + (source < 10 ? 0 : 1 + (source - 10) / 3));
        gen_max_cells[source] = source < 10 ? 4 : 3;
      end
      generators(1'b1, 256);
      wait_cycles(120);
      generators(1'b1, 224);
      wait_cycles(900);
      read_occ(partition);
      sources_off();
      drain(64, 40000);
    end

    // R2 on every local port of partition 0, over the positions of its link FIFO
    // Slots 0 to 11 keep the FIFO filling with class 0, and slots 13 to 15 bring class 1 in threes, so
    // the head of class 1 is often read while its link still waits. Fifteen writes a frame move those
    // links to a new FIFO position in every frame.
    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c < 2; c++)
        flow_write(160 + 4 * q + c, 16'h1 << q, c);
      for (int source = 0; source < port_count; source++) begin
        gen_flows[source].delete();
        if (source != 12)
          gen_flows[source].push_back(160 + 4 * q + (source < 12 ? 0 : 1));
        gen_max_cells[source] = source < 12 ? 4 : 1;
      end
      generators(1'b1, 248);
      for (int source = 13; source < port_count; source++)
        source_rate[source] = 256;
      wait_cycles(300);
      sources_off();
      drain(64, 40000);
    end

    // incast below the guard
    for (int source = 0; source < 8; source++) begin
      gen_flows[source].push_back(10);
      gen_flows[source].push_back(source % 2 ? 11 : 12);
      gen_max_cells[source] = 3;
    end
    generators(1'b1, 96);
    wait_cycles(600);
    read_occ(0);
    sources_off();
    drain(64, 40000);

    // every class on port 13
    for (int source = 0; source < port_count; source++) begin
      gen_flows[source].push_back(50 + source % num_classes);
      gen_flows[source].push_back(50 + (source * 3 + 1) % num_classes);
      gen_max_cells[source] = 4;
    end
    gen_mgmt_dest = '{16'h2000, 16'h2000, 16'h1000};
    gen_mgmt_class = '{0, top, 1};
    gen_max_cells[16] = 2;
    random_lengths = 1'b1;
    generators(1'b1, 128);
    wait_cycles(700);
    sources_off();
    drain(64, 40000);
    check_epoch();
    check_counters();
  endtask

  task automatic test_thresholds();
    int middle, first;
    int cut_cells [2];
    middle = 2;
    mac_normal();
    flow_write(20, 16'h0001, 1);
    flow_write(21, 16'h0020, middle);
    flow_write(22, 16'h0021, 1);
    flow_write(23, 16'h000F, 0);
    flow_write(24, 16'h0011, 0);
    flow_write(25, 16'h0200, 3);

    // R9: thresholds crossed in mid-packet
    reg_write(ADDR_THRESH + 4 * 1, {7'h0, 9'd6, 7'h0, 9'd10});
    reg_write(ADDR_THRESH + 4 * middle, {7'h0, 9'd3, 7'h0, 9'd4});
    reg_write(ADDR_THRESH + 4 * 3, {7'h0, 9'd10, 7'h0, 9'd10});
    reg_write(ADDR_CTRL, 32'h1);
    for (int source = 0; source < 6; source++)
      repeat (3) push_flow_packet(source, 20, 4);
    for (int source = 6; source < 9; source++)
      repeat (2) push_flow_packet(source, 21, 3);
    repeat (3) push_flow_packet(9, 22, 3);
    push_mgmt_packet(16'h0001, 1, 3);
    repeat (14) push_flow_packet(10, 25, 1);
    wait_sent();
    wait_cycles(8);
    read_occ(0);
    read_occ(1);
    read_occ(2);
    reg_write(ADDR_CTRL, 32'h3);
    drain();

    // 192 guard, partition 0 full
    reg_write(ADDR_THRESH + 4 * 0, {7'h0, 9'd150, 7'h0, 9'h100});
    reg_write(ADDR_CTRL, 32'h1);
    for (int source = 0; source < port_count; source++)
      push_flow_packet(source, source % 3 == 0 ? 24 : 23, 16);
    push_mgmt_packet(16'hFFFF, 0, 8);
    wait_sent();
    wait_cycles(8);
    for (int partition = 0; partition < 4; partition++)
      read_occ(partition);

    // egress at the guard
    for (int source = 0; source < port_count; source++) begin
      gen_flows[source].push_back(23);
      gen_flows[source].push_back(24);
      gen_max_cells[source] = 12;
    end
    generators(1'b1, 256);
    reg_write(ADDR_CTRL, 32'h3);
    wait_cycles(500);
    read_occ(0);
    sources_off();
    drain(64, 40000);

    // close the cut packets
    for (int source = 0; source < port_count; source++)
      push_flow_packet(source, 23, 2);
    wait_sent();
    drain();

    // per-class limits for every class
    for (int c = 0; c < 8; c++) begin
      reg_write(ADDR_THRESH + 4 * c, {7'h0, 9'(2 + c), 7'h0, 9'(3 + c)});
      flow_write(30 + c, (16'h1 << (2 * c)) | (16'h1 << ((5 * c + 3) % 16)), c % num_classes);
    end
    reg_write(ADDR_CTRL, 32'h1);
    for (int source = 0; source < port_count; source++) begin
      for (int c = 0; c < num_classes; c++)
        gen_flows[source].push_back(30 + (c + source) % num_classes);
      gen_max_cells[source] = 5;
    end
    gen_mgmt_dest = '{16'h0011, 16'h1100, 16'h0102, 16'h8000};
    gen_mgmt_class = '{0, 1, num_classes - 1, 2};
    gen_max_cells[16] = 4;
    generators(1'b1, 256);
    wait_cycles(200);
    sources_off();
    wait_sent();
    wait_cycles(8);
    for (int partition = 0; partition < 4; partition++)
      read_occ(partition);
    reg_write(ADDR_CTRL, 32'h3);
    drain();

    // guard cut at cell 3 of 6, with room again before cell 4
    for (int c = 0; c < 2; c++)
      reg_write(ADDR_THRESH + 4 * c, 32'h0100_0100);
    flow_write(26, 16'h0001, 0);
    flow_write(27, 16'h0002, 1);
    reg_write(ADDR_CTRL, 32'h1);
    for (int index = 0; index < 180; index++)
      push_flow_packet(index % 15 < 2 ? index % 15 : index % 15 + 1, 27, 1);
    wait_sent();
    first = cell_count;
    push_cell(2, port_tag(26, 63, 1'b1, 1'b0));
    push_cell(2, port_tag(26, 63, 1'b0, 1'b0));
    wait_sent();
    for (int index = 0; index < 20; index++)
      push_flow_packet(index % 15 < 2 ? index % 15 : index % 15 + 1, 27, 1);
    wait_sent();
    wait_cycles(8);
    read_occ(0);
    if (occ_read_value[$] <= GUARD)
      fail($sformatf("bench: OCC[0] reads %0d, so the guard is not reached before cell 3", occ_read_value[$]));
    cut_cells[0] = cell_count;
    push_cell(2, port_tag(26, 63, 1'b0, 1'b0));
    wait_sent();
    reg_write(ADDR_CTRL, 32'h3);
    wait_cycles(40);
    read_occ(0);
    if (occ_read_value[$] >= GUARD)
      fail($sformatf("bench: OCC[0] reads %0d, so the guard still holds at cell 4", occ_read_value[$]));
    cut_cells[1] = cell_count;
    push_cell(2, port_tag(26, 63, 1'b0, 1'b0));
    push_cell(2, port_tag(26, 63, 1'b0, 1'b0));
    push_cell(2, port_tag(26, 63, 1'b0, 1'b1));
    wait_sent();
    drain();
    if (cell_sent[first] !== 16'h0001 || cell_sent[first + 1] !== 16'h0001)
      fail("cells 1 and 2 of the packet cut by the guard did not reach port 0");
    for (int id = cut_cells[0]; id < cut_cells[0] + 1; id++)
      if (cell_sent[id] != 0)
        fail("cell 3, accepted with partition 0 above the guard, reached port 0");
    for (int id = cut_cells[1]; id < cut_cells[1] + 3; id++)
      if (cell_sent[id] != 0)
        fail($sformatf("cell %0d of the packet cut by the guard reached port 0 after the partition had room again",
                       id - cut_cells[1] + 4));

    // the next start cell of the source closes the cut packet
    push_flow_packet(2, 26, 2);
    wait_sent();
    drain();
    check_epoch();
    check_counters();
  endtask

  task automatic test_misses();
    logic [31:0] value;
    mac_normal();
    flow_write(0, 16'h0004, 0, 1'b0);
    flow_write(1023, 16'hFFFF, 1, 1'b0);
    flow_write(40, 16'h0004, 0);
    flow_write(41, 16'h0200, 1);
    flow_write(42, 16'h0000, 2);
    flow_write(43, 16'h8001, 0);
    flow_write(44, 16'h0040, 1);
    flow_write(44, 16'h0040, 1, 1'b0);
    flow_write(511, 16'h1010, num_classes - 1);
    flow_write(512, 16'h0100, 0);
    if (num_classes < 8) begin
      flow_write(45, 16'h0010, num_classes);
      flow_write(46, 16'h0808, 7);
    end

    // orphans, misses and replaced packets
    push_cell(4, port_tag(40, 10, 1'b0, 1'b0));
    push_flow_packet(4, 0, 3);
    push_cell(4, port_tag(40, 20, 1'b0, 1'b1));
    push_flow_packet(4, 40, 2);
    push_cell(4, port_tag(41, 63, 1'b1, 1'b0));
    push_cell(4, port_tag(0, 63, 1'b0, 1'b0));
    push_flow_packet(4, 43, 2);
    push_cell(4, port_tag(40, 63, 1'b1, 1'b0));
    push_flow_packet(4, 1023, 2);
    push_flow_packet(4, 300, 2);
    push_flow_packet(4, 42, 2);
    push_mgmt_packet(16'h0000, 0, 2);
    push_mgmt_packet(16'h0081, 0, 1);
    push_cell(16, mgmt_tag(16'hFFFF, 0, 5, 1'b0, 1'b1));
    if (num_classes < 8) begin
      push_mgmt_packet(16'h0003, num_classes, 2);
      push_mgmt_packet(16'h0003, 7, 1);
      push_flow_packet(4, 45, 2);
      push_flow_packet(4, 46, 1);
    end
    wait_sent();
    drain();

    // random flags over every entry kind
    for (int source = 0; source < port_count; source++) begin
      int flows [$] = '{0, 1023, 40, 41, 42, 43, 44, 511, 512, 300, 700};
      foreach (flows[index])
        gen_flows[source].push_back(flows[index]);
      if (num_classes < 8) begin
        gen_flows[source].push_back(45);
        gen_flows[source].push_back(46);
      end
    end
    gen_mgmt_dest = '{16'h0000, 16'h0001, 16'h8421, 16'hFFFF, 16'h0300};
    gen_mgmt_class = '{0, 1, num_classes - 1, 7, 2};
    gen_chaos = 1'b1;
    generators(1'b1, 128);
    wait_cycles(1500);
    sources_off();
    drain();
    check_epoch();
    check_counters();
    reg_read(ADDR_FLOW + 4 * 44, value);
    if (value[31] !== 1'b0)
      fail("FLOW entry 44, rewritten as invalid, reads valid");
  endtask

  // port stopped on its credit limit
  task automatic expect_stall(input int q, input int outstanding);
    int stop;
    stop = cyc + 2000;
    while (egress_idle < 40 || cells_received[q] - credits_real[q] < outstanding) begin
      @(posedge core_clk);
      if (cyc > stop)
        break;
    end
    wait_cycles(40);
    if (cells_received[q] - credits_real[q] != outstanding)
      fail($sformatf("port %0d stopped with %0d cells outstanding, CREDIT.LIMIT allows %0d",
                     q, cells_received[q] - credits_real[q], outstanding));
  endtask

  task automatic credit_release(input int q, input int count);
    for (int index = 0; index < count; index++) begin
      int previous;
      previous = cells_received[q];
      mac_release[q]++;
      wait_cycles(30);
      if (cells_received[q] != previous + 1)
        fail($sformatf("port %0d sent %0d cells after one credit came back", q, cells_received[q] - previous));
    end
  endtask

  task automatic test_credits();
    int first;
    mac_normal();
    setup_unicast_flows(1);

    // withheld credits
    reg_write(ADDR_CREDIT + 4 * 3, 16);
    mac_hold[3] = 1'b1;
    mac_chance[3] = 100;
    for (int index = 0; index < 24; index++)
      push_flow_packet(index % 16, unicast_flow(3, 0), 1);
    wait_sent();
    expect_stall(3, 16);
    credit_release(3, 3);
    mac_hold[3] = 1'b0;
    drain();

    // limits of one and zero
    reg_write(ADDR_CREDIT + 4 * 6, 1);
    reg_write(ADDR_CREDIT + 4 * 9, 0);
    mac_delay[6] = 9;
    for (int index = 0; index < 10; index++) begin
      push_flow_packet(index % 16, unicast_flow(6, 0), 1);
      push_flow_packet((index + 7) % 16, unicast_flow(9, 0), 1);
    end
    wait_sent();
    wait_cycles(150);
    if (cells_received[9] != 0)
      fail("port 9 sent a cell with CREDIT.LIMIT 0");
    reg_write(ADDR_CREDIT + 4 * 9, 3);
    drain();

    // pulses on a zero count
    for (int index = 0; index < 5; index++) begin
      @(negedge core_clk);
      spurious_credit = 16'h1000;
      wait_cycles(3);
    end
    reg_write(ADDR_CREDIT + 4 * 12, 2);
    mac_hold[12] = 1'b1;
    for (int index = 0; index < 6; index++)
      push_flow_packet(index, unicast_flow(12, 0), 1);
    wait_sent();
    expect_stall(12, 2);
    mac_hold[12] = 1'b0;
    drain();

    // credit and grant in one cycle
    reg_write(ADDR_CREDIT + 4 * 14, 8);
    mac_delay[14] = 3;
    mac_chance[14] = 100;
    for (int index = 0; index < 120; index++)
      push_flow_packet(index % 16, unicast_flow(14, 0), 1);
    wait_cycles(150);
    mac_hold[14] = 1'b1;
    wait_sent();
    expect_stall(14, 8);
    mac_hold[14] = 1'b0;
    mac_chance[14] = 60;
    drain();

    // limit changed in mid-traffic
    mac_delay[1] = 20;
    mac_chance[1] = 100;
    for (int index = 0; index < 80; index++)
      push_flow_packet(index % 16, unicast_flow(1, 0), 1);
    for (int index = 0; index < 40; index++)
      push_flow_packet(index % 16, unicast_flow(index % 16, 0), 1);
    wait_cycles(60);
    reg_write(ADDR_CREDIT + 4 * 1, 2);
    wait_cycles(100);
    reg_write(ADDR_CREDIT + 4 * 1, 40);
    wait_cycles(20);
    reg_write(ADDR_CTRL, 32'h1);
    wait_cycles(60);
    reg_write(ADDR_CTRL, 32'h3);
    mac_normal();
    drain();

    // random limits under load
    for (int q = 0; q < port_count; q++)
      reg_write(ADDR_CREDIT + 4 * q, 1 + random_below(6));
    for (int source = 0; source < port_count; source++) begin
      for (int q = 0; q < port_count; q++)
        gen_flows[source].push_back(unicast_flow(q, 0));
      gen_max_cells[source] = 3;
    end
    for (int q = 0; q < port_count; q++) begin
      mac_delay[q] = 4 + random_below(20);
      mac_chance[q] = 30 + random_below(70);
    end
    generators(1'b1, 160);
    wait_cycles(1000);
    sources_off();
    drain();

    // two classes of one source interleaved on a port short of credits
    mac_normal();
    flow_write(600, 16'h0080, 0);
    flow_write(601, 16'h0080, 1);
    reg_write(ADDR_CREDIT + 4 * 7, 0);
    first = cell_count;
    push_flow_packet(3, 600, 4);
    push_flow_packet(3, 601, 4);
    wait_sent();
    wait_cycles(20);
    reg_write(ADDR_CREDIT + 4 * 7, 2);
    wait_cycles(32);
    drain();
    for (int id = first; id < first + 8; id++)
      if (cell_sent[id] !== 16'h0080)
        fail($sformatf("cell %0d of the interleaved packets reached ports %h, not port 7", id, cell_sent[id]));
    if (cell_exit[first + 4][7] > cell_exit[first + 3][7])
      fail("bench: the two packets on port 7 did not interleave");

    // open packets of every source held by a MAC that frees room only per packet
    reg_write(ADDR_CREDIT + 4 * 6, credit_reset());
    flow_write(602, 16'h0040, 0);
    flow_write(603, 16'h0040, 1);
    mac_by_packet[6] = 1'b1;
    mac_peak[6] = 0;
    first = cell_count;
    for (int source = 0; source < port_count; source++) begin
      push_flow_packet(source, 602, MAX_PACKET);
      if (source % 4 == 1)
        push_flow_packet(source, 603, MAX_PACKET);
      source_rate[source] = 64;
    end
    push_mgmt_packet(16'h0040, 1, MAX_PACKET);
    source_rate[16] = 64;
    wait_sent(40000);
    drain(64, 40000);
    for (int id = first; id < cell_count; id++)
      if (cell_sent[id] !== 16'h0040) begin
        fail($sformatf("cell %0d of the long packets reached ports %h, not port 6", id, cell_sent[id]));
        break;
      end
    $display("long packets: %0d cells to port 6, MAC held up to %0d", cell_count - first, mac_peak[6]);
    mac_by_packet[6] = 1'b0;
    for (int source = 0; source < 17; source++)
      source_rate[source] = 256;
    check_epoch();
    check_counters();
  endtask


  task automatic check_all_registers();
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_PARAM, param_value());
    check_register(ADDR_CTRL, shadow_value(ADDR_CTRL));
    check_register(ADDR_STATUS, 32'h1);
    for (int c = 0; c < 8; c++) begin
      check_register(ADDR_THRESH + 4 * c, shadow_value(ADDR_THRESH + 4 * c));
      check_register(ADDR_QUANTUM + 4 * c, shadow_value(ADDR_QUANTUM + 4 * c));
    end
    for (int q = 0; q < port_count; q++)
      check_register(ADDR_CREDIT + 4 * q, shadow_value(ADDR_CREDIT + 4 * q));
  endtask

  task automatic test_registers();
    int reserved [$] = '{'h0010, 'h00FC, 'h0120, 'h013C, 'h0160, 'h01C0, 'h0210, 'h023C, 'h0250, 'h0FFC, 'h2000, 'h8000, 'hFFFC};
    int samples [$] = '{0, 1, 255, 256, 511, 512, 767, 768, 1023};
    int counters [$] = '{ADDR_CNT_IN, ADDR_CNT_OUT, ADDR_DROP_MISS, ADDR_DROP_FULL, ADDR_OCC, ADDR_OCC + 4, ADDR_OCC + 8, ADDR_OCC + 12};
    logic [31:0] value;
    int index, first;
    mac_normal();

    // reset values
    check_all_registers();
    reg_write(ADDR_CREDIT + 4 * 5, 32'hFFFF_FA5C);
    check_register(ADDR_CREDIT + 4 * 5, 32'h0000_0A5C);
    foreach (counters[position])
      check_register(counters[position], 0);
    foreach (samples[position])
      check_register(ADDR_FLOW + 4 * samples[position], 0);
    foreach (reserved[position])
      check_register(reserved[position], 0);

    // zero-wait hclk registers
    bus_clear();
    void'(bus_add(1'b0, ADDR_ID));
    void'(bus_add(1'b0, ADDR_PARAM));
    void'(bus_add(1'b0, ADDR_STATUS));
    bus_run();
    for (int position = 0; position < 3; position++)
      if (bus_waits[position] != 0 || bus_resp[position] != RESP_OKAY)
        fail($sformatf("register %h took %0d wait states", bus_addr[position], bus_waits[position]));

    // writable fields
    for (int c = 0; c < 8; c++) begin
      reg_write(ADDR_THRESH + 4 * c, random_word());
      reg_write(ADDR_QUANTUM + 4 * c, random_word());
    end
    for (int q = 0; q < port_count; q++)
      reg_write(ADDR_CREDIT + 4 * q, random_word());
    check_all_registers();
    for (int c = 0; c < 8; c++) begin
      reg_write(ADDR_THRESH + 4 * c, 32'hFFFF_FFFF);
      reg_write(ADDR_QUANTUM + 4 * c, 32'hFFFF_FFFF);
    end
    for (int q = 0; q < port_count; q++)
      reg_write(ADDR_CREDIT + 4 * q, 32'hFFFF_FFFF);
    check_all_registers();
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    check_register(ADDR_CTRL, 0);
    reg_write(ADDR_CTRL, 32'h2);
    check_register(ADDR_CTRL, 2);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    check_register(ADDR_CTRL, 3);
    for (int position = 0; position < 24; position++) begin
      int entry;
      entry = position < 9 ? samples[position] : random_below(1024);
      reg_write(ADDR_FLOW + 4 * entry, random_word());
    end
    foreach (samples[position])
      check_register(ADDR_FLOW + 4 * samples[position], flow_model[samples[position]]);

    // read-only and reserved addresses
    foreach (counters[position])
      reg_write(counters[position], 32'hFFFF_FFFF);
    reg_write(ADDR_ID, 0);
    reg_write(ADDR_PARAM, 0);
    reg_write(ADDR_STATUS, 0);
    foreach (reserved[position])
      reg_write(reserved[position], 32'hFFFF_FFFF);
    foreach (reserved[position])
      check_register(reserved[position], 0);
    foreach (counters[position])
      check_register(counters[position], 0);
    check_all_registers();

    // HSIZE and HADDR[1:0] ignored
    bus_clear();
    void'(bus_add(1'b1, ADDR_THRESH + 4 * 5 + 3, 32'h0055_0033, NONSEQ, 1'b1, 3'd0));
    void'(bus_add(1'b0, ADDR_THRESH + 4 * 5 + 2, '0, NONSEQ, 1'b1, 3'd1));
    bus_run();
    if (bus_rdata[1] !== 32'h0055_0033)
      fail($sformatf("a byte write to THRESH[5]+3 read back as %h", bus_rdata[1]));

    // IDLE, BUSY and unselected transfers
    bus_clear();
    void'(bus_add(1'b1, ADDR_THRESH, 32'h0011_0022));
    void'(bus_add(1'b1, ADDR_THRESH, 32'h01FF_01FF, IDLE));
    void'(bus_add(1'b1, ADDR_THRESH, 32'h01FF_01FF, BUSY));
    void'(bus_add(1'b1, ADDR_THRESH, 32'h01FF_01FF, NONSEQ, 1'b0));
    void'(bus_add(1'b1, ADDR_THRESH + 4, 32'h01FF_01FF, SEQ, 1'b0));
    void'(bus_add(1'b0, ADDR_THRESH));
    bus_run();
    for (int position = 1; position < 5; position++)
      if (bus_waits[position] != 0 || bus_resp[position] != RESP_OKAY)
        fail($sformatf("transfer %0d (HTRANS %b, HSEL %b) did not get a zero-wait OKAY", position, bus_trans[position], bus_sel[position]));
    if (bus_rdata[5] !== 32'h0011_0022)
      fail($sformatf("THRESH[0] reads %h after IDLE, BUSY and unselected writes", bus_rdata[5]));

    // address phase with HREADY low
    bus_busy = 1'b1;
    @(negedge hclk);
    hready_block = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_THRESH + 4;
    ahb_hsize = 3'd2;
    repeat (2) @(negedge hclk);
    bus_drive_idle();
    @(negedge hclk);
    hready_block = 1'b0;
    bus_busy = 1'b0;
    check_register(ADDR_THRESH + 4, shadow_value(ADDR_THRESH + 4));

    // back-to-back transfers
    bus_clear();
    void'(bus_add(1'b1, ADDR_FLOW + 4 * 777, 32'hC0DE_1234));
    void'(bus_add(1'b0, ADDR_FLOW + 4 * 777));
    void'(bus_add(1'b1, ADDR_THRESH + 12, 32'h0123_0045, SEQ));
    void'(bus_add(1'b0, ADDR_THRESH + 12, '0, SEQ));
    void'(bus_add(1'b0, ADDR_ID));
    void'(bus_add(1'b1, ADDR_CREDIT + 16, 32'h0000_00A5));
    void'(bus_add(1'b0, ADDR_CREDIT + 16));
    void'(bus_add(1'b0, ADDR_STATUS));
    void'(bus_add(1'b1, ADDR_QUANTUM + 8, 32'h0000_0ABC));
    void'(bus_add(1'b0, ADDR_QUANTUM + 8, '0, SEQ));
    void'(bus_add(1'b0, ADDR_PARAM));
    void'(bus_add(1'b1, ADDR_CTRL, 32'h3));
    void'(bus_add(1'b0, ADDR_CTRL));
    bus_run();
    for (int position = 0; position < bus_count; position++)
      if (bus_resp[position] != RESP_OKAY)
        fail($sformatf("back-to-back transfer %0d failed", position));
    if (bus_rdata[1] !== 32'hC0DE_1234 || bus_rdata[3] !== 32'h0123_0045 || bus_rdata[4] !== ID_VALUE ||
        bus_rdata[6] !== 32'hA5 || bus_rdata[7] !== 32'h1 || bus_rdata[9] !== 32'hABC || bus_rdata[10] !== param_value() ||
        bus_rdata[12] !== 32'h3)
      fail("a back-to-back read returned the wrong data");

    // CTRL under traffic
    for (int c = 0; c < 8; c++) begin
      reg_write(ADDR_THRESH + 4 * c, 32'h0100_0100);
      reg_write(ADDR_QUANTUM + 4 * c, 32'h40);
    end
    for (int q = 0; q < port_count; q++)
      reg_write(ADDR_CREDIT + 4 * q, 32'h10);
    setup_unicast_flows(1);
    for (int source = 0; source < port_count; source++) begin
      for (int q = 0; q < port_count; q++)
        if (q != 7)
          gen_flows[source].push_back(unicast_flow(q, 0));
      gen_max_cells[source] = 3;
    end
    generators(1'b1, 128);
    wait_cycles(200);
    reg_write(ADDR_CTRL, 32'h2);
    wait_cycles(60);
    reg_write(ADDR_CTRL, 32'h1);
    wait_cycles(100);
    reg_write(ADDR_CTRL, 32'h3);
    wait_cycles(100);

    // flow-table access in mid-traffic
    for (int position = 0; position < 8; position++) begin
      bus_clear();
      for (int entry = 0; entry < 8; entry++)
        void'(bus_add(1'b1, ADDR_FLOW + 4 * (64 * position + 16 + entry), random_word()));
      for (int entry = 0; entry < 8; entry++)
        void'(bus_add(1'b0, ADDR_FLOW + 4 * (64 * position + 16 + entry)));
      bus_run();
      for (int entry = 0; entry < 8; entry++) begin
        if (bus_resp[entry] != RESP_OKAY || bus_resp[entry + 8] != RESP_OKAY || bus_rdata[entry + 8] !== bus_wdata[entry])
          fail($sformatf("flow entry %0d written as %h reads %h", 64 * position + 16 + entry, bus_wdata[entry], bus_rdata[entry + 8]));
      end
    end

    // flow moved to another port
    sources_off();
    wait_sent();
    flow_write(unicast_flow(2, 0), 16'h0080, 1);
    for (int source = 0; source < port_count; source++)
      for (int q = 0; q < 4; q++)
        gen_flows[source].push_back(unicast_flow(q, 0));
    generators(1'b1, 128);
    wait_cycles(300);
    sources_off();
    drain();

    // flow entry rewritten in mid-packet
    flow_write(700, 16'h0001, 1);
    first = cell_count;
    for (int index = 0; index < 10; index++)
      push_cell(2, port_tag(700, 63, index == 0, 1'b0));
    wait_sent();
    flow_write(700, 16'h0002, 2);
    for (int index = 10; index < MAX_PACKET; index++)
      push_cell(2, port_tag(700, 63, 1'b0, index == MAX_PACKET - 1));
    push_flow_packet(2, 700, 2);
    wait_sent();
    drain();
    for (int id = first; id < first + MAX_PACKET; id++)
      if (cell_sent[id] !== 16'h0001 || cell_class[id] != 1)
        fail($sformatf("cell %0d of the packet whose flow entry changed after cell 10 reached ports %h", id - first + 1, cell_sent[id]));
    for (int id = first + MAX_PACKET; id < first + MAX_PACKET + 2; id++)
      if (cell_sent[id] !== 16'h0002 || cell_class[id] != 2)
        fail("a packet started after the flow entry changed did not follow the new entry");
    check_epoch();
    check_counters();
  endtask

  // R4: counter reads cut by core_rst_n end with ERROR, or with OKAY and the count
  task automatic cut_counter_read(input int delay);
    int previous_in, previous_out;
    string outcome;
    previous_in = count_in;
    previous_out = count_out;
    bus_clear();
    void'(bus_add(1'b0, ADDR_CNT_IN));
    void'(bus_add(1'b0, ADDR_CNT_OUT));
    fork
      bus_run();
      begin
        @(posedge hclk);
        while (ahb_hreadyout !== 1'b0 && bus_busy)
          @(posedge hclk);
        repeat (delay) @(posedge hclk);
        core_reset_assert(0.1 + 0.05 * delay);
      end
    join
    if (bus_resp[0] == RESP_OKAY && bus_rdata[0] < previous_in)
      fail($sformatf("CNT_IN read cut by a core reset gave OKAY with %0d; %0d cells had been accepted", bus_rdata[0], previous_in));
    if (bus_resp[1] == RESP_OKAY && bus_rdata[1] < previous_out)
      fail($sformatf("CNT_OUT read cut by a core reset gave OKAY with %0d; %0d cells had been sent", bus_rdata[1], previous_out));
    outcome = {bus_resp[0] == RESP_OKAY ? "OKAY" : "ERROR", " and ", bus_resp[1] == RESP_OKAY ? "OKAY" : "ERROR"};
    $display("counter reads cut after %0d hclk cycles: %s", delay, outcome);
  endtask



  task automatic core_reset_traffic();
    setup_unicast_flows(1);
    flow_write(multicast_flow(0), 16'h0F0F, 1);
    flow_write(multicast_flow(1), 16'hFFFF, 0);
    for (int source = 0; source < port_count; source++) begin
      for (int q = 0; q < port_count; q++)
        gen_flows[source].push_back(unicast_flow(q, 0));
      gen_flows[source].push_back(multicast_flow(0));
      gen_flows[source].push_back(multicast_flow(1));
      gen_max_cells[source] = 4;
    end
    gen_mgmt_dest = '{16'h0001, 16'h00F0, 16'hFFFF};
    gen_mgmt_class = '{0, 1, 0};
    gen_max_cells[16] = 2;
    generators(1'b1, 160);
  endtask

  // The ready level passes a synchronizer in the hclk domain, so a STATUS read sampled at the first hclk edge
  // after the fall still reads 1, and one sampled at the fourth reads 0.
  task automatic status_at_fall(input real before_ns);
    bus_clear();
    for (int index = 0; index < 6; index++)
      void'(bus_add(1'b0, ADDR_STATUS));
    @(negedge hclk);
    fork
      bus_run(1'b1);
      begin
        #(1.25 - before_ns);
        core_reset_fall();
      end
    join
    if (bus_rdata[0] !== 32'h1)
      fail($sformatf("STATUS.CORE_READY read 0 at the first hclk edge after core_rst_n fell %0.0f ps before it",
                     before_ns * 1000.0));
    for (int index = 3; index < 6; index++)
      if (bus_rdata[index] !== 32'h0)
        fail($sformatf("STATUS.CORE_READY read %h at hclk edge %0d after core_rst_n fell", bus_rdata[index], index + 1));
    wait_cycles(6);
    core_reset_release();
    wait_ready();
    wait_core_ready();
  endtask

  // a flow-table read issued just after slot 16 waits for the next one while core_rst_n falls
  task automatic waiting_access_at_fall(input int edges, input real before_ns);
    int index, error_edge;
    while (slot_expected != 1)
      @(negedge core_clk);
    bus_clear();
    index = bus_add(1'b0, ADDR_FLOW + 4 * (5 + edges));
    bus_expect[index] = EXPECT_ERROR;
    error_edge = 0;
    fork
      bus_run();
      begin
        @(posedge hclk);
        while (bus_start[index] < 0)
          @(posedge hclk);
        repeat (edges) @(posedge hclk);
        @(negedge hclk);
        #(1.25 - before_ns);
        if (ahb_hreadyout)
          fail("bench: the flow-table read was not waiting when core_rst_n fell");
        core_reset_fall();
        for (int hclk_edge = 1; hclk_edge <= 6 && error_edge == 0; hclk_edge++) begin
          @(posedge hclk);
          #0.1;
          if (ahb_hresp)
            error_edge = hclk_edge;
        end
      end
    join
    if (error_edge < 2 || error_edge > 4)
      fail($sformatf("a waiting access got its ERROR response after hclk edge %0d following the fall of core_rst_n, not 2 to 4",
                     error_edge));
    wait_cycles(6);
    core_reset_release();
    wait_ready();
    wait_core_ready();
  endtask

  // hclk edges from a fall of core_rst_n to an address phase, the first edge after the fall being 1
  function automatic int edges_after(input real fall_ns, input real at_ns);
    if (at_ns <= fall_ns)
      return 0;
    return int'($floor((at_ns - fall_ns) / HCLK_NS)) + 1;
  endfunction

  int short_zero_edge = 0;

  // transfers around a short core reset, judged by the hclk edge of their address phase
  function automatic void short_reset_judge(input real fall_ns, input int clear_end);
    for (int index = 0; index < bus_count; index++) begin
      int edge_count, address;
      string name;
      edge_count = edges_after(fall_ns, bus_start_ns[index]);
      address = bus_addr[index];
      name = bus_write[index] ? "write" : "read";
      if (bus_start[index] < 0 || bus_resp[index] == RESP_ABANDONED)
        fail($sformatf("%s of %h around a short core reset got no response", name, address));
      else if (address == ADDR_STATUS) begin
        if (bus_resp[index] != RESP_OKAY)
          fail($sformatf("STATUS read at hclk edge %0d after core_rst_n fell ended with ERROR", edge_count));
        else if (edge_count <= 2 && bus_rdata[index] !== 32'h1)
          fail($sformatf("STATUS.CORE_READY read 0 at hclk edge %0d after core_rst_n fell, before the fall could pass two hclk stages",
                         edge_count));
        else if (edge_count >= 4 && bus_start[index] < clear_end && bus_rdata[index] !== 32'h0) begin
          if (short_zero_edge > 0)
            fail($sformatf("STATUS.CORE_READY read 1 again at hclk edge %0d after a short core reset fell, after reading 0 at edge %0d, %0d cycles before the flow-table clear could end",
                           edge_count, short_zero_edge, clear_end - bus_start[index]));
          else
            fail($sformatf("STATUS.CORE_READY still read 1 at hclk edge %0d after a short core reset fell", edge_count));
        end else if (bus_rdata[index] === 32'h0 && short_zero_edge == 0)
          short_zero_edge = edge_count;
      end else if (!reg_is_core_side(address)) begin
        if (bus_resp[index] != RESP_OKAY || bus_rdata[index] !== shadow_value(address))
          fail($sformatf("read of %h during a short core reset gave %h, expected OKAY with %h", address, bus_rdata[index],
                         shadow_value(address)));
      end else if (edge_count >= 1 && bus_start[index] < clear_end && bus_resp[index] != RESP_ERROR)
        fail($sformatf("core-side %s of %h at hclk edge %0d after a short core reset fell ended with OKAY, %0d cycles before the flow-table clear could end",
                       name, address, edge_count, clear_end - bus_start[index]));
    end
  endfunction

  // A core reset a quarter of an hclk cycle long, in mid-traffic, falling offset_ns after an hclk edge or,
  // across one, offset_ns before it. With accesses the first hclk edge after the release takes a core-side
  // write, and without them STATUS is read at every edge.
  task automatic short_core_reset(input bit across_edge, input real offset_ns, input bit accesses);
    real fall_ns, width_ns;
    int clear_end;
    string place;
    width_ns = HCLK_NS / 4.0;
    reg_write(ADDR_THRESH + 8, 32'h0033_0044);
    reg_write(ADDR_QUANTUM + 4, 32'h123);
    reg_write(ADDR_CREDIT + 20, 32'h7);
    core_reset_traffic();
    wait_cycles(200);

    // transfers across the pulse
    bus_clear();
    void'(bus_add(1'b0, ADDR_STATUS));
    void'(bus_add(1'b0, ADDR_ID));
    void'(bus_add(1'b0, ADDR_STATUS));
    void'(bus_add(1'b0, ADDR_PARAM));
    if (accesses) begin
      if (across_edge)
        void'(bus_add(1'b0, ADDR_STATUS));
      void'(bus_add(1'b1, ADDR_THRESH + 8, 32'h0055_0066));
      void'(bus_add(1'b0, ADDR_FLOW + 4 * unicast_flow(4, 0)));
      void'(bus_add(1'b0, ADDR_ID));
      void'(bus_add(1'b1, ADDR_QUANTUM + 4, 32'h321));
      void'(bus_add(1'b0, ADDR_CNT_IN));
    end
    while (bus_count < 32)
      void'(bus_add(1'b0, ADDR_STATUS));
    short_zero_edge = 0;
    @(negedge hclk);
    fork
      bus_run(1'b1);
      begin
        // the fourth address phase is sampled three and a half hclk cycles from here
        #(3.5 * HCLK_NS + (across_edge ? HCLK_NS - offset_ns : offset_ns));
        core_reset_fall();
        fall_ns = $realtime;
        #(width_ns);
        core_rst_n = 1'b1;
        release_cycle = cyc;

        // the reset may take 4 cycles to act, and the bench keeps its own view of it that long
        while (cyc < fall_cycle + 4)
          @(negedge core_clk);
        phase = PHASE_CLEAR;
      end
    join
    clear_end = release_cycle + 256;
    short_reset_judge(fall_ns, clear_end);

    // a cell for the first slot after the reset
    sources_off();
    for (int source = 0; source < source_count; source++) begin
      source_queue[source].delete();
      source_probe[source].delete();
    end
    push_cell(0, port_tag(unicast_flow(4, 0), 12, 1'b1, 1'b1));

    // accesses during the flow-table clear
    while (cyc < clear_end - 24) begin
      bus_clear();
      void'(bus_add(1'b0, ADDR_STATUS));
      void'(bus_add(1'b0, ADDR_THRESH + 8));
      void'(bus_add(1'b0, ADDR_ID));
      void'(bus_add(1'b1, ADDR_CREDIT + 20, 32'h5));
      bus_run();
      short_reset_judge(fall_ns, clear_end);
    end

    // a core-side access in the first hclk cycle after ing_ready rises, and the reset values
    do
      @(negedge hclk);
    while (ing_ready !== 1'b1);
    bus_clear();
    bus_queue(1'b0, ADDR_THRESH + 8, '0, EXPECT_VALUE, 32'h0100_0100);
    bus_queue(1'b0, ADDR_STATUS, '0, EXPECT_VALUE, 32'h1);
    bus_queue(1'b0, ADDR_QUANTUM + 4, '0, EXPECT_VALUE, 32'h40);
    bus_queue(1'b0, ADDR_CREDIT + 20, '0, EXPECT_VALUE, credit_reset());
    bus_queue(1'b0, ADDR_FLOW + 4 * unicast_flow(4, 0), '0, EXPECT_VALUE, 32'h0);
    bus_run(1'b1);
    wait_cycles(4);
    if (count_in < 1 || cell_cycle[epoch_first_cell] != epoch_start_cycle || cell_source[epoch_first_cell] != 0)
      fail("the cell offered in the first cycle after a short core reset was not taken");
    drain();
    check_counters();
    place = across_edge ? "falling before an hclk edge" : "falling after an hclk edge";
    $display("core reset of %0.0f ps %s by %0.0f ps: first STATUS read of 0 at hclk edge %0d", width_ns * 1000.0, place,
             offset_ns * 1000.0, short_zero_edge);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int index;
    mac_normal();
    reset_credit_noise = 1'b1;
    for (int delay = 0; delay < 3; delay++) begin
      reg_write(ADDR_THRESH + 8, 32'h0033_0044);
      reg_write(ADDR_QUANTUM + 4, 32'h123);
      reg_write(ADDR_CREDIT + 20, 32'h7);
      reg_write(ADDR_CTRL, 32'h3);
      core_reset_traffic();
      wait_cycles(300 + 37 * delay);

      // R3, R4: accesses during the reset
      cut_counter_read(delay);
      wait_cycles(3);
      check_register(ADDR_STATUS, 0);
      check_register(ADDR_ID, ID_VALUE);
      expect_error(1'b0, ADDR_CTRL);
      expect_error(1'b1, ADDR_THRESH + 8);
      expect_error(1'b0, ADDR_FLOW + 4 * 3);
      expect_error(1'b0, ADDR_CNT_IN);
      expect_error(1'b0, 'h0010);
      bus_clear();
      void'(bus_add(1'b1, ADDR_CREDIT + 20, 32'h3));
      void'(bus_add(1'b0, ADDR_STATUS));
      void'(bus_add(1'b0, ADDR_CREDIT + 20));
      bus_run();
      if (bus_resp[0] != RESP_ERROR || bus_resp[1] != RESP_OKAY || bus_rdata[1] !== 0 || bus_resp[2] != RESP_ERROR)
        fail("back-to-back accesses during a core reset: expected ERROR, OKAY with STATUS 0, ERROR");
      wait_cycles(20);

      // a cell for the first slot after the reset
      sources_off();
      for (int source = 0; source < source_count; source++)
        if (source != 3) begin
          source_queue[source].delete();
          source_probe[source].delete();
        end
      push_cell(3, port_tag(unicast_flow(5, 0), 63, 1'b0, 1'b1));
      push_cell(0, port_tag(unicast_flow(4, 0), 12, 1'b1, 1'b1));

      if (delay == 1) begin
        core_reset_release();
        wait_cycles(100);
        core_reset_assert(0.41);
        wait_cycles(5);
      end
      core_reset_release(0.05 + 0.1 * delay);

      // R3: accesses during the clear and as the core becomes ready
      expect_error(1'b0, ADDR_CNT_OUT);
      index = 0;
      while (phase != PHASE_RUN || index < 4) begin
        bus_clear();
        void'(bus_add(1'b0, ADDR_STATUS));
        void'(bus_add(1'b0, ADDR_CNT_IN));
        void'(bus_add(1'b0, ADDR_STATUS));
        void'(bus_add(1'b0, ADDR_THRESH + 8));
        bus_run();
        for (int position = 0; position < 4; position += 2)
          if (bus_resp[position] != RESP_OKAY)
            fail("STATUS read failed");
        if (bus_resp[3] == RESP_OKAY && bus_rdata[3] !== 32'h0100_0100)
          fail($sformatf("THRESH[2] reads %h after a core reset", bus_rdata[3]));
        if (bus_rdata[2][0] && bus_resp[3] != RESP_OKAY)
          fail("ERROR after STATUS.CORE_READY read 1");
        if (bus_resp[1] == RESP_OKAY && bus_rdata[1] > count_in)
          fail($sformatf("CNT_IN reads %0d after a core reset", bus_rdata[1]));
        if (bus_rdata[2][0])
          index++;
        if (cyc > release_cycle + 2000)
          fail("STATUS.CORE_READY never rose");
      end
      wait_cycles(4);

      // first cell taken, as a miss on the cleared table
      if (count_in < 2 || cell_cycle[epoch_first_cell] != epoch_start_cycle || cell_source[epoch_first_cell] != 0)
        fail("the cell offered in the first cycle after the core reset was not taken");
      check_register(ADDR_THRESH + 8, 32'h0100_0100);
      check_register(ADDR_QUANTUM + 4, 32'h40);
      check_register(ADDR_CREDIT + 20, credit_reset());
      check_register(ADDR_FLOW + 4 * unicast_flow(4, 0), 0);
      drain();
      check_counters();
    end
    reset_credit_noise = 1'b0;

    // later cuts
    for (int delay = 3; delay < 16; delay++) begin
      for (int source = 0; source < 4; source++)
        push_flow_packet(source, unicast_flow(source, 0), 1);
      wait_sent();
      cut_counter_read(delay);
      wait_cycles(6);
      core_reset_release(0.05 * delay);
      wait_ready();
      wait_core_ready();
    end

    // core_rst_n falling just before an hclk edge
    for (int edges = 0; edges < 3; edges++) begin
      status_at_fall(0.001 + 0.002 * edges);
      waiting_access_at_fall(edges, 0.003);
    end

    // resets shorter than one hclk cycle
    mac_normal();
    reset_credit_noise = 1'b1;
    for (int variant = 0; variant < 8; variant++) begin
      real offset_ns;
      offset_ns = (variant % 2) ? 0.05 + 0.17 * (variant / 2) : 0.15 + 0.45 * (variant / 2);
      short_core_reset(variant % 2, offset_ns, (variant / 2) % 2);
    end
    reset_credit_noise = 1'b0;

    // full check after the last reset
    mac_normal();
    core_reset_traffic();
    wait_cycles(40);
    sources_off();
    drain();
    run_probes();
    core_reset_traffic();
    wait_cycles(600);
    sources_off();
    drain();
    check_epoch(1'b1, 1'b0);
    check_counters();
  endtask

  // R4: hresetn cuts a flow-table write; R5: first transfer after it
  task automatic cut_flow_write(input int delay, input bit read_first);
    int entry, index;
    string outcome;
    logic [31:0] old_value, new_value, check_value;
    entry = 64 * delay + 32;
    old_value = 32'hA000_0000 | random_word() & 32'h0FFF_FFFF;
    new_value = ~old_value;
    reg_write(ADDR_FLOW + 4 * entry, old_value);
    bus_clear();
    index = bus_add(1'b1, ADDR_FLOW + 4 * entry, new_value);
    fork
      bus_run();
      begin
        @(posedge hclk);
        while (bus_start[index] < 0)
          @(posedge hclk);
        repeat (delay) @(negedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join

    // transfer offered during hresetn
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_THRESH + 16;
    ahb_hwdata = 32'h01FF_01FF;
    check_value = {7'h0, 9'(delay + 5), 7'h0, 9'(delay + 77)};
    repeat (1 + delay % 3) @(negedge hclk);

    // release with a transfer waiting
    hresetn = 1'b1;
    bus_clear();
    if (read_first)
      void'(bus_add(1'b0, ADDR_ID));
    void'(bus_add(1'b1, ADDR_THRESH + 12, check_value));
    void'(bus_add(1'b0, ADDR_THRESH + 12));
    void'(bus_add(1'b0, ADDR_FLOW + 4 * entry));
    void'(bus_add(1'b0, ADDR_FLOW + 4 * (entry + 1)));
    void'(bus_add(1'b0, ADDR_THRESH + 16));
    bus_run(1'b1);
    for (int position = 0; position < bus_count; position++)
      if (bus_resp[position] != RESP_OKAY)
        fail($sformatf("transfer %0d after hresetn rose did not end with OKAY", position));
    index = read_first ? 1 : 0;
    if (read_first && bus_rdata[0] !== ID_VALUE)
      fail("ID read in the first cycle after hresetn rose returned the wrong value");
    if (bus_rdata[index + 1] !== check_value)
      fail($sformatf("write in the first cycle after hresetn rose was lost: THRESH[3] reads %h", bus_rdata[index + 1]));
    if (bus_rdata[index + 2] !== old_value && bus_rdata[index + 2] !== new_value)
      fail($sformatf("flow entry %0d reads %h after hresetn cut its write; old %h, new %h", entry, bus_rdata[index + 2], old_value, new_value));
    if (bus_rdata[index + 3] !== flow_model[entry + 1])
      fail($sformatf("flow entry %0d changed when hresetn cut a write to entry %0d", entry + 1, entry));
    if (bus_rdata[index + 4] !== shadow_value(ADDR_THRESH + 16))
      fail("a transfer offered while hresetn was low was taken");
    flow_model[entry] = bus_rdata[index + 2];
    outcome = bus_rdata[index + 2] === new_value ? "new" : "old";
    $display("flow write cut after %0d hclk cycles: entry holds the %s value", delay, outcome);
  endtask

  task automatic test_hclk_reset();
    int index;
    mac_normal();
    setup_unicast_flows(1);
    flow_write(multicast_flow(0), 16'h3C3C, 1);
    for (int source = 0; source < port_count; source++) begin
      for (int q = 0; q < port_count; q++)
        gen_flows[source].push_back(unicast_flow(q, 0));
      gen_flows[source].push_back(multicast_flow(0));
      gen_max_cells[source] = 4;
    end
    gen_mgmt_dest = '{16'h0010, 16'hFFFF};
    gen_mgmt_class = '{0, 1};
    gen_max_cells[16] = 2;
    generators(1'b1, 160);
    wait_cycles(100);

    for (int delay = 0; delay < 12; delay++)
      cut_flow_write(delay, delay % 2);

    // counter read abandoned by hresetn
    bus_clear();
    index = bus_add(1'b0, ADDR_CNT_OUT);
    fork
      bus_run();
      begin
        @(posedge hclk);
        while (bus_start[index] < 0)
          @(posedge hclk);
        repeat (2) @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    bus_clear();
    void'(bus_add(1'b0, ADDR_CTRL));
    void'(bus_add(1'b0, ADDR_STATUS));
    bus_run(1'b1);
    if (bus_resp[0] != RESP_OKAY || bus_rdata[0] !== 32'h3 || bus_rdata[1] !== 32'h1)
      fail("reads in the first cycles after hresetn rose failed");

    // hresetn on an idle bus
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    check_all_registers();
    wait_cycles(200);
    sources_off();
    drain();
    check_epoch();
    check_counters();
  endtask

  // case files

  task automatic load_case(input string name, output int last_cycle);
    int file, cycle, port, count;
    string line, kind, cycle_text;
    logic [31:0] first_value, second_value, third_value;
    int write_address [$];
    logic [31:0] write_data [$];
    int check_address [$];
    logic [31:0] check_data [$];

    case_in_cycle.delete();
    case_in_tag.delete();
    case_in_word.delete();
    case_credit_cycle.delete();
    case_credit_mask.delete();
    for (int q = 0; q < port_count; q++) begin
      case_expect_cycle[q].delete();
      case_expect_tag[q].delete();
      case_expect_word[q].delete();
    end
    last_cycle = -1;

    file = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", name, ".stim"});
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      kind = line.substr(0, 0);
      if (kind == "W") begin
        count = $sscanf(line, "W %h %h", first_value, second_value);
        write_address.push_back(first_value);
        write_data.push_back(second_value);
      end else if (kind == "I") begin
        count = $sscanf(line, "I %d %h %h", cycle, second_value, third_value);
        case_in_cycle.push_back(cycle);
        case_in_tag.push_back(second_value);
        case_in_word.push_back(third_value);
      end else if (kind == "C") begin
        count = $sscanf(line, "C %d %h", cycle, second_value);
        case_credit_cycle.push_back(cycle);
        case_credit_mask.push_back(second_value[15:0]);
      end else if (kind == "R")
        count = $sscanf(line, "R %d", last_cycle);
      else
        fail({"case ", name, ": unknown stimulus line ", line});
    end
    $fclose(file);

    file = $fopen({"tests/cases/", name, ".expect"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", name, ".expect"});
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      kind = line.substr(0, 0);
      if (kind == "O") begin
        count = $sscanf(line, "O %s %d %h %h", cycle_text, port, second_value, third_value);
        if (count != 4 || port < 0 || port > 15)
          fail({"case ", name, ": bad line ", line});
        case_expect_cycle[port].push_back(cycle_text == "-" ? -1 : cycle_text.atoi());
        case_expect_tag[port].push_back(second_value);
        case_expect_word[port].push_back(third_value);
      end else if (kind == "K") begin
        count = $sscanf(line, "K %h %h", first_value, second_value);
        check_address.push_back(first_value);
        check_data.push_back(second_value);
      end else
        fail({"case ", name, ": unknown expectation line ", line});
    end
    $fclose(file);
    if (last_cycle < 0)
      fail({"case ", name, ": no R line"});

    foreach (write_address[index]) begin
      logic [31:0] rdata;
      int resp;
      bus_clear();
      void'(bus_add(1'b1, write_address[index], write_data[index]));
      bus_run();
      if (bus_resp[0] != RESP_OKAY)
        fail($sformatf("case %s: setup write to %h failed", name, write_address[index]));
    end
    case_check_address = check_address;
    case_check_data = check_data;
  endtask

  task automatic run_case(input string name);
    int last_cycle, expected;
    load_case(name, last_cycle);
    expected = 0;
    for (int q = 0; q < port_count; q++)
      expected += case_expect_tag[q].size();
    case_base = -1;
    case_in_next = 0;
    case_credit_next = 0;
    case_out_count = 0;
    case_mode = 1'b1;
    while (case_base < 0 || cyc <= case_base + last_cycle)
      @(posedge core_clk);
    egress_idle = 0;
    while (egress_idle < 64)
      @(posedge core_clk);
    for (int q = 0; q < port_count; q++)
      if (case_expect_tag[q].size() > 0)
        fail($sformatf("case %s: port %0d still owes %0d cells, first tag %h", name, q, case_expect_tag[q].size(), case_expect_tag[q][0]));
    foreach (case_check_address[index]) begin
      logic [31:0] value;
      reg_read(case_check_address[index], value);
      if (value !== case_check_data[index])
        fail($sformatf("case %s: register %h reads %h, expected %h", name, case_check_address[index], value, case_check_data[index]));
    end
    case_mode = 1'b0;
    $display("case %s: %0d cells as expected", name, case_out_count);
  endtask

  task automatic test_cases();
    string list, name;
    int start;
    bit first;
    if (!$value$plusargs("case=%s", list))
      fail("+test=case needs +case=NAME");
    junk_offers = 1'b0;
    start = 0;
    first = 1'b1;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list.substr(position, position) == ",") begin
        name = list.substr(start, position - 1);
        start = position + 1;
        if (name.len() == 0)
          continue;
        if (!first) begin
          core_reset_assert();
          wait_cycles(6);
          core_reset_release();
          wait_ready();
          wait_core_ready();
        end
        first = 1'b0;
        run_case(name);
      end
    end
  endtask

  // main

  initial begin
    int seed;
    for (int at = 0; at < MAX_CYCLES; at++) begin
      log_accept[at] = -1;
      log_grant[at] = -1;
      log_credit[at] = '0;
      log_spurious[at] = '0;
      log_xoff[at] = '0;
    end
    for (int source = 0; source < source_count; source++) begin
      open_active[source] = 1'b0;
      open_miss[source] = 1'b0;
      open_dest[source] = '0;
      open_class[source] = '0;
      open_last[source] = -1;
    end
    for (int q = 0; q < port_count; q++) begin
      credits_real[q] = 0;
      cells_received[q] = 0;
      mac_hold[q] = 1'b0;
      mac_delay[q] = 2;
      mac_chance[q] = 100;
      mac_release[q] = 0;
      mac_by_packet[q] = 1'b0;
      mac_peak[q] = 0;
      for (int c = 0; c < 8; c++)
        last_id[q][c] = -1;
    end
    mac_restart();
    sources_off();
    shadow_restart();
    reg_restart(0);
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", test_name));

    start_core();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "multicast":  test_multicast();
      "incast":     test_incast();
      "thresholds": test_thresholds();
      "misses":     test_misses();
      "credits":    test_credits();
      "registers":  test_registers();
      "core_reset": test_core_reset();
      "hclk_reset": test_hclk_reset();
      "case":       test_cases();
      default:      fail({"unknown test ", test_name});
    endcase
    wait_cycles(4);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // watchdog
  initial begin
    #150us;
    fail("watchdog: the run did not finish");
  end

endmodule
