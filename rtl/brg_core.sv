module brg_core #(
  parameter int SLOTS = 48
) (
  input  logic        core_clk,
  input  logic        usb_clk,
  input  logic        sas_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic [3:0]  usb_flag,
  input  logic [15:0] usb_dq_in,
  output logic [15:0] usb_dq_out,
  output logic        usb_dq_oe,
  output logic [1:0]  usb_addr,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_wr_n,
  output logic        usb_pktend_n,
  output logic [15:0] sas_tx_d,
  output logic        sas_tx_ctl,
  input  logic        sas_tx_rdy,
  input  logic [15:0] sas_rx_d,
  input  logic        sas_rx_ctl,
  output logic        sas_rx_rdy,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;

  // Resets
  logic [2:0] soft_req;
  logic       sas_start;
  logic [2:0] soft_active;
  logic       usb_rst_n;
  logic       sas_rst_n;
  logic       core_usb_rst_n;
  logic       core_sas_rst_n;
  logic       core_cmd_rst_n;
  logic       spi_rst_n;
  logic       usb_side_busy;
  logic       sas_side_busy;

  rst_ctl u_rst_ctl (
    .rst_n_i        (rst_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .core_clk       (core_clk),
    .usb_clk        (usb_clk),
    .sas_clk        (sas_clk),
    .soft_req       (soft_req),
    .soft_active    (soft_active),
    .usb_rst_n      (usb_rst_n),
    .sas_rst_n      (sas_rst_n),
    .core_usb_rst_n (core_usb_rst_n),
    .core_sas_rst_n (core_sas_rst_n),
    .core_cmd_rst_n (core_cmd_rst_n),
    .spi_rst_n      (spi_rst_n),
    .usb_side_busy  (usb_side_busy),
    .sas_side_busy  (sas_side_busy)
  );

  // Configuration and counters
  logic [23:0]  own_addr;
  logic [191:0] target_addr;
  logic         ev_cmd;
  logic         ev_tsf;
  logic         ev_crc;
  logic [2:0]   ev_discard;
  logic [7:0]   wready_latency;
  logic [7:0]   recovery;
  logic         dout_bound;
  logic         din_bound;
  logic [6:0]   slots_used;
  logic         bist_done;
  logic [10:0]  bist_fail;

  spi_regs #(
    .DISCARD_SOURCES (3)
  ) u_spi_regs (
    .clk            (core_clk),
    .rst_n          (spi_rst_n),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .soft_req       (soft_req),
    .sas_start      (sas_start),
    .soft_active    (soft_active),
    .group_in_reset ({~core_cmd_rst_n, sas_side_busy, usb_side_busy}),
    .recovery       (recovery),
    .dout_bound     (dout_bound),
    .din_bound      (din_bound),
    .slots_used     (slots_used),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .own_addr       (own_addr),
    .target_addr    (target_addr),
    .ev_cmd         (ev_cmd),
    .ev_tsf         (ev_tsf),
    .ev_crc         (ev_crc),
    .ev_discard     (ev_discard),
    .wready_latency (wready_latency)
  );

  // USB port and its crossing FIFOs
  logic        cmd_valid;
  logic        cmd_ready;
  logic [31:0] cmd_data;
  logic        dout_valid;
  logic        dout_ready;
  logic [31:0] dout_data;
  logic        stat_valid;
  logic        stat_ready;
  logic [32:0] stat_data;
  logic        din_valid;
  logic        din_ready;
  logic [33:0] din_data;
  logic        dout_flush_req;
  logic        dout_flush_ack;
  logic        din_closed;

  usb_cdc u_usb_cdc (
    .usb_clk        (usb_clk),
    .usb_rst_n      (usb_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_usb_rst_n),
    .usb_flag       (usb_flag),
    .usb_dq_in      (usb_dq_in),
    .usb_dq_out     (usb_dq_out),
    .usb_dq_oe      (usb_dq_oe),
    .usb_addr       (usb_addr),
    .usb_rd_n       (usb_rd_n),
    .usb_oe_n       (usb_oe_n),
    .usb_wr_n       (usb_wr_n),
    .usb_pktend_n   (usb_pktend_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .dout_valid     (dout_valid),
    .dout_ready     (dout_ready),
    .dout_data      (dout_data),
    .stat_valid     (stat_valid),
    .stat_ready     (stat_ready),
    .stat_data      (stat_data),
    .din_valid      (din_valid),
    .din_ready      (din_ready),
    .din_data       (din_data),
    .dout_flush_req (dout_flush_req),
    .dout_flush_ack (dout_flush_ack),
    .din_closed     (din_closed)
  );

  // Command and task management IUs from the host
  logic         iu_valid;
  logic         iu_ready;
  logic         iu_tmf;
  logic [15:0]  iu_tag;
  logic         iu_lun_ok;
  logic [2:0]   iu_target;
  logic         iu_addcdb_ok;
  logic [2:0]   iu_attr;
  logic [127:0] iu_cdb;
  logic [7:0]   iu_function;
  logic [15:0]  iu_managed_tag;

  // Data-out window of the bound write
  logic         wr_bound;
  logic [6:0]   wr_slot;
  logic [2:0]   wr_target;
  logic [4:0]   wr_sas_tag;
  logic [23:0]  wr_offset;
  logic [23:0]  wr_window;
  logic         wr_take;
  logic [8:0]   wr_take_words;
  logic         wr_end_req;
  logic         wr_end_done;

  // Data-out staging slots
  logic         dout_alloc_valid;
  logic [2:0]   dout_alloc_slot;
  logic         dout_alloc_take;
  logic         dout_wr_req;
  logic [2:0]   dout_wr_slot;
  logic [7:0]   dout_wr_addr;
  logic [31:0]  dout_wr_data;
  logic         dout_purge_free;
  logic [2:0]   dout_purge_slot;

  // DATA frames ready for transmission
  logic         dframe_valid;
  logic         dframe_ready;
  logic [2:0]   dframe_slot;
  logic [8:0]   dframe_words;
  logic [2:0]   dframe_target;
  logic [4:0]   dframe_sas_tag;
  logic [23:0]  dframe_offset;

  uas_rx u_uas_rx (
    .clk              (core_clk),
    .rst_n            (core_usb_rst_n),
    .test_mode        (test_mode),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .iu_valid         (iu_valid),
    .iu_ready         (iu_ready),
    .iu_tmf           (iu_tmf),
    .iu_tag           (iu_tag),
    .iu_lun_ok        (iu_lun_ok),
    .iu_target        (iu_target),
    .iu_addcdb_ok     (iu_addcdb_ok),
    .iu_attr          (iu_attr),
    .iu_cdb           (iu_cdb),
    .iu_function      (iu_function),
    .iu_managed_tag   (iu_managed_tag),
    .ev_discard       (ev_discard[0]),
    .dout_valid       (dout_valid),
    .dout_ready       (dout_ready),
    .dout_data        (dout_data),
    .dout_flush_req   (dout_flush_req),
    .dout_flush_ack   (dout_flush_ack),
    .wr_bound         (wr_bound),
    .wr_slot          (wr_slot),
    .wr_target        (wr_target),
    .wr_sas_tag       (wr_sas_tag),
    .wr_offset        (wr_offset),
    .wr_window        (wr_window),
    .wr_take          (wr_take),
    .wr_take_words    (wr_take_words),
    .wr_end_req       (wr_end_req),
    .wr_end_done      (wr_end_done),
    .dout_alloc_valid (dout_alloc_valid),
    .dout_alloc_slot  (dout_alloc_slot),
    .dout_alloc_take  (dout_alloc_take),
    .dout_wr_req      (dout_wr_req),
    .dout_wr_slot     (dout_wr_slot),
    .dout_wr_addr     (dout_wr_addr),
    .dout_wr_data     (dout_wr_data),
    .dout_purge_free  (dout_purge_free),
    .dout_purge_slot  (dout_purge_slot),
    .dframe_valid     (dframe_valid),
    .dframe_ready     (dframe_ready),
    .dframe_slot      (dframe_slot),
    .dframe_words     (dframe_words),
    .dframe_target    (dframe_target),
    .dframe_sas_tag   (dframe_sas_tag),
    .dframe_offset    (dframe_offset)
  );

  // IUs to the host
  logic         ui_valid;
  logic         ui_ready;
  logic [1:0]   ui_kind;
  logic [15:0]  ui_tag;
  logic [7:0]   ui_status;
  logic [7:0]   ui_code;
  logic [4:0]   ui_sense_rec;
  logic [5:0]   ui_sense_len;
  logic [6:0]   ui_slot;
  logic         ui_done;
  logic [1:0]   ui_done_kind;
  logic [6:0]   ui_done_slot;
  logic         stat_idle;
  logic         wready_first;

  // Data-in stream commands
  logic         dcmd_valid;
  logic         dcmd_ready;
  logic         dcmd_close;
  logic [2:0]   dcmd_slot;
  logic [8:0]   dcmd_words;
  logic         dcmd_stop;
  logic         dcmd_done;

  // Staging read ports for the host side
  logic         din_rd_req;
  logic [2:0]   din_rd_slot;
  logic [7:0]   din_rd_addr;
  logic [31:0]  din_rd_data;
  logic         sense_rd_req;
  logic         sense_rd_gnt;
  logic [7:0]   sense_rd_addr;
  logic [31:0]  sense_rd_data;

  uas_tx u_uas_tx (
    .clk           (core_clk),
    .rst_n         (core_usb_rst_n),
    .test_mode     (test_mode),
    .stat_valid    (stat_valid),
    .stat_ready    (stat_ready),
    .stat_data     (stat_data),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_closed    (din_closed),
    .ui_valid      (ui_valid),
    .ui_ready      (ui_ready),
    .ui_kind       (ui_kind),
    .ui_tag        (ui_tag),
    .ui_status     (ui_status),
    .ui_code       (ui_code),
    .ui_sense_rec  (ui_sense_rec),
    .ui_sense_len  (ui_sense_len),
    .ui_slot       (ui_slot),
    .ui_done       (ui_done),
    .ui_done_kind  (ui_done_kind),
    .ui_done_slot  (ui_done_slot),
    .stat_idle     (stat_idle),
    .wready_first  (wready_first),
    .dcmd_valid    (dcmd_valid),
    .dcmd_ready    (dcmd_ready),
    .dcmd_close    (dcmd_close),
    .dcmd_slot     (dcmd_slot),
    .dcmd_words    (dcmd_words),
    .dcmd_stop     (dcmd_stop),
    .dcmd_done     (dcmd_done),
    .din_rd_req    (din_rd_req),
    .din_rd_slot   (din_rd_slot),
    .din_rd_addr   (din_rd_addr),
    .din_rd_data   (din_rd_data),
    .sense_rd_req  (sense_rd_req),
    .sense_rd_gnt  (sense_rd_gnt),
    .sense_rd_addr (sense_rd_addr),
    .sense_rd_data (sense_rd_data)
  );

  // SAS port and its crossing FIFOs
  logic        rxw_valid;
  logic        rxw_ready;
  logic [33:0] rxw_data;
  logic        txw_valid;
  logic        txw_ready;
  logic [33:0] txw_data;

  sas_cdc u_sas_cdc (
    .sas_clk    (sas_clk),
    .sas_rst_n  (sas_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_sas_rst_n),
    .sas_tx_d   (sas_tx_d),
    .sas_tx_ctl (sas_tx_ctl),
    .sas_tx_rdy (sas_tx_rdy),
    .sas_rx_d   (sas_rx_d),
    .sas_rx_ctl (sas_rx_ctl),
    .sas_rx_rdy (sas_rx_rdy),
    .rxw_valid  (rxw_valid),
    .rxw_ready  (rxw_ready),
    .rxw_data   (rxw_data),
    .txw_valid  (txw_valid),
    .txw_ready  (txw_ready),
    .txw_data   (txw_data)
  );

  // Received frames
  logic         fr_valid;
  logic         fr_ready;
  logic [1:0]   fr_kind;
  logic [2:0]   fr_target;
  logic [15:0]  fr_tag;
  logic         fr_ok;
  logic [31:0]  fr_offset;
  logic [31:0]  fr_length;
  logic         fr_dslot_valid;
  logic [2:0]   fr_dslot;
  logic [7:0]   fr_status;
  logic [1:0]   fr_datapres;
  logic [7:0]   fr_code;
  logic [5:0]   fr_sense_len;
  logic         fr_rec_valid;
  logic [4:0]   fr_rec;

  // Data-in slot reserved for a target
  logic         dslot_req;
  logic [2:0]   dslot_target;
  logic         dslot_valid;
  logic [2:0]   dslot_slot;
  logic [7:0]   din_cand_valid;
  logic [39:0]  din_cand_tag;

  // Staging write ports for the SAS side
  logic         din_wr_req;
  logic [2:0]   din_wr_slot;
  logic [7:0]   din_wr_addr;
  logic [31:0]  din_wr_data;
  logic         sense_wr_req;
  logic         sense_wr_gnt;
  logic [7:0]   sense_wr_addr;
  logic [31:0]  sense_wr_data;

  // Sense and CDB record pool
  logic         rec_sense_req;
  logic         rec_sense_gnt;
  logic [4:0]   rec_sense_id;
  logic         rec_cdb_req;
  logic         rec_cdb_gnt;
  logic [4:0]   rec_cdb_id;
  logic         rec_free;
  logic [4:0]   rec_free_id;
  logic         rec_drop;
  logic [4:0]   rec_drop_id;

  ssp_rx u_ssp_rx (
    .clk            (core_clk),
    .rst_n          (core_sas_rst_n),
    .test_mode      (test_mode),
    .rxw_valid      (rxw_valid),
    .rxw_ready      (rxw_ready),
    .rxw_data       (rxw_data),
    .own_addr       (own_addr),
    .target_addr    (target_addr),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_kind        (fr_kind),
    .fr_target      (fr_target),
    .fr_tag         (fr_tag),
    .fr_ok          (fr_ok),
    .fr_offset      (fr_offset),
    .fr_length      (fr_length),
    .fr_dslot_valid (fr_dslot_valid),
    .fr_dslot       (fr_dslot),
    .fr_status      (fr_status),
    .fr_datapres    (fr_datapres),
    .fr_code        (fr_code),
    .fr_sense_len   (fr_sense_len),
    .fr_rec_valid   (fr_rec_valid),
    .fr_rec         (fr_rec),
    .dslot_req      (dslot_req),
    .dslot_target   (dslot_target),
    .dslot_valid    (dslot_valid),
    .dslot_slot     (dslot_slot),
    .din_cand_valid (din_cand_valid),
    .din_cand_tag   (din_cand_tag),
    .recovery       (recovery),
    .din_wr_req     (din_wr_req),
    .din_wr_slot    (din_wr_slot),
    .din_wr_addr    (din_wr_addr),
    .din_wr_data    (din_wr_data),
    .rec_sense_req  (rec_sense_req),
    .rec_sense_gnt  (rec_sense_gnt),
    .rec_sense_id   (rec_sense_id),
    .rec_drop       (rec_drop),
    .rec_drop_id    (rec_drop_id),
    .sense_wr_req   (sense_wr_req),
    .sense_wr_gnt   (sense_wr_gnt),
    .sense_wr_addr  (sense_wr_addr),
    .sense_wr_data  (sense_wr_data),
    .ev_crc         (ev_crc),
    .ev_discard     (ev_discard[1])
  );

  // Frames to transmit
  logic         cf_valid;
  logic         cf_ready;
  logic [1:0]   cf_kind;
  logic [2:0]   cf_target;
  logic [15:0]  cf_tag;
  logic [2:0]   cf_attr;
  logic [127:0] cf_cdb;
  logic [7:0]   cf_function;
  logic [15:0]  cf_managed_tag;
  logic         gc_valid;
  logic         gc_ready;
  logic [2:0]   gc_target;
  logic         dout_rd_req;
  logic [2:0]   dout_rd_slot;
  logic [7:0]   dout_rd_addr;
  logic [31:0]  dout_rd_data;
  logic         dout_sent_free;
  logic [2:0]   dout_sent_slot;

  ssp_tx u_ssp_tx (
    .clk            (core_clk),
    .rst_n          (core_sas_rst_n),
    .test_mode      (test_mode),
    .txw_valid      (txw_valid),
    .txw_ready      (txw_ready),
    .txw_data       (txw_data),
    .own_addr       (own_addr),
    .target_addr    (target_addr),
    .cf_valid       (cf_valid),
    .cf_ready       (cf_ready),
    .cf_kind        (cf_kind),
    .cf_target      (cf_target),
    .cf_tag         (cf_tag),
    .cf_attr        (cf_attr),
    .cf_cdb         (cf_cdb),
    .cf_function    (cf_function),
    .cf_managed_tag (cf_managed_tag),
    .gc_valid       (gc_valid),
    .gc_ready       (gc_ready),
    .gc_target      (gc_target),
    .dframe_valid   (dframe_valid),
    .dframe_ready   (dframe_ready),
    .dframe_slot    (dframe_slot),
    .dframe_words   (dframe_words),
    .dframe_target  (dframe_target),
    .dframe_sas_tag (dframe_sas_tag),
    .dframe_offset  (dframe_offset),
    .dout_rd_req    (dout_rd_req),
    .dout_rd_slot   (dout_rd_slot),
    .dout_rd_addr   (dout_rd_addr),
    .dout_rd_data   (dout_rd_data),
    .dout_sent_free (dout_sent_free),
    .dout_sent_slot (dout_sent_slot)
  );

  // Memory BIST
  logic        nexus_bist_en;
  logic        nexus_bist_req;
  logic        nexus_bist_we;
  logic [7:0]  nexus_bist_addr;
  logic        nexus_bist_data;
  logic        nexus_bist_fail;
  logic        offset_bist_en;
  logic        offset_bist_req;
  logic        offset_bist_we;
  logic [7:0]  offset_bist_addr;
  logic        offset_bist_data;
  logic        offset_bist_fail;
  logic        sense_bist_en;
  logic        sense_bist_req;
  logic        sense_bist_we;
  logic [7:0]  sense_bist_addr;
  logic        sense_bist_data;
  logic        sense_bist_fail;
  logic [3:0]  dout_bist_en;
  logic [3:0]  dout_bist_wr_req;
  logic [3:0]  dout_bist_rd_req;
  logic [8:0]  dout_bist_addr;
  logic        dout_bist_data;
  logic [3:0]  dout_bist_fail;
  logic [3:0]  din_bist_en;
  logic [3:0]  din_bist_wr_req;
  logic [3:0]  din_bist_rd_req;
  logic [8:0]  din_bist_addr;
  logic        din_bist_data;
  logic [3:0]  din_bist_fail;

  mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (core_cmd_rst_n),
    .bist_mode        (bist_mode),
    .done             (bist_done),
    .fail             (bist_fail),
    .nexus_bist_en    (nexus_bist_en),
    .nexus_bist_req   (nexus_bist_req),
    .nexus_bist_we    (nexus_bist_we),
    .nexus_bist_addr  (nexus_bist_addr),
    .nexus_bist_data  (nexus_bist_data),
    .nexus_bist_fail  (nexus_bist_fail),
    .offset_bist_en   (offset_bist_en),
    .offset_bist_req  (offset_bist_req),
    .offset_bist_we   (offset_bist_we),
    .offset_bist_addr (offset_bist_addr),
    .offset_bist_data (offset_bist_data),
    .offset_bist_fail (offset_bist_fail),
    .sense_bist_en    (sense_bist_en),
    .sense_bist_req   (sense_bist_req),
    .sense_bist_we    (sense_bist_we),
    .sense_bist_addr  (sense_bist_addr),
    .sense_bist_data  (sense_bist_data),
    .sense_bist_fail  (sense_bist_fail),
    .dout_bist_en     (dout_bist_en),
    .dout_bist_wr_req (dout_bist_wr_req),
    .dout_bist_rd_req (dout_bist_rd_req),
    .dout_bist_addr   (dout_bist_addr),
    .dout_bist_data   (dout_bist_data),
    .dout_bist_fail   (dout_bist_fail),
    .din_bist_en      (din_bist_en),
    .din_bist_wr_req  (din_bist_wr_req),
    .din_bist_rd_req  (din_bist_rd_req),
    .din_bist_addr    (din_bist_addr),
    .din_bist_data    (din_bist_data),
    .din_bist_fail    (din_bist_fail)
  );

  // Staging banks, sense pool and record pool
  logic         cdb_req;
  logic         cdb_gnt;
  logic         cdb_we;
  logic [7:0]   cdb_addr;
  logic [31:0]  cdb_wdata;
  logic [31:0]  cdb_rdata;

  stage_buf u_stage_buf (
    .clk              (core_clk),
    .rst_n            (core_cmd_rst_n),
    .test_mode        (test_mode),
    .usb_side_busy    (usb_side_busy),
    .sas_side_busy    (sas_side_busy),
    .dframe_take      (dframe_valid & dframe_ready),
    .dframe_take_slot (dframe_slot),
    .fr_take_rec      (fr_valid & fr_ready & fr_rec_valid),
    .fr_take_rec_id   (fr_rec),
    .dout_alloc_valid (dout_alloc_valid),
    .dout_alloc_slot  (dout_alloc_slot),
    .dout_alloc_take  (dout_alloc_take),
    .dout_wr_req      (dout_wr_req),
    .dout_wr_slot     (dout_wr_slot),
    .dout_wr_addr     (dout_wr_addr),
    .dout_wr_data     (dout_wr_data),
    .dout_purge_free  (dout_purge_free),
    .dout_purge_slot  (dout_purge_slot),
    .dout_rd_req      (dout_rd_req),
    .dout_rd_slot     (dout_rd_slot),
    .dout_rd_addr     (dout_rd_addr),
    .dout_rd_data     (dout_rd_data),
    .dout_sent_free   (dout_sent_free),
    .dout_sent_slot   (dout_sent_slot),
    .din_wr_req       (din_wr_req),
    .din_wr_slot      (din_wr_slot),
    .din_wr_addr      (din_wr_addr),
    .din_wr_data      (din_wr_data),
    .din_rd_req       (din_rd_req),
    .din_rd_slot      (din_rd_slot),
    .din_rd_addr      (din_rd_addr),
    .din_rd_data      (din_rd_data),
    .sense_wr_req     (sense_wr_req),
    .sense_wr_gnt     (sense_wr_gnt),
    .sense_wr_addr    (sense_wr_addr),
    .sense_wr_data    (sense_wr_data),
    .sense_rd_req     (sense_rd_req),
    .sense_rd_gnt     (sense_rd_gnt),
    .sense_rd_addr    (sense_rd_addr),
    .sense_rd_data    (sense_rd_data),
    .cdb_req          (cdb_req),
    .cdb_gnt          (cdb_gnt),
    .cdb_we           (cdb_we),
    .cdb_addr         (cdb_addr),
    .cdb_wdata        (cdb_wdata),
    .cdb_rdata        (cdb_rdata),
    .rec_sense_req    (rec_sense_req),
    .rec_sense_gnt    (rec_sense_gnt),
    .rec_sense_id     (rec_sense_id),
    .rec_cdb_req      (rec_cdb_req),
    .rec_cdb_gnt      (rec_cdb_gnt),
    .rec_cdb_id       (rec_cdb_id),
    .rec_free         (rec_free),
    .rec_free_id      (rec_free_id),
    .rec_drop         (rec_drop),
    .rec_drop_id      (rec_drop_id),
    .sense_bist_en    (sense_bist_en),
    .sense_bist_req   (sense_bist_req),
    .sense_bist_we    (sense_bist_we),
    .sense_bist_addr  (sense_bist_addr),
    .sense_bist_data  (sense_bist_data),
    .sense_bist_fail  (sense_bist_fail),
    .dout_bist_en     (dout_bist_en),
    .dout_bist_wr_req (dout_bist_wr_req),
    .dout_bist_rd_req (dout_bist_rd_req),
    .dout_bist_addr   (dout_bist_addr),
    .dout_bist_data   (dout_bist_data),
    .dout_bist_fail   (dout_bist_fail),
    .din_bist_en      (din_bist_en),
    .din_bist_wr_req  (din_bist_wr_req),
    .din_bist_rd_req  (din_bist_rd_req),
    .din_bist_addr    (din_bist_addr),
    .din_bist_data    (din_bist_data),
    .din_bist_fail    (din_bist_fail)
  );

  // Tag translation, slot table, lookup pipeline and ready scheduling
  tag_xlate #(
    .SLOTS (SLOTS)
  ) u_tag_xlate (
    .clk              (core_clk),
    .rst_n            (core_cmd_rst_n),
    .test_mode        (test_mode),
    .usb_side_busy    (usb_side_busy),
    .sas_side_busy    (sas_side_busy),
    .sas_start        (sas_start),
    .iu_valid         (iu_valid),
    .iu_ready         (iu_ready),
    .iu_tmf           (iu_tmf),
    .iu_tag           (iu_tag),
    .iu_lun_ok        (iu_lun_ok),
    .iu_target        (iu_target),
    .iu_addcdb_ok     (iu_addcdb_ok),
    .iu_attr          (iu_attr),
    .iu_cdb           (iu_cdb),
    .iu_function      (iu_function),
    .iu_managed_tag   (iu_managed_tag),
    .fr_valid         (fr_valid),
    .fr_ready         (fr_ready),
    .fr_kind          (fr_kind),
    .fr_target        (fr_target),
    .fr_tag           (fr_tag),
    .fr_ok            (fr_ok),
    .fr_offset        (fr_offset),
    .fr_length        (fr_length),
    .fr_dslot_valid   (fr_dslot_valid),
    .fr_dslot         (fr_dslot),
    .fr_status        (fr_status),
    .fr_datapres      (fr_datapres),
    .fr_code          (fr_code),
    .fr_sense_len     (fr_sense_len),
    .fr_rec_valid     (fr_rec_valid),
    .fr_rec           (fr_rec),
    .cf_valid         (cf_valid),
    .cf_ready         (cf_ready),
    .cf_kind          (cf_kind),
    .cf_target        (cf_target),
    .cf_tag           (cf_tag),
    .cf_attr          (cf_attr),
    .cf_cdb           (cf_cdb),
    .cf_function      (cf_function),
    .cf_managed_tag   (cf_managed_tag),
    .rec_cdb_req      (rec_cdb_req),
    .rec_cdb_gnt      (rec_cdb_gnt),
    .rec_cdb_id       (rec_cdb_id),
    .rec_free         (rec_free),
    .rec_free_id      (rec_free_id),
    .cdb_req          (cdb_req),
    .cdb_gnt          (cdb_gnt),
    .cdb_we           (cdb_we),
    .cdb_addr         (cdb_addr),
    .cdb_wdata        (cdb_wdata),
    .cdb_rdata        (cdb_rdata),
    .wr_bound         (wr_bound),
    .wr_slot          (wr_slot),
    .wr_target        (wr_target),
    .wr_sas_tag       (wr_sas_tag),
    .wr_offset        (wr_offset),
    .wr_window        (wr_window),
    .wr_take          (wr_take),
    .wr_take_words    (wr_take_words),
    .wr_end_req       (wr_end_req),
    .wr_end_done      (wr_end_done),
    .ui_valid         (ui_valid),
    .ui_ready         (ui_ready),
    .ui_kind          (ui_kind),
    .ui_tag           (ui_tag),
    .ui_status        (ui_status),
    .ui_code          (ui_code),
    .ui_sense_rec     (ui_sense_rec),
    .ui_sense_len     (ui_sense_len),
    .ui_slot          (ui_slot),
    .ui_done          (ui_done),
    .ui_done_kind     (ui_done_kind),
    .ui_done_slot     (ui_done_slot),
    .stat_idle        (stat_idle),
    .wready_first     (wready_first),
    .dcmd_valid       (dcmd_valid),
    .dcmd_ready       (dcmd_ready),
    .dcmd_close       (dcmd_close),
    .dcmd_slot        (dcmd_slot),
    .dcmd_words       (dcmd_words),
    .dcmd_stop        (dcmd_stop),
    .dcmd_done        (dcmd_done),
    .dslot_req        (dslot_req),
    .dslot_target     (dslot_target),
    .dslot_valid      (dslot_valid),
    .dslot_slot       (dslot_slot),
    .din_cand_valid   (din_cand_valid),
    .din_cand_tag     (din_cand_tag),
    .gc_valid         (gc_valid),
    .gc_ready         (gc_ready),
    .gc_target        (gc_target),
    .nexus_bist_en    (nexus_bist_en),
    .nexus_bist_req   (nexus_bist_req),
    .nexus_bist_we    (nexus_bist_we),
    .nexus_bist_addr  (nexus_bist_addr),
    .nexus_bist_data  (nexus_bist_data),
    .nexus_bist_fail  (nexus_bist_fail),
    .offset_bist_en   (offset_bist_en),
    .offset_bist_req  (offset_bist_req),
    .offset_bist_we   (offset_bist_we),
    .offset_bist_addr (offset_bist_addr),
    .offset_bist_data (offset_bist_data),
    .offset_bist_fail (offset_bist_fail),
    .ev_cmd           (ev_cmd),
    .ev_tsf           (ev_tsf),
    .ev_discard       (ev_discard[2]),
    .wready_latency   (wready_latency),
    .recovery         (recovery),
    .dout_bound       (dout_bound),
    .din_bound        (din_bound),
    .slots_used       (slots_used)
  );

endmodule
