module oqs_admit
  import oqs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   packet_rst_n,
  input  logic                                   scan_en,

  // E0 cell and lookup result
  input  logic                                   cell_valid,
  input  logic [4:0]                             cell_entry_select,
  input  logic [NUM_SOURCES-1:0]                 cell_source,
  input  logic [4:0]                             cell_source_id,
  input  logic [5:0]                             cell_lenm1,
  input  logic                                   cell_sop,
  input  logic                                   cell_eop,
  input  logic [18:0]                            cell_field,
  input  logic [CELL_BITS-1:0]                   cell_data,
  input  logic [3:0][19:0]                       flow_entries,

  // thresholds
  input  logic [7:0][8:0]                        admit_limit,
  input  logic [7:0][8:0]                        pause_limit,

  // free reports
  input  logic [NUM_PARTITIONS-1:0]              free_valid,
  input  logic [NUM_PARTITIONS-1:0][2:0]         free_class,

  // E1 broadcast register
  output logic [NUM_PARTITIONS-1:0]              bc_valid,
  output logic [NUM_PARTITIONS-1:0][3:0]         bc_dest,
  output logic [CELL_BITS-1:0]                   bc_data,
  output logic [15:0]                            bc_tag,
  output logic [NUM_PORTS-1:0]                   port_admitted,

  output logic [7:0]                             ing_xoff,
  output logic [NUM_PARTITIONS-1:0][8:0]         occupancy,
  output logic                                   drop_miss,
  output logic                                   drop_full
);

  logic                                          open_packet [NUM_SOURCES];
  logic                                          miss_packet [NUM_SOURCES];
  logic [2:0]                                    packet_class [NUM_SOURCES];
  logic [NUM_PORTS-1:0]                          packet_ports [NUM_SOURCES];

  localparam int COUNTS = NUM_PARTITIONS * NUM_CLASSES;
  localparam int CLASS_BITS = $clog2(NUM_CLASSES);

  logic [COUNTS-1:0][8:0]                        occ;
  logic [NUM_PARTITIONS-1:0][8:0]                tot;
  logic [NUM_PARTITIONS-1:0]                     freed;
  logic [NUM_PARTITIONS-1:0][CLASS_BITS-1:0]     freed_class;

  logic                                          source_open;
  logic                                          source_miss;
  logic [2:0]                                    source_class;
  logic [NUM_PORTS-1:0]                          source_ports;

  logic [19:0]                                   bank_word;
  logic [18:0]                                   entry_fields;
  logic                                          entry_valid;
  logic [NUM_PORTS-1:0]                          entry_dest;
  logic [2:0]                                    entry_class;
  logic                                          entry_miss;
  logic [NUM_PARTITIONS-1:0]                     guard_ok;
  logic [NUM_PARTITIONS-1:0]                     below_admit;
  logic [NUM_PORTS-1:0]                          start_ports;
  logic [NUM_PORTS-1:0]                          next_ports;
  logic [NUM_PORTS-1:0]                          cell_ports;
  logic [2:0]                                    cell_class;
  logic                                          cell_miss;
  logic [NUM_PARTITIONS-1:0]                     admitted;
  logic [COUNTS-1:0]                             class_up;
  logic [COUNTS-1:0]                             class_down;
  logic [NUM_PARTITIONS-1:0]                     part_up;
  logic [NUM_PARTITIONS-1:0]                     part_down;
  logic [COUNTS-1:0]                             below_flag;
  logic                                          data_clk;

  function automatic logic [8:0] step(logic [8:0] count, logic up, logic down);
    logic [8:0] count_up;
    logic [8:0] count_down;
    count_up   = count + 9'd1;
    count_down = count - 9'd1;
    if (up & ~down)
      return count_up;
    if (down & ~up)
      return count_down;
    return count;
  endfunction

  // open packet of the cell's source
  always_comb begin
    source_open  = 1'b0;
    source_miss  = 1'b0;
    source_class = '0;
    source_ports = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      source_open  = source_open  | (cell_source[s] & open_packet[s]);
      source_miss  = source_miss  | (cell_source[s] & miss_packet[s]);
      source_class = source_class | ({3{cell_source[s]}} & packet_class[s]);
      source_ports = source_ports | ({NUM_PORTS{cell_source[s]}} & packet_ports[s]);
    end
  end

  // flow entry of the selected macro, or the management tag
  always_comb begin
    entry_fields = {19{cell_entry_select[4]}} & cell_field;
    entry_valid  = cell_entry_select[4];
    for (int bank = 0; bank < 4; bank++) begin
      bank_word    = flow_entries[bank];
      entry_fields = entry_fields | ({19{cell_entry_select[bank]}} & bank_word[18:0]);
      entry_valid  = entry_valid | (cell_entry_select[bank] & bank_word[19]);
    end
  end

  assign entry_dest  = entry_fields[15:0];
  assign entry_class = entry_fields[18:16];
  assign entry_miss  = ~entry_valid | ({1'b0, entry_class} >= 4'(NUM_CLASSES));

  // partition limits
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      below_admit[p] = 1'b0;
      for (int c = 0; c < NUM_CLASSES; c++)
        if (entry_class == 3'(c))
          below_admit[p] = below_flag[p*NUM_CLASSES + c];
    end
  end

  // decision
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      start_ports[4*p +: 4] = (below_admit[p] & guard_ok[p] & ~entry_miss) ? entry_dest[4*p +: 4] : 4'd0;
      next_ports[4*p +: 4]  = guard_ok[p] ? source_ports[4*p +: 4] : 4'd0;
    end
    if (cell_sop) begin
      cell_ports = start_ports;
      cell_class = entry_class;
      cell_miss  = entry_miss;
    end else begin
      cell_ports = (source_open & ~source_miss) ? next_ports : '0;
      cell_class = source_class;
      cell_miss  = source_open & source_miss;
    end
    for (int p = 0; p < NUM_PARTITIONS; p++)
      admitted[p] = cell_valid & (|cell_ports[4*p +: 4]);
  end

  // per-source packet state
  always_ff @(posedge clk) begin
    if (!packet_rst_n) begin
      for (int s = 0; s < NUM_SOURCES; s++) begin
        open_packet[s]  <= 1'b0;
        miss_packet[s]  <= 1'b0;
        packet_class[s] <= '0;
        packet_ports[s] <= '0;
      end
    end else if (cell_valid) begin
      for (int s = 0; s < NUM_SOURCES; s++) begin
        if (cell_source[s]) begin
          if (cell_sop) begin
            open_packet[s]  <= ~cell_eop;
            miss_packet[s]  <= entry_miss;
            packet_class[s] <= entry_class;
            packet_ports[s] <= start_ports;
          end else if (open_packet[s]) begin
            open_packet[s]  <= ~cell_eop;
            packet_ports[s] <= cell_ports;
          end
        end
      end
    end
  end

  // The free reports are registered here first, because from the far partitions
  // they would close the one-cycle count loop across the die.
  always_ff @(posedge clk) begin
    if (!rst_n)
      freed <= '0;
    else
      freed <= free_valid;
  end

  // A partition frees only classes that admission let in, so the class bits
  // above the class count are always 0 and are not registered.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++)
      freed_class[p] <= free_class[p][CLASS_BITS-1:0];
  end

  // buffer counts
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_up[p*NUM_CLASSES + c]   = admitted[p] & (cell_class == 3'(c));
        class_down[p*NUM_CLASSES + c] = freed[p] & (freed_class[p] == CLASS_BITS'(c));
      end
      part_up[p]   = admitted[p];
      part_down[p] = freed[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ <= '0;
      tot <= '0;
    end else begin
      for (int k = 0; k < COUNTS; k++)
        occ[k] <= step(occ[k], class_up[k], class_down[k]);
      for (int p = 0; p < NUM_PARTITIONS; p++)
        tot[p] <= step(tot[p], part_up[p], part_down[p]);
    end
  end

  // Limit flags are registered from the three counts that the update can produce, so the
  // lookup result only picks one. A threshold write reaches them a cycle after the register.
  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTS; k++) begin
      if (!rst_n || class_up[k] == class_down[k])
        below_flag[k] <= (occ[k] < admit_limit[k % NUM_CLASSES]);
      else if (class_up[k])
        below_flag[k] <= ({1'b0, occ[k]} + 10'd1 < {1'b0, admit_limit[k % NUM_CLASSES]});
      else
        below_flag[k] <= (occ[k] <= admit_limit[k % NUM_CLASSES]);
    end
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (!rst_n || part_up[p] == part_down[p])
        guard_ok[p] <= (tot[p] <= 9'(GUARD_ENTRIES));
      else if (part_up[p])
        guard_ok[p] <= (tot[p] <= 9'(GUARD_ENTRIES - 1));
      else
        guard_ok[p] <= (tot[p] <= 9'(GUARD_ENTRIES + 1));
    end
  end

  assign occupancy = tot;

  // pause
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_xoff <= '0;
    end else begin
      ing_xoff <= '0;
      for (int k = 0; k < COUNTS; k++)
        if (occ[k] >= pause_limit[k % NUM_CLASSES])
          ing_xoff[k % NUM_CLASSES] <= 1'b1;
    end
  end

  // E1 broadcast control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid         <= '0;
      port_admitted    <= '0;
      drop_miss        <= 1'b0;
      drop_full        <= 1'b0;
    end else begin
      bc_valid         <= admitted;
      port_admitted    <= cell_valid ? cell_ports : '0;
      drop_miss        <= cell_valid & cell_miss;
      drop_full        <= cell_valid & ~cell_miss & (cell_ports == '0);
    end
  end

  always_ff @(posedge clk)
    for (int p = 0; p < NUM_PARTITIONS; p++)
      bc_dest[p] <= cell_ports[4*p +: 4];

  // E1 broadcast payload
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cell_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_data <= cell_data;
    bc_tag  <= {cell_class, cell_source_id, cell_eop, cell_sop, cell_lenm1};
  end

endmodule
