// APB3 register file on pclk.
module ore_apb
  import ore_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // APB3
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // CONFIGURATION TO THE CORE
  output logic                      cfg_req,
  input  logic                      cfg_ack,
  output logic [63:0]               cfg_seed,
  output logic                      cfg_clear_toggle,
  output logic [31:0]               cfg_reloc_page,
  output logic                      cfg_start_toggle,
  output logic                      cfg_power_on,
  output logic                      cfg_sync_only,

  // STATUS FROM THE CORE
  input  logic                      snap_req,
  output logic                      snap_ack,
  input  logic [COUNTERS-1:0][31:0] snap_counters,
  input  logic [63:0]               snap_seed,
  input  logic                      snap_configured,
  input  logic                      snap_ready,
  input  logic                      snap_clearing,
  input  logic [2:0]                snap_power_state,
  input  logic                      snap_reloc_done,
  input  logic                      snap_reloc_toggle
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SEED_LO = 12'h008;
  localparam logic [11:0] ADDR_SEED_HI = 12'h00C;
  localparam logic [11:0] ADDR_INDEX_CTRL = 12'h010;
  localparam logic [11:0] ADDR_RELOC_PAGE = 12'h014;
  localparam logic [11:0] ADDR_RELOC_CTRL = 12'h018;
  localparam logic [11:0] ADDR_RELOC_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_PWR_CTRL = 12'h020;
  localparam logic [11:0] ADDR_SEED_ACTIVE_LO = 12'h024;
  localparam logic [11:0] ADDR_SEED_ACTIVE_HI = 12'h028;
  localparam logic [5:0]  COUNTER_BLOCK = 6'h01;    // 0x040 to 0x07F
  localparam logic [31:0] ID_VALUE = 32'h4F52_4501;

  // REGISTERS
  logic [63:0]               seed_staged;
  logic [63:0]               seed_committed;
  logic [31:0]               reloc_page;
  logic                      power_on;
  logic                      reloc_done;
  logic                      reloc_wait;         // start written, done not yet seen
  logic                      send_pending;
  logic                      clear_pending;
  logic                      start_pending;
  logic                      clear_toggle;
  logic                      start_toggle;

  // STATUS COPY
  logic [COUNTERS-1:0][31:0] counters;
  logic [63:0]               seed_active;
  logic                      status_ready;
  logic                      status_clearing;
  logic [2:0]                status_power_state;

  // DECODE
  logic                      capture;
  logic                      complete;
  logic                      write;
  logic [3:0]                counter_index;
  logic                      counter_hit;
  logic                      listed;
  logic [31:0]               read_value;
  logic                      write_index_ctrl;
  logic                      write_reloc_start;
  logic                      write_pwr_ctrl;

  // HANDSHAKES
  logic                      cfg_ack_sync;
  logic                      cfg_armed;
  logic                      launch;
  logic                      clear_send;
  logic                      start_send;
  logic                      acknowledged;
  logic                      snap_req_sync;
  logic                      snap_take;

  // ADDRESS DECODE
  // Read data and the error are captured in the first cycle of the access
  // phase, and the access completes in the next with pready high, when a
  // write takes effect. pready comes from a register, so it cannot follow
  // penable within the cycle, and one wait state keeps it low in any setup
  // phase.
  assign capture = psel && penable && !pready;
  assign complete = psel && penable && pready;
  assign write = complete && pwrite;
  assign counter_index = paddr[5:2];
  assign counter_hit = (paddr[11:6] == COUNTER_BLOCK) && (paddr[1:0] == 2'b00)
                       && (counter_index < 4'(COUNTERS));

  always_comb begin
    listed = 1'b1;
    read_value = '0;
    case (paddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {25'd0, status_power_state, 2'd0, status_clearing, status_ready};
      ADDR_SEED_LO: read_value = seed_staged[31:0];
      ADDR_SEED_HI: read_value = seed_staged[63:32];
      ADDR_INDEX_CTRL: read_value = '0;
      ADDR_RELOC_PAGE: read_value = reloc_page;
      ADDR_RELOC_CTRL: read_value = '0;
      ADDR_RELOC_STATUS: read_value = {31'd0, reloc_done};
      ADDR_PWR_CTRL: read_value = {31'd0, power_on};
      ADDR_SEED_ACTIVE_LO: read_value = seed_active[31:0];
      ADDR_SEED_ACTIVE_HI: read_value = seed_active[63:32];
      default: begin
        listed = counter_hit;
        if (counter_hit) begin
          read_value = counters[counter_index];
        end
      end
    endcase
  end

  // APB RESPONSE
  // Read data, ready and error are driven from flops in the access phase,
  // because the port has half the period as output delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= capture;
      pslverr <= capture && !listed;
      prdata <= (capture && !pwrite) ? read_value : '0;
    end
  end

  // REGISTER WRITES
  assign write_index_ctrl = write && (paddr == ADDR_INDEX_CTRL) && (pwdata[1:0] != 2'b00);
  assign write_reloc_start = write && (paddr == ADDR_RELOC_CTRL) && pwdata[0];
  assign write_pwr_ctrl = write && (paddr == ADDR_PWR_CTRL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_staged <= '0;
      seed_committed <= '0;
      reloc_page <= '0;
      power_on <= 1'b1;
    end else begin
      if (write && (paddr == ADDR_SEED_LO)) begin
        seed_staged[31:0] <= pwdata;
      end
      if (write && (paddr == ADDR_SEED_HI)) begin
        seed_staged[63:32] <= pwdata;
      end
      if (write_index_ctrl && pwdata[0]) begin
        seed_committed <= seed_staged;
      end
      if (write && (paddr == ADDR_RELOC_PAGE)) begin
        reloc_page <= pwdata;
      end
      if (write_pwr_ctrl) begin
        power_on <= pwdata[0];
      end
    end
  end

  // CONFIGURATION SEND
  // cfg_sync_only is a level outside the bundle. It holds the core not ready
  // from a pclk reset until the core has taken the first configuration.
  //
  // A commit or clear and a relocation start stay pending until a send that
  // is not sync-only, so writes during a handshake or right after reset still
  // reach the core.
  ore_sync #(
    .RESET_VALUE (1'b0)
  ) u_cfg_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  assign launch = rst_n && (send_pending || clear_pending || start_pending)
                  && !cfg_armed && !cfg_req && !cfg_ack_sync;
  assign clear_send = clear_pending && !cfg_sync_only;
  assign start_send = start_pending && !cfg_sync_only;
  assign acknowledged = cfg_req && cfg_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pending <= 1'b1;
      clear_pending <= 1'b0;
      start_pending <= 1'b0;
      clear_toggle <= 1'b0;
      start_toggle <= 1'b0;
      cfg_sync_only <= 1'b1;
      cfg_armed <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      if (launch) begin
        send_pending <= 1'b0;
        clear_pending <= clear_pending && cfg_sync_only;
        start_pending <= start_pending && cfg_sync_only;
        clear_toggle <= clear_toggle ^ clear_send;
        start_toggle <= start_toggle ^ start_send;
      end
      if (write_pwr_ctrl) begin
        send_pending <= 1'b1;
      end
      if (snap_take && !snap_configured) begin
        send_pending <= 1'b1;
      end
      if (write_index_ctrl) begin
        clear_pending <= 1'b1;
      end
      if (write_reloc_start) begin
        start_pending <= 1'b1;
      end

      cfg_armed <= launch;
      if (cfg_armed) begin
        cfg_req <= 1'b1;
      end else if (acknowledged) begin
        cfg_req <= 1'b0;
      end
      if (acknowledged) begin
        cfg_sync_only <= 1'b0;
      end
    end
  end

  // The bundle has no reset and changes only at a launch, one cycle ahead of
  // the request, so a capture in the core that races a reset here sees stable data.
  always_ff @(posedge clk) begin
    if (launch) begin
      cfg_seed <= seed_committed;
      cfg_clear_toggle <= clear_toggle ^ clear_send;
      cfg_reloc_page <= reloc_page;
      cfg_start_toggle <= start_toggle ^ start_send;
      cfg_power_on <= power_on;
    end
  end

  // STATUS RECEIVE
  ore_sync #(
    .RESET_VALUE (1'b0)
  ) u_snap_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  assign snap_take = snap_req_sync && !snap_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
      counters <= '0;
      seed_active <= '0;
      status_ready <= 1'b0;
      status_clearing <= 1'b0;
      status_power_state <= POWER_OFF;
    end else begin
      snap_ack <= snap_req_sync;
      if (snap_take) begin
        counters <= snap_counters;
        seed_active <= snap_seed;
        status_ready <= snap_ready;
        status_clearing <= snap_clearing;
        status_power_state <= snap_power_state;
      end
    end
  end

  // RELOCATION STATUS
  // Done is set only by a snapshot that carries the toggle of the latest
  // start, so a read right after a start never returns the previous done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloc_done <= 1'b0;
      reloc_wait <= 1'b0;
    end else if (write_reloc_start) begin
      reloc_done <= 1'b0;
      reloc_wait <= 1'b1;
    end else if (snap_take && reloc_wait && !start_pending && snap_reloc_done
                 && (snap_reloc_toggle == start_toggle)) begin
      reloc_done <= 1'b1;
      reloc_wait <= 1'b0;
    end
  end

endmodule
