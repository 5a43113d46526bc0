module oqs
  import oqs_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // ingress
  input  logic         ing_valid,
  input  logic [511:0] ing_data,
  input  logic [31:0]  ing_tag,
  output logic         ing_ready,
  output logic [4:0]   ing_slot,
  output logic [7:0]   ing_xoff,

  // egress
  output logic         egr_valid,
  output logic [3:0]   egr_port,
  output logic [511:0] egr_data,
  output logic [31:0]  egr_tag,
  input  logic [15:0]  egr_credit,

  // registers
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // core reset
  localparam int RESET_COPIES = 14;

  logic                        reset_sync_n;
  logic [RESET_COPIES-1:0]     reset_early_n;
  logic [RESET_COPIES-1:0]     reset_copy_n;
  logic [NUM_PARTITIONS-1:0]   reset_egq_n;
  logic                        reset_ingress_n;
  logic                        reset_lookup_n;
  logic                        reset_admit_n;
  logic                        reset_packet_n;
  logic                        reset_arbiter_n;
  logic                        reset_egress_n;
  logic [1:0]                  reset_egress_data_n;
  logic                        reset_regs_n;
  logic                        reset_counter_n;
  logic                        reset_config_n;

  // ingress and lookup
  logic                        table_ready;
  logic                        ready_level;
  logic                        status_ready;
  logic                        ingress_enable;
  logic                        lookup_enable;
  logic                        mgmt_slot;
  logic                        cell_valid;
  logic [4:0]                  cell_entry_select;
  logic [NUM_SOURCES-1:0]      cell_source;
  logic [4:0]                  cell_source_id;
  logic [5:0]                  cell_lenm1;
  logic                        cell_sop;
  logic                        cell_eop;
  logic [18:0]                 cell_field;
  logic [CELL_BITS-1:0]        cell_data;

  logic [3:0]                  flow_ce;
  logic [3:0]                  flow_we;
  logic [3:0][7:0]             flow_addr;
  logic [3:0][31:0]            flow_wdata;
  logic [3:0][31:0]            flow_rdata;
  logic [3:0][19:0]            flow_entries;

  logic                        flow_request;
  logic                        flow_access_write;
  logic [9:0]                  flow_access_index;
  logic [31:0]                 flow_access_wdata;
  logic [31:0]                 flow_access_rdata;

  // admission and broadcast
  logic [7:0][8:0]             admit_limit;
  logic [7:0][8:0]             pause_limit;
  logic [NUM_PARTITIONS-1:0]   fr_valid;
  logic [NUM_PARTITIONS-1:0][2:0] fr_class;
  logic [NUM_PARTITIONS-1:0]   bc_valid;
  logic [NUM_PARTITIONS-1:0][3:0] bc_dest;
  logic [CELL_BITS-1:0]        bc_data;
  logic [15:0]                 bc_tag;
  logic [NUM_PORTS-1:0]        port_admitted;
  logic [NUM_PARTITIONS-1:0][8:0] occupancy;
  logic                        drop_miss;
  logic                        drop_full;

  // grants and egress
  logic                        egress_enable;
  logic [NUM_PORTS-1:0][11:0]  credit_limit;
  logic [NUM_PARTITIONS-1:0][3:0] gr_hold;
  logic [NUM_PARTITIONS-1:0]   gr_valid;
  logic [NUM_PARTITIONS-1:0][1:0] gr_port;
  logic [NUM_PARTITIONS-1:0]   dq_valid;
  logic [NUM_PARTITIONS-1:0][1:0] dq_port;
  logic [NUM_PARTITIONS-1:0][CELL_BITS-1:0] dq_data;
  logic [NUM_PARTITIONS-1:0][15:0] dq_tag;

  // register crossing
  logic                        request;
  logic [15:2]                 held_addr;
  logic                        held_write;
  logic [31:0]                 held_wdata;
  logic                        acknowledge;
  logic [31:0]                 read_data;

  // configuration bus
  logic                        cfg_stage_valid;
  logic [3:0]                  cfg_stage_addr;
  logic [15:0]                 cfg_stage_data;
  logic                        cfg_valid;
  logic [3:0]                  cfg_addr;
  logic [15:0]                 cfg_data;

  // scan is stitched after synthesis
  logic [NUM_PARTITIONS-1:0][1:0] egq_scan_out;

  // core reset synchronizer and distribution
  sync_cell_clear u_reset_sync (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (reset_sync_n)
  );

  // Each copy is two registers, so the first can be placed midway from the west
  // end and the second beside its loads. Keep stops synthesis from merging the
  // copies, which all have the same input.
  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : gen_reset
    (* keep *) always_ff @(posedge core_clk)
      reset_early_n[copy] <= reset_sync_n;

    (* keep *) always_ff @(posedge core_clk)
      reset_copy_n[copy] <= reset_early_n[copy];
  end

  // the arbiter holds the second registers of its copy, one for each group of ports
  (* keep *) always_ff @(posedge core_clk)
    reset_arbiter_n <= reset_sync_n;

  assign reset_egq_n         = reset_copy_n[3:0];
  assign reset_ingress_n     = reset_copy_n[4];
  assign reset_lookup_n      = reset_copy_n[5];
  assign reset_admit_n       = reset_copy_n[6];
  assign reset_packet_n      = reset_copy_n[7];
  assign reset_egress_n      = reset_copy_n[8];
  assign reset_egress_data_n = reset_copy_n[10:9];
  assign reset_regs_n        = reset_copy_n[11];
  assign reset_counter_n     = reset_copy_n[12];
  assign reset_config_n      = reset_copy_n[13];

  // core-ready level
  // The reset pipeline holds this flop low until the lookup's reset has cleared
  // table_ready, because a core reset shorter than a cycle would otherwise pass the
  // old value to hclk. The reset synchronizer's output, which core_rst_n clears at
  // once, clears it at once too, so that the raw reset reaches synchronizer
  // stages only; it is left out of scan.
  always_ff @(posedge core_clk or negedge reset_sync_n) begin
    if (!reset_sync_n)
      ready_level <= 1'b0;
    else
      ready_level <= table_ready & reset_sync_n & reset_lookup_n;
  end

  // ingress
  oqs_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (reset_ingress_n),
    .scan_en           (scan_en),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .ing_tag           (ing_tag[26:0]),
    .ing_ready         (ing_ready),
    .ing_slot          (ing_slot),
    .table_ready       (table_ready),
    .status_ready      (status_ready),
    .ingress_enable    (ingress_enable),
    .lookup_enable     (lookup_enable),
    .mgmt_slot         (mgmt_slot),
    .cell_valid        (cell_valid),
    .cell_entry_select (cell_entry_select),
    .cell_source       (cell_source),
    .cell_source_id    (cell_source_id),
    .cell_lenm1        (cell_lenm1),
    .cell_sop          (cell_sop),
    .cell_eop          (cell_eop),
    .cell_field        (cell_field),
    .cell_data         (cell_data)
  );

  // flow table
  oqs_lookup u_lookup (
    .clk            (core_clk),
    .rst_n          (reset_lookup_n),
    .ing_valid      (ing_valid),
    .ing_flow       (ing_tag[9:0]),
    .lookup_enable  (lookup_enable),
    .mgmt_slot      (mgmt_slot),
    .access_request (flow_request),
    .access_write   (flow_access_write),
    .access_index   (flow_access_index),
    .access_wdata   (flow_access_wdata),
    .access_rdata   (flow_access_rdata),
    .table_ready    (table_ready),
    .ram_ce         (flow_ce),
    .ram_we         (flow_we),
    .ram_addr       (flow_addr),
    .ram_wdata      (flow_wdata),
    .ram_rdata      (flow_rdata)
  );

  ram_256x32 u_flow0 (
    .clk   (core_clk),
    .ce    (flow_ce[0]),
    .we    (flow_we[0]),
    .addr  (flow_addr[0]),
    .wdata (flow_wdata[0]),
    .rdata (flow_rdata[0])
  );

  ram_256x32 u_flow1 (
    .clk   (core_clk),
    .ce    (flow_ce[1]),
    .we    (flow_we[1]),
    .addr  (flow_addr[1]),
    .wdata (flow_wdata[1]),
    .rdata (flow_rdata[1])
  );

  ram_256x32 u_flow2 (
    .clk   (core_clk),
    .ce    (flow_ce[2]),
    .we    (flow_we[2]),
    .addr  (flow_addr[2]),
    .wdata (flow_wdata[2]),
    .rdata (flow_rdata[2])
  );

  ram_256x32 u_flow3 (
    .clk   (core_clk),
    .ce    (flow_ce[3]),
    .we    (flow_we[3]),
    .addr  (flow_addr[3]),
    .wdata (flow_wdata[3]),
    .rdata (flow_rdata[3])
  );

  // valid bit, class and destinations of each macro's word
  for (genvar bank = 0; bank < 4; bank++) begin : gen_entry
    assign flow_entries[bank] = {flow_rdata[bank][31], flow_rdata[bank][18:0]};
  end

  // admission and broadcast
  oqs_admit u_admit (
    .clk               (core_clk),
    .rst_n             (reset_admit_n),
    .packet_rst_n      (reset_packet_n),
    .scan_en           (scan_en),
    .cell_valid        (cell_valid),
    .cell_entry_select (cell_entry_select),
    .cell_source       (cell_source),
    .cell_source_id    (cell_source_id),
    .cell_lenm1        (cell_lenm1),
    .cell_sop          (cell_sop),
    .cell_eop          (cell_eop),
    .cell_field        (cell_field),
    .cell_data         (cell_data),
    .flow_entries      (flow_entries),
    .admit_limit       (admit_limit),
    .pause_limit       (pause_limit),
    .free_valid        (fr_valid),
    .free_class        (fr_class),
    .bc_valid          (bc_valid),
    .bc_dest           (bc_dest),
    .bc_data           (bc_data),
    .bc_tag            (bc_tag),
    .port_admitted     (port_admitted),
    .ing_xoff          (ing_xoff),
    .occupancy         (occupancy),
    .drop_miss         (drop_miss),
    .drop_full         (drop_full)
  );

  // egress arbiter
  oqs_arbiter u_arbiter (
    .clk              (core_clk),
    .rst_n            (reset_arbiter_n),
    .port_admitted    (port_admitted),
    .egr_credit       (egr_credit),
    .port_hold        (gr_hold),
    .credit_limit     (credit_limit),
    .egress_enable    (egress_enable),
    .gr_valid         (gr_valid),
    .gr_port          (gr_port)
  );

  // partitions
  egq u_egq0 (
    .core_clk   (core_clk),
    .core_rst_n (reset_egq_n[0]),
    .bc_valid   (bc_valid[0]),
    .bc_dest    (bc_dest[0]),
    .bc_data    (bc_data),
    .bc_tag     (bc_tag),
    .fr_valid   (fr_valid[0]),
    .fr_class   (fr_class[0]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .gr_valid   (gr_valid[0]),
    .gr_port    (gr_port[0]),
    .gr_hold    (gr_hold[0]),
    .dq_valid   (dq_valid[0]),
    .dq_port    (dq_port[0]),
    .dq_data    (dq_data[0]),
    .dq_tag     (dq_tag[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (egq_scan_out[0])
  );

  egq u_egq1 (
    .core_clk   (core_clk),
    .core_rst_n (reset_egq_n[1]),
    .bc_valid   (bc_valid[1]),
    .bc_dest    (bc_dest[1]),
    .bc_data    (bc_data),
    .bc_tag     (bc_tag),
    .fr_valid   (fr_valid[1]),
    .fr_class   (fr_class[1]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .gr_valid   (gr_valid[1]),
    .gr_port    (gr_port[1]),
    .gr_hold    (gr_hold[1]),
    .dq_valid   (dq_valid[1]),
    .dq_port    (dq_port[1]),
    .dq_data    (dq_data[1]),
    .dq_tag     (dq_tag[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (egq_scan_out[1])
  );

  egq u_egq2 (
    .core_clk   (core_clk),
    .core_rst_n (reset_egq_n[2]),
    .bc_valid   (bc_valid[2]),
    .bc_dest    (bc_dest[2]),
    .bc_data    (bc_data),
    .bc_tag     (bc_tag),
    .fr_valid   (fr_valid[2]),
    .fr_class   (fr_class[2]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .gr_valid   (gr_valid[2]),
    .gr_port    (gr_port[2]),
    .gr_hold    (gr_hold[2]),
    .dq_valid   (dq_valid[2]),
    .dq_port    (dq_port[2]),
    .dq_data    (dq_data[2]),
    .dq_tag     (dq_tag[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (egq_scan_out[2])
  );

  egq u_egq3 (
    .core_clk   (core_clk),
    .core_rst_n (reset_egq_n[3]),
    .bc_valid   (bc_valid[3]),
    .bc_dest    (bc_dest[3]),
    .bc_data    (bc_data),
    .bc_tag     (bc_tag),
    .fr_valid   (fr_valid[3]),
    .fr_class   (fr_class[3]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .gr_valid   (gr_valid[3]),
    .gr_port    (gr_port[3]),
    .gr_hold    (gr_hold[3]),
    .dq_valid   (dq_valid[3]),
    .dq_port    (dq_port[3]),
    .dq_data    (dq_data[3]),
    .dq_tag     (dq_tag[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (2'b00),
    .scan_out   (egq_scan_out[3])
  );

  // egress mux
  oqs_egress u_egress (
    .clk       (core_clk),
    .rst_n      (reset_egress_n),
    .data_rst_n (reset_egress_data_n),
    .dq_valid   (dq_valid),
    .dq_port   (dq_port),
    .dq_data   (dq_data),
    .dq_tag    (dq_tag),
    .egr_valid (egr_valid),
    .egr_port  (egr_port),
    .egr_data  (egr_data),
    .egr_tag   (egr_tag)
  );

  // registers
  oqs_ahb u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_rst_n        (core_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[15:2]),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .request           (request),
    .held_addr         (held_addr),
    .held_write        (held_write),
    .held_wdata        (held_wdata),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .ready_level       (ready_level),
    .status_ready      (status_ready)
  );

  oqs_regs u_regs (
    .clk            (core_clk),
    .rst_n          (reset_regs_n),
    .counter_rst_n  (reset_counter_n),
    .request        (request),
    .held_addr      (held_addr),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .table_ready    (table_ready),
    .mgmt_slot      (mgmt_slot),
    .flow_request   (flow_request),
    .flow_write     (flow_access_write),
    .flow_index     (flow_access_index),
    .flow_wdata     (flow_access_wdata),
    .flow_rdata     (flow_access_rdata),
    .ingress_enable (ingress_enable),
    .egress_enable  (egress_enable),
    .admit_limit    (admit_limit),
    .pause_limit    (pause_limit),
    .credit_limit   (credit_limit),
    .cell_valid     (cell_valid),
    .egr_valid      (egr_valid),
    .drop_miss      (drop_miss),
    .drop_full      (drop_full),
    .occupancy      (occupancy),
    .cfg_valid      (cfg_stage_valid),
    .cfg_addr       (cfg_stage_addr),
    .cfg_data       (cfg_stage_data)
  );

  // configuration bus east
  always_ff @(posedge core_clk) begin
    if (!reset_config_n) begin
      cfg_valid <= 1'b0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end else begin
      cfg_valid <= cfg_stage_valid;
      cfg_addr  <= cfg_stage_addr;
      cfg_data  <= cfg_stage_data;
    end
  end

  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ^{ing_tag[31:27], ahb_haddr[1:0], ahb_htrans[0], ahb_hsize, scan_in, egq_scan_out};
  // verilator lint_on UNUSEDSIGNAL

endmodule
