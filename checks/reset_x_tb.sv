// Netlist bench that starts with every flop unknown and checks the control outputs after reset.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 600;
  localparam int REGULATOR_CYCLES = 40;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;

  always #0.46875 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  // DUT PORTS
  // Inputs stay idle. Only the regulator answers, so that the partition is
  // powered up and released from reset inside the checked cycles.
  logic         req_ready;
  logic         upd_ready;
  logic         prd_valid;
  logic [31:0]  prd_page;
  logic [3:0]   prd_id;
  logic         pd_tready;
  logic         obj_tvalid;
  logic [255:0] obj_tdata;
  logic [31:0]  obj_tkeep;
  logic [17:0]  obj_tuser;
  logic         obj_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         pwr_sw_en;
  logic         pwr_sw_good = 1'b0;
  logic [5:0]   scan_out;

  ore dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_key     (64'h0),
    .req_tag     (16'h0),
    .upd_valid   (1'b0),
    .upd_ready   (upd_ready),
    .upd_key     (64'h0),
    .upd_way     (2'h0),
    .upd_page    (32'h0),
    .upd_offset  (14'h0),
    .upd_length  (10'h0),
    .prd_valid   (prd_valid),
    .prd_ready   (1'b1),
    .prd_page    (prd_page),
    .prd_id      (prd_id),
    .pd_tvalid   (1'b0),
    .pd_tready   (pd_tready),
    .pd_tdata    (256'h0),
    .pd_tid      (4'h0),
    .pd_tlast    (1'b0),
    .obj_tvalid  (obj_tvalid),
    .obj_tready  (1'b1),
    .obj_tdata   (obj_tdata),
    .obj_tkeep   (obj_tkeep),
    .obj_tuser   (obj_tuser),
    .obj_tlast   (obj_tlast),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pwr_sw_en   (pwr_sw_en),
    .pwr_sw_good (pwr_sw_good),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (6'h0),
    .scan_out    (scan_out)
  );

  // GENERATED PROBES
  `include "reset_probes.svh"

  // REGULATOR
  int regulator_count = 0;

  always @(negedge clk_core) begin
    if (pwr_sw_en === 1'b1 && !pwr_sw_good) begin
      if (++regulator_count >= REGULATOR_CYCLES) begin
        pwr_sw_good <= 1'b1;
        regulator_count = 0;
      end
    end else if (pwr_sw_en !== 1'b1 && pwr_sw_good) begin
      if (++regulator_count >= REGULATOR_CYCLES) begin
        pwr_sw_good <= 1'b0;
        regulator_count = 0;
      end
    end else begin
      regulator_count = 0;
    end
  end

  // CONTROL OUTPUTS
  // Every output of the interface note's port table that carries a handshake,
  // the end of a response, an APB response, the regulator request or a scan
  // chain. Data and addresses are only meaningful with their valid and are
  // left out.
  localparam int CONTROLS = 15;
  logic [CONTROLS-1:0] controls;
  int                  unknown_cycles [CONTROLS];
  int                  first_unknown [CONTROLS];

  assign controls = {scan_out, pwr_sw_en, apb_pslverr, apb_pready, obj_tlast, obj_tvalid, pd_tready, prd_valid,
                     upd_ready, req_ready};

  function automatic string control_name(input int index);
    case (index)
      0: return "req_ready";
      1: return "upd_ready";
      2: return "prd_valid";
      3: return "pd_tready";
      4: return "obj_tvalid";
      5: return "obj_tlast";
      6: return "apb_pready";
      7: return "apb_pslverr";
      8: return "pwr_sw_en";
      default: return $sformatf("scan_out[%0d]", index - 9);
    endcase
  endfunction

  // MAIN
  int failing_cycles = 0;
  int unknown_count;

  initial begin
    foreach (unknown_cycles[i]) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end
    $display("FIGURE control_outputs %0d", CONTROLS);

    // RESET
    // Both resets are held for 3 pclk cycles, longer than either minimum.
    #0.1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.1 presetn = 1'b1;
    @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;

    // CHECK EVERY CYCLE
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(controls)) begin
        failing_cycles++;
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(controls[i])) begin
            if (first_unknown[i] < 0) begin
              first_unknown[i] = cycle;
              $display("ERROR %s unknown %0d cycles after reset release", control_name(i), cycle);
            end
            unknown_cycles[i]++;
          end
        end
      end
    end

    for (int i = 0; i < CONTROLS; i++)
      if (unknown_cycles[i] > 0)
        $display("FIGURE unknown_cycles %s %0d of %0d, first at cycle %0d", control_name(i), unknown_cycles[i],
                 CHECK_CYCLES, first_unknown[i]);
    unknown_count = 0;
    for (int i = 0; i < ALWAYS_ON_REGISTERS; i++)
      unknown_count += $isunknown(always_on_state[i]);
    $display("FIGURE always_on_registers_unknown_at_end %0d of %0d", unknown_count, ALWAYS_ON_REGISTERS);
    unknown_count = 0;
    for (int i = 0; i < PARTITION_REGISTERS; i++)
      unknown_count += $isunknown(partition_state[i]);
    $display("FIGURE partition_registers_unknown_at_end %0d of %0d", unknown_count, PARTITION_REGISTERS);
    $display("FIGURE pwr_sw_good_at_end %b", pwr_sw_good);
    $display("FIGURE cycles_checked %0d", CHECK_CYCLES);
    $display("FIGURE cycles_with_unknown_control %0d", failing_cycles);
    if (pwr_sw_good !== 1'b1)
      $display("ERROR the partition was never powered up in the checked cycles");
    if (failing_cycles == 0 && pwr_sw_good === 1'b1)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
