module cavally_egr #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [63:0]  lk_data,

  output logic         po_valid,
  input  logic         po_ready,
  output logic [255:0] po_data,
  output logic [3:0]   po_bag,
  output logic         po_last,

  input  logic         rr_valid,
  output logic         rr_ready,
  input  logic [255:0] rr_data,
  input  logic [4:0]   rr_tag,
  input  logic         rr_last,

  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [47:0]  rq_addr,
  output logic [4:0]   rq_tag,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                 core_reset_n;
  logic                 fabric_reset_n;
  logic                 core_running;
  logic                 core_in_reset;

  logic                 desc_req;
  logic                 desc_write;
  logic [4:0]           desc_table;
  logic [45:0]          desc_wdata;
  logic                 desc_wvalid;
  logic                 desc_done;
  logic [45:0]          desc_rdata;
  logic                 desc_rvalid;
  logic                 desc_clear_valid;
  logic [4:0]           desc_clear_table;

  logic                 lookup_valid;
  logic [4:0]           lookup_table;
  logic [31:0]          lookup_index;
  logic                 lookup_hit;
  logic [4:0]           lookup_slot;
  logic                 lookup_stall;
  logic [31:0]          slot_alloc;
  logic                 release_valid;
  logic [4:0]           release_slot;
  logic                 row_done_valid;
  logic [4:0]           row_done_slot;
  logic [31:0]          row_complete;

  logic [15:0]          bag_idle;
  logic [15:0]          bag_closed;
  logic                 queue_full;
  logic                 push_valid;
  logic [3:0]           push_bag;
  logic [4:0]           push_slot;
  logic                 push_first;
  logic                 push_last;
  logic                 push_error;

  logic                 pop_valid;
  logic [3:0]           pop_bag;
  logic [15:0]          head_valid;
  logic [15:0][4:0]     head_slot;
  logic [15:0]          head_first;
  logic [15:0]          head_last;
  logic [15:0]          head_error;
  logic [15:0]          pick_request;
  logic [15:0]          pick_grant;

  logic                 read_valid;
  logic [4:0]           read_slot;
  logic [2:0]           read_group;
  logic                 read_zero;
  logic                 start_ok;
  logic                 first_only;
  logic                 drain_waiting;
  logic                 grp_valid;
  logic [3:0]           grp_bag;
  logic [2:0]           grp_index;
  logic                 grp_first;
  logic                 grp_last;
  logic [16*LANES-1:0]  grp_data;

  logic                 oldest_valid;
  logic [3:0]           oldest_bag;
  logic                 handoff_valid;
  logic [3:0]           handoff_bag;
  logic                 room;
  logic                 reserve;
  logic                 sum_valid;
  logic [2:0]           sum_group;
  logic [3:0]           sum_bag;
  logic [32*LANES-1:0]  sum_data;
  logic                 bag_done_valid;
  logic [3:0]           bag_done_bag;

  logic                 ev_lookup;
  logic                 ev_fetch;
  logic                 ev_share;
  logic                 ev_bag_done;
  logic                 ev_err_reserved;
  logic                 ev_err_table;
  logic                 ev_err_range;
  logic                 ev_err_tag;
  logic                 ev_err_framing;

  logic                 bridge_start;
  logic [9:0]           bridge_address;
  logic                 bridge_write;
  logic [47:0]          bridge_wdata;
  logic                 bridge_busy;
  logic                 bridge_done;
  logic                 bridge_error;
  logic [31:0]          bridge_rdata;
  logic                 request_valid;
  logic [9:0]           request_address;
  logic                 request_write;
  logic [47:0]          request_wdata;
  logic                 response_valid;
  logic [31:0]          response_rdata;

  // resets
  egr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  egr_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  egr_sync u_core_state_sync (
    .clk      (fabric_clk),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  assign core_in_reset = ~core_running;

  // lookup path
  egr_intake u_intake (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lk_valid         (lk_valid),
    .lk_ready         (lk_ready),
    .lk_data          (lk_data),
    .rq_valid         (rq_valid),
    .rq_ready         (rq_ready),
    .rq_addr          (rq_addr),
    .rq_tag           (rq_tag),
    .desc_req         (desc_req),
    .desc_write       (desc_write),
    .desc_table       (desc_table),
    .desc_wdata       (desc_wdata),
    .desc_wvalid      (desc_wvalid),
    .desc_done        (desc_done),
    .desc_rdata       (desc_rdata),
    .desc_rvalid      (desc_rvalid),
    .desc_clear_valid (desc_clear_valid),
    .desc_clear_table (desc_clear_table),
    .lookup_valid     (lookup_valid),
    .lookup_table     (lookup_table),
    .lookup_index     (lookup_index),
    .lookup_hit       (lookup_hit),
    .lookup_slot      (lookup_slot),
    .lookup_stall     (lookup_stall),
    .bag_idle         (bag_idle),
    .bag_closed       (bag_closed),
    .queue_full       (queue_full),
    .push_valid       (push_valid),
    .push_bag         (push_bag),
    .push_slot        (push_slot),
    .push_first       (push_first),
    .push_last        (push_last),
    .push_error       (push_error),
    .ev_lookup        (ev_lookup),
    .ev_fetch         (ev_fetch),
    .ev_share         (ev_share),
    .ev_err_reserved  (ev_err_reserved),
    .ev_err_table     (ev_err_table),
    .ev_err_range     (ev_err_range)
  );

  egr_dup_filter u_dup_filter (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_table     (lookup_table),
    .lookup_index     (lookup_index),
    .lookup_hit       (lookup_hit),
    .lookup_slot      (lookup_slot),
    .lookup_stall     (lookup_stall),
    .slot_alloc       (slot_alloc),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .row_done_valid   (row_done_valid),
    .row_done_slot    (row_done_slot),
    .desc_clear_valid (desc_clear_valid),
    .desc_clear_table (desc_clear_table)
  );

  egr_bag_tracker u_bag_tracker (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .push_valid     (push_valid),
    .push_bag       (push_bag),
    .push_last      (push_last),
    .bag_idle       (bag_idle),
    .bag_closed     (bag_closed),
    .pick_request   (pick_request),
    .pick_grant     (pick_grant),
    .oldest_valid   (oldest_valid),
    .oldest_bag     (oldest_bag),
    .handoff_valid  (handoff_valid),
    .handoff_bag    (handoff_bag),
    .bag_done_valid (bag_done_valid),
    .bag_done_bag   (bag_done_bag),
    .ev_bag_done    (ev_bag_done)
  );

  egr_order_queue u_order_queue (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_bag   (push_bag),
    .push_slot  (push_slot),
    .push_first (push_first),
    .push_last  (push_last),
    .push_error (push_error),
    .queue_full (queue_full),
    .pop_valid  (pop_valid),
    .pop_bag    (pop_bag),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .head_first (head_first),
    .head_last  (head_last),
    .head_error (head_error)
  );

  // row path
  egr_row_buffer u_row_buffer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .rr_valid       (rr_valid),
    .rr_ready       (rr_ready),
    .rr_data        (rr_data),
    .rr_tag         (rr_tag),
    .rr_last        (rr_last),
    .slot_alloc     (slot_alloc),
    .row_complete   (row_complete),
    .row_done_valid (row_done_valid),
    .row_done_slot  (row_done_slot),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_group     (read_group),
    .read_zero      (read_zero),
    .grp_data       (grp_data),
    .ev_err_tag     (ev_err_tag),
    .ev_err_framing (ev_err_framing)
  );

  egr_reorder u_reorder (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_error    (head_error),
    .row_complete  (row_complete),
    .pop_valid     (pop_valid),
    .pop_bag       (pop_bag),
    .pick_request  (pick_request),
    .pick_grant    (pick_grant),
    .start_ok      (start_ok),
    .first_only    (first_only),
    .drain_waiting (drain_waiting),
    .grp_valid     (grp_valid),
    .grp_bag       (grp_bag),
    .grp_index     (grp_index),
    .grp_first     (grp_first),
    .grp_last      (grp_last),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_group    (read_group),
    .read_zero     (read_zero),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // reduction and output
  egr_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .grp_valid     (grp_valid),
    .grp_bag       (grp_bag),
    .grp_index     (grp_index),
    .grp_first     (grp_first),
    .grp_last      (grp_last),
    .grp_data      (grp_data),
    .start_ok      (start_ok),
    .first_only    (first_only),
    .drain_waiting (drain_waiting),
    .oldest_valid  (oldest_valid),
    .oldest_bag    (oldest_bag),
    .handoff_valid (handoff_valid),
    .handoff_bag   (handoff_bag),
    .room          (room),
    .reserve       (reserve),
    .sum_valid     (sum_valid),
    .sum_group     (sum_group),
    .sum_bag       (sum_bag),
    .sum_data      (sum_data)
  );

  egr_output u_output (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_group      (sum_group),
    .sum_bag        (sum_bag),
    .sum_data       (sum_data),
    .reserve        (reserve),
    .room           (room),
    .po_valid       (po_valid),
    .po_ready       (po_ready),
    .po_data        (po_data),
    .po_bag         (po_bag),
    .po_last        (po_last),
    .bag_done_valid (bag_done_valid),
    .bag_done_bag   (bag_done_bag)
  );

  // configuration
  egr_ahb_regs u_ahb_regs (
    .clk            (fabric_clk),
    .rst_n          (fabric_reset_n),
    .scan_en        (scan_en),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr[11:0]),
    .htrans_active  (ahb_htrans[1]),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .core_in_reset  (core_in_reset),
    .bridge_start   (bridge_start),
    .bridge_address (bridge_address),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_busy    (bridge_busy),
    .bridge_done    (bridge_done),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata)
  );

  egr_cdc_bridge u_cdc_bridge (
    .scan_en         (scan_en),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_reset_n),
    .core_in_reset   (core_in_reset),
    .start           (bridge_start),
    .start_address   (bridge_address),
    .start_write     (bridge_write),
    .start_wdata     (bridge_wdata),
    .busy            (bridge_busy),
    .done            (bridge_done),
    .done_error      (bridge_error),
    .done_rdata      (bridge_rdata),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata)
  );

  egr_core_regs u_core_regs (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .ev_lookup       (ev_lookup),
    .ev_fetch        (ev_fetch),
    .ev_share        (ev_share),
    .ev_bag_done     (ev_bag_done),
    .ev_err_reserved (ev_err_reserved),
    .ev_err_table    (ev_err_table),
    .ev_err_range    (ev_err_range),
    .ev_err_tag      (ev_err_tag),
    .ev_err_framing  (ev_err_framing),
    .desc_req        (desc_req),
    .desc_write      (desc_write),
    .desc_table      (desc_table),
    .desc_wdata      (desc_wdata),
    .desc_wvalid     (desc_wvalid),
    .desc_done       (desc_done),
    .desc_rdata      (desc_rdata),
    .desc_rvalid     (desc_rvalid)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
