// ============================================================================
// its.sv : ITS command processor, top level
// ============================================================================

module its #(
    parameter int TRACKER_ENTRIES = 96
) (
    // clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // MSI requests
    input  logic         msi_valid,
    output logic         msi_ready,
    input  logic [19:0]  msi_devid,
    input  logic [15:0]  msi_eventid,
    input  logic         msi_parity,

    // AXI4 manager, write address
    output logic         axi_awvalid,
    input  logic         axi_awready,
    output logic [3:0]   axi_awid,
    output logic [47:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,

    // AXI4 manager, write data
    output logic         axi_wvalid,
    input  logic         axi_wready,
    output logic [127:0] axi_wdata,
    output logic [15:0]  axi_wstrb,
    output logic         axi_wlast,

    // AXI4 manager, write response
    input  logic         axi_bvalid,
    output logic         axi_bready,
    input  logic [3:0]   axi_bid,
    input  logic [1:0]   axi_bresp,

    // AXI4 manager, read address
    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [3:0]   axi_arid,
    output logic [47:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,

    // AXI4 manager, read data
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [3:0]   axi_rid,
    input  logic [127:0] axi_rdata,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,

    // redistributor messages and acknowledgments
    output logic         redist_msg_valid,
    input  logic         redist_msg_ready,
    output logic [63:0]  redist_msg_data,
    input  logic         redist_ack_valid,
    output logic         redist_ack_ready,
    input  logic [15:0]  redist_ack_data,

    // APB4 register port
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [15:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    import its_pkg::*;

    localparam int TAG_W = TAG_BITS;

    // ---- resets --------------------------------------------------------------
    logic core_rst_n;
    logic apb_rst_n;
    logic por_rst_n;

    its_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (core_rst_n)
    );

    its_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .async_rst_n (presetn),
        .scan_mode   (scan_mode),
        .sync_rst_n  (apb_rst_n)
    );

    // presetn seen in the clk domain, used only for the power-on clear of the epoch
    its_reset_sync u_por_reset_sync (
        .clk         (clk),
        .async_rst_n (presetn),
        .scan_mode   (scan_mode),
        .sync_rst_n  (por_rst_n)
    );

    // ---- internal nets -------------------------------------------------------
    // register file to units
    logic                 cfg_enabled;
    logic [47:12]         cfg_cmd_base;
    logic [7:0]           cfg_cmd_size;
    logic [14:0]          cfg_cmd_write;
    logic                 cfg_cmd_base_written;
    logic [47:12]         cfg_dt_base;
    logic [14:0]          status_cmd_read;
    logic                 status_fetch_idle;
    logic                 status_exec_idle;

    // error reports: 0 MSI input, 1 pipeline, 2 walker, 3 executor
    logic [3:0]           err_valid;
    logic [3:0][3:0]      err_code;
    logic [3:0][19:0]     err_devid;
    logic [3:0][15:0]     err_eventid;
    logic [7:0]           err_opcode;

    // event counters
    logic                 count_received;
    logic                 count_translated;
    logic [2:0]           count_dropped;
    logic                 count_command;

    // MSI input to pipeline
    logic                 msi_req_valid;
    logic [19:0]          msi_req_devid;
    logic [15:0]          msi_req_eventid;
    logic                 msi_req_take;
    logic                 window_open;

    // pipeline to output port
    logic                 msg_push;
    logic [63:0]          msg_push_data;
    logic [1:0]           msg_level;

    // acknowledgment port to tracker
    logic                 ack_valid_q;
    logic [15:0]          ack_data_q;

    // pipeline and executor to tracker
    logic                 alloc_valid;
    logic [6:0]           alloc_target;
    logic [15:0]          alloc_intid;
    logic [TAG_W-1:0]     alloc_tag;
    logic                 tracker_full_q;
    logic [3:0]           epoch;

    // tracker search
    logic                 search_load;
    logic [6:0]           search_target;
    logic [15:0]          search_intid;
    logic                 search_match_intid;
    logic                 search_drained;
    logic                 search_drained_valid;

    // acknowledgment events to executor
    logic                 ack_event_valid;
    logic [TAG_W-1:0]     ack_event_tag;
    logic                 ack_event_pending;

    // executor to pipeline
    logic                 quiesce_request;
    logic                 pipe_empty;
    logic                 cache_op_valid;
    logic [2:0]           cache_op;
    logic [19:0]          cache_op_devid;
    logic [15:0]          cache_op_eventid;
    logic [7:0]           cache_op_icid;
    logic [6:0]           cache_op_target;
    logic                 cache_op_mapped;
    logic                 cache_op_done;
    logic                 coll_read_valid;
    logic                 coll_read_mapped;
    logic [6:0]           coll_read_target;
    logic                 exec_msg_valid;
    logic [1:0]           exec_msg_type;
    logic [6:0]           exec_msg_target;
    logic [6:0]           exec_msg_new_target;
    logic [15:0]          exec_msg_intid;
    logic                 exec_msg_accept;
    logic [TAG_W-1:0]     exec_msg_tag;

    // pipeline and walker
    logic                 walk_request;
    logic [19:0]          walk_devid;
    logic [15:0]          walk_eventid;
    logic                 walk_take;
    logic                 walk_end;
    logic [1:0]           walk_end_kind;
    logic                 fill_valid;
    logic [19:0]          fill_devid;
    logic [15:0]          fill_eventid;
    logic [47:8]          fill_itt_base;
    logic [4:0]           fill_itt_size;
    logic [15:0]          fill_intid;
    logic [7:0]           fill_icid;
    logic                 fill_done;

    // executor and walker
    logic                 walk_stale;
    logic                 table_op_valid;
    logic                 table_op_write;
    logic [47:3]          table_op_addr;
    logic [63:0]          table_op_wdata;
    logic                 table_op_done;
    logic                 table_op_error;
    logic [63:0]          table_op_rdata;
    logic                 walker_idle;

    // command fetch to executor
    logic                 cmd_valid;
    logic [255:0]         cmd_data;
    logic                 cmd_fetch_error;
    logic                 cmd_ready;
    logic                 cmd_done;

    // command fetch to AXI manager
    logic                 fetch_ar_valid;
    logic                 fetch_ar_ready;
    logic [47:4]          fetch_ar_addr;
    logic [7:0]           fetch_ar_len;
    logic                 fetch_r_valid;
    logic [127:0]         fetch_r_data;
    logic                 fetch_r_error;
    logic                 fetch_r_last;

    // walker to AXI manager
    logic                 walk_ar_valid;
    logic                 walk_ar_ready;
    logic [47:3]          walk_ar_addr;
    logic                 walk_r_valid;
    logic [63:0]          walk_r_data;
    logic                 walk_r_error;
    logic                 walk_aw_valid;
    logic                 walk_aw_ready;
    logic [47:3]          walk_aw_addr;
    logic [63:0]          walk_w_data;
    logic                 walk_b_valid;
    logic                 walk_b_error;

    // APB crossing
    logic                 xfer_request;
    logic                 xfer_write;
    logic [15:2]          xfer_addr;
    logic [31:0]          xfer_wdata;
    logic [3:0]           xfer_strobe;
    logic                 xfer_acknowledge;
    logic [31:0]          resp_rdata;
    logic                 resp_error;
    logic                 core_ready;

    // SRAM ports
    logic                 cmd_buf_ce;
    logic                 cmd_buf_we;
    logic [5:0]           cmd_buf_addr;
    logic [255:0]         cmd_buf_wdata;
    logic [255:0]         cmd_buf_rdata;
    logic [1:0]           dc_ce;
    logic [1:0]           dc_we;
    logic [7:0]           dc_addr;
    logic [63:0]          dc_wdata;
    logic [1:0][63:0]     dc_rdata;
    logic [3:0]           tc_ce;
    logic [3:0]           tc_we;
    logic [7:0]           tc_addr;
    logic [63:0]          tc_wdata;
    logic [3:0][63:0]     tc_rdata;
    logic                 coll_ce;
    logic                 coll_we;
    logic [7:0]           coll_addr;
    logic [31:0]          coll_wdata;
    logic [31:0]          coll_rdata;
    logic                 replay_ce;
    logic                 replay_we;
    logic [4:0]           replay_addr;
    logic [45:0]          replay_wdata;
    logic [45:0]          replay_rdata;

    // ---- MSI input -----------------------------------------------------------
    its_msi_in u_msi_in (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .window_open     (window_open),
        .msi_valid       (msi_valid),
        .msi_ready       (msi_ready),
        .msi_devid       (msi_devid),
        .msi_eventid     (msi_eventid),
        .msi_parity      (msi_parity),
        .req_valid       (msi_req_valid),
        .req_devid       (msi_req_devid),
        .req_eventid     (msi_req_eventid),
        .req_take        (msi_req_take),
        .count_received  (count_received),
        .err_valid       (err_valid[0]),
        .err_code        (err_code[0]),
        .err_devid       (err_devid[0]),
        .err_eventid     (err_eventid[0])
    );

    // ---- translation pipeline ------------------------------------------------
    its_xlate #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_xlate (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .req_valid           (msi_req_valid),
        .req_devid           (msi_req_devid),
        .req_eventid         (msi_req_eventid),
        .req_take            (msi_req_take),
        .msg_push            (msg_push),
        .msg_push_data       (msg_push_data),
        .msg_level           (msg_level),
        .epoch               (epoch),
        .alloc_valid         (alloc_valid),
        .alloc_target        (alloc_target),
        .alloc_intid         (alloc_intid),
        .alloc_tag           (alloc_tag),
        .tracker_full_q      (tracker_full_q),
        .quiesce_request     (quiesce_request),
        .pipe_empty          (pipe_empty),
        .cache_op_valid      (cache_op_valid),
        .cache_op            (cache_op),
        .cache_op_devid      (cache_op_devid),
        .cache_op_eventid    (cache_op_eventid),
        .cache_op_icid       (cache_op_icid),
        .cache_op_target     (cache_op_target),
        .cache_op_mapped     (cache_op_mapped),
        .cache_op_done       (cache_op_done),
        .coll_read_valid     (coll_read_valid),
        .coll_read_mapped    (coll_read_mapped),
        .coll_read_target    (coll_read_target),
        .exec_msg_valid      (exec_msg_valid),
        .exec_msg_type       (exec_msg_type),
        .exec_msg_target     (exec_msg_target),
        .exec_msg_new_target (exec_msg_new_target),
        .exec_msg_intid      (exec_msg_intid),
        .exec_msg_accept     (exec_msg_accept),
        .exec_msg_tag        (exec_msg_tag),
        .walk_request        (walk_request),
        .walk_devid          (walk_devid),
        .walk_eventid        (walk_eventid),
        .walk_take           (walk_take),
        .walk_end            (walk_end),
        .walk_end_kind       (walk_end_kind),
        .fill_valid          (fill_valid),
        .fill_devid          (fill_devid),
        .fill_eventid        (fill_eventid),
        .fill_itt_base       (fill_itt_base),
        .fill_itt_size       (fill_itt_size),
        .fill_intid          (fill_intid),
        .fill_icid           (fill_icid),
        .fill_done           (fill_done),
        .dc_ce               (dc_ce),
        .dc_we               (dc_we),
        .dc_addr             (dc_addr),
        .dc_wdata            (dc_wdata),
        .dc_rdata            (dc_rdata),
        .tc_ce               (tc_ce),
        .tc_we               (tc_we),
        .tc_addr             (tc_addr),
        .tc_wdata            (tc_wdata),
        .tc_rdata            (tc_rdata),
        .coll_ce             (coll_ce),
        .coll_we             (coll_we),
        .coll_addr           (coll_addr),
        .coll_wdata          (coll_wdata),
        .coll_rdata          (coll_rdata),
        .replay_ce           (replay_ce),
        .replay_we           (replay_we),
        .replay_addr         (replay_addr),
        .replay_wdata        (replay_wdata),
        .replay_rdata        (replay_rdata),
        .count_translated    (count_translated),
        .count_dropped       (count_dropped[1]),
        .err_valid           (err_valid[1]),
        .err_code            (err_code[1]),
        .err_devid           (err_devid[1]),
        .err_eventid         (err_eventid[1])
    );

    // ---- in-flight tracker ---------------------------------------------------
    its_tracker #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .por_rst_n            (por_rst_n),
        .scan_en              (scan_en),
        .window_open          (window_open),
        .epoch                (epoch),
        .alloc_valid          (alloc_valid),
        .alloc_target         (alloc_target),
        .alloc_intid          (alloc_intid),
        .alloc_tag            (alloc_tag),
        .tracker_full_q       (tracker_full_q),
        .ack_valid_q          (ack_valid_q),
        .ack_data_q           (ack_data_q),
        .ack_event_valid      (ack_event_valid),
        .ack_event_tag        (ack_event_tag),
        .ack_event_pending    (ack_event_pending),
        .pipe_empty           (pipe_empty),
        .search_load          (search_load),
        .search_target        (search_target),
        .search_intid         (search_intid),
        .search_match_intid   (search_match_intid),
        .search_drained       (search_drained),
        .search_drained_valid (search_drained_valid)
    );

    // ---- redistributor port --------------------------------------------------
    its_redist_port u_redist_port (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .window_open      (window_open),
        .msg_push         (msg_push),
        .msg_push_data    (msg_push_data),
        .msg_level        (msg_level),
        .redist_msg_valid (redist_msg_valid),
        .redist_msg_ready (redist_msg_ready),
        .redist_msg_data  (redist_msg_data),
        .redist_ack_valid (redist_ack_valid),
        .redist_ack_ready (redist_ack_ready),
        .redist_ack_data  (redist_ack_data),
        .ack_valid_q      (ack_valid_q),
        .ack_data_q       (ack_data_q)
    );

    // ---- command fetch -------------------------------------------------------
    its_cmd_fetch u_cmd_fetch (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .cfg_enabled       (cfg_enabled),
        .cfg_cmd_base      (cfg_cmd_base),
        .cfg_cmd_size      (cfg_cmd_size),
        .cfg_cmd_write     (cfg_cmd_write),
        .cfg_cmd_base_written (cfg_cmd_base_written),
        .status_cmd_read   (status_cmd_read),
        .status_fetch_idle (status_fetch_idle),
        .cmd_valid         (cmd_valid),
        .cmd_data          (cmd_data),
        .cmd_fetch_error   (cmd_fetch_error),
        .cmd_ready          (cmd_ready),
        .cmd_done          (cmd_done),
        .ar_valid          (fetch_ar_valid),
        .ar_ready          (fetch_ar_ready),
        .ar_addr           (fetch_ar_addr),
        .ar_len            (fetch_ar_len),
        .r_valid           (fetch_r_valid),
        .r_data            (fetch_r_data),
        .r_error           (fetch_r_error),
        .r_last            (fetch_r_last),
        .buf_ce            (cmd_buf_ce),
        .buf_we            (cmd_buf_we),
        .buf_addr          (cmd_buf_addr),
        .buf_wdata         (cmd_buf_wdata),
        .buf_rdata         (cmd_buf_rdata)
    );

    // ---- command executor ----------------------------------------------------
    its_cmd_exec #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_cmd_exec (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .cfg_enabled          (cfg_enabled),
        .cfg_dt_base          (cfg_dt_base),
        .cmd_valid            (cmd_valid),
        .cmd_data             (cmd_data),
        .cmd_fetch_error      (cmd_fetch_error),
        .cmd_ready             (cmd_ready),
        .cmd_done             (cmd_done),
        .quiesce_request      (quiesce_request),
        .pipe_empty           (pipe_empty),
        .cache_op_valid       (cache_op_valid),
        .cache_op             (cache_op),
        .cache_op_devid       (cache_op_devid),
        .cache_op_eventid     (cache_op_eventid),
        .cache_op_icid        (cache_op_icid),
        .cache_op_target      (cache_op_target),
        .cache_op_mapped      (cache_op_mapped),
        .cache_op_done        (cache_op_done),
        .coll_read_valid      (coll_read_valid),
        .coll_read_mapped     (coll_read_mapped),
        .coll_read_target     (coll_read_target),
        .exec_msg_valid       (exec_msg_valid),
        .exec_msg_type        (exec_msg_type),
        .exec_msg_target      (exec_msg_target),
        .exec_msg_new_target  (exec_msg_new_target),
        .exec_msg_intid       (exec_msg_intid),
        .exec_msg_accept      (exec_msg_accept),
        .exec_msg_tag         (exec_msg_tag),
        .search_load          (search_load),
        .search_target        (search_target),
        .search_intid         (search_intid),
        .search_match_intid   (search_match_intid),
        .search_drained       (search_drained),
        .search_drained_valid (search_drained_valid),
        .ack_event_valid      (ack_event_valid),
        .ack_event_tag        (ack_event_tag),
        .ack_event_pending    (ack_event_pending),
        .walk_stale           (walk_stale),
        .walker_idle          (walker_idle),
        .table_op_valid       (table_op_valid),
        .table_op_write       (table_op_write),
        .table_op_addr        (table_op_addr),
        .table_op_wdata       (table_op_wdata),
        .table_op_done        (table_op_done),
        .table_op_error       (table_op_error),
        .table_op_rdata       (table_op_rdata),
        .status_exec_idle     (status_exec_idle),
        .count_command        (count_command),
        .err_valid            (err_valid[3]),
        .err_code             (err_code[3]),
        .err_devid            (err_devid[3]),
        .err_eventid          (err_eventid[3]),
        .err_opcode           (err_opcode)
    );

    // ---- table walker --------------------------------------------------------
    its_table_walk u_table_walk (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cfg_dt_base     (cfg_dt_base),
        .walk_request    (walk_request),
        .walk_devid      (walk_devid),
        .walk_eventid    (walk_eventid),
        .walk_take       (walk_take),
        .walk_end        (walk_end),
        .walk_end_kind   (walk_end_kind),
        .fill_valid      (fill_valid),
        .fill_devid      (fill_devid),
        .fill_eventid    (fill_eventid),
        .fill_itt_base   (fill_itt_base),
        .fill_itt_size   (fill_itt_size),
        .fill_intid      (fill_intid),
        .fill_icid       (fill_icid),
        .fill_done       (fill_done),
        .walk_stale      (walk_stale),
        .walker_idle     (walker_idle),
        .table_op_valid  (table_op_valid),
        .table_op_write  (table_op_write),
        .table_op_addr   (table_op_addr),
        .table_op_wdata  (table_op_wdata),
        .table_op_done   (table_op_done),
        .table_op_error  (table_op_error),
        .table_op_rdata  (table_op_rdata),
        .ar_valid        (walk_ar_valid),
        .ar_ready        (walk_ar_ready),
        .ar_addr         (walk_ar_addr),
        .r_valid         (walk_r_valid),
        .r_data          (walk_r_data),
        .r_error         (walk_r_error),
        .aw_valid        (walk_aw_valid),
        .aw_ready        (walk_aw_ready),
        .aw_addr         (walk_aw_addr),
        .w_data          (walk_w_data),
        .b_valid         (walk_b_valid),
        .b_error         (walk_b_error),
        .count_dropped   (count_dropped[2]),
        .err_valid       (err_valid[2]),
        .err_code        (err_code[2]),
        .err_devid       (err_devid[2]),
        .err_eventid     (err_eventid[2])
    );

    // ---- AXI manager ---------------------------------------------------------
    its_axi_mgr u_axi_mgr (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .fetch_ar_valid  (fetch_ar_valid),
        .fetch_ar_ready  (fetch_ar_ready),
        .fetch_ar_addr   (fetch_ar_addr),
        .fetch_ar_len    (fetch_ar_len),
        .fetch_r_valid   (fetch_r_valid),
        .fetch_r_data    (fetch_r_data),
        .fetch_r_error   (fetch_r_error),
        .fetch_r_last    (fetch_r_last),
        .walk_ar_valid   (walk_ar_valid),
        .walk_ar_ready   (walk_ar_ready),
        .walk_ar_addr    (walk_ar_addr),
        .walk_r_valid    (walk_r_valid),
        .walk_r_data     (walk_r_data),
        .walk_r_error    (walk_r_error),
        .walk_aw_valid   (walk_aw_valid),
        .walk_aw_ready   (walk_aw_ready),
        .walk_aw_addr    (walk_aw_addr),
        .walk_w_data     (walk_w_data),
        .walk_b_valid    (walk_b_valid),
        .walk_b_error    (walk_b_error),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awid        (axi_awid),
        .axi_awaddr      (axi_awaddr),
        .axi_awlen       (axi_awlen),
        .axi_awsize      (axi_awsize),
        .axi_awburst     (axi_awburst),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_wlast       (axi_wlast),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bid         (axi_bid),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_arid        (axi_arid),
        .axi_araddr      (axi_araddr),
        .axi_arlen       (axi_arlen),
        .axi_arsize      (axi_arsize),
        .axi_arburst     (axi_arburst),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rid         (axi_rid),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rlast       (axi_rlast)
    );

    // ---- APB interface, pclk domain ------------------------------------------
    its_apb_if u_apb_if (
        .pclk             (pclk),
        .rst_n            (apb_rst_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_pstrb        (apb_pstrb),
        .apb_pprot        (apb_pprot),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .core_ready       (core_ready),
        .xfer_request     (xfer_request),
        .xfer_write       (xfer_write),
        .xfer_addr        (xfer_addr),
        .xfer_wdata       (xfer_wdata),
        .xfer_strobe      (xfer_strobe),
        .xfer_acknowledge (xfer_acknowledge),
        .resp_rdata       (resp_rdata),
        .resp_error       (resp_error)
    );

    // ---- register file, clk domain -------------------------------------------
    its_regs #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_regs (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .xfer_request         (xfer_request),
        .xfer_write           (xfer_write),
        .xfer_addr            (xfer_addr),
        .xfer_wdata           (xfer_wdata),
        .xfer_strobe          (xfer_strobe),
        .xfer_acknowledge     (xfer_acknowledge),
        .resp_rdata           (resp_rdata),
        .resp_error           (resp_error),
        .core_ready           (core_ready),
        .cfg_enabled          (cfg_enabled),
        .cfg_cmd_base         (cfg_cmd_base),
        .cfg_cmd_size         (cfg_cmd_size),
        .cfg_cmd_write        (cfg_cmd_write),
        .cfg_cmd_base_written (cfg_cmd_base_written),
        .cfg_dt_base          (cfg_dt_base),
        .status_cmd_read      (status_cmd_read),
        .status_fetch_idle    (status_fetch_idle),
        .status_exec_idle     (status_exec_idle),
        .err_valid            (err_valid),
        .err_code             (err_code),
        .err_devid            (err_devid),
        .err_eventid          (err_eventid),
        .err_opcode           (err_opcode),
        .count_received       (count_received),
        .count_translated     (count_translated),
        .count_dropped        (count_dropped),
        .count_command        (count_command)
    );

    // ---- memories ------------------------------------------------------------
    its_sram_64x256 u_cmd_buf (
        .clk   (clk),
        .ce    (cmd_buf_ce),
        .we    (cmd_buf_we),
        .addr  (cmd_buf_addr),
        .wdata (cmd_buf_wdata),
        .rdata (cmd_buf_rdata)
    );

    its_sram_256x64 u_dc_way0 (
        .clk   (clk),
        .ce    (dc_ce[0]),
        .we    (dc_we[0]),
        .addr  (dc_addr),
        .wdata (dc_wdata),
        .rdata (dc_rdata[0])
    );

    its_sram_256x64 u_dc_way1 (
        .clk   (clk),
        .ce    (dc_ce[1]),
        .we    (dc_we[1]),
        .addr  (dc_addr),
        .wdata (dc_wdata),
        .rdata (dc_rdata[1])
    );

    its_sram_256x64 u_tc_way0 (
        .clk   (clk),
        .ce    (tc_ce[0]),
        .we    (tc_we[0]),
        .addr  (tc_addr),
        .wdata (tc_wdata),
        .rdata (tc_rdata[0])
    );

    its_sram_256x64 u_tc_way1 (
        .clk   (clk),
        .ce    (tc_ce[1]),
        .we    (tc_we[1]),
        .addr  (tc_addr),
        .wdata (tc_wdata),
        .rdata (tc_rdata[1])
    );

    its_sram_256x64 u_tc_way2 (
        .clk   (clk),
        .ce    (tc_ce[2]),
        .we    (tc_we[2]),
        .addr  (tc_addr),
        .wdata (tc_wdata),
        .rdata (tc_rdata[2])
    );

    its_sram_256x64 u_tc_way3 (
        .clk   (clk),
        .ce    (tc_ce[3]),
        .we    (tc_we[3]),
        .addr  (tc_addr),
        .wdata (tc_wdata),
        .rdata (tc_rdata[3])
    );

    its_sram_256x32 u_coll_table (
        .clk   (clk),
        .ce    (coll_ce),
        .we    (coll_we),
        .addr  (coll_addr),
        .wdata (coll_wdata),
        .rdata (coll_rdata)
    );

    its_sram_32x46 u_replay_buf (
        .clk   (clk),
        .ce    (replay_ce),
        .we    (replay_we),
        .addr  (replay_addr),
        .wdata (replay_wdata),
        .rdata (replay_rdata)
    );

    // ---- drop count from the MSI input -----------------------------------------
    assign count_dropped[0] = err_valid[0];

    // ---- scan ----------------------------------------------------------------
    // The chains are stitched in the layout; the outputs are rewired there.
    assign scan_out = '0;

endmodule
