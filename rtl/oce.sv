// Argentino-OCE, octree map and five-nearest-neighbour engine
module oce #(
    parameter int WALKERS = 4
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,

    input  logic         query_valid,
    output logic         query_ready,
    input  logic [71:0]  query_data,

    input  logic         insert_valid,
    output logic         insert_ready,
    input  logic [63:0]  insert_data,

    output logic         result_valid,
    input  logic         result_ready,
    output logic [127:0] result_data,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

  // resets
  logic core_reset_synced;
  logic fabric_reset_synced;
  logic core_reset;
  logic fabric_reset;

  // configuration and status
  logic [15:0] radius;
  logic [59:0] origin;
  logic        clear_request;
  logic        clear_done;
  logic        clearing;
  logic        insert_busy;
  logic        query_busy;
  logic [6:0]  queue_level;
  logic [7:0]  free_nodes;
  logic [7:0]  free_leaves;
  logic        count_query;
  logic        count_point;
  logic        count_drop_window;
  logic        count_drop_full;
  logic        count_drop_space;
  logic        count_drop_op;
  logic        count_outside;
  logic [31:0] radius_square;
  logic [31:0] radius_bound;

  // register crossing
  logic        register_request;
  logic [4:0]  register_address;
  logic        register_write;
  logic [31:0] register_write_data;
  logic        register_acknowledge;
  logic [31:0] register_read_data;
  logic        register_error;
  logic        core_in_reset;

  // ingress
  logic               ports_open;
  logic [WALKERS-1:0] walker_free;
  logic [WALKERS-1:0] dispatch_valid;
  logic [71:0]        dispatch_query;
  logic               outside_valid;
  logic               outside_ready;
  logic [11:0]        outside_tag;
  logic               result_last_taken;
  logic               insert_record_valid;
  logic               insert_record_ready;
  logic [53:0]        insert_record;
  logic               insert_pending;

  // insert unit to crossbar
  logic        insert_request_valid;
  logic        insert_request_ready;
  logic [1:0]  insert_request_bank;
  logic        insert_request_leaf;
  logic        insert_request_write;
  logic [7:0]  insert_request_address;
  logic [63:0] insert_request_node;
  logic [2:0]  insert_request_slot;
  logic [29:0] insert_request_point;
  logic        insert_request_link;
  logic        insert_read_valid;
  logic [63:0] insert_read_data;
  logic        insert_write_done;
  logic [1:0]  lock_valid;
  logic [3:0]  lock_bank;
  logic [1:0]  lock_leaf;
  logic [15:0] lock_address;
  logic [63:0] root_word;

  // walkers
  logic [WALKERS-1:0]         walker_request_valid;
  logic [WALKERS-1:0]         walker_request_scan;
  logic [WALKERS-1:0][1:0]    walker_request_bank;
  logic [WALKERS-1:0][7:0]    walker_request_address;
  logic [WALKERS-1:0][62:0]   walker_request_offset;
  logic [WALKERS-1:0][31:0]   walker_request_bound;
  logic [WALKERS-1:0]         walker_request_context;
  logic [WALKERS-1:0]         walker_request_grant;
  logic [WALKERS-1:0][63:0]   walker_node_word;
  logic [WALKERS-1:0]         walker_beat_valid;
  logic [WALKERS-1:0]         walker_beat_context;
  logic [WALKERS-1:0]         walker_beat_score;
  logic [WALKERS-1:0]         walker_beat_end;
  logic [WALKERS-1:0][31:0]   walker_beat_distance;
  logic [WALKERS-1:0][29:0]   walker_beat_point;
  logic [WALKERS-1:0]         result_beat_valid;
  logic [WALKERS-1:0]         result_beat_ready;
  logic [WALKERS*110-1:0]     result_beat;

  // banks
  logic [3:0]       bank_node_enable;
  logic [3:0]       bank_node_write;
  logic [3:0][7:0]  bank_node_address;
  logic [3:0][63:0] bank_node_read_data;
  logic [3:0]       bank_leaf_enable;
  logic [3:0]       bank_leaf_scan;
  logic [3:0]       bank_leaf_write;
  logic [3:0]       bank_leaf_append;
  logic [3:0][7:0]  bank_leaf_address;
  logic [3:0][62:0] bank_scan_offset;
  logic [3:0][31:0] bank_scan_bound;
  logic [3:0][2:0]  bank_scan_walker;
  logic [3:0]       bank_scan_context;
  logic [3:0][63:0] bank_leaf_read_data;
  logic [3:0]       bank_leaf_idle;
  logic [3:0]       bank_word_ready;
  logic [3:0]       bank_append_done;
  logic [3:0][63:0] bank_return_data;
  logic [3:0]       bank_beat_valid;
  logic [3:0][2:0]  bank_beat_walker;
  logic [3:0]       bank_beat_context;
  logic [3:0]       bank_beat_score;
  logic [3:0]       bank_beat_end;
  logic [3:0]       bank_beat_taken;

  // Reset synchronizers. In test mode the internal resets follow the pins, so
  // the tester controls them directly.
  oce_sync #(
      .WIDTH(1)
  ) u_core_reset_sync (
      .clock (core_clk),
      .data  (core_rst_n),
      .synced(core_reset_synced)
  );

  oce_sync #(
      .WIDTH(1)
  ) u_fabric_reset_sync (
      .clock (fabric_clk),
      .data  (fabric_rst_n),
      .synced(fabric_reset_synced)
  );

  assign core_reset = test_mode ? ~core_rst_n : ~core_reset_synced;
  assign fabric_reset = test_mode ? ~fabric_rst_n : ~fabric_reset_synced;

  // Empty-list bound R*R+1, two cycles behind RADIUS. A register write takes
  // far longer than that to be answered, so no query after the answer sees
  // the old value.
  always_ff @(posedge core_clk) begin
    radius_square <= radius * radius;
    radius_bound <= radius_square + 32'd1;
  end

  // AHB-Lite slave and registers
  oce_ahb u_ahb (
      .clock        (fabric_clk),
      .reset        (fabric_reset),
      .core_rst_n   (core_rst_n),
      .ahb_hsel     (ahb_hsel),
      .ahb_haddr    (ahb_haddr),
      .ahb_htrans   (ahb_htrans),
      .ahb_hwrite   (ahb_hwrite),
      .ahb_hsize    (ahb_hsize),
      .ahb_hwdata   (ahb_hwdata),
      .ahb_hready   (ahb_hready),
      .ahb_hrdata   (ahb_hrdata),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp    (ahb_hresp),
      .request      (register_request),
      .address      (register_address),
      .write        (register_write),
      .write_data   (register_write_data),
      .acknowledge  (register_acknowledge),
      .read_data    (register_read_data),
      .error        (register_error),
      .core_in_reset(core_in_reset)
  );

  oce_regs #(
      .WALKERS(WALKERS)
  ) u_regs (
      .clock            (core_clk),
      .reset            (core_reset),
      .test_mode        (test_mode),
      .request          (register_request),
      .address          (register_address),
      .write            (register_write),
      .write_data       (register_write_data),
      .acknowledge      (register_acknowledge),
      .read_data        (register_read_data),
      .error            (register_error),
      .core_in_reset    (core_in_reset),
      .radius           (radius),
      .origin           (origin),
      .clear_request    (clear_request),
      .clearing         (clearing),
      .clear_done       (clear_done),
      .insert_busy      (insert_busy),
      .query_busy       (query_busy),
      .queue_level      (queue_level),
      .free_nodes       (free_nodes),
      .free_leaves      (free_leaves),
      .count_query      (count_query),
      .count_result     (result_last_taken),
      .count_point      (count_point),
      .count_drop_window(count_drop_window),
      .count_drop_full  (count_drop_full),
      .count_drop_space (count_drop_space),
      .count_drop_op    (count_drop_op),
      .count_outside    (count_outside)
  );

  // ingress
  oce_ingress #(
      .WALKERS(WALKERS)
  ) u_ingress (
      .clock              (core_clk),
      .reset              (core_reset),
      .test_mode          (test_mode),
      .query_valid        (query_valid),
      .query_ready        (query_ready),
      .query_data         (query_data),
      .insert_valid       (insert_valid),
      .insert_ready       (insert_ready),
      .insert_data        (insert_data),
      .origin             (origin),
      .radius             (radius),
      .ports_open         (ports_open),
      .walker_free        (walker_free),
      .dispatch_valid     (dispatch_valid),
      .dispatch_query     (dispatch_query),
      .outside_valid      (outside_valid),
      .outside_ready      (outside_ready),
      .outside_tag        (outside_tag),
      .result_last_taken  (result_last_taken),
      .insert_record_valid(insert_record_valid),
      .insert_record_ready(insert_record_ready),
      .insert_record      (insert_record),
      .insert_pending     (insert_pending),
      .query_busy         (query_busy),
      .count_query        (count_query),
      .count_outside      (count_outside),
      .count_drop_window  (count_drop_window),
      .count_drop_op      (count_drop_op)
  );

  // result stream
  oce_result #(
      .WALKERS(WALKERS)
  ) u_result (
      .clock            (core_clk),
      .reset            (core_reset),
      .test_mode        (test_mode),
      .result_beat_valid(result_beat_valid),
      .result_beat_ready(result_beat_ready),
      .result_beat      (result_beat),
      .outside_valid    (outside_valid),
      .outside_ready    (outside_ready),
      .outside_tag      (outside_tag),
      .origin           (origin),
      .result_valid     (result_valid),
      .result_ready     (result_ready),
      .result_data      (result_data),
      .result_last_taken(result_last_taken)
  );

  // insert unit
  oce_insert u_insert (
      .clock                 (core_clk),
      .reset                 (core_reset),
      .test_mode             (test_mode),
      .insert_record_valid   (insert_record_valid),
      .insert_record_ready   (insert_record_ready),
      .insert_record         (insert_record),
      .insert_pending        (insert_pending),
      .ports_open            (ports_open),
      .insert_request_valid  (insert_request_valid),
      .insert_request_ready  (insert_request_ready),
      .insert_request_bank   (insert_request_bank),
      .insert_request_leaf   (insert_request_leaf),
      .insert_request_write  (insert_request_write),
      .insert_request_address(insert_request_address),
      .insert_request_node   (insert_request_node),
      .insert_request_slot   (insert_request_slot),
      .insert_request_point  (insert_request_point),
      .insert_request_link   (insert_request_link),
      .insert_read_valid     (insert_read_valid),
      .insert_read_data      (insert_read_data),
      .insert_write_done     (insert_write_done),
      .lock_valid            (lock_valid),
      .lock_bank             (lock_bank),
      .lock_leaf             (lock_leaf),
      .lock_address          (lock_address),
      .root_word             (root_word),
      .clear_request         (clear_request),
      .clear_done            (clear_done),
      .clearing              (clearing),
      .insert_busy           (insert_busy),
      .query_busy            (query_busy),
      .queue_level           (queue_level),
      .free_nodes            (free_nodes),
      .free_leaves           (free_leaves),
      .count_point           (count_point),
      .count_drop_full       (count_drop_full),
      .count_drop_space      (count_drop_space)
  );

  // walkers
  for (genvar walker = 0; walker < WALKERS; walker++) begin : u_walker
    oce_walker u_walker (
        .clock            (core_clk),
        .reset            (core_reset),
        .test_mode        (test_mode),
        .dispatch_valid   (dispatch_valid[walker]),
        .dispatch_query   (dispatch_query),
        .walker_free      (walker_free[walker]),
        .radius_bound     (radius_bound),
        .root_word        (root_word),
        .request_valid    (walker_request_valid[walker]),
        .request_scan     (walker_request_scan[walker]),
        .request_bank     (walker_request_bank[walker]),
        .request_address  (walker_request_address[walker]),
        .request_offset   (walker_request_offset[walker]),
        .request_bound    (walker_request_bound[walker]),
        .request_context  (walker_request_context[walker]),
        .request_grant    (walker_request_grant[walker]),
        .node_word        (walker_node_word[walker]),
        .beat_valid       (walker_beat_valid[walker]),
        .beat_context     (walker_beat_context[walker]),
        .beat_score       (walker_beat_score[walker]),
        .beat_end         (walker_beat_end[walker]),
        .beat_distance    (walker_beat_distance[walker]),
        .beat_point       (walker_beat_point[walker]),
        .result_beat_valid(result_beat_valid[walker]),
        .result_beat_ready(result_beat_ready[walker]),
        .result_beat      (result_beat[110*walker +: 110])
    );
  end

  // crossbar
  oce_xbar #(
      .WALKERS(WALKERS)
  ) u_xbar (
      .clock                 (core_clk),
      .reset                 (core_reset),
      .walker_request_valid  (walker_request_valid),
      .walker_request_scan   (walker_request_scan),
      .walker_request_bank   (walker_request_bank),
      .walker_request_address(walker_request_address),
      .walker_request_offset (walker_request_offset),
      .walker_request_bound  (walker_request_bound),
      .walker_request_context(walker_request_context),
      .walker_request_grant  (walker_request_grant),
      .walker_node_word      (walker_node_word),
      .walker_beat_valid     (walker_beat_valid),
      .walker_beat_context   (walker_beat_context),
      .walker_beat_score     (walker_beat_score),
      .walker_beat_end       (walker_beat_end),
      .walker_beat_distance  (walker_beat_distance),
      .walker_beat_point     (walker_beat_point),
      .insert_request_valid  (insert_request_valid),
      .insert_request_ready  (insert_request_ready),
      .insert_request_bank   (insert_request_bank),
      .insert_request_leaf   (insert_request_leaf),
      .insert_request_write  (insert_request_write),
      .insert_request_address(insert_request_address),
      .insert_request_slot   (insert_request_slot),
      .insert_request_link   (insert_request_link),
      .insert_read_valid     (insert_read_valid),
      .insert_read_data      (insert_read_data),
      .insert_write_done     (insert_write_done),
      .lock_valid            (lock_valid),
      .lock_bank             (lock_bank),
      .lock_leaf             (lock_leaf),
      .lock_address          (lock_address),
      .bank_node_enable      (bank_node_enable),
      .bank_node_write       (bank_node_write),
      .bank_node_address     (bank_node_address),
      .bank_node_read_data   (bank_node_read_data),
      .bank_leaf_enable      (bank_leaf_enable),
      .bank_leaf_scan        (bank_leaf_scan),
      .bank_leaf_write       (bank_leaf_write),
      .bank_leaf_append      (bank_leaf_append),
      .bank_leaf_address     (bank_leaf_address),
      .bank_scan_offset      (bank_scan_offset),
      .bank_scan_bound       (bank_scan_bound),
      .bank_scan_walker      (bank_scan_walker),
      .bank_scan_context     (bank_scan_context),
      .bank_leaf_read_data   (bank_leaf_read_data),
      .bank_leaf_idle        (bank_leaf_idle),
      .bank_word_ready       (bank_word_ready),
      .bank_append_done      (bank_append_done),
      .bank_return_data      (bank_return_data),
      .bank_beat_valid       (bank_beat_valid),
      .bank_beat_walker      (bank_beat_walker),
      .bank_beat_context     (bank_beat_context),
      .bank_beat_score       (bank_beat_score),
      .bank_beat_end         (bank_beat_end),
      .bank_beat_taken       (bank_beat_taken)
  );

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : u_bank
    oce_bank u_bank (
        .clock          (core_clk),
        .reset          (core_reset),
        .test_mode      (test_mode),
        .node_enable    (bank_node_enable[bank]),
        .node_write     (bank_node_write[bank]),
        .node_address   (bank_node_address[bank]),
        .node_write_data(insert_request_node),
        .node_read_data (bank_node_read_data[bank]),
        .leaf_enable    (bank_leaf_enable[bank]),
        .leaf_scan      (bank_leaf_scan[bank]),
        .leaf_write     (bank_leaf_write[bank]),
        .leaf_append    (bank_leaf_append[bank]),
        .leaf_link      (insert_request_link),
        .leaf_address   (bank_leaf_address[bank]),
        .leaf_slot      (insert_request_slot),
        .leaf_point     (insert_request_point),
        .leaf_link_data (insert_request_node[7:0]),
        .scan_offset    (bank_scan_offset[bank]),
        .scan_bound     (bank_scan_bound[bank]),
        .scan_walker    (bank_scan_walker[bank]),
        .scan_context   (bank_scan_context[bank]),
        .leaf_read_data (bank_leaf_read_data[bank]),
        .leaf_idle      (bank_leaf_idle[bank]),
        .word_ready     (bank_word_ready[bank]),
        .append_done    (bank_append_done[bank]),
        .return_data    (bank_return_data[bank]),
        .beat_valid     (bank_beat_valid[bank]),
        .beat_walker    (bank_beat_walker[bank]),
        .beat_context   (bank_beat_context[bank]),
        .beat_score     (bank_beat_score[bank]),
        .beat_end       (bank_beat_end[bank]),
        .beat_taken     (bank_beat_taken[bank])
    );
  end

  // Scan chains are inserted in the layout.
  assign scan_out = 8'd0;

endmodule
