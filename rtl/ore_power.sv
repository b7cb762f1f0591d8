// Power sequencer for the VDD_SW partition.
module ore_power
  import ore_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       pwr_request,
  input  logic       pwr_sw_good,
  input  logic       req_accept,
  input  logic       obj_done,
  input  logic       merge_empty,
  input  logic       dispatch_idle,
  output logic       lanes_on,
  output logic       clamp_open,
  output logic       sw_rst_n,
  output logic       lane_clk_en,
  output logic       pwr_sw_en,
  output logic [2:0] power_state
);

  localparam int OUTSTANDING_W = 17;     // 2**16 distinct tags at most
  localparam int TIMER_W = $clog2(RAMP_CYCLES + 1);
  localparam int RESET_LAST = SW_RESET_CYCLES + SW_RELEASE_CYCLES - 1;
  localparam int CLAMP_LEAD = 2;         // FALL cycles before the rail, reset and clock drop

  logic                     good;
  logic                     accept_q;
  logic                     done_q;
  logic [OUTSTANDING_W-1:0] outstanding;
  logic                     drained;

  logic [2:0]               state;
  logic [2:0]               state_next;
  logic [TIMER_W-1:0]       timer;
  logic [TIMER_W-1:0]       timer_next;

  logic                     clamp_open_q;
  logic                     clamp_lead;
  logic                     sw_rst_n_q;
  logic                     lane_clk_en_q;
  logic                     pwr_sw_en_q;

  // LOCAL RESET
  // Registered once here, so the reset tree of this unit has a full cycle.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // REGULATOR GOOD
  // Resets to 1 so that the rail counts as up until it is seen low.
  ore_sync #(
    .RESET_VALUE (1'b1)
  ) u_good_sync (
    .clk   (clk),
    .rst_n (local_rst_n),
    .d     (pwr_sw_good),
    .q     (good)
  );

  // OUTSTANDING REQUESTS
  // obj_done arrives registered beside the object stream ports, so a response
  // is counted three cycles after its last beat. Until then the request still
  // counts as outstanding, and drained also waits for both stages in between.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      accept_q <= 1'b0;
      done_q <= 1'b0;
      outstanding <= '0;
    end else begin
      accept_q <= req_accept;
      done_q <= obj_done;
      if (accept_q && !done_q) begin
        outstanding <= outstanding + 1'b1;
      end else if (!accept_q && done_q) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  assign drained = (outstanding == '0) && !accept_q && !obj_done && !done_q && merge_empty && dispatch_idle;

  // NEXT STATE
  always_comb begin
    state_next = state;
    timer_next = '0;
    case (state)
      POWER_OFF: begin
        if (pwr_request && !good) begin
          state_next = POWER_RAMP;
        end
      end

      POWER_RAMP: begin
        if (!pwr_request) begin
          state_next = POWER_FALL;
        end else if (good && timer == TIMER_W'(RAMP_CYCLES - 1)) begin
          state_next = POWER_RESET;
        end else if (good) begin
          timer_next = timer + 1'b1;
        end
      end

      POWER_RESET: begin
        if (!pwr_request) begin
          state_next = POWER_FALL;
        end else if (timer == TIMER_W'(RESET_LAST)) begin
          state_next = POWER_ON;
        end else begin
          timer_next = timer + 1'b1;
        end
      end

      POWER_ON: begin
        if (!pwr_request) begin
          state_next = POWER_DRAIN;
        end
      end

      POWER_DRAIN: begin
        if (drained) begin
          state_next = POWER_FALL;
        end
      end

      POWER_FALL: begin
        if (timer != TIMER_W'(CLAMP_LEAD)) begin
          timer_next = timer + 1'b1;
        end else if (!good) begin
          state_next = POWER_OFF;
        end else begin
          timer_next = timer;
        end
      end

      default: begin
        state_next = POWER_FALL;
      end
    endcase
  end

  // STATE AND CONTROLS
  // The controls are decoded from the next state and registered, so the
  // clamps and the regulator enable never glitch on a state change.
  //
  // The clamp enable is registered once more beside the clamps, so the
  // clamps follow clamp_open one cycle late. The rail, reset and clock
  // controls keep their values for the first two cycles of FALL, so they
  // change only after the clamps have been closed for a full cycle.
  assign clamp_lead = (state_next == POWER_FALL) && (timer_next < TIMER_W'(CLAMP_LEAD));

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state <= POWER_OFF;
      timer <= '0;
      clamp_open_q <= 1'b0;
      sw_rst_n_q <= 1'b0;
      lane_clk_en_q <= 1'b0;
      pwr_sw_en_q <= 1'b0;
    end else begin
      state <= state_next;
      timer <= timer_next;
      clamp_open_q <= (state_next == POWER_ON) || (state_next == POWER_DRAIN);
      if (!clamp_lead) begin
        sw_rst_n_q <= (state_next == POWER_ON) || (state_next == POWER_DRAIN)
                      || ((state_next == POWER_RESET) && (timer_next >= TIMER_W'(SW_RESET_CYCLES)));
        lane_clk_en_q <= (state_next == POWER_RESET) || (state_next == POWER_ON) || (state_next == POWER_DRAIN);
        pwr_sw_en_q <= (state_next != POWER_OFF) && (state_next != POWER_FALL);
      end
    end
  end

  // OUTPUTS
  // Test mode forces the partition on after the flops, so a pattern shifted
  // through this block never moves the rail. The clamps are forced open in the
  // top, after their own register.
  assign clamp_open = clamp_open_q;
  assign sw_rst_n = sw_rst_n_q | test_mode;
  assign lane_clk_en = lane_clk_en_q | test_mode;
  assign pwr_sw_en = pwr_sw_en_q | test_mode;

  assign lanes_on = (state == POWER_ON) && pwr_request;
  assign power_state = state;

endmodule
