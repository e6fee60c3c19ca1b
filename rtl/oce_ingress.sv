// Query and insert ports. Each accepted word is registered at the port, has the active
// origin subtracted and is tested against the window in the next cycle. Queries then wait
// in a small queue for a free walker (or the result unit when they lie outside), and
// inserts that pass the op and window checks go on to the insert unit. The ready signals
// are flops, so each port counts its slots one cycle ahead.
module oce_ingress #(
  parameter int WALKERS = 6
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               test_mode,

  input  logic               query_valid,
  output logic               query_ready,
  input  logic [71:0]        query_data,

  input  logic               insert_valid,
  output logic               insert_ready,
  input  logic [63:0]        insert_data,

  input  logic [59:0]        origin,
  input  logic [15:0]        radius,
  input  logic               ports_open,

  input  logic [WALKERS-1:0] walker_free,
  output logic [WALKERS-1:0] dispatch_valid,
  output logic [71:0]        dispatch_query,

  output logic               outside_valid,
  input  logic               outside_ready,
  output logic [11:0]        outside_tag,
  input  logic               result_last_taken,

  output logic               insert_record_valid,
  input  logic               insert_record_ready,
  output logic [53:0]        insert_record,
  output logic               insert_pending,

  output logic               query_busy,
  output logic               count_query,
  output logic               count_outside,
  output logic               count_drop_window,
  output logic               count_drop_op
);

  localparam int QUERY_SLOTS = 4;
  localparam int INSERT_SLOTS = 3;

  // Query port register

  logic        query_taken;
  logic        port_query_valid;
  logic [71:0] port_query;
  logic        port_query_clock;

  assign query_taken = query_valid & query_ready;

  oce_clock_gate u_query_port_gate (
    .clock       (clock),
    .enable      (query_taken),
    .reset       (reset),
    .test_mode   (test_mode),
    .gated_clock (port_query_clock)
  );

  always_ff @(posedge port_query_clock) begin
    port_query <= query_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      port_query_valid <= 1'b0;
    end else begin
      port_query_valid <= query_taken;
    end
  end

  // Query window offsets and outside test

  logic signed [20:0] query_offset [3];
  logic               query_below [3];
  logic               query_above [3];
  logic               query_outside;

  for (genvar axis = 0; axis < 3; axis++) begin : g_query_axis
    assign query_offset[axis] = $signed({1'b0, port_query[20*axis +: 20]})
                              - $signed({1'b0, origin[20*axis +: 20]});
    assign query_below[axis] = 22'(query_offset[axis]) + $signed({6'd0, radius}) < 22'sd0;
    assign query_above[axis] = 22'(query_offset[axis]) - $signed({6'd0, radius}) > 22'sd262143;
  end

  assign query_outside = query_below[0] | query_below[1] | query_below[2]
                       | query_above[0] | query_above[1] | query_above[2];

  // Query dispatch queue

  logic [72:0] query_entry [QUERY_SLOTS];
  logic [1:0]  query_write_pointer;
  logic [1:0]  query_read_pointer;
  logic [2:0]  query_queued;
  logic [72:0] query_head;
  logic        query_head_valid;
  logic        query_head_outside;
  logic        query_pop;

  for (genvar slot = 0; slot < QUERY_SLOTS; slot++) begin : g_query_slot
    logic        entry_clock;
    logic [72:0] value;

    oce_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (port_query_valid && query_write_pointer == 2'(slot)),
      .reset       (reset),
      .test_mode   (test_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {query_outside, port_query[71:60], query_offset[2][19:0],
                query_offset[1][19:0], query_offset[0][19:0]};
    end

    assign query_entry[slot] = value;
  end

  assign query_head = query_entry[query_read_pointer];
  assign query_head_valid = query_queued != 3'd0;
  assign query_head_outside = query_head[72];

  always_ff @(posedge clock) begin
    if (reset) begin
      query_write_pointer <= 2'd0;
      query_read_pointer <= 2'd0;
      query_queued <= 3'd0;
    end else begin
      query_write_pointer <= query_write_pointer + 2'(port_query_valid);
      query_read_pointer <= query_read_pointer + 2'(query_pop);
      query_queued <= query_queued + 3'(port_query_valid) - 3'(query_pop);
    end
  end

  // Round-robin walker choice

  logic [WALKERS-1:0] served;
  logic [WALKERS-1:0] upper_free;
  logic [WALKERS-1:0] chosen;
  logic               dispatch;

  assign upper_free = walker_free & ~((served << 1) - WALKERS'(1));
  assign chosen = (upper_free != '0) ? (upper_free & (~upper_free + WALKERS'(1)))
                                     : (walker_free & (~walker_free + WALKERS'(1)));
  assign dispatch = query_head_valid & !query_head_outside & (walker_free != '0);
  assign dispatch_valid = dispatch ? chosen : '0;
  assign dispatch_query = query_head[71:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      served <= WALKERS'(1) << (WALKERS - 1);
    end else if (dispatch) begin
      served <= chosen;
    end
  end

  // Outside queries

  assign outside_valid = query_head_valid & query_head_outside;
  assign outside_tag = query_head[71:60];
  assign query_pop = dispatch | (outside_valid & outside_ready);

  // Query slots and ready

  logic [2:0] query_slots;
  logic [2:0] query_slots_next;

  assign query_slots_next = query_slots + 3'(query_taken) - 3'(query_pop);

  always_ff @(posedge clock) begin
    if (reset) begin
      query_slots <= 3'd0;
      query_ready <= 1'b0;
    end else begin
      query_slots <= query_slots_next;
      query_ready <= ports_open & (query_slots_next < 3'(QUERY_SLOTS));
    end
  end

  // Queries without their last result beat

  logic [7:0] outstanding;
  logic [7:0] outstanding_next;

  assign outstanding_next = outstanding + 8'(query_taken) - 8'(result_last_taken);

  always_ff @(posedge clock) begin
    if (reset) begin
      outstanding <= 8'd0;
      query_busy <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      query_busy <= outstanding_next != 8'd0;
    end
  end

  // Insert port register

  logic        insert_taken;
  logic        port_insert_valid;
  logic [63:0] port_insert;
  logic        port_insert_clock;

  assign insert_taken = insert_valid & insert_ready;

  oce_clock_gate u_insert_port_gate (
    .clock       (clock),
    .enable      (insert_taken),
    .reset       (reset),
    .test_mode   (test_mode),
    .gated_clock (port_insert_clock)
  );

  always_ff @(posedge port_insert_clock) begin
    port_insert <= insert_data;
  end

  // Insert op and window checks

  logic signed [20:0] insert_offset [3];
  logic [2:0]         insert_outside;
  logic               insert_drop_op;
  logic               insert_drop_window;
  logic               insert_keep;

  for (genvar axis = 0; axis < 3; axis++) begin : g_insert_axis
    assign insert_offset[axis] = $signed({1'b0, port_insert[20*axis +: 20]})
                               - $signed({1'b0, origin[20*axis +: 20]});
    assign insert_outside[axis] = insert_offset[axis][20:18] != 3'd0;
  end

  assign insert_drop_op = port_insert[63:60] != 4'd0;
  assign insert_drop_window = !insert_drop_op & (insert_outside != 3'd0);
  assign insert_keep = port_insert_valid & !insert_drop_op & (insert_outside == 3'd0);

  // Insert records to the insert unit, two entries so that inserts flow at full rate

  logic [53:0] record_entry [2];
  logic        record_write_pointer;
  logic        record_read_pointer;
  logic [1:0]  records;
  logic        record_push;
  logic        record_pop;

  assign record_push = insert_keep & (records != 2'd2);
  assign record_pop = insert_record_valid & insert_record_ready;

  for (genvar slot = 0; slot < 2; slot++) begin : g_record
    logic        entry_clock;
    logic [53:0] value;

    oce_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (record_push && record_write_pointer == 1'(slot)),
      .reset       (reset),
      .test_mode   (test_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {insert_offset[2][17:0], insert_offset[1][17:0], insert_offset[0][17:0]};
    end

    assign record_entry[slot] = value;
  end

  assign insert_record_valid = records != 2'd0;
  assign insert_record = record_entry[record_read_pointer];

  // A kept insert waits in the port register while both records are full
  logic port_insert_hold;

  assign port_insert_hold = insert_keep & !record_push;

  always_ff @(posedge clock) begin
    if (reset) begin
      port_insert_valid <= 1'b0;
      record_write_pointer <= 1'b0;
      record_read_pointer <= 1'b0;
      records <= 2'd0;
    end else begin
      port_insert_valid <= insert_taken | port_insert_hold;
      record_write_pointer <= record_write_pointer ^ record_push;
      record_read_pointer <= record_read_pointer ^ record_pop;
      records <= records + 2'(record_push) - 2'(record_pop);
    end
  end

  assign insert_pending = port_insert_valid | insert_record_valid;

  // Insert slots and ready

  // A dropped insert leaves the port register in the same cycle as a record may leave for the
  // insert unit, so the two are counted apart.
  logic [1:0] insert_slots;
  logic [1:0] insert_slots_next;
  logic       insert_dropped;

  assign insert_dropped = port_insert_valid & (insert_drop_op | insert_drop_window);
  assign insert_slots_next = insert_slots + 2'(insert_taken) - 2'(record_pop) - 2'(insert_dropped);

  always_ff @(posedge clock) begin
    if (reset) begin
      insert_slots <= 2'd0;
      insert_ready <= 1'b0;
    end else begin
      insert_slots <= insert_slots_next;
      insert_ready <= ports_open & (insert_slots_next < 2'(INSERT_SLOTS));
    end
  end

  // Count pulses

  always_ff @(posedge clock) begin
    if (reset) begin
      count_query <= 1'b0;
      count_outside <= 1'b0;
      count_drop_op <= 1'b0;
      count_drop_window <= 1'b0;
    end else begin
      count_query <= query_taken;
      count_outside <= port_query_valid & query_outside;
      count_drop_op <= port_insert_valid & insert_drop_op;
      count_drop_window <= port_insert_valid & insert_drop_window;
    end
  end

endmodule
