module oqs_ahb
  import oqs_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,

  input  logic        ahb_hsel,
  input  logic [15:2] ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // crossing to the core side
  output logic        request,
  output logic [15:2] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        ready_level,
  output logic        status_ready
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_LAUNCH,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  bus_state_t state;

  logic        acknowledge_seen;
  logic        ready_cleared;
  logic        core_ready;
  logic        transfer;
  logic        local_select;
  logic        launch;
  logic [31:0] local_value;
  logic [15:2] phase_addr;
  logic        phase_write;

  sync_cell u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // core-ready level
  sync_cell_clear u_ready_sync (
    .clk     (hclk),
    .clear_n (core_rst_n),
    .d       (ready_level),
    .q       (ready_cleared)
  );

  // The core reset clears ready_cleared at any moment, not at an hclk edge, so the
  // level is synchronized once more and every hclk user reads only core_ready.
  sync_cell u_ready_resync (
    .clk (hclk),
    .d   (ready_cleared),
    .q   (core_ready)
  );

  assign status_ready = core_ready;

  // address phase
  assign transfer     = ahb_hsel & ahb_htrans_active & ahb_hready;
  assign local_select = (ahb_haddr[15:4] == 12'h000) & (ahb_haddr[3:2] != 2'd2);

  always_comb begin
    case (ahb_haddr[3:2])
      2'd0:    local_value = ID_VALUE;
      2'd1:    local_value = {8'd0, 8'(NUM_PARTITIONS), 8'(NUM_PORTS), 8'(NUM_CLASSES)};
      default: local_value = {31'd0, core_ready};
    endcase
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_addr  <= ahb_haddr;
      phase_write <= ahb_hwrite;
    end
  end

  // bus side
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (state)
        BUS_IDLE: begin
          ahb_hresp  <= 1'b0;
          ahb_hrdata <= '0;
          if (transfer && local_select) begin
            if (!ahb_hwrite)
              ahb_hrdata <= local_value;
          end else if (transfer && !core_ready) begin
            state         <= BUS_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (transfer) begin
            state         <= BUS_LAUNCH;
            ahb_hreadyout <= 1'b0;
          end
        end
        BUS_LAUNCH:
          if (!core_ready) begin
            state     <= BUS_ERROR;
            ahb_hresp <= 1'b1;
          end else if (launch) begin
            state <= BUS_WAIT;
          end
        BUS_WAIT:
          if (!core_ready) begin
            state     <= BUS_ERROR;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_seen) begin
            state         <= BUS_IDLE;
            ahb_hreadyout <= 1'b1;
            if (!phase_write)
              ahb_hrdata <= read_data;
          end
        default: begin
          state         <= BUS_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // request side of the handshake
  assign launch = (state == BUS_LAUNCH) & core_ready & ~request & ~acknowledge_seen;

  // request is cleared by the core-ready level, not by hresetn: a handshake cut off by
  // hresetn runs to its end, so its acknowledge can't be taken for the next transfer's
  always_ff @(posedge hclk) begin
    if (!core_ready)
      request <= 1'b0;
    else if (launch && hresetn)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (launch && hresetn) begin
      held_addr  <= phase_addr;
      held_write <= phase_write;
      held_wdata <= ahb_hwdata;
    end
  end

endmodule
