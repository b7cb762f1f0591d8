// ORE packed-object read engine, always-on top level.
module ore
  import ore_pkg::*;
(
  // CLOCK AND RESET
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // LOOKUP REQUEST
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [63:0]            req_key,
  input  logic [15:0]            req_tag,

  // INDEX UPDATE
  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic [63:0]            upd_key,
  input  logic [1:0]             upd_way,
  input  logic [31:0]            upd_page,
  input  logic [13:0]            upd_offset,
  input  logic [9:0]             upd_length,

  // PAGE READ
  output logic                   prd_valid,
  input  logic                   prd_ready,
  output logic [31:0]            prd_page,
  output logic [3:0]             prd_id,

  // PAGE DATA
  input  logic                   pd_tvalid,
  output logic                   pd_tready,
  input  logic [DATA_W-1:0]      pd_tdata,
  input  logic [3:0]             pd_tid,
  input  logic                   pd_tlast,

  // OBJECT STREAM
  output logic                   obj_tvalid,
  input  logic                   obj_tready,
  output logic [DATA_W-1:0]      obj_tdata,
  output logic [KEEP_W-1:0]      obj_tkeep,
  output logic [17:0]            obj_tuser,
  output logic                   obj_tlast,

  // APB3
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // REGULATOR
  output logic                   pwr_sw_en,
  input  logic                   pwr_sw_good,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Top-level chains are stitched by the flow after placement.
  localparam int TOP_CHAINS = SCAN_CHAINS - LANE_SCAN_CHAINS;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  // INTAKE AND INDEX
  logic        req_ready_next;
  logic        req_accept;
  logic        s0_valid;
  logic [63:0] s0_key;
  logic [15:0] s0_tag;
  logic        clearing;
  logic        index_block;
  logic        s2_reloc_match;
  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic [15:0] s3_tag;
  logic        s3_hit;
  logic        s3_double;
  logic [31:0] s3_page;
  logic [13:0] s3_offset;
  logic [9:0]  s3_length;
  logic        ev_hit;
  logic        ev_miss;
  logic        ev_double;
  logic        ev_update;
  logic        ev_clash;
  logic        ev_reject;

  // MERGE AND READER
  logic                                     merge_room;
  logic                                     reloc_busy;
  logic                                     alloc_valid;
  logic [ENTRY_W-1:0]                       alloc_entry;
  logic [31:0]                              alloc_page;
  logic                                     issued_valid;
  logic [ENTRY_W-1:0]                       issued_entry;
  logic [ENTRIES-1:0][1:0]                  entry_state;
  logic [ENTRIES-1:0][COUNT_W-1:0]          entry_beats;
  logic [ENTRIES-1:0]                       entry_free;
  logic [DESCRIPTORS-1:0]                   desc_valid;
  logic [DESCRIPTORS-1:0][ENTRY_W-1:0]      desc_entry;
  logic [DESCRIPTORS-1:0][13:0]             desc_offset;
  logic [DESCRIPTORS-1:0][9:0]              desc_length;
  logic [DESCRIPTORS-1:0]                   desc_spanning;
  logic [DESCRIPTORS-1:0]                   desc_free;
  logic [LANES-1:0][DESC_W-1:0]             read_desc;
  logic [LANES-1:0][1:0]                    read_tag_count;
  logic [LANES-1:0][MAX_TAGS-1:0][15:0]     read_tags;
  logic [DESCRIPTORS-1:0]                   row_release;
  logic                                     miss_valid;
  logic [15:0]                              miss_tag;
  logic [1:0]                               miss_status;
  logic                                     miss_pop;
  logic                                     merge_empty;
  logic                                     ev_join;
  logic                                     ev_page_read;

  // DISPATCH TO LANES
  logic [DATA_W-1:0]                    lane_data;
  logic [LANES-1:0]                     lane_valid;
  logic [LANES-1:0]                     lane_first;
  logic [LANES-1:0]                     lane_last;
  logic [LANES-1:0][4:0]                lane_start_byte;
  logic [LANES-1:0][4:0]                lane_end_byte;
  logic [LANES-1:0][1:0]                lane_tag_count;
  logic [LANES-1:0][MAX_TAGS-1:0][15:0] lane_tags;
  logic                                 rsp_valid;
  logic [15:0]                          rsp_tag;
  logic [1:0]                           rsp_status;
  logic [LANES-1:0]                     beat_credit;
  logic [LANES-1:0]                     object_credit;
  logic                                 rsp_credit;
  logic                                 dispatch_idle;
  logic                                 ev_beat_dropped;
  logic                                 ev_tlast_mismatch;
  logic                                 ev_object_error;

  // PARTITION OUTPUTS BEFORE THE CLAMPS
  logic                        lane_obj_tvalid;
  logic [DATA_W-1:0]           lane_obj_tdata;
  logic [KEEP_W-1:0]           lane_obj_tkeep;
  logic [17:0]                 lane_obj_tuser;
  logic                        lane_obj_tlast;
  logic [LANES-1:0]            lane_beat_credit;
  logic [LANES-1:0]            lane_object_credit;
  logic                        lane_rsp_credit;
  logic [LANE_SCAN_CHAINS-1:0] lane_scan_out;

  // CONFIGURATION AND STATUS
  logic [63:0]               seed;
  logic                      clear_start;
  logic                      cfg_ready;
  logic [31:0]               reloc_page;
  logic                      reloc_active;
  logic                      pwr_request;
  logic [COUNTERS-1:0]       count_event;
  logic                      cfg_req;
  logic                      cfg_ack;
  logic [63:0]               cfg_seed;
  logic                      cfg_clear_toggle;
  logic [31:0]               cfg_reloc_page;
  logic                      cfg_start_toggle;
  logic                      cfg_power_on;
  logic                      cfg_sync_only;
  logic                      snap_req;
  logic                      snap_ack;
  logic [COUNTERS-1:0][31:0] snap_counters;
  logic [63:0]               snap_seed;
  logic                      snap_configured;
  logic                      snap_ready;
  logic                      snap_clearing;
  logic [2:0]                snap_power_state;
  logic                      snap_reloc_done;
  logic                      snap_reloc_toggle;

  // POWER
  logic       lanes_on;
  logic       clamp_open;
  logic       sw_rst_n;
  logic       lane_clk_en;
  logic       lane_clk;
  logic [2:0] power_state;

  // EAST STRIP REGISTERS
  logic       clamp_enable_q;   // low clamps every partition output
  logic       iso_n;
  logic       clamped_tvalid;
  logic       obj_done_q;

  // RESET SYNCHRONIZERS
  // Every clk_core unit registers core_rst_n once more, so it enters and
  // leaves reset one edge late. Even a short reset still reaches every unit,
  // because the synchronizer holds core_rst_n low for two edges after release.
  ore_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  ore_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // REQUEST INTAKE
  assign req_ready_next = cfg_ready && lanes_on && !index_block && merge_room && !clearing;

  ore_intake u_intake (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (req_valid),
    .req_key    (req_key),
    .req_tag    (req_tag),
    .req_ready  (req_ready),
    .ready_next (req_ready_next),
    .req_accept (req_accept),
    .s0_valid   (s0_valid),
    .s0_key     (s0_key),
    .s0_tag     (s0_tag)
  );

  // INDEX
  ore_index u_index (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .s0_valid       (s0_valid),
    .s0_key         (s0_key),
    .s0_tag         (s0_tag),
    .seed           (seed),
    .clear_start    (clear_start),
    .cfg_ready      (cfg_ready),
    .clearing       (clearing),
    .index_block    (index_block),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_key        (upd_key),
    .upd_way        (upd_way),
    .upd_page       (upd_page),
    .upd_offset     (upd_offset),
    .upd_length     (upd_length),
    .reloc_page     (reloc_page),
    .reloc_active   (reloc_active),
    .s2_reloc_match (s2_reloc_match),
    .s1_valid       (s1_valid),
    .s2_valid       (s2_valid),
    .s3_valid       (s3_valid),
    .s3_tag         (s3_tag),
    .s3_hit         (s3_hit),
    .s3_double      (s3_double),
    .s3_page        (s3_page),
    .s3_offset      (s3_offset),
    .s3_length      (s3_length),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_double      (ev_double),
    .ev_update      (ev_update),
    .ev_clash       (ev_clash),
    .ev_reject      (ev_reject)
  );

  // MERGE TABLE
  ore_merge u_merge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_accept     (req_accept),
    .s0_valid       (s0_valid),
    .s1_valid       (s1_valid),
    .s2_valid       (s2_valid),
    .s3_valid       (s3_valid),
    .s3_tag         (s3_tag),
    .s3_hit         (s3_hit),
    .s3_double      (s3_double),
    .s3_page        (s3_page),
    .s3_offset      (s3_offset),
    .s3_length      (s3_length),
    .merge_room     (merge_room),
    .reloc_page     (reloc_page),
    .reloc_active   (reloc_active),
    .s2_reloc_match (s2_reloc_match),
    .reloc_busy     (reloc_busy),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .alloc_page     (alloc_page),
    .issued_valid   (issued_valid),
    .issued_entry   (issued_entry),
    .entry_state    (entry_state),
    .entry_beats    (entry_beats),
    .entry_free     (entry_free),
    .desc_valid     (desc_valid),
    .desc_entry     (desc_entry),
    .desc_offset    (desc_offset),
    .desc_length    (desc_length),
    .desc_spanning  (desc_spanning),
    .desc_free      (desc_free),
    .read_desc      (read_desc),
    .read_tag_count (read_tag_count),
    .read_tags      (read_tags),
    .row_release    (row_release),
    .miss_valid     (miss_valid),
    .miss_tag       (miss_tag),
    .miss_status    (miss_status),
    .miss_pop       (miss_pop),
    .merge_empty    (merge_empty),
    .ev_join        (ev_join)
  );

  // PAGE READ ISSUE
  ore_reader u_reader (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .alloc_valid  (alloc_valid),
    .alloc_entry  (alloc_entry),
    .alloc_page   (alloc_page),
    .prd_valid    (prd_valid),
    .prd_ready    (prd_ready),
    .prd_page     (prd_page),
    .prd_id       (prd_id),
    .issued_valid (issued_valid),
    .issued_entry (issued_entry),
    .entry_free   (entry_free),
    .ev_page_read (ev_page_read)
  );

  // PAGE DATA DISPATCH
  ore_dispatch u_dispatch (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pd_tvalid         (pd_tvalid),
    .pd_tready         (pd_tready),
    .pd_tdata          (pd_tdata),
    .pd_tid            (pd_tid),
    .pd_tlast          (pd_tlast),
    .entry_state       (entry_state),
    .entry_beats       (entry_beats),
    .entry_free        (entry_free),
    .desc_valid        (desc_valid),
    .desc_entry        (desc_entry),
    .desc_offset       (desc_offset),
    .desc_length       (desc_length),
    .desc_spanning     (desc_spanning),
    .desc_free         (desc_free),
    .read_desc         (read_desc),
    .read_tag_count    (read_tag_count),
    .read_tags         (read_tags),
    .row_release       (row_release),
    .miss_valid        (miss_valid),
    .miss_tag          (miss_tag),
    .miss_status       (miss_status),
    .miss_pop          (miss_pop),
    .lane_data         (lane_data),
    .lane_valid        (lane_valid),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_start_byte   (lane_start_byte),
    .lane_end_byte     (lane_end_byte),
    .lane_tag_count    (lane_tag_count),
    .lane_tags         (lane_tags),
    .rsp_valid         (rsp_valid),
    .rsp_tag           (rsp_tag),
    .rsp_status        (rsp_status),
    .beat_credit       (beat_credit),
    .object_credit     (object_credit),
    .rsp_credit        (rsp_credit),
    .dispatch_idle     (dispatch_idle),
    .ev_beat_dropped   (ev_beat_dropped),
    .ev_tlast_mismatch (ev_tlast_mismatch),
    .ev_object_error   (ev_object_error)
  );

  // PARTITION CLOCK GATE
  ore_clock_gate u_lane_clock_gate (
    .clk     (clk_core),
    .en      (lane_clk_en),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  // LANES AND OUTPUT ARBITER (VDD_SW)
  ore_lanes u_lanes (
    .clk_core        (lane_clk),
    .sw_rst_n        (sw_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_CHAINS-1:TOP_CHAINS]),
    .scan_out        (lane_scan_out),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_start_byte (lane_start_byte),
    .lane_end_byte   (lane_end_byte),
    .lane_tag_count  (lane_tag_count),
    .lane_tags       (lane_tags),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_status      (rsp_status),
    .obj_tvalid      (lane_obj_tvalid),
    .obj_tready      (obj_tready),
    .obj_tdata       (lane_obj_tdata),
    .obj_tkeep       (lane_obj_tkeep),
    .obj_tuser       (lane_obj_tuser),
    .obj_tlast       (lane_obj_tlast),
    .beat_credit     (lane_beat_credit),
    .object_credit   (lane_object_credit),
    .rsp_credit      (lane_rsp_credit)
  );

  // CLAMP ENABLE
  // Registered beside the clamps, so that the enable reaches all 317 of them
  // in one cycle. It resets with the core one edge ahead of the sequencer,
  // so a core reset closes the clamps before it drops the partition's reset.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      clamp_enable_q <= 1'b0;
    end else begin
      clamp_enable_q <= clamp_open;
    end
  end

  assign iso_n = clamp_enable_q | test_mode;

  // ISOLATION CLAMPS
  ore_iso_clamp #(
    .WIDTH (1 + DATA_W + KEEP_W + 18 + 1)
  ) u_clamp_object (
    .d     ({lane_obj_tvalid, lane_obj_tdata, lane_obj_tkeep, lane_obj_tuser, lane_obj_tlast}),
    .iso_n (iso_n),
    .q     ({clamped_tvalid, obj_tdata, obj_tkeep, obj_tuser, obj_tlast})
  );

  // The reset asserts asynchronously, so it drops the object stream ahead of
  // the edge that clears the clamp enable.
  assign obj_tvalid = clamped_tvalid & core_rst_n;

  ore_iso_clamp #(
    .WIDTH (2 * LANES + 1)
  ) u_clamp_credit (
    .d     ({lane_beat_credit, lane_object_credit, lane_rsp_credit}),
    .iso_n (iso_n),
    .q     ({beat_credit, object_credit, rsp_credit})
  );

  ore_iso_clamp #(
    .WIDTH (LANE_SCAN_CHAINS)
  ) u_clamp_scan (
    .d     (lane_scan_out),
    .iso_n (iso_n),
    .q     (scan_out[SCAN_CHAINS-1:TOP_CHAINS])
  );

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // RESPONSE DONE
  // Registered beside the object stream ports before it travels west. It
  // needs no reset, because the clamps are closed for the whole of a core
  // reset and the sequencer leaves reset a cycle after the core.
  always_ff @(posedge clk_core) begin
    obj_done_q <= obj_tvalid && obj_tready && obj_tlast;
  end

  // POWER SEQUENCER
  ore_power u_power (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .pwr_request   (pwr_request),
    .pwr_sw_good   (pwr_sw_good),
    .req_accept    (req_accept),
    .obj_done      (obj_done_q),
    .merge_empty   (merge_empty),
    .dispatch_idle (dispatch_idle),
    .lanes_on      (lanes_on),
    .clamp_open    (clamp_open),
    .sw_rst_n      (sw_rst_n),
    .lane_clk_en   (lane_clk_en),
    .pwr_sw_en     (pwr_sw_en),
    .power_state   (power_state)
  );

  // CLAMP ENABLE CHECK
  // The clamp enable changes only while every partition output is zero, so
  // opening or closing the clamps never cuts a transfer or a credit. A core
  // reset closes the clamps with the partition running, so the check starts
  // after it.
  logic clamp_enable_last;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      clamp_enable_last <= 1'b0;
    end else begin
      clamp_enable_last <= clamp_enable_q;
      if (clamp_enable_q != clamp_enable_last) begin
        assert ({lane_obj_tvalid, lane_obj_tdata, lane_obj_tkeep, lane_obj_tuser, lane_obj_tlast,
                 lane_beat_credit, lane_object_credit, lane_rsp_credit, lane_scan_out} == '0);
      end
    end
  end

  // OBJECT STREAM RESET CHECK
  // The core reset gates obj_tvalid only until its release, so the clamps must
  // be closed by then.
  logic core_released;

  always_ff @(posedge clk_core) begin
    core_released <= core_rst_n;
    if (core_rst_n && !core_released) begin
      assert (!clamp_enable_q);
    end
  end

  // EVENT COUNTERS
  assign count_event[COUNT_LOOKUPS] = req_accept;
  assign count_event[COUNT_HITS] = ev_hit;
  assign count_event[COUNT_MISSES] = ev_miss;
  assign count_event[COUNT_DOUBLE_HITS] = ev_double;
  assign count_event[COUNT_JOINS] = ev_join;
  assign count_event[COUNT_PAGE_READS] = ev_page_read;
  assign count_event[COUNT_UPDATES] = ev_update;
  assign count_event[COUNT_UPDATE_CLASHES] = ev_clash;
  assign count_event[COUNT_UPDATE_REJECTS] = ev_reject;
  assign count_event[COUNT_BEATS_DROPPED] = ev_beat_dropped;
  assign count_event[COUNT_TLAST_MISMATCHES] = ev_tlast_mismatch;
  assign count_event[COUNT_OBJECT_ERRORS] = ev_object_error;

  // CORE REGISTERS
  ore_csr u_csr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_seed          (cfg_seed),
    .cfg_clear_toggle  (cfg_clear_toggle),
    .cfg_reloc_page    (cfg_reloc_page),
    .cfg_start_toggle  (cfg_start_toggle),
    .cfg_power_on      (cfg_power_on),
    .cfg_sync_only     (cfg_sync_only),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_counters     (snap_counters),
    .snap_seed         (snap_seed),
    .snap_configured   (snap_configured),
    .snap_ready        (snap_ready),
    .snap_clearing     (snap_clearing),
    .snap_power_state  (snap_power_state),
    .snap_reloc_done   (snap_reloc_done),
    .snap_reloc_toggle (snap_reloc_toggle),
    .seed              (seed),
    .clear_start       (clear_start),
    .cfg_ready         (cfg_ready),
    .reloc_page        (reloc_page),
    .reloc_active      (reloc_active),
    .pwr_request       (pwr_request),
    .clearing          (clearing),
    .lanes_on          (lanes_on),
    .power_state       (power_state),
    .reloc_busy        (reloc_busy),
    .count_event       (count_event)
  );

  // APB REGISTER FILE
  ore_apb u_apb (
    .clk               (pclk),
    .rst_n             (apb_rst_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_seed          (cfg_seed),
    .cfg_clear_toggle  (cfg_clear_toggle),
    .cfg_reloc_page    (cfg_reloc_page),
    .cfg_start_toggle  (cfg_start_toggle),
    .cfg_power_on      (cfg_power_on),
    .cfg_sync_only     (cfg_sync_only),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_counters     (snap_counters),
    .snap_seed         (snap_seed),
    .snap_configured   (snap_configured),
    .snap_ready        (snap_ready),
    .snap_clearing     (snap_clearing),
    .snap_power_state  (snap_power_state),
    .snap_reloc_done   (snap_reloc_done),
    .snap_reloc_toggle (snap_reloc_toggle)
  );

endmodule
