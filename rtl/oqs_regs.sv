module oqs_regs
  import oqs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            counter_rst_n,

  // crossing from the hclk side
  input  logic                            request,
  input  logic [15:2]                     held_addr,
  input  logic                            held_write,
  input  logic [31:0]                     held_wdata,
  output logic                            acknowledge,
  output logic [31:0]                     read_data,

  // flow-table access in slot 16
  input  logic                            table_ready,
  input  logic                            mgmt_slot,
  output logic                            flow_request,
  output logic                            flow_write,
  output logic [9:0]                      flow_index,
  output logic [31:0]                     flow_wdata,
  input  logic [31:0]                     flow_rdata,

  // settings
  output logic                            ingress_enable,
  output logic                            egress_enable,
  output logic [7:0][8:0]                 admit_limit,
  output logic [7:0][8:0]                 pause_limit,
  output logic [NUM_PORTS-1:0][11:0]      credit_limit,

  // events and status
  input  logic                            cell_valid,
  input  logic                            egr_valid,
  input  logic                            drop_miss,
  input  logic                            drop_full,
  input  logic [NUM_PARTITIONS-1:0][8:0]  occupancy,

  // configuration bus
  output logic                            cfg_valid,
  output logic [3:0]                      cfg_addr,
  output logic [15:0]                     cfg_data
);

  typedef enum logic [3:0] {
    CMD_IDLE,
    CMD_EXEC,
    CMD_WRITE,
    CMD_FETCH,
    CMD_SELECT,
    CMD_READ,
    CMD_FLOW,
    CMD_FLOW_READ,
    CMD_DONE
  } command_state_t;

  command_state_t state;

  // The reset limit is the MAC room that one open packet of every source and class,
  // each a cell short of the longest packet, needs to leave one more cell free.
  localparam int LONGEST_PACKET = 24;
  localparam logic [11:0] CREDIT_RESET = 12'(NUM_SOURCES * NUM_CLASSES * (LONGEST_PACKET - 1) + 1);

  logic        request_synced;
  logic        request_seen;
  logic        command_load;
  logic [15:2] command_addr;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        command_store;

  logic        write_ctrl;
  logic        write_thresh;
  logic        write_quantum;
  logic        write_credit;
  logic [3:0]  write_index;
  logic [11:0] write_data;
  logic [8:0]  write_pause;

  logic [7:0][11:0] quantum;
  logic [31:0]      count_in;
  logic [31:0]      count_out;
  logic [31:0]      count_miss;
  logic [31:0]      count_full;

  logic        select_ctrl;
  logic        select_thresh;
  logic        select_quantum;
  logic        select_credit;
  logic        select_counter;
  logic        select_occ;
  logic        select_flow;
  logic [8:0]  admit_value;
  logic [8:0]  pause_value;
  logic [11:0] quantum_value;
  logic [3:0]  credit_index;
  logic [11:0] credit_value;
  logic [31:0] counter_value;
  logic [8:0]  occupancy_value;
  logic [31:0] register_value;
  logic [31:0] register_value_q;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // The synchronizer stays at the west end beside the AHB-Lite slave, so its
  // output is registered once more on the way to the command registers.
  always_ff @(posedge clk)
    request_seen <= request_synced;

  // held command, loaded only when a request is taken
  assign command_load = (state == CMD_IDLE) & request_seen & table_ready;

  always_ff @(posedge clk) begin
    if (command_load) begin
      command_addr  <= held_addr;
      command_write <= held_write;
      command_wdata <= held_wdata;
    end
  end

  // address decode
  assign select_ctrl    = (command_addr == 14'h0002);
  assign select_thresh  = (command_addr[15:5] == 11'h008);
  assign select_quantum = (command_addr[15:5] == 11'h00a);
  assign select_credit  = (command_addr[15:6] == 10'h006);
  assign select_counter = (command_addr[15:4] == 12'h020);
  assign select_occ     = (command_addr[15:4] == 12'h024);
  assign select_flow    = (command_addr[15:12] == 4'h1);

  // The read is split in two muxes. Each group's value is registered beside its
  // registers, and the groups meet in register_value_q at the end of CMD_SELECT,
  // because the groups lie in both strips (rtl-05). The credit limits lie in the
  // other strip from the command registers, so their mux is selected by a copy of
  // the index, credit_index, which loads at the end of CMD_EXEC and drives only that
  // mux, and credit_value loads at the end of CMD_FETCH: no cycle of the read then
  // carries the wire between the strips twice (rtl-06, oqs-31).
  always_ff @(posedge clk)
    credit_index <= command_addr[5:2];

  always_ff @(posedge clk) begin
    admit_value     <= admit_limit[command_addr[4:2]];
    pause_value     <= pause_limit[command_addr[4:2]];
    quantum_value   <= quantum[command_addr[4:2]];
    credit_value    <= credit_limit[credit_index];
    occupancy_value <= occupancy[command_addr[3:2]];
    case (command_addr[3:2])
      2'd0:    counter_value <= count_in;
      2'd1:    counter_value <= count_out;
      2'd2:    counter_value <= count_miss;
      default: counter_value <= count_full;
    endcase
  end

  always_comb begin
    register_value = '0;
    if (select_ctrl)
      register_value = {30'd0, egress_enable, ingress_enable};
    if (select_thresh)
      register_value = {7'd0, pause_value, 7'd0, admit_value};
    if (select_quantum)
      register_value = {20'd0, quantum_value};
    if (select_credit)
      register_value = {20'd0, credit_value};
    if (select_counter)
      register_value = counter_value;
    if (select_occ)
      register_value = {23'd0, occupancy_value};
  end

  // command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= CMD_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        CMD_IDLE:
          if (command_load)
            state <= CMD_EXEC;
        CMD_EXEC:
          if (select_flow)
            state <= CMD_FLOW;
          else if (command_write)
            state <= CMD_WRITE;
          else
            state <= CMD_FETCH;
        CMD_FETCH:
          state <= CMD_SELECT;
        CMD_SELECT:
          state <= CMD_READ;
        CMD_WRITE, CMD_READ, CMD_FLOW_READ: begin
          state       <= CMD_DONE;
          acknowledge <= 1'b1;
        end
        CMD_FLOW:
          if (mgmt_slot) begin
            if (command_write) begin
              state       <= CMD_DONE;
              acknowledge <= 1'b1;
            end else begin
              state <= CMD_FLOW_READ;
            end
          end
        default:
          if (!request_seen) begin
            state       <= CMD_IDLE;
            acknowledge <= 1'b0;
          end
      endcase
    end
  end

  // The groups meet in register_value_q, and read_data loads it a cycle later in
  // CMD_READ, so the way to the AHB-Lite slave at the west end is a plain wire
  // (oqs-25).
  always_ff @(posedge clk)
    register_value_q <= register_value;

  // read data has no reset and changes only before its acknowledge
  always_ff @(posedge clk) begin
    if (state == CMD_READ)
      read_data <= register_value_q;
    else if (state == CMD_FLOW_READ)
      read_data <= flow_rdata;
  end

  // flow table
  assign flow_request = (state == CMD_FLOW);
  assign flow_write   = command_write;
  assign flow_index   = command_addr[11:2];
  assign flow_wdata   = command_wdata;

  // write stage
  // The strobe, index and data of a write are registered at the end of CMD_EXEC
  // and the target loads from them in CMD_WRITE, so neither cycle carries the
  // decode across the die (rtl-05).
  assign command_store = (state == CMD_EXEC) & command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl    <= 1'b0;
      write_thresh  <= 1'b0;
      write_quantum <= 1'b0;
      write_credit  <= 1'b0;
      write_index   <= '0;
      write_data    <= '0;
      write_pause   <= '0;
    end else begin
      write_ctrl    <= command_store & select_ctrl;
      write_thresh  <= command_store & select_thresh;
      write_quantum <= command_store & select_quantum;
      write_credit  <= command_store & select_credit;
      write_index   <= command_addr[5:2];
      write_data    <= command_wdata[11:0];
      write_pause   <= command_wdata[24:16];
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable <= 1'b1;
      egress_enable  <= 1'b1;
      for (int c = 0; c < 8; c++) begin
        admit_limit[c] <= 9'h100;
        pause_limit[c] <= 9'h100;
        quantum[c]     <= 12'h040;
      end
      for (int q = 0; q < NUM_PORTS; q++)
        credit_limit[q] <= CREDIT_RESET;
    end else begin
      if (write_ctrl) begin
        ingress_enable <= write_data[0];
        egress_enable  <= write_data[1];
      end
      if (write_thresh) begin
        admit_limit[write_index[2:0]] <= write_data[8:0];
        pause_limit[write_index[2:0]] <= write_pause;
      end
      if (write_quantum)
        quantum[write_index[2:0]] <= write_data;
      if (write_credit)
        credit_limit[write_index] <= write_data;
    end
  end

  // quantum writes to the partitions
  assign cfg_valid = write_quantum;
  assign cfg_addr  = {1'b0, write_index[2:0]};
  assign cfg_data  = {4'd0, write_data};

  // counters
  always_ff @(posedge clk) begin
    if (!counter_rst_n) begin
      count_in   <= '0;
      count_out  <= '0;
      count_miss <= '0;
      count_full <= '0;
    end else begin
      if (cell_valid)
        count_in <= count_in + 32'd1;
      if (egr_valid)
        count_out <= count_out + 32'd1;
      if (drop_miss)
        count_miss <= count_miss + 32'd1;
      if (drop_full)
        count_full <= count_full + 32'd1;
    end
  end

endmodule
