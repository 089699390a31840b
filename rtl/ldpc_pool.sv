// ============================================================================
// ldpc_pool.sv : soft-decision LDPC decoder pool, top level
// ============================================================================

module ldpc_pool #(
  parameter int NUM_DECODERS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] rd_tdata,
  input  logic         rd_tvalid,
  output logic         rd_tready,
  input  logic         rd_tlast,
  input  logic [5:0]   rd_tid,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  output logic [127:0] dec_tdata,
  output logic         dec_tvalid,
  input  logic         dec_tready,
  output logic         dec_tlast,
  output logic [7:0]   dec_tuser,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data
);

  import ldpc_pkg::*;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Crossbar master ports (0..3 decoders, 4 soft-read path, 5 output unit)
  // --------------------------------------------------------------------------
  logic [6:0]                 issue_frame;
  logic [MASTERS-1:0]         m_valid;
  logic [MASTERS-1:0]         m_write_p;
  logic [MASTERS-1:0]         m_write_l;
  logic [MASTERS*3-1:0]       m_pair;
  logic [MASTERS*8-1:0]       m_address;
  logic [MASTERS*5-1:0]       m_shift;
  logic [MASTERS*256-1:0]     m_write_data_p;
  logic [MASTERS*224-1:0]     m_write_data_l;
  logic [MASTERS-1:0]         m_read_valid;
  logic [MASTERS*256-1:0]     m_read_data_p;
  logic [MASTERS*224-1:0]     m_read_data_l;

  // --------------------------------------------------------------------------
  // Check-row store ports, one per decoder
  // --------------------------------------------------------------------------
  logic [3:0]                 cs_valid;
  logic [3:0]                 cs_write;
  logic [4*2-1:0]             cs_macro;
  logic [4*8-1:0]             cs_address;
  logic [4*128-1:0]           cs_write_data;
  logic [3:0]                 cs_read_valid;
  logic [127:0]               cs_read_data;

  // --------------------------------------------------------------------------
  // Scheduler, decoders and configuration
  // --------------------------------------------------------------------------
  logic                       offer_valid;
  logic [2:0]                 offer_slot;
  logic                       offer_first;
  logic [3:0]                 decoder_take;
  logic [3:0]                 decoder_done;
  logic [3:0]                 decoder_converged;
  logic [4*8-1:0]             decoder_iterations;
  logic [3:0]                 decoder_idle;
  logic [3:0]                 iteration_mark;
  logic [4*12-1:0]            iteration_cycles;

  logic [209:0]               llr_table;
  logic [3:0]                 offset;
  logic [7:0]                 pass_budget;
  logic [2:0]                 read_budget;
  logic                       accept_enable;
  logic                       pool_empty;
  logic [4:0]                 busy_slots;

  logic [4:0]                 slot_wait;
  logic [14:0]                slot_read_number;
  logic                       read_start;
  logic [2:0]                 read_start_slot;
  logic                       read_done;
  logic [2:0]                 read_done_slot;
  logic                       read_stale;

  logic                       out_offer_valid;
  logic [2:0]                 out_offer_slot;
  logic [7:0]                 out_offer_tag;
  logic                       out_offer_last;
  logic                       out_offer_failed;
  logic [2:0]                 out_offer_reads;
  logic [7:0]                 out_offer_iterations;
  logic [39:0]                out_offer_address;
  logic                       out_take;
  logic                       out_done;

  logic                       event_received;
  logic                       event_converged;
  logic                       event_failed;
  logic                       event_requested;

  // --------------------------------------------------------------------------
  // Boundary handshakes, quiet while the logic behind them is in reset
  // --------------------------------------------------------------------------
  logic                       soft_tready;
  logic                       sched_desc_ready;
  logic                       sched_req_valid;
  logic                       out_dec_tvalid;
  logic                       out_cpl_valid;
  logic                       node_out_valid;

  assign rd_tready      = soft_tready & ~core_rst;
  assign desc_ready     = sched_desc_ready & ~core_rst;
  assign req_valid      = sched_req_valid & ~core_rst;
  assign dec_tvalid     = out_dec_tvalid & ~core_rst;
  assign cpl_valid      = out_cpl_valid & ~core_rst;
  assign ring_out_valid = node_out_valid & ~ring_rst;

  // --------------------------------------------------------------------------
  // Crossbar and bank pairs
  // --------------------------------------------------------------------------
  xbar #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_xbar (
    .clk               (core_clk),
    .rst               (core_rst),
    .issue_frame       (issue_frame),
    .m_valid           (m_valid),
    .m_write_p         (m_write_p),
    .m_write_l         (m_write_l),
    .m_pair            (m_pair),
    .m_address         (m_address),
    .m_shift           (m_shift),
    .m_write_data_p    (m_write_data_p),
    .m_write_data_l    (m_write_data_l),
    .m_read_valid      (m_read_valid),
    .m_read_data_p     (m_read_data_p),
    .m_read_data_l     (m_read_data_l)
  );

  // --------------------------------------------------------------------------
  // Decoders
  // --------------------------------------------------------------------------
  for (genvar d = 0; d < 4; d++) begin : g_decoder
    if (d < NUM_DECODERS) begin : g_used
      ldpc_decoder #(
        .DECODER_INDEX (d)
      ) u_decoder (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .issue_frame       (issue_frame),
        .m_valid           (m_valid[d]),
        .m_write_p         (m_write_p[d]),
        .m_write_l         (m_write_l[d]),
        .m_pair            (m_pair[d*3 +: 3]),
        .m_address         (m_address[d*8 +: 8]),
        .m_shift           (m_shift[d*5 +: 5]),
        .m_write_data_p    (m_write_data_p[d*256 +: 256]),
        .m_write_data_l    (m_write_data_l[d*224 +: 224]),
        .m_read_valid      (m_read_valid[d]),
        .m_read_data_p     (m_read_data_p[d*256 +: 256]),
        .m_read_data_l     (m_read_data_l[d*224 +: 224]),
        .cs_valid          (cs_valid[d]),
        .cs_write          (cs_write[d]),
        .cs_macro          (cs_macro[d*2 +: 2]),
        .cs_address        (cs_address[d*8 +: 8]),
        .cs_write_data     (cs_write_data[d*128 +: 128]),
        .cs_read_valid     (cs_read_valid[d]),
        .cs_read_data      (cs_read_data),
        .offer_valid       (offer_valid),
        .offer_slot        (offer_slot),
        .offer_first       (offer_first),
        .take              (decoder_take[d]),
        .done              (decoder_done[d]),
        .done_converged    (decoder_converged[d]),
        .done_iterations   (decoder_iterations[d*8 +: 8]),
        .idle              (decoder_idle[d]),
        .iteration_mark    (iteration_mark[d]),
        .iteration_cycles  (iteration_cycles[d*12 +: 12]),
        .offset            (offset),
        .pass_budget       (pass_budget)
      );
    end else begin : g_unused
      assign m_valid[d]                    = 1'b0;
      assign m_write_p[d]                  = 1'b0;
      assign m_write_l[d]                  = 1'b0;
      assign m_pair[d*3 +: 3]              = '0;
      assign m_address[d*8 +: 8]           = '0;
      assign m_shift[d*5 +: 5]             = '0;
      assign m_write_data_p[d*256 +: 256]  = '0;
      assign m_write_data_l[d*224 +: 224]  = '0;
      assign cs_valid[d]                   = 1'b0;
      assign cs_write[d]                   = 1'b0;
      assign cs_macro[d*2 +: 2]            = '0;
      assign cs_address[d*8 +: 8]          = '0;
      assign cs_write_data[d*128 +: 128]   = '0;
      assign decoder_take[d]               = 1'b0;
      assign decoder_done[d]               = 1'b0;
      assign decoder_converged[d]          = 1'b0;
      assign decoder_iterations[d*8 +: 8]  = '0;
      assign decoder_idle[d]               = 1'b1;
      assign iteration_mark[d]             = 1'b0;
      assign iteration_cycles[d*12 +: 12]  = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Check-row store
  // --------------------------------------------------------------------------
  check_store #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_check_store (
    .clk            (core_clk),
    .rst            (core_rst),
    .issue_frame    (issue_frame),
    .cs_valid       (cs_valid),
    .cs_write       (cs_write),
    .cs_macro       (cs_macro),
    .cs_address     (cs_address),
    .cs_write_data  (cs_write_data),
    .cs_read_valid  (cs_read_valid),
    .cs_read_data   (cs_read_data)
  );

  // --------------------------------------------------------------------------
  // Soft-read path
  // --------------------------------------------------------------------------
  soft_read #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_soft_read (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .rd_tdata          (rd_tdata),
    .rd_tvalid         (rd_tvalid & ~core_rst),
    .rd_tready         (soft_tready),
    .rd_tlast          (rd_tlast),
    .rd_tid            (rd_tid),
    .slot_wait         (slot_wait),
    .slot_read_number  (slot_read_number),
    .start             (read_start),
    .start_slot        (read_start_slot),
    .done              (read_done),
    .done_slot         (read_done_slot),
    .stale             (read_stale),
    .llr_table         (llr_table),
    .issue_frame       (issue_frame),
    .m_valid           (m_valid[MASTER_SOFT_READ]),
    .m_write_p         (m_write_p[MASTER_SOFT_READ]),
    .m_write_l         (m_write_l[MASTER_SOFT_READ]),
    .m_pair            (m_pair[MASTER_SOFT_READ*3 +: 3]),
    .m_address         (m_address[MASTER_SOFT_READ*8 +: 8]),
    .m_shift           (m_shift[MASTER_SOFT_READ*5 +: 5]),
    .m_write_data_p    (m_write_data_p[MASTER_SOFT_READ*256 +: 256]),
    .m_write_data_l    (m_write_data_l[MASTER_SOFT_READ*224 +: 224]),
    .m_read_valid      (m_read_valid[MASTER_SOFT_READ]),
    .m_read_data_p     (m_read_data_p[MASTER_SOFT_READ*256 +: 256]),
    .m_read_data_l     (m_read_data_l[MASTER_SOFT_READ*224 +: 224])
  );

  // --------------------------------------------------------------------------
  // Output unit
  // --------------------------------------------------------------------------
  out_unit #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_out_unit (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .dec_tdata         (dec_tdata),
    .dec_tvalid        (out_dec_tvalid),
    .dec_tready        (dec_tready & ~core_rst),
    .dec_tlast         (dec_tlast),
    .dec_tuser         (dec_tuser),
    .cpl_valid         (out_cpl_valid),
    .cpl_ready         (cpl_ready & ~core_rst),
    .cpl_data          (cpl_data),
    .offer_valid       (out_offer_valid),
    .offer_slot        (out_offer_slot),
    .offer_tag         (out_offer_tag),
    .offer_last        (out_offer_last),
    .offer_failed      (out_offer_failed),
    .offer_reads       (out_offer_reads),
    .offer_iterations  (out_offer_iterations),
    .offer_address     (out_offer_address),
    .take              (out_take),
    .done              (out_done),
    .issue_frame       (issue_frame),
    .m_valid           (m_valid[MASTER_OUT]),
    .m_write_p         (m_write_p[MASTER_OUT]),
    .m_write_l         (m_write_l[MASTER_OUT]),
    .m_pair            (m_pair[MASTER_OUT*3 +: 3]),
    .m_address         (m_address[MASTER_OUT*8 +: 8]),
    .m_shift           (m_shift[MASTER_OUT*5 +: 5]),
    .m_write_data_p    (m_write_data_p[MASTER_OUT*256 +: 256]),
    .m_write_data_l    (m_write_data_l[MASTER_OUT*224 +: 224]),
    .m_read_valid      (m_read_valid[MASTER_OUT]),
    .m_read_data_p     (m_read_data_p[MASTER_OUT*256 +: 256]),
    .m_read_data_l     (m_read_data_l[MASTER_OUT*224 +: 224])
  );

  // --------------------------------------------------------------------------
  // Pool scheduler
  // --------------------------------------------------------------------------
  pool_sched #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_pool_sched (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .desc_valid          (desc_valid & ~core_rst),
    .desc_ready          (sched_desc_ready),
    .desc_data           (desc_data),
    .req_valid           (sched_req_valid),
    .req_ready           (req_ready & ~core_rst),
    .req_data            (req_data),
    .offer_valid         (offer_valid),
    .offer_slot          (offer_slot),
    .offer_first         (offer_first),
    .decoder_take        (decoder_take),
    .decoder_done        (decoder_done),
    .decoder_converged   (decoder_converged),
    .decoder_iterations  (decoder_iterations),
    .slot_wait           (slot_wait),
    .slot_read_number    (slot_read_number),
    .read_start          (read_start),
    .read_start_slot     (read_start_slot),
    .read_done           (read_done),
    .read_done_slot      (read_done_slot),
    .out_offer_valid     (out_offer_valid),
    .out_offer_slot      (out_offer_slot),
    .out_offer_tag       (out_offer_tag),
    .out_offer_last      (out_offer_last),
    .out_offer_failed    (out_offer_failed),
    .out_offer_reads     (out_offer_reads),
    .out_offer_iterations(out_offer_iterations),
    .out_offer_address   (out_offer_address),
    .out_take            (out_take),
    .out_done            (out_done),
    .accept_enable       (accept_enable),
    .read_budget         (read_budget),
    .pool_empty          (pool_empty),
    .busy_slots          (busy_slots),
    .event_received      (event_received),
    .event_converged     (event_converged),
    .event_failed        (event_failed),
    .event_requested     (event_requested)
  );

  // --------------------------------------------------------------------------
  // Register file and ring node
  // --------------------------------------------------------------------------
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_ack;
  logic [31:0] access_read_data;
  logic [1:0]  access_status;

  regfile #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_regfile (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_ack          (access_ack),
    .access_read_data    (access_read_data),
    .access_status       (access_status),
    .llr_table           (llr_table),
    .offset              (offset),
    .pass_budget         (pass_budget),
    .read_budget         (read_budget),
    .accept_enable       (accept_enable),
    .pool_empty          (pool_empty),
    .busy_slots          (busy_slots),
    .busy_decoders       (~decoder_idle),
    .event_received      (event_received),
    .event_converged     (event_converged),
    .event_failed        (event_failed),
    .event_requested     (event_requested),
    .event_stale         (read_stale),
    .decoder_done        (decoder_done),
    .decoder_iterations  (decoder_iterations),
    .iteration_mark      (iteration_mark),
    .iteration_cycles    (iteration_cycles)
  );

  ring_node u_ring_node (
    .clk                 (ring_clk),
    .rst                 (ring_rst),
    .core_rst            (core_rst),
    .ring_in_valid       (ring_in_valid & ~ring_rst),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (node_out_valid),
    .ring_out_data       (ring_out_data),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_ack          (access_ack),
    .access_read_data    (access_read_data),
    .access_status       (access_status)
  );

endmodule
